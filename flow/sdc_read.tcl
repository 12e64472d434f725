# ===========================================================================
# sdc_read.tcl: one hand-off SDC read in a fresh timing session
# ===========================================================================
# Run in sta. The markers let the caller judge the messages of each part.

foreach lib $::env(READ_LIBS) {
    read_liberty $lib
}
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_TOP)
if {$::env(READ_SPEF) ne ""} {
    read_spef $::env(READ_SPEF)
}

puts "== constraints"
if {[catch {read_sdc $::env(READ_SDC)} message]} {
    puts "Error: $message"
}

puts "== setup"
check_setup -verbose -no_clock -no_input_delay -generated_clocks

puts "== timing"
puts [format "worst_slack %.3f %.3f" [worst_slack -max] [worst_slack -min]]
