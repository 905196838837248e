#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# margins.py
# Stage margins held against extracted endpoint slack
# ---------------------------------------------------------------------------

import argparse
import hashlib
import math
import os
import re
import subprocess
import sys
import time

from correlation import RCX_RULES, read_slacks

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LEVELS  = ("ddm_rx", "ddm_top")

# ---------------------------------------------------------------------------
# Stages and checks
# ---------------------------------------------------------------------------

STAGES = (
    ("place",        "3_place.odb", "placement"),
    ("cts",          "4_cts.odb",   "clock tree"),
    ("global_route", "5_1_grt.odb", "global route"),
)
FINAL_ODB = "final.odb"

CHECKS = (
    ("setup", "slow"),
    ("hold",  "fast"),
)

# Hold is first repaired once the clock tree is built, so the placed
# database has no hold margin to judge
UNJUDGED = {("hold", "place")}

# A margin covers its stage when it is at least this percentile of the
# optimism. The worst endpoint is left to the next stage's repair, and at
# global route to the endpoint check of correlation.py.
PERCENTILE = 99

# The percentile is taken over the endpoints that the stage leaves critical:
# those whose stage slack is below the margin plus a window of a tenth of
# the core clock period (909 ps), and never fewer than the 5% of endpoints
# with the least stage slack. An endpoint further from the margin absorbs
# its optimism in its own slack. Until release 1.0 the percentile was taken
# over every endpoint, where the tail was made of endpoints with 200 to
# 370 ps of stage slack: hold buffers on the input-port paths and the
# clock-gate enables, whose gate is clocked ahead of the registers once the
# tree is built (runs/09_margins_wires.rst). Both figures are reported.
WINDOW = 91.0
CRITICAL_SHARE = 0.05

SESSION_TIMEOUT = 3600


def slacks_of(path):
    try:
        return read_slacks(path)
    except ValueError as error:
        raise ValueError("%s: %s" % (path, error))


def read_margins(path, level):
    text = open(path).read()
    margins = {}
    for check, _ in CHECKS:
        for stage, _, _ in STAGES:
            match = re.search(r"^set\s+%s_margin\(%s,%s\)\s+(\S+)" % (check, level, stage), text, re.M)
            if match is None:
                raise ValueError("no %s_margin(%s,%s) in %s" % (check, level, stage, path))
            margins[check, stage] = float(match.group(1))
    return margins


def percentile(values, share):
    """Nearest-rank percentile of sorted values."""
    rank = max(1, math.ceil(share / 100.0 * len(values)))
    return values[rank - 1]


def digest(path):
    sha = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


# ---------------------------------------------------------------------------
# OpenROAD sessions
# ---------------------------------------------------------------------------

def run_session(name, environment, out_dir, timeout):
    log = os.path.join(out_dir, name + ".log")
    command = ["openroad", "-exit", "-no_splash", "-threads", "1", os.path.join(PROJECT, "scripts", "margins.tcl")]
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env=dict(os.environ, **environment), stdin=subprocess.DEVNULL,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RuntimeError("%s session ran past %d s, see %s" % (name, timeout, log))
    errors = [line.strip() for line in open(log) if re.match(r"(\[ERROR|Error)", line)]
    if result.returncode != 0 or errors:
        raise RuntimeError("%s session ended with code %d%s, see %s" %
                           (name, result.returncode, (": " + errors[0]) if errors else "", log))
    print("  %-24s %6.0f s, log %s" % (name, time.time() - start, log), flush=True)


def run_sessions(level, databases, args, out_dir):
    common = dict(LEVEL=level, TECH_DIR=args.tech, OUT_DIR=out_dir, RCX_RULES=args.rules,
                  PARTITION_DIR=args.partition_views)
    for stage in [stage for stage, _, _ in STAGES] + ["extracted"]:
        run_session(stage, dict(common, STAGE=stage, ODB=databases[stage]), out_dir, args.timeout)


# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

