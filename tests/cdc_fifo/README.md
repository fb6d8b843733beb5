# Command FIFO crossing check

This bench runs `dla_cdc` alone in Icarus Verilog with pushes, held heads
and resets on both sides. It checks that no FIFO entry changes while the
core can read it.

```
tests/cdc_fifo/run.sh
tests/cdc_fifo/run.sh --seed 7
tests/cdc_fifo/run.sh path/to/other/dla_cdc.sv
```

An optional path replaces `rtl/dla_cdc.sv`; `rtl/sync_2ff.sv` and
`rtl/clock_gate.sv` always come from the repository. `cells.v` holds a latch
model of `ICGx1_ASAP7_75t_R` for the entry clock gates. The run compiles
once and simulates three clock ratios in parallel, each with 300 reset
episodes, in about 3 s. Work files and one log per ratio go to
`build/cdc_fifo/`. The run ends with a line such as
`cdc_fifo: 1101 resets, 8260 words, PASS` and exits non-zero on FAIL. A
missing tool or file, a compile error or any compiler output, a time-out, a
missing verdict or any simulator line it does not recognise also make it
fail. `make ci` runs it before the other checks.

## Stimulus

`core_clk` has a 1 ns period and `fabric_clk` 2.5 ns, 2 ns or 3.3 ns. Each
episode delays one `core_clk` edge by a random amount, so the phase between
the clocks changes from one episode to the next, and some delays make edges
of both clocks coincide.

Pushes follow the register block: `cmd_ready` is checked in the address
phase, and `push` and the word come in the next cycle. Between pushes
`push_word` carries random bus data. A sequencer model takes the head into a
waiting register and retires it after 2 to 4 or 8 to 47 core cycles. Some
episodes hold the waiting command until the reset, so the FIFO fills behind
the head.

Each episode ends with one of these resets:

- a fabric reset of 2 or 3 cycles, or of 8 to 40 cycles
- a fabric reset whose first edge comes right after a push's data phase
- a fabric reset whose first edge ends a push's data phase, so the push is lost
- a core reset of 4 to 6 cycles, or of 10 to 60 cycles
- both resets with random offsets, the fabric reset sometimes starting
  during the joint reset that a core reset began

The seed sets the traffic, the reset choice and the phase steps.

## Checks

- An entry that changes while it lies between `read_ptr` and the write
  pointer in `write_gray_sync`, with `core_fifo_reset` at 0, fails the run.
  The state is sampled 1 fs after every edge of either clock and after any
  change of an entry, and the state before the edge counts as well as the
  state after it.
- Every head that the core loads outside a flush is a pushed word from the
  slot of `read_ptr`, in push order since the last reset, and the first head
  after a flush is the first push after a fabric reset.
- `head_valid` is 0 after every edge where `core_fifo_reset` was 1.
- The core never sees more than eight unread entries, except while the
  fabric half is in reset.
- After the last episode, every word pushed since the last reset reaches the
  head.
- At least one fabric reset must start while the core has unread entries,
  and one right after and one during a push's data phase, or the run fails.

## Limits

The simulation has zero delay, so a head load and an entry write on the same
edge never race here. The entry check therefore looks at internal state
(`g_entry[*].entry_word`, `read_ptr`, `write_gray_sync`, `core_fifo_reset`)
rather than at the ports, and it depends on those names. It covers the
command FIFO only; the completion report, status and control synchronisers
are driven to idle values and not checked. Only the three clock ratios above
are run, with ideal clocks and no metastability. An entry load that sits
just behind the core's flush can pass at one ratio and fail at another, so a
PASS at 3.3 alone says little. Resets stay within the minimum lengths of
the interface specification. The bench does not replace the gate-level or
sign-off benches.
