// AG: lane word addresses of both slots, hashed to partition, local bank and
// row, and registered with the token's fields. Slot 1 takes lanes 0 to 16 and
// slot 0 lanes 17 to 33, which is the order in which lanes win a bank. A
// store token also takes a pending parity injection here.
`include "tcm_defaults.vh"

module tcm_address #(
    parameter integer BANKS_PER_PART = `TCM_BANKS_PER_PART,
    parameter integer LOCAL_BITS = (BANKS_PER_PART > 8) ? 4 : 3,
    parameter integer WORD_BITS = (BANKS_PER_PART > 8) ? 14 : 13
) (
    input  wire                         clk,
    input  wire                         core_reset,
    input  wire                         advance,
    input  wire                         hash_skewed,
    input  wire                         inject_vector,
    input  wire                         inject_scalar,
    output wire                         inject_vector_used,
    output wire                         inject_scalar_used,

    // RQ register
    input  wire                         rq_v0_valid,
    input  wire                         rq_v0_store,
    input  wire [1:0]                   rq_v0_mode,
    input  wire [WORD_BITS:0]           rq_v0_addr,
    input  wire [WORD_BITS-1:0]         rq_v0_stride,
    input  wire [16*WORD_BITS-1:0]      rq_v0_offset,
    input  wire [511:0]                 rq_v0_wdata,
    input  wire                         rq_v1_valid,
    input  wire [1:0]                   rq_v1_mode,
    input  wire [WORD_BITS:0]           rq_v1_addr,
    input  wire [WORD_BITS-1:0]         rq_v1_stride,
    input  wire [16*WORD_BITS-1:0]      rq_v1_offset,
    input  wire                         rq_sc_valid,
    input  wire                         rq_sc_store,
    input  wire [9:0]                   rq_sc_addr,
    input  wire [31:0]                  rq_sc_wdata,

    // AG register
    output reg  [33:0]                  lane_valid,
    output reg  [34*2-1:0]              lane_part,
    output reg  [34*LOCAL_BITS-1:0]     lane_local,
    output reg  [34*8-1:0]              lane_row,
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

    wire [16:0] v0_lane_valid;
    wire [16:0] v1_lane_valid;
    wire [17*WORD_BITS-1:0] v0_lane_word;
    wire [17*WORD_BITS-1:0] v1_lane_word;
    wire v0_lane_odd;
    wire v1_lane_odd;
    wire v0_store_next;
    wire sc_store_next;

    // lane addresses
    tcm_lane_address #(
        .WORD_BITS(WORD_BITS)
    ) u_v1_lanes (
        .valid(rq_v1_valid),
        .store(1'b0),
        .mode(rq_v1_mode),
        .addr(rq_v1_addr),
        .stride(rq_v1_stride),
        .offset(rq_v1_offset),
        .lane_valid(v1_lane_valid),
        .lane_word(v1_lane_word),
        .odd(v1_lane_odd)
    );

    tcm_lane_address #(
        .WORD_BITS(WORD_BITS)
    ) u_v0_lanes (
        .valid(rq_v0_valid),
        .store(rq_v0_store),
        .mode(rq_v0_mode),
        .addr(rq_v0_addr),
        .stride(rq_v0_stride),
        .offset(rq_v0_offset),
        .lane_valid(v0_lane_valid),
        .lane_word(v0_lane_word),
        .odd(v0_lane_odd)
    );

    // hash, slot 1 first
    wire [34*WORD_BITS-1:0] word;
    wire [33:0] valid_next;
    wire [34*2-1:0] part_next;
    wire [34*LOCAL_BITS-1:0] local_next;
    wire [34*8-1:0] row_next;

    assign word = {v0_lane_word, v1_lane_word};
    assign valid_next = {v0_lane_valid, v1_lane_valid};

    genvar i;
    generate
        for (i = 0; i < 34; i = i + 1) begin : lane
            tcm_hash #(
                .BANKS_PER_PART(BANKS_PER_PART),
                .LOCAL_BITS(LOCAL_BITS),
                .WORD_BITS(WORD_BITS)
            ) u_hash (
                .word(word[i*WORD_BITS +: WORD_BITS]),
                .skewed(hash_skewed),
                .part(part_next[i*2 +: 2]),
                .bank_local(local_next[i*LOCAL_BITS +: LOCAL_BITS]),
                .row(row_next[i*8 +: 8])
            );
        end
    endgenerate

    // parity injection
    assign v0_store_next = rq_v0_valid & rq_v0_store;
    assign sc_store_next = rq_sc_valid & rq_sc_store;
    assign inject_vector_used = advance & v0_store_next & inject_vector;
    assign inject_scalar_used = advance & sc_store_next & inject_scalar;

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
            lane_valid <= valid_next;
            v0_load <= rq_v0_valid & ~rq_v0_store;
            v0_odd <= v0_lane_odd;
            v0_store <= v0_store_next;
            v1_load <= rq_v1_valid;
            v1_odd <= v1_lane_odd;
            parity_invert <= v0_store_next & inject_vector;
            sc_valid <= rq_sc_valid;
            sc_store <= sc_store_next;
            sc_parity_invert <= sc_store_next & inject_scalar;
        end
    end

    // lane indices and data
    always @(posedge clk) begin
        if (advance) begin
            lane_part <= part_next;
            lane_local <= local_next;
            lane_row <= row_next;
            wdata <= rq_v0_wdata;
            sc_addr <= rq_sc_addr;
            sc_wdata <= rq_sc_wdata;
        end
    end

endmodule
