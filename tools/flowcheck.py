#!/usr/bin/env python3
import glob
import os
import re
import shlex
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# the release part, LFE5U-85F-8BG554
PART = {"device": "--85k", "package": "CABGA554", "speed": "8"}
IDCODE = 0x41113043

CLOCKS = {
    "ref_clk_10m": 10.0,
    "adc0_dco": 80.0,
    "adc1_dco": 80.0,
    "eth0_rxc": 125.0,
    "eth1_rxc": 125.0,
}
FORBIDDEN = ["--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-loops", "--no-tmdriv", "allow-unconstrained"]

# options of nextpnr-ecp5 0.11 and ecppack 1.4; any other word where an option stands fails the check
DEVICE_FLAGS = set("--12k --25k --45k --85k --um-25k --um-45k --um-85k --um5g-25k --um5g-45k --um5g-85k".split())
NEXTPNR_VALUES = set("""
    -l --log --threads --run --pre-pack --pre-place --pre-route --post-route --on-failure --json --write --top
    --seed --placer --router --cstrweight --starttemp --freq --sdc --sdf --placer-heap-alpha --placer-heap-beta
    --placer-heap-critexp --placer-heap-timingweight --placer-heap-cell-placement-timeout --router2-heatmap
    --report --placed-svg --routed-svg --package --speed --basecfg --override-basecfg --textcfg --lpf""".split())
NEXTPNR_FLAGS = DEVICE_FLAGS | set("""
    -h --help -v --verbose -q --quiet --Werror --debug --debug-placer --debug-router -f --force -r
    --randomize-seed --pack-only --no-route --no-place --no-pack --ignore-loops --ignore-rel-clk -V --version
    --test --timing-allow-fail --no-tmdriv --sdf-cvc --no-print-critical-path-source --placer-heap-no-ctrl-set
    --static-dump-density --parallel-refine --tmg-ripup --router2-tmg-ripup --router2-alt-weights
    --detailed-timing-report --lpf-allow-unconstrained --no-promote-globals --out-of-context
    --disable-router-lutperm --allow-fabric-eclk""".split())
ECPPACK_VALUES = set("--db --usercode --idcode --freq --svf --svf-rowsize --spimode --delta --bootaddr --input --bit".split())
ECPPACK_FLAGS = set("-h --help -v --verbose --compress --background --version".split())
# flags, options with a value, and whether file names may stand among the options
TOOLS = {
    "nextpnr-ecp5": (NEXTPNR_FLAGS, NEXTPNR_VALUES, False),
    "ecppack": (ECPPACK_FLAGS, ECPPACK_VALUES, True),
}

SHELL_REFERENCE = re.compile(r"\$(?:\{(\w+)\}|([A-Za-z_]\w*))")
MAKE_REFERENCE = re.compile(r"\$[({](\w+)[)}]")
MAKE_ASSIGNMENT = re.compile(r"^(?:export\s+|override\s+)?([A-Za-z_]\w*)\s*(::=|:=|\?=|\+=|=)\s*(.*)$")
BARE_VARIABLE = re.compile(r"\$(?:\{\w+\}|\w+|[@*])")
PUNCTUATION = set("();<>|&")
AUTOMATIC = re.compile(r"\$[<@^*?+|]")


def read(path):
    full = os.path.join(ROOT, path)
    if not os.path.exists(full):
        sys.exit("flowcheck: missing %s" % path)
    with open(full) as handle:
        return handle.read()


def logical_lines(text):
    """Commands with their first line number: comments dropped, continuations and quoted newlines joined."""
    lines = []
    current = []
    number = start = 1
    quote = None
    position = 0
    while position < len(text):
        char = text[position]
        if char == "\\" and quote != "'" and position + 1 < len(text):
            if text[position + 1] == "\n":
                current.append(" ")
                number += 1
            else:
                current.append(text[position:position + 2])
            position += 2
            continue
        if quote:
            if char == quote:
                quote = None
        elif char in "'\"":
            quote = char
        elif char == "#" and (not current or current[-1][-1] in " \t;|&("):
            end = text.find("\n", position)
            position = len(text) if end < 0 else end
            continue
        elif char == "\n":
            lines.append((start, "".join(current)))
            current = []
            number += 1
            start = number
            position += 1
            continue
        if char == "\n":
            number += 1
        current.append(char)
        position += 1
    if current:
        lines.append((start, "".join(current)))
    return lines


