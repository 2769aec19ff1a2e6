module cre_slice #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [31:0]  in_tag,
  output logic         in_ready,
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_code,
  input  logic [7:0]   cmd_slot,
  input  logic [5:0]   cmd_epoch,
  input  logic [4:0]   cmd_tenant,
  output logic         free_valid,
  output logic [7:0]   free_slot,
  output logic [4:0]   free_tenant,
  input  logic         free_ready,
  output logic         event_valid,
  output logic [2:0]   event_code,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [31:0]  out_header,
  input  logic         out_ready
);

  // The beat schedule needs 4 / LANES and 8 / LANES whole passes per beat.
  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $fatal(1, "cre_slice: LANES is %0d, it must be 2 or 4", LANES);
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = 4'd0;

  // reset
  logic rst;

  cre_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst),
    .rst_n_out ()
  );

  // input flops
  logic         in_valid_q;
  logic [127:0] in_data_q;
  logic [31:0]  in_tag_q;
  logic         cmd_valid_q;
  logic [1:0]   cmd_code_q;
  logic [7:0]   cmd_slot_q;
  logic [5:0]   cmd_epoch_q;
  logic [4:0]   cmd_tenant_q;
  logic         free_ready_q;
  logic         out_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
      cmd_valid_q <= 1'b0;
      free_ready_q <= 1'b0;
      out_ready_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      cmd_valid_q <= cmd_valid;
      free_ready_q <= free_ready;
      out_ready_q <= out_ready;
    end
  end

  // Port flops load every cycle, so that no input reaches a clock gate.
  always_ff @(posedge clk) begin
    in_data_q <= in_data;
    in_tag_q <= in_tag;
    cmd_code_q <= cmd_code;
    cmd_slot_q <= cmd_slot;
    cmd_epoch_q <= cmd_epoch;
    cmd_tenant_q <= cmd_tenant;
  end

  // input buffer
  logic         swept;
  logic         head_present;
  logic [7:0]   head_slot;
  logic [5:0]   head_epoch;
  logic [4:0]   head_tenant;
  logic         head_format;
  logic [6:0]   head_participants;
  logic [7:0]   head_collective;
  logic         start;
  logic         pop;
  logic [127:0] pop_data;

  cre_slice_input u_input (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .enable            (swept),
    .push              (in_valid_q),
    .push_data         (in_data_q),
    .push_tag          (in_tag_q),
    .ready             (in_ready),
    .head_present      (head_present),
    .head_slot         (head_slot),
    .head_epoch        (head_epoch),
    .head_tenant       (head_tenant),
    .head_format       (head_format),
    .head_participants (head_participants),
    .head_collective   (head_collective),
    .take              (start),
    .pop               (pop),
    .pop_data          (pop_data)
  );

  // start rule and beat sequence
  logic       port_ready;
  logic       command_conflict;
  logic       result_room;
  logic       free_room;
  logic [7:0] context_slot;
  logic [5:0] context_epoch;
  logic [4:0] context_tenant;
  logic       context_format;
  logic [6:0] context_participants;
  logic [7:0] context_collective;
  logic       read_valid;
  logic [1:0] read_beat;

  cre_slice_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .head_present         (head_present),
    .head_slot            (head_slot),
    .head_epoch           (head_epoch),
    .head_tenant          (head_tenant),
    .head_format          (head_format),
    .head_participants    (head_participants),
    .head_collective      (head_collective),
    .port_ready           (port_ready),
    .command_conflict     (command_conflict),
    .result_room          (result_room),
    .free_room            (free_room),
    .start                (start),
    .context_slot         (context_slot),
    .context_epoch        (context_epoch),
    .context_tenant       (context_tenant),
    .context_format       (context_format),
    .context_participants (context_participants),
    .context_collective   (context_collective),
    .read_valid           (read_valid),
    .read_beat            (read_beat)
  );

  // metadata
  logic [2:0] free_count;
  logic       decided;
  logic       decision_first;
  logic       decision_write;
  logic       decision_result;
  logic       free_push;
  logic [7:0] free_push_slot;
  logic [4:0] free_push_tenant;
  logic       clear_valid;
  logic [7:0] clear_slot;
  logic       complete_valid;
  logic [7:0] complete_slot;
  logic       complete_format;
  logic       abort_valid;
  logic [7:0] abort_slot;

  cre_slice_metadata u_metadata (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .command_valid        (cmd_valid_q),
    .command_code         (cmd_code_q),
    .command_slot         (cmd_slot_q),
    .command_epoch        (cmd_epoch_q),
    .command_tenant       (cmd_tenant_q),
    .head_slot            (head_slot),
    .start                (start),
    .read_valid           (read_valid),
    .read_beat            (read_beat),
    .context_slot         (context_slot),
    .context_epoch        (context_epoch),
    .context_tenant       (context_tenant),
    .context_format       (context_format),
    .context_participants (context_participants),
    .free_count           (free_count),
    .swept                (swept),
    .port_ready           (port_ready),
    .command_conflict     (command_conflict),
    .free_room            (free_room),
    .decided              (decided),
    .decision_first       (decision_first),
    .decision_write       (decision_write),
    .decision_result      (decision_result),
    .event_valid          (event_valid),
    .event_code           (event_code),
    .free_push            (free_push),
    .free_push_slot       (free_push_slot),
    .free_push_tenant     (free_push_tenant),
    .clear_valid          (clear_valid),
    .clear_slot           (clear_slot),
    .complete_valid       (complete_valid),
    .complete_slot        (complete_slot),
    .complete_format      (complete_format),
    .abort_valid          (abort_valid),
    .abort_slot           (abort_slot)
  );

  // banks and scrubber
  logic [1:0]   write_beat;
  logic [7:0]   write_slot;
  logic         write_bank;
  logic         write_result;
  logic [127:0] write_data;
  logic [3:0]   scrub_write;
  logic [7:0]   scrub_slot;
  logic [3:0]   bank_busy;
  logic [511:0] bank_data;

  cre_slice_banks u_banks (
    .clk         (clk),
    .read_valid  (read_valid),
    .read_beat   (read_beat),
    .read_slot   (context_slot),
    .write_valid (write_bank),
    .write_beat  (write_beat),
    .write_slot  (write_slot),
    .write_data  (write_data),
    .scrub_write (scrub_write),
    .scrub_slot  (scrub_slot),
    .bank_busy   (bank_busy),
    .bank_data   (bank_data)
  );

  cre_slice_scrubber #(
    .LANES (LANES)
  ) u_scrubber (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .bank_busy       (bank_busy),
    .clear_valid     (clear_valid),
    .clear_slot      (clear_slot),
    .complete_valid  (complete_valid),
    .complete_slot   (complete_slot),
    .complete_format (complete_format),
    .abort_valid     (abort_valid),
    .abort_slot      (abort_slot),
    .scrub_write     (scrub_write),
    .scrub_slot      (scrub_slot)
  );

  // read-modify-write
  cre_slice_rmw #(
    .LANES (LANES)
  ) u_rmw (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read_valid      (read_valid),
    .read_beat       (read_beat),
    .read_slot       (context_slot),
    .read_format     (context_format),
    .bank_data       (bank_data),
    .pop             (pop),
    .pop_data        (pop_data),
    .decision_first  (decision_first),
    .decision_write  (decision_write),
    .decision_result (decision_result),
    .write_beat      (write_beat),
    .write_slot      (write_slot),
    .write_bank      (write_bank),
    .write_result    (write_result),
    .write_data      (write_data)
  );

  // results and slot returns
  cre_slice_result u_result (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .start              (start),
    .decided            (decided),
    .decision_result    (decision_result),
    .context_slot       (context_slot),
    .context_epoch      (context_epoch),
    .context_format     (context_format),
    .context_collective (context_collective),
    .push               (write_result),
    .push_data          (write_data),
    .room               (result_room),
    .ready              (out_ready_q),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_header         (out_header)
  );

  cre_slice_free u_free (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (free_push),
    .push_slot   (free_push_slot),
    .push_tenant (free_push_tenant),
    .count       (free_count),
    .ready       (free_ready_q),
    .free_valid  (free_valid),
    .free_slot   (free_slot),
    .free_tenant (free_tenant)
  );

endmodule
