R024: the top with the ingress and FIFO mends, signed off again
================================================================

Runs 42 and 43 finish what run 39 began (R023): the base top with the RTL of
``bd8f2a0``, built from its clock stage with the clock-cell move of
``6668a71``, and both revisions on top of it. Both ran in run 39's clone and
build folder with ``RECORD=1 make -k -j2 signoff NUM_THREADS=8``, which keeps
every stage whose inputs kept their content. Run 42 began on ``380c8e4``
and took in ``4e4f40a`` (the cone copy) before any ECO stage of revision 2;
it was stopped during revision 1's ECO route. Run 43 began on ``31b1d22``
and took in ``0e1c24b``, which changes the pending list alone, before its
first sign-off, so every verdict of run 43 ran on ``0e1c24b``.

Run 42: IR drop mended, a port budget missed
--------------------------------------------

The base top was routed from run 41's global route (0 router violations,
2,464 s), and its repair stage read +21 ps of setup at SS and +7 ps of hold
at FF. Sign-off passed static IR drop and failed on setup::

  PASS  ir           drop/VDD 1.6231 % (at most 2.5), 11.4 mV at clkbuf_leaf_6_u_egress.data_clk (592.38, 188.19)
                     drop/VSS 1.9099 % (at most 2.5), 13.4 mV at clkload49 (592.056, 188.46)
  FAIL  slack        fail setup/func/SS: -0.003692 ns (at least 0), m_axis_tready to u_egress.last_transfer_q$_SDFF_PN0_/D

The ``ir`` check also failed its pending item, since nothing failed under
the row ``leery_dla:ir`` any more; the row was taken off in ``0e1c24b``.
The worst VSS drop moved from 18.2 mV east of the outermost strap to
13.4 mV inside it, at x = 592 um.

The flow and sign-off give the path the same data delay (358.5 ps from the
port to the D pin) and the same capture clock (1,436.8 ps). They differ in
the register that the input budget counts from. The SDC names the register
nearest the mean clock arrival as it is read (*Integration notes*, section
Port budgets). The repair stage read the SDC before the extracted
parasitics, so it chose that register on arrivals without wires:
``ingress_wr_data[102]`` at 499.5 ps, where sign-off chose
``u_egress.g_slot[6].slot_data[102]`` at 524.5 ps. Every core_clk input
budget was 25 ps easier in the flow than at sign-off.

Since ``31b1d22`` the repair stage after routing, and the ECO swap stage,
read the SDC after the parasitics. On the lane that stage gives the same
1,997 swaps as before, so nothing after it was built again. The final stage
still reads the SDC first, so its own timing report keeps the earlier
references (see below).

Run 43: the base top
--------------------

The top's repair stage then read +38 ps at SS with 29 swaps, where it had
made 19:

  SUMMARY leery_dla eco: setup WNS 38 ps (SS), hold WNS 7 ps (FF), 0 slew violations, 29 cells swapped, 36 SLVT, 71 s

========================= ===================== ===================== =====================
figure                    run 39                run 42                run 43
========================= ===================== ===================== =====================
sign-off                  FAIL, ``ir``          FAIL, ``slack``       SIGNOFF PASS, 29
setup func SS / TT / FF   +17.8 / +145.8 /      -3.7 ps at SS         +38.3 / +130.8 /
                          +191.1 ps                                   +173.4 ps
setup shift SS            +323.6 ps                                   +318.4 ps
hold SS / TT / FF         +9.7 / +9.1 / +5.0 ps +6.5 ps at FF         +27.9 / +15.3 / +6.5 ps
static IR drop VDD / VSS  VSS 2.60%             1.62% / 1.91%         1.62% / 1.91%
port skew core_clk SS                                                 24.5 ps (limit 50)
clock-pin slew                                                        39.1 ps (limit 60)
DRC, LVS                  0, pass               0, pass               0 in the sampled windows, pass
power                     306.2 mW              306.2 mW              306.2 mW
========================= ===================== ===================== =====================

The lane was signed off again in both runs (SIGNOFF PASS, 28 checks, with
``lock`` now in reach of the clone), with every figure of run 37.

The ECO cone copy on run 39's revision 1
----------------------------------------

