#!/usr/bin/env python3
# discrete gate sizing after the clock tree, after "Gate Sizing for Cell Library
# Based Designs" (S. Hu, M. Ketkar, J. Hu), section Algorithms: a continuous
# solution, then dynamic-programming rounding guided by it.
#
# delays come from the NLDM tables of the SS libraries (worst of rise and fall,
# late cell derate applied). each cell gets an offset that makes the model give
# the arrival and slew that OpenSTA reported for it as placed, so only changes
# are taken from the tables, and wires, clock arrivals and exceptions stay as
# OpenSTA has them.

import argparse
import fnmatch
import gzip
import os
import re
import time

import numpy as np

CELL_DERATE = 1.05
SLEW_LIMIT = 320.0
SLEW_GUARD = 0.8
HOLD_MARGIN = 5.0
# the model read up to 2 ps optimistic near zero slack against OpenSTA
MODEL_ALLOWANCE = 5.0
LEAKAGE_WEIGHT = 1e-6   # um2 per pW
CRITICAL_SLACK = 15.0
CONTINUOUS_ROUNDS = 40
RECOVERY_ROUNDS = 8
SOLUTIONS_PER_GATE = 64
SOLUTIONS_PER_STAGE = 32
TIME_SCALE = 10.0       # ps
AREA_SCALE = 0.01458    # um2, one site

SIZE_NAME = re.compile(r"^([A-Z0-9]+?)(xp\d+|x\d+(?:p\d+)?f?)_ASAP7_75t_(L|SL)$")
TOKEN = re.compile(r'([\w.]+)\s*\(([^)]*)\)\s*([{;])|(\})|([\w.]+)[ \t]*:[ \t]*("[^"]*"|[^;\n]*?)[ \t]*(?:;|\n)')
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


# liberty

def numbers(text):
    return np.array([float(item) for item in text.replace('"', " ").replace(",", " ").split()])


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    templates = {}
    stack = []
    cell = pin = timing = table = template = leakage = None
    for match in TOKEN.finditer(text):
        group, argument, opening, closing, key, value = match.groups()
        if closing:
            kind = stack.pop() if stack else None
            if kind == "cell":
                cells[cell["name"]] = cell
                cell = None
            elif kind == "pin":
                pin = None
            elif kind == "timing":
                pin["arcs"].append(timing)
                timing = None
            elif kind == "table":
                table = None
            elif kind == "template":
                template = None
            elif kind == "leakage":
                if "when" not in leakage and leakage.get("related_pg_pin") == "VDD":
                    cell["leakage"] = leakage.get("value", 0.0)
                leakage = None
            continue

        if group is not None and opening == "{":
            argument = argument.strip().strip('"')
            if group == "cell":
                cell = {"name": argument, "area": 0.0, "leakage": 0.0, "pins": {}}
                kind = "cell"
            elif group == "pin" and cell is not None:
                pin = {"direction": "", "capacitance": 0.0, "max_capacitance": None, "function": "", "arcs": []}
                cell["pins"][argument] = pin
                kind = "pin"
            elif group == "timing" and pin is not None:
                timing = {"related_pin": "", "timing_type": "combinational", "tables": {}}
                kind = "timing"
            elif group in TABLES and timing is not None:
                table = {"template": argument}
                timing["tables"][group] = table
                kind = "table"
            elif group == "lu_table_template" and cell is None:
                template = templates.setdefault(argument, {})
                kind = "template"
            elif group == "leakage_power" and cell is not None and pin is None:
                leakage = {}
                kind = "leakage"
            else:
                kind = group
            stack.append(kind)
            continue

        if group is not None:
            target = table if table is not None else template
            if target is not None and group in ("index_1", "index_2", "values"):
                target[group] = numbers(argument)
            continue

        value = value.strip('"')
        if leakage is not None:
            leakage[key] = float(value) if key == "value" else value
        elif timing is not None:
            if table is None and key in ("related_pin", "timing_type"):
                timing[key] = value
        elif pin is not None:
            if key == "direction":
                pin["direction"] = value
            elif key in ("capacitance", "max_capacitance"):
                pin[key] = float(value)
            elif key == "function":
                pin["function"] = " ".join(value.split())
        elif cell is not None and key == "area":
            cell["area"] = float(value)

    # tables that leave their indices to the template
    for cell in cells.values():
        for pin in cell["pins"].values():
            for arc in pin["arcs"]:
                for table in arc["tables"].values():
                    known = templates.get(table.pop("template", None), {})
                    for index in ("index_1", "index_2"):
                        if index not in table and index in known:
                            table[index] = known[index]


