module cre_apb_bridge (
  input  logic        apb_pclk,
  input  logic        apb_rst,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_ready,
  input  logic        ack,
  input  logic [31:0] response_data,
  input  logic        response_error,
  output logic        req,
  output logic        hold_write,
  output logic [11:0] hold_address,
  output logic [31:0] hold_wdata
);

  localparam logic [11:0] STATUS_ADDRESS = 12'hf04;

  // port flops
  logic        select_q;
  logic        enable_q;
  logic        enable_previous;
  logic        write_q;
  logic [11:0] address_q;
  logic [31:0] wdata_q;

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      select_q <= 1'b0;
      enable_q <= 1'b0;
      enable_previous <= 1'b0;
    end else begin
      select_q <= apb_psel;
      enable_q <= apb_penable;
      enable_previous <= enable_q;
    end
  end

  always_ff @(posedge apb_pclk) begin
    write_q <= apb_pwrite;
    address_q <= apb_paddr;
    wdata_q <= apb_pwdata;
  end

  // synchronizers from the core domain
  // The APB reset leaves both alone. Their inputs are core flops that it does not touch, so
  // they already hold the core's values when it is released, and an access that starts at
  // once finds the core ready.
  logic core_ready_synced;
  logic ack_synced;

  cre_sync2 u_ready_sync (
    .clk (apb_pclk),
    .rst (1'b0),
    .d   (core_ready),
    .q   (core_ready_synced)
  );

  cre_sync2 u_ack_sync (
    .clk (apb_pclk),
    .rst (1'b0),
    .d   (ack),
    .q   (ack_synced)
  );

  // access control
  // An access phase is taken once, at the first sampled cycle with penable high. Its
  // later cycles, up to the one in which the master sees pready, are not new accesses.
  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK_LOW,
    REQUEST
  } state_t;

  state_t      state;
  logic        start;
  logic        respond;
  logic [31:0] respond_data;
  logic        respond_error;
  logic        load;

  assign start = (state == IDLE) & select_q & enable_q & ~enable_previous;
  assign load = start & (address_q != STATUS_ADDRESS) & core_ready_synced;

  always_comb begin
    respond = 1'b0;
    respond_data = 32'd0;
    respond_error = 1'b0;
    if (start && address_q == STATUS_ADDRESS) begin
      respond = 1'b1;
      respond_data = {31'd0, core_ready_synced};
    end else if (start && !core_ready_synced) begin
      respond = 1'b1;
      respond_error = 1'b1;
    end else if (state != IDLE && !core_ready_synced) begin
      respond = 1'b1;
      respond_error = 1'b1;
    end else if (state == REQUEST && ack_synced) begin
      respond = 1'b1;
      respond_data = response_data;
      respond_error = response_error;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      state <= IDLE;
      req <= 1'b0;
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= respond;
      case (state)
        IDLE: begin
          if (load && ack_synced) begin
            state <= WAIT_ACK_LOW;
          end else if (load) begin
            state <= REQUEST;
            req <= 1'b1;
          end
        end
        WAIT_ACK_LOW: begin
          if (!core_ready_synced) begin
            state <= IDLE;
          end else if (!ack_synced) begin
            state <= REQUEST;
            req <= 1'b1;
          end
        end
        default: begin
          if (respond) begin
            state <= IDLE;
            req <= 1'b0;
          end
        end
      endcase
    end
  end

  // response flops
  logic response_clk;

  cre_clock_gate u_response_gate (
    .clk         (apb_pclk),
    .enable      (respond || apb_rst),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (apb_rst) begin
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pslverr <= respond_error;
      apb_prdata <= respond_data;
    end
  end

  // holding flops
  logic hold_clk;

  cre_clock_gate u_hold_gate (
    .clk         (apb_pclk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= write_q;
    hold_address <= address_q;
    hold_wdata <= wdata_q;
  end

endmodule
