module cre_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [3:0]   out_valid,
  input  logic [511:0] out_data,
  input  logic [127:0] out_header,
  output logic [3:0]   out_ready,

  output logic [3:0]   result_valid,
  output logic [511:0] result_data,
  output logic [127:0] result_header,
  input  logic [3:0]   result_ready,

  output logic [3:0]   track_ready,
  output logic [3:0]   track_arrive,
  output logic [31:0]  track_arrive_slot,
  output logic [23:0]  track_arrive_epoch,
  output logic         track_allocate,
  output logic [1:0]   track_allocate_slice,
  output logic [1:0]   track_allocate_link,
  output logic [3:0]   track_depart,
  output logic [7:0]   track_depart_slice
);

  // slice buffers
  logic [3:0]   complete;
  logic [3:0]   first;
  logic [7:0]   first_slot [4];
  logic [5:0]   first_epoch [4];
  logic [3:0]   pop;
  logic [127:0] buffer_data [4];
  logic [24:0]  buffer_header [4];

  for (genvar s = 0; s < 4; s++) begin : g_buffer
    cre_result_buffer u_buffer (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .out_valid      (out_valid[s]),
      .out_data       (out_data[128*s +: 128]),
      .out_header     (out_header[32*s +: 32]),
      .out_ready      (out_ready[s]),
      .complete       (complete[s]),
      .first          (first[s]),
      .first_slot     (first_slot[s]),
      .first_epoch    (first_epoch[s]),
      .pop            (pop[s]),
      .head_data      (buffer_data[s]),
      .head_header    (buffer_header[s])
    );
  end

  // link credits
  // Each result link has a buffer of seven beats next to its port register and returns a
  // registered credit for every beat that leaves it. A link is given a result only when its
  // credits cover all four beats, and three credits are still away on a link's last beat, so
  // seven places keep it at one beat per cycle.
  localparam int PLACES = 7;

  logic [3:0] credit_return;
  logic [2:0] credit [4];
  logic [3:0] credit_ok;
  logic [3:0] credit_three;
  logic [3:0] credit_four;
  logic [3:0] credit_five;

  // link state
  logic [3:0] busy;
  logic [3:0] link_select [4];
  logic [1:0] link_beat [4];
  logic [3:0] send;
  logic [3:0] finishing;
  logic [3:0] room;
  logic [3:0] free;

  for (genvar l = 0; l < 4; l++) begin : g_send
    assign send[l] = busy[l] & credit_ok[l];
    assign finishing[l] = send[l] & (link_beat[l] == 2'd3);

    // credit after this cycle's send and return, at least four
    always_comb begin
      case ({send[l], credit_return[l]})
        2'b00: room[l] = credit_four[l];
        2'b01: room[l] = credit_three[l];
        2'b10: room[l] = credit_five[l];
        default: room[l] = credit_four[l];
      endcase
    end

    assign free[l] = (~busy[l] | finishing[l]) & room[l];
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pop[s] = 1'b0;
      for (int l = 0; l < 4; l++) begin
        pop[s] = pop[s] | (send[l] & link_select[l][s]);
      end
    end
  end

  // results waiting per slice
  logic [1:0] waiting [4];
  logic [3:0] held;
  logic [3:0] available;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      held[s] = 1'b0;
      for (int l = 0; l < 4; l++) begin
        held[s] = held[s] | (busy[l] & ~finishing[l] & link_select[l][s]);
      end
      available[s] = (waiting[s] != 2'd0) & ~held[s];
    end
  end

  // allocation
  // At most one result is given to a link in each cycle, to the first free link and from
  // the first slice with a result waiting, both round robin. A link that is sending its
  // last beat counts as free when its credits allow, and the choice takes effect in the
  // next cycle.
  logic [1:0] link_pointer;
  logic [1:0] slice_pointer;
  logic       link_found;
  logic       slice_found;
  logic [1:0] link_choice;
  logic [1:0] slice_choice;
  logic       allocate;
  logic [3:0] taken;

  always_comb begin
    link_found = 1'b0;
    link_choice = link_pointer;
    slice_found = 1'b0;
    slice_choice = slice_pointer;
    for (int k = 0; k < 4; k++) begin
      if (!link_found && free[2'(link_pointer + 2'(k))]) begin
        link_found = 1'b1;
        link_choice = 2'(link_pointer + 2'(k));
      end
      if (!slice_found && available[2'(slice_pointer + 2'(k))]) begin
        slice_found = 1'b1;
        slice_choice = 2'(slice_pointer + 2'(k));
      end
    end
  end

  assign allocate = link_found & slice_found;
  assign taken = allocate ? (4'd1 << slice_choice) : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        waiting[s] <= 2'd0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        waiting[s] <= waiting[s] + 2'(complete[s]) - 2'(taken[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_pointer <= 2'd0;
      slice_pointer <= 2'd0;
      busy <= 4'd0;
      credit_ok <= 4'hf;
      credit_three <= 4'hf;
      credit_four <= 4'hf;
      credit_five <= 4'hf;
      for (int l = 0; l < 4; l++) begin
        link_select[l] <= 4'd0;
        link_beat[l] <= 2'd0;
        credit[l] <= 3'(PLACES);
      end
    end else begin
      if (allocate) begin
        link_pointer <= link_choice + 2'd1;
        slice_pointer <= slice_choice + 2'd1;
      end
      for (int l = 0; l < 4; l++) begin
        logic [2:0] credit_next;
        credit_next = credit[l] - 3'(send[l]) + 3'(credit_return[l]);
        credit[l] <= credit_next;
        credit_ok[l] <= credit_next != 3'd0;
        credit_three[l] <= credit_next >= 3'd3;
        credit_four[l] <= credit_next >= 3'd4;
        credit_five[l] <= credit_next >= 3'd5;
        if (allocate && link_choice == 2'(l)) begin
          busy[l] <= 1'b1;
          link_select[l] <= 4'd1 << slice_choice;
          link_beat[l] <= 2'd0;
        end else if (send[l]) begin
          busy[l] <= ~finishing[l];
          link_beat[l] <= link_beat[l] + 2'd1;
        end
      end
    end
  end

  // results in the merge and the links, for the pools' epoch choice
  // A result is reported from its first beat in the slice buffer until its last beat leaves
  // a result port.
  always_ff @(posedge clk) begin
    if (rst) begin
      track_ready <= 4'd0;
      track_arrive <= 4'd0;
      track_allocate <= 1'b0;
    end else begin
      track_ready <= out_ready;
      track_arrive <= first;
      track_allocate <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      track_allocate_slice <= slice_choice;
      track_allocate_link <= link_choice;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_arrive
    logic       arrive_clk;
    logic [7:0] slot_q;
    logic [5:0] epoch_q;

    cre_clock_gate u_arrive_gate (
      .clk         (clk),
      .enable      (first[s]),
      .test_enable (scan_en),
      .gated_clk   (arrive_clk)
    );

    always_ff @(posedge arrive_clk) begin
      slot_q <= first_slot[s];
      epoch_q <= first_epoch[s];
    end

    assign track_arrive_slot[8*s +: 8] = slot_q;
    assign track_arrive_epoch[6*s +: 6] = epoch_q;
  end

  for (genvar l = 0; l < 4; l++) begin : g_port
    // wire stage
    // The word chosen from the slice buffers is registered once on its way along the north
    // strip, and the link buffer takes it next to the result pins.
    logic         stage_clk;
    logic         stage_valid;
    logic [154:0] stage_word;
    logic [154:0] stage_next;

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= send[l];
      end
    end

    cre_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (send[l]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    // one-hot select
    always_comb begin
      stage_next = '0;
      for (int s = 0; s < 4; s++) begin
        stage_next = stage_next | ({155{link_select[l][s]}} & {buffer_header[s], 2'(s), buffer_data[s]});
      end
    end

    always_ff @(posedge stage_clk) begin
      stage_word <= stage_next;
    end

    // link buffer, six entries of storage behind a head register
    logic         valid_q;
    logic         returned;
    logic         load;
    logic         take;
    logic [2:0]   write_pointer;
    logic [2:0]   read_pointer;
    logic [2:0]   count;
    logic         present;
    logic         stored;
    logic         to_head;
    logic         store;
    logic [154:0] entry [PLACES - 1];

    // An empty port register or a transfer at this edge loads the next beat.
    assign load = ~valid_q | result_ready[l];
    assign present = count != 3'd0;
    assign stored = count > 3'd1;
    assign take = load & present;
    assign to_head = stage_valid & ((take & ~stored) | ~present);
    assign store = stage_valid & ~to_head;

    // next buffer state
    logic [2:0]   count_next;
    logic [2:0]   write_next;
    logic         valid_next;
    logic         present_next;
    logic         stored_next;

    assign count_next = count + 3'(stage_valid) - 3'(take);
    assign valid_next = load ? present : valid_q;
    assign present_next = count_next != 3'd0;
    assign stored_next = count_next > 3'd1;

    always_comb begin
      write_next = write_pointer;
      if (store) begin
        write_next = (write_pointer == 3'(PLACES - 2)) ? 3'd0 : write_pointer + 3'd1;
      end
    end

    // gate enables for either value of result_ready
    // The storage and head gates are enabled from flops loaded from the next state, one for each
    // value of result_ready, because a gate's enable is checked ahead of its registers by the
    // clock tree below it, and synthesis folds a combinational select back into the count decode.
    // A write with result_ready high is also one with it low, and a head load the reverse, so
    // result_ready passes one AND-OR. The flops must follow store and to_head.
    logic [PLACES - 2:0] entry_ready;
    logic [PLACES - 2:0] entry_stall;
    logic                head_ready;
    logic                head_stall;

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_ready <= '0;
        entry_stall <= '0;
        head_ready <= 1'b0;
        head_stall <= 1'b0;
      end else begin
        for (int i = 0; i < PLACES - 1; i++) begin
          entry_ready[i] <= send[l] & stored_next & (write_next == 3'(i));
          entry_stall[i] <= send[l] & (valid_next ? present_next : stored_next) & (write_next == 3'(i));
        end
        head_ready <= send[l] | stored_next;
        head_stall <= valid_next ? send[l] & ~present_next : send[l] | stored_next;
      end
    end

    for (genvar i = 0; i < PLACES - 1; i++) begin : g_entry
      logic         entry_clk;
      logic [154:0] entry_q;

      cre_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_stall[i] & (entry_ready[i] | ~result_ready[l])),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= stage_word;
      end

      assign entry[i] = entry_q;
    end

    logic         head_clk;
    logic [154:0] head_q;

    cre_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_stall | (head_ready & result_ready[l])),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_q <= stored ? entry[read_pointer] : stage_word;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= 3'd0;
        read_pointer <= 3'd0;
        count <= 3'd0;
        returned <= 1'b0;
      end else begin
        write_pointer <= write_next;
        if (take && stored) begin
          read_pointer <= (read_pointer == 3'(PLACES - 2)) ? 3'd0 : read_pointer + 3'd1;
        end
        count <= count_next;
        returned <= take;
      end
    end

    // result port registers
    logic         port_clk;
    logic [127:0] data_q;
    logic [31:0]  header_q;
    logic [24:0]  header_fields;
    logic [1:0]   header_slice;

    assign header_fields = head_q[154:130];
    assign header_slice = head_q[129:128];

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid_next;
      end
    end

    cre_clock_gate u_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      data_q <= head_q[127:0];
      header_q <= {header_fields[24:17], header_slice, header_fields[16:3], 5'd0, header_fields[2:0]};
    end

    // last beat of a result leaving the block
    always_ff @(posedge clk) begin
      if (rst) begin
        track_depart[l] <= 1'b0;
      end else begin
        track_depart[l] <= valid_q & result_ready[l] & (header_q[1:0] == 2'd3);
      end
    end

    always_ff @(posedge clk) begin
      if (valid_q && result_ready[l]) begin
        track_depart_slice[2*l +: 2] <= header_q[23:22];
      end
    end

    assign credit_return[l] = returned;
    assign result_valid[l] = valid_q;
    assign result_data[128*l +: 128] = data_q;
    assign result_header[32*l +: 32] = header_q;

`ifdef FORMAL
    // gate enables against the store and head decode
    logic formal_started;

    initial formal_started = 1'b0;

    always_ff @(posedge clk) begin
      formal_started <= 1'b1;
    end

    always_comb begin
      if (formal_started) begin
        assert ((head_stall | (head_ready & result_ready[l])) == ((take && stored) || to_head));
        for (int i = 0; i < PLACES - 1; i++) begin
          assert ((entry_stall[i] & (entry_ready[i] | ~result_ready[l])) == (store && write_pointer == 3'(i)));
        end
      end
    end
`endif
  end

endmodule
