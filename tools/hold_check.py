#!/usr/bin/env python3
"""Hold check of routed seeds from nextpnr's detailed timing report and the routed clock delays.

nextpnr-ecp5 0.11 prints no hold summary. Its report (--report with --detailed-timing-report) gives
the minimum and maximum data arrival at every register endpoint, from clock-to-output and routing on
the minimum and maximum corners of the speed-grade timing data, but it leaves the clock network out.
flow/clock_delays.py writes the routed delay of every clock pin from the source of its clock. The slack
of an endpoint is its minimum arrival plus the earliest clock arrival at the launching cell, less the
latest clock arrival at the capturing cell and less the endpoint's hold time from the Trellis timing
data.

nextpnr has no timing class for the pips of the global networks and gives each of them 50 ps. The
difference of two clock arrivals is therefore uncertain by the placeholder delay on the parts of the
two clock paths that are not shared, and an endpoint whose slack is smaller than that is not shown to
meet hold.
"""
import argparse
import collections
import functools
import json
import math
import os
import re
import sys

from flowcheck import PART

DATABASE_DIRS = ["/usr/local/share/trellis/database", "/usr/share/trellis/database"]

# endpoint types whose inputs have no hold figure in the timing data; they are counted, not checked
DELAY_CONTROL = "delay-line controls of the input delays, which have no hold figure in the timing data"
NO_FIGURE = {(cell, port): DELAY_CONTROL for cell in ("IOLOGIC", "SIOLOGIC") for port in ("LOADN", "MOVE", "DIRECTION")}

# the side of a block RAM port, which names its clock pin
BLOCK_RAM_SIDE = re.compile(r"^(?:AD|DI|DO|CE|OCE|WE|CS|RST)([AB])\d*$")


class CheckError(Exception):
    pass


Figures = collections.namedtuple("Figures",
                                 "slack arrival launch capture hold uncertainty endpoint driver clock crossing")



def find_database(explicit=None):
    candidates = [explicit] if explicit else [os.environ.get("TRELLIS_DB")] + DATABASE_DIRS
    for folder in filter(None, candidates):
        if os.path.isdir(os.path.join(folder, "ECP5", "timing")):
            return folder
    raise CheckError("no Trellis database with ECP5 timing data in %s" % ", ".join(filter(None, candidates)))


@functools.lru_cache(maxsize=None)
def load_hold_table(database, speed):
    """Largest hold time in ns per (timing cell, pin), over the three corners of one speed grade."""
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
    if cell_type == "MULT18X18D":
        # the timing data names the operand buses, and the largest figure over the register modes is taken
        return ["MULT18X18D:"], [re.sub(r"^([AB])\d+$", r"\1", port)]
    if cell_type == "DP16KD":
        return [cell_type + ":"], [port]
    return [], []


def hold_time(table, cell_type, port):
    keys, pins = timing_pins(cell_type, port)
    values = [value for (key, pin), value in table.items()
              if pin in pins and any(key == prefix or key.startswith(prefix) for prefix in keys)]
    return max(values) if values else None


class Netlist:
    """Settings, cell types and connections of nextpnr's written JSON, read line by line because it runs to 300 MB."""

    def __init__(self, path):
        if not os.path.exists(path):
            raise CheckError("no routed netlist at %s" % path)
        self.settings = {}
        self.types = {}
        self.inputs = {}
        self.outputs = {}
        self.driver = {}
        in_cells = False
        name = None
        block = None
        in_settings = False
        setting_line = re.compile(r'^        ("(?:[^"\\]|\\.)*"): ("(?:[^"\\]|\\.)*"),?$')
        cell_line = re.compile(r'^        ("(?:[^"\\]|\\.)*"): \{$')
        port_line = re.compile(r'^            ("(?:[^"\\]|\\.)*"): (.*?),?$')
        directions = {}
        with open(path) as handle:
            for line in handle:
                if not in_cells:
                    # the settings of the run, among them arch.speed, come ahead of the cells
                    if in_settings:
                        match = setting_line.match(line.rstrip("\n"))
                        if match:
                            self.settings[json.loads(match.group(1))] = json.loads(match.group(2))
                        in_settings = line.rstrip() not in ("      },", "      }")
                    in_settings = in_settings or line.rstrip() == '      "settings": {'
                    in_cells = line.rstrip() == '      "cells": {'
                    continue
                if line.startswith('      "netnames"'):
                    break
                line = line.rstrip("\n")
                match = cell_line.match(line)
                if match:
                    name = json.loads(match.group(1))
                    self.inputs[name] = {}
                    self.outputs[name] = {}
                    directions = {}
                    block = None
                    continue
                if name is None:
                    continue
                if line.startswith('          "type": '):
                    self.types[name] = json.loads(line.split(":", 1)[1].strip().rstrip(","))
                elif line.startswith('          "'):
                    block = line.strip().split('"')[1]
                elif block in ("port_directions", "connections"):
                    match = port_line.match(line)
                    if not match:
                        continue
                    port, value = json.loads(match.group(1)), json.loads(match.group(2))
                    if block == "port_directions":
                        directions[port] = value
                        continue
                    bits = [bit for bit in value if isinstance(bit, int)]
                    if directions.get(port) == "output":
                        self.outputs[name][port] = bits
                        for bit in bits:
                            self.driver[bit] = (name, port)
                    else:
                        self.inputs[name][port] = bits
        if not self.types:
            raise CheckError("no cells read from %s" % path)


