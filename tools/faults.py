#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "faults", "table.csv")
FIELDS = ["id", "file", "anchor", "occurrence", "operator", "original", "replacement", "check", "status", "note"]

# fixed operator list: (name, pattern, replacement function, file kinds)
OPERATORS = [
    ("arith_swap", r"(?<=[\w\)\]]) \+ (?=[\w\(])", lambda m: " - ", "rtl"),
    ("arith_swap", r"(?<=[\w\)\]]) - (?=[\w\(])", lambda m: " + ", "rtl"),
    ("relation_flip", r"==", lambda m: "!=", "rtl"),
    ("relation_flip", r"!=", lambda m: "==", "rtl"),
    ("bound_shift", r"(?<![<>=!])<(?![<=])", lambda m: "<=", "rtl"),
    ("bound_shift", r"(?<![<>=])>=", lambda m: ">", "rtl"),
    ("logic_swap", r"&&", lambda m: "||", "rtl"),
    ("logic_swap", r"\|\|", lambda m: "&&", "rtl"),
    ("constant_step", r"(?<![\w'.])(\d+)(?![\w'.])", lambda m: str(int(m.group(1)) + 1), "rtl"),
    ("invert_drop", r"~(?=[\w\(])", lambda m: "", "rtl"),
    ("site_move", r'SITE "([A-Z]+)(\d+)"', lambda m: 'SITE "%s%d"' % (m.group(1), int(m.group(2)) + 1), "lpf"),
    ("standard_swap", r"IO_TYPE=LVCMOS25", lambda m: "IO_TYPE=LVCMOS33", "lpf"),
    ("frequency_step", r"FREQUENCY (PORT|NET) (\S+) ([\d.]+) MHZ", lambda m: "FREQUENCY %s %s %g MHZ" % (m.group(1), m.group(2), float(m.group(3)) * 0.9), "lpf"),
    ("speed_swap", r"--speed 8", lambda m: "--speed 6", "flow"),
    ("option_add", r"--lpf (\S+)", lambda m: "--lpf %s --timing-allow-fail" % m.group(1), "flow"),
]

CHECKS = [
    ("rtl/frontend/", "bash tb/frontend/run.sh"),
    ("rtl/io/adc", "bash tb/frontend/run.sh"),
    ("rtl/sram/", "bash tb/sram/run.sh"),
    ("rtl/io/sram", "bash tb/sram/run.sh"),
    ("rtl/pfb/", "bash tb/pfb/run.sh"),
    ("rtl/corr/", "bash tb/corr/run.sh"),
    ("rtl/eth/", "bash tb/eth/run.sh"),
    ("rtl/vdif/", "bash tb/vdif/run.sh"),
    ("rtl/feeder/", "bash tb/feeder/run.sh"),
    ("rtl/control/", "bash tb/control/run.sh"),
    ("rtl/top/timebase", "bash tb/timebase/run.sh"),
    ("rtl/top/period_marker", "bash tb/timebase/run.sh"),
    ("rtl/fit/", "bash tb/fit/run.sh"),
    ("rtl/top/", "bash tb/top/run.sh"),
    ("rtl/ddor_top", "bash tb/top/run.sh"),
    ("constraints/", "python3 tools/pincheck.py constraints/ddor.lpf constraints/pin_table.csv"),
    ("Makefile", "python3 tools/flowcheck.py"),
    ("flow/", "python3 tools/flowcheck.py"),
]


def kind_of(path):
    if path.endswith(".lpf"):
        return "lpf"
    if path == "Makefile" or path.startswith("flow/"):
        return "flow"
    if path.endswith(".sv"):
        return "rtl"
    return None


def check_for(path):
    for prefix, command in CHECKS:
        if path.startswith(prefix):
            return command
    return None


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def code_part(line, kind):
    if kind == "rtl":
        return line.split("//")[0]
    if kind == "lpf":
        return line.split("#")[0]
    return line


def candidates(path, kind):
    with open(os.path.join(ROOT, path)) as handle:
        lines = handle.read().split("\n")
    found = []
    for number, line in enumerate(lines):
        code = code_part(line, kind)
        if not code.strip():
            continue
        if kind == "rtl" and re.match(r"\s*(module|import|parameter|localparam|input|output|logic|`)", code):
            continue
        for name, pattern, _, operator_kind in OPERATORS:
            if operator_kind != kind:
                continue
            match = re.search(pattern, code)
            if match:
                found.append((number, line, name, pattern))
    return lines, found


def tracked_files():
    output = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout
    return [path for path in output.split()
            if kind_of(path) and check_for(path) and os.path.exists(os.path.join(ROOT, check_for(path).split()[1]))]


