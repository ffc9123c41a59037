#!/usr/bin/env python3
"""Port timing of the hand-off Liberty views, as the reStructuredText table of the
integration notes (section "Constraints and timing models").

    scripts/lib_table.py SLOW.lib FAST.lib [LOAD_PF]

Setup and hold: the larger of the rise and fall constraint, worst bit of each group.
Clock to output: the larger of cell_rise and cell_fall at LOAD_PF (default 0.020 pF) plus
the pin's own capacitance, which STA adds to the net, interpolated on the model's load
index, as a range over the group's bits.
"""

import re
import sys


def parse(path):
    """pin name -> (capacitance, list of (related_pin, timing_type, {table name: (index, values)}))"""
    text = open(path).read()
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        depth, i = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[i], 0)
            i += 1
        body = text[match.end():i]
        capacitance = re.match(r'[^{]*?(?<!\w)capacitance\s*:\s*([\d.eE+-]+)\s*;', body)
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            depth, j = 1, timing.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(body[j], 0)
                j += 1
            group = body[timing.end():j]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            tables = {}
            for table in re.finditer(r"(\w+)\(\w+\)\s*\{([^}]*)\}", group):
                index = re.search(r'index_1\("([^"]+)"\)', table.group(2))
                values = re.search(r'values\("([^"]+)"\)', table.group(2))
                if not values:
                    continue
                tables[table.group(1)] = (
                    [float(v) for v in index.group(1).split(",")] if index else None,
                    [float(v) for v in values.group(1).split(",")],
                )
            arcs.append((related.group(1) if related else None, kind.group(1) if kind else None, tables))
        pins[name] = (float(capacitance.group(1)) if capacitance else None, arcs)
    if not pins:
        sys.exit(f"{path}: no pins read")
    return pins


def at(index, values, load):
    if index is None:
        return values[0]
    for k in range(len(index) - 1):
        if index[k] <= load <= index[k + 1] or k == len(index) - 2:
            x0, x1, y0, y1 = index[k], index[k + 1], values[k], values[k + 1]
            return y0 + (y1 - y0) * (load - x0) / (x1 - x0)
    raise ValueError("empty index")


def figures(pins, load):
    groups = {
        "rx_* setup, worst bit": (lambda p: p.startswith("rx_t") and p != "rx_tready", "setup_rising", max),
        "rx_* hold, worst bit": (lambda p: p.startswith("rx_t") and p != "rx_tready", "hold_rising", max),
        "det_tready setup": (lambda p: p == "det_tready", "setup_rising", max),
        "det_tready hold": (lambda p: p == "det_tready", "hold_rising", max),
        "rst_n setup": (lambda p: p == "rst_n", "setup_rising", max),
        "clk to det_*": (lambda p: p.startswith("det_") and p != "det_tready", "rising_edge", None),
        "clk to nco_* and rx_tready": (lambda p: p.startswith("nco_") or p == "rx_tready", "rising_edge", None),
        "clk to scan_out": (lambda p: p.startswith("scan_out"), "rising_edge", None),
    }
    result = {}
    for label, (select, kind, reduce) in groups.items():
        found = []
        for pin, (capacitance, arcs) in pins.items():
            if not select(pin):
                continue
            for related, timing_type, tables in arcs:
                if related != "clk" or timing_type != kind:
                    continue
                if kind == "rising_edge":
                    if capacitance is None:
                        sys.exit(f"output {pin} has no capacitance")
                    names = ("cell_rise", "cell_fall")
                    net_load = load + capacitance
                else:
                    names = ("rise_constraint", "fall_constraint")
                    net_load = load
                found.append(max(at(*tables[n], net_load) for n in names if n in tables))
        if not found:
            sys.exit(f"no {kind} arc for '{label}'")
        result[label] = f"{max(found):.2f} ns" if reduce else f"{min(found):.2f} to {max(found):.2f} ns"
    return result


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    load = float(sys.argv[3]) if len(sys.argv) == 4 else 0.020
    slow, fast = figures(parse(sys.argv[1]), load), figures(parse(sys.argv[2]), load)
    print(".. list-table::\n   :header-rows: 1\n\n   * - arc\n     - slow\n     - fast")
    for label in slow:
        head, _, rest = label.partition(" ")
        name = f"``{head}`` {rest}" if not label.startswith("clk") else "``clk`` to " + " and ".join(
            f"``{part}``" for part in label[len("clk to "):].split(" and "))
        print(f"   * - {name}\n     - {slow[label]}\n     - {fast[label]}")


if __name__ == "__main__":
    main()
