=========================
keaki-kvp Specification
=========================

1. Design
=========

keaki-kvp is the low-rank latent KV-cache projector of one attention core. It
down-projects each new token's hidden vector of 4,096 INT8 elements to a latent
of 512 elements, quantizes the latent as MXINT8 and stores it in paged banks. On
request it reads a token's latent back and up-projects it into a head vector of
128 binary32 elements. The chip carries 16 instances, one per attention core.

The work is split over eight identical projection slices (``kvp_slice``,
instances ``u_slice_0`` to ``u_slice_7``). Slice k owns latent columns 64k to
64k+63 and holds a weight-stationary multiplier tile, its weight buffer, its
accumulators, its quantizer and its share of the latent store. The top level
(``kvp_top``) receives the weight and activation streams, distributes them to
the slices, keeps the page map and the registers, sequences every block and
adds the slices' partial sums into results. The slices run in lock step,
because every weight beat carries one lane for each slice and every activation
beat is broadcast to all of them.

The design is built in ASAP7. The core clock is 1.125 GHz (889 ps) at the SS
corner (0.63 V, 100 C). The ports, stream formats and registers are given in
the Interface document, which the testbench is written from together with
sections 2 and 5 of this one.

The RTL is frozen at commit f617675, which registers every slice input at its
pin. A later RTL change needs a reason from a report, a review or a failing
test, given in its commit.

2. Function
===========

The function is defined bit for bit below. The reference model
``model/kvp_model.py`` implements it with both element roundings, and
``model/test_model.py`` checks the model against hand-computed cases.

2.1 Numeric formats
-------------------

Every intermediate value is exact. The table gives each quantity with its
format and the bound that sets its width.

===================  =======================  ====================================
Quantity             Format                   Largest magnitude
===================  =======================  ====================================
x_t[h], Wd, Wu       INT8                     128
A_t[l]               INT32                    2^26
e (block scale)      unsigned byte            20
q (latent element)   INT8                     127
S_b[o]               20-bit signed            520,192 (below 2^19)
P_k[o]               42-bit signed            below 2^41
y[o]                 45-bit signed            below 2^44
result element       IEEE 754 binary32        y rounded to nearest even
===================  =======================  ====================================

2.2 Down-projection
-------------------

Tokens are down-projected in groups of four with consecutive logical numbers
(base to base+3, base a multiple of 4). Token t of a group (t = 0 to 3) has
the hidden vector x_t[h], h = 0 to 4095. The down weights are Wd[h][l] for
latent column l = 0 to 511. Each latent column is summed over the whole hidden
vector::

    A_t[l] = sum over h of x_t[h] * Wd[h][l]

The largest magnitude is 4,096 x 128 x 128 = 2^26, so an INT32 accumulator
holds it without saturation.

2.3 Quantization
----------------

The latent is quantized per token in 16 blocks of 32 columns. Block b covers
columns 32b to 32b+31, so slice k holds blocks 2k and 2k+1 (its local blocks 0
and 1). For each block the largest magnitude M selects the scale, where
bitlen(M) is the number of significant bits of M and bitlen(0) is 0::

    M = max over the block of |A|
    e = max(0, bitlen(M) - 7)
    q = clamp(round(A / 2^e), -127, 127)

The scale keeps M below 2^(e+7), so a rounded magnitude can reach 128 only by
rounding up, and the clamp maps it to 127. The value -128 is never produced.
An all-zero block has e = 0 and all elements 0.

Element rounding differs between the two revisions, which both ship. The table
gives each rounding of the magnitude, with f = ``|A| >> e``, r the remainder
``|A| - (f << e)`` and h = 2^(e-1). The sign of A is applied afterwards, and
for e = 0 the element is A itself.

==============  ==============================  ============================================
Revision        Rounding                        Magnitude of q before the clamp
==============  ==============================  ============================================
base            half away from zero             f + 1 when r >= h, otherwise f
ECO             half to even                    f + 1 when r > h, or when r = h and f is
                                                odd, otherwise f
==============  ==============================  ============================================

2.4 Latent storage
------------------

A stored latent is the 512 elements q and the 16 scale bytes of one token.
Slice k stores its 64 elements and its two scale bytes (local blocks 0 and 1).
A logical token number has ten bits, the logical page in bits 9:4 and the slot
within the page in bits 3:0. The page map translates each of the 64 logical
pages to one of the eight physical pages, and the latent is stored at physical
token 16 x (physical page) + slot, one of 128. The arrangement of bits within
the bank words is internal to the slice.

2.5 Up-projection and reduction
-------------------------------

A request names a token and a head. The up weights of head n are Wu_n[l][o],
l = 0 to 511, o = 0 to 127. Each slice sums each of its two blocks separately,
scales each block sum by its own power of two and adds the two::

    S_b[o] = sum over the 32 columns l of local block b of q[l] * Wu_n[l][o]
    P_k[o] = (S_0[o] << e0) + (S_1[o] << e1)
    y[o]   = sum over the eight slices k of P_k[o]

Here e0 and e1 are the slice's two scale bytes. The shifts are exact
multiplications by powers of two. The top adds the eight partial sums exactly
and converts each y[o] once.

2.6 Result conversion
---------------------

Each y[o] is converted to binary32 with round-to-nearest-even. A zero sum
gives +0.0. Because a nonzero y has magnitude at least 1 and below 2^44,
neither subnormals nor overflow occur. A request that cannot be served returns
quiet NaN elements instead, under the rule in the Interface document,
section 5.4.

3. Architecture
===============

3.1 Units
---------

The RTL has one module per file, named after the module. The table lists the
units by level and clock.

=====================  =======  =========  ============================================================
Unit                   Level    Clock      Function
=====================  =======  =========  ============================================================
``kvp_pkg``            both                widths, sizes, stream and command encodings
``kvp_csr``            top      ctrl_clk   AXI4-Lite slave, STATUS, page-map access, clk-side crossing
``kvp_page_map``       top      clk        logical to physical page table with two lookup ports
``kvp_wt_dist``        top      clk        weight input register, lane split, fan-out to the slices
``kvp_act_bcast``      top      clk        activation input register and broadcast to the slices
``kvp_sched``          top      clk        block and request sequencing, request queue, drain timing
``kvp_reduce``         top      clk        eight-way reduction, binary32 conversion, result FIFO
``kvp_slice_ctrl``     slice    clk        slice sequencer, addresses, buffer swaps
``kvp_wbuf``           slice    clk        two weight-buffer halves
``kvp_tile``           slice    clk        8 x 4 INT8 multiplier tile with shadow weight registers
``kvp_accum``          slice    clk        accumulator banks and read-modify-write adders
``kvp_quant_max``      slice    clk        OR of each block's magnitudes and scale selection
``kvp_quant_round``    slice    clk        element rounding and clamping
``kvp_latent``         slice    clk        latent and scale banks
``kvp_upsum``          slice    clk        up-projection column sums, block scaling, partial-sum output
wrappers               both     clk        ``kvp_sram_256x64``, ``kvp_sram_256x128``, ``kvp_sram_128x64``,
                                           ``kvp_rf_64x64``, ``kvp_clock_gate``
=====================  =======  =========  ============================================================

``kvp_quant_round`` is a hierarchy of its own so that the ECO can find its
cone in the routed database. ``TILE_COLUMNS`` in ``kvp_pkg`` is 4. A width of 2
doubles the down-projection time and the shared up-projection time, so it
misses both bars of section 5, and 3 is excluded because neither 64 nor 128
divides by it.

