R023: ingress ready after tlast, FIFO entries in a fabric reset
===============================================================

Two faults in the top's RTL, both in modules that the base and both
revisions share, were mended in ``bd8f2a0``. The lanes are untouched. Run
39 builds every configuration again with the mended RTL, from an empty build
folder, in place of an ECO on each routed top: no routed database of run 37
was left on the machine, so either way the base had to be built again.

Ingress ready after a tlast
---------------------------

``dla_ingress`` set ``s_axis_tready`` from the beat in its port register.
A tlast beat reaches that register one cycle after its transfer, so ready
was still 1 in that cycle and the first beat of the next packet was taken
with no LOAD running. Without a reset the beat waited for the next LOAD.
A core reset with CTRL.UPSTREAM_RESET at 0 cleared it and took its missing
tlast for an open packet: the rest of the packet was discarded with
INGRESS_DROP at 1, and every later LOAD took the packet after its own. A
one-beat packet was lost with no flag. A discard's tlast let one beat in
the same way.

Ready now falls on the port's own tlast transfer. It stays up only where a
discard's tlast is followed by a LOAD that is already running.

========================================== =============================== ===============================
top bench (``tb/leery_dla_tb.sv``)         ingress of ``681b643``          ingress of ``bd8f2a0``
========================================== =============================== ===============================
port check: ready 0 after every tlast      every run fails at its first    pass
                                           LOAD's tlast
``reset_core``, reset after a LOAD's tlast fails on the data (the next     pass
(4 trials), with the port check off        LOAD took the packet after its
                                           own)
``reset_core``, reset after a discard's    the second-reset trials fail    pass
tlast (4 trials), port check off           on the data
========================================== =============================== ===============================

FIFO entries in a fabric reset
------------------------------

Each command FIFO entry loaded the bus data in every fabric reset cycle.
An entry written by the CMD write just before the reset is covered by the
core's synchronised write pointer two to three core cycles later, and the
flush that drops it comes through ``u_sync_fabric_req`` and one more
register from a request launched on the same fabric edge as the reload.
The head could therefore load the reloaded word with about one core cycle
of margin before the flush, and none if the request's path was the slower.
Zero-delay simulation keeps the margin, so no port-level bench shows it.

The entries now load once in a reset, on the fabric edge where the core's
echo ends the fabric request. The core half is flushed from before that
echo until after the request's fall has crossed, and the write pointer is
0 by then, so no entry changes while the core can read it.
``tests/cdc_fifo`` runs ``dla_cdc`` alone at three clock ratios with 1,101
reset episodes and fails when an entry changes while it is covered, unread
and not flushed::

  old:  FAIL at 308.750 ns: entry 2 changed from 00021bed to 00023be5 while covered and unread by the core; ...
        cdc_fifo: 6 resets, 30 words, FAIL
  new:  cdc_fifo: 1101 resets, 8260 words, PASS

The same bench showed that a fabric reset brings the write pointer's reset
into ``write_gray_sync`` one core cycle before ``core_fifo_reset`` rises,
in the old RTL and the new. For that cycle the core's count wraps and the
head may load an entry, which is now stale but stable. ``head_valid`` then
rises with the flush, and ``dla_seq`` takes no head while flushed, so the
word is dropped. The pointer's reset is not a Gray step, so with real delays
the core can see any value for a cycle; the flush follows within two more
core cycles, and a command needs four from the head load to issue.

Run 39
------

``RECORD=1 make -k -j2 signoff NUM_THREADS=8`` in a fresh clone whose build
folder was empty. The lane's stages began alone on ``681b643`` (their inputs
are the same in every later commit); the clone was then moved to
``532a918``, which adds the mends, their tests and the ECO route's retry,
and make ran over the whole project from there. ``6d7e1f2``, which changes
only the ECO placement's slew margin, was pulled in while the base top was
being placed, before any top ECO stage started. In make the lane's ``lock``
check read N/A, as the clone's folder held no locked limits to compare; it
was run alone afterwards (``--only lock``, PASS) once they were in reach, as
they were for the top.

=========================== ===================================== =====================================
figure                      ``dla_lane``                          ``leery_dla``
=========================== ===================================== =====================================
sign-off                    SIGNOFF PASS, 27 passed (``lock``     SIGNOFF FAIL, 28 passed, ``ir``
                            N/A, passed alone)                    failed
