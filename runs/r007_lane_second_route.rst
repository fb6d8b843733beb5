R007: the lane routed again after the four-state fixes
=====================================================

The lane ran from synthesis to GDS and through the whole ``signoff`` run on
commit ``23092f0``. Its RTL changed twice since R005, both times for the
four-state simulation: the held command now resets, and the write-back
select comes from a register one cycle behind the held command, which takes
the operation decode off the 128-bit write-data path that R005 found worst.

A fault in the SRAM taps
------------------------

The first tree of this run hung ``u_tile_b``'s clock pin on
``clknet_2_2_0_u_addsub.stage_clk``, a net behind the adder stage's clock
gate. The tap search in ``flow/dla_lane/clock.tcl`` took any tree net with
the right arrival, so the SRAM would have stopped whenever that gate was
closed. The search now walks each candidate back to the root and skips nets
behind a clock gate, and the lane went through the tree stage again. All
four SRAMs now sit on leaves of the register tree.

Routing
-------

Global routing needed 41 of its 50 extra iterations before the overflow
was gone, and the stage took 23 minutes. Repair on the routed estimate
brought setup from -699 ps to +10 ps against its 10 ps margin, but the
repaired nets were then routed again with detours, and the stage ended at
-116 ps (SS) and -18 ps hold (FF). Detailed
routing took 32 minutes on twelve threads with 0 violations. A first detailed
route, before the tap fix, ended with one M2 spacing marker at an SRAM pin.
The stage then stopped, and make deleted its database, so a stage now writes
its database and leaves router markers to sign-off.

A post-route repair stage was tried on the routed database: extraction,
``repair_design`` and ``repair_timing``, legalisation with the other cells
locked, and the touched nets routed again from incremental global routing.
Repair itself ran in a few minutes (165 resized cells, 89 hold buffers,
1,060 nets to route again). The detailed router, however, then worked on
the whole block and counted 936,067 violations at 40% of its first pass,
which shows that it did not treat the existing wires as routed. The stage
was stopped and left out of the flow, and the final stage reads the routed
database directly.

What the sign-off run found
---------------------------

::

  SIGNOFF OPEN dla_lane (not signed off): 24 passed; open: slack, clocks, electrical, record
  fail setup/func/SS: -0.1174 ns, u_booth.full_product[61] to u_booth.u_round.rem_corr_q[114];
       212 of 7634 endpoints miss, by 3.22 ns in all
  fail hold/func/FF: -0.011499 ns, u_tiles.eng_wdata_q[124] to u_tiles.u_tile_b.u_ram/wd_in[124]
  fail port_skew/func/SS/core_clk: 0.068853 ns (at most 0.05), u_srt.rem_carry_q[30]
  fail slew/func/SS: 108 pins over; worst _36817_/A1 0.6599 ns (at most 0.32)

The worst setup path, from the final stage's report (SS, extracted)::

  Startpoint: u_booth.full_product[61]$_DFFE_PP_
  Endpoint: u_booth.u_round.rem_corr_q[114]$_DFFE_PP_
    74.4  273.5 ^ clkbuf_leaf_268_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
    92.6  476.7 v _53277_/Y (XNOR2x2_ASAP7_75t_R)
    67.5  678.0 v wire11652/Y (BUFx10_ASAP7_75t_R)
   141.6  819.5 v wire11651/Y (BUFx12f_ASAP7_75t_L)
   111.4 1133.4 v _54283_/Y (AO221x2_ASAP7_75t_L)
          -117.4   slack (VIOLATED)

Two long-wire buffers take 209 ps between them. The clock slew miss of R005 is gone (35.6 ps against 60), and so is the
write-data path. The worst setup path now runs through the rounding unit
over nets that global routing detoured after repair. Every other check
passed, DRC, LVS, IR drop and gate-level simulation among them.

==================== ================ ================
figure               R005             this run
==================== ================ ================
setup WNS (SS)       -67 ps           -117 ps
setup TNS (SS)       -4,989 ps        -3,220 ps
hold WNS (FF)        +4.9 ps          -11.5 ps
clock-pin slew (TT)  304 ps           35.6 ps
clock skew           107 ps           89 ps
mean insertion (SS)  217 ps           223 ps
signal slew misses   153 pins (SS)    108 pins (SS)
DRC, LVS             0, pass          0, pass
IR drop              0.38%            0.37% (2.6 mV)
power                36.9 mW          36.9 mW, 27.3 of it SRAMs
utilisation          64.3%            64.5%
==================== ================ ================

The project's own checks on the final netlist: the scan shift passes (12
chains, longest 295 flops), the four-state simulation passes (5 control
outputs, every case), and the lane has no SLVT cell.
