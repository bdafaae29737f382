# Routes of a routed top database, read wire by wire.
# Run: openroad -python -no_splash -exit scripts/routes.py bus|clock ODB [REPORT]
#
# bus: each cluster-bus port net (clu_*) runs from its pin on the die edge to its port buffer at
# the spine edge. For each net the report gives the wire length by layer, the vias, the straight
# distance from the pin to the buffer pin, and the ratio of the two. It fails when a net has no
# wire, has a cell other than its port buffer, or is more than RATIO times its straight distance
# plus SLACK um.
#
# clock: a clock net is a leaf when it reaches a register's clock pin; the H-tree nets are those
# named htree_*; every other clock net is an upper register-tree net. Each H-tree and upper net
# gets a row with its length on each layer and its share on M6 and M7; leaves are summed. It is a
# report, and fails only when the database has no H-tree net or a clock net has no wire.
import sys
import odb

RATIO = 1.15
SLACK = 5.0
# Nets shorter than this join two neighbouring cells and stay on the low layers.
LONG = 10.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def route(net, dbu):
    lengths = {}
    vias = 0
    wire = net.getWire()
    if wire is None:
        return None, 0
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                vias += 1
                continue
            width = box.xMax() - box.xMin()
            height = box.yMax() - box.yMin()
            name = shape.layer.getName()
            lengths[name] = lengths.get(name, 0.0) + (max(width, height) - min(width, height)) / dbu
    return lengths, vias


def centre(box, dbu):
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def bus_report(block, dbu, source):
    lines = ["%-18s %8s %8s %6s %5s %s %s" % ("port", "length", "straight", "ratio", "vias",
                                              " ".join("%6s" % layer for layer in LAYERS), "cell pin")]
    long_nets = []
    counted = 0
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        name = bterm.getName()
        if not name.startswith("clu_"):
            continue
        net = bterm.getNet()
        iterms = list(net.getITerms())
        if len(iterms) != 1:
            raise SystemExit("FAIL %s has %d cell pins, expected its port buffer alone" % (name, len(iterms)))
        lengths, vias = route(net, dbu)
        if lengths is None:
            raise SystemExit("FAIL %s has no wire" % name)
        px, py = centre(bterm.getBBox(), dbu)
        found, cx, cy = iterms[0].getAvgXY()
        if not found:
            raise SystemExit("FAIL %s: no shape on %s" % (name, iterms[0].getInst().getName()))
        cx, cy = cx / dbu, cy / dbu
        straight = abs(px - cx) + abs(py - cy)
        total = sum(lengths.values())
        ratio = total / straight if straight else 0.0
        if total > RATIO * straight + SLACK:
            long_nets.append(name)
        counted += 1
        lines.append("%-18s %8.1f %8.1f %6.2f %5d %s %s/%s" % (name, total, straight, ratio, vias,
                     " ".join("%6.1f" % lengths.get(layer, 0.0) for layer in LAYERS),
                     iterms[0].getInst().getName(), iterms[0].getMTerm().getName()))
    if counted == 0:
        raise SystemExit("FAIL no clu_* port net in %s" % source)
    lines.append("%d cluster-bus port nets, %d longer than %.2f times their straight distance plus %.0f um%s" % (
        counted, len(long_nets), RATIO, SLACK, (": " + " ".join(long_nets[:20]) + (" ..." if len(long_nets) > 20 else "")) if long_nets else ""))
    verdict = ("FAIL %d cluster-bus port nets take detours" % len(long_nets)) if long_nets else \
        "PASS cluster-bus port nets run straight"
    return lines, lines[-1:], verdict


def is_register_clock(iterm):
    master = iterm.getInst().getMaster()
    return iterm.getMTerm().getSigType() == "CLOCK" or (not master.isBlock() and iterm.getMTerm().getName() == "CLK"
                                                         and not master.getName().startswith(("BUF", "INV", "CKINV")))

def clock_report(block, dbu, source):
    rows = []
    leaves = {"nets": 0}
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.isSpecial():
            continue
        lengths, vias = route(net, dbu)
        if lengths is None:
            raise SystemExit("FAIL clock net %s has no wire" % net.getName())
        name = net.getName()
        leaf = any(is_register_clock(iterm) for iterm in net.getITerms() if iterm.isInputSignal() or
                   iterm.getMTerm().getSigType() == "CLOCK")
        kind = "htree" if name.startswith("htree_") else ("leaf" if leaf else "upper")
        if kind == "leaf":
            leaves["nets"] += 1
            for layer, length in lengths.items():
                leaves[layer] = leaves.get(layer, 0.0) + length
            continue
        rows.append((kind, name, lengths, vias))
    if not any(kind == "htree" for kind, _, _, _ in rows):
        raise SystemExit("FAIL no H-tree net (htree_*) in %s" % source)
    lines = ["%-6s %-52s %8s %7s %s" % ("kind", "net", "total", "M6+M7", " ".join("%7s" % l for l in LAYERS))]
    worst = (100.0, "")
    for kind, name, lengths, vias in sorted(rows):
        total = sum(lengths.values())
        upper = lengths.get("M6", 0.0) + lengths.get("M7", 0.0)
        share = 100.0 * upper / total if total else 100.0
        if total > LONG:
            worst = min(worst, (share, name))
        lines.append("%-6s %-52s %8.1f %6.1f%% %s" % (kind, name, total, share,
                     " ".join("%7.1f" % lengths.get(l, 0.0) for l in LAYERS)))
    for kind in ("htree", "upper"):
        sums = {}
        for row_kind, _, lengths, _ in rows:
            if row_kind == kind:
                for layer, length in lengths.items():
                    sums[layer] = sums.get(layer, 0.0) + length
        total = sum(sums.values())
        share = 100.0 * (sums.get("M6", 0.0) + sums.get("M7", 0.0)) / total if total else 0.0
        lines.append("%s %d nets, %.1f um, %.1f%% on M6 and M7: %s" % (kind, sum(r[0] == kind for r in rows), total, share,
                     " ".join("%s %.1f" % (l, sums.get(l, 0.0)) for l in LAYERS)))
    total = sum(v for k, v in leaves.items() if k != "nets")
    lines.append("leaves %d nets, %.1f um: %s" % (leaves["nets"], total,
                 " ".join("%s %.1f" % (l, leaves.get(l, 0.0)) for l in LAYERS)))
    lines.append("lowest M6+M7 share of an H-tree or upper net over %.0f um: %.1f%% (%s)" % ((LONG,) + worst))
    return lines, lines[-4:], "PASS clock nets reported by layer"

def main():
    reports = {"bus": bus_report, "clock": clock_report}
    if len(sys.argv) < 3 or sys.argv[1] not in reports:
        raise SystemExit("usage: routes.py bus|clock ODB [REPORT]")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[2])
    block = db.getChip().getBlock()
    lines, summary, verdict = reports[sys.argv[1]](block, block.getDbUnitsPerMicron(), sys.argv[2])
    if len(sys.argv) > 3:
        with open(sys.argv[3], "w") as report:
            report.write("\n".join(lines) + "\n")
    sys.stdout.write("\n".join(summary) + "\n")
    if verdict.startswith("FAIL"):
        raise SystemExit(verdict)
    print(verdict)


main()
