# ============================================================================
# llc_bank.toml : sign-off configuration of the bank partition
# ============================================================================

include = "signoff/llc_bank.limits.toml"
design  = "designs/llc_bank.json"

[files]
synth = "build/llc_bank/synth/llc_bank.v"
def   = "build/llc_bank/final/llc_bank.def"
gds   = "build/llc_bank/final/llc_bank.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/llc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/llc_bank.shift.sdc"]

# SRAM macros with the project's own models
[[macro]]
name  = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["model/sram/fakeram7_256x32.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties the scan outputs low"

# Port budgets derived from the top's pipeline (specification, timing budgets)
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
