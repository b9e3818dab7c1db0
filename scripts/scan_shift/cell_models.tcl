# ----------------------------------------------------------------------------
# cell_models.tcl    Standard-cell simulation models from the kit's Liberty
# ----------------------------------------------------------------------------

# The library list is taken from the layout settings. Their timer commands
# are stubbed here, because only the file lists are wanted.
proc define_corners {args} {}
proc read_lef {args} {}
proc read_liberty {args} {}
source $::env(FLOW_SETTINGS)

# Cells without a function (the clock gates) are skipped, and the macro
# has its own model
set read_count 0
foreach file [dict get $corner_libs slow] {
  if {[string match *${macro_master}* [file tail $file]]} {
    continue
  }
  yosys read_liberty -ignore_miss_func $file
  incr read_count
}
if {$read_count == 0} {
  error "no Liberty files in the slow corner of the settings"
}

yosys write_verilog -noattr $::env(CELL_MODELS)