class ClockDelays:
    """Clock tree of flow/clock_delays.py: arrival of every clock pin and the path it takes."""

    def __init__(self, path):
        if not os.path.exists(path):
            raise CheckError("no clock delays at %s (nextpnr needs --post-route flow/clock_delays.py)" % path)
        with open(path) as handle:
            document = json.load(handle)
        if "error" in document:
            raise CheckError("%s: flow/clock_delays.py failed: %s" % (path, document["error"]))
        try:
            self.nodes = document["nodes"]
            self.pins = document["pins"]
        except KeyError as error:
            raise CheckError("%s has no %s" % (path, error))
        self.earliest = []
        self.latest = []
        self.placeholder = []
        self.root = []
        self.depth = []
        for position, (name, parent, low, high, placeholder) in enumerate(self.nodes):
            if not -1 <= parent < position:
                raise CheckError("%s: wire %s comes before its parent" % (path, name))
            above = parent >= 0
            self.earliest.append((self.earliest[parent] if above else 0.0) + low)
            self.latest.append((self.latest[parent] if above else 0.0) + high)
            self.placeholder.append((self.placeholder[parent] if above else 0.0) + (high if placeholder else 0.0))
            self.root.append(self.root[parent] if above else position)
            self.depth.append(self.depth[parent] + 1 if above else 0)
        if not self.pins:
            raise CheckError("%s holds no clock pin" % path)
        # per clock: the wire that all its pins share, and the earliest arrival and most placeholder delay below it
        self.clock_common = {}
        for ports in self.pins.values():
            for net, node in ports.values():
                if not 0 <= node < len(self.nodes):
                    raise CheckError("%s: clock pin on a missing wire %s" % (path, node))
                common = self.clock_common.get(net, node)
                if common is not None:
                    self.clock_common[net] = self.shared(common, node) if self.root[common] == self.root[node] else None
        self.clock_earliest = {}
        self.clock_spread = {}
        for ports in self.pins.values():
            for net, node in ports.values():
                early, _, placeholder = self.below(node, self.clock_common[net])
                self.clock_earliest[net] = min(self.clock_earliest.get(net, math.inf), early)
                self.clock_spread[net] = max(self.clock_spread.get(net, 0.0), placeholder)

    def pins_on(self, cell, clock):
        return [(port, node) for port, (net, node) in self.pins.get(cell, {}).items() if net == clock]

    def shared(self, a, b):
        """The deepest wire on both paths; both must have the same root."""
        while self.depth[a] > self.depth[b]:
            a = self.nodes[a][1]
        while self.depth[b] > self.depth[a]:
            b = self.nodes[b][1]
        while a != b:
            a, b = self.nodes[a][1], self.nodes[b][1]
        return a

    def below(self, node, top):
        """Earliest and latest arrival and the placeholder delay from wire top, or the root, down to node."""
        if top is None:
            return self.earliest[node], self.latest[node], self.placeholder[node]
        return (self.earliest[node] - self.earliest[top], self.latest[node] - self.latest[top],
                self.placeholder[node] - self.placeholder[top])

    def skew(self, launch, capture):
        """Earliest launch and latest capture arrival below the wire the two paths share, and the
        placeholder delay on both parts. The shared part is one delay, so it leaves the difference.
        Paths from two sources share nothing and are compared as if both sources switched together."""
        top = self.shared(launch, capture) if self.root[launch] == self.root[capture] else None
        early, _, launch_placeholder = self.below(launch, top)
        _, late, capture_placeholder = self.below(capture, top)
        return early, late, launch_placeholder + capture_placeholder

    def skew_from_clock(self, clock, capture, capture_clock):
        """The same for a launch at any pin of clock."""
        common = self.clock_common[clock]
        if clock == capture_clock and common is not None:
            _, late, capture_placeholder = self.below(capture, common)
            return self.clock_earliest[clock], late, self.clock_spread[clock] + capture_placeholder
        early, _, placeholder = self.below(common, None) if common is not None else (0.0, 0.0, 0.0)
        return (early + self.clock_earliest[clock], self.latest[capture],
                placeholder + self.clock_spread[clock] + self.placeholder[capture])


