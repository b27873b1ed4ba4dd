==========================
keaki-kvp Design Review
==========================

1. Findings
===========

The plan of keaki-kvp was reviewed before design work started by working
concrete cases through it, and each fault was recorded with its failing case.
R1 to R10 are the findings of that review and S1 to S4 those of a second
review. A finding is serious when its case gives wrong results, a hang or a
missed target, and minor when it costs area, margin or test access. The fixes
are part of the Specification and the Interface document. The table gives
each finding with its fix and the testbench run (``+test=`` name) or flow run
that covers it, or says that it is not covered yet.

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
| R5   | With only ``rst_n`` low, ``kvp_csr`` answers | serious  | ``kvp_csr`` holds its readies low until  | ``+test=r5_csr_reset``         |
|      | a page-map write with OKAY and the map loses |          | the core domain has left reset.          |                                |
|      | it.                                          |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R6   | ``rst_n`` cuts both streams mid-block.       | serious  | Start flags on both streams. After a     | ``+test=r6_reframe``           |
|      | Afterwards a data beat is taken as a block   |          | reset each stream drops beats until a    |                                |
|      | head and token 1's activations as token 0's. |          | flagged one (completed by S1).           |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R7   | ``kvp_csr`` runs on ``ctrl_clk``, so one     | minor    | Scan ports are buses with at least one   | Floorplan check in CI, for     |
|      | ``scan_in`` forces a chain that mixes        |          | chain for each clock.                    | scan flops on ``scan_en``.     |
|      | clocks.                                      |          |                                          | Chain stitching and the shift  |
|      |                                              |          |                                          | simulation are not yet         |
|      |                                              |          |                                          | written.                       |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R8   | The macros' Liberty clock energy adds about  | serious  | IR share of 1.5% in the slice and 1.5%   | Not run yet. Needs a routed    |
|      | 27 mW to the 17 mW of a slice's macro        |          | in the top, idle macro clocks gated,     | slice, then ``signoff run``    |
|      | figures and use most of a 1% IR share at the |          | extra M5 straps over the accumulator     | ``--only power,ir``.           |
|      | accumulator banks.                           |          | column.                                  |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R9   | At FF each of the 653 macro inputs of a      | minor    | One hold buffer for each macro input is  | Not run yet. Needs the slice   |
|      | slice misses hold by about 5 ps before skew. |          | in the estimates, and rows stay free     | FF hold report after the clock |
|      |                                              |          | along the latent banks' pin edges.       | tree.                          |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R10  | A ``ctrl_clk`` tree balanced to ``clk`` at   | minor    | Narrow registered crossing, the same     | Not run yet. Needs the first   |
|      | SS with local buffers arrives 50 to 60 ps    |          | trunk buffer types and levels for both   | top clock-tree database, for   |
|      | early at FF.                                 |          | clocks, hold buffers budgeted on the     | arrivals at SS and FF and FF   |
|      |                                              |          | crossing bits.                           | hold on the crossing.          |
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
| S4   | An AXI4-Lite access accepted as ``rst_n``    | serious  | It completes with SLVERR, and a late     | ``+test=r5_csr_reset``,        |
|      | fell never completed.                        |          | reply from the core side is ignored.     | ``+test=resets``               |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+

2. Figures confirmed
====================

The review recomputed the plan's main figures and found them sound: 32,768
cycles per four-token group, the weight lane at one word a cycle, 256 INT32
accumulators in the two 64x64 banks, 128 tokens of 512 bits in the two latent
banks, 1,024 and 256 cycles per head vector, the plan's latency budget, the
45-bit exact reduction, the planned slice and top outlines and the keep-out
inside the spine with 6 um strips beside it.

Three of these changed when the design was built. Synthesis gave about twice
the planned cells, so the slice and top outlines were derived again from the
synthesized area, and the request path came out one cycle shorter. The
Specification gives the built figures in sections 4.6 and 10. The keep-out
still lies in the spine with strips of about 6 um.
