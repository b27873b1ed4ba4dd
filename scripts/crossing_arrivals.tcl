# ==================================================================
# crossing_arrivals.tcl    Clock arrivals at the clock domain crossing
# ==================================================================

source flow/common.tcl

set corner $::env(CORNER)
set spef $::env(SPEF)
set ::clock_tree_built 1
read_views [list $corner]
read_db $build_dir/final.odb
set_layer_parasitics
set_cell_choices
read_spef $spef
read_constraints $level_sdc
read_spef $spef

# Clock pins of the registers at both ends of every crossing path
set ends {clk {} ctrl_clk {}}
foreach {from to} {clk ctrl_clk ctrl_clk clk} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
               -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} {
    error "no timed path from $from to $to"
  }
  foreach path $paths {
    set launch [get_property $path startpoint]
    set capture [get_pins -of_objects [get_cells -of_objects [get_property $path endpoint]] -filter "name == CLK"]
    foreach {clock pin} [list $from $launch $to $capture] {
      if {[get_property $pin name] eq "CLK"} {
        dict set ends $clock [get_full_name $pin] 1
      }
    }
  }
}

# Mean and spread of the late arrivals at SS, the early ones at FF
set property [expr {$corner eq "ss" ? "arrival_max_rise" : "arrival_min_rise"}]
puts [format "Arrivals at the crossing registers, %s (%s, ps)" [string toupper $corner] \
  [expr {$corner eq "ss" ? "late" : "early"}]]
puts [format "%-16s %9s %9s %9s" clock registers mean spread]
foreach clock {clk ctrl_clk} {
  set arrivals [lmap name [dict keys [dict get $ends $clock]] {get_property [get_pins $name] $property}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set means $clock $mean
  puts [format "%-16s %9d %9.1f %9.1f" $clock [llength $arrivals] $mean \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}
puts [format "%-16s %9s %9.1f" "ctrl_clk - clk" "" [expr {[dict get $means ctrl_clk] - [dict get $means clk]}]]

# Worst slack of the crossing paths each way
puts [format "Worst slack of the crossing paths, %s (ps)" [string toupper $corner]]
puts [format "%-22s %9s %9s" path setup hold]
foreach {from to} {clk ctrl_clk ctrl_clk clk} {
  set slacks {}
  foreach check {max min} {
    set path [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check \
                        -group_path_count 1] 0]
    if {$path eq ""} {
      error "no timed $check path from $from to $to"
    }
    lappend slacks [get_property $path slack]
  }
  puts [format "%-22s %9.1f %9.1f" "$from to $to" {*}$slacks]
}
