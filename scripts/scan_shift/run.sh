#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh    Scan shift simulation of the final netlist
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

netlist=${NETLIST:-build/flow/6_final.v}
chains=${CHAINS:-build/flow/scan_chains.txt}
order=${ORDER:-build/views/base/refcount_tracker_scan_chains.txt}
build=${SCAN_BUILD:-build/scan_shift}
seed=${SEED:-1}
limit=${SCAN_LIMIT:-900}
export TMPDIR=/tmp

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# The simulator command takes the sources in a file list (-f) and the
# plusargs, and elaborates scan_shift_tb as its top
[ -n "${SIMULATOR:-}" ] || fail "no simulator command in SIMULATOR"

for file in "$netlist" "$chains" "$order" flow/settings.tcl constraints/scan_shift.sdc \
  sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_R.sv; do
  [ -s "$file" ] || fail "missing $file"
done

# Both clocks run at the shift period of the constraints (in ps there)
shift_period_ps=$(sed -n 's/^set shift_period \([0-9.]*\)\s*$/\1/p' constraints/scan_shift.sdc)
[ -n "$shift_period_ps" ] || fail "no shift_period in constraints/scan_shift.sdc"
period_ns=$(echo "scale=3; $shift_period_ps / 1000" | bc)
mkdir -p "$build/models"
start=$SECONDS

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Standard cells from the Liberty files that the layout settings list
FLOW_SETTINGS=flow/settings.tcl FLOW_RESULTS="$(dirname "$netlist")" CELL_MODELS="$build/models/cells.v" \
  yosys -q -l "$build/models/cells.log" -c scripts/scan_shift/cell_models.tcl > /dev/null 2>&1 \
  || fail "cell models not written, see $build/models/cells.log"

# Liberty describes the clock gates by a state table, which the reader skips.
# Every size is given the behaviour of the x1 gate's model.
models="$build/models/cells.v sim/fakeram_256x128.sv"
for gate in $(grep -oE '^\s*ICG[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)\b' "$netlist" | sort -u); do
  if [ -s "sim/$gate.sv" ]; then
    models+=" sim/$gate.sv"
  else
    sed "s/\bICGx1_ASAP7_75t_R\b/$gate/g" \
      sim/ICGx1_ASAP7_75t_R.sv > "$build/models/$gate.sv"
    models+=" $build/models/$gate.sv"
  fi
done

# ----------------------------------------------------------------------------
# Chains on the netlist
# ----------------------------------------------------------------------------

# Every flip-flop position is compared with the scan order of the views
python3 scripts/scan_shift/trace_chains.py --netlist "$netlist" --chains "$chains" --order "$order" --models $models \
  --report "$build/trace.txt" --expected "$build/chains.txt" > "$build/trace.log" 2>&1
trace_status=$?
grep -v '^FAIL' "$build/trace.log"
grep '^FAIL' "$build/trace.log" | head -10
[ -s "$build/chains.txt" ] || fail "no chain figures, see $build/trace.log"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The netlist runs without timing. Bits are compared with !==, so an
# unknown that reaches a scan output in place of a pattern bit fails.
printf '%s\n' $models "$netlist" scripts/scan_shift/scan_shift_tb.sv > "$build/sources.f"
traced=$SECONDS
timeout "$limit" $SIMULATOR -f "$build/sources.f" \
  +chains="$build/chains.txt" +seed="$seed" +period_ns="$period_ns" < /dev/null > "$build/shift.log" 2>&1
sim_status=$?
grep -v '^- ' "$build/shift.log"
[ "$sim_status" -eq 124 ] && echo "SCAN SHIFT FAIL: the simulation ran past $limit s"
echo "Models and trace $((traced - start)) s, simulation $((SECONDS - traced)) s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

verdict=0
if [ "$trace_status" -ne 0 ]; then
  echo "SCAN SHIFT FAIL: the chains on the netlist differ from the chain list or the scan order, see $build/trace.txt"
  verdict=1
fi
if [ "$sim_status" -ne 0 ] || [ "$(grep -v '^- ' "$build/shift.log" | tail -n 1)" != "SHIFT PASS" ]; then
  echo "SCAN SHIFT FAIL: wrong bits or no verdict, see $build/shift.log"
  verdict=1
fi
[ "$verdict" -eq 0 ] && echo "SCAN SHIFT PASS"
exit "$verdict"
