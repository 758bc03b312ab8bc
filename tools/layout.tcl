# laypnr's own commands and options, behind the procs that the layout scripts call

# Exact row and site counts, so that the outline frozen at RTL freeze comes out to the site.
# laypnr then leaves the die's corner off the origin, and align_tracks puts the tracks that
# make_tracks.tcl lays back in step with the rows.
proc layout_rows {site rows sites margin} {
  initialize_floorplan -site $site -rows $rows -sites $sites -core_space $margin
}

proc layout_align_tracks {} {
  align_tracks
}

# options that laypnr adds to OpenROAD's commands, by the step that uses them
proc layout_options {step} {
  switch -- $step {
    placement {
      return [list -random_seed $::env(PLACE_SEED)]
    }
    placement_repair {
      # ports held by case analysis (scan_en in the functional constraints) are buffered too
      return -case_ports
    }
    clock_tree {
      return [list -no_inverters -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)]
    }
    detailed_route {
      return [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
    }
    default {
      error "layout_options: no options for step $step"
    }
  }
}

# finish_route mends the markers that detailed_route leaves and returns the count that remains
proc layout_route_violations {} {
  finish_route
}

# extraction from the kit's rules, handed to the timer alone
proc layout_extract_for_timing {rules} {
  set_extraction_rules_file $rules
  extract_parasitics -for_timing
}
