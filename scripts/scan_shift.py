#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/scan/scan_shift_tb.sv"
MODEL_DIR = ROOT / "models"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBERTY_FILES = [
    "asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
]
CHAINS = 8


class CheckFailed(Exception):
    pass


# netlist reader

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=~])
  | (?P<other>.)
""", re.X | re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def constant_bits(literal):
    size, _, value = literal.replace(" ", "").partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "0")
    return ["1'b" + bit for bit in bits]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                raise CheckFailed(f"unparsed text {match.group()!r} at {path}:{line_of(self.text, match.start())}")
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                if not SIMPLE_NAME.fullmatch(value):
                    value = "\\" + value
                kind = "name"
            self.tokens.append((kind, value, match.start(), match.end()))
        self.position = 0
        self.modules = []
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.declared = set()
        self.instances = []
        self.assigns = []
        self.parse()

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "", len(self.text), len(self.text))
        return self.tokens[self.position]

    def take(self, expected=None, kind=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected) or (kind is not None and token[0] != kind):
            want = expected or kind or "more text"
            raise CheckFailed(f"unparsed statement at {self.path}:{line_of(self.text, token[2])}: "
                              f"expected {want}, found {token[1]!r}")
        self.position += 1
        return token[1]

    def take_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take(kind="number"))
        self.take(":")
        low = int(self.take(kind="number"))
        self.take("]")
        return high, low

    def declare(self, name, bounds):
        self.declared.add(name)
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.vectors[name] = bits
        return bits

    def reference(self):
        kind, value = self.peek()[:2]
        if value == "{":
            self.take("{")
            bits = self.reference()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.reference()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            if "'" not in value:
                raise CheckFailed(f"unsized constant {value} at {self.path}:{line_of(self.text, self.peek()[2])}")
            return constant_bits(value)
        name = self.take(kind="name")
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take(kind="number"))
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take(kind="number"))
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return list(self.vectors.get(name, [name]))

    def parse(self):
        while self.peek()[0] != "end":
            self.take("module")
            self.modules.append(self.take(kind="name"))
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    self.port_order.append(self.take(kind="name"))
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
            self.take(";")
            while self.peek()[1] != "endmodule":
                self.statement()
            self.take("endmodule")

    def statement(self):
        kind, keyword, offset = self.peek()[:3]
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            bounds = self.take_range()
            while True:
                name = self.take(kind="name")
                bits = self.declare(name, bounds)
                if keyword != "wire":
                    self.ports[name] = (keyword, bits)
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take(";")
        elif keyword == "assign":
            self.take()
            left = self.reference()
            self.take("=")
            right = self.reference()
            self.take(";")
            if len(left) != len(right):
                raise CheckFailed(f"assign of unequal widths at {self.path}:{line_of(self.text, offset)}")
            self.assigns.append((left, right))
        elif kind == "name" and keyword not in ("module", "endmodule"):
            cell = self.take()
            name_span = self.peek()[2:]
            name = self.take(kind="name")
            pins = {}
            self.take("(")
            while self.peek()[1] != ")":
                self.take(".")
                pin = self.take(kind="name")
                self.take("(")
                pins[pin] = [] if self.peek()[1] == ")" else self.reference()
                self.take(")")
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            self.instances.append((cell, name, pins, offset, name_span))
        else:
            raise CheckFailed(f"unparsed statement at {self.path}:{line_of(self.text, offset)}: {keyword!r}")


def simulation_copy(netlist, work):
    clashes = [(name, span) for _, name, _, _, span in netlist.instances if name in netlist.declared]
    if not clashes:
        return netlist.path, []
    taken = netlist.declared | {name for _, name, _, _, _ in netlist.instances}
    pieces = []
    last = 0
    for name, (start, end) in clashes:
        suffix = 0
        renamed = f"{name}_cell"
        while renamed in taken:
            suffix += 1
            renamed = f"{name}_cell{suffix}"
        taken.add(renamed)
        if name.startswith("\\"):
            renamed = renamed + " "
        pieces += [netlist.text[last:start], renamed]
        last = end
    pieces.append(netlist.text[last:])
    copy = work / "netlist.v"
    copy.write_text("".join(pieces))
    return copy, [name for name, _ in clashes]


# cell models

PORT_DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:(?:wire|reg|logic)\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)")
MODULE_TEXT = re.compile(r"^module\s+(\w+)\s*(.*?)^endmodule", re.M | re.S)


class Cell:
    def __init__(self, name, body, source):
        self.name = name
        self.body = body
        self.source = source
        self.pins = {}
        for direction, high, low, pin in PORT_DECLARATION.findall(body):
            width = abs(int(high) - int(low)) + 1 if high else 1
            self.pins[pin] = (direction, width)
        inputs = [pin for pin, (direction, _) in self.pins.items() if direction == "input"]
        outputs = [pin for pin, (direction, _) in self.pins.items() if direction == "output"]
        self.inputs = inputs
        self.outputs = outputs
        generated = source is None
        self.is_flop = generated and re.search(r"always @\((pos|neg)edge", body) is not None
        self.is_tie = generated and not inputs and len(outputs) == 1
        self.is_buffer = False
        self.is_inverter = False
        if generated and len(inputs) == 1 and len(outputs) == 1 and not self.is_flop:
            statements = [line.strip() for line in body.splitlines()
                          if line.strip().startswith("assign")]
            if statements == [f"assign {outputs[0]} = {inputs[0]};"]:
                self.is_buffer = True
            elif statements == [f"assign {outputs[0]} = ~{inputs[0]};"]:
                self.is_inverter = True
        self.is_and2 = False
        if generated and len(inputs) == 2 and len(outputs) == 1 and not self.is_flop:
            statements = [line.strip().replace(" ", "") for line in body.splitlines()
                          if line.strip().startswith("assign")]
            self.is_and2 = statements in ([f"assign{outputs[0]}=({inputs[0]}&{inputs[1]});"],
                                          [f"assign{outputs[0]}=({inputs[1]}&{inputs[0]});"],
                                          [f"assign{outputs[0]}={inputs[0]}&{inputs[1]};"],
                                          [f"assign{outputs[0]}={inputs[1]}&{inputs[0]};"])


def run(command, log, timeout, what):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"{what} timed out after {timeout} s (log {log})")
        except FileNotFoundError:
            raise CheckFailed(f"{what} could not start: {command[0]} not found")
    if result.returncode != 0:
        tail = log.read_text().strip().splitlines()[-5:]
        for line in tail:
            print(f"  {line}")
        raise CheckFailed(f"{what} failed with exit code {result.returncode} (log {log})")


def load_cells(work, used, timeout):
    library = work / "liberty_cells.v"
    commands = []
    for vt in ("LVT", "SLVT"):
        for pattern in LIBERTY_FILES:
            path = LIBERTY_DIR / pattern.format(vt=vt)
            if not path.exists():
                raise CheckFailed(f"missing liberty file {path}")
            # the clock gate has a statetable that read_liberty cannot model, so it is skipped here
            commands.append(f"read_liberty -ignore_miss_func {path}")
    commands += ["opt_clean", f"write_verilog -noattr {library}"]
    run(["yosys", "-q", "-p", "; ".join(commands)], work / "liberty_cells.log", timeout, "yosys cell models")

    cells = {}
    for match in MODULE_TEXT.finditer(library.read_text()):
        cells[match.group(1)] = Cell(match.group(1), match.group(2), None)
    for path in sorted(MODEL_DIR.glob("*.v")):
        for match in MODULE_TEXT.finditer(path.read_text()):
            cells[match.group(1)] = Cell(match.group(1), match.group(2), path)

    generated = []
    hand_models = set()
    physical = []
    for name in sorted(used):
        cell = cells.get(name)
        if cell is None:
            if used[name]:
                raise CheckFailed(f"no model for cell {name}")
            physical.append(name)
            cells[name] = Cell(name, "", work)
        elif cell.source is None:
            generated.append(f"module {name}{cell.body}endmodule\n")
        else:
            hand_models.add(cell.source)

    # cells without a single connection (taps, fillers) get empty modules
    model = work / "cells.v"
    model.write_text("\n".join(generated) + "".join(f"module {name};\nendmodule\n" for name in physical))
    return cells, [model] + sorted(hand_models), physical


# chain trace

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.parent = {}
        for left, right in netlist.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        self.drivers = {}
        self.loads = {}
        self.instance_pins = {}
        for cell_name, name, pins, offset, _ in netlist.instances:
            cell = cells[cell_name]
            connections = {}
            for pin, bits in pins.items():
                if pin not in cell.pins:
                    raise CheckFailed(f"cell {cell_name} has no pin {pin} (instance {name}, "
                                      f"{netlist.path}:{line_of(netlist.text, offset)})")
                direction, width = cell.pins[pin]
                if bits and len(bits) != width:
                    raise CheckFailed(f"pin {name}/{pin} takes {width} bits, given {len(bits)}")
                nets = [self.find(bit) for bit in bits]
                connections[pin] = nets
                table = self.drivers if direction == "output" else self.loads
                for net in nets:
                    table.setdefault(net, []).append((name, pin))
            self.instance_pins[name] = (cell, connections)
        for direction, bits in netlist.ports.values():
            table = self.drivers if direction == "input" else self.loads
            for bit in bits:
                table.setdefault(self.find(bit), []).append((None, bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        root_a, root_b = self.find(a), self.find(b)
        if root_a != root_b:
            # a constant stays the root, so a tied net is seen as tied
            if root_b.startswith("1'b"):
                root_a, root_b = root_b, root_a
            self.parent[root_b] = root_a

    def net(self, instance, pin):
        nets = self.instance_pins[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def endpoints(self, net, inverters=0, buffers=0, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = []
        for instance, pin in self.loads.get(net, []):
            if instance is None:
                if pin.startswith("scan_out["):
                    found.append((None, pin, inverters, buffers))
                continue
            cell = self.instance_pins[instance][0]
            if cell.is_flop and pin == "SI":
                found.append((instance, pin, inverters, buffers))
            elif cell.is_buffer or cell.is_inverter:
                output = self.net(instance, cell.outputs[0])
                if output is not None:
                    found += self.endpoints(output, inverters + cell.is_inverter, buffers + cell.is_buffer, seen)
            elif cell.is_and2:
                # the gate that holds scan_out low outside shift, passed only when its
                # other input comes from scan_en
                other = [self.net(instance, name) for name in cell.inputs if name != pin]
                output = self.net(instance, cell.outputs[0])
                if len(other) == 1 and self.source_is(other[0], "scan_en") and output is not None:
                    found += self.endpoints(output, inverters, buffers, seen)
        return found

    def source_is(self, net, port):
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return False
            instance, pin = drivers[0]
            if instance is None:
                return pin == port
            cell = self.instance_pins[instance][0]
            if not cell.is_buffer:
                return False
            net = self.net(instance, cell.inputs[0])
        return False

    def is_tied(self, net):
        if net is None or net.startswith("1'b"):
            return True
        drivers = self.drivers.get(net, [])
        return len(drivers) == 1 and drivers[0][0] is not None and self.instance_pins[drivers[0][0]][0].is_tie

    def trace(self, chain):
        start = f"scan_in[{chain}]"
        if start not in self.netlist.ports.get("scan_in", ("", []))[1]:
            raise CheckFailed(f"no port {start}")
        net = self.find(start)
        flops = []
        inverters = 0
        buffers = 0
        inversions = 0
        members = set()
        while True:
            reached = self.endpoints(net)
            if not reached:
                raise CheckFailed(f"chain {chain} is broken after {len(flops)} flops: net {net} reaches no SI pin "
                                  f"and no scan_out")
            if len(reached) > 1:
                names = ", ".join(f"{instance or pin}" for instance, pin, _, _ in reached[:4])
                raise CheckFailed(f"chain {chain} forks after {len(flops)} flops at net {net} ({names})")
            instance, pin, path_inverters, path_buffers = reached[0]
            inverters += path_inverters
            inversions += path_inverters
            buffers += path_buffers
            if instance is None:
                if pin != f"scan_out[{chain}]":
                    raise CheckFailed(f"chain {chain} ends at {pin} after {len(flops)} flops")
                return flops, inverters, buffers, inversions % 2 == 1
            if instance in members:
                raise CheckFailed(f"chain {chain} loops back to {instance}")
            members.add(instance)
            flops.append(instance)
            cell = self.instance_pins[instance][0]
            if len(cell.outputs) != 1:
                raise CheckFailed(f"scan cell {cell.name} has {len(cell.outputs)} outputs")
            inversions += cell.outputs[0].endswith("N")
            net = self.net(instance, cell.outputs[0])
            if net is None:
                raise CheckFailed(f"chain {chain} is broken at {instance}: output {cell.outputs[0]} is open")


def check_structure(design):
    chains = []
    for chain in range(CHAINS):
        traced = design.trace(chain)
        chains.append(traced[0])
        yield chain, traced

    flops = {name for name, (cell, _) in design.instance_pins.items() if cell.is_flop}
    spares = {name for name in flops if design.is_tied(design.net(name, "CLK"))}
    chained = set()
    for members in chains:
        for name in members:
            if name in chained:
                raise CheckFailed(f"flop {name} is in two chains")
            chained.add(name)
    loose = sorted(flops - spares - chained)
    if loose:
        raise CheckFailed(f"flops in no chain: {len(loose)}, for example {', '.join(loose[:3])}")

    # shift mode needs scan_en at every SE pin, through buffers only
    wrong = [name for name, (cell, _) in design.instance_pins.items()
             if "SE" in cell.pins and name not in spares
             and not design.source_is(design.net(name, "SE"), "scan_en")]
    if wrong:
        raise CheckFailed(f"SE pins not driven from scan_en: {len(wrong)}, for example {', '.join(wrong[:3])}")
    print(f"{len(flops)} flops in the netlist, {len(chained)} in chains, {len(spares)} spares with a tied clock left out")


# shift simulation

def simulate(args, work, sources, plusargs):
    if args.simulator == "verilator":
        objects = work / "obj"
        binary = objects / "Vscan_shift_tb"
        command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "scan_shift_tb",
                   f"+define+SCAN_TOP={args.top}",
                   "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--x-assign", "unique", "--x-initial", "unique", "-Mdir", str(objects),
                   # the model runs for well under a second, so the C++ is built without optimisation
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0"]
        run(command + [str(path) for path in sources], work / "build.log", args.timeout, "verilator build")
        # flops start from random values instead of X, which verilator lacks
        command = [str(binary), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"]
    else:
        binary = work / "scan_shift.vvp"
        command = ["iverilog", "-g2012", f"-DSCAN_TOP={args.top}", "-s", "scan_shift_tb", "-o", str(binary)]
        run(command + [str(path) for path in sources], work / "build.log", args.timeout, "iverilog build")
        command = ["vvp", "-n", str(binary)]
    log = work / "sim.log"
    run(command + plusargs, log, args.timeout, "shift simulation")

    lines = [line for line in log.read_text().splitlines() if line.strip() and not line.startswith("- ")]
    for line in lines:
        if line.startswith("chain ") or line.startswith("SHIFT"):
            print(f"  {line}")
    results = [line for line in lines if line.startswith("SHIFT ")]
    if len(results) != 1:
        raise CheckFailed(f"simulation gave {len(results)} results instead of one (log {log})")
    if not results[0].startswith("SHIFT PASS"):
        raise CheckFailed(results[0].partition(": ")[2] or results[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", default="cowbell_sch")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scan")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--margin", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    args.netlist = args.netlist.absolute()
    args.work = args.work.absolute()

    started = time.monotonic()
    summary = {"chains": 0, "flops": 0}
    try:
        if not args.netlist.is_file():
            raise CheckFailed(f"no netlist at {args.netlist}")
        work = args.work / args.netlist.stem
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)

        netlist = Netlist(args.netlist)
        if netlist.modules != [args.top]:
            raise CheckFailed(f"expected the flat module {args.top}, found {', '.join(netlist.modules) or 'none'}")
        used = {}
        for cell, _, pins, _, _ in netlist.instances:
            used[cell] = used.get(cell, False) or any(pins.values())
        cells, models, physical = load_cells(work, used, args.timeout)
        if physical:
            print(f"cells without connections, modelled empty: {', '.join(physical)}")
        design = Design(netlist, cells)
        print(f"{args.netlist}: {len(netlist.instances)} instances")

        print("chain  flops  inverters  buffers  output")
        plusargs = [f"+period_ns={args.period_ns}", f"+margin={args.margin}", f"+seed={args.seed}"]
        for chain, (flops, inverters, buffers, inverted) in check_structure(design):
            summary["chains"] += 1
            summary["flops"] += len(flops)
            print(f"{chain:<6} {len(flops):<6} {inverters:<10} {buffers:<8} {'inverted' if inverted else 'true'}")
            plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={int(inverted)}"]
        if summary["flops"] == 0:
            raise CheckFailed("no flops in any chain")

        # verilog keeps instances and nets in one name space, and verilator rejects a clash
        simulated, renamed = simulation_copy(netlist, work)
        if renamed:
            print(f"warning: {len(renamed)} instances share a name with a net ({', '.join(renamed[:3])}, ...), "
                  f"renamed in {simulated}")
        simulate(args, work, [BENCH, simulated] + models, plusargs)
    except CheckFailed as failure:
        print(f"run time {time.monotonic() - started:.0f} s")
        print(f"scan shift: {summary['chains']} chains, {summary['flops']} flops, FAIL: {failure}")
        return 1
    print(f"run time {time.monotonic() - started:.0f} s")
    print(f"scan shift: {summary['chains']} chains, {summary['flops']} flops, PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
