bit feed_run = 1'b0;
int feeders_alive = 0;

// slice i's chunks on link i, four contributions each, granted while the link queue runs low
task automatic feed_link(int lane, int collective, int depth);
  int chunk;
  feeders_alive++;
  while (feed_run) begin
    if (link_queue[lane].size() >= depth) begin
      @(posedge clk);
      continue;
    end
    grant(lane, model.coll_tenant[collective], collective, chunk, 1000);
    if (chunk < 0)
      break;
    send_chunk(collective, chunk, 4, lane);
  end
  feeders_alive--;
endtask

task automatic stream_configure(int first_collective, bit format, int first_tenant);
  for (int p = 0; p < 4; p++) begin
    set_bitmap(first_collective + p, 64'hf);
    set_collective(first_collective + p, 1'b1, p, format, first_tenant + p, 4);
    set_tenant(first_tenant + p, 64, 1023);
  end
endtask

task automatic stream(int first_collective, int warmup, int window, output real rate);
  feed_run = 1'b1;
  for (int lane = 0; lane < 4; lane++) begin
    automatic int i = lane;
    fork
      feed_link(i, first_collective + i, 16);
    join_none
  end
  measure(warmup, window, rate);
  feed_run = 1'b0;
  wait (feeders_alive == 0);
  wait_quiet();
endtask

task automatic test_workload();
  real fp32_rate;
  real bf16_rate;

  stream_configure(10, 1'b0, 1);
  stream_configure(20, 1'b1, 5);
  stream(10, 150, 1500, fp32_rate);
  stream(20, 150, 1500, bf16_rate);
  check_state(32'h1fe);

  $display("FIGURE fp32_beats_per_cycle %.4f", fp32_rate);
  $display("FIGURE bf16_beats_per_cycle %.4f", bf16_rate);
  $display("FIGURE adder_lanes %0d", LANES);
  $display("FIGURE grant_latency_cycles %0d", grant_latency);
  $display("FIGURE cycles %0d", now);
  if (fp32_rate / LANES < 0.975)
    fail($sformatf("fp32 rate %.4f beats per cycle is below 0.975 per lane", fp32_rate));
  if (bf16_rate / LANES < 0.4875)
    fail($sformatf("bf16 rate %.4f beats per cycle is below 0.4875 per lane", bf16_rate));
endtask

// every contribution goes to a random slice on a random link
task automatic test_uniform();
  int chunks [4][$];
  int chunk;
  int start_beats;
  int start;
  real rate;

  stream_configure(10, 1'b0, 1);
  for (int round = 0; round < 24; round++)
    for (int p = 0; p < 4; p++) begin
      open_chunk(p, 1 + p, 10 + p, chunk);
      chunks[p].push_back(chunk);
    end
  for (int round = 0; round < 24; round++) begin
    for (int p = 0; p < 4; p++)
      send_chunk(10 + p, chunks[p][round], 4, -1);
  end
  cycles(60);
  start_beats = beats_total;
  start = now;
  cycles(200);
  rate = real'(beats_total - start_beats) / real'(now - start);
  wait_quiet();
  check_state(32'h1e);
  $display("FIGURE uniform_fp32_beats_per_cycle %.4f", rate);
  $display("FIGURE cycles %0d", now);
endtask

// R9, one bf16 contribution ahead of a run of fp32 ones on every link
task automatic test_mixed();
  int fp32_chunks [4][$];
  int bf16_chunks [4][$];
  int chunk;
  int first [4];
  int last [4];
  int beats [4];
  real rate;
  real slowest;

  stream_configure(10, 1'b0, 1);
  stream_configure(20, 1'b1, 5);
  for (int round = 0; round < 3; round++)
    for (int p = 0; p < 4; p++) begin
      open_chunk(p, 5 + p, 20 + p, chunk);
      bf16_chunks[p].push_back(chunk);
      for (int k = 0; k < 6; k++) begin
        open_chunk(p, 1 + p, 10 + p, chunk);
        fp32_chunks[p].push_back(chunk);
      end
    end

  slowest = 4.0;
  rate = 0.0;
  for (int round = 0; round < 3; round++) begin
    for (int p = 0; p < 4; p++) begin
      send_chunk(20 + p, bf16_chunks[p][round], 4, p);
      for (int k = 0; k < 6; k++)
        send_chunk(10 + p, fp32_chunks[p][6 * round + k], 4, p);
    end

    // the fp32 run of each link is timed over its last twelve contributions, after any bf16 backlog
    for (int p = 0; p < 4; p++) begin
      first[p] = -1;
      last[p] = 0;
      beats[p] = 0;
    end
    while (!links_idle()) begin
      @(posedge clk);
      for (int p = 0; p < 4; p++) begin
        if (link_busy[p] && link_queue[p].size() <= 11 && first[p] < 0)
          first[p] = now;
        if (first[p] >= 0 && contrib_valid[p] && contrib_ready[p]) begin
          beats[p]++;
          last[p] = now;
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      real link_rate;
      link_rate = real'(beats[p]) / real'(last[p] - first[p] + 1);
      rate += link_rate;
      if (link_rate < slowest)
        slowest = link_rate;
    end
    wait_quiet();
  end
  check_state(32'h1fe);
  $display("FIGURE mixed_fp32_beats_per_cycle %.4f", rate / 3.0);
  $display("FIGURE cycles %0d", now);
  if (slowest < 0.95 * LANES / 4.0)
    fail($sformatf("an fp32 run after a bf16 contribution reached only %.3f beats per cycle", slowest));
endtask
