#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gcell_spef.py
# The global-route parasitics with each net's capacitance set by the gcell
# estimate of specification 8.3
# ---------------------------------------------------------------------------
#
# Reads the SPEF that estimate_parasitics -global_routing writes (one
# resistance and capacitance per micron for each layer) and the wire_dump.py
# text of the same database, and writes the SPEF again with the capacitances
# of every routed net scaled so that their total is the gcell estimate:
#
#   C = K x sum over route segments and gcells of (length x c(layer, gcell))
#
# c is the capacitance per micron of a minimum-width wire on the layer, from
# the OpenRCX tables, at the routing share of that gcell: the tracks that
# the other nets' global routes take there times U, plus the supply metal.
# Each level has its own U and K (specification 8.3): the partition's are
# fitted on its routes of run G, the top's on its routes of build H. Nets
# whose global route is one gcell keep the per-layer estimate. Resistances
# are unchanged.

import argparse
import os
import re
import sys

from wire_estimate import Dump, GcellModel, RCX_RULES, guide_segments

# level: (U, K)
SCALES = {
    "ddm_rx":  (3.0, 0.797),
    "ddm_top": (2.0, 0.860),
}


def gcell_totals(dump_path, rules, usage_scale, cap_scale):
    dump = Dump(dump_path)
    model = GcellModel(dump, rules, usage_scale, "guides")
    totals = {}
    for name, net in dump.nets.items():
        capacitance, length = model.net_capacitance(guide_segments(dump, net))
        if length > 0:
            totals[name] = cap_scale * capacitance
    return totals


def rewrite(spef_in, spef_out, totals):
    """Scale each D_NET's capacitances to its gcell total."""
    names = {}
    scaled = kept = 0
    section = None
    factor = 1.0
    with open(spef_in) as source, open(spef_out, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and re.match(r"\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                section = "net"
                _, key, total = line.split()[:3]
                name = names.get(key, key.replace("\\", ""))
                total = float(total)
                if name in totals and total > 0:
                    factor = totals[name] / total
                    line = "*D_NET %s %.6g\n" % (key, totals[name])
                    scaled += 1
                else:
                    factor = 1.0
                    kept += 1
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
                section = "net" if not line.startswith("*END") else None
            elif section == "cap" and line.strip():
                fields = line.split()
                fields[-1] = "%.6g" % (float(fields[-1]) * factor)
                line = " ".join(fields) + "\n"
            target.write(line)
    return scaled, kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True, help="wire_dump.py of the global-routed database")
    parser.add_argument("--spef", required=True, help="SPEF of estimate_parasitics -global_routing")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rules", default=RCX_RULES)
    parser.add_argument("--level", required=True, choices=sorted(SCALES))
    parser.add_argument("--usage-scale", type=float, help="U (default: the level's)")
    parser.add_argument("--cap-scale", type=float, help="K (default: the level's)")
    args = parser.parse_args()
    usage_scale, cap_scale = SCALES[args.level]
    if args.usage_scale is not None:
        usage_scale = args.usage_scale
    if args.cap_scale is not None:
        cap_scale = args.cap_scale
    for path in (args.dump, args.spef, args.rules):
        if not os.path.exists(path):
            print("gcell_spef: %s does not exist" % path)
            return 1
    totals = gcell_totals(args.dump, args.rules, usage_scale, cap_scale)
    if not totals:
        print("gcell_spef: no net with a global route in %s" % args.dump)
        return 1
    scaled, kept = rewrite(args.spef, args.out, totals)
    if scaled == 0:
        print("gcell_spef: no net of %s matched the dump" % args.spef)
        return 1
    print("gcell_spef: U %.3f, K %.3f: %d nets set to the gcell estimate, %d kept (one gcell or no route)" %
          (usage_scale, cap_scale, scaled, kept))
    return 0


if __name__ == "__main__":
    sys.exit(main())
