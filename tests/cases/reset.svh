bit traffic_run = 1'b0;
int traffic_alive = 0;

task automatic reset_configure();
  for (int p = 0; p < 4; p++) begin
    set_bitmap(150 + p, 64'h7);
    set_collective(150 + p, 1'b1, p, p[0], 1 + p, 2 + p % 2);
    set_tenant(1 + p, 32, 1023);
  end
endtask

// one client per lane until traffic_run falls or a reset voids its request
task automatic traffic_client(int lane);
  int chunk;
  int collective;
  traffic_alive++;
  collective = 150 + lane;
  while (traffic_run) begin
    grant(lane, 1 + lane, collective, chunk, 40);
    if (chunk < 0)
      break;
    send_chunk(collective, chunk, model.coll_participants[collective], lane, 1'b0, $urandom_range(0, 2));
    cycles($urandom_range(0, 6));
  end
  traffic_alive--;
endtask

task automatic start_traffic();
  traffic_run = 1'b1;
  for (int lane = 0; lane < 4; lane++) begin
    automatic int i = lane;
    fork
      traffic_client(i);
    join_none
  end
endtask

task automatic stop_traffic();
  int waited;
  traffic_run = 1'b0;
  waited = 0;
  while (traffic_alive != 0 && waited < 5000) begin
    @(posedge clk);
    waited++;
  end
  if (traffic_alive != 0)
    fail("traffic clients did not stop");
endtask

// an access of each port in the first cycle after the reset ends
task automatic queue_first_cycle_probes();
  void'(send(0, 150, (0 << 14) | (3 << 6) | 1, 1, random_data(1'b0)));
  void'(request(1, 2, 151));
endtask

