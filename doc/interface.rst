Leery-DLA interface
===================

Leery-DLA is the DECIMAL128 lane array of the analytics query accelerator.
Software loads columns of signed 128-bit integers into tiles over the
ingress stream, issues commands over AHB-Lite, and reads results back over
the egress stream. This page specifies what is seen at the ports and in the
registers of the top (``leery_dla``) and of the lane partition
(``dla_lane``), fully enough to verify the design from. Sizes and timing
budgets are derived in the plan.

Data
----

A value is a signed 128-bit two's-complement integer. A column carries one
decimal scale from 0 to 38, so the value 12.345 at scale 3 is stored as the
integer 12345. The array holds four tiles, each of 2,048 rows:

==== ==== ===================================================
code tile use
==== ==== ===================================================
0    A    operand or result
1    B    operand or result
2    R    operand or result
3    T    powers of ten and reciprocals, written only by LOAD
==== ==== ===================================================

Row ``r`` of a tile lives in lane ``r mod 8`` at entry ``r div 8``. Every
lane has its own 256-entry SRAM for each tile.

The sequencer keeps a scale for each tile. All four scales are 0 after a core
reset. A LOAD sets the scale of its tile, and each arithmetic command sets
the scale of its destination as given in the command table.

Operations
----------

Arithmetic works on whole rows of a tile, starting at row 0. ``X`` is a row
of the tile named by SRC_X, ``Y`` the same row of SRC_Y, and the result goes
to the same row of DST. ``sX`` and ``sY`` are the tiles' scales.

======= ==== =============================================== ==================== ================
op      code result per row                                  destination scale    rule on scales
======= ==== =============================================== ==================== ================
ADD     0    X + Y                                           sX                   sX = sY
SUB     1    X - Y                                           sX                   sX = sY
CMP     2    -1, 0 or +1, the sign of the exact X - Y        0                    sX = sY
ALIGN   3    X * 10^K                                        sX + K               sX + K <= 38
MUL     4    X * Y                                           sX + sY              sX + sY <= 38
RESCALE 5    X / 10^K, rounded half up on the magnitude      sX - K               K <= sX
MULR    6    (X * Y) / 10^K, rounded half up                 sX + sY - K          K <= sX + sY, result <= 38
DIV     7    X / Y, truncated toward zero                    sX - sY              sY <= sX
MOD     8    X - Y * trunc(X / Y), which has the sign of X   sX                   sX = sY
LOAD    9    fills tile DST from the ingress stream          K                    K <= 38
STORE   10   sends tile SRC_X on the egress stream           unchanged            none
======= ==== =============================================== ==================== ================

Codes 11 to 15 are illegal.

Results are exact. A result that lies outside -2^127 to 2^127 - 1 sets the
overflow flag, and the row is written as 0. MUL and ALIGN check the full
256-bit product. MULR does not check the product: it rescales all 256 bits
of it and checks only the rounded quotient, so that 10^29 * 10^10 at K = 10
gives 10^29. RESCALE never overflows. CMP never overflows, because it takes
the sign of the 129-bit difference, so CMP of 2^127 - 1 and -1 gives +1.

Rounding works on magnitudes. With ``n = |v|`` (where ``|-2^127|`` is the
unsigned 2^127) and ``d = 10^K``, let ``q = floor(n / d)`` and
``r = n - q * d``. The rounded magnitude is ``q + 1`` when ``2r >= d`` and
``q`` otherwise, and the sign of ``v`` is then restored. Ties therefore go
away from zero, as SQL ROUND does:

============ === ======
value        K   result
============ === ======
15           1   2
-15          1   -2
25           1   3
-25          1   -3
5            1   1
-5           1   -1
14           1   1
-14          1   -1
============ === ======

DIV and MOD by zero set the divide-by-zero flag and write 0. DIV of -2^127
by -1 sets the overflow flag and writes 0. MOD of -2^127 by -1 is 0 and sets
no flag.

Flags are counted per row, and a row that sets no flag is written with its
result. The flags of a command are the OR over all its rows and lanes.

Table T
-------

ALIGN, RESCALE and MULR read the table in tile T. Software loads it once
after a core reset, with the same contents in every lane. For K from 0 to
38, each lane's T holds:

============= =========================================================
entry         contents
============= =========================================================
K             10^K
64 + K        the reciprocal M_K
128 + K       the shift S_K in bits 7:0, all other bits 0
============= =========================================================

