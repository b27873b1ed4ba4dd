=====================
keaki-kvp Interface
=====================

1. Ports
========

``kvp_top`` has four valid/ready interfaces on ``clk``, an AXI4-Lite slave on
``ctrl_clk``, one reset for each clock and the scan ports. ``ctrl_clk`` has
twice the period of ``clk`` and its rising edges are aligned with rising edges
of ``clk``. Every output is driven straight from a register, every input is
captured in a register before any logic, and no combinational path runs from
an input port to an output port. The table lists every port.

=====================  ===  =====  ==========  ==================================================================
Port                   Dir  Width  Clock       Description
=====================  ===  =====  ==========  ==================================================================
``clk``                in   1                  core clock
``ctrl_clk``           in   1                  control clock
``rst_n``              in   1      clk         core reset, active low, synchronous
``ctrl_rst_n``         in   1      ctrl_clk    control reset, active low, synchronous
``wt_tdata``           in   512    clk         eight 64-bit weight lanes, lane k in bits 64k+63:64k feeds slice k
``wt_tvalid``          in   1      clk         weight beat valid
``wt_tready``          out  1      clk         weight beat ready
``wt_tlast``           in   1      clk         last beat of a block, checked but not used to frame
``wt_tuser``           in   16     clk         block head fields (section 3.2)
``act_data``           in   64     clk         eight INT8 hidden elements
``act_valid``          in   1      clk         activation beat valid
``act_ready``          out  1      clk         activation beat ready
``act_start``          in   1      clk         first beat of an activation group
``act_restart``        in   1      clk         first group after a restart point
``act_token``          in   10     clk         logical token number of the group's token 0, on the start beat
``req_token``          in   10     clk         logical token number, page in bits 9:4 and slot in bits 3:0
``req_head``           in   6      clk         head index
``req_restart``        in   1      clk         first request after a restart point
``req_valid``          in   1      clk         request valid
``req_ready``          out  1      clk         request ready
``res_data``           out  128    clk         four binary32 result elements
``res_last``           out  1      clk         last beat of one request's vector
``res_valid``          out  1      clk         result beat valid
``res_ready``          in   1      clk         result beat ready
``s_axil_awaddr``      in   12     ctrl_clk    write address
``s_axil_awvalid``     in   1      ctrl_clk    write address valid
``s_axil_awready``     out  1      ctrl_clk    write address ready
``s_axil_wdata``       in   32     ctrl_clk    write data
``s_axil_wstrb``       in   4      ctrl_clk    write byte strobes
``s_axil_wvalid``      in   1      ctrl_clk    write data valid
``s_axil_wready``      out  1      ctrl_clk    write data ready
``s_axil_bresp``       out  2      ctrl_clk    write response
``s_axil_bvalid``      out  1      ctrl_clk    write response valid
``s_axil_bready``      in   1      ctrl_clk    write response ready
``s_axil_araddr``      in   12     ctrl_clk    read address
``s_axil_arvalid``     in   1      ctrl_clk    read address valid
``s_axil_arready``     out  1      ctrl_clk    read address ready
``s_axil_rdata``       out  32     ctrl_clk    read data
``s_axil_rresp``       out  2      ctrl_clk    read response
``s_axil_rvalid``      out  1      ctrl_clk    read data valid
``s_axil_rready``      in   1      ctrl_clk    read data ready
``scan_en``            in   1                  scan shift enable, also the clock gates' test enable
``scan_in``            in   4                  scan chain inputs
``scan_out``           out  4                  scan chain outputs
=====================  ===  =====  ==========  ==================================================================

The AXI4-Lite protection signals are not implemented. Responses are OKAY
(2'b00) or SLVERR (2'b10).

2. Transfers
============

A transfer takes place at a rising edge of the interface's clock at which
valid and ready are both high. On every interface the source must hold valid
high and the payload stable from the cycle in which it raises valid until the
transfer, as AXI4-Stream requires. The block keeps the same rule on ``res_``
and on the AXI4-Lite response channels. Every ready output comes from a
register and does not depend on the valid input of the same cycle, and a ready
may fall without a transfer.

The table gives what makes the block apply back-pressure on each interface.

