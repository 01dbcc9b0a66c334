module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [256];

  // planted read fault for the BIST testbench
  string fault_text;
  int    fault_bit;
  int    fault_value;
  bit    faulty;

  function automatic bit path_matches(string path, string pattern);
    int position;
    int start;
    string part;
    position = 0;
    start = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == "*") begin
        part = pattern.substr(start, i - 1);
        if (part.len() > 0) begin
          int found;
          found = -1;
          for (int j = position; j + part.len() <= path.len(); j++) begin
            if (path.substr(j, j + part.len() - 1) == part) begin
              found = j;
              break;
            end
          end
          if (found < 0) begin
            return 1'b0;
          end
          position = found + part.len();
        end
        start = i + 1;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    faulty = 1'b0;
    fault_bit = 0;
    fault_value = 1;
    if ($value$plusargs("fault_macro=%s", fault_text)) begin
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      faulty = path_matches($sformatf("%m"), fault_text);
      if (faulty) begin
        $display("macro fault: %m read bit %0d stuck at %0d", fault_bit, fault_value);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= faulty ? (mem[addr_in] & ~(32'd1 << fault_bit)) | (32'(fault_value != 0) << fault_bit) : mem[addr_in];
      end
    end
  end

endmodule
