`timescale 1ns/1ps

module reset_slice_tb;

  localparam int RESET_CYCLES = 32;
  localparam int CHECK_FROM = 8;
  localparam int RUN_CYCLES = 400;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #0.3635 core_clk = !core_clk;

  logic        east_valid;
  logic        tbl_done;
  logic        link_valid;
  logic        list_valid;
  logic        move_report;
  logic [10:0] bist_fail;

  ecmp_slice dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .west_valid  (1'b0),
    .west_desc   ('0),
    .east_valid  (east_valid),
    .east_result (),
    .cfg_gap     ('0),
    .tbl_valid   (1'b0),
    .tbl_op      ('0),
    .tbl_addr    ('0),
    .tbl_wdata   ('0),
    .tbl_done    (tbl_done),
    .tbl_rdata   (),
    .ivl_end     (1'b0),
    .ivl_tick    ('0),
    .link_over   ('0),
    .link_valid  (link_valid),
    .link_index  (),
    .link_bytes  (),
    .list_pop    (1'b0),
    .list_valid  (list_valid),
    .list_bin    (),
    .list_weight (),
    .list_member (),
    .list_set    (),
    .move_arm    (1'b0),
    .move_bin    ('0),
    .move_old    ('0),
    .move_new    ('0),
    .move_tag    ('0),
    .move_report (move_report),
    .move_idle   (),
    .move_weight (),
    .move_decide (1'b0),
    .move_commit (1'b0),
    .bist_mode   (1'b0),
    .bist_valid  (1'b0),
    .bist_write  (1'b0),
    .bist_addr   ('0),
    .bist_data   (1'b0),
    .bist_clear  (1'b0),
    .bist_fail   (bist_fail),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  x_watch #(
    .WIDTH (16),
    .NAMES ('{"east_valid", "tbl_done", "link_valid", "list_valid", "move_report",
              "bist_fail[0]", "bist_fail[1]", "bist_fail[2]", "bist_fail[3]", "bist_fail[4]", "bist_fail[5]",
              "bist_fail[6]", "bist_fail[7]", "bist_fail[8]", "bist_fail[9]", "bist_fail[10]"})
  ) watch (
    .clock  (core_clk),
    .signal ({bist_fail, move_report, list_valid, link_valid, tbl_done, east_valid})
  );

  initial begin
    repeat (CHECK_FROM) @(negedge core_clk);
    watch.enabled = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge core_clk);
    $display("reset check: %0d unknown before reset, %0d samples after, %0d unknown",
             watch.unknown_at_start, watch.samples, watch.unknown);
    if (watch.unknown_at_start == 0) begin
      $error("control outputs known before reset, so the run did not start from X");
    end else if (watch.unknown != 0 || watch.samples == 0) begin
      $error("control outputs unknown after reset");
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  end

endmodule
