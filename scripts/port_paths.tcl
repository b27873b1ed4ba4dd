# ==================================================================
# port_paths.tcl    Port enable paths and input hold of the top
# ==================================================================
#
# One corner a session (CORNER ss or ff), as the sign-off times them:
# the SDC counts the port delays from the register nearest the mean
# clock arrival of the corners loaded, and a session with SS and FF
# together chose one register for both, which read FF hold about 25 ps
# better than the sign-off on the ninth run. At SS the session reports
# the enables of the port registers and setup of every input bus, at FF
# hold of every input bus.

source flow/common.tcl

set stage $::env(STAGE_NAME)
set corner $::env(CORNER)
if {$corner ni {ss ff}} {
  error "CORNER must be ss or ff, not $corner"
}
set ::clock_tree_built [expr {$stage ne "place"}]
read_views [list $corner]
read_db $build_dir/$stage.odb
set_layer_parasitics
set_cell_choices
# The SDC counts the port delays from the register nearest the mean
# clock arrival of the parasitics loaded when it is read, so they come
# first, as in the sign-off, and the extraction again after the SDC.
# Read the other way, the fourteenth run's final layout read setup at SS
# 15.7 ps worse than the sign-off on wt_tdata[132].
proc load_parasitics {} {
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
}
load_parasitics
read_constraints $level_sdc
# A further SDC, read last, for the check's fault case
if {[info exists ::env(EXTRA_SDC)]} {
  read_constraints $::env(EXTRA_SDC)
}
load_parasitics
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build_dir/${stage}_port_paths_$corner.rpt"}]
set handle [open $report w]
puts $handle "Port paths of $level at $stage, $corner alone"
close $handle

# ------------------------------------------------------------------
# Enables of the port registers, setup at SS
# ------------------------------------------------------------------

if {$corner eq "ss"} {
  foreach port {res_ready wt_tvalid act_valid} {
    if {![llength [get_ports -quiet $port]]} {
      error "no port $port"
    }
    report_checks -path_delay max -from [get_ports $port] -group_path_count 1 \
      -fields {slew capacitance fanout} -digits 1 >> $report
  }
}

# ------------------------------------------------------------------
# Every input bus: setup at SS or hold at FF
# ------------------------------------------------------------------

set side [expr {$corner eq "ss" ? "max" : "min"}]
set check [expr {$corner eq "ss" ? "setup SS (ps)" : "hold FF (ps)"}]
# Inputs that the SDC holds by case analysis are left out and listed
set held {}
foreach file $level_sdc {
  set handle [open $file]
  foreach {found name} [regexp -all -inline {set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} [read $handle]] {
    lappend held {*}$name
  }
  close $handle
}
set buses {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name in $held} {
    continue
  }
  regsub {\[[0-9]+\]$} $name {} bus
  dict lappend buses $bus $port
}
set lines {}
lappend lines "Held by case analysis, not timed: [join $held {, }]"
lappend lines [format "%-24s %6s %14s" "input" "bits" $check]
set misses 0
dict for {bus ports} $buses {
  set slack {}
  foreach path [find_timing_paths -from $ports -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
  }
  if {$slack eq ""} {
    incr misses
    lappend lines [format "%-24s %6d %14s" $bus [llength $ports] "untimed"]
    continue
  }
  if {$slack < 0} {
    incr misses
  }
  lappend lines [format "%-24s %6d %14.1f" $bus [llength $ports] $slack]
}
set handle [open $report a]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
# Placement has no tree yet, so only the extracted layout is judged
set verdict "$misses input buses miss [expr {$corner eq "ss" ? "setup at SS" : "hold at FF"}], see $report"
if {[info exists ::env(SPEF)] && $misses > 0} {
  puts "port_paths: FAIL, $verdict"
  exit 1
}
puts "port_paths: $verdict"
