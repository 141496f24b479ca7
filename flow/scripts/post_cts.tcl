# Clock tree touch-ups and timing repair once the tree is built
#
# The ingress port registers leave the deep clk_in tree for a short branch of
# their own beside the west pads, no clock buffer keeps more than 8 loads, and
# registers far from their tree driver get a buffer of their own. With the
# constraints read again on the built tree, each macro is delayed to its
# capture registers and the scan chains are reordered by leaf clock net. Setup
# and hold are then repaired at both corners, first in the functional mode and
# then in the shift mode, whose test clock inputs are balanced against clk_core
# first.
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ZAMORA_RC)

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Deletes clock buffers left with nothing to drive, up the tree.
proc prune {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
            return
        }
        set inst [$driver getInst]
        set upstream [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# ingress port registers: flops fed from the ingress data pads through
# buffers and inverters, the latter where a register resets to 1
set capture {}
foreach pad [$block getInsts] {
    if {![regexp {^pad_in_(data_\d+|soc|enb_n)$} [$pad getName]]} {
        continue
    }
    set nets [list [[$pad findITerm p2c] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
                lappend capture $inst
            }
        }
    }
}

# in_clav's register drives its pad through buffers at most
set net [[[$block findInst pad_in_clav] findITerm c2p] getNet]
while {[set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
    } else {
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend capture $inst
        }
        break
    }
}

# Their new branch starts at the root of the clk_in tree, the clock mux, and
# splits into leaves of six, within the fanout limit of 8.
set root [[[lindex $capture 0] findITerm CLK] getNet]
while {[set driver [driver_of $root]] ne "NULL" &&
       [string match clkbuf* [[$driver getInst] getName]]} {
    set root [[[$driver getInst] findITerm A] getNet]
}
# A strong trunk buffer at the mux carries the branch along the west side.
set trunk [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clkbuf_ingress_port_trunk]
set trunk_net [odb::dbNet_create $block clk_ingress_port_trunk]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect $root
[$trunk findITerm X] connect $trunk_net
$trunk setLocation {*}[[[driver_of $root] getInst] getLocation]
$trunk setPlacementStatus PLACED

set buffer_master [$db findMaster sg13g2_buf_8]
set ordered [lsort -integer -index 0 [lmap inst $capture {list [lindex [$inst getLocation] 1] $inst}]]
set leaf_count [expr {([llength $ordered] + 5) / 6}]
set old_nets {}
for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
    set members [lrange $ordered [expr {$leaf * 6}] [expr {$leaf * 6 + 5}]]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_ingress_port_$leaf]
    set leaf_net [odb::dbNet_create $block clk_ingress_port_$leaf]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm X] connect $leaf_net
    set sum_x 0
    set sum_y 0
    foreach member $members {
        set inst [lindex $member 1]
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        set clock_pin [$inst findITerm CLK]
        dict set old_nets [[$clock_pin getNet] getName] [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $leaf_net
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
}
dict for {name net} $old_nets {
    prune $net
}
global_connect
puts "Ingress: [llength $capture] port registers on $leaf_count leaves from [$root getName]"

# Liberty's fanout limit of 8 holds on clock nets too, and the tree builder
# left a few roots above it. Their loads are split into groups of up to 8,
# each behind a copy of the driving buffer.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
        continue
    }
    set loads [lsearch -all -inline -not [$net getITerms] $driver]
    if {[llength $loads] <= 8} {
        continue
    }
    set master [[$driver getInst] getMaster]
    set sorted [lsort -integer -index 0 [lmap iterm $loads {
        list [lindex [[$iterm getInst] getLocation] 0] $iterm
    }]]
    set groups [expr {([llength $sorted] + 7) / 8}]
    set group_size [expr {([llength $sorted] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $sorted [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
        set name "[$net getName]_split_$group"
        set buffer [odb::dbInst_create $block $master clkbuf_$name]
        set split_net [odb::dbNet_create $block $name]
        $split_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $split_net
        foreach member $members {
            set iterm [lindex $member 1]
            $iterm disconnect
            $iterm connect $split_net
        }
        $buffer setLocation {*}[[[lindex $members 0 1] getInst] getLocation]
        $buffer setPlacementStatus PLACED
    }
    puts "Clock net [$net getName]: [llength $loads] loads split into $groups groups"
}
global_connect

# clock gates beside their tree's root
# The tree builder puts a gated tree's root buffer among the gate's registers
# and leaves the gate by its enable logic, so 42 of the 146 clock gates
# (sg13g2_slgcp_1, a weak cell) drove their root over 100 to 470 um
# (route-4). After routing, the ingress FIFO's slot 2 word 16 gate took
# 1.04 ns into 0.21 pF, 1.4 to 1.6 ns later than at the tree, and broke hold.
# The root buffer moves beside its gate, so the strong buffer drives the
# long wire instead.
set roots_moved 0
foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [lsearch -all -inline -not [$net getITerms] [$inst findITerm GCLK]]
    if {[llength $loads] != 1} {
        continue
    }
    set root [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$root getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] gate_x gate_y
    lassign [$root getLocation] root_x root_y
    if {abs($gate_x - $root_x) + abs($gate_y - $root_y) < 50000} {
        continue
    }
    $root setLocation $gate_x $gate_y
    $root setPlacementStatus PLACED
    incr roots_moved
}
puts "Clock: $roots_moved gated tree roots moved beside their clock gate"

# The tree builder hangs some registers straight on upper nets of the tree,
# which span up to a millimetre across the egress FIFO, and those clock pins
# see up to 0.7 ns of slew against 0.15. Registers on a long net that sit
# away from its driver get a buffer of their own, one for each group of
# neighbours. The long-wire buffers that the tree builder's own net repair
# adds (wire*) drive such nets too, and their nets are not marked as clock,
# so every buffer-driven net is looked at for clock pins.
set far_groups 0
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < 250000} {
        continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$iterm eq $driver || [$inst findITerm CLK] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        lassign [$inst getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 50000} {
            lappend far [list $x $y $iterm]
        }
    }
    while {[llength $far]} {
        set far [lassign $far seed]
        lassign $seed seed_x seed_y
        set members [list $seed]
        set rest {}
        foreach item $far {
            lassign $item x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= 60000 && [llength $members] < 8} {
                lappend members $item
            } else {
                lappend rest $item
            }
        }
        set far $rest
        set name "[$net getName]_near_$far_groups"
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] clkbuf_$name]
        set near_net [odb::dbNet_create $block $name]
        $near_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $near_net
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member x y iterm
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $near_net
        }
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        incr far_groups
    }
}
global_connect
puts "Clock: $far_groups buffers for registers far from their tree driver"

