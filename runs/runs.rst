==========
Run table
==========

Each row is one run of the flow. Setup is at SS, hold at FF; hold before
the clock tree uses ideal clocks. Global-route rows of the top from
section 4 on give timing before any repair on the global route. Area is the placed standard-cell area
without macros. The records named in the last column give the details.

==========  =========  ==========  ==========  ==========  =========  =========  ==========  ==================
Level       Stage      WNS (ps)    TNS (ps)    Hold (ps)   Overflow   DRC        Area (um2)  Record
==========  =========  ==========  ==========  ==========  =========  =========  ==========  ==================
kvp_slice   synthesis  n/a         n/a         n/a         n/a        n/a        5,832       trial_synthesis
kvp_top     synthesis  n/a         n/a         n/a         n/a        n/a        4,002       trial_synthesis
kvp_top     placement  failed      failed      failed      n/a        n/a        n/a         placement (DPL-0036)
kvp_slice   placement  -12.9       -351.8      -12.7       n/a        n/a        6,514       placement
kvp_slice   placement  -12.9       -351.8      -22.7       n/a        n/a        6,514       placement (memory hold +10%)
kvp_top     placement  -15.4       -329.9      +4.2        n/a        n/a        5,165       placement
kvp_slice   cts        -58.7       -20,502     -26.1       n/a        n/a        n/a         slice_clock_tree (1)
kvp_slice   cts        -49.8       -14,825     -19.3       n/a        n/a        n/a         slice_clock_tree (2)
kvp_slice   groute     -55.4       -18,204     -23.3       0          n/a        n/a         slice_clock_tree (4)
kvp_slice   groute     -52.7       -18,719     -29.4       0          n/a        n/a         slice_clock_tree (6)
kvp_slice   final      -46.5       -13,506     -27.8       0          0          n/a         slice_route (1)
kvp_slice   groute     +8.3        0           +1.8        0          n/a        n/a         slice_route (2)
kvp_slice   groute     +10.6       0           +3.0        0          n/a        n/a         slice_route (3)
kvp_slice   final      +17.0       0           +1.0        0          0          6,522       slice_route (3)
kvp_slice   signoff    +22.3       0           +0.5        0          0          6,522       slice_signoff
kvp_top     cts        -179.5      -14,217     +3.3        n/a        n/a        n/a         top_clock_tree
kvp_top     groute     -548.1      -55,345     -104.7      133,504    n/a        n/a         top_route
kvp_top     final      -508.9      -30,524     -39.1       133,504    474,736    n/a         top_route
kvp_slice   cts        -7.1        -39.7       +11.2       n/a        n/a        n/a         slice_signoff (4)
kvp_slice   groute     +0.1        0           +2.8        0          n/a        n/a         slice_signoff (4)
kvp_slice   final      +7.1        0           +3.2        0          0          n/a         slice_signoff (4)
kvp_slice   signoff    +9.9        0           +0.7        0          0          6,613       slice_signoff (4)
kvp_slice   signoff    +9.9        0           +0.75       0          0          6,613       slice_signoff (5)
kvp_top     cts        +6.5        0           +2.0        n/a        n/a        n/a         top_route (4)
kvp_top     groute     -404.4      -33,536     -47.9       16,629     n/a        n/a         top_route (4)
kvp_top     cts        +9.3        0           +3.1        n/a        n/a        n/a         top_route (5)
kvp_top     groute     -427.6      -29,511     -83.2       20,254     n/a        n/a         top_route (5)
kvp_top     groute     n/a         n/a         n/a         114        n/a        n/a         top_route (6)
kvp_slice   signoff    +9.9        0           +0.75       0          0          6,613       slice_signoff (6)
kvp_top     cts        -60.7       -60.7       +3.4        n/a        n/a        n/a         top_route (7)
kvp_top     groute     -558.2      -22,143     -67.7       328        n/a        n/a         top_route (7)
kvp_top     cts        -61.2       -61.2       +3.5        n/a        n/a        n/a         top_route (7)
kvp_top     groute     -208.3      -24,105     -37.9       0          n/a        n/a         top_route (7)
kvp_top     final      -375.7      -4,573      -150.6      0          0          n/a         top_route (8)
kvp_top     signoff    -279.9      -22,347     -150.6      0          0          5,915       top_signoff (3)
kvp_slice   cts        -12.3       -55.1       +12.7       n/a        n/a        n/a         slice_outline (2)
kvp_slice   groute     -1.5        -1.5        +9.8        0          n/a        n/a         slice_outline (2)
kvp_slice   final      +7.1        0           +8.3        0          0          6,613       slice_outline (2)
kvp_slice   signoff    +10.5       0           +6.05       0          0          6,613       slice_outline (3)
kvp_top     cts        -134.6      -6,348      +2.5        n/a        n/a        n/a         top_floorplan (2)
kvp_top     cts        +15.3       0           +2.5        n/a        n/a        n/a         top_floorplan (3)
kvp_top     groute     stopped     stopped     stopped     stopped    n/a        n/a         top_floorplan (3)
kvp_top     cts        +15.3       0           +3.2        n/a        n/a        n/a         top_floorplan (3)
kvp_top     cts        +16.9       0           +3.2        n/a        n/a        n/a         top_floorplan (4)
kvp_top     cts        +16.5       0           +1.6        n/a        n/a        n/a         top_floorplan (5)
kvp_top     groute     -45.7       -3,786      -31.9       0          n/a        n/a         top_floorplan (7)
kvp_slice   groute     -1.5        -1.5        +9.8        0          n/a        n/a         slice_outline (5)
kvp_slice   final      +5.1        0           +8.4        0          0          6,615       slice_outline (5)
kvp_slice   signoff    +8.9        0           +5.98       0          0          6,615       slice_outline (5)
kvp_top     postroute  +8.1        0           -6.5        n/a        n/a        n/a         top_floorplan (8), stopped
kvp_top     cts        +5.0        0           +3.7        n/a        n/a        n/a         top_floorplan (9)
kvp_top     groute     -48.5       -4,531      -26.9       0          n/a        n/a         top_floorplan (9)
kvp_top     postroute  +5.0        0           -40.6       n/a        0          n/a         top_floorplan (9)
kvp_top     final      -24.2       -44.4       -40.5       0          0          n/a         top_floorplan (9)
kvp_slice   eco        +7.1        0           +7.6        n/a        0          6,634       slice rounding ECO (5)
kvp_slice   signoff    +10.8       0           +6.08       n/a        0          6,634       slice rounding ECO (7)
kvp_slice   eco        +5.1        0           +7.5        n/a        0          6,636       slice rounding ECO (5)
kvp_slice   signoff    +9.0        0           +5.87       n/a        0          6,636       slice rounding ECO (7)
kvp_top     cts        -19.1       -19.1       +5.1        n/a        n/a        n/a         top_floorplan (13)
kvp_top     groute     -38.6       -2,686      -21.9       0          n/a        n/a         top_floorplan (13)
kvp_top     postroute  +6.3        0           -24.4       n/a        0          n/a         top_floorplan (13)
kvp_top     final      -32.2       -174.0      -23.4       0          0          n/a         top_floorplan (13)
kvp_top     cts        -29.0       -1,206.9    +5.1        n/a        n/a        n/a         top_floorplan (15)
kvp_top     groute     -358.9      -9,192.8    -13.8       22         n/a        n/a         top_floorplan (15), stopped
kvp_top     posthold   -12.1       -16.7       +0.2        n/a        n/a        n/a         top_floorplan (15)
kvp_top     final      -47.1       -263.5      -7.3        0          0          n/a         top_floorplan (15), 986 nets open
kvp_top     final      -465.2      -7,767.1    -11.8       10         0          n/a         top_floorplan (15), whole route
kvp_top     cts        -19.1       -19.1       +5.1        n/a        n/a        n/a         top_floorplan (16)
kvp_top     groute     -38.6       -2,686      -21.9       0          n/a        n/a         top_floorplan (16)
kvp_top     postroute  +6.3        0           -24.4       n/a        0          n/a         top_floorplan (16)
kvp_top     final      -43.1       -108.2      -1.2        0          0          n/a         top_floorplan (16), posthold
kvp_top     signoff    -26.1       -40.4       -1.2        0          0          5,832       top_floorplan (16), posthold
kvp_top     postmend   +4.6        0           n/a         n/a        685        n/a         top_floorplan (16), stopped
kvp_top     final      -0.3        -0.3        +3.6        0          0          n/a         top_floorplan (16), postswap
kvp_top     signoff    +8.0        0           +0.4        0          n/a        5,832       top_floorplan (16), postswap, no DRC
kvp_top     postswap   -1.9        n/a         -4.0        n/a        0          n/a         top_floorplan (17), eleventh, set aside
kvp_top     final      -0.3        -0.3        +3.6        0          0          n/a         top_floorplan (17), boundary swaps
kvp_top     signoff    +8.0        0           +0.4        0          0          5,832       top_floorplan (17), boundary swaps
kvp_top     signoff    +8.0        0           +0.4        0          0          5,832       top_floorplan (17), ECO top
kvp_top     cts        +10.8       0           +2.2        n/a        n/a        n/a         top_floorplan (18), twelfth
kvp_top     groute     -74.2       -12,044     -6.0        0          n/a        n/a         top_floorplan (18), twelfth
kvp_top     postroute  +5.4        0           -7.6        n/a        2          n/a         top_floorplan (18), twelfth, failed
kvp_top     cts        -19.2       -19.2       +6.0        n/a        n/a        n/a         top_floorplan (18), thirteenth
kvp_top     groute     -394.5      -6,442      -15.9       19         n/a        n/a         top_floorplan (18), thirteenth, stopped
kvp_top     cts        -43.5       -43.5       +2.9        n/a        n/a        n/a         top_floorplan (19), fourteenth
kvp_top     groute     -68.0       -188.7      -11.7       0          n/a        n/a         top_floorplan (19), fourteenth
kvp_top     droute     n/a         n/a         n/a         n/a        0          n/a         top_floorplan (19), fourteenth
kvp_top     postroute  +5.6        0           -27.9       n/a        0          n/a         top_floorplan (19), fourteenth
kvp_top     posthold   +2.0        0           n/a         n/a        0          n/a         top_floorplan (19), fourteenth
kvp_top     final      -1.9        -1.9        +4.4        0          0          n/a         top_floorplan (19), fourteenth
kvp_top     posthold   +5.5        0           n/a         n/a        0          n/a         top_floorplan (20), fifteenth
kvp_top     postswap   +6.1        0           +3.2        n/a        0          n/a         top_floorplan (20), fifteenth
kvp_top     final      -8.5        -56.9       +4.8        0          0          n/a         top_floorplan (20), fifteenth, SDC before SPEF
kvp_top     signoff    +6.1        0           +3.2        0          0          n/a         top_floorplan (20), fifteenth
kvp_top     cts        -166.1      -354.0      +4.6        n/a        n/a        n/a         top_floorplan (21), sixteenth
kvp_top     groute     -111.5      -3,679.2    -14.1       0          n/a        n/a         top_floorplan (21), sixteenth
kvp_top     postroute  +7.4        0           -36.0       n/a        0          n/a         top_floorplan (21), sixteenth
kvp_top     final      +3.1        0           -3.3        0          0          n/a         top_floorplan (21), sixteenth, first pass
kvp_top     postswap   +5.1        0           +2.8        n/a        0          n/a         top_floorplan (21), sixteenth
kvp_top     final      +0.7        0           +2.8        0          0          n/a         top_floorplan (21), sixteenth, SDC before SPEF
kvp_top     signoff    +5.1        0           +2.8        0          0          n/a         top_floorplan (21), sixteenth
kvp_top     postswap   +5.7        0           +3.0        n/a        0          n/a         top_floorplan (22), seventeenth
kvp_top     final      +3.2        0           +4.2        0          0          n/a         top_floorplan (22), seventeenth, SDC before SPEF
kvp_top     signoff    +5.7        0           +3.0        0          0          n/a         top_floorplan (22), seventeenth
kvp_slice   signoff    +8.9        0           +5.98       0          0          6,615       whole_run, clean clone
kvp_top     final      +1.9        0           +4.5        0          0          n/a         whole_run, SDC before SPEF
kvp_top     signoff    +5.0        0           +3.3        0          0          n/a         whole_run, clean clone
kvp_slice   signoff    +9.2        0           +6.46       0          0          6,615       m7_grid_run
kvp_top     cts        -190.7      -393.8      -13.7       n/a        n/a        n/a         m7_grid_run
kvp_top     groute     -84.2       -1,248.8    -13.1       0          n/a        n/a         m7_grid_run
kvp_top     postroute  +5.2        0           -30.9       n/a        57         n/a         m7_grid_run (5), stage failed
kvp_top     postroute  +5.2        0           -30.9       n/a        0          n/a         m7_grid_run (5), twentieth
kvp_top     posthold   +4.7        0           n/a         n/a        0          n/a         m7_grid_run (6), twentieth
kvp_top     signoff    +6.5        0           -15.1       0          0          5,912       m7_grid_run (7), twentieth
kvp_top     posthold   +4.7        0           n/a         n/a        0          n/a         m7_grid_run (8), twenty-first
kvp_top     signoff    -10.6       -10.6       +1.9        0          n/a        n/a         m7_grid_run (8), before postlayer
kvp_top     postlayer  0.0         0           n/a         n/a        0          n/a         m7_grid_run (8), twenty-first
kvp_top     postswap   +6.8        0           +0.8        n/a        0          n/a         m7_grid_run (8), twenty-first
kvp_top     final      -5.2        -14.4       +0.8        0          0          n/a         m7_grid_run (8), SDC before SPEF
kvp_top     signoff    +6.8        0           +0.81       0          0          5,913       m7_grid_run (8), twenty-first
==========  =========  ==========  ==========  ==========  =========  =========  ==========  ==================

