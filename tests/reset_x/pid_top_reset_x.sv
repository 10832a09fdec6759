// Top reset from an unknown start

`timescale 1ns/1ps

module pid_top_reset_x;

  localparam real CLK_PERIOD = 8.51;
  localparam real PCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 50.0;

  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic        iq0_valid, iq1_valid, iq2_valid, iq3_valid;
  logic        iq0_ready, iq1_ready, iq2_ready, iq3_ready;
  logic [31:0] iq0_data, iq1_data, iq2_data, iq3_data;
  logic        iq0_pol, iq1_pol, iq2_pol, iq3_pol;
  logic [1:0]  iq0_line, iq1_line, iq2_line, iq3_line;
  logic        iq0_first, iq1_first, iq2_first, iq3_first;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [15:0] s_apb_paddr;
  logic        s_apb_psel;
  logic        s_apb_penable;
  logic        s_apb_pwrite;
  logic [31:0] s_apb_pwdata;
  logic [31:0] s_apb_prdata;
  logic        s_apb_pready;
  logic        s_apb_pslverr;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        trst_n;
  logic        tdo;
  logic        tdo_en;
  logic        scan_en;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  pid_top u_dut (.*);

  // count the checks and the unknowns
  int    checks = 0;
  int    unknowns = 0;
  bit    checking = 1'b0;
  bit    core_in_reset = 1'b0;
  bit    apb_in_reset = 1'b0;
  int    shift_checks = 0;
  string phase = "start";

  task automatic expect_known(string name, logic [9:0] value);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) $display("[%0t] ERROR %s is %0b %s", $time, name, value, phase);
    end
  endtask

  task automatic expect_low(string name, logic value);
    checks++;
    if (value !== 1'b0) begin
      unknowns++;
      if (unknowns <= 20) $display("[%0t] ERROR %s is %0b %s, expected 0", $time, name, value, phase);
    end
  endtask

  // sample each domain's outputs in the middle of its cycle
  always @(negedge clk) begin
    if (checking) begin
      expect_known("iq0_ready", iq0_ready);
      expect_known("iq1_ready", iq1_ready);
      expect_known("iq2_ready", iq2_ready);
      expect_known("iq3_ready", iq3_ready);
      expect_known("m_axis_tvalid", m_axis_tvalid);
      expect_known("m_axis_tlast", m_axis_tlast);
      expect_known("scan_out", scan_out);
      if (core_in_reset) begin
        expect_low("iq0_ready", iq0_ready);
        expect_low("iq1_ready", iq1_ready);
        expect_low("iq2_ready", iq2_ready);
        expect_low("iq3_ready", iq3_ready);
        expect_low("m_axis_tvalid", m_axis_tvalid);
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      expect_known("s_apb_pready", s_apb_pready);
      expect_known("s_apb_pslverr", s_apb_pslverr);
      if (apb_in_reset) expect_low("s_apb_pready", s_apb_pready);
    end
  end

  // tdo and tdo_en move on the falling edge of tck
  always @(posedge tck) begin
    if (checking) begin
      expect_known("tdo_en", tdo_en);
      if (tdo_en === 1'b1) begin
        expect_known("tdo", tdo);
        shift_checks++;
      end
      if (trst_n === 1'b0) expect_low("tdo_en", tdo_en);
    end
  end

  // run the clocks
  initial begin
    #10;
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #13;
    pclk = 1'b0;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  initial begin
    #17;
    tck = 1'b0;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // one tck cycle of the TAP, driven after the falling edge
  task automatic tap_cycle(logic tms_value, logic tdi_value);
    @(negedge tck);
    #1;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
  endtask

  // shift a register from Run-Test/Idle and return there
  task automatic tap_shift(bit instruction, int length, logic [31:0] value);
    tap_cycle(1'b1, 1'b0);
    if (instruction) tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < length; bit_index++)
      tap_cycle(bit_index == length - 1, value[bit_index]);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
  endtask

  // one APB read
  task automatic apb_read(logic [15:0] address);
    @(posedge pclk);
    #1;
    s_apb_paddr = address;
    s_apb_pwrite = 1'b0;
    s_apb_psel = 1'b1;
    s_apb_penable = 1'b0;
    @(posedge pclk);
    #1;
    s_apb_penable = 1'b1;
    do @(posedge pclk); while (s_apb_pready !== 1'b1);
    $display("[%0t] reset_x: APB read of 0x%04h gave %h, pslverr %b", $time, address, s_apb_prdata, s_apb_pslverr);
    #1;
    s_apb_psel = 1'b0;
    s_apb_penable = 1'b0;
    s_apb_paddr = 'x;
  endtask

  initial begin
    // leave every input unknown at first
    #25;

    // assert the three resets with the control inputs idle and the data inputs unknown
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    iq0_valid = 1'b0;
    iq1_valid = 1'b0;
    iq2_valid = 1'b0;
    iq3_valid = 1'b0;
    m_axis_tready = 1'b1;
    s_apb_psel = 1'b0;
    s_apb_penable = 1'b0;
    scan_en = 1'b0;
    core_in_reset = 1'b1;
    apb_in_reset = 1'b1;
    $display("[%0t] reset_x: rst_n, presetn and trst_n asserted, data inputs unknown", $time);
    repeat (2) @(negedge tck);
    phase = "in reset";
    checking = 1'b1;
    repeat (4) @(posedge tck);

    // release the resets one after another, away from the clock edges
    #3;
    trst_n = 1'b1;
    $display("[%0t] reset_x: trst_n released", $time);
    repeat (7) @(posedge pclk);
    #3;
    presetn = 1'b1;
    apb_in_reset = 1'b0;
    $display("[%0t] reset_x: presetn released", $time);
    repeat (11) @(posedge clk);
    #2;
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    phase = "after reset";
    $display("[%0t] reset_x: rst_n released", $time);
    repeat (200) @(posedge clk);

    // read a register on each side of the bridge
    apb_read(16'h0004);
    apb_read(16'h0100);

    // shift IDCODE, then the MBIST status and the SCAN_SETUP bit with tdi at 0
    tap_cycle(1'b0, 1'b0);
    tap_shift(1'b0, 32, '0);
    tap_shift(1'b1, 4, 32'b1001);
    tap_shift(1'b0, 16, '0);
    tap_shift(1'b1, 4, 32'b1000);
    tap_shift(1'b0, 1, '0);
    repeat (4) tap_cycle(1'b0, 1'b0);
    $display("[%0t] reset_x: TAP shifted IDCODE, MBIST and SCAN_SETUP", $time);
    repeat (100) @(posedge clk);

    @(negedge clk);
    #1;
    $display("reset_x: pid_top %0d checks, %0d of tdo in a shift state, %0d unknown or wrong", checks, shift_checks,
             unknowns);
    if (unknowns != 0 || checks == 0 || shift_checks == 0) begin
      $display("RESET_X FAIL pid_top");
      $error("reset_x: control outputs unknown after reset");
    end else begin
      $display("RESET_X PASS pid_top");
    end
    $finish;
  end

endmodule