class Library:
    def __init__(self, paths):
        raw = {}
        for path in paths:
            read_liberty(path, raw)
        self.cells = {}
        index_1, index_2, delay, slew = [], [], [], []
        for name, cell in raw.items():
            inputs = {}
            outputs = {}
            for pin_name, pin in cell["pins"].items():
                if pin["direction"] == "input":
                    inputs[pin_name] = pin["capacitance"]
                    continue
                if pin["direction"] != "output":
                    continue
                arcs = {}
                for arc in pin["arcs"]:
                    if arc["timing_type"] not in ("combinational", "rising_edge"):
                        continue
                    tables = arc["tables"]
                    if not all(name in tables and "index_1" in tables[name] and "index_2" in tables[name]
                               and tables[name]["values"].size == 49 for name in TABLES):
                        continue
                    first = tables["cell_rise"]
                    if not all(np.array_equal(tables[name]["index_1"], first["index_1"])
                               and np.array_equal(tables[name]["index_2"], first["index_2"]) for name in TABLES):
                        continue
                    shaped = {name: tables[name]["values"].reshape(7, 7) for name in TABLES}
                    index_1.append(first["index_1"])
                    index_2.append(first["index_2"])
                    delay.append(np.maximum(shaped["cell_rise"], shaped["cell_fall"]))
                    slew.append(np.maximum(shaped["rise_transition"], shaped["fall_transition"]))
                    arcs[arc["related_pin"]] = len(delay) - 1
                outputs[pin_name] = {"arcs": arcs, "max_capacitance": pin["max_capacitance"],
                                     "function": pin["function"]}
            self.cells[name] = {"area": cell["area"], "leakage": cell["leakage"],
                                "inputs": inputs, "outputs": outputs}
        self.index_1 = np.array(index_1)
        self.index_2 = np.array(index_2)
        self.delay = np.array(delay)
        self.slew = np.array(slew)

    def lookup(self, arcs, slews, loads):
        # bilinear, and extrapolated past the table edges as OpenSTA does
        arcs = np.asarray(arcs)
        slews = np.asarray(slews, dtype=float)
        loads = np.asarray(loads, dtype=float)
        index_1 = self.index_1[arcs]
        index_2 = self.index_2[arcs]
        row = np.clip((index_1 <= slews[..., None]).sum(-1) - 1, 0, 5)
        column = np.clip((index_2 <= loads[..., None]).sum(-1) - 1, 0, 5)
        x0 = np.take_along_axis(index_1, row[..., None], -1)[..., 0]
        x1 = np.take_along_axis(index_1, row[..., None] + 1, -1)[..., 0]
        y0 = np.take_along_axis(index_2, column[..., None], -1)[..., 0]
        y1 = np.take_along_axis(index_2, column[..., None] + 1, -1)[..., 0]
        u = (slews - x0) / (x1 - x0)
        v = (loads - y0) / (y1 - y0)
        results = []
        for values in (self.delay, self.slew):
            results.append((1 - u) * (1 - v) * values[arcs, row, column] + u * (1 - v) * values[arcs, row + 1, column]
                           + (1 - u) * v * values[arcs, row, column + 1] + u * v * values[arcs, row + 1, column + 1])
        return results

    def strength(self, name):
        output = next(iter(self.cells[name]["outputs"].values()))
        arc = next(iter(output["arcs"].values()), None)
        if arc is None:
            return 0.0
        delays, _ = self.lookup([arc, arc], [20.0, 20.0], [5.76, 11.52])
        return 1.0 / max(delays[1] - delays[0], 1e-6)


# timing graph

def number(text):
    try:
        found = float(text)
    except ValueError:
        return None
    return found if abs(found) < 1e6 else None


