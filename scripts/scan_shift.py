#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py
# Scan chain trace and shift bench set-up
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

PARTITION   = "ddm_rx"
FLOP_PREFIX = "SDFH"
BUFFERS     = ("BUF", "HB")
INVERTERS   = ("INV", "CKINV")
LEAD_IN_PAD = 8
PATTERN_PAD = 8

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.S | re.X)


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name, start):
        self.master = master
        self.name = name
        self.start = start
        self.end = start
        self.pins = {}


def tokens_of(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError("unreadable text at offset %d: %r" % (position, text[position:position + 40]))
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value, match.start(), match.end()
    if position != len(text):
        raise NetlistError("unreadable text at offset %d" % position)


class Reader:
    def __init__(self, text):
        self.tokens = list(tokens_of(text))
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            raise NetlistError("netlist ends early")
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise NetlistError("expected %r, found %r at offset %d" % (expected, token[1], token[2]))
        self.index += 1
        return token

    def at_end(self):
        return self.index >= len(self.tokens)

    def range_(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb


def vector_bits(name, span):
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]


def constant_bits(text):
    size, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ" else digit * 3 for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else 32
    bits = bits.rjust(width, "0")[-width:]
    return ["'" + bit.lower() for bit in bits]


def expression_bits(reader, module):
    kind, value, _, _ = reader.peek()
    if value == "{":
        reader.take("{")
        bits = []
        while True:
            bits.extend(expression_bits(reader, module))
            if reader.take()[1] == "}":
                return bits
    reader.take()
    if kind == "constant":
        return constant_bits(value)
    if kind != "name":
        raise NetlistError("unexpected %r in a connection" % value)
    if reader.peek()[1] == "[":
        reader.take("[")
        high = int(reader.take()[1])
        low = high
        if reader.peek()[1] == ":":
            reader.take(":")
            low = int(reader.take()[1])
        reader.take("]")
        return vector_bits(value, (high, low))
    if value in module.ranges:
        return vector_bits(value, module.ranges[value])
    return [value]


def read_netlist(path):
    with open(path) as handle:
        reader = Reader(handle.read())
    modules = {}
    while not reader.at_end():
        reader.take("module")
        module = Module(reader.take()[1])
        reader.take("(")
        while reader.peek()[1] != ")":
            token = reader.take()
            if token[0] == "name":
                module.ports.append(token[1])
        reader.take(")")
        reader.take(";")
        while reader.peek()[1] != "endmodule":
            read_item(reader, module)
        reader.take("endmodule")
        modules[module.name] = module
    return modules


def read_item(reader, module):
    keyword = reader.peek()[1]
    if keyword in ("input", "output", "inout", "wire"):
        reader.take()
        span = reader.range_()
        while True:
            name = reader.take()[1]
            if span is not None:
                module.ranges[name] = span
            if keyword != "wire":
                module.direction[name] = keyword
            if reader.take()[1] == ";":
                return
    if keyword == "assign":
        reader.take()
        left = expression_bits(reader, module)
        reader.take("=")
        right = expression_bits(reader, module)
        reader.take(";")
        if len(left) != len(right):
            raise NetlistError("assign of unequal widths in %s" % module.name)
        module.assigns.extend(zip(left, right))
        return

    _, master, start, _ = reader.take()
    if reader.peek()[1] == "#":
        raise NetlistError("parameterized instance of %s in %s" % (master, module.name))
    instance = Instance(master, reader.take()[1], start)
    reader.take("(")
    while reader.peek()[1] != ")":
        reader.take(".")
        pin = reader.take()[1]
        reader.take("(")
        bits = [] if reader.peek()[1] == ")" else expression_bits(reader, module)
        reader.take(")")
        instance.pins[pin] = bits
        if reader.peek()[1] == ",":
            reader.take(",")
    reader.take(")")
    instance.end = reader.take(";")[3]
    module.instances.append(instance)


# ---------------------------------------------------------------------------
# Cell pin directions
# ---------------------------------------------------------------------------

DECLARATION = re.compile(r"\b(input|output|inout)\b(.*?)(?=[;)]|\b(?:input|output|inout)\b)", re.S)


def model_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for body in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(body.group(1), {})
            for declaration in DECLARATION.finditer(body.group(2)):
                names = re.sub(r"\[[^\]]*\]", " ", declaration.group(2))
                for piece in names.split(","):
                    words = piece.split()
                    if words and re.fullmatch(r"[A-Za-z_]\w*", words[-1]):
                        pins[words[-1]] = declaration.group(1)
    return directions


def pin_bits(instance, pin, bits, masters):
    module = masters.get(instance.master)
    if module is not None and pin in module.ranges:
        names = vector_bits(pin, module.ranges[pin])
        if len(names) != len(bits):
            raise NetlistError("%s.%s has %d bits, %d connected" % (instance.name, pin, len(names), len(bits)))
        return names
    if len(bits) == 1:
        return [pin]
    return ["%s[%d]" % (pin, index) for index in range(len(bits) - 1, -1, -1)]


# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------

class Connectivity:
    def __init__(self, module, directions, masters):
        self.drivers = {}
        self.pin_net = {}
        self.missing = set()
        for name in module.ports:
            if module.direction.get(name) == "input":
                bits = vector_bits(name, module.ranges[name]) if name in module.ranges else [name]
                for bit in bits:
                    self.drivers.setdefault(bit, []).append(("port", bit))
        for left, right in module.assigns:
            self.drivers.setdefault(left, []).append(("assign", right))
        for instance in module.instances:
            pins = directions.get(instance.master)
            if pins is None:
                if instance.pins:
                    self.missing.add(instance.master)
                continue
            for pin, bits in instance.pins.items():
                names = pin_bits(instance, pin, bits, masters)
                for name, bit in zip(names, bits):
                    self.pin_net[(instance.name, name)] = bit
                    if pins.get(pin) == "output":
                        self.drivers.setdefault(bit, []).append(("pin", instance, name))


class Chain:
    def __init__(self, index):
        self.index = index
        self.source = None
        self.flops = []
        self.inverting = 0
        self.partitions = []
        self.problem = None

    def length(self, partition_chains):
        total = len(self.flops)
        for _, chain in self.partitions:
            total += len(partition_chains[chain].flops)
        return total


def describe(driver):
    if driver[0] == "pin":
        return "%s %s.%s" % (driver[1].master, driver[1].name, driver[2])
    if driver[0] == "assign":
        return "assign from %s" % driver[1]
    return "port %s" % driver[1]


def trace_chain(connectivity, index, partition_chains, claimed):
    chain = Chain(index)
    net = "scan_out[%d]" % index
    visited = set()
    while True:
        if net in visited:
            chain.problem = "loop at net %s" % net
            return chain
        visited.add(net)
        if net.startswith("'"):
            chain.problem = "tied to constant %s" % net[1:]
            return chain
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1:
            chain.problem = "net %s has %d drivers%s" % (
                net, len(drivers), "".join(" [%s]" % describe(driver) for driver in drivers))
            return chain
        driver = drivers[0]
        if driver[0] == "assign":
            net = driver[1]
            continue
        if driver[0] == "port":
            match = re.fullmatch(r"scan_in\[(\d+)\]", driver[1])
            if not match:
                chain.problem = "starts at port %s" % driver[1]
                return chain
            chain.source = int(match.group(1))
            chain.flops.reverse()
            chain.partitions.reverse()
            return chain

        _, instance, pin = driver
        master = instance.master
        if instance.name in claimed:
            chain.problem = "%s already on chain %d" % (instance.name, claimed[instance.name])
            return chain
        if master.startswith(FLOP_PREFIX) and pin == "QN":
            claimed[instance.name] = index
            chain.flops.append(instance.name)
            chain.inverting += 1
            next_pin = "SI"
        elif master.startswith(BUFFERS) and pin == "Y":
            next_pin = "A"
        elif master.startswith(INVERTERS) and pin == "Y":
            chain.inverting += 1
            next_pin = "A"
        elif master == PARTITION and partition_chains is not None:
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if not match:
                chain.problem = "passes through %s.%s" % (instance.name, pin)
                return chain
            part = int(match.group(1))
            if (instance.name, part) in claimed:
                chain.problem = "%s chain %d already used" % (instance.name, part)
                return chain
            if part not in partition_chains or partition_chains[part].problem:
                chain.problem = "partition chain %d is not traced" % part
                return chain
            claimed[(instance.name, part)] = index
            chain.partitions.append((instance.name, part))
            chain.inverting += partition_chains[part].inverting
            next_pin = "scan_in[%d]" % partition_chains[part].source
        else:
            chain.problem = "passes through %s %s.%s" % (master, instance.name, pin)
            return chain
        net = connectivity.pin_net.get((instance.name, next_pin))
        if net is None:
            chain.problem = "%s.%s is open" % (instance.name, next_pin)
            return chain


def trace_module(module, directions, masters, partition_chains=None):
    connectivity = Connectivity(module, directions, masters)
    if connectivity.missing:
        raise NetlistError("no model for %s" % ", ".join(sorted(connectivity.missing)))
    if "scan_out" not in module.ranges:
        raise NetlistError("%s has no scan_out vector" % module.name)
    msb, lsb = module.ranges["scan_out"]
    claimed = {}
    chains = {}
    for index in range(min(msb, lsb), max(msb, lsb) + 1):
        chains[index] = trace_chain(connectivity, index, partition_chains, claimed)
    flops = [instance.name for instance in module.instances if instance.master.startswith(FLOP_PREFIX)]
    plain = [instance.name for instance in module.instances
             if re.match(r"(DFF|DHL|DLL)", instance.master)]
    unchained = [name for name in flops if name not in claimed]
    return chains, unchained, plain


# ---------------------------------------------------------------------------
# Chain report of the flow
# ---------------------------------------------------------------------------

REPORT_LINE = re.compile(r"chain\s+(\d+)\s+scan_in\[(\d+)\]\s+->\s+scan_out\[(\d+)\]\s+"
                         r"(?:(\d+) flip-flops|through (\S+))")


def read_report(path):
    entries = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = REPORT_LINE.fullmatch(line.strip())
            if not match or not (match.group(1) == match.group(2) == match.group(3)):
                raise NetlistError("%s: line not understood: %s" % (path, line.strip()))
            index = int(match.group(1))
            if index in entries:
                raise NetlistError("%s: chain %d listed twice" % (path, index))
            entries[index] = int(match.group(4)) if match.group(4) else match.group(5)
    if not entries:
        raise NetlistError("%s lists no chain" % path)
    return entries


# ---------------------------------------------------------------------------
# Level set-up
# ---------------------------------------------------------------------------

def load(args):
    directions = model_directions(args.models)
    netlists = [args.netlist] + ([args.partition_netlist] if args.partition_netlist else [])
    masters = {}
    for path in netlists:
        if not os.path.isfile(path):
            raise NetlistError("missing netlist %s" % path)
        masters.update(read_netlist(path))
    if args.level not in masters:
        raise NetlistError("module %s not found in %s" % (args.level, " ".join(netlists)))
    for name, module in masters.items():
        directions[name] = dict(module.direction)
    return masters, directions


def trace_level(args, masters, directions):
    problems = []
    partition_chains = None
    rx_report = read_report(args.partition_report)
    if args.level != PARTITION:
        if PARTITION not in masters:
            raise NetlistError("module %s not found in the partition netlist" % PARTITION)
        partition_chains, unchained, plain = trace_module(masters[PARTITION], directions, masters)
        problems += partition_problems(partition_chains, unchained, plain, rx_report)
        report = read_report(args.report)
    else:
        report = rx_report

    chains, unchained, plain = trace_module(masters[args.level], directions, masters, partition_chains)
    if unchained and all(chain.problem is None for chain in chains.values()):
        problems.append("%d scan flip-flops on no chain (%s ...)" % (len(unchained), unchained[0]))
    if plain:
        problems.append("%d flip-flops or latches without scan (%s ...)" % (len(plain), plain[0]))

    rows = []
    for index, chain in sorted(chains.items()):
        expected = None
        entry = report.get(index)
        if entry is None:
            problems.append("chain %d is not in the chain report" % index)
        elif isinstance(entry, int):
            expected = entry
        else:
            # Chain 4K + C of the top is chain C of partition K
            part = index % 4
            expected = rx_report.get(part)
            wanted = [(entry, part)]
            if chain.problem is None and (chain.partitions != wanted or chain.flops):
                problems.append("chain %d runs through %s with %d top flip-flops, the report gives %s chain %d"
                                % (index, chain.partitions or "no partition", len(chain.flops), entry, part))
        traced = None
        if chain.problem is not None:
            problems.append("chain %d could not be traced: %s" % (index, chain.problem))
        else:
            traced = chain.length(partition_chains)
            if chain.source != index:
                problems.append("chain %d starts at scan_in[%d]" % (index, chain.source))
            if expected is not None and traced != expected:
                problems.append("chain %d has %d flip-flops, the report gives %d" % (index, traced, expected))
        rows.append((index, expected, traced, chain))
    for index in sorted(set(report) - set(chains)):
        problems.append("chain %d of the report has no scan_out port" % index)
    return rows, problems


def partition_problems(chains, unchained, plain, report):
    problems = []
    for index, chain in sorted(chains.items()):
        if chain.problem is not None:
            problems.append("%s chain %d could not be traced: %s" % (PARTITION, index, chain.problem))
            continue
        if chain.source != index:
            problems.append("%s chain %d starts at scan_in[%d]" % (PARTITION, index, chain.source))
        if report.get(index) != len(chain.flops):
            problems.append("%s chain %d has %d flip-flops, the report gives %s"
                            % (PARTITION, index, len(chain.flops), report.get(index)))
    if unchained and all(chain.problem is None for chain in chains.values()):
        problems.append("%s: %d scan flip-flops on no chain (%s ...)" % (PARTITION, len(unchained), unchained[0]))
    if plain:
        problems.append("%s: %d flip-flops or latches without scan" % (PARTITION, len(plain)))
    return problems


# ---------------------------------------------------------------------------
# Bench include
# ---------------------------------------------------------------------------

def port_value(name):
    if name in ("clk_core", "clk_ring"):
        return "clock"
    if name == "scan_en":
        return "1'b1"
    if name.startswith("rst"):
        return "'1"
    return "'0"


def write_bench(path, module, rows):
    lengths = [expected for _, expected, _, _ in rows]
    inverted = [chain.inverting % 2 for _, _, _, chain in rows]
    longest = max(lengths)
    lines = [
        "localparam int CHAINS         = %d;" % len(rows),
        "localparam int LEAD_IN        = %d;" % (longest + LEAD_IN_PAD),
        "localparam int PATTERN_CYCLES = %d;" % (2 * longest + PATTERN_PAD),
        "localparam logic [CHAINS-1:0] INVERTED = %d'b%s;" % (len(rows), "".join(str(value) for value in reversed(inverted))),
        "",
        "function automatic int length_of(int chain);",
        "  case (chain)",
    ] + ["    %-3d: return %d;" % (index, value) for index, value in enumerate(lengths)] + [
        "    default: return 0;",
        "  endcase",
        "endfunction",
        "",
        "logic [CHAINS-1:0] scan_in;",
        "wire  [CHAINS-1:0] scan_out;",
        "",
        "%s dut (" % module.name,
    ]
    connections = []
    for name in module.ports:
        direction = module.direction.get(name)
        if name == "scan_in":
            connections.append("  .scan_in  (scan_in)")
        elif name == "scan_out":
            connections.append("  .scan_out (scan_out)")
        elif direction == "input":
            connections.append("  .%s (%s)" % (name, port_value(name)))
        else:
            connections.append("  .%s ()" % name)
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_stubs(path, masters, directions):
    used = set()
    for module in masters.values():
        for instance in module.instances:
            if instance.master not in directions and instance.master not in masters and not instance.pins:
                used.add(instance.master)
    with open(path, "w") as handle:
        for name in sorted(used):
            handle.write("module %s;\nendmodule\n" % name)


def command_trace(args):
    masters, directions = load(args)
    rows, problems = trace_level(args, masters, directions)
    print("%-6s %-13s %-13s %7s %7s %10s" % ("chain", "in", "out", "report", "traced", "inverting"))
    for index, expected, traced, chain in rows:
        print("%-6d %-13s %-13s %7s %7s %10s" % (
            index, "scan_in[%d]" % index, "scan_out[%d]" % index,
            "-" if expected is None else expected,
            "-" if traced is None else traced,
            "-" if chain.problem else chain.inverting))
    for problem in problems:
        print("TRACE FAIL " + problem)
    runnable = all(expected is not None and chain.problem is None for _, expected, _, chain in rows)
    if runnable:
        write_bench(args.bench, masters[args.level], rows)
        write_stubs(args.stubs, masters, directions)
    if not problems:
        print("TRACE PASS")
        return 0
    return 1 if runnable else 2


# ---------------------------------------------------------------------------
# Broken copies
# ---------------------------------------------------------------------------

def command_break(args):
    masters, directions = load(args)
    module = masters[args.level]
    chains, _, _ = trace_module(module, directions, masters)
    with open(args.netlist) as handle:
        text = handle.read()
    by_name = {instance.name: instance for instance in module.instances}
    edits = {}

    def set_pin(instance, pin, value):
        statement = edits.get(instance.start, (instance.end, text[instance.start:instance.end]))[1]
        replaced, count = re.subn(r"\.%s\(([^()]*)\)" % pin, lambda _: ".%s(%s)" % (pin, value), statement)
        if count != 1:
            raise NetlistError("%s has no single %s connection" % (instance.name, pin))
        edits[instance.start] = (instance.end, replaced)

    def pin_text(instance, pin):
        match = re.search(r"\.%s\(([^()]*)\)" % pin, text[instance.start:instance.end])
        return match.group(1)

    # Only chains with at least 300 flip-flops of this level are broken
    long_chains = [chain for _, chain in sorted(chains.items()) if chain.problem is None and len(chain.flops) >= 300]
    if args.kind != "gate" and len(long_chains) < 3:
        raise NetlistError("fewer than three chains to break in %s" % module.name)
    if args.kind == "tie":
        victim = by_name[long_chains[1].flops[100]]
        set_pin(victim, "SI", "1'b0")
        print("SI of %s (chain %d, link 101) tied low" % (victim.name, long_chains[1].index))
    elif args.kind == "swap":
        first = by_name[long_chains[0].flops[99]]
        second = by_name[long_chains[2].flops[299]]
        set_pin(first, "SI", pin_text(second, "SI"))
        set_pin(second, "SI", pin_text(first, "SI"))
        print("SI of %s (chain %d, link 100) swapped with SI of %s (chain %d, link 300)"
              % (first.name, long_chains[0].index, second.name, long_chains[2].index))
    else:
        gates = [instance for instance in module.instances if instance.master.startswith("ICG")]
        if not gates:
            raise NetlistError("no clock gate in %s" % module.name)
        victim = gates[len(gates) // 2]
        set_pin(victim, "SE", "1'b0")
        set_pin(victim, "ENA", "1'b0")
        print("SE and ENA of %s tied low" % victim.name)

    for start, (end, replaced) in sorted(edits.items(), reverse=True):
        text = text[:start] + replaced + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift bench set-up")
    commands = parser.add_subparsers(dest="command", required=True)

    for name in ("trace", "break"):
        command = commands.add_parser(name)
        command.add_argument("--level", required=True, choices=("ddm_rx", "ddm_top"))
        command.add_argument("--netlist", required=True)
        command.add_argument("--partition-netlist")
        command.add_argument("--models", nargs="+", required=True)
        if name == "trace":
            command.add_argument("--report", required=True)
            command.add_argument("--partition-report", required=True)
            command.add_argument("--bench", required=True)
            command.add_argument("--stubs", required=True)
        else:
            command.add_argument("--kind", required=True, choices=("tie", "swap", "gate"))
            command.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.level != PARTITION and not args.partition_netlist:
        parser.error("the top needs --partition-netlist")
    try:
        if args.command == "trace":
            return command_trace(args)
        return command_break(args)
    except (NetlistError, OSError) as error:
        print("TRACE FAIL %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
