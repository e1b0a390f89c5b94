#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================

import argparse
import json
import os
import random
import re
import subprocess
import sys

SHIFT_PERIOD_NS = 10
TRAILING_CYCLES = 128
BUFFER_DEPTH = 16
SIMULATION_TIMEOUT_S = 1800


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.VERBOSE)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise CheckError("unparsed netlist text: %r" % skipped.strip()[:60])
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], value + " "))
        else:
            tokens.append((kind, value, value))
    if text[position:].strip():
        raise CheckError("unparsed netlist text: %r" % text[position:].strip()[:60])
    return tokens


def constant_bits(value):
    width, digits = value.split("'")
    base = digits[0].lower()
    digits = digits[1:].replace("_", "").lower()
    bits = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits is None:
        raise CheckError("unsupported constant %s" % value)
    text = "".join(
        character * bits if character in "xz?" else format(int(character, 16), "0%db" % bits)
        for character in digits)
    width = int(width) if width else len(text)
    text = text.rjust(width, "0")[-width:]
    return ["1'b" + bit for bit in text]


class Module:
    def __init__(self, name, file):
        self.name = name
        self.file = file
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def port_bits(self, port):
        return self.bits(port)


class Parser:
    def __init__(self, tokens, file):
        self.tokens = tokens
        self.index = 0
        self.file = file

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None or (expected is not None and token[1] != expected):
            raise CheckError("%s: expected %s, found %s" % (self.file, expected, token[1]))
        self.index += 1
        return token

    def modules(self):
        found = []
        while self.peek()[0] is not None:
            self.take("module")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.take()[1], self.file)
        self.take("(")
        while self.peek()[1] != ")":
            module.port_order.append(self.take()[1])
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.assignment(module)
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] == "wire":
            self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()[1]
            if bounds:
                module.ranges[name] = bounds
            if kind != "wire":
                module.directions[name] = kind
            if self.take()[1] == ";":
                return

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if token[0] == "number":
            self.take()
            return constant_bits(token[1])
        name = self.take()[1]
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        first = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take(":")
            last = int(self.take()[1])
            self.take("]")
            step = -1 if first >= last else 1
            return ["%s[%d]" % (name, index) for index in range(first, last + step, step)]
        self.take("]")
        return ["%s[%d]" % (name, first)]

    def assignment(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise CheckError("%s: assign of %d bits to %d" % (self.file, len(right), len(left)))
            module.aliases += zip(left, right)
            if self.take()[1] == ";":
                return

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            raise CheckError("%s: parameters on instance of %s" % (self.file, cell))
        _, name, written = self.take()
        connections = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append({"cell": cell, "name": name, "written": written, "pins": connections})


def read_netlists(files):
    modules = {}
    for file in files:
        with open(file) as handle:
            for module in Parser(tokenize(handle.read()), file).modules():
                modules[module.name] = module
    return modules


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_repeater(cell):
    return re.match(r"^(BUF|HB|INV|CKINV)", cell) is not None


def is_inverter(cell):
    return re.match(r"^(INV|CKINV)", cell) is not None


class Connectivity:
    """Loads of each net of a module, with assigned nets joined."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = {}
        self.pin_nets = []
        for index, instance in enumerate(module.instances):
            child = modules.get(instance["cell"])
            nets = {}
            for pin, bits in instance["pins"].items():
                if child is not None:
                    if pin not in child.directions:
                        raise CheckError("%s: %s has no port %s" % (module.name, child.name, pin))
                    names = child.port_bits(pin)
                    if len(names) != len(bits):
                        raise CheckError("%s.%s: %d bits on a %d-bit port" % (instance["name"], pin, len(bits), len(names)))
                    pairs = zip(names, bits)
                elif len(bits) == 1:
                    pairs = zip([pin], bits)
                else:
                    pairs = zip(["%s[%d]" % (pin, bit) for bit in reversed(range(len(bits)))], bits)
                for pin_bit, net in pairs:
                    net = self.root(net)
                    nets[pin_bit] = net
                    self.loads.setdefault(net, []).append((index, pin_bit))
            self.pin_nets.append(nets)
        self.scan_outputs = {}
        if module.directions.get("scan_out") == "output":
            for bit in module.port_bits("scan_out"):
                self.scan_outputs[self.root(bit)] = bit

    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[first] = second


def chain_step(connectivity, modules, net):
    """The next scan element from a net, through buffers and inverters:
    a flop's scan input, a scan input of an instance or a scan output port."""
    module = connectivity.module
    found = []
    level = [(net, 0)]
    for _ in range(BUFFER_DEPTH):
        further = []
        for current, inversions in level:
            if current in connectivity.scan_outputs:
                found.append(("port", connectivity.scan_outputs[current], inversions))
            for index, pin in connectivity.loads.get(current, []):
                instance = module.instances[index]
                cell = instance["cell"]
                if cell in modules:
                    if pin.startswith("scan_in["):
                        found.append(("instance", (index, pin), inversions))
                elif is_scan_flop(cell) and pin == "SI":
                    found.append(("flop", index, inversions))
                elif is_repeater(cell) and pin == "A":
                    output = connectivity.pin_nets[index].get("Y")
                    if output is not None:
                        further.append((output, inversions + is_inverter(cell)))
        level = further
        if not level:
            break
    if len(found) > 1:
        raise CheckError("%s: net %s forks to %d scan elements" % (module.name, net, len(found)))
    return found[0] if found else None


def flop_output(connectivity, index):
    nets = connectivity.pin_nets[index]
    if "QN" in nets:
        return nets["QN"], 1
    if "Q" in nets:
        return nets["Q"], 0
    return None, 0


def trace_chains(modules, top):
    connectivities = {name: Connectivity(module, modules) for name, module in modules.items()}
    module = modules[top]
    if "scan_in" not in module.directions or "scan_out" not in module.directions:
        raise CheckError("%s has no scan ports" % top)
    inputs = module.port_bits("scan_in")
    visited = set()
    chains = []
    for chain in range(len(inputs)):
        frames = [(top, None)]
        net = connectivities[top].root("scan_in[%d]" % chain)
        flops = []
        inversions = 0
        while True:
            name = frames[-1][0]
            connectivity = connectivities[name]
            step = chain_step(connectivity, modules, net)
            if step is None:
                raise CheckError("chain %d is cut after %d flops at net %s of %s" % (chain, len(flops), net, name))
            kind, where, parity = step
            inversions += parity
            if kind == "flop":
                path = tuple(frame[1] for frame in frames[1:]) + (where,)
                key = (tuple(frame[0] for frame in frames), path)
                if key in visited:
                    raise CheckError("chain %d runs into a loop at %s" % (chain, modules[name].instances[where]["name"]))
                visited.add(key)
                flops.append((name, modules[name].instances[where]))
                net, inverted = flop_output(connectivity, where)
                inversions += inverted
                if net is None:
                    raise CheckError("chain %d: flop %s drives nothing" % (chain, modules[name].instances[where]["name"]))
            elif kind == "instance":
                index, pin = where
                child = modules[name].instances[index]["cell"]
                frames.append((child, index))
                net = connectivities[child].root(pin)
            elif len(frames) > 1:
                child, index = frames.pop()
                net = connectivities[frames[-1][0]].pin_nets[index].get(where)
                if net is None:
                    raise CheckError("chain %d leaves %s at the open pin %s" % (chain, child, where))
            else:
                if where != "scan_out[%d]" % chain:
                    raise CheckError("chain %d ends at %s" % (chain, where))
                break
        chains.append({"chain": chain, "length": len(flops), "inverting": inversions % 2, "flops": flops})

    total = count_scan_flops(modules, top)
    if total != len(visited):
        raise CheckError("%d scan flops, of which %d lie on the chains" % (total, len(visited)))
    return chains


def count_scan_flops(modules, name):
    count = 0
    for instance in modules[name].instances:
        if instance["cell"] in modules:
            count += count_scan_flops(modules, instance["cell"])
        elif is_scan_flop(instance["cell"]):
            count += 1
    return count


# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

def write_bench(folder, modules, top, design, chains):
    module = modules[top]
    count = len(chains)
    cycles = max(chain["length"] for chain in chains) + TRAILING_CYCLES

    generator = random.Random(1)
    patterns = ["".join(generator.choice("01") for _ in range(count)) for _ in range(cycles)]
    with open(os.path.join(folder, "pattern.mem"), "w") as handle:
        handle.write("\n".join(patterns) + "\n")

    clocks = [clock["port"] for clock in design["clocks"]]
    resets = {}
    for reset in [design.get("reset")] + design.get("more_resets", []):
        if reset:
            resets[reset["port"]] = "1'b1" if reset["active"] == "low" else "1'b0"

    # Functional inputs stay unknown, so a flop that takes D in place of SI
    # turns its chain's output unknown.
    connections = []
    for port in module.port_order:
        direction = module.directions[port]
        width = len(module.port_bits(port))
        if port in clocks:
            value = "clock"
        elif port == "scan_en":
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif port in resets:
            value = resets[port]
        elif direction == "input":
            value = "{%d{1'bx}}" % width
        else:
            value = ""
        connections.append("    .%s(%s)" % (port, value))

    bench = """`timescale 1ns/1ps
module scan_shift_tb;
  logic clock = 1'b0;
  logic [{last}:0] scan_in;
  wire  [{last}:0] scan_out;
  logic [{last}:0] pattern [{cycles}];

  always #{half} clock = ~clock;

  {top} dut (
{connections}
  );

  initial begin
    $readmemb("{memory}", pattern);
    scan_in = 'x;
    $display("SCAN BEGIN");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      #1;
      $display("out %b", scan_out);
      scan_in = pattern[cycle];
      #{rest};
    end
    $display("SCAN END");
    $finish;
  end
endmodule
""".format(last=count - 1, cycles=cycles, half=SHIFT_PERIOD_NS // 2, top=top,
           connections=",\n".join(connections), memory=os.path.abspath(os.path.join(folder, "pattern.mem")),
           rest=SHIFT_PERIOD_NS - 1)
    with open(os.path.join(folder, "scan_shift_tb.sv"), "w") as handle:
        handle.write(bench)
    return patterns


def simulate(folder, simulator, netlists, models, cells):
    sources = os.path.join(folder, "sources.f")
    with open(sources, "w") as handle:
        handle.write("\n".join(models + netlists + [os.path.join(folder, "scan_shift_tb.sv")]) + "\n")
    command = [simulator, "scan_shift_tb", sources, cells]
    log = os.path.join(folder, "simulation.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=SIMULATION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CheckError("simulation ran past %d s, see %s" % (SIMULATION_TIMEOUT_S, log))
    if result.returncode != 0:
        raise CheckError("simulation exited with %d, see %s" % (result.returncode, log))
    lines = open(log).read().splitlines()
    if "SCAN BEGIN" not in lines or "SCAN END" not in lines:
        raise CheckError("simulation did not finish, see %s" % log)
    body = lines[lines.index("SCAN BEGIN") + 1:lines.index("SCAN END")]
    outputs = []
    for line in body:
        match = re.match(r"^out ([01xzXZ]+)$", line)
        if not match:
            raise CheckError("unparsed simulation line: %r" % line)
        outputs.append(match.group(1).lower())
    return outputs


def judge(chains, patterns, outputs):
    """Findings for each chain: the cycle its output first turned known and
    the shifted bits that came out wrong. Output line n is sampled after n
    rising edges, so it must hold the bit shifted in a chain length before."""
    results = []
    count = len(chains)
    if len(outputs) != len(patterns) or any(len(line) != count for line in outputs):
        raise CheckError("simulation printed %d lines for %d cycles" % (len(outputs), len(patterns)))
    for chain in chains:
        column = count - 1 - chain["chain"]
        length = chain["length"]
        seen = [line[column] for line in outputs]
        known = next((cycle for cycle, bit in enumerate(seen) if bit in "01"), None)
        wrong = 0
        compared = 0
        for cycle in range(length, len(seen)):
            expected = int(patterns[cycle - length][column]) ^ chain["inverting"]
            compared += 1
            if seen[cycle] != str(expected):
                wrong += 1
        passed = known == length and wrong == 0
        results.append(dict(chain, known=known, wrong=wrong, compared=compared, passed=passed))
    return results


def report(results):
    print("%-6s %7s %10s %9s %9s  %s" % ("chain", "flops", "polarity", "emerged", "wrong", "result"))
    for result in results:
        print("%-6d %7d %10s %9s %9s  %s" % (
            result["chain"], result["length"], "inverted" if result["inverting"] else "same",
            "never" if result["known"] is None else result["known"],
            "%d/%d" % (result["wrong"], result["compared"]), "PASS" if result["passed"] else "FAIL"))
    return all(result["passed"] for result in results)


# ----------------------------------------------------------------------------
# Spoiled netlists
# ----------------------------------------------------------------------------

def instance_text(text, instance):
    match = re.search(r"(?m)^\s*\S+\s+%s\s*\(" % re.escape(instance["written"].rstrip()), text)
    if not match:
        raise CheckError("instance %s not found in its netlist" % instance["name"])
    end = text.index(");", match.end())
    return match.start(), end


def set_scan_input(text, instance, value):
    start, end = instance_text(text, instance)
    body = text[start:end]
    spoiled, count = re.subn(r"\.SI\(\s*[^()]*?\s*\)", ".SI(%s)" % value, body)
    if count != 1:
        raise CheckError("no scan input on %s" % instance["name"])
    return text[:start] + spoiled + text[end:]


def scan_input(text, instance):
    start, end = instance_text(text, instance)
    return re.search(r"\.SI\(\s*([^()]*?)\s*\)", text[start:end]).group(1)


def spoil(modules, chains, netlists, folder, fault):
    """A copy of the netlists with one chain cut or two of its flops swapped."""
    flops = chains[0]["flops"]
    if len(flops) < 6:
        raise CheckError("chain 0 is too short to spoil")
    module, first = flops[len(flops) // 3]
    _, second = flops[2 * len(flops) // 3]
    file = modules[module].file
    text = open(file).read()
    if fault == "cut":
        text = set_scan_input(text, first, "1'b0")
    else:
        first_input, second_input = scan_input(text, first), scan_input(text, second)
        text = set_scan_input(text, first, second_input)
        text = set_scan_input(text, second, first_input)
    os.makedirs(folder, exist_ok=True)
    spoiled = os.path.join(folder, os.path.basename(file))
    with open(spoiled, "w") as handle:
        handle.write(text)
    return [spoiled if netlist == file else netlist for netlist in netlists]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def run(arguments, netlists, folder, expected=None):
    os.makedirs(folder, exist_ok=True)
    modules = read_netlists(netlists)
    if arguments.top not in modules:
        raise CheckError("no module %s in %s" % (arguments.top, " ".join(netlists)))
    design = json.load(open(arguments.design))
    traced = trace_chains(modules, arguments.top) if expected is None else None
    chains = expected or traced
    patterns = write_bench(folder, modules, arguments.top, design, chains)
    outputs = simulate(folder, arguments.simulator, netlists, arguments.models, arguments.cells)
    return modules, chains, judge(chains, patterns, outputs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", dest="models", action="append", default=[])
    parser.add_argument("--cells", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--folder", required=True)
    arguments = parser.parse_args()

    for file in arguments.netlist + arguments.models + [arguments.cells, arguments.design]:
        if not os.path.isfile(file):
            print("scan shift: missing %s" % file)
            return 1

    # Checks of the netlist as built
    try:
        modules, chains, results = run(arguments, arguments.netlist, arguments.folder)
    except CheckError as error:
        print("scan shift: FAIL %s" % error)
        return 1
    passed = report(results)
    print("scan shift: %s, %d chains of %d flops in all" % (
        "PASS" if passed else "FAIL", len(chains), sum(chain["length"] for chain in chains)))

    # Self-test on spoiled netlists
    spoiled_passes = 0
    for fault in ("cut", "swap"):
        folder = os.path.join(arguments.folder, "spoiled_" + fault)
        try:
            netlists = spoil(modules, chains, arguments.netlist, folder, fault)
        except CheckError as error:
            print("self-test %s: could not spoil the netlist: %s" % (fault, error))
            spoiled_passes += 1
            continue
        try:
            _, _, spoiled = run(arguments, netlists, folder, expected=chains)
            simulation_failed = not all(result["passed"] for result in spoiled)
            failures = [result for result in spoiled if not result["passed"]]
            detail = "; ".join("chain %d emerged after %s with %d/%d wrong" % (
                result["chain"], result["known"], result["wrong"], result["compared"]) for result in failures)
        except CheckError as error:
            simulation_failed = True
            detail = str(error)
        try:
            trace_chains(read_netlists(netlists), arguments.top)
            trace_failed = False
            trace_detail = "traced as sound"
        except CheckError as error:
            trace_failed = True
            trace_detail = str(error)
        print("self-test %s: simulation %s (%s), trace %s (%s)" % (
            fault, "failed as it must" if simulation_failed else "passed on a bad input", detail,
            "failed as it must" if trace_failed else "passed on a bad input", trace_detail))
        spoiled_passes += (not simulation_failed) + (not trace_failed)

    return 0 if passed and not spoiled_passes else 1


if __name__ == "__main__":
    sys.exit(main())
