module cre_sched_request (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         core_ready,
  input  logic [3:0]   sched_req_valid,
  input  logic [19:0]  sched_req_tenant,
  input  logic [31:0]  sched_req_collective,
  output logic         sched_req_ready,
  input  logic         cfg_coll_we,
  input  logic [7:0]   cfg_coll_index,
  input  logic         cfg_coll_enable,
  input  logic [1:0]   cfg_coll_pool,
  input  logic         cfg_coll_format,
  output logic [3:0]   lookup_valid,
  output logic [3:0]   lookup_enable,
  output logic [7:0]   lookup_pool,
  output logic [3:0]   lookup_format,
  output logic [19:0]  lookup_tenant,
  output logic [127:0] lookup_tenant_select,
  output logic [19:0]  port_tenant
);

  logic [3:0]  port_valid;
  logic        ready_seen;
  logic [31:0] port_collective;

  // port flops
  always_ff @(posedge clk) begin
    if (rst) begin
      sched_req_ready <= 1'b0;
      ready_seen <= 1'b0;
      port_valid <= '0;
    end else begin
      sched_req_ready <= core_ready;
      ready_seen <= sched_req_ready;
      port_valid <= sched_req_valid;
    end
  end

  // the pins go straight to the flops, so the ready qualification waits for the next stage
  for (genvar i = 0; i < 4; i++) begin : g_port
    logic port_clk;

    cre_clock_gate u_gate (
      .clk         (clk),
      .enable      (sched_req_valid[i]),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    logic [4:0] tenant;
    logic [7:0] collective;

    always_ff @(posedge port_clk) begin
      tenant <= sched_req_tenant[5*i +: 5];
      collective <= sched_req_collective[8*i +: 8];
    end

    assign port_tenant[5*i +: 5] = tenant;
    assign port_collective[8*i +: 8] = collective;
  end

  // shadow lookup
  logic [3:0] accepted;
  logic [3:0] shadow_enable;
  logic [7:0] shadow_pool;
  logic [3:0] shadow_format;

  assign accepted = port_valid & {4{ready_seen}};

  cre_sched_shadow u_shadow (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_valid  (cfg_coll_we),
    .write_index  (cfg_coll_index),
    .write_enable (cfg_coll_enable),
    .write_pool   (cfg_coll_pool),
    .write_format (cfg_coll_format),
    .read_index   (port_collective),
    .read_enable  (shadow_enable),
    .read_pool    (shadow_pool),
    .read_format  (shadow_format)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= '0;
    end else begin
      lookup_valid <= accepted;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_lookup
    logic lookup_clk;

    cre_clock_gate u_gate (
      .clk         (clk),
      .enable      (accepted[i]),
      .test_enable (scan_en),
      .gated_clk   (lookup_clk)
    );

    logic        enable;
    logic [1:0]  pool;
    logic        format;
    logic [4:0]  tenant;
    logic [31:0] tenant_select;

    always_ff @(posedge lookup_clk) begin
      enable <= shadow_enable[i];
      pool <= shadow_pool[2*i +: 2];
      format <= shadow_format[i];
      tenant <= port_tenant[5*i +: 5];
      tenant_select <= 32'd1 << port_tenant[5*i +: 5];
    end

    assign lookup_enable[i] = enable;
    assign lookup_pool[2*i +: 2] = pool;
    assign lookup_format[i] = format;
    assign lookup_tenant[5*i +: 5] = tenant;
    assign lookup_tenant_select[32*i +: 32] = tenant_select;
  end

endmodule
