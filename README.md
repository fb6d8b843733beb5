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

Lane figures come from run 22 of `runs/index.rst` (record R013), the
first whole `make -j2 signoff` run from a clean checkout, on commit
`57bee28`, and its own checks ran on the lane's final netlist in that run.
In the same run the top failed global routing with 282 overflowed edges at
the ingress register zone, so the top figures below still come from run 14
(records R009 and R011), which routed the top on commit `112a3c2` on run
9's lane views and ran `signoff` on it. Flat timing and the clock script
name their own run. Nothing is signed off: the lane ends SIGNOFF OPEN on
its slew misses alone, and every miss of both levels is listed in
`signoff/pending`.

| target | specification | measured | source |
|---|---|---|---|
| setup at SS, extracted | 1.0 GHz | lane +10.0 ps (TT +140 ps, FF +181 ps); top -44 ps (TNS -0.47 ns, 49 endpoints, `m_axis_tready` paths), run 14 | sign-off |
| hold at FF, extracted | no miss | lane +9.2 ps (+15.8 ps at SS); top +2.6 ps in func mode and -0.41 ps at SS in shift mode (one scan input), run 14 | sign-off |
| flat timing across both levels | no miss | run 24, on run 14's top and run 22's lanes: func SS setup -30.9 ps (`m_axis_tready`, the top's path), hold +14.2 ps; func FF setup +112.4 ps, hold +2.6 ps; shift SS hold -8.3 ps (`scan_in[96]`), setup +720.7 ps; shift FF hold +2.6 ps | `tests/timing/run.sh` |
| clock insertion and skew | at most 595 ps and 100 ps at SS, over both levels | insertion 567.4 ps, skew 68.6 ps; the plan's shares read 313.9 ps for the top (300) and 246.4 ps inside a lane (250), run 24 | `tests/timing/run.sh clock` |
| port skew | at most 50 ps | lane 25.1 ps; top 20.1 ps, run 14 | sign-off |
| ADD throughput | at least 7.5 rows per cycle | 7.73 (`OP_CYCLES` 265 for 2,048 rows) | top bench, `test=workload` |
| lane size | about 24,000 cells, `MUL_BITS` set to the value nearest | 37,884 cells at `MUL_BITS` = 8, 58% over | synthesis |
| top size | about 15,000 cells | 18,483 cells, 7,702 flops | synthesis |
| MULR | about 56 cycles at `MUL_BITS` = 16, scaling inversely | 75 cycles per entry at 8 in the lane bench; 86 cycles per row at the top | lane and top benches |
| ADD tile read to result write | at most 6 cycles | six pipeline stages; 7 cycles from command to done for one entry at the ports (limit 8) | lane bench |
| scan chains | at most 400 flops | lane 12 chains, longest 295; top 116 chains, longest 386, run 14 | `tests/scan_shift`, final netlists |
| four-state after reset | no control output unknown | lane PASS; top PASS, run 14 | `tests/four_state`, final netlists |
| SLVT | at most 25% of cells | lane 771 logic cells from the post-route repair (3,110 of 234,606 netlist cells with fillers and taps, 1.3%); top 17 of 30,634 placed cells (0.06%), the trunk alone, run 14 | final netlists |
| static IR drop | at most 0.5% lane, 2.5% top | lane 0.40% (2.79 mV); top 2.88% (20.2 mV) on VDD and 2.82% on VSS, run 14 | sign-off |
| DRC, LVS | clean | lane 0 and pass; top 0 in the 415 of 2,074 windows that the deck samples, and pass, run 14 | sign-off |
| power | (reported) | lane 36.9 mW, 27.4 mW of it SRAMs; top 304.9 mW, 294.9 mW of it the eight lanes, run 14 | sign-off |
| lane outline | start at 46% utilisation | die 135.6 x 135.5 um (18,386 um²), core 134.8 x 132.8 um (17,905 um²), 64.4% at sign-off | sign-off |
| top outline | about 1.8:1, channels at most 12 um | die 600.9 x 335.3 um (201,510 um²), 1.79:1, channels 11.66 and 11.88 um, spine 40.5 um | sign-off |
| bench | every run passes | lane 14 of 14, top 15 of 15 | `signoff --only bench` |
| coverage | 90% of lines and branches | lane 99.2% and 98.6%, top 99.4% and 98.5% | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | lane 28 and 19, top 27 and 20 | `signoff --only mutants` |

## Status

The RTL is frozen at commit `0ee17af`. It was first frozen at `e0e95c3`;
the one change since is the SRT unit's next-digit select, which the top's
gate-level simulation report called for (R011, R013).

`make -j2 signoff` now runs from a clean checkout through the lane's GDS
and sign-off, and stops at the top's global routing (below). A post-route repair
stage now stands between detailed routing and the final stage at both
levels. It only swaps threshold flavours, which keeps every cell in place
and every wire as routed, because a repair that resized or added cells
needed new wires that undid it (R010, R012). A tree-stage step moves
clock buffers that legalisation had pushed to the far side of an SRAM,
whose leaf nets had detoured up to 400 um (R012).

The lane passes every sign-off check but slew: setup, hold, port skew,
clocks, DRC, LVS, IR drop, gate-level simulation and equivalence among
them. The top did not route in this pass: on the lane views of run 22 its global
routing ended with 282 overflowed edges at the ingress register zone's
bottom edge, on both power grids that were tried, and repair then read
-1.87 ns on detoured ingress nets (R013). Its figures therefore stay those
of run 14, on run 9's lanes: in `signoff` the top passed clocks,
equivalence, the RTL proof, crossings, DRC, LVS and the other layout checks,
and missed setup by 44 ps on `m_axis_tready` paths, hold in shift mode by
0.41 ps, slew on 34 pins and IR drop (2.88% against 2.5%). The spine's
straps now cross the stream register zones for that drop, which no
sign-off run has measured yet. The top's gate-level simulation stopped at
0 ns in run 14, and with the SRT decode fix it passed on run 14's netlist
(22 of 22 items).

Open, each listed in `signoff/pending` with its figure or reason:

- The lane's slew misses (62 pins at SS): their drivers are SLVT already,
  and a larger cell needs new wires, which the repair stage does not lay.
- The top's route on the lane views of run 22 (global-routing overflow at
  the ingress zone), and with it a top sign-off run in this pass.
