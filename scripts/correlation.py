#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# correlation.py
# Global-route estimates held against OpenRCX extraction
# ---------------------------------------------------------------------------

import argparse
import os
import re
import statistics
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LEVELS  = ("ddm_rx", "ddm_top")

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

LENGTH_MIN    = 20.0
CAP_TOLERANCE = 0.10
CAP_SHARE     = 0.90
RCX_RULES     = "/opt/orfs/flow/platforms/asap7/rcx_patterns.rules"


def setup_margin(level, stage):
    path = os.path.join(PROJECT, "build", "tech", "settings.tcl")
    match = re.search(r"^set\s+setup_margin\(%s,%s\)\s+(\S+)" % (level, stage), open(path).read(), re.M)
    if match is None:
        raise ValueError("no setup_margin(%s,%s) in %s" % (level, stage, path))
    return float(match.group(1))


# ---------------------------------------------------------------------------
# OpenROAD sessions
# ---------------------------------------------------------------------------

def run_session(session, command, environment, out_dir):
    log = os.path.join(out_dir, session + ".log")
    print("%s session, log %s" % (session, log), flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, env=dict(os.environ, **environment), stdin=subprocess.DEVNULL,
                                stdout=handle, stderr=subprocess.STDOUT)
    errors = [line.strip() for line in open(log) if re.match(r"(\[ERROR|Error)", line)]
    if result.returncode != 0 or errors:
        raise RuntimeError("%s session ended with code %d%s, see %s" %
                           (session, result.returncode, (": " + errors[0]) if errors else "", log))


def run_tcl(level, session, odb, out_dir, extra):
    command = ["openroad", "-exit", "-no_splash", "-threads", "1", os.path.join(PROJECT, "scripts", "correlation.tcl")]
    run_session(session, command, dict(LEVEL=level, SESSION=session, ODB=odb, OUT_DIR=out_dir, **extra), out_dir)


def run_lengths(odb, out_dir):
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__),
               "--write-lengths", odb, os.path.join(out_dir, "lengths.txt")]
    run_session("lengths", command, {}, out_dir)


