R026: ECO copies chosen by arrival, and repeaters for moved reset pins
=====================================================================

Run 44's revision 2 top failed the project's flat timing at SS (R025)::

  FAIL  flat_timing func SS: setup WNS -15.1 ps TNS -95.2 ps, hold WNS 16.9 ps TNS 0.0 ps, FAIL (306 s)

The three failing endpoints, ``rd_data[124]`` and ``[125]`` in lane 0 and
``rd_data[124]`` in lane 4, start at ``core_rst_n_q``. Revision 2's
synthesis merges ``column_rst_n[0]`` into that register, so the cone copy
removed ``column_rst_n[0]``, which stood beside lanes 0 and 4, and moved
their reset inputs onto ``core_rst_n_q``'s net. Its nearest-copy step then
took the copy whose driver stood nearest to the lane pin: ``place10709``,
the eighth stage of a chain of spine buffers from the register at the
spine's east end, about 360 um away. The reset reached the lane's input
buffer at 1,104.9 ps, where the lane's timing view gave the pin +14.9 ps
and the lane's netlist -15.1 ps. The placement stage's own nearest-copy step chose
by distance in the same way.

Cause and fix
-------------

The nearest driver can stand at the end of a long chain, and a farther copy
can be earlier. We traced the candidates on run 44's revision 2 database,
reconnecting both lane pins to each copy of ``core_rst_n_q``'s tree and
reading the placement estimate at SS (arrival and slew at the lane pin)::

  net10708 (place10709, BUFx6f, the nearest)   1199.8 ps   62 ps slew
  net21363 (wire21392, BUFx12f, 78 um away)     1171.1 ps  137 ps slew
  net10709 (place10710, BUFx3, 130 um)          1155.6 ps  257 ps slew
  net10710 (place10711, BUFx6f, 182 um)         1135.5 ps  343 ps slew
  BUFx12f from net10710 at (130, 168)           1131.8 ps   55 ps slew

No copy within reach of the slew margin is much earlier than the nearest,
because every copy near lanes 0 and 4 hangs at the end of the same chain. A
new buffer fed from an earlier copy and placed near the pins was 68 ps
earlier at low slew.

Since ``82505b1`` both steps choose by arrival:

- The cone copy estimates each copy's arrival from the gates and wires
  behind it, back to the registers, ports and macros of its cone (25 ps a
  gate, 0.43 ps/um and 0.0015 ps/um² a wire, a fit to the estimates above),
  and takes the earliest copy whose driver stands within 110 um of the pin,
  or the nearest when none does. It writes the start pins that it moved to
  ``reports/eco_moved_pins.txt``.
- The placement stage takes, for a new cell's far input, the copy in the
  net's buffer tree within 110 um whose nearest start pin has the earliest
  arrival on the placement estimate, plus the same wire estimate.
- A moved start pin whose net has no start pin within 30 um reads the net
  through a new BUFx12f repeater three quarters of the way from one of its
  copies, when the placement estimate gives the pins an arrival at least 25
  ps earlier. Every copy within 440 um is tried, and one that passes 272 ps
  of slew is not taken. Repeaters carry their revision's name (``9eac407``).

The cone copy's test gains a case in which the moved start gate's nearest
copy ends a five-buffer chain: the cone copy of ``0831373`` took the
chain's end (``chain5``), and the new one takes the register's own net.

Run 45
------

Run 45 builds both revisions again in run 39's clone and build folder, at 8
threads, on ``9eac407``, which differs from ``82505b1`` in the repeaters'
names and revision 2's frozen list. The base's stages kept the content of
their inputs, so its databases are run 44's. ``make -k -j2
rev2-leery_dla-gds`` built revision 1's lane (its placement database came
out byte-identical, so no later lane stage ran), revision 1's top and
revision 2's top. ``make rev1-leery_dla-gds`` then streamed revision 1's
GDS and ran its comparison, which the first make does not need. Each part
of ``tests/run_signoff.sh`` ran with ``RECORD=1``, two or three side by
side. The kernel stopped revision 1's top sign-off for memory once, while
revision 2's sign-off and a flat-timing probe of revision 2 ran beside it;
that step alone was run again through the script's own ``signoff_step``,
with nothing beside it but the project's checks.

