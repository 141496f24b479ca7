# Capture registers at the macros' data pins
# Each register is fixed (FIRM) before global placement, so that placement,
# the tree and every legalization after it leave it in place. Nothing may sit
# between read data and capture register, so the nets are kept from the
# resizer as well.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set search [ord::microns_to_dbu 60.0]

# rows, and the blockages that no register may cover
# Detailed placement keeps cells out of partial blockages too, so the
# channel mouths count as blocked.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$row getName] [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
}
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taken [dict create]

# Returns the data pin of the register on an A_DOUT pin's net, and fails
# when anything but that one register sits on the net.
proc capture_register {pin} {
    set net [$pin getNet]
    set loads [lsearch -all -inline -not [$net getITerms] $pin]
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D" ||
        [[$load getInst] findITerm CLK] eq "NULL"} {
        error "capture placement: [$net getName] drives [llength $loads] loads and no lone register"
    }
    return $load
}

proc is_free {spans blocked x width y height} {
    foreach span $spans {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
            return 0
        }
    }
    foreach box $blocked {
        lassign $box x1 y1 x2 y2
        if {$x < $x2 && $x1 < $x + $width && $y < $y2 && $y1 < $y + $height} {
            return 0
        }
    }
    return 1
}

set moved 0
set farthest 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getType] ne "BLOCK"} {
        continue
    }
    set pins {}
    foreach iterm [$macro getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            set box [$iterm getBBox]
            lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        }
    }

    # pins in order along the macro's edge
    set upright [expr {[$macro getOrient] in {R90 R270 MXR90 MYR90}}]
    set pins [lsort -integer -index [expr {$upright ? 1 : 0}] $pins]

    foreach entry $pins {
        lassign $entry pin_x pin_y pin
        set data_pin [capture_register $pin]
        set register [$data_pin getInst]
        set master [$register getMaster]
        # Room on the right for the widest scan flop (sdfrbp_2, 2.4 um more),
        # because the resizer may widen a register and a FIRM cell is never
        # legalized back (DPL-0033 at a row's end in r4's tree). The cell
        # itself cannot be kept from the resizer: buffering scan_en then
        # fails on it (RSZ-3006).
        set width [expr {[$master getWidth] + 5 * $site_width}]
        set height [$master getHeight]
        set data_box [[$data_pin getMTerm] getBBox]
        set data_x [expr {([$data_box xMin] + [$data_box xMax]) / 2}]
        set data_y [expr {([$data_box yMin] + [$data_box yMax]) / 2}]

        # nearest free site in the rows around the pin
        set best {}
        foreach row $rows {
            lassign $row row_name row_x1 row_x2 row_y orient
            if {abs($row_y - $pin_y) > $search || $row_x2 < $pin_x - $search ||
                $row_x1 > $pin_x + $search} {
                continue
            }
            if {![dict exists $taken $row_name]} {
                dict set taken $row_name {}
            }
            set offset_y [expr {$orient eq "MX" ? $height - $data_y : $data_y}]
            set target [expr {$pin_x - $data_x}]
            set target [expr {$row_x1 + round(double($target - $row_x1) / $site_width) * $site_width}]
            set target [expr {min(max($target, $row_x1), $row_x2 - $width)}]
            set candidates [list $target]
            foreach span [dict get $taken $row_name] {
                lassign $span x1 x2
                if {abs($x1 - $target) <= $search} {
                    lappend candidates $x2 [expr {$x1 - $width}]
                }
            }
            foreach x $candidates {
                if {$x < $row_x1 || $x + $width > $row_x2 ||
                    ![is_free [dict get $taken $row_name] $blocked $x $width $row_y $height]} {
                    continue
                }
                set cost [expr {abs($x + $data_x - $pin_x) + abs($row_y + $offset_y - $pin_y)}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $row_name $x $row_y $orient]
                }
            }
        }
        if {![llength $best]} {
            error "capture placement: no free site near [$macro getName]/[[$pin getMTerm] getName]"
        }

        lassign $best cost row_name x y orient
        dict lappend taken $row_name [list $x [expr {$x + $width}]]
        $register setOrient $orient
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        [$pin getNet] setDoNotTouch 1
        set farthest [expr {max($farthest, $cost)}]
        incr moved
    }
}
puts [format "Capture registers: %d at their data pins, the farthest %.2f um from its pin" \
    $moved [ord::dbu_to_microns $farthest]]
