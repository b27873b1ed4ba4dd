==========
Run table
==========

Each row is one run of the flow. Setup is at SS, hold at FF; hold before
the clock tree uses ideal clocks. Area is the placed standard-cell area
without macros. The records named in the last column give the details.

==========  =========  ==========  ==========  ==========  =========  =====  ==========  ==================
Level       Stage      WNS (ps)    TNS (ps)    Hold (ps)   Overflow   DRC    Area (um2)  Record
==========  =========  ==========  ==========  ==========  =========  =====  ==========  ==================
kvp_slice   synthesis  n/a         n/a         n/a         n/a        n/a    5,832       trial_synthesis
kvp_top     synthesis  n/a         n/a         n/a         n/a        n/a    4,002       trial_synthesis
kvp_top     placement  failed      failed      failed      n/a        n/a    n/a         placement (DPL-0036)
kvp_slice   placement  -12.9       -351.8      -12.7       n/a        n/a    6,514       placement
kvp_slice   placement  -12.9       -351.8      -22.7       n/a        n/a    6,514       placement (memory hold +10%)
kvp_top     placement  -15.4       -329.9      +4.2        n/a        n/a    5,165       placement
==========  =========  ==========  ==========  ==========  =========  =====  ==========  ==================
