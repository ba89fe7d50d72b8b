// Behavioural model of the 256 x 34 bank macro for simulation
module fakeram7_256x34 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [33:0]  wd_in,
    output reg  [33:0]  rd_out
);

    reg [33:0] mem [0:255];

    // The read is taken before the write, so a write returns the old word.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {34{1'bx}};
        end
    end

endmodule
