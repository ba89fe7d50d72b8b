// MX: compares every pair of lanes and registers, for lane i and each earlier
// lane j, whether j leads a group on i's bank ahead of the first lane of i's
// own group (a group is one bank, row and kind). RC counts these bits into the
// lane's pass. Store lanes with a later lane on the same word are dropped here.
`include "tcm_defaults.vh"

module tcm_match #(
    parameter integer BANKS_PER_PART = `TCM_BANKS_PER_PART,
    parameter integer LOCAL_BITS = (BANKS_PER_PART > 8) ? 4 : 3
) (
    input  wire                         clk,
    input  wire                         core_reset,
    input  wire                         advance,

    // AG register
    input  wire [33:0]                  ag_lane_valid,
    input  wire [34*2-1:0]              ag_lane_part,
    input  wire [34*LOCAL_BITS-1:0]     ag_lane_local,
    input  wire [34*8-1:0]              ag_lane_row,
    input  wire                         ag_v0_load,
    input  wire                         ag_v0_odd,
    input  wire                         ag_v0_store,
    input  wire                         ag_v1_load,
    input  wire                         ag_v1_odd,
    input  wire [511:0]                 ag_wdata,
    input  wire                         ag_parity_invert,
    input  wire                         ag_sc_valid,
    input  wire                         ag_sc_store,
    input  wire [9:0]                   ag_sc_addr,
    input  wire [31:0]                  ag_sc_wdata,
    input  wire                         ag_sc_parity_invert,

    // MX register, lane_valid without the dropped store lanes
    output reg  [33:0]                  lane_valid,
    output reg  [34*2-1:0]              lane_part,
    output reg  [34*LOCAL_BITS-1:0]     lane_local,
    output reg  [34*8-1:0]              lane_row,
    output reg  [560:0]                 count,
    output wire                         multi_pass,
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

    localparam integer KEY_BITS = 2 + LOCAL_BITS;
    localparam integer PAIRS = 561;
    localparam integer STAGES = 6;

    wire [34*KEY_BITS-1:0] key;
    wire [PAIRS-1:0] bank_equal;
    wire [PAIRS-1:0] group_equal;
    wire [PAIRS-1:0] conflict;
    wire [33:1] lane_conflict;
    reg  [33:1] conflict_q;
    wire [PAIRS-1:0] count_next;
    wire [32:0] leader;
    wire [33:0] dropped;

    genvar i;
    genvar j;
    genvar s;

    // pair compares, pair (i, j) with j < i at bit i*(i-1)/2 + j
    generate
        for (i = 0; i < 34; i = i + 1) begin : lane_key
            assign key[i*KEY_BITS +: KEY_BITS] = {ag_lane_part[i*2 +: 2], ag_lane_local[i*LOCAL_BITS +: LOCAL_BITS]};
        end

        for (i = 1; i < 34; i = i + 1) begin : pair_lane
            for (j = 0; j < i; j = j + 1) begin : pair
                localparam integer PAIR = i * (i - 1) / 2 + j;

                wire row_equal;
                wire kind_equal;

                assign bank_equal[PAIR] = (key[i*KEY_BITS +: KEY_BITS] == key[j*KEY_BITS +: KEY_BITS]);
                assign row_equal = (ag_lane_row[i*8 +: 8] == ag_lane_row[j*8 +: 8]);
                if (i >= 17 && j < 17) begin : cross_slot
                    assign kind_equal = ~ag_v0_store;
                end else begin : same_slot
                    assign kind_equal = 1'b1;
                end
                assign group_equal[PAIR] = bank_equal[PAIR] & row_equal & kind_equal;
                assign conflict[PAIR] = ag_lane_valid[i] & ag_lane_valid[j] & bank_equal[PAIR] & ~group_equal[PAIR];
            end

            assign lane_conflict[i] = |conflict[i*(i-1)/2 +: i];
        end
    endgenerate

    // earlier members of each lane's group, as a log-depth prefix OR
    assign leader[0] = ag_lane_valid[0];

    generate
        for (i = 1; i < 34; i = i + 1) begin : prefix_lane
            localparam integer BASE = i * (i - 1) / 2;

            wire [(STAGES+1)*i-1:0] prefix;

            for (j = 0; j < i; j = j + 1) begin : member
                assign prefix[j] = ag_lane_valid[j] & group_equal[BASE+j];
            end

            for (s = 0; s < STAGES; s = s + 1) begin : stage
                for (j = 0; j < i; j = j + 1) begin : node
                    if (j >= (1 << s)) begin : merge
                        assign prefix[(s+1)*i + j] = prefix[s*i + j] | prefix[s*i + j - (1 << s)];
                    end else begin : copy
                        assign prefix[(s+1)*i + j] = prefix[s*i + j];
                    end
                end
            end

            if (i < 33) begin : lead
                assign leader[i] = ag_lane_valid[i] & ~prefix[STAGES*i + i - 1];
            end

            for (j = 0; j < i; j = j + 1) begin : counted
                assign count_next[BASE+j] = ag_lane_valid[i] & leader[j] & bank_equal[BASE+j] & ~prefix[STAGES*i + j];
            end
        end
    endgenerate

    // duplicate store words, the highest slot 0 lane stays
    generate
        for (i = 0; i < 34; i = i + 1) begin : duplicate
            if (i >= 17 && i < 33) begin : store_lane
                wire [32-i:0] later;

                for (j = i + 1; j < 34; j = j + 1) begin : above
                    assign later[j-i-1] = ag_lane_valid[j] & group_equal[j*(j-1)/2 + i];
                end
                assign dropped[i] = ag_v0_store & (|later);
            end else begin : kept
                assign dropped[i] = 1'b0;
            end
        end
    endgenerate

    // token state
    always @(posedge clk) begin
        if (core_reset) begin
            lane_valid <= 34'd0;
            count <= {PAIRS{1'b0}};
            conflict_q <= 33'd0;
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
            lane_valid <= ag_lane_valid & ~dropped;
            count <= count_next;
            conflict_q <= lane_conflict;
            v0_load <= ag_v0_load;
            v0_odd <= ag_v0_odd;
            v0_store <= ag_v0_store;
            v1_load <= ag_v1_load;
            v1_odd <= ag_v1_odd;
            parity_invert <= ag_parity_invert;
            sc_valid <= ag_sc_valid;
            sc_store <= ag_sc_store;
            sc_parity_invert <= ag_sc_parity_invert;
        end
    end

    // A 561-input OR does not fit behind the compares, so lanes with an
    // earlier lane on their bank in another group are registered and the
    // last 33-input OR is left to the GR cycle.
    assign multi_pass = |conflict_q;

    // lane indices and data
    always @(posedge clk) begin
        if (advance) begin
            lane_part <= ag_lane_part;
            lane_local <= ag_lane_local;
            lane_row <= ag_lane_row;
            wdata <= ag_wdata;
            sc_addr <= ag_sc_addr;
            sc_wdata <= ag_sc_wdata;
        end
    end

endmodule
