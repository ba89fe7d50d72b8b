// Reset synchronizer with test bypass
module tcm_reset_sync (
    input  wire                         clk,
    input  wire                         reset_n,
    input  wire                         test_mode,
    output wire                         reset
);

    reg stage1;
    reg stage2;

    // Both edges of the pin are synchronized, so the flops carry no reset.
    always @(posedge clk) begin
        stage1 <= !reset_n;
        stage2 <= stage1;
    end

    // In scan capture the pin drives the reset directly.
    assign reset = test_mode ? !reset_n : stage2;

endmodule
