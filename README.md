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

Lane figures come from the sign-off run on commit `23092f0` (run 9 of
`runs/index.rst`, record R007), top figures from run 11 (record R008), which
reached global routing on the same commit, and function figures from `signoff --only bench,coverage,mutants`
on it, unless the row names another source. Nothing is signed off: both
levels end SIGNOFF OPEN on the rows listed in `signoff/pending`.

| target | specification | measured | source |
|---|---|---|---|
| setup at SS, extracted | 1.0 GHz | lane -117 ps (TNS -3.22 ns, 212 endpoints); top not run (the top is not routed); -22 ps at its tree stage with placement parasitics | sign-off, runs 9 and 11 |
| hold at FF, extracted | no miss | lane -11.5 ps (one SRAM data pin); top not run; +2.6 ps at its tree stage | sign-off, runs 9 and 11 |
| flat timing across both levels | no miss | not run: the top has no final netlist or SPEF | `tests/timing/run.sh all`, run 11 |
| clock insertion and skew | at most 595 ps and 100 ps at SS, over both levels | not measured over both levels; the top's tree stage puts the lane pins at 310 ps and the lane registers at 534 ps (placement estimate), and the lane alone has 223 ps mean insertion and 89 ps skew after extraction | `tests/timing/run.sh clock`, run 11 |
| ADD throughput | at least 7.5 rows per cycle | 7.73 (`OP_CYCLES` 265 for 2,048 rows) | top bench, `test=workload` |
| lane size | about 24,000 cells, `MUL_BITS` set to the value nearest | 38,291 cells at `MUL_BITS` = 8, 60% over | synthesis, run 9 |
| top size | about 15,000 cells | 18,483 cells, 7,702 flops | synthesis, run 11 |
| MULR | about 56 cycles at `MUL_BITS` = 16, scaling inversely | 75 cycles per entry at 8 | lane bench |
| ADD tile read to result write | at most 6 cycles | six pipeline stages; 7 cycles from command to done for one entry at the ports (limit 8) | lane bench |
| scan chains | at most 400 flops | lane 12 chains, longest 295; top not yet on a final netlist | `tests/scan_shift`, final netlists |
| four-state after reset | no control output unknown | lane PASS on its final netlist; top PASS on its synthesised netlist | `tests/four_state` |
| SLVT | at most 25% of cells | lane 0%; top not yet on a final netlist (17 SLVT clock trunk cells by design) | final netlists |
| static IR drop | at most 0.5% lane, 2.5% top | lane 0.37% (2.6 mV); top not run | sign-off |
| DRC, LVS | clean | lane 0 and pass; top not run | sign-off |
| power | (reported) | lane 36.9 mW, 27.3 mW of it SRAMs; top not run | sign-off |
| lane outline | start at 46% utilisation | die 135.6 x 135.5 um (18,386 um²), core 134.8 x 132.8 um (17,905 um²), 64.5% at sign-off | sign-off, run 9 |
| top outline | about 1.8:1, channels at most 12 um | die 600.9 x 335.3 um (201,482 um²), 1.79:1, channels 11.66 and 11.88 um, spine 40.5 um; 10.5% placed utilisation | sign-off, run 11 |
| bench | every run passes | lane 14 of 14, top 15 of 15 | `signoff --only bench` |
| coverage | 90% of lines and branches | lane 99.2% and 98.6%, top 99.4% and 98.5% | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | lane 28 and 19, top 27 and 20 | `signoff --only mutants` |

## Status

The RTL is frozen at commit `e0e95c3`: the changes that the four-state
simulation called for are in, and it passes on the lane's final netlist and
on the top's synthesised netlist. From here an RTL change needs a reason
from a report, a review or a failing test, named in its commit message. The
top's routed runs have not yet confirmed the freeze.

The lane runs from RTL to GDS and through the whole `signoff` run (run 9,
record R007), which ends SIGNOFF OPEN: 24 checks pass, DRC, LVS, IR drop,
gate-level simulation and equivalence among them, and three are open with
measured misses (setup -117 ps at SS, hold -11.5 ps at FF on one SRAM data
pin, one port register 69 ps from the mean arrival against 50, and 108 pins
over the 320 ps slew limit). The lane's views (LEF and one Liberty file per
corner, each written in a session of its own) come from its routed database.

The top has a new clock tree design (record R008): an SLVT trunk and H-tree
on wide wires brings the clock from the southwest corner to the lane pins in
about 310 ps at SS, and four taps carry the top's own registers and clock
gates, each delayed to the lanes' mean. Run 11 placed the top on the routed
lane's views and built that tree (setup -22 ps, hold +2.6 ps, placement
parasitics), then spent the rest of the session in global routing, whose
reroute after repair was still running. The top has no routed database,
GDS or sign-off run yet, so the flat timing and the clock insertion and skew
over both levels have not run either. `make signoff` (tests/run_signoff.sh)
has not been run whole.

Open, each listed in `signoff/pending` with its figure or reason:

- The lane's setup, hold, port skew and slew misses above.
- The whole top from global routing on, every top `signoff` check that
  needs it, and the project's flat timing, clock and final-netlist checks
  at the top.
- The lane is 60% over its planned cell count at the smallest `MUL_BITS`,
  and the top 23% over its corrected estimate (R001, R003). The locked
  `cells` figures (48,000 for the lane and 24,000 for the top) are twice the
  requirements' estimates of 24,000 and 12,000. The size check passes
  against them; the figures above compare with the requirements.

Weaknesses found and not fixed:

- A post-route repair stage (extraction, repair, legalisation and an
  incremental reroute) was tried on the lane and withdrawn: the detailed
  router then treated the whole block as unrouted and counted 936,067
  violations at 40% of its first pass (R007). The lane's setup and slew
  misses stay until the stage works.
- Global routing of both levels detours the nets that repair touched when it
  routes them again, which turned +10 ps into -116 ps on the lane (R007).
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
| `make route` | both levels to GDS, the lane's views written from its routed database (the lane alone took about 70 minutes, most of it in routing) |
| `make signoff` | `make route`, then `signoff run` at each level and the project's own checks on the final netlists (`tests/run_signoff.sh`) |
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