3.2 Data flow
-------------

The weight stream is the schedule. Every block on it starts with a head beat
that names its kind, either a down block for one four-token group or an up
block for one head and one to four requests. Down blocks pair with activation
groups in order and up blocks pair with requests in arrival order. The tile
runs the blocks one after another in stream order.

``kvp_sched`` keeps an exact copy of the state of every slice's weight buffer,
operand buffers and drain, so the slices need no handshake back to the top and
have no status outputs. Every slice output is registered, and every ``wgt_``,
``opd_`` and ``cmd_`` input is captured in a register at its pin before any
logic. The slice ports are listed below by group.

=====================  ===  =====  ======================================================
Ports                  Dir  Width  Function
=====================  ===  =====  ======================================================
``clk``                in   1      core clock
``rst_n``              in   1      the top's first-stage copy of ``rst_n`` (section 8)
``scan_en``            in   1      scan shift enable and clock-gate test enable
``scan_in``            in   2      scan chain inputs
``scan_out``           out  2      scan chain outputs
``wgt_valid``          in   1      weight word valid
``wgt_addr``           in   9      weight buffer write address
``wgt_data``           in   64     weight lane of this slice
``opd_valid``          in   1      activation operand valid
``opd_ctl``            in   3      operand bank and token
``opd_data``           in   64     eight INT8 hidden elements
``cmd_*``              in   45     17 command ports from ``kvp_sched``: weight buffer
                                   reads, tile slots, accumulator reads, drain, latent
                                   and scale bank accesses
``psum_valid``         out  1      partial sums valid
``psum_tag``           out  2      last column group and NaN flags, passed from the command
``psum_data``          out  168    four 42-bit partial sums P_k[o]
=====================  ===  =====  ======================================================

The input registers delay everything the slice does by one cycle alike. The
timing that ``kvp_sched`` models, of buffer writes against reads, operand
writes against the tile and commands against each other, is therefore
unchanged, and only the partial sums reach the top one cycle later.
``kvp_reduce`` follows ``psum_valid``, and the result FIFO credits are taken
as a column group's last row group starts, so neither depends on that delay.
The valid inputs are reset by the slice's own reset stage, and the data and
address inputs have no reset.

4. Schedule and pipelines
=========================

4.1 Down-projection
-------------------

The tile is used as 8 hidden rows by 4 latent columns. For each of the 512
row groups g (hidden elements 8g to 8g+7) and each of the 16 slice column
groups j (slice columns 4j to 4j+3), one weight set of four lane words (8 x 4
INT8) is loaded into the tile and held for four cycles, one for each token of
the group. The lane word order on the stream follows this loop exactly. A
group therefore takes 512 x 16 x 4 = 32,768 cycles and reads the lane at one
word per cycle.

Each tile column sums its eight products. The accumulator banks hold one slot
for each pair of column group and token, 64 slots of four INT32 sums in the
two 64x64 banks. A slot's read-modify-write recurs every 64 cycles. The first
row group of a group writes its sums without reading, so the banks need no
clearing between groups.

The activation operands of one row group are the four tokens' eight elements.
Each slice double-buffers them, so the next row group's operands are loaded
during the current one. Activations arrive as 2,048 beats per group, one for
every 16 tile cycles.

4.2 Quantization and drain
--------------------------

The quantizer works in two passes and takes no accumulator bandwidth.
``kvp_quant_max`` sits beside the accumulator write port and watches the
final sums of the last row group (g = 511) as they are written. For each
block of each token it keeps the OR of the magnitudes instead of their
maximum. The OR has the same bit length as the maximum, so it gives the same
scale without comparators. Only the scales cross to the quantizer region.

The drain starts when the last row group ends, whatever block follows. It reads
the 64 slots in the order the tile writes them, one per cycle, so each slot is
read before the next group's first row group overwrites it.
``kvp_quant_round`` rounds and clamps each element with its block's scale and
``kvp_latent`` writes the latents and the scale bytes. The destination page is
looked up once, when the drain starts. The drain sends its last latent
write and ends about 76 cycles after the tile takes the group's last weight
set. No up-projection starts while a drain is pending or writing.

4.3 Up-projection
-----------------

The tile is used as 8 latent rows by 4 head columns. A head's weights are
64 x 128 INT8 per slice, or 1,024 lane words. For each of the 32 output column
groups j (outputs 4j to 4j+3) and each of the 8 slice latent row groups g
(slice latents 8g to 8g+7), one weight set of four words is loaded. A block
that serves n requests applies each weight set to each of its n latents, so the
block always takes 1,024 cycles and the lane is read at one word per cycle in
both modes.

The latents are not held in operand registers for the block. For every
weight set, the latent bank word that holds the set's eight latents is read
again for each request in turn. Each request's two scale bytes are read once,
with its first latent word, after the page lookup. ``kvp_upsum`` sums the
eight row groups of a column group per request, row groups 0 to 3 forming
local block 0 and 4 to 7 local block 1, shifts each block sum by its scale
and adds the two. Every completed column group sends 4 x 42 bits per request
to the top.

4.4 Weight buffer
-----------------

Each slice's weight buffer is two halves of 256 words (``fakeram_256x64``,
single port). A half is written only when every word of it has been read, and
read only when all 256 words have been written, since every block is a
multiple of 256 words. In one cycle a read and a write always go to different
halves. The first weight set of an up block at the front of the buffer is
preloaded into the tile's shadow registers while the tile is idle, to take the
first weight reads off the request latency.

4.5 Top pipelines
-----------------

The top's pipelines are given below by unit. Stage counts that the package
sets are named by their parameter.

=================  ==================================================================================
Unit               Pipeline
=================  ==================================================================================
``kvp_wt_dist``    input register, then ``WT_DIST_STAGES`` register stages to each slice
``kvp_act_bcast``  input register, then ``ACT_BCAST_STAGES`` register stages to each slice
``kvp_page_map``   lookup result in the cycle after the lookup, two lookup ports
``kvp_sched``      request register, request queue, one command register (``CMD_STAGES`` = 0 extra stages)
``kvp_reduce``     four stages (two carry-save, sign and magnitude, normalization), then rounding into the
                   result FIFO or straight into the result register
``kvp_csr``        registered AXI4-Lite channels, one-cycle crossing registers of clk each way
wrappers           read data two cycles after the address (macro output registered in the wrapper)
=================  ==================================================================================

``kvp_sched`` holds credits for the result FIFO and starts the last row group
of an up-projection column group only when the FIFO has room for its beats,
so results never overflow under back-pressure. The FIFO returns a credit
(``beat_pop``) for each beat that leaves on ``res_``.

4.6 Request latency budget
--------------------------

One column group needs eight weight sets. The tile holds each set for four
cycles, one for each request slot whatever the request count, so the first
column group holds the tile for 32 cycles. The first set is already in the
shadow registers when the request arrives, and each latent read is sent two
cycles ahead of its tile slot. The budget below counts from the edge at which
the request is transferred to the edge at which the first result beat is
transferred, for a request that completes its block.

==========================================================  ======
Step                                                        Cycles
==========================================================  ======
request and command registers, block start, page lookup          2
slice input and command registers, latent bank read               4
operand select, multiply, column sum of first row group           3
remaining seven row groups of the first column group             28
block scaling, accumulation, slice output register                1
carry-save reduction, sign and magnitude                          3
normalization                                                     1
rounding and result register                                      1
transfer on ``res_``                                              1
total                                                            44
==========================================================  ======

