#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/top
out=$root/build/top
jobs=${TOP_JOBS:-6}
per_second=${TOP_SECOND_LIMIT:-400}

case "${1:-}" in
  "")    selected=$(sed -e 's/#.*//' "$cases/ci_cases.txt" | tr -s ' \n' '  ') ;;
  --all) selected=$(ls "$cases"/*.json | xargs -n 1 basename | sed 's/\.json$//' | tr '\n' ' ') ;;
  *)     selected="$*" ;;
esac
selected=$(echo $selected)
[ -n "$selected" ] || { echo "no cases selected"; exit 1; }

# one run at a time per checkout, because the runs share build/top
mkdir -p "$out"
exec 9> "$out/lock"
flock -n 9 || { echo "another top-level run holds $out/lock"; exit 1; }

began=$(date +%s)
rm -rf "$out/run" "$out/logs" "$out/results"
mkdir -p "$out/obj" "$out/run" "$out/logs" "$out/results" "$out/vectors"
summary=$out/summary.txt
: > "$summary"

# vectors from the model, side by side while the default build runs
present=""
for name in $selected; do
  rm -rf "$out/vectors/$name"
  if [ -f "$cases/$name.json" ]; then
    present="$present $name"
  else
    echo "fail - no case file tests/cases/top/$name.json" > "$out/results/$name"
  fi
done
(
  cd "$root"
  for name in $present; do echo "$name"; done | xargs -P "$jobs" -I {} sh -c \
    'python3 tools/make_top_vectors.py {} --out "$1/vectors" > "$1/logs/{}.vectors" 2>&1' sh "$out"
) &
vectors_job=$!

packages="$root/rtl/ddor_tables_pkg.sv $root/rtl/control/regmap_pkg.sv $root/rtl/eth/eth_pkg.sv"
rtl="$root/rtl/ddor_top.sv $(ls "$root"/rtl/*/*.sv | grep -v '_pkg\.sv$') ${EXTRA_RTL:-}"
bench="$root/tb/top/zbt_sram.sv $root/tb/top/station.sv $root/tb/top/tb_top.sv"

key_of() {
  echo "$1" | tr -c 'A-Za-z0-9\n' '_'
}

# Verilator skips its own run when the sources and options are unchanged, and make then compiles
# only what changed, so a build folder is kept from one run to the next
build() {
  dir=$out/obj/$(key_of "$1")
  mkdir -p "$dir"
  rm -f "$dir/built" "$dir/failed"
  if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 -CFLAGS -O2 \
      --top-module tb_top $1 -I"$root/tb/top" --Mdir "$dir" -o tb_top $packages $rtl $bench \
      > "$dir/build.log" 2>&1; then
    touch "$dir/built"
  else
    touch "$dir/failed"
  fi
}

default="-GCYCLES_PER_SECOND=256000 -GLOCAL_RING_WORDS=15872 -GREMOTE_RING_SAMPLES=4096 -GTHRESHOLD_BLOCK=1024"
build "$default" &
default_job=$!
wait $vectors_job

# inputs of every case, then each further parameter set built once, beside the default build,
# before any case starts
for name in $present; do
  if [ ! -f "$out/vectors/$name/summary.json" ]; then
    echo "fail - no vectors: $(head -1 "$out/logs/$name.vectors")" > "$out/results/$name"
  elif ! python3 "$root/tb/top/prepare.py" "$out/vectors/$name" "$out/run/$name" > "$out/logs/$name.log" 2>&1; then
    echo "fail - testbench inputs not prepared" > "$out/results/$name"
  fi
done
builds=$default_job
claimed=$(key_of "$default")
for name in $present; do
  [ -f "$out/run/$name/parameters" ] || continue
  parameters=$(cat "$out/run/$name/parameters")
  key=$(key_of "$parameters")
  case " $claimed " in *" $key "*) continue ;; esac
  claimed="$claimed $key"
  build "$parameters" &
  builds="$builds $!"
done
wait $builds
echo "inputs and builds ready after $(($(date +%s) - began)) s"

run_case() {
  name=$1
  run=$out/run/$name
  log=$out/logs/$name.log
  dir=$out/obj/$(key_of "$(cat "$run/parameters")")
  if [ ! -f "$dir/built" ]; then
    echo "fail - build failed: $(grep -m 1 '%Error' "$dir/build.log")" > "$out/results/$name"
    return
  fi

  seconds=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['seconds'])" \
    "$out/vectors/$name/summary.json")
  limit=$((seconds * per_second + 120))
  started=$(date +%s)
  # the limit is on CPU time, so that a loaded machine does not fail a case that runs normally;
  # four times as much wall time stops a case that waits without running
  (cd "$run" && ulimit -S -t "$limit" && timeout "$((4 * limit))" "$dir/tb_top" $(cat "$run/plusargs") >> "$log" 2>&1)
  status=$?
  took=$(($(date +%s) - started))

  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" | tail -1)
  cpu=$(sed -n 's/.*Verilator: cpu \([0-9]*\).* s on.*/, cpu \1 s/p' "$log" | tail -1)
  model=$(grep -q "expectation failed" "$out/logs/$name.vectors" && echo "; the model misses its own stated outcome")
  if [ $status -eq 0 ] && [ -n "$result" ] && [ -z "$model" ]; then
    echo "pass $took $result$cpu" > "$out/results/$name"
    return
  fi
  reason=$(grep -m 1 -E '^FAIL|setup not finished|%Error' "$log")
  [ $status -eq 124 ] && reason="wall-time limit after $took s (limit $((4 * limit)) s); $reason"
  [ $status -eq 152 ] && reason="CPU-time limit of $limit s reached after $took s; $reason"
  [ $status -gt 128 ] && [ $status -ne 152 ] && reason="killed by signal $((status - 128)); $reason"
  echo "fail $took ${result:-no closing line}; ${reason:-exit status $status}$model" > "$out/results/$name"
}

# longest cases first, TOP_JOBS at a time
order=$(for name in $present; do
  [ -f "$out/results/$name" ] && continue
  python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['seconds'], sys.argv[2])" \
    "$out/vectors/$name/summary.json" "$name"
done | sort -k1,1nr -k2 | cut -d' ' -f2)
running=0
for name in $order; do
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  run_case "$name" &
  running=$((running + 1))
done
wait

# a listed miss must fail until it is fixed and taken off known_misses.txt
passed=0
failed=0
known=0
for name in $selected; do
  if [ -f "$out/results/$name" ]; then
    read -r verdict took reason < "$out/results/$name"
  else
    verdict=fail took=- reason="did not run"
  fi
  listed=$(grep -E "^$name( |$)" "$cases/known_misses.txt" 2> /dev/null)
  if [ "$verdict" = pass ] && [ -n "$listed" ]; then
    verdict=fail reason="passes but is listed in known_misses.txt; $reason"
  elif [ "$verdict" = fail ] && [ -n "$listed" ]; then
    verdict=known reason="listed miss: ${listed#$name }; $reason"
  fi
  case $verdict in
    pass)  passed=$((passed + 1)) ;;
    known) known=$((known + 1)) ;;
    *)     failed=$((failed + 1)) ;;
  esac
  printf '%-20s %-6s %6s  %s\n' "$name" "$verdict" "$took" "$reason" | tee -a "$summary"
done

echo "cases: $passed passed, $failed failed, $known known misses, $(($(date +%s) - began)) s with $jobs jobs" \
  | tee -a "$summary"
[ $failed -eq 0 ]
