// Scan shift and compare

module scan_shift_engine
  import scan_chains::*;
(
  input  logic              clock,
  input  logic              start,
  output logic [PORTS-1:0]  scan_in,
  input  logic [PORTS-1:0]  scan_out,
  input  logic [PROBES-1:0] probe,
  output logic              done,
  output int                errors
);

  localparam int FLUSH = MAX_LENGTH + 8;
  localparam int TOTAL = FLUSH + 3 * MAX_LENGTH + 8;
  localparam int REPORTS = 6;

  bit stream [CHAINS][TOTAL];
  int probe_at [CHAINS][MAX_LENGTH];
  int compared [CHAINS];
  int mismatched [CHAINS];
  int probed [CHAINS];
  int misprobed [CHAINS];
  int held_low [CHAINS];
  int held_high [CHAINS];

  initial begin
    scan_in = '0;
    done = 1'b0;
    errors = 0;
  end

  // pseudo-random bits, one generator a chain
  function automatic bit next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[7];
  endfunction

  // build each chain's input stream
  task automatic build_streams();
    int unsigned state;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < MAX_LENGTH; position++)
        probe_at[chain][position] = -1;
    for (int index = 0; index < PROBES; index++)
      if (PROBE_POSITION[index] < MAX_LENGTH) probe_at[PROBE_CHAIN[index]][PROBE_POSITION[index]] = index;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = CHAIN_LENGTH[chain];
      state = 32'h9e3779b9 + chain;

      // flush of 0011
      for (int cycle = 0; cycle < TOTAL; cycle++) stream[chain][cycle] = cycle[1];

      // two loads that leave the reset synchronizers at 0, then at 1
      for (int load = 0; load < 2; load++) begin
        for (int step = 0; step < length; step++) begin
          int position = length - 1 - step;
          int index = probe_at[chain][position];
          bit value = next_random(state);
          if (index >= 0) begin
            if (PROBE_RESET_SYNC[index]) value = bit'(load);
            value ^= PROBE_INVERT[index];
          end
          stream[chain][FLUSH + load * length + step] = value;
        end
      end
    end
  endtask

  // compare every flop of a chain after the shift edge of cycle
  task automatic check_probes(int chain, int cycle, string moment);
    for (int position = 0; position < MAX_LENGTH; position++) begin
      int index = probe_at[chain][position];
      logic expected;
      if (index < 0 || cycle - position < 0) continue;
      expected = stream[chain][cycle - position] ^ PROBE_INVERT[index];
      probed[chain]++;
      if (probe[index] !== expected) begin
        misprobed[chain]++;
        errors++;
        if (misprobed[chain] <= REPORTS)
          $display("[%0t] ERROR chain %0d %s: %s at position %0d holds %b, expected %b", $time,
                   CHAIN_PORT[chain], moment, PROBE_NAME[index], position, probe[index], expected);
      end
      if (PROBE_RESET_SYNC[index] && probe[index] === 1'b0) held_low[chain]++;
      if (PROBE_RESET_SYNC[index] && probe[index] === 1'b1) held_high[chain]++;
    end
  endtask

  initial begin
    build_streams();
    wait (start === 1'b1);
    $display("[%0t] scan_shift: %0d chains, %0d shift cycles", $time, CHAINS, TOTAL);
    @(negedge clock);

    for (int cycle = 0; cycle <= TOTAL; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int length = CHAIN_LENGTH[chain];
        automatic int port = CHAIN_PORT[chain];

        // what leaves the chain before this cycle's edge went in length cycles ago
        if (cycle >= length) begin
          automatic logic expected = stream[chain][cycle - length] ^ CHAIN_OUT_INVERT[chain];
          compared[chain]++;
          if (scan_out[port] !== expected) begin
            mismatched[chain]++;
            errors++;
            if (mismatched[chain] <= REPORTS)
              $display("[%0t] ERROR chain %0d cycle %0d: scan_out %b, expected %b", $time, port, cycle,
                       scan_out[port], expected);
          end
        end

        // every flop at the end of the flush and of each load
        if (cycle == FLUSH) check_probes(chain, cycle - 1, "after the flush");
        if (cycle == FLUSH + length) check_probes(chain, cycle - 1, "with the reset synchronizers at 0");
        if (cycle == FLUSH + 2 * length) check_probes(chain, cycle - 1, "with the reset synchronizers at 1");

        if (cycle < TOTAL) scan_in[port] = stream[chain][cycle];
      end
      if (cycle % 1000 == 0) $display("[%0t] scan_shift: cycle %0d, %0d errors", $time, cycle, errors);
      if (cycle < TOTAL) @(negedge clock);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan_shift: chain %0d length %0d: %0d outputs compared, %0d wrong; %0d flop states probed, %0d wrong; reset synchronizer flop states at 0: %0d, at 1: %0d",
               CHAIN_PORT[chain], CHAIN_LENGTH[chain], compared[chain], mismatched[chain], probed[chain],
               misprobed[chain], held_low[chain], held_high[chain]);
    done = 1'b1;
  end

endmodule
