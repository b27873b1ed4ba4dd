=====================================
Slice clock tree and global route
=====================================

1. Runs
=======

The slice was taken from its placed database through the clock tree
(``flow/kvp_slice/cts.tcl``) and global route
(``flow/kvp_slice/route.tcl``). Runs 1 to 3 used a copy of the placed
database; runs 4 to 6 were ``make slice-groute`` on 8 threads, run 6 with
the scripts as committed. Setup is at SS and hold at FF with the tree
propagated, after the SDC was read again with ``clock_tree_built`` set.
Detailed routing was not run.

2. Macro clock gates
====================

In run 1 the tree met the slew limit nowhere near the macros::

    worst clock pin slew   291.6 ps  u_accum/u_bank_1/u_macro/rclk

Each macro clock pin loads 25 fF, which the ICGx1 in its wrapper drove
with about 388 ps of slew, and the tree builder padded the whole register
tree with four delay buffers to match that slow branch. The nine macro
gates are now resized to ICGx5 in the clock-tree stage. Latency at SS
fell from 354 to 271 ps and setup gained 9 ps.

Run 3 clocked the macros about 50 ps early to save the hold buffer that
each macro input needs at FF (finding R9 of the design review). The
macros landed between 41 ps late and 28 ps early and the register spread
doubled, so the macros stay balanced with the register tree, at a cost
of about 1,000 hold buffers.

3. Clock slew
=============

With the macro branches fixed, the misses moved to leaf-buffer inputs on
long last-level nets (31 pins over 60 ps at SS). Clusters of 30 sinks
cut the leaf buffers from 223 to 150 and the misses to 13, and
``repair_clock_nets -max_wire_length 50`` then brought every clock pin
under 60 ps at the clock-tree stage, for about 20 ps more register
spread. After global route 13 pins read up to 61.9 ps at SS; the
sign-off bar is 60 ps at the typical corner, which was measured only
once, on placement parasitics (40.4 ps).

4. Results
==========

The table gives each run's figures (WNS and TNS in ps).

===  ======================  ================  ===============  =============  ==========
Run  Change                  Setup WNS / TNS   Hold WNS / TNS   Latency SS/FF  Clock slew
===  ======================  ================  ===============  =============  ==========
1    stock, ICGx1 gates      -58.7 / -20,502   -26.1 / -34.7    354 / 189      291.6
2    ICGx5 gates             -49.8 / -14,825   -19.3 / -19.3    271 / 145      73.5
3    macros 50 ps early      -50.9 / -15,135   -15.3            263 / 139      129.8
4    run 2, global route     -55.4 / -18,204   -23.3 / -45.6    281 / 151      76.2
5    clusters of 30          -44.6 / -12,388   -23.9 / -334     271 / 145      71.2
6    clock net repeaters     -52.7 / -18,719   -29.4 / -61.2    302 / 161      61.9
===  ======================  ================  ===============  =============  ==========

Runs 4 and 6 are after global route, the others after the clock tree.
Both global routes have no overflow (run 6: 15.5% of the tracks used,
M2 37.5%). Port registers lie within 11 ps of the mean latency, inside
the 30 ps bar. Run 5's stage exited with status 1 after its last report
and no message, so it has no global route; the cause was not found.

5. Worst paths
==============

Every failing setup path starts at an input with the 650 ps broadcast
budget (``opd_ctl``, ``wgt_addr``, ``cmd_*``)::

    650.0  946.9 v input external delay   (reference latency 296.9)
          1148.8 ^ u_tile/operand_buffer[6][46]$_DFFE_PP_/D
    -52.7  slack (VIOLATED)

Register-to-register paths inside the slice pass (+7.8 ps worst in
run 1). The worst hold miss is ``rst_n`` into the slice's reset register
(-29.4 ps), whose window of 0 to 750 ps leaves too little setup slack
for a hold buffer once the derates apply.

Both call for an RTL change: a register at the slice pins for the
broadcast controls, fed a cycle earlier by the scheduler, and a reset
budget that leaves room for hold. Neither was made in these runs.
