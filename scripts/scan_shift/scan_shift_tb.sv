`timescale 1ns/1ps

module scan_shift_tb;
  `include "scan_dut.svh"

  localparam real PERIOD = 40.0;
  localparam int HEAD = 64;
  localparam int PATTERN = HEAD + CHAINS + MAX_LENGTH + 1;

  // 0011 repeated, then one 1 at a place of its own in each chain, then zeros at least a chain long
  function automatic logic pattern_bit(int chain, int index);
    if (index < HEAD)
      return index % 4 >= 2;
    return index == HEAD + chain;
  endfunction

  int errors [CHAINS];
  int checked [CHAINS];
  logic reset_level;

  initial begin
    // the resets may be asserted at the pins, since test mode must hold them inactive inside
    reset_level = !$test$plusargs("resets_asserted");
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    drive_resets(reset_level);
    drive_clocks(1'b0);
    drive_inputs();
    foreach (errors[chain]) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end

    // each pass: check what the shifts so far brought out, set the next bits, then one clock pulse
    for (int shift = 0; shift <= MAX_LENGTH + PATTERN; shift++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = shift - LENGTH[chain];
        if (index >= 0 && index < PATTERN) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern_bit(chain, index)) begin
            if (errors[chain] < 4)
              $display("chain %0d: after %0d shifts scan_out is %b, bit %0d of the pattern is %b",
                       chain, shift, scan_out[chain], index, pattern_bit(chain, index));
            errors[chain]++;
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = shift < PATTERN ? pattern_bit(chain, shift) : 1'b0;
      drive_inputs();
      #(PERIOD / 4);
      drive_clocks(1'b1);
      #(PERIOD / 2);
      drive_clocks(1'b0);
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d length %0d checked %0d bits errors %0d %s", chain, LENGTH[chain], checked[chain],
                 errors[chain], errors[chain] == 0 && checked[chain] == PATTERN ? "PASS" : "FAIL");
        if (errors[chain] != 0 || checked[chain] != PATTERN)
          failed++;
      end
      if (failed == 0)
        $display("SCAN SHIFT PASS %0d chains, resets %s", CHAINS, reset_level ? "inactive" : "asserted");
      else
        $display("SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
      $finish;
    end
  end
endmodule
