module cre_ingress_link (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         core_ready,

  input  logic         contrib_valid,
  output logic         contrib_ready,
  input  logic [127:0] contrib_data,
  input  logic [31:0]  contrib_header,

  output logic         lookup_request,
  output logic [7:0]   lookup_collective,
  output logic [5:0]   lookup_participant,
  input  logic         lookup_grant,
  input  logic         lookup_done,
  input  logic         lookup_member,
  input  logic [4:0]   lookup_tenant,
  input  logic [6:0]   lookup_participants,
  input  logic         lookup_format,

  output logic [3:0]   head_request,
  output logic         head_last,
  output logic [127:0] head_data,
  output logic [31:0]  head_tag,
  input  logic         beat_pop
);

  localparam int DEPTH = 8;
  localparam int ENTRIES = 4;

  // port flops
  logic         port_valid;
  logic         port_ready;
  logic         port_clk;
  logic [127:0] port_data;
  logic [31:0]  port_header;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= contrib_valid;
      port_ready <= contrib_ready;
    end
  end

  cre_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (contrib_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= contrib_data;
    port_header <= contrib_header;
  end

  // framing
  // A beat whose number is not the expected one is accepted and discarded. After a core
  // reset this removes the tail of a contribution that was cut by the reset.
  logic       accepted;
  logic       keep;
  logic       start;
  logic [1:0] expected_beat;

  assign accepted = port_valid & port_ready;
  assign keep = accepted & (port_header[1:0] == expected_beat);
  assign start = keep & (expected_beat == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      expected_beat <= 2'd0;
    end else if (keep) begin
      expected_beat <= expected_beat + 2'd1;
    end
  end

  // beat fifo
  // Seven entries of storage and a head register hold the eight beats. The head is
  // loaded from storage or straight from the port flop, so the crossbar reads a flop.
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] beat_count;
  logic [3:0] beat_count_next;
  logic       discard;
  logic       remove;
  logic       refill;
  logic       to_head;
  logic       head_load;
  logic       store;

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    return (pointer == 3'(DEPTH - 2)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // The head is refilled from storage whenever storage holds a beat, so the select of
  // the read multiplexer comes from flops and only its enable waits for the pop.
  assign remove = beat_pop | discard;
  assign refill = beat_count > 4'd1;
  assign to_head = keep & ((remove & ~refill) | (beat_count == 4'd0));
  assign head_load = (remove & refill) | to_head;
  assign store = keep & ~to_head;

  logic [127:0] beat_data [DEPTH - 1];

  for (genvar i = 0; i < DEPTH - 1; i++) begin : g_beat
    logic         entry_clk;
    logic [127:0] entry_data;

    cre_clock_gate u_gate (
      .clk         (clk),
      .enable      (store && write_pointer == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= port_data;
    end

    assign beat_data[i] = entry_data;
  end

  // head register
  logic         head_clk;
  logic [127:0] head_next;

  assign head_next = refill ? beat_data[read_pointer] : port_data;

  cre_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_next;
  end

  always_comb begin
    beat_count_next = beat_count;
    if (keep) begin
      beat_count_next = beat_count_next + 4'd1;
    end
    if (remove) begin
      beat_count_next = beat_count_next - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      beat_count <= 4'd0;
    end else begin
      if (store) begin
        write_pointer <= advance(write_pointer);
      end
      if (remove && refill) begin
        read_pointer <= advance(read_pointer);
      end
      beat_count <= beat_count_next;
    end
  end

  // ready
  // A beat can still arrive under the current ready and another under the new one, so
  // ready is computed as if both will come.
  logic [4:0] committed;

  assign committed = 5'(beat_count_next) + 5'(contrib_ready) + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      contrib_ready <= 1'b0;
    end else begin
      contrib_ready <= core_ready & (committed <= 5'(DEPTH));
    end
  end

  // contribution queue
  logic [29:0] entry_header [ENTRIES];
  logic [13:0] entry_result [ENTRIES];
  logic [2:0]  allocate_pointer;
  logic [2:0]  lookup_pointer;
  logic [2:0]  done_pointer;
  logic [2:0]  free_pointer;
  logic [13:0] result_word;

  assign result_word = {lookup_member, lookup_format, lookup_participants, lookup_tenant};

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        header_clk;
    logic        result_clk;
    logic [29:0] header_q;
    logic [13:0] result_q;

    cre_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (start && allocate_pointer[1:0] == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    cre_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (lookup_done && done_pointer[1:0] == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge header_clk) begin
      header_q <= port_header[31:2];
    end

    always_ff @(posedge result_clk) begin
      result_q <= result_word;
    end

    assign entry_header[i] = header_q;
    assign entry_result[i] = result_q;
  end

  // lookup request
  logic [29:0] lookup_header;

  assign lookup_header = entry_header[lookup_pointer[1:0]];
  assign lookup_request = (lookup_pointer != allocate_pointer) & (lookup_pointer == done_pointer);
  assign lookup_collective = lookup_header[29:22];
  assign lookup_participant = lookup_header[5:0];

  // head contribution
  logic [29:0] head_header;
  logic [13:0] head_result;
  logic        head_done;
  logic [1:0]  head_beat;
  logic [7:0]  head_collective;
  logic [7:0]  head_slot;
  logic [5:0]  head_epoch;
  logic [4:0]  head_tenant;
  logic [6:0]  head_participants;
  logic        head_format;
  logic        head_member;
  logic        head_end;
  logic [21:0] common_tag;

  assign head_header = entry_header[free_pointer[1:0]];
  assign head_result = entry_result[free_pointer[1:0]];
  assign head_collective = head_header[29:22];
  assign head_slot = head_header[19:12];
  assign head_epoch = head_header[11:6];
  assign head_member = head_result[13];
  assign head_format = head_result[12];
  assign head_participants = head_result[11:5];
  assign head_tenant = head_result[4:0];

  assign head_done = free_pointer != done_pointer;
  assign head_end = head_beat == 2'd3;

  // The beats of a contribution from a non-member are discarded one per cycle, like a send.
  assign discard = head_done & ~head_member & ((head_beat != 2'd0) | (beat_count >= 4'd4));

  assign common_tag = {head_format, head_tenant, head_epoch, head_slot, head_beat};

  always_comb begin
    case (head_beat)
      2'd0: head_tag = {3'd0, head_participants, common_tag};
      2'd1: head_tag = {2'd0, head_collective, common_tag};
      default: head_tag = {10'd0, common_tag};
    endcase
  end

  // crossbar request
  // The request is registered from the head's next state, once with and once without a
  // removal in this cycle, so the crossbar's choice starts from flops and the pop, which
  // comes back from the crossbar late in the cycle, only selects between the two.
  logic [2:0] done_next;
  logic [2:0] free_removed;
  logic [1:0] beat_removed;
  logic [3:0] count_kept;
  logic [3:0] count_removed;
  logic [3:0] request_kept;
  logic [3:0] request_removed;

  function automatic logic [3:0] request_of(input logic [2:0] pointer, input logic [1:0] beat,
                                            input logic [3:0] count);
    logic [29:0] header;
    logic        member;
    logic        whole;
    header = entry_header[pointer[1:0]];
    member = (lookup_done && done_pointer == pointer) ? lookup_member : entry_result[pointer[1:0]][13];
    whole = (pointer != done_next) & (beat == 2'd0) & (count >= 4'd4) & member;
    return whole ? (4'd1 << header[21:20]) : 4'd0;
  endfunction

  assign done_next = lookup_done ? done_pointer + 3'd1 : done_pointer;
  assign free_removed = head_end ? free_pointer + 3'd1 : free_pointer;
  assign beat_removed = head_beat + 2'd1;
  assign count_kept = beat_count + 4'(keep);
  assign count_removed = count_kept - 4'd1;
  assign request_kept = request_of(free_pointer, head_beat, count_kept);
  assign request_removed = request_of(free_removed, beat_removed, count_removed);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_request <= 4'd0;
      head_last <= 1'b0;
    end else begin
      head_request <= remove ? request_removed : request_kept;
      head_last <= remove ? (beat_removed == 2'd3) : head_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      allocate_pointer <= 3'd0;
      lookup_pointer <= 3'd0;
      done_pointer <= 3'd0;
      free_pointer <= 3'd0;
      head_beat <= 2'd0;
    end else begin
      if (start) begin
        allocate_pointer <= allocate_pointer + 3'd1;
      end
      if (lookup_grant) begin
        lookup_pointer <= lookup_pointer + 3'd1;
      end
      if (lookup_done) begin
        done_pointer <= done_pointer + 3'd1;
      end
      if (remove) begin
        head_beat <= head_beat + 2'd1;
      end
      if (remove && head_end) begin
        free_pointer <= free_pointer + 3'd1;
      end
    end
  end

endmodule
