Integration notes
=================

Leery-DLA goes into the chip as one hard block, ``leery_dla``, with a die of
600.9 x 335.3 um. It holds eight placements of the lane partition
``dla_lane`` (135.6 x 135.5 um, four SRAMs each) in two rows about a
horizontal spine. These notes give what the block hands over and what it
assumes of the chip around it. The behaviour at the ports and registers is
specified in *Leery-DLA interface*, and the sizes and budgets are derived in
*Leery-DLA plan*. Figures of the base design come from run 37, the release
run on commit ``79674bc``.

Hand-off views
--------------

``make handoff`` writes the views of the base design and of both revisions
into ``build/handoff/REVISION/LEVEL/``, where REVISION is ``base``, ``rev1``
or ``rev2`` and LEVEL is ``dla_lane`` or ``leery_dla``. The views are taken
from the level's final database. A revision whose database is missing is
first built by its ECO stages (*Leery-DLA ECO revisions*).

======================================= ======= ==========================================
file                                    folder  contents
======================================= ======= ==========================================
``LEVEL.gds``                           both    layout (the top's holds the lane's cell)
``LEVEL.v``                             both    final netlist
``LEVEL_SS.spef``, ``_TT``, ``_FF``     both    extracted parasitics
``LEVEL_func.sdc``, ``LEVEL_shift.sdc`` both    constraints of each mode
``dla_lane.lef``                        lane    abstract
``dla_lane_SS.lib``, ``_TT``, ``_FF``   lane    timing model
======================================= ======= ==========================================

ASAP7 has one set of RC rules, so the three SPEF files hold the same
extraction and the corners differ only in their cell libraries. Each SDC is
its mode's constraints read on the final database and written out whole by
``write_sdc``, with all values resolved and nothing sourced. Times are in
ps and capacitances in fF, and both clocks are propagated. The port delays
name the register whose clock they count from (see Port budgets), so they
apply when the block is timed from its netlist and SPEF. The lane's Liberty
is written from its final database and SPEF at each corner, holds the clock
latency inside the lane, and has no driver on ``core_clk``.

Revision 2 changes only the top, so its lane folder holds revision 1's lane.
Each folder also keeps the log of each SDC session. There is no LEF abstract
or Liberty model of the top yet, and the scan chain lists are not copied
(see Scan).

None of these views is in the repository. ``make handoff`` ran as a whole in
run 37, on the release commit ``79674bc``, and built every view above for
the base and both revisions from that run's final databases (2.6 GB in
all); each SDC was written out whole, and none sources a file. Revision 2's
views come from its routed database, which sign-off does not pass
(``electrical``, and the cell goal; *Leery-DLA*, section Release 1.0).

Pins, sides and layers
----------------------

The block routes signals on M1 to M7 and keeps M8 and M9 for its power grid.
A lane routes on M1 to M6, so the top's M7 crosses the lanes. The chip may
route over the block only on M8 and M9, in the gaps between the block's
straps (1.6 um wide, in VDD and VSS pairs every 12.5 um on both layers).

The decompression engine should sit against the west edge, and the
aggregation engine is expected across the die to the east. Pins of the top,
from run 37's final layout:

======================================================== ===== ====== ====================== ===========================
ports                                                    pins  edge   range                  layers
======================================================== ===== ====== ====================== ===========================
``s_axis_*``                                             515   west   y = 147.5 to 187.9 um  M4 (297) and M6 (218)
``m_axis_*``                                             515   east   y = 147.5 to 187.9 um  M4 (299) and M6 (216)
``ahb_*``, ``fabric_clk``, both resets, ``scan_*``       330   south  x = 12.2 to 146.4 um   M5 and M7, alternating
``core_clk``                                             1     south  x = 147.1 um           M5
``VDD``, ``VSS``                                         2     none   over the whole die     M9, 48 straps a rail
======================================================== ===== ====== ====================== ===========================

The stream pins span the spine's height at each end, and each is registered
within 20 um of its pin. The south pins are spread along lane 0's south edge
about 0.41 um apart. Their order
follows the x of their loads in placement, so the final DEF, not a list
here, gives each pin's place. ``core_clk`` stands at the east end of that
row.

