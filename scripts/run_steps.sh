#!/bin/bash
set -u
logdir=$1
shift
mkdir -p "$logdir"

declare -a names=()
declare -A pids=()

finish() {
  local name=$1
  local rc
  rc=$(cat "$logdir/$name.rc" 2>/dev/null || echo 99)
  if [ "$rc" = 0 ]; then
    echo "PASS $name"
  else
    echo "FAIL $name (exit $rc), last lines of $logdir/$name.log:"
    tail -n 25 "$logdir/$name.log" | sed 's/^/    /'
  fi
}

for step in "$@"; do
  name=${step%%|*}
  command=${step#*|}
  background=0
  if [ "${name: -1}" = "&" ]; then
    background=1
    name=${name%&}
  fi
  names+=("$name")
  rm -f "$logdir/$name.rc"
  if [ $background = 1 ]; then
    ( bash -c "$command" >"$logdir/$name.log" 2>&1; echo $? >"$logdir/$name.rc" ) &
    pids[$name]=$!
  else
    start=$(date +%s)
    bash -c "$command" >"$logdir/$name.log" 2>&1
    echo $? >"$logdir/$name.rc"
    echo "  $name took $(( $(date +%s) - start )) s"
  fi
done

wait

passed=0
failed=0
for name in "${names[@]}"; do
  finish "$name"
  if [ "$(cat "$logdir/$name.rc" 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "ci: $passed passed, $failed failed"
[ $failed = 0 ]
