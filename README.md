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

![Routed top level, revision 2, run 45](runs/leery_dla_rev2_route.png)

## Current state

Every figure in this file comes from run 45 (R026) unless it names another
run. Run 45 ran sign-off and the project's checks on all five
configurations from commit `9eac407`: the base (lane and top), revision 1
(lane and top) and revision 2 (top, on revision 1's lane). The base's
databases are those of run 44, whose stages kept the content of their
inputs; revision 1's lane came out byte-identical, and revision 1's and
revision 2's tops were built again with the ECO copy choice of `82505b1`.
The revisions were built with `make -k -j2 rev2-leery_dla-gds` and `make
rev1-leery_dla-gds`, in one build folder, and each part of
`tests/run_signoff.sh` was run by hand with `RECORD=1`, up to three side by
side. The kernel stopped revision 1's top sign-off for memory once, and that
step was run again through the script's own `signoff_step` (R026). The
lane's RTL is frozen at `f4797ea` and the top's at `bd8f2a0`.

| configuration | sign-off | project checks |
|---|---|---|
| `dla_lane` (base) | SIGNOFF PASS, 28 checks | scan shift, four-state, SLVT, kept flops, floorplan: pass |
| `leery_dla` (base) | SIGNOFF PASS, 29 checks | scan shift, four-state, SLVT, floorplan: pass; flat timing, clock tree: pass |
| `dla_lane_rev1` | SIGNOFF PASS, 29 checks | scan shift, four-state, SLVT, kept flops: pass |
| `leery_dla_rev1` | SIGNOFF PASS, 30 checks | scan shift, four-state, SLVT, flat timing, clock tree: pass |
| `leery_dla_rev2` | SIGNOFF OPEN: 29 checks passed, `goals` open on its pending row (208 cells added against 150) | scan shift, four-state, SLVT, flat timing, clock tree: pass |

Closed: the base and revision 1 at both levels, each SIGNOFF PASS with
every project check passing. Revision 2's top passes every check but its
cell goal. It reads SIGNOFF OPEN on 208 cells added against 150, which
stands in `signoff/pending`, so it is not signed off. Its flat timing now
passes in both modes at SS and FF: lanes 0 and 4 take their reset through
a repeater from an earlier copy of `core_rst_n_q`'s buffer tree (R026),
where run 44 drove them from the far end of that tree and missed setup by
15.1 ps at SS. `signoff run --release` has not been run on run 45's
databases. `make handoff` was run on them in the same folder.

## Targets and results

Sign-off's figures unless named; setup and hold are over both modes' paths
at each corner, and TNS is 0 wherever the WNS is positive.

| target | specification | base lane | base top | revision 1 lane | revision 1 top | revision 2 top |
|---|---|---|---|---|---|---|
| setup, func, SS / TT / FF | 1.0 GHz | +12.2 / +117.7 / +168.7 ps | +38.5 / +136.0 / +176.5 ps | +12.2 / +117.7 / +168.7 ps | +37.8 / +136.2 / +176.1 ps | +38.6 / +136.1 / +176.4 ps |
| setup, shift, SS / TT / FF | 10 ns scan clock | +9,012 / +9,118 / +9,169 ps | +318.4 / +508.5 / +616.7 ps | +9,012 / +9,118 / +9,169 ps | +328.5 / +516.6 / +622.7 ps | +328.8 / +516.7 / +622.8 ps |
| hold, both modes, SS / TT / FF | no miss | +18.0 / +12.5 / +9.9 ps | +27.9 / +15.3 / +6.5 ps | +18.0 / +12.4 / +9.5 ps | +27.9 / +15.3 / +6.2 ps | +27.9 / +15.3 / +6.5 ps |
| flat timing with the configuration's lane, worst setup / hold | no miss |  | func SS +12.2 / +16.9, FF +168.7 / +6.5; shift SS +318.4 / +16.9, FF +616.7 / +6.5 ps |  | func SS +12.2 / +16.9, FF +168.7 / +6.2; shift SS +328.5 / +16.9, FF +622.7 / +6.2 ps | func SS +12.2 / +16.9, FF +168.7 / +6.5; shift SS +328.8 / +16.9, FF +622.8 / +6.5 ps |
| clock insertion and skew over both levels | at most 595 and 100 ps at SS |  | 539.7 and 90.8 ps (top share 288.6 ps, lane 246.5 ps) |  | 540.1 and 91.2 ps (top share 288.6 ps, lane 246.3 ps) | 540.1 and 91.2 ps (top share 288.7 ps, lane 246.3 ps) |
| skew and port skew inside the level | port skew at most 50 ps | 56.2 and 26.6 ps | 42.5 and 22.2 ps | 56.2 and 26.7 ps | 42.6 and 22.1 ps | 42.7 and 21.5 ps |
| clock-pin slew | at most 60 ps | 31.3 ps | 39.1 ps | 31.3 ps | 39.1 ps | 39.1 ps |
| worst signal slew at SS | at most 320 ps | 294.4 ps | 319.5 ps (`place9193/A`) | 294.4 ps | 319.7 ps (`place9193/A`) | 319.7 ps (`place9193/A`) |
| static IR drop, VDD / VSS | at most 0.5% lane, 2.5% top | 0.41% / 0.40% | 1.62% / 1.91% | 0.41% / 0.40% | 1.62% / 1.91% | 1.62% / 1.91% |
| DRC, LVS | clean | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass |
| power | (reported) | 36.97 mW | 306.2 mW with the eight lanes | 36.97 mW | 306.2 mW | 306.3 mW |
| SLVT over logic cells | at most 25% | 615 of 46,038 (1.34%) | 44 of 32,903 (0.13%) | 620 of 46,039 (1.35%) | 44 of 32,907 (0.13%) | 44 of 33,102 (0.13%) |
| cells synthesised | lane about 24,000, top about 15,000 | 37,884 at `MUL_BITS` = 8 (58% over) | 18,095 (7,860 flops) | 38,007 | 18,153 (7,861 flops) | 20,023 (7,910 flops) |
| cells added, moved (ECO goals) | at most 150, at most 1% |  |  | 2, 0 of 46,070 | 6, 0 of 32,971 | 208 (missed), 0 of 32,975 |
| outline, utilisation | lane from 46%; top about 1.8:1, channels at most 12 um | 135.6 x 135.5 um (18,386 um², limit 18,390), 64.5% | 600.9 x 335.3 um (201,510 um², limit 201,520), 1.79:1, channels 11.66 and 11.88 um, 76.3% with the lanes as macros | as the base | as the base | as the base, 76.4% |
| ADD throughput | at least 7.5 rows per cycle | | 7.73 (`OP_CYCLES` 265 for 2,048 rows) | | 7.73 | 7.73 |
| ADD tile read to result write | at most 6 cycles | 7 cycles from command to done for one entry at the ports (limit 8) | | as the base | | |
| scan chains | at most 400 flops | 12, longest 295 | 116, longest 394 | 12, longest 295 | 116, longest 394 | 116, longest 400 |
| four-state after reset | no control output unknown | pass | pass | pass | pass | pass |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30, 14 of 20 in control | lines 99.2%, branches 98.6%, 28 of 30, 19 of 20 | lines 99.6%, branches 98.8%, 28 of 30, 20 of 20 | lines 99.2%, branches 98.6%, 28 of 30, 19 of 20 | lines 99.6%, branches 98.6%, 28 of 30, 20 of 20 | lines 99.6%, branches 98.6%, 28 of 30, 20 of 20 |

## ECO revisions

Two functional changes reach the routed databases by ECO (*Leery-DLA ECO
revisions*): revision 1 adds round-half-even at both levels, and revision 2
adds the per-lane sticky flags at the top on revision 1's lane. The goals
are at most 150 cells added and at most 1% of the level's instances moved
(460 in the lane, 323 at the top, fill and taps left out).

| level | cells added | cells removed | spares used | cells resized | cells moved | nets rerouted or new |
|---|---|---|---|---|---|---|
| revision 1, lane | 2 (NOR2, OA21) | 1 | 1 | 11 (flavour swaps) | 0 of 46,070 | 44 |
| revision 1, top | 6 (2 flops, 3 gates, 1 repeater) | 2 | 3 | 0 | 0 of 32,971 | 145 |
| revision 2, top | 208 (the cone copy's 175 with 50 flops, 11 drivers of start nets, 1 repeater, 19 repair buffers, 2 hold cells) | 13 | 9 | 0 | 0 of 32,975 | 562 |

These are each level's `eco_compare` figures against the previous
revision's final database, fill and taps left out; a moved cell is a kept
cell whose place or orientation changed.

Revision 2 misses the cell goal. The cone copy's share is the least that
the revision's mapping gives (R020): 48 lane-flag registers at one flop
each, their next state and the read data at about 2.8 gates a bit, since
ABC keeps the inversions of the QN-only flops. The placement stage adds
drivers for start nets that the patch loads four times or more, repair
buffers on the long new nets from the lanes' status along the spine, and
the reset repeater; the flops stage adds hold cells on short shift paths.
The ways to the goal that were not tried are in *Leery-DLA ECO revisions*,
section Results.

## Release 1.0

The release commit is `79674bc`, and run 37 (R022) is its release run, with
`signoff run --release` on each of the five configurations. The base and
revision 1 passed at both levels and at the release bars; revision 2's top
failed `electrical` on slew and `goals` on 238 cells added. The top's RTL
has changed since (`bd8f2a0`, R023), so release 1.0's top figures are of
the earlier RTL; they are in R022.

## Open

- Revision 2's top is not signed off: it adds 208 cells against the goal
  of 150 (see ECO revisions), the one row of `signoff/pending`.
- Revision 1's top reads +37.8 ps of setup at SS, 1.0 ps below run 44's
  +38.8 ps, and 0.02 ps less hold at FF. The setup path is the base's
  egress path from `u_egress.spare_valid` to `m_axis_tdata[27]`, whose
  cells the ECO does not change; the difference was not traced (R026).
- The release bars (`signoff run --release`) have not been run on run 45's
  databases, so the current layouts have no release run; release 1.0 is of
  the earlier RTL.
- The lane is 58% over its planned cell count at the smallest `MUL_BITS`,
  and the top 21% over its corrected estimate (R001, R003). The locked
  `cells` figures (48,000 for the lane and 24,000 for the top) are twice the
  requirements' estimates of 24,000 and 12,000. The size check passes
  against them; the figures above compare with the requirements.

## Weaknesses found and not fixed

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
- The top's sign-off and every flow stage read the lanes through their
  timing views, which judge a top path into a lane at the lane pin. In run
  44 the view gave lane 0's reset pin +14.9 ps of setup where the flat
  analysis through the lane's netlist read -15.1 ps (R025). Only the
  project's flat timing, after sign-off, sees such a path whole, so no
  repair stage can act on it.
- The cone copy's arrival estimate counts gates and wire lengths with one
  fit (25 ps a gate, 0.43 ps/um and 0.0015 ps/um² a wire) and knows no drive
  strength or load. The placement stage's choices use the placement
  estimate, which read the lanes' reset about 40% later than the routed
  extraction in run 44, and its repeater stands at a fixed three quarters
  of the way to the pins.
- The placement stage's far-input step and its repeaters follow buffer
  trees only (`BUF*` and `HB*` cells); a signal with no buffered copy on the
  far side of a lane still crosses it.
- The ECO placement stage judges the nets that it holds through repair
  (every net that reaches a start cell, spares included) on the placement
  estimate only; routing can still take such a net over the slew limit,
  which shows first at sign-off.
- The ECO placement estimate and the routed timing of new flops disagree
  by tens of picoseconds in both directions (R021, R022). The flops stage's
  hold cells therefore rest on a margin, not on routed timing; no hold
  repair runs after the ECO route.
- Synthesis keeps a different copy of equal registers in each revision
  (`column_rst_n`: 0, 2 and 3 in the base, 0, 1 and 2 in revision 1, 1, 2
  and 3 in revision 2), so each revision's cone copy removes one reset flop
  and adds another, and each revision's frozen list names them by the
  synthesis's cell names. Keeping every copy in synthesis would end this at
  its cause; it changes the base's netlist and was not done.
- The cone copy's choice among equal registers takes the database's clock
  from the revision's register of the same name, since the database's
  netlist carries no clock nets; an unnamed pair with one next state on two
  clocks is not told apart beyond that.
- The ECO stages read the top's lane views through `LANE_DIR` twice: in
  the top's physical settings and again in `flow/eco/lane_views.tcl`,
  which the physical settings make redundant.
- The top's global placement does not repeat exactly at a fixed thread
  count: from byte-identical scan-stage databases, runs 34 and 37 wrote
  different placements (R022). The cause was not traced.
- Two top-level `signoff run`s side by side take about 43 GB of the
  machine's 47 GB, and each leaves about 7 GB in its folder; a third heavy
  job beside them can end in an out-of-memory stop.
- The hand-off SPEF is the flow's extraction, copied once per corner; the
  sign-off's extraction sets its own via resistances.
- The `core_clk` pin stands at x = 147.1 um on the south edge, the east end
  of the control pins, not at the die's corner, so that the trunk has four
  stages; the integration notes give the position.
- The tap-clone step finds a clone by the name that the tree builder gives
  it (`clone_N_<tap>`); the current tree makes none, so the step has run
  only on run 33's case.
- The port-zone fix of `797339f` and the claim at global routing of
  `520104d` are set for the top alone. The lane's input and output buffers
  in front of its port registers still stand outside its port band, as they
  did when the lane was closed; moving them in was not tried.
- The flow's constraints and the sign-off modes differ on `core_rst_n`:
  the flow bounds the test bypass of the reset synchroniser by four core
  cycles, where shift mode times it at 10 ns and functional mode not at all.
- The flow reads the SDC, and so picks the reference register of the port
  budgets, before a stage has parasitics; sign-off picks it on extracted
  wires, and the two stood 25 ps apart at SS in run 42 (R024). The repair
  stage after routing and the ECO swap stage read the SDC after the
  extracted parasitics; the earlier stages, the ECO placement and the final
  stage's timing report still pick the register before parasitics.
- Global routing detours nets in the congestion iterations that clear its
  overflow, at both levels (about 40 iterations each); the routed slews come
  out above the estimates that repair worked to.
- The top's input hold checks set the reference register's early arrival
  against the capturing register's late arrival with no common path
  credited, so the stream inputs still carry hold cells.
- Flops that only hold data or command fields have no reset at the top
  (the counters of `dla_seq` and its datapath registers among them). The
  interface specification states the rule as built: which state each reset
  defines, and which flops are written before they are read, read from the
  RTL of every top module; the lanes' own state was not read for it.
- The top bench varies the gap and phase between a core and a fabric reset
  (`test=reset_stagger`), but not the clock ratio, which stays at 2.5.
- Every SRAM figure rests on its typical-only model, derated by 10%, so it
  is an estimate.
- The repair stage picks the egress slot clock gates for SLVT by name, from
  where the clock tree puts the latest sinks. The flow measures no skew over
  both levels itself; only the project's clock-tree check after sign-off
  does.
- The tops' worst slew at SS is the base's `place9193/A` at 319.5 ps
  against 320 ps (319.7 ps in revision 2). The repair stage after routing
  judges slew against the limit itself, so it keeps no margin there.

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
