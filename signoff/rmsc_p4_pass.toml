# ===========================================================================
# rmsc_p4_pass.toml: sign-off configuration of the hardened pass
# ===========================================================================
# One refinement pass with its four line-buffer macros, hardened once and
# placed four times in rmsc_p4. Its port budgets follow the paths between
# the passes and are set here, with the reasons in the specification,
# section 17.3.

include = "signoff/rmsc_p4_pass.limits.toml"
design  = "design_p4_pass.json"

# ================================================================ layout

# The routed layout by default. The grid and its drop are also judged on
# the placed layout with -D layout=4_place.
[vars]
layout = "6_final"

[files]
synth = "build/p4_pass/1_synth.v"
def   = "build/p4_pass/$layout.def"
gds   = "build/p4_pass/6_final.gds"

# ================================================================ modes

[[mode]]
name = "func"
sdc  = ["constraints/rmsc_p4_pass_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rmsc_p4_pass_shift.sdc"]

# ================================================================ port budgets

# A stream input is driven by the previous block's output register through
# its port buffer and the abutment wire, so its delay is that block's
# clock-to-output and the wire. The input logic owns the rest of the period.
[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 0.200]
driver    = "BUFx2_ASAP7_75t_L"

# A stream output leaves its register for the next block's input logic,
# which takes what the input budget leaves of the period.
[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 0.800]
load_ff   = 5.0

# The core reset comes from the top's synchronizer along the south channel
# and ends on one register beside the pin.
[[timing.port]]
name      = "reset"
modes     = ["func"]
input_ns  = [0.0, 0.700]
driver    = "BUFx2_ASAP7_75t_L"

# scan_en is static in this mode and reaches the block through the top's
# buffer tree from a pin with the 420 ps budget.
[[timing.port]]
name      = "scan_en"
modes     = ["func"]
input_ns  = [0.0, 0.600]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.480]
load_ff   = 5.0

# The clock pin is driven by a buffer of the top's tree.
[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_L"

# Scan shift mode: the tester's budgets at 100 MHz, as at the top.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# ================================================================ goals

[[goal]]
figure = "period_ns"
max    = 1.0

# ================================================================ macros

[[macro]]
name = "fakeram7_256x256"

# ================================================================ scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are swapped in after the floorplan and stitched after global placement"

# ================================================================ power

# The block is tested where it stands, in the derivative's bench, and its
# power is that of pass 0 under the workload.
[power]
workload = "test=workload +period_ns=1.0"
