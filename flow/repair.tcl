# ==================================================================
# repair.tcl    Timing repair after the clock tree
# ==================================================================

# Shift paths (QN to SI) and the scan_en paths to the SE pins and the
# clock gates' test enables are timed in shift mode, where scan_en is a
# data input with the scan budget. The functional constraints hold it
# at 0, so it is freed while hold is repaired. Hold does not depend on
# the period, and both modes give scan_en a minimum input delay of 0 and
# the same hold uncertainty and derates, so this repairs the shift
# mode's hold as well. The enable's setup is left out here, since the
# functional period is not its own.
proc repair_hold {margin_ps} {
  global max_repair_util
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  repair_timing -hold -hold_margin $margin_ps -max_utilization $max_repair_util
  set_case_analysis 0 [get_ports scan_en]
}
