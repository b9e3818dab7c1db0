# ----------------------------------------------------------------------------
# refcount_tracker.toml    Sign-off configuration of the 1.20 GHz base
# ----------------------------------------------------------------------------

include = "signoff/refcount_tracker.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/refcount_tracker.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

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
