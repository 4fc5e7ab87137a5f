// ===========================================================================
// scan_shift_tb.sv : random pattern through every scan chain
// ===========================================================================

// The level under test is named by SCAN_LEVEL on the compiler's command
// line and by +level, and +chains names the table that scan_chains.tcl
// wrote.
module scan_shift_tb #(
  parameter int CHAINS   = 1,
  parameter int COMPARED = 256
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 10.0;

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  integer            lengths  [CHAINS];
  integer            inverted [CHAINS];
  string             inputs   [CHAINS];
  string             outputs  [CHAINS];
  logic              sent     [];
  logic              received [];
  integer            cycles;
  integer            failed;
  integer            seed;
  string             level;

  `SCAN_LEVEL dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ===========================================================================
  // Clock
  // ===========================================================================
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // ===========================================================================
  // Chain table
  // ===========================================================================
  task read_chains;
    string  file_name;
    string  line;
    integer file;
    integer index;
    integer length;
    integer inversion;
    string  input_name;
    string  output_name;
    integer count;
    begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lengths[chain] = -2;
      end
      if (!$value$plusargs("chains=%s", file_name)) begin
        $fatal(1, "FAIL: no chain table given (+chains=FILE)");
      end
      file = $fopen(file_name, "r");
      if (file == 0) begin
        $fatal(1, "FAIL: cannot open chain table %s", file_name);
      end
      count = 0;
      while ($fgets(line, file) > 0) begin
        if ($sscanf(line, "%d %d %d %s %s", index, length, inversion, input_name, output_name) != 5) begin
          $fatal(1, "FAIL: %s has a line that cannot be read: %s", file_name, line);
        end
        if (index < 0 || index >= CHAINS || lengths[index] != -2) begin
          $fatal(1, "FAIL: chain %0d in %s is out of range or repeated", index, file_name);
        end
        lengths[index]  = length;
        inverted[index] = inversion;
        inputs[index]   = input_name;
        outputs[index]  = output_name;
        count++;
      end
      $fclose(file);
      if (count != CHAINS) begin
        $fatal(1, "FAIL: %s holds %0d chains, the level has %0d", file_name, count, CHAINS);
      end
    end
  endtask

  // ===========================================================================
  // Comparison
  // ===========================================================================
  // A bit that enters at the rising edge of cycle c is sampled on scan_out
  // after the edge of cycle c + delay - 1, inverted or not.
  function automatic integer mismatches(integer chain, integer delay, integer inversion, integer bits);
    integer count;
    count = 0;
    for (int cycle = 0; cycle < bits; cycle++) begin
      if (received[chain * cycles + cycle + delay - 1] !== (sent[chain * cycles + cycle] ^ inversion[0])) begin
        count++;
      end
    end
    return count;
  endfunction

  // The delay and polarity at which the pattern did come out, delay 0 if
  // at none.
  task automatic find_delay(input integer chain, output integer delay, output integer inversion);
    delay     = 0;
    inversion = 0;
    for (int trial = 1; trial <= cycles - COMPARED && delay == 0; trial++) begin
      for (int polarity = 0; polarity < 2 && delay == 0; polarity++) begin
        if (mismatches(chain, trial, polarity, COMPARED) == 0) begin
          delay     = trial;
          inversion = polarity;
        end
      end
    end
  endtask

  // ===========================================================================
  // Shift
  // ===========================================================================
  initial begin
    integer longest;
    integer errors;
    integer delay;
    integer polarity;

    if (!$value$plusargs("level=%s", level)) begin
      $fatal(1, "FAIL: no level given (+level=NAME)");
    end
    read_chains();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    // Twice the compared bits are shifted, so that a chain up to COMPARED
    // flops longer than its table is still found.
    cycles   = longest + 2 * COMPARED;
    sent     = new[CHAINS * cycles];
    received = new[CHAINS * cycles];

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int bit_index = 0; bit_index < CHAINS * cycles; bit_index++) begin
      sent[bit_index] = $random(seed);
    end

    // shift mode throughout, with reset released
    rst_n   = 1'b1;
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = sent[chain * cycles];
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain * cycles + cycle] = scan_out[chain];
        if (cycle + 1 < cycles) begin
          scan_in[chain] = sent[chain * cycles + cycle + 1];
        end
      end
    end

    // results
    failed = 0;
    $display("%-5s %-12s %-12s %7s %9s  %s", "chain", "input", "output", "flops", "inverted", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] < 1) begin
        failed++;
        $display("%-5d %-12s %-12s %7s %9s  FAIL: the chain does not reach its scan output", chain, inputs[chain],
                 outputs[chain], "-", "-");
        continue;
      end
      errors = mismatches(chain, lengths[chain], inverted[chain], cycles - lengths[chain] + 1);
      if (errors == 0) begin
        $display("%-5d %-12s %-12s %7d %9s  pass", chain, inputs[chain], outputs[chain], lengths[chain],
                 inverted[chain] ? "yes" : "no");
        continue;
      end
      failed++;
      find_delay(chain, delay, polarity);
      if (delay > 0) begin
        $display("%-5d %-12s %-12s %7d %9s  FAIL: the pattern came out after %0d cycles, %s", chain,
                 inputs[chain], outputs[chain], lengths[chain], inverted[chain] ? "yes" : "no", delay,
                 polarity ? "inverted" : "not inverted");
      end
      else begin
        $display("%-5d %-12s %-12s %7d %9s  FAIL: %0d of %0d bits wrong or unknown, and the pattern did not come out within %0d cycles",
                 chain, inputs[chain], outputs[chain], lengths[chain], inverted[chain] ? "yes" : "no", errors,
                 cycles - lengths[chain] + 1, cycles - COMPARED);
      end
    end

    $display("FIGURE %s_scan_shift_chains_failed %0d", level, failed);
    if (failed > 0) begin
      $fatal(1, "FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $display("PASS");
    $finish;
  end

endmodule
