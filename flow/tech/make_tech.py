#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_tech.py
# Flow settings derived from the installed ASAP7 platform
# ---------------------------------------------------------------------------

import argparse
import glob
import gzip
import os
import re
import sys

# ---------------------------------------------------------------------------
# Choices
# ---------------------------------------------------------------------------

VT_FLAVOURS    = ["L", "SL"]
VT_NAMES       = {"L": "LVT", "SL": "SLVT"}
CORNERS        = {"slow": "SS", "typical": "TT", "fast": "FF"}
MACROS         = ["fakeram7_128x64", "fakeram7_64x28", "fakeram_256x64"]

SIGNAL_LAYERS  = {"ddm_rx": ("M2", "M5"), "ddm_top": ("M2", "M7")}
CLOCK_LAYERS   = {"ddm_rx": ("M4", "M5"), "ddm_top": ("M4", "M7")}
PIN_LAYERS     = {"ddm_rx": ("M4", "M5"), "ddm_top": ("M4", "M5")}
SUPPLY_LAYERS  = {"ddm_rx": ("M1", "M6"), "ddm_top": ("M1", "M9")}
CLOCK_RC_LAYER = "M5"

# Estimation environment of each level. Routing share is the part of a
# layer's tracks taken by signal wires, which sets the same-layer neighbours
# and the cover seen by the layers above and below. Supply cover is the
# part of the area under the level's own straps and rails. The shares are
# those at which each layer meets OpenRCX on the routed level's long nets,
# well above the global router's mean usage where wires run in bundles.
ROUTE_SHARE = {
    "ddm_rx":  {"M1": 0.0, "M2": 0.21, "M3": 0.43, "M4": 0.18, "M5": 0.06, "M6": 0.09, "M7": 0.0, "M8": 0.0, "M9": 0.0},
    "ddm_top": {"M1": 0.0, "M2": 0.20, "M3": 0.45, "M4": 0.73, "M5": 0.27, "M6": 0.64, "M7": 0.20, "M8": 0.0, "M9": 0.0},
}
SUPPLY_COVER = {
    "ddm_rx":  {"M1": 0.07, "M2": 0.07, "M5": 0.11, "M6": 0.21},
    "ddm_top": {"M1": 0.07, "M2": 0.07, "M5": 0.04, "M6": 0.11, "M7": 0.11, "M8": 0.16, "M9": 0.16},
}

# Stage margins in ps, setup then hold, for each level. The top's setup
# margins of placement and global route are the 99th percentiles of their
# stages' optimism over the critical endpoints of release 1.0's top
# (scripts/margins.py: 78.6 and 47.9 ps, specification 8.2), rounded up.
# The clock-tree margin is the 94.9 ps that release 1.1's top needed there,
# rounded up: with 60 ps, the phase accumulator's clear and enable paths
# (82 ps of stage slack) were left to later stages, which lose 56 ps on them.
MARGINS = {
    "ddm_rx": {
        "place":         (45, None),
        "cts":           (30, 15),
        "global_route":  (20, 10),
        "detail_route":  (0, 6),
        "eco":           (0, 12),
    },
    "ddm_top": {
        "place":         (80, None),
        "cts":           (95, 15),
        "global_route":  (50, 10),
        "detail_route":  (0, 6),
        "eco":           (0, 12),
    },
}

CTS_BUFFERS    = ["BUFx4", "BUFx8", "BUFx12", "BUFx16f"]
CTS_ROOT       = "BUFx24"
CTS_INVERTERS  = ["CKINVDCx10", "CKINVDCx12", "CKINVDCx16", "CKINVDCx20"]
HOLD_BUFFERS   = ["BUFx2", "BUFx3", "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"]


