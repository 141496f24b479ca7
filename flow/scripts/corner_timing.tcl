# Timing of one stage's database at one corner
# With both corners in one session the forwarded clock's latency mixes them,
# so the flow's own figures for eg_clk are not to be trusted. This session
# loads one corner, as sign-off does.
# usage: FLOW_CHECK_DB=... FLOW_LIBS="..." FLOW_PARASITICS=placement|global_routing
#        openroad -exit corner_timing.tcl
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(ZAMORA_SDC)
source [file dirname [info script]]/rc.tcl
if {$::env(FLOW_PARASITICS) eq "global_routing"} {
    # Guides read back from a file give no wire estimate (GRT-0008), and
    # 3,088 of route-3's long nets then read 0 fF, so we route again here.
    source [file dirname [info script]]/fastroute.tcl
    global_route
}
estimate_parasitics -$::env(FLOW_PARASITICS)

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min_max -to [get_ports {eg_data[0] eg_soc}] -format full_clock_expanded
report_clock_skew
