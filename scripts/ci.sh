#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci.sh
# Checks run on every landing
# ---------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 30 "$log_dir/$name.log"
  fi
}

# A signoff run must end on an accepted verdict, not only exit 0
signoff_step() {
  local config=$1
  shift
  signoff run "$config" "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "SIGNOFF (PASS|OPEN|PARTIAL)"
}

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------

step model_unit        python3 model/test_model.py
step sram_unit         scripts/run_bench.sh sram
step reset_4state      scripts/reset_4state.sh
step decision_latency  scripts/decision_latency.sh
step rx_function       signoff_step signoff/ddm_rx.toml  --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_ci/rx
step top_function      signoff_step signoff/ddm_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_ci/top

# ---------------------------------------------------------------------------
# Flow through global placement
# ---------------------------------------------------------------------------

step rx_gpl            make rx-gpl
step rx_floorplan      python3 scripts/check_floorplan.py --level ddm_rx --stage gpl
step rx_scan_shift     bash -c "make build/ddm_rx/3_3_place_gp.v && scripts/scan_shift.sh ddm_rx build/ddm_rx/3_3_place_gp.v"
step shift_case        bash -c "sta -no_splash -exit scripts/shift_case_check.tcl | grep '^SHIFT CASE' | tee /dev/stderr | grep -q '^SHIFT CASE PASS$'"
step top_synth         make top-synth
step rx_early          signoff_step signoff/ddm_rx.toml  --early build/ddm_rx/3_3_place_gp.odb --out build/signoff_ci/rx_early
step top_early         signoff_step signoff/ddm_top.toml --early build/ddm_top/results/1_synth.v --out build/signoff_ci/top_early

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
