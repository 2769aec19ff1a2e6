// a core reset between cases, so that each starts from swept tables

task automatic fresh_start();
  core_reset();
  wait_core_ready();
endtask

// grants of one tenant and collective, issued every other cycle on one lane, until count are held
task automatic hold_slots(int lane, int tenant, int collective, int count, ref int handles [$]);
  int ids [$];
  int status;
  logic [15:0] handle;
  int attempts;
  attempts = 0;
  while (handles.size() < count && attempts < 20) begin
    ids.delete();
    for (int k = handles.size(); k < count; k++)
      ids.push_back(request(lane, tenant, collective, 1));
    foreach (ids[k]) begin
      wait_answer(ids[k], status, handle);
      if (status == STATUS_GRANTED)
        handles.push_back(int'(handle));
    end
    attempts++;
  end
  if (handles.size() != count)
    fail($sformatf("held %0d slots, wanted %0d", handles.size(), count));
endtask

// R1 and R6, one slot reused across the epoch wrap, scrubbed between uses
task automatic review_epoch_wrap();
  int held [$];
  int chunk;
  int first_slot;
  int seen [int];
  bit repeated;

  set_bitmap(90, 64'h3);
  set_collective(90, 1'b1, 1, 1'b0, 1, 2);
  set_bitmap(91, 64'h1);
  set_collective(91, 1'b1, 1, 1'b0, 2, 1);
  set_tenant(1, 4, 1023);
  set_tenant(2, 256, 1023);
  hold_slots(0, 2, 91, 255, held);
  wait_quiet();
  check_free();

  first_slot = -1;
  repeated = 0;
  for (int reuse = 0; reuse < 70; reuse++) begin
    open_chunk(1, 1, 90, chunk);
    if (first_slot < 0)
      first_slot = (chunk >> 6) & 255;
    if (((chunk >> 6) & 255) != first_slot)
      fail($sformatf("with one free slot the pool granted slot %0d, then %0d", first_slot, (chunk >> 6) & 255));
    if (seen.exists(chunk & 16'hffff))
      repeated = 1;
    seen[chunk & 16'hffff] = reuse;
    send_chunk(90, chunk, 1, reuse % 4);
    void'(send(reuse % 4, 90, chunk, 1, random_data(1'b0), 3 + reuse % 5));
    wait_quiet(4);
  end
  if (!repeated)
    fail("the single free slot never came back with an epoch it had before");
  check_state(32'h6);
endtask

// R2, a core reset in mid-traffic, then stale handles
task automatic review_stale_handles();
  int handles [$];
  int chunk;
  int stale;

  for (int p = 0; p < 4; p++) begin
    set_bitmap(92 + p, 64'h3);
    set_collective(92 + p, 1'b1, p, 1'b0, 3 + p, 2);
    set_tenant(3 + p, 16, 1023);
  end
  for (int round = 0; round < 3; round++) begin
    for (int p = 0; p < 4; p++) begin
      open_chunk(p, 3 + p, 92 + p, chunk);
      handles.push_back(chunk);
      send_chunk(92 + p, chunk, 1, p);
    end
  end
  for (int p = 0; p < 4; p++) begin
    open_chunk(p, 3 + p, 92 + p, chunk);
    send_chunk(92 + p, chunk, 2, p, 1'b0, 2);
  end
  cycles(12);
  core_reset();
  wait_core_ready();
  check_state(32'h78);
  for (int p = 0; p < 4; p++)
    apb_expect(ADDRESS_COLL + 12'(4 * (92 + p)), 32'd0, 32'hffff, "swept collective");

  for (int p = 0; p < 4; p++) begin
    set_bitmap(92 + p, 64'h3);
    set_collective(92 + p, 1'b1, p, 1'b0, 3 + p, 2);
    set_tenant(3 + p, 16, 1023);
  end
  stale = 0;
  foreach (handles[k]) begin
    void'(send(k % 4, 92 + (handles[k] >> 14), handles[k], 1, random_data(1'b0)));
    stale++;
  end
  wait_quiet();
  if (model.count_closed != stale)
    fail("stale contributions were not all expected to be dropped as closed");
  check_state(32'h78);

  for (int round = 0; round < 4; round++) begin
    for (int p = 0; p < 4; p++) begin
      open_chunk(p, 3 + p, 92 + p, chunk);
      send_chunk(92 + p, chunk, 2, p);
    end
  end
  wait_quiet();
  check_state(32'h78);
endtask

// R3, a collective with open chunks is disabled, moved and given another P, then a stuck slot is aborted
task automatic review_reconfigure();
  int first;
  int second;
  int third;
  int status;
  logic [15:0] handle;
  int members [$];

  set_bitmap(93, 64'h7);
  set_collective(93, 1'b1, 2, 1'b0, 4, 3);
  set_tenant(4, 8, 500);
  open_chunk(0, 4, 93, first);
  open_chunk(1, 4, 93, second);
  void'(member_list(93, members));
  void'(send(0, 93, first, 0, random_data(1'b0)));
  void'(send(1, 93, second, 0, random_data(1'b0)));
  wait_quiet();

  set_collective(93, 1'b0, 2, 1'b0, 4, 3);
  wait_answer(request(2, 4, 93), status, handle);
  if (status != STATUS_DISABLED)
    fail($sformatf("disabled collective answered %0d", status));
  void'(send(0, 93, first, 1, random_data(1'b0)));
  void'(send(1, 93, second, 1, random_data(1'b0)));
  wait_quiet();

  set_collective(93, 1'b1, 3, 1'b0, 4, 3);
  void'(send(0, 93, first, 2, random_data(1'b0)));
  wait_quiet();
  set_collective(93, 1'b1, 3, 1'b0, 4, 5);
  void'(send(1, 93, second, 2, random_data(1'b0)));
  wait_quiet();

  set_bitmap(93, 64'h1f);
  open_chunk(2, 4, 93, third);
  if ((third >> 14) != 3)
    fail($sformatf("moved collective granted in slice %0d", third >> 14));
  send_chunk(93, third, 2, 3);
  wait_quiet();
  check_state(32'h10);
  abort_chunk(third);
  cycles(40);
  void'(send(3, 93, third, 3, random_data(1'b0)));
  wait_quiet();
  check_state(32'h10);
  release_chunk(third);
  cycles(40);
  check_state(32'h10);
endtask

// R4, a quota-0 tenant retried every cycle while two tenants sit below zero
task automatic review_starvation();
  int ids [3][$];
  int status;
  logic [15:0] handle;
  int grants [3];

  set_bitmap(94, 64'h1);
  set_collective(94, 1'b1, 0, 1'b0, 1, 1);
  set_bitmap(95, 64'h1);
  set_collective(95, 1'b1, 1, 1'b0, 2, 1);
  set_bitmap(96, 64'h1);
  set_collective(96, 1'b1, 2, 1'b0, 6, 1);
  set_bitmap(97, 64'h3);
  set_collective(97, 1'b1, 3, 1'b0, 1, 2);
  set_bitmap(98, 64'h3);
  set_collective(98, 1'b1, 3, 1'b0, 2, 2);
  set_tenant(1, 256, 8);
  set_tenant(2, 256, 24);
  set_tenant(6, 0, 100);

  // lookup charges of dropped contributions push both deficits below zero
  for (int k = 0; k < 40; k++) begin
    void'(send(k % 4, 97, (3 << 14) | (250 << 6) | 9, 1, random_data(1'b0)));
    void'(send((k + 1) % 4, 98, (3 << 14) | (251 << 6) | 9, 1, random_data(1'b0)));
  end
  wait_quiet();
  check_tenant(1);
  check_tenant(2);

  for (int k = 0; k < 300; k++) begin
    ids[0].push_back(request(0, 1, 94));
    ids[1].push_back(request(1, 2, 95));
    ids[2].push_back(request(2, 6, 96));
  end
  grants = '{0, 0, 0};
  for (int lane = 0; lane < 3; lane++) begin
    foreach (ids[lane][k]) begin
      wait_answer(ids[lane][k], status, handle);
      if (status == STATUS_GRANTED)
        grants[lane]++;
      if (lane == 2 && status != STATUS_BUSY)
        fail($sformatf("tenant with quota 0 answered %0d", status));
    end
  end
  $display("R4 shares: tenant 1 (quantum 8) %0d grants, tenant 2 (quantum 24) %0d grants, tenant 6 (quota 0) %0d",
           grants[0], grants[1], grants[2]);
  if (grants[0] < 10 || grants[1] < 10)
    fail("a tenant below zero starved behind a tenant at quota");
  if (grants[1] < grants[0])
    fail("the tenant with the larger quantum got fewer grants");
  wait_quiet();
  check_state(32'h46);
endtask

// R5, a request names another tenant's collective
task automatic review_tenant_mismatch();
  int chunk;

  set_bitmap(99, 64'h3);
  set_collective(99, 1'b1, 0, 1'b0, 5, 2);
  set_tenant(3, 4, 200);
  set_tenant(5, 4, 200);
  open_chunk(0, 3, 99, chunk);
  send_chunk(99, chunk, 2, 1);
  wait_quiet();
  check_state(32'h28);
  retire_chunk(chunk);
  cycles(40);
  wait_quiet();
  check_state(32'h28);
endtask

// R6 and R7, completions while the scrubber clears every slot after reset, with every header field checked
task automatic review_scrub_after_reset();
  int chunk;
  int collective;

  for (int p = 0; p < 4; p++) begin
    set_bitmap(200 + p, 64'h8000_0000_0000_0001);
    set_collective(200 + p, 1'b1, p, p[0], 8 + p, 2);
    set_bitmap(252 + p, 64'h6);
    set_collective(252 + p, 1'b1, p, !p[0], 12 + p, 2);
    set_tenant(8 + p, 64, 1023);
    set_tenant(12 + p, 64, 1023);
  end
  for (int round = 0; round < 16; round++) begin
    for (int p = 0; p < 4; p++) begin
      collective = round % 2 ? 252 + p : 200 + p;
      open_chunk(p, model.coll_tenant[collective], collective, chunk);
      send_chunk(collective, chunk, 1, p, 1'b0, round % 3);
      void'(send(p, collective, chunk, collective >= 252 ? 2 : 63, random_data(model.coll_format[collective]),
                 round % 7));
    end
  end
  wait_quiet();
  check_state(32'hff00);
endtask

// R8, one collective alone runs at one slice's rate
task automatic review_one_collective();
  int chunk;
  real rate;

  set_bitmap(100, 64'hf);
  set_collective(100, 1'b1, 0, 1'b0, 20, 4);
  set_tenant(20, 64, 1023);
  fork
    begin
      for (int k = 0; k < 60; k++) begin
        while (link_queue[0].size() > 12)
          @(posedge clk);
        open_chunk(0, 20, 100, chunk);
        send_chunk(100, chunk, 4, 0);
      end
    end
    begin
      measure(60, 400, rate);
    end
  join
  wait_quiet();
  $display("FIGURE one_collective_beats_per_cycle %.3f", rate);
  if (rate < 0.9 * LANES / 4.0)
    fail($sformatf("one collective ran at %.3f beats per cycle", rate));
endtask

// R13, grants every cycle on four lanes with completions, through exhaustion of the never-used slots
task automatic review_grant_burst();
  int granted [4];
  int start;
  int lanes_done;
  int status;
  logic [15:0] handle;

  for (int t = 1; t <= 16; t++)
    set_tenant(t, 256, 1023);
  for (int p = 0; p < 4; p++) begin
    for (int k = 0; k < 4; k++) begin
      set_bitmap(110 + 4 * p + k, 64'h1);
      set_collective(110 + 4 * p + k, 1'b1, p, 1'b0, 1 + 4 * p + k, 1);
    end
  end

  // a refusal for deficit refills every tenant first
  wait_answer(request(0, 1, 110), status, handle);
  if (status == STATUS_GRANTED)
    send_chunk(110, handle, 1, 0);
  wait_quiet();

  granted = '{0, 0, 0, 0};
  start = now;
  lanes_done = 0;
  for (int lane = 0; lane < 4; lane++) begin
    automatic int i = lane;
    fork
      begin
        int lane_ids [$];
        int lane_status;
        logic [15:0] lane_handle;
        for (int k = 0; k < 900; k++)
          lane_ids.push_back(request(i, 1 + 4 * i + k % 4, 110 + 4 * i + k % 4));
        foreach (lane_ids[k]) begin
          wait_answer(lane_ids[k], lane_status, lane_handle);
          if (lane_status == STATUS_GRANTED) begin
            granted[i]++;
            send_chunk(110 + 4 * i + k % 4, int'(lane_handle), 1, i);
          end
        end
        lanes_done++;
      end
    join_none
  end
  while (lanes_done != 4)
    @(posedge clk);
  $display("FIGURE burst_grants_per_cycle %.3f", real'(granted[0] + granted[1] + granted[2] + granted[3]) /
           real'(now - start));
  $display("R13: grants per pool %0d %0d %0d %0d, unexplained refusals %0d", granted[0], granted[1], granted[2],
           granted[3], model.unexplained_busy);
  if (granted[0] < 300)
    fail("pool 0 took fewer than 300 grants in the burst");
  wait_quiet();
  check_free();
endtask

// every collective answers disabled after a core reset, and so do some written with the enable clear
task automatic review_disabled_sweep();
  int ids [$];
  int written [4] = '{0, 98, 201, 255};
  int status;
  logic [15:0] handle;

  for (int c = 0; c < 256; c++)
    ids.push_back(request(c % 4, (7 * c) % 32, c));
  foreach (ids[c]) begin
    wait_answer(ids[c], status, handle);
    if (status != STATUS_DISABLED)
      fail($sformatf("collective %0d answered %0d after a core reset, expected disabled", c, status));
  end

  ids.delete();
  foreach (written[k]) begin
    set_collective(written[k], 1'b0, k, k[0], 6 + k, 2 + k);
    ids.push_back(request(k, 6 + k, written[k]));
  end
  foreach (ids[k]) begin
    wait_answer(ids[k], status, handle);
    if (status != STATUS_DISABLED)
      fail($sformatf("collective %0d written disabled answered %0d", written[k], status));
  end
endtask

// R13 in depth, every slot of every pool held, filled, completed in an order of its own and granted again from the
// free lists
int deep_slot [4][256];
int deep_holders = 0;

task automatic deep_hold(int pool);
  int handles [$];
  hold_slots(pool, 24 + pool, 184 + pool, 256, handles);
  foreach (handles[k]) begin
    if (deep_slot[pool][(handles[k] >> 6) & 255] >= 0)
      fail($sformatf("pool %0d granted slot %0d twice while it was held", pool, (handles[k] >> 6) & 255));
    deep_slot[pool][(handles[k] >> 6) & 255] = handles[k];
  end
  deep_holders++;
endtask

task automatic deep_hold_all();
  for (int p = 0; p < 4; p++)
    for (int s = 0; s < 256; s++)
      deep_slot[p][s] = -1;
  deep_holders = 0;
  for (int lane = 0; lane < 4; lane++) begin
    automatic int p = lane;
    fork
      deep_hold(p);
    join_none
  end
  while (deep_holders != 4)
    @(posedge clk);
  wait_quiet();
  check_state(32'h0f00_0000);
endtask

task automatic review_deep_pools();
  int status;
  logic [15:0] handle;
  int order_mask [4] = '{0, 255, 15, 240};

  for (int p = 0; p < 4; p++) begin
    set_bitmap(184 + p, 64'h3);
    set_collective(184 + p, 1'b1, p, 1'b0, 24 + p, 2);
    set_tenant(24 + p, 256, 1023);
  end

  // a refusal for deficit refills every tenant first
  wait_answer(request(0, 24, 184), status, handle);
  if (status != STATUS_DEFICIT)
    fail($sformatf("first request after a core reset answered %0d, expected deficit", status));
  deep_hold_all();

  // Completions in ascending, descending and mixed slot orders leave each dirty slot the lowest one while the
  // slots around it still hold a first contribution, so a scrub of a wrong slot shows in a sum.
  for (int p = 0; p < 4; p++)
    for (int s = 0; s < 256; s++)
      void'(send(p, 184 + p, deep_slot[p][s], 0, random_data(1'b0)));
  for (int p = 0; p < 4; p++)
    for (int key = 0; key < 256; key++)
      void'(send(p, 184 + p, deep_slot[p][key ^ order_mask[p]], 1, random_data(1'b0)));
  wait_quiet();
  check_state(32'h0f00_0000);

  // all 256 slots of each pool now come back through its prefetch, push buffer and list words
  deep_hold_all();
endtask

// R28, two tenants of quanta 4 and 12 and equal quotas saturate slice 0 with FP32 chunks of eight
// contributions, sent in grant order on link 0
bit share_requesting [2];
int share_grants [2];
bit share_counting = 0;
int share_lanes_done = 0;
int share_owner [int];

task automatic share_lane(int k, int tenant, int collective);
  int ids [$];
  int status;
  logic [15:0] handle;
  while (share_requesting[k] || ids.size() != 0) begin
    @(posedge clk);
    while (ids.size() != 0 && answer_status.exists(ids[0])) begin
      status = answer_status[ids[0]];
      handle = answer_handle.exists(ids[0]) ? answer_handle[ids[0]] : 16'd0;
      answer_status.delete(ids[0]);
      if (answer_handle.exists(ids[0]))
        answer_handle.delete(ids[0]);
      void'(ids.pop_front());
      if (status == STATUS_GRANTED) begin
        int first;
        if (share_counting)
          share_grants[k]++;
        first = owner_count;
        send_chunk(collective, int'(handle), 8, 0);
        for (int owner = first; owner < owner_count; owner++)
          share_owner[owner] = k;
      end
    end
    if (share_requesting[k] && lane_queue[k].size() < 2)
      ids.push_back(request(k, tenant, collective));
  end
  share_lanes_done++;
endtask

task automatic review_saturated_shares();
  real share;
  real rate;
  real alone_rate;
  int start;
  int taken [2];
  int tenants [2] = '{17, 18};
  int quanta [2] = '{4, 12};

  for (int k = 0; k < 2; k++) begin
    set_bitmap(130 + k, 64'hff);
    set_collective(130 + k, 1'b1, 0, 1'b0, tenants[k], 8);
    set_tenant(tenants[k], 8, quanta[k]);
    share_requesting[k] = 1;
    share_grants[k] = 0;
  end
  share_lanes_done = 0;
  share_owner.delete();
  for (int lane = 0; lane < 2; lane++) begin
    automatic int k = lane;
    fork
      share_lane(k, tenants[k], 130 + k);
    join_none
  end

  // Every contribution costs 4 adder cycles and enters the engine at the slice's rate, so the
  // contributions taken in a window give the adder shares. The rounds give the quanta exactly,
  // but a tenant's deficit swings by up to its quota of chunks, 256 adder cycles, between the
  // ends of a window. The window of 40,000 cycles charges the small tenant about 5,000, so the
  // swing moves the ratio by at most about 5%, inside the 10% allowed. The grants lead the
  // charges by the queue in front of the slice, so they are printed but not judged.
  cycles(2000);
  share_counting = 1;
  start = now;
  measure(0, 40000, rate);
  share_counting = 0;
  taken = '{0, 0};
  foreach (share_owner[owner])
    if (accept_cycle.exists(owner) && accept_cycle[owner] > start && accept_cycle[owner] <= now)
      taken[share_owner[owner]]++;
  share = real'(taken[1]) / real'(taken[0] > 0 ? taken[0] : 1);
  $display("FIGURE saturated_share_ratio %.3f", share);
  $display("R28 shares: tenant %0d (quantum %0d) %0d contributions and %0d grants, tenant %0d (quantum %0d) %0d contributions and %0d grants, slice 0 at %.3f beats per cycle",
           tenants[0], quanta[0], taken[0], share_grants[0], tenants[1], quanta[1], taken[1], share_grants[1], rate);
  if (share < 2.7 || share > 3.3)
    fail($sformatf("adder cycles shared in a ratio of %.3f to 1 for quanta of 3 to 1", share));
  if (rate < 0.9 * LANES / 4.0)
    fail($sformatf("slice 0 ran at %.3f beats per cycle while both tenants had work", rate));

  // the small tenant alone keeps the slice busy
  share_requesting[1] = 0;
  measure(1500, 4000, alone_rate);
  $display("R28: tenant %0d alone, slice 0 at %.3f beats per cycle", tenants[0], alone_rate);
  if (alone_rate < 0.9 * LANES / 4.0)
    fail($sformatf("slice 0 ran at %.3f beats per cycle with one tenant requesting", alone_rate));
  share_requesting[0] = 0;
  while (share_lanes_done != 2)
    @(posedge clk);
  wait_quiet();
  check_state(32'h6_0000);
endtask

task automatic test_review();
  if (!$test$plusargs("abort_only")) begin
    $display("case R1 R6: epoch wrap");
    fork review_epoch_wrap(); join
    fresh_start();
    $display("case R2: stale handles");
    fork review_stale_handles(); join
    fresh_start();
    $display("case R3: reconfiguration");
    fork review_reconfigure(); join
    fresh_start();
    $display("case R4: starvation");
    fork review_starvation(); join
    fresh_start();
    $display("case R28: shares on a saturated slice");
    fork review_saturated_shares(); join
    fresh_start();
    $display("case: disabled collectives after a core reset");
    fork review_disabled_sweep(); join
    $display("case R5: tenant mismatch");
    fork review_tenant_mismatch(); join
    fresh_start();
    $display("case R6 R7: scrubber after reset");
    fork review_scrub_after_reset(); join
    fresh_start();
    $display("case R8: one collective");
    fork review_one_collective(); join
    fresh_start();
    $display("case R13: grant burst");
    fork review_grant_burst(); join
    fresh_start();
    $display("case R13: every slot of every pool twice");
    fork review_deep_pools(); join
    fresh_start();
  end
  test_abort();
endtask
