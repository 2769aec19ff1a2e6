// One slot of each pool cycles while egress holds one result link at a time. A result that waits in the held
// link must leave before a later chunk with its header, or egress gives each chunk the other's sum, which the
// model sees as a wrong sum on the first of the two.

// tenant first + p is granted count slots of pool p for collective first + p, on lane p, all pools at once
task automatic hold_every_pool(int first, int count);
  int ids [4][$];
  int held [4];
  int status;
  logic [15:0] handle;

  held = '{default: 0};
  for (int attempt = 0; attempt < 20; attempt++) begin
    for (int p = 0; p < 4; p++)
      for (int k = held[p]; k < count; k++)
        ids[p].push_back(request(p, first + p, first + p, 1));
    for (int p = 0; p < 4; p++) begin
      while (ids[p].size() != 0) begin
        wait_answer(ids[p].pop_front(), status, handle);
        if (status == STATUS_GRANTED)
          held[p]++;
      end
    end
  end
  for (int p = 0; p < 4; p++)
    if (held[p] != count)
      fail($sformatf("tenant %0d holds %0d slots of pool %0d, wanted %0d", first + p, held[p], p, count));
endtask

task automatic test_same_header();
  int period;
  int overlap_cycles;

  if (!$value$plusargs("held_cycles=%d", period))
    period = 3000;

  // tenant 20 + p holds 255 slots of pool p
  for (int p = 0; p < 4; p++) begin
    set_bitmap(20 + p, 64'h3);
    set_collective(20 + p, 1'b1, p, 1'b0, 20 + p, 2);
    set_tenant(20 + p, 300, 1023);
    set_bitmap(10 + p, 64'h1);
    set_collective(10 + p, 1'b1, p, 1'b0, 2, 1);
  end
  set_tenant(2, 300, 1023);
  hold_every_pool(20, 255);
  wait_quiet();
  check_state(32'h00f0_0004);

  start_lane_traffic(10, 13, 100);
  overlap_cycles = 0;
  for (int link = 0; link < 4; link++) begin
    $display("same_header: result link %0d held from cycle %0d", link, now);
    ready_low_left[link] = period;
    for (int k = 0; k <= period; k++) begin
      @(posedge clk);
      foreach (model.awaiting[key])
        if (model.awaiting[key].size() > 1)
          overlap_cycles++;
    end
  end
  stop_lane_traffic();
  wait_quiet();
  $display("same_header: %0d results, %0d cycles with two completed chunks of one header awaiting their results",
           model.results, overlap_cycles);
  check_state(32'h00f0_0004);
endtask
