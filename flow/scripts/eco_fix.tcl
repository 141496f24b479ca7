# Netlist edits of the fix stage, sourced by eco.tcl ahead of the first
# pass's repair on the ECO stage's routed result:
#   1. in_clav's register on a clock mux of its own at the in_clk pad
#   2. a buffer at pad_test_mode's core-side output
#   3. the in_data[1] capture register at the head of scan chain 1, ahead of
#      an ingress FIFO register whose gated clock is far from clk_in's mean
#   4. a delay cell at the old head of chain 1, for hold at fast
#   5. an antenna diode at in_clav's register RESET_B
#   6. the payload macros' BIST compares take each read bit from its capture
#      register ahead of the hold delay cells on its data path
#   7. a buffer at each long net of a BIST compare's worst path while that
#      path reads under 0.5 ns of slack
#   8. the egress port's prefetch registers clocked about 0.5 ns later, for
#      setup on the word select into them
#   9. the capture registers released from FIRM, so that a later pass can
#      legalize one that it sizes up
# Each finds its cells by the RTL's register names or by tracing the netlist,
# never by a name that synthesis or repair gave. The misses that they answer
# are in runs/route-9.rst and runs/route-9-fix.rst. The repair that follows
# in eco.tcl sizes and buffers the new nets and mends hold, the pass routes
# every changed net again, and the fix stage's later passes repair them
# again on their routed loads.
set fix_block [ord::get_db_block]

proc fix_inst {name} {
    set inst [$::fix_block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_fix: no instance $name"
    }
    return $inst
}

proc fix_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_fix: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

