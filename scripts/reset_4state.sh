#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# reset_4state.sh
# Four-state reset simulation of the top in Icarus
# ---------------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

# A copy of design.json and rtl/ to check in place of this checkout
source_root=${1:-.}
work=build/bench/reset_4state
[ "$source_root" != "." ] && work=build/bench/reset_4state_$(basename "$source_root")
mkdir -p "$work"

files=$(python3 -c "import json, sys; print(' '.join('$source_root/' + f for f in json.load(open('$source_root/design.json'))['files']))")
memories="sim/fakeram7_128x64.sv sim/fakeram7_64x28.sv sim/fakeram_256x64.sv"

# ---------------------------------------------------------------------------
# Reset registers behind clock gates
# ---------------------------------------------------------------------------

# Every flip-flop with a synchronous reset whose clock comes from a clock
# gate is listed from the flattened netlist and checked by name in Icarus.
# The frontend names a module once for each instance, hence the wildcards.
yosys -q -l "$work/yosys.log" -p "
  read_slang --keep-hierarchy --top ddm_top -y $source_root/rtl $files $memories tb/ddm_icg_model.sv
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
