// Scalar slot: four word-interleaved banks at the top, accessed in the cycle
// that a partition bank would be, so that the scalar result meets the
// bundle's vector result at the merge register.
module tcm_scalar (
    input  wire                         clk,
    input  wire                         core_reset,

    input  wire                         sc_valid,
    input  wire                         sc_write,
    input  wire [1:0]                   sc_bank,
    input  wire [7:0]                   sc_row,
    input  wire [31:0]                  sc_wdata,
    input  wire                         sc_parity_invert,
    input  wire [3:0]                   sc_dma_grant,
    input  wire [7:0]                   sc_dma_row,
    input  wire [127:0]                 sc_dma_wdata,

    // aligned with the merge register
    output wire                         result_valid,
    output wire [31:0]                  result_data,
    output wire                         result_error,
    output wire [1:0]                   result_bank,
    output wire [7:0]                   result_row
);

    genvar k;

    // input registers
    reg access_valid;
    reg access_write;
    reg [1:0] access_bank;
    reg [7:0] access_row;
    reg [31:0] access_wdata;
    reg access_invert;
    reg [3:0] dma_grant;
    reg [7:0] dma_row;
    reg [127:0] dma_wdata;

    always @(posedge clk) begin
        if (core_reset) begin
            access_valid <= 1'b0;
            dma_grant <= 4'b0;
        end else begin
            access_valid <= sc_valid;
            dma_grant <= sc_dma_grant;
        end
    end

    always @(posedge clk) begin
        access_write <= sc_write;
        access_bank <= sc_bank;
        access_row <= sc_row;
        access_wdata <= sc_wdata;
        access_invert <= sc_parity_invert;
        dma_row <= sc_dma_row;
        dma_wdata <= sc_dma_wdata;
    end

    // bank pins and banks
    wire access_store = access_valid & access_write;
    wire store_invert = access_store & access_invert;
    wire [33:0] access_word = {^access_wdata[31:16] ^ store_invert, ^access_wdata[15:0] ^ store_invert, access_wdata};
    wire [3:0] access_select;
    wire [4*34-1:0] bank_rdata;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_bank
            wire [31:0] dma_word = dma_wdata[k*32 +: 32];
            wire [33:0] dma_bank_word = {^dma_word[31:16], ^dma_word[15:0], dma_word};
            wire dma_here = dma_grant[k];
            wire access_here = access_valid & (access_bank == k);

            assign access_select[k] = access_here;

            tcm_bank u_bank (
                .clk(clk),
                .enable(access_here | dma_here),
                .write((access_here & access_write) | dma_here),
                .row(({8{access_here}} & access_row) | ({8{dma_here}} & dma_row)),
                .wdata(dma_here ? dma_bank_word : access_word),
                .rdata(bank_rdata[k*34 +: 34])
            );
        end
    endgenerate

    // read tracking through the bank edge
    reg [3:0] read_select;
    reg [1:0] read_bank;
    reg [7:0] read_row;

    always @(posedge clk) begin
        if (core_reset)
            read_select <= 4'b0;
        else
            read_select <= access_select & {4{~access_write}};
    end

    always @(posedge clk) begin
        read_bank <= access_bank;
        read_row <= access_row;
    end

    // parity check and bank select
    // An idle bank reads as undefined, so the word is taken only through the
    // read select and is zero in other cycles.
    wire [3:0] bank_error;
    wire [4*32-1:0] selected_word;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_check
            wire [33:0] word = bank_rdata[k*34 +: 34];
            assign bank_error[k] = read_select[k] & ((^word[15:0] ^ word[32]) | (^word[31:16] ^ word[33]));
            assign selected_word[k*32 +: 32] = {32{read_select[k]}} & word[31:0];
        end
    endgenerate

    // result registers, two stages to the merge register
    reg check_valid;
    reg [31:0] check_data;
    reg check_error;
    reg [1:0] check_bank;
    reg [7:0] check_row;
    reg result_valid_r;
    reg [31:0] result_data_r;
    reg result_error_r;
    reg [1:0] result_bank_r;
    reg [7:0] result_row_r;

    always @(posedge clk) begin
        if (core_reset) begin
            check_valid <= 1'b0;
            result_valid_r <= 1'b0;
        end else begin
            check_valid <= |read_select;
            result_valid_r <= check_valid;
        end
    end

    always @(posedge clk) begin
        check_data <= selected_word[0 +: 32] | selected_word[32 +: 32] | selected_word[64 +: 32] | selected_word[96 +: 32];
        check_error <= |bank_error;
        check_bank <= read_bank;
        check_row <= read_row;
        result_data_r <= check_data;
        result_error_r <= check_error;
        result_bank_r <= check_bank;
        result_row_r <= check_row;
    end

    assign result_valid = result_valid_r;
    assign result_data = result_data_r;
    assign result_error = result_error_r;
    assign result_bank = result_bank_r;
    assign result_row = result_row_r;

endmodule