The lane's signal pins are all on its north edge on M5, facing the spine.
The upper row is mirrored (MX), so its pins face down.

=========================================== ===== =========================
lane ports                                  pins  range
=========================================== ===== =========================
``wr_*``                                    139   x = 21.6 to 48.8 um
``core_clk``                                1     x = 67.8 um (the middle)
``cmd_*``, ``st_*``, reset, ``scan_*``      59    x = 71.9 to 86.8 um
``rd_*``                                    140   x = 86.9 to 100.2 um
``VDD``, ``VSS``                            2     M6, 75 straps a rail
=========================================== ===== =========================

Port budgets
------------

A budget counts from the clock arrival at one register, the one nearest the
mean arrival over the block's registers, which the SDC names with
``-reference_pin``. An input delay is the time that the chip may take from
that arrival to the pin, and an output delay the time that it needs from the
pin to the next edge. The minimum is 0 for each port below.

===================================================== ============ ============ ============
ports                                                 clock        input delay  output delay
===================================================== ============ ============ ============
``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` core_clk     400 ps
``s_axis_tready``                                     core_clk                  400 ps
``m_axis_tready``                                     core_clk     500 ps
``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` core_clk                  500 ps
``ahb_*`` inputs, ``fabric_rst_n``                    fabric_clk   1,100 ps
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``      fabric_clk                1,100 ps
``scan_en``, ``scan_mode``, ``scan_in[114:0]``        core_clk     400 ps
``scan_out[114:0]``                                   core_clk                  400 ps
``scan_in[115]``                                      fabric_clk   400 ps
``scan_out[115]``                                     fabric_clk                400 ps
``core_rst_n``, shift mode only                       core_clk     400 ps
===================================================== ============ ============ ============

Inputs other than the clocks are taken as driven by a ``BUFx4_ASAP7_75t_R``,
both clocks by a ``BUFx8_ASAP7_75t_R``, and outputs as loaded with 5 fF.
Uncertainty is 30 ps for setup and 8 ps for hold on both clocks, the
derates are 0.95 early and 1.05 late, and the SRAM's delays take 0.90 and
1.10. Sign-off holds the SDC to these budgets.

Sign-off extracts the wires afresh, with its own via resistances, and picks
the reference register at each corner. ``flow/handoff.tcl`` reads the final
database and the flow's own SPEF of it before the constraints, and picks the
register once, at SS, for every corner. The two extractions differ, so the
hand-off SDC can name another register than sign-off timed against.

``core_rst_n`` is asynchronous in functional mode. It has no input delay
and reaches only the first flop of the core reset synchroniser, over a wire
bounded by one core period with no hold check. It must stay low for at least
four ``core_clk`` cycles (*Leery-DLA interface*, section Resets). In shift
mode ``scan_mode`` bypasses the synchroniser and the tester drives
``core_rst_n`` in step with ``core_clk``. ``fabric_rst_n`` is released in
step with ``fabric_clk`` and takes the bus budget, and its path to the core
side's synchroniser is bounded by the fabric period. In functional mode
``scan_en`` and ``scan_mode`` are held at 0, and the paths from ``scan_in``
and to ``scan_out`` are false, because the chains end up to 500 um from
their pins.

The lane is closed with inputs at 50 to 550 ps and outputs at 0 to 550 ps
from the mean arrival at its own registers, which the top meets from its
spine registers.

Clocks
------

============== ================ ========= ===================================
clock          func             shift     pin
============== ================ ========= ===================================
``core_clk``   1.0 ns (1 GHz)   10 ns     south edge, x = 147.1 um, M5
``fabric_clk`` 2.5 ns (400 MHz) 10 ns     south edge, x = 97.0 um, M5
============== ================ ========= ===================================

The two clocks are asynchronous, and the crossings are synchronised inside.
``core_clk`` is the root for the top and all eight lanes. Its trunk runs
east along the south channel, north between the second and third lane
columns and along the spine to an H-tree that ends at the lanes' clock pins.
``fabric_clk`` clocks only the top's fabric side (the AHB-Lite registers and
the fabric half of the command FIFO) and is buffered at its pin.

