# ==================================================================
# posthold.tcl    Scripted setup and hold ECO of the routed top
# ==================================================================
#
# The top's sign-off times each corner in a session of its own, and
# the SDC counts the port delays from the register nearest the mean
# clock arrival of that corner. A session with SS and FF loaded picks
# one register for both, which read FF hold about 25 ps better than the
# sign-off on the ninth run. So this stage works one corner a session:
#
#   posthold_extract  extracts the routed repair (postroute)
#   posthold_clock    SS alone: clock buffers whose loads see more than
#                     the target slew take the next larger size, parents
#                     first, and a leaf still over at the branch size is
#                     split in two; delay buffers at the ctrl_clk port
#                     come out while ctrl_clk arrives late against clk at
#                     the crossing registers. The changes are written to
#                     a table that the session below replays.
#   posthold_slew     SS alone: the clock changes replayed, the scan
#                     enable distribution rebuilt as a repeater line with
#                     branches, and slew and load repaired. Every change
#                     of cells and nets is written to a netlist table
#                     that the two sessions below replay before they
#                     time, so that the FF figures see the repaired
#                     loads.
#   posthold_hold     FF alone: hold slack of every endpoint under the
#                     margin, and of every input-port path
#   posthold          SS alone: setup on the input paths, delay cells
#                     from the FF figures and then from SS hold read
#                     live, each under a setup guard read live at SS,
#                     legalization of the new cells only, an
#                     incremental global route of the changed nets, and
#                     a detailed route on the guides
#
# A whole global route after such a repair took 40 weight inputs off
# M7 on the ninth run (-465.2 ps), so only the changed nets are routed
# again globally; the detailed route follows every net's guides.

source flow/common.tcl
source flow/layers.tcl
source flow/routed_eco.tcl

set stage $::env(STAGE)
set ::clock_tree_built 1

# Slew limit of the whole level, the kit's default_max_transition. The
# slice's timing view gives its inputs no limit of their own, and flat
# timing of the eighth run found 283 slice inputs over 320 ps on the
# spine's broadcast nets, up to 1.1 ns, which cost 58 ps of setup
# inside u_slice_0.
set posthold_max_transition_ps 320
set spef $build_dir/posthold_postroute.spef
set hold_table $build_dir/posthold_hold.tsv
# FF hold kept on input paths: the postswap stage's 3 ps, and 5 ps
# for the whole detailed route that follows this stage's changes
set posthold_input_hold_margin_ps 8.0
# FF hold under which any other endpoint takes delay cells: the 5 ps
# that the whole detailed route may take, so that the postswap stage
# starts at zero or above. The sixteenth run fixed only endpoints under
# zero, and its detailed route took u_reduce/g_elem[3].half_1[5]/SI from
# +1.0 ps to -1.3 ps, where no flavour swap could mend it.
set posthold_register_hold_threshold_ps 5.0
# FF hold kept on paths launched or captured inside a slice
source flow/$level/boundary.tcl

# Clock slew at SS that every clock buffer's loads are held to on the
# routed repair's extraction, against the SDC's 60 ps limit. The
# routed tree of the sixteenth run read 70.7 ps at the loads of
# clk_tree_spine_registers_leaf_18_1_0 (a BUFx8 driving 20 registers
# over 24 by 23 um, fed at 36.6 ps by a branch buffer with 15 leaves)
# and ended at 62.4 ps on its final layout; the whole detailed route
# of this stage and the postswap stage moved a buffer's load slew by
# -8.3 to +7.8 ps between the two extractions, so 10 ps is kept.
set posthold_clock_slew_target_ps 50.0
set clock_changes $build_dir/posthold_clock.tsv
set netlist_changes $build_dir/posthold_netlist.tsv
# Sizes a clock buffer may step through: the tree's leaf, branch and
# tap buffers (flow/kvp_top/setup.tcl) and the size between them. A
# leaf steps up to the branch size; one still over the target there
# has more wire than a larger driver mends (that leaf read 52.0 ps as
# a BUFx24), so it is split into two leaves of the leaf size.
set clock_buffer_steps {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_leaf_largest BUFx12f_ASAP7_75t_L

# Register that the SDC counts the ports of clk from in this session
proc reference_pin {} {
  foreach key [array names ::clock_arrival::chosen clk,*] {
    return [get_full_name $::clock_arrival::chosen($key)]
  }
  error "the SDC chose no reference register for clk"
}

# Endpoint pin, slack and the instances of the data path, launch to
# capture, of the worst path to each endpoint
proc path_rows {paths} {
  set rows {}
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port] && [$pin is_driver]} {
        lappend cells [get_full_name [$pin instance]]
      }
    }
    lappend rows [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] $cells]
  }
  return $rows
}

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

# In a session that saves nothing, since extraction drops the detailed
# router's patches
if {$stage eq "posthold_extract"} {
  extract_routed postroute
}

# ------------------------------------------------------------------
# Clock buffer sizes and leaf splits at SS
# ------------------------------------------------------------------

# Buffers of the clock trees: a buffer whose output net is a clock net
proc clock_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend buffers $inst
    }
  }
  return $buffers
}

# Loads of a buffer's output net
proc buffer_loads {inst} {
  set output [$inst findITerm Y]
  lmap iterm [[$output getNet] getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}
}

