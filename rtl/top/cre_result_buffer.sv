module cre_result_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         out_valid,
  input  logic [127:0] out_data,
  input  logic [31:0]  out_header,
  output logic         out_ready,

  output logic         complete,
  output logic         first,
  output logic [7:0]   first_slot,
  output logic [5:0]   first_epoch,
  input  logic         pop,
  output logic [127:0] head_data,
  output logic [24:0]  head_header
);

  localparam int DEPTH = 8;

  // capture at the slice pins
  logic         capture_valid;
  logic         capture_clk;
  logic [127:0] capture_data;
  logic [31:0]  capture_header;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= out_valid;
    end
  end

  cre_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (out_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= out_data;
    capture_header <= out_header;
  end

  // A result is offered to the merge once its last beat is in the buffer.
  always_ff @(posedge clk) begin
    if (rst) begin
      complete <= 1'b0;
    end else begin
      complete <= capture_valid & (capture_header[1:0] == 2'd3);
    end
  end

  // first beat of a result at the capture flops
  assign first = capture_valid & (capture_header[1:0] == 2'd0);
  assign first_slot = capture_header[21:14];
  assign first_epoch = capture_header[13:8];

  // buffer
  // Seven entries of storage and a head register hold the eight beats. A beat goes
  // straight to the head only into an empty buffer, and the head is refilled from storage
  // whenever it is popped or empty, so only the head's enable waits for the pop.
  logic [152:0] capture_word;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   count;
  logic [3:0]   count_next;
  logic [2:0]   stored;
  logic         head_present;
  logic         refill;
  logic         to_head;
  logic         store;

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    return (pointer == 3'(DEPTH - 2)) ? 3'd0 : pointer + 3'd1;
  endfunction

  assign capture_word = {capture_header[31:24], capture_header[21:8], capture_header[2:0], capture_data};
  assign to_head = capture_valid & (count == 4'd0);
  assign store = capture_valid & (count != 4'd0);
  assign refill = (pop | ~head_present) & (stored != 3'd0);

  logic [152:0] entry [DEPTH - 1];

  for (genvar i = 0; i < DEPTH - 1; i++) begin : g_entry
    logic         entry_clk;
    logic [152:0] entry_q;

    cre_clock_gate u_gate (
      .clk         (clk),
      .enable      (store && write_pointer == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= capture_word;
    end

    assign entry[i] = entry_q;
  end

  // head register
  logic         head_clk;
  logic [152:0] head_q;

  cre_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (refill || to_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= (stored != 3'd0) ? entry[read_pointer] : capture_word;
  end

  assign head_data = head_q[127:0];
  assign head_header = head_q[152:128];

  assign count_next = count + 4'(capture_valid) - 4'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      stored <= 3'd0;
      head_present <= 1'b0;
      out_ready <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= advance(write_pointer);
      end
      if (refill) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count_next;
      stored <= stored + 3'(store) - 3'(refill);
      head_present <= to_head | refill | (head_present & ~pop);
      out_ready <= count_next <= 4'(DEPTH - 4);
    end
  end

endmodule