``S_0 = 127`` and ``M_0 = 2^127``. For K >= 1, with ``b`` the bit length of
10^K (so that 2^(b-1) < 10^K < 2^b), ``S_K = 127 + b`` and
``M_K = floor(2^S_K / 10^K)``, which lies between 2^127 and 2^128. Then
``floor(n * M_K / 2^S_K)`` is ``floor(n / 10^K)`` or one less, for every
``n < (2^127 + 1) * 10^K``, so that one correction step gives the exact
quotient. For example ``S_1 = 131`` and ``M_1 = 0xCCCC...CCCC`` (128 bits).
The other entries of T are not read. With other contents in the entries that
are read, the results of ALIGN, RESCALE and MULR are not specified.

Commands
--------

A command is one 32-bit write to the CMD register:

======= ====== ===========================================================
bits    field  meaning
======= ====== ===========================================================
3:0     OP     operation code
4       RSVD   reserved, written as 0
6:5     SRC_X  first source tile, or the tile of a STORE
8:7     SRC_Y  second source tile
10:9    DST    destination tile, or the tile of a LOAD
16:11   K      power of ten (ALIGN, RESCALE, MULR) or the scale (LOAD)
28:17   COUNT  rows (arithmetic) or beats (LOAD, STORE)
31:29   --     ignored, written as 0
======= ====== ===========================================================

Fields that an operation does not use are ignored. A command is illegal when
any of these holds:

- OP is 11 to 15, or RSVD is 1;
- COUNT is 0, or above 2,048 for arithmetic, 512 for a STORE or a LOAD of
  A, B or R, or 256 for a LOAD of T;
- DST is T, or equal to SRC_X, for arithmetic;
- SRC_Y equals SRC_X or DST, for ADD, SUB, CMP, MUL, MULR, DIV and MOD;
- SRC_X is T for ALIGN, RESCALE and MULR, or SRC_Y is T for MULR;
- K is above 38 for ALIGN, RESCALE, MULR and LOAD;
- the rule on scales in the operation table fails.

An illegal command waits at the head as a legal one would, for the tiles
that it names and, with OP 0 to 10, for its unit (see Order of execution).
It then completes without running. It sets the ILLEGAL flag, writes nothing
and changes no scale.

For arithmetic over COUNT rows, every lane works on ``ceil(COUNT / 8)``
entries. In the last entry, lane ``l`` takes part only when
``l < COUNT mod 8`` or ``COUNT mod 8 = 0``. A lane that does not take part
steps in lockstep, writes nothing and raises no flag, so rows at and beyond
COUNT keep their contents.

Order of execution
------------------

Commands leave the command FIFO in the order in which they were written. The
command at the head waits until every tile that it names (SRC_X, SRC_Y and
DST, whether used or not), and T for ALIGN, RESCALE and MULR, which read the
table, is free and its unit is free: the ingress for a
LOAD, the egress for a STORE, and the lanes for arithmetic. It then holds
those tiles until it completes, and the next command may start. So:

- Two commands that name a common tile run one after the other, in the order
  written. The later one sees every row that the earlier one wrote.
- Commands that name no common tile and use different units may run at the
  same time, and may complete in either order. Their results are the same as
  if they had run one after the other.
- At most one LOAD, one STORE and one arithmetic command run at a time.

Arithmetic rates
----------------

Every lane takes the same number of cycles for every entry of an operation,
whatever the data. The multiply rates follow the lane's sizing parameter
``MUL_BITS``, the multiplier bits retired per cycle, which can be any even
value from 8 to 24. The lane is hardened with 8. The cycles per entry are:

============= === === === === === === === === ===
``MUL_BITS``  8   10  12  14  16  18  20  22  24
============= === === === === === === === === ===
ADD, SUB, CMP 1   1   1   1   1   1   1   1   1
ALIGN, MUL    20  17  15  14  12  12  11  10  10
RESCALE       41  35  31  29  25  25  23  21  21
MULR          75  63  55  50  43  42  38  35  34
DIV, MOD      77  77  77  77  77  77  77  77  77
============= === === === === === === === === ===

With ``P = ceil(128 / MUL_BITS)`` and ``Q = ceil(256 / MUL_BITS)``, ALIGN and
MUL take ``P + 4``, RESCALE ``2P + 9`` and MULR ``2P + Q + 11``.

An arithmetic command over E entries completes within E times its cycles
per entry plus 17 core cycles of its issue, as OP_CYCLES counts them. ADD
over a full tile (2,048 rows) thus completes within 273 core cycles, which
is at least 7.5 rows per cycle. Back-to-back ADDs over full tiles sustain at
least 7.5 rows per cycle as well. In each lane, ADD, SUB and CMP take at most
6 cycles from the read of a source entry to the write of its result.

Streams
-------

Both streams are AXI4-Stream with 512-bit data, no TKEEP and no TSTRB. A
beat's quarter ``q`` is ``tdata[128q+127:128q]``. A beat is transferred in a
cycle in which TVALID and TREADY are both 1.

