# Scan shift simulation

Every flop of Leery-DLA is an `SDFHx1` on one of the scan chains that
`flow/scan_stitch.tcl` stitches after global placement. The lane has 12
chains and the top 116, of which chains 12k to 12k + 11 pass through lane k
and 96 to 115 are the top's own (115 on `fabric_clk`). `SDFHx1` has only a
QN output, so a chain of n flops inverts when n is odd. This check shifts a
random pattern through every chain of a netlist in Icarus Verilog and
measures what comes out.

## Running it

```
tests/scan_shift/run.sh dla_lane build/dla_lane/6_final.v build/dla_lane/reports/scan_chains.txt
tests/scan_shift/run.sh leery_dla build/leery_dla/6_final.v build/dla_lane/6_final.v build/leery_dla/reports/scan_chains.txt
```

The top reads the lane netlist beside its own, because the lane is a black
box in the top netlist. Its chains 0 to 95 are expected to be as long as the
lane report says, and the lane report is taken from
`build/dla_lane/reports/scan_chains.txt` unless a fifth argument names
another. Scratch files go to `build/scan_shift/LEVEL`, or under
`$SCAN_SHIFT_SCRATCH` when it is set. The lane takes about 30 s.

## Set-up

The testbench holds `scan_en`, `scan_mode` and both resets at 1, every other
input at 0, and runs both clocks in phase with a 10 ns period. Each chain
gets its own random bit sequence from a fixed seed, 400 cycles plus 128 or
the longest chain plus 128, whichever is more. `scan_out` is sampled 1 ns
before each rising edge.

The standard cells are modelled without delays from their Liberty functions
in the SS files of `build/kit`, by `cell_models.py`, for the cells the
netlists use. Taps, fillers and decaps have no Liberty view and get empty
modules. The clock gate and the SRAM are modelled by hand in `own_cells.v`.
The clock gate's latch is transparent while CLK is low and opens on
`ENA | SE`. The SRAM outputs are held at 0, since no SRAM is on a chain.

## Pass criteria

| check | fails when |
|---|---|
| delay | no delay and polarity make `scan_out` equal the delayed `scan_in` for every cycle after the delay, or the last 64 samples hold X or Z |
| length | the delay differs from the chain report or exceeds 400 |
| polarity | the measured inversion differs from the parity of the report's length |
| netlist trace | the chain traced through SI pins, buffers and inverters is open, branches, or differs in length from the simulation |
| order | the traced flop names (at the top, the lane and chain passed through) differ from the report |

Any unreadable input, missing tool, unparsed report line, simulator error
or time-out (900 s) also fails the run.

## Broken netlists

`run.sh --break CHAIN ...` simulates a copy of the netlist where one flop in
the middle of the chain takes its SI from the flop before it, so the chain
loses one flop. `--open CHAIN` leaves that SI pin unconnected. Both must
fail. `negative.sh` runs both on chain 4 of a lane netlist and passes only
when both fail.
