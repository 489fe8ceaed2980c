// Scan shift through every chain of the final netlist
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 10ps;

  localparam int CHAINS = 32;
  localparam int MAX_CYCLES = 4096;
  localparam int CHECKED_BITS = 128;
  localparam real PERIOD = 40.0;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic host_valid = 0;
  logic host_ready;
  logic [1:0] host_cmd = 0;
  logic [119:0] host_data = 0;
  logic gram_rd_en;
  logic [17:0] gram_rd_addr;
  logic [127:0] gram_rd_data = 0;
  logic gram_wr_en;
  logic [17:0] gram_wr_addr;
  logic [3:0] gram_wr_mask;
  logic [127:0] gram_wr_data;
  logic tcon_frame_start = 0;
  logic tcon_line_start = 0;
  logic sd_valid;
  logic sd_line;
  logic [119:0] sd_data;
  logic hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0] htrans = 0;
  logic hwrite = 0;
  logic [2:0] hsize = 0;
  logic [31:0] hwdata = 0;
  logic hready = 1;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [31:0] scan_in = 0;
  logic [31:0] scan_out;

  scaler dut (.*);

  // Both clocks run in phase, as the tester drives them in shift.
  always #(PERIOD / 2) begin
    clk = !clk;
    hclk = !hclk;
  end

  int length [CHAINS];
  bit invert [CHAINS];
  string clock [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  bit [31:0] state = 32'h1d87_2b41;
  int cycles = 0;
  int failures = 0;

  function automatic bit [31:0] next_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    // chain lengths from the netlist trace
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      length[chain] = -1;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value))
        length[chain] = value;
      if ($value$plusargs($sformatf("invert%0d=%%d", chain), value))
        invert[chain] = value[0];
      if (!$value$plusargs($sformatf("clock%0d=%%s", chain), clock[chain]))
        clock[chain] = "-";
      if (length[chain] < 1) begin
        $display("chain %0d: no length from the trace", chain);
        failures++;
      end
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
    end
    cycles += CHECKED_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("chains longer than %0d cycles", MAX_CYCLES - CHECKED_BITS);
      failures++;
      cycles = MAX_CYCLES;
    end

    // reset with both clocks running
    repeat (4) @(negedge clk);
    rst_n = 1;
    hresetn = 1;
    repeat (2) @(negedge clk);

    // Each negative edge first samples what the last rising edge shifted out, then drives the next bit.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          logic expected;
          expected = pattern[cycle - length[chain]][chain] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
      pattern[cycle] = next_word();
      scan_in = pattern[cycle];
    end

    // results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %-4s  length %4d  bits %4d  mismatches %4d", chain, clock[chain], length[chain],
               checked[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || checked[chain] < CHECKED_BITS)
        failures++;
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d failures", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
