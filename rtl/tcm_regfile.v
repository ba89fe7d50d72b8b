`include "tcm_defaults.vh"

// Control and error-log registers of the core domain
module tcm_regfile #(
    parameter integer BANKS_PER_PART = `TCM_BANKS_PER_PART,
    parameter integer LOCAL_BITS = (BANKS_PER_PART > 8) ? 4 : 3
) (
    input  wire                         clk,
    input  wire                         cold_reset,

    // one-cycle access from the register port's core side
    input  wire                         access,
    input  wire                         access_write,
    input  wire [3:0]                   access_addr,
    input  wire [31:0]                  access_wdata,
    output wire [31:0]                  access_rdata,

    output wire                         hash_skewed,
    output wire                         inject_vector,
    output wire                         inject_scalar,
    input  wire                         inject_vector_used,
    input  wire                         inject_scalar_used,

    // error events, one per completed token
    input  wire                         token_valid,
    input  wire                         v0_error,
    input  wire                         v1_error,
    input  wire                         sc_error,
    input  wire                         vector_error_found,
    input  wire [1:0]                   vector_error_part,
    input  wire [LOCAL_BITS-1:0]        vector_error_local,
    input  wire [7:0]                   vector_error_row,
    input  wire [1:0]                   scalar_error_bank,
    input  wire [7:0]                   scalar_error_row
);

    localparam [3:0] ADDR_CONTROL = 4'h0;
    localparam [3:0] ADDR_INJECT = 4'h1;
    localparam [3:0] ADDR_ERROR_COUNT = 4'h2;
    localparam [3:0] ADDR_ERROR_FIRST = 4'h3;
    localparam [3:0] ADDR_CONFIG = 4'h4;
    localparam [5:0] BANK_COUNT = BANKS_PER_PART[5:0];

    reg skewed;
    reg vector_inject;
    reg scalar_inject;
    reg [15:0] error_count;
    reg first_valid;
    reg first_scalar;
    reg [5:0] first_bank;
    reg [7:0] first_row;

    wire write_control = access & access_write & (access_addr == ADDR_CONTROL);
    wire write_inject = access & access_write & (access_addr == ADDR_INJECT);
    wire write_clear = access & access_write & (access_addr == ADDR_ERROR_COUNT);

    // error counts of one token
    wire [1:0] token_errors = {1'b0, v0_error} + {1'b0, v1_error} + {1'b0, sc_error};
    wire [16:0] count_sum = {1'b0, error_count} + {15'd0, token_errors};

    // bank number of the first vector error
    wire [5:0] part_base = {4'd0, vector_error_part} * BANK_COUNT;
    wire [5:0] vector_bank = part_base + {{(6-LOCAL_BITS){1'b0}}, vector_error_local};

    // control and parity injection
    always @(posedge clk) begin
        if (cold_reset) begin
            skewed <= 1'b0;
            vector_inject <= 1'b0;
            scalar_inject <= 1'b0;
        end else begin
            if (write_control)
                skewed <= access_wdata[0];

            // A write in the cycle of a use arms the next store, so it wins.
            if (write_inject)
                vector_inject <= access_wdata[0];
            else if (inject_vector_used)
                vector_inject <= 1'b0;

            if (write_inject)
                scalar_inject <= access_wdata[1];
            else if (inject_scalar_used)
                scalar_inject <= 1'b0;
        end
    end

    // error log
    always @(posedge clk) begin
        if (cold_reset || write_clear) begin
            error_count <= 16'd0;
            first_valid <= 1'b0;
            first_scalar <= 1'b0;
            first_bank <= 6'd0;
            first_row <= 8'd0;
        end else if (token_valid) begin
            if (count_sum[16])
                error_count <= 16'hffff;
            else
                error_count <= count_sum[15:0];

            if (!first_valid && vector_error_found) begin
                first_valid <= 1'b1;
                first_scalar <= 1'b0;
                first_bank <= vector_bank;
                first_row <= vector_error_row;
            end else if (!first_valid && sc_error) begin
                first_valid <= 1'b1;
                first_scalar <= 1'b1;
                first_bank <= {4'd0, scalar_error_bank};
                first_row <= scalar_error_row;
            end
        end
    end

    // read data
    reg [31:0] read_data;

    always @(*) begin
        case (access_addr)
            ADDR_CONTROL: read_data = {31'd0, skewed};
            ADDR_INJECT: read_data = {30'd0, scalar_inject, vector_inject};
            ADDR_ERROR_COUNT: read_data = {16'd0, error_count};
            ADDR_ERROR_FIRST: read_data = {first_valid, first_scalar, 16'd0, first_bank, first_row};
            ADDR_CONFIG: read_data = {28'd0, BANK_COUNT[3:0]};
            default: read_data = 32'd0;
        endcase
    end

    assign access_rdata = read_data;
    assign hash_skewed = skewed;
    assign inject_vector = vector_inject;
    assign inject_scalar = scalar_inject;

endmodule
