#!/usr/bin/env python3
import argparse
import json
import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

from ddor_model import ethernet, regmap  # noqa: E402

HOST_MACS = (0x02_00_00_00_10_01, 0x02_00_00_00_10_02)
HOST_IPS = (0x0A_00_01_01, 0x0A_00_01_02)
COMMAND_PORT = 50001
DUMP_PORT = 50002
OPERATIONS_PER_DATAGRAM = 120

# ADC register that selects the alternating 0xA5A / 0x5A5 pattern in the ADC model
ADC_TEST_REGISTER = 0x0D
ADC_TEST_ON = 0x04
ALIGN_WAIT = 40_000

# PHY strap address, and the clock pad skew (MMD 2, register 8) that the image writes after reset:
# GTX_CLK field at its default of 15, RX_CLK field at 25
PHY_ADDRESS = 1
CLOCK_PAD_SKEW = 15 << 5 | 25
MDIO_WAIT = 3_000

# what the host must receive of a dump: any part of it, all of it, or a prefix of whole segments
DUMP_KINDS = {"optional": 0, "required": 1, "cut": 2}


def read_lines(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip() and not line.startswith("//")]


def read_bytes(path):
    with open(path) as handle:
        return bytes(int(line, 16) for line in handle if line.strip() and not line.startswith("//"))


def control_port(unit):
    return ethernet.Port(own_mac=HOST_MACS[unit], own_ip=HOST_IPS[unit], vdif_port=COMMAND_PORT,
                         peer_mac=regmap.BY_NAME["ctrl_mac"].reset, peer_ip=regmap.BY_NAME["ctrl_ip"].reset)


def command_frame(unit, sequence, operations):
    port = control_port(unit)
    payload = regmap.command(sequence, operations)
    udp = (COMMAND_PORT.to_bytes(2, "big") + regmap.BY_NAME["ctrl_port"].reset.to_bytes(2, "big")
           + (8 + len(payload)).to_bytes(2, "big") + bytes(2))
    body = (ethernet.mac_bytes(port.peer_mac) + ethernet.mac_bytes(port.own_mac)
            + ethernet.ETHERTYPE_IPV4.to_bytes(2, "big")
            + ethernet.ipv4_header(port, sequence, 8 + len(payload)) + udp + payload)
    if len(body) < 60:
        body += bytes(60 - len(body))
    return body + ethernet.fcs(body)


def register_writes(name, index, value, fft_per_second, per_channel):
    """Word writes of one host write. Files that name the fit bits per channel and give the segment
    start as one frame number have them folded into the registers."""
    if per_channel and name == "fit_enable":
        return [("fit_enable_bit", index, value)]
    if per_channel and name in ("fit_comb_enable", "fit_comb_offset"):
        return [(name, index, value)]
    if per_channel and name == "segment_start_frame":
        second, frame = divmod(value, fft_per_second)
        return [("write", address, data) for address, data in
                regmap.words("segment_start_second", index, second) + regmap.words("segment_start_frame", index, frame)]
    return [("write", address, data) for address, data in regmap.words(name, index, value)]


def fold(writes):
    """Turns the per-channel bits into whole register writes, placed where the first of them stood."""
    enable = None
    comb = {}
    out = []
    for item in writes:
        if item[0] == "fit_enable_bit":
            if enable is None:
                enable = [0]
                out.append(("fit_enable", enable))
            enable[0] |= (item[2] & 1) << item[1]
        elif item[0] in ("fit_comb_enable", "fit_comb_offset"):
            if item[1] not in comb:
                comb[item[1]] = [0]
                out.append(("fit_comb", item[1], comb[item[1]]))
            shift, mask = (4, 1) if item[0] == "fit_comb_enable" else (0, 15)
            comb[item[1]][0] |= (item[2] & mask) << shift
        else:
            out.append(item)
    result = []
    for item in out:
        if item[0] == "fit_enable":
            result += [("write", a, d) for a, d in regmap.words("fit_enable", 0, item[1][0])]
        elif item[0] == "fit_comb":
            result += [("write", a, d) for a, d in regmap.words("fit_comb", item[1], item[2][0])]
        else:
            result.append(item)
    return result


def session(unit):
    """Addresses of the host, written ahead of the start of every run."""
    writes = []
    for name, value in (("host_mac", HOST_MACS[unit]), ("host_ip", HOST_IPS[unit]), ("host_port", DUMP_PORT),
                        ("dump_enable", 1)):
        writes += [("write", a, d) for a, d in regmap.words(name, 0, value)]
    return writes


