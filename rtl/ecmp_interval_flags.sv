module ecmp_interval_flags (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [10:0] bin,
  input  logic        set,
  input  logic        marker,
  output logic        first
);

  localparam int BANKS = 64;
  localparam int BANK_BITS = 32;

  logic [BANKS*BANK_BITS-1:0] flags;

  // the read is split over n+4 and n+5 to keep the 2,048 to 1 select out
  // of one cycle. the bank word is taken before this cycle's update.
  logic [BANK_BITS-1:0] bank_q;
  logic [4:0]           offset_q;
  logic                 marker_q;

  always_ff @(posedge clk) begin
    bank_q <= flags[bin[10:5]*BANK_BITS +: BANK_BITS];
    offset_q <= bin[4:0];
    marker_q <= marker;
  end

  assign first = marker_q || !bank_q[offset_q];

  // gated banks of 32 flags
  for (genvar g = 0; g < BANKS; g++) begin : g_bank
    logic hit;
    logic enable;
    logic gated_clk;
    logic [BANK_BITS-1:0] set_bits;
    logic [BANK_BITS-1:0] bits_q;

    assign hit = set && (bin[10:5] == g[5:0]);
    assign enable = !rst_n || marker || hit;
    assign set_bits = hit ? (BANK_BITS'(1) << bin[4:0]) : '0;

    ecmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        bits_q <= '0;
      end else if (marker) begin
        bits_q <= set_bits;
      end else begin
        bits_q <= bits_q | set_bits;
      end
    end

    assign flags[g*BANK_BITS +: BANK_BITS] = bits_q;
  end

endmodule
