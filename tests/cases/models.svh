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

task automatic test_models();
  $display("case: back to back contributions to one slot and bank");
  models_back_to_back();
  fresh_start();
  $display("case: scrubber against a completing slot and reuse over the epoch wrap");
  models_scrub_and_wrap();
endtask
