#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_shift.sh
# Scan shift simulation of a gate-level netlist
# ---------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

# Level, its netlist, and for the top the partition netlist
level=${1:-}
case "$level" in
  ddm_rx)  netlist=${2:-build/ddm_rx/final.v}
           partition_netlist= ;;
  ddm_top) netlist=${2:-build/ddm_top/final.v}
           partition_netlist=${3:-build/ddm_rx/final.v} ;;
  *)       echo "usage: [SCAN_SIMULATOR=icarus|verilator] $0 ddm_rx|ddm_top [netlist] [partition netlist]"
           exit 2 ;;
esac

report=build/$level/reports/scan_chains.txt
partition_report=build/ddm_rx/reports/scan_chains.txt
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
jobs=${SCAN_JOBS:-2}
work=build/scan/$level
mkdir -p "$work"
rm -f "$work/shift.log"

fail() {
  echo "$1"
  echo "SCAN FAIL"
  exit 1
}

elapsed() {
  echo "$(( $(date +%s) - $1 ))"
}

# Icarus is the default because its four states let an X reach scan_out
simulator=${SCAN_SIMULATOR:-icarus}
case "$simulator" in
  icarus|verilator) ;;
  *) fail "unknown simulator $simulator, icarus or verilator" ;;
esac

for file in "$netlist" $partition_netlist "$report" "$partition_report"; do
  [ -f "$file" ] || fail "missing $file"
done

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# read_liberty without -lib gives a model from each cell's function or ff
# group. It drops the clock gate, which is a statetable, so the gate gets the
# bench's own model.
start=$(date +%s)
libraries=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_TT_*.lib* 2>/dev/null)
[ "$(echo "$libraries" | wc -w)" -eq 10 ] || fail "expected 10 LVT and SLVT libraries in $platform/lib/NLDM"
script=""
for library in $libraries; do
  script="$script read_liberty -ignore_miss_func $library;"
done
yosys -q -l "$work/models.log" -p "$script write_verilog -noattr $work/cells.v" >/dev/null \
  || fail "cell models failed, see $work/models.log"
models_time=$(elapsed "$start")

memories="sim/fakeram7_128x64.sv sim/fakeram7_64x28.sv sim/fakeram_256x64.sv"
models="$work/cells.v $memories tb/ddm_icg_model.sv"

# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------

start=$(date +%s)
partition_option=
[ -n "$partition_netlist" ] && partition_option="--partition-netlist $partition_netlist"
rm -f "$work/scan_level.svh" "$work/stubs.v"
python3 scripts/scan_shift.py trace --level "$level" --netlist "$netlist" $partition_option \
  --models $models --report "$report" --partition-report "$partition_report" \
  --bench "$work/scan_level.svh" --stubs "$work/stubs.v" | tee "$work/trace.log"
trace_status=${PIPESTATUS[0]}
trace_time=$(elapsed "$start")
[ "$trace_status" -le 1 ] || fail "the chains could not be traced, nothing simulated"

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

sources="$models $work/stubs.v $partition_netlist $netlist tb/ddm_scan_tb.sv"

start=$(date +%s)
case "$simulator" in
  icarus)
    iverilog -g2012 -o "$work/scan_sim.vvp" -I"$work" -s ddm_scan_tb $sources \
      >"$work/build.log" 2>&1 || fail "Icarus build failed, see $work/build.log"
    build_time=$(elapsed "$start")
    start=$(date +%s)
    vvp -n "$work/scan_sim.vvp" >"$work/shift.log" 2>&1 ;;
  verilator)
    rm -rf "$work/obj"
    verilator --binary --timing --timescale 1ns/1ps --top-module ddm_scan_tb \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
      --x-initial unique --x-assign unique -j "$jobs" -CFLAGS -O1 \
      -I"$work" -Mdir "$work/obj" -o scan_sim $sources \
      >"$work/build.log" 2>&1 || fail "Verilator build failed, see $work/build.log"
    build_time=$(elapsed "$start")
    start=$(date +%s)
    # Verilator has two states. Every flip-flop starts from a random value,
    # so a bit that the chain never reaches shows up as a wrong bit.
    "$work/obj/scan_sim" +verilator+rand+reset+2 +verilator+seed+7 >"$work/shift.log" 2>&1 ;;
esac
run_time=$(elapsed "$start")
grep -E "^chain|chains,|^SHIFT" "$work/shift.log"

echo "time: models ${models_time} s, trace ${trace_time} s, build ${build_time} s, run ${run_time} s"
grep -qx "SHIFT PASS" "$work/shift.log" || fail "shift simulation failed"
[ "$trace_status" -eq 0 ] || fail "chain trace failed"
echo "SCAN PASS"
