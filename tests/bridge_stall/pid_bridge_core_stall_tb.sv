// Bridge core status bits against a clear

`timescale 1ns/1ps

module pid_bridge_core_stall_tb;

  localparam logic [15:2] CORE_STATUS = 14'h0040;
  localparam int ENSEMBLE_ERROR = 1;
  localparam int ENABLED = 3;
  localparam int RESULT_STALL = 4;
  localparam int FIRST_OFFSET = -4;
  localparam int LAST_OFFSET = 8;
  localparam int WAIT_LIMIT = 64;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             request_sync = 1'b0;
  logic [15:2]      request_address = CORE_STATUS;
  logic [31:0]      request_wdata = '0;
  logic             request_write = 1'b0;
  logic             acknowledge;
  logic [31:0]      response_rdata;
  logic             response_error;
  logic [3:0]       cfg_valid;
  logic             cfg_write;
  logic [9:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic             ensemble_error_set = 1'b0;
  logic             result_stall = 1'b0;

  pid_bridge_core dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .request_sync       (request_sync),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .request_write      (request_write),
    .acknowledge        (acknowledge),
    .response_rdata     (response_rdata),
    .response_error     (response_error),
    .cfg_valid          (cfg_valid),
    .cfg_ready          (4'hF),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rvalid         (4'h0),
    .cfg_rdata          ('0),
    .cfg_error          (4'h0),
    .idle               (1'b1),
    .mbist_busy         (1'b0),
    .enable             (1'b1),
    .ensemble_error_set (ensemble_error_set),
    .result_stall       (result_stall)
  );

  always #5 clk = ~clk;

  int     passed = 0;
  int     failed = 0;
  longint cycle = 0;
  longint pulse_cycle = -1;
  logic   pulse_error = 1'b0;
  logic   pulse_stall = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // Raise the chosen set inputs for one cycle after edge pulse_cycle, so that they and a request
  // raised at edge R meet the core at the same edge when pulse_cycle is R
  always @(posedge clk) begin
    ensemble_error_set <= cycle == pulse_cycle && pulse_error;
    result_stall <= cycle == pulse_cycle && pulse_stall;
  end

  task automatic check(bit good, string text);
    if (good) begin
      passed++;
    end else begin
      failed++;
      $error("bridge_stall: %s", text);
    end
  endtask

  // Run one CORE_STATUS access through the request handshake, raising the request at the edge
  // raise_at or at the next one
  task automatic access(input logic write, input logic [31:0] wdata, output logic [31:0] rdata,
                        output longint raised, input longint raise_at = -1);
    int waits;
    @(posedge clk);
    request_write <= write;
    request_wdata <= wdata;
    do
      @(posedge clk);
    while (cycle < raise_at);
    raised = cycle;
    request_sync <= 1'b1;
    waits = 0;
    do begin
      @(posedge clk);
      waits++;
    end while (acknowledge !== 1'b1 && waits < WAIT_LIMIT);
    check(acknowledge === 1'b1, $sformatf("no acknowledge within %0d cycles", WAIT_LIMIT));
    check(response_error === 1'b0, "CORE_STATUS access answered with an error");
    rdata = response_rdata;
    request_sync <= 1'b0;
    waits = 0;
    do begin
      @(posedge clk);
      waits++;
    end while (acknowledge !== 1'b0 && waits < WAIT_LIMIT);
    check(acknowledge === 1'b0, "acknowledge stays high after the request fell");
  endtask

  task automatic read_status(output logic [31:0] status);
    longint raised;
    access(1'b0, 32'h0, status, raised);
  endtask

  task automatic write_status(logic [31:0] wdata);
    logic [31:0] unused;
    longint      raised;
    access(1'b1, wdata, unused, raised);
  endtask

  task automatic pulse(bit error, bit stall);
    pulse_error = error;
    pulse_stall = stall;
    pulse_cycle = cycle + 1;
    repeat (3) @(posedge clk);
  endtask

  task automatic expect_bits(logic want_error, logic want_stall, string where);
    logic [31:0] status;
    read_status(status);
    check(status[ENSEMBLE_ERROR] === want_error && status[RESULT_STALL] === want_stall,
          $sformatf("%s: ENSEMBLE_ERROR %b RESULT_STALL %b, expected %b %b", where, status[ENSEMBLE_ERROR],
                    status[RESULT_STALL], want_error, want_stall));
  endtask

  logic [31:0] status;
  longint      raised;
  longint      raise_at;
  logic        stall_at [LAST_OFFSET - FIRST_OFFSET + 1];
  int          ones;
  int          steps;

  initial begin
    // Release the reset and let the request synchronizer settle
    repeat (3) @(posedge clk);
    #2 rst_n = 1'b1;
    repeat (4) @(posedge clk);

    $display("bridge_stall: reset state");
    read_status(status);
    check(status[ENSEMBLE_ERROR] === 1'b0 && status[RESULT_STALL] === 1'b0 && status[ENABLED] === 1'b1,
          $sformatf("CORE_STATUS %h after reset", status));

    $display("bridge_stall: each bit set and cleared alone");
    pulse(1'b0, 1'b1);
    expect_bits(1'b0, 1'b1, "after a result_stall pulse");
    write_status(32'h0000_0002);
    expect_bits(1'b0, 1'b1, "after a write of 1 to bit 1");
    pulse(1'b1, 1'b0);
    expect_bits(1'b1, 1'b1, "after an ensemble_error_set pulse");
    write_status(32'h0000_0010);
    expect_bits(1'b1, 1'b0, "after a write of 1 to bit 4");
    write_status(32'hFFFF_FFED);
    expect_bits(1'b1, 1'b0, "after a write of 1 to every bit but 1 and 4");
    write_status(32'h0000_0002);
    expect_bits(1'b0, 1'b0, "after a second write of 1 to bit 1");

    // Sweep a pulse of both sets across a write of 1 to both bits
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      repeat (2) @(posedge clk);
      raise_at = cycle + 8;
      pulse_error = 1'b1;
      pulse_stall = 1'b1;
      pulse_cycle = raise_at + offset;
      access(1'b1, 32'h0000_0012, status, raised, raise_at);
      check(raised == raise_at, $sformatf("request rose at edge %0d, not %0d", raised, raise_at));
      repeat (LAST_OFFSET + 2) @(posedge clk);
      read_status(status);
      stall_at[offset - FIRST_OFFSET] = status[RESULT_STALL];
      $display("bridge_stall: pulse %0d cycles after the request rose: ENSEMBLE_ERROR %b RESULT_STALL %b",
               pulse_cycle - raised, status[ENSEMBLE_ERROR], status[RESULT_STALL]);
      check(status[ENSEMBLE_ERROR] === status[RESULT_STALL],
            $sformatf("pulse %0d cycles after the request: ENSEMBLE_ERROR %b but RESULT_STALL %b",
                      pulse_cycle - raised, status[ENSEMBLE_ERROR], status[RESULT_STALL]));
      write_status(32'h0000_0012);
      expect_bits(1'b0, 1'b0, "after a write of 1 to both bits without a set");
    end

    // Both values must show, in one step from 0 to 1
    ones = 0;
    steps = 0;
    foreach (stall_at[k]) begin
      if (stall_at[k] === 1'b1)
        ones++;
      if (k > 0 && stall_at[k] !== stall_at[k - 1])
        steps++;
    end
    check(ones > 0 && ones < $size(stall_at), $sformatf("the sweep shows RESULT_STALL %0d times of %0d as 1", ones,
                                                        $size(stall_at)));
    check(steps == 1 && stall_at[0] === 1'b0, "RESULT_STALL does not step once from 0 to 1 across the sweep");

    $display("bridge_stall: %0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("BRIDGE_STALL PASS");
    else
      $display("BRIDGE_STALL FAIL");
    $finish;
  end

  initial begin
    #100000;
    $error("bridge_stall: watchdog after 100 us");
    $finish;
  end

endmodule
