#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# wire_estimate.py
# Global-route capacitance by cause, and an estimate that follows each
# route segment's gcells, held against OpenRCX
# ---------------------------------------------------------------------------
#
# Inputs of one level:
#   --grt-dump     wire_dump.py of the global-routed database (guides, gcells)
#   --routed-dump  wire_dump.py of the routed database (routed layers, vias)
#   --corr-dir     the work folder of scripts/correlation.py, whose grt.spef,
#                  rcx.spef and lengths.txt are the flow's estimate, the
#                  extraction and the routed lengths that the check uses
#
# Part 1 splits the flow's estimate against OpenRCX into the route's
# length, its layers, the pin stubs and the per-layer capacitance, on each
# net longer than 20 um. Part 2 builds the gcell estimate from the
# global-routed database alone and compares it the same way.

import argparse
import math
import os
import re
import sys

import numpy

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(PROJECT, "flow", "tech"))
import make_tech                                            # noqa: E402
from correlation import read_spef_totals, read_lengths, LENGTH_MIN, CAP_TOLERANCE, RCX_RULES  # noqa: E402

TECH_LEF = "/opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef"
SHARE_STEPS = 101


# ---------------------------------------------------------------------------
# Dumps
# ---------------------------------------------------------------------------

class Dump:
    def __init__(self, path):
        self.layers = {}
        self.gridx = self.gridy = None
        self.gcells = []
        self.supply = []
        self.obs = []
        self.nets = {}
        net = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                tag = fields[0]
                if tag == "NET":
                    net = {"type": fields[2], "pins": int(fields[3]), "pin_xy": [], "guides": [],
                           "wire": {}, "vias": {}}
                    self.nets[fields[1].replace("\\", "")] = net
                elif tag == "PIN":
                    net["pin_xy"].append((fields[1], float(fields[2]), float(fields[3])))
                elif tag == "GUIDE":
                    net["guides"].append((fields[1],) + tuple(float(value) for value in fields[2:6]))
                elif tag == "WIRE":
                    net["wire"][fields[1]] = float(fields[2])
                elif tag == "VIA":
                    net["vias"][fields[1]] = int(fields[2])
                elif tag == "END":
                    net = None
                elif tag == "LAYER":
                    self.layers[fields[1]] = {"number": int(fields[2]), "direction": fields[3],
                                              "pitch": float(fields[4]), "width": float(fields[5])}
                elif tag == "GRIDX":
                    self.gridx = numpy.array([float(value) for value in fields[1:]])
                elif tag == "GRIDY":
                    self.gridy = numpy.array([float(value) for value in fields[1:]])
                elif tag == "GCELL":
                    self.gcells.append((fields[1], int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5])))
                elif tag == "SUPPLY":
                    self.supply.append((fields[1],) + tuple(float(value) for value in fields[2:6]))
                elif tag == "OBS":
                    self.obs.append((fields[1],) + tuple(float(value) for value in fields[2:6]))
                elif tag == "DBU":
                    pass
                else:
                    raise ValueError("%s: unknown line %s" % (path, line.strip()))
        if self.gridx is None or self.gridy is None:
            raise ValueError("%s has no gcell grid" % path)


def metal_layers(dump):
    return sorted((name for name in dump.layers if re.match(r"M\d+$", name)), key=lambda name: int(name[1:]))


# ---------------------------------------------------------------------------
# Lengths of the global routes
# ---------------------------------------------------------------------------

def guide_segments(dump, net):
    """Route segments of a net's guides: layer, gcell span, length in um.

    A guide is the run of gcells that one segment crosses. Its wire runs
    between the centres of the end gcells along the layer's direction."""
    segments = []
    for layer, x1, y1, x2, y2 in net["guides"]:
        if layer not in dump.layers:
            continue
        ix0 = int(numpy.searchsorted(dump.gridx, x1 + 1e-3, side="right") - 1)
        ix1 = int(numpy.searchsorted(dump.gridx, x2 - 1e-3, side="right") - 1)
        iy0 = int(numpy.searchsorted(dump.gridy, y1 + 1e-3, side="right") - 1)
        iy1 = int(numpy.searchsorted(dump.gridy, y2 - 1e-3, side="right") - 1)
        cx = (dump.gridx[ix0] + dump.gridx[ix0 + 1]) / 2, (dump.gridx[ix1] + dump.gridx[ix1 + 1]) / 2
        cy = (dump.gridy[iy0] + dump.gridy[iy0 + 1]) / 2, (dump.gridy[iy1] + dump.gridy[iy1 + 1]) / 2
        if dump.layers[layer]["direction"] == "HORIZONTAL":
            segments.append((layer, "H", ix0, ix1, iy0, iy1, cx[1] - cx[0]))
        else:
            segments.append((layer, "V", ix0, ix1, iy0, iy1, cy[1] - cy[0]))
    return segments


