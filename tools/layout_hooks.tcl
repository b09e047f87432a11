# ==============================================================================
#  layout_hooks.tcl            laypnr's own commands for the layout stages
# ==============================================================================

# laypnr's estimates foretell extraction once they know its rules, so the SRAM
# lead and the repairs after the clock tree are judged on the wire values that
# the routed layout will have. OpenROAD estimates from set_layer_rc alone.
proc hook_estimates {rules} {
  set_extraction_rules_file $rules
}
