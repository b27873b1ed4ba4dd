# ==================================================================
# finish.tcl    Fill, final database, netlist and parasitics
# ==================================================================

source flow/common.tcl

set ::clock_tree_built 1
load_stage $::env(ROUTED_STAGE)

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Fillers carry only the rails, so they go in after routing. Decap
# cells are left out, since their M1 could break spacing to routed
# wires.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# ------------------------------------------------------------------
# Final database, layout and netlist
# ------------------------------------------------------------------

# The database and the DEF are written before extraction, which drops
# the router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build_dir/final.v

# ------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/final.spef
}

report_clock_figures final
report_timing_figures final
report_power -corner ss > $build_dir/final_power.rpt
