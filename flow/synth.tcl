# ==================================================================
# synth.tcl    Yosys synthesis of one level
# ==================================================================

yosys -import

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/platform.tcl
source flow/$level/setup.tcl

set ss_libs [corner_libs SS $synth_vts]
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# Kit cells and macros as black boxes
foreach lib [concat [corner_libs SS $vt_tags] $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Design
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $level]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# Hierarchy kept for timing and for finding units in the layout
foreach module $synth_keep_modules {
  if {[llength [tee -q -s result.string select -list-mod =$module]] == 0} {
    error "synth_keep_modules names $module, which the design lacks"
  }
  setattr -mod -set keep_hierarchy 1 =$module
}

# Register arrays are mapped to one register a word before coarse
# synthesis, so that the netlist's registers keep the names that the RTL
# gives them (the coarse passes merge a small array's words otherwise).
yosys proc
yosys memory_collect
yosys memory_map

# Coarse synthesis
synth -top $level -run :fine -booth
arith_tree
synth -top $level -flatten -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove

# Cells named after the registers they drive, for equivalence
yosys rename -wire
opt -purge

# Flops, first flavour only
dfflibmap -liberty [lindex [corner_libs SS [list $primary_vt]] end] {*}$dont_use_args
opt
setundef -zero

# Mapping library
# ABC stops with status B on several of the kit's files given together, so
# the combinational ones are merged into one run-time file, without the
# cells kept out of mapping.
proc library_cells {path} {
  set handle [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $handle
  }
  set text [read $handle]
  close $handle
  set starts [regexp -all -indices -line -inline {^\s*cell\s*\(} $text]
  set bounds [lmap range $starts {lindex $range 0}]
  lappend bounds [string last "\}" $text]
  return [list [string range $text 0 [lindex $bounds 0]-1] $text $bounds]
}

set abc_library $build_dir/abc_ss.lib
set merged {}
foreach lib [lsearch -all -inline -not $ss_libs *_SEQ_*] {
  lassign [library_cells $lib] header text bounds
  if {$merged eq ""} {
    append merged $header
  }
  foreach first [lrange $bounds 0 end-1] next [lrange $bounds 1 end] {
    regexp {cell\s*\(\s*"?([^")\s]+)} [string range $text $first $first+200] -> cell
    set kept 1
    foreach pattern $dont_use_cells {
      if {[string match $pattern $cell]} {
        set kept 0
      }
    }
    if {$kept} {
      append merged [string range $text $first $next-1]
    }
  }
}
append merged "\}\n"
set handle [open $abc_library w]
puts -nonewline $handle $merged
close $handle

# Logic, mapped for delay at the slow corner
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary_vt"
# Four buffer inputs on every output
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $abc_library \
    -constr $constraint_file -D $synth_period_ps

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_hi_cell H -locell $tie_lo_cell L
check -assert -mapped

# Reports
set stat_libs {}
foreach lib [concat [corner_libs SS $vt_tags] $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -q -o $build_dir/synth_stat.txt stat -top $level {*}$stat_libs

# Cell counts of the whole hierarchy, the tail of the full statistics
set handle [open $build_dir/synth_stat.txt]
set text [read $handle]
close $handle
set handle [open $build_dir/synth_cells.txt w]
puts -nonewline $handle [string range $text [string first "=== design hierarchy ===" $text] end]
close $handle

write_verilog -noexpr -nohex -nodec -noattr $build_dir/synth.v