def stub_length(dump, net):
    """Manhattan distance from each pin to the centre of its gcell."""
    total = 0.0
    for _, x, y in net["pin_xy"]:
        ix = int(numpy.clip(numpy.searchsorted(dump.gridx, x, side="right") - 1, 0, len(dump.gridx) - 2))
        iy = int(numpy.clip(numpy.searchsorted(dump.gridy, y, side="right") - 1, 0, len(dump.gridy) - 2))
        total += abs(x - (dump.gridx[ix] + dump.gridx[ix + 1]) / 2) + abs(y - (dump.gridy[iy] + dump.gridy[iy + 1]) / 2)
    return total


def segment_pieces(dump, direction, ix0, ix1, iy0, iy1):
    """Length of a segment in each gcell it crosses, and those gcells' indices.

    The wire runs between the centres of its end gcells, so it takes half of
    each end gcell and the whole of those between."""
    gx, gy = dump.gridx, dump.gridy
    if direction == "H":
        centres = (gx[ix0:ix1 + 1] + gx[ix0 + 1:ix1 + 2]) / 2
        cells = (numpy.arange(ix0, ix1 + 1), numpy.full(ix1 - ix0 + 1, iy0))
    else:
        centres = (gy[iy0:iy1 + 1] + gy[iy0 + 1:iy1 + 2]) / 2
        cells = (numpy.full(iy1 - iy0 + 1, ix0), numpy.arange(iy0, iy1 + 1))
    bounds = numpy.concatenate(([centres[0]], (centres[:-1] + centres[1:]) / 2, [centres[-1]]))
    return numpy.diff(bounds), cells


# ---------------------------------------------------------------------------
# Per-layer values of the flow
# ---------------------------------------------------------------------------

def flow_layer_c(rc_tcl, level):
    text = open(rc_tcl).read()
    block = re.search(r'if \{\$level eq "%s"\} \{(.*?)\n\}' % level, text, re.S)
    if block is None:
        raise ValueError("%s has no layers of %s" % (rc_tcl, level))
    values = {}
    for match in re.finditer(r"set_layer_rc -layer (\S+)\s+-resistance \S+ -capacitance (\S+)", block.group(1)):
        values[match.group(1)] = float(match.group(2))
    return values


# ---------------------------------------------------------------------------
# The gcell model
# ---------------------------------------------------------------------------