# Worst slew, in ps, at the loads of a buffer's output net
proc load_slew {inst} {
  set worst 0.0
  foreach iterm [buffer_loads $inst] {
    set pin [sta::find_pin [$iterm getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# Whether a clock buffer drives no other buffer
proc is_leaf {inst} {
  foreach iterm [buffer_loads $inst] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Buffers between a clock buffer and its clock's root
proc clock_depth {inst} {
  set depth 0
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    incr depth
    set inst $driver
  }
  return $depth
}

# Replaces a leaf by two leaves of the leaf size, each driving the half
# of its loads on one side of the median along the longer side of their
# box, at the centre of that half. Both nets are new, so that no part
# of the old leaf's extracted wire stays on either; the new buffers and
# nets are posthold_clock_<index>_<half>.
proc split_leaf {inst index} {
  global clock_buffer_steps
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [buffer_loads $inst] {
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $iterm]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $axis [lsort -integer -index [expr {1 - $axis}] $loads]]
  set half [expr {([llength $loads] + 1) / 2}]
  foreach load $loads {
    [lindex $load 2] disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  set master [[ord::get_db] findMaster [lindex $clock_buffer_steps 0]]
  set leaves {}
  foreach part {0 1} group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set leaf [odb::dbInst_create $block $master posthold_clock_${index}_$part]
    $leaf setLocation [expr {$x - [$master getWidth] / 2}] $y
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $input
    set net [odb::dbNet_create $block posthold_clock_${index}_${part}_net]
    $net setSigType CLOCK
    [$leaf findITerm Y] connect $net
    foreach load $group {
      [lindex $load 2] connect $net
    }
    lappend leaves $leaf
  }
  return $leaves
}

# Removes a buffer and hands its loads to its input net
proc remove_buffer {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$out getITerms] {expr {$iterm eq [$inst findITerm Y] ? [continue] : $iterm}}]
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  foreach iterm $loads {
    $iterm connect $in
  }
  return [$in getName]
}

# Replays the changes of the posthold_clock session in their order and
# returns their count. New nets take placement estimates and every
# other net its extraction.
proc apply_clock_changes {} {
  global clock_changes spef
  set block [ord::get_db_block]
  set handle [open $clock_changes]
  set count 0
  set splits 0
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    lassign $fields change name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock change table: no buffer $name"
    }
    if {$change eq "size"} {
      lassign $fields change name from to
      if {[[$inst getMaster] getName] ne $from} {
        error "clock change table: $name is not a $from"
      }
      $inst swapMaster [[ord::get_db] findMaster $to]
    } elseif {$change eq "split"} {
      split_leaf $inst [lindex $fields 2]
      incr splits
    } elseif {$change eq "remove"} {
      remove_buffer $inst
    } else {
      error "clock change table: unknown change $change"
    }
    incr count
  }
  close $handle
  if {$splits} {
    suppress_message STA 1648
    suppress_message STA 1650
    suppress_message STA 1651
    read_extraction [split_nets]
  }
  return $count
}

# Rows of the clock change table
proc clock_change_count {} {
  global clock_changes
  set handle [open $clock_changes]
  set count [llength [lsearch -all -regexp [split [read $handle] \n] {^[^#]}]]
  close $handle
  return $count
}

# Nets of the split leaves
proc split_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match posthold_clock_* [$net getName]]} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Clock pins of the registers that launch or capture a path from one
# clock to the other, by clock
proc crossing_clock_pins {} {
  set ends {clk {} ctrl_clk {}}
  foreach {from to} {clk ctrl_clk ctrl_clk clk} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set launch [get_property $path startpoint]
      set capture [get_pins -of_objects [get_cells -of_objects [get_property $path endpoint]] -filter "name == CLK"]
      foreach {clock pin} [list $from $launch $to $capture] {
        if {[llength $pin] && [get_property $pin name] eq "CLK"} {
          dict set ends $clock [get_full_name $pin] 1
        }
      }
    }
  }
  foreach clock {clk ctrl_clk} {
    if {![dict size [dict get $ends $clock]]} {
      error "no crossing register of $clock"
    }
  }
  return $ends
}

# Mean late arrival, in ps, at the named clock pins
proc mean_late_arrival {names} {
  set arrivals [lmap name $names {get_property [get_pins $name] arrival_max_rise}]
  expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}

# ctrl_clk's offset from clk at the crossing registers, late at SS
proc crossing_offset {ends} {
  expr {[mean_late_arrival [dict keys [dict get $ends ctrl_clk]]] -
        [mean_late_arrival [dict keys [dict get $ends clk]]]}
}

