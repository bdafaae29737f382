#!/bin/bash
set -u
cd "$(dirname "$0")/.."

work=${WORK:-build/checks/flat/timing}
modes=${MODES:-func shift}
corners=${CORNERS:-SS TT FF}
pending=${PENDING:-signoff/pending}
top_netlist=${TOP_NETLIST:-build/btag_top/views/btag_top.v}
engine_netlist=${ENGINE_NETLIST:-build/cone_engine/views/cone_engine.v}
top_spef_ss=${TOP_SPEF_SS:-build/btag_top/views/btag_top_ss.spef}
top_spef_tt=${TOP_SPEF_TT:-build/btag_top/views/btag_top_tt.spef}
top_spef_ff=${TOP_SPEF_FF:-build/btag_top/views/btag_top_ff.spef}
engine_spef_ss=${ENGINE_SPEF_SS:-build/cone_engine/views/cone_engine_ss.spef}
engine_spef_tt=${ENGINE_SPEF_TT:-build/cone_engine/views/cone_engine_tt.spef}
engine_spef_ff=${ENGINE_SPEF_FF:-build/cone_engine/views/cone_engine_ff.spef}
engine_views=${ENGINE_VIEWS:-build/cone_engine/views}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
run_sta=${RUN_STA:-1}
top_sdc_dir=${TOP_SDC_DIR:-constraints}
sta_seconds=${STA_SECONDS:-1800}
max_insertion=595
max_skew=100
max_tap_spread=20
max_hold_buffers=10
max_model_optimism=10
sta_jobs=${STA_JOBS:-6}

passed=0
open=0
failed=0
judge() {
  case $1 in
    PASS) passed=$((passed + 1)) ;;
    OPEN) open=$((open + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
  echo "$1 $2: $3" | tee -a "$work/summary.txt"
}
finish() {
  echo "$passed passed, $open open, $failed failed" | tee -a "$work/summary.txt"
  [ "$failed" = 0 ] && [ $((passed + open)) -gt 0 ]
  exit
}

# A missed target is OPEN while its key heads a line of the pending list.
target() {
  local key=$1 name=$2 ok=$3 text=$4
  if [ "$ok" = 1 ]; then
    judge PASS "$name $key" "$text"
  elif [ -f "$pending" ] && awk -v key="$key" '$1 == key { found = 1 } END { exit !found }' "$pending"; then
    judge OPEN "$name $key" "$text, listed in $pending"
  else
    judge FAIL "$name $key" "$text"
  fi
}
compare() {
  awk -v a="$1" -v b="$3" "BEGIN { exit !(a $2 b) }" && echo 1 || echo 0
}

mkdir -p "$work"
rm -f "$work/summary.txt"
engines=$(sed -n 's/.*localparam int ENGINES = \([0-9]*\);.*/\1/p' rtl/btag_pkg.sv)
if [ -z "$engines" ]; then
  judge FAIL inputs "rtl/btag_pkg.sv gives no ENGINES"
  finish
fi

# FLAT STA RUNS
# One sta session per mode and corner, all at once on one thread each.
if [ "$run_sta" = 1 ]; then
  missing=0
  for file in "$top_netlist" "$engine_netlist" "$top_spef_ss" "$top_spef_tt" "$top_spef_ff" "$engine_spef_ss" \
    "$engine_spef_tt" "$engine_spef_ff" "$engine_views"/cone_engine_{ss,tt,ff}.lib \
    "$top_sdc_dir"/btag_top.{func,shift}.sdc constraints/cone_engine.{func,shift}.sdc /opt/signoff/sdc.tcl; do
    if [ ! -s "$file" ]; then
      judge FAIL inputs "$file is missing or empty"
      missing=1
    fi
  done
  if ! command -v sta > /dev/null; then
    judge FAIL inputs "no sta on the path"
    missing=1
  fi
  [ $missing = 0 ] || finish

  # The flat run and the model run of each mode and corner, at most sta_jobs sessions at once.
  declare -A jobs=()
  for mode in $modes; do
    for corner in $corners; do
      case $corner in
        SS) top_spef=$top_spef_ss; engine_spef=$engine_spef_ss ;;
        TT) top_spef=$top_spef_tt; engine_spef=$engine_spef_tt ;;
        *) top_spef=$top_spef_ff; engine_spef=$engine_spef_ff ;;
      esac
      for kind in flat model; do
        run=${mode}_$corner
        [ $kind = model ] && run=model_$run
        rm -f "$work/$run.txt" "$work/${run}_paths.txt"
        while [ "$(jobs -rp | wc -l)" -ge "$sta_jobs" ]; do
          sleep 5
        done
        KIND=$kind MODE=$mode CORNER=$corner REPORT="$work/$run.txt" PATHS="$work/${run}_paths.txt" \
          PLATFORM_DIR="$platform" TOP_NETLIST="$top_netlist" ENGINE_NETLIST="$engine_netlist" \
          ENGINE_LIBERTY="$engine_views/cone_engine_${corner,,}.lib" TOP_SPEF="$top_spef" ENGINE_SPEF="$engine_spef" \
          TOP_SDC="$top_sdc_dir/btag_top.$mode.sdc" ENGINE_SDC=constraints/cone_engine.$mode.sdc \
          timeout "$sta_seconds" sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$work/$run.log" 2>&1 &
        jobs[$run]=$!
      done
    done
  done
  for run in "${!jobs[@]}"; do
    wait "${jobs[$run]}"
    status=$?
    if [ $status = 124 ]; then
      judge FAIL "${run//_/ } sta" "no end after $sta_seconds s, see $work/$run.log"
    elif [ $status != 0 ]; then
      judge FAIL "${run//_/ } sta" "exit $status, see $work/$run.log"
    elif grep -q '^Error' "$work/$run.log"; then
      judge FAIL "${run//_/ } sta" "$(grep -m1 '^Error' "$work/$run.log")"
    fi
  done
