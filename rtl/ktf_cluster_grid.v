// Cluster grid, two buffers of four banks
module ktf_cluster_grid (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         write,
    input  wire         write_buffer,
    input  wire         write_pair,
    input  wire [7:0]   write_address,
    input  wire [127:0] write_data,

    input  wire         pred_valid,
    input  wire [6:5]   step_valid,
    input  wire [1:0]   pred_bin_y,
    input  wire [1:0]   pred_bin_z,
    input  wire [5:0]   read_row,
    input  wire         read_buffer,

    output reg  [255:0] grid_clusters
);

    // Bins of the neighbourhood for each bank parity
    wire [1:0] bin_y_next = pred_bin_y + 2'd1;
    wire [1:0] bin_z_next = pred_bin_z + 2'd1;
    wire [1:0] y_even = pred_bin_y[0] ? bin_y_next : pred_bin_y;
    wire [1:0] y_odd = pred_bin_y[0] ? pred_bin_y : bin_y_next;
    wire [1:0] z_even = pred_bin_z[0] ? bin_z_next : pred_bin_z;
    wire [1:0] z_odd = pred_bin_z[0] ? pred_bin_z : bin_z_next;

    wire [7:0] read_address_0 = {read_row, y_even[1], z_even[1]};
    wire [7:0] read_address_1 = {read_row, y_even[1], z_odd[1]};
    wire [7:0] read_address_2 = {read_row, y_odd[1], z_even[1]};
    wire [7:0] read_address_3 = {read_row, y_odd[1], z_odd[1]};

    // Steer the loader write and the step read to the macros
    wire read_a = pred_valid & ~read_buffer;
    wire read_b = pred_valid & read_buffer;
    wire write_low_pair = write & ~write_pair;
    wire write_high_pair = write & write_pair;

    wire write_a_low = write_low_pair & ~write_buffer;
    wire write_a_high = write_high_pair & ~write_buffer;
    wire write_b_low = write_low_pair & write_buffer;
    wire write_b_high = write_high_pair & write_buffer;

    wire [63:0] data_a_0;
    wire [63:0] data_a_1;
    wire [63:0] data_a_2;
    wire [63:0] data_a_3;
    wire [63:0] data_b_0;
    wire [63:0] data_b_1;
    wire [63:0] data_b_2;
    wire [63:0] data_b_3;

    ktf_sram_256x64 u_buffer_a_bank0 (
        .clk        (clk),
        .enable     (write_a_low | read_a),
        .write      (write_a_low),
        .address    (write_a_low ? write_address : read_address_0),
        .write_data (write_data[63:0]),
        .read_data  (data_a_0)
    );

    ktf_sram_256x64 u_buffer_a_bank1 (
        .clk        (clk),
        .enable     (write_a_low | read_a),
        .write      (write_a_low),
        .address    (write_a_low ? write_address : read_address_1),
        .write_data (write_data[127:64]),
        .read_data  (data_a_1)
    );

    ktf_sram_256x64 u_buffer_a_bank2 (
        .clk        (clk),
        .enable     (write_a_high | read_a),
        .write      (write_a_high),
        .address    (write_a_high ? write_address : read_address_2),
        .write_data (write_data[63:0]),
        .read_data  (data_a_2)
    );

    ktf_sram_256x64 u_buffer_a_bank3 (
        .clk        (clk),
        .enable     (write_a_high | read_a),
        .write      (write_a_high),
        .address    (write_a_high ? write_address : read_address_3),
        .write_data (write_data[127:64]),
        .read_data  (data_a_3)
    );

    ktf_sram_256x64 u_buffer_b_bank0 (
        .clk        (clk),
        .enable     (write_b_low | read_b),
        .write      (write_b_low),
        .address    (write_b_low ? write_address : read_address_0),
        .write_data (write_data[63:0]),
        .read_data  (data_b_0)
    );

    ktf_sram_256x64 u_buffer_b_bank1 (
        .clk        (clk),
        .enable     (write_b_low | read_b),
        .write      (write_b_low),
        .address    (write_b_low ? write_address : read_address_1),
        .write_data (write_data[127:64]),
        .read_data  (data_b_1)
    );

    ktf_sram_256x64 u_buffer_b_bank2 (
        .clk        (clk),
        .enable     (write_b_high | read_b),
        .write      (write_b_high),
        .address    (write_b_high ? write_address : read_address_2),
        .write_data (write_data[63:0]),
        .read_data  (data_b_2)
    );

    ktf_sram_256x64 u_buffer_b_bank3 (
        .clk        (clk),
        .enable     (write_b_high | read_b),
        .write      (write_b_high),
        .address    (write_b_high ? write_address : read_address_3),
        .write_data (write_data[127:64]),
        .read_data  (data_b_3)
    );

    // Track the read through c5 and c6 with the step valid
    wire read_c5 = step_valid[5];
    wire read_c6 = step_valid[6];
    reg  buffer_c5;
    reg  buffer_c6;

    always @(posedge clk) begin
        buffer_c5 <= read_buffer;
        buffer_c6 <= buffer_c5;
    end

    // Register every macro output, then put the lanes in order
    wire macro_clk;
    wire lane_clk;
    reg [255:0] words_a;
    reg [255:0] words_b;

    ktf_clock_gate u_macro_gate (
        .clk         (clk),
        .enable      (read_c5 | rst),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    ktf_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (read_c6 | rst),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    always @(posedge macro_clk) begin
        words_a <= {data_a_3, data_a_2, data_a_1, data_a_0};
        words_b <= {data_b_3, data_b_2, data_b_1, data_b_0};
    end

    always @(posedge lane_clk) begin
        grid_clusters <= buffer_c6 ? words_b : words_a;
    end

endmodule
