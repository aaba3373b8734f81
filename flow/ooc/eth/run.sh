#!/bin/sh
# out-of-context timing of the ethernet units, one yosys and nextpnr run per unit and seed
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OOC_OUT:-$root/build/eth/ooc}
seeds=${OOC_SEEDS:-"1 2 3 4"}
mkdir -p "$out"
rm -f "$out"/*.report.json "$out"/*.status

# The whole ports take the simulation branch of rgmii_io (SYNTHESIS undefined), because its I/O
# cells need pads, which an out-of-context run does not have.
rtl="$root/rtl/eth/eth_pkg.sv $root/rtl/eth/eth_sync.sv $root/rtl/eth/eth_reset_join.sv
     $root/rtl/eth/eth_toggle_pulse.sv $root/rtl/eth/eth_frame_fifo.sv $root/rtl/eth/eth_mac_rx.sv
     $root/rtl/eth/eth_mac_tx.sv $root/rtl/eth/eth_rx_parse.sv $root/rtl/eth/eth_counters.sv
     $root/rtl/eth/eth_mdio.sv $root/rtl/eth/eth_udp_rx.sv $root/rtl/eth/eth_udp_tx.sv
     $root/rtl/eth/eth_mac.sv $root/rtl/eth/eth_port0.sv $root/rtl/eth/eth_port1.sv $root/rtl/io/rgmii_io.sv
     $root/rtl/vdif/vdif_band_buffer.sv $root/rtl/vdif/vdif_framer.sv $root/rtl/vdif/vdif_receive.sv"
rtl=$(echo $rtl)

# unit, clocks in MHz; the MAC units run at a third above 125 MHz, the proc units at a third above 80 MHz.
# The whole ports are there for the proc paths between their units. Their MAC clocks are constrained
# at 125 MHz, because the fabric stand-in of the I/O cells adds falling-edge paths that the device
# does not have, and the MAC units' own margin is the one of their runs above.
units=${OOC_UNITS:-"eth_mac_rx:clk=167
eth_mac_tx:clk=167
eth_frame_fifo:wr_clk=167,rd_clk=167
eth_rx_parse:clk=107
eth_udp_rx:clk=107
eth_counters:clk=107
eth_udp_tx:clk=107
vdif_receive:clk=107
vdif_framer:clk=107
eth_port0:proc_clk=107,eth_tx_clk=125,rx_clk=125
eth_port1:proc_clk=107,eth_tx_clk=125,rx_clk=125"}

for entry in $units; do
  unit=${entry%%:*}
  clocks=$(echo "${entry#*:}" | tr ',' ' ')
  TMPDIR=${TMPDIR:-/tmp} yosys -q -l "$out/$unit.yosys.log" \
    -p "read_slang -U SYNTHESIS $rtl --top $unit; hierarchy -top $unit; proc; flatten; tribuf -logic -formal;
        synth_ecp5 -nowidelut -top $unit -json $out/$unit.json"
  for seed in $seeds; do
    ( status=0
      OOC_CLOCKS="$clocks" nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --threads 1 \
        --json "$out/$unit.json" --pre-pack "$root/flow/ooc/eth/clocks.py" --seed "$seed" \
        --report "$out/$unit.$seed.report.json" --detailed-timing-report \
        -l "$out/$unit.$seed.log" > /dev/null 2>&1 || status=$?
      echo "$status" > "$out/$unit.$seed.status" ) &
  done
  wait
done

python3 "$root/flow/ooc/eth/summary.py" "$out" "$seeds" $units
