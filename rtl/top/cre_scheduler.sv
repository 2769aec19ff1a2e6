module cre_scheduler (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic [3:0]  sched_req_valid,
  input  logic [19:0] sched_req_tenant,
  input  logic [31:0] sched_req_collective,
  output logic        sched_req_ready,
  output logic [3:0]  sched_gnt_valid,
  output logic [7:0]  sched_gnt_status,
  output logic [63:0] sched_gnt_handle,
  input  logic        cfg_coll_we,
  input  logic [7:0]  cfg_coll_index,
  input  logic        cfg_coll_enable,
  input  logic [1:0]  cfg_coll_pool,
  input  logic        cfg_coll_format,
  input  logic [4:0]  cfg_tenant_index,
  input  logic        cfg_quota_we,
  input  logic        cfg_quantum_we,
  input  logic [9:0]  cfg_tenant_wdata,
  output logic [8:0]  cfg_quota,
  output logic [9:0]  cfg_quantum,
  output logic [8:0]  cfg_open,
  output logic [11:0] cfg_deficit,
  input  logic [1:0]  cfg_pool_index,
  output logic [8:0]  cfg_free_count,
  input  logic        abort_valid,
  input  logic        abort_release,
  input  logic [1:0]  abort_slice,
  input  logic [7:0]  abort_slot,
  input  logic [5:0]  abort_epoch,
  output logic        abort_accept,
  output logic        abort_held,
  input  logic        charge_valid,
  input  logic [4:0]  charge_tenant,
  input  logic        charge_format,
  output logic [3:0]  cmd_valid,
  output logic [7:0]  cmd_code,
  output logic [31:0] cmd_slot,
  output logic [23:0] cmd_epoch,
  output logic [19:0] cmd_tenant,
  input  logic [3:0]  free_valid,
  input  logic [31:0] free_slot,
  input  logic [19:0] free_tenant,
  output logic [3:0]  free_ready,
  input  logic [3:0]  event_valid,
  input  logic [11:0] event_code,
  input  logic [3:0]  track_ready,
  input  logic [3:0]  track_arrive,
  input  logic [31:0] track_arrive_slot,
  input  logic [23:0] track_arrive_epoch,
  input  logic        track_allocate,
  input  logic [1:0]  track_allocate_slice,
  input  logic [1:0]  track_allocate_link,
  input  logic [3:0]  track_depart,
  input  logic [7:0]  track_depart_slice
);

  // request port flops and shadow lookup
  logic [3:0]   lookup_valid;
  logic [3:0]   lookup_enable;
  logic [7:0]   lookup_pool;
  logic [3:0]   lookup_format;
  logic [19:0]  lookup_tenant;
  logic [127:0] lookup_tenant_select;
  logic [19:0]  port_tenant;

  cre_sched_request u_request (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .core_ready           (core_ready),
    .sched_req_valid      (sched_req_valid),
    .sched_req_tenant     (sched_req_tenant),
    .sched_req_collective (sched_req_collective),
    .sched_req_ready      (sched_req_ready),
    .cfg_coll_we          (cfg_coll_we),
    .cfg_coll_index       (cfg_coll_index),
    .cfg_coll_enable      (cfg_coll_enable),
    .cfg_coll_pool        (cfg_coll_pool),
    .cfg_coll_format      (cfg_coll_format),
    .lookup_valid         (lookup_valid),
    .lookup_enable        (lookup_enable),
    .lookup_pool          (lookup_pool),
    .lookup_format        (lookup_format),
    .lookup_tenant        (lookup_tenant),
    .lookup_tenant_select (lookup_tenant_select),
    .port_tenant          (port_tenant)
  );

  // arbiter
  logic [31:0] room_next;
  logic [31:0] credit_next;
  logic [3:0]  slot_next;
  logic [3:0]  abort_block;
  logic [3:0]  decision_valid;
  logic [3:0]  decision_win;
  logic [7:0]  decision_status;
  logic [7:0]  decision_pool;
  logic [19:0] decision_tenant;
  logic [31:0] tenant_grant;
  logic [31:0] tenant_wide;
  logic [3:0]  pool_grant;
  logic [3:0]  pool_idle;
  logic        refill_wait;
  logic        refill_idle;

  cre_sched_arbiter u_arbiter (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .lookup_valid         (lookup_valid),
    .lookup_enable        (lookup_enable),
    .lookup_pool          (lookup_pool),
    .lookup_format        (lookup_format),
    .lookup_tenant        (lookup_tenant),
    .lookup_tenant_select (lookup_tenant_select),
    .port_tenant          (port_tenant),
    .room_next            (room_next),
    .credit_next          (credit_next),
    .slot_next            (slot_next),
    .abort_block          (abort_block),
    .pool_idle            (pool_idle),
    .decision_valid       (decision_valid),
    .decision_win         (decision_win),
    .decision_status      (decision_status),
    .decision_pool        (decision_pool),
    .decision_tenant      (decision_tenant),
    .tenant_grant         (tenant_grant),
    .tenant_wide          (tenant_wide),
    .pool_grant           (pool_grant),
    .refill_wait          (refill_wait),
    .refill_idle          (refill_idle)
  );

  // quota, quantum, open count and deficit
  cre_sched_tenant u_tenant (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .tenant_grant     (tenant_grant),
    .tenant_wide      (tenant_wide),
    .refill_wait      (refill_wait),
    .refill_idle      (refill_idle),
    .charge_valid     (charge_valid),
    .charge_tenant    (charge_tenant),
    .charge_format    (charge_format),
    .free_valid       (free_valid),
    .free_tenant      (free_tenant),
    .cfg_tenant_index (cfg_tenant_index),
    .cfg_quota_we     (cfg_quota_we),
    .cfg_quantum_we   (cfg_quantum_we),
    .cfg_tenant_wdata (cfg_tenant_wdata),
    .cfg_quota        (cfg_quota),
    .cfg_quantum      (cfg_quantum),
    .cfg_open         (cfg_open),
    .cfg_deficit      (cfg_deficit),
    .room_next        (room_next),
    .credit_next      (credit_next)
  );

  // slot pools
  logic [3:0]   write_request;
  logic [3:0]   read_request;
  logic [127:0] write_word;
  logic [23:0]  list_head;
  logic [23:0]  list_tail;
  logic [3:0]   write_grant;
  logic [3:0]   read_grant;
  logic [3:0]   read_pending;
  logic [3:0]   read_arriving;
  logic [31:0]  read_data;
  logic [31:0]  head_slot;
  logic [23:0]  epoch;
  logic [35:0]  free_count;

  for (genvar p = 0; p < 4; p++) begin : g_pool
    // results of slice p leaving the links
    logic [3:0] depart;

    for (genvar l = 0; l < 4; l++) begin : g_depart
      assign depart[l] = track_depart[l] & (track_depart_slice[2*l +: 2] == 2'(p));
    end

    cre_sched_pool u_pool (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .pop            (pool_grant[p]),
      .return_valid   (free_valid[p]),
      .return_slot    (free_slot[8*p +: 8]),
      .merge_ready    (track_ready[p]),
      .arrive_valid   (track_arrive[p]),
      .arrive_slot    (track_arrive_slot[8*p +: 8]),
      .arrive_epoch   (track_arrive_epoch[6*p +: 6]),
      .allocate_valid (track_allocate & (track_allocate_slice == 2'(p))),
      .allocate_link  (track_allocate_link),
      .depart         (depart),
      .read_pending   (read_pending[p]),
      .read_arriving  (read_arriving[p]),
      .read_data      (read_data),
      .write_grant    (write_grant[p]),
      .read_grant     (read_grant[p]),
      .write_request  (write_request[p]),
      .read_request   (read_request[p]),
      .write_word     (write_word[32*p +: 32]),
      .list_head      (list_head[6*p +: 6]),
      .list_tail      (list_tail[6*p +: 6]),
      .head_slot      (head_slot[8*p +: 8]),
      .epoch          (epoch[6*p +: 6]),
      .slot_next      (slot_next[p]),
      .free_ready     (free_ready[p]),
      .free_count     (free_count[9*p +: 9])
    );
  end

  // The pool's count is a six-term sum, so the selected count is registered before it
  // travels to the configuration block's response register.
  always_ff @(posedge clk) begin
    cfg_free_count <= free_count[9*cfg_pool_index +: 9];
  end

  // pools with every slot free
  always_ff @(posedge clk) begin
    if (rst) begin
      pool_idle <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        pool_idle[p] <= (free_count[9*p +: 9] == 9'd256);
      end
    end
  end

  // free-list memory, words 64p to 64p+63 for pool p
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;

  cre_sched_list_port u_list_port (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write_request (write_request),
    .read_request  (read_request),
    .write_word    (write_word),
    .list_head     (list_head),
    .list_tail     (list_tail),
    .write_grant   (write_grant),
    .read_grant    (read_grant),
    .read_pending  (read_pending),
    .read_arriving (read_arriving),
    .ram_ce        (ram_ce),
    .ram_we        (ram_we),
    .ram_addr      (ram_addr),
    .ram_wdata     (ram_wdata)
  );

  cre_sram_256x32 u_free_list (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (read_data)
  );

  // grant port flops and slice commands
  cre_sched_issue u_issue (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .decision_valid   (decision_valid),
    .decision_win     (decision_win),
    .decision_status  (decision_status),
    .decision_pool    (decision_pool),
    .decision_tenant  (decision_tenant),
    .pool_grant       (pool_grant),
    .head_slot        (head_slot),
    .epoch            (epoch),
    .abort_valid      (abort_valid),
    .abort_release    (abort_release),
    .abort_slice      (abort_slice),
    .abort_slot       (abort_slot),
    .abort_epoch      (abort_epoch),
    .abort_accept     (abort_accept),
    .abort_held       (abort_held),
    .abort_block      (abort_block),
    .sched_gnt_valid  (sched_gnt_valid),
    .sched_gnt_status (sched_gnt_status),
    .sched_gnt_handle (sched_gnt_handle),
    .cmd_valid        (cmd_valid),
    .cmd_code         (cmd_code),
    .cmd_slot         (cmd_slot),
    .cmd_epoch        (cmd_epoch),
    .cmd_tenant       (cmd_tenant),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .event_valid      (event_valid),
    .event_code       (event_code)
  );

endmodule
