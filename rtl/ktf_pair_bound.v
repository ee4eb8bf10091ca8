// Shifted variances of one covariance pair
// The covariance of the pair is limited to the smaller of the two outputs
// (ktf_cov_limit). Synthesis keeps this module whole, so that its mapping is
// timed on its own shifts and not against the slowest path of the block.
module ktf_pair_bound (
    input  wire [16:0] first,
    input  wire [16:0] second,
    output wire [33:0] limits
);

    wire [4:0]  first_top = top_bit(first);
    wire [4:0]  second_top = top_bit(second);
    wire        empty = ~|first | ~|second;

    // Bring the two within a factor of 4 without raising their product
    wire        swap = first_top > second_top;
    wire [4:0]  spread = swap ? first_top - second_top : second_top - first_top;
    wire [16:0] lesser = swap ? second : first;
    wire [16:0] greater = swap ? first : second;
    wire [16:0] raised = lesser << spread[4:1];
    wire [16:0] lowered = greater >> spread[4:1];

    assign limits = empty ? 34'd0 : {lowered, raised};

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
