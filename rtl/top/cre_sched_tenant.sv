module cre_sched_tenant (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [31:0] tenant_grant,
  input  logic [31:0] tenant_wide,
  input  logic        refill_wait,
  input  logic        refill_idle,
  input  logic        charge_valid,
  input  logic [4:0]  charge_tenant,
  input  logic        charge_format,
  input  logic [3:0]  free_valid,
  input  logic [19:0] free_tenant,
  input  logic [4:0]  cfg_tenant_index,
  input  logic        cfg_quota_we,
  input  logic        cfg_quantum_we,
  input  logic [9:0]  cfg_tenant_wdata,
  output logic [8:0]  cfg_quota,
  output logic [9:0]  cfg_quantum,
  output logic [8:0]  cfg_open,
  output logic [11:0] cfg_deficit,
  output logic [31:0] room_next,
  output logic [31:0] credit_next
);

  // lookup charges arrive from the table read, so they are decoded into a register first
  logic [31:0] charged;
  logic        charge_wide;

  always_ff @(posedge clk) begin
    if (rst) begin
      charged <= '0;
    end else begin
      charged <= {32{charge_valid}} & (32'd1 << charge_tenant);
    end
  end

  always_ff @(posedge clk) begin
    charge_wide <= charge_format;
  end

  // returns decoded once for all tenants
  logic [31:0] returned [4];

  for (genvar p = 0; p < 4; p++) begin : g_return
    assign returned[p] = {32{free_valid[p]}} & (32'd1 << free_tenant[5*p +: 5]);
  end

  // A tenant stays active for 1024 to 2048 cycles after its last grant, kept in two windows
  // of 1024 cycles so that no tenant needs a counter of its own.
  logic [9:0]  window;
  logic [31:0] active_current;
  logic [31:0] active_previous;
  logic [31:0] active;

  always_ff @(posedge clk) begin
    if (rst) begin
      window <= '0;
      active_current <= '0;
      active_previous <= '0;
    end else begin
      window <= window + 10'd1;
      if (window == 10'd1023) begin
        active_previous <= active_current;
        active_current <= tenant_grant;
      end else begin
        active_current <= active_current | tenant_grant;
      end
    end
  end

  assign active = active_current | active_previous;

  // The round ends when no active tenant holds credit, or at once for a request to a pool with
  // no open slot. The deficits are read from their registers, so a refill is never decided
  // in the cycle after another, before the first has reached them.
  logic [31:0] credit;
  logic        holding;
  logic        refill;

  assign holding = |(active & credit);

  always_ff @(posedge clk) begin
    if (rst) begin
      refill <= 1'b0;
    end else begin
      refill <= ~refill & ((refill_wait & ~holding) | refill_idle);
    end
  end

  logic [287:0] quota_flat;
  logic [319:0] quantum_flat;
  logic [287:0] open_flat;
  logic [383:0] deficit_flat;

  for (genvar t = 0; t < 32; t++) begin : g_tenant
    logic        quota_clk;
    logic        quantum_clk;
    logic        count_clk;
    logic [8:0]  quota;
    logic [9:0]  quantum;
    logic [8:0]  open;
    logic [11:0] deficit;

    // quota and quantum
    cre_clock_gate u_quota_gate (
      .clk         (clk),
      .enable      (rst | (cfg_quota_we & (cfg_tenant_index == 5'(t)))),
      .test_enable (scan_en),
      .gated_clk   (quota_clk)
    );

    always_ff @(posedge quota_clk) begin
      if (rst) begin
        quota <= '0;
      end else begin
        quota <= cfg_tenant_wdata[8:0];
      end
    end

    cre_clock_gate u_quantum_gate (
      .clk         (clk),
      .enable      (rst | (cfg_quantum_we & (cfg_tenant_index == 5'(t)))),
      .test_enable (scan_en),
      .gated_clk   (quantum_clk)
    );

    always_ff @(posedge quantum_clk) begin
      if (rst) begin
        quantum <= '0;
      end else begin
        quantum <= cfg_tenant_wdata;
      end
    end

    // slot returns of this tenant, counted into a register so that a release reaches the
    // open count one cycle after the return
    logic [2:0] release_count;

    always_ff @(posedge clk) begin
      if (rst) begin
        release_count <= '0;
      end else begin
        release_count <= {2'b00, returned[0][t]} + {2'b00, returned[1][t]} + {2'b00, returned[2][t]} + {2'b00, returned[3][t]};
      end
    end

    // open count, never below zero
    logic [10:0] open_sum;
    logic [8:0]  open_update;

    assign open_sum = {2'b00, open} + {10'd0, tenant_grant[t]} - {8'd0, release_count};
    assign open_update = open_sum[10] ? 9'd0 : open_sum[8:0];

    // deficit charge and refill, saturating at -2048
    logic        charge_hit;
    logic [4:0]  charge_amount;
    logic [11:0] refilled;
    logic [11:0] deficit_base;
    logic [12:0] difference;
    logic [11:0] deficit_update;

    assign charge_hit = charged[t];
    assign charge_amount = (tenant_grant[t] ? (tenant_wide[t] ? 5'd8 : 5'd4) : 5'd0)
                         + (charge_hit ? (charge_wide ? 5'd8 : 5'd4) : 5'd0);
    assign refilled = deficit[11] ? deficit + {2'b00, quantum} : {2'b00, quantum};
    assign deficit_base = refill ? refilled : deficit;
    assign difference = {deficit_base[11], deficit_base} - {8'd0, charge_amount};
    assign deficit_update = (difference[12] & ~difference[11]) ? 12'h800 : difference[11:0];

    cre_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (rst | tenant_grant[t] | (release_count != 3'd0) | charge_hit | refill),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst) begin
        open <= '0;
        deficit <= '0;
      end else begin
        open <= open_update;
        deficit <= deficit_update;
      end
    end

    assign room_next[t] = open_update < quota;
    assign credit_next[t] = ~deficit_update[11] & (deficit_update != 12'd0);
    assign credit[t] = ~deficit[11] & (deficit != 12'd0);

    assign quota_flat[9*t +: 9] = quota;
    assign quantum_flat[10*t +: 10] = quantum;
    assign open_flat[9*t +: 9] = open;
    assign deficit_flat[12*t +: 12] = deficit;
  end

  // register view
  // The 32-to-1 selection is registered before it travels to the configuration block's
  // response register. The configuration block loads the index one cycle (its SELECT state)
  // before it reads the value, as for the pools' free count.
  always_ff @(posedge clk) begin
    cfg_quota <= quota_flat[9*cfg_tenant_index +: 9];
    cfg_quantum <= quantum_flat[10*cfg_tenant_index +: 10];
    cfg_open <= open_flat[9*cfg_tenant_index +: 9];
    cfg_deficit <= deficit_flat[12*cfg_tenant_index +: 12];
  end

endmodule