Revision 1's top::

  repeater rev1_eco_repeater_0: 2 pins of net10704 read net10713, 965.9 ps against 1090.5 ps on the placement estimate
  SUMMARY leery_dla eco_place: 6 new cells placed (0 from repair), 0 of 32969 start cells moved, setup WNS -21 ps before repair and -21 ps after on the placement estimate (SS), 175 s
  SUMMARY leery_dla eco_route: 35 nets routed again (34 touched by the ECO, 1 for unreachable pins, 0 after router violations), 0 router violations, 0 antenna violations, 2770 s
  SUMMARY leery_dla final: setup WNS 38 ps (SS), hold WNS 6 ps (FF), extracted, 503 s
  SUMMARY leery_dla eco_compare: 6 cells added, 2 removed, 0 resized, 0 moved of 32971, 145 nets rerouted or new, 25 s

Its first routing try stopped on ``DRT-1231`` at
``u_egress.g_slot[5].slot_data[434]``'s D pin, a pin that the ECO had not
touched, and the second routed clean. The flops stage stitched
``push_word[4]`` into chain 115 ahead of ``u_regs.done_count[1]`` and put
no hold cell.

Revision 2's top::

  copy by arrival: u_lane0/core_rst_n from _10975_ to net21363, 380 ps estimated among 3 copies within reach
  repeater rev2_eco_repeater_0: 2 pins of net21363 read net10710, 1129.3 ps against 1171.1 ps on the placement estimate
  SUMMARY leery_dla cones: 70 endpoints changed, 175 cells added, 13 removed, 9 spares used, 10039 endpoints proved, 370 s
  SUMMARY leery_dla eco_place: 206 new cells placed (19 from repair), 0 of 32962 start cells moved, setup WNS -21 ps before repair and -21 ps after on the placement estimate (SS), 124 s
  SUMMARY leery_dla eco_route: 394 nets routed again (394 touched by the ECO, 0 for unreachable pins, 0 after router violations), 0 router violations, 0 antenna violations, 2803 s
  SUMMARY leery_dla final: setup WNS 39 ps (SS), hold WNS 6 ps (FF), extracted, 499 s
  SUMMARY leery_dla eco_compare: 208 cells added, 13 removed, 0 resized, 0 moved of 32975, 562 nets rerouted or new, 24 s
  SIGNOFF OPEN leery_dla_rev2 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The cone copy removes revision 1's repeater with the loads that it moves
to ``column_rst_n[3]``, as the frozen list now names it. The 208 cells are
the cone copy's 175, 11 drivers and copies for start nets, the repeater, 19
repair buffers and 2 hold cells (run 44: 9 drivers, 20 repair buffers, 4
hold cells).

============================== ===================== =====================
figure                         run 44                run 45
============================== ===================== =====================
revision 1 top, cells added    6                     6 (1 repeater)
revision 1 top, setup SS       +38.8 ps              +37.8 ps
revision 1 top, hold FF        +6.2 ps               +6.2 ps
revision 1, flat timing SS     +12.2 ps              +12.2 ps
revision 2 top, cells added    208                   208
revision 2 top, setup SS       +14.9 ps (lane 0      +38.6 ps
                               reset pin)
revision 2 top, hold FF        +6.5 ps               +6.5 ps
revision 2, flat timing SS     -15.1 ps, FAIL        +12.2 ps, PASS
revision 2, clock tree         540.1 ps, 91.1 ps     540.1 ps, 91.2 ps
revision 2 sign-off            OPEN (cell goal)      OPEN (cell goal)
============================== ===================== =====================

Revision 2's flat timing passes in both modes at SS and FF::

  PASS  flat_timing func SS: setup WNS 12.2 ps TNS 0.0 ps, hold WNS 16.9 ps TNS 0.0 ps, PASS (425 s)
  PASS  clock_tree: insertion 540.1 ps, skew 91.2 ps, top share 288.7 ps, lane share 246.3 ps, PASS

Its worst setup path at SS is now the lane's own +12.2 ps, as in the base
and revision 1; the reset paths into lanes 0 and 4 are no longer among the
three worst that the script reports, and their own slack was not read. The
base's and revision 1's sign-off and checks all pass again, and the
sign-off summary reads 26 passed, 1 open (revision 2's cell goal), 0
failed.

Revision 1's top reads 1.0 ps less setup at SS than in run 44 (+37.8 ps
against +38.8 ps) and 0.02 ps less hold at FF (6.158 ps against 6.178 ps in
the recorded figures). The setup path is the base's egress path from
``u_egress.spare_valid`` to ``m_axis_tdata[27]``, whose cells the ECO does
not change; the difference was not traced, and no stage was run to take it
back. Every other figure of the base and revision 1 equals run 44's.

Not run on run 45's databases: ``signoff run --release``. The flat-timing
row of the pending list is removed, since nothing fails under it.
