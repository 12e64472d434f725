# ===========================================================================
# rmsc_p4_shift.sdc: scan shift constraints of the four-pass derivative
# ===========================================================================

# Times in ps, loads in fF.

# ================================================================ clocks

# The tester drives both clock pins at 100 MHz with aligned edges.
set shift_period 10000

create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name axil_clk -period $shift_period [get_ports axil_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk axil_clk}]

# ================================================================ test pins

# Only sign-off reads this file. The flow times the functional file with
# the test pins left switching, which gives the shift paths their hold
# repair, and nothing here cuts the chains, so they keep their hold checks.

# Shift mode: scan flops take SI
set_case_analysis 1 [get_ports scan_en]
# Shift mode: reset pins bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]

# ================================================================ on-chip variation

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The raw line macros have a typical view only, so they take twice the
# margin. The passes are timed by their views of each corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ================================================================ port environment

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers, so they
# are set after the clocks, the case analysis and the loads.
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]

# ================================================================ core domain (clk)

# In test_mode the reset pins drive the logic directly, so the tester
# times them like any other input.
set core_inputs [get_ports {
  rst_n
  s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast
  scan_en test_mode scan_in[*]
}]
set_input_delay {*}$clk_outside -max 3000 $core_inputs
set_input_delay {*}$clk_outside -min 0    $core_inputs

set core_outputs [get_ports {
  m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tlast
  scan_out[*]
}]
set_output_delay {*}$clk_outside -max 3000 $core_outputs
set_output_delay {*}$clk_outside -min 0    $core_outputs

# ================================================================ register file domain (axil_clk)

set axil_inputs [get_ports {
  axil_rst_n
  s_axil_awvalid s_axil_awaddr[*]
  s_axil_wvalid  s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready
  s_axil_arvalid s_axil_araddr[*]
  s_axil_rready
}]
set_input_delay {*}$axil_outside -max 3000 $axil_inputs
set_input_delay {*}$axil_outside -min 0    $axil_inputs

# Each reset synchronizer takes any arrival time, and in test_mode its
# output is bypassed, so the hold check from its pin into its first stage is
# cut as in the functional mode. Hold buffers there would sit on the wire
# that the functional mode bounds, behind a leaf that can be late.
set_false_path -hold -from [get_ports rst_n]      -to [get_cells u_reset_core.sample*]
set_false_path -hold -from [get_ports axil_rst_n] -to [get_cells u_reset_axil.sample*]

set axil_outputs [get_ports {
  s_axil_awready
  s_axil_wready
  s_axil_bvalid s_axil_bresp[*]
  s_axil_arready
  s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]
}]
set_output_delay {*}$axil_outside -max 3000 $axil_outputs
set_output_delay {*}$axil_outside -min 0    $axil_outputs
