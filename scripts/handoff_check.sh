#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# handoff_check.sh
# Top timing of the hand-off set against sign-off
# ---------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
handoff_dir=${HANDOFF_DIR:-$build/handoff}
signoff_dir=${SIGNOFF_DIR:-$build/signoff/ddm_top}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
cpus=${CPUS:-0-7}
out_dir=$build/handoff_check
mkdir -p "$out_dir"

# Both timers read the same netlist and SPEF, and constraints whose port
# budgets count from the register that each corner's session picks. The
# figures are held to sign-off's within the tolerance, which leaves room
# for rounding only: both print to 0.01 ps, and the SDC holds four digits.
tolerance=${TOLERANCE:-0.5}

fail() {
  echo "$1"
  echo "HANDOFF CHECK FAIL"
  exit 1
}

for file in ddm_top.v ddm_top.spef ddm_top.gds ddm_top_func_slow.sdc ddm_top_func_typical.sdc \
            ddm_top_func_fast.sdc ddm_top_shift_slow.sdc ddm_top_shift_typical.sdc ddm_top_shift_fast.sdc \
            ddm_rx_slow.lib ddm_rx_typical.lib ddm_rx_fast.lib; do
  [ -s "$handoff_dir/ddm_top/$file" ] || fail "missing $handoff_dir/ddm_top/$file"
done
[ -s "$signoff_dir/report.json" ] || fail "missing $signoff_dir/report.json"

# ---------------------------------------------------------------------------
# Comparison with the sign-off record
# ---------------------------------------------------------------------------

# Worst setup and hold from the report, and at the partition pins from the
# endpoint slacks of the sign-off run. The report must be of the layout
# that was handed off.
compare() {
  python3 - "$signoff_dir" "$handoff_dir/ddm_top/ddm_top.gds" "$tolerance" "$@" <<'EOF'
import hashlib, json, re, sys
signoff_dir, gds, tolerance, mode, process = sys.argv[1:6]
measured = [float(value) for value in sys.argv[6:12]]

report = json.load(open(signoff_dir + "/report.json"))
digest = hashlib.sha256(open(gds, "rb").read()).hexdigest()
if report["inputs"].get("build/ddm_top/final.gds") != digest:
    sys.exit("the sign-off report is of another top layout")

figures = []
for side in ("setup", "hold"):
    key = "%s_slack_%s_%s_ns" % (side, mode, process)
    if not isinstance(report["figures"].get(key), (int, float)):
        sys.exit("no figure " + key)
    figures.append(report["figures"][key] * 1000.0)

partition = re.compile(r"u_rx[0-9]+/")
worst = {}
with open("%s/timing/%s/%s/sta.tsv" % (signoff_dir, mode, process)) as facts:
    for line in facts:
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        side, slack, endpoint, startpoint = fields[1], float(fields[4]) * 1000.0, fields[5], fields[6]
        for key, pin in (("into", endpoint), ("from", startpoint)):
            if partition.match(pin):
                worst[side, key] = min(worst.get((side, key), slack), slack)
for key in (("max", "into"), ("max", "from"), ("min", "into"), ("min", "from")):
    if key not in worst:
        sys.exit("no %s path %s a partition in the sign-off record" % key)
    figures.append(worst[key])

names = ("setup", "hold", "setup into partitions", "setup from partitions",
         "hold into partitions", "hold from partitions")
differ = False
for name, value, expected in zip(names, measured, figures):
    verdict = "ok" if abs(value - expected) <= float(tolerance) else "DIFFER"
    differ = differ or verdict != "ok"
    print("  %-22s %9.2f ps, sign-off %9.2f ps  %s" % (name, value, expected, verdict))
sys.exit(1 if differ else 0)
EOF
}

# ---------------------------------------------------------------------------
# One sta session for each mode and corner, with only that corner loaded
# ---------------------------------------------------------------------------

failed=0
for mode in func shift; do
  for corner in slow typical fast; do
    process=$(case $corner in slow) echo SS ;; typical) echo TT ;; fast) echo FF ;; esac)
    echo "$mode $corner"
    log=$out_dir/${mode}_$corner.log
    if ! HANDOFF_DIR=$handoff_dir MODE=$mode CORNER=$corner PLATFORM_DIR=$platform \
         REPORT=$out_dir/${mode}_$corner.rpt \
         taskset -c "$cpus" sta -no_splash -threads 1 -exit scripts/handoff_check.tcl > "$log" 2>&1; then
      echo "  sta stopped, see $log"
      failed=1
      continue
    fi
    if grep -q "Creating black box" "$log"; then
      echo "  a cell of the netlist has no view, see $log"
      failed=1
      continue
    fi
    line=$(grep "^HANDOFF $mode $corner " "$log")
    if [ -z "$line" ]; then
      echo "  no result in $log"
      failed=1
      continue
    fi
    # shellcheck disable=SC2086
    compare "$mode" "$process" $(echo "$line" | cut -d' ' -f4-) || failed=1
  done
done

if [ "$failed" -eq 0 ]; then
  echo "HANDOFF CHECK PASS (tolerance $tolerance ps)"
else
  echo "HANDOFF CHECK FAIL (tolerance $tolerance ps)"
fi
exit "$failed"
