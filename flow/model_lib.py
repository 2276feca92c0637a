#!/usr/bin/env python3
"""Writes a level's Liberty timing view from the model writer's figures (flow/model.tcl).

The structure (ports, buses, capacitances, which arcs exist) is read from write_timing_model's output of the
same session; every arc's values are written again from the measured slacks, with the derates:

  setup constraint  = period - setup slack of the port           (late data, early clock)
  hold constraint   = - hold slack of the port                   (early data, late clock)
  late delay        = period - setup slack at the output         (clock-to-output or combinational)
  early delay       = hold slack at the output

each as a table over the clock pin's slew and the data slew (checks), the clock pin's slew and the load
(clock-to-output), or the data slew and the load (combinational). A late view carries the late delays, an
early view the early ones; both carry the same checks. With figures of several modes the view takes, arc by
arc, the larger constraint and the later (late view) or earlier (early view) delay of any mode.

  model_lib.py --name NAME --side late|early --structure FILE --out FILE FIGURES [FIGURES ...]
"""
import argparse
import gzip
import math
import re
import sys

CHECKS = {"setup_rising", "hold_rising", "setup_falling", "hold_falling"}
TREE = {"min_clock_tree_path": 0.95, "max_clock_tree_path": 1.05}


def fail(message):
    sys.exit(f"model_lib.py: {message}")


def number(text):
    return math.inf if text == "inf" else float(text)


class Figures:
    """One session's figures: clocks, ports with their arcs, and the slacks at every point."""

    def __init__(self, path):
        self.path = path
        self.clocks = {}      # name -> (period, [source ports])
        self.ports = {}       # port -> (direction, [clocks], [(related, type)])
        self.values = {}      # (port, clock or 'all') -> {(c, d, l): [8 or 4 values]}
        self.asynchronous = set()
        self.limits = {}      # input port -> (pin capacitance, max_transition)
        self.clock_drives = {}  # clock port -> (driver, Liberty file, rise slew, fall slew)
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "clock":
                    self.clocks[fields[1]] = (float(fields[2]), fields[3:])
                elif fields[0] == "port":
                    kinds = [tuple(kind.split(":", 1)) for kind in fields[4].split(",") if kind]
                    self.ports[fields[1]] = (fields[2], fields[3].split(","), kinds)
                elif fields[0] == "asynchronous":
                    self.asynchronous.add(fields[1])
                elif fields[0] == "clock_drive":
                    self.clock_drives[fields[1]] = (fields[2], fields[3], float(fields[4]), float(fields[5]))
                elif fields[0] == "limit":
                    self.limits[fields[1]] = (float(fields[2]), float(fields[3]))
                elif fields[0] == "value":
                    point = (float(fields[1]), float(fields[2]), float(fields[3]))
                    key = (fields[4], fields[5])
                    self.values.setdefault(key, {})[point] = [number(v) for v in fields[6:]]
                else:
                    fail(f"{path}: unreadable line {line.strip()!r}")
        if not self.clocks or not self.ports or not self.values:
            fail(f"{path}: no clocks, ports or values")
        points = sorted({p for table in self.values.values() for p in table})
        self.clock_slews = sorted({p[0] for p in points})
        self.data_slews = sorted({p[1] for p in points})
        self.loads = sorted({p[2] for p in points})
        self.source_clock = {}
        for name, (period, sources) in self.clocks.items():
            for source in sources:
                self.source_clock[source] = name

    def clock_of(self, related):
        if related not in self.source_clock:
            fail(f"{self.path}: {related} is no clock source")
        return self.source_clock[related]

    def table(self, port, clock, pick):
        """The value that pick(values, point) gives at each point, as {point: value}."""
        key = (port, clock) if (port, clock) in self.values else (port, "all")
        if key not in self.values:
            fail(f"{self.path}: no values for {port}")
        return {point: pick(values) for point, values in self.values[key].items()}


