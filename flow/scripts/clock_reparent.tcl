# Clock buffers onto a nearer branch of their own tree
#
# The tree builder sometimes hangs a buffer on a branch far from it: in
# route-10's tree a leaf buffer of egress FIFO 1's slot 1 hung on a
# level-10 buffer 1.2 mm away, and its registers were clocked 1.1 ns after
# the slot's other leaves (shift-mode port skew). In each gated tree, a
# clock buffer whose driver, itself a tree buffer, lies more than reach_um
# away moves to the nearest buffer of the same tree at the same depth below
# the same clock gate that is at most half as far and has room under the
# fanout limit of 8. Trees below a clock mux or the pad, the ingress port
# registers' branch among them, are left as they are. No cell is added or moved, so
# the tree keeps its depth and each moved buffer takes its new branch's
# arrival.
proc clock_reparent {block reach_um} {
    set reach [ord::microns_to_dbu $reach_um]
    # Depth and root of every buffer, from its chain of drivers. The tree
    # builder's own long-wire buffers (wire*) count as tree buffers, and a
    # buffer whose chain ends elsewhere than at a clock gate is no part of a
    # gated tree.
    set buffers {}
    foreach inst [$block getInsts] {
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            lappend buffers $inst
        }
    }
    set info {}
    foreach inst $buffers {
        set depth 0
        set cell $inst
        while 1 {
            set net [[$cell findITerm A] getNet]
            if {$net eq "NULL"} {
                set root NULL
                break
            }
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                set root NULL
                break
            }
            set up [$driver getInst]
            if {![regexp {^sg13g2_(buf|dlygate)} [[$up getMaster] getName]]} {
                set root [expr {[string match *lgcp* [[$up getMaster] getName]] ? [$up getName] : "NULL"}]
                break
            }
            incr depth
            set cell $up
        }
        dict set info [$inst getName] [list $root $depth]
    }
    # candidate parents by root and depth
    set parents {}
    foreach inst $buffers {
        lassign [dict get $info [$inst getName]] root depth
        if {$root ne "NULL"} {
            dict lappend parents "$root $depth" $inst
        }
    }
    set moved 0
    foreach inst $buffers {
        set in_net [[$inst findITerm A] getNet]
        if {$in_net eq "NULL"} {
            continue
        }
        set driver [driver_of $in_net]
        if {$driver eq "NULL"} {
            continue
        }
        set parent [$driver getInst]
        if {![dict exists $info [$parent getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        lassign [$parent getLocation] px py
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance <= $reach} {
            continue
        }
        lassign [dict get $info [$parent getName]] root depth
        if {$root eq "NULL"} {
            continue
        }
        set best NULL
        set best_distance [expr {$distance / 2}]
        foreach candidate [dict get $parents "$root $depth"] {
            if {$candidate eq $parent} {
                continue
            }
            set net [[$candidate findITerm X] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] > 8} {
                continue
            }
            lassign [$candidate getLocation] cx cy
            set d [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$d < $best_distance} {
                set best $candidate
                set best_distance $d
            }
        }
        if {$best eq "NULL"} {
            continue
        }
        set pin [$inst findITerm A]
        $pin disconnect
        $pin connect [[$best findITerm X] getNet]
        incr moved
        puts [format "Clock: %s from %s (%.0f um) to %s (%.0f um)" [$inst getName] [$parent getName] \
            [ord::dbu_to_microns $distance] [$best getName] [ord::dbu_to_microns $best_distance]]
    }
    return $moved
}
