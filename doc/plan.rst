Leery-DLA plan
==============

Leery-DLA is the DECIMAL128 lane array of the analytics query accelerator.
It holds eight identical lanes under a top that sequences them, on ASAP7 at
1.0 GHz. A lane is one hardened partition (``dla_lane``) with four
256 x 128 SRAMs, and the top (``leery_dla``) places it eight times as
``u_lane0`` to ``u_lane7``. The chip carries four such arrays. What software
sees at the ports and registers is specified in the interface document
(*Leery-DLA interface*); this page explains how the block is built and why it
is sized the way it is.

Data flow
---------

A query engine streams a column into the array over the 512-bit ingress
stream, four rows to a beat. The top writes each beat's rows into one entry
of four lanes, so row ``r`` ends up in lane ``r mod 8`` at entry
``r div 8``. The sequencer then issues one command to all eight lanes in the
same cycle. The lanes run in lockstep, each over its own 256 entries, and
each writes its results into a third tile. A STORE streams the result tile
out of the east edge to the aggregation engine, in the same layout.

Matched-scale ADD, SUB and CMP retire one entry per cycle in every lane, so
eight rows per cycle for the array. An ADD over a full tile (2,048 rows)
therefore takes 256 cycles plus the pipeline and spine latency, which must
stay below 17 cycles to meet the 7.5 rows per cycle of the interface
document. Multiplies, rescales and divides are iterative and take many
cycles per entry.

Lane
----

=============== ==========================================================
unit            role
=============== ==========================================================
``lane_booth``  radix-4 Booth recoder, partial products, carry-save tree,
                256-bit carry-save accumulator and retire adder; runs ALIGN,
                MUL, RESCALE and MULR
``lane_round``  rescale correction from the remainder, tie and above
                detection, round increment
``lane_srt``    radix-4 SRT divider for DIV and MOD
``lane_addsub`` 128-bit add, subtract and compare with overflow
``lane_ctrl``   command decode, entry walk, table constants, lane mask,
                status
``lane_tiles``  the four SRAM wrappers and their port selection
=============== ==========================================================

Add path
~~~~~~~~

ADD, SUB and CMP are fully pipelined. The path from the tile read to the
result write has six stages: address register, SRAM read, operand register,
adder, flags and write data, result write. The 128-bit carry-propagate adder
is the only deep logic on it. Every lane input and output is a flop close to
its pin, so the lane adds one command register at the front and one status
register at the back.

Multiply array
~~~~~~~~~~~~~~

The sizing parameter ``MUL_BITS`` (``W``, even, 8 to 24) is the number of
multiplier bits retired per pass. A pass Booth-recodes ``W`` bits into
``W/2`` partial products of 130 bits, adds them and the accumulator's sum and
carry in one carry-save tree, and shifts ``W`` resolved bits out through a
``W``-bit retire adder. One pass takes one cycle. At ``W`` = 16 a 128-bit
product takes 8 passes and a 256-bit multiplier 16 or 17. ``W`` is set to 8
from the first synthesis (see the floorplan section), which doubles those
counts: a MUL entry takes 20 cycles and a MULR entry 75.

RESCALE divides by ``10^K`` through a reciprocal multiply on the same array.
The table in tile T holds ``M_K`` and ``S_K`` so that
``floor(n * M_K / 2^S_K)`` is at most one below the quotient over the whole
range that can give a representable result. We then multiply the estimate
back by ``10^K``, correct once from the remainder, and round. MULR first
forms the full 256-bit product and rescales all of it, which takes about 33
passes plus overhead at ``W`` = 16, within 56 cycles per entry, and twice the
passes at 8.

``lane_round`` detects the tie (``2r = 10^K``) by equality, in parallel with
the magnitude comparison, and registers ``tie`` and ``above`` in two separate
flops. The increment is ``above | tie``. Both flops are kept through
synthesis, so that a round-half-even mode can later be added by changing the
increment alone.

Divider
~~~~~~~

``lane_srt`` retires one radix-4 digit (two quotient bits) per cycle from a
carry-save remainder, with the digit chosen from a short carry-propagate of
the top bits. The loop from the digit selection through the divisor-multiple
select across about 132 bits is the lane's expected binding path, together
with the round increment. The divider works on magnitudes, normalises the
divisor first, and takes a fixed number of cycles for every operand so that
the lanes stay in lockstep.

Memories
~~~~~~~~

