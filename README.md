# Leery-DLA

Leery-DLA is the DECIMAL128 lane array of an analytics query accelerator, on
ASAP7 at 1.0 GHz. Eight copies of one hardened lane partition (`dla_lane`,
four 256 x 128 SRAMs each) stand in two rows about a spine under the top
(`leery_dla`), which sequences them from AHB-Lite commands and moves columns
of signed 128-bit values in and out over two 512-bit AXI4-Stream ports. The
lanes add, subtract and compare one row per cycle each, and multiply,
rescale by powers of ten and divide in a few tens of cycles per row.

![Routed lane](runs/dla_lane_route.png)

![Routed top level, run 44](runs/leery_dla_route.png)

![Routed top level, revision 2, run 44](runs/leery_dla_rev2_route.png)

## Current state

The top's RTL changed after release 1.0, at `bd8f2a0` (R023): `s_axis_tready`
falls in the cycle after every `tlast`, and the command FIFO's entries load in
a fabric reset only as the core's echo ends the request. Release 1.0's top
figures below are therefore of the earlier RTL. Runs 39 to 44 (R023 to R025)
build every configuration again with it, in one clone and build folder,
each keeping the stages whose inputs kept their content. Run 44 (R025) is
the latest: it began as `RECORD=1 make -k -j2 signoff NUM_THREADS=8` on
`feb7957`, and after that make was stopped for the cone copy's fix, the
revisions were built with `make -k -j2 rev1-leery_dla-gds` and
`rev2-leery_dla-gds` and each part of `tests/run_signoff.sh` was run with
`RECORD=1`. The base's verdicts ran on `feb7957`, revision 1's lane on
`feb7957`, revision 1's top on `c80e0b9` and revision 2's on `f716e1e`.
The revisions' top configurations took their frozen lists at `c80e0b9`;
the other configurations are the same in all three commits.

| configuration | run 44 | project checks |
|---|---|---|
| `dla_lane` (base) | SIGNOFF PASS, 28 checks; every figure equals run 37's | scan shift, four-state, SLVT, kept flops, floorplan: pass |
| `leery_dla` (base) | SIGNOFF PASS, 29 checks: setup +38.5 ps (SS), hold +6.5 ps (FF), IR drop VDD 1.62% and VSS 1.91%, DRC 0, LVS pass | scan shift, four-state, SLVT, floorplan, flat timing: pass; clock tree: pass, insertion 539.7 ps, skew 90.8 ps |
| `dla_lane_rev1` | SIGNOFF PASS, 29 checks; 2 cells added, 0 moved | scan shift, four-state, SLVT, kept flops: pass |
| `leery_dla_rev1` | SIGNOFF PASS, 30 checks: `equiv` and `frozen` pass; 6 cells added, 2 removed, 0 moved; setup +38.8 ps (SS), hold +6.2 ps (FF) | scan shift, four-state, SLVT, flat timing: pass; clock tree: pass, insertion 540.0 ps, skew 91.2 ps |
| `leery_dla_rev2` | SIGNOFF OPEN, 29 checks passed, `goals` open on its pending row (208 cells added against 150); `equiv`, `frozen` and `electrical` pass; 0 moved; setup +14.9 ps (SS, at `u_lane0/core_rst_n`), hold +6.5 ps (FF), IR drop VSS 1.91%, DRC 0, LVS pass | scan shift, four-state, SLVT: pass; clock tree: pass, insertion 540.1 ps, skew 91.1 ps; flat timing: FAIL, func SS setup -15.1 ps (TNS -95.2 ps) from `core_rst_n_q` into lanes 0 and 4; shift mode and FF pass |

The base top's repair stage after routing makes the eight egress slot clock
gates SLVT (`94be36b`), which brings the latest `core_clk` sinks from 550.7
ps to 539.7 ps, and the clock-tree check, which run 43 failed at 101.8 ps,
now passes at 90.8 ps.

