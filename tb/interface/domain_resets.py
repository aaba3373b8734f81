#!/usr/bin/env python3
# The heartbeats, clock monitors and resets of the four monitored domains are cut out of
# ddor_top on every run, so the testbench runs the lines of the top level as they stand.
import re
import sys

DOMAINS = ("adc0", "adc1", "eth0_rx", "eth1_rx")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: domain_resets.py rtl/ddor_top.sv wrapper.sv")
    text = open(sys.argv[1]).read()

    heartbeats = re.findall(r"^\s*clock_heartbeat\s+\w+\s*\(.*?\);\s*$", text, re.M)
    monitor = re.search(r"^\s*for\s*\(genvar m\b.*?\n\s*end\s*$", text, re.M | re.S)
    resets = [re.search(rf"^\s*reset_sync\s+{domain}_reset\s*\(.*?\);\s*$", text, re.M) for domain in DOMAINS]

    missing = []
    if len(heartbeats) != 4:
        missing.append(f"{len(heartbeats)} clock_heartbeat instances, 4 expected")
    if monitor is None:
        missing.append("the clock_monitor loop")
    missing += [f"reset_sync {domain}_reset" for domain, found in zip(DOMAINS, resets) if found is None]
    if missing:
        sys.exit("domain_resets.py: ddor_top lacks " + ", ".join(missing))

    lines = [
        "module domain_resets (",
        "  input  logic       proc_clk,",
        "  input  logic       por,",
        "  input  logic       proc_rst,",
        "  input  logic       adc0_clk,",
        "  input  logic       adc1_clk,",
        "  input  logic       eth0_rxc,",
        "  input  logic       eth1_rxc,",
        "  input  logic [6:0] host_reset,",
        "  output logic [3:0] clock_lost,",
        "  output logic [3:0] clock_restart,",
        "  output logic       adc0_rst,",
        "  output logic       adc1_rst,",
        "  output logic       eth0_rx_rst,",
        "  output logic       eth1_rx_rst",
        ");",
        "",
        "  logic [3:0]  beat;",
        "  logic [19:0] proc_rst_copy;",
        "",
        "  assign proc_rst_copy = {20{proc_rst}};",
        "",
    ]
    lines += [line.rstrip() for line in heartbeats]
    lines += ["", monitor.group(0).rstrip("\n"), ""]
    lines += [found.group(0).rstrip() for found in resets]
    lines += ["", "endmodule", ""]
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
