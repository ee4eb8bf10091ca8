// Shifted variances of one covariance pair
// Each variance is held at 1 or more (write-back adds 1 to it), and the covariance of
// the pair is limited to the smaller of the two outputs (ktf_cov_limit). Each
// instance holds its own floor of the two updated variances, so that their
// registers drive the floors of four instances beside the written word rather
// than one floor that drives all four. Synthesis keeps this module whole, so
// that its mapping is timed on its own shifts and not against the slowest path
// of the block.
module ktf_pair_bound (
    input  wire [17:0] first_term,
    input  wire [17:0] second_term,
    output wire [33:0] limits
);

    wire [16:0] first = variance_floor(first_term);
    wire [16:0] second = variance_floor(second_term);
    wire [4:0]  first_top = top_bit(first);
    wire [4:0]  second_top = top_bit(second);

    // Bring the two within a factor of 4 without raising their product
    wire        swap = first_top > second_top;
    wire [4:0]  spread = swap ? first_top - second_top : second_top - first_top;
    wire [16:0] lesser = swap ? second : first;
    wire [16:0] greater = swap ? first : second;
    wire [16:0] raised = lesser << spread[4:1];
    wire [16:0] lowered = greater >> spread[4:1];

    assign limits = {lowered, raised};

    // A variance below 1 reads 1
    function [16:0] variance_floor;
        input [17:0] term;
        begin
            variance_floor = (term[17] | ~|term[16:0]) ? 17'd1 : term[16:0];
        end
    endfunction

    function [4:0] top_bit;
        input [16:0] value;
        reg   [7:0]  byte_value;
        reg   [3:0]  nibble;
        reg   [1:0]  pair;
        begin
            top_bit[4] = value[16];
            top_bit[3] = |value[15:8];
            byte_value = top_bit[3] ? value[15:8] : value[7:0];
            top_bit[2] = |byte_value[7:4];
            nibble = top_bit[2] ? byte_value[7:4] : byte_value[3:0];
            top_bit[1] = |nibble[3:2];
            pair = top_bit[1] ? nibble[3:2] : nibble[1:0];
            top_bit[0] = pair[1];
            if (value[16]) begin
                top_bit[3:0] = 4'd0;
            end
        end
    endfunction

endmodule
