#!/usr/bin/env python3
# Four-state reset probe and report

import argparse
import collections
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")

# Control state, by the register's own name
CONTROL_NAMES = re.compile("|".join([
    r"(?:\w+_)?(?:valid|ready|req|ack|pending|busy|rst_n|scan_en)(?:_q)?",
    r"\w+_(?:open|active|cycle|count|tag|seen)",
    r"since_start|next_part|select_[12]|stored|sweep_clear|sweep_word|clear_done|saturated",
    r"[a-e]_(?:read|write|vote|sweep|clear)",
    r"shift_register|shadow|core_(?:emin|rsq|pmin|dphi)|res_data",
]))
SYNCHRONISER = re.compile(r"_sync\.")


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if SIMPLE_NAME.match(name) else "\\" + name + " "


def constant_bits(token):
    size, value = token.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    width = int(size) if size else 32
    if any(c in "xXzZ?" for c in digits):
        return ["x"] * width
    number = int(digits, base)
    return ["1" if (number >> bit) & 1 else "0" for bit in range(width - 1, -1, -1)]


def bits_of(module, name, selection=None):
    if selection is None:
        if name in module.widths:
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]
    msb, lsb = selection
    if lsb is None:
        return [f"{name}[{msb}]"]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def parse_range(tokens, index):
    if tokens[index + 2] == ":":
        return (int(tokens[index + 1]), int(tokens[index + 3])), index + 5
    return (int(tokens[index + 1]), None), index + 3


def parse_expression(module, tokens, index):
    # return the bits, most significant first
    token = tokens[index]
    if token == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            part, index = parse_expression(module, tokens, index)
            bits.extend(part)
            if tokens[index] == ",":
                index += 1
        return bits, index + 1
    if "'" in token:
        return constant_bits(token), index + 1
    name = plain(token)
    index += 1
    if tokens[index] == "[":
        selection, index = parse_range(tokens, index)
        return bits_of(module, name, selection), index
    return bits_of(module, name), index


def parse_netlist(path, modules):
    with open(path) as source:
        text = COMMENT.sub(" ", source.read())
    tokens = TOKEN.findall(text)
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        module = Module(plain(tokens[index + 1]))
        index += 2
        while tokens[index] != ";":
            index += 1
        index += 1
        while tokens[index] != "endmodule":
            keyword = tokens[index]
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                index += 1
                width = None
                if tokens[index] == "[":
                    width, index = parse_range(tokens, index)
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        name = plain(tokens[index])
                        if width is not None:
                            module.widths[name] = width
                        if keyword in ("input", "output", "inout"):
                            module.directions[name] = keyword
                    index += 1
                index += 1
            elif keyword == "assign":
                left, index = parse_expression(module, tokens, index + 1)
                right, index = parse_expression(module, tokens, index + 1)
                module.assigns.append((left, right[-len(left):]))
                index += 1
            else:
                cell = plain(keyword)
                name = plain(tokens[index + 1])
                index += 2
                if tokens[index] != "(":
                    raise SystemExit(f"{path}: cannot read instance {name} of {cell}")
                index += 1
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    if tokens[index] != ".":
                        raise SystemExit(f"{path}: {name} connects by position")
                    pin = plain(tokens[index + 1])
                    index += 3
                    if tokens[index] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], index = parse_expression(module, tokens, index)
                    index += 1
                module.instances.append((cell, name, pins))
                index += 2
        modules[module.name] = module
        index += 1


def parse_models(paths):
    # outputs, state net and latch flag of every cell model
    outputs = {}
    state = {}
    latches = set()
    for path in paths:
        with open(path) as source:
            text = COMMENT.sub(" ", source.read())
        for body in re.split(r"\bmodule\s+", text)[1:]:
            name = re.match(r"\\?(\S+?)\s*[(;]", body).group(1)
            body = body.split("endmodule")[0]
            names = set()
            for declaration in re.findall(r"\boutput\b([^;)]*)", body):
                for piece in declaration.split(","):
                    words = re.findall(r"[A-Za-z_]\w*", piece)
                    if words:
                        names.add(words[-1])
            outputs[name] = names
            for primitive, net in re.findall(r"\b(altos_\w+)\s*\(\s*(\w+)", body):
                if not primitive.endswith("_err"):
                    state[name] = net
                    if primitive.startswith("altos_latch"):
                        latches.add(name)
                    break
    return outputs, state, latches


