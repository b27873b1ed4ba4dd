# ==================================================================
# check_floorplan.tcl    Floorplan and scan targets of a placed level
# ==================================================================

source flow/common.tcl

set database $::env(DATABASE)
set misses 0

proc result {name passed detail} {
  global misses
  puts [format "%-22s %-5s %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
  if {!$passed} {
    incr misses
  }
}

# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------

if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $level_lefs] {
    if {[file exists $lef]} {
      read_lef $lef
    }
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

# ------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------

set used 0.0
set logic 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  set used [expr {$used + $area}]
  if {![$master isBlock]} {
    incr cells
    if {[$master getType] ne "CORE_WELLTAP"} {
      set logic [expr {$logic + $area}]
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set used_share [expr {100.0 * $used / $core_area}]
set aspect [expr {[$die dx] / double([$die dy])}]

# The slice's target holds on the routed layout within two points
# either way. Placed cells have their growth to the routed layout
# still ahead, so the lower bar gives way by that growth.
if {$level eq "kvp_slice"} {
  set target [expr {100.0 * $utilization}]
  set lowest [expr {$target - 2.0 - 100.0 * $cell_growth * $logic / $core_area}]
  set highest [expr {$target + 2.0}]
  result utilization [expr {$used_share >= $lowest && $used_share <= $highest}] \
    [format "%.1f %% of the core, target %.0f %%, bar %.1f to %.0f %%" $used_share $target $lowest $highest]
  result aspect [expr {abs($aspect - $aspect_ratio) <= 0.1}] [format "%.2f, target %.2f" $aspect $aspect_ratio]
} else {
  result utilization [expr {$used_share <= 100.0}] [format "%.1f %% of the core" $used_share]
  result aspect [expr {abs($aspect - 3.0) <= 0.15}] [format "%.2f, target 3.00" $aspect]
}
result slvt_share [expr {$cells > 0 && $slvt <= 0.28 * $cells}] \
  [format "%d of %d cells, at most 28 %%" $slvt $cells]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

if {$level eq "kvp_slice"} {
  # Orientation by column and the top macro of each flush north
  set expected {}
  foreach {masters orient} $macro_columns {
    foreach master $masters {
      dict lappend expected $master $orient
    }
  }
  set wrong {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {![dict exists $expected $master] || [$inst getOrient] ni [dict get $expected $master]} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  result macro_orient [expr {[llength $macros] == 7 && ![llength $wrong]}] \
    "[llength $macros] macros, pins toward the logic[expr {[llength $wrong] ? ", wrong: $wrong" : ""}]"
  set flush 0
  foreach inst $macros {
    if {[$core yMax] - [[$inst getBBox] yMax] < 0.1 * $dbu} {
      incr flush
    }
  }
  result macros_north [expr {$flush == 4}] "$flush columns flush with the north edge"
} else {
  set wrong {}
  set slices {}
  foreach inst $macros {
    if {![regexp {^u_slice_([0-9]+)$} [$inst getName] -> index]} {
      lappend wrong [$inst getName]
      continue
    }
    set orient [expr {$index < $slice_columns ? "R0" : "MX"}]
    if {[$inst getOrient] ne $orient} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
    lappend slices [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] $index]
  }
  result macro_orient [expr {[llength $macros] == 8 && ![llength $wrong]}] \
    "[llength $macros] slices, north row R0 and south row MX[expr {[llength $wrong] ? ", wrong: $wrong" : ""}]"

  # Channels between neighbouring slices of a row
  set widest 0.0
  foreach north {1 0} {
    set edges {}
    foreach slice $slices {
      if {([lindex $slice 2] < $slice_columns) == $north} {
        lappend edges $slice
      }
    }
    set edges [lsort -integer -index 0 $edges]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
      set widest [expr {max($widest, [microns [expr {[lindex $right 0] - [lindex $left 1]}]])}]
    }
  }
  result channels [expr {[llength $slices] == 8 && $widest <= 12.0}] [format "widest %.2f um, at most 12 um" $widest]
}

# ------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------

if {$level eq "kvp_top"} {
  lassign $keepout_centre x_share y_share
  set half [expr {$keepout_size / 2 * $dbu}]
  set box [list [expr {round($x_share * [$die dx] - $half)}] [expr {round($y_share * [$die dy] - $half)}] \
                [expr {round($x_share * [$die dx] + $half)}] [expr {round($y_share * [$die dy] + $half)}]]
  lassign $box x0 y0 x1 y1
  set inside {}
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[$bbox xMin] < $x1 && [$bbox xMax] > $x0 && [$bbox yMin] < $y1 && [$bbox yMax] > $y0} {
      lappend inside [$inst getName]
    }
  }
  result keepout_cells [expr {![llength $inside]}] \
    "[llength $inside] instances inside[expr {[llength $inside] ? ": [lrange $inside 0 4]" : ""}]"

  set covered {}
  foreach obstruction [$block getObstructions] {
    set bbox [$obstruction getBBox]
    if {[$bbox xMin] <= $x0 && [$bbox yMin] <= $y0 && [$bbox xMax] >= $x1 && [$bbox yMax] >= $y1} {
      lappend covered [[$bbox getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer $keepout_layers {
    if {$layer ni $covered} {
      lappend missing $layer
    }
  }
  result keepout_layers [expr {![llength $missing]}] \
    "blocked on [lsort -unique $covered][expr {[llength $missing] ? ", open on $missing" : ""}]"

  set blocked 0
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {[$bbox xMin] <= $x0 && [$bbox yMin] <= $y0 && [$bbox xMax] >= $x1 && [$bbox yMax] >= $y1} {
      set blocked 1
    }
  }
  result keepout_blockage $blocked "placement blockage over the keep-out"
}

# ------------------------------------------------------------------
# Pins and routing layers
# ------------------------------------------------------------------

proc pin_edge {bterm} {
  global die
  set edges {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] <= [$die yMin]} { lappend edges bottom }
      if {[$box yMax] >= [$die yMax]} { lappend edges top }
      if {[$box xMin] <= [$die xMin]} { lappend edges left }
      if {[$box xMax] >= [$die xMax]} { lappend edges right }
    }
  }
  return [lsort -unique $edges]
}

