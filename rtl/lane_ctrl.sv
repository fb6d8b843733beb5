// Command sequencer of the lane. It checks the operation code, reads the
// three table constants for ALIGN, RESCALE and MULR, then walks the entries:
// ADD, SUB and CMP stream one entry per cycle through lane_addsub, and the
// iterative operations start their unit once per entry while the next
// entry's operands are fetched. Every result goes to the same entry of DST,
// except a last entry that this lane does not own, and the command finishes
// in the cycle after its last result has been registered for writing.
module lane_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_start,
  input  logic [4:0]   cmd_op,
  input  logic [1:0]   cmd_dst,
  input  logic [5:0]   cmd_k,
  input  logic [8:0]   cmd_entries,
  input  logic         cmd_last_en,

  output logic         eng_x_read,
  output logic         eng_y_read,
  output logic [7:0]   eng_entry,
  output logic         eng_t_read,
  output logic [7:0]   eng_t_addr,
  output logic         eng_write,
  output logic [1:0]   eng_dst,
  output logic [7:0]   eng_wr_entry,
  output logic [127:0] eng_wr_data,
  input  logic         operand_valid,

  output logic         addsub_valid,
  output logic         addsub_subtract,
  output logic         addsub_compare,
  input  logic         addsub_done,
  input  logic [127:0] addsub_result,
  input  logic         addsub_ovf,

  output logic         booth_start,
  input  logic         booth_done,
  input  logic [127:0] booth_result,
  input  logic         booth_ovf,
  input  logic         booth_dbz,

  output logic         srt_start,
  input  logic         srt_done,
  input  logic [127:0] srt_result,
  input  logic         srt_ovf,
  input  logic         srt_dbz,

  output logic         finish,
  output logic         finish_ovf,
  output logic         finish_dbz,
  output logic         finish_illegal
);

  localparam logic [3:0] OP_SUB     = 4'd1;
  localparam logic [3:0] OP_CMP     = 4'd2;
  localparam logic [3:0] OP_ALIGN   = 4'd3;
  localparam logic [3:0] OP_RESCALE = 4'd5;
  localparam logic [3:0] OP_MULR    = 4'd6;
  localparam logic [3:0] OP_DIV     = 4'd7;
  localparam logic [3:0] OP_MOD     = 4'd8;

  logic [3:0] op;
  logic       illegal;
  logic       is_stream;
  logic       is_srt;
  logic       is_unary;
  logic       needs_table;
  logic       accept;
  logic [7:0] last_entry;

  logic       active_q;
  logic       table_q;
  logic [1:0] table_step_q;
  logic [7:0] read_entry_q;
  logic       read_more_q;
  logic [7:0] write_entry_q;
  logic       final_q;
  logic       ovf_seen_q;
  logic       dbz_seen_q;

  logic       first_read;
  logic       next_read;
  logic       operands_ready;
  logic       operands_ready_q;
  logic       unit_busy_q;
  logic       unit_done;
  logic       start_d;
  logic       start_q;

  logic       wb_stream_q;
  logic       wb_srt_q;
  logic       result_valid;
  logic       result_ovf;
  logic       result_dbz;
  logic       last_write;

  // Operation decode
  assign op          = cmd_op[3:0];
  assign illegal     = cmd_op[4] || op > OP_MOD;
  assign is_stream   = op <= OP_CMP;
  assign is_srt      = op == OP_DIV || op == OP_MOD;
  assign is_unary    = op == OP_ALIGN || op == OP_RESCALE;
  assign needs_table = op == OP_ALIGN || op == OP_RESCALE || op == OP_MULR;
  assign accept      = cmd_start && !illegal;
  assign last_entry  = 8'(cmd_entries - 9'd1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      active_q <= 1'b0;
    else if (accept)
      active_q <= 1'b1;
    else if (final_q)
      active_q <= 1'b0;
  end

  // Table constants K, 64 + K and 128 + K
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_q      <= 1'b0;
      table_step_q <= 2'd0;
    end else if (accept && needs_table) begin
      table_q      <= 1'b1;
      table_step_q <= 2'd1;
    end else if (table_q) begin
      table_q      <= table_step_q != 2'd2;
      table_step_q <= table_step_q + 2'd1;
    end
  end

  assign eng_t_read = (accept && needs_table) || table_q;
  assign eng_t_addr = {table_q ? table_step_q : 2'd0, cmd_k};

  // Operand reads. The first entry is read right after the command (or with
  // the last table read), later ones every cycle when streaming, or in the
  // cycle the unit starts on the previous entry.
  assign first_read = (accept && !needs_table) || (table_q && table_step_q == 2'd2);
  assign next_read  = active_q && read_more_q && (is_stream || start_q);
  assign eng_x_read = first_read || next_read;
  assign eng_y_read = eng_x_read && !is_unary;
  assign eng_entry  = first_read ? 8'd0 : read_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_entry_q <= 8'd0;
      read_more_q  <= 1'b0;
    end else if (eng_x_read) begin
      read_entry_q <= eng_entry + 8'd1;
      read_more_q  <= eng_entry != last_entry;
    end
  end

  // Streaming operations. The adder's controls are registered from the held
  // command because they fan out to every operand bit.
  assign addsub_valid = operand_valid && is_stream;

  always_ff @(posedge clk) begin
    addsub_subtract <= op == OP_SUB || op == OP_CMP;
    addsub_compare  <= op == OP_CMP;
  end

  // Iterative unit start, one entry at a time
  assign unit_done      = is_srt ? srt_done : booth_done;
  assign operands_ready = operands_ready_q || operand_valid;
  assign start_d        = active_q && !is_stream && operands_ready && !start_q && (!unit_busy_q || unit_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q          <= 1'b0;
      unit_busy_q      <= 1'b0;
      operands_ready_q <= 1'b0;
    end else begin
      start_q          <= start_d;
      unit_busy_q      <= start_q || (unit_busy_q && !unit_done);
      operands_ready_q <= active_q && !is_stream && operands_ready && !start_d;
    end
  end

  assign booth_start = start_q && !is_srt;
  assign srt_start   = start_q && is_srt;

  // Result write-back
  // The write-back select is registered from the held command, one cycle
  // behind it: no result arrives in the cycle a command starts, since the
  // previous command has ended and the new one has only begun its reads.
  // This keeps the operation decode off the 128-bit write-data path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_stream_q <= 1'b1;
      wb_srt_q    <= 1'b0;
    end else begin
      wb_stream_q <= is_stream;
      wb_srt_q    <= is_srt;
    end
  end

  always_comb begin
    if (wb_stream_q) begin
      result_valid = addsub_done;
      eng_wr_data  = addsub_result;
      result_ovf   = addsub_ovf;
      result_dbz   = 1'b0;
    end else if (wb_srt_q) begin
      result_valid = srt_done;
      eng_wr_data  = srt_result;
      result_ovf   = srt_ovf;
      result_dbz   = srt_dbz;
    end else begin
      result_valid = booth_done;
      eng_wr_data  = booth_result;
      result_ovf   = booth_ovf;
      result_dbz   = booth_dbz;
    end
  end

  assign last_write   = write_entry_q == last_entry;
  assign eng_write    = result_valid && (cmd_last_en || !last_write);
  assign eng_dst      = cmd_dst;
  assign eng_wr_entry = write_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry_q <= 8'd0;
      final_q       <= 1'b0;
    end else begin
      final_q <= result_valid && last_write;
      if (accept)
        write_entry_q <= 8'd0;
      else if (result_valid)
        write_entry_q <= write_entry_q + 8'd1;
    end
  end

  // Flags of the written rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ovf_seen_q <= 1'b0;
      dbz_seen_q <= 1'b0;
    end else if (accept) begin
      ovf_seen_q <= 1'b0;
      dbz_seen_q <= 1'b0;
    end else if (eng_write) begin
      ovf_seen_q <= ovf_seen_q || result_ovf;
      dbz_seen_q <= dbz_seen_q || result_dbz;
    end
  end

  assign finish         = final_q || (cmd_start && illegal);
  assign finish_ovf     = final_q && ovf_seen_q;
  assign finish_dbz     = final_q && dbz_seen_q;
  assign finish_illegal = cmd_start && illegal;

endmodule
