#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

CELLS = ("LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_utilization.py HIERARCHY_STAT")
    text = open(sys.argv[1]).read()
    units = defaultdict(lambda: defaultdict(int))
    blocks = re.split(r"^=== (.+?) ===$", text, flags=re.M)
    found = 0
    for name, body in zip(blocks[1::2], blocks[2::2]):
        if "$ddor_top." not in name:
            if name.strip() == "ddor_top":
                unit = "(top level)"
            else:
                continue
        else:
            path = name.split("$ddor_top.", 1)[1]
            parts = path.split(".")
            # engines and correlator of a band apart
            unit = ".".join(parts[:2]) if parts[0].startswith("back[") and len(parts) > 1 else parts[0]
            if re.fullmatch(r"(proc_reset_copy\[\d+\]|\w+_reset|beat_\w+|monitor\[\d\])", unit):
                unit = "resets, heartbeats, clock monitors"
        local = re.split(r"^\s+\d+ submodules$", body, flags=re.M)[0]
        for match in re.finditer(r"^\s+(\d+)\s+\$?(\w+)\s*$", local, re.M):
            if match.group(2) in CELLS:
                units[unit][match.group(2)] += int(match.group(1))
                found += 1
    if not found:
        sys.exit("unit_utilization: no cell counts in %s" % sys.argv[1])
    print("| Instance | LUT4 + 2 x CCU2C | FF | LUT RAM | DP16KD | MULT18X18D |")
    print("|---|---|---|---|---|---|")
    total = defaultdict(int)
    for unit in sorted(units, key=lambda u: -(units[u]["LUT4"] + 2 * units[u]["CCU2C"])):
        c = units[unit]
        luts = c["LUT4"] + 2 * c["CCU2C"]
        for key in CELLS:
            total[key] += c[key]
        print(f"| {unit} | {luts:,} | {c['TRELLIS_FF']:,} | {c['TRELLIS_DPR16X4']:,} | {c['DP16KD']} | {c['MULT18X18D']} |")
    print(f"| total | {total['LUT4'] + 2 * total['CCU2C']:,} | {total['TRELLIS_FF']:,} | {total['TRELLIS_DPR16X4']:,} "
          f"| {total['DP16KD']} | {total['MULT18X18D']} |")


if __name__ == "__main__":
    main()
