# ==================================================================
# scan.tcl    Scan chain stitching after global placement
# ==================================================================

# ------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------

# Clock port behind a clock pin, through clock gates (CLK) and any
# cell with a single input, such as buffers and inverters
proc scan_clock_of {iterm} {
  global scan_clock_cache
  set net [$iterm getNet]
  set passed {}
  set clock ""
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists scan_clock_cache($name)]} {
      set clock $scan_clock_cache($name)
      break
    }
    lappend passed $name
    set port [lindex [$net getBTerms] 0]
    if {$port ne "" && [$port getIoType] eq "INPUT"} {
      set clock [$port getName]
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set inputs {}
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  foreach name $passed {
    set scan_clock_cache($name) $clock
  }
  return $clock
}

# Scan flops whose D input is reached from the given nets through
# combinational cells only
proc scan_flops_behind {nets} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set found $inst 1
          }
        } elseif {![$master isBlock] && ![$master isSequential]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $found]
}

# ------------------------------------------------------------------
# Partition and order
# ------------------------------------------------------------------

# Short side of the nodes' box, as a coordinate index
proc scan_across {nodes} {
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  expr {$width >= $height ? 1 : 0}
}

# Nodes are lists {x y weight object pin}, in microns. A flop weighs
# one and a block segment its chain length. The split runs across the
# short side of the nodes' box, so every part is a strip of the level.
# Segments go to a part by the middle of their share of the weight,
# and flops then fill each part up to an equal total, or up to the
# given weight of each part from the low side.
proc scan_split {nodes parts {targets {}}} {
  if {$parts == 1} {
    return [list $nodes]
  }
  set sorted [lsort -real -index [scan_across $nodes] $nodes]

  set total 0
  foreach node $sorted {
    incr total [lindex $node 2]
  }
  set given [llength $targets]
  if {!$given} {
    for {set part 0} {$part < $parts} {incr part} {
      lappend targets [expr {$total / $parts + ($part < $total % $parts ? 1 : 0)}]
    }
  } elseif {[tcl::mathop::+ {*}$targets] != $total} {
    error "scan part weights add up to [tcl::mathop::+ {*}$targets], the nodes to $total"
  }

  set segment_weight [lrepeat $parts 0]
  set segments [lrepeat $parts {}]
  set flops {}
  set before 0
  foreach node $sorted {
    set weight [lindex $node 2]
    if {[llength [lindex $node 4]]} {
      set middle [expr {$before + $weight / 2.0}]
      if {$given} {
        set part 0
        set bound [lindex $targets 0]
        while {$part < $parts - 1 && $middle >= $bound} {
          incr part
          incr bound [lindex $targets $part]
        }
      } else {
        set part [expr {min($parts - 1, int($middle * $parts / $total))}]
      }
      lset segment_weight $part [expr {[lindex $segment_weight $part] + $weight}]
      set members [lindex $segments $part]
      lappend members $node
      lset segments $part $members
    } else {
      lappend flops $node
    }
    incr before $weight
  }

  set result {}
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set quota [expr {[lindex $targets $part] - [lindex $segment_weight $part]}]
    if {$quota < 0} {
      error "a scan strip holds [lindex $segment_weight $part] flops in blocks, over its share of [lindex $targets $part]"
    }
    if {$part == $parts - 1} {
      set quota [expr {[llength $flops] - $start}]
    }
    set members [concat [lindex $segments $part] [lrange $flops $start [expr {$start + $quota - 1}]]]
    lappend result $members
    incr start $quota
  }
  return $result
}

