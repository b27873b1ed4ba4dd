# ==================================================================
# eco.tcl    Rounding ECO on the routed projection slice
# ==================================================================

source flow/common.tcl
source flow/layers.tcl

set stage $::env(STAGE)
set base_dir $::env(ECO_BASE)
set ::clock_tree_built 1
file mkdir $build_dir

set cone_module kvp_quant_round_tie
set cone_sources {eco/kvp_quant_round_flip.sv eco/kvp_quant_round_tie.sv}
set cone_prefix u_quant_round/eco_
set vectors     512

# ------------------------------------------------------------------
# Rounding registers
# ------------------------------------------------------------------

# Registers of u_quant_round by RTL name and bit, from the names that
# synthesis gives them (u_quant_round/out_value[3]$_DFF_P_)
proc rounding_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_quant_round/(\w+)\\\[([0-9]+)\\\]\$} [$inst getName] -> register index]} {
      dict set found $register $index $inst
    }
  }
  foreach {register count} {magnitude 108 negative 4 shift 5 out_value 32} {
    if {![dict exists $found $register] || [dict size [dict get $found $register]] != $count} {
      error "u_quant_round/$register has not $count register bits in the base"
    }
  }
  return $found
}

proc register_output {registers register index} {
  set net [[[dict get $registers $register $index] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "u_quant_round/$register\[$index\] drives no net"
  }
  return $net
}

# Worst setup slack at SS and hold slack at FF over the out_value
# inputs, which are the endpoints of every path the ECO changes
proc rounding_slack {registers} {
  set setup 1e9
  set hold 1e9
  foreach index [dict keys [dict get $registers out_value]] {
    set pin [sta::find_pin "[[dict get $registers out_value $index] getName]/D"]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

# ------------------------------------------------------------------
# Logic simulation of the base's rounding cone
# ------------------------------------------------------------------

# Liberty functions in Tcl expr form, by master and output pin
proc cell_functions {master} {
  global cell_function_cache
  if {[info exists cell_function_cache($master)]} {
    return $cell_function_cache($master)
  }
  set cell [sta::find_liberty_cell $master]
  if {$cell eq "NULL" || $cell eq ""} {
    error "no Liberty view of $master"
  }
  set view [[ord::get_db] findMaster $master]
  set functions {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set function [$port function]
    set mterm [$view findMTerm [$port name]]
    if {$function ne "" && $mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"} {
      set function [string map {* & + | ! ~} $function]
      regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $function {$in(\1)} function
      dict set functions [$port name] $function
    }
  }
  $iterator finish
  set cell_function_cache($master) $functions
  return $functions
}

# Output functions of a master as truth tables over its sorted inputs
proc truth_tables {master} {
  set inputs [lsort [lmap mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    $mterm getName
  }]]
  set rows [expr {1 << [llength $inputs]}]
  set position 0
  foreach pin $inputs {
    set in($pin) 0
    for {set row 0} {$row < $rows} {incr row} {
      if {($row >> $position) & 1} {
        set in($pin) [expr {$in($pin) | (1 << $row)}]
      }
    }
    incr position
  }
  set tables [list $inputs]
  dict for {pin function} [cell_functions $master] {
    lappend tables $pin [expr "($function) & ((1 << $rows) - 1)"]
  }
  return $tables
}

proc random_vector {bits} {
  set value 0
  for {set chunk 0} {$chunk < $bits} {incr chunk 30} {
    set value [expr {($value << 30) | int(rand() * (1 << 30))}]
  }
  return [expr {$value & ((1 << $bits) - 1)}]
}

# Value of a net as a vector of simulation bits, from the known nets
# back through the combinational cells that drive it
proc net_value {net} {
  global net_values vectors
  set name [$net getName]
  if {[info exists net_values($name)]} {
    return $net_values($name)
  }
  set mask [expr {(1 << $vectors) - 1}]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "net $name in the rounding cone has no driver"
  }
  set inst [$driver getInst]
  set functions [cell_functions [[$inst getMaster] getName]]
  set pin [[$driver getMTerm] getName]
  if {![dict exists $functions $pin] || [[$inst getMaster] isSequential]} {
    error "the rounding cone reaches [$inst getName]/$pin, which is no rounding register"
  }
  set function [dict get $functions $pin]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
      set in([[$iterm getMTerm] getName]) [expr {$input eq "NULL" ? 0 : [net_value $input]}]
    }
  }
  set value [expr "($function) & $mask"]
  set net_values($name) $value
  lappend net_values(:order) $name
  return $value
}

