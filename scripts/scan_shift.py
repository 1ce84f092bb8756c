#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation through every traced chain
# ============================================================================

import argparse
import fnmatch
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys

CHAIN_LIMIT = 600
STATIC_TEST_PORTS = {"scan_clk", "test_mode", "scan_en"}
FIRST_STAGE = re.compile(r"(^|\.)stage1(\$|\[|$)")


def fail(message):
    print(f"scan shift: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Verilog netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


def constant_bits(word):
    size, _, rest = word.partition("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    if base == "b":
        bits = digits
    else:
        bits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
    width = int(size) if size else len(bits)
    return ["1'b" + bit for bit in bits.rjust(width, "0")[-width:]]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self, name):
        return self.bits(name)


class Parser:
    def __init__(self, words):
        self.words = list(words)
        self.pos = 0

    def peek(self):
        return self.words[self.pos] if self.pos < len(self.words) else ""

    def next(self):
        word = self.peek()
        self.pos += 1
        return word

    def expect(self, word):
        got = self.next()
        if got != word:
            raise SyntaxError(f"expected '{word}', found '{got}' at token {self.pos}")

    def range(self):
        if self.peek() != "[":
            return None
        self.next()
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    def expression(self, module):
        word = self.next()
        if word == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.next() == "}":
                    return bits
        if word == ")":
            self.pos -= 1
            return []
        if "'" in word:
            return constant_bits(word)
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            if self.peek() == ":":
                self.next()
                low = int(self.next())
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{word}[{i}]" for i in range(high, low + step, step)]
            self.expect("]")
            return [f"{word}[{high}]"]
        return module.bits(word)

    def module(self):
        module = Module(self.next())
        if self.peek() == "(":
            self.next()
            while self.peek() != ")":
                word = self.next()
                if word != ",":
                    module.ports.append(word)
            self.next()
        self.expect(";")
        while True:
            word = self.next()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                span = self.range()
                while True:
                    name = self.next()
                    if span:
                        module.ranges[name] = span
                    if word != "wire":
                        module.direction[name] = word
                    if self.next() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.expect("=")
                right = self.expression(module)
                self.expect(";")
                module.assigns.append((left, right))
            else:
                master = word
                if self.peek() == "#":
                    depth = 0
                    while True:
                        token = self.next()
                        depth += token == "("
                        depth -= token == ")"
                        if token == ")" and depth == 0:
                            break
                name = self.next()
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    if self.next() == ",":
                        continue
                    pin = self.next()
                    self.expect("(")
                    pins[pin] = self.expression(module)
                    self.expect(")")
                self.next()
                self.expect(";")
                module.instances.append((master, name, pins))

    def modules(self):
        found = {}
        while self.pos < len(self.words):
            if self.next() == "module":
                module = self.module()
                found[module.name] = module
        return found


# ----------------------------------------------------------------------------
# Cell library pin directions
# ----------------------------------------------------------------------------

def library_pins(paths):
    pins = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", open(path).read())
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*?)(?=;|\binput\b|\boutput\b|\binout\b|\)\s*;)",
                                           body.group(2), flags=re.S):
                rest = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declaration.group(2))
                for name in re.findall(r"[A-Za-z_]\w*", rest):
                    directions[name] = declaration.group(1)
            pins[body.group(1)] = directions
    return pins


