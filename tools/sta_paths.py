#!/usr/bin/env python3
"""Setup paths of one clock of a routed design, from the SDF that nextpnr writes.

nextpnr's report gives one critical path per pair of clocks. This tool reads the
SDF of a routed design (nextpnr-ecp5 ... --json routed.json --run noop.py --sdf F),
takes the largest of each delay triple, and finds for every endpoint of the
named clock its latest arrival from a register or block RAM of that clock. It
prints the endpoints whose arrival plus setup exceeds the given budget, grouped
by the hierarchy of the endpoint, with the worst path of each group and the
placement of each cell on it (from the routed JSON).

Clock insertion delays are left out (launch and capture clock taken as equal), as
in nextpnr's own figures for this device.
"""
import argparse
import collections
import json
import re
import sys

TRIPLE = re.compile(r"\((-?\d+):(-?\d+):(-?\d+)\)")
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK"}


def unescape(name):
    return name.replace("\\", "")


def largest(text):
    values = [int(m.group(3)) for m in TRIPLE.finditer(text)]
    if not values:
        raise SystemExit(f"sta_paths: no delay triple in {text!r}")
    return max(values)


def split_pin(text):
    name, _, pin = text.rpartition("/")
    return unescape(name), pin


def parse_sdf(path):
    nets = collections.defaultdict(list)      # (cell, pin) -> [(cell, pin, delay)] fan-in of a pin
    arcs = collections.defaultdict(list)      # (cell, out) -> [(in, delay)]
    launches = {}                             # (cell, out) -> (clock pin, clock to out)
    setups = {}                               # (cell, pin) -> (clock pin, setup)
    cell = None
    with open(path) as handle:
        for line in handle:
            s = line.strip()
            if s.startswith("(INSTANCE"):
                cell = unescape(s[len("(INSTANCE"):-1].strip())
            elif s.startswith("(INTERCONNECT"):
                body = s[len("(INTERCONNECT"):].strip()
                parts = body.split(" ", 2)
                src, dst = split_pin(parts[0]), split_pin(parts[1])
                nets[dst].append((src, largest(parts[2])))
            elif s.startswith("(IOPATH"):
                parts = s[len("(IOPATH"):].strip()
                if parts.startswith("("):
                    edge, rest = parts.split(")", 1)
                    inp = edge.split()[1]
                    rest = rest.strip()
                else:
                    inp, rest = parts.split(" ", 1)
                out, rest = rest.split(" ", 1)
                delay = largest(rest)
                # the SDF gives the second half of a carry slice the slice's own carry delays; nextpnr's
                # analysis takes the carry through it as free and its sum output 35 ps sooner
                if cell.endswith("$CCU2_COMB1") and inp == "FCI":
                    delay = 0 if out == "FCO" else delay - 35
                if inp in CLOCK_PINS:
                    launches[(cell, out)] = (inp, delay)
                else:
                    arcs[(cell, out)].append((inp, delay))
            elif s.startswith("(SETUPHOLD"):
                m = re.match(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) (.*)\)$", s)
                if not m:
                    raise SystemExit(f"sta_paths: unparsed line {s!r}")
                pin, clock_pin, rest = m.group(1), m.group(2), m.group(3)
                triples = [int(t.group(3)) for t in TRIPLE.finditer(rest)]
                # SDF order: setup, then hold
                setups[(cell, pin)] = (clock_pin, triples[0])
    return nets, arcs, launches, setups


def clock_of(nets):
    """Cells whose clock pin is driven by the named global network."""
    clocked = {}
    for (cell, pin), sources in nets.items():
        if pin in CLOCK_PINS:
            for (src_cell, _src_pin), _d in sources:
                clocked[(cell, pin)] = src_cell
    return clocked


def load_placement(path):
    with open(path) as handle:
        design = json.load(handle)
    top = next(iter(m for m in design["modules"].values() if m.get("cells")))
    bits = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            bits.setdefault(bit, set()).add(name)
    where = {}
    for name, c in top["cells"].items():
        bel = c.get("attributes", {}).get("NEXTPNR_BEL", "")
        m = re.match(r"X(\d+)/Y(\d+)", bel)
        if m:
            where[name] = (int(m.group(1)), int(m.group(2)))
    return top, bits, where


