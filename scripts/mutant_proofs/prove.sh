#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# prove.sh    Unbounded proof that a mutant changes no output
# ----------------------------------------------------------------------------

set -u -o pipefail

usage() {
  echo "usage: prove.sh NAME PATCH TOP [--replace RTL_FILE]... [--apart REGISTER]... [--engine ENGINE] [--bmc DEPTH] [PROOF_FILE]..." >&2
  exit 2
}

[ $# -ge 3 ] || usage
name=$1
patch_file=$2
top=$3
shift 3

replaced=()
apart=()
engine="abc pdr"
mode=prove
depth=20
proof_files=()
while [ $# -gt 0 ]; do
  case $1 in
    --replace) replaced+=("$2"); shift 2 ;;
    --apart)   apart+=("$2"); shift 2 ;;
    --engine)  engine=$2; shift 2 ;;
    --bmc)     mode=bmc; depth=$2; engine="abc bmc3"; shift 2 ;;
    *)         proof_files+=("$1"); shift ;;
  esac
done

build=${BUILD:-build}
cpus=${PROOF_CPUS:-4-6}
wall_s=${PROOF_WALL_S:-1200}
work=$(readlink -f "$build")/mutant_proofs_open/$name
scripts=$(dirname "$(readlink -f "$0")")

# ----------------------------------------------------------------------------
# Mutated copy of the RTL
# ----------------------------------------------------------------------------

rm -rf "$work"
mkdir -p "$work/mutated"
cp -r rtl "$work/mutated/rtl"
patch --batch --forward --quiet -p1 -d "$work/mutated" < "$patch_file" || {
  echo "$name: patch $patch_file does not apply"
  exit 1
}

rtl_files=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  keep=1
  for other in "${replaced[@]+"${replaced[@]}"}"; do
    [ "$file" = "$other" ] && keep=0
  done
  [ $keep -eq 1 ] && rtl_files+=("$file")
done

cells=(sim/ICGx1_ASAP7_75t_R.sv "$scripts/fakeram_256x128_box.sv")
gold_files=("${rtl_files[@]}" "${cells[@]}" "${proof_files[@]+"${proof_files[@]}"}")
gate_files=("${rtl_files[@]/#/$work/mutated/}" "${cells[@]}" "${proof_files[@]+"${proof_files[@]}"}")

# ----------------------------------------------------------------------------
# Both sides, then the miter
# ----------------------------------------------------------------------------

for side in gold gate; do
  if [ $side = gold ]; then files="${gold_files[*]}"; else files="${gate_files[*]}"; fi
  PROOF_TOP=$top PROOF_SIDE=$side PROOF_WORK=$work PROOF_FILES="$files" \
    PROOF_APART="${apart[*]+"${apart[*]}"}" \
    taskset -c "$cpus" yosys -q -l "$work/$side.log" -c "$scripts/prepare.tcl" > /dev/null 2>&1 || {
    echo "$name: preparing the $side side failed"
    tail -5 "$work/$side.log"
    exit 1
  }
  grep -h 'without a zero start\|invariant outputs added' "$work/$side.log"
done

cat > "$work/miter.sby" <<EOF
[options]
mode $mode
depth $depth
timeout $wall_s

[engines]
$engine

[script]
read_rtlil gold.il
read_rtlil gate.il
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter

[files]
$work/gold.il
$work/gate.il
EOF

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

start=$(date +%s)
taskset -c "$cpus" sby -f "$work/miter.sby" > "$work/sby.log" 2>&1
seconds=$(( $(date +%s) - start ))
status=$(cat "$work/miter/status" 2>/dev/null || echo "no status")

{
  echo "$name: $status after $seconds s (limit $wall_s s, mode $mode)"
  grep -h 'summary:\|Assert failed\|counterexample' "$work/sby.log" | sed 's/^SBY [0-9:]* \[[^]]*\] //'
} | tee "$work/result.txt"

# A bounded run never proves a mutant, so only a PASS in mode prove succeeds
case $mode:$status in
  prove:PASS*) exit 0 ;;
  *)           exit 1 ;;
esac
