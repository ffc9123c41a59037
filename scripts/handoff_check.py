#!/usr/bin/env python3
"""Read the hand-off views against each other, the final database and the sign-off timing.

    handoff_check.py --handoff DIR --cells FILE --ports FILE --cell-lefs "LEF ..." --odb ODB
                     --signoff-timing DIR --map FILE --slow-libs "LIB ..." --fast-libs "LIB ..."
                     --work DIR [--report FILE]

--handoff holds the views of flow/handoff.mk, --cells the final database's cells and --ports
the cell pins on each port's net (both from scripts/handoff_cells.tcl), --cell-lefs the LEFs
of the cells and SRAMs, --odb that database, --signoff-timing the timing folder of a
sign-off run on it (MODE/CORNER/sta.tsv), --map the kit's GDS layer map, --slow-libs and
--fast-libs each corner's cell and SRAM Liberty files. --work takes the constraints and port
tables that the check writes.

Checks, each printed as PASS or FAIL with its figures:
  outline   the LEF's size, the pin-order file's die and the GDS's bounding box agree
  pins      every signal pin of the LEF has one shape, on the layer that the pin-order file
            gives, holding the file's position; the GDS has a pin shape with the same
            rectangle and the pin's label in it; no pin is in one view only
  supply    the LEF's TopMetal1 supply shapes are the pin-order file's straps and the GDS's
            pin shapes of the same net
  cells     the physical netlist has every cell of the database with its master; the logic
            netlist has every cell but the fill, decap and tap cells, and nothing else
  antenna   every signal pin of the LEF gives the antenna gate area and diffusion area that
            the cell LEFs give for the cell pins on its net in the database, summed (to
            ANTENNA_GRID); an input must have gate area, an output diffusion area
  liberty   at each corner, the slack that each port's arcs in the Liberty view give under the
            model's constraints equals, within TOLERANCE_NS, the slack of flat timing of the
            final database with the hand-off SPEF of that corner and the same constraints
            (scripts/port_slack.tcl): port delays from the clk pin and no derates, as the
            model is written. An output's table is read at the SDC's load plus the pin's
            own capacitance, the net load that STA gives the model. Sign-off's slack of the
            same ports, under the functional SDC with its budgets from the registers' mean
            clock arrival and its derates, is printed beside them with the model's slack
            under those budgets; that difference is the derates' and is not judged.
  sdc       for each mode and corner, OpenSTA reads the logic netlist, the corner's SPEF and
            Liberty and the hand-off SDC of that mode and corner, and nothing else
            (scripts/handoff_sdc_slack.tcl). Sign-off lists each endpoint's worst path; every
            one that starts at an input or ends at an output with a budget is timed again
            from the same start to the same end, setup and hold, and must give sign-off's
            slack within TOLERANCE_NS. Every port with a budget that case analysis does not
            hold must have such a path on both sides. The file must say that it is
            generated and must not use at_mean_arrival, the sign-off installation or a
            reference pin.

Any file that is missing or can't be read, and any line of a view that is not understood,
fails the check. Exit status 1 if any check fails.
"""

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys

TOLERANCE_NS = 0.02
ANTENNA_GRID = 0.0001
GRID = 0.001
LIBERTY_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SDC_MODES = ("func", "shift")
STA_TIMEOUT_S = 1800


class Report:
    def __init__(self, path):
        self.lines = []
        self.failed = []
        self.path = path

    def say(self, text=""):
        print(text)
        self.lines.append(text)

    def result(self, name, ok, text):
        self.say(f"{'PASS' if ok else 'FAIL'}  {name:8s} {text}")
        if not ok:
            self.failed.append(name)

    def close(self):
        if self.path:
            with open(self.path, "w") as out:
                out.write("\n".join(self.lines) + "\n")


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise SystemExit(f"FAIL  missing or empty: {path}")
    return path


# LEF

def read_lef(path):
    macro = {"size": None, "pins": {}, "obs": collections.defaultdict(list)}
    pin = None
    layer = None
    in_obs = False
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "direction": None, "use": None,
                   "shapes": [], "ANTENNAGATEAREA": [], "ANTENNADIFFAREA": [], "ANTENNAMODEL": []}
            macro["pins"][words[1]] = pin
        elif key == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif key == "USE" and pin:
            pin["use"] = words[1]
        elif key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin:
            if len(words) != 2:
                raise SystemExit(f"FAIL  {path}:{number}: {key} with a layer or without a value: {line}")
            pin[key].append(float(words[1]))
        elif key == "ANTENNAMODEL" and pin:
            pin[key].append(words[1])
        elif key.startswith("ANTENNA"):
            raise SystemExit(f"FAIL  {path}:{number}: {key} not understood here: {line}")
        elif key == "OBS":
            in_obs = True
            pin = None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obs:
                macro["obs"][layer].append(rect)
            elif pin:
                pin["shapes"].append((layer, rect))
            else:
                raise SystemExit(f"FAIL  {path}:{number}: RECT outside a pin or OBS")
        elif key == "END" and len(words) > 1 and pin and words[1] == pin["name"]:
            pin = None
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
    if macro["size"] is None:
        raise SystemExit(f"FAIL  {path}: no SIZE")
    return macro