Revision 1's top failed `equiv` in run 43 on 5,780 registers. Synthesis
merges one of the five equal core reset registers (`core_rst_n_q`,
`column_rst_n[0]` to `[3]`) into `core_rst_n_q`, a different one in each
netlist, and the cone copy had kept the base's copy under its own name.
Since `e5159da` it removes a copy that the revision lacks and adds the one
that the revision keeps as a new flop beside its lanes, and a lane input
that moves to another net takes the nearest copy of that net (R025).
Since `fc8a155` the ECO placement stage also takes a new cell's input from
the nearest copy in its net's buffer tree when the net has no start pin
within 30 um, which clears the four slew pins that run 43's revision 2 left
(routed round lane 0, up to 806 ps against 320 ps).

Revision 2's synthesis drives lanes 0 and 4 from `core_rst_n_q`, so the
cone copy moves their reset inputs onto the nearest copy of that register's
tree, the end of a chain of six buffers from its inverter. Sign-off, which
reads the lanes through their timing views, passes that path at +14.9 ps at
the lane pin; the project's flat timing, through the lane's own netlist,
misses setup by 15.1 ps at SS into `u_lane0/rd_data[124]`, three endpoints
in lanes 0 and 4 failing. The nearest copy is chosen by distance alone; a
choice by arrival, or a new copy of the register beside those lanes, was not
built in this run.

Closed with the mended RTL: the base and revision 1 at both levels, with
every project check. Open: revision 2's top, on its cell goal and on the
flat-timing miss above (see Open below). The release bars (`signoff run
--release`) have not been run on run 44's databases. `make handoff` was run
on run 44's databases in the same folder, for the base and both revisions.

## Release 1.0

The release commit is `79674bc`. Run 37 (R022) is the release run:
`RECORD=1 make -k -j2 signoff NUM_THREADS=8` in a fresh clone whose build
folder was empty, over the base and both ECO revisions at both levels, then
`signoff run --release` on each of the five configurations and `make
handoff`. It was not one uninterrupted make on one commit, and R022 gives
each restart:

- make began on `c8dbb5e` from the empty folder and built the base and
  revision 1 to GDS; the clone was moved forward to `79674bc` through
  commits that change only the ECO scripts, revision 2's sign-off
  configuration, the pending list and documents, none of which a base stage
  reads. Revision 2's flops stage stopped there on a hold cell's name
  (mended in `55d54df`).
- The same command on `79674bc` in the same folder kept every stage whose
  inputs kept their content, built revision 2 from its placement to GDS, and
  ran every `signoff run` and project check again. In it, the kernel's
  out-of-memory killer stopped the base top's `signoff run` while revision
  2's route and a `--release` run of the lane ran beside it, and the
  disk filled while the revision 1 top's flat timing wrote its verdict,
  which stopped make before revision 2's sign-off.
- The base top's part of the sign-off script, revision 1's flat timing step
  and revision 2's top part were then run alone, on `79674bc` in the same
  folder, through `tests/run_signoff.sh`.

So every verdict below ran on `79674bc`; the base's stages ran on
`c8dbb5e`, revision 1's ECO stages on `84d0496`'s scripts and revision 2's
on `79674bc`'s. `make handoff` then built the hand-off views of the base and
both revisions in the same folder, on `79674bc`.

| configuration | `make signoff` (run 37) | `signoff run --release` | project checks |
|---|---|---|---|
| `dla_lane` (base) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | scan shift, four-state, SLVT, kept flops, floorplan: pass |
| `leery_dla` (base) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | scan shift, four-state, SLVT, floorplan, flat timing and clock tree: pass |
| `dla_lane_rev1` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | scan shift, four-state, SLVT, kept flops: pass |
| `leery_dla_rev1` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks | scan shift, four-state, SLVT, flat timing and clock tree: pass |
| `leery_dla_rev2` | SIGNOFF FAIL: 28 checks passed, `electrical` failed, `goals` open (cells added) | SIGNOFF FAIL: 29 checks passed, `electrical` and `goals` failed (no row may stay open at a release) | scan shift, four-state, SLVT, flat timing and clock tree: pass |

Each revision's targets against run 37's figures (sign-off's own, setup
and hold in both modes; TNS is 0 wherever WNS is positive):

