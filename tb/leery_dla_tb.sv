// Self-checking top-level testbench of leery_dla, running the programs in tests/cases/vectors/top_*.hex
`timescale 1ns/1ps

module leery_dla_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CMD = 12'h00C;
  localparam logic [11:0] ADDR_FLAGS = 12'h010;
  localparam logic [11:0] ADDR_DONE = 12'h014;
  localparam logic [11:0] ADDR_CYCLES = 12'h018;
  localparam logic [11:0] ADDR_LANE_FLAGS = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h444C_4101;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_CMD_READY = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam int STATUS_EGRESS_HOLD = 3;
  localparam int STATUS_INGRESS_DROP = 4;
  localparam logic [31:0] STATUS_FIELDS = 32'h0000_0F1F;

  localparam logic [5:0] FLAG_ILLEGAL = 6'h04;
  localparam logic [5:0] FLAG_CMD_LOST = 6'h20;
  localparam logic [31:0] CTRL_UPSTREAM_RESET = 32'h1;
  localparam logic [31:0] CTRL_EGRESS_RELEASE = 32'h2;

  // OP 15 is illegal whatever the other fields hold
  localparam logic [31:0] ILLEGAL_CMD = 32'h0002_000F;

  // Program words, written by tb/gen_vectors.py
  localparam logic [7:0] P_END = 8'h00;
  localparam logic [7:0] P_CMD = 8'h01;
  localparam logic [7:0] P_SEND = 8'h02;
  localparam logic [7:0] P_EXPECT = 8'h03;
  localparam logic [7:0] P_WAIT = 8'h04;
  localparam logic [7:0] P_CYCLES = 8'h05;
  localparam logic [7:0] P_RATE = 8'h06;
  localparam logic [7:0] P_FIGURE = 8'h07;
  localparam logic [7:0] P_HOOK = 8'h08;
  localparam logic [7:0] P_HEADER = 8'h7E;
  localparam logic [511:0] DATA_MAGIC = {16{32'h7E7E_0001}};
  localparam int PROG_DEPTH = 32768;
  localparam int DATA_DEPTH = 16384;
  localparam int unsigned NO_LAST = 32'hFFFF_FFFF;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTY = 2;
  localparam int READY_LOW = 3;

  localparam int AHB_DEPTH = 16;

  // Inputs change this long after the clock edge. Verilator lets a flop in the design see a bench
  // assignment made at the edge itself, so no input is driven there.
  localparam real DRIVE_DELAY = 0.1;

  // Clocks, resets and ports
  real core_period_ns = 1.0;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  logic [511:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [511:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic other_ready = 1'b1;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_hready = ahb_hreadyout & other_ready;

  wire [115:0] scan_out;

  leery_dla dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(116'b0),
    .scan_out(scan_out)
  );

  // The fabric clock starts 0.3 ns late so that no fabric edge meets a core edge
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.3;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  // Bench state
  string test_name = "";
  int unsigned seed = 0;
  bit checks_on = 1'b0;
  bit trace = 1'b0;
  logic [31:0] prog [0:PROG_DEPTH-1];
  logic [511:0] beats [0:DATA_DEPTH-1];
  int unsigned cycle_slots [0:63];
  logic [15:0] done_offset = '0;
  logic [5:0] flags_extra = '0;
  int slow_ops = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL at %0t: %s", $realtime, message);
    $finish;
  endfunction

  // Ingress driver
  typedef struct packed {
    int unsigned index;
    int unsigned count;
    int unsigned last_at;
  } segment_t;

  segment_t ingress_queue [$];
  int unsigned ingress_position = 0;
  int unsigned ingress_taken = 0;
  int unsigned ingress_gap_percent = 0;
  bit ingress_flush = 1'b0;

  always @(posedge core_clk) begin : ingress_driver
    logic next_valid;
    logic next_last;
    logic [511:0] next_data;
    next_valid = 1'b0;
    next_last = 1'b0;
    next_data = s_axis_tdata;
    if (s_axis_tvalid && s_axis_tready) begin
      ingress_taken = ingress_taken + 1;
      ingress_position = ingress_position + 1;
      if (ingress_queue.size() != 0 && ingress_position >= ingress_queue[0].count) begin
        void'(ingress_queue.pop_front());
        ingress_position = 0;
      end
    end

    if (ingress_flush) begin
      ingress_queue.delete();
      ingress_position = 0;
      ingress_flush = 1'b0;
    end else if (s_axis_tvalid && !s_axis_tready) begin
      next_valid = 1'b1;
      next_last = s_axis_tlast;
    end else if (ingress_queue.size() != 0 && $urandom_range(99) >= ingress_gap_percent) begin
      next_valid = 1'b1;
      next_data = beats[ingress_queue[0].index + ingress_position];
      next_last = (ingress_position == ingress_queue[0].last_at);
    end

    #(DRIVE_DELAY);
    s_axis_tvalid = next_valid;
    s_axis_tlast = next_last;
    s_axis_tdata = next_data;
  end

  // Egress collector and AXI checks
  segment_t egress_queue [$];
  int unsigned egress_position = 0;
  int unsigned egress_taken = 0;
  int egress_ready_mode = READY_ALWAYS;
  bit egress_hold_expected = 1'b0;
  bit egress_stalled = 1'b0;
  logic [511:0] egress_held_data = '0;
  logic egress_held_last = 1'b0;
  bit ready_low_phase = 1'b0;
  int ready_run = 0;

  function automatic void check_egress_beat();
    segment_t head;
    logic [511:0] expected;
    int unsigned row;
    if (egress_queue.size() == 0) begin
      fail("egress beat with no STORE expecting it");
      return;
    end
    head = egress_queue[0];
    expected = beats[head.index + egress_position];
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (m_axis_tdata[128*quarter +: 128] != expected[128*quarter +: 128]) begin
        row = 8 * (egress_position / 2) + 4 * (egress_position % 2) + quarter;
        fail($sformatf("egress beat %0d quarter %0d (row %0d): got %h, expected %h", egress_position, quarter,
                       row, m_axis_tdata[128*quarter +: 128], expected[128*quarter +: 128]));
      end
    end
    if (m_axis_tlast != (egress_position == head.count - 1))
      fail($sformatf("m_axis_tlast %0b on beat %0d of a %0d-beat STORE", m_axis_tlast, egress_position, head.count));
    egress_taken = egress_taken + 1;
    egress_position = egress_position + 1;
    if (egress_position == head.count) begin
      void'(egress_queue.pop_front());
      egress_position = 0;
    end
  endfunction

  function automatic logic next_ready();
    case (egress_ready_mode)
      READY_RANDOM: return 1'($urandom_range(1));
      READY_BURSTY: begin
        if (ready_run <= 0) begin
          ready_low_phase = !ready_low_phase;
          ready_run = ready_low_phase ? $urandom_range(300, 20) : $urandom_range(48, 1);
        end
        ready_run = ready_run - 1;
        return !ready_low_phase;
      end
      READY_LOW: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge core_clk) begin : egress_collector
    logic ready;
    if (checks_on) begin
      if (egress_stalled && core_rst_n) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before its beat was taken");
        else if (m_axis_tdata != egress_held_data || m_axis_tlast != egress_held_last)
          fail("m_axis_tdata or m_axis_tlast changed while the beat waited");
      end
      if (egress_hold_expected && m_axis_tvalid)
        fail("m_axis_tvalid is 1 during an egress hold");
      if (m_axis_tvalid && m_axis_tready)
        check_egress_beat();
      egress_stalled = m_axis_tvalid && !m_axis_tready && core_rst_n;
      egress_held_data = m_axis_tdata;
      egress_held_last = m_axis_tlast;
    end
    ready = next_ready();
    #(DRIVE_DELAY);
    m_axis_tready = ready;
  end

  // Ports closed during a core reset; eight cycles leave room for the reset synchroniser and pipeline
  int unsigned core_reset_cycles = 0;

  always @(posedge core_clk) begin : reset_monitor
    if (core_rst_n) begin
      core_reset_cycles = 0;
    end else begin
      core_reset_cycles = core_reset_cycles + 1;
    end
    if (checks_on && core_reset_cycles >= 8) begin
      if (s_axis_tready) fail("s_axis_tready is 1 during a core reset");
      if (m_axis_tvalid) fail("m_axis_tvalid is 1 during a core reset");
    end
  end

  // Ingress closed after tlast
  // s_axis_tready is 0 in the cycle after a tlast transfer, so that the next packet waits on the bus
  // for its LOAD. The tlast that ends a discard may leave it at 1 when a LOAD was written during the
  // discard, because that LOAD may already be running.
  localparam logic [3:0] OP_LOAD = 4'd9;

  bit discard_open = 1'b0;
  bit discard_load = 1'b0;
  bit tlast_taken = 1'b0;
  bit tlast_discard = 1'b0;
  bit ready_kept = 1'b0;

  always @(posedge core_clk) begin : tlast_monitor
    if (checks_on && tlast_taken && s_axis_tready && !ready_kept)
      fail(tlast_discard ? "s_axis_tready is 1 in the cycle after the tlast that ends a discard, with no LOAD written"
                         : "s_axis_tready is 1 in the cycle after a tlast transfer");
    tlast_taken = s_axis_tvalid && s_axis_tready && s_axis_tlast;
    tlast_discard = tlast_taken && discard_open;
    ready_kept = tlast_discard && discard_load;
    if (tlast_discard) begin
      discard_open = 1'b0;
      discard_load = 1'b0;
    end
  end

  // The rest of a packet that a core reset cut, which the ingress drops
  function automatic void offer_discarded(input segment_t rest);
    ingress_queue.push_back(rest);
    discard_open = 1'b1;
    discard_load = 1'b0;
  endfunction

  // AHB-Lite manager
  logic xfer_write [AHB_DEPTH];
  logic [11:0] xfer_addr [AHB_DEPTH];
  logic [31:0] xfer_wdata [AHB_DEPTH];
  logic [2:0] xfer_size [AHB_DEPTH];
  logic xfer_sel [AHB_DEPTH];
  logic [1:0] xfer_trans [AHB_DEPTH];
  logic [31:0] xfer_rdata [AHB_DEPTH];
  logic xfer_error [AHB_DEPTH];
  int xfer_count = 0;

  function automatic void ahb_clear();
    xfer_count = 0;
  endfunction

  function automatic void ahb_add(input logic write, input logic [11:0] addr, input logic [31:0] wdata = '0,
                                  input logic [2:0] size = 3'd2, input logic sel = 1'b1,
                                  input logic [1:0] trans = 2'b10);
    xfer_write[xfer_count] = write;
    xfer_addr[xfer_count] = addr;
    xfer_wdata[xfer_count] = wdata;
    xfer_size[xfer_count] = size;
    xfer_sel[xfer_count] = sel;
    xfer_trans[xfer_count] = trans;
    xfer_rdata[xfer_count] = '0;
    xfer_error[xfer_count] = 1'b0;
    xfer_count = xfer_count + 1;
  endfunction

  // HBURST and HPROT carry random values, which the design must ignore
  function automatic void ahb_drive_address(input int index);
    ahb_hsel = xfer_sel[index];
    ahb_htrans = xfer_trans[index];
    ahb_haddr = xfer_addr[index];
    ahb_hwrite = xfer_write[index];
    ahb_hsize = xfer_size[index];
    ahb_hburst = 3'($urandom_range(7));
    ahb_hprot = 4'($urandom_range(15));
  endfunction

  // An idle cycle shows random control values with HTRANS at IDLE
  function automatic void ahb_drive_idle();
    ahb_hsel = 1'($urandom_range(1));
    ahb_htrans = 2'b00;
    ahb_haddr = 12'($urandom_range(31) * 4);
    ahb_hwrite = 1'($urandom_range(1));
    ahb_hsize = 3'd2;
  endfunction

  // Runs the listed transfers back to back. With aligned set the first address phase is driven at once,
  // otherwise after the next fabric_clk edge.
  task automatic ahb_run(input bit aligned = 1'b0);
    int address_index;
    int data_index;
    bit error_first;
    if (!aligned) @(posedge fabric_clk);
    address_index = 0;
    data_index = -1;
    error_first = 1'b0;
    #(DRIVE_DELAY);
    ahb_drive_address(0);
    forever begin
      @(posedge fabric_clk);
      if (!ahb_hreadyout) begin
        if (data_index < 0)
          fail("ahb_hreadyout is 0 with no transfer in its data phase");
        else if (!ahb_hresp)
          fail($sformatf("wait state on the transfer to 0x%03h", xfer_addr[data_index]));
        else if (error_first)
          fail("ERROR response longer than two cycles");
        error_first = 1'b1;
      end else begin
        if (data_index >= 0) begin
          if (ahb_hresp && !error_first)
            fail($sformatf("one-cycle ERROR response to the transfer to 0x%03h", xfer_addr[data_index]));
          xfer_error[data_index] = ahb_hresp;
          xfer_rdata[data_index] = ahb_hrdata;
        end else if (ahb_hresp) begin
          fail("ahb_hresp is 1 with no transfer in its data phase");
        end
        error_first = 1'b0;
        if (address_index == xfer_count) break;
        data_index = address_index;
        address_index = address_index + 1;
        #(DRIVE_DELAY);
        ahb_hwdata = xfer_write[data_index] ? xfer_wdata[data_index] : $urandom;
        if (address_index < xfer_count)
          ahb_drive_address(address_index);
        else
          ahb_drive_idle();
      end
    end
  endtask

  task automatic ahb_single(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output logic error,
                            input bit aligned = 1'b0);
    ahb_clear();
    ahb_add(write, addr, wdata, size);
    ahb_run(aligned);
    rdata = xfer_rdata[0];
    error = xfer_error[0];
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    ahb_single(1'b0, addr, '0, 3'd2, data, error);
    if (error) fail($sformatf("ERROR response to a read of 0x%03h", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb_single(1'b1, addr, data, 3'd2, unused, error);
    if (error) fail($sformatf("ERROR response to a write of 0x%03h", addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != value)
      fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h under mask 0x%08h", what, data, addr, value, mask));
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input real limit_ns,
                             input string what);
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + limit_ns;
    reg_read(ADDR_STATUS, status);
    while ((status & mask) != value) begin
      if ($realtime > deadline) begin
        fail($sformatf("%s: STATUS is 0x%08h", what, status));
        return;
      end
      reg_read(ADDR_STATUS, status);
    end
  endtask

  task automatic poll_done(input logic [15:0] target, input real limit_ns, input string what);
    logic [31:0] value;
    realtime deadline;
    deadline = $realtime + limit_ns;
    reg_read(ADDR_DONE, value);
    while (value[15:0] != target) begin
      if ($realtime > deadline) begin
        fail($sformatf("%s: DONE_COUNT is %0d, expected %0d", what, value[15:0], target));
        return;
      end
      reg_read(ADDR_DONE, value);
    end
  endtask

  // Commands and completion
  task automatic push_command(input logic [31:0] word);
    logic [31:0] unused;
    logic error;
    poll_status(32'h2, 32'h2, 200000.0, $sformatf("CMD_READY for command 0x%08h", word));
    ahb_single(1'b1, ADDR_CMD, word, 3'd2, unused, error);
    if (error) fail($sformatf("ERROR response to command 0x%08h with CMD_READY at 1", word));
    if (discard_open && word[3:0] == OP_LOAD) discard_load = 1'b1;
  endtask

  // W1C: writing 0 to a set flag keeps it, writing 1 to a clear flag does nothing
  task automatic check_flags(input logic [5:0] expected);
    logic [31:0] value;
    reg_read(ADDR_FLAGS, value);
    if (value[5:0] != expected)
      fail($sformatf("FLAGS 0x%02h, expected 0x%02h", value[5:0], expected));
    if (expected != 0) begin
      reg_write(ADDR_FLAGS, {26'h3FF_FFFF, ~expected});
      reg_expect(ADDR_FLAGS, 32'h3F, {26'b0, expected}, "FLAGS after writing 0 to the set flags");
      reg_write(ADDR_FLAGS, {26'b0, expected});
      reg_expect(ADDR_FLAGS, 32'h3F, 32'h0, "FLAGS after clearing them");
    end
  endtask

  task automatic wait_done(input int unsigned budget, input logic [15:0] done_expected,
                           input logic [5:0] flags_expected);
    realtime deadline;
    deadline = $realtime + budget * core_period_ns;
    poll_done(done_expected + done_offset, budget * core_period_ns, "waiting for completion");
    poll_status(32'h0F01, 32'h0, 500.0, "BUSY and OUTSTANDING after the last completion");
    while (ingress_queue.size() != 0 || egress_queue.size() != 0) begin
      if ($realtime > deadline) begin
        fail($sformatf("streams not drained after completion: %0d ingress and %0d egress segments left",
                       ingress_queue.size(), egress_queue.size()));
        return;
      end
      @(posedge core_clk);
    end
    check_flags(flags_expected | flags_extra);
    flags_extra = '0;
  endtask

  task automatic check_cycles(input int slot, input int unsigned low, input int unsigned high);
    logic [31:0] value;
    reg_read(ADDR_CYCLES, value);
    if (value[23:0] < low || value[23:0] > high)
      fail($sformatf("OP_CYCLES %0d, expected %0d to %0d", value[23:0], low, high));
    cycle_slots[slot] = value[23:0];
  endtask

  task automatic check_rate(input int slot_short, input int slot_long, input int unsigned entries,
                            input int unsigned limit, input int unsigned op);
    int unsigned extra;
    extra = cycle_slots[slot_long] - cycle_slots[slot_short];
    $display("OP %0d: %0d cycles for %0d more entries (%.2f per entry, at most %0d)", op, extra, entries,
             real'(extra) / entries, limit);
    if (cycle_slots[slot_long] < cycle_slots[slot_short] || extra > entries * limit) begin
      $display("OP %0d takes more than %0d cycles per entry", op, limit);
      slow_ops = slow_ops + 1;
    end
  endtask

  task automatic print_figure(input int slot, input int figure);
    case (figure)
      1: $display("FIGURE add_rows_per_cycle %.2f", 2048.0 / real'(cycle_slots[slot]));
      2: $display("FIGURE mulr_cycles_per_row %.2f", real'(cycle_slots[slot]));
      3: $display("FIGURE div_cycles_per_row %.2f", real'(cycle_slots[slot]));
      default: fail($sformatf("unknown figure %0d", figure));
    endcase
  endtask

  // Resets
  task automatic fabric_reset(input int cycles);
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b0;
    repeat (cycles) @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b1;
  endtask

  // Starts a core reset 0.3 ns after a core edge, so that its length in edges is exact
  task automatic core_reset_start();
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
  endtask

  task automatic wait_streams(input bit ingress_empty, input int unsigned egress_beats, input real limit_ns,
                              input string what);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while ((ingress_empty && ingress_queue.size() != 0)
           || (egress_beats != 0 && (egress_queue.size() == 0 || egress_position < egress_beats))) begin
      if ($realtime > deadline) begin
        fail($sformatf("%s: %0d ingress segments left, %0d egress segments with %0d beats of the first taken",
                       what, ingress_queue.size(), egress_queue.size(), egress_position));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  // Hooks: register map
  task automatic hook_registers();
    logic [11:0] unused_addresses [6] = '{12'h01C, 12'h020, 12'h024, 12'h040, 12'h800, 12'hFFC};

    // reset values
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(ADDR_CTRL, 32'h7, 32'h0, "CTRL after reset");
    reg_expect(ADDR_STATUS, STATUS_FIELDS, 32'h2, "STATUS when idle");
    reg_expect(ADDR_CMD, 32'hFFFF_FFFF, 32'h0, "CMD read");
    reg_expect(ADDR_FLAGS, 32'h3F, 32'h0, "FLAGS after reset");
    reg_expect(ADDR_DONE, 32'hFFFF, 32'h0, "DONE_COUNT after reset");
    reg_expect(ADDR_CYCLES, 32'hFF_FFFF, 32'h0, "OP_CYCLES after reset");
    reg_expect(ADDR_LANE_FLAGS, 32'hFFFF_FFFF, 32'h0, "reserved lane flags");

    // CTRL
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'h7, 32'h3, "CTRL after writing all ones");
    reg_write(ADDR_CTRL, CTRL_UPSTREAM_RESET);
    reg_expect(ADDR_CTRL, 32'h7, CTRL_UPSTREAM_RESET, "CTRL.UPSTREAM_RESET alone");
    reg_write(ADDR_CTRL, CTRL_EGRESS_RELEASE);
    reg_expect(ADDR_CTRL, 32'h7, CTRL_EGRESS_RELEASE, "CTRL.EGRESS_RELEASE alone");
    reg_write(ADDR_CTRL, 32'h0);

    // unused addresses and read-only registers
    foreach (unused_addresses[i]) begin
      reg_write(unused_addresses[i], 32'hFFFF_FFFF);
      reg_expect(unused_addresses[i], 32'hFFFF_FFFF, 32'h0, "unused address");
    end
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_DONE, 32'hFFFF_FFFF);
    reg_write(ADDR_CYCLES, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_expect(ADDR_STATUS, STATUS_FIELDS, 32'h2, "STATUS after a write");
    reg_expect(ADDR_DONE, 32'hFFFF, 32'h0, "DONE_COUNT after a write");
    reg_expect(ADDR_CYCLES, 32'hFF_FFFF, 32'h0, "OP_CYCLES after a write");
    reg_expect(ADDR_CTRL, 32'h7, 32'h0, "CTRL after writes elsewhere");

    // ERROR responses change nothing
    ahb_clear();
    ahb_add(1'b0, ADDR_ID, '0, 3'd0);
    ahb_add(1'b1, ADDR_CTRL, 32'h1, 3'd0);
    ahb_add(1'b1, ADDR_CTRL, 32'h1, 3'd1);
    ahb_add(1'b0, ADDR_CTRL, '0, 3'd3);
    ahb_add(1'b1, ADDR_CTRL, 32'h1, 3'd4);
    ahb_add(1'b1, 12'h005, 32'h1);
    ahb_add(1'b1, 12'h006, 32'h1);
    ahb_add(1'b0, 12'h001);
    ahb_add(1'b0, 12'h00B);
    ahb_add(1'b1, ADDR_CMD, ILLEGAL_CMD, 3'd0);
    ahb_add(1'b1, ADDR_CMD, ILLEGAL_CMD, 3'd1);
    ahb_add(1'b1, 12'h00E, ILLEGAL_CMD);
    ahb_add(1'b1, ADDR_FLAGS + 12'h1, 32'h3F);
    ahb_run();
    for (int i = 0; i < xfer_count; i++)
      if (!xfer_error[i]) fail($sformatf("no ERROR response to bad transfer %0d (address 0x%03h)", i, xfer_addr[i]));
    repeat (60) @(posedge core_clk);
    reg_expect(ADDR_CTRL, 32'h7, 32'h0, "CTRL after refused writes");
    reg_expect(ADDR_STATUS, STATUS_FIELDS, 32'h2, "STATUS after refused CMD writes");
    reg_expect(ADDR_DONE, 32'hFFFF, 32'h0, "DONE_COUNT after refused CMD writes");
    reg_expect(ADDR_FLAGS, 32'h3F, 32'h0, "FLAGS after refused CMD writes");

    // pipelined transfers, an ERROR among them
    ahb_clear();
    ahb_add(1'b1, ADDR_CTRL, CTRL_UPSTREAM_RESET);
    ahb_add(1'b0, ADDR_CTRL);
    ahb_add(1'b0, 12'h002);
    ahb_add(1'b0, ADDR_ID);
    ahb_add(1'b1, ADDR_CTRL, 32'h0, 3'd0);
    ahb_add(1'b0, ADDR_CTRL);
    ahb_add(1'b1, ADDR_CTRL, 32'h0);
    ahb_add(1'b0, ADDR_CTRL);
    ahb_run();
    if (xfer_error[0] || xfer_error[1] || xfer_rdata[1][2:0] != 3'b001) fail("read of CTRL right after its write");
    if (!xfer_error[2]) fail("no ERROR response to an unaligned read among pipelined transfers");
    if (xfer_error[3] || xfer_rdata[3] != ID_VALUE) fail("read of ID right after an ERROR response");
    if (!xfer_error[4]) fail("no ERROR response to a byte write among pipelined transfers");
    if (xfer_error[5] || xfer_rdata[5][2:0] != 3'b001) fail("CTRL changed by a refused write");
    if (xfer_error[7] || xfer_rdata[7][2:0] != 3'b000) fail("CTRL after a pipelined write of 0");

    // transfers that are not taken
    ahb_clear();
    ahb_add(1'b1, ADDR_CTRL, 32'h1, 3'd2, 1'b0);
    ahb_add(1'b1, ADDR_CTRL, 32'h2, 3'd2, 1'b1, 2'b01);
    ahb_add(1'b1, ADDR_CTRL, 32'h3, 3'd2, 1'b1, 2'b00);
    ahb_add(1'b1, ADDR_CMD, ILLEGAL_CMD, 3'd2, 1'b0);
    ahb_add(1'b1, 12'h005, 32'h1, 3'd2, 1'b1, 2'b00);
    ahb_add(1'b0, ADDR_CTRL);
    ahb_run();
    for (int i = 0; i < 5; i++)
      if (xfer_error[i]) fail($sformatf("ERROR response to transfer %0d, which is not taken", i));
    if (xfer_error[5] || xfer_rdata[5][2:0] != 3'b000) fail("CTRL written by a transfer that is not taken");
    repeat (60) @(posedge core_clk);
    reg_expect(ADDR_DONE, 32'hFFFF, 32'h0, "DONE_COUNT after a CMD write that is not taken");
  endtask

  task automatic hook_hready_low(input logic [31:0] command);
    poll_status(32'h2, 32'h2, 2000.0, "CMD_READY before the held transfer");
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    other_ready = 1'b0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = ADDR_CMD;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    repeat (3) @(posedge fabric_clk);
    #(DRIVE_DELAY);
    other_ready = 1'b1;
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    ahb_hwdata = command;
    ahb_drive_idle();
    @(posedge fabric_clk);
    if (!ahb_hreadyout || ahb_hresp) fail("response to the CMD write held by ahb_hready");
  endtask

  // Nine CMD writes back to back behind a LOAD that waits for its packet: the ninth finds the FIFO full
  task automatic hook_fifo_full(input logic [31:0] command);
    logic [31:0] value;
    logic error;
    reg_expect(ADDR_STATUS, 32'h0F03, 32'h0103, "STATUS with a LOAD running and the FIFO empty");
    ahb_clear();
    for (int i = 0; i < 8; i++) ahb_add(1'b1, ADDR_CMD, command);
    ahb_add(1'b1, ADDR_CMD, command ^ 32'h1);
    ahb_run();
    for (int i = 0; i < 8; i++)
      if (xfer_error[i]) fail($sformatf("back-to-back CMD write %0d refused with room in the FIFO", i));
    if (!xfer_error[8]) fail("back-to-back CMD write accepted with the FIFO full");
    repeat (20) @(posedge fabric_clk);
    reg_expect(ADDR_STATUS, 32'h0F03, 32'h0901, "STATUS with a LOAD running and eight commands queued");
    ahb_single(1'b1, ADDR_CMD, command ^ 32'h1, 3'd2, value, error);
    if (!error) fail("CMD write accepted with the FIFO full");
    reg_expect(ADDR_STATUS, 32'h0F03, 32'h0901, "STATUS after a refused CMD write");
  endtask

  // Eight CMD writes back to back, whose completions crowd the completion crossing
  task automatic hook_cmd_burst(input logic [31:0] command);
    poll_status(32'h0F03, 32'h2, 2000.0, "idle before a burst of CMD writes");
    ahb_clear();
    for (int i = 0; i < 8; i++) ahb_add(1'b1, ADDR_CMD, command);
    ahb_run();
    for (int i = 0; i < 8; i++)
      if (xfer_error[i]) fail($sformatf("back-to-back CMD write %0d refused with room in the FIFO", i));
  endtask

  // Every address one bit away from a register, other than the registers, reads 0 and ignores writes
  task automatic hook_address_aliases();
    logic [11:0] registers [7] = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_CMD, ADDR_FLAGS, ADDR_DONE, ADDR_CYCLES};
    logic [31:0] old_values [7];
    logic [31:0] new_values [7];
    logic [11:0] alias_addr;
    bit is_register;

    poll_status(32'h0F01, 32'h0, 2000.0, "idle before the address scan");
    reg_write(ADDR_CTRL, CTRL_UPSTREAM_RESET);
    foreach (registers[i]) reg_read(registers[i], old_values[i]);
    foreach (registers[i]) begin
      for (int bit_index = 2; bit_index < 12; bit_index++) begin
        alias_addr = registers[i] ^ (12'h1 << bit_index);
        is_register = 1'b0;
        foreach (registers[j]) if (registers[j] == alias_addr) is_register = 1'b1;
        if (is_register) continue;
        ahb_clear();
        ahb_add(1'b1, alias_addr, 32'hFFFF_FFFF);
        ahb_add(1'b0, alias_addr);
        ahb_run();
        if (xfer_error[0] || xfer_error[1] || xfer_rdata[1] != 32'h0)
          fail($sformatf("unused address 0x%03h read 0x%08h after a write of all ones", alias_addr, xfer_rdata[1]));
      end
    end
    repeat (40) @(posedge fabric_clk);
    foreach (registers[i]) begin
      reg_read(registers[i], new_values[i]);
      if (new_values[i] != old_values[i])
        fail($sformatf("register 0x%03h changed from 0x%08h to 0x%08h by writes to unused addresses",
                       registers[i], old_values[i], new_values[i]));
    end
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  task automatic hook_fabric_reset_first(input logic [31:0] command);
    logic [31:0] done;

    // leave state for the reset to clear
    reg_write(ADDR_CTRL, CTRL_UPSTREAM_RESET);
    reg_read(ADDR_DONE, done);
    push_command(command);
    poll_done(done[15:0] + 16'd1, 2000.0, "illegal command before the fabric reset");
    reg_expect(ADDR_FLAGS, 32'h3F, {26'b0, FLAG_ILLEGAL}, "FLAGS before the fabric reset");

    fabric_reset(2);
    ahb_clear();
    ahb_add(1'b0, ADDR_ID);
    ahb_add(1'b0, ADDR_CTRL);
    ahb_add(1'b0, ADDR_FLAGS);
    ahb_add(1'b0, ADDR_DONE);
    ahb_add(1'b0, ADDR_CYCLES);
    ahb_add(1'b1, ADDR_CTRL, CTRL_UPSTREAM_RESET);
    ahb_add(1'b0, ADDR_CTRL);
    ahb_run(1'b1);
    for (int i = 0; i < xfer_count; i++)
      if (xfer_error[i]) fail($sformatf("ERROR response to transfer %0d after the fabric reset", i));
    if (xfer_rdata[0] != ID_VALUE) fail("ID in the first cycle after the fabric reset");
    if (xfer_rdata[1][2:0] != 3'b000) fail("CTRL after the fabric reset");
    if (xfer_rdata[2][5:0] != 6'h00) fail("FLAGS after the fabric reset");
    if (xfer_rdata[3][15:0] != 16'h0) fail("DONE_COUNT after the fabric reset");
    if (xfer_rdata[4][23:0] != 24'h0) fail("OP_CYCLES after the fabric reset");
    if (xfer_rdata[6][2:0] != 3'b001) fail("CTRL written in the first cycles after the fabric reset");
    reg_write(ADDR_CTRL, 32'h0);
    poll_status(32'h2, 32'h2, 2000.0, "CMD_READY after the fabric reset");
    done_offset = '0;
  endtask

  // Hooks: core reset
  // The parameter holds the beats left in the open packet (15:0) and DONE_COUNT before the reset (31:16)
  task automatic hook_core_reset_busy(input logic [31:0] param);
    logic [31:0] value;
    logic [31:0] done_before;
    logic error;
    bit accepted;
    bit seen_drop;
    realtime asserted_at;
    realtime deadline;

    // open packets on both streams, a beat on offer at the egress
    wait_streams(1'b1, 20, 5000.0, "open packets before the core reset");
    egress_ready_mode = READY_LOW;
    deadline = $realtime + 500.0;
    while (!m_axis_tvalid) begin
      if ($realtime > deadline) fail("no egress beat on offer before the core reset");
      @(posedge core_clk);
    end
    reg_read(ADDR_DONE, done_before);
    if (done_before[15:0] != param[31:16] + done_offset)
      fail($sformatf("DONE_COUNT %0d before the core reset, expected %0d", done_before[15:0], param[31:16] + done_offset));
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.BUSY before the core reset");

    // in reset: CMD refused, other registers served
    core_reset_start();
    asserted_at = $realtime;
    egress_queue.delete();
    egress_position = 0;
    repeat (12) @(posedge core_clk);
    reg_expect(ADDR_STATUS, 32'h6, 32'h4, "STATUS during a core reset");
    ahb_single(1'b1, ADDR_CMD, ILLEGAL_CMD, 3'd2, value, error);
    if (!error) fail("CMD write accepted during a core reset");
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID during a core reset");
    reg_expect(ADDR_DONE, 32'hFFFF, done_before, "DONE_COUNT during a core reset");
    if ($realtime > asserted_at + 60 * core_period_ns) fail("register checks outlasted the core reset");
    #(asserted_at + 60 * core_period_ns - $realtime);
    core_rst_n = 1'b1;

    // first cycle after the reset: the rest of the open packet and a bus access
    egress_ready_mode = READY_ALWAYS;
    egress_hold_expected = 1'b1;
    offer_discarded('{32'd0, {16'b0, param[15:0]}, {16'b0, param[15:0]} - 1});
    ahb_clear();
    ahb_add(1'b1, ADDR_CMD, ILLEGAL_CMD);
    ahb_add(1'b0, ADDR_ID);
    ahb_run(1'b1);
    accepted = !xfer_error[0];
    if (xfer_error[1] || xfer_rdata[1] != ID_VALUE) fail("read of ID in the first cycle after the core reset");
    if (accepted) $display("CMD write in the first cycle after the core reset: accepted");
    else $display("CMD write in the first cycle after the core reset: ERROR");

    // the rest of the packet is dropped
    seen_drop = 1'b0;
    deadline = $realtime + 3000.0;
    while (!seen_drop) begin
      reg_read(ADDR_STATUS, value);
      seen_drop = value[STATUS_INGRESS_DROP];
      if (!seen_drop && $realtime > deadline) fail("STATUS.INGRESS_DROP not seen after a core reset with an open packet");
    end
    if (!value[STATUS_EGRESS_HOLD]) fail("STATUS.EGRESS_HOLD is 0 after a core reset with an open egress packet");
    wait_streams(1'b1, 0, 3000.0, "drop of the interrupted packet");
    poll_status(32'h0F1D, 32'h0008, 2000.0, "idle with the egress hold after the core reset");
    reg_expect(ADDR_DONE, 32'hFFFF, done_before + accepted, "DONE_COUNT after the core reset");
    check_flags(FLAG_CMD_LOST | (accepted ? FLAG_ILLEGAL : 6'h0));
    done_offset = done_offset + accepted;
  endtask

  task automatic hook_egress_release(input logic [15:0] done_after_load);
    poll_done(done_after_load + done_offset, 5000.0, "LOAD after the core reset");
    repeat (100) @(posedge core_clk);
    reg_expect(ADDR_STATUS, 32'h0F0B, 32'h010B, "STATUS with a STORE held by the egress hold");
    egress_hold_expected = 1'b0;
    reg_write(ADDR_CTRL, CTRL_EGRESS_RELEASE);
    poll_status(32'h8, 32'h0, 1000.0, "EGRESS_HOLD after EGRESS_RELEASE");
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  task automatic hook_core_reset_idle(input logic [5:0] flags);
    int unsigned taken;
    taken = ingress_taken;
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.BUSY before the core reset");
    repeat (40) @(posedge core_clk) if (s_axis_tready) fail("s_axis_tready is 1 with no LOAD running");
    core_reset_start();
    #(6 * core_period_ns);
    core_rst_n = 1'b1;
    repeat (60) @(posedge core_clk) if (s_axis_tready) fail("s_axis_tready is 1 after a core reset with no packet open");
    if (ingress_taken != taken) fail("ingress took beats with no LOAD running");
    poll_status(32'h0F1F, 32'h2, 2000.0, "idle after a core reset with no packet open");
    check_flags(flags);
  endtask

  task automatic hook_core_reset_upstream();
    wait_streams(1'b1, 0, 3000.0, "open packet before the core reset");
    repeat (5) @(posedge core_clk);
    core_reset_start();
    ingress_flush = 1'b1;
    #(8 * core_period_ns);
    core_rst_n = 1'b1;
    poll_status(32'h16, 32'h2, 2000.0, "out of the core reset with UPSTREAM_RESET");
    repeat (3) reg_expect(ADDR_STATUS, 32'h10, 32'h0, "STATUS.INGRESS_DROP with UPSTREAM_RESET");
    check_flags(FLAG_CMD_LOST);
  endtask

  // Hooks: core reset between packets
  // With no packet open and no LOAD running, the ingress stays closed after a core reset alone:
  // s_axis_tready at 0, no beat taken and STATUS.INGRESS_DROP at 0.
  task automatic core_reset_between_packets(input int cycles, input string what);
    int unsigned taken;
    taken = ingress_taken;
    core_reset_start();
    #(cycles * core_period_ns);
    core_rst_n = 1'b1;
    repeat (60) @(posedge core_clk)
      if (s_axis_tready) fail($sformatf("s_axis_tready is 1 after a core reset %s", what));
    if (ingress_taken != taken)
      fail($sformatf("ingress took %0d beats after a core reset %s, with no LOAD running", ingress_taken - taken, what));
    poll_status(STATUS_FIELDS, 32'h2, 2000.0, $sformatf("idle after a core reset %s", what));
    repeat (3) reg_expect(ADDR_STATUS, 32'h10, 32'h0, $sformatf("STATUS.INGRESS_DROP after a core reset %s", what));
  endtask

  // The program queues the next packets straight behind a LOAD's packet, and the core reset comes once
  // the LOAD has completed. The next packet must stay whole on the bus for the LOAD after the reset.
  // The parameter holds DONE_COUNT after the LOAD (15:0), the reset length (23:16) and the core cycles
  // from the completion to the reset (31:24).
  task automatic hook_core_reset_next(input logic [31:0] param);
    int unsigned expected;
    int waiting;

    // the LOAD's packet is at the head of the queue
    if (ingress_queue.size() < 2) fail("no packet queued behind the LOAD's packet");
    expected = ingress_taken + ingress_queue[0].count - ingress_position;
    waiting = ingress_queue.size() - 1;
    poll_done(param[15:0] + done_offset, 5000.0, "LOAD before the core reset");
    repeat (param[31:24]) @(posedge core_clk);
    if (ingress_taken != expected || ingress_queue.size() != waiting || ingress_position != 0)
      fail($sformatf("ingress took %0d beats of the next packet with no LOAD running", ingress_taken - expected));
    if (!s_axis_tvalid) fail("next packet not on offer before the core reset");

    core_reset_between_packets(int'(param[23:16]), "with the next packet on offer");
  endtask

  // Core reset alone while a LOAD's packet is open. The rest of the packet is offered from the first
  // cycle of the reset, and the program queues the next packets straight behind it. The parameter is
  // the reset length in core cycles, long enough for the fabric side to see the reset before it ends.
  task automatic hook_core_reset_open(input logic [31:0] cycles);
    wait_streams(1'b1, 0, 3000.0, "open packet before the core reset");
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.BUSY before the core reset");
    @(posedge core_clk);
    #0.3;
    core_reset_cut(1'b1);
    #(cycles * core_period_ns);
    core_rst_n = 1'b1;
  endtask

  // The discard that follows hook_core_reset_open. A LOAD written during it may take the next packet
  // straight after the discard's tlast. Without one, the next packet stays on the bus, through a second
  // core reset if one is asked for. The parameter holds bit 0 set for a LOAD written during the discard,
  // the second reset's length (15:8, 0 for none) and the core cycles from the discard's tlast to it (23:16).
  task automatic hook_discard_end(input logic [31:0] param);
    bit load_written;
    bit drop_seen;
    realtime deadline;
    logic [31:0] value;

    load_written = param[0];
    if (!discard_open) fail("the discard ended before its tlast was watched");
    if (load_written != discard_load)
      fail($sformatf("LOAD %0s during the discard", discard_load ? "written" : "not written"));

    // STATUS.INGRESS_DROP while the port waits for the discard's tlast
    fork
      begin
        drop_seen = 1'b0;
        deadline = $realtime + 3000.0;
        while (!drop_seen) begin
          if ($realtime > deadline) fail("STATUS.INGRESS_DROP not seen after a core reset with an open packet");
          reg_read(ADDR_STATUS, value);
          drop_seen = value[STATUS_INGRESS_DROP];
        end
      end
      begin
        deadline = $realtime + 3000.0;
        do begin
          @(posedge core_clk);
          if ($realtime > deadline) fail("no tlast transfer to end the discard");
        end while (!(s_axis_tvalid && s_axis_tready && s_axis_tlast));
        if (!load_written)
          repeat (40) begin
            @(posedge core_clk);
            if (s_axis_tvalid && s_axis_tready)
              fail("ingress took a beat of the next packet after the discard, with no LOAD running");
          end
      end
    join
    if (load_written) return;

    poll_status(STATUS_FIELDS, 32'h2, 2000.0, "idle after the discard");
    if (param[15:8] != 0) begin
      repeat (param[23:16]) @(posedge core_clk);
      core_reset_between_packets(int'(param[15:8]), "after a discard, with the next packet on offer");
    end
  endtask

  // Both resets together also forget the open packets
  task automatic hook_both_resets();
    realtime deadline;
    wait_streams(1'b1, 10, 5000.0, "open packets before both resets");
    egress_ready_mode = READY_LOW;
    deadline = $realtime + 500.0;
    while (!m_axis_tvalid) begin
      if ($realtime > deadline) fail("no egress beat on offer before both resets");
      @(posedge core_clk);
    end

    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ingress_flush = 1'b1;
    egress_queue.delete();
    egress_position = 0;
    repeat (10) @(posedge fabric_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    egress_ready_mode = READY_ALWAYS;

    poll_status(32'h6, 32'h2, 2000.0, "out of both resets");
    reg_expect(ADDR_STATUS, STATUS_FIELDS, 32'h2, "STATUS after both resets");
    reg_expect(ADDR_FLAGS, 32'h3F, 32'h0, "FLAGS after both resets");
    reg_expect(ADDR_DONE, 32'hFFFF, 32'h0, "DONE_COUNT after both resets");
    reg_expect(ADDR_CTRL, 32'h7, 32'h0, "CTRL after both resets");
    done_offset = '0;
  endtask

  // The egress data register and the skid behind it are defined after a core reset, so m_axis_tdata
  // must not carry traffic from before the reset even while m_axis_tvalid is 0. Trial 0 records the
  // idle value after a fixed sequence and later trials, with other traffic before their reset, must
  // show the same.
  logic [511:0] egress_idle_data = '0;

  task automatic hook_egress_idle(input int trial);
    repeat (4) @(posedge core_clk);
    if (m_axis_tvalid) fail("m_axis_tvalid is 1 with no STORE running");
    if (trial == 0)
      egress_idle_data = m_axis_tdata;
    else if (m_axis_tdata != egress_idle_data)
      fail($sformatf("idle m_axis_tdata after a core reset is %h in trial %0d and %h in trial 0",
                     m_axis_tdata, trial, egress_idle_data));
  endtask

  // Hooks: fabric reset
  task automatic hook_fabric_reset_busy(input logic [31:0] command);
    logic [31:0] value;
    logic error;
    bit accepted;
    int polls;
    realtime deadline;

    wait_streams(1'b0, 50, 5000.0, "STORE under way before the fabric reset");
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.BUSY before the fabric reset");

    fabric_reset(3);
    ahb_clear();
    ahb_add(1'b0, ADDR_ID);
    ahb_add(1'b0, ADDR_CTRL);
    ahb_add(1'b0, ADDR_FLAGS);
    ahb_add(1'b0, ADDR_DONE);
    ahb_add(1'b0, ADDR_CYCLES);
    ahb_add(1'b0, ADDR_STATUS);
    ahb_add(1'b1, ADDR_CMD, ILLEGAL_CMD);
    ahb_run(1'b1);
    for (int i = 0; i < 6; i++)
      if (xfer_error[i]) fail($sformatf("ERROR response to read %0d after the fabric reset", i));
    if (xfer_rdata[0] != ID_VALUE) fail("ID in the first cycle after the fabric reset");
    if (xfer_rdata[1][2:0] != 3'b000) fail("CTRL after the fabric reset");
    if (xfer_rdata[2][5:0] != 6'h00) fail("FLAGS after the fabric reset");
    if (xfer_rdata[3][15:0] != 16'h0) fail("DONE_COUNT after the fabric reset");
    if (xfer_rdata[4][23:0] != 24'h0) fail("OP_CYCLES after the fabric reset");
    if ((xfer_rdata[5] & 32'h0F01) != 32'h0) fail("STATUS.BUSY or OUTSTANDING after the fabric reset");
    accepted = !xfer_error[6];

    // CMD as soon as CMD_READY allows
    deadline = $realtime + 2000.0;
    polls = 0;
    do begin
      ahb_single(1'b0, ADDR_STATUS, '0, 3'd2, value, error, 1'b1);
      polls = polls + 1;
      if (error) fail("ERROR response to a read of STATUS after the fabric reset");
      if ($realtime > deadline) fail("CMD_READY stayed 0 after the fabric reset");
    end while (!value[STATUS_CMD_READY]);
    ahb_single(1'b1, ADDR_CMD, command, 3'd2, value, error, 1'b1);
    if (error) fail("ERROR response to the first CMD write with CMD_READY at 1");
    $display("CMD write in the seventh cycle after the fabric reset: %0s, CMD_READY seen on STATUS read %0d",
             accepted ? "accepted" : "refused", polls);
    done_offset = {15'b0, accepted};
    flags_extra = accepted ? FLAG_ILLEGAL : 6'h0;
  endtask

  task automatic hook_core_reset_short(input int phase);
    logic [31:0] done;
    reg_read(ADDR_DONE, done);

    // four core edges with the reset low, started at one of eight phases of fabric_clk
    @(posedge fabric_clk);
    repeat (phase % 5) @(posedge core_clk);
    #(phase < 5 ? 0.2 : 0.7);
    core_rst_n = 1'b0;
    #(4 * core_period_ns);
    core_rst_n = 1'b1;

    poll_status(32'h6, 32'h2, 2000.0, "out of a four-cycle core reset");
    repeat (100) @(posedge core_clk);
    reg_expect(ADDR_DONE, 32'hFFFF, done, "DONE_COUNT after a four-cycle core reset");
    reg_expect(ADDR_STATUS, STATUS_FIELDS, 32'h2, "STATUS after a four-cycle core reset");
    reg_expect(ADDR_FLAGS, 32'h3F, 32'h0, "FLAGS after a four-cycle core reset");
  endtask

  // Hooks: staggered resets
  // One reset ends in mid-traffic and the other starts a number of fabric cycles later, and each must do
  // what it does alone. The parameter packs the order (bit 0 set for the fabric reset first), the open
  // ingress (1) and egress (2) packets, the phase (6:4), the gap (15:8), and the core (23:16) and fabric
  // (27:24) reset lengths in cycles of their own clocks.
  localparam int REST_BEATS = 120;
  localparam int LONG_GAP = 40;

  logic [31:0] gap_commands [$];

  // Core reset starts in ns after a fabric edge. None lies within 0.05 ns of a core edge, and a release
  // 4 or 60 core cycles later never falls in the last 0.2 ns before a fabric edge, so that a transfer
  // driven after it still meets that edge.
  function automatic real stagger_offset(input int phase);
    case (phase)
      0: return 0.3;
      1: return 0.45;
      2: return 0.55;
      3: return 1.3;
      4: return 1.45;
      5: return 1.55;
      6: return 1.85;
      default: return 2.05;
    endcase
  endfunction

  // Transfers in the first cycles after a reset: a CMD write, then reads, as many as end within the given
  // fabric edges. The reads after a fabric reset cover every register. A CMD write right after a fabric
  // reset is refused. Right after a short core reset it can still be taken, because the fabric side
  // learns of the reset only through the crossing, and the caller then expects FLAGS.CMD_LOST.
  task automatic first_access(input bit after_fabric, input int edges, input string what, output bit accepted);
    logic [11:0] reads [6] = '{ADDR_ID, ADDR_CTRL, ADDR_FLAGS, ADDR_DONE, ADDR_CYCLES, ADDR_STATUS};
    int used;
    accepted = 1'b0;
    ahb_clear();
    used = 1;
    if (used + 2 <= edges) begin
      ahb_add(1'b1, ADDR_CMD, ILLEGAL_CMD);
      used = used + 2;
    end
    for (int i = 0; i < (after_fabric ? 6 : 1) && used < edges; i++) begin
      ahb_add(1'b0, reads[i]);
      used = used + 1;
    end
    if (xfer_count == 0) return;

    ahb_run(1'b1);
    for (int i = 0; i < xfer_count; i++) begin
      if (xfer_write[i]) begin
        accepted = !xfer_error[i];
        if (accepted && after_fabric) fail($sformatf("CMD write accepted in the first cycle after the %s", what));
        $display("CMD write in the first cycle after the %s: %0s", what, accepted ? "accepted" : "ERROR");
      end else if (xfer_error[i]) begin
        fail($sformatf("ERROR response to a read of 0x%03h after the %s", xfer_addr[i], what));
      end else begin
        case (xfer_addr[i])
          ADDR_ID: if (xfer_rdata[i] != ID_VALUE) fail($sformatf("ID after the %s", what));
          ADDR_CTRL: if (xfer_rdata[i][2:0] != 3'b000) fail($sformatf("CTRL after the %s", what));
          ADDR_FLAGS: if (xfer_rdata[i][5:0] != 6'h00) fail($sformatf("FLAGS after the %s", what));
          ADDR_DONE: if (xfer_rdata[i][15:0] != 16'h0) fail($sformatf("DONE_COUNT after the %s", what));
          ADDR_CYCLES: if (xfer_rdata[i][23:0] != 24'h0) fail($sformatf("OP_CYCLES after the %s", what));
          default: if ((xfer_rdata[i] & 32'h0F01) != 32'h0)
            fail($sformatf("STATUS.BUSY or OUTSTANDING after the %s", what));
        endcase
      end
    end
  endtask

  // The core reset cuts both packets. The rest of the ingress packet is offered from the first cycle on,
  // and the egress beats still count until the reset reaches the egress four core edges later.
  task automatic core_reset_cut(input bit ingress_open);
    core_rst_n = 1'b0;
    if (ingress_open) offer_discarded('{32'd1, REST_BEATS, REST_BEATS - 1});
    fork
      begin
        repeat (4) @(posedge core_clk);
        #(DRIVE_DELAY);
        egress_queue.delete();
        egress_position = 0;
      end
    join_none
  endtask

  task automatic core_reset_checks();
    logic [31:0] value;
    logic error;
    reg_expect(ADDR_STATUS, 32'h6, 32'h4, "STATUS during a core reset");
    ahb_single(1'b1, ADDR_CMD, ILLEGAL_CMD, 3'd2, value, error);
    if (!error) fail("CMD write accepted during a core reset");
  endtask

  task automatic hook_reset_stagger(input logic [31:0] param);
    bit fabric_first;
    bit ingress_open;
    bit egress_open;
    bit long_gap;
    int gap;
    int core_cycles;
    int fabric_cycles;
    int edges;
    real offset;
    bit lost_expected;
    bit late_command;
    bit ignored;
    bit drop_seen;
    bit hold_seen;
    int unsigned ingress_mark;
    int unsigned egress_mark;
    realtime asserted_at;
    realtime released_at;
    realtime second_at;
    realtime accesses_done;
    realtime deadline;
    logic [31:0] value;

    fabric_first = param[0];
    ingress_open = param[1];
    egress_open = param[2];
    offset = stagger_offset(int'(param[6:4]));
    gap = int'(param[15:8]);
    core_cycles = int'(param[23:16]);
    fabric_cycles = int'(param[27:24]);
    long_gap = gap >= LONG_GAP;
    lost_expected = 1'b0;
    drop_seen = 1'b0;
    hold_seen = 1'b0;
    if (!long_gap && gap_commands.size() != 0) fail("commands for a gap too short to take them");
    $display("%0t: %0s reset first, gap %0d, core reset %0d cycles from %.2f ns after a fabric edge", $realtime,
             fabric_first ? "fabric" : "core", gap, core_cycles, offset);

    // traffic under way, with commands queued behind the running ones
    deadline = $realtime + 5000.0;
    while ((ingress_open && ingress_queue.size() != 0 && ingress_position < 20)
           || (egress_open && (egress_queue.size() == 0 || egress_position < 20))) begin
      if ($realtime > deadline) fail("no stream traffic before the staggered resets");
      @(posedge core_clk);
    end
    reg_read(ADDR_STATUS, value);
    if (value[11:8] < 4'd3) fail($sformatf("STATUS 0x%08h before the staggered resets, expected three commands or more", value));

    // fabric reset, then the core reset while the first transfers run
    if (fabric_first) begin
      ingress_mark = ingress_taken;
      egress_mark = egress_taken;
      fabric_reset(fabric_cycles);
      edges = long_gap ? 255 : gap + int'($floor((offset + core_cycles * core_period_ns) / 2.5));
      fork
        begin
          repeat (gap) @(posedge fabric_clk);
          #(offset);
          core_reset_cut(ingress_open);
          asserted_at = $realtime;
          #(core_cycles * core_period_ns);
          core_rst_n = 1'b1;
          released_at = $realtime;
          egress_hold_expected = egress_open;
        end
        begin
          first_access(1'b1, edges, "fabric reset", ignored);
          if (long_gap) begin
            foreach (gap_commands[i]) push_command(gap_commands[i]);
            lost_expected = gap_commands.size() != 0;
            if ((ingress_open && ingress_taken == ingress_mark) || (egress_open && egress_taken == egress_mark))
              fail($sformatf("stream traffic stopped after the fabric reset: %0d beats in and %0d out since",
                             ingress_taken - ingress_mark, egress_taken - egress_mark));
          end
          if (core_cycles >= 60) begin
            wait (!core_rst_n);
            if ($realtime < asserted_at + 12 * core_period_ns) #(asserted_at + 12 * core_period_ns - $realtime);
            core_reset_checks();
          end
          accesses_done = $realtime;
        end
      join
      second_at = released_at;
      first_access(1'b0, 255, "core reset", late_command);
    // core reset, then the fabric reset while the first transfers run
    end else begin
      @(posedge fabric_clk);
      #(offset);
      core_reset_cut(ingress_open);
      asserted_at = $realtime;
      if (core_cycles >= 60) begin
        repeat (12) @(posedge core_clk);
        core_reset_checks();
        if ($realtime > asserted_at + core_cycles * core_period_ns) fail("register checks outlasted the core reset");
      end
      #(asserted_at + core_cycles * core_period_ns - $realtime);
      core_rst_n = 1'b1;
      released_at = $realtime;
      egress_hold_expected = egress_open;
      fork
        begin
          repeat (gap) @(posedge fabric_clk);
          #(DRIVE_DELAY);
          fabric_rst_n = 1'b0;
          second_at = $realtime;
          repeat (fabric_cycles) @(posedge fabric_clk);
          #(DRIVE_DELAY);
          fabric_rst_n = 1'b1;
        end
        begin
          first_access(1'b0, long_gap ? 255 : gap, "core reset", late_command);
          if (long_gap) begin
            deadline = $realtime + 2000.0;
            do begin
              reg_read(ADDR_STATUS, value);
              drop_seen = drop_seen || value[STATUS_INGRESS_DROP];
              hold_seen = hold_seen || value[STATUS_EGRESS_HOLD];
              if ($realtime > deadline) fail($sformatf("STATUS 0x%08h after the core reset", value));
            end while (!value[STATUS_CMD_READY] || (ingress_open && !drop_seen) || (egress_open && !hold_seen));
            reg_expect(ADDR_FLAGS, {26'b0, FLAG_CMD_LOST}, {26'b0, FLAG_CMD_LOST}, "FLAGS.CMD_LOST after the core reset");
            foreach (gap_commands[i]) push_command(gap_commands[i]);
            repeat (60) @(posedge core_clk);
          end
          accesses_done = $realtime;
        end
      join
      first_access(1'b1, 255, "fabric reset", ignored);
      late_command = 1'b0;
    end
    gap_commands.delete();
    if (accesses_done > second_at) fail("transfers after the first reset ran into the second");

    // each reset as it acts alone
    deadline = $realtime + 3000.0;
    while ((ingress_open && !drop_seen) || (egress_open && !hold_seen)) begin
      if ($realtime > deadline) begin
        fail($sformatf("%0s not seen after the staggered resets",
                       ingress_open && !drop_seen ? "STATUS.INGRESS_DROP" : "STATUS.EGRESS_HOLD"));
        return;
      end
      reg_read(ADDR_STATUS, value);
      drop_seen = drop_seen || value[STATUS_INGRESS_DROP];
      hold_seen = hold_seen || value[STATUS_EGRESS_HOLD];
    end
    wait_streams(1'b1, 0, 5000.0, "drop of the interrupted packet");
    poll_status(STATUS_FIELDS, {28'b0, egress_open, 3'b010}, 3000.0, "STATUS after the staggered resets");
    reg_expect(ADDR_CTRL, 32'h7, 32'h0, "CTRL after the staggered resets");
    reg_expect(ADDR_CYCLES, 32'hFF_FFFF, 32'h0, "OP_CYCLES after the staggered resets");
    reg_expect(ADDR_DONE, 32'hFFFF, 32'h0, "DONE_COUNT after the staggered resets");

    // A CMD write taken after a short core reset came before the fabric side saw the reset, so it is lost
    check_flags((lost_expected || late_command) ? FLAG_CMD_LOST : 6'h0);
    done_offset = '0;
    flags_extra = '0;
  endtask

  // Hook numbers are the HOOK_* constants of tb/gen_vectors.py
  task automatic run_hook(input int unsigned number, input logic [31:0] param);
    case (number)
      1: begin
        ingress_gap_percent = param[7:0];
        egress_ready_mode = int'(param[15:8]);
      end
      2: repeat (param) @(posedge core_clk);
      10: hook_registers();
      11: hook_fifo_full(param);
      12: hook_fabric_reset_first(param);
      13: hook_hready_low(param);
      14: hook_cmd_burst(param);
      15: hook_address_aliases();
      20: hook_core_reset_busy(param);
      21: hook_egress_release(param[15:0]);
      22: hook_core_reset_idle(param[5:0]);
      23: reg_write(ADDR_CTRL, param);
      24: hook_core_reset_upstream();
      25: hook_both_resets();
      26: hook_egress_idle(int'(param));
      27: gap_commands.push_back(param);
      30: hook_fabric_reset_busy(param);
      40: hook_core_reset_short(int'(param));
      41: hook_reset_stagger(param);
      42: hook_core_reset_next(param);
      43: hook_core_reset_open(param);
      44: hook_discard_end(param);
      default: fail($sformatf("unknown hook %0d", number));
    endcase
  endtask

  // Program interpreter
  task automatic run_program();
    int unsigned pc;
    logic [31:0] word;
    pc = 1;
    forever begin
      word = prog[pc];
      if (trace) $display("%0t: program word %0d: %h %h", $realtime, pc, word, prog[pc+1]);
      case (word[31:24])
        P_END: return;
        P_CMD: begin
          push_command(prog[pc+1]);
          pc = pc + 2;
        end
        P_SEND: begin
          ingress_queue.push_back('{prog[pc+1], prog[pc+2], prog[pc+3]});
          pc = pc + 4;
        end
        P_EXPECT: begin
          egress_queue.push_back('{prog[pc+1], prog[pc+2], prog[pc+2] - 1});
          pc = pc + 3;
        end
        P_WAIT: begin
          wait_done(word[23:0], prog[pc+1][15:0], prog[pc+2][5:0]);
          pc = pc + 3;
        end
        P_CYCLES: begin
          check_cycles(int'(word[7:0]), prog[pc+1], prog[pc+2]);
          pc = pc + 3;
        end
        P_RATE: begin
          check_rate(int'(word[7:0]), int'(word[15:8]), prog[pc+1], prog[pc+2], prog[pc+3]);
          pc = pc + 4;
        end
        P_FIGURE: begin
          print_figure(int'(word[7:0]), int'(word[15:8]));
          pc = pc + 1;
        end
        P_HOOK: begin
          run_hook(word[23:0], prog[pc+1]);
          pc = pc + 2;
        end
        default: begin
          fail($sformatf("bad program word 0x%08h at %0d", word, pc));
          return;
        end
      endcase
    end
  endtask

  // Main sequence
  initial begin : main
    realtime watchdog_ns;
    $timeformat(-9, 2, " ns", 0);
    prog[0] = '0;
    beats[0] = '0;
    if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    trace = $test$plusargs("trace");
    $readmemh({"tests/cases/vectors/top_", test_name, ".prog.hex"}, prog);
    $readmemh({"tests/cases/vectors/top_", test_name, ".data.hex"}, beats);
    if (prog[0][31:24] != P_HEADER || beats[0] != DATA_MAGIC)
      fail($sformatf("no vectors for test %s in tests/cases/vectors", test_name));
    watchdog_ns = prog[0][23:0] * 1000.0;
    fork
      begin
        #(watchdog_ns);
        fail("watchdog expired");
      end
    join_none

    // both resets together, the core side released first
    repeat (12) @(posedge fabric_clk);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b1;
    repeat (4) @(posedge fabric_clk);
    checks_on = 1'b1;

    run_program();

    // idle and nothing left over. Rates are judged here so that a slow operation still has its results checked.
    reg_expect(ADDR_STATUS, STATUS_FIELDS, 32'h2, "STATUS at the end of the run");
    if (slow_ops != 0) fail($sformatf("%0d operations above their cycles per entry", slow_ops));
    if (ingress_queue.size() != 0 || egress_queue.size() != 0) fail("stream segments left at the end of the run");
    $display("run %s: %0d beats in, %0d beats out", test_name, ingress_taken, egress_taken);
    $display("BENCH PASS");
    $finish;
  end

endmodule