Each lane has four ``fakeram_256x128`` (single port, 16.72 x 84 um, pins on
the left edge on M4). Its Liberty view is typical only, with a clock to
output of about 218 ps and setup and hold of 50 ps, so every timing figure
that depends on it is an estimate, and its delays are derated by 10% instead
of 5%. The SRAM's address, data and enables come straight from flops, and its
read data goes through at most a tile-select mux into a flop.

Top
---

=============== ===========================================================
unit            role
=============== ===========================================================
``dla_seq``     command decode and legality, tile scales, tile scoreboard,
                issue to the lanes, lane mask, completion, ``OP_CYCLES``
``dla_ingress`` AXI4-Stream subordinate, beats to lane tiles
``dla_egress``  AXI4-Stream manager, reads against credits into a skid buffer
``dla_regs``    AHB-Lite subordinate on ``fabric_clk``
``dla_cdc``     command FIFO with Gray pointers, joint reset, completion and
                status crossings
``sync_2ff``    two-flop synchroniser
``reset_sync``  core reset synchroniser with the test bypass
=============== ===========================================================

Lanes 0 to 3 form the lower row (west to east) and lanes 4 to 7 the upper
row. The spine between the rows carries the command, the write bus and the
read data, with a register stage at each lane column. Quarter ``q`` of a beat
belongs to column ``q``, so the lower and upper lane of a column share one
128-bit slice of the write bus. The command and the lane reset reach all
eight lanes through the same number of registers, and so do the completions
on their way back.

The egress issues tile reads only against free slots of its skid buffer. The
buffer is as deep as the round trip from the read request through the spine,
the lane's three-cycle read and back (about eight beats), so that a fall of
``m_axis_tready`` never loses a beat. At 512 bits a beat, the skid alone is
about 4,100 flops, so the top comes nearer 15,000 cells than 12,000.

Clocks, resets and modes
------------------------

============== ============== ======== =========
clock          port           func     shift
============== ============== ======== =========
``core_clk``   ``core_clk``   1.000 ns 10.0 ns
``fabric_clk`` ``fabric_clk`` 2.500 ns 10.0 ns
============== ============== ======== =========

