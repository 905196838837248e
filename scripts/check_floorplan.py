#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py
# Floorplan and scan targets held against a placed database
# ---------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

STAGES = {
    "floorplan": "2_floorplan.odb",
    "gpl":       "3_3_place_gp.odb",
    "place":     "3_place.odb",
    "final":     "final.odb",
}

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

UTILIZATION     = 54.0
UTILIZATION_TOL = 2.0
HALO_STACK_MAX  = 3.5
CHANNEL_MIN     = 4.0
TOP_CHANNEL_MAX = 10.0
CHAIN_MAX       = 2000
RX_CHAINS       = 4
TOP_CHAINS      = 40
WEST_MEMORIES   = ("fakeram7_128x64", "fakeram7_64x28")
EAST_MEMORIES   = ("fakeram_256x64",)
EDGE_TOLERANCE  = 0.1


class Checker:
    def __init__(self, quiet=False):
        self.failures = 0
        self.quiet = quiet

    def result(self, passed, item, detail=""):
        if not self.quiet:
            print("%s %s%s" % ("PASS" if passed else "FAIL", item, (": " + detail) if detail else ""))
        if not passed:
            self.failures += 1


# ---------------------------------------------------------------------------
# Database helpers
# ---------------------------------------------------------------------------

def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def pin_box(block, bterm):
    boxes = [box_um(block, box) for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def pin_layers(bterm):
    return {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}


def edge_of(block, bterm):
    die = box_um(block, block.getDieArea())
    box = pin_box(block, bterm)
    if box is None:
        return None
    if abs(box[3] - die[3]) < EDGE_TOLERANCE:
        return "north"
    if abs(box[1] - die[1]) < EDGE_TOLERANCE:
        return "south"
    if abs(box[0] - die[0]) < EDGE_TOLERANCE:
        return "west"
    if abs(box[2] - die[2]) < EDGE_TOLERANCE:
        return "east"
    return "inside"


def centre_x(box):
    return (box[0] + box[2]) / 2


def is_physical(master):
    return bool(re.match(r"(TAPCELL|FILLER|DECAP)", master.getName()))


# The clock tree stage opens the pin channels to the buffers of hold repair,
# which it names holdN
def is_hold_buffer(inst):
    return bool(re.search(r"(^|/)hold\d+$", inst.getName())) and bool(re.match(r"(BUF|HB)", inst.getMaster().getName()))


def signal_pin_side(block, inst):
    """The side of the placed macro that holds all of its signal pins."""
    bbox = box_um(block, inst.getBBox())
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = iterm.getBBox()
        xs.append((microns(block, shape.xMin()), microns(block, shape.xMax())))
    if not xs:
        return None
    if all(abs(high - bbox[2]) < EDGE_TOLERANCE for _, high in xs):
        return "east"
    if all(abs(low - bbox[0]) < EDGE_TOLERANCE for low, _ in xs):
        return "west"
    return "mixed"


# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set\s+(\S+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def limits_top_layers(level):
    path = os.path.join(PROJECT, "signoff", level + ".limits.toml")
    text = open(path).read()
    signal = re.search(r'^top_layer\s*=\s*"(\w+)"', text, re.M)
    supply = re.search(r'^top_supply_layer\s*=\s*"(\w+)"', text, re.M)
    return (signal.group(1) if signal else None, supply.group(1) if supply else None)


def layer_number(name):
    return int(name[1:])


# ---------------------------------------------------------------------------
# Checks of both levels
# ---------------------------------------------------------------------------

def check_layers(check, block, level, settings):
    signal = settings.get("signal_layers(%s)" % level)
    supply = settings.get("supply_layers(%s)" % level)
    limit_signal, limit_supply = limits_top_layers(level)
    # The limit is the highest layer that a signal may use
    check.result(signal is not None and layer_number(signal[-1]) <= layer_number(limit_signal),
                 "layers: signal routing ends at or below the limit's layer",
                 "flow %s, limit %s" % (signal[-1] if signal else None, limit_signal))
    check.result(supply is not None and supply[-1] == limit_supply, "layers: supply grid ends on the limit's layer",
                 "flow %s, limit %s" % (supply[-1] if supply else None, limit_supply))

    high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
                 and any(layer_number(layer) > layer_number(limit_signal) for layer in pin_layers(bterm))]
    check.result(not high_pins, "layers: signal pins at or below %s" % limit_signal, ", ".join(high_pins[:5]))

    grid_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer is not None and re.match(r"M\d$", layer.getName()):
                    grid_layers.add(layer.getName())
    highest = max(grid_layers, key=layer_number) if grid_layers else None
    check.result(highest == limit_supply, "layers: power grid reaches exactly %s" % limit_supply,
                 "highest %s" % highest)


