# Six scan chains stitched by location
#
# Every scan flop is traced back to the root of its clock: through clock gates,
# buffers and inverters, up to a pad or a clock mux. Flops are ordered root by
# root, west to east, and within a root in a serpentine of columns. The order
# is then cut into six chains of equal length. A lockup latch (transparent low,
# on the launching flop's clock) joins two flops on different roots, since
# those clocks only meet at the test-mode muxes, far up their trees.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 6
set column_width [ord::microns_to_dbu 200.0]

proc driver_of {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Returns {root_net inverted}, where root_net is the net at the first cell
# that is not a clock gate, buffer or inverter.
proc clock_root {net} {
    set inverted 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
            set next [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set next [[[$driver getInst] findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set next [[[$driver getInst] findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            break
        }
        if {$next eq "NULL"} {
            break
        }
        set net $next
    }
    return [list $net $inverted]
}

# scan flops and their roots
set flops {}
set root_of {}
set roots {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    lassign [clock_root [[$inst findITerm CLK] getNet]] root inverted
    if {$inverted} {
        error "scan: [$inst getName] is clocked on the falling edge, which the stitcher does not handle"
    }
    lappend flops $inst
    dict set root_of $inst [$root getName]
    dict lappend roots [$root getName] $inst
}

# A synchronizer's first stage takes D from another root or a pad, or is the
# meta stage of a synchronizer wrapper, and no chain may end on it.
set first_stages {}
foreach inst $flops {
    if {[string match *.meta* [$inst getName]]} {
        dict set first_stages $inst 1
        continue
    }
    set source [driver_of [[$inst findITerm D] getNet]]
    if {$source eq "NULL"} {
        continue
    }
    set source_inst [$source getInst]
    if {[[$source_inst getMaster] getType] eq "PAD_INPUT" || [string match pad_* [$source_inst getName]]} {
        dict set first_stages $inst 1
    } elseif {[dict exists $root_of $source_inst] && [dict get $root_of $source_inst] ne [dict get $root_of $inst]} {
        dict set first_stages $inst 1
    }
}

# order: roots west to east, each in a serpentine of columns
set ranked {}
dict for {root members} $roots {
    set sum 0
    foreach inst $members {
        incr sum [lindex [$inst getLocation] 0]
    }
    lappend ranked [list [expr {$sum / [llength $members]}] $root]
}
set order {}
foreach entry [lsort -integer -index 0 $ranked] {
    set keyed {}
    foreach inst [dict get $roots [lindex $entry 1]] {
        lassign [$inst getLocation] x y
        set column [expr {$x / $column_width}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
}

# six chains of equal length, none ending on a first stage
set total [llength $order]
set chains {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
    set end [expr {($k + 1) * $total / $chain_count}]
    set chain [lrange $order $start [expr {$end - 1}]]
    set last [expr {[llength $chain] - 1}]
    set tail $last
    while {$tail > 0 && [dict exists $first_stages [lindex $chain $tail]]} {
        incr tail -1
    }
    if {$tail != $last} {
        set moved [lindex $chain $tail]
        set chain [lreplace $chain $tail $tail]
        lappend chain $moved
    }
    lappend chains $chain
    set start $end
}

# stitching
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set lockups 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    set scan_in [[[$block findInst pad_in_data_$k] findITerm p2c] getNet]
    set scan_out [$block findInst "u_core.u_scan_io.g_chain\\\[$k\\\].u_scan_out"]
    if {$scan_out eq "NULL"} {
        set scan_out [$block findInst "u_core.u_scan_io.g_chain\[$k\].u_scan_out"]
    }
    if {$scan_out eq "NULL"} {
        error "scan: no scan output buffer for chain $k"
    }
    puts $report "chain $k length [llength $chain] in [$scan_in getName] out [$scan_out getName]"

    set previous NULL
    foreach inst $chain {
        if {$previous eq "NULL"} {
            [$inst findITerm SCD] connect $scan_in
        } else {
            set q [$previous findITerm Q]
            if {[$q getNet] eq "NULL"} {
                $q connect [odb::dbNet_create $block "scan_q_[$previous getId]"]
            }
            set source [$q getNet]
            if {[dict get $root_of $previous] ne [dict get $root_of $inst]} {
                set name "scan_lockup_${k}_$lockups"
                set latch [odb::dbInst_create $block $latch_master $name]
                set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
                set tie_net [odb::dbNet_create $block "${name}_reset"]
                set latch_net [odb::dbNet_create $block "${name}_q"]
                [$tie findITerm L_HI] connect $tie_net
                [$latch findITerm RESET_B] connect $tie_net
                [$latch findITerm D] connect $source
                [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm Q] connect $latch_net
                foreach cell [list $latch $tie] {
                    $cell setLocation {*}[$previous getLocation]
                    $cell setPlacementStatus PLACED
                }
                set source $latch_net
                puts $report "  lockup $name"
                incr lockups
            }
            [$inst findITerm SCD] connect $source
        }
        puts $report "  [$inst getName]"
        set previous $inst
    }

    set tail_q [$previous findITerm Q]
    if {[$tail_q getNet] eq "NULL"} {
        $tail_q connect [odb::dbNet_create $block "scan_q_[$previous getId]"]
    }
    $scan_out setDoNotTouch 0
    set buffer_in [$scan_out findITerm A]
    set tied [$buffer_in getNet]
    $buffer_in disconnect
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
        set tie_cell [[lindex [$tied getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie_cell getMaster] getName]]} {
            odb::dbInst_destroy $tie_cell
        }
        odb::dbNet_destroy $tied
    }
    $buffer_in connect [$tail_q getNet]
}
close $report
global_connect

# The cells kept since synthesis only had to outlast the buffer removal of
# floorplan and placement. From here on the resizer must be free to buffer
# the nets around them, and it refuses to while they are kept.
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
}

set lengths [lmap chain $chains {llength $chain}]
puts "Scan: $total flops in chains of $lengths, $lockups lockup latches,\
    [dict size $first_stages] synchronizer first stages kept off the chain ends"