# buffers of the gated trees onto a nearer branch (clock_reparent.tcl)
source [file join [file dirname $::env(ZAMORA_RC)] clock_reparent.tcl]
puts "Clock: [clock_reparent $block 200] gated tree buffers moved to a nearer branch"


# clock mux test inputs
# The tree builder hung each clock mux's test input on a late leaf of
# clk_core's gate tree, so in shift mode the other domains' registers were
# clocked 2.9 ns after clk_core's own. The test inputs take clk_core where
# its tree branches instead, and the shift section below delays them to
# clk_core's mean arrival. The functional mode disables this arc.
set core_root [[[$block findInst pad_clk_core] findITerm p2c] getNet]
while {[llength [set loads [lsearch -all -inline -not [$core_root getITerms] [driver_of $core_root]]]] == 1 &&
       [regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set core_root [[[[lindex $loads 0] getInst] findITerm X] getNet]
}
set muxes {}
foreach inst [$block getInsts] {
    if {[string match *u_clock_reset.*_mux.u_mux [$inst getName]]} {
        lappend muxes $inst
        set test_input [$inst findITerm A1]
        set old_net [$test_input getNet]
        $test_input disconnect
        $test_input connect $core_root
        prune $old_net
    }
}
puts "Clock muxes: [llength $muxes] test inputs on [$core_root getName]"

# constraints as sign-off reads them, with one addition for the flow alone
set ::clock_tree_built 1
read_sdc $::env(ZAMORA_SDC)

# With both corners in one session the forwarded clock takes the fast
# corner's latency against slow data, and the egress outputs read almost
# 3 ns short where one corner at a time shows 2.4 ns to spare. Repair would
# chase that, so these outputs are judged by corner_timing.tcl instead.
set_false_path -to [get_ports {eg_data[*] eg_soc eg_enb_n[*]}]

# tree walks
proc tree_cell {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc clock_gate {inst} {
    string match *lgcp* [[$inst getMaster] getName]
}

# From a clock pin up through the tree's buffers to the first other driver,
# a clock gate, a clock mux or a pad. Returns that cell and the buffers
# passed, lowest first.
proc climb {iterm} {
    set buffers {}
    while {[set net [$iterm getNet]] ne "NULL" && [set driver [driver_of $net]] ne "NULL"} {
        set inst [$driver getInst]
        if {![tree_cell $inst]} {
            return [list $inst $buffers]
        }
        lappend buffers $inst
        set iterm [$inst findITerm A]
    }
    return [list NULL $buffers]
}

# Test inputs are balanced at the fast corner, where hold is tightest.
proc arrival {inst pin} {
    get_property [get_pins "[$inst getName]/$pin"] arrival_min_rise
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc delay_pins {pins count name} {
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pins -buffer_name $name
    }
}

# macro clocks
estimate_parasitics -placement
set step_cell sg13g2_dlygate4sd1_1
foreach macro [get_cells -hierarchical *u_macro] {
    set name [get_full_name $macro]
    set arrivals {}
    foreach pin [get_pins $name/A_DOUT*] {
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set register [get_cells -of_objects $load]
            if {[llength [get_pins -quiet [get_full_name $register]/CLK]]} {
                lappend arrivals [get_property [get_pins [get_full_name $register]/CLK] arrival_max_rise]
            }
        }
    }
    if {![llength $arrivals]} {
        continue
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set steps 0
    foreach clock_pin {A_CLK A_BIST_CLK} {
        set pin [get_pins $name/$clock_pin]
        set prefix [string map {. _} $name]_$clock_pin
        set added 0
        while {$target - [get_property $pin arrival_max_rise] >= 0.25 && $added < 12} {
            insert_buffer -buffer_cell $step_cell -load_pins $pin -buffer_name ${prefix}_delay_$added
            estimate_parasitics -placement
            incr added
        }
        # The delay cells' slow edges break the pin's 0.6 ns transition limit,
        # so a buffer beside the pin restores a sharp edge. It adds about
        # 0.1 ns, which the loop above leaves room for.
        if {$added} {
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name ${prefix}_sharpen
            estimate_parasitics -placement
        }
        incr steps $added
    }
    puts [format "Macro %s: clock %.2f ns, capture %.2f ns, %d delay steps" $name \
        [get_property [get_pins $name/A_CLK] arrival_max_rise] $target $steps]
}

# The ingress port registers' own branch is delayed to the mean clock arrival
# of clk_in's registers, since port budgets and port skew count from it.
set port_names [lmap inst $capture {string map {\\ {}} [$inst getName]}]
set all_arrivals {}
set port_pins {}
foreach pin [all_registers -clock [get_clocks clk_in] -clock_pins] {
    lappend all_arrivals [get_property $pin arrival_max_rise]
    if {[string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] in $port_names} {
        lappend port_pins $pin
    }
}
if {![llength $port_pins]} {
    error "no ingress port register among clk_in's registers"
}
set target [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
proc port_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}
set added 0
while {$target - [port_mean $port_pins] >= 0.15 && $added < 24} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins clkbuf_ingress_port_trunk/A] \
        -buffer_name clk_ingress_port_delay_$added
    estimate_parasitics -placement
    incr added
}
puts [format "Ingress port registers: %d of them at %.2f ns, clk_in mean %.2f ns, %d delay steps" \
    [llength $port_pins] [port_mean $port_pins] $target $added]

