// Lowest lane score
module ktf_min_tree (
    input  wire         clk,
    input  wire [103:0] score,
    input  wire [7:0]   in_window,
    output reg  [2:0]   best_lane,
    output reg          best_found
);

    // Pick the lower lane of each pair unless the upper one scores less
    reg [51:0] pair_score;
    reg [3:0]  pair_found;
    reg [3:0]  pair_upper;

    integer i;

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (in_window[2 * i + 1] && (!in_window[2 * i] || score[26 * i + 13 +: 13] < score[26 * i +: 13])) begin
                pair_score[13 * i +: 13] <= score[26 * i + 13 +: 13];
                pair_upper[i] <= 1'b1;
            end else begin
                pair_score[13 * i +: 13] <= score[26 * i +: 13];
                pair_upper[i] <= 1'b0;
            end
            pair_found[i] <= in_window[2 * i] || in_window[2 * i + 1];
        end
    end

    // Merge the pairs
    reg [25:0] quad_score;
    reg [1:0]  quad_found;
    reg [3:0]  quad_lane;

    always @(*) begin
        for (i = 0; i < 2; i = i + 1) begin
            if (pair_found[2 * i + 1] && (!pair_found[2 * i] || pair_score[26 * i + 13 +: 13] < pair_score[26 * i +: 13])) begin
                quad_score[13 * i +: 13] = pair_score[26 * i + 13 +: 13];
                quad_lane[2 * i +: 2] = {1'b1, pair_upper[2 * i + 1]};
            end else begin
                quad_score[13 * i +: 13] = pair_score[26 * i +: 13];
                quad_lane[2 * i +: 2] = {1'b0, pair_upper[2 * i]};
            end
            quad_found[i] = pair_found[2 * i] || pair_found[2 * i + 1];
        end
    end

    // Merge the halves
    always @(posedge clk) begin
        if (quad_found[1] && (!quad_found[0] || quad_score[25:13] < quad_score[12:0]))
            best_lane <= {1'b1, quad_lane[3:2]};
        else
            best_lane <= {1'b0, quad_lane[1:0]};
        best_found <= quad_found[0] || quad_found[1];
    end

endmodule