class GcellModel:
    """Capacitance per micron of a minimum-width wire in every gcell and layer.

    Same-layer neighbours: the share of the gcell's tracks taken by other
    signal wires (the router's usage) or by supply metal. Layers above and
    below: covered by signal wires at the usage times width over pitch,
    plus the supply metal's area share. The tables and the expectation over
    the nearest neighbour and the nearest covered layers are those of
    specification 8.3 and flow/tech/make_tech.py."""

    def __init__(self, dump, rules_path, usage_scale, usage_source="guides", self_excluded=True):
        self.dump = dump
        self.metals = metal_layers(dump)
        self.numbers = {name: dump.layers[name]["number"] for name in self.metals}
        nx = len(dump.gridx) - 1
        ny = len(dump.gridy) - 1
        width_x = numpy.diff(dump.gridx)
        width_y = numpy.diff(dump.gridy)
        tables, _ = make_tech.rules_tables(make_tech.read_text(rules_path))
        self.tables = tables
        top = max(self.numbers.values())

        # The router's stored usage counts its blocked tracks as used (on
        # the partition's M5 it is 35 times the wire that the guides hold),
        # so a gcell's signal usage is counted from the guides: each route
        # segment takes one track over the part of the gcell it crosses.
        usage = {name: numpy.zeros((nx, ny)) for name in self.metals}
        if usage_source == "router":
            for layer, ix, iy, _, used in dump.gcells:
                if layer in usage:
                    usage[layer][ix, iy] = used
        else:
            for net in dump.nets.values():
                for layer, direction, ix0, ix1, iy0, iy1, span in guide_segments(dump, net):
                    if layer not in usage or span <= 0:
                        continue
                    pieces, cells = segment_pieces(dump, direction, ix0, ix1, iy0, iy1)
                    size = width_x[cells[0]] if direction == "H" else width_y[cells[1]]
                    usage[layer][cells] += pieces / size
        supply = {name: numpy.zeros((nx, ny)) for name in self.metals}
        for layer, x1, y1, x2, y2 in dump.supply:
            if layer not in supply:
                continue
            self._add_area(supply[layer], x1, y1, x2, y2)
        area = numpy.outer(width_x, width_y)
        self.share = {}
        self.cover = {}
        for name in self.metals:
            info = dump.layers[name]
            span = numpy.outer(numpy.ones(nx), width_y) if info["direction"] == "HORIZONTAL" \
                else numpy.outer(width_x, numpy.ones(ny))
            tracks = numpy.maximum(span / info["pitch"], 1.0)
            supply_share = numpy.clip(supply[name] / area, 0.0, 1.0)
            signal = usage[name] * usage_scale
            self.share[name] = (signal, tracks, supply_share)
            self.cover[name] = numpy.clip(signal / tracks * info["width"] / info["pitch"] + supply_share, 0.0, 1.0)

        # Side capacitance of each (metal, lower, upper) against the share
        grid = numpy.linspace(0.0, 1.0, SHARE_STEPS)
        self.grid = grid
        self.side = {}
        for name in self.metals:
            metal = self.numbers[name]
            pitch = dump.layers[name]["pitch"]
            for lower in range(0, metal):
                for upper in list(range(metal + 1, top + 1)) + [None]:
                    key = (metal, lower, upper)
                    if key not in tables:
                        continue
                    width, rows = tables[key]
                    values = []
                    for share in grid:
                        side = 0.0
                        left = 1.0
                        track = 1
                        while track * pitch - width <= rows[-1][0]:
                            side += left * share * make_tech.side_capacitance(rows, track * pitch - width)
                            left *= 1 - share
                            track += 1
                        side += left * make_tech.side_capacitance(rows, 1e9)
                        values.append(2 * side * 1e3)
                    self.side[key] = numpy.array(values)

        self.self_excluded = self_excluded
        self.per_um = {}
        self.per_um_alone = {}
        for name in self.metals:
            signal, tracks, supply_share = self.share[name]
            own = 1.0 if self_excluded else 0.0
            same = numpy.clip(numpy.maximum(signal - own, 0.0) / tracks + supply_share, 0.0, 1.0)
            self.per_um[name] = self._layer(name, same, top)

    def _add_area(self, target, x1, y1, x2, y2):
        gx, gy = self.dump.gridx, self.dump.gridy
        ix0 = max(0, int(numpy.searchsorted(gx, x1, side="right") - 1))
        ix1 = min(len(gx) - 2, int(numpy.searchsorted(gx, x2, side="left") - 1))
        iy0 = max(0, int(numpy.searchsorted(gy, y1, side="right") - 1))
        iy1 = min(len(gy) - 2, int(numpy.searchsorted(gy, y2, side="left") - 1))
        for ix in range(ix0, ix1 + 1):
            dx = min(x2, gx[ix + 1]) - max(x1, gx[ix])
            if dx <= 0:
                continue
            for iy in range(iy0, iy1 + 1):
                dy = min(y2, gy[iy + 1]) - max(y1, gy[iy])
                if dy > 0:
                    target[ix, iy] += dx * dy

    def _layer(self, name, same, top):
        metal = self.numbers[name]
        by_number = {self.numbers[layer]: self.cover[layer] for layer in self.metals}
        shape = same.shape
        below = []
        left = numpy.ones(shape)
        for lower in range(metal - 1, 0, -1):
            cover = by_number.get(lower, numpy.zeros(shape))
            below.append((lower, left * cover))
            left = left * (1 - cover)
        below.append((0, left))
        above = []
        left = numpy.ones(shape)
        for upper in range(metal + 1, top + 1):
            cover = by_number.get(upper, numpy.zeros(shape))
            above.append((upper, left * cover))
            left = left * (1 - cover)
        above.append((None, left))
        total = numpy.zeros(shape)
        index = same * (SHARE_STEPS - 1)
        for lower, p_lower in below:
            for upper, p_upper in above:
                key = (metal, lower, upper)
                if key not in self.side:
                    raise ValueError("no OpenRCX table for M%d over %s under %s" % key)
                side = numpy.interp(index, numpy.arange(SHARE_STEPS), self.side[key])
                total += p_lower * p_upper * side
        return total

    def net_capacitance(self, segments):
        """Capacitance in fF and length in um of a net's route segments."""
        total = 0.0
        length = 0.0
        for layer, direction, ix0, ix1, iy0, iy1, span in segments:
            if layer not in self.per_um or span <= 0:
                continue
            pieces, cells = segment_pieces(self.dump, direction, ix0, ix1, iy0, iy1)
            total += float(numpy.dot(pieces, self.per_um[layer][cells]))
            length += float(pieces.sum())
        return total, length


# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

def within(values, tolerance=CAP_TOLERANCE):
    values = list(values)
    return 100.0 * sum(1 for value in values if abs(value) <= tolerance) / len(values) if values else float("nan")


def fit_length(rows):
    """Least squares of routed length on guide length and pin count."""
    a = numpy.array([[row["grt_len"], row["pins"]] for row in rows])
    b = numpy.array([row["routed_len"] for row in rows])
    solution, *_ = numpy.linalg.lstsq(a, b, rcond=None)
    return [float(value) for value in solution]


def analyse(args):
    grt = Dump(args.grt_dump)
    routed = Dump(args.routed_dump)
    estimated = read_spef_totals(os.path.join(args.corr_dir, "grt.spef"))
    extracted = read_spef_totals(os.path.join(args.corr_dir, "rcx.spef"))
    lengths = read_lengths(os.path.join(args.corr_dir, "lengths.txt"))
    layer_c = flow_layer_c(args.rc, args.level)
    metals = metal_layers(grt)

    model = GcellModel(grt, args.rules, args.usage_scale, args.usage_source)

    rows = []
    missing = 0
    for name, length in lengths.items():
        if length <= LENGTH_MIN:
            continue
        if name not in estimated or name not in extracted or name not in grt.nets or name not in routed.nets \
                or extracted[name] <= 0:
            missing += 1
            continue
        gnet = grt.nets[name]
        rnet = routed.nets[name]
        segments = guide_segments(grt, gnet)
        grt_layers = {}
        for segment in segments:
            grt_layers[segment[0]] = grt_layers.get(segment[0], 0.0) + segment[6]
        grt_len = sum(grt_layers.values())
        routed_len = sum(rnet["wire"].values())
        if grt_len <= 0 or routed_len <= 0:
            missing += 1
            continue
        stubs = stub_length(grt, gnet)
        c_grt_layers = sum(layer_c.get(layer, 0.0) * value for layer, value in grt_layers.items())
        c_routed_layers = sum(layer_c.get(layer, 0.0) * value for layer, value in rnet["wire"].items())
        mean_grt = c_grt_layers / grt_len
        mean_routed = c_routed_layers / routed_len
        gcell_c, gcell_len = model.net_capacitance(segments)
        rows.append({
            "name": name, "pins": gnet["pins"], "rcx": extracted[name], "flow": estimated[name],
            "grt_len": grt_len, "routed_len": routed_len, "stubs": stubs,
            "grt_layers": grt_layers, "routed_layers": rnet["wire"],
            "grt_vias": None, "routed_vias": sum(rnet["vias"].values()),
            "c_grt_layers": c_grt_layers, "c_routed_layers": c_routed_layers,
            "mean_grt": mean_grt, "mean_routed": mean_routed,
            "gcell_c": gcell_c, "gcell_mean": gcell_c / gcell_len if gcell_len > 0 else mean_grt,
            "type": gnet["type"],
        })
    return grt, model, rows, missing, metals, layer_c


