#!/usr/bin/env python3
"""Finds the registers whose fan-in changed between two synthesized netlists
and writes the new netlist's cone of those registers for the layout's eco."""
import argparse
import hashlib
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK", "COUT", "SUM"}
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?e?dfx|s?dfr|s?dfs|s?dfb|dfrtn|dfxbp|dlx|dlr|dlclkp|sdlclkp|edfxtp|sedfxtp)")
KIT_CELL = re.compile(r"sky130_fd_sc_hd__")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+(?::\d+)?\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|[{}(),;.]")


# NETLIST
class Netlist:
    def __init__(self, path):
        self.cells = {}       # instance: (master, {pin: [bits]})
        self.widths = {}      # vector wire: (msb, lsb)
        self.drivers = {}     # bit: (instance, pin)
        self.ports = set()
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\b.*?\bendmodule\b", text, re.S).group(0)
        for statement in module.split(";"):
            self._statement(statement.strip())
        for instance, (master, pins) in self.cells.items():
            for pin, bits in pins.items():
                if self._is_output(master, pin):
                    for bit in bits:
                        if not bit.startswith("'"):
                            self.drivers[bit] = (instance, pin)

    def _statement(self, statement):
        if not statement:
            return
        head = statement.split(None, 1)[0]
        if head in ("wire", "input", "output", "inout"):
            declaration = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for name in declaration.group(4).split(","):
                name = name.strip()
                if not name:
                    continue
                if declaration.group(2) is not None:
                    self.widths[name] = (int(declaration.group(2)), int(declaration.group(3)))
                if head != "wire":
                    self.ports.add(name)
            return
        if head in ("module", "endmodule", "assign"):
            if head == "assign":
                sys.exit("eco_cone: assign statements are not handled: %s" % statement[:80])
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit("eco_cone: statement not understood: %s" % statement[:120])
        master, instance, body = match.groups()
        instance = instance.lstrip("\\")
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body, re.S):
            pins[pin_match.group(1)] = self._bits(pin_match.group(2))
        self.cells[instance] = (master, pins)

    def _bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            parts = self._split(expression[1:-1])
            bits = []
            for part in parts:
                bits.extend(self._bits(part))
            return bits
        constant = re.match(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$", expression)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2)])
            return ["'%d" % ((value >> n) & 1) for n in range(width - 1, -1, -1)]
        if expression.startswith("\\"):
            return [expression[1:].strip()]
        ranged = re.match(r"([A-Za-z_][\w$]*)\s*\[(\d+)(?::(\d+))?\]$", expression)
        if ranged:
            name, first = ranged.group(1), int(ranged.group(2))
            last = int(ranged.group(3)) if ranged.group(3) is not None else first
            step = -1 if first >= last else 1
            return ["%s[%d]" % (name, n) for n in range(first, last + step, step)]
        if expression in self.widths:
            msb, lsb = self.widths[expression]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (expression, n) for n in range(msb, lsb + step, step)]
        return [expression]

    @staticmethod
    def _split(text):
        parts, depth, current = [], 0, ""
        for char in text:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char in "{("
            depth -= char in "})"
            current += char
        if current.strip():
            parts.append(current)
        return parts

    @staticmethod
    def _is_output(master, pin):
        if KIT_CELL.match(master):
            return pin in OUTPUT_PINS
        return False

    def is_register(self, instance):
        return bool(SEQUENTIAL.match(self.cells[instance][0]))

    def is_logic(self, instance):
        master = self.cells[instance][0]
        return bool(KIT_CELL.match(master)) and not SEQUENTIAL.match(master)

    def registers(self):
        return sorted(name for name in self.cells if self.is_register(name))


# CELL FUNCTIONS
# Output functions of the kit's combinational cells, from their Liberty.
def read_functions(liberty):
    functions = {}
    cell = None
    pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def evaluate(expression, values, ones):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!&|^()'*+]", expression)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return ones & ~primary()
        if token == "(":
            value = disjunction()
            position += 1
        elif token == "1":
            value = ones
        elif token == "0":
            value = 0
        else:
            value = values[token]
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = ones & ~value
        return value

    def conjunction():
        nonlocal position
        value = primary()
        while position < len(tokens) and tokens[position] in ("&", "*", "^"):
            operator = tokens[position]
            position += 1
            value = value ^ primary() if operator == "^" else value & primary()
        return value

    def disjunction():
        nonlocal position
        value = conjunction()
        while position < len(tokens) and tokens[position] in ("|", "+"):
            position += 1
            value |= conjunction()
        return value

    return disjunction()


