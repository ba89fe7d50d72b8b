`include "tcm_defaults.vh"

// Accepted DMA beats wait in a four-entry queue, and the head beat offers its
// four words to the scheduler. A granted word counts as written only at the
// edge that clocks its bank, two edges after the grant, so a core reset that
// clears the commit pipeline makes the head grant again every word that was
// not yet written. Only a cold reset empties the queue.
module tcm_dma #(
    parameter integer BANKS_PER_PART = `TCM_BANKS_PER_PART,
    parameter integer LOCAL_BITS = (BANKS_PER_PART > 8) ? 4 : 3,
    parameter integer WORD_BITS = (BANKS_PER_PART > 8) ? 14 : 13
) (
    input  wire                         clk,
    input  wire                         core_reset,
    input  wire                         cold_reset,
    input  wire                         reset_request,
    input  wire                         hash_skewed,

    input  wire                         dma_valid,
    output wire                         dma_ready,
    input  wire [WORD_BITS-2:0]         dma_addr,
    input  wire [127:0]                 dma_data,
    output wire                         dma_idle,

    output wire                         head_valid,
    output wire                         head_scalar,
    output wire [3:0]                   word_pending,
    output wire [4*2-1:0]               word_part,
    output wire [4*LOCAL_BITS-1:0]      word_local,
    output wire [4*8-1:0]               word_row,
    output wire [127:0]                 head_data,
    input  wire [3:0]                   word_grant
);

    reg [WORD_BITS-2:0] entry_address [0:3];
    reg [127:0] entry_data [0:3];
    reg [1:0] head;
    reg [1:0] tail;
    reg [2:0] count;
    reg ready;
    reg idle;

    reg [WORD_BITS-2:0] head_address;
    reg [3:0] granted;
    reg [3:0] written;
    reg [3:0] commit_stage1;
    reg [3:0] commit_stage2;

    // head completion
    wire [3:0] grant_taken = word_grant & word_pending;
    wire [3:0] written_next = written | commit_stage2;
    wire retire = head_valid & ~core_reset & (&written_next);
    wire [1:0] head_next = head + {1'b0, retire};
    wire [2:0] count_kept = count - {2'b00, retire};

    // The DMA inputs arrive late in the cycle, so dma_valid only selects
    // between values that are ready early. Data is written into the free tail
    // entry in every cycle with dma_ready high, and dma_valid moves the tail.
    wire take = dma_valid & ready;
    wire room_kept = ~count_kept[2];
    wire room_after_take = ~count_kept[2] & ~(count_kept[1] & count_kept[0]);
    wire room_next = take ? room_after_take : room_kept;

    always @(posedge clk) begin
        if (ready) begin
            entry_address[tail] <= dma_addr;
            entry_data[tail] <= dma_data;
        end
    end

    // queue pointers
    always @(posedge clk) begin
        if (cold_reset) begin
            head <= 2'd0;
            tail <= 2'd0;
            count <= 3'd0;
            ready <= ~reset_request;
            idle <= 1'b1;
        end else begin
            head <= head_next;
            tail <= tail + {1'b0, take};
            count <= count_kept + {2'b00, take};
            ready <= ~reset_request & room_next;
            idle <= ~take & (count_kept == 3'd0);
        end
    end

    // The head address is registered so that the hash starts from a flop.
    // When the queue would be left empty, the beat taken at this edge becomes
    // the head.
    always @(posedge clk) begin
        if (count_kept == 3'd0)
            head_address <= dma_addr;
        else
            head_address <= entry_address[head_next];
    end

    // grant and commit marks of the head
    always @(posedge clk) begin
        if (cold_reset) begin
            granted <= 4'd0;
            written <= 4'd0;
            commit_stage1 <= 4'd0;
            commit_stage2 <= 4'd0;
        end else if (core_reset) begin
            granted <= written;
            commit_stage1 <= 4'd0;
            commit_stage2 <= 4'd0;
        end else if (retire) begin
            granted <= 4'd0;
            written <= 4'd0;
            commit_stage1 <= 4'd0;
            commit_stage2 <= 4'd0;
        end else begin
            granted <= granted | grant_taken;
            written <= written_next;
            commit_stage1 <= grant_taken;
            commit_stage2 <= commit_stage1;
        end
    end

    assign dma_ready = ready;
    assign dma_idle = idle;

    assign head_valid = (count != 3'd0);
    assign head_scalar = head_address[WORD_BITS-2];
    assign word_pending = {4{head_valid}} & ~granted;
    assign head_data = entry_data[head];

    // The hash mode is copied next to the queue, so that the register file's
    // flop across the die stays off the paths into the grant logic. A word is
    // hashed with the mode of the cycle before its grant.
    reg skewed;

    always @(posedge clk) begin
        skewed <= hash_skewed;
    end

    // word placement
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_word
            localparam [1:0] WORD = k;
            wire [WORD_BITS-1:0] vector_word = {head_address[WORD_BITS-3:0], WORD};
            wire [7:0] vector_row;

            tcm_hash #(
                .BANKS_PER_PART(BANKS_PER_PART),
                .LOCAL_BITS(LOCAL_BITS),
                .WORD_BITS(WORD_BITS)
            ) u_hash (
                .word(vector_word),
                .skewed(skewed),
                .part(word_part[2*k+1:2*k]),
                .bank_local(word_local[LOCAL_BITS*k+LOCAL_BITS-1:LOCAL_BITS*k]),
                .row(vector_row)
            );

            assign word_row[8*k+7:8*k] = head_scalar ? head_address[7:0] : vector_row;
        end
    endgenerate

endmodule
