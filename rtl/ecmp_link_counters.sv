module ecmp_link_counters (
  input  logic        clk, rst_n,
  input  logic        upd_valid,
  input  logic [5:0]  upd_link,
  input  logic [13:0] upd_bytes,
  input  logic        marker,
  output logic        dump_valid,
  output logic [5:0]  dump_index,
  output logic [31:0] dump_bytes
);

  logic [31:0] count [64];

  // read stage
  logic        read_valid;
  logic [5:0]  read_link;
  logic [13:0] read_bytes;
  logic        read_marker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_marker <= 1'b0;
    end else begin
      read_valid  <= upd_valid;
      read_marker <= marker;
    end
  end

  always_ff @(posedge clk) begin
    read_link  <= upd_link;
    read_bytes <= upd_bytes;
  end

  // add stage
  logic        add_valid;
  logic [5:0]  add_link;
  logic [13:0] add_bytes;
  logic        add_marker;
  logic [31:0] add_current;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid  <= 1'b0;
      add_marker <= 1'b0;
    end else begin
      add_valid  <= read_valid;
      add_marker <= read_marker;
    end
  end

  always_ff @(posedge clk) begin
    add_link  <= read_link;
    add_bytes <= read_bytes;
  end

  // dump slot
  logic       dumping;
  logic [5:0] dump_next;
  logic       dump_now;
  logic [5:0] dump_slot;

  assign dump_now  = add_marker || dumping;
  assign dump_slot = add_marker ? 6'd0 : dump_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dumping   <= 1'b0;
      dump_next <= '0;
    end else if (dump_now) begin
      dumping   <= dump_slot != 6'd63;
      dump_next <= dump_slot + 6'd1;
    end
  end

  // saturating add
  // A link cleared by the dump in this cycle starts the new interval with
  // this update alone, so its old count is not added.
  logic [31:0] addend;
  logic [32:0] sum;
  logic [31:0] total;

  assign addend = (dump_now && dump_slot == add_link) ? 32'd0 : add_current;
  assign sum    = {1'b0, addend} + {18'd0, add_bytes};
  assign total  = sum[32] ? 32'hFFFF_FFFF : sum[31:0];

  // counter read with forwarding
  // The add stage writes its link at the end of this cycle, so a read of the
  // same link takes the sum (or the dump clear) instead of the stale counter.
  always_ff @(posedge clk) begin
    if (add_valid && add_link == read_link) begin
      add_current <= total;
    end else if (dump_now && dump_slot == read_link) begin
      add_current <= '0;
    end else begin
      add_current <= count[read_link];
    end
  end

  // counter write
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (rst_n && add_valid && add_link == 6'(i)) begin
        count[i] <= total;
      end else if (!rst_n || (dump_now && dump_slot == 6'(i))) begin
        count[i] <= '0;
      end
    end
  end

  // dump output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_index <= '0;
      dump_bytes <= '0;
    end else begin
      dump_valid <= dump_now;
      if (dump_now) begin
        dump_index <= dump_slot;
        dump_bytes <= count[dump_slot];
      end
    end
  end

endmodule
