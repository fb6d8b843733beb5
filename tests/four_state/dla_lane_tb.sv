// Control outputs of the lane after reset, on a netlist whose flops start unknown
`timescale 1ns/1ps

module dla_lane_tb;

  reg          core_clk = 1'b0;
  reg          core_rst_n = 1'b1;

  wire         rd_resp_valid;
  wire [127:0] rd_data;
  wire         st_done;
  wire         st_ovf;
  wire         st_dbz;
  wire         st_illegal;
  wire [11:0]  scan_out;

  reg [127:0]  test_case;
  reg          checking = 1'b0;
  integer      samples = 0;
  integer      unknown_samples = 0;
  integer      unknown_count [0:4];
  integer      index;

  always #0.5 core_clk = ~core_clk;

  // Ports idle, functional mode
  dla_lane dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cmd_valid     (1'b0),
    .cmd_op        (5'd0),
    .cmd_src_x     (2'd0),
    .cmd_src_y     (2'd1),
    .cmd_dst       (2'd2),
    .cmd_k         (6'd0),
    .cmd_entries   (9'd1),
    .cmd_last_en   (1'b0),
    .wr_valid      (1'b0),
    .wr_tile       (2'd0),
    .wr_addr       (8'd0),
    .wr_data       (128'd0),
    .rd_valid      (1'b0),
    .rd_tile       (2'd0),
    .rd_addr       (8'd0),
    .rd_resp_valid (rd_resp_valid),
    .rd_data       (rd_data),
    .st_done       (st_done),
    .st_ovf        (st_ovf),
    .st_dbz        (st_dbz),
    .st_illegal    (st_illegal),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  function string signal_name(input integer signal);
    case (signal)
      0: signal_name = "rd_resp_valid";
      1: signal_name = "st_done";
      2: signal_name = "st_ovf";
      3: signal_name = "st_dbz";
      default: signal_name = "st_illegal";
    endcase
  endfunction

  task report(input integer signal, input string value);
    begin
      if (unknown_count[signal] < 3)
        $display("X %0s %0.3f ns %s=%s", test_case, $realtime, signal_name(signal), value);
      unknown_count[signal] = unknown_count[signal] + 1;
    end
  endtask

  // Sampling, mid-cycle
  always @(negedge core_clk) begin
    if (checking) begin
      samples = samples + 1;
      if (^{rd_resp_valid, st_done, st_ovf, st_dbz, st_illegal} === 1'bx)
        unknown_samples = unknown_samples + 1;
      if (^rd_resp_valid === 1'bx) report(0, $sformatf("%b", rd_resp_valid));
      if (^st_done === 1'bx)       report(1, $sformatf("%b", st_done));
      if (^st_ovf === 1'bx)        report(2, $sformatf("%b", st_ovf));
      if (^st_dbz === 1'bx)        report(3, $sformatf("%b", st_dbz));
      if (^st_illegal === 1'bx)    report(4, $sformatf("%b", st_illegal));
    end
  end

  // Reset pulse, counted in rising edges while low
  task pulse_reset(input integer cycles);
    begin
      core_rst_n = 1'b0;
      repeat (cycles) @(posedge core_clk);
      #0.2 core_rst_n = 1'b1;
    end
  endtask

  task check_for(input integer cycles);
    begin
      checking = 1'b1;
      repeat (cycles) @(posedge core_clk);
    end
  endtask

  function integer unknown_bits(input [127:0] value, input integer width);
    integer bit_index;
    begin
      unknown_bits = 0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
          unknown_bits = unknown_bits + 1;
    end
  endfunction

  // Cases
  initial begin
    for (index = 0; index < 5; index = index + 1)
      unknown_count[index] = 0;
    if (!$value$plusargs("case=%s", test_case))
      test_case = "none";

    case (test_case)
      "reset_minimum": begin
        pulse_reset(1);
        check_for(30);
      end
      "reset_long": begin
        pulse_reset(16);
        check_for(30);
      end
      "idle": begin
        pulse_reset(1);
        check_for(20);
      end
      "core_alone": begin
        pulse_reset(16);
        check_for(30);
        pulse_reset(1);
        check_for(30);
      end
      "withheld": begin
        repeat (16) @(posedge core_clk);
        check_for(30);
      end
      default: begin
        $display("ERROR unknown case %0s", test_case);
        $finish;
      end
    endcase

    $display("DATA %0s rd_data %0d of 128 bits unknown", test_case, unknown_bits(rd_data, 128));
    $display("DATA %0s scan_out %0d of 12 bits unknown", test_case, unknown_bits({116'd0, scan_out}, 12));
    for (index = 0; index < 5; index = index + 1)
      if (unknown_count[index] != 0)
        $display("UNKNOWN %0s %s in %0d samples", test_case, signal_name(index), unknown_count[index]);
    if (unknown_samples == 0)
      $display("CASE %0s PASS %0d samples", test_case, samples);
    else
      $display("CASE %0s FAIL %0d of %0d samples unknown", test_case, unknown_samples, samples);
    $finish;
  end

endmodule
