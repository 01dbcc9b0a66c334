module ecmp_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ecmp_model_pkg::*;

  localparam int PORTS = 6;
  // the pins reach the slice port registers directly, but the core reset passes one more register at the top
  localparam int TOP_LATENCY = SLICE_LATENCY;
  localparam int LATENCY_LIMIT = 12;
  localparam int TOP_FIRST_ACCEPTED = FIRST_ACCEPTED_EDGE + 1;
  localparam int INIT_CYCLES = 256;
  localparam int MBIST_LIMIT = 5000;
  localparam int MARCH_OPERATIONS = 10 * 256;
  localparam int ERROR_PRINT_LIMIT = 40;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_TICK_DIV = 16'h000C;
  localparam logic [15:0] REG_INTERVAL = 16'h0010;
  localparam logic [15:0] REG_GAP = 16'h0014;
  localparam logic [15:0] REG_OVER = 16'h0018;
  localparam logic [15:0] REG_UNDER = 16'h001C;
  localparam logic [15:0] REG_EWMA = 16'h0020;
  localparam logic [15:0] REG_TBL_SLICE = 16'h0024;
  localparam logic [15:0] REG_MBIST_CTRL = 16'h0030;
  localparam logic [15:0] REG_MBIST_FAIL0 = 16'h0034;
  localparam logic [15:0] REG_MOVES = 16'h0040;
  localparam logic [15:0] REG_ABORTS = 16'h0044;
  localparam logic [15:0] REG_LINKSET = 16'h0080;
  localparam logic [15:0] REG_LOAD = 16'h0100;
  localparam logic [15:0] REG_GROUP = 16'h1000;
  localparam logic [15:0] REG_MAP = 16'h2000;

  localparam int BUS_OKAY = 0;
  localparam int BUS_ERROR = 1;
  localparam int BUS_ABANDONED = 2;
  localparam int BUS_TIMEOUT = 3;

  localparam logic [31:0] CTRL_TIMER_EN = 32'h1;
  localparam logic [31:0] CTRL_MOVE_EN = 32'h2;

  // design under test
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  logic west_valid [PORTS];
  logic [159:0] west_desc [PORTS];
  logic east_valid [PORTS];
  logic [55:0] east_result [PORTS];

  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic mbist_en = 1'b0;
  logic [53:0] scan_in = '0;
  logic [53:0] scan_out;
  logic mbist_done;
  logic mbist_fail;

  bit other_slave_waits = 1'b0;

  assign ahb_hready = ahb_hreadyout && !other_slave_waits;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      west_valid[p] = 1'b0;
      west_desc[p] = '0;
    end
  end

  ecmp_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .west0_valid(west_valid[0]),
    .west0_desc(west_desc[0]),
    .west1_valid(west_valid[1]),
    .west1_desc(west_desc[1]),
    .west2_valid(west_valid[2]),
    .west2_desc(west_desc[2]),
    .west3_valid(west_valid[3]),
    .west3_desc(west_desc[3]),
    .west4_valid(west_valid[4]),
    .west4_desc(west_desc[4]),
    .west5_valid(west_valid[5]),
    .west5_desc(west_desc[5]),
    .east0_valid(east_valid[0]),
    .east0_result(east_result[0]),
    .east1_valid(east_valid[1]),
    .east1_result(east_result[1]),
    .east2_valid(east_valid[2]),
    .east2_result(east_result[2]),
    .east3_valid(east_valid[3]),
    .east3_result(east_result[3]),
    .east4_valid(east_valid[4]),
    .east4_result(east_result[4]),
    .east5_valid(east_valid[5]),
    .east5_result(east_result[5]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .mbist_en(mbist_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // clocks
  real period_ns = 0.727;
  int core_high_ps;
  // The slices' own assertions hold only once a reset has acted, and the
  // top's reset register starts at an arbitrary value in a netlist run.
  initial begin
    $assertoff;
    repeat (4) @(posedge core_clk);
    $asserton;
  end

  int core_low_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ps = int'(period_ns * 500.0);
    core_low_ps = int'(period_ns * 1000.0) - core_high_ps;
    forever begin
      #(core_low_ps * 1ps) core_clk = 1'b1;
      #(core_high_ps * 1ps) core_clk = 1'b0;
    end
  end

  // the fabric clock starts 0.3 ns late so that its edges do not line up with core edges at time zero
  initial begin
    #(300 * 1ps);
    forever begin
      #(1000 * 1ps) fabric_clk = 1'b1;
      #(1000 * 1ps) fabric_clk = 1'b0;
    end
  end

  // random numbers
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed == 0 ? 32'h2545F491 : seed;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      return next() % limit;
    endfunction

    function logic [103:0] key();
      logic [103:0] value;
      for (int i = 0; i < 4; i++)
        value = {value[71:0], next()};
      return value;
    endfunction

    function logic [13:0] length();
      case (below(16))
        0: return 14'd0;
        1: return 14'h3FFF;
        2: return 14'd64;
        default: return 14'(next());
      endcase
    endfunction
  endclass

  random_source random;

  // reporting
  string run_name = "none";
  int error_count = 0;
  int unsigned core_edge = 0;
  int unsigned fabric_edge = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT)
      $display("ERROR run %s at %0.3f ns, core edge %0d: %s", run_name, $realtime / 1ns, core_edge, message);
    else if (error_count == ERROR_PRINT_LIMIT + 1)
      $display("ERROR run %s: further errors are counted but not printed", run_name);
  endfunction

  function automatic void note(string message);
    $display("note %s at %0.3f ns, core edge %0d: %s", run_name, $realtime / 1ns, core_edge, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors", run_name, error_count);
      $display("BENCH FAIL");
      $error("run %s failed", run_name);
    end
    $finish;
  endtask

  // reference tables
  ecmp_slice_state model;
  logic [63:0] linkset_mask [8];

  bit window_open = 1'b0;
  bit window_is_map = 1'b0;
  int window_index = 0;
  logic [31:0] window_value = '0;
  int window_id = 0;
  bit window_new_seen [PORTS];

  function automatic logic [55:0] predict(logic [159:0] desc);
    lookup_t look;
    model.lookup(desc, look);
    if (look.valid && !model.map_known(look.bin))
      fail($sformatf("descriptor of group %0d hits bin %0d, whose member the bench never wrote", look.group, look.bin));
    return make_result(look.handle, 6'(look.member), 14'(look.length), !look.valid, 1'b0);
  endfunction

  function automatic int predict_bin(logic [159:0] desc);
    lookup_t look;
    model.lookup(desc, look);
    return look.bin;
  endfunction

  // a table write in flight lets a lookup see either the old or the new entry
  function automatic void predict_both(logic [159:0] desc, output logic [55:0] now, output logic [55:0] other, output bit has_other);
    logic [31:0] saved;
    int saved_member;
    now = predict(desc);
    other = now;
    has_other = 1'b0;
    if (window_open) begin
      if (window_is_map) begin
        saved_member = model.read_map(window_index);
        model.write_map(window_index, int'(window_value[5:0]));
        other = predict(desc);
        model.write_map(window_index, saved_member);
      end else begin
        saved = model.read_group(window_index);
        model.write_group(window_index, window_value);
        other = predict(desc);
        model.write_group(window_index, saved);
      end
      has_other = other != now;
    end
  endfunction

  // scoreboard
  typedef struct {
    int unsigned sample_edge;
    logic [159:0] desc;
    logic [55:0] result;
    logic [55:0] other;
    bit has_other;
    int window;
    bit optional;
    bit exact_member;
    int bin;
  } expected_t;

  // fixed rings rather than queues: the installed Verilator loses pushes into an array of queues indexed in a loop
  localparam int PENDING_DEPTH = 64;
  localparam int SCRIPT_DEPTH = 512;
  expected_t pending [PORTS][PENDING_DEPTH];
  int pending_head [PORTS];
  int pending_count [PORTS];

  function automatic void push_pending(int port, expected_t entry);
    if (pending_count[port] == PENDING_DEPTH) begin
      fail($sformatf("port %0d: more than %0d results outstanding", port, PENDING_DEPTH));
      return;
    end
    pending[port][(pending_head[port] + pending_count[port]) % PENDING_DEPTH] = entry;
    pending_count[port]++;
  endfunction

  function automatic void pop_pending(int port);
    pending_head[port] = (pending_head[port] + 1) % PENDING_DEPTH;
    pending_count[port]--;
  endfunction

  bit core_in_reset = 1'b1;
  bit core_released_once = 1'b0;
  int unsigned core_reset_edge = 0;
  int unsigned core_release_edge = 0;
  int unsigned first_accepted_edge = 0;
  int core_reset_count = 0;

  bit exact_members = 1'b1;
  int min_idle_cycles = 0;
  int bin_last_member [2048];
  int unsigned bin_last_edge [2048];
  int member_switches = 0;
  int moved_results = 0;
  int moved_bin [$];
  int moved_member [$];

  int results_total = 0;
  int dropped_total = 0;
  longint link_bytes [64];
  int max_latency = 0;
  int unsigned count_from_edge = 0;
  int unsigned count_to_edge = 0;
  int window_results [PORTS];

  bit mbist_done_seen = 1'b0;
  bit mbist_fail_seen = 1'b0;
  int unsigned mbist_done_rise_edge = 0;
  int unsigned mbist_fail_rise_edge = 0;

  function automatic void track_core_reset();
    if (core_rst_n !== 1'b1) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_reset_edge = core_edge;
        core_reset_count++;
        for (int p = 0; p < PORTS; p++)
          for (int i = 0; i < pending_count[p]; i++)
            if (pending[p][(pending_head[p] + i) % PENDING_DEPTH].sample_edge + 8 >= core_edge)
              pending[p][(pending_head[p] + i) % PENDING_DEPTH].optional = 1'b1;
        model.core_reset();
        for (int s = 0; s < 8; s++)
          linkset_mask[s] = '0;
      end
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_released_once = 1'b1;
      core_release_edge = core_edge;
    end
  endfunction

  function automatic bit core_accepting(int unsigned edge_number);
    return !core_in_reset && core_released_once && edge_number >= core_release_edge + TOP_FIRST_ACCEPTED;
  endfunction

  function automatic void take_west();
    expected_t entry;
    for (int p = 0; p < PORTS; p++) begin
      if (west_valid[p] === 1'b1) begin
        if (core_accepting(core_edge)) begin
          entry.sample_edge = core_edge;
          entry.desc = west_desc[p];
          predict_both(west_desc[p], entry.result, entry.other, entry.has_other);
          entry.window = window_id;
          entry.optional = 1'b0;
          entry.exact_member = exact_members;
          entry.bin = predict_bin(west_desc[p]);
          push_pending(p, entry);
        end else begin
          dropped_total++;
        end
      end
    end
  endfunction

  function automatic void check_member_order(int port, expected_t entry, logic [55:0] result);
    int member;
    int group;
    logic [31:0] table_entry;
    member = int'(result[37:32]);
    group = int'(entry.desc[111:104]);
    table_entry = model.read_group(group);
    if (result[52] || entry.result[52]) begin
      if (result[53:32] != entry.result[53:32])
        fail($sformatf("port %0d handle %h: result %h, expected %h", port, result[31:0], result, entry.result));
      return;
    end
    if (member != int'(entry.result[37:32]) && !linkset_mask[table_entry[25:23]][member])
      fail($sformatf("port %0d handle %h bin %0d: member %0d is outside link set %0d", port, result[31:0], entry.bin, member, table_entry[25:23]));
    if (result[53]) begin
      moved_results++;
      moved_bin.push_back(entry.bin);
      moved_member.push_back(member);
      if (member == int'(entry.result[37:32]))
        fail($sformatf("port %0d handle %h bin %0d: moved bit set but member %0d is the map member", port, result[31:0], entry.bin, member));
    end
  endfunction

  // a flow may change its member only after its bin has been idle for the gap
  function automatic void follow_bin(expected_t entry, logic [55:0] result);
    int member;
    if (result[52])
      return;
    member = int'(result[37:32]);
    if (bin_last_member[entry.bin] >= 0 && member != bin_last_member[entry.bin]) begin
      member_switches++;
      if (entry.sample_edge - bin_last_edge[entry.bin] < min_idle_cycles)
        fail($sformatf("bin %0d switched from member %0d to %0d after an idle time of %0d cycles, gap needs %0d",
                       entry.bin, bin_last_member[entry.bin], member, entry.sample_edge - bin_last_edge[entry.bin], min_idle_cycles));
    end
    bin_last_member[entry.bin] = member;
    bin_last_edge[entry.bin] = entry.sample_edge;
  endfunction

  function automatic void check_exact(int port, expected_t entry, logic [55:0] result);
    bit new_seen;
    new_seen = entry.has_other && entry.window == window_id && window_new_seen[port];
    if (entry.has_other && result == entry.other) begin
      if (entry.window == window_id)
        window_new_seen[port] = 1'b1;
    end else if (entry.has_other && result != entry.result) begin
      fail($sformatf("port %0d handle %h bin %0d: result %h, expected %h or %h", port, result[31:0], entry.bin, result, entry.result, entry.other));
    end else if (result != entry.result) begin
      fail($sformatf("port %0d handle %h bin %0d: result %h, expected %h", port, result[31:0], entry.bin, result, entry.result));
    end else if (new_seen) begin
      fail($sformatf("port %0d handle %h: old table entry used after the new one", port, result[31:0]));
    end
  endfunction

  function automatic void match_result(int port, logic [55:0] result);
    expected_t entry;
    int latency;
    while (pending_count[port] > 0 && pending[port][pending_head[port]].result[31:0] != result[31:0]) begin
      entry = pending[port][pending_head[port]];
      if (!entry.optional)
        fail($sformatf("port %0d: no result for handle %h sampled at edge %0d", port, entry.result[31:0], entry.sample_edge));
      pop_pending(port);
    end
    if (pending_count[port] == 0) begin
      fail($sformatf("port %0d: unexpected result %h", port, result));
      return;
    end
    entry = pending[port][pending_head[port]];
    pop_pending(port);
    results_total++;
    if (first_accepted_edge < core_release_edge || entry.sample_edge < first_accepted_edge)
      first_accepted_edge = entry.sample_edge;
    latency = int'(core_edge - 1 - entry.sample_edge);
    if (latency > max_latency)
      max_latency = latency;
    if (latency != TOP_LATENCY)
      fail($sformatf("port %0d handle %h: latency %0d cycles, expected %0d", port, result[31:0], latency, TOP_LATENCY));
    if (core_edge - 1 >= count_from_edge && core_edge - 1 < count_to_edge)
      window_results[port]++;
    if (result[55:54] != 2'b00)
      fail($sformatf("port %0d handle %h: spare bits %b", port, result[31:0], result[55:54]));
    if (result[51:38] != entry.result[51:38])
      fail($sformatf("port %0d handle %h: length %0d, expected %0d", port, result[31:0], result[51:38], entry.result[51:38]));
    if (!result[52])
      link_bytes[result[37:32]] += longint'(result[51:38]);
    follow_bin(entry, result);
    if (entry.exact_member)
      check_exact(port, entry, result);
    else
      check_member_order(port, entry, result);
  endfunction

  function automatic void check_moved_results();
    for (int i = 0; i < moved_bin.size(); i++)
      if (model.read_map(moved_bin[i]) != moved_member[i])
        fail($sformatf("a result of bin %0d carried the moved bit with member %0d, the map holds %0d",
                       moved_bin[i], moved_member[i], model.read_map(moved_bin[i])));
  endfunction

  function automatic void check_east();
    expected_t entry;
    for (int p = 0; p < PORTS; p++) begin
      while (pending_count[p] > 0 && core_edge - 1 > pending[p][pending_head[p]].sample_edge + LATENCY_LIMIT) begin
        entry = pending[p][pending_head[p]];
        if (!entry.optional)
          fail($sformatf("port %0d: no result within %0d cycles for handle %h sampled at edge %0d",
                         p, LATENCY_LIMIT, entry.result[31:0], entry.sample_edge));
        pop_pending(p);
      end
      if (!core_released_once) begin
        continue;
      end else if (east_valid[p] === 1'b1) begin
        match_result(p, east_result[p]);
      end else if (east_valid[p] !== 1'b0 && core_edge > core_reset_edge + 2) begin
        fail($sformatf("port %0d: east valid is %b", p, east_valid[p]));
      end
    end
  endfunction

  // traffic
  bit traffic_on [PORTS];
  bit random_traffic [PORTS];
  localparam int STREAMS = 3;
  int stream_group [PORTS][STREAMS];
  int stream_period [PORTS][STREAMS];
  int stream_phase [PORTS][STREAMS];
  int stream_length [PORTS][STREAMS];
  int idle_slot [PORTS];
  logic [159:0] script [PORTS][SCRIPT_DEPTH];
  int script_head [PORTS];
  int script_count [PORTS];
  int unsigned next_handle [PORTS];
  int sent_total = 0;

  logic [7:0] pool_group [$];
  logic [103:0] pool_key [$];

  function automatic logic [159:0] make_desc(logic [7:0] group, logic [103:0] key, logic [13:0] length);
    return {2'b00, 32'd0, length, group, key};
  endfunction

  function automatic logic [159:0] random_desc();
    int index;
    if (pool_group.size() == 0)
      return make_desc(8'(random.next()), random.key(), random.length());
    index = random.below(pool_group.size());
    if (random.below(2) == 0)
      return make_desc(pool_group[index], pool_key[index], random.length());
    return make_desc(pool_group[index], random.key(), random.length());
  endfunction

  function automatic void drive_west();
    logic [159:0] desc;
    bit send;
    for (int p = 0; p < PORTS; p++) begin
      send = 1'b0;
      if (traffic_on[p] && int'((core_edge + 1) % 8) != idle_slot[p]) begin
        if (script_count[p] > 0) begin
          desc = script[p][script_head[p]];
          script_head[p] = (script_head[p] + 1) % SCRIPT_DEPTH;
          script_count[p]--;
          send = 1'b1;
        end else if (random_traffic[p]) begin
          desc = random_desc();
          send = 1'b1;
        end else begin
          for (int k = 0; k < STREAMS && !send; k++)
            if (stream_group[p][k] >= 0 && int'((core_edge + 1) % stream_period[p][k]) == stream_phase[p][k]) begin
              desc = make_desc(8'(stream_group[p][k]), random.key(), 14'(stream_length[p][k]));
              send = 1'b1;
            end
        end
      end
      if (send) begin
        desc[157:126] = {3'(p), 29'(next_handle[p])};
        desc[159:158] = 2'(random.next());
        next_handle[p]++;
        sent_total++;
        west_valid[p] <= 1'b1;
        west_desc[p] <= desc;
      end else begin
        west_valid[p] <= 1'b0;
        west_desc[p] <= {random.key(), 56'(random.key())};
      end
    end
  endfunction

  function automatic bit traffic_idle();
    for (int p = 0; p < PORTS; p++)
      if ((traffic_on[p] && random_traffic[p]) || script_count[p] > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  event core_tick;
  event fabric_tick;

  always @(posedge core_clk) begin
    core_edge++;
    track_core_reset();
    take_west();
    check_east();
    drive_west();
    if (core_released_once && !core_in_reset && core_edge > core_reset_edge + 3 && $isunknown({mbist_done, mbist_fail}))
      fail($sformatf("mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
    // The status pins are timed over two core cycles, so a tester may see
    // either one a cycle late. mbist_fail must then hold while mbist_done
    // is high and at the edges where it rises and falls.
    if (core_released_once && !core_in_reset && core_edge > core_release_edge + 3 &&
        (mbist_done === 1'b1 || mbist_done_seen) && (mbist_fail === 1'b1) != mbist_fail_seen)
      fail($sformatf("mbist_fail changed to %b beside mbist_done %b, %b before", mbist_fail, mbist_done, mbist_done_seen));
    if (mbist_done === 1'b1 && !mbist_done_seen)
      mbist_done_rise_edge = core_edge - 1;
    if (mbist_fail === 1'b1 && !mbist_fail_seen)
      mbist_fail_rise_edge = core_edge - 1;
    mbist_done_seen = mbist_done === 1'b1;
    mbist_fail_seen = mbist_fail === 1'b1;
    -> core_tick;
  end

  // fabric side
  bit fabric_rst_seen = 1'b0;
  bit idle_data_phase = 1'b0;
  logic ahb_ready_seen;
  logic ahb_bus_ready_seen;
  logic ahb_resp_seen;
  logic [31:0] ahb_rdata_seen;

  always @(posedge fabric_clk) begin
    fabric_edge++;
    if (fabric_rst_seen && fabric_rst_n === 1'b1 && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail($sformatf("ahb hreadyout %b, hresp %b", ahb_hreadyout, ahb_hresp));
    if (idle_data_phase && fabric_rst_n === 1'b1 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("an IDLE transfer got hreadyout %b, hresp %b", ahb_hreadyout, ahb_hresp));
    idle_data_phase = fabric_rst_seen && fabric_rst_n === 1'b1 && ahb_hsel && ahb_htrans == 2'b00 && ahb_hready;
    fabric_rst_seen = fabric_rst_n === 1'b1;
    ahb_bus_ready_seen = ahb_hready;
    ahb_ready_seen = ahb_hreadyout;
    ahb_resp_seen = ahb_hresp;
    ahb_rdata_seen = ahb_hrdata;
    -> fabric_tick;
  end

  task automatic core_cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(fabric_tick);
  endtask

  // ahb-lite master
  int unsigned bus_address_edge = 0;

  // idle cycles select the slave half of the time with junk address and direction
  task automatic bus_idle();
    ahb_hsel <= 1'(random.next());
    ahb_htrans <= 2'b00;
    ahb_haddr <= 16'(random.next());
    ahb_hwrite <= 1'(random.next());
    ahb_hsize <= 3'd2;
  endtask

  // every transfer is made by one server process, so that the transfer code is compiled once
  bit bus_request = 1'b0;
  bit bus_request_write = 1'b0;
  logic [15:0] bus_request_address = '0;
  logic [31:0] bus_request_data = '0;
  logic [2:0] bus_request_size = 3'd2;
  logic [31:0] bus_reply_data;
  int bus_reply_status;
  event bus_done;

  function automatic bit is_group_address(logic [15:0] address);
    return address >= REG_GROUP && address < REG_GROUP + 16'h0400;
  endfunction

  function automatic bit is_map_address(logic [15:0] address);
    return address >= REG_MAP && address < REG_MAP + 16'h2000;
  endfunction

  function automatic void open_window(logic [15:0] address, logic [31:0] data);
    window_open = 1'b0;
    if (!bus_request_write || bus_request_size != 3'd2)
      return;
    if (!is_map_address(address) && !(is_group_address(address) && group_valid(data)))
      return;
    window_open = 1'b1;
    window_is_map = is_map_address(address);
    window_index = window_is_map ? int'(address[12:2]) : int'(address[9:2]);
    window_value = data;
    window_id++;
    for (int p = 0; p < PORTS; p++)
      window_new_seen[p] = 1'b0;
  endfunction

  function automatic void bus_reply(logic [31:0] data, int status);
    if (window_open && status == BUS_OKAY) begin
      if (window_is_map)
        model.write_map(window_index, int'(window_value[5:0]));
      else
        model.write_group(window_index, window_value);
    end
    window_open = 1'b0;
    if (status == BUS_OKAY && bus_request_write && bus_request_address >= REG_LINKSET && bus_request_address < REG_LINKSET + 16'h0040) begin
      if (bus_request_address[2])
        linkset_mask[bus_request_address[5:3]][63:32] = bus_request_data;
      else
        linkset_mask[bus_request_address[5:3]][31:0] = bus_request_data;
    end
    bus_reply_data = data;
    bus_reply_status = status;
  endfunction

  task automatic serve_bus();
    bit write;
    logic [15:0] address;
    logic [31:0] data_out;
    logic [2:0] size;
    logic [31:0] data_in;
    int status;
    int waits;
    bit error_cycle;
    bit issued_in_init;
    int reset_count_at_issue;
    data_in = 'x;
    write = bus_request_write;
    address = bus_request_address;
    data_out = bus_request_data;
    size = bus_request_size;
    open_window(address, data_out);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    waits = 0;
    forever begin
      @(fabric_tick);
      if (!fabric_rst_seen) begin
        bus_idle();
        status = BUS_ABANDONED;
        bus_reply(data_in, status);
        return;
      end
      if (ahb_bus_ready_seen === 1'b1)
        break;
      waits++;
      if (waits > 400) begin
        fail($sformatf("ahb address phase to %h never accepted", address));
        bus_idle();
        status = BUS_TIMEOUT;
        bus_reply(data_in, status);
        return;
      end
    end
    bus_address_edge = core_edge;
    issued_in_init = core_in_reset || core_edge < core_release_edge + INIT_CYCLES;
    reset_count_at_issue = core_reset_count;
    bus_idle();
    ahb_hwdata <= data_out;
    waits = 0;
    error_cycle = 1'b0;
    forever begin
      @(fabric_tick);
      if (!fabric_rst_seen) begin
        status = BUS_ABANDONED;
        bus_reply(data_in, status);
        return;
      end
      if (ahb_ready_seen === 1'b1)
        break;
      if (ahb_ready_seen !== 1'b0)
        fail($sformatf("ahb hreadyout is %b", ahb_ready_seen));
      error_cycle = ahb_resp_seen === 1'b1;
      waits++;
      if (waits > 400) begin
        fail($sformatf("ahb transfer to %h never completed", address));
        status = BUS_TIMEOUT;
        bus_reply(data_in, status);
        return;
      end
    end
    ahb_hwdata <= 32'(random.next());
    if (ahb_resp_seen === 1'b1) begin
      status = BUS_ERROR;
      if (!error_cycle)
        fail($sformatf("ahb ERROR from %h without its first cycle", address));
    end else if (ahb_resp_seen === 1'b0) begin
      status = BUS_OKAY;
      data_in = ahb_rdata_seen;
      if (waits == 0)
        fail($sformatf("ahb transfer to %h answered without a wait state", address));
      if (!write && $isunknown(data_in))
        fail($sformatf("ahb read of %h returned %h", address, data_in));
      if (issued_in_init && reset_count_at_issue == core_reset_count && !core_in_reset && core_edge < core_release_edge + INIT_CYCLES)
        fail($sformatf("ahb transfer to %h answered OKAY before the core finished initialization", address));
      if (core_in_reset && issued_in_init)
        fail($sformatf("ahb transfer to %h answered OKAY during core reset", address));
    end else begin
      status = BUS_ERROR;
      fail($sformatf("ahb hresp is %b", ahb_resp_seen));
    end
    bus_reply(data_in, status);
  endtask

  initial begin
    forever begin
      wait (bus_request);
      serve_bus();
      bus_request = 1'b0;
      -> bus_done;
    end
  end

  task automatic bus_access(input bit write, input logic [15:0] address, input logic [31:0] data_out,
                            input logic [2:0] size, output logic [31:0] data_in, output int status);
    bus_request_write = write;
    bus_request_address = address;
    bus_request_data = data_out;
    bus_request_size = size;
    bus_request = 1'b1;
    @(bus_done);
    data_in = bus_reply_data;
    status = bus_reply_status;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, output int status);
    logic [31:0] ignored;
    bus_access(1'b1, address, data, 3'd2, ignored, status);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, output int status);
    bus_access(1'b0, address, 32'(random.next()), 3'd2, data, status);
  endtask

  task automatic write_okay(input logic [15:0] address, input logic [31:0] data);
    int status;
    reg_write(address, data, status);
    if (status != BUS_OKAY)
      fail($sformatf("write of %h to %h: status %0d, expected OKAY", data, address, status));
  endtask

  task automatic write_error(input logic [15:0] address, input logic [31:0] data);
    int status;
    reg_write(address, data, status);
    if (status != BUS_ERROR)
      fail($sformatf("write of %h to %h: status %0d, expected ERROR", data, address, status));
  endtask

  task automatic read_okay(input logic [15:0] address, output logic [31:0] data);
    int status;
    reg_read(address, data, status);
    if (status != BUS_OKAY)
      fail($sformatf("read of %h: status %0d, expected OKAY", address, status));
  endtask

  task automatic read_error(input logic [15:0] address);
    int status;
    logic [31:0] data;
    reg_read(address, data, status);
    if (status != BUS_ERROR)
      fail($sformatf("read of %h: status %0d, expected ERROR", address, status));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    int status;
    reg_read(address, data, status);
    if (status != BUS_OKAY)
      fail($sformatf("read of %h: status %0d, expected OKAY", address, status));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %h gave %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic table_read_expect(input int slice, input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    write_okay(REG_TBL_SLICE, slice);
    read_expect(address, expected, mask);
  endtask

  // resets
  task automatic power_on();
    core_rst_n <= 1'b0;
    fabric_rst_n <= 1'b0;
    core_cycles(12);
    @(fabric_tick);
    fabric_rst_n <= 1'b1;
    @(core_tick);
    core_rst_n <= 1'b1;
    core_cycles(2);
  endtask

  task automatic core_reset(int cycles);
    core_rst_n <= 1'b0;
    core_cycles(cycles);
    core_rst_n <= 1'b1;
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    int status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      reg_read(REG_STATUS, data, status);
      if (status == BUS_OKAY) begin
        if (data[0] !== 1'b1)
          fail($sformatf("STATUS %h answered OKAY without ready", data));
        return;
      end
      if (status != BUS_ERROR)
        break;
    end
    fail("core never became ready");
  endtask

  task automatic wait_traffic_drained();
    for (int p = 0; p < PORTS; p++) begin
      traffic_on[p] = 1'b0;
      random_traffic[p] = 1'b0;
    end
    core_cycles(LATENCY_LIMIT + 4);
    for (int p = 0; p < PORTS; p++)
      if (pending_count[p] != 0)
        fail($sformatf("port %0d: %0d results missing at the end of traffic", p, pending_count[p]));
  endtask

  task automatic start_traffic(bit random_mode);
    for (int p = 0; p < PORTS; p++) begin
      random_traffic[p] = random_mode;
      traffic_on[p] = 1'b1;
    end
  endtask

  task automatic wait_script_sent();
    int waited;
    waited = 0;
    while (!traffic_idle() && waited < 20000) begin
      @(core_tick);
      waited++;
    end
    if (!traffic_idle())
      fail("scripted descriptors were never sent");
  endtask

  task automatic send(int port, logic [7:0] group, logic [103:0] key, logic [13:0] length);
    if (script_count[port] == SCRIPT_DEPTH) begin
      fail($sformatf("port %0d: script full", port));
      return;
    end
    script[port][(script_head[port] + script_count[port]) % SCRIPT_DEPTH] = make_desc(group, key, length);
    script_count[port]++;
  endtask

  // memory bist
  task automatic run_bist(logic [65:0] expected_fail, bit print_figure);
    logic [31:0] data;
    logic [65:0] flags;
    int unsigned start_edge;
    int cycles;
    int polls;
    // counted from the address phase of the start write, a few cycles before the write takes effect
    write_okay(REG_MBIST_CTRL, 32'h1);
    start_edge = bus_address_edge;
    polls = 0;
    do begin
      core_cycles(200);
      read_okay(REG_STATUS, data);
      polls++;
    end while (data[1] !== 1'b1 && polls < 40);
    if (data[1] !== 1'b1) begin
      fail("mbist_done never rose");
      return;
    end
    if (!mbist_done_seen)
      fail("STATUS.mbist_done is set but the mbist_done pin is low");
    cycles = int'(mbist_done_rise_edge - start_edge);
    if (print_figure)
      $display("FIGURE mbist_cycles %0d", cycles);
    else
      note($sformatf("March C- took %0d core cycles", cycles));
    if (cycles > MBIST_LIMIT)
      fail($sformatf("March C- took %0d cycles, limit %0d", cycles, MBIST_LIMIT));
    if (cycles < MARCH_OPERATIONS)
      fail($sformatf("March C- took %0d cycles, fewer than its %0d operations", cycles, MARCH_OPERATIONS));
    read_okay(REG_MBIST_FAIL0, data);
    flags[31:0] = data;
    read_okay(REG_MBIST_FAIL0 + 4, data);
    flags[63:32] = data;
    read_okay(REG_MBIST_FAIL0 + 8, data);
    flags[65:64] = data[1:0];
    if (flags !== expected_fail)
      fail($sformatf("MBIST_FAIL %h, expected %h", flags, expected_fail));
    read_okay(REG_STATUS, data);
    if (data[2] !== (|expected_fail))
      fail($sformatf("STATUS.mbist_fail %b, expected %b", data[2], |expected_fail));
    if (mbist_fail_seen !== (|expected_fail))
      fail($sformatf("mbist_fail pin %b, expected %b", mbist_fail_seen, |expected_fail));
    read_expect(REG_MBIST_CTRL, 32'h0, 32'h1);
  endtask

  // table set-up
  function automatic logic [5:0] workload_member(int bin);
    return 6'((bin * 7 + 3) % 64);
  endfunction

  task automatic add_pool_group(logic [7:0] group, int flows);
    for (int i = 0; i < flows; i++) begin
      pool_group.push_back(group);
      pool_key.push_back(random.key());
    end
  endtask

  task automatic program_workload_tables();
    int groups [8];
    int bases [8];
    int counts [8];
    groups = '{3, 10, 17, 40, 77, 128, 200, 255};
    bases = '{0, 100, 137, 150, 160, 512, 2020, 1000};
    counts = '{2048, 37, 13, 1, 29, 1000, 28, 7};
    for (int i = 0; i < 8; i++)
      write_okay(REG_GROUP + 16'(4 * groups[i]), make_group(bases[i], counts[i], 0));
    for (int bin = 100; bin < 189; bin++)
      write_okay(REG_MAP + 16'(4 * bin), 32'(workload_member(bin)));
    for (int bin = 2020; bin < 2048; bin++)
      write_okay(REG_MAP + 16'(4 * bin), 32'(workload_member(bin)));
    for (int bin = 1000; bin < 1007; bin++)
      write_okay(REG_MAP + 16'(4 * bin), 32'(workload_member(bin)));
  endtask

  task automatic fill_workload_pool();
    pool_group.delete();
    pool_key.delete();
    add_pool_group(8'd3, 8);
    add_pool_group(8'd10, 12);
    add_pool_group(8'd17, 8);
    add_pool_group(8'd40, 4);
    add_pool_group(8'd77, 12);
    add_pool_group(8'd128, 4);
    add_pool_group(8'd200, 12);
    add_pool_group(8'd255, 6);
    add_pool_group(8'd9, 2);
    add_pool_group(8'd254, 2);
  endtask

  // runs
  task automatic run_workload();
    int frames;
    int least;
    int busiest;
    mbist_en <= 1'b1;
    power_on();
    wait_ready();
    run_bist('0, 1'b1);
    model.bist_overwrite();
    mbist_en <= 1'b0;
    core_cycles(4);

    // every group is invalid after bist
    for (int slice = 0; slice < PORTS; slice++)
      table_read_expect(slice, REG_GROUP + 16'(4 * (slice * 41 + 3)), 32'h0, 32'hFFFF_FFFF);
    fill_workload_pool();
    start_traffic(1'b1);
    core_cycles(100);

    // tables written under full traffic
    program_workload_tables();
    for (int slice = 0; slice < PORTS; slice++)
      table_read_expect(slice, REG_MAP + 16'(4 * (150 + slice)), 32'(workload_member(150 + slice)), 32'h3F);

    // steady state
    frames = 250;
    count_from_edge = ((core_edge + 16) / 8 + 1) * 8;
    count_to_edge = count_from_edge + 8 * frames;
    for (int p = 0; p < PORTS; p++)
      window_results[p] = 0;
    while (core_edge < count_to_edge + LATENCY_LIMIT)
      @(core_tick);
    wait_traffic_drained();
    least = window_results[0];
    for (int p = 1; p < PORTS; p++)
      if (window_results[p] < least)
        least = window_results[p];
    $display("FIGURE results_per_kcycle %0d", least * 1000 / (8 * frames));
    $display("FIGURE max_latency_cycles %0d", max_latency);
    note($sformatf("%0d descriptors sent, %0d results checked, %0d dropped before acceptance", sent_total, results_total, dropped_total));
    if (least * 1000 / (8 * frames) < 875)
      fail($sformatf("least slice gave %0d results in %0d cycles", least, 8 * frames));
    read_expect(REG_STATUS, 32'h3, 32'h7);

    // the timer was off, so one interval end with EWMA 0 loads every link with all it carried
    busiest = 0;
    for (int link = 1; link < 64; link++)
      if (link_bytes[link] > link_bytes[busiest])
        busiest = link;
    write_okay(REG_EWMA, 32'd0);
    write_okay(REG_TICK_DIV, 32'd0);
    write_okay(REG_INTERVAL, 32'd1);
    write_okay(REG_CTRL, CTRL_TIMER_EN);
    poll_load(busiest, 32'(link_bytes[busiest]), 1000);
    write_okay(REG_CTRL, 32'h0);
    for (int link = 0; link < 64; link++)
      read_expect(REG_LOAD + 16'(4 * link), link_bytes[link] > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(link_bytes[link]), 32'hFFFF_FFFF);
  endtask

  task automatic run_mbist_fault();
    int fault_index;
    int fault_bit;
    int fault_value;
    int slice;
    int macro;
    int bin;
    int first_fail;
    logic [31:0] entry;
    logic [31:0] member;
    logic [65:0] expected;
    if (!$value$plusargs("fault_index=%d", fault_index)) begin
      fail("the fault run needs +fault_index=N with a +fault_macro for the macro models");
      return;
    end
    fault_bit = 0;
    fault_value = 1;
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    slice = fault_index / 11;
    macro = fault_index % 11;
    expected = '0;
    expected[fault_index] = 1'b1;
    mbist_en <= 1'b1;
    power_on();
    wait_ready();
    run_bist(expected, 1'b0);

    // A stuck-at-1 bit first fails at the first read of zeros (operation 256) and a stuck-at-0 bit at the first
    // read of ones (768). mbist_done rises three edges after the flag of the last read (2,559) would reach its pin.
    first_fail = fault_value != 0 ? 256 : 768;
    if (mbist_done_rise_edge - mbist_fail_rise_edge != MARCH_OPERATIONS - 1 - first_fail + 3)
      fail($sformatf("mbist_done rose %0d cycles after mbist_fail, expected %0d",
                     mbist_done_rise_edge - mbist_fail_rise_edge, MARCH_OPERATIONS - 1 - first_fail + 3));
    model.bist_overwrite();
    mbist_en <= 1'b0;

    // table reads come from the slice that TBL_SLICE names, and only that slice has the stuck bit
    if (macro == 0) begin
      entry = make_group(2, 100, 1, 5);
      entry[fault_bit] = fault_value == 0;
      write_okay(REG_GROUP + 16'(4 * 9), entry);
      for (int s = 0; s < PORTS; s++) begin
        write_okay(REG_TBL_SLICE, s);
        read_expect(REG_GROUP + 16'(4 * 9), s == slice ? entry ^ (32'h1 << fault_bit) : entry, 32'hFFFF_FFFF);
      end
    end else if (macro < 3 && fault_bit % 8 < 6) begin
      bin = (macro - 1) * 1024 + 8 * 37 + fault_bit / 8;
      member = fault_value == 0 ? 32'h3F : 32'h0;
      write_okay(REG_MAP + 16'(4 * bin), member);
      for (int s = 0; s < PORTS; s++) begin
        write_okay(REG_TBL_SLICE, s);
        read_expect(REG_MAP + 16'(4 * bin), s == slice ? member ^ (32'h1 << (fault_bit % 8)) : member, 32'h3F);
      end
    end
    mbist_en <= 1'b1;

    // a new start drops mbist_done, a core reset clears the results
    write_okay(REG_MBIST_CTRL, 32'h1);
    core_cycles(100);
    read_expect(REG_STATUS, 32'h1, 32'h3);
    if (mbist_done_seen)
      fail("mbist_done pin stayed high after a new start");
    core_cycles(3000);
    read_expect(REG_STATUS, 32'h7, 32'h7);
    read_expect(REG_MBIST_FAIL0 + 16'(4 * (fault_index / 32)), 32'(expected >> (32 * (fault_index / 32))), 32'hFFFF_FFFF);
    core_reset(4);
    core_cycles(8);
    if (mbist_done_seen || mbist_fail_seen)
      fail("mbist_done or mbist_fail pin high after a core reset");
    wait_ready();
    read_expect(REG_STATUS, 32'h1, 32'h7);
    read_expect(REG_MBIST_FAIL0, 32'h0, 32'hFFFF_FFFF);
    read_expect(REG_MBIST_FAIL0 + 4, 32'h0, 32'hFFFF_FFFF);
    read_expect(REG_MBIST_FAIL0 + 8, 32'h0, 32'h3);
  endtask

  function automatic logic [31:0] linkset_pattern(int index);
    return (32'h1111_1111 * (index + 1)) ^ (32'h8000_0001 << (index % 2));
  endfunction

  task automatic access_sized(input bit write, input logic [15:0] address, input logic [2:0] size, output int status);
    logic [31:0] data;
    bus_access(write, address, 32'hFFFF_FFFF, size, data, status);
  endtask

  task automatic check_reset_values();
    read_expect(REG_ID, 32'hEC3D0100, 32'hFFFF_FFFF);
    read_expect(REG_CTRL, 32'h0, 32'h3);
    read_expect(REG_STATUS, 32'h1, 32'hF);
    read_expect(REG_TICK_DIV, 32'd3, 32'hFF);
    read_expect(REG_INTERVAL, 32'd1000, 32'hFFFF);
    read_expect(REG_GAP, 32'd8, 32'h7F);
    read_expect(REG_OVER, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    read_expect(REG_UNDER, 32'h0, 32'hFFFF_FFFF);
    read_expect(REG_EWMA, 32'd2, 32'h7);
    read_expect(REG_TBL_SLICE, 32'h0, 32'h7);
    read_expect(REG_MBIST_CTRL, 32'h0, 32'h1);
    read_expect(REG_MBIST_FAIL0, 32'h0, 32'hFFFF_FFFF);
    read_expect(REG_MBIST_FAIL0 + 4, 32'h0, 32'hFFFF_FFFF);
    read_expect(REG_MBIST_FAIL0 + 8, 32'h0, 32'h3);
    read_expect(REG_MOVES, 32'h0, 32'hFFFF_FFFF);
    read_expect(REG_ABORTS, 32'h0, 32'hFFFF_FFFF);
    for (int i = 0; i < 16; i++)
      read_expect(REG_LINKSET + 16'(4 * i), 32'h0, 32'hFFFF_FFFF);
    for (int i = 0; i < 64; i++)
      read_expect(REG_LOAD + 16'(4 * i), 32'h0, 32'hFFFF_FFFF);
  endtask

  task automatic run_regs();
    logic [15:0] unmapped [$];
    logic [31:0] entries [$];
    int status;
    power_on();
    wait_ready();

    check_reset_values();
    for (int slice = 0; slice < PORTS; slice++) begin
      write_okay(REG_TBL_SLICE, slice);
      read_expect(REG_GROUP, 32'h0, 32'hFFFF_FFFF);
      read_expect(REG_GROUP + 16'(4 * (slice * 43 + 7)), 32'h0, 32'hFFFF_FFFF);
      read_expect(REG_GROUP + 16'h03FC, 32'h0, 32'hFFFF_FFFF);
    end

    // read and write
    write_okay(REG_CTRL, 32'h3);
    read_expect(REG_CTRL, 32'h3, 32'h3);
    write_okay(REG_CTRL, 32'h0);
    read_expect(REG_CTRL, 32'h0, 32'h3);
    write_okay(REG_TICK_DIV, 32'hA5);
    read_expect(REG_TICK_DIV, 32'hA5, 32'hFF);
    write_okay(REG_TICK_DIV, 32'h5A);
    read_expect(REG_TICK_DIV, 32'h5A, 32'hFF);
    write_okay(REG_INTERVAL, 32'hA5A5);
    read_expect(REG_INTERVAL, 32'hA5A5, 32'hFFFF);
    write_okay(REG_INTERVAL, 32'h5A5A);
    read_expect(REG_INTERVAL, 32'h5A5A, 32'hFFFF);
    write_okay(REG_GAP, 32'h55);
    read_expect(REG_GAP, 32'h55, 32'h7F);
    write_okay(REG_GAP, 32'h2A);
    read_expect(REG_GAP, 32'h2A, 32'h7F);
    write_okay(REG_OVER, 32'hA5A5_5A5A);
    read_expect(REG_OVER, 32'hA5A5_5A5A, 32'hFFFF_FFFF);
    write_okay(REG_OVER, 32'h5A5A_A5A5);
    read_expect(REG_OVER, 32'h5A5A_A5A5, 32'hFFFF_FFFF);
    write_okay(REG_UNDER, 32'hA5A5_5A5A);
    read_expect(REG_UNDER, 32'hA5A5_5A5A, 32'hFFFF_FFFF);
    write_okay(REG_UNDER, 32'h5A5A_A5A5);
    read_expect(REG_UNDER, 32'h5A5A_A5A5, 32'hFFFF_FFFF);
    write_okay(REG_EWMA, 32'h5);
    read_expect(REG_EWMA, 32'h5, 32'h7);
    write_okay(REG_EWMA, 32'h2);
    read_expect(REG_EWMA, 32'h2, 32'h7);
    for (int i = 0; i < 16; i++)
      write_okay(REG_LINKSET + 16'(4 * i), linkset_pattern(i));
    for (int i = 0; i < 16; i++)
      read_expect(REG_LINKSET + 16'(4 * i), linkset_pattern(i), 32'hFFFF_FFFF);
    for (int slice = 5; slice >= 0; slice--) begin
      write_okay(REG_TBL_SLICE, slice);
      read_expect(REG_TBL_SLICE, slice, 32'h7);
    end

    // an address phase held by another slave's wait states is taken when HREADY rises
    for (int hold = 1; hold < 4; hold++) begin
      @(fabric_tick);
      other_slave_waits = 1'b1;
      fork
        write_okay(REG_GAP, 32'h40 + hold);
        begin
          fabric_cycles(hold);
          other_slave_waits = 1'b0;
        end
      join
      read_expect(REG_GAP, 32'h40 + hold, 32'h7F);
    end

    // read-only registers ignore writes
    write_okay(REG_ID, 32'h0);
    read_expect(REG_ID, 32'hEC3D0100, 32'hFFFF_FFFF);
    write_okay(REG_STATUS, 32'hFFFF_FFFF);
    read_expect(REG_STATUS, 32'h1, 32'hF);
    write_okay(REG_MBIST_FAIL0, 32'hFFFF_FFFF);
    read_expect(REG_MBIST_FAIL0, 32'h0, 32'hFFFF_FFFF);
    write_okay(REG_MBIST_FAIL0 + 8, 32'hFFFF_FFFF);
    read_expect(REG_MBIST_FAIL0 + 8, 32'h0, 32'h3);
    write_okay(REG_MOVES, 32'h1234);
    read_expect(REG_MOVES, 32'h0, 32'hFFFF_FFFF);
    write_okay(REG_ABORTS, 32'h1234);
    read_expect(REG_ABORTS, 32'h0, 32'hFFFF_FFFF);
    write_okay(REG_LOAD, 32'h1234);
    read_expect(REG_LOAD, 32'h0, 32'hFFFF_FFFF);
    write_okay(REG_LOAD + 16'h00FC, 32'h1234);
    read_expect(REG_LOAD + 16'h00FC, 32'h0, 32'hFFFF_FFFF);

    // group writes go to every slice, invalid ones end with ERROR
    entries = '{make_group(0, 2048, 7) | 32'hA800_0000, make_group(2047, 1, 3), make_group(1000, 1048, 5) | 32'h5400_0000, make_group(5, 1, 1)};
    write_okay(REG_GROUP, entries[0]);
    write_okay(REG_GROUP + 16'h03FC, entries[1]);
    write_okay(REG_GROUP + 16'(4 * 100), entries[2]);
    write_okay(REG_GROUP + 16'(4 * 7), entries[3]);
    for (int slice = 0; slice < PORTS; slice++) begin
      write_okay(REG_TBL_SLICE, slice);
      read_expect(REG_GROUP, entries[0], 32'hFFFF_FFFF);
      read_expect(REG_GROUP + 16'h03FC, entries[1], 32'hFFFF_FFFF);
      read_expect(REG_GROUP + 16'(4 * 100), entries[2], 32'hFFFF_FFFF);
      read_expect(REG_GROUP + 16'(4 * 7), entries[3], 32'hFFFF_FFFF);
    end
    write_error(REG_GROUP + 16'(4 * 7), make_group(5, 0, 1));
    write_error(REG_GROUP + 16'(4 * 7), make_group(2000, 100, 1));
    write_error(REG_GROUP + 16'(4 * 7), make_group(2047, 2, 1));
    write_error(REG_GROUP + 16'(4 * 7), make_group(0, 2049, 1));
    write_error(REG_GROUP + 16'(4 * 7), make_group(1, 2048, 1));
    write_error(REG_GROUP + 16'(4 * 7), make_group(0, 4095, 1));
    write_error(REG_GROUP + 16'(4 * 8), make_group(0, 0, 0));
    for (int slice = 0; slice < PORTS; slice++) begin
      write_okay(REG_TBL_SLICE, slice);
      read_expect(REG_GROUP + 16'(4 * 7), entries[3], 32'hFFFF_FFFF);
      read_expect(REG_GROUP + 16'(4 * 8), 32'h0, 32'hFFFF_FFFF);
    end

    // bin map writes go to every slice
    write_okay(REG_MAP, 32'h0000_0015);
    write_okay(REG_MAP + 16'h1FFC, 32'hFFFF_FFEA);
    write_okay(REG_MAP + 16'(4 * 1024), 32'h0000_003F);
    write_okay(REG_MAP + 16'(4 * 777), 32'h0000_0000);
    write_okay(REG_MAP + 16'(4 * 778), 32'h0000_0021);
    for (int slice = 0; slice < PORTS; slice++) begin
      write_okay(REG_TBL_SLICE, slice);
      read_expect(REG_MAP, 32'h15, 32'h3F);
      read_expect(REG_MAP + 16'h1FFC, 32'h2A, 32'h3F);
      read_expect(REG_MAP + 16'(4 * 1024), 32'h3F, 32'h3F);
      read_expect(REG_MAP + 16'(4 * 777), 32'h0, 32'h3F);
      read_expect(REG_MAP + 16'(4 * 778), 32'h21, 32'h3F);
    end

    // a start without mbist_en does nothing
    write_okay(REG_MBIST_CTRL, 32'h1);
    core_cycles(700);
    read_expect(REG_STATUS, 32'h1, 32'h7);
    write_okay(REG_TBL_SLICE, 3);
    read_expect(REG_GROUP + 16'(4 * 7), entries[3], 32'hFFFF_FFFF);
    read_expect(REG_MAP + 16'(4 * 1024), 32'h3F, 32'h3F);

    // unmapped addresses and sizes other than a word
    unmapped = '{16'h0028, 16'h002C, 16'h0048, 16'h004C, 16'h0060, 16'h007C, 16'h00C0, 16'h00FC,
                 16'h0200, 16'h0800, 16'h0FFC, 16'h1400, 16'h1FFC, 16'h4000, 16'h8000, 16'hFFFC,
                 16'h0006, 16'h0015, 16'h1002, 16'h2003};
    foreach (unmapped[i]) begin
      read_error(unmapped[i]);
      write_error(unmapped[i], 32'hFFFF_FFFF);
    end
    write_okay(REG_GAP, 32'h11);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      access_sized(1'b0, REG_GAP, 3'(size), status);
      if (status != BUS_ERROR)
        fail($sformatf("read of GAP with size %0d: status %0d, expected ERROR", size, status));
      access_sized(1'b1, REG_GAP, 3'(size), status);
      if (status != BUS_ERROR)
        fail($sformatf("write of GAP with size %0d: status %0d, expected ERROR", size, status));
    end
    read_expect(REG_GAP, 32'h11, 32'h7F);
    access_sized(1'b1, REG_GROUP + 16'(4 * 7), 3'd0, status);
    if (status != BUS_ERROR)
      fail($sformatf("byte write of a group entry: status %0d, expected ERROR", status));
    access_sized(1'b1, REG_MAP + 16'(4 * 1024), 3'd1, status);
    if (status != BUS_ERROR)
      fail($sformatf("halfword write of a map entry: status %0d, expected ERROR", status));
    read_expect(REG_GROUP + 16'(4 * 7), entries[3], 32'hFFFF_FFFF);
    read_expect(REG_MAP + 16'(4 * 1024), 32'h3F, 32'h3F);
    read_expect(REG_ID, 32'hEC3D0100, 32'hFFFF_FFFF);
  endtask

  task automatic program_small_tables();
    write_okay(REG_GROUP + 16'(4 * 20), make_group(300, 24, 0));
    write_okay(REG_GROUP + 16'(4 * 21), make_group(324, 1, 0));
    write_okay(REG_GROUP + 16'(4 * 22), make_group(330, 9, 0));
    for (int bin = 300; bin < 339; bin++)
      write_okay(REG_MAP + 16'(4 * bin), 32'(workload_member(bin) | 6'h01));
    pool_group.delete();
    pool_key.delete();
    add_pool_group(8'd20, 16);
    add_pool_group(8'd21, 2);
    add_pool_group(8'd22, 8);
    add_pool_group(8'd23, 1);
  endtask

  string kind_name [2] = '{"read", "write"};

  task automatic run_reset_core();
    int durations [2];
    int errors_seen [2];
    int unsigned start;
    logic [31:0] data;
    logic [31:0] first_data;
    int first_status;
    int second_status;
    power_on();
    wait_ready();
    start = core_edge;
    read_okay(REG_GAP, data);
    durations[0] = int'(core_edge - start);
    start = core_edge;
    write_okay(REG_GAP, 32'h55);
    durations[1] = int'(core_edge - start);
    note($sformatf("read takes %0d and write %0d core cycles", durations[0], durations[1]));

    for (int kind = 0; kind < 2; kind++) begin
      errors_seen[kind] = 0;
      for (int offset = 0; offset <= durations[kind] + 3; offset++) begin
        write_okay(REG_GAP, 32'h55);
        fork
          begin
            if (kind == 0)
              reg_read(REG_GAP, first_data, first_status);
            else
              reg_write(REG_GAP, 32'h2A, first_status);
          end
          begin
            core_cycles(offset);
            core_rst_n <= 1'b0;
            @(core_tick);
            core_rst_n <= 1'b1;
            @(core_tick);
          end
        join

        // the next access starts in the first cycle after the reset ends, or as soon as the bus is free
        reg_read(REG_GAP, data, second_status);
        if (first_status == BUS_ERROR)
          errors_seen[kind]++;
        else if (first_status != BUS_OKAY)
          fail($sformatf("core reset %0d cycles into a %s: status %0d", offset, kind_name[kind], first_status));
        else if (kind == 0 && (first_data & 32'h7F) !== 32'h55)
          fail($sformatf("core reset %0d cycles into a read: OKAY with %h, expected 55", offset, first_data));
        if (second_status != BUS_ERROR)
          fail($sformatf("access right after a core reset %0d cycles into a %s: status %0d, expected ERROR",
                         offset, kind_name[kind], second_status));
        wait_ready();
        read_expect(REG_GAP, 32'd8, 32'h7F);
        write_okay(REG_GAP, 32'h33);
        read_expect(REG_GAP, 32'h33, 32'h7F);
      end
      note($sformatf("%0d of %0d core resets into a %s ended it with ERROR", errors_seen[kind], durations[kind] + 4, kind_name[kind]));
      if (errors_seen[kind] == 0)
        fail($sformatf("no core reset during a %s ended it with ERROR", kind_name[kind]));
    end
  endtask

  // a one-cycle fabric reset at every phase of a register read and write and of a bin map read and write
  task automatic run_reset_fabric();
    logic [15:0] target [4];
    logic [31:0] old_value [4];
    logic [31:0] new_value [4];
    logic [31:0] mask [4];
    int durations [4];
    int errors_seen;
    int abandoned;
    int unsigned start;
    logic [31:0] data;
    logic [31:0] first_data;
    logic [31:0] settled;
    int first_status;
    int status;
    bit write;
    target = '{REG_GAP, REG_GAP, REG_MAP + 16'(4 * 5), REG_MAP + 16'(4 * 5)};
    old_value = '{32'h55, 32'h55, 32'h15, 32'h15};
    new_value = '{32'h55, 32'h2A, 32'h15, 32'h2A};
    mask = '{32'h7F, 32'h7F, 32'h3F, 32'h3F};
    power_on();
    wait_ready();
    program_small_tables();
    write_okay(REG_OVER, 32'h1234_5678);
    write_okay(REG_LINKSET + 16'h0008, 32'hCAFE_F00D);
    start_traffic(1'b1);
    for (int kind = 0; kind < 4; kind++) begin
      write_okay(target[kind], old_value[kind]);
      start = fabric_edge;
      if (kind % 2 == 0)
        read_okay(target[kind], data);
      else
        write_okay(target[kind], old_value[kind]);
      durations[kind] = int'(fabric_edge - start);
    end
    note($sformatf("register read and write take %0d and %0d, map read and write %0d and %0d fabric cycles",
                   durations[0], durations[1], durations[2], durations[3]));

    errors_seen = 0;
    abandoned = 0;
    for (int kind = 0; kind < 4; kind++) begin
      write = kind % 2 == 1;
      for (int offset = 0; offset <= durations[kind] + 2; offset++) begin
        write_okay(target[kind], old_value[kind]);
        fork
          begin
            if (write)
              reg_write(target[kind], new_value[kind], first_status);
            else
              reg_read(target[kind], first_data, first_status);
          end
          begin
            fabric_cycles(offset);
            fabric_rst_n <= 1'b0;
            @(fabric_tick);
            fabric_rst_n <= 1'b1;
          end
        join
        if (first_status == BUS_ABANDONED)
          abandoned++;
        else if (first_status != BUS_OKAY)
          fail($sformatf("fabric reset %0d cycles into access %0d: status %0d", offset, kind, first_status));
        else if (!write && (first_data & mask[kind]) !== old_value[kind])
          fail($sformatf("fabric reset %0d cycles into a read of %h: OKAY with %h", offset, target[kind], first_data));

        // address phase on the first edge that samples the fabric reset high
        reg_read(target[kind], data, status);
        settled = 'x;
        if (status == BUS_OKAY)
          settled = data & mask[kind];
        else if (status == BUS_ERROR)
          errors_seen++;
        else
          fail($sformatf("access right after a fabric reset: status %0d", status));
        for (int attempt = 0; attempt < 10 && status != BUS_OKAY; attempt++) begin
          reg_read(target[kind], data, status);
          settled = data & mask[kind];
        end
        if (status != BUS_OKAY)
          fail("no OKAY after a fabric reset");
        else if (settled !== old_value[kind] && settled !== new_value[kind])
          fail($sformatf("%h reads %h after a fabric reset %0d cycles into access %0d", target[kind], settled, offset, kind));
        core_cycles(20);
        read_expect(target[kind], settled, mask[kind]);
        write_okay(target[kind], 32'h33 & mask[kind]);
        core_cycles(10);
        read_expect(target[kind], 32'h33, mask[kind]);
      end
    end
    note($sformatf("%0d transfers cut by the fabric reset, %0d first accesses after it ended with ERROR", abandoned, errors_seen));
    read_expect(REG_OVER, 32'h1234_5678, 32'hFFFF_FFFF);
    read_expect(REG_LINKSET + 16'h0008, 32'hCAFE_F00D, 32'hFFFF_FFFF);
    for (int slice = 0; slice < PORTS; slice++)
      table_read_expect(slice, REG_MAP + 16'(4 * 5), 32'h33, 32'h3F);
    wait_traffic_drained();
    if (results_total < 1000)
      fail($sformatf("only %0d results during the fabric resets", results_total));
  endtask


  task automatic run_reset_traffic();
    logic [31:0] data;
    int status;
    int unsigned release_edge;
    int results_before;
    power_on();
    wait_ready();
    program_small_tables();
    write_okay(REG_GAP, 32'h21);
    write_okay(REG_CTRL, CTRL_MOVE_EN);
    write_okay(REG_TICK_DIV, 32'd7);
    write_okay(REG_INTERVAL, 32'd9);
    write_okay(REG_OVER, 32'd1234);
    write_okay(REG_UNDER, 32'd99);
    write_okay(REG_EWMA, 32'd4);
    write_okay(REG_TBL_SLICE, 32'd5);
    for (int i = 0; i < 16; i++)
      write_okay(REG_LINKSET + 16'(4 * i), linkset_pattern(i));
    start_traffic(1'b1);
    core_cycles(200);
    results_before = results_total;

    // core reset alone, with an access during it
    fork
      begin
        core_rst_n <= 1'b0;
        core_cycles(40);
        core_rst_n <= 1'b1;
        @(core_tick);
      end
      begin
        core_cycles(2);
        reg_read(REG_ID, data, status);
        if (status != BUS_ERROR)
          fail($sformatf("read during core reset: status %0d, expected ERROR", status));
      end
    join
    release_edge = core_release_edge;
    reg_read(REG_ID, data, status);
    if (status != BUS_ERROR)
      fail($sformatf("read right after the core reset: status %0d, expected ERROR", status));
    if (results_total <= results_before)
      fail("no results before the core reset");

    // results restart at the first accepted edge, with every group invalid
    while (core_edge < release_edge + TOP_FIRST_ACCEPTED + LATENCY_LIMIT + 2)
      @(core_tick);
    if (first_accepted_edge != release_edge + TOP_FIRST_ACCEPTED)
      fail($sformatf("first result after the core reset was sampled at edge %0d after release, expected %0d",
                     first_accepted_edge - release_edge, TOP_FIRST_ACCEPTED));
    wait_ready();
    check_reset_values();

    // groups written again under traffic, the bin map was kept
    write_okay(REG_GROUP + 16'(4 * 20), make_group(300, 24, 0));
    write_okay(REG_GROUP + 16'(4 * 21), make_group(324, 1, 0));
    write_okay(REG_GROUP + 16'(4 * 22), make_group(330, 9, 0));
    core_cycles(300);
    wait_traffic_drained();
    note($sformatf("%0d descriptors sent, %0d results checked, %0d dropped", sent_total, results_total, dropped_total));
  endtask

  // moves
  localparam int LINK_A = 5;
  localparam int LINK_B = 9;
  localparam int LINK_HEAVY = 20;
  localparam int LINK_SPARE = 21;
  localparam int LINK_SMALL = 22;
  localparam int LINK_MARKER = 40;
  localparam int LIGHT_BINS = 22;
  localparam int BIN_TWICE = 900;

  function automatic int light_bin(int index);
    return 64 + 9 * index;
  endfunction

  task automatic poll_load(int link, logic [31:0] expected, int limit);
    logic [31:0] data;
    int unsigned start;
    start = core_edge;
    do begin
      read_okay(REG_LOAD + 16'(4 * link), data);
    end while (data !== expected && core_edge - start < limit);
    if (data !== expected)
      fail($sformatf("LOAD %0d stayed %0d, expected %0d", link, data, expected));
  endtask

  task automatic send_move_traffic(int light_length, int b_length);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < LIGHT_BINS; i++)
        send(p, 8'(1 + i), random.key(), 14'(light_length));
    send(0, 8'd23, random.key(), 14'(b_length));
    send(0, 8'd30, random.key(), 14'd100);
    send(4, 8'd30, random.key(), 14'd100);
    for (int i = 0; i < 3; i++)
      send(1, 8'd31, random.key(), 14'd100);
    send(2, 8'd32, random.key(), 14'd10);
    start_traffic(1'b0);
    wait_script_sent();
  endtask

  task automatic run_move();
    logic [31:0] data;
    int moved;
    bit bin_moved [LIGHT_BINS];
    power_on();
    wait_ready();
    exact_members = 1'b0;
    min_idle_cycles = 2 * 256 + 1;
    write_okay(REG_OVER, 32'd100);
    write_okay(REG_UNDER, 32'd85);
    write_okay(REG_EWMA, 32'd0);
    write_okay(REG_GAP, 32'd2);
    write_okay(REG_TICK_DIV, 32'd0);
    write_okay(REG_INTERVAL, 32'd8);
    write_okay(REG_LINKSET + 16'h0008, (32'h1 << LINK_A) | (32'h1 << LINK_B));
    write_okay(REG_LINKSET + 16'h0010, (32'h1 << LINK_HEAVY) | (32'h1 << LINK_SPARE) | (32'h1 << LINK_SMALL));
    write_okay(REG_LINKSET + 16'h0018, 32'h1 << LINK_HEAVY);
    for (int i = 0; i < LIGHT_BINS; i++) begin
      write_okay(REG_GROUP + 16'(4 * (1 + i)), make_group(light_bin(i), 1, 1));
      write_okay(REG_MAP + 16'(4 * light_bin(i)), LINK_A);
    end
    write_okay(REG_GROUP + 16'(4 * 23), make_group(600, 1, 1));
    write_okay(REG_MAP + 16'(4 * 600), LINK_B);
    write_okay(REG_GROUP + 16'(4 * 30), make_group(BIN_TWICE, 1, 2));
    write_okay(REG_MAP + 16'(4 * BIN_TWICE), LINK_HEAVY);
    write_okay(REG_GROUP + 16'(4 * 31), make_group(910, 1, 3));
    write_okay(REG_MAP + 16'(4 * 910), LINK_HEAVY);
    write_okay(REG_GROUP + 16'(4 * 32), make_group(920, 1, 2));
    write_okay(REG_MAP + 16'(4 * 920), LINK_SMALL);
    write_okay(REG_GROUP + 16'(4 * 40), make_group(1000, 1, 0));
    write_okay(REG_MAP + 16'(4 * 1000), LINK_MARKER);
    write_okay(REG_CTRL, CTRL_TIMER_EN | CTRL_MOVE_EN);

    // find an interval end from a single descriptor's load
    send(0, 8'd40, random.key(), 14'd1);
    start_traffic(1'b0);
    poll_load(LINK_MARKER, 32'd1, 6000);

    // first interval sets the over mask, the second fills the heavy lists
    send_move_traffic(2, 20);
    poll_load(LINK_A, 32'd264, 3000);
    read_expect(REG_LOAD + 16'(4 * LINK_B), 32'd20, 32'hFFFF_FFFF);
    read_expect(REG_LOAD + 16'(4 * LINK_HEAVY), 32'd500, 32'hFFFF_FFFF);
    read_expect(REG_LOAD + 16'(4 * LINK_SMALL), 32'd10, 32'hFFFF_FFFF);
    read_expect(REG_LOAD + 16'(4 * LINK_MARKER), 32'd0, 32'hFFFF_FFFF);
    send_move_traffic(1, 50);
    poll_load(LINK_A, 32'd132, 3000);
    read_expect(REG_LOAD + 16'(4 * LINK_B), 32'd50, 32'hFFFF_FFFF);
    read_expect(REG_LOAD + 16'(4 * LINK_HEAVY), 32'd500, 32'hFFFF_FFFF);

    // drain, with a software map write waiting for the move engine
    core_cycles(60);
    write_okay(REG_MAP + 16'(4 * 1500), 32'd33);
    read_expect(REG_MAP + 16'(4 * 1500), 32'd33, 32'h3F);
    poll_load(LINK_A, 32'd0, 3000);
    read_okay(REG_MOVES, data);
    note($sformatf("MOVES %0d", data));
    if (data != 32'd7)
      fail($sformatf("MOVES %0d, expected 6 moves of the light bins and 1 of bin %0d", data, BIN_TWICE));
    read_okay(REG_ABORTS, data);
    note($sformatf("ABORTS %0d", data));
    if (data == 32'd0)
      fail($sformatf("ABORTS 0, the second entry of bin %0d must abort", BIN_TWICE));
    read_expect(REG_STATUS, 32'h1, 32'h9);

    // the maps agree in every slice
    exact_members = 1'b1;
    write_okay(REG_TBL_SLICE, 0);
    moved = 0;
    for (int i = 0; i < LIGHT_BINS; i++) begin
      read_okay(REG_MAP + 16'(4 * light_bin(i)), data);
      bin_moved[i] = data[5:0] == LINK_B;
      if (bin_moved[i]) begin
        moved++;
        model.write_map(light_bin(i), LINK_B);
      end else if (data[5:0] != LINK_A) begin
        fail($sformatf("bin %0d holds member %0d", light_bin(i), data[5:0]));
      end
    end
    if (moved != 6)
      fail($sformatf("%0d light bins moved from link %0d to %0d, expected 6", moved, LINK_A, LINK_B));
    read_okay(REG_MAP + 16'(4 * BIN_TWICE), data);
    if (data[5:0] != LINK_SPARE)
      fail($sformatf("bin %0d holds member %0d, expected %0d after one move", BIN_TWICE, data[5:0], LINK_SPARE));
    model.write_map(BIN_TWICE, LINK_SPARE);
    for (int slice = 1; slice < PORTS; slice++) begin
      write_okay(REG_TBL_SLICE, slice);
      read_expect(REG_MAP + 16'(4 * BIN_TWICE), LINK_SPARE, 32'h3F);
      for (int i = 0; i < LIGHT_BINS; i++)
        if (bin_moved[i] || i % 7 == slice)
          read_expect(REG_MAP + 16'(4 * light_bin(i)), bin_moved[i] ? LINK_B : LINK_A, 32'h3F);
    end

    // lookups follow the new map
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < LIGHT_BINS; i++)
        send(p, 8'(1 + i), random.key(), 14'd7);
      send(p, 8'd30, random.key(), 14'd7);
    end
    start_traffic(1'b0);
    wait_script_sent();
    wait_traffic_drained();
    check_moved_results();
    note($sformatf("%0d results carried the moved bit", moved_results));
    note($sformatf("%0d member switches seen at the east pins", member_switches));
  endtask

  localparam int LINK_BUSY = 30;
  localparam int LINK_OTHER_BUSY = 35;
  localparam int FLOW_SPARES = 4;
  localparam int OTHER_SPARES = 2;
  localparam int QUIET_BINS = 12;
  localparam int FIRST_QUIET_GROUP = 60;

  function automatic int quiet_bin(int index);
    return 100 + 167 * index;
  endfunction

  function automatic int quiet_slice(int index, int copy);
    return copy == 0 ? index % PORTS : (index + 1 + index / PORTS) % PORTS;
  endfunction

  // every weight differs from all others, so that no two shadow heads tie, and the second slice's
  // share ranges from under half to over four times the first, so that the six-slice sums decide
  function automatic int quiet_weight(int index, int slice);
    if (slice == quiet_slice(index, 0))
      return 40 + 13 * index;
    return 26 + 29 * ((7 * index) % QUIET_BINS);
  endfunction

  task automatic add_stream(int port, int group, int period, int phase, int length);
    for (int k = 0; k < STREAMS; k++)
      if (stream_group[port][k] < 0) begin
        stream_group[port][k] = group;
        stream_period[port][k] = period;
        stream_phase[port][k] = phase;
        stream_length[port][k] = length;
        traffic_on[port] = 1'b1;
        return;
      end
    fail($sformatf("port %0d has no free stream", port));
  endtask

  // busy bins are hit more often than the gap allows and must keep their member; quiet bins move
  // heaviest shadow head first, each to the under link of lowest projected load in its set, the even
  // ones from link 30 to links 31 to 34 and the odd ones from link 35 to links 36 and 37
  task automatic run_move_flow();
    logic [31:0] data;
    int busy_bins [15];
    int hits [PORTS][QUIET_BINS];
    int left [PORTS][QUIET_BINS];
    int remaining;
    int projected [FLOW_SPARES + OTHER_SPARES];
    int first;
    int count;
    int member [QUIET_BINS];
    int head [PORTS];
    int pick;
    int index;
    int spare;
    int sum;
    int moves;
    ecmp_heavy_list lists [PORTS];
    heavy_entry_t entry;
    power_on();
    wait_ready();
    exact_members = 1'b0;
    min_idle_cycles = 256 + 1;
    write_okay(REG_OVER, 32'd200);
    write_okay(REG_UNDER, 32'd3000);
    write_okay(REG_EWMA, 32'd0);
    write_okay(REG_GAP, 32'd1);
    write_okay(REG_TICK_DIV, 32'd0);
    write_okay(REG_INTERVAL, 32'd8);
    write_okay(REG_LINKSET + 16'h0020, 32'h1 << LINK_BUSY | 32'h1 << (LINK_BUSY + 1));
    write_okay(REG_LINKSET + 16'h0024, 32'h7);
    write_okay(REG_LINKSET + 16'h002C, 32'h38);
    for (int i = 0; i < 15; i++) begin
      busy_bins[i] = 1200 + 58 * i;
      write_okay(REG_GROUP + 16'(4 * (40 + i)), make_group(busy_bins[i], 1, i < 14 ? 4 : 5));
      write_okay(REG_MAP + 16'(4 * busy_bins[i]), i < 14 ? LINK_BUSY : LINK_OTHER_BUSY);
    end
    for (int i = 0; i < QUIET_BINS; i++) begin
      write_okay(REG_GROUP + 16'(4 * (FIRST_QUIET_GROUP + i)), make_group(quiet_bin(i), 1, 4 + i % 2));
      write_okay(REG_MAP + 16'(4 * quiet_bin(i)), i % 2 == 0 ? LINK_BUSY : LINK_OTHER_BUSY);
    end
    write_okay(REG_GROUP + 16'(4 * 20), make_group(1000, 1, 0));
    write_okay(REG_MAP + 16'(4 * 1000), LINK_MARKER);
    write_okay(REG_CTRL, CTRL_TIMER_EN | CTRL_MOVE_EN);

    // three hot bins every fourth cycle, two bins of each port every 96 cycles
    add_stream(1, 40, 4, 1, 8);
    add_stream(2, 41, 4, 3, 8);
    add_stream(3, 54, 4, 2, 8);
    for (int p = 0; p < PORTS; p++) begin
      add_stream(p, 42 + 2 * p, 96, 10 + 8 * p, 1);
      add_stream(p, 43 + 2 * p, 96, 58 + 6 * p, 1);
    end
    send(0, 8'd20, random.key(), 14'd1);
    poll_load(LINK_MARKER, 32'd1, 6000);

    // each quiet bin is hit in two slices, its hits interleaved with those of the slice's other quiet bins
    for (int p = 0; p < PORTS; p++) begin
      lists[p] = new();
      for (int i = 0; i < QUIET_BINS; i++) begin
        hits[p][i] = 0;
        left[p][i] = 0;
        if (quiet_slice(i, 0) == p || quiet_slice(i, 1) == p) begin
          hits[p][i] = 1 + (i + p) % 4;
          left[p][i] = quiet_weight(i, p);
        end
      end
      do begin
        remaining = 0;
        for (int i = 0; i < QUIET_BINS; i++)
          if (hits[p][i] > 0) begin
            index = hits[p][i] == 1 ? left[p][i] : left[p][i] / hits[p][i];
            send(p, 8'(FIRST_QUIET_GROUP + i), random.key(), 14'(index));
            left[p][i] -= index;
            hits[p][i]--;
            lists[p].insert(quiet_bin(i), quiet_weight(i, p) - left[p][i], i % 2 == 0 ? LINK_BUSY : LINK_OTHER_BUSY, 4 + i % 2);
            remaining += hits[p][i];
          end
      end while (remaining > 0);
    end
    poll_load(LINK_MARKER, 32'd0, 3000);
    send(0, 8'd20, random.key(), 14'd1);
    poll_load(LINK_MARKER, 32'd1, 3000);

    // the busy bins would become idle once their streams stop, so moves are switched off first
    write_okay(REG_CTRL, CTRL_TIMER_EN);
    core_cycles(200);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < STREAMS; k++)
        stream_group[p][k] = -1;
    wait_traffic_drained();

    // expected moves from the shadow lists, as the move engine must make them
    for (int l = 0; l < FLOW_SPARES + OTHER_SPARES; l++)
      projected[l] = 0;
    for (int i = 0; i < QUIET_BINS; i++)
      member[i] = i % 2 == 0 ? LINK_BUSY : LINK_OTHER_BUSY;
    for (int p = 0; p < PORTS; p++)
      head[p] = 0;
    moves = 0;
    forever begin
      pick = -1;
      for (int p = 0; p < PORTS; p++)
        if (head[p] < lists[p].size() && (pick < 0 || lists[p].entry(head[p]).weight > lists[pick].entry(head[pick]).weight))
          pick = p;
      if (pick < 0)
        break;
      entry = lists[pick].entry(head[pick]);
      head[pick]++;
      index = (entry.bin - 100) / 167;
      if (member[index] != entry.member)
        continue;
      first = index % 2 == 0 ? 0 : FLOW_SPARES;
      count = index % 2 == 0 ? FLOW_SPARES : OTHER_SPARES;
      spare = first;
      for (int l = first + 1; l < first + count; l++)
        if (projected[l] < projected[spare])
          spare = l;
      sum = 0;
      for (int p = 0; p < PORTS; p++)
        if (lists[p].find(entry.bin) >= 0)
          sum += lists[p].entry(lists[p].find(entry.bin)).weight;
      projected[spare] += sum;
      member[index] = index % 2 == 0 ? LINK_BUSY + 1 + spare : LINK_OTHER_BUSY + 1 + spare - FLOW_SPARES;
      moves++;
    end

    read_okay(REG_MOVES, data);
    note($sformatf("MOVES %0d", data));
    if (data != 32'(moves))
      fail($sformatf("MOVES %0d, expected %0d quiet bins", data, moves));
    read_okay(REG_ABORTS, data);
    note($sformatf("ABORTS %0d", data));
    if (data < 32'(QUIET_BINS))
      fail($sformatf("ABORTS %0d, expected at least one for each second entry of a quiet bin", data));
    exact_members = 1'b1;
    for (int i = 0; i < 15; i++) begin
      read_okay(REG_MAP + 16'(4 * busy_bins[i]), data);
      if (data[5:0] != (i < 14 ? LINK_BUSY : LINK_OTHER_BUSY))
        fail($sformatf("busy bin %0d moved to member %0d", busy_bins[i], data[5:0]));
      model.write_map(busy_bins[i], int'(data[5:0]));
    end
    for (int i = 0; i < QUIET_BINS; i++) begin
      read_okay(REG_MAP + 16'(4 * quiet_bin(i)), data);
      if (data[5:0] != member[i])
        fail($sformatf("quiet bin %0d holds member %0d, expected %0d", quiet_bin(i), data[5:0], member[i]));
      model.write_map(quiet_bin(i), int'(data[5:0]));
    end
    check_moved_results();

    // every port looks up every bin once more
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 15; i++)
        send(p, 8'(40 + i), random.key(), 14'd3);
      for (int i = 0; i < QUIET_BINS; i++)
        send(p, 8'(FIRST_QUIET_GROUP + i), random.key(), 14'd3);
    end
    start_traffic(1'b0);
    wait_script_sent();
    wait_traffic_drained();
    note($sformatf("%0d results, %0d member switches seen at the east pins", results_total, member_switches));
  endtask

  task automatic measure_interval(int tick_div, int interval, int expected);
    logic [31:0] data;
    int unsigned changed_edge;
    write_okay(REG_TICK_DIV, tick_div);
    write_okay(REG_INTERVAL, interval);
    for (int step = 0; step < 4; step++) begin
      send(0, 8'd40, random.key(), 14'(11 + step));
      poll_load(LINK_MARKER, 32'(11 + step), 3 * expected);
      if (step > 0 && (core_edge - changed_edge < expected - 40 || core_edge - changed_edge > expected + 40))
        fail($sformatf("TICK_DIV %0d, INTERVAL %0d: load updates %0d cycles apart, expected %0d",
                       tick_div, interval, core_edge - changed_edge, expected));
      changed_edge = core_edge;
    end
  endtask

  // the timer ends an interval every 256 cycles with INTERVAL 0, and the load decays by EWMA
  task automatic run_interval();
    logic [31:0] data;
    logic [31:0] last;
    longint load;
    int unsigned changed_edge;
    int steps;
    power_on();
    wait_ready();
    write_okay(REG_GROUP + 16'(4 * 40), make_group(1000, 1, 0));
    write_okay(REG_MAP + 16'(4 * 1000), LINK_MARKER);
    write_okay(REG_TICK_DIV, 32'd0);
    write_okay(REG_INTERVAL, 32'd0);
    write_okay(REG_EWMA, 32'd1);
    traffic_on[0] = 1'b1;
    send(0, 8'd40, random.key(), 14'd100);
    core_cycles(700);
    read_expect(REG_LOAD + 16'(4 * LINK_MARKER), 32'd0, 32'hFFFF_FFFF);
    write_okay(REG_CTRL, CTRL_TIMER_EN);

    // both descriptors count in the first interval, then the load halves every interval

    load = 0;
    steps = 0;
    last = 32'd0;
    changed_edge = core_edge;
    send(0, 8'd40, random.key(), 14'd100);
    while (steps < 12 && core_edge - changed_edge < 2000) begin
      read_okay(REG_LOAD + 16'(4 * LINK_MARKER), data);
      if (data != last) begin
        load = ewma_update(load, steps == 0 ? 200 : 0, 1);
        if (data != 32'(load))
          fail($sformatf("LOAD %0d after %0d intervals, expected %0d", data, steps + 1, load));
        if (steps > 0 && core_edge - changed_edge > 256 + 120)
          fail($sformatf("LOAD changed %0d cycles after the previous change, intervals are 256 cycles", core_edge - changed_edge));
        last = data;
        changed_edge = core_edge;
        steps++;
        if (data == 0)
          break;
      end
    end
    if (last != 32'd0 || steps < 3)
      fail($sformatf("LOAD decayed in %0d steps to %0d", steps, last));

    // interval length from the spacing of load updates, with one new length sent each interval
    write_okay(REG_EWMA, 32'd0);
    measure_interval(1, 1, 512);
    measure_interval(0, 3, 768);

    // no interval end without timer_en
    write_okay(REG_CTRL, 32'h0);
    core_cycles(300);
    read_okay(REG_LOAD + 16'(4 * LINK_MARKER), data);
    send(0, 8'd40, random.key(), 14'd77);
    core_cycles(1600);
    read_expect(REG_LOAD + 16'(4 * LINK_MARKER), data, 32'hFFFF_FFFF);
    write_okay(REG_CTRL, CTRL_TIMER_EN);
    poll_load(LINK_MARKER, 32'd77, 1200);
    wait_traffic_drained();
  endtask

  // deep lists
  localparam int LINK_BULK = 0;
  localparam int LINK_PROBE = 1;
  localparam int GROUP_BULK = 100;
  localparam int GROUP_PROBE = 101;
  localparam int GROUP_PAIR = 102;
  localparam int GROUP_NONE = 250;
  localparam int BULK_BASE = 200;
  localparam int BULK_LENGTH = 20;
  localparam int BALLAST_BIN = BULK_BASE + 63;
  localparam int PROBE_BASE = 1700;
  localparam int PROBES = 5;
  localparam int PAIRS = 4;

  logic [103:0] bin_key [2048];

  // one key for every bin of a group
  function automatic void find_keys(int group, logic [31:0] entry);
    bit found [2048];
    int missing;
    int bin;
    logic [103:0] key;
    missing = group_count(entry);
    for (int attempt = 0; attempt < 64 * group_count(entry) && missing > 0; attempt++) begin
      key = random.key();
      bin = bin_of(crc32_hash(key, 8'(group)), entry);
      if (!found[bin]) begin
        found[bin] = 1'b1;
        bin_key[bin] = key;
        missing--;
      end
    end
    if (missing > 0)
      fail($sformatf("no key found for %0d bins of group %0d", missing, group));
  endfunction

  task automatic send_bin(int port, int group, int bin, int length);
    send(port, 8'(group), bin_key[bin], 14'(length));
  endtask

  // Bulk bins on link 0 fill the lists of slices 0 to 2 above light probe bins on link 1. Link 0 is over for
  // the inserts but not at the drain, so bulk entries are skipped, and every probe must move exactly once.
  // Each pair of bins has a set of two idle links, and the heavier bin of the pair moves first, to the lower one.
  task automatic run_lists();
    logic [31:0] data;
    logic [31:0] entry;
    int pair_base [PAIRS];
    int test_slice [PAIRS];
    int reference_slice [PAIRS];
    int test_weight [PAIRS];
    int reference_weight [PAIRS];
    int second;
    int polls;
    int load;

    // A whole march first leaves every word zero, whatever the macros held at power-up. The first element of
    // the second march writes zeros to every word of the 128-word macros by cycle 128 after the start, and the
    // second element writes ones from cycle 257, so a stop at about 190 leaves every bin on link 0.
    mbist_en <= 1'b1;
    power_on();
    wait_ready();
    run_bist('0, 1'b0);
    write_okay(REG_MBIST_CTRL, 32'h1);
    core_cycles(190);
    mbist_en <= 1'b0;
    core_cycles(20);
    if (mbist_done_seen)
      fail("mbist_done is high after mbist_en fell during a run");
    read_expect(REG_STATUS, 32'h1, 32'h3);
    model.bist_overwrite();

    pair_base = '{1398, 1500, 650, 1130};
    test_slice = '{5, 3, 0, 4};
    reference_slice = '{4, 4, 3, 5};
    test_weight = '{4100, 17 * 16383 + 3, 4100, 100};
    reference_weight = '{2000, 16383 + 10000, 2000, 2000};

    // tables
    write_okay(REG_OVER, 32'd10000);
    write_okay(REG_UNDER, 32'd1000000);
    write_okay(REG_EWMA, 32'd0);
    write_okay(REG_GAP, 32'd0);
    write_okay(REG_TICK_DIV, 32'd0);
    write_okay(REG_INTERVAL, 32'd2);
    write_okay(REG_LINKSET + 16'h0008, 32'hC);
    for (int i = 0; i < PAIRS; i++)
      write_okay(REG_LINKSET + 16'(8 * (2 + i)), 32'h3 << (4 + 2 * i));
    entry = make_group(BULK_BASE, 64, 0);
    write_okay(REG_GROUP + 16'(4 * GROUP_BULK), entry);
    find_keys(GROUP_BULK, entry);
    entry = make_group(PROBE_BASE, PROBES, 1);
    write_okay(REG_GROUP + 16'(4 * GROUP_PROBE), entry);
    find_keys(GROUP_PROBE, entry);
    for (int i = 0; i < PAIRS; i++) begin
      entry = make_group(pair_base[i], 2, 2 + i);
      write_okay(REG_GROUP + 16'(4 * (GROUP_PAIR + i)), entry);
      find_keys(GROUP_PAIR + i, entry);
      write_okay(REG_MAP + 16'(4 * pair_base[i]), LINK_PROBE);
      write_okay(REG_MAP + 16'(4 * (pair_base[i] + 1)), LINK_PROBE);
    end
    for (int i = 0; i < PROBES; i++)
      write_okay(REG_MAP + 16'(4 * (PROBE_BASE + i)), LINK_PROBE);
    write_okay(REG_MAP + 16'(4 * BALLAST_BIN), LINK_PROBE);
    write_okay(REG_CTRL, CTRL_TIMER_EN | CTRL_MOVE_EN);

    // interval end from a single descriptor
    send_bin(5, GROUP_BULK, BULK_BASE, 1);
    start_traffic(1'b0);
    poll_load(LINK_BULK, 32'd1, 3000);

    // both links over in the next interval, and a first count of pair 3
    send_bin(3, GROUP_BULK, BALLAST_BIN, 16383);
    send_bin(4, GROUP_PAIR + 3, pair_base[3], 4000);
    send_bin(5, GROUP_BULK, BULK_BASE, 16383);
    poll_load(LINK_PROBE, 32'(16383 + 4000), 1500);
    core_cycles(8);

    // two hits of one bin add up
    send_bin(0, GROUP_PAIR + 2, pair_base[2], 4000);
    for (int i = 0; i < 4; i++)
      send(0, 8'(GROUP_NONE), random.key(), 14'd1);
    send_bin(0, GROUP_PAIR + 2, pair_base[2], 100);
    send_bin(5, GROUP_PAIR, pair_base[0], 4000);
    for (int i = 0; i < 4; i++)
      send(5, 8'(GROUP_NONE), random.key(), 14'd1);
    send_bin(5, GROUP_PAIR, pair_base[0], 100);

    // a count of over 2^18 carries through forwarding from three cycles back
    for (int i = 0; i < 17; i++)
      send_bin(3, GROUP_PAIR + 1, pair_base[1], 16383);
    for (int i = 0; i < 3; i++) begin
      send(3, 8'(GROUP_NONE), random.key(), 14'd1);
      send(3, 8'(GROUP_NONE), random.key(), 14'd1);
      send_bin(3, GROUP_PAIR + 1, pair_base[1], 1);
    end

    // pair 3 counts from zero in the new interval, also after a hit of bin 202 at the same place in another flag bank
    send_bin(4, GROUP_BULK, BULK_BASE + 2, BULK_LENGTH);
    send_bin(4, GROUP_PAIR, pair_base[0] + 1, 2000);
    send_bin(4, GROUP_PAIR + 1, pair_base[1] + 1, 16383);
    send_bin(4, GROUP_PAIR + 1, pair_base[1] + 1, 10000);
    send_bin(4, GROUP_PAIR + 3, pair_base[3], 100);
    send_bin(3, GROUP_PAIR + 2, pair_base[2] + 1, 2000);
    send_bin(3, GROUP_BULK, BALLAST_BIN, 16383);
    send_bin(5, GROUP_PAIR + 3, pair_base[3] + 1, 2000);

    // probes under 45, 63 and 44 bulk entries, and the first probe hit again at depth 46
    send_bin(0, GROUP_PROBE, PROBE_BASE, 5);
    send_bin(1, GROUP_PROBE, PROBE_BASE + 1, 6);
    for (int i = 0; i < 3; i++)
      send_bin(2, GROUP_PROBE, PROBE_BASE + 2 + i, 7 + i);
    for (int i = 0; i < 63; i++) begin
      if (i < 45)
        send_bin(0, GROUP_BULK, BULK_BASE + i, BULK_LENGTH);
      send_bin(1, GROUP_BULK, BULK_BASE + i, BULK_LENGTH);
      if (i < 44)
        send_bin(2, GROUP_BULK, BULK_BASE + i, BULK_LENGTH);
    end
    send_bin(0, GROUP_PROBE, PROBE_BASE, 2);
    wait_script_sent();

    // the timer stops once the lists are copied
    poll_load(LINK_BULK, 32'((45 + 63 + 44 + 1) * BULK_LENGTH), 1500);
    write_okay(REG_CTRL, CTRL_MOVE_EN);
    load = 16383 + 5 + 2 + 6 + 7 + 8 + 9;
    for (int i = 0; i < PAIRS; i++)
      load += test_weight[i] + reference_weight[i];
    read_expect(REG_LOAD + 16'(4 * LINK_PROBE), 32'(load), 32'hFFFF_FFFF);
    polls = 0;
    do begin
      core_cycles(100);
      read_okay(REG_STATUS, data);
      polls++;
    end while (data[3] && polls < 60);
    if (data[3])
      fail("the drain of the lists never ended");

    read_okay(REG_MOVES, data);
    note($sformatf("MOVES %0d", data));
    if (data != 32'(2 * PAIRS + PROBES))
      fail($sformatf("MOVES %0d, expected %0d pair and probe bins", data, 2 * PAIRS + PROBES));
    read_okay(REG_ABORTS, data);
    note($sformatf("ABORTS %0d", data));
    if (data != 32'd0)
      fail($sformatf("ABORTS %0d, expected none", data));
    for (int i = 0; i < PAIRS; i++) begin
      second = test_weight[i] > reference_weight[i] || (test_weight[i] == reference_weight[i] && test_slice[i] < reference_slice[i]) ? 0 : 1;
      read_okay(REG_MAP + 16'(4 * pair_base[i]), data);
      if (data[5:0] != 6'(4 + 2 * i + second))
        fail($sformatf("pair %0d: bin %0d moved to link %0d, expected %0d", i, pair_base[i], data[5:0], 4 + 2 * i + second));
      read_okay(REG_MAP + 16'(4 * (pair_base[i] + 1)), data);
      if (data[5:0] != 6'(5 + 2 * i - second))
        fail($sformatf("pair %0d: bin %0d moved to link %0d, expected %0d", i, pair_base[i] + 1, data[5:0], 5 + 2 * i - second));
    end
    for (int i = 0; i < PROBES; i++) begin
      read_okay(REG_MAP + 16'(4 * (PROBE_BASE + i)), data);
      if (data[5:0] != 6'd2 && data[5:0] != 6'd3)
        fail($sformatf("probe bin %0d holds link %0d, expected 2 or 3", PROBE_BASE + i, data[5:0]));
    end
    wait_traffic_drained();
  endtask

  // stamp ages
  localparam int LINK_HOME = 12;
  localparam int LINK_AWAY = 13;
  localparam int GROUP_AGED = 110;
  localparam int AGED_BASE = 1800;
  localparam int AGED_BINS = 2 * PORTS;
  localparam int CONTROL_BIN = AGED_BASE + AGED_BINS;
  localparam int TICK_CYCLES = 256;
  localparam int OLDEST_GAP = 127;
  localparam int CHECK_TICK = 130;
  localparam int RECENT_AGE = 88;

  // ticks are counted from reset, so with TICK_DIV 0 every tick starts a multiple of 256 cycles after it
  function automatic int unsigned next_boundary();
    return core_release_edge + TICK_CYCLES * ((core_edge - core_release_edge) / TICK_CYCLES + 1);
  endfunction

  // register writes land mid-tick, well clear of both of its ends
  task automatic wait_tick_middle(int unsigned boundary_edge);
    while (core_edge < boundary_edge + TICK_CYCLES / 2)
      @(core_tick);
  endtask

  // A control bin, idle for 130 ticks, must move, and twelve bins hit 88 ticks before the check, one even
  // and one odd in each slice, must stay within the largest gap. The check comes after tick 128 and more
  // than one full stamp scan (1,024 cycles) after tick 127.
  task automatic run_stamp_age();
    logic [31:0] data;
    logic [31:0] entry;
    int unsigned first_end;
    int unsigned second_end;
    int load;

    power_on();
    wait_ready();
    write_okay(REG_TICK_DIV, 32'd0);
    exact_members = 1'b1;
    min_idle_cycles = OLDEST_GAP * TICK_CYCLES + 1;

    // The away link stays under after any commit, so that every entry is judged on its own stamps.
    write_okay(REG_EWMA, 32'd0);
    write_okay(REG_OVER, 32'd10000);
    write_okay(REG_UNDER, 32'd1000000);
    write_okay(REG_GAP, OLDEST_GAP);
    write_okay(REG_INTERVAL, 32'd1);
    write_okay(REG_LINKSET + 16'h0008, (32'h1 << LINK_HOME) | (32'h1 << LINK_AWAY));
    entry = make_group(AGED_BASE, AGED_BINS + 1, 1);
    write_okay(REG_GROUP + 16'(4 * GROUP_AGED), entry);
    find_keys(GROUP_AGED, entry);
    write_okay(REG_MAP + 16'(4 * CONTROL_BIN), LINK_HOME);

    // one interval marks the home link over, then the timer stops before the next tick
    send_bin(0, GROUP_AGED, CONTROL_BIN, 16383);
    start_traffic(1'b0);
    wait_script_sent();
    first_end = next_boundary();
    if (core_edge >= first_end - TICK_CYCLES / 2)
      first_end += TICK_CYCLES;
    wait_tick_middle(first_end - TICK_CYCLES);
    write_okay(REG_CTRL, CTRL_TIMER_EN | CTRL_MOVE_EN);
    poll_load(LINK_HOME, 32'd16383, 2 * TICK_CYCLES);
    write_okay(REG_CTRL, CTRL_MOVE_EN);
    if (core_edge >= first_end + TICK_CYCLES)
      fail($sformatf("the timer was stopped %0d cycles after the interval end", core_edge - first_end));

    // control bin on the heavy list of another slice
    send_bin(1, GROUP_AGED, CONTROL_BIN, 100);
    for (int i = 0; i < AGED_BINS; i++)
      write_okay(REG_MAP + 16'(4 * (AGED_BASE + i)), LINK_HOME);

    // each slice hits one even and one odd bin of its own
    wait_tick_middle(first_end + TICK_CYCLES * (CHECK_TICK - RECENT_AGE));
    load = 100;
    for (int i = 0; i < AGED_BINS; i++) begin
      send_bin(i / 2, GROUP_AGED, AGED_BASE + i, 1000 + 10 * i);
      load += 1000 + 10 * i;
    end
    wait_script_sent();

    // second interval end, 130 ticks after the first
    wait_tick_middle(first_end + TICK_CYCLES * (CHECK_TICK - 1));
    second_end = next_boundary();
    write_okay(REG_CTRL, CTRL_TIMER_EN | CTRL_MOVE_EN);
    poll_load(LINK_HOME, 32'(load), 2 * TICK_CYCLES);
    write_okay(REG_CTRL, CTRL_MOVE_EN);
    if (core_edge >= second_end + TICK_CYCLES)
      fail($sformatf("the timer was stopped %0d cycles after the interval end", core_edge - second_end));
    note($sformatf("interval ends %0d and %0d cycles after reset", first_end - core_release_edge, second_end - core_release_edge));
    do begin
      core_cycles(100);
      read_okay(REG_STATUS, data);
    end while (data[3] && core_edge < second_end + 4000);
    if (data[3])
      fail("the drain of the lists never ended");

    read_okay(REG_MOVES, data);
    note($sformatf("MOVES %0d", data));
    if (data != 32'd1)
      fail($sformatf("MOVES %0d, expected 1 for bin %0d, idle for %0d ticks", data, CONTROL_BIN, CHECK_TICK));
    read_okay(REG_ABORTS, data);
    note($sformatf("ABORTS %0d", data));
    if (data != 32'(AGED_BINS))
      fail($sformatf("ABORTS %0d, expected %0d for the bins idle for %0d ticks", data, AGED_BINS, RECENT_AGE));
    read_expect(REG_MAP + 16'(4 * CONTROL_BIN), LINK_AWAY, 32'h3F);
    model.write_map(CONTROL_BIN, LINK_AWAY);

    // every port looks up every bin once more
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i <= AGED_BINS; i++)
        send_bin(p, GROUP_AGED, AGED_BASE + i, 7);
    wait_script_sent();
    wait_traffic_drained();
  endtask

  // full lists in all six slices
  localparam int DEEP_GROUP = 120;
  localparam int DEEP_BASE = 300;
  localparam int DEEP_BINS = LIST_DEPTH + 4;
  localparam int DEEP_SET = 1;
  localparam int DEEP_BALLAST = 1900;
  localparam int DEEP_REHITS = 12;
  localparam int DEEP_SINKERS = 4;
  localparam int DEEP_DRAIN_LIMIT = 30000;
  localparam logic [31:0] DEEP_OVER = 32'd10000;
  localparam logic [31:0] DEEP_UNDER = 32'd1000000;

  ecmp_slice_state deep_slices [PORTS];
  longint deep_loads [64];

  function automatic int deep_bin(int slice, int index);
    return DEEP_BASE + DEEP_BINS * slice + index;
  endfunction

  // a hit of a bin, counted into the model of its slice
  task automatic send_counted(int port, int group, int bin, int length);
    lookup_t look;
    send_bin(port, group, bin, length);
    model.lookup(make_desc(8'(group), bin_key[bin], 14'(length)), look);
    void'(deep_slices[port].account(look, look.member, 0, 0));
  endtask

  // loads of the interval that ends (EWMA 0), then the shadow lists and the over mask of the next one
  function automatic void deep_interval_end();
    logic [63:0] over;
    for (int link = 0; link < 64; link++) begin
      deep_loads[link] = 0;
      for (int s = 0; s < PORTS; s++) begin
        deep_loads[link] += deep_slices[s].link_count(link);
        deep_slices[s].link_bytes[link] = 0;
      end
      if (deep_loads[link] > LINK_MAX)
        deep_loads[link] = LINK_MAX;
      over[link] = deep_loads[link] > longint'(DEEP_OVER);
    end
    for (int s = 0; s < PORTS; s++) begin
      deep_slices[s].end_interval();
      deep_slices[s].set_over(over);
    end
  endfunction

  // one interval end at the next tick boundary, and the timer stopped before the tick after it
  task automatic end_one_interval(int link);
    int unsigned end_edge;
    end_edge = next_boundary();
    if (core_edge >= end_edge - TICK_CYCLES / 2)
      end_edge += TICK_CYCLES;
    wait_tick_middle(end_edge - TICK_CYCLES);
    deep_interval_end();
    write_okay(REG_CTRL, CTRL_TIMER_EN | CTRL_MOVE_EN);
    poll_load(link, 32'(deep_loads[link]), 2 * TICK_CYCLES);
    write_okay(REG_CTRL, CTRL_MOVE_EN);
    if (core_edge >= end_edge + TICK_CYCLES)
      fail($sformatf("the timer was stopped %0d cycles after the interval end", core_edge - end_edge));
  endtask

  // the moves that the drain of the model's shadow lists makes, written into the model's map
  function automatic void expect_drain(output int moves, output int aborts);
    longint projected [64];
    int head [PORTS];
    int pick;
    int target;
    longint sum;
    heavy_entry_t entry;
    projected = deep_loads;
    moves = 0;
    aborts = 0;
    for (int p = 0; p < PORTS; p++)
      head[p] = 0;
    forever begin
      pick = -1;
      for (int p = 0; p < PORTS; p++)
        if (head[p] < deep_slices[p].shadow_size() &&
            (pick < 0 || deep_slices[p].shadow_entry(head[p]).weight > deep_slices[pick].shadow_entry(head[pick]).weight))
          pick = p;
      if (pick < 0)
        break;
      entry = deep_slices[pick].shadow_entry(head[pick]);
      head[pick]++;
      if (projected[entry.member] <= longint'(DEEP_OVER))
        continue;
      target = -1;
      for (int link = 0; link < 64; link++)
        if (linkset_mask[entry.link_set][link] && link != entry.member && projected[link] < longint'(DEEP_UNDER) &&
            (target < 0 || projected[link] < projected[target]))
          target = link;
      if (target < 0)
        continue;
      if (model.read_map(entry.bin) != entry.member) begin
        aborts++;
        continue;
      end
      sum = 0;
      for (int p = 0; p < PORTS; p++)
        sum += deep_slices[p].shadow_weight(entry.bin);
      projected[entry.member] = projected[entry.member] > sum ? projected[entry.member] - sum : 0;
      projected[target] = projected[target] + sum > LINK_MAX ? LINK_MAX : projected[target] + sum;
      model.write_map(entry.bin, target);
      moves++;
    end
  endfunction

  // Every slice fills its heavy list with 76 bins of link 0, in random order and with a few bins hit twice.
  // A BIST run then zeroes the counts within the interval, so hits of the four heaviest entries of each list
  // sink them to its end past entry 70. All 432 entries drain, each to the link of lowest projected load of
  // links 2 to 5, and lookups of every bin in every slice must follow the moves of the model's lists.
  task automatic run_deep_match();
    logic [31:0] data;
    logic [31:0] entry;
    int order [DEEP_BINS];
    int swap;
    int index;
    int bin;
    int place;
    int crossed;
    int sinkers [DEEP_SINKERS];
    int entries;
    int moves;
    int aborts;
    int unsigned drain_start;

    mbist_en <= 1'b1;
    power_on();
    wait_ready();
    run_bist('0, 1'b0);
    mbist_en <= 1'b0;
    core_cycles(4);
    model.bist_overwrite();
    for (int s = 0; s < PORTS; s++)
      deep_slices[s] = new();

    // tables, every bin on link 0 after the march
    write_okay(REG_OVER, DEEP_OVER);
    write_okay(REG_UNDER, DEEP_UNDER);
    write_okay(REG_EWMA, 32'd0);
    write_okay(REG_GAP, 32'd0);
    write_okay(REG_TICK_DIV, 32'd0);
    write_okay(REG_INTERVAL, 32'd1);
    write_okay(REG_LINKSET + 16'(8 * DEEP_SET), 32'h3C);
    for (int s = 0; s < PORTS; s++) begin
      entry = make_group(deep_bin(s, 0), DEEP_BINS, DEEP_SET);
      write_okay(REG_GROUP + 16'(4 * (DEEP_GROUP + s)), entry);
      find_keys(DEEP_GROUP + s, entry);
    end
    entry = make_group(DEEP_BALLAST, 1, 0);
    write_okay(REG_GROUP + 16'(4 * (DEEP_GROUP + PORTS)), entry);
    find_keys(DEEP_GROUP + PORTS, entry);
    write_okay(REG_CTRL, CTRL_MOVE_EN);

    // link 0 over for the next interval
    send_counted(0, DEEP_GROUP + PORTS, DEEP_BALLAST, 16383);
    start_traffic(1'b0);
    wait_script_sent();
    wait_traffic_drained();
    end_one_interval(LINK_BULK);

    // fill
    for (int s = 0; s < PORTS; s++) begin
      for (int i = 0; i < DEEP_BINS; i++)
        order[i] = i;
      for (int i = DEEP_BINS - 1; i > 0; i--) begin
        index = random.below(i + 1);
        swap = order[i];
        order[i] = order[index];
        order[index] = swap;
      end
      for (int i = 0; i < DEEP_BINS; i++)
        send_counted(s, DEEP_GROUP + s, deep_bin(s, order[i]), 20 + random.below(2000));
      for (int i = 0; i < DEEP_REHITS; i++)
        send_counted(s, DEEP_GROUP + s, deep_bin(s, random.below(DEEP_BINS)), 20 + random.below(500));
    end
    start_traffic(1'b0);
    wait_script_sent();
    wait_traffic_drained();

    // counts fall to zero, flags and lists stay
    mbist_en <= 1'b1;
    core_cycles(4);
    run_bist('0, 1'b0);
    mbist_en <= 1'b0;
    core_cycles(4);
    model.bist_overwrite();
    for (int s = 0; s < PORTS; s++) begin
      deep_slices[s].bist_overwrite();
      write_okay(REG_GROUP + 16'(4 * (DEEP_GROUP + s)), make_group(deep_bin(s, 0), DEEP_BINS, DEEP_SET));
    end

    // the heaviest entries sink to the end
    for (int s = 0; s < PORTS; s++) begin
      if (deep_slices[s].live_size() != LIST_DEPTH)
        fail($sformatf("slice %0d: the model's list holds %0d entries, not a full list", s, deep_slices[s].live_size()));
      for (int k = 0; k < DEEP_SINKERS; k++)
        sinkers[k] = deep_slices[s].live_entry(k).bin;
      crossed = 0;
      for (int k = 0; k < DEEP_SINKERS; k++) begin
        place = deep_slices[s].live.find(sinkers[k]);
        send_counted(s, DEEP_GROUP + s, sinkers[k], DEEP_SINKERS - k);
        if (place < 70 && deep_slices[s].live.find(sinkers[k]) >= 70)
          crossed++;
      end
      if (crossed == 0)
        fail($sformatf("slice %0d: no hit moved an entry past entry 70 of the list", s));
    end
    start_traffic(1'b0);
    wait_script_sent();
    wait_traffic_drained();

    // copy to the shadow lists and drain
    end_one_interval(LINK_BULK);
    drain_start = core_edge;
    do begin
      core_cycles(200);
      read_okay(REG_STATUS, data);
    end while (data[3] && core_edge < drain_start + DEEP_DRAIN_LIMIT);
    if (data[3])
      fail("the drain of the lists never ended");
    note($sformatf("drain ended within %0d cycles of the load update", core_edge - drain_start));

    entries = 0;
    for (int s = 0; s < PORTS; s++)
      entries += deep_slices[s].shadow_size();
    expect_drain(moves, aborts);
    if (moves != entries)
      fail($sformatf("the model moves %0d of the %0d listed bins, the run needs all of them to move", moves, entries));
    read_okay(REG_MOVES, data);
    note($sformatf("MOVES %0d", data));
    if (data != 32'(moves))
      fail($sformatf("MOVES %0d, expected %0d", data, moves));
    read_expect(REG_ABORTS, 32'(aborts), 32'hFFFF_FFFF);
    read_expect(REG_LOAD + 16'(4 * LINK_BULK), 32'(deep_loads[LINK_BULK]), 32'hFFFF_FFFF);
    for (int link = 2; link < 6; link++)
      read_expect(REG_LOAD + 16'(4 * link), 32'h0, 32'hFFFF_FFFF);

    // every port looks up every bin
    for (int p = 0; p < PORTS; p++)
      for (int s = 0; s < PORTS; s++)
        for (int i = 0; i < DEEP_BINS; i++)
          send_bin(p, DEEP_GROUP + s, deep_bin(s, i), 1 + i % 7);
    start_traffic(1'b0);
    wait_script_sent();
    wait_traffic_drained();
    note($sformatf("%0d results checked", results_total));
  endtask

  // run selection
  string run_list [$];
  int unsigned run_start_edge = 0;

  function automatic void split_run_list(string list);
    int start;
    run_list.delete();
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        run_list.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // bench state and seed at the start of every run
  task automatic start_run(string name, int seed);
    run_name = name;
    run_start_edge = core_edge;
    mbist_en <= 1'b0;
    other_slave_waits = 1'b0;
    window_open = 1'b0;
    exact_members = 1'b1;
    min_idle_cycles = 0;
    member_switches = 0;
    moved_results = 0;
    moved_bin.delete();
    moved_member.delete();
    results_total = 0;
    dropped_total = 0;
    sent_total = 0;
    max_latency = 0;
    count_from_edge = 0;
    count_to_edge = 0;
    pool_group.delete();
    pool_key.delete();
    model = new();
    for (int b = 0; b < 2048; b++) begin
      bin_last_member[b] = -1;
      bin_last_edge[b] = 0;
    end
    for (int s = 0; s < 8; s++)
      linkset_mask[s] = '0;
    for (int link = 0; link < 64; link++)
      link_bytes[link] = 0;
    random = new(32'h2545F491 ^ (32'(seed) * 32'h9E3779B9));
    for (int p = 0; p < PORTS; p++) begin
      traffic_on[p] = 1'b0;
      random_traffic[p] = 1'b0;
      for (int k = 0; k < STREAMS; k++) begin
        stream_group[p][k] = -1;
        stream_period[p][k] = 1;
        stream_phase[p][k] = 0;
        stream_length[p][k] = 1;
      end
      idle_slot[p] = (3 * p + 1) % 8;
      next_handle[p] = random.next();
      window_results[p] = 0;
      window_new_seen[p] = 1'b0;
      pending_head[p] = 0;
      pending_count[p] = 0;
      script_head[p] = 0;
      script_count[p] = 0;
    end
  endtask

  // +test= takes one run or a comma-separated list, run in order from a power-on reset each
  initial begin
    string tests;
    int seed;
    if (!crc32_self_test())
      fail("the reference CRC-32 misses the vectors of the interface specification");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", tests))
      tests = "workload";
    split_run_list(tests);
    foreach (run_list[i]) begin
      start_run(run_list[i], seed);
      case (run_list[i])
        "workload": run_workload();
        "mbist": run_mbist_fault();
        "regs": run_regs();
        "reset_core": run_reset_core();
        "reset_fabric": run_reset_fabric();
        "reset_traffic": run_reset_traffic();
        "move": run_move();
        "move_flow": run_move_flow();
        "interval": run_interval();
        "lists": run_lists();
        "stamp_age": run_stamp_age();
        "deep_match": run_deep_match();
        default: fail($sformatf("unknown run %s", run_list[i]));
      endcase
      if (error_count > 0)
        break;
    end
    finish_run();
  end

  // watchdog, counted from the start of each run
  initial begin
    int limit;
    limit = 120000;
    void'($value$plusargs("watchdog=%d", limit));
    do
      @(core_tick);
    while (core_edge - run_start_edge < limit);
    fail($sformatf("watchdog: run still going after %0d core cycles", limit));
    finish_run();
  end
endmodule
