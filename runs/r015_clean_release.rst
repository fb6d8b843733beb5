R015: the spine's column registers, a stray clock sink, and a run from a clean checkout
======================================================================================

Run 26's flat timing and clock script found two faults in the top that its
own ``signoff`` run does not see (R014), and its setup miss on
``m_axis_tready`` had a cause in placement. This record covers the fixes,
their trials to the tree stage (runs 27a and 27b), and run 28, the first
``make -j2 signoff`` in which both levels were built from an empty build
folder.

The column registers
--------------------

The RTL keeps one set of spine registers per lane column (command, write
address and tile, read address and tile, their valid flags and the lane
reset), so that each copy drives the two lanes of its column. Their data
are equal, and synthesis merged them: the arrays' equal words in the
memory passes, the packed flags in the width reduction after the flop
merge. In run 26 one flop (``column_cmd_valid[0]`` at x = 126 um) drove all
eight lanes, and flat timing read -100.1 ps at SS to lane 3.

``02e3aca`` names these registers in the top's synthesis settings
(``keep_registers``). The synthesis script maps their arrays to flops
before any optimisation, splits them to one cell a bit and marks them keep,
which the merge leaves alone; a name that matches no flop stops synthesis.
The top netlist went from 7,702 to 7,858 flops, 52 a column, and every lane
instance now takes its own column's ``column_*[c]`` nets. The lane's netlist
came out byte for byte as before.

The stray clock sink
--------------------

In run 26 the tree builder's clustering left ``column_last_en_high[1]`` 84 um
east of its leaf buffer, whose eight other loads stood within 14 um. It set
the flat insertion (651.7 ps) and skew (151.5 ps) and missed clock-pin slew
at TT (83.1 ps against 60). A scan of run 26's tree-stage database found it
the only register more than 30 um from its leaf buffer. ``3bec74f`` moves
any register more than 40 um (``stray_reach``) from its leaf buffer to the
nearest leaf buffer of the same tap, whose names the tree builder ends with
the tap's net, so the sink keeps its depth in the same tree.

The packet tracking by the egress pin
-------------------------------------

Run 26's worst setup path ran from ``m_axis_tready`` at the east edge to
``egress_hold`` at x = 127 um, beside the crossing logic: 420 ps, most of it
repeated wire. ``m_axis_tready`` fans out to the whole output stage, so the
port-zone rule, which takes ports with at most eight registers and gates
on their path, leaves it out. ``3bec74f`` adds ``egress_hold`` and
``u_egress.packet_open`` to the egress zone by name.

Trials to the tree stage
------------------------

Both trials ran on a scratch copy with run 22's lane views.

====== ============================================ ============ ========== ============
run    change                                       placement    tree setup tree hold
====== ============================================ ============ ========== ============
26     (for comparison)                             -6 ps        -68 ps     +4 ps (FF)
27a    column registers kept, stray sinks, zone     +7 ps        -92 ps     -7 ps (FF)
27b    27a and the flow's core reset bound          -0 ps        -34 ps     -7 ps (FF)
====== ============================================ ============ ========== ============

In 27a the worst paths ran from ``core_rst_n`` to the column reset
registers (-91.6 ps to ``column_rst_n[3]``) and to ``core_rst_n_q``
(-76.5 ps). The flow's constraints bounded every path from ``core_rst_n``
by one core period, counted from the reference register's clock arrival,
and with ``scan_mode`` free that covers the test bypass of the reset
synchroniser as well, which now reaches registers up to 500 um from the
pin. The sign-off modes time that bypass only in shift mode, at 10 ns.
``d1a5280`` keeps one core period from the pin to the synchroniser's first
flop, which is its only load in functional mode, and gives the bypass four
core cycles, as the flow's constraints give the scan ports. In 27b the
tree stage's stray-sink pass moved one register (50.1 um from its leaf),
the reset paths met, and the worst paths were ``m_axis_tready`` to the
output registers' data inputs, -33.8 ps at SS (504 endpoints before
routing). The stream inputs' hold at FF read -7.4 ps after the stage's last
legalisation, against +10 ps at the end of its hold repair.