# Repair sees test_mode's tree only with its case lifted, as in placement.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# scan order by clock leaf
# The chains were cut before the tree existed, so neighbours on a chain often
# hang on different leaf buffers, and with no logic between them any skew
# reads as a hold miss. Within each run of flops on one root, the flops are
# regrouped by the net at their clock pin, keeping the run's ends and the
# order in which the leaves first appear, so the chains keep their lengths,
# lockup latches and route across the die. In each window of 16 consecutive
# leaves the latest clocked leaf goes first, so that a hop between leaves
# launches on the later clock. Wider windows save a few more hold buffers but
# lengthen the chains.
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$inst findITerm SCD] eq "NULL"} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return $driver
    }
    return NULL
}

set successor {}
set scan_flops {}
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    lappend scan_flops $inst
    set source [scan_source $scd]
    if {$source ne "NULL" && [$source getMTerm] ne "NULL" && [[$source getMTerm] getName] eq "Q"
            && [[$source getInst] findITerm SCD] ne "NULL"} {
        dict set successor [$source getInst] $inst
    }
}
set heads {}
foreach inst $scan_flops {
    dict set heads $inst 1
}
dict for {from to} $successor {
    dict unset heads $to
}

set leaf_window 16
set moved 0
set removed 0
set length 0
set runs 0
set before 0
set after 0
foreach head [dict keys $heads] {
    set run [list $head]
    while {[dict exists $successor [lindex $run end]]} {
        lappend run [dict get $successor [lindex $run end]]
    }
    incr runs
    if {[llength $run] < 4} {
        continue
    }
    set leaf_order {}
    set members {}
    foreach inst [lrange $run 1 end-1] {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {![dict exists $members $leaf]} {
            lappend leaf_order $leaf
        }
        dict lappend members $leaf $inst
    }
    set order [list [lindex $run 0]]
    for {set first 0} {$first < [llength $leaf_order]} {incr first $leaf_window} {
        set keyed {}
        foreach leaf [lrange $leaf_order $first [expr {$first + $leaf_window - 1}]] {
            set inst [lindex [dict get $members $leaf] 0]
            lappend keyed [list [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise] $leaf]
        }
        foreach item [lsort -real -decreasing -index 0 $keyed] {
            lappend order {*}[dict get $members [lindex $item 1]]
        }
    }
    lappend order [lindex $run end]
    foreach previous [lrange $run 0 end-1] inst [lrange $run 1 end] {
        if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
            incr before
        }
    }
    foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
        if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
            incr after
        }
        lassign [$previous getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set q [$previous findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "scan_q_[$previous getId]"]
        }
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne [$q getNet]} {
            set old [$scd getNet]
            $scd disconnect
            $scd connect [$q getNet]
            incr moved
            while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
                set driver [driver_of $old]
                if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                    break
                }
                set buffer [$driver getInst]
                set upstream [[$buffer findITerm A] getNet]
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $old
                set old $upstream
                incr removed
            }
        }
    }
}
puts "Scan: $runs runs on one root, $moved scan inputs moved, $removed buffers left without loads removed,\
    hops between clock nets $before before and $after after, [format %.0f [ord::dbu_to_microns $length]] um from flop to flop"

