#!/usr/bin/env python3
"""Hold check of routed seeds from nextpnr's detailed timing report.

nextpnr-ecp5 0.11 prints no hold summary, but its report (--report with --detailed-timing-report) gives
the minimum and maximum data arrival at every register endpoint, from clock-to-output and routing on
the minimum and maximum corners of the speed-grade timing data. It leaves the clock network out. The
slack of an endpoint is its minimum arrival less the endpoint's hold time from the Trellis timing data
and less an assumed clock skew. The report names only the capturing clock of an endpoint, so every
arrival is checked as if launched by the same edge of that clock.
"""
import argparse
import json
import math
import os
import re
import sys

# assumed skew between two loads of one primary clock network, not a data-sheet figure
ASSUMED_SKEW_NS = 0.30

DATABASE_DIRS = ["/usr/local/share/trellis/database", "/usr/share/trellis/database"]

# endpoint types whose inputs have no hold figure in the timing data; they are counted, not checked
DELAY_CONTROL = "delay-line controls of the input delays, which have no hold figure in the timing data"
NO_FIGURE = {(cell, port): DELAY_CONTROL for cell in ("IOLOGIC", "SIOLOGIC") for port in ("LOADN", "MOVE", "DIRECTION")}


class CheckError(Exception):
    pass


def find_database(explicit=None):
    candidates = [explicit] if explicit else [os.environ.get("TRELLIS_DB")] + DATABASE_DIRS
    for folder in filter(None, candidates):
        if os.path.isdir(os.path.join(folder, "ECP5", "timing")):
            return folder
    raise CheckError("no Trellis database with ECP5 timing data in %s" % ", ".join(filter(None, candidates)))


def load_hold_table(database, speed="8"):
    """Largest hold time in ns per (timing cell, pin), over the three corners."""
    path = os.path.join(database, "ECP5", "timing", "speed_%s" % speed, "cells.json")
    if not os.path.exists(path):
        raise CheckError("no timing data at %s" % path)
    with open(path) as handle:
        cells = json.load(handle)
    table = {}
    for key, entries in cells.items():
        for entry in entries:
            # clock-to-clock relations of the gearing modes name a clock as their pin
            if entry.get("type") != "SetupHold" or not isinstance(entry.get("pin"), str):
                continue
            value = max(entry["hold"]) / 1000.0
            pin = (key, entry["pin"])
            table[pin] = max(table.get(pin, value), value)
    if not table:
        raise CheckError("no hold figures in %s" % path)
    return table


def timing_pins(cell_type, port):
    """Timing-data cells and pins that give the hold time of a netlist endpoint."""
    if cell_type == "TRELLIS_FF":
        pins = {"DI": ["DI0", "DI1"], "M": ["M0", "M1"]}.get(port, [port])
        return ["SLOGICB"], pins
    if cell_type in ("TRELLIS_COMB", "TRELLIS_RAMW"):
        pins = ["WD0", "WD1"] if port == "WD" else [port]
        return ["SDPRAME"], pins
    if cell_type in ("IOLOGIC", "SIOLOGIC"):
        return ["IOLOGIC:"], [re.sub(r"^(TXDATA|TSDATA)\d+$", r"\g<1>0", port)]
    if cell_type in ("DP16KD", "MULT18X18D"):
        return [cell_type + ":"], [port]
    return [], []


def hold_time(table, cell_type, port):
    keys, pins = timing_pins(cell_type, port)
    values = [value for (key, pin), value in table.items()
              if pin in pins and any(key == prefix or key.startswith(prefix) for prefix in keys)]
    return max(values) if values else None


def cell_types(netlist_path):
    """Cell name to type from nextpnr's written JSON, read line by line because it runs to 300 MB."""
    if not os.path.exists(netlist_path):
        raise CheckError("no routed netlist at %s" % netlist_path)
    types = {}
    in_cells = False
    name = None
    cell_line = re.compile(r'^        ("(?:[^"\\]|\\.)*"): \{$')
    with open(netlist_path) as handle:
        for line in handle:
            if not in_cells:
                in_cells = line.rstrip() == '      "cells": {'
                continue
            if line.startswith('      "netnames"'):
                break
            match = cell_line.match(line.rstrip("\n"))
            if match:
                name = json.loads(match.group(1))
                continue
            if name is not None and line.startswith('          "type": '):
                types[name] = json.loads(line.split(":", 1)[1].strip().rstrip(","))
                name = None
    if not types:
        raise CheckError("no cells read from %s" % netlist_path)
    return types


def clock_name(event):
    clock = event.split(" ", 1)[1] if " " in event else event
    clock = clock[len("$glbnet$"):] if clock.startswith("$glbnet$") else clock
    return clock.replace("$TRELLIS_IO_IN", "")