The bound in section 5 is 48 cycles, which leaves 4 cycles of margin. For a
block shared by four requests accepted in consecutive cycles, the first
request waits 47 cycles.

The slice's input register adds one cycle to the second step. The scheduler
could save it only by sending the first latent read in the cycle of the block
start. That would put the page lookup and the block-start decision on one path
into the command register, and the weight-buffer reads, which run exactly one
set ahead of the tile, would have to start in that cycle as well. The cycle is
therefore accepted.

5. Performance
==============

The testbench prints each figure as ``FIGURE name N`` and fails above its bar.
The rates hold when every stream keeps up and ``res_ready`` is high.

=================================  ==========================================================  =====
Figure                             Measured as                                                  Bar
=================================  ==========================================================  =====
``down_cycles_per_token``          clk cycles per token of back-to-back down groups             8,192
``up_cycles_per_vector``           clk cycles per vector of up blocks serving one request       1,024
``up_shared_cycles_per_vector``    clk cycles per vector of an up block serving four requests     256
``first_result_cycles``            clk cycles from a request's acceptance to its first beat        48
=================================  ==========================================================  =====

The latency bound applies to an uncontended request. Every earlier up block has
delivered its last result beat, the last weight and activation beats of every
earlier down group were transferred at least 1,024 cycles before, the first
256 words of the request's up block were transferred at least 16 cycles
before, and ``res_ready`` stays high. For a shared block the count starts at
the acceptance of its last request. When a shared block's requests are
accepted in consecutive cycles, its first beat also leaves at most 48 cycles
after the first of them. A request accepted while a drain is pending waits for
the end of the drain (section 4.2), and its bound counts from there.

The rates follow from the schedule at 1.125 GHz. The table gives the derived
throughput of each mode.

=================================  ==============  ================================
Mode                               Cycles          Throughput
=================================  ==============  ================================
down-projection                    8,192 / token   137,329 tokens/s
up-projection, one request         1,024 / vector  1.10 M vectors/s
up-projection, four requests         256 / vector  4.39 M vectors/s
weight lane                        1 word / cycle  72 GB/s (512 bits per cycle)
activation port                    1 beat / 16     0.56 GB/s at full down rate
result port, four requests         1 beat / 8      2.25 GB/s
=================================  ==============  ================================

6. Memories
===========

Every slice holds seven macros of the kit, each behind a wrapper. The table
gives their roles and sizes.

=================  =====================  =========  ===============  ====================================
Role               Macro                  Per slice  Size (um)        Wrapper
=================  =====================  =========  ===============  ====================================
weight buffer      ``fakeram_256x64``     2          16.72 x 42.0     ``kvp_sram_256x64``
accumulator bank   ``fakeregfile_64x64``  2          8.36 x 28.0      ``kvp_rf_64x64`` (two ports)
latent bank        ``fakeram_256x128``    2          16.72 x 84.0     ``kvp_sram_256x128``
scale bank         ``fakeram7_128x64``    1          16.72 x 21.6     ``kvp_sram_128x64``
=================  =====================  =========  ===============  ====================================

The two latent banks hold 128 tokens of 512 bits per slice, eight pages of 16
tokens, and the scale bank one word per token. Every wrapper registers the
macro's read data, so read data appears two cycles after the address and holds
until the next read replaces it. Each wrapper gates its macro's clock through
``kvp_clock_gate`` while the macro is idle. ``fakeregfile_64x64``'s write mask
is tied to all ones.

All signal pins of these macros lie on one vertical edge on M4. Their timing
views are typical only. The views give 218 ps from clock to output and 50 ps of
setup and hold, and every figure that rests on them is an estimate. Sign-off
derates the macros by 10% for this reason. The kit ships no simulation model
for ``fakeram7_128x64`` and one with the wrong ports for
``fakeregfile_64x64``, so the project keeps its own models of all four macros
in ``models/``.

7. Clocks
=========

7.1 Clocks and modes
--------------------

Both clocks enter on the west edge from the same source and are timed as
synchronous clocks. The table gives them by mode.

==============  ============  ================  ===============================================
Clock           Mode          Period            Use
==============  ============  ================  ===============================================
``clk``         ``func``      889 ps            core, every slice and every top unit but kvp_csr
``ctrl_clk``    ``func``      1,778 ps          ``kvp_csr``, rising edges aligned with ``clk``
both            ``shift``     10 ns             scan shift (100 MHz)
==============  ============  ================  ===============================================

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF. The clock
uncertainty is 27 ps for setup and 8 ps for hold, and 5% OCV applies to cells
and nets.

``scan_en`` is held at 0 in ``func``. In ``shift`` it is a data input with the
scan ports' budget of half the period (5 ns) each way, so its paths to every SE
pin and every clock gate's test enable are timed there for setup and hold. The
flow repairs their hold with ``scan_en`` freed, which is the same check in
both modes, since the minimum input delay, hold uncertainty and derates are
the same.

7.2 Crossings
-------------

The control domain holds only ``kvp_csr``. Every crossing between ``clk`` and
``ctrl_clk`` is a registered one-cycle path of ``clk``, a few dozen bits each
way, and is timed by STA without exceptions. No synchronizers are used because
the clocks are synchronous. The two clocks share no tree, and 5% OCV applies
to each full latency. The ``ctrl_clk`` trunk therefore uses the same buffer
types and levels as the ``clk`` trunk up to the crossing registers, to avoid
a skew that grows from SS to FF, and hold buffers on the crossing bits are
budgeted at FF.

7.3 Clock trees
---------------

The slice's tree is built by the tool with sink clustering (``BUFx4`` to
``BUFx12f``, a ``BUFx16f`` root). Each macro clock gate is an ``ICGx5``, the
kit's strongest, and drives its macro's clock pin through a ``BUFx16f``
beside it, because the gate alone left 71 ps of slew on its output at SS
against the 60 ps limit of the tree.

The top keeps a tree builder of its own (``flow/kvp_top/cts.tcl``), for two
reasons that the tool's builder does not serve. Each slice's clock pin must
arrive its view latency ahead of the top registers that exchange data with
that slice, since the slice's Liberty view carries its own register latency
on the clock pin (273 ps at SS and 173 ps at FF). And the ``ctrl_clk`` tree
copies the ``clk`` path to the crossing registers cell for cell, so that both
scale alike from SS to FF (section 7.2). With the register bands gone, every
top register stands in the spine and the builder has one register branch.
A trunk of ``BUFx12f`` every 50 um runs from the west clock pin along the
spine to a hub in the channel nearest the registers. Each branch has a
``BUFx24`` tap and a binary strip tree along the spine with leaves of 20
registers over at most 40 um along it and 20 um across it, and each clock
gate drives a strip tree of its own. Delay buffers at the taps bring every
branch to one arrival. Each slice pin is fed from the trunk point that
reaches it early enough, and is aimed early at SS by the amount that leaves
its SS and FF errors equal. A chain hung on a trunk or tree buffer starts
with a repeater beside that buffer, so that the buffer drives one more input
and no wire. With a first step of a full 60 um, the seventh run's feed
buffers drove that wire on top of their own trees, their subtrees came out
late, and the first repeaters of the slice feeds read up to 64.1 ps of slew
at SS against the limit of 60 ps.

The table gives the arrivals at the end of the tree stage (after repair) of
the top's eighth run, on estimated wires (Top floorplan record, section 13).

