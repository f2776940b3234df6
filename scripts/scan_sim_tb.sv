// Scan flush and one capture cycle through every chain of a level's netlist.
module scan_sim_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam int CYCLES = LONGEST + 64;

  logic clock = 1'b0;
  logic scan_enable = 1'b1;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `include "dut.svh"

  bit [CHAINS-1:0] load [CYCLES];
  bit [CHAINS-1:0] flush [CYCLES];
  bit [CHAINS-1:0] unload_pattern [CYCLES];
  bit [CHAINS-1:0] unload [CYCLES];
  bit [LONGEST-1:0] loaded_bits [CHAINS];
  bit [LONGEST-1:0] captured_bits [CHAINS];
  int passed = 0;
  int failed = 0;

  // SCAN ENABLE SETTLING
  // The flow gives paths from scan_en four core_clk periods, so every change of scan_en must
  // come at least 3.332 ns ahead of the next rising edge. Each change records its time.
  realtime enable_change = 0.0;
  realtime enable_settle = 1.0e6;
  real     enable_lead;

  // TEST MODE SETTLING
  // The crossings through scan_mode are bounded by four core_clk periods, so scan_mode must
  // also change at least 3.332 ns ahead of the next rising edge. It rises once, before the
  // first shift edge, mode_lead ns ahead of it (+mode_lead_ns, for the self-test).
  realtime mode_change = -1.0e6;
  realtime mode_settle = 1.0e6;
  real     mode_lead;
  real     mode_strobe_lag;

  always @(posedge clock) begin
    if ($realtime - enable_change < enable_settle) enable_settle = $realtime - enable_change;
    if ($realtime - mode_change < mode_settle) mode_settle = $realtime - mode_change;
  end

  initial begin
    if (!$value$plusargs("mode_lead_ns=%f", mode_lead)) begin
      mode_lead = 10.0;
    end
    if (!$value$plusargs("strobe_lag_ns=%f", mode_strobe_lag)) begin
      mode_strobe_lag = 5.0;
    end
    #(15.0 - mode_strobe_lag - mode_lead) test_mode = 1'b1;
    mode_change = $realtime;
  end

  // SCAN OUTPUT STROBE
  // The functional constraints give paths to scan_out four periods of their clock, so the
  // tester must sample scan_out at least 4 ns (four pb_clk periods) after the rising edge before.
  realtime edge_time = -1.0e6;
  realtime strobe_settle = 1.0e6;
  real     strobe_lag;

  always @(posedge clock) begin
    edge_time = $realtime;
  end

  // SHIFT
  // scan_in changes and scan_out is sampled at the falling edge, so observed[k] is the
  // state after k rising edges. +strobe_lag_ns shortens the high phase and so moves the
  // sample toward the rising edge, for the self-test.
  task automatic shift(input bit [CHAINS-1:0] pattern [CYCLES], output bit [CHAINS-1:0] observed [CYCLES]);
    for (int k = 0; k < CYCLES; k++) begin
      if ($realtime - edge_time < strobe_settle) begin
        strobe_settle = $realtime - edge_time;
      end
      observed[k] = scan_out;
      scan_in = pattern[k];
      #(10.0 - strobe_lag) clock = 1'b1;
      #(strobe_lag) clock = 1'b0;
    end
  endtask

  function automatic void judge(input bit good, input string message);
    if (good) begin
      passed++;
      $display("ok   %s", message);
    end else begin
      failed++;
      $display("FAIL %s", message);
    end
  endfunction

  // Stages invert, so a bit that has passed d flops comes out inverted when d is odd.
  function automatic bit delayed_by(input int chain, input int delay, input bit invert,
                                    const ref bit [CHAINS-1:0] pattern [CYCLES],
                                    const ref bit [CHAINS-1:0] observed [CYCLES]);
    for (int k = delay; k < CYCLES; k++) begin
      if (observed[k][chain] != (pattern[k - delay][chain] ^ invert)) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int length;
    int found;
    bit invert;
    string note;
    int chain_of_row;
    int flop_of_row;
    bit want;
    bit previous;
    int checked [CHAINS];
    int wrong [CHAINS];
    int first_wrong [CHAINS];
    int changed;
    int shifted;

    if (!$value$plusargs("strobe_lag_ns=%f", strobe_lag)) begin
      strobe_lag = 5.0;
    end
    void'($urandom(SEED));
    for (int k = 0; k < CYCLES; k++) begin
      load[k] = {CHAINS{1'b0}};
      unload_pattern[k] = {CHAINS{1'b0}};
      for (int chain = 0; chain < CHAINS; chain++) begin
        load[k][chain] = 1'($urandom);
        unload_pattern[k][chain] = 1'($urandom);
      end
    end
    #5 clock = 1'b0;

    // FLUSH
    // The measured length is the shortest delay at which the output repeats the input.
    shift(load, flush);
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = -1;
      invert = 1'b0;
      for (int delay = 1; delay <= CYCLES - 32 && found < 0; delay++) begin
        if (delayed_by(chain, delay, 1'(delay), load, flush)) begin
          found = delay;
        end else if (delayed_by(chain, delay, !1'(delay), load, flush)) begin
          found = delay;
          invert = 1'b1;
        end
      end
      note = found < 0 ? " (no delay repeats the input)" : invert ? " with an extra inversion" : "";
      judge(found == LENGTH[chain] && !invert,
            $sformatf("chain %0d flush: %0d flops in the report, %0d measured%s", chain, LENGTH[chain], found, note));
    end

    // CAPTURE
    // One rising edge with scan_en low. Flop j of a chain of L flops then holds the value it
    // captured, which leaves on the unload's scan_out at sample L-1-j, inverted when L-j is odd.
    // +enable_lead_ns moves the fall of scan_en toward the capture edge, for the self-test.
    if (!$value$plusargs("enable_lead_ns=%f", enable_lead)) begin
      enable_lead = 5.0;
    end
    #(5.0 - enable_lead) scan_enable = 1'b0;
    enable_change = $realtime;
    #(enable_lead) clock = 1'b1;
    #5 clock = 1'b0;
    scan_enable = 1'b1;
    enable_change = $realtime;
    shift(unload_pattern, unload);

    for (int chain = 0; chain < CHAINS; chain++) begin
      length = LENGTH[chain];
      for (int flop = 0; flop < length; flop++) begin
        loaded_bits[chain][flop] = load[CYCLES - 1 - flop][chain] ^ 1'(flop);
        captured_bits[chain][flop] = unload[length - 1 - flop][chain] ^ 1'(length - flop);
      end
    end

    // A prediction names a port value or the loaded value of another chain flop.
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
    end
    for (int row = 0; row < PREDICTED; row++) begin
      chain_of_row = PREDICTION[row][0];
      flop_of_row = PREDICTION[row][1];
      want = PREDICTION[row][2] < 0 ? 1'(PREDICTION[row][3]) : loaded_bits[PREDICTION[row][2]][PREDICTION[row][3]];
      want = want ^ 1'(PREDICTION[row][4]);
      checked[chain_of_row]++;
      if (captured_bits[chain_of_row][flop_of_row] != want) begin
        if (wrong[chain_of_row] == 0) first_wrong[chain_of_row] = flop_of_row;
        wrong[chain_of_row]++;
      end
    end

    // Besides the predictions, the capture must differ from the load and from one more shift.
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = LENGTH[chain];
      changed = 0;
      shifted = 0;
      for (int flop = 0; flop < length; flop++) begin
        previous = flop == 0 ? load[CYCLES - 1][chain] : !loaded_bits[chain][flop - 1];
        if (captured_bits[chain][flop] != loaded_bits[chain][flop]) changed++;
        if (captured_bits[chain][flop] != previous) shifted++;
      end
      note = wrong[chain] > 0 ? $sformatf(", first miss at flop %0d", first_wrong[chain]) : "";
      judge(wrong[chain] == 0 && changed > 0 && shifted > 0,
            $sformatf("chain %0d capture: %0d of %0d predicted flops right%s, %0d flops changed, %0d differ from a shift",
                      chain, checked[chain] - wrong[chain], checked[chain], note, changed, shifted));
      judge(delayed_by(chain, length, 1'(length), unload_pattern, unload),
            $sformatf("chain %0d shifts after the capture", chain));
    end

    judge(enable_settle >= 3.332, $sformatf("scan_en settles %.3f ns ahead of every rising edge, at least 3.332", enable_settle));
    judge(mode_settle >= 3.332, $sformatf("scan_mode settles %.3f ns ahead of every rising edge, at least 3.332", mode_settle));
    judge(strobe_settle >= 4.0, $sformatf("scan_out is sampled %.3f ns after the rising edge before, at least 4.000", strobe_settle));
    $display("scan_sim: %0d passed, %0d failed", passed, failed);
    if (failed > 0 || passed == 0) $fatal(1, "scan simulation failed");
    $finish;
  end

endmodule
