R025: merged register copies and nearer copies in the ECO stages
=================================================================

Run 44 builds the base top with the slot clock gates of ``94be36b`` and both
revisions on it, in run 39's clone and build folder, at 8 threads. It began
on ``feb7957`` as ``RECORD=1 make -k -j2 signoff NUM_THREADS=8``, which
built and signed off the base. That make was stopped, with the base top's
sign-off left running, when revision 1's top had reached its flops stage
with the cone copy of ``feb7957``. The rest ran in the same folder: ``make
-k -j2 rev1-leery_dla-gds``, then ``make -k -j2 rev2-leery_dla-gds``, and
each remaining part of ``tests/run_signoff.sh`` by hand with ``RECORD=1``.
Revision 1's cone copy was first run from a draft of ``e5159da``; make ran
it again with ``e5159da`` itself, and its placement stage with ``fc8a155``,
before revision 2, and both gave byte-identical databases at both levels,
so no later stage of revision 1 ran again. The base's and revision 1 lane's
sign-offs ran on ``feb7957``, revision 1's top on ``c80e0b9`` and revision
2's on ``f716e1e``. The revisions' top configurations took their frozen
lists at ``c80e0b9``; the others are the same in all three commits.

The base in run 44
------------------

The lane's repair stage after routing ran again for the changed stage
script and gave the same 1,997 swaps, so nothing after it was built again.
The top's repair stage made the eight slot gates SLVT::

  SUMMARY leery_dla eco: setup WNS 38 ps (SS), hold WNS 7 ps (FF), 0 slew violations, 37 cells swapped, 44 SLVT, 85 s
  SIGNOFF PASS leery_dla: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  clock_tree: insertion 539.7 ps, skew 90.8 ps, top share 288.6 ps, lane share 246.5 ps, PASS