==========================================  ============  ============
Figure                                      SS (late)     FF (early)
==========================================  ============  ============
register arrival, mean                      801.0 ps      425.0 ps
port registers off the mean, worst          26.1 ps       19.5 ps
``ctrl_clk`` after ``clk`` at the crossing  23.0 ps       17.7 ps
slice pins, view latency added, against     -31.8 to      +15.8 to
their top registers                         -5.9 ps       +30.6 ps
==========================================  ============  ============

The register arrival is about 60 ps later at SS than in the seventh run
(739 ps), because every hung chain has one more repeater and the step is
shorter. The ``ctrl_clk`` copy comes out 23 ps late at SS, against 11.5 ps
in the seventh run. Its delay buffers can only add delay, so the crossing
paths take that offset in their setup and hold. Its cause was traced on the
seventeenth run (Top floorplan record, section 23): the copy's long hops
route on M4, as the ``clk`` feed's do, and they run back and forth beside
each other and couple to each other, so the copy routes 41.3 ps slower than
its estimate against 7.2 ps on the ``clk`` path.
On the fifteenth run's routed top, with its extraction, ``ctrl_clk`` arrives
11.5 ps after ``clk`` at the crossing registers at SS and 5.2 ps after it at
FF (``make crossing-arrivals``; Top floorplan record, section 20).

The builder works on placement estimates, and the routed tree reads
otherwise. Its trunk, feeds, branches and the ``ctrl_clk`` copy are
estimated at M6's RC (``set_wire_rc -clock``) and route on M4, the lowest
of the clock layers M4 to M7, at 1.7 times M6's resistance per um. Its
leaves, which drive registers, are estimated and routed as signal nets
(OpenROAD's estimate and global router give the clock setting only to clock
nets that drive no register): the estimate takes the kit's mean signal RC
and the route runs on M2 and M3 (Top floorplan record, section 23). On the sixteenth run's final layout one leaf, a BUFx8
driving 20 registers over 24 by 23 um, drove them at 62.4 ps at SS, over the
60 ps limit, and ``ctrl_clk`` arrived 44.2 ps after ``clk`` at the crossing
registers (Top floorplan record, section 22). The tree is therefore
finished on the routed repair's extraction, in the ``posthold_clock``
session of the posthold stage (``flow/posthold.tcl``), before that stage
times hold and setup:

- A clock buffer whose loads read more than 50 ps at SS steps up one size
  among BUFx8, BUFx12f, BUFx16f and BUFx24, parents first. The 10 ps below
  the limit is what the stage's whole detailed route and the postswap stage
  moved a buffer's load slew on the sixteenth run (-8.3 to +7.8 ps).
- A leaf still over 50 ps at BUFx12f is split into two BUFx8 leaves, one for
  the loads on each side of the median along the longer side of their box.
- Delay buffers at the ``ctrl_clk`` port come out while ``ctrl_clk`` arrives
  more than half a buffer's delay after ``clk`` at the crossing registers at
  SS. The builder's delay buffers can only add delay, so the routed stage
  only takes them out.

On the seventeenth run the session made nine changes, and the final layout
read at most 50.9 ps of clock slew at SS (62.4 ps on the sixteenth run) and
``ctrl_clk`` 11.6 ps before ``clk`` at the crossing registers at SS and
6.6 ps after it at FF (44.2 ps and 36.7 ps after on the sixteenth run).

7.4 Port budgets
----------------

The port budgets below are the specification's limits. The remainder is what is
left inside the block in ``func`` for the input or output wire, buffering and
the register's setup or clock to output, after the setup uncertainty and
before clock-tree latency.

=====================================  ========  ================  =========  =========
Ports                                  Edge      Clock             Budget     Remainder
=====================================  ========  ================  =========  =========
``wt_`` inputs and ``wt_tready``       north     ``clk``           489 ps     373 ps
``act_``, ``req_``, ``res_`` inputs    south     ``clk``           356 ps     506 ps
``act_``, ``req_``, ``res_`` outputs   south     ``clk``           400 ps     462 ps
``s_axil_`` inputs and outputs         west      ``ctrl_clk``      890 ps     861 ps
``rst_n``                              west      ``clk``           445 ps     417 ps
``ctrl_rst_n``                         west      ``ctrl_clk``      890 ps     861 ps
scan ports                             west      both (shift)      5 ns       4.97 ns
=====================================  ========  ================  =========  =========

Input drivers are ``BUFx4_ASAP7_75t_R``. Loads are 10 fF on the north edge and
5 fF elsewhere. Every output is driven straight from a register and every input
is captured in a register before any logic, so that the remainder covers only
the wire across a slice row and the port buffer. Section 10.3 derives these
paths from the kit's figures.

The slice's port budgets are set by the top's floorplan and are not locked
limits. A weight lane comes from its own spine register in front of the slice,
about 126 um away. Broadcast inputs come from one spine register for all eight
slices, so the farthest slice pin is about 462 um away. Each budget covers the
spine register's clock to output, the wire with its repeaters, the 5% late
derate and 30 ps of skew between the levels, with some margin. The output
budget covers the wire back to the spine and one 42-bit adder of the reduction
tree ahead of the spine register. The figures are given line by line in
``constraints/kvp_slice.sdc``, and the table gives the results.

==================================================  =========  =========
Slice ports                                         Budget     Remainder
==================================================  =========  =========
``wgt_data`` (weight lane)                          300 ps     562 ps
``wgt_valid``, ``wgt_addr``, ``opd_*``, ``cmd_*``   650 ps     212 ps
``rst_n``                                           650 ps     212 ps
``psum_*`` outputs                                  450 ps     412 ps
==================================================  =========  =========

``rst_n`` has the same budget as the other broadcast inputs. A first budget
of 750 ps left 27 ps of setup slack at SS on the slice's reset register, too
little for the hold buffers that the same pin needs at FF, where the early
budget is zero. The remainder of a broadcast input covers only the wire to its
input register, the register's setup and those hold buffers, which is why the
slice captures every input at its pin (section 3.2).

8. Resets
=========

Both resets are active low and synchronous to their own clocks, since no ASAP7
scan flip-flop has an asynchronous reset. Datapath registers that need no
reset have none. ``ctrl_rst_n`` is registered once at the top and resets the
``ctrl_clk`` side of ``kvp_csr``. ``rst_n`` is registered in stages, and the
units take the stage given in the table below.

=============  ======================================================================
Stage          Units reset
=============  ======================================================================
first          ``kvp_wt_dist``, ``kvp_act_bcast``, ``kvp_reduce`` and the
               ``req_ready`` register of ``kvp_sched``
second         ``kvp_sched`` apart from ``req_ready``, from the top's second stage
second, local  each slice, and the ready grants of ``kvp_csr``, each from a second
               stage of its own registered from the first
fourth, local  STATUS in ``kvp_csr`` and the page map, each from a chain of its own
               registered from the first
=============  ======================================================================

Every second stage is registered from the first, so the scheduler, the slices
and the register port's grants enter and leave reset in the same cycle. The
local stages stand beside the logic that they reset, so the core reset crosses
the spine only from register to register. The units that drive the ready and
valid outputs on ``clk`` take the first stage, so each ready falls one edge
before the logic behind it enters reset and may rise as that logic leaves
reset. This gives the port behaviour of the Interface document, section 7.1,
where the readies are low from edge a + 2 to edge b + 1.

