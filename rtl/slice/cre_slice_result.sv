module cre_slice_result (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic         decided,
  input  logic         decision_result,
  input  logic [7:0]   context_slot,
  input  logic [5:0]   context_epoch,
  input  logic         context_format,
  input  logic [7:0]   context_collective,
  input  logic         push,
  input  logic [127:0] push_data,
  output logic         room,
  input  logic         ready,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [31:0]  out_header
);

  localparam int DEPTH = 16;

  // reservations
  // Every start holds four places until its decision, because the start
  // comes before the metadata read that tells whether it completes.
  logic [4:0] count;
  logic [4:0] reserved;
  logic       release_places;

  assign release_places = decided && !decision_result;

  always_ff @(posedge clk) begin
    if (rst)
      reserved <= '0;
    else
      reserved <= reserved + (start ? 5'd4 : 5'd0) - (release_places ? 5'd4 : 5'd0) - 5'(push);
  end

  assign room = 6'(count) + 6'(reserved) <= 6'(DEPTH - 4);

  // result beats and headers
  logic         pop;
  logic [127:0] head_data;
  logic [22:0]  head_header;
  logic [2:0]   header_count;
  logic [1:0]   beat;

  assign pop = ready && count != 5'd0;

  cre_slice_fifo #(
    .WIDTH (128),
    .DEPTH (DEPTH)
  ) u_data (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head_data (head_data),
    .count     (count)
  );

  cre_slice_fifo #(
    .WIDTH (23),
    .DEPTH (4)
  ) u_header (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (decided && decision_result),
    .push_data ({context_collective, context_slot, context_epoch, context_format}),
    .pop       (pop && beat == 2'd3),
    .head_data (head_header),
    .count     (header_count)
  );

  // output flops
  logic out_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      beat <= '0;
    end else begin
      out_valid <= pop;
      beat <= beat + 2'(pop);
    end
  end

  cre_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= head_data;
    out_header <= {head_header[22:15], 2'b00, head_header[14:7], head_header[6:1], 5'd0, head_header[0], beat};
  end

endmodule