proc vector_bit {value index} {
  expr {($value >> $index) & 1}
}

# ------------------------------------------------------------------
# Cone netlist
# ------------------------------------------------------------------

# Instances and assignments of a flat netlist from Yosys write_verilog
proc read_cone_netlist {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set cells {}
  foreach {whole master name pins} [regexp -all -inline {\n\s*(\w+)\s+(\S+)\s*\(((?:\s*\.\w+\([^)]*\),?)+)\s*\);} $text] {
    set connections {}
    foreach {pin_whole pin net} [regexp -all -inline {\.(\w+)\(\s*([^)]*?)\s*\)} $pins] {
      dict set connections $pin $net
    }
    lappend cells [list $name $master $connections]
  }
  # Assignments of a port from nets, one bit or a whole vector
  set assigns {}
  foreach {whole left right} [regexp -all -inline {\n\s*assign\s+(\S+)\s*=\s*([^;]+);} $text] {
    set right [string trim $right]
    if {[string index $right 0] eq "\{"} {
      set bits [lreverse [split [string map {" " ""} [string range $right 1 end-1]] ,]]
      for {set index 0} {$index < [llength $bits]} {incr index} {
        dict set assigns $left\[$index\] [lindex $bits $index]
      }
    } else {
      dict set assigns $left $right
    }
  }
  return [list $cells $assigns]
}

