# long nets split before the tree
estimate_parasitics -placement
repair_design -max_wire_length $::env(OC_MAX_WIRE_LENGTH) \
  -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