if {$stage eq "posthold_clock"} {
  load_corner ss postroute
  set target $posthold_clock_slew_target_ps
  set start {}
  foreach inst [clock_buffers] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [load_slew $inst]]
  }
  # A pass steps each buffer over the target once, parents first, and
  # reads the slew of each live, since a parent's step changes its
  # children's input slew and a child's its parent's load.
  set changes {}
  set splits 0
  set short {}
  for {set pass 1} {$pass <= 8} {incr pass} {
    set over {}
    foreach inst [clock_buffers] {
      if {[load_slew $inst] > $target} {
        lappend over [list [clock_depth $inst] [$inst getName]]
      }
    }
    set stepped 0
    foreach entry [lsort -integer -index 0 [lsort -index 1 $over]] {
      set name [lindex $entry 1]
      set inst [[ord::get_db_block] findInst $name]
      set slew [load_slew $inst]
      if {$slew <= $target} continue
      puts [format "posthold_clock: %s %s at %.1f ps" $name [[$inst getMaster] getName] $slew]
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $clock_buffer_steps $master]
      set leaf [is_leaf $inst]
      if {$index < 0 || (!$leaf && $index == [llength $clock_buffer_steps] - 1) ||
          ($leaf && [llength [buffer_loads $inst]] < 2)} {
        dict set short $name 1
      } elseif {$leaf && $index >= [lsearch -exact $clock_buffer_steps $clock_leaf_largest]} {
        split_leaf $inst $splits
        lappend changes [format "split\t%s\t%d" $name $splits]
        # New nets on placement estimates, every other on its extraction
        suppress_message STA 1648
        suppress_message STA 1650
        suppress_message STA 1651
        read_extraction [split_nets]
        incr splits
        incr stepped
      } else {
        set to [lindex $clock_buffer_steps [expr {$index + 1}]]
        $inst swapMaster [[ord::get_db] findMaster $to]
        lappend changes [format "size\t%s\t%s\t%s" $name $master $to]
        incr stepped
      }
    }
    puts [format "posthold_clock: pass %d, %d buffers over %.0f ps, %d changed" $pass [llength $over] $target $stepped]
    if {!$stepped} break
  }
  # ctrl_clk against clk at the crossing registers (review finding
  # R10). The tree stage matched them on placement estimates with delay
  # buffers at the ctrl_clk port (ctrl_clk 7.2 ps after clk at SS on the
  # sixteenth run), and its routed ctrl_clk copy, one buffer driving the
  # next along the spine, read 44.2 ps after clk on the final layout. A
  # delay buffer comes out while the offset exceeds half its delay.
  set ends [crossing_clock_pins]
  set offset_before [crossing_offset $ends]
  set removed_pads 0
  while {1} {
    set offset [crossing_offset $ends]
    set pad ""
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match ctrl_clk_pad* [$inst getName]] &&
          [[$inst getMaster] getName] eq $clock_pad_buffer} {
        set pad $inst
        break
      }
    }
    if {$pad eq ""} break
    set delay [expr {[get_property [get_pins [$pad getName]/Y] arrival_max_rise] -
                     [get_property [get_pins [$pad getName]/A] arrival_max_rise]}]
    if {$offset <= $delay / 2.0} break
    lappend changes [format "remove\t%s" [$pad getName]]
    remove_buffer $pad
    incr removed_pads
  }
  set offset_after [crossing_offset $ends]
  puts [format "posthold_clock: ctrl_clk %.1f ps after clk at the crossing registers at SS, %.1f ps after %d delay buffers out" \
    $offset_before $offset_after $removed_pads]

  set handle [open $clock_changes w]
  puts $handle "# Clock buffer sizes and leaf splits at SS, loads held to $target ps (flow/posthold.tcl)"
  puts $handle "# change\tbuffer\tfrom and to, or split index"
  foreach change $changes {
    puts $handle $change
  }
  puts $handle "# buffer\tmaster at the start\tmaster\tload slew at the start ps\tnow ps"
  set worst 0.0
  foreach inst [clock_buffers] {
    set name [$inst getName]
    set now [load_slew $inst]
    set worst [expr {max($worst, $now)}]
    if {[dict exists $start $name]} {
      lassign [dict get $start $name] from before
      if {[[$inst getMaster] getName] eq $from} continue
    } else {
      lassign {new {}} from before
    }
    puts $handle [format "# %s\t%s\t%s\t%s\t%.1f" $name $from [[$inst getMaster] getName] \
      [expr {$before eq "" ? "-" : [format %.1f $before]}] $now]
  }
  foreach name [dict keys $start] {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      lassign [dict get $start $name] from before
      puts $handle [format "# %s\t%s\tsplit\t%.1f\t-" $name $from $before]
    }
  }
  puts $handle [format "# ctrl_clk after clk at the crossing registers at SS: %.1f ps at the start, %.1f ps now, %d delay buffers out" \
    $offset_before $offset_after $removed_pads]
  close $handle
  puts [format "posthold_clock: %d changes (%d leaves split), worst load slew %.1f ps at SS" \
    [llength $changes] $splits $worst]
  if {[dict size $short]} {
    error "clock buffers over $target ps with no larger size or split: [dict keys $short]"
  }
}

# ------------------------------------------------------------------
# ECO at SS
# ------------------------------------------------------------------

# The kit's hold buffers and their delay at FF (early, the faster edge)
# at 20 ps of input slew and 0.72 fF of load, from the kit's Liberty
# tables with the SDC's 5% derate. At SS (late, the slower edge) they
# take 28, 43, 60 and 80 ps, so a ps of hold at FF costs 2.1 to 2.5 ps
# of setup at SS. A chain takes the
# fewest and then the smallest cells that reach the need; the setup
# that it leaves is then read at SS, and its largest cell is made
# smaller, or its last HB1 taken out, until it keeps the setup margin.
set delay_cells {
  HB1xp67_ASAP7_75t_L  13.0
  HB2xp67_ASAP7_75t_L  19.5
  HB3xp67_ASAP7_75t_L  25.5
  HB4xp67_ASAP7_75t_L  32.0
}
set smaller {
  HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
  HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
  HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L
}

