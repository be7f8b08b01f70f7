# REPORTS
set report $::env(RESULTS)/$::env(STAGE)_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_design_area >> $report
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# Hold and skew mean something only behind the tree.
if {$::clock_tree_built} {
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> $report
    report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $report
    report_clock_skew -digits 1 >> $report
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_clock_skew -digits 1
}
