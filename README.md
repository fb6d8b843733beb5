# Leery-DLA

Leery-DLA is the DECIMAL128 lane array of an analytics query accelerator, on
ASAP7 at 1.0 GHz. Eight copies of one hardened lane partition (`dla_lane`,
four 256 x 128 SRAMs each) stand in two rows about a spine under the top
(`leery_dla`), which sequences them from AHB-Lite commands and moves columns
of signed 128-bit values in and out over two 512-bit AXI4-Stream ports. The
lanes add, subtract and compare one row per cycle each, and multiply,
rescale by powers of ten and divide in a few tens of cycles per row.

![Routed lane](runs/dla_lane_route.png)

![Placed top level](runs/leery_dla_place.png)

## Targets and results

Figures come from commit `cd5fa2e` (runs 3 and 6 of `runs/index.rst`)
unless the row names another source. Nothing here is signed off yet: the
flow ends at detailed placement, so every layout, timing and deck check of
`signoff` is still open (see Status).

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, placed | 1.0 GHz, WNS within -50 ps at placement | lane -2 ps (TNS -3 ps), top -5 ps (TNS -5 ps), ideal clocks | runs 3 and 6 |
| ADD throughput | at least 7.5 rows per cycle | 7.73 (`OP_CYCLES` 265 for 2,048 rows) | top bench, `test=workload` |
| lane size | about 24,000 cells, `MUL_BITS` set to the value nearest | 37,766 cells at `MUL_BITS` = 8 (40,181 at 16), 57% over | R001 |
| top size | about 15,000 cells | 18,478 cells, 7,702 flops | synthesis, run 6 |
| MULR | about 56 cycles at `MUL_BITS` = 16, scaling inversely | 75 cycles per entry at 8 | lane bench, `test=timing` |
| ADD tile read to result write | at most 6 cycles | six pipeline stages in the RTL; measured at the ports as 7 cycles from command to done for one entry (limit 8) | lane bench, `test=timing` |
| scan chains | at most 400 flops | lane 12 chains, longest 295; top 19 + 1 chains of its own | floorplan check |
| SLVT | at most 25% of cells | 0% at both levels | placement reports |
| top outline | about 1.8:1, channels at most 12 um | 600.9 x 335.3 um (1.79:1), channels 11.66 and 11.88 um, spine 40.5 um | floorplan check |
| lane utilisation | start at 46% | 48.5% at global placement, 49.3% after repair; die 135.6 x 135.5 um | floorplan check |
| bench | every run passes | lane 11 of 11, top 11 of 11 | `signoff --only bench` |
| coverage | 90% of lines and branches | lane 99.2% and 98.6%, top 99.4% and 98.5% | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | lane 28 and 19, top 27 and 20 | `signoff --only mutants` |
| clock insertion and skew | at most 595 ps and 100 ps at SS | not measured: no clock tree yet | |
| static IR drop | at most 3% per rail (0.5% lane, 2.5% top) | not measured: no routed grid yet | |
| hold at FF, DRC, LVS, antennas | clean | not run: no routed database yet | |

## Status

Closed so far: the specification (`doc/interface.rst`, `doc/plan.rst`,
`doc/integration.rst`), the design review table, the reference model, the
RTL of both levels with `MUL_BITS` = 8, both testbenches, constraints by
mode, the sign-off configuration, and the flow from synthesis to detailed
placement with scan, for both levels on their planned floorplans. CI runs
the checks listed below on every landing.

The lane now runs to GDS (run 7, record R005): clock tree with the SRAMs
tapped early, routing on M2 to M6 with no router violation, fill, GDS and
views written one corner per session. Its whole `signoff` run ends SIGNOFF
FAIL on three measured misses: setup -67 ps at SS on the write-data flops,
a 304 ps clock slew on one gated leaf, and 153 signal pins over the 320 ps
slew limit. Hold (+4.9 ps at FF), DRC, LVS, routing, IR (0.38%) and the
rest pass. The top stopped in its clock tree stage (run 8, record R006),
with the lane clock pins at 420 ps against a 300 ps share. The four-state
simulation fails on both levels after reset, so the RTL is not frozen.
`make signoff` (tests/run_signoff.sh) is written and was not run whole.

Open, each listed in `signoff/pending` with its figure or reason:

- Clock trees, routing, GDS and the hand-off views. Every `signoff` check
  that needs a routed database (slack, clocks, electrical, parasitics,
  equivalence, crossings and structure on the final netlist, placement,
  grid, routing, antennas, power, IR drop, DRC, LVS, levels, record) has not
  run.
- The project's own scripts for flat timing across both levels, clock
  insertion and skew over both levels, the scan shift simulation and the
  four-state simulation after reset are not written yet.
- The lane is 57% over its planned cell count at the smallest `MUL_BITS`,
  and the top 23% over its corrected estimate (R001, R003).
- The locked `cells` figures (48,000 for the lane and 24,000 for the top)
  are twice the requirements' estimates of 24,000 and 12,000. The size check
  passes against them; the figures above compare with the requirements.

Weaknesses found and not fixed: three mutants survive at each level. At the
top, one is an unreachable booth state and two are SRT digit-selection
changes that a bit-level model shows to give the same quotient for every
input. In the lane, one inverts the clock of a clock gate, which a zero-delay
simulation cannot see, and two change a divider and a rounding register in
states where no port shows them; for those two this was reasoned from the
RTL, not proved. Timing so far uses ideal clocks and placement parasitics, and
every SRAM figure rests on its typical-only model, derated by 10%, so it is
an estimate. Hold has not been looked at.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off;
only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`,
OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the
OpenROAD flow scripts' ASAP7 platform under `$FLOW_HOME`. Nothing else is
fetched.

| command | what it does |
|---|---|
| `make ci` | the test command (about 8 minutes): model self-check, bench vectors up to date, `signoff --only lock,design,bench,mutants` at both levels, the lane through global placement with every flow check fatal, the kept rounding flops, the floorplan and scan check, `signoff --early` at both levels |
| `make place` | both levels through detailed placement, with the lane abstract for the top (about 20 minutes on 8 threads) |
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
