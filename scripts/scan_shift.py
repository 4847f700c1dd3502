#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched slc_slice or slc_top netlist."""

import argparse
import gzip
import os
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb/scan/scan_shift_tb.sv"
MACRO_MODELS = ["tb/models/fakeram_256x128.v", "tb/models/fakeregfile_128x64.v", "tb/models/fakeregfile_64x64.v"]
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = ["R", "L", "SL"]

SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^(DHL|DLL)x")
CLOCK_GATE = re.compile(r"^ICGx")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Failure(Exception):
    pass


# Netlist reading

class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokens_of(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    return TOKEN.findall(text)


def read_netlist(path):
    tokens = tokens_of(path)
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            context = " ".join(tokens[max(0, position - 8):position + 8])
            raise Failure(f"{path}: expected '{value}' at '{context}'")
        position += 1

    def read_range():
        nonlocal position
        expect("[")
        msb = int(tokens[position])
        position += 1
        lsb = msb
        if tokens[position] == ":":
            lsb = int(tokens[position + 1])
            position += 2
        expect("]")
        return msb, lsb

    def read_expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits += read_expression(module)
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if "'" in token:
            position += 1
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", "").lower().replace("x", "0").replace("z", "0"), base)
            return [f"'{(number >> index) & 1}" for index in reversed(range(int(width)))]
        position += 1
        if tokens[position] == "[":
            msb, lsb = read_range()
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        return module.port_bits(token)

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        while tokens[position] != ";":
            position += 1
        position += 1

        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                bounds = read_range() if tokens[position] == "[" else None
                while True:
                    name = tokens[position]
                    position += 1
                    if bounds:
                        module.vectors[name] = bounds
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                position += 1
                while True:
                    left = read_expression(module)
                    expect("=")
                    right = read_expression(module)
                    module.assigns.append((left, right))
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            else:
                cell = keyword
                position += 1
                if tokens[position] == "#":
                    raise Failure(f"{path}: parameters on instances of {cell} are not read")
                name = tokens[position]
                position += 1
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    pins[pin] = [] if tokens[position] == ")" else read_expression(module)
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                module.instances.append(Instance(cell, name, pins))
        position += 1
    return modules


def read_model_ports(path):
    """Port directions and widths of behavioural models with ANSI headers."""
    ports = {}
    for name, header in re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", path.read_text(), flags=re.S):
        entries = {}
        for direction, bounds, port in re.findall(
                r"\b(input|output|inout)\b(?:\s+(?:reg|wire|logic))?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)", header):
            width = None
            if bounds:
                msb, lsb = (int(value) for value in re.findall(r"\d+", bounds))
                width = (msb, lsb)
            entries[port] = (direction, width)
        ports[name] = entries
    return ports


def read_cell_ports(path):
    ports = {}
    current = None
    for line in path.read_text().splitlines():
        match = re.match(r"module\s+(\S+?)\s*\(", line)
        if match:
            current = ports.setdefault(match.group(1), {})
            continue
        match = re.match(r"\s*(input|output)\s+(\S+);", line)
        if match and current is not None:
            current[match.group(2)] = (match.group(1), None)
    return ports


# Cell models

ICG_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;

  always @*
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
"""


def liberty_files():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    found = []
    for group in LIBERTY_GROUPS:
        for flavour in FLAVOURS:
            paths = sorted(platform.glob(f"asap7sc7p5t_{group}_{flavour}VT_TT_nldm_*.lib*"))
            if not paths:
                raise Failure(f"no TT Liberty for {group} {flavour}VT under {platform}")
            found.append(paths[-1])
    return found


def build_cell_models(folder):
    """Behavioural cells from the Liberty functions; Yosys skips the clock gates, which get their own model."""
    models = folder / "asap7_cells.v"
    sources = liberty_files()
    if models.exists() and all(models.stat().st_mtime > path.stat().st_mtime for path in sources):
        return models
    if not shutil.which("yosys"):
        raise Failure("yosys is not installed")
    folder.mkdir(parents=True, exist_ok=True)
    work = Path(tempfile.mkdtemp(dir=folder))
    commands = []
    for path in sources:
        target = work / path.name.removesuffix(".gz")
        if path.suffix == ".gz":
            with gzip.open(path, "rb") as source, open(target, "wb") as sink:
                shutil.copyfileobj(source, sink)
        else:
            shutil.copyfile(path, target)
        commands.append(f"read_liberty -ignore_miss_func {target}")
    written = work / "cells.v"
    commands.append(f"write_verilog -noattr {written}")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        shutil.rmtree(work)
        raise Failure("yosys could not build the cell models: " + (result.stderr or result.stdout).strip()[-400:])
    written.write_text("// Generated by scripts/scan_shift.py from the ASAP7 TT Liberty (Yosys read_liberty)\n"
                       + written.read_text())
    os.replace(written, models)
    shutil.rmtree(work)
    return models


class Library:
    def __init__(self, cell_file, macro_files, modules):
        self.ports = read_cell_ports(cell_file)
        for path in macro_files:
            self.ports.update(read_model_ports(path))
        self.modules = modules
        self.extra = {}

    def known(self, cell):
        return cell in self.ports or cell in self.modules or cell in self.extra

    def add_clock_gate(self, cell):
        self.extra[cell] = ICG_MODEL.format(name=cell)
        self.ports[cell] = {"CLK": ("input", None), "ENA": ("input", None), "SE": ("input", None),
                            "GCLK": ("output", None)}

    def add_physical(self, cell):
        self.extra[cell] = f"module {cell};\nendmodule\n"
        self.ports[cell] = {}

    def pin_bits(self, cell, pin, count):
        """The names and directions of an instance pin's bits, most significant first."""
        if cell in self.modules:
            module = self.modules[cell]
            if pin not in module.ports:
                raise Failure(f"{cell} has no port {pin}")
            bits = module.port_bits(pin)
            direction = module.ports[pin]
        else:
            entry = self.ports.get(cell, {}).get(pin)
            if entry is None:
                raise Failure(f"the model of {cell} has no pin {pin}")
            direction, width = entry
            if width is None:
                bits = [pin]
            else:
                msb, lsb = width
                step = -1 if msb >= lsb else 1
                bits = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
        if len(bits) != count:
            raise Failure(f"{cell} pin {pin} has {len(bits)} bits, connected to {count}")
        return bits, direction


# Connectivity

class Graph:
    """Bit-level nets of one module: drivers and loads of every net."""

    def __init__(self, module, library):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(target, source)
        self.drivers = {}
        self.loads = {}
        self.pin_net = []
        for number, instance in enumerate(module.instances):
            nets = {}
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                names, direction = library.pin_bits(instance.cell, pin, len(bits))
                for name, bit in zip(names, bits):
                    net = self.net(bit)
                    nets[name] = net
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(net, []).append((number, name))
            self.pin_net.append(nets)
        self.inputs = {}
        self.outputs = {}
        for port, direction in module.ports.items():
            for bit in module.port_bits(port):
                (self.inputs if direction == "input" else self.outputs)[self.net(bit)] = bit

    def root(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            if second.startswith("'"):
                first, second = second, first
            self.alias[second] = first

    def net(self, bit):
        return self.root(bit)

    def instance(self, number):
        return self.module.instances[number]


class Element:
    """One stage of a chain: a flop, a lockup latch, or a chain through a block instance."""

    def __init__(self, kind, instance, inner=None, clock=None):
        self.kind = kind
        self.instance = instance
        self.inner = inner
        self.clock = clock


class Chain:
    def __init__(self, start, end, elements, inversions):
        self.start = start
        self.end = end
        self.elements = elements
        self.inversions = inversions

    def flops(self):
        return sum(element.inner.flops() if element.kind == "block" else element.kind == "flop"
                   for element in self.elements)

    def latches(self):
        return sum(element.inner.latches() if element.kind == "block" else element.kind == "latch"
                   for element in self.elements)


class Tracer:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.graphs = {}
        self.block_chains = {}
        self.visited = {}

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self.modules[name], self.library)
        return self.graphs[name]

    def scan_loads(self, graph, net, inversions=0, seen=None):
        """Chain inputs that a net reaches through buffers and inverters."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        if net in graph.outputs and graph.outputs[net].startswith("scan_out"):
            found.append(("port", graph.outputs[net], inversions))
        for number, pin in graph.loads.get(net, []):
            cell = graph.instance(number).cell
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", number, inversions))
            elif LATCH.match(cell) and pin == "D":
                found.append(("latch", number, inversions))
            elif cell in self.modules and pin.startswith("scan_in"):
                found.append(("block", (number, pin), inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = graph.pin_net[number].get("Y")
                if output is not None:
                    step = 1 if INVERTER.match(cell) else 0
                    found += self.scan_loads(graph, output, inversions + step, seen)
        return found

    def describe(self, graph, load):
        kind, what, _ = load
        if kind == "port":
            return f"port {what}"
        if kind == "block":
            number, pin = what
            return f"{graph.instance(number).name} pin {pin}"
        return f"{graph.instance(what).name} ({kind})"

    def clock_of(self, graph, net, depth=0):
        """The input port (or other source) that clocks a net, through buffers, inverters and clock gates."""
        if net in graph.inputs:
            return graph.inputs[net]
        if depth > 64:
            return "deep clock path"
        for number, pin in graph.drivers.get(net, []):
            instance = graph.instance(number)
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                return self.clock_of(graph, graph.pin_net[number].get("A"), depth + 1)
            if CLOCK_GATE.match(instance.cell):
                return self.clock_of(graph, graph.pin_net[number].get("CLK"), depth + 1)
            return f"{instance.name} ({instance.cell})"
        return "undriven"

    def source_clocks(self, graph, net, limit=4000):
        """Clocks of the registers in the fan-in cone of a net."""
        clocks = set()
        waiting = [net]
        seen = set()
        while waiting and len(seen) < limit:
            net = waiting.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for number, _ in graph.drivers.get(net, []):
                instance = graph.instance(number)
                if FLOP.match(instance.cell) or LATCH.match(instance.cell):
                    clocks.add(self.clock_of(graph, graph.pin_net[number].get("CLK")))
                elif instance.cell not in self.modules and not CLOCK_GATE.match(instance.cell):
                    for pin, input_net in graph.pin_net[number].items():
                        if self.library.ports.get(instance.cell, {}).get(pin, ("output",))[0] == "input":
                            waiting.append(input_net)
        return clocks

    def first_sync_stage(self, graph, number):
        """A flop of a synchronizer whose D comes from another clock domain."""
        instance = graph.instance(number)
        path = re.split(r"[./]", instance.name.lstrip("\\"))[:-1]
        if not any("sync" in part.lower() for part in path):
            return False
        own = self.clock_of(graph, graph.pin_net[number].get("CLK"))
        return any(clock != own for clock in self.source_clocks(graph, graph.pin_net[number].get("D")))

    def walk(self, name, start):
        """Follow one chain from an input port bit of a module to a scan output port."""
        graph = self.graph(name)
        visited = self.visited.setdefault(name, set())
        net = graph.net(start)
        elements = []
        inversions = 0
        last = start
        while True:
            loads = self.scan_loads(graph, net)
            if not loads:
                raise Failure(f"broken after {last}: its output reaches no scan input or scan output")
            if len(loads) > 1:
                targets = ", ".join(self.describe(graph, load) for load in loads[:4])
                raise Failure(f"forked after {last}: its output reaches {targets}")
            kind, what, steps = loads[0]
            inversions += steps
            if kind == "port":
                if elements and elements[-1].kind == "flop":
                    number = elements[-1].instance
                    if self.first_sync_stage(graph, number):
                        raise Failure(f"ends on the synchronizer first stage {graph.instance(number).name}")
                return Chain(start, what, elements, inversions)
            if kind == "block":
                number, pin = what
                instance = graph.instance(number)
                inner = self.block_chain(instance.cell, pin)
                elements.append(Element("block", number, inner))
                inversions += inner.inversions
                net = graph.pin_net[number].get(inner.end)
                last = f"{instance.name} pin {inner.end}"
                if net is None:
                    raise Failure(f"broken after {last}: the pin is not connected")
                continue
            if what in visited:
                raise Failure(f"loop or second chain through {graph.instance(what).name}")
            visited.add(what)
            instance = graph.instance(what)
            clock = self.clock_of(graph, graph.pin_net[what].get("CLK"))
            if kind == "flop":
                elements.append(Element("flop", what, clock=clock))
                inversions += 1
                net = graph.pin_net[what].get("QN")
            else:
                elements.append(Element("latch", what, clock=clock))
                net = graph.pin_net[what].get("Q")
            last = instance.name
            if net is None:
                raise Failure(f"broken after {last}: its output is not connected")

    def block_chain(self, cell, pin):
        key = (cell, pin)
        if key not in self.block_chains:
            try:
                chain = self.walk(cell, pin)
            except Failure as error:
                raise Failure(f"inside {cell} from {pin}: {error}")
            expected = pin.replace("scan_in", "scan_out")
            if chain.end != expected:
                raise Failure(f"inside {cell}: {pin} arrives at {chain.end}, not {expected}")
            self.block_chains[key] = chain
        return self.block_chains[key]

    def unstitched(self, name):
        graph = self.graph(name)
        visited = self.visited.get(name, set())
        return [instance.name for number, instance in enumerate(graph.module.instances)
                if SCAN_FLOP.match(instance.cell) and number not in visited]

    def unscanned(self, name):
        counts = {}
        for instance in self.graph(name).module.instances:
            if FLOP.match(instance.cell) and not SCAN_FLOP.match(instance.cell):
                counts[instance.cell] = counts.get(instance.cell, 0) + 1
        return counts

    def clock_gate_enables(self, name):
        graph = self.graph(name)
        counts = {}
        for number, instance in enumerate(graph.module.instances):
            if CLOCK_GATE.match(instance.cell):
                source = self.test_enable_of(graph, graph.pin_net[number].get("SE"))
                counts[source] = counts.get(source, 0) + 1
        return counts

    def test_enable_of(self, graph, net, depth=0):
        if net is None:
            return "open"
        if net.startswith("'"):
            return f"tied {net[1]}"
        if net in graph.inputs:
            return graph.inputs[net]
        for number, _ in graph.drivers.get(net, []):
            instance = graph.instance(number)
            if BUFFER.match(instance.cell) and depth < 64:
                return self.test_enable_of(graph, graph.pin_net[number].get("A"), depth + 1)
            if instance.cell.startswith("TIEHI"):
                return "tied 1"
            if instance.cell.startswith("TIELO"):
                return "tied 0"
            return f"{instance.name} ({instance.cell})"
        return "undriven"

    def clocks(self, name, chain):
        """Clock ports of a chain's stages, seen from the module that holds it."""
        graph = self.graph(name)
        found = []
        for element in chain.elements:
            if element.kind == "block":
                instance = graph.instance(element.instance)
                for clock in self.clocks(instance.cell, element.inner):
                    net = graph.pin_net[element.instance].get(clock)
                    outer = self.clock_of(graph, net) if net is not None else f"{instance.name} {clock} open"
                    if outer not in found:
                        found.append(outer)
            elif element.clock not in found:
                found.append(element.clock)
        return found


# Broken netlist for the negative case

def instance_span(text, name):
    """Start and end offsets of an instance statement in a netlist."""
    pattern = re.compile(r"(?m)^\s*\S+\s+" + re.escape(name) + (r"\s" if name.startswith("\\") else r"\b") + r"\s*\(")
    match = pattern.search(text)
    if not match:
        raise Failure(f"instance {name} not found in the netlist text")
    end = text.index(";", match.end())
    return match.start(), end + 1


def break_netlist(source, target, chain, graph, mode):
    """Copy a netlist with one scan connection changed in the middle of a chain."""
    flops = [element.instance for element in chain.elements if element.kind == "flop"]
    if len(flops) < 4:
        raise Failure("the chain is too short to break")
    middle = len(flops) // 2
    victim = graph.instance(flops[middle])
    text = source.read_text()
    start, end = instance_span(text, victim.name)
    statement = text[start:end]
    if mode == "si":
        # SI joins the previous flop's SI net, so that flop's output is left open and its input forks.
        before = instance_span(text, graph.instance(flops[middle - 1]).name)
        match = re.search(r"\.SI\((.*?)\)\s*[,)]", text[before[0]:before[1]], flags=re.S)
        if not match:
            raise Failure("no SI pin on the flop before the one to move")
        replacement = match.group(1)
        changed = re.sub(r"\.SI\((.*?)\)(\s*[,)])", lambda found: f".SI({replacement}){found.group(2)}",
                         statement, count=1, flags=re.S)
        note = f"SI of {victim.name} moved to the SI net of {graph.instance(flops[middle - 1]).name}"
    else:
        # SE tied low: the flop captures its functional input while the chain shifts.
        changed = re.sub(r"\.SE\((.*?)\)(\s*[,)])", lambda found: f".SE(1'b0){found.group(2)}",
                         statement, count=1, flags=re.S)
        note = f"SE of {victim.name} tied to 0"
    if changed == statement:
        raise Failure(f"could not change {victim.name}")
    target.write_text(text[:start] + changed + text[end:])
    return note


# Simulation

def write_netlist(odb, target):
    if not shutil.which("openroad"):
        raise Failure("openroad is not installed")
    script = target.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {target}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=900)
    if result.returncode != 0 or not target.exists():
        raise Failure(f"openroad could not write a netlist from {odb}: " + result.stderr.strip()[-400:])