proc delay_chain {need} {
  global delay_cells
  set chain {}
  set reach 0.0
  lassign [lrange $delay_cells end-1 end] big big_ff
  while {$need - $reach > $big_ff} {
    lappend chain $big
    set reach [expr {$reach + $big_ff}]
  }
  foreach {master ff} $delay_cells {
    if {$reach + $ff >= $need} {
      lappend chain $master
      return $chain
    }
  }
  lappend chain $big
  return $chain
}

proc compare_delay {a b} {
  global delay_cells
  expr {[lsearch -exact $delay_cells [[$a getMaster] getName]] - [lsearch -exact $delay_cells [[$b getMaster] getName]]}
}

proc chain_delay {chain column} {
  global delay_cells
  set total 0.0
  foreach master $chain {
    set index [lsearch -exact $delay_cells $master]
    set total [expr {$total + [lindex $delay_cells [expr {$index + $column}]]}]
  }
  return $total
}

# Puts a chain of delay cells that reaches a need, in ps at FF, in
# front of an endpoint, beside it, and shrinks the chain on the setup
# that it leaves at SS; a slice input keeps the slice's setup margin.
# Returns the chain's masters and the setup left, or nothing where no
# setup path ends at the endpoint.
set delay_index 0
proc delay_endpoint {endpoint need} {
  global delay_index smaller setup_margin slice_setup_margin_ps
  set block [ord::get_db_block]
  if {[endpoint_slack $endpoint max] eq ""} {
    return ""
  }
  set iterm [sta::sta_to_db_pin [get_pins $endpoint]]
  set net [$iterm getNet]
  set location [lrange [$iterm getAvgXY] 1 2]
  $iterm disconnect
  set cells {}
  foreach master [delay_chain $need] {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] posthold_$delay_index]
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block posthold_${delay_index}_net]
    [$cell findITerm Y] connect $net
    lappend cells $cell
    incr delay_index
  }
  $iterm connect $net

  set guard [expr {[at_slice $endpoint] ? $slice_setup_margin_ps : $setup_margin}]
  set setup [endpoint_slack $endpoint max]
  while {[llength $cells] && $setup < $guard} {
    set largest [lindex [lsort -command compare_delay $cells] end]
    set master [[$largest getMaster] getName]
    if {[dict exists $smaller $master]} {
      $largest swapMaster [[ord::get_db] findMaster [dict get $smaller $master]]
    } else {
      set cells [lsearch -all -inline -not -exact $cells $largest]
      remove_buffer $largest
    }
    set setup [endpoint_slack $endpoint max]
  }
  return [list [lmap cell $cells {[$cell getMaster] getName}] $setup]
}

