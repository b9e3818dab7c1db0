# ----------------------------------------------------------------------------
# refcount_tracker_eco.toml    Sign-off configuration of the 1.25 GHz revision
# ----------------------------------------------------------------------------

include = ["signoff/refcount_tracker.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"

# About 145,000 placed cells: every tool gets three times its time-out
patience = 3

[vars]
base    = "build/flow"
layout  = "build/eco/round3"
netlist = "build/synth"

[files]
synth = "$netlist/refcount_tracker.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The functional SDC takes the revision's core period from the environment
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_CLK_PERIOD_PS = "800" }

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# The revision's power and drop are measured at its own clock. The bench
# takes core_period_ns before the period that the design description gives.
[power]
workload = "test=workload +core_period_ns=0.8"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

# The rounds size cells, swap flavours, add buffers and move cells, so the
# logic differs from the base only by such changes, and ports, pins and
# outline not at all. The grid and macros are held by make eco-grid-check.
[frozen]
start = "$base/6_final.def"
keep  = ["ports", "logic", "pins", "pin_order", "outline"]

# At most 3% of the base's 148,792 standard cells (run 009), taps and
# fillers aside, in all rounds together
[[goal]]
figure = "eco_touched_cells"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 4463

# ----------------------------------------------------------------------------
# Faults of the revision's own checks
# ----------------------------------------------------------------------------

[[fault]]
name    = "eco_strap_moved"
build   = "python3 tests/faults/eco_damage_def.py strap build/eco/round3/6_final.def"
command = "make eco-grid-check"
says    = "FAIL grid VDD"
needs   = ["build/flow/6_final.def", "build/eco/round3/6_final.def"]

[[fault]]
name    = "eco_macro_moved"
build   = "python3 tests/faults/eco_damage_def.py macro build/eco/round3/6_final.def"
command = "make eco-grid-check"
says    = "FAIL macros"
needs   = ["build/flow/6_final.def", "build/eco/round3/6_final.def"]

[[fault]]
name    = "eco_all_slvt"
build   = "python3 tests/faults/eco_damage_def.py slvt build/eco/round3/6_final.def"
command = "make eco-vt-mix"
says    = "FAIL slvt share"
needs   = ["build/eco/round3/6_final.def"]

[[fault]]
name    = "eco_cells_moved"
build   = "python3 tests/faults/eco_damage_def.py move build/eco/round3/6_final.def"
command = "make eco-touch"
says    = "FAIL touch"
needs   = ["build/flow/6_final.def", "build/eco/round1/6_final.def", "build/eco/round2/6_final.def",
           "build/eco/round3/6_final.def"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's model ORs a write into the old word; this one stores it
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains stitched after global placement"

# ----------------------------------------------------------------------------
# Clock and reset drivers
# ----------------------------------------------------------------------------

[[timing.port]]
name   = "core_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "hclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "core_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "hresetn"
driver = "BUFx2_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Port budgets in scan shift, 40% of the 10 ns shift period
# ----------------------------------------------------------------------------

[[timing.port]]
name       = "cmd*"
modes      = ["scan_shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

[[timing.port]]
name       = "rsp*"
modes      = ["scan_shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

[[timing.port]]
name       = "free_*"
modes      = ["scan_shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

[[timing.port]]
name       = "ahb_*"
modes      = ["scan_shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# ----------------------------------------------------------------------------
# Scan port budgets, 40% of the period of the chain's clock in each mode
# ----------------------------------------------------------------------------

[[timing.port]]
name       = "scan_*"
modes      = ["func", "scan_shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The pin clears the AHB front end's hold flag while it is low, when no address
# phase can come, so its release never meets a changing input of that flag
[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_ahb_slave.held_q"]
reason = "the hold flag is cleared by the pin only while no address phase can arrive, so its release meets a steady input"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "hresetn"]
reason = "asynchronous resets, each asserted at once only into reset_sync cells and its own domain's handshake synchronizer of the register bridge, and carried into the other domain and released through reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_bridge.request_q", "u_register_bridge.acknowledge_q"]
reason = "request and acknowledge of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_register_bridge.write_q", "u_register_bridge.index_q", "u_register_bridge.write_data_q", "u_register_bridge.read_data_q"]
reason = "register access words held stable while the handshake crosses"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# No register has these bits, and AHB-Lite's SEQ and NONSEQ are served alike
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[3]", "ahb_hwdata[7]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the register map has no field on these write-data bits, and a sequential transfer is served as a non-sequential one"
