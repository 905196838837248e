# ---------------------------------------------------------------------------
# ddm_top.toml
# Sign-off configuration of the demodulator top
# ---------------------------------------------------------------------------

include = ["signoff/ddm_top.limits.toml", "signoff/ddm_top_power.toml"]
design  = "design.json"

[files]
synth = "build/ddm_top/results/1_synth.v"
odb   = "build/ddm_top/final.odb"
gds   = "build/ddm_top/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/ddm_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/ddm_top_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The stream and ring budgets are the specification's. Scan ports take at
# least half the core period in both modes, and shift keeps the functional
# budgets.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4545]
output_ns = [0.0, 0.4545]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "cube_*"
modes     = ["shift"]
input_ns  = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name      = "rec_*"
modes     = ["shift"]
input_ns  = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name      = "ring_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4545]
output_ns = [0.0, 0.4545]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------

[[macro]]
name = "ddm_rx"
lef  = "build/ddm_rx/abstract/ddm_rx.lef"
lib  = { slow = "build/ddm_rx/abstract/ddm_rx_slow.lib", typical = "build/ddm_rx/abstract/ddm_rx_typical.lib", fast = "build/ddm_rx/abstract/ddm_rx_fast.lib" }
gds  = "build/ddm_rx/final.gds"

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by placement"
