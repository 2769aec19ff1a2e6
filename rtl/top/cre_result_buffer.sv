module cre_result_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         out_valid,
  input  logic [127:0] out_data,
  input  logic [31:0]  out_header,
  output logic         out_ready,

  output logic         complete,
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

  // The merge may give the result to a link while its last beat is still in the capture
  // stage, because that beat is in the buffer before the link reads it.
  assign complete = capture_valid & (capture_header[1:0] == 2'd3);

  // buffer
  logic [152:0] entry [DEPTH];
  logic [152:0] capture_word;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   count;
  logic [3:0]   count_next;

  assign capture_word = {capture_header[31:24], capture_header[21:8], capture_header[2:0], capture_data};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [152:0] entry_q;

    cre_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_valid && write_pointer == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= capture_word;
    end

    assign entry[i] = entry_q;
  end

  assign count_next = count + 4'(capture_valid) - 4'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      out_ready <= 1'b0;
    end else begin
      if (capture_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_next;
      out_ready <= count_next <= 4'(DEPTH - 4);
    end
  end

  assign head_data = entry[read_pointer][127:0];
  assign head_header = entry[read_pointer][152:128];

endmodule
