=========================
Bench mutants of the top
=========================

1. Run
======

``signoff run signoff/kvp_top.toml --only bench,mutants`` ran on the RTL and
bench of commit d8c3f90. Every bench run passed (14 of 14 items, 13.0 s of
simulation), and the mutants check passed with 26 of 30 caught over all
modules (86.7%, bar 85%) and 16 of 20 in control logic (80%, bar 70%). One
mutant was proved equivalent and replaced. Eight survived.

2. Survivors
============

Each survivor was followed through the RTL to the ports by reading, not by
proof. The table gives each one with the reason that no bench run catches it.
Numbers are the draw's, as ``mutants/mutants.csv`` and the check's notes give
them.

======  ==========  ============================================  ================================================
Number  Draw        Change                                        Reason
======  ==========  ============================================  ================================================
3       all         ``u_reduce.g_elem[3].nonzero[64]`` stuck at   the leaf is bit 44 of the sum's magnitude,
                    0 in the leading-zero tree                    which only a sum of -2^44 sets, and every y lies
                                                                  below 2^44 (Specification, sections 2.1 and
                                                                  12.2)
11      all         ``read_pending`` of ``u_slice_6`` weight      the read register also takes the macro's old
                    buffer half 1 stuck at 1                      word after a write, but each shadow load takes
                                                                  the register one cycle after its own read,
                                                                  before a later write reaches it
15, 91  all,        ``accumulate`` without its ``~sum_last``      the partial-sum register also loads on the last
        control     term in ``u_slice_7`` and ``u_slice_3``       row group, and the next column group's first
                    ``u_upsum``                                   row group replaces it unread
29      all         ``read_half[0]`` of ``u_slice_0`` set by      half 0 is also read while half 1 is read, and
                    every weight-buffer read                      the shadow registers take only the half that
                                                                  the read names
95      control     ``access_seen`` inverted in ``u_csr.commit``  a STATUS or PAGE_MAP write takes effect at the
                                                                  clk edge in the middle of its access, one edge
                                                                  before its response, which the Interface
                                                                  leaves free (section 6.2)
101     control     ``lookup_back`` of ``u_sched`` set through    a block of one to three requests repeats its
                    the whole first set                           last request's unmapped-page event in the
                                                                  unused slots, one to three cycles later, and
                                                                  the edge and repetition of a STATUS event are
                                                                  free (Interface, section 6.1)
109     control     ``read_pending`` of ``u_slice_4`` latent      as 11, for drain writes: each latent operand is
                    bank 1 set by writes too                      taken one cycle after its own read
======  ==========  ============================================  ================================================

By that reading, mutants 3, 11, 15, 29, 91 and 109 change no output under any
input that the Specification allows, so no bench test can catch them. Mutants
11, 29 and 109 change only a memory wrapper's read register or an idle macro's
pins, the kind that signoff sets aside when its analysis finishes, which it did
not on this design. Mutants 95 and 101 change outputs only where the Interface now states
that the timing is free.

3. Interface statements
=======================

Two statements were added to the Interface. Section 6.1 states that the edge
at which an event sets its STATUS bit is free up to the point from which a
read must see it, that an event may set its bit more than once in that span,
and that a clearing write that takes effect before that point may leave the
bit set. Section 6.2 states that a STATUS or PAGE_MAP write takes effect at a
single clk edge, free from the first edge after its acceptance up to the edge
of its response. Both hold for the unchanged RTL.

4. Further runs
===============

The mutant bench that the check built ran the ``backpressure`` and ``resets``
tests with seeds 2 to 13 on the unmutated design and on each survivor. All 216
runs passed.

A throw-away probe, not kept, confirmed the two interface cases. With a block
of one request on an unmapped page, a clearing write of STATUS bit 1 started
in each cycle around the request left the bit set with mutant 101 at two start
cycles and cleared it without the mutant. With a weight framing fault moved
cycle by cycle against a clearing write of bit 3, mutant 95 left the bit set
at one position where the unmutated design cleared it. Both outcomes are
allowed by the new statements, so neither probe can stand as a bench test.

5. Before and after
===================

The table compares the run of section 1 with a second run on the changed
Interface. No bench test was added, so the draw and every verdict are the same,
and the simulation time differs with the machine's load.

===========================  ==================  ==================
Figure                       Before              After
===========================  ==================  ==================
bench items                  14 of 14            14 of 14
simulation                   13.0 s              11.0 s
mutants, all modules         26 of 30 (86.7%)    26 of 30 (86.7%)
mutants, control logic       16 of 20 (80%)      16 of 20 (80%)
survivors                    8                   8
===========================  ==================  ==================

6. ECO top
==========

The ECO top (``signoff/kvp_top_eco.toml``) draws its mutants from the patched
RTL in ``build/eco/rtl``. The draw follows each expression's own text, so it
is the base's draw except in ``kvp_quant_round``. The base's mutant 9, a
stuck bit of the rounding add in ``u_slice_0``, is not drawn, the base's
mutants 10 to 12 are the ECO's 9 to 11, and the ECO's mutant 12 lies in the
sticky mask that the patch adds. Every other number names the same mutant in
both draws.

6.1 Survivors
-------------

The ECO top's whole sign-off run, on the tie cases as they stood before
commit 5128c02, failed the mutants check with 25 of 30 caught over all
modules (83.3%, bar 85%) and 16 of 20 in control logic (80%, bar 70%). Nine
mutants survived. The table gives each one with the base's number for the
same place, change and instance, and the reason.

======  ==========  ======  ==========================================  ==========================================
Number  Draw        Base    Change                                      Reason
======  ==========  ======  ==========================================  ==========================================
3       all         3       ``u_reduce.g_elem[3].nonzero[64]`` stuck    as the base's 3
                            at 0 in the leading-zero tree
