#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


def cells(stat_path):
    counts = {}
    for line in Path(stat_path).read_text().splitlines():
        match = re.match(r"\s+(\d+)\s+(LUT4|TRELLIS_FF|TRELLIS_DPR16X4|CCU2C|DP16KD)\s*$", line)
        if match:
            counts[match.group(2)] = int(match.group(1))
    if "LUT4" not in counts or "TRELLIS_FF" not in counts:
        raise ValueError("no LUT4 or TRELLIS_FF count in %s" % stat_path)
    return counts


def clocks(report):
    fmax = report.get("fmax", {})
    if not fmax:
        raise ValueError("no fmax section")
    return {name: entry["achieved"] for name, entry in fmax.items()}


def worst_path(report, clock):
    for path in report.get("critical_paths", []):
        steps = path.get("path", [])
        if path.get("to", "").split()[-1:] == [clock] and steps:
            logic = sum(step["delay"] for step in steps if step["type"] != "routing")
            routing = sum(step["delay"] for step in steps if step["type"] == "routing")
            return "%s -> %s (logic %.2f ns, routing %.2f ns)" % (
                steps[0]["from"]["cell"], steps[-1]["to"]["cell"], logic, routing)
    return "no path reported"


def main():
    parser = argparse.ArgumentParser(description="out-of-context timing summary")
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--seeds", nargs="+", required=True)
    parser.add_argument("folder")
    parser.add_argument("unit")
    args = parser.parse_args()
    folder = Path(args.folder)

    try:
        counts = cells(folder / ("%s.stat.txt" % args.unit))
    except (OSError, ValueError) as error:
        print("FAIL %s" % error)
        return 1
    print("%s: %s" % (args.unit, ", ".join("%s %d" % item for item in sorted(counts.items()))))

    met = 0
    paths = []
    print("| Seed | Clock | MHz | Result |")
    print("|---|---|---|---|")
    for seed in args.seeds:
        try:
            status = int((folder / ("%s.%s.status" % (args.unit, seed))).read_text())
            report = json.loads((folder / ("%s.%s.report.json" % (args.unit, seed))).read_text())
            achieved = clocks(report)
        except (OSError, ValueError, KeyError) as error:
            print("| %s | | | no result (%s) |" % (seed, error))
            continue
        ok = status == 0 and all(value >= args.target for value in achieved.values())
        met += ok
        for name, value in sorted(achieved.items()):
            print("| %s | %s | %.1f | %s |" % (seed, name, value, "met" if value >= args.target else "missed"))
            paths.append("seed %s %s: %s" % (seed, name, worst_path(report, name)))
    print("target %.0f MHz met on %d of %d seeds" % (args.target, met, len(args.seeds)))
    print("\n".join(paths))
    # every seed must meet, because the full design does not choose its seed for one unit
    return 0 if met == len(args.seeds) else 1


if __name__ == "__main__":
    sys.exit(main())
