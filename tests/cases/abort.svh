// aborted slots are held until a release, so that a late contribution of the aborted chunk meets no reissue of
// its handle

task automatic expect_counter(logic [11:0] address, int expected, string what);
  logic [31:0] data;
  apb_read(address, data);
  if (int'(data[15:0]) != expected)
    fail($sformatf("%s: counter at %h reads %0d, expected %0d", what, address, data[15:0], expected));
endtask

// one chunk of a two-member collective granted and completed, with nothing else open in the pool
task automatic cycle_chunk(int lane, int tenant, int collective, output int handle);
  open_chunk(lane, tenant, collective, handle);
  send_chunk(collective, handle, 2, lane);
  wait_quiet(4);
endtask

// The late member's contribution is held by ingress while its pool makes 63 further grants, so the pool's
// epoch comes round to the aborted handle's. It must be dropped as closed, and the chunk that holds the
// epoch then must sum only its own contributions.
task automatic abort_late_contribution();
  int filler [$];
  int aborted;
  int handle;
  int grants;
  int closed_before;
  bit reissued;
  logic [31:0] data;

  set_bitmap(60, 64'h3);
  set_collective(60, 1'b1, 0, 1'b0, 7, 2);
  set_bitmap(61, 64'h1);
  set_collective(61, 1'b1, 0, 1'b0, 8, 1);
  set_tenant(7, 4, 1023);
  set_tenant(8, 256, 1023);

  // one slot of pool 0 stays free
  hold_slots(0, 8, 61, 255, filler);
  wait_quiet();
  check_state(32'h180);

  open_chunk(0, 7, 60, aborted);
  void'(send(1, 60, aborted, 0, exact_data(1'b0, 3)));
  wait_quiet();
  abort_chunk(aborted);
  cycles(40);
  check_state(32'h180);

  // a held slot leaves the pool empty, and one filler chunk then completes to give the pool a slot
  apb_read(ADDRESS_FREE, data);
  if (data[8:0] == 9'd0) begin
    void'(send(0, 61, filler[0], 0, random_data(1'b0)));
    wait_quiet();
  end

  // 63 further grants of the tenant, the last left open with the aborted handle's epoch
  reissued = 0;
  for (grants = 1; grants <= 63; grants++) begin
    open_chunk(grants % 4, 7, 60, handle);
    if ((handle & 16'hffff) == (aborted & 16'hffff))
      reissued = 1;
    if (grants == 63 || reissued)
      break;
    send_chunk(60, handle, 2, grants % 4);
    wait_quiet(4);
  end
  $display("abort: aborted handle %h, grant %0d of pool 0 gave %h", aborted & 16'hffff, grants, handle & 16'hffff);
  if ((handle & 63) != (aborted & 63))
    fail($sformatf("63 grants after handle %h the pool granted %h", aborted & 16'hffff, handle & 16'hffff));
  if (reissued)
    fail($sformatf("the aborted handle %h was granted again before its release", aborted & 16'hffff));

  // the late contribution arrives with its old handle, then the open chunk's own members
  apb_read(ADDRESS_CLOSED, data);
  closed_before = int'(data[15:0]);
  void'(send(2, 60, aborted, 1, exact_data(1'b0, 4)));
  wait_links_idle();
  cycles(30);
  expect_counter(ADDRESS_CLOSED, closed_before + 1, "late contribution of the aborted chunk");
  void'(send(3, 60, handle, 0, exact_data(1'b0, 5)));
  void'(send(0, 60, handle, 1, exact_data(1'b0, 6)));
  wait_quiet();
  expect_counter(ADDRESS_CLOSED, closed_before + 1, "members of the chunk with the aborted handle's epoch");
  check_state(32'h180);

  // the release returns the slot, which is then granted and completes as any other
  release_chunk(aborted);
  cycles(40);
  check_state(32'h180);
  reissued = 0;
  for (int k = 0; k < 4 && !reissued; k++) begin
    cycle_chunk(k, 7, 60, handle);
    reissued = ((handle >> 6) & 255) == ((aborted >> 6) & 255);
  end
  if (!reissued)
    fail($sformatf("the released slot %0d was not granted again", (aborted >> 6) & 255));
  check_state(32'h180);
endtask

// a release finds a free slot, an open slot and a slot already released, and changes none of them
task automatic release_not_held();
  int chunk;
  int status;
  logic [15:0] handle;

  set_bitmap(62, 64'h3);
  set_collective(62, 1'b1, 2, 1'b1, 9, 2);
  set_tenant(9, 1, 1023);

  release_chunk((2 << 14) | (200 << 6) | 1);
  cycles(40);
  check_state(32'h200);

  open_chunk(1, 9, 62, chunk);
  send_chunk(62, chunk, 1, 2);
  wait_quiet();
  release_chunk(chunk);
  cycles(40);
  check_state(32'h200);

  // the quota of 1 stays taken through the abort and comes back with the release
  abort_chunk(chunk);
  cycles(40);
  check_state(32'h200);
  wait_answer(request(3, 9, 62), status, handle);
  if (status != STATUS_BUSY)
    fail($sformatf("tenant at its quota with a held slot answered %0d, expected busy", status));
  release_chunk(chunk);
  cycles(40);
  check_state(32'h200);
  release_chunk(chunk);
  cycles(40);
  check_state(32'h200);
  cycle_chunk(0, 9, 62, chunk);
  check_state(32'h200);
endtask

// an abort written right after another and a release right after its abort are taken in order
task automatic abort_release_back_to_back();
  int first;
  int second;

  set_bitmap(63, 64'h7);
  set_collective(63, 1'b1, 3, 1'b0, 10, 3);
  set_tenant(10, 8, 1023);
  open_chunk(0, 10, 63, first);
  open_chunk(1, 10, 63, second);
  send_chunk(63, first, 1, 3);
  send_chunk(63, second, 2, 3);
  wait_quiet();
  abort_chunk(first);
  release_chunk(first);
  abort_chunk(second);
  release_chunk(second);
  cycles(40);
  check_state(32'h400);
endtask

// a core reset clears every held slot, and a release afterwards finds the slot free
task automatic abort_then_core_reset();
  int chunk;

  set_bitmap(64, 64'h3);
  set_collective(64, 1'b1, 1, 1'b0, 11, 2);
  set_tenant(11, 4, 1023);
  open_chunk(2, 11, 64, chunk);
  abort_chunk(chunk);
  cycles(40);
  check_state(32'h800);
  core_reset();
  wait_core_ready();
  check_state(32'h800);
  set_bitmap(64, 64'h3);
  set_collective(64, 1'b1, 1, 1'b0, 11, 2);
  set_tenant(11, 4, 1023);
  release_chunk(chunk);
  cycles(40);
  check_state(32'h800);
  cycle_chunk(1, 11, 64, chunk);
  check_state(32'h800);
endtask

// An abort written over APB meets the last contribution of its slot at every offset of a window around the
// metadata access. Whichever comes first, the slot goes back to its pool once, at the completion or at the
// release, and the slot-return check in the slot channels stops the run on a second return.
task automatic abort_completion_sweep();
  int keeper;
  int chunk;
  int delay;
  int completed [$];
  int aborted [$];

  set_bitmap(65, 64'h7);
  set_collective(65, 1'b1, 1, 1'b0, 12, 2);
  set_tenant(12, 4, 1023);
  open_chunk(0, 12, 65, keeper);
  for (int offset = 0; offset <= 30; offset++) begin
    delay = race_first - 4 + offset;
    open_chunk(offset % 4, 12, 65, chunk);
    void'(send(offset % 4, 65, chunk, 0, random_data(1'b0)));
    wait_links_idle();
    cycles(20);
    race_abort(65, chunk, 1, delay);
    model.now = now;
    if (model.outstanding_results() == 0) begin
      completed.push_back(delay);
      model.abort(chunk);
    end else begin
      aborted.push_back(delay);
      abort_before_completion(chunk);
    end
    release_chunk(chunk);
    cycles(30);
    expect_drops(6'b110010, $sformatf("abort and release against the completing contribution at delay %0d", delay));
    expect_slots(1, 12, $sformatf("abort and release against the completing contribution at delay %0d", delay));
  end
  $display("abort sweep over the last contribution: completion first at delays%s, abort first at delays%s",
           delay_list(completed), delay_list(aborted));
  if (completed.size() == 0 || aborted.size() == 0)
    fail("the abort sweep over the last contribution did not reach both orders");
  retire_chunk(keeper);
  wait_quiet();
  check_state(32'h1000);
endtask

// collectives with bit 7 set and P at both ends of its range, checked in the result header and the sum
task automatic tag_collective_and_participants();
  int collectives [5] = '{8, 127, 128, 200, 255};
  int chunk;
  int results_before;

  results_before = model.results;
  for (int k = 0; k < 5; k++) begin
    set_tenant(13 + k, 8, 1023);
    set_bitmap(collectives[k], 64'hffff_ffff_ffff_ffff);
    set_collective(collectives[k], 1'b1, k % 4, k[0], 13 + k, 64);
    open_chunk(k % 4, 13 + k, collectives[k], chunk);
    send_chunk(collectives[k], chunk, 64, -1);
  end
  wait_quiet();
  for (int k = 0; k < 5; k++) begin
    set_bitmap(collectives[k], 64'h1 << (63 - 13 * k));
    set_collective(collectives[k], 1'b1, (k + 1) % 4, !k[0], 13 + k, 1);
    open_chunk(k % 4, 13 + k, collectives[k], chunk);
    send_chunk(collectives[k], chunk, 1, k % 4);
  end
  wait_quiet();
  if (model.results != results_before + 10)
    fail($sformatf("%0d results for ten chunks of collectives 8 to 255", model.results - results_before));
  check_state(32'h3e000);
endtask

// run at the end of +test=review, with +abort_only to skip the cases before them
task automatic test_abort();
  $display("case R29: late contribution to an aborted chunk across the epoch wrap");
  fork abort_late_contribution(); join
  fresh_start();
  $display("case R29: releases of slots that are not held, quota through abort and release");
  release_not_held();
  $display("case R29: aborts and releases back to back");
  fork abort_release_back_to_back(); join
  $display("case R29: held slot and core reset");
  fork abort_then_core_reset(); join
  $display("case R19: abort swept over the last contribution");
  fork abort_completion_sweep(); join
  fresh_start();
  $display("case R14: collectives 8 to 255 with P of 64 and 1");
  fork tag_collective_and_participants(); join
endtask
