#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_bench.sh
# Builds the testbenches with Verilator and runs every run
# ---------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

# Bench (top, rx, sram or all) and part of a run's plusargs to select runs
which=${1:-all}
pattern=${2:-}

# BENCH_DIR and BENCH_JOBS move the build and set Verilator's job count
work=${BENCH_DIR:-build/bench}
jobs=${BENCH_JOBS:-4}
mkdir -p "$work"

# ---------------------------------------------------------------------------
# Runs, as listed in design.json and designs/ddm_rx.json
# ---------------------------------------------------------------------------

top_runs=(
  "+test=workload"
  "+test=stall"
  "+test=slow"
  "+test=sparse"
  "+test=threshold"
  "+test=refactor"
  "+test=saturation"
  "+test=ties"
  "+test=framing"
  "+test=targets"
  "+test=core_reset"
  "+test=ring +seed=3 +verilator+rand+reset+2"
)

rx_runs=(
  "+test=cells +case=workload +rx=0"
  "+test=cells +case=targets +rx=5"
  "+test=cells +case=saturation +rx=7"
  "+test=gaps +case=ties +rx=2"
  "+test=resets +case=workload +rx=3 +verilator+rand+reset+2 +verilator+seed+7"
  "+test=resets +case=targets +rx=6 +verilator+rand+reset+2 +verilator+seed+11"
  "+test=modes +case=threshold +rx=1 +verilator+rand+reset+2 +verilator+seed+5"
  "+test=meets +case=framing +rx=4"
)

memories="sim/fakeram7_128x64.sv sim/fakeram7_64x28.sv sim/fakeram_256x64.sv"
flags="--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT
       -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $jobs
       -CFLAGS -O1 -Irtl -Itb"

failed=0
passed=0

design_files() {
  python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$1"
}

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------

build() {
  local name=$1 top=$2
  shift 2
  local folder=$work/$name
  mkdir -p "$folder"

  # BENCH_REUSE=1 runs a bench already built, to repeat runs without a rebuild
  if [ -n "${BENCH_REUSE:-}" ] && [ -x "$folder/obj/bench" ]; then
    return 0
  fi
  echo "build $name"
  if ! verilator $flags --top-module "$top" --Mdir "$folder/obj" -o bench "$@" >"$folder/build.log" 2>&1; then
    grep -m 5 "%Error" "$folder/build.log"
    echo "FAIL $name: the bench does not build, see $folder/build.log"
    failed=$((failed + 1))
    return 1
  fi
}

# A run passes when its last line is BENCH PASS, with no BENCH FAIL, %Error
# or non-zero exit, as the signoff bench check reads it
run_one() {
  local name=$1 plusargs=$2 period=$3
  local label log start seconds verdict
  label=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,._+-]/_/g')
  log=$work/$name/run.$label.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$work/$name/obj/bench" +verilator+seed+1 $plusargs "+period_ns=$period" >"$log" 2>&1
  local code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(awk '/^- .*Verilog \$finish|^- S i m u l a t i o n/ { exit } { print }' "$log" \
            | grep -v -E '^(FIGURE |- )' | sed '/^[[:space:]]*$/d' | tail -n 1)
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|^%Error" "$log"; then
    passed=$((passed + 1))
    printf "PASS %-4s %-46s %6.1f s %s\n" "$name" "$plusargs" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf "FAIL %-4s %-46s %6.1f s, see %s\n" "$name" "$plusargs" "$seconds" "$log"
    grep -m 3 -E "^ERROR|BENCH FAIL|%Error" "$log" | sed 's/^/       /'
  fi
}

run_all() {
  local name=$1 period=$2
  shift 2
  local total_start
  total_start=$(date +%s.%N)
  for plusargs in "$@"; do
    [[ -n "$pattern" && "$plusargs" != *$pattern* ]] && continue
    run_one "$name" "$plusargs" "$period"
  done
  printf "%s runs took %.1f s together\n" "$name" "$(echo "$(date +%s.%N) - $total_start" | bc)"
}

if [[ $which == all || $which == sram ]]; then
  if build sram ddm_sram_tb rtl/ddm_sram_64x28.sv rtl/ddm_sram_128x64.sv rtl/ddm_sram_256x64.sv $memories \
       tb/ddm_sram_tb.sv; then
    run_all sram 1.0 ""
  fi
fi

if [[ $which == all || $which == rx ]]; then
  if build rx ddm_rx_tb $(design_files designs/ddm_rx.json) $memories tb/ddm_icg_model.sv tb/ddm_rx_tb.sv; then
    run_all rx 0.909 "${rx_runs[@]}"
  fi
fi

if [[ $which == all || $which == top ]]; then
  if build top ddm_top_tb $(design_files design.json) $memories tb/ddm_icg_model.sv tb/ddm_top_tb.sv; then
    run_all top 0.909 "${top_runs[@]}"
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
