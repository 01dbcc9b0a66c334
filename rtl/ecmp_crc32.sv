module ecmp_crc32 (
  input  logic         clk,
  input  logic [103:0] key,
  input  logic [7:0]   group,
  output logic [31:0]  hash
);

  localparam logic [31:0] POLY = 32'hEDB88320;
  localparam logic [31:0] INIT = 32'hFFFFFFFF;

  // seven bytes, least significant bit first
  function automatic logic [31:0] crc_bytes(input logic [31:0] state, input logic [55:0] data);
    logic [31:0] crc;
    crc = state;
    for (int i = 0; i < 56; i++) begin
      crc = (crc >> 1) ^ ((crc[0] ^ data[i]) ? POLY : 32'h0);
    end
    return crc;
  endfunction

  // each bit is the xor of a constant mask of its inputs, which maps to a
  // balanced tree. the serial loop alone mapped to a chain of 17 levels.
  function automatic logic [31:0][55:0] data_masks();
    logic [31:0][55:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int j = 0; j < 56; j++) begin
      column = crc_bytes(32'h0, 56'(1) << j);
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][31:0] state_masks();
    logic [31:0][31:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int j = 0; j < 32; j++) begin
      column = crc_bytes(32'(1) << j, 56'h0);
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][55:0] DATA_MASK = data_masks();
  localparam logic [31:0][31:0] STATE_MASK = state_masks();
  localparam logic [31:0] INIT_STATE = crc_bytes(INIT, 56'h0);

  // bytes 0 to 6
  logic [31:0] state;
  logic [31:0] state_q;
  logic [55:0] upper_q;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      state[i] = INIT_STATE[i] ^ (^(key[55:0] & DATA_MASK[i]));
    end
  end

  always_ff @(posedge clk) begin
    state_q <= state;
    upper_q <= {group, key[103:56]};
  end

  // bytes 7 to 13, then the final inversion
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      hash[i] = ~((^(state_q & STATE_MASK[i])) ^ (^(upper_q & DATA_MASK[i])));
    end
  end

endmodule
