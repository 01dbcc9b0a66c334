module ecmp_table_engine (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            request,
  input  logic            write,
  input  logic            map,
  input  logic [10:0]     index,
  input  logic [31:0]     wdata,
  input  logic [2:0]      read_slice,
  output logic            done,
  output logic [31:0]     rdata,
  output logic            error,

  output logic            pending,
  input  logic            move_active,

  output logic            tbl_valid,
  output logic [1:0]      tbl_op,
  output logic [10:0]     tbl_addr,
  output logic [31:0]     tbl_wdata,
  input  logic [5:0]      tbl_done,
  input  logic [5:0][31:0] tbl_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    WAIT_MOVE,
    WAIT_DONE
  } state_t;

  state_t     state;
  logic       op_write;
  logic       op_map;
  logic [5:0] done_seen;

  // entry check
  logic [12:0] group_end;
  logic        group_valid;
  logic        refuse;

  assign group_end   = 13'(tbl_wdata[10:0]) + 13'(tbl_wdata[22:11]);
  assign group_valid = tbl_wdata[22:11] != 12'd0 && group_end <= 13'd2048;
  assign refuse      = op_write ? !op_map && !group_valid : read_slice > 3'd5;

  assign pending = state != IDLE;

  // answering slice
  logic        read_done;
  logic [31:0] read_word;

  always_comb begin
    read_done = 1'b0;
    read_word = tbl_rdata[0];
    for (int s = 0; s < 6; s++) begin
      if (read_slice == 3'(s)) begin
        read_done = tbl_done[s];
        read_word = tbl_rdata[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      tbl_valid <= 1'b0;
      done      <= 1'b0;
      error     <= 1'b0;
      rdata     <= 32'd0;
      done_seen <= 6'd0;
    end else begin
      tbl_valid <= 1'b0;
      done      <= 1'b0;
      case (state)
        IDLE: begin
          if (request) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (refuse) begin
            done  <= 1'b1;
            error <= 1'b1;
            rdata <= 32'd0;
            state <= IDLE;
          end else begin
            state <= WAIT_MOVE;
          end
        end
        WAIT_MOVE: begin
          if (!move_active) begin
            tbl_valid <= 1'b1;
            done_seen <= 6'd0;
            state     <= WAIT_DONE;
          end
        end
        default: begin
          done_seen <= done_seen | tbl_done;
          if ((done_seen | tbl_done) == 6'h3F) begin
            done  <= 1'b1;
            error <= 1'b0;
            state <= IDLE;
          end
          if (!op_write && read_done) begin
            rdata <= op_map ? {26'd0, read_word[5:0]} : read_word;
          end
        end
      endcase
    end
  end

  // request held on the slice ports
  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      op_write  <= write;
      op_map    <= map;
      tbl_op    <= {map, write};
      tbl_addr  <= index;
      tbl_wdata <= map ? {26'd0, wdata[5:0]} : wdata;
    end
  end

endmodule
