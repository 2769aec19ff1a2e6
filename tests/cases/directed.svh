// register access

task automatic directed_registers();
  logic [31:0] data;
  bit slverr;
  bit completed;

  for (int p = 0; p < 4; p++)
    apb_expect(ADDRESS_FREE + 12'(4 * p), 32'd256, 32'h1ff, "free slots after reset");
  check_counters(1'b0);
  for (int t = 0; t < 32; t += 7)
    check_tenant(t);

  set_collective(7, 1'b1, 2, 1'b1, 21, 33);
  set_collective(255, 1'b0, 3, 1'b0, 31, 64);
  apb_expect(ADDRESS_COLL + 12'(4 * 7), model.collective_word(7), 32'hffff, "collective 7");
  apb_expect(ADDRESS_COLL + 12'(4 * 255), model.collective_word(255), 32'hffff, "collective 255");
  set_bitmap(7, 64'h8000_0001_dead_beef);
  apb_expect(12'(8 * 7), 32'hdead_beef, 32'hffff_ffff, "bitmap 7 low");
  apb_expect(12'(8 * 7 + 4), 32'h8000_0001, 32'hffff_ffff, "bitmap 7 high");
  set_tenant(31, 256, 1023);
  apb_expect(ADDRESS_QUOTA + 12'(16 * 31), 32'd256, 32'h1ff, "quota 31");
  apb_expect(ADDRESS_QUANTUM + 12'(16 * 31), 32'd1023, 32'h3ff, "quantum 31");

  // unmapped addresses end with an error
  apb_access(1'b0, 12'he18, 32'd0, data, slverr, completed);
  if (!completed || !slverr)
    fail("read of unmapped address e18 did not end with pslverr");
  apb_access(1'b1, 12'hf0c, 32'h1234, data, slverr, completed);
  if (!completed || !slverr)
    fail("write of unmapped address f0c did not end with pslverr");

  // the write-only command registers read 0
  apb_expect(ADDRESS_ABORT, 32'd0, 32'hffff_ffff, "read of ABORT");
  apb_expect(ADDRESS_RELEASE, 32'd0, 32'hffff_ffff, "read of RELEASE");
  apb_access(1'b0, 12'he50, 32'd0, data, slverr, completed);
  if (!completed || !slverr)
    fail("read of unmapped address e50 did not end with pslverr");

  set_collective(7, 1'b0, 0, 1'b0, 0, 0);
  set_tenant(31, 0, 0);
endtask

// statuses, the first refill and the grant latency

task automatic directed_grants();
  int status;
  logic [15:0] handle;

  set_bitmap(1, 64'h0000_0000_0000_0224);
  set_collective(1, 1'b1, 0, 1'b0, 1, 3);

  wait_answer(request(0, 1, 1), status, handle);
  if (status != STATUS_BUSY)
    fail($sformatf("tenant with quota 0 answered %0d, expected busy", status));
  wait_answer(request(1, 1, 2), status, handle);
  if (status != STATUS_DISABLED)
    fail($sformatf("request for a disabled collective answered %0d", status));

  set_tenant(1, 4, 0);
  repeat (2) begin
    wait_answer(request(2, 1, 1), status, handle);
    if (status != STATUS_DEFICIT)
      fail($sformatf("tenant with no quantum answered %0d, expected deficit", status));
  end

  set_tenant(1, 4, 40);
  wait_answer(request(3, 1, 1), status, handle);
  if (status != STATUS_DEFICIT)
    fail($sformatf("first request after reset answered %0d, expected deficit", status));
  wait_answer(request(3, 1, 1), status, handle);
  if (status != STATUS_GRANTED)
    fail($sformatf("request after a refill answered %0d, expected granted", status));
  if (grant_latency != 3)
    fail($sformatf("grant latency %0d cycles, expected 3", grant_latency));
  wait_quiet();
  check_state(32'h2);
endtask

// quota and quantum read back with mixed bits, and every tenant's deficit after refills

task automatic directed_deficits(string what);
  logic [31:0] data;
  int deficit;
  for (int t = 0; t < 32; t++) begin
    apb_read(ADDRESS_DEFICIT + 12'(16 * t), data);
    deficit = int'({{20{data[11]}}, data[11:0]});
    if (deficit < model.low_bound(t) || deficit > model.high_bound(t))
      fail($sformatf("%s: deficit of tenant %0d reads %0d, expected %0d to %0d", what, t, deficit, model.low_bound(t),
                     model.high_bound(t)));
    model.set_deficit(t, deficit);
  end
endtask

task automatic directed_quanta();
  int status;
  logic [15:0] handle;
  int tenants [4] = '{0, 2, 3, 4};
  int quota [4] = '{247, 168, 85, 256};
  int quantum [4] = '{1015, 8, 341, 682};

  set_bitmap(29, 64'h1);
  set_collective(29, 1'b1, 1, 1'b0, 29, 1);
  set_tenant(29, 1, 0);
  foreach (tenants[k]) begin
    set_tenant(tenants[k], quota[k], quantum[k]);
    apb_expect(ADDRESS_QUOTA + 12'(16 * tenants[k]), 32'(quota[k]), 32'h1ff, $sformatf("quota %0d", tenants[k]));
    apb_expect(ADDRESS_QUANTUM + 12'(16 * tenants[k]), 32'(quantum[k]), 32'h3ff, $sformatf("quantum %0d", tenants[k]));
  end

  // a tenant with no quantum is refused for deficit, which refills every tenant
  repeat (2) begin
    wait_answer(request(1, 29, 29), status, handle);
    if (status != STATUS_DEFICIT)
      fail($sformatf("tenant with quota 1 and no quantum answered %0d, expected deficit", status));
  end
  wait_quiet();
  directed_deficits("after two refills");

  foreach (tenants[k])
    set_tenant(tenants[k], 0, 0);
  set_collective(29, 1'b0, 1, 1'b0, 29, 1);
endtask

// sums of both formats, special values, one to sixty-four participants

task automatic directed_sums();
  int chunk;
  logic [511:0] data;

  set_tenant(2, 8, 400);
  set_tenant(3, 8, 400);
  set_tenant(4, 8, 400);
  set_tenant(5, 8, 1000);
  set_bitmap(3, 64'h3);
  set_collective(3, 1'b1, 1, 1'b1, 2, 2);
  set_bitmap(4, 64'h1);
  set_collective(4, 1'b1, 2, 1'b0, 3, 1);
  set_bitmap(5, 64'hf0);
  set_collective(5, 1'b1, 3, 1'b0, 4, 4);
  set_bitmap(6, '1);
  set_collective(6, 1'b1, 0, 1'b1, 5, 64);

  // special values on one link
  open_chunk(0, 1, 1, chunk);
  data = random_data(1'b0);
  data[0 +: 32] = 32'h7f80_0001;
  data[32 +: 32] = 32'h7f80_0000;
  data[64 +: 32] = 32'h0000_0001;
  data[96 +: 32] = 32'h8000_0000;
  data[128 +: 32] = 32'h3f80_0000;
  data[160 +: 32] = 32'h7f7f_ffff;
  void'(send(0, 1, chunk, 2, data));
  data = random_data(1'b0);
  data[32 +: 32] = 32'hff80_0000;
  data[64 +: 32] = 32'h8000_0001;
  data[96 +: 32] = 32'h8000_0000;
  data[128 +: 32] = 32'h3380_0000;
  data[160 +: 32] = 32'h7f7f_ffff;
  void'(send(0, 1, chunk, 5, data));
  data = random_data(1'b0);
  data[96 +: 32] = 32'h8000_0000;
  data[128 +: 32] = 32'h3380_0000;
  data[160 +: 32] = 32'hff7f_ffff;
  void'(send(0, 1, chunk, 9, data));

  // bf16 ties after the fp32 sum
  open_chunk(1, 2, 3, chunk);
  data = random_data(1'b1);
  data[0 +: 16] = 16'h3f81;
  data[16 +: 16] = 16'h7f7f;
  data[32 +: 16] = 16'h0080;
  void'(send(1, 3, chunk, 0, data));
  data = random_data(1'b1);
  data[0 +: 16] = 16'h3b80;
  data[16 +: 16] = 16'h7b00;
  data[32 +: 16] = 16'h8081;
  void'(send(1, 3, chunk, 1, data));

  open_chunk(2, 3, 4, chunk);
  send_chunk(4, chunk, 1, 2);
  open_chunk(3, 4, 5, chunk);
  send_chunk(5, chunk, 4);
  open_chunk(0, 5, 6, chunk);
  send_chunk(6, chunk, 64);

  wait_quiet();
  check_state(32'h3e);
endtask

// every drop reason and its counter

task automatic directed_drops();
  int finished;
  int chunk;
  int other_epoch;

  open_chunk(0, 1, 1, finished);
  open_chunk(1, 1, 1, chunk);
  send_chunk(1, finished, 3, 0);
  wait_quiet();

  set_bitmap(8, 64'h0000_0000_0000_0224);
  set_collective(8, 1'b1, 0, 1'b0, 6, 3);
  void'(send(2, 1, chunk, 0, random_data(1'b0)));
  void'(send(2, 1, finished, 5, random_data(1'b0)));
  other_epoch = (chunk & 32'h3f) == 63 ? 1 : (chunk & 32'h3f) + 1;
  void'(send(2, 1, (chunk & 32'hffc0) | other_epoch, 9, random_data(1'b0)));
  void'(send(2, 8, chunk, 5, random_data(1'b0)));
  send_chunk(1, chunk, 3, 2);
  wait_quiet();
  if (model.count_nonmember != 1 || model.count_closed != 1 || model.count_epoch != 1 || model.count_tenant != 1)
    fail($sformatf("the drop case reached drop reasons %0d %0d %0d %0d, not one each", model.count_nonmember,
                   model.count_closed, model.count_epoch, model.count_tenant));
  check_counters();
  check_counters(1'b0);
endtask

// aborts of an open and of a closed slot, releases of a held and of a free slot

task automatic directed_aborts();
  int chunk;

  open_chunk(2, 1, 1, chunk);
  send_chunk(1, chunk, 1, 1);
  wait_quiet();
  check_state(32'h2);
  abort_chunk(chunk);
  cycles(40);
  check_state(32'h2);
  abort_chunk(chunk);
  void'(send(1, 1, chunk, 5, random_data(1'b0)));
  wait_quiet();
  check_state(32'h2);
  release_chunk(chunk);
  cycles(40);
  check_state(32'h2);
  release_chunk(chunk);
  cycles(40);
  check_state(32'h2);
endtask

// four requests meeting on one tenant, one pool, or neither

task automatic directed_conflicts();
  int status;
  logic [15:0] handle;
  int ids [8];
  int granted;

  for (int p = 0; p < 4; p++) begin
    set_bitmap(40 + p, 64'h1);
    set_collective(40 + p, 1'b1, p, 1'b0, 7, 1);
    set_bitmap(50 + p, 64'h1);
    set_collective(50 + p, 1'b1, 1, 1'b0, 8 + p, 1);
    set_bitmap(70 + p, 64'h1);
    set_collective(70 + p, 1'b1, p, 1'b0, 16 + p, 1);
  end
  set_tenant(7, 16, 200);
  for (int t = 8; t < 12; t++)
    set_tenant(t, 16, 200);
  for (int t = 16; t < 20; t++)
    set_tenant(t, 16, 200);

  // a refusal for deficit refills every tenant
  wait_answer(request(0, 7, 40), status, handle);
  if (status == STATUS_GRANTED)
    send_chunk(40, handle, 1, 0);
  cycles(4);

  // one tenant on four lanes
  for (int i = 0; i < 4; i++)
    ids[i] = request(i, 7, 40 + i);
  granted = 0;
  for (int i = 0; i < 4; i++) begin
    wait_answer(ids[i], status, handle);
    if (status == STATUS_GRANTED) begin
      granted++;
      send_chunk(40 + i, handle, 1, i);
    end else if (status != STATUS_BUSY) begin
      fail($sformatf("one tenant on four lanes: lane %0d answered %0d", i, status));
    end
  end
  if (granted != 1)
    fail($sformatf("one tenant on four lanes: %0d grants", granted));
  cycles(4);

  // one pool on four lanes
  for (int i = 0; i < 4; i++)
    ids[i] = request(i, 8 + i, 50 + i);
  granted = 0;
  for (int i = 0; i < 4; i++) begin
    wait_answer(ids[i], status, handle);
    if (status == STATUS_GRANTED) begin
      granted++;
      send_chunk(50 + i, handle, 1, i);
    end else if (status != STATUS_BUSY) begin
      fail($sformatf("one pool on four lanes: lane %0d answered %0d", i, status));
    end
  end
  if (granted != 1)
    fail($sformatf("one pool on four lanes: %0d grants", granted));
  cycles(4);

  // four tenants and four pools, twice in consecutive cycles
  for (int i = 0; i < 4; i++)
    ids[i] = request(i, 16 + i, 70 + i);
  for (int i = 0; i < 4; i++)
    ids[4 + i] = request(i, 16 + i, 70 + i);
  granted = 0;
  for (int k = 0; k < 8; k++) begin
    wait_answer(ids[k], status, handle);
    if (status == STATUS_GRANTED) begin
      granted++;
      send_chunk(70 + k % 4, handle, 1, k % 4);
    end
    if (k < 4 && status != STATUS_GRANTED)
      fail($sformatf("four free lanes: lane %0d answered %0d", k, status));
    if (k >= 4 && status != STATUS_BUSY)
      fail($sformatf("repeat in the next cycle: lane %0d answered %0d, expected busy", k - 4, status));
  end
  wait_quiet();
  check_state(32'h000f_0f80);
endtask

// quota

task automatic directed_quota();
  int first;
  int second;
  int status;
  logic [15:0] handle;

  set_bitmap(60, 64'h1);
  set_collective(60, 1'b1, 2, 1'b0, 12, 1);
  set_tenant(12, 2, 500);
  open_chunk(0, 12, 60, first);
  open_chunk(1, 12, 60, second);
  cycles(6);
  wait_answer(request(2, 12, 60), status, handle);
  if (status != STATUS_BUSY)
    fail($sformatf("tenant at quota answered %0d, expected busy", status));
  check_tenant(12);
  send_chunk(60, first, 1, 2);
  wait_quiet();
  open_chunk(3, 12, 60, first);
  send_chunk(60, first, 1, 3);
  send_chunk(60, second, 1, 0);
  wait_quiet();
  check_state(32'h1000);
endtask

// deficit charges, refill, saturation at the floor and at the quantum

task automatic directed_deficit();
  int chunk;
  int bf16_chunk;
  int status;
  logic [15:0] handle;

  set_bitmap(61, 64'h3);
  set_collective(61, 1'b1, 3, 1'b0, 13, 2);
  set_bitmap(62, 64'h3);
  set_collective(62, 1'b1, 3, 1'b1, 13, 2);
  set_tenant(13, 10, 20);
  set_tenant(14, 10, 30);

  open_chunk(0, 13, 61, chunk);
  cycles(4);
  open_chunk(1, 13, 62, bf16_chunk);
  wait_quiet();
  check_tenant(13);
  send_chunk(61, chunk, 2, 0);
  send_chunk(62, bf16_chunk, 2, 1);
  wait_quiet();
  check_tenant(13);

  // dropped contributions are charged too, down to the floor
  for (int k = 0; k < 270; k++)
    void'(send(k % 4, 62, (3 << 14) | (200 << 6) | 5, 1, random_data(1'b1)));
  wait_quiet();
  check_tenant(13);
  check_counters();

  set_bitmap(64, 64'h1);
  set_collective(64, 1'b1, 0, 1'b0, 14, 1);
  repeat (4) begin
    wait_answer(request(2, 13, 61), status, handle);
    if (status != STATUS_DEFICIT)
      fail($sformatf("tenant at the deficit floor answered %0d", status));
    cycles(3);
  end
  wait_quiet();
  check_tenant(13);
  check_tenant(14);
endtask

// result backpressure and the stop rule

task automatic directed_backpressure();
  int chunk;

  for (int p = 0; p < 4; p++) begin
    set_bitmap(80 + p, 64'h3);
    set_collective(80 + p, 1'b1, p, p[0], 24 + p, 2);
    set_tenant(24 + p, 64, 1000);
  end
  ready_low_percent = 20;
  for (int round = 0; round < 12; round++) begin
    for (int p = 0; p < 4; p++) begin
      open_chunk(p, 24 + p, 80 + p, chunk);
      send_chunk(80 + p, chunk, 2, (p + round) % 4);
    end
  end
  ready_low_left[0] = 120;
  ready_low_left[2] = 80;
  wait_quiet();
  ready_low_percent = 0;
  check_state(32'h0f00_0000);
endtask

// result stalls of one and two cycles
// A result port that moves on while result_ready is low loses a beat in each pattern.
task automatic directed_stalls();
  int chunks [$];
  bit patterns [4][$];

  patterns[0] = '{1'b0, 1'b1};
  patterns[1] = '{1'b0, 1'b0, 1'b1};
  patterns[2] = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b1};
  patterns[3] = '{1'b0, 1'b1, 1'b1};
  for (int p = 0; p < 4; p++) begin
    set_bitmap(90 + p, 64'h1);
    set_collective(90 + p, 1'b1, p, 1'b0, 20 + p, 1);
    set_tenant(20 + p, 64, 1000);
  end
  foreach (patterns[k]) begin
    int stalls;
    stalls = result_stalls;
    for (int round = 0; round < 8; round++)
      for (int p = 0; p < 4; p++) begin
        int chunk;
        open_chunk(p, 20 + p, 90 + p, chunk);
        chunks.push_back(chunk);
      end
    ready_pattern = patterns[k];
    foreach (chunks[c])
      send_chunk(90 + c % 4, chunks[c], 1, c % 4);
    chunks.delete();
    wait_quiet();
    if (result_stalls == stalls)
      fail($sformatf("stall pattern %0d held no result beat", k));
  end
  ready_pattern.delete();
  check_state(32'h00f0_0000);
endtask

// Slots 32 to 63 of pools 0 and 1 are open after a core reset, which grants every pool's slots from 0
// upwards. In pool 0 the slots with an even number of ones hold partial sums and the others are
// aborted, in pool 1 the other way round, so every slot one bit away from an aborted slot holds a sum.
// Each sum also meets a contribution with a stale epoch and one of another tenant, which the slice
// drops after reading the slot's banks. A bank word written by a drop, or scrubbed after an abort of
// another slot, shows in the completed sum.

task automatic directed_live_neighbours();
  int held [$];
  int live [$];
  int aborted [$];
  int chunk;
  int stale;

  for (int p = 0; p < 2; p++) begin
    set_bitmap(150 + p, 64'h3);
    set_collective(150 + p, 1'b1, p, 1'b0, 1 + p, 2);
    set_bitmap(154 + p, 64'h3);
    set_collective(154 + p, 1'b1, p, 1'b0, 5 + p, 2);
    set_tenant(1 + p, 256, 1023);
  end
  for (int p = 0; p < 2; p++) begin
    held.delete();
    hold_slots(p, 1 + p, 150 + p, 64, held);
    foreach (held[k])
      if (((held[k] >> 6) & 255) != k)
        fail($sformatf("grant %0d of pool %0d after a core reset gave slot %0d", k, p, (held[k] >> 6) & 255));
    for (int slot = 32; slot < 64; slot++)
      if ($countones(slot) % 2 == p)
        live.push_back(held[slot]);
      else
        aborted.push_back(held[slot]);
  end
  wait_quiet();

  foreach (live[k])
    void'(send(live[k] >> 14, 150 + (live[k] >> 14), live[k], 0, random_data(1'b0)));
  foreach (live[k]) begin
    chunk = live[k];
    stale = (chunk & 32'hffc0) | ((chunk & 63) == 63 ? 1 : (chunk & 63) + 1);
    void'(send(chunk >> 14, 150 + (chunk >> 14), stale, 1, random_data(1'b0)));
    void'(send(chunk >> 14, 154 + (chunk >> 14), chunk, 1, random_data(1'b0)));
  end
  wait_links_idle();
  foreach (aborted[k])
    abort_chunk(aborted[k]);
  cycles(60);

  foreach (live[k])
    void'(send(live[k] >> 14, 150 + (live[k] >> 14), live[k], 1, random_data(1'b0)));
  wait_quiet();
  if (model.count_epoch != 32 || model.count_tenant != 32)
    fail($sformatf("%0d epoch and %0d tenant drops of the held sums, expected 32 each", model.count_epoch,
                   model.count_tenant));
  check_state(32'h66);
endtask

task automatic test_directed();
  int failures;

  failures = fp_cross_check(20000);
  if (failures != 0) begin
    model.errors += failures;
    $display("fp32 cross-check: %0d mismatches", failures);
  end

  fork directed_registers(); join
  fork directed_grants(); join
  fork directed_quanta(); join
  fork directed_sums(); join
  fork directed_drops(); join
  fork directed_aborts(); join
  fork directed_conflicts(); join
  fork directed_quota(); join
  fork directed_deficit(); join
  fork directed_backpressure(); join
  fork directed_stalls(); join
  fresh_start();
  fork directed_live_neighbours(); join
endtask