# Location of each new cell: the mean of what it connects to, existing
# pins held and new cells relaxed toward each other
proc cone_targets {cells port_nets} {
  set block [ord::get_db_block]
  set fixed {}
  set links {}
  foreach cell $cells {
    lassign $cell name master connections
    dict for {pin net} $connections {
      if {[dict exists $port_nets $net]} {
        set db_net [dict get $port_nets $net]
        if {[lindex $db_net 0] eq "new"} {
          dict lappend fixed $name [[lindex $db_net 1] getLocation]
        } else {
          foreach iterm [$db_net getITerms] {
            set other [$iterm getInst]
            if {![string match spare_* [$other getName]]} {
              dict lappend fixed $name [$other getLocation]
            }
          }
        }
      }
      dict lappend links $net $name
    }
  }
  set targets {}
  foreach cell $cells {
    set name [lindex $cell 0]
    dict set targets $name {0 0}
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set next {}
    foreach cell $cells {
      lassign $cell name master connections
      set points [expr {[dict exists $fixed $name] ? [dict get $fixed $name] : {}}]
      dict for {pin net} $connections {
        foreach other [dict get $links $net] {
          if {$other ne $name && ($pass > 0 || [dict exists $fixed $other])} {
            lappend points [dict get $targets $other]
          }
        }
      }
      if {![llength $points]} {
        dict set next $name [dict get $targets $name]
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      dict set next $name [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
    }
    set targets $next
  }
  return $targets
}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# ==================================================================
# ECO edit and placement
# ==================================================================

if {$stage eq "eco"} {
  read_views
  read_db $base_dir/final.odb
  set_layer_parasitics
  set_cell_choices
  read_constraints $level_sdc
  foreach corner {ss ff} {
    read_spef -corner $corner $base_dir/final.spef
  }

  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set registers [rounding_registers]
  lassign [rounding_slack $registers] setup_before hold_before
  report_checks -path_delay max -corner ss -to [get_pins {u_quant_round/out_value*/D}] \
    -group_path_count 4 -digits 1 > $build_dir/eco_before_setup.rpt

  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # ----------------------------------------------------------------
  # Round and kept bits of the base, by simulation
  # ----------------------------------------------------------------

  # The registers get random contents, and every net in the fan-in of
  # out_value is evaluated from the Liberty functions. The nets that
  # carry the aligned bits of each column (magnitude bits shift-1 to
  # shift+6: the round bit and the kept level), in either polarity,
  # become inputs of the cone, which then needs only the sticky bit as
  # new logic.
  # Half of the vectors hold a tie in every column, since random
  # magnitudes almost never do.
  expr {srand(17)}
  set mask [expr {(1 << $vectors) - 1}]
  foreach {register count} {magnitude 108 negative 4 shift 5} {
    for {set index 0} {$index < $count} {incr index} {
      set ${register}($index) 0
    }
  }
  for {set sample 0} {$sample < $vectors} {incr sample} {
    set amount [expr {int(rand() * 32)}]
    for {set index 0} {$index < 5} {incr index} {
      set shift($index) [expr {$shift($index) | ((($amount >> $index) & 1) << $sample)}]
    }
    for {set column 0} {$column < 4} {incr column} {
      set level [random_vector 27]
      if {$amount > 0 && $sample % 2} {
        set level [expr {(($level >> $amount) << $amount) | (1 << ($amount - 1))}]
      }
      for {set index 0} {$index < 27} {incr index} {
        set position [expr {27 * $column + $index}]
        set magnitude($position) [expr {$magnitude($position) | ((($level >> $index) & 1) << $sample)}]
      }
      set negative($column) [expr {$negative($column) | (int(rand() * 2) << $sample)}]
    }
  }
  foreach {register count} {magnitude 108 negative 4 shift 5} {
    for {set index 0} {$index < $count} {incr index} {
      set net_values([[register_output $registers $register $index] getName]) [expr {[set ${register}($index)] ^ $mask}]
    }
  }
  foreach tie [$block getInsts] {
    if {[string match TIEHI* [[$tie getMaster] getName]]} {
      set net_values([[[$tie findITerm H] getNet] getName]) $mask
    } elseif {[string match TIELO* [[$tie getMaster] getName]]} {
      set net_values([[[$tie findITerm L] getNet] getName]) 0
    }
  }
  set net_values(:order) {}
  array set seeds [array get net_values]
  for {set index 0} {$index < 32} {incr index} {
    set base_net($index) [[[dict get $registers out_value $index] findITerm D] getNet]
    set base_value($index) [net_value $base_net($index)]
  }

  # The cone must give the base rounding, checked on 64 of the vectors
  for {set sample 0} {$sample < 64} {incr sample} {
    set amount 0
    for {set index 0} {$index < 5} {incr index} {
      incr amount [expr {[vector_bit $shift($index) $sample] << $index}]
    }
    for {set column 0} {$column < 4} {incr column} {
      set level 0
      for {set index 0} {$index < 27} {incr index} {
        incr level [expr {[vector_bit $magnitude([expr {27 * $column + $index}]) $sample] << $index}]
      }
      set aligned [expr {($level << 1) >> $amount}]
      set rounded [expr {(($aligned >> 1) & 127) + ($aligned & 1)}]
      set rounded [expr {$rounded > 127 ? 127 : $rounded}]
      set expected [expr {([vector_bit $negative($column) $sample] ? -$rounded : $rounded) & 255}]
      set found 0
      for {set index 0} {$index < 8} {incr index} {
        incr found [expr {[vector_bit $base_value([expr {8 * $column + $index}]) $sample] << $index}]
      }
      if {$found != $expected} {
        error "the base's out_value cone does not round half away from zero (column $column, vector $sample)"
      }
    }
  }

  for {set amount 0} {$amount < 32} {incr amount} {
    set selected($amount) $mask
    for {set index 0} {$index < 5} {incr index} {
      set selected($amount) [expr {$selected($amount) & (($amount >> $index) & 1 ? $shift($index) : ~$shift($index))}]
    }
  }
  set cone_nets {}
  set round_inverted 0
  set kept_inverted 0
  for {set column 0} {$column < 4} {incr column} {
    foreach {role offset port bit} [list round 0 round_bit $column kept 1 kept_bits [expr {7 * $column}] \
        kept 2 kept_bits [expr {7 * $column + 1}] kept 3 kept_bits [expr {7 * $column + 2}] \
        kept 4 kept_bits [expr {7 * $column + 3}] kept 5 kept_bits [expr {7 * $column + 4}] \
        kept 6 kept_bits [expr {7 * $column + 5}] kept 7 kept_bits [expr {7 * $column + 6}]] {
      set target 0
      for {set amount 0} {$amount < 32} {incr amount} {
        set position [expr {$amount + $offset - 1}]
        if {$position >= 0 && $position < 27} {
          set target [expr {$target | ($selected($amount) & $magnitude([expr {27 * $column + $position}]))}]
        }
      }
      set match ""
      foreach name $net_values(:order) {
        if {$net_values($name) == $target} {
          set match [list $name 0]
          break
        } elseif {$net_values($name) == ($target ^ $mask)} {
          set match [list $name 1]
          break
        }
      }
      if {$match eq ""} {
        error "no net of the base carries aligned bit $offset of column $column"
      }
      dict set cone_nets $port\[$bit\] [$block findNet [lindex $match 0]]
      if {[lindex $match 1]} {
        set ${role}_inverted [expr {[set ${role}_inverted] | (1 << $bit)}]
      }
      puts "Column $column aligned bit $offset: [lindex $match 0][expr {[lindex $match 1] ? ", inverted" : ""}]"
    }
  }

  # ----------------------------------------------------------------
  # Cone synthesis
  # ----------------------------------------------------------------

  # The cone is mapped like the slice, LVT only and without the cells
  # kept out of mapping, to the merged library that the ECO's synthesis
  # writes. Mapping is for delay without the flow's buffering and sizing,
  # which here only add cells. The flip stage is mapped as a module of
  # its own and flattened after.
  set mapping_library $build_dir/abc_ss.lib
  set cone_netlist $build_dir/eco_cone.v
  set yosys_script [join [list \
    "read_liberty -lib $mapping_library" \
    "read_slang -D SYNTHESIS --keep-hierarchy --top $cone_module -G ROUND_INVERTED=$round_inverted -G KEPT_INVERTED=$kept_inverted rtl/kvp_pkg.sv $cone_sources" \
    "synth -top $cone_module" \
    "abc -liberty $mapping_library" \
    "flatten" \
    "rename -hide c:*" \
    "rename -hide w:* x:* %d" \
    "rename -enumerate" \
    "opt_clean -purge" \
    "check -assert -mapped" \
    "tee -o $build_dir/eco_cone_stat.txt stat" \
    "write_verilog -noattr -noexpr -nohex -nodec $cone_netlist"] "; "]
  exec yosys -q -l $build_dir/eco_cone.log -p $yosys_script > /dev/null 2>@1

  lassign [read_cone_netlist $cone_netlist] cells assigns
  puts "Cone cells: [llength $cells]"
  dict for {port net} $assigns {
    if {![regexp {^value\[[0-9]+\]$} $port] || ![regexp {^_[0-9]+_$} $net]} {
      error "the cone netlist assigns $port from $net, which the splice does not handle"
    }
  }

  # Port bits of the cone onto the base's nets
  for {set index 0} {$index < 108} {incr index} {
    dict set cone_nets magnitude_n\[$index\] [register_output $registers magnitude $index]
  }
  for {set index 0} {$index < 4} {incr index} {
    dict set cone_nets negative_n\[$index\] [register_output $registers negative $index]
  }
  for {set index 0} {$index < 5} {incr index} {
    dict set cone_nets shift_n\[$index\] [register_output $registers shift $index]
  }
  for {set index 0} {$index < 32} {incr index} {
    dict set cone_nets base_value\[$index\] $base_net($index)
    dict set cone_nets value\[$index\] [list new [dict get $registers out_value $index]]
  }

  # ----------------------------------------------------------------
  # Places and spares
  # ----------------------------------------------------------------

  set target_nets $cone_nets
  dict for {port net} $assigns {
    dict set target_nets $net [dict get $cone_nets $port]
  }
  # Each new cell goes to the mean of the pins that it connects, beside
  # the rounding logic. The free rows along the latent banks lie about
  # 60 um east of that logic, and cells placed there missed setup by
  # 704 ps on the long wires.
  set targets [cone_targets $cells $target_nets]

  # A spare serves a cone cell of the same function and pins, the
  # nearest first, within 40 um of the cell's own place. The cells that
  # drive out_value stay new, since the spares are the weakest sizes.
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
      lappend spares $inst
    }
  }
  set reach [expr {40 * $dbu}]
  set used_spares {}
  set placements {}
  foreach cell $cells {
    lassign $cell name master connections
    set target [dict get $targets $name]
    set best ""
    set output [expr {[dict exists $connections Y] ? [dict get $connections Y] : ""}]
    set drives_value [expr {[string match value* $output] || $output in [dict values $assigns]}]
    set best_distance [expr {$drives_value ? 0 : $reach}]
    foreach spare $spares {
      if {[$spare getName] in $used_spares} {
        continue
      }
      set spare_master [[$spare getMaster] getName]
      if {[truth_tables $spare_master] ne [truth_tables $master]} {
        continue
      }
      lassign [$spare getLocation] x y
      set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $spare
      }
    }
    if {$best ne ""} {
      lappend used_spares [$best getName]
      dict set placements $name [list spare $best]
    } else {
      dict set placements $name [list new $target]
    }
  }

  # ----------------------------------------------------------------
  # Splice
  # ----------------------------------------------------------------

  # The base's guides stay for every net but the changed ones, which get
  # new guides from the incremental global route.
  remove_fillers
  set_route_layers
  global_route -start_incremental
  set changed_nets {}
  dict for {port net} $cone_nets {
    if {[lindex $net 0] eq "new"} {
      set created [odb::dbNet_create $block ${cone_prefix}[string map {[ _ ] {}} $port]]
      dict set cone_nets $port $created
      set flop_input [[lindex $net 1] findITerm D]
      $flop_input disconnect
      $flop_input connect $created
    }
  }
  dict for {port net} $assigns {
    dict set cone_nets $net [dict get $cone_nets $port]
  }
  set added {}

  # The shift registers drive the whole barrel shifter already, so the
  # cone takes them through a buffer of its own.
  set buffer_master [$db findMaster BUFx4_ASAP7_75t_$primary_vt]
  for {set index 0} {$index < 5} {incr index} {
    set source [dict get $cone_nets shift_n\[$index\]]
    set buffered [odb::dbNet_create $block ${cone_prefix}shift_$index]
    set buffer [odb::dbInst_create $block $buffer_master ${cone_prefix}shift_buffer_$index]
    $buffer setLocation {*}[[dict get $registers shift $index] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $buffered
    dict set cone_nets shift_n\[$index\] $buffered
    lappend added $buffer
    lappend changed_nets [$source getName] [$buffered getName]
  }

  foreach cell $cells {
    lassign $cell name master connections
    lassign [dict get $placements $name] kind where
    if {$kind eq "spare"} {
      set inst $where
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
          lappend changed_nets [[$iterm getNet] getName]
          $iterm disconnect
        }
      }
    } else {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${cone_prefix}[string trim $name _]]
      $inst setLocation {*}$where
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
    dict for {pin net} $connections {
      if {![dict exists $cone_nets $net]} {
        dict set cone_nets $net [odb::dbNet_create $block ${cone_prefix}net[string trim [string map {[ _ ] {}} $net] _]]
      }
      set db_net [dict get $cone_nets $net]
      [$inst findITerm $pin] connect $db_net
      lappend changed_nets [$db_net getName]
    }
  }
  set changed_nets [lsort -unique $changed_nets]
  global_connect

  # The spliced out_value inputs must give the ECO's rounding on the
  # same vectors.
  array unset net_values
  array set net_values [array get seeds]
  for {set index 0} {$index < 32} {incr index} {
    set eco_value($index) [net_value [[[dict get $registers out_value $index] findITerm D] getNet]]
  }
  for {set sample 0} {$sample < 64} {incr sample} {
    set amount 0
    for {set index 0} {$index < 5} {incr index} {
      incr amount [expr {[vector_bit $shift($index) $sample] << $index}]
    }
    for {set column 0} {$column < 4} {incr column} {
      set level 0
      for {set index 0} {$index < 27} {incr index} {
        incr level [expr {[vector_bit $magnitude([expr {27 * $column + $index}]) $sample] << $index}]
      }
      set aligned [expr {($level << 1) >> $amount}]
      set sticky [expr {(($level << 1) & ((1 << $amount) - 1)) != 0}]
      set rounded [expr {(($aligned >> 1) & 127) + (($aligned & 1) && ($sticky || ($aligned & 2)))}]
      set rounded [expr {$rounded > 127 ? 127 : $rounded}]
      set expected [expr {([vector_bit $negative($column) $sample] ? -$rounded : $rounded) & 255}]
      set found 0
      for {set index 0} {$index < 8} {incr index} {
        incr found [expr {[vector_bit $eco_value([expr {8 * $column + $index}]) $sample] << $index}]
      }
      if {$found != $expected} {
        error "the spliced cone does not round half to even (column $column, vector $sample)"
      }
    }
  }
  puts "Spliced cone checked against half-to-even rounding on 64 vectors"

  # Only the new cells move: every other placed cell is locked while the
  # placement is legalized. The new cells keep two sites free on either
  # side, since their pins are otherwise hard to reach under the base's
  # wiring in the dense rows of the rounding stage.
  set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left 2 -right 2
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The changed nets lose their wires, and the incremental global route
  # gives them new guides that the database keeps for detailed routing.
  destroy_wires $changed_nets
  global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
  set handle [open $build_dir/eco_nets.txt w]
  puts $handle [join $changed_nets \n]
  close $handle
  save_stage eco_placed

  # ----------------------------------------------------------------
  # Record
  # ----------------------------------------------------------------

  set moved {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      continue
    }
    lassign [dict get $cells_before $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
    if {[list $x $y] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  set lines {}
  lappend lines [format "%-40s %10d" "cone cells" [llength $cells]]
  lappend lines [format "%-40s %10d" "cells added" [llength $added]]
  lappend lines [format "%-40s %10d" "spare cells used" [llength $used_spares]]
  lappend lines [format "%-40s %10d" "cells moved" [llength $moved]]
  lappend lines [format "%-40s %10d" "cells resized" [llength $resized]]
  lappend lines [format "%-40s %10d" "nets whose pins changed" [llength $changed_nets]]
  lappend lines [format "%-40s %10.1f ps" "out_value setup slack before (ss)" $setup_before]
  lappend lines [format "%-40s %10.1f ps" "out_value hold slack before (ff)" $hold_before]
  foreach name [concat $used_spares $moved $resized] {
    lappend lines "  $name"
  }
  set handle [open $build_dir/eco_changes.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
  if {[llength $added] + [llength $moved] > 250} {
    error "the ECO adds or moves [expr {[llength $added] + [llength $moved]}] cells, over 250"
  }
}

# ==================================================================
# Detailed route of the whole slice
# ==================================================================

# The router keeps every wire and routes the nets that have none on
# their new guides. The session reads no timing views, since the router
# needs about 9 GB on the whole slice.
if {$stage eq "eco_route"} {
  read_db $build_dir/eco_placed.odb
  set block [ord::get_db_block]
  set_detail_layers
  set droute_end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
  set handle [open $build_dir/eco_nets.txt]
  set rerouted [split [string trim [read $handle]] \n]
  close $handle

  # The router's first pass in a session can stop on a pin of an
  # unchanged net without an access point (DRT-1231). That net loses
  # its wires too, and the route is run again.
  set route_log $build_dir/eco_droute.log
  for {set attempt 1} {1} {incr attempt} {
    utl::teeFileBegin $route_log
    set failed [catch {
      detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1
    } message]
    utl::teeFileEnd
    if {!$failed} {
      break
    }
    set handle [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {$message ne "DRT-1231" || ![llength $pins] || $attempt == 3} {
      error "detailed route failed: $message"
    }
    set again {}
    foreach {line pin} $pins {
      set net [[$block findITerm $pin] getNet]
      puts "Rerouting [$net getName] for $pin"
      lappend again [$net getName]
    }
    destroy_wires [lsort -unique $again]
    lappend rerouted {*}$again
  }

  set handle [open $build_dir/eco_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  set lines {}
  lappend lines [format "%-40s %10d" "nets routed again" [llength [lsort -unique $rerouted]]]
  lappend lines [format "%-40s %10d" "routing violations" $drc_count]
  set handle [open $build_dir/eco_route.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
  if {$drc_count > 0} {
    error "$drc_count routing violations, see $build_dir/eco_drc.rpt"
  }
  save_stage eco
}

# ==================================================================
# Changed paths on the finished ECO
# ==================================================================

if {$stage eq "eco_report"} {
  read_views
  read_db $build_dir/final.odb
  set_layer_parasitics
  set_cell_choices
  read_constraints $level_sdc
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/final.spef
  }
  lassign [rounding_slack [rounding_registers]] setup_after hold_after
  report_checks -path_delay max -corner ss -to [get_pins {u_quant_round/out_value*/D}] \
    -group_path_count 4 -digits 1 > $build_dir/eco_after_setup.rpt
  set lines {}
  lappend lines [format "%-40s %10.1f ps" "out_value setup slack after (ss)" $setup_after]
  lappend lines [format "%-40s %10.1f ps" "out_value hold slack after (ff)" $hold_after]
  set handle [open $build_dir/eco_slack.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}
