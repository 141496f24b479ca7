# Timing ECO on the routed database
set results $::env(FLOW_RESULTS)
set final $::env(FLOW_FINAL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set eco_script [file normalize [info script]]

# OpenRCX writes every wire of the database back in its own order, and this
# release of the detailed router reads a turn that ends on an extended point
# as one diagonal segment (DRT-1010 on nets that the ECO never touched). It
# also drops the router's patches. We therefore never extract in the session
# that routes. This script runs again as a second session, which only
# extracts, when ECO_EXTRACT names a database.
if {[info exists ::env(ECO_EXTRACT)]} {
    read_db $::env(ECO_EXTRACT)
    # cut resistances as sign-off counts them, in ohm
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
    exit
}

proc extract {database spef} {
    exec env ECO_EXTRACT=$database ECO_SPEF=$spef \
        openroad -no_init -threads [thread_count] -exit $::eco_script >@ stdout 2>@ stderr
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc report_slack {title violators} {
    puts $title
    puts [format "%-6s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set row {}
        foreach min_max {max min} {
            lappend row [sta::format_time [sta::worst_slack_scene $scene $min_max] 3]
            lappend row [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 3]
        }
        puts [format "%-6s %10s %10s %10s %10s" $corner {*}$row]
    }

    # The counts below crash unless a limit report has run first.
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $violators
    puts "slew, capacitance and fanout violations: [sta::max_slew_violation_count]\
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]"
}

# Each pin of a net with its cell's master and place, so that a net whose
# pins changed or moved can be told from one that kept its routing.
proc pins_of {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# both corners, as the flow loads them
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
define_corners slow fast
foreach lib [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib] {
    read_liberty -corner slow $lib
}
foreach lib [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib] {
    read_liberty -corner fast $lib
}
foreach memory $memories {
    read_liberty -corner slow $sram/${memory}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/${memory}_fast_1p32V_m55C.lib
}

read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $results/5_route.sdc
source $platform/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
extract $results/5_route.odb $final/eco_before.spef
report_slack "before the ECO" $final/eco_limits_before.rpt

# routing layers and capacity as in the flow
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source [file dirname $eco_script]/fastroute.tcl

# state before the repair
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] \
        [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [pins_of $net]
    }
}

# Only hold is repaired. With setup, slew and capacitance repair as well the
# ECO routed clean but lost 1.7 ns of setup, because the nets that the repair
# changes carry no parasitics in this session, so their wires look free to it.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0.05 -verbose

# Cells that the repair left alone are locked while the new and resized ones
# are legalized, so that no routed cell moves.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq $state} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# A net whose pins changed, moved or are new loses its old wire. That covers
# both nets around an inserted buffer, the merged net of a removed one and
# the nets of a resized or moved cell.
set reroute 0
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [pins_of $net]} {
        continue
    }
    incr reroute
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ECO: $reroute nets to route again, $destroyed of them had wires"

# The hold buffers land in the channels beside the macros, where the
# incremental global route reports a few overflowing edges. The detailed
# router clears them, and its own check decides.
global_route -end_incremental -allow_congestion
set drc_report $final/eco_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1

# Rerouted nets can break an antenna rule again (route-2: one hold buffer's
# input at a ratio of 204 against 200), so diodes go in and the router runs
# again, as in the flow's own routing step.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
    incr antenna_rounds
}

# router result
if {![file exists $drc_report]} {
    error "ECO: the detailed router wrote no report"
}
set channel [open $drc_report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
set routed [design_is_routed -verbose]
puts "ECO: $violations routing violations, all nets routed: $routed"
if {$violations || !$routed} {
    write_db $final/5_route-failed.odb
    error "ECO: routing is not clean, see $drc_report"
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $final/5_route.odb
write_sdc -no_timestamp $final/5_route.sdc

extract $final/5_route.odb $final/eco_after.spef
report_slack "after the ECO" $final/eco_limits_after.rpt