class Design:
    def __init__(self, path, library):
        self.library = library
        self.tighten = 0.0
        self.dont_use = []
        cells = {}
        nets = {}
        boundary = []
        ports = []
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                kind = fields[0] if fields else ""
                if kind == "cell":
                    cells[fields[1]] = {"master": fields[2], "fixed": fields[3] == "1", "inputs": {}, "outputs": {}}
                elif kind == "pin":
                    name, lib_pin, direction, net = fields[1:5]
                    side = "inputs" if direction == "input" else "outputs"
                    cells[name][side][lib_pin] = [net] + [number(text) for text in fields[5:9]]
                elif kind == "net":
                    nets[fields[1]] = float(fields[2])
                elif kind == "boundary":
                    net, inst, master, lib_pin, direction = fields[1:6]
                    boundary.append((net, inst, master, lib_pin, direction,
                                     [number(text) for text in fields[6:10]], True))
                elif kind == "port":
                    ports.append((fields[1], fields[2], fields[3], number(fields[4]), number(fields[5])))
                elif kind == "tighten":
                    self.tighten = round(float(fields[1]), 3)
                elif kind == "dont_use":
                    self.dont_use = fields[1:]
        self.build(cells, nets, boundary, ports)
        self.levelise()
        self.size_ladders()
        self.calibrate()

    def allowed(self, master):
        return not any(fnmatch.fnmatchcase(master, pattern) for pattern in self.dont_use)

    def cost(self, name):
        cell = self.library.cells[name]
        return cell["area"] + LEAKAGE_WEIGHT * cell["leakage"]

    def ladder(self, master):
        # same function at other drive strengths, and the LVT twins of an SLVT
        # cell, cheapest first. a master that another beats in both cost and
        # drive is left out (XNOR2x1 is larger than XNOR2x2 and loads its
        # drivers more), unless it is the placed one.
        library = self.library
        match = SIZE_NAME.match(master)
        if not match or master not in library.cells:
            return [master]
        base, _, vt = match.groups()
        cell = library.cells[master]
        signature = (sorted(cell["inputs"]), sorted((pin, out["function"]) for pin, out in cell["outputs"].items()))
        members = []
        for name, other in library.cells.items():
            found = SIZE_NAME.match(name)
            if not found or found.group(1) != base or found.group(3) not in (vt, "L"):
                continue
            if (sorted(other["inputs"]), sorted((pin, out["function"]) for pin, out in other["outputs"].items())) \
                    != signature:
                continue
            if name == master or self.allowed(name):
                members.append((self.cost(name), library.strength(name), name))
        kept = []
        for cost, strength, name in members:
            beaten = any(other_cost <= cost and other_strength >= strength and other_name != name
                         and (other_cost, other_strength) != (cost, strength)
                         for other_cost, other_strength, other_name in members)
            if name == master or not beaten:
                kept.append((cost, -strength, name))
        return [name for _, _, name in sorted(kept)]

    def build(self, cells, nets, boundary, ports):
        library = self.library
        modelled = {}
        for name, cell in cells.items():
            lib_cell = library.cells.get(cell["master"])
            if lib_cell is None or len(cell["outputs"]) != 1:
                continue
            output = next(iter(cell["outputs"]))
            arcs = lib_cell["outputs"].get(output, {}).get("arcs")
            timed = [pin for pin, data in cell["inputs"].items() if data[1] is not None]
            if arcs and all(pin in arcs for pin in timed):
                modelled[name] = cell

        # cells the model cannot describe are boundary points, like registers
        for name, cell in cells.items():
            if name not in modelled:
                for side, direction in (("inputs", "input"), ("outputs", "output")):
                    for lib_pin, data in cell[side].items():
                        boundary.append((data[0], name, cell["master"], lib_pin, direction, data[1:5], False))

        self.names = sorted(modelled)
        count = len(self.names)
        self.master = [modelled[name]["master"] for name in self.names]
        self.fixed = np.array([modelled[name]["fixed"] for name in self.names])
        self.out_pin = [next(iter(modelled[name]["outputs"])) for name in self.names]
        out_data = [modelled[name]["outputs"][pin] for name, pin in zip(self.names, self.out_pin)]
        self.out_net = [data[0] for data in out_data]
        self.arrival = np.array([np.nan if data[1] is None else data[1] for data in out_data])
        self.out_slew = np.array([data[2] or 0.0 for data in out_data])
        self.slack = np.array([np.inf if data[3] is None else data[3] - self.tighten for data in out_data])
        self.hold = np.array([np.inf if data[4] is None else data[4] for data in out_data])
        driver = {net: node for node, net in enumerate(self.out_net)}

        outside = {}
        for net, inst, master, lib_pin, direction, timing, register in boundary:
            if direction == "output":
                outside[net] = (master, lib_pin)

        # arcs into the modelled cells
        arc_node, arc_pin, arc_driver, arc_net, arc_arrival, arc_slew = [], [], [], [], [], []
        for node, name in enumerate(self.names):
            for lib_pin, (net, arrival, slew, slack, hold) in sorted(modelled[name]["inputs"].items()):
                if arrival is not None:
                    arc_node.append(node)
                    arc_pin.append(lib_pin)
                    arc_driver.append(driver.get(net, -1))
                    arc_net.append(net)
                    arc_arrival.append(arrival)
                    arc_slew.append(slew or 0.0)
        self.arc_node = np.array(arc_node, dtype=np.int64)
        self.arc_pin = arc_pin
        self.arc_driver = np.array(arc_driver, dtype=np.int64)
        self.arc_net = arc_net
        self.arc_sta_arrival = np.array(arc_arrival)
        self.arc_sta_slew = np.array(arc_slew)
        inside = self.arc_driver >= 0
        source = np.maximum(self.arc_driver, 0)
        timed = inside & np.isfinite(self.arrival[source])
        self.arc_wire = np.where(timed, self.arc_sta_arrival - self.arrival[source], 0.0)
        self.arc_slew_step = np.where(inside, self.arc_sta_slew - self.out_slew[source], 0.0)
        self.net_total = np.array([nets.get(net, 0.0) for net in self.out_net])

        # registers and unmodelled cells slow down as their loads grow
        self.arc_outside_slope = np.zeros(len(arc_node))
        for position, net in enumerate(arc_net):
            if arc_driver[position] >= 0 or net not in outside:
                continue
            master, lib_pin = outside[net]
            output = library.cells.get(master, {}).get("outputs", {}).get(lib_pin)
            if output and output["arcs"]:
                arc = next(iter(output["arcs"].values()))
                load = nets.get(net, 1.0)
                delays, _ = library.lookup([arc, arc], [20.0, 20.0], [load, load + 1.0])
                self.arc_outside_slope[position] = CELL_DERATE * (delays[1] - delays[0])
        self.outside_arcs = np.flatnonzero(~inside & (self.arc_outside_slope != 0))
        net_ids = {}
        self.outside_net = np.array([net_ids.setdefault(arc_net[position], len(net_ids))
                                     for position in self.outside_arcs], dtype=np.int64)

        # endpoints and their slack, at the driving cell's output
        endpoint_node, endpoint_slack, endpoint_name, endpoint_register = [], [], [], []
        for net, inst, master, lib_pin, direction, timing, register in boundary:
            if direction == "input" and net in driver and timing[2] is not None \
                    and np.isfinite(self.arrival[driver[net]]):
                endpoint_node.append(driver[net])
                endpoint_slack.append(timing[2] - self.tighten)
                endpoint_name.append(inst)
                endpoint_register.append(register)
        for net, port, direction, slew, slack in ports:
            if direction == "output" and net in driver and slack is not None \
                    and np.isfinite(self.arrival[driver[net]]):
                endpoint_node.append(driver[net])
                endpoint_slack.append(slack - self.tighten)
                endpoint_name.append(port)
                endpoint_register.append(False)
        self.endpoint_node = np.array(endpoint_node, dtype=np.int64)
        self.endpoint_slack = np.array(endpoint_slack)
        self.endpoint_name = endpoint_name
        self.endpoint_register = np.array(endpoint_register, dtype=bool)

        self.start_names = {}
        for net, inst, master, lib_pin, direction, timing, register in boundary:
            if direction == "output" and register:
                self.start_names.setdefault(net, set()).add(inst)

        # worst slew at the load pins of each output, and its rise over the wire
        self.load_slew_placed = self.out_slew.copy()
        np.maximum.at(self.load_slew_placed, self.arc_driver[inside], self.arc_sta_slew[inside])
        for net, inst, master, lib_pin, direction, timing, register in boundary:
            if direction == "input" and net in driver and timing[1] is not None:
                node = driver[net]
                self.load_slew_placed[node] = max(self.load_slew_placed[node], timing[1])
        self.load_slew_step = self.load_slew_placed - self.out_slew

    def levelise(self):
        count = len(self.names)
        self.fanin_arcs = [[] for _ in range(count)]
        self.fanout_arcs = [[] for _ in range(count)]
        for position, (node, source) in enumerate(zip(self.arc_node, self.arc_driver)):
            self.fanin_arcs[node].append(position)
            if source >= 0:
                self.fanout_arcs[source].append(position)
        pending = np.array([sum(1 for position in arcs if self.arc_driver[position] >= 0)
                            for arcs in self.fanin_arcs])
        level = np.zeros(count, dtype=np.int64)
        ready = list(np.flatnonzero(pending == 0))
        done = 0
        while ready:
            node = ready.pop()
            done += 1
            for position in self.fanout_arcs[node]:
                target = self.arc_node[position]
                level[target] = max(level[target], level[node] + 1)
                pending[target] -= 1
                if pending[target] == 0:
                    ready.append(target)
        if done != count:
            raise SystemExit("gate_size: combinational loop in the timing graph")
        self.level = level
        self.order = np.lexsort((np.arange(count), level))
        arc_order = np.lexsort((self.arc_node, level[self.arc_node]))
        arc_level = level[self.arc_node[arc_order]]
        self.arc_levels = [arc_order[arc_level == value] for value in range(level.max() + 1)]

    def size_ladders(self):
        library = self.library
        count = len(self.names)
        known = {}
        self.ladders = []
        self.position = np.zeros(count, dtype=np.int64)
        for node, master in enumerate(self.master):
            if master not in known:
                known[master] = self.ladder(master)
            ladder = [master] if self.fixed[node] else known[master]
            self.ladders.append(ladder)
            self.position[node] = ladder.index(master)
        self.size_count = np.array([len(ladder) for ladder in self.ladders])
        self.width = self.size_count.max()

        # per arc and ladder step: table row and pin capacitance. steps past the
        # top of a short ladder repeat its last master.
        arc_count = len(self.arc_node)
        self.arc_lib = np.zeros((arc_count, self.width), dtype=np.int64)
        self.arc_cap = np.zeros((arc_count, self.width))
        for position, (node, pin) in enumerate(zip(self.arc_node, self.arc_pin)):
            ladder = self.ladders[node]
            for step in range(self.width):
                cell = library.cells[ladder[min(step, len(ladder) - 1)]]
                self.arc_lib[position, step] = cell["outputs"][self.out_pin[node]]["arcs"][pin]
                self.arc_cap[position, step] = cell["inputs"][pin]
        self.area = np.zeros((count, self.width))
        self.weight = np.zeros((count, self.width))
        for node, ladder in enumerate(self.ladders):
            for step in range(self.width):
                name = ladder[min(step, len(ladder) - 1)]
                self.area[node, step] = library.cells[name]["area"]
                self.weight[node, step] = self.cost(name)

        self.placed_caps = self.arc_cap[np.arange(arc_count), self.position[self.arc_node]]
        inside = self.arc_driver >= 0
        self.fixed_load = self.net_total - np.bincount(self.arc_driver[inside], weights=self.placed_caps[inside],
                                                       minlength=count)

    def caps(self, sizes):
        low = np.floor(sizes).astype(np.int64)
        fraction = sizes - low
        high = np.minimum(low + 1, self.size_count - 1)
        nodes = self.arc_node
        rows = np.arange(len(nodes))
        return (1 - fraction[nodes]) * self.arc_cap[rows, low[nodes]] + fraction[nodes] * self.arc_cap[rows, high[nodes]]

    def loads(self, sizes):
        inside = self.arc_driver >= 0
        return self.fixed_load + np.bincount(self.arc_driver[inside], weights=self.caps(sizes)[inside],
                                             minlength=len(self.names))

    def tables(self, arcs, sizes, slews, loads):
        # continuous sizes blend the two masters either side
        nodes = self.arc_node[arcs]
        low = np.floor(sizes[nodes]).astype(np.int64)
        fraction = sizes[nodes] - low
        high = np.minimum(low + 1, self.size_count[nodes] - 1)
        delay_low, slew_low = self.library.lookup(self.arc_lib[arcs, low], slews, loads)
        delay_high, slew_high = self.library.lookup(self.arc_lib[arcs, high], slews, loads)
        return (1 - fraction) * delay_low + fraction * delay_high, (1 - fraction) * slew_low + fraction * slew_high

    def outside_change(self, sizes):
        shift = np.zeros(len(self.arc_node))
        if len(self.outside_arcs):
            change = self.caps(sizes) - self.placed_caps
            per_net = np.bincount(self.outside_net, weights=change[self.outside_arcs])
            shift[self.outside_arcs] = self.arc_outside_slope[self.outside_arcs] * per_net[self.outside_net]
        return shift

    def evaluate(self, sizes, required_end=None, calibrating=False):
        sizes = np.asarray(sizes, dtype=float)
        count = len(self.names)
        loads = self.loads(sizes)
        arrival = np.full(count, -np.inf)
        slew = np.zeros(count)
        delays = np.zeros(len(self.arc_node))
        shift = self.outside_change(sizes)
        for arcs in self.arc_levels:
            nodes = self.arc_node[arcs]
            sources = self.arc_driver[arcs]
            inside = sources >= 0
            source = np.maximum(sources, 0)
            if calibrating:
                in_arrival = self.arc_sta_arrival[arcs]
                in_slew = self.arc_sta_slew[arcs]
            else:
                in_arrival = np.where(inside, arrival[source] + self.arc_wire[arcs],
                                      self.arc_sta_arrival[arcs] + shift[arcs])
                in_slew = np.where(inside, slew[source] + self.arc_slew_step[arcs], self.arc_sta_slew[arcs])
            delay, out_slew = self.tables(arcs, sizes, in_slew, loads[nodes])
            delay = CELL_DERATE * delay
            if not calibrating:
                delay += self.delay_offset[nodes]
                out_slew += self.slew_offset[nodes]
            delays[arcs] = delay
            np.maximum.at(arrival, nodes, in_arrival + delay)
            np.maximum.at(slew, nodes, out_slew)
        if required_end is None:
            return arrival, slew, None, loads, delays
        required = required_end.copy()
        for arcs in reversed(self.arc_levels):
            arcs = arcs[self.arc_driver[arcs] >= 0]
            np.minimum.at(required, self.arc_driver[arcs],
                          required[self.arc_node[arcs]] - delays[arcs] - self.arc_wire[arcs])
        return arrival, slew, required, loads, delays

    def calibrate(self):
        count = len(self.names)
        self.delay_offset = np.zeros(count)
        self.slew_offset = np.zeros(count)
        arrival, slew, _, _, _ = self.evaluate(self.position, calibrating=True)
        known = np.isfinite(self.arrival) & np.isfinite(arrival)
        self.delay_offset[known] = self.arrival[known] - arrival[known]
        self.slew_offset = np.where(np.isfinite(slew), self.out_slew - slew, 0.0)
        check, _, _, _, _ = self.evaluate(self.position)
        error = np.abs(check - self.arrival)[known]
        print(f"model against OpenSTA as placed: arrival error max {error.max():.2f} ps over {known.sum()} cells")

        # load sensitivity of each cell as placed, ps per fF
        loads = self.loads(self.position)[self.arc_node]
        lib_arcs = self.arc_lib[np.arange(len(self.arc_node)), self.position[self.arc_node]]
        low, _ = self.library.lookup(lib_arcs, np.full(len(lib_arcs), 20.0), loads)
        high, _ = self.library.lookup(lib_arcs, np.full(len(lib_arcs), 20.0), loads + 1.0)
        self.placed_slope = np.zeros(count)
        np.maximum.at(self.placed_slope, self.arc_node, CELL_DERATE * (high - low))

    def required_ends(self, margins):
        required = np.full(len(self.names), np.inf)
        np.minimum.at(required, self.endpoint_node, self.arrival[self.endpoint_node] + self.endpoint_slack - margins)
        return required

    def worst_arcs(self, sizes, slew, loads):
        # worst delay and output slew of every cell, its inputs and load held
        inside = self.arc_driver >= 0
        in_slew = np.where(inside, slew[np.maximum(self.arc_driver, 0)] + self.arc_slew_step, self.arc_sta_slew)
        delay, out_slew = self.tables(np.arange(len(self.arc_node)), sizes, in_slew, loads[self.arc_node])
        worst_delay = np.zeros(len(sizes))
        np.maximum.at(worst_delay, self.arc_node, CELL_DERATE * delay + self.delay_offset[self.arc_node])
        worst_slew = np.zeros(len(sizes))
        np.maximum.at(worst_slew, self.arc_node, out_slew + self.slew_offset[self.arc_node])
        return worst_delay, worst_slew

    def path_lengths(self, delays):
        # longest delay from the start points to each output, and on to the endpoints
        count = len(self.names)
        upstream = np.zeros(count)
        for arcs in self.arc_levels:
            sources = self.arc_driver[arcs]
            before = np.where(sources >= 0, upstream[np.maximum(sources, 0)], 0.0)
            np.maximum.at(upstream, self.arc_node[arcs], before + self.arc_wire[arcs] + delays[arcs])
        downstream = np.zeros(count)
        for arcs in reversed(self.arc_levels):
            arcs = arcs[self.arc_driver[arcs] >= 0]
            np.maximum.at(downstream, self.arc_driver[arcs],
                          downstream[self.arc_node[arcs]] + delays[arcs] + self.arc_wire[arcs])
        return upstream, downstream

    def cone(self, seed, forward):
        reached = seed.copy()
        for node in (self.order if forward else self.order[::-1]):
            if not reached[node]:
                continue
            if forward:
                reached[self.arc_node[self.fanout_arcs[node]]] = True
            else:
                sources = self.arc_driver[self.fanin_arcs[node]]
                reached[sources[sources >= 0]] = True
        return reached


