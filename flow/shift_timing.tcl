# the placed level in shift mode, for the report only
source flow/$::env(LEVEL)_settings.tcl
source flow/libraries.tcl
read_db $results/3_place.odb
read_sdc $sdc_shift
source $platform/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3 > $results/3_place_shift.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $results/3_place_shift.rpt
