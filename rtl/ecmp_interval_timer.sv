module ecmp_interval_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        timer_enable,
  input  logic [7:0]  tick_div,
  input  logic [15:0] interval,
  output logic        ivl_end,
  output logic [7:0]  ivl_tick
);

  logic [7:0]  cycle_low;
  logic [7:0]  cycle_high;
  logic [15:0] tick_count;
  logic        tick;
  logic        last_tick;

  // limits are compared with >= so that a lower TICK_DIV or INTERVAL written mid-count takes effect at once
  assign tick = cycle_low == 8'hFF && cycle_high >= tick_div;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_low  <= 8'd0;
      cycle_high <= 8'd0;
      tick_count <= 16'd0;
      last_tick  <= 1'b0;
      ivl_tick   <= 8'd0;
      ivl_end    <= 1'b0;
    end else begin
      ivl_end   <= 1'b0;
      cycle_low <= cycle_low + 8'd1;
      last_tick <= tick_count + 16'd1 >= interval;

      if (cycle_low == 8'hFF) begin
        cycle_high <= tick ? 8'd0 : cycle_high + 8'd1;
      end

      if (tick) begin
        ivl_tick <= ivl_tick == 8'd254 ? 8'd0 : ivl_tick + 8'd1;
      end

      if (!timer_enable) begin
        tick_count <= 16'd0;
      end else if (tick) begin
        if (last_tick) begin
          tick_count <= 16'd0;
          ivl_end    <= 1'b1;
        end else begin
          tick_count <= tick_count + 16'd1;
        end
      end
    end
  end

endmodule
