# ==================================================================
# ir_spread.tcl    Top static drop with slice current spread
# ==================================================================
#
# Stand-in for the top's ir check, whose solver draws a hardened block's
# current at the middle of each of its supply pin shapes. The slice's
# pins are M6 straps across its whole width, so every slice's 62.5 mW
# enters the top's grid at one column over its middle. This script
# solves the same grid with the same resistances, instance powers,
# supply and feed points as a sign-off run of the top (read from the
# run's ir folder) and changes one thing: each slice's current enters
# its straps where the slice's own cells and macros draw it.
#
#   STEP=map    slice database: the slice's power on each strap segment
#   STEP=solve  top database: the drop on one rail, MODEL=spread or
#               MODEL=pin (the sign-off's own model, for comparison)

set step $::env(STEP)

# Length of a strap segment that one sink stands for, a quarter of the
# M6 pitch; 5.4 and 2.7 um read within 0.1 points of it
set segment_um [expr {[info exists ::env(SEGMENT_UM)] ? $::env(SEGMENT_UM) : 1.35}]

# ------------------------------------------------------------------
# Slice power map
# ------------------------------------------------------------------

if {$step eq "map"} {
  read_db $::env(SLICE_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Instance power of the slice's sign-off run, and the locked macro
  # power that the sign-off adds to each macro
  set watts {}
  set handle [open $::env(SLICE_POWER)]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields 0] [lindex $fields 5]
  }
  close $handle
  set macro_mw {}
  set handle [open $::env(SLICE_LIMITS)]
  set section ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*\[(.*)\]} $line -> section]} continue
    if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([\d.]+)} $line -> master value]} {
      dict set macro_mw $master $value
    }
  }
  close $handle

  set output [open $::env(MAP) w]
  puts $output "# net\tx_um\ty_um\twatts (slice coordinates, scripts/ir_spread.tcl)"
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # Straps: the block pins of the rail
    set straps {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend straps [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
    if {![llength $straps]} {
      error "slice rail $net_name has no block pins"
    }

    # Power of each instance to the segment nearest it, a macro's over
    # its footprint in 1 um squares
    set bins {}
    set total 0.0
    set missing 0
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      set master [[$inst getMaster] getName]
      set power [expr {[dict exists $watts $name] ? [dict get $watts $name] : 0.0}]
      if {![dict exists $watts $name] && ![string match {FILLER*} $name] && ![string match {TAP*} $name]} {
        incr missing
      }
      if {[dict exists $macro_mw $master]} {
        set power [expr {$power + [dict get $macro_mw $master] / 1000.0}]
      }
      if {$power <= 0} continue
      set total [expr {$total + $power}]
      set box [$inst getBBox]
      set nx [expr {max(1, ([$box xMax] - [$box xMin]) / $dbu)}]
      set ny [expr {max(1, ([$box yMax] - [$box yMin]) / $dbu)}]
      if {[$inst isBlock] == 0} {
        set nx 1
        set ny 1
      }
      set share [expr {$power / ($nx * $ny)}]
      for {set i 0} {$i < $nx} {incr i} {
        set x [expr {[$box xMin] + ([$box xMax] - [$box xMin]) * ($i + 0.5) / $nx}]
        for {set j 0} {$j < $ny} {incr j} {
          set y [expr {[$box yMin] + ([$box yMax] - [$box yMin]) * ($j + 0.5) / $ny}]
          set best ""
          foreach strap $straps {
            set distance [expr {abs([lindex $strap 2] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best $strap
              set best_distance $distance
            }
          }
          lassign $best x0 x1 ys
          set count [expr {max(1, int(round(($x1 - $x0) / ($segment_um * $dbu))))}]
          set index [expr {min($count - 1, max(0, int(($x - $x0) * $count / ($x1 - $x0))))}]
          set key [list [expr {$x0 + ($x1 - $x0) * ($index + 0.5) / $count}] $ys]
          set sum [expr {[dict exists $bins $key] ? [dict get $bins $key] : 0.0}]
          dict set bins $key [expr {$sum + $share}]
        }
      }
    }
    if {$missing > 0} {
      puts "ir_spread: $missing slice instances have no power row and count 0 W"
    }
    dict for {key power} $bins {
      lassign $key x y
      puts $output [format "%s\t%.4f\t%.4f\t%.6e" $net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $power]
    }
    puts [format "ir_spread: %s %d segments, %.3f mW" $net_name [dict size $bins] [expr {$total * 1000}]]
  }
  close $output
}

# ------------------------------------------------------------------
# Drop on one rail of the top
# ------------------------------------------------------------------

if {$step eq "solve"} {
  set net_name $::env(NET)
  set model $::env(MODEL)

  # Inputs of the sign-off run's solver for this rail
  namespace eval ::run {}
  set handle [open $::env(RUN)/ir/$net_name.tcl]
  set found {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^set ::so::(volts|watts|ohms|sources) } $line -> name]} {
      eval [string map {::so:: ::run::} $line]
      lappend found $name
    }
  }
  close $handle
  if {[llength [lsort -unique $found]] != 4} {
    error "$::env(RUN)/ir/$net_name.tcl lacks one of volts, watts, ohms and sources"
  }

  read_db $::env(TOP_DB)
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  dict for {layer ohms} $::run::ohms {
    [$tech findLayer $layer] setResistance $ohms
  }
  foreach other [$block getNets] {
    switch [$other getSigType] {
      POWER  { set_pdnsim_net_voltage -net [$other getName] -voltage $::run::volts }
      GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
  }

  # Slice map of this rail
  set map {}
  set handle [open $::env(MAP)]
  while {[gets $handle line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line \t] rail x y power
    if {$rail eq $net_name} {
      lappend map [list $x $y $power]
    }
  }
  close $handle
  if {![llength $map]} {
    error "$::env(MAP) has no segments of $net_name"
  }
  set map_total 0.0
  foreach row $map {
    set map_total [expr {$map_total + [lindex $row 2]}]
  }

  # A sink: one small pin on M6, as wide as the slice's strap is high.
  # It is read as a LEF, so that the timing network knows the master.
  set side_um 0.288
  set side [expr {int(round($side_um * $dbu))}]
  set lef $::env(REPORT_DIR)/sink_$net_name.lef
  file mkdir $::env(REPORT_DIR)
  set handle [open $lef w]
  puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  puts $handle "MACRO SINK_$net_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $side_um BY $side_um ;"
  puts $handle "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [expr {[$net getSigType] eq "GROUND" ? "GROUND" : "POWER"}] ;"
  puts $handle "    PORT\n      LAYER M6 ;\n        RECT 0 0 $side_um $side_um ;\n    END\n  END $net_name"
  puts $handle "END SINK_$net_name\nEND LIBRARY"
  close $handle
  read_lef $lef
  set sink [$db findMaster SINK_$net_name]

  # A point of the slice in the top's coordinates
  proc to_top {inst x y} {
    lassign [$inst getLocation] left bottom
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch [$inst getOrient] {
      R0   { return [list [expr {$left + $x}] [expr {$bottom + $y}]] }
      MX   { return [list [expr {$left + $x}] [expr {$bottom + $height - $y}]] }
      MY   { return [list [expr {$left + $width - $x}] [expr {$bottom + $y}]] }
      R180 { return [list [expr {$left + $width - $x}] [expr {$bottom + $height - $y}]] }
    }
    error "[$inst getName] stands in [$inst getOrient], which this script does not map"
  }

  set slices 0
  set sinks 0
  set scene [sta::cmd_scene]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $::run::watts $name]} continue
    set power [dict get $::run::watts $name]
    if {$model eq "pin" || [[$inst getMaster] getName] ne "kvp_slice"} {
      psm::set_inst_power $inst $scene $power
      continue
    }
    incr slices

    # The slice's straps become plain wires of the rail, so that its
    # pins no longer join at one ideal node
    set iterm [$inst findITerm $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        lassign [to_top $inst [$geometry xMin] [$geometry yMin]] x0 y0
        lassign [to_top $inst [$geometry xMax] [$geometry yMax]] x1 y1
        odb::dbSBox_create $wire [$geometry getTechLayer] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
          [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] STRIPE
      }
    }
    $iterm disconnect

    # One sink on each segment, with its share of the slice's power
    foreach row $map {
      lassign $row x y share
      lassign [to_top $inst [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]] px py
      set cell [odb::dbInst_create $block $sink ir_sink_${slices}_$sinks]
      $cell setLocation [expr {$px - $side / 2}] [expr {$py - $side / 2}]
      $cell setPlacementStatus FIRM
      [$cell findITerm $net_name] connect $net
      psm::set_inst_power $cell $scene [expr {$power * $share / $map_total}]
      incr sinks
    }
  }
  puts "ir_spread: $model model, $slices slices spread over $sinks sinks on $net_name"

  # Feed points: the rail's pins become wires and the sources its pins
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net ir_source]
  }
  set pin [odb::dbBPin_create $bterm]
  foreach source $::run::sources {
    odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
  }
  $pin setPlacementStatus FIRM

  set report_dir $::env(REPORT_DIR)
  file mkdir $report_dir
  analyze_power_grid -net $net_name -voltage_file $report_dir/${net_name}_$model.voltage.csv

  # Worst node from the voltage file
  set handle [open $report_dir/${net_name}_$model.voltage.csv]
  gets $handle
  set worst -1.0
  set rows 0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {[$net getSigType] eq "GROUND" ? $volts : $::run::volts - $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$instance $layer ($x, $y)"
    }
    incr rows
  }
  close $handle
  if {$rows == 0} {
    error "no node voltages for $net_name"
  }
  set percent [expr {100.0 * $worst / $::run::volts}]
  set limit ""
  set handle [open $::env(LIMITS)]
  regexp {\mir_drop_pct\s*=\s*([\d.]+)} [read $handle] -> limit
  close $handle
  if {$limit eq ""} {
    error "$::env(LIMITS) gives no ir_drop_pct"
  }
  set handle [open $report_dir/${net_name}_$model.txt w]
  puts $handle [format "%-8s %-7s %8.2f mV %6.2f %%  limit %.2f %%  %s  worst at %s" $net_name $model \
    [expr {$worst * 1000}] $percent $limit [expr {$percent <= $limit ? "pass" : "FAIL"}] $where]
  close $handle
  puts [format "ir_spread: %s %s drop %.2f mV, %.2f %% at %s" $net_name $model [expr {$worst * 1000}] $percent $where]
}