class Design:
    def __init__(self, netlists, models, top, instance="dut"):
        self.modules = {}
        self.instance = instance
        for path in netlists:
            parse_netlist(path, self.modules)
        if top not in self.modules:
            raise SystemExit(f"reset probe: module {top} is not in {' '.join(netlists)}")
        self.outputs, self.state, self.latches = parse_models(models)
        self.drivers = {}
        self.sequential = []
        self.memories = []
        self.walk(top, ())

    def walk(self, module_name, scope):
        module = self.modules[module_name]
        drivers = {}
        for cell, name, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                for pin, bits in pins.items():
                    if child.directions.get(pin) == "output":
                        inner = bits_of(child, pin)
                        for outer_bit, inner_bit in zip(bits, inner):
                            drivers[outer_bit] = ("port", scope + (name,), inner_bit)
                self.walk(cell, scope + (name,))
                continue
            if cell not in self.outputs:
                raise SystemExit(f"reset probe: no model for {cell} ({name})")
            for pin, bits in pins.items():
                if pin in self.outputs[cell]:
                    for bit in bits:
                        drivers[bit] = ("cell", cell, name, pins)
            if cell in self.state:
                self.sequential.append((scope, cell, name))
            elif "rdata_out" in self.outputs[cell]:
                self.memories.append((scope, name))
        for left, right in module.assigns:
            for left_bit, right_bit in zip(left, right):
                drivers[left_bit] = ("assign", right_bit)
        self.drivers[scope] = (module, drivers)

    def path(self, scope, name):
        return self.instance + "." + "".join(escaped(part) + "." for part in scope) + escaped(name)

    def sources(self, scope, bit, seen):
        # sequential elements and memories in the fan-in cone of one net bit
        found = []
        stack = [(scope, bit)]
        while stack:
            scope, bit = stack.pop()
            if (scope, bit) in seen or bit in ("0", "1", "x"):
                continue
            seen.add((scope, bit))
            module, drivers = self.drivers[scope]
            driver = drivers.get(bit)
            if driver is None:
                if scope and module.directions.get(bit.split("[")[0]) == "input":
                    parent_module, _ = self.drivers[scope[:-1]]
                    for cell, name, pins in parent_module.instances:
                        if name == scope[-1]:
                            port = bits_of(module, bit.split("[")[0])
                            outer = pins.get(bit.split("[")[0], [])
                            if bit in port and len(outer) == len(port):
                                stack.append((scope[:-1], outer[port.index(bit)]))
                continue
            if driver[0] == "port":
                stack.append((driver[1], driver[2]))
            elif driver[0] == "assign":
                stack.append((scope, driver[1]))
            else:
                _, cell, name, pins = driver
                if cell in self.state:
                    found.append((scope, name))
                elif "rdata_out" in self.outputs[cell]:
                    found.append((scope, name))
                else:
                    for pin, bits in pins.items():
                        if pin not in self.outputs[cell]:
                            stack.extend((scope, b) for b in bits)
        return found

    def inputs_of(self, scope, name):
        module, _ = self.drivers[scope]
        for cell, instance, pins in module.instances:
            if instance == name:
                return [bit for pin, bits in pins.items() if pin not in self.outputs[cell] for bit in bits]
        return []


def rtl_name(name):
    return name.split("$")[0]


def group_of(scope, name):
    unit = rtl_name(name).split(".")[0]
    if unit == rtl_name(name):
        unit = "(top level)"
    return ".".join([plain(part).replace(".u_part", "") for part in scope] + [unit])


def is_control(name, latch):
    base = re.sub(r"(\[\d+\])+$", "", rtl_name(name))
    return latch or bool(CONTROL_NAMES.fullmatch(base.split(".")[-1]) or SYNCHRONISER.search(base))


