import os
import re
import sys

import odb
from check_common import Checks, base_name
from pnr_common import Units, open_block, read_settings

if len(sys.argv) != 2:
    sys.exit(f"usage: {os.path.basename(sys.argv[0])} ODB")
settings = read_settings("vmac")
db, block = open_block(sys.argv[1])
units = Units(block)
checks = Checks()
report = checks.report


def um(value):
    return f"{units.um(value):.3f}"



def wire_shapes(net):
    """(layer, shape) of every wire segment and via of a net's detailed route."""
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path, item = odb.dbWirePath(), odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            yield item.layer, item.shape

die = block.getDieArea()
insts = list(block.getInsts())

# PARTITIONS AND CHANNELS
channel_limit = units.dbu(12.0)
plan = list(settings["partitions"])              # name and orientation pairs
partitions = sorted((inst for inst in insts if inst.getMaster().getName() in ("vmac_lane", "vmac_readout")),
                    key=lambda inst: inst.getBBox().xMin())
failures = []
order = [inst.getName() for inst in partitions]
if order != plan:
    failures.append(f"partitions from west to east are {' '.join(order)}, plan {' '.join(plan)}")
widths = []
for west, east in zip(partitions, partitions[1:]):
    gap = east.getBBox().xMin() - west.getBBox().xMax()
    widths.append(gap)
    if gap < 0 or gap > channel_limit:
        failures.append(f"{west.getName()} to {east.getName()} is {um(gap)} um, at most {um(channel_limit)}")
report("channels", failures, f"{len(widths)} channels of {um(min(widths, default=0))} to {um(max(widths, default=0))} um"
       f", at most {um(channel_limit)} um")

# VT MIX
slvt_limit = 0.32
standard_cells = [inst for inst in insts if not inst.getMaster().isBlock()
                  and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]
slvt = sum(1 for inst in standard_cells if inst.getMaster().getName().endswith("_SL"))
share = slvt / max(len(standard_cells), 1)
failures = [f"{100 * share:.1f}% of cells are SLVT"] if share > slvt_limit else []
report("vt mix", failures, f"SLVT {slvt} of {len(standard_cells)} cells ({100 * share:.1f}%), at most {100 * slvt_limit:.0f}%")

# PORTS
# Streams in on the north edge, results out on the south edge, everything else on the west edge.
rules = [("north", r"(smp|cof)_.*"), ("south", r"res_.*"),
         ("west", r"cmd_.*|reg_.*|clk|reg_clk|rst_n|reg_rst_n|scan_.*")]
sides = {"west": (die.xMin(), 0), "east": (die.xMax(), 2), "south": (die.yMin(), 1), "north": (die.yMax(), 3)}
top_layer = 7
edge_failures, layer_failures = [], []
signal_ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
for bterm in signal_ports:
    name = bterm.getName()
    plan_edge = next((edge for edge, pattern in rules if re.fullmatch(pattern, base_name(name))), None)
    edges = set()
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            edges |= {edge for edge, (coordinate, side) in sides.items() if box[side] == coordinate}
            if not 2 <= shape.getTechLayer().getRoutingLevel() <= top_layer:
                layer_failures.append(f"{name} on {shape.getTechLayer().getName()}")
    if plan_edge is None:
        edge_failures.append(f"{name} has no edge in the plan")
    elif edges != {plan_edge}:
        edge_failures.append(f"{name} on {' and '.join(sorted(edges)) or 'no edge'}, plan {plan_edge}")
report("port edges", edge_failures, f"{len(signal_ports)} ports on their plan edges, none on the east edge")
report("port layers", layer_failures, f"{len(signal_ports)} ports between M2 and M{top_layer}")

# ROUTING LAYERS
# Signal and clock routes stay on M7 and below. M8 and M9 carry only the supply mesh.
failures = []
found = []
levels = [int(number) for number in re.findall(r"M(\d+)", str(settings["routing_layers"]))]
found.append(("setting routing_layers", max(levels)))
for kind, routing_level in (("signal", block.getMaxRoutingLayer()), ("clock", block.getMaxLayerForClock())):
    if routing_level > 0:
        found.append((f"database {kind} layers", routing_level))
