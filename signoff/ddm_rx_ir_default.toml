# ---------------------------------------------------------------------------
# ddm_rx_ir_default.toml
# Partition IR drop fed over its block pins
# ---------------------------------------------------------------------------

# The partition's drop is judged in ddm_rx.toml, fed at the landing points
# of the top's M7 straps. This configuration feeds it over every M6 pin
# instead, for comparison only, and is run with --only ir.
include = "signoff/ddm_rx.limits.toml"
design  = "designs/ddm_rx.json"

[files]
synth = "build/ddm_rx/results/1_synth.v"
odb   = "build/ddm_rx/final.odb"
gds   = "build/ddm_rx/final.gds"

[[mode]]
name = "func"
sdc  = ["flow/sdc/ddm_rx_func.sdc"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by placement"
