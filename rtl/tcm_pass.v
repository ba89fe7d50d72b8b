// RC: each lane's pass, counted from the MX match bits
`include "tcm_defaults.vh"

module tcm_pass #(
    parameter integer BANKS_PER_PART = `TCM_BANKS_PER_PART,
    parameter integer LOCAL_BITS = (BANKS_PER_PART > 8) ? 4 : 3
) (
    input  wire                         clk,
    input  wire                         core_reset,
    input  wire                         advance,

    // MX register, lane_valid without the dropped store lanes
    input  wire [33:0]                  mx_lane_valid,
    input  wire [34*2-1:0]              mx_lane_part,
    input  wire [34*LOCAL_BITS-1:0]     mx_lane_local,
    input  wire [34*8-1:0]              mx_lane_row,
    input  wire [560:0]                 mx_count,
    input  wire                         mx_v0_load,
    input  wire                         mx_v0_odd,
    input  wire                         mx_v0_store,
    input  wire                         mx_v1_load,
    input  wire                         mx_v1_odd,
    input  wire [511:0]                 mx_wdata,
    input  wire                         mx_parity_invert,
    input  wire                         mx_sc_valid,
    input  wire                         mx_sc_store,
    input  wire [9:0]                   mx_sc_addr,
    input  wire [31:0]                  mx_sc_wdata,
    input  wire                         mx_sc_parity_invert,

    // RC register
    output reg  [33:0]                  lane_valid,
    output wire [33:0]                  lane_write,
    output reg  [34*2-1:0]              lane_part,
    output reg  [34*LOCAL_BITS-1:0]     lane_local,
    output reg  [34*8-1:0]              lane_row,
    output reg  [34*6-1:0]              lane_pass,
    output reg                          v0_load,
    output reg                          v0_odd,
    output reg                          v0_store,
    output reg                          v1_load,
    output reg                          v1_odd,
    output reg  [511:0]                 wdata,
    output reg                          parity_invert,
    output reg                          sc_valid,
    output reg                          sc_store,
    output reg  [9:0]                   sc_addr,
    output reg  [31:0]                  sc_wdata,
    output reg                          sc_parity_invert
);

    // balanced adder tree over 64 bits, at most 33 of them set
    function [5:0] ones;
        input [63:0] bits;
        reg [63:0] level1;
        reg [47:0] level2;
        reg [31:0] level3;
        reg [19:0] level4;
        reg [11:0] level5;
        integer k;
        begin
            for (k = 0; k < 32; k = k + 1) begin
                level1[k*2 +: 2] = {1'b0, bits[k*2]} + {1'b0, bits[k*2+1]};
            end
            for (k = 0; k < 16; k = k + 1) begin
                level2[k*3 +: 3] = {1'b0, level1[k*4 +: 2]} + {1'b0, level1[k*4+2 +: 2]};
            end
            for (k = 0; k < 8; k = k + 1) begin
                level3[k*4 +: 4] = {1'b0, level2[k*6 +: 3]} + {1'b0, level2[k*6+3 +: 3]};
            end
            for (k = 0; k < 4; k = k + 1) begin
                level4[k*5 +: 5] = {1'b0, level3[k*8 +: 4]} + {1'b0, level3[k*8+4 +: 4]};
            end
            for (k = 0; k < 2; k = k + 1) begin
                level5[k*6 +: 6] = {1'b0, level4[k*10 +: 5]} + {1'b0, level4[k*10+5 +: 5]};
            end
            ones = level5[5:0] + level5[11:6];
        end
    endfunction

    wire [34*6-1:0] pass_next;

    assign pass_next[5:0] = 6'd0;

    genvar i;
    generate
        for (i = 1; i < 34; i = i + 1) begin : lane
            assign pass_next[i*6 +: 6] = ones({{(64-i){1'b0}}, mx_count[i*(i-1)/2 +: i]});
        end
    endgenerate

    // slot 0 lanes are writes in a store token
    assign lane_write = {{17{v0_store}}, 17'd0};

    // token state
    always @(posedge clk) begin
        if (core_reset) begin
            lane_valid <= 34'd0;
            v0_load <= 1'b0;
            v0_odd <= 1'b0;
            v0_store <= 1'b0;
            v1_load <= 1'b0;
            v1_odd <= 1'b0;
            parity_invert <= 1'b0;
            sc_valid <= 1'b0;
            sc_store <= 1'b0;
            sc_parity_invert <= 1'b0;
        end else if (advance) begin
            lane_valid <= mx_lane_valid;
            v0_load <= mx_v0_load;
            v0_odd <= mx_v0_odd;
            v0_store <= mx_v0_store;
            v1_load <= mx_v1_load;
            v1_odd <= mx_v1_odd;
            parity_invert <= mx_parity_invert;
            sc_valid <= mx_sc_valid;
            sc_store <= mx_sc_store;
            sc_parity_invert <= mx_sc_parity_invert;
        end
    end

    // lane indices, passes and data
    always @(posedge clk) begin
        if (advance) begin
            lane_part <= mx_lane_part;
            lane_local <= mx_lane_local;
            lane_row <= mx_lane_row;
            lane_pass <= pass_next;
            wdata <= mx_wdata;
            sc_addr <= mx_sc_addr;
            sc_wdata <= mx_sc_wdata;
        end
    end

endmodule
