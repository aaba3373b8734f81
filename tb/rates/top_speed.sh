#!/usr/bin/env bash
# Usage: top_speed.sh [threads] [cycles]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
threads=${1:-1}
cycles=${2:-750000}
out=${RATES_OUT:-$root/build/rates}/top_speed_t$threads
mkdir -p "$out"

# stimulus of the hold_release case, whose frames no longer match at full size, so only the load counts
python3 "$root/tools/make_top_vectors.py" hold_release --out "$out/vectors" > "$out/vectors.log" 2>&1 \
  || { echo "FAIL vectors, see $out/vectors.log"; exit 1; }
python3 "$root/tb/top/prepare.py" "$out/vectors/hold_release" "$out/run" > /dev/null \
  || { echo "FAIL testbench inputs"; exit 1; }

packages=("$root/rtl/ddor_tables_pkg.sv" "$root/rtl/control/regmap_pkg.sv" "$root/rtl/eth/eth_pkg.sv")
rtl=("$root/rtl/ddor_top.sv")
for file in "$root"/rtl/*/*.sv; do
  case $file in *_pkg.sv) ;; *) rtl+=("$file") ;; esac
done
bench=("$root/tb/top/zbt_sram.sv" "$root/tb/top/station.sv" "$root/tb/top/tb_top.sv" "$here/top_speed.sv")

thread_flags=()
[ "$threads" -gt 1 ] && thread_flags=(--threads "$threads")

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "${RATES_JOBS:-4}" -CFLAGS -O2 \
    "${thread_flags[@]}" --top-module top_speed -I"$root/tb/top" --Mdir "$out/obj" -o top_speed \
    "${packages[@]}" "${rtl[@]}" "${bench[@]}" > "$out/build.log" 2>&1; then
  echo "FAIL build, see $out/build.log"
  exit 1
fi

# wall time between the first and the last progress line, each stamped as it arrives
"$out/obj/top_speed" $(cat "$out/run/plusargs") +speed_cycles=$cycles 2>&1 \
  | while IFS= read -r line; do
      case $line in "proc cycle "*) echo "$(date +%s.%N) $line" ;; esac
    done > "$out/progress.txt"

awk 'NR == 1 { t0 = $1; c0 = $4 } { t1 = $1; c1 = $4 }
     END {
       if (NR < 2) { print "FAIL fewer than two progress lines"; exit 1 }
       printf "%d proc cycles in %.0f s: %.0f proc cycles a second, %.1f hours per simulated second\n",
              c1 - c0, t1 - t0, (c1 - c0) / (t1 - t0), 80e6 / ((c1 - c0) / (t1 - t0)) / 3600
     }' "$out/progress.txt"