10      all         11      ``read_pending`` of ``u_slice_6`` weight    as the base's 11
                            buffer half 1 stuck at 1
12      all         none    ``u_slice_6.u_quant_round.shift[0]`` stuck  no tie case reached it before commit
                            at 0 in the sticky mask                     5128c02 (section 6.2)
15, 91  all,        15, 91  ``accumulate`` without its ``~sum_last``    as the base's 15 and 91
        control             term in ``u_slice_7`` and ``u_slice_3``
                            ``u_upsum``
29      all         29      ``read_half[0]`` of ``u_slice_0`` set by    as the base's 29
                            every weight-buffer read
95      control     95      ``access_seen`` inverted in                 as the base's 95
                            ``u_csr.commit``
101     control     101     ``lookup_back`` of ``u_sched`` set through  as the base's 101
                            the whole first set
109     control     109     ``read_pending`` of ``u_slice_4`` latent    as the base's 109
                            bank 1 set by writes too
======  ==========  ======  ==========================================  ==========================================

Eight of the nine are the base's survivors at the same places, with the same
changes, and the reasons of section 2 hold for the ECO revision, whose patch
touches none of that logic. Only mutant 12 is new.

6.2 Mutant 12
-------------

The half-to-even rounding takes a tie up only from an odd level, and a tie is
told apart by its sticky bit, ``|({magnitude, 1'b0} & ~(ones << shift))``.
With ``shift[0]`` stuck at 0, an odd scale e leaves bit e-2 of the magnitude
out of the mask. The element then changes only for a sum a quarter unit above
a tie (round bit set, bit e-2 the only bit below it) with an even kept level,
at an odd scale of 3 or more, and only in the columns of ``u_slice_6``
(latent columns 384 to 447).

No tie case had that form in any slice. The near-tie sums lie one step from
a tie, and at scales of 3 or more the cut mask still covers their bit 0.
``u_slice_6`` saw scales 6, 11, 12 and 14 in tokens 0 to 2 and zero blocks in
tokens 3 and 4.

Commit 5128c02 adds a block of quarter cases at every scale from 3 to 20.
Each holds the eight even levels among the tie fractions with both signs (at
scale 20 only the five below 64, under the bound of 2^26). The blocks are
laid out by slice, so that every slice sees ties at odd and even scales,
quarter cases at an odd and an even scale, and a scale of 16 or more. The
table gives the scales of each slice's quarter cases.

=====  ====================================  ===================
Slice  Token 3 (local blocks 0 and 1)        Token 4
=====  ====================================  ===================
0      3 and 4                               none
1      5 and 6                               none
2      7 and 8                               none
3      9 and 10                              none
4      11 and 12                             none
5      13 and 14                             17 and 18
6      15 and 16                             none
7      none                                  19 and 20
=====  ====================================  ===================

Every earlier tie block is kept unchanged, and the test keeps its five tokens
and 640 result beats. Both roundings take a quarter case up, so the
revisions still differ on 546 of 2,560 elements (``TIES_DIFFER``).

The drawn mutant sits on one of the four shift cells that Yosys makes of the
loop over a tile's columns. Its run failed on four of the sixteen quarter
cases at scale 15 in ``u_slice_6``::

    4 of 2560 result elements differ from tests/cases/rounding_ties_results_half_even.hex
    640 result beats checked, 20 requests answered, 2 down groups, 9 errors

The same mutation made by hand in a scratch copy of the ECO RTL, on all four
columns of ``u_slice_6`` alone, passed ``rounding_ties`` on the earlier cases
and failed on the new ones with 16 of 2,560 elements. The copy was deleted.

6.3 Runs
--------

``signoff run --only bench,mutants`` ran on both tops with the tie cases of
commit 5128c02. Both passed the bench (15 of 15 items) and the mutants check
(26 of 30 over all modules, 86.7%, and 16 of 20 in control logic, 80%). The
ECO top caught mutant 12 with ``test=rounding_ties,rounding=even`` and kept
the other eight survivors. The base top's draw, verdicts and survivors are
those of sections 2 and 5. ``scripts/bench_run.sh`` ran ``rounding_ties`` on
both revisions and the ten other tests on the base, all of which passed, and
``make rounding-ties-fault`` passed with 546 elements each way.

The table compares the ECO top before and after the new cases.

=======================================  ==================  ==================
Figure                                   Before              After
=======================================  ==================  ==================
bench items                              15 of 15            15 of 15
mutants, all modules                     25 of 30 (83.3%)    26 of 30 (86.7%)
mutants, control logic                   16 of 20 (80%)      16 of 20 (80%)
survivors                                9                   8
tie blocks holding sums                  57 of 80            75 of 80
elements that differ between roundings   546 of 2,560        546 of 2,560
mutant 12 by hand, ``rounding_ties``     BENCH PASS          BENCH FAIL
=======================================  ==================  ==================

The whole sign-off of either top was not run again, and neither was
``make ci``. The other ten tests ran on the ECO revision only inside the bench
check. That the layout also reaches a stuck-at-0 or stuck-at-1 on every other
bit of each slice's mask shift was checked only by a throw-away Python model
of the mask over the generated sums, not by simulation.

7. Open points
==============

The survivors are recorded here and not as open items. signoff accepts a
single list of open items and refuses a ``tb/pending`` beside
``signoff/pending``, and the mutants check passes, so a row under its key would
be stale.

The bench's reference model still clears a STATUS bit for good at the
response of a clearing write. A test that clears a bit inside the window of
the Interface, section 6.1, would need the model to accept the bit as set or
clear there. No current test does so.
