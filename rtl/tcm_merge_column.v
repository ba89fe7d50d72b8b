// MG stage of one column of partitions. It ORs the lane sets of the column's
// north and south partitions and accumulates them over the passes of a token,
// with the halfword masks applied to the parity results. It stands in the
// column's side strip, next to both partitions' output pins, and the band
// ORs the two columns' registers in LD.

module tcm_merge_column (
    input  wire                         clk,
    input  wire                         core_reset,

    // pass control as registered by the scheduler
    input  wire                         pass_first,
    input  wire                         pass_v0_load,
    input  wire                         pass_v0_odd,
    input  wire                         pass_v1_load,
    input  wire                         pass_v1_odd,

    // lane sets of the north and south partitions
    input  wire [34*32-1:0]             north_data,
    input  wire [34*2-1:0]              north_error,
    input  wire [34*32-1:0]             south_data,
    input  wire [34*2-1:0]              south_error,

    // accumulated lane set, registered
    output wire [34*32-1:0]             lane_data,
    output wire [34*2-1:0]              lane_error
);

    genvar lane;

    // pass delay to the MG registers
    // Each column keeps its own copies, so that its 1,156 data register
    // enables come from beside it. The copy_ names make synthesis keep the
    // copies apart, which it would otherwise merge as equal flops. The reset
    // value is a completed empty pass, as in the band's copy.
    localparam [4:0] EMPTY_PASS = 5'b10000;

    reg [2:0] copy_first_delay;

    always @(posedge clk) begin
        if (core_reset)
            copy_first_delay <= 3'b111;
        else
            copy_first_delay <= {copy_first_delay[1:0], pass_first};
    end

    wire first = copy_first_delay[2];

    // The 68 error registers stand beside the error log's logic in the band.
    // Fed from the data enables' copy in the strip, their mask path missed by
    // 90 ps, so they and their masks have a copy of their own.
    reg [3*5-1:0] copy_error_delay;

    always @(posedge clk) begin
        if (core_reset)
            copy_error_delay <= {3{EMPTY_PASS}};
        else
            copy_error_delay <= {copy_error_delay[2*5-1:0], pass_first, pass_v0_load, pass_v0_odd, pass_v1_load, pass_v1_odd};
    end

    wire error_first = copy_error_delay[2*5+4];
    wire slot0_load = copy_error_delay[2*5+3];
    wire slot0_odd = copy_error_delay[2*5+2];
    wire slot1_load = copy_error_delay[2*5+1];
    wire slot1_odd = copy_error_delay[2*5];

    // halfword masks
    // Lanes 0-16 are slot 1 and lanes 17-33 slot 0. An odd load drops the low
    // half of its lane 0 and the high half of its lane 16.
    wire [34*2-1:0] halfword_mask;

    generate
        for (lane = 0; lane < 34; lane = lane + 1) begin : g_mask
            localparam integer INDEX = (lane < 17) ? lane : lane - 17;
            wire load = (lane < 17) ? slot1_load : slot0_load;
            if (INDEX == 0) begin : g_first
                wire odd = (lane < 17) ? slot1_odd : slot0_odd;
                assign halfword_mask[lane*2] = load & ~odd;
                assign halfword_mask[lane*2+1] = load;
            end else if (INDEX == 16) begin : g_last
                wire odd = (lane < 17) ? slot1_odd : slot0_odd;
                assign halfword_mask[lane*2] = load & odd;
                assign halfword_mask[lane*2+1] = 1'b0;
            end else begin : g_middle
                assign halfword_mask[lane*2] = load;
                assign halfword_mask[lane*2+1] = load;
            end
        end
    endgenerate

    // two-way merge and pass accumulation
    reg [34*32-1:0] data_q;
    reg [34*2-1:0] error_q;

    always @(posedge clk) begin
        data_q <= north_data | south_data | (data_q & {34*32{~first}});
        error_q <= ((north_error | south_error) & halfword_mask) | (error_q & {34*2{~error_first}});
    end

    assign lane_data = data_q;
    assign lane_error = error_q;

endmodule