# Pin-order file

def read_pins(path):
    die = None
    pins = {}
    supply = []
    for number, raw in enumerate(open(path), 1):
        line = raw.rstrip("\n")
        if line.startswith("#"):
            match = re.search(r"die ([\d.]+) x ([\d.]+) um", line)
            if match:
                die = (float(match.group(1)), float(match.group(2)))
            continue
        words = line.split()
        if not words or words[0] in ("edge", "supply"):
            continue
        if words[0] in ("west", "east", "south", "north") and len(words) == 8:
            pins[words[2]] = {"edge": words[0], "order": int(words[1]), "dir": words[3],
                              "layer": words[4], "x": float(words[6]), "y": float(words[7])}
        elif words[0] in ("VDD", "VSS"):
            supply.append(words)
        else:
            raise SystemExit(f"FAIL  {path}:{number}: line not understood: {line}")
    if die is None:
        raise SystemExit(f"FAIL  {path}: no die line")
    return die, pins, supply


# GDS

def read_map(path):
    """Layer name -> (pin datatype layer, label layer) from the kit's map file."""
    shapes = {}
    labels = {}
    for raw in open(path):
        words = raw.split()
        if len(words) < 4 or words[0].startswith("#"):
            continue
        if words[1] == "PIN,LEFPIN":
            shapes[words[0]] = (int(words[2]), int(words[3]))
        elif words[0] == "NAME" and words[1].endswith("/PIN"):
            labels[words[1].split("/")[0]] = (int(words[2]), int(words[3]))
    return shapes, labels


def read_gds(path, shape_layers, label_layers):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    unit = layout.dbu
    box = top.dbbox()
    rects = {}
    labels = collections.defaultdict(list)
    for name, (layer, datatype) in shape_layers.items():
        index = layout.find_layer(layer, datatype)
        found = []
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_box() or shape.is_polygon() or shape.is_path():
                    b = shape.dbbox()
                    found.append((b.left, b.bottom, b.right, b.top))
        rects[name] = found
    for name, (layer, datatype) in label_layers.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                text = shape.dtext
                labels[text.string].append((name, text.x, text.y))
    return (box.left, box.bottom, box.right, box.top), rects, labels, unit


def same_rect(a, b):
    return all(abs(p - q) <= GRID for p, q in zip(a, b))


def inside(x, y, rect):
    return rect[0] - GRID <= x <= rect[2] + GRID and rect[1] - GRID <= y <= rect[3] + GRID


# Netlists

INSTANCE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0",
            "supply1", "reg"}


def read_netlist(path):
    cells = {}
    for raw in open(path):
        match = INSTANCE.match(raw)
        if not match or match.group(1) in KEYWORDS:
            continue
        name = match.group(2)
        if name.startswith("\\"):
            name = name[1:]
        cells[name] = match.group(1)
    return cells


def read_ports(path):
    ports = {}
    for number, raw in enumerate(open(path), 1):
        words = raw.split()
        if len(words) < 2 or words[1] not in ("INPUT", "OUTPUT", "INOUT") \
                or any(word.count("/") != 1 for word in words[2:]):
            raise SystemExit(f"FAIL  {path}:{number}: line not understood")
        ports[words[0]] = (words[1], [tuple(word.split("/")) for word in words[2:]])
    return ports


def read_cell_antenna(paths):
    """Largest ANTENNAGATEAREA and ANTENNADIFFAREA of each (master, pin) in the cell LEFs."""
    areas = {}
    for path in paths:
        macro = pin = None
        for number, raw in enumerate(open(path), 1):
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and macro and pin:
                try:
                    value = float(words[1])
                except (IndexError, ValueError):
                    raise SystemExit(f"FAIL  {path}:{number}: line not understood: {raw.strip()}")
                key = (words[0], macro, pin)
                areas[key] = max(areas.get(key, 0.0), value)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not areas:
        raise SystemExit(f"FAIL  no antenna values in {' '.join(paths)}")
    return areas


def read_cells(path):
    cells = {}
    for number, raw in enumerate(open(path), 1):
        words = raw.split()
        if len(words) != 2:
            raise SystemExit(f"FAIL  {path}:{number}: line not understood")
        cells[words[0].replace("\\", "")] = words[1]
    return cells


# Liberty

