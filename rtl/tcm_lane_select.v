`include "tcm_defaults.vh"

// PO stage of a partition. Every bank word is checked for parity, and each
// read lane takes the word and error bits of the bank that its registered
// select names. A lane with no select returns zeros, which also keeps the
// undefined output of an idle bank away from the PO registers.
module tcm_lane_select #(
    parameter integer BANKS_PER_PART = `TCM_BANKS_PER_PART
) (
    input  wire                             clk,
    input  wire [BANKS_PER_PART*34-1:0]     bank_rdata,
    input  wire [34*BANKS_PER_PART-1:0]     read_select,
    output reg  [34*32-1:0]                 po_data,
    output reg  [34*2-1:0]                  po_error
);

    localparam integer B = BANKS_PER_PART;

    genvar lane;
    genvar b;
    genvar k;

    // parity check per bank
    wire [B-1:0] error_low;
    wire [B-1:0] error_high;

    generate
        for (b = 0; b < B; b = b + 1) begin : g_check
            assign error_low[b] = ^bank_rdata[b*34 +: 16] ^ bank_rdata[b*34+32];
            assign error_high[b] = ^bank_rdata[b*34+16 +: 16] ^ bank_rdata[b*34+33];
        end
    endgenerate

    // per-lane select
    wire [34*32-1:0] lane_data;
    wire [34*2-1:0] lane_error;

    generate
        for (k = 0; k < 32; k = k + 1) begin : g_data_bit
            wire [B-1:0] bank_bit;
            for (b = 0; b < B; b = b + 1) begin : g_bank
                assign bank_bit[b] = bank_rdata[b*34+k];
            end
            for (lane = 0; lane < 34; lane = lane + 1) begin : g_lane
                assign lane_data[lane*32+k] = |(read_select[lane*B +: B] & bank_bit);
            end
        end

        for (lane = 0; lane < 34; lane = lane + 1) begin : g_lane_error
            assign lane_error[lane*2] = |(read_select[lane*B +: B] & error_low);
            assign lane_error[lane*2+1] = |(read_select[lane*B +: B] & error_high);
        end
    endgenerate

    always @(posedge clk) begin
        po_data <= lane_data;
        po_error <= lane_error;
    end

endmodule
