#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# wire_dump.py
# Global routes, routed wires, supply shapes and the global router's gcell
# usage of one database, written as text for wire_estimate.py
# ---------------------------------------------------------------------------
#
# Runs inside OpenROAD's Python:
#   openroad -python -exit -no_splash scripts/wire_dump.py ODB OUT
#
# Lines of OUT (lengths and coordinates in um):
#   DBU n                               database units per micron
#   LAYER name number direction pitch width
#   GRIDX x0 x1 ...   GRIDY y0 y1 ...   gcell edges
#   GCELL layer ix iy capacity usage    the router's own figures, nonzero only
#   SUPPLY layer x1 y1 x2 y2            special wires of the supply nets
#   NET name sigtype pins x1 y1 x2 y2   pins and their bounding box
#   PIN layer x y                       one line for each pin, its first shape's centre
#   GUIDE layer x1 y1 x2 y2             the net's global-route guides
#   WIRE layer length                   routed length of the net on a layer
#   VIA lower count                     routed vias above a layer
#   END

import sys

import odb


def um(value, dbu):
    return value / dbu


def write_layers(tech, out, dbu):
    for layer in tech.getLayers():
        if layer.getType() != "ROUTING":
            continue
        out.write("LAYER %s %d %s %.4f %.4f\n" % (layer.getName(), layer.getRoutingLevel(), layer.getDirection(),
                                                   um(layer.getPitch(), dbu), um(layer.getWidth(), dbu)))


def write_grid(block, tech, out, dbu):
    grid = block.getGCellGrid()
    if grid is None:
        raise RuntimeError("the database holds no gcell grid")
    xs = list(grid.getGridX())
    ys = list(grid.getGridY())
    if not xs or not ys:
        raise RuntimeError("the gcell grid is empty")
    die = block.getDieArea()
    xs = xs + [die.xMax()] if xs[-1] < die.xMax() else xs
    ys = ys + [die.yMax()] if ys[-1] < die.yMax() else ys
    out.write("GRIDX %s\n" % " ".join("%.4f" % um(x, dbu) for x in xs))
    out.write("GRIDY %s\n" % " ".join("%.4f" % um(y, dbu) for y in ys))
    written = 0
    for layer in tech.getLayers():
        if layer.getType() != "ROUTING":
            continue
        for ix in range(len(xs) - 1):
            for iy in range(len(ys) - 1):
                capacity = grid.getCapacity(layer, ix, iy)
                usage = grid.getUsage(layer, ix, iy)
                if capacity or usage:
                    out.write("GCELL %s %d %d %d %d\n" % (layer.getName(), ix, iy, capacity, usage))
                    written += 1
    return written


def write_supply(block, out, dbu):
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                out.write("SUPPLY %s %.4f %.4f %.4f %.4f\n" % (box.getTechLayer().getName(), um(box.xMin(), dbu),
                                                               um(box.yMin(), dbu), um(box.xMax(), dbu),
                                                               um(box.yMax(), dbu)))


def pin_shapes(net, dbu):
    pins = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        layer = None
        for mpin in iterm.getMTerm().getMPins():
            for shape in mpin.getGeometry():
                if shape.getTechLayer() is not None:
                    layer = shape.getTechLayer().getName()
                    break
            if layer:
                break
        pins.append((layer or "-", um((box.xMin() + box.xMax()) / 2, dbu), um((box.yMin() + box.yMax()) / 2, dbu)))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        layer = "-"
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                layer = shape.getTechLayer().getName()
                break
        pins.append((layer, um((box.xMin() + box.xMax()) / 2, dbu), um((box.yMin() + box.yMax()) / 2, dbu)))
    return pins


def routed_lengths(net, dbu):
    """Centre-line length of the net's routed wires on each layer and its vias."""
    lengths = {}
    vias = {}
    wire = net.getWire()
    if wire is None:
        return lengths, vias
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                lower = via.getBottomLayer().getName() if via is not None else "?"
                vias[lower] = vias.get(lower, 0) + 1
                continue
            layer = box.getTechLayer().getName()
            width = box.getDX()
            height = box.getDY()
            lengths[layer] = lengths.get(layer, 0.0) + um(max(width, height) - min(width, height), dbu)
    return lengths, vias


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: wire_dump.py ODB OUT")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    guides_seen = 0
    wires_seen = 0
    with open(sys.argv[2], "w") as out:
        out.write("DBU %d\n" % dbu)
        write_layers(tech, out, dbu)
        gcells = write_grid(block, tech, out, dbu)
        write_supply(block, out, dbu)
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            pins = pin_shapes(net, dbu)
            box = net.getTermBBox() if hasattr(net, "getTermBBox") else None
            if box is not None:
                corners = (um(box.xMin(), dbu), um(box.yMin(), dbu), um(box.xMax(), dbu), um(box.yMax(), dbu))
            else:
                corners = (0.0, 0.0, 0.0, 0.0)
            out.write("NET %s %s %d %.4f %.4f %.4f %.4f\n" % ((net.getName(), net.getSigType(), len(pins)) + corners))
            for layer, x, y in pins:
                out.write("PIN %s %.4f %.4f\n" % (layer, x, y))
            for guide in net.getGuides():
                rect = guide.getBox()
                out.write("GUIDE %s %.4f %.4f %.4f %.4f\n" % (guide.getLayer().getName(), um(rect.xMin(), dbu),
                                                              um(rect.yMin(), dbu), um(rect.xMax(), dbu),
                                                              um(rect.yMax(), dbu)))
                guides_seen += 1
            lengths, vias = routed_lengths(net, dbu)
            for layer in sorted(lengths):
                out.write("WIRE %s %.4f\n" % (layer, lengths[layer]))
            for layer in sorted(vias):
                out.write("VIA %s %d\n" % (layer, vias[layer]))
            wires_seen += bool(lengths)
            out.write("END\n")
    print("wire_dump: %d gcell figures, %d guides, %d routed nets" % (gcells, guides_seen, wires_seen))


if __name__ == "__main__":
    main()
