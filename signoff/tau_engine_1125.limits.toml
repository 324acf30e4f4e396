# Inkberry-TAU sign-off limits for the 1.125 GHz speed grade, from the specification

kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the 50,000 placed cells of the estimate

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # M8 and M9 carry power only

[power]
# full-rate estimates on abstract models; the same accesses per event at both grades
macro_mw = { fakeram_32x46 = 1.2, fakeram_256x128 = 4.5 }

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.888               # 1.125 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# port budgets by interface, functional mode
[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_ns = [0.0, 0.470]         # regional merge across the die
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["tau_*"]
modes = ["func"]
input_ns = [0.0, 0.380]         # sorter adjacent
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]

# drive and load of every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# sustained rate: one event per 1,000 ns, 1,125 cycles at 1.125 GHz
[[goal]]
figure = "bench_cycles_per_event"
max = 1125

# the outline of the 1.0625 GHz grade: 3:2 die, 201.69 x 134.46 um
[[goal]]
figure = "die_area_um2"
max = 27120