+--------------------------------------+------------------------------------------------------------------+
| Signal                               | Back-pressure                                                    |
+======================================+==================================================================+
| ``wt_tready``                        | low while no weight-buffer half is free to be written            |
+--------------------------------------+------------------------------------------------------------------+
| ``act_ready``                        | low while the slices' activation operand buffers are full        |
+--------------------------------------+------------------------------------------------------------------+
| ``req_ready``                        | low while four accepted requests wait for their block to start,  |
|                                      | and low in every other cycle while three wait, because a ready   |
|                                      | cycle counts as a request until the next edge shows otherwise    |
+--------------------------------------+------------------------------------------------------------------+
| ``res_ready`` (input)                | a beat is held on ``res_`` until taken, later beats wait in the  |
|                                      | result FIFO, and the up-projection pauses while the FIFO is      |
|                                      | full, so the stall reaches ``wt_tready``                         |
+--------------------------------------+------------------------------------------------------------------+
| ``s_axil_awready``,                  | low while an access is in flight, since one access is served at  |
| ``s_axil_wready``,                   | a time, and while idle until the second ``ctrl_clk`` edge after  |
| ``s_axil_arready``                   | the access's valids are first sampled high (both, for a write)   |
+--------------------------------------+------------------------------------------------------------------+
| ``s_axil_bready``, ``s_axil_rready`` | a response is held until taken, and no new access is accepted    |
| (inputs)                             | before that                                                      |
+--------------------------------------+------------------------------------------------------------------+

No beat or response is lost or reordered by back-pressure. The block keeps
making progress under any valid and ready timing, provided the source offers
each stream's transfers in order, sends the requests that every up block names,
never holds back a weight, activation or request transfer until a result
arrives, and eventually raises ``res_ready``. The rates and the latency bound of
the Specification hold only when every stream keeps up and ``res_ready`` is
high.

3. Weight stream
================

3.1 Blocks
----------

The weight stream is a sequence of blocks, each starting with a head beat.
Block lengths are fixed by kind, and the beat after a block's last beat is
expected to be the next head. The table gives the two kinds.

======  ==========  ======  ===========================================
Kind    TUSER[2]    Beats   Pairs with
======  ==========  ======  ===========================================
down    0           32,768  the next activation group (section 4)
up      1           1,024   the next n requests, n = 1 to 4 (section 5)
======  ==========  ======  ===========================================

3.2 Head beat
-------------

The fields below are read from ``wt_tuser`` on the head beat only. On every
other beat of a block ``wt_tuser`` is ignored.

=======  ===========  =====================================================================
Bits     Field        Meaning
=======  ===========  =====================================================================
0        start        1 on every head beat
1        restart      1 with start on the first block after a restart point (section 7.3)
2        kind         0 down, 1 up
4:3      count        number of requests served minus 1 (up blocks)
10:5     head         head index (up blocks)
15:11    reserved     must be 0, ignored
=======  ===========  =====================================================================

Bits 10:3 of a down block's head beat are ignored. A beat with restart set and
start clear is not a head beat.

3.3 Word layout
---------------

Lane k of a beat is ``wt_tdata[64k+63:64k]`` and goes to slice k. Byte i of a
lane is its bits 8i+7:8i and holds one INT8 weight. Beat n counts from 0 at the
head beat, and the head beat carries weights like every other beat. The table
gives the weight in byte i of lane k for each kind (the weights are defined in
the Specification, section 2).

======  ============================================  ============================
Kind    Beat n                                        Byte i of lane k
======  ============================================  ============================
down    64g + 4j + c, g = 0 to 511, j = 0 to 15,      Wd[8g+i][64k+4j+c]
        c = 0 to 3
up      32j + 4g + c, j = 0 to 31, g = 0 to 7,        Wu_head[64k+8g+i][4j+c]
        c = 0 to 3
======  ============================================  ============================

3.4 Framing
-----------

The block frames the stream by counting beats, and ``wt_tlast`` only checks the
count. The table gives the outcome of each framing fault.

===============================================  ====================================================
Fault                                            Outcome
===============================================  ====================================================
head expected, beat has start clear              accepted and dropped, STATUS bit 3 set, the next
                                                 beat is again expected to be a head
``wt_tlast`` high on a beat other than the last  beat used normally, STATUS bit 3 set
``wt_tlast`` low on a block's last beat          beat used normally, STATUS bit 3 set
===============================================  ====================================================

Beats dropped for a framing fault are not checked for ``wt_tlast``. Beats
dropped while the stream waits for its restart flag after ``rst_n`` (section
7.3) set no STATUS bit.

4. Activation stream
====================

An activation group carries the hidden vectors of the four tokens of one down
group in 2,048 beats. Beat n = 4g + t (g = 0 to 511, t = 0 to 3) carries
elements 8g to 8g+7 of token t, and byte i of ``act_data`` (bits 8i+7:8i) is
x_t[8g+i]. Groups pair with down blocks in order.

