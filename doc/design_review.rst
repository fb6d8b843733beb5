Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each worked concrete
cases through it and reported only faults that could be shown with a failing
case. A second reading of the plan raised five more cases (R1 to R5), and a
sign-off run of the top raised R6, which was not given to a reviewer. Every
fault up to R5 was fixed in the plan before the RTL was written, and the
interface document states the resulting behaviour. R6 was fixed in the
top's power grid, and sign-off measured the drop within its limit in run 31.
The last column names the bench run (top bench ``leery_dla_tb``, lane
bench ``dla_lane_tb``) or flow check that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - MULR of 10^29 x 10^10 at K = 10 failed the 128-bit check on the product although the result fits, and a 128-bit unnormalised reciprocal missed the quotient by about 9e8
     - high
     - MULR rescales the whole 256-bit product, skips the product check and checks only the rounded quotient. T holds normalised reciprocals and their shifts.
     - top ``ops``, lane ``mulr``, model self-check
   * - O2
     - CMP of (2^127 - 1, -1) read the wrapped sign, gave -1 and set the overflow flag
     - medium
     - CMP takes the sign of the 129-bit difference and never overflows.
     - top ``ops``, lane ``addsub``
   * - O3
     - an operation over 1,001 rows ran entry 125 in lanes 1 to 7 on stale words, and a stale zero set the divide-by-zero flag
     - medium
     - Commands carry a row count, the last entry gets a lane mask, and masked lanes write nothing and raise no flag.
     - top ``masks``, lane ``mask``
   * - O4
     - the throughput figure was defined over 256 rows, which is 32 entries a lane, so fixed latency dominated it
     - medium
     - ``add_rows_per_cycle`` is 2,048 / ``OP_CYCLES`` for an ADD over full tiles.
     - top ``workload`` (FIGURE and goal of 7.5)
   * - O5
     - a scale alignment had to leave through egress and return through ingress, because ADD read only A and B and ALIGN wrote only R
     - medium
     - Commands name source and destination tiles. A one-row-per-cycle operation never reads and writes one tile.
     - top ``masks`` (ALIGN then ADD inside the array)
   * - L1
     - a fabric reset alone set the FIFO write pointer to 0 while the read pointer stayed at 5, so the sequencer replayed or read unwritten entries
     - high
     - The FIFO and the completion crossing are reset as one unit, each reset synchronised into the other side. Either reset empties the FIFO.
     - top ``reset_core`` and ``reset_fabric``
   * - L2
     - the first AHB-Lite transfer after a fabric reset was sampled while the register block was still held by a synchroniser, and was lost with an OKAY response
     - high
     - ``fabric_rst_n`` is released synchronously and resets the address-phase and ``ahb_hreadyout`` flops directly.
     - top ``ahb`` and ``reset_fabric``
   * - L3
     - a core reset after beat 300 of a load left the upstream engine mid-packet, its tail landed in the next tile, and a late ``tlast`` wrapped the tile address
     - medium
     - LOAD carries a beat count. Early and late ``tlast`` are flagged and the address never wraps. After a core reset the ingress drops the rest of an open packet unless software says the upstream was reset too.
     - top ``streams`` and ``reset_core``
   * - L4
     - RESCALE of -15 by 10 in floor form with a sign-only increment gave -1 where SQL ROUND gives -2
     - medium
     - Rounding works on magnitudes and the sign is restored after. ``tie`` and ``above`` are detected separately.
     - top ``ops``, lane ``rescale``, model self-check
   * - L5
     - the reserved operation bit was read by nothing, so synthesis would sweep it, and a mode bit sampled at issue would race queued commands
     - medium
     - The reserved bit makes a command illegal, so it stays live. The later mode is copied into it when the command enters the FIFO.
     - top ``ahb``, lane ``illegal``
   * - L6
     - synchronous-reset flops behind a closed clock gate never saw the reset
     - medium
     - Clock gates are enabled during reset.
     - bench reset runs; four-state simulation after reset (not written yet)
   * - L7
     - -2^127 / -1 had no overflow detection in the divider
     - medium
     - ``lane_srt`` detects it and sets the overflow flag.
     - top ``ops``, lane ``divmod``
   * - B1
     - lane pins on M4 and M6 are horizontal and cannot cross the lane's north edge
     - high
     - Lane signal pins are on M5 (M3 spare) and supply pins on M6.
     - floorplan check in CI (pin layers and sides)
   * - B2
     - (25 + 330 + 230) x 1.05 = 614 ps of insertion at SS against 595 ps
     - high
     - Derated shares of 300 ps top and 250 ps lane with 45 ps reserve, and an LVT trunk on M6 and M7.
     - insertion and skew script (not written yet: needs the clock trees)
   * - B3
     - at about 1.3 W/mm², one feed point per 50 um bump read 2.2 to 2.7% of drop, over a 2.0% top share
     - medium
     - 16 um pads fed along the M9 straps under them, and a split of 0.5% lane and 2.5% top.
     - sign-off ``ir`` at both levels (not run yet: needs routing)
   * - B4
     - 515 stream pins at a 36 um spine end fit on M4 and M6 together (656 slots) and not on M4 alone (375)
     - medium
     - The spine is 40 um tall, stream pins are on M4 and M6, and the spine's straps are kept off the pins (first the whole register zone, now a 4 um strip along the pin edge, see R6).
     - floorplan check in CI (pin layers and counts)
   * - B5
     - the egress loop holds about eight beats after ``m_axis_tready`` falls, and the skid alone needs about 4,096 flops
     - medium
     - Credit-based egress reads with a skid as deep as the round trip. The top's estimate is corrected to about 15,000 cells.
     - top ``streams``; cell count at the first synthesis
   * - R1
     - after a core-only reset with no packet open, the ingress dropped the whole next packet, so a following LOAD took the wrong packet
     - high
     - A packet-open flop that a core reset alone does not clear. After a core-only reset the ingress drops beats only if it was set. ``s_axis_tready`` falls in the cycle after every ``tlast``, so no beat of the next packet waits in the ingress through a reset.
     - top ``reset_core`` (core resets after a LOAD's ``tlast`` and after a discard's, with one-beat and longer packets already on offer), and the check in every top run that ``s_axis_tready`` is 0 after each ``tlast``
   * - R2
     - a core reset of 2 ns could fall between two fabric edges, so the fabric half kept its write pointer at 3 and the core replayed three old commands
     - high
     - Each side latches its reset request and holds its FIFO half in reset until the other side confirms that its half entered reset. The core reset must last four core cycles.
     - top ``reset_short``
   * - R3
     - a core reset withdrew an egress beat mid-packet and the next STORE joined the receiver's open packet
     - medium
     - After a core reset with an egress packet open, ``m_axis_tvalid`` is held at 0 until software sets CTRL.EGRESS_RELEASE.
     - top ``reset_core``
   * - R4
     - a command written in the first cycles after a fabric reset was answered OKAY while the FIFO's fabric half was still in reset, and was lost
     - medium
     - CMD writes get an ERROR response whenever either FIFO half is in reset (STATUS.CMD_READY).
     - top ``reset_fabric``
   * - R5
     - the separate ``tie`` signal need not survive synthesis, and rebuilding it later would exceed the 150-cell ECO limit
     - medium
     - ``tie`` and ``above`` are registered in two separate kept flops ahead of the increment.
     - CI check that both flops are registers of the lane's synthesised netlist
   * - R6
     - with the spine's straps kept out of the whole 16 um egress register zone, its rails are fed from the zone's west side only, and sign-off read 2.88% static drop on VDD at the east edge against the top's 2.5% (run 14)
     - medium
     - The M5 and M6 straps cross the register zones and stop 4 um short of the stream pin edges, and the M8 and M9 straps above them stand every 12.5 um. Run 20 routed with the M5 and M6 straps without a violation, and sign-off read 2.31% static drop on VDD and 2.27% on VSS in run 31, within the top's 2.5%.
     - ``signoff`` ir at the top
