module cre_sched_shadow (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [7:0]  write_index,
  input  logic        write_enable,
  input  logic [1:0]  write_pool,
  input  logic        write_format,
  input  logic [31:0] read_index,
  output logic [3:0]  read_enable,
  output logic [7:0]  read_pool,
  output logic [3:0]  read_format
);

  logic [1023:0] table_bits;

  // one gate per entry replaces a hold multiplexer on each of its four flops
  for (genvar e = 0; e < 256; e++) begin : g_entry
    logic entry_clk;
    logic entry_enable;
    logic [1:0] entry_pool;
    logic entry_format;

    cre_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (write_valid & (write_index == e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry_enable <= 1'b0;
      end else begin
        entry_enable <= write_enable;
      end
    end

    always_ff @(posedge entry_clk) begin
      entry_pool <= write_pool;
      entry_format <= write_format;
    end

    assign table_bits[4*e +: 4] = {entry_format, entry_pool, entry_enable};
  end

  for (genvar i = 0; i < 4; i++) begin : g_read
    logic [3:0] entry;

    assign entry = table_bits[4*read_index[8*i +: 8] +: 4];
    assign read_enable[i] = entry[0];
    assign read_pool[2*i +: 2] = entry[2:1];
    assign read_format[i] = entry[3];
  end

endmodule
