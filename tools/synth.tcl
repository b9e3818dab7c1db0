# ----------------------------------------------------------------------------
# synth.tcl    gatesyn script for the tracker at the slow corner
# ----------------------------------------------------------------------------

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top refcount_tracker

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner of every threshold flavour, macro last (see synth.mk)
foreach file $::env(SYNTH_LIBS) {
  read_liberty $file
}

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------

# Sizes that the platform bars
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Every flip-flop is DFFHQNx1, so that the floorplan step can swap it for
# SDFHx1. DFFASRHQNx1 stays usable for the synchronizers, whose asynchronous
# clear no scan flip-flop has; they are on no chain.
set_dont_use {DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFL* SDF* DHL* DLL*}

# Clock gates come only from the RTL's wrapper
set_dont_use {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Aim 4% under the base period, at the revision's 800 ps, so that the ECO
# repairs a tail of paths. SLVT counts 4% larger than its twins, which keeps
# it near a tenth of the cells, well under the fifth planned for the base.
set_layout_estimate -figures {aim 0.96 leak_price 0.04}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their names, polarity and number, so that the sign-off
# comparison with the RTL pairs them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results                > $out_dir/results.txt
report_cell_usage -flat       > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20  > $out_dir/paths.txt
report_check_types            > $out_dir/electrical.txt
report_self_check             > $out_dir/self_check.txt

# Cell, flip-flop and threshold counts
set flavour_count [dict create R 0 L 0 SL 0]
set cell_count  0
set flop_count  0
set macro_count 0
set cell_area   0.0
set macro_area  0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    incr macro_count
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  incr cell_count
  dict incr flavour_count $flavour
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[string match DFF* $master]} {
    incr flop_count
  }
}

set channel [open $out_dir/summary.txt w]
puts $channel [format "%-12s %9d" cells $cell_count]
puts $channel [format "%-12s %9d" flip-flops $flop_count]
puts $channel [format "%-12s %9d" macros $macro_count]
puts $channel [format "%-12s %9.1f um2" "cell area" $cell_area]
puts $channel [format "%-12s %9.1f um2" "macro area" $macro_area]
dict for {flavour count} $flavour_count {
  puts $channel [format "%-12s %9d %6.1f%%" "$flavour cells" $count [expr {100.0 * $count / $cell_count}]]
}
close $channel
