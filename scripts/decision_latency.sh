#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# decision_latency.sh
# Measures the decision latency of the top
# ---------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

# DDM_RTL_DIR replaces rtl/ in the file list of design.json, for example with
# an altered copy under build/latency/
rtl_dir=${DDM_RTL_DIR:-rtl}
rtl_dir=${rtl_dir%/}
cases=${DDM_LATENCY_CASES:-targets ties}

# ---------------------------------------------------------------------------
# Simulator
# ---------------------------------------------------------------------------

simulator=${DDM_SIMULATOR:-}
if [ -z "$simulator" ]; then
  if command -v verilator >/dev/null && verilator --version | grep -q "^Verilator 5\."; then
    simulator=verilator
  elif command -v iverilog >/dev/null && command -v vvp >/dev/null; then
    simulator=icarus
  else
    echo "LATENCY FAIL: neither Verilator 5 nor Icarus is installed"
    exit 1
  fi
fi

work=build/latency/${simulator}_$(basename "$rtl_dir")
mkdir -p "$work"

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

if ! files=$(python3 - "$rtl_dir" <<'EOF'
import json
import sys

names = json.load(open("design.json"))["files"]
print(" ".join(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name for name in names))
EOF
); then
  echo "LATENCY FAIL: design.json cannot be read"
  exit 1
fi

memories="sim/fakeram7_128x64.sv sim/fakeram7_64x28.sv sim/fakeram_256x64.sv"
for file in $files $memories tb/ddm_icg_model.sv tb/ddm_decision_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "LATENCY FAIL: $file is missing"
    exit 1
  fi
done

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

# Threads follow the CPUs that this script may use, at most four
jobs=$(nproc)
[ "$jobs" -gt 4 ] && jobs=4

echo "build $simulator from $rtl_dir into $work"
case $simulator in
  verilator)
    # shellcheck disable=SC2086
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$jobs" -CFLAGS -O1 \
      --top-module ddm_decision_tb --Mdir "$work/obj" -o bench \
      $files $memories tb/ddm_icg_model.sv tb/ddm_decision_tb.sv >"$work/build.log" 2>&1
    built=$?
    ;;
  icarus)
    # shellcheck disable=SC2086
    iverilog -g2012 -o "$work/bench.vvp" -s ddm_decision_tb \
      $files $memories tb/ddm_icg_model.sv tb/ddm_decision_tb.sv >"$work/build.log" 2>&1
    built=$?
    ;;
  *)
    echo "LATENCY FAIL: unknown simulator $simulator"
    exit 1
    ;;
esac
if [ $built -ne 0 ]; then
  grep -m 5 -i "error" "$work/build.log"
  echo "LATENCY FAIL: the testbench does not build, see $work/build.log"
  exit 1
fi

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# A run passes on LATENCY PASS as its last line, with a figure, no error and
# a zero exit code
worst=-1
failed=0
for name in $cases; do
  log=$work/run.$name.log
  if [ "$simulator" = verilator ]; then
    "$work/obj/bench" +verilator+seed+1 "+case=$name" >"$log" 2>&1
  else
    vvp -n "$work/bench.vvp" "+case=$name" >"$log" 2>&1
  fi
  code=$?

  verdict=$(grep -v -E '^- |\$finish called|^[[:space:]]*$' "$log" | tail -n 1)
  figure=$(awk '/^FIGURE decision_latency / { print $3 }' "$log" | tail -n 1)
  grep -E '^cell [0-9]+ ' "$log" | sed "s/^/$name: /"

  if [ $code -ne 0 ] || [ "$verdict" != "LATENCY PASS" ] || [ -z "$figure" ] \
     || grep -q -E '^ERROR|LATENCY FAIL|%Error' "$log"; then
    failed=$((failed + 1))
    echo "FAIL $name, figure ${figure:-none}, see $log"
    grep -m 5 -E '^ERROR|LATENCY FAIL|%Error' "$log" | sed 's/^/       /'
  else
    echo "PASS $name, figure $figure"
  fi
  if [ -n "$figure" ] && [ "$figure" -gt "$worst" ]; then
    worst=$figure
  fi
done

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if [ "$worst" -ge 0 ]; then
  echo "FIGURE decision_latency $worst"
fi
if [ "$failed" -eq 0 ] && [ "$worst" -ge 0 ]; then
  echo "LATENCY PASS"
  exit 0
fi
echo "LATENCY FAIL"
exit 1