Setup reads +38.5 / +136.0 / +176.5 ps at SS / TT / FF and hold +27.9 /
+15.3 / +6.5 ps; IR drop is 1.62% (VDD) and 1.91% (VSS); DRC and LVS are
clean. Flat timing passed in both modes at SS and FF (func SS setup +12.2
ps and hold +16.9 ps, the lane's own paths; hold +6.5 ps at FF), and scan
shift, four-state, SLVT and floorplan passed. These equal trial 43c's, now
built by make. The lane is SIGNOFF PASS with 28 checks and its own checks
pass.

Revision 1: merged copies of the reset registers
------------------------------------------------

Run 43's revision 1 top failed ``equiv`` on 5,780 registers (R024). The
top has five equal registers on the core reset, ``core_rst_n_q`` and
``column_rst_n[0]`` to ``[3]``, all loading ``core_rst_n_sync``, and
synthesis merges one of them into ``core_rst_n_q`` in each netlist. Traced
from each lane's ``core_rst_n`` through its buffers and inverters:

============= ====================== ====================== ======================
lanes         base synthesis         revision 1 synthesis   revision 2 synthesis
============= ====================== ====================== ======================
0 and 4       ``column_rst_n[0]``    ``column_rst_n[0]``    ``core_rst_n_q``
1 and 5       ``core_rst_n_q``       ``column_rst_n[1]``    ``column_rst_n[1]``
2 and 6       ``column_rst_n[2]``    ``column_rst_n[2]``    ``column_rst_n[2]``
3 and 7       ``column_rst_n[3]``    ``core_rst_n_q``       ``column_rst_n[3]``
============= ====================== ====================== ======================

The cone copy gave all registers of one next state and clock one source, so
it kept the base's ``column_rst_n[3]`` and its wiring, and its own proof
passed. Sign-off matches registers by name, and with the lanes' inputs
proved equal its pairing of the unmatched registers left the 5,780
registers reset through ``core_rst_n_q`` different. Revision 2 has the same
kind of difference in run 43 and passed, which we cannot explain from
outside the check; we made the layout match the revision's synthesis by
name and wiring instead.

Since ``e5159da`` the cone copy removes a copy that the revision lacks and
adds one that the revision keeps as a new flop, where the class of equal
registers keeps one register under its name in both netlists; a class with
none kept in both (a register named afresh) is still paired by name.
Renaming ``column_rst_n[3]`` in place was tried first on trial 43c's base,
and the placement estimate read -272 ps at ``u_lane5/core_rst_n``: the
renamed flop fed lanes 1 and 5 over 300 um, on a net that placement repair
may not buffer because it reaches the lanes. As a new flop beside lanes 1
and 5 it read -58 ps, at ``u_ingress.u_beat_gate.u_icg/ENA``: lanes 3 and 7
had moved onto the net of ``core_rst_n_q``'s first inverter, an INVx1 that
then drove 32.8 fF at 523 ps of slew. The cone copy's nearest-copy step now
takes moved start pins too, from the pin's own place, and lanes 3 and 7 read
a BUFx2 of that tree 86 um away; the estimate then read -21 ps, as run 43's
revision 1 had (the input budget of ``m_axis_tready``, which routing
recovers). The lanes' reset inputs read +165 to +178 ps.

======================== ===================== ===================== =====================
revision 1, top          run 43                renamed in place      run 44
                                               (trial)
======================== ===================== ===================== =====================
cells added / removed    3 / 0                 3 / 0                 5 / 2 (cone copy)
estimate WNS (SS)        -21 ps                -272 ps               -21 ps
routed WNS SS / FF hold  +39 / +6 ps                                 +39 / +6 ps
``equiv``                FAIL, 5,780 registers                       pass
======================== ===================== ===================== =====================

Run 44's revision 1 lane gave the same cone copy and databases as run 43's,
and is SIGNOFF PASS with 29 checks, its own checks passing. The top::

  SUMMARY leery_dla cones: 16 endpoints changed, 5 cells added, 2 removed, 3 spares used, 9990 endpoints proved, 82 s
  SUMMARY leery_dla eco_route: 34 nets routed again (33 touched by the ECO, 1 for unreachable pins, 0 after router violations), 0 router violations, 0 antenna violations, 2811 s
  SUMMARY leery_dla final: setup WNS 39 ps (SS), hold WNS 6 ps (FF), extracted, 489 s
  SUMMARY leery_dla eco_compare: 6 cells added, 2 removed, 0 resized, 0 moved of 32971, 146 nets rerouted or new, 23 s

Its frozen list names ``column_rst_n[1]`` as added and ``column_rst_n[3]``
with its output inverter ``_25822_`` as removed. The first sign-off of
revision 1's top was stopped after 20 minutes: ``equiv`` had passed every
item and failed only because the pending row for it still stood::

  FAIL  equiv        6 of 7 items passed, 94 s
          fail pending/*: nothing fails under the pending row leery_dla_rev1:equiv: remove the row

The row, the clock-tree row and revision 2's frozen row were taken off
(``c80e0b9``), and the sign-off was started again.

Revision 2: loads read across lane 0
------------------------------------

Run 43's revision 2 left four pins over the slew limit at SS, all on nets
from the south channel to new cells in the spine::

  slew/func/SS: 4 pins over; worst wire21513/A 0.8063 ns (at most 0.32), rev2_eco_cell_191/A2 0.537 ns

They were traced on a copy of run 43's databases. Each new cell (AO21s,
an OR4 and an inverter of the read-data and decode logic) read an AHB
input (``ahb_hwdata[1]``, ``[10]``, ``[12]`` and ``ahb_hwrite``) from its
buffer in the south channel, 141 to 203 um away. Lane 0 blocks metal 1 to 6
over its whole area, so the placement estimate took each wire straight over
the lane (158 to 185 ps of slew) while the router went round it through a
channel, 266 to 301 um, and sign-off read 367 to 806 ps. Repair could not
mend them: its buffers land on the lane and are legalised to its ends. Each
signal already reached the spine on the crossing repeaters of its buffer
tree, 4 to 13 um from the new cell. For three of the cells the cone copy's
nearest-copy step had skipped the pin, because every other input was new
and gave it no place; the fourth came from an endpoint copied whole after
that step.

Since ``fc8a155`` the placement stage, once the new cells are legalised,
moves a new cell's input whose start net has no start pin within 30 um onto
the copy in that net's buffer tree whose start pins stand nearest. On run
43's cone copy it moved 10 loads, and a fresh global route there read no ECO
pin over 320 ps, where run 43's placement read six. On revision 1's lane
and top it moves nothing, and their placement databases came out
byte-identical.

Run 44's revision 2, on run 44's revision 1 top::

  SUMMARY leery_dla cones: 70 endpoints changed, 175 cells added, 12 removed, 9 spares used, 10039 endpoints proved, 411 s
  SUMMARY leery_dla eco_place: 204 new cells placed (20 from repair), 0 of 32963 start cells moved, setup WNS -21 ps before repair and -21 ps after on the placement estimate (SS), 79 s
  SUMMARY leery_dla eco_flops: 50 new flops clocked and stitched, 4 hold cells, 7910 scan flops on 20 chains, 81 s
  SUMMARY leery_dla eco_route: 387 nets routed again (387 touched by the ECO, 0 for unreachable pins, 0 after router violations), 0 router violations, 0 antenna violations, 3084 s
  SUMMARY leery_dla final: setup WNS 15 ps (SS), hold WNS 6 ps (FF), extracted, 435 s
  SUMMARY leery_dla eco_compare: 208 cells added, 12 removed, 0 resized, 0 moved of 32975, 565 nets rerouted or new, 20 s

The cone copy removes ``column_rst_n[0]`` with its inverter ``_15647_`` and
adds ``column_rst_n[3]`` beside lanes 3 and 7, as the revision's synthesis
keeps it; lanes 0 and 4 read ``core_rst_n_q``'s tree. The placement stage
moved ten loads to nearer copies (``rev2_eco_cell_157``, ``168`` and
``192`` among them, the cells behind three of run 43's four pins) and put
nine load drivers on start nets, where run 43 put eleven. With the flow's
extraction the final database has no pin over the slew limit at SS; the
worst is the base's ``place9193/A`` at 319.66 ps. Setup at SS is 24 ps
below run 43's revision 2 (+38.7 ps).

Sign-off of the revisions
-------------------------

Revision 1's top, started again on ``c80e0b9``::

  SIGNOFF PASS leery_dla_rev1: 30 passed; not applicable: antenna, rebuilt, faults, record
  clock_tree: insertion 540.0 ps, skew 91.2 ps, top share 288.6 ps, lane share 246.3 ps, PASS

Setup reads +38.8 / +136.3 / +176.3 ps at SS / TT / FF and hold +27.9 /
+15.3 / +6.2 ps; ``frozen`` and ``goals`` pass (6 cells added, 2 removed, 0
of 32,971 moved). Scan shift, four-state, SLVT and flat timing pass (func
SS setup +12.2 ps and hold +16.9 ps; FF hold +6.2 ps).

Revision 2's top, on ``f716e1e``, with its slew row taken off the pending
list::

  PASS  electrical   13 of 13 items passed, 1230 s
  OPEN  goals        3 of 4 items passed, 0 s
          fail cells_added: 208 (at most 150) [open: ...]
  SIGNOFF OPEN leery_dla_rev2 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

``equiv`` and ``frozen`` pass. Setup reads +14.9 ps at SS, on
``core_rst_n_q`` to ``u_lane0/core_rst_n``: lanes 0 and 4 now take their
reset from that register's tree where run 43 kept their own column
register. Hold is +6.5 ps at FF, IR drop 1.91% (VSS), DRC 0 and LVS pass.
Scan shift, four-state and SLVT pass, and the clock-tree check reads
540.1 ps and 91.1 ps. Flat timing fails in func mode at SS::

  FAIL  flat_timing func SS: setup WNS -15.1 ps TNS -95.2 ps, hold WNS 16.9 ps TNS 0.0 ps, FAIL (306 s)

The three failing endpoints are ``rd_data[124]`` and ``[125]`` in lane 0
and ``rd_data[124]`` in lane 4, from ``core_rst_n_q``. The cone copy moved
lanes 0 and 4's reset inputs to the nearest copy of that register's tree,
``place10709``, at the end of six buffers from its inverter (the chain that
fed lanes 1 and 5 in the base), and the reset reaches the lane pin at
1,104.9 ps. Inside the lane it fans out through a BUFx3 to 32 loads and an
AND2 that drives 26.4 fF at 180 ps of slew. The lane's timing view gives
that pin +14.9 ps; through the lane's netlist the path misses by 15.1 ps.
Run 43's revision 2 kept lanes 0 and 4 on their own column register; its
flat timing was not run. The nearest copy is chosen by distance alone; a
choice by arrival time, or a new copy of the register beside those lanes,
would be the next step, and neither was built.

========================= ===================== =====================
revision 2, top           run 43                run 44
========================= ===================== =====================
sign-off                  FAIL, 27 passed       OPEN, 29 passed
slew pins over at SS      4 (worst 806 ps)      0 (worst 319.7 ps)
cells added / removed     211 / 10              208 / 12
setup SS / hold FF        +38.7 / +6.6 ps       +14.9 / +6.5 ps
``frozen``                FAIL (stale list)     pass
flat timing func SS       not run               FAIL, -15.1 ps
========================= ===================== =====================

What was not done
-----------------

- Run 44 is not one make: its first make was stopped during revision 1's
  ECO, and the revisions and every sign-off part after the base top's were
  started by hand in the same folder, on three commits.
- Both fixes were tried on run 43's databases on the placement estimate
  (and the placement fix on a fresh global route) before run 44; run 44's
  builds are their first routed and signed-off results.
- The cone copy's test cases cover the removal and addition of merged
  copies (``merged_kept``) and a plain rename (``merged_copy``); no case
  covers a moved start pin's nearest copy or the placement stage's nearest
  copy, which rest on run 44's builds.
- Synthesis still merges the reset registers differently in each revision;
  keeping every copy would end this at its cause, but changes the base's
  netlist, and was not done.
- Revision 2's cell count stays over its goal (208 against 150), and its
  flat timing misses setup by 15.1 ps at SS on the moved lane resets.
- ``make handoff`` ran on run 44's databases in the same folder; ``signoff
  run --release`` was not run on them.
