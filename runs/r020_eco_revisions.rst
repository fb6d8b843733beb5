R020: the ECO revisions on run 34
=================================

Run 35 took both revisions through the ECO stages on the base databases of
run 34, at eight threads. Revision 1's lane and top were built and signed
off. Revision 2's top stopped in the ECO placement stage. Release 1.0 was
not run.

What changed in the ECO stages
------------------------------

The trials on run 33 (R019) left the top's revision 1 failing
``electrical`` on two reads of port nets and on the new flop's scan enable.
Each was traced and fixed in the stage that made it, and revision 2's first
tries brought three more faults to light.

============================== =============================================== ==================================
fault                          cause                                           fix
============================== =============================================== ==================================
new AND4 read three ports      the cone copy took the first database net of    a port's own net comes last
past their input buffers,      a function, here the port's pin                 (``d299d72``)
448 ps of slew
new flop's SE on the           the flop took the port net as its scan enable   SE of the flop that it is
``scan_en`` port net, 531 ps                                                   stitched ahead of (``d299d72``)
AND4 read ``ahb_haddr[2]``     the first non-port copy was the input buffer    a gate that would read from farther
from its input buffer 150 um   at the die's edge                               than 30 um takes the nearest copy
away, 409 ps of slew                                                           (``047d3f3``)
revision 2 rewired four        synthesis merged a different copy of            equal registers of the two
lanes' resets across the die,  ``column_rst_n``, and the name pairing matched  netlists share one source
-575 ps                        the wrong copies                                (``7fe5c52``)
revision 2's repair saw        new flops sat on the clock root until the       new flops go on their leaves ahead
-817 ps                        flops stage                                     of repair (``7fe5c52``)
============================== =============================================== ==================================

The first build of the top's revision 1 (on ``722b26d``) passed every check
but ``electrical``: one pin over the slew limit, the AND4's input A, at
409.1 ps at SS against 320 ps. That build was replaced by the one below.

Revision 1
----------

The lane ran on ``722b26d`` and the top on ``047d3f3``, with the lane's
views and GDS of ``722b26d``. A rerun of the lane's cone copy on
``047d3f3`` gave the same report line for line.

========================= ====================== ======================
figure                    lane                   top
========================= ====================== ======================
cells added               2 (NOR2, OA21)         5 (1 flop, AND4, AO221,
                                                 AND2, INV)
cells removed             1 (``_37410_``)        0
spares used               1 (XOR2)               6
cells resized             11 (flavour swaps)     1 (flavour swap)
cells moved               0 of 46,070            0 of 32,382
nets rerouted or new      44                     135
ECO route                 19 minutes             33 minutes, two tries
setup WNS func SS/TT/FF   +12.2/+117.7/+168.7 ps +18.7/+146.8/+191.4 ps
hold WNS SS/TT/FF         +18.0/+12.4/+9.5 ps    +24.3/+15.1/+6.6 ps
IR drop VDD, VSS          0.41%, 0.40%           2.38%, 2.04%
sign-off                  SIGNOFF PASS, 29       SIGNOFF PASS, 30
========================= ====================== ======================

Lane sign-off (``signoff run signoff/dla_lane_rev1.toml``)::

    PASS  slack        36 of 36 items passed, 140 s
    PASS  frozen       7 of 7 items passed, 201 s
    PASS  drc          3 of 3 items passed, 483 s
    PASS  ir           2 of 2 items passed, 506 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dla_lane_rev1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lane's project checks on its final netlist: scan shift through all 12
chains, the four-state run, SLVT (under 25%) and the kept rounding flops
all passed. The path through the new OA21 into ``round_tie_q`` has 194.7 ps
of setup slack at SS in the final stage's extracted timing, read in a
session of its own.

Top sign-off (``signoff run signoff/leery_dla_rev1.toml --record``)::

    PASS  frozen       7 of 7 items passed, 310 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed, 2328 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS leery_dla_rev1: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's project checks on its final netlist with revision 1's lane:

======================== ===========================================================
check                    result
======================== ===========================================================
scan shift               pass, every chain (489 s)
four-state after reset   pass (366 s)
SLVT                     26 of 32,319 logic cells (0.08%), 60 spares apart
flat timing, func SS     setup +12.2 ps, hold +16.9 ps
flat timing, func FF     setup +168.7 ps, hold +6.6 ps
flat timing, shift SS    setup +314.7 ps, hold +16.9 ps
flat timing, shift FF    setup +630.6 ps, hold +6.6 ps
clock tree               insertion 530.0 ps, skew 86.0 ps, top share 268.2 ps,
                         lane share 246.3 ps
======================== ===========================================================

Both tops' sign-off and the top's project checks ran by hand, not through
``make signoff``, which now stops at revision 2.

Revision 2
----------

On revision 1's top, revision 2's cone copy added 184 cells (49
flops), removed 12 and used 9 spares. Earlier trials on run 34's base top:

=============================================== ============
revision 2 RTL and settings                     cells added
=============================================== ============
as first written, 30 proposals                  233
kept read-data and load nets, 30 proposals      237
the same, 300 proposals                         207
AND-OR words on kept strobes, 300 proposals     197
the same, reference mapped without choices      189
=============================================== ============

Two ABC area scripts for the reference (``&nf -a`` and ``amap``) gave 232
and 240. The ECO placement stage, in a trial from the first build of
revision 1's top on ``5249362`` at six threads, then stopped::

    0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -545.405 | -18971.2 | -17258.9 | 85 | u_cdc.pending_lane_flags\[6\]$_DFF_P_/D
    [ERROR ODB-0370] Attempt to disconnect term A2 of dont_touch instance _19120_

The sources of ``pending_lane_flags`` are the eight lanes' status
registers along the spine, and the first rebuffering move reached a locked
start cell. Revision 2 was not routed or signed off. The ways to the goal
that were not tried are in *Leery-DLA ECO revisions*, section Results.

Hand-off views
--------------

``make handoff``'s rules built the base's and revision 1's views by hand
targets (GDS, netlists, SPEF per corner, SDC per mode written out whole,
the lane's LEF and Liberty). Revision 2 has none.
