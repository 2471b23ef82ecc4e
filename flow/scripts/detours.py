"""Detours: nets whose guides or wires run far beyond their pins' half perimeter.

Run by `make flow-detours` with OpenROAD's Python on each database that exists: the global-route database
(guides), the routed database and the ECO's (wires). A net counts as a detour when its length is more than twice
the half perimeter of its cells' and ports' centres plus 20 um. The guide length is the sum of the long sides of its
wire guides. Writes one report a database, with the 40 longest detours, and prints its summary line.
"""

import os
import sys

import odb

DETOUR_FACTOR = 2.0
DETOUR_SLACK_UM = 20.0
LISTED = 40


def span_um(net):
    xs, ys = [], []
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        xs.append((box.xMin() + box.xMax()) // 2)
        ys.append((box.yMin() + box.yMax()) // 2)
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        xs.append((box.xMin() + box.xMax()) // 2)
        ys.append((box.yMin() + box.yMax()) // 2)
    if len(xs) < 2:
        return None, len(xs)
    return (max(xs) - min(xs) + max(ys) - min(ys)), len(xs)


def guide_length(net):
    length = 0
    for guide in net.getGuides():
        if guide.getLayer().getName() != guide.getViaLayer().getName():
            continue
        box = guide.getBox()
        length += max(box.dx(), box.dy())
    return length


def wire_length(net):
    wire = net.getWire()
    return None if wire is None else wire.getLength()


def main():
    odb_path, kind, report_path = sys.argv[1:4]
    if kind not in ("guides", "wires"):
        sys.exit(f"detours: unknown kind {kind}")
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    rows = []
    nets = 0
    total = 0
    missing = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        span, pins = span_um(net)
        if span is None:
            continue
        length = guide_length(net) if kind == "guides" else wire_length(net)
        nets += 1
        if length is None or length == 0:
            missing += 1
            continue
        total += length
        if length > DETOUR_FACTOR * span + DETOUR_SLACK_UM * dbu:
            rows.append((length / dbu, span / dbu, net.getName(), pins))
    rows.sort(reverse=True)
    summary = (f"{os.path.basename(odb_path)}: {nets} nets, {total / dbu / 1000:.1f} mm of {kind}, "
               f"{len(rows)} detours, {missing} without {kind}")
    with open(report_path, "w") as report:
        report.write(summary + "\n")
        for length, span, name, pins in rows[:LISTED]:
            report.write(f"{name:60s} {pins:5d} pins {span:8.1f} um span {length:8.1f} um of {kind}\n")
    print("detours:", summary)


main()