# centre of a pin, in microns
proc fix_pin_xy {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# a point moved from a pad's core-side pin towards the core by some microns
proc fix_inward {pad pin microns} {
    lassign [fix_pin_xy $pad $pin] x y
    set core [$::fix_block getCoreArea]
    set x_min [ord::dbu_to_microns [$core xMin]]
    set x_max [ord::dbu_to_microns [$core xMax]]
    set y_min [ord::dbu_to_microns [$core yMin]]
    set y_max [ord::dbu_to_microns [$core yMax]]
    set x [expr {min(max($x, $x_min + $microns), $x_max - $microns)}]
    set y [expr {min(max($y, $y_min + $microns), $y_max - $microns)}]
    return [list $x $y]
}

proc fix_place {inst x y} {
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
}

proc fix_move {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# 1. in_clav. Its pad takes 4.0 ns into the SAR's 7 pF at the slow corner,
# so the register must be clocked well ahead of clk_in's tree (3.11 ns at
# slow) to leave in_clav valid 4.0 ns before the next edge. A mux of the same
# cell and inputs as clk_in's test mux, beside the in_clk pad, clocks the
# register alone; the register and its output buffer stand beside it, and
# the buffer drives the wire to the in_clav pad. The register is listed under
# [[timing.offset]] in the sign-off configuration, as clocked apart from the
# tree for pin timing. Both muxes select the core clock in test mode.
set in_mux [fix_inst u_core.u_clock_reset.u_in_mux.u_mux]
set clav_reg [fix_inst {u_core.u_ingress_port.in_clav$_DFF_PN0_}]
set clav_buf_iterm ""
foreach iterm [[fix_net $clav_reg Q] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$clav_reg getName]} {
        set load [$iterm getInst]
        foreach out [$load getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [[$out getNet] getBTerms]] == 0} {
                foreach sink [[$out getNet] getITerms] {
                    if {[[$sink getInst] getName] eq "pad_in_clav"} {
                        set clav_buf_iterm $iterm
                    }
                }
            }
        }
    }
}
if {$clav_buf_iterm eq ""} {
    error "eco_fix: no buffer between in_clav's register and pad_in_clav"
}
set clav_buf [$clav_buf_iterm getInst]
set clav_mux [odb::dbInst_create $fix_block [[ord::get_db] findMaster [[$in_mux getMaster] getName]] eco_fix_in_clav_mux]
# A0 takes in_clk beside its pad. The core clock and test_mode come from the
# test mux's own nets through a buffer each beside that mux, since the 0.9 mm
# of wire to the new mux, hung on those nets, made clk_in's tree later in
# shift mode (a first trial: ingress synchronizers 0.80 ns short of hold).
[$clav_mux findITerm A0] connect [fix_net $in_mux A0]
lassign [fix_pin_xy $in_mux X] mux_x mux_y
foreach pin {A1 S} cell {sg13g2_buf_2 sg13g2_buf_1} offset {6 12} {
    set buffer [odb::dbInst_create $fix_block [[ord::get_db] findMaster $cell] eco_fix_in_clav_${pin}_buf]
    set net [odb::dbNet_create $fix_block eco_fix_in_clav_$pin]
    [$buffer findITerm A] connect [fix_net $in_mux $pin]
    [$buffer findITerm X] connect $net
    [$clav_mux findITerm $pin] connect $net
    fix_place $buffer [expr {$mux_x + $offset}] $mux_y
}
[[ord::get_db_block] findNet eco_fix_in_clav_A1] setSigType CLOCK
set clav_clk [odb::dbNet_create $fix_block eco_fix_in_clav_clk]
$clav_clk setSigType CLOCK
[$clav_mux findITerm X] connect $clav_clk
fix_move [$clav_reg findITerm CLK] $clav_clk
lassign [fix_inward [fix_inst pad_in_clk] p2c 12] x y
fix_place $clav_mux $x $y
fix_place $clav_reg [expr {$x + 8}] $y
fix_place $clav_buf [expr {$x + 24}] $y
puts "eco_fix: in_clav's register on [$clav_mux getName] ([[$clav_mux getMaster] getName]) at $x $y, output buffer [$clav_buf getName]"
# 5. The register's reset net runs 0.7 mm to its new place, and in fix-2 the
# router left a Metal2 stretch on RESET_B with an antenna ratio of 374.8
# against 200, which three rounds of repair_antennas did not mend. A diode
# beside the register protects the pin.
set reset_diode [odb::dbInst_create $fix_block [[ord::get_db] findMaster sg13g2_antennanp] eco_fix_in_clav_reset_diode]
[$reset_diode findITerm A] connect [fix_net $clav_reg RESET_B]
fix_place $reset_diode [expr {$x + 8}] [expr {$y - 4}]
puts "eco_fix: antenna diode on [[fix_net $clav_reg RESET_B] getName] at in_clav's register"
# The register now launches about 2.4 ns ahead of the clk_in registers that
# read it (clav_sampled, and the next stage of its scan chain), so those need
# hold delay. The pad's buffer drives the pad alone, and the other loads hang
# on the register's Q behind a delay cell of their own, so that the hold
# repair delays them and not the pad (a first trial of this stage put its
# delay cell ahead of the pad's buffer: in_clav -0.38 ns on the estimate).
set clav_q [fix_net $clav_reg Q]
set pad_net [fix_net $clav_buf X]
foreach iterm [$pad_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "pad_in_clav"} {
        fix_move $iterm $clav_q
    }
}
set clav_loads {}
foreach iterm [$clav_q getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && $inst ne $clav_buf} {
        lappend clav_loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
}
if {![llength $clav_loads]} {
    error "eco_fix: in_clav's register has no load besides the pad's buffer"
}
# Four delay cells: about 2.8 ns at slow and 1.2 ns at fast, against the
# 2.4 ns and 1.1 ns by which the register runs ahead, and these loads have
# over 8 ns of setup to spare. With one cell and the repair on estimates, the
# first trial left soc_pin's scan input 0.17 ns short of hold once routed.
set probe [lindex [$clav_q getITerms] 0]
foreach iterm [$clav_q getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $clav_buf} {
        set probe $iterm
    }
}
set hold_net $clav_q
for {set cell 1} {$cell <= 4} {incr cell} {
    set loads {}
    foreach iterm [$hold_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && $inst ne $clav_buf} {
            lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    insert_buffer -net [$hold_net getName] -load_pins $loads -buffer_cell sg13g2_dlygate4sd3_1 \
        -location [list [expr {$x + 12 + 6 * $cell}] [expr {$y + 4}]] \
        -buffer_name eco_fix_in_clav_hold$cell -net_name eco_fix_in_clav_hold$cell
    set hold_net [$probe getNet]
}
puts "eco_fix: [llength $clav_loads] loads of in_clav's register behind four delay cells, on [$hold_net getName]"

# 2. pad_test_mode's core-side output drives the test mux selects and the
# reset bypass over 1.4 mm of wire. A buffer beside the pad takes the net.
set test_pad [fix_inst pad_test_mode]
lassign [fix_inward $test_pad p2c 12] x y
set test_net [fix_net $test_pad p2c]
insert_buffer -net [$test_net getName] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
    -buffer_name eco_fix_test_mode_buf -net_name eco_fix_test_mode
puts "eco_fix: [$test_net getName] buffered at $x $y"

# 6. The payload macros' read data pass three to five hold delay cells
# (0.65 ns each at slow) between their capture registers and the datapath,
# for the egress FIFO registers whose gated clocks come late, and the BIST
# compare read each bit behind them: payload 3's compare missed setup by
# 0.232 ns at slow in fix-2. Each compare input that is reached from a
# capture register of its own unit through delay cells, buffers and
# inverters only takes the bit from the register through one new buffer or
# inverter beside it, which keeps the logic. The capture registers are
# clocked with the macro, about 1 ns after the bist_fail registers, so these
# paths have hold to spare, and the repair that follows checks them. An
# openroad session on route-9's tree database (placement estimate, slow)
# read payload 3's compare at +0.18 ns before and +1.03 ns after.
proc fix_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc fix_sequential {inst} {
    return [regexp {^(sg13g2_(sdf|df|dll|dlh|sdl|slgcp|lgcp)|RM_)} [[$inst getMaster] getName]]
}

# back from a net through one-input cells: the net reached, the inversions
# and the delay cells on the way
proc fix_walk_back {net} {
    set inversions 0
    set delays 0
    while 1 {
        set driver [fix_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(dlygate|buf|inv)} $master]} {
            break
        }
        set in [$inst findITerm A]
        if {$in eq "NULL" || [$in getNet] eq "NULL"} {
            break
        }
        if {[string match sg13g2_inv* $master]} {
            incr inversions
        }
        if {[string match sg13g2_dlygate* $master]} {
            incr delays
        }
        set net [$in getNet]
    }
    return [list $net $inversions $delays]
}

