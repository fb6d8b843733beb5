// Control outputs of the top after reset, on a netlist whose flops start unknown
`timescale 1ns/1ps

module leery_dla_tb;

  reg          core_clk = 1'b0;
  reg          fabric_clk = 1'b0;
  reg          core_rst_n = 1'b1;
  reg          fabric_rst_n = 1'b1;

  wire         s_axis_tready;
  wire [511:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire [115:0] scan_out;

  reg [127:0]  test_case;
  reg          checking = 1'b0;
  integer      samples = 0;
  integer      unknown_samples = 0;
  integer      unknown_count [0:5];
  integer      index;

  // Clocks, 1 GHz and 400 MHz with an offset
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  // Streams idle, AHB idle, functional mode
  leery_dla dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (512'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (116'd0),
    .scan_out      (scan_out)
  );

  function string signal_name(input integer signal);
    case (signal)
      0: signal_name = "s_axis_tready";
      1: signal_name = "m_axis_tvalid";
      2: signal_name = "m_axis_tlast";
      3: signal_name = "ahb_hreadyout";
      4: signal_name = "ahb_hresp";
      default: signal_name = "ahb_hrdata";
    endcase
  endfunction

  task report(input integer signal, input string value);
    begin
      if (unknown_count[signal] < 3)
        $display("X %0s %0.3f ns %s=%s", test_case, $realtime, signal_name(signal), value);
      unknown_count[signal] = unknown_count[signal] + 1;
    end
  endtask

  // Sampling, mid-cycle in each clock domain
  always @(negedge core_clk) begin
    if (checking) begin
      samples = samples + 1;
      if (^{s_axis_tready, m_axis_tvalid, m_axis_tlast} === 1'bx)
        unknown_samples = unknown_samples + 1;
      if (^s_axis_tready === 1'bx) report(0, $sformatf("%b", s_axis_tready));
      if (^m_axis_tvalid === 1'bx) report(1, $sformatf("%b", m_axis_tvalid));
      if (^m_axis_tlast === 1'bx)  report(2, $sformatf("%b", m_axis_tlast));
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      samples = samples + 1;
      if (^{ahb_hreadyout, ahb_hresp, ahb_hrdata} === 1'bx)
        unknown_samples = unknown_samples + 1;
      if (^ahb_hreadyout === 1'bx) report(3, $sformatf("%b", ahb_hreadyout));
      if (^ahb_hresp === 1'bx)     report(4, $sformatf("%b", ahb_hresp));
      if (^ahb_hrdata === 1'bx)    report(5, $sformatf("%b", ahb_hrdata));
    end
  end

  // Reset pulses, counted in rising edges while low. The fabric reset is
  // released just after a fabric_clk edge, as a flop in the fabric would.
  task pulse_core_reset(input integer cycles);
    begin
      core_rst_n = 1'b0;
      repeat (cycles) @(posedge core_clk);
      #0.2 core_rst_n = 1'b1;
    end
  endtask

  task pulse_fabric_reset(input integer cycles);
    begin
      fabric_rst_n = 1'b0;
      repeat (cycles) @(posedge fabric_clk);
      #0.1 fabric_rst_n = 1'b1;
    end
  endtask

  task reset_both(input integer core_cycles, input integer fabric_cycles);
    fork
      pulse_core_reset(core_cycles);
      pulse_fabric_reset(fabric_cycles);
    join
  endtask

  task check_for(input integer core_cycles);
    begin
      checking = 1'b1;
      repeat (core_cycles) @(posedge core_clk);
    end
  endtask

  function integer unknown_bits(input [511:0] value, input integer width);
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
    for (index = 0; index < 6; index = index + 1)
      unknown_count[index] = 0;
    if (!$value$plusargs("case=%s", test_case))
      test_case = "none";

    case (test_case)
      "both_minimum": begin
        reset_both(4, 2);
        check_for(30);
      end
      "both_long": begin
        reset_both(16, 8);
        check_for(30);
      end
      "idle": begin
        reset_both(4, 2);
        check_for(50);
      end
      "core_alone": begin
        reset_both(16, 8);
        check_for(30);
        pulse_core_reset(4);
        check_for(30);
      end
      "fabric_alone": begin
        reset_both(16, 8);
        check_for(30);
        @(posedge fabric_clk);
        pulse_fabric_reset(2);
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

    $display("DATA %0s m_axis_tdata %0d of 512 bits unknown", test_case, unknown_bits(m_axis_tdata, 512));
    $display("DATA %0s scan_out %0d of 116 bits unknown", test_case, unknown_bits({396'd0, scan_out}, 116));
    for (index = 0; index < 6; index = index + 1)
      if (unknown_count[index] != 0)
        $display("UNKNOWN %0s %s in %0d samples", test_case, signal_name(index), unknown_count[index]);
    if (unknown_samples == 0)
      $display("CASE %0s PASS %0d samples", test_case, samples);
    else
      $display("CASE %0s FAIL %0d of %0d samples unknown", test_case, unknown_samples, samples);
    $finish;
  end

endmodule
