// An abort and a release written for a chunk that completes meanwhile name its handle, so they must not
// touch the next chunk granted the same slot, which the pool gives away within a few cycles of the
// completion and long before the abort crosses from the APB clock.

bit stale_granted = 1'b0;
int stale_next = -1;

// tenant 3 asks for collective 3 on lane 1 until the slot comes back, and sends both contributions of the
// chunk it is granted on link 0, 150 cycles after the grant
task automatic stale_next_chunk();
  grant(1, 3, 3, stale_next, 1000);
  stale_granted = 1'b1;
  if (stale_next < 0)
    return;
  cycles(150);
  void'(send(0, 3, stale_next, 0, random_data(1'b0)));
  void'(send(0, 3, stale_next, 1, random_data(1'b0)));
endtask

// the completing contribution of chunk A goes on link 0 in cycle n, and the abort of A starts in cycle n + delay
task automatic stale_abort_round(int delay);
  int chunk;

  open_chunk(0, 2, 2, chunk);
  void'(send(0, 2, chunk, 0, random_data(1'b0)));
  wait_links_idle();

  stale_granted = 1'b0;
  fork
    stale_next_chunk();
  join_none
  cycles(8);

  void'(send(0, 2, chunk, 1, random_data(1'b0)));
  while (!link_busy[0])
    @(posedge clk);
  cycles(delay);
  abort_chunk(chunk);
  cycles(400);
  release_chunk(chunk);
  wait (stale_granted);
  if (stale_next < 0)
    fail($sformatf("delay %0d: tenant 3 was never granted the slot of %h", delay, chunk));
  if (((stale_next >> 6) & 255) != ((chunk >> 6) & 255))
    fail($sformatf("delay %0d: tenant 3 was granted %h, not the slot of %h", delay, stale_next, chunk));
  wait_quiet(48, 1500);
  $display("stale_abort: delay %0d, chunk A %h, chunk B %h", delay, chunk, stale_next);
  expect_drops(6'b110010, $sformatf("abort and release of completed chunk %h, delay %0d", chunk, delay));
endtask

task automatic test_stale_abort();
  int filler [$];
  int chunk;
  int stale;

  for (int c = 1; c <= 3; c++) begin
    set_bitmap(c, 64'h3);
    set_collective(c, 1'b1, 0, 1'b0, c, 2);
    set_tenant(c, 300, 1023);
  end

  // one slot of pool 0 stays free
  hold_slots(0, 1, 1, 255, filler);
  wait_quiet();
  check_state(32'he);

  for (int delay = 0; delay <= 36; delay += 4)
    stale_abort_round(delay);
  check_state(32'he);

  // an abort naming the slot's previous chunk leaves the open chunk to complete
  open_chunk(0, 2, 2, chunk);
  stale = (chunk & 32'hffc0) | ((chunk & 63) == 1 ? 63 : (chunk & 63) - 1);
  void'(send(0, 2, chunk, 0, random_data(1'b0)));
  wait_links_idle();
  abort_chunk(stale);
  cycles(40);
  void'(send(0, 2, chunk, 1, random_data(1'b0)));
  wait_quiet();
  expect_drops(6'b110010, $sformatf("abort of %h while %h is open", stale, chunk));

  // the abort naming the open chunk holds it, and only the release naming it returns it
  open_chunk(0, 2, 2, chunk);
  stale = (chunk & 32'hffc0) | ((chunk & 63) == 1 ? 63 : (chunk & 63) - 1);
  void'(send(0, 2, chunk, 0, random_data(1'b0)));
  wait_links_idle();
  abort_chunk(chunk);
  cycles(40);
  void'(send(0, 2, chunk, 1, random_data(1'b0)));
  wait_links_idle();
  cycles(40);
  release_chunk(stale);
  cycles(40);
  expect_drops(6'b110010, $sformatf("abort of open chunk %h and release of %h", chunk, stale));
  expect_slots(0, 2, $sformatf("chunk %h held", chunk));
  release_chunk(chunk);
  cycles(40);
  check_state(32'he);
endtask
