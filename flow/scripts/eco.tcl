# Timing ECO on the routed database
set results $::env(FLOW_RESULTS)
set final $::env(FLOW_FINAL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set eco_script [file normalize [info script]]
set constraints [file normalize [file dirname $eco_script]/../constraints]

# OpenRCX writes every wire of the database back in its own order, and this
# release of the detailed router reads a turn that ends on an extended point
# as one diagonal segment (DRT-1010 on nets that the ECO never touched). It
# also drops the router's patches. We therefore never extract in the session
# that routes. This script runs again as a session that only extracts when
# ECO_EXTRACT names a database.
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

# Sign-off scales the extracted capacitance by 1.12 at the slow corner and
# by 0.88 at the fast one (its SPEF's C_UNIT), so each corner gets its own
# copy of the extraction with that unit.
proc extract {database spef} {
    exec env ECO_EXTRACT=$database ECO_SPEF=$spef \
        openroad -no_init -threads [thread_count] -exit $::eco_script >@ stdout 2>@ stderr
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set in [open $spef]
        set out [open [file rootname $spef]_$corner.spef w]
        while {[gets $in line] >= 0} {
            if {[string match {\*C_UNIT *} $line]} {
                puts $out "*C_UNIT $scale PF"
                break
            }
            puts $out $line
        }
        fcopy $in $out
        close $in
        close $out
    }
}

# Each pass of repair and routing runs in a session of its own, on the
# database and extraction of the pass before, because a scene's parasitics
# are not replaced by a second read_spef. The first session only drives the
# passes and the extractions. ECO_PASSES sets their number (the flow gives 3),
# and each pass routes again (about 25 minutes on 8 threads for route-6).
if {![info exists ::env(ECO_PASS)]} {
    set passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 1}]
    file mkdir $final/eco
    # ECO_START names another routed database to begin from (the fix stage
    # begins from the ECO stage's result).
    set database [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$results/5_route.odb"}]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        extract $database $final/eco/pass$pass.spef
        exec env ECO_PASS=$pass ECO_DB=$database ECO_SPEF=$final/eco/pass$pass \
            ECO_OUT=$final/eco/pass$pass.odb \
            openroad -no_init -threads [thread_count] -exit $eco_script >@ stdout 2>@ stderr
        set database $final/eco/pass$pass.odb
    }
    extract $database $final/eco/after.spef
    exec env ECO_PASS=after ECO_DB=$database ECO_SPEF=$final/eco/after \
        openroad -no_init -threads [thread_count] -exit $eco_script >@ stdout 2>@ stderr
    file copy -force $database $final/5_route.odb
    file copy -force $results/5_route.sdc $final/5_route.sdc
    exit
}

# corner libraries
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set libs(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set libs(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach memory $memories {
    lappend libs(slow) $sram/${memory}_slow_1p08V_125C.lib
    lappend libs(fast) $sram/${memory}_fast_1p32V_m55C.lib
}
foreach corner {slow fast} {
    foreach lib $libs($corner) {
        read_liberty $lib
    }
}

# functional and shift modes, each at both corners
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc -mode func $constraints/func.sdc
read_sdc -mode shift $constraints/shift.sdc
foreach corner {slow fast} {
    read_spef -name $corner $::env(ECO_SPEF)_$corner.spef
}
set scenes {}
foreach mode {func shift} {
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $libs($corner) -spef $corner
        lappend scenes ${mode}_$corner
    }
}
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# With both corners in one session the forwarded clock mixes their
# latencies, and the egress outputs read 2.8 ns short of hold at fast and
# eg_clk 4.2 ns short of setup, where sign-off, one corner at a time, passes
# them. They are left out of this session's functional mode. Exceptions go
# to the mode of the command scene, which set_mode does not change here.
sta::set_cmd_scene [sta::find_scene func_slow]
set_false_path -to [get_ports {eg_data[*] eg_soc eg_enb_n[*] eg_clk}]

proc report_slack {title violators} {
    puts $title
    puts [format "%-11s %10s %10s %10s %10s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach name $::scenes {
        set scene [sta::find_scene $name]
        set row {}
        foreach min_max {max min} {
            lappend row [sta::format_time [sta::worst_slack_scene $scene $min_max] 3]
            lappend row [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 3]
        }
        puts [format "%-11s %10s %10s %10s %10s" $name {*}$row]
    }

    # The counts below crash unless a limit report has run first.
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $violators
    puts "slew, capacitance and fanout violations: [sta::max_slew_violation_count]\
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]"
}

if {$::env(ECO_PASS) eq "after"} {
    report_slack "after the ECO" $final/eco_limits_after.rpt
    report_checks -path_delay max -scenes func_slow -group_path_count 20 -format end
    report_checks -path_delay max -scenes func_slow -fields {fanout cap slew} -digits 3
    exit
}
report_checks -path_delay max -scenes func_slow -group_path_count 10 -format end
set pass $::env(ECO_PASS)
if {$pass == 1} {
    report_slack "before the ECO" $final/eco_limits_before.rpt
} else {
    report_slack "before pass $pass" $final/eco/limits_pass$pass.rpt
}

# routing layers and capacity as in the flow
source [file dirname $eco_script]/rc.tcl
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source [file dirname $eco_script]/fastroute.tcl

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

# repair
# The routing stage's decap cells (decap.tcl) are spacers to the database, so
# remove_fillers takes them out with the fill, and before this release the
# ECO's result had no decap at all. They go back into the sites left free
# once the new cells are legal, ahead of the detailed route.
remove_fillers
foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} {
        dict unset cells_before $name
    }
}
global_route -start_incremental

