# ==============================================================================
#  layout_hooks.tcl            laypnr's own commands for the layout stages
# ==============================================================================

# laypnr's estimates foretell extraction once they know its rules, so the SRAM
# lead and the repairs after the clock tree are judged on the wire values that
# the routed layout will have. OpenROAD estimates from set_layer_rc alone.
proc hook_estimates {rules} {
  set_extraction_rules_file $rules
}

# laypnr tells after an incremental global route whether the gcell edges over
# their adjusted capacity still have free tracks (GRT-9010). Returns 1 if all
# have, 0 if not, and nothing if the route printed no such line.
proc hook_overflow_free {text} {
  if {[regexp {GRT-9010\][^\n]*exceed the adjusted capacity[^\n]*; all have free tracks} $text]} {
    return 1
  }
  if {[regexp {GRT-9010\]} $text]} {
    return 0
  }
  return ""
}