The two clocks are asynchronous. Uncertainty is 30 ps for setup and 8 ps for
hold in both modes. Every crossing is a two-flop synchroniser or a word
qualified by one (the command FIFO's entries and the completion report), and
is bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``. The modes are ``func`` and ``shift`` (scan shift,
``scan_en`` at 1). All flops use synchronous reset, because no ASAP7 scan
flop has an asynchronous one.

``core_rst_n`` is synchronised by ``reset_sync`` and pipelined down the spine
to the lanes. ``fabric_rst_n`` is released synchronously to ``fabric_clk`` and
resets the fabric side directly, including the AHB address-phase flops and
``ahb_hreadyout``, so that a transfer in the first cycle after the reset is
taken. The command FIFO and the completion crossing are reset as one unit by
a handshake: each side latches its own reset request and holds its half in
reset until the other side reports that its half is in reset. A short core
reset that the fabric synchroniser could miss is therefore still seen.
Clock gates are enabled while their domain is in reset, so that synchronous
resets reach every gated flop.

Clock tree
~~~~~~~~~~

The clock root is ``core_clk`` at the southwest corner. Insertion is at most
595 ps and skew at most 100 ps over the top and all lanes together, at SS.
The budget is shared as derated SS figures:

===================================================== ========
share                                                 budget
===================================================== ========
pin (with its driving cell) to the lane clock pins    300 ps
lane clock pin to the lane's registers and SRAMs      250 ps
reserve                                               45 ps
===================================================== ========

An earlier split of 25 ps driver, 330 ps top and 230 ps lane, with the 5%
derate, came to 614 ps, which is why the shares are set on derated figures.
The top's tree is our own. The clock pin stands at the east end of the
control pins, under the east edge of lane 0, which still counts as the
southwest corner but lies 134 um nearer the spine's centre than the west
channel. Its trunk of SLVT ``BUFx16f`` repeaters, at most 150 um apart on
wires of twice the spacing, runs from the pin east along the south channel,
north up the channel between the second and third lane columns, and along
the spine to its centre. An H-tree along the spine carries the clock on to
the eight lane clock pins, which sit at the centre of each lane's spine
edge. With the pin in the west channel the trunk had five stages and the
lane pins came about 313 ps after the clock pin (run 31), over the top's
share of 300 ps. From the new pin it has four. ``fabric_clk`` is fed by a
buffer at its pin and repeaters up the channel between lanes 0 and 1, so
that its tree's root is not driven over lane 0 from the port. The top's registers and clock gates hang on four taps, one each for registers
and gates in each half of the spine, and each tap is delayed by ``BUFx4``
stages to the lanes' mean arrival. Inside a lane, the SRAM clock pins are
tapped about 25 ps early, so that their 50 ps hold is met by skew rather
than by hold buffers.

Scan
~~~~

Scan is full, with chains of at most 400 flops, one clock domain per chain,
stitched by location. An odb script of our own swaps ``DFFHQNx1`` for
``SDFHx1`` and stitches the chains, because ``scan_replace`` fails on ASAP7.
``SDFHx1`` has only a QN output, so every chain inverts at each flop. A lane
has 12 chains (4,800 flops at most), which come out to top ports, since a
chain cannot pass through two lanes within 400 flops. The top adds 20 chains
of its own, 19 for its ``core_clk`` flops and one for its ``fabric_clk``
flops, so the top has 116 chains in all. At the first synthesis the top has
7,320 ``core_clk`` flops (96% of 19 chains) and 382 ``fabric_clk`` flops.
No chain ends on a synchroniser's first stage.

Partitions and floorplan
------------------------

================ ================================ ============================ ========================
level            instances                        estimated cells              first outline
================ ================================ ============================ ========================
``dla_lane``     ``u_lane0`` to ``u_lane7``       24,000 and 4 SRAMs           about 121 x 121 um
``leery_dla``    top                              about 15,000 and 8 lanes     about 544 x 306 um
================ ================================ ============================ ========================

Utilisation is standard-cell area after scan insertion over the placeable
core, which is the core less the macros and their 2 um halos. Partitions
start at 46%. At about 3,400 um² of cells a lane needs 7,400 um² of
placeable area, 5,618 um² of SRAM and about 1,700 um² of halo, so about
14,700 um², or 121 um square. The outline is recomputed from the first
synthesis. The top is four lanes and five 12 um channels wide
(4 x 121 + 5 x 12 = 544 um) and two lanes, the 40 um spine and two 12 um
edge channels tall (2 x 121 + 40 + 2 x 12 = 306 um), which is 1.78:1.

The first synthesis came out well above these estimates. At ``MUL_BITS`` =
8, the smallest value and so the one nearest 24,000 cells, the lane has
37,766 cells (40,181 at 16), because the divider, the rescale and rounding
stages, the add path and the control do not scale with the multiplier width.
Its 4,600 um² of cells, with 0.073 um² more for each of 3,536 scan flops,
give 4,858 um², and at 46% of the placeable core the lane is 133.6 um on a
side, rounded to the row and site grid and the SRAM tracks as a die of
135.6 x 135.5 um. The top then has channels of 11.66 um (x) and 11.88 um
(y) on the grid and a spine of 40.5 um, so its die is 600.9 x 335.3 um
(1.79:1). The top itself has 18,478 cells, of which the egress skid and its
output stage take about 4,600 flops.

Lane frame
~~~~~~~~~~

The lane's pins are on its north edge, which faces the spine. The SRAMs
stand on the south edge as two facing pairs: A (MY) at the west corner and B
(R0) to its east, their pin edges facing across a 12 um channel, and T (MY)
and R (R0) likewise at the east corner. The operand registers sit in the A/B
channel and the adder just north of it. The Booth tree and accumulator fill
the band between the SRAM tops and the pins, and the divider and control take
the centre. Only R0 and MY are used.

Signal pins are on M5, which is vertical and so crosses the north edge, with
M3 kept spare. ``cmd_*`` and ``st_*`` sit at the centre with ``core_clk``,
``wr_*`` at the west and ``rd_*`` at the east. M6 carries the supply pins.
Every lane input and output is a flop within 15 um of its pin.

Top frame
~~~~~~~~~

The lanes stand in two rows of four about a horizontal spine 40 um tall. The
lower row is R0 and the upper row MX, so that all pins face the spine.
Channels between lanes and at the die edge are 12 um at most. ``s_axis_*``
pins are at the west end of the spine and ``m_axis_*`` at the east end, each
on M4 and M6 and registered within 20 um of its pins. The spine's M5 and M6
straps stop 4 um short of those pin edges, so that the pins keep their
tracks while the register zone is still fed from above. 515 stream pins at one end need the two layers
and the 40 um spine: M4 alone offers about 375 slots there. ``ahb_*``, both
clocks, both resets and ``scan_*`` are on the south edge near the southwest
corner, on M5 and M7, and reach the spine on M7 over lane 0. They are spread
evenly along lane 0's south edge (330 pins about 0.41 um apart), because
packed at its east end they filled the bottom row and the mouth of the
channel between lanes 0 and 1, where global routing overflowed. No cell can
stand over a lane, so a wire from the south channel to the spine over lane 0
would run 135 um of thin M7 unbuffered, which read up to 466 ps of slew at
SS in run 31. After global routing's repair, every such span of more than
60 um is moved into the nearest channel between lane columns, through
repeaters at most 45 um apart. The spine holds
the ingress and the AHB side at the west, the sequencer at the centre and
the egress at the east.

Port budgets of the lane
~~~~~~~~~~~~~~~~~~~~~~~~

The lane's inputs come from spine registers a few tens of microns away and
land on flops beside the pins, so most of the period is left to the top. The
lane is closed with inputs arriving at most 550 ps (at least 50 ps) and
outputs required at most 550 ps (at least 0 ps) after the mean clock arrival
at its registers.

Power
-----

Lanes have M1 and M2 rails, M5 straps over the SRAMs' M4 supply pins and M6
straps, which are the lane's supply pins. The top adds M7 straps that land on
the lanes' M6, and M8 and M9, which carry power only. Partitions route
signals on M1 to M6 and the top on M1 to M7.

Static IR drop is at most 3% per rail, shared as 0.5% inside a lane and 2.5%
from the top's feed points to the lane pins, with 4 mW counted for each SRAM.
The top is fed from the chip's bump pads over the block, taken as 16 um VDD
and VSS pads on a 50 um grid for each rail, each pad fed as points along the
M9 straps under it. A single feed point per 50 um bump read 2.2 to 2.7% of
drop at about 1.3 W/mm², which is more than the top's share, so the pads'
width is modelled. SLVT cells are at most 25% of the cells at each level.

Late changes
------------

Two changes are expected after the netlist is frozen, both by ECO on the
routed databases with the floorplan, pins, macros and clock tree frozen, at
most 150 added cells and 1% of instances moved per level:

- Rescale gains round-half-even beside half-up, selected by a new CTRL bit
  (bit 2, reserved now) that is copied into the command's RSVD bit when the
  command is written into the FIFO, so that the mode stays in order with its
  command.
- The top gains per-lane sticky overflow and divide-by-zero flags at the
  reserved address 0x020, cleared over AHB-Lite, from the lane status that
  already reaches the top.

The provisions are in the design now: RSVD is live through the FIFO, the
spine and the lane's command register (a lane reports it as illegal), the
register fields are reserved, ``tie`` and ``above`` are separate kept flops,
the per-lane status reaches the top, spare cells stand near the rounding
stage and the register block, and the starting utilisation leaves room.

Spare cells are placed after global placement, at the centre of the logic
that each change touches, and legalised with the rest. Their gate inputs are
tied low through tie cells, their outputs are open, and the gates are kept
from repair. Their flops hang on the clock root, so that the tree builder
takes them as ordinary sinks and a change can use them without a new clock
wire. The mix follows the expected changes:

============= ======================= ========================================================================= =============
level         beside                  cells                                                                     count
============= ======================= ========================================================================= =============
``dla_lane``  ``u_booth.u_round``     4 NAND2, 4 NOR2, 2 AOI21, 2 AO21, 2 OA21, 4 INV, 2 AO22, 2 XOR2, 2 DFFHQN 24 and 4 ties
``leery_dla`` ``u_regs`` (fabric_clk) as the lane's, with 4 DFFHQN                                              26 and 4 ties
``leery_dla`` ``u_cdc`` (core_clk)    as the lane's, with 4 DFFHQN                                              26 and 4 ties
============= ======================= ========================================================================= =============

The lane's set covers the new increment ``above | (tie & (half_up |
quotient_lsb))`` in one AO21 and one OA21 or in NAND and NOR gates, with its
select, and the top's sets cover a register bit and its write enable in each
domain. AO22 stands in for a two-input mux, which the kit lacks. A spare
cell's name begins with ``spare_``, and the cell counts list spares apart
from logic cells.
