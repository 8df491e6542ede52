#!/usr/bin/env python3
"""Power of the final layout by unit, cell class, register group and clock gate."""

import argparse
import collections
import json
import pathlib
import re
import sys
import time

LEF_FOLDER = pathlib.Path("/opt/orfs/flow/platforms/asap7/lef")
CLOCK_PORT = "clk"
TOLERANCE_PCT = 3.0
TOP_GROUPS = 40
TOP_ARRAYS = 20

BUFFER = re.compile(r"(BUF|INV|CKINV|HB)\w*")
GATE = re.compile(r"ICG\w*")
FLOP = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)\w*")
RTL_GATE = re.compile(r"u_gate_\w+\.u_icg|u_ingest\d+\.u_gate\.u_icg")
INFERRED_GATE = re.compile(r".*\.clockgate\$_\d+")
SYNTH_SUFFIX = re.compile(r"\$_[A-Z]+(?:_[A-Z0-9]+)*_$")
SPARE_FLOP = re.compile(r"spare_g\d+_sdfhx\d+_\d+")
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

TOP_KINDS = [(kind, re.compile(pattern)) for kind, pattern in [
    ("clock tree buffers", r"clkbuf_\w+|clock_trunk_\d+|clock_macro_\d+"),
    ("hold buffers", r"hold\d+"),
    ("repeaters", r"rebuffer\d+|load_slew\d+|rst_n_buffer\d+"),
    ("ports", r"input\d+|output\d+"),
    ("spare cells", r"spare_g\d+_[a-z0-9]+_\d+"),
    ("top-level logic", r"_\d+_|remap\d+|pipeline_hold\d+\[\d+\]\$_\w+"),
    ("physical cells", r"FILLER_\w+|TAP_TAPCELL_\w+|PHY_EDGE_\w+"),
]]

CLASSES = ["clock network", "registers", "logic", "macros"]
SIGNOFF_GROUP = {"clock network": "clock", "registers": "sequential", "logic": "combinational", "macros": "macro"}
FIGURES = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
           ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"),
           ("leakage", "leakage_power_mw"), ("internal", "internal_power_mw"),
           ("switching", "switching_power_mw"), ("total", "power_mw")]

TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}')
ACTIVITY_TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity"
    " [get_ports *] sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def plain(name):
    return name.replace("\\", "")