Stage time and peak memory of the whole run from a clean clone are in
``whole_run`` (section 2). Those of the builds before it are given in the
next table, at 8 threads, from the ``.time`` file that the flow writes beside
each stage's log. Every stage runs under a bound (``STAGE_BOUND`` in the
Makefile, 3,600 s, and 5,400 s for the detailed route and the routed
repair), and one that runs past it fails.

==========  ==================  ==========  ==========  ==================
Level       Stage               Time (s)    Peak (GB)   Record
==========  ==================  ==========  ==========  ==================
kvp_slice   groute              500         2.9         slice_outline (5)
kvp_slice   droute              720         9.2         slice_outline (5)
kvp_slice   postroute           617         10.7        slice_outline (5)
kvp_slice   final               215         3.1         slice_outline (5)
kvp_top     synthesis           30          0.3         top_floorplan (21)
kvp_top     floorplan and pdn   38          0.9         top_floorplan (21)
kvp_top     gplace and scan     252         1.6         top_floorplan (21)
kvp_top     resize and repair   383         0.9         top_floorplan (21)
kvp_top     dplace              278         4.4         top_floorplan (21)
kvp_top     cts                 684         6.7         top_floorplan (21)
kvp_top     groute              639         6.8         top_floorplan (21)
kvp_top     droute              1,950       9.4         top_floorplan (21)
kvp_top     postroute           2,058       14.1        top_floorplan (21)
kvp_top     posthold            1,897       11.6        top_floorplan (22)
kvp_top     postswap            39          1.0         top_floorplan (22)
kvp_top     final               475         8.1         top_floorplan (22)
==========  ==================  ==========  ==========  ==================