R023 listed revision 2's top as not built. It had been begun in run 39 on
that run's revision 1 top and stopped at its first stage::

  ERROR: 1 endpoints differ from the revision after the patch, first ['box:ahb_hrdata[2]/D']

The search had mended every other read-data bit. The endpoint that it could
not mend is copied whole, from the revision's netlist, by realising each
revision net with a database net of the same function. Those functions came
from the proof made before the search, and a net realised early in the
search (``_09695_``, for revision net ``_00016_``) read a net that a later
substitution changed. The copy took that stale net back, twice, with no new
cell. Since ``4e4f40a`` the copy proves the equivalences again on the
database as the search left it. On run 39's revision 1 top the cone copy
then proved every endpoint, with 173 cells added (seven of them for the
copied bit).

The base top's own checks
-------------------------

Scan shift, four-state, SLVT and floorplan pass, and so does flat timing
in both modes at SS and FF (setup +12.2 ps and hold +16.9 ps at SS in
func, the lane's own paths; hold +6.5 ps at FF). The clock-tree check fails::

  core_clk registers
    top and lanes                    35834 pins  max   550.7  min   448.9  mean   496.5  skew   101.8 ps
    top registers                     7482 pins  max   550.7  min   494.9  mean   523.1  skew    55.8 ps
  FAIL: skew 101.8 ps over its limit of 100 ps

Run 37 read 538.3 ps and 90.1 ps. The latest sinks are the data registers
of the egress slots behind ``u_egress.g_slot[3]`` and ``g_slot[1]``
(550.7 ps and down), each slot's tree hanging from its own clock gate under
the east gate tap. The earliest are lane 5's registers at 448.9 ps. The
eight slot gates are ``ICGx1`` in RVT. With them in SLVT in a copy of run
43's top netlist (same wires and parasitics), the check reads 539.7 ps and
90.8 ps and passes.

Since ``94be36b`` the repair stage after routing makes those eight gates
SLVT before its setup passes, and stops if the top does not have exactly
eight. Trial 43c ran ``make build/leery_dla/6_final.gds NUM_THREADS=8`` with
that stage on a copy of run 43's build folder (the lane's repair stage gave
the same swaps again), then the clock-tree check and ``signoff run`` on the
result::

  SUMMARY leery_dla eco: setup WNS 38 ps (SS), hold WNS 7 ps (FF), 0 slew violations, 37 cells swapped, 44 SLVT, 112 s
  clock_tree: insertion 539.7 ps, skew 90.8 ps, top share 288.6 ps, lane share 246.5 ps, PASS

  SIGNOFF PASS leery_dla: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup reads +38.5 / +136.0 / +176.5 ps at SS / TT / FF, hold +27.9 / +15.3 /
+6.5 ps, IR drop 1.91% (VSS), and the ``record`` check passes against
``runs/signoff.csv``. Flat timing passed in both modes at SS and FF (hold +6.5 ps at FF). Trial 43c is
not a make of the whole project: its base lane and every stage before the
repair stage are run 43's, and neither revision was built on it.

Revisions in run 43
-------------------

Revision 1's lane repeated run 39's ECO (2 cells added, 1 removed, 0 of
46,070 moved); its swap stage, now reading the SDC after the parasitics,
made 12 swaps, and the lane is SIGNOFF PASS with 29 checks, its scan shift,
four-state, SLVT and kept-flop checks passing.

Revision 1's top added 3 cells with 3 spares in the cone copy, one flop and
one hold cell, and rerouted 22 nets with no violation (0 of 32,971 moved).
Sign-off passed 29 checks, setup +38.5 ps and hold +6.2 ps among them, and
failed ``equiv``::

  FAIL  equiv        5 of 6 items passed, 345 s
          fail registers: 5780 of 7861 registers' next states differ from the synthesised netlist: column_cmd_valid[0], column_cmd_valid[1], column_cmd_valid[2], column_cmd_valid[3], column_rd_valid_high[0] and 5775 more

