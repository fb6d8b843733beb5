R018: the closing run started, and the top's fixes tried on a copy
===================================================================

Run 33 is the start of the closing run: ``make -j2 signoff`` with
``RECORD=1`` in a fresh clone whose build folder was empty, begun on
``28a0824``. It rebuilt both levels from synthesis. Three stages failed on
the way, each was fixed in a later commit, and make was started again on
that commit in the same folder, so that only the changed stage and those
after it ran again (the stamps follow content):

========== ================= ==============================================================
commit     resumed at        cause
========== ================= ==============================================================
``28a0824`` synthesis        start, empty build folder
``e230d05`` lane reroute     DRT-1231, no access point on ``rd_data[5]``'s SE pin
``25dd0c9`` lane reroute     the same pin after the nets beside each edit were cleared
``b09ea20`` lane reroute     a second pin (``u_srt.quo_q[119]``'s SE) after a retry
``1dafd22`` lane reroute     721 violations kept through 64 passes after a retry in session
========== ================= ==============================================================

The lane's stages up to the post-route sizing ran once, on ``28a0824``. The
top's stages had not started when this record was written, and the top
reads its commit from the last resume. The run is therefore not the single
commit that the closing needs, and its results are not in the README's
table.

Lane, to the post-route sizing
------------------------------

Spare cells (24 gates and flops and 4 tie cells beside ``u_booth.u_round``)
left the lane's global placement as it was (-182 ps estimated, as before),
and placement and the tree read as before (+1 ps and +9 ps). Global routing
read -97.6 ps at SS, against -21.7 ps in run 29. Its repair had reached
+10.0 ps, and the legalisation after it moved a cell 16.7 um (10.0 um in run
29) on the SRT remainder loop, where a ``NOR3x1`` then took 234 ps. The
detailed route was clean, and the sizing stage read -48.3 ps at SS on the
old wires::

  SUMMARY dla_lane global_route: setup WNS -98 ps (SS), hold WNS 5 ps (FF), 48890 instances, 1000 s
  SUMMARY dla_lane detail_route: 0 router violations, 2613 s
  SUMMARY dla_lane resize: 49 nets near or over the slew limit, 42 drivers resized, 38 buffers to add, setup WNS -48.3 ps (SS) with the sizes on the old wires, 66 s

The reroute stage first kept every wire but the touched nets', and stopped
with DRT-1231 on scan-enable pins up to 10 um from every edit. Clearing the
wires about the pin and calling the router again in the same session did
not help, and a whole reroute in that session kept 721 violations through
64 passes, so the stage now removes every signal wire once and calls the
router once.

Top, on a trial copy
--------------------

The top's fixes were tried on a copy of run 31's placed top (old RTL, before
``017a354``, and run 32l's lane views), through the tree stage and global
routing:

- The trunk on 160 nm M6 and M7 wires stopped global routing at its first
  step (``GRT-0228 Horizontal edge usage exceeds the maximum allowed ...
  usage=65460 limit=3300``), and with the wide rule on M7 alone too. The
  trunk stays at 32 nm and 150 um steps.
- Leaves bounded at 32 registers: ``leaf buffers: at most 32 registers
  each, 0 over 32``; run 31 had one ``fabric_clk`` leaf with 59.
- Lane-crossing chains: 236 load groups crossed a lane row, and got 848
  repeaters. The first version left long spans from a chain's end to lane
  pins along the spine (1,432 ps at SS on ``u_lane3/scan_in[11]``). Per
  group chains and a slew repair after them brought the worst to 295.7 ps,
  and that repair cost FF hold on short scan paths (-12.6 ps), which a hold
  repair took back::

    848 repeaters on 236 crossing wires, worst slew on their nets 295.7 ps at SS
    SUMMARY leery_dla global_route: setup WNS 3 ps (SS), hold WNS 6 ps (FF), 45492 instances, 471 s

- The top's share of the insertion: 160 nm wires (40 ps sooner on the
  placement estimate) could not be routed; fewer, longer steps of 230 um
  gained 2.6 ps and 300 um lost 5.8 ps on the estimate; an inverter trunk
  gained 7.6 to 10.1 ps on the estimate. None reaches the 13 ps that the
  plan's 300 ps share needs, so the share stays open.

Results
-------

The lane's reroute, with every signal wire routed again, was clean
(``45633 nets routed again, 0 router violations``), and the lane read
SIGNOFF PASS: setup +12.2 ps at SS, hold +9.9 ps at FF, 27 passed. The top
was built on the lane's views and GDS of the same make and read SIGNOFF
FAIL::

  SIGNOFF FAIL leery_dla (not signed off): 24 passed; failed: slack, levels, record; open: clocks, electrical
  slack setup/func/SS | -0.6426 ns (at least 0), fabric_rst_n to u_cdc.u_sync_fabric_reset.meta$_DFF_P_/D; 1 of 17143 endpoints miss
  clocks port_skew/func/SS/core_clk | 0.064715 ns (at most 0.05); 486 of 1034 port registers over
  electrical slew/func/SS | 2 pins over; worst clkbuf_0_fabric_clk/A 0.3391 ns, place11260/A 0.3365 ns
  levels pending/* | nothing fails under the pending row leery_dla:levels: remove the row
  clock_tree: insertion 594.8 ps, skew 113.9 ps, top share 348.8 ps, lane share 246.6 ps, FAIL

The setup miss is the constraints' bound of one core period on a path that
starts from a port with a 1.1 ns budget; with the bound at the fabric period
the same routed top read +19.4 ps at SS in an OpenROAD session of its own
(not sign-off). The top's share rose from 313.4 ps (run 31) although the
tree stage read 310.2 ps, against 305.8 ps in run 31; the 788 crossing
repeaters stand in the channels, one of them the trunk's, which is the next
suspect for the trunk's routed delay, the skew and the port skew. IR drop,
DRC (sampled), LVS, equivalence and the scan and four-state simulations
passed at both levels. Flat hold passed in every mode and corner.
