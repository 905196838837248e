#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# reset_4state.sh
# Four-state reset simulation of the top in Icarus
# ---------------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

memories="sim/fakeram7_128x64.sv sim/fakeram7_64x28.sv sim/fakeram_256x64.sv"

fail() {
  echo "$1"
  echo "RESET FAIL"
  exit 1
}

# ---------------------------------------------------------------------------
# Routed netlists
# ---------------------------------------------------------------------------

# The top netlist with the partition netlist in each of its eight places.
# Every flip-flop and memory word starts unknown, and the same bench checks
# the top's ports.
if [ "${1:-}" = "--netlist" ]; then
  top_netlist=${2:-build/ddm_top/final.v}
  partition_netlist=${3:-build/ddm_rx/final.v}
  work=${RESET_WORK:-build/bench/reset_4state_netlist}
  mkdir -p "$work"
  rm -f "$work/reset.log"
  for file in "$top_netlist" "$partition_netlist"; do
    [ -f "$file" ] || fail "missing $file"
  done

  # Cell models as in the scan shift, with the bench's clock gate model
  platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
  libraries=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_TT_*.lib* 2>/dev/null || true)
  [ "$(echo "$libraries" | wc -w)" -eq 10 ] || fail "expected 10 LVT and SLVT libraries in $platform/lib/NLDM"
  script=""
  for library in $libraries; do
    script="$script read_liberty -ignore_miss_func $library;"
  done
  yosys -q -l "$work/models.log" -p "$script write_verilog -noattr $work/cells.v" >/dev/null \
    || fail "cell models failed, see $work/models.log"

  # Fillers and tap cells have no pins, so every instance without a
  # connection is dropped. That takes about two million empty instances out
  # of the build.
  grep -vE '^ *[A-Za-z0-9_]+ [^ ]+ \(\);$' "$top_netlist" >"$work/top.v" || true
  grep -vE '^ *[A-Za-z0-9_]+ [^ ]+ \(\);$' "$partition_netlist" >"$work/partition.v" || true
  grep -q "^module ddm_top " "$work/top.v" || fail "no module ddm_top in $top_netlist"
  grep -q "^module ddm_rx " "$work/partition.v" || fail "no module ddm_rx in $partition_netlist"

  start=$(date +%s)
  timeout 600 iverilog -g2012 -DGATE_LEVEL -o "$work/reset.vvp" -s ddm_reset_tb \
    "$work/cells.v" $memories tb/ddm_icg_model.sv "$work/partition.v" "$work/top.v" tb/ddm_reset_tb.sv \
    >"$work/build.log" 2>&1 || fail "Icarus build failed or timed out, see $work/build.log"
  build_time=$(( $(date +%s) - start ))

  start=$(date +%s)
  timeout 600 vvp -n "$work/reset.vvp" >"$work/reset.log" 2>&1 || fail "simulation failed or timed out, see $work/reset.log"
  run_time=$(( $(date +%s) - start ))
  grep -v "\$finish called" "$work/reset.log"
  echo "time: build ${build_time} s, run ${run_time} s"
  grep -v "\$finish called" "$work/reset.log" | tail -n 1 | grep -qx "RESET PASS" || fail "reset simulation of the netlists failed"
  exit 0
fi

# ---------------------------------------------------------------------------
# RTL
# ---------------------------------------------------------------------------

# A copy of design.json and rtl/ to check in place of this checkout
source_root=${1:-.}
work=${RESET_WORK:-build/bench/reset_4state}
[ "$source_root" != "." ] && work=${RESET_WORK:-build/bench/reset_4state_$(basename "$source_root")}
mkdir -p "$work"

files=$(python3 -c "import json, sys; print(' '.join('$source_root/' + f for f in json.load(open('$source_root/design.json'))['files']))")

# ---------------------------------------------------------------------------
# Reset registers behind clock gates
# ---------------------------------------------------------------------------

# Every flip-flop with a synchronous reset whose clock comes from a clock
# gate is listed from the flattened netlist and checked by name in Icarus.
# The frontend names a module once for each instance, hence the wildcards.
yosys -q -l "$work/yosys.log" -p "
  read_slang --keep-hierarchy --ignore-assertions --top ddm_top -y $source_root/rtl $files $memories tb/ddm_icg_model.sv
  blackbox ICGx1_ASAP7_75t_L* fakeram7_128x64* fakeram7_64x28* fakeram_256x64*
  hierarchy -top ddm_top
  proc
  flatten
  opt
  opt_dff
  write_json $work/flat.json
"

python3 - "$work/flat.json" "$work/reset_gated_checks.vh" <<'EOF'
import json
import re
import sys

module = json.load(open(sys.argv[1]))["modules"]["ddm_top"]
cells = module["cells"]
nets = module["netnames"]

gated_clocks = set()
for cell in cells.values():
    if cell["type"].split("$")[0] == "ICGx1_ASAP7_75t_L":
        gated_clocks.update(cell["connections"]["GCLK"])

def plain(name):
    return not name.startswith("$") and "$" not in name and "\\" not in name

owner = {}
for name, net in sorted(nets.items(), key=lambda item: len(item[0])):
    if net.get("hide_name") or not plain(name):
        continue
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            owner.setdefault(bit, (name, index))

reset_types = {"$sdff", "$sdffe", "$sdffce"}
wanted = {}
unnamed = 0
for cell in cells.values():
    if cell["type"] not in reset_types or cell["connections"]["CLK"][0] not in gated_clocks:
        continue
    for bit in cell["connections"]["Q"]:
        if bit in owner:
            name, index = owner[bit]
            wanted.setdefault(name, set()).add(index)
        else:
            unnamed += 1

lines = []
for number, (name, indices) in enumerate(sorted(wanted.items())):
    width = len(nets[name]["bits"])
    mask = sum(1 << index for index in indices)
    path = "dut." + name
    lines.append(f"begin : gated_{number}")
    lines.append(f"  logic [{width - 1}:0] value;")
    lines.append(f"  value = {path};")
    lines.append(f"  gated_bits(\"{name}\", (^(value & {width}'h{mask:x})) !== 1'bx, when);")
    lines.append("end")

open(sys.argv[2], "w").write("\n".join(lines) + "\n")
print(f"{len(wanted)} gated reset registers, {sum(len(i) for i in wanted.values())} bits, {unnamed} bits without a name")
EOF

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

iverilog -g2012 -o "$work/reset.vvp" -I "$work" -y "$source_root/rtl" -Y .sv -s ddm_reset_tb \
  $files $memories tb/ddm_icg_model.sv tb/ddm_reset_tb.sv
vvp -n "$work/reset.vvp" | tee "$work/reset.log"
# vvp may print its own $finish line after the verdict
grep -v "\$finish called" "$work/reset.log" | tail -n 1 | grep -qx "RESET PASS"
