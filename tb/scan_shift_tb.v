// Scan shift of a level's netlist, every chain at once, for scripts/scan_shift.sh
`timescale 1ns / 1ps
`include "tcm_defaults.vh"

module scan_shift_tb;

`ifdef SCAN_TOP
    localparam integer CHAINS = 88;
`else
    localparam integer CHAINS = 8;
`endif
    localparam integer CYCLES = 800;
    localparam integer LONGEST_DELAY = 700;
    localparam integer BANKS_PER_PART = `TCM_BANKS_PER_PART;
    localparam integer LOCAL_BITS = (BANKS_PER_PART > 8) ? 4 : 3;
    localparam integer WORD_BITS = (BANKS_PER_PART > 8) ? 14 : 13;

    reg clk = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    // Shift at 100 MHz. At the top clk_rp gets the same edges, so that its
    // chain shifts with the others.
    always #5 clk = ~clk;

    // level, in shift mode, functional inputs at 0
`ifdef SCAN_TOP
    wire [511:0] ld_v0_data;
    wire [511:0] ld_v1_data;
    wire [31:0] ld_sc_data;
    wire [31:0] rp_rdata;
    wire [9:0] control;

    tcm_top u_level (
        .clk(clk),
        .rst_n(1'b1),
        .clk_rp(clk),
        .rst_rp_n(1'b1),
        .rq_ready(control[0]),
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
        .ld_v0_valid(control[1]),
        .ld_v0_data(ld_v0_data),
        .ld_v0_error(control[2]),
        .ld_v1_valid(control[3]),
        .ld_v1_data(ld_v1_data),
        .ld_v1_error(control[4]),
        .ld_sc_valid(control[5]),
        .ld_sc_data(ld_sc_data),
        .ld_sc_error(control[6]),
        .dma_valid(1'b0),
        .dma_ready(control[7]),
        .dma_addr({(WORD_BITS - 1){1'b0}}),
        .dma_data(128'b0),
        .dma_idle(control[8]),
        .rp_req(1'b0),
        .rp_write(1'b0),
        .rp_addr(4'b0),
        .rp_wdata(32'b0),
        .rp_ack(control[9]),
        .rp_rdata(rp_rdata),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );
`else
    wire [34*32-1:0] po_data;
    wire [34*2-1:0] po_error;

    tcm_part u_level (
        .clk(clk),
        .rst_n(1'b1),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .pi_grant(38'b0),
        .pi_bank({(38 * LOCAL_BITS){1'b0}}),
        .pi_row({(38 * 8){1'b0}}),
        .pi_store(1'b0),
        .pi_wdata({(16 * 32){1'b0}}),
        .pi_dma_wdata({(4 * 32){1'b0}}),
        .pi_parity_invert(1'b0),
        .po_data(po_data),
        .po_error(po_error)
    );
`endif

    // pattern and response
    reg [CHAINS-1:0] pattern [0:CYCLES-1];
    reg [CHAINS-1:0] response [0:CYCLES-1];
    reg [95:0] random_bits;
    integer seed;
    integer t;
    integer c;
    integer delay;
    integer found;
    integer matching;
    integer unknown;
    reg inverted;

    initial begin
        seed = 1;
        for (t = 0; t < CYCLES; t = t + 1) begin
            random_bits = {$random(seed), $random(seed), $random(seed)};
            pattern[t] = random_bits[CHAINS-1:0];
        end

        // Stimulus t enters at the rising edge after response sample t, so a
        // chain of L stages returns it in sample t + L.
        for (t = 0; t < CYCLES; t = t + 1) begin
            @(negedge clk);
            response[t] = scan_out;
            scan_in = pattern[t];
        end

        // The delay at which each chain's output repeats its input, in one
        // polarity, over every later sample
        for (c = 0; c < CHAINS; c = c + 1) begin
            found = 0;
            for (delay = 1; delay <= LONGEST_DELAY && !found; delay = delay + 1) begin
                inverted = response[delay][c] ^ pattern[0][c];
                matching = (inverted === 1'b0) || (inverted === 1'b1);
                for (t = delay; t < CYCLES && matching; t = t + 1) begin
                    if (response[t][c] !== (pattern[t - delay][c] ^ inverted))
                        matching = 0;
                end
                if (matching) begin
                    found = 1;
                    $display("measured %0d delay %0d inverted %0d", c, delay, inverted);
                end
            end
            if (!found) begin
                unknown = 0;
                for (t = LONGEST_DELAY; t < CYCLES; t = t + 1) begin
                    if (response[t][c] !== 1'b0 && response[t][c] !== 1'b1)
                        unknown = unknown + 1;
                end
                $display("measured %0d none unknown %0d of the last %0d samples", c, unknown, CYCLES - LONGEST_DELAY);
            end
        end
        $display("scan shift simulation done, %0d cycles", CYCLES);
        $finish;
    end

endmodule
