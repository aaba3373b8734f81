#!/usr/bin/env python3
# The nets that join eth_port1 and control_unit are read from ddor_top on every run, so the port 1
# testbenches connect the two units as the top level does. A net other than the clock is a link
# when both instances connect a port to it by its plain name.
import re
import sys

INSTANCES = (("eth_port1", "port1", "PORT1_LINKS"), ("control_unit", "control", "CONTROL_LINKS"))


def connections(text, module, name):
    found = re.search(rf"^\s*{module}\b[^;]*?\b{name}\s*\((.*?)\n\s*\);", text, re.M | re.S)
    if found is None:
        return None
    body = found.group(1)
    ports = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            break
        port = re.match(r"\.(\w+)\s*", body[start:])
        position = start + port.end()
        if position < len(body) and body[position] == "(":
            depth = 0
            for end in range(position, len(body)):
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                if depth == 0:
                    break
            ports[port.group(1)] = body[position + 1:end].strip()
            position = end + 1
        else:
            ports[port.group(1)] = port.group(1)
    return ports


def declaration(text, net):
    for found in re.finditer(r"^\s*logic\s*(\[[^\]]+\])?\s*([\w\s,]+);", text, re.M):
        if net in [name.strip() for name in found.group(2).split(",")]:
            return found.group(1) or ""
    return None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: port1_links.py rtl/ddor_top.sv links.svh")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(sys.argv[1]).read(), flags=re.S)

    ports = {}
    for module, name, _ in INSTANCES:
        ports[name] = connections(text, module, name)
        if ports[name] is None:
            sys.exit(f"port1_links.py: ddor_top has no {module} instance {name}")

    plain = [{net for net in ports[name].values() if re.fullmatch(r"\w+", net)} for _, name, _ in INSTANCES]
    links = sorted(plain[0] & plain[1] - {"proc_clk"})
    widths = {net: declaration(text, net) for net in links}
    missing = [net for net, width in widths.items() if width is None]
    if not links or missing:
        sys.exit("port1_links.py: no declaration in ddor_top of " + ", ".join(missing or ["any link"]))

    lines = [f"  logic {widths[net] + ' ' if widths[net] else ''}{net};" for net in links]
    lines.append("")
    for _, name, macro in INSTANCES:
        joined = ", ".join(f".{port}({net})" for port, net in ports[name].items() if net in links)
        lines.append(f"`define {macro} {joined}")
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
