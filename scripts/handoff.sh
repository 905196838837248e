#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# handoff.sh
# Hand-off set of each level from its routed database
# ---------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
tech=${TECH:-$build/tech}
threads=${THREADS:-1}
cpus=${CPUS:-0-7}

fail() {
  echo "$1"
  echo "HANDOFF FAIL"
  exit 1
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# The SPEF comes from the extraction of the same routed database, so it
# must not be older than it
for level in ddm_rx ddm_top; do
  for file in final.odb final.gds final.spef abstract/$level.lef \
              abstract/${level}_slow.lib abstract/${level}_typical.lib abstract/${level}_fast.lib; do
    [ -s "$build/$level/$file" ] || fail "missing $build/$level/$file"
  done
  [ "$build/$level/final.spef" -nt "$build/$level/final.odb" ] \
    || fail "$build/$level/final.spef is older than final.odb"
done

# ---------------------------------------------------------------------------
# Netlist, and the SDC of each mode and corner
# ---------------------------------------------------------------------------

for level in ddm_rx ddm_top; do
  out=$build/handoff/$level
  rm -rf "$out"
  mkdir -p "$out" "$build/$level/logs"
  for mode in func shift; do
    for corner in slow typical fast; do
      log=$build/$level/logs/handoff_${mode}_$corner
      LEVEL=$level BUILD_DIR=$build/$level TECH_DIR=$tech THREADS=$threads MODE=$mode CORNER=$corner \
        HANDOFF_DIR=$out taskset -c "$cpus" openroad -exit -no_splash -log "$log.log" flow/scripts/handoff.tcl \
        > "$log.out" 2>&1 || { tail -n 20 "$log.out"; fail "openroad stopped in $level $mode $corner"; }
    done
  done
done

# ---------------------------------------------------------------------------
# Layout, views and parasitics
# ---------------------------------------------------------------------------

# ASAP7 has one OpenRCX rules file with one process corner, so the one SPEF
# of a level serves the slow, typical and fast runs alike
for level in ddm_rx ddm_top; do
  out=$build/handoff/$level
  cp "$build/$level/final.gds"  "$out/$level.gds"
  cp "$build/$level/final.spef" "$out/$level.spef"
  cp "$build/$level/abstract/$level.lef" "$out/$level.lef"
  for corner in slow typical fast; do
    cp "$build/$level/abstract/${level}_$corner.lib" "$out/${level}_$corner.lib"
  done
done

# The top's netlist names the partition as a cell, so its set carries the
# partition views that the top was built and timed with
top_out=$build/handoff/ddm_top
cp "$build/ddm_rx/abstract/ddm_rx.lef" "$top_out/ddm_rx.lef"
for corner in slow typical fast; do
  cp "$build/ddm_rx/abstract/ddm_rx_$corner.lib" "$top_out/ddm_rx_$corner.lib"
done

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------

for level in ddm_rx ddm_top; do
  out=$build/handoff/$level
  for file in $level.gds $level.lef $level.v $level.spef \
              ${level}_func_slow.sdc ${level}_func_typical.sdc ${level}_func_fast.sdc \
              ${level}_shift_slow.sdc ${level}_shift_typical.sdc ${level}_shift_fast.sdc \
              ${level}_slow.lib ${level}_typical.lib ${level}_fast.lib; do
    [ -s "$out/$file" ] || fail "missing $out/$file"
  done
  (cd "$out" && sha256sum $(ls | grep -v '^SHA256SUMS$') > SHA256SUMS)
  echo "$out: $(ls "$out" | grep -vc '^SHA256SUMS$') files"
done
echo "HANDOFF PASS"
