module cre_sched_arbiter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   lookup_valid,
  input  logic [3:0]   lookup_enable,
  input  logic [7:0]   lookup_pool,
  input  logic [3:0]   lookup_format,
  input  logic [19:0]  lookup_tenant,
  input  logic [127:0] lookup_tenant_select,
  input  logic [19:0]  port_tenant,
  input  logic [31:0]  room_next,
  input  logic [31:0]  credit_next,
  input  logic [3:0]   slot_next,
  input  logic [3:0]   abort_block,
  input  logic [3:0]   pool_idle,
  output logic [3:0]   decision_valid,
  output logic [3:0]   decision_win,
  output logic [7:0]   decision_status,
  output logic [7:0]   decision_pool,
  output logic [19:0]  decision_tenant,
  output logic [31:0]  tenant_grant,
  output logic [31:0]  tenant_wide,
  output logic [3:0]   pool_grant,
  output logic         refill_wait,
  output logic         refill_idle
);

  logic [1:0]  order;
  logic [31:0] tenant_eligible;
  logic [31:0] tenant_room;
  logic [31:0] tenant_credit;
  logic [3:0]  lane_recent;
  logic [3:0]  slice_eligible;

  // lane view of the eligibility bits
  logic [3:0] lane_eligible;
  logic [3:0] lane_room;
  logic [3:0] lane_credit;
  logic [3:0] lane_slice;
  logic [3:0] candidate;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic [31:0] select;

    assign select = lookup_tenant_select[32*i +: 32];
    assign lane_eligible[i] = |(select & tenant_eligible) & ~lane_recent[i];
    assign lane_room[i] = |(select & tenant_room);
    assign lane_credit[i] = |(select & tenant_credit);
    assign lane_slice[i] = slice_eligible[lookup_pool[2*i +: 2]];
    assign candidate[i] = lookup_valid[i] & lookup_enable[i] & lane_eligible[i] & lane_slice[i];
  end

  // lane pairs sharing a tenant or a pool, formed alongside the eligibility select
  logic [3:0] conflict [4];

  for (genvar i = 0; i < 4; i++) begin : g_pair
    for (genvar j = 0; j < 4; j++) begin : g_other
      if (i == j) begin : g_self
        assign conflict[i][j] = 1'b0;
      end else begin : g_cross
        assign conflict[i][j] = (lookup_tenant[5*i +: 5] == lookup_tenant[5*j +: 5])
                              | (lookup_pool[2*i +: 2] == lookup_pool[2*j +: 2]);
      end
    end
  end

  // one priority chain per round-robin order, then the current order picks its chain
  logic [3:0] chain_win [4];
  logic [3:0] chain_blocked [4];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      chain_win[r] = '0;
      chain_blocked[r] = '0;
      for (int k = 0; k < 4; k++) begin
        for (int m = 0; m < k; m++) begin
          chain_blocked[r][(r + k) % 4] = chain_blocked[r][(r + k) % 4]
                                        | (chain_win[r][(r + m) % 4] & conflict[(r + k) % 4][(r + m) % 4]);
        end
        chain_win[r][(r + k) % 4] = candidate[(r + k) % 4] & ~chain_blocked[r][(r + k) % 4];
      end
    end
  end

  logic [3:0] win;
  logic [3:0] blocked;

  assign win = chain_win[order];
  assign blocked = chain_blocked[order];

  // refusal reasons in order of precedence
  logic [7:0] status;
  logic [3:0] lane_idle;

  for (genvar i = 0; i < 4; i++) begin : g_status
    logic busy;

    assign busy = ~lane_room[i] | lane_recent[i] | ~lane_slice[i] | blocked[i];
    assign lane_idle[i] = pool_idle[lookup_pool[2*i +: 2]];

    always_comb begin
      if (~lookup_enable[i]) begin
        status[2*i +: 2] = 2'd3;
      end else if (busy) begin
        status[2*i +: 2] = 2'd2;
      end else if (~lane_credit[i]) begin
        status[2*i +: 2] = 2'd1;
      end else begin
        status[2*i +: 2] = 2'd0;
      end
    end
  end

  // winners by tenant and by pool
  logic [31:0] granted_tenant;
  logic [31:0] granted_wide;
  logic [3:0]  granted_pool;

  always_comb begin
    granted_tenant = '0;
    granted_wide = '0;
    granted_pool = '0;
    for (int i = 0; i < 4; i++) begin
      granted_tenant = granted_tenant | ({32{win[i]}} & lookup_tenant_select[32*i +: 32]);
      granted_wide = granted_wide | ({32{win[i] & lookup_format[i]}} & lookup_tenant_select[32*i +: 32]);
      granted_pool[lookup_pool[2*i +: 2]] = granted_pool[lookup_pool[2*i +: 2]] | win[i];
    end
  end

  // The lanes of the next decision are at the port flops now. A lane whose tenant wins now
  // is marked per lane, so the loop closes through four flops instead of the tenant bank.
  logic [3:0] next_recent;

  always_comb begin
    next_recent = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        next_recent[i] = next_recent[i] | (win[j] & (port_tenant[5*i +: 5] == lookup_tenant[5*j +: 5]));
      end
    end
  end

  // The refill is decided in the tenant bank from the registered decision, a cycle later,
  // so the loop gains no logic.
  logic [3:0] deficit_seen;
  logic [3:0] wait_idle;

  for (genvar i = 0; i < 4; i++) begin : g_wait
    assign deficit_seen[i] = decision_valid[i] & (decision_status[2*i +: 2] == 2'd1);
  end

  assign refill_wait = ~|decision_win & |deficit_seen;
  assign refill_idle = ~|decision_win & |(deficit_seen & wait_idle);

  // a winner is not eligible in the next cycle, so no arithmetic sits in this loop
  always_ff @(posedge clk) begin
    if (rst) begin
      order <= '0;
      tenant_eligible <= '0;
      lane_recent <= '0;
      tenant_room <= '0;
      tenant_credit <= '0;
      tenant_grant <= '0;
      tenant_wide <= '0;
      slice_eligible <= '0;
      pool_grant <= '0;
      wait_idle <= '0;
      decision_valid <= '0;
      decision_win <= '0;
      decision_status <= '0;
    end else begin
      order <= order + 2'd1;
      tenant_eligible <= room_next & credit_next;
      lane_recent <= next_recent;
      tenant_room <= room_next;
      tenant_credit <= credit_next;
      tenant_grant <= granted_tenant;
      tenant_wide <= granted_wide;
      slice_eligible <= slot_next & ~granted_pool & ~abort_block;
      pool_grant <= granted_pool;
      wait_idle <= lane_idle;
      decision_valid <= lookup_valid;
      decision_win <= win;
      decision_status <= status;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_decision
    logic decision_clk;

    cre_clock_gate u_gate (
      .clk         (clk),
      .enable      (lookup_valid[i]),
      .test_enable (scan_en),
      .gated_clk   (decision_clk)
    );

    logic [1:0] pool;
    logic [4:0] tenant;

    always_ff @(posedge decision_clk) begin
      pool <= lookup_pool[2*i +: 2];
      tenant <= lookup_tenant[5*i +: 5];
    end

    assign decision_pool[2*i +: 2] = pool;
    assign decision_tenant[5*i +: 5] = tenant;
  end

endmodule