fi

# REPORTS
for mode in $modes; do
  for corner in $corners; do
    run=${mode}_$corner
    name="$mode $corner"
    file=$work/$run.txt
    if [ ! -f "$file" ]; then
      judge FAIL "$name report" "$file is missing"
      continue
    fi

    start=$(cat "$work/summary.txt" 2> /dev/null | wc -l)
    declare -A figure=()
    declare -A tap=()
    declare -A edge=()
    declare -A interface=()
    declare -A unannotated=()
    first=1
    while read -r line; do
      if [ $first = 1 ]; then
        [ "$line" = "flat_timing $mode $corner" ] || judge FAIL "$name report" "first line is '$line'"
        first=0
      elif [[ $line =~ ^(engines|registers|unclocked)\ ([0-9]+)$ ]]; then
        figure[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
      elif [[ $line =~ ^(setup_wns|setup_tns|hold_wns|hold_tns|skew|tap_spread)\ (-?[0-9]+\.[0-9])$ ]]; then
        figure[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
      elif [[ $line =~ ^(insertion_max|insertion_min)\ (-?[0-9]+\.[0-9])\ (.+)$ ]]; then
        figure[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
        figure[${BASH_REMATCH[1]}_pin]=${BASH_REMATCH[3]}
      elif [[ $line =~ ^(slew|capacitance)_violations\ ([0-9]+)(\ (-?[0-9]+\.[0-9])\ (.+))?$ ]]; then
        figure[${BASH_REMATCH[1]}_violations]=${BASH_REMATCH[2]}
        figure[${BASH_REMATCH[1]}_worst]="${BASH_REMATCH[4]} ${BASH_REMATCH[5]}"
      elif [[ $line =~ ^unannotated\ ([A-Za-z0-9_]+)\ ([0-9]+)$ ]]; then
        unannotated[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
      elif [[ $line =~ ^tap\ ([A-Za-z0-9_]+)\ (-?[0-9]+\.[0-9])\ (.+)$ ]]; then
        tap[${BASH_REMATCH[1]}]="${BASH_REMATCH[2]} ${BASH_REMATCH[3]}"
      elif [[ $line =~ ^hold_buffers\ ([0-9]+)\ ([0-9]+\.[0-9])\ ([0-9]+\.[0-9])\ ([0-9]+\.[0-9]+)$ ]]; then
        figure[hold_buffers]="${BASH_REMATCH[1]} ${BASH_REMATCH[2]} ${BASH_REMATCH[3]}"
        figure[hold_share]=${BASH_REMATCH[4]}
      elif [[ $line =~ ^edge_(hold|setup)\ ([A-Za-z0-9_]+)\ (input|output)\ (-?[0-9]+\.[0-9])$ ]]; then
        edge[${BASH_REMATCH[2]}.${BASH_REMATCH[3]}.${BASH_REMATCH[1]}]=${BASH_REMATCH[4]}
      elif [[ $line =~ ^interface\ ([A-Za-z0-9_]+)\ (bc|seed|score|cfg|rst|scan)\ (-?[0-9]+\.[0-9]|none)\ (-?[0-9]+\.[0-9]|none)$ ]]; then
        interface[${BASH_REMATCH[1]}.${BASH_REMATCH[2]}]="${BASH_REMATCH[3]} ${BASH_REMATCH[4]}"
      elif [[ $line =~ ^sram_derate\ ([0-9]+)\ ([0-9]\.[0-9]{3})\ ([0-9]\.[0-9]{3})\ ([0-9]\.[0-9]{3})\ ([0-9]\.[0-9]{3})\ ([^ ]+)\ ([^ ]+)$ ]]; then
        figure[sram_derate]="${BASH_REMATCH[*]:1}"
      elif [ "$line" = end ]; then
        figure[end]=1
      else
        judge FAIL "$name report" "unparsed line: $line"
      fi
    done < "$file"

    required="engines registers unclocked setup_wns setup_tns hold_wns hold_tns insertion_max insertion_min skew"
    required="$required tap_spread hold_buffers slew_violations capacitance_violations sram_derate end"
    complete=1
    for key in $required; do
      if [ -z "${figure[$key]:-}" ]; then
        judge FAIL "$name report" "no $key"
        complete=0
      fi
    done
    if [ $complete = 0 ]; then
      unset figure tap edge interface unannotated
      continue
    fi

    # The engine copies are those that the netlist holds, and each must have every figure.
    copies=$( { printf '%s\n' "${!tap[@]}" "${!unannotated[@]}"; printf '%s\n' "${!edge[@]}" | sed 's/\..*//'; } \
      | grep -vx top | sort -u)
    if [ "$(echo "$copies" | grep -c .)" != "${figure[engines]}" ] || [ "${figure[engines]}" != "$engines" ]; then
      judge FAIL "$name engines" "${figure[engines]} cone_engine copies in the netlist, $engines expected, figures for $(echo $copies)"
    fi
    for engine in $copies; do
      [ -n "${tap[$engine]:-}" ] || judge FAIL "$name report" "no tap of $engine"
      for direction in input output; do
        for check in setup hold; do
          [ -n "${edge[$engine.$direction.$check]:-}" ] \
            || judge FAIL "$name report" "no edge $check for the ${direction}s of $engine"
        done
      done
      for group in bc seed score cfg rst scan; do
        [ -n "${interface[$engine.$group]:-}" ] || judge FAIL "$name report" "no figures for ${group}_* of $engine"
      done
      [ -n "${unannotated[$engine]:-}" ] || judge FAIL "$name report" "no annotation count for $engine"
    done

    # A flop without a clock arrival escapes every figure below, so it is never a pending target.
    if [ "${figure[unclocked]}" = 0 ]; then
      judge PASS "$name clock" "clk reaches all ${figure[registers]} registers (flops and SRAM clock pins)"
    else
      judge FAIL "$name clock" "${figure[unclocked]} clk registers have no rising clock arrival, ${figure[registers]} have one"
    fi

    # The engine's SRAMs carry the engine SDC's own derate, which no pending entry can excuse.
    read -r count early_required late_required early late early_sram late_sram <<< "${figure[sram_derate]}"
    text="$count engine SRAMs, clock to output at most $early early and at least $late late"
    text="$text ($early_sram, $late_sram), the engine SDC's $early_required and $late_required"
    if awk -v a="$early" -v b="$early_required" -v c="$late" -v d="$late_required" \
      'BEGIN { exit !(a <= b + 0.0005 && c >= d - 0.0005) }'; then
      judge PASS "$name sram_derate" "$text"
    else
      judge FAIL "$name sram_derate" "$text"
    fi

    # Parasitics are an input, so a net without them is never a pending target.
    for owner in "${!unannotated[@]}"; do
      count=${unannotated[$owner]}
      if [ "$count" = 0 ]; then
        judge PASS "$name parasitics" "every net of $owner with a load is annotated"
      else
        judge FAIL "$name parasitics" "$count driven nets of $owner have no parasitics, see $work/$run.log"
      fi
    done

    target flat_setup "$name" "$(compare "${figure[setup_wns]}" '>=' 0)" \
      "setup WNS ${figure[setup_wns]} ps, TNS ${figure[setup_tns]} ps"
    target flat_hold "$name" "$(compare "${figure[hold_wns]}" '>=' 0)" \
      "hold WNS ${figure[hold_wns]} ps, TNS ${figure[hold_tns]} ps"
    target flat_insertion "$name" "$(compare "${figure[insertion_max]}" '<=' $max_insertion)" \
      "insertion ${figure[insertion_max]} ps at ${figure[insertion_max_pin]}, limit $max_insertion ps"
    target flat_skew "$name" "$(compare "${figure[skew]}" '<=' $max_skew)" \
      "skew ${figure[skew]} ps over ${figure[registers]} clk registers (${figure[insertion_min]} to ${figure[insertion_max]} ps), limit $max_skew ps"
    taps=""
    for engine in $copies; do
      [ -n "${tap[$engine]:-}" ] || continue
      read -r arrival pin <<< "${tap[$engine]}"
      taps="$taps $engine $arrival"
    done
    spread=$(for engine in "${!tap[@]}"; do echo "${tap[$engine]%% *}"; done \
      | awk 'NR == 1 || $1 < low { low = $1 } NR == 1 || $1 > high { high = $1 } END { printf "%.1f", high - low }')
    if [ "$(awk -v a="$spread" -v b="${figure[tap_spread]}" 'BEGIN { print (a - b < 0.15 && b - a < 0.15) }')" != 1 ]; then
      judge FAIL "$name report" "tap_spread ${figure[tap_spread]} ps, but the taps spread over $spread ps"
    fi
    target flat_tap_spread "$name" "$(compare "${figure[tap_spread]}" '<=' $max_tap_spread)" \
      "taps within ${figure[tap_spread]} ps ($(echo $taps)), limit $max_tap_spread ps"
    for engine in $copies; do
      worst=""
      text=""
      for direction in input output; do
        slack=${edge[$engine.$direction.hold]:-}
        [ -n "$slack" ] || continue
        text="$text, ${direction}s $slack ps"
        if [ -z "$worst" ] || [ "$(compare "$slack" '<' "$worst")" = 1 ]; then
          worst=$slack
        fi
      done
      [ -n "$worst" ] || continue
      target flat_edge_hold "$name" "$(compare "$worst" '>=' 0)" "hold across the $engine edge${text}"
    done
    paths=$work/${run}_paths.txt
    if ! grep -q '^Path Type: max$' "$paths" 2> /dev/null || ! grep -q '^Path Type: min$' "$paths"; then
      judge FAIL "$name report" "$paths lacks the worst setup or hold path"
    fi
    read -r count area total <<< "${figure[hold_buffers]}"
    target flat_hold_buffers "$name" "$(compare "${figure[hold_share]}" '<' $max_hold_buffers)" \
      "$count hold buffers, $area of $total um2 (${figure[hold_share]}%), limit $max_hold_buffers%"

    for check in slew capacitance; do
      count=${figure[${check}_violations]}
      read -r slack pin <<< "${figure[${check}_worst]}"
      if [ "$count" = 0 ]; then
        text="no pin over its cell's max $check, engines' cells included"
      else
        text="$count pins over their cell's max $check, the worst $pin (slack $slack $([ $check = slew ] && echo ps || echo fF))"
      fi
      target flat_$check "$name" "$(compare "$count" '==' 0)" "$text"
    done

    # Every interface of every copy must be timed, and the scan ports in the shift mode only.
    untimed=""
    for key in "${!interface[@]}"; do
      group=${key#*.}
      if [[ ${interface[$key]} == *none* ]] && { [ "$group" != scan ] || [ "$mode" = shift ]; }; then
        untimed="$untimed ${key/./\/}_*"
      fi
    done
    if [ -z "$untimed" ]; then
      judge PASS "$name interfaces" "setup and hold read at every engine interface"
    else
      judge FAIL "$name interfaces" "no timed path at$untimed"
    fi

    # MODEL AGAINST FLAT
    # The top's flow times the engine by its Liberty view. Where that view reads an engine edge
    # better than flat timing does by more than the limit, the top's repair would leave a miss.
    model=$work/model_$run.txt
    if [ ! -f "$model" ]; then
      judge FAIL "$name model" "$model is missing"
    else
      declare -A view=()
      complete=0
      while read -r line; do
        if [[ $line =~ ^model_interface\ ([A-Za-z0-9_]+)\ (bc|seed|score|cfg|rst|scan)\ (-?[0-9]+\.[0-9]|none)\ (-?[0-9]+\.[0-9]|none)$ ]]; then
          view[${BASH_REMATCH[1]}.${BASH_REMATCH[2]}]="${BASH_REMATCH[3]} ${BASH_REMATCH[4]}"
        elif [[ $line =~ ^(flat_timing\ $mode\ $corner|engines\ [0-9]+|unannotated\ [A-Za-z0-9_]+\ 0)$ ]]; then
          :
        elif [[ $line =~ ^(setup_wns|setup_tns|hold_wns|hold_tns)\ (-?[0-9]+\.[0-9])$ ]]; then
          view[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
        elif [ "$line" = end ]; then
          complete=1
        else
          judge FAIL "$name model" "unparsed line: $line"
        fi
      done < "$model"
      [ $complete = 1 ] || judge FAIL "$name model" "$model has no end"
      worst=""
      text=""
      for engine in $copies; do
        for group in bc seed score cfg rst scan; do
          key=$engine.$group
          if [ -z "${view[$key]:-}" ]; then
            judge FAIL "$name model" "no figures for ${group}_* of $engine"
            continue
          fi
          [ -n "${interface[$key]:-}" ] || continue
          read -r model_setup model_hold <<< "${view[$key]}"
          read -r flat_setup flat_hold <<< "${interface[$key]}"
          for check in setup hold; do
            if [ $check = setup ]; then a=$model_setup; b=$flat_setup; else a=$model_hold; b=$flat_hold; fi
            if [ "$a" = none ] || [ "$b" = none ]; then
              [ "$a" = "$b" ] || judge FAIL "$name model" "$check at ${group}_* of $engine: $a ps in the model, $b ps flat"
              continue
            fi
            difference=$(awk -v a="$a" -v b="$b" 'BEGIN { printf "%.1f", a - b }')
            if [ -z "$worst" ] || [ "$(compare "$difference" '>' "$worst")" = 1 ]; then
              worst=$difference
              text="$check at ${group}_* of $engine, $a ps in the model and $b ps flat"
            fi
          done
        done
      done
      if [ -n "$worst" ]; then
        target model_edges "$name" "$(compare "$worst" '<=' $max_model_optimism)" \
          "the engine view reads at most $worst ps better than flat timing ($text), limit $max_model_optimism ps"
      fi
      unset view
    fi

    # One report a mode and corner, with its judgements, figures and worst paths
    {
      echo "FLAT TIMING $mode $corner"
      echo
      tail -n +$((start + 1)) "$work/summary.txt"
      echo
      cat "$file"
      echo
      cat "$paths" 2> /dev/null
    } > "$work/$run.rpt"
    unset figure tap edge interface unannotated
  done
done

finish
