// Each pool grants a slot again while egress still holds the slot's earlier result, distance[p] grants after the
// result's own grant. At 63 the counter has come round to the result's epoch and the grant must skip it. At 31, 55
// and 47 the counter has passed it, and the step from the counter to that epoch, taken round the wrap, is 32, 8 and
// 16, each a single bit away from a held step of 0, so the grant must take the counter's value.

task automatic test_result_epoch();
  int distance [4] = '{31, 55, 63, 47};
  int first [4];
  int last [4];
  int handles [4][$];

  // tenant 8 + p holds every slot granted in pool p for collective 40 + p, FP32 with P = 1
  for (int p = 0; p < 4; p++) begin
    set_bitmap(40 + p, 64'h1);
    set_collective(40 + p, 1'b1, p, 1'b0, 8 + p, 1);
    set_tenant(8 + p, 80, 1023);
  end
  for (int l = 0; l < 4; l++)
    ready_low_left[l] = 100000;

  // the slot of the first grant, then distance - 9 grants held open
  for (int p = 0; p < 4; p++) begin
    automatic int i = p;
    fork
      begin
        int handle;
        open_chunk(i, 8 + i, 40 + i, first[i]);
        for (int k = 0; k < distance[i] - 9; k++) begin
          open_chunk(i, 8 + i, 40 + i, handle);
          handles[i].push_back(handle);
        end
      end
    join_none
  end
  wait fork;

  // The first chunk completes once every prefetch buffer is full again, so its slot goes to the push buffer and
  // is the ninth grant after it has settled.
  cycles(40);
  for (int p = 0; p < 4; p++)
    send_chunk(40 + p, first[p], 1, p);
  cycles(200);
  for (int p = 0; p < 4; p++) begin
    automatic int i = p;
    fork
      begin
        int handle;
        for (int k = 0; k < 9; k++) begin
          open_chunk(i, 8 + i, 40 + i, handle);
          handles[i].push_back(handle);
        end
        last[i] = handle;
      end
    join_none
  end
  wait fork;

  for (int p = 0; p < 4; p++) begin
    int epoch;
    epoch = ((first[p] & 63) + distance[p] - 1) % 63 + 1;
    if (epoch == (first[p] & 63))
      epoch = epoch % 63 + 1;
    if (((last[p] ^ first[p]) >> 6) != 0)
      fail($sformatf("pool %0d granted %h at distance %0d, expected slot %0d of %h again", p, last[p], distance[p],
                     (first[p] >> 6) & 255, first[p]));
    else if ((last[p] & 63) != epoch)
      fail($sformatf("pool %0d granted %h at distance %0d from %h, expected epoch %0d", p, last[p], distance[p],
                     first[p], epoch));
  end
  if (model.outstanding_results() != 4)
    fail($sformatf("%0d results in the block at the second grants, expected 4", model.outstanding_results()));

  // every held result leaves, then every open chunk completes
  for (int l = 0; l < 4; l++)
    ready_low_left[l] = 0;
  for (int p = 0; p < 4; p++)
    foreach (handles[p][k])
      send_chunk(40 + p, handles[p][k], 1, p);
  wait_quiet();
  check_state(32'h0000_0f00);
endtask
