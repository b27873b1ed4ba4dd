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
kvp_slice   cts        -58.7       -20,502     -26.1       n/a        n/a    n/a         slice_clock_tree (1)
kvp_slice   cts        -49.8       -14,825     -19.3       n/a        n/a    n/a         slice_clock_tree (2)
kvp_slice   groute     -55.4       -18,204     -23.3       0          n/a    n/a         slice_clock_tree (4)
kvp_slice   groute     -52.7       -18,719     -29.4       0          n/a    n/a         slice_clock_tree (6)
==========  =========  ==========  ==========  ==========  =========  =====  ==========  ==================
