module ecmp_move_engine (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              move_enable,
  input  logic [31:0]       over_threshold,
  input  logic [31:0]       under_threshold,
  input  logic [7:0][63:0]  link_set,

  input  logic              update_done,
  input  logic [63:0][31:0] loads,
  input  logic              ivl_end,
  input  logic              table_pending,
  output logic              move_active,
  output logic              busy,

  input  logic [5:0]        list_valid,
  input  logic [5:0][10:0]  list_bin,
  input  logic [5:0][23:0]  list_weight,
  input  logic [5:0][5:0]   list_member,
  input  logic [5:0][2:0]   list_set,
  output logic [5:0]        list_pop,

  output logic              move_arm,
  output logic [10:0]       move_bin,
  output logic [5:0]        move_old,
  output logic [5:0]        move_new,
  output logic [1:0]        move_tag,
  input  logic [5:0]        move_report,
  input  logic [5:0]        move_idle,
  input  logic [5:0][23:0]  move_weight,
  output logic              move_decide,
  output logic              move_commit,

  output logic [31:0]       move_count,
  output logic [31:0]       abort_count
);

  // ages count edges after the ARM register loads (E is edge 17 at the slice output)
  // the decision register loads at edge 19, which puts the decision in the slice input register at F = E + 3
  localparam int REPORT_AGE  = 18;
  localparam int ARM_SPACING = 40;
  localparam int QUIET_AGE   = 40;

  // heads are sampled seven edges after the pop register, two more than the path through the slice needs
  localparam int POP_WAIT = 5;

  typedef enum logic [3:0] {
    IDLE,
    SELECT,
    RANK,
    PICK,
    CHECK,
    JUDGE,
    SCAN,
    ARM_WAIT,
    REPORT,
    TALLY,
    COUNT,
    PROJECT,
    HEAD_WAIT
  } state_t;

  state_t state;

  logic [63:0][31:0] projected;
  logic              discard;
  logic              start_pending;
  logic [5:0]        arm_age;
  logic [3:0]        pop_age;

  logic [10:0] entry_bin;
  logic [5:0]  entry_member;
  logic [2:0]  entry_set;
  logic [31:0] member_load;
  logic [63:0] set_mask;

  logic        commit_taken;
  logic [24:0] weight_north;
  logic [24:0] weight_middle;
  logic [24:0] weight_south;
  logic [25:0] weight_upper;
  logic [24:0] weight_rest;
  logic [26:0] weight_sum;
  logic [16:0] count_low;

  assign busy        = state != IDLE;
  assign move_active = arm_age < 6'(QUIET_AGE);

  // heaviest head, first level in pairs
  logic [2:0]       pair_valid;
  logic [2:0][2:0]  pair_slice;
  logic [2:0][23:0] pair_weight;
  logic [2:0]       pair_valid_q;
  logic [2:0][2:0]  pair_slice_q;
  logic [2:0][23:0] pair_weight_q;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      if (list_valid[2*p+1] && (!list_valid[2*p] || list_weight[2*p+1] > list_weight[2*p])) begin
        pair_slice[p]  = 3'(2*p+1);
        pair_weight[p] = list_weight[2*p+1];
      end else begin
        pair_slice[p]  = 3'(2*p);
        pair_weight[p] = list_weight[2*p];
      end
      pair_valid[p] = list_valid[2*p] || list_valid[2*p+1];
    end
  end

  always_ff @(posedge clk) begin
    pair_valid_q  <= pair_valid;
    pair_slice_q  <= pair_slice;
    pair_weight_q <= pair_weight;
  end

  // heaviest head, second level
  logic        beats_10;
  logic        beats_20;
  logic        beats_21;
  logic        head_found;
  logic [2:0]  head_slice;
  logic        head_found_q;
  logic [2:0]  head_slice_q;
  logic [10:0] head_bin;
  logic [5:0]  head_member;
  logic [2:0]  head_set;

  assign beats_10 = pair_valid_q[1] && (!pair_valid_q[0] || pair_weight_q[1] > pair_weight_q[0]);
  assign beats_20 = pair_valid_q[2] && (!pair_valid_q[0] || pair_weight_q[2] > pair_weight_q[0]);
  assign beats_21 = pair_valid_q[2] && (!pair_valid_q[1] || pair_weight_q[2] > pair_weight_q[1]);

  always_comb begin
    head_found = |pair_valid_q;
    if (beats_20 && beats_21) begin
      head_slice = pair_slice_q[2];
    end else if (beats_10) begin
      head_slice = pair_slice_q[1];
    end else begin
      head_slice = pair_slice_q[0];
    end
  end

  always_ff @(posedge clk) begin
    head_found_q <= head_found;
    head_slice_q <= head_slice;
  end

  always_comb begin
    head_bin    = list_bin[0];
    head_member = list_member[0];
    head_set    = list_set[0];
    for (int s = 1; s < 6; s++) begin
      if (head_slice_q == 3'(s)) begin
        head_bin    = list_bin[s];
        head_member = list_member[s];
        head_set    = list_set[s];
      end
    end
  end

  // projected loads, one read port of four links
  logic [4:0]       scan_step;
  logic [3:0]       read_group;
  logic [3:0][31:0] read_load;
  logic [3:0]       read_ok;

  assign read_group = state == CHECK ? entry_member[5:2] : scan_step[3:0];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      read_load[j] = projected[{read_group, 2'(j)}];
      read_ok[j]   = set_mask[{read_group, 2'(j)}] && read_load[j] < under_threshold && {read_group, 2'(j)} != entry_member;
    end
  end

  // lowest under link, one compare a stage
  logic             scan_valid;
  logic [3:0]       scan_group;
  logic [3:0]       scan_ok;
  logic [3:0][31:0] scan_load;

  logic             pair_stage_valid;
  logic [3:0]       pair_group;
  logic             low_ok;
  logic             low_pick;
  logic [31:0]      low_load;
  logic             high_ok;
  logic             high_pick;
  logic [31:0]      high_load;

  logic             group_valid;
  logic             group_ok;
  logic [5:0]       group_link;
  logic [31:0]      group_load;

  logic             best_valid;
  logic [5:0]       best_link;
  logic [31:0]      best_load;

  logic             take_low_1;
  logic             take_high_3;
  logic             take_high;

  assign take_low_1  = scan_ok[1] && (!scan_ok[0] || scan_load[1] < scan_load[0]);
  assign take_high_3 = scan_ok[3] && (!scan_ok[2] || scan_load[3] < scan_load[2]);
  assign take_high   = high_ok && (!low_ok || high_load < low_load);

  always_ff @(posedge clk) begin
    scan_group <= scan_step[3:0];
    scan_ok    <= read_ok;
    scan_load  <= read_load;

    pair_group <= scan_group;
    low_ok     <= scan_ok[0] || scan_ok[1];
    low_pick   <= take_low_1;
    low_load   <= take_low_1 ? scan_load[1] : scan_load[0];
    high_ok    <= scan_ok[2] || scan_ok[3];
    high_pick  <= take_high_3;
    high_load  <= take_high_3 ? scan_load[3] : scan_load[2];

    group_ok   <= low_ok || high_ok;
    group_link <= take_high ? {pair_group, 1'b1, high_pick} : {pair_group, 1'b0, low_pick};
    group_load <= take_high ? high_load : low_load;
  end

  // report sum and projection
  logic        all_idle;
  logic [32:0] raised_load;

  assign all_idle    = &move_report && &move_idle;
  assign raised_load = 33'(best_load) + 33'(weight_sum);

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= IDLE;
      discard          <= 1'b0;
      start_pending    <= 1'b0;
      arm_age          <= 6'h3F;
      pop_age          <= 4'hF;
      list_pop         <= 6'd0;
      move_arm         <= 1'b0;
      move_tag         <= 2'd0;
      move_decide      <= 1'b0;
      move_commit      <= 1'b0;
      move_count       <= 32'd0;
      abort_count      <= 32'd0;
      scan_valid       <= 1'b0;
      pair_stage_valid <= 1'b0;
      group_valid      <= 1'b0;
      best_valid       <= 1'b0;
      commit_taken     <= 1'b0;
      projected        <= '0;
    end else begin
      list_pop         <= 6'd0;
      move_arm         <= 1'b0;
      move_decide      <= 1'b0;
      move_commit      <= 1'b0;
      scan_valid       <= state == SCAN && !scan_step[4];
      pair_stage_valid <= scan_valid;
      group_valid      <= pair_stage_valid;

      if (arm_age != 6'h3F) begin
        arm_age <= arm_age + 6'd1;
      end
      if (pop_age != 4'hF) begin
        pop_age <= pop_age + 4'd1;
      end

      if (update_done && state != IDLE) begin
        start_pending <= 1'b1;
      end
      if (ivl_end && state != IDLE) begin
        discard <= 1'b1;
      end

      if (group_valid && group_ok && (!best_valid || group_load < best_load)) begin
        best_valid <= 1'b1;
        best_link  <= group_link;
        best_load  <= group_load;
      end

      case (state)
        IDLE: begin
          discard <= 1'b0;
          if (update_done || start_pending) begin
            start_pending <= 1'b0;
            projected     <= loads;
            state         <= SELECT;
          end
        end

        SELECT: begin
          state <= discard ? IDLE : RANK;
        end

        RANK: begin
          state <= PICK;
        end

        PICK: begin
          if (discard || !head_found_q) begin
            state <= IDLE;
          end else begin
            entry_bin              <= head_bin;
            entry_member           <= head_member;
            entry_set              <= head_set;
            list_pop[head_slice_q] <= 1'b1;
            pop_age                <= 4'd0;
            state                  <= CHECK;
          end
        end

        CHECK: begin
          member_load <= read_load[entry_member[1:0]];
          set_mask    <= link_set[entry_set];
          state       <= JUDGE;
        end

        JUDGE: begin
          scan_step  <= 5'd0;
          best_valid <= 1'b0;
          state      <= member_load > over_threshold ? SCAN : HEAD_WAIT;
        end

        // groups are read at steps 0 to 15, the last one reaches best at step 18
        SCAN: begin
          scan_step <= scan_step + 5'd1;
          if (scan_step == 5'd18) begin
            state <= ARM_WAIT;
          end
        end

        ARM_WAIT: begin
          if (discard || !best_valid) begin
            state <= HEAD_WAIT;
          end else if (arm_age >= 6'(ARM_SPACING - 1) && !table_pending) begin
            move_arm <= 1'b1;
            move_bin <= entry_bin;
            move_old <= entry_member;
            move_new <= best_link;
            move_tag <= move_tag + 2'd1;
            arm_age  <= 6'd0;
            state    <= REPORT;
          end
        end

        REPORT: begin
          if (arm_age == 6'(REPORT_AGE)) begin
            move_decide   <= 1'b1;
            move_commit   <= move_enable && all_idle;
            commit_taken  <= move_enable && all_idle;
            weight_north  <= 25'(move_weight[0]) + 25'(move_weight[1]);
            weight_middle <= 25'(move_weight[2]) + 25'(move_weight[3]);
            weight_south  <= 25'(move_weight[4]) + 25'(move_weight[5]);
            state         <= TALLY;
          end
        end

        // the counters step in two halves so that no cycle holds a 32-bit carry
        TALLY: begin
          weight_upper <= 26'(weight_north) + 26'(weight_middle);
          weight_rest  <= weight_south;
          count_low    <= 17'(commit_taken ? move_count[15:0] : abort_count[15:0]) + 17'd1;
          state        <= COUNT;
        end

        COUNT: begin
          weight_sum <= 27'(weight_upper) + 27'(weight_rest);
          if (commit_taken) begin
            move_count <= {move_count[31:16] + 16'(count_low[16]), count_low[15:0]};
            state      <= PROJECT;
          end else begin
            abort_count <= {abort_count[31:16] + 16'(count_low[16]), count_low[15:0]};
            state       <= HEAD_WAIT;
          end
        end

        // the member and the chosen link have not changed since they were read
        PROJECT: begin
          projected[move_old] <= member_load > 32'(weight_sum) ? member_load - 32'(weight_sum) : 32'd0;
          projected[move_new] <= raised_load[32] ? 32'hFFFF_FFFF : raised_load[31:0];
          state               <= HEAD_WAIT;
        end

        default: begin
          if (pop_age >= 4'(POP_WAIT)) begin
            state <= SELECT;
          end
        end
      endcase
    end
  end

endmodule