def probe(arguments):
    design = Design(arguments.netlists, arguments.models, arguments.top, arguments.instance)
    flops = []
    for scope, cell, name in design.sequential:
        flops.append((scope, cell, name, is_control(name, cell in design.latches)))
    controls = [flop for flop in flops if flop[3]]

    lines = ["// Generated reset probe", "", "module vtx_reset_x_probe ("]
    lines.append(f"  output wire [{len(flops) - 1}:0] flop_q,")
    lines.append(f"  output wire [{len(controls) - 1}:0] control_q,")
    lines.append(f"  output wire [{2 * len(design.memories) - 1}:0] memory_enable,")
    lines.append(f"  output wire [{len(design.memories) - 1}:0] memory_address_x")
    lines.append(");")
    lines.append("")
    # One concatenation per vector, most significant bit first, because
    # Icarus takes quadratic time over single-bit assigns to a wide vector.
    for vector, members in (("flop_q", flops), ("control_q", controls)):
        lines.append(f"  assign {vector} = {{")
        states = [f"    {design.path(scope, name)}.{design.state[cell]}" for scope, cell, name, control in members]
        lines.append(",\n".join(reversed(states)))
        lines.append("  };")
    for index, (scope, name) in enumerate(design.memories):
        memory = design.path(scope, name)
        lines.append(f"  assign memory_enable[{2 * index + 1}:{2 * index}] = {{{memory}.wen_in, {memory}.ren_in}};")
        lines.append(f"  assign memory_address_x[{index}] = ({memory}.wen_in !== 1'b0 && ^{memory}.waddr_in === 1'bx)"
                     f" || ({memory}.ren_in !== 1'b0 && ^{memory}.raddr_in === 1'bx);")
    lines.append("")
    lines.append("  task automatic count_words(output int unknown, output int nonzero);")
    lines.append("    unknown = 0;")
    lines.append("    nonzero = 0;")
    lines.append("    for (int word = 0; word < 128; word++) begin")
    for scope, name in design.memories:
        memory = design.path(scope, name)
        lines.append(f"      if (^{memory}.memory[word] === 1'bx) unknown++;")
        lines.append(f"      else if ({memory}.memory[word] != 0) nonzero++;")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("endmodule")
    with open(arguments.probe, "w") as out:
        out.write("\n".join(lines) + "\n")

    with open(arguments.flops, "w") as out:
        for scope, cell, name, control in flops:
            out.write(f"{int(control)} {'/'.join(scope) or '-'} {name} {cell}\n")
    with open(arguments.sizes, "w") as out:
        out.write(f"-Pvtx_reset_x_tb.FLOPS={len(flops)}\n")
        out.write(f"-Pvtx_reset_x_tb.CONTROLS={len(controls)}\n")
        out.write(f"-Pvtx_reset_x_tb.MEMORIES={len(design.memories)}\n")
    latches = sum(1 for scope, cell, name, control in flops if cell in design.latches)
    print(f"reset probe: {len(flops)} sequential cells ({latches} clock-gate latches), "
          f"{len(controls)} of them control state, {len(design.memories)} SRAMs")
    if not controls:
        raise SystemExit("reset probe: no control state found")


def read_flops(path):
    flops = []
    with open(path) as source:
        for line in source:
            control, scope, name, cell = line.split()
            scope = () if scope == "-" else tuple(scope.split("/"))
            flops.append((scope, name, cell, control == "1"))
    return flops


def read_dumps(path, count):
    dumps = collections.OrderedDict()
    with open(path) as source:
        for line in source:
            label, bits = line.split()
            # most significant bit first, so index 0 is the last character
            dumps[label] = [bits[count - 1 - index] in "xXzZ" for index in range(count)]
    return dumps


