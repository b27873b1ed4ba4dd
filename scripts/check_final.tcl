# ==================================================================
# check_final.tcl    Keep-out and utilization of a routed level
# ==================================================================

source flow/common.tcl

set database $::env(DATABASE)
set misses 0

proc result {name passed detail} {
  global misses
  puts [format "%-22s %-5s %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
  incr misses [expr {!$passed}]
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
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# ------------------------------------------------------------------
# Utilization and SLVT share without fill
# ------------------------------------------------------------------

# Fill and decap cells (LEF class CORE SPACER) leave both figures.
# Taps stay in the utilization, as in the floorplan, but are no
# logic cells.
set used 0.0
set fill 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    incr fill
    continue
  }
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock] || $type eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]

# The slice's target holds within two points either way.
if {$level eq "kvp_slice"} {
  set lowest [expr {100.0 * $utilization - 2.0}]
  set highest [expr {100.0 * $utilization + 2.0}]
} else {
  set lowest 0.0
  set highest 100.0
}
result final_utilization [expr {$share >= $lowest && $share <= $highest}] \
  [format "%.1f %% of the core without %d fill cells, from %.0f to %.0f %%" $share $fill $lowest $highest]
result final_slvt_share [expr {$cells > 0 && $slvt <= 0.28 * $cells}] \
  [format "%d of %d logic cells (%.1f %%), at most 28 %%" $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0}]]

# ------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------

if {$level eq "kvp_top"} {
  lassign $keepout_centre x_share y_share
  set half [expr {$keepout_size / 2 * $dbu}]
  set x0 [expr {round($x_share * [$die dx] - $half)}]
  set y0 [expr {round($y_share * [$die dy] - $half)}]
  set x1 [expr {round($x_share * [$die dx] + $half)}]
  set y1 [expr {round($y_share * [$die dy] + $half)}]
  set tech [ord::get_db_tech]
  set kept {}
  foreach layer $keepout_layers {
    lappend kept [[$tech findLayer $layer] getRoutingLevel]
  }

  proc inside {box} {
    global x0 y0 x1 y1
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
  }

  # A via counts when either of its metals is a kept layer.
  proc kept_layer {layer} {
    global kept
    expr {[$layer getRoutingLevel] in $kept}
  }

  proc kept_via {via} {
    expr {[kept_layer [$via getBottomLayer]] || [kept_layer [$via getTopLayer]]}
  }

  # Cells, fill included
  set found {}
  foreach inst [$block getInsts] {
    if {[inside [$inst getBBox]]} {
      lappend found [$inst getName]
    }
  }
  result final_keepout_cells [expr {![llength $found]}] \
    "[llength $found] instances inside[expr {[llength $found] ? ": [lrange $found 0 4]" : ""}]"

  # Routed signal wires and vias
  set found {}
  set shapes 0
  set path [odb::dbWirePath]
  set segment [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set hit 0
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $segment]} {
        set shape [$segment cget -shape]
        if {![inside $shape]} {
          continue
        }
        if {[$shape isVia]} {
          set on [expr {[$shape getTechVia] ne "NULL" ? [kept_via [$shape getTechVia]] : [kept_via [$shape getVia]]}]
        } else {
          set on [kept_layer [$shape getTechLayer]]
        }
        if {$on} {
          incr shapes
          set hit 1
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  result final_keepout_wires [expr {![llength $found]}] \
    "$shapes shapes on $keepout_layers of [llength $found] signal nets inside[expr {[llength $found] ? ": [lrange $found 0 4]" : ""}]"

  # Supply wires and vias
  set found {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![inside $box]} {
          continue
        }
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set on [kept_via $via]
        } else {
          set on [kept_layer [$box getTechLayer]]
        }
        if {$on} {
          lappend found "[$net getName] [[expr {[$box isVia] ? [$via getBottomLayer] : [$box getTechLayer]}] getName]"
        }
      }
    }
  }
  set found [lsort -unique $found]
  result final_keepout_supply [expr {![llength $found]}] \
    "[llength $found] supply nets and layers inside[expr {[llength $found] ? ": [lrange $found 0 4]" : ""}]"
}

if {$misses} {
  puts "$misses final targets missed in $database"
  exit 1
}
puts "All final targets met in $database"
