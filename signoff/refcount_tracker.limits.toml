# ----------------------------------------------------------------------------
# refcount_tracker.limits.toml    Sign-off limits of the reference-count tracker
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 160000        # ceiling: twice the planned 80,000 placed cells

[limits]
ir_drop_pct = 3       # static drop on each rail, every macro at 3 mW

[routing]
top_layer = "M7"      # signal routing on M1 to M7

[power]
macro_mw = { fakeram_256x128 = 3.0 }

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Core clock, 1.20 GHz; setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.8333
uncertainty_ns = [0.008, 0.025]

# AHB-Lite clock, 400 MHz, asynchronous to the core clock
[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift, 100 MHz on every clock port
[[timing.clock]]
name           = "*"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ----------------------------------------------------------------------------
# Port budgets, as shares of the port's own clock period
# ----------------------------------------------------------------------------

# Command ports; the fingerprint engine abuts the west edge
[[timing.port]]
name       = "cmd*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

# Response ports, west edge
[[timing.port]]
name       = "rsp*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

# Free-command port; the extent allocator sits across the die
[[timing.port]]
name       = "free_*"
modes      = ["func"]
input_pct  = [0, 55]
output_pct = [0, 55]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

# AHB-Lite slave, on hclk
[[timing.port]]
name       = "ahb_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Sustained rate of the workload run, commands accepted per 1,000 cycles
[[goal]]
figure = "bench_commands_per_kcycle"
min    = 1950

# Command to response without bank contention, from the latency run alone
[[goal]]
figure = "bench_idle_latency_cycles"
max    = 9

# All 36 macros of 256x128 (16.72 x 84.0 um) are placed
[[goal]]
figure = "macro_area_um2"
min    = 50561

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Die at 66% utilization of the routed cells, taps and macros (75,826 um2):
# core 114,888 um2, die 362.7 x 320.8 um
[[goal]]
figure = "die_area_um2"
max    = 116350

# Rectangular outline, aspect at most 1.3:1
[[goal]]
figure = "die_aspect"
value  = "max(die_width_um, die_height_um) / min(die_width_um, die_height_um)"
max    = 1.3
