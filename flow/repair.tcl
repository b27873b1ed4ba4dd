# ==================================================================
# repair.tcl    Timing repair after the clock tree
# ==================================================================

# Shift paths (QN to SI) are timed only in shift mode, where scan_en is
# held high. The enable is freed while hold is repaired, so that those
# paths are repaired too; hold does not depend on the period, and the
# enable's own paths are left to the shift mode.
proc repair_hold {margin_ps} {
  global max_repair_util
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  repair_timing -hold -hold_margin $margin_ps -max_utilization $max_repair_util
  set_case_analysis 0 [get_ports scan_en]
}