def alignment():
    """(operations, wait, check mask, check value) steps that align both ADCs on their test pattern."""
    spi = regmap.BY_NAME["adc_spi"]
    align = regmap.BY_NAME["adc_align"]
    status = regmap.BY_NAME["adc_align_status"]
    steps = [([("write", spi.word_address(b), ADC_TEST_REGISTER << 8 | ADC_TEST_ON) for b in range(2)], 2_000, 0, 0),
             ([("write", align.word_address(b), 1) for b in range(2)], ALIGN_WAIT, 0, 0)]
    steps += [([("read", status.word_address(b))], 0, 0x7F, 0) for b in range(2)]
    steps.append(([("write", spi.word_address(b), ADC_TEST_REGISTER << 8) for b in range(2)], 2_000, 0, 0))
    return steps


def phy_check():
    """Steps that read the clock pad skew of both PHYs back through the MMD access registers."""
    mdio = regmap.BY_NAME["eth_mdio"]
    status = regmap.BY_NAME["eth_mdio_status"]
    steps = []
    for port in range(2):
        for register, value in ((13, 0x0002), (14, 0x0008), (13, 0x4002)):
            steps.append(([("write", mdio.word_address(port), 1 << 26 | PHY_ADDRESS << 21 | register << 16 | value)],
                          MDIO_WAIT, 0, 0))
        steps.append(([("write", mdio.word_address(port), PHY_ADDRESS << 21 | 14 << 16)], MDIO_WAIT, 0, 0))
        steps.append(([("read", status.word_address(port))], 0, 0x1FFFF, CLOCK_PAD_SKEW))
    return steps


def flag_checks(expect, unit, start_second, dumps):
    """(second, bit, min, max, dumps) of the unit's flags items, second -1 for every dump. The testbench
    checks them on the dump headers that the host receives and needs every dump that the model sends
    whole, the optional ones at the end of the run too."""
    checks = []
    for item in expect:
        if item.get("field") != "flags" or item.get("unit", 0) != unit:
            continue
        second = start_second + int(item["second"]) if "second" in item else -1
        needed = sum(1 for s, kind in dumps if kind != "cut" and second in (-1, s))
        if needed == 0:
            raise ValueError(f"unit {unit}: no whole dump for {item}")
        checks.append((second, int(item["bit"]), int(item.get("min", 0)), int(item.get("max", -1)), needed))
    return checks


