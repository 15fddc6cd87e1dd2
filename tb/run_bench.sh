#!/bin/sh
# ==============================================================================
# run_bench.sh : runs testbench plusargs sets and tabulates their results
# ==============================================================================
set -u

binary=$1
logs=$2
period=$3
runs=$4

mkdir -p "$logs"
if [ -f "$runs" ]; then
  list=$(grep -v '^#' "$runs" | sed '/^ *$/d')
else
  list=$runs
fi

failed=0
total_start=$(date +%s%N)
printf '%-36s %8s  %s\n' run seconds result
echo "$list" | {
  while IFS= read -r args; do
    name=$(echo "$args" | sed 's/^ *+//; s/ *$//; s/ +/,/g')
    log="$logs/$name.log"
    start=$(date +%s%N)
    # shellcheck disable=SC2086
    "$binary" $args +period_ns="$period" > "$log" 2>&1
    status=$?
    finish=$(date +%s%N)
    seconds=$(echo "$start $finish" | awk '{ printf "%.2f", ($2 - $1) / 1e9 }')
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      result=pass
    else
      result="FAIL: $(grep -m 1 'BENCH FAIL' "$log" | cut -c 1-120)"
      failed=$((failed + 1))
    fi
    printf '%-36s %8s  %s\n' "$name" "$seconds" "$result"
  done
  total_finish=$(date +%s%N)
  echo "$total_start $total_finish" | awk '{ printf "total %.2f s\n", ($2 - $1) / 1e9 }'
  [ "$failed" -eq 0 ]
}