def run(command, log, timeout, cwd=None):
    started = time.monotonic()
    with open(log, "w") as output:
        # Own process group, so that a time-out also ends the compilers that Verilator starts
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"{Path(command[0]).name} timed out after {timeout} s (log {log})")
        except BaseException:
            os.killpg(process.pid, signal.SIGKILL)
            raise
    if process.returncode != 0:
        tail = Path(log).read_text().strip().splitlines()[-6:]
        raise Failure(f"{Path(command[0]).name} failed (log {log}): " + " | ".join(tail))
    return time.monotonic() - started


def simulate(folder, files, top_level, chains, cycles, seed, jobs, timeout):
    if not shutil.which("verilator"):
        raise Failure("verilator is not installed")
    objects = folder / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "-j", str(jobs), "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-LATCH",
               "-Wno-COMBDLY", "-Wno-PINMISSING", "-Wno-TIMESCALEMOD", "-Wno-IMPLICITSTATIC",
               f"-GCHAINS={chains}", f"-GCYCLES={cycles}", f"-GSEED={seed}",
               "--Mdir", str(objects), "-o", "scan_shift_sim"]
    if top_level:
        command.append("+define+SCAN_TOP")
    command += [str(path) for path in files]
    build = run(command, folder / "verilator.log", timeout)
    log = folder / "simulation.log"
    shift = run([str(objects / "scan_shift_sim")], log, timeout, cwd=folder)
    return build, shift, log.read_text()


