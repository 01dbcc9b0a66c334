module ecmp_counter_update
  import ecmp_pkg::*;
(
  input  logic               clk,

  input  logic [WORD_W-1:0]  read_word,
  input  logic [2:0]         forward,
  input  logic               first,
  input  logic               half,
  input  logic [LENGTH_W-1:0] length,
  input  logic [STAMP_W-1:0] tick,
  input  logic [STAMP_W-1:0] scan_low,
  input  logic               scan,

  output logic [STAMP_W-1:0] stamp,
  output logic [WORD_W-1:0]  write_word,
  output logic [BYTES_W-1:0] new_count
);

  // writes in flight, newest first
  logic [WORD_W-1:0] word_s8;
  logic [WORD_W-1:0] word_s9;
  logic [WORD_W-1:0] older_word;
  logic [WORD_W-1:0] current_word;

  always_comb begin
    if (forward[1]) begin
      older_word = word_s8;
    end else if (forward[2]) begin
      older_word = word_s9;
    end else begin
      older_word = read_word;
    end
  end

  assign current_word = forward[0] ? write_word : older_word;

  // count update of one half
  bin_count_t old_half;
  logic [BYTES_W-1:0] base_count;
  logic [BYTES_W:0] total;
  logic [BYTES_W-1:0] saturated;
  bin_count_t new_half;
  logic [WORD_W-1:0] update_word;

  assign old_half = half ? current_word[63:32] : current_word[31:0];
  assign stamp = old_half.stamp;
  assign base_count = first ? '0 : old_half.count;
  assign total = {1'b0, base_count} + {{(BYTES_W+1-LENGTH_W){1'b0}}, length};
  assign saturated = total[BYTES_W] ? BYTES_MAX : total[BYTES_W-1:0];
  assign new_half = '{stamp: tick, count: saturated};
  assign update_word = half ? {new_half, current_word[31:0]} : {current_word[63:32], new_half};

  // stamp scan of both halves
  bin_count_t scan_lower;
  bin_count_t scan_upper;
  logic [WORD_W-1:0] scan_word;

  always_comb begin
    scan_lower = current_word[31:0];
    scan_upper = current_word[63:32];
    if (!stamp_recent(scan_lower.stamp, scan_low, tick)) begin
      scan_lower.stamp = STAMP_IDLE;
    end
    if (!stamp_recent(scan_upper.stamp, scan_low, tick)) begin
      scan_upper.stamp = STAMP_IDLE;
    end
  end

  assign scan_word = {scan_upper, scan_lower};

  // sum register and its delayed copies
  always_ff @(posedge clk) begin
    write_word <= scan ? scan_word : update_word;
    new_count <= saturated;
    word_s8 <= write_word;
    word_s9 <= word_s8;
  end

endmodule
