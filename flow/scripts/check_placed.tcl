# Placed design against the floorplan and scan targets
# usage: FLOW_CHECK_DB=placed.odb openroad -exit check_placed.tcl
# The starting utilization is read from 2_floorplan.odb beside the placed
# database, or from FLOW_CHECK_FLOORPLAN.
set utilization_target 52.0
set utilization_tolerance 0.5
set macro_keepout 10.0
set mouth_blockages 6
set chain_count 6
set chain_spread 1.10
set strap_width_min 28.0
set routing_layers {Metal2 Metal5}

read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]
set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Returns the standard cell and macro area of a block over its core, in %.
proc utilization {block} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type eq "BLOCK" || $type eq "CORE" || [string match CORE_* $type]} {
            set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
}

# utilization at the start and once placed
# The starting figure counts the floorplan's cells after scan replacement and
# before any buffer, since placement adds buffers and lockup latches.
set core [$block getCoreArea]
set die [$block getDieArea]
puts [format "die %.2f x %.2f um, %.0f um2; core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] \
    [expr {[um [$die dx]] * [um [$die dy]]}] [um [$core dx]] [um [$core dy]]]
set floorplan_db [file join [file dirname $::env(FLOW_CHECK_DB)] 2_floorplan.odb]
if {[info exists ::env(FLOW_CHECK_FLOORPLAN)]} {
    set floorplan_db $::env(FLOW_CHECK_FLOORPLAN)
}
if {[file exists $floorplan_db]} {
    set floorplan [odb::dbDatabase_create]
    odb::read_db $floorplan $floorplan_db
    set start [utilization [[$floorplan getChip] getBlock]]
    puts [format "utilization at the start %.2f%% (%s)" $start $floorplan_db]
    if {abs($start - $utilization_target) > $utilization_tolerance} {
        fail [format "starting utilization %.2f%% is more than %.1f points from %.1f%%" \
            $start $utilization_tolerance $utilization_target]
    }
} else {
    fail "no floorplan database $floorplan_db for the starting utilization"
}
puts [format "utilization placed %.2f%%" [utilization $block]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "BLOCK"} {
        lappend macros $inst
    } elseif {$type eq "CORE" || [string match CORE_* $type]} {
        lappend cells $inst
    }
}
set buffers [llength [lsearch -all -glob [lmap inst $cells {[$inst getMaster] getName}] sg13g2_buf_*]]
puts "cells [llength $cells], [expr {[llength $cells] - $buffers}] without buffers"

# macros: the generator's places and orientations, on the site grid
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set sizes {}
foreach inst $macros {
    set master [$inst getMaster]
    regexp {_512x(\d+)_} [$master getName] -> width
    dict set sizes 512x$width [format "%.3fx%.3f" [um [$master getWidth]] [um [$master getHeight]]]
}
set size_args {}
dict for {kind size} $sizes {
    lappend size_args --macro $kind=$size
}
set plan [exec $::env(PYTHON_EXE) [file dirname [info script]]/../floorplan.py \
    --core [um [$core dx]] [um [$core dy]] --row-height $row_height {*}$size_args]
