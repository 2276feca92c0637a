import odb

from pnr_common import Units, arguments, open_block, read_settings, save_block

level, in_odb, out_odb = arguments()
settings = read_settings(level)
db, block = open_block(in_odb)
units = Units(block)
halo = units.dbu(settings["macro_halo"])
fanout = int(settings["tie_fanout"])
span = units.dbu(settings["tie_span"])
# Past this distance from its run's middle, or beyond the halo, the step fails rather than place a tie.
reach = units.dbu(3.0)


def is_tie(master):
    return master.getType() in ("CORE_TIEHIGH", "CORE_TIELOW") or master.getName().startswith("TIE")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    raise SystemExit(f"tie {inst.getName()} has no output pin")


def edge_of(iterm):
    """The partition edge that a pin stands on, and its coordinate along that edge."""
    box = iterm.getInst().getBBox()
    found, x, y = iterm.getAvgXY()
    if not found:
        raise SystemExit(f"pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} has no shape")
    distance = {"W": x - box.xMin(), "E": box.xMax() - x, "S": y - box.yMin(), "N": box.yMax() - y}
    edge = min(distance, key=distance.get)
    return edge, (y if edge in "WE" else x)


# ROWS AND THEIR FIXED CELLS
# Other cells are only globally placed here, and legal placement moves them round the FIRM ties.
rows = list(block.getRows())
occupied = {row.getName(): [] for row in rows}


def row_at(x0, x1, y):
    for row in rows:
        box = row.getBBox()
        if box.yMin() <= y < box.yMax() and box.xMin() <= x0 and x1 <= box.xMax():
            return row
    return None


for inst in block.getInsts():
    if inst.getMaster().isBlock() or inst.getPlacementStatus() not in ("FIXED", "FIRM", "LOCKED"):
        continue
    box = inst.getBBox()
    row = row_at(box.xMin(), box.xMax(), (box.yMin() + box.yMax()) // 2)
    if row is not None:
        occupied[row.getName()].append((box.xMin(), box.xMax()))


def free(row, x0, x1):
    return all(x1 <= a or b <= x0 for a, b in occupied[row.getName()])


def site_positions(row, width, start, step):
    """Site-aligned x positions in a row, from the site at or beyond start, moving by step sites."""
    box = row.getBBox()
    site = row.getSite().getWidth()
    first = box.xMin() + ((start - box.xMin() + (site - 1 if step > 0 else 0)) // site) * site
    x = first
    while box.xMin() <= x and x + width <= box.xMax():
        yield x
        x += step * site


def place_beside(tie, partition, edge, middle):
    """The first free site beside a partition edge, nearest to the run's middle and to the edge."""
    master = tie.getMaster()
    width, height = master.getWidth(), master.getHeight()
    box = partition.getBBox()
    candidates = []
    if edge in "WE":
        # Rows whose middle lies within reach of the run's middle, nearest first; in each, sites going
        # away from the edge.
        for row in rows:
            rbox = row.getBBox()
            centre = (rbox.yMin() + rbox.yMax()) // 2
            if abs(centre - middle) > reach:
                continue
            if edge == "E":
                start = box.xMax() + halo
                xs = site_positions(row, width, start, 1)
                limit = lambda x: x - start <= reach
            else:
                start = box.xMin() - halo - width
                xs = site_positions(row, width, start, -1)
                limit = lambda x: start - x <= reach
            for x in xs:
                if not limit(x):
                    break
                candidates.append((abs(x - start) + abs(centre - middle), x, row))
    else:
        # Rows going away from the edge, up to reach beyond the halo; in each, sites nearest the middle.
        for row in rows:
            rbox = row.getBBox()
            gap = box.yMin() - halo - rbox.yMax() if edge == "S" else rbox.yMin() - box.yMax() - halo
            if gap < 0 or gap > reach:
                continue
            for step in (1, -1):
                for x in site_positions(row, width, middle - width // 2, step):
                    if abs(x + width // 2 - middle) > reach:
                        break
                    candidates.append((gap + abs(x + width // 2 - middle), x, row))
    for _, x, row in sorted(candidates, key=lambda item: (item[0], item[2].getBBox().yMin(), item[1])):
        if row.getBBox().yMax() - row.getBBox().yMin() != height or not free(row, x, x + width):
            continue
        tie.setOrient(row.getOrient())
        tie.setLocation(x, row.getBBox().yMin())
        tie.setPlacementStatus("FIRM")
        occupied[row.getName()].append((x, x + width))
        return x, row.getBBox().yMin()
    raise SystemExit(f"no free site for {tie.getName()} within {units.um(reach):.1f} um of "
                     f"{partition.getName()}'s {edge} edge at {units.um(middle):.3f} um")


# TIES BY EDGE
# Synthesis ties every constant to one cell. Each run of at most tie_fanout partition pins of one edge,
# within tie_span um along it, gets a tie of its own. Loads on the top's cells stay on synthesis's tie.
report = []
count = 0
for tie in [inst for inst in block.getInsts() if is_tie(inst.getMaster())]:
    net = output_net(tie)
    runs = {}
    for iterm in net.getITerms():
        if iterm.isOutputSignal() or not iterm.getInst().getMaster().isBlock():
            continue
        edge, position = edge_of(iterm)
        runs.setdefault((iterm.getInst().getName(), edge), []).append((position, iterm))
    top_loads = [iterm for iterm in net.getITerms()
                 if not iterm.isOutputSignal() and not iterm.getInst().getMaster().isBlock()]
    groups = []
    for (name, edge), pins in sorted(runs.items()):
        pins.sort(key=lambda pin: pin[0])
        group = []
        for pin in pins:
            if group and (len(group) == fanout or pin[0] - group[0][0] > span):
                groups.append((name, edge, group))
                group = []
            group.append(pin)
        groups.append((name, edge, group))
    reuse = not top_loads and not net.getBTerms()
    for index, (name, edge, group) in enumerate(groups):
        if reuse and index == 0:
            cell, branch = tie, net
        else:
            count += 1
            cell = odb.dbInst_create(block, tie.getMaster(), f"tie_{name}_{edge}_{count}")
            branch = odb.dbNet_create(block, f"tie_net_{name}_{edge}_{count}")
            for iterm in cell.getITerms():
                if iterm.isOutputSignal():
                    iterm.connect(branch)
            for _, iterm in group:
                iterm.disconnect()
                iterm.connect(branch)
        middle = (group[0][0] + group[-1][0]) // 2
        x, y = place_beside(cell, block.findInst(name), edge, middle)
        report.append(f"{cell.getName():28} {tie.getMaster().getName():22} {name:9} {edge} {len(group):2} pins"
                      f" over {units.um(group[-1][0] - group[0][0]):5.3f} um, at ({units.um(x):.3f}"
                      f" {units.um(y):.3f})")

print(f"ties: {len(report)} beside partition pins ({count} added), fanout at most {fanout},"
      f" span at most {units.um(span):.1f} um")
print("\n".join(report))
save_block(db, out_odb)
