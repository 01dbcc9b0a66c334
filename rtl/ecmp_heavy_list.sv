module ecmp_heavy_list #(parameter int K = 72) (
  input  logic        clk, rst_n,
  input  logic        cand_valid,
  input  logic [10:0] cand_bin,
  input  logic [23:0] cand_weight,
  input  logic [5:0]  cand_member,
  input  logic [2:0]  cand_set,
  input  logic        marker,
  input  logic        pop,
  output logic        head_valid,
  output logic [10:0] head_bin,
  output logic [23:0] head_weight,
  output logic [5:0]  head_member,
  output logic [2:0]  head_set,
  input  logic        search_valid,
  input  logic [10:0] search_bin,
  output logic        search_done,
  output logic [23:0] search_weight
);

  typedef struct packed {
    logic [10:0] bin;
    logic [23:0] weight;
    logic [5:0]  member;
    logic [2:0]  set;
  } entry_t;

  entry_t           live [K];
  logic [K-1:0]     live_valid;
  entry_t           shadow [K];
  logic [K-1:0]     shadow_valid;
  logic [K-1:0]     read_at;

  // candidate register
  logic   cand_valid_q;
  logic   marker_q;
  entry_t cand_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid_q <= 1'b0;
      marker_q     <= 1'b0;
    end else begin
      cand_valid_q <= cand_valid;
      marker_q     <= marker;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_valid) begin
      cand_q <= '{bin: cand_bin, weight: cand_weight, member: cand_member, set: cand_set};
    end
  end

  // per-entry compare
  logic [K:0]   heavier;
  logic [K-1:0] same_bin;
  logic [K-1:0] match_seen;

  always_comb begin
    for (int i = 0; i < K; i++) begin
      heavier[i]  = live_valid[i] && (live[i].weight > cand_q.weight);
      same_bin[i] = live_valid[i] && (live[i].bin == cand_q.bin);
    end
    heavier[K] = 1'b0;
  end

  // match at or above each entry, log-depth prefix
  always_comb begin
    match_seen = same_bin;
    for (int d = 1; d < K; d = d * 2) begin
      match_seen = match_seen | (match_seen << d);
    end
  end

  // new position of every entry
  // Because the matching entry is removed before the insert, an entry below
  // the match moves up by one and the slot test looks one entry further down.
  logic [K-1:0] above;
  logic [K-1:0] insert_here;
  logic [K-1:0] next_valid;
  entry_t       next [K];

  always_comb begin
    for (int j = 0; j < K; j++) begin
      above[j] = match_seen[j] ? heavier[j+1] : heavier[j];
    end

    for (int j = 0; j < K; j++) begin
      insert_here[j] = !above[j] && (j == 0 || above[j-1]);

      if (above[j] && match_seen[j]) begin
        next[j]       = (j + 1 < K) ? live[j+1] : live[j];
        next_valid[j] = (j + 1 < K) ? live_valid[j+1] : 1'b0;
      end else if (above[j]) begin
        next[j]       = live[j];
        next_valid[j] = live_valid[j];
      end else if (insert_here[j]) begin
        next[j]       = cand_q;
        next_valid[j] = 1'b1;
      end else if (j > 0 && !match_seen[j-1]) begin
        next[j]       = live[j-1];
        next_valid[j] = live_valid[j-1];
      end else begin
        next[j]       = live[j];
        next_valid[j] = live_valid[j];
      end
    end
  end

  // live list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_valid <= '0;
    end else if (marker_q) begin
      live_valid <= K'(cand_valid_q);
    end else if (cand_valid_q) begin
      live_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (marker_q) begin
      live[0] <= cand_q;
    end else if (cand_valid_q) begin
      for (int j = 0; j < K; j++) begin
        live[j] <= next[j];
      end
    end
  end

  // shadow list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_valid <= '0;
    end else if (marker_q) begin
      shadow_valid <= live_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (marker_q) begin
      for (int j = 0; j < K; j++) begin
        shadow[j] <= live[j];
      end
    end
  end

  // shadow head
  // The read pointer is one-hot so that the head mux and the pop need no
  // decoder. It runs off the end after the last entry and then selects none.
  logic [K-1:0] head_select;
  entry_t       head;

  assign head_select = read_at & shadow_valid;
  assign head_valid  = |head_select;

  always_comb begin
    head = '0;
    for (int i = 0; i < K; i++) begin
      head = head | (shadow[i] & {$bits(entry_t){head_select[i]}});
    end
  end

  assign head_bin    = head.bin;
  assign head_weight = head.weight;
  assign head_member = head.member;
  assign head_set    = head.set;

  always_ff @(posedge clk) begin
    if (!rst_n || marker_q) begin
      read_at <= K'(1);
    end else if (pop && head_valid) begin
      read_at <= read_at << 1;
    end
  end

  // shadow search
  logic        search_valid_q;
  logic [10:0] search_bin_q;
  logic [2:0]  search_delay;
  logic [23:0] found_weight;
  logic [23:0] weight_delay [3];

  always_comb begin
    found_weight = '0;
    for (int i = 0; i < K; i++) begin
      found_weight = found_weight | (shadow[i].weight & {24{shadow_valid[i] && shadow[i].bin == search_bin_q}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_valid_q <= 1'b0;
      search_delay   <= '0;
    end else begin
      search_valid_q <= search_valid;
      search_delay   <= {search_delay[1:0], search_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    search_bin_q    <= search_bin;
    weight_delay[0] <= found_weight;
    weight_delay[1] <= weight_delay[0];
    weight_delay[2] <= weight_delay[1];
  end

  assign search_done   = search_delay[2];
  assign search_weight = weight_delay[2];

  // list invariants
  function automatic logic has_duplicate(logic [K-1:0] valid, entry_t list [K]);
    has_duplicate = 1'b0;
    for (int i = 0; i < K; i++) begin
      for (int j = i + 1; j < K; j++) begin
        if (valid[i] && valid[j] && list[i].bin == list[j].bin) begin
          has_duplicate = 1'b1;
        end
      end
    end
  endfunction

  for (genvar i = 0; i + 1 < K; i++) begin : g_order
    live_packed : assert property (@(posedge clk) disable iff (!rst_n)
      live_valid[i+1] |-> live_valid[i]);
    live_sorted : assert property (@(posedge clk) disable iff (!rst_n)
      live_valid[i+1] |-> live[i].weight >= live[i+1].weight);
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      live_unique : assert (!has_duplicate(live_valid, live));
    end
  end

endmodule
