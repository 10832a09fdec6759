// Slice reset from an unknown start

`timescale 1ns/1ps

module pid_slice_reset_x;

  localparam real CLOCK_PERIOD = 8.51;
  localparam int  RESET_CYCLES = 10;
  localparam int  RUN_CYCLES = 300;

  logic        clk;
  logic        rst_n;
  logic        iq_valid;
  logic        iq_ready;
  logic [31:0] iq_data;
  logic        iq_pol;
  logic [1:0]  iq_line;
  logic        iq_first;
  logic        res_valid;
  logic        res_ready;
  logic [31:0] res_power;
  logic [7:0]  res_velocity;
  logic [3:0]  res_cutoff;
  logic [1:0]  res_line;
  logic [6:0]  res_gate;
  logic [1:0]  res_ensemble;
  logic        cfg_valid;
  logic        cfg_ready;
  logic        cfg_write;
  logic [9:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic        cfg_error;
  logic        ensemble_wait;
  logic        ensemble_start;
  logic        scan_en;
  logic        test_mode;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;
  logic        bist_start;
  logic        bist_done;
  logic [2:0]  bist_fail;

  pid_slice u_dut (.*);

  // count the checks and the unknowns
  int    checks = 0;
  int    unknowns = 0;
  bit    in_reset = 1'b0;
  bit    checking = 1'b0;
  string phase = "start";

  task automatic expect_known(string name, logic [3:0] value);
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

  // sample the control outputs in the middle of each cycle
  always @(negedge clk) begin
    if (checking) begin
      expect_known("iq_ready", iq_ready);
      expect_known("res_valid", res_valid);
      expect_known("cfg_ready", cfg_ready);
      expect_known("cfg_rvalid", cfg_rvalid);
      expect_known("cfg_error", cfg_error);
      expect_known("ensemble_wait", ensemble_wait);
      expect_known("bist_done", bist_done);
      expect_known("bist_fail", bist_fail);
      expect_known("scan_out", scan_out);
      if (in_reset) begin
        expect_low("iq_ready", iq_ready);
        expect_low("res_valid", res_valid);
        expect_low("cfg_ready", cfg_ready);
      end
    end
  end

  // run the clock
  initial begin
    #10;
    clk = 1'b0;
    forever #(CLOCK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    // leave every input unknown at first
    #20;

    // assert the reset with the control inputs idle and the data inputs unknown
    rst_n = 1'b0;
    iq_valid = 1'b0;
    res_ready = 1'b1;
    cfg_valid = 1'b0;
    ensemble_start = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    bist_start = 1'b0;
    $display("[%0t] reset_x: rst_n asserted, data inputs unknown", $time);
    @(negedge clk);
    in_reset = 1'b1;
    phase = "in reset";
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);

    // release the reset away from a clock edge
    #(CLOCK_PERIOD / 4);
    rst_n = 1'b1;
    in_reset = 1'b0;
    phase = "after reset";
    $display("[%0t] reset_x: rst_n released", $time);
    repeat (RUN_CYCLES) @(posedge clk);

    @(negedge clk);
    #1;
    $display("reset_x: pid_slice %0d checks, %0d unknown or wrong", checks, unknowns);
    if (unknowns != 0 || checks == 0) begin
      $display("RESET_X FAIL pid_slice");
      $error("reset_x: control outputs unknown after reset");
    end else begin
      $display("RESET_X PASS pid_slice");
    end
    $finish;
  end

endmodule