failures += [f"{source} reach M{routing_level}" for source, routing_level in found if routing_level > top_layer]
wired_above = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    if any(layer.getRoutingLevel() > top_layer for layer, shape in wire_shapes(net)):
        wired_above.add(net.getName())
failures += [f"signal net {name} is routed above M{top_layer}" for name in sorted(wired_above)]
report("routing layers", failures, ", ".join(f"{source} up to M{routing_level}" for source, routing_level in found)
       + f", no signal wire above M{top_layer}")

# SOUTH CORRIDOR
# Horizontal signal wires inside the corridor that cross a cut under the middle of each partition, against
# the corridor's tracks on M4 and M6. The partitions block M1 to M6 above the corridor.
corridor_top = units.dbu(settings["south_corridor"])
layers = {name: block.getDataBase().getTech().findLayer(name) for name in ("M4", "M6")}
tracks = {}
for name, layer in layers.items():
    grid = block.findTrackGrid(layer)
    positions = grid.getGridY() if grid else []
    tracks[name] = sum(1 for y in positions if die.yMin() <= y <= corridor_top)
cuts = {inst.getName(): (inst.getBBox().xMin() + inst.getBBox().xMax()) // 2 for inst in partitions}
crossing = {cut: {name: set() for name in layers} for cut in cuts}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for layer, shape in wire_shapes(net):
        name = layer.getName()
        if name not in layers or shape.isVia() or shape.yMax() > corridor_top:
            continue
        for cut, x in cuts.items():
            if shape.xMin() <= x <= shape.xMax():
                crossing[cut][name].add(net.getName())
failures = []
rows = []
for cut in cuts:
    used = {name: len(nets) for name, nets in crossing[cut].items()}
    rows.append(f"{cut} {used['M4']}/{tracks['M4']} on M4, {used['M6']}/{tracks['M6']} on M6")
    failures += [f"under {cut}, {used[name]} wires on {name} against {tracks[name]} tracks"
                 for name in layers if used[name] > tracks[name]]
if not any(tracks.values()):
    failures.append("the database has no M4 or M6 track grid")
if not any(nets for cut in crossing.values() for nets in cut.values()):
    failures.append("no signal wire crosses the corridor, so the database holds no detailed route")
report("south corridor", failures, "; ".join(rows))

# SUPPLY PINS
failures = []
for supply in ("VDD", "VSS"):
    bterm = block.findBTerm(supply)
    layers = {shape.getTechLayer().getName() for pin in bterm.getBPins() for shape in pin.getBoxes()} if bterm else set()
    if layers != {"M9"}:
        failures.append(f"{supply} pins on {' '.join(sorted(layers)) or 'no layer'}, plan M9")
report("supply pins", failures, "VDD and VSS on M9")

# BAYS
# Rows of the top's own beside each far lane's outer edge, past the macro halo: the west bay beside
# u_lane0 and the east bay beside u_lane3, where the ties of their unused feedthrough inputs stand. Each
# row is a whole number of sites.
core = block.getCoreArea()
halo = units.dbu(settings["macro_halo"])
rows = list(block.getRows())
failures = []
figures = []
if partitions:
    west_edge, east_edge = partitions[0].getBBox().xMin(), partitions[-1].getBBox().xMax()
    for name, low, high in (("west", core.xMin(), west_edge - halo), ("east", east_edge + halo, core.xMax())):
        bay_rows = [row for row in rows if low <= row.getBBox().xMin() and row.getBBox().xMax() <= high]
        if not bay_rows:
            failures.append(f"no rows in the {name} bay, {um(low)} to {um(high)} um")
            continue
        sites = {row.getSiteCount() for row in bay_rows}
        wrong = [row.getName() for row in bay_rows
                 if row.getBBox().xMax() - row.getBBox().xMin() != row.getSiteCount() * row.getSite().getWidth()]
        failures += [f"row {name} is not a whole number of sites" for name in wrong[:5]]
        span = max(row.getBBox().yMax() for row in bay_rows) - min(row.getBBox().yMin() for row in bay_rows)
        width = west_edge - core.xMin() if name == "west" else core.xMax() - east_edge
        figures.append(f"{name} bay {um(width)} um,"
                       f" {len(bay_rows)} rows of {'/'.join(str(count) for count in sorted(sites))} sites over"
                       f" {um(span)} um")
report("bays", failures, "; ".join(figures))

# TIES
# Each tie of partition pins drives at most tie_fanout pins of one partition edge within tie_span um of
# each other, is FIRM, stands beside them (its centre within the halo and 3 um beyond it of the edge and
# within 3 um of their middle along it), and stands in no channel. Its routed wire is summed.
fanout = int(settings["tie_fanout"])
span_limit = units.dbu(settings["tie_span"])
reach = units.dbu(3.0)
failures = []
tied_pins = 0
tie_count = 0
worst_wire = (0, "none")
channels = [(west.getBBox().xMax(), east.getBBox().xMin()) for west, east in zip(partitions, partitions[1:])]
partition_y = (min(p.getBBox().yMin() for p in partitions), max(p.getBBox().yMax() for p in partitions)) \
    if partitions else (0, 0)


def wire_length(net):
    total = 0
    for layer, shape in wire_shapes(net):
        if not shape.isVia():
            total += max(shape.getDX(), shape.getDY())
    return total


for inst in insts:
    master = inst.getMaster()
    if master.getType() not in ("CORE_TIEHIGH", "CORE_TIELOW") and not master.getName().startswith("TIE"):
        continue
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    if not nets:
        failures.append(f"tie {inst.getName()} drives nothing")
        continue
    loads = [iterm for iterm in nets[0].getITerms() if not iterm.isOutputSignal()]
    pins = [iterm for iterm in loads if iterm.getInst().getMaster().isBlock()]
    if not pins:
        continue
    tie_count += 1
    tied_pins += len(pins)
    label = f"tie {inst.getName()}"
    owners = {iterm.getInst().getName() for iterm in loads}
    if len(owners) > 1 or len(pins) != len(loads):
        failures.append(f"{label} drives pins of {len(owners)} instances")
        continue
    if len(pins) > fanout:
        failures.append(f"{label} drives {len(pins)} pins, at most {fanout}")
    if inst.getPlacementStatus() != "FIRM":
        failures.append(f"{label} is {inst.getPlacementStatus()}, not FIRM")
    box = pins[0].getInst().getBBox()
    cell = inst.getBBox()
    cx, cy = (cell.xMin() + cell.xMax()) // 2, (cell.yMin() + cell.yMax()) // 2
    places = [pin.getAvgXY()[1:] for pin in pins]
    xs, ys = [x for x, _ in places], [y for _, y in places]
    if max(xs) - min(xs) <= 1:                          # a side edge: the run lies along y
        along, middle, outside = max(ys) - min(ys), (max(ys) + min(ys)) // 2, min(abs(cx - box.xMin()), abs(cx - box.xMax()))
        offset = abs(cy - middle)
    else:                                               # the south or north edge
        along, middle, outside = max(xs) - min(xs), (max(xs) + min(xs)) // 2, min(abs(cy - box.yMin()), abs(cy - box.yMax()))
        offset = abs(cx - middle)
    if along > span_limit:
        failures.append(f"{label}'s pins span {um(along)} um, at most {um(span_limit)}")
    if outside > halo + reach or offset > reach:
        failures.append(f"{label} stands {um(outside)} um from its edge and {um(offset)} um from its pins' middle")
    if any(west < cx < east for west, east in channels) and partition_y[0] < cy < partition_y[1]:
        failures.append(f"{label} stands in a channel at ({um(cx)} {um(cy)})")
    length = wire_length(nets[0])
    worst_wire = max(worst_wire, (length, inst.getName()))
report("ties", failures, f"{tie_count} ties drive {tied_pins} partition pins, at most {fanout} each within"
       f" {um(span_limit)} um; longest routed tie net {um(worst_wire[0])} um ({worst_wire[1]})")

sys.exit(1 if checks.misses else 0)
