# ==================================================================
# check_clock_slew.tcl    Clock tree slew of a routed level
# ==================================================================

source flow/common.tcl

set database  $::env(DATABASE)
set spef      $::env(SPEF)
set corner    $::env(CORNER)
set mode      $::env(MODE)
set sdc_files $::env(SDC)
set report    $::env(REPORT)
set limit     $clock_slew_limit_ps

set lines {}
set misses 0

proc note {text} {
  global lines
  lappend lines $text
  puts $text
}

proc miss {text} {
  global misses
  incr misses
  note "MISS $text"
}

proc finish {summary} {
  global lines report mode corner misses
  set verdict [expr {$misses ? "FAIL" : "pass"}]
  note [format "RESULT %-6s %-3s %-4s  %s" $mode $corner $verdict $summary]
  file mkdir [file dirname $report]
  set handle [open $report w]
  puts $handle [join $lines \n]
  close $handle
  exit [expr {$misses > 0}]
}

note "Clock tree slew of $level, mode $mode, corner $corner, limit $limit ps"
note "Layout $database, parasitics $spef, constraints $sdc_files"
foreach file [concat $database $spef $sdc_files] {
  if {![file readable $file]} {
    miss "missing file $file"
  }
}
if {$misses} {
  finish "files missing"
}

# ------------------------------------------------------------------
# Views, one corner a session
# ------------------------------------------------------------------

# The top reads the slice's views of this corner.
if {$level eq "kvp_top"} {
  set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/kvp_slice/views"}]
  set level_lefs [list $slice_views/kvp_slice.lef]
  set level_libs [dict create $corner [list $slice_views/kvp_slice_$corner.lib]]
} elseif {![dict exists $level_libs $corner]} {
  dict set level_libs $corner {}
}
read_views [list $corner]

if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}

# ------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------

# The SPEF is read after the SDC, since a load that the SDC sets
# after it would be timed without it.
set ::clock_tree_built 1
if {[catch {read_constraints $sdc_files} message]} {
  miss $message
  finish "constraints not read"
}
set_propagated_clock [all_clocks]

sta::redirect_string_begin
set failed [catch {read_spef -corner $corner $spef} message]
set captured [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $captured]
if {$failed || [llength $warnings]} {
  miss "parasitics $spef: [expr {$failed ? $message : [lindex $warnings 0]}]"
  finish "parasitics not read"
}

# ------------------------------------------------------------------
# Pins of the clock network
# ------------------------------------------------------------------

proc pin_class {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
  if {[$master isBlock]} {
    return "macro clock pin"
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    return "register clock pin"
  }
  if {[regexp {^ICG} $name]} {
    return "clock gate $direction"
  }
  if {[regexp {^(BUF|CKINV|INV|HB)} $name]} {
    return "buffer $direction"
  }
  if {[regexp {MUX} $name]} {
    return "mux $direction"
  }
  return "other cell $direction"
}

set block [ord::get_db_block]
set pins {}
foreach bterm [$block getBTerms] {
  set pin [sta::find_pin [$bterm getName]]
  if {$pin ne "NULL" && [sta::is_clock $pin]} {
    lappend pins [list $pin "port"]
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin ne "NULL" && [sta::is_clock $pin]} {
      lappend pins [list $pin [pin_class $iterm]]
    }
  }
}
if {![llength $pins]} {
  miss "no pin carries a clock"
  finish "no clock network"
}

# Every register and macro clock input must be reached by a clock.
# A macro clock without a sequential arc, such as the write clock of
# the register files, is not among the register clock pins.
set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach port [get_lib_pins -quiet */[$master getName]/*] {
    if {[get_property $port is_clock]} {
      lappend sinks [sta::find_pin [$inst getName]/[get_name $port]]
    }
  }
}
set unclocked {}
foreach pin [lsort -unique $sinks] {
  if {$pin eq "NULL" || ![sta::is_clock $pin]} {
    lappend unclocked [expr {$pin eq "NULL" ? "unknown pin" : [get_full_name $pin]}]
  }
}
note "Register and macro clock inputs: [llength [lsort -unique $sinks]]"
if {[llength $unclocked]} {
  miss "[llength $unclocked] register clock pins without a clock: [lrange $unclocked 0 4]"
}

# Every driver in the network with a load must have its net's
# parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set clock_pins {}
foreach entry $pins {
  dict set clock_pins [get_full_name [lindex $entry 0]] 1
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {![dict exists $clock_pins $name]} {
    continue
  }
  set iterm [$block findITerm $name]
  set net [expr {$iterm eq "NULL" ? [[$block findBTerm $name] getNet] : [$iterm getNet]}]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  miss "[llength $unannotated] clock drivers without parasitics: [lrange $unannotated 0 4]"
}

# ------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------

set counts {}
set worst {}
set over {}
set overall 0.0
set overall_pin ""
foreach entry $pins {
  lassign $entry pin class
  set slew [get_property $pin slew_max]
  set name [get_full_name $pin]
  dict incr counts $class
  if {![dict exists $worst $class] || $slew > [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slew $name]
  }
  if {$slew > $limit} {
    lappend over [list $name $slew]
  }
  if {$slew > $overall} {
    set overall $slew
    set overall_pin $name
  }
}

note ""
note [format "%-22s %7s %10s  %s" "pin" "count" "worst ps" "worst pin"]
foreach class [lsort [dict keys $worst]] {
  lassign [dict get $worst $class] slew name
  note [format "%-22s %7d %10.1f  %s" $class [dict get $counts $class] $slew $name]
}
note ""
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
  miss [format "%s %.1f ps over %s ps" {*}$entry $limit]
}

# ------------------------------------------------------------------
# Slice clock pins against the slice's views
# ------------------------------------------------------------------

# The slice's views are characterised at one clock pin slew a corner
# (clock_pin_slews in flow/kvp_slice/abstract.tcl). A slice clock pin
# further from it than the tolerance leaves the views' clock and check
# arcs measured at a slew that the top does not deliver.
set view_slew_tolerance_ps 3.0
set view_summary ""
if {$level eq "kvp_top"} {
  set source [expr {[info exists ::env(VIEW_SLEW_SOURCE)] ? $::env(VIEW_SLEW_SOURCE) : "flow/kvp_slice/abstract.tcl"}]
  set view_slews ""
  if {[file readable $source]} {
    set handle [open $source]
    regexp -line {^set clock_pin_slews \{([^\}]*)\}} [read $handle] -> view_slews
    close $handle
  }
  set slice_pins [lmap entry $pins {
    expr {[lindex $entry 1] eq "macro clock pin" ? [lindex $entry 0] : [continue]}
  }]
  if {[catch {dict get $view_slews $corner} assumed]} {
    miss "no clock pin slew for corner $corner in $source"
  } elseif {![llength $slice_pins]} {
    miss "no slice clock pin on the clock network"
  } else {
    note [format "Slice clock pins: %d, the views assume %.1f ps (%s), tolerance %.1f ps" \
      [llength $slice_pins] $assumed $source $view_slew_tolerance_ps]
    set far 0
    foreach pin $slice_pins {
      set slew [get_property $pin slew_max]
      if {abs($slew - $assumed) > $view_slew_tolerance_ps} {
        miss [format "%s %.1f ps, the views assume %.1f ps" [get_full_name $pin] $slew $assumed]
        incr far
      }
    }
    set view_summary [format ", %d of %d slice clock pins off the views' %.1f ps" $far [llength $slice_pins] $assumed]
  }
}

finish [format "%d pins, worst %.1f ps at %s, %d over %s ps%s" [llength $pins] $overall $overall_pin [llength $over] $limit \
  $view_summary]
