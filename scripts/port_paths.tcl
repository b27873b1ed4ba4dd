# ==================================================================
# port_paths.tcl    Port enable paths and input hold of the top
# ==================================================================

source flow/common.tcl

set stage $::env(STAGE_NAME)
set ::clock_tree_built [expr {$stage ne "place"}]
load_stage $stage
if {[info exists ::env(SPEF)]} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  estimate_parasitics -placement
}
set report $build_dir/${stage}_port_paths.rpt

# ------------------------------------------------------------------
# Enables of the port registers, setup at SS
# ------------------------------------------------------------------

set handle [open $report w]
puts $handle "Port paths of $level at $stage"
close $handle
foreach port {res_ready wt_tvalid act_valid} {
  if {![llength [get_ports -quiet $port]]} {
    error "no port $port"
  }
  report_checks -path_delay max -corner ss -from [get_ports $port] -group_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $report
}

# ------------------------------------------------------------------
# Input hold at FF, the worst path of every input bus
# ------------------------------------------------------------------

set buses {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  regsub {\[[0-9]+\]$} $name {} bus
  dict lappend buses $bus $port
}
set lines {}
lappend lines [format "%-24s %6s %12s %12s" "input" "bits" "hold FF (ps)" "setup SS (ps)"]
set misses 0
dict for {bus ports} $buses {
  set hold {}
  set setup {}
  foreach path [find_timing_paths -from $ports -path_delay min -corner ff -group_path_count 1] {
    set hold [get_property $path slack]
  }
  foreach path [find_timing_paths -from $ports -path_delay max -corner ss -group_path_count 1] {
    set setup [get_property $path slack]
  }
  if {$hold eq "" && $setup eq ""} {
    lappend lines [format "%-24s %6d %12s %12s" $bus [llength $ports] "untimed" "untimed"]
    continue
  }
  if {($hold ne "" && $hold < 0) || ($setup ne "" && $setup < 0)} {
    incr misses
  }
  lappend lines [format "%-24s %6d %12s %12s" $bus [llength $ports] \
    [expr {$hold eq "" ? "-" : [format %.1f $hold]}] [expr {$setup eq "" ? "-" : [format %.1f $setup]}]]
}
set handle [open $report a]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
# Placement has no tree yet, so only the extracted layout is judged
if {[info exists ::env(SPEF)] && $misses > 0} {
  puts "port_paths: FAIL, $misses input buses miss hold at FF or setup at SS, see $report"
  exit 1
}
puts "port_paths: $misses input buses miss hold at FF or setup at SS, see $report"
