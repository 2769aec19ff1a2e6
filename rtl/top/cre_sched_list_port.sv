module cre_sched_list_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   write_request,
  input  logic [3:0]   read_request,
  input  logic [127:0] write_word,
  input  logic [23:0]  list_head,
  input  logic [23:0]  list_tail,
  output logic [3:0]   write_grant,
  output logic [3:0]   read_grant,
  output logic [3:0]   read_pending,
  output logic [3:0]   read_arriving,
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [31:0]  ram_wdata
);

  // round robin over the pools, a write ahead of a read within a pool
  logic [1:0] turn;
  logic [3:0] request;
  logic       chosen_valid;
  logic [1:0] chosen;

  assign request = write_request | read_request;

  always_comb begin
    chosen_valid = 1'b0;
    chosen = turn;
    for (int k = 3; k >= 0; k--) begin
      if (request[2'(turn + k)]) begin
        chosen_valid = 1'b1;
        chosen = 2'(turn + k);
      end
    end
  end

  logic chosen_write;

  assign chosen_write = write_request[chosen];

  always_comb begin
    write_grant = '0;
    read_grant = '0;
    write_grant[chosen] = chosen_valid & chosen_write;
    read_grant[chosen] = chosen_valid & ~chosen_write;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
      ram_ce <= 1'b0;
      read_pending <= '0;
      read_arriving <= '0;
    end else begin
      if (chosen_valid) begin
        turn <= chosen + 2'd1;
      end
      ram_ce <= chosen_valid;
      read_pending <= read_grant;
      read_arriving <= read_pending;
    end
  end

  // the macro pins see only flops
  logic access_clk;

  cre_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (chosen_valid),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    ram_we <= chosen_write;
    ram_addr <= {chosen, chosen_write ? list_tail[6*chosen +: 6] : list_head[6*chosen +: 6]};
    ram_wdata <= write_word[32*chosen +: 32];
  end

endmodule