- The top's setup, slew, shift-mode hold and IR-drop misses of run 14.
  The setup miss is `m_axis_tready`, a control input that fans out through
  six gates inside its 500 ps budget.
- The top cannot pass `levels` until the lane passes.
- The lane is 58% over its planned cell count at the smallest `MUL_BITS`,
  and the top 23% over its corrected estimate (R001, R003). The locked
  `cells` figures (48,000 for the lane and 24,000 for the top) are twice the
  requirements' estimates of 24,000 and 12,000. The size check passes
  against them; the figures above compare with the requirements.

Weaknesses found and not fixed:

- Run 22 resumed run 21's build folder, where make reran only the stages
  whose inputs had changed. In it the top's global placement of run 21,
  which had read the older lane Liberty, was kept, because the top's later
  stages then depended on the lane's views only through the floorplan. The
  top was rebuilt from its floorplan once more on `cdb6272` for its grid, so
  the figures above rest on one consistent set of views, and every top
  stage now depends on the lane's views.
- Global routing detours nets when it routes them again after repair, and
  the lane needs about 40 extra congestion iterations; the routed slews come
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
- Three mutants survive at each level. At the top, one is an unreachable
  booth state and two are SRT digit-selection changes that a bit-level model
  shows to give the same quotient for every input. In the lane, one inverts
  the clock of a clock gate, which a zero-delay simulation cannot see, and
  two change a divider and a rounding register in states where no port
  shows them; for those two this was reasoned from the RTL, not proved.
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
| `make route` | both levels to GDS, each through the post-route repair stage, the lane's views written from its final database (the lane took about 70 minutes and the top about 60, most of it in detailed routing) |
| `make -j2 signoff` | `make route`, then `signoff run` at each level and the project's own checks on the final netlists (`tests/run_signoff.sh`); with `-j2` the lane's sign-off runs beside the top's build |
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
