R002: the lane placed at 1 GHz
==============================

The first placement of the lane, with the lane RTL at ``MUL_BITS`` = 16 and
Yosys's stock mapping, missed by 216 ps at SS. The worst paths ran through
the Booth array's result and the divider's wide adds, which the stock ABC
script had mapped as near-ripple chains:

.. code-block:: text

    booth_result[66]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   1149.6 arrival
                                                      933.3 required
                                                     -216.2 slack (VIOLATED)

Two changes closed it. Synthesis now maps adders to Kogge-Stone carry trees
in Yosys's fine stage, leaves out the kit's full-adder map, and runs ABC for
delay (``&st; &dch; &nf``, then sizing) with an 800 ps target on LVT and RVT
cells. Placement is timing-driven, holds the port registers in a 4.3 um band
along the north edge, buffers every port, and runs ``repair_design`` and
``repair_timing -setup`` before detailed placement. The lane was then
re-synthesised at ``MUL_BITS`` = 8 (see R001) and its outline recomputed.

=================================== =============== ===============
figure (SS, placement parasitics)   first placement ``MUL_BITS`` = 8
=================================== =============== ===============
WNS                                 -216 ps         -2 ps
TNS                                 not kept        -3 ps
standard cells (taps excluded)      not kept        42,191
utilisation of the placeable core   not kept        49.3%
die                                 not kept        135.6 x 135.5 um
SLVT share                          0%              0%
=================================== =============== ===============

The remaining worst path runs from the divider's final-correction step
register through a 128-bit carry to ``srt_result``, 2.4 ps short. The
figures use ideal clocks, so they leave out the clock tree's skew. Hold, the
FF corner and routability were not looked at in this run.