# Weights that bring chains with the given fixed weights to totals as
# equal as possible, sharing out the free weight. A chain already
# above the level gets nothing.
proc scan_fill {fixed free} {
  set open {}
  for {set index 0} {$index < [llength $fixed]} {incr index} {
    lappend open [list $index [lindex $fixed $index]]
  }
  set open [lsort -integer -index 1 $open]
  while {1} {
    set level [expr {($free + [tcl::mathop::+ 0 {*}[lmap entry $open {lindex $entry 1}]]) / double([llength $open])}]
    if {[llength $open] == 1 || [lindex $open end 1] < $level} {
      break
    }
    set open [lrange $open 0 end-1]
  }

  set shares [lrepeat [llength $fixed] 0]
  set left $free
  foreach entry $open {
    lassign $entry index weight
    set share [expr {int(floor($level - $weight))}]
    lset shares $index $share
    incr left -$share
  }
  foreach entry $open {
    if {$left == 0} {
      break
    }
    set index [lindex $entry 0]
    lset shares $index [expr {[lindex $shares $index] + 1}]
    incr left -1
  }
  return $shares
}

# Serpentine through stripes that stand side by side along the long
# side of the nodes' box, from the stripe nearest the scan input. When
# the scan output lies at the same end, the even stripes are walked
# outwards and the odd ones back. The stripe count is chosen so that
# the walk ends on the scan output's side of the box.
proc scan_order {nodes start end} {
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set low_x [tcl::mathfunc::min {*}$xs]
  set high_x [tcl::mathfunc::max {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set high_y [tcl::mathfunc::max {*}$ys]
  if {$high_x - $low_x >= $high_y - $low_y} {
    set along 0
    set across 1
    set span [list $low_x $high_x]
    set side [list $low_y $high_y]
  } else {
    set along 1
    set across 0
    set span [list $low_y $high_y]
    set side [list $low_x $high_x]
  }
  lassign $span low high
  lassign $side low_side high_side
  set length [expr {max($high - $low, 1.0)}]

  # Stripe width for a walk of about length * depth / width plus the
  # steps inside a stripe, a third of its width on average. The depth
  # spans the middle 80% of the nodes, so that a few stray flops do not
  # widen every stripe.
  set spread [lsort -real [lmap node $nodes {lindex $node $across}]]
  set last [expr {[llength $spread] - 1}]
  set depth [expr {max(1.0, [lindex $spread [expr {int(0.9 * $last)}]] - [lindex $spread [expr {int(0.1 * $last)}]])}]
  set stripe [expr {max(1.0, sqrt(3.0 * $length * $depth / [llength $nodes]))}]
  set count [expr {max(1, int(ceil($length / $stripe)))}]

  set middle [expr {($low + $high) / 2.0}]
  set side_middle [expr {($low_side + $high_side) / 2.0}]
  set from_high [expr {[lindex $start $along] > $middle}]
  set start_low [expr {[lindex $start $across] <= $side_middle}]
  set end_low [expr {[lindex $end $across] <= $side_middle}]
  if {($count % 2 == 0) != ($start_low == $end_low)} {
    incr count
  }
  set fold [expr {([lindex $end $along] > $middle) == $from_high && $count > 1}]
  set stripe [expr {$length / $count}]

  set sequence {}
  if {$fold} {
    for {set index 0} {$index < $count} {incr index 2} {
      lappend sequence $index
    }
    for {set index [expr {$count % 2 ? $count - 2 : $count - 1}]} {$index > 0} {incr index -2} {
      lappend sequence $index
    }
  } else {
    for {set index 0} {$index < $count} {incr index} {
      lappend sequence $index
    }
  }

  set stripes [lrepeat $count {}]
  foreach node $nodes {
    set offset [expr {$from_high ? $high - [lindex $node $along] : [lindex $node $along] - $low}]
    set index [expr {min($count - 1, int($offset / $stripe))}]
    set members [lindex $stripes $index]
    lappend members $node
    lset stripes $index $members
  }

  set order {}
  set upward $start_low
  foreach index $sequence {
    set members [lsort -real -index $across [lindex $stripes $index]]
    if {!$upward} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set upward [expr {!$upward}]
  }
  return $order
}

# ------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------

# A net left with nothing but tie cells on it goes, with its cells.
proc scan_drop_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set ties {}
  foreach iterm [$net getITerms] {
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return
    }
    lappend ties [$iterm getInst]
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# Net on an output pin, made when the pin has none
proc scan_output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set name scan_[regsub -all {[^A-Za-z0-9_]} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Centre of a port or pin, in microns
proc scan_point {object} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  lassign [$object getAvgXY] found x y
  if {!$found} {
    set box [[$object getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc scan_distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# A pin counts as tied off when nothing but tie cells drives its net.
proc scan_tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal] &&
        ![string match TIE* [[[$candidate getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# ------------------------------------------------------------------
# Chain lengths of a stitched level, from its report
# ------------------------------------------------------------------

proc scan_chain_lengths {report} {
  set handle [open $report]
  set lengths {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*([0-9]+)\s+\S+\s+([0-9]+)\s} $line -> chain flops]} {
      lappend lengths $flops
    }
  }
  close $handle
  return $lengths
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

# chain_clocks gives the clock of each chain, by scan port index.
# block_chains maps a block master to the flop count of each of its
# own chains. A block's chain k runs from its scan_in[k] to its
# scan_out[k] and is clocked by whatever reaches its clk pin.
proc stitch_scan_chains {chain_clocks {block_chains {}}} {
  global build_dir scan_clock_cache
  array unset scan_clock_cache
  set block [ord::get_db_block]

  # Flops and block segments by clock
  set nodes {}
  set clock_of {}
  set unclocked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      set clock [scan_clock_of [$inst findITerm CLK]]
      if {$clock eq ""} {
        lappend unclocked [$inst getName]
        continue
      }
      dict set clock_of $inst $clock
      set point [scan_point [$inst findITerm CLK]]
      dict lappend nodes $clock [list {*}$point 1 $inst {}]
    } elseif {[dict exists $block_chains [$master getName]]} {
      set clock [scan_clock_of [$inst findITerm clk]]
      if {$clock eq ""} {
        lappend unclocked [$inst getName]
        continue
      }
      set index 0
      foreach length [dict get $block_chains [$master getName]] {
        set entry [scan_point [$inst findITerm scan_in\[$index\]]]
        set exit [scan_point [$inst findITerm scan_out\[$index\]]]
        set x [expr {([lindex $entry 0] + [lindex $exit 0]) / 2.0}]
        set y [expr {([lindex $entry 1] + [lindex $exit 1]) / 2.0}]
        dict lappend nodes $clock [list $x $y $length $inst $index]
        incr index
      }
    }
  }
  if {[llength $unclocked]} {
    error "no clock port reaches [llength $unclocked] scan elements: [lrange $unclocked 0 4]"
  }
  foreach clock [dict keys $nodes] {
    if {$clock ni $chain_clocks} {
      error "[llength [dict get $nodes $clock]] scan elements on $clock, which has no chain"
    }
  }

  # Block segments wired in series behind a scan port by the netlist.
  # Their links are kept, and the chain's own elements follow the last
  # segment, so the RTL and the stitched netlist agree on them.
  set series {}
  set taken {}
  for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    set clock [lindex $chain_clocks $index]
    set port [$block findBTerm scan_in\[$index\]]
    set net [$port getNet]
    set point [scan_point $port]
    set members {}
    set weight 0
    set length 0.0
    set wired [dict create members {} weight 0 length 0.0 point $point net $net]
    while {$net ne "NULL"} {
      set next {}
      set sinks {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal]} {
          lappend sinks $iterm
        }
        if {[dict exists $block_chains [[$inst getMaster] getName]] &&
            [regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> segment]} {
          if {[llength $next]} {
            error "[$net getName] drives more than one block scan input"
          }
          set next [list $inst $segment]
        }
      }

      # Placement may have buffered a long link. A lone buffer is
      # followed to its output.
      if {![llength $next]} {
        set sink [lindex $sinks 0]
        if {[llength $sinks] != 1 || ![string match BUF* [[[$sink getInst] getMaster] getName]]} {
          break
        }
        set length [expr {$length + [scan_distance $point [scan_point $sink]]}]
        foreach iterm [[$sink getInst] getITerms] {
          if {[$iterm isOutputSignal]} {
            set point [scan_point $iterm]
            set net [$iterm getNet]
          }
        }
        continue
      }
      lassign $next inst segment
      if {[dict exists $taken $next]} {
        error "[$inst getName]/scan_in\[$segment\] is wired into a scan chain twice"
      }
      dict set taken $next $index
      if {[scan_clock_of [$inst findITerm clk]] ne $clock} {
        error "[$inst getName]/scan_in\[$segment\] is wired into chain $index, which runs on $clock"
      }
      set input [$inst findITerm scan_in\[$segment\]]
      set output [$inst findITerm scan_out\[$segment\]]
      lappend members "[$inst getName]/scan_in\[$segment\]"
      incr weight [lindex [dict get $block_chains [[$inst getMaster] getName]] $segment]
      set length [expr {$length + [scan_distance $point [scan_point $input]]}]
      set point [scan_point $output]
      set net [scan_output_net $output]
      set wired [dict create members $members weight $weight length $length point $point net $net]
    }
    dict set series $index $wired
  }

  # Wired segments leave the free elements. One that no scan port
  # reaches cannot be placed on a chain.
  foreach clock [dict keys $nodes] {
    set free {}
    foreach node [dict get $nodes $clock] {
      lassign $node x y weight inst segment
      if {[llength $segment]} {
        if {[dict exists $taken [list $inst $segment]]} {
          continue
        }
        if {![scan_tied [$inst findITerm scan_in\[$segment\]]]} {
          error "[$inst getName]/scan_in\[$segment\] is wired, but no scan port reaches it"
        }
      }
      lappend free $node
    }
    dict set nodes $clock $free
  }

  # Synchronizer first stages: behind a reset port or a flop of another clock
  set first_stages {}
  foreach name {rst_n ctrl_rst_n} {
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
      foreach inst [scan_flops_behind [list [$port getNet]]] {
        dict set first_stages $inst $name
      }
    }
  }
  if {[llength [dict keys $nodes]] > 1} {
    foreach clock [dict keys $nodes] {
      set outputs {}
      foreach node [dict get $nodes $clock] {
        if {![llength [lindex $node 4]]} {
          lappend outputs [[[lindex $node 3] findITerm QN] getNet]
        }
      }
      foreach inst [scan_flops_behind $outputs] {
        if {[dict get $clock_of $inst] ne $clock} {
          dict set first_stages $inst $clock
        }
      }
    }
  }
  puts "Synchronizer first stages kept off chain ends: [dict size $first_stages]"

  # Chains of each clock, ordered from scan_in to scan_out
  set chains {}
  foreach clock [lsort -unique $chain_clocks] {
    set indices [lsearch -all -exact $chain_clocks $clock]
    set free [expr {[dict exists $nodes $clock] ? [dict get $nodes $clock] : {}}]
    set fixed [lmap index $indices {dict get $series $index weight}]
    set assigned {}
    if {[tcl::mathop::+ 0 {*}$fixed] == 0} {
      if {![llength $free]} {
        error "no scan elements on $clock for chains $indices"
      }
      set parts [scan_split $free [llength $indices]]
      foreach part $parts {
        if {![llength $part]} {
          error "$clock has fewer scan elements than its [llength $indices] chains"
        }
      }

      # Strips go to the chains in port order, nearest strip first
      set first [scan_point [$block findBTerm scan_in\[[lindex $indices 0]\]]]
      set ranked {}
      foreach part $parts {
        set x [expr {[tcl::mathop::+ {*}[lmap node $part {lindex $node 0}]] / [llength $part]}]
        set y [expr {[tcl::mathop::+ {*}[lmap node $part {lindex $node 1}]] / [llength $part]}]
        lappend ranked [list [scan_distance $first [list $x $y]] $part]
      }
      set parts [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
      foreach index $indices part $parts {
        lappend assigned $index $part
      }
    } else {
      # The free weight tops every chain up to an equal total. Strips
      # go to the chains in the order of their starting points across
      # the strips, so each chain continues into the strip beside it.
      set weight 0
      foreach node $free {
        incr weight [lindex $node 2]
      }
      set shares [scan_fill $fixed $weight]
      set across [expr {[llength $free] ? [scan_across $free] : 1}]
      set ranked {}
      foreach index $indices share $shares {
        lappend ranked [list $index [lindex [dict get $series $index point] $across] $share]
      }
      set ranked [lsort -real -index 1 $ranked]
      if {[llength $free]} {
        set parts [scan_split $free [llength $indices] [lmap entry $ranked {lindex $entry 2}]]
      } else {
        set parts [lrepeat [llength $indices] {}]
      }
      foreach entry $ranked part $parts {
        set index [lindex $entry 0]
        if {![llength $part] && ![llength [dict get $series $index members]]} {
          error "scan chain $index on $clock has neither wired segments nor elements of its own"
        }
        lappend assigned $index $part
      }
    }

    foreach {index part} $assigned {
      if {![llength $part]} {
        dict set chains $index [list $clock {}]
        continue
      }
      set start [dict get $series $index point]
      set end [scan_point [$block findBTerm scan_out\[$index\]]]
      set order [scan_order $part $start $end]

      # A first stage at the end moves back behind the last other element.
      set last [expr {[llength $order] - 1}]
      for {set position $last} {$position >= 0} {incr position -1} {
        set node [lindex $order $position]
        if {[llength [lindex $node 4]] || ![dict exists $first_stages [lindex $node 3]]} {
          break
        }
      }
      if {$position < 0} {
        error "scan chain $index holds only synchronizer first stages"
      }
      if {$position != $last} {
        set node [lindex $order $position]
        set order [lreplace $order $position $position]
        lappend order $node
      }
      dict set chains $index [list $clock $order]
    }
  }

  # Stitching, QN to SI and block scan_out to scan_in. The tie cells
  # that held SI low go with their nets.
  set stitched {}
  set lines {}
  lappend lines [format "%-5s %-9s %7s %6s %10s  %-40s %s" chain clock flops blocks length_um first last]
  foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] clock order
    set wired [dict get $series $index]
    set names [dict get $wired members]
    if {[llength $names]} {
      set net [dict get $wired net]
      set point [dict get $wired point]
      set length [dict get $wired length]
      set flops [dict get $wired weight]
      set blocks [llength $names]
    } else {
      set port [$block findBTerm scan_in\[$index\]]
      set net [$port getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in\[$index\]]
        $port connect $net
      }
      set point [scan_point $port]
      set length 0.0
      set flops 0
      set blocks 0
    }
    foreach node $order {
      lassign $node x y weight inst segment
      if {[llength $segment]} {
        if {[scan_clock_of [$inst findITerm clk]] ne $clock} {
          error "[$inst getName]/scan_in\[$segment\] would take its shift data across clocks"
        }
        set input [$inst findITerm scan_in\[$segment\]]
        set output [$inst findITerm scan_out\[$segment\]]
        lappend names "[$inst getName]/scan_in\[$segment\]"
        incr blocks
      } else {
        if {[dict get $clock_of $inst] ne $clock} {
          error "[$inst getName]/SI would take its shift data across clocks"
        }
        set input [$inst findITerm SI]
        set output [$inst findITerm QN]
        lappend names [$inst getName]
      }
      set old [$input getNet]
      $input disconnect
      $input connect $net
      scan_drop_tie $old
      dict set stitched $net 1
      set length [expr {$length + [scan_distance $point [scan_point $input]]}]
      set point [scan_point $output]
      set net [scan_output_net $output]
      incr flops $weight
    }

    set port [$block findBTerm scan_out\[$index\]]
    set old [$port getNet]
    if {$old ne "NULL"} {
      $port disconnect
      scan_drop_tie $old
    }
    $port connect $net
    set length [expr {$length + [scan_distance $point [scan_point $port]]}]
    lappend lines [format "%-5d %-9s %7d %6d %10.1f  %-40s %s" $index $clock $flops $blocks $length \
      [lindex $names 0] [lindex $names end]]
  }

  # Every scan input must now sit on a chain.
  set loose {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] &&
        ![dict exists $stitched [[$inst findITerm SI] getNet]]} {
      lappend loose [$inst getName]
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] scan flops are off the chains: [lrange $loose 0 4]"
  }

  set handle [open $build_dir/scan_chains.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}
