R019: the closing run
=====================

Run 33 (R018) left the top with one setup miss from a constraint, port skew
on ``core_clk``, two slew misses and a top share of 348.8 ps. Each was
traced to its cause on run 33's databases before run 34 began.

Causes and fixes
----------------

========================== ================================================ ==========================================
miss in run 33             cause                                            fix (``97e442f`` unless named)
========================== ================================================ ==========================================
setup -642.6 ps at SS      ``fabric_rst_n`` to its synchroniser bounded by  bound by the fabric period, and the sign-off
                           one core period, on top of the port's 1.1 ns     configuration's longest ``set_max_delay``
                           budget                                           raised to 2.5 ns to match (``cf30d18``,
                                                                            ``949c0e5``)
port skew 64.7 ps on       the tree builder gave ``clock_east_gate_tap`` a  a clone's loads move to the nearest last-
``core_clk``; lanes 3 and  clone for the egress data gate, fed from the     level buffer of its tap's tree and the clone
7 36 ps late; top share    H-tree pair net ahead of the tap's delay         goes
348.8 ps                   buffers, with a 152 um branch on that net
slew 339 ps at             ``fabric_clk``'s port drove the tree's root      a buffer at the pin and repeaters up the
``clkbuf_0_fabric_clk/A``  buffer in the spine over lane 0                  channel between lanes 0 and 1
slew 336.5 ps at           a BUFx3 wire of 148 um along the lane row over   slew repair on the global routes with 15%
``place11260/A``           lane 2, under the limit on the estimate          of the limit in hand
top share over 300 ps      five trunk stages from the west channel          ``core_clk`` pin at the east end of the
(313.4 ps in run 31)                                                        control pins, four stages
========================== ================================================ ==========================================

The clone was seen in the tree stage's own database: a probe in that stage
listed none before ``clock_tree_synthesis`` and ``clone_1_clock_east_gate_tap``
after it. The hold padding of the fabric inputs also missed
``scan_in[115]`` (``STA-0366``, the name written in braces); it now joins
the list as the core scan inputs do.

Trial 34t
---------

The top was built from the floorplan to the final stage on ``97e442f``'s
scripts in a scratch folder, on run 33's lane views and GDS, at four to six
threads. At the tree stage the lane pins came 257.1 ps after the clock pin
(310.2 ps in run 33), and no tap had a clone. Global routing::

  837 repeaters on 235 crossing wires, worst slew on their nets 282.8 ps at SS
  slew on the global routes: 0 violations left, setup WNS 3.5 ps (SS), hold WNS 8.4 ps (FF)
  SUMMARY leery_dla detail_route: 0 router violations, 3183 s
  SUMMARY leery_dla final: setup WNS 22 ps (SS), hold WNS 8 ps (FF), extracted, 350 s

``signoff run`` with ``--only`` on slack, clocks, electrical, the
constraint checks, crossings, corners, parasitics and equivalence passed
every item but the pending rows of run 33, which it asked to remove. The
IR, DRC, LVS and the simulations were not run on the trial. The project's
checks on the trial::

  clock_tree: insertion 539.7 ps, skew 90.4 ps, top share 271.3 ps, lane share 246.5 ps, PASS
  flat_timing func SS: setup WNS 12.2 ps TNS 0.0 ps, hold WNS 16.9 ps TNS 0.0 ps, PASS
  flat_timing func FF: setup WNS 168.7 ps TNS 0.0 ps, hold WNS 8.5 ps TNS 0.0 ps, PASS
  flat_timing shift SS: setup WNS 276.7 ps TNS 0.0 ps, hold WNS 16.9 ps TNS 0.0 ps, PASS
  flat_timing shift FF: setup WNS 600.5 ps TNS 0.0 ps, hold WNS 8.5 ps TNS 0.0 ps, PASS

The pending list was emptied on that basis (``f03253c``).

Run 34
------

