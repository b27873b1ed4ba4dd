==========================
keaki-kvp Design Review
==========================

1. Findings
===========

The plan of keaki-kvp was reviewed before design work started by working
concrete cases through it, and each fault was recorded with its failing case.
R1 to R10 are the findings of that review and S1 to S4 those of a second
review. F1 to F3 are findings of the floorplan revision that followed the first
routed top. A finding is serious when its case gives wrong results, a hang or a
missed target, and minor when it costs area, margin or test access. The fixes
are part of the Specification and the Interface document. The table gives
each finding with its fix and the testbench run (``+test=`` name) or flow run
that covers it, or says that its run is still to come.

+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                  | Covered by                     |
+======+==============================================+==========+==========================================+================================+
| R1   | Requests for head 3 then head 5 are queued   | serious  | An up block names its head and its       | ``+test=r1_pairing``           |
|      | and the stream sends head 5's block first.   |          | request count (1 to 4) and pairs with    |                                |
|      | Head 3's block cannot get past it, so        |          | requests in arrival order. A head        |                                |
|      | ``wt_tready`` stays low for good.            |          | mismatch returns NaN and sets STATUS bit |                                |
|      |                                              |          | 0.                                       |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R2   | An up block follows a down group at once. A  | serious  | The drain starts when the last row group | ``+test=r2_drain_race``        |
|      | request for one of the group's tokens reads  |          | ends, whatever follows, and no           |                                |
|      | the latent bank while the drain is still     |          | up-projection starts while a drain is    |                                |
|      | writing that token.                          |          | pending or writing.                      |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R3   | The writes of slots 62 and 63 fall in the    | minor    | ``kvp_quant_max`` sits beside the        | ``+test=r3_quant_corners``     |
|      | first drain cycles, so two 128-bit words     |          | accumulator write port, so only the      |                                |
|      | need the one bus between the slice regions.  |          | scales cross.                            |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R4   | With 2 tile columns four shared requests     | serious  | ``TILE_COLUMNS`` is 4. At 2 the shared   | ``runs/trial_synthesis.rst``,  |
|      | take 512 cycles each. With 3, neither 64 nor |          | rate would be a listed miss, and 3 is    | and ``+test=workload`` and     |
|      | 128 divides.                                 |          | excluded.                                | ``+test=latency`` at 4 columns |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R5   | With only ``rst_n`` low, ``kvp_csr`` answers | serious  | ``kvp_csr`` accepts no access while      | ``+test=r5_csr_reset``,        |
|      | a page-map write with OKAY and the map loses |          | STATUS and the page map are in reset,    | ``+test=csr_reset_window``     |
|      | it.                                          |          | and raises its readies only after they   |                                |
|      |                                              |          | have left it.                            |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R6   | ``rst_n`` cuts both streams mid-block.       | serious  | Start flags on both streams. After a     | ``+test=r6_reframe``           |
|      | Afterwards a data beat is taken as a block   |          | reset each stream drops beats until a    |                                |
|      | head and token 1's activations as token 0's. |          | flagged one (completed by S1).           |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R7   | ``kvp_csr`` runs on ``ctrl_clk``, so one     | minor    | Scan ports are buses with at least one   | The floorplan check in CI, for |
|      | ``scan_in`` forces a chain that mixes        |          | chain for each clock.                    | scan flops on ``scan_en``.     |
|      | clocks.                                      |          |                                          | Scan shift through every       |
|      |                                              |          |                                          | chain: the slice's two (Slice  |
|      |                                              |          |                                          | sign-off record, section 6)    |
|      |                                              |          |                                          | and the top's four (Top        |
|      |                                              |          |                                          | sign-off record, section 3).   |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R8   | The macros' Liberty clock energy adds about  | serious  | IR share of 1.5% in the slice and 1.5%   | Slice sign-off record, section |
|      | 27 mW to the 17 mW of a slice's macro        |          | in the top, idle macro clocks gated,     | 3 (macro power and drop with   |
|      | figures and use most of a 1% IR share at the |          | extra M5 straps over the accumulator     | and without gating) and        |
|      | accumulator banks.                           |          | column.                                  | section 5 (0.41% drop on each  |
|      |                                              |          |                                          | rail).                         |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R9   | At FF each of the 653 macro inputs of a      | minor    | One hold buffer for each macro input is  | Slice sign-off record, section |
|      | slice misses hold by about 5 ps before skew. |          | in the estimates, and rows stay free     | 5: +0.75 ps of hold at FF      |
|      |                                              |          | along the latent banks' pin edges.       | after hold repair, every macro |
|      |                                              |          |                                          | input included. Slice clock    |
|      |                                              |          |                                          | tree record, section 2, for    |
|      |                                              |          |                                          | the macros clocked early.      |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R10  | A ``ctrl_clk`` tree balanced to ``clk`` at   | minor    | Narrow registered crossing, the same     | Top clock trees record,        |
|      | SS with local buffers arrives 50 to 60 ps    |          | trunk buffer types and levels for both   | section 2: ``ctrl_clk`` 8.8 ps |
|      | early at FF.                                 |          | clocks, hold buffers budgeted on the     | after ``clk`` at the crossing  |
|      |                                              |          | crossing bits.                           | registers at SS and 7.7 ps at  |
|      |                                              |          |                                          | FF, on estimates. Routed, the  |
|      |                                              |          |                                          | sixteenth run read 44.2 ps and |
|      |                                              |          |                                          | 36.7 ps after; the seventeenth |
|      |                                              |          |                                          | run's routed clock ECO took    |
|      |                                              |          |                                          | delay buffers out at the       |
|      |                                              |          |                                          | ``ctrl_clk`` port and read     |
|      |                                              |          |                                          | 11.6 ps before at SS and 6.6   |
|      |                                              |          |                                          | ps after at FF (Top floorplan  |
|      |                                              |          |                                          | record, section 22). Hold on   |
|      |                                              |          |                                          | the crossing bits was not      |
|      |                                              |          |                                          | reported on its own.           |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| S1   | After ``rst_n`` alone each port resumes at   | serious  | Restart flags on all three ports, set by | ``+test=r6_reframe`` (restart  |
|      | its own next start, so weights, activations  |          | the source at one common point. After    | alignment cases),              |
|      | and requests pair out of step.               |          | ``rst_n`` each port discards until its   | ``+test=resets``               |
|      |                                              |          | flag.                                    |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| S2   | A shared block completes each column group   | serious  | Beats leave column group by column       | ``+test=workload``,            |
|      | for all its requests together, so strict     |          | group, in request order within each,     | ``+test=r1_pairing``           |
|      | request order would hold back 96 beats and   |          | with ``res_last`` on each request's last |                                |
|      | stall the tile.                              |          | beat.                                    |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| S3   | A down group had no destination token, and   | serious  | ``act_token`` on the start beat. Page    | ``+test=workload``,            |
|      | the times of the drain's and a request's     |          | lookup at drain start for a group and at | ``+test=r2_drain_race``        |
|      | page lookups were undefined.                 |          | block start for a request.               | (page-map writes around both   |
|      |                                              |          |                                          | lookups), ``+test=framing``    |
|      |                                              |          |                                          | (unmapped destination)         |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| S4   | An AXI4-Lite access accepted as ``rst_n``    | serious  | One answered after STATUS and the page   | ``+test=r5_csr_reset``,        |
|      | fell never completed.                        |          | map have entered reset completes with    | ``+test=resets``,              |
|      |                                              |          | SLVERR.                                  | ``+test=csr_reset_window``     |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| F1   | Port registers stand in 5 um bands along the | serious  | Every top register stands in the spine,  | The top's clocks, slack and ir |
|      | north and south edges, clocked from strip    |          | port registers included, and the bands   | checks on the revised          |
|      | trees far from the trunk. On the routed top  |          | and their strip trees are removed. Port  | floorplan: to be run.          |
|      | they lie up to 117.8 ps off the register     |          | nets cross the slice rows straight on M7 |                                |
|      | mean at SS against 44.45 ps, and band to     |          | to the spine's edge, with no repeater.   |                                |
|      | spine paths miss hold by up to 150.6 ps at   |          |                                          |                                |
|      | FF (Top sign-off record, section 3). The     |          |                                          |                                |
|      | result bus detours through the south band    |          |                                          |                                |
|      | (Top routing record, sections 7 and 8), and  |          |                                          |                                |
|      | the worst IR drop, 1.99% against 1.5%, lies  |          |                                          |                                |
|      | in the north band.                           |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| F2   | A ready or valid that enables registers      | serious  | The ``res_`` pins stand within about 200 | Top port path model record,    |
|      | spread along the spine misses setup. With    |          | um over one south slice, beside the      | section 2, and the             |
|      | ``res_ready`` enabling the 129 output        |          | output of ``kvp_reduce``, and the result | Specification, section 10.3    |
|      | registers over up to 422 um, the estimate is |          | data register takes ``res_ready``        | (98 ps or more after the clock |
|      | +12 ps at SS with the pin in the middle and  |          | through its clock gate alone. The        | derate). The top's slack check |
|      | no gate, -47 ps with the ``!res_valid`` term |          | ``wt_`` and ``act_`` data registers      | on the revised floorplan: to   |
|      | and -295 ps with the pin at one end.         |          | capture every cycle with no enable, and  | be run.                        |
|      | ``wt_tvalid`` enabling the 512 input         |          | each valid input qualifies one valid     |                                |
|      | registers over 743 um misses by 218 ps.      |          | register.                                |                                |
|      | These are estimates, not layout runs.        |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| F3   | Every input has a minimum input delay of 0   | minor    | The top's tree clocks the port registers | Top port path model record,    |
|      | ps. The shortest input path takes 45.3 ps at |          | at or before the register mean, and hold | section 2, which recomputed    |
|      | FF after the early derate (a data input,     |          | repair covers the rest.                  | these figures. The top's FF    |
|      | 56.6 ps for a valid input), against 8 ps of  |          |                                          | hold and clocks checks on the  |
|      | uncertainty and 5.8 to 6.4 ps of hold. A     |          |                                          | revised floorplan: to be run.  |
|      | port register clocked more than 31.5 to 42.2 |          |                                          |                                |
|      | ps after the register mean then fails hold   |          |                                          |                                |
|      | at FF, within the 44.45 ps that the clocks   |          |                                          |                                |
|      | bar allows.                                  |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+

2. Figures confirmed
====================

The review recomputed the plan's main figures and found them sound: 32,768
cycles per four-token group, the weight lane at one word a cycle, 256 INT32
accumulators in the two 64x64 banks, 128 tokens of 512 bits in the two latent
banks, 1,024 and 256 cycles per head vector, the plan's latency budget, the
45-bit exact reduction, the planned slice and top outlines and the keep-out
inside the spine with 6 um strips beside it.

Three of these changed when the design was built. The slice and top outlines
are derived from the synthesized area and the slice's routed growth
(Specification, sections 10 and 12.1), and the request path came out one cycle
shorter (Specification, section 4.6). The keep-out still lies in the spine, now
with strips of 12 um beside it.