def read_stream(text, chains, cycles):
    lines = [line.split() for line in text.splitlines() if line.startswith("SHIFT ")]
    if not any(line == ["SHIFT", "END"] for line in lines):
        raise Failure("the simulation did not reach its end")
    samples = [line for line in lines if len(line) == 4]
    if len(samples) != cycles or [int(line[1]) for line in samples] != list(range(cycles)):
        raise Failure(f"the simulation printed {len(samples)} samples, not {cycles} in order")
    try:
        inputs = [int(line[2], 16) for line in samples]
        outputs = [int(line[3], 16) for line in samples]
    except ValueError:
        raise Failure("the simulation printed an unknown value on a scan port")
    return ([[(value >> index) & 1 for value in inputs] for index in range(chains)],
            [[(value >> index) & 1 for value in outputs] for index in range(chains)])


def compare(pattern, response, length, inverted):
    for cycle in range(length, len(pattern)):
        if response[cycle] != pattern[cycle - length] ^ inverted:
            return cycle
    return None


def observed_delay(pattern, response):
    """The delay and polarity that explain a chain's output, if any does."""
    for delay in range(len(pattern) - 16):
        for inverted in (0, 1):
            if compare(pattern, response, delay, inverted) is None:
                return delay, inverted
    return None


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice", required=True, help="slc_slice netlist (.v) or placed database (.odb)")
    parser.add_argument("--top", help="slc_top netlist (.v) or database (.odb); the slice is then its block")
    parser.add_argument("--break", dest="breakage", choices=["si", "se"],
                        help="run on a copy with one SI moved (si) or one SE tied low (se); must fail")
    parser.add_argument("--out", help="build folder (default build/scan/NAME)")
    parser.add_argument("--margin", type=int, default=64, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    arguments = parser.parse_args()

    level = "slc_top" if arguments.top else "slc_slice"
    label = level + (f"-break-{arguments.breakage}" if arguments.breakage else "")
    folder = (Path(arguments.out) if arguments.out else ROOT / "build/scan" / label).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    failed = []
    started = time.monotonic()

    try:
        # netlists
        netlists = {}
        for name, given in (("slc_slice", arguments.slice), ("slc_top", arguments.top)):
            if given is None:
                continue
            path = Path(given)
            if not path.exists():
                raise Failure(f"no netlist {path}")
            if path.suffix == ".odb":
                written = folder / f"{name}.v"
                write_netlist(path.resolve(), written)
                print(f"netlist {written} written from {path}")
                path = written
            netlists[name] = path

        macro_files = [ROOT / path for path in MACRO_MODELS]
        for path in macro_files + [BENCH]:
            if not path.exists():
                raise Failure(f"missing {path.relative_to(ROOT)}")
        cell_file = build_cell_models(ROOT / "build/scan/cells")

        modules = {}
        for name, path in netlists.items():
            found = read_netlist(path)
            if name not in found:
                raise Failure(f"{path} has no module {name}")
            modules[name] = found[name]
        library = Library(cell_file, macro_files, modules)
        for module in modules.values():
            for instance in module.instances:
                if library.known(instance.cell):
                    continue
                if CLOCK_GATE.match(instance.cell):
                    library.add_clock_gate(instance.cell)
                elif PHYSICAL.match(instance.cell) and not any(instance.pins.values()):
                    library.add_physical(instance.cell)
                else:
                    raise Failure(f"no model for {instance.cell} ({instance.name})")

        # negative case
        if arguments.breakage:
            tracer = Tracer(modules, library)
            original = netlists[level]
            chain = tracer.walk(level, modules[level].port_bits("scan_in")[-1])
            broken = folder / f"{level}_broken.v"
            note = break_netlist(original, broken, chain, tracer.graph(level), arguments.breakage)
            print(f"broken copy {broken}: {note}")
            netlists[level] = broken
            modules[level] = read_netlist(broken)[level]
            library.modules = modules

        # chains
        read_time = time.monotonic() - started
        traced_from = time.monotonic()
        tracer = Tracer(modules, library)
        scan_in = modules[level].port_bits("scan_in")
        if not scan_in or "scan_in" not in modules[level].ports:
            raise Failure(f"{level} has no scan_in port")
        count = len(scan_in)
        chains = {}
        for port in reversed(scan_in):
            index = int(re.search(r"\[(\d+)\]$", port).group(1)) if "[" in port else 0
            try:
                chain = tracer.walk(level, port)
                if chain.end != f"scan_out[{index}]" and not (count == 1 and chain.end == "scan_out"):
                    raise Failure(f"arrives at {chain.end}")
                chains[index] = chain
            except Failure as error:
                chains[index] = f"chain {index}  {port}: {error}  FAIL"
                failed.append(f"chain {index}")
        trace_time = time.monotonic() - traced_from

        for name in modules:
            if name not in tracer.graphs:
                continue
            left = tracer.unstitched(name)
            if left and all(isinstance(chain, Chain) for chain in chains.values()):
                failed.append(f"{name} unstitched")
                print(f"{name}: {len(left)} scan flops on no chain, for example {', '.join(left[:3])}  FAIL")
            for cell, number in sorted(tracer.unscanned(name).items()):
                print(f"{name}: {number} x {cell} without scan")
            for source, number in sorted(tracer.clock_gate_enables(name).items()):
                print(f"{name}: {number} clock gates with the test enable on {source}")

        # shift
        traced = {index: chain for index, chain in chains.items() if isinstance(chain, Chain)}
        longest = max((chain.flops() for chain in traced.values()), default=0)
        cycles = longest + arguments.margin
        extra = folder / "scan_cells.v"
        extra.write_text("// Generated by scripts/scan_shift.py: clock gates and physical cells\n"
                         + "\n".join(library.extra.values()))
        files = [cell_file, extra] + macro_files + [netlists["slc_slice"]]
        if level == "slc_top":
            files.append(netlists["slc_top"])
        files.append(BENCH)
        build_time, shift_time, text = simulate(folder, files, level == "slc_top", count, cycles, arguments.seed,
                                                arguments.jobs, arguments.timeout)
        patterns, responses = read_stream(text, count, cycles)

        for index in sorted(chains):
            chain = chains[index]
            if not isinstance(chain, Chain):
                print(chain)
                continue
            flops = chain.flops()
            inverted = chain.inversions & 1
            graph = tracer.graph(level)
            parts = []
            own = 0
            for element in chain.elements + [None]:
                if element is not None and element.kind != "block":
                    own += element.kind == "flop"
                    continue
                if own:
                    parts.append(f"{level} {own}")
                    own = 0
                if element is not None:
                    parts.append(f"{graph.instance(element.instance).name} {element.inner.start} {element.inner.flops()}")
            layout = f" ({' + '.join(parts)})" if len(parts) > 1 else ""
            latches = chain.latches()
            summary = (f"chain {index}  scan_in[{index}] -> {chain.end}  {flops} flops{layout}  "
                       f"{chain.inversions} inversions ({'inverting' if inverted else 'non-inverting'})  "
                       f"{latches} lockup latches  clock {'+'.join(tracer.clocks(level, chain))}")
            mismatch = compare(patterns[index], responses[index], flops, inverted)
            if mismatch is None:
                print(f"{summary}  PASS")
                continue
            failed.append(f"chain {index}")
            seen = observed_delay(patterns[index], responses[index])
            if seen is None:
                why = f"first mismatch in cycle {mismatch}, no delay explains the output"
            else:
                why = f"output matches a delay of {seen[0]} cycles{', inverted' if seen[1] else ''}"
            print(f"{summary}  FAIL ({why})")

        print(f"time: netlists and models {read_time:.1f} s, trace {trace_time:.1f} s, verilator build {build_time:.1f} s, "
              f"shift of {cycles} cycles {shift_time:.1f} s, total {time.monotonic() - started:.1f} s")
    except Failure as error:
        print(f"error: {error}")
        failed.append("run")
    except Exception as error:
        print(f"error: {type(error).__name__}: {error}")
        failed.append("run")

    print("SCAN FAIL" if failed else "SCAN PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
