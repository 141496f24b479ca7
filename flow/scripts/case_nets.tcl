# test_mode buffered like any other net
# The flow's constraints hold test_mode by case analysis, so repair_design
# would skip its net, which reaches clock muxes, reset muxes and the scan
# outputs all over the die. The hold is lifted for this stage's repair.
unset_case_analysis [get_ports test_mode]

source $::env(ZAMORA_RC)
