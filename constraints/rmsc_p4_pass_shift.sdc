# ===========================================================================
# rmsc_p4_pass_shift.sdc: scan shift constraints of the hardened pass
# ===========================================================================

# Times in ps, loads in fF.

# ================================================================ clock

# The tester drives clk at 100 MHz.
set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ================================================================ test pin

# Only sign-off reads this file. Nothing here cuts the chains, so they keep
# their hold checks.

# Shift mode: scan flops take SI
set_case_analysis 1 [get_ports scan_en]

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

source /opt/signoff/sdc.tcl
set clk_inside [at_mean_arrival clk]

# ================================================================ tester budgets

set block_inputs [get_ports {
  reset scan_en scan_in[*]
  in_valid in_sos in_eol in_last_line in_virtual in_data[*] in_cfg[*]
}]
set_input_delay {*}$clk_inside -max 3000 $block_inputs
set_input_delay {*}$clk_inside -min 0    $block_inputs

set block_outputs [all_outputs]
set_output_delay {*}$clk_inside -max 3000 $block_outputs
set_output_delay {*}$clk_inside -min 0    $block_outputs
