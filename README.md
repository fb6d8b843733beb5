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

The lane is signed off: run 32l of `runs/index.rst` (record R017) read
SIGNOFF PASS, with the post-route slew repair of `1139f42` and `0e047db`
run on the routed lane of run 29 (`688d97a`). Top figures come from run 31
(record R016), rebuilt from the tree stage on `52fda25` on run 29's lane
views, before that repair; its `signoff` part and flat timing ran on
`d003a60` with the pending list of this commit. The top reads SIGNOFF OPEN
and is not signed off: slew on 16 pins, clock-pin slew at TT on 21
registers, and `levels`, which needs a lane run that passes on the GDS
that the top was built with. Each is listed in `signoff/pending`.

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

The RTL is frozen at commit `f4797ea`. It was first frozen at `e0e95c3`.
Two changes have come since, each for a report: the SRT unit's next-digit
select, for the top's gate-level simulation (R011, R013), and the egress
data register's own clock gate, for the setup miss from `m_axis_tready`
(R016).

`make -j2 signoff` runs through both levels' GDS, both `signoff` runs and
the project's checks. Run 28 ran it once from an empty build folder (R015);
runs 29 to 32l were built stage by stage with make, and have not been
repeated as one `make -j2 signoff` from a clean checkout. The post-route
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
- The top's counters in `dla_seq` and its datapath registers have no reset.
  They are written before they are read, so no port shows them, but this
  does not meet the interface specification's literal rule that every flop
  has a defined value after reset.
- The joint reset's argument that no stale echo can end a new request rests
  on the minimum reset lengths and the clock ratio, not on the handshake
  alone. The four-state cases always start both resets together, so a core
  reset that ends well before a fabric reset starts was not simulated.
- Mutants survive at each level: in run 28 two at the top and one in the
  lane (with one more proved equivalent); those of run 28 were not read one
  by one. In earlier runs three survived at each level. At the top, one was
  an unreachable booth state and two were SRT digit-selection changes that
  a bit-level model shows to give the same quotient for every input. In the
  lane, one inverted the clock of a clock gate, which a zero-delay
  simulation cannot see, and two changed a divider and a rounding register
  in states where no port shows them; for those two this was reasoned from
  the RTL, not proved.
- The SLVT share counts fillers and taps among the cells.
- Every SRAM figure rests on its typical-only model, derated by 10%, so it
  is an estimate.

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
