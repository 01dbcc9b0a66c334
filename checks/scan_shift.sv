`timescale 1ns/1ps

module scan_shift #(
  parameter int CHAINS = 8
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int PERIOD = 10;

  int unsigned cycles;
  int unsigned length [CHAINS];
  logic        inverting [CHAINS];
  int unsigned errors [CHAINS];
  logic [31:0] lfsr [CHAINS];
  bit          sent [CHAINS][$];

  function automatic logic [31:0] step(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // Each chain gets its own sequence, so two chains crossed or merged in
  // the layout do not pass.
  task automatic drive_next();
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = step(lfsr[c]);
      scan_in[c] = lfsr[c][0];
      sent[c].push_back(lfsr[c][0]);
    end
  endtask

  // Edge e captures bit e-1 into the first flop, so the output of a chain
  // of L flops is first known after edge L and then carries bit e-L.
  task automatic sample(int unsigned edge_count);
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0) begin
        if (!$isunknown(scan_out[c])) begin
          length[c] = edge_count;
          inverting[c] = scan_out[c] ^ sent[c][0];
        end
      end else if ($isunknown(scan_out[c]) || scan_out[c] !== (sent[c][edge_count - length[c]] ^ inverting[c])) begin
        errors[c]++;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift: no +cycles");
    end
    clock = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
      errors[c] = 0;
      lfsr[c] = 32'h1234_5678 + 32'h9E37_79B9 * (c + 1);
    end
    drive_next();

    for (int unsigned edge_count = 1; edge_count <= cycles; edge_count++) begin
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
      sample(edge_count);
      drive_next();
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d flops %0d %s errors %0d compared %0d", c, length[c],
               length[c] == 0 ? "unknown" : inverting[c] ? "inverting" : "true",
               errors[c], length[c] == 0 ? 0 : cycles - length[c]);
    end
    $display("scan shift done after %0d edges", cycles);
    $finish;
  end

endmodule
