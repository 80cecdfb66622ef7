// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // chain count, register count and the instance come from the netlist
  `include "scan_shift_setup.svh"

  localparam real HALF_PERIOD = 20.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  logic pattern [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES + 1];
  int unsigned state [CHAINS];
  int length [CHAINS];
  int failures = 0;
  int total = 0;
  int longest = 0;

  always #(HALF_PERIOD) clock = ~clock;

  // Draw one pattern bit a cycle for each chain
  function automatic logic next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][7];
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = next_bit(chain);
      end
    end
    $display("scan_shift: %0d chains, %0d registers in the netlist, %0d shift cycles at %0.0f ns",
             CHAINS, REGISTERS, CYCLES, 2 * HALF_PERIOD);

    // Shift from an unknown state, each bit set up half a cycle before its edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      @(posedge clock);
      @(negedge clock);
      if (cycle % 500 == 499) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      observed[chain][CYCLES] = scan_out[chain];
    end

    // A chain of N registers shows N unknown bits, then the pattern N cycles late
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      mismatches = 0;
      length[chain] = -1;
      for (int cycle = 0; cycle <= CYCLES; cycle++) begin
        if (!$isunknown(observed[chain][cycle])) begin
          length[chain] = cycle;
          break;
        end
      end
      if (length[chain] < 0) begin
        $display("scan_shift: chain %0d FAIL, scan_out[%0d] stays unknown for %0d cycles", chain, chain, CYCLES);
        failures++;
        continue;
      end
      for (int cycle = length[chain]; cycle < CYCLES; cycle++) begin
        if (observed[chain][cycle] !== pattern[chain][cycle - length[chain]]) begin
          if (mismatches < 3) begin
            $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected bit %0d of the pattern, %b",
                     chain, cycle, observed[chain][cycle], cycle - length[chain],
                     pattern[chain][cycle - length[chain]]);
          end
          mismatches++;
        end
      end
      if (CYCLES - length[chain] < MIN_COMPARED) begin
        $display("scan_shift: chain %0d FAIL, only %0d bits compared after %0d registers",
                 chain, CYCLES - length[chain], length[chain]);
        failures++;
      end else if (mismatches > 0) begin
        $display("scan_shift: chain %0d FAIL, %0d registers, %0d of %0d bits differ", chain, length[chain],
                 mismatches, CYCLES - length[chain]);
        failures++;
      end else begin
        $display("scan_shift: chain %0d %5d registers, %0d bits out as shifted in", chain, length[chain],
                 CYCLES - length[chain]);
      end
      total += length[chain];
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // Every register of the netlist must lie on exactly one chain
    if (failures == 0 && total != REGISTERS) begin
      $display("scan_shift: FAIL, the chains hold %0d registers, the netlist has %0d", total, REGISTERS);
      failures++;
    end
    if (failures == 0) begin
      $display("scan_shift: PASS, %0d chains hold all %0d registers, the longest %0d", CHAINS, total, longest);
    end else begin
      $error("scan_shift: FAIL, %0d of %0d chains or totals wrong", failures, CHAINS);
    end
    $finish;
  end

endmodule
