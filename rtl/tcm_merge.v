`include "tcm_defaults.vh"

// MG stage. The pass control from GR is delayed by three registers to meet the
// partitions' lane sets, which are ORed over the four partitions and over the
// passes of a token in one register. The per-lane halfword errors are kept in
// that register too, and the slot errors and the error log record of the
// lowest failing lane are formed from it, in the cycle the token is complete.

module tcm_merge #(
    parameter integer BANKS_PER_PART = `TCM_BANKS_PER_PART,
    parameter integer LOCAL_BITS = (BANKS_PER_PART > 8) ? 4 : 3
) (
    input  wire                         clk,
    input  wire                         core_reset,

    // pass control and lane indices as registered by the scheduler
    input  wire                         pass_first,
    input  wire                         pass_last,
    input  wire                         pass_v0_load,
    input  wire                         pass_v0_odd,
    input  wire                         pass_v1_load,
    input  wire                         pass_v1_odd,
    input  wire [34*2-1:0]              pass_lane_part,
    input  wire [34*LOCAL_BITS-1:0]     pass_lane_local,
    input  wire [34*8-1:0]              pass_lane_row,

    // lane sets from the four partitions
    input  wire [4*34*32-1:0]           po_data,
    input  wire [4*34*2-1:0]            po_error,

    // completed token, registered
    output wire                         token_valid,
    output wire                         v0_load,
    output wire                         v0_odd,
    output wire [17*32-1:0]             v0_lanes,
    output wire                         v0_error,
    output wire                         v1_load,
    output wire                         v1_odd,
    output wire [17*32-1:0]             v1_lanes,
    output wire                         v1_error,
    output wire                         error_found,
    output wire [1:0]                   error_part,
    output wire [LOCAL_BITS-1:0]        error_local,
    output wire [7:0]                   error_row
);

    localparam integer RECORD_BITS = 2 + LOCAL_BITS + 8;

    genvar lane;
    genvar p;
    genvar k;
    genvar node;

    // pass delay to the PO registers
    // The delay and output registers reset to a completed empty token, so
    // that the tokens in flight keep their count across a core reset.
    localparam [5:0] EMPTY_PASS = 6'b110000;

    reg [3*6-1:0] control_delay;
    reg [3*34*2-1:0] lane_part_delay;
    reg [3*34*LOCAL_BITS-1:0] lane_local_delay;
    reg [3*34*8-1:0] lane_row_delay;

    always @(posedge clk) begin
        if (core_reset)
            control_delay <= {3{EMPTY_PASS}};
        else
            control_delay <= {control_delay[2*6-1:0], pass_first, pass_last, pass_v0_load, pass_v0_odd, pass_v1_load, pass_v1_odd};
    end

    always @(posedge clk) begin
        lane_part_delay <= {lane_part_delay[2*34*2-1:0], pass_lane_part};
        lane_local_delay <= {lane_local_delay[2*34*LOCAL_BITS-1:0], pass_lane_local};
        lane_row_delay <= {lane_row_delay[2*34*8-1:0], pass_lane_row};
    end

    wire first = control_delay[2*6+5];
    wire last = control_delay[2*6+4];
    wire slot0_load = control_delay[2*6+3];
    wire slot0_odd = control_delay[2*6+2];
    wire slot1_load = control_delay[2*6+1];
    wire slot1_odd = control_delay[2*6];

    // halfword masks
    // Lanes 0-16 are slot 1 and lanes 17-33 slot 0. An odd load drops the low
    // half of its lane 0 and the high half of its lane 16.
    wire [34*2-1:0] halfword_mask;

    generate
        for (lane = 0; lane < 34; lane = lane + 1) begin : g_mask
            localparam integer INDEX = (lane < 17) ? lane : lane - 17;
            wire load = (lane < 17) ? slot1_load : slot0_load;
            if (INDEX == 0) begin : g_first
                wire odd = (lane < 17) ? slot1_odd : slot0_odd;
                assign halfword_mask[lane*2] = load & ~odd;
                assign halfword_mask[lane*2+1] = load;
            end else if (INDEX == 16) begin : g_last
                wire odd = (lane < 17) ? slot1_odd : slot0_odd;
                assign halfword_mask[lane*2] = load & odd;
                assign halfword_mask[lane*2+1] = 1'b0;
            end else begin : g_middle
                assign halfword_mask[lane*2] = load;
                assign halfword_mask[lane*2+1] = load;
            end
        end
    endgenerate

    // four-way merge
    wire [34*32-1:0] merged_data;
    wire [34*2-1:0] merged_error;

    generate
        for (k = 0; k < 34*32; k = k + 1) begin : g_merge_data
            wire [3:0] part_bit;
            for (p = 0; p < 4; p = p + 1) begin : g_part
                assign part_bit[p] = po_data[p*34*32+k];
            end
            assign merged_data[k] = |part_bit;
        end

        for (k = 0; k < 34*2; k = k + 1) begin : g_merge_error
            wire [3:0] part_bit;
            for (p = 0; p < 4; p = p + 1) begin : g_part
                assign part_bit[p] = po_error[p*34*2+k];
            end
            assign merged_error[k] = |part_bit & halfword_mask[k];
        end
    endgenerate

    // pass accumulation and token register
    reg [34*32-1:0] lane_data;
    reg [34*2-1:0] lane_error;
    reg [34*2-1:0] lane_part;
    reg [34*LOCAL_BITS-1:0] lane_local;
    reg [34*8-1:0] lane_row;
    reg complete;
    reg token_valid_r;
    reg v0_load_r;
    reg v0_odd_r;
    reg v1_load_r;
    reg v1_odd_r;

    always @(posedge clk) begin
        lane_data <= merged_data | (lane_data & {34*32{~first}});
        lane_error <= merged_error | (lane_error & {34*2{~first}});
        lane_part <= lane_part_delay[2*34*2 +: 34*2];
        lane_local <= lane_local_delay[2*34*LOCAL_BITS +: 34*LOCAL_BITS];
        lane_row <= lane_row_delay[2*34*8 +: 34*8];
        v0_odd_r <= slot0_odd;
        v1_odd_r <= slot1_odd;
    end

    always @(posedge clk) begin
        if (core_reset) begin
            token_valid_r <= 1'b1;
            complete <= 1'b0;
            v0_load_r <= 1'b0;
            v1_load_r <= 1'b0;
        end else begin
            token_valid_r <= last;
            complete <= last;
            v0_load_r <= last & slot0_load;
            v1_load_r <= last & slot1_load;
        end
    end

    assign token_valid = token_valid_r;
    assign v0_load = v0_load_r;
    assign v0_odd = v0_odd_r;
    assign v1_load = v1_load_r;
    assign v1_odd = v1_odd_r;
    assign v1_lanes = lane_data[0 +: 17*32];
    assign v0_lanes = lane_data[17*32 +: 17*32];

    // slot errors
    wire [33:0] lane_failed;

    generate
        for (lane = 0; lane < 34; lane = lane + 1) begin : g_failed
            assign lane_failed[lane] = lane_error[lane*2] | lane_error[lane*2+1];
        end
    endgenerate

    assign v1_error = complete & (|lane_failed[16:0]);
    assign v0_error = complete & (|lane_failed[33:17]);

    // lowest failing lane
    // A binary tree over 64 leaves in heap order, lane i at leaf 64+i. Each
    // node keeps the record of its lower child when that child found an error.
    wire [127:1] tree_found;
    wire [128*RECORD_BITS-1:RECORD_BITS] tree_record;

    generate
        for (lane = 0; lane < 64; lane = lane + 1) begin : g_leaf
            if (lane < 34) begin : g_used
                assign tree_found[64+lane] = lane_failed[lane];
                assign tree_record[(64+lane)*RECORD_BITS +: RECORD_BITS] = {lane_part[lane*2 +: 2], lane_local[lane*LOCAL_BITS +: LOCAL_BITS], lane_row[lane*8 +: 8]};
            end else begin : g_unused
                assign tree_found[64+lane] = 1'b0;
                assign tree_record[(64+lane)*RECORD_BITS +: RECORD_BITS] = {RECORD_BITS{1'b0}};
            end
        end

        for (node = 1; node < 64; node = node + 1) begin : g_node
            assign tree_found[node] = tree_found[2*node] | tree_found[2*node+1];
            assign tree_record[node*RECORD_BITS +: RECORD_BITS] = tree_found[2*node] ? tree_record[2*node*RECORD_BITS +: RECORD_BITS] : tree_record[(2*node+1)*RECORD_BITS +: RECORD_BITS];
        end
    endgenerate

    assign error_found = complete & tree_found[1];
    assign error_part = tree_record[RECORD_BITS+LOCAL_BITS+8 +: 2];
    assign error_local = tree_record[RECORD_BITS+8 +: LOCAL_BITS];
    assign error_row = tree_record[RECORD_BITS +: 8];

endmodule
