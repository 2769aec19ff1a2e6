module cre_prefix_add #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  // Sklansky prefix tree, with the carry-in as an extra generate below bit 0
  localparam int POSITIONS = WIDTH + 1;
  localparam int LEVELS = $clog2(POSITIONS);

  logic [POSITIONS-1:0] generate_bits [LEVELS + 1];
  logic [POSITIONS-1:0] propagate_bits [LEVELS + 1];

  always_comb begin
    generate_bits[0] = {a & b, carry_in};
    propagate_bits[0] = {a ^ b, 1'b0};
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < POSITIONS; i++) begin
        if (((i >> level) & 1) == 1) begin
          generate_bits[level + 1][i] = generate_bits[level][i]
                                      | (propagate_bits[level][i] & generate_bits[level][((i >> level) << level) - 1]);
          propagate_bits[level + 1][i] = propagate_bits[level][i] & propagate_bits[level][((i >> level) << level) - 1];
        end else begin
          generate_bits[level + 1][i] = generate_bits[level][i];
          propagate_bits[level + 1][i] = propagate_bits[level][i];
        end
      end
    end
  end

  assign sum = (a ^ b) ^ generate_bits[LEVELS][WIDTH-1:0];
  assign carry_out = generate_bits[LEVELS][WIDTH];

endmodule
