`timescale 1ns/1ps

module cre_tb;
  import cre_ref_pkg::*;

  localparam int LANES = 2;
  localparam int SWEEP_CYCLES = 256;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;

  localparam logic [11:0] ADDRESS_COLL = 12'h800;
  localparam logic [11:0] ADDRESS_QUOTA = 12'hc00;
  localparam logic [11:0] ADDRESS_QUANTUM = 12'hc04;
  localparam logic [11:0] ADDRESS_OPEN = 12'hc08;
  localparam logic [11:0] ADDRESS_DEFICIT = 12'hc0c;
  localparam logic [11:0] ADDRESS_NONMEMBER = 12'he00;
  localparam logic [11:0] ADDRESS_CLOSED = 12'he04;
  localparam logic [11:0] ADDRESS_EPOCH = 12'he08;
  localparam logic [11:0] ADDRESS_TENANT = 12'he0c;
  localparam logic [11:0] ADDRESS_ABORT_CLOSED = 12'he10;
  localparam logic [11:0] ADDRESS_RELEASE_NOT_HELD = 12'he14;
  localparam logic [11:0] ADDRESS_FREE = 12'he40;
  localparam logic [11:0] ADDRESS_ABORT = 12'hf00;
  localparam logic [11:0] ADDRESS_STATUS = 12'hf04;
  localparam logic [11:0] ADDRESS_RELEASE = 12'hf08;
  localparam int COUNTERS = 6;

  // clocks and resets

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  real period_ns = 0.943;

  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    #1.7;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // design ports

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [3:0] contrib_valid = 4'd0;
  logic [3:0] contrib_ready;
  logic [511:0] contrib_data = 512'd0;
  logic [127:0] contrib_header = 128'd0;

  logic [3:0] result_valid;
  logic [3:0] result_ready = 4'hf;
  logic [511:0] result_data;
  logic [127:0] result_header;

  logic [3:0] sched_req_valid = 4'd0;
  logic sched_req_ready;
  logic [19:0] sched_req_tenant = 20'd0;
  logic [31:0] sched_req_collective = 32'd0;
  logic [3:0] sched_gnt_valid;
  logic [7:0] sched_gnt_status;
  logic [63:0] sched_gnt_handle;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = 20'd0;
  logic [19:0] scan_out;

  cre_top dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .apb_pclk             (apb_pclk),
    .apb_presetn          (apb_presetn),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .contrib_valid        (contrib_valid),
    .contrib_ready        (contrib_ready),
    .contrib_data         (contrib_data),
    .contrib_header       (contrib_header),
    .result_valid         (result_valid),
    .result_ready         (result_ready),
    .result_data          (result_data),
    .result_header        (result_header),
    .sched_req_valid      (sched_req_valid),
    .sched_req_ready      (sched_req_ready),
    .sched_req_tenant     (sched_req_tenant),
    .sched_req_collective (sched_req_collective),
    .sched_gnt_valid      (sched_gnt_valid),
    .sched_gnt_status     (sched_gnt_status),
    .sched_gnt_handle     (sched_gnt_handle),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // bench state

  cre_model model = new();
  string test_name = "directed";
  int seed = 1;
  int now = 0;
  bit armed = 1'b0;
  int bench_errors = 0;

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  // contribution links

  typedef struct {
    logic [31:0] header;
    logic [511:0] data;
    int gap;
    int owner;
    int follow_lane;
    int follow_index;
    bit follow_handle;
  } contribution_t;

  contribution_t link_queue [4][$];
  contribution_t link_current [4];
  bit link_busy [4] = '{default: 1'b0};
  int link_beat [4] = '{default: 0};
  int link_beats [4] = '{default: 0};
  int link_last_accept [4] = '{default: 0};
  int link_first_accept [4] = '{default: 0};
  int beats_total = 0;
  int owner_count = 0;
  int accept_cycle [int];

  // scheduler lanes

  typedef struct {
    int id;
    int tenant;
    int collective;
    int gap;
    int cycle;
  } request_t;

  request_t lane_queue [4][$];
  request_t lane_current [4];
  bit lane_busy [4] = '{default: 1'b0};
  request_t lane_pending [4][$];
  int request_count = 0;
  int answer_status [int];
  logic [15:0] answer_handle [int];
  int grant_latency = -1;
  logic [15:0] lane_grants [4][$];

  // result links

  logic [31:0] result_headers [4][4];
  logic [127:0] result_beats [4][4];
  int result_next [4] = '{default: 0};
  bit result_waiting [4] = '{default: 1'b0};
  logic [159:0] result_waiting_word [4];
  int ready_low_percent = 0;
  int ready_low_left [4] = '{default: 0};
  bit ready_pattern [$];
  int results_total = 0;
  int result_stalls = 0;

  // reset tracking at the core clock
  int core_low_edges = 0;
  int since_release = 1000;

  function automatic bit core_blocked();
    return core_low_edges >= 2 || (core_low_edges == 0 && since_release <= SWEEP_CYCLES);
  endfunction

  // every sampled edge of the core clock

  always @(posedge clk) begin
    bit valid [4];
    int status [4];
    logic [15:0] handle [4];
    int tenant [4];
    int collective [4];
    bit any_answer;
    logic [127:0] beats [4];

    now = now + 1;

    if (!rst_n) begin
      core_low_edges = core_low_edges + 1;
      since_release = 0;
    end else begin
      core_low_edges = 0;
      since_release = since_release + 1;
    end

    if (armed && core_blocked()) begin
      if (contrib_ready !== 4'd0)
        fail($sformatf("contrib_ready %b while the core is in reset or sweeping", contrib_ready));
      if (sched_req_ready !== 1'b0)
        fail("sched_req_ready while the core is in reset or sweeping");
      if (result_valid !== 4'd0)
        fail($sformatf("result_valid %b while the core is in reset or sweeping", result_valid));
      if (sched_gnt_valid !== 4'd0)
        fail($sformatf("sched_gnt_valid %b while the core is in reset or sweeping", sched_gnt_valid));
    end

    if (!rst_n) begin
      flush_core();
    end else begin
      // accepted contribution beats
      for (int i = 0; i < 4; i++) begin
        if (link_busy[i] && contrib_valid[i] && contrib_ready[i] === 1'b1) begin
          link_beats[i]++;
          beats_total++;
          link_last_accept[i] = now;
          if (link_beat[i] == 0)
            link_first_accept[i] = now;
          link_beat[i]++;
          if (link_beat[i] == 4) begin
            for (int k = 0; k < 4; k++)
              beats[k] = link_current[i].data[128*k +: 128];
            accept_cycle[link_current[i].owner] = now;
            model.now = now;
            model.contribution(i, link_current[i].header, beats, link_current[i].owner);
            link_busy[i] = 1'b0;
          end
        end
      end

      // result beats, taken at an edge where valid and ready are both 1
      for (int i = 0; i < 4; i++) begin
        logic [159:0] word;
        word = {result_header[32*i +: 32], result_data[128*i +: 128]};
        if (result_valid[i] === 1'b1) begin
          if (result_waiting[i] && word !== result_waiting_word[i])
            fail($sformatf("result beat on link %0d changed while it waited for result_ready", i));
          result_waiting[i] = 1'b0;
          if (result_ready[i] !== 1'b1) begin
            result_waiting[i] = 1'b1;
            result_waiting_word[i] = word;
            result_stalls++;
          end else begin
            if (int'(result_header[32*i +: 2]) != result_next[i])
              fail($sformatf("result beat %0d on link %0d, expected beat %0d", result_header[32*i +: 2], i,
                             result_next[i]));
            result_headers[i][result_next[i]] = result_header[32*i +: 32];
            result_beats[i][result_next[i]] = result_data[128*i +: 128];
            result_next[i] = (result_next[i] + 1) % 4;
            if (result_next[i] == 0) begin
              model.now = now;
              model.result(i, result_headers[i], result_beats[i]);
              results_total++;
            end
          end
        end else if (result_valid[i] !== 1'b0 && armed) begin
          fail($sformatf("result_valid[%0d] is unknown", i));
        end else begin
          if (result_waiting[i])
            fail($sformatf("result_valid[%0d] fell before its beat transferred", i));
          result_waiting[i] = 1'b0;
          if (result_next[i] != 0)
            fail($sformatf("gap inside a result on link %0d before beat %0d", i, result_next[i]));
        end
      end

      // requests taken and answers due
      any_answer = 0;
      for (int i = 0; i < 4; i++) begin
        valid[i] = 0;
        status[i] = 0;
        handle[i] = 16'd0;
        tenant[i] = 0;
        collective[i] = 0;
        if (lane_busy[i] && sched_req_valid[i] && sched_req_ready === 1'b1) begin
          lane_current[i].cycle = now;
          lane_pending[i].push_back(lane_current[i]);
          lane_busy[i] = 1'b0;
        end
        if (sched_gnt_valid[i] === 1'b1) begin
          if (lane_pending[i].size() == 0 || lane_pending[i][0].cycle != now - 4) begin
            fail($sformatf("answer on lane %0d with no request registered four edges before", i));
          end else begin
            request_t request;
            request = lane_pending[i].pop_front();
            valid[i] = 1;
            status[i] = int'(sched_gnt_status[2*i +: 2]);
            handle[i] = sched_gnt_handle[16*i +: 16];
            tenant[i] = request.tenant;
            collective[i] = request.collective;
            answer_status[request.id] = status[i];
            answer_handle[request.id] = handle[i];
            if (status[i] == STATUS_GRANTED)
              lane_grants[i].push_back(handle[i]);
            if (grant_latency < 0)
              grant_latency = now - 1 - request.cycle;
            any_answer = 1;
          end
        end else if (sched_gnt_valid[i] !== 1'b0 && armed) begin
          fail($sformatf("sched_gnt_valid[%0d] is unknown", i));
        end
        if (lane_pending[i].size() != 0 && lane_pending[i][0].cycle <= now - 4) begin
          request_t lost;
          lost = lane_pending[i].pop_front();
          fail($sformatf("no answer on lane %0d for the request registered at edge %0d", i, lost.cycle));
          answer_status[lost.id] = -1;
        end
      end
      if (any_answer)
        model.answers(now, valid, status, handle, tenant, collective);
      model.tick(now);
    end

    drive_links();
    drive_lanes();
    drive_result_ready();
  end

  // a core reset voids every handle, request and partial result
  task automatic flush_core();
    foreach (lane_queue[i, j])
      answer_status[lane_queue[i][j].id] = -1;
    for (int i = 0; i < 4; i++) begin
      link_queue[i].delete();
      link_busy[i] = 1'b0;
      link_beat[i] = 0;
      lane_queue[i].delete();
      if (lane_busy[i])
        answer_status[lane_current[i].id] = -1;
      lane_busy[i] = 1'b0;
      while (lane_pending[i].size() != 0) begin
        request_t lost;
        lost = lane_pending[i].pop_front();
        answer_status[lost.id] = -1;
      end
      result_next[i] = 0;
      result_waiting[i] = 1'b0;
    end
  endtask

  task automatic drive_links();
    logic [3:0] valid_next;
    for (int i = 0; i < 4; i++) begin
      if (!link_busy[i] && link_queue[i].size() != 0 && rst_n) begin
        if (link_queue[i][0].follow_lane >= 0 &&
            lane_grants[link_queue[i][0].follow_lane].size() > link_queue[i][0].follow_index) begin
          if (link_queue[i][0].follow_handle)
            link_queue[i][0].header[23:8] = lane_grants[link_queue[i][0].follow_lane][link_queue[i][0].follow_index];
          link_queue[i][0].follow_lane = -1;
        end
        if (link_queue[i][0].follow_lane < 0) begin
          if (link_queue[i][0].gap > 0) begin
            link_queue[i][0].gap--;
          end else begin
            link_current[i] = link_queue[i].pop_front();
            link_busy[i] = 1'b1;
            link_beat[i] = 0;
          end
        end
      end
      valid_next[i] = link_busy[i];
      if (link_busy[i]) begin
        contrib_data[128*i +: 128] <= link_current[i].data[128*link_beat[i] +: 128];
        contrib_header[32*i +: 32] <= {link_current[i].header[31:2], 2'(link_beat[i])};
      end
    end
    contrib_valid <= valid_next;
  endtask

  task automatic drive_lanes();
    logic [3:0] valid_next;
    for (int i = 0; i < 4; i++) begin
      if (!lane_busy[i] && lane_queue[i].size() != 0 && rst_n) begin
        if (lane_queue[i][0].gap > 0) begin
          lane_queue[i][0].gap--;
        end else begin
          lane_current[i] = lane_queue[i].pop_front();
          lane_busy[i] = 1'b1;
        end
      end
      valid_next[i] = lane_busy[i];
      if (lane_busy[i]) begin
        sched_req_tenant[5*i +: 5] <= 5'(lane_current[i].tenant);
        sched_req_collective[8*i +: 8] <= 8'(lane_current[i].collective);
      end
    end
    sched_req_valid <= valid_next;
  endtask

  task automatic drive_result_ready();
    logic [3:0] ready_next;
    for (int i = 0; i < 4; i++) begin
      if (ready_pattern.size() != 0) begin
        ready_next[i] = ready_pattern[(now + 2 * i) % ready_pattern.size()];
      end else if (ready_low_left[i] > 0) begin
        ready_low_left[i]--;
        ready_next[i] = 1'b0;
      end else if (ready_low_percent > 0 && $urandom_range(0, 99) < ready_low_percent) begin
        ready_low_left[i] = $urandom_range(0, 12);
        ready_next[i] = 1'b0;
      end else begin
        ready_next[i] = 1'b1;
      end
    end
    result_ready <= ready_next;
  endtask

  // bench actions

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int request(int lane, int tenant, int collective, int gap = 0);
    request_t item;
    item.id = request_count++;
    item.tenant = tenant;
    item.collective = collective;
    item.gap = gap;
    item.cycle = 0;
    lane_queue[lane].push_back(item);
    return item.id;
  endfunction

  task automatic wait_answer(int id, output int status, output logic [15:0] handle);
    int waited;
    waited = 0;
    while (!answer_status.exists(id)) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("request %0d was never answered", id));
        status = -1;
        handle = 16'd0;
        return;
      end
    end
    status = answer_status[id];
    handle = answer_handle.exists(id) ? answer_handle[id] : 16'd0;
    answer_status.delete(id);
    if (answer_handle.exists(id))
      answer_handle.delete(id);
  endtask

  // asks until granted, giving -1 when disabled, voided by a reset or never granted
  task automatic grant(int lane, int tenant, int collective, output int handle, input int tries = 400);
    int status;
    logic [15:0] answer;
    handle = -1;
    for (int attempt = 0; attempt < tries; attempt++) begin
      wait_answer(request(lane, tenant, collective), status, answer);
      if (status == STATUS_GRANTED) begin
        handle = int'(answer);
        return;
      end
      if (status == STATUS_DISABLED || status < 0)
        return;
      cycles($urandom_range(0, 3));
    end
  endtask

  function automatic logic [31:0] contribution_header(int collective, int handle, int participant);
    return {8'(collective), 16'(handle), 6'(participant), 2'd0};
  endfunction

  function automatic int send(int link, int collective, int handle, int participant, logic [511:0] data,
                              int gap = 0);
    contribution_t item;
    item.header = contribution_header(collective, handle, participant);
    item.data = data;
    item.gap = gap;
    item.owner = owner_count++;
    item.follow_lane = -1;
    item.follow_index = 0;
    item.follow_handle = 1'b0;
    link_queue[link].push_back(item);
    return item.owner;
  endfunction

  // a contribution held at the head of its link until grant number index of the lane, then sent gap cycles later
  // with the granted handle, or with its own handle when one is given
  function automatic int send_on_grant(int link, int collective, int lane, int index, int handle, int participant,
                                       logic [511:0] data, int gap = 0);
    contribution_t item;
    item.header = contribution_header(collective, handle < 0 ? 0 : handle, participant);
    item.data = data;
    item.gap = gap;
    item.owner = owner_count++;
    item.follow_lane = lane;
    item.follow_index = index;
    item.follow_handle = handle < 0;
    link_queue[link].push_back(item);
    return item.owner;
  endfunction

  function automatic bit links_idle();
    for (int i = 0; i < 4; i++)
      if (link_busy[i] || link_queue[i].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic bit lanes_idle();
    for (int i = 0; i < 4; i++)
      if (lane_busy[i] || lane_queue[i].size() != 0 || lane_pending[i].size() != 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_links_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (!links_idle()) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail("contribution links did not drain");
        return;
      end
    end
  endtask

  // everything sent has been taken, answered and delivered
  task automatic wait_quiet(int settle = 48, int limit = 30000);
    int waited;
    waited = 0;
    while (!links_idle() || !lanes_idle() || model.outstanding_results() != 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("traffic did not drain: %0d results outstanding", model.outstanding_results()));
        return;
      end
    end
    cycles(settle);
    model.commit_all_charges();
  endtask

  // data

  function automatic logic [511:0] random_data(logic format);
    return cre_data::random_beats(format);
  endfunction

  function automatic logic [511:0] exact_data(logic format, int scale_seed);
    return cre_data::exact_beats(format, scale_seed);
  endfunction

  // apb master

  bit apb_busy = 1'b0;
  int apb_accesses = 0;

  // one request at a time, carried out by the master process below
  bit apb_start = 1'b0;
  bit apb_write_request = 1'b0;
  bit apb_checked = 1'b0;
  logic [11:0] apb_address = 12'd0;
  logic [31:0] apb_wdata = 32'd0;
  logic [31:0] apb_rdata = 32'd0;
  bit apb_slverr = 1'b0;
  bit apb_completed = 1'b0;

  // Keep the caller's part of an access short: Verilator inlines it at every call site into the test's process,
  // so the error report of a checked access is made by the master.
  task automatic apb_request(input bit write, input logic [11:0] address, input logic [31:0] wdata, input bit checked,
                             output logic [31:0] rdata, output bit slverr, output bit completed);
    while (apb_busy)
      @(posedge apb_pclk);
    apb_busy = 1'b1;
    apb_write_request = write;
    apb_address = address;
    apb_wdata = wdata;
    apb_checked = checked;
    apb_start = 1'b1;
    wait (!apb_start);
    rdata = apb_rdata;
    slverr = apb_slverr;
    completed = apb_completed;
    apb_busy = 1'b0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit completed);
    apb_request(write, address, wdata, 1'b0, rdata, slverr, completed);
  endtask

  task automatic apb_transfer();
    int waits;
    apb_completed = 1'b0;
    apb_slverr = 1'b0;
    apb_rdata = 32'd0;
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= apb_write_request;
    apb_paddr <= apb_address;
    apb_pwdata <= apb_wdata;
    @(posedge apb_pclk);
    if (apb_presetn) begin
      apb_penable <= 1'b1;
      waits = 0;
      forever begin
        @(posedge apb_pclk);
        if (!apb_presetn)
          break;
        if (apb_pready === 1'b1) begin
          apb_rdata = apb_prdata;
          apb_slverr = apb_pslverr;
          apb_completed = 1'b1;
          if (apb_pslverr === 1'bx)
            fail($sformatf("apb_pslverr unknown at address %h", apb_address));
          break;
        end
        if (apb_pready !== 1'b0)
          fail($sformatf("apb_pready unknown at address %h", apb_address));
        if (++waits > 300) begin
          fail($sformatf("APB %s at %h never completed", apb_write_request ? "write" : "read", apb_address));
          break;
        end
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_accesses++;
  endtask

  initial begin
    forever begin
      wait (apb_start);
      apb_transfer();
      if (apb_checked && (!apb_completed || apb_slverr)) begin
        if (apb_write_request)
          fail($sformatf("APB write %h to %h ended with pslverr %0d, completed %0d", apb_wdata, apb_address,
                         apb_slverr, apb_completed));
        else
          fail($sformatf("APB read of %h ended with pslverr %0d, completed %0d", apb_address, apb_slverr,
                         apb_completed));
      end
      apb_start = 1'b0;
    end
  end

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    apb_request(1'b1, address, data, 1'b1, rdata, slverr, completed);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit completed;
    apb_request(1'b0, address, 32'd0, 1'b1, data, slverr, completed);
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s at %h reads %h, expected %h", what, address, data & mask, expected & mask));
  endtask

  // configuration through the model

  task automatic set_collective(int c, bit enable, int pool, bit format, int tenant, int participants);
    logic [31:0] word;
    word = {16'd0, 7'(participants), 5'(tenant), format, 2'(pool), enable};
    apb_write(ADDRESS_COLL + 12'(4 * c), word);
    model.write_collective(c, word);
  endtask

  task automatic set_bitmap(int c, logic [63:0] members);
    apb_write(12'(8 * c), members[31:0]);
    apb_write(12'(8 * c + 4), members[63:32]);
    model.bitmap[c] = members;
  endtask

  task automatic set_tenant(int t, int quota, int quantum);
    apb_write(ADDRESS_QUOTA + 12'(16 * t), 32'(quota));
    apb_write(ADDRESS_QUANTUM + 12'(16 * t), 32'(quantum));
    model.quota[t] = quota;
    model.quantum[t] = quantum;
  endtask

  // ABORT and RELEASE name a chunk by its handle: [7:0] slot, [9:8] slice, [15:10] epoch
  function automatic logic [31:0] command_word(int handle);
    return {16'd0, 6'(handle & 63), 2'(handle >> 14), 8'((handle >> 6) & 255)};
  endfunction

  task automatic abort_chunk(int handle);
    apb_write(ADDRESS_ABORT, command_word(handle));
    model.now = now;
    model.abort(handle);
  endtask

  task automatic release_chunk(int handle);
    apb_write(ADDRESS_RELEASE, command_word(handle));
    model.now = now;
    model.release_held(handle);
  endtask

  // the software sequence for a stuck chunk: abort, let ingress drain the old handle, release
  task automatic retire_chunk(int handle, int drain = 40);
    abort_chunk(handle);
    wait_links_idle();
    cycles(drain);
    release_chunk(handle);
  endtask

  task automatic check_counters(bit clear = 1'b1);
    int expected [COUNTERS];
    logic [31:0] data;
    expected = '{model.count_nonmember, model.count_closed, model.count_epoch, model.count_tenant,
                 model.count_abort_closed, model.count_release_not_held};
    for (int k = 0; k < COUNTERS; k++) begin
      apb_read(ADDRESS_NONMEMBER + 12'(4 * k), data);
      if (data[15:0] != 16'(expected[k]))
        fail($sformatf("drop counter at %h reads %0d, expected %0d", ADDRESS_NONMEMBER + 12'(4 * k), data[15:0],
                       expected[k]));
    end
    if (clear) begin
      for (int k = 0; k < COUNTERS; k++)
        apb_write(ADDRESS_NONMEMBER + 12'(4 * k), 32'd0);
      model.clear_counters();
    end
  endtask

  task automatic check_free();
    for (int p = 0; p < 4; p++)
      apb_expect(ADDRESS_FREE + 12'(4 * p), 32'(model.free_exact(p)), 32'h1ff, $sformatf("free slots of pool %0d", p));
  endtask

  task automatic check_tenant(int t);
    logic [31:0] data;
    int deficit;
    apb_expect(ADDRESS_OPEN + 12'(16 * t), 32'(model.open_exact(t)), 32'h1ff, $sformatf("open slots of tenant %0d", t));
    apb_read(ADDRESS_DEFICIT + 12'(16 * t), data);
    deficit = int'({{20{data[11]}}, data[11:0]});
    if (deficit < model.low_bound(t) || deficit > model.high_bound(t))
      fail($sformatf("deficit of tenant %0d reads %0d, expected %0d to %0d", t, deficit, model.low_bound(t),
                     model.high_bound(t)));
    model.set_deficit(t, deficit);
  endtask

  task automatic check_state(int tenants_mask = 32'hffff_ffff);
    check_counters();
    check_free();
    for (int t = 0; t < 32; t++)
      if ((tenants_mask >> t) & 1)
        check_tenant(t);
  endtask

  // resets

  task automatic core_reset(int length = CORE_RESET_CYCLES);
    @(posedge clk);
    #(period_ns * $urandom_range(10, 90) / 100.0);
    rst_n = 1'b0;
    model.reset_core();
    #(period_ns * length);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(int length = APB_RESET_CYCLES);
    #($urandom_range(100, 9900) / 1000.0);
    apb_presetn = 1'b0;
    #(10.0 * length);
    apb_presetn = 1'b1;
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    bit slverr;
    bit completed;
    int waited;
    waited = 0;
    while (sched_req_ready !== 1'b1 || contrib_ready !== 4'hf) begin
      @(posedge clk);
      if (++waited > 2000) begin
        fail("the core never became ready");
        return;
      end
    end
    if (since_release <= SWEEP_CYCLES)
      fail($sformatf("the core was ready %0d cycles after reset, before its sweeps could end", since_release));
    for (int attempt = 0; attempt < 20; attempt++) begin
      apb_access(1'b0, ADDRESS_STATUS, 32'd0, data, slverr, completed);
      if (completed && !slverr && data[0])
        return;
    end
    fail("STATUS never read core ready");
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #50.0;
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    armed = 1'b1;
    wait_core_ready();
  endtask

  function automatic int member_list(int collective, ref int members [$]);
    model.members_of(collective, members);
    return members.size();
  endfunction

  // the first count members of the collective contribute, on one link or spread with exact data
  task automatic send_chunk(int collective, int handle, int count, int link = -1, bit exact = 1'b0, int gap = 0);
    int members [$];
    int scale_seed;
    logic format;
    void'(member_list(collective, members));
    format = model.coll_format[collective];
    scale_seed = $urandom_range(0, 1000);
    if (link < 0)
      exact = 1'b1;
    for (int k = 0; k < count && k < members.size(); k++)
      void'(send(link >= 0 ? link : $urandom_range(0, 3), collective, handle, members[k],
                 exact ? exact_data(format, scale_seed) : random_data(format), gap));
  endtask

  task automatic open_chunk(int lane, int tenant, int collective, output int handle);
    grant(lane, tenant, collective, handle);
    if (handle < 0)
      fail($sformatf("tenant %0d was never granted a slot of collective %0d", tenant, collective));
  endtask

  // throughput over a window of accepted beats
  task automatic measure(int warmup, int window, output real rate);
    int start_beats;
    cycles(warmup);
    start_beats = beats_total;
    cycles(window);
    rate = real'(beats_total - start_beats) / real'(window);
  endtask

  // Tests and their cases are called inside fork ... join, which runs like a plain call but makes Verilator emit
  // each as a function of its own. Inlined into one process, all of them made a single C++ function that took most
  // of the bench's build.
  `include "directed.svh"
  `include "review.svh"
  `include "models.svh"
  `include "reset.svh"
  `include "random.svh"
  `include "workload.svh"
  `include "coverage.svh"
  `include "abort.svh"
  `include "stale_abort.svh"
  `include "apb_reset_edge.svh"
  `include "apb_reset_hold.svh"
  `include "held_link.svh"
  `include "same_header.svh"
  `include "result_epoch.svh"
  `include "result_places.svh"

  // watchdog

  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 400;
    #(limit_us * 1000.0);
    $display("watchdog: no verdict after %0d us at cycle %0d", limit_us, now);
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

  // main

  // +test= takes one test or several separated by commas, each after a core reset of its own
  function automatic void split_names(string text, ref string names [$]);
    int start;
    start = 0;
    for (int k = 0; k <= text.len(); k++) begin
      if (k == text.len() || text[k] == ",") begin
        names.push_back(text.substr(start, k - 1));
        start = k + 1;
      end
    end
  endfunction

  initial begin
    int failures;
    string names [$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model.trace = $test$plusargs("trace");
    split_names(test_name, names);

    failures = fp_known_values(0);
    if (failures != 0)
      model.errors += failures;

    initial_reset();

    foreach (names[k]) begin
      model.context_name = names[k];
      if (k != 0)
        fresh_start();
      case (names[k])
        "directed": fork test_directed(); join
        "review": fork test_review(); join
        "models": fork test_models(); join
        "reset": fork test_reset(); join
        "random": fork test_random(); join
        "workload": fork test_workload(); join
        "uniform": fork test_uniform(); join
        "mixed": fork test_mixed(); join
        "coverage": fork test_coverage(); join
        "stale_abort": fork test_stale_abort(); join
        "apb_reset_edge": fork test_apb_reset_edge(); join
        "apb_reset_hold": fork test_apb_reset_hold(); join
        "held_link": fork test_held_link(); join
        "same_header": fork test_same_header(); join
        "result_epoch": fork test_result_epoch(); join
        "result_places": fork test_result_places(); join
        default: fail($sformatf("unknown test %s", names[k]));
      endcase
    end

    $display("cycles %0d, contributions %0d, results %0d, grants %0d, refusals %0d/%0d/%0d, refills %0d, APB accesses %0d",
             now, model.contribution_count, model.results, model.chunk_count, model.refusals[1], model.refusals[2],
             model.refusals[3], model.refills, apb_accesses);
    if (model.errors != 0) begin
      $display("%0d mismatches", model.errors);
      $display("BENCH FAIL");
      $error("%0d mismatches", model.errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
