`timescale 1ns/1ps

module x_watch #(
  parameter int    WIDTH = 1,
  parameter string NAMES [WIDTH] = '{default: "signal"}
) (
  input logic             clock,
  input logic [WIDTH-1:0] signal
);

  logic        enabled = 1'b0;
  int unsigned samples = 0;
  int unsigned unknown = 0;
  bit          reported [WIDTH];
  int unsigned unknown_at_start = 0;

  // A check that starts from known values proves nothing, so the outputs
  // are counted once before the first clock edge.
  initial begin
    #0.1;
    for (int i = 0; i < WIDTH; i++) begin
      if ($isunknown(signal[i])) begin
        unknown_at_start++;
      end
    end
  end

  // sampled on the falling edge, half a cycle after the registers load
  always @(negedge clock) begin
    if (enabled) begin
      for (int i = 0; i < WIDTH; i++) begin
        samples++;
        if ($isunknown(signal[i])) begin
          unknown++;
          if (!reported[i]) begin
            reported[i] = 1'b1;
            $display("unknown %s at %.3f ns", NAMES[i], $realtime);
          end
        end
      end
    end
  end

endmodule
