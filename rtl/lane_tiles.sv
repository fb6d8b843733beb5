// The lane's four tile SRAMs (A, B, R and T) with their port selection and
// read capture. Each SRAM is driven from registers through one small mux,
// where the write port wins over the read port and the read port over the
// engine, and each read is captured in the single cycle after it, when the
// SRAM output is valid. The engine reads X, Y and the table constants and
// writes one result per cycle, each in its own tile.
module lane_tiles (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         out_rst_n,
  input  logic         test_en,

  input  logic         wr_valid,
  input  logic [1:0]   wr_tile,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,

  input  logic         rd_valid,
  input  logic [1:0]   rd_tile,
  input  logic [7:0]   rd_addr,
  output logic         rd_resp_valid,
  output logic [127:0] rd_data,

  input  logic         eng_x_read,
  input  logic         eng_y_read,
  input  logic [1:0]   eng_src_x,
  input  logic [1:0]   eng_src_y,
  input  logic         y_invert,
  input  logic [7:0]   eng_entry,
  input  logic         eng_t_read,
  input  logic [7:0]   eng_t_addr,
  input  logic         eng_write,
  input  logic [1:0]   eng_dst,
  input  logic [7:0]   eng_wr_entry,
  input  logic [127:0] eng_wr_data,

  output logic         operand_valid,
  output logic [127:0] x_operand,
  output logic [127:0] y_operand,
  output logic [127:0] pow10,
  output logic [127:0] recip,
  output logic [7:0]   shift
);

  localparam logic [1:0] TILE_T = 2'd3;

  logic [3:0]   eng_ce_d;
  logic [3:0]   eng_we_d;
  logic [7:0]   eng_addr_d [4];
  logic [3:0]   eng_ce_q;
  logic [3:0]   eng_we_q;
  logic [7:0]   eng_addr_q [4];
  logic [127:0] eng_wdata_q;
  logic         wdata_clk;

  logic [3:0]   wr_hit;
  logic [3:0]   rd_hit;
  logic [3:0]   sram_ce;
  logic [3:0]   sram_we;
  logic [7:0]   sram_addr [4];
  logic [127:0] sram_wdata [4];
  logic [127:0] sram_rdata [4];

  logic [3:0]   rd_select_q;
  logic [127:0] rd_word;
  logic         x_request_q;
  logic         x_read_q;
  logic         y_request_q;
  logic         y_read_q;
  logic         t_request_q;
  logic         t_read_q;
  logic [1:0]   t_step_request_q;
  logic [1:0]   t_step_read_q;
  logic         pow10_load;
  logic         recip_load;
  logic         x_clk;
  logic         y_clk;
  logic         pow10_clk;
  logic         recip_clk;

  // Engine requests per tile
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      eng_we_d[t] = eng_write && eng_dst == 2'(t);
      eng_ce_d[t] = eng_we_d[t]
                  || (eng_x_read && eng_src_x == 2'(t))
                  || (eng_y_read && eng_src_y == 2'(t))
                  || (eng_t_read && TILE_T == 2'(t));
      if (eng_we_d[t])
        eng_addr_d[t] = eng_wr_entry;
      else if (eng_t_read && TILE_T == 2'(t))
        eng_addr_d[t] = eng_t_addr;
      else
        eng_addr_d[t] = eng_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eng_ce_q <= '0;
      eng_we_q <= '0;
    end else begin
      eng_ce_q <= eng_ce_d;
      eng_we_q <= eng_we_d;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (eng_ce_d[t])
        eng_addr_q[t] <= eng_addr_d[t];
    end
  end

  clock_gate u_wdata_gate (
    .clk     (clk),
    .en      (eng_write | !rst_n),
    .test_en (test_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    eng_wdata_q <= eng_wr_data;
  end

  // Port selection, write port first
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      wr_hit[t]     = wr_valid && wr_tile == 2'(t);
      rd_hit[t]     = rd_valid && rd_tile == 2'(t);
      sram_ce[t]    = wr_hit[t] || rd_hit[t] || eng_ce_q[t];
      sram_we[t]    = wr_hit[t] || (!rd_hit[t] && eng_we_q[t]);
      sram_wdata[t] = wr_hit[t] ? wr_data : eng_wdata_q;
      if (wr_hit[t])
        sram_addr[t] = wr_addr;
      else if (rd_hit[t])
        sram_addr[t] = rd_addr;
      else
        sram_addr[t] = eng_addr_q[t];
    end
  end

  sram_256x128 u_tile_a (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[0]),
    .rdata (sram_rdata[0])
  );

  sram_256x128 u_tile_b (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[1]),
    .rdata (sram_rdata[1])
  );

  sram_256x128 u_tile_r (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata[2]),
    .rdata (sram_rdata[2])
  );

  sram_256x128 u_tile_t (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (sram_wdata[3]),
    .rdata (sram_rdata[3])
  );

  // Port read capture, with a one-hot select that is 0 when no read is due
  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_select_q <= '0;
    else
      rd_select_q <= rd_hit;
  end

  always_comb begin
    rd_word = '0;
    for (int t = 0; t < 4; t++) begin
      rd_word = rd_word | (sram_rdata[t] & {128{rd_select_q[t]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!out_rst_n) begin
      rd_resp_valid <= 1'b0;
      rd_data       <= '0;
    end else begin
      rd_resp_valid <= |rd_select_q;
      rd_data       <= rd_word;
    end
  end

  // Engine read tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_request_q   <= 1'b0;
      x_read_q      <= 1'b0;
      y_request_q   <= 1'b0;
      y_read_q      <= 1'b0;
      t_request_q   <= 1'b0;
      t_read_q      <= 1'b0;
      operand_valid <= 1'b0;
    end else begin
      x_request_q   <= eng_x_read;
      x_read_q      <= x_request_q;
      y_request_q   <= eng_y_read;
      y_read_q      <= y_request_q;
      t_request_q   <= eng_t_read;
      t_read_q      <= t_request_q;
      operand_valid <= x_read_q;
    end
  end

  always_ff @(posedge clk) begin
    t_step_request_q <= eng_t_addr[7:6];
    t_step_read_q    <= t_step_request_q;
  end

  // Operand capture
  clock_gate u_x_gate (
    .clk     (clk),
    .en      (x_read_q | !rst_n),
    .test_en (test_en),
    .gclk    (x_clk)
  );

  clock_gate u_y_gate (
    .clk     (clk),
    .en      (y_read_q | !rst_n),
    .test_en (test_en),
    .gclk    (y_clk)
  );

  always_ff @(posedge x_clk) begin
    x_operand <= sram_rdata[eng_src_x];
  end

  // Y is stored inverted for SUB and CMP, because the SRAM read path has
  // room for the XOR and the adder stage does not.
  always_ff @(posedge y_clk) begin
    y_operand <= sram_rdata[eng_src_y] ^ {128{y_invert}};
  end

  // Table constants, held for the whole command
  assign pow10_load = t_read_q && t_step_read_q == 2'd0;
  assign recip_load = t_read_q && t_step_read_q == 2'd1;

  clock_gate u_pow10_gate (
    .clk     (clk),
    .en      (pow10_load | !rst_n),
    .test_en (test_en),
    .gclk    (pow10_clk)
  );

  clock_gate u_recip_gate (
    .clk     (clk),
    .en      (recip_load | !rst_n),
    .test_en (test_en),
    .gclk    (recip_clk)
  );

  always_ff @(posedge pow10_clk) begin
    pow10 <= sram_rdata[TILE_T];
  end

  always_ff @(posedge recip_clk) begin
    recip <= sram_rdata[TILE_T];
  end

  always_ff @(posedge clk) begin
    if (t_read_q && t_step_read_q == 2'd2)
      shift <= sram_rdata[TILE_T][7:0];
  end

endmodule
