module cre_slot_channels (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [3:0]  command_valid,
  input  logic [7:0]  command_code,
  input  logic [31:0] command_slot,
  input  logic [23:0] command_epoch,
  input  logic [19:0] command_tenant,
  output logic [3:0]  return_valid,
  output logic [31:0] return_slot,
  output logic [19:0] return_tenant,
  input  logic [3:0]  return_ready,

  output logic [3:0]  cmd_valid,
  output logic [7:0]  cmd_code,
  output logic [31:0] cmd_slot,
  output logic [23:0] cmd_epoch,
  output logic [19:0] cmd_tenant,
  input  logic [3:0]  free_valid,
  input  logic [31:0] free_slot,
  input  logic [19:0] free_tenant,
  output logic [3:0]  free_ready
);

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic       command_clk;
    logic       free_clk;
    logic       cmd_valid_q;
    logic [1:0] cmd_code_q;
    logic [7:0] cmd_slot_q;
    logic [5:0] cmd_epoch_q;
    logic [4:0] cmd_tenant_q;
    logic       free_valid_q;
    logic [7:0] free_slot_q;
    logic [4:0] free_tenant_q;
    logic       free_ready_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        cmd_valid_q <= 1'b0;
        free_valid_q <= 1'b0;
        free_ready_q <= 1'b0;
      end else begin
        cmd_valid_q <= command_valid[s];
        free_valid_q <= free_valid[s];
        free_ready_q <= return_ready[s];
      end
    end

    // open, abort and release commands to the slice
    cre_clock_gate u_command_gate (
      .clk         (clk),
      .enable      (command_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
      cmd_code_q <= command_code[2*s +: 2];
      cmd_slot_q <= command_slot[8*s +: 8];
      cmd_epoch_q <= command_epoch[6*s +: 6];
      cmd_tenant_q <= command_tenant[5*s +: 5];
    end

    // slot returns from the slice
    cre_clock_gate u_free_gate (
      .clk         (clk),
      .enable      (free_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (free_clk)
    );

    always_ff @(posedge free_clk) begin
      free_slot_q <= free_slot[8*s +: 8];
      free_tenant_q <= free_tenant[5*s +: 5];
    end

    // slot ownership check
    // A slot is out from its open until the slice returns it. A return of a
    // slot that is not out, or an open of a slot that is, stops a simulation.
    // Nothing but the assertions reads the vector, so synthesis removes it.
    logic [255:0] slot_out;

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_out <= '0;
      end else begin
        if (cmd_valid_q && cmd_code_q == 2'd0)
          slot_out[cmd_slot_q] <= 1'b1;
        if (free_valid_q)
          slot_out[free_slot_q] <= 1'b0;
      end
    end

    // The checks wait for the first reset, since a gate-level start leaves the synchronized
    // reset and the port flops at random values before it.
    bit checking = 1'b0;

    always_ff @(posedge clk) begin
      if (rst)
        checking <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (checking && !rst && free_valid_q)
        assert (slot_out[free_slot_q])
        else $error("slice %0d returned slot %0d, which was not out", s, free_slot_q);
      if (checking && !rst && cmd_valid_q && cmd_code_q == 2'd0)
        assert (!slot_out[cmd_slot_q])
        else $error("slice %0d was sent an open of slot %0d, which was out", s, cmd_slot_q);
    end

    assign cmd_valid[s] = cmd_valid_q;
    assign cmd_code[2*s +: 2] = cmd_code_q;
    assign cmd_slot[8*s +: 8] = cmd_slot_q;
    assign cmd_epoch[6*s +: 6] = cmd_epoch_q;
    assign cmd_tenant[5*s +: 5] = cmd_tenant_q;
    assign return_valid[s] = free_valid_q;
    assign return_slot[8*s +: 8] = free_slot_q;
    assign return_tenant[5*s +: 5] = free_tenant_q;
    assign free_ready[s] = free_ready_q;
  end

endmodule
