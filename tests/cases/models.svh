// contributions to one slot back to back on one link, so each bank read meets the previous write-back
task automatic models_back_to_back();
  int chunk;
  int other;

  for (int p = 0; p < 4; p++) begin
    set_bitmap(130 + p, 64'hf);
    set_collective(130 + p, 1'b1, p, p[1], 1 + p, 4);
    set_tenant(1 + p, 32, 1023);
  end
  for (int round = 0; round < 6; round++) begin
    for (int p = 0; p < 4; p++) begin
      open_chunk(p, 1 + p, 130 + p, chunk);
      send_chunk(130 + p, chunk, 4, (p + round) % 4);
    end
  end
  wait_quiet();

  // two chunks of one slice interleaved on two links
  for (int round = 0; round < 4; round++) begin
    open_chunk(0, 1, 130, chunk);
    cycles(2);
    open_chunk(0, 1, 130, other);
    for (int k = 0; k < 4; k++) begin
      void'(send(0, 130, chunk, k, random_data(1'b0)));
      void'(send(1, 130, other, k, random_data(1'b0)));
    end
  end
  wait_quiet();
  check_state(32'h1e);
endtask

// a single free slot, used again at once with every gap between contributions, over the epoch wrap
task automatic models_scrub_and_wrap();
  int held [$];
  int chunk;
  int collective;
  int first_epoch;
  bit wrapped;

  set_bitmap(140, 64'h3);
  set_collective(140, 1'b1, 2, 1'b0, 6, 2);
  set_bitmap(141, 64'h3);
  set_collective(141, 1'b1, 2, 1'b1, 6, 2);
  set_bitmap(142, 64'h1);
  set_collective(142, 1'b1, 2, 1'b0, 7, 1);
  set_tenant(6, 4, 1023);
  set_tenant(7, 256, 1023);
  hold_slots(1, 7, 142, 255, held);
  wait_quiet();

  first_epoch = -1;
  wrapped = 0;
  for (int reuse = 0; reuse < 66; reuse++) begin
    collective = reuse % 3 == 2 ? 141 : 140;
    open_chunk(reuse % 4, 6, collective, chunk);
    if (first_epoch < 0)
      first_epoch = chunk & 63;
    else if ((chunk & 63) == first_epoch)
      wrapped = 1;
    send_chunk(collective, chunk, 1, reuse % 4);
    void'(send(reuse % 4, collective, chunk, 1, random_data(model.coll_format[collective]), reuse % 9));
    wait_quiet(reuse % 6);
  end
  if (!wrapped)
    fail("the reused slot never came back to its first epoch");
  check_state(32'hc0);
endtask

// drop counters of the codes in mask (bit k for the counter at 0xE00 + 4k) against the model, cleared when they counted
task automatic expect_drops(int mask, string what);
  int expected [COUNTERS];
  logic [31:0] data;
  expected = '{model.count_nonmember, model.count_closed, model.count_epoch, model.count_tenant,
               model.count_abort_closed, model.count_release_not_held};
  for (int k = 0; k < COUNTERS; k++) begin
    if (!mask[k])
      continue;
    apb_read(ADDRESS_NONMEMBER + 12'(4 * k), data);
    if (data[15:0] != 16'(expected[k]))
      fail($sformatf("%s: drop counter at %h reads %0d, expected %0d", what, ADDRESS_NONMEMBER + 12'(4 * k),
                     data[15:0], expected[k]));
    if (data[15:0] != 16'd0)
      apb_write(ADDRESS_NONMEMBER + 12'(4 * k), 32'd0);
  end
  if (mask[0])
    model.count_nonmember = 0;
  if (mask[1])
    model.count_closed = 0;
  if (mask[2])
    model.count_epoch = 0;
  if (mask[3])
    model.count_tenant = 0;
  if (mask[4])
    model.count_abort_closed = 0;
  if (mask[5])
    model.count_release_not_held = 0;
endtask

task automatic expect_slots(int pool, int tenant, string what);
  apb_expect(ADDRESS_FREE + 12'(4 * pool), 32'(model.free_exact(pool)), 32'h1ff,
             $sformatf("%s: free slots of pool %0d", what, pool));
  apb_expect(ADDRESS_OPEN + 12'(16 * tenant), 32'(model.open_exact(tenant)), 32'h1ff,
             $sformatf("%s: open slots of tenant %0d", what, tenant));
endtask

// a stale contribution that the engine cannot tell from a live one, on a handle the model holds open
task automatic send_alias(int link, int collective, int handle, int participant, logic [511:0] data, string what,
                          output bit accepted);
  cre_chunk chunk;
  int arrivals;
  logic [127:0] sum [4];
  logic [31:0] counts [3];

  chunk = model.holder[handle >> 14][(handle >> 6) & 255];
  arrivals = chunk.arrivals;
  sum = chunk.sum;
  void'(send(link, collective, handle, participant, data));
  wait_links_idle();
  cycles(40);
  for (int k = 0; k < 3; k++)
    apb_read(ADDRESS_CLOSED + 12'(4 * k), counts[k]);
  accepted = counts[0][15:0] == 16'd0 && counts[1][15:0] == 16'd0 && counts[2][15:0] == 16'd0;
  if (accepted) begin
    $display("note: %s: accepted into the open chunk of handle %h as one of its contributions (stated limit)", what,
             handle);
    return;
  end

  // a drop of the alias is no error either; the model takes the contribution back
  $display("note: %s: dropped and counted, closed %0d, epoch %0d, tenant %0d", what, counts[0][15:0],
           counts[1][15:0], counts[2][15:0]);
  chunk.arrivals = arrivals;
  chunk.sum = sum;
  for (int k = 0; k < 3; k++)
    if (counts[k][15:0] != 16'd0)
      apb_write(ADDRESS_CLOSED + 12'(4 * k), 32'd0);
endtask

// counterexample 1, a straggler held across 62 further grants of its pool meets its reissued handle
task automatic models_straggler(ref int held [$]);
  int straggler;
  int chunk;
  logic [511:0] late;
  bit accepted;

  set_bitmap(180, 64'h1);
  set_collective(180, 1'b1, 0, 1'b0, 13, 1);
  set_bitmap(181, 64'h7);
  set_collective(181, 1'b1, 0, 1'b0, 14, 2);
  set_bitmap(182, 64'h1);
  set_collective(182, 1'b1, 0, 1'b1, 15, 1);
  set_tenant(13, 256, 1023);
  set_tenant(14, 2, 1023);
  set_tenant(15, 2, 1023);
  hold_slots(1, 13, 180, 255, held);
  wait_quiet();

  // two of three members complete the chunk, the third is late
  open_chunk(0, 14, 181, straggler);
  send_chunk(181, straggler, 2, 0);
  wait_quiet();
  late = random_data(1'b0);
  void'(send(2, 181, straggler, 2, late));
  wait_quiet();
  if (model.count_closed != 1)
    fail("the straggler before the reissue was not expected to be dropped as closed");
  check_counters();

  for (int k = 0; k < 62; k++) begin
    open_chunk(k % 4, 15, 182, chunk);
    if (((chunk >> 6) & 255) != ((straggler >> 6) & 255))
      fail($sformatf("pool 0 with one free slot granted handle %h, the straggler's slot is %0d", chunk,
                     (straggler >> 6) & 255));
    if (chunk == straggler)
      fail($sformatf("handle %h came back after %0d grants", chunk, k + 1));
    send_chunk(182, chunk, 1, (k + 1) % 4);
  end
  wait_quiet();
  open_chunk(0, 14, 181, chunk);
  if (chunk != straggler) begin
    fail($sformatf("the 63rd grant of pool 0 gave handle %h, not the straggler's %h", chunk, straggler));
    return;
  end

  send_alias(2, 181, straggler, 2, late, $sformatf("straggler %h after 62 further grants of its pool", straggler),
             accepted);
  void'(send(1, 181, chunk, 0, random_data(1'b0)));
  if (!accepted)
    void'(send(3, 181, chunk, 1, random_data(1'b0)));
  wait_quiet();
  if (accepted)
    $display("note: the reissued chunk %h completed with the straggler's data in its sum", chunk);
  check_state(32'he000);
endtask

// asks on one lane every cycle until a grant; the pool holds one free slot, so no second grant may follow
task automatic request_until_granted(int lane, int tenant, int collective, output int handle);
  int ids [$];
  int status;
  logic [15:0] answer;

  handle = -1;
  for (int waited = 0; waited < 2000 && handle < 0; waited++) begin
    if (lane_queue[lane].size() == 0)
      ids.push_back(request(lane, tenant, collective));
    @(posedge clk);
    while (ids.size() != 0 && answer_status.exists(ids[0])) begin
      wait_answer(ids.pop_front(), status, answer);
      if (status == STATUS_GRANTED)
        handle = int'(answer);
    end
  end
  if (handle < 0)
    fail($sformatf("tenant %0d asked for 2000 cycles without a grant", tenant));
  foreach (ids[k]) begin
    wait_answer(ids[k], status, answer);
    if (status == STATUS_GRANTED)
      fail($sformatf("a second grant %h followed %h with one free slot", answer, handle));
  end
endtask

// counterexample 6, a completed slot reopened and refilled at once while a holder slot of the slice goes dirty
task automatic models_fast_reuse(ref int held [$]);
  int first;
  int second;
  int collective;
  int index;
  int scale;
  int companion;
  int completing;
  int refill;
  int back [$];
  string distances;
  logic format;

  set_bitmap(183, 64'h3);
  set_collective(183, 1'b1, 0, 1'b0, 16, 2);
  set_bitmap(184, 64'h3);
  set_collective(184, 1'b1, 0, 1'b1, 16, 2);
  set_tenant(16, 2, 1023);

  distances = "";
  for (int step = 0; step < 8; step++) begin
    collective = step % 2 ? 184 : 183;
    format = model.coll_format[collective];
    open_chunk(0, 16, collective, first);
    void'(send(0, collective, first, 0, random_data(format)));
    wait_links_idle();
    cycles(20);

    // the next chunk's contributions and a holder slot's completion leave on the grant
    index = lane_grants[1].size();
    scale = $urandom_range(0, 1000);
    companion = held[step];
    refill = send_on_grant(2, collective, 1, index, -1, 0, exact_data(format, scale), step / 2);
    void'(send_on_grant(3, 180, 1, index, companion, 0, random_data(1'b0), step / 2 + step % 3));
    void'(send_on_grant(1, collective, 1, index, -1, 1, exact_data(format, scale), step / 2 + 3 * (step % 4)));
    completing = send(0, collective, first, 1, random_data(format));
    request_until_granted(1, 16, collective, second);
    if (((second >> 6) & 255) != ((first >> 6) & 255))
      fail($sformatf("pool 0 with one free slot reopened slot %0d after slot %0d", (second >> 6) & 255,
                     (first >> 6) & 255));
    wait_quiet(8);
    distances = {distances, $sformatf(" %0d", accept_cycle[refill] - accept_cycle[completing])};

    // the holder takes one of the two returned slots back, so that one stays free
    back.delete();
    hold_slots(2, 13, 180, 1, back);
    held[step] = back[0];
  end
  $display("fast reuse: last beat of the completing contribution to last beat of the refill, cycles:%s", distances);
  check_state(32'h1_2000);
endtask

// counterexample 3, contributions to one slot on several links at once, so that each waits for the one before
task automatic models_same_slot();
  int chunk;
  int collective;
  int scale;

  set_bitmap(187, 64'h3);
  set_collective(187, 1'b1, 2, 1'b0, 22, 2);
  set_bitmap(188, 64'h7);
  set_collective(188, 1'b1, 2, 1'b1, 22, 3);
  set_bitmap(189, 64'hf);
  set_collective(189, 1'b1, 2, 1'b0, 23, 4);
  set_tenant(22, 8, 1023);
  set_tenant(23, 8, 1023);
  for (int round = 0; round < 12; round++) begin
    collective = 187 + round % 3;
    open_chunk(round % 4, model.coll_tenant[collective], collective, chunk);
    scale = $urandom_range(0, 1000);
    for (int k = 0; k < model.coll_participants[collective]; k++)
      void'(send((round + k) % 4, collective, chunk, k, exact_data(model.coll_format[collective], scale),
                 k * (round / 3)));
    wait_links_idle();
  end
  wait_quiet();
  check_state(32'hc0_0000);
endtask

bit race_written = 1'b0;

// an abort written over APB against one contribution to its slot that leaves delay cycles after an APB clock
// edge; the model is told of the abort afterwards, in the order that the ports showed
task automatic race_abort(int collective, int handle, int participant, int delay);
  int link;

  race_written = 1'b0;
  @(posedge apb_pclk);
  fork
    begin
      apb_write(ADDRESS_ABORT, command_word(handle));
      race_written = 1'b1;
    end
  join_none

  // the link turns with the delay, so that every delay waits equally for its link's lookup turn
  link = (now + delay) % 4;
  void'(send(link, collective, handle, participant, random_data(model.coll_format[collective]), delay));
  wait (race_written);
  wait_links_idle();
  cycles(60);
endtask

function automatic string delay_list(int delays [$]);
  string text;
  text = "";
  foreach (delays[k])
    text = {text, $sformatf(" %0d", delays[k])};
  return text;
endfunction

// The window holds both orders with room on either side at RTL, where the order turns near delay 27,
// and in the final netlist, where the APB-to-core handshake lands one APB cycle later and the order
// turns near delay 39.
int race_first = 19;
int race_steps = 28;

// counterexample 4, an abort of an open slot against the slot's first contribution
task automatic models_abort_open();
  int keeper;
  int chunk;
  int delay;
  int accepted [$];
  int dropped [$];
  logic [31:0] data;

  set_bitmap(185, 64'h7);
  set_collective(185, 1'b1, 1, 1'b0, 20, 2);
  set_tenant(20, 4, 1023);

  // an open slot of the tenant keeps its count above zero, where a second release would show
  open_chunk(0, 20, 185, keeper);
  for (int step = 0; step < race_steps; step++) begin
    delay = race_first + step;
    open_chunk(step % 4, 20, 185, chunk);
    race_abort(185, chunk, 0, delay);
    model.now = now;
    model.abort(chunk);

    // after the abort the old handle finds the slot closed
    void'(send(step % 4, 185, chunk, 2, random_data(1'b0)));
    wait_links_idle();
    cycles(30);
    apb_read(ADDRESS_CLOSED, data);
    if (data[15:0] == 16'd2) begin
      dropped.push_back(delay);
      model.count_closed++;
    end else begin
      accepted.push_back(delay);
    end
    expect_drops(6'b010010, $sformatf("abort of open handle %h, contribution %0d cycles after the APB edge", chunk,
                                      delay));
    expect_slots(1, 20, $sformatf("abort of open handle %h, contribution at delay %0d", chunk, delay));
    release_chunk(chunk);
    cycles(30);
    expect_drops(6'b110000, $sformatf("release of aborted handle %h", chunk));
    expect_slots(1, 20, $sformatf("release of aborted handle %h, contribution at delay %0d", chunk, delay));
  end
  $display("abort of an open slot: contribution accepted first at delays%s, dropped after the abort at delays%s",
           delay_list(accepted), delay_list(dropped));
  if (accepted.size() == 0 || dropped.size() == 0)
    fail($sformatf("the abort sweep of an open slot over delays %0d to %0d reached one order only",
                   race_first, race_first + race_steps - 1));
  retire_chunk(keeper);
  wait_quiet();
  check_state(32'h10_0000);
endtask

// the abort closed and held the slot before the completing contribution that the model took at the link
function automatic void abort_before_completion(int handle);
  cre_chunk chunk;
  chunk = model.awaiting[handle].pop_front();
  if (model.awaiting[handle].size() == 0)
    model.awaiting.delete(handle);
  chunk.aborted = 1;
  chunk.done = 0;
  model.undelivered[chunk.tenant]--;
  model.pool_undelivered[chunk.slice]--;
  model.open_lower[chunk.tenant]++;
  model.pool_open[chunk.slice]++;
  model.held[chunk.slice][chunk.slot] = chunk;
  model.count_closed++;
  model.abort_cycle[chunk.slice] = now;
endfunction

// counterexample 5, an abort against the completing contribution of its slot
task automatic models_abort_completing();
  int keeper;
  int chunk;
  int delay;
  int completed [$];
  int aborted [$];

  set_bitmap(186, 64'h7);
  set_collective(186, 1'b1, 1, 1'b0, 21, 2);
  set_tenant(21, 4, 1023);

  open_chunk(0, 21, 186, keeper);
  for (int step = 0; step < race_steps; step++) begin
    delay = race_first + step;
    open_chunk(step % 4, 21, 186, chunk);
    void'(send(step % 4, 186, chunk, 0, random_data(1'b0)));
    wait_links_idle();
    cycles(20);
    race_abort(186, chunk, 1, delay);
    model.now = now;
    if (model.outstanding_results() == 0) begin
      completed.push_back(delay);
      model.abort(chunk);
    end else begin
      aborted.push_back(delay);
      abort_before_completion(chunk);
    end

    void'(send(step % 4, 186, chunk, 2, random_data(1'b0)));
    wait_links_idle();
    cycles(30);
    expect_drops(6'b010010, $sformatf("abort of completing handle %h, contribution %0d cycles after the APB edge",
                                      chunk, delay));
    expect_slots(1, 21, $sformatf("abort of completing handle %h, contribution at delay %0d", chunk, delay));

    // the release returns the slot only when the abort closed it, and otherwise finds it not held
    release_chunk(chunk);
    cycles(30);
    expect_drops(6'b110000, $sformatf("release after the abort of completing handle %h", chunk));
    expect_slots(1, 21, $sformatf("release after the abort of completing handle %h, contribution at delay %0d", chunk,
                                  delay));
  end
  $display("abort of a completing slot: completion first at delays%s, abort first at delays%s",
           delay_list(completed), delay_list(aborted));
  if (completed.size() == 0 || aborted.size() == 0)
    fail($sformatf("the abort sweep of a completing slot over delays %0d to %0d reached one order only",
                   race_first, race_first + race_steps - 1));
  retire_chunk(keeper);
  wait_quiet();
  check_state(32'h20_0000);
endtask

task automatic pre_reset_configure();
  set_bitmap(190, 64'h3);
  set_collective(190, 1'b1, 3, 1'b0, 17, 2);
  set_bitmap(191, 64'h3);
  set_collective(191, 1'b1, 3, 1'b0, 18, 2);
  set_bitmap(192, 64'h1);
  set_collective(192, 1'b1, 3, 1'b0, 19, 1);
  set_tenant(17, 8, 1023);
  set_tenant(18, 8, 1023);
  set_tenant(19, 8, 1023);
endtask

// counterexample 2, handles granted before a core reset of minimum length, used after it
task automatic models_pre_reset();
  int stale [4];
  int chunk;
  int alias_chunk;
  int other_chunk;
  int reopened;
  int kinds [4];
  int kind [4];
  cre_chunk holder;
  logic [511:0] late [4];
  bit accepted;

  pre_reset_configure();

  // four chunks with one of two contributions in, the other held across the reset
  for (int k = 0; k < 4; k++) begin
    open_chunk(k, 17, 190, stale[k]);
    void'(send(k, 190, stale[k], 0, random_data(1'b0)));
    late[k] = random_data(1'b0);
  end
  wait_links_idle();
  cycles(20);
  core_reset(CORE_RESET_CYCLES);
  wait_core_ready();
  pre_reset_configure();

  // new opens: the first slot cycles back with a later epoch, the second is the same handle and tenant,
  // the third the same handle of another tenant, the fourth is closed again
  open_chunk(0, 19, 192, chunk);
  send_chunk(192, chunk, 1, 0);
  open_chunk(1, 17, 190, alias_chunk);
  open_chunk(2, 18, 191, other_chunk);
  reopened = -1;
  for (int k = 0; k < 40 && reopened < 0; k++) begin
    open_chunk(k % 4, 19, 192, chunk);
    if (((chunk >> 6) & 255) == ((stale[0] >> 6) & 255))
      reopened = chunk;
    else
      send_chunk(192, chunk, 1, k % 4);
  end
  wait_quiet();

  kinds = '{0, 0, 0, 0};
  for (int k = 0; k < 4; k++) begin
    holder = model.holder[stale[k] >> 14][(stale[k] >> 6) & 255];
    if (holder == null)
      kind[k] = 0;
    else if (holder.epoch != (stale[k] & 63))
      kind[k] = 1;
    else if (holder.tenant != 17)
      kind[k] = 2;
    else
      kind[k] = 3;
    kinds[kind[k]]++;
  end
  if (kinds[0] == 0 || kinds[1] == 0 || kinds[2] == 0 || kinds[3] == 0)
    fail($sformatf("stale handles %h %h %h %h met closed %0d, other epoch %0d, other tenant %0d, same open %0d",
                   stale[0], stale[1], stale[2], stale[3], kinds[0], kinds[1], kinds[2], kinds[3]));

  // every stale handle that differs from the new opens is dropped and counted
  for (int k = 0; k < 4; k++)
    if (kind[k] != 3)
      void'(send(k, 190, stale[k], 1, late[k]));
  wait_quiet();
  if (model.count_closed != kinds[0] || model.count_epoch != kinds[1] || model.count_tenant != kinds[2])
    fail("the model did not drop the stale handles as their kinds say");
  expect_drops(5'b01110, "stale handles after the core reset");

  for (int k = 0; k < 4; k++) begin
    if (kind[k] != 3)
      continue;
    send_alias(k, 190, stale[k], 1, late[k],
               $sformatf("pre-reset handle %h, equal to a new open in slot, epoch and tenant", stale[k]), accepted);
    void'(send(k, 190, stale[k], 0, random_data(1'b0)));
    if (!accepted)
      void'(send((k + 1) % 4, 190, stale[k], 1, random_data(1'b0)));
  end
  send_chunk(191, other_chunk, 2, 2);
  if (reopened >= 0)
    send_chunk(192, reopened, 1, 3);
  wait_quiet();
  check_state(32'he_0000);
endtask

// Slot returns of slice 2 against pool 2's list writes. While pool 2's push buffer holds four returns
// and waits for the list port, pool 2 stops taking returns and slice 2 keeps them. Pools 0 and 1 read
// their lists in the cycle of pool 2's write request, so that the write waits two more cycles, and a
// release of a held slot of pool 2 is swept across those cycles. A release decided then waits in the
// slice while the next completion is decided, and must still return its own slot and tenant. The
// offsets were set on the RTL: the third completion of a stream is decided 32 cycles after the stream
// starts, its list write is asked for 5 cycles later, and a release is decided 45 to 47 cycles after
// its APB clock edge.

int return_start_first = 1;
int return_start_count = 3;
int return_read_gap = 26;
int return_stream [$];
int return_held [$];
int return_reader_grants;

task automatic return_reader_requests(int count, int gap);
  for (int k = 0; k < count; k++) begin
    void'(request(0, 26, 170, k == 0 ? gap : 1));
    void'(request(1, 27, 171, k == 0 ? gap : 1));
  end
endtask

task automatic return_setup(int trials);
  int granted [$];

  set_bitmap(170, 64'h1);
  set_collective(170, 1'b1, 0, 1'b0, 26, 1);
  set_bitmap(171, 64'h1);
  set_collective(171, 1'b1, 1, 1'b0, 27, 1);
  set_bitmap(172, 64'h1);
  set_collective(172, 1'b1, 2, 1'b0, 28, 1);
  set_bitmap(174, 64'h3);
  set_collective(174, 1'b1, 2, 1'b0, 29, 2);
  set_tenant(26, 256, 1023);
  set_tenant(27, 256, 1023);
  set_tenant(28, 256, 1023);
  set_tenant(29, 32, 1023);

  // list words of pools 0 and 1, four for each trial's read
  for (int k = 0; k < 2; k++) begin
    granted.delete();
    hold_slots(k, 26 + k, 170 + k, 4 * trials + 8, granted);
    foreach (granted[c])
      void'(send(k, 170 + k, granted[c], 0, random_data(1'b0)));
  end

  // every chunk of pool 2 is granted first, so that its prefetch buffer stays full
  return_stream.delete();
  hold_slots(2, 28, 172, 6 + 7 * trials, return_stream);
  return_held.delete();
  hold_slots(2, 29, 174, trials, return_held);
  foreach (return_held[k])
    abort_chunk(return_held[k]);
  wait_quiet();

  // Four returns go to the list, one goes straight to the prefetch buffer and one waits in the push
  // buffer. Every later return of slice 2 goes through the push buffer, so the return that follows a
  // list write always lands in the same entry of the slice's return FIFO.
  for (int k = 0; k < 4; k++)
    void'(send(2, 172, return_stream.pop_front(), 0, random_data(1'b0)));
  wait_quiet();
  granted.delete();
  hold_slots(2, 28, 172, 1, granted);
  return_stream.push_back(granted[0]);
  wait_quiet();
  void'(send(2, 172, return_stream.pop_front(), 0, random_data(1'b0)));
  wait_quiet();
  void'(send(2, 172, return_stream.pop_front(), 0, random_data(1'b0)));
  wait_quiet();
  return_reader_grants = 5;
