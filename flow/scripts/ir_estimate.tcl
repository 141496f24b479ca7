# Static drop and segment currents of the core grid for a table of instance powers
set out $::env(FLOW_IR_DIR)
file mkdir $out/ir

# No Liberty is read here. With the cells' Liberty loaded, the solver drew
# about five times the current of the powers set.
read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scene [sta::cmd_scene]

set power [dict create]
set table [open $::env(IR_POWER)]
gets $table
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    dict set power [lindex $fields 0] [lindex $fields 5]
}
close $table

# supply voltages
foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER { set_pdnsim_net_voltage -net [$net getName] -voltage 1.2 }
        GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0.0 }
    }
}

# Every instance gets a power, pads none, so the solver takes no figure of
# its own. The table has sign-off's columns, of which only the total is read.
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set watts 0.0
    if {![[$inst getMaster] isPad] && [dict exists $power $name]} {
        set watts [dict get $power $name]
    }
    psm::set_inst_power $inst $scene $watts
    set total [expr {$total + $watts}]
}
puts [format "core power %.1f mW from %s" [expr {$total * 1e3}] $::env(IR_POWER)]

# The database carries the flow's scaled layer values, so the sheet and cut
# resistances are taken again from the technology LEF.
set lef [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
set layer ""
while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer [$tech findLayer $name]
    } elseif {[regexp {^[A-Z]} $line]} {
        set layer ""
    } elseif {$layer ni {"" NULL} && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.]+)\s*;} $line -> ohms]} {
        $layer setResistance $ohms
    }
}
close $lef

# The solver feeds a net at all of its block pins, and those include the
# core ring's. Each pin becomes a plain wire, and one new pin covers the
# net's bond pads, so current enters only where the package delivers it.
set top_layer [$tech findLayer TopMetal2]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    foreach inst [$block getInsts] {
        if {![string match bondpad* [[$inst getMaster] getName]]} {
            continue
        }
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && [[$term getNet] getName] eq $net_name} {
                set box [$inst getBBox]
                odb::dbBox_create $pin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    $pin setPlacementStatus FIRM

    analyze_power_grid -net $net_name -voltage_file $out/ir/$net_name.voltage.csv \
        -enable_em -em_outfile $out/ir/$net_name.current.csv
}
