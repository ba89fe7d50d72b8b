`include "tcm_defaults.vh"

// BK stage of a partition. Each bank takes the row, write data and parity of
// the lanes granted to it, and each read lane registers which bank serves it
// so that the PO stage can pick the word one cycle later. The scheduler grants
// one row and at most one writer per bank, so the selected fields are ORed.
module tcm_crossbar #(
    parameter integer BANKS_PER_PART = `TCM_BANKS_PER_PART,
    parameter integer LOCAL_BITS = (BANKS_PER_PART > 8) ? 4 : 3
) (
    input  wire                             clk,
    input  wire                             rst_n,

    // PI registers, 38 lanes
    input  wire [37:0]                      grant,
    input  wire [38*LOCAL_BITS-1:0]         bank,
    input  wire [38*8-1:0]                  row,
    input  wire                             store,
    input  wire [16*32-1:0]                 wdata,
    input  wire [4*32-1:0]                  dma_wdata,
    input  wire                             parity_invert,

    // bank pins
    output wire [BANKS_PER_PART-1:0]        bank_enable,
    output wire [BANKS_PER_PART-1:0]        bank_write,
    output wire [BANKS_PER_PART*8-1:0]      bank_row,
    output wire [BANKS_PER_PART*34-1:0]     bank_wdata,

    // lane i is served by bank b when bit i*BANKS_PER_PART+b is set
    output reg  [34*BANKS_PER_PART-1:0]     read_select
);

    localparam integer B = BANKS_PER_PART;

    genvar lane;
    genvar b;
    genvar k;

    // write lanes, slot 0 in a store pass and the DMA words
    wire [37:0] lane_write = {4'b1111, 1'b0, {16{store}}, 17'b0};

    // write data and parity per lane
    // Parity is formed per lane from the PI registers, in parallel with the
    // bank decode, and ORed like the data since a bank has one writer.
    wire [38*32-1:0] lane_wdata = {dma_wdata, 32'b0, wdata, {17{32'b0}}};
    wire [37:0] lane_parity_low;
    wire [37:0] lane_parity_high;

    generate
        for (lane = 0; lane < 38; lane = lane + 1) begin : g_lane_parity
            wire invert = (lane >= 17 && lane <= 32) ? parity_invert : 1'b0;
            assign lane_parity_low[lane] = ^lane_wdata[lane*32 +: 16] ^ invert;
            assign lane_parity_high[lane] = ^lane_wdata[lane*32+16 +: 16] ^ invert;
        end
    endgenerate

    // bank decode, kept per bank over all lanes
    wire [B*38-1:0] bank_select;

    generate
        for (b = 0; b < B; b = b + 1) begin : g_decode
            for (lane = 0; lane < 38; lane = lane + 1) begin : g_lane
                assign bank_select[b*38+lane] = grant[lane] & (bank[lane*LOCAL_BITS +: LOCAL_BITS] == b);
            end
        end
    endgenerate

    // bank pins
    generate
        for (b = 0; b < B; b = b + 1) begin : g_bank_pins
            wire [37:0] selected = bank_select[b*38 +: 38];
            wire [37:0] writer = selected & lane_write;
            wire [31:0] data;

            assign bank_enable[b] = rst_n & (|selected);
            assign bank_write[b] = |writer;

            for (k = 0; k < 8; k = k + 1) begin : g_row
                wire [37:0] row_bit;
                for (lane = 0; lane < 38; lane = lane + 1) begin : g_lane
                    assign row_bit[lane] = row[lane*8+k];
                end
                assign bank_row[b*8+k] = |(selected & row_bit);
            end

            for (k = 0; k < 32; k = k + 1) begin : g_data
                wire [37:0] data_bit;
                for (lane = 0; lane < 38; lane = lane + 1) begin : g_lane
                    assign data_bit[lane] = lane_wdata[lane*32+k];
                end
                assign data[k] = |(writer & data_bit);
            end

            assign bank_wdata[b*34 +: 34] = {|(writer & lane_parity_high), |(writer & lane_parity_low), data};
        end
    endgenerate

    // read lane selects
    wire [34*B-1:0] read_select_next;

    generate
        for (lane = 0; lane < 34; lane = lane + 1) begin : g_read_select
            for (b = 0; b < B; b = b + 1) begin : g_bank
                assign read_select_next[lane*B+b] = bank_select[b*38+lane] & ~lane_write[lane];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            read_select <= {34*B{1'b0}};
        else
            read_select <= read_select_next;
    end

endmodule