if {$level eq "kvp_slice"} {
  set sides [list $pin_side *]
} else {
  set sides {}
  foreach {side patterns} [list top $north_pins bottom $south_pins left $west_pins] {
    foreach pattern $patterns {
      lappend sides $side $pattern
    }
  }
}
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {side pattern} $sides {
    if {[string match $pattern [$bterm getName]]} {
      set expected $side
      break
    }
  }
  incr counted
  if {$expected eq "" || [pin_edge $bterm] ne $expected} {
    lappend wrong "[$bterm getName] [pin_edge $bterm]"
  }
}
result pin_sides [expr {$counted > 0 && ![llength $wrong]}] \
  "$counted pins[expr {[llength $wrong] ? ", [llength $wrong] misplaced: [lrange $wrong 0 4]" : ""}]"

# Settings and pins against the specification's top layers, one for
# signal and clock nets and one for supplies
set handle [open signoff/$level.limits.toml]
set text [read $handle]
close $handle
regexp {top_layer\s*=\s*"(M[0-9])"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"(M[0-9])"} $text -> top_supply_layer
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
set supply_number [[$tech findLayer $top_supply_layer] getRoutingLevel]
set highest 0
set highest_supply 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level_number [[$box getTechLayer] getRoutingLevel]
      if {$supply} {
        set highest_supply [expr {max($highest_supply, $level_number)}]
      } else {
        set highest [expr {max($highest, $level_number)}]
      }
    }
  }
}
set highest_wire 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set highest_wire [expr {max($highest_wire, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
lassign [split $signal_layers -] lowest_setting highest_setting
set setting [[$tech findLayer $highest_setting] getRoutingLevel]
result routing_layers [expr {$setting == $top_number && $highest <= $top_number}] \
  "flow routes up to $highest_setting, pins up to M$highest, limit $top_layer"
result supply_layers [expr {$highest_supply > 0 && $highest_supply <= $supply_number && $highest_wire <= $supply_number}] \
  "supply pins up to M$highest_supply, supply wires up to M$highest_wire, limit $top_supply_layer"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# Scan enable reaches every flop from its port through buffers only
proc from_scan_enable {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set scan 0
set plain {}
set loose {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan
    if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
      lappend loose [$inst getName]
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend plain [$inst getName]
  }
}
result scan_flops [expr {$scan > 0 && ![llength $plain]}] \
  "$scan scan flops, [llength $plain] without scan[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"
result scan_enable [expr {![llength $loose]}] \
  "[llength $loose] scan flops off scan_en[expr {[llength $loose] ? ": [lrange $loose 0 4]" : ""}]"

if {$misses} {
  puts "$misses floorplan or scan targets missed in $database"
  exit 1
}
puts "All floorplan and scan targets met in $database"