def liberty_blocks(text):
    """Yield (header, body) of every group, depth first, with its parents' headers."""
    stack = []
    start = 0
    for match in re.finditer(r"[{}]", text):
        if match.group() == "{":
            header_start = text.rfind("\n", 0, match.start()) + 1
            header_start = max(header_start, text.rfind(";", 0, match.start()) + 1)
            header_start = max(header_start, text.rfind("}", 0, match.start()) + 1)
            stack.append((text[header_start:match.start()].strip(), match.end()))
        else:
            header, body_start = stack.pop()
            yield [h for h, _ in stack], header, text[body_start:match.start()]


def own_attributes(body):
    """A group's body without its nested groups."""
    while True:
        plain = re.sub(r"[^;{}]*\{[^{}]*\}", "", body)
        if plain == body:
            return plain
        body = plain


def read_liberty(path):
    """Port -> list of (timing_type, kind, index, values) for arcs related to clk, each pin's
    direction and each pin's capacitance (pF, None if not given)."""
    text = open(path).read()
    pins = {}
    directions = {}
    capacitances = {}
    for parents, header, body in liberty_blocks(text):
        if header.startswith("pin("):
            name = header[4:-1].strip('"')
            match = re.search(r"direction\s*:\s*(\w+)", body)
            directions[name] = match.group(1) if match else None
            match = re.search(r"(?<!\w)capacitance\s*:\s*([^;\s]+)\s*;", own_attributes(body))
            try:
                capacitances[name] = float(match.group(1)) if match else None
            except ValueError:
                raise SystemExit(f"FAIL  {path}: capacitance of {name} not understood: {match.group(1)}")
        if not header.startswith("timing("):
            continue
        pin_header = [h for h in parents if h.startswith("pin(")]
        if not pin_header:
            continue
        pin = pin_header[-1][4:-1].strip('"')
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?', body)
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        if not kind:
            raise SystemExit(f"FAIL  {path}: timing group of {pin} without timing_type")
        arcs = pins.setdefault(pin, [])
        for table in re.finditer(r"(\w+)\((\w+)\)\s*\{([^{}]*)\}", body):
            values = re.search(r'values\("([^"]*)"\)', table.group(3))
            index = re.search(r'index_1\("([^"]*)"\)', table.group(3))
            if not values:
                raise SystemExit(f"FAIL  {path}: table {table.group(1)} of {pin} without values")
            arcs.append((kind.group(1), table.group(1),
                         [float(v) for v in index.group(1).split(",")] if index else None,
                         [float(v) for v in values.group(1).split(",")],
                         related.group(1) if related else None))
    return pins, directions, capacitances


def at_load(index, values, load):
    if index is None:
        return values[0]
    for i in range(len(index) - 1):
        if index[i] <= load <= index[i + 1] or i == len(index) - 2:
            share = (load - index[i]) / (index[i + 1] - index[i])
            return values[i] + share * (values[i + 1] - values[i])
    return values[0]


# Sign-off facts

def read_facts(path):
    facts = {"in_max": {}, "in_min": {}, "out_max": {}, "out_min": {}, "load": {},
             "setup_from": collections.defaultdict(lambda: float("inf")),
             "hold_from": collections.defaultdict(lambda: float("inf")),
             "setup_to": {}, "hold_to": {}, "reference": None, "period": None,
             "unc_setup": 0.0, "unc_hold": 0.0, "early": 1.0, "late": 1.0}
    for raw in open(path):
        words = raw.rstrip("\n").split("\t")
        if words[0] == "sdc" and words[1] in ("set_input_delay", "set_output_delay"):
            port = words[-1].split(":", 1)[1]
            side = "max" if "-max" in words else "min"
            key = ("in_" if words[1] == "set_input_delay" else "out_") + side
            facts[key][port] = float(words[2])
        elif words[0] == "sdc" and words[1] == "set_load":
            facts["load"][words[-1].split(":", 1)[1]] = float(words[3]) / 1000.0
        elif words[0] == "sdc" and words[1] == "set_timing_derate":
            facts["early" if words[2] == "-early" else "late"] = float(words[3])
        elif words[0] == "sdc" and words[1] == "set_clock_uncertainty":
            facts["unc_setup" if words[2] == "-setup" else "unc_hold"] = float(words[3])
        elif words[0] == "clock":
            facts["period"] = float(words[2])
        elif words[0] == "reference":
            facts["reference"] = float(words[3])
        elif words[0] == "slack":
            value = float(words[4])
            end, start = words[5], words[6]
            if words[3] == "1":
                facts["setup_to" if words[1] == "max" else "hold_to"][end] = value
            else:
                key = "setup_from" if words[1] == "max" else "hold_from"
                facts[key][start] = min(facts[key][start], value)
    if facts["period"] is None or facts["reference"] is None:
        raise SystemExit(f"FAIL  {path}: no clock period or reference latency")
    return facts