# ---------------------------------------------------------------------------
# Platform readers
# ---------------------------------------------------------------------------

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def make_list(config, name):
    items = []
    for match in re.finditer(r"^export\s+%s\s*\+?=\s*((?:.*\\\n)*.*)$" % name, config, re.M):
        items += match.group(1).replace("\\\n", " ").split()
    if not items:
        sys.exit("make_tech: %s not found in the platform's config.mk" % name)
    return items


def make_value(config, name):
    match = re.search(r"^export\s+%s\s*\??=\s*(.*)$" % name, config, re.M)
    if not match:
        sys.exit("make_tech: %s not found in the platform's config.mk" % name)
    return match.group(1).strip()


def liberty_cells(path):
    cells = {}
    text = read_text(path)
    starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        kind = "comb"
        if re.search(r"\bff\s*\(", body):
            kind = "ff"
        elif re.search(r"\blatch\s*\(", body):
            kind = "latch"
        elif "clock_gating_integrated_cell" in body:
            kind = "icg"
        pins = re.findall(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body, re.M)
        clocked = re.search(r"clocked_on\s*:\s*\"([^\"]+)\"", body)
        cells[match.group(1)] = {
            "kind":    kind,
            "pins":    pins,
            "falling": bool(clocked and clocked.group(1).startswith("!")),
        }
    return cells


def via_and_wire_rc(set_rc_text):
    vias = {}
    for match in re.finditer(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", set_rc_text):
        vias[match.group(1)] = float(match.group(2))
    signal = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", set_rc_text)
    if not vias or not signal:
        sys.exit("make_tech: no via or wire RC found in the platform's setRC.tcl")
    return vias, (float(signal.group(1)), float(signal.group(2)))


def lef_tracks(lef_text):
    """Track pitch and minimum width of every routing layer, in um."""
    tracks = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", lef_text, re.M | re.S):
        body = match.group(2)
        pitch = re.search(r"^\s*PITCH ([\d.]+)(?: ([\d.]+))?\s*;", body, re.M)
        width = re.search(r"^\s*WIDTH ([\d.]+)\s*;", body, re.M)
        if re.search(r"TYPE ROUTING", body) and pitch and width:
            tracks[match.group(1)] = (min(float(value) for value in pitch.groups() if value), float(width.group(1)))
    if not tracks:
        sys.exit("make_tech: no routing layer in the technology LEF")
    return tracks


def rules_tables(rules_text):
    """Capacitance tables and sheet resistance of the OpenRCX rules."""
    tables = {}
    resistance = {}
    pattern = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER) (\d+)(?: UNDER (\d+))?\s*\n"
                         r"DIST count \d+ width (\S+)\s*\n((?:[-+.\deE ]+\n)*)END DIST", re.M)
    for match in pattern.finditer(rules_text):
        metal, kind, first, second, width, body = match.groups()
        rows = [tuple(float(value) for value in line.split()) for line in body.splitlines() if line.strip()]
        if not rows:
            continue
        metal = int(metal)
        if kind == "RESOVER":
            if first == "0":
                resistance[metal] = rows[0][3]
            continue
        if kind == "UNDER":
            below, above = 0, int(first)
        else:
            below, above = int(first), int(second) if second else None
        tables[(metal, below, above)] = (float(width), rows)
    if not tables or not resistance:
        sys.exit("make_tech: no capacitance tables in the extraction rules")
    return tables, resistance


def side_capacitance(rows, spacing):
    # Coupling plus fringe of one side, linear between the table rows
    if spacing <= rows[0][0]:
        return rows[0][1] + rows[0][2]
    for low, high in zip(rows, rows[1:]):
        if spacing <= high[0]:
            weight = (spacing - low[0]) / (high[0] - low[0])
            return (1 - weight) * (low[1] + low[2]) + weight * (high[1] + high[2])
    return rows[-1][1] + rows[-1][2]


def covered(shares, layers):
    """Chance of each nearest layer being the first one covered, in order."""
    chances = []
    left = 1.0
    for layer in layers:
        chances.append((layer, left * shares[layer]))
        left *= 1 - shares[layer]
    return chances, left


