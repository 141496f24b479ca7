# clk_in's test mux a size up
# in_clav's register sits on the ingress port branch, which follows clk_in's
# mean for the port skew rule, and its pad takes 4.5 ns into the SAR's 7 pF at
# the slow corner, so in_clav missed its 1.0 ns output budget by 0.8 ns after
# the tree of the 52% outline. A mux2_2 drives the tree's root 0.34 ns sooner
# than the mux2_1, for every clk_in register alike, so the skew stays as it
# is. A leaf of its own for the register gained nothing (trial on route-4's
# tree): its wire from the south clock pads to the north end of the west side
# is the same.
replace_cell u_core.u_clock_reset.u_in_mux.u_mux sg13g2_mux2_2
puts "in_clav: clk_in mux now [[[[ord::get_db_block] findInst u_core.u_clock_reset.u_in_mux.u_mux] getMaster] getName]"