# ----------------------------------------------------------------------------
# Flattening
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = modules[top]
        self.parent = {}
        self.leaves = []
        self.walk(self.top, "", {})
        self.drivers = {}
        self.loads = {}
        for index, (name, master, pins) in enumerate(self.leaves):
            directions = cells[master]
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    net = self.find(bit)
                    key = (index, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]")
                    if directions.get(pin) == "output":
                        self.drivers[net] = key
                    else:
                        self.loads.setdefault(net, []).append(key)
        for port in self.top.ports:
            for bit in self.top.bits(port):
                net = self.find(bit)
                if self.top.direction[port] == "input":
                    self.drivers[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if right.startswith("1'b"):
                left, right = right, left
            self.parent[right] = left

    def walk(self, module, prefix, outer):
        def local(bit):
            if bit.startswith("1'b"):
                return bit
            return outer.get(bit, prefix + bit)

        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(local(a), local(b))
        for master, name, pins in module.instances:
            if master in self.modules:
                child = self.modules[master]
                mapping = {}
                for pin, bits in pins.items():
                    for inner, bit in zip(child.port_bits(pin), bits):
                        mapping[inner] = local(bit)
                self.walk(child, f"{prefix}{name}/", mapping)
            elif master in self.cells:
                self.leaves.append((prefix + name, master, {pin: [local(bit) for bit in bits]
                                                            for pin, bits in pins.items()}))
            else:
                fail(f"no model for {master} ({prefix}{name})")


def base_name(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def kind(master):
    base = base_name(master)
    if base.startswith("SDFH"):
        return "flop"
    if base.startswith("DLL"):
        return "lockup"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith("ICG"):
        return "gate"
    return "logic"


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

# Stops on the scan path from a net, through buffers, inverters and lockup
# latches. Functional loads of a flop output are passed over.
def next_stop(design, net):
    stops = []
    pending = [(design.find(net), 0, 0)]
    seen = set()
    while pending:
        net, inversions, lockups = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for index, pin in design.loads.get(net, []):
            if index == "port":
                stops.append(("port", pin, inversions, lockups))
                continue
            name, master, pins = design.leaves[index]
            role = kind(master)
            if role == "flop" and pin == "SI":
                stops.append((index, name, inversions, lockups))
            elif role == "lockup" and pin == "D":
                pending.append((design.find(pins["Q"][0]), inversions, lockups + 1))
            elif role in ("buffer", "inverter") and pin == "A":
                pending.append((design.find(pins["Y"][0]), inversions + (role == "inverter"), lockups))
    return [stop for stop in stops if not (stop[0] == "port" and not stop[1].startswith(SCAN_OUT + "["))]


def clock_sources(design, net, memo, depth=0):
    net = design.find(net)
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    driver = design.drivers.get(net)
    if driver is None or depth > 200:
        sources = frozenset()
    elif driver[0] == "port":
        sources = frozenset([driver[1]])
    else:
        name, master, pins = design.leaves[driver[0]]
        role = kind(master)
        if role in ("buffer", "inverter"):
            inputs = ["A"]
        elif role == "gate":
            inputs = ["CLK"]
        else:
            inputs = [pin for pin in pins if design.cells[master].get(pin) == "input"]
        sources = frozenset()
        for pin in inputs:
            for bit in pins.get(pin, []):
                sources |= clock_sources(design, bit, memo, depth + 1)
    memo[net] = sources
    return sources


def trace_chains(design, count):
    memo = {}
    chains = []
    for k in range(count):
        port = f"{SCAN_IN}[{k}]"
        net = design.find(port)
        flops, inversions, lockups, domains = [], 0, 0, set()
        visited = set()
        while True:
            stops = next_stop(design, net)
            if len(stops) != 1:
                where = flops[-1] if flops else port
                found = ", ".join(str(stop[1]) for stop in stops) or "nothing"
                fail(f"chain {k} forks or breaks after {where}: reaches {found}")
            index, name, step_inversions, step_lockups = stops[0]
            inversions += step_inversions
            lockups += step_lockups
            if index == "port":
                if name != f"{SCAN_OUT}[{k}]":
                    fail(f"chain {k} ends at {name}")
                break
            if index in visited:
                fail(f"chain {k} loops at {name}")
            visited.add(index)
            leaf_name, master, pins = design.leaves[index]
            sources = clock_sources(design, pins["CLK"][0], memo) - STATIC_TEST_PORTS
            domains.add("+".join(sorted(sources)) or "unclocked")
            flops.append(leaf_name)
            inversions += 1
            net = design.find(pins["QN"][0])
        chains.append({"index": k, "flops": flops, "invert": inversions % 2,
                       "lockups": lockups, "domains": sorted(domains)})
    return chains


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def cell_models(work, liberty_dir, flavours):
    models = os.path.join(work, "cells.v")
    sources = []
    for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for flavour in flavours:
            found = glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                fail(f"no TT Liberty file for {family} {flavour} in {liberty_dir}")
            sources.append(sorted(found)[0])
    if os.path.exists(models) and all(os.path.getmtime(models) > os.path.getmtime(path) for path in sources):
        return models

    liberty = os.path.join(work, "liberty")
    os.makedirs(liberty, exist_ok=True)
    plain = []
    for path in sources:
        target = os.path.join(liberty, os.path.basename(path).removesuffix(".gz"))
        if path.endswith(".gz"):
            with gzip.open(path, "rb") as source, open(target, "wb") as copy:
                shutil.copyfileobj(source, copy)
        else:
            shutil.copyfile(path, target)
        plain.append(target)

    # The clock gates are written with a statetable, which yosys cannot read,
    # so they are skipped here and modeled in gates.v.
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in plain)
    script += f"write_verilog -noattr {models}.tmp"
    with open(os.path.join(work, "yosys.log"), "w") as log:
        if subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"yosys could not read the Liberty files, see {work}/yosys.log")
    os.replace(models + ".tmp", models)
    return models


