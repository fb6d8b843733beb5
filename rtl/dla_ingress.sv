// AXI4-Stream subordinate that writes LOAD beats into the lanes' tiles.
// The port is registered, and s_axis_tready comes from a flop. A tlast
// transfer at the port takes ready away in the next cycle, so no beat of the
// next packet is taken before its LOAD starts; ready stays up only where a
// discard's tlast is followed by a LOAD that is already running. After a core
// reset the ingress drops the rest of a packet that was open, unless the
// upstream engine was reset with us.
module dla_ingress (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         fabric_reset_seen,
  input  logic         upstream_reset,

  input  logic [511:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  input  logic         load_start,
  input  logic [1:0]   load_tile,
  input  logic [9:0]   load_last,
  output logic         load_done,
  output logic         load_short,
  output logic         load_long,

  output logic         wr_valid_low,
  output logic         wr_valid_high,
  output logic [1:0]   wr_tile,
  output logic [7:0]   wr_addr,
  output logic [511:0] wr_data,

  output logic         drop_active
);

  logic         beat_clk;
  logic [511:0] beat_data;
  logic         beat_last;
  logic         beat_valid;
  logic         beat_new;

  logic         packet_open;
  logic         open_now;
  logic         keep_open;

  logic         load_active;
  logic         load_table;
  logic         load_over;
  logic [1:0]   load_tile_q;
  logic [9:0]   beat_index;
  logic [9:0]   last_index;

  logic         consume;
  logic         port_last;
  logic         take_load;
  logic         at_last;
  logic         finish;
  logic         load_active_next;
  logic         drop_next;
  logic         write_beat;

  // Port register
  // The data flops load whenever tready is 1. A beat held while tready is 0
  // is therefore never overwritten.
  clock_gate u_beat_gate (
    .clk     (core_clk),
    .en      (s_axis_tready || !core_rst_n),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= s_axis_tdata;
    beat_last <= s_axis_tlast;
  end

  // beat_new must see a transfer in the last cycle before a reset, so it
  // follows the port without a reset of its own. tready is 0 in reset.
  always_ff @(posedge core_clk) begin
    beat_new <= s_axis_tready && s_axis_tvalid;
  end

  assign consume = beat_valid && (drop_active || load_active);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
    end else if (s_axis_tready) begin
      beat_valid <= s_axis_tvalid;
    end else if (consume) begin
      beat_valid <= 1'b0;
    end
  end

  // Packet tracking
  // packet_open survives a core reset alone. During the reset it also
  // decides whether the rest of the packet is dropped.
  assign open_now = beat_new ? !beat_last : packet_open;
  assign keep_open = open_now && !upstream_reset && !fabric_reset_seen;

  // Beat steering
  assign take_load = beat_valid && !drop_active && load_active;
  assign write_beat = take_load && !load_over;
  assign at_last = beat_index == last_index;
  assign finish = take_load && beat_last;

  assign wr_valid_low = write_beat && (load_table || !beat_index[0]);
  assign wr_valid_high = write_beat && (load_table || beat_index[0]);
  assign wr_tile = load_tile_q;
  assign wr_addr = load_table ? beat_index[7:0] : beat_index[8:1];
  assign wr_data = beat_data;

  // Ready for the next cycle
  // finish and the end of a discard come from the port register, a cycle
  // after the tlast transfer, so that transfer ends ready by itself.
  assign load_active_next = load_start || (load_active && !finish);
  assign drop_next = drop_active && !(consume && beat_last);
  assign port_last = s_axis_tready && s_axis_tvalid && s_axis_tlast;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      packet_open   <= keep_open;
      drop_active   <= keep_open;
      load_active   <= 1'b0;
      s_axis_tready <= 1'b0;
      load_done     <= 1'b0;
      load_short    <= 1'b0;
      load_long     <= 1'b0;
    end else begin
      packet_open   <= open_now;
      drop_active   <= drop_next;
      load_active   <= load_active_next;
      s_axis_tready <= port_last ? (drop_next && load_active_next)
                                 : (load_active_next || drop_next);
      load_done     <= finish;
      load_short    <= finish && !load_over && !at_last;
      load_long     <= finish && load_over;
    end
  end

  // LOAD position
  // At beat COUNT - 1 without tlast the index stops, so the tile address
  // never wraps and later beats are dropped.
  always_ff @(posedge core_clk) begin
    if (load_start) begin
      load_tile_q <= load_tile;
      load_table  <= load_tile == 2'd3;
      last_index  <= load_last;
      beat_index  <= '0;
      load_over   <= 1'b0;
    end else if (write_beat) begin
      if (at_last) begin
        load_over <= 1'b1;
      end else begin
        beat_index <= beat_index + 10'd1;
      end
    end
  end

endmodule
