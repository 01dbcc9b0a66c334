module ecmp_mbist_seq (
  input  logic       clk, rst_n,
  input  logic       bist_mode,
  input  logic       start,
  output logic       bist_valid,
  output logic       bist_write,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_clear,
  output logic       done,
  output logic       running
);

  // done rises eight cycles after the last read so that its fail flag has
  // reached the top: two boundary registers out, the macro read, the collar
  // compare, its sticky flag, two boundary registers back and the top fail register.
  localparam int DRAIN_CYCLES = 8;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       issuing;
  logic       draining;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;
  logic [3:0] drain_count;

  // march c- element table
  logic pair;
  logic descending;
  logic op_write;
  logic op_data;

  always_comb begin
    pair       = element != 3'd0 && element != LAST_ELEMENT;
    descending = element == 3'd3 || element == 3'd4;
    op_write   = pair ? second : element == 3'd0;
    case (element)
      3'd1, 3'd3: op_data = second;
      3'd2, 3'd4: op_data = !second;
      default:    op_data = 1'b0;
    endcase
  end

  // next operation
  logic       element_end;
  logic       step_address;
  logic [7:0] end_address;

  assign end_address  = descending ? 8'd0 : 8'd255;
  assign step_address = !pair || second;
  assign element_end  = step_address && address == end_address;

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      issuing     <= 1'b0;
      draining    <= 1'b0;
      element     <= '0;
      second      <= 1'b0;
      address     <= '0;
      drain_count <= '0;
    end else if (start) begin
      issuing     <= 1'b1;
      draining    <= 1'b0;
      element     <= '0;
      second      <= 1'b0;
      address     <= '0;
    end else if (issuing) begin
      second <= pair && !second;
      if (element_end && element == LAST_ELEMENT) begin
        issuing     <= 1'b0;
        draining    <= 1'b1;
        drain_count <= 4'(DRAIN_CYCLES - 1);
      end else if (element_end) begin
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
      end else if (step_address) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end else if (draining) begin
      drain_count <= drain_count - 4'd1;
      if (drain_count == 4'd0) begin
        draining <= 1'b0;
      end
    end
  end

  // registered outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_addr  <= '0;
      bist_data  <= 1'b0;
      bist_clear <= 1'b0;
      done       <= 1'b0;
      running    <= 1'b0;
    end else begin
      bist_valid <= bist_mode && !start && issuing;
      bist_write <= op_write;
      bist_addr  <= address;
      bist_data  <= op_data;
      bist_clear <= bist_mode && start;
      if (bist_mode && start) begin
        done    <= 1'b0;
        running <= 1'b1;
      end else if (!bist_mode) begin
        running <= 1'b0;
      end else if (draining && drain_count == 4'd0) begin
        done    <= 1'b1;
        running <= 1'b0;
      end
    end
  end

endmodule
