# ==================================================================
# eco.tcl    Top level of the ECO revision
# ==================================================================

source flow/common.tcl

set base_dir  $::env(ECO_BASE)
set slice_lef $::env(ECO_SLICE_LEF)
file mkdir $build_dir

# The ECO stays inside the slices. Its slice abstract must equal the
# base's, which the top's database already holds, so the top's layout
# is the base one.
foreach view [list $slice_lef [lindex $level_lefs 0]] {
  set handle [open $view]
  lappend abstracts [read $handle]
  close $handle
}
if {[lindex $abstracts 0] ne [lindex $abstracts 1]} {
  error "the ECO slice's abstract $slice_lef differs from [lindex $level_lefs 0]"
}

read_db $base_dir/final.odb
odb::dbStringProperty_create [ord::get_db_block] eco_revision round_half_even
save_stage final
