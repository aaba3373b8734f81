import json
import sys
from pathlib import Path


def read_seed(out, unit, seed):
    status_path = out / f"{unit}.{seed}.status"
    report_path = out / f"{unit}.{seed}.report.json"
    if not status_path.exists() or not report_path.exists():
        return None
    return int(status_path.read_text().split()[0]), json.loads(report_path.read_text())


def worst_path(report, clock):
    for path in report.get("critical_paths", []):
        if path.get("to", "").split()[-1:] != [clock] or not path.get("path"):
            continue
        steps = path["path"]
        logic = sum(step["delay"] for step in steps if step["type"] != "routing")
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        return "%s -> %s (logic %.2f ns, routing %.2f ns)" % (
            steps[0]["from"]["cell"], steps[-1]["to"]["cell"], logic, routing)
    return "no path reported"


out = Path(sys.argv[1])
seeds = sys.argv[2].split()
failed = False
paths = []
print(f"{'unit':16} {'clock':10} {'target':>7} " + " ".join(f"{'seed ' + s:>9}" for s in seeds)
      + f" {'met':>5} {'COMB':>6} {'DP16KD':>6}")
for entry in sys.argv[3:]:
    unit, clocks = entry.split(":")
    results = {seed: read_seed(out, unit, seed) for seed in seeds}
    cells = next((r[1]["utilization"] for r in results.values() if r), {})
    for clock in clocks.split(","):
        net, target = clock.split("=")
        row = []
        met = 0
        worst = None
        for seed in seeds:
            result = results[seed]
            achieved = result[1].get("fmax", {}).get(net, {}).get("achieved") if result else None
            row.append(f"{achieved:9.1f}" if achieved is not None else f"{'missing':>9}")
            if achieved is None:
                continue
            met += achieved >= float(target)
            if worst is None or achieved < worst[0]:
                worst = (achieved, seed, result[1])
        if worst:
            paths.append(f"{unit} {net} seed {worst[1]}: {worst_path(worst[2], net)}")
        lut = cells.get("TRELLIS_COMB", {}).get("used", 0)
        bram = cells.get("DP16KD", {}).get("used", 0)
        print(f"{unit:16} {net:10} {float(target):7.1f} {' '.join(row)} {met:>2}/{len(seeds)} {lut:6} {bram:6}")
        # every seed must meet, because the full design does not choose its seed for one unit
        if met != len(seeds):
            failed = True
    # a seed that met every clock must also have ended cleanly
    for seed, result in results.items():
        if result and result[0] != 0 and all(
                result[1].get("fmax", {}).get(c.split("=")[0], {}).get("achieved", 0) >= float(c.split("=")[1])
                for c in clocks.split(",")):
            print(f"{unit} seed {seed}: nextpnr exit {result[0]} with every clock met")
            failed = True
print()
print("\n".join(paths))
sys.exit(1 if failed else 0)
