#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_vt_share.py
# SLVT share of the standard cells of each level
# ---------------------------------------------------------------------------

import argparse
import collections
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LEVELS  = ("ddm_rx", "ddm_top")

STAGES = {
    "place": "3_place.odb",
    "cts":   "4_cts.odb",
    "grt":   "5_1_grt.odb",
    "route": "5_2_route.odb",
    "final": "final.odb",
}

SLVT_LIMIT = 35.0

# ASAP7 names the threshold flavour in the last part of the cell name
FLAVOURS = {
    "L":    "LVT",
    "SL":   "SLVT",
    "R":    "RVT",
    "SRAM": "SRAM",
}

PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")


def physical_only(master):
    if master.getType().startswith(PHYSICAL_TYPES):
        return True
    return bool(re.match(r"(TAPCELL|FILLER|DECAP)", master.getName()))


def flavour(master):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master.getName())
    return FLAVOURS.get(match.group(1)) if match else None


def check_level(level, path, limit):
    print("%s: %s" % (level, path))
    if not os.path.exists(path):
        print("FAIL %s: database not found" % level)
        return False

    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        print("FAIL %s: database not readable (%s)" % (level, error))
        return False
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        print("FAIL %s: database holds no block" % level)
        return False

    counts = collections.Counter()
    unknown = collections.Counter()
    skipped = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            skipped["macros"] += 1
            continue
        if physical_only(master):
            skipped["taps, fill and decap"] += 1
            continue
        kind = flavour(master)
        if kind is None:
            unknown[master.getName()] += 1
        else:
            counts[kind] += 1

    total = sum(counts.values()) + sum(unknown.values())
    print("  %-22s %8s %8s" % ("flavour", "cells", "share"))
    for kind in ("LVT", "SLVT", "RVT", "SRAM"):
        share = 100.0 * counts[kind] / total if total else 0.0
        print("  %-22s %8d %7.2f%%" % (kind, counts[kind], share))
    for master, count in sorted(unknown.items()):
        print("  %-22s %8d   unknown flavour" % (master, count))
    print("  %-22s %8d" % ("counted", total))
    for name, count in sorted(skipped.items()):
        print("  %-22s %8d   not counted" % (name, count))

    if total == 0:
        print("FAIL %s: no standard cells found" % level)
        return False
    if unknown:
        print("FAIL %s: %d cells of unknown flavour" % (level, sum(unknown.values())))
        return False
    share = 100.0 * counts["SLVT"] / total
    passed = share <= limit
    print("%s %s: SLVT %d of %d cells, %.2f%% (at most %.1f%%)"
          % ("PASS" if passed else "FAIL", level, counts["SLVT"], total, share, limit))
    return passed


def run(args):
    levels = [args.level] if args.level else list(LEVELS)
    if args.odb and len(levels) != 1:
        print("FAIL: --odb needs --level")
        return 1

    failed = 0
    for level in levels:
        path = args.odb or os.path.join(PROJECT, "build", level, STAGES[args.stage])
        if not check_level(level, path, args.limit):
            failed += 1
    print("SLVT share %s: %s" % (args.stage if not args.odb else "of " + args.odb, "FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=LEVELS, help="one level; both when left out")
    parser.add_argument("--stage", choices=sorted(STAGES), default="final")
    parser.add_argument("--odb", help="another database of the level, read in place of the stage's")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="highest SLVT share in percent")
    args = parser.parse_args()

    # The database is read through OpenROAD's Python
    if odb is None:
        command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
        code = subprocess.run(command, stdin=subprocess.DEVNULL).returncode
        if code not in (0, 1):
            print("FAIL: OpenROAD ended with code %d" % code)
            return 1
        return code
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
