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

Figures come from run 28 of `runs/index.rst` (record R015), the first
`make -j2 signoff` in which both levels were built from an empty build
folder, in a fresh clone. Its lane part ran on `f6bc5a5`; the clone then
moved to `0d0b4c5`, whose changes to shared scripts act at the top alone,
and make built the top and ran the rest. The top's `signoff` part was run once more on `921ba31`, after
the pending file had taken run 28's figures (its first run read FAIL on a
VSS drop that had no row). The lane came out byte for byte as run 22's.
Flat timing and the clock script ran on run 28's netlists and parasitics.
Nothing is signed off: the lane ends SIGNOFF OPEN on slew alone, the top on
setup, slew, clock-pin slew and its VSS drop, and every miss of both levels
is listed in `signoff/pending`.

| target | specification | measured | source |
|---|---|---|---|
| setup at SS, extracted | 1.0 GHz | lane +10.0 ps (TT +140 ps, FF +181 ps); top -55.5 ps (TNS -451 ps, 49 of 17,138 endpoints: stream inputs, one detoured net to column 3, `m_axis_tready`), TT +12.7 ps, FF +52.6 ps | sign-off |
| hold at FF, extracted | no miss | lane +9.2 ps (+15.8 ps at SS); top +5.7 ps at FF and +22.8 ps at SS, in both modes | sign-off |
| flat timing across both levels | no miss | func SS setup -38.1 ps (TNS -98.1 ps): a stream input, the detoured net to column 3 and `m_axis_tready`; func FF setup +49.1 ps; shift setup +282.2 ps (SS); hold +14.7 ps (SS) and +5.7 ps (FF) in both modes | `tests/timing/run.sh` |
| clock insertion and skew | at most 595 ps and 100 ps at SS, over both levels | insertion 585.4 ps and skew 78.3 ps; the plan's shares read 320.9 ps for the top (300), which misses, and 245.8 ps inside a lane (250) | `tests/timing/run.sh clock` |
| port skew | at most 50 ps | lane 25.1 ps; top 26.3 ps on `core_clk` (37.6 ps on `fabric_clk`, limit 125 ps) | sign-off |
| ADD throughput | at least 7.5 rows per cycle | 7.73 (`OP_CYCLES` 265 for 2,048 rows) | top bench, `test=workload` |
| lane size | about 24,000 cells, `MUL_BITS` set to the value nearest | 37,884 cells at `MUL_BITS` = 8, 58% over | synthesis |
| top size | about 15,000 cells | 18,798 cells, 7,858 flops (156 more than run 26, the spine registers kept one set per column) | synthesis |
| MULR | about 56 cycles at `MUL_BITS` = 16, scaling inversely | 75 cycles per entry at 8 in the lane bench; 86 cycles per row at the top | lane and top benches |
| ADD tile read to result write | at most 6 cycles | six pipeline stages; 7 cycles from command to done for one entry at the ports (limit 8) | lane bench |
| scan chains | at most 400 flops | lane 12 chains, longest 295; top 116 chains, longest 394 | `tests/scan_shift`, final netlists |
| four-state after reset | no control output unknown | lane PASS; top PASS | `tests/four_state`, final netlists |
| SLVT | at most 25% of cells | lane 771 logic cells from the post-route repair (3,110 of 234,606 netlist cells with fillers and taps, 1.3%); top 1,977 logic and trunk cells after the repair's swaps (20,521 of 1,364,824 netlist cells with fillers and taps, 1.5%) | final netlists |
| static IR drop | at most 0.5% lane, 2.5% top | lane 0.40% (2.79 mV); top 2.23% on VDD and 2.68% (18.8 mV) on VSS, which misses | sign-off |
| DRC, LVS | clean | lane 0 and pass; top 0 in the 415 of 2,074 windows that the deck samples, and pass | sign-off |
| power | (reported) | lane 36.9 mW, 27.4 mW of it SRAMs; top 306.1 mW with the eight lanes | sign-off |
| lane outline | start at 46% utilisation | die 135.6 x 135.5 um (18,386 um²), core 134.8 x 132.8 um (17,905 um²), 64.4% at sign-off | sign-off |
| top outline | about 1.8:1, channels at most 12 um | die 600.9 x 335.3 um (201,510 um²), core 600.0 x 334.3 um (200,570 um²), 1.79:1, channels 11.66 and 11.88 um, spine 40.5 um | sign-off |
| bench | every run passes | lane 14 of 14, top 15 of 15 | `signoff --only bench` |
| coverage | 90% of lines and branches | lane 99.2% and 98.6%, top 99.4% and 98.5% | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | lane 28 and 19 (one more proved equivalent), top 28 and 20 | `signoff --only mutants` |

