Integration notes
=================

These notes are for the chip team that places Leery-DLA. They give what the
block assumes of its surroundings and what it hands over. The behaviour at
the ports is specified in the interface document (*Leery-DLA interface*).

Hand-off views
--------------

``make`` builds every view from the repository. For each revision the block
hands over the GDS, the LEF abstract, Liberty at the SS and FF corners, the
final netlist, the extracted SPEF and the SDC of each mode (``func`` and
``shift``). The lane partition's views are included, because the top's GDS
instantiates the lane's cell eight times.

Placement
---------

The block is a rectangle of about 1.8:1 with its ingress pins at the west end
of the horizontal centre line and its egress pins at the east end, on M4 and
M6. The decompression engine should sit against the west edge and the
aggregation engine is expected across the die to the east. AHB-Lite, both
clocks, both resets and the scan ports are on the south edge along lane 0,
from x = 12.2 um to about 146 um, on M5 and M7. The block routes signals on M1 to M7 and
leaves M8 and M9 to power, so the chip may route over it only on M8 and M9
between the block's straps, and nowhere in its power grid's pitch.

Timing at the ports
-------------------

Budgets are counted from the mean clock arrival at the block's registers, at
the SS corner, with 5% OCV and the uncertainties of the plan.

=================== ============ ===================== ======================
ports               clock        outside input delay   outside output delay
=================== ============ ===================== ======================
``s_axis_*``        core_clk     at most 400 ps        at most 400 ps
``m_axis_*``        core_clk     at most 500 ps        at most 500 ps
``ahb_*``           fabric_clk   at most 1.1 ns        at most 1.1 ns
``fabric_rst_n``    fabric_clk   at most 1.1 ns
``core_rst_n``      none         asynchronous
=================== ============ ===================== ======================

Every data input is assumed driven by a ``BUFx4_ASAP7_75t_R`` and every
output loaded with 5 fF. The clocks are assumed driven by a
``BUFx8_ASAP7_75t_R``. The clock root is ``core_clk`` on the south edge at x = 147.1 um, the
east end of the control pins near the southwest corner, where the chip
spine drops it. Insertion from that pin to every
register and SRAM of the block is at most 595 ps and skew at most 100 ps at
SS, so that the block balances with the query engines that share its
streams.

Power
-----

The block's supply straps end on M9. For the static IR-drop budget (2.5% of
the supply from the feed points to the lane pins, and 0.5% inside a lane)
the block is taken to be fed from the chip's bump pads over it: 16 um VDD
and VSS pads on a 50 um grid for each rail, each pad feeding the M9 straps
under it along its width. A package with sparser bumps over the block must
recheck the drop. Each SRAM is counted at 4 mW.

Bring-up
--------

After both resets, software loads the table into tile T with one LOAD of
167 beats (entries 0 to 166, with the unused entries sent as zero), as the
interface document's table section lists. A reset never changes the SRAMs,
so the table survives a core reset and is lost only with power.

Software should set CTRL.UPSTREAM_RESET to 1 while the upstream engine's
reset is tied to ``core_rst_n``, and leave it at 0 otherwise.
