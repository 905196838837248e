#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# margin_parts.py
# A stage's setup and hold optimism split by cause, endpoint by endpoint
# ---------------------------------------------------------------------------
#
# The optimism of a stage at an endpoint is its slack at the stage minus its
# extracted slack at the end of the flow (scripts/margins.py). The routed
# database is timed again under the stage's own assumptions, one at a time,
# so that the optimism splits into three parts whose sum it is:
#
#   clock    the built tree against ideal clocks (placement only): extracted
#            slack with ideal clocks minus extracted slack
#   wires    the placement estimate against OpenRCX on the routed netlist
#   netlist  everything the later stages changed: cells moved, resized or
#            added by repair, hold buffers, clock-tree buffers on data pins
#
# Inputs are the stage databases and final.odb of a level. The sessions are
# those of scripts/margins.tcl, so a stage is timed here exactly as the
# margins check times it.

import argparse
import os
import sys

import margins
from correlation import read_slacks

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# Sessions on the routed database: stage name of margins.tcl
ROUTED = ("extracted", "extracted_ideal", "estimated", "estimated_ideal")

STAGE_PARTS = {
    # stage: (stage file, sessions whose differences give clock, wires)
    "place": ("3_place.odb", "extracted_ideal", "estimated_ideal"),
    "cts":   ("4_cts.odb",   "extracted",       "estimated"),
}


def load(out_dir, session, check):
    return read_slacks(os.path.join(out_dir, "%s_%s.txt" % (session, check)))


def percentile(values, share):
    return margins.percentile(sorted(values), share)


def split(out_dir, stage, check, tail_share, names_out):
    _, clock_session, wire_session = STAGE_PARTS[stage]
    staged = load(out_dir, stage, check)
    extracted = load(out_dir, "extracted", check)
    clock_ref = load(out_dir, clock_session, check)
    wire_ref = load(out_dir, wire_session, check)
    common = sorted(set(staged) & set(extracted) & set(clock_ref) & set(wire_ref))
    if not common:
        raise ValueError("%s %s: no endpoint timed in every session" % (stage, check))
    rows = []
    for name in common:
        total = staged[name] - extracted[name]
        clock = clock_ref[name] - extracted[name]
        wires = wire_ref[name] - clock_ref[name]
        netlist = staged[name] - wire_ref[name]
        rows.append((name, total, clock, wires, netlist, staged[name], extracted[name]))
    totals = sorted(row[1] for row in rows)
    cut = percentile(totals, tail_share)
    tail = [row for row in rows if row[1] >= cut]
    lines = []
    lines.append("%s %s: %d endpoints; optimism p50 %.1f, p90 %.1f, p%d %.1f ps" %
                 (stage, check, len(rows), percentile(totals, 50), percentile(totals, 90), tail_share, cut))
    lines.append("  %-22s %8s %8s %8s %8s" % ("part", "p50", "p90", "p99", "tail mean"))
    for index, title in ((2, "clock (tree vs ideal)"), (3, "wires (estimate)"), (4, "netlist (later stages)")):
        values = [row[index] for row in rows]
        lines.append("  %-22s %8.1f %8.1f %8.1f %8.1f" % (title, percentile(values, 50), percentile(values, 90),
                                                           percentile(values, 99),
                                                           sum(row[index] for row in tail) / len(tail)))
    stage_slacks = sorted(row[5] for row in tail)
    lines.append("  tail (%d endpoints at or over p%d): stage slack min %.1f, median %.1f ps; extracted min %.1f ps" %
                 (len(tail), tail_share, stage_slacks[0], stage_slacks[len(stage_slacks) // 2],
                  min(row[6] for row in tail)))
    with open(names_out, "w") as handle:
        handle.write("# endpoint total clock wires netlist stage_slack extracted_slack (ps)\n")
        for row in sorted(rows, key=lambda row: -row[1]):
            handle.write("%s %.1f %.1f %.1f %.1f %.1f %.1f\n" % row)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=margins.LEVELS, required=True)
    parser.add_argument("--build", default=os.path.join(PROJECT, "build"))
    parser.add_argument("--out", help="work folder (default BUILD/checks/LEVEL/margin_parts)")
    parser.add_argument("--stage", action="append", choices=sorted(STAGE_PARTS), help="stage to split (default all)")
    parser.add_argument("--reuse", action="store_true", help="split the slack files of an earlier run again")
    parser.add_argument("--tail", type=int, default=margins.PERCENTILE, help="percentile that starts the tail")
    args = parser.parse_args()

    level_dir = os.path.join(os.path.abspath(args.build), args.level)
    out_dir = os.path.abspath(args.out or os.path.join(args.build, "checks", args.level, "margin_parts"))
    os.makedirs(out_dir, exist_ok=True)
    stages = args.stage or sorted(STAGE_PARTS)
    tech = os.path.join(os.path.abspath(args.build), "tech")
    common = dict(LEVEL=args.level, TECH_DIR=tech, OUT_DIR=out_dir, RCX_RULES=margins.RCX_RULES,
                  PARTITION_DIR=os.path.join(os.path.abspath(args.build), "ddm_rx", "abstract"))
    try:
        if not args.reuse:
            final = os.path.join(level_dir, margins.FINAL_ODB)
            for session in ROUTED:
                margins.run_session(session, dict(common, STAGE=session, ODB=final), out_dir, margins.SESSION_TIMEOUT)
            for stage in stages:
                margins.run_session(stage, dict(common, STAGE=stage, ODB=os.path.join(level_dir, STAGE_PARTS[stage][0])),
                                    out_dir, margins.SESSION_TIMEOUT)
        lines = []
        for stage in stages:
            for check, _ in margins.CHECKS:
                if (check, stage) in margins.UNJUDGED:
                    continue
                lines += split(out_dir, stage, check, args.tail, os.path.join(out_dir, "%s_%s_parts.txt" % (stage, check)))
    except (OSError, ValueError, RuntimeError, KeyError) as error:
        print("FAIL %s margin parts: %s" % (args.level, error))
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
