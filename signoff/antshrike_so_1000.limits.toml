# Antshrike-SO sign-off limits, 1000 MHz grade: the core clock at the 32 Gb/s
# GDDR7 pin rate divided by 32, on the same layout as the 937.5 MHz grade.
# Only the clocks and the register files' power for IR differ from 937.5 MHz.

kind = "block"
kit = "asap7"

# Twice the planned 50,000 cells: a ceiling, since synthesis settings alone move the count by half.
cells = 100000

[limits]
# 3% at 1.25 times the full-rate workload's power, at this grade's clock.
# Static drop is linear in the load current, so 3% / 1.25 = 2.4% at the workload's own power.
ir_drop_pct = 2.4

[routing]
# Signals on M1 to M7; M8 and M9 carry power.
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Macro power for IR: the specification's 2.0 and 1.2 mW at the 937.5 MHz
# full-rate workload, times 1000 / 937.5 for the faster clock, rounded up.
macro_mw.fakeregfile_128x64 = 2.134
macro_mw.fakeregfile_64x64 = 1.28

# Clocks: core 1000 MHz, AXI4-Lite 500 MHz divided from core, scan shift 100 MHz.
# Uncertainty: hold 8 ps, setup 30 ps.

[[timing.clock]]
name = "clk_axi"
modes = ["func", "so_off"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "so_off"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets of the functional interfaces, in the two functional modes. The
# specification gives the outside delays in picoseconds, and a faster clock does
# not shorten them, so they are those of the 937.5 MHz grade.

[[timing.port]]
name = "emit_*"
modes = ["func", "so_off"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cmp_*"
modes = ["func", "so_off"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "l2_*"
modes = ["func", "so_off"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func", "so_off"]
input_ns = [0.0, 0.960]
output_ns = [0.0, 0.960]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained throughput: 32 bytes per core cycle in the workload run (32 GB/s).
[[goal]]
figure = "bench_l2_bytes_per_cycle"
min = 32

# The same outline as the 937.5 MHz grade.
[[goal]]
figure = "die_area_um2"
max = 17400
