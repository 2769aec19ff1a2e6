module cre_sched_issue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  decision_valid,
  input  logic [3:0]  decision_win,
  input  logic [7:0]  decision_status,
  input  logic [7:0]  decision_pool,
  input  logic [19:0] decision_tenant,
  input  logic [3:0]  pool_grant,
  input  logic [31:0] head_slot,
  input  logic [23:0] epoch,
  input  logic        abort_valid,
  input  logic        abort_release,
  input  logic [1:0]  abort_slice,
  input  logic [7:0]  abort_slot,
  input  logic [5:0]  abort_epoch,
  output logic        abort_accept,
  output logic        abort_held,
  output logic [3:0]  abort_block,
  output logic [3:0]  sched_gnt_valid,
  output logic [7:0]  sched_gnt_status,
  output logic [63:0] sched_gnt_handle,
  output logic [3:0]  cmd_valid,
  output logic [7:0]  cmd_code,
  output logic [31:0] cmd_slot,
  output logic [23:0] cmd_epoch,
  output logic [19:0] cmd_tenant,
  input  logic [3:0]  free_valid,
  input  logic [31:0] free_slot,
  input  logic [3:0]  event_valid,
  input  logic [11:0] event_code
);

  // releases outstanding
  // A release is outstanding from its issue until a return of its slot or an event 5 comes
  // back from its slice. No abort or release goes to that slice meanwhile, so the slice's
  // slot-return place kept for a release is always free when the next one arrives.
  logic [3:0] release_outstanding;

  for (genvar p = 0; p < 4; p++) begin : g_release
    logic       release_clk;
    logic       release_issue;
    logic       release_event;
    logic [7:0] release_slot;

    assign release_issue = abort_accept & abort_release & (abort_slice == p);

    always_ff @(posedge clk) begin
      if (rst) begin
        release_event <= 1'b0;
      end else begin
        release_event <= event_valid[p] & (event_code[3*p +: 3] == 3'd5);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        release_outstanding[p] <= 1'b0;
      end else if (release_issue) begin
        release_outstanding[p] <= 1'b1;
      end else if (release_event || (free_valid[p] && free_slot[8*p +: 8] == release_slot)) begin
        release_outstanding[p] <= 1'b0;
      end
    end

    cre_clock_gate u_gate (
      .clk         (clk),
      .enable      (release_issue),
      .test_enable (scan_en),
      .gated_clk   (release_clk)
    );

    always_ff @(posedge release_clk) begin
      release_slot <= abort_slot;
    end
  end

  // An abort waits three cycles with its slice held out of arbitration. An open decided
  // just before that still goes out at least two cycles ahead of the abort, so the slice
  // never sees two commands in consecutive cycles.
  logic       abort_ready;
  logic [1:0] abort_stage;

  assign abort_ready = abort_valid & ~release_outstanding[abort_slice];
  assign abort_held = abort_valid & release_outstanding[abort_slice];

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_stage <= '0;
    end else if (abort_stage != 2'd0) begin
      abort_stage <= abort_stage + 2'd1;
    end else if (abort_ready) begin
      abort_stage <= 2'd1;
    end
  end

  assign abort_accept = (abort_stage == 2'd3);

  for (genvar p = 0; p < 4; p++) begin : g_block
    assign abort_block[p] = abort_ready & (abort_slice == p);
  end

  // grant port flops
  always_ff @(posedge clk) begin
    if (rst) begin
      sched_gnt_valid <= '0;
      sched_gnt_status <= '0;
    end else begin
      sched_gnt_valid <= decision_valid;
      sched_gnt_status <= decision_status;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_grant
    logic        grant_clk;
    logic [1:0]  pool;
    logic [15:0] handle;
    logic [15:0] handle_q;

    assign pool = decision_pool[2*i +: 2];
    assign handle = decision_win[i] ? {pool, head_slot[8*pool +: 8], epoch[6*pool +: 6]} : 16'd0;

    cre_clock_gate u_gate (
      .clk         (clk),
      .enable      (decision_valid[i]),
      .test_enable (scan_en),
      .gated_clk   (grant_clk)
    );

    always_ff @(posedge grant_clk) begin
      handle_q <= handle;
    end

    assign sched_gnt_handle[16*i +: 16] = handle_q;
  end

  // open, abort or release command to each slice
  for (genvar p = 0; p < 4; p++) begin : g_command
    logic       command_clk;
    logic       abort_issue;
    logic [4:0] tenant;
    logic [1:0] code_q;
    logic [7:0] slot_q;
    logic [5:0] epoch_q;
    logic [4:0] tenant_q;

    assign abort_issue = abort_accept & (abort_slice == p);

    always_comb begin
      tenant = '0;
      for (int i = 0; i < 4; i++) begin
        if (decision_win[i] && decision_pool[2*i +: 2] == p) begin
          tenant = decision_tenant[5*i +: 5];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        cmd_valid[p] <= 1'b0;
      end else begin
        cmd_valid[p] <= pool_grant[p] | abort_issue;
      end
    end

    cre_clock_gate u_gate (
      .clk         (clk),
      .enable      (pool_grant[p] | abort_issue),
      .test_enable (scan_en),
      .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
      code_q <= abort_issue ? {abort_release, !abort_release} : 2'd0;
      slot_q <= pool_grant[p] ? head_slot[8*p +: 8] : abort_slot;
      epoch_q <= pool_grant[p] ? epoch[6*p +: 6] : abort_epoch;
      tenant_q <= pool_grant[p] ? tenant : 5'd0;
    end

    assign cmd_code[2*p +: 2] = code_q;
    assign cmd_slot[8*p +: 8] = slot_q;
    assign cmd_epoch[6*p +: 6] = epoch_q;
    assign cmd_tenant[5*p +: 5] = tenant_q;
  end

endmodule
