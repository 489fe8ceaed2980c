// A reset of the clk domain soon after a commit's copy
//
// For resets 1 to 11 clk cycles after the copy and twenty hclk phases we
// commit ENABLE = 1, let a frame start copy it, reset the clk domain, and then
// require PENDING to read 1 and the next frame start to apply the set again.
// Without a reset, PENDING must fall within 8 hclk cycles. The reset sweep
// below goes on past PENDING's fall.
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

  // Reset sweep
  //
  // A reset at every clk cycle from the copy until well after PENDING has
  // fallen, with STATUS read back to back through it. Wherever PENDING reads
  // 1 in or after the reset, it must stay 1 and the next frame start must
  // apply the set; once it reads 0 it must not read 1 again.

  localparam int SWEEP_CYCLES = 27;
  localparam real RESET_LENGTH = 4 * CLK_PERIOD + 0.7;

  // rst_n falls this far into its clk cycle. The values keep both of its
  // edges at least 0.1 ns from every clk and hclk edge.
  real reset_offsets[4] = '{0.9, 2.6, 4.2, 6.0};

  // STATUS reads, each kept with the edge that took its address phase. A
  // read counts as one in the reset when that edge comes after rst_n falls,
  // not the edge that samples its data, since a registered read still shows
  // the value from before its address edge.
  realtime first_hclk_edge = -1;
  logic status_taken = 0;
  realtime status_address_edge;
  realtime read_address[$];
  logic read_pending[$];

  always @(posedge hclk) begin
    if (first_hclk_edge < 0)
      first_hclk_edge = $realtime;
    if (status_taken) begin
      read_address.push_back(status_address_edge);
      read_pending.push_back(hrdata[0]);
    end
    status_taken = hsel && htrans[1] && !hwrite && haddr == 12'(4 * WORD_STATUS);
    status_address_edge = $realtime;
  end

  task automatic start_reads();
    @(posedge hclk);
    hsel <= #1 1;
    htrans <= #1 2'b10;
    hwrite <= #1 0;
    haddr <= #1 12'(4 * WORD_STATUS);
  endtask

  task automatic stop_reads();
    @(posedge hclk);
    hsel <= #1 0;
    htrans <= #1 2'b00;
    @(posedge hclk);
  endtask

  // PENDING's fall as the edge before the first transfer that reads 0. This
  // is exact for a registered read and one hclk cycle early for one that
  // shows the value after its address edge.
  function automatic realtime first_zero_after(realtime start);
    foreach (read_pending[i])
      if (read_address[i] >= start && read_pending[i] === 1'b0)
        return read_address[i] - HCLK_PERIOD;
    return -1;
  endfunction

  // Both domains from reset, ENABLE = 1 committed and copied at a frame
  // start. Each run starts on every seventh hclk edge (20 clk cycles), so the
  // shift alone sets the copy's phase against hclk and a run matches its
  // reference up to the reset.
  realtime copy_edge;

  task automatic sweep_start(int shift);
    rst_n <= #1 0;
    hresetn <= #1 0;
    do @(posedge hclk);
    while (int'(($realtime - first_hclk_edge) / HCLK_PERIOD) % 7 != 0);
    repeat (10) @(posedge hclk);
    rst_n <= #1 1;
    hresetn <= #1 1;
    repeat (4) @(posedge hclk);

    ahb_write(WORD_CTRL, 32'd1);
    ahb_write(WORD_COMMIT, 32'd1);
    read_address.delete();
    read_pending.delete();
    start_reads();
    repeat (4) @(posedge hclk);

    repeat (shift) @(posedge clk);
    frame_start();
    copy_edge = frame_edge;
  endtask

  int sweep_failures = 0;
  int sweep_cases = 0;
  int kept = 0;
  int latest_kept = -1;
  int earliest_completed = SWEEP_CYCLES + 1;
  realtime slowest_fall_after_reset = 0;
  realtime fall_without_reset[20];

  task automatic sweep_report(string name, string message);
    $display("%s: %s", name, message);
    sweep_failures++;
  endtask

  // the fall without a reset, for each shift
  task automatic sweep_reference(int shift);
    realtime fall;
    sweep_start(shift);
    repeat (14) @(posedge hclk);
    stop_reads();
    fall = first_zero_after(copy_edge);
    fall_without_reset[shift] = fall - copy_edge;
    if (fall < 0 || fall - copy_edge > 9 * HCLK_PERIOD)
      sweep_report($sformatf("reset sweep, shift %0d", shift),
                   $sformatf("without a reset PENDING does not read 0 within %.1f ns of the copy's edge",
                             9 * HCLK_PERIOD));
  endtask

  task automatic sweep_case(int cycles, int shift, int offset_index);
    realtime reset_fall;
    realtime frame_after;
    realtime fall_after;
    realtime held_at = -1;
    realtime zero_at = -1;
    logic copied;
    logic enable_before;
    logic enable_after;
    bit dropped = 0;
    bit rose = 0;
    string name;

    // the copy, and the reset the given cycles after its edge
    sweep_start(shift);
    fork
      begin
        #(copy_edge + cycles * CLK_PERIOD + reset_offsets[offset_index] - $realtime);
        rst_n = 0;
        reset_fall = $realtime;
        #(RESET_LENGTH);
        rst_n = 1;
      end
      begin
        @(posedge clk);
        #1 copied = dut.u_cfg_sync.enable;
      end
    join

    // a frame start well after the reset, and PENDING's fall after it
    repeat (30) @(posedge clk);
    enable_before = dut.u_cfg_sync.enable;
    frame_start();
    frame_after = frame_edge;
    repeat (3) @(posedge clk);
    enable_after = dut.u_cfg_sync.enable;
    repeat (12) @(posedge hclk);
    stop_reads();

    name = $sformatf("reset %0d cycles, shift %0d: rst_n down %.1f ns after the copy's edge",
                     cycles, shift, reset_fall - copy_edge);
    sweep_cases++;
    if (!copied) begin
      sweep_report(name, "ENABLE is 0 after the frame start that copies the set");
      return;
    end

    // Times below are of the edges that took the reads, after the copy's edge.
    foreach (read_pending[i]) begin
      realtime taken = read_address[i];
      if ($isunknown(read_pending[i])) begin
        sweep_report(name, $sformatf("STATUS taken at %.1f ns reads PENDING as X", taken - copy_edge));
        return;
      end
      if (read_pending[i] && zero_at >= 0 && !rose) begin
        sweep_report(name, $sformatf("PENDING reads 0 at %.1f ns and 1 at %.1f ns with no new COMMIT",
                                     zero_at - copy_edge, taken - copy_edge));
        rose = 1;
      end
      if (!read_pending[i] && zero_at < 0)
        zero_at = taken;
      if (taken > reset_fall && taken < frame_after) begin
        if (read_pending[i] && held_at < 0)
          held_at = taken;
        if (!read_pending[i] && held_at >= 0 && !dropped) begin
          sweep_report(name, $sformatf("PENDING reads 1 at %.1f ns and 0 at %.1f ns with no frame start",
                                       held_at - copy_edge, taken - copy_edge));
          dropped = 1;
        end
      end
    end

    if (enable_before)
      sweep_report(name, "ENABLE is 1 before the frame start after the reset");

    // Without a reset PENDING would have fallen later, so this reset came
    // while it was 1. We allow 1 ns for the setup window of the fall's edge.
    if (held_at < 0 && reset_fall - copy_edge < fall_without_reset[shift] - 1.0)
      sweep_report(name, $sformatf("PENDING reads 0 after the reset, but without a reset it falls at %.1f ns",
                                   fall_without_reset[shift]));
    if (held_at < 0) begin
      if (cycles < earliest_completed)
        earliest_completed = cycles;
      return;
    end

    // PENDING read 1 in or after the reset, so the commit is kept
    kept++;
    if (cycles > latest_kept)
      latest_kept = cycles;
    if (!enable_after)
      sweep_report(name, $sformatf("PENDING reads 1 at %.1f ns, but the frame start after the reset applied nothing",
                                   held_at - copy_edge));
    if (first_zero_after(frame_after) < 0) begin
      sweep_report(name, "PENDING still reads 1 after the frame start after the reset");
      return;
    end
    fall_after = first_zero_after(frame_after) - frame_after;
    if (fall_after > 9 * HCLK_PERIOD)
      sweep_report(name, $sformatf("PENDING falls %.1f ns after the frame start after the reset", fall_after));
    if (fall_after > slowest_fall_after_reset)
      slowest_fall_after_reset = fall_after;
  endtask

  task automatic reset_sweep();
    for (int shift = 0; shift < 20; shift++) begin
      sweep_reference(shift);
      for (int cycles = 0; cycles <= SWEEP_CYCLES; cycles++)
        foreach (reset_offsets[offset_index])
          sweep_case(cycles, shift, offset_index);
    end
    if (sweep_failures == 0)
      $display("COMMIT_HOLD PASS: reset sweep, %0d cases, resets 0 to %0d clk cycles after the copy at 20 shifts and 4 offsets; %0d kept the commit (resets up to %0d cycles after the copy), the others came after PENDING fell (from %0d cycles); PENDING down %.1f ns after the next frame start at worst",
               sweep_cases, SWEEP_CYCLES, kept, latest_kept, earliest_completed, slowest_fall_after_reset);
    else
      $error("COMMIT_HOLD FAIL: reset sweep, %0d failures in %0d cases", sweep_failures, sweep_cases);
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
    reset_sweep();
    $finish;
  end

endmodule
