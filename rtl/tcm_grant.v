// GR: issues the RC token's passes. A lane is granted when its pass equals the
// pass counter, and a DMA word of the head beat goes to any bank that no
// granted lane uses in the same pass. The hold and rq_ready registers are set
// one cycle ahead, from MX's multi-pass bit or from the lane passes still to
// come, so the front end stalls exactly for the extra passes.
`include "tcm_defaults.vh"

module tcm_grant #(
    parameter integer BANKS_PER_PART = `TCM_BANKS_PER_PART,
    parameter integer LOCAL_BITS = (BANKS_PER_PART > 8) ? 4 : 3
) (
    input  wire                         clk,
    input  wire                         core_reset,
    input  wire                         reset_request,

    // stall: rq_ready and the front end's advance are the same register
    output wire                         rq_ready,
    output wire                         rq_ready_next,

    // RC stage register contents (34 lanes: 0-16 slot 1, 17-33 slot 0)
    input  wire [33:0]                  rc_lane_valid,
    input  wire [33:0]                  rc_lane_write,
    input  wire [34*2-1:0]              rc_lane_part,
    input  wire [34*LOCAL_BITS-1:0]     rc_lane_local,
    input  wire [34*8-1:0]              rc_lane_row,
    input  wire [34*6-1:0]              rc_lane_pass,
    input  wire [511:0]                 rc_wdata,
    input  wire                         rc_v0_load,
    input  wire                         rc_v0_odd,
    input  wire                         rc_v0_store,
    input  wire                         rc_v1_load,
    input  wire                         rc_v1_odd,
    input  wire                         rc_parity_invert,
    input  wire                         rc_sc_valid,
    input  wire                         rc_sc_store,
    input  wire [9:0]                   rc_sc_addr,
    input  wire [31:0]                  rc_sc_wdata,
    input  wire                         rc_sc_parity_invert,
    // MX stage register: the token that enters RC next needs more than one pass
    input  wire                         mx_multi_pass,

    // DMA head beat
    input  wire                         dma_head_valid,
    input  wire                         dma_head_scalar,
    input  wire [3:0]                   dma_word_pending,
    input  wire [4*2-1:0]               dma_word_part,
    input  wire [4*LOCAL_BITS-1:0]      dma_word_local,
    input  wire [4*8-1:0]               dma_word_row,
    input  wire [127:0]                 dma_head_data,
    output wire [3:0]                   dma_word_grant,

    // lane requests to the partitions, registered
    // one copy a partition, 0 NW, 1 NE, 2 SW, 3 SE
    output wire [4*38-1:0]              pi_grant,
    output wire [4*38*LOCAL_BITS-1:0]   pi_bank,
    output wire [4*38*8-1:0]            pi_row,
    output wire [3:0]                   pi_store,
    output wire [4*16*32-1:0]           pi_wdata,
    output wire [4*4*32-1:0]            pi_dma_wdata,
    output wire [3:0]                   pi_parity_invert,

    // scalar access and scalar DMA words, registered
    output wire                         sc_valid,
    output wire                         sc_write,
    output wire [1:0]                   sc_bank,
    output wire [7:0]                   sc_row,
    output wire [31:0]                  sc_wdata,
    output wire                         sc_parity_invert,
    output wire [3:0]                   sc_dma_grant,
    output wire [7:0]                   sc_dma_row,
    output wire [127:0]                 sc_dma_wdata,

    // pass control toward the merge, registered
    output wire                         pass_first,
    output wire                         pass_last,
    output wire                         pass_v0_load,
    output wire                         pass_v0_odd,
    output wire                         pass_v1_load,
    output wire                         pass_v1_odd,
    output wire [34*2-1:0]              pass_lane_part
);

    reg                                 hold;
    reg                                 ready;
    reg  [5:0]                          counter;
    reg  [5:0]                          limit;

    wire                                active;
    wire                                enable;
    wire                                first;
    wire                                last;
    wire [33:0]                         grant;
    wire [33:0]                         later;
    wire                                hold_next;
    wire [3:0]                          used;
    wire [3:0]                          scalar_busy;

    // pass state
    assign active = hold | ready;
    assign enable = active & ~core_reset;
    assign first = active & (counter == 6'd0);
    assign last = active & ~hold;

    // lane grants, and lanes left for a pass after the next one
    genvar i;
    genvar k;
    generate
        for (i = 0; i < 34; i = i + 1) begin : lane
            wire [5:0] pass;

            assign pass = rc_lane_pass[i*6 +: 6];
            assign grant[i] = enable & rc_lane_valid[i] & (pass == counter);
            assign later[i] = rc_lane_valid[i] & (pass >= limit);
        end
    endgenerate

    // hold and ready are never both set, so the hold mux is an AND-OR
    assign hold_next = ~core_reset & ((hold & (|later)) | (ready & mx_multi_pass));
    assign rq_ready_next = ~reset_request & ~hold_next;
    assign rq_ready = ready;

    // limit runs two ahead of the counter
    always @(posedge clk) begin
        hold <= hold_next;
        ready <= rq_ready_next;
        if (core_reset | ~hold) begin
            counter <= 6'd0;
            limit <= 6'd2;
        end else begin
            counter <= counter + 6'd1;
            limit <= limit + 6'd1;
        end
    end

    // DMA words into banks idle in this pass
    generate
        for (k = 0; k < 4; k = k + 1) begin : word
            wire [33:0] hit;

            for (i = 0; i < 34; i = i + 1) begin : lane
                assign hit[i] = grant[i]
                              & (rc_lane_part[i*2 +: 2] == dma_word_part[k*2 +: 2])
                              & (rc_lane_local[i*LOCAL_BITS +: LOCAL_BITS] == dma_word_local[k*LOCAL_BITS +: LOCAL_BITS]);
            end

            assign used[k] = |hit;
            assign scalar_busy[k] = last & rc_sc_valid & (rc_sc_addr[1:0] == k);
            assign dma_word_grant[k] = enable & dma_head_valid & dma_word_pending[k]
                                     & (dma_head_scalar ? ~scalar_busy[k] : ~used[k]);
        end
    endgenerate

    // partition requests
    // Each partition gets its own copy of the request registers, placed at
    // its north edge, so that no register drives pins across the die. The
    // synthesis script keeps the copies apart (the copy_ names), since they
    // would otherwise be merged as equal registers.
    wire [4*38-1:0]                     grant_next;
    reg  [4*38-1:0]                     grant_q;

    generate
        for (k = 0; k < 4; k = k + 1) begin : part
            for (i = 0; i < 34; i = i + 1) begin : lane
                assign grant_next[k*38 + i] = grant[i] & (rc_lane_part[i*2 +: 2] == k);
            end
            for (i = 0; i < 4; i = i + 1) begin : dma
                assign grant_next[k*38 + 34 + i] = dma_word_grant[i] & ~dma_head_scalar & (dma_word_part[i*2 +: 2] == k);
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (core_reset)
            grant_q <= {4*38{1'b0}};
        else
            grant_q <= grant_next;
    end

    assign pi_grant = grant_q;

    generate
        for (k = 0; k < 4; k = k + 1) begin : copy
            reg [38*LOCAL_BITS-1:0] copy_bank_q;
            reg [38*8-1:0] copy_row_q;
            reg copy_store_q;
            reg [16*32-1:0] copy_wdata_q;
            reg [4*32-1:0] copy_dma_wdata_q;
            reg copy_parity_invert_q;

            always @(posedge clk) begin
                if (core_reset) begin
                    copy_store_q <= 1'b0;
                    copy_parity_invert_q <= 1'b0;
                end else begin
                    copy_store_q <= rc_v0_store;
                    copy_parity_invert_q <= rc_parity_invert;
                end
            end

            always @(posedge clk) begin
                copy_bank_q <= {dma_word_local, rc_lane_local};
                copy_row_q <= {dma_word_row, rc_lane_row};
                copy_wdata_q <= rc_wdata;
                copy_dma_wdata_q <= dma_head_data;
            end

            assign pi_bank[k*38*LOCAL_BITS +: 38*LOCAL_BITS] = copy_bank_q;
            assign pi_row[k*38*8 +: 38*8] = copy_row_q;
            assign pi_store[k] = copy_store_q;
            assign pi_wdata[k*16*32 +: 16*32] = copy_wdata_q;
            assign pi_dma_wdata[k*4*32 +: 4*32] = copy_dma_wdata_q;
            assign pi_parity_invert[k] = copy_parity_invert_q;
        end
    endgenerate

    // scalar access in the token's last pass
    reg                                 sc_valid_q;
    reg                                 sc_write_q;
    reg                                 sc_parity_invert_q;
    reg  [3:0]                          sc_dma_grant_q;
    reg  [1:0]                          sc_bank_q;
    reg  [7:0]                          sc_row_q;
    reg  [31:0]                         sc_wdata_q;

    always @(posedge clk) begin
        if (core_reset) begin
            sc_valid_q <= 1'b0;
            sc_write_q <= 1'b0;
            sc_parity_invert_q <= 1'b0;
            sc_dma_grant_q <= 4'd0;
        end else begin
            sc_valid_q <= last & rc_sc_valid;
            sc_write_q <= rc_sc_store;
            sc_parity_invert_q <= rc_sc_parity_invert;
            sc_dma_grant_q <= dma_word_grant & {4{dma_head_scalar}};
        end
    end

    always @(posedge clk) begin
        sc_bank_q <= rc_sc_addr[1:0];
        sc_row_q <= rc_sc_addr[9:2];
        sc_wdata_q <= rc_sc_wdata;
    end

    // The four words of a scalar beat share one row, and the partition side
    // already registers word 0's row and the beat's data, so both are reused
    // from the NW copy.
    assign sc_valid = sc_valid_q;
    assign sc_write = sc_write_q;
    assign sc_bank = sc_bank_q;
    assign sc_row = sc_row_q;
    assign sc_wdata = sc_wdata_q;
    assign sc_parity_invert = sc_parity_invert_q;
    assign sc_dma_grant = sc_dma_grant_q;
    assign sc_dma_row = pi_row[34*8 +: 8];
    assign sc_dma_wdata = pi_dma_wdata[0 +: 4*32];

    // pass control, an empty one-pass token while in reset
    reg                                 pass_first_q;
    reg                                 pass_last_q;
    reg                                 pass_v0_load_q;
    reg                                 pass_v0_odd_q;
    reg                                 pass_v1_load_q;
    reg                                 pass_v1_odd_q;
    reg  [34*2-1:0]                     pass_lane_part_q;

    always @(posedge clk) begin
        if (core_reset) begin
            pass_first_q <= 1'b1;
            pass_last_q <= 1'b1;
            pass_v0_load_q <= 1'b0;
            pass_v0_odd_q <= 1'b0;
            pass_v1_load_q <= 1'b0;
            pass_v1_odd_q <= 1'b0;
        end else begin
            pass_first_q <= first;
            pass_last_q <= last;
            pass_v0_load_q <= rc_v0_load;
            pass_v0_odd_q <= rc_v0_odd;
            pass_v1_load_q <= rc_v1_load;
            pass_v1_odd_q <= rc_v1_odd;
        end
    end

    always @(posedge clk) begin
        pass_lane_part_q <= rc_lane_part;
    end

    assign pass_first = pass_first_q;
    assign pass_last = pass_last_q;
    assign pass_v0_load = pass_v0_load_q;
    assign pass_v0_odd = pass_v0_odd_q;
    assign pass_v1_load = pass_v1_load_q;
    assign pass_v1_odd = pass_v1_odd_q;
    assign pass_lane_part = pass_lane_part_q;

endmodule
