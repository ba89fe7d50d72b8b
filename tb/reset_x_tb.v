// Four-state reset check of tcm_top: no control output is unknown after a cold reset
`timescale 1ps / 100fs
`include "tcm_defaults.vh"

module reset_x_tb;

    localparam integer BANKS_PER_PART = `TCM_BANKS_PER_PART;
    localparam integer WORD_BITS = (BANKS_PER_PART > 8) ? 14 : 13;
    localparam integer OUTPUTS = 10;
    localparam integer CHECK_CYCLES = 100;
    localparam integer RESET_RP_CYCLES = 5;

    reg clk = 1'b0;
    reg clk_rp = 1'b0;
    reg rst_n = 1'b0;
    reg rst_rp_n = 1'b0;

    wire rq_ready;
    wire ld_v0_valid;
    wire ld_v0_error;
    wire ld_v1_valid;
    wire ld_v1_error;
    wire ld_sc_valid;
    wire ld_sc_error;
    wire dma_ready;
    wire dma_idle;
    wire rp_ack;

    wire [511:0] ld_v0_data;
    wire [511:0] ld_v1_data;
    wire [31:0] ld_sc_data;
    wire [31:0] rp_rdata;
    wire [87:0] scan_out;

    // clocks, clk_rp with a phase of its own
    always #471.7 clk = ~clk;

    initial begin
        #1300;
        forever #5000 clk_rp = ~clk_rp;
    end

    // Cold reset of the minimum length and 1 ns more, both pins low together
    // for RESET_RP_CYCLES periods of clk_rp. That also covers the 8 clk cycles
    // of rst_n.
    initial begin
        #(RESET_RP_CYCLES * 10000 + 1000);
        rst_n = 1'b1;
        rst_rp_n = 1'b1;
    end

    // design, every request input idle
    tcm_top u_top (
        .clk(clk),
        .rst_n(rst_n),
        .clk_rp(clk_rp),
        .rst_rp_n(rst_rp_n),
        .rq_ready(rq_ready),
        .rq_v0_valid(1'b0),
        .rq_v0_store(1'b0),
        .rq_v0_mode(2'b00),
        .rq_v0_addr({(WORD_BITS + 1){1'b0}}),
        .rq_v0_stride({WORD_BITS{1'b0}}),
        .rq_v0_offset({(16 * WORD_BITS){1'b0}}),
        .rq_v0_wdata(512'b0),
        .rq_v1_valid(1'b0),
        .rq_v1_mode(2'b00),
        .rq_v1_addr({(WORD_BITS + 1){1'b0}}),
        .rq_v1_stride({WORD_BITS{1'b0}}),
        .rq_v1_offset({(16 * WORD_BITS){1'b0}}),
        .rq_sc_valid(1'b0),
        .rq_sc_store(1'b0),
        .rq_sc_addr(10'b0),
        .rq_sc_wdata(32'b0),
        .ld_v0_valid(ld_v0_valid),
        .ld_v0_data(ld_v0_data),
        .ld_v0_error(ld_v0_error),
        .ld_v1_valid(ld_v1_valid),
        .ld_v1_data(ld_v1_data),
        .ld_v1_error(ld_v1_error),
        .ld_sc_valid(ld_sc_valid),
        .ld_sc_data(ld_sc_data),
        .ld_sc_error(ld_sc_error),
        .dma_valid(1'b0),
        .dma_ready(dma_ready),
        .dma_addr({(WORD_BITS - 1){1'b0}}),
        .dma_data(128'b0),
        .dma_idle(dma_idle),
        .rp_req(1'b0),
        .rp_write(1'b0),
        .rp_addr(4'b0),
        .rp_wdata(32'b0),
        .rp_ack(rp_ack),
        .rp_rdata(rp_rdata),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(88'b0),
        .scan_out(scan_out)
    );

    // control outputs, in the order of the report
    wire [OUTPUTS-1:0] control = {rq_ready, ld_v0_valid, ld_v0_error, ld_v1_valid, ld_v1_error,
                                  ld_sc_valid, ld_sc_error, dma_ready, dma_idle, rp_ack};
    reg [8*12-1:0] names [0:OUTPUTS-1];

    initial begin
        names[0] = "rq_ready";
        names[1] = "ld_v0_valid";
        names[2] = "ld_v0_error";
        names[3] = "ld_v1_valid";
        names[4] = "ld_v1_error";
        names[5] = "ld_sc_valid";
        names[6] = "ld_sc_error";
        names[7] = "dma_ready";
        names[8] = "dma_idle";
        names[9] = "rp_ack";
    end

    function is_known;
        input value;
        is_known = (value === 1'b0) || (value === 1'b1);
    endfunction

    integer i;
    integer cycle;
    integer unknown_at_start;
    integer failures;
    integer unknown_count [0:OUTPUTS-1];
    real first_unknown [0:OUTPUTS-1];
    reg value;

    initial begin
        failures = 0;
        unknown_at_start = 0;
        for (i = 0; i < OUTPUTS; i = i + 1) begin
            unknown_count[i] = 0;
            first_unknown[i] = -1.0;
        end

        // Every flop starts unknown. At least one control output must show
        // that before the reset acts, or the check proves nothing.
        #100;
        for (i = 0; i < OUTPUTS; i = i + 1) begin
            value = control[OUTPUTS - 1 - i];
            if (!is_known(value))
                unknown_at_start = unknown_at_start + 1;
        end
        $display("unknown before the reset acts: %0d of %0d control outputs", unknown_at_start, OUTPUTS);

        @(posedge rst_n);
        $display("reset released at %0.1f ns", $realtime / 1000.0);

        // samples in the middle of each clk cycle
        for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            for (i = 0; i < OUTPUTS; i = i + 1) begin
                value = control[OUTPUTS - 1 - i];
                if (!is_known(value)) begin
                    if (unknown_count[i] == 0)
                        first_unknown[i] = $realtime / 1000.0;
                    unknown_count[i] = unknown_count[i] + 1;
                end
            end
        end

        // report
        $display("%-12s %8s %8s %14s %5s  %s", "output", "samples", "unknown", "first unknown", "last", "result");
        for (i = 0; i < OUTPUTS; i = i + 1) begin
            value = control[OUTPUTS - 1 - i];
            if (unknown_count[i] == 0) begin
                $display("%-12s %8d %8d %14s %5b  PASS", names[i], CHECK_CYCLES, 0, "-", value);
            end else begin
                $display("%-12s %8d %8d %11.1f ns %5b  FAIL", names[i], CHECK_CYCLES, unknown_count[i], first_unknown[i], value);
                failures = failures + 1;
            end
        end

        if (unknown_at_start == 0) begin
            $display("FAIL: no control output was unknown before the reset, so the simulation did not start from X");
            failures = failures + 1;
        end
        if (failures == 0)
            $display("RESET X PASS");
        else
            $display("RESET X FAIL: %0d failures", failures);
        $finish;
    end

endmodule
