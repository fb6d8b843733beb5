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

Lane figures come from the sign-off run on commit `23092f0` (run 9 of
`runs/index.rst`, record R007). Top figures come from run 14 (records R009
and R011), which routed the top on commit `112a3c2`, on the lane views of
run 9, and ran `signoff` on it, with the DRC deck in a run of its own. Flat
timing and the project's own checks ran on the final netlists of both
levels, except flat timing in shift mode, which last ran on run 12.
Nothing is signed off: the lane ends SIGNOFF OPEN, and the top's two parts
end with 23 checks passed and DRC passed, and open on the rows listed in
`signoff/pending`.

| target | specification | measured | source |
|---|---|---|---|
| setup at SS, extracted | 1.0 GHz | lane -117 ps (TNS -3.22 ns, 212 endpoints); top -44 ps (TNS -0.47 ns, 49 endpoints, `m_axis_tready` paths) | sign-off, runs 9 and 14 |
| hold at FF, extracted | no miss | lane -11.5 ps (one SRAM data pin); top +2.6 ps in func mode, -0.41 ps at SS in shift mode (one scan input) | sign-off, runs 9 and 14 |
| flat timing across both levels | no miss | func SS setup -117.4 ps (the lane's path, in every lane), hold +22.2 ps; func FF hold -13.4 ps (the lane's SRAM pin); shift mode not decided on run 12, since OpenSTA passes no clock through gates held open (13,105 endpoints) | `tests/timing/run.sh`, runs 12 and 14 |
| clock insertion and skew | at most 595 ps and 100 ps at SS, over both levels | insertion 595.3 ps, skew 99.8 ps | `tests/timing/run.sh clock`, run 14 |
| port skew | at most 50 ps | lane 69 ps (one register); top 20.1 ps | sign-off, runs 9 and 14 |
| ADD throughput | at least 7.5 rows per cycle | 7.73 (`OP_CYCLES` 265 for 2,048 rows) | top bench, `test=workload` |
| lane size | about 24,000 cells, `MUL_BITS` set to the value nearest | 38,291 cells at `MUL_BITS` = 8, 60% over | synthesis, run 9 |
| top size | about 15,000 cells | 18,483 cells, 7,702 flops | synthesis, run 14 |
| MULR | about 56 cycles at `MUL_BITS` = 16, scaling inversely | 75 cycles per entry at 8 in the lane bench; 86 cycles per row at the top | lane and top benches |
| ADD tile read to result write | at most 6 cycles | six pipeline stages; 7 cycles from command to done for one entry at the ports (limit 8) | lane bench |
| scan chains | at most 400 flops | lane 12 chains, longest 295; top 116 chains, longest 386, PASS on run 14 | `tests/scan_shift`, final netlists |
| four-state after reset | no control output unknown | lane PASS on its final netlist; top PASS on its final netlist | `tests/four_state` |
| SLVT | at most 25% of cells | lane 0%; top 17 of 30,634 placed cells (0.06%), the trunk alone | final netlists |
| static IR drop | at most 0.5% lane, 2.5% top | lane 0.37% (2.6 mV); top 2.88% (20.2 mV) on VDD, 2.82% on VSS | sign-off, runs 9 and 14 |
| DRC, LVS | clean | lane 0 and pass; top 0 in the 415 of 2,074 windows that the deck samples, and pass | sign-off, runs 9 and 14 |
| power | (reported) | lane 36.9 mW, 27.3 mW of it SRAMs; top 304.9 mW, 294.9 mW of it the eight lanes | sign-off, runs 9 and 14 |
| lane outline | start at 46% utilisation | die 135.6 x 135.5 um (18,386 um²), core 134.8 x 132.8 um (17,905 um²), 64.5% at sign-off | sign-off, run 9 |
| top outline | about 1.8:1, channels at most 12 um | die 600.9 x 335.3 um (201,510 um²), 1.79:1, channels 11.66 and 11.88 um, spine 40.5 um | sign-off, run 14 |
| bench | every run passes | lane 14 of 14, top 15 of 15 | `signoff --only bench` |
| coverage | 90% of lines and branches | lane 99.2% and 98.6%, top 99.4% and 98.5% | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | lane 28 and 19, top 27 and 20 | `signoff --only mutants` |

## Status

The RTL is frozen at commit `e0e95c3`. The top's sign-off run has since
found one RTL fault, which is not yet fixed (see below), so the freeze is
not confirmed.

The lane runs from RTL to GDS and through the whole `signoff` run (run 9,
record R007), which ends SIGNOFF OPEN: 24 checks pass, DRC, LVS, IR drop,
gate-level simulation and equivalence among them, and its setup, hold, port
skew and slew misses stay open. A post-route repair stage was built for
them (record R010). Its repair works on the routed wires, but the reroute
that follows lays new detours, and the lane ended at -288 ps, so the stage
is not in the chain to GDS.

The top now runs from RTL to GDS. Its trunk no longer crosses the ingress
register zone and its tree-stage hold repair may use the kit's hold
buffers, which took global routing from over 95 minutes and -562 ps to
about 200 s and -31 ps (record R009). Detailed routing ended with no
violation once the trunk's M5 wires kept their own width, and the DRC deck
passed once the M6 and M7 wires did too (runs 12 and 14, record R011). In
`signoff` the top passes clocks (port skew 20.1 ps, skew among its own
registers 51.4 ps), equivalence, the RTL proof, crossings, DRC, LVS and the
other layout checks. It misses setup by 44 ps on `m_axis_tready` paths,
hold in shift mode by 0.41 ps on one scan input, slew on 34 pins and IR
drop (2.88% against 2.5%), and its gate-level simulation stops at 0 ns.
Over both levels the clock arrives at most 595.3 ps after the pin, 0.3 ps
over the specification's 595 ps, with 99.8 ps of skew.

Open, each listed in `signoff/pending` with its figure or reason:

- The lane's setup, hold, port skew and slew misses above.
- The top's gate-level simulation: the top simulates each lane as its RTL,
  and from a random start the `unique case` that selects the lane's next
  SRT digit (`lane_srt.sv`) finds several matches in `digit_q`, a register
  without reset, and Verilator stops. The RTL needs a decode that allows any
  value there, and both levels then need a rebuild.
- The top's setup, slew and IR-drop misses. The drop peaks at the clock
  leaves of the egress register zone, where the spine's M6 straps stop
  short of the zone.
- The top cannot pass `levels` until the lane passes.
- The lane is 60% over its planned cell count at the smallest `MUL_BITS`,
  and the top 23% over its corrected estimate (R001, R003). The locked
  `cells` figures (48,000 for the lane and 24,000 for the top) are twice the
  requirements' estimates of 24,000 and 12,000. The size check passes
  against them; the figures above compare with the requirements.

Weaknesses found and not fixed:

- The top's placement stages ran under a settings file that later gained
  the tree's hold cells, the trunk's wire widths and SLVT fillers. Those
  settings are read only from the tree stage on, which reran, and the
  stamps were then brought up to date by hand.
- Global routing of the lane detours the nets that repair touched when it
  routes them again, which turned +10 ps into -116 ps (R007), and the
  post-route stage's full reroute does the same (R010).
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
| `make route` | both levels to GDS, the lane's views written from its routed database (the lane took about 70 minutes and the top about 60, most of it in detailed routing) |
| `make dla_lane-eco`, `make leery_dla-eco` | the post-route repair stage on one level, outside the chain to GDS |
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
