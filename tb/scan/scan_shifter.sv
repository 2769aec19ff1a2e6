`timescale 1ns/1ps

module scan_shifter #(
  parameter int CHAINS = 4,
  parameter int MARGIN = 128
) (
  output logic clk,
  output logic scan_en,
  output logic test_mode,
  output logic rst_n,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD_NS = 10.0;

  int expected_length [CHAINS];
  int expected_inverted [CHAINS];
  // one word a cycle, one bit a chain; out[t] is sampled before edge t
  logic [CHAINS-1:0] shifted_in [];
  logic [CHAINS-1:0] shifted_out [];
  int failures = 0;

  function automatic string polarity(bit inverted);
    return inverted ? "inverted" : "upright";
  endfunction

  // chain table: index, flops, inversion
  task automatic read_table();
    string path;
    int handle;
    int chain;
    int length;
    int inverted;
    int rows = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN no +chains=FILE given");
      $display("SCAN FAIL");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN cannot read %s", path);
      $display("SCAN FAIL");
      $finish;
    end
    while ($fscanf(handle, "%d %d %d", chain, length, inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS) begin
        $display("SCAN chain %0d in %s is out of range", chain, path);
        failures++;
      end else begin
        expected_length[chain] = length;
        expected_inverted[chain] = inverted;
        rows++;
      end
    end
    $fclose(handle);
    if (rows != CHAINS) begin
      $display("SCAN %s has %0d chains, not %0d", path, rows, CHAINS);
      $display("SCAN FAIL");
      $finish;
    end
  endtask

  // The shortest delay at which scan_out repeats scan_in, upright or inverted, over every bit
  // after the chain has filled; -1 when none does.
  function automatic int measured_delay(int chain, int longest, output bit inverted);
    int cycles = shifted_out.size();
    for (int delay = 0; delay <= longest + MARGIN / 2; delay++) begin
      bit match;
      match = 1'b1;
      inverted = shifted_out[delay][chain] ^ shifted_in[0][chain];
      for (int t = delay; t < cycles && match; t++)
        match = (shifted_out[t][chain] ^ inverted) == shifted_in[t - delay][chain];
      if (match)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    int longest = 0;
    int cycles;
    logic [31:0] state [CHAINS];

    clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b1;
    read_table();
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = expected_length[chain] > longest ? expected_length[chain] : longest;
      state[chain] = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h85ebca6b);
    end
    cycles = longest + MARGIN;
    shifted_in = new[cycles + 1];
    shifted_out = new[cycles + 1];

    // pattern: a run of zeros, a run of ones, then a different pseudo-random stream per chain
    for (int chain = 0; chain < CHAINS; chain++)
      for (int t = 0; t <= cycles; t++) begin
        bit value;
        if (t < 8)
          value = 1'b0;
        else if (t < 16)
          value = 1'b1;
        else begin
          state[chain] ^= state[chain] << 13;
          state[chain] ^= state[chain] >> 17;
          state[chain] ^= state[chain] << 5;
          value = state[chain][0];
        end
        shifted_in[t][chain] = value;
      end

    // shift: inputs change and outputs are sampled while the clock is low
    scan_in = shifted_in[0];
    shifted_out[0] = '0;
    #(PERIOD_NS / 2);
    for (int t = 0; t < cycles; t++) begin
      clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      #(PERIOD_NS / 4);
      shifted_out[t + 1] = scan_out;
      scan_in = shifted_in[t + 1];
      #(PERIOD_NS / 4);
    end

    // out[t] is the value shifted in at edge t - length
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit inverted;
      int delay;
      int checked;
      delay = measured_delay(chain, longest, inverted);
      checked = delay < 0 ? 0 : shifted_out.size() - delay;
      if (delay < 0) begin
        $display("SCAN chain %0d: expected %0d flops, scan_out never repeats the pattern shifted in", chain,
                 expected_length[chain]);
        failures++;
      end else if (delay != expected_length[chain] || inverted != expected_inverted[chain]) begin
        $display("SCAN chain %0d: expected %0d flops %s, measured %0d %s", chain, expected_length[chain],
                 polarity(expected_inverted[chain]), delay, polarity(inverted));
        failures++;
      end else begin
        $display("SCAN chain %0d: %0d flops, %s, %0d bits checked at scan_out", chain, delay, polarity(inverted),
                 checked);
      end
    end
    $display("SCAN %0d chains, %0d shift cycles", CHAINS, cycles);
    if (failures != 0)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
