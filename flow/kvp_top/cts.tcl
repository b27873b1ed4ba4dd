# ==================================================================
# cts.tcl    Projector top clock trees and timing repair
# ==================================================================

source flow/common.tcl
source flow/repair.tcl
source flow/layers.tcl
source flow/kvp_top/strips.tcl
load_stage place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

proc micron {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list [micron $x] [micron $y]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc nearest {value candidates} {
  set best [lindex $candidates 0]
  foreach candidate $candidates {
    if {abs($candidate - $value) < abs($best - $value)} {
      set best $candidate
    }
  }
  return $best
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Points at most one step apart along straight runs between waypoints
proc path_points {waypoints step} {
  set points {}
  set from [lindex $waypoints 0]
  foreach to [lrange $waypoints 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [distance $from $to]
    if {$length > 0} {
      set count [expr {int(ceil($length / $step))}]
      for {set i 1} {$i <= $count} {incr i} {
        lappend points [list [expr {$x0 + ($x1 - $x0) * $i / $count}] [expr {$y0 + ($y1 - $y0) * $i / $count}]]
      }
    }
    set from $to
  }
  return $points
}

# Run from one point to another, x first or y first, that passes over
# no slice; empty if neither does
proc clear_route {from to} {
  global slices
  foreach corner [list [list [lindex $to 0] [lindex $from 1]] [list [lindex $from 0] [lindex $to 1]]] {
    set clear 1
    foreach {a b} [list $from $corner $corner $to] {
      set x0 [expr {min([lindex $a 0], [lindex $b 0])}]
      set x1 [expr {max([lindex $a 0], [lindex $b 0])}]
      set y0 [expr {min([lindex $a 1], [lindex $b 1])}]
      set y1 [expr {max([lindex $a 1], [lindex $b 1])}]
      foreach slice $slices {
        set box [$slice getBBox]
        if {$x1 > [micron [$box xMin]] && $x0 < [micron [$box xMax]] &&
            $y1 > [micron [$box yMin]] && $y0 < [micron [$box yMax]]} {
          set clear 0
        }
      }
    }
    if {$clear} {
      return [list $from $corner $to]
    }
  }
  return {}
}

# ------------------------------------------------------------------
# Tree building
# ------------------------------------------------------------------

# Buffers at the points, each driving the next from the given net; the
# output net of the last one is returned
proc clock_chain {name net points master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master]
  set index 0
  foreach point $points {
    lassign $point x y
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    # The net must not share the buffer's name, or Yosys cannot read the
    # written netlist.
    set net [odb::dbNet_create $block ${name}_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    incr index
  }
  return $net
}

# Binary tree along the long side of a strip of sinks {x y iterm}, fed
# from a net at a point. Branch points stand at the centres of halved
# intervals and repeaters split each run into equal steps, so every
# sink sees the same buffers and the same wire down to its leaf.
proc strip_tree {name net point sinks} {
  global clock_buffer clock_leaf_buffer clock_leaf_size clock_leaf_span clock_leaf_reach clock_chain_spacing
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set across [expr {1 - $along}]
  set values [lmap sink $sinks {lindex $sink $along}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set cross [lindex [centroid $sinks] $across]
  set levels [expr {int(ceil(log(max(1.0, ($high - $low) / $clock_leaf_span)) / log(2)))}]
  set intervals [expr {1 << $levels}]
  set width [expr {max(0.001, ($high - $low) / $intervals)}]

  set bottom {}
  foreach sink $sinks {
    dict lappend bottom [expr {min($intervals - 1, int(([lindex $sink $along] - $low) / $width))}] $sink
  }

  set nodes [list [list 0 $net $point]]
  for {set level 0} {$level <= $levels} {incr level} {
    set span [expr {1 << ($levels - $level)}]
    set next {}
    foreach node $nodes {
      lassign $node index parent from
      set used 0
      for {set i [expr {$index * $span}]} {$i < ($index + 1) * $span} {incr i} {
        set used [expr {$used || [dict exists $bottom $i]}]
      }
      if {!$used} continue
      set centre [expr {$low + ($index + 0.5) * $span * $width}]
      if {$along == 0} {
        set to [list $centre $cross]
        set corner [list $centre [lindex $from 1]]
      } else {
        set to [list $cross $centre]
        set corner [list [lindex $from 0] $centre]
      }
      set points [path_points [list $from $corner $to] $clock_chain_spacing]
      if {![llength $points]} {
        set points [list $to]
      }
      set branch [clock_chain ${name}_${level}_$index $parent $points $clock_buffer]
      if {$level < $levels} {
        lappend next [list [expr {2 * $index}] $branch $to] [list [expr {2 * $index + 1}] $branch $to]
        continue
      }

      # Leaves in groups of equal size across the strip, each group at
      # most clock_leaf_reach across it on average
      set leaves [lsort -real -index $across [dict get $bottom $index]]
      set spread [expr {[lindex $leaves end $across] - [lindex $leaves 0 $across]}]
      set groups [expr {max(int(ceil([llength $leaves] / double($clock_leaf_size))),
                            int(ceil($spread / $clock_leaf_reach)))}]
      set size [expr {int(ceil([llength $leaves] / double($groups)))}]
      set leaf 0
      for {set first 0} {$first < [llength $leaves]} {incr first $size} {
        set group [lrange $leaves $first [expr {$first + $size - 1}]]
        set leaf_net [clock_chain ${name}_leaf_${index}_$leaf $branch [list [centroid $group]] $clock_leaf_buffer]
        foreach sink $group {
          [lindex $sink 2] connect $leaf_net
        }
        incr leaf
      }
    }
    set nodes $next
  }
}

# ------------------------------------------------------------------
# Arrivals and delay
# ------------------------------------------------------------------

proc sta_pins {iterms} {
  lmap iterm $iterms {sta::find_pin [$iterm getName]}
}

proc late_at {inst pin} {
  get_property [sta::find_pin [[$inst findITerm $pin] getName]] arrival_max_rise
}

# Mean, least and greatest clock arrival, late at SS or early at FF
proc arrival {pins {side late}} {
  set property [expr {$side eq "late" ? "arrival_max_rise" : "arrival_min_rise"}]
  set values [lmap pin $pins {get_property $pin $property}]
  list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc mean_arrival {pins {side late}} {
  lindex [arrival $pins $side] 0
}

proc latest {branches} {
  global branch_pins
  set latest 0.0
  foreach branch $branches {
    set latest [expr {max($latest, [mean_arrival [dict get $branch_pins $branch]])}]
  }
  return $latest
}

# Delay buffers in front of an input until the mean late arrival of
# the pins is within half a buffer of the target. The first buffer
# measures the step.
proc delay_to {iterm pins target name} {
  global clock_pad_buffer
  set location [location [$iterm getInst]]
  set step 0.0
  set count 0
  while {$count < 100} {
    set short [expr {$target - [mean_arrival $pins]}]
    if {$short <= 0 || ($step > 0 && $short < $step / 2)} break
    set added [expr {$step > 0 ? max(1, int(round($short / $step))) : 1}]
    for {set i 0} {$i < $added} {incr i} {
      insert_buffer -buffer_cell $clock_pad_buffer -load_pins [sta_pins [list $iterm]] \
        -location $location -buffer_name ${name}_pad -net_name ${name}_pad
    }
    estimate_parasitics -placement
    set step [expr {max(1.0, ($short - ($target - [mean_arrival $pins])) / $added)}]
    incr count $added
  }
  return $count
}

# ------------------------------------------------------------------
# Feeds
# ------------------------------------------------------------------

# Buffers of the trunk and of the trees already fed, with their late
# arrival
proc feed_points {} {
  global fed
  set pattern "^clk_(trunk|hub|(feed|tap|tree)_([join [concat $fed none] |]))_"
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && ![string match *_leaf_* [$inst getName]]} {
      lappend points [list [late_at $inst Y] [location $inst] [[$inst findITerm Y] getNet]]
    }
  }
  return $points
}

# Latest feed point that, with repeaters every clock_chain_spacing,
# still arrives a stage before the need, or the earliest one when there
# is no need or none meets it. The spare stage is made up with delay
# buffers.
proc best_feed {point {need {}}} {
  global clock_chain_spacing stage_delay
  set best {}
  set earliest {}
  foreach candidate [feed_points] {
    lassign $candidate time from net
    set route [clear_route $from $point]
    if {![llength $route]} continue
    set steps [expr {int(ceil([distance $from $point] / $clock_chain_spacing)) + 2}]
    set time [expr {$time + $steps * $stage_delay}]
    if {$need ne "" && $time <= $need && (![llength $best] || $time > [lindex $best 0])} {
      set best [list $time $route $net]
    }
    if {![llength $earliest] || $time < [lindex $earliest 0]} {
      set earliest [list $time $route $net]
    }
  }
  expr {[llength $best] ? $best : $earliest}
}

# The chain's first repeater stands beside its feed point. A first
# step of a full spacing loaded the feed buffer with that wire on top of
# its own tree, which made its subtree late and drove the repeater at
# 64.1 ps of slew at SS.
proc hang {name iterm point {need {}}} {
  global clock_chain_spacing clock_buffer
  lassign [best_feed $point $need] time route net
  if {$need ne "" && $time > $need} {
    puts [format "%s needs %.1f ps at SS, the earliest feed point gives %.1f ps" $name $need $time]
  }
  set points [concat [lrange $route 0 0] [lrange [path_points $route $clock_chain_spacing] 0 end-1]]
  $iterm connect [clock_chain clk_feed_$name $net $points $clock_buffer]
}

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

# Buffers and clock gates of both trees, from the ports down
proc clock_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set nets [lmap port {clk ctrl_clk} {[$block findBTerm $port] getNet}]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [string match SDFH* [$master getName]]} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lappend cells $inst
        lappend next [$output getNet]
      }
    }
    set nets $next
  }
  return $cells
}

