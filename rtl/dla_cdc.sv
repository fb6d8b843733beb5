// Command FIFO and completion crossing between fabric_clk and core_clk.
// Commands pass through an eight-entry FIFO with Gray pointers, and a slot
// is freed only when the sequencer issues its command. Completions go back
// as one held report of their count, ORed flags and last OP_CYCLES, under a
// toggle handshake. Both halves are reset as one unit. Each side latches its
// own reset as a request and keeps its half in reset until the other side
// echoes it, so that a reset too short for the other clock still empties
// both halves.
module dla_cdc (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [28:0] push_word,
  output logic        cmd_ready,
  output logic        fabric_fifo_reset,
  output logic        report_valid,
  output logic [4:0]  report_count,
  output logic [4:0]  report_flags,
  output logic [23:0] report_cycles,
  input  logic [1:0]  ctrl_bits,
  output logic        status_core_reset,
  output logic        status_egress_hold,
  output logic        status_ingress_drop,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        head_valid,
  output logic [28:0] head_word,
  input  logic        head_take,
  input  logic        head_retire,
  output logic        core_fifo_reset,
  output logic        fabric_reset_seen,
  input  logic [2:0]  done_count,
  input  logic [4:0]  done_flags,
  input  logic [23:0] done_cycles,
  input  logic        egress_hold,
  input  logic        ingress_drop,
  output logic        upstream_reset,
  output logic        egress_release
);

  logic [28:0] fifo_mem [8];

  logic        fabric_req;
  logic        fabric_pend;
  logic        fabric_ack;
  logic        fabric_req_next;
  logic        core_req_sync;
  logic        core_ack_sync;
  logic [3:0]  write_ptr;
  logic [3:0]  write_ptr_next;
  logic [3:0]  write_gray;
  logic [3:0]  free_gray_sync;
  logic [3:0]  free_ptr_seen;
  logic [3:0]  fifo_used;
  logic        push_take;
  logic        report_req_sync;
  logic        report_ack;
  logic        report_new;

  logic        core_req;
  logic        core_pend;
  logic        core_ack;
  logic        core_req_next;
  logic        fabric_req_sync;
  logic        fabric_ack_sync;
  logic        core_reset_flag;
  logic [3:0]  read_ptr;
  logic [3:0]  read_ptr_next;
  logic [3:0]  read_gray;
  logic [7:0]  read_select;
  logic [28:0] read_word;
  logic [3:0]  free_ptr;
  logic [3:0]  free_ptr_next;
  logic [3:0]  free_gray;
  logic [3:0]  write_gray_sync;
  logic        fifo_empty;
  logic        head_load;
  logic        report_req;
  logic        report_ack_sync;
  logic        report_send;
  logic [4:0]  pending_count;
  logic [4:0]  pending_flags;
  logic [23:0] pending_cycles;
  logic [4:0]  held_count;
  logic [4:0]  held_flags;
  logic [23:0] held_cycles;

  // Joint reset, fabric half
  // The request flops are driven by the reset itself. A new request waits
  // until the echo of the previous one has gone, and fabric_pend keeps the
  // half in reset meanwhile.
  assign fabric_req_next = fabric_req ? !(core_ack_sync && fabric_rst_n)
                                      : ((!fabric_rst_n || fabric_pend) && !core_ack_sync);

  always_ff @(posedge fabric_clk) begin
    fabric_req  <= fabric_req_next;
    fabric_pend <= (fabric_pend || !fabric_rst_n) && !fabric_req_next;
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_ack <= 1'b0;
    end else begin
      fabric_ack <= core_req_sync;
    end
  end

  assign fabric_fifo_reset = !fabric_rst_n || fabric_req || fabric_pend || core_req_sync;

  // Handshake synchronisers of the fabric half
  // The fabric reset clears both, so the request rises by the second reset
  // cycle even while the core's echo is still unknown after power-up. A
  // request dropped before the reset stays low for at least two cycles and
  // the core's echo falls within four core cycles, so no stale echo can end
  // the new request.
  sync_2ff u_sync_core_req (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_req),
    .q     (core_req_sync)
  );

  sync_2ff u_sync_core_ack (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_ack),
    .q     (core_ack_sync)
  );

  // Write pointer
  // The pushed or held value is kept as a net of its own, so that the reset
  // stays the last gate before the flops. Otherwise synthesis folds it into
  // the toggle of bit 3, which a gate-level simulation keeps unknown.
  assign push_take = push && !fabric_fifo_reset;
  assign write_ptr_next = write_ptr + 4'd1;

  (* keep *) logic [3:0] write_ptr_held;
  (* keep *) logic [3:0] write_gray_held;

  assign write_ptr_held = push ? write_ptr_next : write_ptr;
  assign write_gray_held = push ? write_ptr_next ^ (write_ptr_next >> 1) : write_gray;

  always_ff @(posedge fabric_clk) begin
    if (fabric_fifo_reset) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else begin
      write_ptr  <= write_ptr_held;
      write_gray <= write_gray_held;
    end
  end

  sync_2ff #(.WIDTH(4)) u_sync_free_gray (
    .clk   (fabric_clk),
    .rst_n (!fabric_fifo_reset),
    .d     (free_gray),
    .q     (free_gray_sync)
  );

  assign free_ptr_seen[3] = free_gray_sync[3];
  assign free_ptr_seen[2] = free_ptr_seen[3] ^ free_gray_sync[2];
  assign free_ptr_seen[1] = free_ptr_seen[2] ^ free_gray_sync[1];
  assign free_ptr_seen[0] = free_ptr_seen[1] ^ free_gray_sync[0];

  // Space check
  // A push in its data phase already holds a slot, so it counts here.
  assign fifo_used = write_ptr - free_ptr_seen;
  assign cmd_ready = !fabric_fifo_reset
                  && !core_ack_sync
                  && !status_core_reset
                  && !fifo_used[3]
                  && !(push && fifo_used == 4'd7);

  // FIFO entries
  // An entry is written by the push that advances the write pointer past it,
  // so the core's synchronised pointer covers it only after the write. The
  // joint reset also loads every entry, once, on the edge where the core's
  // echo ends the fabric request: the core half is flushed from before that
  // echo until after the request's fall has crossed, and the write pointer
  // is 0 by then, so the core reads no entry that changes.
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic        entry_en;
    logic        entry_clk;
    logic [28:0] entry_word;

    assign entry_en = (push_take && write_ptr[2:0] == 3'(entry)) || (fabric_req && core_ack_sync);

    clock_gate u_gate (
      .clk     (fabric_clk),
      .en      (entry_en),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= push_word;
    end

    assign fifo_mem[entry] = entry_word;
  end

  // Completion report, fabric half
  sync_2ff u_sync_report_req (
    .clk   (fabric_clk),
    .rst_n (!fabric_fifo_reset),
    .d     (report_req),
    .q     (report_req_sync)
  );

  assign report_new = report_req_sync != report_ack;

  always_ff @(posedge fabric_clk) begin
    if (fabric_fifo_reset) begin
      report_ack   <= 1'b0;
      report_valid <= 1'b0;
    end else begin
      report_valid <= report_new;
      if (report_new) begin
        report_ack <= !report_ack;
      end
    end
  end

  // Report word, qualified by the synchronised request
  always_ff @(posedge fabric_clk) begin
    if (report_new) begin
      report_count  <= held_count;
      report_flags  <= held_flags;
      report_cycles <= held_cycles;
    end
  end

  // Status levels
  sync_2ff #(.WIDTH(3)) u_sync_status (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     ({ingress_drop, egress_hold, core_reset_flag}),
    .q     ({status_ingress_drop, status_egress_hold, status_core_reset})
  );

  // Joint reset, core half
  assign core_req_next = core_req ? !(fabric_ack_sync && core_rst_n)
                                  : ((!core_rst_n || core_pend) && !fabric_ack_sync);

  always_ff @(posedge core_clk) begin
    core_req  <= core_req_next;
    core_pend <= (core_pend || !core_rst_n) && !core_req_next;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ack        <= 1'b0;
      core_reset_flag <= 1'b1;
    end else begin
      core_ack        <= fabric_req_sync && core_fifo_reset;
      core_reset_flag <= 1'b0;
    end
  end

  // The core half is held by a register, which keeps the reset and flush
  // nets off the sequencer's issue path. The echo waits for that register,
  // so it still follows the reset of the pointers.
  always_ff @(posedge core_clk) begin
    core_fifo_reset <= !core_rst_n || core_req_next || core_pend || fabric_req_sync;
  end

  // The ingress and egress must see a fabric reset during a core reset, so
  // this synchroniser is not cleared by the core reset. It follows the reset
  // itself, not the joint-reset request, which outlasts the fabric reset by
  // the echo's round trip: a core reset that began in that window took the
  // request for a fabric reset and closed the open packets.
  sync_2ff u_sync_fabric_reset (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (!fabric_rst_n),
    .q     (fabric_reset_seen)
  );

  sync_2ff u_sync_fabric_req (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (fabric_req),
    .q     (fabric_req_sync)
  );

  sync_2ff u_sync_fabric_ack (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (fabric_ack),
    .q     (fabric_ack_sync)
  );

  // Read pointers and head word
  // The head word and the sequencer's waiting command keep their slots
  // until issue, so the FIFO holds eight commands in all.
  sync_2ff #(.WIDTH(4)) u_sync_write_gray (
    .clk   (core_clk),
    .rst_n (!core_fifo_reset),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign fifo_empty = write_gray_sync == read_gray;
  assign head_load = !fifo_empty && (!head_valid || head_take);
  assign read_ptr_next = read_ptr + 4'd1;
  assign free_ptr_next = free_ptr + 4'd1;

  always_ff @(posedge core_clk) begin
    if (core_fifo_reset) begin
      read_ptr    <= '0;
      read_gray   <= '0;
      read_select <= 8'd1;
      head_valid  <= 1'b0;
    end else if (head_load) begin
      read_ptr    <= read_ptr_next;
      read_gray   <= read_ptr_next ^ (read_ptr_next >> 1);
      read_select <= {read_select[6:0], read_select[7]};
      head_valid  <= 1'b1;
    end else if (head_take) begin
      head_valid  <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_fifo_reset) begin
      free_ptr  <= '0;
      free_gray <= '0;
    end else if (head_retire) begin
      free_ptr  <= free_ptr_next;
      free_gray <= free_ptr_next ^ (free_ptr_next >> 1);
    end
  end

  // FIFO word, qualified by the synchronised write pointer
  // A one-hot copy of the read pointer selects the entry, which keeps the
  // word mux shallow.
  always_comb begin
    read_word = '0;
    for (int entry = 0; entry < 8; entry++) begin
      read_word = read_word | (fifo_mem[entry] & {29{read_select[entry]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_load) begin
      head_word <= read_word;
    end
  end

  // Completion report, core half
  sync_2ff u_sync_report_ack (
    .clk   (core_clk),
    .rst_n (!core_fifo_reset),
    .d     (report_ack),
    .q     (report_ack_sync)
  );

  assign report_send = (report_req == report_ack_sync) && (pending_count != 5'd0);

  always_ff @(posedge core_clk) begin
    if (core_fifo_reset) begin
      report_req    <= 1'b0;
      pending_count <= '0;
      pending_flags <= '0;
    end else if (report_send) begin
      report_req    <= !report_req;
      pending_count <= {2'b00, done_count};
      pending_flags <= done_flags;
    end else begin
      pending_count <= pending_count + {2'b00, done_count};
      pending_flags <= pending_flags | done_flags;
    end
  end

  always_ff @(posedge core_clk) begin
    if (done_count != 3'd0) begin
      pending_cycles <= done_cycles;
    end
  end

  always_ff @(posedge core_clk) begin
    if (report_send) begin
      held_count  <= pending_count;
      held_flags  <= pending_flags;
      held_cycles <= pending_cycles;
    end
  end

  // Control levels
  // CTRL must be valid during a core reset, so these flops follow CTRL
  // through it.
  sync_2ff #(.WIDTH(2)) u_sync_ctrl (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (ctrl_bits),
    .q     ({egress_release, upstream_reset})
  );

endmodule
