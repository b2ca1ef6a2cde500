// =============================================================================
// tb_passthrough.sv : fabric pass-through unit testbench
// =============================================================================

`timescale 1ns/1ps

module tb_passthrough;

  logic         clk = 1'b0;
  logic [575:0] pt_in = '0;
  logic [575:0] pt_out;
  logic [575:0] history [$];
  int           errors = 0;

  always #0.5 clk = ~clk;

  epb_passthrough u_passthrough (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  initial begin
    for (int t = 0; t < 500; t++) begin
      @(negedge clk);
      for (int w = 0; w < 18; w++) begin
        pt_in[32*w +: 32] = $urandom();
      end
      history.push_back(pt_in);
      @(posedge clk);
      #0.1;
      // Exactly two register stages
      if (history.size() >= 2 && pt_out !== history[history.size() - 2]) begin
        $display("ERROR: cycle %0d output is not the input of two cycles before", t);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
