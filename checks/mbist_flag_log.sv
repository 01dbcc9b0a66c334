module mbist_flag_log (
  input logic        fabric_clk,
  input logic        ahb_hsel,
  input logic [15:0] ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic        ahb_hready,
  input logic        ahb_hresp,
  input logic [31:0] ahb_hrdata
);

  localparam logic [15:0] MBIST_FAIL0 = 16'h0034;

  bit         data_phase = 1'b0;
  logic [1:0] word;
  logic [2:0] words_seen = '0;
  logic [65:0] flags;

  // read data is taken at the edge that ends the data phase, as the master does
  always @(posedge fabric_clk) begin
    if (data_phase && ahb_hready === 1'b1) begin
      data_phase = 1'b0;
      if (ahb_hresp === 1'b0) begin
        case (word)
          2'd0: begin
            flags[31:0] = ahb_hrdata;
            words_seen = 3'b001;
          end
          2'd1: begin
            flags[63:32] = ahb_hrdata;
            words_seen = words_seen == 3'b001 ? 3'b011 : 3'b000;
          end
          default: begin
            flags[65:64] = ahb_hrdata[1:0];
            if (words_seen == 3'b011)
              print_flags();
            words_seen = '0;
          end
        endcase
      end
    end

    // address phase of a read of MBIST_FAIL0 to 2
    if (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1) begin
      data_phase = ahb_hwrite === 1'b0 && ahb_haddr >= MBIST_FAIL0 && ahb_haddr < MBIST_FAIL0 + 16'd12;
      word = 2'((ahb_haddr - MBIST_FAIL0) >> 2);
    end else if (ahb_hready === 1'b1) begin
      data_phase = 1'b0;
    end
  end

  function automatic void print_flags();
    string set;
    set = "";
    for (int index = 0; index < 66; index++)
      if (flags[index] !== 1'b0)
        set = {set, $sformatf(" %0d", index)};
    $display("MBIST FLAGS %017h set:%s", flags, set.len() > 0 ? set : " none");
  endfunction

endmodule

bind ecmp_top_tb mbist_flag_log flag_log (.*);
