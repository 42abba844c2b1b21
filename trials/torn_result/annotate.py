#!/usr/bin/env python3
# Netlist and SDF for the Icarus run

import argparse
import re
import sys

FLAVOUR = re.compile(r"(_ASAP7_75t_)(?:L|SL)\b")
TRIPLE = re.compile(r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)")
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\((-?[\d.]+)::(-?[\d.]+)\)\s+\((-?[\d.]+)::(-?[\d.]+)\)\)\n", re.M)
CONDITIONAL = re.compile(r"^\s*\(COND [^\n]*\n\s*\(IOPATH [^\n]*\n", re.M)
TIMING_CHECKS = re.compile(r"^\s*\(TIMINGCHECK\n(?:\s*\((?:SETUP|HOLD|WIDTH|RECOVERY|REMOVAL) [^\n]*\n)*\s*\)\n", re.M)
SDF_INSTANCE = re.compile(r"\(INSTANCE (\S+)\)")
CORNER = re.compile(r"^\s*\((?:VOLTAGE|PROCESS|TEMPERATURE) [^\n]*\n", re.M)
EMPTY_CELL = re.compile(r"^\s*\(CELL\n\s*\(CELLTYPE [^\n]*\n\s*\(INSTANCE[^\n]*\n\s*\(DELAY\n\s*\(ABSOLUTE\n\s*\)\n\s*\)\n\s*\)\n", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\(")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(path):
    # the last unescaped divider parts instance and pin
    match = re.match(r"^(.*[^\\])/(\w+)$", path)
    if not match:
        return None, path
    return unescape(match.group(1)), match.group(2)


def plain_name(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def late(match):
    value = match.group(3) or match.group(2) or match.group(1)
    return f"({value}:{value}:{value})"


def read_sdf(path):
    with open(path) as source:
        text = source.read()

    # take the wires out, to be placed in the netlist
    wires = {}
    for found in INTERCONNECT.finditer(text):
        instance, pin = split_pin(found.group(2))
        if instance is not None:
            wires[(instance, pin)] = (float(found.group(4)), float(found.group(6)))
    text, wire_count = INTERCONNECT.subn("", text)
    if "INTERCONNECT" in text:
        raise SystemExit(f"annotate: cannot read every INTERCONNECT of {path}")

    # Leave out what Icarus cannot take. It rejects COND, ignores the
    # conditions of the models' paths and applies no timing check.
    text, conditional = CONDITIONAL.subn("", text)
    text, checks = TIMING_CHECKS.subn("", text)
    text = CORNER.sub("", text)
    text = EMPTY_CELL.sub("", text)

    # keep the late values, on the RVT models and the plain instance names
    text = TRIPLE.sub(late, FLAVOUR.sub(r"\1R", text))
    text = SDF_INSTANCE.sub(lambda found: f"(INSTANCE {plain_name(unescape(found.group(1)))})", text)
    arcs = text.count("(IOPATH")
    if "::" in text or "COND" in text or "TIMINGCHECK" in text:
        raise SystemExit(f"annotate: {path} holds lines that this script cannot convert")
    return wires, wire_count, text, arcs, conditional, checks, clock_root_delay(text, wires)


def clock_root_delay(text, wires, root="clkbuf_0_clk"):
    # the late rise from the clock pin to the root buffer's output
    found = re.search(r"\(INSTANCE " + root + r"\)\s*\(DELAY\s*\(ABSOLUTE\s*\(IOPATH A Y \(([\d.]*):([\d.]*):([\d.]*)\)", text)
    if not found or (root, "A") not in wires:
        raise SystemExit(f"annotate: no delay for the clock root {root}")
    return wires[(root, "A")][0] + float(found.group(3))


def rewrite_netlist(path, wires):
    with open(path) as source:
        text = source.read()
    statements = text.split(";")
    delays = []
    applied = set()
    names = set()
    for index, statement in enumerate(statements):
        found = INSTANCE.match(statement.lstrip("\n"))
        if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        instance = found.group(2).rstrip()
        instance = instance[1:] if instance.startswith("\\") else instance

        def delayed(pin_match):
            pin, net = pin_match.group(1), pin_match.group(2).strip()
            delay = wires.get((instance, pin))
            if delay is None or not net:
                return pin_match.group(0)
            applied.add((instance, pin))
            name = f"wire_delay_{len(delays)}"
            delays.append((name, net + " " if net.startswith("\\") else net, delay))
            return f".{pin}({name})"

        # Icarus finds no SDF instance with an escaped dot in its name
        renamed = plain_name(instance)
        if renamed in names:
            raise SystemExit(f"annotate: two instances become {renamed}")
        names.add(renamed)
        statement = statement.replace(found.group(2), renamed, 1)
        statements[index] = FLAVOUR.sub(r"\1R", PIN.sub(delayed, statement))
    missing = set(wires) - applied
    if missing:
        example = sorted(missing)[0]
        raise SystemExit(f"annotate: {len(missing)} wire delays name no pin of the netlist, e.g. {example[0]}/{example[1]}")
    # declare the delayed nets ahead of their use
    statements[0] += ";\n" + "".join(f" wire {name};\n" for name, _, _ in delays).rstrip(";\n")
    body = ";".join(statements)
    assigns = "".join(f" assign #({rise:.3f}, {fall:.3f}) {name} = {net};\n" for name, net, (rise, fall) in delays)
    end = body.rindex("endmodule")
    return body[:end] + assigns + body[end:], len(delays)


def main():
    parser = argparse.ArgumentParser(description="Write the netlist and SDF that Icarus reads")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-sdf", required=True)
    arguments = parser.parse_args()

    wires, wire_count, sdf, arcs, conditional, checks, clock_root = read_sdf(arguments.sdf)
    netlist, count = rewrite_netlist(arguments.netlist, wires)
    with open(arguments.out_netlist, "w") as target:
        target.write("// Written by trials/torn_result/annotate.py from the placed netlist and its SDF\n")
        target.write("`timescale 1ns/10ps\n")
        target.write(netlist)
    with open(arguments.out_sdf, "w") as target:
        target.write(sdf)
    print(f"annotate: {wire_count} wires in the SDF, {count} of them to cell pins placed in {arguments.out_netlist}")
    print(f"annotate: {arcs} cell arcs kept in {arguments.out_sdf}, "
          f"{conditional} conditional arcs and {checks} timing check groups left out")
    print(f"annotate: clock root buffer due {clock_root:.2f} ps after the clock pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
