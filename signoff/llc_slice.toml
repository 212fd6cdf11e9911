# ============================================================================
# llc_slice.toml : sign-off configuration of the slice top
# ============================================================================

include        = "signoff/llc_slice.limits.toml"
design         = "design.json"
related_clocks = [["core_clk", "reg_clk"]]

# The top holds eight banks' GDS and about 110,000 cells of its own, so
# every tool gets three times its usual time.
patience       = 3

[files]
synth = "build/llc_slice/synth/llc_slice.v"
def   = "build/llc_slice/final/llc_slice.def"
gds   = "build/llc_slice/final/llc_slice.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/llc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/llc_slice.shift.sdc"]

# Hardened bank
[[macro]]
name  = "llc_bank"
lef   = "build/llc_bank/views/llc_bank.lef"
gds   = "build/llc_bank/final/llc_bank.gds"
lib   = { slow = "build/llc_bank/views/llc_bank_slow.lib", typical = "build/llc_bank/views/llc_bank_typical.lib", fast = "build/llc_bank/views/llc_bank_fast.lib" }
report = "build/signoff/llc_bank/report.json"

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

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "chip resets, taken through two-flop reset synchronizers with synchronous assertion and release"

# Register port bits that the interface leaves unused
[[allow]]
what   = "unread_input"
names  = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]", "csr_wstrb",
          "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]",
          "csr_wdata[30]", "csr_wdata[31]"]
reason = "the register port ignores address bits 1:0 and the byte strobes, and no register holds write data above bit 24 (Skimmia-LLC Slice Interface, section Register port)"

[[allow]]
what   = "constant_output"
names  = ["csr_rresp"]
reason = "every read is answered OKAY (Skimmia-LLC Slice Interface, section Register port)"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties the scan outputs low"

# Scan ports, clock and reset drivers, and shift mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
