// One hardened partition: eight banks behind a request crossbar, with the
// first merge stage. Requests arrive registered from the top's scheduler, a
// bank is clocked in the following cycle, and each read lane's word returns
// from the output registers one cycle later, zero for a lane not served here.
`include "tcm_defaults.vh"

module tcm_part #(
    parameter integer BANKS_PER_PART = `TCM_BANKS_PER_PART,
    parameter integer LOCAL_BITS = (BANKS_PER_PART > 8) ? 4 : 3,
    parameter integer SCAN_CHAINS = 8
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         scan_en,
    input  wire                         test_mode,
    input  wire [SCAN_CHAINS-1:0]       scan_in,
    output wire [SCAN_CHAINS-1:0]       scan_out,

    // lane requests, 38 lanes: 0-16 slot 1, 17-33 slot 0, 34-37 DMA words
    input  wire [37:0]                  pi_grant,
    input  wire [38*LOCAL_BITS-1:0]     pi_bank,
    input  wire [38*8-1:0]              pi_row,
    input  wire                         pi_store,
    input  wire [16*32-1:0]             pi_wdata,
    input  wire [4*32-1:0]              pi_dma_wdata,
    input  wire                         pi_parity_invert,

    // returned lane set, 34 read lanes
    output wire [34*32-1:0]             po_data,
    output wire [34*2-1:0]              po_error
);

    localparam integer B = BANKS_PER_PART;

    // PI registers
    reg [37:0] grant_r;
    reg store_r;
    reg [38*LOCAL_BITS-1:0] bank_r;
    reg [38*8-1:0] row_r;
    reg [16*32-1:0] wdata_r;
    reg [4*32-1:0] dma_wdata_r;
    reg parity_invert_r;

    always @(posedge clk) begin
        if (!rst_n) begin
            grant_r <= 38'b0;
            store_r <= 1'b0;
        end else begin
            grant_r <= pi_grant;
            store_r <= pi_store;
        end
    end

    always @(posedge clk) begin
        bank_r <= pi_bank;
        row_r <= pi_row;
        wdata_r <= pi_wdata;
        dma_wdata_r <= pi_dma_wdata;
        parity_invert_r <= pi_parity_invert;
    end

    // BK: crossbar and banks
    wire [B-1:0] bank_enable;
    wire [B-1:0] bank_write;
    wire [B*8-1:0] bank_row;
    wire [B*34-1:0] bank_wdata;
    wire [B*34-1:0] bank_rdata;
    wire [34*B-1:0] read_select;

    tcm_crossbar #(
        .BANKS_PER_PART(B),
        .LOCAL_BITS(LOCAL_BITS)
    ) u_crossbar (
        .clk(clk),
        .rst_n(rst_n),
        .grant(grant_r),
        .bank(bank_r),
        .row(row_r),
        .store(store_r),
        .wdata(wdata_r),
        .dma_wdata(dma_wdata_r),
        .parity_invert(parity_invert_r),
        .bank_enable(bank_enable),
        .bank_write(bank_write),
        .bank_row(bank_row),
        .bank_wdata(bank_wdata),
        .read_select(read_select)
    );

    genvar b;

    generate
        for (b = 0; b < B; b = b + 1) begin : g_bank
            tcm_bank u_bank (
                .clk(clk),
                .enable(bank_enable[b]),
                .write(bank_write[b]),
                .row(bank_row[b*8 +: 8]),
                .wdata(bank_wdata[b*34 +: 34]),
                .rdata(bank_rdata[b*34 +: 34])
            );
        end
    endgenerate

    // PO: parity check, lane select, output registers
    tcm_lane_select #(
        .BANKS_PER_PART(B)
    ) u_lane_select (
        .clk(clk),
        .bank_rdata(bank_rdata),
        .read_select(read_select),
        .po_data(po_data),
        .po_error(po_error)
    );

    // scan is inserted after synthesis
    assign scan_out = {SCAN_CHAINS{1'b0}};

    wire scan_unused = ^{scan_en, test_mode, scan_in};

endmodule