set bist_taps 0
foreach reg [$fix_block getInsts] {
    if {![regexp {^(u_core\.u_engine\.u_payload_[0-9]+)\.u_collar\.bist_fail\$} [$reg getName] -> unit]} {
        continue
    }
    set frontier [list [$reg findITerm D]]
    set cone {}
    set taken 0
    while {[llength $frontier]} {
        set next {}
        foreach pin $frontier {
            set net [$pin getNet]
            lassign [fix_walk_back $net] source inversions delays
            set source_driver [fix_driver $source]
            if {$delays && $source_driver ne "" &&
                [string match "$unit.rdata*" [[$source_driver getInst] getName]]} {
                incr bist_taps
                # The tap drives the wire to the compare input, which may lie
                # hundreds of microns from the register: a size-1 tap in
                # route-10 drove 539 fF with 1.99 ns of delay at slow. Taps
                # start at size 2, or 4 for a load over 150 um away, and the
                # later passes size or buffer them on their routed loads.
                set register [$source_driver getInst]
                lassign [fix_pin_xy $register Q] qx qy
                lassign [fix_pin_xy [$pin getInst] [[$pin getMTerm] getName]] lx ly
                set size [expr {abs($lx - $qx) + abs($ly - $qy) > 150.0 ? 4 : 2}]
                set cell [expr {$inversions % 2 ? "sg13g2_inv_$size" : "sg13g2_buf_$size"}]
                set tap [odb::dbInst_create $fix_block [[ord::get_db] findMaster $cell] eco_fix_bist_tap$bist_taps]
                # A net named as an instance makes its SPEF nodes (NET:N) read
                # as that instance's pins, which are not found, and their RC
                # is lost.
                set tap_net [odb::dbNet_create $fix_block eco_fix_bist_tap_net$bist_taps]
                [$tap findITerm A] connect $source
                set out [expr {[string match sg13g2_inv_* $cell] ? [$tap findITerm Y] : [$tap findITerm X]}]
                $out connect $tap_net
                fix_move $pin $tap_net
                fix_place $tap [expr {$qx + 4}] $qy
                incr taken
                continue
            }
            set driver [fix_driver $net]
            if {$driver eq ""} {
                continue
            }
            set inst [$driver getInst]
            if {[fix_sequential $inst] || [dict exists $cone [$inst getName]]} {
                continue
            }
            dict set cone [$inst getName] 1
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL" && ![[$in getNet] isSpecial]} {
                    lappend next $in
                }
            }
        }
        set frontier $next
    }
    puts "eco_fix: $unit BIST compare, $taken inputs taken from the capture registers ([dict size $cone] cells in its cone)"
}
if {!$bist_taps} {
    error "eco_fix: no BIST compare input found behind hold delay"
}