# Master and location of each instance, and the pins of each signal net
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_snapshot {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins [lmap iterm [$net getITerms] {$iterm getName}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Setup at SS and the electrical checks of this session's corner
proc report_ss_figures {name} {
  global build_dir
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1 > $build_dir/${name}_setup.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/${name}_drv.rpt
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps at SS, %d slew and %d capacitance violations" $name \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

# ------------------------------------------------------------------
# Scan enable distribution
# ------------------------------------------------------------------

# The resizer's slew repair before the tree laid scan_en as a chain of
# about 30 buffers of 20 to 80 loads each, 3.4 ns from the port to
# u_slice_7 at SS, and the first whole run that timed scan_en in shift
# missed setup there by 1.14 ns. Every buffer of the chain after the
# port's input buffer keeps its own loads and takes its input from a
# branch instead: branches of eight leaves in order along the spine,
# each fed from the nearest tap of a repeater line that runs east from
# the input buffer at the leaves' median height. The resizer names the
# port's input buffer input* and its hold buffers hold*.
set scan_enable_trunk_step  100.0
set scan_enable_branch_size 8

proc rebuild_scan_enable {} {
  global scan_enable_trunk_step scan_enable_branch_size
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
  set branch_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]

  # Leaf buffers below the input buffer
  set queue [list [[$block findBTerm scan_en] getNet]]
  set root ""
  set leaves {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master]} continue
      if {$root eq "" && [string match input* [$inst getName]]} {
        set root [[$inst findITerm Y] getNet]
      } elseif {$root ne "" && ![string match hold* [$inst getName]]} {
        lappend leaves $inst
      }
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
  if {$root eq "" || ![llength $leaves]} {
    error "no input buffer or no leaf buffers on scan_en"
  }
  puts "posthold: [llength $leaves] scan enable buffers below [$root getName]"

  set centres {}
  foreach inst $leaves {
    set box [$inst getBBox]
    lappend centres [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set centres [lsort -integer -index 1 $centres]
  set heights [lsort -integer [lmap centre $centres {lindex $centre 2}]]
  set trunk_y [lindex $heights [expr {[llength $heights] / 2}]]
  set east [lindex $centres end 1]

  # Repeater line
  set step [expr {round($scan_enable_trunk_step * $dbu)}]
  set taps {}
  set new_nets {}
  set feed $root
  set index 0
  for {set x [expr {$step / 2}]} {$x < $east + $step / 2} {incr x $step} {
    set inst [odb::dbInst_create $block $trunk_master scan_en_trunk_$index]
    set net [odb::dbNet_create $block scan_en_trunk_${index}_net]
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    $inst setLocation $x $trunk_y
    $inst setPlacementStatus PLACED
    lappend taps [list $net $x]
    lappend new_nets [$net getName]
    set feed $net
    incr index
  }

  # Branches
  set group 0
  for {set first 0} {$first < [llength $centres]} {incr first $scan_enable_branch_size} {
    set members [lrange $centres $first [expr {$first + $scan_enable_branch_size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set tap [lindex [lsort -integer -index 0 [lmap tap $taps {list [expr {abs([lindex $tap 1] - $x)}] [lindex $tap 0]}]] 0 1]
    set inst [odb::dbInst_create $block $branch_master scan_en_branch_$group]
    set net [odb::dbNet_create $block scan_en_branch_${group}_net]
    [$inst findITerm A] connect $tap
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach member $members {
      set pin [[lindex $member 0] findITerm A]
      $pin disconnect
      $pin connect $net
    }
    lappend new_nets [$net getName]
    incr group
  }
  return $new_nets
}

# ------------------------------------------------------------------
# Netlist table
# ------------------------------------------------------------------

# The posthold_slew session writes every change that it made to cells
# and nets, against the routed repair, as a table of tab-separated rows:
#   remove  cell
#   add     cell master x y orientation
#   size    cell master-before master
#   move    cell x y orientation
#   net     net signal-type pin...   (the whole pin list of a new net)
#   drop    net
# A net whose pins changed gets a new name, the old name with the
# suffix _posthold, so that the extraction, which names the old net,
# leaves it on its placement estimate: on the twentieth run the
# slew repair took u_reduce/res_data[21]'s register output from 19.9 fF
# to 3.4 fF, and the FF figures, taken on the old extraction, kept its
# hold to u_wt_dist/in_last/SI at +22.1 ps where the sign-off read
# -15.1 ps. A net that a port joins keeps its name.
proc write_netlist_changes {file cells_before nets_before} {
  set block [ord::get_db_block]
  set cells_after [cell_snapshot]
  set nets_after [net_snapshot]
  set lines {}
  dict for {name placement} $cells_before {
    if {![dict exists $cells_after $name]} {
      lappend lines [join [list remove $name] \t]
    }
  }
  dict for {name placement} $cells_after {
    if {![dict exists $cells_before $name]} {
      lappend lines [join [list add $name {*}$placement] \t]
      continue
    }
    set before [dict get $cells_before $name]
    if {[lindex $before 0] ne [lindex $placement 0]} {
      lappend lines [join [list size $name [lindex $before 0] [lindex $placement 0]] \t]
    }
    if {[lrange $before 1 end] ne [lrange $placement 1 end]} {
      lappend lines [join [list move $name {*}[lrange $placement 1 end]] \t]
    }
  }
  set renamed 0
  dict for {name pins} $nets_after {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    set type [[$block findNet $name] getSigType]
    set ported [llength [lsearch -all -inline -not -glob $pins */*]]
    if {[dict exists $nets_before $name] && !$ported} {
      lappend lines [join [list net ${name}_posthold $type {*}$pins] \t]
      lappend lines [join [list drop $name] \t]
      incr renamed
    } else {
      lappend lines [join [list net $name $type {*}$pins] \t]
    }
  }
  dict for {name pins} $nets_before {
    if {![dict exists $nets_after $name]} {
      lappend lines [join [list drop $name] \t]
    }
  }
  set handle [open $file w]
  puts $handle "# Netlist changes of the posthold_slew session against the routed repair (flow/posthold.tcl)"
  puts $handle [join $lines \n]
  close $handle
  puts "posthold_slew: [llength $lines] rows in the netlist table, $renamed changed nets renamed"
}

# Replays the netlist table on the routed repair and returns the nets
# that it names, which have no extraction of their own
proc replay_netlist_changes {} {
  global netlist_changes
  set block [ord::get_db_block]
  set db [ord::get_db]
  set handle [open $netlist_changes]
  set rows {}
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend rows [split $line \t]
  }
  close $handle
  set nets {}
  foreach kind {remove add size move net drop} {
    foreach row $rows {
      set fields [lassign $row type name]
      if {$type ne $kind} continue
      switch $kind {
        remove {
          set inst [$block findInst $name]
          if {$inst eq "NULL"} {error "netlist table: no cell $name to remove"}
          odb::dbInst_destroy $inst
        }
        add {
          lassign $fields master x y orient
          set inst [odb::dbInst_create $block [$db findMaster $master] $name]
          if {$inst eq "NULL"} {error "netlist table: cell $name could not be made"}
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
        }
        size {
          lassign $fields from to
          set inst [$block findInst $name]
          if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
            error "netlist table: $name is not a $from"
          }
          $inst swapMaster [$db findMaster $to]
        }
        move {
          lassign $fields x y orient
          set inst [$block findInst $name]
          if {$inst eq "NULL"} {error "netlist table: no cell $name to move"}
          $inst setOrient $orient
          $inst setLocation $x $y
        }
        net {
          set pins [lassign $fields sigtype]
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
          }
          $net setSigType $sigtype
          set wanted {}
          foreach pin $pins {
            dict set wanted $pin 1
            if {[string first / $pin] < 0} {
              set bterm [$block findBTerm $pin]
              if {$bterm eq "NULL" || [$bterm getNet] ne $net} {
                error "netlist table: port $pin is not on net $name"
              }
              continue
            }
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {error "netlist table: no cell for pin $pin"}
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm eq "NULL"} {error "netlist table: no pin $pin"}
            if {[$iterm getNet] ne $net} {
              if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
              }
              $iterm connect $net
            }
          }
          foreach iterm [$net getITerms] {
            if {![dict exists $wanted [$iterm getName]]} {
              $iterm disconnect
            }
          }
          lappend nets $name
        }
        drop {
          set net [$block findNet $name]
          if {$net eq "NULL"} {error "netlist table: no net $name to drop"}
          if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
            error "netlist table: net $name still has pins"
          }
          odb::dbNet_destroy $net
        }
      }
    }
  }
  return $nets
}

# ------------------------------------------------------------------
# Clock changes, scan enable and slew at SS
# ------------------------------------------------------------------

if {$stage eq "posthold_slew"} {
  load_corner ss postroute
  set cells_before [cell_snapshot]
  set nets_before [net_snapshot]
  set clock_changed [apply_clock_changes]
  puts "posthold_slew: $clock_changed clock buffer changes"
  set scan_nets [rebuild_scan_enable]
  estimate_parasitics -placement
  read_extraction [concat [split_nets] $scan_nets]
  suppress_message STA 1648
  suppress_message STA 1650
  suppress_message STA 1651

  # Slew and load, inside the level's limit, with scan_en free so that
  # its own nets are repaired too
  set_max_transition $posthold_max_transition_ps [current_design]
  unset_case_analysis [get_ports scan_en]
  repair_design -max_utilization $postroute_repair_util \
    -slew_margin $postroute_slew_margin -cap_margin $postroute_slew_margin
  set_case_analysis 0 [get_ports scan_en]
  write_netlist_changes $netlist_changes $cells_before $nets_before
}

# ------------------------------------------------------------------
# Hold at FF
# ------------------------------------------------------------------

if {$stage eq "posthold_hold"} {
  load_corner ff postroute
  suppress_message STA 1648
  suppress_message STA 1650
  suppress_message STA 1651
  set replayed [replay_netlist_changes]
  read_extraction $replayed
  puts "posthold_hold: [llength $replayed] nets of the netlist table on their placement estimates"
  set ends [crossing_clock_pins]
  set early {}
  foreach clock {clk ctrl_clk} {
    set arrivals [lmap name [dict keys [dict get $ends $clock]] {get_property [get_pins $name] arrival_min_rise}]
    dict set early $clock [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  }
  puts [format "posthold_hold: ctrl_clk %.1f ps after clk at the crossing registers at FF" \
    [expr {[dict get $early ctrl_clk] - [dict get $early clk]}]]
  set margin [expr {max($posthold_input_hold_margin_ps, $slice_hold_margin_ps)}]
  set rows [path_rows [find_timing_paths -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin]]
  set ports [path_rows [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
  set handle [open $hold_table w]
  puts $handle "# FF hold of the routed repair with the netlist table, reference [reference_pin] (flow/posthold.tcl)"
  # An input register keeps the worse of its input path and its worst
  # path overall: on the sixteenth run the input path to
  # u_csr/state[0] read +20.5 ps and stood in for the endpoint, while
  # its path from u_csr/core_rst_n ended at -3.3 ps after this stage.
  set worst {}
  foreach row $rows {
    lassign $row endpoint slack
    dict set worst $endpoint $slack
  }
  set seen {}
  foreach row $ports {
    lassign $row endpoint slack
    dict set seen $endpoint 1
    if {[dict exists $worst $endpoint]} {
      set slack [expr {min($slack, [dict get $worst $endpoint])}]
    }
    puts $handle [format "%s\t%.2f\tinput" $endpoint $slack]
  }
  foreach row $rows {
    lassign $row endpoint slack start
    if {[dict exists $seen $endpoint]} continue
    set origin [expr {[at_slice $endpoint] || [at_slice $start] ? "slice" : "register"}]
    puts $handle [format "%s\t%.2f\t%s" $endpoint $slack $origin]
  }
  close $handle
  puts [format "FF hold: %d endpoints under %.0f ps, worst %.1f ps, reference %s" \
    [llength $rows] $margin [sta::worst_slack -min] [reference_pin]]
}

if {$stage eq "posthold"} {
  load_corner ss postroute
  set block [ord::get_db_block]
  set setup_margin $postroute_setup_margin_ps
  set hold_margin $posthold_input_hold_margin_ps
  puts "SS reference [reference_pin]"

  set handle [open $hold_table]
  set hold {}
  set origin {}
  set ff_reference ""
  foreach line [split [string trim [read $handle]] \n] {
    if {[regexp {^# .* reference (\S+)} $line -> ff_reference]} continue
    lassign [split $line \t] endpoint slack from
    dict set hold $endpoint $slack
    dict set origin $endpoint $from
  }
  close $handle

  report_ss_figures posthold_before
  set setup_before [sta::worst_slack -max]
  set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set cells_before [cell_snapshot]
  set nets_before [net_snapshot]

  # Every change is made with the incremental global route open, so
  # that it routes the changed nets at its end. New nets are estimated
  # from placement over the extracted others, so that the resizer does
  # not route each net that it changes on the way.
  set_route_layers
  global_route -start_incremental
  # The netlist table, after the snapshot, so that its new and resized
  # cells are legalized below with the other changed cells
  suppress_message STA 1648
  suppress_message STA 1650
  suppress_message STA 1651
  set replayed [replay_netlist_changes]
  read_extraction $replayed
  set clock_changed [clock_change_count]
  puts "posthold: [llength $replayed] nets of the netlist table on their placement estimates, $clock_changed clock buffer changes among them"
  set_max_transition $posthold_max_transition_ps [current_design]

  # Setup on the input paths: the tree stage's hold buffers that the
  # input's FF hold can spare come out, the slowest first.
  set removed {}
  set input_paths [path_rows [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $setup_margin]]
  foreach row $input_paths {
    lassign $row endpoint slack start cells
    if {![dict exists $hold $endpoint]} {
      puts "posthold: $endpoint misses setup at SS and has no FF figure"
      continue
    }
    set spare [expr {[dict get $hold $endpoint] - $hold_margin}]
    set buffers {}
    if {[llength [get_ports -quiet $endpoint]]} continue
    foreach name $cells {
      # The resizer names its hold buffers hold<N>. One that the port
      # net drives stays, so that the port net keeps its route.
      set inst [$block findInst $name]
      if {[string match hold* $name] && [llength [[[$inst findITerm Y] getNet] getITerms]] == 2 &&
          ![llength [[[$inst findITerm A] getNet] getBTerms]]} {
        lappend buffers [list [expr {[get_property [get_pins $name/Y] arrival_max_rise] -
                                     [get_property [get_pins $name/A] arrival_max_rise]}] $name]
      }
    }
    foreach buffer [lsort -real -decreasing -index 0 $buffers] {
      if {$slack >= $setup_margin} break
      lassign $buffer arc_ss name
      # A buffer's FF early delay is 0.51 to 0.57 of its SS late delay
      # in the kit's tables with the SDC's derates; 0.6 is counted.
      set arc_ff [expr {$arc_ss * 0.6}]
      if {$spare - $arc_ff < 0} continue
      remove_buffer [$block findInst $name]
      lappend removed $name
      set spare [expr {$spare - $arc_ff}]
      dict set hold $endpoint [expr {[dict get $hold $endpoint] - $arc_ff}]
      set slack [endpoint_slack $endpoint max]
    }
  }
  puts "posthold: [llength $removed] hold buffers removed for setup"

  # Setup elsewhere, with the input paths left to the delay cells
  set kept {}
  foreach row $input_paths {
    foreach name [lindex $row 3] {
      if {[$block findInst $name] ne "NULL"} {
        lappend kept $name
      }
    }
  }
  if {[llength $kept]} {
    set_dont_touch [get_cells $kept]
  }
  repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin \
    -max_utilization $postroute_repair_util -max_passes $postroute_max_passes
  if {[llength $kept]} {
    unset_dont_touch [get_cells $kept]
  }

  # Hold at FF: a chain of delay cells in front of each input path
  # under the margin, each path across a slice's edge under the slice
  # margin, and each other endpoint under 5 ps, beside the endpoint, as
  # long as its SS cost leaves the setup margin. The sign-off's
  # extraction read the eighth run's input hold at FF up to 8 ps worse
  # than the flow's; its register-to-register hold passed.
  set threshold [dict create input $hold_margin slice $slice_hold_margin_ps register $posthold_register_hold_threshold_ps]
  set inserted 0
  set delayed 0
  set short {}
  dict for {endpoint slack} $hold {
    if {$slack >= [dict get $threshold [dict get $origin $endpoint]]} continue
    if {[llength [get_ports -quiet $endpoint]]} {
      lappend short [format "%s is an output port, %.1f ps at FF" $endpoint $slack]
      continue
    }
    set need [expr {max($hold_margin, [dict get $threshold [dict get $origin $endpoint]]) - $slack}]
    set result [delay_endpoint $endpoint $need]
    if {$result eq ""} {
      lappend short [format "%s has no setup path at SS" $endpoint]
      continue
    }
    lassign $result chain setup
    incr inserted [llength $chain]
    if {[llength $chain]} {
      incr delayed
    }
    if {[chain_delay $chain 1] < $need} {
      lappend short [format "%s needs %.1f ps at FF, %.1f ps fit in its setup at SS (%.1f ps left)" \
        $endpoint $need [chain_delay $chain 1] $setup]
    }
  }
  puts "posthold: $inserted delay cells in front of $delayed endpoints for FF hold"

  # Hold at SS, read live with the chains above on their estimates. The
  # crossings between clk and ctrl_clk read their worst hold at SS: the
  # twentieth run's sign-off read u_csr/status[4] to
  # u_csr/s_axil_rdata[4] at -3.8 ps at SS and +8.2 ps at FF. Each
  # endpoint under its threshold takes a chain sized on the cells' FF
  # delays, which their SS delays exceed.
  set ss_inserted 0
  set ss_delayed 0
  set ss_rows [path_rows [find_timing_paths -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint \
    -slack_max [tcl::mathfunc::max {*}[dict values $threshold]]]]
  foreach row $ss_rows {
    lassign $row endpoint slack start
    if {[dict exists $origin $endpoint]} {
      set kind [dict get $origin $endpoint]
    } elseif {[llength [get_ports -quiet $start]]} {
      set kind input
    } elseif {[at_slice $endpoint] || [at_slice $start]} {
      set kind slice
    } else {
      set kind register
    }
    if {$slack >= [dict get $threshold $kind]} continue
    if {[llength [get_ports -quiet $endpoint]]} {
      lappend short [format "%s is an output port, %.1f ps at SS" $endpoint $slack]
      continue
    }
    set need [expr {[dict get $threshold $kind] - $slack}]
    set result [delay_endpoint $endpoint $need]
    if {$result eq ""} {
      lappend short [format "%s has no setup path at SS" $endpoint]
      continue
    }
    lassign $result chain setup
    incr ss_inserted [llength $chain]
    if {[llength $chain]} {
      incr ss_delayed
    }
    set left [endpoint_slack $endpoint min]
    if {$left < [dict get $threshold $kind]} {
      lappend short [format "%s reads %.1f ps of hold at SS after its chain (%.1f ps of setup left)" \
        $endpoint $left $setup]
    }
  }
  puts "posthold: $ss_inserted delay cells in front of $ss_delayed endpoints for SS hold"
  incr inserted $ss_inserted
  incr delayed $ss_delayed
  foreach line $short {
    puts "posthold: $line"
  }

  # Only new and resized cells move while the placement is legalized.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose
  # The delay cells' and split leaves' nets at their placement estimate
  set new_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $nets_before [$net getName]]} {
      lappend new_nets [$net getName]
    }
  }
  read_extraction $new_nets
  report_ss_figures posthold_after
  set setup_after [sta::worst_slack -max]

  # Changed cells and nets
  set changed_cells {}
  dict for {name placement} [cell_snapshot] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $placement} {
      lappend changed_cells $name
    }
  }
  set changed_nets {}
  dict for {name pins} [net_snapshot] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      lappend changed_nets $name
    }
  }
  foreach name $changed_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend changed_nets [$net getName]
      }
    }
  }
  set changed_nets [lsort -unique $changed_nets]

  # The changed nets get new guides from the incremental global route,
  # and every other net keeps its own. The detailed route then routes the
  # whole level again on those guides: an incremental detailed route of
  # the eighth run's ECO took 20 minutes for its first pass at four
  # threads and then stopped on an unchanged pin without an access point
  # (DRT-1231), while the whole level routes in about 30 minutes.
  global_route -end_incremental -congestion_report_file $build_dir/posthold_congestion.rpt
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set_detail_layers
  utl::teeFileBegin $build_dir/posthold_droute.log
  detailed_route -output_drc $build_dir/posthold_drc.rpt -droute_end_iter 64 -verbose 1
  utl::teeFileEnd
  set handle [open $build_dir/posthold_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  set unrouted [lmap net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 ||
        [$net getWire] ne "NULL"} continue
    $net getName
  }]

  # Record
  set lines {}
  lappend lines "FF reference: $ff_reference"
  lappend lines "SS reference: [reference_pin]"
  lappend lines [format "%-44s %12.1f" "setup at SS before (ps)" $setup_before]
  lappend lines [format "%-44s %12.1f" "setup at SS after, new nets estimated (ps)" $setup_after]
  lappend lines [format "%-44s %12d" "slew and capacitance violations before" $electrical_before]
  lappend lines [format "%-44s %12d" "clock buffers resized or split" $clock_changed]
  lappend lines [format "%-44s %12d" "hold buffers removed for setup" [llength $removed]]
  lappend lines [format "%-44s %12d" "delay cells inserted" $inserted]
  lappend lines [format "%-44s %12d" "endpoints delayed" $delayed]
  lappend lines [format "%-44s %12d" "of which for SS hold" $ss_delayed]
  lappend lines [format "%-44s %12d" "endpoints short of the hold margin" [llength $short]]
  lappend lines [format "%-44s %12d" "cells added, resized or moved" [llength $changed_cells]]
  lappend lines [format "%-44s %12d" "nets routed again globally" [llength $changed_nets]]
  lappend lines [format "%-44s %12d" "routing violations" $drc_count]
  lappend lines [format "%-44s %12d" "nets without wires" [llength $unrouted]]
  foreach line $short {
    lappend lines "  $line"
  }
  foreach name $removed {
    lappend lines "  removed $name"
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach name $changed_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lappend lines [format "  %-40s %-22s %9.3f %9.3f" $name [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set handle [open $build_dir/posthold_changes.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join [lrange $lines 0 12] \n]
  if {$drc_count > 0 || [llength $unrouted]} {
    error "$drc_count routing violations and [llength $unrouted] nets without wires ([lrange $unrouted 0 4])"
  }
  save_stage posthold
}
