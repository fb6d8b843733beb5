R001: first synthesis and the choice of MUL_BITS
================================================

The sizing parameter ``MUL_BITS`` is set from the first full synthesis of the
lane, to the even value from 8 to 24 whose lane comes nearest 24,000 cells.
We synthesised the complete lane RTL five times with the project's Yosys
script (``flow/1_synth.tcl``, lane settings, SS Liberty, ABC delay target
800 ps), changing only ``MUL_BITS``. Counts are standard cells after
mapping, before scan insertion, without the four SRAMs.

========== ============== ====== =============================
MUL_BITS   standard cells flops  cell area (um², with SRAMs)
========== ============== ====== =============================
8          37,766         3,536  10,218
12         38,544         3,554  10,386
16         40,181         3,555  10,601
20         41,549         3,564  10,821
24         44,544         3,579  11,208
========== ============== ====== =============================

Every value leaves the lane well above the planned 24,000 cells. The Booth
array is only a part of the lane: its control, the radix-4 SRT divider
(about 11,800 cells on its own), the rescale and rounding stages and the
two-stage add path do not scale with ``MUL_BITS``. 8 comes nearest, so
``MUL_BITS`` is 8. The lane is then 37,766 cells, 57% above the plan's
estimate. We report the figure as it is and change neither the function nor
the parameter to reach the estimate.

At 8 bits per pass the multiply rates halve against the plan's 16: a lane
entry of ALIGN or MUL takes 20 cycles, RESCALE 41, MULR 75 and DIV or MOD 77
(lane bench, run ``timing``). The interface document states the bounds at
this value. ADD, SUB and CMP are unaffected.

The top, synthesised with the lane as a black box, has about 15,700 cells
and 7,176 flops, against the plan's corrected estimate of 15,000.

Not checked here: timing at each value (only ``MUL_BITS`` = 16 and 8 were
placed), and the count after scan insertion and repair, which adds buffers.
