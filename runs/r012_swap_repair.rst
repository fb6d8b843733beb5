R012: post-route repair by flavour swaps, and late clock leaves in the lane
===========================================================================

Repair after detailed routing
-----------------------------

Run 13 (R010) showed that a repair which resizes or adds cells after
detailed routing undoes itself here: the new cells need new wires, and the
reroute laid new detours (-117 ps became -288 ps). Every kit cell has the
same outline and the same pin shapes in its R, L and SL flavours (the LEF
macros differ only in their implant layers), so a flavour swap changes no
placement and no wire. ``flow/6_3_eco.tcl`` now does only that, on the
extracted routed database, and it stands in the chain between detailed
routing and the final stage at both levels:

- port registers more than 35 ps after the mean get the buffers of their
  own clock path made SLVT, from the leaf upwards, short of the two buffers
  nearest the root;
- every cell of every path under the 10 ps setup margin at SS goes one
  flavour faster (R to L, L to SL), pass after pass;
- the driver of each net with a pin over the slew limit becomes SLVT;
- cells on paths under 5 ps of hold slack go one flavour slower, and the
  buffers of their launching and capturing clocks slower and faster, where
  setup keeps its margin and no hold path gets worse.

The paths are let go before any swap, because a swap under a held path
crashed the next search (an assertion in OpenSTA's edge table). The stage
writes its swaps to a list (``6_3_eco_swaps.txt``), and the final stage
applies them to the routed database before it writes anything, for the
reason below.

Runs 15 and 16 ran the stage by hand on run 9's lane and run 14's top, on
four threads, with the flow's parasitics from OpenROAD's extractor::

  before swaps: setup WNS -117.4 ps (SS), hold WNS -11.5 ps, 108 slew violations
  port register u_srt.rem_carry_q[30]: 68.9 ps after the mean, now 41.0 ps,
    clock buffers made SLVT: clkbuf_leaf_359 clkbuf_5_0__f clkbuf_3_0_0 clkbuf_2_0_0
  setup pass 1: 399 endpoints under 10 ps, 2142 cells faster, WNS 10.1 ps, SLVT 364
  slew: 31 drivers made SLVT, 53 violations left
  hold pass 1: 1 endpoints under 5.0 ps, 2 cells swapped, WNS -5.4 ps (FF), 26.0 ps (SS)

================================= ============ ============ ============ ============ ============
figure                            lane, run 9  lane, 15     lane, 15b    top, run 14  top, 16
================================= ============ ============ ============ ============ ============
setup WNS at SS                   -117.4 ps    +10.1 ps     +10.1 ps     -17.2 ps     +32.2 ps
hold WNS at FF                    -11.5 ps     -5.4 ps      +7.4 ps      -8.4 ps      -8.4 ps
pins over the slew limit (SS)     108          53           22           34           15
late port register                68.9 ps      41.0 ps      41.0 ps      --           --
cells swapped, SLVT cells         --           2,181, 396   2,608, 821   --           57, 65
stage time                        --           147 s        98 s         --           68 s
================================= ============ ============ ============ ============ ============

Two faults of the stage's first form were found later, in run 21:

- It wrote its database after extraction, and extraction drops the
  detailed router's patches from the database that it works on. The lane's
  sign-off then failed routing, DRC and LVS (12,780 V1 enclosure and about
  7,000 corner-spacing markers, three M2 shapes missing from the GDS). The
  final stage had been written around this already, which is why the swaps
  now travel as a list.
- It looked cells up by their timing names, which lack the database's
  escaped brackets (``u_addsub.y[36]$_DFF_P_`` against
  ``u_addsub.y\[36\]$_DFF_P_``), so no flop and no driver of a bracketed
  cell was swapped. Run 15b is run 15 with the lookup fixed.

The top's figures here are the flow's, on its own constraints file, which
checks scan inputs for hold in both modes; sign-off read -43.8 ps setup on
run 14. The lane's remaining hold miss is the SRAM write-data pin of R007.
Its path holds four cells, two already RVT, and the swaps that were left
either cost setup on the paths into the launching register or moved other
hold paths. The remaining slew misses are on nets whose drivers are SLVT
already and need a larger cell.

Late clock leaves
-----------------

The first two ``make signoff`` runs of this pass (runs 17 and 18, on the
RTL with the SRT decode fix) were stopped after the lane's global routing, which read -225 ps and then
-344 ps hold at FF. Both worst paths ended on a register in the A|B
channel whose clock pin came several hundred picoseconds after its leaf
buffer::

  15.3  123.0 ^ clkbuf_4_0_0_u_addsub.stage_clk/Y (BUFx12f_ASAP7_75t_L)
  ...
  19.1  144.9 ^ clkbuf_4_2_0_u_addsub.stage_clk/Y (BUFx12f_ASAP7_75t_L)
 388.0  532.9 ^ u_addsub.low_sum_q[32]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        -344.1   slack (VIOLATED)

The tree builder had put these leaves over SRAM B, and legalisation moved
them to its east side (x = 48.0 um), up to 55 um from registers that stand
in the channel on its west side. The global router gives the clock layer
range (M4 to M6) only to clock nets that drive no register, so leaf nets
route on the signal layers. One such net, from (48.0, 44.0) to ten
registers near (23, 33), had 192 um of M2 and 126 um of M3 in its guides:
it ran round the top of SRAM B and down the channel.

The channel itself was not full (21% of its area in cells), so the tree
stage now moves every tree buffer but the root that stands more than 15 um
from the centroid of its loads to that centroid, with the tree builder's
dummy loads on its net, and legalises. The first form of the fix (run 18)
skipped nets with a dummy load, and so missed the adder stage's leaves.
Run 19 repeated the tree stage and global routing by hand on run 18's
placement, on eight threads: 26 buffers moved, no leaf stands more than
35 um from its farthest register apart from the SRAM taps, which are early
on purpose, and global routing ended at -21.7 ps setup (SS) and +12.6 ps
hold (FF).

===================================== ========== ========== ==========
after global routing                  run 17     run 18     run 19
===================================== ========== ========== ==========
setup WNS at SS                       -19.7 ps   -47.9 ps   -21.7 ps
hold WNS at FF                        -224.7 ps  -344.1 ps  +12.6 ps
worst leaf wire delay at FF           274.1 ps   388.0 ps   --
===================================== ========== ========== ==========

Flat timing in shift mode
-------------------------

With ``scan_en`` held at 1 by the shift constraints, OpenSTA times every
clock gate on the kit's arcs for the condition ``ENA+(!ENA*SE)``, which hold
only a falling edge, so no rising clock passed a gate and 13,105 endpoints
were untimed (run 12). The project's flat check in shift mode now lets
``scan_en`` toggle, which times every gate on its unconditional arcs and each
flop's D path beside its SI path. On run 14's top with run 9's lanes it
timed every endpoint: setup +720.7 ps and hold -13.6 ps at SS, on
``scan_in[96]`` to ``ingress_wr_data[243]/SI``, the input that sign-off reads
at -0.41 ps.
