# ==================================================================
# boundary.tcl    Margins of the top's routed ECO stages at the slices
# ==================================================================
#
# The top times each slice through the slice's Liberty view, which
# reads paths across the slice's edge better than flat timing of both
# levels' final netlists and SPEFs does (Top floorplan record, section
# 17). flow/posthold.tcl and flow/postswap.tcl keep these margins on
# such paths, on the flow's extraction.

# Setup at SS on a slice input. Flat timing of the tenth run read the
# worst one (u_slice_7/opd_data[6]) 22.9 ps worse than the view.
set slice_setup_margin_ps 30.0

# Hold at FF on a path launched inside a slice or captured inside one.
# Flat timing of the fourteenth run read the 230 paths from a slice into
# u_reduce under 25 ps 6.7 to 9.0 ps worse than postswap did through the
# view, and the weight inputs of u_slice_7 9.5 to 9.7 ps worse
# (wgt_data[63]: +8.5 ps in the flow, -1.1 ps flat).
set slice_hold_margin_ps 12.0
