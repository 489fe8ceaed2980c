// Unknown control outputs after the shortest resets
module xcheck_tb;
  timeunit 1ns;
  timeprecision 10ps;

  localparam int IDLE_CYCLES = 1000;
  localparam int FRAME_LEAD = 700;
  localparam int LINE_PERIOD = 300;
  localparam int LINES = 4;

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
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic test_mode = 0;
  logic scan_en = 0;
  // scan_in stays unknown, so any path from it to an output in function mode shows up.
  logic [31:0] scan_in = 'x;
  logic [31:0] scan_out;

  assign hready = hreadyout;

  scaler dut (.*);

  // The clocks are unrelated, so hclk starts a few nanoseconds late.
  always #4 clk = !clk;
  initial begin
    #3;
    forever #10 hclk = !hclk;
  end

  int failures = 0;
  int clk_checks = 0;
  int hclk_checks = 0;
  int lines_seen = 0;
  int reads_seen = 0;
  bit clk_judged = 0;
  bit hclk_judged = 0;
  bit done = 0;

  function automatic void report(string name);
    failures++;
    if (failures <= 20)
      $display("%0.1f ns: %s unknown", $realtime, name);
  endfunction

  // checks, just ahead of each rising edge
  always @(negedge clk) begin
    if (clk_judged && !done) begin
      clk_checks++;
      if ($isunknown(host_ready))
        report("host_ready");
      if ($isunknown(gram_rd_en))
        report("gram_rd_en");
      if ($isunknown(gram_wr_en))
        report("gram_wr_en");
      if ($isunknown(sd_valid))
        report("sd_valid");
      if ($isunknown(sd_line))
        report("sd_line");
      if ($isunknown(scan_out))
        report("scan_out");
      lines_seen += int'(sd_line === 1'b1);
      reads_seen += int'(gram_rd_en === 1'b1);
    end
  end

  always @(negedge hclk) begin
    if (hclk_judged && !done) begin
      hclk_checks++;
      if ($isunknown(hreadyout))
        report("hreadyout");
      if ($isunknown(hresp))
        report("hresp");
    end
  end

  // Inputs change 1 ns after their clock edge.
  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(posedge hclk);
    hsel <= #1 1;
    htrans <= #1 2'b10;
    hwrite <= #1 1;
    hsize <= #1 3'd2;
    haddr <= #1 address;
    @(posedge hclk);
    hsel <= #1 0;
    htrans <= #1 2'b00;
    hwdata <= #1 data;
    @(posedge hclk);
  endtask

  task automatic frame();
    @(posedge clk);
    tcon_frame_start <= #1 1;
    @(posedge clk);
    tcon_frame_start <= #1 0;
    repeat (FRAME_LEAD) @(posedge clk);
    repeat (LINES) begin
      tcon_line_start <= #1 1;
      @(posedge clk);
      tcon_line_start <= #1 0;
      repeat (LINE_PERIOD - 1) @(posedge clk);
    end
  endtask

  // resets at their shortest
  initial begin
    fork
      begin
        repeat (4) @(posedge clk);
        rst_n <= #1 1;
        clk_judged = 1;
      end
      begin
        repeat (8) @(posedge hclk);
        hresetn <= #1 1;
        hclk_judged = 1;
      end
    join

    // idle inputs
    repeat (IDLE_CYCLES) @(posedge clk);

    // A frame with the reset register set, whose line starts are ignored, then one with ENABLE set.
    frame();
    if (lines_seen != 0) begin
      $display("%0d lines sent while ENABLE is 0", lines_seen);
      failures++;
    end
    ahb_write(12'h000, 32'h1);
    ahb_write(12'h004, 32'h1);
    repeat (100) @(posedge clk);
    frame();
    repeat (IDLE_CYCLES) @(posedge clk);
    done = 1;

    if (lines_seen != LINES || reads_seen == 0) begin
      $display("the enabled frame sent %0d lines of %0d with %0d GRAM reads", lines_seen, LINES, reads_seen);
      failures++;
    end
    if (failures == 0) begin
      $display("XCHECK PASS: %0d clk and %0d hclk cycles, %0d lines, %0d GRAM reads", clk_checks, hclk_checks,
               lines_seen, reads_seen);
    end else begin
      $display("XCHECK FAIL: %0d unknown or missing values in %0d clk and %0d hclk cycles", failures, clk_checks,
               hclk_checks);
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
