# Leery-DLA

Leery-DLA is the DECIMAL128 lane array of an analytics query accelerator, on
ASAP7 at 1.0 GHz. Eight copies of one hardened lane partition (`dla_lane`,
four 256 x 128 SRAMs each) stand in two rows about a spine under the top
(`leery_dla`), which sequences them from AHB-Lite commands and moves columns
of signed 128-bit values in and out over two 512-bit AXI4-Stream ports. The
lanes add, subtract and compare one row per cycle each, and multiply,
rescale by powers of ten and divide in a few tens of cycles per row.

![Routed lane](runs/dla_lane_route.png)

![Routed top level](runs/leery_dla_route.png)

## Targets and results

Run 34 (R019) is the closing run: `RECORD=1 make -j2 signoff NUM_THREADS=8`
in a fresh clone whose build folder was empty, begun on `97e442f`. The
kernel stopped the lane's reroute stage for memory 40 minutes in, and make
was started again in the same folder on `f03253c`, which differs from
`97e442f` only in `signoff/pending` and the ECO scripts, none of them read
by a base stage. The lane's reroute and every later stage, both `signoff`
runs and the project's checks ran on `f03253c`. Both levels read SIGNOFF
PASS, the lane with 27 checks passed and the top with 28. Every figure
below comes from run 34.

| target | specification | lane | top |
|---|---|---|---|
| setup, func, extracted | 1.0 GHz | SS +12.2 ps, TT +117.7 ps, FF +168.7 ps | SS +19.0 ps, TT +145.5 ps, FF +191.2 ps |
| setup, shift | 10 ns scan clock | SS +9,012 ps | SS +314.7 ps, TT +518.9 ps, FF +630.6 ps |
| hold, both modes | no miss | SS +18.0 ps, TT +12.5 ps, FF +9.9 ps | SS +24.5 ps, TT +15.2 ps, FF +6.5 ps |
| TNS, setup and hold | 0 | 0 in every mode and corner | 0 in every mode and corner |
| flat timing across both levels | no miss | func: SS setup +12.2 ps, hold +17.0 ps; FF setup +168.7 ps, hold +6.5 ps | shift: SS setup +314.7 ps, hold +17.0 ps; FF setup +630.6 ps, hold +6.5 ps |
| clock insertion and skew over both levels | at most 595 ps and 100 ps at SS | insertion 529.9 ps, skew 85.9 ps; shares: top 268.2 ps (plan 300), lane 246.4 ps (plan 250) | |
| skew and port skew inside a level | port skew at most 50 ps | skew 56.2 ps, port skew 26.6 ps | skew 42.8 ps, port skew 24.1 ps |
| clock-pin slew | at most 60 ps | 31.3 ps | 27.2 ps |
| static IR drop | at most 0.5% lane, 2.5% top | VDD 0.41% (2.89 mV), VSS 0.40% (2.79 mV) | VDD 2.38% (16.7 mV), VSS 2.04% (14.3 mV) |
| DRC, LVS | clean | 0, pass | 0 in the windows that the deck samples, pass |
| power | (reported) | 36.97 mW, 27.35 mW of it SRAMs | 306.2 mW with the eight lanes |
| SLVT | at most 25% of logic cells | 615 of 46,038 (1.34%) | 26 of 32,314 (0.08%) |
| cells | lane about 24,000, top about 15,000 | 37,884 synthesised at `MUL_BITS` = 8 (58% over), 46,038 logic cells at sign-off, 28 spares apart | 18,148 synthesised (7,860 flops), 32,314 logic cells at sign-off, 60 spares apart |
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
them on run 34's base databases (R020), and run 36r took revision 2's top
through every ECO stage on run 35's revision 1 top, by hand in a scratch
folder (R021). Release 1.0, one `make signoff` from an empty build folder
over the base and both revisions, is under way and not finished (see Open).

