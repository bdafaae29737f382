#!/bin/bash
set -u
cd "$(dirname "$0")/.."

work=${WORK:-build/checks/scan_shift}
engine_odb=${ENGINE_ODB:-build/cone_engine/placed.odb}
top_odb=${TOP_ODB:-build/btag_top/placed.odb}
engine_report=build/cone_engine/reports/scan_chains.txt
top_reports="build/btag_top/reports/scan_chains_clk.txt build/btag_top/reports/scan_chains_ctl_clk.txt"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
bench=tests/cases/scan_shift_tb.sv
max_length=300
window=308
sim_seconds=900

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
for file in "$engine_odb" "$top_odb" "$engine_report" $top_reports "$bench" rtl/btag_pkg.sv \
  "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cells"/empty.v \
  model/sram/fakeram_256x64.sv model/sram/fakeram7_64x28.sv model/sram/fakeram7_64x256.sv; do
  if [ ! -f "$file" ]; then
    judge FAIL inputs "$file is missing"
    missing=1
  fi
done
[ $missing = 0 ] || finish

count() {
  sed -n "s/.*localparam int $1 = \([0-9]*\);.*/\1/p" rtl/btag_pkg.sv
}
engine_chains=$(count ENGINE_SCAN_CHAINS)
engines=$(count ENGINES)
top_chains=$((engines * engine_chains + $(count SPINE_SCAN_CHAINS) + $(count CTL_SCAN_CHAINS)))
ctl_first=$((top_chains - $(count CTL_SCAN_CHAINS)))

# EXPECTED LENGTHS
# The stitch reports give the flops of every chain. Top chains below the engines' count are an
# engine's chain k modulo the engine count.
declare -A stitched
while read -r chain flops; do
  stitched[cone_engine.$chain]=$flops
done < <(awk 'NR > 1' "$engine_report")
for ((k = 0; k < engines * engine_chains; k++)); do
  stitched[btag_top.$k]=${stitched[cone_engine.$((k % engine_chains))]:-}
done
while read -r chain flops; do
  stitched[btag_top.$chain]=$flops
done < <(awk 'FNR > 1' $top_reports)

# NETLISTS
# The kit's models are RVT only. LVT and SLVT cells share their function and pins, so the
# netlists are renamed to the RVT cells.
for level in cone_engine btag_top; do
  odb=$engine_odb
  [ $level = btag_top ] && odb=$top_odb
  if ! openroad -threads 2 -no_init -no_splash -exit > "$work/$level.write.log" 2>&1 <<EOF
read_db $odb
write_verilog $work/$level.v
EOF
  then
    judge FAIL "$level netlist" "openroad could not write it, see $work/$level.write.log"
    finish
  fi
  sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' "$work/$level.v" > "$work/$level.rvt.v"
done

# SIMULATION
# Both levels run at once. The top reads the engine netlist for its four cone_engine copies.
models="$cells/asap7sc7p5t_*.v $cells/empty.v model/sram/*.sv"
iverilog -g2012 -s scan_shift_tb -o "$work/cone_engine.vvp" \
  -P scan_shift_tb.CHAINS="$engine_chains" -P scan_shift_tb.WINDOW=$window \
  $bench "$work/cone_engine.rvt.v" $models > "$work/cone_engine.compile.log" 2>&1 \
  && timeout $sim_seconds vvp -n "$work/cone_engine.vvp" > "$work/cone_engine.sim.log" 2>&1 &
engine_job=$!
iverilog -g2012 -s scan_shift_tb -o "$work/btag_top.vvp" -DTOP_LEVEL \
  -P scan_shift_tb.CHAINS="$top_chains" -P scan_shift_tb.CTL_FIRST="$ctl_first" -P scan_shift_tb.WINDOW=$window \
  $bench "$work/btag_top.rvt.v" "$work/cone_engine.rvt.v" $models > "$work/btag_top.compile.log" 2>&1 \
  && timeout $sim_seconds vvp -n "$work/btag_top.vvp" > "$work/btag_top.sim.log" 2>&1 &
top_job=$!
wait $engine_job
engine_status=$?
wait $top_job
top_status=$?

# RESULTS
for level in cone_engine btag_top; do
  status=$engine_status
  chains=$engine_chains
  if [ $level = btag_top ]; then
    status=$top_status
    chains=$top_chains
  fi
  log=$work/$level.sim.log
  if [ "$status" != 0 ]; then
    reason="exit $status"
    [ "$status" = 124 ] && reason="no end after $sim_seconds s"
    judge FAIL "$level simulation" "$reason, see $work/$level.compile.log and $log"
    continue
  fi
  if ! grep -qx "SCAN DONE" "$log"; then
    judge FAIL "$level simulation" "no closing line in $log"
    continue
  fi

  declare -A measured=()
  while read -r line; do
    if [[ $line =~ ^CHAIN\ ([0-9]+)\ LENGTH\ ([0-9]+)\ INVERTED\ ([01])$ ]]; then
      measured[${BASH_REMATCH[1]}]="${BASH_REMATCH[2]} ${BASH_REMATCH[3]}"
    elif [[ $line =~ ^CHAIN\ ([0-9]+)\ BROKEN$ ]]; then
      measured[${BASH_REMATCH[1]}]=broken
    elif [[ $line != "SCAN DONE" && ! $line =~ \$finish\ called\ at ]]; then
      judge FAIL "$level simulation" "unparsed line: $line"
    fi
  done < "$log"

  for ((k = 0; k < chains; k++)); do
    expected=${stitched[$level.$k]:-}
    result=${measured[$k]:-}
    name="$level chain $k"
    if [ -z "$result" ]; then
      judge FAIL "$name" "not measured"
    elif [ "$result" = broken ]; then
      judge FAIL "$name" "pattern does not come out within $window cycles"
    else
      read -r length inverted <<< "$result"
      if [ -z "$expected" ]; then
        judge FAIL "$name" "$length flops, missing from the stitch report"
      elif [ "$length" != "$expected" ]; then
        judge FAIL "$name" "$length flops, stitched with $expected"
      elif [ "$inverted" != $((length % 2)) ]; then
        judge FAIL "$name" "$length flops, but the output polarity is not that of $length QN stages"
      elif [ "$length" -gt $max_length ]; then
        judge FAIL "$name" "$length flops, over $max_length"
      else
        judge PASS "$name" "$length flops"
      fi
    fi
  done
  unset measured
done

finish
