# ==================================================================
# eco_provisions.tcl    ECO strips, stage slack and spares of a slice
# ==================================================================

source flow/common.tcl

set database  $::env(DATABASE)
set spef      $::env(SPEF)
set sdc_files [expr {[info exists ::env(SDC)] ? $::env(SDC) : $level_sdc}]
set misses 0

proc result {name passed detail} {
  global misses
  puts [format "%-22s %-5s %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
  incr misses [expr {!$passed}]
}

proc finish {} {
  global misses database
  if {$misses} {
    puts "$misses ECO provisions missed in $database"
    exit 1
  }
  puts "All ECO provisions met in $database"
  exit 0
}

# The specification's figures for the ECO of the rounding stage
set eco_cells     250
set slack_goal_ps 100.0
set stage         u_quant_round

foreach file [concat $database $spef $sdc_files] {
  if {![file readable $file]} {
    result files 0 "missing $file"
    finish
  }
}

# ------------------------------------------------------------------
# Database, SS only
# ------------------------------------------------------------------

read_views ss
if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {box} {
  global dbu
  expr {[$box getDX] * double([$box getDY]) / ($dbu * $dbu)}
}

# Overlap of two boxes given as {x0 y0 x1 y1}, in um2
proc overlap {first second} {
  global dbu
  lassign $first a0 b0 a1 b1
  lassign $second c0 d0 c1 d1
  set width [expr {min($a1, $c1) - max($a0, $c0)}]
  set height [expr {min($b1, $d1) - max($b0, $d0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  expr {$width * double($height) / ($dbu * $dbu)}
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Cells of the stage
set stage_cells {}
set stage_area 0.0
foreach inst [$block getInsts] {
  if {[string first $stage/ [$inst getName]] == 0} {
    lappend stage_cells $inst
    set stage_area [expr {$stage_area + [area [$inst getBBox]]}]
  }
}
if {![llength $stage_cells]} {
  result stage_cells 0 "no cell named $stage/*"
  finish
}
set mean_cell [expr {$stage_area / [llength $stage_cells]}]

# ------------------------------------------------------------------
# Free strips beside the latent banks
# ------------------------------------------------------------------

# The strip lies past the macro's halo and its hold buffer strip, as
# the floorplan cuts it.
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $eco_strip_masters} {
    set microns [pin_edge_strip $inst $eco_strip_width [expr {$macro_row_halo + $hold_strip_width}]]
    lappend strips [$inst getName] [lmap value $microns {expr {round($value * $dbu)}}]
  }
}

set strip_area 0.0
set site_area 0.0
set used_area 0.0
set blocked 0
foreach {name box} $strips {
  lassign $box x0 y0 x1 y1
  foreach blockage [$block getBlockages] {
    if {[corners [$blockage getBBox]] eq $box} {
      incr blocked
      break
    }
  }
  set strip_area [expr {$strip_area + ($x1 - $x0) * double($y1 - $y0) / ($dbu * $dbu)}]
  foreach row [$block getRows] {
    set site_area [expr {$site_area + [overlap $box [corners [$row getBBox]]]}]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} {
      continue
    }
    set used_area [expr {$used_area + [overlap $box [corners [$inst getBBox]]]}]
  }
}
set free_area [expr {$site_area - $used_area}]
set needed [expr {$eco_cells * $mean_cell}]

set count [expr {[llength $strips] / 2}]
result eco_strips [expr {$count == 2 && $blocked == $count && $site_area > 0.99 * $strip_area}] \
  [format "%d strips beside %s, %d kept from global placement, %.1f um2, %.1f um2 of it in rows" \
    $count $eco_strip_masters $blocked $strip_area $site_area]
result eco_strip_free [expr {$count > 0 && $free_area >= $needed}] \
  [format "%.1f um2 free (%.0f %%), %.1f um2 taken, %d cells of %.3f um2 need %.1f um2" $free_area \
    [expr {$site_area > 0 ? 100.0 * $free_area / $site_area : 0}] $used_area $eco_cells $mean_cell $needed]

# ------------------------------------------------------------------
# Spare gates beside the stage
# ------------------------------------------------------------------

set expected 0
foreach {name number} $spare_cells {
  incr expected $number
}
set spares {}
set ties 0
foreach inst [$block getInsts] {
  if {[string match spare_tie_* [$inst getName]]} {
    incr ties
  } elseif {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
result eco_spares [expr {[llength $spares] == $expected}] \
  "[llength $spares] spare gates and $ties tie cells, $expected listed in the flow"

# Distance from each spare's centre to the nearest centre of a stage
# cell, and whether it lies inside the stage's bounding box
set box [corners [[lindex $stage_cells 0] getBBox]]
set centres {}
foreach inst $stage_cells {
  set cell [corners [$inst getBBox]]
  set box [list [expr {min([lindex $box 0], [lindex $cell 0])}] [expr {min([lindex $box 1], [lindex $cell 1])}] \
               [expr {max([lindex $box 2], [lindex $cell 2])}] [expr {max([lindex $box 3], [lindex $cell 3])}]]
  lappend centres [expr {([lindex $cell 0] + [lindex $cell 2]) / 2.0}] [expr {([lindex $cell 1] + [lindex $cell 3]) / 2.0}]
}
set farthest 0.0
set total 0.0
set outside {}
foreach inst $spares {
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set nearest Inf
  foreach {cx cy} $centres {
    set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
  }
  set nearest [expr {$nearest / $dbu}]
  set farthest [expr {max($farthest, $nearest)}]
  set total [expr {$total + $nearest}]
  if {$x < [lindex $box 0] || $x > [lindex $box 2] || $y < [lindex $box 1] || $y > [lindex $box 3]} {
    lappend outside [$inst getName]
  }
}
lassign [lmap value $box {expr {$value / double($dbu)}}] bx0 by0 bx1 by1
if {![llength $spares]} {
  result eco_spare_distance 0 [format "no spare gate beside %s, its box (%.1f %.1f) (%.1f %.1f)" $stage $bx0 $by0 $bx1 $by1]
} else {
  result eco_spare_distance [expr {![llength $outside]}] \
    [format "nearest %s cell %.1f um away on average, %.1f um at most, %d outside its box (%.1f %.1f) (%.1f %.1f)%s" \
      $stage [expr {$total / [llength $spares]}] $farthest [llength $outside] $bx0 $by0 $bx1 $by1 \
      [expr {[llength $outside] ? ": [lrange $outside 0 4]" : ""}]]
}

# ------------------------------------------------------------------
# Setup slack of the stage at SS
# ------------------------------------------------------------------

# A warning from the SPEF reader names a net or pin that the layout
# lacks, which leaves that net without parasitics.
proc read_parasitics {} {
  global spef
  sta::redirect_string_begin
  set failed [catch {read_spef $spef} message]
  set captured [sta::redirect_string_end]
  if {!$failed && [regexp -line {^.*(?:WARNING|ERROR).*$} $captured message]} {
    set failed 1
  }
  if {$failed} {
    error "$spef: $message"
  }
}

# The SPEF is read again after the SDC, since the SDC's port loads
# and mean arrivals would otherwise leave the nets timed without it.
set ::clock_tree_built 1
if {[catch {
  read_parasitics
  read_constraints $sdc_files
  set_propagated_clock [all_clocks]
  read_parasitics
} message]} {
  result eco_stage_slack 0 "timing not set up: $message"
  finish
}

set worst Inf
set worst_pin ""
foreach inst $stage_cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
}
if {$worst_pin eq "" || $worst > 1e29} {
  result eco_stage_slack 0 "no timed path through $stage/"
} else {
  result eco_stage_slack [expr {$worst >= $slack_goal_ps}] \
    [format "%.1f ps through %s at SS, at least %.0f ps" $worst $worst_pin $slack_goal_ps]
  if {[info exists ::env(REPORT)]} {
    file mkdir [file dirname $::env(REPORT)]
    report_checks -path_delay max -through [sta::find_pin $worst_pin] -fields {slew capacitance fanout} \
      -digits 1 > $::env(REPORT)
  }
}

finish
