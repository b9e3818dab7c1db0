#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh    Build the testbench on the RTL and run every run
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

build=${TB_BUILD:-build/tb}
rtl=${RTL_DIR:-rtl}
period_ns=0.8333
jobs=${JOBS:-4}
mkdir -p "$build"

# Packages first, then the RTL, our memory and clock-gate models, and the bench.
# The stall counters read bank state by name, which the sign-off build of the
# bench may not, so only this build binds them in.
files="$rtl/refcount_pkg.sv"
files+=" $(ls $rtl/*_pkg.sv | grep -v "^$rtl/refcount_pkg.sv\$")"
files+=" $(ls $rtl/*.sv | grep -v '_pkg.sv$')"
files+=" sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_R.sv"
files+=" tb/refcount_model.sv tb/refcount_scoreboard.sv tb/ahb_master.sv tb/refcount_tracker_tb.sv"

# Arguments: object folder, log, then extra options
build_bench() {
  local obj=$1
  local log=$2
  shift 2
  verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module refcount_tracker_tb -Mdir "$obj" "$@" $files \
    > "$log" 2>&1 || { echo "build failed, see $log"; exit 1; }
}

build_bench "$build/obj" "$build/build.log" tb/bank_stall_monitor.sv

# The runs listed for sign-off, then the long saturation run. Every run
# starts from random flip-flop and memory contents.
runs=(
  "+test=workload"
  "+test=latency"
  "+test=hazards +memory_image=saturated_entries"
  "+test=hotspot"
  "+test=errors"
  "+test=backpressure"
  "+test=clear"
  "+test=registers"
  "+test=resets"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=registers +core_period_ns=1.6"
  "+test=saturation"
)

# The waiting-port cases and the freeing burst again on three banks, the
# fewest allowed. The stall counters are sized for six banks, so this build
# leaves them out.
runs_three_banks=(
  "+test=hotspot"
  "+test=backpressure"
)

passed=0
failed=0

# Arguments: binary, run name, then the run's plusargs
run_bench() {
  local binary=$1
  local name=$2
  local log="$build/$name.log"
  local start seconds last verdict
  shift 2
  start=$(date +%s.%N)
  timeout 300 "$binary" "$@" +verilator+rand+reset+2 +period_ns=$period_ns > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e 'BENCH ERROR' -e '%Error' "$log"; then
    verdict=pass
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-24s %-5s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -h -e '^FIGURE' -e 'rate' "$log" | tr '\n' ' ')"
}

for run in "${runs[@]}"; do
  run_bench "$build/obj/Vrefcount_tracker_tb" "$(echo "$run" | sed 's/^+//; s/ +/,/g')" $run
done

# The bench sets no parameter of the design, so this build compiles a copy
# of the top level whose default bank count is 3
mkdir -p "$build/banks3"
sed 's/^\(  parameter int BANKS = \)6$/\13/' "$rtl/refcount_tracker.sv" > "$build/banks3/refcount_tracker.sv"
grep -q '^  parameter int BANKS = 3$' "$build/banks3/refcount_tracker.sv" \
  || { echo "no bank count to set in $rtl/refcount_tracker.sv"; exit 1; }
files_all=$files
files=${files_all/$rtl\/refcount_tracker.sv/$build\/banks3\/refcount_tracker.sv}
build_bench "$build/obj_banks3" "$build/build_banks3.log"
files=$files_all
for run in "${runs_three_banks[@]}"; do
  run_bench "$build/obj_banks3/Vrefcount_tracker_tb" "banks=3,$(echo "$run" | sed 's/^+//; s/ +/,/g')" $run
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