# ---------------------------------------------------------------------------
# Routing layers of the final database
# ---------------------------------------------------------------------------

def metal_level(layer):
    """Routing level of a metal, or of the metal above a cut."""
    if layer.getType() == "ROUTING":
        return layer.getRoutingLevel()
    if layer.getType() == "CUT" and layer.getUpperLayer() is not None:
        return layer.getUpperLayer().getRoutingLevel()
    return None


def via_layers(via):
    return [layer for layer in (via.getBottomLayer(), via.getTopLayer()) if layer is not None]


def wire_layers(wire):
    layers = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        found = []
        if opcode == odb.dbWireDecoder.TECH_VIA:
            found = via_layers(decoder.getTechVia())
        elif opcode == odb.dbWireDecoder.VIA:
            found = via_layers(decoder.getVia())
        elif decoder.getLayer() is not None:
            found = [decoder.getLayer()]
        for layer in found:
            layers[layer.getName()] = metal_level(layer)
    return layers


def swire_layers(net):
    layers = {}
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                found = via_layers(via) if via is not None else []
            else:
                found = [box.getTechLayer()] if box.getTechLayer() is not None else []
            for layer in found:
                layers[layer.getName()] = metal_level(layer)
    return layers


def clock_nets(block):
    """Nets of the clock trees, traced from the clock ports through buffers,
    inverters and clock gates."""
    nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
    nets += [bterm.getNet() for bterm in block.getBTerms() if re.match(r"clk_", bterm.getName())]
    found = set()
    while nets:
        net = nets.pop()
        if net is None or net.getId() in found:
            continue
        found.add(net.getId())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            output = None
            if re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A":
                output = inst.findITerm("Y")
            elif master.startswith("ICG") and pin == "CLK":
                output = inst.findITerm("GCLK")
            if output is not None:
                nets.append(output.getNet())
    return found


def check_routing(check, block, level):
    limit_signal, limit_supply = limits_top_layers(level)
    tech = block.getDb().getTech()
    tops = {"signal": tech.findLayer(limit_signal).getRoutingLevel(),
            "clock":  tech.findLayer(limit_signal).getRoutingLevel(),
            "supply": tech.findLayer(limit_supply).getRoutingLevel()}
    clocks = clock_nets(block)

    routed = {kind: 0 for kind in tops}
    highest = {kind: 0 for kind in tops}
    wrong = {kind: [] for kind in tops}
    unrouted = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            kind = "supply"
        elif net.getId() in clocks:
            kind = "clock"
        else:
            kind = "signal"
        layers = swire_layers(net)
        if net.getWire() is not None:
            layers.update(wire_layers(net.getWire()))
        if not layers:
            if kind != "supply" and len(net.getITerms()) + len(net.getBTerms()) >= 2:
                unrouted.append(net.getName())
            continue
        routed[kind] += 1
        levels = [value for value in layers.values() if value]
        highest[kind] = max([highest[kind]] + levels)
        off = sorted(name for name, value in layers.items() if not value or value > tops[kind])
        if off:
            wrong[kind].append("%s (%s)" % (net.getName(), " ".join(off)))

    for kind, limit in (("signal", limit_signal), ("clock", limit_signal), ("supply", limit_supply)):
        if routed[kind] == 0:
            check.result(False, "routing: %s nets only on M1 to %s" % (kind, limit), "no routed %s net found" % kind)
            continue
        detail = "%d routed nets, highest M%d" % (routed[kind], highest[kind])
        if wrong[kind]:
            detail += ", %d off their layers, such as %s" % (len(wrong[kind]), ", ".join(wrong[kind][:3]))
        check.result(not wrong[kind], "routing: %s nets only on M1 to %s" % (kind, limit), detail)
    check.result(not unrouted, "routing: every signal and clock net with two or more pins carries a wire",
                 "%d without, such as %s" % (len(unrouted), ", ".join(unrouted[:5])) if unrouted else "")


