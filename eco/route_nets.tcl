# ===========================================================================
# route_nets.tcl: changed nets routed with every other wire held
# ===========================================================================
# The router moves neighbouring wires and clock trunks when it routes into
# a routed block. In this scratch session every other signal net becomes
# special wiring, which the router takes as fixed, and only the nets named
# in ROUTE_NET_FILE lose their wires and are routed again. Their wiring is
# spliced into the layout afterwards, so nothing else of this session is
# kept.

source flow/corners.tcl
flow_stage_start route
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]
set file [open $::env(ROUTE_NET_FILE)]
set names [split [string trim [read $file]] "\n"]
close $file
foreach name $names {
    if {[$block findNet $name] eq "NULL"} {
        error "net $name is not in the layout"
    }
}

# Parasitics as the route stage sets them, though nothing here is timed
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach {layer ohms} $::env(CUT_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
source $::env(SET_RC_TCL)

# ---------------------------------------------------------------- hold
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set routed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getName] in $names} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend routed [$net getName]
        continue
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
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "Held $held nets as special wiring, routing [llength $routed] nets"

# ---------------------------------------------------------------- route
set_routing_layers -signal $::env(ROUTE_LAYERS)
global_route -verbose
detailed_route \
    -output_drc $::env(FLOW_REPORTS)/route_nets_drc.rpt \
    -droute_time_limit 600 \
    -verbose 1

write_def $::env(FLOW_OUT)/nets_routed.def
