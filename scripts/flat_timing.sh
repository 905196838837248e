#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# flat_timing.sh
# Flat timing of the top and all partitions
# ---------------------------------------------------------------------------
set -u -o pipefail
cd "$(dirname "$0")/.."

out_dir=build/flat
mkdir -p "$out_dir"
cpus=${CPUS:-0-7}

signoff_timing=${SIGNOFF_TIMING:-build/signoff/ddm_top/timing}
for file in build/ddm_rx/final.v build/ddm_rx/final.spef build/ddm_top/final.v build/ddm_top/final.spef; do
  if [ ! -s "$file" ]; then
    echo "FLAT FAIL: missing $file"
    exit 1
  fi
done

# The shift-mode case rule must time a gated flip-flop's paths
failed=0
if ! taskset -c "$cpus" sta -no_splash -exit scripts/shift_case_check.tcl > "$out_dir/shift_case.log" 2>&1 \
   || ! grep -q "^SHIFT CASE PASS" "$out_dir/shift_case.log"; then
  grep "^SHIFT CASE" "$out_dir/shift_case.log"
  echo "FLAT FAIL: the shift-mode case rule leaves gated flip-flops untimed, see $out_dir/shift_case.log"
  failed=1
fi

# One session for each mode and corner, with only that corner loaded
for mode in func shift; do
  for corner in slow fast; do
    log=$out_dir/${mode}_$corner.log
    if ! MODE=$mode CORNER=$corner OUT_DIR=$out_dir SIGNOFF_TIMING=$signoff_timing taskset -c "$cpus" \
         sta -no_splash -exit flow/scripts/flat_timing.tcl > "$log" 2>&1; then
      echo "FLAT FAIL: sta stopped in $mode $corner, see $log"
      failed=1
      continue
    fi
    line=$(grep "^FLAT $mode $corner " "$log")
    if [ -z "$line" ]; then
      echo "FLAT FAIL: no result in $log"
      failed=1
      continue
    fi
    echo "$line"
    read -r setup hold untimed mismatches < <(echo "$line" \
      | sed -E 's/.*setup (-?[0-9.]+) ps.*hold (-?[0-9.]+) ps, untimed endpoints ([0-9]+), reference mismatches ([0-9]+) of [0-9]+$/\1 \2 \3 \4/')
    if ! awk -v s="$setup" -v h="$hold" -v u="$untimed" -v m="$mismatches" \
         'BEGIN { exit !(s ~ /^-?[0-9.]+$/ && h ~ /^-?[0-9.]+$/ && u ~ /^[0-9]+$/ && m ~ /^[0-9]+$/ && s >= 0 && h >= 0 && u == 0 && m == 0) }'; then
      failed=1
    fi
  done
done

if [ "$failed" -eq 0 ]; then
  echo "FLAT PASS"
else
  echo "FLAT FAIL"
fi
exit "$failed"
