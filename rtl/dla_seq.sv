// Command sequencer. The head command is decoded into a waiting register,
// checked against the tile scales in two registered stages, and issued once
// every tile it names and its unit are free. An illegal command completes
// at that point instead. A scoreboard holds the tiles of the running LOAD,
// STORE and arithmetic command, and each completion goes to the crossing
// with its flags and the cycles since its issue.
module dla_seq (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        flush,

  input  logic        head_valid,
  input  logic [28:0] head_word,
  output logic        head_take,
  output logic        head_retire,

  output logic        load_start,
  output logic [1:0]  load_tile,
  output logic [9:0]  load_last,
  input  logic        load_done,
  input  logic        load_short,
  input  logic        load_long,

  output logic        store_start,
  output logic [1:0]  store_tile,
  output logic [9:0]  store_count,
  input  logic        store_done,
  input  logic        store_ready,

  output logic        cmd_valid,
  output logic [4:0]  cmd_op,
  output logic [1:0]  cmd_src_x,
  output logic [1:0]  cmd_src_y,
  output logic [1:0]  cmd_dst,
  output logic [5:0]  cmd_k,
  output logic [8:0]  cmd_entries,
  output logic [7:0]  cmd_last_en,
  input  logic [7:0]  lane_done,
  input  logic [7:0]  lane_ovf,
  input  logic [7:0]  lane_dbz,
  input  logic [7:0]  lane_illegal,

  output logic [2:0]  done_count,
  output logic [4:0]  done_flags,
  output logic [23:0] done_cycles
);

  localparam logic [3:0] OP_ADD     = 4'd0;
  localparam logic [3:0] OP_SUB     = 4'd1;
  localparam logic [3:0] OP_CMP     = 4'd2;
  localparam logic [3:0] OP_ALIGN   = 4'd3;
  localparam logic [3:0] OP_MUL     = 4'd4;
  localparam logic [3:0] OP_RESCALE = 4'd5;
  localparam logic [3:0] OP_MULR    = 4'd6;
  localparam logic [3:0] OP_DIV     = 4'd7;
  localparam logic [3:0] OP_MOD     = 4'd8;
  localparam logic [3:0] OP_LOAD    = 4'd9;
  localparam logic [3:0] OP_STORE   = 4'd10;

  localparam logic [1:0] TILE_T = 2'd3;
  localparam logic [5:0] MAX_SCALE = 6'd38;

  // Head fields
  logic [3:0]  head_op;
  logic        head_rsvd;
  logic [1:0]  head_src_x;
  logic [1:0]  head_src_y;
  logic [1:0]  head_dst;
  logic [5:0]  head_k;
  logic [11:0] head_count;
  logic        head_arith;
  logic        head_two_source;
  logic        head_table_op;
  logic        head_k_ok;
  logic        head_count_ok;
  logic        head_arith_ok;
  logic        head_static_ok;
  logic [8:0]  head_entries;

  // Waiting command
  logic        wait_valid;
  logic        wait_load;
  logic [3:0]  wait_op;
  logic        wait_rsvd;
  logic [1:0]  wait_src_x;
  logic [1:0]  wait_src_y;
  logic [1:0]  wait_dst;
  logic [5:0]  wait_k;
  logic [6:0]  wait_k_limit;
  logic [3:0]  wait_tiles;
  logic        wait_static_ok;
  logic        wait_arith;
  logic        wait_is_load;
  logic        wait_is_store;
  logic [8:0]  wait_entries;
  logic [7:0]  wait_last_en;
  logic [9:0]  wait_stream_count;

  // Scale check
  logic [5:0]  scale [4];
  logic [5:0]  scale_x;
  logic [5:0]  scale_y;
  logic [6:0]  scale_sum;
  logic [6:0]  scale_aligned;
  logic        scale_ok;
  logic [5:0]  scale_result;
  logic        check_settle;
  logic        check_ready;
  logic        check_ok;
  logic [5:0]  check_scale;

  // Issue
  logic        tiles_free;
  logic        unit_free;
  logic        go;
  logic        issue_legal;
  logic        issue_illegal;
  logic        issue_arith;
  logic        issue_load;
  logic        issue_store;
  logic [5:0]  load_scale;

  // Running commands
  logic [3:0]  tile_busy;
  logic        arith_busy;
  logic        arith_report;
  logic [3:0]  arith_tiles;
  logic [1:0]  arith_dst;
  logic [5:0]  arith_scale;
  logic [7:0]  arith_seen;
  logic        arith_ovf;
  logic        arith_dbz;
  logic        arith_illegal;
  logic [23:0] arith_cycles;
  logic [2:0]  unit_issue;
  logic [2:0]  unit_busy;
  logic [11:0] count_low [3];
  logic [11:0] count_high [3];
  logic [2:0]  low_carry;
  logic [2:0]  count_full;
  logic        arith_complete;
  logic        arith_failed;
  logic        load_busy;
  logic        load_report;
  logic [3:0]  load_tiles;
  logic [23:0] load_cycles;
  logic        store_busy;
  logic        store_report;
  logic [3:0]  store_tiles;
  logic [23:0] store_cycles;

  logic        report_arith;
  logic        report_load;
  logic        report_store;

  // Decode
  assign head_op    = head_word[3:0];
  assign head_rsvd  = head_word[4];
  assign head_src_x = head_word[6:5];
  assign head_src_y = head_word[8:7];
  assign head_dst   = head_word[10:9];
  assign head_k     = head_word[16:11];
  assign head_count = head_word[28:17];

  assign head_arith = head_op <= OP_MOD;
  assign head_two_source = head_arith && head_op != OP_ALIGN && head_op != OP_RESCALE;
  assign head_table_op = head_op == OP_ALIGN || head_op == OP_RESCALE || head_op == OP_MULR;
  assign head_k_ok = head_k <= MAX_SCALE;

  always_comb begin
    if (head_arith) begin
      head_count_ok = head_count <= 12'd2048;
    end else if (head_op == OP_LOAD && head_dst == TILE_T) begin
      head_count_ok = head_count <= 12'd256;
    end else begin
      head_count_ok = head_count <= 12'd512;
    end
  end

  // RSVD on an arithmetic command goes on to the lanes, which report it
  // as illegal, so the bit stays live for the rounding-mode change.
  assign head_arith_ok = head_dst != TILE_T
                      && head_dst != head_src_x
                      && !(head_two_source && (head_src_y == head_src_x || head_src_y == head_dst))
                      && !(head_table_op && (head_src_x == TILE_T || !head_k_ok))
                      && !(head_op == OP_MULR && head_src_y == TILE_T);

  always_comb begin
    if (head_count == 12'd0 || !head_count_ok) begin
      head_static_ok = 1'b0;
    end else if (head_arith) begin
      head_static_ok = head_arith_ok;
    end else if (head_op == OP_LOAD) begin
      head_static_ok = !head_rsvd && head_k_ok;
    end else if (head_op == OP_STORE) begin
      head_static_ok = !head_rsvd;
    end else begin
      head_static_ok = 1'b0;
    end
  end

  assign head_entries = 9'((13'(head_count) + 13'd7) >> 3);

  // Waiting register
  // The waiting register refills only once it is empty, which keeps the
  // issue decision off the FIFO's read path.
  assign wait_load = head_valid && !flush && !wait_valid;
  assign head_take = wait_load;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || flush) begin
      wait_valid <= 1'b0;
    end else if (go) begin
      wait_valid <= 1'b0;
    end else if (wait_load) begin
      wait_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (wait_load) begin
      wait_op           <= head_op;
      wait_rsvd         <= head_rsvd;
      wait_src_x        <= head_src_x;
      wait_src_y        <= head_src_y;
      wait_dst          <= head_dst;
      wait_k            <= head_k;
      wait_k_limit      <= {1'b0, head_k} + 7'(MAX_SCALE);
      wait_tiles        <= (4'd1 << head_src_x) | (4'd1 << head_src_y) | (4'd1 << head_dst)
                           | {head_table_op, 3'b000};
      wait_static_ok    <= head_static_ok;
      wait_arith        <= head_arith;
      wait_is_load      <= head_op == OP_LOAD;
      wait_is_store     <= head_op == OP_STORE;
      wait_entries      <= head_entries;
      wait_stream_count <= head_count[9:0];
      for (int lane = 0; lane < 8; lane++) begin
        wait_last_en[lane] <= head_count[2:0] == 3'd0 || 3'(lane) < head_count[2:0];
      end
    end
  end

  // Scale rules
  // The operand scales are registered first and the rules are checked in
  // the next cycle, so the check takes two stages.
  always_ff @(posedge core_clk) begin
    scale_x <= scale[wait_src_x];
    scale_y <= scale[wait_src_y];
  end

  assign scale_sum = {1'b0, scale_x} + {1'b0, scale_y};
  assign scale_aligned = {1'b0, scale_x} + {1'b0, wait_k};

  always_comb begin
    case (wait_op)
      OP_ADD, OP_SUB, OP_MOD: begin
        scale_ok     = scale_x == scale_y;
        scale_result = scale_x;
      end
      OP_CMP: begin
        scale_ok     = scale_x == scale_y;
        scale_result = 6'd0;
      end
      OP_ALIGN: begin
        scale_ok     = scale_aligned <= 7'(MAX_SCALE);
        scale_result = scale_aligned[5:0];
      end
      OP_MUL: begin
        scale_ok     = scale_sum <= 7'(MAX_SCALE);
        scale_result = scale_sum[5:0];
      end
      OP_RESCALE: begin
        scale_ok     = wait_k <= scale_x;
        scale_result = scale_x - wait_k;
      end
      OP_MULR: begin
        scale_ok     = {1'b0, wait_k} <= scale_sum && scale_sum <= wait_k_limit;
        scale_result = 6'(scale_sum - {1'b0, wait_k});
      end
      OP_DIV: begin
        scale_ok     = scale_y <= scale_x;
        scale_result = scale_x - scale_y;
      end
      default: begin
        scale_ok     = 1'b1;
        scale_result = 6'd0;
      end
    endcase
  end

  // A command issues only after its tiles have been free for three cycles,
  // which covers both check stages. Scales change only with their tile's
  // busy flag, so the registered check still holds at issue. Tiles and
  // units are taken only by an issue, so what was free in the cycle before
  // is still free, and the issue decision needs no logic of its own.
  assign tiles_free = (wait_tiles & tile_busy) == 4'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      check_settle <= 1'b0;
      check_ready  <= 1'b0;
    end else begin
      check_settle <= wait_valid && !go && !flush && tiles_free;
      check_ready  <= check_settle && wait_valid && !go && !flush && tiles_free && unit_free;
    end
  end

  always_ff @(posedge core_clk) begin
    check_ok    <= wait_static_ok && scale_ok;
    check_scale <= scale_result;
  end

  // Issue
  always_comb begin
    if (wait_arith) begin
      unit_free = !arith_busy;
    end else if (wait_is_load) begin
      unit_free = !load_busy;
    end else if (wait_is_store) begin
      unit_free = !store_busy && store_ready;
    end else begin
      unit_free = 1'b1;
    end
  end

  assign go = check_ready && !flush;
  assign head_retire = go;
  assign issue_legal = go && check_ok;
  assign issue_illegal = go && !check_ok;
  assign issue_arith = issue_legal && wait_arith;
  assign issue_load = issue_legal && wait_is_load;
  assign issue_store = issue_legal && wait_is_store;

  // Unit commands
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_valid   <= 1'b0;
      load_start  <= 1'b0;
      store_start <= 1'b0;
    end else begin
      cmd_valid   <= issue_arith;
      load_start  <= issue_load;
      store_start <= issue_store;
    end
  end

  always_ff @(posedge core_clk) begin
    cmd_op      <= {wait_rsvd, wait_op};
    cmd_src_x   <= wait_src_x;
    cmd_src_y   <= wait_src_y;
    cmd_dst     <= wait_dst;
    cmd_k       <= wait_k;
    cmd_entries <= wait_entries;
    cmd_last_en <= wait_last_en;
    load_tile   <= wait_dst;
    load_scale  <= wait_k;
    load_last   <= wait_stream_count - 10'd1;
    store_tile  <= wait_src_x;
    store_count <= wait_stream_count;
  end

  // Lane completion
  // Lanes run in lockstep, but each lane's st_done is still collected.
  assign arith_complete = arith_busy && (arith_seen | lane_done) == 8'hFF;
  assign arith_failed = arith_illegal || lane_illegal != 8'd0;

  always_ff @(posedge core_clk) begin
    if (issue_arith) begin
      arith_seen    <= '0;
      arith_ovf     <= 1'b0;
      arith_dbz     <= 1'b0;
      arith_illegal <= 1'b0;
      arith_tiles   <= wait_tiles;
      arith_dst     <= wait_dst;
      arith_scale   <= check_scale;
    end else begin
      arith_seen    <= arith_seen | lane_done;
      arith_ovf     <= arith_ovf || lane_ovf != 8'd0;
      arith_dbz     <= arith_dbz || lane_dbz != 8'd0;
      arith_illegal <= arith_failed;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue_load) begin
      load_tiles <= wait_tiles;
    end
    if (issue_store) begin
      store_tiles <= wait_tiles;
    end
  end

  // Busy flags and scoreboard
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      arith_busy <= 1'b0;
      load_busy  <= 1'b0;
      store_busy <= 1'b0;
      tile_busy  <= '0;
    end else begin
      arith_busy <= issue_arith || (arith_busy && !arith_complete);
      load_busy  <= issue_load || (load_busy && !load_done);
      store_busy <= issue_store || (store_busy && !store_done);
      tile_busy  <= (tile_busy
                     & ~(arith_complete ? arith_tiles : 4'd0)
                     & ~(load_done ? load_tiles : 4'd0)
                     & ~(store_done ? store_tiles : 4'd0))
                  | (issue_legal ? wait_tiles : 4'd0);
    end
  end

  // A command that was running when the FIFO was flushed by a fabric reset
  // still completes, but it is no longer counted.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || flush) begin
      arith_report <= 1'b0;
      load_report  <= 1'b0;
      store_report <= 1'b0;
    end else begin
      if (issue_arith) begin
        arith_report <= 1'b1;
      end
      if (issue_load) begin
        load_report <= 1'b1;
      end
      if (issue_store) begin
        store_report <= 1'b1;
      end
    end
  end

  // Tile scales
  // A LOAD writes its scale a cycle after issue. Its tile is busy by then,
  // so no check can read the old value.
  always_ff @(posedge core_clk) begin
    for (int tile = 0; tile < 4; tile++) begin
      if (!core_rst_n) begin
        scale[tile] <= '0;
      end else if (load_start && load_tile == 2'(tile)) begin
        scale[tile] <= load_scale;
      end else if (arith_complete && !arith_failed && arith_dst == 2'(tile)) begin
        scale[tile] <= arith_scale;
      end
    end
  end

  // Cycle counts, one per unit
  // Each count is split into halves with a registered carry, which keeps
  // the increment short. It starts from the registered unit command at 2,
  // so it reads the cycles from issue to completion when the completion
  // arrives, and it stops at 2^24 - 1.
  assign unit_issue = {store_start, load_start, cmd_valid};
  assign unit_busy = {store_busy, load_busy, arith_busy};

  always_ff @(posedge core_clk) begin
    for (int unit = 0; unit < 3; unit++) begin
      if (unit_issue[unit]) begin
        count_low[unit]  <= 12'd2;
        count_high[unit] <= 12'd0;
        low_carry[unit]  <= 1'b0;
        count_full[unit] <= 1'b0;
      end else if (unit_busy[unit] && !count_full[unit]) begin
        count_low[unit]  <= count_low[unit] + 12'd1;
        low_carry[unit]  <= count_low[unit] == 12'hFFE;
        count_full[unit] <= count_low[unit] == 12'hFFE && count_high[unit] == 12'hFFF;
        if (low_carry[unit]) begin
          count_high[unit] <= count_high[unit] + 12'd1;
        end
      end
    end
  end

  assign arith_cycles = {count_high[0], count_low[0]};
  assign load_cycles = {count_high[1], count_low[1]};
  assign store_cycles = {count_high[2], count_low[2]};

  // Completion report
  assign report_arith = arith_complete && arith_report;
  assign report_load = load_done && load_report;
  assign report_store = store_done && store_report;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      done_count <= '0;
    end else begin
      done_count <= 3'(issue_illegal) + 3'(report_arith) + 3'(report_load) + 3'(report_store);
    end
  end

  always_ff @(posedge core_clk) begin
    done_flags[0] <= report_arith && (arith_ovf || lane_ovf != 8'd0);
    done_flags[1] <= report_arith && (arith_dbz || lane_dbz != 8'd0);
    done_flags[2] <= issue_illegal || (report_arith && arith_failed);
    done_flags[3] <= report_load && load_short;
    done_flags[4] <= report_load && load_long;
    if (report_arith) begin
      done_cycles <= arith_failed ? 24'd0 : arith_cycles;
    end else if (report_store) begin
      done_cycles <= store_cycles;
    end else if (report_load) begin
      done_cycles <= load_cycles;
    end else begin
      done_cycles <= 24'd0;
    end
  end

endmodule