def gate_models(path, masters):
    with open(path, "w") as out:
        out.write("// Generated by scripts/scan_shift.py\n")
        for master in sorted(masters):
            out.write(f"module {master}(CLK, ENA, SE, GCLK);\n"
                      "  input CLK, ENA, SE;\n  output GCLK;\n  reg enable;\n"
                      "  always @* if (!CLK) enable = ENA | SE;\n"
                      "  assign GCLK = CLK & enable;\nendmodule\n")


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def testbench(path, top, shift_clocks, settings, width, cycles):
    lines = ["// Generated by scripts/scan_shift.py", "`timescale 1ns/1ps",
             "module scan_shift_tb;", "  reg shift_clock = 1'b0;",
             f"  reg  [{width - 1}:0] scan_in_bits;", f"  wire [{width - 1}:0] scan_out_bits;",
             f"  reg  [{width - 1}:0] stimulus [0:{cycles - 1}];", "  integer cycle, log;", ""]
    connections = []
    for port in top.ports:
        direction = top.direction[port]
        span = top.ranges.get(port)
        size = abs(span[0] - span[1]) + 1 if span else 1
        if port == SCAN_IN:
            connections.append(f".{port}(scan_in_bits)")
        elif port == SCAN_OUT:
            connections.append(f".{port}(scan_out_bits)")
        elif direction != "input":
            connections.append(f".{port}()")
        elif port in shift_clocks:
            connections.append(f".{port}(shift_clock)")
        else:
            value = next((value for pattern, value in settings if fnmatch.fnmatchcase(port, pattern)), 0)
            connections.append(f".{port}({size}'d{value})")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines += ["",
              "  initial begin",
              "    $readmemb(\"stimulus.txt\", stimulus);",
              "    log = $fopen(\"observed.txt\", \"w\");",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in_bits = stimulus[cycle];",
              "      #4;",
              "      $fdisplay(log, \"%b\", scan_out_bits);",
              "      #1 shift_clock = 1'b1;",
              "      #5 shift_clock = 1'b0;",
              "    end",
              "    $fclose(log);",
              "    $finish;",
              "  end",
              "endmodule"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    global SCAN_IN, SCAN_OUT
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--shift-clock", action="append", required=True)
    parser.add_argument("--set", action="append", default=[], help="PORT_PATTERN=VALUE")
    parser.add_argument("--sram", action="append", default=[])
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                                "platforms/asap7/lib/NLDM"))
    parser.add_argument("--flavours", default="LVT RVT SLVT")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--cells", help="folder for the cell models, shared between runs")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    SCAN_IN, SCAN_OUT = arguments.scan_in, arguments.scan_out

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    settings = [tuple(item.split("=", 1)) for item in arguments.set]

    # Netlists and models
    modules = {}
    for path in arguments.netlists:
        if not os.path.exists(path):
            fail(f"netlist {path} not found")
        modules.update(Parser(tokens(open(path).read())).modules())
    if arguments.top not in modules:
        fail(f"module {arguments.top} not found in {' '.join(arguments.netlists)}")

    cell_dir = os.path.abspath(arguments.cells or os.path.join(work, "..", "cells"))
    os.makedirs(cell_dir, exist_ok=True)
    models = cell_models(cell_dir, arguments.liberty_dir, arguments.flavours.split())
    cells = library_pins([models] + arguments.sram)
    used = {master for module in modules.values() for master, _, _ in module.instances}
    gates = {master for master in used if kind(master) == "gate" and master not in cells}
    gate_models(os.path.join(work, "gates.v"), gates)
    for master in gates:
        cells[master] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}

    # Chains
    design = Design(modules, cells, arguments.top)
    top = modules[arguments.top]
    for port in arguments.shift_clock:
        if port not in top.direction:
            fail(f"shift clock {port} is not a port of {arguments.top}")
    width = len(top.bits(SCAN_IN))
    if width != len(top.bits(SCAN_OUT)):
        fail(f"{SCAN_IN} and {SCAN_OUT} differ in width")
    chains = trace_chains(design, width)

    errors = []
    print(f"{'chain':>5}  {'flops':>5}  {'lockups':>7}  {'polarity':<8}  {'domain':<12}  last flop")
    for chain in chains:
        last = chain["flops"][-1] if chain["flops"] else "-"
        print(f"{chain['index']:>5}  {len(chain['flops']):>5}  {chain['lockups']:>7}  "
              f"{'inverted' if chain['invert'] else 'true':<8}  {','.join(chain['domains']):<12}  {last}")
        if not chain["flops"]:
            errors.append(f"chain {chain['index']} holds no flop")
        if len(chain["flops"]) > CHAIN_LIMIT:
            errors.append(f"chain {chain['index']} holds {len(chain['flops'])} flops, limit {CHAIN_LIMIT}")
        if len(chain["domains"]) != 1 or "unclocked" in chain["domains"] or "+" in chain["domains"][0]:
            errors.append(f"chain {chain['index']} mixes clock domains: {' '.join(chain['domains'])}")
        if FIRST_STAGE.search(last.rsplit("/", 1)[-1]):
            errors.append(f"chain {chain['index']} ends on synchronizer first stage {last}")

    # Stimulus and simulation
    lengths = [len(chain["flops"]) for chain in chains]
    cycles = max(lengths) + 128
    generator = random.Random(arguments.seed)
    stimulus = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    with open(os.path.join(work, "stimulus.txt"), "w") as out:
        for row in stimulus:
            out.write("".join(str(bit) for bit in reversed(row)) + "\n")
    testbench(os.path.join(work, "scan_shift_tb.v"), top, arguments.shift_clock, settings, width, cycles)

    sources = [os.path.abspath(path) for path in arguments.netlists + arguments.sram] + \
              [models, os.path.join(work, "gates.v"), os.path.join(work, "scan_shift_tb.v")]
    compile_log = os.path.join(work, "iverilog.log")
    with open(compile_log, "w") as log:
        if subprocess.run(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb"] + sources,
                          cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"iverilog failed, see {compile_log}")
    with open(os.path.join(work, "vvp.log"), "w") as log:
        if subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=work, stdout=log,
                          stderr=subprocess.STDOUT).returncode:
            fail(f"vvp failed, see {work}/vvp.log")

    # Comparison
    observed = []
    for line in open(os.path.join(work, "observed.txt")):
        line = line.strip()
        observed.append([line[width - 1 - k] for k in range(width)])
    if len(observed) != cycles:
        fail(f"simulation gave {len(observed)} of {cycles} cycles")
    for chain in chains:
        k, length = chain["index"], len(chain["flops"])
        if length == 0:
            continue
        wrong = [t for t in range(length, cycles)
                 if observed[t][k] != str(stimulus[t - length][k] ^ chain["invert"])]
        if wrong:
            errors.append(f"chain {k} mismatches in {len(wrong)} of {cycles - length} cycles, "
                          f"first at cycle {wrong[0]} (got {observed[wrong[0]][k]})")

    shifted = sum(cycles - length for length in lengths)
    print(f"scan shift: {width} chains, {sum(lengths)} flops, {cycles} cycles, {shifted} bits compared")
    for error in errors:
        print(f"scan shift: FAIL {error}")
    if errors:
        sys.exit(1)
    print("scan shift: PASS")


if __name__ == "__main__":
    main()