Ingress
~~~~~~~

A LOAD of COUNT beats into tile A, B or R writes beat ``2n`` into entry
``n`` of lanes 0 to 3 (quarter ``q`` to lane ``q``) and beat ``2n+1`` into
entry ``n`` of lanes 4 to 7 (quarter ``q`` to lane ``4+q``), so that the rows
arrive in order, four to a beat. A LOAD into T writes beat ``n`` into entry
``n`` of every lane, lane ``l`` taking quarter ``l mod 4``, so software sends
each table entry in all four quarters.

``s_axis_tready`` is 1 only while a LOAD is running or the ingress is
discarding a packet, and it is 0 in the cycle after every beat with
``s_axis_tlast``. The one exception is a discard's ``tlast`` with a LOAD
already running, which takes the next packet at once. The LOAD's packet
begins with the first beat after the LOAD starts, and the LOAD completes on
the beat with ``s_axis_tlast``:

- ``tlast`` on beat COUNT - 1: the normal case.
- ``tlast`` earlier: the LOAD completes with the LOAD_SHORT flag, and the
  entries after the last beat keep their contents.
- no ``tlast`` by beat COUNT - 1: the following beats are accepted and
  dropped up to and including the one with ``tlast``, and the LOAD completes
  with the LOAD_LONG flag. The tile address never wraps.

Egress
~~~~~~

A STORE of COUNT beats from any tile sends beat ``2n`` from entry ``n`` of
lanes 0 to 3 and beat ``2n+1`` from entry ``n`` of lanes 4 to 7, in the same
layout as a LOAD, with ``m_axis_tlast`` on beat COUNT - 1. The STORE
completes when that beat is transferred. ``m_axis_tvalid`` may fall between
beats. Once it is 1, it stays 1 with ``tdata`` and ``tlast`` unchanged until
the beat is transferred, except in a core reset.

AHB-Lite registers
------------------

