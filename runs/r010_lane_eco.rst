R010: the lane's post-route repair stage
========================================

Run 9 (R007) left the lane with setup -117 ps at SS, one hold miss at FF,
108 pins over the slew limit and one port register 69 ps from the mean
clock arrival. All four come from work that the flow did before detailed
routing, so they are repaired after it, in a stage of its own
(``flow/6_3_eco.tcl``) between detailed routing and the final stage.

The stage
---------

The stage ran on run 9's routed database (runs 13a to 13d, by hand, on the
scripts of this commit as they stood at each try). The routed database is extracted, and ``repair_design`` and
``repair_timing`` work on the extracted parasitics at SS and FF. Cells that
repair did not add or resize are locked during legalisation. The nets whose
pins changed or whose cells moved get new global routes from an incremental
global route. Every signal wire then comes off, and the detailed router lays
all of them again along the guides.

Two earlier forms of the stage failed on the same database:

- With only the changed nets stripped, the router drew every net a second
  time over its old wires and counted 936,067 violations at half of its
  first pass (R007).
- With every wire stripped before the incremental global route, that route
  took each net as changed and was still running after half an hour.

Port register
-------------

``u_srt.rem_carry_q[30]`` drives ``scan_out[1]``, so sign-off counts it as a
port register. Its leaf buffer hangs at the end of a 45 um branch with five
other leaves, and the register came 69 ps after the mean::

  193.2 ^ clkbuf_5_0__f_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
  312.4 ^ clkbuf_leaf_359_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
  313.3 ^ u_srt.rem_carry_q[30]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)

Every leaf within 20 um was as late, so the stage now moves a port register
that is more than 35 ps from the mean onto the net of the nearby clock pin
of the same ungated tree (a leaf buffer's input or another register's) that
is closest to the mean at both corners. This register moved onto the
branch net that feeds its old leaf, 28.9 ps from the mean by the stage's
estimate. It is the only port register that moved.

Results
-------

========================================== ============== ==============
figure                                     run 9          run 13d
========================================== ============== ==============
setup WNS at SS, extracted                 -117.4 ps      -288.4 ps
hold WNS at FF, extracted                  -11.5 ps       -10 ps
pins over the slew limit (SS)              108            96
router violations                          0              0
stage time                                 --             39 min
========================================== ============== ==============

Repair itself did what it should on the old wires: 197 buffers for slew,
162 resized cells, 94 hold buffers, and the extracted estimate before
rerouting read +10.1 ps setup and +15.0 ps hold. The new global route,
however, took its own detours, and the nets that repair had just sized for
came out longer. The worst path after the stage::

  Startpoint: u_tiles.rd_select_q[2]$_SDFF_PN0_
  Endpoint: rd_data[94]$_SDFF_PN0_
  Fanout    Cap  Delay   Time   Description
      54   43.7  277.3  704.2 ^ place8107/Y (BUFx5_ASAP7_75t_R)
       1   64.6   85.5  969.9 ^ wire12913/Y (BUFx2_ASAP7_75t_L)
       1    2.7  477.5 1447.4 ^ _47563_/Y (AND2x2_ASAP7_75t_R)
                        -288.4   slack (VIOLATED)

A ``BUFx2`` that repair placed for a short wire drives 64.6 fF after the
reroute. A repair that sees one set of wires and a reroute that lays
another cannot converge, so the stage stays out of the chain to GDS (``make
dla_lane-eco`` runs it alone) and the lane's final stage reads run 9's
routed database, as before. The stage needs the unchanged nets kept as they
are, which the detailed router here does not do on its own.

Earlier tries of the stage on the same database:

===== ====================================================== =========================
run   form                                                   outcome
===== ====================================================== =========================
13a   changed nets stripped, incremental global route        936,067 router violations
                                                             at half the first pass,
                                                             stopped
13b   every wire stripped before the incremental route       global route still running
                                                             after 35 min, stopped
13c   as 13d                                                 routed clean, then stopped
                                                             in a report command before
                                                             the database was written
===== ====================================================== =========================

The stage now writes its database straight after routing. The port
register move was not judged by sign-off, since the database that holds it
is not the lane's final one.
