# ==================================================================
# pdn.tcl    Projector top power grid on M1 to M7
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

# Slice coordinate of the extra M7 pair's left edge, over the 64x64
# banks' column
set slice_extra_strap_columns {134.728}

# ------------------------------------------------------------------
# Standard cell grid in the spine and the west strip, and the M7 straps
# over the whole core, slices included, which are the block's supply pins
# ------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $top_strap_pitch -offset 1.0
# An extra M7 pair over each slice column's 64x64 banks. The two banks
# draw 15 mW in 8.36 x 56 um, and with the straps at 10.8 um up to 5 um
# of the slices' M6 straps lie between a bank and the nearest V6 array.
set block [ord::get_db_block]
set core_left [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master || [$inst getOrient] ne "R0"} continue
  foreach column $slice_extra_strap_columns {
    set offset [expr {double([lindex [$inst getLocation] 0] - $core_left) / [$block getDbUnitsPerMicron] + $column}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $top_strap_pitch \
      -offset $offset -number_of_straps 1
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.08}

# ------------------------------------------------------------------
# Slices, their M6 supply pins fed from the M7 straps
# ------------------------------------------------------------------

# V6 cuts at a pitch of 0.078 um keep 46 nm apart, 21 to an array
# under each M7 strap. The core grid stops half a row short of the
# slices, because the spine's outer rails lie on the row halo's edge:
# with the grid cut there they kept 25 vias each, and the top row read
# 144 mV of drop at sign-off.
define_pdn_grid -name slices -macro -voltage_domains CORE -cells $slice_master \
  -halo [lrepeat 4 [expr {$slice_row_halo / 2}]]
add_pdn_connect -grid slices -layers [list $slice_supply_layer M7] -cut_pitch {0.078 0.08}

pdngen
check_supplies 1

save_stage pdn