# inputs that reach a cell's outputs only through a clock edge of the cell itself
CLOCKED_INPUTS = {"WCK", "WRE", "WD", "WD0", "WD1", "WAD0", "WAD1", "WAD2", "WAD3",
                  "CLK", "CLK0", "CLK1", "CLK2", "CLK3", "CE0", "CE1", "CE2", "CE3", "RST0", "RST1", "RST2", "RST3"}


class Launches:
    """Clock pins of the registers that can launch the value on a net, traced back through logic."""

    def __init__(self, netlist, delays):
        self.netlist = netlist
        self.delays = delays
        self.memo = {}

    def register(self, cell, port):
        """Clock wires of a register output, or None when the output is not registered."""
        cell_type = self.netlist.types.get(cell)
        pins = [(name, node) for name, (net, node) in self.delays.pins.get(cell, {}).items()]
        registered = cell_type == "TRELLIS_FF" and port == "Q" or cell_type == "DP16KD" and port.startswith("DO")
        # the pad input path of an I/O cell belongs to the I/O budgets
        registered = registered or cell_type in ("IOLOGIC", "SIOLOGIC") and port != "INDD"
        if registered:
            nodes = frozenset(node for _, node in choose_pin(pins, cell_type, port))
            if not nodes:
                raise CheckError("no clock delay at the launching register %s" % cell)
            return nodes
        if cell_type in ("MULT18X18D", "ALU54B") and pins:
            return frozenset(node for _, node in pins)
        if cell_type in ("IOLOGIC", "SIOLOGIC", "TRELLIS_IO", "DCCA", "EHXPLLL"):
            return frozenset()
        return None

    def sources(self, bit):
        """Input bits behind a logic output, and the clock wires of a LUT RAM that drives it."""
        cell, port = self.netlist.driver[bit]
        found = []
        for name, bits in self.netlist.inputs.get(cell, {}).items():
            if name not in CLOCKED_INPUTS:
                found.extend(bits)
        own = frozenset(node for name, (net, node) in self.delays.pins.get(cell, {}).items() if name == "WCK")
        return found, own

    def of(self, bit):
        stack = [bit]
        visiting = set()
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            if top not in self.netlist.driver:
                self.memo[top] = frozenset()
                stack.pop()
                continue
            registered = self.register(*self.netlist.driver[top])
            if registered is not None:
                self.memo[top] = registered
                stack.pop()
                continue
            inputs, own = self.sources(top)
            if top not in visiting:
                visiting.add(top)
                # a loop through logic is cut where it closes
                fresh = [source for source in inputs if source not in self.memo and source not in visiting]
                if fresh:
                    stack.extend(fresh)
                    continue
            stack.pop()
            visiting.discard(top)
            found = set(own)
            for source in inputs:
                found.update(self.memo.get(source, ()))
            self.memo[top] = frozenset(found)
        return self.memo[bit]


def clock_net(event):
    return event.split(" ", 1)[1] if " " in event else event


def clock_name(event):
    clock = clock_net(event)
    clock = clock[len("$glbnet$"):] if clock.startswith("$glbnet$") else clock
    return clock.replace("$TRELLIS_IO_IN", "")


def choose_pin(pins, cell_type, port):
    """The clock pin of a block RAM port's own side, else every pin on the clock."""
    if cell_type == "DP16KD":
        side = BLOCK_RAM_SIDE.match(port)
        if side:
            own = [pin for pin in pins if pin[0] == "CLK" + side.group(1)]
            if own:
                return own
    return pins