def plain_sdc(model_sdc, out_path):
    """The model's constraints with port delays from the clk pin and without derates."""
    text = open(model_sdc).read()
    plain, count = re.subn(r"\[at_mean_arrival clk\]", "[list -clock clk]", text)
    if count == 0:
        raise SystemExit(f"FAIL  {model_sdc}: no [at_mean_arrival clk] to replace")
    plain = "\n".join(line for line in plain.splitlines() if not line.startswith("set_timing_derate"))
    with open(out_path, "w") as out:
        out.write("# Written by scripts/handoff_check.py from " + model_sdc + "\n" + plain + "\n")


def flat_port_slack(odb, libs, spef, sdc, out_path, log_path):
    env = dict(os.environ, PORT_ODB=odb, PORT_LIBS=libs, PORT_SPEF=spef, PORT_SDC=sdc, PORT_OUT=out_path)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_slack.tcl")
    with open(log_path, "w") as log:
        status = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "4", script],
                                env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(out_path):
        raise SystemExit(f"FAIL  flat port timing failed (status {status}, {log_path})")
    table = {}
    for raw in open(out_path):
        words = raw.split()
        if len(words) != 4:
            raise SystemExit(f"FAIL  {out_path}: line not understood: {raw.strip()}")
        table[words[0]] = (words[1], None if words[2] == "none" else float(words[2]),
                           None if words[3] == "none" else float(words[3]))
    return table


def arc_value(arcs, kind, load=None):
    values = []
    for k, table, index, vals, related in arcs:
        if k != kind:
            continue
        if kind == "rising_edge" and not table.startswith("cell_"):
            continue
        values.append(at_load(index, vals, load) if load is not None else max(vals))
    return max(values) if values else None


def liberty_check(report, corner, lib_path, facts, flat, model_sdc_facts):
    pins, directions, capacitances = read_liberty(lib_path)
    period = facts["period"]
    reference = facts["reference"]
    rows = []
    missing = []
    no_capacitance = []
    for port, arcs in sorted(pins.items()):
        if port == "clk":
            continue
        direction = directions.get(port)
        flat_row = flat.get(port)
        if flat_row is None:
            missing.append(port)
            continue
        if direction == "input":
            for kind, arc, sign in (("setup", "setup_rising", "max"), ("hold", "hold_rising", "min")):
                value = arc_value(arcs, arc)
                flat_slack = flat_row[1] if kind == "setup" else flat_row[2]
                if value is None or flat_slack is None or port not in facts["in_" + sign]:
                    continue
                delay = facts["in_" + sign][port]
                if kind == "setup":
                    model = period - facts["unc_setup"] - delay - value
                    budget = model - reference
                    signed = facts["setup_from"].get(port)
                else:
                    model = delay - value - facts["unc_hold"]
                    budget = model + reference
                    signed = facts["hold_from"].get(port)
                rows.append((port, kind, value, model, flat_slack, budget, signed))
        elif direction == "output" and port in facts["out_max"]:
            # STA puts the output pin's own capacitance on the net beside the port load, and
            # write_timing_model indexes the table by that total, so read it there.
            if capacitances.get(port) is None:
                no_capacitance.append(port)
                continue
            value = arc_value(arcs, "rising_edge", facts["load"].get(port, 0.0) + capacitances[port])
            if value is None or flat_row[1] is None:
                continue
            model = period - facts["unc_setup"] - facts["out_max"][port] - value
            rows.append((port, "clk-to-out", value, model, flat_row[1], model + reference,
                         facts["setup_to"].get(port)))
    judged = {row[0] for row in rows}
    unjudged = sorted(p for p in pins if p != "clk" and p not in judged and p not in missing
                      and p not in no_capacitance)
    over = [row for row in rows if abs(row[3] - row[4]) > TOLERANCE_NS]
    worst = max(rows, key=lambda row: abs(row[3] - row[4]), default=None)
    report.say(f"  {corner}: {lib_path}; period {period:.3f} ns, sign-off's reference latency {reference:.3f} ns")
    report.say(f"  {'port':16s} {'arc':10s} {'model':>7s} | {'slack, model':>12s} {'flat':>7s} {'diff':>7s} "
               f"| {'budgets, model':>14s} {'sign-off':>8s} {'diff':>7s}")
    for port, kind, value, model, flat_slack, budget, signed in rows:
        shown = abs(model - flat_slack) > TOLERANCE_NS or not port.endswith("]") or port.endswith("[0]")
        if shown:
            signed_text = f"{signed:8.3f} {budget - signed:+7.3f}" if signed not in (None, float("inf")) else f"{'none':>8s} {'':7s}"
            report.say(f"  {port:16s} {kind:10s} {value:7.3f} | {model:12.3f} {flat_slack:7.3f} "
                       f"{model - flat_slack:+7.3f} | {budget:14.3f} {signed_text}")
    negative = [row for row in rows if row[5] < 0]
    text = (f"{corner}: {len(rows)} port arcs against flat timing, worst difference "
            f"{(worst[3] - worst[4]) if worst else float('nan'):+.3f} ns "
            f"({worst[0] + ' ' + worst[1] if worst else 'none'}), {len(over)} over {TOLERANCE_NS} ns; "
            f"{len(negative)} arcs short of the budgets")
    if missing:
        text += f"; no flat timing for {', '.join(missing[:5])}"
    if no_capacitance:
        text += f"; no pin capacitance for {len(no_capacitance)} outputs ({', '.join(no_capacitance[:5])})"
    if unjudged:
        text += f"; no arc or no timed path for {', '.join(unjudged[:5])}"
    report.result("liberty", bool(rows) and not over and not missing and not no_capacitance and not negative, text)


