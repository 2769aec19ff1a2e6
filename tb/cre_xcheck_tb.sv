`timescale 1ns/1ps

module cre_xcheck_tb;

  reg clk = 1'b0;
  reg apb_pclk = 1'b0;
  reg rst_n = 1'b0;
  reg apb_presetn = 1'b0;

  always #0.4715 clk = ~clk;

  initial begin
    #1.3;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = 12'd0;
  reg [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  reg [3:0] contrib_valid = 4'd0;
  wire [3:0] contrib_ready;
  reg [511:0] contrib_data = 512'd0;
  reg [127:0] contrib_header = 128'd0;

  wire [3:0] result_valid;
  reg [3:0] result_ready = 4'hf;
  wire [511:0] result_data;
  wire [127:0] result_header;

  reg [3:0] sched_req_valid = 4'd0;
  wire sched_req_ready;
  reg [19:0] sched_req_tenant = 20'd0;
  reg [31:0] sched_req_collective = 32'd0;
  wire [3:0] sched_gnt_valid;
  wire [7:0] sched_gnt_status;
  wire [63:0] sched_gnt_handle;

  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [19:0] scan_in = 20'd0;
  wire [19:0] scan_out;

  cre_top dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .apb_pclk             (apb_pclk),
    .apb_presetn          (apb_presetn),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .contrib_valid        (contrib_valid),
    .contrib_ready        (contrib_ready),
    .contrib_data         (contrib_data),
    .contrib_header       (contrib_header),
    .result_valid         (result_valid),
    .result_ready         (result_ready),
    .result_data          (result_data),
    .result_header        (result_header),
    .sched_req_valid      (sched_req_valid),
    .sched_req_ready      (sched_req_ready),
    .sched_req_tenant     (sched_req_tenant),
    .sched_req_collective (sched_req_collective),
    .sched_gnt_valid      (sched_gnt_valid),
    .sched_gnt_status     (sched_gnt_status),
    .sched_gnt_handle     (sched_gnt_handle),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // control outputs are checked at every edge once the reset has acted
  reg checking = 1'b0;
  integer unknowns = 0;
  integer checked = 0;

  always @(posedge clk) begin
    if (checking) begin
      checked = checked + 1;
      if (^{contrib_ready, result_valid, sched_req_ready, sched_gnt_valid, sched_gnt_status, scan_out} === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10)
          $display("unknown core output at %0t: contrib_ready %b result_valid %b sched_req_ready %b gnt_valid %b gnt_status %b",
                   $time, contrib_ready, result_valid, sched_req_ready, sched_gnt_valid, sched_gnt_status);
      end
    end
  end

  always @(posedge apb_pclk) begin
    if (checking && ^{apb_pready, apb_pslverr} === 1'bx) begin
      unknowns = unknowns + 1;
      if (unknowns <= 10)
        $display("unknown APB output at %0t: pready %b pslverr %b", $time, apb_pready, apb_pslverr);
    end
  end

  reg [31:0] read_data;

  task apb_access(input write, input [11:0] address, input [31:0] data);
    integer waits;
    begin
      @(posedge apb_pclk);
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= write;
      apb_paddr <= address;
      apb_pwdata <= data;
      @(posedge apb_pclk);
      apb_penable <= 1'b1;
      waits = 0;
      @(posedge apb_pclk);
      while (apb_pready !== 1'b1 && waits < 200) begin
        waits = waits + 1;
        @(posedge apb_pclk);
      end
      read_data = apb_prdata;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
  endtask

  task wait_core(input integer count);
    begin
      repeat (count) @(posedge clk);
    end
  endtask

  // a request on lane 0, answered four edges after it is taken
  task request(input [4:0] tenant, input [7:0] collective);
    begin
      @(posedge clk);
      sched_req_valid <= 4'b0001;
      sched_req_tenant <= {15'd0, tenant};
      sched_req_collective <= {24'd0, collective};
      @(posedge clk);
      while (sched_req_ready !== 1'b1)
        @(posedge clk);
      sched_req_valid <= 4'b0000;
      wait_core(6);
    end
  endtask

  reg [15:0] handle = 16'd0;

  always @(posedge clk)
    if (sched_gnt_valid[0] === 1'b1 && sched_gnt_status[1:0] == 2'd0)
      handle <= sched_gnt_handle[15:0];

  task contribution(input [15:0] slot_handle);
    integer beat;
    begin
      for (beat = 0; beat < 4; beat = beat + 1) begin
        @(posedge clk);
        contrib_valid <= 4'b0001;
        contrib_header <= {96'd0, 8'd3, slot_handle, 6'd0, beat[1:0]};
        contrib_data <= {384'd0, {4{32'h3f80_0000}}};
        @(posedge clk);
        while (contrib_ready[0] !== 1'b1)
          @(posedge clk);
      end
      contrib_valid <= 4'b0000;
    end
  endtask

  initial begin
    #40.0;
    checking = 1'b1;
    #20.0;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    wait_core(300);

    // one collective of one participant for tenant 1 in pool 0
    apb_access(1'b1, 12'h018, 32'h1);
    apb_access(1'b1, 12'h01c, 32'h0);
    apb_access(1'b1, 12'h80c, {16'd0, 7'd1, 5'd1, 1'b0, 2'd0, 1'b1});
    apb_access(1'b1, 12'hc10, 32'd4);
    apb_access(1'b1, 12'hc14, 32'd64);
    apb_access(1'b0, 12'hf04, 32'd0);

    request(5'd1, 8'd3);
    request(5'd1, 8'd3);
    contribution(handle);
    wait_core(80);
    apb_access(1'b0, 12'he40, 32'd0);
    $display("granted handle %h, pool 0 has %0d free slots after the result", handle, read_data[8:0]);

    if (unknowns == 0 && checked > 500) begin
      $display("XCHECK PASS: %0d core edges without an unknown control output", checked);
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs in %0d core edges", unknowns, checked);
    end
    $finish;
  end

endmodule
