module ecmp_bridge (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        req_valid,
  input  logic [15:0] req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        resp_valid,
  output logic [31:0] resp_rdata,
  output logic        resp_error,

  output logic        cmd_valid,
  output logic [15:0] cmd_addr,
  output logic        cmd_write,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata,
  input  logic        cmd_error
);

  // each side keeps a flag from its own reset until the other side has seen it through a synchronizer
  // no request starts while a flag is up, which keeps a request that lived across a reset from being served

  logic        fabric_req;
  logic        fabric_flag;
  logic        fabric_seen;
  logic [15:0] fabric_addr;
  logic        fabric_write;
  logic [31:0] fabric_wdata;

  logic        core_ack;
  logic        core_flag;
  logic        core_seen;
  logic [31:0] core_rdata;
  logic        core_error;

  logic        ack_sync;
  logic        core_flag_sync;
  logic        core_seen_sync;
  logic        req_sync;
  logic        fabric_flag_sync;
  logic        fabric_seen_sync;

  ecmp_sync u_sync_ack (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  ecmp_sync u_sync_core_flag (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_flag),
    .q     (core_flag_sync)
  );

  ecmp_sync u_sync_core_seen (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_seen),
    .q     (core_seen_sync)
  );

  ecmp_sync u_sync_req (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fabric_req),
    .q     (req_sync)
  );

  ecmp_sync u_sync_fabric_flag (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fabric_flag),
    .q     (fabric_flag_sync)
  );

  ecmp_sync u_sync_fabric_seen (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fabric_seen),
    .q     (fabric_seen_sync)
  );

  // fabric side
  logic fabric_clear;
  logic fabric_refuse;

  assign fabric_refuse = core_flag_sync || fabric_seen;
  assign fabric_clear  = !fabric_flag && !core_seen_sync && !ack_sync;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_req  <= 1'b0;
      fabric_flag <= 1'b1;
      fabric_seen <= 1'b0;
      resp_valid  <= 1'b0;
      resp_error  <= 1'b0;
      resp_rdata  <= 32'd0;
    end else begin
      resp_valid  <= 1'b0;
      fabric_seen <= core_flag_sync;

      if (fabric_flag && core_seen_sync && !ack_sync) begin
        fabric_flag <= 1'b0;
      end

      if (fabric_req) begin
        if (core_flag_sync) begin
          fabric_req <= 1'b0;
          resp_valid <= 1'b1;
          resp_error <= 1'b1;
        end else if (ack_sync) begin
          fabric_req <= 1'b0;
          resp_valid <= 1'b1;
          resp_error <= core_error;
          resp_rdata <= core_rdata;
        end
      end else if (req_valid && !resp_valid) begin
        if (fabric_refuse) begin
          resp_valid <= 1'b1;
          resp_error <= 1'b1;
        end else if (fabric_clear) begin
          fabric_req <= 1'b1;
        end
      end
    end
  end

  // held data loads only while the request is low and has no reset, to stay stable under a live request
  always_ff @(posedge fabric_clk) begin
    if (!fabric_req && req_valid && !resp_valid && !fabric_refuse && fabric_clear) begin
      fabric_addr  <= req_addr;
      fabric_write <= req_write;
      fabric_wdata <= req_wdata;
    end
  end

  // core side
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        core_start;

  assign core_start = req_sync && !core_flag && !core_seen && !fabric_flag_sync && !fabric_seen_sync;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      core_ack   <= 1'b0;
      core_flag  <= 1'b1;
      core_seen  <= 1'b0;
      cmd_valid  <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      core_seen <= fabric_flag_sync && core_state == CORE_IDLE;

      if (core_flag && fabric_seen_sync && !req_sync) begin
        core_flag <= 1'b0;
      end

      case (core_state)
        CORE_IDLE: begin
          if (core_start) begin
            cmd_valid  <= 1'b1;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (cmd_done) begin
            if (fabric_flag_sync) begin
              core_state <= CORE_IDLE;
            end else begin
              core_ack   <= 1'b1;
              core_state <= CORE_ACK;
            end
          end
        end
        default: begin
          if (!req_sync || fabric_flag_sync) begin
            core_ack   <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // command sampled from the held data, response held for the fabric side
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && core_start) begin
      cmd_addr  <= fabric_addr;
      cmd_write <= fabric_write;
      cmd_wdata <= fabric_wdata;
    end
    if (core_state == CORE_BUSY && cmd_done) begin
      core_rdata <= cmd_rdata;
      core_error <= cmd_error;
    end
  end

endmodule
