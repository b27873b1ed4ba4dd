# ==================================================================
# pdn.tcl    Projection slice power grid on M1 to M6
# ==================================================================

source flow/common.tcl
load_stage floorplan

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Standard cell grid, with the top's supply pins on M6
# ------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------
# Memory macros, M4 pins up to the M5 straps
# ------------------------------------------------------------------

define_pdn_grid -name memories -macro -voltage_domains CORE \
  -cells {fakeram_256x64 fakeram_256x128 fakeram7_128x64}
add_pdn_connect -grid memories -layers {M4 M5}

# The accumulator banks draw the most current per area, so they get
# straps at a fifth of the core pitch.
define_pdn_grid -name accumulators -macro -voltage_domains CORE -cells {fakeregfile_64x64}
add_pdn_stripe -grid accumulators -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $accumulator_strap_pitch -offset 0.3
add_pdn_connect -grid accumulators -layers {M4 M5}
add_pdn_connect -grid accumulators -layers {M5 M6}

pdngen
check_supplies 1

save_stage pdn
