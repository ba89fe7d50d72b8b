// Four-phase handshake that carries one register access from clk_rp into the
// core domain. Request and acknowledge are levels, each crossing through a
// two-flop synchronizer, and the hold registers on either side change only
// while the other side cannot be sampling them. Neither side returns to idle
// before it sees the other idle, so a reset of one side alone recovers.
module tcm_register_port (
    input  wire                         clk_rp,
    input  wire                         rp_reset,
    input  wire                         rp_req,
    input  wire                         rp_write,
    input  wire [3:0]                   rp_addr,
    input  wire [31:0]                  rp_wdata,
    output wire                         rp_ack,
    output wire [31:0]                  rp_rdata,

    input  wire                         clk,
    input  wire                         core_reset,
    input  wire                         cold_reset,
    input  wire                         rp_reset_seen,
    output wire                         access,
    output wire                         access_write,
    output wire [3:0]                   access_addr,
    output wire [31:0]                  access_wdata,
    input  wire [31:0]                  access_rdata
);

    // handshake state is {ack_hold, request_hold}
    localparam [1:0] IDLE = 2'b00;
    localparam [1:0] REQUEST = 2'b01;
    localparam [1:0] ACK = 2'b11;
    localparam [1:0] DROP = 2'b10;

    reg request_hold;
    reg ack_hold;
    reg hold_write;
    reg [3:0] hold_addr;
    reg [31:0] hold_wdata;
    reg [31:0] rdata_hold;
    reg acknowledge;
    reg [31:0] read_hold;
    wire ack_seen;
    wire request_seen;

    // register-port side
    tcm_sync u_ack_sync (
        .clk(clk_rp),
        .d(acknowledge),
        .q(ack_seen)
    );

    always @(posedge clk_rp) begin
        if (rp_reset) begin
            request_hold <= 1'b0;
            ack_hold <= 1'b0;
        end else begin
            case ({ack_hold, request_hold})
                IDLE: begin
                    if (rp_req && !ack_seen)
                        request_hold <= 1'b1;
                end
                REQUEST: begin
                    if (ack_seen)
                        ack_hold <= 1'b1;
                end
                ACK: begin
                    if (!rp_req)
                        request_hold <= 1'b0;
                end
                DROP: begin
                    if (!ack_seen)
                        ack_hold <= 1'b0;
                end
            endcase
        end
    end

    // The hold registers have no reset, so that a reset of either side never
    // changes data that the other side may be sampling.
    always @(posedge clk_rp) begin
        if (!rp_reset && {ack_hold, request_hold} == IDLE && rp_req && !ack_seen) begin
            hold_write <= rp_write;
            hold_addr <= rp_addr;
            hold_wdata <= rp_wdata;
        end
        if (!rp_reset && {ack_hold, request_hold} == REQUEST && ack_seen)
            rdata_hold <= read_hold;
    end

    assign rp_ack = ack_hold;
    assign rp_rdata = rdata_hold;

    // core side
    tcm_sync u_request_sync (
        .clk(clk),
        .d(request_hold),
        .q(request_seen)
    );

    // A core reset blocks only the rise of the acknowledge, so a transfer
    // that was acknowledged before it still completes with its data.
    // The clk_rp side's own reset acts about two clk_rp cycles after the pin,
    // so a request flop left over from power-on or an abandoned transfer may
    // still be high here. No access is taken while the pin is seen asserted.
    wire acknowledge_rise = request_seen & ~acknowledge & ~core_reset & ~cold_reset & ~rp_reset_seen;

    always @(posedge clk) begin
        if (cold_reset)
            acknowledge <= 1'b0;
        else if (acknowledge_rise)
            acknowledge <= 1'b1;
        else if (!request_seen)
            acknowledge <= 1'b0;
    end

    always @(posedge clk) begin
        if (acknowledge_rise)
            read_hold <= access_rdata;
    end

    assign access = acknowledge_rise;
    assign access_write = hold_write;
    assign access_addr = hold_addr;
    assign access_wdata = hold_wdata;

endmodule