set planned 0
foreach line [split $plan "\n"] {
    lassign [split $line] kind wrapper x y orient
    if {$kind ne "macro"} {
        continue
    }
    incr planned
    set found {}
    foreach inst $macros {
        if {[string match "*.$wrapper.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "$wrapper matches [llength $found] macros"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set dx [expr {[um [$box xMin]] - [um [$core xMin]] - $x}]
    set dy [expr {[um [$box yMin]] - [um [$core yMin]] - $y}]
    if {abs($dx) > 0.001 || abs($dy) > 0.001} {
        fail "$wrapper is [format %.3f $dx], [format %.3f $dy] um from its planned place"
    }
    if {[$inst getOrient] ne $orient} {
        fail "$wrapper is turned [$inst getOrient], planned $orient"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
        fail "$wrapper is off the site grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$wrapper leaves the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$wrapper is not fixed"
    }
}
if {$planned != [llength $macros]} {
    fail "the floorplan places $planned macros and the design has [llength $macros]"
}
puts "macros [llength $macros] checked against the floorplan"

# capture registers: each A_DOUT pin drives its register's D alone, from
# close by, and the register is fixed
# A routed net of twice the distance on Metal3 (0.21 fF/um in the flow's wire
# model) plus the register's D pin (2.6 fF) stays within the pin's 64 fF.
set capture_limit [expr {(64.0 - 2.6) / (2 * 0.21)}]
set capture_distances {}
foreach macro $macros {
    set farthest 0.0
    set far 0
    set alone 0
    set loose 0
    set open 0
    foreach pin [$macro getITerms] {
        if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
            continue
        }
        set net [$pin getNet]
        set loads [lsearch -all -inline -not [$net getITerms] $pin]
        set load [lindex $loads 0]
        if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D" ||
            [[$load getInst] findITerm CLK] eq "NULL"} {
            incr alone
            continue
        }
        set pin_box [$pin getBBox]
        set load_box [$load getBBox]
        set distance [um [expr {abs([$pin_box xMin] + [$pin_box xMax] - [$load_box xMin] - [$load_box xMax]) / 2 +
            abs([$pin_box yMin] + [$pin_box yMax] - [$load_box yMin] - [$load_box yMax]) / 2}]]
        lappend capture_distances $distance
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $capture_limit} {
            incr far
        }
        if {[[$load getInst] getPlacementStatus] ni {FIRM LOCKED}} {
            incr loose
        }
        if {![$net isDoNotTouch]} {
            incr open
        }
    }
    set name [lindex [split [$macro getName] .] 2]
    puts [format "capture: %s at most %.1f um from its registers" $name $farthest]
    if {$alone} {
        fail "$name: $alone data pins drive something other than a lone register"
    }
    if {$far} {
        fail [format "%s: %d registers beyond %.0f um, the farthest %.1f um" $name $far $capture_limit $farthest]
    }
    if {$loose} {
        fail "$name: $loose capture registers are not fixed"
    }
    if {$open} {
        fail "$name: $open data nets are open to the resizer"
    }
}
if {[llength $capture_distances]} {
    puts [format "capture: %d registers, %.1f um mean, %.1f um farthest, limit %.0f um" \
        [llength $capture_distances] [expr {[tcl::mathop::+ {*}$capture_distances] / [llength $capture_distances]}] \
        [tcl::mathfunc::max {*}$capture_distances] $capture_limit]
} else {
    fail "no macro data pin drives a capture register"
}

# macro controls: each payload control net is shared by a pair of banks, so
# its driver and reach are reported for repair to buffer
foreach macro $macros {
    set line {}
    foreach name {A_MEN A_WEN A_REN A_ADDR[0]} {
        set pin [$macro findITerm $name]
        set net [$pin getNet]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            lappend line "$name undriven"
            continue
        }
        set pin_box [$pin getBBox]
        set driver_box [$driver getBBox]
        set reach [$net getTermBBox]
        lappend line [format "%s %s %.0f um away, %d loads over %.0f um" $name \
            [[[$driver getInst] getMaster] getName] \
            [um [expr {abs([$pin_box xMin] - [$driver_box xMin]) + abs([$pin_box yMin] - [$driver_box yMin])}]] \
            [expr {[llength [$net getITerms]] - 1}] [um [expr {[$reach dx] + [$reach dy]}]]]
    }
    puts "controls: [lindex [split [$macro getName] .] 2]: [join $line {; }]"
}

# keep-outs: no row and, once legalized here, no cell on a macro or within
# its halo, and the channel mouths still carry their partial blockages
set halo [ord::microns_to_dbu $macro_keepout]
set boxes [lmap inst $macros {$inst getBBox}]
set close_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $boxes {
        if {[$box xMin] < [$macro xMax] + $halo && [$box xMax] > [$macro xMin] - $halo &&
            [$box yMin] < [$macro yMax] + $halo && [$box yMax] > [$macro yMin] - $halo} {
            incr close_rows
            break
        }
    }
}
if {$close_rows} {
    fail "$close_rows rows run within $macro_keepout um of a macro"
}
if {[catch {detailed_placement} message]} {
    fail "the cells cannot be legalized: $message"
}
set intruders 0
foreach inst $cells {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    foreach box $boxes {
        if {$x < [$box xMax] + $halo && $x2 > [$box xMin] - $halo &&
            $y < [$box yMax] + $halo && $y2 > [$box yMin] - $halo} {
            incr intruders
            break
        }
    }
}
if {$intruders} {
    fail "$intruders cells lie within $macro_keepout um of a macro"
}
set partial 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        incr partial
    }
}
if {$partial != $mouth_blockages} {
    fail "$partial channel mouth blockages, planned $mouth_blockages"
}
puts "keep-outs: $intruders cells in macro halos, $partial mouth blockages"