class Script:
    """Variables of a shell script or the Makefile, resolved only where their value is fixed in the file."""

    def __init__(self, path, text):
        self.make = os.path.basename(path) == "Makefile"
        self.lines = logical_lines(text)
        self.assignments = {}
        for number, code in self.lines:
            if self.make:
                if code.startswith("\t"):
                    continue
                match = MAKE_ASSIGNMENT.match(code.strip())
                if match:
                    name, operator, value = match.groups()
                    # ?= leaves the value to the environment
                    value = None if operator == "?=" else value.strip()
                    self.assignments.setdefault(name, []).append((number, operator == "+=", value))
                continue
            try:
                words = shlex.split(code)
            except ValueError:
                continue
            if words and words[0] in ("export", "local", "readonly"):
                words = words[1:]
            match = re.match(r"^([A-Za-z_]\w*)=(.*)$", words[0], re.S) if len(words) == 1 else None
            if match:
                name, value = match.groups()
                reference = re.compile(r"^\$(?:\{%s\}|%s(?!\w))" % (name, name))
                appended = bool(reference.match(value))
                self.assignments.setdefault(name, []).append(
                    (number, appended, reference.sub("", value, count=1) if appended else value))

    def value(self, name, before, depth=0):
        """Fixed value of a variable at a line, or None when the file leaves it open."""
        entries = [entry for entry in self.assignments.get(name, []) if self.make or entry[0] < before]
        if not entries or depth > 10 or entries[0][1] or sum(1 for entry in entries if not entry[1]) > 1:
            return None
        parts = []
        for _, appended, text in entries:
            if text is None:
                return None
            text = self.expand(text, before, depth + 1)
            if "$" in text or "`" in text or re.search(r"[\"'\\]", text):
                return None
            parts.append(text)
        # make joins an appended value with a space, the shell's appended text brings its own
        return (" " if self.make else "").join(parts)

    def expand(self, code, before, depth=0):
        if self.make:
            code = code.replace("$$", "\0")
            # an open make variable is written the shell's way, so that its parentheses stay in one word
            code = MAKE_REFERENCE.sub(lambda match: self.fixed(match, match.group(1), before, depth, "${%s}"), code)
            return code.replace("\0", "$")
        return SHELL_REFERENCE.sub(lambda match: self.fixed(match, match.group(1) or match.group(2), before, depth), code)

    def fixed(self, match, name, before, depth, open_form=None):
        value = self.value(name, before, depth)
        if value is None:
            return open_form % name if open_form else match.group(0)
        return value

    def calls(self):
        """(line, tool, words) of every nextpnr-ecp5 and ecppack command, with fixed variables expanded."""
        found = []
        for number, code in self.lines:
            if self.make and not code.startswith("\t"):
                continue
            if not any(tool in code for tool in TOOLS):
                continue
            text = self.expand(code, number)
            if self.make:
                text = AUTOMATIC.sub("${automatic}", text)
            # file descriptor numbers go with their redirection
            text = re.sub(r"(^|\s)\d+(?=[<>])", r"\1", text)
            lexer = shlex.shlex(text, posix=True, punctuation_chars=True)
            lexer.whitespace_split = True
            lexer.commenters = ""
            try:
                tokens = list(lexer)
            except ValueError as error:
                found.append((number, None, ["unparsed command (%s)" % error]))
                continue
            for index, token in enumerate(tokens):
                if os.path.basename(token) not in TOOLS:
                    continue
                words = []
                redirected = False
                for word in tokens[index + 1:]:
                    if redirected:
                        redirected = False
                        continue
                    if set(word) <= PUNCTUATION:
                        if "<" in word or ">" in word:
                            redirected = True
                            continue
                        # a command substitution would hide the options after it
                        if word.startswith("(") and words and words[-1].endswith("$"):
                            words.append("$(")
                        break
                    words.append(word)
                found.append((number, os.path.basename(token), words))
        return found


def options(tool, words):
    """Options and values of one command, and the words that cannot be read as options."""
    flags, valued, files = TOOLS[tool]
    found = []
    unread = []
    index = 0
    while index < len(words):
        word = words[index]
        index += 1
        if "$" in word or "`" in word:
            # a file name from a variable is fine, a bare variable could carry options
            if files and not word.startswith("-") and not BARE_VARIABLE.fullmatch(word) and word != "$(":
                continue
            unread.append(word)
            continue
        name, equals, value = word.partition("=") if word.startswith("--") else (word, "", "")
        if name in valued:
            if not equals:
                if index == len(words):
                    unread.append(word)
                    continue
                value = words[index]
                index += 1
            found.append((name, value))
        elif name in flags and not equals:
            found.append((name, None))
        elif files and not word.startswith("-"):
            continue
        else:
            unread.append(word)
    return found, unread


