R005: first routed lane
=======================

The lane went from placement through the clock tree, global and detailed
routing, fill and GDS, and the ``signoff`` command ran on it whole. The flow
figures come from the working tree that this record lands with, on the
placement of run 3's netlist (the lane's RTL is unchanged since).

Clock tree
----------

The four SRAM clock pins are taken off the net while the register tree is
built and are then hung on the leaf nearest 25 ps ahead of the mean
register (``flow/dla_lane/clock.tcl``). The tree reached the registers at
217 ps mean and 248 ps worst at SS after extraction, inside the lane's
250 ps share. Hold repair at FF with a 15 ps margin added 814 buffers at the
tree stage, most of them on the short shift paths from QN to the next SI.

Routing
-------

Global routing had no overflow (M3 at 67% of its tracks, the fullest layer).
Before repair it read setup -206 ps at SS and hold -133 ps at FF, against
+5 and +9 ps with placement parasitics. Repair on the routed estimate left
-10 ps and -27 ps. Detailed routing took 33 minutes on 8 threads and ended
with 0 violations. The GDS merge found a layout for every cell but the SRAM,
whose kit ships none.

What the sign-off run found
---------------------------

::

  SIGNOFF FAIL dla_lane (not signed off): 6 passed; failed: gatesim, equiv, rtl, ...
  fail setup/func/SS: -0.066912 ns, cmd_op_q[3]$_DFFE_PP_/QN to u_tiles.eng_wdata_q[37]$_DFF_P_/D;
       339 of 7630 endpoints miss, by 4.989 ns in all
  fail slew/func/TT: 304.31 ps (at most 60), u_tiles.eng_wdata_q[20]$_DFF_P_/CLK; 37 of 3536 pins over
  fail slew/func/SS: 153 pins over; worst _70302_/A 0.3883 ns (at most 0.32)

Every other check that failed did so only because its pending row (written
before routing) had nothing left to cover, so those rows are gone. The
measured misses are three. The clock leaf of ``u_wdata_gate`` reaches 37 of
the 128 write-data flops through 151 ps of wire at FF, which gives the 304 ps
clock slew, the setup miss on the write data and the -27 ps hold seen at
global routing. The tree was built on placement estimates, and the leaf's
flops were spread along the SRAM pin edges at both ends of the lane. The
next run repairs clock nets after the tree's own legalisation and caps the
leaf cluster's diameter. The 153 signal pins over 320 ps were not repaired
after detailed routing, since the flow has no post-route repair stage yet.

==================== ================ ===================
figure               global route     signed-off (SS/FF)
==================== ================ ===================
setup WNS            -10 ps           -67 ps
hold WNS (FF)        -27 ps           +4.9 ps
router violations                     0
DRC                                   0 beyond the stock markers
LVS                                   pass (metal traced, no devices)
IR drop                               0.38% (2.6 mV)
power                                 36.9 mW, 27.4 of it SRAMs
utilisation                           64.3% (cells, taps and macros over core)
==================== ================ ===================

The SRAM timing and power rest on its typical-only view and are estimates.
The project's own checks on the final netlist: the scan shift passes (12
chains, longest 295 flops), the SLVT count is 0, and the four-state
simulation fails (``st_done`` and ``st_ovf`` unknown after reset, see
``signoff/pending``).
