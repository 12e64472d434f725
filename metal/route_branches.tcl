# ===========================================================================
# route_branches.tcl: new nets and branches of the metal change
# ===========================================================================
# Every wire of the layout is held as special wiring, which the router
# takes as fixed. A net without wiring is routed whole. A net whose kept
# wiring falls into parts, or that gains pins, is joined by a net of its
# loose pins and a block pin on a wire of each part, and only that net is
# routed. Its wiring is spliced into the layout afterwards.

source flow/corners.tcl
if {[info exists ::env(SCRATCH_HOOKS)]} {
    source $::env(SCRATCH_HOOKS)
} else {
    proc flow_scratch_start {} {}
}
flow_scratch_start
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach {layer ohms} $::env(CUT_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
source $::env(SET_RC_TCL)

# ---------------------------------------------------------------- plan
proc find_iterm {block spec} {
    lassign [split $spec "/"] inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $inst_name"
    }
    return $iterm
}

set file [open $::env(ROUTE_PLAN)]
set routed {}
set anchors [dict create]
while {[gets $file line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line "\t"] kind net_name routed_as pins ends
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "net $net_name is not in the layout"
    }
    if {$kind eq "route"} {
        if {[$net getWire] ne "NULL"} {
            error "net $net_name is to be routed whole but has wiring"
        }
        lappend routed $net_name
        continue
    }
    if {$kind ne "connect"} {
        error "unknown plan row: $line"
    }
    set branch [odb::dbNet_create $block $routed_as]
    $branch setSigType SIGNAL

    # Each kept part of the net is joined through a block pin laid on it
    set count 0
    foreach end $ends {
        if {![regexp {^(M\d):(-?\d+):(-?\d+):([HV])$} $end -> layer_name x y direction]} {
            error "unread anchor $end of net $net_name"
        }
        dict lappend anchors $net_name [list $layer_name $x $y $direction]
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set half [expr {[$layer getWidth] / 2}]
        set along [expr {$::env(ANCHOR_LENGTH) / 2}]
        set bterm [odb::dbBTerm_create $branch ${routed_as}_part[incr count]]
        $bterm setIoType INPUT
        set bpin [odb::dbBPin_create $bterm]
        if {$direction eq "H"} {
            odb::dbBox_create $bpin $layer [expr {$x - $along}] [expr {$y - $half}] \
                [expr {$x + $along}] [expr {$y + $half}]
        } else {
            odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $along}] \
                [expr {$x + $half}] [expr {$y + $along}]
        }
        $bpin setPlacementStatus PLACED
    }
    foreach spec $pins {
        set iterm [find_iterm $block $spec]
        if {[[$iterm getNet] getName] ne $net_name} {
            error "$spec is not on net $net_name"
        }
        $iterm disconnect
        $iterm connect $branch
    }
    lappend routed $routed_as
}
close $file

# ---------------------------------------------------------------- hold
# A gap is cut into the held wire under each branch's block pin, and the
# parent keeps its pins, so the router sees no short between the branch and
# its parent. The gap exists only in this session.
proc hold_box {swire layer box anchors} {
    set half [expr {$::env(ANCHOR_GAP) / 2}]
    foreach anchor $anchors {
        lassign $anchor anchor_layer x y direction
        if {$anchor_layer ne [$layer getName] || [$box xMin] > $x || [$box xMax] < $x
            || [$box yMin] > $y || [$box yMax] < $y} continue
        if {$direction eq "H"} {
            odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [expr {$x - $half}] [$box yMax] NONE
            odb::dbSBox_create $swire $layer [expr {$x + $half}] [$box yMin] [$box xMax] [$box yMax] NONE
        } else {
            odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [expr {$y - $half}] NONE
            odb::dbSBox_create $swire $layer [$box xMin] [expr {$y + $half}] [$box xMax] [$box yMax] NONE
        }
        return 1
    }
    odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    return 0
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set handed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $routed} continue
    set ends {}
    if {[dict exists $anchors [$net getName]]} {
        set ends [dict get $anchors [$net getName]]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                incr handed [hold_box $swire [$shape getTechLayer] [$shape getBox] $ends]
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
set wanted 0
dict for {name ends} $anchors {
    incr wanted [llength $ends]
}
if {$handed != $wanted} {
    error "$handed gaps cut for $wanted block pins on kept wiring"
}
puts "Held $held nets as special wiring, routing [llength $routed] nets, with $wanted block pins on kept wiring"

# ---------------------------------------------------------------- route
set_routing_layers -signal $::env(ROUTE_LAYERS)
global_route -verbose
detailed_route \
    -output_drc $::env(FLOW_REPORTS)/route_branches_drc.rpt \
    -droute_time_limit 600 \
    -verbose 1

write_def $::env(FLOW_OUT)/branches_routed.def