``act_start`` is high on beat 0 of every group, which also carries
``act_token``, the logical token number of token 0. The group's tokens are
``act_token`` to ``act_token`` + 3. Bits 1:0 of ``act_token`` must be 0 and are
ignored. ``act_restart`` is set with ``act_start`` on the first group after a
restart point (section 7.3). On every other beat ``act_start``,
``act_restart`` and ``act_token`` are ignored.

When a group's first beat is expected and a beat arrives with ``act_start``
low, the beat is accepted and dropped and STATUS bit 4 is set. Beats dropped
while the stream waits for its restart flag after ``rst_n`` set no STATUS bit.

5. Requests and results
=======================

5.1 Requests
------------

A request names a logical token (``req_token``, page in bits 9:4, slot in bits
3:0) and a head (``req_head``). Accepted requests wait in a queue of four
until their block starts.

5.2 Pairing
-----------

Up blocks pair with requests in arrival order. A block whose head beat names
n requests takes the next n requests and starts once the n-th of them has been
accepted, the tile has finished every earlier block and no drain is pending or
writing. The pages of the n requests are looked up in the block's first
cycles, one a cycle in request order. Results leave in pairing order.

5.3 Result beats
----------------

A result vector is 128 binary32 elements in 32 beats, one for each column group
j = 0 to 31. The table gives the layout of one beat of column group j.

===================  ===================================
Bits of res_data     Contents
===================  ===================================
32i+31:32i           element 4j+i, i = 0 to 3
===================  ===================================

``res_last`` is high on the beat of column group 31 of every request. A block
serving one request sends its 32 beats in column-group order. A block serving
n requests sends 32n beats column group by column group, and in request order
within each column group. For four requests A, B, C and D the order is A0, B0,
C0, D0, A1, B1 and so on to D31, with ``res_last`` high on A31, B31, C31 and
D31.

5.4 Result outcomes
-------------------

A request's vector depends on its pairing and its page. The table gives every
outcome.

==========================================================  ================================  ================
Condition                                                   Elements                          STATUS
==========================================================  ================================  ================
head and page valid                                         binary32 of y (Specification      none
                                                            section 2)
``req_head`` differs from the head of the paired block      32'h7FC00000                      bit 0
logical page unmapped when the block starts                 32'h7FC00000                      bit 1
both of the above                                           32'h7FC00000                      bits 0 and 1
page mapped, token not written since the last ``rst_n``     undefined                         none
==========================================================  ================================  ================

A NaN vector has the same beats and ``res_last`` as any other. Neither the
stream nor the queue stalls on it, and the block's other requests are served
normally.

6. Registers
============

6.1 Register map
----------------

The registers are 32 bits wide at byte addresses on the AXI4-Lite slave. The
table lists them.

======================  ============  ======  ========  ============  ============================
Address                 Name          Access  Domain    Reset value   Contents
======================  ============  ======  ========  ============  ============================
0x000                   ID            RO      ctrl_clk  32'h4B565001  block identifier
0x004                   STATUS        RW1C    clk       0             sticky error bits
0x100 + 4i, i = 0..63   PAGE_MAP[i]   RW      clk       0             physical page of logical
                                                                      page i
======================  ============  ======  ========  ============  ============================

The STATUS bits are set by the events below, each with the section that
defines it.

=====  ======================================================  =========
Bit    Event                                                   Section
=====  ======================================================  =========
0      a request's head differs from its block's head          5.4
1      a request's logical page is unmapped at block start     5.4
2      a down group's logical page is unmapped at drain start  8
3      weight stream framing fault                             3.4
4      activation stream framing fault                         4
31:5   reserved, read 0
=====  ======================================================  =========

A STATUS bit stays set until a write with a 1 in that bit clears it. Writing 0
has no effect. When an event and a clearing write meet in one cycle the bit
stays set. The edge at which an event sets its bit is free up to the point from
which a read must see it (section 8), and an event may set its bit more than
once in that span. A clearing write that takes effect before that point may
therefore leave the bit set.

The PAGE_MAP fields are given below.

=====  ==========  ====================================================
Bits   Field       Meaning
=====  ==========  ====================================================
31     valid       1 when logical page i is mapped
2:0    ppage       physical page of logical page i
30:3   reserved    ignored on write, read 0
=====  ==========  ====================================================

6.2 Access rules
----------------