| target | specification or goal | base lane | base top | revision 1 lane | revision 1 top | revision 2 top |
|---|---|---|---|---|---|---|
| setup, func, SS / TT / FF | 1.0 GHz | +12.2 / +117.7 / +168.7 ps | +26.8 / +149.8 / +205.2 ps | +12.2 / +117.7 / +168.7 ps | +30.0 / +149.8 / +205.0 ps | +26.5 / +150.1 / +204.8 ps |
| setup, shift, SS / TT / FF | 10 ns scan clock | +9,012 / +9,118 / +9,169 ps | +319.0 / +516.3 / +621.7 ps | +9,012 / +9,118 / +9,169 ps | +319.0 / +516.3 / +621.7 ps | +318.3 / +515.7 / +621.1 ps |
| hold, both modes, SS / TT / FF | no miss | +18.0 / +12.5 / +9.9 ps | +28.0 / +15.4 / +6.7 ps | +18.0 / +12.4 / +9.5 ps | +26.7 / +15.4 / +6.1 ps | +26.8 / +15.4 / +6.0 ps |
| flat timing with the level's lane, setup / hold | no miss | | func SS +12.2 / +16.9, FF +168.7 / +6.7; shift SS +319.0 / +16.9, FF +621.7 / +6.7 ps | | func SS +12.2 / +16.8, FF +168.7 / +6.1; shift SS +319.0 / +16.8, FF +621.7 / +6.1 ps | func SS +12.2 / +16.8, FF +168.7 / +6.0; shift SS +318.3 / +16.8, FF +621.1 / +6.0 ps |
| clock insertion and skew over both levels | at most 595 and 100 ps | | 538.3 ps, 90.1 ps | | 538.9 ps, 90.7 ps | 538.9 ps, 90.6 ps |
| static IR drop, VDD / VSS | at most 0.5% lane, 2.5% top | 0.41% / 0.40% | 2.39% / 2.04% | 0.41% / 0.40% | 2.39% / 2.04% | 2.39% / 2.04% |
| DRC, LVS | clean | 0, pass | 0 in the windows that the deck samples, pass | 0, pass | 0 in the sampled windows, pass | 0 in the sampled windows, pass |
| cells added (goal) | at most 150 | | | 2 | 6 | 238 (missed) |
| cells moved (goal) | at most 1% of the level | | | 0 of 46,070 | 0 of 32,472 | 0 of 32,478 |
| ECO path in the lane | no miss | | | +194.7 ps at SS through the new OA21 into `round_tie_q` | | |
| SLVT over logic cells | at most 25% | 615 of 46,038 (1.34%) | 35 of 32,404 (0.11%) | 620 of 46,039 (1.35%) | 35 of 32,410 (0.11%) | 36 of 32,636 (0.11%) |
| power | (reported) | 36.97 mW | 306.2 mW | 36.97 mW | 306.2 mW | 306.3 mW |

ECO figures of run 37 (each level's `eco_compare` stage, against the
previous revision's final database, fill and taps left out; moved counts
any change of a kept cell's place or orientation):

| level | cells added | cells removed | spares used | cells resized | cells moved | nets rerouted or new |
|---|---|---|---|---|---|---|
| revision 1, lane | 2 (NOR2, OA21) | 1 | 1 | 11 (flavour swaps) | 0 of 46,070 | 44 |
| revision 1, top | 6 (1 flop, 1 hold cell, 4 gates) | 0 | 6 | 0 | 0 of 32,472 | 137 |
| revision 2, top | 238 (184 from the cone copy with 49 flops, 8 drivers of start nets, 45 repair buffers, 1 hold cell) | 12 | 9 | 0 | 0 of 32,478 | 575 |

Closed: the base and revision 1 at both levels, in the run and at the
release bars. Open: revision 2's top, which sign-off does not pass
(`electrical` failed on slew and capacitance, `goals` open on 238 cells
added against 150); its causes, the fix made since and its trial are under
Open below. The hand-off views of revision 2 come from its routed database
as it stands.

## Targets and results

The base's figures come from run 37, the release run (R022, see Release
1.0), whose verdicts ran on `79674bc`. Both levels read SIGNOFF PASS, the
lane with 28 checks passed and the top with 29. The top's column is of the
RTL before `bd8f2a0`. Run 44's top with the mended RTL is SIGNOFF PASS
with setup +38.5 ps and hold +6.5 ps, and meets the clock-tree target
(insertion 539.7 ps, skew 90.8 ps), see Current state; runs 39 to 44 repeat
every figure of the lane's column. The lane's databases are
byte-identical to those of run 34 (R019), the earlier closing run; the
top's differ from global placement on (see Open).

