// Top of the Leery-DLA lane array. Eight lanes stand in two rows about a
// spine that carries the command, the write bus and the read data, with one
// register stage at each lane column. Column q serves lanes q and q + 4 and
// quarter q of every beat. The ingress and the AHB side sit at the west end,
// the sequencer at the centre and the egress at the east end.
module leery_dla (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  input  logic [511:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  output logic [511:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  // AHB-Lite burst and protection are not used by this subordinate
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  // The top's own chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [115:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [115:0] scan_out
);

  logic         core_rst_n_sync;
  logic         core_rst_n_q;

  // AHB side and crossing
  logic         push;
  logic [28:0]  push_word;
  logic         cmd_ready;
  logic         fabric_fifo_reset;
  logic         report_valid;
  logic [4:0]   report_count;
  logic [4:0]   report_flags;
  logic [23:0]  report_cycles;
  logic         status_core_reset;
  logic         status_egress_hold;
  logic         status_ingress_drop;
  logic [1:0]   ctrl_bits;
  logic         head_valid;
  logic [28:0]  head_word;
  logic         head_take;
  logic         head_retire;
  logic         core_fifo_reset;
  logic         fabric_reset_seen;
  logic         upstream_reset;
  logic         egress_release;
  logic [2:0]   done_count;
  logic [4:0]   done_flags;
  logic [23:0]  done_cycles;

  // Units
  logic         load_start;
  logic [1:0]   load_tile;
  logic [9:0]   load_last;
  logic         load_done;
  logic         load_short;
  logic         load_long;
  logic         ingress_drop;
  logic         store_start;
  logic [1:0]   store_tile;
  logic [9:0]   store_count;
  logic         store_done;
  logic         store_ready;
  logic         egress_hold;

  logic         seq_cmd_valid;
  logic [4:0]   seq_cmd_op;
  logic [1:0]   seq_cmd_src_x;
  logic [1:0]   seq_cmd_src_y;
  logic [1:0]   seq_cmd_dst;
  logic [5:0]   seq_cmd_k;
  logic [8:0]   seq_cmd_entries;
  logic [7:0]   seq_cmd_last_en;

  logic         ingress_wr_valid_low;
  logic         ingress_wr_valid_high;
  logic [1:0]   ingress_wr_tile;
  logic [7:0]   ingress_wr_addr;
  logic [511:0] ingress_wr_data;

  logic         egress_rd_valid_low;
  logic         egress_rd_valid_high;
  logic [1:0]   egress_rd_tile;
  logic [7:0]   egress_rd_addr;
  logic         egress_resp_valid;
  logic [511:0] egress_resp_data;

  // Spine registers, one set per column
  logic [3:0]   column_rst_n;
  logic [3:0]   column_cmd_valid;
  logic [4:0]   column_cmd_op [4];
  logic [1:0]   column_cmd_src_x [4];
  logic [1:0]   column_cmd_src_y [4];
  logic [1:0]   column_cmd_dst [4];
  logic [5:0]   column_cmd_k [4];
  logic [8:0]   column_cmd_entries [4];
  logic [3:0]   column_last_en_low;
  logic [3:0]   column_last_en_high;
  logic [3:0]   column_wr_valid_low;
  logic [3:0]   column_wr_valid_high;
  logic [1:0]   column_wr_tile [4];
  logic [7:0]   column_wr_addr [4];
  logic [127:0] column_wr_data [4];
  logic [3:0]   column_rd_valid_low;
  logic [3:0]   column_rd_valid_high;
  logic [1:0]   column_rd_tile [4];
  logic [7:0]   column_rd_addr [4];
  logic [127:0] column_rd_data [4];

  // Lane outputs and their spine registers
  // A lane of the upper row answers in step with its column's lower lane,
  // so only lane 4's read valid is needed besides those of lanes 0 to 3.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   lane_rd_resp_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0] lane_rd_data [8];
  logic [7:0]   lane_st_done;
  logic [7:0]   lane_st_ovf;
  logic [7:0]   lane_st_dbz;
  logic [7:0]   lane_st_illegal;
  logic [7:0]   lane_done;
  logic [7:0]   lane_ovf;
  logic [7:0]   lane_dbz;
  logic [7:0]   lane_illegal;

  // Core reset
  reset_sync u_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_n_sync)
  );

  // The top's own logic takes the reset through one register, as the lanes
  // do through their column registers, so that both leave reset together
  // and the reset net starts from a flop.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      core_rst_n_q <= 1'b0;
    end else begin
      core_rst_n_q <= 1'b1;
    end
  end

  // Registers and crossing
  dla_regs u_regs (
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_n),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .push                (push),
    .push_word           (push_word),
    .cmd_ready           (cmd_ready),
    .fifo_reset          (fabric_fifo_reset),
    .report_valid        (report_valid),
    .report_count        (report_count),
    .report_flags        (report_flags),
    .report_cycles       (report_cycles),
    .status_core_reset   (status_core_reset),
    .status_egress_hold  (status_egress_hold),
    .status_ingress_drop (status_ingress_drop),
    .ctrl_bits           (ctrl_bits)
  );

  dla_cdc u_cdc (
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_n),
    .scan_en             (scan_en),
    .push                (push),
    .push_word           (push_word),
    .cmd_ready           (cmd_ready),
    .fabric_fifo_reset   (fabric_fifo_reset),
    .report_valid        (report_valid),
    .report_count        (report_count),
    .report_flags        (report_flags),
    .report_cycles       (report_cycles),
    .ctrl_bits           (ctrl_bits),
    .status_core_reset   (status_core_reset),
    .status_egress_hold  (status_egress_hold),
    .status_ingress_drop (status_ingress_drop),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n_q),
    .head_valid          (head_valid),
    .head_word           (head_word),
    .head_take           (head_take),
    .head_retire         (head_retire),
    .core_fifo_reset     (core_fifo_reset),
    .fabric_reset_seen   (fabric_reset_seen),
    .done_count          (done_count),
    .done_flags          (done_flags),
    .done_cycles         (done_cycles),
    .egress_hold         (egress_hold),
    .ingress_drop        (ingress_drop),
    .upstream_reset      (upstream_reset),
    .egress_release      (egress_release)
  );

  // Sequencer
  dla_seq u_seq (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_q),
    .flush        (core_fifo_reset),
    .head_valid   (head_valid),
    .head_word    (head_word),
    .head_take    (head_take),
    .head_retire  (head_retire),
    .load_start   (load_start),
    .load_tile    (load_tile),
    .load_last    (load_last),
    .load_done    (load_done),
    .load_short   (load_short),
    .load_long    (load_long),
    .store_start  (store_start),
    .store_tile   (store_tile),
    .store_count  (store_count),
    .store_done   (store_done),
    .store_ready  (store_ready),
    .cmd_valid    (seq_cmd_valid),
    .cmd_op       (seq_cmd_op),
    .cmd_src_x    (seq_cmd_src_x),
    .cmd_src_y    (seq_cmd_src_y),
    .cmd_dst      (seq_cmd_dst),
    .cmd_k        (seq_cmd_k),
    .cmd_entries  (seq_cmd_entries),
    .cmd_last_en  (seq_cmd_last_en),
    .lane_done    (lane_done),
    .lane_ovf     (lane_ovf),
    .lane_dbz     (lane_dbz),
    .lane_illegal (lane_illegal),
    .done_count   (done_count),
    .done_flags   (done_flags),
    .done_cycles  (done_cycles)
  );

  // Streams
  dla_ingress u_ingress (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n_q),
    .scan_en           (scan_en),
    .fabric_reset_seen (fabric_reset_seen),
    .upstream_reset    (upstream_reset),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .load_start        (load_start),
    .load_tile         (load_tile),
    .load_last         (load_last),
    .load_done         (load_done),
    .load_short        (load_short),
    .load_long         (load_long),
    .wr_valid_low      (ingress_wr_valid_low),
    .wr_valid_high     (ingress_wr_valid_high),
    .wr_tile           (ingress_wr_tile),
    .wr_addr           (ingress_wr_addr),
    .wr_data           (ingress_wr_data),
    .drop_active       (ingress_drop)
  );

  dla_egress u_egress (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n_q),
    .scan_en           (scan_en),
    .fabric_reset_seen (fabric_reset_seen),
    .egress_release    (egress_release),
    .store_start       (store_start),
    .store_tile        (store_tile),
    .store_count       (store_count),
    .store_done        (store_done),
    .store_ready       (store_ready),
    .hold              (egress_hold),
    .rd_valid_low      (egress_rd_valid_low),
    .rd_valid_high     (egress_rd_valid_high),
    .rd_tile           (egress_rd_tile),
    .rd_addr           (egress_rd_addr),
    .resp_valid        (egress_resp_valid),
    .resp_data         (egress_resp_data),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tlast      (m_axis_tlast)
  );

  // Lane reset per column
  always_ff @(posedge core_clk) begin
    for (int column = 0; column < 4; column++) begin
      if (!core_rst_n_sync) begin
        column_rst_n[column] <= 1'b0;
      end else begin
        column_rst_n[column] <= 1'b1;
      end
    end
  end

  // Spine valid flags
  always_ff @(posedge core_clk) begin
    for (int column = 0; column < 4; column++) begin
      if (!core_rst_n_q) begin
        column_cmd_valid[column]     <= 1'b0;
        column_wr_valid_low[column]  <= 1'b0;
        column_wr_valid_high[column] <= 1'b0;
        column_rd_valid_low[column]  <= 1'b0;
        column_rd_valid_high[column] <= 1'b0;
      end else begin
        column_cmd_valid[column]     <= seq_cmd_valid;
        column_wr_valid_low[column]  <= ingress_wr_valid_low;
        column_wr_valid_high[column] <= ingress_wr_valid_high;
        column_rd_valid_low[column]  <= egress_rd_valid_low;
        column_rd_valid_high[column] <= egress_rd_valid_high;
      end
    end
  end

  // Spine command, write and read fields
  always_ff @(posedge core_clk) begin
    for (int column = 0; column < 4; column++) begin
      column_cmd_op[column]       <= seq_cmd_op;
      column_cmd_src_x[column]    <= seq_cmd_src_x;
      column_cmd_src_y[column]    <= seq_cmd_src_y;
      column_cmd_dst[column]      <= seq_cmd_dst;
      column_cmd_k[column]        <= seq_cmd_k;
      column_cmd_entries[column]  <= seq_cmd_entries;
      column_last_en_low[column]  <= seq_cmd_last_en[column];
      column_last_en_high[column] <= seq_cmd_last_en[column + 4];
      column_wr_tile[column]      <= ingress_wr_tile;
      column_wr_addr[column]      <= ingress_wr_addr;
      column_wr_data[column]      <= ingress_wr_data[128 * column +: 128];
      column_rd_tile[column]      <= egress_rd_tile;
      column_rd_addr[column]      <= egress_rd_addr;
    end
  end

  // Spine read data
  // The two lanes of a column never answer in the same cycle, since even
  // and odd beats are read in turn.
  always_ff @(posedge core_clk) begin
    for (int column = 0; column < 4; column++) begin
      if (lane_rd_resp_valid[column]) begin
        column_rd_data[column] <= lane_rd_data[column];
      end else begin
        column_rd_data[column] <= lane_rd_data[column + 4];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q) begin
      egress_resp_valid <= 1'b0;
    end else begin
      egress_resp_valid <= lane_rd_resp_valid[0] || lane_rd_resp_valid[4];
    end
  end

  assign egress_resp_data = {column_rd_data[3], column_rd_data[2], column_rd_data[1], column_rd_data[0]};

  // Spine lane status
  // lane_ovf and lane_dbz are kept per lane for the per-lane sticky flags.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q) begin
      lane_done    <= '0;
      lane_ovf     <= '0;
      lane_dbz     <= '0;
      lane_illegal <= '0;
    end else begin
      lane_done    <= lane_st_done;
      lane_ovf     <= lane_st_ovf;
      lane_dbz     <= lane_st_dbz;
      lane_illegal <= lane_st_illegal;
    end
  end

  // Lanes, lower row west to east, then upper row
  dla_lane u_lane0 (
    .core_clk      (core_clk),
    .core_rst_n    (column_rst_n[0]),
    .cmd_valid     (column_cmd_valid[0]),
    .cmd_op        (column_cmd_op[0]),
    .cmd_src_x     (column_cmd_src_x[0]),
    .cmd_src_y     (column_cmd_src_y[0]),
    .cmd_dst       (column_cmd_dst[0]),
    .cmd_k         (column_cmd_k[0]),
    .cmd_entries   (column_cmd_entries[0]),
    .cmd_last_en   (column_last_en_low[0]),
    .wr_valid      (column_wr_valid_low[0]),
    .wr_tile       (column_wr_tile[0]),
    .wr_addr       (column_wr_addr[0]),
    .wr_data       (column_wr_data[0]),
    .rd_valid      (column_rd_valid_low[0]),
    .rd_tile       (column_rd_tile[0]),
    .rd_addr       (column_rd_addr[0]),
    .rd_resp_valid (lane_rd_resp_valid[0]),
    .rd_data       (lane_rd_data[0]),
    .st_done       (lane_st_done[0]),
    .st_ovf        (lane_st_ovf[0]),
    .st_dbz        (lane_st_dbz[0]),
    .st_illegal    (lane_st_illegal[0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[11:0]),
    .scan_out      (scan_out[11:0])
  );

  dla_lane u_lane1 (
    .core_clk      (core_clk),
    .core_rst_n    (column_rst_n[1]),
    .cmd_valid     (column_cmd_valid[1]),
    .cmd_op        (column_cmd_op[1]),
    .cmd_src_x     (column_cmd_src_x[1]),
    .cmd_src_y     (column_cmd_src_y[1]),
    .cmd_dst       (column_cmd_dst[1]),
    .cmd_k         (column_cmd_k[1]),
    .cmd_entries   (column_cmd_entries[1]),
    .cmd_last_en   (column_last_en_low[1]),
    .wr_valid      (column_wr_valid_low[1]),
    .wr_tile       (column_wr_tile[1]),
    .wr_addr       (column_wr_addr[1]),
    .wr_data       (column_wr_data[1]),
    .rd_valid      (column_rd_valid_low[1]),
    .rd_tile       (column_rd_tile[1]),
    .rd_addr       (column_rd_addr[1]),
    .rd_resp_valid (lane_rd_resp_valid[1]),
    .rd_data       (lane_rd_data[1]),
    .st_done       (lane_st_done[1]),
    .st_ovf        (lane_st_ovf[1]),
    .st_dbz        (lane_st_dbz[1]),
    .st_illegal    (lane_st_illegal[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[23:12]),
    .scan_out      (scan_out[23:12])
  );

  dla_lane u_lane2 (
    .core_clk      (core_clk),
    .core_rst_n    (column_rst_n[2]),
    .cmd_valid     (column_cmd_valid[2]),
    .cmd_op        (column_cmd_op[2]),
    .cmd_src_x     (column_cmd_src_x[2]),
    .cmd_src_y     (column_cmd_src_y[2]),
    .cmd_dst       (column_cmd_dst[2]),
    .cmd_k         (column_cmd_k[2]),
    .cmd_entries   (column_cmd_entries[2]),
    .cmd_last_en   (column_last_en_low[2]),
    .wr_valid      (column_wr_valid_low[2]),
    .wr_tile       (column_wr_tile[2]),
    .wr_addr       (column_wr_addr[2]),
    .wr_data       (column_wr_data[2]),
    .rd_valid      (column_rd_valid_low[2]),
    .rd_tile       (column_rd_tile[2]),
    .rd_addr       (column_rd_addr[2]),
    .rd_resp_valid (lane_rd_resp_valid[2]),
    .rd_data       (lane_rd_data[2]),
    .st_done       (lane_st_done[2]),
    .st_ovf        (lane_st_ovf[2]),
    .st_dbz        (lane_st_dbz[2]),
    .st_illegal    (lane_st_illegal[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[35:24]),
    .scan_out      (scan_out[35:24])
  );

  dla_lane u_lane3 (
    .core_clk      (core_clk),
    .core_rst_n    (column_rst_n[3]),
    .cmd_valid     (column_cmd_valid[3]),
    .cmd_op        (column_cmd_op[3]),
    .cmd_src_x     (column_cmd_src_x[3]),
    .cmd_src_y     (column_cmd_src_y[3]),
    .cmd_dst       (column_cmd_dst[3]),
    .cmd_k         (column_cmd_k[3]),
    .cmd_entries   (column_cmd_entries[3]),
    .cmd_last_en   (column_last_en_low[3]),
    .wr_valid      (column_wr_valid_low[3]),
    .wr_tile       (column_wr_tile[3]),
    .wr_addr       (column_wr_addr[3]),
    .wr_data       (column_wr_data[3]),
    .rd_valid      (column_rd_valid_low[3]),
    .rd_tile       (column_rd_tile[3]),
    .rd_addr       (column_rd_addr[3]),
    .rd_resp_valid (lane_rd_resp_valid[3]),
    .rd_data       (lane_rd_data[3]),
    .st_done       (lane_st_done[3]),
    .st_ovf        (lane_st_ovf[3]),
    .st_dbz        (lane_st_dbz[3]),
    .st_illegal    (lane_st_illegal[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[47:36]),
    .scan_out      (scan_out[47:36])
  );

  dla_lane u_lane4 (
    .core_clk      (core_clk),
    .core_rst_n    (column_rst_n[0]),
    .cmd_valid     (column_cmd_valid[0]),
    .cmd_op        (column_cmd_op[0]),
    .cmd_src_x     (column_cmd_src_x[0]),
    .cmd_src_y     (column_cmd_src_y[0]),
    .cmd_dst       (column_cmd_dst[0]),
    .cmd_k         (column_cmd_k[0]),
    .cmd_entries   (column_cmd_entries[0]),
    .cmd_last_en   (column_last_en_high[0]),
    .wr_valid      (column_wr_valid_high[0]),
    .wr_tile       (column_wr_tile[0]),
    .wr_addr       (column_wr_addr[0]),
    .wr_data       (column_wr_data[0]),
    .rd_valid      (column_rd_valid_high[0]),
    .rd_tile       (column_rd_tile[0]),
    .rd_addr       (column_rd_addr[0]),
    .rd_resp_valid (lane_rd_resp_valid[4]),
    .rd_data       (lane_rd_data[4]),
    .st_done       (lane_st_done[4]),
    .st_ovf        (lane_st_ovf[4]),
    .st_dbz        (lane_st_dbz[4]),
    .st_illegal    (lane_st_illegal[4]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[59:48]),
    .scan_out      (scan_out[59:48])
  );

  dla_lane u_lane5 (
    .core_clk      (core_clk),
    .core_rst_n    (column_rst_n[1]),
    .cmd_valid     (column_cmd_valid[1]),
    .cmd_op        (column_cmd_op[1]),
    .cmd_src_x     (column_cmd_src_x[1]),
    .cmd_src_y     (column_cmd_src_y[1]),
    .cmd_dst       (column_cmd_dst[1]),
    .cmd_k         (column_cmd_k[1]),
    .cmd_entries   (column_cmd_entries[1]),
    .cmd_last_en   (column_last_en_high[1]),
    .wr_valid      (column_wr_valid_high[1]),
    .wr_tile       (column_wr_tile[1]),
    .wr_addr       (column_wr_addr[1]),
    .wr_data       (column_wr_data[1]),
    .rd_valid      (column_rd_valid_high[1]),
    .rd_tile       (column_rd_tile[1]),
    .rd_addr       (column_rd_addr[1]),
    .rd_resp_valid (lane_rd_resp_valid[5]),
    .rd_data       (lane_rd_data[5]),
    .st_done       (lane_st_done[5]),
    .st_ovf        (lane_st_ovf[5]),
    .st_dbz        (lane_st_dbz[5]),
    .st_illegal    (lane_st_illegal[5]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[71:60]),
    .scan_out      (scan_out[71:60])
  );

  dla_lane u_lane6 (
    .core_clk      (core_clk),
    .core_rst_n    (column_rst_n[2]),
    .cmd_valid     (column_cmd_valid[2]),
    .cmd_op        (column_cmd_op[2]),
    .cmd_src_x     (column_cmd_src_x[2]),
    .cmd_src_y     (column_cmd_src_y[2]),
    .cmd_dst       (column_cmd_dst[2]),
    .cmd_k         (column_cmd_k[2]),
    .cmd_entries   (column_cmd_entries[2]),
    .cmd_last_en   (column_last_en_high[2]),
    .wr_valid      (column_wr_valid_high[2]),
    .wr_tile       (column_wr_tile[2]),
    .wr_addr       (column_wr_addr[2]),
    .wr_data       (column_wr_data[2]),
    .rd_valid      (column_rd_valid_high[2]),
    .rd_tile       (column_rd_tile[2]),
    .rd_addr       (column_rd_addr[2]),
    .rd_resp_valid (lane_rd_resp_valid[6]),
    .rd_data       (lane_rd_data[6]),
    .st_done       (lane_st_done[6]),
    .st_ovf        (lane_st_ovf[6]),
    .st_dbz        (lane_st_dbz[6]),
    .st_illegal    (lane_st_illegal[6]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[83:72]),
    .scan_out      (scan_out[83:72])
  );

  dla_lane u_lane7 (
    .core_clk      (core_clk),
    .core_rst_n    (column_rst_n[3]),
    .cmd_valid     (column_cmd_valid[3]),
    .cmd_op        (column_cmd_op[3]),
    .cmd_src_x     (column_cmd_src_x[3]),
    .cmd_src_y     (column_cmd_src_y[3]),
    .cmd_dst       (column_cmd_dst[3]),
    .cmd_k         (column_cmd_k[3]),
    .cmd_entries   (column_cmd_entries[3]),
    .cmd_last_en   (column_last_en_high[3]),
    .wr_valid      (column_wr_valid_high[3]),
    .wr_tile       (column_wr_tile[3]),
    .wr_addr       (column_wr_addr[3]),
    .wr_data       (column_wr_data[3]),
    .rd_valid      (column_rd_valid_high[3]),
    .rd_tile       (column_rd_tile[3]),
    .rd_addr       (column_rd_addr[3]),
    .rd_resp_valid (lane_rd_resp_valid[7]),
    .rd_data       (lane_rd_data[7]),
    .st_done       (lane_st_done[7]),
    .st_ovf        (lane_st_ovf[7]),
    .st_dbz        (lane_st_dbz[7]),
    .st_illegal    (lane_st_illegal[7]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[95:84]),
    .scan_out      (scan_out[95:84])
  );

  // Top chains are inserted after synthesis
  assign scan_out[115:96] = '0;

endmodule