STATUS and the page map take the fourth stage, two edges behind the grants of
``kvp_csr``. A ready granted at the last ``ctrl_clk`` edge before the grants'
stage falls is accepted at the next one, before STATUS and the page map enter
reset, and ``kvp_csr`` grants a ready again only once the fourth stage has
risen. No register access is therefore accepted while the registers behind it
are in reset (Interface document, section 7.4).

Either reset may be asserted alone or together with the other, at any time.
The table gives what each reset clears on its own and its minimum length.

==============  ======================================================  ============================
Reset           Clears                                                  Minimum length
==============  ======================================================  ============================
``rst_n``       core domain: queues, pipelines, buffer state, drain,    8 ``clk`` cycles
                page map (all invalid), STATUS, stream framing
``ctrl_rst_n``  ``kvp_csr`` only (AXI4-Lite state, control side of the  4 ``ctrl_clk`` cycles
                crossing)                                               (8 ``clk`` cycles)
==============  ======================================================  ============================

Neither reset clears the macros. After ``rst_n`` the latents stored before it
are undefined, because a drain may have been cut short, and the stream framing
waits for the restart flags. ``ctrl_rst_n`` alone leaves the core domain
running, the page map and STATUS included. A page-map access in flight is
abandoned on the control side and finished on the core side, so nothing hangs.
What each port does during and after a reset is given in the Interface
document, section 7.

The minimum lengths cover the handshakes that each reset must clear. Eight
``clk`` cycles of ``rst_n`` hold STATUS and the page map in reset for four
``ctrl_clk`` edges, which cover the answer of an access accepted just before
their reset (SLVERR) and keep the readies closed until they have left it. Four
``ctrl_clk`` cycles of ``ctrl_rst_n`` give the core side eight ``clk`` cycles
to finish an abandoned access, which it must do within that time, so the first
access after the release never meets the reply of an old one.

9. Test
=======

Every flip-flop is a scan flip-flop with a synchronous reset. Each scan chain
holds registers of one clock only, so the scan ports are buses. ``kvp_top`` has
four chains (``scan_in[3:0]``, ``scan_out[3:0]``) with at least one for
``ctrl_clk``, and ``kvp_slice`` has two, both of ``clk``. The scan ports are
declared in the RTL of both levels and tied off there (``scan_out`` is 0), and
the flow stitches the chains. Scan shift runs both clocks at 100 MHz with
``scan_en`` high.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``kvp_clock_gate``, with
the test enable driven by ``scan_en``, so every gated register shifts in scan.
Each macro's clock is gated while the macro is idle.

The flow stitches the chains after global placement, ordering each clock's
scan flip-flops by location into chains of equal length and keeping the first
stage of a reset synchronizer off the end of a chain. At the top the slices'
chains are segments of the ``clk`` chains. The table gives the chain lengths
of the routed build, in flip-flops.

=====================  ========  ==========================================
Chain                  Clock     Length
=====================  ========  ==========================================
slice 0 and 1          clk       2,317 and 2,316
top 0, 1 and 2         clk       14,425, 14,426 and 14,426 (slices included)
top 3                  ctrl_clk  44
=====================  ========  ==========================================

The project's own checks cover a scan shift simulation through every chain and
a short four-state simulation in which no control output is unknown after
reset.

10. Floorplan
=============

10.1 Slice
----------

The slice outline is sized so that the routed slice comes out at 52%
utilization, counting standard cells and macros over the core area, within 2
points, at an aspect ratio of about 1.8:1. The floorplan stage takes the cell
area of its netlist after scan insertion and adds the growth that the routed
slice showed from that netlist to its final layout. The routed slice of the
Slice sign-off record, section 6, held 6,613 um2 of logic cells against
6,346 um2 in its scan netlist, a growth of 4.2% from the clock tree, repair and
hold buffers, and 76 um2 of tap cells, or 1.2% of the netlist's cells. The
table gives the derivation from that netlist.

===============================================  =======================
Step                                             Value
===============================================  =======================
cells after scan insertion                       6,346 um2
with 4.2% growth and 1.2% taps                   6,692 um2
with the macros (section 12.1)                   11,735 um2
core area at 52%                                 22,567 um2
core width at 1.8:1, 3,733 sites of 0.054 um     201.582 um
core height, 415 rows of 0.270 um                112.050 um
die, with a margin of 0.54 um on each side       202.662 x 113.130 um
die area                                         22,927 um2
aspect ratio                                     1.79:1
===============================================  =======================

The die area is within the goal of 23,000 um2. The table gives the planned
figures beside those of the routed slice's fourth sign-off run at this
outline (Slice outline record, section 5).

=======================================  ==============  ====================
Figure                                   Planned         Routed
=======================================  ==============  ====================
cells and macros over the core           51.95%          51.93%
logic cells                              6,613 um2       6,614.5 um2
tap cells                                79 um2          73.4 um2
=======================================  ==============  ====================

All the slice's pins are on one long edge, which faces the top's spine. The
macros stand in four columns flush with the far edge, each with its pin edge
facing a logic region, as the table gives from the west.

======  ==============================================  ================================
Column  Macros                                          Pins face
======  ==============================================  ================================
1       weight buffers, stacked                         east, into the tile region
2       accumulator banks and scale bank, stacked       west, into the tile region
3       latent bank 0                                   east, into the quantizer region
4       latent bank 1                                   west, into the quantizer region
======  ==============================================  ================================

The tile region between columns 1 and 2 holds ``kvp_tile``, ``kvp_accum`` and
``kvp_upsum``. The quantizer region between columns 3 and 4 is sized for
``kvp_quant_round`` and ``kvp_latent``, but no fence holds either there. In the
routed slice ``kvp_latent`` fills it, and the placer puts ``kvp_quant_round``
in the tile region beside the accumulator banks that feed it, with 90% of its
cells between x = 76 and 125 um. The band of rows along the pin edge carries
the slice's ports and the buses between the two regions, 128 bits of final
sums one way and 64 bits of latent operands the other.

Rows along the latent banks' pin edges are kept free, at x = 167.9 to 170.1 um
and 180.5 to 182.7 um. They lie about 60 um east of the rounding logic, so the
rounding ECO does not use them. A first ECO run that placed its cells there
missed setup by 704 ps on the long wires. The ECO places each new cell beside
the cells that it connects, and its spare gates stand beside
``kvp_quant_round`` (section 13, Slice rounding ECO record, section 3).

10.2 Top
--------

Four slices stand in a north row (``u_slice_0`` to ``u_slice_3`` from the
west) with their pin edge facing south, and four in a south row (``u_slice_4``
to ``u_slice_7``) mirrored about the x axis, so both rows face a central spine
54 um tall. Channels of 11.9 um separate the slices of a row. Every register
of the top stands in the spine, the port registers included. The spine holds
the broadcast pipelines, ``kvp_sched``, ``kvp_page_map`` and ``kvp_reduce``,
with ``kvp_csr`` at its west end.

A strip 2 um wide along the west edge keeps its rows under a placement
blockage, so that no logic stands there, and a strip of the same width along
the east edge has no rows. The channels have no rows either, so that no logic
pulls the weight lanes or the spine's buses sideways over the slices, where
only M7 is free.

The top's outline follows from the slice's. The table gives the planned
derivation. The exact outline comes from the flow on the abstract of the slice
of section 10.1.

