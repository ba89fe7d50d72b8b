module tcm_bank (
    input  wire         clk,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   row,
    input  wire [33:0]  wdata,
    output wire [33:0]  rdata
);

    fakeram7_256x34 u_ram (
        .clk(clk),
        .ce_in(enable),
        .we_in(write),
        .addr_in(row),
        .wd_in(wdata),
        .rd_out(rdata)
    );

endmodule
