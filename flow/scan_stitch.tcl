# ===========================================================================
# scan_stitch.tcl: scan chains stitched by place, one clock domain each
# ===========================================================================
# Each chain walks a vertical strip of its domain's flops up the west half
# and down the east half, so that it starts and ends near its ports on the
# south edge.

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# ---------------------------------------------------------------- domains
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set domain [clock_port [$inst findITerm CLK]]
    if {$domain eq ""} {
        flow_fail "scan flop [$inst getName] has no clock from a port"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $x $y $inst]
}

set total 0
dict for {domain members} $flops {
    incr total [llength $members]
}
set share {}
dict for {domain members} $flops {
    dict set share $domain [expr {max(1, round(double($chain_count) * [llength $members] / $total))}]
}
# Rounding can miss the count by one or two: the largest domain absorbs it.
set largest ""
dict for {domain members} $flops {
    if {$largest eq "" || [llength $members] > [llength [dict get $flops $largest]]} {
        set largest $domain
    }
}
dict set share $largest [expr {[dict get $share $largest] + $chain_count - [tcl::mathop::+ {*}[dict values $share]]}]

# ---------------------------------------------------------------- chains
set chains {}
dict for {domain members} $flops {
    set strips [dict get $share $domain]
    set members [lsort -integer -index 0 $members]
    set size [expr {double([llength $members]) / $strips}]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $members [expr {round($strip * $size)}] [expr {round(($strip + 1) * $size) - 1}]]
        set half [expr {[llength $part] / 2}]
        set up [lsort -integer -index 1 [lrange $part 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $part $half end]]
        set order [lmap member [concat $up $down] {lindex $member 2}]
        set centre [lindex [lindex $part $half] 0]
        lappend chains [list $centre $domain $order]
    }
}
set chains [lsort -integer -index 0 $chains]

proc port_x {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [$box xMin]
}

set scan_ins {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend scan_ins [list $index [port_x "scan_in\[$index\]"]]
}
set scan_ins [lsort -integer -index 1 $scan_ins]

# ---------------------------------------------------------------- stitching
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

# The RTL ties every scan output low through a port buffer. That buffer
# is kept and fed by the chain's last flop; the tie cell goes once unread.
proc drive_scan_out {name source_net} {
    set net [net_of_port $name]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inputs {}
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] == 1} {
            set old [[lindex $inputs 0] getNet]
            [lindex $inputs 0] disconnect
            [lindex $inputs 0] connect $source_net
            if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
                set tie [[lindex [$old getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old
            }
            return
        }
        $driver disconnect
    }
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "${name}_buffer"]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
}

set lines {}
set rank 0
foreach chain $chains {
    lassign $chain centre domain order
    set index [lindex [lindex $scan_ins $rank] 0]
    incr rank
    set previous [net_of_port "scan_in\[$index\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }
    drive_scan_out "scan_out\[$index\]" $previous
    # The port buffer stands by the last flop, so that the flop does not
    # drive the long wire to the port beside its functional loads.
    set last [lindex $order end]
    lassign [$last getLocation] x y
    set buffer [[[[$block findBTerm "scan_out\[$index\]"] getNet] getFirstOutput] getInst]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern [string map {\\ {}} [$last getName]]]} {
            flow_fail "chain $index ends on the synchronizer [$last getName]"
        }
    }
    lappend lines [list $index [format "%-6d %-9s %6d  %-44s %s" $index $domain [llength $order] \
        [string map {\\ {}} [[lindex $order 0] getName]] [string map {\\ {}} [$last getName]]]]
}
set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]
puts $report [format "%-6s %-9s %6s  %-44s %s" chain domain flops first last]
foreach line [lsort -integer -index 0 $lines] {
    puts $report [lindex $line 1]
}
close $report
global_connect
puts "Scan: [llength $chains] chains stitched over [dict size $flops] clock domains"
