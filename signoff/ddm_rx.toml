# ---------------------------------------------------------------------------
# ddm_rx.toml
# Sign-off configuration of the receive partition
# ---------------------------------------------------------------------------

include = ["signoff/ddm_rx.limits.toml", "signoff/ddm_rx_power.toml"]
design  = "designs/ddm_rx.json"

[files]
synth = "build/ddm_rx/results/1_synth.v"
odb   = "build/ddm_rx/final.odb"
gds   = "build/ddm_rx/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/ddm_rx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/ddm_rx_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Every partition port is registered at both ends, so each side gets half
# the period, scan ports included.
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
input_ns  = [0.0, 0.4545]
output_ns = [0.0, 0.4545]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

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
module = "ddm_rx_ctrl"
text   = ["if (sel_valid_q && sel_bank_q == chn_bank_q)"]
reason = "the spine reads a result bank only after its decision (interface, section 7.2) and the top's framer requests it at least three cycles later, and a bank is decided again only after its record has been read, so a decision and a request for one bank never arrive in the same cycle"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]",
          "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "the factor words are 24 bits wide, and the upper byte of the 32-bit register bus reads as zero"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the factor words are 24 bits wide, and the upper byte of a register bus write is not stored"

