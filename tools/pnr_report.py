#!/usr/bin/env python3
"""Summary and verdict of the full-size place-and-route seeds.

For every seed it reads nextpnr.log (and report.json where it exists) and fails the seed when the log
is missing, the design was not routed, the log has an error, a hold violation is reported, a clock
misses its target or has no Fmax line, a promoted clock did not get a global network, or a crossing's
routed delay exceeds the faster clock's period. The run fails when the committed seed (the first one)
fails, or when none of the other seeds passes.
"""
import json
import os
import re
import sys

# every clock of the clock and reset plan, by the name nextpnr gives its global net
CLOCK_MHZ = [
    ("proc_clk", 80.0), ("sram_fwd_clk", 100.0), ("sram_clock", 100.0), ("eth_txc_clk", 125.0),
    ("eth_tx_clk", 125.0), ("adc0_clk", 80.0), ("adc1_clk", 80.0), ("adc0_dco", 80.0), ("adc1_dco", 80.0),
    ("eth0_rxc", 125.0), ("eth1_rxc", 125.0), ("ref_por_clk", 10.0), ("ref_clk_10m", 10.0),
]

# clocks that must have an Fmax line (the two forwarded clocks drive only output registers and have
# no interior paths)
TIMED_CLOCKS = ["proc_clk", "sram_clock", "eth_tx_clk", "adc0", "adc1", "eth0_rxc", "eth1_rxc"]


def clock_period(name):
    for key, value in CLOCK_MHZ:
        if key in name:
            return 1000.0 / value
    return None


def bare(name):
    return name[len("$glbnet$"):] if name.startswith("$glbnet$") else name


def parse(log_path):
    with open(log_path) as handle:
        lines = handle.read().split("\n")
    result = {"fmax": {}, "cross": {}, "hold": 0, "utilisation": [], "errors": [], "routed": False,
              "promoted": [], "globals": {}, "times": {}}
    in_util = False
    cross_pair = None
    for line in lines:
        text = line[6:] if line.startswith("Info: ") else line
        match = re.search(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", text)
        if match:
            result["fmax"][match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
        match = re.search(r"promoting clock net (\S+) to global network", text)
        if match:
            result["promoted"].append(match.group(1))
        match = re.search(r"routing clock net (\S+) using global (\d+)", text)
        if match:
            result["globals"][bare(match.group(1))] = int(match.group(2))
        match = re.search(r"Critical path report for cross-domain path '([^']+)' -> '([^']+)'", text)
        if match:
            cross_pair = (match.group(1), match.group(2))
            continue
        match = re.search(r"([\d.]+) ns logic, ([\d.]+) ns routing", text)
        if match and cross_pair:
            result["cross"][cross_pair] = float(match.group(1)) + float(match.group(2))
            cross_pair = None
        match = re.search(r"(\d+) Hold/min time violations", text)
        if match:
            result["hold"] = max(result["hold"], int(match.group(1)))
        match = re.search(r"(SA placement|Router2|Router1) time ([\d.]+)s", text)
        if match:
            result["times"][match.group(1)] = float(match.group(2))
        if text.startswith("Device utilisation"):
            in_util = True
            result["utilisation"] = []
            continue
        if in_util:
            match = re.match(r"\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", text)
            if match:
                result["utilisation"].append((match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))))
            elif result["utilisation"]:
                in_util = False
        if line.startswith("ERROR"):
            result["errors"].append(line)
        if "Routing complete" in text:
            result["routed"] = True
    return result


def global_faults(result):
    """Clocks that nextpnr promoted to a global but then did not route on one."""
    faults = []
    for name in result["promoted"]:
        if bare(name) not in result["globals"]:
            faults.append("clock %s was promoted but not routed on a global network" % name)
    return faults


def worst_paths(report_path, count=3):
    """Worst path of each clock from nextpnr's JSON report: (clock, delay, source, sink, steps)."""
    if not os.path.exists(report_path):
        return []
    with open(report_path) as handle:
        report = json.load(handle)
    paths = []
    for entry in report.get("critical_paths", []):
        steps = entry.get("path", [])
        if not steps:
            continue
        delay = sum(step.get("delay", 0.0) for step in steps)
        source = steps[0].get("from", {}).get("cell", "?")
        sink = steps[-1].get("to", {}).get("cell", "?")
        paths.append((entry.get("from", "?"), entry.get("to", "?"), delay, source, sink, len(steps)))
    paths.sort(key=lambda item: -item[2])
    return paths[:count] if count else paths


def seed_summary(folder, seed):
    lines = []
    log_path = os.path.join(folder, "seed%s" % seed, "nextpnr.log")
    if not os.path.exists(log_path):
        return ["seed %s: no log" % seed, "  verdict: not met"], False
    result = parse(log_path)
    ok = bool(result["fmax"]) and result["routed"] and not result["errors"] and result["hold"] == 0
    lines.append("seed %s: routed %s, hold/min violations %d, errors %d" % (
        seed, "yes" if result["routed"] else "no", result["hold"], len(result["errors"])))
    for name, seconds in sorted(result["times"].items()):
        lines.append("  %s time %.0f s" % (name, seconds))
    for clock, (achieved, verdict, target) in sorted(result["fmax"].items()):
        lines.append("  %-40s %8.2f MHz  %s at %.2f" % (clock, achieved, verdict, target))
        if verdict != "PASS":
            ok = False
    for clock in TIMED_CLOCKS:
        if not any(clock in name for name in result["fmax"]):
            lines.append("  no Fmax line for %s" % clock)
            ok = False
    if not result["promoted"]:
        lines.append("  no clock promotion lines in the log")
        ok = False
    for name, index in sorted(result["globals"].items(), key=lambda item: item[1]):
        lines.append("  global %2d: %s" % (index, name))
    for fault in global_faults(result):
        lines.append("  " + fault)
        ok = False
    for (source, sink), delay in sorted(result["cross"].items()):
        limit = min(filter(None, [clock_period(source), clock_period(sink)]), default=None)
        verdict = "unknown clock" if limit is None else ("within" if delay < limit else "OVER")
        lines.append("  crossing %s -> %s: %.2f ns (%s %s ns)" % (source, sink, delay, verdict, "%.2f" % limit if limit else "-"))
        if verdict != "within":
            ok = False
    for source, sink, delay, first, last, steps in worst_paths(os.path.join(folder, "seed%s" % seed, "report.json"), 0):
        lines.append("  path %s -> %s: %.2f ns, %d steps, %s -> %s" % (source, sink, delay, steps, first, last))
    for name, used, available, percent in result["utilisation"]:
        if used:
            lines.append("  %-16s %6d / %6d  %3d%%" % (name, used, available, percent))
    for error in result["errors"][:5]:
        lines.append("  " + error)
    lines.append("  verdict: %s" % ("met" if ok else "not met"))
    return lines, ok


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: pnr_report.py PNR_DIR SEED...")
    folder = sys.argv[1]
    seeds = sys.argv[2:]
    summary = []
    met = {}
    for seed in seeds:
        lines, met[seed] = seed_summary(folder, seed)
        summary.extend(lines)
    text = "\n".join(summary)
    print(text)
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write(text + "\n")
    committed = seeds[0]
    if not met.get(committed):
        sys.exit("pnr_report: the committed seed %s does not meet every clock" % committed)
    if len(seeds) > 1 and not any(met[seed] for seed in seeds[1:]):
        sys.exit("pnr_report: none of the other seeds meets every clock")


if __name__ == "__main__":
    main()
