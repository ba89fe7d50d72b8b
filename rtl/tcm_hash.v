// Vector word address to partition, local bank and row
`include "tcm_defaults.vh"

module tcm_hash #(
    parameter integer BANKS_PER_PART = `TCM_BANKS_PER_PART,
    parameter integer LOCAL_BITS = (BANKS_PER_PART > 8) ? 4 : 3,
    parameter integer WORD_BITS = (BANKS_PER_PART > 8) ? 14 : 13
) (
    input  wire [WORD_BITS-1:0]         word,
    input  wire                         skewed,
    output wire [1:0]                   part,
    output wire [LOCAL_BITS-1:0]        bank_local,
    output wire [7:0]                   row
);

    localparam integer BANKS = 4 * BANKS_PER_PART;
    localparam integer BANK_BITS = LOCAL_BITS + 2;
    localparam integer POWER_OF_TWO = ((BANKS_PER_PART & (BANKS_PER_PART - 1)) == 0) ? 1 : 0;

    wire [BANK_BITS-1:0] linear_bank;
    wire [BANK_BITS-1:0] skewed_bank;
    wire [BANK_BITS-1:0] bank;

    generate
        if (POWER_OF_TWO != 0) begin : sliced
            // N = 2^BANK_BITS, so bank and row are fields of the word
            assign linear_bank = word[BANK_BITS-1:0];
            assign row = word[BANK_BITS +: 8];
            assign skewed_bank = linear_bank + row[BANK_BITS-1:0];
            assign bank = skewed ? skewed_bank : linear_bank;
            assign part = bank[BANK_BITS-1 -: 2];
            assign bank_local = bank[LOCAL_BITS-1:0];
        end else begin : divided
            localparam [WORD_BITS-1:0] WORD_BANKS = BANKS[WORD_BITS-1:0];
            localparam [8:0] SUM_BANKS = BANKS[8:0];
            localparam [BANK_BITS-1:0] PART_BANKS = BANKS_PER_PART[BANK_BITS-1:0];

            wire [WORD_BITS-1:0] quotient;
            wire [WORD_BITS-1:0] remainder;
            wire [8:0] skewed_sum;
            wire [8:0] skewed_remainder;
            wire [BANK_BITS-1:0] part_quotient;
            wire [BANK_BITS-1:0] part_remainder;
            wire unused_high;

            assign quotient = word / WORD_BANKS;
            assign remainder = word % WORD_BANKS;
            assign row = quotient[7:0];
            assign linear_bank = remainder[BANK_BITS-1:0];

            // row can exceed N, so the skewed sum takes a full modulo
            assign skewed_sum = {{(9 - BANK_BITS){1'b0}}, linear_bank} + {1'b0, row};
            assign skewed_remainder = skewed_sum % SUM_BANKS;
            assign skewed_bank = skewed_remainder[BANK_BITS-1:0];

            assign bank = skewed ? skewed_bank : linear_bank;
            assign part_quotient = bank / PART_BANKS;
            assign part_remainder = bank % PART_BANKS;
            assign part = part_quotient[1:0];
            assign bank_local = part_remainder[LOCAL_BITS-1:0];

            // bits dropped by the modulo or zero by range
            assign unused_high = ^{quotient[WORD_BITS-1:8], remainder[WORD_BITS-1:BANK_BITS], skewed_remainder[8:BANK_BITS], part_quotient[BANK_BITS-1:2], part_remainder[BANK_BITS-1:LOCAL_BITS]};
        end
    endgenerate

endmodule