=============================================  ======================================
Step                                           Value
=============================================  ======================================
width: four slices, three channels, strips     4 x 202.662 + 3 x 11.9 + 2 x 2
                                               = 850.348 um
height: two slices and the spine               2 x 113.130 + 54 = 280.260 um
core on the site and row grid                  850.392 x 280.260 um
die, with the 0.54 um margin                   851.472 x 281.340 um
die area                                       239,553 um2
aspect ratio                                   3.03:1
=============================================  ======================================

The die area is within the goal of 245,000 um2. Placement moves each slice
onto the routing grid, by up to 0.048 um, which keeps the channels within
their limit of 12 um.

The table gives the pin edges.

========  ====================================================================
Edge      Ports
========  ====================================================================
north     ``wt_``, lanes k and k + 4 over ``u_slice_k``, nine M7 tracks apart
south     ``act_`` and ``req_`` over the south slices, ``res_`` data, valid
          and ready within about 200 um over one south slice, beside the
          output of ``kvp_reduce``
west      ``s_axil_``, ``clk``, ``ctrl_clk``, ``rst_n``, ``ctrl_rst_n``, scan
========  ====================================================================

Each port net crosses one slice row straight on M7, which the slices leave
free, to the spine's edge, where its port buffer and register stand. North
and south pins stand nine M7 tracks (0.576 um) apart, more than a global
routing cell (0.57 um), so that each port net has a gcell column of its own
over the slice, and the strips between the core's north and south edges and
the die's are closed to routing below M7 until the last routed stage, so
that no port net leaves its column along the die's edge. No
repeater stands over a slice. The weight pins of a lane stand over the
slices' ``wgt_`` pins, so the lane runs straight down to its registers and
from them to both slices of its column. The clock and reset pins enter the
west edge within the spine's height.

A keep-out of 30 x 30 um holds the core's droop and thermal sensor. It is
centred at 35% of the die's width and at mid-height and contains no cells and
no M1 to M4 shapes. It lies in the spine in line with ``u_slice_1`` and
``u_slice_5``. The first reduction stage for that pair stands beside it, and
their partial-sum pins are placed clear of it.

On the planned outline the keep-out's centre is at x = 0.35 x 851.472 =
298.02 um and y = 140.67 um, so it spans x = 283.02 to 313.02 um and
y = 125.67 to 155.67 um. The spine spans y = 113.67 to 167.67 um, which leaves
a strip of 12.0 um above and below the keep-out, and ``u_slice_1`` spans
x = 217.10 to 419.76 um. Horizontal routing past the keep-out has M6 over the
full spine (54.0 um / 0.064 um, 843 tracks) and M4 in the two strips
(24.0 um / 0.048 um, 500 tracks), 1,343 tracks in all.

10.3 Port paths
---------------

Every port on the north and south edges has its register in the spine, at
the end of a wire that crosses one slice row on M7. The wire runs 114 um, over
a slice of 113.13 um and the 0.54 um margin, from the die edge to the spine's
edge, where the port buffer (``BUFx4_ASAP7_75t_L``) stands. The register
stands within about 20 um of the buffer.

Each path is derived from the kit's figures at SS. Cell delays, setup and
clock to output come from the SS Liberty at the load and input slew that the
path gives each cell, with a clock slew of 40 ps at the registers. The M7 wire
takes the platform's RC setting of 0.01253 kohm and 0.1470 fF per um, so
114 um have 1.429 kohm and 16.76 fF, and its delay is taken as R(C/2 + load),
with the port buffer's 0.53 fF on an input and the 5 fF port load on an
output. The input driver (``BUFx4_ASAP7_75t_R``) is read into the whole
wire's capacitance and the buffer's pin, 17.3 fF. Every delay takes the 5%
late derate. What is left inside is the period less the outside budget and
the 27 ps setup uncertainty (section 7.1), counted from the register mean.
The figures come from the Top port path model record, section 2.

The table gives the arithmetic in ps. The ``act_`` column holds for the
``req_`` data inputs as well, and the ``act_valid`` column for ``req_valid``.

========================================  =======  ========  =============  =============  =============  ========
Step                                      ``wt_``  ``act_``  ``wt_tvalid``  ``act_valid``  ``res_ready``  ``res_``
                                          data     data                                                   out
========================================  =======  ========  =============  =============  =============  ========
outside budget                            489      356       489            356            356            400
inside, less the setup uncertainty        373      506       373            506            506            462
register clock to output (SDFHx1)         --       --        --             --             --             64.6
input driver, or output inverter (INVx2)  31.7     31.7      31.7           31.7           31.7           12.5
port buffer                               48.6     48.6      46.9           46.9           46.8           56.1
M7 wire, 114 um                           12.7     12.7      12.7           12.7           12.7           19.1
gate before the register (AND3x1, OR2x2)  --       --        34.9           34.9           27.8           --
delays with the 5% late derate            97.7     97.7      132.5          132.5          125.0          159.9
setup (SDFHx1, or ICGx5 enable)           21.1     21.1      21.0           21.0           51.0           --
clock gate ahead of its registers         --       --        --             --             145.9          --
margin, registers at the mean             254.2    387.2     219.5          352.5          184.1          302.1
margin on the RC wire (model, derated)    259.8    392.8     225.1          358.1          182.4          311.9
margin less the clock derate of 85.7 ps   168.5    301.5     133.8          266.8          98.4           216.4
========================================  =======  ========  =============  =============  =============  ========

The model, which timed the same cells on a distributed RC wire in OpenSTA,
agrees with the arithmetic within 10 ps. An input or output delay counts from
a reference register, with no common-path credit against the register at the
other end of the path, so the 5% derates apply to the whole clock latency
(Top clock trees record, section 3). At the routed top's register latency of
857 ps at SS (Top routing record, section 8) this takes 85.7 ps from every
margin, and a shorter tree takes less. Every margin then still exceeds the
44.45 ps by which a port register may lie off the register mean, so each path
holds wherever the tree puts its register within that bar.

The seventh routed top (Top floorplan record, section 9) misses the ``wt_``
data budget at SS by 24.2 ps on ``wt_tdata[119]``. Its driver and port wire
took 91.1 ps into 27 fF, the port buffer 64.3 ps and an RVT delay cell that
the hold repair had placed 108.2 ps, while the derates took 115 ps at a
register latency of about 730 ps. The same ports need about 45 ps of added
delay at FF to meet hold, because the derates apply at FF too and no
common path credits them. The LVT delay cell ``HB4xp67`` takes 28.5 ps at
FF and 50.3 ps at SS unloaded by the kit's tables, so the flow's hold repair
now uses LVT delay cells only. No routed top has been built with that
choice yet.

The enable reach of the port registers is kept short, as the table gives.
The ``wt_`` and ``act_`` data registers capture every cycle with no enable, so
no valid input reaches them.

=============  ===================================================================
Input          Registers it reaches
=============  ===================================================================
``wt_tvalid``  one valid register, through an AND gate with the ``wt_tready``
               register and the reset
``act_valid``  one valid register, likewise
``req_valid``  one valid register, likewise
``res_ready``  the clock gate of the 128 result data registers, which take it
               through that gate alone, and the ``res_valid``, ``res_last``,
               ``beat_pop`` and result FIFO occupancy registers beside it
=============  ===================================================================

The tightest path is ``res_ready`` into the enable of the result clock gate.
The gate's clock pin stands ahead of its registers by the delay of the gated
tree, which the model sets at one ``BUFx12f`` and seven ``BUFx8`` leaves over
200 um of spine. The ``res_`` pins therefore stand within about 200 um, so
that the gated tree stays that short.

