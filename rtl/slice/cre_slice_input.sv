module cre_slice_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic [31:0]  push_tag,
  output logic         ready,
  output logic         head_present,
  output logic [7:0]   head_slot,
  output logic [5:0]   head_epoch,
  output logic [4:0]   head_tenant,
  output logic         head_format,
  output logic [6:0]   head_participants,
  output logic [7:0]   head_collective,
  input  logic         take,
  input  logic         pop,
  output logic [127:0] pop_data
);

  localparam int DEPTH = 12;
  localparam int SPARE = 4;

  // Beats of one contribution sit in consecutive entries, so the contribution
  // that starts next is found four entries after the previous start.
  logic [3:0] write_index;
  logic [3:0] read_index;
  logic [3:0] start_index;
  logic [3:0] occupied;
  logic [3:0] waiting;
  logic [3:0] occupied_next;

  function automatic logic [3:0] advance(input logic [3:0] index, input logic [3:0] step);
    logic [4:0] total;
    total = {1'b0, index} + {1'b0, step};
    return (total >= 5'(DEPTH)) ? 4'(total - 5'(DEPTH)) : total[3:0];
  endfunction

  assign occupied_next = occupied + 4'(push) - 4'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      start_index <= '0;
      occupied <= '0;
      waiting <= '0;
      ready <= 1'b0;
    end else begin
      if (push)
        write_index <= advance(write_index, 4'd1);
      if (pop)
        read_index <= advance(read_index, 4'd1);
      if (take)
        start_index <= advance(start_index, 4'd4);
      occupied <= occupied_next;
      waiting <= waiting + 4'(push) - (take ? 4'd4 : 4'd0);
      // room for a beat that may reach the port flop next and four more
      ready <= enable && occupied_next < 4'(DEPTH - SPARE);
    end
  end

  // storage, one gated clock per entry
  // Only tag bits [29:2] are kept: slot, epoch, tenant, format and the
  // participant count (beat 0) or collective (beat 1).
  logic [127:0] data [DEPTH];
  logic [27:0]  info [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    cre_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [127:0] data_value;
    logic [27:0]  info_value;

    always_ff @(posedge entry_clk) begin
      data_value <= push_data;
      info_value <= push_tag[29:2];
    end

    assign data[i] = data_value;
    assign info[i] = info_value;
  end

  // next contribution
  logic [27:0] first_info;
  logic [27:0] second_info;

  assign first_info = info[start_index];
  assign second_info = info[advance(start_index, 4'd1)];

  assign head_present = waiting >= 4'd4;
  assign head_slot = first_info[7:0];
  assign head_epoch = first_info[13:8];
  assign head_tenant = first_info[18:14];
  assign head_format = first_info[19];
  assign head_participants = first_info[26:20];
  assign head_collective = second_info[27:20];

  assign pop_data = data[read_index];

endmodule