# the derivative's wrapper prefixes every instance path
MATCHER = os.environ.get("INST_PREFIX", "") + "u_matcher"


def matcher_loop(design):
    # cells on paths from matcher registers and macro pins to matcher ones
    starts = np.zeros(len(design.names), dtype=bool)
    for position, net in enumerate(design.arc_net):
        if design.arc_driver[position] < 0 \
                and any(name.startswith(MATCHER) for name in design.start_names.get(net, ())):
            starts[design.arc_node[position]] = True
    ends = np.zeros(len(design.names), dtype=bool)
    for node, name, register in zip(design.endpoint_node, design.endpoint_name, design.endpoint_register):
        if register and name.startswith(MATCHER):
            ends[node] = True
    return design.cone(starts, True) & design.cone(ends, False)


# continuous solution
# every round gives each cell the share of its slack that its delay takes of
# the longest path through it, and moves the cell to the smallest size whose
# delay, with the change it makes to its drivers' delays, stays within that
# budget. cells short of slack get a negative budget and grow.

def continuous(design, members, sizes, required_end, period):
    sizes = sizes.astype(float)
    top = (design.size_count - 1).astype(float)
    offsets = (-1.0, -0.5, -0.25, 0.0, 0.25, 0.5, 1.0)
    driver_slope = np.where(design.arc_driver >= 0, design.placed_slope[np.maximum(design.arc_driver, 0)],
                            design.arc_outside_slope)
    slew_limit = np.maximum(SLEW_LIMIT * SLEW_GUARD, design.load_slew_placed) - design.load_slew_step
    for round_number in range(CONTINUOUS_ROUNDS):
        arrival, slew, required, loads, delays = design.evaluate(sizes, required_end)
        slack = np.where(np.isfinite(required - arrival), required - arrival, period)
        upstream, downstream = design.path_lengths(delays)
        cell_delay = np.zeros(len(sizes))
        np.maximum.at(cell_delay, design.arc_node, delays)
        damping = 0.7 if round_number < CONTINUOUS_ROUNDS // 2 else 0.4
        budget = damping * slack * cell_delay / np.maximum(upstream + downstream, 1.0)
        # the last rounds only grow cells that are short
        if round_number >= CONTINUOUS_ROUNDS - RECOVERY_ROUNDS:
            budget = np.minimum(budget, 0.0)

        caps_now = design.caps(sizes)
        best = sizes.copy()
        best_cost = np.full(len(sizes), np.inf)
        for offset in offsets:
            trial = np.clip(sizes + offset, 0.0, top)
            trial_delay, trial_slew = design.worst_arcs(trial, slew, loads)
            driver_change = np.full(len(sizes), -np.inf)
            np.maximum.at(driver_change, design.arc_node, driver_slope * (design.caps(trial) - caps_now))
            driver_change = np.where(np.isfinite(driver_change), driver_change, 0.0)
            fits = (trial_delay - cell_delay + driver_change <= budget) & (trial_slew <= slew_limit)
            # the smallest size that fits, else the fastest one tried
            cost = np.where(fits, trial, 1e6 + trial_delay)
            better = cost < best_cost
            best = np.where(better, trial, best)
            best_cost = np.where(better, cost, best_cost)
        sizes = np.where(members, best, sizes)
    arrival, slew, required, loads, delays = design.evaluate(sizes, required_end)
    return sizes, arrival, slew, required


