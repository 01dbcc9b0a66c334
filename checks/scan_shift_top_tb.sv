`timescale 1ns/1ps

module scan_shift_top_tb;

  logic        clock;
  logic [53:0] scan_in;
  logic [53:0] scan_out;

  scan_shift #(.CHAINS(54)) shift (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // both clocks shift together, because no chain crosses between them
  ecmp_top dut (
    .core_clk      (clock),
    .core_rst_n    (1'b0),
    .fabric_clk    (clock),
    .fabric_rst_n  (1'b0),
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
    .east0_valid   (),
    .east0_result  (),
    .east1_valid   (),
    .east1_result  (),
    .east2_valid   (),
    .east2_result  (),
    .east3_valid   (),
    .east3_result  (),
    .east4_valid   (),
    .east4_result  (),
    .east5_valid   (),
    .east5_result  (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .mbist_en      (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_done    (),
    .mbist_fail    ()
  );

endmodule