def read_port_paths(path):
    """Sign-off's endpoint rows on port paths, {(side, start port or "-", end): slack}, the ports
    with a budget and their direction, and the ports held by case analysis."""
    rows = []
    budgets = {}
    held = set()
    for number, raw in enumerate(open(path), 1):
        words = raw.rstrip("\n").split("\t")
        if words[0] == "sdc" and words[1] in ("set_input_delay", "set_output_delay", "set_case_analysis"):
            if not words[-1].startswith("ports:"):
                raise SystemExit(f"FAIL  {path}:{number}: line not understood: {raw.strip()}")
            for port in words[-1][len("ports:"):].split():
                if words[1] == "set_case_analysis":
                    held.add(port)
                else:
                    budgets[port] = "input" if words[1] == "set_input_delay" else "output"
        elif words[0] == "slack":
            if len(words) != 7 or words[1] not in ("max", "min") or words[3] not in ("0", "1"):
                raise SystemExit(f"FAIL  {path}:{number}: line not understood: {raw.strip()}")
            try:
                rows.append((words[1], words[3] == "1", float(words[4]), words[5], words[6]))
            except ValueError:
                raise SystemExit(f"FAIL  {path}:{number}: line not understood: {raw.strip()}")
    paths = {}
    ends = {}
    for side, to_port, slack, end, start in rows:
        if to_port and budgets.get(end) == "output":
            paths[(side, "-", end)] = slack
        elif not to_port and budgets.get(start) == "input":
            paths[(side, start, end)] = slack
        if not to_port:
            ends[(side, end)] = (slack, start)
    if not budgets or not paths:
        raise SystemExit(f"FAIL  {path}: no port budget or no port path")
    return paths, budgets, held, ends


def unlisted_inputs(paths, budgets, held):
    """Inputs whose paths sign-off lists at no end on one side, because every end they reach
    has a worse path from elsewhere: (side, port, "*") queries for their worst path."""
    listed = {(side, start) for side, start, _ in paths if start != "-"}
    return sorted((side, port, "*") for port, direction in budgets.items() if direction == "input"
                  and port not in held for side in ("max", "min") if (side, port) not in listed)


def sta_port_paths(libs, netlist, spef, sdc, paths, work, name, queries=()):
    """The same paths in OpenSTA from the hand-off views and one hand-off SDC, or None and the reason.
    Each of the extra queries (side, port, "*") gives the slack and end pin of the port's worst path."""
    if shutil.which("sta") is None:
        return None, "no sta on the PATH"
    query = os.path.join(work, f"{name}_paths.txt")
    out_path = os.path.join(work, f"{name}.txt")
    log_path = os.path.join(work, f"{name}.log")
    with open(query, "w") as out:
        out.write("".join("\t".join(key) + "\n" for key in sorted(paths) + list(queries)))
    if os.path.exists(out_path):
        os.remove(out_path)
    env = dict(os.environ, SDC_LIBS=libs, SDC_NETLIST=netlist, SDC_SPEF=spef, SDC_FILE=sdc,
               SDC_PATHS=query, SDC_OUT=out_path)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sdc_slack.tcl")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                                    env=env, stdout=log, stderr=subprocess.STDOUT, timeout=STA_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return None, f"sta timed out after {STA_TIMEOUT_S} s ({log_path})"
    text = open(log_path).read()
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if status != 0 or errors or "port paths:" not in text or not os.path.isfile(out_path):
        return None, f"sta failed (status {status}{', ' + errors[0] if errors else ''}; {log_path})"
    measured = {}
    for raw in open(out_path):
        words = raw.rstrip("\n").split("\t")
        try:
            slack = None if words[3] == "none" else float(words[3])
        except (IndexError, ValueError):
            return None, f"{out_path}: line not understood: {raw.strip()}"
        if len(words) != (5 if words[2] == "*" else 4):
            return None, f"{out_path}: line not understood: {raw.strip()}"
        measured[tuple(words[:3])] = slack if words[2] != "*" else (slack, words[4])
    missing = [key for key in list(paths) + list(queries) if key not in measured]
    if missing:
        return None, f"{out_path}: no line for {len(missing)} paths, first {' '.join(missing[0])}"
    return measured, None


