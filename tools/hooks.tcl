# Layout tool hooks

# Estimate wires from the extraction rules, so that placement and global routes foretell extraction
proc estimate_from_rules {rules} {
  set_extraction_rules_file $rules
}

# Trials that a later step takes back, wiring and parasitics included
proc trial_begin {} {
  begin_trial
}

proc trial_undo {} {
  end_trial -undo
}