## Status

The RTL is frozen at commit `0ee17af`. It was first frozen at `e0e95c3`;
the one change since is the SRT unit's next-digit select, which the top's
gate-level simulation report called for (R011, R013).

`make -j2 signoff` runs through both levels' GDS, both `signoff` runs and
the project's checks, and run 28 ran it once from an empty build folder
(R015). A post-route repair stage stands between detailed routing and the
final stage at both levels. It only swaps threshold flavours, which keeps
every cell in place and every wire as routed, because a repair that resized
or added cells needed new wires that undid it (R010, R012).

Since run 26 the top's synthesis keeps the spine's registers one set per
lane column, as the plan draws them; they had been merged into one flop that
drove all eight lanes (R014). The top's tree moves a register that stands
far from its leaf buffer to a nearer leaf of the same tap; `egress_hold` and
the packet tracking stand in the egress zone by their pin; and the flow's
constraints bound `core_rst_n` by one core period to the synchroniser and by
four through the test bypass (R015).

The lane passes every sign-off check but slew: setup, hold, port skew,
clocks, DRC, LVS, IR drop, gate-level simulation and equivalence among
them. In run 28 the top passed equivalence, the RTL proof, gate-level
simulation, crossings, DRC, LVS, routing, the power grid, hold in both
modes and port skew, and missed setup at SS by 55.5 ps, slew on 23 pins,
clock-pin slew at TT on 28 pins and its VSS drop (2.68% against 2.5%).

Open, each listed in `signoff/pending` with its figure or reason:

- The lane's slew misses (62 pins at SS): their drivers are SLVT already,
  and a larger cell needs new wires, which the repair stage does not lay.
- The top's global routing: its first route times as run 26's did
  (-99 ps), but the 40 congestion iterations that clear its overflow
  detour some nets hundreds of microns round lane 0, and the stage ends at
  -632 ps before detailed routing (R015). The detours set the top's worst
  slews (1,433 ps) and one of its three setup groups. The ingress zone pushes the buffers and hold cells of its
  inputs into the strip between the die's west edge and lane 0 (773 cells
  against 522 in run 26), from which their nets climb back into a crowded
  corner. A fix needs trials from placement on.
- The top's setup at SS (-55.5 ps): stream inputs whose paths carry their
  hold cells, the detoured net to column 3, and `m_axis_tready` to the
  output registers; each input path loses about 60 ps to the derates
  between the reference register's late arrival and the capturing
  register's early one.
- Clock-pin slew at TT on 28 top registers: a `fabric_clk` leaf buffer in
  the channel between lanes 0 and 1 clocks registers along the strip south
  of lane 0, up to 60 um away.
- The top's VSS drop at the egress zone's clock leaves (2.68%, 18.8 mV).
  It rose from run 26's 2.41% while the repair's SLVT cells rose from 332
  to 1,977; whether the one caused the other was not measured.
- Flat timing at SS (-38.1 ps) on the same paths as the top's setup, and
  the top's share of the clock insertion (320.9 ps against 300): the lane
  clock pins are reached 33 to 37 ps after their H-tree column buffers.
  Flat insertion (585.4 ps) and skew (78.3 ps) now pass; in run 26 one
  stray register set them at 651.7 and 151.5 ps.
- The top cannot pass `levels` until the lane passes.
- The lane is 58% over its planned cell count at the smallest `MUL_BITS`,
  and the top 23% over its corrected estimate (R001, R003). The locked
  `cells` figures (48,000 for the lane and 24,000 for the top) are twice the
  requirements' estimates of 24,000 and 12,000. The size check passes
  against them; the figures above compare with the requirements.

Weaknesses found and not fixed:

- Run 28 built both levels from an empty build folder, but in two make
  invocations on two commits (the lane part on `f6bc5a5`, the rest on
  `0d0b4c5`), and its top `signoff` part ran a second time after the
  pending file was brought up to date. In the clone, which has no lock
  folder beside it, `signoff` reported its lock check as not applicable;
  the lock check passes in the working checkout and in CI.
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
| `make route` | both levels to GDS, each through the post-route repair stage, the lane's views written from its final database (the lane took about 70 minutes; the top took about 100 in run 28, 37 of them in detailed routing, beside other work) |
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
| `runs/` | the table of runs, records of the runs that decided something, pictures |
