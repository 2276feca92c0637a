import re

import odb

from pnr_common import Units, arguments, open_block, save_block

level, in_odb, out_odb = arguments()
db, block = open_block(in_odb)
units = Units(block)

column_width = 6.0  # um, the width of one pass of a chain's snake


def output_net(flop):
    iterm = flop.findITerm("QN")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, flop.getName() + "_scan_qn")
        iterm.connect(net)
    return net


scan_ins = sorted((bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_in\\?\[\d+\\?\]", bterm.getName())),
                  key=lambda bterm: bterm.getName())
scan_outs = sorted((bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_out\\?\[\d+\\?\]", bterm.getName())),
                   key=lambda bterm: bterm.getName())
chains = len(scan_ins)
assert chains == len(scan_outs) and chains > 0

flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if not flops:
    raise SystemExit("no scan flops")


def centre(inst):
    box = inst.getBBox()
    return units.um((box.xMin() + box.xMax()) / 2), units.um((box.yMin() + box.yMax()) / 2)


def clock_group(flop):
    """The clock gate that drives a flop's clock pin, or "" for the ungated tree. Placement adds no clock
    buffers, so the pin's net is driven by a gate's output or by the clock port itself."""
    net = flop.findITerm("CLK").getNet()
    if net is not None:
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm.getInst().getName()
    return ""


def snake(insts, west, east, width, reverse):
    """Orders flops north and south in columns of about the given width between west and east. An even
    number of columns starts and ends the pass at the south edge; reverse runs it from east to west."""
    count = max(2, 2 * round((east - west) / (2 * width)))
    step = (east - west) / count + 1e-6
    columns = {}
    for inst in insts:
        columns.setdefault(min(int((centre(inst)[0] - west) // step), count - 1), []).append(inst)
    order = []
    for rank, (_, column) in enumerate(sorted(columns.items(), reverse=reverse)):
        column.sort(key=lambda inst: centre(inst)[1], reverse=bool(rank % 2))
        order += column
    return order


# CHAIN REGIONS
# Chains take equal shares of the flops from west to east, so that each starts and ends near the south
# edge where its scan pins are, and a flop added later joins the chain that passes nearest.
#
# CLOCK GATE GROUPS
# Within its region a chain runs through the flops of one clock gate after another (the ungated tree
# first, then the gates by name), so that a hop crosses from one gate's branch to another's only at a
# group boundary. A hop between two gates sees the clock derates on both unshared branches and needed a
# hold cell in nine of ten cases, against none between flops of one leaf. Each group snakes over the
# whole region in columns sized to its own density, so that its hops stay short: a group of n flops over
# an area A takes columns of sqrt(3 A / n), the width that makes the columns' length and the hops
# across them equal, and never narrower than column_width. Successive groups run in opposite
# directions, so that each starts where the previous one ended, and the last runs west to east, so that
# the chain ends at its region's east end whatever the number of gates.
flops.sort(key=lambda inst: centre(inst))
share = -(-len(flops) // chains)
orders = []
for chain in range(chains):
    members = flops[chain * share:(chain + 1) * share]
    west = min(centre(inst)[0] for inst in members)
    east = max(centre(inst)[0] for inst in members)
    south = min(centre(inst)[1] for inst in members)
    north = max(centre(inst)[1] for inst in members)
    groups = {}
    for inst in members:
        groups.setdefault(clock_group(inst), []).append(inst)
    order = []
    for rank, gate in enumerate(sorted(groups)):
        insts = groups[gate]
        width = max(column_width, (3 * (east - west) * (north - south) / len(insts)) ** 0.5)
        order += snake(insts, west, east, width, bool((len(groups) - 1 - rank) % 2))
        print(f"chain {chain}: {len(insts)} flops on {gate or 'the ungated tree'}, columns of {width:.1f} um")
    orders.append(order)

# HOPS
# Each hop by kind, and the chains' length from flop to flop (Manhattan, at the placement's centres).
hops = {"same gate": 0, "other gate": 0}
length = 0.0
for order in orders:
    for previous, flop in zip(order, order[1:]):
        hops["same gate" if clock_group(previous) == clock_group(flop) else "other gate"] += 1
        length += sum(abs(a - b) for a, b in zip(centre(previous), centre(flop)))
print(f"hops: {hops['same gate']} within a clock group, {hops['other gate']} across groups; "
      f"flop to flop {length:.0f} um")

# STITCH
for chain, order in enumerate(orders):
    previous = scan_ins[chain].getNet()
    if previous is None:
        previous = odb.dbNet.create(block, f"scan_in_{chain}")
        scan_ins[chain].connect(previous)
    for flop in order:
        flop.findITerm("SI").connect(previous)
        previous = output_net(flop)

    # The RTL ties scan_out low. The port leaves the tie net for the chain's last flop.
    port = scan_outs[chain]
    tie_net = port.getNet()
    port.disconnect()
    port.connect(previous)
    if tie_net is not None and not tie_net.getBTerms():
        iterms = list(tie_net.getITerms())
        if len(iterms) == 1 and iterms[0].isOutputSignal():
            odb.dbInst.destroy(iterms[0].getInst())
            odb.dbNet.destroy(tie_net)
    print(f"chain {chain}: {len(order)} flops")

save_block(db, out_odb)
