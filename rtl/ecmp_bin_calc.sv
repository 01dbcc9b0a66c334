module ecmp_bin_calc (
  input  logic        clk,
  input  logic [15:0] hash,
  input  logic [11:0] count,
  input  logic [10:0] base,
  output logic [10:0] bin
);

  localparam int W = 27;
  localparam int ROWS = 13;

  function automatic logic [W-1:0] csa_sum(input logic [W-1:0] a, input logic [W-1:0] b, input logic [W-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [W-1:0] csa_carry(input logic [W-1:0] a, input logic [W-1:0] b, input logic [W-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // partial products and base row
  logic [W-1:0] rows [ROWS];

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      rows[i] = count[i] ? (W'(hash) << i) : '0;
    end
    rows[12] = W'(base) << 16;
  end

  // carry-save reduction, 13 to 9 to 6 to 4 to 3
  logic [W-1:0] level1 [9];
  logic [W-1:0] level2 [6];
  logic [W-1:0] level3 [4];
  logic [W-1:0] level4 [3];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level1[2*g] = csa_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
      level1[2*g+1] = csa_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[8] = rows[12];

    for (int g = 0; g < 3; g++) begin
      level2[2*g] = csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g+1] = csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end

    for (int g = 0; g < 2; g++) begin
      level3[2*g] = csa_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g+1] = csa_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end

    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
  end

  // the last 3:2 level sits ahead of the final adder in n+3, because the
  // full reduction left no margin in n+2
  logic [W-1:0] rows_q [3];

  always_ff @(posedge clk) begin
    rows_q <= level4;
  end

  logic [W-1:0] total;

  assign total = csa_sum(rows_q[0], rows_q[1], rows_q[2]) + csa_carry(rows_q[0], rows_q[1], rows_q[2]);
  assign bin = total[26:16];

endmodule
