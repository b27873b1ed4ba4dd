# ==================================================================
# flat_timing.tcl    Flat timing of the top and its slices
# ==================================================================

source flow/platform.tcl

set slice_out $::env(SLICE_OUT)
set top_out   $::env(TOP_OUT)
set top_signoff [expr {[info exists ::env(TOP_SIGNOFF)] ? $::env(TOP_SIGNOFF) : "build/signoff/kvp_top"}]
set corner    $::env(CORNER)
set mode      $::env(MODE)
set sdc_files $::env(SDC)
set report    $::env(REPORT)
set dry       [expr {[info exists ::env(DRY)] && $::env(DRY) == 1}]
set threads   [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

set started [clock seconds]
sta::set_thread_count $threads

set misses {}
set lines {}

proc note {text} {
  global lines
  lappend lines $text
  puts $text
}

proc miss {text} {
  global misses
  lappend misses $text
  note "MISS $text"
}

# A read counts as failed on an error and on any warning it prints,
# since a warning here means names that did not match.
proc checked_read {label command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set captured [sta::redirect_string_end]
  set warnings [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $captured]
  if {$failed} {
    miss "$label: $message"
    return 0
  }
  if {[llength $warnings]} {
    miss "$label: [llength $warnings] warnings, first: [string trim [lindex $warnings 0]]"
    return 0
  }
  return 1
}

proc finish {} {
  global misses lines report mode corner started dry
  set handle [open $report w]
  puts $handle [join $lines \n]
  close $handle
  set verdict [expr {[llength $misses] ? "FAIL" : "pass"}]
  puts [format "RESULT %-6s %-6s %-4s  %d misses, %d s%s" $mode $corner $verdict [llength $misses] \
    [expr {[clock seconds] - $started}] [expr {$dry ? ", dry run" : ""}]]
  exit [expr {[llength $misses] > 0}]
}

note "Flat timing of kvp_top, mode $mode, corner $corner"
if {$dry} {
  note "Dry run on stage databases with estimated parasitics, which is not a sign-off"
}
note "Slice layout: $slice_out"
note "Top layout:   $top_out"

# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------

set slice_netlist $slice_out/layout/final.v
set top_netlist   $top_out/layout/final.v
set slice_spef    $slice_out/parasitics/$corner.spef
set top_spef      $top_out/parasitics/$corner.spef
foreach file [concat $slice_netlist $top_netlist $slice_spef $top_spef $sdc_files] {
  if {![file readable $file]} {
    miss "missing file $file"
  }
}
if {[llength $misses]} {
  finish
}

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# The kit's clock gate view conditions one falling arc on its enables.
# A case analysis that held SE high would disable the gate's rising arc
# through that condition, and the gated registers would lose their
# clock, so the condition is dropped in a run-time copy. No mode holds
# SE constant at 1, and the copy changes no other arc.
proc mended_view {lib} {
  global report
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} {
    return $lib
  }
  set folder [file dirname $report]/liberty
  file mkdir $folder
  set copy $folder/[file tail $lib]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

# The kit's views hold timing groups on output pins, which the
# platform's own flow also silences.
suppress_msg 1212

# The kit's Liberty sets the session units (ps and fF) before the
# memories' typical views, which serve every corner.
foreach lib [concat [corner_libs $corner $vt_tags] $macro_libs] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set lib [mended_view $lib]
  }
  if {[catch {read_liberty $lib} message]} {
    miss "Liberty $lib: $message"
  }
}

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

# The slice is linked as a module from its own netlist, never as the
# Liberty macro of the top's run.
checked_read "netlist $slice_netlist" [list read_verilog $slice_netlist]
checked_read "netlist $top_netlist" [list read_verilog $top_netlist]
if {![checked_read "link kvp_top" {link_design kvp_top}]} {
  finish
}

set slice_count 8
set slices [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == kvp_slice" *] {get_full_name $cell}]]
set expected {}
for {set index 0} {$index < $slice_count} {incr index} {
  lappend expected u_slice_$index
}
if {$slices ne $expected} {
  miss "slice instances are {$slices}, expected {$expected}"
}
note [format "Instances: %d leaf cells, slices %s" [sta::network_leaf_instance_count] $slices]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# A flat layout's names hold slashes, so its SPEF divides paths with a
# bar. The netlist reader escapes those slashes, so a run-time copy
# escapes them too and divides with a slash again.
proc session_spef {file name} {
  global report
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -indices -line {^\*DIVIDER\s+(\S)\s*$} $text line divider]} {
    miss "$file has no *DIVIDER line"
    return ""
  }
  if {[string index $text [lindex $divider 0]] eq "/"} {
    return $file
  }
  set body [string range $text [expr {[lindex $line 1] + 1}] end]
  set folder [file dirname $report]/parasitics
  file mkdir $folder
  set copy $folder/$name.spef
  set handle [open $copy w]
  puts $handle "[string range $text 0 [expr {[lindex $line 0] - 1}]]*DIVIDER /"
  puts -nonewline $handle [string map {/ \\/} $body]
  close $handle
  return $copy
}