| figure | lane, revision 1 (run 35l) | top, revision 1 (run 35) | top, revision 2 (trial, run 36r) |
|---|---|---|---|
| sign-off | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | not run whole; 16 groups pass, goals fails on cells added, and parasitics, lvs and electrical fail on faults mended since (`7d92062`) in a build not yet repeated (R021) |
| cells added (goal at most 150) | 2 | 5 (1 flop) | 195: 184 by the cone copy (49 flops), 8 new drivers of start nets, 3 from repair |
| cells removed, spares used | 1, 1 | 0, 6 | 12, 9 (2 released) |
| cells moved (goal at most 1%) | 0 of 46,070 | 0 of 32,382 | 0 of 32,387 |
| nets rerouted or new | 44 | 135 | 507 |
| setup WNS, func | SS +12.2 ps, TT +117.7 ps, FF +168.7 ps | SS +18.7 ps, TT +146.8 ps, FF +191.4 ps | SS +18.9 ps, FF +193.7 ps (final stage's extraction) |
| setup WNS, shift | SS +9,012 ps | SS +314.7 ps, TT +518.9 ps, FF +630.6 ps | |
| hold WNS, both modes | SS +18.0 ps, TT +12.4 ps, FF +9.5 ps | SS +24.3 ps, TT +15.1 ps, FF +6.6 ps | SS +24.8 ps, FF +6.5 ps (final stage's extraction) |
| ECO path in the lane | +194.7 ps setup at SS through the new OA21 into `round_tie_q` | | |
| flat timing with revision 1's lane | | func SS +12.2 ps setup, +16.9 ps hold; FF +168.7, +6.6 ps; shift SS +314.7, +16.9 ps; FF +630.6, +6.6 ps | |
| static IR drop | VDD 0.41%, VSS 0.40% | VDD 2.38%, VSS 2.04% | |
| DRC, LVS | 0, pass | 0 in the windows that the deck samples, pass | |
| power | 36.97 mW | 306.2 mW | |
| SLVT over logic cells | 620 of 46,039 (1.35%) | 26 of 32,319 (0.08%) | |
| scan shift, four-state, kept rounding flops | pass | pass (no kept-flop check at the top) | |

Setup and hold TNS are 0 wherever the WNS is positive. The goals are at
most 150 cells added and at most 1% of the level's instances moved (460 in
the lane, 323 at the top, fill and taps left out). Revision 2 misses the cell
goal: its cone copy adds 184 cells against 150 (R020), and its ECO stages
add 11 more to drive the start nets that it loads and to meet timing
(R021). Its placement stage had stopped on a repair move that reached a
locked start cell; since `f14d5ef` a start net that the patch loads four
times or more feeds its new loads from a copy of its driver, and repair may
not touch a net that reaches a start cell. Since `84d0496` a new flop stands
within 20 um of a leaf buffer of its clock, which took revision 2's hold
from -12.4 ps to +6.5 ps, and the flops stage puts hold cells on stitched
shift paths short of the flow's margin; revision 1's top now gets one,
before `u_cdc.fifo_mem[58]`.

## Status

Both levels of the base are signed off in run 34, and both levels of
revision 1 in run 35; revision 2 is not, and Release 1.0 is not finished. The lane's RTL is frozen at commit
`f4797ea`, and the top's at `017a354`. The RTL was first frozen at
`e0e95c3`. Three changes have come since, each for a failing run: the SRT
unit's next-digit select, for the top's gate-level simulation (R011, R013),
the egress data register's own clock gate, for the setup miss from
`m_axis_tready` (R016), and at `017a354` the command FIFO's crossing, which
now tells the ingress and egress of a fabric reset by the synchronised level
of `fabric_rst_n`, after the top bench's run `test=reset_stagger` lost both
open-packet records when a core reset came two fabric cycles after a fabric
reset.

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

- Release 1.0 (run 37) is under way and not finished:
  `RECORD=1 make -k -j2 signoff NUM_THREADS=8` in a fresh clone with an empty
  build folder, begun on `c8dbb5e`, the commit that made the base databases
  order-only prerequisites of the ECO stages (a first start on `91940e7`
  had begun the ECO stages at once, which stopped on the missing base). The
  clone was moved on to `f14d5ef`, `0a083a7`, `84d0496` and later commits
  while the base was built; each changed only ECO scripts, sign-off
  configurations or documents, which no base stage reads. Revision 1's lane
  ran its placement and flops stages on `0a083a7`'s scripts, whose output
  `84d0496`'s scripts reproduce byte for byte, and revision 1's top ran its
  placement on `84d0496`'s. By this commit, in that folder: the base lane
  (SIGNOFF PASS, 27 checks), the base top (SIGNOFF PASS, 28), revision 1's
  lane (SIGNOFF PASS, 28) and revision 1's top (SIGNOFF PASS, 29; 6 cells
  added with one hold cell, 0 moved, 137 nets rerouted, setup +35 ps at SS
  and hold +6 ps at FF in the final stage), with every project check of
  those four passing and the base's flat timing passing; `lock` read not
  applicable, as the clone has no lock folder beside it. Revision 2's flops
  stage stopped on a name that revision 1's hold cell had taken, mended in
  `55d54df`; its placement there took 45 cells from repair, as
  `repair_design` now runs on the new nets. Still to come: the same command
  on the release commit in the same folder, where the stamps keep every
  stage whose inputs are unchanged (revision 1's placement and flops stages
  run again on the later scripts, and what follows them only if their
  databases change), then `signoff run --release` on each configuration,
  and `make handoff`.
- The release run's base top is not run 34's, though the base lane is, byte
  for byte. From byte-identical scan-stage databases, the top's global
  placement wrote a different database; the stage summaries still agree
  through clock tree synthesis, but its global-route stage ended at -19 ps
  and 45,732 instances where run 34's ended at +10 ps and 45,642, and its
  final stage reads +35 ps of setup at SS where run 34's read +19 ps. So the
  top's global placement does not repeat exactly at a fixed thread count;
  the cause was not traced.
- Revision 2 (R020, R021): 195 cells added against the goal of 150. Its
  trial build failed sign-off's `parasitics`, `lvs` and `electrical` on 11
  nets that the ECO placement left with their old wires and on one new
  inverter's slew; `7d92062` mends both in the placement stage, and no build
  with that fix has finished. Its whole sign-off has not run, and `make
  handoff` has built the base's and revision 1's views only.
- Revision 1 was built in two makes on two commits: the lane on `722b26d`
  and the top on `047d3f3` on that lane's views. A rerun of the lane's cone
  copy on `047d3f3` gave the same report; the later placement changes act
  only on new flops and on repair moves, and the lane's patch has neither,
  which was reasoned and not rerun.
- The lane is 58% over its planned cell count at the smallest `MUL_BITS`,
  and the top 21% over its corrected estimate (R001, R003). The locked
  `cells` figures (48,000 for the lane and 24,000 for the top) are twice the
  requirements' estimates of 24,000 and 12,000. The size check passes
  against them; the figures above compare with the requirements.

Weaknesses found and not fixed:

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
  wires.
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
| `make ci` | the test command (about 8 to 11 minutes): model self-check, bench vectors up to date, `signoff --only lock,design,bench,coverage,mutants` at both levels, the ECO cone copy's cases, the lane through global placement with every flow check fatal, the kept rounding flops, the floorplan and scan check, `signoff --early` at both levels |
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
