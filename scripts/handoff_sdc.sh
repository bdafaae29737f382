#!/bin/bash
set -u
cd "$(dirname "$0")/.."

step=${1:-}
handoff=${HANDOFF:-build/handoff}
sdc_dir=${SDC_DIR:-$handoff}
work=${WORK:-build/checks/handoff_sdc}
native=${NATIVE:-$work/native}
levels=${LEVELS:-cone_engine btag_top}
modes=${MODES:-func shift}
corners=${CORNERS:-SS TT FF}
engine_build=${ENGINE_BUILD:-build/cone_engine}
top_build=${TOP_BUILD:-build/btag_top}
sta_seconds=${STA_SECONDS:-1800}
sta_jobs=${STA_JOBS:-6}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

passed=0
failed=0
judge() {
  if [ "$1" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  echo "$1 $2: $3" | tee -a "$work/summary_$step.txt"
}
finish() {
  echo "$passed passed, $failed failed" | tee -a "$work/summary_$step.txt"
  [ "$failed" = 0 ] && [ "$passed" -gt 0 ]
  exit
}

case $step in
  write|check) ;;
  *) echo "usage: $0 write|check"; exit 2 ;;
esac
mkdir -p "$work" "$native"
rm -f "$work/summary_$step.txt"

# One session a level, mode and corner, at most sta_jobs at once, each on one thread.
declare -A jobs=()
start() {
  local name=$1 log=$2
  shift 2
  while [ "$(jobs -rp | wc -l)" -ge "$sta_jobs" ]; do
    sleep 5
  done
  timeout "$sta_seconds" "$@" > "$log" 2>&1 &
  jobs[$name]="$! $log"
}
wait_all() {
  local name pid log status
  for name in "${!jobs[@]}"; do
    read -r pid log <<< "${jobs[$name]}"
    wait "$pid"
    status=$?
    if [ $status = 124 ]; then
      judge FAIL "$name" "no end after $sta_seconds s, see $log"
    elif [ $status != 0 ]; then
      judge FAIL "$name" "exit $status, see $log"
    fi
  done
  jobs=()
}

for level in $levels; do
  if [ "$level" = btag_top ]; then build=$top_build; else build=$engine_build; fi
  for mode in $modes; do
    for corner in $corners; do
      lower=${corner,,}
      name="$level $mode $corner"
      sdc=$sdc_dir/$level/$level.$mode.$lower.sdc
      spef=$build/views/${level}_$lower.spef
      environment=(LEVEL=$level MODE=$mode CORNER=$corner SPEF=$spef
        ENGINE_LIBERTY=$engine_build/views/cone_engine_$lower.lib)
      if [ "$step" = write ]; then
        mkdir -p "$handoff/$level"
        rm -f "$sdc" "$native/${level}_${mode}_$corner.txt"
        for kind in native written; do
          if [ $kind = native ]; then out=$native/${level}_${mode}_$corner.txt; else out=$sdc; fi
          start "$name $kind" "$work/${level}_${mode}_${corner}_$kind.log" env "${environment[@]}" KIND=$kind \
            LIB_PREFIX="$work/${level}_${mode}_${corner}_$kind" \
            ODB=$build/final.odb SDC=constraints/$level.$mode.sdc OUT="$out" \
            openroad -threads 1 -no_init -no_splash -exit scripts/handoff_sdc.tcl
        done
      else
        report=$work/${level}_${mode}_$corner.txt
        rm -f "$report"
        start "$name" "$work/${level}_${mode}_$corner.log" env "${environment[@]}" SDC="$sdc" REPORT="$report" \
          NETLIST=$build/views/$level.v sta -no_init -no_splash -threads 1 -exit scripts/handoff_sdc_check.tcl
      fi
    done
  done
done
wait_all

# WRITTEN SDCS
if [ "$step" = write ]; then
  for level in $levels; do
    for mode in $modes; do
      for corner in $corners; do
        name="$level $mode $corner"
        sdc=$sdc_dir/$level/$level.$mode.${corner,,}.sdc
        slacks=$native/${level}_${mode}_$corner.txt
        if [ ! -s "$sdc" ] || [ "$(tail -n 1 "$slacks" 2> /dev/null)" != end ]; then
          judge FAIL "$name" "no SDC or no native slacks, see $work/${level}_${mode}_${corner}_*.log"
        else
          judge PASS "$name" "$sdc written, $(grep -c '^port ' "$slacks") ports timed natively"
        fi
      done
    done
  done
  finish
fi

# PLAIN SESSIONS AGAINST THE NATIVE ONES
# Every message that reading the SDC gives fails it, since a missing object only warns in OpenSTA.
for level in $levels; do
  for mode in $modes; do
    for corner in $corners; do
      name="$level $mode $corner"
      log=$work/${level}_${mode}_$corner.log
      report=$work/${level}_${mode}_$corner.txt
      slacks=$native/${level}_${mode}_$corner.txt
      messages=$(sed -n '/^READ_SDC BEGIN$/,/^READ_SDC END$/p' "$log" | grep -E '^(Warning|Error)' | head -n 3)
      if [ -z "$messages" ] && ! grep -q '^READ_SDC END$' "$log"; then
        messages=$(grep -m 1 -E '^Error' "$log" || echo "no end of read_sdc in $log")
      fi
      if [ -n "$messages" ]; then
        judge FAIL "$name" "$(echo "$messages" | tr '\n' ' ')"
        continue
      fi
      if [ "$(tail -n 1 "$slacks" 2> /dev/null)" != end ] || [ "$(tail -n 1 "$report" 2> /dev/null)" != end ]; then
        judge FAIL "$name" "$slacks or $report is missing or has no end"
        continue
      fi
      # Each line must agree within 0.1 ps, and a port without a timed path in one session must have
      # none in the other.
      text=$(awk -v name="$name" '
        function differs(a, b) { return (a == "none" || b == "none") ? a != b : (a - b > 0.1 || b - a > 0.1) }
        FNR == 1 || $1 == "end" { next }
        { key = ($1 == "worst") ? "worst" : $2 }
        NR == FNR { native[key] = $0; if ($1 == "port") ports++; next }
        {
          if (!(key in native)) { print "port " key " is not in the native session"; bad = 1; next }
          split(native[key], other, " ")
          if ($1 == "worst" && (differs($2, other[2]) || differs($3, other[3]))) {
            print "worst setup and hold " $2 " and " $3 " ps, natively " other[2] " and " other[3]; bad = 1
          } else if ($1 == "port" && (differs($3, other[3]) || differs($4, other[4]))) {
            print "port " $2 ": setup and hold " $3 " and " $4 " ps, natively " other[3] " and " other[4]; bad = 1
          }
          seen[key] = 1
        }
        END {
          for (key in native) if (!(key in seen)) { print key " is missing from the plain session"; bad = 1 }
          if (!bad) printf "ports %d\n", ports
        }' "$slacks" "$report" | head -n 3)
      if [[ $text =~ ^ports\ ([0-9]+)$ ]]; then
        read -r worst setup hold < <(grep '^worst ' "$report")
        judge PASS "$name" "read alone; slack at all ${BASH_REMATCH[1]} ports and worst $setup / $hold ps as the sign-off SDC gives"
      else
        judge FAIL "$name" "$(echo "$text" | tr '\n' ' ')"
      fi
    done
  done
done
finish