def arc_tables(figures, port, related, kind):
    """{(edge, 'delay'|'slew'): {(index_1, index_2): value}} of one arc, or None where nothing is timed."""
    direction, clocks, kinds = figures.ports[port]
    types = {k for _, k in kinds}
    c0, d0 = figures.clock_slews[0], figures.data_slews[0]
    l0 = figures.loads[0]
    tables = {}
    if kind in CHECKS:
        clock = figures.clock_of(related)
        period = figures.clocks[clock][0]
        if "combinational" in {k for r, k in kinds}:
            fail(f"{port} has checks and combinational arcs, which one slack can't tell apart")
        split = len({r for r, k in kinds if k in CHECKS}) > 1
        use = clock if split else "all"
        setup = kind.startswith("setup")
        for edge, index in (("rise", 0), ("fall", 1)):
            column = index if setup else 2 + index
            raw = figures.table(port, use, lambda v, c=column: v[c])
            values = {}
            for (c, d, l), slack in raw.items():
                if l != l0:
                    continue
                values[(c, d)] = (period - slack) if setup else -slack
            tables[(edge, "constraint")] = values
    elif kind == "rising_edge":
        clock = figures.clock_of(related)
        period = figures.clocks[clock][0]
        if "combinational" in types:
            fail(f"{port} has clocked and combinational arcs, which one slack can't tell apart")
        for edge, index in (("rise", 0), ("fall", 1)):
            raw = figures.values[(port, "all")]
            tables[(edge, "late")] = {(c, l): period - v[index] for (c, d, l), v in raw.items() if d == d0}
            tables[(edge, "early")] = {(c, l): v[2 + index] for (c, d, l), v in raw.items() if d == d0}
            tables[(edge, "late_slew")] = {(c, l): v[4 + index] for (c, d, l), v in raw.items() if d == d0}
            tables[(edge, "early_slew")] = {(c, l): v[6 + index] for (c, d, l), v in raw.items() if d == d0}
    elif kind == "combinational":
        sources = [r for r, k in kinds if k == "combinational"]
        if len(sources) != 1:
            fail(f"{port} has combinational arcs from {len(sources)} inputs, which one slack can't tell apart")
        if len(clocks) != 1:
            fail(f"{port} is timed against {clocks}, not one clock")
        period = figures.clocks[clocks[0]][0]
        raw = figures.values[(port, "all")]
        for edge, index in (("rise", 0), ("fall", 1)):
            tables[(edge, "late")] = {(d, l): period - v[index] for (c, d, l), v in raw.items() if c == c0}
            tables[(edge, "early")] = {(d, l): v[2 + index] for (c, d, l), v in raw.items() if c == c0}
            tables[(edge, "late_slew")] = {(d, l): v[4 + index] for (c, d, l), v in raw.items() if c == c0}
            tables[(edge, "early_slew")] = {(d, l): v[6 + index] for (c, d, l), v in raw.items() if c == c0}
    else:
        return None
    for key, values in tables.items():
        finite = [v for v in values.values() if math.isfinite(v)]
        if finite and len(finite) != len(values):
            fail(f"{port} {kind} from {related}: timed at some points of the table and not at others")
        if not finite:
            tables[key] = None
    return tables


def driver_tables(path, cell):
    """The driver's output transition tables {'rise'|'fall': (slews, loads, rows)}."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    start = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
    if not start:
        fail(f"{path} has no cell {cell}")
    body = text[start.end():]
    following = re.search(r"\n  cell\s*\(", body)
    body = body[:following.start()] if following else body
    tables = {}
    for edge in ("rise", "fall"):
        match = re.search(r"%s_transition\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*"
                          r"index_2\s*\(\"([^\"]+)\"\);\s*values\s*\((.*?)\);" % edge, body, re.S)
        if not match:
            fail(f"{cell} in {path} has no {edge}_transition table")
        slews = [float(v) for v in match.group(1).split(",")]
        loads = [float(v) for v in match.group(2).split(",")]
        rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
        tables[edge] = (slews, loads, rows)
    return tables


def effective_capacitance(tables, edge, slew):
    """The load at which the driver's first row (its sharpest input) gives this output slew."""
    slews, loads, rows = tables[edge]
    row = rows[0]
    for (load_a, slew_a), (load_b, slew_b) in zip(zip(loads, row), zip(loads[1:], row[1:])):
        if slew_a <= slew <= slew_b or (load_a == loads[0] and slew < slew_a):
            return load_a + (slew - slew_a) * (load_b - load_a) / (slew_b - slew_a)
    fail(f"an output slew of {slew} ps lies beyond the driver's table")