# lockup latches onto their launching flop's leaf
# The far-register buffers above take a latch's launching flop off a long
# upper net but leave the latch there, and one latch saw 0.79 ns of clock
# slew. Each latch moves to the net at its launching flop's clock pin when
# that leaf has room under the fanout limit of 8.
set lockups_moved 0
foreach latch [$block getInsts] {
    if {![string match scan_lockup_* [$latch getName]] || [$latch findITerm GATE_N] eq "NULL"} {
        continue
    }
    set launch NULL
    foreach iterm [[[$latch findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set launch [$iterm getInst]
        }
    }
    if {$launch eq "NULL" || [$launch findITerm CLK] eq "NULL"} {
        continue
    }
    set leaf [[$launch findITerm CLK] getNet]
    set gate [$latch findITerm GATE_N]
    if {$leaf eq [$gate getNet] || [llength [$leaf getITerms]] > 8} {
        puts "Scan: [$latch getName] stays on [[$gate getNet] getName]"
        continue
    }
    $gate disconnect
    $gate connect $leaf
    incr lockups_moved
}
puts "Scan: $lockups_moved lockup latches moved onto their launching flop's leaf"
estimate_parasitics -placement

# repair
repair_timing_helper
detailed_placement
report_worst_slack -min

# scan shift and capture
# Sign-off times the shift mode by itself, where clk_core reaches every
# register, so each mux's test input is delayed to clk_core's mean arrival
# there and hold is repaired with those constraints. The timer's constraints
# are cleared between the modes, which takes the flow's don't-use list too.
sta::clear_sta
set_dont_use $::env(DONT_USE_CELLS)
read_sdc [file join [file dirname $::env(ZAMORA_SDC)] shift.sdc]
source $::env(ZAMORA_RC)
estimate_parasitics -placement

proc domain_arrivals {block} {
    set domains {}
    foreach inst [$block getInsts] {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [clock_gate $inst]} {
            continue
        }
        set top [lindex [climb $pin] 0]
        if {$top ne "NULL" && [clock_gate $top]} {
            set top [lindex [climb [$top findITerm CLK]] 0]
        }
        dict lappend domains $top [arrival $inst CLK]
    }
    return $domains
}

