#!/bin/sh
# Run one formal task and judge it

set -u
run=$1
work=$2

# Split the run into sby file, task and expected verdict
job=${run%%:*}
rest=${run#*:}
task=${rest%%:*}
expect=${rest#*:}
name=${job}_${task}
log=$work/$name.log
limit=${FORMAL_TIMEOUT:-900}

# Run the task
echo "formal: $job $task started"
start=$(date +%s)
timeout "$limit" sby -f -j 1 -d "$work/$name" "$SCD_ROOT/tests/formal/$job.sby" "$task" >"$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$log" | tail -1)
[ "$status" -eq 124 ] && verdict="TIMEOUT after $limit s"
[ -n "$verdict" ] || verdict="no verdict (exit $status)"

# Judge a proof or cover run
if [ "$expect" = pass ]; then
  if [ "$verdict" = PASS ]; then
    method=$(grep -o "successful proof by k-induction\|engine_0 (abc pdr) returned PASS" "$log" | tail -1)
    reached=$(grep -c "reached cover statement" "$log")
    [ "$reached" -gt 0 ] && method="$reached cover statements reached"
    echo "formal: $job $task PASS in $seconds s ($method)"
    exit 0
  fi
  echo "formal: $job $task FAILED: $verdict after $seconds s, log in $log"
  grep "summary:" "$log" | tail -8
  exit 1
fi

# Judge a run that must fail on a named assertion
failed=$(sed -n 's/.*failed assertion \([^ ]*\) at .* step \([0-9]*\).*/\1 at step \2/p' "$log" | head -1)
if [ "$task" = fault ]; then
  label="fault $job"
  found="caught"
else
  label="formal: $job $task"
  found="counterexample as expected"
fi
if [ "$verdict" = FAIL ] && [ -n "$failed" ]; then
  echo "$label: $found in $seconds s, $failed fails, trace in $work/$name/engine_0/trace.vcd"
  exit 0
fi
if [ "$verdict" = PASS ]; then
  echo "$label: FAILED, the run found no counterexample, log in $log"
else
  echo "$label: FAILED, $verdict after $seconds s without a counterexample, log in $log"
fi
exit 1