proc legalize {} {
  global legal_displacement
  pull_onto_rows
  detailed_placement -max_displacement $legal_displacement
  estimate_parasitics -placement
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# Both clocks at the crossing registers, and each slice pin with the
# view's latency against the top registers that exchange data with
# the slice
proc write_clock_report {file} {
  global crossing_pins slice_latency talkers
  set lines {}
  lappend lines "Arrivals at the crossing registers (ps, SS late and FF early)"
  lappend lines [format "%-16s %9s %9s %9s %9s %9s" clock registers "SS mean" "SS spread" "FF mean" "FF spread"]
  foreach clock {clk ctrl_clk} {
    set pins [dict get $crossing_pins $clock]
    lassign [arrival $pins late] late low high
    lassign [arrival $pins early] early early_low early_high
    lappend lines [format "%-16s %9d %9.1f %9.1f %9.1f %9.1f" $clock [llength $pins] \
      $late [expr {$high - $low}] $early [expr {$early_high - $early_low}]]
    dict set means $clock [list $late $early]
  }
  lassign [dict get $means clk] clk_late clk_early
  lassign [dict get $means ctrl_clk] control_late control_early
  lappend lines [format "%-16s %9s %9.1f %9s %9.1f" "ctrl_clk - clk" "" \
    [expr {$control_late - $clk_late}] "" [expr {$control_early - $clk_early}]]
  lappend lines ""
  lappend lines "Slice pins plus view latency against their top registers (ps)"
  lappend lines [format "%-16s %9s %9s %9s %9s %9s %9s" slice "SS pin" "SS view" "SS error" \
    "FF pin" "FF view" "FF error"]
  dict for {name pins} $talkers {
    set pin [list [sta::find_pin $name/clk]]
    set late [mean_arrival $pin late]
    set early [mean_arrival $pin early]
    set view_late [dict get $slice_latency ss]
    set view_early [dict get $slice_latency ff]
    lappend lines [format "%-16s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $name \
      $late $view_late [expr {$late + $view_late - [mean_arrival $pins late]}] \
      $early $view_early [expr {$early + $view_early - [mean_arrival $pins early]}]]
  }
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

# ------------------------------------------------------------------
# Registers on either side of the crossing and of each slice
# ------------------------------------------------------------------

proc path_ends {args} {
  set ends {}
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 100000 \
                  -unique_paths_to_endpoint] {
    lappend ends [get_property $path startpoint] [get_property $path endpoint]
  }
  return $ends
}

proc register_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    # Ports start the paths of the slices' wired scan inputs
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set found [$inst getName] [sta::find_pin [[$inst findITerm CLK] getName]]
    }
  }
  dict values $found
}

