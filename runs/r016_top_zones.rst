R016: the stream zones' buffers, a gated egress register, the fabric leaves and the top's straps
=============================================================================================

Run 28 left the top with four misses that were not the lane's: setup at SS
(-55.5 ps), slew on 23 pins, clock-pin slew at TT on 28 registers and the
VSS drop (2.68%). Its setup and slew misses sat on nets that global routing
had detoured round lane 0, and the detours began in the strip between the
die's west edge and lane 0, which held 773 cells (R015). This record covers
the causes found in trials on a scratch copy (runs 29a and 29b), the fixes,
and run 30, which built the top on them.

The build folder was empty at the start of this work, so run 29 rebuilt
the lane first. Its stage summaries are those of run 28, and its own
sign-off run read the same (SIGNOFF OPEN, 26 passed, open electrical and
record); run 28's files were gone, so no file was compared. The trials ran before run 29 had finished, on lane views written
from run 29's tree-stage database, whose abstract blocks the same layers
(M1 to M6) over the lane.

Buffers before the stream registers
-----------------------------------

A census of run 29a's placed database found 291 cells in the west strip
below the spine, 207 of them the input buffers of ``s_axis_tdata`` bits, at
y = 140 to 147 um, just under the ingress zone. At the tree stage the strip
held 745 cells, 423 of them hold buffers on the same inputs::

  west strip cells: 745
    423 HB4xp67 holdN
    207 BUFx2 inputN
     ...

The zone fence keeps every cell that is not in its group out, and the
buffers never joined it. ``port_paths`` stopped at the step that found the
registers before adding that step's cells to the path, so a buffer directly
in front of a port register was never on the path::

  s_axis_tdata[486] buffer input13155 at (1.89,146.88) group NULL:
    regs {ingress_wr_data[486]$_DFF_P_ ... {0.54 157.41}} path {}

``797339f`` adds the buffers of that last step to the path and counts no
buffer against the path limit of eight cells, under a setting that only the
top has, so the lane's placement stays as signed off. ``520104d`` claims the
cells that the global-route stage's repair adds as well, as the placement
and tree stages already did. Run 29b (both fixes) held 134 cells in the
strip at the tree stage, none of them an input buffer, and its global route
ended at -26.4 ps before detailed routing, against -632 ps in run 28; before
repair it read -105 ps (run 28: -1,262 ps), and the wire length fell from
762,623 to 704,648 um.

m_axis_tready
-------------

With the ingress paths mended, the worst paths in both trials ran from
``m_axis_tready`` to the egress data register (-27.8 ps at the tree stage
of run 29a). The port enabled the data register's load, so it fanned out to
512 data selects. Their gates were placed beside the skid, 50 to 90 um west
of the egress zone, and the buffer tree that repair built over them took
184 ps::

   49.4 1198.3 v _20161_/Y (AO21x2_ASAP7_75t_L)        take
   54.7 1253.0 v rebuffer20054/Y (BUFx6f_ASAP7_75t_L)
   29.6 1282.6 v place9977/Y (BUFx12f_ASAP7_75t_L)
   99.2 1381.8 v place9972/Y (BUFx3_ASAP7_75t_L)
   61.6 1443.4 v _23421_/Y (AO21x1_ASAP7_75t_R)
   41.0 1484.4 ^ _23422_/Y (OAI22x1_ASAP7_75t_R)
        -27.8   slack (VIOLATED)

``f4797ea`` changes the RTL, for this report: the data register loads
through its own clock gate, opened by the same condition and during reset,
so ``m_axis_tready`` reaches one gate enable. ``tvalid`` and ``tlast`` keep
their enable. The top bench passed 15 of 15 runs, coverage and mutants
passed, and the top synthesises to 18,147 cells (18,798 before) with the
same 7,858 flops and one more clock gate.

The fabric_clk leaves
---------------------

The tree builder places a buffer at the middle of its loads' span. For the
``fabric_clk`` registers, which stand along the south channel and in the
spine, that lies over lane 0, and legalisation pushed all of its last-level
buffers into the channel east of lane 0 (x = 150 um), 45 to 84 um from
their registers. ``6da8f84`` moves a buffer that drives registers and
stands more than 20 um from their centroid to the centroid, unless it lies
on a lane; run 30 moved 13 ``fabric_clk`` buffers 22 to 74 um and one gate
tree buffer 29 um.

