# ----------------------------------------------------------------------------
# prepare.tcl    One side of a mutant proof, as a flat module
# ----------------------------------------------------------------------------

yosys -import

set top    $::env(PROOF_TOP)
set side   $::env(PROOF_SIDE)
set work   $::env(PROOF_WORK)
set files  $::env(PROOF_FILES)

# Selections are read back through a file, since select returns no list to Tcl
proc selected {pattern} {
  global work side
  set list_file $work/$side.select.txt
  tee -q -o $list_file select -list $pattern
  set handle [open $list_file]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not $names {}]
}

# ----------------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------------

read_slang --top $top {*}$files
hierarchy -check -top $top
yosys proc
opt_expr -mux_undef

# scan_en is held at 0, as in the sign-off command's own proof
delete -port $top/scan_en
connect -set scan_en 1'b0 $top

flatten
memory
opt_clean

# ----------------------------------------------------------------------------
# Clock gates and macros
# ----------------------------------------------------------------------------

# The macro clock is the macro enable gated, and ce_in is compared, so the pin
# is tied off before the gate's latch is folded into the registers
foreach macro [selected t:fakeram_256x128] {
  connect -port [lindex [split $macro /] 1] clk 1'b0 $top
}

formalff -declockgate
opt_clean

select -assert-none {t:$*latch*} {t:$_*LATCH*} {t:$mem*}
select -assert-none {t:$*ff*} w:clk {%co:+[CLK]} %d

# Every register starts at zero
setundef -zero -init

# Read data of each macro becomes an input and its pins become outputs
expose -evert t:fakeram_256x128
select -assert-none t:fakeram_256x128

# ----------------------------------------------------------------------------
# Helper invariants
# ----------------------------------------------------------------------------

# Every register becomes an output, so the miter also proves it equal in both
# designs. A register named in PROOF_APART may differ, and is compared only
# through the proof_state outputs of the invariant file bound into the RTL.
set apart [expr {[info exists ::env(PROOF_APART)] ? $::env(PROOF_APART) : ""}]

if {$apart ne ""} {
  foreach wire $apart {
    select -assert-min 1 w:$wire {%ci:+[Q]} {t:$*dff*} %i
  }
  select -set apart_wires {*}[lmap wire $apart {string cat w: $wire}]
  select -set apart_cells @apart_wires {%ci:+[Q]} {t:$*dff*} %i
  select -set kept_wires {t:$*dff*} @apart_cells %d {%co:+[Q]} w:* %i
  select -assert-min 1 w:*.proof_state

  expose @kept_wires
  expose w:*.proof_state

  set kept [llength [selected @kept_wires]]
  set states [llength [selected w:*.proof_state]]
  log "$side: $kept register outputs and $states invariant outputs added"
}

# ----------------------------------------------------------------------------
# Initial values
# ----------------------------------------------------------------------------

# A latch whose reset literal is its own has no initial value
design -save prepared

# The invariant assertions stay in the saved design and are proved in the miter
delete {t:$check} {t:$assert}
dffunmap
async2sync
techmap
aigmap
opt_clean
write_aiger -ascii $work/$side.aag
design -load prepared

set handle [open $work/$side.aag]
set header [split [gets $handle]]
set inputs [lindex $header 2]
set latches [lindex $header 3]
for {set index 0} {$index < $inputs} {incr index} {
  gets $handle
}
set open_latches 0
for {set index 0} {$index < $latches} {incr index} {
  set fields [split [gets $handle]]
  if {[llength $fields] > 2 && [lindex $fields 2] ne "0"} {
    incr open_latches
  }
}
close $handle
log "$side: $latches register bits, $open_latches without a zero start"
if {$open_latches > 0} {
  error "$side: registers without an initial value of zero"
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

yosys rename $top $side
stat
write_rtlil $work/$side.il
