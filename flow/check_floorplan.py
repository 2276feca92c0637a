import os
import re
import sys
from collections import defaultdict

from check_common import Checks, base_name
from pnr_common import Units, open_block, read_settings

if len(sys.argv) != 3:
    sys.exit(f"usage: {os.path.basename(sys.argv[0])} LEVEL ODB")
level, odb_path = sys.argv[1:]
if level not in ("vmac_lane", "vmac_readout"):
    sys.exit(f"{level}: floorplan targets are set for vmac_lane and vmac_readout only")
settings = read_settings(level)
db, block = open_block(odb_path)
units = Units(block)
halo = units.dbu(settings["macro_halo"])
checks = Checks()
report = checks.report


def rect(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def bloat(box, margin):
    return box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def clip(box, limit):
    return max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3])


def um(value):
    return f"{units.um(value):.3f}"


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(contains(box, (x0, y0, x1, y1)) for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


sides = {"west": 0, "south": 1, "east": 2, "north": 3}



die = rect(block.getDieArea())
core = rect(block.getCoreArea())
insts = list(block.getInsts())
macros = sorted((inst for inst in insts if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
rows = [rect(row.getBBox()) for row in block.getRows()]

# UTILIZATION
# The band is the plan's starting utilization plus or minus 5 points, and holds for the placed design. Fill
# is left out. A routed database, which has fill, gets its utilization reported, since the tree and the
# repairs after placement add cells that the starting figure leaves out.
start, low, high = {"vmac_lane": (0.45, 0.40, 0.50), "vmac_readout": (0.48, 0.43, 0.53)}[level]
logic_cells = [inst for inst in insts if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER"]
routed = len(logic_cells) < len(insts) - len(macros)
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in logic_cells)
keep_outs = [clip(bloat(rect(macro.getBBox()), halo), core) for macro in macros]
free_area = (core[2] - core[0]) * (core[3] - core[1]) - union_area(keep_outs)
utilization = cell_area / free_area
failures = []
if not routed and not low <= utilization <= high:
    failures.append(f"{100 * utilization:.1f}% outside {100 * low:.0f}% to {100 * high:.0f}%")
if abs(settings["utilization"] - start) > 1e-6:
    failures.append(f"floorplan starts at {100 * settings['utilization']:.0f}%, the plan at {100 * start:.0f}%")
judged = "routed, with fill, so the band is not judged" if routed else f"band {100 * low:.0f}% to {100 * high:.0f}%"
report("utilization", failures, f"{100 * utilization:.1f}% ({cell_area / units.per_micron ** 2:.0f} um2 of cells"
       f" over {free_area / units.per_micron ** 2:.0f} um2), {judged}")

# VT MIX
slvt_limit = 0.32
standard_cells = [inst for inst in logic_cells if inst.getMaster().getType() != "CORE_WELLTAP"]
slvt = sum(1 for inst in standard_cells if inst.getMaster().getName().endswith("_SL"))
share = slvt / max(len(standard_cells), 1)
failures = [f"{100 * share:.1f}% of cells are SLVT"] if share > slvt_limit else []
report("vt mix", failures, f"SLVT {slvt} of {len(standard_cells)} cells ({100 * share:.1f}%), at most {100 * slvt_limit:.0f}%")

# MACROS
# Die or core edge counts as flush, since the macros stand one row beyond the core.
home_edges = {"fakeram_256x64": ("north",), "fakeram7_64x256": ("south", "east"), "fakeregfile_128x64": ("south",)}


def flush(box, edge):
    return box[sides[edge]] in (die[sides[edge]], core[sides[edge]])


orientation_failures, edge_failures, spacing_failures, halo_failures, pin_failures = [], [], [], [], []
blockages = [rect(blockage.getBBox()) for blockage in block.getBlockages()]
pin_count = 0
clearances = []
margin = units.dbu(1.0)
for macro in macros:
    name = macro.getName()
    box = rect(macro.getBBox())
    if macro.getOrient() not in ("R0", "MY"):
        orientation_failures.append(f"{name} is {macro.getOrient()}")
    if macro.getMaster().getName() not in home_edges:
        edge_failures.append(f"{name} is a {macro.getMaster().getName()}, which has no place in the plan")
    for edge in home_edges.get(macro.getMaster().getName(), ()):
        if not flush(box, edge):
            edge_failures.append(f"{name} is not flush with the {edge} edge")
    for neighbour in macros:
        if neighbour.getName() != name and overlaps(box, bloat(rect(neighbour.getBBox()), halo)):
            spacing_failures.append(f"{name} enters the halo of {neighbour.getName()}")

    # Rows cut back by the halo keep cells out as well as an instance halo or a blockage does.
    ring = bloat(box, halo)
    open_rows = [row for row in rows if not any(contains(blockage, clip(row, ring)) for blockage in blockages)]
    clearance = min(max(row[0] - box[2], box[0] - row[2], row[1] - box[3], box[1] - row[3]) for row in open_rows)
    clearances.append(clearance)
    instance_halo = macro.getHalo()
    if clearance < halo and (instance_halo is None or min(rect(instance_halo)) < halo):
        halo_failures.append(f"{name} has rows {um(clearance)} um away and no halo or blockage of {um(halo)} um")

    # A pin faces logic when rows lie within 1 um beyond the halo in front of it. The probe reaches 1 um
    # along the edge too, since the lowest spill SRAM pins sit under the first row.
    away = []
    for iterm in macro.getITerms():
        if iterm.getMTerm().getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        pin_count += 1
        pin = rect(iterm.getBBox())
        gaps = {"west": pin[0] - box[0], "south": pin[1] - box[1], "east": box[2] - pin[2], "north": box[3] - pin[3]}
        edge = min(gaps, key=gaps.get)
        depth = halo + margin
        probe = {"west": (box[0] - depth, pin[1] - margin, box[0] - halo, pin[3] + margin),
                 "east": (box[2] + halo, pin[1] - margin, box[2] + depth, pin[3] + margin),
                 "south": (pin[0] - margin, box[1] - depth, pin[2] + margin, box[1] - halo),
                 "north": (pin[0] - margin, box[3] + halo, pin[2] + margin, box[3] + depth)}[edge]
        if box[sides[edge]] == die[sides[edge]]:
            away.append(f"{edge} die edge")
        elif not any(overlaps(row, probe) for row in rows):
            away.append(f"{edge} edge without rows")
    for reason in sorted(set(away)):
        pin_failures.append(f"{name}: {away.count(reason)} signal pins face the {reason}")

count = f"{len(macros)} macro" + ("" if len(macros) == 1 else "s")
report("macro orientation", orientation_failures,
       " ".join(sorted({str(macro.getOrient()) for macro in macros})) + f" ({count})")
report("macro edges", edge_failures, f"flush with their edges in the plan ({count})")
report("macro spacing", spacing_failures, f"none in a neighbour's {um(halo)} um halo ({count})")
report("macro halo", halo_failures, f"rows at least {um(min(clearances, default=0))} um from a macro, set {um(halo)} um")
report("macro pins", pin_failures, f"{pin_count} signal pins face rows inside the core")

# PORTS
# Pins on a layer between M2 and the top signal layer whose direction runs into the edge.
top_layer = 6
rules = {
    "vmac_lane": [("north", r"(smp|cof)_data"), ("west", r"ft_in_.*"), ("east", r"(ft_out|rd)_.*"),
                  ("south", r"clk|reset|scan_.*|status.*|bc_.*")],
    "vmac_readout": [("west", r"lane[01]_.*"), ("east", r"lane[23]_.*"), ("south", r".*")],
}[level]
edge_failures, layer_failures = [], []
signal_ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
for bterm in signal_ports:
    name = bterm.getName()
    plan_edge = next((edge for edge, pattern in rules if re.fullmatch(pattern, base_name(name))), None)
    edges = set()
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            box = rect(shape)
            edges |= {edge for edge, side in sides.items() if box[side] == die[side]}
            layer = shape.getTechLayer()
            direction = "VERTICAL" if plan_edge in ("north", "south") else "HORIZONTAL"
            if plan_edge and not (2 <= layer.getRoutingLevel() <= top_layer and layer.getDirection() == direction):
                layer_failures.append(f"{name} on {layer.getName()} at the {plan_edge} edge")
    if plan_edge is None:
        edge_failures.append(f"{name} has no edge in the plan")
    elif edges != {plan_edge}:
        edge_failures.append(f"{name} on {' and '.join(sorted(edges)) or 'no edge'}, plan {plan_edge}")
report("port edges", edge_failures, f"{len(signal_ports)} ports on their plan edges")
report("port layers", layer_failures, f"{len(signal_ports)} ports between M2 and M{top_layer}, across their edge")

# ROUTING LAYERS
# The settings name the layers for the routing stages, and the database keeps what set_routing_layers applied.
failures = []
named = {name: value for name, value in settings.items()
         if re.search(r"(routing|signal)_layers?$", name) and not name.startswith("min_")}
found = []
for name, value in named.items():
    levels = [int(number) for number in re.findall(r"M(\d+)", str(value))]
    if levels:
        found.append((f"setting {name}", max(levels)))
for kind, routing_level in (("signal", block.getMaxRoutingLayer()), ("clock", block.getMaxLayerForClock())):
    if routing_level > 0:
        found.append((f"database {kind} layers", routing_level))
if not found:
    failures.append(f"no layer limit in the settings or the database, so signal routes may climb above M{top_layer}")
failures += [f"{source} reach M{routing_level}" for source, routing_level in found if routing_level > top_layer]
report("routing layers", failures, ", ".join(f"{source} up to M{routing_level}" for source, routing_level in found))

# SUPPLY PINS
failures = []
pin_shapes = 0
for supply in ("VDD", "VSS"):
    bterm = block.findBTerm(supply)
    shapes = [shape for pin in bterm.getBPins() for shape in pin.getBoxes()] if bterm else []
    pin_shapes += len(shapes)
    layers = {shape.getTechLayer().getName() for shape in shapes}
    if layers != {"M6"}:
        failures.append(f"{supply} pins on {' '.join(sorted(layers)) or 'no layer'}, plan M6")
report("supply pins", failures, f"VDD and VSS on M6 ({pin_shapes} shapes)")

# SCAN
# Chains run scan_in[k], SI of each flop, its QN net, ..., scan_out[k], with buffers and inverters
# that repair may have put on those nets.
repeaters = ("BUF", "HB", "INV")
chain_plan = 2


def ports_of(bus):
    found = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(rf"{bus}\\?\[(\d+)\\?\]", bterm.getName())
        if match:
            found[int(match.group(1))] = bterm
    return found


def output_net(inst):
    iterm = next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)
    return iterm.getNet() if iterm else None


def input_net(inst, pin=None):
    iterm = inst.findITerm(pin) if pin else next(iterm for iterm in inst.getITerms() if iterm.isInputSignal())
    return iterm.getNet()


sources = {}


def source(net):
    """Port or instance that drives net, looking back through repeaters and clock gates."""
    if net is None:
        return "nothing"
    key = net.getName()
    if key not in sources:
        sources[key] = "nothing"
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                sources[key] = bterm.getName()
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if master.startswith(repeaters):
                    sources[key] = source(input_net(inst))
                elif master.startswith("ICG"):
                    sources[key] = source(input_net(inst, "CLK"))
                else:
                    sources[key] = inst.getName()
    return sources[key]


def scan_sinks(net, flops, ports, seen):
    seen.add(net.getName())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            flops.append(inst)
        elif inst.getMaster().getName().startswith(repeaters):
            onward = output_net(inst)
            if onward is not None and onward.getName() not in seen:
                scan_sinks(onward, flops, ports, seen)
    ports += [bterm for bterm in net.getBTerms() if base_name(bterm.getName()) == "scan_out"]


scan_ins = ports_of("scan_in")
scan_outs = ports_of("scan_out")
scan_flops = [inst for inst in insts if inst.getMaster().getName().startswith(("SDFH", "SDFL"))]
plain_flops = [inst for inst in insts if inst.getMaster().getName().startswith(("DFF", "DHL", "DLL"))]
chain_failures, domain_failures, end_failures = [], [], []
stitched = set()
lengths = []
domains = set()
for index, port in sorted(scan_ins.items()):
    chain = []
    net = port.getNet()
    while True:
        if net is None:
            chain_failures.append(f"chain {index} is open after {len(chain)} flops")
            break
        flops, ports = [], []
        scan_sinks(net, flops, ports, set())
        names = [inst.getName() for inst in flops] + [bterm.getName() for bterm in ports]
        if not names:
            chain_failures.append(f"chain {index} stops at net {net.getName()} after {len(chain)} flops")
            break
        if len(names) > 1:
            chain_failures.append(f"chain {index} forks at net {net.getName()} after {len(chain)} flops"
                                  f" into {' '.join(names[:3])}")
            break
        if ports:
            if index not in scan_outs or ports[0].getName() != scan_outs[index].getName():
                chain_failures.append(f"chain {index} ends at {ports[0].getName()}")
            break
        flop = flops[0]
        if flop.getName() in stitched:
            chain_failures.append(f"chain {index} meets {flop.getName()} a second time")
            break
        stitched.add(flop.getName())
        chain.append(flop)
        net = output_net(flop)
    lengths.append(len(chain))

    clocks = {source(flop.findITerm("CLK").getNet()) for flop in chain}
    domains |= clocks
    if len(clocks) > 1:
        domain_failures.append(f"chain {index} crosses the clocks {' '.join(sorted(clocks))}")
    # Synchronizer flops are named stage1 and stage2 inside their wrapper.
    if chain and re.search(r"(^|\.)stage1$", chain[-1].getName()):
        end_failures.append(f"chain {index} ends on the synchronizer first stage {chain[-1].getName()}")

if len(scan_ins) != chain_plan or len(scan_outs) != chain_plan:
    chain_failures.append(f"{len(scan_ins)} scan inputs and {len(scan_outs)} scan outputs, plan {chain_plan} chains")
report("scan chains", chain_failures, f"{len(lengths)} chains of {' and '.join(map(str, lengths))} flops")
report("scan domains", domain_failures, f"every chain on one clock ({' '.join(sorted(domains)) or 'no flop traced'})")
report("scan chain ends", end_failures, "no chain ends on a synchronizer first stage")

failures = [f"{inst.getName()} ({inst.getMaster().getName()}) has no scan twin" for inst in plain_flops]
if stitched:
    failures += [f"{inst.getName()} is in no chain" for inst in scan_flops if inst.getName() not in stitched]
else:
    failures.append(f"none of {len(scan_flops)} scan flops is stitched, as in a database before scan stitching")
failures += [f"{inst.getName()} SE comes from {source(input_net(inst, 'SE'))}" for inst in scan_flops
             if source(input_net(inst, "SE")) != "scan_en"]
report("scan swap and stitch", failures, f"{len(stitched)} of {len(scan_flops)} scan flops stitched, no plain flop")

# TAP CELLS
# tapcell puts taps 2 x distance apart in a row and offsets alternate rows, so every point of a row
# lies within the distance of a tap in its own row.
tapcell_script = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/openRoad/tapcell.tcl")
with open(tapcell_script) as handle:
    distance = units.dbu(float(re.search(r"-distance\s+([\d.]+)", handle.read()).group(1)))
taps = defaultdict(list)
for inst in insts:
    if inst.getMaster().getName().startswith("TAPCELL"):
        box = rect(inst.getBBox())
        taps[box[1]].append(box)
failures = []
worst = 0
for row in rows:
    centres = sorted((tap[0] + tap[2]) / 2 for tap in taps[row[1]] if row[0] <= tap[0] and tap[2] <= row[2])
    if centres:
        gaps = [centres[0] - row[0], row[2] - centres[-1]]
        gaps += [(after - before) / 2 for before, after in zip(centres, centres[1:])]
    else:
        gaps = [row[2] - row[0]]
    reach = max(gaps)
    worst = max(worst, reach)
    if reach > distance:
        failures.append(f"row at y {um(row[1])} x {um(row[0])} to {um(row[2])} leaves {um(reach)} um to a tap")
report("tap spacing", failures, f"every row point within {um(worst)} um of a tap, kit distance {um(distance)} um")

sys.exit(1 if checks.misses else 0)