set control_net [[$block findBTerm ctrl_clk] getNet]
set crossing {}
foreach {from to} {ctrl_clk clk clk ctrl_clk} {
  set ends [path_ends -from [get_clocks $from] -to [get_clocks $to] -endpoint_path_count 1000]
  foreach pin [register_clock_pins $ends] {
    dict set crossing [get_full_name $pin] $pin
  }
}
set crossing_pins {clk {} ctrl_clk {}}
foreach pin [dict values $crossing] {
  set clock [expr {[[sta::sta_to_db_pin $pin] getNet] eq $control_net ? "ctrl_clk" : "clk"}]
  dict lappend crossing_pins $clock $pin
}

set slices {}
foreach inst [lsort -command compare_names [$block getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices $inst
  }
}
set talkers {}
foreach slice $slices {
  set name [$slice getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  dict set talkers $name [register_clock_pins [concat \
    [path_ends -from [get_pins $name/clk] -endpoint_path_count 1] \
    [path_ends -to $inputs -endpoint_path_count 1]]]
}

# ------------------------------------------------------------------
# Floorplan landmarks
# ------------------------------------------------------------------

# Slice rows, spine and channels
foreach slice $slices {
  set box [$slice getBBox]
  if {[$slice getOrient] eq "R0"} {
    set north_bottom [micron [$box yMin]]
  } else {
    set south_top [micron [$box yMax]]
  }
}
set spine_y [expr {($north_bottom + $south_top) / 2}]

# Channel centres, the edge strips included
set edges [list [micron [$core xMin]]]
foreach slice $slices {
  if {[$slice getOrient] eq "R0"} {
    lappend edges [micron [[$slice getBBox] xMin]] [micron [[$slice getBBox] xMax]]
  }
}
lappend edges [micron [$core xMax]]
set channels {}
foreach {left right} [lsort -real $edges] {
  lappend channels [expr {($left + $right) / 2}]
}

# ------------------------------------------------------------------
# Clock sinks by region
# ------------------------------------------------------------------

# Registers and clock gates fall into the spine or one half of a
# channel, each a branch of its own
set clock_net [[$block findBTerm clk] getNet]
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set branches {}
set registers {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  lassign [location $inst] x y
  if {$y >= $south_top && $y < $north_bottom} {
    set region spine
  } else {
    set region [format "channel_%s%.0f" [expr {$y > $spine_y ? "n" : "s"}] [nearest $x $channels]]
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    # An ICGx1 drives its tree with more than 60 ps of slew at SS
    $inst swapMaster $gate_master
    dict lappend branches ${region}_gates $iterm
  } else {
    dict lappend branches ${region}_registers $iterm
    lappend registers [list $x $y]
  }
}

# Slice clock pins come off the net and are hung back after the trees
foreach slice $slices {
  [$slice findITerm clk] disconnect
}

# ------------------------------------------------------------------
# Trunk, branches and their trees
# ------------------------------------------------------------------

# Trunk from a buffer at the port, along the port's edge, then along
# the spine to a hub in the channel nearest the registers
set hub [list [nearest [lindex [centroid $registers] 0] [lrange $channels 1 end-1]] $spine_y]
set port [$block findBTerm clk]
lassign [$port getFirstPinLocation] found port_x port_y
set start [list [expr {max([micron $port_x], [micron [$core xMin]] + 1.0)}] [micron $port_y]]
set points [concat [list $start] [path_points [list $start [list [lindex $start 0] $spine_y] $hub] \
  $clock_chain_spacing]]
set trunk_net [clock_chain clk_trunk $clock_net [lrange $points 0 end-1] $clock_buffer]
set hub_net [clock_chain clk_hub $trunk_net [list $hub] $clock_tap_buffer]

# Every branch gets a tap and a strip tree, every clock gate a strip
# tree of its own. The taps hang on the hub until the branch latencies
# are known.
set taps {}
set branch_pins {}
set gate_index 0
dict for {branch iterms} $branches {
  set point [centroid [lmap iterm $iterms {location [$iterm getInst]}]]
  foreach iterm $iterms {
    $iterm disconnect
  }
  set net [clock_chain clk_tap_$branch $hub_net [list $point] $clock_tap_buffer]
  dict set taps $branch [$block findInst clk_tap_${branch}_0]

  if {[string match *_registers $branch]} {
    strip_tree clk_tree_$branch $net $point [lmap iterm $iterms {concat [location [$iterm getInst]] $iterm}]
    dict set branch_pins $branch [sta_pins $iterms]
    continue
  }
  set pins {}
  foreach iterm $iterms {
    $iterm connect $net
    set gate [$iterm getInst]
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach load [$gated getITerms] {
      if {[$load getInst] eq $gate} continue
      lappend sinks [concat [location [$load getInst]] $load]
      lappend pins [sta::find_pin [$load getName]]
      $load disconnect
    }
    strip_tree clk_tree_gate$gate_index $gated [location $gate] $sinks
    incr gate_index
  }
  dict set branch_pins $branch $pins
}

# A driver for each slice pin, just off the slice edge
set slice_drivers {}
foreach slice $slices {
  set name [$slice getName]
  set pin [$slice findITerm clk]
  lassign [$pin getAvgXY] found x y
  set y [expr {$y + ([$slice getOrient] eq "R0" ? -1 : 1) * $dbu}]
  set point [list [micron $x] [micron $y]]
  $pin connect [clock_chain clk_slice_$name $hub_net [list $point] $clock_tap_buffer]
  dict set slice_drivers $name [list [$block findInst clk_slice_${name}_0] $point]
}

legalize
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Branch latency from the tap output
set latency {}
dict for {branch tap} $taps {
  dict set latency $branch [expr {[mean_arrival [dict get $branch_pins $branch]] - [late_at $tap Y]}]
  [$tap findITerm A] disconnect
}
dict for {name driver} $slice_drivers {
  [[lindex $driver 0] findITerm A] disconnect
}
estimate_parasitics -placement

# ------------------------------------------------------------------
# Feed of the spine
# ------------------------------------------------------------------

# One repeater stage, from the trunk
set trunk [lmap inst [$block getInsts] {
  expr {[string match clk_trunk_* [$inst getName]] ? [late_at $inst Y] : [continue]}
}]
set stage_delay [expr {([tcl::mathfunc::max {*}$trunk] - [tcl::mathfunc::min {*}$trunk]) /
                        ([llength $trunk] - 1)}]

# The spine's registers are fed from the earliest point that reaches
# them, and every other branch is balanced against them.
set fed {}
foreach branch {spine_registers} {
  if {![dict exists $taps $branch]} continue
  set tap [dict get $taps $branch]
  hang $branch [$tap findITerm A] [location $tap]
  lappend fed $branch
  estimate_parasitics -placement
}

# ------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------

# The slice's Liberty view carries its own register latency on the
# clock pin (max_clock_tree_path), read here because the slice flow
# rewrites the view.
proc view_latency {corner} {
  global level_libs
  set handle [open [lindex [dict get $level_libs $corner] 0]]
  set text [read $handle]
  close $handle
  set start [string first max_clock_tree_path $text [string first {pin("clk")} $text]]
  set pattern {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}
  if {$start < 0 || ![regexp -start $start $pattern $text found value]} {
    error "no max_clock_tree_path on the clk pin of the $corner view"
  }
  return $value
}
set slice_latency [dict create ss [view_latency ss] ff [view_latency ff]]

# The register target is the latest fed branch, or later where a slice
# pin could not be clocked its latency ahead of it. A slice driver
# counts as one stage.
set target [latest $fed]
dict for {name driver} $slice_drivers {
  set earliest [lindex [best_feed [lindex $driver 1]] 0]
  set target [expr {max($target, $earliest + $stage_delay + [dict get $slice_latency ss])}]
}
puts [format "Register arrival target at SS: %.1f ps" $target]

# Fed branches to the target, then the other branches and the slice
# drivers hang on the trees
foreach branch $fed {
  delay_to [[dict get $taps $branch] findITerm A] [dict get $branch_pins $branch] $target clk_$branch
}
foreach branch [dict keys $taps] {
  if {$branch in $fed} continue
  set tap [dict get $taps $branch]
  set need [expr {$target - [dict get $latency $branch] - $stage_delay}]
  hang $branch [$tap findITerm A] [location $tap] $need
}
dict for {name driver} $slice_drivers {
  lassign $driver inst point
  hang slice_$name [$inst findITerm A] $point [expr {$target - [dict get $slice_latency ss] - $stage_delay}]
}

# The hung chains load the trees a little, so every branch goes to the
# latest of them
estimate_parasitics -placement
set target [expr {max($target, [latest [dict keys $taps]])}]
dict for {branch tap} $taps {
  delay_to [$tap findITerm A] [dict get $branch_pins $branch] $target clk_$branch
}
puts [format "Register arrival at SS: %.1f ps" $target]

# A slice pin is clocked its view latency ahead of the mean arrival of
# the top registers that exchange data with the slice, so that both
# sides see the same edge. The slice's own latency shrinks less from SS
# to FF than the top's arrivals do, so a pin balanced at SS would come
# out late at FF. Each pin is aimed early at SS by the amount that
# leaves both corners missing by the same margin.
dict for {name driver} $slice_drivers {
  set pins [dict get $talkers $name]
  set ratio [expr {[mean_arrival $pins early] / [mean_arrival $pins late]}]
  set advance [expr {([dict get $slice_latency ff] - $ratio * [dict get $slice_latency ss]) / (1 + $ratio)}]
  set pin_target [expr {[mean_arrival $pins] - [dict get $slice_latency ss] - $advance}]
  delay_to [[lindex $driver 0] findITerm A] [list [sta::find_pin $name/clk]] $pin_target clk_slice_$name
}

# ------------------------------------------------------------------
# ctrl_clk tree matched to the clk path
# ------------------------------------------------------------------

# The two clocks share no cell, so OCV counts on both full latencies.
# The ctrl_clk tree copies the clk path to the crossing register
# nearest the mean crossing arrival: the same cells in the same order
# with the same distances between them, folded into the spine beside
# the CSR block. Cell and wire delay then scale alike from SS to FF.
set ungated {}
dict for {branch pins} $branch_pins {
  if {[string match *_registers $branch]} {
    lappend ungated {*}$pins
  }
}
set clk_crossing [dict get $crossing_pins clk]
set mean [mean_arrival $clk_crossing]
set reference {}
foreach pin $clk_crossing {
  if {$pin ni $ungated} continue
  set off [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
  if {![llength $reference] || $off < [lindex $reference 0]} {
    set reference [list $off [sta::sta_to_db_pin $pin]]
  }
}

# Reference cells from the port down, without its delay buffers
set path {}
set iterm [lindex $reference 1]
while {[set driver [[$iterm getNet] getFirstOutput]] ne "NULL"} {
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {$master ne $clock_pad_buffer} {
    set path [linsert $path 0 [list $master [location $inst]]]
  }
  set iterm [$inst findITerm A]
}
set steps {}
set previous $start
foreach cell $path {
  lappend steps [distance $previous [lindex $cell 1]]
  set previous [lindex $cell 1]
}

# The copy runs back and forth along the spine from the port's edge.
# The turning point is chosen so that its last branch point stands the
# reference's last step from the CSR registers.
set control_sinks {}
foreach iterm [$control_net getITerms] {
  lappend control_sinks [concat [location [$iterm getInst]] $iterm]
  $iterm disconnect
}
lassign [centroid $control_sinks] leaf_x leaf_y
set low [expr {[micron [$core xMin]] + 1.0}]
set longest [tcl::mathfunc::max {*}[lrange $steps 0 end-1]]
set best {}
for {set span $longest} {$span < $longest + $clock_copy_span} {set span [expr {$span + 0.5}]} {
  set x $low
  set direction 1
  set places {}
  foreach step [lrange $steps 0 end-1] {
    if {$x + $direction * $step > $low + $span || $x + $direction * $step < $low} {
      set direction [expr {-$direction}]
    }
    set x [expr {$x + $direction * $step}]
    lappend places $x
  }
  set miss [expr {abs(abs($x - $leaf_x) - [lindex $steps end])}]
  if {![llength $best] || $miss < [lindex $best 0]} {
    set best [list $miss $places]
  }
}
set net $control_net
set index 0
foreach cell [lrange $path 0 end-1] x [lindex $best 1] {
  set net [clock_chain ctrl_clk_copy_$index $net [list [list $x $leaf_y]] [lindex $cell 0]]
  incr index
}

# Leaves of the reference's type
set control_sinks [lsort -real -index 0 $control_sinks]
set leaves [expr {int(ceil([llength $control_sinks] / double($clock_leaf_size)))}]
set size [expr {int(ceil([llength $control_sinks] / double($leaves)))}]
for {set first 0} {$first < [llength $control_sinks]} {incr first $size} {
  set group [lrange $control_sinks $first [expr {$first + $size - 1}]]
  set leaf_net [clock_chain ctrl_clk_leaf_$first $net [list [centroid $group]] [lindex $path end 0]]
  foreach sink $group {
    [lindex $sink 2] connect $leaf_net
  }
}

# Without the delay buffers, and with branch points that drive one load
# where the reference's drive several, the copy comes out early. Delay
# buffers at the port make up the difference at SS once the cells are
# legal.
legalize
delay_to [[$block findInst ctrl_clk_copy_0_0] findITerm A] [dict get $crossing_pins ctrl_clk] \
  [mean_arrival $clk_crossing] ctrl_clk
legalize

report_clock_figures cts_tree
write_clock_report $build_dir/cts_tree_clocks.txt

# ------------------------------------------------------------------
# Port budgets against the built tree
# ------------------------------------------------------------------

# The SDC is read again so that the port delays count from the mean
# register arrival of the tree.
set ::clock_tree_built 1
read_constraints $level_sdc
estimate_parasitics -placement

# ------------------------------------------------------------------
# Slew and load, setup at SS, then hold at FF
# ------------------------------------------------------------------

# The resizer counts the slices in its utilization, so this stage
# takes a cap of its own.
set max_repair_util $clock_repair_util
unset_case_analysis [get_ports scan_en]
repair_design -max_utilization $max_repair_util
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $max_repair_util
pull_onto_rows
detailed_placement -max_displacement $legal_displacement

# ------------------------------------------------------------------
# Hold at FF on a global route
# ------------------------------------------------------------------

# Placement estimates take every net at the kit's mean wire RC, while
# the port nets run on M7 at 40% of its resistance, so they read input
# hold 28 ps better than the routed top (median of the weight inputs,
# seventh run) and the repair left it short. A global route of the
# legal placement read the same median within 1 ps, so hold is repaired
# on one here, and the routing stage routes again from scratch.
#
# The route's parasitics are read back from a SPEF. On the route
# itself the resizer reroutes each net that it changes, and a hold
# repair of the top did not finish its first pass in 10 minutes.
set_route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The edge strips stay closed to both routers from here to the postswap
# stage (flow/kvp_top/strips.tcl).
close_edge_strips
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing -spef_file $build_dir/cts_groute.spef
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/cts_groute_$corner.spef
}
# The port nets stay open to the repair here. A run that kept them
# whole put 5,941 delay cells beside the input buffers at the spine's
# edges, and its global route went 22 gcells over on M6 and took weight
# inputs down the channels (wt_tdata[153] over 420 um, -358.9 ps of
# setup at SS), where the eighth run's routed straight across on M7.
# The posthold stage keeps them whole for the few cells it adds.
unset_dont_use $hold_cells
repair_hold $routed_hold_margin_ps
set_dont_use $hold_cells

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

pull_onto_rows
detailed_placement -max_displacement $legal_displacement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_clock_figures cts
report_timing_figures cts
write_clock_report $build_dir/cts_clocks.txt

save_stage cts
