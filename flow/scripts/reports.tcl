# Timing reports of the final database, one mode at one corner
# With two corners loaded, the forwarded and divided clocks take a mix of
# both corners' latencies, so make runs this once per corner and mode.
set out $::env(REPORTS_OUT)
file mkdir [file dirname $out]

foreach lib $::env(REPORTS_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORTS_DB)
read_spef $::env(REPORTS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(REPORTS_SDC)

# summary
set summary [open $out.summary w]
puts $summary "mode $::env(REPORTS_MODE), corner $::env(REPORTS_CORNER)"
puts $summary "database $::env(REPORTS_DB)"
puts $summary "parasitics $::env(REPORTS_SPEF)"
foreach side {max min} name {setup hold} {
    set slack [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set count [sta::endpoint_violation_count $side]
    puts $summary [format "%-5s worst %8.3f ns  total %10.3f ns  failing endpoints %d" \
        $name [sta::time_sta_ui $slack] [sta::time_sta_ui $total] $count]
}
close $summary

# worst endpoints, then the worst paths in full
report_checks -path_delay max -group_path_count 100 -format end > $out.setup_ends.rpt
report_checks -path_delay min -group_path_count 100 -format end > $out.hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out.hold.rpt
