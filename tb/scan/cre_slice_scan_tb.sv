`timescale 1ns/1ps

module cre_slice_scan_tb;
  logic clk;
  logic scan_en;
  logic test_mode;
  logic rst_n;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shifter #(.CHAINS(4)) u_shifter (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  cre_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .in_valid     (1'b0),
    .in_data      (128'd0),
    .in_tag       (32'd0),
    .in_ready     (),
    .cmd_valid    (1'b0),
    .cmd_code     (2'd0),
    .cmd_slot     (8'd0),
    .cmd_epoch    (6'd0),
    .cmd_tenant   (5'd0),
    .free_valid   (),
    .free_slot    (),
    .free_tenant  (),
    .free_ready   (1'b0),
    .event_valid  (),
    .event_code   (),
    .out_valid    (),
    .out_data     (),
    .out_header   (),
    .out_ready    (1'b0)
  );
endmodule
