R003: the top placed at 1 GHz
=============================

The top's first placements missed by 93 to 104 ps at SS, and every failing
path started at ``m_axis_tready``. The port leaves about 440 ps after its
500 ps outside budget, and in the first egress ``m_axis_tready`` fed the
credit adder, the skid count, the STORE counters and the load enable of the
512 output flops through several gates. Those registers sat wherever the
placer put the skid buffer, so the nets were long:

.. code-block:: text

    m_axis_tready (in)                                  511.1
    place9525/Y (BUFx12f_ASAP7_75t_L)  34.6 fF           825.0
    _17479_/Y (AND2x4_ASAP7_75t_L)                       978.3
    u_egress.out_left[8]$_DFFE_PP_/D                    1039.6
                                                        -93.4 slack (VIOLATED)

Taking every dependent register's next value from flops and leaving
``m_axis_tready`` as the last select (run 5) was not enough, because the
counters stayed far from the pins. The egress now has a two-entry output
stage beside the pins: the port register and a spare. A beat leaves the skid
only while the spare is empty, credits return when it leaves the skid, and
the last-beat flag travels with each beat, so ``m_axis_tready`` drives only
the port register's load and the spare's valid flag. The end of a STORE is
taken a cycle late. A full-rate 512-beat STORE still takes 523 cycles in a
scratch simulation, and every bench run passes.

The spare adds 513 flops, which pushed the top's ``core_clk`` flops to 7,320,
more than the 18 chains then planned for them. The ``fabric_clk`` flops (382)
now share one chain, so 19 chains take the ``core_clk`` flops.

=================================== ========== ==========
figure (SS, placement parasitics)   run 5      run 6
=================================== ========== ==========
WNS                                 -93 ps     -5 ps
TNS                                 -23,634 ps -5 ps
cells after synthesis               15,928     18,478
flops                               7,179      7,702
cells after placement (no taps)     20,779     23,239
SLVT share                          0%         0%
=================================== ========== ==========

The remaining worst path runs from ``m_axis_tready`` to ``egress_hold``,
4.8 ps short. The figures use ideal clocks, the lane as its placed
abstract, and no routing, so the clock tree's skew, the lane's routed delays
and hold are not in them yet. The die is 600.9 x 335.3 um (1.79 to 1) with
channels of 11.66 and 11.88 um and a 40.5 um spine. The floorplan check
passes on both placed levels (lane 26 of 26, top 24 of 24).