10.4 Input hold
---------------

Every input has a minimum input delay of 0 ps, so hold at FF rests on the
path inside the block alone. The shortest is a data input straight into its
register. At FF with the 5% early derate its driver and M7 wire take 18.6 ps,
the port buffer 25.0 ps and the wire to the register 1.6 ps, 45.3 ps in all,
against 8 ps of hold uncertainty and a hold time of 5.8 ps. A valid input also
passes its AND gate and takes 56.6 ps against a hold time of 6.4 ps. A port
register at the register mean therefore keeps 31.5 to 42.2 ps of hold slack
(Top port path model record, section 2), less than the 44.45 ps by which the
clocks bar lets it lie off the mean.

The top's tree therefore clocks the port registers at or before the register
mean, and hold repair covers the rest. The rest includes the early derate on
the whole clock latency, about 50 ps at FF, which leaves about 20 to 45 ps of
hold delay to add at FF on a data input. A delay cell costs about twice as
much at SS, which the setup margins of section 10.3 cover on every weight
input but the few whose port wire is longest.

Placement estimates take each port net at the kit's mean wire RC, while it
runs on M7 at 40% of that resistance, and read input hold about 28 ps better
than the routed top. The tree stage therefore repairs hold on the parasitics
of a global route of its legal placement, with a margin of 15 ps.

The ``posthold`` stage then mends what the routed top leaves, as a scripted
ECO on the extracted routed repair (``flow/posthold.tcl``):

- It reads hold at FF in a session with FF alone and setup at SS in a
  session with SS alone. The SDC counts the ports from the register nearest
  each corner's own mean arrival, as the sign-off does, and a session with
  both corners loaded chooses one register for both: on the ninth run it
  read FF hold about 25 ps better than the sign-off (Top floorplan record,
  section 15). The register is chosen on the parasitics loaded when the SDC
  is read, so each session reads the extraction first, then the SDC, then
  the extraction again. Read the other way round, the SDC chose
  ``u_act_bcast/in_token[4]`` on the fourteenth run's final layout at both
  corners, where the sign-off chose ``u_page_map/entry_ppage[5]`` at SS and
  ``u_act_bcast/pipe_data[99]`` at FF, 13.1 ps earlier: input hold read
  10.5 ps better than the sign-off at FF and input setup 15.7 ps worse at SS
  (Top floorplan record, section 20).
- At SS it repairs slew and load within the level's 320 ps, the slice inputs
  included, whose timing view sets no limit of its own.
- On an input path short of its 5 ps setup margin it takes out the tree
  stage's hold buffers that the path's FF hold can spare, the slowest first.
