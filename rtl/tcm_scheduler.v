// Scheduler of the vector memory: the front end RQ, AG, MX and RC, which
// loads only while rq_ready is high, and GR, which issues each token's passes
// to the partitions and the scalar banks and fits DMA words into idle banks.
`include "tcm_defaults.vh"

module tcm_scheduler #(
    parameter integer BANKS_PER_PART = `TCM_BANKS_PER_PART,
    parameter integer LOCAL_BITS = (BANKS_PER_PART > 8) ? 4 : 3,
    parameter integer WORD_BITS = (BANKS_PER_PART > 8) ? 14 : 13
) (
    input  wire                         clk,
    input  wire                         reset_request,
    input  wire                         hash_skewed,
    input  wire                         inject_vector,
    input  wire                         inject_scalar,
    output wire                         inject_vector_used,
    output wire                         inject_scalar_used,

    // bundle requests
    output wire                         rq_ready,
    output wire                         rq_ready_next,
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

    // DMA head beat
    input  wire                         dma_head_valid,
    input  wire                         dma_head_scalar,
    input  wire [3:0]                   dma_word_pending,
    input  wire [4*2-1:0]               dma_word_part,
    input  wire [4*LOCAL_BITS-1:0]      dma_word_local,
    input  wire [4*8-1:0]               dma_word_row,
    input  wire [127:0]                 dma_head_data,
    output wire [3:0]                   dma_word_grant,

    // lane requests to the partitions
    output wire [4*38-1:0]              pi_grant,
    output wire [4*38*LOCAL_BITS-1:0]   pi_bank,
    output wire [4*38*8-1:0]            pi_row,
    output wire [3:0]                   pi_store,
    output wire [4*16*32-1:0]           pi_wdata,
    output wire [4*4*32-1:0]            pi_dma_wdata,
    output wire [3:0]                   pi_parity_invert,

    // scalar access and scalar DMA words
    output wire                         sc_valid,
    output wire                         sc_write,
    output wire [1:0]                   sc_bank,
    output wire [7:0]                   sc_row,
    output wire [31:0]                  sc_wdata,
    output wire                         sc_parity_invert,
    output wire [3:0]                   sc_dma_grant,
    output wire [7:0]                   sc_dma_row,
    output wire [127:0]                 sc_dma_wdata,

    // pass control toward the merge
    output wire                         pass_first,
    output wire                         pass_last,
    output wire                         pass_v0_load,
    output wire                         pass_v0_odd,
    output wire                         pass_v1_load,
    output wire                         pass_v1_odd,
    output wire [34*2-1:0]              pass_lane_part
);

    // the front end advances with rq_ready
    wire advance;

    assign advance = rq_ready;

    // Core reset copies
    // Each unit has its own copy of the top's core_reset register, loaded from
    // reset_request in the same cycle, so that the copy stands among the
    // unit's registers. The copy_ names keep synthesis from merging them.
    reg copy_reset_request_q;
    reg copy_reset_address_q;
    reg copy_reset_match_q;
    reg copy_reset_pass_q;
    reg copy_reset_grant_q;

    always @(posedge clk) begin
        copy_reset_request_q <= reset_request;
        copy_reset_address_q <= reset_request;
        copy_reset_match_q <= reset_request;
        copy_reset_pass_q <= reset_request;
        copy_reset_grant_q <= reset_request;
    end

    // RQ
    wire request_skewed;
    wire request_v0_valid;
    wire request_v0_store;
    wire [1:0] request_v0_mode;
    wire [WORD_BITS:0] request_v0_addr;
    wire [WORD_BITS-1:0] request_v0_stride;
    wire [16*WORD_BITS-1:0] request_v0_offset;
    wire [511:0] request_v0_wdata;
    wire request_v1_valid;
    wire [1:0] request_v1_mode;
    wire [WORD_BITS:0] request_v1_addr;
    wire [WORD_BITS-1:0] request_v1_stride;
    wire [16*WORD_BITS-1:0] request_v1_offset;
    wire request_sc_valid;
    wire request_sc_store;
    wire [9:0] request_sc_addr;
    wire [31:0] request_sc_wdata;

    tcm_request #(
        .WORD_BITS(WORD_BITS)
    ) u_request (
        .clk(clk),
        .core_reset(copy_reset_request_q),
        .advance(advance),
        .hash_skewed(hash_skewed),
        .rq_v0_valid(rq_v0_valid),
        .rq_v0_store(rq_v0_store),
        .rq_v0_mode(rq_v0_mode),
        .rq_v0_addr(rq_v0_addr),
        .rq_v0_stride(rq_v0_stride),
        .rq_v0_offset(rq_v0_offset),
        .rq_v0_wdata(rq_v0_wdata),
        .rq_v1_valid(rq_v1_valid),
        .rq_v1_mode(rq_v1_mode),
        .rq_v1_addr(rq_v1_addr),
        .rq_v1_stride(rq_v1_stride),
        .rq_v1_offset(rq_v1_offset),
        .rq_sc_valid(rq_sc_valid),
        .rq_sc_store(rq_sc_store),
        .rq_sc_addr(rq_sc_addr),
        .rq_sc_wdata(rq_sc_wdata),
        .v0_valid(request_v0_valid),
        .v0_store(request_v0_store),
        .v0_mode(request_v0_mode),
        .v0_addr(request_v0_addr),
        .v0_stride(request_v0_stride),
        .v0_offset(request_v0_offset),
        .v0_wdata(request_v0_wdata),
        .v1_valid(request_v1_valid),
        .v1_mode(request_v1_mode),
        .v1_addr(request_v1_addr),
        .v1_stride(request_v1_stride),
        .v1_offset(request_v1_offset),
        .sc_valid(request_sc_valid),
        .sc_store(request_sc_store),
        .sc_addr(request_sc_addr),
        .sc_wdata(request_sc_wdata),
        .skewed(request_skewed)
    );

    // AG
    wire [33:0] address_lane_valid;
    wire [34*2-1:0] address_lane_part;
    wire [34*LOCAL_BITS-1:0] address_lane_local;
    wire [34*8-1:0] address_lane_row;
    wire address_v0_load;
    wire address_v0_odd;
    wire address_v0_store;
    wire address_v1_load;
    wire address_v1_odd;
    wire [511:0] address_wdata;
    wire address_parity_invert;
    wire address_sc_valid;
    wire address_sc_store;
    wire [9:0] address_sc_addr;
    wire [31:0] address_sc_wdata;
    wire address_sc_parity_invert;

    tcm_address #(
        .BANKS_PER_PART(BANKS_PER_PART),
        .LOCAL_BITS(LOCAL_BITS),
        .WORD_BITS(WORD_BITS)
    ) u_address (
        .clk(clk),
        .core_reset(copy_reset_address_q),
        .advance(advance),
        .hash_skewed(request_skewed),
        .inject_vector(inject_vector),
        .inject_scalar(inject_scalar),
        .inject_vector_used(inject_vector_used),
        .inject_scalar_used(inject_scalar_used),
        .rq_v0_valid(request_v0_valid),
        .rq_v0_store(request_v0_store),
        .rq_v0_mode(request_v0_mode),
        .rq_v0_addr(request_v0_addr),
        .rq_v0_stride(request_v0_stride),
        .rq_v0_offset(request_v0_offset),
        .rq_v0_wdata(request_v0_wdata),
        .rq_v1_valid(request_v1_valid),
        .rq_v1_mode(request_v1_mode),
        .rq_v1_addr(request_v1_addr),
        .rq_v1_stride(request_v1_stride),
        .rq_v1_offset(request_v1_offset),
        .rq_sc_valid(request_sc_valid),
        .rq_sc_store(request_sc_store),
        .rq_sc_addr(request_sc_addr),
        .rq_sc_wdata(request_sc_wdata),
        .lane_valid(address_lane_valid),
        .lane_part(address_lane_part),
        .lane_local(address_lane_local),
        .lane_row(address_lane_row),
        .v0_load(address_v0_load),
        .v0_odd(address_v0_odd),
        .v0_store(address_v0_store),
        .v1_load(address_v1_load),
        .v1_odd(address_v1_odd),
        .wdata(address_wdata),
        .parity_invert(address_parity_invert),
        .sc_valid(address_sc_valid),
        .sc_store(address_sc_store),
        .sc_addr(address_sc_addr),
        .sc_wdata(address_sc_wdata),
        .sc_parity_invert(address_sc_parity_invert)
    );

    // MX
    wire [33:0] match_lane_valid;
    wire [34*2-1:0] match_lane_part;
    wire [34*LOCAL_BITS-1:0] match_lane_local;
    wire [34*8-1:0] match_lane_row;
    wire [560:0] match_count;
    wire match_multi_pass;
    wire match_v0_load;
    wire match_v0_odd;
    wire match_v0_store;
    wire match_v1_load;
    wire match_v1_odd;
    wire [511:0] match_wdata;
    wire match_parity_invert;
    wire match_sc_valid;
    wire match_sc_store;
    wire [9:0] match_sc_addr;
    wire [31:0] match_sc_wdata;
    wire match_sc_parity_invert;

    tcm_match #(
        .BANKS_PER_PART(BANKS_PER_PART),
        .LOCAL_BITS(LOCAL_BITS)
    ) u_match (
        .clk(clk),
        .core_reset(copy_reset_match_q),
        .advance(advance),
        .ag_lane_valid(address_lane_valid),
        .ag_lane_part(address_lane_part),
        .ag_lane_local(address_lane_local),
        .ag_lane_row(address_lane_row),
        .ag_v0_load(address_v0_load),
        .ag_v0_odd(address_v0_odd),
        .ag_v0_store(address_v0_store),
        .ag_v1_load(address_v1_load),
        .ag_v1_odd(address_v1_odd),
        .ag_wdata(address_wdata),
        .ag_parity_invert(address_parity_invert),
        .ag_sc_valid(address_sc_valid),
        .ag_sc_store(address_sc_store),
        .ag_sc_addr(address_sc_addr),
        .ag_sc_wdata(address_sc_wdata),
        .ag_sc_parity_invert(address_sc_parity_invert),
        .lane_valid(match_lane_valid),
        .lane_part(match_lane_part),
        .lane_local(match_lane_local),
        .lane_row(match_lane_row),
        .count(match_count),
        .multi_pass(match_multi_pass),
        .v0_load(match_v0_load),
        .v0_odd(match_v0_odd),
        .v0_store(match_v0_store),
        .v1_load(match_v1_load),
        .v1_odd(match_v1_odd),
        .wdata(match_wdata),
        .parity_invert(match_parity_invert),
        .sc_valid(match_sc_valid),
        .sc_store(match_sc_store),
        .sc_addr(match_sc_addr),
        .sc_wdata(match_sc_wdata),
        .sc_parity_invert(match_sc_parity_invert)
    );

    // RC
    wire [33:0] count_lane_valid;
    wire [33:0] count_lane_write;
    wire [34*2-1:0] count_lane_part;
    wire [34*LOCAL_BITS-1:0] count_lane_local;
    wire [34*8-1:0] count_lane_row;
    wire [34*6-1:0] count_lane_pass;
    wire count_v0_load;
    wire count_v0_odd;
    wire count_v0_store;
    wire count_v1_load;
    wire count_v1_odd;
    wire [511:0] count_wdata;
    wire count_parity_invert;
    wire count_sc_valid;
    wire count_sc_store;
    wire [9:0] count_sc_addr;
    wire [31:0] count_sc_wdata;
    wire count_sc_parity_invert;

    tcm_pass #(
        .BANKS_PER_PART(BANKS_PER_PART),
        .LOCAL_BITS(LOCAL_BITS)
    ) u_pass (
        .clk(clk),
        .core_reset(copy_reset_pass_q),
        .advance(advance),
        .mx_lane_valid(match_lane_valid),
        .mx_lane_part(match_lane_part),
        .mx_lane_local(match_lane_local),
        .mx_lane_row(match_lane_row),
        .mx_count(match_count),
        .mx_v0_load(match_v0_load),
        .mx_v0_odd(match_v0_odd),
        .mx_v0_store(match_v0_store),
        .mx_v1_load(match_v1_load),
        .mx_v1_odd(match_v1_odd),
        .mx_wdata(match_wdata),
        .mx_parity_invert(match_parity_invert),
        .mx_sc_valid(match_sc_valid),
        .mx_sc_store(match_sc_store),
        .mx_sc_addr(match_sc_addr),
        .mx_sc_wdata(match_sc_wdata),
        .mx_sc_parity_invert(match_sc_parity_invert),
        .lane_valid(count_lane_valid),
        .lane_write(count_lane_write),
        .lane_part(count_lane_part),
        .lane_local(count_lane_local),
        .lane_row(count_lane_row),
        .lane_pass(count_lane_pass),
        .v0_load(count_v0_load),
        .v0_odd(count_v0_odd),
        .v0_store(count_v0_store),
        .v1_load(count_v1_load),
        .v1_odd(count_v1_odd),
        .wdata(count_wdata),
        .parity_invert(count_parity_invert),
        .sc_valid(count_sc_valid),
        .sc_store(count_sc_store),
        .sc_addr(count_sc_addr),
        .sc_wdata(count_sc_wdata),
        .sc_parity_invert(count_sc_parity_invert)
    );

    // GR
    tcm_grant #(
        .BANKS_PER_PART(BANKS_PER_PART),
        .LOCAL_BITS(LOCAL_BITS)
    ) u_grant (
        .clk(clk),
        .core_reset(copy_reset_grant_q),
        .reset_request(reset_request),
        .rq_ready(rq_ready),
        .rq_ready_next(rq_ready_next),
        .rc_lane_valid(count_lane_valid),
        .rc_lane_write(count_lane_write),
        .rc_lane_part(count_lane_part),
        .rc_lane_local(count_lane_local),
        .rc_lane_row(count_lane_row),
        .rc_lane_pass(count_lane_pass),
        .rc_v0_load(count_v0_load),
        .rc_v0_odd(count_v0_odd),
        .rc_v0_store(count_v0_store),
        .rc_v1_load(count_v1_load),
        .rc_v1_odd(count_v1_odd),
        .rc_wdata(count_wdata),
        .rc_parity_invert(count_parity_invert),
        .rc_sc_valid(count_sc_valid),
        .rc_sc_store(count_sc_store),
        .rc_sc_addr(count_sc_addr),
        .rc_sc_wdata(count_sc_wdata),
        .rc_sc_parity_invert(count_sc_parity_invert),
        .mx_multi_pass(match_multi_pass),
        .dma_head_valid(dma_head_valid),
        .dma_head_scalar(dma_head_scalar),
        .dma_word_pending(dma_word_pending),
        .dma_word_part(dma_word_part),
        .dma_word_local(dma_word_local),
        .dma_word_row(dma_word_row),
        .dma_head_data(dma_head_data),
        .dma_word_grant(dma_word_grant),
        .pi_grant(pi_grant),
        .pi_bank(pi_bank),
        .pi_row(pi_row),
        .pi_store(pi_store),
        .pi_wdata(pi_wdata),
        .pi_dma_wdata(pi_dma_wdata),
        .pi_parity_invert(pi_parity_invert),
        .sc_valid(sc_valid),
        .sc_write(sc_write),
        .sc_bank(sc_bank),
        .sc_row(sc_row),
        .sc_wdata(sc_wdata),
        .sc_parity_invert(sc_parity_invert),
        .sc_dma_grant(sc_dma_grant),
        .sc_dma_row(sc_dma_row),
        .sc_dma_wdata(sc_dma_wdata),
        .pass_first(pass_first),
        .pass_last(pass_last),
        .pass_v0_load(pass_v0_load),
        .pass_v0_odd(pass_v0_odd),
        .pass_v1_load(pass_v1_load),
        .pass_v1_odd(pass_v1_odd),
        .pass_lane_part(pass_lane_part)
    );

endmodule