task automatic expect_swept();
  check_state(32'h1e);
  for (int p = 0; p < 4; p++) begin
    apb_expect(ADDRESS_COLL + 12'(4 * (150 + p)), 32'd0, 32'hffff, "collective after core reset");
    apb_expect(12'(8 * (150 + p)), 32'd0, 32'hffff_ffff, "bitmap after core reset");
  end
  apb_expect(ADDRESS_QUOTA + 16, 32'd0, 32'h1ff, "quota after core reset");
  apb_expect(ADDRESS_QUANTUM + 16, 32'd0, 32'h3ff, "quantum after core reset");
endtask

task automatic short_traffic();
  int chunk;
  for (int p = 0; p < 4; p++) begin
    open_chunk(p, 1 + p, 150 + p, chunk);
    send_chunk(150 + p, chunk, model.coll_participants[150 + p], (p + 1) % 4);
  end
  wait_quiet();
endtask

// core reset alone in mid-traffic, with accesses during it and in its first cycle after
task automatic reset_core_in_traffic();
  logic [31:0] data;
  bit slverr;
  bit completed;

  reset_configure();
  start_traffic();
  cycles(160);
  traffic_run = 1'b0;

  @(posedge clk);
  #(period_ns * 0.37);
  rst_n = 1'b0;
  model.reset_core();
  fork
    begin
      apb_access(1'b0, ADDRESS_STATUS, 32'd0, data, slverr, completed);
      if (!completed || data != 32'd0)
        fail($sformatf("STATUS read during core reset: completed %0d pslverr %0d data %h", completed, slverr, data));
      apb_access(1'b1, ADDRESS_QUOTA + 16, 32'd9, data, slverr, completed);
      if (!completed || !slverr)
        fail("QUOTA write during core reset did not end with pslverr");
    end
  join_none
  #(period_ns * (CORE_RESET_CYCLES - 1));
  queue_first_cycle_probes();
  #(period_ns);
  rst_n = 1'b1;
  wait_core_ready();
  stop_traffic();
  wait_quiet();
  expect_swept();
  reset_configure();
  short_traffic();
  check_state(32'h1e);
endtask

// apb reset alone during an access and in mid-traffic, with an access in its first cycle after
task automatic reset_apb_in_traffic();
  logic [31:0] data;
  bit slverr;
  bit completed;

  reset_configure();
  start_traffic();
  cycles(100);
  fork
    apb_access(1'b0, ADDRESS_COLL + 12'(4 * 151), 32'd0, data, slverr, completed);
  join_none
  wait (apb_psel === 1'b1 && apb_penable === 1'b1);
  #3.1;
  apb_presetn = 1'b0;
  #(10.0 * APB_RESET_CYCLES);
  apb_presetn = 1'b1;
  apb_expect(ADDRESS_COLL + 12'(4 * 152), model.collective_word(152), 32'hffff, "collective after APB reset");
  cycles(200);
  stop_traffic();
  wait_quiet();
  check_state(32'h1e);
  for (int p = 0; p < 4; p++)
    apb_expect(ADDRESS_COLL + 12'(4 * (150 + p)), model.collective_word(150 + p), 32'hffff, "collective kept");
endtask

// each reset at its minimum length, alone and together
task automatic reset_minimum_lengths();
  fork
    core_reset(CORE_RESET_CYCLES);
    apb_reset(APB_RESET_CYCLES);
  join
  wait_core_ready();
  expect_swept();
  reset_configure();
  short_traffic();

  core_reset(CORE_RESET_CYCLES);
  wait_core_ready();
  expect_swept();
  reset_configure();
  short_traffic();

  apb_reset(APB_RESET_CYCLES);
  for (int p = 0; p < 4; p++)
    apb_expect(ADDRESS_COLL + 12'(4 * (150 + p)), model.collective_word(150 + p), 32'hffff, "collective kept");
  short_traffic();
  check_state(32'h1e);
endtask

// apb write cycles, counted on the core clock
task automatic measure_apb_write(output int length);
  int start;
  start = now;
  apb_write(ADDRESS_QUANTUM + 16, 32'd1023);
  length = now - start;
endtask

task automatic reset_during_transfer();
  logic [31:0] data;
  bit slverr;
  bit completed;
  int length;
  int chunk;
  int free_before;

  reset_configure();
  measure_apb_write(length);
  $display("an APB write takes %0d core cycles", length);

  // apb reset at every core cycle of an abort write, which may take effect at most once
  chunk = -1;
  for (int offset = 0; offset <= length + 2; offset++) begin
    if (chunk < 0) begin
      open_chunk(0, 1, 150, chunk);
      void'(send(0, 150, chunk, 0, random_data(1'b0)));
      wait_quiet(8);
    end
    free_before = model.free_exact(0);
    fork
      apb_access(1'b1, ADDRESS_ABORT, command_word(chunk), data, slverr, completed);
    join_none
    wait (apb_psel === 1'b1);
    cycles(offset);
    #(period_ns * 0.3);
    apb_presetn = 1'b0;
    #(10.0 * APB_RESET_CYCLES);
    apb_presetn = 1'b1;
    while (apb_busy)
      @(posedge apb_pclk);
    cycles(30);

    // a release then returns the slot only if the abort took effect
    apb_write(ADDRESS_RELEASE, command_word(chunk));
    cycles(30);
    apb_read(ADDRESS_FREE, data);
    model.now = now;
    if (int'(data[8:0]) == free_before + 1) begin
      model.abort(chunk);
      model.release_held(chunk);
      chunk = -1;
    end else if (int'(data[8:0]) == free_before) begin
      model.release_held(chunk);
    end else begin
      fail($sformatf("APB reset at cycle %0d of an abort write: %0d free slots, expected %0d or %0d", offset,
                     data[8:0], free_before, free_before + 1));
    end
    apb_expect(ADDRESS_ABORT_CLOSED, 32'd0, 32'hffff, "aborts of a closed slot");
  end
  if (chunk >= 0)
    retire_chunk(chunk);
  wait_quiet();
  check_state(32'h1e);

  // core reset at every core cycle of a quota write, which is either lost or done
  for (int offset = 0; offset <= length + 2; offset += 2) begin
    fork
      apb_access(1'b1, ADDRESS_QUOTA + 32, 32'd7, data, slverr, completed);
    join_none
    wait (apb_psel === 1'b1);
    cycles(offset);
    core_reset(CORE_RESET_CYCLES);
    while (apb_busy)
      @(posedge apb_pclk);
    if (!completed)
      fail($sformatf("core reset at cycle %0d of a write left the APB access open", offset));
    wait_core_ready();
    apb_read(ADDRESS_QUOTA + 32, data);
    if (data[8:0] == 9'd7 && slverr)
      fail($sformatf("core reset at cycle %0d: a write ended with pslverr but took effect", offset));
    else if (data[8:0] != 9'd7 && data[8:0] != 9'd0)
      fail($sformatf("core reset at cycle %0d: quota reads %0d after a write of 7", offset, data[8:0]));
    model.quota[2] = int'(data[8:0]);
  end
  reset_configure();
  short_traffic();
  check_state(32'h1e);
endtask

// The top's and the slices' synchronizers add two cycles each and the slices' sweeps end last, so the
// core is ready exactly four cycles later than in test mode, where both are bypassed.
task automatic reset_release_order();
  int functional;
  int bypassed;

  fork
    core_reset();
    ready_after_release(functional);
  join
  test_mode = 1'b1;
  fork
    core_reset();
    ready_after_release(bypassed);
  join
  test_mode = 1'b0;
  if (functional - bypassed != 4)
    fail($sformatf("core ready %0d cycles after the release of rst_n, %0d in test mode, not 4 fewer", functional,
                   bypassed));
endtask

task automatic test_reset();
  $display("case: core reset alone in mid-traffic");
  fork reset_core_in_traffic(); join
  $display("case: APB reset alone in mid-traffic");
  fork reset_apb_in_traffic(); join
  $display("case: minimum lengths alone and together");
  fork reset_minimum_lengths(); join
  $display("case: resets in every cycle of an APB transfer");
  fork reset_during_transfer(); join
  $display("case: release order of the reset synchronizers");
  fork reset_release_order(); join
endtask