The same run's ``rtl`` check, which proves the layout against revision 1's
RTL, passed, as did outputs, clocks, resets and the lanes' inputs. The
registers that differ are the egress slots' and spare data (4,608), the
output and ingress data registers (512 each), and the sequencer's and the
columns' control. Run 37's revision 1 passed ``equiv`` on the RTL before
``bd8f2a0``. One difference of this pair of netlists was found: the base's
synthesis kept ``column_rst_n[3]`` of two equal registers and revision 1's
synthesis kept ``column_rst_n[1]``. The cone copy pairs them by their next
state, and its own proof of revision 1's final database against revision 1's
synthesis, run again without that pairing, differs only at the four lane
reset inputs that read the register (``u_lane1``, ``_3``, ``_5`` and ``_7``
``core_rst_n``). As a probe, ``signoff run --only equiv`` was run against a
scratch copy of revision 1's synthesis in which that one flop alone was
renamed ``column_rst_n[3]``::

  FAIL  equiv        5 of 6 items passed, 121 s
          fail macros: 4 of 1568 macro inputs differ from the synthesised netlist: u_lane7/core_rst_n, u_lane5/core_rst_n, u_lane3/core_rst_n, u_lane1/core_rst_n

Every register then proves, so the 5,780 come from pairing that register.
The four lane inputs that still differ in the probe are not explained: the
cone copy's proof pairs the two registers by their next state and finds them
equal. The check stands on the pending list. A mend that keeps the check as
it is would give the database's register the revision's name in the cone
copy, which the frozen check counts as a removed and an added cell, or make
synthesis keep the same copy of equal registers in every revision. Scan shift, four-state and SLVT passed; its flat timing was stopped
unfinished when make was stopped to start revision 2's sign-off sooner.

Revision 2's top was built on run 43's revision 1 top with the cone copy
of ``4e4f40a`` and the placement fixes of ``c0c7c68`` and ``fe9dc66``::

  SUMMARY leery_dla cones: 65 endpoints changed, 173 cells added, 10 removed, 9 spares used, 10038 endpoints proved
  SUMMARY leery_dla eco_place: 208 new cells placed (24 from repair), 0 of 32965 start cells moved
  SUMMARY leery_dla eco_flops: 49 new flops clocked and stitched, 3 hold cells, 7910 scan flops on 20 chains
  SUMMARY leery_dla eco_route: 376 nets routed again (376 touched by the ECO, 0 for unreachable pins, 0 after router violations), 0 router violations, 0 antenna violations, 3122 s
  SUMMARY leery_dla eco_compare: 211 cells added, 10 removed, 0 resized, 0 moved of 32975, 543 nets rerouted or new

Its sign-off was started by hand in the same folder
(``tests/run_signoff.sh rev2_top`` with ``RECORD=1``) when make was stopped,
so that it could end before these records landed. ``equiv`` passes here:
revision 2's synthesis keeps yet another set of the equal reset registers
(``column_rst_n[1]``, ``[2]`` and ``[3]``). ``frozen`` fails because its
list of removed cells still named run 37's twelve, which the new synthesis
names afresh; the list now names the ten of run 43 and has not been run.
``electrical`` fails on 4 pins over the slew limit at SS where run 37 had
105 (``wire21513/A`` at 0.806 ns and ``rev2_eco_cell_191/A2`` at 0.537 ns,
against 0.32 ns), with no capacitance miss. Slack, IR drop, DRC and LVS pass::

  SIGNOFF FAIL leery_dla_rev2 (not signed off): 27 passed; failed: frozen; open: electrical, goals; not applicable: antenna, rebuilt, faults, record

Its own checks (scan shift, four-state, SLVT, flat timing) were still
running when these records landed.

What was not done
-----------------

- The base with ``94be36b`` has not been built by make, and neither
  revision has been built on it.
- Revision 1's ``equiv`` failure is not explained.
- Revision 1's top flat timing did not finish in run 43, and revision 2's
  own checks had not ended when these records landed.
- The rows of ``runs/signoff.csv`` stay those of run 37, the release run;
  runs 42 and 43 recorded their figures in the run's clone only.
- ``signoff run --release`` was not run on any configuration of the mended
  RTL, and the hand-off views were not rebuilt from run 43.
- The final stage's timing report still reads the SDC before the
  parasitics, so its port budgets count from another register than
  sign-off's.