def report_causes(level, rows, missing, out):
    out.append("%s: %d nets longer than %.0f um compared, %d without every figure" %
               (level, len(rows), LENGTH_MIN, missing))
    parts = [
        ("flow estimate against OpenRCX", lambda row: row["flow"] / row["rcx"] - 1),
        ("length: global route against routed", lambda row: row["grt_len"] / row["routed_len"] - 1),
        ("length with pin stubs against routed", lambda row: (row["grt_len"] + row["stubs"]) / row["routed_len"] - 1),
        ("layers: per-layer C of the global layers against the routed layers",
         lambda row: row["mean_grt"] / row["mean_routed"] - 1),
        ("coupling: per-layer C on the routed wires against OpenRCX",
         lambda row: row["c_routed_layers"] / row["rcx"] - 1),
        ("the flow against the per-layer C of its own guides",
         lambda row: row["flow"] / row["c_grt_layers"] - 1),
    ]
    out.append("  %-70s %8s %8s %8s" % ("part (alone)", "within", "median", "p10-p90"))
    for title, function in parts:
        values = sorted(function(row) for row in rows)
        p10 = values[int(0.1 * (len(values) - 1))]
        p90 = values[int(0.9 * (len(values) - 1))]
        out.append("  %-70s %7.1f%% %+7.1f%% %+5.0f/%+3.0f%%" %
                   (title, within(values), 100 * values[len(values) // 2], 100 * p10, 100 * p90))


def estimate(row, length_fit, scale):
    """The gcell estimate of a net in fF: mean capacitance per micron of its
    global route's gcells times the fitted routed length."""
    length = length_fit[0] * row["grt_len"] + length_fit[1] * row["pins"]
    return scale * row["gcell_mean"] * length


def report_estimate(title, rows, length_fit, scale, out, breakdown=False):
    errors = [(estimate(row, length_fit, scale) / row["rcx"] - 1, row) for row in rows]
    flow = [row["flow"] / row["rcx"] - 1 for row in rows]
    out.append("%s: length = %.3f x global length %+.2f um x pins, scale %.3f" %
               (title, length_fit[0], length_fit[1], scale))
    out.append("  gcell estimate within 10%%: %.1f%% (flow estimate %.1f%%); median %+.1f%%" %
               (within(error for error, _ in errors), within(flow),
                100 * sorted(error for error, _ in errors)[len(errors) // 2]))
    if not breakdown:
        return
    def bucket(label, key):
        groups = {}
        for error, row in errors:
            groups.setdefault(key(row), []).append((error, row["flow"] / row["rcx"] - 1))
        out.append("  by %s:" % label)
        for group in sorted(groups):
            values = groups[group]
            out.append("    %-16s %6d nets  gcell %5.1f%%  flow %5.1f%%  median %+6.1f%%" %
                       (group, len(values), within(v for v, _ in values), within(f for _, f in values),
                        100 * sorted(v for v, _ in values)[len(values) // 2]))
    bucket("main routed layer", lambda row: max(row["routed_layers"], key=row["routed_layers"].get))
    bucket("routed length", lambda row: "%3d-%3d um" % ((20, 50) if row["routed_len"] < 50 else (50, 100)
                                                            if row["routed_len"] < 100 else (100, 999)))
    bucket("pins", lambda row: "%2d" % min(row["pins"], 9) + ("+" if row["pins"] >= 9 else " "))
    bucket("net type", lambda row: row["type"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--grt-dump", required=True)
    parser.add_argument("--routed-dump", required=True)
    parser.add_argument("--corr-dir", required=True)
    parser.add_argument("--rc", default=os.path.join(PROJECT, "build", "tech", "rc.tcl"))
    parser.add_argument("--rules", default=RCX_RULES)
    parser.add_argument("--usage-scale", type=float, default=1.0,
                        help="tracks taken by one unit of the router's usage")
    parser.add_argument("--usage-source", choices=("guides", "router"), default="guides",
                        help="signal usage of a gcell: counted from the guides, or the router's stored usage")
    parser.add_argument("--length-fit", nargs=2, type=float, metavar=("A", "B"),
                        help="length = A x global length + B x pins, fitted elsewhere (default: fitted here)")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on the gcell capacitance")
    parser.add_argument("--write", help="write each net's figures to this file")
    args = parser.parse_args()

    grt, model, rows, missing, metals, layer_c = analyse(args)
    out = []
    report_causes(args.level, rows, missing, out)
    fit = args.length_fit or fit_length(rows)
    out.append("")
    report_estimate("gcell estimate" + (" (length fitted here)" if not args.length_fit else ""),
                    rows, fit, args.scale, out, breakdown=True)
    print("\n".join(out))
    if args.write:
        with open(args.write, "w") as handle:
            handle.write("# net pins rcx flow grt_len routed_len stubs mean_grt mean_routed gcell_mean gcell_est\n")
            for row in rows:
                handle.write("%s %d %.4f %.4f %.2f %.2f %.2f %.5f %.5f %.5f %.4f\n" %
                             (row["name"], row["pins"], row["rcx"], row["flow"], row["grt_len"], row["routed_len"],
                              row["stubs"], row["mean_grt"], row["mean_routed"], row["gcell_mean"],
                              estimate(row, fit, args.scale)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
