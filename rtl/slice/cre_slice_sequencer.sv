module cre_slice_sequencer #(
  parameter int LANES = 4
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       head_present,
  input  logic [7:0] head_slot,
  input  logic [5:0] head_epoch,
  input  logic [4:0] head_tenant,
  input  logic       head_format,
  input  logic [6:0] head_participants,
  input  logic [7:0] head_collective,
  input  logic       port_ready,
  input  logic       command_conflict,
  input  logic       result_room,
  input  logic       free_room,
  output logic       start,
  output logic [7:0] context_slot,
  output logic [5:0] context_epoch,
  output logic [4:0] context_tenant,
  output logic       context_format,
  output logic [6:0] context_participants,
  output logic [7:0] context_collective,
  output logic       read_valid,
  output logic [1:0] read_beat
);

  localparam int SINGLE_PASSES = 4 / LANES;
  localparam int HALF_PASSES = 8 / LANES;
  localparam int HORIZON = 4 * HALF_PASSES + 5;

  // bank write reservations
  // Bit i of a bank's vector is a write-back in that bank i cycles from now.
  // A start in this cycle reads bank k in cycle k*passes + 1 from now and
  // writes it back 4 + passes cycles after its read.
  logic [HORIZON-1:0] reserved [4];
  logic               bank_conflict;
  logic [3:0]         single_conflict;
  logic [3:0]         half_conflict;

  for (genvar k = 0; k < 4; k++) begin : g_conflict
    assign single_conflict[k] = reserved[k][k * SINGLE_PASSES + 1];
    assign half_conflict[k] = reserved[k][k * HALF_PASSES + 1];
  end

  assign bank_conflict = head_format ? |half_conflict : |single_conflict;

  // adder occupancy
  logic       active;
  logic [1:0] beat;
  logic [1:0] phase;
  logic       last_phase;
  logic       adders_free;

  assign last_phase = context_format ? (phase == 2'(HALF_PASSES - 1)) : (phase == 2'(SINGLE_PASSES - 1));
  assign adders_free = !active || (beat == 2'd3 && last_phase);

  assign start = head_present && adders_free && !bank_conflict && port_ready
              && !command_conflict && result_room && free_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 4; k++)
        reserved[k] <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        reserved[k] <= reserved[k] >> 1;
        if (start && head_format)
          reserved[k][k * HALF_PASSES + HALF_PASSES + 4] <= 1'b1;
        if (start && !head_format)
          reserved[k][k * SINGLE_PASSES + SINGLE_PASSES + 4] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      beat <= '0;
      phase <= '0;
      read_valid <= 1'b0;
      read_beat <= '0;
    end else if (start) begin
      active <= 1'b1;
      beat <= '0;
      phase <= '0;
      read_valid <= 1'b1;
      read_beat <= '0;
    end else if (active && last_phase) begin
      phase <= '0;
      active <= beat != 2'd3;
      beat <= beat + 2'd1;
      read_valid <= beat != 2'd3;
      read_beat <= beat + 2'd1;
    end else begin
      phase <= phase + 2'(active);
      read_valid <= 1'b0;
    end
  end

  // context of the running contribution
  logic context_clk;

  cre_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_slot <= head_slot;
    context_epoch <= head_epoch;
    context_tenant <= head_tenant;
    context_format <= head_format;
    context_participants <= head_participants;
    context_collective <= head_collective;
  end

endmodule