- In front of each input register short of 8 ps of FF hold (the postswap
  stage's 3 ps and 5 ps for the whole detailed route that follows), of each
  endpoint of a path across a slice's edge short of 6 ps (below), and of
  any other endpoint under 5 ps, it puts a chain of the kit's hold buffers
  beside the endpoint and shrinks the chain until the endpoint keeps its
  setup margin at SS, 10 ps on a slice input.
- Only the new and resized cells are legalized, and only the changed nets
  are routed again globally. The port nets keep their guides and so their
  straight M7 runs: a whole global route after such a repair took 40 weight
  inputs off M7 into the channels on the ninth run (Top floorplan record,
  section 15). The detailed route then routes the whole level on the guides.

The whole detailed route moves some long input nets within their guides, so
a few inputs can lose setup to it. The ``postswap`` stage then swaps cells of
the paths still short of their margins for another threshold flavour of the
same cell, which keeps every footprint, pin and wire: slower on the paths
under 3 ps of FF hold, read with FF alone, and faster on those under 5 ps of
setup, read with SS alone, where the endpoint's FF hold can spare it
(``flow/postswap.tcl``; Top floorplan record, section 16). It reads the
extraction before the SDC, as the posthold stage does, so input paths keep
the same 3 ps as the others; the fourteenth run read the SDC first and kept
13 ps on input paths for the difference. The same stage mends slew:
at FF every load of a net with a pin over the limit takes the slowest
flavour, whose input capacitance is the least, and at SS the driver of such
a net takes a faster one where the FF hold of its endpoints can spare it
(Top floorplan record, section 19).

At the slice boundary both stages keep their own margins
(``flow/kvp_top/boundary.tcl``): 10 ps of SS setup on every slice input and
6 ps of FF hold on every path launched or captured inside a slice. Up to the
fifteenth run they were 30 ps and 12 ps, because ``write_timing_model``
alone writes views that read the boundary optimistic: it measures each check
arc of an input as one value at zero data slew and without the SDC's
derates, and gives each output one clock-to-output arc from the late
arrival, which hold analysis at the top takes as early. Through such views
the top read paths into a slice up to 72.7 ps better at SS setup and up to
10.6 ps better at FF hold than flat timing of both levels did, and paths out
of a slice 6.7 to 9.0 ps better at FF hold (Top floorplan record, section
20). Since the sixteenth run the slice's views carry derated check tables
over the data slew and early clock-to-output arcs at FF and TT (section
10.6), which read every boundary path of the fourteenth run's layout within
1.0 ps of flat timing at FF hold and 0.7 ps at SS setup. The margins cover
that residue, the views' fixed clock pin slew and the flow's extraction
against the sign-off's. The 6 ps lie within the 4 to 6 ps that the kit's
closing notes give for flat timing against a block alone. The ``posthold``
stage puts delay cells on those paths; its whole detailed route lays the
clock nets again and moved the capture clock of such paths by up to 11.5 ps
on the tenth run, so the ``postswap`` stage keeps the same margin by flavour
swaps.

10.5 Routing layers
-------------------

The layer use of each level is given below.

=======  ===========  ===============================================================
Level    Layers       Notes
=======  ===========  ===============================================================
slice    M1 to M6     supply pins on M6, M7 left free for the top
top      M1 to M7     port nets and weight lanes cross the slice rows on M7,
                      supply pins on M7
=======  ===========  ===============================================================

Signal, clock and supply routing of each level end on its highest layer
(limits ``top_layer`` and ``top_supply_layer``), and ``make check-floorplan``
checks pins and supply wires against both.

10.6 Slice views
----------------

The top times each slice through one Liberty view a corner, written by
``flow/kvp_slice/abstract.tcl`` from the slice's final layout and SPEF in a
session with that corner alone, from the slice's ``func`` constraints without
their driving cell. ``write_timing_model`` writes the arcs, and the script
then rewrites two kinds of them in the file:

- Each setup and hold arc of a data input becomes a table over the data
  pin's slew (0, 20, 40, 80, 160 and 320 ps), measured again with the SDC's
  derates, with the input at the clock edge and the clock port at the slew
  that the top's tree brings to the slices' clock pins: 13.9 ps at SS,
  9.4 ps at TT and 7.8 ps at FF. The tool's own arcs are single values at
  zero data slew without derate, and the top's slews at the slice pins run
  from 9 to 270 ps.
- In the FF and TT views each clock-to-output arc is shifted to the early
  arrival without derate, to which the top applies its own early derate.
  The SS view keeps the late arrival.

A view has one clock-to-output arc a pin for setup and hold alike, so the
SS view reads hold out of a slice optimistic (by 17 to 22 ps on the
fourteenth run, where flat timing leaves 28.8 ps), and the FF and TT views
read setup out of a slice optimistic (by 10 to 18 ps, where flat timing
leaves 290 ps and more). Flat timing of both levels' final netlists and
SPEFs judges both. ``make clock-slew-top`` fails where a slice's routed clock
pin lies more than 3 ps from the slew its corner's view assumes.

11. Power grid
==============

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add. The slice is allowed 1.5% and the top 1.5%. The slice grid
has extra M5 straps over the accumulator column, and the slice is fed over
its M6 supply pins.

The top's grid ends on M7, the top's highest layer. It has M1 and M2 rails,
M5 and M6 straps in the spine and the west strip, and M7 straps of 0.544 um at
a pitch of 10.8 um over the whole core, slices included, which feed the
slices' M6 supply pins through V6 arrays. One more VDD and VSS pair of M7
straps stands over each slice column's two 64x64 banks, from slice
x = 134.728 um, since the 10.8 um pitch does not repeat with the slices'
pitch of 214.56 um and leaves some bank columns without a strap. The block's
supply pins are its M7 straps, and the layers above M7 belong to the chip,
whose grid connects to them.

The macro power basis is the specification's figure for each macro plus its
Liberty clock energy, 1.345 pJ on each clock edge or 3.03 mW for each clock
pin at 1.125 GHz. The table gives the basis per slice, which is an estimate
because it rests on the typical-only views.

======================  =====  ==========  ==========  ========  =========
Macro                   Count  Clock pins  Figure mW   Clock mW  Total mW
======================  =====  ==========  ==========  ========  =========
``fakeram_256x128``     2      2           8.00        6.05      14.05
``fakeram_256x64``      2      2           4.00        6.05      10.05
``fakeram7_128x64``     1      1           2.00        3.03      5.03
``fakeregfile_64x64``   2      4           3.00        12.11     15.11
slice                   7      9           17.00       27.24     44.24
======================  =====  ==========  ==========  ========  =========

With free-running clocks the slice's macros count about 44 mW rather than the
17 mW of the macro figures alone. A 64x64 bank counts 7.6 mW in 8.36 x 28 um,
which is why its column has the extra straps. The grid is designed for these
sums, and the clock gating only lowers the real figure.

The top is fed over its M7 supply pins, so sign-off holds each M7 strap at
the supply, and the drop in the chip's grid down to those pins belongs to the
chip's budget.

Sign-off's IR check draws a hardened block's current at the middle of each
of its supply pin shapes. The slice's pins are M6 straps across its whole
width, so the check feeds each slice's power into the top's grid at one
column over the slice's middle. ``scripts/ir_spread.sh``
(``make ir-spread``) solves the same grid with the same resistances,
instance powers and feed as the top's sign-off run and changes only the
slices. Each slice's straps stay in the grid as wires, and its cells and
macros (the macros over their footprints, with the locked macro figures
added) draw their power on the nearest 1.35 um segment of the nearest strap
of each rail. The drop below the straps is the slice's share, which the
slice's own run judges. The sum of both levels (``scripts/ir_sum.py``) takes
the top's figure from this script. The figures of the current layout are
given in the Integration Datasheet, section 7.2.

12. Sizes and margins
=====================

12.1 Area and utilization
-------------------------

The macro area follows from the sizes in section 6. The table gives it per
slice.

======================  =====  ===========  ==========
Macro                   Count  um2 each     um2
======================  =====  ===========  ==========
``fakeram_256x64``      2      702.24       1,404.48
``fakeregfile_64x64``   2      234.08       468.16
``fakeram_256x128``     2      1,404.48     2,808.96
``fakeram7_128x64``     1      361.15       361.15
slice                   7                   5,042.75
======================  =====  ===========  ==========

The block's 56 macros cover 40,342 um2.

Four tile columns (``TILE_COLUMNS`` = 4) are needed for the rates of section 5
(section 3.1), and the planned cell counts are corrected to those that
synthesis gives at that width. The first estimates missed by about a factor of
two, as the table gives. The layout's targets are the utilization and die area
of section 10, not a cell count.

====================  ========  ===========  ===============================================
Cells                 Estimate  Synthesized  Run
====================  ========  ===========  ===============================================
slice                 25,000    51,510       Slice sign-off record, section 4
top's own logic       14,000    29,502       Top sign-off record, section 3
block                 214,000   441,582      8 x 51,510 + 29,502
====================  ========  ===========  ===============================================

12.2 Reduction width
--------------------

The widths of section 2.1 follow from the largest products. An element product
q x Wu is at most 127 x 128 = 16,256 in magnitude, so a block sum of 32 is at
most 520,192 < 2^19. Shifted by at most 2^20 and added twice, a slice's
partial sum stays below 2^41 in magnitude and fits 42 signed bits. Eight of
them stay below 2^44 and fit 45 signed bits. The largest scale is 20, because
bitlen(2^26) is 27.

12.3 Hold buffers
-----------------

A scan flip-flop at FF gives about 53 ps from clock to output after the early
derate, against 50 ps of macro hold plus 8 ps of uncertainty, so each macro
input misses hold by about 5 ps before skew. Each slice has 653 macro inputs
other than clocks and the tied write mask, as the table gives, and about one
hold buffer is budgeted for each. These figures rest on the typical-only macro
views and are estimates.

======================  =====  ===================================================  ======
Macro                   Count  Inputs each                                          Inputs
======================  =====  ===================================================  ======
``fakeram_256x64``      2      ce, we, 8 address, 64 data                           148
``fakeram_256x128``     2      ce, we, 8 address, 128 data                          276
``fakeram7_128x64``     1      ce, we, 7 address, 64 data                           73
``fakeregfile_64x64``   2      ren, wen, 6 read address, 6 write address, 64 data   156
slice                   7                                                           653
======================  =====  ===================================================  ======

653 buffers of ``HB1xp67_ASAP7_75t_R`` (0.058 um2) take about 38 um2, under
1% of the cell area. They are part of the growth to the routed layout that
section 10.1 allows for.

13. ECO provisions
==================

The ECO changes element rounding from half away from zero to half to even
(section 2.3). ``kvp_quant_round`` is kept as its own hierarchy and its stage
has at least 100 ps of setup slack in the base revision.

After global placement 46 spare gates are placed in a square around the centre
of ``kvp_quant_round``'s cells, as the table gives. Their inputs are tied low,
one tie cell to each group of eight gates. Repair leaves them alone, and they
are legalized with the other cells.

=======================================================  ====  =====
Gates                                                    Each  Count
=======================================================  ====  =====
``NAND2xp5``, ``NOR2xp33``, ``INVx1``                    6     18
``AND2x2``, ``OR2x2``, ``XOR2xp5``, ``XNOR2xp5``,        4     28
``AO21x1``, ``OAI21xp5``, ``AOI22xp5``
total                                                          46
=======================================================  ====  =====

The ECO is a script on the routed slice database with the RTL change as a
patch, and it adds or moves at most 250 cells. It changes no clock tree, macro,
pin or top-level object, and its new flip-flops join existing clock leaves and
scan chains.

Each new cell of the ECO is placed at the mean of the pins that it connects
and legalized with every other cell locked, so no existing cell moves. A spare
gate of the same function within 40 um serves in place of a new cell. The
latent banks' free rows of section 10.1 are not used, since they lie about
60 um from the rounding logic (Slice rounding ECO record, section 3). The
changed nets lose their wires and are routed again by incremental global and
detailed routing of the whole slice, which keeps every other wire.
