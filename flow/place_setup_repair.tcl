# Setup repair after placement, in place of the stock step. The stock step
# also repairs hold, on ideal clocks, which put about 1,250 hold buffers into
# the placement that the clock tree then made needless, so hold is repaired
# only once the tree is built (flow/cts_post.tcl).
utl::set_metrics_stage "place_repair_timing__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_5_place_dp.odb 3_place.sdc

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement

estimate_parasitics -placement
report_metrics 3 "place repair timing" true false

source_step_tcl POST REPAIR_TIMING_POST_PLACE

orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
