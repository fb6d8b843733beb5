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
                                        onto the nearest leaf of their clock, timing repair
                                        of the new cells and nets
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
it stands: revision 1's renamed ``column_rst_n[3]`` fed lanes 1 and 5 over
300 um (-272 ps on the placement estimate). A class with no register kept in
both (a register named afresh) is paired by name as above. For the endpoints that differ, bit-parallel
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
never from the port's own net, and a gate that would read an input from
farther than 30 um takes the nearest copy instead. Revision 1's AND4 had read
``ahb_haddr[2]`` from its input buffer at the die's south edge, 150 um away,
with 409 ps of slew at SS. A start cell's input that the search moves to
another net takes the nearest copy in the same way, measured from the pin:
revision 1's lanes 3 and 7 take ``core_rst_n_q``'s reset from a buffer of its
tree beside them, where its first inverter had driven them at 523 ps of slew.
After placement, the placement stage does the same for a new cell whose input
net has no start pin within 30 um: it reads the copy in that net's buffer tree
nearest to it. Lane 0 blocks metal 1 to 6, so a wire from the south channel
to the spine is routed round it at one and a half to two times the length
that the placement estimate takes, and run 43's revision 2 left four such
pins over the slew limit (806 ps at worst). A new flop's scan enable is the one of the flop
that it is stitched ahead of, a leaf of the enable's buffer tree.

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
ps of slew at SS, and repair, barred from them, saw -545 ps. With copies of the
two gates and of three repeaters and one buffer after ``arith_report``,
repair ends on the base's own -15 ps of the placement estimate (the reset
synchroniser's input, which sign-off's extracted timing meets). Revision 1
has no start net with four new loads and no new flop beyond 20 um of a leaf
buffer (its one new flop stands 7.6 um from its buffer), and its placement
databases were byte-identical before and after these changes; its top's
flops stage now puts one hold cell before ``u_cdc.fifo_mem[58]``, whose
shift path the estimate gives -6.1 ps (run 35 routed it at +3.5 ps).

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
equal copy of another name must stay, and a new gate must read a port through
its input buffer.

Results
-------

The figures below come from run 35, the ECO runs on the base databases of
run 34 (see the runs index), and are sign-off's unless named. The lane's
revision 1 is two new cells and one spare: an OA21 qualifies one input of
the tie comparator with the mode and the quotient's parity (``tie &
(half_up | quotient_lsb)``), the spare XOR2 gives the parity, and a NOR2
takes the new illegal rule, which leaves one OAI21 without a load. The mode
register stays the database's ``cmd_op_q[4]``, so the lane gets no new flop
and its chains are unchanged. The path through the new OA21 into
``round_tie_q`` has 194.7 ps of setup slack at SS in the final stage's
extracted timing, and twelve flavour swaps took the lane's worst path from
-6 ps back to +12.2 ps.

The top's revision 1 is patched at the register block. The CTRL.ROUND_EVEN
flop (named ``push_word[4]`` by synthesis) joins the nearest ``fabric_clk``
leaf and scan chain 115 ahead of ``u_cdc.fifo_mem[58]``, whose scan enable
it shares, and an AO221 with four spares puts it into the FIFO word in place
of ``ahb_hwdata[4]``.

=========================== ========================== ==========================
figure                      lane, revision 1           top, revision 1
=========================== ========================== ==========================
cells added                 2                          5 (1 flop)
cells removed               1                          0
spares used                 1                          6
cells moved                 0 of 46,070                0 of 32,382
nets rerouted or new        44                         135
setup WNS at SS             +12.2 ps                   +18.7 ps
hold WNS at FF              +9.5 ps                    +6.6 ps
static IR drop, VDD         0.41%                      2.38%
DRC, LVS                    0, pass                    0, pass
sign-off                    SIGNOFF PASS (29 checks)   SIGNOFF PASS (30 checks)
=========================== ========================== ==========================

Setup and hold TNS are 0 wherever the WNS is positive. The base of run 34
read +12.2 ps and +9.9 ps in the lane and +19.0 ps and +6.5 ps at the top,
so neither level of revision 1 loses slack beyond 0.4 ps. Flat timing of
revision 1's top with its lane reads +12.2 ps of setup and +16.9 ps of hold
at SS, and +6.6 ps of hold at FF, with clock insertion 530.0 ps and skew
86.0 ps. Both tops' ECO routing stopped once on ``DRT-1231`` at a spare
flop's scan enable, a pin that the ECO had not touched, and routed clean on
the second try.

Revision 2's cone copy on revision 1's top adds
184 cells (49 flops), against the goal of 150, with 9 spares used and 12
cells removed. The 48 registers of the lane flags cost one flop each, and
their next state and the read data about 2.8 gates a bit, because the
revision's mapping keeps the QN-only flops' inversions and the search finds
the read-data bits but not cheaper forms of the new registers' cones. The
placement stage then stopped, in a trial from the first build of revision
1's top: repair timing saw -545 ps at SS on the
placement estimate into ``pending_lane_flags``, whose sources are the eight
lanes' status registers along the spine, and its first rebuffering move
reached a locked start cell (``ODB-0370``). Ways to the goal that were not
tried: the held word on a clock gate of its own, as the FIFO entries are,
which would save about sixteen cells, and new flops that store the inverse
where their output is used inverted. (Repair that may buffer the new nets
only came in ``f14d5ef``.)

In run 37, the release run on ``79674bc``, both revisions were built on
that run's own base (R022). Revision 1 came out as in run 35 in the lane,
and at the top with one hold cell more (6 cells added, 0 moved of 32,472,
137 nets); both levels read SIGNOFF PASS. Revision 2's top was routed with
0 router and antenna violations and added 238 cells: the cone copy's 184, 8
drivers of start nets, 45 buffers that ``repair_design`` put on 18 new nets
for slew on the placement estimate, and 1 hold cell; 0 of 32,478 cells
moved and 575 nets were rerouted or new. Its sign-off failed ``goals`` on
the cell count and ``electrical`` on slew: the new INVx1 after the
LANE_FLAGS write strobe drives 16 loads over 140 x 155 um, two of them
spares that the patch uses, so that the placement stage held its net through
repair as it holds every net that reaches a start cell, and the copies of
start drivers, which stood among their loads, drew the start nets that feed
them out to 0.48 ns behind flops' QN. Since ``c0c7c68``, a new driver's net
that reaches a start cell hands its new loads to a copy of the driver, and
a load driver stands beside its source. On run 37's revision 2 cones this
took the placement estimate from 94 pins over the slew limit (worst 1.19
ns) to 9 (worst 0.45 ns, on two start nets that each gain one far new
load). Since ``fe9dc66``, a start net that its placed new loads take over
the slew limit on the estimate feeds them from a load driver beside its
source as well, and the estimate reads no violation (234 new cells placed,
38 of them from repair). Revision 1's placement databases are unchanged
byte for byte by both; revision 2 has not been signed off with them.

With the top's RTL of ``bd8f2a0``, run 44 built both revisions on its own
base (R025). Revision 1 adds 6 cells and removes 2 at the top (the merged
reset copy and its inverter), with 0 moved, and reads SIGNOFF PASS at both
levels. Revision 2's top adds 208 cells: the cone copy's 175 (50 flops), 9
load drivers, 20 repair buffers and 4 hold cells, with 12 removed and 0 of
32,975 moved. Its sign-off reads SIGNOFF OPEN, with every check passing but
the cell goal, and no pin is over the slew limit. The project's flat timing
misses setup by 15.1 ps at SS from ``core_rst_n_q`` into lanes 0 and 4, whose
reset inputs the cone copy moved onto the far end of that register's tree.
