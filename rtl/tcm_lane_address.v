// Word addresses of one slot's 17 lanes
module tcm_lane_address #(
    parameter integer WORD_BITS = 13
) (
    input  wire                         valid,
    input  wire                         store,
    input  wire [1:0]                   mode,
    input  wire [WORD_BITS:0]           addr,
    input  wire [WORD_BITS-1:0]         stride,
    input  wire [16*WORD_BITS-1:0]      offset,
    output wire [16:0]                  lane_valid,
    output wire [17*WORD_BITS-1:0]      lane_word,
    output wire                         odd
);

    wire contiguous;
    wire strided;
    wire [WORD_BITS-1:0] first_word;
    wire [WORD_BITS-1:0] base;

    assign contiguous = (mode == 2'd0);
    assign strided = (mode == 2'd1);
    assign first_word = addr[WORD_BITS:1];
    assign base = addr[WORD_BITS-1:0];

    // stores are whole words, so only a contiguous load can be odd
    assign odd = valid & contiguous & ~store & addr[0];

    // contiguous lanes share one increment of the high bits
    wire [WORD_BITS-5:0] high_next;

    assign high_next = first_word[WORD_BITS-1:4] + 1'b1;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : lane
            localparam [4:0] STEP = i;

            wire [4:0] low_sum;
            wire [WORD_BITS-1:0] contiguous_word;
            wire [WORD_BITS-1:0] strided_word;
            wire [WORD_BITS-1:0] indexed_word;
            wire [WORD_BITS-1:0] stride_1;
            wire [WORD_BITS-1:0] stride_2;
            wire [WORD_BITS-1:0] stride_4;
            wire [WORD_BITS-1:0] stride_8;

            assign low_sum = {1'b0, first_word[3:0]} + STEP;
            assign contiguous_word = {low_sum[4] ? high_next : first_word[WORD_BITS-1:4], low_sum[3:0]};

            // i times the stride as one carry-save sum with the base
            assign stride_1 = STEP[0] ? stride : {WORD_BITS{1'b0}};
            assign stride_2 = STEP[1] ? {stride[WORD_BITS-2:0], 1'b0} : {WORD_BITS{1'b0}};
            assign stride_4 = STEP[2] ? {stride[WORD_BITS-3:0], 2'b0} : {WORD_BITS{1'b0}};
            assign stride_8 = STEP[3] ? {stride[WORD_BITS-4:0], 3'b0} : {WORD_BITS{1'b0}};
            assign strided_word = base + stride_1 + stride_2 + stride_4 + stride_8;

            assign indexed_word = base + offset[i*WORD_BITS +: WORD_BITS];

            assign lane_word[i*WORD_BITS +: WORD_BITS] = ({WORD_BITS{contiguous}} & contiguous_word)
                                                       | ({WORD_BITS{strided}} & strided_word)
                                                       | ({WORD_BITS{mode[1]}} & indexed_word);
            assign lane_valid[i] = valid;
        end
    endgenerate

    // lane 16 serves only the upper half of an odd contiguous load
    assign lane_word[16*WORD_BITS +: WORD_BITS] = {high_next, first_word[3:0]};
    assign lane_valid[16] = odd;

endmodule
