# Pad table and die size of the pinout from a floorplan or later database
# usage: PINOUT_DB=2_floorplan.odb PINOUT_DOC=doc/pinout.rst openroad -no_init -exit pinout.tcl
read_db $::env(PINOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

proc um {value} {
    regsub {\.?0+$} [format %.3f $value] {} text
    return $text
}

# pads, each with its bond pad's centre and side
set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![string match pad_* $name] || ![string match PAD* [$master getType]]} {
        continue
    }

    # place_bondpad names each bond pad after its pad cell
    set bond [$block findInst IO_BOND_$name]
    if {$bond eq "NULL"} {
        error "$name has no bond pad"
    }
    set box [$bond getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

    set pin ""
    foreach iterm [$bond getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            set pin [$net getName]
        }
    }
    if {$pin eq ""} {
        error "the bond pad of $name carries no net"
    }

    set distances [list \
        west [expr {$x - [$die xMin] / double($dbu)}] \
        east [expr {[$die xMax] / double($dbu) - $x}] \
        south [expr {$y - [$die yMin] / double($dbu)}] \
        north [expr {[$die yMax] / double($dbu) - $y}]]
    set side west
    foreach {edge distance} $distances {
        if {$distance < [dict get $distances $side]} {
            set side $edge
        }
    }

    # the package lists west and east from north to south
    if {$side in {west east}} {
        set key [expr {-$y}]
    } else {
        set key $x
    }

    switch [$master getType] {
        PAD_INPUT {set direction in}
        PAD_OUTPUT {set direction out}
        PAD_INOUT {set direction inout}
        default {set direction supply}
    }
    set drive ""
    regexp {Out(\d+)mA} [$master getName] -> drive

    lappend rows [list $side $key $pin [$master getName] $direction $drive "[um $x], [um $y]"]
}

# the document's table, whose Function column is kept by pin
set doc_file $::env(PINOUT_DOC)
set channel [open $doc_file]
set lines [split [read -nonewline $channel] \n]
close $channel

set start -1
for {set i 0} {$i < [llength $lines] - 1} {incr i} {
    if {[string match =* [lindex $lines $i]] && [string match "Side *" [lindex $lines $i+1]]} {
        set start $i
        break
    }
}
if {$start < 0} {
    error "no pad table in $doc_file"
}
set border [lindex $lines $start]
set function_column [string last " =" $border]
incr function_column
set pin_column [lindex [regexp -all -inline -indices {=+} $border] 2]

set functions [dict create]
set end $start
set borders 0
for {set i $start} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[string match =* $line]} {
        incr borders
        if {$borders == 3} {
            set end $i
            break
        }
    } elseif {$borders == 2} {
        set pin [string trim [string range $line {*}$pin_column]]
        dict set functions $pin [string trim [string range $line $function_column end]]
    }
}

# rows in the package's order
set header {Side Order Pin {Pad cell} Dir mA {Bond pad (um)} Function}
set table {}
foreach side {west north east south} {
    set order 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
        lassign $row side key pin cell direction drive centre
        if {![dict exists $functions $pin]} {
            error "$pin has no function in $doc_file"
        }
        lappend table [list $side [incr order] $pin $cell $direction $drive $centre [dict get $functions $pin]]
    }
}

set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
    set width [string length [lindex $header $column]]
    foreach row $table {
        set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
}

proc table_line {widths fields} {
    set parts {}
    foreach width $widths field $fields {
        lappend parts [format %-*s $width $field]
    }
    return [string trimright [join $parts " "]]
}

set rules {}
foreach width $widths {
    lappend rules [string repeat = $width]
}
set generated [list [join $rules " "] [table_line $widths $header] [join $rules " "]]
foreach row $table {
    lappend generated [table_line $widths $row]
}
lappend generated [join $rules " "]

set lines [lreplace $lines $start $end {*}$generated]
set text [join $lines \n]

# die size with thousands separators, as the document writes it
set sizes {}
foreach size [list $die_width $die_height] {
    set digits [um $size]
    while {[regsub {^(\d+)(\d{3})} $digits {\1,\2} digits]} {}
    lappend sizes $digits
}
set die_text "The die is [lindex $sizes 0] by [lindex $sizes 1] um"
if {![regsub {The die is [0-9,.]+ by [0-9,.]+ um} $text $die_text text]} {
    error "no die size in $doc_file"
}

set channel [open $doc_file w]
puts $channel $text
close $channel
puts "pinout: [llength $table] pads, die [um $die_width] x [um $die_height] um"