# pads on their sides
set pad_sides {
    west {pad_in_ pad_iovdd_w pad_iovss_w}
    east {pad_eg_ pad_iovdd_e pad_iovss_e}
    north {pad_spi_ pad_irq_n pad_rst_n pad_scan_en pad_test_mode pad_vdd_n pad_vss_n}
    south {pad_clk_core pad_iovdd_s pad_iovss_s pad_vdd_s pad_vss_s}
}
set pads 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match PAD* [[$inst getMaster] getType]] || ![string match pad_* $name]} {
        continue
    }
    incr pads
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {$centre_x < [$core xMin] ? "west" : $centre_x > [$core xMax] ? "east" :
        $centre_y > [$core yMax] ? "north" : "south"}]
    set expected ""
    dict for {candidate prefixes} $pad_sides {
        foreach prefix $prefixes {
            if {[string match $prefix* $name]} {
                set expected $candidate
            }
        }
    }
    if {$name eq "pad_eg_osc"} {
        set expected south
    }
    if {$side ne $expected} {
        fail "$name is on the $side side, planned $expected"
    }
}
if {$pads != 72} {
    fail "$pads pads, planned 72"
}
puts "pads: $pads on their sides"

# scan chains: six, from in_data[k] to the scan output buffer k, of equal
# length within the spread, none ending on a synchronizer's first stage
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
    set scan_in [[[$block findInst pad_in_data_$k] findITerm p2c] getNet]
    set buffer [$block findInst "u_core.u_scan_io.g_chain\\\[$k\\\].u_scan_out"]
    if {$buffer eq "NULL"} {
        fail "no scan output buffer for chain $k"
        continue
    }
    set net [[$buffer findITerm A] getNet]
    set length 0
    set tail 1
    while {$net ne "NULL" && $net ne $scan_in} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm SCD] ne "NULL"} {
            if {$tail && [string match *meta* [$inst getName]]} {
                fail "chain $k ends on synchronizer stage [$inst getName]"
            }
            set tail 0
            incr length
            set net [[$inst findITerm SCD] getNet]
        } elseif {[string match sg13g2_dllrq* $master] || [string match sg13g2_buf* $master] ||
                  [string match sg13g2_dlygate* $master]} {
            set net [[$inst findITerm [expr {[string match sg13g2_dllrq* $master] ? "D" : "A"}]] getNet]
        } else {
            break
        }
    }
    if {$net ne $scan_in} {
        fail "chain $k does not reach in_data\[$k\] ($length flops traced)"
    }
    lappend lengths $length
}
set flops 0
set loose 0
set scan_enable [[[$block findInst pad_scan_en] findITerm p2c] getNet]
foreach inst $cells {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    incr flops
    if {[[$inst findITerm SCD] getNet] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} {
        incr loose
    }
}
if {$loose} {
    fail "$loose scan flops have a loose scan input or enable"
}
if {[llength $lengths] == $chain_count} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$shortest == 0 || $longest > $chain_spread * $shortest} {
        fail "chain lengths $lengths spread more than [expr {round(100 * ($chain_spread - 1))}]%"
    }
    if {[tcl::mathop::+ {*}$lengths] != $flops} {
        fail "chains hold [tcl::mathop::+ {*}$lengths] of $flops scan flops"
    }
}
puts "scan: chains of $lengths, $flops scan flops"

# supplies: every supply pin on a supply net, and the TopMetal1 straps
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    fail "$unconnected supply pins are on no net"
}
foreach name {VDD VSS} {
    if {[catch {check_power_grid -net $name} message]} {
        fail "$name grid: $message"
    }
    set net [$block findNet $name]
    set width 0.0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1" &&
                [$wire getDY] > 20 * [$wire getDX]} {
                set width [expr {$width + [um [$wire getDX]]}]
            }
        }
    }
    if {$width < $strap_width_min} {
        fail "$name has [format %.1f $width] um of upright TopMetal1, at least $strap_width_min needed"
    }
    puts "supply $name: [format %.1f $width] um of TopMetal1 straps"
}

# routing layers, as the flow's configuration sets them
set config [open [file dirname [info script]]/../config.mk]
set settings [read $config]
close $config
regexp -line {^export MIN_ROUTING_LAYER = (\S+)} $settings -> bottom
regexp -line {^export MAX_ROUTING_LAYER = (\S+)} $settings -> top
if {[list $bottom $top] ne $routing_layers} {
    fail "signals route on $bottom to $top, planned [join $routing_layers { to }]"
}

if {$failures} {
    puts "check_placed: $failures failures"
    exit 1
}
puts "check_placed: floorplan and scan targets met"
