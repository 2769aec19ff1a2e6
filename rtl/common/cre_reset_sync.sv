module cre_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst,
  output logic rst_n_out
);

  logic meta;
  logic sync_q;

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync_q <= meta;
    end
  end

  // the pin drives reset directly in test mode so that scan controls it
  assign rst = test_mode ? ~rst_n_in : ~sync_q;
  assign rst_n_out = ~rst;

endmodule