def check_seed(report_path, netlist_path, delays_path, database):
    """Per clock: endpoints, worst slack and its endpoint, violations and margins below uncertainty, with the hold
    times of the speed grade that the routed netlist was made for."""
    if not os.path.exists(report_path):
        raise CheckError("no timing report at %s" % report_path)
    with open(report_path) as handle:
        report = json.load(handle)
    nets = report.get("detailed_net_timings")
    if not nets:
        raise CheckError("%s has no detailed_net_timings (nextpnr needs --detailed-timing-report)" % report_path)
    netlist = Netlist(netlist_path)
    speed = netlist.settings.get("arch.speed")
    if not speed:
        raise CheckError("%s names no speed grade (arch.speed in its settings)" % netlist_path)
    table = load_hold_table(database, speed)
    types = netlist.types
    delays = ClockDelays(delays_path)
    launches = Launches(netlist, delays)

    clocks = {}
    faults = []
    waived = {}
    unclocked = 0
    from_pads = 0
    unknown_launch = 0
    through_logic = 0
    below = []
    crossings = []
    tightest = None
    for net in nets:
        # nextpnr times the input delay of an I/O cell (INDD) as if it were clocked, so its own input
        # register looks like a fabric path; both kinds of pad input belong to the I/O budgets
        driver = net.get("driver")
        driver_type = types.get(driver)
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

            # capture: the latest arrival at the endpoint cell's pins on the capturing clock
            capture_clock = clock_net(event)
            captures = choose_pin(delays.pins_on(cell, capture_clock), cell_type, port)
            if not captures:
                faults.append("%s.%s: no clock delay for %s at the endpoint" % (cell, port, clock_name(event)))
                continue
            capture = max(captures, key=lambda pin: delays.latest[pin[1]])[1]

            # launch: every register whose value reaches the endpoint, traced back through logic
            bits = netlist.inputs.get(cell, {}).get(port)
            if not bits:
                faults.append("%s.%s: endpoint not connected in the routed netlist" % (cell, port))
                continue
            sources = launches.of(bits[0])
            if sources:
                if driver_type not in ("TRELLIS_FF", "DP16KD", "IOLOGIC", "SIOLOGIC"):
                    through_logic += 1
                options = [delays.skew(node, capture) + (delays.root[node] != delays.root[capture],)
                           for node in sources]
            else:
                # a value from pads or constants only; the report names one launching clock per net
                unknown_launch += 1
                candidates = {clock_net(net.get("event", "")), capture_clock} & set(delays.clock_common)
                if not candidates:
                    faults.append("%s.%s: no clock delay for the launching clock" % (cell, port))
                    continue
                options = [delays.skew_from_clock(clock, capture, capture_clock) + (clock != capture_clock,)
                           for clock in candidates]

            # hold slack for the earliest launch against the latest capture
            name = clock_name(event)
            entry = clocks.setdefault(name, {"endpoints": 0, "violations": 0, "below": 0, "worst": None,
                                             "crossings": 0, "crossing_worst": None})
            entry["endpoints"] += 1
            violated = False
            for crossing in (False, True):
                chosen = [option for option in options if option[3] == crossing]
                if not chosen:
                    continue
                # the least margin over the uncertainty of its own launch, against the latest capture
                launch_arrival, capture_arrival, uncertainty = min(
                    chosen, key=lambda option: option[0] - option[1] - option[2])[:3]
                slack = minimum + min(option[0] - option[1] for option in chosen) - hold
                figures = Figures(slack, minimum, launch_arrival, capture_arrival, hold, uncertainty,
                                  "%s.%s" % (cell, port), driver, name, crossing)
                if crossing:
                    crossings.append(figures)
                elif tightest is None or margin(figures) < margin(tightest):
                    tightest = figures
                if not crossing and slack >= 0 and margin(figures) < 0:
                    entry["below"] += 1
                    below.append(figures)
                violated = violated or slack < 0
                key = "crossing_worst" if crossing else "worst"
                if entry[key] is None or slack < entry[key].slack:
                    entry[key] = figures
            entry["crossings"] += any(option[3] for option in options)
            entry["violations"] += violated
    if not clocks:
        faults.append("no clocked endpoint in the report")
    below.sort(key=margin)
    return {"speed": speed, "clocks": clocks, "faults": faults, "waived": waived, "unclocked": unclocked,
            "from_pads": from_pads, "unknown_launch": unknown_launch, "through_logic": through_logic, "below": below,
            "tightest": tightest, "crossings": crossings}


def margin(figures):
    """Slack of the launch that leaves the least, less the uncertainty of its clock delays."""
    return figures.arrival + figures.launch - figures.capture - figures.hold - figures.uncertainty


