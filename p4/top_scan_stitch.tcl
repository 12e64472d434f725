# ===========================================================================
# top_scan_stitch.tcl: the top's flops stitched into the passes' chains
# ===========================================================================
# Chain i runs from scan_in[i] through the four passes, as the RTL joins
# them, and from scan_out[i] of pass 3 through a strip of the east end's
# flops and then a strip of the west end's flops to scan_out[i], south-west.
# The passes' chain inputs so keep their RTL drivers, which the
# equivalence check compares. Within a strip the AXI4-Lite flops come
# last, so a chain changes clock once, between two edges that the shift
# mode times together.

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc net_of_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# ---------------------------------------------------------------- passes
set passes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rmsc_p4_pass"} continue
    regexp {^g_pass\[([0-9]+)\]\.u_pass$} [string map {\\ {}} [$inst getName]] -> index
    dict set passes $index $inst
}
lassign [[dict get $passes 0] getLocation] first_x
lassign [[dict get $passes 3] getLocation] last_x
set middle [expr {($first_x + $last_x) / 2}]

# ---------------------------------------------------------------- strips
# {end {strip {domain flops}}}: flops west or east of the passes' middle,
# cut into one strip a chain by x.
set ends {west {} east {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set domain [clock_port [$inst findITerm CLK]]
    if {$domain eq ""} {
        flow_fail "scan flop [$inst getName] has no clock from a port"
    }
    lassign [$inst getLocation] x y
    dict lappend ends [expr {$x < $middle ? "west" : "east"}] [list $x $y $domain $inst]
}

proc strip_order {members} {
    # Up the west half of the strip and down its east half
    set members [lsort -integer -index 0 $members]
    set half [expr {[llength $members] / 2}]
    set up [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    lmap member [concat $up $down] {lindex $member 3}
}

set orders {}
dict for {end members} $ends {
    set members [lsort -integer -index 0 $members]
    set size [expr {double([llength $members]) / $::chain_count}]
    for {set strip 0} {$strip < $::chain_count} {incr strip} {
        set part [lrange $members [expr {round($strip * $size)}] [expr {round(($strip + 1) * $size) - 1}]]
        set axil [lsearch -all -inline -index 2 $part axil_clk]
        set core [lsearch -all -inline -not -index 2 $part axil_clk]
        dict set orders $end $strip [concat [strip_order $core] [strip_order $axil]]
    }
}

# The strips go to the chains in the order of their pins along the edge:
# the east strips by pass 3's chain outputs, the west strips by the ports.
proc pins_by_x {inst_or_port names} {
    set places {}
    foreach name $names {
        if {$inst_or_port eq "port"} {
            set box [[[ord::get_db_block] findBTerm $name] getBBox]
        } else {
            set box [[$inst_or_port findITerm $name] getBBox]
        }
        lappend places [list $name [$box xMin]]
    }
    lmap place [lsort -integer -index 1 $places] {lindex $place 0}
}
set indices {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend indices $index
}
set east_chains [lmap name [pins_by_x [dict get $passes 3] [lmap index $indices {set _ "scan_out\[$index\]"}]] {
    regexp {\[([0-9]+)\]} $name -> index; set index}]
set west_chains [lmap name [pins_by_x port [lmap index $indices {set _ "scan_out\[$index\]"}]] {
    regexp {\[([0-9]+)\]} $name -> index; set index}]
set west_strip {}
foreach index $west_chains strip $indices {
    dict set west_strip $index $strip
}

# ---------------------------------------------------------------- stitching
set lengths {}
foreach index $east_chains east $indices {
    set west [dict get $west_strip $index]
    set pass_out [[dict get $passes 3] findITerm "scan_out\[$index\]"]
    set port_net [net_of_port "scan_out\[$index\]"]
    set net [$pass_out getNet]
    $pass_out disconnect
    # Buffers that placement put between the pass's pin and the port's own
    # buffer go, since the chain's end now feeds that buffer.
    while {$net ne "NULL" && $net ne $port_net} {
        set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        set load_inst [[lindex $loads 0] getInst]
        set outputs [lmap pin [$load_inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
        if {[llength $loads] != 1 || [llength $outputs] != 1 || [llength [$net getBTerms]]} {
            flow_fail "scan_out\[$index\] of pass 3 reaches its port through more than buffers"
        }
        set next [[lindex $outputs 0] getNet]
        if {$next eq $port_net} break
        odb::dbInst_destroy $load_inst
        odb::dbNet_destroy $net
        set net $next
    }
    set previous [odb::dbNet_create $block "pass_scan_out_$index"]
    $pass_out connect $previous
    set order [concat [dict get $orders east $east] [dict get $orders west $west]]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }
    # The port keeps its buffer, fed by the chain's end; without one, a
    # buffer by the last flop drives the wire to the port.
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL"} {
        set inputs [lmap pin [[$driver getInst] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[llength $inputs] != 1} {
            flow_fail "scan_out\[$index\] is driven by [[$driver getInst] getName], which is no buffer"
        }
        set old [[lindex $inputs 0] getNet]
        [lindex $inputs 0] disconnect
        [lindex $inputs 0] connect $previous
        if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    } else {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_${index}_buffer"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        set last [lindex $order end]
        if {$last ne ""} {
            lassign [$last getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
    }
    dict set lengths $index east [llength [dict get $orders east $east]]
    dict set lengths $index west [llength [dict get $orders west $west]]
}
global_connect

set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]
puts $report [format "%-6s %9s %9s" chain east_flops west_flops]
foreach index $indices {
    puts $report [format "%-6d %9d %9d" $index [dict get $lengths $index east] [dict get $lengths $index west]]
}
close $report
puts "Scan: $chain_count chains through the four passes, [llength [dict get $ends west]] west and [llength [dict get $ends east]] east flops"