# dynamic programming
# cells are taken level by level in topological order, and each level is a
# stage. a partial solution s is kept as its sizes, D(s) and W(s). here D(s) is
# the largest arrival less the continuous solution's required time over the
# stage's cells so far, since arrivals alone do not compare across paths with
# different clock arrivals. a solution that puts any processed cell later than
# that required time is dropped while another one meets it.

def candidate_sizes(design, members, current, nodes, sizes_continuous, slack_c, guide_loads, slew_c):
    library = design.library
    candidates = {}
    for node in nodes:
        if not members[node]:
            candidates[node] = [int(current[node])]
            continue
        top = design.size_count[node] - 1
        low = int(np.floor(sizes_continuous[node]))
        high = min(low + 1, top)
        options = {low, high}
        if slack_c[node] < CRITICAL_SLACK:
            options |= {max(low - 1, 0), min(high + 1, top)}

        arcs = design.fanin_arcs[node]
        if not arcs:
            candidates[node] = [int(current[node])]
            continue
        sources = design.arc_driver[arcs]
        driver_slope = np.where(sources >= 0, design.placed_slope[np.maximum(sources, 0)],
                                design.arc_outside_slope[arcs])
        in_slew = np.where(sources >= 0, slew_c[np.maximum(sources, 0)] + design.arc_slew_step[arcs],
                           design.arc_sta_slew[arcs])
        load = np.full(len(arcs), guide_loads[node])
        delay_now, _ = library.lookup(design.arc_lib[arcs, current[node]], in_slew, load)
        kept = [int(current[node])]
        for option in sorted(options - {int(current[node])}):
            delay, out_slew = library.lookup(design.arc_lib[arcs, option], in_slew, load)
            output = library.cells[design.ladders[node][option]]["outputs"][design.out_pin[node]]
            if out_slew.max() + design.slew_offset[node] + design.load_slew_step[node] \
                    > max(SLEW_LIMIT * SLEW_GUARD, design.load_slew_placed[node]):
                continue
            if output["max_capacitance"] is not None and guide_loads[node] > output["max_capacitance"]:
                continue
            # hold: the SS speed-up stands in for the FF one, and a smaller
            # input capacitance speeds up the drivers
            speedup = CELL_DERATE * (delay_now.max() - delay.max())
            if speedup > 0 and speedup > design.hold[node] - HOLD_MARGIN:
                continue
            driver_speedup = (driver_slope * (design.arc_cap[arcs, current[node]] - design.arc_cap[arcs, option])).max()
            driver_hold = min([design.hold[source] for source in sources if source >= 0], default=np.inf)
            if driver_speedup > 0 and driver_speedup > driver_hold - HOLD_MARGIN:
                continue
            kept.append(option)
        candidates[node] = sorted(kept)
    return candidates