# 7. The compare's gates lie spread between the macro's capture registers
# and the bist_fail registers, and fix-3 (edits 1 to 6) still missed payload
# 3's compare by 0.282 ns at slow, now on its gates' wires: an a21oi_2 into
# 480 um of wire to bist_fail took 1.59 ns, an a221oi_1 into 74 fF 1.21 ns and
# an o21ai_1 into 68 fF 0.91 ns. While a payload compare's worst path reads
# under 0.5 ns of slack in this session, each logic gate on it that drives a
# load over 150 um away, and is no buffer or inverter of size 4 or more, gets
# a buf_4 beside its output, which takes the whole net; the repair that
# follows sizes it. fix-4 buffered every such net of all six cones (149
# buffers), and their incremental global route detoured nets in the crowded
# channels round the payload macros (payload 2's compare -2.545 ns on a net
# of 0.65 pF that spans 285 um), so only the paths that need it are touched.
proc fix_pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set bist_drives 0
foreach reg [$fix_block getInsts] {
    if {![regexp {^(u_core\.u_engine\.u_payload_[0-9]+)\.u_collar\.bist_fail\$} [$reg getName] -> unit]} {
        continue
    }
    set d_pin [get_pins "[$reg getName]/D"]
    set driven 0
    for {set round 1} {$round <= 4} {incr round} {
        set path [lindex [find_timing_paths -to $d_pin -path_delay max] 0]
        set slack [get_property $path slack]
        if {$slack >= 0.5} {
            break
        }
        set added 0
        foreach point [get_property $path points] {
            set iterm [sta::sta_to_db_pin [get_property $point pin]]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[fix_sequential $inst] || [regexp {^sg13g2_(buf|inv)_(4|8|16)$} [[$inst getMaster] getName]]} {
                continue
            }
            lassign [fix_pin_centre $iterm] dx dy
            set reach 0
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lassign [fix_pin_centre $load] lx ly
                    set reach [expr {max($reach, abs($lx - $dx) + abs($ly - $dy))}]
                }
            }
            if {$reach <= [ord::microns_to_dbu 150]} {
                continue
            }
            insert_buffer -net [[$iterm getNet] getName] -buffer_cell sg13g2_buf_4 \
                -location [list [expr {[ord::dbu_to_microns $dx] + 4}] [ord::dbu_to_microns $dy]] \
                -buffer_name eco_fix_bist_drive -net_name eco_fix_bist_drive_net
            incr added
        }
        puts "eco_fix: $unit BIST compare at [format %.3f $slack] ns, $added nets of its worst path driven by a new buffer"
        incr driven $added
        if {!$added} {
            break
        }
    }
    incr bist_drives $driven
}
puts "eco_fix: $bist_drives new buffers in the BIST compares"

