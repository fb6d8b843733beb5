# Four-state simulation after reset

This testbench runs a gate-level netlist in Icarus Verilog with every flop
unknown at time 0, drives the resets and checks that no control output is X
or Z once the resets are released. It runs on either level, on the
synthesised netlist or the final one.

```
tests/four_state/run.sh dla_lane build/dla_lane/1_synth.v
tests/four_state/run.sh leery_dla build/leery_dla/1_synth.v build/dla_lane/1_synth.v
tests/four_state/run.sh leery_dla build/leery_dla/6_final.v build/dla_lane/6_final.v
```

The top netlist keeps `dla_lane` as a black box, so the lane netlist is read
with it. Each run ends with one line such as
`four_state dla_lane: 5 control outputs, PASS`, and exits non-zero on FAIL, on
a missing tool or file, a compile error, a time-out or any simulator line it
does not recognise. Work files go to `build/four_state/LEVEL-NETLIST/`,
with one log per case.

## Outputs

The control outputs are sampled in the middle of every cycle of their own
clock.

| level | checked | left out |
|---|---|---|
| `dla_lane` | `rd_resp_valid`, `st_done`, `st_ovf`, `st_dbz`, `st_illegal` | `rd_data`, `scan_out` |
| `leery_dla` | `s_axis_tready`, `m_axis_tvalid`, `m_axis_tlast`, `ahb_hreadyout`, `ahb_hresp`, `ahb_hrdata` | `m_axis_tdata`, `scan_out` |

`ahb_hrdata` is checked because the interface specification (*Leery-DLA
interface*, Resets) gives every flop a defined value after each reset, and the
read data comes from a register. `rd_data` and `m_axis_tdata` are qualified by
`rd_resp_valid` and `m_axis_tvalid` and carry SRAM contents, which a reset
never sets. `scan_out` only means something while `scan_en` is 1, and after
scan insertion it shows the last flop of each chain, which need not have a
reset. The left-out outputs are still counted and printed as `DATA` lines.

## Cases

The inputs are held at idle values throughout: stream valids low,
`m_axis_tready` high, AHB idle with `ahb_hready` high, `scan_en` and
`scan_mode` 0. Reset lengths count rising edges of the clock while the reset
is low. `fabric_rst_n` is released just after a `fabric_clk` edge.

| case | level | resets | checked |
|---|---|---|---|
| `reset_minimum` | lane | 1 cycle, the minimum of the lane's rules | 30 cycles |
| `reset_long` | lane | 16 cycles | 30 cycles |
| `both_minimum` | top | core 4 cycles and fabric 2 cycles together, the minimum of Resets | 30 core cycles |
| `both_long` | top | core 16 cycles and fabric 8 cycles together | 30 core cycles |
| `idle` | both | the minimum, then nothing happens | 20 cycles (20 fabric cycles at the top) |
| `core_alone` | both | the long reset, then core reset alone at its minimum | through the second reset and 30 cycles after |
| `fabric_alone` | top | the long reset, then fabric reset alone at its minimum | through the second reset and 30 core cycles after |
| `withheld` | both | none, with `--withhold-reset` only | 30 core cycles, must FAIL |

`--withhold-reset` shows that the check fails on bad input: with no reset the
outputs stay unknown and the run ends in FAIL.

`--rtl LEVEL` runs the same cases on the RTL as a reference. RTL simulation is
optimistic about X, because an unknown `if` condition takes the `else` branch,
so an RTL PASS proves little and only netlist runs count. An RTL FAIL, on the
other hand, is a real unknown in the design.

## Cell models

`make_cell_models.py` writes the cell model file into the work folder at run
time. It takes the kit's Verilog models, which Icarus accepts and which model
flops with UDPs that propagate X. The kit only has RVT models, so LVT and SLVT
cells take the RVT model of the same name after the script has checked that
the TT Liberty files give both the same pins, functions and flop equations.
Tap, filler and decap cells get empty modules, and any other cell without a
model stops the run.

Every flop gets a 10 ps clock-to-output delay. Without it, a flop on a clock
that passes through a clock gate or a buffer a few delta cycles later can take
the new value of its neighbour.

`models.v` holds our own models of `ICGx1_ASAP7_75t_R` (a latch that goes
unknown when the clock is unknown and the enable changes) and of
`fakeram_256x128` (memory unknown at start, unknown read data or memory words
whenever the controls are unknown, read data held while `ce_in` is 0).
