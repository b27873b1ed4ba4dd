# ==================================================================
# report.tcl    Timing, area and cell figures after placement
# ==================================================================

source flow/common.tcl
load_stage place
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {}

# ------------------------------------------------------------------
# Timing, setup at SS and hold at FF before the clock tree
# ------------------------------------------------------------------

lappend lines [format "%-32s %10.1f ps" "setup WNS (ss)" [sta::worst_slack -max -corner ss]]
lappend lines [format "%-32s %10.1f ps" "setup TNS (ss)" [sta::total_negative_slack -max -corner ss]]
lappend lines [format "%-32s %10.1f ps" "hold WNS (ff, ideal clocks)" [sta::worst_slack -min -corner ff]]
lappend lines [format "%-32s %10.1f ps" "hold TNS (ff, ideal clocks)" [sta::total_negative_slack -min -corner ff]]

report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 > $build_dir/place_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -digits 1 > $build_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place_drv.rpt

# Paths across the slice boundaries, to hold against the slice budgets
if {[llength [get_cells -quiet u_slice_*]]} {
  set slices [get_cells u_slice_*]
  report_checks -path_delay max -corner ss -to [get_pins -of_objects $slices -filter "direction == input"] \
    -group_path_count 5 -digits 1 > $build_dir/place_slice_inputs.rpt
  report_checks -path_delay max -corner ss -through [get_pins -of_objects $slices -filter "direction == output"] \
    -group_path_count 5 -digits 1 > $build_dir/place_slice_outputs.rpt
}

# ------------------------------------------------------------------
# Area and utilization
# ------------------------------------------------------------------

# Utilization counts cells, taps and macros over the core area.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set areas {cells 0.0 taps 0.0 macros 0.0}
set counts {}
set flops {scan 0 plain 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set name [$master getName]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } else {
    dict set areas cells [expr {[dict get $areas cells] + $area}]
  }
  regexp {_ASAP7_75t_(\w+)$} $name -> vt
  dict incr counts $vt
  if {[string match SDFH* $name]} {
    dict incr flops scan
  } elseif {[string match DFF* $name]} {
    dict incr flops plain
  }
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
lappend lines [format "%-32s %10.3f x %.3f um" "core" [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}]]
dict for {kind area} $areas {
  lappend lines [format "%-32s %10.1f um2" "$kind area" $area]
}
lappend lines [format "%-32s %10.1f %%" "utilization" [expr {100.0 * $used / $core_area}]]

# ------------------------------------------------------------------
# Cells by threshold flavour and scan
# ------------------------------------------------------------------

set total [tcl::mathop::+ {*}[dict values $counts]]
foreach vt $vt_tags {
  set count [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]
  lappend lines [format "%-32s %10d %6.1f %%" "cells [dict get $vt_names $vt]" $count [expr {100.0 * $count / $total}]]
}
lappend lines [format "%-32s %10d" "cells" $total]
lappend lines [format "%-32s %10d" "scan flops" [dict get $flops scan]]
lappend lines [format "%-32s %10d" "flops without scan" [dict get $flops plain]]

set handle [open $build_dir/place_report.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

write_def $build_dir/place.def
