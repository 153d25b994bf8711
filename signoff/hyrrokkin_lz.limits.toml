# Hyrrokkin-LZ targets from the specification, at the 1 GHz speed grade
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = ["m_tok_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[power]
macro_mw.fakeram7_2048x39 = 1.2
macro_mw.fakeram7_64x256 = 1.2
macro_mw.fakeram_256x64 = 0.6
macro_mw.fakeram_256x128 = 0.6
macro_mw.fakeram7_256x32 = 0.6

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_cycles_per_position"
max = 36.0

# Outline: 1.6:1 at 48% starting utilization with eight price lanes,
# die 328.320 x 205.200 um
[[goal]]
figure = "die_area_um2"
max = 67372.0

# Power on the sustained workload in func at the typical corner, macros at
# their Liberty power plus the estimates above: a third below the 61.5 mW of
# the tile whose SRAM clocks run in every cycle
[[goal]]
figure = "power_mw"
max = 40.0
