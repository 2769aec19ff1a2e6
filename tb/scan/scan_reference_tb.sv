`timescale 1ns/1ps

// Shift registers of known length and inversion, as many as the top has chains, which the
// shifter must measure exactly.
module scan_reference_tb;
  localparam int CHAINS = 20;
  localparam int LENGTHS [CHAINS] = '{1, 2, 3, 4, 5, 8, 13, 64, 255, 256, 1000, 1445, 1446, 1447, 2000, 3000,
                                      4000, 4206, 4208, 4209};

  logic clk;
  logic scan_en;
  logic test_mode;
  logic rst_n;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shifter #(.CHAINS(CHAINS)) u_shifter (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // even chains invert at every stage, odd chains not at all
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    localparam int LENGTH = LENGTHS[chain];
    logic [LENGTH:0] stages;

    assign stages[0] = scan_in[chain];

    always_ff @(posedge clk)
      if (chain % 2 == 0)
        stages[LENGTH:1] <= ~stages[LENGTH-1:0];
      else
        stages[LENGTH:1] <= stages[LENGTH-1:0];

    assign scan_out[chain] = stages[LENGTH];
  end
endmodule
