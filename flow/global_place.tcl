# ------------------------------------------------------------------
# global_place.tcl  First timing-driven global placement
# ------------------------------------------------------------------

source flow/open.tcl

set results $::env(RESULTS)

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db  $results/global_place.odb
write_def $results/global_place.def