def merge(first, second, kind):
    """Arc by arc over modes: the larger constraint, the later late and the earlier early delay."""
    if first is None:
        return second
    if second is None:
        return first
    merged = {}
    for key in set(first) | set(second):
        a, b = first.get(key), second.get(key)
        if a is None or b is None:
            merged[key] = a if b is None else b
            continue
        if a.keys() != b.keys():
            fail(f"tables of {kind} have different points in different modes")
        pick = min if key[1] in ("early", "early_slew") else max
        merged[key] = {point: pick(a[point], b[point]) for point in a}
    return merged


def grid(values, rows, columns):
    text = []
    for r in rows:
        text.append(",".join(f"{values[(r, c)]:.5f}" for c in columns))
    return "\\\n            ".join(f'"{row}"' for row in text)


def join_index(values):
    return ", ".join(f"{v:.5f}" for v in values)


def timing_group(indent, related, kind, sense, tables, side, figures):
    pad = " " * indent
    lines = [f"{pad}timing() {{", f'{pad}  related_pin : "{related}";']
    if sense:
        lines.append(f"{pad}  timing_sense : {sense};")
    lines.append(f"{pad}  timing_type : {kind};")
    body = False
    if kind in CHECKS:
        rows, columns = figures.clock_slews, figures.data_slews
        for edge in ("rise", "fall"):
            values = tables[(edge, "constraint")]
            if values is None:
                continue
            body = True
            lines += [f"{pad}  {edge}_constraint(model_check) {{",
                      f'{pad}    index_1("{join_index(rows)}");',
                      f'{pad}    index_2("{join_index(columns)}");',
                      f"{pad}    values({grid(values, rows, columns)});",
                      f"{pad}  }}"]
    else:
        if kind == "rising_edge":
            template, rows = "model_clock_output", figures.clock_slews
        else:
            template, rows = "model_data_output", figures.data_slews
        columns = figures.loads
        for edge in ("rise", "fall"):
            delay = tables[(edge, side)]
            slew = tables[(edge, side + "_slew")]
            if delay is None:
                continue
            body = True
            for group, values in ((f"cell_{edge}", delay), (f"{edge}_transition", slew)):
                lines += [f"{pad}  {group}({template}) {{",
                          f'{pad}    index_1("{join_index(rows)}");',
                          f'{pad}    index_2("{join_index(columns)}");',
                          f"{pad}    values({grid(values, rows, columns)});",
                          f"{pad}  }}"]
    lines.append(f"{pad}}}")
    return lines if body else []


