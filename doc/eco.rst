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
synth``). The design files ``designs/*_rev1.json`` and ``designs/*_rev2.json``
point the benches, the model and the RTL checks at the same copies.

Building a revision
-------------------

``make rev1-eco`` builds revision 1's lane to GDS, its views and revision 1's
top to GDS, and ``make rev2-eco`` builds revision 2's top on them. The base
databases under ``build/dla_lane`` and ``build/leery_dla`` are only read, and
their content goes into the stamps of the stages that read them. The stages
of one level, in ``build/REVISION/LEVEL``:

=============== ======================= ====================================================
stage           script                  work
=============== ======================= ====================================================
``eco_1_cones`` ``flow/eco/cones.py``   cone copy into the start database, wires taken off
                                        every net whose pins change
``eco_2_place`` ``flow/eco/place.tcl``  new cells beside their logic, legalised with every
                                        start cell locked, timing repair of the new cells
``eco_3_flops`` ``flow/eco/flops.tcl``  new flops onto the nearest leaf of their clock, and
                                        into the nearest chain of their domain
``eco_4_route`` ``flow/eco/route.sh``   incremental global routing of the stripped nets,
                                        detailed routing, antenna check and repair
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
next state then proves equal. For the endpoints that differ, bit-parallel
simulation looks for a database net whose loads towards them can take either
a revision net or the old net qualified by one gate of two revision nets, and
ABC proves each proposal before it is taken. Counter-examples come with
their one-flip neighbours, so that a rounding tie, which random patterns
never reach, is seen with and without its mode. What the search cannot mend
is copied endpoint by endpoint from the revision, and gates left without a
load are swept.

A new gate is taken from a spare of the same kind within 30 um of its inputs
where there is one, so a change that fits the spares is made in metal alone.
Farther spares cost too much wire. Revision 1's decode change on a spare NOR2
75 um from its logic missed setup by 149 ps at SS, so the lane's revision 1
has two new cells beside one spare XOR2. The stage fails on more than 150 new
cells, and on any endpoint that ABC does not prove equal after the patch.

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
460 of the lane's 46,070 and 330 of the top's 33,068 in run 33.

The cone copy's own failures are tested on small netlists by
``tests/cases/eco/bad_inputs.sh``: a patch over the cell limit, a register
with no scan twin, a new port, a loop, a garbled netlist and a missing one
must each stop the stage with its message, and a renamed register must keep
its flop only while its next state proves equal.

Results on run 33
-----------------

The figures below come from trial runs of these rules on run 33's databases,
read by sign-off where it ran. Revision 1's lane patch is two new cells and
one spare: an OA21 qualifies one input of the tie comparator with the mode
and the quotient's parity (``tie & (half_up | quotient_lsb)``), a spare XOR2
gives the parity, and a NOR2 takes the new illegal rule, which sweeps one
OAI21. The mode register stays the database's ``cmd_op_q[4]``, so the lane
gets no new flop and its chains are unchanged. Twelve flavour swaps took the
tie path from -5.7 ps to +11.5 ps at SS.

=========================== ================= ================= =================
figure                      lane, revision 1  top, revision 1   top, revision 2
=========================== ================= ================= =================
cells added                 2                 5 (1 flop)        not run
cells removed               1                 1                 not run
spares used                 1                 6                 not run
cells moved                 0 of 46,070       0 of 33,069       not run
nets rerouted or new        45                148               not run
setup WNS at SS             +12.2 ps          +19.3 ps          not run
hold WNS at FF              +9.5 ps           +5.3 ps           not run
sign-off                    record*             TOP1_SIGNOFF      not run
=========================== ================= ================= =================

Setup and hold TNS are 0 wherever the WNS is positive. The lane's figures
are sign-off's, the top's are the final stage's. The base lane of run 33 read
+12.2 ps of setup and +9.9 ps of hold in sign-off. The base top read +5 ps of hold at FF in its final stage, and
+19.4 ps of setup at SS once fabric_rst_n was bounded by the fabric period,
so neither revision loses slack.

The lane's sign-off passed every check but ``record``, which wants a row of
``signoff run --record`` in ``runs/signoff.csv``. The top's revision 1 is
patched at the register block. The CTRL.ROUND_EVEN flop (named
``push_word[4]`` by synthesis) joins the nearest ``fabric_clk`` leaf and
scan chain 115, an AO221 with four spares puts it into the FIFO word in place
of ``ahb_hwdata[4]``, and the buffer that carried that bit is removed. Its
sign-off passed frozen, equiv, rtl, slack and the rest of what it reached,
but failed ``electrical``. The new flop's SE was wired to the ``scan_en``
port's net and not to a leaf of its buffer tree (530 ps of slew at SS,
against 320), and the new AND4 reads ``ahb_haddr[2]``, ``ahb_hwdata[2]`` and ``fabric_rst_n``
straight from their ports, past their input buffers (448 ps of slew, and
``port_buffers``). Both come from the cone copy and the flops stage, which
take a port's own net for a revision input. The fix is to take the SE net of
the flop that the new one is stitched ahead of, and the buffered copy of a
port, but it has not been made or run. ``clocks`` failed on the base's port
skew (64.4 ps against 50 ps), and ``routing``, ``drc``, ``ir``, ``levels``,
``goals`` and ``record`` had not run when the sign-off was stopped. Routing stopped once on DRT-1231 at a pin that the ECO had not
touched (``column_rd_data[2][89]``), and the second try with that net's wires
removed routed clean, 54 minutes in all at four threads.

Revision 2's top was not built. Its synthesis has 248 cells and 49 flops
more than revision 1's, so the cone copy must add at least the 48 new
registers of the lane flags and their next-state logic, close to the
150-cell limit. It runs on revision 1's final top, which is ready.
