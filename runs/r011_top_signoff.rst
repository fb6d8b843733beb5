R011: the top routed and signed off for the first time
======================================================

After the fixes of R009 the top went on from global routing on commit
``197bfcb``, with the lane views of run 9. The tree and routing stages ran by
hand on the placed database that ``make`` had built, and their stamps were
brought up to date afterwards, since the settings that changed are read
from the tree stage on.

Detailed routing
----------------

The first detailed route (run 12a) held at about 40 violations after 17
passes, each pass taking over three minutes::

  Viol/Layer          M2     M5
  Metal Spacing        2      0
  Rect Only            0     39

The trunk's non-default rule then had twice the width on M5, M6 and M7.
The kit's vias fit only 24 nm M5 wires and M5 takes rectangles only, so the
wide M5 wires were the cause. With M5 at its own width and twice the
spacing, detailed routing ended with no violation after 35 minutes (run 12),
and the final stage read -37.7 ps setup at SS and -9.2 ps hold at FF with
extracted parasitics.

Sign-off of run 12
------------------

``signoff`` ran on the top in two parts at once: every check but the DRC
deck, and the DRC deck alone, each with its own output folder::

  SIGNOFF FAIL leery_dla (not signed off): 7 passed; failed: gatesim, ... ; open: ir, slack, electrical, levels, record
  fail setup/func/SS: -0.061246 ns, m_axis_tready to egress_hold$_DFF_P_/D; 53 of 16826 endpoints miss, by 0.4532 ns in all
  fail slew/func/SS: 30 pins over; worst output13374/A 0.5209 ns (at most 0.32)
  fail drop/VDD: 2.8871 % (at most 2.5), 20.2 mV at clkbuf_leaf_44_clock_east_register_tap_out (599.67, 188.19)
  fail synth/test=workload: ... lane_srt.sv:342: Assertion failed in leery_dla_tb.dut.u_u_lane3.u_srt:
       unique case, but multiple matches found for '1'h1'
  fail rule/M6.W.3: 4 of 'M6 vertical width may not be an even integer multiple of its minimum width'
       at (440.54, 167.95) in leery_dla, (440.14, 167.95) in leery_dla, (79.32, 147.54) in leery_dla and 1 more

Most of the checks listed as failed had nothing failing under their rows in
``signoff/pending``, which still described the unrouted top: equivalence,
the RTL proof, structure, crossings, placement, macros, grid, routing,
antennas, power, LVS, corners, parasitics, clocks, the SDC, constraints and
exceptions all passed on their items. The rows were removed. What stays
open:

- Gate-level simulation. The top simulates each lane as its RTL. From a
  random start, ``digit_q`` in the lane's SRT unit, a register without
  reset, can hold both signs and both magnitudes at once, and the ``unique
  case`` that selects the next digit from it then stops Verilator at 0 ns.
  The lane's own gate-level simulation runs its netlist, so it never saw
  this. The RTL fix waits for a pass that can rebuild both levels.
- Setup, -61 ps on ``m_axis_tready`` paths, and 30 pins over the slew limit.
  The post-route repair stage was started on this database and stopped,
  since the DRC fix below needed a new route anyway.
- IR drop, 2.89% on VDD against the top's 2.5%, at the clock leaves of the
  egress register zone at the east edge, where the spine's M6 straps stop
  short of the zone.
- DRC, four markers of M6.W.3 in the 415 of 2,074 windows that the deck
  sampled. They sit on the spine's middle line and at the H-tree, on the
  trunk's 64 nm M6 wires: a line end of twice the minimum width is barred.
  The trunk's rule now keeps every layer's own width and twice its spacing.
  The wider wire had gained little on this trunk, whose delay is mostly in
  its buffers (R008).

The top passes clocks: port skew 20.6 ps, skew among its own registers
51.5 ps, mean arrival 508 ps at SS and clock-pin slew 31.3 ps. Hold passes
by 0.08 ps at FF. Power is 304.9 mW, 294.9 mW of it the eight lanes at
their own run's figure.

The project's own checks on run 12's final netlists
----------------------------------------------------

========================= ==========================================================
check                     result
========================= ==========================================================
scan shift                PASS, 116 chains, longest 386 flops
four-state                PASS, 6 control outputs
SLVT                      17 of 30,623 placed cells (0.06%), the trunk alone
flat timing, func SS      FAIL, setup -117.4 ps (the lane's own path, in every lane), hold +21.2 ps
flat timing, func FF      FAIL, setup +95.9 ps, hold -13.4 ps (the lane's SRAM data pin)
flat timing, shift SS/FF  FAIL, 13,105 endpoints untimed: registers behind clock gates
                          whose enable shift mode holds at 1, through which OpenSTA
                          passes no clock edge, and the chain heads
========================= ==========================================================

The flat script first failed on every mode, because it read no SLVT
Liberty and so left the trunk's cells as black boxes (111,892 unclocked
objects). It now reads SLVT, and it no longer counts the reset
synchroniser's first stage, which samples ``core_rst_n`` at any time by
design. The SLVT count leaves out fillers and taps.


Run 14
------

Run 14 repeated the tree and routing stages on commit ``112a3c2``, with
the trunk's wires at every layer's own width and twice the spacing.
Detailed routing again ended with no violation (33 minutes), and the DRC
deck passed on its sampled windows.

=============================== ================== ==================
figure                          run 12             run 14
=============================== ================== ==================
setup WNS / TNS at SS           -61 / -453 ps      -44 / -474 ps
setup endpoints missing         53                 49
hold WNS, func mode at FF       +0.08 ps           +2.6 ps
hold WNS, shift mode at SS      +3.9 ps            -0.41 ps (1 endpoint)
pins over the slew limit (SS)   30                 34
IR drop, VDD                    2.89%              2.88%
DRC markers (sampled)           4 (M6.W.3)         0
clock insertion, both levels    599.4 ps           595.3 ps
clock skew, both levels         102.0 ps           99.8 ps
port skew                       20.6 ps            20.1 ps
=============================== ================== ==================

The narrower trunk came out faster, since its repeaters now drive less
capacitance. The scan shift (116 chains, longest 386 flops) and the
four-state simulation (6 control outputs) pass on run 14's netlist, and
flat timing in func mode reads as on run 12 (-117.4 ps setup at SS, -13.4
ps hold at FF, both inside the lanes). Flat timing in shift mode was not
repeated. Insertion is 0.3 ps over the specification's 595 ps, and the
plan's shares read 313.6 ps for the top against 300 and 282.9 ps inside a
lane against 250.