def part_faults(where, tool, words):
    found, unread = options(tool, words)
    faults = ["%s: %s with '%s', which the check cannot read as options" % (where, tool, word) for word in unread]
    if tool == "ecppack":
        for name, value in found:
            if name != "--idcode":
                continue
            try:
                code = int(value, 0)
            except ValueError:
                code = None
            if code != IDCODE:
                faults.append("%s: ecppack --idcode %s, the LFE5U-85F is 0x%08X" % (where, value, IDCODE))
        return faults

    devices = [name for name, _ in found if name in DEVICE_FLAGS]
    packages = [value for name, value in found if name == "--package"]
    speeds = [value for name, value in found if name == "--speed"]
    # nextpnr takes package CABGA381 and grade 6 when they are not given
    seen = {"device": devices, "package": packages or ["CABGA381 (default)"], "speed": speeds or ["6 (default)"]}
    if any(seen[key] != [PART[key]] for key in PART):
        faults.append("%s: nextpnr-ecp5 runs device %s, package %s, speed %s, not %s --package %s --speed %s"
                      % (where, " ".join(devices) or "none", " ".join(seen["package"]), " ".join(seen["speed"]),
                         PART["device"], PART["package"], PART["speed"]))
    return faults


def main():
    faults = []

    # the device, package and grade of every place and route and bitstream command
    ooc = sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "flow", "ooc", "*", "run.sh")))
    if not ooc:
        faults.append("flow/ooc: no out-of-context script")
    required = ["Makefile", "flow/pnr.sh"] + ooc
    others = sorted(os.path.relpath(os.path.join(folder, name), ROOT)
                    for folder, _, names in os.walk(os.path.join(ROOT, "flow")) for name in names if name.endswith(".sh"))
    counts = {tool: 0 for tool in TOOLS}
    for path in required + [path for path in others if path not in required]:
        calls = Script(path, read(path)).calls()
        if path in required and not any(tool == "nextpnr-ecp5" for _, tool, _ in calls):
            faults.append("%s: no nextpnr-ecp5 command found" % path)
        for number, tool, words in calls:
            where = "%s:%d" % (path, number)
            if tool is None:
                faults.append("%s: %s" % (where, words[0]))
                continue
            counts[tool] += 1
            faults.extend(part_faults(where, tool, words))

    flow_files = ["Makefile"] + sorted(
        os.path.join("flow", name) for name in os.listdir(os.path.join(ROOT, "flow"))
        if os.path.isfile(os.path.join(ROOT, "flow", name)))
    for path in flow_files:
        text = read(path)
        for option in FORBIDDEN:
            if option in text:
                faults.append("%s: forbidden option %s" % (path, option))

    pnr = read("flow/pnr.sh")
    if "--lpf" not in pnr or "constraints/ddor.lpf" not in pnr:
        faults.append("flow/pnr.sh: place and route does not read constraints/ddor.lpf")

    lpf = read("constraints/ddor.lpf")
    found = {}
    for line in lpf.split("\n"):
        code = line.split("#")[0].strip()
        match = re.match(r'FREQUENCY\s+(PORT|NET)\s+"?([\w\[\]]+)"?\s+([\d.]+)\s*MHZ', code, re.I)
        if match:
            found[match.group(2)] = float(match.group(3))
    for port, frequency in CLOCKS.items():
        if port not in found:
            faults.append("constraints/ddor.lpf: no FREQUENCY for %s" % port)
        elif abs(found[port] - frequency) > 1e-6:
            faults.append("constraints/ddor.lpf: %s at %g MHz, the clock plan has %g" % (port, found[port], frequency))

    for fault in faults:
        print("flowcheck: " + fault)
    if faults:
        sys.exit(1)
    print("flowcheck: %d nextpnr-ecp5 and %d ecppack commands run the LFE5U-85F, speed 8, CABGA554; no forbidden "
          "option in the Makefile or flow/*; clock constraints agree with the clock plan"
          % (counts["nextpnr-ecp5"], counts["ecppack"]))


if __name__ == "__main__":
    main()
