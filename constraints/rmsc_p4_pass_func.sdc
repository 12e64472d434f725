# ===========================================================================
# rmsc_p4_pass_func.sdc: functional constraints of the hardened pass
# ===========================================================================

# Times in ps, loads in fF.

# ================================================================ clock

set clk_period 1000

create_clock -name clk -period $clk_period \
  -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ================================================================ test pin

# Sign-off reads this file as it stands. The flow and the timing views read
# it with RMSC_SCAN_EN_FREE=1, which leaves scan_en switching, so that the
# shift paths get hold repair and the views keep the scan_in arcs.
if {![info exists ::env(RMSC_SCAN_EN_FREE)] || !$::env(RMSC_SCAN_EN_FREE)} {
  # Functional mode: scan flops take D, not SI
  set_case_analysis 0 [get_ports scan_en]
}

# ================================================================ on-chip variation

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macro has a typical view only, so it takes twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# ================================================================ port environment

# Every input is driven by a buffer of the top or of the pass beside it.
# The timing views are written without driving cells, which a model would
# count into every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers, so they
# are set after the clock, the case analysis and the loads.
source /opt/signoff/sdc.tcl
set clk_inside [at_mean_arrival clk]

# ================================================================ stream input

# The launching register is the previous block's output register, clocked
# at the same mean arrival. The maximum covers its clock-to-output, which
# the output budget below holds to 170 ps, and the wire across the gap
# between the blocks. The minimum of 0 ps stands below their least delay
# of about 15 ps, which leaves that much hold margin for the launching
# block's clock tree, whose variation this run does not see.
set stream_inputs [get_ports {
  in_valid in_sos in_eol in_last_line in_virtual in_data[*] in_cfg[*]
}]
set_input_delay {*}$clk_inside -max 200 $stream_inputs
set_input_delay {*}$clk_inside -min 0   $stream_inputs

# ================================================================ stream output

# The next block's input logic takes 800 ps of the period, which leaves
# the output register and its wire to the pin 170 ps after uncertainty.
set stream_outputs [get_ports {
  out_valid out_sos out_eol out_last_line out_virtual out_data[*] out_cfg[*]
}]
set_output_delay {*}$clk_inside -max 800 $stream_outputs
set_output_delay {*}$clk_inside -min 0   $stream_outputs

# ================================================================ reset

# The core reset leaves the top's synchronizer stage and runs along the
# south channel to one register beside the pin, so the wire takes most of
# the period.
set_input_delay {*}$clk_inside -max 700 [get_ports reset]
set_input_delay {*}$clk_inside -min 0   [get_ports reset]

# ================================================================ scan

# scan_en is static in this mode. It comes from the top's pin, with its
# 420 ps budget, through the top's buffer tree.
set_input_delay {*}$clk_inside -max 600 [get_ports scan_en]
set_input_delay {*}$clk_inside -min 0   [get_ports scan_en]

set_input_delay {*}$clk_inside -max 420 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_inside -min 0   [get_ports {scan_in[*]}]

set_output_delay {*}$clk_inside -max 480 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_inside -min 0   [get_ports {scan_out[*]}]