One access is served at a time. The write address and data may arrive in
either order or together. When a read and a write are both pending, the order
in which they are served is free. Accesses to STATUS and PAGE_MAP cross to the
``clk`` domain. A write takes effect there at a single ``clk`` edge, which is
free from the first edge after the acceptance of its address and data up to the
``ctrl_clk`` edge that raises ``s_axil_bvalid``. A read returns the register as
it stands at some point from the acceptance of its address up to the
``ctrl_clk`` edge that raises ``s_axil_rvalid``.

The accesses below complete with SLVERR, have no effect and return 0 on a read.

* An address that is not in the register map, unaligned addresses included.
* A write with ``s_axil_wstrb`` other than 4'hF.

A write to ID with ``s_axil_wstrb`` of 4'hF completes with OKAY and has no effect.

7. Resets
=========

7.1 Core reset
--------------

Let a be the first ``clk`` edge at which ``rst_n`` is sampled low and b the
first edge at which it is sampled high again. The distance from a to b is at
least the minimum length given in the Specification, section 8. The table
gives the ports' behaviour by edge.

==================  ==========================================================================
Edges               Behaviour
==================  ==========================================================================
a and a + 1         transfers take place as usual, and what they carry into the block is
                    lost to the reset (result beats transferred here are delivered)
a + 2 to b + 1      the core domain is in reset, and ``wt_tready``, ``act_ready``,
                    ``req_ready`` and ``res_valid`` are low at every one of these edges
b + 2 and later     the ports may accept transfers, and the streams discard until their
                    restart flags (section 7.3)
==================  ==========================================================================

STATUS and the page map enter and leave reset two edges after the rest of the
core domain (section 7.4).

7.2 Control reset
-----------------

Let c be the first ``ctrl_clk`` edge at which ``ctrl_rst_n`` is sampled low and
d the first at which it is sampled high again. At every ``ctrl_clk`` edge from
c + 2 to d + 1, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
``s_axil_bvalid`` and ``s_axil_rvalid`` are low. An access whose response has
not been transferred by edge c + 1 is abandoned and gets no response. An
abandoned write to STATUS or PAGE_MAP may or may not take effect, and which of
the two happens is free. From edge d + 2 accesses are served normally.
``ctrl_rst_n`` alone does not disturb the streams, the page map or STATUS.

7.3 Restart after the core reset
--------------------------------

After ``rst_n`` each stream discards transfers until one that carries its
restart flag, as the table gives. Discarded transfers are accepted and dropped
and set no STATUS bit. The flagged transfer is kept and is the first of the new
schedule.

==========  ===============================================================
Port        Discards until
==========  ===============================================================
``wt_``     a head beat with both start and restart set (TUSER bits 0, 1)
``act_``    a beat with both ``act_start`` and ``act_restart`` high
``req_``    a request with ``req_restart`` high
==========  ===============================================================

The source sets the three flags at one common point in its schedule. The
flagged block, group and request are the first of their streams after that
point, so the pairing of blocks with groups and requests starts again aligned.
Outside a restart, a head beat or group start with its restart flag set is a
plain start, and ``req_restart`` on a request has no effect.

7.4 Register access around the core reset
-----------------------------------------

