# Layout tool options beyond OpenROAD's

# Slew and skew aims of the clock tree builder, in ps; none where empty
proc clock_tree_targets {slew skew} {
  set options {}
  if {$slew ne ""} {
    lappend options -max_slew $slew
  }
  if {$skew ne ""} {
    lappend options -max_skew $skew
  }
  return $options
}

# Estimates before routing that follow the extraction rules, also after the platform's wire settings
proc correlate_estimates {rules} {
  set_extraction_rules_file -flow $rules
}

# Hold repair that pads only the ends that miss the margin
proc hold_repair_options {missed_only} {
  if {$missed_only} {
    return -hold_missed_only
  }
  return {}
}