| target | specification | lane | top |
|---|---|---|---|
| setup, func, extracted | 1.0 GHz | SS +12.2 ps, TT +117.7 ps, FF +168.7 ps | SS +26.8 ps, TT +149.8 ps, FF +205.2 ps |
| setup, shift | 10 ns scan clock | SS +9,012 ps | SS +319.0 ps, TT +516.3 ps, FF +621.7 ps |
| hold, both modes | no miss | SS +18.0 ps, TT +12.5 ps, FF +9.9 ps | SS +28.0 ps, TT +15.4 ps, FF +6.7 ps |
| TNS, setup and hold | 0 | 0 in every mode and corner | 0 in every mode and corner |
| flat timing across both levels | no miss | func: SS setup +12.2 ps, hold +16.9 ps; FF setup +168.7 ps, hold +6.7 ps | shift: SS setup +319.0 ps, hold +16.9 ps; FF setup +621.7 ps, hold +6.7 ps |
| clock insertion and skew over both levels | at most 595 ps and 100 ps at SS | insertion 538.3 ps, skew 90.1 ps; shares: top 273.3 ps (plan 300), lane 246.6 ps (plan 250) | |
| skew and port skew inside a level | port skew at most 50 ps | skew 56.2 ps, port skew 26.6 ps | skew 46.2 ps, port skew 23.7 ps |
| clock-pin slew | at most 60 ps | 31.3 ps | 27.4 ps |
| static IR drop | at most 0.5% lane, 2.5% top | VDD 0.41% (2.89 mV), VSS 0.40% (2.79 mV) | VDD 2.39% (16.7 mV), VSS 2.04% (14.3 mV) |
| DRC, LVS | clean | 0, pass | 0 in the windows that the deck samples, pass |
| power | (reported) | 36.97 mW, 27.35 mW of it SRAMs | 306.2 mW with the eight lanes |
| SLVT | at most 25% of logic cells | 615 of 46,038 (1.34%) | 35 of 32,404 (0.11%) |
| cells | lane about 24,000, top about 15,000 | 37,884 synthesised at `MUL_BITS` = 8 (58% over), 46,038 logic cells at sign-off, 28 spares apart | 18,148 synthesised (7,860 flops), 32,404 logic cells at sign-off, 60 spares apart |
| outline | lane from 46% utilisation; top about 1.8:1, channels at most 12 um | die 135.6 x 135.5 um (18,386 um², limit 18,390), core 134.8 x 132.8 um, 64.5% at sign-off | die 600.9 x 335.3 um (201,510 um², limit 201,520), 1.79:1, channels 11.66 and 11.88 um, 76.3% at sign-off with the lanes counted as macros |
| ADD throughput | at least 7.5 rows per cycle | | 7.73 (`OP_CYCLES` 265 for 2,048 rows) |
| ADD tile read to result write | at most 6 cycles | 7 cycles from command to done for one entry at the ports (limit 8) | |
| scan chains | at most 400 flops | 12 chains, longest 295 | 116 chains, longest 394 |
| four-state after reset | no control output unknown | pass | pass |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30, 14 of 20 in control | pass | pass |

## ECO revisions

Two functional changes reach the routed databases by ECO (*Leery-DLA ECO
revisions*): revision 1 adds round-half-even at both levels, and revision 2
adds the per-lane sticky flags at the top on revision 1's lane. Run 35 built
them first on run 34's base databases (R020), run 36r tried revision 2's
top through every ECO stage by hand (R021), and run 37, the release run,
built both from its own base (R022); its figures are in Release 1.0 above.

