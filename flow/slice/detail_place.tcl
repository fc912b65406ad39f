set stage_input stitch
source flow/common/open_stage.tcl

# legal sites
detailed_placement
optimize_mirroring

# setup repair at the slow corner, clocks still ideal
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# placed timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {slew cap fanout}

set stage_output detail_place
source flow/common/save_stage.tcl
