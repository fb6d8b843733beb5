// Command FIFO crossing of dla_cdc under pushes, head holds and resets
`timescale 1ps/1fs

module dla_cdc_tb;

  localparam int CORE_PERIOD = 1000;
  localparam int MAX_WORDS = 65536;

  // State is sampled this long after an edge. Every edge falls on a whole
  // picosecond, so nothing else happens in between.
  localparam realtime SETTLE = 0.001;

  // Run settings
  real    ratio = 2.5;
  integer rng = 1;
  int     episodes = 300;
  int     fabric_half;
  bit     started = 1'b0;

  // Clocks, resets and ports
  logic        fabric_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        push = 1'b0;
  logic [28:0] push_word = '0;
  logic        cmd_ready;
  logic        fabric_fifo_reset;
  logic        report_valid;
  logic [4:0]  report_count;
  logic [4:0]  report_flags;
  logic [23:0] report_cycles;
  logic        status_core_reset;
  logic        status_egress_hold;
  logic        status_ingress_drop;
  logic        head_valid;
  logic [28:0] head_word;
  logic        head_take;
  logic        head_retire;
  logic        core_fifo_reset;
  logic        fabric_reset_seen;
  logic        upstream_reset;
  logic        egress_release;

  dla_cdc u_dut (
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_n),
    .scan_en             (1'b0),
    .push                (push),
    .push_word           (push_word),
    .cmd_ready           (cmd_ready),
    .fabric_fifo_reset   (fabric_fifo_reset),
    .report_valid        (report_valid),
    .report_count        (report_count),
    .report_flags        (report_flags),
    .report_cycles       (report_cycles),
    .ctrl_bits           (2'b00),
    .status_core_reset   (status_core_reset),
    .status_egress_hold  (status_egress_hold),
    .status_ingress_drop (status_ingress_drop),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .head_valid          (head_valid),
    .head_word           (head_word),
    .head_take           (head_take),
    .head_retire         (head_retire),
    .core_fifo_reset     (core_fifo_reset),
    .fabric_reset_seen   (fabric_reset_seen),
    .done_count          (3'd0),
    .done_flags          (5'd0),
    .done_cycles         (24'd0),
    .egress_hold         (1'b0),
    .ingress_drop        (1'b0),
    .upstream_reset      (upstream_reset),
    .egress_release      (egress_release)
  );

  // FIFO entries
  wire [8*29-1:0] entries;

  for (genvar entry = 0; entry < 8; entry++) begin : g_probe
    assign entries[entry*29 +: 29] = u_dut.g_entry[entry].entry_word;
  end

  // Counters
  int failures = 0;
  int fabric_resets = 0;
  int core_resets = 0;
  int covered_resets = 0;
  int push_resets = 0;
  int data_phase_resets = 0;
  int words = 0;
  int loads = 0;

  function automatic int pick(input int range);
    pick = $unsigned($random(rng)) % range;
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    gray_to_binary[3] = gray[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
    end
  endfunction

  // Unread count
  function automatic int unread(input logic [3:0] read_ptr, input logic [3:0] write_gray_sync);
    unread = 4'(gray_to_binary(write_gray_sync) - read_ptr);
  endfunction

  function automatic bit covered(input int entry, input logic [3:0] read_ptr,
                                 input logic [3:0] write_gray_sync);
    covered = 3'(entry - read_ptr) < unread(read_ptr, write_gray_sync);
  endfunction

  // Words
  // A pushed word carries its push number and a tag of it. Words on the bus
  // between pushes carry the inverted tag, so no entry can hold one by chance
  // that passes for a pushed word.
  function automatic logic [12:0] word_tag(input logic [15:0] number);
    word_tag = {number[9:0], number[15:13]} ^ 13'h1b6d;
  endfunction

  function automatic logic [28:0] pushed_word(input int number);
    pushed_word = {number[15:0], word_tag(number[15:0])};
  endfunction

  function automatic logic [28:0] bus_word();
    logic [15:0] number;
    number = 16'(pick(MAX_WORDS));
    bus_word = {number, ~word_tag(number)};
  endfunction

  // Verdict
  task automatic finish_run();
    $display("RESULT ratio=%0.1f resets=%0d fabric_resets=%0d core_resets=%0d covered_resets=%0d push_resets=%0d data_phase_resets=%0d words=%0d loads=%0d %s",
             ratio, fabric_resets + core_resets, fabric_resets, core_resets, covered_resets,
             push_resets, data_phase_resets, words, loads, failures == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    $display("FAIL at %0.3f ns: %s", $realtime / 1000.0, message);
    failures++;
    finish_run();
  endtask

  // Clocks
  int core_stretch = 0;

  initial begin
    wait (started);
    forever #(fabric_half) fabric_clk = !fabric_clk;
  end

  initial begin
    wait (started);
    #(pick(CORE_PERIOD));
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2 + core_stretch);
      core_stretch = 0;
    end
  end

  // Fabric side
  // Pushes follow the register block: cmd_ready is checked in the address
  // phase and push is raised for the data phase, with the word on push_word.
  int  push_rate = 50;
  int  pushes_issued = 0;
  int  fabric_epoch = 0;
  int  fabric_index = 0;
  bit  fabric_flushed = 1'b1;
  bit  fabric_rst_n_before = 1'b0;
  bit  push_taken_before = 1'b0;
  bit  reset_after_push = 1'b0;
  bit  reset_in_data_phase = 1'b0;
  bit  word_taken [MAX_WORDS];
  int  word_epoch [MAX_WORDS];
  int  word_index [MAX_WORDS];

  always @(posedge fabric_clk) begin
    bit start;
    int number;

    if (started) begin
      // Reset counts
      if (fabric_rst_n === 1'b0 && fabric_rst_n_before) begin
        fabric_resets++;
        if (core_fifo_reset === 1'b0 && unread(u_dut.read_ptr, u_dut.write_gray_sync) != 0) begin
          covered_resets++;
        end
        if (push_taken_before) begin
          push_resets++;
        end
        if (push) begin
          data_phase_resets++;
        end
      end
      fabric_rst_n_before = fabric_rst_n === 1'b1;

      // Accepted pushes
      if (fabric_fifo_reset !== 1'b0) begin
        if (!fabric_flushed) begin
          fabric_epoch++;
        end
        fabric_flushed = 1'b1;
        fabric_index = 0;
        push_taken_before = 1'b0;
      end else begin
        fabric_flushed = 1'b0;
        push_taken_before = push;
        if (push) begin
          number = push_word[28:13];
          word_taken[number] = 1'b1;
          word_epoch[number] = fabric_epoch;
          word_index[number] = fabric_index;
          fabric_index++;
          words++;
        end
      end

      // Next transfer
      start = fabric_rst_n === 1'b1 && cmd_ready === 1'b1 && pick(100) < push_rate;
      push <= start;
      if (start) begin
        if (pushes_issued == MAX_WORDS) begin
          fail("push numbers used up, run fewer episodes");
        end
        push_word <= pushed_word(pushes_issued);
        pushes_issued++;
      end else begin
        push_word <= bus_word();
      end

      // Resets tied to a push
      if (reset_after_push && push && fabric_fifo_reset === 1'b0) begin
        fabric_rst_n <= 1'b0;
        reset_after_push = 1'b0;
      end
      if (reset_in_data_phase && start) begin
        fabric_rst_n <= 1'b0;
        reset_in_data_phase = 1'b0;
      end
    end
  end

  // Sequencer
  // A taken head waits in a register until it issues, which frees its slot.
  // Some commands wait long, and hold_head keeps the waiting one from issuing
  // at all, so that the FIFO fills behind the head.
  logic wait_valid = 1'b0;
  int   wait_cycles = 0;
  int   long_wait_rate = 20;
  logic hold_head = 1'b0;

  assign head_take = head_valid === 1'b1 && core_fifo_reset === 1'b0 && !wait_valid;
  assign head_retire = wait_valid && wait_cycles == 0 && !hold_head && core_fifo_reset === 1'b0;

  always @(posedge core_clk) begin
    if (core_fifo_reset !== 1'b0) begin
      wait_valid  <= 1'b0;
      wait_cycles <= 0;
    end else if (head_retire) begin
      wait_valid <= 1'b0;
    end else if (head_take) begin
      wait_valid  <= 1'b1;
      wait_cycles <= pick(100) < long_wait_rate ? 8 + pick(40) : 2 + pick(3);
    end else if (wait_cycles != 0) begin
      wait_cycles <= wait_cycles - 1;
    end
  end

  // Entry check
  // An entry must not change while the core covers it and has not read it,
  // unless the core half is flushed. Both the state before an edge and the
  // state after it count, since a real head load can sample either.
  typedef struct packed {
    logic [3:0] read_ptr;
    logic [3:0] write_gray_sync;
    logic       core_fifo_reset;
    logic [3:0] write_ptr;
    logic       fabric_rst_n;
    logic       fabric_req;
  } crossing_state_t;

  logic [8*29-1:0] entries_before;
  crossing_state_t state_before;
  bit              armed = 1'b0;

  function automatic bit core_known(input crossing_state_t state);
    core_known = (^{state.read_ptr, state.write_gray_sync, state.core_fifo_reset}) !== 1'bx;
  endfunction

  function automatic bit entry_open(input int entry, input crossing_state_t state);
    entry_open = core_known(state) && state.core_fifo_reset === 1'b0
              && covered(entry, state.read_ptr, state.write_gray_sync);
  endfunction

  function automatic string state_text(input crossing_state_t state);
    state_text = $sformatf({"read_ptr %0d, write_gray_sync %b (write pointer %0d), core_fifo_reset %b, ",
                            "write_ptr %0d, fabric_rst_n %b, fabric_req %b"},
                           state.read_ptr, state.write_gray_sync, gray_to_binary(state.write_gray_sync),
                           state.core_fifo_reset, state.write_ptr, state.fabric_rst_n, state.fabric_req);
  endfunction

  task automatic check_entries();
    crossing_state_t state;

    state = {u_dut.read_ptr, u_dut.write_gray_sync, core_fifo_reset,
             u_dut.write_ptr, fabric_rst_n, u_dut.fabric_req};
    if (armed && !core_known(state)) begin
      fail($sformatf("core pointers unknown: %s", state_text(state)));
    end

    for (int entry = 0; entry < 8; entry++) begin
      if (entries[entry*29 +: 29] !== entries_before[entry*29 +: 29]
          && (entry_open(entry, state_before) || entry_open(entry, state))) begin
        fail($sformatf("entry %0d changed from %h to %h while covered and unread by the core; before the edge %s; after it %s",
                       entry, entries_before[entry*29 +: 29], entries[entry*29 +: 29],
                       state_text(state_before), state_text(state)));
      end
    end

    // A fabric reset clears write_gray_sync a cycle before core_fifo_reset
    // rises, so the count wraps past eight only while the fabric half is in
    // reset. Every entry counts as covered then.
    if (core_known(state) && state.core_fifo_reset === 1'b0 && fabric_fifo_reset !== 1'b1
        && unread(state.read_ptr, state.write_gray_sync) > 8) begin
      fail($sformatf("core sees more than eight unread entries: %s", state_text(state)));
    end

    entries_before = entries;
    state_before = state;
    armed = armed || core_known(state);
  endtask

  always @(posedge fabric_clk or posedge core_clk or entries) begin
    #SETTLE;
    check_entries();
  end

  // Head check
  // The first head after a flush must be the first push after a later
  // fabric flush, since pushes made before it are lost with the reset.
  bit core_fresh = 1'b1;
  int load_epoch = -1;
  int load_index = 0;

  task automatic check_load(input logic [3:0] read_ptr);
    int number;

    if ((^head_word) === 1'bx) begin
      fail($sformatf("head loaded an unknown word %h, read_ptr %0d", head_word, read_ptr));
    end
    number = head_word[28:13];
    if (head_word[12:0] !== word_tag(head_word[28:13]) || !word_taken[number]) begin
      fail($sformatf("head loaded %h, which was never pushed, read_ptr %0d", head_word, read_ptr));
    end
    if (core_fresh && (word_index[number] != 0 || word_epoch[number] <= load_epoch)) begin
      fail($sformatf("first head after a flush is push %0d of reset %0d, expected push 0 of a reset after %0d",
                     word_index[number], word_epoch[number], load_epoch));
    end
    if (!core_fresh && (word_epoch[number] != load_epoch || word_index[number] != load_index + 1)) begin
      fail($sformatf("head is push %0d of reset %0d, expected push %0d of reset %0d",
                     word_index[number], word_epoch[number], load_index + 1, load_epoch));
    end
    if (3'(word_index[number]) != read_ptr[2:0]) begin
      fail($sformatf("head holds push %0d from read_ptr %0d", word_index[number], read_ptr));
    end

    load_epoch = word_epoch[number];
    load_index = word_index[number];
    core_fresh = 1'b0;
    loads++;
  endtask

  always @(posedge core_clk) begin
    logic       flush_before;
    logic       valid_before;
    logic       take_before;
    logic [3:0] read_before;

    flush_before = core_fifo_reset;
    valid_before = head_valid;
    take_before = head_take;
    read_before = u_dut.read_ptr;
    #SETTLE;
    if (flush_before === 1'b1) begin
      core_fresh = 1'b1;
      if (head_valid !== 1'b0) begin
        fail("head_valid is not 0 after a flushed edge");
      end
    end else if (armed && head_valid === 1'b1 && core_fifo_reset === 1'b0
                 && (valid_before !== 1'b1 || take_before === 1'b1)) begin
      check_load(read_before);
    end
  end

  // Stimulus
  task automatic fabric_reset(input int cycles);
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b0;
    repeat (cycles) @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    core_resets++;
    repeat (cycles) @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  // The fabric side process lowers the reset on the edge that fits.
  task automatic push_reset(input bit in_data_phase, input int cycles);
    int waited;

    if (in_data_phase) begin
      reset_in_data_phase = 1'b1;
    end else begin
      reset_after_push = 1'b1;
    end
    waited = 0;
    while (fabric_rst_n !== 1'b0 && waited < 200) begin
      @(posedge fabric_clk);
      waited++;
    end
    reset_in_data_phase = 1'b0;
    reset_after_push = 1'b0;
    if (fabric_rst_n !== 1'b0) begin
      fabric_reset(cycles);
    end else begin
      repeat (cycles) @(posedge fabric_clk);
      fabric_rst_n <= 1'b1;
    end
  endtask

  task automatic wait_quiet();
    do begin
      @(posedge fabric_clk);
    end while (fabric_fifo_reset !== 1'b0 || core_fifo_reset !== 1'b0);
  endtask

  initial begin
    if ($value$plusargs("ratio=%f", ratio) == 0) begin
      ratio = 2.5;
    end
    if ($value$plusargs("seed=%d", rng) == 0) begin
      rng = 1;
    end
    if ($value$plusargs("episodes=%d", episodes) == 0) begin
      episodes = 300;
    end
    fabric_half = $rtoi(ratio * CORE_PERIOD / 2.0 + 0.5);
    started = 1'b1;

    // Power-up
    fork
      begin
        repeat (3) @(posedge fabric_clk);
        fabric_rst_n <= 1'b1;
      end
      begin
        repeat (6) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
    join
    wait_quiet();

    for (int episode = 0; episode < episodes; episode++) begin
      // Core phase and traffic
      core_stretch = pick(4) == 0 ? 250 * pick(4) : pick(CORE_PERIOD);
      push_rate = 20 + pick(81);
      long_wait_rate = pick(50);
      hold_head <= pick(3) == 0;
      repeat (4 + pick(40)) @(posedge fabric_clk);

      case (pick(8))
        0: fabric_reset(2 + pick(2));
        1: fabric_reset(8 + pick(33));
        2: push_reset(1'b0, 2 + pick(6));
        3: push_reset(1'b1, 2 + pick(6));
        4: core_reset(4 + pick(3));
        5: core_reset(10 + pick(51));
        6: fork
             begin
               repeat (pick(6)) @(posedge fabric_clk);
               fabric_reset(2 + pick(11));
             end
             begin
               repeat (pick(12)) @(posedge core_clk);
               core_reset(4 + pick(21));
             end
           join
        default: fork
             core_reset(4 + pick(9));
             begin
               repeat (2 + pick(9)) @(posedge fabric_clk);
               fabric_reset(2 + pick(5));
             end
           join
      endcase

      if (pick(2) == 0) begin
        hold_head <= 1'b0;
      end
      wait_quiet();
    end

    // Drain
    hold_head <= 1'b0;
    long_wait_rate = 0;
    push_rate = 50;
    repeat (60) @(posedge fabric_clk);
    push_rate = 0;
    repeat (100) @(posedge fabric_clk);
    if (fabric_index == 0 || load_epoch != fabric_epoch || load_index != fabric_index - 1) begin
      fail($sformatf("drain loaded push %0d of reset %0d, expected push %0d of reset %0d",
                     load_index, load_epoch, fabric_index - 1, fabric_epoch));
    end

    // Coverage
    if (covered_resets == 0) begin
      fail("no fabric reset began while the core had unread entries");
    end
    if (push_resets == 0 || data_phase_resets == 0) begin
      fail("no fabric reset came right after or during a push's data phase");
    end
    finish_run();
  end

  // Time-out
  initial begin
    wait (started);
    #(longint'(episodes) * 800 * fabric_half + 1000000);
    fail("time-out, the bench stopped making progress");
  end

endmodule
