// AHB-Lite register block on fabric_clk. Every transfer is taken with no
// wait state. Read data is registered at the end of the address phase from
// the registers' next values, so a read that follows a write sees it. An
// ERROR response takes two cycles and changes nothing.
module dla_regs (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // SEQ and NONSEQ are taken alike, and CMD bits 31:29 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        push,
  output logic [28:0] push_word,
  input  logic        cmd_ready,
  input  logic        fifo_reset,
  input  logic        report_valid,
  input  logic [4:0]  report_count,
  input  logic [4:0]  report_flags,
  input  logic [23:0] report_cycles,
  input  logic        status_core_reset,
  input  logic        status_egress_hold,
  input  logic        status_ingress_drop,
  output logic [1:0]  ctrl_bits
);

  localparam logic [31:0] ID_VALUE = 32'h444C_4101;

  localparam logic [9:0] WORD_ID     = 10'h000;
  localparam logic [9:0] WORD_CTRL   = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_CMD    = 10'h003;
  localparam logic [9:0] WORD_FLAGS  = 10'h004;
  localparam logic [9:0] WORD_DONE   = 10'h005;
  localparam logic [9:0] WORD_CYCLES = 10'h006;

  logic [9:0]  word;
  logic        take;
  logic        fault;
  logic        good;
  logic        error_first;
  logic        write_ctrl;
  logic        write_flags;

  logic [1:0]  ctrl;
  logic [5:0]  flags;
  logic [15:0] done_count;
  logic [23:0] op_cycles;
  logic [4:0]  outstanding;

  logic [1:0]  ctrl_next;
  logic [5:0]  flags_clear;
  logic [5:0]  flags_set;
  logic [5:0]  flags_next;
  logic [15:0] done_count_next;
  logic [23:0] op_cycles_next;
  logic [4:0]  retired;
  logic [4:0]  outstanding_next;
  logic [3:0]  outstanding_shown;
  logic        cmd_lost;
  logic [31:0] status_next;
  logic [31:0] read_value;

  // Address phase
  assign word = ahb_haddr[11:2];
  assign take = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign fault = take && (ahb_hsize != 3'b010
                       || ahb_haddr[1:0] != 2'b00
                       || (ahb_hwrite && word == WORD_CMD && !cmd_ready));
  assign good = take && !fault;

  // Response and data-phase strobes
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      error_first   <= 1'b0;
      write_ctrl    <= 1'b0;
      write_flags   <= 1'b0;
      push          <= 1'b0;
    end else begin
      ahb_hreadyout <= !fault;
      ahb_hresp     <= fault || error_first;
      error_first   <= fault;
      write_ctrl    <= good && ahb_hwrite && word == WORD_CTRL;
      write_flags   <= good && ahb_hwrite && word == WORD_FLAGS;
      push          <= good && ahb_hwrite && word == WORD_CMD;
    end
  end

  assign push_word = ahb_hwdata[28:0];

  // Next register values
  assign ctrl_next = write_ctrl ? ahb_hwdata[1:0] : ctrl;

  assign cmd_lost = fifo_reset && (outstanding != 5'd0 || push);
  assign flags_clear = write_flags ? ahb_hwdata[5:0] : 6'd0;
  assign flags_set = {cmd_lost, report_valid ? report_flags : 5'd0};
  assign flags_next = (flags & ~flags_clear) | flags_set;

  assign done_count_next = report_valid ? done_count + {11'd0, report_count} : done_count;
  assign op_cycles_next = report_valid ? report_cycles : op_cycles;

  assign retired = report_valid ? report_count : 5'd0;
  assign outstanding_next = fifo_reset ? 5'd0 : outstanding + {4'd0, push} - retired;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ctrl        <= '0;
      flags       <= '0;
      done_count  <= '0;
      op_cycles   <= '0;
      outstanding <= '0;
    end else begin
      ctrl        <= ctrl_next;
      flags       <= flags_next;
      done_count  <= done_count_next;
      op_cycles   <= op_cycles_next;
      outstanding <= outstanding_next;
    end
  end

  assign ctrl_bits = ctrl;

  // Read data
  // The count can pass 15 for a few cycles while reports are in flight.
  assign outstanding_shown = outstanding_next[4] ? 4'hF : outstanding_next[3:0];

  assign status_next = {20'd0,
                        outstanding_shown,
                        3'd0,
                        status_ingress_drop,
                        status_egress_hold,
                        status_core_reset,
                        cmd_ready,
                        outstanding_next != 5'd0};

  always_comb begin
    case (word)
      WORD_ID:     read_value = ID_VALUE;
      WORD_CTRL:   read_value = {30'd0, ctrl_next};
      WORD_STATUS: read_value = status_next;
      WORD_FLAGS:  read_value = {26'd0, flags_next};
      WORD_DONE:   read_value = {16'd0, done_count_next};
      WORD_CYCLES: read_value = {8'd0, op_cycles_next};
      default:     read_value = 32'd0;
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ahb_hrdata <= '0;
    end else if (good && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