The goals are at most 150 cells added and at most 1% of the level's
instances moved (460 in the lane, 323 at the top, fill and taps left out).
Revision 1 meets both at both levels. Revision 2 misses the cell goal with
238 cells added in run 37: the cone copy's 184 (49 flops for the 48 lane-flag
registers and the LANE_FLAGS write strobe, and 135 gates), 8 new drivers of
start nets that the patch loads four times or more, 45 buffers that
`repair_design` put on 18 new nets for slew on the placement estimate
(long nets from the lanes' status along the spine to the new flags), and 1
hold cell. The trial of run 36r, whose placement had no `repair_design`,
added 195 and then failed sign-off's `electrical` on a new inverter's slew
(R021). The cone copy's 184 were judged the least that the mapping gives
(R020); the ways to the goal that were not tried are in *Leery-DLA ECO
revisions*, section Results. On the mended RTL, run 43's revision 2 added
211 (R024), and run 44's 208: the cone copy's 175 (with the merged reset
copy `column_rst_n[3]` and its inverter), 9 drivers and copies for start
nets, 20 repair buffers and 4 hold cells (R025).

Since `f14d5ef` a start net that the patch loads four times or more feeds
its new loads from a copy of its driver, and repair may not touch a net that
reaches a start cell. Since `84d0496` a new flop stands within 20 um of a
leaf buffer of its clock, and the flops stage puts hold cells on stitched
shift paths short of the flow's margin; revision 1's top gets one, before
`u_cdc.fifo_mem[58]`, and revision 2's one more.

## Status

In run 37, the release run on `79674bc`, the base and revision 1 are signed
off at both levels and at the release bars; revision 2's top is not (see
Release 1.0 and Open). With the top's RTL of `bd8f2a0`, run 44 signs off the
base and revision 1 at both levels, with every project check passing; for
revision 2's top see Current state. The lane's RTL is frozen at commit
`f4797ea`, and the top's at `bd8f2a0`. The RTL was first frozen at
`e0e95c3`. Four changes have come since: the SRT unit's next-digit select,
for the top's gate-level simulation (R011, R013), the egress data register's
own clock gate, for the setup miss from `m_axis_tready` (R016), at `017a354`
the command FIFO's crossing, which tells the ingress and egress of a fabric
reset by the synchronised level of `fabric_rst_n` (`test=reset_stagger`),
and at `bd8f2a0` two faults at the top (R023): `s_axis_tready` now falls in
the cycle after every `tlast` transfer, so that no beat of the next packet
waits in the ingress through a core reset, and the command FIFO's entries
load in a fabric reset only on the edge where the core's echo ends the
request, when the core half is flushed. Both revisions' patches apply
unchanged over them.

Run 33 left the top with one setup miss from a constraint, port skew on
`core_clk`, two slew misses and a top share of 348.8 ps. Each was traced on
its databases and fixed at its cause (R019): `fabric_rst_n` to its
synchroniser is bounded by the fabric period; a clone of a clock tap that
the tree builder made ahead of the tap's delay buffers is removed and its
gate joins the tap's tree; `fabric_clk` is fed by a buffer at its pin and
repeaters through the channel between lanes 0 and 1; slew repair on the
global routes keeps 15% of the limit in hand; and the `core_clk` pin now
stands at the east end of the control pins, which takes one stage out of
the trunk.

Open:

- Revision 2's top is not signed off. In run 44 (R025) sign-off reads
  SIGNOFF OPEN with 29 checks passed, `goals` alone open on `cells_added`:
  208 against 150 (run 43: 211, run 37: 238), which stands in
  `signoff/pending`. Its worst setup path at SS, +14.9 ps, is
  `core_rst_n_q` to lane 0's reset input, which the merged copy moves onto
  that register's tree. The project's flat timing fails on that path at SS,
  -15.1 ps into lane 0's registers, where sign-off's lane views read +14.9
  ps at the lane pin.
  Its hand-off views come from run 44's database as it stands.
- Run 44 was not one make: make was stopped during revision 1's ECO and the
  revisions were built by make targets of their own, with each part of the
  sign-off script started by hand (R025).
