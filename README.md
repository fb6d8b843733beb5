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

Run 33 (R018, begun on `28a0824` from an empty build folder, resumed on
later commits as R018 lists, the top built and signed off on `bd3c89e`'s
tree) gave SIGNOFF PASS for the lane (setup +12.2 ps at SS, hold +9.9 ps at
FF, 27 passed) and SIGNOFF FAIL for the top: one endpoint misses setup by
642.6 ps because the constraints bounded `fabric_rst_n` to its new
synchroniser by one core period (fixed in the constraints of this commit,
+19.4 ps in a check of run 33's top, not rebuilt), port skew on `core_clk`
reads 64.7 ps and two pins miss slew. The top's `levels` and `record` now
pass, flat hold passes (+5.3 ps at FF), and flat skew (113.9 ps) and the
top's share (348.8 ps) miss. The design is not signed off; each miss is in
`signoff/pending`. The table below still gives runs 31 and 32l, which R018
compares with run 33.

| target | specification | measured | source |
|---|---|---|---|
| setup at SS, extracted | 1.0 GHz | lane +10.3 ps (TT +140.3 ps, FF +181.3 ps); top +25.9 ps (TT +148.7 ps, FF +201.4 ps) | sign-off |
| hold at FF, extracted | no miss | lane +9.1 ps (+15.7 ps at SS); top +1.7 ps at FF and +26.2 ps at SS, in both modes | sign-off |
| flat timing across both levels | no miss | func SS setup +10.0 ps and hold +14.7 ps; func FF setup +200.7 ps and hold +1.7 ps; shift setup +228.4 ps (SS); shift hold +14.7 ps at SS and -1.7 ps at FF (`fabric_rst_n` to `ahb_hreadyout`) | `tests/timing/run.sh` |
| clock insertion and skew | at most 595 ps and 100 ps at SS, over both levels | insertion 567.4 ps and skew 75.6 ps; the plan's shares read 313.4 ps for the top (300), which misses, and 245.8 ps inside a lane (250) | `tests/timing/run.sh clock` |
| port skew | at most 50 ps | lane 25.2 ps; top 15.7 ps on `core_clk` (26.7 ps on `fabric_clk`, limit 125 ps) | sign-off |
| ADD throughput | at least 7.5 rows per cycle | 7.73 (`OP_CYCLES` 265 for 2,048 rows) | top bench, `test=workload` |
| lane size | about 24,000 cells, `MUL_BITS` set to the value nearest | 37,884 cells at `MUL_BITS` = 8, 58% over | synthesis |
| top size | about 15,000 cells | 18,147 cells, 7,858 flops (the egress data register behind its own clock gate since `f4797ea`; 18,798 before) | synthesis |
| MULR | about 56 cycles at `MUL_BITS` = 16, scaling inversely | 75 cycles per entry at 8 in the lane bench; 86 cycles per row at the top | lane and top benches |
| ADD tile read to result write | at most 6 cycles | six pipeline stages; 7 cycles from command to done for one entry at the ports (limit 8) | lane bench |
| scan chains | at most 400 flops | lane 12 chains, longest 295; top 116 chains, longest 394 | `tests/scan_shift`, final netlists |
| four-state after reset | no control output unknown | lane PASS; top PASS | `tests/four_state`, final netlists |
| SLVT | at most 25% of cells | lane 667 logic cells from the post-route repair (2,656 of 234,354 netlist cells with fillers and taps, 1.1%); top 64 logic cells from the repair's swaps, and the trunk (2,645 of 1,369,771 netlist cells with fillers and taps, 0.2%) | final netlists |
| static IR drop | at most 0.5% lane, 2.5% top | lane 0.40% (2.79 mV); top 2.31% (16.2 mV) on VDD and 2.27% on VSS | sign-off |
| DRC, LVS | clean | lane 0 and pass; top 0 in the 415 of 2,074 windows that the deck samples, and pass | sign-off |
| power | (reported) | lane 36.9 mW, 27.4 mW of it SRAMs; top 305.6 mW with the eight lanes | sign-off |
| lane outline | start at 46% utilisation | die 135.6 x 135.5 um (18,386 um²), core 134.8 x 132.8 um (17,905 um²), 64.4% at sign-off | sign-off |
| top outline | about 1.8:1, channels at most 12 um | die 600.9 x 335.3 um (201,510 um²), core 600.0 x 334.3 um (200,570 um²), 1.79:1, channels 11.66 and 11.88 um, spine 40.5 um, 76.2% at sign-off with the lanes counted as macros | sign-off |
| bench | every run passes | lane 14 of 14, top 15 of 15 | `signoff --only bench` |
| coverage | 90% of lines and branches | lane 99.2% and 98.6%, top 99.4% and 98.5% | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | lane 28 and 19 (one more proved equivalent), top 28 and 20 | `signoff --only mutants` |

## Status

The lane's RTL is frozen at commit `f4797ea`, and the top's at `017a354`.
The RTL was first frozen at `e0e95c3`. Three changes have come since, each
for a failing run: the SRT unit's next-digit select, for the top's
gate-level simulation (R011, R013), the egress data register's own clock
gate, for the setup miss from `m_axis_tready` (R016), and at `017a354` the
command FIFO's crossing, which now tells the ingress and egress of a fabric
reset by the synchronised level of `fabric_rst_n`: the top bench's run
`test=reset_stagger` failed in its last trial, a core reset two fabric
cycles after a fabric reset, which the old joint-reset request still showed
as both resets together, so both open-packet records were lost.

`make -j2 signoff` runs through both levels' GDS, both `signoff` runs and
the project's checks. Run 28 ran it once from an empty build folder (R015);
runs 29 to 32l were built stage by stage with make. Run 33, the closing
run, was started from an empty build folder and rebuilt the lane, but its
lane reroute stage failed three times and was fixed and resumed each time,
and the top was not built in it before this commit (R018). So no single
run on one commit covers both levels yet. The post-route
repair ends with threshold-flavour swaps at both levels, which keep every
cell in place and every wire as routed (R010, R012). At the lane, two
stages before the swaps size or buffer the nets near the slew limit and
route only those again (R017).

The top's stream zones now hold the buffers in front of their registers,
including those that each stage's repair adds, and the egress data register
loads through its own clock gate, so `m_axis_tready` drives one gate enable.
Together they took the top's global routing from -632 ps to +13.7 ps and its
setup at sign-off from -55.5 ps to +12.9 ps (run 30, R016). The top's M8
and M9 straps stand every 12.5 um, which brought its IR drop within 2.5% on
both rails. The top's tree moves its leaf buffers to their registers and
moves registers that stand far from their buffer to a nearer one at the
same level, and pads the scan inputs for hold; with these run 31 passed
setup and hold in both modes at every corner (+25.9 ps and +1.7 ps).

The lane passes every sign-off check (run 32l). In run 31 the top passed
setup and hold, equivalence, the RTL proof, gate-level simulation,
crossings, DRC in the sampled windows, LVS, routing, the power grid, IR
drop, port skew and its throughput goal.

Open, each listed in `signoff/pending` with its figure or reason:

- Slew on 16 top pins at SS (worst 466 ps): repeater nets that climb
  between the south channel and the spine, over or round lane 0, where no
  buffer can stand on the way.
- Clock-pin slew at TT on 21 top registers (70.6 ps against 60): the tree
  stage's stray-sink step first ran on the tree builder's unlegalised
  positions and gave one last-level `fabric_clk` buffer 59 registers (R016).
- Flat timing: hold at FF in shift mode from `fabric_rst_n` to
  `ahb_hreadyout` (-1.7 ps), which the top's own run passes.
- The top's share of the clock insertion (313.4 ps against 300): eight
  BUFx16f stages of about 27 ps each stand between the clock pin and the
  lane pins. Flat insertion (567.4 ps) and skew (75.6 ps) pass.
- The top's `levels` check: the top of run 31 was built on run 29's lane,
  whose run ended SIGNOFF OPEN on slew. The lane now passes, but the top has
  not been built on its GDS and views, whose arcs the repair moved.
- The lane is 58% over its planned cell count at the smallest `MUL_BITS`,
  and the top 21% over its corrected estimate (R001, R003). The locked
  `cells` figures (48,000 for the lane and 24,000 for the top) are twice the
  requirements' estimates of 24,000 and 12,000. The size check passes
  against them; the figures above compare with the requirements.

Weaknesses found and not fixed:

- Runs 30 and 31 built the top in the build folder of run 29, whose lane
  stages had run before `797339f` changed a shared script; make was told to
  keep the lane's files, since that change acts at the top alone. Run 32l
  ran the lane's new stages on run 29's routed lane. A clean
  `make -j2 signoff` on the current commit has not been run, and the top
  and the lane it was built on do not come from the same commit.
- The scan shift and four-state simulations had models of the clock gate's
  R flavour only, and failed to build on run 31's netlist, where the swap
  stage had made one gate L; both files now model all three flavours.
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
| `make ci` | the test command (about 7 minutes): model self-check, bench vectors up to date, `signoff --only lock,design,bench,coverage,mutants` at both levels, the lane through global placement with every flow check fatal, the kept rounding flops, the floorplan and scan check, `signoff --early` at both levels |
| `make place` | both levels through detailed placement, with the lane abstract for the top (about 20 minutes on 8 threads) |
| `make route` | both levels to GDS, each through the post-route repair stage (at the lane, sizing and rerouting of the nets near the slew limit, then flavour swaps), the lane's views written from its final database (the lane took about 70 minutes before its resize and reroute stages, which took 23 more in run 32l; the top took about 100 in run 28, 37 of them in detailed routing, beside other work) |
| `make -j2 signoff` | `make route`, then `signoff run` at each level and the project's own checks on the final netlists (`tests/run_signoff.sh`); with `-j2` the lane's sign-off runs beside the top's build. Its summary counts SIGNOFF OPEN apart from a pass and fails unless every verdict passes |
| `make check-floorplan` | the floorplan and scan check on both placed levels |
| `make dla_lane-place`, `make leery_dla-synth`, ... | one level up to one stage |

`build/` holds every result; a stage reruns only when the content of its
inputs changes.

## Repository

| folder | contents |
|---|---|
| `doc/` | the plan, the interface specification, integration notes and the design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the bit-exact reference model and its self-check |
| `tb/` | the top and lane testbenches and the generators of their vectors |
| `tests/cases/` | generated bench vectors, and the CI driver beside them in `tests/` |
| `constraints/` | SDC per level: common, `func`, `shift` and the flow's file |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the per-level settings |
| `signoff/` | sign-off configuration, the locked limits and the open items (`pending`) |
| `designs/` | the design descriptions that sign-off reads |
| `runs/` | the table of runs, records of the runs that decided something, pictures, and `signoff.csv`, the figures that `signoff run --record` wrote for the `record` check |
