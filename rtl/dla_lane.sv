// One lane of the array: four tiles, the command sequencer and the
// arithmetic units, with every port registered at the lane boundary. The
// reset is registered too and resets the lane's logic a cycle later. The
// port valid flags and the busy flag follow core_rst_n itself and the
// outputs clear on either, so that the outputs are 0 after a single reset
// cycle and a transfer in the first cycle after reset is still taken.
module dla_lane #(
  parameter int MUL_BITS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         cmd_valid,
  input  logic [4:0]   cmd_op,
  input  logic [1:0]   cmd_src_x,
  input  logic [1:0]   cmd_src_y,
  input  logic [1:0]   cmd_dst,
  input  logic [5:0]   cmd_k,
  input  logic [8:0]   cmd_entries,
  input  logic         cmd_last_en,

  input  logic         wr_valid,
  input  logic [1:0]   wr_tile,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,

  input  logic         rd_valid,
  input  logic [1:0]   rd_tile,
  input  logic [7:0]   rd_addr,
  output logic         rd_resp_valid,
  output logic [127:0] rd_data,

  output logic         st_done,
  output logic         st_ovf,
  output logic         st_dbz,
  output logic         st_illegal,

  input  logic         scan_en,
  // Scan chains are stitched after synthesis, so the RTL reads neither
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode,
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  logic         lane_rst_n;
  logic         out_rst_n;
  logic         busy_q;
  logic         cmd_take;

  logic         cmd_start_q;
  logic [4:0]   cmd_op_q;
  logic [1:0]   cmd_src_x_q;
  logic [1:0]   cmd_src_y_q;
  logic [1:0]   cmd_dst_q;
  logic [5:0]   cmd_k_q;
  logic [8:0]   cmd_entries_q;
  logic         cmd_last_en_q;

  logic         wr_valid_q;
  logic [1:0]   wr_tile_q;
  logic [7:0]   wr_addr_q;
  logic [127:0] wr_data_q;
  logic         rd_valid_q;
  logic [1:0]   rd_tile_q;
  logic [7:0]   rd_addr_q;

  logic         eng_x_read;
  logic         eng_y_read;
  logic [7:0]   eng_entry;
  logic         eng_t_read;
  logic [7:0]   eng_t_addr;
  logic         eng_write;
  logic [1:0]   eng_dst;
  logic [7:0]   eng_wr_entry;
  logic [127:0] eng_wr_data;
  logic         operand_valid;
  logic [127:0] x_operand;
  logic [127:0] y_operand;
  logic [127:0] pow10;
  logic [127:0] recip;
  logic [7:0]   shift;

  logic         addsub_valid;
  logic         addsub_subtract;
  logic         addsub_compare;
  logic         addsub_done;
  logic [127:0] addsub_result;
  logic         addsub_ovf;

  logic         booth_start;
  logic         booth_done;
  logic [127:0] booth_result;
  logic         booth_ovf;
  logic         booth_dbz;

  logic         srt_start;
  logic         srt_done;
  logic [127:0] srt_result;
  logic         srt_ovf;
  logic         srt_dbz;

  logic         finish;
  logic         finish_ovf;
  logic         finish_dbz;
  logic         finish_illegal;

  // Reset register
  always_ff @(posedge core_clk) begin
    lane_rst_n <= core_rst_n;
  end

  assign out_rst_n = core_rst_n && lane_rst_n;

  // Command port, closed while a command runs
  assign cmd_take = cmd_valid && !busy_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      cmd_start_q <= 1'b0;
    else
      cmd_start_q <= cmd_take;
  end

  // The held command has a reset: the controller decodes it every cycle, so
  // an unknown operation after reset would reach the status outputs.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_op_q      <= '0;
      cmd_src_x_q   <= '0;
      cmd_src_y_q   <= '0;
      cmd_dst_q     <= '0;
      cmd_k_q       <= '0;
      cmd_entries_q <= '0;
      cmd_last_en_q <= 1'b0;
    end else if (cmd_take) begin
      cmd_op_q      <= cmd_op;
      cmd_src_x_q   <= cmd_src_x;
      cmd_src_y_q   <= cmd_src_y;
      cmd_dst_q     <= cmd_dst;
      cmd_k_q       <= cmd_k;
      cmd_entries_q <= cmd_entries;
      cmd_last_en_q <= cmd_last_en;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      busy_q <= 1'b0;
    else if (cmd_take)
      busy_q <= 1'b1;
    else if (finish)
      busy_q <= 1'b0;
  end

  // Tile ports
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wr_valid_q <= 1'b0;
      rd_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
      rd_valid_q <= rd_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    wr_tile_q <= wr_tile;
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
    rd_tile_q <= rd_tile;
    rd_addr_q <= rd_addr;
  end

  // Status outputs
  always_ff @(posedge core_clk) begin
    if (!out_rst_n) begin
      st_done    <= 1'b0;
      st_ovf     <= 1'b0;
      st_dbz     <= 1'b0;
      st_illegal <= 1'b0;
    end else begin
      st_done    <= finish;
      st_ovf     <= finish_ovf;
      st_dbz     <= finish_dbz;
      st_illegal <= finish_illegal;
    end
  end

  assign scan_out = '0;

  lane_ctrl u_ctrl (
    .clk             (core_clk),
    .rst_n           (lane_rst_n),
    .cmd_start       (cmd_start_q),
    .cmd_op          (cmd_op_q),
    .cmd_dst         (cmd_dst_q),
    .cmd_k           (cmd_k_q),
    .cmd_entries     (cmd_entries_q),
    .cmd_last_en     (cmd_last_en_q),
    .eng_x_read      (eng_x_read),
    .eng_y_read      (eng_y_read),
    .eng_entry       (eng_entry),
    .eng_t_read      (eng_t_read),
    .eng_t_addr      (eng_t_addr),
    .eng_write       (eng_write),
    .eng_dst         (eng_dst),
    .eng_wr_entry    (eng_wr_entry),
    .eng_wr_data     (eng_wr_data),
    .operand_valid   (operand_valid),
    .addsub_valid    (addsub_valid),
    .addsub_subtract (addsub_subtract),
    .addsub_compare  (addsub_compare),
    .addsub_done     (addsub_done),
    .addsub_result   (addsub_result),
    .addsub_ovf      (addsub_ovf),
    .booth_start     (booth_start),
    .booth_done      (booth_done),
    .booth_result    (booth_result),
    .booth_ovf       (booth_ovf),
    .booth_dbz       (booth_dbz),
    .srt_start       (srt_start),
    .srt_done        (srt_done),
    .srt_result      (srt_result),
    .srt_ovf         (srt_ovf),
    .srt_dbz         (srt_dbz),
    .finish          (finish),
    .finish_ovf      (finish_ovf),
    .finish_dbz      (finish_dbz),
    .finish_illegal  (finish_illegal)
  );

  lane_tiles u_tiles (
    .clk           (core_clk),
    .rst_n         (lane_rst_n),
    .out_rst_n     (out_rst_n),
    .test_en       (scan_en),
    .wr_valid      (wr_valid_q),
    .wr_tile       (wr_tile_q),
    .wr_addr       (wr_addr_q),
    .wr_data       (wr_data_q),
    .rd_valid      (rd_valid_q),
    .rd_tile       (rd_tile_q),
    .rd_addr       (rd_addr_q),
    .rd_resp_valid (rd_resp_valid),
    .rd_data       (rd_data),
    .eng_x_read    (eng_x_read),
    .eng_y_read    (eng_y_read),
    .eng_src_x     (cmd_src_x_q),
    .eng_src_y     (cmd_src_y_q),
    .y_invert      (addsub_subtract),
    .eng_entry     (eng_entry),
    .eng_t_read    (eng_t_read),
    .eng_t_addr    (eng_t_addr),
    .eng_write     (eng_write),
    .eng_dst       (eng_dst),
    .eng_wr_entry  (eng_wr_entry),
    .eng_wr_data   (eng_wr_data),
    .operand_valid (operand_valid),
    .x_operand     (x_operand),
    .y_operand     (y_operand),
    .pow10         (pow10),
    .recip         (recip),
    .shift         (shift)
  );

  lane_addsub u_addsub (
    .clk       (core_clk),
    .rst_n     (lane_rst_n),
    .test_en   (scan_en),
    .in_valid  (addsub_valid),
    .subtract  (addsub_subtract),
    .compare   (addsub_compare),
    .x         (x_operand),
    .y         (y_operand),
    .out_valid (addsub_done),
    .result    (addsub_result),
    .ovf       (addsub_ovf)
  );

  lane_booth #(
    .MUL_BITS (MUL_BITS)
  ) u_booth (
    .clk    (core_clk),
    .rst_n  (lane_rst_n),
    .start  (booth_start),
    .op     (cmd_op_q[3:0]),
    .x      (x_operand),
    .y      (y_operand),
    .pow10  (pow10),
    .recip  (recip),
    .shift  (shift),
    .done   (booth_done),
    .result (booth_result),
    .ovf    (booth_ovf),
    .dbz    (booth_dbz)
  );

  lane_srt u_srt (
    .clk    (core_clk),
    .rst_n  (lane_rst_n),
    .start  (srt_start),
    .op     (cmd_op_q[3:0]),
    .x      (x_operand),
    .y      (y_operand),
    .done   (srt_done),
    .result (srt_result),
    .ovf    (srt_ovf),
    .dbz    (srt_dbz)
  );

endmodule