# 8. The egress port's prefetch registers take the cell's next word through
# a 27-way word select that spans the egress FIFOs, behind long wires: in
# route-11's ECO stage the three passes on routed loads left prefetch[7],
# [8] and [11] at -0.16, -0.11 and -0.03 ns at slow, from fetch_word[3].
# The 16 registers take their clock about 0.5 ns later at slow, from a
# buf_1 on the leaf of prefetch[0] and two buf_8 beside them, eight
# registers each (an openroad session on that ECO stage's result with its
# slow extraction read prefetch[7] at +0.35 ns with this edit). Their
# outputs feed the eg_data registers, with over 6 ns to spare there, and the
# hold repair that follows mends the paths into them.
set prefetch {}
foreach inst [$fix_block getInsts] {
    if {[regexp {^u_core\.u_egress_port\.prefetch\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
        lassign [fix_pin_xy $inst CLK] px py
        lappend prefetch [list $py $px $bit $inst]
    }
}
if {[llength $prefetch] != 16} {
    error "eco_fix: expected 16 prefetch registers, found [llength $prefetch]"
}
set prefetch [lsort -real -index 0 $prefetch]
set first [lindex [lsort -integer -index 2 $prefetch] 0 3]
set leaf [fix_net $first CLK]
set delay [odb::dbInst_create $fix_block [[ord::get_db] findMaster sg13g2_buf_1] eco_fix_prefetch_delay]
set delay_net [odb::dbNet_create $fix_block eco_fix_prefetch_delay_net]
$delay_net setSigType CLOCK
[$delay findITerm A] connect $leaf
[$delay findITerm X] connect $delay_net
set sum_x 0.0
set sum_y 0.0
foreach group {0 1} {
    set prefetch_group [lrange $prefetch [expr {$group * 8}] [expr {$group * 8 + 7}]]
    set buffer [odb::dbInst_create $fix_block [[ord::get_db] findMaster sg13g2_buf_8] eco_fix_prefetch_clk$group]
    set net [odb::dbNet_create $fix_block eco_fix_prefetch_clk_net$group]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $delay_net
    [$buffer findITerm X] connect $net
    set gx 0.0
    set gy 0.0
    foreach member $prefetch_group {
        lassign $member py px bit inst
        fix_move [$inst findITerm CLK] $net
        set gx [expr {$gx + $px / 8.0}]
        set gy [expr {$gy + $py / 8.0}]
    }
    fix_place $buffer $gx $gy
    set sum_x [expr {$sum_x + $gx / 2.0}]
    set sum_y [expr {$sum_y + $gy / 2.0}]
}
fix_place $delay $sum_x $sum_y
puts "eco_fix: 16 prefetch registers clocked behind [$delay getName] on [$leaf getName], two buf_8 at their groups"

# 9. The capture registers stand FIRM at their macros' data pins from the
# floorplan on (capture_place.tcl), and the legalizer never moves a FIRM
# cell. When a later pass sizes one up on its routed load, the larger cell
# overlapped a tie cell beside it and the pass stopped (route-11, DPL-0033
# after payload 1's rdata[23] went to sdfrbpq_2). They become PLACED here;
# each pass locks every cell that it leaves unchanged while it legalizes, so
# only a resized register moves, to the nearest free site.
set released 0
foreach inst [$fix_block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "eco_fix: $released FIRM cells released to PLACED"

# 3. scan chain 1 begins at fifo_word[1], the in_data[1] capture register on
# the ingress port's branch, taken out of chain 0. The chain report is
# written again for the shift check.
# The database keeps the bus brackets of a flattened name escaped.
set head [fix_inst {u_core.u_ingress_fifo.g_slot\[0\].g_word\[25\].word_data\[1\]$_DFF_P_}]
set capture [fix_inst {u_core.u_ingress_port.fifo_word\[1\]$_DFF_P_}]
set scan_in [fix_net $head SCD]
set capture_in [fix_net $capture SCD]
set capture_next {}
foreach iterm [[fix_net $capture Q] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend capture_next $iterm
    }
}
# The next stage may sit behind hold buffers on the chain: follow them.
if {![llength $capture_next]} {
    set frontier [list [fix_net $capture Q]]
    while {[llength $frontier] && ![llength $capture_next]} {
        set next_frontier {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend capture_next $iterm
                } elseif {[string match {hold*} [$inst getName]] || [string match {sg13g2_dlygate*} [[$inst getMaster] getName]]} {
                    set out [$inst findITerm X]
                    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                        lappend next_frontier [$out getNet]
                    }
                }
            }
        }
        set frontier $next_frontier
    }
}
if {[llength $capture_next] != 1} {
    error "eco_fix: fifo_word\[1\] leads to [llength $capture_next] scan inputs"
}
set capture_next [lindex $capture_next 0]
# The chain step after fifo_word[1] is cut where it leaves the register's own
# Q net, so that hold buffers on it stay with the chain that keeps them.
set step_net [$capture_next getNet]
fix_move $capture_next $capture_in
fix_move [$capture findITerm SCD] $scan_in
fix_move [$head findITerm SCD] [fix_net $capture Q]
# The old head lies 1.7 mm from fifo_word[1]. A buffer beside the register
# drives that wire, which alone put 380 fF on the register's Q at slow in the
# first trial (limit 300 fF).
lassign [fix_pin_xy $capture Q] qx qy
insert_buffer -net [[fix_net $capture Q] getName] -load_pins [list [get_pins "[$head getName]/SCD"]] \
    -buffer_cell sg13g2_buf_2 -location [list [expr {$qx + 8}] $qy] \
    -buffer_name eco_fix_chain_1_head -net_name eco_fix_chain_1_head
