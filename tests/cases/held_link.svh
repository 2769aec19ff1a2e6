// Egress holds one result link for 8000 cycles under full load, and the other three links must keep carrying
// the results of all four slices.

bit traffic_on = 1'b0;
int traffic_requests [4][$];
int traffic_collectives [4][$];

// every lane asks every cycle, for a tenant of collectives drawn from the given range
task automatic traffic_lane_requests(int lane, int first, int last);
  int collective;
  while (traffic_on) begin
    while (lane_queue[lane].size() < 2) begin
      collective = $urandom_range(first, last);
      traffic_requests[lane].push_back(request(lane, model.coll_tenant[collective], collective));
      traffic_collectives[lane].push_back(collective);
    end
    @(posedge clk);
  end
endtask

// A granted chunk's contributions are sent at once, each on its slice's link with a chance of own_percent and on
// a random link otherwise.
task automatic traffic_lane_contributions(int lane, int own_percent);
  int status;
  logic [15:0] handle;
  int collective;
  int link;
  while (traffic_on || traffic_requests[lane].size() != 0) begin
    if (traffic_requests[lane].size() == 0) begin
      @(posedge clk);
      continue;
    end
    collective = traffic_collectives[lane].pop_front();
    wait_answer(traffic_requests[lane].pop_front(), status, handle);
    if (status != STATUS_GRANTED)
      continue;
    for (int k = 0; k < model.coll_participants[collective]; k++) begin
      link = $urandom_range(0, 99) < own_percent ? int'(handle[15:14]) : $urandom_range(0, 3);
      void'(send(link, collective, int'(handle), k, random_data(model.coll_format[collective])));
    end
  end
endtask

task automatic start_lane_traffic(int first, int last, int own_percent);
  traffic_on = 1'b1;
  for (int lane = 0; lane < 4; lane++) begin
    automatic int i = lane;
    fork
      traffic_lane_requests(i, first, last);
      traffic_lane_contributions(i, own_percent);
    join_none
  end
endtask

task automatic stop_lane_traffic();
  traffic_on = 1'b0;
  while (!lanes_idle())
    @(posedge clk);
  for (int lane = 0; lane < 4; lane++)
    while (traffic_requests[lane].size() != 0)
      @(posedge clk);
endtask

task automatic test_held_link();
  int held;
  int results_before;
  int results_held;

  if (!$value$plusargs("held_link=%d", held))
    held = 2;

  // collective c of tenant c in pool c mod 4, FP32 for even c, P = 2 for c < 4 and 1 above
  for (int c = 0; c < 8; c++) begin
    set_bitmap(c, 64'h3);
    set_collective(c, 1'b1, c % 4, c[0], c, c < 4 ? 2 : 1);
    set_tenant(c, 24, 1023);
  end

  start_lane_traffic(0, 7, 25);
  cycles(2000);
  results_before = results_total;
  ready_low_left[held] = 8000;
  cycles(8001);
  results_held = results_total - results_before;
  $display("held_link: %0d results in the 8000 cycles with result link %0d held, %0d in the 2000 before",
           results_held, held, results_before);
  if (results_held < 300)
    fail($sformatf("%0d results left in 8000 cycles with result link %0d held, expected at least 300", results_held,
                   held));
  stop_lane_traffic();
  wait_quiet();
  check_state(32'hff);
endtask