def analyse(clock, budget, nets, arcs, launches, setups, clocked, top, bits):
    """Arrival plus setup of every endpoint of the clock, worst first, and the arrival table."""
    # the clock buffer is found by the net it drives; its cell name need not match the net
    clock_cells = [name for name, c in top["cells"].items()
                   if c["type"] == "DCCA" and c["connections"].get("CLKO")
                   and "$glbnet$" + clock in bits.get(c["connections"]["CLKO"][0], ())]
    if len(clock_cells) != 1:
        raise SystemExit(f"sta_paths: {len(clock_cells)} clock buffers drive $glbnet${clock}")
    on_clock = {cell for (cell, pin), drv in clocked.items() if drv in clock_cells}

    memo = {}

    def arrival(node):
        """Latest arrival (ps) at a pin from a launch of the clock, with the previous pin on the path."""
        if node in memo:
            return memo[node]
        memo[node] = (None, None)   # loop guard
        best = (None, None)
        cell, pin = node
        if node in launches:
            clock_pin, delay = launches[node]
            if cell in on_clock:
                best = (delay, ("launch", clock_pin))
        for src_pin, delay in arcs.get(node, ()):
            a, _ = arrival((cell, src_pin))
            if a is not None and (best[0] is None or a + delay > best[0]):
                best = (a + delay, (cell, src_pin))
        for src, delay in nets.get(node, ()):
            a, _ = arrival(src)
            if a is not None and (best[0] is None or a + delay > best[0]):
                best = (a + delay, src)
        memo[node] = best
        return best

    results = []
    for (cell, pin), (clock_pin, setup) in setups.items():
        if cell not in on_clock:
            continue
        a, _ = arrival((cell, pin))
        if a is None:
            continue
        results.append((a + setup, cell, pin))
    if not results:
        raise SystemExit(f"sta_paths: no timed endpoint on {clock}")
    results.sort(reverse=True)
    return results, memo


def trace(memo, node):
    path = []
    while node is not None and node[0] != "launch":
        a, prev = memo.get(node, (None, None))
        path.append((node, a))
        node = prev
    return list(reversed(path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("routed", help="routed JSON, for the cell placement")
    parser.add_argument("--clock", action="append", required=True,
                        help="NAME:PERIOD_NS, a clock and its period; may be repeated")
    parser.add_argument("--margin", type=float, default=0.0, help="ns, also list endpoints this close to the period")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels of a group")
    parser.add_argument("--hop", type=float, default=0.7, help="ns, print the path steps longer than this")
    parser.add_argument("--json-out")
    args = parser.parse_args()

    nets, arcs, launches, setups = parse_sdf(args.sdf)
    if not nets or not launches or not setups:
        raise SystemExit("sta_paths: the SDF holds no interconnect, clock-to-output or setup entries")
    clocked = clock_of(nets)
    top, bits, where = load_placement(args.routed)
    sys.setrecursionlimit(1_000_000)

    def group(name):
        return ".".join(name.split(".")[:args.depth])

    failed = []
    summary = []
    for item in args.clock:
        clock, _, period = item.partition(":")
        if not period:
            parser.error(f"--clock {item}: give NAME:PERIOD_NS")
        budget = float(period) * 1000
        results, memo = analyse(clock, budget, nets, arcs, launches, setups, clocked, top, bits)
        limit = budget - args.margin * 1000
        over = [r for r in results if r[0] > limit]
        worst = results[0][0]
        verdict = "met" if worst <= budget else "MISSED"
        if worst > budget:
            failed.append(clock)
        print(f"{clock}: {len(results)} endpoints, worst {worst / 1000:.2f} ns ({1e6 / worst:.2f} MHz) against "
              f"{budget / 1000:.2f} ns, {verdict}; {len(over)} over {limit / 1000:.2f} ns")
        groups = collections.OrderedDict()
        for total, cell, pin in over:
            groups.setdefault(group(cell), []).append((total, cell, pin))
        out = []
        for name, items in groups.items():
            total, cell, pin = items[0]
            cells = []
            for (c, p), a in trace(memo, (cell, pin)):
                if not cells or cells[-1][0] != c:
                    cells.append((c, p, a))
            print(f"\n{name}: {len(items)} endpoints, worst {total / 1000:.2f} ns at {cell}.{pin}")
            # the start, the end and every step that takes more than the hop threshold
            previous = 0
            for i, (c, p, a) in enumerate(cells):
                if i in (0, len(cells) - 1) or a - previous > args.hop * 1000:
                    x, y = where.get(c, ("?", "?"))
                    print(f"   {a / 1000:6.2f} (+{(a - previous) / 1000:4.2f})  ({x},{y})  {c}.{p}")
                previous = a
            out.append({"group": name, "endpoints": len(items), "worst": total / 1000,
                        "path": [[c, p, a / 1000, where.get(c)] for c, p, a in cells]})
        print()
        summary.append({"clock": clock, "period": budget / 1000, "endpoints": len(results), "over": len(over),
                        "worst": worst / 1000, "verdict": verdict, "groups": out})
    if args.json_out:
        with open(args.json_out, "w") as handle:
            json.dump(summary, handle, indent=1)
    if failed:
        print(f"sta_paths: setup missed on {', '.join(failed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
