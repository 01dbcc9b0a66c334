module ecmp_slice
  import ecmp_pkg::*;
#(
  parameter int K = 72
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         west_valid,
  input  logic [159:0] west_desc,
  output logic         east_valid,
  output logic [55:0]  east_result,

  input  logic [6:0]   cfg_gap,

  input  logic         tbl_valid,
  input  logic [1:0]   tbl_op,
  input  logic [10:0]  tbl_addr,
  input  logic [31:0]  tbl_wdata,
  output logic         tbl_done,
  output logic [31:0]  tbl_rdata,

  input  logic         ivl_end,
  input  logic [7:0]   ivl_tick,

  input  logic [63:0]  link_over,
  output logic         link_valid,
  output logic [5:0]   link_index,
  output logic [31:0]  link_bytes,

  input  logic         list_pop,
  output logic         list_valid,
  output logic [10:0]  list_bin,
  output logic [23:0]  list_weight,
  output logic [5:0]   list_member,
  output logic [2:0]   list_set,

  input  logic         move_arm,
  input  logic [10:0]  move_bin,
  input  logic [5:0]   move_old,
  input  logic [5:0]   move_new,
  input  logic [1:0]   move_tag,
  output logic         move_report,
  output logic         move_idle,
  output logic [23:0]  move_weight,
  input  logic         move_decide,
  input  logic         move_commit,

  input  logic         bist_mode,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [10:0]  bist_fail,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam logic [WORD_W-1:0] INIT_WORD = {STAMP_IDLE, 24'd0, STAMP_IDLE, 24'd0};

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // reset register
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // port input registers
  desc_t               west_desc_in;
  logic                west_valid_q;
  logic [KEY_W-1:0]    west_key_q;
  logic [GROUP_W-1:0]  west_group_q;
  logic [LENGTH_W-1:0] west_length_q;
  logic [HANDLE_W-1:0] west_handle_q;
  logic [6:0]          cfg_gap_q;
  logic                tbl_valid_q;
  logic [1:0]          tbl_op_q;
  logic [10:0]         tbl_addr_q;
  logic [31:0]         tbl_wdata_q;
  logic                ivl_end_q;
  logic [7:0]          ivl_tick_q;
  logic [63:0]         link_over_q;
  logic                list_pop_q;
  logic                move_arm_q;
  logic [10:0]         move_bin_q;
  logic [5:0]          move_old_q;
  logic [5:0]          move_new_q;
  logic [1:0]          move_tag_q;
  logic                move_decide_q;
  logic                move_commit_q;
  logic                bist_valid_q;
  logic                bist_write_q;
  logic [7:0]          bist_addr_q;
  logic                bist_data_q;
  logic                bist_clear_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      west_valid_q <= 1'b0;
      tbl_valid_q <= 1'b0;
      ivl_end_q <= 1'b0;
      list_pop_q <= 1'b0;
      move_arm_q <= 1'b0;
      move_decide_q <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      west_valid_q <= west_valid;
      tbl_valid_q <= tbl_valid;
      ivl_end_q <= ivl_end;
      list_pop_q <= list_pop;
      move_arm_q <= move_arm;
      move_decide_q <= move_decide;
      bist_valid_q <= bist_valid;
      bist_clear_q <= bist_clear;
    end
  end

  assign west_desc_in = desc_t'(west_desc);

  always_ff @(posedge core_clk) begin
    west_key_q <= west_desc_in.key;
    west_group_q <= west_desc_in.group;
    west_length_q <= west_desc_in.length;
    west_handle_q <= west_desc_in.handle;
    cfg_gap_q <= cfg_gap;
    tbl_op_q <= tbl_op;
    tbl_addr_q <= tbl_addr;
    tbl_wdata_q <= tbl_wdata;
    ivl_tick_q <= ivl_tick;
    link_over_q <= link_over;
    move_bin_q <= move_bin;
    move_old_q <= move_old;
    move_new_q <= move_new;
    move_tag_q <= move_tag;
    move_commit_q <= move_commit;
    bist_write_q <= bist_write;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // initialization after reset
  logic [8:0] init_count;
  logic       ready;
  logic       init_group;
  logic       init_counter;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      init_count <= '0;
      ready <= 1'b0;
    end else if (!ready) begin
      init_count <= init_count + 9'd1;
      ready <= init_count == 9'd257;
    end
  end

  assign init_group = rst_n && !init_count[8];
  assign init_counter = rst_n && (init_count[8:7] == 2'b00);

  // table request held until its slot
  logic        tbl_pending;
  logic [1:0]  tbl_op_p;
  logic [10:0] tbl_addr_p;
  logic [31:0] tbl_wdata_p;

  // maintenance slot choice
  logic slot;
  logic accepted;
  logic check_pending;
  logic commit_pending;
  op_t  op0;

  assign accepted = west_valid_q && ready;
  assign slot = ready && !west_valid_q;

  always_comb begin
    op0 = OP_NONE;
    if (slot) begin
      if (tbl_pending) begin
        case (tbl_op_p)
          TBL_GROUP_READ: op0 = OP_GROUP_READ;
          TBL_GROUP_WRITE: op0 = OP_GROUP_WRITE;
          TBL_MAP_READ: op0 = OP_MAP_READ;
          default: op0 = OP_MAP_WRITE;
        endcase
      end else if (check_pending) begin
        op0 = OP_CHECK;
      end else if (commit_pending) begin
        op0 = OP_COMMIT;
      end else begin
        op0 = OP_SCAN;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tbl_pending <= 1'b0;
    end else if (tbl_valid_q) begin
      tbl_pending <= 1'b1;
    end else if (slot) begin
      tbl_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (tbl_valid_q) begin
      tbl_op_p <= tbl_op_q;
      tbl_addr_p <= tbl_addr_q;
      tbl_wdata_p <= tbl_wdata_q;
    end
  end

  // n: group table and first half of the hash
  logic        group_enable;
  logic        group_write;
  logic [7:0]  group_addr;
  logic [31:0] group_wdata;
  logic [31:0] group_rdata;
  logic [31:0] hash;

  always_comb begin
    group_enable = accepted || op0 == OP_GROUP_READ || op0 == OP_GROUP_WRITE;
    group_write = op0 == OP_GROUP_WRITE;
    group_addr = west_group_q;
    group_wdata = tbl_wdata_p;
    if (op0 == OP_GROUP_READ || op0 == OP_GROUP_WRITE) begin
      group_addr = tbl_addr_p[7:0];
    end
    if (init_group) begin
      group_enable = 1'b1;
      group_write = 1'b1;
      group_addr = init_count[7:0];
      group_wdata = '0;
    end
  end

  ecmp_crc32 u_crc32 (
    .clk   (core_clk),
    .key   (west_key_q),
    .group (west_group_q),
    .hash  (hash)
  );

  // n+1: group entry returns, hash completes
  logic                valid1;
  op_t                 op1;
  logic [HANDLE_W-1:0] handle1;
  logic [LENGTH_W-1:0] length1;

  // n+2: carry-save reduction
  logic                valid2;
  op_t                 op2;
  logic [HANDLE_W-1:0] handle2;
  logic [LENGTH_W-1:0] length2;
  logic [15:0]         hash2;
  group_entry_t        entry1;
  logic [BIN_W-1:0]    base2;
  logic [BIN_COUNT_W-1:0] count2;
  logic [SET_W-1:0]    set2;
  logic                entry_ok2;

  assign entry1 = group_entry_t'(group_rdata);
  assign entry_ok2 = (count2 != '0) && ({2'b00, base2} + {1'b0, count2} <= 13'd2048);

  logic [BIN_W-1:0] bin3;

  ecmp_bin_calc u_bin_calc (
    .clk   (core_clk),
    .hash  (hash2),
    .count (count2),
    .base  (base2),
    .bin   (bin3)
  );

  // n+3: final adder, slot address
  logic                valid3;
  op_t                 op3;
  logic [HANDLE_W-1:0] handle3;
  logic [LENGTH_W-1:0] length3;
  logic [SET_W-1:0]    set3;
  logic                entry_ok3;
  logic [BIN_W-1:0]    addr3;
  logic [9:0]          scan_word;
  logic [BIN_W-1:0]    watch_bin;
  logic [MEMBER_W-1:0] watch_new;
  logic [1:0]          watch_tag;

  always_comb begin
    case (op3)
      OP_MAP_READ, OP_MAP_WRITE: addr3 = tbl_addr_p;
      OP_CHECK, OP_COMMIT: addr3 = watch_bin;
      OP_SCAN: addr3 = {scan_word, 1'b0};
      default: addr3 = bin3;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      scan_word <= '0;
    end else if (op3 == OP_SCAN) begin
      scan_word <= scan_word + 10'd1;
    end
  end

  // n+4: map and counter read
  logic                valid4;
  logic                counted4;
  op_t                 op4;
  logic [HANDLE_W-1:0] handle4;
  logic [LENGTH_W-1:0] length4;
  logic [SET_W-1:0]    set4;
  logic [BIN_W-1:0]    bin4;
  logic                write4;
  logic                hold4;
  logic [2:0]          forward4;

  logic                valid5;
  logic                counted5;
  op_t                 op5;
  logic [HANDLE_W-1:0] handle5;
  logic [LENGTH_W-1:0] length5;
  logic [SET_W-1:0]    set5;
  logic [BIN_W-1:0]    bin5;
  logic                write5;
  logic                first5;
  logic                marker5;
  logic                hold5;
  logic [MEMBER_W-1:0] hold_new5;
  logic [1:0]          hold_tag5;
  logic [2:0]          forward5;

  logic                valid6;
  logic                counted6;
  op_t                 op6;
  logic [HANDLE_W-1:0] handle6;
  logic [LENGTH_W-1:0] length6;
  logic [SET_W-1:0]    set6;
  logic [BIN_W-1:0]    bin6;
  logic                write6;
  logic                first6;
  logic                marker6;
  logic                hold6;
  logic [MEMBER_W-1:0] hold_new6;
  logic [1:0]          hold_tag6;
  logic [2:0]          forward6;
  logic [MEMBER_W-1:0] member6;
  logic [WORD_W-1:0]   read_word6;

  logic                valid7;
  logic                counted7;
  logic [HANDLE_W-1:0] handle7;
  logic [LENGTH_W-1:0] length7;
  logic [SET_W-1:0]    set7;
  logic [BIN_W-1:0]    bin7;
  logic                write7;
  logic                marker7;
  logic                hold7;
  logic [MEMBER_W-1:0] hold_new7;
  logic [1:0]          hold_tag7;
  logic [MEMBER_W-1:0] member7;

  assign write4 = counted4 || op4 == OP_SCAN;

  assign forward4[0] = write5 && (bin5[10:1] == bin4[10:1]);
  assign forward4[1] = write6 && (bin6[10:1] == bin4[10:1]);
  assign forward4[2] = write7 && (bin7[10:1] == bin4[10:1]);

  ecmp_interval_flags u_interval_flags (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .bin         (bin4),
    .set         (counted4),
    .marker      (ivl_end_q),
    .first       (first5)
  );

  // bin map, macro bin[10], word bin[9:3], lane bin[2:0]
  logic                map_read4;
  logic                map_write4;
  logic [MEMBER_W-1:0] map_member4;
  logic [WORD_W-1:0]   map_rdata [MAP_MACROS];
  logic [MAP_MACROS-1:0] map_fail;

  assign map_read4 = counted4 || op4 == OP_CHECK || op4 == OP_MAP_READ;
  assign map_write4 = op4 == OP_MAP_WRITE || op4 == OP_COMMIT;
  assign map_member4 = (op4 == OP_COMMIT) ? watch_new : tbl_wdata_p[MEMBER_W-1:0];

  for (genvar m = 0; m < MAP_MACROS; m++) begin : g_map
    ecmp_collar_rf u_collar (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .read       (map_read4 && bin4[10] == m[0]),
      .raddr      (bin4[9:3]),
      .rdata      (map_rdata[m]),
      .write      (map_write4 && bin4[10] == m[0]),
      .waddr      (bin4[9:3]),
      .wdata      ({8{2'b00, map_member4}}),
      .wmask      (64'hFF << {bin4[2:0], 3'b000}),
      .bist_mode  (bist_mode),
      .bist_valid (bist_valid_q),
      .bist_write (bist_write_q),
      .bist_addr  (bist_addr_q),
      .bist_data  (bist_data_q),
      .bist_clear (bist_clear_q),
      .bist_fail  (map_fail[m])
    );
  end

  // bin counters, pair bin[10:1], macro bin[3:1], word bin[10:4]
  logic                counter_read4;
  logic [WORD_W-1:0]   counter_rdata [COUNTER_MACROS];
  logic [WORD_W-1:0]   write_word7;
  logic [COUNTER_MACROS-1:0] counter_fail;

  assign counter_read4 = counted4 || op4 == OP_SCAN || op4 == OP_CHECK;

  for (genvar m = 0; m < COUNTER_MACROS; m++) begin : g_counter
    logic       write;
    logic [6:0] waddr;
    logic [WORD_W-1:0] wdata;

    always_comb begin
      write = write7 && bin7[3:1] == m[2:0];
      waddr = bin7[10:4];
      wdata = write_word7;
      if (init_counter) begin
        write = 1'b1;
        waddr = init_count[6:0];
        wdata = INIT_WORD;
      end
    end

    ecmp_collar_rf u_collar (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .read       (counter_read4 && bin4[3:1] == m[2:0]),
      .raddr      (bin4[10:4]),
      .rdata      (counter_rdata[m]),
      .write      (write),
      .waddr      (waddr),
      .wdata      (wdata),
      .wmask      ({WORD_W{1'b1}}),
      .bist_mode  (bist_mode),
      .bist_valid (bist_valid_q),
      .bist_write (bist_write_q),
      .bist_addr  (bist_addr_q),
      .bist_data  (bist_data_q),
      .bist_clear (bist_clear_q),
      .bist_fail  (counter_fail[m])
    );
  end

  // group table
  logic group_fail;

  ecmp_collar_sram u_group_collar (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .enable     (group_enable),
    .write      (group_write),
    .addr       (group_addr),
    .wdata      (group_wdata),
    .rdata      (group_rdata),
    .bist_mode  (bist_mode),
    .bist_valid (bist_valid_q),
    .bist_write (bist_write_q),
    .bist_addr  (bist_addr_q),
    .bist_data  (bist_data_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (group_fail)
  );

  // the windows are registered together with the tick used for stamps to
  // avoid a one-cycle split between them when the tick changes
  logic [STAMP_W-1:0] tick;
  logic [STAMP_W-1:0] gap_low;
  logic [STAMP_W-1:0] scan_low;

  always_ff @(posedge core_clk) begin
    tick <= ivl_tick_q;
    gap_low <= tick_minus(ivl_tick_q, {1'b0, cfg_gap_q});
    scan_low <= tick_minus(ivl_tick_q, STAMP_W'(STAMP_AGE_LIMIT - 1));
  end

  // move watch
  logic [STAMP_W-1:0]  stamp6;
  logic                decided_commit;
  logic [1:0]          decided_tag;
  logic                search_done;
  logic [BYTES_W-1:0]  search_weight;

  ecmp_move_watch u_move_watch (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .arm            (move_arm_q),
    .arm_bin        (move_bin_q),
    .arm_old        (move_old_q),
    .arm_new        (move_new_q),
    .arm_tag        (move_tag_q),
    .decide         (move_decide_q),
    .commit         (move_commit_q),
    .tick           (tick),
    .gap_low        (gap_low),
    .lookup         (counted4),
    .lookup_bin     (bin4),
    .hold           (hold4),
    .check_issue    (op0 == OP_CHECK),
    .check_valid    (op6 == OP_CHECK),
    .check_member   (member6),
    .check_stamp    (stamp6),
    .commit_issue   (op0 == OP_COMMIT),
    .commit_done    (op4 == OP_COMMIT),
    .search_done    (search_done),
    .search_weight  (search_weight),
    .watch_bin      (watch_bin),
    .watch_new      (watch_new),
    .watch_tag      (watch_tag),
    .check_pending  (check_pending),
    .commit_pending (commit_pending),
    .decided_commit (decided_commit),
    .decided_tag    (decided_tag),
    .report         (move_report),
    .report_idle    (move_idle),
    .report_weight  (move_weight)
  );

  // n+5: map lane
  logic [WORD_W-1:0]   map_word5;
  logic [MEMBER_W-1:0] map_member5;

  assign map_word5 = map_rdata[bin5[10]];
  assign map_member5 = map_word5[{bin5[2:0], 3'b000} +: MEMBER_W];

  // pipeline registers, n+1 to n+3
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      op1 <= OP_NONE;
      op2 <= OP_NONE;
      op3 <= OP_NONE;
    end else begin
      valid1 <= accepted;
      valid2 <= valid1;
      valid3 <= valid2;
      op1 <= op0;
      op2 <= op1;
      op3 <= op2;
    end
  end

  always_ff @(posedge core_clk) begin
    handle1 <= west_handle_q;
    length1 <= west_length_q;

    handle2 <= handle1;
    length2 <= length1;
    hash2 <= hash[15:0];
    base2 <= entry1.base;
    count2 <= entry1.count;
    set2 <= entry1.set;

    handle3 <= handle2;
    length3 <= length2;
    set3 <= set2;
    entry_ok3 <= entry_ok2;
  end

  // pipeline registers, n+4 to n+7
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
      counted4 <= 1'b0;
      op4 <= OP_NONE;
      valid5 <= 1'b0;
      counted5 <= 1'b0;
      write5 <= 1'b0;
      op5 <= OP_NONE;
      marker5 <= 1'b0;
      hold5 <= 1'b0;
      valid6 <= 1'b0;
      counted6 <= 1'b0;
      write6 <= 1'b0;
      op6 <= OP_NONE;
      marker6 <= 1'b0;
      hold6 <= 1'b0;
      valid7 <= 1'b0;
      counted7 <= 1'b0;
      write7 <= 1'b0;
      marker7 <= 1'b0;
      hold7 <= 1'b0;
    end else begin
      valid4 <= valid3;
      counted4 <= valid3 && entry_ok3;
      op4 <= op3;
      valid5 <= valid4;
      counted5 <= counted4;
      write5 <= write4;
      op5 <= op4;
      marker5 <= ivl_end_q;
      hold5 <= hold4;
      valid6 <= valid5;
      counted6 <= counted5;
      write6 <= write5;
      op6 <= op5;
      marker6 <= marker5;
      hold6 <= hold5;
      valid7 <= valid6;
      counted7 <= counted6;
      write7 <= write6;
      marker7 <= marker6;
      hold7 <= hold6;
    end
  end

  always_ff @(posedge core_clk) begin
    handle4 <= handle3;
    length4 <= length3;
    set4 <= set3;
    bin4 <= addr3;

    handle5 <= handle4;
    length5 <= length4;
    set5 <= set4;
    bin5 <= bin4;
    forward5 <= forward4;
    hold_new5 <= watch_new;
    hold_tag5 <= watch_tag;

    handle6 <= handle5;
    length6 <= length5;
    set6 <= set5;
    bin6 <= bin5;
    first6 <= first5;
    forward6 <= forward5;
    hold_new6 <= hold_new5;
    hold_tag6 <= hold_tag5;
    member6 <= map_member5;
    read_word6 <= counter_rdata[bin5[3:1]];

    handle7 <= handle6;
    length7 <= length6;
    set7 <= set6;
    bin7 <= bin6;
    hold_new7 <= hold_new6;
    hold_tag7 <= hold_tag6;
    member7 <= member6;
  end

  // n+6: counter update loop
  logic [BYTES_W-1:0] new_count7;

  ecmp_counter_update u_counter_update (
    .clk        (core_clk),
    .read_word  (read_word6),
    .forward    (forward6),
    .first      (first6),
    .half       (bin6[0]),
    .length     (length6),
    .tick       (tick),
    .scan_low   (scan_low),
    .scan       (op6 == OP_SCAN),
    .stamp      (stamp6),
    .write_word (write_word7),
    .new_count  (new_count7)
  );

  // n+8: late binding, link count, heavy list
  logic                valid8;
  logic                counted8;
  logic [HANDLE_W-1:0] handle8;
  logic [LENGTH_W-1:0] length8;
  logic [SET_W-1:0]    set8;
  logic [BIN_W-1:0]    bin8;
  logic                marker8;
  logic                hold8;
  logic [MEMBER_W-1:0] hold_new8;
  logic [1:0]          hold_tag8;
  logic [MEMBER_W-1:0] member8;
  logic [BYTES_W-1:0]  count8;
  logic                invalid8;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid8 <= 1'b0;
      counted8 <= 1'b0;
      marker8 <= 1'b0;
      hold8 <= 1'b0;
    end else begin
      valid8 <= valid7;
      counted8 <= counted7;
      marker8 <= marker7;
      hold8 <= hold7;
    end
  end

  always_ff @(posedge core_clk) begin
    handle8 <= handle7;
    length8 <= length7;
    set8 <= set7;
    bin8 <= bin7;
    hold_new8 <= hold_new7;
    hold_tag8 <= hold_tag7;
    member8 <= member7;
    count8 <= new_count7;
    invalid8 <= !counted7;
  end

  logic                moved8;
  logic [MEMBER_W-1:0] final8;
  logic                over8;

  assign moved8 = hold8 && decided_commit && (decided_tag == hold_tag8);
  assign final8 = moved8 ? hold_new8 : member8;
  assign over8 = link_over_q[final8];

  logic                head_valid;
  logic [BIN_W-1:0]    head_bin;
  logic [BYTES_W-1:0]  head_weight;
  logic [MEMBER_W-1:0] head_member;
  logic [SET_W-1:0]    head_set;

  ecmp_heavy_list #(
    .K (K)
  ) u_heavy_list (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .cand_valid    (counted8 && over8),
    .cand_bin      (bin8),
    .cand_weight   (count8),
    .cand_member   (final8),
    .cand_set      (set8),
    .marker        (marker8),
    .pop           (list_pop_q),
    .head_valid    (head_valid),
    .head_bin      (head_bin),
    .head_weight   (head_weight),
    .head_member   (head_member),
    .head_set      (head_set),
    .search_valid  (move_arm_q),
    .search_bin    (move_bin_q),
    .search_done   (search_done),
    .search_weight (search_weight)
  );

  logic        dump_valid;
  logic [5:0]  dump_index;
  logic [31:0] dump_bytes;

  ecmp_link_counters u_link_counters (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .upd_valid  (counted8),
    .upd_link   (final8),
    .upd_bytes  (length8),
    .marker     (marker8),
    .dump_valid (dump_valid),
    .dump_index (dump_index),
    .dump_bytes (dump_bytes)
  );

  // port output registers
  result_t result9;

  assign result9 = '{
    spare: 2'b00,
    moved: moved8,
    invalid: invalid8,
    length: length8,
    member: invalid8 ? '0 : final8,
    handle: handle8
  };

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      tbl_done <= 1'b0;
      link_valid <= 1'b0;
      list_valid <= 1'b0;
      bist_fail <= '0;
    end else begin
      east_valid <= valid8;
      tbl_done <= op0 == OP_GROUP_WRITE || op1 == OP_GROUP_READ || op4 == OP_MAP_WRITE || op5 == OP_MAP_READ;
      link_valid <= dump_valid;
      list_valid <= head_valid;
      bist_fail <= {counter_fail, map_fail, group_fail};
    end
  end

  always_ff @(posedge core_clk) begin
    east_result <= result9;
    tbl_rdata <= (op1 == OP_GROUP_READ) ? group_rdata : {26'd0, map_member5};
    link_index <= dump_index;
    link_bytes <= dump_bytes;
    list_bin <= head_bin;
    list_weight <= head_weight;
    list_member <= head_member;
    list_set <= head_set;
  end

endmodule
