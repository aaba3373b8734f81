#!/usr/bin/env bash
# Usage: run.sh [--quick] [plusargs...]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

mode=full
if [ "${1:-}" = "--quick" ]; then
  mode=quick
  shift
fi

# the quick run keeps the full ring depths and every real-time figure, only its second is shorter
case $mode in
  full)  cycles_per_second=80000000; limit=${RATES_TIMEOUT:-21600} ;;
  quick) cycles_per_second=2560000; limit=${RATES_TIMEOUT:-3600} ;;
esac

threads=${RATES_THREADS:-1}
out=${RATES_OUT:-$root/build/rates}/$mode
obj=$out/obj_t$threads
mkdir -p "$out"

for tool in verilator make c++; do
  command -v $tool > /dev/null || { echo "FAIL $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

sources=("$root/rtl/ddor_tables_pkg.sv" "$root/rtl/control/regmap_pkg.sv" "$root/rtl/eth/eth_pkg.sv")
for file in "$root"/rtl/*/*.sv; do
  case $file in *_pkg.sv) ;; *) sources+=("$file") ;; esac
done
sources+=("$root/tb/top/zbt_sram.sv" "$here/tb_rates.sv")

thread_flags=()
[ "$threads" -gt 1 ] && thread_flags=(--threads "$threads")

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "${RATES_JOBS:-4}" -CFLAGS -O2 \
    "${thread_flags[@]}" --top-module tb_rates -GCYCLES_PER_SECOND=$cycles_per_second -I"$here" \
    --Mdir "$obj" -o tb_rates "${sources[@]}" > "$out/build.log" 2>&1; then
  grep -m 5 '%Error' "$out/build.log"
  echo "FAIL build, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

log=$out/run.log
started=$(date +%s)
timeout "$limit" "$obj/tb_rates" "$@" > "$log" 2>&1
status=$?
took=$(($(date +%s) - started))
[ $status -eq 124 ] && echo "time-out after $took s" | tee -a "$log"

simulated=$(grep -m 1 '^window:' "$log" | sed -E 's/.*stopped at ([0-9]+).*/\1/')
grep -E '^(window|item|port|RTL|local|remote|SRAM|largest|line|engine|frames|read|line-rate|[0-9]+ passed)' "$log"
echo "wall time $took s, $((${simulated:-0} / (took > 0 ? took : 1))) proc cycles a second, $threads thread(s)"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
if [ $status -eq 0 ] && [ -n "$summary" ] && [ "${summary#* passed, }" = "0 failed" ]; then
  echo "ok   rates $mode"
  exit 0
fi
echo "FAIL rates $mode: status $status, ${summary:-no summary}, see $log"
exit 1