STATUS and the page map are in reset at every ``clk`` edge from a + 4 to
b + 3, taking edges a and b from section 7.1. ``kvp_csr`` closes
``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` before then, so
that no access is accepted at any edge from a + 4 to b + 3. It raises them
again at the ``ctrl_clk`` edge at b + 4 at the earliest, so they are sampled
low up to b + 5, and an access offered in that time waits and is accepted at
b + 6 or later. An access is answered (its response raised) at
the ``ctrl_clk`` edge after its acceptance. The table gives the outcome
of an access by the edges of its acceptance and answer.

+------------------------------------------+--------------------------------------------------+
| Access                                   | Outcome                                          |
+==========================================+==================================================+
| accepted and answered before a + 4       | as in section 6.2, and ``rst_n`` then clears     |
|                                          | STATUS and PAGE_MAP whatever was written         |
+------------------------------------------+--------------------------------------------------+
| STATUS or PAGE_MAP access accepted       | SLVERR with no effect, and a read answered       |
| before a + 4 and answered at a + 4 or    | SLVERR returns 0                                 |
| later                                    |                                                  |
+------------------------------------------+--------------------------------------------------+
| any other access accepted before a + 4   | as in section 6.2                                |
| and answered at a + 4 or later           |                                                  |
+------------------------------------------+--------------------------------------------------+
| accepted after STATUS and the page map   | as in section 6.2, and a write answered OKAY is  |
| have left reset                          | in the map                                       |
+------------------------------------------+--------------------------------------------------+

7.5 Outputs after reset
-----------------------

From edge a + 2 of ``rst_n``, every ready and valid output on ``clk`` is 0 or
1, and from edge c + 2 of ``ctrl_rst_n`` every one on ``ctrl_clk`` is. Before
both resets have acted, the outputs are unknown. ``res_data``, ``res_last``,
``s_axil_bresp``, ``s_axil_rresp`` and ``s_axil_rdata`` are defined whenever
their valid is high.

8. Ordering
===========

Where two requests can meet on one address or resource, the table gives the
outcome or says that the order is free. A page-map write counts from the
``ctrl_clk`` edge that raises its ``s_axil_bvalid``.

+------------------------------------+----------------------------------------------------------------+
| Case                               | Outcome                                                        |
+====================================+================================================================+
| request for a token of a down      | sees the group's latent when its up block follows the down     |
| group                              | block on ``wt_``, and the earlier latent otherwise. A request  |
|                                    | accepted after the group's last activation beat always         |
|                                    | follows, so it returns the new latent.                         |
+------------------------------------+----------------------------------------------------------------+
| request accepted while a down      | waits in the queue, and its block starts after the group's     |
| group runs                         | drain has ended                                                |
+------------------------------------+----------------------------------------------------------------+
| page-map write and a request       | seen by every request of the block when the write's response   |
| (lookup at block start)            | comes before the acceptance of the block's last request, not   |
|                                    | seen when it comes after the block's first result beat, and    |
|                                    | free in between                                                |
+------------------------------------+----------------------------------------------------------------+
| page-map write and a down group    | seen when the response comes before the transfer of the        |
| (lookup at drain start)            | group's last activation beat, not seen when it comes after the |
|                                    | transfer of the last beat of the block that follows the down   |
|                                    | block on ``wt_``, and free in between                          |
+------------------------------------+----------------------------------------------------------------+
| down group whose page is unmapped  | the drain writes nothing and STATUS bit 2 is set               |
| at drain start                     |                                                                |
+------------------------------------+----------------------------------------------------------------+
| page-map write while a drain       | the drain keeps the physical page it looked up                 |
| writes                             |                                                                |
+------------------------------------+----------------------------------------------------------------+
| two page-map writes to one entry   | applied in the order of their responses                        |
+------------------------------------+----------------------------------------------------------------+
| up block whose requests have not   | waits at the front of the weight buffer, the lane stalls when  |
| arrived                            | the buffer is full, and nothing is dropped or timed out        |
+------------------------------------+----------------------------------------------------------------+
| up block whose head differs from a | that request returns NaN (section 5.4), and the block's other  |
| request's                          | requests and the stream continue                               |
+------------------------------------+----------------------------------------------------------------+
| activation group ahead of its down | waits, with ``act_ready`` or ``wt_tready`` falling when the    |
| block, or down block ahead of its  | buffers are full                                               |
| group                              |                                                                |
+------------------------------------+----------------------------------------------------------------+
| one token requested twice in one   | each request returns the full vector                           |
| block                              |                                                                |
+------------------------------------+----------------------------------------------------------------+
| two down groups with the same      | the later group's latents replace the earlier ones             |
| tokens                             |                                                                |
+------------------------------------+----------------------------------------------------------------+
| read and write pending together    | served in either order (free)                                  |
+------------------------------------+----------------------------------------------------------------+
| STATUS event and clearing write in | the bit stays set                                              |
| one cycle                          |                                                                |
+------------------------------------+----------------------------------------------------------------+
| STATUS bits 0 and 1 seen by a read | when the read's address is accepted after the failing          |
|                                    | request's first result beat                                    |
+------------------------------------+----------------------------------------------------------------+
| STATUS bit 2 seen by a read        | when the read's address is accepted after the transfer of the  |
|                                    | last beat of the block that follows the down block, or, when   |
|                                    | no block follows, accepted 1,024 or more ``clk`` cycles after  |
|                                    | the transfer of the group's last weight and activation beats,  |
|                                    | once every earlier up block has delivered its last result beat |
+------------------------------------+----------------------------------------------------------------+
| STATUS bits 3 and 4 seen by a read | when the read's address is accepted 16 or more ``clk`` cycles  |
|                                    | after the transfer of the faulty beat                          |
+------------------------------------+----------------------------------------------------------------+

9. Scan ports
=============

``scan_en`` is low in functional operation, where ``scan_in`` is ignored and
``scan_out`` carries no function. In scan shift the chains are clocked by both
clocks at 100 MHz. The RTL ties ``scan_out`` to 0, and the chains are stitched
by the flow.
