# ==================================================================
# routed_repair.tcl    Top's settings for the routed repair
# ==================================================================

# Read by flow/postroute.tcl. It is kept apart from setup.tcl, which
# every stage of the level reads, so that a change here redoes the
# routed repair and what follows it only.

# The repair's detailed route takes every signal net of the top again
# on its guides, in one call. Routes of the changed nets alone stopped
# on a pin without an access point (DRT-1231) and then stalled in the
# same session (flow/postroute.tcl).
set postroute_whole_route 1
