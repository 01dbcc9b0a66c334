module ecmp_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         west0_valid,
  input  logic [159:0] west0_desc,
  input  logic         west1_valid,
  input  logic [159:0] west1_desc,
  input  logic         west2_valid,
  input  logic [159:0] west2_desc,
  input  logic         west3_valid,
  input  logic [159:0] west3_desc,
  input  logic         west4_valid,
  input  logic [159:0] west4_desc,
  input  logic         west5_valid,
  input  logic [159:0] west5_desc,

  output logic         east0_valid,
  output logic [55:0]  east0_result,
  output logic         east1_valid,
  output logic [55:0]  east1_result,
  output logic         east2_valid,
  output logic [55:0]  east2_result,
  output logic         east3_valid,
  output logic [55:0]  east3_result,
  output logic         east4_valid,
  output logic [55:0]  east4_result,
  output logic         east5_valid,
  output logic [55:0]  east5_result,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         mbist_en,
  input  logic [53:0]  scan_in,
  output logic [53:0]  scan_out,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // core reset register, shared by the slices and the top core logic
  logic core_rst_q;

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
  end

  // top chains are stitched in layout
  assign scan_out[53:48] = 6'd0;

  // slice outputs
  logic [5:0]        slice_tbl_done;
  logic [5:0][31:0]  slice_tbl_rdata;
  logic              slice_link_valid;
  logic [5:0]        slice_link_index;
  logic [5:0][31:0]  slice_link_bytes;
  logic [5:0]        slice_list_valid;
  logic [5:0][10:0]  slice_list_bin;
  logic [5:0][23:0]  slice_list_weight;
  logic [5:0][5:0]   slice_list_member;
  logic [5:0][2:0]   slice_list_set;
  logic [5:0]        slice_move_report;
  logic [5:0]        slice_move_idle;
  logic [5:0][23:0]  slice_move_weight;
  logic [5:0][10:0]  slice_bist_fail;

  // top input registers
  // valid and index of the link dump come from slice 0 alone because the six dumps run in lockstep
  logic [5:0]        tbl_done_q;
  logic [5:0][31:0]  tbl_rdata_q;
  logic              link_valid_q;
  logic [5:0]        link_index_q;
  logic [5:0][31:0]  link_bytes_q;
  logic [5:0]        list_valid_q;
  logic [5:0][10:0]  list_bin_q;
  logic [5:0][23:0]  list_weight_q;
  logic [5:0][5:0]   list_member_q;
  logic [5:0][2:0]   list_set_q;
  logic [5:0]        move_report_q;
  logic [5:0]        move_idle_q;
  logic [5:0][23:0]  move_weight_q;
  logic [65:0]       bist_fail_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_q) begin
      tbl_done_q    <= 6'd0;
      link_valid_q  <= 1'b0;
      list_valid_q  <= 6'd0;
      move_report_q <= 6'd0;
      move_idle_q   <= 6'd0;
      bist_fail_q   <= 66'd0;
    end else begin
      tbl_done_q    <= slice_tbl_done;
      link_valid_q  <= slice_link_valid;
      list_valid_q  <= slice_list_valid;
      move_report_q <= slice_move_report;
      move_idle_q   <= slice_move_idle;
      bist_fail_q   <= slice_bist_fail;
    end
  end

  always_ff @(posedge core_clk) begin
    tbl_rdata_q   <= slice_tbl_rdata;
    link_index_q  <= slice_link_index;
    link_bytes_q  <= slice_link_bytes;
    list_bin_q    <= slice_list_bin;
    list_weight_q <= slice_list_weight;
    list_member_q <= slice_list_member;
    list_set_q    <= slice_list_set;
    move_weight_q <= slice_move_weight;
  end

  // fabric side
  logic        req_valid;
  logic [15:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        resp_valid;
  logic [31:0] resp_rdata;
  logic        resp_error;

  ecmp_ahb_slave u_ahb_slave (
    .clk           (fabric_clk),
    .rst_n         (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .req_valid     (req_valid),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .resp_valid    (resp_valid),
    .resp_rdata    (resp_rdata),
    .resp_error    (resp_error)
  );

  // clock crossing
  logic        cmd_valid;
  logic [15:0] cmd_addr;
  logic        cmd_write;
  logic [31:0] cmd_wdata;
  logic        cmd_done;
  logic [31:0] cmd_rdata;
  logic        cmd_error;

  ecmp_bridge u_bridge (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_q),
    .req_valid    (req_valid),
    .req_addr     (req_addr),
    .req_write    (req_write),
    .req_wdata    (req_wdata),
    .resp_valid   (resp_valid),
    .resp_rdata   (resp_rdata),
    .resp_error   (resp_error),
    .cmd_valid    (cmd_valid),
    .cmd_addr     (cmd_addr),
    .cmd_write    (cmd_write),
    .cmd_wdata    (cmd_wdata),
    .cmd_done     (cmd_done),
    .cmd_rdata    (cmd_rdata),
    .cmd_error    (cmd_error)
  );

  // registers
  logic              timer_enable;
  logic              move_enable;
  logic [7:0]        tick_div;
  logic [15:0]       interval;
  logic [6:0]        cfg_gap;
  logic [31:0]       over_threshold;
  logic [31:0]       under_threshold;
  logic [2:0]        ewma_shift;
  logic [7:0][63:0]  link_set;
  logic              mbist_start;
  logic              table_request;
  logic              table_write;
  logic              table_map;
  logic [10:0]       table_index;
  logic [31:0]       table_wdata;
  logic [2:0]        table_slice;
  logic              table_done;
  logic [31:0]       table_rdata;
  logic              table_error;
  logic              table_pending;
  logic [5:0]        load_index;
  logic [31:0]       load_value;
  logic              load_busy;
  logic              move_active;
  logic              move_busy;
  logic [31:0]       move_count;
  logic [31:0]       abort_count;

  ecmp_regs u_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_q),
    .cmd_valid       (cmd_valid),
    .cmd_addr        (cmd_addr),
    .cmd_write       (cmd_write),
    .cmd_wdata       (cmd_wdata),
    .cmd_done        (cmd_done),
    .cmd_rdata       (cmd_rdata),
    .cmd_error       (cmd_error),
    .timer_enable    (timer_enable),
    .move_enable     (move_enable),
    .tick_div        (tick_div),
    .interval        (interval),
    .cfg_gap         (cfg_gap),
    .over_threshold  (over_threshold),
    .under_threshold (under_threshold),
    .ewma_shift      (ewma_shift),
    .link_set        (link_set),
    .mbist_start     (mbist_start),
    .table_request   (table_request),
    .table_write     (table_write),
    .table_map       (table_map),
    .table_index     (table_index),
    .table_wdata     (table_wdata),
    .table_slice     (table_slice),
    .table_done      (table_done),
    .table_rdata     (table_rdata),
    .table_error     (table_error),
    .load_index      (load_index),
    .load_value      (load_value),
    .load_busy       (load_busy),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_flags     (bist_fail_q),
    .move_busy       (move_busy),
    .move_count      (move_count),
    .abort_count     (abort_count)
  );

  // table access
  logic        tbl_valid;
  logic [1:0]  tbl_op;
  logic [10:0] tbl_addr;
  logic [31:0] tbl_wdata;

  ecmp_table_engine u_table_engine (
    .clk         (core_clk),
    .rst_n       (core_rst_q),
    .request     (table_request),
    .write       (table_write),
    .map         (table_map),
    .index       (table_index),
    .wdata       (table_wdata),
    .read_slice  (table_slice),
    .done        (table_done),
    .rdata       (table_rdata),
    .error       (table_error),
    .pending     (table_pending),
    .move_active (move_active),
    .tbl_valid   (tbl_valid),
    .tbl_op      (tbl_op),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_done    (tbl_done_q),
    .tbl_rdata   (tbl_rdata_q)
  );

  // interval
  logic       ivl_end;
  logic [7:0] ivl_tick;

  ecmp_interval_timer u_interval_timer (
    .clk          (core_clk),
    .rst_n        (core_rst_q),
    .timer_enable (timer_enable),
    .tick_div     (tick_div),
    .interval     (interval),
    .ivl_end      (ivl_end),
    .ivl_tick     (ivl_tick)
  );

  // link loads
  logic [63:0][31:0] loads;
  logic [63:0]       link_over;
  logic              update_done;

  ecmp_load_unit u_load_unit (
    .clk            (core_clk),
    .rst_n          (core_rst_q),
    .link_valid     (link_valid_q),
    .link_index     (link_index_q),
    .link_bytes     (link_bytes_q),
    .ewma_shift     (ewma_shift),
    .over_threshold (over_threshold),
    .read_index     (load_index),
    .read_value     (load_value),
    .read_busy      (load_busy),
    .loads          (loads),
    .link_over      (link_over),
    .update_done    (update_done)
  );

  // moves
  logic [5:0]  list_pop;
  logic        move_arm;
  logic [10:0] move_bin;
  logic [5:0]  move_old;
  logic [5:0]  move_new;
  logic [1:0]  move_tag;
  logic        move_decide;
  logic        move_commit;

  ecmp_move_engine u_move_engine (
    .clk             (core_clk),
    .rst_n           (core_rst_q),
    .move_enable     (move_enable),
    .over_threshold  (over_threshold),
    .under_threshold (under_threshold),
    .link_set        (link_set),
    .update_done     (update_done),
    .loads           (loads),
    .ivl_end         (ivl_end),
    .table_pending   (table_pending),
    .move_active     (move_active),
    .busy            (move_busy),
    .list_valid      (list_valid_q),
    .list_bin        (list_bin_q),
    .list_weight     (list_weight_q),
    .list_member     (list_member_q),
    .list_set        (list_set_q),
    .list_pop        (list_pop),
    .move_arm        (move_arm),
    .move_bin        (move_bin),
    .move_old        (move_old),
    .move_new        (move_new),
    .move_tag        (move_tag),
    .move_report     (move_report_q),
    .move_idle       (move_idle_q),
    .move_weight     (move_weight_q),
    .move_decide     (move_decide),
    .move_commit     (move_commit),
    .move_count      (move_count),
    .abort_count     (abort_count)
  );

  // memory test
  logic       bist_valid;
  logic       bist_write;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_clear;
  logic       bist_done;

  ecmp_mbist_seq u_mbist_seq (
    .clk        (core_clk),
    .rst_n      (core_rst_q),
    .bist_mode  (mbist_en),
    .start      (mbist_start),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .done       (bist_done),
    .running    ()
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_q) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= bist_done;
      mbist_fail <= |bist_fail_q;
    end
  end

  // slices, north to south

  ecmp_slice u_slice0 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_q),
    .west_valid  (west0_valid),
    .west_desc   (west0_desc),
    .east_valid  (east0_valid),
    .east_result (east0_result),
    .cfg_gap     (cfg_gap),
    .tbl_valid   (tbl_valid),
    .tbl_op      (tbl_op),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_done    (slice_tbl_done[0]),
    .tbl_rdata   (slice_tbl_rdata[0]),
    .ivl_end     (ivl_end),
    .ivl_tick    (ivl_tick),
    .link_over   (link_over),
    .link_valid  (slice_link_valid),
    .link_index  (slice_link_index),
    .link_bytes  (slice_link_bytes[0]),
    .list_pop    (list_pop[0]),
    .list_valid  (slice_list_valid[0]),
    .list_bin    (slice_list_bin[0]),
    .list_weight (slice_list_weight[0]),
    .list_member (slice_list_member[0]),
    .list_set    (slice_list_set[0]),
    .move_arm    (move_arm),
    .move_bin    (move_bin),
    .move_old    (move_old),
    .move_new    (move_new),
    .move_tag    (move_tag),
    .move_report (slice_move_report[0]),
    .move_idle   (slice_move_idle[0]),
    .move_weight (slice_move_weight[0]),
    .move_decide (move_decide),
    .move_commit (move_commit),
    .bist_mode   (mbist_en),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (slice_bist_fail[0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[0+:8]),
    .scan_out    (scan_out[0+:8])
  );

  ecmp_slice u_slice1 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_q),
    .west_valid  (west1_valid),
    .west_desc   (west1_desc),
    .east_valid  (east1_valid),
    .east_result (east1_result),
    .cfg_gap     (cfg_gap),
    .tbl_valid   (tbl_valid),
    .tbl_op      (tbl_op),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_done    (slice_tbl_done[1]),
    .tbl_rdata   (slice_tbl_rdata[1]),
    .ivl_end     (ivl_end),
    .ivl_tick    (ivl_tick),
    .link_over   (link_over),
    .link_valid  (),
    .link_index  (),
    .link_bytes  (slice_link_bytes[1]),
    .list_pop    (list_pop[1]),
    .list_valid  (slice_list_valid[1]),
    .list_bin    (slice_list_bin[1]),
    .list_weight (slice_list_weight[1]),
    .list_member (slice_list_member[1]),
    .list_set    (slice_list_set[1]),
    .move_arm    (move_arm),
    .move_bin    (move_bin),
    .move_old    (move_old),
    .move_new    (move_new),
    .move_tag    (move_tag),
    .move_report (slice_move_report[1]),
    .move_idle   (slice_move_idle[1]),
    .move_weight (slice_move_weight[1]),
    .move_decide (move_decide),
    .move_commit (move_commit),
    .bist_mode   (mbist_en),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (slice_bist_fail[1]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[8+:8]),
    .scan_out    (scan_out[8+:8])
  );

  ecmp_slice u_slice2 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_q),
    .west_valid  (west2_valid),
    .west_desc   (west2_desc),
    .east_valid  (east2_valid),
    .east_result (east2_result),
    .cfg_gap     (cfg_gap),
    .tbl_valid   (tbl_valid),
    .tbl_op      (tbl_op),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_done    (slice_tbl_done[2]),
    .tbl_rdata   (slice_tbl_rdata[2]),
    .ivl_end     (ivl_end),
    .ivl_tick    (ivl_tick),
    .link_over   (link_over),
    .link_valid  (),
    .link_index  (),
    .link_bytes  (slice_link_bytes[2]),
    .list_pop    (list_pop[2]),
    .list_valid  (slice_list_valid[2]),
    .list_bin    (slice_list_bin[2]),
    .list_weight (slice_list_weight[2]),
    .list_member (slice_list_member[2]),
    .list_set    (slice_list_set[2]),
    .move_arm    (move_arm),
    .move_bin    (move_bin),
    .move_old    (move_old),
    .move_new    (move_new),
    .move_tag    (move_tag),
    .move_report (slice_move_report[2]),
    .move_idle   (slice_move_idle[2]),
    .move_weight (slice_move_weight[2]),
    .move_decide (move_decide),
    .move_commit (move_commit),
    .bist_mode   (mbist_en),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (slice_bist_fail[2]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[16+:8]),
    .scan_out    (scan_out[16+:8])
  );

  ecmp_slice u_slice3 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_q),
    .west_valid  (west3_valid),
    .west_desc   (west3_desc),
    .east_valid  (east3_valid),
    .east_result (east3_result),
    .cfg_gap     (cfg_gap),
    .tbl_valid   (tbl_valid),
    .tbl_op      (tbl_op),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_done    (slice_tbl_done[3]),
    .tbl_rdata   (slice_tbl_rdata[3]),
    .ivl_end     (ivl_end),
    .ivl_tick    (ivl_tick),
    .link_over   (link_over),
    .link_valid  (),
    .link_index  (),
    .link_bytes  (slice_link_bytes[3]),
    .list_pop    (list_pop[3]),
    .list_valid  (slice_list_valid[3]),
    .list_bin    (slice_list_bin[3]),
    .list_weight (slice_list_weight[3]),
    .list_member (slice_list_member[3]),
    .list_set    (slice_list_set[3]),
    .move_arm    (move_arm),
    .move_bin    (move_bin),
    .move_old    (move_old),
    .move_new    (move_new),
    .move_tag    (move_tag),
    .move_report (slice_move_report[3]),
    .move_idle   (slice_move_idle[3]),
    .move_weight (slice_move_weight[3]),
    .move_decide (move_decide),
    .move_commit (move_commit),
    .bist_mode   (mbist_en),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (slice_bist_fail[3]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[24+:8]),
    .scan_out    (scan_out[24+:8])
  );

  ecmp_slice u_slice4 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_q),
    .west_valid  (west4_valid),
    .west_desc   (west4_desc),
    .east_valid  (east4_valid),
    .east_result (east4_result),
    .cfg_gap     (cfg_gap),
    .tbl_valid   (tbl_valid),
    .tbl_op      (tbl_op),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_done    (slice_tbl_done[4]),
    .tbl_rdata   (slice_tbl_rdata[4]),
    .ivl_end     (ivl_end),
    .ivl_tick    (ivl_tick),
    .link_over   (link_over),
    .link_valid  (),
    .link_index  (),
    .link_bytes  (slice_link_bytes[4]),
    .list_pop    (list_pop[4]),
    .list_valid  (slice_list_valid[4]),
    .list_bin    (slice_list_bin[4]),
    .list_weight (slice_list_weight[4]),
    .list_member (slice_list_member[4]),
    .list_set    (slice_list_set[4]),
    .move_arm    (move_arm),
    .move_bin    (move_bin),
    .move_old    (move_old),
    .move_new    (move_new),
    .move_tag    (move_tag),
    .move_report (slice_move_report[4]),
    .move_idle   (slice_move_idle[4]),
    .move_weight (slice_move_weight[4]),
    .move_decide (move_decide),
    .move_commit (move_commit),
    .bist_mode   (mbist_en),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (slice_bist_fail[4]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[32+:8]),
    .scan_out    (scan_out[32+:8])
  );

  ecmp_slice u_slice5 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_q),
    .west_valid  (west5_valid),
    .west_desc   (west5_desc),
    .east_valid  (east5_valid),
    .east_result (east5_result),
    .cfg_gap     (cfg_gap),
    .tbl_valid   (tbl_valid),
    .tbl_op      (tbl_op),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_done    (slice_tbl_done[5]),
    .tbl_rdata   (slice_tbl_rdata[5]),
    .ivl_end     (ivl_end),
    .ivl_tick    (ivl_tick),
    .link_over   (link_over),
    .link_valid  (),
    .link_index  (),
    .link_bytes  (slice_link_bytes[5]),
    .list_pop    (list_pop[5]),
    .list_valid  (slice_list_valid[5]),
    .list_bin    (slice_list_bin[5]),
    .list_weight (slice_list_weight[5]),
    .list_member (slice_list_member[5]),
    .list_set    (slice_list_set[5]),
    .move_arm    (move_arm),
    .move_bin    (move_bin),
    .move_old    (move_old),
    .move_new    (move_new),
    .move_tag    (move_tag),
    .move_report (slice_move_report[5]),
    .move_idle   (slice_move_idle[5]),
    .move_weight (slice_move_weight[5]),
    .move_decide (move_decide),
    .move_commit (move_commit),
    .bist_mode   (mbist_en),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (slice_bist_fail[5]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[40+:8]),
    .scan_out    (scan_out[40+:8])
  );

endmodule
