module ecmp_collar_rf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,

  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // test operation
  logic in_range;
  logic test_read;
  logic test_write;

  assign in_range = bist_valid && (bist_addr[7] == 1'b0);
  assign test_read = in_range && !bist_write;
  assign test_write = in_range && bist_write;

  // one mux level ahead of the macro
  logic        macro_read;
  logic [6:0]  macro_raddr;
  logic        macro_write;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;

  assign macro_read = bist_mode ? test_read : read;
  assign macro_raddr = bist_mode ? bist_addr[6:0] : raddr;
  assign macro_write = bist_mode ? test_write : write;
  assign macro_waddr = bist_mode ? bist_addr[6:0] : waddr;
  assign macro_wdata = bist_mode ? {64{bist_data}} : wdata;
  assign macro_wmask = bist_mode ? {64{1'b1}} : wmask;

  ecmp_rf_128x64 u_rf (
    .clk   (clk),
    .read  (macro_read),
    .raddr (macro_raddr),
    .rdata (rdata),
    .write (macro_write),
    .waddr (macro_waddr),
    .wdata (macro_wdata),
    .wmask (macro_wmask)
  );

  // compare at read latency
  logic check;
  logic expect_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= bist_mode && test_read;
    end
  end

  always_ff @(posedge clk) begin
    expect_bit <= bist_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check && (rdata != {64{expect_bit}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