# Every net keeps its extracted load, and a net that the repair changes is
# estimated from its placement with the calibrated layer values. Without a
# source the changed nets carried no wire at all, and a setup repair on
# route-1 lost 1.7 ns by trusting them. The incremental global route sets
# its own source, which fails on the routed nets (GRT-0703), so this comes
# after it.
est::set_parasitics_src placement
if {$pass == 1 && ![info exists ::env(ECO_START)]} {
    source [file dirname $eco_script]/eco_in_clav.tcl
}
# ECO_EDITS names a script of netlist edits that run ahead of the first
# pass's repair (the fix stage's eco_fix.tcl). The later passes repair the
# edited nets again on their routed loads.
if {$pass == 1 && [info exists ::env(ECO_EDITS)]} {
    source $::env(ECO_EDITS)
}
source [file dirname $eco_script]/eco_macro_clock.tcl
eco_macro_clock_trim
# ECO_DESIGN_MARGIN (percent) makes the repair aim inside the slew and load
# limits; the fix stage gives 10, so that a net repaired on its routed load
# keeps room once the pass routes its neighbours again.
set design_margin [expr {[info exists ::env(ECO_DESIGN_MARGIN)] ? $::env(ECO_DESIGN_MARGIN) : 0}]
repair_design -verbose -slew_margin $design_margin -cap_margin $design_margin

# drivers still over a limit
# repair_design left a few drivers whose routed load breaks a limit by a little
# (route-6: an inv_1 on a link macro's A_WEN and A_BM[0] at 0.80 ns against
# 0.60, and two cells at 308 fF against 300). Each such driver takes the next
# size of its cell, which drives the same routed net harder and is allowed a
# larger load. The pads' outside pins face the board and are left out.
# A driver may take up to three steps, one for each round.
set upsized {}
for {set round 1} {$round <= 3} {incr round} {
    set stepped {}
    report_check_types -max_slew -max_capacitance -violators > $final/eco/limits_pass${pass}_design$round.rpt
    set channel [open $final/eco/limits_pass${pass}_design$round.rpt]
    foreach line [split [read $channel] "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        if {[string match pad_*/pad $pin_name]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} [file dirname $pin_name]]/[file tail $pin_name]]
        }
        if {$pin eq ""} {
            puts "ECO pass $pass: no pin $pin_name"
            continue
        }
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$driver eq ""} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {[dict exists $stepped [$inst getName]] ||
            ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [[$inst getMaster] getName] -> family size]} {
            continue
        }
        set larger {}
        foreach candidate {2 4 8 16} {
            if {$candidate > $size && [[ord::get_db] findMaster ${family}_$candidate] ne "NULL"} {
                set larger ${family}_$candidate
                break
            }
        }
        if {$larger ne ""} {
            replace_cell [$inst getName] $larger
            dict set upsized [$inst getName] $larger
            dict set stepped [$inst getName] $larger
        }
    }
    close $channel
    puts "ECO pass $pass, round $round: [dict size $stepped] drivers over a slew or load limit a size up: $stepped"
    if {![dict size $stepped]} {
        break
    }
}
# A removed buffer merges the global routes of its two nets, and this
# session has no global routes for the nets that were routed before
# (GRT-0703), so buffers stay.
# Setup repair (ECO_SETUP=1, the flow's default) mostly upsizes cells on
# routed nets, whose loads the extraction gives. On route-3's database it
# gained nothing that survived routing, where the misses were long-wire
# paths that it rebuffered on estimates (trials eco-6 and eco-7).
# ECO_SETUP_MARGIN (ns, 0.05 unless given) is the slack that it aims for.
if {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP)} {
    set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
}
# The hold repair keeps 0.2 ns of setup slack on the estimate. Without it,
# route-6's first ECO pass put hold delay on the payload macros' A_DIN paths
# that read +0.05 ns of setup on the estimate and -0.23 ns once routed.
repair_timing -hold -hold_margin 0.05 -setup_margin 0.2 -verbose
report_slack "pass $pass, repaired on the estimates" $final/eco/limits_pass${pass}_repaired.rpt
# the repaired netlist before legalization, for a look at where new cells went
write_db $final/eco/pass${pass}_repaired.odb
set core [$block getCoreArea]
set outside 0
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        lassign [$inst getLocation] x y
        if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
            incr outside
            puts "ECO pass $pass: [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] is outside the core"
        }
    }
}
puts "ECO pass $pass: $outside new cells outside the core"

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
# Should a new cell still find no site, legalization is tried again with the
# routed cells near a new or resized cell left free, within 10, 30 and then
# 60 um (by bins of that size, so up to twice as far). Their nets are routed
# again below, since their pins moved. The
# channels between the payload macros are packed to about 100% of their rows
# (route-4), and hold buffers at the macros' pins found no site there with
# every routed cell locked (29 of them) or with those within 10 um free (5);
# with 30 um, route-4's trial freed 28,441 cells and 2,733 nets.
if {[catch {detailed_placement} message]} {
    puts "ECO pass $pass: legalization failed with every routed cell locked ($message)"
    set changed_boxes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] ||
            [lindex [dict get $cells_before $name] 2] ne [[$inst getMaster] getName]} {
            lappend changed_boxes [$inst getLocation]
        }
    }
    # Each try frees the locked cells within a wider reach of a changed one.
    # The cells near one another are found through bins of the reach's size.
    set placed 0
    foreach microns {10 30 60} {
        set reach [ord::microns_to_dbu $microns]
        set bins {}
        foreach box $changed_boxes {
            dict set bins [expr {[lindex $box 0] / $reach}],[expr {[lindex $box 1] / $reach}] 1
        }
        set still_locked {}
        set freed 0
        foreach inst $locked {
            lassign [$inst getLocation] x y
            set bin_x [expr {$x / $reach}]
            set bin_y [expr {$y / $reach}]
            set near 0
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    if {[dict exists $bins [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]]} {
                        set near 1
                    }
                }
            }
            if {$near} {
                $inst setPlacementStatus PLACED
                incr freed
            } else {
                lappend still_locked $inst
            }
        }
        set locked $still_locked
        puts "ECO pass $pass: $freed more routed cells within $microns um of [llength $changed_boxes] new or resized cells left free"
        if {![catch {detailed_placement} message]} {
            set placed 1
            break
        }
        puts "ECO pass $pass: legalization failed again ($message)"
    }
    if {!$placed} {
        error "ECO: legalization failed with the routed cells within 60 um left free"
    }
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# decap back into the free sites, as in the routing stage
analyze_power_grid -net VDD -source_type STRAPS
insert_decap -target_cap 200 -cells {sg13g2_decap_8 0.029 sg13g2_decap_4 0.015}
global_connect

