package ecmp_model_pkg;

  localparam int BIN_COUNT = 2048;
  localparam int LINK_COUNT = 64;
  localparam int LIST_DEPTH = 72;
  localparam int GROUP_COUNT = 256;
  localparam int COUNT_MAX = 24'hFFFFFF;
  localparam longint LINK_MAX = 64'hFFFF_FFFF;
  localparam int SLICE_LATENCY = 9;
  localparam int FIRST_ACCEPTED_EDGE = 258;
  localparam int REPORT_DELAY = 16;
  localparam int DECISION_DELAY = 3;
  localparam int ARM_SPACING = 32;
  localparam int TICK_MODULO = 255;
  localparam int STAMP_LONG_IDLE = 255;
  localparam longint NEVER_HIT = -64'sd1000000000;
  localparam int MAP_UNKNOWN = -1;

  // field helpers

  function automatic logic [159:0] make_descriptor(logic [103:0] key, logic [7:0] group,
                                                   logic [13:0] length, logic [31:0] handle);
    return {2'b00, handle, length, group, key};
  endfunction

  function automatic logic [103:0] desc_key(logic [159:0] desc);
    return desc[103:0];
  endfunction

  function automatic logic [7:0] desc_group(logic [159:0] desc);
    return desc[111:104];
  endfunction

  function automatic logic [13:0] desc_length(logic [159:0] desc);
    return desc[125:112];
  endfunction

  function automatic logic [31:0] desc_handle(logic [159:0] desc);
    return desc[157:126];
  endfunction

  function automatic logic [55:0] make_result(logic [31:0] handle, logic [5:0] member,
                                              logic [13:0] length, bit invalid, bit moved);
    return {2'b00, moved, invalid, length, member, handle};
  endfunction

  function automatic logic [31:0] result_handle(logic [55:0] result);
    return result[31:0];
  endfunction

  function automatic logic [5:0] result_member(logic [55:0] result);
    return result[37:32];
  endfunction

  function automatic logic [13:0] result_length(logic [55:0] result);
    return result[51:38];
  endfunction

  function automatic logic result_invalid(logic [55:0] result);
    return result[52];
  endfunction

  function automatic logic result_moved(logic [55:0] result);
    return result[53];
  endfunction

  function automatic logic [31:0] make_group(int base, int count, int link_set, int reserved = 0);
    logic [31:0] entry;
    entry[10:0] = base[10:0];
    entry[22:11] = count[11:0];
    entry[25:23] = link_set[2:0];
    entry[31:26] = reserved[5:0];
    return entry;
  endfunction

  function automatic int group_base(logic [31:0] entry);
    return int'(entry[10:0]);
  endfunction

  function automatic int group_count(logic [31:0] entry);
    return int'(entry[22:11]);
  endfunction

  function automatic int group_link_set(logic [31:0] entry);
    return int'(entry[25:23]);
  endfunction

  function automatic bit group_valid(logic [31:0] entry);
    return group_count(entry) != 0 && group_base(entry) + group_count(entry) <= BIN_COUNT;
  endfunction

  // lookup arithmetic

  function automatic logic [31:0] crc32_hash(logic [103:0] key, logic [7:0] group);
    logic [31:0] crc;
    logic [7:0] data;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < 14; index++) begin
      data = (index < 13) ? key[index*8 +: 8] : group;
      crc = crc ^ {24'h0, data};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic bit crc32_self_test();
    logic [103:0] key;
    for (int index = 0; index < 13; index++)
      key[index*8 +: 8] = 8'(index + 1);
    return crc32_hash(104'h0, 8'd0) == 32'hD1BB_79C7 && crc32_hash(key, 8'd7) == 32'hDFD8_A5DA;
  endfunction

  function automatic int bin_of(logic [31:0] hash, logic [31:0] entry);
    longint product;
    product = longint'(hash[15:0]) * longint'(group_count(entry));
    return group_base(entry) + int'(product >> 16);
  endfunction

  function automatic bit stamp_idle(int tick, int stamp, int gap);
    if (stamp == STAMP_LONG_IDLE)
      return 1;
    return ((tick - stamp + TICK_MODULO) % TICK_MODULO) > gap;
  endfunction

  function automatic longint ewma_update(longint load, longint sum, int shift);
    longint delta;
    longint next;
    delta = sum - load;
    next = load + (delta >>> shift);
    if (next < 0)
      next = 0;
    if (next > LINK_MAX)
      next = LINK_MAX;
    return next;
  endfunction

  // heavy list

  typedef struct {
    int bin;
    int weight;
    int member;
    int link_set;
  } heavy_entry_t;

  class ecmp_heavy_list;
    int depth;
    heavy_entry_t entries[$];

    function new(int depth = LIST_DEPTH);
      this.depth = depth;
    endfunction

    function void clear();
      entries.delete();
    endfunction

    function int size();
      return entries.size();
    endfunction

    function heavy_entry_t entry(int index);
      return entries[index];
    endfunction

    function int find(int bin);
      for (int index = 0; index < entries.size(); index++)
        if (entries[index].bin == bin)
          return index;
      return -1;
    endfunction

    function void insert(int bin, int weight, int member, int link_set);
      heavy_entry_t candidate;
      int old_place;
      int place;
      candidate.bin = bin;
      candidate.weight = weight;
      candidate.member = member;
      candidate.link_set = link_set;
      old_place = find(bin);
      if (old_place >= 0)
        entries.delete(old_place);
      place = entries.size();
      for (int index = 0; index < entries.size(); index++)
        if (entries[index].weight <= weight) begin
          place = index;
          break;
        end
      entries.insert(place, candidate);
      if (entries.size() > depth)
        void'(entries.pop_back());
    endfunction

    function void copy_from(ecmp_heavy_list other);
      entries = other.entries;
    endfunction
  endclass

  // untimed slice state

  typedef struct {
    bit valid;
    int group;
    int bin;
    int member;
    int link_set;
    int length;
    logic [31:0] handle;
  } lookup_t;

  class ecmp_slice_state;
    int depth;
    logic [31:0] groups[GROUP_COUNT];
    int map_member[BIN_COUNT];
    int bin_bytes[BIN_COUNT];
    int bin_interval[BIN_COUNT];
    longint stamp_early[BIN_COUNT];
    longint stamp_late[BIN_COUNT];
    bit stamp_unknown[BIN_COUNT];
    longint link_bytes[LINK_COUNT];
    int interval;
    logic [63:0] over;
    int gap;
    ecmp_heavy_list live;
    ecmp_heavy_list shadow;

    function new(int depth = LIST_DEPTH);
      this.depth = depth;
      live = new(depth);
      shadow = new(depth);
      foreach (map_member[bin])
        map_member[bin] = MAP_UNKNOWN;
      over = '0;
      gap = 0;
      core_reset();
    endfunction

    function void core_reset();
      foreach (groups[g])
        groups[g] = '0;
      foreach (bin_bytes[bin]) begin
        bin_bytes[bin] = 0;
        bin_interval[bin] = -1;
        stamp_early[bin] = NEVER_HIT;
        stamp_late[bin] = NEVER_HIT;
        stamp_unknown[bin] = 0;
      end
      foreach (link_bytes[link])
        link_bytes[link] = 0;
      interval = 0;
      live.clear();
      shadow.clear();
    endfunction

    // March C- ends on a read of zeros, so every macro holds zeros afterwards
    function void bist_overwrite();
      foreach (groups[g])
        groups[g] = '0;
      foreach (map_member[bin]) begin
        map_member[bin] = 0;
        bin_bytes[bin] = 0;
        stamp_unknown[bin] = 1;
      end
    endfunction

    function void write_group(int group, logic [31:0] entry);
      groups[group] = entry;
    endfunction

    function logic [31:0] read_group(int group);
      return groups[group];
    endfunction

    function void write_map(int bin, int member);
      map_member[bin] = member;
    endfunction

    function int read_map(int bin);
      return map_member[bin];
    endfunction

    function bit map_known(int bin);
      return map_member[bin] != MAP_UNKNOWN;
    endfunction

    function void set_over(logic [63:0] mask);
      over = mask;
    endfunction

    function void set_gap(int gap);
      this.gap = gap;
    endfunction

    function void lookup(logic [159:0] desc, output lookup_t result);
      logic [31:0] entry;
      result.group = int'(desc_group(desc));
      result.length = int'(desc_length(desc));
      result.handle = desc_handle(desc);
      entry = groups[result.group];
      result.valid = group_valid(entry);
      result.bin = 0;
      result.member = 0;
      result.link_set = group_link_set(entry);
      if (result.valid) begin
        result.bin = bin_of(crc32_hash(desc_key(desc), desc_group(desc)), entry);
        result.member = map_member[result.bin];
      end
    endfunction

    function int account(lookup_t look, int member, longint tick_early, longint tick_late);
      int bin;
      longint sum;
      bin = look.bin;
      if (bin_interval[bin] != interval) begin
        bin_bytes[bin] = 0;
        bin_interval[bin] = interval;
      end
      sum = longint'(bin_bytes[bin]) + look.length;
      bin_bytes[bin] = (sum > COUNT_MAX) ? COUNT_MAX : int'(sum);
      stamp_early[bin] = tick_early;
      stamp_late[bin] = tick_late;
      stamp_unknown[bin] = 0;
      link_bytes[member] = link_bytes[member] + look.length;
      if (link_bytes[member] > LINK_MAX)
        link_bytes[member] = LINK_MAX;
      if (over[member])
        live.insert(bin, bin_bytes[bin], member, look.link_set);
      return bin_bytes[bin];
    endfunction

    function void end_interval();
      interval++;
      shadow.copy_from(live);
      live.clear();
    endfunction

    function int shadow_size();
      return shadow.size();
    endfunction

    function heavy_entry_t shadow_entry(int index);
      return shadow.entry(index);
    endfunction

    function int shadow_weight(int bin);
      int place;
      place = shadow.find(bin);
      return (place < 0) ? 0 : shadow.entries[place].weight;
    endfunction

    function int live_size();
      return live.size();
    endfunction

    function heavy_entry_t live_entry(int index);
      return live.entry(index);
    endfunction

    function int bin_count(int bin);
      return (bin_interval[bin] == interval) ? bin_bytes[bin] : 0;
    endfunction

    function longint link_count(int link);
      return link_bytes[link];
    endfunction

    // 0 busy, 1 idle, 2 either
    function int bin_idle(int bin, longint tick_first, longint tick_last);
      bit idle_low;
      bit idle_high;
      if (stamp_unknown[bin])
        return 2;
      if (stamp_late[bin] == NEVER_HIT)
        return 1;
      idle_low = (tick_first - stamp_late[bin]) > gap;
      idle_high = (tick_last - stamp_early[bin]) > gap;
      if (idle_low == idle_high)
        return idle_low;
      return 2;
    endfunction
  endclass

  // timed model

  typedef enum int {
    EV_RESET,
    EV_REPORT,
    EV_CONFIG,
    EV_MARKER,
    EV_DESCRIPTOR,
    EV_ARM,
    EV_OBSERVE,
    EV_DEADLINE
  } event_kind_t;

  typedef enum int {
    CFG_GAP,
    CFG_OVER,
    CFG_GROUP,
    CFG_MAP,
    CFG_DECIDE,
    CFG_BIST,
    OBS_LINK,
    OBS_TABLE,
    OBS_LIST,
    NO_DETAIL
  } event_detail_t;

  typedef struct {
    int at;
    event_kind_t kind;
    event_detail_t detail;
    int order;
    int cycle;
    logic [159:0] desc;
    logic [63:0] mask;
    int value[7];
  } model_event_t;

  typedef struct {
    int cycle;
    logic [55:0] result;
  } east_seen_t;

  typedef struct {
    int cycle;
    bit idle;
    int weight;
  } report_seen_t;

  typedef struct {
    int at;
    int length;
  } link_share_t;

  typedef struct {
    int a;
    int bin;
    int old_member;
    int new_member;
    int tag;
    bit decided;
    bit commit;
    bit busy;
    int weight;
    int free_slot;
  } move_t;

  class ecmp_slice_model;
    ecmp_slice_state state;
    int marker_delay;
    string name;

    model_event_t events[$];
    int order;
    int processed_to;

    east_seen_t east_seen[$];
    report_seen_t report_seen[$];
    int accept_from;
    bit in_reset;
    int reset_cycle;

    int tick_cycle[$];
    longint tick_absolute[$];
    int last_tick;

    bit occupied[int];
    int last_pushed;
    move_t moves[$];
    bit watch_active;
    move_t watch;

    longint dump_base[LINK_COUNT];
    link_share_t shares[LINK_COUNT][$];
    bit dump_open;
    int dump_next;
    int dump_last_cycle;
    int marker_time;
    int max_split_lag;

    int mismatches;
    string messages[$];
    int results_checked;
    int reports_checked;
    int reports_either;
    int links_checked;
    int list_checked;
    int table_checked;
    int held_commits;

    function new(int depth = LIST_DEPTH, int marker_delay = 0);
      state = new(depth);
      this.marker_delay = marker_delay;
      name = $sformatf("marker delay %0d", marker_delay);
      order = 0;
      processed_to = -1000000;
      accept_from = 1 << 30;
      in_reset = 1;
      reset_cycle = -1000000;
      last_tick = -1;
      last_pushed = -1000000;
      watch_active = 0;
      dump_open = 0;
      dump_next = 64;
      max_split_lag = 0;
      mismatches = 0;
    endfunction

    function void mismatch(int cycle, string text);
      string line;
      line = $sformatf("MISMATCH c=%0d %s", cycle, text);
      mismatches++;
      if (messages.size() < 40)
        messages.push_back(line);
    endfunction

    function void schedule(model_event_t item);
      int place;
      item.order = order++;
      if (item.at <= processed_to)
        mismatch(item.cycle, $sformatf("event %s at %0d pushed after processing reached %0d",
                                       item.kind.name(), item.at, processed_to));
      place = events.size();
      while (place > 0 && (events[place-1].at > item.at ||
             (events[place-1].at == item.at && events[place-1].kind > item.kind)))
        place--;
      events.insert(place, item);
    endfunction

    function model_event_t blank(int at, event_kind_t kind, int cycle);
      model_event_t item;
      item.at = at;
      item.kind = kind;
      item.detail = NO_DETAIL;
      item.cycle = cycle;
      item.desc = '0;
      item.mask = '0;
      foreach (item.value[index])
        item.value[index] = 0;
      return item;
    endfunction

    // inputs

    function void reset_asserted(int r);
      model_event_t item;
      model_event_t kept[$];
      // the slice may register its reset once more, so results due at r and r+1 are optional
      foreach (events[index]) begin
        if (events[index].kind == EV_DESCRIPTOR && events[index].at >= r - 5 &&
            events[index].at < r - 3)
          events[index].value[0] = 1;
        // the bin map and the top's own settings survive a core reset
        if (events[index].at < r - 3 || events[index].kind == EV_OBSERVE ||
            events[index].detail inside {CFG_MAP, CFG_GAP, CFG_OVER})
          kept.push_back(events[index]);
      end
      events = kept;
      accept_from = 1 << 30;
      in_reset = 1;
      reset_cycle = r;
      item = blank(r - 3, EV_RESET, r);
      schedule(item);
    endfunction

    function void reset_released(int e0);
      accept_from = e0 + FIRST_ACCEPTED_EDGE;
      in_reset = 0;
    endfunction

    function bit push_descriptor(int n, logic [159:0] desc);
      model_event_t item;
      if (n < accept_from)
        return 0;
      occupied[n] = 1;
      if (n > last_pushed)
        last_pushed = n;
      item = blank(n + 4, EV_DESCRIPTOR, n);
      item.desc = desc;
      schedule(item);
      return 1;
    endfunction

    function void push_tick(int c, int tick);
      longint absolute;
      if (last_tick < 0)
        absolute = tick;
      else
        absolute = tick_absolute[$] + ((tick - last_tick + TICK_MODULO) % TICK_MODULO);
      last_tick = tick;
      tick_cycle.push_back(c);
      tick_absolute.push_back(absolute);
    endfunction

    function longint tick_at(int c);
      for (int index = tick_cycle.size() - 1; index >= 0; index--)
        if (tick_cycle[index] <= c)
          return tick_absolute[index];
      return tick_absolute.size() > 0 ? tick_absolute[0] : 0;
    endfunction

    function void push_gap(int c, int gap);
      model_event_t item;
      item = blank(c, EV_CONFIG, c);
      item.detail = CFG_GAP;
      item.value[0] = gap;
      schedule(item);
    endfunction

    function void push_over(int c, logic [63:0] mask);
      model_event_t item;
      item = blank(c, EV_CONFIG, c);
      item.detail = CFG_OVER;
      item.mask = mask;
      schedule(item);
    endfunction

    function void push_interval_end(int p);
      model_event_t item;
      item = blank(p + marker_delay, EV_MARKER, p);
      schedule(item);
    endfunction

    function void table_done(int c, int op, int addr, logic [31:0] wdata, logic [31:0] rdata);
      model_event_t item;
      item = blank(c, (op == 1 || op == 3) ? EV_CONFIG : EV_OBSERVE, c);
      item.detail = (op == 1) ? CFG_GROUP : (op == 3) ? CFG_MAP : OBS_TABLE;
      item.value[0] = op;
      item.value[1] = addr;
      item.mask = {rdata, wdata};
      schedule(item);
    endfunction

    function void bist_done(int c);
      model_event_t item;
      item = blank(c, EV_CONFIG, c);
      item.detail = CFG_BIST;
      schedule(item);
    endfunction

    function void push_arm(int a, int bin, int old_member, int new_member, int tag);
      model_event_t item;
      move_t move;
      if (moves.size() > 0 && a - moves[$].a < ARM_SPACING)
        mismatch(a, $sformatf("bench armed %0d cycles after the previous ARM", a - moves[$].a));
      move.a = a;
      move.bin = bin;
      move.old_member = old_member;
      move.new_member = new_member;
      move.tag = tag;
      move.decided = 0;
      move.commit = 0;
      move.busy = 0;
      move.weight = 0;
      move.free_slot = -1;
      moves.push_back(move);
      item = blank(a, EV_ARM, a);
      item.value[0] = moves.size() - 1;
      schedule(item);
      item = blank(a + REPORT_DELAY, EV_REPORT, a + REPORT_DELAY);
      item.value[0] = moves.size() - 1;
      schedule(item);
    endfunction

    function void push_decision(int f, bit commit);
      model_event_t item;
      int found;
      found = -1;
      foreach (moves[index])
        if (moves[index].a + REPORT_DELAY + DECISION_DELAY == f)
          found = index;
      if (found < 0) begin
        mismatch(f, "bench decision without an ARM 19 cycles before");
        return;
      end
      moves[found].decided = 1;
      moves[found].commit = commit;
      item = blank(moves[found].a + REPORT_DELAY, EV_CONFIG, f);
      item.detail = CFG_DECIDE;
      item.value[0] = found;
      schedule(item);
    endfunction

    function void push_list(int c, int pops, bit valid, int bin, int weight, int member, int link_set);
      model_event_t item;
      item = blank(c, EV_OBSERVE, c);
      item.detail = OBS_LIST;
      item.value[0] = pops;
      item.value[1] = valid;
      item.value[2] = bin;
      item.value[3] = weight;
      item.value[4] = member;
      item.value[5] = link_set;
      schedule(item);
    endfunction

    function void observe_east(int c, bit valid, logic [55:0] result);
      east_seen_t seen;
      if (valid !== 1'b0) begin
        seen.cycle = c;
        seen.result = result;
        east_seen.push_back(seen);
      end
    endfunction

    function void observe_report(int c, bit report, bit idle, int weight);
      report_seen_t seen;
      if (report !== 1'b0) begin
        seen.cycle = c;
        seen.idle = idle;
        seen.weight = weight;
        report_seen.push_back(seen);
      end
    endfunction

    function void observe_link(int c, bit valid, int index, longint bytes);
      model_event_t item;
      if (valid !== 1'b0) begin
        item = blank(c, EV_OBSERVE, c);
        item.detail = OBS_LINK;
        item.value[0] = index;
        item.mask = bytes;
        schedule(item);
      end
    endfunction

    // processing

    function void process_until(int t);
      model_event_t item;
      int oldest;
      while (events.size() > 0 && events[0].at <= t) begin
        item = events.pop_front();
        case (item.kind)
          EV_RESET: apply_reset(item);
          EV_REPORT: apply_report(item);
          EV_CONFIG: apply_config(item);
          EV_MARKER: apply_marker(item);
          EV_DESCRIPTOR: apply_descriptor(item);
          EV_ARM: apply_arm(item);
          EV_OBSERVE: apply_observe(item);
          EV_DEADLINE: apply_deadline(item);
          default: ;
        endcase
      end
      processed_to = t;
      while (occupied.size() > 0 && occupied.first(oldest) && oldest < t - 256)
        occupied.delete(oldest);
      while (east_seen.size() > 0 && east_seen[0].cycle <= t + 5) begin
        mismatch(east_seen[0].cycle, $sformatf("result %h with no descriptor 9 cycles before",
                                               east_seen[0].result));
        void'(east_seen.pop_front());
      end
      while (report_seen.size() > 0 && report_seen[0].cycle <= t) begin
        mismatch(report_seen[0].cycle, "move report with no ARM 16 cycles before");
        void'(report_seen.pop_front());
      end
    endfunction

    function void apply_reset(model_event_t item);
      state.core_reset();
      watch_active = 0;
      dump_open = 0;
      dump_next = 64;
      foreach (shares[link])
        shares[link].delete();
    endfunction

    function void apply_config(model_event_t item);
      case (item.detail)
        CFG_GAP: state.set_gap(item.value[0]);
        CFG_OVER: state.set_over(item.mask);
        CFG_GROUP: state.write_group(item.value[1] & 255, item.mask[31:0]);
        CFG_MAP: state.write_map(item.value[1] & 2047, int'(item.mask[5:0]));
        CFG_BIST: state.bist_overwrite();
        CFG_DECIDE: begin
          if (moves[item.value[0]].commit) begin
            state.write_map(moves[item.value[0]].bin, moves[item.value[0]].new_member);
            if (watch_active && watch.a == moves[item.value[0]].a) begin
              watch.decided = 1;
              watch.commit = 1;
            end
          end else if (watch_active && watch.a == moves[item.value[0]].a) begin
            watch.decided = 1;
            watch.commit = 0;
          end
        end
        default: ;
      endcase
    endfunction

    function void apply_marker(model_event_t item);
      if (dump_open && dump_next < 64)
        mismatch(item.cycle, $sformatf("interval end while the previous link dump stands at link %0d",
                                       dump_next));
      state.end_interval();
      foreach (dump_base[link]) begin
        dump_base[link] = state.link_bytes[link];
        state.link_bytes[link] = 0;
        shares[link].delete();
      end
      dump_open = 1;
      dump_next = 0;
      marker_time = item.at;
      item.kind = EV_DEADLINE;
      item.at = item.at + 4 + 80;
      schedule(item);
    endfunction

    function void apply_deadline(model_event_t item);
      if (dump_open && dump_next < 64) begin
        mismatch(item.at, $sformatf("link dump of the interval ended at %0d stopped after %0d of 64 links",
                                      item.cycle, dump_next));
        dump_open = 0;
      end
    endfunction

    function void apply_arm(model_event_t item);
      watch = moves[item.value[0]];
      watch_active = 1;
      moves[item.value[0]].weight = state.shadow_weight(watch.bin);
    endfunction

    function int first_free_slot(int from);
      int slot;
      slot = from;
      while (occupied.exists(slot))
        slot++;
      return (slot > last_pushed) ? -1 : slot;
    endfunction

    function void apply_report(model_event_t item);
      move_t move;
      report_seen_t seen;
      int stamp_state;
      int expected_idle;
      move = moves[item.value[0]];
      if (watch_active && watch.a == move.a)
        move.busy = watch.busy;
      stamp_state = state.bin_idle(move.bin, tick_at(move.a + 1), tick_at(move.a + REPORT_DELAY - 1));
      if (move.busy || !state.map_known(move.bin) || state.read_map(move.bin) != move.old_member)
        expected_idle = 0;
      else
        expected_idle = stamp_state;
      reports_checked++;
      if (report_seen.size() == 0 || report_seen[0].cycle != item.at) begin
        mismatch(item.at, $sformatf("no move report for the ARM of bin %0d at %0d", move.bin, move.a));
        return;
      end
      seen = report_seen.pop_front();
      if (expected_idle == 2)
        reports_either++;
      if (expected_idle != 2 && seen.idle != expected_idle)
        mismatch(item.at, $sformatf("move report of bin %0d idle expected %0d got %0d (busy %0d, stamp %0d, lane %0d, old %0d)",
                                      move.bin, expected_idle, seen.idle, move.busy, stamp_state,
                                      state.read_map(move.bin), move.old_member));
      if (seen.weight != moves[item.value[0]].weight)
        mismatch(item.at, $sformatf("move report of bin %0d weight expected %0d got %0d",
                                      move.bin, moves[item.value[0]].weight, seen.weight));
    endfunction

    function void apply_descriptor(model_event_t item);
      lookup_t look;
      east_seen_t seen;
      logic [55:0] expected;
      logic [55:0] mask;
      int at;
      int member;
      bit moved;
      bit moved_either;
      int weight;
      at = item.at;
      moved = 0;
      moved_either = 0;
      state.lookup(item.desc, look);
      member = look.member;
      if (look.valid && watch_active && look.bin == watch.bin) begin
        if (at >= watch.a + 1 && at <= watch.a + REPORT_DELAY - 1)
          watch.busy = 1;
        else if (at >= watch.a + REPORT_DELAY) begin
          if (!watch.decided)
            mismatch(item.cycle, "bench gave no decision for a held descriptor");
          else if (watch.commit) begin
            member = watch.new_member;
            if (at <= watch.a + REPORT_DELAY + DECISION_DELAY) begin
              moved = 1;
              held_commits++;
            end else begin
              if (watch.free_slot < 0)
                watch.free_slot = first_free_slot(watch.a + REPORT_DELAY + DECISION_DELAY + 1);
              // the map write takes the first empty slot after F, and the override may last three cycles more
              if (watch.free_slot < 0 || at <= watch.free_slot + 4 + 3)
                moved_either = 1;
            end
          end
        end
      end
      if (look.valid && member == MAP_UNKNOWN)
        mismatch(item.cycle, $sformatf("bench used bin %0d before writing its map lane", look.bin));
      expected = make_result(look.handle, look.valid ? member[5:0] : 6'd0, look.length[13:0],
                             !look.valid, moved);
      mask = {56{1'b1}};
      if (moved_either)
        mask[53] = 1'b0;

      if (item.value[0] == 1) begin
        if (east_seen.size() > 0 && east_seen[0].cycle == item.cycle + SLICE_LATENCY) begin
          seen = east_seen.pop_front();
          if (((seen.result ^ expected) & mask) !== 56'h0)
            mismatch(seen.cycle, $sformatf("result of n=%0d at reset expected %h got %h",
                                           item.cycle, expected, seen.result));
        end
        return;
      end

      results_checked++;
      while (east_seen.size() > 0 && east_seen[0].cycle < item.cycle + SLICE_LATENCY) begin
        mismatch(east_seen[0].cycle, $sformatf("result %h with no descriptor 9 cycles before",
                                               east_seen[0].result));
        void'(east_seen.pop_front());
      end
      if (east_seen.size() == 0 || east_seen[0].cycle != item.cycle + SLICE_LATENCY)
        mismatch(item.cycle + SLICE_LATENCY, $sformatf("no result for the descriptor of n=%0d (expected %h)",
                                                        item.cycle, expected));
      else begin
        seen = east_seen.pop_front();
        if (((seen.result ^ expected) & mask) !== 56'h0)
          mismatch(seen.cycle, $sformatf("result of n=%0d group %0d bin %0d expected %h got %h",
                                         item.cycle, look.group, look.bin, expected, seen.result));
      end

      if (look.valid && member != MAP_UNKNOWN) begin
        weight = state.account(look, member, tick_at(item.cycle + 5), tick_at(item.cycle + 7));
        if (dump_open)
          shares[member].push_back('{at + 4, look.length});
      end
    endfunction

    function void apply_observe(model_event_t item);
      case (item.detail)
        OBS_LINK: check_link(item);
        OBS_TABLE: check_table(item);
        OBS_LIST: check_list(item);
        default: ;
      endcase
    endfunction

    function void check_link(model_event_t item);
      int link;
      longint bytes;
      longint sum;
      int found;
      int lag;
      link = item.value[0];
      bytes = item.mask[31:0];
      links_checked++;
      if (!dump_open && item.cycle <= reset_cycle + 1)
        return;
      if (!dump_open) begin
        mismatch(item.cycle, $sformatf("link dump of link %0d outside a dump", link));
        return;
      end
      if (link != dump_next) begin
        mismatch(item.cycle, $sformatf("link dump sent link %0d where link %0d was due", link, dump_next));
        dump_next = link;
      end
      if (dump_next == 0) begin
        if (item.cycle < marker_time + 4 || item.cycle > marker_time + 4 + 4)
          mismatch(item.cycle, $sformatf("link dump started %0d cycles after the marker reached n+8",
                                         item.cycle - marker_time - 4));
      end else if (item.cycle != dump_last_cycle + 1)
        mismatch(item.cycle, $sformatf("link dump gap before link %0d", link));
      dump_last_cycle = item.cycle;
      dump_next = link + 1;
      if (dump_next == 64)
        dump_open = 0;

      sum = dump_base[link];
      found = -1;
      for (int index = 0; index <= shares[link].size(); index++) begin
        if (sum == bytes) begin
          found = index;
          break;
        end
        if (index == shares[link].size() || shares[link][index].at > item.cycle - 1)
          break;
        sum += shares[link][index].length;
      end
      if (found < 0 || (link == 0 && found != 0)) begin
        mismatch(item.cycle, $sformatf("link %0d dumped %0d bytes, expected %0d plus updates after the marker (%0d of them)",
                                       link, bytes, dump_base[link], shares[link].size()));
        return;
      end
      for (int index = 0; index < found; index++) begin
        state.link_bytes[link] -= shares[link][index].length;
        lag = shares[link][index].at - (marker_time + 4);
        if (lag > max_split_lag)
          max_split_lag = lag;
      end
      shares[link].delete();
    endfunction

    function void check_table(model_event_t item);
      int op;
      int addr;
      logic [31:0] rdata;
      op = item.value[0];
      addr = item.value[1];
      rdata = item.mask[63:32];
      table_checked++;
      if (op == 0 && rdata !== state.read_group(addr & 255))
        mismatch(item.cycle, $sformatf("group %0d read %h expected %h", addr & 255, rdata,
                                       state.read_group(addr & 255)));
      if (op == 2) begin
        if (!state.map_known(addr & 2047))
          state.write_map(addr & 2047, int'(rdata[5:0]));
        else if (rdata[5:0] !== state.read_map(addr & 2047))
          mismatch(item.cycle, $sformatf("map %0d read %0d expected %0d", addr & 2047, rdata[5:0],
                                         state.read_map(addr & 2047)));
      end
    endfunction

    function void check_list(model_event_t item);
      int pops;
      heavy_entry_t entry;
      pops = item.value[0];
      list_checked++;
      if (pops >= state.shadow_size()) begin
        if (item.value[1] != 0)
          mismatch(item.cycle, $sformatf("shadow list valid after %0d pops of %0d entries", pops,
                                         state.shadow_size()));
        return;
      end
      entry = state.shadow_entry(pops);
      if (item.value[1] != 1 || item.value[2] != entry.bin || item.value[3] != entry.weight ||
          item.value[4] != entry.member || item.value[5] != entry.link_set)
        mismatch(item.cycle, $sformatf("shadow entry %0d expected bin %0d weight %0d member %0d set %0d, got valid %0d bin %0d weight %0d member %0d set %0d",
                                       pops, entry.bin, entry.weight, entry.member, entry.link_set,
                                       item.value[1], item.value[2], item.value[3], item.value[4],
                                       item.value[5]));
    endfunction

    function void finish(int c);
      process_until(c - 5);
    endfunction
  endclass

  // scoreboard over the marker hypotheses

  class ecmp_slice_checker;
    ecmp_slice_model models[2];
    bit announced[2];
    int depth;

    function new(int depth = LIST_DEPTH);
      this.depth = depth;
      foreach (models[index]) begin
        models[index] = new(depth, index);
        announced[index] = 0;
      end
    endfunction

    function ecmp_slice_model best();
      ecmp_slice_model chosen;
      chosen = models[0];
      foreach (models[index])
        if (models[index].mismatches < chosen.mismatches)
          chosen = models[index];
      return chosen;
    endfunction

    function ecmp_slice_state state();
      return best().state;
    endfunction

    function void reset_asserted(int r);
      foreach (models[index])
        models[index].reset_asserted(r);
    endfunction

    function void reset_released(int e0);
      foreach (models[index])
        models[index].reset_released(e0);
    endfunction

    function bit push_descriptor(int n, logic [159:0] desc);
      bit expected;
      foreach (models[index])
        expected = models[index].push_descriptor(n, desc);
      return expected;
    endfunction

    function void push_tick(int c, int tick);
      foreach (models[index])
        models[index].push_tick(c, tick);
    endfunction

    function void push_gap(int c, int gap);
      foreach (models[index])
        models[index].push_gap(c, gap);
    endfunction

    function void push_over(int c, logic [63:0] mask);
      foreach (models[index])
        models[index].push_over(c, mask);
    endfunction

    function void push_interval_end(int p);
      foreach (models[index])
        models[index].push_interval_end(p);
    endfunction

    function void push_arm(int a, int bin, int old_member, int new_member, int tag);
      foreach (models[index])
        models[index].push_arm(a, bin, old_member, new_member, tag);
    endfunction

    function void push_decision(int f, bit commit);
      foreach (models[index])
        models[index].push_decision(f, commit);
    endfunction

    function void table_done(int c, int op, int addr, logic [31:0] wdata, logic [31:0] rdata);
      foreach (models[index])
        models[index].table_done(c, op, addr, wdata, rdata);
    endfunction

    function void bist_done(int c);
      foreach (models[index])
        models[index].bist_done(c);
    endfunction

    function void observe_list(int c, int pops, bit valid, int bin, int weight, int member, int link_set);
      foreach (models[index])
        models[index].push_list(c, pops, valid, bin, weight, member, link_set);
    endfunction

    function void observe_east(int c, bit valid, logic [55:0] result);
      foreach (models[index])
        models[index].observe_east(c, valid, result);
    endfunction

    function void observe_report(int c, bit report, bit idle, int weight);
      foreach (models[index])
        models[index].observe_report(c, report, idle, weight);
    endfunction

    function void observe_link(int c, bit valid, int index_seen, longint bytes);
      foreach (models[index])
        models[index].observe_link(c, valid, index_seen, bytes);
    endfunction

    function void process_until(int t);
      foreach (models[index]) begin
        models[index].process_until(t);
        if (models[index].mismatches > 0 && !announced[index]) begin
          announced[index] = 1;
          $display("note: hypothesis %s left at c=%0d: %s", models[index].name, t,
                   models[index].messages[0]);
        end
      end
    endfunction

    function int mismatches();
      return best().mismatches;
    endfunction

    function int finish(int c);
      ecmp_slice_model chosen;
      foreach (models[index])
        models[index].finish(c);
      chosen = best();
      foreach (chosen.messages[index])
        $display("%s", chosen.messages[index]);
      if (chosen.mismatches > chosen.messages.size())
        $display("MISMATCH ... %0d more", chosen.mismatches - chosen.messages.size());
      return chosen.mismatches;
    endfunction

    function void summary();
      ecmp_slice_model chosen;
      chosen = best();
      $display("model: %s, results %0d, reports %0d (%0d either way), link dumps %0d, list heads %0d, table reads %0d, held commits %0d, link split lag %0d",
               chosen.name, chosen.results_checked, chosen.reports_checked, chosen.reports_either,
               chosen.links_checked,
               chosen.list_checked, chosen.table_checked, chosen.held_commits, chosen.max_split_lag);
    endfunction
  endclass

endpackage
