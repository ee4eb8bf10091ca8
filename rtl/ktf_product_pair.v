// Sum of two products and an addend, over two cycles
module ktf_product_pair #(
    parameter OFFSET_A = 0,
    parameter OFFSET_B = 0,
    parameter INVERT = 0,
    parameter ADDEND_WIDTH = 38,
    parameter RESULT_LOW = 0,
    parameter SHARED_LOW = 0
) (
    input  wire        clk,
    input  wire        capture,
    input  wire [35:0] product_a,
    input  wire [35:0] product_b,
    input  wire [ADDEND_WIDTH-1:0] addend,
    input  wire [37:0] shared_sum_row,
    input  wire [36:0] shared_carry_row,
    output wire [37:0] sum,
    output wire [37:0] sum_row,
    output wire [36:0] carry_row
);

    localparam [37:0] FLIP = INVERT ? {38{1'b1}} : 38'd0;

    wire [35:0] first;
    wire [35:0] second;

    generate
        if (OFFSET_A < OFFSET_B) begin : gen_hold_a
            reg [35:0] held_q;

            // Keep the earlier product until the later one arrives
            always @(posedge clk) begin
                if (capture) begin
                    held_q <= product_a;
                end
            end

            assign first = held_q;
            assign second = product_b;
        end else if (OFFSET_B < OFFSET_A) begin : gen_hold_b
            reg [35:0] held_q;

            always @(posedge clk) begin
                if (capture) begin
                    held_q <= product_b;
                end
            end

            assign first = product_a;
            assign second = held_q;
        end else begin : gen_same
            wire unused_capture = capture;

            assign first = product_a;
            assign second = product_b;
        end
    endgenerate

    // Reduce the three rows to two next to the products, so that the wide
    // fan-out of the multiplier outputs meets one gate before a flop.
    // With an addend of 36 bits all three rows repeat bit 35 above it, so
    // the registers keep one copy of the sign columns.
    localparam SUM_TOP = (ADDEND_WIDTH > 36) ? 37 : 35;
    localparam CARRY_TOP = (ADDEND_WIDTH > 36) ? 36 : 35;
    localparam SUM_BOTTOM = (SHARED_LOW > 0) ? SHARED_LOW : ((RESULT_LOW > 0) ? 1 : 0);
    localparam CARRY_BOTTOM = SHARED_LOW;

    wire [37:0]                   addend_row;
    reg  [SUM_TOP:SUM_BOTTOM]     sum_row_q;
    reg  [CARRY_TOP:CARRY_BOTTOM] carry_row_q;
    wire [37:0]                   sum_row_full;
    wire [36:0]                   carry_row_full;
    reg  [37:RESULT_LOW]          sum_q;

    wire [37:0] first_row = {{2{first[35]}}, first} ^ FLIP;
    wire [37:0] second_row = {{2{second[35]}}, second} ^ FLIP;
    wire [37:0] sum_row_next = first_row ^ second_row ^ addend_row;
    wire [36:0] carry_row_next = (first_row[36:0] & second_row[36:0]) | (first_row[36:0] & addend_row[36:0]) | (second_row[36:0] & addend_row[36:0]);

    generate
        if (ADDEND_WIDTH > 36) begin : gen_wide
            assign addend_row = addend;
            assign sum_row_full[37:SUM_BOTTOM] = sum_row_q;
            assign carry_row_full[36:CARRY_BOTTOM] = carry_row_q;
        end else begin : gen_narrow
            wire unused_sign = ^{sum_row_next[37:36], carry_row_next[36]};

            assign addend_row = {{2{addend[35]}}, addend};
            assign sum_row_full[37:SUM_BOTTOM] = {{2{sum_row_q[35]}}, sum_row_q};
            assign carry_row_full[36:CARRY_BOTTOM] = {carry_row_q[35], carry_row_q};
        end

        // Take the row bits below SHARED_LOW from a pair with the same products
        // and the same constant addend bits. Sum-row bit 0 carries nowhere, so
        // it is dropped when no sum bit below RESULT_LOW is read.
        if (SHARED_LOW > 0) begin : gen_shared_low
            wire unused_low = ^{sum_row_next[SHARED_LOW-1:0], carry_row_next[SHARED_LOW-1:0]};
            wire unused_shared = ^{shared_sum_row[37:SHARED_LOW], shared_carry_row[36:SHARED_LOW]};

            assign sum_row_full[SHARED_LOW-1:0] = shared_sum_row[SHARED_LOW-1:0];
            assign carry_row_full[SHARED_LOW-1:0] = shared_carry_row[SHARED_LOW-1:0];
        end else if (SUM_BOTTOM > 0) begin : gen_drop_low
            wire unused_low = sum_row_next[0];
            wire unused_shared = ^{shared_sum_row, shared_carry_row};

            assign sum_row_full[0] = 1'b0;
        end else begin : gen_own_low
            wire unused_shared = ^{shared_sum_row, shared_carry_row};
        end
    endgenerate

    always @(posedge clk) begin
        sum_row_q <= sum_row_next[SUM_TOP:SUM_BOTTOM];
        carry_row_q <= carry_row_next[CARRY_TOP:CARRY_BOTTOM];
    end

    // Add the two rows
    wire [37:0] total = sum_row_full + {carry_row_full, 1'b0};

    always @(posedge clk) begin
        sum_q <= total[37:RESULT_LOW];
    end

    // Return zeros in the sum bits below RESULT_LOW, which no reader takes
    generate
        if (RESULT_LOW > 0) begin : gen_result_low
            wire unused_total = ^total[RESULT_LOW-1:0];

            assign sum = {sum_q, {RESULT_LOW{1'b0}}};
        end else begin : gen_result_all
            assign sum = sum_q;
        end
    endgenerate

    assign sum_row = sum_row_full;
    assign carry_row = carry_row_full;

endmodule