def dynamic_program(design, members, current, sizes_continuous, reference, stats):
    arrival_c, slew_c, required_c = reference
    library = design.library
    count = len(design.names)
    guide = np.where(members, np.rint(sizes_continuous).astype(np.int64), current)

    # the sized cells and the fixed ones between them
    region = design.cone(members, True) & design.cone(members, False)
    nodes = design.order[region[design.order]]

    # each cell's budget is the continuous solution's required time, or its
    # arrival where that solution is already late
    budget = np.maximum(required_c, arrival_c)
    guide_loads = design.loads(guide)
    guide_caps = design.arc_cap[np.arange(len(design.arc_node)), guide[design.arc_node]]
    candidates = candidate_sizes(design, members, current, nodes, sizes_continuous, budget - arrival_c,
                                 guide_loads, slew_c)
    tried = sum(len(candidates[node]) for node in nodes if members[node])

    # load sensitivity of every size of the region's cells
    region_arcs = np.flatnonzero(region[design.arc_node])
    shape = (len(region_arcs), design.width)
    loads = np.broadcast_to(guide_loads[design.arc_node[region_arcs]][:, None], shape)
    low, _ = library.lookup(design.arc_lib[region_arcs], np.full(shape, 20.0), loads)
    high, _ = library.lookup(design.arc_lib[region_arcs], np.full(shape, 20.0), loads + 1.0)
    size_slope = np.zeros((count, design.width))
    np.maximum.at(size_slope, design.arc_node[region_arcs], CELL_DERATE * (high - low))
    remaining = {node: int(region[design.arc_node[design.fanout_arcs[node]]].sum()) for node in nodes}

    # frontier: arrival, slew and load sensitivity of the cells whose fanouts
    # are still open, one row per solution
    columns = {}
    frontier_arrival = np.zeros((1, 0))
    frontier_slew = np.zeros((1, 0))
    frontier_slope = np.zeros((1, 0))
    total_worst = np.full(1, -np.inf)
    total_weight = np.zeros(1)
    history = []
    kept_per_stage = []
    levels = design.level[nodes]
    starts = np.flatnonzero(np.r_[True, levels[1:] != levels[:-1]])
    ends = np.r_[starts[1:], len(nodes)]

    for start, end in zip(starts, ends):
        stage = nodes[start:end]
        base = np.arange(len(total_weight))
        distance = np.zeros(len(total_weight))
        stage_d = np.full(len(total_weight), -np.inf)
        worst = total_worst.copy()
        weight = total_weight.copy()
        steps = []
        for node in stage:
            options = np.array(candidates[node])
            arcs = design.fanin_arcs[node]
            rows = len(weight)
            width = len(options)
            if arcs:
                in_arrival = np.zeros((len(arcs), rows, width))
                in_slew = np.zeros((len(arcs), rows))
                for slot, position in enumerate(arcs):
                    source = design.arc_driver[position]
                    cap_change = design.arc_cap[position, options] - guide_caps[position]
                    if source in columns:
                        column = columns[source]
                        in_arrival[slot] = (frontier_arrival[base, column][:, None] + design.arc_wire[position]
                                            + frontier_slope[base, column][:, None] * cap_change[None, :])
                        in_slew[slot] = frontier_slew[base, column] + design.arc_slew_step[position]
                    elif source >= 0:
                        in_arrival[slot] = (arrival_c[source] + design.arc_wire[position]
                                            + design.placed_slope[source] * cap_change[None, :])
                        in_slew[slot] = slew_c[source] + design.arc_slew_step[position]
                    else:
                        in_arrival[slot] = (design.arc_sta_arrival[position]
                                            + design.arc_outside_slope[position] * cap_change[None, :])
                        in_slew[slot] = design.arc_sta_slew[position]
                shape = (len(arcs), rows, width)
                delay, out_slew = library.lookup(np.broadcast_to(design.arc_lib[arcs][:, options][:, None, :], shape),
                                                 np.broadcast_to(in_slew[:, :, None], shape),
                                                 np.full(shape, guide_loads[node]))
                arrival = (in_arrival + CELL_DERATE * delay).max(0) + design.delay_offset[node]
                slew = out_slew.max(0) + design.slew_offset[node]
            else:
                arrival = np.full((rows, width), arrival_c[node])
                slew = np.full((rows, width), slew_c[node])
            term = arrival - budget[node] if np.isfinite(budget[node]) else np.full_like(arrival, -np.inf)
            area_c = np.interp(sizes_continuous[node], np.arange(design.size_count[node]),
                               design.area[node, :design.size_count[node]])
            new_d = np.maximum(stage_d[:, None], term).ravel()
            new_worst = np.maximum(worst[:, None], term).ravel()
            new_weight = (weight[:, None] + design.weight[node, options][None, :]).ravel()
            new_distance = (distance[:, None] + np.abs(arrival - arrival_c[node]) / TIME_SCALE
                            + np.abs(design.area[node, options] - area_c)[None, :] / AREA_SCALE).ravel()

            # node pruning: s1 goes when D(s1) >= D(s2) and W(s1) >= W(s2)
            feasible = np.flatnonzero(new_worst <= 0)
            pool = feasible if len(feasible) else np.array([int(np.argmin(new_worst))])
            order = pool[np.lexsort((new_d[pool], new_weight[pool]))]
            best_d = np.minimum.accumulate(new_d[order])
            survivors = order[np.r_[True, new_d[order][1:] < best_d[:-1]]]
            if len(survivors) > SOLUTIONS_PER_GATE:
                survivors = survivors[np.argsort(new_distance[survivors], kind="stable")[:SOLUTIONS_PER_GATE]]
            row = survivors // width
            steps.append((node, row, options[survivors % width], arrival.ravel()[survivors], slew.ravel()[survivors]))
            base = base[row]
            stage_d = new_d[survivors]
            worst = new_worst[survivors]
            weight = new_weight[survivors]
            distance = new_distance[survivors]

        # stage pruning at the cutline: s1 goes when f(s1) >= f(s2) and W(s1) >= W(s2).
        # past that, a plain cap spread evenly along f stands in for the
        # locality-sensitive hashing of the paper, and the fastest solution is
        # always kept.
        order = np.lexsort((weight, distance))
        best_weight = np.minimum.accumulate(weight[order])
        survivors = order[np.r_[True, weight[order][1:] < best_weight[:-1]]]
        if len(survivors) > SOLUTIONS_PER_STAGE:
            survivors = survivors[np.unique(np.linspace(0, len(survivors) - 1, SOLUTIONS_PER_STAGE).astype(int))]
        fastest = int(np.argmin(worst))
        if fastest not in survivors:
            survivors = np.r_[survivors, fastest]
        kept_per_stage.append(len(survivors))

        # the stage's choices for each surviving solution
        index = survivors
        chosen = {}
        for node, row, choice, arrival, slew in reversed(steps):
            chosen[node] = (choice[index], arrival[index], slew[index])
            index = row[index]
        history.append((index, {node: values[0] for node, values in chosen.items()}))
        total_worst = worst[survivors]
        total_weight = weight[survivors]

        # close the columns whose fanouts are all done, open the stage's cells
        for node in stage:
            for position in design.fanin_arcs[node]:
                source = design.arc_driver[position]
                if source in remaining:
                    remaining[source] -= 1
        kept_nodes = [node for node in columns if remaining[node] > 0]
        opened = [node for node in stage if remaining[node] > 0]
        kept_columns = [columns[node] for node in kept_nodes]

        def extend(old, new):
            return np.column_stack([old[index][:, kept_columns]] + new) if new else old[index][:, kept_columns]

        frontier_arrival = extend(frontier_arrival, [chosen[node][1] for node in opened])
        frontier_slew = extend(frontier_slew, [chosen[node][2] for node in opened])
        frontier_slope = extend(frontier_slope, [size_slope[node, chosen[node][0]] for node in opened])
        columns = {node: column for column, node in enumerate(kept_nodes + opened)}

    # the cheapest solution that meets the budgets at the outputs
    feasible = np.flatnonzero(total_worst <= 0)
    pick = int(feasible[np.argmin(total_weight[feasible])]) if len(feasible) else int(np.argmin(total_worst))
    sizes = guide.copy()
    index = pick
    for starts_of_stage, chosen in reversed(history):
        for node, choice in chosen.items():
            sizes[node] = choice[index]
        index = starts_of_stage[index]
    stats.update(region=int(region.sum()), tried=tried, kept=kept_per_stage, excess=float(total_worst[pick]),
                 within=bool(len(feasible)))
    return np.where(members, sizes, current)