The registers are 32 bits wide, on ``fabric_clk``. Every transfer with
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` at 1 is taken, with no
wait state. ``ahb_hburst`` and ``ahb_hprot`` are ignored. A transfer whose
``ahb_hsize`` is not 2 (a word) or whose ``ahb_haddr[1:0]`` is not 0 gets an
ERROR response, and so does a write to CMD while STATUS.CMD_READY is 0. An
ERROR response takes two cycles, as AHB-Lite requires, and changes nothing.
Reads of unused addresses return 0 and writes to them, and to read-only
registers, are ignored.

====== ========== ====== ====================================================
offset name       access contents
====== ========== ====== ====================================================
0x000  ID         RO     0x444C_4101
0x004  CTRL       RW     control bits
0x008  STATUS     RO     state
0x00C  CMD        WO     command, pushed into the command FIFO; reads 0
0x010  FLAGS      W1C    sticky flags of completed commands
0x014  DONE_COUNT RO     bits 15:0, commands completed, modulo 2^16
0x018  OP_CYCLES  RO     bits 23:0, core cycles of the last completed command
0x020  --         RO     reserved for per-lane flags, reads 0
====== ========== ====== ====================================================

CTRL:

==== ============== ==============================================================
bit  name           meaning
==== ============== ==============================================================
0    UPSTREAM_RESET 1 when the upstream engine is reset with the core, so that the
                    ingress does not discard a packet after a core reset
1    EGRESS_RELEASE 1 ends an egress hold after a core reset (see Resets)
2    --             reserved for the rounding mode, reads 0
==== ============== ==============================================================

STATUS:

===== =============== =======================================================
bits  name            meaning
===== =============== =======================================================
0     BUSY            commands have been accepted and not completed
1     CMD_READY       a CMD write will be accepted
2     CORE_RESET      the core side is in reset
3     EGRESS_HOLD     the egress holds ``m_axis_tvalid`` at 0 after a reset
4     INGRESS_DROP    the ingress is discarding the rest of an interrupted packet
11:8  OUTSTANDING     commands accepted and not completed (0 to 15)
===== =============== =======================================================

FLAGS, each set by a completed command and cleared by writing 1:

==== =========== ==========================================================
bit  name        set when
==== =========== ==========================================================
0    OVF         a row overflowed
1    DBZ         a row divided by zero
2    ILLEGAL     the command was illegal
3    LOAD_SHORT  a LOAD's packet ended early
4    LOAD_LONG   a LOAD's packet ran past COUNT beats
5    CMD_LOST    a reset dropped accepted commands that had not completed
==== =========== ==========================================================

A flag that is set and cleared in the same cycle stays set. The command FIFO
holds eight commands. CMD_READY is 0 while it is full and while either half
of it is in reset. Software waits for a command by polling BUSY or
DONE_COUNT. OP_CYCLES counts from the cycle in which the command is issued
to the cycle in which its last completion reaches the sequencer, and holds 0
for an illegal command. It saturates at 2^24 - 1.

DONE_COUNT, OP_CYCLES, FLAGS, CMD_READY and STATUS bits 2 to 4 cross from
``core_clk``, so they follow the core late. Each bound below runs from the
event to the first address phase whose read returns the change. The bounds
allow each synchroniser three cycles of its clock, so they hold for any
ratio and phase of the two clocks.

================================================= ============================== ==========================
event                                             change                         within
================================================= ============================== ==========================
a completion reaches the sequencer                DONE_COUNT counts it, and      8 fabric and 6 core cycles
                                                  OP_CYCLES and FLAGS take it
``core_rst_n`` falls or rises                     STATUS.CORE_RESET follows, and 3 fabric and 6 core cycles
                                                  on a fall CMD_READY goes to 0
the core's egress hold or ingress discard changes STATUS.EGRESS_HOLD or          3 fabric cycles
                                                  STATUS.INGRESS_DROP follows
a command issues while the command FIFO is full   CMD_READY goes to 1            3 fabric and 1 core cycles
a fabric reset ends                               CMD_READY goes to 1            6 fabric and 9 core cycles
================================================= ============================== ==========================

The first bound allows for an earlier report that is still crossing. With
none, it is 4 fabric and 3 core cycles. In simulation with core and fabric
periods of 1.0 and 2.5 ns, a read counts a one-row ADD 12 fabric cycles
after the address phase of its CMD write, and CMD_READY is 1 by the seventh
fabric cycle after a fabric reset.

Resets
------

Both resets are active low and synchronous. ``core_rst_n`` may change at any
time and is synchronised inside, and it must stay low for at least four
``core_clk`` cycles. ``fabric_rst_n`` must be released synchronously to
``fabric_clk``, as AMBA requires of HRESETn, and must stay low for at least
two ``fabric_clk`` cycles. After both resets, every control flop, every
register of the AHB map and every output has a defined value. Flops that only
hold data, or the fields of a command or a transfer, have no reset, and each
is written before its value is used. A reset never changes the SRAM contents.
The tables under State after a reset give what each reset alone defines and
list the flops with no reset. No port accepts a transfer while the logic
behind it is in reset.

Core reset alone:

- The running commands end, and their tiles keep whatever was written. All
  tile scales become 0.
- The command FIFO is emptied. Commands that were accepted and had not
  completed are dropped, and completions that had not yet reached the
  registers are lost. FLAGS.CMD_LOST is set if any accepted command is left
  uncounted, including one whose completion was lost. A completion that
  reaches the registers in the same cycle as the reset is counted and still
  sets CMD_LOST.
- While the core side is in reset, ``s_axis_tready`` and ``m_axis_tvalid``
  are 0 and CMD writes get an ERROR response. The other registers keep their
  contents and work as usual. The fabric side learns of the reset through
  the command FIFO's crossing, within the delay given under AHB-Lite
  registers, and a CMD write accepted before then is dropped with
  FLAGS.CMD_LOST. After a four-cycle reset this can still be the write in
  the first fabric cycle after ``core_rst_n`` rises.
- If an ingress packet was open (a beat without ``tlast`` had been accepted
  and its ``tlast`` had not), the ingress afterwards accepts and drops beats
  up to and including the next ``tlast``, with STATUS.INGRESS_DROP at 1,
  unless CTRL.UPSTREAM_RESET is 1. With no packet open, the next packet is
  taken as the next LOAD's.
- If an egress packet was open (a beat without ``tlast`` had been
  transferred), a beat on offer is withdrawn, and with CTRL.EGRESS_RELEASE at
  0 STATUS.EGRESS_HOLD becomes 1. While it is 1, ``m_axis_tvalid`` stays 0,
  and a STORE waits at the head of the command FIFO, unissued. Software
  makes the receiver drop its open packet, then sets EGRESS_RELEASE, which
  clears the hold, and clears EGRESS_RELEASE again.

Fabric reset alone:

- The registers return to their reset values (all 0 but ID), the bus takes a
  transfer in the first cycle after the reset ends, and FLAGS.CMD_LOST is 0.
  STATUS bits 2 to 4 read 0 in the first two fabric cycles after the reset
  and show the core's state from the third.
- The command FIFO is emptied. The command running in the core completes,
  but its completion is not counted and its flags are lost.
- CMD writes get an ERROR response until the core side has seen the reset,
  which STATUS.CMD_READY shows within the delay given under AHB-Lite
  registers. Register reads and the other writes work from the first cycle.
- The streams are not affected.

Both resets together return every flop that has a reset to its reset value,
including the record of open packets, so that after power-up the first packet
is taken as the first LOAD's. At the pins, the two count as together when
they overlap by three core cycles or more, and as alone when the core reset
begins two core cycles or more after the fabric reset ends or ends two core
cycles or more before it begins. Between these, either can happen. The
margins allow for both resets' synchronisers into ``core_clk`` and for the
paths to them, which are bounded by one core period for ``core_rst_n`` and
by the fabric period for ``fabric_rst_n``. They hold while the fabric period
is at most three core periods. Both resets are needed at power-up, because
the synchronisers that carry CTRL and the joint reset into ``core_clk`` have
no reset and take their value from the fabric side.

The command FIFO and the completion crossing are reset as one unit. Each
side holds its half in reset from its own reset until the other side has
confirmed that its half entered reset, so a core reset of four cycles also
empties the fabric half, however the two clocks are aligned.

State after a reset
~~~~~~~~~~~~~~~~~~~

The first table gives the state of the top's logic after each reset. Kept
means that the reset leaves it as it was.

============================================== ============= ============= =========
state                                          core reset    fabric reset  both
============================================== ============= ============= =========
AHB registers, bus response and read data      kept (1)      reset         reset
command FIFO pointers and completion crossing  reset         reset         reset
joint reset handshake, fabric side             handshake (2) reset         reset
joint reset handshake, core side               reset         handshake (2) reset
sequencer control flops and tile scales        reset         flushed (3)   reset
ingress and egress control, ``m_axis_tdata``   reset         kept          reset
open-packet records and egress hold            kept          kept          cleared
spine valid flags, lane status, lane resets    reset         kept          reset
lanes                                          reset (4)     kept          reset (4)
============================================== ============= ============= =========

(1) STATUS.BUSY and OUTSTANDING clear and FLAGS.CMD_LOST may be set, as the
command FIFO is emptied. (2) It runs the joint reset and ends in its idle
state. (3) The waiting command is dropped, and the running commands are no
longer reported when they complete. (4) As the lane partition's rules below
give.

The second table lists the flops with no reset, what writes them and when
their value is used. Each of the first nine is written before its value is
used. The last four follow a reset or the fabric side's flops, so they are
defined once both sides have been reset, as at power-up.

================================================ ================================== ==================================
flops                                            written by                         used
================================================ ================================== ==================================
command FIFO entries                             a CMD write, and HWDATA once as    once the synchronised write
                                                 the core's echo ends a fabric      pointer covers them
                                                 reset's request, while the core
                                                 half is flushed
head word, waiting command fields                the head load and the head take    while their valid flag is 1
operand scales, scale check, unit command fields every cycle, from the waiting      at issue, and with a unit start
                                                 command
running-command records, cycle counters          the issue of their unit            while the unit is busy, and at its
                                                                                    completion
completion words of the sequencer and crossing   every cycle (0 with no             with a nonzero completion count,
                                                 completion), each completion and   or once the report request has
                                                 each report                        crossed
ingress beat register and strobe, LOAD position  the port while s_axis_tready is 1  with the beat's valid flag, while
                                                 and in reset, every cycle, the     the LOAD runs
                                                 LOAD start
egress read fields, STORE position, skid, spare  every cycle, the STORE start, each with a read strobe, while the
                                                 read response, and in reset the    STORE runs, by the skid count
                                                 lanes' read data, which is 0
spine command, write and read fields             every cycle                        with their valid flags
lane port fields (tile, address, data)           every cycle                        with the lane's port valid flags
joint reset requests and pending flags           their own side's reset, through    every cycle
                                                 their next-state logic
core reset synchroniser                          ``core_rst_n``                     every cycle
CTRL and joint reset synchronisers, core side    the fabric side's flops, every     every cycle
                                                 cycle
fabric reset synchroniser, core side             ``fabric_rst_n``, every cycle      every cycle
================================================ ================================== ==================================

We drew both tables up by reading the RTL of ``leery_dla``, ``dla_regs``,
``dla_cdc``, ``dla_seq``, ``dla_ingress``, ``dla_egress``, ``reset_sync`` and
``sync_2ff``, and the port registers of ``dla_lane``. The lanes' own state
was not read for this. The top bench's runs ``reset_core``, ``reset_fabric``,
``reset_short`` and ``reset_stagger`` check what the ports show of it, and the
four-state simulation checks that no control output is unknown after reset.
The ingress and egress tell a fabric reset by the synchronised level of
``fabric_rst_n``, not by the joint reset's request, which outlasts the fabric
reset by the handshake's round trip.

Ports of the top
----------------

============================ === ===== ============ ===================================
port                         dir width clock        function
============================ === ===== ============ ===================================
``core_clk``                 in  1                  datapath clock, 1.0 GHz
``fabric_clk``               in  1                  AHB-Lite clock, 400 MHz, asynchronous
``core_rst_n``               in  1     (async)      core reset, active low
``fabric_rst_n``             in  1     fabric_clk   fabric reset, active low
``s_axis_tdata``             in  512   core_clk     ingress data
``s_axis_tvalid``            in  1     core_clk
``s_axis_tready``            out 1     core_clk
``s_axis_tlast``             in  1     core_clk
``m_axis_tdata``             out 512   core_clk     egress data
``m_axis_tvalid``            out 1     core_clk
``m_axis_tready``            in  1     core_clk
``m_axis_tlast``             out 1     core_clk
``ahb_hsel``                 in  1     fabric_clk
``ahb_haddr``                in  12    fabric_clk
``ahb_htrans``               in  2     fabric_clk
``ahb_hwrite``               in  1     fabric_clk
``ahb_hsize``                in  3     fabric_clk
``ahb_hburst``               in  3     fabric_clk   ignored
``ahb_hprot``                in  4     fabric_clk   ignored
``ahb_hwdata``               in  32    fabric_clk
``ahb_hready``               in  1     fabric_clk
``ahb_hreadyout``            out 1     fabric_clk
``ahb_hresp``                out 1     fabric_clk   1 for ERROR
``ahb_hrdata``               out 32    fabric_clk
``scan_en``                  in  1                  scan shift enable
``scan_mode``                in  1                  test mode, bypasses the core reset synchroniser
``scan_in``                  in  116                scan chain inputs
``scan_out``                 out 116                scan chain outputs
============================ === ===== ============ ===================================

Scan chains 12l to 12l + 11 belong to lane ``l``, and chains 96 to 115 to
the top. In functional use ``scan_en`` and ``scan_mode`` are 0.

Lane partition
--------------

``dla_lane`` is one lane. The top places it eight times (``u_lane0`` to
``u_lane7``) and drives all eight through the same number of spine
registers, so the lanes run in lockstep. Every lane input and output is a
flop inside the lane.

========================= === ===== ==================================================
port                      dir width function
========================= === ===== ==================================================
``core_clk``              in  1     clock
``core_rst_n``            in  1     synchronous reset, active low, from the top's reset pipeline
``cmd_valid``             in  1     one-cycle command strobe
``cmd_op``                in  5     OP, with RSVD in bit 4
``cmd_src_x``             in  2     SRC_X
``cmd_src_y``             in  2     SRC_Y
``cmd_dst``               in  2     DST
``cmd_k``                 in  6     K
``cmd_entries``           in  9     entries to process, 1 to 256
``cmd_last_en``           in  1     this lane writes the last entry
``wr_valid``              in  1     tile write strobe
``wr_tile``               in  2     tile
``wr_addr``               in  8     entry
``wr_data``               in  128   data
``rd_valid``              in  1     tile read strobe
``rd_tile``               in  2     tile
``rd_addr``               in  8     entry
``rd_resp_valid``         out 1     read data valid
``rd_data``               out 128   read data
``st_done``               out 1     one-cycle pulse when a command completes
``st_ovf``                out 1     overflow in this lane, valid with ``st_done``
``st_dbz``                out 1     divide by zero in this lane, valid with ``st_done``
``st_illegal``            out 1     illegal command, valid with ``st_done``
``scan_en``               in  1     scan shift enable
``scan_mode``             in  1     test mode
``scan_in``               in  12    scan chain inputs
``scan_out``              out 12    scan chain outputs
========================= === ===== ==================================================

The lane's rules:

- ``cmd_valid`` is taken when the lane is idle, and ignored while a command
  runs, that is until its ``st_done``. A ``cmd_valid`` in the cycle of
  ``st_done`` is taken. The lane takes the command's fields in the cycle of
  ``cmd_valid``.
- The lane executes arithmetic (OP 0 to 8) on its ``cmd_entries`` entries,
  with the results and flags above. The lane does not check tiles, counts or
  scales, which the top has done. It does check OP: RSVD at 1 or OP above 8
  gives ``st_done`` with ``st_illegal``, and nothing is written. For an
  illegal OP, ``st_done`` comes two cycles after ``cmd_valid``.
- ``st_ovf``, ``st_dbz`` and ``st_illegal`` are 0 when ``st_done`` is 0.
- ``st_done`` comes after the command's last tile write, so a read issued in
  the cycle of ``st_done`` sees every result. For one entry of ADD, SUB or
  CMP it comes at most 8 cycles after ``cmd_valid``: one cycle for the
  command register, at most six from the tile read to the result write, and
  one for the register of ``st_done``.
- A tile write takes ``wr_data`` into entry ``wr_addr`` of tile ``wr_tile``.
  A read written in the next cycle or later sees it.
- ``rd_resp_valid`` and ``rd_data`` follow ``rd_valid`` by exactly three
  cycles.
- The top gives the write port, the read port and the running command
  different tiles. Where two of them meet on one tile in one cycle, the write
  port wins, then the read port, and the loser's access is lost (a lost read
  returns unspecified data with ``rd_resp_valid`` at 1).
- After ``core_rst_n`` is 0 for one cycle, the lane is idle with all outputs
  at 0.

Revision 1: round-half-even
---------------------------

Revision 1 is the base design with a second rounding mode. RESCALE and MULR
can round half to even as well as half up, and everything in the sections
above holds except what this section changes. The mode belongs to each
command. When the register block accepts a CMD write, it puts CTRL.ROUND_EVEN
into the command's RSVD bit, so the mode travels through the command FIFO
with its command, and a later CTRL write cannot reach a command that has
already been written.

With ``n``, ``d``, ``q`` and ``r`` as in Operations, round-half-even gives the
magnitude ``q + 1`` when ``2r > d``, or when ``2r = d`` and ``q`` is odd, and
``q`` otherwise. The sign is then restored as before. The two modes differ
only on a tie, which goes to the even neighbour:

============ === ======== =========
value        K   half up  half even
============ === ======== =========
15           1   2        2
25           1   3        2
-25          1   -3       -2
5            1   1        0
-5           1   -1       0
35           1   4        4
26           1   3        3
-14          1   -1       -1
============ === ======== =========

MULR checks the rounded quotient in both modes, so a row can overflow when
rounded half up and fit when rounded half even. For example, X =
-298247945637486085 and Y = 5704689200685129054721 at K = 1 give the exact
quotient -2^127 - 0.5. Half up this is -2^127 - 1, which sets the overflow
flag and writes 0, while half even it is -2^127, which is written. RESCALE
never overflows in either mode.

RSVD and CMD bit 4
~~~~~~~~~~~~~~~~~~

In revision 1 RSVD is the rounding mode, 0 for half up and 1 for half even.
RESCALE and MULR round with it. ADD, SUB, CMP, ALIGN, MUL, DIV, MOD, LOAD and
STORE ignore it, and their results and flags are the same with either value.
No command is illegal because of RSVD, so the first rule in the list of
illegal commands becomes "OP is 11 to 15".

Software no longer writes RSVD itself. A CMD write ignores bit 4 of its data,
as it ignores bits 31:29, and the command takes CTRL.ROUND_EVEN in its place:

========= ===================================================================
revision  CMD write with bit 4 at 1
========= ===================================================================
base      the command is illegal, whatever its OP. It completes as an illegal
          command, with FLAGS.ILLEGAL, writes nothing and changes no scale.
1 and 2   bit 4 has no effect. The command rounds as CTRL.ROUND_EVEN says at
          the time of the write.
========= ===================================================================

Mode of a command
~~~~~~~~~~~~~~~~~

A command takes the value that CTRL.ROUND_EVEN holds in the data phase of
its CMD write. A CTRL write therefore sets the mode of every CMD write that
follows it on the bus, including one in the very next transfer, and of no
command written before it, whether that command still waits in the command
FIFO or is running. Software can change the mode between two CMD writes
without waiting for BUSY to fall. For example, with ROUND_EVEN at 0, the
writes CMD (RESCALE into A), CTRL (ROUND_EVEN at 1), CMD (RESCALE into B)
round A half up and B half even, even if both commands are still in the
FIFO when CTRL changes. A CMD write that gets an ERROR response pushes
nothing and takes no mode.

A fabric reset returns ROUND_EVEN to 0 (half up). A core reset leaves it
unchanged. ROUND_EVEN reaches core_clk only inside the FIFO word, which
already crosses as a word qualified by the synchronised write pointer, so
revision 1 adds no clock-domain crossing.

Registers
~~~~~~~~~

CTRL gains bit 2. The other registers do not change.

==== ============== ==============================================================
bit  name           meaning
==== ============== ==============================================================
0    UPSTREAM_RESET as in the base revision
1    EGRESS_RELEASE as in the base revision
2    ROUND_EVEN     1 selects round-half-even for the commands written from then
                    on, 0 selects half up. Reset value 0.
==== ============== ==============================================================

Bits 31:3 of CTRL read 0 and writes to them are ignored.

Lane rules
~~~~~~~~~~

Bit 4 of ``cmd_op`` is the rounding mode of RESCALE and MULR, 1 for half
even, and the lane ignores it for every other operation. The lane reports
``st_illegal`` only for OP above 8. The timing of every operation is the same
as in the base revision, in both modes.

Revision 2: sticky lane flags
-----------------------------

Revision 2 is revision 1 with a record of which lanes overflowed or divided
by zero. The register LANE_FLAGS at 0x020, which reads 0 in the earlier
revisions, holds one sticky overflow flag and one sticky divide-by-zero flag
for each lane. Every arithmetic command sets the flags of the lanes that
reported overflow or divide by zero at its completion, and software clears a
flag by writing 1 to it, as with FLAGS. Because row ``r`` lives in lane ``r
mod 8``, LANE_FLAGS narrows down the rows that software needs to inspect.

====== ========== ====== ====================================================
offset name       access contents
====== ========== ====== ====================================================
0x020  LANE_FLAGS W1C    per-lane sticky flags of completed commands
====== ========== ====== ====================================================

LANE_FLAGS:

===== ======== =================================================
bits  name     set when
===== ======== =================================================
7:0   LANE_OVF bit ``l``: a row of lane ``l`` overflowed
15:8  LANE_DBZ bit ``8 + l``: a row of lane ``l`` divided by zero
31:16 --       read 0, writes ignored
===== ======== =================================================

For example, ADD over all 2,048 rows in which only row 13 overflows sets
FLAGS.OVF and LANE_FLAGS bit 5. DIV over 24 rows with zero divisors in rows
8 and 17 sets FLAGS.DBZ and LANE_FLAGS bits 8 and 9.

Setting and clearing
~~~~~~~~~~~~~~~~~~~~

A lane's flags are set from the ``st_ovf`` and ``st_dbz`` that the lane gives
with its ``st_done``, for every arithmetic command that is counted in
DONE_COUNT. Illegal commands, LOAD and STORE set none. For each counted
command, FLAGS.OVF is set exactly when the command sets a LANE_OVF bit, and
FLAGS.DBZ exactly when it sets a LANE_DBZ bit.

The flags of a command reach LANE_FLAGS no later than its count reaches
DONE_COUNT, and within 7 fabric and 5 core cycles of its completion reaching
the sequencer, counted as under AHB-Lite registers. Once software sees
DONE_COUNT count a command, a read of LANE_FLAGS therefore shows that
command's flags. They can show a little earlier than in FLAGS and
DONE_COUNT, by one report at most.

Writing 1 to a bit clears it, and writing 0 leaves it alone. A flag that is
set and cleared in the same ``fabric_clk`` cycle (a report arriving in the
data phase of the LANE_FLAGS write) stays set, as in FLAGS.

Effect of the resets
~~~~~~~~~~~~~~~~~~~~

A fabric reset alone returns LANE_FLAGS to 0. The flags of the command
running in the core are lost with its count, and so are those of
completions that had not reached the registers.

A core reset alone leaves LANE_FLAGS with its contents, and the register
works as usual during the reset. The flags of the running commands and of
completions that had not reached the registers are lost.

Both resets together leave LANE_FLAGS at 0.

The crossing's pending word of lane flags is cleared after either reset. Its
held word has no reset, like the other completion words of the crossing, and
is written with each report before the fabric side reads it.

Crossing
~~~~~~~~

The lane status reaches the top on ``core_clk``, in the spine's status
registers, and LANE_FLAGS is on ``fabric_clk``. The lane flags travel with
the completion report and use its toggle handshake, so revision 2 adds no
synchroniser. On the core side, the crossing ORs each lane's flags into a
pending word, as it does with the command flags, and copies that word into a
held word when it sends a report. The held word then stays unchanged until
the report's acknowledge returns. On the fabric side, LANE_FLAGS takes the
held word only in the cycle in which the synchronised request shows a new
report, one cycle before DONE_COUNT and FLAGS take the same report.

The pending word is cleared with the core half of the FIFO. A command that a
flush leaves uncounted still completes in the lanes, and its flags are
dropped on the core side so that they never reach LANE_FLAGS.

The one new crossing:

================== ===============================
from (core_clk)    ``u_cdc.held_lane_flags``
to (fabric_clk)    ``u_regs.lane_flags``
scheme             qualified
qualifier          ``u_cdc.u_sync_report_req``
================== ===============================

The held word changes only on the core edge that toggles the report request,
and stays unchanged until the acknowledge returns. The fabric side loads it
only after the toggle has passed ``u_sync_report_req``, so every bit has
settled when it is loaded.
