# Wire load of every signal net as the flow estimates it, for comparison
# with extraction (estimate_spread.py)
# usage: FLOW_CHECK_DB=... FLOW_LIBS="..." FLOW_PARASITICS=placement|global_routing|guides
#        FLOW_GUIDES=route.guide FLOW_DUMP=out.tsv openroad -exit estimate_dump.tcl
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(ZAMORA_SDC)
source [file dirname [info script]]/rc.tcl

# With guides read from a file the estimate gives 3,088 of route-3's nets no
# wire at all, most of them long (GRT-0008), so the global routing estimate
# comes from a fresh global route in this session. The guides mode is kept
# to show that.
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source [file dirname [info script]]/fastroute.tcl
switch $::env(FLOW_PARASITICS) {
    global_routing {
        global_route
        estimate_parasitics -global_routing
    }
    guides {
        read_guides $::env(FLOW_GUIDES)
        estimate_parasitics -global_routing
    }
    default {
        estimate_parasitics -placement
    }
}

# one line a net: name, wire capacitance in fF, pins, half perimeter in um,
# guide boxes and their length in um on each layer
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set channel [open $::env(FLOW_DUMP) w]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
        continue
    }
    set box [$net getTermBBox]
    set layers {}
    foreach guide [$net getGuides] {
        set rect [$guide getBox]
        dict incr layers [[$guide getLayer] getName] [expr {max([$rect dx], [$rect dy]) / 1000}]
    }
    puts $channel [join [list [$net getName] \
        [format %.3f [expr {[$sta_net wire_capacitance $scene max] * 1e15}]] \
        [llength [$net getITerms]] \
        [format %.1f [expr {([$box dx] + [$box dy]) / 1000.0}]] \
        [llength [$net getGuides]] $layers] \t]
}
close $channel
