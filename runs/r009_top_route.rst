R009: why the top's stream inputs failed at global routing
==========================================================

Run 11 (R008) stopped in global routing: repair read -777 ps at SS before it
started and -562 ps when it gave up, on ``s_axis_tdata`` to
``ingress_wr_data``, where the tree stage had read -22 ps. Its incremental
reroute then ran for over 95 minutes and did not finish.

Cause
-----

The tree stage's database was routed again by hand (global routing only,
the same settings) and the worst input path read with its loads and slews::

  Startpoint: s_axis_tdata[239] (input port clocked by core_clk)
  Fanout    Cap   Slew  Delay   Time   Description
       1   91.5   24.6   29.2   68.4 ^ clock_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
                 497.4  166.1  234.4 ^ clock_trunk_2/A (BUFx16f_ASAP7_75t_SL)
       ...
       1   94.5  607.5  109.0 1276.9 ^ hold14648/Y (BUFx2_ASAP7_75t_R)
                2794.3  933.7 2210.6 ^ hold20779/A (BUFx2_ASAP7_75t_R)
       ...
                              -2405.1   slack (VIOLATED)

The two hold buffers stand 11 um apart, yet the net between them carried
94.5 fF and 934 ps of wire delay, so global routing had taken it hundreds of
microns round. The trunk net from ``clock_trunk_1`` to ``clock_trunk_2``
carried 91.5 fF over about 115 um and lost 166 ps. Both run through the
ingress register zone at the spine's west end (16 x 40.5 um), which held the
514 ingress registers, their input buffers and about six hold buffers for
each stream input, and through which the trunk turned from the west channel
into the spine. Global routing needed 48 extra iterations to clear that
zone's overflow and paid for it in detours.

Each stream input needs 60 to 70 ps of hold delay at FF. The input budget
counts from a reference register near the mean, so the check sets the
early arrival at that register against the late arrival at the ingress
register, and no common clock path is credited. The ingress registers
also come 58 ps after the reference register at FF, although both were
matched at SS, because their path holds more small cells after the H-tree.

Fix
---

- The trunk now runs east along the south channel and north up the channel
  between the second and third lane columns to the spine, so no clock wire
  crosses the ingress zone. Its length and repeater count are unchanged.
- The top's own hold repair in the tree stage may use the kit's hold
  buffers (``HB1xp67`` to ``HB4xp67``), which the platform otherwise bars,
  so one cell gives what took up to six ``BUFx2``.
- Each tap now stops taking delay buffers at the first corner that reaches
  the lanes' mean, SS or FF. In this run SS was reached first at every tap,
  so the taps came out as before.

Results
-------

Run 12a ran the tree and global-route stages by hand on the placed
database, with the lane views of run 9 and the trunk's M5 wires still at
twice their width (R011). Run 12 repeated both stages with M5 at its own
width and read -31 ps after repair, +7.8 ps hold, in a 234 s stage.

================================== ================== ==================
figure                             run 11             run 12a
================================== ================== ==================
hold buffers at the tree stage     8,892              5,550
tree stage setup / hold            -22 / +2.6 ps      -22 / -7 ps
global route, extra iterations     48                 9
global route time                  14 min             1 min 22 s
setup before repair (SS)           -777 ps            -45 ps
setup after repair (SS)            -562 ps            -29 ps
hold after repair (FF)             +8.6 ps            +7.8 ps
whole stage                        over 95 min        190 s
================================== ================== ==================

The worst path at global routing is now ``m_axis_tready`` into
``u_egress.packet_open``, a control input that fans out through six gates
inside its 500 ps budget.
