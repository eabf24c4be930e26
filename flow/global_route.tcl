# The clock nets route without their non-default rule. With it the global
# router kept overflow at the window channels and dropped the rule one net
# per round of its congestion iterations, so the tree is given plain spacing
# from the start.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
  }
}

# Metal2 and Metal3 carry the cells' pins and the macros' pin rows, so the
# router keeps back part of them for the detailed router, less than the 0.65
# and 0.5 that overflowed in the window channels on the first trial.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5

# repair margins for the global-route repair (flow/config.mk)
set ::env(CAP_MARGIN) 20
set ::env(SLEW_MARGIN) 20