setup WNS func SS/TT/FF     +12.2 / +117.7 / +168.7 ps            +17.8 / +145.8 / +191.1 ps
setup WNS shift SS/TT/FF    +9,012 / +9,118 / +9,169 ps           +323.6 / +514.3 / +623.9 ps
hold WNS SS/TT/FF           +18.0 / +12.5 / +9.9 ps               +9.7 / +9.1 / +5.0 ps
static IR drop              0.41%                                 VSS 2.60% (18.2 mV), limit 2.5%
DRC, LVS                    0, pass                               0 in the sampled windows, pass
power                       36.97 mW                              306.2 mW
utilisation                 64.48%                                76.3%
=========================== ===================================== =====================================

The lane's figures equal run 37's to the last digit. The top's global
placement gave another layout again (it does not repeat, see R022), and
this one fails static IR drop on VSS::

  FAIL  ir           1 of 2 items passed, 1980 s
          fail drop/VSS: 2.5993 % (at most 2.5), 18.2 mV at clkbuf_leaf_15_u_egress.data_clk (600.048, 188.46)

The 11 pins over 17.5 mV all stand in one row pair at y = 188.46 um
between x = 597.7 and 600.4 um, beside lane 7 just above the spine: three
leaf buffers of the egress data clock's tree (``clkbuf_leaf_13``, ``_14``
and ``_15``), two of its dummy loads, a hold cell, and edge and fill cells.
``clkbuf_2_3__f`` and ``clkbuf_leaf_6`` of the same tree stand beside them
at 16.9 and 16.5 mV. The
outermost M5 straps of both nets stand at x = 595.4 to 595.7 um, since the
straps run every 5.4 um from the core's west edge and the next would lie
past its east edge at 600.5 um. The rows east of them are fed through the M1
and M2 rails alone, over up to 5 um. In the same rows at x = 590 to 596.5 um
the worst VSS drop is 12.1 mV (1.73%). The tree builder had put
``clkbuf_2_3__f`` and the dummy loads there, and the leaves followed their
registers into the corner of the egress zone. Run 37's tree left no clock
cell there and read 2.04%.

The strap blockage over the east pin strip is not the cause: it covers the
spine's rows only (y = 149.6 to 185.8 um), and the straps at 595.4 um run
the core's full height. A placement blockage over the pin strips was tried
first (trial 40t, from the floorplan at four threads) and stopped detailed
placement with 1,476 cells in blocked rows, since the port buffers stand
in the strip beside their pins; it was dropped.

Since ``6668a71`` the clock stage moves every clock buffer and dummy load
whose centre lies beyond the outermost M5 strap on either side 2 um inside
it, and legalises. Trial 40t ran the clock stage alone on run 39's placed
database at six threads:

============================== ==================== ====================
clock stage                    run 39               trial 40t
============================== ==================== ====================
clock cells beyond the straps  61 (by box edge)     none by centre, 8
                               at the stage's end   straddle a strap
setup WNS SS, placement        +12.1 ps             +11.1 ps
hold WNS FF, placement         +7.5 ps              +6.2 ps
============================== ==================== ====================

A first try that moved them 1 um inside, judged by the box edge, left 12 on
the bands after legalisation. The fix has not been routed or signed off.
The base top must be built again from its clock stage, and both revisions
after it.

Revisions in run 39
-------------------

Make went on with the revisions on the failing base. Revision 1's lane
matched run 37's ECO figures (2 cells added, 1 removed, 11 resized, 0 moved,
44 nets) and its placement database was byte-identical with the slew
margin of ``6d7e1f2`` (checked in a scratch run). Revision 1's top cone
copy added 3 cells with 3 spares, its placement none from repair, its flops
stage one flop and one hold cell, and its ECO route needed one retry for a
pin without access (22 nets routed, 0 violations). The state of the
revisions when this record was written is in the README; none of them was
signed off in run 39.

Run 41
------

Run 39's make was stopped during revision 1's top sign-off, and the base top
was begun again from its clock stage in the same folder on ``a7a32f4``
(``make build/leery_dla/6_final.gds NUM_THREADS=8``; the placed database of
run 39 was kept by its stamp)::

  SUMMARY leery_dla cts: setup WNS 11 ps (SS), hold WNS 7 ps (FF), 44061 instances, 246 s
  SUMMARY leery_dla global_route: setup WNS 13 ps (SS), hold WNS 7 ps (FF), 46231 instances, 822 s

The clock stage moved 53 clock cells off the side bands and left none, as in
trial 40t. Global routing ended with no overflow. Detailed routing was
running when these records landed, which stopped it; nothing of run 41 has
been signed off.

What was not done
-----------------

- No top configuration with the mended RTL is signed off. Revision 1's top
  reached GDS on run 39's failing base (4 cells added, 0 of 32,648 moved,
  134 nets rerouted or new) and its sign-off was stopped; revision 2's top
  was not built.
- The base top's flat timing and clock-tree check did not run in run 39.
- The command FIFO check runs with zero delay; no timing simulation of the
  crossing was run.
