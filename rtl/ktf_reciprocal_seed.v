// Reciprocal normalization and seed table
module ktf_reciprocal_seed #(
    parameter WIDTH = 17
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] value,
    output wire [5:0]       exponent,
    output wire [16:0]      mantissa,
    output wire [15:0]      seed
);

    reg [5:0]       leading_one;
    reg [WIDTH-1:0] value_q;
    reg [5:0]       exponent_q;
    reg [16:0]      mantissa_q;
    reg [15:0]      seed_q;
    reg [15:0]      table_seed;
    integer         i;

    // Find the leading one
    always @* begin
        leading_one = 6'd0;
        for (i = 1; i < WIDTH; i = i + 1) begin
            if (value[i]) begin
                leading_one = i[5:0];
            end
        end
    end

    // Register the value and its exponent
    always @(posedge clk) begin
        value_q <= value;
        exponent_q <= leading_one;
    end

    // Shift the leading one to bit 16
    wire [WIDTH+15:0] padded = {value_q, 16'd0};
    wire [16:0]       normal = padded[exponent_q +: 17];

    // Look up the seed from the six bits below the leading one
    always @* begin
        case (normal[15:10])
            6'd0: table_seed = 16'd65028;
            6'd1: table_seed = 16'd64035;
            6'd2: table_seed = 16'd63072;
            6'd3: table_seed = 16'd62138;
            6'd4: table_seed = 16'd61231;
            6'd5: table_seed = 16'd60350;
            6'd6: table_seed = 16'd59494;
            6'd7: table_seed = 16'd58662;
            6'd8: table_seed = 16'd57852;
            6'd9: table_seed = 16'd57065;
            6'd10: table_seed = 16'd56299;
            6'd11: table_seed = 16'd55554;
            6'd12: table_seed = 16'd54828;
            6'd13: table_seed = 16'd54120;
            6'd14: table_seed = 16'd53431;
            6'd15: table_seed = 16'd52759;
            6'd16: table_seed = 16'd52103;
            6'd17: table_seed = 16'd51464;
            6'd18: table_seed = 16'd50840;
            6'd19: table_seed = 16'd50231;
            6'd20: table_seed = 16'd49637;
            6'd21: table_seed = 16'd49056;
            6'd22: table_seed = 16'd48489;
            6'd23: table_seed = 16'd47935;
            6'd24: table_seed = 16'd47393;
            6'd25: table_seed = 16'd46864;
            6'd26: table_seed = 16'd46346;
            6'd27: table_seed = 16'd45839;
            6'd28: table_seed = 16'd45344;
            6'd29: table_seed = 16'd44859;
            6'd30: table_seed = 16'd44384;
            6'd31: table_seed = 16'd43919;
            6'd32: table_seed = 16'd43464;
            6'd33: table_seed = 16'd43019;
            6'd34: table_seed = 16'd42582;
            6'd35: table_seed = 16'd42154;
            6'd36: table_seed = 16'd41734;
            6'd37: table_seed = 16'd41323;
            6'd38: table_seed = 16'd40920;
            6'd39: table_seed = 16'd40525;
            6'd40: table_seed = 16'd40137;
            6'd41: table_seed = 16'd39756;
            6'd42: table_seed = 16'd39383;
            6'd43: table_seed = 16'd39017;
            6'd44: table_seed = 16'd38657;
            6'd45: table_seed = 16'd38304;
            6'd46: table_seed = 16'd37958;
            6'd47: table_seed = 16'd37617;
            6'd48: table_seed = 16'd37283;
            6'd49: table_seed = 16'd36954;
            6'd50: table_seed = 16'd36631;
            6'd51: table_seed = 16'd36314;
            6'd52: table_seed = 16'd36003;
            6'd53: table_seed = 16'd35696;
            6'd54: table_seed = 16'd35395;
            6'd55: table_seed = 16'd35099;
            6'd56: table_seed = 16'd34808;
            6'd57: table_seed = 16'd34521;
            6'd58: table_seed = 16'd34239;
            6'd59: table_seed = 16'd33962;
            6'd60: table_seed = 16'd33689;
            6'd61: table_seed = 16'd33421;
            6'd62: table_seed = 16'd33157;
            6'd63: table_seed = 16'd32897;
        endcase
    end

    // Register the mantissa and its seed
    always @(posedge clk) begin
        mantissa_q <= normal;
        seed_q <= table_seed;
    end

    assign exponent = exponent_q;
    assign mantissa = mantissa_q;
    assign seed = seed_q;

endmodule
