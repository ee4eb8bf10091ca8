# Scapolite-KTF: the specification's limits for the flat block ktf

kind = "block"
kit = "asap7"

# Synthesized cells: the required size of about 50,000 placed cells; sign-off allows 1.5 times
# this setting
cells = 50000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x256 = 2.5

# Clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.057]

# Clocks, scan shift at 250 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["axi_clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.057]

# Cluster stream from the abutting cluster finder
[[timing.port]]
name = ["cl_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Seed link
[[timing.port]]
name = ["seed_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# Track link to the output merger across the die
[[timing.port]]
name = ["trk_*"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
load_ff = 10.0

# AXI4-Lite control port, on axi_clk
[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.950]
output_ns = [0.0, 0.950]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput: one row step every 8 cycles (133 million steps per second)
[[goal]]
figure = "bench_step_cycles"
max = 8.0

# Latency: a row step within 40 cycles without contention
[[goal]]
figure = "bench_step_latency"
max = 40

# Outline fixed at RTL freeze: a 253.80 x 170.64 um die, about 3:2, whose core the frozen
# RTL's synthesis fills to 54%
[[goal]]
figure = "die_area_um2"
min = 43308.0
max = 43309.0
