`timescale 1ns/1ps

interface ecmp_slice_port (input logic core_clk);
  logic core_rst_n;
  logic west_valid;
  logic [159:0] west_desc;
  logic east_valid;
  logic [55:0] east_result;
  logic [6:0] cfg_gap;
  logic tbl_valid;
  logic [1:0] tbl_op;
  logic [10:0] tbl_addr;
  logic [31:0] tbl_wdata;
  logic tbl_done;
  logic [31:0] tbl_rdata;
  logic ivl_end;
  logic [7:0] ivl_tick;
  logic [63:0] link_over;
  logic link_valid;
  logic [5:0] link_index;
  logic [31:0] link_bytes;
  logic list_pop;
  logic list_valid;
  logic [10:0] list_bin;
  logic [23:0] list_weight;
  logic [5:0] list_member;
  logic [2:0] list_set;
  logic move_arm;
  logic [10:0] move_bin;
  logic [5:0] move_old;
  logic [5:0] move_new;
  logic [1:0] move_tag;
  logic move_report;
  logic move_idle;
  logic [23:0] move_weight;
  logic move_decide;
  logic move_commit;
  logic bist_mode;
  logic bist_valid;
  logic bist_write;
  logic [7:0] bist_addr;
  logic bist_data;
  logic bist_clear;
  logic [10:0] bist_fail;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
endinterface

module ecmp_slice_tb;
  import ecmp_model_pkg::*;

  class slice_bench;
    virtual ecmp_slice_port port;
    string test_name;

    // bench state

    ecmp_slice_checker scoreboard;
    int cycle;
    int watchdog_limit;
    int bench_errors;
    int checking_from;
    int edge0;
    int quiet_from;
    int quiet_to;
    bit bist_run;

    logic [31:0] group_shadow[GROUP_COUNT];
    int map_shadow[BIN_COUNT];
    int traffic_groups[$];
    bit blocked_group[int];
    bit blocked_bin[int];
    bit traffic_on;
    bit fixed_pattern;
    int idle_position;
    int busy_run;
    int busy_percent;
    int length_max;
    logic [159:0] forced[int];
    bit forced_idle[int];
    int handle_count;

    int issued[int];
    int max_latency;
    int results_seen;
    bit measuring;
    int measure_start;
    int measure_end;
    int measure_count;

    int tick;
    int tick_total;
    bit tick_auto;
    int tick_next;
    int tick_period;
    int last_pulse;

    bit table_busy;
    bit table_done_seen;
    int table_done_cycle;
    logic [31:0] table_rdata;

    bit report_seen;
    bit report_idle;
    int report_weight;
    int report_cycle;
    int last_arm;

    int dump_count;
    int shadow_bins[$];

    logic [63:0] random_state;

    // random numbers

    function int unsigned next_random();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[47:16];
    endfunction

    function int pick(int low, int high);
      return low + int'(next_random() % (high - low + 1));
    endfunction

    function logic [103:0] random_key();
      logic [103:0] key;
      for (int index = 0; index < 4; index++)
        key[index*32 +: 32] = next_random();
      key[103:96] = next_random();
      return key;
    endfunction

    // failure

    task fail(string why);
      void'(scoreboard.finish(cycle));
      $display("BENCH FAIL %s at cycle %0d", why, cycle);
      $finish;
      forever
        @(posedge port.core_clk);
    endtask

    task bench_error(string why);
      bench_errors++;
      $display("ERROR c=%0d %s", cycle, why);
      if (bench_errors > 50)
        fail("too many errors");
    endtask

    // per-cycle monitor

    task monitor();
      int n;
      if (cycle < checking_from)
        return;

      if ($isunknown({port.east_valid, port.tbl_done, port.link_valid, port.list_valid, port.move_report, port.bist_fail}))
        bench_error($sformatf("unknown control output: east %b tbl %b link %b list %b report %b bist %b",
                              port.east_valid, port.tbl_done, port.link_valid, port.list_valid, port.move_report, port.bist_fail));

      scoreboard.observe_east(cycle, port.east_valid, port.east_result);
      scoreboard.observe_report(cycle, port.move_report, port.move_idle, int'(port.move_weight));
      scoreboard.observe_link(cycle, port.link_valid, int'(port.link_index), longint'(port.link_bytes));

      if (port.east_valid === 1'b1) begin
        results_seen++;
        if (issued.exists(int'(result_handle(port.east_result)))) begin
          n = issued[int'(result_handle(port.east_result))];
          issued.delete(int'(result_handle(port.east_result)));
          if (cycle - n > max_latency)
            max_latency = cycle - n;
        end
        if (measuring && cycle >= measure_start && cycle < measure_end)
          measure_count++;
      end

      if (port.tbl_done === 1'b1) begin
        if (!table_busy || table_done_seen)
          bench_error("tbl_done without a table request");
        table_done_seen = 1;
        table_done_cycle = cycle;
        table_rdata = port.tbl_rdata;
      end

      if (port.move_report === 1'b1) begin
        report_seen = 1;
        report_idle = port.move_idle;
        report_weight = int'(port.move_weight);
        report_cycle = cycle;
      end

      if (port.link_valid === 1'b1 && port.link_index == 0)
        dump_count++;

      if (!bist_run && port.bist_fail !== '0)
        bench_error($sformatf("bist_fail %b in a functional run", port.bist_fail));

      if (cycle >= quiet_from && cycle <= quiet_to &&
          (port.east_valid === 1'b1 || port.tbl_done === 1'b1 || port.move_report === 1'b1 || port.link_valid === 1'b1))
        bench_error("output pulse while the core is in reset");
    endtask

    // next descriptor

    function bit busy_cycle(int n);
      int run;
      if (!traffic_on)
        return 0;
      if (fixed_pattern)
        return (n % 8) != idle_position;
      run = busy_run + 1;
      while (run <= 7 && forced.exists(n + run - busy_run))
        run++;
      return run <= 7 && pick(0, 99) < busy_percent;
    endfunction

    function bit make_random_descriptor(output logic [159:0] desc);
      int group;
      int bin;
      logic [103:0] key;
      for (int attempt = 0; attempt < 8; attempt++) begin
        group = traffic_groups[pick(0, traffic_groups.size() - 1)];
        key = random_key();
        if (blocked_group.exists(group))
          continue;
        if (group_valid(group_shadow[group])) begin
          bin = bin_of(crc32_hash(key, 8'(group)), group_shadow[group]);
          if (blocked_bin.exists(bin))
            continue;
        end
        desc = make_descriptor(key, 8'(group), 14'(pick(0, length_max)), 32'(handle_count));
        desc[159:158] = 2'(next_random());
        handle_count++;
        return 1;
      end
      return 0;
    endfunction

    task drive_next();
      int n;
      logic [159:0] desc;
      bit busy;
      n = cycle + 1;
      busy = 0;
      if (forced.exists(n)) begin
        desc = forced[n];
        forced.delete(n);
        busy = 1;
      end else if (!forced_idle.exists(n) && busy_cycle(n))
        busy = make_random_descriptor(desc);
      if (forced_idle.exists(n))
        forced_idle.delete(n);

      if (busy) begin
        busy_run++;
        if (busy_run > 7)
          bench_error("bench sent eight descriptors in a row");
        port.west_valid = 1'b1;
        port.west_desc = desc;
        if (scoreboard.push_descriptor(n, desc))
          issued[int'(desc_handle(desc))] = n;
      end else begin
        busy_run = 0;
        port.west_valid = 1'b0;
        port.west_desc = {5{next_random()}};
      end

      if (tick_auto && n >= tick_next) begin
        tick = (tick + 1) % TICK_MODULO;
        tick_total++;
        port.ivl_tick = 8'(tick);
        scoreboard.push_tick(n, tick);
        tick_next = n + tick_period;
      end
    endtask

    // one core cycle

    task step();
      @(posedge port.core_clk);
      cycle++;
      @(negedge port.core_clk);
      port.west_valid = 1'b0;
      port.tbl_valid = 1'b0;
      port.ivl_end = 1'b0;
      port.list_pop = 1'b0;
      port.move_arm = 1'b0;
      port.move_decide = 1'b0;
      port.move_commit = 1'b0;
      port.bist_valid = 1'b0;
      port.bist_clear = 1'b0;
      monitor();
      scoreboard.process_until(cycle - 5);
      if (scoreboard.mismatches() > 200)
        fail("more than 200 mismatches");
      if (cycle > watchdog_limit)
        fail("watchdog");
      drive_next();
    endtask

    task steps(int count);
      for (int index = 0; index < count; index++)
        step();
    endtask

    // reset

    task reset_core(int low_cycles, bit end_bist = 0);
      int r;
      r = cycle + 1;
      port.core_rst_n = 1'b0;
      scoreboard.reset_asserted(r);
      step();
      for (int index = 1; index < low_cycles; index++)
        step();
      port.core_rst_n = 1'b1;
      edge0 = cycle + 1;
      scoreboard.reset_released(edge0);
      // the init writes from edge0 + 1 on, so BIST mode may hold through edge0
      step();
      if (end_bist)
        port.bist_mode = 1'b0;
      // the slice may register its reset again, so outputs are judged quiet from r+2
      quiet_from = r + 2;
      quiet_to = edge0 + 4;
      while (cycle < quiet_to)
        step();
      for (int g = 0; g < GROUP_COUNT; g++)
        group_shadow[g] = '0;
    endtask

    task wait_ready();
      while (cycle + 1 < edge0 + FIRST_ACCEPTED_EDGE)
        step();
    endtask

    // table access

    task table_op(int op, int addr, logic [31:0] wdata, output logic [31:0] rdata);
      int start;
      table_busy = 1;
      table_done_seen = 0;
      port.tbl_valid = 1'b1;
      port.tbl_op = 2'(op);
      port.tbl_addr = 11'(addr);
      port.tbl_wdata = wdata;
      start = cycle + 1;
      step();
      while (!table_done_seen) begin
        if (cycle - start > 64) begin
          bench_error($sformatf("no tbl_done for op %0d addr %0d", op, addr));
          table_busy = 0;
          rdata = 'x;
          return;
        end
        step();
      end
      rdata = table_rdata;
      scoreboard.table_done(table_done_cycle, op, addr, wdata, rdata);
      table_busy = 0;
    endtask

    task write_group(int group, logic [31:0] entry);
      logic [31:0] rdata;
      table_op(1, group, entry, rdata);
      group_shadow[group] = entry;
    endtask

    task write_map(int bin, int member);
      logic [31:0] rdata;
      table_op(3, bin, 32'(member) | (32'(next_random()) & 32'hFFFF_FFC0), rdata);
      map_shadow[bin] = member;
    endtask

    task read_table(int op, int addr);
      logic [31:0] rdata;
      table_op(op, addr, 32'(next_random()), rdata);
    endtask

    // the slot of a table write is not visible, so its group or bin gets no descriptor from five cycles before the request until tbl_done
    task write_group_live(int group, logic [31:0] entry);
      blocked_group[group] = 1;
      steps(6);
      write_group(group, entry);
      blocked_group.delete(group);
    endtask

    task write_map_live(int bin, int member);
      blocked_bin[bin] = 1;
      steps(6);
      write_map(bin, member);
      blocked_bin.delete(bin);
    endtask

    task write_maps(int first, int count, int member_base, int member_span);
      for (int bin = first; bin < first + count; bin++)
        write_map(bin, member_base + (bin * 7 + (bin >> 3)) % member_span);
    endtask

    // top-side settings

    task set_tick(int value);
      tick = value;
      port.ivl_tick = 8'(value);
      scoreboard.push_tick(cycle + 1, value);
    endtask

    task set_gap(int gap);
      port.cfg_gap = 7'(gap);
      scoreboard.push_gap(cycle + 1, gap);
    endtask

    task set_over(logic [63:0] mask);
      port.link_over = mask;
      scoreboard.push_over(cycle + 1, mask);
    endtask

    task quiet(int count);
      bit saved;
      saved = traffic_on;
      traffic_on = 0;
      steps(count);
      traffic_on = saved;
    endtask

    task interval_end();
      if (last_pulse > 0 && cycle + 1 - last_pulse < 256)
        bench_error("interval pulses closer than one tick");
      port.ivl_end = 1'b1;
      last_pulse = cycle + 1;
      scoreboard.push_interval_end(last_pulse);
      step();
    endtask

    // pop and compare every head
    task read_shadow(int expected_minimum, int limit = 100);
      int pops;
      pops = 0;
      shadow_bins.delete();
      steps(12);
      forever begin
        scoreboard.observe_list(cycle, pops, port.list_valid, int'(port.list_bin), int'(port.list_weight),
                             int'(port.list_member), int'(port.list_set));
        if (port.list_valid !== 1'b1 || pops == limit)
          break;
        shadow_bins.push_back(int'(port.list_bin));
        port.list_pop = 1'b1;
        pops++;
        steps(4);
        if (pops > 80) begin
          bench_error("shadow list never ends");
          break;
        end
      end
      if (pops < expected_minimum)
        bench_error($sformatf("shadow list held %0d entries, at least %0d expected", pops, expected_minimum));
    endtask

    // moves

    task arm(int bin, int old_member, int new_member, int tag);
      if (last_arm > 0 && cycle + 1 - last_arm < ARM_SPACING)
        bench_error("ARM closer than 32 cycles");
      port.move_arm = 1'b1;
      port.move_bin = 11'(bin);
      port.move_old = 6'(old_member);
      port.move_new = 6'(new_member);
      port.move_tag = 2'(tag);
      last_arm = cycle + 1;
      report_seen = 0;
      scoreboard.push_arm(last_arm, bin, old_member, new_member, tag);
      step();
    endtask

    // commit only when asked and reported idle
    task decide(bit want_commit, output bit committed);
      int e;
      e = last_arm + REPORT_DELAY;
      while (cycle < e + DECISION_DELAY - 1)
        step();
      if (!report_seen || report_cycle != e)
        bench_error($sformatf("no move report in cycle %0d", e));
      committed = want_commit && report_seen && report_idle === 1'b1;
      $display("move: ARM %0d bin %0d, report idle %b weight %0d, %s", last_arm, port.move_bin,
               report_idle, report_weight, committed ? "commit" : "abort");
      port.move_decide = 1'b1;
      port.move_commit = committed;
      scoreboard.push_decision(cycle + 1, committed);
      step();
    endtask

    function logic [103:0] key_for_bin(int group, int bin);
      logic [103:0] key;
      for (int attempt = 0; attempt < 200000; attempt++) begin
        key = random_key();
        if (bin_of(crc32_hash(key, 8'(group)), group_shadow[group]) == bin)
          return key;
      end
      $display("BENCH FAIL no key of group %0d reaches bin %0d", group, bin);
      $finish;
      return '0;
    endfunction

    // invalid entry key wrapping onto a bin
    function logic [103:0] key_for_alias(int group, int bin);
      logic [103:0] key;
      for (int attempt = 0; attempt < 200000; attempt++) begin
        key = random_key();
        if ((bin_of(crc32_hash(key, 8'(group)), group_shadow[group]) & 2047) == bin)
          return key;
      end
      $display("BENCH FAIL no key of group %0d aliases bin %0d", group, bin);
      $finish;
      return '0;
    endfunction

    function logic [159:0] descriptor_for_bin(int group, int bin, int length);
      logic [159:0] desc;
      desc = make_descriptor(key_for_bin(group, bin), 8'(group), 14'(length), 32'(handle_count));
      handle_count++;
      return desc;
    endfunction

    // descriptor with n+4 in the given cycle
    task hit_at(int time4, int group, int bin, int length);
      if (time4 - 4 <= cycle + 1)
        bench_error($sformatf("hit at %0d placed too late", time4));
      forced[time4 - 4] = descriptor_for_bin(group, bin, length);
    endtask

    task keep_idle(int n);
      forced_idle[n] = 1;
    endtask

    // bring-up

    task start(int watchdog_cycles);
      int seed;
      random_state = 64'h2545_F491_4F6C_DD1D;
      if ($value$plusargs("seed=%d", seed))
        random_state = random_state ^ (64'(seed) << 20);
      bench_errors = 0;
      scoreboard = new(LIST_DEPTH);
      watchdog_limit = watchdog_cycles;
      cycle = 0;
      checking_from = 5;
      quiet_from = 0;
      quiet_to = -1;
      bist_run = 0;
      traffic_on = 0;
      fixed_pattern = 0;
      idle_position = 7;
      busy_run = 0;
      busy_percent = 100;
      length_max = 2000;
      handle_count = 1;
      max_latency = 0;
      results_seen = 0;
      measuring = 0;
      tick_auto = 0;
      tick_total = 0;
      tick = 0;
      tick_period = 256;
      last_pulse = 0;
      last_arm = 0;
      table_busy = 0;
      dump_count = 0;
      foreach (map_shadow[bin])
        map_shadow[bin] = -1;

      port.core_rst_n = 1'b0;
      port.west_valid = 1'b0;
      port.west_desc = '0;
      port.cfg_gap = 7'd0;
      port.tbl_valid = 1'b0;
      port.tbl_op = 2'd0;
      port.tbl_addr = '0;
      port.tbl_wdata = '0;
      port.ivl_end = 1'b0;
      port.ivl_tick = 8'd0;
      port.link_over = '0;
      port.list_pop = 1'b0;
      port.move_arm = 1'b0;
      port.move_bin = '0;
      port.move_old = '0;
      port.move_new = '0;
      port.move_tag = '0;
      port.move_decide = 1'b0;
      port.move_commit = 1'b0;
      port.bist_mode = 1'b0;
      port.bist_valid = 1'b0;
      port.bist_write = 1'b0;
      port.bist_addr = '0;
      port.bist_data = 1'b0;
      port.bist_clear = 1'b0;
      port.scan_en = 1'b0;
      port.scan_mode = 1'b0;
      port.scan_in = '0;

      if (!crc32_self_test())
        fail("CRC-32 model does not give the interface vectors");

      scoreboard.push_tick(0, 0);
      scoreboard.push_gap(0, 0);
      scoreboard.push_over(0, '0);
      repeat (2) @(posedge port.core_clk);
      @(negedge port.core_clk);
      cycle = 2;
      reset_core(6);
      wait_ready();
    endtask

    task finish_run();
      int mismatches;
      traffic_on = 0;
      tick_auto = 0;
      steps(100);
      mismatches = scoreboard.finish(cycle);
      scoreboard.summary();
      $display("bench: %0d results, %0d link dumps, max latency %0d, %0d cycles", results_seen,
               dump_count, max_latency, cycle);
      if (mismatches > 0 || bench_errors > 0)
        $display("BENCH FAIL %0d mismatches, %0d bench errors", mismatches, bench_errors);
      else
        $display("BENCH PASS");
      $finish;
      forever
        @(posedge port.core_clk);
    endtask

    // group layouts

    task program_workload_groups();
      int base;
      int count;
      traffic_groups.delete();
      write_group(3, make_group(0, 2048, 0));
      write_group(17, make_group(0, 1, 1));
      write_group(18, make_group(2047, 1, 2));
      write_group(40, make_group(512, 512, 3, 6'h2A));
      write_group(41, make_group(640, 100, 3));
      write_group(200, make_group(1000, 1048, 4));
      write_group(255, make_group(1536, 3, 5));
      traffic_groups = '{3, 17, 18, 40, 41, 200, 255};
      for (int index = 0; index < 9; index++) begin
        count = pick(1, 300);
        base = pick(0, BIN_COUNT - count);
        write_group(60 + index * 19, make_group(base, count, pick(0, 7), pick(0, 63)));
        traffic_groups.push_back(60 + index * 19);
      end
    endtask

    // runs

    task run_workload();
      int bin;
      int minimum;
      int frames;
      int rate;
      logic [31:0] rdata;
      bit committed;
      start(120000);
      program_workload_groups();
      write_maps(0, BIN_COUNT, 0, 64);
      set_over(64'hF0F0_0000_0000_F00F);
      set_gap(3);
      length_max = 16383;
      tick_auto = 1;
      tick_next = cycle + 10;
      quiet(12);

      traffic_on = 1;
      fixed_pattern = 1;
      minimum = 1000000;
      frames = 48;
      for (int position = 7; position >= 0; position--) begin
        // shift the idle slot right after an idle cycle, or eight descriptors run together
        while ((cycle + 1) % 8 != idle_position)
          step();
        idle_position = position;
        steps(16);
        while (cycle % 8 != 7)
          step();
        measuring = 1;
        measure_count = 0;
        measure_start = cycle + 1 + 16;
        measure_end = measure_start + frames * 8;
        while (cycle < measure_end)
          step();
        measuring = 0;
        rate = measure_count * 1000 / (frames * 8);
        if (rate < minimum)
          minimum = rate;
        if (position == 4) begin
          interval_end();
          read_shadow(1);
        end
      end

      fixed_pattern = 0;
      busy_percent = 90;
      steps(300);
      interval_end();
      for (int index = 0; index < 6; index++)
        read_table(index % 2 == 0 ? 0 : 2, pick(0, 255));
      steps(200);
      bin = pick(0, 2047);
      arm(bin, map_shadow[bin], 5, 1);
      decide(1, committed);
      if (committed)
        map_shadow[bin] = 5;
      steps(60);
      read_shadow(1);
      interval_end();
      steps(300);

      $display("FIGURE results_per_kcycle %0d", minimum);
      $display("FIGURE max_latency_cycles %0d", max_latency);
      finish_run();
    endtask

    task run_same_bin();
      int n;
      int group;
      start(20000);
      write_group(1, make_group(100, 1, 0));
      write_group(2, make_group(101, 1, 0));
      write_group(3, make_group(102, 1, 1));
      write_group(4, make_group(200, 8, 2));
      write_maps(100, 3, 4, 1);
      write_map(102, 9);
      write_maps(200, 8, 10, 8);
      set_over('1);
      quiet(12);

      for (int round = 0; round < 6; round++) begin
        n = cycle + 10;
        // back to back on one bin
        for (int index = 0; index < 7; index++)
          forced[n + index] = descriptor_for_bin(1, 100, pick(1, 16383));
        n = n + 8;
        // the two bins of one counter word in turn
        for (int index = 0; index < 7; index++)
          forced[n + index] = descriptor_for_bin(1 + (index + round) % 2, 100 + (index + round) % 2,
                                                 pick(0, 16383));
        n = n + 8;
        // one to four cycles apart
        for (int gap = 1; gap <= 4; gap++) begin
          forced[n] = descriptor_for_bin(2, 101, pick(1, 9000));
          if (round % 2 == 1)
            forced[n + 1] = descriptor_for_bin(1, 100, pick(1, 9000));
          n = n + gap + 1;
        end
        n = n + 2;
        // mix over three words
        for (int index = 0; index < 40; index++)
          if (index % 8 != 7) begin
            group = pick(1, 4);
            forced[n + index] = descriptor_for_bin(group, group == 4 ? pick(200, 207) :
                                                   group_base(group_shadow[group]), pick(0, 16383));
          end
        while (cycle < n + 60 || cycle + 1 - last_pulse < 256)
          step();
        interval_end();
        // odd rounds leave the list half drained
        read_shadow(2, (round % 2 == 1) ? 2 : 100);
      end
      finish_run();
    endtask

    task run_interval();
      int group;
      int pulse;
      int link;
      start(30000);
      write_group(9, make_group(700, 1, 0));
      write_group(10, make_group(900, 1, 1));
      write_group(11, make_group(1200, 64, 2));
      write_map(700, 0);
      write_map(900, 37);
      write_maps(1200, 64, 1, 30);
      set_over(64'h0000_0020_0000_0001);
      quiet(12);
      traffic_groups = '{11};
      length_max = 3000;

      // one bin and one link around the pulse
      for (int round = 0; round < 10; round++) begin
        int base;
        group = (round % 2 == 0) ? 9 : 10;
        link = (round % 2 == 0) ? 0 : 37;
        traffic_on = round >= 4;
        busy_percent = 80;
        pulse = cycle + 40;
        base = 100 + round * 50;
        for (int offset = -14; offset <= 14; offset++) begin
          if (((offset + 16) % 8) == (round % 8))
            keep_idle(pulse + offset);
          else
            forced[pulse + offset] = descriptor_for_bin(group, group_base(group_shadow[group]),
                                                        base + offset + 14);
        end
        while (cycle + 1 < pulse)
          step();
        interval_end();
        steps(20);
        // early and late hits in the new interval
        forced[cycle + 5] = descriptor_for_bin(group, group_base(group_shadow[group]), 1500);
        steps(200);
        forced[cycle + 5] = descriptor_for_bin(group, group_base(group_shadow[group]), 1700);
        read_shadow(1);
        while (cycle + 1 - last_pulse < 256)
          step();
        interval_end();
        read_shadow(1);
        steps(60);
        while (cycle + 1 - last_pulse < 256)
          step();
      end

      // every bin counted in one interval and restarted in the next
      traffic_on = 0;
      steps(20);
      for (int g = 0; g < GROUP_COUNT; g++)
        write_group(g, make_group(8 * g, 8, g % 8));
      write_maps(0, BIN_COUNT, 37, 1);
      for (int pass = 0; pass < 2; pass++) begin
        int n;
        n = cycle + 10;
        for (int bin = 0; bin < BIN_COUNT; bin++) begin
          int target;
          if (n % 8 == 5)
            n++;
          // the second pass runs backwards, so most bins follow another bin of their flag bank
          target = (pass == 0) ? bin : BIN_COUNT - 1 - bin;
          forced[n] = descriptor_for_bin(target / 8, target, (pass == 0) ? 10000 : 1 + target % 200);
          n++;
        end
        while (cycle < n + 20)
          step();
        interval_end();
        read_shadow(LIST_DEPTH);
      end
      finish_run();
    endtask

    task run_move();
      bit committed;
      int bin;
      int e;
      start(20000);
      write_group(20, make_group(1024, 64, 6));
      write_group(21, make_group(300, 200, 1));
      write_maps(1024, 64, 8, 8);
      write_maps(300, 200, 0, 64);
      set_over(64'h0000_0000_0000_FF00);
      set_gap(2);
      quiet(12);
      traffic_groups = '{21};
      traffic_on = 1;
      busy_percent = 85;

      // weights for the reports
      for (int index = 0; index < 8; index++)
        if (index != 7)
          forced[cycle + 10 + index] = descriptor_for_bin(20, 1024 + 2 * index, 1000 + index);
      steps(30);
      interval_end();
      read_shadow(7);
      // age stamps past the gap
      quiet(12);
      set_tick(10);
      quiet(12);

      // commit, busy from E-2, idle abort, commit
      for (int round = 0; round < 8; round++) begin
        bit want_commit;
        int first;
        int skip;
        bin = 1024 + 2 * round;
        want_commit = (round % 4) == 0 || (round % 4) == 3;
        first = (round % 4 == 1) ? -2 : 0;
        skip = round % (DECISION_DELAY + 3 - first);
        steps(20);
        e = cycle + 10 + REPORT_DELAY;
        for (int offset = first; offset <= DECISION_DELAY + 2; offset++)
          if (offset != first + skip)
            hit_at(e + offset, 20, bin, 100 + offset);
        // other bin of the word
        hit_at(e - 2 + (first == 0 ? 0 : 8), 20, bin + 1, 77);
        keep_idle(e + first - 4 + skip);
        while (cycle + 1 < e - REPORT_DELAY)
          step();
        arm(bin, map_shadow[bin], 20 + round, round % 4);
        decide(want_commit, committed);
        if (committed)
          map_shadow[bin] = 20 + round;
        steps(40);
        forced[cycle + 3] = descriptor_for_bin(20, bin, 55);
        steps(20);
        read_table(2, bin);
        steps(20);
      end

      // stamp write still in flight at the check
      for (int lead = 0; lead < 4; lead++) begin
        int a;
        bin = 1050 + lead;
        a = cycle + 20;
        hit_at(a - lead, 20, bin, 300);
        keep_idle(a - 3);
        keep_idle(a + 1);
        while (cycle + 1 < a)
          step();
        arm(bin, map_shadow[bin], 30, lead);
        decide(1, committed);
        if (committed)
          map_shadow[bin] = 30;
        steps(40);
      end

      // list after the moves
      while (cycle + 1 - last_pulse < 256)
        step();
      interval_end();
      read_shadow(1);
      finish_run();
    endtask

    task run_two_moves();
      bit committed;
      int first_arm;
      start(20000);
      write_group(30, make_group(1600, 16, 3));
      write_group(31, make_group(40, 300, 0));
      write_maps(1600, 16, 30, 8);
      write_maps(40, 300, 0, 64);
      set_over(64'h0000_0000_0000_0000);
      set_gap(0);
      quiet(12);
      traffic_groups = '{31};
      busy_percent = 60;
      traffic_on = 1;

      for (int round = 0; round < 3; round++) begin
        int first_bin;
        int second_bin;
        int stop;
        first_bin = 1600 + round * 4;
        second_bin = first_bin + 1 + round;
        steps(40);
        first_arm = cycle + 30;
        stop = first_arm + ARM_SPACING + 30;
        // first bin through the second ARM
        for (int n = first_arm + REPORT_DELAY - 4; n < stop; n++)
          if (n % 8 == 3)
            keep_idle(n);
          else if (n % 8 == 5 && n > first_arm + ARM_SPACING + REPORT_DELAY - 4)
            forced[n] = descriptor_for_bin(30, second_bin, 40);
          else
            forced[n] = descriptor_for_bin(30, first_bin, 20 + n % 8);
        while (cycle + 1 < first_arm)
          step();
        arm(first_bin, map_shadow[first_bin], 50 + round, 1);
        decide(round != 1, committed);
        if (committed)
          map_shadow[first_bin] = 50 + round;
        while (cycle + 1 < first_arm + ARM_SPACING)
          step();
        arm(second_bin, map_shadow[second_bin], 60 + round, 2);
        decide(1, committed);
        if (committed)
          map_shadow[second_bin] = 60 + round;
        while (cycle < stop + 20)
          step();
        read_table(2, first_bin);
        read_table(2, second_bin);
      end
      finish_run();
    endtask

    task run_duplicate();
      bit committed;
      int bin;
      start(20000);
      write_group(50, make_group(1900, 8, 4));
      write_group(51, make_group(0, 64, 4));
      write_maps(1900, 8, 12, 1);
      write_maps(0, 64, 0, 64);
      set_over('1);
      set_gap(1);
      quiet(12);
      traffic_groups = '{51};
      traffic_on = 1;
      busy_percent = 70;

      // bin 1903 heavy
      for (int index = 0; index < 5; index++)
        forced[cycle + 10 + index] = descriptor_for_bin(50, 1903, 3000 + index);
      forced[cycle + 16] = descriptor_for_bin(50, 1905, 100);
      steps(40);
      interval_end();
      steps(20);
      // pop the head before the search
      port.list_pop = 1'b1;
      step();
      set_tick(7);
      steps(100);

      bin = 1903;
      arm(bin, 12, 33, 0);
      decide(1, committed);
      if (committed)
        map_shadow[bin] = 33;
      steps(40);
      // stale old member
      arm(bin, 12, 44, 1);
      decide(1, committed);
      if (committed)
        bench_error("second move of one bin committed");
      steps(40);
      arm(1905, 12, 45, 2);
      decide(0, committed);
      steps(40);
      arm(1901, 12, 46, 3);
      decide(0, committed);
      steps(40);
      forced[cycle + 3] = descriptor_for_bin(50, bin, 10);
      steps(20);
      read_table(2, bin);

      // weights found deep in a full shadow list
      traffic_on = 0;
      for (int index = 0; index < 64; index++)
        forced[cycle + 10 + index + index / 7] = descriptor_for_bin(51, index, 100 + 37 * index);
      steps(90);
      while (cycle + 1 - last_pulse < 256)
        step();
      interval_end();
      read_shadow(60);
      foreach (shadow_bins[index])
        if (index % 7 == 3 || index == shadow_bins.size() - 1) begin
          arm(shadow_bins[index], map_shadow[shadow_bins[index]], 1, index % 4);
          decide(0, committed);
          steps(20);
        end
      finish_run();
    endtask

    task run_invalid();
      bit committed;
      int valid_count;
      logic [31:0] entry;
      start(60000);
      write_maps(0, BIN_COUNT, 0, 64);
      set_over('1);
      quiet(12);

      // all groups invalid after reset
      for (int g = 0; g < GROUP_COUNT; g++)
        read_table(0, g);
      for (int g = 0; g < GROUP_COUNT; g++)
        traffic_groups.push_back(g);
      traffic_on = 1;
      busy_percent = 100;
      steps(600);
      traffic_on = 0;
      steps(20);
      interval_end();
      read_shadow(0);

      // edges of the validity rule
      write_group(1, make_group(5, 0, 1));
      write_group(2, make_group(2000, 100, 2));
      write_group(3, make_group(2047, 1, 3));
      write_group(4, make_group(0, 2048, 4, 6'h3F));
      write_group(5, make_group(1, 2048, 5));
      write_group(6, make_group(100, 4095, 6));
      write_group(7, make_group(1948, 100, 7));
      write_group(8, make_group(1949, 100, 0));
      valid_count = 0;
      for (int g = 9; g < 73; g++) begin
        entry = next_random();
        write_group(g, entry);
        valid_count += group_valid(entry);
      end
      $display("random group entries: %0d of 64 valid", valid_count);
      for (int g = 1; g < 73; g++)
        read_table(0, g);
      traffic_groups.delete();
      for (int g = 1; g < 80; g++)
        traffic_groups.push_back(g);
      traffic_on = 1;
      steps(1200);
      traffic_on = 0;
      steps(20);
      while (cycle + 1 - last_pulse < 256)
        step();
      interval_end();
      read_shadow(1);

      // invalid entries aliasing bins 20 and 21
      write_group(90, make_group(20, 1, 0));
      write_group(91, make_group(2000, 100, 0));
      write_group(92, make_group(20, 0, 0));
      write_group(93, make_group(21, 0, 0));
      set_gap(3);
      set_tick(10);
      steps(8);
      forced[cycle + 4] = descriptor_for_bin(90, 20, 1000);
      while (cycle + 1 - last_pulse < 256)
        step();
      interval_end();
      steps(20);
      for (int index = 0; index < 6; index++) begin
        forced[cycle + 4 + 3 * index] = make_descriptor(key_for_alias(91, 20), 8'd91, 14'd500, 32'(handle_count++));
        forced[cycle + 5 + 3 * index] = make_descriptor(random_key(), 8'(92 + index % 2), 14'd700, 32'(handle_count++));
      end
      steps(30);
      forced[cycle + 4] = descriptor_for_bin(90, 20, 10);
      steps(40);
      arm(21, map_shadow[21], 5, 0);
      decide(0, committed);
      while (cycle + 1 - last_pulse < 256)
        step();
      interval_end();
      read_shadow(1);

      // reset clears the table
      reset_core(3);
      wait_ready();
      for (int g = 1; g < 9; g++)
        read_table(0, g);
      traffic_on = 1;
      steps(400);
      finish_run();
    endtask

    task run_saturation();
      int n;
      start(30000);
      write_group(1, make_group(10, 1, 1));
      write_group(2, make_group(11, 1, 1));
      write_group(3, make_group(12, 1, 1));
      write_group(4, make_group(400, LIST_DEPTH + 14, 2));
      write_group(5, make_group(600, 100, 3));
      write_maps(10, 3, 7, 1);
      write_maps(400, LIST_DEPTH + 14, 7, 1);
      write_maps(600, 100, 7, 1);
      set_over(64'h0000_0000_0000_0080);
      quiet(12);

      // fill past the list depth
      n = cycle + 10;
      for (int index = 0; index < LIST_DEPTH + 14; index++) begin
        if (n % 8 == 0)
          n++;
        forced[n] = descriptor_for_bin(4, 400 + index, index < 20 ? 500 : 100 + index);
        n++;
      end
      // three bins into saturation
      for (int index = 0; index < 3 * 1030; index++) begin
        if (n % 8 == 0)
          n++;
        forced[n] = descriptor_for_bin(1 + index % 3, 10 + index % 3, 16383);
        n++;
      end
      // equal weights hit again
      for (int index = 0; index < 30; index++) begin
        if (n % 8 == 0)
          n++;
        if (index % 3 == 2)
          forced[n] = descriptor_for_bin(4, 400 + (index % 20), 0);
        else
          forced[n] = descriptor_for_bin(1 + (index * 2) % 3, 10 + (index * 2) % 3, pick(0, 16383));
        n++;
      end
      while (cycle < n + 20)
        step();
      interval_end();
      read_shadow(LIST_DEPTH);

      // restart after the interval
      n = cycle + 10;
      for (int index = 0; index < 12; index++) begin
        if (n % 8 == 0)
          n++;
        forced[n] = descriptor_for_bin(1 + index % 3, 10 + index % 3, 16383);
        n++;
      end
      while (cycle < n + 20 || cycle + 1 - last_pulse < 256)
        step();
      interval_end();
      read_shadow(3);

      // bins climbing and falling through a full list
      n = cycle + 10;
      for (int index = 0; index < 2400; index++) begin
        if (n % 8 == 0)
          n++;
        forced[n] = descriptor_for_bin(5, 600 + pick(0, 99), pick(0, 99) < 10 ? pick(0, 16383) : pick(0, 400));
        n++;
      end
      while (cycle < n + 20 || cycle + 1 - last_pulse < 256)
        step();
      interval_end();
      read_shadow(LIST_DEPTH);
      finish_run();
    endtask

    task probe(int bin, int gap);
      bit committed;
      set_gap(gap);
      steps(4);
      arm(bin, map_shadow[bin], 9, bin % 4);
      decide(0, committed);
      steps(12);
    endtask

    task run_idle();
      int hit_tick;
      int spare;
      int ages[$];
      start(100000);
      write_group(1, make_group(1000, 16, 0));
      write_group(2, make_group(1100, 500, 1));
      write_maps(1000, 16, 3, 1);
      write_maps(1100, 500, 0, 64);
      quiet(12);
      traffic_groups = '{2};
      traffic_on = 1;
      busy_percent = 100;
      tick_auto = 1;
      tick_period = 256;
      tick_next = cycle + 1;
      tick_total = 0;

      // never hit since reset
      for (int phase = 0; phase < 4; phase++) begin
        steps(40 + phase * 50);
        probe(1001 + phase, 5);
      end

      // gap 0
      while (tick_next - cycle < 120)
        step();
      forced[cycle + 3] = descriptor_for_bin(1, 1001, 64);
      steps(40);
      hit_tick = tick_total;
      probe(1001, 0);
      while (tick_total == hit_tick || tick_next - cycle < 120 || tick_next - cycle > 200)
        step();
      probe(1001, 0);

      // ages up to the wrap
      steps(100);
      forced[cycle + 3] = descriptor_for_bin(1, 1000, 64);
      forced[cycle + 5] = descriptor_for_bin(1, 1002, 64);
      forced[cycle + 6] = descriptor_for_bin(1, 1003, 64);
      steps(10);
      hit_tick = tick_total;
      spare = 1005;
      ages = '{0, 5, 6, 100, 127, 128, 200, 254, 256, 258, 260, 261};
      foreach (ages[index]) begin
        while (tick_total - hit_tick < ages[index] || tick_next - cycle < 230 || tick_next - cycle > 245)
          step();
        probe(1000, 5);
        // both halves of a counter word after the stamp scan has passed them
        if (ages[index] >= 100) begin
          probe(1002, 127);
          probe(1003, 127);
          if (ages[index] == 128) begin
            forced[cycle + 3] = descriptor_for_bin(1, 1012, 64);
            forced[cycle + 4] = descriptor_for_bin(1, 1013, 64);
            steps(8);
          end
          if (ages[index] == 200 || ages[index] == 254) begin
            probe(1012, 127);
            probe(1013, 127);
          end
        end else begin
          probe(spare, 5);
          spare = (spare == 1015) ? 1005 : spare + 1;
        end
      end
      finish_run();
    endtask

    task run_reset();
      start(30000);
      write_group(5, make_group(600, 200, 2));
      write_group(6, make_group(1500, 64, 3));
      write_group(9, make_group(1000, 30, 1));
      write_maps(600, 200, 0, 64);
      write_maps(1500, 64, 20, 16);
      write_maps(1000, 30, 40, 24);
      set_over(64'hFFFF_0000_FFFF_0000);
      quiet(12);
      traffic_groups = '{5, 6, 9};
      traffic_on = 1;
      busy_percent = 100;
      steps(300);
      interval_end();
      steps(30);

      // one-cycle reset during a dump
      blocked_group[5] = 1;
      blocked_group[6] = 1;
      forced[cycle + 2] = make_descriptor(random_key(), 8'd6, 14'd61, 32'hABCD_0000);
      reset_core(1);
      forced[edge0 + FIRST_ACCEPTED_EDGE - 1] = make_descriptor(random_key(), 8'd5, 14'd62, 32'hABCD_0001);
      forced[edge0 + FIRST_ACCEPTED_EDGE] = make_descriptor(random_key(), 8'd5, 14'd63, 32'hABCD_0002);
      while (cycle + 1 < edge0 + FIRST_ACCEPTED_EDGE)
        step();
      // first accepted cycle
      write_group(6, make_group(1500, 64, 3));
      write_group(5, make_group(600, 200, 2));
      blocked_group.delete(5);
      blocked_group.delete(6);
      read_table(0, 5);
      read_table(2, 601);
      steps(300);

      // long reset with an ARM in flight
      arm(610, map_shadow[610], 1, 0);
      steps(5);
      blocked_group[5] = 1;
      blocked_group[6] = 1;
      reset_core(7);
      while (cycle + 1 < edge0 + FIRST_ACCEPTED_EDGE)
        step();
      write_group(6, make_group(1500, 64, 3));
      blocked_group.delete(6);
      steps(200);
      write_group(5, make_group(600, 200, 2));
      blocked_group.delete(5);
      steps(300);
      interval_end();
      read_shadow(1);
      steps(80);
      finish_run();
    endtask

    task run_tables();
      int bin;
      int group;
      start(60000);
      program_workload_groups();
      write_maps(0, BIN_COUNT, 0, 64);
      set_over(64'h0F0F_0F0F_0F0F_0F0F);
      quiet(12);
      traffic_on = 1;
      busy_percent = 100;
      length_max = 9000;

      for (int round = 0; round < 40; round++) begin
        bin = pick(0, 2047);
        write_map_live(bin, pick(0, 63));
        read_table(2, bin);
        group = traffic_groups[pick(0, traffic_groups.size() - 1)];
        read_table(0, group);
        if (round % 4 == 3 && group != 3) begin
          int count;
          count = pick(1, 200);
          write_group_live(group, make_group(pick(0, 2048 - count), count, pick(0, 7), pick(0, 63)));
          read_table(0, group);
        end
        steps(pick(0, 20));
      end
      interval_end();
      read_shadow(1);
      finish_run();
    endtask

    // March C- over the collars
    task march(bit write, bit data, int address);
      port.bist_valid = 1'b1;
      port.bist_write = write;
      port.bist_data = data;
      port.bist_addr = 8'(address);
      step();
    endtask

    // The pass ends on reads of the background because a stamp scan whose
    // read fell in BIST mode writes back what the macro last read.
    task fill_macros(bit data);
      port.bist_mode = 1'b1;
      steps(4);
      for (int address = 0; address < 256; address++)
        march(1, data, address);
      for (int address = 0; address < 256; address++)
        march(0, data, address);
      steps(4);
      port.bist_mode = 1'b0;
      steps(4);
    endtask

    // descriptors with one idle cycle in every eight
    task send_hits(int hit_groups[$], int hit_bins[$], int hit_lengths[$]);
      int n;
      n = cycle + 10;
      foreach (hit_bins[index]) begin
        if (n % 8 == 0)
          n++;
        forced[n] = descriptor_for_bin(hit_groups[index], hit_bins[index], hit_lengths[index]);
        n++;
      end
      while (cycle < n + 20)
        step();
    endtask

    task run_bist();
      int fault_index;
      logic [10:0] expected_fail;
      int hit_groups[$];
      int hit_bins[$];
      int hit_lengths[$];
      int drop[$];
      start(20000);
      // planted macro fault
      expected_fail = '0;
      if ($value$plusargs("fault_index=%d", fault_index))
        expected_fail[fault_index] = 1'b1;
      bist_run = 1;
      quiet(12);

      // group table addresses told apart by their contents
      if (expected_fail == '0) begin
        write_group(1, '1);
        write_group(3, '1);
        port.bist_mode = 1'b1;
        steps(4);
        port.bist_clear = 1'b1;
        step();
        for (int address = 0; address < 4; address++)
          march(0, address % 2, address);
        steps(12);
        if (port.bist_fail[0] !== 1'b0)
          bench_error("group table collar read the wrong address");
        march(0, 0, 1);
        steps(12);
        if (port.bist_fail[0] !== 1'b1)
          bench_error("group table collar missed a wrong word");
      end

      port.bist_mode = 1'b1;
      steps(4);
      port.bist_clear = 1'b1;
      step();
      for (int address = 0; address < 256; address++)
        march(1, 0, address);
      for (int address = 0; address < 256; address++) begin
        march(0, 0, address);
        march(1, 1, address);
      end
      for (int address = 0; address < 256; address++) begin
        march(0, 1, address);
        march(1, 0, address);
      end
      for (int address = 255; address >= 0; address--) begin
        march(0, 0, address);
        march(1, 1, address);
      end
      for (int address = 255; address >= 0; address--) begin
        march(0, 1, address);
        march(1, 0, address);
      end
      for (int address = 0; address < 256; address++)
        march(0, 0, address);
      steps(12);
      if (port.bist_fail !== expected_fail)
        bench_error($sformatf("March C- gave fail flags %b, expected %b", port.bist_fail, expected_fail));
      if (expected_fail != '0)
        finish_run();

      // comparators on a wrong background
      for (int address = 0; address < 4; address++)
        march(0, 1, address);
      steps(12);
      if (port.bist_fail !== '1)
        bench_error($sformatf("read of ones over zeros left flags clear: %b", port.bist_fail));
      port.bist_clear = 1'b1;
      step();
      steps(4);
      if (port.bist_fail !== '0)
        bench_error($sformatf("bist_clear left flags set: %b", port.bist_fail));
      scoreboard.bist_done(cycle + 1);

      // one-cycle resets with a failing read in flight
      for (int lead = -1; lead < 3; lead++) begin
        port.bist_valid = 1'b1;
        port.bist_write = 1'b0;
        port.bist_data = 1'b1;
        port.bist_addr = 8'(8 + lead);
        if (lead >= 0)
          steps(lead + 1);
        reset_core(1, 1);
        steps(8);
        if (port.bist_fail !== '0)
          bench_error($sformatf("fail flags %b after a core reset, read %0d cycles before it", port.bist_fail, lead));
        wait_ready();
        port.bist_mode = 1'b1;
        steps(2);
      end
      port.bist_mode = 1'b0;
      bist_run = 0;
      steps(4);

      for (int g = 0; g < 8; g++)
        read_table(0, g * 37);
      for (int b = 0; b < 8; b++)
        read_table(2, b * 255);
      for (int g = 0; g < GROUP_COUNT; g++)
        traffic_groups.push_back(g);
      traffic_on = 1;
      steps(300);
      traffic_on = 0;
      steps(20);

      // counts zeroed by BIST within an interval fall through a full list
      write_group(100, make_group(512, 256, 2));
      set_over(64'h1);
      hit_groups.delete();
      hit_bins.delete();
      hit_lengths.delete();
      for (int index = 0; index < LIST_DEPTH; index++) begin
        hit_groups.push_back(100);
        hit_bins.push_back(512 + 3 * index);
        hit_lengths.push_back(16000 - 200 * index);
        write_map(512 + 3 * index, 0);
      end
      write_map(752, 0);
      write_map(755, 0);
      send_hits(hit_groups, hit_bins, hit_lengths);
      fill_macros(0);
      scoreboard.bist_done(cycle + 1);
      write_group(100, make_group(512, 256, 2));

      // head k falls to just below the entry first placed at drop[k], level with it for k = 3
      drop = '{67, 24, LIST_DEPTH, 50, 8, 60, 12, 69, 35, 44};
      hit_groups.delete();
      hit_bins.delete();
      hit_lengths.delete();
      foreach (drop[k]) begin
        hit_groups.push_back(100);
        hit_bins.push_back(512 + 3 * k);
        hit_lengths.push_back(16000 - 200 * drop[k] - (k == 3 ? 0 : 100));
      end
      // two climbs from the end, a candidate lighter than the full list, and one that pushes out the last
      hit_groups = {hit_groups, 100, 100, 100, 100};
      hit_bins = {hit_bins, 725, 722, 752, 755};
      hit_lengths = {hit_lengths, 5000, 16383, 30, 9999};
      send_hits(hit_groups, hit_bins, hit_lengths);
      interval_end();
      read_shadow(LIST_DEPTH);

      // the reset clears every flag bank under a background of ones
      hit_groups.delete();
      hit_bins.delete();
      hit_lengths.delete();
      for (int g = 0; g < 64; g++) begin
        write_group(g, make_group(32 * g, 32, g % 8));
        hit_groups.push_back(g);
        hit_bins.push_back(32 * g + (7 * g + 3) % 32);
        hit_lengths.push_back(300 + g);
      end
      send_hits(hit_groups, hit_bins, hit_lengths);
      reset_core(3);
      wait_ready();
      // A flag kept through the reset would add to a count of all ones. The
      // model is not told of this background, since its counts restart anyway.
      fill_macros(1);
      for (int g = 0; g < 64; g++) begin
        write_group(g, make_group(32 * g, 32, g % 8));
        write_map(hit_bins[g], 0);
        hit_lengths[g] = 500 + g;
      end
      send_hits(hit_groups, hit_bins, hit_lengths);
      while (cycle + 1 - last_pulse < 256)
        step();
      interval_end();
      read_shadow(64);
      finish_run();
    endtask

    function new(virtual ecmp_slice_port port);
      this.port = port;
    endfunction

    task run();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      case (test_name)
        "workload": run_workload();
        "same_bin": run_same_bin();
        "interval": run_interval();
        "move": run_move();
        "two_moves": run_two_moves();
        "duplicate": run_duplicate();
        "invalid": run_invalid();
        "saturation": run_saturation();
        "idle": run_idle();
        "reset": run_reset();
        "tables": run_tables();
        "bist": run_bist();
        default: begin
          $display("BENCH FAIL unknown test %s", test_name);
          $finish;
        end
      endcase
    endtask
  endclass

  logic core_clk;
  ecmp_slice_port port (core_clk);
  slice_bench bench;

  ecmp_slice dut (
    .core_clk(core_clk),
    .core_rst_n(port.core_rst_n),
    .west_valid(port.west_valid),
    .west_desc(port.west_desc),
    .east_valid(port.east_valid),
    .east_result(port.east_result),
    .cfg_gap(port.cfg_gap),
    .tbl_valid(port.tbl_valid),
    .tbl_op(port.tbl_op),
    .tbl_addr(port.tbl_addr),
    .tbl_wdata(port.tbl_wdata),
    .tbl_done(port.tbl_done),
    .tbl_rdata(port.tbl_rdata),
    .ivl_end(port.ivl_end),
    .ivl_tick(port.ivl_tick),
    .link_over(port.link_over),
    .link_valid(port.link_valid),
    .link_index(port.link_index),
    .link_bytes(port.link_bytes),
    .list_pop(port.list_pop),
    .list_valid(port.list_valid),
    .list_bin(port.list_bin),
    .list_weight(port.list_weight),
    .list_member(port.list_member),
    .list_set(port.list_set),
    .move_arm(port.move_arm),
    .move_bin(port.move_bin),
    .move_old(port.move_old),
    .move_new(port.move_new),
    .move_tag(port.move_tag),
    .move_report(port.move_report),
    .move_idle(port.move_idle),
    .move_weight(port.move_weight),
    .move_decide(port.move_decide),
    .move_commit(port.move_commit),
    .bist_mode(port.bist_mode),
    .bist_valid(port.bist_valid),
    .bist_write(port.bist_write),
    .bist_addr(port.bist_addr),
    .bist_data(port.bist_data),
    .bist_clear(port.bist_clear),
    .bist_fail(port.bist_fail),
    .scan_en(port.scan_en),
    .scan_mode(port.scan_mode),
    .scan_in(port.scan_in),
    .scan_out(port.scan_out)
  );

  // clock

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.727;
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    bench = new(port);
    bench.run();
  end

  initial begin
    #1;
    #(period_ns * 300000.0);
    $display("BENCH FAIL watchdog on simulated time");
    $finish;
  end

endmodule