# A net whose pins changed, moved or are new loses its old wire. That covers
# both nets around an inserted buffer, the merged net of a removed one and
# the nets of a resized or moved cell.
set reroute 0
set destroyed 0
set unloaded 0
set ndr_cleared 0
set scene [sta::find_scene func_slow]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [pins_of $net]} {
        continue
    }
    incr reroute
    set box [$net getTermBBox]
    set sta_net [sta::find_net $name]
    if {$sta_net ne "NULL" && [$box dx] + [$box dy] > 20000 &&
        [$sta_net wire_capacitance $scene max] == 0.0} {
        incr unloaded
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
    # A rerouted net goes without the tree's wide spacing rule, since the
    # incremental global route otherwise drops such rules one net at a time
    # round the ingress FIFO and routes again after each (GRT-0273), a loop
    # that stopped route-4's first ECO trial.
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_cleared
    }
}
puts "ECO pass $pass: $reroute nets to route again, $destroyed of them had wires,\
    $unloaded over 20 um without a wire load, $ndr_cleared without their spacing rule"

# The repair's cells land in the channels beside the macros, where the
# incremental global route reports a few overflowing edges. The detailed
# router clears them, and its own check decides.
global_route -end_incremental -allow_congestion
set drc_report $final/eco/route_drc_pass$pass.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1

# Rerouted nets can break an antenna rule again (route-2: one hold buffer's
# input at a ratio of 204 against 200), so diodes go in and the router runs
# again, as in the flow's own routing step.
# The diodes' nets come back from the incremental global route with their
# guides marked as congested, since that route was allowed congestion, and
# the detailed router then refuses every guide (DRT-0352). Those guides are
# written again unmarked, and the router's own check decides.
proc unmark_congested_guides {block} {
    set count 0
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} {
                odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0
                odb::dbGuide_destroy $guide
                incr count
            }
        }
    }
    return $count
}

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    puts "ECO pass $pass: [unmark_congested_guides $block] congested guides unmarked"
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
puts "ECO pass $pass: $violations routing violations, all nets routed: $routed"
if {$violations || !$routed} {
    write_db $final/5_route-failed.odb
    error "ECO: routing is not clean, see $drc_report"
}

# The filler placement works on the legalizer's site map as the last
# detailed_placement left it, which lacks the decap cells inserted since. The
# antenna repair's own legalization refreshed that map in the passes that
# needed diodes, and in a pass without (trial eco-7's second, route-6's
# third) 6,795 fillers landed on decap cells (DPL-0033). A legalization with
# every cell locked refreshes the map and moves nothing.
set unlocked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unlocked $inst
    }
}
detailed_placement
foreach inst $unlocked {
    $inst setPlacementStatus PLACED
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
