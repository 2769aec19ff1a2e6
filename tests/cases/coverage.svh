// a read of ABORT returns 0 and issues nothing

task automatic coverage_abort_read();
  apb_expect(ADDRESS_ABORT, 32'd0, 32'hffff_ffff, "read of ABORT");
  cycles(40);
  check_counters();
endtask

// aborts of closed slots while one slice is granted every other cycle and drops closed-slot contributions
task automatic coverage_aborts_in_grants();
  int ids [4][$];
  int status;
  logic [15:0] handle;
  int grants;

  for (int lane = 0; lane < 4; lane++) begin
    set_bitmap(40 + lane, 64'h1);
    set_collective(40 + lane, 1'b1, 0, 1'b0, 1 + lane, 1);
    set_tenant(1 + lane, 40, 1023);
  end

  for (int lane = 0; lane < 4; lane++)
    for (int k = 0; k < 400; k++)
      ids[lane].push_back(request(lane, 1 + lane, 40 + lane));
  for (int k = 0; k < 96; k++)
    void'(send(k % 4, 40, (0 << 14) | ((170 + k % 64) << 6) | 1, 0, 512'd0, 6));
  cycles(30);
  // The model dates an abort from the end of its APB write, but the slice is held out of
  // arbitration from the raise, which comes earlier, so the date is set at the start as well.
  for (int k = 0; k < 4; k++) begin
    model.abort_cycle[0] = now;
    abort_chunk(((250 + k) << 6) | 1);
    cycles(k);
  end

  grants = 0;
  for (int lane = 0; lane < 4; lane++) begin
    foreach (ids[lane][k]) begin
      wait_answer(ids[lane][k], status, handle);
      if (status == STATUS_GRANTED)
        grants++;
    end
  end
  if (grants != 160)
    fail($sformatf("%0d grants to four tenants of quota 40, expected 160", grants));
  wait_quiet();
  check_state(32'h1e);
endtask

// the core and APB resets follow their pins in test mode, which shortens the release

task automatic ready_after_release(output int length);
  int waited;
  waited = 0;
  @(posedge rst_n);
  while (sched_req_ready !== 1'b1 || contrib_ready !== 4'hf) begin
    @(posedge clk);
    if (++waited > 2000)
      break;
  end
  length = since_release;
  wait_core_ready();
endtask

task automatic coverage_test_mode_reset();
  int functional;
  int bypassed;
  int chunk;

  fork
    core_reset();
    ready_after_release(functional);
  join

  test_mode = 1'b1;
  fork
    core_reset();
    ready_after_release(bypassed);
  join
  $display("core ready %0d cycles after the release of rst_n, %0d in test mode", functional, bypassed);
  if (bypassed > functional - 2)
    fail($sformatf("core ready %0d cycles after the release in test mode, %0d without", bypassed, functional));

  apb_reset();
  set_bitmap(44, 64'h3);
  set_collective(44, 1'b1, 2, 1'b1, 9, 2);
  set_tenant(9, 4, 64);
  apb_expect(ADDRESS_COLL + 12'(4 * 44), model.collective_word(44), 32'hffff, "collective 44 in test mode");
  open_chunk(1, 9, 44, chunk);
  send_chunk(44, chunk, 2, -1);
  wait_quiet();
  check_state(32'h200);
  test_mode = 1'b0;
endtask

// a drop counter stops at 0xFFFF, and a write clears it

task automatic coverage_counter_saturation();
  localparam int DROPS = 65536 + 16;
  logic [31:0] data;
  int expected;

  set_bitmap(45, 64'h1);
  set_collective(45, 1'b0, 3, 1'b0, 10, 1);
  for (int batch = 0; batch < DROPS / 1024; batch++) begin
    for (int k = 0; k < 1024; k++)
      void'(send(k % 4, 45, 0, 1 + k % 63, 512'd0));
    if (batch == 62) begin
      wait_links_idle();
      cycles(8);
      apb_expect(ADDRESS_NONMEMBER, 32'(model.count_nonmember), 32'hffff, "non-member drops below the limit");
    end
    wait_links_idle(40000);
  end
  for (int k = 0; k < DROPS % 1024; k++)
    void'(send(k % 4, 45, 0, 1 + k % 63, 512'd0));
  wait_quiet();

  expected = model.count_nonmember > 32'hffff ? 32'hffff : model.count_nonmember;
  if (model.count_nonmember != DROPS)
    fail($sformatf("the model counted %0d non-member drops, %0d were sent", model.count_nonmember, DROPS));
  apb_expect(ADDRESS_NONMEMBER, 32'(expected), 32'hffff_ffff, "saturated non-member drops");
  apb_write(ADDRESS_NONMEMBER, 32'hffff_ffff);
  model.count_nonmember = 0;
  apb_read(ADDRESS_NONMEMBER, data);
  if (data != 32'd0)
    fail($sformatf("non-member drops read %h after the clear", data));
  check_counters();
endtask

task automatic test_coverage();
  $display("case: read of ABORT");
  fork coverage_abort_read(); join
  $display("case: aborts under a stream of grants to one slice");
  fork coverage_aborts_in_grants(); join
  $display("case: resets in test mode");
  fork coverage_test_mode_reset(); join
  $display("case: drop counter saturation");
  fork coverage_counter_saturation(); join
endtask
