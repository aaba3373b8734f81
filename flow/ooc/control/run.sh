#!/usr/bin/env bash
# out-of-context timing of the control unit at a third above 80 MHz
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=${OOC_OUT:-build/control/ooc}
seeds=${OOC_SEEDS:-1 2 3 4}
export TMPDIR=${TMPDIR:-/tmp}
export TERM=${TERM:-xterm}
mkdir -p "$out"
rm -f "$out"/*.report.json "$out"/*.status

sources="rtl/control/regmap_pkg.sv $(ls rtl/control/*.sv | grep -v regmap_pkg | tr '\n' ' ')"
yosys -q -l "$out/control_unit.yosys.log" -p "read_slang -D SYNTHESIS $sources --top control_unit; synth_ecp5 -nowidelut -top control_unit -json $out/control_unit.json; tee -o $out/control_unit.stat stat" > /dev/null

# at most OOC_JOBS seeds side by side
jobs=${OOC_JOBS:-4}
pids=()
for seed in $seeds; do
  if [ ${#pids[@]} -ge "$jobs" ]; then
    wait "${pids[0]}"
    pids=("${pids[@]:1}")
  fi
  ( status=0
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 107 --threads 1 \
      --json "$out/control_unit.json" --seed "$seed" --report "$out/control_unit.$seed.report.json" \
      --detailed-timing-report -l "$out/control_unit.$seed.log" > /dev/null 2>&1 || status=$?
    echo $status > "$out/control_unit.$seed.status" ) &
  pids+=($!)
done
for pid in "${pids[@]}"; do wait "$pid"; done

python3 flow/ooc/pfb/summary.py --target 107 --seeds $seeds -- "$out" control_unit
