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

  // write select from two predecoded halves of the index
  logic [15:0] write_high;
  logic [15:0] write_low;

  assign write_high = {16{write_valid}} & (16'd1 << write_index[7:4]);
  assign write_low = 16'd1 << write_index[3:0];

  logic [255:0] entry_enable;
  logic [511:0] entry_pool;
  logic [255:0] entry_format;

  // one gate per entry replaces a hold multiplexer on each of its four flops
  for (genvar e = 0; e < 256; e++) begin : g_entry
    logic entry_clk;
    logic enable_q;
    logic [1:0] pool_q;
    logic format_q;

    cre_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (write_high[e / 16] & write_low[e % 16])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        enable_q <= 1'b0;
      end else begin
        enable_q <= write_enable;
      end
    end

    always_ff @(posedge entry_clk) begin
      pool_q <= write_pool;
      format_q <= write_format;
    end

    assign entry_enable[e] = enable_q;
    assign entry_pool[2*e +: 2] = pool_q;
    assign entry_format[e] = format_q;
  end

  // read ports as decoded select terms, one set per lane shared by the four fields
  for (genvar i = 0; i < 4; i++) begin : g_read
    logic [15:0]  read_high;
    logic [15:0]  read_low;
    logic [255:0] select;
    logic [255:0] pool_low;
    logic [255:0] pool_high;

    assign read_high = 16'd1 << read_index[8*i + 4 +: 4];
    assign read_low = 16'd1 << read_index[8*i +: 4];

    for (genvar e = 0; e < 256; e++) begin : g_term
      assign select[e] = read_high[e / 16] & read_low[e % 16];
      assign pool_low[e] = entry_pool[2*e];
      assign pool_high[e] = entry_pool[2*e + 1];
    end

    assign read_enable[i] = |(select & entry_enable);
    assign read_pool[2*i] = |(select & pool_low);
    assign read_pool[2*i + 1] = |(select & pool_high);
    assign read_format[i] = |(select & entry_format);
  end

endmodule
