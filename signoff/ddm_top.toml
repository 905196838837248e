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

# The stream and ring budgets are the specification's. Scan ports take
# 100 ps outside in func, where scan data is not captured, and half the
# core period in shift, which keeps the functional budgets.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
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

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------

[[coverage.exclude]]
module = "ddm_framer"
text   = ["default: state <= IDLE;"]
reason = "the readout state is reset to IDLE and only ever assigned the five coded states, so no input reaches the default arm"

[[coverage.exclude]]
module = "ddm_regs"
text   = ["if (rx_ready) begin"]
reason = "rx_ready rises two core cycles after the spine leaves reset, while a factor access reaches ISSUE only after the ring side has seen the end of the core reset through its synchronizer (at least two ring cycles) and the core side has seen the request low, so rx_ready is always high in ISSUE"

[[coverage.exclude]]
module = "ddm_regs"
text   = ["access_status <= (refused || |(reg_ack & reg_err & pending)) ? STATUS_BUSY : STATUS_OK;"]
reason = "a factor access goes to the partitions only while STATUS.idle is high, which needs CTRL.run low and every partition idle; a cell starts only while CTRL.run is set, and CTRL cannot be written before the access completes, so no partition can refuse it"

[[coverage.exclude]]
module = "ddm_ring_node"
text   = ["end else if (!acknowledge) begin"]
reason = "requests are decoded at least nine ring cycles apart and the four-phase handshake with the core at 909 ps ends within eight, while either reset clears both sides, so the previous acknowledge is always low when a request is pending"

[[coverage.exclude]]
module = "ddm_rx_ctrl"
text   = ["if (sel_valid_q && sel_bank_q == chn_bank_q)"]
reason = "the framer requests a result bank at least three cycles after the bank's decision reaches the partitions, and a bank is decided again only after its record has been read, so a decision and a request for one bank never arrive in the same cycle"
