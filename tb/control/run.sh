#!/bin/sh
# control path: register map outputs, then the unit testbench in verilator and icarus
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/control/tb
mkdir -p "$out"

python3 "$root/tools/gen_regmap.py" --check
python3 "$root/tb/control/gen_vectors.py" "$out/vectors"

rtl="$root/rtl/control/regmap_pkg.sv $root/rtl/control/control_counters.sv $root/rtl/control/control_spi.sv
     $root/rtl/control/control_mask.sv $root/rtl/control/control_tx.sv $root/rtl/control/control_command.sv
     $root/rtl/control/control_dump.sv $root/rtl/control/control_unit.sv"

verilator --binary -j 4 --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_control \
  --Mdir "$out/verilator" -o tb_control $rtl "$root/tb/control/tb_control.sv" > "$out/verilator.log" 2>&1 \
  || { cat "$out/verilator.log"; exit 1; }
"$out/verilator/tb_control" +vectors="$out/vectors"

if [ "${SKIP_ICARUS:-0}" != 1 ]; then
  iverilog -g2012 -o "$out/tb_control.vvp" -s tb_control $rtl "$root/tb/control/tb_control.sv" \
    2> "$out/iverilog.log" || { cat "$out/iverilog.log"; exit 1; }
  vvp -n "$out/tb_control.vvp" +vectors="$out/vectors"
fi