The top's registers matched the lanes' mean arrival more closely than in
run 26 at the tree stage::

  run 26   top share: lane clock pins at 309.8 ps (SS), lane registers at 541.7 ps, top registers at 552.9 ps
  run 27b  top share: lane clock pins at 309.7 ps (SS), lane registers at 541.6 ps, top registers at 536.6 ps

Run 28 from a clean checkout
----------------------------

Run 28 is ``make -j2 signoff`` in a new clone with an empty build folder.
Its lane part ran on ``f6bc5a5``, the commit that was current when it
started. Once the lane's sign-off part had finished, the clone was moved to
``0d0b4c5``, which changes no lane input but the synthesis script, whose
new step acts only at the top, and the port-zone script, whose new step
reads a setting that only the top has, and ``make -j2 signoff`` ran again in
the same folder. Make ran the lane's synthesis and global placement again,
which came out byte for byte as before, so no later lane stage ran, and
then the lane's sign-off part, the whole top and the rest.

The lane came out as run 22's: its final netlist, DEF, repair swaps, LEF
and Liberty views are byte for byte the same, and so are its sign-off
figures. The top came out byte for byte as run 27b up to the tree stage.

Global routing
--------------

The top's global routing ended without overflow, but its timing fell far
behind run 26's::

  run 26  SUMMARY leery_dla global_route: setup WNS -118 ps (SS), hold WNS 9 ps (FF), 44040 instances, 800 s
  run 28  SUMMARY leery_dla global_route: setup WNS -632 ps (SS), hold WNS 5 ps (FF), 45289 instances, 1033 s

Before its repair the stage read -1,262 ps (run 26: -118 ps), and the
total wire length rose from 712,931 to 762,623 um. The worst path, from
``ingress_wr_data[422]`` to ``column_wr_data[3][38]``, loses 974 ps in one
buffer stage. That buffer's input net runs from a repeater at (7.1, 142.6)
um, in the strip between the die's west edge and lane 0 below the ingress
zone, to the next repeater at (78.5, 149.6) um on the spine: its guides run
on M2 and M3 south down the strip to y = 11.4 um, east under lane 0's south
edge, north up the channel between lanes 0 and 1, and west along the
spine, about 420 um for a 78 um span.

Probes on run 28's tree-stage database, each a global route alone on four
threads:

=============================================== ========= ============
global route                                    setup WNS overflow
=============================================== ========= ============
the flow's (50 congestion iterations)           -1,262 ps 0
the same with 10% of nets taken as critical     -1,262 ps 0
no congestion iterations, congestion allowed    -99 ps    22,792 edges
run 26's database, no iterations, allowed       -94 ps    46,279 edges
=============================================== ========= ============

So the first route times about as run 26's did, and the detours come from
the congestion iterations that clear its overflow. The first route's
overflow lies mostly on M3 and M2 over lane 0's outline (x = 25 to 100 um,
y = 25 to 150 um). Run 26's first route had twice as much and still
finished at -118 ps, so the amount of overflow alone does not decide which
nets are detoured. 773 cells stand in the west strip under the spine,
against 522 in run 26; the ingress zone, which keeps all other cells out,
pushes the buffers and hold cells of its inputs there, and nine nets run
more than 50 um below their lowest pin, against one in run 26. Neither was
changed in this pass: a fix needs trials from placement on, which did not
fit beside run 28.

Detailed routing and the rest
-----------------------------

Detailed routing ended without violations, and on extracted wires the
repair stage's swaps took setup from -281.3 ps to -48.3 ps::

  SUMMARY leery_dla detail_route: 0 router violations, 2226 s
  SUMMARY leery_dla eco: setup WNS -48 ps (SS), hold WNS 6 ps (FF), 23 slew violations, 2291 cells swapped, 1977 SLVT, 131 s
  SUMMARY leery_dla final: setup WNS -48 ps (SS), hold WNS 6 ps (FF), extracted, 294 s