def restore(design, current, chosen, required_end):
    # the model after the DP is exact for its sizes. resized cells near a cell
    # that ends up slower than placed and short of the constraint go back to
    # their placed size, and the search widens by a level of fanin and fanout
    # whenever it finds none, since slews carry a change over several cells.
    def slacks(sizes):
        arrival, _, required, _, _ = design.evaluate(sizes, required_end)
        return np.where(np.isfinite(required - arrival), required - arrival, np.inf)

    placed_slack = slacks(current)
    restored = 0
    radius = 1
    inside = design.arc_driver >= 0
    source = np.maximum(design.arc_driver, 0)
    outside = design.outside_arcs
    for attempt in range(40):
        short = slacks(chosen) < np.minimum(placed_slack, 0.0) - 0.05
        if not short.any():
            break
        suspects = short.copy()
        for step in range(radius):
            near = suspects.copy()
            near[design.arc_node[inside & suspects[source]]] = True
            near[design.arc_driver[inside & suspects[design.arc_node]]] = True
            if len(outside):
                hit = np.bincount(design.outside_net, weights=suspects[design.arc_node[outside]].astype(float)) > 0
                near[design.arc_node[outside[hit[design.outside_net]]]] = True
            suspects = near
        back = suspects & (chosen != current)
        if not back.any():
            radius += 1
            continue
        chosen = np.where(back, current, chosen)
        restored += int(back.sum())
    return chosen, restored, slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--graph", required=True)
    parser.add_argument("--masters", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--guard", type=float, default=40.0)
    parser.add_argument("--period", type=float, default=1017.2)
    parser.add_argument("--predict")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    started = time.time()
    library = Library(arguments.liberty)
    design = Design(arguments.graph, library)
    print(f"timing graph: {len(design.names)} cells, {len(design.arc_node)} arcs, {len(design.endpoint_node)} "
          f"endpoints, {design.level.max() + 1} levels, required times {design.tighten:.1f} ps earlier than the SDC")

    placed = design.position.copy()
    resizable = (design.size_count > 1) & ~design.fixed
    loop = matcher_loop(design)
    groups = (("matcher loop", loop & resizable), ("other logic", ~loop & resizable & (design.slack > 0)))
    loop_end = design.endpoint_register & np.array([name.startswith(MATCHER) for name in design.endpoint_name])

    sizes = placed.copy()
    results = []
    for label, members in groups:
        group_started = time.time()
        arrival, _, _, _, _ = design.evaluate(sizes)
        end_slack = design.arrival[design.endpoint_node] + design.endpoint_slack - arrival[design.endpoint_node]
        # while the loop is sized its endpoints are held at zero slack, plus the
        # model allowance where they have it. every other endpoint keeps the
        # guard, or its slack where that is less.
        if label == "matcher loop":
            margins = np.where(loop_end, np.minimum(MODEL_ALLOWANCE, np.maximum(end_slack, 0.0)),
                               np.minimum(arguments.guard, end_slack))
        else:
            margins = np.where(loop_end, np.minimum(MODEL_ALLOWANCE, end_slack), np.minimum(arguments.guard, end_slack))
        required_end = design.required_ends(np.where(np.isfinite(margins), margins, 0.0))

        sizes_continuous, arrival_c, slew_c, required_c = continuous(design, members, sizes, required_end,
                                                                     arguments.period)
        stats = {}
        chosen = dynamic_program(design, members, sizes, sizes_continuous, (arrival_c, slew_c, required_c), stats)
        rounded = np.where(members, np.rint(sizes_continuous).astype(np.int64), sizes)
        final, restored, slacks = restore(design, sizes, chosen, required_end)

        def worst(values):
            return float(np.min(values[np.isfinite(values)]))

        met = worst(slacks(final)) >= -0.05
        kept = stats["kept"]
        nodes = np.flatnonzero(members)
        area_continuous = sum(np.interp(sizes_continuous[node], np.arange(design.size_count[node]),
                                        design.area[node, :design.size_count[node]]) for node in nodes)
        print(f"{label}: {int(members.sum())} cells sized, {stats['region']} cells in the DP, {stats['tried']} "
              f"candidate sizes tried, {len(kept)} stages, solutions kept per stage min {min(kept)} "
              f"mean {np.mean(kept):.1f} max {max(kept)}")
        print(f"{label}: worst model slack against the constraint: placed {worst(slacks(sizes)):.1f} ps, "
              f"continuous {worst(required_c - arrival_c):.1f} ps, nearest rounding {worst(slacks(rounded)):.1f} ps, "
              f"DP {worst(slacks(chosen)):.1f} ps, {worst(slacks(final)):.1f} ps with {restored} cells restored")
        print(f"{label}: area of the sized cells: placed {design.area[nodes, sizes[nodes]].sum():.2f}, continuous "
              f"{area_continuous:.2f}, nearest rounding {design.area[nodes, rounded[nodes]].sum():.2f}, DP "
              f"{design.area[nodes, chosen[nodes]].sum():.2f}, after restoring {design.area[nodes, final[nodes]].sum():.2f} um2")
        print(f"{label}: {int(((final != sizes) & members).sum())} cells resized, "
              f"{int(((final != rounded) & members).sum())} differ from the nearest rounding of the continuous "
              f"sizes, {time.time() - group_started:.1f} s")
        if not stats["within"]:
            print(f"{label}: no DP solution kept every cell within its budget, worst excess {stats['excess']:.1f} ps")
        if not met:
            print(f"{label}: constraint NOT met, worst slack {worst(slacks(final)):.1f} ps")
        sizes = final
        results.append((label, members, met))

    # checked against OpenSTA after the stage
    if arguments.predict:
        required_end = design.required_ends(np.zeros(len(design.endpoint_node)))
        arrival_0, _, required_0, _, _ = design.evaluate(placed, required_end)
        arrival_1, _, required_1, _, _ = design.evaluate(sizes, required_end)
        change = (required_1 - arrival_1) - (required_0 - arrival_0)
        with open(arguments.predict, "w") as handle:
            for node in np.flatnonzero(np.isfinite(change)):
                slack = design.slack[node] + design.tighten
                handle.write(f"{design.names[node]} {design.out_pin[node]} {slack:.2f} {slack + change[node]:.2f}\n")

    changes = {}
    with open(arguments.masters, "w") as handle:
        for node in np.flatnonzero(sizes != placed):
            master = design.ladders[node][sizes[node]]
            handle.write(f"{design.names[node]} {master}\n")
            changes[(design.master[node], master)] = changes.get((design.master[node], master), 0) + 1
    with open(arguments.report, "w") as handle:
        handle.write("group          cells  resized  area before (um2)  area after (um2)  constraint\n")
        for label, members, met in results:
            nodes = np.flatnonzero(members)
            handle.write(f"{label:<14} {len(nodes):5d}  {int((sizes[nodes] != placed[nodes]).sum()):7d}  "
                         f"{design.area[nodes, placed[nodes]].sum():17.2f}  {design.area[nodes, sizes[nodes]].sum():16.2f}"
                         f"  {'met' if met else 'NOT met'}\n")
        handle.write("\nfrom                     to                         cells\n")
        for (old, new), cells in sorted(changes.items(), key=lambda item: (-item[1], item[0])):
            handle.write(f"{old:<24} {new:<24} {cells:7d}\n")
    print(f"gate sizing: {int((sizes != placed).sum())} cells resized in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
