R021: revision 2's top through its ECO stages
=============================================

Run 36 took revision 2's top through every ECO stage, in a trial on run
35's revision 1 top (the signed-off database of R020), by hand in a scratch
folder at four to six threads. The scripts are those of ``84d0496`` and the
revision's RTL, bench and model patches are unchanged since R020. The make
stages were not used, and the figures are the stages' own and those of the
sign-off groups named below.

What changed in the ECO stages
------------------------------

Revision 2's patch is the first that loads a start net many times and the
first with new flops far from their clock. Each fault below stopped or
failed the trial once, was traced in the stage that made it, and was fixed
there; revision 1's placement and cone-copy databases came out
byte-identical after each fix, at both levels.

================================== ============================================ ==================================
fault                              cause                                        fix
================================== ============================================ ==================================
placement repair stopped on a      sixteen held-word and seventeen pending-     a start net with four new loads or
locked cell (``ODB-0370``) after   word cells loaded ``report_send``'s start    more feeds them from a new copy of
seeing -545 ps                     AND5 and NOR2 (697 and 644 ps of slew at     its driving gate, or a buffer after
                                   SS); rebuffering them takes a start net      a flop; repair may not touch a net
                                   apart                                        that reaches a start cell
                                                                                (``f14d5ef``)
ECO routing stopped                revision 1's AO221 behind two spares was     a spare left without loads goes
(``DRT-0222``) on two spares'      replaced; the spares kept an output net      back to the spares' tie net
outputs                            with no load                                 (``0a083a7``)
hold -12.4 ps at FF after          new flops stood up to 156 um from their      a new flop starts within 20 um of a
routing on three paths into new    leaf buffer; the leaf wire delayed their     leaf buffer of its clock, and its
flops                              clock by up to 38 ps                         logic follows; hold cells on
                                                                                stitched shift paths short of the
                                                                                flow's margin (``84d0496``)
the comparison stage stopped at    it took no cell limit and used 150           it takes the revision's limit
150 cells                                                                       (``84d0496``)
11 nets open at sign-off's LVS,    a new driver's inputs joined start nets      such a start net loses its wire,
with partial parasitics            whose wires were kept, so routing never      so that routing reaches the new
                                   reached the new pins                         pin (``7d92062``)
144 pins over the slew limit at    a new INVx1 drove 16 loads; setup repair     repair_design on the new nets
SS, 0.97 ns at worst               left it, since its paths had slack           before setup repair
                                                                                (``7d92062``)
================================== ============================================ ==================================

The last two came from sign-off's layout and timing groups on the trial's
final database, and their fix was made after it: the trial's figures below
are those of ``84d0496``'s scripts, and no build of revision 2 with
``7d92062``'s has finished.

Results
-------

=============================== =================================================
figure                          revision 2's top, trial on run 35's revision 1
=============================== =================================================
cells added                     195: the cone copy's 184 (49 flops, 135 gates),
                                8 new drivers of start nets, 3 from repair
cells removed                   12 (revision 1's read-data gates and its AO221)
spares used, released           9, 2
cells moved                     0 of 32,387
nets rerouted or new            507
placement estimate, setup (SS)  -265 ps before repair, -15 ps after (the base's
                                reset-synchroniser input)
setup WNS at SS                 +18.9 ps (the final stage's extraction)
hold WNS at FF                  +6.5 ps (the final stage's extraction)
router and antenna violations   0, 0
=============================== =================================================

The ECO route stopped once on ``DRT-1231`` at a spare flop's scan enable,
as revision 1's had, and routed clean on its second try; the stage took 39
minutes in all. No flavour swap was needed. The sign-off groups that ran on
the trial, each on its own: ``frozen`` (7 of 7, with the new flops and the
removed cells listed under ``except``), ``design`` and ``bench`` (16 of 16
runs), ``size``, ``equiv``, ``structure`` and ``crossings`` (12 of 12, once
the held lane flags' crossing named the read data too, which shows
LANE_FLAGS' next value), ``rtl``, ``coverage`` and ``gatesim`` (24 of
24). ``goals`` fails on ``cells_added``, 195 against 150. Of the layout and
timing groups, run while the release run's base sign-off had finished,
``placement``, ``grid``, ``power``, ``corners``, ``slack`` (30 of 30) and
``macros`` pass, and ``parasitics``, ``lvs`` (11 open nets) and
``electrical`` (144 pins over the slew limit at SS and one over the
capacitance limit, all on new nets) fail, for the causes in the table
above. ``mutants`` was stopped for memory, and the remaining groups had not
finished when this record was written.

The cell goal is not met. The cone copy alone adds 184 cells; ABC maps each
held-word bit as an OR3 and an OAI21 on the QN-only flops, where one AOI22
on the kept load and hold strobes would do, and it does so for the base's
own held words too. Mapping for area (``&nf -a``) and with a relaxed delay
target gave the same netlist. The ways left are those named in R020: the
held word on a clock gate of its own, flops that store the inverse, and a
mapping that keeps the strobes as cut points.
