module cre_lookup (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic        sweep_done,

  input  logic [3:0]  lookup_request,
  input  logic [31:0] lookup_collective,
  input  logic [23:0] lookup_participant,
  output logic [3:0]  lookup_grant,
  output logic [3:0]  lookup_done,
  output logic        lookup_member,
  output logic [4:0]  lookup_tenant,
  output logic [6:0]  lookup_participants,
  output logic        lookup_format,

  output logic        charge_valid,
  output logic [4:0]  charge_tenant,
  output logic        charge_format,
  output logic        nonmember_event,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic        access_bitmap,
  input  logic [7:0]  access_index,
  input  logic [63:0] access_wdata,
  output logic [63:0] table_rdata,
  output logic [63:0] bitmap_rdata
);

  // reset sweep and link turn
  logic [7:0] sweep_address;
  logic [1:0] turn;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_address <= 8'd0;
      sweep_done <= 1'b0;
      turn <= 2'd0;
    end else begin
      turn <= turn + 2'd1;
      if (!sweep_done) begin
        sweep_address <= sweep_address + 8'd1;
        sweep_done <= sweep_address == 8'd255;
      end
    end
  end

  // memory port
  // The sweep comes first and a configuration access takes the cycle from the link
  // whose turn it is. That link waits four cycles for its next turn.
  logic        table_ce;
  logic        bitmap_ce;
  logic        write;
  logic [7:0]  address;
  logic [63:0] wdata;
  logic        link_read;

  assign link_read = sweep_done & ~access_valid & lookup_request[turn];

  always_comb begin
    lookup_grant = 4'd0;
    lookup_grant[turn] = link_read;
  end

  always_comb begin
    table_ce = 1'b0;
    bitmap_ce = 1'b0;
    write = 1'b0;
    address = lookup_collective[8*turn +: 8];
    wdata = access_wdata;
    if (!sweep_done) begin
      table_ce = 1'b1;
      bitmap_ce = 1'b1;
      write = 1'b1;
      address = sweep_address;
      wdata = 64'd0;
    end else if (access_valid) begin
      table_ce = ~access_bitmap;
      bitmap_ce = access_bitmap;
      write = access_write;
      address = access_index;
    end else if (link_read) begin
      table_ce = 1'b1;
      bitmap_ce = 1'b1;
    end
  end

  cre_sram_256x64 u_coll_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (write),
    .addr  (address),
    .wdata (wdata),
    .rdata (table_rdata)
  );

  cre_sram_256x64 u_bitmap (
    .clk   (clk),
    .ce    (bitmap_ce),
    .we    (write),
    .addr  (address),
    .wdata (wdata),
    .rdata (bitmap_rdata)
  );

  // read stage
  logic       read_valid;
  logic [1:0] read_link;
  logic [5:0] read_participant;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= link_read;
    end
  end

  always_ff @(posedge clk) begin
    read_link <= turn;
    read_participant <= lookup_participant[6*turn +: 6];
  end

  // membership
  logic        member;
  logic        lowest;
  logic [63:0] below_mask;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      below_mask[i] = 6'(i) < read_participant;
    end
  end

  assign member = bitmap_rdata[read_participant];
  assign lowest = ~|(bitmap_rdata & below_mask);

  // result stage
  logic result_clk;

  cre_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_done <= 4'd0;
      charge_valid <= 1'b0;
      nonmember_event <= 1'b0;
    end else begin
      lookup_done <= read_valid ? 4'd1 << read_link : 4'd0;
      charge_valid <= read_valid & member & ~lowest;
      nonmember_event <= read_valid & ~member;
    end
  end

  always_ff @(posedge result_clk) begin
    lookup_member <= member;
    lookup_tenant <= table_rdata[8:4];
    lookup_participants <= table_rdata[15:9];
    lookup_format <= table_rdata[3];
  end

  assign charge_tenant = lookup_tenant;
  assign charge_format = lookup_format;

endmodule
