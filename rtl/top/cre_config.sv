module cre_config (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        core_ready,

  input  logic        req,
  input  logic        hold_write,
  input  logic [11:0] hold_address,
  input  logic [31:0] hold_wdata,
  output logic        ack,
  output logic [31:0] response_data,
  output logic        response_error,

  output logic        access_valid,
  output logic        access_write,
  output logic        access_bitmap,
  output logic [7:0]  access_index,
  output logic [63:0] access_wdata,
  input  logic [63:0] table_rdata,
  input  logic [63:0] bitmap_rdata,

  output logic        cfg_coll_we,
  output logic [7:0]  cfg_coll_index,
  output logic        cfg_coll_enable,
  output logic [1:0]  cfg_coll_pool,
  output logic        cfg_coll_format,
  output logic [4:0]  cfg_tenant_index,
  output logic        cfg_quota_we,
  output logic        cfg_quantum_we,
  output logic [9:0]  cfg_tenant_wdata,
  input  logic [8:0]  cfg_quota,
  input  logic [9:0]  cfg_quantum,
  input  logic [8:0]  cfg_open,
  input  logic [11:0] cfg_deficit,
  output logic [1:0]  cfg_pool_index,
  input  logic [8:0]  cfg_free_count,

  output logic        abort_valid,
  output logic        abort_release,
  output logic [1:0]  abort_slice,
  output logic [7:0]  abort_slot,
  output logic [5:0]  abort_epoch,
  input  logic        abort_accept,
  input  logic        abort_held,

  output logic [5:0]  counter_clear,
  input  logic [95:0] counts
);

  // request synchronizer
  logic request_synced;

  cre_sync2 u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (req),
    .q   (request_synced)
  );

  // address decode
  typedef enum logic [3:0] {
    REG_BITMAP_LO,
    REG_BITMAP_HI,
    REG_COLL,
    REG_QUOTA,
    REG_QUANTUM,
    REG_OPEN,
    REG_DEFICIT,
    REG_COUNTER,
    REG_FREE,
    REG_ABORT,
    REG_RELEASE,
    REG_STATUS,
    REG_UNMAPPED
  } register_t;

  register_t   decoded;
  logic [7:0]  decoded_index;

  always_comb begin
    decoded = REG_UNMAPPED;
    decoded_index = 8'd0;
    if (hold_address[1:0] != 2'd0) begin
      decoded = REG_UNMAPPED;
    end else if (!hold_address[11]) begin
      decoded = REG_BITMAP_LO;
      if (hold_address[2]) begin
        decoded = REG_BITMAP_HI;
      end
      decoded_index = hold_address[10:3];
    end else if (hold_address[11:10] == 2'b10) begin
      decoded = REG_COLL;
      decoded_index = hold_address[9:2];
    end else if (hold_address[11:9] == 3'b110) begin
      decoded_index = {3'd0, hold_address[8:4]};
      case (hold_address[3:2])
        2'd0: decoded = REG_QUOTA;
        2'd1: decoded = REG_QUANTUM;
        2'd2: decoded = REG_OPEN;
        default: decoded = REG_DEFICIT;
      endcase
    end else if (hold_address[11:5] == 7'h70 && hold_address[4:2] <= 3'd5) begin
      decoded = REG_COUNTER;
      decoded_index = {5'd0, hold_address[4:2]};
    end else if (hold_address[11:4] == 8'he4) begin
      decoded = REG_FREE;
      decoded_index = {6'd0, hold_address[3:2]};
    end else if (hold_address == 12'hf00) begin
      decoded = REG_ABORT;
    end else if (hold_address == 12'hf04) begin
      decoded = REG_STATUS;
    end else if (hold_address == 12'hf08) begin
      decoded = REG_RELEASE;
    end
  end

  // access sequence
  // The register selects go out one cycle before the access, and the access waits one
  // more cycle, so read data of the scheduler may come through a register.
  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    EXECUTE,
    ACCESS,
    READ_DATA,
    ABORT_WAIT,
    RELEASE
  } state_t;

  state_t      state;
  register_t   target;
  logic [7:0]  index;
  logic [31:0] staged_low;
  logic        finish;
  logic [31:0] finish_data;
  logic        finish_error;
  logic [15:0] counter_value;

  assign counter_value = counts[16*index[2:0] +: 16];

  always_comb begin
    finish = 1'b0;
    finish_data = 32'd0;
    finish_error = 1'b0;
    case (state)
      IDLE: begin
        if (request_synced && !core_ready) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end
      end
      EXECUTE: begin
        case (target)
          REG_BITMAP_LO,
          REG_BITMAP_HI,
          REG_COLL: finish = hold_write;
          REG_QUOTA: begin
            finish = 1'b1;
            finish_data = {23'd0, cfg_quota};
          end
          REG_QUANTUM: begin
            finish = 1'b1;
            finish_data = {22'd0, cfg_quantum};
          end
          REG_OPEN: begin
            finish = 1'b1;
            finish_data = {23'd0, cfg_open};
          end
          REG_DEFICIT: begin
            finish = 1'b1;
            finish_data = {20'd0, cfg_deficit};
          end
          REG_COUNTER: begin
            finish = 1'b1;
            finish_data = {16'd0, counter_value};
          end
          REG_FREE: begin
            finish = 1'b1;
            finish_data = {23'd0, cfg_free_count};
          end
          REG_ABORT,
          REG_RELEASE: finish = !hold_write;
          REG_STATUS: begin
            finish = 1'b1;
            finish_data = {31'd0, core_ready};
          end
          default: begin
            finish = 1'b1;
            finish_error = 1'b1;
          end
        endcase
      end
      READ_DATA: begin
        finish = 1'b1;
        if (target == REG_COLL) begin
          finish_data = {16'd0, table_rdata[15:0]};
        end else if (target == REG_BITMAP_HI) begin
          finish_data = bitmap_rdata[63:32];
        end else begin
          finish_data = bitmap_rdata[31:0];
        end
      end
      ABORT_WAIT: finish = abort_accept;
      default: finish = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      target <= REG_UNMAPPED;
      index <= 8'd0;
      ack <= 1'b0;
      access_valid <= 1'b0;
      cfg_coll_we <= 1'b0;
      cfg_quota_we <= 1'b0;
      cfg_quantum_we <= 1'b0;
      cfg_tenant_index <= 5'd0;
      cfg_pool_index <= 2'd0;
      abort_valid <= 1'b0;
      counter_clear <= 6'd0;
    end else begin
      access_valid <= 1'b0;
      cfg_coll_we <= 1'b0;
      cfg_quota_we <= 1'b0;
      cfg_quantum_we <= 1'b0;
      counter_clear <= 6'd0;
      if (finish) begin
        ack <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (request_synced && !core_ready) begin
            state <= RELEASE;
          end else if (request_synced) begin
            state <= SELECT;
            target <= decoded;
            index <= decoded_index;
            cfg_tenant_index <= decoded_index[4:0];
            cfg_pool_index <= decoded_index[1:0];
          end
        end
        SELECT: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          state <= RELEASE;
          case (target)
            REG_BITMAP_LO: begin
              if (!hold_write) begin
                access_valid <= 1'b1;
                state <= ACCESS;
              end
            end
            REG_BITMAP_HI,
            REG_COLL: begin
              access_valid <= 1'b1;
              cfg_coll_we <= hold_write & (target == REG_COLL);
              if (!hold_write) begin
                state <= ACCESS;
              end
            end
            REG_QUOTA: cfg_quota_we <= hold_write;
            REG_QUANTUM: cfg_quantum_we <= hold_write;
            REG_COUNTER: counter_clear[index[2:0]] <= hold_write;
            REG_ABORT,
            REG_RELEASE: begin
              if (hold_write) begin
                abort_valid <= 1'b1;
                state <= ABORT_WAIT;
              end
            end
            default: state <= RELEASE;
          endcase
        end
        ACCESS: begin
          state <= READ_DATA;
        end
        READ_DATA: begin
          state <= RELEASE;
        end
        // An APB reset drops req while a command waits behind a release outstanding to its
        // slice. The command is withdrawn before it is raised, so the next access is served at
        // once and never takes this command's ack.
        ABORT_WAIT: begin
          if (abort_accept) begin
            abort_valid <= 1'b0;
            state <= RELEASE;
          end else if (!request_synced && abort_held) begin
            abort_valid <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          if (!request_synced) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // response holding flops
  logic response_clk;

  cre_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= finish_data;
    response_error <= finish_error;
  end

  // write staging and outgoing fields
  // A BITMAP_LO write only fills the staging register. The BITMAP_HI write that follows
  // writes both halves to the bitmap word.
  logic staging_clk;
  logic field_clk;
  logic stage_low;
  logic load_fields;

  assign stage_low = (state == EXECUTE) & (target == REG_BITMAP_LO) & hold_write;
  assign load_fields = (state == EXECUTE);

  cre_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (stage_low),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staged_low <= hold_wdata;
  end

  cre_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (load_fields),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    access_write <= hold_write;
    access_bitmap <= target != REG_COLL;
    access_index <= index;
    access_wdata <= (target == REG_COLL) ? {48'd0, hold_wdata[15:0]} : {hold_wdata, staged_low};
    cfg_coll_index <= index;
    cfg_coll_enable <= hold_wdata[0];
    cfg_coll_pool <= hold_wdata[2:1];
    cfg_coll_format <= hold_wdata[3];
    cfg_tenant_wdata <= (target == REG_QUOTA) ? {1'b0, hold_wdata[8:0]} : hold_wdata[9:0];
    abort_release <= target == REG_RELEASE;
    abort_slice <= hold_wdata[9:8];
    abort_slot <= hold_wdata[7:0];
    abort_epoch <= hold_wdata[15:10];
  end

endmodule
