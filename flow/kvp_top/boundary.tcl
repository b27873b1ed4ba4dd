# ==================================================================
# boundary.tcl    Margins of the top's routed ECO stages at the slices
# ==================================================================
#
# The top times each slice through the slice's Liberty view. Since the
# sixteenth run the view's check arcs are tables over the data pin's
# slew, measured with the derates, and its FF and TT clock to output
# arcs are early ones (flow/kvp_slice/abstract.tcl). On the fourteenth
# run's layout such views read every path across a slice's edge within
# 1.0 ps of flat timing at FF hold and 0.7 ps at SS setup, against up to
# 10.6 ps and 72.7 ps with the views that write_timing_model writes
# alone (Top floorplan record, section 20). flow/posthold.tcl and
# flow/postswap.tcl keep these margins on such paths, on the flow's
# extraction. They cover that residue, the views' fixed clock pin slew
# and the flow's extraction against the sign-off's.

# Setup at SS on a slice input
set slice_setup_margin_ps 10.0

# Hold at FF on a path launched inside a slice or captured inside one,
# within the 4 to 6 ps that the kit's closing notes give for flat timing
# against a block alone
set slice_hold_margin_ps 6.0