def sdc_check(report, mode, corner, sdc_path, paths, budgets, held, measured, ends):
    """The hand-off SDC's port paths in OpenSTA against sign-off's, path by path. An input that
    sign-off lists at no end on one side is judged by its worst path here, which must not be worse
    than sign-off's slack at the same end, since that is the worst of every path to the end."""
    lines = open(sdc_path).read().splitlines()
    problems = []
    if not lines or not lines[0].startswith("# Generated by flow/handoff_sdc.tcl"):
        problems.append("first line does not say the file is generated")
    for word in ("at_mean_arrival", "/opt/signoff", "-reference_pin"):
        if any(word in line for line in lines if not line.startswith("#")):
            problems.append(f"still uses {word}")
    match = re.search(r"mean clock arrival \(([-\d.]+) ns\)\. Its clock arrives ([-\d.]+) ns late and ([-\d.]+) ns early",
                      "\n".join(lines))
    figures = (f"reference {float(match.group(2)):.3f} late, {float(match.group(3)):.3f} early "
               f"(mean {float(match.group(1)):.3f}) ns" if match else "no reference figures")
    if not match:
        problems.append("no reference figures in the header")

    # Port by port, the worst of its paths on either side
    worst = {}
    over = []
    for key, signed in paths.items():
        side, start, end = key
        port = end if start == "-" else start
        slack = measured.get(key)
        if slack is None:
            problems.append(f"{port} {'setup' if side == 'max' else 'hold'} to {end}: no slack here, {signed:.3f} in sign-off")
            continue
        if abs(slack - signed) > TOLERANCE_NS:
            over.append((port, side, slack - signed))
        here, there = worst.get((port, side), (float("inf"), float("inf")))
        worst[(port, side)] = (min(here, slack), min(there, signed))
    bounded = []
    for (side, port, _), (slack, end) in sorted((key, value) for key, value in measured.items() if key[2] == "*"):
        check = 'setup' if side == 'max' else 'hold'
        if slack is None:
            problems.append(f"{port} {check}: no path here, and none in sign-off")
            continue
        if (side, end) not in ends:
            problems.append(f"{port} {check}: worst path here ends at {end} ({slack:.3f}), which sign-off does not list")
            continue
        signed, start = ends[(side, end)]
        bounded.append(f"{port} {check} {slack:.3f} to {end}, sign-off {signed:.3f} there from {start}")
        if slack < signed - TOLERANCE_NS:
            problems.append(f"{port} {check}: {slack:.3f} to {end}, worse than sign-off's {signed:.3f} at that end")
        worst[(port, side)] = (slack, signed)
    for port, direction in sorted(budgets.items()):
        for side in ("max", "min"):
            if port not in held and (port, side) not in worst:
                problems.append(f"{port} {'setup' if side == 'max' else 'hold'}: no port slack in sign-off or here")
    report.say(f"  {mode} {corner}: {sdc_path}")
    report.say(f"  {'port':16s} {'check':6s} {'hand-off':>9s} {'sign-off':>9s} {'diff':>7s}")
    for (port, side), (slack, signed) in sorted(worst.items(), key=lambda item: (budgets[item[0][0]], item[0])):
        if abs(slack - signed) > TOLERANCE_NS or not port.endswith("]") or port.endswith("[0]"):
            report.say(f"  {port:16s} {'setup' if side == 'max' else 'hold':6s} {slack:9.3f} {signed:9.3f} "
                       f"{slack - signed:+7.3f}")
    for line in bounded:
        report.say(f"  not listed in sign-off, judged at its end: {line}")
    largest = max(((key, measured[key] - signed) for key, signed in paths.items() if measured.get(key) is not None),
                  key=lambda item: abs(item[1]), default=None)
    text = (f"{mode} {corner}: {figures}; {len(paths)} port paths of {len({port for port, _ in worst})} ports "
            f"against sign-off, worst difference {largest[1] if largest else float('nan'):+.4f} ns"
            f"{' (' + largest[0][1] + ' to ' + largest[0][2] + ')' if largest else ''}, {len(over)} over {TOLERANCE_NS} ns")
    if held:
        text += f"; held by case analysis: {', '.join(sorted(held))}"
    if bounded:
        text += f"; judged at their end: {'; '.join(bounded)}"
    if problems:
        text += f"; {len(problems)} problems: " + "; ".join(problems[:6])
    report.result("sdc", bool(worst) and not over and not problems, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[1])
    for option in ("handoff", "cells", "odb", "signoff-timing", "map", "slow-libs", "fast-libs", "work"):
        parser.add_argument("--" + option, required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--cell-lefs", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    handoff = args.handoff
    report = Report(args.report)
    os.makedirs(args.work, exist_ok=True)
    lef = read_lef(need(os.path.join(handoff, "cpm_sync.lef")))
    die, order, supply = read_pins(need(os.path.join(handoff, "cpm_sync_pins.txt")))
    shape_layers, label_layers = read_map(need(args.map))
    box, gds_rects, gds_labels, unit = read_gds(need(os.path.join(handoff, "cpm_sync.gds")),
                                                shape_layers, label_layers)

    # Outline
    width, height = lef["size"]
    gds_size = (box[2] - box[0], box[3] - box[1])
    ok = same_rect((0, 0, width, height), (0, 0) + die) and same_rect((0, 0, width, height), (0, 0) + gds_size) \
        and abs(box[0]) <= GRID and abs(box[1]) <= GRID
    report.result("outline", ok, f"LEF {width:.3f} x {height:.3f}, pin-order file {die[0]:.3f} x {die[1]:.3f}, "
                  f"GDS box ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um")
    obs_top = {layer: max(r[3] for r in rects) for layer, rects in lef["obs"].items()}
    report.say(f"  LEF obstructions on {', '.join(sorted(lef['obs']))}; top edge "
               f"{max(obs_top.values()) if obs_top else float('nan'):.3f} um; "
               f"TopMetal2 {'obstructed' if 'TopMetal2' in lef['obs'] else 'free'}")

    # Signal pins
    problems = []
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signal.items()):
        if len(pin["shapes"]) != 1:
            problems.append(f"{name}: {len(pin['shapes'])} LEF shapes")
            continue
        layer, rect = pin["shapes"][0]
        row = order.get(name)
        if row is None:
            problems.append(f"{name}: not in the pin-order file")
        elif row["layer"] != layer or not inside(row["x"], row["y"], rect):
            problems.append(f"{name}: pin-order file {row['layer']} ({row['x']}, {row['y']}) "
                            f"outside LEF {layer} {rect}")
        if not any(same_rect(rect, r) for r in gds_rects.get(layer, [])):
            problems.append(f"{name}: no GDS pin shape {layer} {rect}")
        if not any(lay == layer and inside(x, y, rect) for lay, x, y in gds_labels.get(name, [])):
            problems.append(f"{name}: no GDS label on {layer} inside {rect}")
    for name in sorted(set(order) - set(signal)):
        problems.append(f"{name}: in the pin-order file, not in the LEF")
    known = set(signal) | {"VDD", "VSS"}
    for name in sorted(set(gds_labels) - known):
        problems.append(f"{name}: GDS label, not a LEF pin")
    report.result("pins", not problems,
                  f"{len(signal)} LEF signal pins, {len(order)} in the pin-order file, "
                  f"{sum(len(v) for k, v in gds_labels.items() if k in signal)} GDS labels; "
                  f"{len(problems)} differences" + (": " + "; ".join(problems[:6]) if problems else ""))

    # Supply
    problems = []
    for net in ("VDD", "VSS"):
        pin = lef["pins"].get(net)
        if pin is None:
            problems.append(f"{net}: not in the LEF")
            continue
        for layer, rect in pin["shapes"]:
            if not any(same_rect(rect, r) for r in gds_rects.get(layer, [])):
                problems.append(f"{net}: LEF {layer} {rect} has no GDS pin shape")
    for words in supply:
        net, layer, x, width, bottom, top = words[0], words[1], *map(float, words[2:6])
        rect = (x - width / 2, bottom, x + width / 2, top)
        if not any(lay == layer and same_rect(rect, r) for lay, r in lef["pins"].get(net, {"shapes": []})["shapes"]):
            problems.append(f"{net}: pin-order file strap at x = {x} has no LEF shape")
    listed = collections.Counter(words[0] for words in supply)
    lef_count = {net: len(lef["pins"].get(net, {"shapes": []})["shapes"]) for net in ("VDD", "VSS")}
    for net in ("VDD", "VSS"):
        if listed[net] != lef_count[net]:
            problems.append(f"{net}: {lef_count[net]} LEF shapes, {listed[net]} in the pin-order file")
    report.result("supply", not problems,
                  f"LEF VDD {lef_count['VDD']}, VSS {lef_count['VSS']} shapes; pin-order file VDD {listed['VDD']}, "
                  f"VSS {listed['VSS']}" + (": " + "; ".join(problems[:6]) if problems else ""))

    # Cells
    database = read_cells(need(args.cells))
    physical = read_netlist(need(os.path.join(handoff, "cpm_sync_physical.v")))
    logic = read_netlist(need(os.path.join(handoff, "cpm_sync.v")))
    problems = []
    missing = [n for n in database if physical.get(n) != database[n]]
    extra = [n for n in physical if n not in database]
    if missing:
        problems.append(f"{len(missing)} database cells missing or of another master in the physical netlist "
                        f"({', '.join(missing[:3])})")
    if extra:
        problems.append(f"{len(extra)} physical-netlist cells not in the database ({', '.join(extra[:3])})")
    left_out = collections.Counter(database[n] for n in database if n not in logic)
    wrong = [n for n in logic if database.get(n) != logic[n]]
    if wrong:
        problems.append(f"{len(wrong)} logic-netlist cells not in the database or of another master "
                        f"({', '.join(wrong[:3])})")
    logical_masters = {m for n, m in logic.items()}
    mixed = sorted(set(left_out) & logical_masters)
    if mixed:
        problems.append(f"masters both kept and left out of the logic netlist: {', '.join(mixed[:5])}")
    report.result("cells", not problems,
                  f"database {len(database):,}, physical netlist {len(physical):,}, logic netlist {len(logic):,}; "
                  f"left out of the logic netlist: "
                  + ", ".join(f"{count:,} {master}" for master, count in left_out.most_common(6))
                  + (" and more" if len(left_out) > 6 else "")
                  + ("; " + "; ".join(problems) if problems else ""))

    # Antenna areas of the signal pins
    ports = read_ports(need(args.ports))
    areas = read_cell_antenna([need(path) for path in args.cell_lefs.split()])
    problems = []
    counted = collections.Counter()
    for name in sorted(set(signal) | set(ports)):
        if name not in ports:
            problems.append(f"{name}: LEF pin, not a database port")
            continue
        if name not in signal:
            problems.append(f"{name}: database port, not a LEF signal pin")
            continue
        direction, cell_pins = ports[name]
        pin = signal[name]
        for key, short in (("ANTENNAGATEAREA", "gate"), ("ANTENNADIFFAREA", "diffusion")):
            want = sum(areas.get((key, master, term), 0.0) for master, term in cell_pins)
            given = pin[key]
            if len(given) > 1:
                problems.append(f"{name}: {len(given)} {key} lines")
            have = given[0] if given else 0.0
            if abs(have - want) > ANTENNA_GRID:
                problems.append(f"{name}: {short} area {have:.4f} in the LEF, {want:.4f} on its net")
            if want > 0:
                counted[short] += 1
        if pin["ANTENNAGATEAREA"] and pin["ANTENNAMODEL"] != ["OXIDE1"]:
            problems.append(f"{name}: gate area without ANTENNAMODEL OXIDE1")
        if direction == "INPUT" and not pin["ANTENNAGATEAREA"]:
            problems.append(f"{name}: input without gate area")
        if direction == "OUTPUT" and not pin["ANTENNADIFFAREA"]:
            problems.append(f"{name}: output without diffusion area")
    report.result("antenna", not problems,
                  f"{len(ports)} ports; gate area on {counted['gate']}, diffusion area on {counted['diffusion']} "
                  f"pins, as the cell LEFs sum on their nets; {len(problems)} differences"
                  + (": " + "; ".join(problems[:6]) if problems else ""))

    # Liberty against flat timing and sign-off
    model_sdc = need(os.path.join(handoff, "timing_model.sdc"))
    sdc = os.path.join(args.work, "port_timing.sdc")
    plain_sdc(model_sdc, sdc)
    for corner, libs in (("slow", args.slow_libs), ("fast", args.fast_libs)):
        for lib in libs.split():
            need(lib)
        facts = read_facts(need(os.path.join(args.signoff_timing, "func", LIBERTY_CORNERS[corner], "sta.tsv")))
        flat = flat_port_slack(need(args.odb), libs, need(os.path.join(handoff, f"cpm_sync_{corner}.spef")), sdc,
                               os.path.join(args.work, f"port_slack_{corner}.txt"),
                               os.path.join(args.work, f"port_slack_{corner}.log"))
        liberty_check(report, corner, need(os.path.join(handoff, f"cpm_sync_{corner}.lib")), facts, flat, None)

    # Hand-off SDCs in OpenSTA against sign-off
    netlist = need(os.path.join(handoff, "cpm_sync.v"))
    for mode in SDC_MODES:
        for corner, libs in (("slow", args.slow_libs), ("fast", args.fast_libs)):
            paths, budgets, held, ends = read_port_paths(
                need(os.path.join(args.signoff_timing, mode, LIBERTY_CORNERS[corner], "sta.tsv")))
            queries = unlisted_inputs(paths, budgets, held)
            sdc = os.path.join(handoff, f"cpm_sync_{mode}_{corner}.sdc")
            if not os.path.isfile(sdc) or os.path.getsize(sdc) == 0:
                report.result("sdc", False, f"{mode} {corner}: missing or empty: {sdc}")
                continue
            measured, reason = sta_port_paths(libs, netlist, need(os.path.join(handoff, f"cpm_sync_{corner}.spef")),
                                              sdc, paths, args.work, f"sdc_{mode}_{corner}", queries)
            if measured is None:
                report.result("sdc", False, f"{mode} {corner}: {reason}")
                continue
            sdc_check(report, mode, corner, sdc, paths, budgets, held, measured, ends)

    report.say(f"{'FAIL' if report.failed else 'PASS'} hand-off views" +
               (f": {', '.join(report.failed)}" if report.failed else ""))
    report.close()
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