def check_seed(report_path, netlist_path, table, skew):
    """Per clock: endpoints checked, worst slack and its endpoint, violations; plus faults and waived."""
    if not os.path.exists(report_path):
        raise CheckError("no timing report at %s" % report_path)
    with open(report_path) as handle:
        report = json.load(handle)
    nets = report.get("detailed_net_timings")
    if not nets:
        raise CheckError("%s has no detailed_net_timings (nextpnr needs --detailed-timing-report)" % report_path)
    types = cell_types(netlist_path)

    clocks = {}
    faults = []
    waived = {}
    unclocked = 0
    from_pads = 0
    for net in nets:
        # nextpnr times the input delay of an I/O cell (INDD) as if it were clocked, so its own input
        # register looks like a fabric path; both kinds of pad input belong to the I/O budgets
        driver_type = types.get(net.get("driver"))
        pad_driven = ((net.get("event") == "<async>" and driver_type == "TRELLIS_IO")
                      or (driver_type in ("IOLOGIC", "SIOLOGIC") and net.get("port") == "INDD"))
        for endpoint in net.get("endpoints", []):
            event = endpoint.get("event", "")
            cell = endpoint.get("cell")
            port = endpoint.get("port")
            delay = endpoint.get("delay")
            if not (isinstance(delay, list) and len(delay) == 2
                    and all(isinstance(value, (int, float)) and math.isfinite(value) for value in delay)):
                faults.append("%s.%s: no minimum and maximum arrival in the report" % (cell, port))
                continue
            minimum, maximum = delay
            if minimum < 0 or minimum > maximum or minimum > 1e5:
                faults.append("%s.%s: arrival %.3f/%.3f ns is not a propagated minimum" % (cell, port, minimum, maximum))
                continue
            if event == "<async>":
                unclocked += 1
                continue
            if pad_driven:
                from_pads += 1
                continue
            if not event.startswith(("posedge ", "negedge ")):
                faults.append("%s.%s: unparsed capture event '%s'" % (cell, port, event))
                continue
            cell_type = types.get(cell)
            if cell_type is None:
                faults.append("%s.%s: cell not in the routed netlist" % (cell, port))
                continue
            waiver = NO_FIGURE.get((cell_type, port))
            if waiver:
                waived[waiver] = waived.get(waiver, 0) + 1
                continue
            hold = hold_time(table, cell_type, port)
            if hold is None:
                faults.append("%s.%s (%s): no hold time in the timing data" % (cell, port, cell_type))
                continue
            slack = minimum - hold - skew
            entry = clocks.setdefault(clock_name(event), {"endpoints": 0, "violations": 0, "worst": None})
            entry["endpoints"] += 1
            if slack < 0:
                entry["violations"] += 1
            if entry["worst"] is None or slack < entry["worst"][0]:
                entry["worst"] = (slack, minimum, hold, "%s.%s" % (cell, port))
    if not clocks:
        faults.append("no clocked endpoint in the report")
    return clocks, faults, waived, unclocked, from_pads


def seed_lines(folder, seed, table, skew):
    base = os.path.join(folder, "seed%s" % seed)
    lines = ["seed %s: hold with %.2f ns assumed clock skew" % (seed, skew)]
    try:
        clocks, faults, waived, unclocked, from_pads = check_seed(os.path.join(base, "report.json"),
                                                       os.path.join(base, "routed.json"), table, skew)
    except (CheckError, OSError, ValueError) as error:
        return lines + ["  " + str(error), "  hold: not checked"], False
    ok = not faults
    for clock, entry in sorted(clocks.items()):
        slack, minimum, hold, endpoint = entry["worst"]
        lines.append("  %-16s %7d endpoints  worst slack %6.3f ns (arrival %.3f, hold %.3f) at %s  violations %d"
                     % (clock, entry["endpoints"], slack, minimum, hold, endpoint, entry["violations"]))
        if entry["violations"]:
            ok = False
    for reason, count in sorted(waived.items()):
        lines.append("  not checked: %d endpoints, %s" % (count, reason))
    if unclocked:
        lines.append("  not checked: %d endpoints on output pads, covered by the I/O budgets" % unclocked)
    if from_pads:
        lines.append("  not checked: %d input registers fed from their pads, covered by the I/O budgets" % from_pads)
    for fault in faults[:20]:
        lines.append("  " + fault)
    if len(faults) > 20:
        lines.append("  and %d more faults" % (len(faults) - 20))
    lines.append("  hold: %s" % ("met" if ok else "not met"))
    return lines, ok


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folder")
    parser.add_argument("seeds", nargs="+")
    parser.add_argument("--skew", type=float, default=ASSUMED_SKEW_NS)
    parser.add_argument("--database")
    parser.add_argument("--speed", default="8")
    args = parser.parse_args()
    try:
        table = load_hold_table(find_database(args.database), args.speed)
    except CheckError as error:
        sys.exit("hold_check: %s" % error)
    summary = []
    met = {}
    for seed in args.seeds:
        lines, met[seed] = seed_lines(args.folder, seed, table, args.skew)
        summary.extend(lines)
    text = "\n".join(summary)
    print(text)
    with open(os.path.join(args.folder, "hold.txt"), "w") as handle:
        handle.write(text + "\n")

    # the same rule as the setup verdict: the committed seed and at least one other
    committed = args.seeds[0]
    if not met[committed]:
        sys.exit("hold_check: hold not met or not checked on the committed seed %s" % committed)
    if len(args.seeds) > 1 and not any(met[seed] for seed in args.seeds[1:]):
        sys.exit("hold_check: hold not met or not checked on any other seed")


if __name__ == "__main__":
    main()
