====================
Top port path model
====================

1. Model
========

No top has been built on the revised floorplan yet, so its port paths were
timed on a model of one path of each kind. ``runs/port_paths/model.py`` writes
the netlist and a SPEF of its wires, and ``runs/port_paths/timing.tcl`` times
them in OpenSTA with the kit's Liberty of one corner and the top's settings for
these ports: 889 ps, 27 and 8 ps of uncertainty, 5% derates, the
``BUFx4_ASAP7_75t_R`` driver, the 5 fF load and the input and output budgets.
The table gives the paths.

==============================  ==================================================================
Path                            Cells and wires
==============================  ==================================================================
``wt_tdata``, ``act_data``      driver, 114 um of M7, ``BUFx4`` port buffer, 20 um, ``SDFHx1``
``wt_tvalid``, ``act_valid``    the same, then ``AND3x1`` with a ready register and a reset
                                register into the valid register
``res_ready``                   the same, then ``OR2x2`` with the ``res_valid`` register into the
                                enable of an ``ICGx5``, whose clock drives one ``BUFx12f`` and
                                seven ``BUFx8`` leaves over 200 um of M6 and 129 ``SDFHx1``
``res_data``                    ``SDFHx1``, ``INVx2``, ``BUFx4`` port buffer, 114 um of M7, 5 fF
==============================  ==================================================================

The cells are the LVT cells that the flow uses. Every wire takes the RC per um
of the platform's ``setRC.tcl`` (M7 and M6, the signal and clock averages
elsewhere) in segments of 5 um. The registers' clock arrives at 0 ps with a
slew of 40 ps, which stands for a leaf of the tree at the register mean, and
only the result gate's own registers lie behind a tree. The commands were::

    python3 runs/port_paths/model.py build/port_paths
    python3 runs/port_paths/model.py build/port_paths_lumped --lumped
    CORNER=SS MODEL_DIR=build/port_paths sta -no_init -exit runs/port_paths/timing.tcl
    CORNER=FF MODEL_DIR=build/port_paths sta -no_init -exit runs/port_paths/timing.tcl

and the same with ``NOMINAL=1`` for the delays without derates. The lumped
model puts each M7 wire's capacitance on one node without resistance, which
gives the drivers' delays into the wire for the arithmetic of the
Specification, section 10.3.

2. Results
==========

The table gives the slacks with the derates, each register at 0 ps (ps).

==========================  ================  ================
Path                        Setup, SS         Hold, FF
==========================  ================  ================
``wt_tdata``                259.8             31.5
``act_data``                392.8             31.5
``wt_tvalid``               225.1             42.2
``act_valid``               358.1             42.2
``res_ready``, gate enable  335.6             62.2
``res_data``                311.9             65.8
==========================  ================  ================

The result gate's registers are clocked 153.2 ps after its clock pin at SS
(145.9 ps without derates) and 99.6 ps at FF. Against registers at the mean,
the gate's setup slack is therefore 335.6 - 153.2 = 182.4 ps.

The stage delays at SS without derates were as follows: the driver into the
lumped 17.3 fF 31.7 ps; the port buffer at the wire's 85 ps slew 46.8 to
46.9 ps and the wire to the register 1.7 ps; ``AND3x1`` 34.9 ps and
``OR2x2`` 27.8 ps with their input wires; ``SDFHx1`` setup 21.0 to 21.1 ps
and clock to ``QN`` 64.6 ps; ``ICGx5`` enable setup 51.0 ps; ``INVx2``
12.5 ps and the output port buffer into the lumped 21.8 fF 56.1 ps.

The shortest input path at FF::

    Cap   Slew  Delay   Time   Description
                  0.0    0.0 v input external delay
   17.2   31.7   18.6   18.6 v wt_tdata (in)
    4.0   12.2   25.0   43.7 v wt_buffer/Y (BUFx4_ASAP7_75t_L)
          13.1    1.6   45.3 v wt_data_reg/D (SDFHx1_ASAP7_75t_L)
                  8.0    8.0   clock uncertainty
                  5.8   13.8   library hold time
                        31.5   slack (MET)

3. Not modelled
===============

The model has no placement, so the wires are straight and of the lengths
given. It has no clock tree but the result gate's, so the 5% derates on the
top's whole clock latency, which an input or output delay with a reference
pin takes, are left to the Specification, which takes them from the routed
top. The ready outputs (``wt_tready`` with its 10 fF, ``act_ready``,
``req_ready``), ``res_last``, ``res_valid`` and the other registers that
``res_ready`` reaches were not modelled, nor the TT corner or coupling.
