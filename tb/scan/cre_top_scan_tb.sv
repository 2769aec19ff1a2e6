`timescale 1ns/1ps

// Both clocks shift in phase, as in the shift mode's constraints.
module cre_top_scan_tb;
  logic clk;
  logic scan_en;
  logic test_mode;
  logic rst_n;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  scan_shifter #(.CHAINS(20)) u_shifter (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  cre_top dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .contrib_valid        (4'd0),
    .contrib_ready        (),
    .contrib_data         (512'd0),
    .contrib_header       (128'd0),
    .result_valid         (),
    .result_ready         (4'd0),
    .result_data          (),
    .result_header        (),
    .sched_req_valid      (4'd0),
    .sched_req_ready      (),
    .sched_req_tenant     (20'd0),
    .sched_req_collective (32'd0),
    .sched_gnt_valid      (),
    .sched_gnt_status     (),
    .sched_gnt_handle     (),
    .apb_pclk             (clk),
    .apb_presetn          (rst_n),
    .apb_psel             (1'b0),
    .apb_penable          (1'b0),
    .apb_pwrite           (1'b0),
    .apb_paddr            (12'd0),
    .apb_pwdata           (32'd0),
    .apb_prdata           (),
    .apb_pready           (),
    .apb_pslverr          ()
  );
endmodule