def report(arguments):
    flops = read_flops(arguments.flops)
    dumps = read_dumps(arguments.dump, len(flops))
    census = [label for label in dumps if not label.startswith("fail:")]

    # count X flops by unit
    groups = collections.OrderedDict()
    for index, (scope, name, cell, control) in enumerate(flops):
        groups.setdefault(group_of(scope, name), []).append(index)
    width = max(len(group) for group in groups)
    print(f"reset report: flops still X by unit ({', '.join(census)})")
    print(f"  {'unit':<{width}}  {'flops':>6}  {'control':>7}  " + "  ".join(f"{label:>8}" for label in census))
    for group, members in groups.items():
        counts = [sum(dumps[label][index] for index in members) for label in census]
        controls = sum(flops[index][3] for index in members)
        print(f"  {group:<{width}}  {len(members):>6}  {controls:>7}  " + "  ".join(f"{count:>8}" for count in counts))
    totals = [sum(dumps[label]) for label in census]
    print(f"  {'all':<{width}}  {len(flops):>6}  {sum(f[3] for f in flops):>7}  "
          + "  ".join(f"{count:>8}" for count in totals))

    # list control state that stays X
    failed = False
    for label in census:
        stuck = [index for index, (scope, name, cell, control) in enumerate(flops) if control and dumps[label][index]]
        if stuck:
            failed = True
            print(f"reset report: {len(stuck)} control flops X at {label}")
            for index in stuck[:arguments.limit]:
                scope, name, cell, control = flops[index]
                print(f"    {'/'.join(scope + (name,))} ({cell})")

    # Trace the X back from every failing output and control flop. The first
    # control X is taken first, since it is nearest the cause.
    failures = sorted((label for label in dumps if label.startswith("fail:")),
                      key=lambda label: (int(label.split("@")[1]), not label.startswith("fail:control")))
    if failures:
        design = Design(arguments.netlists, arguments.models, arguments.top)
        position = {(scope, name): index for index, (scope, name, cell, control) in enumerate(flops)}
        design.control = {(scope, name): control for scope, name, cell, control in flops}
        module, _ = design.drivers[()]
        for label in failures:
            x_state = dumps[label]
            signal = label.split(":")[1].split("@")[0]
            if signal == "control":
                starts = [(scope, name) for index, (scope, name, cell, control) in enumerate(flops)
                          if control and x_state[index]]
            else:
                starts = [(bit, None) for bit in bits_of(module, signal)]
            print(f"reset report: X chains at {label}, {len(starts)} starting points")
            shown = set()
            for start in starts:
                if len(shown) >= arguments.limit:
                    break
                chain = follow(design, start, position, x_state)
                if len(starts) > 1 and len(chain) == 2 and start[1] is None:
                    continue
                if chain[-1] not in shown:
                    shown.add(chain[-1])
                    print("    " + " <- ".join(chain))
    return 1 if failed or failures else 0


def follow(design, start, position, x_state):
    # one chain of X sequential cells back from a port bit or a flop
    name, instance = start
    if instance is None:
        found = design.sources((), name, set())
        chain = [name]
    else:
        found = [start]
        chain = []
    seen = set()
    while found:
        unknown = [source for source in dict.fromkeys(found)
                   if source not in seen and (position.get(source) is None or x_state[position[source]])]
        if not unknown:
            chain.append("(no X flop behind it)")
            break
        # prefer control state, which is where an X matters
        unknown.sort(key=lambda source: not (position.get(source) is not None and design.control.get(source)))
        scope, cell_name = unknown[0]
        seen.add(unknown[0])
        kind = "SRAM" if position.get(unknown[0]) is None else "X"
        others = f", {len(unknown) - 1} more" if len(unknown) > 1 else ""
        chain.append(f"{'/'.join(scope + (cell_name,))} ({kind}{others})")
        if kind == "SRAM":
            break
        if len(chain) > 12:
            chain.append("...")
            break
        found = []
        for bit in design.inputs_of(scope, cell_name):
            found.extend(design.sources(scope, bit, set()))
    return chain


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("probe", "report"):
        sub = commands.add_parser(command)
        sub.add_argument("--top", required=True)
        sub.add_argument("--models", nargs="+", required=True)
        sub.add_argument("--flops", required=True)
        sub.add_argument("netlists", nargs="+")
        if command == "probe":
            sub.add_argument("--probe", required=True)
            sub.add_argument("--sizes", required=True)
            sub.add_argument("--instance", required=True)
        else:
            sub.add_argument("--dump", required=True)
            sub.add_argument("--limit", type=int, default=8)
    arguments = parser.parse_args()
    if arguments.command == "probe":
        probe(arguments)
        return 0
    return report(arguments)


if __name__ == "__main__":
    sys.exit(main())
