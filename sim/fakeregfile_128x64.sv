module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk
);

  logic [63:0] mem [128];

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

  // read and write of one word at one edge
  logic collide;

  assign collide = ren_in && wen_in && (raddr_in == waddr_in);

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (collide) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= faulty ? (mem[raddr_in] & ~(64'd1 << fault_bit)) | (64'(fault_value != 0) << fault_bit) : mem[raddr_in];
      end
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
