module cre_first_one16 (
  input  logic [15:0] bits,
  output logic        found,
  output logic [3:0]  index
);

  // Each nibble resolves its own lowest bit in parallel with the choice of
  // nibble, which keeps the encoder at about five gate levels.
  logic [3:0] nibble_found;
  logic [1:0] nibble_index [4];

  for (genvar n = 0; n < 4; n++) begin : g_nibble
    logic [3:0] nibble;

    assign nibble = bits[4 * n +: 4];
    assign nibble_found[n] = |nibble;
    assign nibble_index[n][1] = !nibble[0] && !nibble[1];
    assign nibble_index[n][0] = !nibble[0] && (nibble[1] || !nibble[2]);
  end

  logic [1:0] chosen;

  assign chosen[1] = !nibble_found[0] && !nibble_found[1];
  assign chosen[0] = !nibble_found[0] && (nibble_found[1] || !nibble_found[2]);

  assign found = |nibble_found;
  assign index = {chosen, nibble_index[chosen]};

endmodule