# Two rounds: the first places one delay cell on the earliest domain to read
# its step and then counts conservatively, the second takes up the rest.
set before [domain_arrivals $block]
set step 0.0
for {set round 0} {$round < 2} {incr round} {
    set domains [domain_arrivals $block]
    set target [tcl::mathfunc::max {*}[lmap {top arrivals} $domains {mean $arrivals}]]
    set order [lsort -real -decreasing -index 0 [lmap {top arrivals} $domains {
        list [expr {$target - [mean $arrivals]}] $top
    }]]
    foreach item $order {
        lassign $item deficit top
        if {$top eq "NULL" || $deficit <= 0.0} {
            continue
        }
        if {$top in $muxes} {
            set pins [get_pins "[$top getName]/A1"]
            set name clk_test_delay
        } else {
            set pins [lmap iterm [$core_root getITerms] {
                if {[$iterm isOutputSignal] || [$iterm getInst] in $muxes} {
                    continue
                }
                get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }]
            set name clk_core_delay
        }
        if {$step == 0.0} {
            set pin [lindex $pins 0]
            set start [get_property $pin arrival_min_rise]
            delay_pins $pins 1 $name
            set step [expr {[get_property $pin arrival_min_rise] - $start}]
            set deficit [expr {$deficit - $step}]
        }
        set count [expr {$round ? round($deficit / $step) : int($deficit / $step)}]
        if {$count > 0} {
            delay_pins $pins $count $name
        }
    }
    estimate_parasitics -placement
}
dict for {top arrivals} [domain_arrivals $block] {
    puts [format "Shift mode: %d registers behind %s, mean %.2f ns at the fast corner, before %.2f ns" \
        [llength $arrivals] [expr {$top eq "NULL" ? "none" : [$top getName]}] [mean $arrivals] \
        [mean [dict get $before $top]]]
}
# Sign-off holds every register to within 1.5 ns of clk_core's mean arrival
# in this mode (port skew at slow, since scan_en reaches them all). The
# ungated trees clock their nearest registers about 1.45 ns ahead of that
# mean, and the gated trees' leaves lie behind it. Each leaf buffer whose
# registers arrive more than early_reach ahead of the mean at slow takes
# delay cells at its input, enough to bring its earliest register within
# that reach, and its own strong output keeps the leaf's edge sharp.
set early_reach 1.2
set early_arrivals {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    set value [get_property $pin arrival_max_rise]
    if {$value ne ""} {
        lappend early_arrivals [list $value $pin]
    }
}
set early_mean [mean [lmap item $early_arrivals {lindex $item 0}]]
set early_leaves {}
set early_direct 0
foreach item $early_arrivals {
    lassign $item value pin
    if {$value >= $early_mean - $early_reach} {
        continue
    }
    set leaf [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$leaf eq "" || ![string match sg13g2_buf_* [get_property [get_cells -of_objects $leaf] ref_name]]} {
        incr early_direct
        continue
    }
    set name [get_full_name [get_cells -of_objects $leaf]]
    if {![dict exists $early_leaves $name] || [dict get $early_leaves $name] > $value} {
        dict set early_leaves $name $value
    }
}
set early_step 0.0
set early_cells 0
dict for {name value} $early_leaves {
    set pin [get_pins $name/A]
    set deficit [expr {$early_mean - $early_reach - $value}]
    if {$early_step == 0.0} {
        set start [get_property $pin arrival_max_rise]
        delay_pins $pin 1 clk_early_delay
        estimate_parasitics -placement
        set early_step [expr {[get_property $pin arrival_max_rise] - $start}]
        set deficit [expr {$deficit - $early_step}]
        incr early_cells
    }
    set count [expr {int(ceil($deficit / $early_step))}]
    if {$count > 0} {
        delay_pins $pin $count clk_early_delay
        incr early_cells $count
    }
}
estimate_parasitics -placement
puts [format "Shift mode: clk_core mean %.2f ns at slow, %d leaves ahead of it by over %.2f ns take %d delay cells\
    of %.3f ns; %d early registers not behind a leaf buffer" $early_mean [dict size $early_leaves] $early_reach \
    $early_cells $early_step $early_direct]
repair_timing_helper
report_worst_slack -min

# back to the functional mode
sta::clear_sta
set_dont_use $::env(DONT_USE_CELLS)
read_sdc $::env(ZAMORA_SDC)
source $::env(ZAMORA_RC)
set_false_path -to [get_ports {eg_data[*] eg_soc eg_enb_n[*]}]
estimate_parasitics -placement

# The shift mode's hold cells drive some macro address pins with up to 2.3 ns
# of slew (trial ck3), so slew and load are repaired again before the last
# timing repair.
repair_design
repair_timing_helper
detailed_placement
check_placement -verbose

# The tree's and the repair's new cells join the supply nets here, as the
# flow itself connects them only at its final report.
global_connect

report_tns
report_wns
report_worst_slack -min
