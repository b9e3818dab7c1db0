# ----------------------------------------------------------------------------
# refcount_tracker.toml    Sign-off configuration of the 1.20 GHz base
# ----------------------------------------------------------------------------

include = ["signoff/refcount_tracker.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"

# About 145,000 placed cells: every tool gets three times its time-out
patience = 3

[vars]
layout = "build/flow"
netlist = "build/synth"

[files]
synth = "$netlist/refcount_tracker.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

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

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------

# Stages named with make -o are taken as built, so that no check in the copy
# starts the flow on stage sums whose inputs were not copied

# A macro of a west column unmirrored in the placed layout
[[fault]]
name    = "macro_turned"
build   = 'sed -i "0,/\(fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) FN ;/s//\1 N ;/" build/flow/3_place.def'
command = "make -o build/flow/3_place.odb -o build/flow/5_route.odb check-floorplan"
says    = "FAIL macro-orientation"
needs   = ["build/flow/3_place.def", "build/flow/5_route.def"]
release = true

# make echoes the recipe of check-flow, which holds the words of its message,
# so only the count of unmatched queries tells a failing run
[[fault]]
name    = "sdc_unmatched_port"
patch   = "tests/faults/sdc_unmatched_port.patch"
command = "make -o build/flow/5_route.odb check-flow"
says    = "1 SDC queries match nothing"
needs   = ["build/flow/5_route.odb"]
release = true

# Every LVT cell of the final layout swapped to SLVT
[[fault]]
name    = "slvt_swap"
build   = "sed -i '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_L /_ASAP7_75t_SL /' build/flow/6_final.def"
command = "make -o build/flow/6_final.odb vt-mix"
says    = "FAIL slvt share"
needs   = ["build/flow/6_final.def"]
release = true

# The chain still shifts, so only the scan order of the views can catch it
[[fault]]
name    = "scan_flops_swapped"
build   = "python3 tests/faults/swap_scan_flops.py --netlist build/flow/6_final.v --order build/views/base/refcount_tracker_scan_chains.txt"
command = "make scan-shift"
says    = "positions differ from the scan order"
needs   = ["build/flow/6_final.v", "build/views/base/refcount_tracker_scan_chains.txt"]
release = true

[[fault]]
name    = "clock_slew_limit"
patch   = "tests/faults/clock_slew_limit.patch"
command = "make clock-report"
says    = "pin slews over their limit"
needs   = ["build/flow/6_final.odb", "build/flow/6_final.spef"]
release = true

[[fault]]
name    = "credit_reset_lost"
patch   = "tests/faults/credit_reset_lost.patch"
command = "make reset-xcheck"
says    = "cmd0_ready is unknown"
