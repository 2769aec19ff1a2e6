// Each pool in turn fills all ten places of its result lists with its first ten chunks, two results in its
// slice's buffer in the merge and two in each held result link, and grants the ten slots again 47 grants after
// their own grants. The first grant of each slot takes epoch 1 to 10 and the counter does not wrap in between, so
// the step from the counter to the held epoch, taken round the wrap, is 16 at each slot's second grant, which must
// take the counter's value.

localparam int PLACE_DISTANCE = 47;

// grants held open between a slot's two grants, besides the ten chunks and the prefetch buffer's eight slots
localparam int PLACE_OPEN = PLACE_DISTANCE - 18;

int place_held [4][$];

// With its link pointer at link 0, as after a core reset, the merge gives the ten results to links 0, 1, 2, 3, 0,
// 1, 2, 3 in turn, and the last two wait in the slice's buffer, where no link has room.
function automatic string place_name(int k);
  string position;
  if (k < 4 || k == 8)
    position = "first";
  else
    position = "second";
  if (k >= 8)
    return {position, " in the merge"};
  return $sformatf("%s in link %0d", position, k % 4);
endfunction

function automatic bit result_left(int handle);
  return !(model.awaiting.exists(handle) && model.awaiting[handle].size() != 0);
endfunction

task automatic wait_results(int count);
  int waited;
  waited = 0;
  while (results_total < count) begin
    @(posedge clk);
    if (++waited > 3000) begin
      fail($sformatf("%0d results delivered, expected %0d", results_total, count));
      return;
    end
  end
endtask

function automatic void check_left(int p, int targets [10], bit gone [10], int link);
  for (int k = 0; k < 10; k++) begin
    if (gone[k] && !result_left(targets[k]))
      fail($sformatf("pool %0d: result %h, meant to be %s, had not left when result link %0d was let go", p,
                     targets[k], place_name(k), link));
    else if (!gone[k] && result_left(targets[k]))
      fail($sformatf("pool %0d: result %h, meant to be %s, had left when result link %0d was let go", p, targets[k],
                     place_name(k), link));
  end
endfunction

// Link 3 is let go first and the two results in the merge follow on it, the only free link, so the merge's link
// pointer is back at link 0 for the next pool.
task automatic release_places(int p, int targets [10]);
  int order [4] = '{3, 0, 1, 2};
  bit gone [10];
  int base;

  base = results_total;
  gone = '{default: 1'b0};
  foreach (order[i]) begin
    ready_low_left[order[i]] = 0;
    gone[order[i]] = 1'b1;
    gone[order[i] + 4] = 1'b1;
    wait_results(base + 2 * i + (i == 0 ? 2 : 4));
    check_left(p, targets, gone, order[i]);
    if (i == 0) begin
      gone[8] = 1'b1;
      gone[9] = 1'b1;
      wait_results(base + 4);
      check_left(p, targets, gone, order[i]);
    end
  end
endtask

task automatic result_places_pool(int p);
  int completion [10] = '{0, 1, 2, 3, 5, 6, 7, 8, 4, 9};
  int tenant;
  int collective;
  int first [10];
  int targets [10];
  int place [10];
  int handle;
  int epoch;

  tenant = 12 + p;
  collective = 44 + p;
  for (int l = 0; l < 4; l++)
    ready_low_left[l] = 100000;

  // ten chunks for the places, then the grants that keep the distance
  for (int k = 0; k < 10; k++)
    open_chunk(p, tenant, collective, first[k]);
  for (int k = 0; k < PLACE_OPEN; k++) begin
    open_chunk(p, tenant, collective, handle);
    place_held[p].push_back(handle);
  end

  // The ten slots return while the prefetch buffer is full and come back after its eight slots, four by four
  // through the list and the last two from the push buffer. The second list word is read with one place to spare
  // in the prefetch buffer, and the oldest slot of the push buffer takes it ahead of that word. The chunks
  // complete in an order that makes the slots come back in the order of their first grants.
  cycles(40);
  for (int k = 0; k < 10; k++) begin
    targets[k] = first[completion[k]];
    place[completion[k]] = k;
    send_chunk(collective, targets[k], 1, p);
  end
  wait_links_idle();
  cycles(200);
  if (model.outstanding_results() != 10)
    fail($sformatf("pool %0d: %0d results in the block, expected 10", p, model.outstanding_results()));

  for (int k = 0; k < 8; k++) begin
    open_chunk(p, tenant, collective, handle);
    place_held[p].push_back(handle);
  end
  for (int k = 0; k < 10; k++) begin
    open_chunk(p, tenant, collective, handle);
    place_held[p].push_back(handle);
    epoch = (first[k] & 63) + PLACE_DISTANCE;
    if (epoch > 63)
      fail($sformatf("pool %0d: first grant %h leaves the counter past the wrap", p, first[k]));
    else if (((handle ^ first[k]) >> 6) != 0)
      fail($sformatf("pool %0d granted %h, expected slot %0d of %h again", p, handle, (first[k] >> 6) & 255,
                     first[k]));
    else if ((handle & 63) != epoch)
      fail($sformatf("pool %0d granted %h at distance %0d from %h, whose result is %s, expected epoch %0d", p, handle,
                     PLACE_DISTANCE, first[k], place_name(place[k]), epoch));
  end

  release_places(p, targets);
endtask

task automatic test_result_places();
  // tenant 12 + p holds every slot granted in pool p for collective 44 + p, FP32 with P = 1
  for (int p = 0; p < 4; p++) begin
    place_held[p].delete();
    set_bitmap(44 + p, 64'h1);
    set_collective(44 + p, 1'b1, p, 1'b0, 12 + p, 1);
    set_tenant(12 + p, 80, 1023);
  end

  for (int p = 0; p < 4; p++)
    result_places_pool(p);

  for (int p = 0; p < 4; p++)
    foreach (place_held[p][k])
      send_chunk(44 + p, place_held[p][k], 1, p);
  wait_quiet();
  check_state(32'h0000_f000);
endtask
