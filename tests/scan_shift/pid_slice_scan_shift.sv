// Slice scan shift

`timescale 1ns/1ps

module pid_slice_scan_shift;

  localparam real SHIFT_PERIOD = 40.0;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        iq_ready;
  logic        res_valid;
  logic [31:0] res_power;
  logic [7:0]  res_velocity;
  logic [3:0]  res_cutoff;
  logic [1:0]  res_line;
  logic [6:0]  res_gate;
  logic [1:0]  res_ensemble;
  logic        cfg_ready;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic        cfg_error;
  logic        ensemble_wait;
  logic        bist_done;
  logic [2:0]  bist_fail;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;
  logic        scan_en;
  logic        test_mode;
  logic        start = 1'b0;
  logic        done;
  int          errors;
  logic [scan_chains::PROBES-1:0] probe;

  pid_slice u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .iq_valid       (1'b0),
    .iq_ready       (iq_ready),
    .iq_data        (32'd0),
    .iq_pol         (1'b0),
    .iq_line        (2'd0),
    .iq_first       (1'b0),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
    .res_power      (res_power),
    .res_velocity   (res_velocity),
    .res_cutoff     (res_cutoff),
    .res_line       (res_line),
    .res_gate       (res_gate),
    .res_ensemble   (res_ensemble),
    .cfg_valid      (1'b0),
    .cfg_ready      (cfg_ready),
    .cfg_write      (1'b0),
    .cfg_addr       (10'd0),
    .cfg_wdata      (32'd0),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .cfg_error      (cfg_error),
    .ensemble_wait  (ensemble_wait),
    .ensemble_start (1'b0),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bist_start     (1'b0),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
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

  initial begin
    // set shift mode as a tester does, with the reset port high
    test_mode = 1'b1;

    // Leaving test mode off shows the bypass at work: the reset synchronizers then clear the chains.
    if ($test$plusargs("no_test_mode")) test_mode = 1'b0;
    scan_en = 1'b1;
    rst_n = 1'b1;
    $display("[%0t] scan_shift: pid_slice with test_mode %b, scan_en 1, rst_n 1, clk %0.1f ns", $time,
             test_mode, SHIFT_PERIOD);
    #(SHIFT_PERIOD);
    start = 1'b1;
    fork
      forever #(SHIFT_PERIOD / 2) clk = ~clk;
    join_none
    wait (done === 1'b1);
    #1;
    if (errors != 0) begin
      $display("SCAN_SHIFT FAIL pid_slice, %0d errors", errors);
      $error("scan_shift: chains do not shift");
    end else begin
      $display("SCAN_SHIFT PASS pid_slice");
    end
    $finish;
  end

endmodule
