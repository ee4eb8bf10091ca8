// Track context store
module ktf_context_store (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         step_read,
    input  wire [5:0]   step_slot,
    input  wire         writeback,
    input  wire [5:0]   writeback_slot,
    input  wire [511:0] writeback_word,
    input  wire         seed_write,
    input  wire [5:0]   seed_slot,
    input  wire [511:0] seed_word,
    input  wire         track_read,
    input  wire [5:0]   track_slot,

    output reg  [511:0] ctx_word
);

    // Merge the four users, which own separate cycles of the window
    wire         write = writeback | seed_write;
    wire         enable = write | step_read | track_read;
    wire [5:0]   address = ({6{step_read}} & step_slot)
                         | ({6{writeback}} & writeback_slot)
                         | ({6{seed_write}} & seed_slot)
                         | ({6{track_read}} & track_slot);
    wire [511:0] write_word = writeback ? writeback_word : seed_word;
    wire [255:0] low_data;
    wire [255:0] high_data;

    ktf_sram_64x256 u_half0 (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_word[255:0]),
        .read_data  (low_data)
    );

    ktf_sram_64x256 u_half1 (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_word[511:256]),
        .read_data  (high_data)
    );

    // Register the read word at the macro output
    reg  read_done;
    wire word_clk;

    always @(posedge clk) begin
        if (rst) begin
            read_done <= 1'b0;
        end else begin
            read_done <= step_read | track_read;
        end
    end

    ktf_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (read_done | rst),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        ctx_word <= {high_data, low_data};
    end

endmodule
