module ecmp_collar_sram (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // one mux level ahead of the macro
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;

  assign macro_enable = bist_mode ? bist_valid : enable;
  assign macro_write = bist_mode ? bist_write : write;
  assign macro_addr = bist_mode ? bist_addr : addr;
  assign macro_wdata = bist_mode ? {32{bist_data}} : wdata;

  ecmp_sram_group u_sram (
    .clk    (clk),
    .enable (macro_enable),
    .write  (macro_write),
    .addr   (macro_addr),
    .wdata  (macro_wdata),
    .rdata  (rdata)
  );

  // compare at read latency
  logic check;
  logic expect_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= bist_mode && bist_valid && !bist_write;
    end
  end

  always_ff @(posedge clk) begin
    expect_bit <= bist_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check && (rdata != {32{expect_bit}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