def compare(stage_slacks, extracted_slacks):
    common = sorted(set(stage_slacks) & set(extracted_slacks))
    optimism = {name: stage_slacks[name] - extracted_slacks[name] for name in common}
    stage_only = sorted(set(stage_slacks) - set(extracted_slacks))
    extracted_only = sorted(set(extracted_slacks) - set(stage_slacks))
    return optimism, stage_only, extracted_only


def critical(optimism, slacks, margin):
    """Endpoints that the stage leaves critical, by the rule above."""
    ranked = sorted(optimism, key=lambda name: (slacks[name], name))
    near = [name for name in ranked if slacks[name] < margin + WINDOW]
    least = ranked[:max(1, int(math.ceil(CRITICAL_SHARE * len(ranked))))]
    return near if len(near) > len(least) else least


def record(level, inputs, margins, out_dir):
    lines = []
    lines.append("%s stage margins against OpenRCX extraction" % level)
    lines.append("")
    lines.append("Inputs (sha1)")
    for key, path in inputs:
        lines.append("  %-16s %s  %s" % (key, digest(path), path))
    lines.append("")
    lines.append("Optimism is the stage's endpoint slack minus the extracted slack, in ps, over")
    lines.append("the endpoints timed in both. A margin passes when it is at least the %dth" % PERCENTILE)
    lines.append("percentile of the optimism of the critical endpoints: those with stage slack")
    lines.append("below the margin plus %.0f ps, or the %.0f%% with the least stage slack if" % (WINDOW, 100 * CRITICAL_SHARE))
    lines.append("these are more. 'all p%d' is the percentile over every endpoint, as judged" % PERCENTILE)
    lines.append("until release 1.0. Over counts the endpoints whose optimism exceeds the")
    lines.append("margin, and failing those of them with negative extracted slack.")

    passed = True
    tails = []
    for check, corner in CHECKS:
        extracted = slacks_of(os.path.join(out_dir, "extracted_%s.txt" % check))
        lines.append("")
        lines.append("%s, %s corner, func" % (check.capitalize(), corner))
        lines.append("  %-13s %9s %6s %6s %7s %7s %7s %7s %8s %7s %7s %6s %7s %7s" %
                     ("stage", "endpoints", "stage", "extr.", "median", "all", "worst", "critical",
                      "p%d" % PERCENTILE, "worst", "margin", "over", "failing", "verdict"))
        lines.append("  %-13s %9s %6s %6s %7s %7s %7s %8s %7s %7s" %
                     ("", "", "only", "only", "", "p%d" % PERCENTILE, "", "", "crit.", "crit."))
        for stage, _, title in STAGES:
            slacks = slacks_of(os.path.join(out_dir, "%s_%s.txt" % (stage, check)))
            optimism, stage_only, extracted_only = compare(slacks, extracted)
            if not optimism:
                raise ValueError("%s %s: no endpoint timed both at the stage and extracted" % (title, check))
            values = sorted(optimism.values())
            row = "  %-13s %9d %6d %6d %7.1f %7.1f %7.1f" % (
                title, len(values), len(stage_only), len(extracted_only),
                percentile(values, 50), percentile(values, PERCENTILE), values[-1])
            if (check, stage) in UNJUDGED:
                lines.append(row + " %8s %7s %7s %7s %6s %7s %7s" % ("--", "--", "--", "--", "--", "--", "--"))
            else:
                margin = margins[check, stage]
                chosen = sorted(optimism[name] for name in critical(optimism, slacks, margin))
                top = percentile(chosen, PERCENTILE)
                row += " %8d %7.1f %7.1f" % (len(chosen), top, chosen[-1])
                over = [name for name in optimism if optimism[name] > margin]
                failing = sorted((name for name in over if extracted[name] < 0), key=lambda name: extracted[name])
                verdict = "PASS" if top <= margin else "FAIL"
                passed = passed and verdict == "PASS"
                lines.append(row + " %7.0f %6d %7d %7s" % (margin, len(over), len(failing), verdict))
                if failing:
                    tails.append((title, check, failing[:5], optimism, slacks, extracted))
            for name in stage_only[:3]:
                lines.append("    only at %s: %s" % (title, name))
            for name in extracted_only[:3]:
                lines.append("    only extracted: %s" % name)

    lines.append("")
    lines.append("Placement hold has no margin because hold is first repaired at the clock tree.")
    lines.append("The detailed-route margins apply to the extracted database itself.")
    for title, check, names, optimism, slacks, extracted in tails:
        lines.append("")
        lines.append("Worst failing endpoints over the %s %s margin" % (title, check))
        for name in names:
            lines.append("  %-56s %7.1f ps extracted, %7.1f at the stage" % (name, extracted[name], slacks[name]))
    lines.append("")
    lines.append("%s %s margins" % ("PASS" if passed else "FAIL", level))
    return passed, lines


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def check_level(level, args):
    checks_dir = os.path.join(args.checks, level)
    out_dir = os.path.join(checks_dir, "margins")
    report = os.path.join(checks_dir, "margins.txt")
    os.makedirs(out_dir, exist_ok=True)
    if os.path.exists(report):
        os.remove(report)

    level_dir = os.path.join(args.build, level)
    databases = {stage: os.path.join(level_dir, name) for stage, name, _ in STAGES}
    databases["extracted"] = os.path.join(level_dir, FINAL_ODB)
    inputs = [(stage, databases[stage]) for stage, _, _ in STAGES]
    inputs += [("extracted", databases["extracted"]), ("rules", args.rules)]
    if level == "ddm_top":
        inputs += [("partition " + corner, os.path.join(args.partition_views, "ddm_rx_%s.lib" % corner))
                   for _, corner in CHECKS]
    print("%s margins: %s" % (level, level_dir), flush=True)

    try:
        margins = read_margins(os.path.join(args.tech, "settings.tcl"), level)
        for path in [path for _, path in inputs] + [os.path.join(args.tech, "rc.tcl")]:
            if not os.path.exists(path):
                raise FileNotFoundError("%s does not exist" % path)
        if not args.reuse:
            for name in os.listdir(out_dir):
                if name.endswith(".txt") or name.endswith(".spef"):
                    os.remove(os.path.join(out_dir, name))
            run_sessions(level, databases, args, out_dir)
        passed, lines = record(level, inputs, margins, out_dir)
    except (OSError, ValueError, RuntimeError, KeyError) as error:
        passed = False
        lines = ["%s stage margins against OpenRCX extraction" % level, "", "FAIL %s margins: %s" % (level, error)]

    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("record: %s" % report, flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=LEVELS, action="append", help="level to record (default both)")
    parser.add_argument("--build", default=os.path.join(PROJECT, "build"),
                        help="folder of the level databases and the partition views")
    parser.add_argument("--partition-views", help="partition timing views at the top (default BUILD/ddm_rx/abstract)")
    parser.add_argument("--tech", default=os.path.join(PROJECT, "build", "tech"),
                        help="generated set-up with the margin table and the estimation RC")
    parser.add_argument("--rules", default=RCX_RULES, help="OpenRCX rules")
    parser.add_argument("--checks", default=os.path.join(PROJECT, "build", "checks"),
                        help="folder of the records, LEVEL/margins.txt")
    parser.add_argument("--reuse", action="store_true", help="compare the slack files of an earlier run again")
    parser.add_argument("--timeout", type=int, default=SESSION_TIMEOUT, help="seconds for each OpenROAD session")
    args = parser.parse_args()
    if args.partition_views is None:
        args.partition_views = os.path.join(args.build, "ddm_rx", "abstract")
    for name in ("build", "partition_views", "tech", "rules", "checks"):
        setattr(args, name, os.path.abspath(getattr(args, name)))

    results = [check_level(level, args) for level in (args.level or LEVELS)]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
