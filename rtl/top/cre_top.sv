module cre_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  input  logic [3:0]   contrib_valid,
  output logic [3:0]   contrib_ready,
  input  logic [511:0] contrib_data,
  input  logic [127:0] contrib_header,

  output logic [3:0]   result_valid,
  input  logic [3:0]   result_ready,
  output logic [511:0] result_data,
  output logic [127:0] result_header,

  input  logic [3:0]   sched_req_valid,
  output logic         sched_req_ready,
  input  logic [19:0]  sched_req_tenant,
  input  logic [31:0]  sched_req_collective,
  output logic [3:0]   sched_gnt_valid,
  output logic [7:0]   sched_gnt_status,
  output logic [63:0]  sched_gnt_handle,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // resets
  logic rst;
  logic core_rst_n;
  logic apb_rst;

  cre_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst),
    .rst_n_out (core_rst_n)
  );

  cre_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .test_mode (test_mode),
    .rst       (apb_rst),
    .rst_n_out ()
  );

  // core ready
  // The slices hold in_ready low until their metadata sweeps end, so the first captured
  // in_ready of each slice marks its sweep done.
  logic       core_ready;
  logic       sweep_done;
  logic [3:0] slice_ready;
  logic [3:0] slice_swept;

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_swept <= 4'd0;
      core_ready <= 1'b0;
    end else begin
      slice_swept <= slice_swept | slice_ready;
      core_ready <= sweep_done & (&slice_swept);
    end
  end

  // contribution links
  logic [3:0]   lookup_request;
  logic [31:0]  lookup_collective;
  logic [23:0]  lookup_participant;
  logic [3:0]   lookup_grant;
  logic [3:0]   lookup_done;
  logic         lookup_member;
  logic [4:0]   lookup_tenant;
  logic [6:0]   lookup_participants;
  logic         lookup_format;
  logic [15:0]  head_request;
  logic [3:0]   head_last;
  logic [511:0] head_data;
  logic [127:0] head_tag;
  logic [3:0]   beat_pop;

  for (genvar i = 0; i < 4; i++) begin : g_link
    cre_ingress_link u_ingress (
      .clk                 (clk),
      .rst                 (rst),
      .scan_en             (scan_en),
      .core_ready          (core_ready),
      .contrib_valid       (contrib_valid[i]),
      .contrib_ready       (contrib_ready[i]),
      .contrib_data        (contrib_data[128*i +: 128]),
      .contrib_header      (contrib_header[32*i +: 32]),
      .lookup_request      (lookup_request[i]),
      .lookup_collective   (lookup_collective[8*i +: 8]),
      .lookup_participant  (lookup_participant[6*i +: 6]),
      .lookup_grant        (lookup_grant[i]),
      .lookup_done         (lookup_done[i]),
      .lookup_member       (lookup_member),
      .lookup_tenant       (lookup_tenant),
      .lookup_participants (lookup_participants),
      .lookup_format       (lookup_format),
      .head_request        (head_request[4*i +: 4]),
      .head_last           (head_last[i]),
      .head_data           (head_data[128*i +: 128]),
      .head_tag            (head_tag[32*i +: 32]),
      .beat_pop            (beat_pop[i])
    );
  end

  // collective table and participant bitmap
  logic        charge_valid;
  logic [4:0]  charge_tenant;
  logic        charge_format;
  logic        nonmember_event;
  logic        access_valid;
  logic        access_write;
  logic        access_bitmap;
  logic [7:0]  access_index;
  logic [63:0] access_wdata;
  logic [63:0] table_rdata;
  logic [63:0] bitmap_rdata;

  cre_lookup u_lookup (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .sweep_done          (sweep_done),
    .lookup_request      (lookup_request),
    .lookup_collective   (lookup_collective),
    .lookup_participant  (lookup_participant),
    .lookup_grant        (lookup_grant),
    .lookup_done         (lookup_done),
    .lookup_member       (lookup_member),
    .lookup_tenant       (lookup_tenant),
    .lookup_participants (lookup_participants),
    .lookup_format       (lookup_format),
    .charge_valid        (charge_valid),
    .charge_tenant       (charge_tenant),
    .charge_format       (charge_format),
    .nonmember_event     (nonmember_event),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_bitmap       (access_bitmap),
    .access_index        (access_index),
    .access_wdata        (access_wdata),
    .table_rdata         (table_rdata),
    .bitmap_rdata        (bitmap_rdata)
  );

  // crossbar
  logic [3:0]   in_valid;
  logic [511:0] in_data;
  logic [127:0] in_tag;
  logic [3:0]   in_ready;

  cre_crossbar u_crossbar (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .head_request (head_request),
    .head_last    (head_last),
    .head_data    (head_data),
    .head_tag     (head_tag),
    .beat_pop     (beat_pop),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_tag       (in_tag),
    .in_ready     (in_ready),
    .slice_ready  (slice_ready)
  );

  // merge
  logic [3:0]   out_valid;
  logic [511:0] out_data;
  logic [127:0] out_header;
  logic [3:0]   out_ready;
  logic [3:0]   track_ready;
  logic [3:0]   track_arrive;
  logic [31:0]  track_arrive_slot;
  logic [23:0]  track_arrive_epoch;
  logic         track_allocate;
  logic [1:0]   track_allocate_slice;
  logic [1:0]   track_allocate_link;
  logic [3:0]   track_depart;
  logic [7:0]   track_depart_slice;

  cre_merge u_merge (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .out_valid            (out_valid),
    .out_data             (out_data),
    .out_header           (out_header),
    .out_ready            (out_ready),
    .result_valid         (result_valid),
    .result_data          (result_data),
    .result_header        (result_header),
    .result_ready         (result_ready),
    .track_ready          (track_ready),
    .track_arrive         (track_arrive),
    .track_arrive_slot    (track_arrive_slot),
    .track_arrive_epoch   (track_arrive_epoch),
    .track_allocate       (track_allocate),
    .track_allocate_slice (track_allocate_slice),
    .track_allocate_link  (track_allocate_link),
    .track_depart         (track_depart),
    .track_depart_slice   (track_depart_slice)
  );

  // scheduler
  logic        cfg_coll_we;
  logic [7:0]  cfg_coll_index;
  logic        cfg_coll_enable;
  logic [1:0]  cfg_coll_pool;
  logic        cfg_coll_format;
  logic [4:0]  cfg_tenant_index;
  logic        cfg_quota_we;
  logic        cfg_quantum_we;
  logic [9:0]  cfg_tenant_wdata;
  logic [8:0]  cfg_quota;
  logic [9:0]  cfg_quantum;
  logic [8:0]  cfg_open;
  logic [11:0] cfg_deficit;
  logic [1:0]  cfg_pool_index;
  logic [8:0]  cfg_free_count;
  logic        abort_valid;
  logic        abort_release;
  logic [1:0]  abort_slice;
  logic [7:0]  abort_slot;
  logic [5:0]  abort_epoch;
  logic        abort_accept;
  logic        abort_held;
  logic [3:0]  command_valid;
  logic [7:0]  command_code;
  logic [31:0] command_slot;
  logic [23:0] command_epoch;
  logic [19:0] command_tenant;
  logic [3:0]  return_valid;
  logic [31:0] return_slot;
  logic [19:0] return_tenant;
  logic [3:0]  return_ready;
  logic [3:0]  event_valid;
  logic [11:0] event_code;

  cre_scheduler u_scheduler (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .core_ready           (core_ready),
    .sched_req_valid      (sched_req_valid),
    .sched_req_tenant     (sched_req_tenant),
    .sched_req_collective (sched_req_collective),
    .sched_req_ready      (sched_req_ready),
    .sched_gnt_valid      (sched_gnt_valid),
    .sched_gnt_status     (sched_gnt_status),
    .sched_gnt_handle     (sched_gnt_handle),
    .cfg_coll_we          (cfg_coll_we),
    .cfg_coll_index       (cfg_coll_index),
    .cfg_coll_enable      (cfg_coll_enable),
    .cfg_coll_pool        (cfg_coll_pool),
    .cfg_coll_format      (cfg_coll_format),
    .cfg_tenant_index     (cfg_tenant_index),
    .cfg_quota_we         (cfg_quota_we),
    .cfg_quantum_we       (cfg_quantum_we),
    .cfg_tenant_wdata     (cfg_tenant_wdata),
    .cfg_quota            (cfg_quota),
    .cfg_quantum          (cfg_quantum),
    .cfg_open             (cfg_open),
    .cfg_deficit          (cfg_deficit),
    .cfg_pool_index       (cfg_pool_index),
    .cfg_free_count       (cfg_free_count),
    .abort_valid          (abort_valid),
    .abort_release        (abort_release),
    .abort_slice          (abort_slice),
    .abort_slot           (abort_slot),
    .abort_epoch          (abort_epoch),
    .abort_accept         (abort_accept),
    .abort_held           (abort_held),
    .charge_valid         (charge_valid),
    .charge_tenant        (charge_tenant),
    .charge_format        (charge_format),
    .cmd_valid            (command_valid),
    .cmd_code             (command_code),
    .cmd_slot             (command_slot),
    .cmd_epoch            (command_epoch),
    .cmd_tenant           (command_tenant),
    .free_valid           (return_valid),
    .free_slot            (return_slot),
    .free_tenant          (return_tenant),
    .free_ready           (return_ready),
    .event_valid          (event_valid),
    .event_code           (event_code),
    .track_ready          (track_ready),
    .track_arrive         (track_arrive),
    .track_arrive_slot    (track_arrive_slot),
    .track_arrive_epoch   (track_arrive_epoch),
    .track_allocate       (track_allocate),
    .track_allocate_slice (track_allocate_slice),
    .track_allocate_link  (track_allocate_link),
    .track_depart         (track_depart),
    .track_depart_slice   (track_depart_slice)
  );

  // open, abort and return registers at the slices
  logic [3:0]  cmd_valid;
  logic [7:0]  cmd_code;
  logic [31:0] cmd_slot;
  logic [23:0] cmd_epoch;
  logic [19:0] cmd_tenant;
  logic [3:0]  free_valid;
  logic [31:0] free_slot;
  logic [19:0] free_tenant;
  logic [3:0]  free_ready;

  cre_slot_channels u_slot_channels (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .command_valid  (command_valid),
    .command_code   (command_code),
    .command_slot   (command_slot),
    .command_epoch  (command_epoch),
    .command_tenant (command_tenant),
    .return_valid   (return_valid),
    .return_slot    (return_slot),
    .return_tenant  (return_tenant),
    .return_ready   (return_ready),
    .cmd_valid      (cmd_valid),
    .cmd_code       (cmd_code),
    .cmd_slot       (cmd_slot),
    .cmd_epoch      (cmd_epoch),
    .cmd_tenant     (cmd_tenant),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .free_tenant    (free_tenant),
    .free_ready     (free_ready)
  );

  // drop counters
  logic [5:0]  counter_clear;
  logic [95:0] counts;

  cre_drop_counters u_counters (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .event_valid     (event_valid),
    .event_code      (event_code),
    .nonmember_event (nonmember_event),
    .clear           (counter_clear),
    .counts          (counts)
  );

  // configuration
  logic        req;
  logic        ack;
  logic        hold_write;
  logic [11:0] hold_address;
  logic [31:0] hold_wdata;
  logic [31:0] response_data;
  logic        response_error;

  cre_apb_bridge u_apb_bridge (
    .apb_pclk       (apb_pclk),
    .apb_rst        (apb_rst),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_ready     (core_ready),
    .ack            (ack),
    .response_data  (response_data),
    .response_error (response_error),
    .req            (req),
    .hold_write     (hold_write),
    .hold_address   (hold_address),
    .hold_wdata     (hold_wdata)
  );

  cre_config u_config (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .req              (req),
    .hold_write       (hold_write),
    .hold_address     (hold_address),
    .hold_wdata       (hold_wdata),
    .ack              (ack),
    .response_data    (response_data),
    .response_error   (response_error),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_bitmap    (access_bitmap),
    .access_index     (access_index),
    .access_wdata     (access_wdata),
    .table_rdata      (table_rdata),
    .bitmap_rdata     (bitmap_rdata),
    .cfg_coll_we      (cfg_coll_we),
    .cfg_coll_index   (cfg_coll_index),
    .cfg_coll_enable  (cfg_coll_enable),
    .cfg_coll_pool    (cfg_coll_pool),
    .cfg_coll_format  (cfg_coll_format),
    .cfg_tenant_index (cfg_tenant_index),
    .cfg_quota_we     (cfg_quota_we),
    .cfg_quantum_we   (cfg_quantum_we),
    .cfg_tenant_wdata (cfg_tenant_wdata),
    .cfg_quota        (cfg_quota),
    .cfg_quantum      (cfg_quantum),
    .cfg_open         (cfg_open),
    .cfg_deficit      (cfg_deficit),
    .cfg_pool_index   (cfg_pool_index),
    .cfg_free_count   (cfg_free_count),
    .abort_valid      (abort_valid),
    .abort_release    (abort_release),
    .abort_slice      (abort_slice),
    .abort_slot       (abort_slot),
    .abort_epoch      (abort_epoch),
    .abort_accept     (abort_accept),
    .abort_held       (abort_held),
    .counter_clear    (counter_clear),
    .counts           (counts)
  );

  // slices
  cre_slice u_slice0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .in_valid    (in_valid[0]),
    .in_data     (in_data[127:0]),
    .in_tag      (in_tag[31:0]),
    .in_ready    (in_ready[0]),
    .cmd_valid   (cmd_valid[0]),
    .cmd_code    (cmd_code[1:0]),
    .cmd_slot    (cmd_slot[7:0]),
    .cmd_epoch   (cmd_epoch[5:0]),
    .cmd_tenant  (cmd_tenant[4:0]),
    .free_valid  (free_valid[0]),
    .free_slot   (free_slot[7:0]),
    .free_tenant (free_tenant[4:0]),
    .free_ready  (free_ready[0]),
    .event_valid (event_valid[0]),
    .event_code  (event_code[2:0]),
    .out_valid   (out_valid[0]),
    .out_data    (out_data[127:0]),
    .out_header  (out_header[31:0]),
    .out_ready   (out_ready[0])
  );

  cre_slice u_slice1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .in_valid    (in_valid[1]),
    .in_data     (in_data[255:128]),
    .in_tag      (in_tag[63:32]),
    .in_ready    (in_ready[1]),
    .cmd_valid   (cmd_valid[1]),
    .cmd_code    (cmd_code[3:2]),
    .cmd_slot    (cmd_slot[15:8]),
    .cmd_epoch   (cmd_epoch[11:6]),
    .cmd_tenant  (cmd_tenant[9:5]),
    .free_valid  (free_valid[1]),
    .free_slot   (free_slot[15:8]),
    .free_tenant (free_tenant[9:5]),
    .free_ready  (free_ready[1]),
    .event_valid (event_valid[1]),
    .event_code  (event_code[5:3]),
    .out_valid   (out_valid[1]),
    .out_data    (out_data[255:128]),
    .out_header  (out_header[63:32]),
    .out_ready   (out_ready[1])
  );

  cre_slice u_slice2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .in_valid    (in_valid[2]),
    .in_data     (in_data[383:256]),
    .in_tag      (in_tag[95:64]),
    .in_ready    (in_ready[2]),
    .cmd_valid   (cmd_valid[2]),
    .cmd_code    (cmd_code[5:4]),
    .cmd_slot    (cmd_slot[23:16]),
    .cmd_epoch   (cmd_epoch[17:12]),
    .cmd_tenant  (cmd_tenant[14:10]),
    .free_valid  (free_valid[2]),
    .free_slot   (free_slot[23:16]),
    .free_tenant (free_tenant[14:10]),
    .free_ready  (free_ready[2]),
    .event_valid (event_valid[2]),
    .event_code  (event_code[8:6]),
    .out_valid   (out_valid[2]),
    .out_data    (out_data[383:256]),
    .out_header  (out_header[95:64]),
    .out_ready   (out_ready[2])
  );

  cre_slice u_slice3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16]),
    .in_valid    (in_valid[3]),
    .in_data     (in_data[511:384]),
    .in_tag      (in_tag[127:96]),
    .in_ready    (in_ready[3]),
    .cmd_valid   (cmd_valid[3]),
    .cmd_code    (cmd_code[7:6]),
    .cmd_slot    (cmd_slot[31:24]),
    .cmd_epoch   (cmd_epoch[23:18]),
    .cmd_tenant  (cmd_tenant[19:15]),
    .free_valid  (free_valid[3]),
    .free_slot   (free_slot[31:24]),
    .free_tenant (free_tenant[19:15]),
    .free_ready  (free_ready[3]),
    .event_valid (event_valid[3]),
    .event_code  (event_code[11:9]),
    .out_valid   (out_valid[3]),
    .out_data    (out_data[511:384]),
    .out_header  (out_header[127:96]),
    .out_ready   (out_ready[3])
  );

  // top scan chains are stitched after synthesis
  assign scan_out[3:0] = 4'd0;

endmodule