def clock_port(iterm):
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return None
    return None


def chain_loads(net):
    """Scan inputs, partition scan inputs and scan output ports that a net
    reaches, through the buffers that repair adds."""
    found = []
    nets = [net]
    seen = set()
    while nets:
        current = nets.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            name = iterm.getMTerm().getName()
            master = iterm.getInst().getMaster().getName()
            if name == "SI" and master.startswith("SDFH"):
                found.append(("flop", iterm))
            elif master == "ddm_rx" and name.startswith("scan_in"):
                found.append(("partition", iterm))
            elif master.startswith("BUF") and name == "A":
                nets.append(iterm.getInst().findITerm("Y").getNet())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm))
    return found


def trace_chain(block, start, partition_lengths):
    """Flip-flops met from a scan input port to a scan output port."""
    net = start.getNet()
    flops = []
    partitions = 0
    for _ in range(100000):
        if net is None:
            return flops, partitions, None, "open net"
        steps = chain_loads(net)
        if len(steps) != 1:
            return flops, partitions, None, "%d branches after %d flip-flops" % (len(steps), len(flops))
        kind, item = steps[0]
        if kind == "port":
            return flops, partitions, item.getName(), None
        inst = item.getInst()
        if kind == "flop":
            flops.append(inst)
            net = inst.findITerm("QN").getNet()
        else:
            chain = re.search(r"\[(\d+)\]", item.getMTerm().getName()).group(1)
            partitions += partition_lengths.get(chain, 0)
            net = inst.findITerm("scan_out[%s]" % chain).getNet()
    return flops, partitions, None, "no end"


def check_chains(check, block, level, partition_lengths):
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain_flops = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    check.result(not plain_flops, "scan: every flip-flop is a scan flip-flop", ", ".join(plain_flops[:5]))

    stitched = [inst for inst in scan_flops if inst.findITerm("SI").getNet() is not None]
    if not stitched:
        check.result(False, "scan: chains exist",
                     "not stitched yet (chains are stitched after global placement), so nothing could be checked")
        return {}

    expected = RX_CHAINS if level == "ddm_rx" else TOP_CHAINS
    met = set()
    lengths = {}
    for index in range(expected):
        start = block.findBTerm("scan_in[%d]" % index)
        if start is None:
            check.result(False, "scan: chain %d" % index, "no scan_in[%d] port" % index)
            continue
        flops, inside, end, problem = trace_chain(block, start, partition_lengths)
        length = len(flops) + inside
        domains = {clock_port(inst.findITerm("CLK")) for inst in flops}
        if problem is None and end != "scan_out[%d]" % index:
            problem = "ends at %s" % end
        if problem is None and len(domains) > 1:
            problem = "mixes clocks %s" % ", ".join(sorted(str(domain) for domain in domains))
        if problem is None and length > CHAIN_MAX:
            problem = "%d flip-flops" % length
        if problem is None and flops and "meta" in flops[-1].getName():
            problem = "ends on a synchronizer's first stage"
        check.result(problem is None, "scan: chain %d" % index,
                     problem or "%d flip-flops, %s" % (length, ", ".join(sorted(str(domain) for domain in domains)) or "partition"))
        lengths[str(index)] = length
        met.update(inst.getName() for inst in flops)
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in met]
    check.result(not missing, "scan: every scan flip-flop is on a chain",
                 "%d left out, such as %s" % (len(missing), ", ".join(missing[:3])) if missing else "%d flip-flops" % len(met))
    return lengths


# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------

def check_rx(check, block, floorplan_block, legalized, routed):
    # Utilization at the floorplan, cells, taps and memories over the core
    core = floorplan_block.getCoreArea()
    core_area = microns(floorplan_block, core.dx()) * microns(floorplan_block, core.dy())
    used = 0.0
    for inst in floorplan_block.getInsts():
        master = inst.getMaster()
        used += microns(floorplan_block, master.getWidth()) * microns(floorplan_block, master.getHeight())
    utilization = 100.0 * used / core_area
    check.result(abs(utilization - UTILIZATION) <= UTILIZATION_TOL, "utilization at the floorplan",
                 "%.1f%% (target %.0f +- %.0f)" % (utilization, UTILIZATION, UTILIZATION_TOL))

    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    check.result(0.9 <= aspect <= 1.1, "outline near-square", "%.3f x %.3f um" % (die[2] - die[0], die[3] - die[1]))

    # Memories
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    west = [inst for inst in macros if inst.getMaster().getName() in WEST_MEMORIES]
    east = [inst for inst in macros if inst.getMaster().getName() in EAST_MEMORIES]
    check.result(len(west) == 6 and len(east) == 2 and len(macros) == 8, "memories: 6 in the west column, 2 on the east side",
                 "%d west, %d east, %d in all" % (len(west), len(east), len(macros)))

    blockages = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages()]
    for inst in west + east:
        name = inst.getName()
        box = box_um(block, inst.getBBox())
        on_west = inst in west
        orient = inst.getOrient()
        side = signal_pin_side(block, inst)
        wanted_orient, wanted_side = ("MY", "east") if on_west else ("R0", "west")
        against = abs(box[0] - core[0]) < EDGE_TOLERANCE if on_west else abs(box[2] - core[2]) < EDGE_TOLERANCE
        check.result(orient == wanted_orient and side == wanted_side and against,
                     "memory %s: %s at the %s core edge, pins facing %s" % (name, wanted_orient, "west" if on_west else "east", wanted_side),
                     "%s, pins %s, x %.3f-%.3f" % (orient, side, box[0], box[2]))

        halo = inst.getHalo()
        if halo is None:
            check.result(False, "memory %s: halo" % name, "none")
        else:
            stack = max(microns(block, halo.yMin()), microns(block, halo.yMax()))
            check.result(0 < stack <= HALO_STACK_MAX, "memory %s: halo at most %.1f um in the stacking direction" % (name, HALO_STACK_MAX),
                         "%.2f um" % stack)

        # Keep-out channel in front of the pins
        if wanted_side == "east":
            channel = [b for b in blockages if b[0] >= box[2] - EDGE_TOLERANCE and b[0] <= box[2] + 1.0
                       and b[2] - b[0] >= CHANNEL_MIN - 0.01 and b[1] <= box[1] + EDGE_TOLERANCE and b[3] >= box[3] - EDGE_TOLERANCE]
        else:
            channel = [b for b in blockages if b[2] <= box[0] + EDGE_TOLERANCE and b[2] >= box[0] - 1.0
                       and b[2] - b[0] >= CHANNEL_MIN - 0.01 and b[1] <= box[1] + EDGE_TOLERANCE and b[3] >= box[3] - EDGE_TOLERANCE]
        check.result(bool(channel), "memory %s: %.0f um keep-out in front of the pins" % (name, CHANNEL_MIN))
        if channel and legalized:
            region = channel[0]
            inside = []
            buffers = 0
            for cell in block.getInsts():
                master = cell.getMaster()
                if master.isBlock() or is_physical(master) or not cell.isPlaced():
                    continue
                cell_box = box_um(block, cell.getBBox())
                if cell_box[0] < region[2] and cell_box[2] > region[0] and cell_box[1] < region[3] and cell_box[3] > region[1]:
                    if routed and is_hold_buffer(cell):
                        buffers += 1
                    else:
                        inside.append("%s (%s)" % (cell.getName(), master.getName()))
            if routed:
                check.result(not inside, "memory %s: keep-out free of logic but hold buffers" % name,
                             "%d hold buffers, %d other cells%s" % (buffers, len(inside),
                                                                   (", such as " + ", ".join(inside[:3])) if inside else ""))
            else:
                check.result(not inside, "memory %s: keep-out free of logic" % name, "%d cells inside" % len(inside))

    # Pins, all on the spine-facing edge
    terms = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    off_edge = [bterm.getName() for bterm in terms if edge_of(block, bterm) != "north"]
    check.result(not off_edge, "pins: every signal pin on the north edge", ", ".join(off_edge[:5]))

    def span(pattern):
        xs = [centre_x(pin_box(block, bterm)) for bterm in terms
              if re.match(pattern, bterm.getName()) and pin_box(block, bterm) is not None]
        return (min(xs), max(xs)) if xs else (None, None)

    width = die[2] - die[0]
    samples = span(r"smp_")
    registers = span(r"reg_")
    outputs = span(r"(nrg_|chn_)")
    clock = span(r"clk_core$")
    check.result(None not in samples + registers and samples[1] < registers[0], "pins: samples west of the register bus",
                 "samples %.1f-%.1f, register bus %.1f-%.1f" % (samples + registers) if None not in samples + registers else "missing")
    check.result(None not in outputs + registers and outputs[0] > registers[1], "pins: energy and readout east of the register bus",
                 "energy and readout %.1f-%.1f" % outputs if None not in outputs else "missing")
    middle = (die[0] + width / 4, die[2] - width / 4)
    check.result(None not in registers and registers[0] >= middle[0] and registers[1] <= middle[1],
                 "pins: register bus in the middle half", "%.1f-%.1f" % registers if None not in registers else "missing")
    check.result(clock[0] is not None and abs(clock[0] - (die[0] + die[2]) / 2) < 1.0, "pins: clock at the centre",
                 "x %.2f of %.2f" % (clock[0], width) if clock[0] is not None else "missing")


# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

def check_top(check, block):
    die = box_um(block, block.getDieArea())
    width = die[2] - die[0]
    height = die[3] - die[1]
    check.result(1.6 <= width / height <= 2.4, "outline about 2:1", "%.3f x %.3f um" % (width, height))

    partitions = {}
    for inst in block.getInsts():
        match = re.search(r"u_rx(\d+)$", inst.getName())
        if inst.getMaster().getName() == "ddm_rx" and match:
            partitions[int(match.group(1))] = inst
    check.result(sorted(partitions) == list(range(8)), "partitions: u_rx0 to u_rx7", str(sorted(partitions)))
    if sorted(partitions) != list(range(8)):
        return

    spine = die[1] + height / 2
    boxes = {index: box_um(block, inst.getBBox()) for index, inst in partitions.items()}
    for index, inst in partitions.items():
        box = boxes[index]
        north = index < 4
        orient = inst.getOrient()
        row_ok = box[1] > spine if north else box[3] < spine
        clock = inst.findITerm("clk_core").getBBox()
        pin_y = microns(block, (clock.yMin() + clock.yMax()) / 2)
        facing = abs(pin_y - box[1]) < 1.0 if north else abs(pin_y - box[3]) < 1.0
        check.result(orient == ("MX" if north else "R0") and row_ok and facing,
                     "partition u_rx%d: %s row, %s, pin edge facing the spine" % (index, "north" if north else "south", "MX" if north else "R0"),
                     "%s at y %.1f-%.1f" % (orient, box[1], box[3]))
    for row in ((0, 1, 2, 3), (4, 5, 6, 7)):
        xs = [boxes[index][0] for index in row]
        check.result(xs == sorted(xs), "partitions %s: columns in order" % ", ".join("u_rx%d" % i for i in row))
        for left, right in zip(row, row[1:]):
            gap = boxes[right][0] - boxes[left][2]
            check.result(0 < gap <= TOP_CHANNEL_MAX + 0.01, "channel u_rx%d to u_rx%d at most %.0f um" % (left, right, TOP_CHANNEL_MAX),
                         "%.3f um" % gap)
        west_gap = boxes[row[0]][0] - die[0]
        east_gap = die[2] - boxes[row[-1]][2]
        check.result(west_gap <= TOP_CHANNEL_MAX + 0.01 and east_gap <= TOP_CHANNEL_MAX + 0.01,
                     "edges beside row %s at most %.0f um" % ("north" if row[0] == 0 else "south", TOP_CHANNEL_MAX),
                     "west %.3f um, east %.3f um" % (west_gap, east_gap))
    for column in range(4):
        check.result(abs(boxes[column][0] - boxes[column + 4][0]) < EDGE_TOLERANCE,
                     "column %d: u_rx%d above u_rx%d" % (column, column, column + 4))

    # Pins
    centre = (die[0] + die[2]) / 2
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge = edge_of(block, bterm)
        box = pin_box(block, bterm)
        x = centre_x(box) if box else None
        match = re.match(r"cube_data\[(\d+)\]", name)
        if match:
            column = (int(match.group(1)) // 32) % 4
            span = boxes[column]
            ok = edge == "north" and span[0] <= x <= span[2]
        elif re.match(r"(cube_|clk_core|rst_core_n)", name):
            ok = edge == "north" and abs(x - centre) <= 0.1 * width
        elif name.startswith("rec_"):
            ok = edge == "south" and abs(x - centre) <= 0.25 * width
        elif re.match(r"(ring_|clk_ring|rst_ring_n)", name):
            ok = edge == "west"
        elif name.startswith("scan_"):
            ok = edge == "east"
        else:
            ok = False
        if not ok:
            wrong.append("%s (%s)" % (name, edge))
    check.result(not wrong, "pins: every pin on its edge", "%d wrong, such as %s" % (len(wrong), ", ".join(wrong[:5])))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def run(args):
    check = Checker()
    build = os.path.join(PROJECT, "build", args.level)
    path = args.odb or os.path.join(build, STAGES[args.stage])
    print("%s %s: %s" % (args.level, args.stage, path))
    if not os.path.exists(path):
        check.result(False, "database", "%s does not exist" % path)
        return 1
    settings_path = os.path.join(PROJECT, "build", "tech", "settings.tcl")
    if not os.path.exists(settings_path):
        check.result(False, "flow settings", "%s does not exist" % settings_path)
        return 1
    settings = read_settings(settings_path)

    db, block = read_block(path)
    check_layers(check, block, args.level, settings)
    if args.stage == "final":
        check_routing(check, block, args.level)
    if args.level == "ddm_rx":
        floorplan_path = os.path.join(build, STAGES["floorplan"])
        floorplan_db, floorplan_block = read_block(floorplan_path) \
            if not args.odb or args.stage == "final" else (db, block)
        legalized = args.stage in ("place", "final")
        if not legalized:
            print("note: cells are not legalized at this stage, so the keep-outs are not checked for logic")
        check_rx(check, block, floorplan_block, legalized, args.stage == "final")
        check_chains(check, block, args.level, {})
    else:
        check_top(check, block)
        rx_stage = "final" if args.stage == "final" else "place"
        rx_db, rx_block = read_block(os.path.join(PROJECT, "build", "ddm_rx", STAGES[rx_stage]))
        rx_lengths = check_chains(Checker(quiet=True), rx_block, "ddm_rx", {})
        check_chains(check, block, args.level, rx_lengths)

    print("%s %s: %s, %d failed" % (args.level, args.stage, "FAIL" if check.failures else "PASS", check.failures))
    return 1 if check.failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["ddm_rx", "ddm_top"], required=True)
    parser.add_argument("--stage", choices=sorted(STAGES), default="place")
    parser.add_argument("--odb", help="another database of the level, read in place of the stage's")
    args = parser.parse_args()

    # The database is read through OpenROAD's Python
    if odb is None:
        command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
        return subprocess.run(command, stdin=subprocess.DEVNULL).returncode
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
