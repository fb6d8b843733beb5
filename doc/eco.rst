Leery-DLA ECO revisions
=======================

After the netlist freeze the two late changes of the plan reach the routed
databases by ECO, and both revisions ship. Revision 1 is the base design with
round-half-even, in the lane and at the top. Revision 2 is revision 1 with the
per-lane sticky flags, which change only the top, so its top holds revision
1's lane. The behaviour of each revision is specified in the interface
document (*Leery-DLA interface*, sections Revision 1 and Revision 2).

We never rebuild a revision from the RTL. Each level starts from the previous
revision's final database with its floorplan, pins, macros and clock tree
frozen, takes the revision's logic by a cone copy, and goes through placement,
routing, repair, fill and GDS in stages that each write a checkpoint. At most
150 cells may be added and at most 1% of the instances moved at each level.

Sources and synthesis
---------------------

Every RTL, model and bench change of a revision is a patch in ``eco/rev1/``
or ``eco/rev2/`` (``rtl.patch``, ``tb.patch``, ``model.patch``, applied with
``patch -p1`` from the repository's root). Make copies the sources into
``build/rev1/src``, applies revision 1's patches, and copies that tree into
``build/rev2/src`` for revision 2's. Each changed level is then synthesised
from its copy with the base flow's synthesis script. That netlist is the
reference of the cone copy and of sign-off's equivalence check (``[files]
synth``). Revision 2's reference is mapped without ABC's structural choices
and sizing (``ABC_KEEP_STRUCTURE``), so that the nets that its RTL keeps for
the cone copy keep the structure that the RTL gives them (see Cone copy). The design files ``designs/*_rev1.json`` and ``designs/*_rev2.json``
point the benches, the model and the RTL checks at the same copies.

Building a revision
-------------------

``make rev1-eco`` builds revision 1's lane to GDS, its views and revision 1's
top to GDS, and ``make rev2-eco`` builds revision 2's top on them. The base
databases under ``build/dla_lane`` and ``build/leery_dla`` are read, and their
content goes into the stamps of the stages that read them; they are order-only
prerequisites, so that a build from an empty folder makes the base first and a
base rebuilt unchanged does not rerun a revision. The stages of one level, in
``build/REVISION/LEVEL``:

=============== ======================= ====================================================
stage           script                  work
=============== ======================= ====================================================
``eco_1_cones`` ``flow/eco/cones.py``   cone copy into the start database, wires taken off
                                        every net whose pins change
``eco_2_place`` ``flow/eco/place.tcl``  new cells beside their logic, new flops within 20 um
                                        of a leaf buffer of their clock, a new driver for a
                                        start net that the patch loads four times or more,
                                        legalised with every start cell locked, new flops
                                        onto the nearest leaf of their clock, far inputs
                                        onto the copy with the earliest arrival, repeaters
                                        for far moved start pins, timing repair of the new
                                        cells and nets
``eco_3_flops`` ``flow/eco/flops.tcl``  new flops into the nearest chain of their domain,
                                        with the scan enable of the flop they go ahead of,
                                        hold cells on stitched shift paths short of margin
``eco_4_route`` ``flow/eco/route.sh``   incremental global routing of the stripped nets,
                                        detailed routing, antenna check and repair; up to
                                        three tries, each stripping the nets of pins without
                                        access or of violations that the last one left
``eco_swaps``   ``flow/eco/swaps.tcl``  flavour swaps on failing paths, clock cells kept
``6_final``     ``flow/6_final.tcl``    swaps applied, fill, extraction and final timing
``gds``         ``flow/stream.py``      GDS, with the revision's lane GDS at the top
``eco_compare`` ``flow/eco/compare.py`` cells added, removed, resized and moved, and nets
                                        rerouted, against the start database
``abstract_*``  ``flow/abstract.tcl``   the lane's LEF and Liberty, one corner a session
=============== ======================= ====================================================

Cone copy
---------

ABC maps the flat netlist afresh, so a three-gate RTL change moves a tenth of
the gates and no gate name can be trusted. We match by function instead. ABC
sweeps both netlists together, which proves most endpoints unchanged and pairs
every revision net with any database net of the same function. Registers are
matched by name, and a register that synthesis named afresh (revision 1's
``cmd_op_q[4]`` became ``u_booth.half_even``) keeps its database flop when its
next state then proves equal. Synthesis also merges equal registers, and which
copy it keeps changes from run to run. The five core reset registers
(``core_rst_n_q`` and ``column_rst_n[0]`` to ``[3]``) show it: the base merges
``column_rst_n[1]`` into ``core_rst_n_q``, revision 1's synthesis merges
``[3]`` and revision 2's merges ``[0]``, so the lanes of one column take their
reset from ``core_rst_n_q`` in one netlist and from their column's register in
the other. Sign-off matches registers by name, so the layout must keep the
revision's copies and wire them as the revision does. Where a class of equal
registers keeps one of them under its name in both netlists, a copy that the
revision lacks is removed and one that it adds becomes a new flop beside its
loads. A copy renamed in place would drive the other column's lanes from where
it stands: renamed, revision 1's ``column_rst_n[3]`` would feed lanes 1 and 5
from beside lanes 3 and 7, 300 um away. A class with no register kept in both
(a register named afresh) is paired by name as above. For the endpoints that differ, bit-parallel
simulation looks for a database net whose loads towards them can take either
a revision net or the old net qualified by one gate of two revision nets, and
ABC proves each proposal before it is taken. Counter-examples come with
their one-flip neighbours, so that a rounding tie, which random patterns
never reach, is seen with and without its mode. The search may make 300
proposals in all, since each of revision 2's sixteen read-data bits took a few
that failed their proof before the one that held. What the search cannot mend
is copied endpoint by endpoint from the revision, and gates left without a
load are swept.

A revision net has many copies in the database (a port and its input buffer,
a net and its repeaters). A new gate reads a port through its input buffer,
never from the port's own net. A gate that would read an input from farther
than 30 um, and a start cell's input that the search moves to another net,
take another copy of that net: the one with the earliest estimated arrival at
the pin among the copies whose driver stands within 110 um of it, or the
nearest copy when none does. The estimate counts 25 ps for each gate behind
the copy, back to the registers and ports of its cone, and 0.43 ps/um plus
0.0015 ps/um² for each wire between them, the quadratic term being the wire's
own resistance. These figures fit the top's placement estimate at SS for a
pair of lane pins driven from 30 to 340 um away, and 110 um is about as far as
a BUFx3 drives them within the 272 ps of slew that ECO repair keeps. Distance
alone is not enough, because the nearest copy can be the last of a long buffer
chain. For example, revision 2's synthesis gives lanes 0 and 4 their reset
from ``core_rst_n_q``, which stands at the spine's east end, and the copy of it
nearest to those lanes is the eighth stage of its buffer chain along the
spine. By arrival they take the seventh, about 45 um farther off and 29 ps
earlier on the placement estimate.

After placement, the placement stage makes the same choice on its own timing
for a new cell whose input net has no start pin within 30 um. Among the copies
in that net's buffer tree within 110 um, it takes the one whose nearest start
pin has the earliest arrival on the placement estimate, plus the same wire
estimate from there. Lane 0 blocks metal 1 to 6, so a wire from the south
channel to the spine is routed round it at one and a half to two times the
length that the placement estimate takes. A start pin that the cone copy moved
onto a net whose start pins all stand farther than 30 um away reads that net
through a new BUFx12f repeater, placed three quarters of the way from one of
the net's copies to the pins, when the placement estimate then gives the pins
an arrival at least one stage (25 ps) earlier. Moved pins of one net within
110 um of each other share a repeater. Each copy in the net's buffer tree
within 440 um is tried, and a trial that takes the pins or the repeater's
input past 272 ps of slew is not used. The repeater is needed because repair
may not rebuffer a net that reaches start cells. Revision 1's lanes 3 and 7
and revision 2's lanes 0 and 4 take their reset through such a repeater. A new
flop's scan enable is the one of the flop that it is stitched ahead of, a leaf
of the enable's buffer tree.

Revision 2's RTL is written for a small patch. The read data of the earlier
revisions, the load term of LANE_FLAGS and the flags shown are kept nets, so
that the search finds each read-data bit as the old bit ORed with one new
term, and the pending and held words are AND-OR terms on kept strobes. These
took revision 2's trial on run 34 from 233 new cells to 189. The cone copy and
its comparison run with a fixed Python hash seed, so that a run repeats
exactly.

A spare that an earlier revision used goes back to the nearest tie-low net of
the spares, with its output off, when the patch removes its loads: revision
2 removes revision 1's AND-OR of the FIFO word behind two spares, whose
outputs then reached no pin, which detailed routing refuses (``DRT-0222``).

A new gate is taken from a spare of the same kind within 30 um of its inputs
where there is one, so a change that fits the spares is made in metal alone.
Farther spares cost too much wire. Revision 1's decode change on a spare NOR2
75 um from its logic missed setup by 149 ps at SS, so the lane's revision 1
has two new cells beside one spare XOR2. The stage fails on any endpoint that
ABC does not prove equal after the patch, and on more than 150 new cells
(250 for revision 2, whose patch is over the goal and is built so that the
miss is measured; the goals check still judges it against 150).

Placement and repair
--------------------

Every start cell keeps its place: the new cells start at the mean of the
cells on their signal nets and are legalised with the start cells locked, and
new flops then go onto the nearest leaf buffer of their clock. A new flop
that starts farther than 20 um from every leaf buffer of its clock starts 20
um from the nearest, and its logic's start points are worked out again. In a
build of revision 2 without this step, LANE_FLAGS flops stood up to 156 um
from their ``fabric_clk`` leaf buffer and held-word flops up to 98 um from
theirs; the leaf wire delayed their clock by up to 38 ps at FF, and three
paths into them missed hold by up to 12.4 ps after routing. The flops stage
then puts a hold cell of the flow's set in front of a stitched shift path
(a new flop's SI, or the SI of the flop that it goes ahead of) that the
placement estimate gives less than the flow's hold margin, the smallest cell
that meets it; a path from a ``scan_in`` port is left to the port's budget,
which the base's hold cells meet. Repair timing on the
placement estimate may size the new cells and buffer their nets, and nothing
else: every start cell, and every net that reaches one, is dont_touch while it
runs, since a rebuffering move takes a net's loads apart and stops on a locked
cell (``ODB-0370``). A start net that the patch gives four new loads or more
therefore hands them to a new driver beside them, which repair may size: a
copy of the driving gate on the same inputs, which adds no stage, or a buffer
after a driving flop or after a spare whose loads are all new. Revision 2's
held and pending words read ``report_send``'s decode from sixteen and seventeen
new cells; on the start AND5 and NOR2 of that decode they reached 697 and 644
ps of slew at SS, and repair, barred from them, saw -545 ps. Revision 1 has
no start net with four new loads and no new flop beyond 20 um of a leaf
buffer.

Checking a revision
-------------------

Each revision signs off with its own configuration,
``signoff/dla_lane_rev1.toml``, ``signoff/leery_dla_rev1.toml`` and
``signoff/leery_dla_rev2.toml``. Each includes its level's locked limits, and
names the revision's design file, synthesis, database and GDS. The tops name
revision 1's lane views and GDS, so that ``levels`` compares what was built
together. ``[frozen]`` holds pins, pin order, outline, clock tree and
placement to the previous revision's final database, and lists by name the
cells that the revision removes or adds to the clock tree, with the reason.
The goals bound ``cells_added`` at 150 and ``cells_moved`` at 1% of the
level's instances, fill and taps left out as ``eco_compare`` counts them:
460 of the lane's 46,070 and 323 of the top's 32,382 in run 34's base, and
323 of revision 1's 32,387 for revision 2.

The cone copy's own failures are tested on small netlists by
``tests/cases/eco/bad_inputs.sh``: a patch over the cell limit, a register
with no scan twin, a new port, a loop, a garbled netlist and a missing one
must each stop the stage with its message, a renamed register must keep
its flop only while its next state proves equal, a register replaced by an
equal copy of another name must stay, a new gate must read a port through
its input buffer, and a start gate that the search moves onto a merged
register must read that register, 60 um off, rather than the last of its five
buffers, which stands beside the gate at the end of some 550 um of wire.

Results
-------

The figures below are sign-off's in run 45 (see the runs index), unless
named, for each revision as built from the base of run 44. Setup and hold
TNS are 0 wherever the WNS is positive.

The lane's revision 1 is two new cells and one spare. An OA21 qualifies one
input of the tie comparator with the mode and the quotient's parity (``tie &
(half_up | quotient_lsb)``), the spare XOR2 gives the parity, and a NOR2
takes the new illegal rule, which leaves one OAI21 without a load. The mode
register stays the database's ``cmd_op_q[4]``, so the lane gets no new flop
and its chains are unchanged. Eleven flavour swaps hold the lane's worst
setup path at +12.2 ps at SS.

The top's revision 1 is patched at the register block. The CTRL.ROUND_EVEN
flop (named ``push_word[4]`` by synthesis) joins the nearest ``fabric_clk``
leaf and scan chain 115 ahead of ``u_regs.done_count[1]``, whose scan
enable it shares, and the command FIFO's word takes it in place of
``ahb_hwdata[4]``. The cone copy also adds ``column_rst_n[1]`` and removes
``column_rst_n[3]`` with its inverter (see Cone copy), and lanes 3 and 7 read
their reset through the repeater ``rev1_eco_repeater_0``.

Revision 2's top adds the 48 lane-flag registers and the LANE_FLAGS write
strobe, their next state and the read data, and the merged reset copy
``column_rst_n[3]``, whose lanes it moves off revision 1's repeater. Lanes 0
and 4 read ``core_rst_n_q`` through the repeater ``rev2_eco_repeater_0``.

=========================== ====================== ====================== ======================
figure                      lane, revision 1       top, revision 1        top, revision 2
=========================== ====================== ====================== ======================
cells added                 2                      6 (2 flops)            208 (50 flops)
cells removed               1                      2                      13
spares used                 1                      3                      9
cells moved                 0 of 46,070            0 of 32,971            0 of 32,975
nets rerouted or new        44                     145                    562
setup WNS at SS             +12.2 ps               +37.8 ps               +38.6 ps
hold WNS at FF              +9.5 ps                +6.2 ps                +6.5 ps
static IR drop, VDD / VSS   0.41% / 0.40%          1.62% / 1.91%          1.62% / 1.91%
flat timing, SS setup       (lane's own)           +12.2 ps               +12.2 ps
DRC, LVS                    0, pass                0, pass                0, pass
sign-off                    SIGNOFF PASS (29)      SIGNOFF PASS (30)      SIGNOFF OPEN (29 passed,
                                                                          cell goal open)
=========================== ====================== ====================== ======================

Flat timing of each top with revision 1's lane passes in both modes at SS
and FF; its worst setup at SS is the lane's own +12.2 ps, and the clock
insertion and skew over both levels read 540.1 ps and 91.2 ps for both
tops. Revision 1's top reads 1.0 ps less setup at SS than in run 44, on the
base's egress path from ``u_egress.spare_valid`` to ``m_axis_tdata[27]``,
whose cells the ECO does not change; the difference was not traced.

Revision 2 misses the cell goal of 150. The 48 registers of the lane flags
cost one flop each, and their next state and the read data about 2.8 gates
a bit, because the revision's mapping keeps the QN-only flops' inversions
and the search finds the read-data bits but not cheaper forms of the new
registers' cones. Ways to the goal that were not tried: the held word on a
clock gate of its own, as the FIFO entries are, which would save about
sixteen cells, and new flops that store the inverse where their output is
used inverted.
