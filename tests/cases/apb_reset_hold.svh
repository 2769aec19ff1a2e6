// A RELEASE held behind a release outstanding to its slice, for as long as egress holds the result links, is cut
// off by an APB reset of the minimum length. The access that follows at once must be served as after any APB
// reset, long before the links move, and the held release must be issued at most once.

bit hold_release_done = 1'b0;
bit hold_release_completed = 1'b0;
bit hold_release_slverr = 1'b0;
bit hold_edge_done = 1'b0;
bit hold_edge_completed = 1'b0;
bit hold_edge_slverr = 1'b0;
logic [31:0] hold_edge_data = 32'd0;
realtime hold_edge_end = 0;

task automatic hold_release_access(int handle);
  logic [31:0] data;
  bit slverr;
  bit completed;
  apb_access(1'b1, ADDRESS_RELEASE, command_word(handle), data, slverr, completed);
  hold_release_completed = completed;
  hold_release_slverr = slverr;
  hold_release_done = 1'b1;
endtask

task automatic hold_edge_access(bit write, logic [31:0] wdata);
  logic [31:0] data;
  bit slverr;
  bit completed;
  apb_edge_access(5.0, 1, write, ADDRESS_QUOTA + 12'(16 * 5), wdata, data, slverr, completed);
  hold_edge_data = data;
  hold_edge_slverr = slverr;
  hold_edge_completed = completed;
  hold_edge_end = $realtime;
  hold_edge_done = 1'b1;
endtask

// one round from a fresh core, with a read of QUOTA[5] or a write of 77 to it right after the APB reset
task automatic apb_reset_hold_round(bit write);
  int aborted [$];
  int handle;
  int held;
  int waited;
  int results_before;
  realtime rise;
  realtime ready_time;
  logic [31:0] data;
  string what;

  what = write ? "write of 77 to QUOTA[5]" : "read of QUOTA[5]";
  results_before = results_total;

  // tenants and collectives
  set_tenant(1, 300, 1023);
  apb_write(ADDRESS_QUOTA + 12'(16 * 5), 32'd9);
  model.quota[5] = 9;
  set_bitmap(10, 64'h1);
  set_collective(10, 1'b1, 0, 1'b0, 1, 1);
  set_bitmap(11, 64'h3);
  set_collective(11, 1'b1, 0, 1'b0, 1, 2);

  // sixteen chunks aborted and held
  for (int k = 0; k < 16; k++) begin
    open_chunk(0, 1, 11, handle);
    aborted.push_back(handle);
  end
  foreach (aborted[k])
    abort_chunk(aborted[k]);

  // egress holds every result link while pool 0 completes 24 chunks
  for (int l = 0; l < 4; l++)
    ready_low_left[l] = 1000000;
  for (int k = 0; k < 24; k++) begin
    open_chunk(0, 1, 10, handle);
    void'(send(0, 10, handle, 0, random_data(1'b0)));
  end
  cycles(2000);

  // releases one after another until one is held
  held = -1;
  foreach (aborted[k]) begin
    hold_release_done = 1'b0;
    fork
      hold_release_access(aborted[k]);
    join_none
    waited = 0;
    while (!hold_release_done && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (!hold_release_done) begin
      held = k;
      break;
    end
    if (!hold_release_completed || hold_release_slverr)
      fail($sformatf("release %0d of %h ended with pslverr %0d, completed %0d", k, aborted[k], hold_release_slverr,
                     hold_release_completed));
    model.now = now;
    model.release_held(aborted[k]);
  end
  if (held < 0)
    fail("no release was held behind an outstanding release");
  $display("apb_reset_hold: release %0d of %h held, %0d results delivered, %0d outstanding", held,
           held < 0 ? 0 : aborted[held], results_total - results_before, model.outstanding_results());

  // APB reset of the minimum length, then the access at once
  hold_edge_done = 1'b0;
  fork
    hold_edge_access(write, 32'd77);
  join_none
  wait (apb_presetn === 1'b0);
  wait (apb_presetn === 1'b1);
  rise = $realtime;
  cycles(3000);

  // egress lets the links go
  ready_time = $realtime;
  for (int l = 0; l < 4; l++)
    ready_low_left[l] = 0;
  if (!hold_edge_done)
    fail($sformatf("%s after the APB reset had not ended %0.0f ns after the reset, when result_ready rose", what,
                   ready_time - rise));
  wait (hold_edge_done);
  wait (hold_release_done);
  $display("apb_reset_hold: %s ended %0.0f ns after the APB reset with pslverr %0d%s", what, hold_edge_end - rise,
           hold_edge_slverr, write ? "" : $sformatf(", data %0d", hold_edge_data));
  if (!hold_edge_completed || hold_edge_slverr)
    fail($sformatf("%s ended with pslverr %0d, completed %0d", what, hold_edge_slverr, hold_edge_completed));
  else if (hold_edge_end - rise > 200.0)
    fail($sformatf("%s took %0.0f ns after the APB reset", what, hold_edge_end - rise));
  if (!write && hold_edge_data[8:0] != 9'd9)
    fail($sformatf("%s returned %0d, expected 9", what, hold_edge_data[8:0]));
  if (write) begin
    apb_read(ADDRESS_QUOTA + 12'(16 * 5), data);
    if (data[8:0] != 9'd77)
      fail($sformatf("QUOTA[5] reads %0d after the %s", data[8:0], what));
    model.quota[5] = 77;
  end

  // everything drains, and every chunk still held is released once
  wait_quiet();
  if (held >= 0)
    for (int k = held; k < aborted.size(); k++)
      release_chunk(aborted[k]);
  cycles(200);
  check_state(32'h22);
endtask

task automatic test_apb_reset_hold();
  apb_reset_hold_round(1'b0);
  fresh_start();
  apb_reset_hold_round(1'b1);
endtask
