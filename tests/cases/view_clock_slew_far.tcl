# View clock pin slews far from what the top's tree delivers, a fault
# case of scripts/check_clock_slew.tcl (make clock-slew-view-fault)
set clock_pin_slews {ss 30.0 tt 30.0 ff 30.0}