# 4. The old head's gated clock comes 0.39 ns after fifo_word[1]'s at fast,
# and fix-2 missed hold there by 0.117 ns once routed, where the repair on
# the placement estimate had read it as met. A delay cell at the old head
# (about 0.3 ns at fast) comes ahead of the repair; the path has a shift
# clock period or clk_in's of setup to spare.
lassign [fix_pin_xy $head SCD] hx hy
insert_buffer -net [[fix_net $head SCD] getName] -load_pins [list [get_pins "[$head getName]/SCD"]] \
    -buffer_cell sg13g2_dlygate4sd3_1 -location [list [expr {$hx - 8}] $hy] \
    -buffer_name eco_fix_chain_1_hold -net_name eco_fix_chain_1_hold
puts "eco_fix: chain 1 begins at [$capture getName]; [[$capture_next getInst] getName] takes [$capture_in getName] (was [$step_net getName])"
if {![llength [$step_net getITerms]] || [llength [$step_net getITerms]] == 1} {
    puts "eco_fix: [$step_net getName] left with [llength [$step_net getITerms]] pins"
}

set reports [string map {/results/ /reports/} $::env(FLOW_RESULTS)]
set in [open $reports/scan_chains.txt]
set lines [split [string trimright [read $in] "\n"] "\n"]
close $in
set capture_line "  [$capture getName]"
set index [lsearch -exact $lines $capture_line]
if {$index < 0} {
    error "eco_fix: [$capture getName] is not in the chain report"
}
set lines [lreplace $lines $index $index]
set chain1 [lsearch -glob $lines {chain 1 *}]
set lines [linsert $lines [expr {$chain1 + 1}] $capture_line]
set out [open $::env(FLOW_FINAL)/scan_chains.txt w]
set chain -1
foreach line $lines {
    if {[regexp {^chain (\d+) length \d+ (.*)$} $line -> chain rest]} {
        set header($chain) $rest
        set members($chain) {}
        set stages($chain) 0
    } else {
        lappend members($chain) $line
        if {![string match {*lockup*} $line]} {
            incr stages($chain)
        }
    }
}
puts $out "# written by flow/scripts/eco_fix.tcl from the stitching report: fifo_word\[1\] moved from chain 0 to the head of chain 1"
for {set k 0} {$k <= $chain} {incr k} {
    puts $out "chain $k length $stages($k) $header($k)"
    foreach line $members($k) {
        puts $out $line
    }
}
close $out
