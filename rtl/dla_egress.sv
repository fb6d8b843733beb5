// AXI4-Stream manager that sends a STORE's tile out of the lanes. Reads are
// issued only against free credits, one for each slot of the skid buffer
// and one for the output register, so the buffer always has room for what
// the spine returns whatever m_axis_tready does. After a core reset that
// cut a packet, the egress holds tvalid at 0 until software releases it.
module dla_egress (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         fabric_reset_seen,
  input  logic         egress_release,

  input  logic         store_start,
  input  logic [1:0]   store_tile,
  input  logic [9:0]   store_count,
  output logic         store_done,
  output logic         store_ready,
  output logic         hold,

  output logic         rd_valid_low,
  output logic         rd_valid_high,
  output logic [1:0]   rd_tile,
  output logic [7:0]   rd_addr,
  input  logic         resp_valid,
  input  logic [511:0] resp_data,

  output logic [511:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast
);

  localparam int DEPTH = 8;
  localparam logic [3:0] CREDITS = 4'(DEPTH + 1);

  logic [511:0] skid [DEPTH];
  logic [2:0]   write_slot;
  logic [7:0]   read_select;
  logic [511:0] skid_head;
  logic [3:0]   skid_count;
  logic [3:0]   credits;

  logic         store_active;
  logic [1:0]   store_tile_q;
  logic [9:0]   issue_left;
  logic [8:0]   issue_beat;
  logic [9:0]   out_left;

  logic         issue;
  logic         transfer;
  logic         last_transfer_q;
  logic         last_transfer;
  logic         packet_open;
  logic         open_now;
  logic         keep_open;

  // Read issue
  assign issue = store_active && issue_left != 10'd0 && credits != 4'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rd_valid_low  <= 1'b0;
      rd_valid_high <= 1'b0;
    end else begin
      rd_valid_low  <= issue && !issue_beat[0];
      rd_valid_high <= issue && issue_beat[0];
    end
  end

  always_ff @(posedge core_clk) begin
    rd_tile <= store_tile_q;
    rd_addr <= issue_beat[8:1];
  end

  // Skid buffer
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic         slot_en;
    logic         slot_clk;
    logic [511:0] slot_data;

    assign slot_en = (resp_valid && write_slot == 3'(slot)) || !core_rst_n;

    clock_gate u_gate (
      .clk     (core_clk),
      .en      (slot_en),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= resp_data;
    end

    assign skid[slot] = slot_data;
  end

  // Skid head
  // The read pointer is one-hot, so each select bit fans out to only one
  // slot's 512 bits and the head mux stays a shallow AND-OR.
  always_comb begin
    skid_head = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      skid_head = skid_head | (skid[slot] & {512{read_select[slot]}});
    end
  end

  // Output register
  // m_axis_tready arrives late, so every register that depends on it takes
  // one of two next values computed from flops alone, and the ready signal
  // drives only the final select.
  logic         skid_ready;
  logic         load_idle;
  logic         load_busy;
  logic         valid_idle;
  logic         valid_busy;
  logic         last_idle;
  logic         last_busy;
  logic [7:0]   select_turned;
  logic [3:0]   count_base;
  logic [3:0]   credits_base;
  logic [9:0]   left_turned;

  assign skid_ready = skid_count != 4'd0;

  assign load_idle = skid_ready && !m_axis_tvalid;
  assign load_busy = skid_ready;

  assign transfer = m_axis_tvalid && m_axis_tready;
  assign last_transfer = transfer && m_axis_tlast;

  assign valid_idle = m_axis_tvalid || skid_ready;
  assign valid_busy = skid_ready;
  assign last_idle = load_idle ? out_left == 10'd1 : m_axis_tlast;
  assign last_busy = skid_ready ? out_left == 10'd1 : m_axis_tlast;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= valid_busy;
      m_axis_tlast  <= last_busy;
    end else begin
      m_axis_tvalid <= valid_idle;
      m_axis_tlast  <= last_idle;
    end
  end

  // The data loads whenever no beat is held, even from an empty skid, so
  // that its enable does not wait for the skid count.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      m_axis_tdata <= '0;
    end else if (m_axis_tready || !m_axis_tvalid) begin
      m_axis_tdata <= skid_head;
    end
  end

  // Pointers and credits
  assign select_turned = {read_select[DEPTH-2:0], read_select[DEPTH-1]};
  assign count_base = skid_count + {3'd0, resp_valid};
  assign credits_base = credits - {3'd0, issue};
  assign left_turned = out_left - 10'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_slot  <= '0;
      read_select <= DEPTH'(1);
      skid_count  <= '0;
      credits     <= CREDITS;
    end else begin
      if (resp_valid) begin
        write_slot <= write_slot + 3'd1;
      end
      if (m_axis_tready) begin
        read_select <= load_busy ? select_turned : read_select;
        skid_count  <= count_base - {3'd0, load_busy};
        credits     <= credits_base + {3'd0, m_axis_tvalid};
      end else begin
        read_select <= load_idle ? select_turned : read_select;
        skid_count  <= count_base - {3'd0, load_idle};
        credits     <= credits_base;
      end
    end
  end

  // The end of a STORE is taken a cycle late, which keeps the STORE logic
  // off the m_axis_tready path. Credits return at once, because nine are
  // just enough to cover the read round trip at full rate.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_transfer_q <= 1'b0;
    end else begin
      last_transfer_q <= last_transfer;
    end
  end

  // STORE progress
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      store_active <= 1'b0;
      store_done   <= 1'b0;
    end else begin
      if (store_start) begin
        store_active <= 1'b1;
      end else if (last_transfer_q) begin
        store_active <= 1'b0;
      end
      store_done <= last_transfer_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (store_start) begin
      store_tile_q <= store_tile;
      issue_left   <= store_count;
      issue_beat   <= '0;
      out_left     <= store_count;
    end else begin
      if (issue) begin
        issue_left <= issue_left - 10'd1;
        issue_beat <= issue_beat + 9'd1;
      end
      if (m_axis_tready ? load_busy : load_idle) begin
        out_left <= left_turned;
      end
    end
  end

  // Packet tracking and hold
  // packet_open survives a core reset alone. A release also closes it,
  // since the receiver has dropped its open packet by then.
  assign open_now = transfer ? !m_axis_tlast : packet_open;
  assign keep_open = open_now && !egress_release && !fabric_reset_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      packet_open <= keep_open;
      hold        <= keep_open;
    end else begin
      packet_open <= open_now && !(hold && egress_release);
      hold        <= hold && !egress_release;
    end
  end

  assign store_ready = !store_active && !hold;

endmodule