The top's share of the insertion
--------------------------------

Probes on run 29b's placed database built the trunk and H-tree alone and
read the mean arrival at the lane clock pins with placement parasitics:

=============================================================== ========
H-tree                                                          lane pins
=============================================================== ========
run 28's (half-way, pair and column buffers)                    308.8 ps
no half-way buffers                                             303.8 ps
no half-way buffers, BUFx16f column buffers                     304.1 ps
no half-way buffers, BUFx24 trunk and pair buffers              326.4 ps
no half-way and no column buffers (run 29b's tree stage)        357.7 ps
=============================================================== ========

Each BUFx16f stage takes about 27 ps and each 115 um of trunk wire about
15 ps, and every lane clock pin loads its net with 18 fF, so the column
buffers must stay. ``6da8f84`` leaves out the half-way buffers only. The
top's share stays above its 300 ps budget.

The top's straps
----------------

The VSS drop of run 28 peaked at the east edge, 50 um from the nearest VSS
pads (the VSS pad columns stop at x = 550 um, the VDD columns at 575 um).
With the M8 and M9 pairs every 25 um, each 16 um pad lay over one strap of
its rail. ``797339f`` sets them every 12.5 um, and the feed points,
regenerated from run 30's floorplan (``de47475``), are 840 for VDD and 660
for VSS (420 and 330 before).

Run 30
------

Run 30 built the top on ``6da8f84`` in the build folder of run 29, with
the lane's final views as run 29 wrote them (make was told to keep the
lane's files, whose stamps predate ``797339f``), and ran the top's sign-off
part and flat timing on ``de47475``::

  SUMMARY leery_dla cts: setup WNS 9 ps (SS), hold WNS 10 ps (FF), 43923 instances, 226 s
  SUMMARY leery_dla global_route: setup WNS 14 ps (SS), hold WNS 1 ps (FF), 44240 instances, 479 s
  SUMMARY leery_dla detail_route: 0 router violations, 2251 s
  SUMMARY leery_dla eco: setup WNS 13 ps (SS), hold WNS -8 ps (FF), 11 slew violations, 164 cells swapped, 64 SLVT, 215 s
  SUMMARY leery_dla final: setup WNS 13 ps (SS), hold WNS -8 ps (FF), extracted, 309 s

Global routing needed no detour of note: 688,057 um of wire, -91 ps before
repair and +13.7 ps after it. Its hold repair stopped at +0.9 ps on a scan
path inside the egress zone (RSZ-0064), and after extraction the worst hold
path at FF was ``scan_in[96]`` to the first register of its chain in the
ingress zone, -7.9 ps, whose input buffer is already the slowest flavour,
so the swap stage could not mend it.

The top's ``signoff`` part read::

  SIGNOFF FAIL leery_dla (not signed off): 24 passed; failed: ir; open: slack, clocks, electrical, levels, record;
    not applicable: frozen, antenna, rebuilt, faults
  fail hold/shift/FF: -0.002178 ns (at least 0), scan_in[96] to ingress_wr_data[362]$_DFF_P_/SI; 1 of 17250 endpoints miss
  fail slew/func/SS: 11 pins over; worst wire9163/A 0.4646 ns (at most 0.32), wire14165/A 0.3916 ns (at most 0.32)
  fail slew/func/TT: 312.48 ps (at most 60), ahb_hreadyout$_SDFF_PN1_/CLK; 6 of 7858 pins over
  pass drop/VDD: 2.3126 % (at most 2.5), 16.2 mV at clkbuf_leaf_17_u_egress.data_clk (600.048, 188.19)
  pass drop/VSS: 2.2663 % (at most 2.5), 15.9 mV at clkbuf_leaf_15_u_egress.data_clk (600.048, 188.46)
  fail pending/*: nothing fails under the pending row leery_dla:ir: remove the row

The FAIL comes from the IR row, which run 28's figures had put on the
pending list; the row is gone from ``signoff/pending``, and the ``ir``
group alone, run again on run 30's files with the new list, passed both
rails (``PASS  ir  2 of 2 items passed``).

=========================== ==================== ====================
figure                      run 28               run 30
=========================== ==================== ====================
setup WNS, func SS          -55.5 ps (49 ends)   +12.9 ps
hold WNS, FF                +5.7 ps              +5.9 ps func, -2.2 ps shift (1 end)
slew, pins over (SS)        23 (worst 1,433 ps)  11 (worst 465 ps)
clock-pin slew at TT        132.1 ps, 28 pins    312.5 ps, 6 pins
IR drop VDD, VSS            2.23%, 2.68%         2.31%, 2.27%
port skew core, fabric      26.3, 37.6 ps        39.3, 85.6 ps
global route WNS            -632 ps              +13.7 ps
wire length (global route)  762,623 um           688,057 um
SLVT logic cells            1,977                64
power                       306.1 mW             305.7 mW
flat setup WNS, func SS     -38.1 ps             +10.0 ps
flat hold WNS               +5.7 ps              -8.3 ps (shift SS)
flat insertion, skew        585.4, 78.3 ps       585.2, 96.5 ps
top share of insertion      320.9 ps             309.8 ps
=========================== ==================== ====================

The project's checks, from ``tests/run_signoff.sh``::

  PASS  flat_timing func SS: setup WNS 10.0 ps TNS 0.0 ps, hold WNS 14.6 ps TNS 0.0 ps
  PASS  flat_timing func FF: setup WNS 214.2 ps TNS 0.0 ps, hold WNS 5.9 ps TNS 0.0 ps
  FAIL  flat_timing shift SS: setup WNS 242.9 ps TNS 0.0 ps, hold WNS -8.3 ps TNS -8.3 ps
  PASS  flat_timing shift FF: setup WNS 573.5 ps TNS 0.0 ps, hold WNS 0.3 ps TNS 0.0 ps
  FAIL  clock_tree: insertion 585.2 ps, skew 96.5 ps, top share 309.8 ps, lane share 246.0 ps
  PASS  scan_shift_top: 116 chains, longest 394 flops
  PASS  four_state_top
  PASS  slvt_top: slvt 2331 of 1369777 cells, 0.2%

What is left
------------

The hold miss is one scan input whose first register stands behind the
ingress beat gate; its clock came later on extracted wires than at the
tree stage. The worst slew is ``ahb_hwdata[14]``, which global routing's
repair left driving its climb over lane 0 from the pin. The clock-pin slew
is ``ahb_hreadyout``, whose last-level ``fabric_clk`` buffer (named
``clkbuf_4_0__f_*``, which the stray-sink step did not match) kept
registers in the spine and in the south channel; its centroid lies on lane
0, so the leaf step left it where legalisation had put it. Flat skew rose
from 78.3 to 96.5 ps: the latest top register reads 585.2 ps, 29.4 ps after
the latest lane register; which register that is was not looked up.

Run 31
------

``52fda25`` mended two of run 30's leftovers in the tree stage. The
stray-sink step now takes the last level of every tree, ``clkbuf_L_N__f_*``
as well as ``clkbuf_leaf_*``, compares the tree by name instead of by a
glob that missed names with escaped brackets, and runs both before and
after the leaf buffers move. The core_clk scan inputs get 20 ps of extra
hold margin in the stage's last hold repair. Run 31 rebuilt the top from
the tree stage on that commit, in a copy of run 30's build folder with run
29's lane views::

  SUMMARY leery_dla cts: setup WNS 9 ps (SS), hold WNS 10 ps (FF), 43926 instances, 308 s
  SUMMARY leery_dla global_route: setup WNS -16 ps (SS), hold WNS 7 ps (FF), 44275 instances, 431 s
  SUMMARY leery_dla detail_route: 0 router violations, 2578 s
  SUMMARY leery_dla eco: setup WNS 26 ps (SS), hold WNS 6 ps (FF), 16 slew violations, 63 cells swapped, 64 SLVT, 58 s

Global routing's worst path ran from ``m_axis_tready`` to ``egress_hold``
(-15.6 ps); its reference register, picked before the stage had
parasitics, stood behind the ingress beat gate, 603 ps late at SS. The swap
stage took it to +25.9 ps. The top's ``signoff`` part read::

  SIGNOFF OPEN leery_dla (not signed off): 25 passed; open: clocks, electrical, levels, record;
    not applicable: lock, frozen, antenna, rebuilt, faults
  fail slew/func/SS: 16 pins over; worst wire14121/A 0.4655 ns (at most 0.32), wire14225/A 0.4536 ns (at most 0.32)
  fail slew/func/TT: 70.614 ps (at most 60), u_regs.op_cycles[18]$_SDFF_PN0_/CLK; 21 of 7858 pins over
  fail dla_lane: build/signoff/dla_lane/report.json says OPEN

Setup and hold now pass in both modes at every corner, and so do the IR
drop (2.31% VDD, 2.27% VSS), port skew (15.7 ps on ``core_clk``, 26.7 ps on
``fabric_clk``), DRC in the sampled windows and LVS. ``levels`` reads the
lane run in the same build folder, which is run 29's. The project's
checks::

  PASS  flat_timing func SS: setup WNS 10.0 ps TNS 0.0 ps, hold WNS 14.7 ps TNS 0.0 ps
  PASS  flat_timing func FF: setup WNS 200.7 ps TNS 0.0 ps, hold WNS 1.7 ps TNS 0.0 ps
  PASS  flat_timing shift SS: setup WNS 228.4 ps TNS 0.0 ps, hold WNS 14.7 ps TNS 0.0 ps
  FAIL  flat_timing shift FF: setup WNS 557.4 ps TNS 0.0 ps, hold WNS -1.7 ps TNS -1.7 ps
  FAIL  clock_tree: insertion 567.4 ps, skew 75.6 ps, top share 313.4 ps, lane share 245.8 ps
  PASS  four_state_top: 6 control outputs
  PASS  scan_shift_top: 116 chains, longest 394 flops
  PASS  slvt_top: slvt 2645 of 1369771 cells, 0.2%

The scan shift simulation first stopped on run 31's netlist ("ICGx1_ASAP7_75t_L
has a statetable group, which this generator does not model"): the swap
stage had made one clock gate L, and both simulations modelled the R gate
alone. With ``a7da168`` both model every flavour, and the two simulations
above ran again on the same netlist.

=========================== ==================== ====================
figure                      run 30               run 31
=========================== ==================== ====================
setup WNS, func SS          +12.9 ps             +25.9 ps
hold WNS, FF                -2.2 ps (shift)      +1.7 ps
slew, pins over (SS)        11 (worst 465 ps)    16 (worst 466 ps)
clock-pin slew at TT        312.5 ps, 6 pins     70.6 ps, 21 pins
IR drop VDD, VSS            2.31%, 2.27%         2.31%, 2.27%
port skew core, fabric      39.3, 85.6 ps        15.7, 26.7 ps
flat hold WNS               -8.3 ps (shift SS)   -1.7 ps (shift FF)
flat insertion, skew        585.2, 96.5 ps       567.4, 75.6 ps
top share of insertion      309.8 ps             313.4 ps
power                       305.7 mW             305.6 mW
=========================== ==================== ====================

What the stray-sink step got wrong
----------------------------------

Its first pass ran on the tree builder's own buffer positions, before
legalisation and before the leaf buffers moved, and there the last-level
``fabric_clk`` buffers stood over lane 0, close together. It gave 67
registers to the nearest of them, and ``clkbuf_4_3__f_fabric_clk_regs``
ended with 59 registers, whose clock pins see up to 70.6 ps at TT. The first
pass should go, or the leaf step should split a buffer whose registers lie
on both sides of a lane. The flat hold miss is ``fabric_rst_n`` to
``ahb_hreadyout``, whose clock comes later in the flat analysis than in the
top's own run, which passes it. The worst slews are repeater nets that
climb between the south channel and the spine, over or round lane 0, where
no buffer can stand on the way. None of these was changed in this pass.
