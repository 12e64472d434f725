# ===========================================================================
# insert.tcl: spare clusters and their ties in the routed layout
# ===========================================================================

source flow/corners.tcl
read_db $::env(SPARE_IN)/6_final.odb
set block [ord::get_db_block]
set plan $::env(SPARE_PLAN)

# ---------------------------------------------------------------- fill out
set file [open $plan/removed_fill.txt]
set removed [split [string trim [read $file]] "\n"]
close $file
foreach name $removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match FILLER_* $name]} {
        error "$name is not a fill cell of the database"
    }
    odb::dbInst_destroy $inst
}

# ---------------------------------------------------------------- spares
# DEF orientations of the rows, in the database's terms
set orients {N R0 FS MX S R180 FN MY}
set file [open $plan/spare_cells.tsv]
set cells [split [string trim [read $file]] "\n"]
close $file

foreach line $cells {
    lassign [split $line "\t"] name master_name x y orient cluster kind
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$kind eq "tie"} {
        set net [odb::dbNet_create $block spare_${cluster}_tie]
        $net setSigType SIGNAL
        [$inst findITerm L] connect $net
        dict set tie_nets $cluster $net
    }
}

# ---------------------------------------------------------------- ties
# Every input of a spare, the flop's clock too, hangs on its cluster's tie
# cell, so that a metal change can free it. Outputs stay open.
set tied 0
foreach line $cells {
    lassign [split $line "\t"] name master_name x y orient cluster kind
    if {$kind eq "tie"} continue
    set net [dict get $tie_nets $cluster]
    foreach iterm [[$block findInst $name] getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $net
            incr tied
        }
    }
}
global_connect
dict for {cluster net} $tie_nets {
    $net setDoNotTouch 1
}
foreach line $cells {
    [$block findInst [lindex [split $line "\t"] 0]] setDoNotTouch 1
}

# ---------------------------------------------------------------- refill
filler_placement -prefix spare_fill_ $::env(FILL_CELLS)
check_placement -verbose
puts "Spares: [llength $cells] cells with ties, $tied inputs tied, [llength $removed] fill cells removed"

set file [open $::env(FLOW_OUT)/route_nets.txt w]
puts $file [join [lsort [lmap net [dict values $tie_nets] {$net getName}]] "\n"]
close $file

write_db $::env(FLOW_OUT)/spare_placed.odb
write_def $::env(FLOW_OUT)/spare_placed.def
