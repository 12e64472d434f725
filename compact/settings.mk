# ===========================================================================
# settings.mk: flow settings of the compact derivative
# ===========================================================================
# The base's settings hold except for those below. The derivation of each
# value is in the specification, section 14.

include flow/settings.mk

# ---------------------------------------------------------------- clock
# The functional constraints' period variable: clk 1,000 ps, axil_clk
# 2,000 ps. Every stage reads it.
export RMSC_CLK_PERIOD_PS =  1000

# ---------------------------------------------------------------- outline
# The integrator's slot: a 1.4:1 die of at most 80,000 um2. The core is
# sized from the synthesized cell and macro area at 67%.
export CORE_UTILIZATION  =  67
export DIE_AREA_MAX      =  80000

# ---------------------------------------------------------------- macros
# The macro rows fill the core's width but for the channels, so the width
# that the base left at the ends goes to the channels.
export CHANNEL_RAW       =  15.12
export CHANNEL_PASS      =  22.14

# ---------------------------------------------------------------- pins
export PIN_ORDER         =  compact/pin_order.txt
export PIN_PITCH_SHORT   =  0.96
export PIN_MIN_TRACKS    =  2
export PIN_CORNER_AVOID  =  5
