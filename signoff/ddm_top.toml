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

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.core_acknowledge", "u_ring_node.request"]
reason = "four-phase handshake between the ring node and the register bank, each level through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_ring_reset.meta", "u_ring_reset_core.meta"]
modes  = ["func"]
reason = "the ring reset enters a two-stage synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.meta", "u_core_reset_ring.meta"]
modes  = ["func"]
reason = "the core reset enters a two-stage synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.access_status", "u_regs.access_rdata"]
to     = ["u_ring_node.result_replace", "u_ring_node.result_status", "u_ring_node.result_rdata"]
reason = "held by the register bank from before it raises the acknowledge until the request falls, through a core reset as well (they have no reset), and taken by the ring node on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.access_write", "u_ring_node.access_wdata", "u_ring_node.access_address"]
to     = ["u_regs.write", "u_regs.wdata", "u_regs.address"]
reason = "held by the ring node from before it raises the request until the acknowledge falls, and taken by the register bank on the synchronized request"

[[crossing]]
scheme = "other"
from   = ["u_rx*.reg_rdata"]
to     = ["u_regs.access_rdata"]
reason = "partition read data is registered on clk_core inside the partition and taken on clk_core by the register bank, one domain; the hardened partition is seen only through its view"