def layer_capacitance(tables, metal, pitch, shares, coverage, top_metal):
    """Expected capacitance in fF/um of a minimum-width wire on a metal."""
    below, substrate = covered(coverage, range(metal - 1, 0, -1))
    above, open_sky = covered(coverage, range(metal + 1, top_metal + 1))
    share = shares[metal]
    total = 0.0
    for lower, lower_chance in below + [(0, substrate)]:
        for upper, upper_chance in above + [(None, open_sky)]:
            chance = lower_chance * upper_chance
            if chance == 0:
                continue
            key = (metal, lower, upper)
            if key not in tables:
                sys.exit("make_tech: no OpenRCX table for M%d over %s under %s" % (metal, lower, upper))
            width, rows = tables[key]
            # Nearest neighbour k tracks away, each track taken with the share
            side = 0.0
            left = 1.0
            track = 1
            while track * pitch - width <= rows[-1][0]:
                side += left * share * side_capacitance(rows, track * pitch - width)
                left *= 1 - share
                track += 1
            side += left * side_capacitance(rows, 1e9)
            total += chance * 2 * side
    return total * 1e3


# ---------------------------------------------------------------------------
# Cell lists
# ---------------------------------------------------------------------------

def without_scan_twin(cells):
    scan = {name: cell for name, cell in cells.items() if cell["kind"] == "ff" and "SI" in cell["pins"]}
    missing = []
    for name, cell in sorted(cells.items()):
        if cell["kind"] == "latch":
            missing.append(name)
            continue
        if cell["kind"] != "ff" or "SI" in cell["pins"]:
            continue
        outputs = {pin for pin in cell["pins"] if pin in ("Q", "QN")}
        async_pins = {pin for pin in cell["pins"] if pin in ("RESETN", "SETN")}
        twins = [twin for twin in scan.values()
                 if twin["falling"] == cell["falling"]
                 and outputs <= set(twin["pins"])
                 and async_pins <= set(twin["pins"])]
        if not twins:
            missing.append(name)
    return missing


def suffixed(names, flavours):
    return ["%s_ASAP7_75t_%s" % (name, flavour) for flavour in flavours for name in names]


# ---------------------------------------------------------------------------
# Writers
# ---------------------------------------------------------------------------

def tcl_list(items):
    return "{" + " ".join(items) + "}"


