`timescale 1ns/1ps

module reset_top_tb;

  localparam int RESET_CYCLES = 32;
  localparam int CHECK_FROM = 8;
  localparam int RUN_CYCLES = 400;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #0.3635 core_clk = !core_clk;
  always #1.0 fabric_clk = !fabric_clk;

  logic [5:0] east_valid;
  logic       ahb_hreadyout;
  logic       ahb_hresp;
  logic       mbist_done;
  logic       mbist_fail;

  // every input is held at a known value, so any X comes from a register
  ecmp_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .west0_valid   (1'b0),
    .west0_desc    ('0),
    .west1_valid   (1'b0),
    .west1_desc    ('0),
    .west2_valid   (1'b0),
    .west2_desc    ('0),
    .west3_valid   (1'b0),
    .west3_desc    ('0),
    .west4_valid   (1'b0),
    .west4_desc    ('0),
    .west5_valid   (1'b0),
    .west5_desc    ('0),
    .east0_valid   (east_valid[0]),
    .east0_result  (),
    .east1_valid   (east_valid[1]),
    .east1_result  (),
    .east2_valid   (east_valid[2]),
    .east2_result  (),
    .east3_valid   (east_valid[3]),
    .east3_result  (),
    .east4_valid   (east_valid[4]),
    .east4_result  (),
    .east5_valid   (east_valid[5]),
    .east5_result  (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .mbist_en      (1'b0),
    .scan_in       ('0),
    .scan_out      (),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  x_watch #(
    .WIDTH (8),
    .NAMES ('{"east0_valid", "east1_valid", "east2_valid", "east3_valid", "east4_valid", "east5_valid",
              "mbist_done", "mbist_fail"})
  ) core_watch (
    .clock  (core_clk),
    .signal ({mbist_fail, mbist_done, east_valid})
  );

  x_watch #(
    .WIDTH (2),
    .NAMES ('{"ahb_hreadyout", "ahb_hresp"})
  ) fabric_watch (
    .clock  (fabric_clk),
    .signal ({ahb_hresp, ahb_hreadyout})
  );

  // both resets from time 0, released on falling edges of their own clocks
  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES / 2) @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join
  end

  initial begin
    repeat (CHECK_FROM) @(negedge core_clk);
    core_watch.enabled = 1'b1;
    fabric_watch.enabled = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM + RUN_CYCLES) @(negedge core_clk);
    x_watch_summary();
    $finish;
  end

  function automatic void x_watch_summary();
    int unsigned samples = core_watch.samples + fabric_watch.samples;
    int unsigned unknown = core_watch.unknown + fabric_watch.unknown;
    int unsigned at_start = core_watch.unknown_at_start + fabric_watch.unknown_at_start;
    $display("reset check: %0d unknown before reset, %0d samples after, %0d unknown", at_start, samples, unknown);
    if (at_start == 0) begin
      $error("control outputs known before reset, so the run did not start from X");
    end else if (unknown != 0 || core_watch.samples == 0 || fabric_watch.samples == 0) begin
      $error("control outputs unknown after reset");
    end else begin
      $display("RESET CHECK PASS");
    end
  endfunction

endmodule
