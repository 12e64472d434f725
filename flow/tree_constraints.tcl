# ===========================================================================
# tree_constraints.tcl: func constraints read again behind the clock trees
# ===========================================================================
# The SDC sets its port delays from the mean arrival at the registers once
# ::clock_tree_built is set, so it is read after the parasitics are known.

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

source flow/open_inputs.tcl

# With test_mode free, each reset pin reaches every register of its domain
# through the synchronizer bypass. Those paths exist only in test, at the
# shift clock, so they get a second cycle like test_mode itself. The pin's
# delay now counts from the mean arrival, which the one-period bound from
# the SDC, taken without clock latency, does not allow for.
#
# The shift mode times the hold of the reset pins like that of any other
# input, which the functional SDC cuts, save into the synchronizers' first
# stages. The flow keeps those checks, so the bypass paths get their hold
# repair.
if {[info exists ::env(RMSC_TEST_PINS_FREE)] && $::env(RMSC_TEST_PINS_FREE)} {
    set clk_period [get_property [get_clocks clk] period]
    set_max_delay -ignore_clock_latency [expr {2.0 * $clk_period}] -from [get_ports rst_n]
    set_max_delay -ignore_clock_latency [expr {4.0 * $clk_period}] -from [get_ports axil_rst_n]
    unset_path_exceptions -hold -from [get_ports {rst_n axil_rst_n}]
    set_false_path -hold -from [get_ports rst_n]      -to [get_cells u_reset_core.sample*]
    set_false_path -hold -from [get_ports axil_rst_n] -to [get_cells u_reset_axil.sample*]
}
