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

SIGNAL_LAYERS  = {"ddm_rx": ("M2", "M6"), "ddm_top": ("M2", "M7")}
CLOCK_LAYERS   = {"ddm_rx": ("M4", "M6"), "ddm_top": ("M4", "M7")}
PIN_LAYERS     = {"ddm_rx": ("M4", "M5"), "ddm_top": ("M4", "M5")}
SUPPLY_LAYERS  = {"ddm_rx": ("M1", "M6"), "ddm_top": ("M1", "M9")}
CLOCK_RC_LAYER = "M5"

# Stage margins in ps, setup then hold
MARGINS = {
    "place":         (45, None),
    "cts":           (30, 15),
    "global_route":  (20, 10),
    "detail_route":  (0, 6),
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


def layer_rc(set_rc_text):
    layers = {}
    for match in re.finditer(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", set_rc_text):
        layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    vias = {}
    for match in re.finditer(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", set_rc_text):
        vias[match.group(1)] = float(match.group(2))
    signal = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", set_rc_text)
    if not layers or not signal:
        sys.exit("make_tech: no layer RC found in the platform's setRC.tcl")
    return layers, vias, (float(signal.group(1)), float(signal.group(2)))


def rules_resistance(rules_text, layer_number):
    # First entry of the RESOVER 0 table is the sheet value at the minimum width
    match = re.search(r"^Metal %d RESOVER 0\s*\nDIST count \d+ width \S+\s*\n(\S+) (\S+) (\S+) (\S+)" % layer_number,
                      rules_text, re.M)
    if not match:
        sys.exit("make_tech: no resistance for M%d in the extraction rules" % layer_number)
    return float(match.group(4))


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
    layers, vias, signal_rc = layer_rc(read_text(make_value(config, "SET_RC_TCL").replace("$(PLATFORM_DIR)", platform)))
    rules = read_text(os.path.join(platform, os.path.basename(make_value(config, "RCX_RULES"))))
    for number in (8, 9):
        name = "M%d" % number
        if name not in layers:
            layers[name] = (rules_resistance(rules, number), None)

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
    text += "\n" + ruled("Stage margins in ps")
    for stage, (setup, hold) in MARGINS.items():
        text += "set setup_margin(%-13s %s\n" % (stage + ")", setup)
        text += "set hold_margin(%-14s %s\n" % (stage + ")", 0 if hold is None else hold)
    write_if_changed(os.path.join(args.out, "settings.tcl"), text)

    # rc.tcl
    text = ruled("rc.tcl\n# Wire resistance and capacitance for estimation")
    text += "\n# Layers\n"
    for name in sorted(layers, key=lambda layer: int(layer[1:])):
        resistance, capacitance = layers[name]
        if capacitance is None:
            text += "set_layer_rc -layer %-3s -resistance %.5E\n" % (name, resistance)
        else:
            text += "set_layer_rc -layer %-3s -resistance %.5E -capacitance %.5E\n" % (name, resistance, capacitance)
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