The top's first ``signoff`` run read FAIL on its VSS drop, which had no
pending row, and the pending file still held run 26's figures. With the
rows brought up to date (``921ba31``) the top's part ran again::

  SIGNOFF OPEN dla_lane (not signed off): 25 passed; open: electrical, record;
    not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF OPEN leery_dla (not signed off): 23 passed; open: ir, slack, clocks, electrical, levels, record;
    not applicable: lock, frozen, antenna, rebuilt, faults
  fail setup/func/SS: -0.055453 ns (at least 0), s_axis_tdata[195] to ingress_wr_data[195]$_DFF_P_/D; 49 of 17138 endpoints miss
  fail slew/func/SS: 23 pins over; worst wire14041/A 1.433 ns (at most 0.32), place10472/A 1.166 ns (at most 0.32)
  fail slew/func/TT: 132.11 ps (at most 60), ahb_hreadyout$_SDFF_PN1_/CLK; 28 of 7858 pins over
  fail drop/VSS: 2.6807 % (at most 2.5), 18.8 mV at clkbuf_leaf_53_clock_east_register_tap_out (599.238, 188.46)

The clone has no lock folder beside it, so ``signoff`` reported its lock
check as not applicable there; the check passes in the working checkout.

The project's checks, from the summary of ``tests/run_signoff.sh``::

  PASS  scan_shift_lane, four_state_lane, slvt_lane, scan_shift_top, four_state_top, slvt_top
  FAIL  flat_timing func SS: setup WNS -38.1 ps TNS -98.1 ps, hold WNS 14.7 ps TNS 0.0 ps
  PASS  flat_timing func FF: setup WNS 49.1 ps TNS 0.0 ps, hold WNS 5.7 ps TNS 0.0 ps
  PASS  flat_timing shift SS: setup WNS 282.2 ps TNS 0.0 ps, hold WNS 14.7 ps TNS 0.0 ps
  PASS  flat_timing shift FF: setup WNS 631.2 ps TNS 0.0 ps, hold WNS 5.7 ps TNS 0.0 ps
  FAIL  clock_tree: insertion 585.4 ps, skew 78.3 ps, top share 320.9 ps, lane share 245.8 ps
  6 passed, 2 open (signoff command, misses on the pending list), 1 failed

========================== ================== ==================
figure                     run 26             run 28
========================== ================== ==================
top setup WNS, func SS     -24.2 ps (4 ends)  -55.5 ps (49 ends)
top hold WNS               -0.7 ps shift FF   +5.7 ps FF
top slew, pins over (SS)   15                 23
clock-pin slew at TT       83.1 ps, 1 pin     132.1 ps, 28 pins
IR drop VDD, VSS           2.19%, 2.41%       2.23%, 2.68%
port skew (core_clk)       35.5 ps            26.3 ps
flat setup WNS, func SS    -100.1 ps          -38.1 ps
flat hold WNS              -22.1 ps           +5.7 ps
flat insertion, skew       651.7, 151.5 ps    585.4, 78.3 ps
top share of insertion     314.5 ps           320.9 ps
top flops                  7,702              7,858
power                      305.4 mW           306.1 mW
========================== ================== ==================

The flat faults that R014 found are gone: the command paths to the lanes
pass, flat hold passes in both modes, and flat insertion and skew are
within their limits. The top's own sign-off lost ground on setup, slew,
clock-pin slew and the VSS drop. Its worst setup group and its worst slews
sit on nets that global routing detoured; the clock-pin slew comes from a
``fabric_clk`` leaf buffer in the channel between lanes 0 and 1 at
(149.5, 50.5) um whose ten registers spread along the strip south of lane 0
to x = 87 um. The top's share of the insertion is set by the lane clock
pins, reached 33 to 37 ps after their H-tree column buffers. None of these
was changed in this pass; the global-routing detours come first, since
they touch three of the misses.