def lines_of(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Cell library

def read_lef(paths):
    cells = {}
    for path in paths:
        cell = name = pin = None
        for line in lines_of(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                cell = cells.setdefault(name, {"class": "", "pins": {}})
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cell["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                cell["pins"][pin] = words[1]
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:] == [name]:
                cell = None
    if not cells:
        fail("no cells in the LEF files " + " ".join(map(str, paths)))
    return cells


# Layout

class Layout:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = collections.defaultdict(dict)
        self.ports = {}

    def connect(self, instance, pin, net):
        if instance == "PIN":
            self.ports[pin] = net
        else:
            self.pins[instance][pin] = net


DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
DEF_CONNECTIONS = re.compile(r"(?:\s*\(\s*\S+\s+\S+\s*\))*\s*")


def read_def(path):
    layout = Layout(path)
    section, connecting, net = None, False, None
    for number, line in enumerate(lines_of(path), 1):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END":
            section, connecting = None, False
            continue

        if section == "COMPONENTS":
            if words[0] == "-" and len(words) >= 3:
                layout.cells[plain(words[1])] = words[2]
            elif words[0] != "+":
                fail(f"{path}:{number}: unparsed component line")
            continue

        if words[0] == "-" and len(words) >= 2:
            net, connecting = plain(words[1]), True
            text = line.split(None, 2)[2] if len(words) > 2 else ""
        elif connecting:
            text = line
        else:
            continue
        head = re.split(r"[+;]", text, maxsplit=1)
        if not DEF_CONNECTIONS.fullmatch(head[0]):
            fail(f"{path}:{number}: unparsed connection in net {net}")
        for instance, pin in DEF_CONNECTION.findall(head[0]):
            layout.connect(plain(instance), plain(pin), net)
        connecting = len(head) == 1
    if not layout.cells or not layout.pins:
        fail(f"{path}: no components or no nets")
    return layout


VERILOG_TOKEN = re.compile(r"\s*(?:\\(\S+)\s|(//[^\n]*|/\*.*?\*/)|([A-Za-z_][\w$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+)|(\S))", re.S)


def verilog_statements(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    statement = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        escaped, comment, word, number, mark = match.groups()
        if comment:
            continue
        if word == "endmodule":
            yield statement
            statement = []
            continue
        token = ("name", escaped) if escaped else ("name", word) if word else ("number", number) if number else ("mark", mark)
        if mark == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if text[position:].strip() or statement:
        fail(f"{path}: unparsed text at character {position}")


def read_verilog(path, library):
    layout = Layout(path)
    for statement in verilog_statements(path):
        if not statement:
            continue
        kind, first = statement[0]
        if first in ("module", "wire", "endmodule"):
            continue
        if first in ("input", "output", "inout"):
            names = [text for kind, text in statement[1:] if kind == "name"]
            bounds = [int(text) for kind, text in statement[1:] if kind == "number"]
            for name in names:
                bits = range(min(bounds), max(bounds) + 1) if bounds else [None]
                for bit in bits:
                    port = name if bit is None else f"{name}[{bit}]"
                    layout.ports[port] = port
            continue
        if first == "assign":
            fail(f"{path}: assign statements are not traced, give the DEF instead")
        read_instance(layout, statement, library, path)
    if not layout.cells:
        fail(f"{path}: no instances")
    return layout


def read_instance(layout, tokens, library, path):
    def bad():
        fail(f"{path}: unparsed instance statement starting {' '.join(text for _, text in tokens[:3])}")

    if len(tokens) < 4 or tokens[0][0] != "name" or tokens[1][0] != "name" or tokens[2] != ("mark", "("):
        bad()
    cell, instance = tokens[0][1], tokens[1][1]
    layout.cells[instance] = cell
    position = 3

    def net_at(position):
        kind, text = tokens[position]
        if kind == "number":
            return None, position + 1
        if kind != "name":
            bad()
        if tokens[position + 1:position + 2] == [("mark", "[")]:
            if tokens[position + 3] != ("mark", "]"):
                bad()
            return f"{text}[{tokens[position + 2][1]}]", position + 4
        return text, position + 1

    while tokens[position] != ("mark", ")"):
        if tokens[position] == ("mark", ","):
            position += 1
        if tokens[position] != ("mark", ".") or tokens[position + 2] != ("mark", "("):
            bad()
        pin = tokens[position + 1][1]
        position += 3
        if tokens[position] == ("mark", ")"):
            position += 1
            continue
        if tokens[position] == ("mark", "{"):
            nets = []
            position += 1
            while tokens[position] != ("mark", "}"):
                if tokens[position] == ("mark", ","):
                    position += 1
                net, position = net_at(position)
                nets.append(net)
            position += 1
            for bit, net in enumerate(reversed(nets)):
                if net is not None:
                    layout.connect(instance, f"{pin}[{bit}]", net)
        else:
            net, position = net_at(position)
            if net is not None:
                if pin not in library.get(cell, {"pins": {}})["pins"]:
                    bad()
                layout.connect(instance, pin, net)
        if tokens[position] != ("mark", ")"):
            bad()
        position += 1
    if position != len(tokens) - 1:
        bad()


# Nets and the clock tree

class Netlist:
    def __init__(self, layout, library):
        self.layout = layout
        self.library = library
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for instance, cell in layout.cells.items():
            if cell not in library:
                fail(f"{instance}: the cell {cell} is in no LEF file")
        for instance, pins in layout.pins.items():
            cell = layout.cells.get(instance) or fail(f"{layout.path}: the net of {instance} names no component")
            for pin, net in pins.items():
                direction = library[cell]["pins"].get(pin) or fail(f"{instance}: {cell} has no pin {pin} in LEF")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        fail(f"the net {net} has two drivers")
                    self.drivers[net] = (instance, pin)
                    self.outputs[instance].append(net)
                else:
                    self.sinks[net].append((instance, pin))

    def cell(self, instance):
        return self.layout.cells[instance]

    def cell_class(self, instance):
        return self.library[self.cell(instance)]["class"]


class ClockTree:
    """Clock nets from the clock port, through buffers, inverters and gates to clock pins."""

    def __init__(self, netlist, port):
        root = netlist.layout.ports.get(port) or fail(f"the layout has no port {port}")
        self.gate_of_net = {root: None}
        self.drivers = {}
        self.sink_gate = {}
        self.stray = []
        waiting = [root]
        while waiting:
            net = waiting.pop()
            gate = self.gate_of_net[net]
            for instance, pin in netlist.sinks[net]:
                cell = netlist.cell(instance)
                if BUFFER.fullmatch(cell) or (GATE.fullmatch(cell) and pin == "CLK"):
                    self.drivers[instance] = gate
                    for output in netlist.outputs[instance]:
                        if output in self.gate_of_net:
                            fail(f"the clock net {output} is reached twice")
                        self.gate_of_net[output] = instance if GATE.fullmatch(cell) else gate
                        waiting.append(output)
                elif pin in ("CLK", "clk"):
                    self.sink_gate[instance] = gate
                else:
                    self.stray.append(f"{instance}.{pin}")


# Power runs

class Run:
    def __init__(self, label, folder, options):
        self.label = label
        self.folder = pathlib.Path(folder)
        self.figures = self.read_figures()
        self.instances = self.read_instances()
        self.activity = self.read_activity()
        self.signoff_group = self.read_groups()
        self.clock_rate = self.activity.get(options.clock_port, (None,))[0]
        if not self.clock_rate:
            fail(f"{self.folder}: no toggle rate for the port {options.clock_port}")

    def read_figures(self):
        path = self.folder / "report.json"
        try:
            record = json.loads(path.read_text())
            figures = record["figures"]
            items = record["checks"]["power"]["items"]
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        except (ValueError, KeyError, TypeError):
            fail(f"{path}: no figures or no power check")
        missing = [key for _, key in FIGURES + [("", "workload_ns")] if not isinstance(figures.get(key), (int, float))]
        if missing:
            fail(f"{path}: no figure {', '.join(missing)}")
        workload = [re.search(r" on the run (.*), mode ", item.get("text", "")) for item in items if item.get("name") == "total"]
        if not workload or not workload[0]:
            fail(f"{path}: the power check names no workload")
        self.workload = workload[0][1]
        return figures

    def read_instances(self):
        path = self.folder / "power" / "instances.tsv"
        rows = {}
        lines = lines_of(path)
        if lines.readline().rstrip("\n").split("\t") != TSV_HEADER:
            fail(f"{path}: the header is not {' '.join(TSV_HEADER)}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                watts = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
            if abs(sum(watts[:3]) - watts[3]) > 1e-6 * abs(watts[3]) + 1e-15:
                fail(f"{path}:{number}: the total is not the sum of its parts")
            if fields[0] in rows:
                fail(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], *watts)
        if not rows:
            fail(f"{path}: no instances")
        return rows

    def read_activity(self):
        path = self.folder / "activity" / "activity.tcl"
        activity = {}
        trailer = []
        for number, line in enumerate(lines_of(path), 1):
            line = line.rstrip("\n")
            if trailer or line.startswith("foreach"):
                trailer.append(line)
                continue
            match = ACTIVITY_LINE.fullmatch(line)
            if not match or re.search(r'\\[^][$\\"{}]', match[1]):
                fail(f"{path}:{number}: unparsed line")
            try:
                activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
        if trailer != ACTIVITY_TRAILER:
            fail(f"{path}: the file does not end in the annotation loop")
        return activity

    def read_groups(self):
        path = self.folder / "power" / "clocks.log"
        groups = {}
        finished = False
        for line in lines_of(path):
            if line.startswith("GROUP "):
                words = line.split()
                if len(words) != 3:
                    fail(f"{path}: unparsed line {line.strip()}")
                groups[words[2]] = words[1]
            finished |= line.startswith("SCRIPT FINISHED")
        if not groups or not finished:
            fail(f"{path}: no groups, or the script did not finish")
        return groups

    def rate(self, pin):
        if pin not in self.activity:
            fail(f"{self.folder}: no activity for the pin {pin}")
        return self.activity[pin][0]

    def duty(self, pin):
        if pin not in self.activity:
            fail(f"{self.folder}: no activity for the pin {pin}")
        return self.activity[pin][1]

    def watts(self, instance):
        return self.instances[instance][4]


# Classification

def unit_of(instance):
    if "." in instance:
        return instance.split(".", 1)[0]
    for kind, pattern in TOP_KINDS:
        if pattern.fullmatch(instance):
            return kind
    fail(f"cannot classify the top-level instance {instance}")


def class_of(netlist, clock, instance):
    if netlist.cell_class(instance).startswith("BLOCK"):
        return "macros"
    if instance in clock.drivers:
        return "clock network"
    if FLOP.fullmatch(netlist.cell(instance)):
        return "registers"
    return "logic"


def register_group(instance):
    base = SYNTH_SUFFIX.sub("", instance)
    if base == instance:
        if SPARE_FLOP.fullmatch(instance):
            return "spare flip-flops"
        fail(f"cannot name the register group of {instance}")
    indexed = re.fullmatch(r"(.*)\[\d+\]", base)
    return indexed[1] if indexed else base


def array_of(group):
    return re.sub(r"\[\d+\]", "[*]", group) if "[" in group else None


def gate_kind(gate):
    if gate is None:
        return "root"
    if RTL_GATE.fullmatch(gate):
        return "RTL"
    if INFERRED_GATE.fullmatch(gate):
        return "inferred"
    fail(f"cannot classify the clock gate {gate}")


def check_instances(run, netlist):
    cells = netlist.layout.cells
    for instance, (cell, *watts) in run.instances.items():
        if instance not in cells:
            physical = netlist.library.get(cell, {}).get("class", "").startswith(PHYSICAL)
            if not (physical and watts[3] == 0):
                fail(f"{run.folder}: {instance} is not in the layout {netlist.layout.path}")
        elif cells[instance] != cell:
            fail(f"{run.folder}: {instance} is {cell} in the power run and {cells[instance]} in the layout")
    missing = [instance for instance in cells if instance not in run.instances]
    if missing:
        fail(f"{run.folder}: {len(missing)} instances of the layout have no power, for example {missing[0]}")


# Tables

def milliwatts(watts):
    return f"{round(watts * 1e3, 3) + 0.0:.3f}"


def percent(part, whole):
    return f"{round(100 * part / whole, 1) + 0.0:.1f}" if whole else "n/a"


def table(headers, rows, numeric_from=1, text=()):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.rjust(width) if column >= numeric_from and column not in text else cell.ljust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""])


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


# Report

def report(runs, netlist, clock, options):
    instances = list(netlist.layout.cells)
    classes = {instance: class_of(netlist, clock, instance) for instance in instances}
    units = {instance: unit_of(instance) for instance in instances}
    registers = [instance for instance in instances if classes[instance] == "registers"]
    groups = {instance: register_group(instance) for instance in registers}
    gates = [instance for instance in clock.drivers if GATE.fullmatch(netlist.cell(instance))]
    for gate in gates:
        gate_kind(gate)
    out = []

    names = ", ".join(run.label for run in runs)
    out.append(f".. Generated by scripts/power_groups.py from the power runs {names} and {netlist.layout.path}.\n"
               ".. Do not edit, run the script again.\n")
    out.append(heading("Power by unit, class and register group", "="))

    # Runs and sign-off figures
    out.append(heading("Sign-off figures", "-"))
    rows = [[run.label, run.folder, run.workload, f"{run.clock_rate / 2e9:.4f}", f"{run.figures['workload_ns']:.0f}"] for run in runs]
    out.append(table(["run", "folder", "workload", "clock (GHz)", "length (ns)"], rows, numeric_from=3))
    rows = [[name] + [f"{run.figures[key]:.3f}" for run in runs] for name, key in FIGURES]
    out.append(table(["sign-off figure (mW)"] + [run.label for run in runs], rows))

    # Classes against sign-off's groups
    out.append(heading("Classes against sign-off's groups", "-"))
    stated = {}
    for item in options.macro_mw:
        cell, _, value = item.partition("=")
        try:
            stated[cell] = float(value) / 1e3
        except ValueError:
            fail(f"--macro-mw {item}: give CELL=MW")
    macros = [instance for instance in instances if classes[instance] == "macros"]
    for run in runs:
        sums = collections.Counter()
        for instance in instances:
            sums[classes[instance]] += run.watts(instance)
        group_of = {instance: run.signoff_group.get(instance, "combinational") for instance in instances}
        group_of |= {instance: "macro" for instance in macros}
        rows = []
        for name in CLASSES:
            figure = run.figures[SIGNOFF_GROUP[name] + "_power_mw"] / 1e3
            rows.append([name, SIGNOFF_GROUP[name], milliwatts(sums[name]), milliwatts(figure),
                         milliwatts(sums[name] - figure), percent(sums[name] - figure, figure)])
        total = sum(sums.values())
        rows.append(["total", "total", milliwatts(total), milliwatts(run.figures["power_mw"] / 1e3),
                     milliwatts(total - run.figures["power_mw"] / 1e3), percent(total - run.figures["power_mw"] / 1e3, run.figures["power_mw"] / 1e3)])
        out.append(f"Run {run.label} (mW):\n")
        out.append(table(["class here", "sign-off group", "here", "sign-off", "difference", "%"], rows, numeric_from=2))

        # Where the two sortings part
        crossed = collections.defaultdict(list)
        for instance in instances:
            if SIGNOFF_GROUP[classes[instance]] != group_of[instance]:
                crossed[classes[instance], group_of[instance]].append(instance)
        if crossed:
            rows = []
            for (name, group), members in sorted(crossed.items()):
                cells = collections.Counter(netlist.cell(member) for member in members).most_common(2)
                where = collections.Counter(units[member] for member in members).most_common(2)
                rows.append([name, group, len(members), milliwatts(sum(run.watts(member) for member in members)),
                             ", ".join(cell for cell, _ in cells), ", ".join(unit for unit, _ in where)])
            out.append(f"Instances that the two sortings put apart in run {run.label}:\n")
            out.append(table(["class here", "sign-off group", "cells", "mW", "main cells", "main units"], rows,
                             numeric_from=2, text=(4, 5)))
        else:
            out.append("Both sortings put every instance in the same class.\n")

        # Residual after the crossings and the stated macro power
        added = run.figures["macro_power_mw"] / 1e3 - sums["macros"]
        for name in CLASSES:
            by_group = sum(run.watts(instance) for instance in instances if group_of[instance] == SIGNOFF_GROUP[name])
            if name == "macros":
                by_group += added
            figure = run.figures[SIGNOFF_GROUP[name] + "_power_mw"] / 1e3
            if abs(by_group - figure) > 1e-6 * figure + 1e-9:
                fail(f"{run.folder}: sign-off's {SIGNOFF_GROUP[name]} power is not the sum of its instances "
                     f"({by_group * 1e3:.4f} against {figure * 1e3:.4f} mW)")
        notes = []
        per_macro = collections.Counter(netlist.cell(instance) for instance in macros)
        if stated:
            expected = sum(stated.get(cell, 0) * count for cell, count in per_macro.items())
            if abs(expected - added) > 1e-6:
                fail(f"{run.folder}: sign-off adds {added * 1e3:.4f} mW to the macros, and --macro-mw states {expected * 1e3:.4f} mW")
            notes.append(f"Sign-off adds {added * 1e3:.3f} mW to the macros, the stated power of "
                         + ", ".join(f"{count} {cell} at {stated.get(cell, 0) * 1e3:g} mW" for cell, count in sorted(per_macro.items()))
                         + ". The tables below leave it out and use the Liberty power alone.")
        else:
            notes.append(f"Sign-off adds {added * 1e3:.3f} mW to the {len(macros)} macros beyond their Liberty power. "
                         "The tables below leave it out.")
        for name in CLASSES:
            figure = run.figures[SIGNOFF_GROUP[name] + "_power_mw"] / 1e3
            if name != "macros" and abs(sums[name] - figure) > TOLERANCE_PCT / 100 * figure:
                notes.append(f"The {name} class differs from sign-off's {SIGNOFF_GROUP[name]} group by "
                             f"{percent(sums[name] - figure, figure)} %. The instances above account for all of it.")
        out.append("\n".join(notes) + "\n")

    # Units
    out.append(heading("Power by unit and class", "-"))
    unit_names = sorted(set(units.values()), key=lambda unit: -sum(runs[0].watts(i) for i in instances if units[i] == unit))
    for run in runs:
        cell_sums = collections.defaultdict(float)
        for instance in instances:
            cell_sums[units[instance], classes[instance]] += run.watts(instance)
        total = sum(cell_sums.values())
        rows = []
        for unit in unit_names:
            row_sum = sum(cell_sums[unit, name] for name in CLASSES)
            rows.append([unit] + [milliwatts(cell_sums[unit, name]) for name in CLASSES] + [milliwatts(row_sum), percent(row_sum, total)])
        rows.append(["total"] + [milliwatts(sum(cell_sums[unit, name] for unit in unit_names)) for name in CLASSES]
                    + [milliwatts(total), "100.0"])
        out.append(f"Run {run.label} (mW, macros at their Liberty power):\n")
        out.append(table(["unit"] + CLASSES + ["total", "%"], rows))
    if len(runs) > 1:
        rows = []
        for unit in unit_names:
            watts = [sum(run.watts(i) for i in instances if units[i] == unit) for run in runs]
            rows.append([unit] + [milliwatts(value) for value in watts] + [percent(watts[-1] - watts[0], watts[0])])
        out.append("Unit totals across the runs (mW):\n")
        out.append(table(["unit"] + [run.label for run in runs] + [f"change {runs[0].label} to {runs[-1].label} (%)"], rows))

    # Register groups
    out.append(heading("Power by register group", "-"))
    out.append("Clock activity is the toggle rate of the CLK pins relative to the clock port. Data activity is the number "
               "of Q or QN toggles per rising edge at the CLK pin, so 1.0 means a change on every active edge. "
               "The gate is the first clock gate found upstream of the CLK pin, and its ENA duty is the fraction of time "
               "that the enable is high.\n")
    members = collections.defaultdict(list)
    for instance in registers:
        members[groups[instance]].append(instance)
    arrays = collections.defaultdict(list)
    for group in members:
        if array_of(group):
            arrays[array_of(group)].append(group)
    arrays = {array: names for array, names in arrays.items() if len(names) > 1}

    def output_pin(instance):
        for pin in ("QN", "Q"):
            if f"{instance}.{pin}" in runs[0].activity:
                return f"{instance}.{pin}"
        fail(f"no activity for the output of {instance}")

    outputs = {instance: output_pin(instance) for instance in registers}

    def group_row(run, name, bits):
        watts = sum(run.watts(bit) for bit in bits)
        clock_toggles = sum(run.rate(f"{bit}.CLK") for bit in bits)
        data_toggles = sum(run.rate(outputs[bit]) for bit in bits)
        counted = collections.Counter(clock.sink_gate.get(bit, "unclocked") for bit in bits).most_common()
        gate = counted[0][0] or "ungated"
        shown = gate + (f" (+{len(counted) - 1} more)" if len(counted) > 1 else "")
        duty = f"{run.duty(gate + '.ENA'):.3f}" if gate not in ("ungated", "unclocked") else ""
        return [name, len(bits), milliwatts(watts), f"{watts * 1e6 / len(bits):.2f}",
                f"{clock_toggles / len(bits) / run.clock_rate:.3f}",
                f"{2 * data_toggles / clock_toggles:.3f}" if clock_toggles else "stopped",
                shown, duty], watts

    for run in runs:
        ranked = sorted(((group_row(run, name, bits), name) for name, bits in members.items()), key=lambda item: -item[0][1])
        total = sum(watts for (_, watts), _ in ranked)
        rows = [row for (row, _), _ in ranked[:TOP_GROUPS]]
        shown = sum(watts for (_, watts), _ in ranked[:TOP_GROUPS])
        rows.append([f"top {min(TOP_GROUPS, len(ranked))} groups", sum(int(row[1]) for row in rows), milliwatts(shown), "", "", "", "", ""])
        rows.append([f"all {len(ranked)} groups", len(registers), milliwatts(total),
                     f"{total * 1e6 / len(registers):.2f}", "", "", "", ""])
        out.append(f"Run {run.label}, the top {TOP_GROUPS} of {len(ranked)} groups:\n")
        out.append(table(["register group", "bits", "mW", "uW/bit", "clock activity", "data activity", "gate", "ENA duty"],
                         rows, text=(6,)))

    clocking = collections.defaultdict(list)
    for instance in registers:
        gate = clock.sink_gate.get(instance, "unclocked")
        clocking["unclocked" if gate == "unclocked" else {"root": "ungated", "RTL": "behind RTL gates",
                                                          "inferred": "behind inferred gates"}[gate_kind(gate)]].append(instance)
    rows = [[name, len(clocking[name])] + [milliwatts(sum(run.watts(bit) for bit in clocking[name])) for run in runs]
            for name in ("ungated", "behind RTL gates", "behind inferred gates", "unclocked")]
    out.append("Registers by the gate of their clock (mW):\n")
    out.append(table(["clocking", "bits"] + [run.label for run in runs], rows))

    rows = []
    ranked = sorted(arrays.items(), key=lambda item: -sum(runs[0].watts(b) for g in item[1] for b in members[g]))
    for array, names in ranked[:TOP_ARRAYS]:
        bits = [bit for name in names for bit in members[name]]
        rows.append([array, len(names), len(bits)] + [milliwatts(sum(run.watts(bit) for bit in bits)) for run in runs])
    out.append(f"Register arrays as a whole, the top {TOP_ARRAYS} of {len(arrays)} in run {runs[0].label} (mW):\n")
    out.append(table(["register array", "entries", "bits"] + [run.label for run in runs], rows))

    # Clock network split
    out.append(heading("Clock network", "-"))
    parts = collections.defaultdict(list)
    for instance, upstream in clock.drivers.items():
        if GATE.fullmatch(netlist.cell(instance)):
            parts[f"{gate_kind(instance)} gates"].append(instance)
        elif gate_kind(upstream) == "root":
            parts["tree from the port to the first gate"].append(instance)
        elif gate_kind(upstream) == "RTL":
            parts[f"behind {upstream}"].append(instance)
        else:
            parts["behind inferred gates"].append(instance)
    clocked = collections.Counter()
    for sink, gate in clock.sink_gate.items():
        kind = gate_kind(gate)
        clocked["tree from the port to the first gate" if kind == "root" else f"behind {gate}" if kind == "RTL" else "behind inferred gates"] += 1
    order = ["tree from the port to the first gate"] + sorted(key for key in parts if key.startswith("behind u_")) \
        + ["behind inferred gates", "RTL gates", "inferred gates"]
    rows = []
    for key in order:
        duty = ""
        if key.startswith("behind u_"):
            duty = " / ".join(f"{run.duty(key.split()[1] + '.ENA'):.3f}" for run in runs)
        rows.append([key, len(parts[key]), clocked.get(key, "")] + [milliwatts(sum(run.watts(i) for i in parts[key])) for run in runs] + [duty])
    rows.append(["total", len(clock.drivers), len(clock.sink_gate)]
                + [milliwatts(sum(run.watts(i) for i in clock.drivers)) for run in runs] + [""])
    out.append("The clock network is every cell whose output drives a net traced from the clock port through buffers, "
               "inverters and clock gates. Buffers count with the nearest gate upstream of them. Sinks are the register "
               "and macro clock pins that each part reaches.\n")
    out.append(table(["part", "cells", "sinks"] + [f"{run.label} (mW)" for run in runs] + ["ENA duty"], rows))
    nested = [gate for gate in gates if clock.drivers[gate] is not None]
    inferred = [gate for gate in gates if gate_kind(gate) == "inferred"]
    behind = f"{len(nested)} of them sit behind another gate" if nested else "none of them sits behind another gate"
    lines = [f"There are {len(gates) - len(inferred)} RTL gates and {len(inferred)} inferred gates on the tree, and {behind}."]
    if clock.stray:
        lines.append(f"The clock also reaches {len(clock.stray)} pins that are not clock pins, for example {clock.stray[0]}.")
    out.append(" ".join(lines) + "\n")

    # Macros
    out.append(heading("Macros", "-"))
    rows = []
    for macro in sorted(macros):
        gate = clock.sink_gate.get(macro, "unclocked") or "ungated"
        rows.append([macro, netlist.cell(macro), gate]
                    + [f"{run.rate(macro + '.clk') / run.clock_rate:.3f}" for run in runs]
                    + [milliwatts(run.watts(macro)) for run in runs])
    out.append("Liberty power alone, without the power that sign-off adds to each macro.\n")
    out.append(table(["macro", "cell", "gate"] + [f"{run.label} clock activity" for run in runs]
                     + [f"{run.label} (mW)" for run in runs], rows, numeric_from=3))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="LABEL=FOLDER", help="a sign-off run folder with a label")
    parser.add_argument("--layout", required=True, help="the layout's DEF or Verilog netlist")
    parser.add_argument("--lef", action="append", help="a LEF file with cells' pins, repeatable (default: the ASAP7 LEF folder)")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW", help="power that sign-off adds to each macro of a cell, repeatable")
    parser.add_argument("--clock-port", default=CLOCK_PORT)
    parser.add_argument("--out", help="the file to write, else stdout")
    options = parser.parse_args()
    started = time.time()

    try:
        library = read_lef(options.lef or sorted(LEF_FOLDER.glob("*.lef")))
        layout = read_verilog(options.layout, library) if options.layout.endswith(".v") else read_def(options.layout)
        netlist = Netlist(layout, library)
        clock = ClockTree(netlist, options.clock_port)
        runs = []
        for item in options.runs:
            label, _, folder = item.rpartition("=")
            if not label or not folder:
                fail(f"{item}: give each run as LABEL=FOLDER")
            runs.append(Run(label, folder, options))
            check_instances(runs[-1], netlist)
        text = report(runs, netlist, clock, options)
    except Failure as failure:
        sys.exit(f"power_groups: error: {failure}")

    if options.out:
        pathlib.Path(options.out).write_text(text)
    else:
        sys.stdout.write(text)
    print(f"power_groups: {len(runs)} runs in {time.time() - started:.1f} s", file=sys.stderr)


if __name__ == "__main__":
    main()