def describe(figures):
    return ("%.3f ns at %s from %s (arrival %.3f, launch clock %.3f, capture clock %.3f, hold %.3f, "
            "uncertainty %.3f)" % (figures.slack, figures.endpoint, figures.driver, figures.arrival,
                                   figures.launch, figures.capture, figures.hold, figures.uncertainty))


def seed_lines(folder, seed, database):
    base = os.path.join(folder, "seed%s" % seed)
    lines = ["seed %s: hold with routed clock delays" % seed]
    try:
        result = check_seed(os.path.join(base, "report.json"), os.path.join(base, "routed.json"),
                            os.path.join(base, "clock_delays.json"), database)
    except (CheckError, OSError, ValueError) as error:
        return lines + ["  " + str(error), "  hold: not checked"], False
    clocks = result["clocks"]
    faults = result["faults"]
    lines[0] += ", speed grade %s" % result["speed"]
    if result["speed"] != PART["speed"]:
        faults.insert(0, "routed for speed grade %s, the release part is grade %s" % (result["speed"], PART["speed"]))

    # the seed's worst figures first, so that a record cannot take another clock's line for them
    if result["tightest"]:
        tightest = result["tightest"]
        lines.append("  smallest margin over uncertainty %.3f ns on %s: %s"
                     % (margin(tightest), tightest.clock, describe(tightest)))
    same = [entry["worst"] for entry in clocks.values() if entry["worst"]]
    if same:
        worst = min(same, key=lambda figures: (figures.slack, figures.clock))
        lines.append("  worst slack on %s: %s" % (worst.clock, describe(worst)))
    for clock, entry in sorted(clocks.items()):
        text = "  %-16s %7d endpoints" % (clock, entry["endpoints"])
        if entry["worst"]:
            text += "  worst slack %6.3f ns at %s" % (entry["worst"].slack, entry["worst"].endpoint)
        if entry["crossing_worst"]:
            text += "  from another source %d, worst %.3f ns" % (entry["crossings"], entry["crossing_worst"].slack)
        lines.append(text + "  violations %d  below uncertainty %d" % (entry["violations"], entry["below"]))
    for figures in result["below"][:10]:
        lines.append("  margin below uncertainty on %s: %s" % (figures.clock, describe(figures)))
    if len(result["below"]) > 10:
        lines.append("  and %d more endpoints with a margin below their uncertainty" % (len(result["below"]) - 10))
    if result["crossings"]:
        worst = min(result["crossings"], key=lambda figures: figures.slack)
        lines.append("  launched from another clock source: %d endpoints, compared as if both sources switched "
                     "together, worst %.3f ns at %s from %s" % (len(result["crossings"]), worst.slack,
                                                                worst.endpoint, worst.driver))
    if result["through_logic"]:
        lines.append("  launched through logic: %d endpoints, against every register behind the logic"
                     % result["through_logic"])
    if result["unknown_launch"]:
        lines.append("  no register behind the logic: %d endpoints, against every pin of the launching clock"
                     % result["unknown_launch"])
    for reason, count in sorted(result["waived"].items()):
        lines.append("  not checked: %d endpoints, %s" % (count, reason))
    if result["unclocked"]:
        lines.append("  not checked: %d endpoints on output pads, covered by the I/O budgets" % result["unclocked"])
    if result["from_pads"]:
        lines.append("  not checked: %d input registers fed from their pads, covered by the I/O budgets"
                     % result["from_pads"])
    for fault in faults[:20]:
        lines.append("  " + fault)
    if len(faults) > 20:
        lines.append("  and %d more faults" % (len(faults) - 20))

    violations = sum(entry["violations"] for entry in clocks.values())
    if faults:
        verdict = "not checked"
    elif violations:
        verdict = "not met"
    elif result["below"]:
        verdict = "not shown, %d endpoints with a margin below their uncertainty" % len(result["below"])
    else:
        verdict = "met"
    lines.append("  hold: %s" % verdict)
    return lines, verdict == "met"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folder")
    parser.add_argument("seeds", nargs="+")
    parser.add_argument("--database")
    args = parser.parse_args()
    try:
        database = find_database(args.database)
    except CheckError as error:
        sys.exit("hold_check: %s" % error)
    summary = []
    met = {}
    for seed in args.seeds:
        lines, met[seed] = seed_lines(args.folder, seed, database)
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
