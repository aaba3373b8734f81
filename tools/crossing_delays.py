#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

PERIOD_NS = {
    "proc_clk": 12.5,
    "sram_clock": 10.0,
    "eth_tx_clk": 8.0,
    "eth0_rxc": 8.0,
    "eth1_rxc": 8.0,
    "adc0_dco": 12.5,
    "adc1_dco": 12.5,
    "ref_clk_10m": 100.0,
}

# routed clock names against the names of the crossing list
ALIASES = {
    "adc0_clk": "adc0_dco",
    "adc1_clk": "adc1_dco",
    "ref_por_clk": "ref_clk_10m",
}


class CheckError(Exception):
    pass


def clock_name(event):
    if event == "<async>":
        return None
    match = re.fullmatch(r"(posedge|negedge) (\S+)", event)
    if not match:
        raise CheckError(f"cannot read clock event '{event}'")
    name = match.group(2)
    name = name.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")
    name = ALIASES.get(name, name)
    if name not in PERIOD_NS:
        raise CheckError(f"clock '{name}' has no period")
    return name


def load_rows(path):
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows or "destination" not in rows[0]:
        raise CheckError(f"cannot read crossing list {path}")
    for row in rows:
        row["endpoints"] = []
        row["regex"] = pattern(row["destination"])
    return rows


def pattern(text):
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in text))


def find_row(rows, cell, source, destination):
    for row in rows:
        if row["source_clock"] == source and row["destination_clock"] == destination \
                and row["regex"].match(cell):
            return row
    return None


# packing renames the flops of a reset synchronizer after their output net, so a reset row
# matches any flop of its instance
def find_reset_row(rows, cell, source, destination):
    for row in rows:
        instance = row["destination"].rpartition(".")[0]
        if row["mechanism"] == "reset" and instance and cell.startswith(instance + ".") \
                and row["source_clock"] == source and row["destination_clock"] == destination:
            return row
    return None


def collect(report, rows):
    nets = report.get("detailed_net_timings")
    if not nets:
        raise CheckError("report has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    unmatched = []
    for net in nets:
        for endpoint in net.get("endpoints", []):
            if endpoint["event"] == net["event"]:
                continue
            source = clock_name(net["event"])
            destination = clock_name(endpoint["event"])
            if source is None or destination is None:
                continue
            delay = endpoint.get("delay")
            if not (isinstance(delay, list) and len(delay) == 2):
                raise CheckError(f"endpoint {endpoint['cell']} has no minimum and maximum arrival")
            row = find_row(rows, endpoint["cell"], source, destination) \
                or find_reset_row(rows, endpoint["cell"], source, destination)
            if row is None:
                unmatched.append(f"{net['driver']} ({source}) to {endpoint['cell']} ({destination})")
                continue
            row["endpoints"].append((endpoint["cell"], float(delay[0]), float(delay[1])))
    return unmatched


def judge(rows):
    results = []
    faults = []
    for row in rows:
        if row["mechanism"] == "reset":
            continue
        source, destination = row["source_clock"], row["destination_clock"]
        limit = min(PERIOD_NS[source], PERIOD_NS[destination])
        points = row["endpoints"]
        result = {"row": row, "bits": len(points), "limit": limit, "max": None, "skew": None}
        if points:
            result["max"] = max(p[2] for p in points)
            if result["max"] >= limit:
                faults.append(f"{row['destination']}: arrival {result['max']:.2f} ns not below {limit:.2f} ns")
            if row["mechanism"] == "gray":
                result["skew"] = max(p[2] for p in points) - min(p[1] for p in points)
                if result["skew"] >= limit:
                    faults.append(f"{row['destination']}: gray skew {result['skew']:.2f} ns not below "
                                  f"{limit:.2f} ns")
        elif row["mechanism"] == "gray":
            faults.append(f"{row['destination']}: gray pointer not found in the routed design")
        results.append(result)
    return results, faults


def main():
    parser = argparse.ArgumentParser(description="routed delay and gray-pointer skew of every listed crossing")
    parser.add_argument("report", type=Path, help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--crossings", type=Path, default=ROOT / "tools" / "cdc_crossings.csv")
    parser.add_argument("--table", type=Path, help="write the per-group figures as CSV")
    args = parser.parse_args()

    try:
        report = json.loads(args.report.read_text())
        rows = load_rows(args.crossings)
        unmatched = collect(report, rows)
        results, faults = judge(rows)
    except (OSError, ValueError, KeyError, CheckError) as error:
        print(f"crossing delays: {error}", file=sys.stderr)
        return 1

    faults += [f"unlisted routed crossing {text}" for text in unmatched]
    if args.table:
        with open(args.table, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["destination", "source_clock", "destination_clock", "mechanism", "bits",
                             "limit_ns", "max_arrival_ns", "gray_skew_ns"])
            for r in results:
                row = r["row"]
                writer.writerow([row["destination"], row["source_clock"], row["destination_clock"],
                                 row["mechanism"], r["bits"], f"{r['limit']:.2f}",
                                 "" if r["max"] is None else f"{r['max']:.3f}",
                                 "" if r["skew"] is None else f"{r['skew']:.3f}"])

    timed = [r for r in results if r["max"] is not None]
    gray = [r for r in timed if r["skew"] is not None]
    print(f"crossing delays: {len(timed)} groups routed, {len(gray)} gray pointers")
    if timed:
        worst = max(timed, key=lambda r: r["max"] / r["limit"])
        print(f"  largest arrival {worst['max']:.2f} ns of {worst['limit']:.2f} ({worst['row']['destination']})")
    if gray:
        worst = max(gray, key=lambda r: r["skew"] / r["limit"])
        print(f"  largest gray skew {worst['skew']:.2f} ns of {worst['limit']:.2f} ({worst['row']['destination']})")
    for fault in faults:
        print(f"  FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
