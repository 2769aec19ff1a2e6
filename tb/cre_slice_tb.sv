`timescale 1ns/1ps

module cre_slice_tb;
  import cre_ref_pkg::*;

  parameter int LANES = 4;

  localparam logic [1:0] CODE_OPEN = 2'd0;
  localparam logic [1:0] CODE_ABORT = 2'd1;
  localparam logic [1:0] CODE_RELEASE = 2'd2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4715 clk = ~clk;

  // slice ports

  logic         in_valid = 1'b0;
  logic [127:0] in_data = 128'd0;
  logic [31:0]  in_tag = 32'd0;
  logic         in_ready;
  logic         cmd_valid = 1'b0;
  logic [1:0]   cmd_code = 2'd0;
  logic [7:0]   cmd_slot = 8'd0;
  logic [5:0]   cmd_epoch = 6'd0;
  logic [4:0]   cmd_tenant = 5'd0;
  logic         free_valid;
  logic [7:0]   free_slot;
  logic [4:0]   free_tenant;
  logic         free_ready = 1'b1;
  logic         event_valid;
  logic [2:0]   event_code;
  logic         out_valid;
  logic [127:0] out_data;
  logic [31:0]  out_header;
  logic         out_ready = 1'b1;
  logic [3:0]   scan_out;

  cre_slice #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_tag      (in_tag),
    .in_ready    (in_ready),
    .cmd_valid   (cmd_valid),
    .cmd_code    (cmd_code),
    .cmd_slot    (cmd_slot),
    .cmd_epoch   (cmd_epoch),
    .cmd_tenant  (cmd_tenant),
    .free_valid  (free_valid),
    .free_slot   (free_slot),
    .free_tenant (free_tenant),
    .free_ready  (free_ready),
    .event_valid (event_valid),
    .event_code  (event_code),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_header  (out_header),
    .out_ready   (out_ready)
  );

  int now = 0;
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("MISMATCH cycle %0d: %s", now, text);
  endfunction

  // chunks by slot, with the sum of their one contribution

  typedef struct {
    int epoch;
    int tenant;
    logic format;
    int collective;
    logic [511:0] data;
  } chunk_t;

  chunk_t chunks [int];
  int returns_expected [int];
  int results_expected [int];
  int returns_seen = 0;
  int results_seen = 0;
  int events_seen [8] = '{default: 0};

  // crossbar side: four beats per contribution, sent while the registered copy of in_ready is 1

  int send_queue [$];
  int send_slot = -1;
  int send_beat = 0;
  logic ready_copy = 1'b0;

  function automatic logic [31:0] tag(int slot, int beat);
    chunk_t chunk;
    logic [31:0] word;
    chunk = chunks[slot];
    word = {10'd0, chunk.format, 5'(chunk.tenant), 6'(chunk.epoch), 8'(slot), 2'(beat)};
    if (beat == 0)
      word[28:22] = 7'd1;
    if (beat == 1)
      word[29:22] = 8'(chunk.collective);
    return word;
  endfunction

  always @(posedge clk) begin
    bit send;
    now++;
    send = 1'b0;
    if (rst_n && ready_copy) begin
      if (send_slot < 0 && send_queue.size() != 0) begin
        send_slot = send_queue.pop_front();
        send_beat = 0;
      end
      send = send_slot >= 0;
    end
    in_valid <= send;
    if (send) begin
      in_data <= chunks[send_slot].data[128*send_beat +: 128];
      in_tag <= tag(send_slot, send_beat);
      send_beat++;
      if (send_beat == 4)
        send_slot = -1;
    end
    ready_copy <= in_ready === 1'b1;
  end

  // slot returns, which follow free_ready two edges later

  logic ready_seen [2] = '{default: 1'b1};

  always @(posedge clk) begin
    if (rst_n && free_valid === 1'b1) begin
      if (!ready_seen[1])
        fail($sformatf("slot %0d returned while free_ready was 0", free_slot));
      if (!returns_expected.exists(int'(free_slot)) || returns_expected[int'(free_slot)] == 0)
        fail($sformatf("slot %0d returned, which no chunk or release gave back", free_slot));
      else if (int'(free_tenant) != returns_expected[int'(free_slot)])
        fail($sformatf("slot %0d returned with tenant %0d, expected %0d", free_slot, free_tenant,
                       returns_expected[int'(free_slot)]));
      if (returns_expected.exists(int'(free_slot)))
        returns_expected.delete(int'(free_slot));
      returns_seen++;
    end else if (rst_n && free_valid !== 1'b0) begin
      fail("free_valid is unknown");
    end
    ready_seen[1] = ready_seen[0];
    ready_seen[0] = free_ready;
  end

  // events, of which this sequence expects none

  always @(posedge clk) begin
    if (rst_n && event_valid === 1'b1) begin
      events_seen[event_code]++;
      fail($sformatf("event %0d", event_code));
    end else if (rst_n && event_valid !== 1'b0) begin
      fail("event_valid is unknown");
    end
  end

  // results, four beats each, checked against the sum of their chunk

  logic [127:0] result_beats [4];
  logic [31:0] result_headers [4];
  int result_beat = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid === 1'b1) begin
      result_beats[result_beat] = out_data;
      result_headers[result_beat] = out_header;
      result_beat++;
      if (result_beat == 4) begin
        check_result();
        result_beat = 0;
      end
    end else if (rst_n && out_valid !== 1'b0) begin
      fail("out_valid is unknown");
    end
  end

  function automatic void check_result();
    int slot;
    chunk_t chunk;
    logic [127:0] sum;
    logic [31:0] header;
    slot = int'(result_headers[0][21:14]);
    results_seen++;
    if (!results_expected.exists(slot)) begin
      fail($sformatf("result for slot %0d, which has no chunk waiting", slot));
      return;
    end
    results_expected.delete(slot);
    chunk = chunks[slot];
    for (int k = 0; k < 4; k++) begin
      header = {8'(chunk.collective), 2'd0, 8'(slot), 6'(chunk.epoch), 5'd0, chunk.format, 2'(k)};
      sum = beat_add(beat_negative_zero(chunk.format), chunk.data[128*k +: 128], chunk.format);
      if (result_headers[k] !== header)
        fail($sformatf("slot %0d beat %0d: header %h, expected %h", slot, k, result_headers[k], header));
      if (result_beats[k] !== sum)
        fail($sformatf("slot %0d beat %0d: data %h, expected %h", slot, k, result_beats[k], sum));
    end
  endfunction

  // commands, one every other cycle

  task automatic command(logic [1:0] code, int slot, int epoch, int tenant);
    @(posedge clk);
    cmd_valid <= 1'b1;
    cmd_code <= code;
    cmd_slot <= 8'(slot);
    cmd_epoch <= 6'(epoch);
    cmd_tenant <= 5'(tenant);
    @(posedge clk);
    cmd_valid <= 1'b0;
  endtask

  task automatic open_slot(int slot, int epoch, int tenant, logic format);
    chunk_t chunk;
    chunk.epoch = epoch;
    chunk.tenant = tenant;
    chunk.format = format;
    chunk.collective = 100 + slot % 50;
    chunk.data = cre_data::random_beats(format);
    chunks[slot] = chunk;
    command(CODE_OPEN, slot, epoch, tenant);
  endtask

  // one P = 1 contribution, which completes the chunk and gives the slot back
  task automatic contribute(int slot);
    send_queue.push_back(slot);
    results_expected[slot] = 1;
    returns_expected[slot] = chunks[slot].tenant;
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // A release waits at the head of the command queue while free_ready is 0 and the slot-return FIFO is full
  // of completions. The opens sent behind it must still land in the queue and be served in order.
  task automatic release_behind_full_returns();
    open_slot(200, 5, 7, 1'b0);
    cycles(4);
    command(CODE_ABORT, 200, 5, 0);
    cycles(20);

    @(posedge clk);
    free_ready <= 1'b0;
    for (int slot = 0; slot < 24; slot++)
      open_slot(slot, 1 + slot, 3, slot % 3 == 2);
    for (int slot = 0; slot < 24; slot++)
      contribute(slot);
    cycles(150);

    returns_expected[200] = 7;
    command(CODE_RELEASE, 200, 5, 0);
    for (int slot = 100; slot < 106; slot++)
      open_slot(slot, slot - 70, 4, slot % 2);
    cycles(200);

    @(posedge clk);
    free_ready <= 1'b1;
    for (int slot = 100; slot < 106; slot++)
      contribute(slot);
  endtask

  initial begin
    int waited;
    void'($urandom(1));
    $display("cre_slice at %0d lanes", LANES);
    cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    waited = 0;
    while (in_ready !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (in_ready !== 1'b1)
      fail("in_ready never rose after reset");
    cycles(8);

    release_behind_full_returns();

    waited = 0;
    while ((results_expected.size() != 0 || returns_expected.size() != 0) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    cycles(40);
    foreach (results_expected[slot])
      fail($sformatf("no result for slot %0d", slot));
    foreach (returns_expected[slot])
      fail($sformatf("slot %0d was never returned", slot));
    $display("results %0d, slot returns %0d, events 1 to 5: %0d %0d %0d %0d %0d", results_seen, returns_seen,
             events_seen[1], events_seen[2], events_seen[3], events_seen[4], events_seen[5]);
    if (errors != 0) begin
      $display("%0d mismatches", errors);
      $display("SLICE BENCH FAIL");
    end else begin
      $display("SLICE BENCH PASS");
    end
    $finish;
  end

  initial begin
    #20000.0;
    $display("watchdog: no verdict at cycle %0d", now);
    $display("SLICE BENCH FAIL");
    $finish;
  end

endmodule
