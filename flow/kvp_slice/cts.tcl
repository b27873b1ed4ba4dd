# ==================================================================
# cts.tcl    Projection slice clock tree and timing repair
# ==================================================================

source flow/common.tcl
source flow/repair.tcl
load_stage place

# ------------------------------------------------------------------
# Macro clock gates
# ------------------------------------------------------------------

# A macro clock pin loads its gate with 25 fF, which the wrappers'
# ICGx1 drives with about 390 ps of slew at SS. The tree builder then
# delays the whole register tree to match that branch, so every gate
# takes a stronger drive before the tree is built.
set gate_master [[ord::get_db] findMaster $macro_clock_gate]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster $gate_master

  # Even the kit's strongest gate left 71 ps of slew at SS on its own
  # output with the macro pin on it, over the 60 ps of the clock tree,
  # so a root-size buffer beside the gate drives the pin.
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [[[$inst findITerm GCLK] getNet] getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name macro_clock_buffer_$index -net_name macro_clock_$index
  incr index
}
detailed_placement

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The tree is built without non-default rules, since timing repair
# after the tree can stop with ODB-0445 on the root nets' rules.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets -apply_ndr none

# The last tree level reaches its leaf buffers and the macro clock
# gates over long nets, whose wire alone takes the slew at their far
# pins past 60 ps at SS and at the typical corner. Clock nets longer
# than 50 um take repeaters.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 50

detailed_placement
estimate_parasitics -placement
report_clock_figures cts_tree

# ------------------------------------------------------------------
# Port budgets against the built tree
# ------------------------------------------------------------------

# The SDC is read again so that the port delays count from the mean
# register arrival of the tree.
set ::clock_tree_built 1
read_constraints $level_sdc
estimate_parasitics -placement

# ------------------------------------------------------------------
# Setup at SS, then hold at FF
# ------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $max_repair_util
repair_hold $hold_margin_ps

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_clock_figures cts
report_timing_figures cts

save_stage cts
