# ===========================================================================
# rmsc_metal.toml: sign-off configuration of register revision 2
# ===========================================================================

include = "signoff/rmsc.limits.toml"
# The copy of the RTL, testbench and model that the patches in eco/rev2
# make under build/rev2
design  = "design_rev2.json"

# axil_clk is clk divided by 2 with aligned edges, and the SDC times the two
# together.
related_clocks = [["clk", "axil_clk"]]

# ================================================================ layout

# The patched RTL synthesized by the base's own script is the reference
# of the equivalence check.
[files]
synth = "build/rev2/flow/1_synth.v"
def   = "build/metal/6_final.def"
gds   = "build/metal/6_final.gds"

# ================================================================ modes

# The same constraint files, with clk at 1,000 ps and axil_clk at 2,000 ps.
[[mode]]
name = "func"
sdc  = ["constraints/rmsc_func.sdc"]
vars = { RMSC_CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/rmsc_shift.sdc"]

# ================================================================ frozen base

# The change is wired onto spares of the spare revision by moving pins
# between nets. The changed nets keep their wiring, lose only what served a
# moved pin below M4, and gain new wiring on M2 and M3 with M1 for pin
# access, so only M1 to M3 and V1 to V2 change.
[frozen]
start  = "build/spare/6_final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only change of register revision 2 on the spares of the spare revision"

# ================================================================ goals

[[goal]]
figure = "period_ns"
max    = 1.0

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

# ================================================================ scan

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are swapped in after the floorplan and stitched after global placement"

# ================================================================ crossings

# Each reset pin is sampled by two plain flops of its own clock. test_mode
# replaces the synchronizer output by the pin, so the entries hold only in
# the functional mode, where case analysis keeps test_mode low.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, released through a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["axil_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, released through a two-flop synchronizer on axil_clk"

# ================================================================ structure

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (0b00) and SLVERR (0b10), so bit 0 of both responses is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
          "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "address bits 1:0 are ignored by the register map, and no register has a field in data bits 31:28"

# ================================================================ power

# The workload runs at the revision's clk period, which the bench takes
# from its first period_ns argument.
[power]
workload = "test=workload +period_ns=1.0"
