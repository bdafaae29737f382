#!/bin/bash
set -u
cd "$(dirname "$0")/.."

work=${WORK:-build/checks/four_state}
stimulus=${STIMULUS:-}  # a file of plusargs that changes the reset sequence
netlists="build/btag_top/synth.v build/cone_engine/synth.v"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
bench=tests/cases/four_state_tb.sv
outputs="trk_ready seed_ready score_valid clu_out_valid ctl_ack scan_out"
sim_seconds=300

passed=0
failed=0
judge() {
  if [ "$1" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$1 $2: $3"
}
finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" = 0 ] && [ "$passed" -gt 0 ]
  exit
}

rm -rf "$work"
mkdir -p "$work"

# INPUTS
missing=0
for file in $netlists "$bench" "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  model/sram/fakeram_256x64.sv model/sram/fakeram7_64x28.sv model/sram/fakeram7_64x256.sv $stimulus; do
  if [ ! -f "$file" ]; then
    judge FAIL inputs "$file is missing"
    missing=1
  fi
done
[ $missing = 0 ] || finish

# NETLISTS
# The kit's models are RVT only. LVT and SLVT cells share their function and pins, so the
# netlists are renamed to the RVT cells.
for netlist in $netlists; do
  level=$(basename "$(dirname "$netlist")")
  sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' "$netlist" > "$work/$level.rvt.v"
done

# SIMULATION
plusargs=()
[ -n "$stimulus" ] && read -r -a plusargs < "$stimulus"
log=$work/sim.log
iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" $bench "$work/btag_top.rvt.v" "$work/cone_engine.rvt.v" \
  "$cells"/asap7sc7p5t_*.v model/sram/*.sv > "$work/compile.log" 2>&1 \
  && timeout $sim_seconds vvp -n "$work/four_state.vvp" "${plusargs[@]}" > "$log" 2>&1
status=$?
if [ $status != 0 ]; then
  reason="exit $status"
  [ $status = 124 ] && reason="no end after $sim_seconds s"
  judge FAIL simulation "$reason, see $work/compile.log and $log"
  finish
fi
if ! grep -qx "FOUR STATE DONE" "$log"; then
  judge FAIL simulation "no closing line in $log"
  finish
fi

# RESULTS
# An output passes when its last unknown cycle lies before both resets have ended.
declare -A last_unknown
while read -r line; do
  if [[ $line =~ ^OUTPUT\ ([a-z_]+)\ LAST_UNKNOWN\ (-?[0-9]+)\ RELEASE\ ([0-9]+)$ ]]; then
    last_unknown[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
    release=${BASH_REMATCH[3]}
  elif [[ $line != "FOUR STATE DONE" && ! $line =~ \$finish\ called\ at ]]; then
    judge FAIL simulation "unparsed line: $line"
  fi
done < "$log"

for output in $outputs; do
  last=${last_unknown[$output]:-}
  if [ -z "$last" ]; then
    judge FAIL "$output" "not reported"
  elif [ "$last" -lt 0 ]; then
    judge PASS "$output" "never unknown"
  elif [ "$last" -lt "$release" ]; then
    judge PASS "$output" "known from clk cycle $((last + 1)), both resets end in cycle $release"
  else
    judge FAIL "$output" "unknown in clk cycle $last, after both resets ended in cycle $release"
  fi
done

finish
