// RQ: bundle request registers
module tcm_request #(
    parameter integer WORD_BITS = 13
) (
    input  wire                         clk,
    input  wire                         core_reset,
    input  wire                         advance,
    input  wire                         hash_skewed,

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

    output reg                          v0_valid,
    output reg                          v0_store,
    output reg  [1:0]                   v0_mode,
    output reg  [WORD_BITS:0]           v0_addr,
    output reg  [WORD_BITS-1:0]         v0_stride,
    output reg  [16*WORD_BITS-1:0]      v0_offset,
    output reg  [511:0]                 v0_wdata,
    output reg                          v1_valid,
    output reg  [1:0]                   v1_mode,
    output reg  [WORD_BITS:0]           v1_addr,
    output reg  [WORD_BITS-1:0]         v1_stride,
    output reg  [16*WORD_BITS-1:0]      v1_offset,
    output reg                          sc_valid,
    output reg                          sc_store,
    output reg  [9:0]                   sc_addr,
    output reg  [31:0]                  sc_wdata,
    output reg                          skewed
);

    // valid bits
    always @(posedge clk) begin
        if (core_reset) begin
            v0_valid <= 1'b0;
            v1_valid <= 1'b0;
            sc_valid <= 1'b0;
        end else if (advance) begin
            v0_valid <= rq_v0_valid;
            v1_valid <= rq_v1_valid;
            sc_valid <= rq_sc_valid;
        end
    end

    // request fields
    always @(posedge clk) begin
        if (advance) begin
            v0_store <= rq_v0_store;
            v0_mode <= rq_v0_mode;
            v0_addr <= rq_v0_addr;
            v0_stride <= rq_v0_stride;
            v0_offset <= rq_v0_offset;
            v0_wdata <= rq_v0_wdata;
            v1_mode <= rq_v1_mode;
            v1_addr <= rq_v1_addr;
            v1_stride <= rq_v1_stride;
            v1_offset <= rq_v1_offset;
            sc_store <= rq_sc_store;
            sc_addr <= rq_sc_addr;
            sc_wdata <= rq_sc_wdata;
        end
    end

    // The hash mode is taken with the bundle, which is the register rule
    // (bundles taken after rp_ack rises use the new mode) and keeps the
    // register file's flop off the hash paths.
    always @(posedge clk) begin
        if (advance) begin
            skewed <= hash_skewed;
        end
    end

endmodule