The figures below are at the SS corner, from the project's own flat timing
script (``tests/timing/``) on run 37's netlists and SPEF of both levels.
They are late arrivals with the SDC's derates and a ``BUFx8`` on each clock
pin.

=================================================== ===================== ==========
figure                                              run 37                limit
=================================================== ===================== ==========
``core_clk`` insertion, pin to the latest register  538.3 ps              595 ps
``core_clk`` skew over the top and lanes            90.1 ps               100 ps
top share, pin to the latest lane clock pin         273.3 ps              300 ps
lane share, lane clock pin to its registers         246.6 ps              250 ps
``fabric_clk``, pin to the top's registers          219.9 to 262.7 ps     none
=================================================== ===================== ==========

The SRAM clock pins are tapped about 25 ps early on purpose (461.6 to
497.9 ps) and are left out of the skew. Sign-off of the top in run 37 read a
skew of 46.2 ps over the top's registers, a port skew of 23.7 ps
(limit 50 ps) and a clock-pin slew of 27.4 ps (limit 60 ps).

The port budgets' reference arrival at the top's port registers, as
sign-off reports it (``clock_arrival``, the mean that its port skew check
gives), read as follows in run 37:

============== ======== ======== ========
clock          SS       TT       FF
============== ======== ======== ========
``core_clk``   476.8 ps 373.7 ps 316.7 ps
``fabric_clk`` 226.2 ps 179.3 ps 153.9 ps
============== ======== ======== ========

To balance the block with the engines on its streams, the chip's tree should
take the ``core_clk`` pin as a sink with this arrival as its insertion
delay, and drive it at least as strongly as a ``BUFx8``.

Power
-----

The block's grid ends in its M9 straps, which are its supply pins. The
static IR budget is 3% of the supply per rail, shared as 2.5% from the feed
points to the lane pins and 0.5% inside a lane. The block is closed as fed
from the chip's bump pads over it, taken as 16 um VDD and VSS pads on 50 um
grids. VDD pads start at (25, 25) um and VSS pads are offset by 25 um in x
and y. Each pad feeds the M9 straps under it at points 4 um apart across its
width (840 VDD and 660 VSS points). A package with sparser bumps over the
block must recheck the drop.

=============== ============================== ================================== =============
figure (run 37) top                            one lane                           limit
=============== ============================== ================================== =============
VDD drop        2.39% (16.7 mV)                0.41% (2.89 mV)                    2.5% and 0.5%
VSS drop        2.04% (14.3 mV)                0.40% (2.79 mV)                    2.5% and 0.5%
power           306.2 mW, 295.7 mW of it lanes 36.97 mW, 27.35 mW of it the SRAMs
=============== ============================== ================================== =============

Power is at the TT corner in functional mode, with the activity of the
benches' workload run (``test=workload``) on the final netlist at 1 ns on
``core_clk`` and 2.5 ns on ``fabric_clk``. Glitches are not counted. The top
counts each lane at the lane's own 36.97 mW. The drop is static at that
power, with ideal supplies at the feed points.

Scan
----

Every flop is an ``SDFHx1`` on one of 116 chains, each from ``scan_in[i]``
to ``scan_out[i]``. Chains 12l to 12l + 11 pass through lane ``l`` on the
lane's own 12 chains, chains 96 to 114 hold the top's ``core_clk`` flops and
chain 115 its ``fabric_clk`` flops. A chain keeps to one clock domain, holds
at most 400 flops and never ends on a synchroniser's first stage.

============================ ============ ================================
chains                       clock        flops a chain (run 37)
============================ ============ ================================
0 to 95 (12 a lane)          core_clk     294 or 295 (3,538 a lane)
96 to 114                    core_clk     393 or 394 (7,478 in all)
115                          fabric_clk   382
============================ ============ ================================

