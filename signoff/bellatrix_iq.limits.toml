# Bellatrix-IQ: targets of the specification
kind = "block"
kit = "asap7"
cells = 160000                     # ceiling, twice the 80,000-cell estimate

[limits]
ir_drop_pct = 2.5                  # static drop on each rail

[routing]
top_layer = "M7"                   # M8 and M9 carry the chip's power straps
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_128x64 = 3.0, fakeregfile_32x46 = 2.0 }   # estimated at 1.05 GHz

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.952                  # 1.05 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "mbist"]
period_ns = 1.904                  # core_clk divided by two, synchronous
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ports: drive and load at every port, budgets by interface
[[timing.port]]
name = "*"
modes = ["func", "mbist", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "disp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.475]

[[timing.port]]
name = "credit_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "issue_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "defer_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "load_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = "ret_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = "s_axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.665]
output_ns = [0.0, 0.665]

# bench figures
[[goal]]
figure = "bench_issue_rate"        # ready stream, issues a cycle
min = 4.0

[[goal]]
figure = "bench_issue_latency"     # dispatch to issue, cycles
max = 6

[[goal]]
figure = "bench_dep_gap_local"     # dependent single-cycle ops, same sub-queue
max = 1

[[goal]]
figure = "bench_dep_gap_remote"    # dependent single-cycle ops, other sub-queue
max = 2

[[goal]]
figure = "bench_drain_cycles"      # full buffer
max = 270

[[goal]]
figure = "bench_reinsert_latency"  # miss return to first re-inserted issue
max = 7

[[goal]]
figure = "bench_mbist_cycles"      # one session, all 32 macros
max = 11999

# outline fixed at RTL freeze: die 368.280 x 93.690 um (core 366.120 x 91.530 um, 4:1)
[[goal]]
figure = "die_area_um2"
max = 34505
