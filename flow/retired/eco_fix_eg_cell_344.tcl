# Retired fix-stage edit: a buffer for three loads of u_core.eg_cell[344]
#
# Not part of the build or of CI. It ran as edit 3 of flow/scripts/eco_fix.tcl
# in the fix stage up to commit 9ab0844 (release 1.5, route-10), where the
# synthesized NOR2 _21480_ drove eg_cell[344] into three egress FIFO
# registers at 301.7 fF against 300 fF. It names an instance of that
# synthesis, so it holds only for that netlist; the fix stage's later passes
# now size and buffer every driver over a load limit on its routed load.
# It expects the procedures and fix_block of eco_fix.tcl.
# 3. u_core.eg_cell[344]: the NOR2 keeps its nearest load, and a buffer at
# the middle of the three egress FIFO registers takes them.
set nor [fix_inst _21480_]
set cell_net [fix_net $nor Y]
set far_pins {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$cell_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match {u_core.g_egress_fifo*slot_data*} $name] && [[$iterm getMTerm] getName] eq "D"} {
        lappend far_pins "$name/D"
        lassign [fix_pin_xy [$iterm getInst] D] px py
        set sum_x [expr {$sum_x + $px}]
        set sum_y [expr {$sum_y + $py}]
    }
}
if {[llength $far_pins] != 3} {
    error "eco_fix: expected three egress FIFO loads on [$cell_net getName], found [llength $far_pins]"
}
set x [expr {$sum_x / 3}]
set y [expr {$sum_y / 3}]
set load_pins {}
foreach name $far_pins {
    lappend load_pins [get_pins $name]
}
insert_buffer -net [$cell_net getName] -load_pins $load_pins -buffer_cell sg13g2_buf_4 \
    -location [list $x $y] -buffer_name eco_fix_eg_cell_344 -net_name eco_fix_eg_cell_344
puts "eco_fix: [$cell_net getName] split, three loads on a buffer at $x $y"