``scan_en`` at 1 shifts (each ``SDFHx1`` takes SI) and opens the clock
gates. ``scan_mode`` at 1 makes ``core_rst_n`` bypass the core reset
synchroniser, so that the tester drives the core reset directly. A lane does
not read its ``scan_mode``. Shift runs both clocks at 10 ns, as the shift
SDC gives.

``SDFHx1`` has only a QN output, so each flop inverts and a chain of odd
length returns its input inverted. In run 37 the chains of 295 and 393 flops
invert and those of 294, 382 and 394 do not. The flow times the chains' hold
on the first edge, scan ports included, and repairs it. The scan inputs are
padded beyond the hold margin (20 ps on the ``core_clk`` chains, 15 ps on
chain 115), because a chain's first register can be clocked later than the
reference register. Run 37 closed shift mode at +319.0 ps of setup at SS
and +6.7 ps of hold at FF over both levels. Neither mode is a capture mode
(``scan_en`` at 0 with ``scan_mode`` at 1), so capture cycles are timed only
as far as the functional mode covers them.

The flow writes each level's chain list to
``build/LEVEL/reports/scan_chains.txt``, and a revision's to
``build/REVISION/LEVEL/reports/scan_chains.txt``. A line gives the chain,
its length and its flops from ``scan_in`` to ``scan_out``.
The top's list holds chains 96 to 115, and the lane's list its own 12
chains. The hand-off does not copy these lists yet. ``tests/scan_shift/``
shifts a random pattern through all chains of the final netlists and
checks each chain's length, polarity and order against the lists. It passed
at both levels in run 37, for the base and both revisions.

Revisions
---------

Revision 1 adds round-half-even, in the lane and at the top. Revision 2 adds
the per-lane sticky flags at the top alone and keeps revision 1's lane. Their
behaviour is specified in *Leery-DLA interface*, sections Revision 1 and
Revision 2, and how they are built in *Leery-DLA ECO revisions*.

================= ====================== ============================== ==============================
                  base                   revision 1                     revision 2
================= ====================== ============================== ==============================
RESCALE, MULR     half up                half up or half even           as revision 1
CTRL bit 2        reserved, reads 0      ROUND_EVEN                     ROUND_EVEN
CMD bit 4 (RSVD)  illegal when 1          ignored, carries the mode      as revision 1
0x020             reserved, reads 0      reserved, reads 0              LANE_FLAGS
lane              base                   revision 1                     revision 1
top               base                   revision 1                     revision 2
================= ====================== ============================== ==============================

ID reads 0x444C_4101 in all three, so the chip must record which one
it places. Each revision starts from the previous one's final database with
the pins, outline, macros and clock tree frozen, and sign-off holds it to
them. New flops join existing leaves of the tree. The revisions are
therefore interchangeable in the floorplan. Their timing views differ,
because the netlist, SPEF and lane Liberty change with each, and the
reference registers and chain lists can: in run 37, revision 2's chain
115 holds 400 flops, 18 more than the base's and at the limit. The
revisions' figures are in *Leery-DLA*, section Release 1.0, and none is
given here.

Estimates
---------

The SRAM (``fakeram_256x128``) has a Liberty view at the typical corner
only, which the flow uses at every corner with its delays derated by 10%
instead of 5%, in the lane's constraints and in the flat timing script.
These figures rest on it and are estimates:

- SRAM timing at SS and FF, and so the slack of paths to and from an SRAM
  at those corners, in the lane and in the flat timing of both levels.
- The SRAM's 50 ps hold, which the early tap of its clock pins meets by
  skew.
- Power and IR drop, which count each SRAM with 4 mW beyond what its
  Liberty states: the lane's 36.97 mW, the top's 306.2 mW and both levels'
  drops.

Bring-up
--------

After both resets, software loads the table into tile T with one LOAD of
167 beats (entries 0 to 166, with the unused entries sent as zero), as
*Leery-DLA interface*, section Table T, lists. A reset never changes the
SRAMs, so the table survives a core reset and is lost only with power.

Software should set CTRL.UPSTREAM_RESET to 1 while the upstream engine's
reset is tied to ``core_rst_n``, and leave it at 0 otherwise.
