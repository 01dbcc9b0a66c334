`timescale 1ns/1ps

module scan_shift_slice_tb;

  logic       clock;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scan_shift #(.CHAINS(8)) shift (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // functional inputs are held low, they do not reach the flops in shift
  ecmp_slice dut (
    .core_clk    (clock),
    .core_rst_n  (1'b0),
    .west_valid  (1'b0),
    .west_desc   ('0),
    .east_valid  (),
    .east_result (),
    .cfg_gap     ('0),
    .tbl_valid   (1'b0),
    .tbl_op      ('0),
    .tbl_addr    ('0),
    .tbl_wdata   ('0),
    .tbl_done    (),
    .tbl_rdata   (),
    .ivl_end     (1'b0),
    .ivl_tick    ('0),
    .link_over   ('0),
    .link_valid  (),
    .link_index  (),
    .link_bytes  (),
    .list_pop    (1'b0),
    .list_valid  (),
    .list_bin    (),
    .list_weight (),
    .list_member (),
    .list_set    (),
    .move_arm    (1'b0),
    .move_bin    ('0),
    .move_old    ('0),
    .move_new    ('0),
    .move_tag    ('0),
    .move_report (),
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
    .bist_fail   (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