- Run 37 was not one make on one commit (R022): make began on `c8dbb5e` and
  was started again on `79674bc`, and three parts of the sign-off script
  were run again alone after an out-of-memory stop and a full disk.
- The release run's base top is not run 34's, though the base lane is, byte
  for byte. From byte-identical scan-stage databases, the top's global
  placement wrote a different database; its global-route stage ended at -19
  ps and 45,732 instances where run 34's ended at +10 ps and 45,642, and
  sign-off reads +26.8 ps of setup at SS where run 34 read +19.0 ps. So the
  top's global placement does not repeat exactly at a fixed thread count;
  the cause was not traced.
- The lane is 58% over its planned cell count at the smallest `MUL_BITS`,
  and the top 21% over its corrected estimate (R001, R003). The locked
  `cells` figures (48,000 for the lane and 24,000 for the top) are twice the
  requirements' estimates of 24,000 and 12,000. The size check passes
  against them; the figures above compare with the requirements.

Weaknesses found and not fixed:

- A fabric reset brings the write pointer's reset into the core's
  synchroniser one core cycle before the core half's flush rises (seen in
  `tests/cdc_fifo`, R023). For that cycle the core's count wraps and the head
  can load a stale entry. The head is flushed on the next edge and the
  sequencer takes no head while flushed; a command needs four core cycles
  from the head load to issue, so this rests on the two paths differing by
  less than about two core cycles, which their 1,000 ps bounds give. The
  pointer's reset is not a Gray step.
- A completion that reaches the registers in the same fabric cycle as a core
  reset's arrival is counted in DONE_COUNT and still sets FLAGS.CMD_LOST,
  because the register block reads OUTSTANDING before the report subtracts
  it. The interface specification states this (Resets); the RTL was not
  changed.

- The ECO placement stage judges the nets that it holds through repair
  (every net that reaches a start cell, spares included) on the placement
  estimate only, since `fe9dc66`; routing can still take such a net over
  the limit, which shows first at sign-off, as revision 2's nets did in run
  37.
- Two top-level `signoff run`s side by side take about 43 GB of the
  machine's 47 GB, and each leaves about 7 GB in its folder. In run 37 a
  third job beside two of them ended in an out-of-memory stop, and the
  folders filled the disk once.
- The ECO placement estimate and the routed timing of new flops disagree
  by tens of picoseconds in both directions: revision 2's trial read +5.3
  ps of hold on the estimate and -12.4 ps routed on one path, and revision
  1's top -6.1 ps on the estimate and +3.5 ps routed on another. The flops
  stage's hold cells therefore rest on a margin, not on routed timing; no
  hold repair runs after the ECO route.
- Revision 2's cell count is over its goal, and the placement stage adds
  to it: each new driver of a start net is a cell, and `repair_design` on
  the new nets placed 45 repair cells in the release run's revision 2 (3 in
  the trial of run 36r, before it ran there).

- The ECO stages read the top's lane views through `LANE_DIR` twice: in
  the top's physical settings and again in `flow/eco/lane_views.tcl`,
  which the physical settings now make redundant.
- The cone copy's choice among equal registers takes the database's clock
  from the revision's register of the same name, since the database's
  netlist carries no clock nets; an unnamed pair with one next state on two
  clocks is not told apart beyond that.
- The hand-off SPEF is the flow's extraction, copied once per corner; the
  sign-off's extraction sets its own via resistances.

- Run 34 is one make on one build folder, but it was started twice, on two
  commits, because the kernel stopped the lane's reroute stage for memory
  while the project's flat timing of a trial ran beside it.
- The `core_clk` pin stands at x = 147.1 um on the south edge, the east end
  of the control pins, not at the die's corner, so that the trunk has four
  stages; the integration notes give the position.
- The tap-clone step finds a clone by the name that the tree builder gives
  it (`clone_N_<tap>`); run 34's tree made none, so the step ran only on
  run 33's case.
- The ECO cone copy weighs no timing beyond keeping a new gate's inputs
  within 30 um: on the lane it qualified the far end of the tie comparator,
  and flavour swaps took back the setup that cost (-6 ps to +12.2 ps). Its
  ECO routing stopped on `DRT-1231` at a spare flop's scan enable in both
  builds of the top's revision 1, and routed clean on the second try, 33
  minutes in all.