def templates(figures):
    def block(name, variables, indices):
        lines = [f"  lu_table_template({name}) {{"]
        for n, variable in enumerate(variables, 1):
            lines.append(f"    variable_{n} : {variable};")
        for n, values in enumerate(indices, 1):
            lines.append(f'    index_{n}("{join_index(values)}");')
        lines.append("  }")
        return lines
    return (block("model_check", ["related_pin_transition", "constrained_pin_transition"],
                  [figures.clock_slews, figures.data_slews])
            + block("model_clock_output", ["input_net_transition", "total_output_net_capacitance"],
                    [figures.clock_slews, figures.loads])
            + block("model_data_output", ["input_net_transition", "total_output_net_capacitance"],
                    [figures.data_slews, figures.loads]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True)
    parser.add_argument("--side", choices=["late", "early"], required=True)
    parser.add_argument("--structure", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bound", help="a sign-off view's bound on its other sense, such as early=0.83 or late=1.2")
    parser.add_argument("figures", nargs="+")
    args = parser.parse_args()

    all_figures = [Figures(path) for path in args.figures]
    figures = all_figures[0]
    for other in all_figures[1:]:
        if (other.clock_slews, other.data_slews, other.loads) != (figures.clock_slews, figures.data_slews, figures.loads):
            fail(f"{other.path} and {figures.path} have different table points")

    # Arcs of every mode, merged.
    arcs = {}
    senses = {}
    for one in all_figures:
        for port, (direction, clocks, kinds) in one.ports.items():
            for related, kind in kinds:
                tables = arc_tables(one, port, related, kind)
                if tables is None:
                    continue
                key = (port, related, kind)
                arcs[key] = merge(arcs.get(key), tables, kind)

    if args.bound:
        other, bound = args.bound.split("=")
        bound = float(bound)
        for (port, related, kind), tables in arcs.items():
            if kind in CHECKS:
                continue
            for edge in ("rise", "fall"):
                late, early = tables.get((edge, "late")), tables.get((edge, "early"))
                if late is None or early is None:
                    continue
                for point in late:
                    if late[point] <= 0 or early[point] <= 0:
                        continue
                    ratio = early[point] / late[point] if other == "early" else late[point] / early[point]
                    if (other == "early" and ratio < bound) or (other == "late" and ratio > bound):
                        fail(f"{port} {kind} {edge} at {point}: {other} / {args.side} = {ratio:.3f}, "
                             f"beyond the bound {bound} that the top's constraints apply")

    asynchronous = set().union(*(one.asynchronous for one in all_figures))
    limits = {}
    for one in all_figures:
        for port, (capacitance, slew) in one.limits.items():
            old_cap, old_slew = limits.get(port, (capacitance, slew))
            limits[port] = (min(capacitance, old_cap), min(slew, old_slew))

    clock_capacitance = {}
    for port, (driver, path, rise, fall) in figures.clock_drives.items():
        tables = driver_tables(path, driver)
        clock_capacitance[port] = (effective_capacitance(tables, "rise", rise)
                                   + effective_capacitance(tables, "fall", fall)) / 2

    with open(args.structure) as stream:
        lines = stream.read().split("\n")

    # Senses of the combinational arcs, and the clock tree paths, from the structure.
    out = []
    pin = None
    depth = 0
    skipping = None
    group = []
    written = set()
    for line in lines:
        opens, closes = line.count("{"), line.count("}")
        match = re.match(r'^library \((\S+)\)', line)
        if match:
            out.append(f"library ({args.name}) {{")
            depth += opens - closes
            continue
        if re.match(r"^\s*lu_table_template\(template_1\)", line):
            out += templates(figures)
        if skipping is not None:
            group.append(line)
            depth += opens - closes
            if depth < skipping:
                text = "\n".join(group)
                related = re.search(r'related_pin\s*:\s*"([^"]+)"', text)
                kind = re.search(r"timing_type\s*:\s*(\w+)", text).group(1)
                sense = re.search(r"timing_sense\s*:\s*(\w+)", text)
                if pin in asynchronous:
                    pass
                elif kind in TREE:
                    scale = TREE[kind]
                    out += [re.sub(r'values\("([-\d.]+)"\)',
                                   lambda m: f'values("{float(m.group(1)) * scale:.5f}")', g) for g in group]
                else:
                    key = (pin, related.group(1), kind)
                    if key not in arcs:
                        fail(f"{pin}: the structure's {kind} arc from {related.group(1)} has no figures")
                    indent = len(group[0]) - len(group[0].lstrip())
                    out += timing_group(indent, related.group(1), kind, sense.group(1) if sense else None,
                                        arcs[key], args.side, figures)
                    written.add(key)
                skipping = None
                group = []
            continue
        pin_match = re.match(r'^\s*pin\("([^"]+)"\)', line)
        if pin_match:
            pin = pin_match.group(1)
        elif re.match(r'^\s*bus\(', line):
            pin = None
        capacitance = re.match(r"^(\s*)capacitance : ", line)
        if capacitance and pin in clock_capacitance:
            line = f"{capacitance.group(1)}capacitance : {clock_capacitance[pin]:.4f};"
        elif capacitance and pin in limits:
            indent = capacitance.group(1)
            pin_capacitance, slew = limits[pin]
            if args.side == "early":
                line = f"{indent}capacitance : {pin_capacitance:.4f};"
            out.append(line)
            out.append(f"{indent}max_transition : {slew:.2f};")
            depth += opens - closes
            continue
        if re.match(r"^\s*timing\(\)\s*\{", line):
            skipping = depth + 1
            group = [line]
            depth += opens - closes
            continue
        depth += opens - closes
        out.append(line)
    missing = set(arcs) - written
    if missing:
        fail(f"{len(missing)} measured arcs are not in the structure, the first {sorted(missing)[0]}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(out))


if __name__ == "__main__":
    main()
