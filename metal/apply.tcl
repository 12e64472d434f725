# ===========================================================================
# apply.tcl: metal-only patch wired onto the spare cells
# ===========================================================================
# Every edit moves one pin to another net. No cell is added, moved or
# resized, so only wiring changes.

source flow/corners.tcl
read_db $::env(METAL_IN)/6_final.odb
set block [ord::get_db_block]

# ---------------------------------------------------------------- edits
set file [open $::env(METAL_PATCH)]
set edits 0
set changed {}
while {[gets $file line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line "\t"] action inst_name pin net_name
    if {$action ne "connect"} {
        error "unknown edit: $line"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $inst_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }

    # The spares and their tie nets are dont_touch, which bars any edit
    set old [$iterm getNet]
    set nets [list $net]
    if {$old ne "NULL"} {
        lappend nets $old
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach edited $nets {
        dict set changed [$edited getName] [$edited isDoNotTouch]
        $edited setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $touch
    incr edits
}
close $file
dict for {name touch} $changed {
    [$block findNet $name] setDoNotTouch $touch
}
puts "Patch: $edits pins moved, [dict size $changed] nets changed"

set file [open $::env(FLOW_OUT)/route_nets.txt w]
puts $file [join [lsort [dict keys $changed]] "\n"]
close $file
write_def $::env(FLOW_OUT)/metal_edited.def