def ruled(title, mark="#"):
    rule = mark + " " + "-" * 75
    return "%s\n%s %s\n%s\n" % (rule, mark, title, rule)


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    platform = os.path.abspath(args.platform)
    os.makedirs(args.out, exist_ok=True)

    config = read_text(os.path.join(platform, "config.mk"))
    lib_dir = os.path.join(platform, "lib", "NLDM")
    lef_dir = os.path.join(platform, "lef")

    # Views
    tech_lef = os.path.join(lef_dir, os.path.basename(make_value(config, "TECH_LEF")))
    cell_lef_template = os.path.basename(make_value(config, "SC_LEF"))
    cell_lefs = [os.path.join(lef_dir, cell_lef_template.replace("$(PRIMARY_VT_TAG)", flavour))
                 for flavour in VT_FLAVOURS]
    macro_lefs = [os.path.join(lef_dir, macro + ".lef") for macro in MACROS]
    macro_libs = [os.path.join(lib_dir, macro + ".lib") for macro in MACROS]
    libs = {}
    for corner, tag in CORNERS.items():
        templates = [os.path.basename(path) for path in make_list(config, "WC_NLDM_LIB_FILES_T")]
        libs[corner] = [os.path.join(lib_dir, template.replace("PLACEHOLDER", flavour).replace("_SS_", "_%s_" % tag))
                        for flavour in VT_FLAVOURS for template in templates]
    for path in [tech_lef] + cell_lefs + macro_lefs + macro_libs + sum(libs.values(), []):
        if not os.path.exists(path):
            sys.exit("make_tech: missing platform file %s" % path)

    # Cells of the chosen flavours
    cells = {}
    for path in libs["slow"]:
        cells.update(liberty_cells(path))

    # Restrictions
    platform_dont_use = make_list(config, "DONT_USE_CELLS")
    other_flavours = sorted({os.path.basename(path).split("_")[2] for path in glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))}
                            - set(VT_FLAVOURS))
    no_twin = without_scan_twin(cells)
    negative_edge = sorted(name for name, cell in cells.items() if cell["kind"] == "ff" and cell["falling"])
    other_vt = ["*_ASAP7_75t_%s" % flavour for flavour in other_flavours]

    # Synthesis maps to the first flavour only. The others stay loaded, so
    # that timing repair swaps in SLVT only where setup needs it.
    later_flavours = ["*_ASAP7_75t_%s" % flavour for flavour in VT_FLAVOURS[1:]]
    dont_use_synth = platform_dont_use + no_twin + negative_edge + other_vt + later_flavours
    # The resizer may size scan flip-flops and clock gates, which placement
    # already holds, and knows only the flavours that are read
    dont_use_place = [pattern for pattern in platform_dont_use if not pattern.startswith(("SDF", "ICG"))]
    dont_use_place += no_twin + negative_edge
    dont_use_place = list(dict.fromkeys(dont_use_place))
    dont_use_synth = list(dict.fromkeys(dont_use_synth))

    cts_buffers = suffixed(CTS_BUFFERS, ["L"])
    cts_inverters = suffixed(CTS_INVERTERS, ["L"])
    cts_root = suffixed([CTS_ROOT], ["L"])[0]
    hold_buffers = suffixed(HOLD_BUFFERS, ["L"])
    for name in cts_buffers + cts_inverters + [cts_root] + hold_buffers:
        if name not in cells:
            sys.exit("make_tech: cell %s is not in the platform's libraries" % name)

    # Wire parasitics
    vias, signal_rc = via_and_wire_rc(read_text(make_value(config, "SET_RC_TCL").replace("$(PLATFORM_DIR)", platform)))
    tables, sheet = rules_tables(read_text(os.path.join(platform, os.path.basename(make_value(config, "RCX_RULES")))))
    tracks = lef_tracks(read_text(tech_lef))
    metals = sorted((name for name in tracks if re.match(r"M\d+$", name)), key=lambda layer: int(layer[1:]))
    layer_values = {}
    for level, route_share in ROUTE_SHARE.items():
        shares = {int(name[1:]): route_share[name] for name in metals}
        cover = {int(name[1:]): min(1.0, route_share[name] * tracks[name][1] / tracks[name][0]
                                    + SUPPLY_COVER[level].get(name, 0.0)) for name in metals}
        layer_values[level] = {}
        for name in metals:
            number = int(name[1:])
            if number not in sheet:
                sys.exit("make_tech: no resistance for %s in the extraction rules" % name)
            layer_values[level][name] = (sheet[number], layer_capacitance(tables, number, tracks[name][0], shares,
                                                                          cover, int(metals[-1][1:])))

    # settings.tcl
    text = ruled("settings.tcl\n# ASAP7 views, cell lists, layers and stage margins")
    text += "\n" + ruled("Views")
    text += "set platform_dir     %s\n" % platform
    text += "set tech_lef         %s\n" % tech_lef
    text += "set cell_lefs        %s\n" % tcl_list(cell_lefs)
    text += "set macro_lefs       %s\n" % tcl_list(macro_lefs)
    text += "set macro_libs       %s\n" % tcl_list(macro_libs)
    for corner in CORNERS:
        text += "set cell_libs(%-8s %s\n" % (corner + ")", tcl_list(libs[corner]))
    text += "set site             %s\n" % make_value(config, "PLACE_SITE").replace("?", "").strip()
    text += "set tracks_tcl       %s\n" % os.path.join(platform, "openRoad", "make_tracks.tcl")
    text += "set messages_tcl     %s\n" % make_value(config, "PLATFORM_TCL").replace("$(PLATFORM_DIR)", platform)
    text += "\n" + ruled("Cells")
    text += "set dont_use(synth)  %s\n" % tcl_list(dont_use_synth)
    text += "set dont_use(place)  %s\n" % tcl_list(dont_use_place)
    text += "set cts_buffers      %s\n" % tcl_list(cts_buffers)
    text += "set cts_inverters    %s\n" % tcl_list(cts_inverters)
    text += "set cts_root_buffer  %s\n" % cts_root
    text += "set hold_buffers     %s\n" % tcl_list(hold_buffers)
    text += "set tap_cell         TAPCELL_ASAP7_75t_L\n"
    text += "set tie_high         {TIEHIx1_ASAP7_75t_L H}\n"
    text += "set tie_low          {TIELOx1_ASAP7_75t_L L}\n"
    text += "set scan_flops       %s\n" % tcl_list(sorted(name for name, cell in cells.items()
                                                           if cell["kind"] == "ff" and "SI" in cell["pins"]
                                                           and not cell["falling"] and name.endswith("_L")))
    text += "\n" + ruled("Layers")
    for level in SIGNAL_LAYERS:
        text += "set signal_layers(%-8s %s\n" % (level + ")", tcl_list(SIGNAL_LAYERS[level]))
        text += "set clock_layers(%-9s %s\n" % (level + ")", tcl_list(CLOCK_LAYERS[level]))
        text += "set pin_layers(%-11s %s\n" % (level + ")", tcl_list(PIN_LAYERS[level]))
        text += "set supply_layers(%-8s %s\n" % (level + ")", tcl_list(SUPPLY_LAYERS[level]))
    text += "\n" + ruled("Stage margins in ps, by level and stage")
    for level, stages in MARGINS.items():
        for stage, (setup, hold) in stages.items():
            text += "set setup_margin(%-21s %s\n" % ("%s,%s)" % (level, stage), setup)
            text += "set hold_margin(%-22s %s\n" % ("%s,%s)" % (level, stage), 0 if hold is None else hold)
    write_if_changed(os.path.join(args.out, "settings.tcl"), text)

    # rc.tcl
    text = ruled("rc.tcl\n# Wire resistance and capacitance for estimation")
    for level in ROUTE_SHARE:
        text += "\n# Layers, %s\n" % level
        text += "if {$level eq \"%s\"} {\n" % level
        for name in metals:
            text += "  set_layer_rc -layer %-3s -resistance %.5E -capacitance %.5E\n" % ((name,) + layer_values[level][name])
        text += "}\n"
    text += "\n# Vias\n"
    for name in sorted(vias):
        text += "set_layer_rc -via %-3s -resistance %.3E\n" % (name, vias[name])
    text += "\n# Wires\n"
    text += "set_wire_rc -signal -resistance %.5E -capacitance %.5E\n" % signal_rc
    text += "set_wire_rc -clock -layer %s\n" % CLOCK_RC_LAYER
    write_if_changed(os.path.join(args.out, "rc.tcl"), text)

    # settings.mk
    text = ruled("settings.mk\n# ASAP7 settings for synthesis")
    text += "\nTECH_USE_VT       = %s\n" % " ".join(VT_NAMES[flavour] for flavour in VT_FLAVOURS)
    text += "TECH_DONT_USE     = %s\n" % " ".join(dont_use_synth)
    text += "TECH_MACRO_LEFS   = %s\n" % " ".join(macro_lefs)
    text += "TECH_MACRO_LIBS   = %s\n" % " ".join(macro_libs)
    write_if_changed(os.path.join(args.out, "settings.mk"), text)


if __name__ == "__main__":
    main()
