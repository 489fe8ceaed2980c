// A reset of the clk domain soon after a commit's copy
//
// The specification keeps a commit pending through a reset that comes up to
// 11 clk cycles after the copy. For each distance and twenty hclk phases we
// commit ENABLE = 1, let a frame start copy it, reset the clk domain, and then
// require PENDING to read 1 and the next frame start to apply the set again.
// Without a reset, PENDING must fall within 8 hclk cycles.
`timescale 1ns/1ps
module commit_hold_tb;

  localparam real CLK_PERIOD = 7.0;
  localparam real HCLK_PERIOD = 20.0;
  localparam int WORD_CTRL = 0;
  localparam int WORD_COMMIT = 1;
  localparam int WORD_STATUS = 2;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic tcon_frame_start = 0;
  logic hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 0;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;

  scaler dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .host_valid(1'b0),
    .host_ready(),
    .host_cmd(2'd0),
    .host_data('0),
    .gram_rd_en(),
    .gram_rd_addr(),
    .gram_rd_data('0),
    .gram_wr_en(),
    .gram_wr_addr(),
    .gram_wr_mask(),
    .gram_wr_data(),
    .tcon_frame_start(tcon_frame_start),
    .tcon_line_start(1'b0),
    .sd_valid(),
    .sd_line(),
    .sd_data(),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'd2),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #1.3;
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  // bus transfers, one at a time
  task automatic ahb_write(int word, logic [31:0] data);
    @(posedge hclk);
    hsel <= #1 1;
    htrans <= #1 2'b10;
    hwrite <= #1 1;
    haddr <= #1 12'(4 * word);
    @(posedge hclk);
    hsel <= #1 0;
    htrans <= #1 2'b00;
    hwdata <= #1 data;
    @(posedge hclk);
  endtask

  task automatic ahb_read(int word, output logic [31:0] data);
    @(posedge hclk);
    hsel <= #1 1;
    htrans <= #1 2'b10;
    hwrite <= #1 0;
    haddr <= #1 12'(4 * word);
    @(posedge hclk);
    hsel <= #1 0;
    htrans <= #1 2'b00;
    @(posedge hclk);
    data = hrdata;
  endtask

  // The frame start is sampled at the second edge, whose time is kept.
  realtime frame_edge;

  task automatic frame_start();
    @(posedge clk);
    tcon_frame_start <= #1 1;
    @(posedge clk);
    frame_edge = $realtime;
    tcon_frame_start <= #1 0;
  endtask

  int failures = 0;
  int cases = 0;
  realtime slowest_fall = 0;

  // Without a reset, PENDING falls within 8 hclk cycles after the edge that
  // samples the frame start (interface specification, STATUS).
  task automatic fall_case(int shift);
    realtime fall;
    rst_n <= #1 0;
    hresetn <= #1 0;
    repeat (10) @(posedge hclk);
    rst_n <= #1 1;
    hresetn <= #1 1;
    repeat (4) @(posedge hclk);
    ahb_write(WORD_CTRL, 32'd1);
    ahb_write(WORD_COMMIT, 32'd1);
    repeat (4) @(posedge hclk);
    repeat (shift) @(posedge clk);
    frame_start();
    fork
      wait (!dut.u_ahb_regs.commit_pending);
      #(20 * HCLK_PERIOD);
    join_any
    disable fork;
    fall = $realtime - frame_edge;
    if (fall > slowest_fall)
      slowest_fall = fall;
    if (dut.u_ahb_regs.commit_pending || fall > 8 * HCLK_PERIOD) begin
      $display("shift %0d: PENDING fell %.1f ns after the frame start's edge", shift, fall);
      failures++;
    end
    cases++;
  endtask

  // Each case starts its frame some clk cycles later, which moves the copy
  // against hclk by 7 ns a cycle.
  task automatic one_case(int distance, int shift);
    logic [31:0] status;

    // both domains from reset, the active set at its reset values
    rst_n <= #1 0;
    hresetn <= #1 0;
    repeat (10) @(posedge hclk);
    rst_n <= #1 1;
    hresetn <= #1 1;
    repeat (4) @(posedge hclk);

    ahb_write(WORD_CTRL, 32'd1);
    ahb_write(WORD_COMMIT, 32'd1);
    repeat (4) @(posedge hclk);

    // the copy, then a reset of the shortest length at the given distance
    repeat (shift) @(posedge clk);
    // rst_n falls 1 ns after the edge that is the given number of edges past
    // the copy's edge.
    frame_start();
    fork
      wait (dut.u_cfg_sync.commit_ack);
      repeat (20) @(posedge clk);
    join_any
    disable fork;
    if (!dut.u_cfg_sync.commit_ack) begin
      $display("distance %0d, shift %0d: no copy after the frame start", distance, shift);
      failures++;
      return;
    end
    repeat (distance) @(posedge clk);
    rst_n <= #1 0;
    repeat (4) @(posedge clk);
    rst_n <= #1 1;

    // PENDING from the first hclk cycle after the reset
    ahb_read(WORD_STATUS, status);
    if (!status[0]) begin
      $display("distance %0d, shift %0d: PENDING reads 0 after the reset", distance, shift);
      failures++;
    end
    if (dut.u_cfg_sync.enable) begin
      $display("distance %0d, shift %0d: ENABLE is 1 before a frame start", distance, shift);
      failures++;
    end

    // the first frame start after the reset applies the set again
    repeat (10) @(posedge clk);
    frame_start();
    repeat (3) @(posedge clk);
    if (!dut.u_cfg_sync.enable) begin
      $display("distance %0d, shift %0d: the frame start after the reset applied nothing", distance, shift);
      failures++;
    end
    cases++;
  endtask

  initial begin
    for (int shift = 0; shift < 20; shift++) begin
      fall_case(shift);
      for (int distance = 1; distance <= 11; distance++)
        one_case(distance, shift);
    end
    if (failures == 0)
      $display("COMMIT_HOLD PASS: %0d cases, resets 1 to 11 clk cycles after the copy, PENDING down %.1f ns after the frame start at worst",
               cases, slowest_fall);
    else
      $error("COMMIT_HOLD FAIL: %0d failures in %0d cases", failures, cases);
    $finish;
  end

endmodule
