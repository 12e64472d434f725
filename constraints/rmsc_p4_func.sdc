# ===========================================================================
# rmsc_p4_func.sdc: functional constraints of the four-pass derivative
# ===========================================================================

# Times in ps, loads in fF.

# ================================================================ clocks

set clk_period 1000

create_clock -name clk -period $clk_period \
  -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]

# axil_clk is clk divided by 2 outside the block, with aligned rising edges.
# It is created on its own port at exactly twice the period and the same
# origin, so the edges line up and a register file to shadow path gets one
# clk period. The two clocks are timed together, never grouped apart.
create_clock -name axil_clk -period [expr {2.0 * $clk_period}] \
  -waveform [list 0 $clk_period] [get_ports axil_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk axil_clk}]

# ================================================================ test pins

# Sign-off reads this file as it stands. The flow reads it with
# RMSC_TEST_PINS_FREE=1, which leaves scan_en and test_mode switching, so
# that the scan shift paths also get hold repair in the functional run.
if {![info exists ::env(RMSC_TEST_PINS_FREE)] || !$::env(RMSC_TEST_PINS_FREE)} {
  # Functional mode: scan flops take D, not SI
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: resets come through their synchronizers
  set_case_analysis 0 [get_ports test_mode]
} else {
  # test_mode is a static strap, so its paths take a second cycle of setup
  set_multicycle_path 2 -setup -from [get_ports test_mode]
  set_multicycle_path 1 -hold  -from [get_ports test_mode]
}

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

# ================================================================ pixel input (clk)

set pixel_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast}]
set_input_delay {*}$clk_outside -max 420 $pixel_inputs
set_input_delay {*}$clk_outside -min 0   $pixel_inputs

# ================================================================ pixel output (clk)

set pixel_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tlast}]
set_output_delay {*}$clk_outside -max 480 $pixel_outputs
set_output_delay {*}$clk_outside -min 0   $pixel_outputs

# ================================================================ AXI4-Lite (axil_clk)

set axil_inputs [get_ports {
  s_axil_awvalid s_axil_awaddr[*]
  s_axil_wvalid  s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready
  s_axil_arvalid s_axil_araddr[*]
  s_axil_rready
}]
set_input_delay {*}$axil_outside -max 950 $axil_inputs
set_input_delay {*}$axil_outside -min 0   $axil_inputs

set axil_outputs [get_ports {
  s_axil_awready
  s_axil_wready
  s_axil_bvalid s_axil_bresp[*]
  s_axil_arready
  s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]
}]
set_output_delay {*}$axil_outside -max 950 $axil_outputs
set_output_delay {*}$axil_outside -min 0   $axil_outputs

# ================================================================ scan and test

# scan_en and test_mode are static in this mode and only the flow lets
# them switch. They are timed against axil_clk, whose edges are also clk
# edges, which gives them one clk period into the core and two into the
# register file.
set test_pins [get_ports {scan_en test_mode}]
set_input_delay {*}$axil_outside -max 420 $test_pins
set_input_delay {*}$axil_outside -min 0   $test_pins

set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -max 420 $scan_inputs
set_input_delay {*}$clk_outside -min 0   $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -max 480 $scan_outputs
set_output_delay {*}$clk_outside -min 0   $scan_outputs

# ================================================================ resets

# Each reset pin is asynchronous and reaches only the first flop of its own
# two-flop synchronizer. The input delay gives that flop a launching clock,
# so that no endpoint is left unconstrained. The maximum delay then bounds
# the path to one period of the sampling clock, and the hold check is cut,
# because the synchronizer takes any arrival time.
set_input_delay {*}$clk_outside -max 420 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0   [get_ports rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# axil_rst_n alike, on axil_clk
set_input_delay {*}$axil_outside -max 420 [get_ports axil_rst_n]
set_input_delay {*}$axil_outside -min 0   [get_ports axil_rst_n]
set_max_delay -ignore_clock_latency [expr {2.0 * $clk_period}] -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]
