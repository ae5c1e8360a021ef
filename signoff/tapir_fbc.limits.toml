# Tapir-FBC top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Compositor links and writeback input, abutted
[[timing.port]]
name = ["pix_*", "wb_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Memory master, across the NoC repeaters
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Register port, on clk_reg
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Clocks, resets and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Every port in scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Sustained decode rate, worst layer, cycles per superblock
[[goal]]
figure = "bench_sb_cycles"
max = 64.0

# Sustained writeback rate, cycles per superblock
[[goal]]
figure = "bench_wb_sb_cycles"
max = 64.0
