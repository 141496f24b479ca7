# Macro clocks a step earlier where the read path misses
# post_cts.tcl delays each macro's clock pins to the mean clock arrival of
# the macro's capture registers, on placement estimates, with a chain of
# sg13g2_dlygate4sd1_1 steps. Once routed, a long chain can come out later
# than its capture registers: in route-6, payload 4's A_CLK arrived at
# 5.94 ns at the slow corner against 4.59 ns at its capture registers, and its
# read path, a macro pin straight into a register (requirement 10), missed
# setup by 0.04 ns, which no repair of logic can mend. Where a macro's read
# path misses setup at the slow corner, the step nearest the tree takes a
# sg13g2_buf_2 in its place, one step at a time, while the paths into the
# macro keep 0.5 ns of setup slack. Each step gains about
# 0.2 ns. The hold repair that follows mends any hold miss at the macro's
# inputs.
proc eco_macro_clock_trim {} {
    set input_margin 0.5
    set read_margin 0.05
    set trimmed 0
    foreach macro [get_cells -hierarchical *u_macro] {
        set name [get_full_name $macro]
        set capture {}
        foreach pin [get_pins $name/A_DOUT*] {
            foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                lappend capture $load
            }
        }
        if {![llength $capture]} {
            continue
        }
        set inputs [get_pins -quiet [list $name/A_DIN* $name/A_ADDR* $name/A_WEN $name/A_MEN \
            $name/A_REN $name/A_BM*]]
        set prefix [string map {. _} $name]_A_CLK_delay_
        set steps [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
            if {[string match ${prefix}* [$inst getName]] &&
                [[$inst getMaster] getName] eq "sg13g2_dlygate4sd1_1"} {
                $inst getName
            } else {
                continue
            }
        }]]
        while {1} {
            set read_slack [eco_worst_slack $capture max]
            set input_slack [eco_worst_slack $inputs max]
            if {$read_slack >= $read_margin || ![llength $steps] || $input_slack < $input_margin} {
                break
            }
            set step [lindex $steps 0]
            set steps [lrange $steps 1 end]
            replace_cell $step sg13g2_buf_2
            incr trimmed
            puts [format "Macro %s: read path %.3f ns, inputs %.3f ns, %s now sg13g2_buf_2" \
                $name $read_slack $input_slack $step]
        }
        puts [format "Macro %s: read path %.3f ns, inputs %.3f ns after the trim" $name \
            [eco_worst_slack $capture max] [eco_worst_slack $inputs max]]
    }
    puts "Macro clocks: $trimmed delay steps replaced"
}

# worst slack over a list of pins, from their own slack properties
proc eco_worst_slack {pins min_max} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
