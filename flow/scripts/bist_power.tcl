# Instance powers with all twelve macros in BIST, for the static drop estimate
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]
if {[info exists ::env(IR_SPEF)]} {
    read_spef $::env(IR_SPEF)
}
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/bist.sdc
set scene [sta::cmd_scene]

# functional powers
# Every instance starts from sign-off's figure for the functional workload, or
# else from 30 mW of logic spread by cell area. The engine is held in reset
# during BIST, so keeping its power makes the estimate high.
set power [dict create]
if {[info exists ::env(IR_POWER)]} {
    set table [open $::env(IR_POWER)]
    gets $table
    while {[gets $table line] >= 0} {
        set fields [split $line \t]
        dict set power [lindex $fields 0] [lindex $fields 5]
    }
    close $table
} else {
    set logic_power 0.030
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE"} {
            set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE"} {
            set area [expr {[$master getWidth] * [$master getHeight]}]
            dict set power [$inst getName] [expr {$logic_power * $area / $cell_area}]
        }
    }
}
set functional 0.0
foreach watts [dict values $power] {
    set functional [expr {$functional + $watts}]
}

# BIST logic
# The controller, the collars and the capture registers, with the gates and
# buffers between them, traced back from each data input to the registers
# that drive it. Every net of theirs but the clocks toggles once a cycle.
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"]
set registers [get_cells {u_core.u_mbist.*}]
foreach macro $macros {
    set wrapper [join [lrange [split [get_full_name $macro] .] 0 end-2] .]
    set registers [concat $registers [get_cells [list $wrapper.u_collar.* $wrapper.rdata* \
        $wrapper.read_pending* $wrapper.u_capture_gate.*]]]
}
set cells [dict create]
foreach register $registers {
    dict set cells [get_full_name $register] $register
}
set pins [concat [get_pins -of_objects $registers -filter "name == D"] \
    [get_pins -of_objects $registers -filter "name == GATE"] \
    [get_pins -of_objects $macros -filter "direction == input && name =~ A_BIST_* && name != A_BIST_CLK"]]
set stops {^(sg13g2_(s?dfr|dl[hl]|s?lgcp|tie)|RM_IHPSG13_)}
while {[llength $pins]} {
    set next {}
    foreach pin $pins {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            if {[dict exists $cells [get_full_name $cell]] || [regexp $stops [get_property $cell ref_name]]} {
                continue
            }
            dict set cells [get_full_name $cell] $cell
            lappend next {*}[get_pins -of_objects $cell -filter "direction == input"]
        }
    }
    set pins $next
}

# A global activity set before any power has been computed reads as NaN on
# every instance, so one power is computed first.
sta::instance_power [lindex $registers 0] $scene
set_power_activity -global -activity 1.0 -duty 0.5

set bist_cells 0
set bist_logic 0.0
foreach cell [dict values $cells] {
    set name [string map {\\ {}} [get_full_name $cell]]
    set watts [lindex [sta::instance_power $cell $scene] 3]
    set before [expr {[dict exists $power $name] ? [dict get $power $name] : 0.0}]
    if {$watts > $before} {
        dict set power $name $watts
        set bist_logic [expr {$bist_logic + $watts - $before}]
    }
    incr bist_cells
}

# macros
# One BIST operation a cycle at the Liberty energy, half writes and half reads
# as in March C-.
set period [get_property [get_clocks clk_core] period]
set macro_total 0.0
set macro_before 0.0
foreach macro $macros {
    set master [get_property $macro ref_name]
    set library [lsearch -inline -glob $::env(FLOW_LIBS) */${master}_*]
    set file [open $library]
    set text [read $file]
    close $file
    set energy {}
    foreach when {{A_BIST_MEN\s+&\s+A_BIST_WEN\s+&\s+!A_BIST_REN} {A_BIST_MEN\s+&\s+!A_BIST_WEN\s+&\s+A_BIST_REN}} {
        set pattern {when\s*:\s*"WHEN";\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([0-9.]+)\)}
        if {![regexp [string map [list WHEN $when] $pattern] $text -> picojoules]} {
            error "no BIST operation energy for $master in $library"
        }
        lappend energy $picojoules
    }
    regexp {cell_leakage_power\s*:\s*([0-9.]+)} $text -> leakage
    set watts [expr {([lindex $energy 0] + [lindex $energy 1]) / 2 * 1e-12 / ($period * 1e-9) + $leakage * 1e-9}]
    set name [string map {\\ {}} [get_full_name $macro]]
    if {[dict exists $power $name]} {
        set macro_before [expr {$macro_before + [dict get $power $name]}]
    }
    dict set power $name $watts
    set macro_total [expr {$macro_total + $watts}]
    puts [format "%-48s %s write %s pJ, read %s pJ, %.2f mW" $name $master {*}$energy [expr {$watts * 1e3}]]
}

# table in sign-off's columns, the total alone filled in
set table [open $::env(IR_POWER_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $power $name]} {
        puts $table [join [list $name [[$inst getMaster] getName] {} {} {} [dict get $power $name]] \t]
        if {![[$inst getMaster] isPad]} {
            set total [expr {$total + [dict get $power $name]}]
        }
    }
}
close $table
puts [format "functional %.1f mW, macros %.1f mW in BIST against %.1f mW, BIST logic of %d cells +%.1f mW, core %.1f mW without pads" \
    [expr {$functional * 1e3}] [expr {$macro_total * 1e3}] [expr {$macro_before * 1e3}] \
    $bist_cells [expr {$bist_logic * 1e3}] [expr {$total * 1e3}]]