# CONES
# Each start point (a register's output, a port, a macro's pin) gets the same
# random patterns in both netlists, chosen by its name, and every net is
# evaluated on them. A register whose inputs differ on any pattern has a new
# next state. Registers that agree on every pattern are taken as unchanged
# here; equivalence proves the final netlist against the new RTL in full.
# Carries and wide gates are reached only by runs of equal bits, so the
# patterns come in blocks whose ones are drawn with probabilities from 1/64 to
# 63/64.
BLOCK = 1024
BIASES = [(1, "or"), (1, "or"), (2, "or"), (2, "and"), (4, "or"), (4, "and"), (6, "or"), (6, "and")]
PATTERNS = BLOCK * len(BIASES)


def start_patterns(name):
    value = 0
    for block, (words, kind) in enumerate(BIASES):
        draws = []
        for word in range(words):
            seed = ("%s %d %d" % (name, block, word)).encode()
            draws.append(int.from_bytes(hashlib.shake_256(seed).digest(BLOCK // 8), "big"))
        combined = draws[0]
        for draw in draws[1:]:
            combined = combined | draw if kind == "or" else combined & draw
        value |= combined << (block * BLOCK)
    return value


class Cones:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.ones = (1 << PATTERNS) - 1
        self.memo = {}

    def leaf(self, bit):
        if bit.startswith("'"):
            return "const" + bit
        driver = self.netlist.drivers.get(bit)
        if driver is None:
            if bit.split("[")[0] in self.netlist.ports:
                return "port " + bit
            return "net " + bit
        instance, pin = driver
        return "pin %s/%s" % (instance, pin)

    def of_bit(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        driver = self.netlist.drivers.get(bit)
        if bit == "'1":
            value = self.ones
        elif bit == "'0":
            value = 0
        elif driver is None or not self.netlist.is_logic(driver[0]):
            value = start_patterns(self.leaf(bit))
        else:
            instance, pin = driver
            master, pins = self.netlist.cells[instance]
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                sys.exit("eco_cone: no function for %s/%s" % (master, pin))
            self.memo[bit] = None
            inputs = {name: self.of_bit(bits[0]) for name, bits in pins.items() if name not in OUTPUT_PINS and bits}
            if None in inputs.values():
                sys.exit("eco_cone: combinational loop through %s" % instance)
            value = evaluate(function, inputs, self.ones)
        self.memo[bit] = value
        return value

    def data_pins(self, instance):
        master, pins = self.netlist.cells[instance]
        skipped = set(CLOCK_PINS)
        if "dlclkp" in master:
            skipped.discard("GATE")
        return sorted(name for name, bits in pins.items() if name not in OUTPUT_PINS and name not in skipped and bits)

    def of_register(self, instance):
        pins = self.netlist.cells[instance][1]
        return {name: self.of_bit(pins[name][0]) for name in self.data_pins(instance)}

    def cells_of(self, bits):
        cells, front = [], list(bits)
        seen = set()
        while front:
            bit = front.pop()
            driver = self.netlist.drivers.get(bit)
            if driver is None or not self.netlist.is_logic(driver[0]) or driver[0] in seen:
                continue
            seen.add(driver[0])
            cells.append(driver[0])
            for name, pin_bits in self.netlist.cells[driver[0]][1].items():
                if name not in OUTPUT_PINS:
                    front.extend(pin_bits)
        return sorted(cells)


def tcl_word(text):
    return "{%s}" % text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the frozen design's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--expect", required=True, nargs="+", help="RTL names of the registers whose next state must change")
    parser.add_argument("--liberty", required=True, help="the kit's Liberty, for the cells' functions")
    parser.add_argument("--prefix", default="eco1_", help="prefix of the new cells' and nets' names")
    parser.add_argument("--out", required=True, help="Tcl data for the layout stage")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    base = Netlist(arguments.base)
    new = Netlist(arguments.new)
    sys.setrecursionlimit(100000)
    functions = read_functions(arguments.liberty)
    base_cones = Cones(base, functions)
    new_cones = Cones(new, functions)

    # CHANGED REGISTERS
    base_registers = set(base.registers())
    new_registers = set(new.registers())
    only_base = sorted(base_registers - new_registers)
    only_new = sorted(new_registers - base_registers)
    changed = sorted(name for name in base_registers & new_registers
                     if base_cones.of_register(name) != new_cones.of_register(name))
    report = open(arguments.report, "w")
    report.write("registers: %d in the base, %d in the new netlist\n" % (len(base_registers), len(new_registers)))
    report.write("only in the base: %s\n" % (" ".join(only_base) or "none"))
    report.write("only in the new netlist: %s\n" % (" ".join(only_new) or "none"))
    report.write("changed next state: %d\n" % len(changed))
    for name in changed:
        report.write("  %s\n" % name)
    expected = sorted(set(arguments.expect))
    changed_rtl = sorted(name.split("$")[0] for name in changed)
    problems = []
    if only_base or only_new:
        problems.append("the register sets differ")
    if changed_rtl != expected:
        problems.append("the changed registers are not the expected ones (missing: %s; extra: %s)" % (
            " ".join(sorted(set(expected) - set(changed_rtl))) or "none",
            " ".join(sorted(set(changed_rtl) - set(expected))) or "none"))

    # NEW CONE
    roots = []
    for name in changed:
        for pin, bits in new.cells[name][1].items():
            if pin in OUTPUT_PINS or pin in CLOCK_PINS:
                continue
            if pin in new_cones.data_pins(name) and base_cones.of_register(name).get(pin) != new_cones.of_bit(bits[0]):
                roots.append((name, pin, bits[0]))
    cells = new_cones.cells_of([bit for _, _, bit in roots])
    # An output that nothing in the cone reads (a full adder's other output)
    # gets no net.
    read = {bit for _, _, bit in roots}
    for cell in cells:
        for pin, bits in new.cells[cell][1].items():
            if pin not in OUTPUT_PINS:
                read.update(bits)
    inside = {}
    for cell in cells:
        for pin, bits in new.cells[cell][1].items():
            if pin in OUTPUT_PINS and bits and bits[0] in read:
                inside[bits[0]] = "%sn%d" % (arguments.prefix, len(inside))
    leaves = set()
    with open(arguments.out, "w") as out:
        out.write("# generated by scripts/eco_cone.py from %s and %s, do not edit\n" % (arguments.base, arguments.new))
        out.write("set eco_cells {\n")
        for cell in cells:
            master, pins = new.cells[cell]
            out.write("    {%s %s}\n" % (arguments.prefix + cell.strip("_").replace(".", "_"), master))
        out.write("}\n")
        out.write("# cell pin kind source: kind net is a new net; register, macro and port name the base's driver\n")
        out.write("set eco_pins {\n")
        for cell in cells:
            master, pins = new.cells[cell]
            name = arguments.prefix + cell.strip("_").replace(".", "_")
            for pin, bits in sorted(pins.items()):
                if not bits:
                    continue
                bit = bits[0]
                if pin in OUTPUT_PINS and bit not in inside:
                    continue
                if bit in inside:
                    out.write("    {%s %s net %s}\n" % (name, pin, inside[bit]))
                    continue
                driver = new.drivers.get(bit)
                if bit.startswith("'"):
                    problems.append("cell %s pin %s is tied to a constant" % (cell, pin))
                elif driver is None:
                    out.write("    {%s %s port %s}\n" % (name, pin, tcl_word(bit)))
                    leaves.add("port " + bit)
                else:
                    kind = "register" if new.is_register(driver[0]) else "macro"
                    if kind == "register" and driver[0] not in base_registers:
                        problems.append("start register %s is not in the base" % driver[0])
                    out.write("    {%s %s %s {%s %s}}\n" % (name, pin, kind, tcl_word(driver[0]), driver[1]))
                    leaves.add("%s %s/%s" % (kind, driver[0], driver[1]))
        out.write("}\n")
        out.write("set eco_roots {\n")
        for register, pin, bit in roots:
            if bit not in inside:
                problems.append("register %s pin %s is not driven by the new cone" % (register, pin))
                continue
            out.write("    {%s %s %s}\n" % (tcl_word(register), pin, inside[bit]))
        out.write("}\n")
    masters = {}
    for cell in cells:
        masters[new.cells[cell][0]] = masters.get(new.cells[cell][0], 0) + 1
    report.write("new cone: %d cells, %d nets, %d start points, %d register pins\n" % (
        len(cells), len(inside), len(leaves), len(roots)))
    for master in sorted(masters):
        report.write("  %-36s %d\n" % (master, masters[master]))
    report.write("start points:\n")
    for leaf in sorted(leaves):
        report.write("  %s\n" % leaf)
    for problem in problems:
        report.write("FAIL: %s\n" % problem)
    report.close()
    print(open(arguments.report).read(), end="")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
