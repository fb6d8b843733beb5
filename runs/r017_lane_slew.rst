R017: the lane's slew misses, sized and routed again after detailed routing
==========================================================================

The lane passed every sign-off check but slew since run 22: 62 pins over
the 320 ps limit at SS, 57 at TT and 71 at FF, worst 694 ps on
``_54591_/B``. The post-route stage only swaps threshold flavours, which
keeps every wire, and every driver left was SLVT already (R012). Wire, not
pin load, sets these nets: ``net8577`` carried 71 fF of wire against 2 fF of
pins over 364 um of routing.

The stages
----------

``1139f42`` adds two stages between detailed routing and the flavour swaps,
for a level whose settings ask for them (``resize_after_route``, set for
the lane alone):

- ``flow/6_3_resize.tcl`` extracts the routed database and picks the edits,
  which it writes to a list and not to a database, since extraction drops
  the detailed router's patches. A net over 290 ps at SS or FF first tries
  larger drives of its driver on the extracted wires and keeps the first
  that brings it to 250 ps without costing setup at SS. Otherwise it gets a
  buffer at each group of two or more far loads, and its driver an upsize
  to BUFx12f or a BUFx8 beside it.
- ``flow/6_3_reroute.tcl`` makes the edits in a fresh session that does not
  extract: it legalises with the unchanged cells locked, removes the wires
  of the touched nets only, and routes them again with an incremental
  global route and a detailed route.

The flavour-swap stage and the final stage then read the rerouted
database. ``0e047db`` widens the first stage's net list to nets within
30 ps of the limit, because sign-off's extraction read the worst pin of the
first version 0.4 ps under the limit.

Run 32l
-------

Run 32l ran the new stages on run 29's routed lane, in a copy of its build
folder, with the stages before them taken as built::

  59 nets: 52 cells resized, 40 buffers added, 315 loads moved, 186 nets rerouted
  resize 87 s, reroute 1270 s, eco 93 s, final 131 s

=============================== ======================== ========================
figure                          run 29                   run 32l
=============================== ======================== ========================
slew pins over, SS / TT / FF    62 / 57 / 71             0 / 0 / 0
worst slew, SS / TT / FF        694 ps at SS             288.5 / 274.3 / 284.0 ps
setup WNS, SS / TT / FF         +10.0 / +140.1 / +181.4  +10.3 / +140.3 / +181.3 ps
hold WNS, FF / SS               +9.2 / +15.8 ps          +9.1 / +15.7 ps
router violations               0                        0
SLVT logic cells                771                      667
=============================== ======================== ========================

The lane's two pending rows (slew, and the record that waited for a
passing run) came off the list, and sign-off ran once with ``--record``,
which wrote the lane's figures to ``runs/signoff.csv``, and once more
through ``tests/run_signoff.sh``, which compared them::

  SIGNOFF PASS dla_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    (record: 24 figures were written to runs/signoff.csv, not compared)
  SIGNOFF PASS dla_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  slew/func/SS 0 pins over; worst _47632_/A 0.2885 ns (at most 0.32)
  PASS  scan_shift_lane: 12 chains, longest 295 flops
  PASS  four_state_lane
  PASS  slvt_lane: slvt 2656 of 234354 cells, 1.1%

The lane is signed off on run 32l: setup +10.3 ps at SS, hold +9.1 ps at
FF, IR drop 0.40%, port skew 25.2 ps, clock-pin slew 39.5 ps, DRC 0, LVS
pass, power 36.9 mW.

What was not done or checked
----------------------------

- The new stages were not run in one ``make`` from an empty folder: run
  32l started from run 29's routed database, and no run has rebuilt the
  lane end to end on ``0e047db``.
- The resize stage reads SS and FF only; TT is left to the margin (274 ps).
- One hold buffer, ``hold11698``, was upsized to BUFx12f; the stage's setup
  guard sees the timing before the flavour swaps. Hold still passes.
- The reroute stage has no retry for pins that the router cannot reach
  (DRT-1231), which did not occur.
- The lane's timing views changed with it (its area and its arcs, the clock
  pin's mean arrival at SS by 0.1 ps); its abstract is unchanged. The top
  of runs 30 and 31 was built on run 29's views, and has not been built on
  these.