def prepare_unit(vectors, out, unit, fft_per_second, align, check_phy, expect, start_second):
    rows = read_lines(os.path.join(vectors, f"u{unit}_host.txt"))
    groups = {}
    for cycle, name, index, value in rows:
        groups.setdefault(int(cycle), []).append((name, int(index), int(value, 16)))

    registers = {name: int(value, 16) for cycle, name, index, value in rows if cycle == "-1"}
    with open(os.path.join(out, f"u{unit}_port0.txt"), "w") as handle:
        handle.write("// generated by tb/top/prepare.py: own_mac peer_mac own_ip peer_ip vdif_port\n")
        handle.write(" ".join(f"{registers[name]:x}" for name in ("own_mac", "peer_mac", "own_ip", "peer_ip"))
                     + f" {registers.get('vdif_port', regmap.BY_NAME['vdif_port'].reset):x}\n")

    # a mask command timed to its deciding cycle must execute its commit in exactly that cycle
    exact = {}
    for send, execute, kind, generation in read_lines(os.path.join(vectors, f"u{unit}_masks.txt")):
        if kind == "exact":
            if generation == "-":
                raise ValueError(f"unit {unit}: an exact mask command at {send} without a commit")
            exact[int(send)] = int(execute)

    per_channel = any(row[1] == "fit_comb_enable" for row in rows)
    steps = alignment() if align else []
    if check_phy:
        steps += phy_check()
    timed = []
    for cycle in sorted(groups):
        writes = []
        for name, index, value in groups[cycle]:
            if name == "start_second":
                writes = session(unit) + writes
            writes += register_writes(name, index, value, fft_per_second, per_channel)
        writes = fold(writes)
        if cycle in exact and len(writes) > OPERATIONS_PER_DATAGRAM:
            raise ValueError(f"unit {unit}: the exact mask command at {cycle} needs more than one datagram")
        for first in range(0, len(writes), OPERATIONS_PER_DATAGRAM):
            timed.append((writes[first:first + OPERATIONS_PER_DATAGRAM], 0, 0, 0, cycle, exact.get(cycle, -1)))
    for cycle, name, bits, value in read_lines(os.path.join(vectors, f"u{unit}_reads.txt")):
        address = regmap.BY_NAME[name].word_address(0)
        timed.append(([("read", address)], 0, int(bits, 16), int(value, 16), int(cycle), -1))
    steps += sorted(timed, key=lambda step: step[4])

    with open(os.path.join(out, f"u{unit}_cmd.idx"), "w") as index, \
            open(os.path.join(out, f"u{unit}_cmd.hex"), "w") as data:
        index.write("// generated by tb/top/prepare.py: cycle length wait check_mask check_value operations "
                    "commit_cycle\n")
        data.write("// generated by tb/top/prepare.py\n")
        for sequence, step in enumerate(steps, start=1):
            operations, wait, mask, value = step[:4]
            cycle = step[4] if len(step) > 4 else -1
            commit = step[5] if len(step) > 5 else -1
            frame = command_frame(unit, sequence, operations)
            index.write(f"{cycle} {len(frame)} {wait} {mask} {value} {len(operations)} {commit}\n")
            data.write("".join(f"{b:02x}\n" for b in frame))

    # port 0 deliveries: commit cycle, length, 0 for a data frame of the other unit, 1 for a network-made frame
    kinds = {"good": 0, "bad_fcs": 0, "runt": 1, "short": 1}
    with open(os.path.join(out, f"u{unit}_rx.idx"), "w") as handle:
        handle.write("// generated by tb/top/prepare.py: commit length kind\n")
        for commit, length, kind in read_lines(os.path.join(vectors, f"u{unit}_rx.idx")):
            handle.write(f"{commit} {length} {kinds[kind]}\n")

    with open(os.path.join(out, f"u{unit}_tx.idx"), "w") as handle:
        handle.write("// generated by tb/top/prepare.py: thread second frame invalid whole required length\n")
        for thread, second, frame, invalid, compare, required, length in read_lines(
                os.path.join(vectors, f"u{unit}_tx.idx")):
            handle.write(f"{thread} {second} {frame} {invalid} {int(compare == 'all')} "
                         f"{int(required == 'required')} {length}\n")

    with open(os.path.join(out, f"u{unit}_dumps.idx"), "w") as handle:
        handle.write("// generated by tb/top/prepare.py: sequence second swap length with_fit "
                     "kind (0 optional, 1 required, 2 cut)\n")
        for sequence, second, swap, length, compare, required in read_lines(
                os.path.join(vectors, f"u{unit}_dumps.idx")):
            handle.write(f"{sequence} {second} {swap} {length} {int(compare == 'all')} "
                         f"{DUMP_KINDS[required]}\n")

    dumps = [(int(row[1]), row[5]) for row in read_lines(os.path.join(vectors, f"u{unit}_dumps.idx"))]
    with open(os.path.join(out, f"u{unit}_flags.txt"), "w") as handle:
        handle.write("// generated by tb/top/prepare.py: second (-1 every dump) bit min max (-1 none) dumps\n")
        for check in flag_checks(expect, unit, start_second, dumps):
            handle.write(" ".join(str(value) for value in check) + "\n")

    with open(os.path.join(out, f"u{unit}_events.txt"), "w") as handle:
        handle.write("// generated by tb/top/prepare.py: domain clock_stop first end\n")
        domains = {"adc0": 0, "adc1": 1, "sram": 2, "eth0_rx": 3, "eth1_rx": 4, "eth_tx": 5, "proc": 6}
        for domain, kind, first, end in read_lines(os.path.join(vectors, f"u{unit}_events.txt")):
            handle.write(f"{domains[domain]} {int(kind == 'clock_stop')} {first} {end}\n")


def main():
    parser = argparse.ArgumentParser(description="testbench inputs of one top-level case")
    parser.add_argument("vectors", help="folder written by tools/make_top_vectors.py for the case")
    parser.add_argument("out", help="run folder")
    parser.add_argument("--no-align", action="store_true", help="leave the ADC lanes at their first delay")
    args = parser.parse_args()

    params = {}
    for key, value in read_lines(os.path.join(args.vectors, "params.txt")):
        params[key] = int(value)
    os.makedirs(args.out, exist_ok=True)
    case = os.path.join(ROOT, "tests", "cases", "top", os.path.basename(os.path.normpath(args.vectors)) + ".json")
    scenario = json.load(open(case)) if os.path.isfile(case) else {}
    check_phy = scenario.get("phy_check", False)
    with open(os.path.join(args.vectors, "summary.json")) as handle:
        start_second = json.load(handle)["start_second"]
    for unit in range(2):
        prepare_unit(args.vectors, args.out, unit, params["FFT_PER_SECOND"], not args.no_align, check_phy,
                     scenario.get("expect", []), start_second)

    plusargs = [f"+vectors={os.path.abspath(args.vectors)}", f"+run={os.path.abspath(args.out)}",
                f"+run_cycles={params['RUN_CYCLES']}", f"+pps_width={params['PPS_WIDTH']}",
                f"+sram_words={params['LOCAL_RING_WORDS'] + params['REMOTE_RING_SAMPLES']}"]
    with open(os.path.join(args.out, "plusargs"), "w") as handle:
        handle.write(" ".join(plusargs) + "\n")
    with open(os.path.join(args.out, "parameters"), "w") as handle:
        handle.write(" ".join(f"-G{key}={params[key]}" for key in
                              ("CYCLES_PER_SECOND", "LOCAL_RING_WORDS", "REMOTE_RING_SAMPLES", "THRESHOLD_BLOCK"))
                     + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
