kind = "block"
kit = "asap7"

# Ceiling at twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7, M8 and M9 for power from the top
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2 mW for each active SRAM macro
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram7_64x28 = 2.0

# CLOCKS

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORTS
# Shares follow the mode's clock, so scan shift is held to its own period

[[timing.port]]
name = "fec_*"
modes = ["func", "shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "grant_*"
modes = ["func", "shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dac_*"
modes = ["func", "shift"]
output_pct = [0, 35]
load_ff = 5

[[timing.port]]
name = "freq_*"
modes = ["func", "shift"]
input_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# GOALS

# Symbol rate of the requirements' rate item: four symbols per polarization a cycle at 1062.5 MHz
[[goal]]
figure = "bench_symbol_rate_mbd"
min = 4250

# Eight 8-bit samples per rail on the 256-bit DAC port
[[goal]]
figure = "bench_lanes"
min = 8
max = 8

[[goal]]
figure = "bench_start_latency_cycles"
max = 14

# The derivative's outline, kept so that revision B is a drop-in: the 286.20 by 71.55 um die
# that the 8-lane synthesized area and the macros gave at 54% starting utilization in a 4:1 die
[[goal]]
figure = "die_area_um2"
min = 20477
max = 20478

# Revision B gives back the first layout's spent margin: power at TT with the workload's
# activity 0.79 mW below the 49.29 mW of quercus_utx_l8_eco1, and cell area 111 um2 (1.1%)
# below its 9,661 um2
[[goal]]
figure = "power_mw"
max = 48.5

[[goal]]
figure = "cell_area_um2"
max = 9550