def draw(count, kinds, seed, only_file=None, only_line=None):
    rows = read_table()
    taken = {(row["file"], row["anchor"]) for row in rows}
    seed = seed * 1000 + len(rows)
    generator = random.Random(seed)
    files = [path for path in tracked_files() if kind_of(path) in kinds and only_file in (None, path)]
    if not files:
        sys.exit("faults: no file of kind %s to draw from" % ",".join(kinds))
    added = 0
    attempts = 0
    while added < count and attempts < 1000:
        attempts += 1
        path = generator.choice(files)
        lines, found = candidates(path, kind_of(path))
        found = [entry for entry in found if only_line is None or only_line in entry[1]]
        if not found:
            continue
        number, line, name, pattern = generator.choice(found)
        anchor = line.strip()
        if (path, anchor) in taken:
            continue
        occurrence = sum(1 for other in lines[:number] if other.strip() == anchor)
        operator = [entry for entry in OPERATORS if entry[0] == name and entry[1] == pattern][0]
        code = code_part(line, kind_of(path))
        match = re.search(pattern, code)
        original = match.group(0)
        replacement = operator[2](match)
        rows.append({
            "id": "F%02d" % (len(rows) + 1),
            "file": path,
            "anchor": anchor,
            "occurrence": str(occurrence),
            "operator": name,
            "original": original,
            "replacement": replacement,
            "check": check_for(path),
            "status": "drawn",
            "note": "",
        })
        taken.add((path, anchor))
        added += 1
    write_table(rows)
    print("faults: drew %d, table holds %d" % (added, len(rows)))


def apply(row, tree):
    path = os.path.join(tree, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    seen = -1
    for number, line in enumerate(lines):
        if line.strip() == row["anchor"]:
            seen += 1
            if seen == int(row["occurrence"]):
                kind = kind_of(row["file"])
                code = code_part(line, kind)
                position = code.find(row["original"])
                if position < 0:
                    break
                lines[number] = line[:position] + row["replacement"] + line[position + len(row["original"]):]
                with open(path, "w") as handle:
                    handle.write("\n".join(lines))
                return
    raise RuntimeError("fault %s: anchor not found in %s; update the row to follow the line" % (row["id"], row["file"]))


def copy_tree(tree):
    if os.path.exists(tree):
        shutil.rmtree(tree)
    output = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout
    for path in output.split():
        source = os.path.join(ROOT, path)
        target = os.path.join(tree, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)


def execute(command, tree, timeout):
    env = dict(os.environ, BUILD=os.path.join(tree, "build"))
    env["PATH"] = os.path.dirname(sys.executable) + os.pathsep + env.get("PATH", "")
    start = time.time()
    try:
        result = subprocess.run(command, shell=True, cwd=tree, env=env, capture_output=True, text=True, timeout=timeout)
        lines = (result.stdout + result.stderr).strip().split("\n")
        return result.returncode, lines[-1] if lines else "", time.time() - start
    except subprocess.TimeoutExpired:
        return None, "timed out after %d s" % timeout, time.time() - start


def run(selected, timeout):
    rows = read_table()
    if not rows:
        sys.exit("faults: the table is empty")
    # a chosen row plants a fault that no operator of the draw produces, for a check written against it
    planted = ("drawn", "chosen")
    active = [row for row in rows if (not selected or row["id"] in selected) and row["status"] in planted]
    for row in rows:
        if row["status"] not in planted:
            print("%s %s: %s (%s)" % (row["id"], row["file"], row["status"], row["note"]))
    kinds = {kind_of(row["file"]) for row in active}
    if not selected and (len(active) < 3 or not ({"lpf", "flow"} & kinds)):
        sys.exit("faults: at least three faults are needed, one of them in constraints or flow settings")
    build = os.path.join(ROOT, "build", "faults")

    # every check must pass on the unchanged tree, or a failure would prove nothing
    commands = sorted({row["check"] for row in active})
    for command in commands:
        script = command.split()[1]
        if not os.path.exists(os.path.join(ROOT, script)):
            sys.exit("faults: check script %s does not exist" % script)
    jobs = {}
    for index, command in enumerate(commands):
        tree = os.path.join(build, "baseline_%d" % index)
        copy_tree(tree)
        jobs[("baseline", command)] = tree
    for row in active:
        tree = os.path.join(build, row["id"])
        copy_tree(tree)
        apply(row, tree)
        jobs[("fault", row["id"])] = tree
    results = {}
    workers = min(len(jobs), max(1, (os.cpu_count() or 2) // 2))
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = {}
        for key, tree in jobs.items():
            command = key[1] if key[0] == "baseline" else [row for row in active if row["id"] == key[1]][0]["check"]
            futures[pool.submit(execute, command, tree, timeout)] = key
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()
    failed = False
    for command in commands:
        code, detail, seconds = results[("baseline", command)]
        if code != 0:
            print("baseline '%s' FAILS without a fault in %.0f s (%s)" % (command, seconds, detail))
            failed = True
        else:
            print("baseline '%s' passes in %.0f s" % (command, seconds))
    missed = []
    for row in active:
        code, detail, seconds = results[("fault", row["id"])]
        caught = code is not None and code != 0
        print("%s %s:%s %s '%s' -> '%s': %s in %.0f s (%s)" % (
            row["id"], row["file"], row["occurrence"], row["operator"], row["original"], row["replacement"],
            "caught" if caught else "MISSED", seconds, detail))
        if not caught:
            missed.append(row["id"])
    if failed:
        sys.exit("faults: a check fails on the unchanged tree")
    if missed:
        sys.exit("faults: not caught: %s" % " ".join(missed))
    print("faults: every planted fault was caught")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--kind", action="append", choices=["rtl", "lpf", "flow"], required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    # a draw aimed at one file, or at the lines of a file that contain a text
    draw_parser.add_argument("--file")
    draw_parser.add_argument("--line")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("ids", nargs="*")
    run_parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments.count, arguments.kind, arguments.seed, arguments.file, arguments.line)
    else:
        run(arguments.ids, arguments.timeout)


if __name__ == "__main__":
    main()
