R022: Release 1.0
=================

Run 37 is the release run: ``RECORD=1 make -k -j2 signoff NUM_THREADS=8``
in a fresh clone whose build folder was empty, over the base and both ECO
revisions at both levels, then ``signoff run --release`` on each of the
five configurations and ``make handoff``. The figures below are sign-off's
own (``build/signoff/NAME/report.json``) and the project's checks' logs,
unless a line names a stage.

How the run went
----------------

============ ========== ==============================================================
commit       started    what ran
============ ========== ==============================================================
``91940e7``  first try  the ECO stages began at once and stopped on the missing base
                        databases; the folder was emptied
``c8dbb5e``  02:52      make from the empty folder: the base lane and top to GDS and
                        views, the base's sign-off, revision 1's lane and top to GDS,
                        revision 2's cone copy and placement; revision 2's flops stage
                        stopped on a hold cell's name that revision 1 had taken
``79674bc``  08:43      the same command in the same folder: every stage whose inputs
                        kept their content was kept by its stamp, revision 1's
                        placement and flops stages ran again and wrote the same
                        databases (their route stages were not rerun, since a stamp
                        hashes its inputs' content), revision 2 ran from its placement
                        to GDS, and every ``signoff run`` and project check ran again
============ ========== ==============================================================

The clone was moved from ``c8dbb5e`` to ``79674bc`` through ``f14d5ef``,
``0a083a7``, ``84d0496``, ``7d92062`` and ``55d54df`` while the base was
being built. Those commits change only the ECO scripts and rules, the
sign-off configuration of revision 2, the pending list and documents; no
base stage reads them. Revision 1's ECO route and final stages ran on
``84d0496``'s scripts and revision 2's on ``79674bc``'s, the release
commit. Every sign-off verdict and project check below ran on
``79674bc``.

In the second make, the base top's ``signoff run`` was stopped by the
kernel's out-of-memory killer (14 GB) while revision 2's ECO route (12.8 GB)
and a ``--release`` run of the lane ran beside it. The top's part of the
sign-off script (``RECORD=1 tests/run_signoff.sh leery_dla``: the
``signoff run`` and the top's project checks) was run again alone on the
same commit and folder once the route had ended. Later, while revision 1's
flat timing wrote its verdict, the disk filled (the sign-off folders take
about 7 GB a top configuration, beside earlier scratch builds), and make
stopped before revision 2's sign-off. Space was freed by removing scratch
folders outside the run, and the step ``flat_timing_rev1`` (through the
sign-off script's own ``step`` function) and revision 2's top part
(``RECORD=1 tests/run_signoff.sh rev2_top``) were run alone on the same
commit and folder.

The sign-off script's summary over the folder at the end
(``tests/run_signoff.sh summary``), whose other 25 lines read PASS::

  FAIL  signoff_leery_dla_rev2: SIGNOFF FAIL leery_dla_rev2 (not signed off): 28 passed; failed: electrical; open: goals; not applicable: antenna, rebuilt, faults, record
  26 passed, 0 open (signoff command, misses on the pending list), 1 failed

Base
----

The lane's databases are byte-identical to run 34's. The top's are not:
its global placement does not repeat (R019, README), and its final stage
read +35 ps of setup at SS where run 34's read +19 ps.

=========================== ===================================== =====================================
figure                      ``dla_lane``                          ``leery_dla``
=========================== ===================================== =====================================
sign-off                    SIGNOFF PASS, 28 checks               SIGNOFF PASS, 29 checks
setup WNS func SS/TT/FF     +12.2 / +117.7 / +168.7 ps            +26.8 / +149.8 / +205.2 ps
setup WNS shift SS/TT/FF    +9,012 / +9,118 / +9,169 ps           +319.0 / +516.3 / +621.7 ps
hold WNS SS/TT/FF (both     +18.0 / +12.5 / +9.9 ps               +28.0 / +15.4 / +6.7 ps
modes)
static IR drop VDD, VSS     0.41% (2.89 mV), 0.40% (2.79 mV)      2.39% (16.7 mV), 2.04% (14.3 mV)
DRC, LVS                    0, pass                               0 in the windows that the deck
                                                                  samples, pass
power                       36.97 mW                              306.2 mW
clock skew, port skew,      56.2 ps, 26.6 ps, 31.3 ps             46.2 ps, 23.7 ps, 27.4 ps
clock-pin slew
SLVT over logic cells       615 of 46,038 (1.34%), 28 spares      35 of 32,404 (0.11%), 60 spares
                            apart                                 apart
=========================== ===================================== =====================================

Flat timing over both levels and the clock script (``flat_timing``)::

  PASS  flat_timing func SS: setup WNS 12.2 ps TNS 0.0 ps, hold WNS 16.9 ps TNS 0.0 ps, PASS (254 s)
  PASS  flat_timing func FF: setup WNS 168.7 ps TNS 0.0 ps, hold WNS 6.7 ps TNS 0.0 ps, PASS (318 s)
  PASS  flat_timing shift SS: setup WNS 319.0 ps TNS 0.0 ps, hold WNS 16.9 ps TNS 0.0 ps, PASS (269 s)
  PASS  flat_timing shift FF: setup WNS 621.7 ps TNS 0.0 ps, hold WNS 6.7 ps TNS 0.0 ps, PASS (286 s)
  PASS  clock_tree: insertion 538.3 ps, skew 90.1 ps, top share 273.3 ps, lane share 246.6 ps, PASS (296 s)

Revision 1
----------

Revision 1's stages ran in the first make; in the second, its placement
and flops stages ran again on ``79674bc``'s scripts and wrote the same
databases, so its route was kept.

=========================== ===================================== =====================================
figure                      ``dla_lane_rev1``                     ``leery_dla_rev1``
=========================== ===================================== =====================================
sign-off                    SIGNOFF PASS, 29 checks               SIGNOFF PASS, 30 checks
cells added                 2 (NOR2, OA21)                        6 (the CTRL.ROUND_EVEN flop, one hold
                                                                  cell, AND4, AO221, AND2, INV)
cells removed, spares used  1, 1                                  0, 6
cells resized               11 (flavour swaps)                    0
cells moved                 0 of 46,070                           0 of 32,472
nets rerouted or new        44                                    137
setup WNS func SS/TT/FF     +12.2 / +117.7 / +168.7 ps            +30.0 / +149.8 / +205.0 ps
setup WNS shift SS/TT/FF    +9,012 / +9,118 / +9,169 ps           +319.0 / +516.3 / +621.7 ps
hold WNS SS/TT/FF           +18.0 / +12.4 / +9.5 ps               +26.7 / +15.4 / +6.1 ps
static IR drop VDD, VSS     0.41%, 0.40%                          2.39%, 2.04%
DRC, LVS                    0, pass                               0 in the sampled windows, pass
power                       36.97 mW                              306.2 mW
SLVT over logic cells       620 of 46,039 (1.35%)                 35 of 32,410 (0.11%)
=========================== ===================================== =====================================

The lane's ECO path, through the new OA21 into ``round_tie_q``, has +194.7
ps of setup at SS in the final stage's extracted timing (one session at SS,
``report_checks -through rev1_eco_cell_5/Y``). Flat timing of revision 1's
top with its lane::

  PASS  flat_timing func SS: setup WNS 12.2 ps TNS 0.0 ps, hold WNS 16.8 ps TNS 0.0 ps, PASS (299 s)
  PASS  flat_timing func FF: setup WNS 168.7 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps, PASS (319 s)
  PASS  flat_timing shift SS: setup WNS 319.0 ps TNS 0.0 ps, hold WNS 16.8 ps TNS 0.0 ps, PASS (318 s)
  PASS  flat_timing shift FF: setup WNS 621.7 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps, PASS (352 s)
  PASS  clock_tree: insertion 538.9 ps, skew 90.7 ps, top share 273.3 ps, lane share 246.5 ps, PASS (318 s)

That is the step run alone after the disk filled; the first run of it, in
make, printed the same five lines before its verdict could not be written.

Revision 2
----------

Revision 2's top ran from its placement to GDS in the second make, on
``79674bc``'s scripts and run 37's revision 1 top::

  SUMMARY leery_dla cones: 65 endpoints changed, 184 cells added, 12 removed, 9 spares used, 10038 endpoints proved, 117 s
  SUMMARY leery_dla eco_place: 237 new cells placed (45 from repair), 0 of 32466 start cells moved, setup WNS -263 ps before repair and -7 ps after on the placement estimate (SS), 59 s
  SUMMARY leery_dla eco_flops: 49 new flops clocked and stitched, 1 hold cells, 7910 scan flops on 20 chains, 40 s
  SUMMARY leery_dla eco_route: 415 nets routed again (415 touched by the ECO, 0 for unreachable pins), 0 router violations, 0 antenna violations, 2252 s
  SUMMARY leery_dla eco_compare: 238 cells added, 12 removed, 0 resized, 0 moved of 32478, 575 nets rerouted or new, 20 s

The removed cells are the twelve that the configuration's ``[frozen]``
``except`` lists. Sign-off (``signoff run signoff/leery_dla_rev2.toml
--record``)::

  PASS  frozen       7 of 7 items passed, 386 s
  FAIL  electrical   1 of 13 items passed, 972 s
          fail slew/func/SS: 105 pins over; worst rev2_eco_cell_233/A1 1.451 ns (at most 0.32), rev2_eco_cell_221/A1 1.408 ns (at most 0.32)
          fail capacitance/func/SS: 1 pins over; worst rev2_eco_cell_149/Y 75.61 fF (at most 46.08)
  PASS  slack        30 of 30 items passed, 974 s
  PASS  lvs          7 of 7 items passed, 1163 s
  PASS  ir           2 of 2 items passed, 2454 s
  PASS  drc          3 of 3 items passed, 3409 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        3 of 4 items passed, 0 s
  SIGNOFF FAIL leery_dla_rev2 (not signed off): 28 passed; failed: electrical; open: goals; not applicable: antenna, rebuilt, faults, record

=========================== =====================================
figure                      ``leery_dla_rev2``
=========================== =====================================
cells added                 238: the cone copy's 184 (49 flops),
                            8 drivers of start nets, 45 repair
                            buffers on 18 new nets, 1 hold cell
cells removed, spares used  12, 9 (2 spares released)
cells moved                 0 of 32,478
nets rerouted or new        575
setup WNS func SS/TT/FF     +26.5 / +150.1 / +204.8 ps
setup WNS shift SS/TT/FF    +318.3 / +515.7 / +621.1 ps
hold WNS SS/TT/FF           +26.8 / +15.4 / +6.0 ps
static IR drop VDD, VSS     2.39%, 2.04%
DRC, LVS                    0 in the sampled windows, pass
power                       306.3 mW
clock-pin slew              35.9 ps
=========================== =====================================

The slew misses were traced on the routed database. ``rev2_eco_cell_149``,
the INVx1 after ``u_regs.write_lanes``, drives 16 loads over 140 x 155 um,
14 new gates and two spares that the patch uses (``spare_cdc_ao21x1_0`` and
``_1``). The placement stage holds every net that reaches a start cell
through repair, spares included, so ``repair_design`` left this one; its
loads read 1.21 to 1.45 ns at SS. The rest are start nets behind flops'
QN (``u_cdc.pending_count[*]``, ``u_seq.arith_report``, ``u_cdc.report_req``)
at 0.39 to 0.48 ns, drawn out to the copies of their drivers, which stood
among their loads. ``c0c7c68`` (after the release commit) gives such a new
net's new loads to a copy of its driver and stands every load driver beside
its source. Run on run 37's revision 2 cones at the placement stage alone,
in a scratch folder, it placed 230 new cells (36 from repair), and the
placement estimate read 9 pins over the slew limit, worst 0.45 ns, where
run 37's placement read 94, worst 1.19 ns. The nine are on two start nets,
behind ``_24757_`` and ``_24758_``, that each gain one far new load.
``fe9dc66`` gives such a net a load driver beside its source once the
placed patch takes it over the limit on the estimate: 234 new cells placed
(38 from repair), and the estimate reads no slew violation. Revision 1's
placement stage with either script wrote byte-identical databases at both
levels.

The top's project checks on revision 2's final netlist, with revision 1's
lane, all passed: scan shift through every chain (116 chains, longest
400: chain 115, the ``fabric_clk`` chain, holds 18 new flops and stands at
the limit of 400), the four-state run, SLVT (36 of 32,636 logic cells, 0.11%) and flat
timing::

  PASS  flat_timing func SS: setup WNS 12.2 ps TNS 0.0 ps, hold WNS 16.8 ps TNS 0.0 ps, PASS (304 s)
  PASS  flat_timing func FF: setup WNS 168.7 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps, PASS (380 s)
  PASS  flat_timing shift SS: setup WNS 318.3 ps TNS 0.0 ps, hold WNS 16.8 ps TNS 0.0 ps, PASS (291 s)
  PASS  flat_timing shift FF: setup WNS 621.1 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps, PASS (316 s)
  PASS  clock_tree: insertion 538.9 ps, skew 90.6 ps, top share 273.4 ps, lane share 246.5 ps, PASS (298 s)

Release bars
------------

``signoff run NAME.toml --release --out build/release/NAME`` on each
configuration, on ``79674bc`` in the same folder, with the lock folder
beside the clone:

=================== ==========================================================================
configuration       verdict
=================== ==========================================================================
``dla_lane``        SIGNOFF PASS dla_lane: 29 passed; not applicable: frozen, antenna, rebuilt,
                    levels, faults
``dla_lane_rev1``   SIGNOFF PASS dla_lane_rev1: 30 passed; not applicable: antenna, rebuilt,
                    levels, faults
``leery_dla``       SIGNOFF PASS leery_dla: 30 passed; not applicable: frozen, antenna, rebuilt,
                    faults
``leery_dla_rev1``  SIGNOFF PASS leery_dla_rev1: 31 passed; not applicable: antenna, rebuilt,
                    faults
``leery_dla_rev2``  SIGNOFF FAIL leery_dla_rev2 (not signed off): 29 passed; failed: electrical,
                    goals; not applicable: antenna, rebuilt, faults
=================== ==========================================================================

The base top's first ``--release`` run was stopped twice: once by the
kernel's out-of-memory killer beside the make, and once by hand, when two
top-level sign-off runs beside each other left 3 GB of memory free; the
verdict above is from its third, whole run. ``record`` passed in each
``--release`` run against the figures that the make's ``--record`` runs
wrote into ``runs/signoff.csv``.

Hand-off
--------

``make handoff NUM_THREADS=8`` on ``79674bc`` in the same folder built, for
the base and both revisions, each level's GDS, final netlist, SPEF for SS,
TT and FF, SDC for the functional and shift modes (written out whole by
``flow/handoff.tcl``; none sources a file), and the lane's LEF and Liberty
for SS, TT and FF: 2.6 GB, none of it committed. Revision 2's views come
from its routed database, which sign-off does not pass.

Trial 38t
---------

Revision 2's top was built again with ``fe9dc66``'s scripts (``make
rev2-eco NUM_THREADS=8``) in a fresh clone whose build folder held a copy
of run 37's base and revision 1 databases, timestamps kept, so that make
kept them; revision 1's placement stages ran again and wrote the same
databases, so their routes were kept. Revision 2::

  SUMMARY leery_dla eco_place: 234 new cells placed (38 from repair), 0 of 32466 start cells moved, setup WNS -81 ps before repair and -7 ps after on the placement estimate (SS), 65 s
  SUMMARY leery_dla eco_flops: 49 new flops clocked and stitched, 1 hold cells, 7910 scan flops on 20 chains, 50 s
  ERROR: 1 router violations, see build/rev2/leery_dla/reports/eco_route_drc.rpt
  ERROR: ECO routing failed on try 1 without DRT-1231, see build/rev2/leery_dla/logs/eco_4_route_try1.log

The violation is an M2 spacing one at (11.651, 118.872) um, between
``net12801`` and ``u_lane0``'s edge. ``net12801`` is a start net, driven by
``place12801``, that the new ``rev2_eco_cell_221`` loads. The trial stopped
there; it was not routed again or signed off.