- The port-zone fix of `797339f` and the claim at global routing of
  `520104d` are set for the top alone. The lane's input and output buffers
  in front of its port registers still stand outside its port band, as they
  did when the lane was closed; moving them in was not tried.
- The flow's constraints and the sign-off modes differ on `core_rst_n`:
  the flow bounds the test bypass of the reset synchroniser by four core
  cycles, where shift mode times it at 10 ns and functional mode not at all.
- The flow reads the SDC, and so picks the reference register of the port
  budgets, before a stage has parasitics; sign-off picks it on extracted
  wires. In run 42 the two registers stood 25 ps apart at SS, and sign-off
  missed setup from `m_axis_tready` by 3.7 ps where the repair stage read
  +21 ps (R024). Since `31b1d22` the repair stage after routing and the ECO
  swap stage read the SDC after the extracted parasitics. The earlier
  stages, the ECO placement and the final stage's timing report still pick
  the register before parasitics.
- Global routing detours nets in the congestion iterations that clear its
  overflow, at both levels (about 40 iterations each); the routed slews come
  out above the estimates that repair worked to.
- The top's input hold checks set the reference register's early arrival
  against the capturing register's late arrival with no common path
  credited, so the stream inputs still carry hold cells.
- Flops that only hold data or command fields have no reset at the top
  (the counters of `dla_seq` and its datapath registers among them). The
  interface specification now states the rule as built: which state each
  reset defines, and which flops are written before they are read, read from
  the RTL of every top module; the lanes' own state was not read for it.
- The top bench varies the gap and phase between a core and a fabric reset
  (`test=reset_stagger`), but not the clock ratio, which stays at 2.5.
- Every SRAM figure rests on its typical-only model, derated by 10%, so it
  is an estimate.
- The repair stage picks the egress slot clock gates for SLVT by name, from
  where run 43's tree put the latest sinks. The flow measures no skew over
  both levels itself; only the project's clock-tree check after sign-off
  does.
- Synthesis keeps a different copy of equal registers in each revision
  (`column_rst_n`: 0, 2 and 3 in the base, 0, 1 and 2 in revision 1, 1, 2
  and 3 in revision 2), so each revision's cone copy removes one reset flop
  and adds another beside its lanes, and each revision's frozen list names
  them by the synthesis's cell names. Keeping every copy in synthesis would
  end this at its cause; it changes the base's netlist and was not done.
- The tops' worst slew at SS is the base's `place9193/A` at 319.7 ps
  against 320 ps in run 44, in the base and both revisions. The repair
  stage after routing judges slew against the limit itself, so it keeps no
  margin there.
- The new placement step for far start nets follows buffer trees only
  (`BUF*` and `HB*` cells); a signal with no buffered copy on the far side
  of a lane still crosses it, and is judged on the placement estimate
  (R025).
- Sign-off's `equiv` passed revision 2 in run 43 with a merged-copy
  difference of the same kind as revision 1's, which failed; the difference
  between the two cases was not found from outside the check.

## Surviving mutants

Every survivor of the latest mutant runs was read against the RTL. None is
a test gap: each is equivalent, proved or reasoned as stated.

At the top (default draw, 28 of 30 caught and 20 of 20 in control):

- Mutant 22 (`lane_booth.sv` line 322, `state_q[2]` stuck at 0 in
  `state_q == S_XFER`) also matches state code 7, which is never reached:
  every assignment to `state_q` is one of codes 0 to 6, and reset loads
  `S_IDLE`. Proved: Yosys `sat -tempinduct` on `lane_booth` at `MUL_BITS` = 8
  shows that `state_q` never equals 7.
- Mutant 26 (`lane_srt.sv` line 269, `divisor_band[0]` inverted in the
  compare for band 4) gives band 4 the default limit of -8 in place of -7,
  so the digit is 0 rather than -1 for estimates of -8 and -7 (in 1/32). An
  exhaustive check in exact rational arithmetic over all 8 bands and 128
  estimates shows that both tables keep the partial remainder within 2D/3
  at every step, so both give the exact quotient and remainder. Proved for
  the digit-selection algorithm, with the estimate bound taken from reading
  the RTL rather than proved on it.

