// Self-checking testbench of the dla_lane partition, driven by tests/cases/vectors/lane_<test>.hex
`timescale 1ns / 1ps

module dla_lane_tb;

  // Both numbers are repeated in tb/gen_lane_vectors.py.
  localparam logic [63:0] VECTOR_MAGIC = 64'h4C41_4E45_5645_4354;
  localparam int VECTOR_WORDS = 65536;

  localparam int CYCLE_LIMIT = 200000;
  localparam int ERROR_PRINT_LIMIT = 40;

  // Record kinds, laid out in tb/gen_lane_vectors.py
  localparam logic [7:0] REC_END = 8'd0;
  localparam logic [7:0] REC_WRITE = 8'd1;
  localparam logic [7:0] REC_CHECK = 8'd2;
  localparam logic [7:0] REC_COMMAND = 8'd3;
  localparam logic [7:0] REC_WAIT = 8'd4;
  localparam logic [7:0] REC_IDLE = 8'd5;
  localparam logic [7:0] REC_HAMMER = 8'd6;
  localparam logic [7:0] REC_CLASH = 8'd7;
  localparam logic [7:0] REC_DUAL = 8'd8;
  localparam logic [7:0] REC_RESET = 8'd9;
  localparam logic [7:0] REC_FIGURES = 8'd10;

  // Command modes
  localparam logic [1:0] MODE_BLOCKING = 2'd0;
  localparam logic [1:0] MODE_BACKGROUND = 2'd1;
  localparam logic [1:0] MODE_IGNORED = 2'd2;

  // Limits of the lane contract
  localparam int ADD_LATENCY_LIMIT = 8;
  localparam int ADD_256_LIMIT = ADD_LATENCY_LIMIT + 255;
  localparam int RATE_LIMIT [9] = '{1, 1, 1, 20, 20, 44, 80, 80, 80};
  localparam string OP_NAMES [9] = '{"add", "sub", "cmp", "align", "mul", "rescale", "mulr", "div", "mod"};

  // Lane ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cmd_valid = 1'b0;
  logic [4:0] cmd_op = '0;
  logic [1:0] cmd_src_x = '0;
  logic [1:0] cmd_src_y = '0;
  logic [1:0] cmd_dst = '0;
  logic [5:0] cmd_k = '0;
  logic [8:0] cmd_entries = '0;
  logic cmd_last_en = 1'b0;
  logic wr_valid = 1'b0;
  logic [1:0] wr_tile = '0;
  logic [7:0] wr_addr = '0;
  logic [127:0] wr_data = '0;
  logic rd_valid = 1'b0;
  logic [1:0] rd_tile = '0;
  logic [7:0] rd_addr = '0;
  logic rd_resp_valid;
  logic [127:0] rd_data;
  logic st_done;
  logic st_ovf;
  logic st_dbz;
  logic st_illegal;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  dla_lane dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_src_x(cmd_src_x),
    .cmd_src_y(cmd_src_y),
    .cmd_dst(cmd_dst),
    .cmd_k(cmd_k),
    .cmd_entries(cmd_entries),
    .cmd_last_en(cmd_last_en),
    .wr_valid(wr_valid),
    .wr_tile(wr_tile),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_valid(rd_valid),
    .rd_tile(rd_tile),
    .rd_addr(rd_addr),
    .rd_resp_valid(rd_resp_valid),
    .rd_data(rd_data),
    .st_done(st_done),
    .st_ovf(st_ovf),
    .st_dbz(st_dbz),
    .st_illegal(st_illegal),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Error count
  int unsigned cycle = 0;
  int errors = 0;
  int reads_checked = 0;
  int commands_checked = 0;

  function automatic void report_error(input string text);
    errors = errors + 1;
    if (errors <= ERROR_PRINT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // Expected read data, driven beside rd_valid
  logic read_check = 1'b0;
  logic read_either = 1'b0;
  logic [127:0] read_expect = '0;
  logic [127:0] read_alternative = '0;

  // Port monitor
  //
  // The monitor looks at every cycle from the posedge that ends it, so it
  // sees the inputs that the lane samples there and the outputs that the lane
  // drove through the cycle. Nothing is judged before the first reset cycle,
  // because gate-level runs start from random flop states.
  bit reset_seen = 1'b0;
  bit after_reset = 1'b0;
  bit read_data_quiet = 1'b0;
  bit lane_busy = 1'b0;
  int done_count = 0;
  int unsigned done_cycle = 0;
  logic [2:0] done_flags = '0;

  logic [2:0] pipe_valid = '0;
  logic [2:0] pipe_check = '0;
  logic [2:0] pipe_either = '0;
  logic [1:0] pipe_tile [3] = '{default: '0};
  logic [7:0] pipe_addr [3] = '{default: '0};
  logic [127:0] pipe_expect [3] = '{default: '0};
  logic [127:0] pipe_alternative [3] = '{default: '0};

  always @(posedge core_clk) begin
    bit busy_next;

    if (reset_seen) begin
      // scan_out is left out because it carries chain data once scan is inserted.
      if (after_reset && (rd_resp_valid || rd_data != '0 || st_done || st_ovf || st_dbz || st_illegal)) begin
        report_error("outputs not 0 in the cycle after a reset cycle");
      end

      // An idle lane has no cause to change rd_data, so it stays 0 from a
      // reset up to the first read response.
      if (read_data_quiet && !rd_resp_valid && rd_data != '0) begin
        report_error("rd_data changed after a reset with no read response");
      end
      if (rd_resp_valid) begin
        read_data_quiet = 1'b0;
      end

      if (!st_done && (st_ovf || st_dbz || st_illegal)) begin
        report_error($sformatf("status without st_done: ovf %b dbz %b illegal %b", st_ovf, st_dbz, st_illegal));
      end

      if (rd_resp_valid !== pipe_valid[2]) begin
        report_error($sformatf("rd_resp_valid is %b, expected %b three cycles after rd_valid",
                               rd_resp_valid, pipe_valid[2]));
      end else if (pipe_valid[2] && pipe_check[2]) begin
        reads_checked = reads_checked + 1;
        if (rd_data !== pipe_expect[2] && !(pipe_either[2] && rd_data === pipe_alternative[2])) begin
          report_error($sformatf("read of tile %0d entry %0d gave %h, expected %h%s", pipe_tile[2],
                                 pipe_addr[2], rd_data, pipe_expect[2],
                                 pipe_either[2] ? $sformatf(" or %h", pipe_alternative[2]) : ""));
        end
      end

      if (st_done) begin
        if (!lane_busy) begin
          report_error("st_done with no command running");
        end
        done_count = done_count + 1;
        done_cycle = cycle;
        done_flags = {st_illegal, st_dbz, st_ovf};
      end
    end

    // Next cycle
    for (int i = 2; i > 0; i--) begin
      pipe_valid[i] = pipe_valid[i - 1];
      pipe_check[i] = pipe_check[i - 1];
      pipe_either[i] = pipe_either[i - 1];
      pipe_tile[i] = pipe_tile[i - 1];
      pipe_addr[i] = pipe_addr[i - 1];
      pipe_expect[i] = pipe_expect[i - 1];
      pipe_alternative[i] = pipe_alternative[i - 1];
    end
    pipe_valid[0] = rd_valid;
    pipe_check[0] = read_check;
    pipe_either[0] = read_either;
    pipe_tile[0] = rd_tile;
    pipe_addr[0] = rd_addr;
    pipe_expect[0] = read_expect;
    pipe_alternative[0] = read_alternative;

    if (!core_rst_n) begin
      reset_seen = 1'b1;
      after_reset = 1'b1;
      read_data_quiet = 1'b1;
      lane_busy = 1'b0;
      pipe_valid = '0;
    end else begin
      after_reset = 1'b0;
      busy_next = lane_busy;
      if (st_done) begin
        busy_next = 1'b0;
      end
      if (cmd_valid && !lane_busy) begin
        busy_next = 1'b1;
      end
      lane_busy = busy_next;
    end

    cycle = cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      $display("ERROR watchdog: no end after %0d cycles", CYCLE_LIMIT);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Vector program
  logic [127:0] vectors [VECTOR_WORDS];
  int pc = 0;
  int vector_length = 0;

  function automatic logic [127:0] next_word();
    logic [127:0] word;
    if (pc >= vector_length) begin
      report_error("vector program runs past its end");
      return '0;
    end
    word = vectors[pc];
    pc = pc + 1;
    return word;
  endfunction

  task automatic next_cycle();
    @(negedge core_clk);
  endtask

  // Command fields and timing
  function automatic void drive_command(input logic [127:0] header);
    cmd_op = header[4:0];
    cmd_src_x = header[6:5];
    cmd_src_y = header[8:7];
    cmd_dst = header[10:9];
    cmd_k = header[16:11];
    cmd_entries = header[25:17];
    cmd_last_en = header[26];
  endfunction

  // The lane must hold the fields that it took with cmd_valid, so the bench
  // changes them as soon as cmd_valid falls.
  function automatic void scramble_command();
    cmd_op = ~cmd_op;
    cmd_src_x = ~cmd_src_x;
    cmd_src_y = ~cmd_src_y;
    cmd_dst = ~cmd_dst;
    cmd_k = ~cmd_k;
    cmd_entries = ~cmd_entries;
    cmd_last_en = ~cmd_last_en;
  endfunction

  function automatic int entry_count(input logic [127:0] header);
    return int'(header[25:17]);
  endfunction

  function automatic bit is_legal(input logic [127:0] header);
    return header[4] == 1'b0 && header[3:0] <= 4'd8;
  endfunction

  // Timing is keyed by operation, entry count and, for the table operations, K.
  function automatic int timing_key(input int op, input int k, input int entries);
    return op * 65536 + k * 512 + entries;
  endfunction

  int timing [int];

  function automatic void record_timing(input logic [127:0] header, input int latency);
    int op = int'(header[3:0]);
    int entries = entry_count(header);
    int k = (op == 3 || op == 5 || op == 6) ? int'(header[16:11]) : 0;
    int key = timing_key(op, k, entries);

    if (!is_legal(header)) begin
      return;
    end
    if (timing.exists(key)) begin
      if (timing[key] != latency) begin
        report_error($sformatf("%s over %0d entries took %0d cycles, earlier %0d", OP_NAMES[op], entries,
                               latency, timing[key]));
      end
    end else begin
      timing[key] = latency;
    end
    if (op <= 2 && entries == 1 && latency > ADD_LATENCY_LIMIT) begin
      report_error($sformatf("%s of one entry took %0d cycles to st_done", OP_NAMES[op], latency));
    end
    if (op <= 2 && entries == 256 && latency > ADD_256_LIMIT) begin
      report_error($sformatf("%s of 256 entries took %0d cycles to st_done", OP_NAMES[op], latency));
    end
  endfunction

  // Command in flight
  bit pending = 1'b0;
  logic [127:0] pending_header = '0;
  int unsigned pending_issue = 0;
  int pending_done_base = 0;

  task automatic start_command(input logic [127:0] header);
    // Whether the lane takes a command in its st_done cycle is left open, so
    // the bench waits a cycle.
    if (st_done) begin
      next_cycle();
    end
    if (pending) begin
      report_error("command issued while another is pending in the bench");
    end
    drive_command(header);
    cmd_valid = 1'b1;
    pending = 1'b1;
    pending_header = header;
    pending_issue = cycle;
    pending_done_base = done_count;
    next_cycle();
    cmd_valid = 1'b0;
    scramble_command();
  endtask

  task automatic finish_command();
    int unsigned limit;
    int unsigned finish;
    logic [2:0] flags;
    logic [2:0] expected;

    if (!pending) begin
      report_error("wait with no command pending");
      return;
    end
    limit = pending_issue + 64 + 100 * entry_count(pending_header);
    forever begin
      if (done_count != pending_done_base) begin
        finish = done_cycle;
        flags = done_flags;
        break;
      end
      if (st_done) begin
        finish = cycle;
        flags = {st_illegal, st_dbz, st_ovf};
        break;
      end
      if (cycle > limit) begin
        report_error($sformatf("no st_done within %0d cycles of the command", limit - pending_issue));
        pending = 1'b0;
        return;
      end
      next_cycle();
    end
    pending = 1'b0;
    commands_checked = commands_checked + 1;

    expected = pending_header[29:27];
    if (flags !== expected) begin
      report_error($sformatf("op %0d rsvd %0d over %0d entries: st_illegal/st_dbz/st_ovf %b, expected %b",
                             pending_header[3:0], pending_header[4], entry_count(pending_header), flags,
                             expected));
    end
    record_timing(pending_header, int'(finish - pending_issue));
  endtask

  // Record handlers
  task automatic run_write(input logic [127:0] header);
    int count = int'(header[31:16]);
    for (int i = 0; i < count; i++) begin
      wr_valid = 1'b1;
      wr_tile = header[1:0];
      wr_addr = header[15:8] + 8'(i);
      wr_data = next_word();
      next_cycle();
    end
    wr_valid = 1'b0;
  endtask

  task automatic run_check(input logic [127:0] header);
    int count = int'(header[31:16]);
    for (int i = 0; i < count; i++) begin
      rd_valid = 1'b1;
      rd_tile = header[1:0];
      rd_addr = header[15:8] + 8'(i);
      read_check = 1'b1;
      read_either = header[32];
      read_expect = next_word();
      read_alternative = read_expect;
      if (header[32]) begin
        read_alternative = next_word();
      end
      next_cycle();
    end
    rd_valid = 1'b0;
    read_check = 1'b0;
    read_either = 1'b0;
  endtask

  task automatic run_command(input logic [127:0] header);
    case (header[31:30])
      MODE_BLOCKING: begin
        start_command(header);
        finish_command();
      end
      MODE_BACKGROUND: begin
        start_command(header);
      end
      MODE_IGNORED: begin
        if (!lane_busy) begin
          report_error("vector program gives an ignored command to an idle lane");
        end
        drive_command(header);
        cmd_valid = 1'b1;
        next_cycle();
        cmd_valid = 1'b0;
      end
      default: begin
        report_error("unknown command mode");
      end
    endcase
  endtask

  task automatic run_hammer(input logic [127:0] header);
    int unsigned limit = cycle + 64 + 100 * entry_count(pending_header);
    while (!st_done && done_count == pending_done_base && cycle <= limit) begin
      drive_command(header);
      cmd_valid = 1'b1;
      next_cycle();
    end
    cmd_valid = 1'b0;
  endtask

  task automatic run_clash(input logic [127:0] header);
    wr_valid = 1'b1;
    wr_tile = header[1:0];
    wr_addr = header[15:8];
    wr_data = next_word();
    rd_valid = 1'b1;
    rd_tile = header[1:0];
    rd_addr = header[23:16];
    read_check = 1'b0;
    next_cycle();
    wr_valid = 1'b0;
    rd_valid = 1'b0;
  endtask

  task automatic run_dual(input logic [127:0] header);
    int count = int'(header[47:32]);
    int read_base = pc + count;
    for (int i = 0; i < count; i++) begin
      wr_valid = 1'b1;
      wr_tile = header[1:0];
      wr_addr = header[15:8] + 8'(i);
      wr_data = vectors[pc + i];
      rd_valid = 1'b1;
      rd_tile = header[3:2];
      rd_addr = header[23:16] + 8'(i);
      read_check = 1'b1;
      read_expect = vectors[read_base + i];
      next_cycle();
    end
    pc = pc + 2 * count;
    wr_valid = 1'b0;
    rd_valid = 1'b0;
    read_check = 1'b0;
  endtask

  task automatic run_reset(input logic [127:0] header);
    int count = int'(header[47:32]);
    if (header[48]) begin
      drive_command(header);
      cmd_valid = 1'b1;
    end
    core_rst_n = 1'b0;
    pending = 1'b0;
    repeat (count) begin
      next_cycle();
      cmd_valid = 1'b0;
    end
    core_rst_n = 1'b1;
  endtask

  // Figures
  task automatic run_figures(input logic [127:0] header);
    if (header[0]) begin
      if (timing.exists(timing_key(0, 0, 1))) begin
        $display("FIGURE add_latency_cycles %0d", timing[timing_key(0, 0, 1)]);
      end else begin
        report_error("no one-entry ADD was timed");
      end
    end

    if (header[1]) begin
      if (timing.exists(timing_key(0, 0, 256))) begin
        $display("FIGURE add_cycles_256 %0d", timing[timing_key(0, 0, 256)]);
      end else begin
        report_error("no 256-entry ADD was timed");
      end
    end

    if (header[2]) begin
      for (int op = 0; op <= 8; op++) begin
        bit found = 1'b0;
        for (int k = 0; k <= 38 && !found; k++) begin
          int one = timing_key(op, k, 1);
          int two = timing_key(op, k, 2);
          int four = timing_key(op, k, 4);
          int per_entry;
          if (timing.exists(one) && timing.exists(four)) begin
            found = 1'b1;
            per_entry = (timing[four] - timing[one]) / 3;
            $display("FIGURE %s_cycles_per_entry %0d", OP_NAMES[op], per_entry);
            if (per_entry * 3 != timing[four] - timing[one]
                || (timing.exists(two) && timing[two] - timing[one] != per_entry)) begin
              report_error($sformatf("%s entries do not take equal time: %0d, %0d, %0d cycles for 1, 2, 4",
                                     OP_NAMES[op], timing[one], timing.exists(two) ? timing[two] : -1,
                                     timing[four]));
            end
            if (per_entry > RATE_LIMIT[op]) begin
              report_error($sformatf("%s takes %0d cycles per entry, limit %0d", OP_NAMES[op], per_entry,
                                     RATE_LIMIT[op]));
            end
          end
        end
        if (!found) begin
          report_error($sformatf("%s was not timed over 1 and 4 entries", OP_NAMES[op]));
        end
      end
    end
  endtask

  // Main sequence
  initial begin
    string test_name;
    string path;
    logic [127:0] header;
    bit running;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    path = {"tests/cases/vectors/lane_", test_name, ".hex"};
    $readmemh(path, vectors);
    if (vectors[0][127:64] !== VECTOR_MAGIC || vectors[0][63:0] > 64'(VECTOR_WORDS)) begin
      $display("ERROR %s is missing or not a lane vector file", path);
      $display("BENCH FAIL");
      $finish;
    end
    vector_length = int'(vectors[0][31:0]);
    pc = 1;

    // Reset
    core_rst_n = 1'b0;
    repeat (5) begin
      next_cycle();
    end
    core_rst_n = 1'b1;

    running = 1'b1;
    while (running) begin
      header = next_word();
      case (header[127:120])
        REC_END: running = 1'b0;
        REC_WRITE: run_write(header);
        REC_CHECK: run_check(header);
        REC_COMMAND: run_command(header);
        REC_WAIT: finish_command();
        REC_IDLE: repeat (int'(header[31:0])) next_cycle();
        REC_HAMMER: run_hammer(header);
        REC_CLASH: run_clash(header);
        REC_DUAL: run_dual(header);
        REC_RESET: run_reset(header);
        REC_FIGURES: run_figures(header);
        default: begin
          report_error($sformatf("unknown record %h at word %0d", header, pc - 1));
          running = 1'b0;
        end
      endcase
    end

    if (pending) begin
      report_error("program ends with a command pending");
    end

    // Let the last reads come back, and catch any late st_done.
    repeat (16) begin
      next_cycle();
    end

    $display("%s: %0d reads and %0d commands checked", test_name, reads_checked, commands_checked);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