``RECORD=1 make -j2 signoff NUM_THREADS=8`` began on ``97e442f`` in a fresh
clone whose build folder was empty. At 17:26 the kernel's out-of-memory
killer stopped the lane's reroute stage, 40 minutes in, while the four flat
timing sessions of the trial ran beside it (the stage takes 16 GB). The
clone was moved to ``f03253c`` and make was started again in the same
folder, so that the reroute stage and everything after it ran on
``f03253c``. Between the two commits only the pending list and the ECO
scripts and rules differ, and no base stage reads either, so the lane's
stages before the reroute are those that ``f03253c`` gives.

The lane came out as in run 33, stage for stage (``reroute: 42 cells
resized, 38 buffers added, 215 loads moved, 45633 nets routed again, 0
router violations, 3036 s``). The top differed from trial 34t from global
routing on, which ran at eight threads here::

  SUMMARY leery_dla global_route: setup WNS 10 ps (SS), hold WNS 9 ps (FF), 45642 instances, 474 s
  SUMMARY leery_dla detail_route: 0 router violations, 2198 s
  SUMMARY leery_dla eco: setup WNS 19 ps (SS), hold WNS 6 ps (FF), 0 slew violations, 10 cells swapped, 26 SLVT, 65 s
  SUMMARY leery_dla final: setup WNS 19 ps (SS), hold WNS 6 ps (FF), extracted, 334 s

Sign-off, from the logs of ``tests/run_signoff.sh``::

  SIGNOFF PASS dla_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS leery_dla: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

============================== ======================= =======================
figure (sign-off, run 34)      dla_lane                leery_dla
============================== ======================= =======================
setup func SS / TT / FF (ps)   +12.2 / +117.7 / +168.7 +19.0 / +145.5 / +191.2
setup shift SS (ps)            +9,012                  +314.7
hold SS / TT / FF (ps)         +18.0 / +12.5 / +9.9    +24.5 / +15.2 / +6.5
skew / port skew (ps)          56.2 / 26.6             42.8 / 24.1
IR drop VDD / VSS              0.41% / 0.40%           2.38% / 2.04%
power (mW)                     36.97                   306.2
utilisation                    64.5%                   76.3%
DRC, LVS                       0, pass                 0 (sampled), pass
============================== ======================= =======================

Worst paths in the final stages' reports (extracted, SS setup and FF hold)::

  dla_lane  setup  11.5 ps  core_rst_n -> rd_data[124]$_SDFF_PN0_
  leery_dla setup  19.0 ps  u_egress.spare_valid$_SDFF_PN0_ -> m_axis_tdata[391]$_SDFF_PN0_
  leery_dla hold    6.5 ps  column_wr_data[1][62]$_DFF_P_ -> column_wr_data[2][122]$_DFF_P_

The project's checks::

  clock_tree: insertion 529.9 ps, skew 85.9 ps, top share 268.2 ps, lane share 246.4 ps, PASS
  flat_timing func SS: setup WNS 12.2 ps TNS 0.0 ps, hold WNS 17.0 ps TNS 0.0 ps, PASS
  flat_timing func FF: setup WNS 168.7 ps TNS 0.0 ps, hold WNS 6.5 ps TNS 0.0 ps, PASS
  flat_timing shift SS: setup WNS 314.7 ps TNS 0.0 ps, hold WNS 17.0 ps TNS 0.0 ps, PASS
  flat_timing shift FF: setup WNS 630.6 ps TNS 0.0 ps, hold WNS 6.5 ps TNS 0.0 ps, PASS
  scan_shift dla_lane: 12 chains, longest 295 flops, PASS
  scan_shift leery_dla: 116 chains, longest 394 flops, PASS
  PASS  dla_lane: logic 46,038, SLVT 615 (1.34%, at most 25%), spares 28, fillers 185,202, taps 2,858, decaps 0, SRAMs 4
  PASS  leery_dla: logic 32,314, SLVT 26 (0.08%, at most 25%), spares 60, fillers 1,316,613, taps 13,260, decaps 0, lanes 8
  12 passed, 0 open (signoff command, misses on the pending list), 0 failed

The four-state simulations, the kept rounding flops and the floorplan
checks passed at both levels. Flat hold at FF (+6.5 ps) equals the top's
own, and the pending list stays empty.

``runs/signoff.csv`` holds both levels' figures, written by ``--record``
in this run. The lock check read not applicable in the clone, which has no
lock folder beside it.
