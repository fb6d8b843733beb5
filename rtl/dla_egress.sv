// AXI4-Stream manager that sends a STORE's tile out of the lanes. Reads are
// issued only against free credits, one for each slot of the skid buffer,
// so the buffer always has room for what the spine returns. A two-entry
// output stage beside the pins takes m_axis_tready, and the skid behind it
// sees only the stage's registered spare flag. After a core reset that cut
// a packet, the egress holds tvalid at 0 until software releases it.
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
  localparam logic [3:0] CREDITS = 4'(DEPTH);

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
  logic [9:0]   resp_left;
  logic [DEPTH-1:0] slot_last;
  logic         head_last;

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

  // Each slot also keeps whether its beat ends the STORE, counted on the
  // response side so that tlast needs no counter behind m_axis_tready.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_last <= '0;
    end else if (resp_valid) begin
      slot_last[write_slot] <= resp_left == 10'd1;
    end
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

  assign head_last = (slot_last & read_select) != '0;

  // Output stage
  // The port register and a spare form a two-entry buffer. A beat leaves
  // the skid only while the spare is empty, and the spare copies every beat
  // that leaves, so m_axis_tready drives only the port register's load and
  // the spare's valid flag. The data register loads through a clock gate,
  // so that m_axis_tready reaches one gate enable rather than 512 data
  // selects, which missed setup at SS through their buffer tree. The gate
  // also opens during reset, so that the synchronous reset reaches it.
  logic         pop;
  logic         take;
  logic         data_en;
  logic         data_clk;
  logic         spare_valid;
  logic [511:0] spare_data;
  logic         spare_last;

  assign pop = skid_count != 4'd0 && !spare_valid;
  assign take = !m_axis_tvalid || m_axis_tready;
  assign transfer = m_axis_tvalid && m_axis_tready;
  assign last_transfer = transfer && m_axis_tlast;
  assign data_en = take || !core_rst_n;

  clock_gate u_data_gate (
    .clk     (core_clk),
    .en      (data_en),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else if (take) begin
      m_axis_tvalid <= spare_valid || pop;
      m_axis_tlast  <= spare_valid ? spare_last : head_last;
    end
  end

  always_ff @(posedge data_clk) begin
    if (!core_rst_n) begin
      m_axis_tdata <= '0;
    end else begin
      m_axis_tdata <= spare_valid ? spare_data : skid_head;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      spare_valid <= 1'b0;
    end else if (spare_valid) begin
      spare_valid <= !take;
    end else begin
      spare_valid <= pop && !take;
    end
  end

  // The spare also loads during reset, so that it holds the reset skid.
  always_ff @(posedge core_clk) begin
    if (pop || !core_rst_n) begin
      spare_data <= skid_head;
      spare_last <= head_last;
    end
  end

  // Pointers and credits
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
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      skid_count <= skid_count + {3'd0, resp_valid} - {3'd0, pop};
      credits    <= credits - {3'd0, issue} + {3'd0, pop};
    end
  end

  // STORE progress
  // The end of a STORE is taken a cycle late, which keeps the STORE logic
  // off the m_axis_tready path.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_transfer_q <= 1'b0;
    end else begin
      last_transfer_q <= last_transfer;
    end
  end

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
      resp_left    <= store_count;
    end else begin
      if (issue) begin
        issue_left <= issue_left - 10'd1;
        issue_beat <= issue_beat + 9'd1;
      end
      if (resp_valid) begin
        resp_left <= resp_left - 10'd1;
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