In the lane (default draw, 28 of 30 caught, one more proved equivalent by
the tool, 19 of 20 in control):

- Mutant 25 (`lane_srt.sv` line 471, the `S_NORM_DIVIDEND` match for
  `rem_sum_q` inverted) moves the load of the remainder's low half by one
  state, where nothing reads it. Proved by k-induction with sby (depth 4) on
  a miter of `lane_srt` against a copy with the change.
- Mutant 109 (`lane_round.sv` line 63, `start` inverted for `still_high_q`)
  loads the same comparison one cycle later from unchanged inputs, before
  `round_valid` reads it. Proved by k-induction with sby (depth 2) on
  `lane_booth` at `MUL_BITS` = 8.
- Mutant 7 (the clock of the `pow10` gate inverted) captures the table
  word half a cycle early, and the bench is zero-delay. Reasoned only:
  bounded proofs reached 40 cycles and PDR did not converge. In silicon it
  is a half-cycle path that only timing analysis judges.

A second draw (`--seed 2`) missed the lane's bar (25 of 30) until new MULR
vectors reached the range limit through correction and rounding (now 26 of
30). Its other survivors (6, 10, 16, 18, 107) were reasoned equivalent and
not proved. The miters for 25 and 109 were written by hand after the
mutation tool's netlist change.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off;
only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`,
OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the
OpenROAD flow scripts' ASAP7 platform under `$FLOW_HOME`. Nothing else is
fetched.

| command | what it does |
|---|---|
| `make ci` | the test command (about 8 to 15 minutes): the command FIFO crossing check (`tests/cdc_fifo`), model self-check, bench vectors up to date, `signoff --only lock,design,bench,coverage,mutants` at both levels, the ECO cone copy's cases, the lane through global placement with every flow check fatal, the kept rounding flops, the floorplan and scan check, `signoff --early` at both levels |
| `make place` | both levels through detailed placement, with the lane abstract for the top (about 20 minutes on 8 threads) |
| `make route` | both levels to GDS, each through the post-route repair stage (at the lane, sizing and rerouting of the nets near the slew limit, then flavour swaps), the lane's views written from its final database (the lane took about 70 minutes before its resize and reroute stages, which took 23 more in run 32l; the top took about 100 in run 28, 37 of them in detailed routing, beside other work) |
| `make -j2 signoff` | `make route`, then `signoff run` at each level and the project's own checks on the final netlists (`tests/run_signoff.sh`), then the same for each ECO revision after its build; with `-j2` the lane's sign-off runs beside the top's build. Its summary counts SIGNOFF OPEN apart from a pass and fails unless every verdict passes |
| `make rev1-eco`, `make rev2-eco` | the ECO revisions' builds on the base databases (*Leery-DLA ECO revisions*) |
| `make handoff` | the hand-off views of the base and both revisions in `build/handoff` (*Integration notes*) |
| `make check-floorplan` | the floorplan and scan check on both placed levels |
| `make dla_lane-place`, `make leery_dla-synth`, ... | one level up to one stage |

`build/` holds every result; a stage reruns only when the content of its
inputs changes.

## Repository

| folder | contents |
|---|---|
| `doc/` | the plan, the interface specification, integration notes, the ECO revisions and the design review |
| `eco/` | each revision's patches to the RTL, benches and model, and the make rules of the ECO builds |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the bit-exact reference model and its self-check |
| `tb/` | the top and lane testbenches and the generators of their vectors |
| `tests/cases/` | generated bench vectors, and the CI driver beside them in `tests/` |
| `constraints/` | SDC per level: common, `func`, `shift` and the flow's file |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the per-level settings |
| `signoff/` | sign-off configuration, the locked limits and the open items (`pending`) |
| `designs/` | the design descriptions that sign-off reads |
| `runs/` | the table of runs, records of the runs that decided something, pictures, and `signoff.csv`, the figures that `signoff run --record` wrote for the `record` check |
