R008: the top's clock tree, second design
=========================================

R006 left the lane clock pins at 420 ps at SS against the top's 300 ps
share, and the gated branches of the top's tree unbalanced against the tap.
The tree was redesigned in trial runs of the clock tree stage on a scratch
copy of the top, placed on views of the lane's tree-stage database (commit
``e0e95c3`` with the trial edits, runs 10a to 10e). Figures are at SS with
placement parasitics unless named otherwise.

Trunk
-----

The clock travels about 680 um from ``core_clk`` at the southwest corner to
the farthest lane, up the west channel, east along the spine and out
through the H-tree, and every lane pin takes the same length. The length is
fixed by the floorplan, so only the delay per micron could change.

======= ============================================== ===============
trial   trunk                                          lane pins (SS)
======= ============================================== ===============
10a     LVT BUFx16f every 100 um, top tree at centre   419 ps
10b     LVT every 150 um at most, wide-wire estimate   387 ps
10c     SLVT BUFx16f every 150 um at most              350 ps
10d     as 10c, taps off the centre net                309 ps
======= ============================================== ===============

Each LVT stage took about 42 ps per 100 um, most of it in the buffer, so a
wider wire alone gained little. SLVT buffers, about a dozen cells, gave the
largest step. The centre net, which drove both halves of the H-tree and the
top's taps over 150 um of wire, had a 118 ps slew until the taps moved off
it.

Taps
----

With one tap at the centre, the stock tree for the top's 2,711 registers
spread over more than 400 ps, since most of them stand at the two ends of
the spine (the stream registers and the egress slots). The top's sinks now
hang on four taps: registers and clock gates in each half of the spine, each
tap on the H-tree's pair net of its half, and each delayed by BUFx4 stages
to the lanes' mean. A first version fed the west taps from the trunk, whose
early arrival needed twelve delay buffers in front of the ingress gate. Those
scale from SS to FF unlike the trunk's wires, and hold at FF missed by 71 ps
between the ingress and the column registers. From the pair nets the taps
need two to six delay buffers, and the four tap groups agree within 22 ps at SS
and 18 ps at FF (10e).

Hold repair at the tree stage ran out of buffers (``RSZ-0060``) at 7,690,
the default allowance of 20% of the instances, with about 2,400 endpoints
failing, most of them shift paths between tap trees and the 512 stream
inputs. The top now repairs hold in its own clock script with an allowance
of 50%, which closed at 8,523 buffers in the trial.

Run 11
------

The top then ran on commit ``23092f0`` from synthesis, placed on the routed
lane's views (run 9), with this tree::

  clock_west_register_tap: 1186 sinks about (132, 163) um, fed from clock_htree_pair_0_out
  clock_east_register_tap: 1525 sinks about (540, 167) um, fed from clock_htree_pair_1_out
  clock_west_gate_tap: 1 sinks about (83, 154) um, fed from clock_htree_pair_0_out
  clock_east_gate_tap: 8 sinks about (404, 162) um, fed from clock_htree_pair_1_out
  top share: lane clock pins at 309.8 ps (SS), lane registers at 534.3 ps, top registers at 531.6 ps

Hold repair at the tree stage added 8,892 buffers and the stage ended at
-22 ps setup (SS) and +2.6 ps hold (FF), with placement parasitics. The
lane registers' 534 ps uses the lane's own extracted mean of 223 ps, so
insertion would sit about 60 ps inside the 595 ps target if routing keeps
the estimate. The worst setup skew at the stage report is still 295 ps,
from a column write-data register at 587 ps to lane 7's pin at 290 ps; the
lane's own latency is in its view, so this figure is not the register skew.

Global routing had no overflow after its first pass. Repair on the routed
estimate then stopped at -562 ps setup (TNS -18.0 ns) on the stream inputs
(``s_axis_tdata`` to ``ingress_wr_data``), paths that the tree stage's hold
repair had named among its worst, and the reroute of the repaired nets was still
running when the session's time ran out. Hold repair at that stage read
+8.6 ps at FF. The top has no routed database yet.
Why the input paths read -562 ps with global-route parasitics, where the
tree stage read -22 ps, was not looked into.
