# ===========================================================================
# rmsc_p4.toml: sign-off configuration of the four-pass derivative's top
# ===========================================================================
# Register revision 2 with four refinement passes at 1.0 GHz. The passes
# are the hardened block rmsc_p4_pass, placed four times; the top holds the
# front units, the register file and the output stage.

include = "signoff/rmsc_p4.limits.toml"
design  = "design_p4.json"

# axil_clk is clk divided by 2 with aligned edges, and the SDC times the two
# together.
related_clocks = [["clk", "axil_clk"]]

# ================================================================ layout

[files]
synth = "build/p4_top/1_synth.v"
def   = "build/p4_top/6_final.def"
gds   = "build/p4_top/6_final.gds"

# ================================================================ modes

[[mode]]
name = "func"
sdc  = ["constraints/rmsc_p4_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rmsc_p4_shift.sdc"]

# ================================================================ goals

[[goal]]
figure = "period_ns"
max    = 1.0

# ================================================================ macros

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

# The hardened pass, as its own run left it
[[macro]]
name = "rmsc_p4_pass"
lef  = "build/p4_pass/views/rmsc_p4_pass.lef"
gds  = "build/p4_pass/views/rmsc_p4_pass.gds"
lib  = { slow = "build/p4_pass/views/rmsc_p4_pass_slow.lib", typical = "build/p4_pass/views/rmsc_p4_pass_typical.lib", fast = "build/p4_pass/views/rmsc_p4_pass_fast.lib" }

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
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "address bits 1:0 are ignored by the register map"

# ================================================================ power

[power]
workload = "test=workload +period_ns=1.0"
