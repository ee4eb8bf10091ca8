// Booth radix-4 partial products and carry-save tree
module ktf_booth_rows (
    input  wire [17:0] operand_a,
    input  wire [17:0] operand_b,
    input  wire        negate,
    input  wire [35:0] addend,
    output wire [35:0] sum_row,
    output wire [35:0] carry_row
);

    // Each row carries a bias of 2^18 instead of its sign extension, and
    // SIGN_BIAS removes the nine biases again modulo 2^36.
    localparam [35:0] SIGN_BIAS = 36'hA_AAAC_0000;

    wire [18:0] multiplier_bits = {operand_b, 1'b0};
    wire [18:0] single_a = {operand_a[17], operand_a};
    wire [18:0] double_a = {operand_a, 1'b0};
    wire [8:0]  negative;
    wire [35:0] row [0:10];

    // Select one partial product per digit
    genvar j;
    generate
        for (j = 0; j < 9; j = j + 1) begin : gen_digit
            wire        high = multiplier_bits[2*j+2];
            wire        middle = multiplier_bits[2*j+1];
            wire        low = multiplier_bits[2*j];
            wire        single = middle ^ low;
            wire        double = (high & ~middle & ~low) | (~high & middle & low);
            wire [18:0] magnitude = ({19{single}} & single_a) | ({19{double}} & double_a);
            wire [18:0] term = magnitude ^ {19{negative[j]}};
            wire [35:0] biased = {17'd0, ~term[18], term[17:0]};

            assign negative[j] = high ^ negate;

            // Put the previous digit's two's complement carry into the free low bits
            if (j == 0) begin : gen_first
                assign row[j] = biased;
            end else begin : gen_next
                assign row[j] = (biased << (2*j)) | ({35'd0, negative[j-1]} << (2*j-2));
            end
        end
    endgenerate

    assign row[9] = SIGN_BIAS | {19'd0, negative[8], 16'd0};
    assign row[10] = addend;

    // Reduce eleven rows to two
    wire [35:0] sum_1a = row[0] ^ row[1] ^ row[2];
    wire [35:0] carry_1a = majority(row[0], row[1], row[2]) << 1;
    wire [35:0] sum_1b = row[3] ^ row[4] ^ row[5];
    wire [35:0] carry_1b = majority(row[3], row[4], row[5]) << 1;
    wire [35:0] sum_1c = row[6] ^ row[7] ^ row[8];
    wire [35:0] carry_1c = majority(row[6], row[7], row[8]) << 1;

    wire [35:0] sum_2a = sum_1a ^ carry_1a ^ sum_1b;
    wire [35:0] carry_2a = majority(sum_1a, carry_1a, sum_1b) << 1;
    wire [35:0] sum_2b = carry_1b ^ sum_1c ^ carry_1c;
    wire [35:0] carry_2b = majority(carry_1b, sum_1c, carry_1c) << 1;

    wire [35:0] sum_3a = sum_2a ^ carry_2a ^ sum_2b;
    wire [35:0] carry_3a = majority(sum_2a, carry_2a, sum_2b) << 1;
    wire [35:0] sum_3b = carry_2b ^ row[9] ^ row[10];
    wire [35:0] carry_3b = majority(carry_2b, row[9], row[10]) << 1;

    wire [35:0] sum_4 = sum_3a ^ carry_3a ^ sum_3b;
    wire [35:0] carry_4 = majority(sum_3a, carry_3a, sum_3b) << 1;

    assign sum_row = sum_4 ^ carry_4 ^ carry_3b;
    assign carry_row = majority(sum_4, carry_4, carry_3b) << 1;

    function [35:0] majority;
        input [35:0] x;
        input [35:0] y;
        input [35:0] z;
        begin
            majority = (x & y) | (x & z) | (y & z);
        end
    endfunction

endmodule
