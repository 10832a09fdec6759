// Top scan shift

`timescale 1ns/1ps

module pid_top_scan_shift;

  localparam real SHIFT_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        tdo_en;
  logic [3:0]  iq_ready;
  logic        m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [31:0] s_apb_prdata;
  logic        s_apb_pready;
  logic        s_apb_pslverr;
  logic        scan_en;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;
  logic        start = 1'b0;
  logic        done;
  int          errors;
  int          setup_errors = 0;
  logic [scan_chains::PROBES-1:0] probe;

  pid_top u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .iq0_valid     (1'b0),
    .iq0_ready     (iq_ready[0]),
    .iq0_data      (32'd0),
    .iq0_pol       (1'b0),
    .iq0_line      (2'd0),
    .iq0_first     (1'b0),
    .iq1_valid     (1'b0),
    .iq1_ready     (iq_ready[1]),
    .iq1_data      (32'd0),
    .iq1_pol       (1'b0),
    .iq1_line      (2'd0),
    .iq1_first     (1'b0),
    .iq2_valid     (1'b0),
    .iq2_ready     (iq_ready[2]),
    .iq2_data      (32'd0),
    .iq2_pol       (1'b0),
    .iq2_line      (2'd0),
    .iq2_first     (1'b0),
    .iq3_valid     (1'b0),
    .iq3_ready     (iq_ready[3]),
    .iq3_data      (32'd0),
    .iq3_pol       (1'b0),
    .iq3_line      (2'd0),
    .iq3_first     (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .s_apb_paddr   (16'd0),
    .s_apb_psel    (1'b0),
    .s_apb_penable (1'b0),
    .s_apb_pwrite  (1'b0),
    .s_apb_pwdata  (32'd0),
    .s_apb_prdata  (s_apb_prdata),
    .s_apb_pready  (s_apb_pready),
    .s_apb_pslverr (s_apb_pslverr),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_probes u_probes (.value(probe));

  scan_shift_engine u_engine (
    .clock    (clk),
    .start    (start),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .probe    (probe),
    .done     (done),
    .errors   (errors)
  );

  // one tck cycle, with tdo sampled at the rising edge
  task automatic tap_cycle(logic tms_value, logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 2);
    tck = 1'b1;
    tdo_value = tdo;
    #(TCK_PERIOD / 2);
    tck = 1'b0;
  endtask

  // shift the instruction register from Run-Test/Idle and return there
  task automatic tap_instruction(logic [3:0] code);
    logic ignored;
    tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
    for (int index = 0; index < 4; index++) tap_cycle(index == 3, code[index], ignored);
    tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
  endtask

  // shift the one-bit SCAN_SETUP register and return what it captured
  task automatic tap_scan_setup(logic value, output logic captured);
    logic ignored;
    tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
    tap_cycle(1'b1, value, captured);
    tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
  endtask

  initial begin
    logic captured;
    logic ignored;

    // hold the core clocks while test mode is set through the TAP
    rst_n = 1'b1;
    presetn = 1'b1;
    scan_en = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    #(2 * TCK_PERIOD);
    trst_n = 1'b1;
    repeat (6) tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
    tap_instruction(4'b1000);
    tap_scan_setup(1'b1, captured);
    if (captured !== 1'b0) begin
      setup_errors++;
      $display("[%0t] ERROR SCAN_SETUP captured %b before the update, expected 0", $time, captured);
    end
    tap_scan_setup(1'b1, captured);
    if (captured !== 1'b1) begin
      setup_errors++;
      $display("[%0t] ERROR SCAN_SETUP captured %b after the update, expected 1", $time, captured);
    end
    tap_cycle(1'b0, 1'b0, ignored);
    $display("[%0t] scan_shift: test mode set through SCAN_SETUP, TAP in Run-Test/Idle", $time);

    // shift both core chains' clocks together at the shift period
    scan_en = 1'b1;
    #(SHIFT_PERIOD);
    $display("[%0t] scan_shift: pid_top with scan_en 1, rst_n 1, presetn 1, clk and pclk %0.1f ns", $time,
             SHIFT_PERIOD);
    start = 1'b1;
    fork
      forever begin
        #(SHIFT_PERIOD / 2);
        clk = ~clk;
        pclk = ~pclk;
      end
    join_none
    wait (done === 1'b1);
    #1;
    if (errors != 0 || setup_errors != 0) begin
      $display("SCAN_SHIFT FAIL pid_top, %0d errors", errors + setup_errors);
      $error("scan_shift: chains do not shift");
    end else begin
      $display("SCAN_SHIFT PASS pid_top");
    end
    $finish;
  end

endmodule
