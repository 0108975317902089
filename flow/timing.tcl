source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
set corner $::env(CORNER)
set stage $::env(STAGE)
read_stage $stage $corner

set ::clock_tree_built 0
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# REPORTS
# Setup is read at the slow corner and hold at the fast one, each in a session of its own.
set check [expr {$corner eq "fast" ? "min" : "max"}]
set report [report_file ${stage}_$corner.rpt]
report_worst_slack -$check > $report
report_tns -$check >> $report
report_checks -path_delay $check -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report
