#!/usr/bin/env python3
import argparse
import difflib
import math
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from ddor_model import fit, pfb, tables  # noqa: E402

OUTPUT = ROOT / "rtl" / "ddor_tables_pkg.sv"
# a table value this close to x.5 would depend on the rounding of the float library
TIE_MARGIN = 1e-6


def literal(value, width):
    text = f"{width}'sd{abs(value)}"
    return f"-{text}" if value < 0 else text


# Icarus cannot hold packed or unpacked array parameters, so every table is a
# function with a case statement, which all three tools read and yosys maps to a ROM.
def table_function(name, width, values, signed=True):
    index_width = max(1, (len(values) - 1).bit_length())
    kind = "logic signed" if signed else "logic"
    lines = [
        f"  function automatic {kind} [{width - 1}:0] {name}(input logic [{index_width - 1}:0] index);",
        "    case (index)",
    ]
    for index, value in enumerate(values):
        text = literal(value, width) if signed else f"{width}'d{value}"
        lines.append(f"      {index_width}'d{index}: return {text};")
    if len(values) < 1 << index_width:
        lines.append(f"      default: return {width}'{'s' if signed else ''}d0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    return lines


# The local filter bank fills six ROM copies from this table in an initial loop. A flat
# vector keeps that loop to slicing, where calls into PFB_COEFFS cost Yosys about 16 s a copy.
def partial_sum_vector(name, coefficients, points, groups=4, width=18):
    rows = []
    for p in range(points):
        sums = [sum(coefficients[points * q + p] for q in range(groups) if t >> q & 1) for t in range(1 << groups)]
        check_range(f"{name} row {p}", width, sums)
        mask = (1 << width) - 1
        rows.append(", ".join(f"{width}'h{v & mask:05x}" for v in reversed(sums)))
    total = width * points << groups
    # every unit reads this package, and only the local filter bank uses the table
    return ["  /* verilator lint_off UNUSEDPARAM */", f"  localparam logic [{total - 1}:0] {name} = {{"] + \
        [f"    {row}," for row in reversed(rows[1:])] + [f"    {rows[0]}", "  };", "  /* verilator lint_on UNUSEDPARAM */"]


def check_range(name, width, values):
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    bad = [v for v in values if not low <= v <= high]
    if bad:
        raise SystemExit(f"{name}: {bad[0]} does not fit {width} bits signed")


# limits of the filter-bank prototype
EFFICIENCY_LIMIT = 0.980
REJECTION_LIMIT_DB = 50.0


def prototype_faults(coefficients, taps):
    efficiency, at_one, beyond = pfb.prototype_figures(coefficients, taps)
    faults = []
    if not efficiency >= EFFICIENCY_LIMIT:
        faults.append(f"prototype efficiency {efficiency:.4f} below {EFFICIENCY_LIMIT}")
    if not at_one >= REJECTION_LIMIT_DB:
        faults.append(f"prototype rejection {at_one:.1f} dB at one bin below {REJECTION_LIMIT_DB} dB")
    if not beyond >= REJECTION_LIMIT_DB:
        faults.append(f"prototype rejection {beyond:.1f} dB beyond 1.5 bins below {REJECTION_LIMIT_DB} dB")
    return faults, (efficiency, at_one, beyond)


# fit bin weights by |kk|, from the definition of the specification's fit step 1
WEIGHT_ETA = 0.88115
WEIGHT_LARGEST = 255
WEIGHT_FLAT_BINS = 8
WEIGHT_FLAT_RANGE = (181, 197)
BIN_HZ = 62.5e3
ACCUMULATOR_BITS = 40
SUM_BOUND_BITS = 54


def cic_power(f):
    x = math.pi * f / 80e6
    if abs(math.sin(x)) < 1e-12:
        return 10.0 ** 10
    return (math.sin(10 * x) / math.sin(x)) ** 10


def exact_weights():
    """x(kk) = a(kk) / Pq(kk) for every signed bin kk from -64 to 63."""
    bins = range(-64, 64)
    zones = {kk: sum(cic_power(kk * BIN_HZ + 8e6 * m) for m in range(10)) for kk in bins}
    share = {kk: cic_power(kk * BIN_HZ) / zones[kk] for kk in bins}
    droop = {}
    for kk in bins:
        re = sum(h * math.cos(2 * math.pi * kk * j / 128) for j, h in enumerate(tables.DROOP_TAPS))
        im = sum(h * math.sin(2 * math.pi * kk * j / 128) for j, h in enumerate(tables.DROOP_TAPS))
        droop[kk] = (re * re + im * im) * zones[kk] / cic_power(0.0)
    mean = sum(droop.values()) / len(droop)
    return {kk: share[kk] / (WEIGHT_ETA * droop[kk] / mean + 1 - WEIGHT_ETA) for kk in bins}


def weight_table():
    """W by |kk| from 0 to 64, the largest of x scaled to 255."""
    exact = exact_weights()
    largest = max(exact.values())
    return [tables.round_half_away(WEIGHT_LARGEST * exact[-m] / largest) for m in range(65)]


def weight_faults(table):
    faults = []
    if len(table) != 65:
        faults.append(f"weight table has {len(table)} entries, not 65")
        return faults
    if max(table) != WEIGHT_LARGEST or min(table) < 0:
        faults.append(f"weights span {min(table)} to {max(table)}, the largest must be {WEIGHT_LARGEST}")
    low, high = WEIGHT_FLAT_RANGE
    flat = table[:WEIGHT_FLAT_BINS + 1]
    if not all(low <= w <= high for w in flat):
        faults.append(f"weights of |kk| up to {WEIGHT_FLAT_BINS} are {min(flat)} to {max(flat)}, not within {low} to {high}")

    # channel sums of 128 bins at the largest accumulator words, against the fit's widths
    per_bin = [table[abs(kk)] for kk in range(-64, 64)]
    total = sum(per_bin) << (ACCUMULATOR_BITS - 1)
    if total >= 1 << SUM_BOUND_BITS:
        faults.append(f"V reaches 2^{math.log2(total):.2f}, beyond 2^{SUM_BOUND_BITS}")
    if sum(per_bin) >= 1 << 15 or sum(w * w for w in per_bin) >= 1 << 23:
        faults.append("weight sums do not fit the tap's 15-bit w and 23-bit n")
    if sum(w * abs(kk) for w, kk in zip(per_bin, range(-64, 64))) >= 1 << 21:
        faults.append("centroid sum does not fit the tap's 22-bit m")
    return faults


def model_weight_table():
    by_magnitude = {}
    for k, weight in enumerate(fit.WEIGHTS):
        by_magnitude.setdefault(abs(int(pfb.signed_bin(k))), set()).add(weight)
    return [by_magnitude[m].pop() if len(by_magnitude[m]) == 1 else None for m in range(65)]


def render():
    faults, _ = prototype_faults(tables.PFB_COEFFS, tables.PFB_TAPS)
    weights = weight_table()
    faults += weight_faults(weights)
    if model_weight_table() != weights:
        faults.append("the model's fit weights differ from the table of the definition")
    if faults:
        raise SystemExit("\n".join(faults))

    exact = exact_weights()
    largest = max(exact.values())
    margin = tables.tie_distance(tables.exact_values() + [WEIGHT_LARGEST * x / largest for x in exact.values()])
    if margin < TIE_MARGIN:
        raise SystemExit(f"a table value lies {margin:.2e} from a rounding tie")

    groups = [
        ("SIN_TABLE", 16, tables.SIN_TABLE),
        ("ROT_COS", 8, tables.ROT_COS),
        ("ROT_SIN", 8, tables.ROT_SIN),
        ("FR_COS", 8, tables.FR_COS),
        ("FR_SIN", 8, tables.FR_SIN),
        ("FD_COS", 10, tables.FD_COS),
        ("FD_SIN", 10, tables.FD_SIN),
        ("DROOP_TAPS", 16, tables.DROOP_TAPS),
        ("PFB_COEFFS", 18, tables.PFB_COEFFS),
    ]
    for size in tables.TWIDDLE_SIZES:
        pairs = [tables.twiddle(size, e) for e in range(tables.twiddle_count(size))]
        groups.append((f"TWIDDLE{size}_WR", 18, tuple(p[0] for p in pairs)))
        groups.append((f"TWIDDLE{size}_WI", 18, tuple(p[1] for p in pairs)))

    lines = [
        "// generated by tools/gen_rtl_tables.py from model/ddor_model/tables.py, do not edit",
        "package ddor_tables_pkg;",
    ]
    for name, width, values in groups:
        check_range(name, width, values)
        lines.append("")
        lines.extend(table_function(name, width, values))
    lines.append("")
    lines.extend(table_function("FIT_WEIGHT", 8, weights, signed=False))
    lines.append("")
    lines.extend(partial_sum_vector("PFB_PARTIAL_SUMS", tables.PFB_COEFFS, pfb.POINTS))
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="write rtl/ddor_tables_pkg.sv from the model tables")
    parser.add_argument("--check", action="store_true", help="fail if the committed package differs")
    parser.add_argument("--output", type=Path, default=OUTPUT)
    args = parser.parse_args()

    text = render()
    if not args.check:
        args.output.write_text(text)
        return 0

    if not args.output.is_file():
        print(f"missing {args.output}", file=sys.stderr)
        return 1
    with tempfile.NamedTemporaryFile("w", suffix=".sv", delete=False) as scratch:
        scratch.write(text)
    fresh = Path(scratch.name).read_text()
    Path(scratch.name).unlink()
    committed = args.output.read_text()
    if fresh != committed:
        diff = difflib.unified_diff(committed.splitlines(), fresh.splitlines(),
                                    str(args.output), "regenerated", lineterm="", n=1)
        print("\n".join(list(diff)[:40]), file=sys.stderr)
        print(f"{args.output} differs from the generator output", file=sys.stderr)
        return 1
    _, figures = prototype_faults(tables.PFB_COEFFS, tables.PFB_TAPS)
    weights = weight_table()
    print(f"fit weights: {min(weights)} to {max(weights)}, {weights[0]} at kk = 0")
    print("filter-bank prototype: efficiency {:.4f}, {:.1f} dB at one bin, {:.1f} dB beyond 1.5 bins".format(*figures))
    print(f"{args.output.relative_to(ROOT)} matches the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
