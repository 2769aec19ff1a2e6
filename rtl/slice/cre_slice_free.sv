module cre_slice_free (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       push,
  input  logic [7:0] push_slot,
  input  logic [4:0] push_tenant,
  output logic [2:0] count,
  input  logic       ready,
  output logic       free_valid,
  output logic [7:0] free_slot,
  output logic [4:0] free_tenant
);

  logic        pop;
  logic [12:0] head;

  assign pop = ready && count != 3'd0;

  cre_slice_fifo #(
    .WIDTH (13),
    .DEPTH (4)
  ) u_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (push),
    .push_data ({push_tenant, push_slot}),
    .pop       (pop),
    .head_data (head),
    .count     (count)
  );

  // output flops
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      free_slot <= '0;
      free_tenant <= '0;
    end else begin
      free_valid <= pop;
      if (pop) begin
        free_slot <= head[7:0];
        free_tenant <= head[12:8];
      end
    end
  end

endmodule
