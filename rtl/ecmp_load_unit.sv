module ecmp_load_unit (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              link_valid,
  input  logic [5:0]        link_index,
  input  logic [5:0][31:0]  link_bytes,

  input  logic [2:0]        ewma_shift,
  input  logic [31:0]       over_threshold,

  input  logic [5:0]        read_index,
  output logic [31:0]       read_value,
  output logic              read_busy,

  output logic [63:0][31:0] loads,
  output logic [63:0]       link_over,
  output logic              update_done
);

  // the dump and the register reads share one read port, and register reads wait until the update is written
  logic [31:0] port_value;

  assign port_value = loads[link_valid ? link_index : read_index];
  assign read_value = port_value;

  // six-way sum as a tree of two-input adders
  logic        pair_valid;
  logic [5:0]  pair_index;
  logic [31:0] pair_load;
  logic [32:0] pair_north;
  logic [32:0] pair_middle;
  logic [32:0] pair_south;

  always_ff @(posedge clk) begin
    pair_index  <= link_index;
    pair_load   <= port_value;
    pair_north  <= 33'(link_bytes[0]) + 33'(link_bytes[1]);
    pair_middle <= 33'(link_bytes[2]) + 33'(link_bytes[3]);
    pair_south  <= 33'(link_bytes[4]) + 33'(link_bytes[5]);
  end

  logic        quad_valid;
  logic [5:0]  quad_index;
  logic [31:0] quad_load;
  logic [33:0] quad_sum;
  logic [32:0] quad_rest;

  always_ff @(posedge clk) begin
    quad_index <= pair_index;
    quad_load  <= pair_load;
    quad_sum   <= 34'(pair_north) + 34'(pair_middle);
    quad_rest  <= pair_south;
  end

  logic        total_valid;
  logic [5:0]  total_index;
  logic [31:0] total_load;
  logic [34:0] total;

  always_ff @(posedge clk) begin
    total_index <= quad_index;
    total_load  <= quad_load;
    total       <= 35'(quad_sum) + 35'(quad_rest);
  end

  // difference to the average
  logic               diff_valid;
  logic [5:0]         diff_index;
  logic [31:0]        diff_load;
  logic signed [35:0] diff;

  always_ff @(posedge clk) begin
    diff_index <= total_index;
    diff_load  <= total_load;
    diff       <= 36'(total) - 36'(total_load);
  end

  // shifted step
  logic               step_valid;
  logic [5:0]         step_index;
  logic [31:0]        step_load;
  logic signed [35:0] step;

  always_ff @(posedge clk) begin
    step_index <= diff_index;
    step_load  <= diff_load;
    step       <= diff >>> ewma_shift;
  end

  // new average, saturated to 32 bits
  logic signed [35:0] next_sum;
  logic [31:0]        next_load;

  assign next_sum  = $signed(36'(step_load)) + step;
  assign next_load = next_sum[35:32] != 4'd0 ? 32'hFFFF_FFFF : next_sum[31:0];

  logic        update_valid;
  logic [5:0]  update_index;
  logic [31:0] update_load;

  always_ff @(posedge clk) begin
    update_index <= step_index;
    update_load  <= next_load;
  end

  assign read_busy = link_valid || pair_valid || quad_valid || total_valid || diff_valid || step_valid;

  // classification
  logic       class_valid;
  logic [5:0] class_index;
  logic       class_over;

  always_ff @(posedge clk) begin
    class_index <= update_index;
    class_over  <= update_load > over_threshold;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid   <= 1'b0;
      quad_valid   <= 1'b0;
      total_valid  <= 1'b0;
      diff_valid   <= 1'b0;
      step_valid   <= 1'b0;
      update_valid <= 1'b0;
      class_valid  <= 1'b0;
      loads        <= '0;
    end else begin
      pair_valid   <= link_valid;
      quad_valid   <= pair_valid;
      total_valid  <= quad_valid;
      diff_valid   <= total_valid;
      step_valid   <= diff_valid;
      update_valid <= step_valid;
      class_valid  <= update_valid;
      if (step_valid) begin
        loads[step_index] <= next_load;
      end
    end
  end

  // over mask, broadcast when the last link is in
  logic [63:0] over_flags;
  logic        last_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      over_flags  <= 64'd0;
      last_flag   <= 1'b0;
      link_over   <= 64'd0;
      update_done <= 1'b0;
    end else begin
      last_flag   <= class_valid && class_index == 6'd63;
      update_done <= last_flag;
      if (class_valid) begin
        over_flags[class_index] <= class_over;
      end
      if (last_flag) begin
        link_over <= over_flags;
      end
    end
  end

endmodule
