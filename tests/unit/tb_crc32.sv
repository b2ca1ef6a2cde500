// =============================================================================
// tb_crc32.sv : byte-masked CRC-32 step unit testbench
// =============================================================================

`timescale 1ns/1ps

module tb_crc32;

  logic [31:0]  crc_in;
  logic [127:0] data;
  logic [4:0]   bytes;
  logic [15:0]  byte_valid;
  logic [31:0]  crc_out;
  logic         residue_ok;

  epb_crc32_128 u_crc32 (
    .crc_in     (crc_in),
    .data       (data),
    .byte_valid (byte_valid),
    .crc_out    (crc_out),
    .residue_ok (residue_ok)
  );

  // Bit-serial reference, reflected polynomial
  function automatic logic [31:0] crc_byte(logic [31:0] state, logic [7:0] value);
    logic [31:0] next;
    next = state ^ {24'd0, value};
    for (int i = 0; i < 8; i++) begin
      next = next[0] ? ((next >> 1) ^ 32'hEDB8_8320) : (next >> 1);
    end
    return next;
  endfunction

  int          errors = 0;
  int          residue_hits = 0;
  logic [31:0] expected;
  logic [31:0] truth;
  logic [7:0]  frame [$];
  logic [31:0] crc;
  int          length;
  int          split;

  assign byte_valid = 16'((17'd1 << bytes) - 17'd1);

  initial begin
    // Check value of the standard: "123456789" gives CBF43926 after xorout
    crc = 32'hFFFF_FFFF;
    data   = '0;
    data[71:0] = {8'h39, 8'h38, 8'h37, 8'h36, 8'h35, 8'h34, 8'h33, 8'h32, 8'h31};
    crc_in = 32'hFFFF_FFFF;
    bytes  = 5'd9;
    #1;
    truth = 32'hFFFF_FFFF;
    for (int i = 0; i < 9; i++) begin
      truth = crc_byte(truth, data[8*i +: 8]);
    end
    if (~truth != 32'hCBF4_3926) begin
      $display("ERROR: reference check value %08x", ~truth);
      errors++;
    end
    expected = truth;
    for (int i = 9; i < 16; i++) begin
      expected = crc_byte(expected, 8'd0);
    end
    if (crc_out != expected) begin
      $display("ERROR: check string gives %08x, expected %08x", crc_out, expected);
      errors++;
    end

    // Random words: the register after n bytes and 16 - n zero bytes
    for (int t = 0; t < 20000; t++) begin
      crc_in = $urandom();
      data   = {$urandom(), $urandom(), $urandom(), $urandom()};
      bytes  = 5'(1 + ($urandom() % 16));
      #1;
      truth = crc_in;
      for (int i = 0; i < int'(bytes); i++) begin
        truth = crc_byte(truth, data[8*i +: 8]);
      end
      expected = truth;
      for (int i = int'(bytes); i < 16; i++) begin
        expected = crc_byte(expected, 8'd0);
      end
      if (crc_out != expected || residue_ok != (truth == 32'hDEBB_20E3)) begin
        $display("ERROR: crc_in %08x bytes %0d: out %08x residue %0b, expected %08x %0b",
                 crc_in, bytes, crc_out, residue_ok, expected, truth == 32'hDEBB_20E3);
        errors++;
      end
    end

    // Frames with a good FCS ending at every byte count of the last word
    for (int t = 0; t < 2000; t++) begin
      length = 20 + ($urandom() % 60);
      frame.delete();
      for (int i = 0; i < length - 4; i++) begin
        frame.push_back(8'($urandom()));
      end
      crc = 32'hFFFF_FFFF;
      foreach (frame[i]) begin
        crc = crc_byte(crc, frame[i]);
      end
      crc = ~crc;
      for (int i = 0; i < 4; i++) begin
        frame.push_back(crc[8*i +: 8]);
      end
      if (t % 2 == 1) begin
        split = $urandom() % length;
        frame[split] = frame[split] ^ 8'h10;
      end

      split  = 1 + (t % 16);
      crc_in = 32'hFFFF_FFFF;
      for (int i = 0; i < length - split; i++) begin
        crc_in = crc_byte(crc_in, frame[i]);
      end
      data = {$urandom(), $urandom(), $urandom(), $urandom()};
      for (int i = 0; i < split; i++) begin
        data[8*i +: 8] = frame[length - split + i];
      end
      bytes = 5'(split);
      #1;
      if (residue_ok != (t % 2 == 0)) begin
        $display("ERROR: frame of %0d bytes ending with %0d: residue_ok %0b", length, split, residue_ok);
        errors++;
      end
      residue_hits += int'(residue_ok);
    end

    $display("residue matches %0d", residue_hits);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