# Runs inside OpenROAD's Python, whose Tcl side returns no wire length
def write_lengths(odb_path, path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    with open(path, "w") as handle:
        for net in block.getNets():
            wire = net.getWire()
            if wire is not None:
                handle.write("%s %s %.3f\n" % (net.getSigType(), net.getName(), wire.getLength() / dbu))


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def read_spef_totals(path):
    """Total capacitance of every D_NET in fF, by unescaped net name."""
    names = {}
    totals = {}
    scale = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"FF": 1.0, "PF": 1e3, "NF": 1e6}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and re.match(r"\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = plain(name.strip())
            elif line.startswith("*D_NET"):
                in_map = False
                _, name, total = line.split()[:3]
                totals[plain(names.get(name, name))] = float(total)
            elif in_map and line.strip() and not line.startswith("*"):
                in_map = False
    if scale is None:
        raise ValueError("%s has no *C_UNIT line" % path)
    if not totals:
        raise ValueError("%s holds no D_NET" % path)
    return {name: total * scale for name, total in totals.items()}


def read_slacks(path):
    """Endpoint slacks in ps."""
    slacks = {}
    unit = None
    with open(path) as handle:
        for line in handle:
            name, value = line.rsplit(None, 1)
            if name == "unit":
                unit = float(value) / 1e-12
            else:
                slacks[name] = float(value) * unit
    if unit is None:
        raise ValueError("%s gives no time unit" % path)
    if not slacks:
        raise ValueError("%s holds no endpoint" % path)
    return slacks


def read_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            kind, rest = line.split(None, 1)
            name, length = rest.rstrip("\n").rsplit(None, 1)
            if kind not in ("POWER", "GROUND"):
                lengths[plain(name)] = float(length)
    return lengths


# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

def capacitance(out_dir, tolerance, share_min):
    estimated = read_spef_totals(os.path.join(out_dir, "grt.spef"))
    extracted = read_spef_totals(os.path.join(out_dir, "rcx.spef"))
    lengths = read_lengths(os.path.join(out_dir, "lengths.txt"))

    long_nets = sorted(name for name, length in lengths.items() if length > LENGTH_MIN)
    deviations = {}
    missing = []
    for name in long_nets:
        if name not in estimated or name not in extracted or extracted[name] <= 0:
            missing.append(name)
            continue
        deviations[name] = (estimated[name] - extracted[name]) / extracted[name]

    # Nets without both figures count against the share
    within = sum(1 for value in deviations.values() if abs(value) <= tolerance)
    total = len(long_nets)
    share = within / total if total else 0.0
    print("capacitance: %d nets longer than %.0f um, %d without both figures" % (total, LENGTH_MIN, len(missing)))
    for name in missing[:5]:
        print("  no figure: %s (%s)" % (name, "estimate" if name not in estimated else "extraction"))
    if not deviations:
        print("FAIL capacitance: no net to compare")
        return False
    worst = max(deviations, key=lambda name: abs(deviations[name]))
    values = sorted(deviations.values())
    print("  %-34s %10s" % ("figure", "value"))
    print("  %-34s %9.1f%%" % ("nets within %.0f%%" % (100 * tolerance), 100 * share))
    print("  %-34s %+9.1f%%" % ("median deviation", 100 * statistics.median(values)))
    print("  %-34s %+9.1f%%" % ("mean deviation", 100 * statistics.mean(values)))
    print("  %-34s %+9.1f%%" % ("worst deviation", 100 * deviations[worst]))
    print("  worst net %s: %.3f fF estimated, %.3f fF extracted, %.1f um" %
          (worst, estimated[worst], extracted[worst], lengths[worst]))
    for low, high in ((-1e9, -0.5), (-0.5, -0.2), (-0.2, -0.1), (-0.1, 0.1), (0.1, 0.2), (0.2, 0.5), (0.5, 1e9)):
        count = sum(1 for value in values if low <= value < high)
        print("  deviation %+5.0f%% to %+5.0f%%  %7d" % (max(low, -1) * 100, min(high, 9.99) * 100, count))
    passed = share >= share_min
    print("%s capacitance: %.1f%% of nets within %.0f%% (at least %.0f%%)" %
          ("PASS" if passed else "FAIL", 100 * share, 100 * tolerance, 100 * share_min))
    return passed


def slack(out_dir, margin):
    estimated = read_slacks(os.path.join(out_dir, "grt_slack.txt"))
    extracted = read_slacks(os.path.join(out_dir, "rcx_slack.txt"))
    wns_estimated = min(estimated.values())
    wns_extracted = min(extracted.values())
    gap = wns_estimated - wns_extracted

    met = [name for name, value in estimated.items() if value >= margin]
    lost = [name for name in met if name not in extracted]
    failing = sorted((name for name in met if name in extracted and extracted[name] < 0), key=lambda name: extracted[name])
    print("slack: %d endpoints at global route, %d extracted" % (len(estimated), len(extracted)))
    print("  %-34s %10s" % ("figure", "value"))
    print("  %-34s %7.1f ps" % ("WNS at global route", wns_estimated))
    print("  %-34s %7.1f ps" % ("WNS extracted", wns_extracted))
    print("  %-34s %7.1f ps" % ("global route better by", gap))
    print("  %-34s %10d" % ("endpoints that met %.0f ps" % margin, len(met)))
    print("  %-34s %10d" % ("of those failing extracted", len(failing)))
    print("  %-34s %10d" % ("of those not found extracted", len(lost)))
    for name in failing[:10]:
        print("  failing: %s %.1f ps at global route, %.1f ps extracted" % (name, estimated[name], extracted[name]))
    for name in lost[:5]:
        print("  not found: %s" % name)

    wns_passed = gap <= margin
    print("%s slack: global-route WNS better than extracted by %.1f ps (at most %.0f ps)" %
          ("PASS" if wns_passed else "FAIL", gap, margin))
    endpoints_passed = not failing and not lost
    print("%s slack: %d endpoints met the margin and fail extracted, %d not found" %
          ("PASS" if endpoints_passed else "FAIL", len(failing), len(lost)))
    return wns_passed and endpoints_passed


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=LEVELS)
    parser.add_argument("--grt-odb", help="global-routed database (default 5_1_grt.odb of the level)")
    parser.add_argument("--final-odb", help="routed database to extract (default final.odb of the level)")
    parser.add_argument("--route-settings", default=os.path.join(PROJECT, "flow", "scripts", "route_settings.tcl"))
    parser.add_argument("--reroute", action="store_true",
                        help="route the global-routed database again in place of reading its stored routes")
    parser.add_argument("--rules", default=RCX_RULES, help="OpenRCX rules of the slow corner")
    parser.add_argument("--rc", default=os.path.join(PROJECT, "build", "tech", "rc.tcl"),
                        help="estimation RC of the global-route session")
    parser.add_argument("--partition-lib", default=os.path.join(PROJECT, "build", "ddm_rx", "abstract", "ddm_rx_slow.lib"),
                        help="partition timing view at the top")
    parser.add_argument("--out", help="work folder (default build/checks/LEVEL/correlation)")
    parser.add_argument("--reuse", action="store_true", help="compare the files of an earlier run again")
    parser.add_argument("--tolerance", type=float, default=CAP_TOLERANCE, help="capacitance deviation, as a fraction")
    parser.add_argument("--share", type=float, default=CAP_SHARE, help="share of nets within the tolerance")
    parser.add_argument("--margin", type=float, help="WNS gap and endpoint margin in ps (default the global-route setup margin)")
    parser.add_argument("--write-lengths", nargs=2, metavar=("ODB", "FILE"), help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.write_lengths:
        write_lengths(*args.write_lengths)
        return 0
    if args.level is None:
        parser.error("--level is required")

    build = os.path.join(PROJECT, "build", args.level)
    grt_odb = os.path.abspath(args.grt_odb or os.path.join(build, "5_1_grt.odb"))
    final_odb = os.path.abspath(args.final_odb or os.path.join(build, "final.odb"))
    out_dir = os.path.abspath(args.out or os.path.join(PROJECT, "build", "checks", args.level, "correlation"))
    os.makedirs(out_dir, exist_ok=True)
    print("%s correlation: %s (%s) against %s" %
          (args.level, grt_odb, "routed again" if args.reroute else "stored routes", final_odb))

    try:
        margin = args.margin if args.margin is not None else setup_margin(args.level, "global_route")
        if not args.reuse:
            views = [args.partition_lib] if args.level == "ddm_top" else []
            for path in [grt_odb, final_odb, args.route_settings, args.rules, args.rc] + views:
                if not os.path.exists(path):
                    raise FileNotFoundError("%s does not exist" % path)
            for name in ("grt.spef", "rcx.spef", "lengths.txt", "grt_slack.txt", "rcx_slack.txt"):
                if os.path.exists(os.path.join(out_dir, name)):
                    os.remove(os.path.join(out_dir, name))
            partition_lib = os.path.abspath(args.partition_lib)
            run_tcl(args.level, "grt", grt_odb, out_dir, {"ROUTE_SETTINGS": os.path.abspath(args.route_settings),
                                                          "REROUTE": "1" if args.reroute else "0",
                                                          "RC_TCL": os.path.abspath(args.rc),
                                                          "PARTITION_LIB": partition_lib})
            run_tcl(args.level, "rcx", final_odb, out_dir, {"RCX_RULES": os.path.abspath(args.rules),
                                                            "PARTITION_LIB": partition_lib})
            run_lengths(final_odb, out_dir)
        cap_passed = capacitance(out_dir, args.tolerance, args.share)
        slack_passed = slack(out_dir, margin)
    except (OSError, ValueError, RuntimeError, KeyError) as error:
        print("FAIL %s correlation: %s" % (args.level, error))
        return 1

    passed = cap_passed and slack_passed
    print("%s correlation: %s" % (args.level, "PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
