# ===========================================================================
# scan_swap.tcl: functional flops to scan flops of the same polarity
# ===========================================================================
# Every flop but the reset synchronizers becomes the kit's scan twin, with
# SE on scan_en. SI stays open until the chains are stitched by place.

set scan_map $::env(SCAN_MAP)
set scan_en [$block findBTerm scan_en]
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en connect $scan_en_net
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_map $master]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
            flow_fail "flop [$inst getName] of $master has no scan twin"
        }
        continue
    }
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $plain]} {
            set excluded 1
        }
    }
    if {$excluded} {
        lappend kept $plain
        continue
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_map $master]] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_en_net
    incr swapped
}
global_connect
puts "Scan: $swapped flops swapped, [llength $kept] kept out of scan"
foreach name $kept {
    puts "  kept $name"
}
