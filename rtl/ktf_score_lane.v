// Candidate score lane
module ktf_score_lane (
    input  wire        clk,
    input  wire [31:0] cluster,
    input  wire [23:6] predicted_y,
    input  wire [23:6] predicted_z,
    input  wire        y_residual_borrow,
    input  wire        z_residual_borrow,
    input  wire [5:0]  y_residual_low,
    input  wire [5:0]  z_residual_low,
    input  wire [4:0]  y_residual_shift,
    input  wire [4:0]  z_residual_shift,
    input  wire        y_square_done,
    input  wire        y_weight_due,
    input  wire [11:0] y_weight,
    input  wire [11:0] z_weight,
    input  wire        y_weight_odd,
    input  wire        z_weight_odd,
    input  wire [11:0] window,
    output wire [17:0] residual_y,
    output wire [17:0] residual_z,
    output wire [12:0] score,
    output wire        in_window
);

    // Square of ten bits plus the rounding half
    // Each cross product appears once, shifted one place further, so the
    // array holds 55 partial product bits instead of 100.
    function [19:0] square_rounded;
        input [9:0] value;
        integer i;
        begin
            square_rounded = 20'd128;
            for (i = 0; i < 10; i = i + 1)
                square_rounded = square_rounded
                               + ({20{value[i]}} & ((({10'd0, value} >> (i + 1)) << (2 * i + 2)) | (20'd1 << (2 * i))));
        end
    endfunction

    function [49:0] compress;
        input [24:0] first;
        input [24:0] second;
        input [24:0] third;
        begin
            compress[24:0] = first ^ second ^ third;
            compress[49:25] = {(first[23:0] & second[23:0]) | (first[23:0] & third[23:0])
                               | (second[23:0] & third[23:0]), 1'b0};
        end
    endfunction

    // Capture the cluster beside the grid
    reg [31:0] cluster_q;

    always @(posedge clk) begin
        cluster_q <= cluster;
    end

    // Form the residuals above the six low bits, which all lanes share
    reg [24:6] y_residual_q;
    reg [24:6] z_residual_q;
    reg        empty_c9;

    always @(posedge clk) begin
        y_residual_q <= {3'b000, cluster_q[15:0]} - {predicted_y[23], predicted_y} - {18'd0, y_residual_borrow};
        z_residual_q <= {3'b000, cluster_q[31:16]} - {predicted_z[23], predicted_z} - {18'd0, z_residual_borrow};
        empty_c9 <= (cluster_q == 32'hffffffff);
    end

    wire [24:0] y_residual = {y_residual_q, y_residual_low};
    wire [24:0] z_residual = {z_residual_q, z_residual_low};

    // Round the residuals for the update
    wire [24:0] y_rounded = {{4{y_residual[24]}}, y_residual[24:4]} + {24'd0, y_residual[3]};
    wire [24:0] z_rounded = {{4{z_residual[24]}}, z_residual[24:4]} + {24'd0, z_residual[3]};

    assign residual_y = (y_rounded[24:17] == 8'h00 || y_rounded[24:17] == 8'hff) ? y_rounded[17:0]
                      : y_rounded[24] ? 18'h20000 : 18'h1ffff;
    assign residual_z = (z_rounded[24:17] == 8'h00 || z_rounded[24:17] == 8'hff) ? z_rounded[17:0]
                      : z_rounded[24] ? 18'h20000 : 18'h1ffff;

    // Shift the residuals by the lane scale
    // The doubled residual shifted by n is the residual shifted by n - 1, so
    // the rounding bit stays in the result and a shift of zero still works.
    // Anything outside 14 bits clips, so the result is clamped to 14 bits.
    wire signed [25:0] y_doubled = {y_residual, 1'b0};
    wire signed [25:0] z_doubled = {z_residual, 1'b0};
    wire [25:0] y_shifted = y_doubled >>> y_residual_shift;
    wire [25:0] z_shifted = z_doubled >>> z_residual_shift;

    reg [13:0] y_shifted_q;
    reg [13:0] z_shifted_q;
    reg        empty_c10;

    always @(posedge clk) begin
        y_shifted_q <= (y_shifted[25:13] == 13'h0000 || y_shifted[25:13] == 13'h1fff) ? y_shifted[13:0]
                     : y_shifted[25] ? 14'h2000 : 14'h1fff;
        z_shifted_q <= (z_shifted[25:13] == 13'h0000 || z_shifted[25:13] == 13'h1fff) ? z_shifted[13:0]
                     : z_shifted[25] ? 14'h2000 : 14'h1fff;
        empty_c10 <= empty_c9;
    end

    // Finish the rounding and take the magnitude
    // For a negative half step h the magnitude is (~h + 1) >> 1, so one
    // incrementer serves both signs. A clipped lane never scores, so its
    // magnitude is left unsaturated.
    wire signed [13:0] y_half = y_shifted_q;
    wire signed [13:0] z_half = z_shifted_q;
    wire y_clip = (y_half >= 14'sd4095) || (y_half <= -14'sd4098);
    wire z_clip = (z_half >= 14'sd4095) || (z_half <= -14'sd4098);
    wire [13:0] y_folded = y_shifted_q ^ {14{y_shifted_q[13]}};
    wire [13:0] z_folded = z_shifted_q ^ {14{z_shifted_q[13]}};
    wire [13:0] y_up = y_folded + 14'd1;
    wire [13:0] z_up = z_folded + 14'd1;

    reg [11:0] y_magnitude_q;
    reg [11:0] z_magnitude_q;
    reg        excluded_c11;

    always @(posedge clk) begin
        y_magnitude_q <= y_up[12:1];
        z_magnitude_q <= z_up[12:1];
        excluded_c11 <= empty_c10 || y_clip || z_clip;
    end

    // Keep the axis selects in the lane
    // Each lane takes its own copy of the step timing, so that no distant
    // flop drives the selects of every lane. The copies have no reset and are
    // kept, so synthesis merges them neither with the valid flops of other
    // units nor with each other.
    reg square_second;
    reg weight_second;

    (* keep *)
    always @(posedge clk) begin
        square_second <= y_square_done;
        weight_second <= y_weight_due;
    end

    // Square y, then z a cycle later
    // From 1024 up the rounded square is past 4095, so only ten bits are
    // squared and the top two bits force the clamp.
    reg [11:0] z_magnitude_c12;

    always @(posedge clk) begin
        z_magnitude_c12 <= z_magnitude_q;
    end

    wire [11:0] magnitude = square_second ? z_magnitude_c12 : y_magnitude_q;
    wire [19:0] square = square_rounded(magnitude[9:0]);

    // Carry the squares to the weight multiplier
    // The chain holds y in c12 to c16 and z one cycle behind it.
    reg [11:0] square_c12;
    reg [11:0] square_c13;
    reg [11:0] square_c14;
    reg [11:0] square_c15;
    reg [11:0] square_c16;
    reg [19:12] excluded_q;

    always @(posedge clk) begin
        square_c12 <= (magnitude[11:10] != 2'd0) ? 12'hfff : square[19:8];
        square_c13 <= square_c12;
        square_c14 <= square_c13;
        square_c15 <= square_c14;
        square_c16 <= square_c15;
        excluded_q <= {excluded_q[18:12], excluded_c11};
    end

    // Take the weight and the weight shift of the axis
    // The weight shift is 11 when the odd flag is set and 12 otherwise. The
    // flag places the rounding half here and selects the shift a cycle later.
    reg [11:0]  weight;
    reg         odd_c16;
    reg         odd_c17;

    always @(posedge clk) begin
        weight <= weight_second ? z_weight : y_weight;
        odd_c16 <= weight_second ? z_weight_odd : y_weight_odd;
        odd_c17 <= odd_c16;
    end

    wire [11:10] round_c16 = {~odd_c16, odd_c16};

    // Weight the square in carry-save form
    // The twelve rows and the rounding half are compressed to two rows here,
    // and the carry chain is left to the next stage, which also shifts.
    wire [24:0] row [0:11];

    genvar k;

    generate
        for (k = 0; k < 12; k = k + 1) begin : gen_row
            assign row[k] = {25{square_c16[k]}} & ({13'd0, weight} << k);
        end
    endgenerate

    wire [49:0] first_a = compress(row[0], row[1], row[2]);
    wire [49:0] first_b = compress(row[3], row[4], row[5]);
    wire [49:0] first_c = compress(row[6], row[7], row[8]);
    wire [49:0] first_d = compress(row[9], row[10], row[11]);
    wire [49:0] second_a = compress(first_a[24:0], first_a[49:25], first_b[24:0]);
    wire [49:0] second_b = compress(first_b[49:25], first_c[24:0], first_c[49:25]);
    wire [49:0] second_c = compress(first_d[24:0], first_d[49:25], {13'd0, round_c16, 10'd0});
    wire [49:0] third_a = compress(second_a[24:0], second_a[49:25], second_b[24:0]);
    wire [49:0] third_b = compress(second_b[49:25], second_c[24:0], second_c[49:25]);
    wire [49:0] fourth = compress(third_a[24:0], third_a[49:25], third_b[24:0]);
    wire [49:0] product_rows = compress(fourth[24:0], fourth[49:25], third_b[49:25]);

    // Keep the rows from bit 6 up. The tree leaves the carry row zero below
    // bit 6, so the low sum bits carry nothing into the scaled product, and
    // it leaves the sum row zero in bit 24.
    reg [23:6] sum_row_q;
    reg [24:6] carry_row_q;

    always @(posedge clk) begin
        sum_row_q <= product_rows[23:6];
        carry_row_q <= product_rows[49:31];
    end

    wire [24:0] product = {{1'b0, sum_row_q} + carry_row_q, 6'd0};

    // Shift and clamp
    // The product clamps when it reaches 4096 shifted by the weight shift,
    // which is tested beside the shifter instead of behind it.
    wire [24:0] scaled = odd_c17 ? (product >> 11) : (product >> 12);
    wire        clamped = product[24] | (product[23] & odd_c17);

    reg [11:0] weighted;
    reg [11:0] y_weighted;

    always @(posedge clk) begin
        weighted <= clamped ? 12'hfff : scaled[11:0];
        y_weighted <= weighted;
    end

    wire unused_bits = ^{y_up[13], y_up[0], z_up[13], z_up[0], square[7:0], scaled[24:12], product_rows[30:24], product_rows[5:0]};

    // Score the lane against the window
    // In c19 the z result is in the stage register and y one register behind.
    assign score = {1'b0, y_weighted} + {1'b0, weighted};
    assign in_window = !excluded_q[19] && (y_weighted <= window) && (weighted <= window);

endmodule
