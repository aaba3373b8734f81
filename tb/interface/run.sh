#!/usr/bin/env bash
# concurrent requests of the interface, each against the unit that owns it, in verilator and icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${BUILD:-$root/build}/interface
jobs=${INTERFACE_JOBS:-3}
tb=$root/tb/interface

rm -rf "$out"
mkdir -p "$out"

# the top level's own reset lines for the monitored domains, and its nets between port 1 and the control unit
python3 "$tb/domain_resets.py" "$rtl/ddor_top.sv" "$out/domain_resets.sv"
python3 "$tb/port1_links.py" "$rtl/ddor_top.sv" "$out/port1_links.svh"

control="$rtl/control/regmap_pkg.sv $rtl/control/control_counters.sv $rtl/control/control_spi.sv $rtl/control/control_mask.sv
         $rtl/control/control_tx.sv $rtl/control/control_command.sv $rtl/control/control_dump.sv
         $rtl/control/control_unit.sv"
eth="$rtl/eth/eth_pkg.sv $rtl/eth/eth_sync.sv $rtl/eth/eth_reset_join.sv $rtl/eth/eth_toggle_pulse.sv
     $rtl/eth/eth_frame_fifo.sv $rtl/eth/eth_mac_rx.sv $rtl/eth/eth_mac_tx.sv $rtl/eth/eth_mdio.sv
     $rtl/eth/eth_mac.sv $rtl/io/rgmii_io.sv"
port1="$eth $rtl/eth/eth_rx_parse.sv $rtl/eth/eth_counters.sv $rtl/eth/eth_udp_rx.sv $rtl/eth/eth_udp_tx.sv
       $rtl/eth/eth_port1.sv $control $rtl/top/reset_sync.sv $rtl/top/reset_fanout.sv"

declare -A sources
sources[tb_start_pps]="$rtl/top/timebase.sv"
sources[tb_pair_copy]="$rtl/fit/fit_records.sv"
sources[tb_mdio_setup]="$eth"
sources[tb_host_requests]="$control $rtl/eth/eth_pkg.sv $rtl/eth/eth_counters.sv $rtl/eth/eth_udp_tx.sv"
sources[tb_source_address]="$rtl/eth/eth_pkg.sv $rtl/eth/eth_udp_tx.sv"
sources[tb_arp]="$rtl/eth/eth_pkg.sv $rtl/eth/eth_udp_tx.sv $rtl/vdif/vdif_band_buffer.sv $rtl/vdif/vdif_framer.sv"
sources[tb_domain_reset]="$rtl/top/reset_sync.sv $rtl/top/clock_heartbeat.sv $rtl/top/clock_monitor.sv $out/domain_resets.sv"
sources[tb_empty_datagram]="$port1 $rtl/eth/eth_port0.sv $rtl/vdif/vdif_band_buffer.sv $rtl/vdif/vdif_framer.sv
                            $rtl/vdif/vdif_receive.sv"
sources[tb_reset_response]="$port1"

benches=(tb_host_requests tb_source_address tb_start_pps tb_pair_copy tb_domain_reset tb_mdio_setup tb_arp
         tb_empty_datagram tb_reset_response)
if [ -n "${INTERFACE_BENCHES:-}" ]; then
  read -r -a benches <<< "$INTERFACE_BENCHES"
fi

build_and_run() {
  local bench=$1
  local dir=$out/$bench
  mkdir -p "$dir"
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" -I"$tb" -I"$out" \
       --Mdir "$dir/verilator" -o "$bench" ${sources[$bench]} "$tb/$bench.sv" > "$dir/verilator_build.log" 2>&1; then
    "$dir/verilator/$bench" > "$dir/verilator.log" 2>&1 && echo 0 > "$dir/verilator.rc" || echo $? > "$dir/verilator.rc"
  else
    cp "$dir/verilator_build.log" "$dir/verilator.log"
  fi
  if iverilog -g2012 -I "$tb" -I "$out" -o "$dir/$bench.vvp" -s "$bench" ${sources[$bench]} "$tb/$bench.sv" \
       > "$dir/icarus_build.log" 2>&1; then
    vvp -n "$dir/$bench.vvp" > "$dir/icarus.log" 2>&1 && echo 0 > "$dir/icarus.rc" || echo $? > "$dir/icarus.rc"
  else
    cp "$dir/icarus_build.log" "$dir/icarus.log"
  fi
}

running=0
for bench in "${benches[@]}"; do
  build_and_run "$bench" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n || true
    running=$((running - 1))
  fi
done
wait

passed=0
failed=0
for bench in "${benches[@]}"; do
  for simulator in verilator icarus; do
    log=$out/$bench/$simulator.log
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" 2>/dev/null | tail -1 || true)
    if [ -z "$result" ]; then
      echo "== $bench ($simulator): no result"
      tail -20 "$log" 2>/dev/null || true
      failed=$((failed + 1))
      continue
    fi
    echo "== $bench ($simulator): $result"
    grep -E '^(FAIL|MISS)' "$log" || true
    passed=$((passed + $(echo "$result" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$result" | cut -d' ' -f3)))
    # a simulator that exits badly after its result line still fails the run
    if [ "$(cat "$out/$bench/$simulator.rc" 2>/dev/null)" != 0 ] && [ "$(echo "$result" | cut -d' ' -f3)" = 0 ]; then
      echo "== $bench ($simulator): exit status $(cat "$out/$bench/$simulator.rc" 2>/dev/null)"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