endtask

// A release written at an APB edge whose core cycle is phase modulo 4, and seven completions of
// slice 2 from 4 * start cycles later. The stream starts on a fixed core cycle modulo 4, so that its
// lookups do not wait, and the eighth return brings the push buffer back to where it was.
task automatic return_trial(int phase, int start);
  int held;
  int apb_edge;

  held = return_held.pop_front();
  race_written = 1'b0;
  do
    @(posedge apb_pclk);
  while (since_release % 4 != phase);
  apb_edge = now;
  fork
    begin
      release_chunk(held);
      race_written = 1'b1;
    end
  join_none
  while (now < apb_edge + 4 * start || since_release % 4 != 0)
    @(posedge clk);
  for (int c = 0; c < 7; c++)
    void'(send(2, 172, return_stream.pop_front(), 0, random_data(1'b0)));

  // the fifth grant after a full prefetch buffer, or the fourth after a read, asks for a read
  return_reader_requests(return_reader_grants, return_read_gap - 2 * (return_reader_grants - 4));
  return_reader_grants = 4;
  wait (race_written);
  wait_quiet();
endtask

task automatic models_returns_against_list_writes();
  void'($value$plusargs("return_start_first=%d", return_start_first));
  void'($value$plusargs("return_start_count=%d", return_start_count));
  return_setup(4 * return_start_count);
  for (int start = return_start_first; start < return_start_first + return_start_count; start++)
    for (int phase = 0; phase < 4; phase++)
      return_trial(phase, start);
  check_state(32'h3c00_0000);
endtask

task automatic test_models();
  int held [$];

  $display("case: back to back contributions to one slot and bank");
  fork models_back_to_back(); join
  fresh_start();
  $display("case: scrubber against a completing slot and reuse over the epoch wrap");
  fork models_scrub_and_wrap(); join
  fresh_start();
  void'($value$plusargs("race_first=%d", race_first));
  void'($value$plusargs("race_steps=%d", race_steps));
  $display("case: contributions to one slot waiting for the one before");
  fork models_same_slot(); join
  $display("case: straggler meeting its reissued handle");
  models_straggler(held);
  $display("case: completed slot reopened and refilled at once");
  models_fast_reuse(held);
  $display("case: abort of an open slot against its first contribution");
  fork models_abort_open(); join
  $display("case: abort against the completing contribution");
  fork models_abort_completing(); join
  $display("case: handles from before a core reset");
  fork models_pre_reset(); join
  fresh_start();
  $display("case: slot returns of pool 2 against its list writes");
  fork models_returns_against_list_writes(); join
endtask
