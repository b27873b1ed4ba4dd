# ==================================================================
# routed_eco.tcl    Sessions shared by the top's routed ECO stages
# ==================================================================
#
# flow/posthold.tcl and flow/postswap.tcl each extract the database
# that they start from, then work one corner a session on that
# extraction, written to $spef.

# Extraction of a routed database, in a session that saves nothing,
# since extraction drops the detailed router's patches
proc extract_routed {database} {
  global build_dir platform_dir spef
  read_views {ss}
  read_db $build_dir/$database.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}

# The SDC counts the port delays from the register nearest the mean
# clock arrival of the parasitics loaded when it is read, so the
# extraction comes first, as in the sign-off, and again after the SDC.
# Read before the extraction, the SDC chose u_act_bcast/in_token[4] on
# the fourteenth run's final layout at SS and FF, where the sign-off
# chose u_page_map/entry_ppage[5] and u_act_bcast/pipe_data[99]: FF
# input hold read 10.5 ps better than the sign-off (act_data[27]) and
# SS input setup 15.7 ps worse (wt_tdata[132]). With the extraction
# first, both equal the sign-off's.
proc load_corner {corner database} {
  global build_dir level_sdc spef
  read_views [list $corner]
  read_db $build_dir/$database.odb
  set_layer_parasitics
  set_cell_choices
  read_spef $spef
  read_constraints $level_sdc
  read_spef $spef
}

# Whether a pin belongs to a slice
proc at_slice {name} {
  set cells [get_cells -quiet -of_objects [get_pins -quiet $name]]
  expr {[llength $cells] == 1 && [get_property $cells ref_name] eq "kvp_slice"}
}

# Worst slack of the paths to a pin, or nothing where none ends there
proc endpoint_slack {pin side} {
  set worst {}
  foreach path [find_timing_paths -to [get_pins $pin] -path_delay $side -group_path_count 1] {
    set worst [get_property $path slack]
  }
  return $worst
}

# Wire capacitance, in fF, that the loaded parasitics give a net
proc net_wire_cap {name} {
  sta::redirect_string_begin
  report_net -digits 4 $name
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: (?:[0-9.]+-)?([0-9.]+)} $text -> cap]} {
    error "no wire capacitance for net $name"
  }
  return $cap
}

# The extraction, with the nets made after it at their placement
# estimate. read_spef drops every estimate, so a net made in the
# session would time with no wire; each new net keeps its estimated
# wire capacitance as a load on the net instead.
proc read_extraction {new_nets} {
  global spef
  set caps {}
  if {[llength $new_nets]} {
    estimate_parasitics -placement
    foreach name $new_nets {
      dict set caps $name [net_wire_cap $name]
    }
  }
  read_spef $spef
  dict for {name cap} $caps {
    set_load $cap [get_nets $name]
  }
  # Each new net is read back, and the slew at its pins is asked for
  # first: on the sixteenth run's routed repair, a split leaf's loads
  # read 25.0 ps when asked for here and 52.5 ps when the other clock
  # pins were asked for first, with the same loads.
  dict for {name cap} $caps {
    if {abs([net_wire_cap $name] - $cap) > 0.001} {
      error "net $name reads [net_wire_cap $name] fF of wire, not its estimate of $cap fF"
    }
    foreach pin [get_pins -of_objects [get_nets $name]] {
      get_property $pin slew_max_rise
    }
  }
}