proc read_parasitics {file {instance ""}} {
  set command [list read_spef]
  if {$instance ne ""} {
    lappend command -path $instance
  }
  lappend command $file
  checked_read "parasitics [expr {$instance eq "" ? "kvp_top" : $instance}] $file" $command
}

set top_spef [session_spef $top_spef kvp_top_$corner]
set slice_spef [session_spef $slice_spef kvp_slice_$corner]
if {[llength $misses]} {
  finish
}

read_parasitics $top_spef
if {[llength $misses]} {
  finish
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The top's sign-off sees each slice as a macro, so its port delays
# count from the top register nearest the mean arrival of the top's own
# registers. Flat, the slices' registers, eight times as many, would
# set that mean, although every port register stands in the top. A
# run-time copy of each SDC therefore counts the ports from the
# register that the top's sign-off chose in this mode and corner.
proc signoff_reference {clock} {
  global top_signoff mode corner
  set file $top_signoff/timing/$mode/[string toupper $corner]/effective.sdc
  if {![file readable $file]} {
    miss "no constraints of the top's sign-off run at $file"
    return ""
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pattern {-clock \[get_clocks \{CLOCK\}\] -m(?:in|ax) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]}
  set pattern [string map [list CLOCK $clock] $pattern]
  set pins [lsort -unique [lmap {found pin} [regexp -all -inline -- $pattern $text] {set pin}]]
  if {[llength $pins] != 1} {
    miss "the top's sign-off run at $file counts $clock from [llength $pins] reference pins"
    return ""
  }
  # A flat netlist's instance names hold slashes, which the netlist
  # reader escapes
  set name [lindex $pins 0]
  foreach candidate [list $name "[string map {/ \\/} [file dirname $name]]/[file tail $name]"] {
    if {[llength [get_pins -quiet $candidate]] == 1} {
      note "Port delays of $clock count from $name, as in the top's sign-off"
      return $candidate
    }
  }
  miss "the top's reference pin $name of $clock is not in the flat netlist"
  return ""
}

proc session_sdc {file} {
  global report mode corner
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach clock [lsort -unique [lmap {found clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {set clock}]] {
    set pin [signoff_reference $clock]
    if {$pin eq ""} {
      return ""
    }
    set text [string map [list "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
  }
  set folder [file dirname $report]/constraints
  file mkdir $folder
  set copy $folder/${mode}_${corner}_[file tail $file]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach file $sdc_files {
  set copy [session_sdc $file]
  if {$copy eq ""} {
    finish
  }
  checked_read "constraints $file" [list source $copy]
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The top's SDC sees the slices as macros and so carries no memory
# derate. The memories inside the slices get the slice SDC's 10%
# here, on delays and on their checks.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -early 1.10 -cell_check $memories
set_timing_derate -late 1.10 -cell_check $memories

# An arrival asked for by the SDC fixes each net's reduced model, so
# the top's parasitics are read again over the SDC's port loads. The
# slices are read only here, after the top, because the top's read
# replaces the nets that were joined to the slices' port nets. A read
# into an instance adds to a net's existing network instead of
# replacing it, so a second read of a slice doubled every slice net's
# capacitance.
read_parasitics $top_spef
foreach instance $expected {
  read_parasitics $slice_spef $instance
}

if {[llength $misses]} {
  finish
}

# ------------------------------------------------------------------
# Annotation and constraint coverage
# ------------------------------------------------------------------

# Drivers of nets without load, such as the tree's dummy loads, need
# no parasitics.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {![llength $net] || $net eq "NULL"} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0}
}

set unannotated_limit 10
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$section ne "" && $name ne "" && [loaded $name]} {
    lappend unannotated "$name ($section)"
  }
}
note "Loaded nets without parasitics: [llength $unannotated], at most $unannotated_limit"
if {[llength $unannotated] > $unannotated_limit} {
  miss "[llength $unannotated] loaded nets have no parasitics, first: [lrange $unannotated 0 4]"
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set coverage [string trim [sta::redirect_string_end]]
if {$coverage ne ""} {
  miss "check_setup is not clean"
  note $coverage
}

# ------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
note [format "%-10s %10.1f ps" "setup WNS" $setup_wns]
note [format "%-10s %10.1f ps" "setup TNS" $setup_tns]
note [format "%-10s %10.1f ps" "hold WNS" $hold_wns]
note [format "%-10s %10.1f ps" "hold TNS" $hold_tns]
if {$setup_wns < 0} {
  miss [format "setup WNS %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  miss [format "hold WNS %.1f ps" $hold_wns]
}
puts [format "FIGURES %-6s %-6s %10.1f %12.1f %10.1f %12.1f %11d" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns [llength $unannotated]]

# ------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------

# The slice's timing view has no slew limit on its inputs, so only a
# flat run sees the slew that a top net brings to a slice's cells.
set slew_violations [sta::max_slew_violation_count]
note [format "%-10s %10d pins over their slew limit" "slew" $slew_violations]
if {$slew_violations > 0} {
  miss "$slew_violations pins over their slew limit"
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  lappend lines [sta::redirect_string_end]
}

sta::redirect_string_begin
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1
set paths [sta::redirect_string_end]
lappend lines "\nTen worst setup and hold paths of each path group\n" $paths

finish
