// Self-checking testbench of the scaler.
// We drive the host stream, the timing controller and an AHB-Lite master,
// model the GRAM behind the north port, and compare every cycle of the
// source-driver bus with the reference model. The block is configured through
// its registers, as software would do it.
module scaler_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import scaler_model::*;

  localparam int CANDIDATES = 3;
  localparam int MAX_BEATS = 270;
  localparam int PLANE = 'h04000;
  localparam int NATIVE = 'h20000;
  localparam int SPARE = 'h38000;

  // Inputs change 1 ns after their clock edge, like a real input delay, so no
  // simulator lets a gated register see them at the edge that launches them.
  logic clk = 0;
  logic rst_n = 0;
  logic hclk = 0;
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
  logic [31:0] scan_in = 0;
  logic [31:0] scan_out;

  // AHB bus ready: our slave's, or another slave's during its data phase
  logic other_phase = 0;
  logic other_ready = 1;
  assign hready = other_phase ? other_ready : hreadyout;

  scaler dut (.*);

  // run control
  string test_name;
  real clk_period = 8.0;
  real hclk_phase = 0.0;
  bit [63:0] prng_state = 64'h2545_f491_4f6c_dd1d;
  int errors = 0;
  bit judge_clk = 0;
  bit judge_hclk = 0;
  bit started = 0;

  function automatic int unsigned random32();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 7;
    prng_state ^= prng_state << 17;
    return prng_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit [29:0] random_pixel();
    return 30'(random32());
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors >= 200)
      finish_run();
  endfunction

  // register file and display state
  reg_image_t reset_regs;
  reg_image_t staged_image;
  reg_image_t armed_image;
  reg_image_t build;
  int armed = 0;
  int pending_state = 0;
  int underrun_state = 0;

  localparam int NONE = 0;
  localparam int SURE = 1;
  localparam int MAYBE = 2;

  // After a reset in the middle of a commit the display may show one of up to
  // three register sets. We follow each candidate set until the bus rules it
  // out, and a run fails when none is left.
  int candidate_count = 1;
  reg_image_t candidate_image [CANDIDATES];
  bit candidate_alive [CANDIDATES];
  bit frame_on [CANDIDATES];
  int lines_sent [CANDIDATES];
  longint last_line_edge [CANDIDATES];
  bit line_open [CANDIDATES];
  longint line_start_edge [CANDIDATES];
  int line_beats [CANDIDATES];
  int line_y [CANDIDATES];
  bit line_black [CANDIDATES];
  bit [119:0] line_data [CANDIDATES][MAX_BEATS];
  bit line_native [CANDIDATES][MAX_BEATS];
  bit [17:0] line_native_address [CANDIDATES][MAX_BEATS];

  longint edge_count = 0;
  longint frame_edge = 0;
  longint take_edge = -100000;
  longint release_edge = 0;
  bit rst_q1 = 0;
  bit rst_q2 = 0;
  bit skip_data = 0;
  int lines_checked = 0;
  int host_taken = 0;
  longint host_last_edge = 0;

  // workload figures
  longint beats_seen = 0;
  longint beat_span = 0;
  longint span_first = 0;
  bit span_open = 0;
  int latency_max = 0;
  int latency_min = 1000;

  // beats of one frame, and the latency of black lines
  int tally_beats = 0;
  int tally_black = 0;
  int black_latency_max = 0;
  int black_latency_min = 1000;

  function automatic int image_width(input reg_image_t image);
    return 8 * int'(image[GEOMETRY][10:3]);
  endfunction

  function automatic int image_height(input reg_image_t image);
    return 2 * int'(image[GEOMETRY][27:17]);
  endfunction

  function automatic void clear_candidates(input reg_image_t image);
    candidate_count = 1;
    candidate_image[0] = image;
    candidate_alive[0] = 1;
    frame_on[0] = 0;
    line_open[0] = 0;
    lines_sent[0] = 0;
  endfunction

  // clk domain monitor

  // A commit that a reset may have cut adds its set as a candidate, or
  // revives it.
  function automatic void start_frame();
    bit known = 0;
    if (armed == SURE) begin
      clear_candidates(armed_image);
    end else if (armed == MAYBE) begin
      for (int c = 0; c < candidate_count; c++)
        if (candidate_image[c] == armed_image) begin
          candidate_alive[c] = 1;
          known = 1;
        end
      if (!known && candidate_count < CANDIDATES) begin
        candidate_image[candidate_count] = armed_image;
        candidate_alive[candidate_count] = 1;
        candidate_count++;
      end
    end
    if (armed != NONE) begin
      underrun_state = skip_data || underrun_state != NONE ? MAYBE : NONE;
      if (pending_state == SURE)
        pending_state = MAYBE;
      take_edge = edge_count;
    end
    armed = NONE;
    for (int c = 0; c < candidate_count; c++) begin
      frame_on[c] = candidate_image[c][CTRL][0];
      lines_sent[c] = 0;
      last_line_edge[c] = -100000;
      line_open[c] = 0;
    end
    frame_edge = edge_count;
  endfunction

  function automatic void start_line();
    for (int c = 0; c < candidate_count; c++) begin
      int beats;
      if (!candidate_alive[c] || !frame_on[c])
        continue;
      if (lines_sent[c] >= image_height(candidate_image[c]))
        continue;
      beats = image_width(candidate_image[c]) / 4;
      if (edge_count - last_line_edge[c] < 64'(beats + 16))
        continue;
      load_config(candidate_image[c]);
      line_black[c] = blank;
      last_line_edge[c] = edge_count;
      if (c == 0)
        lines_checked++;
      line_y[c] = lines_sent[c];
      lines_sent[c]++;
      line_open[c] = 1;
      line_start_edge[c] = edge_count;
      line_beats[c] = beats;
      for (int k = 0; k < beats; k++) begin
        int n = beat_window(line_y[c], k);
        line_data[c][k] = output_beat(line_y[c], k);
        line_native[c][k] = n >= 0;
        line_native_address[c][k] = n >= 0 ? native_address(n, 4 * k, line_y[c]) : '0;
      end
    end
  endfunction

  function automatic bit lowres_read_ok(bit [17:0] address);
    int base = int'(candidate_image[0][LOWRES_BASE][17:0]);
    int stride = int'(candidate_image[0][LOWRES_STRIDE][9:0]);
    int row_words = image_width(candidate_image[0]) / 8;
    int rows = image_height(candidate_image[0]) / 2;
    int offset = int'(18'(address - 18'(base)));
    if (stride < row_words)
      return 1;
    return offset / stride < rows && offset % stride < row_words;
  endfunction

  function automatic void check_bus();
    int alive = 0;
    for (int c = 0; c < candidate_count; c++) begin
      bit expect_valid = 0;
      bit expect_last = 0;
      bit [119:0] expect_data = '0;
      bit native_slot = 0;
      bit [17:0] native_expect = '0;
      bit wrong;
      string what;
      if (!candidate_alive[c])
        continue;
      if (line_open[c]) begin
        int k = int'(edge_count - line_start_edge[c]) - 11;
        int slot = int'(edge_count - line_start_edge[c]) - 6;
        if (k >= 0 && k < line_beats[c]) begin
          expect_valid = 1;
          expect_last = k == line_beats[c] - 1;
          expect_data = line_data[c][k];
        end
        if (slot >= 0 && slot < line_beats[c] && line_native[c][slot]) begin
          native_slot = 1;
          native_expect = line_native_address[c][slot];
        end
      end
      wrong = sd_valid !== expect_valid || sd_line !== expect_last;
      if (!(skip_data && expect_valid && !line_black[c]) && sd_data !== expect_data)
        wrong = 1;
      if (native_slot && (gram_rd_en !== 1'b1 || gram_rd_addr !== native_expect))
        wrong = 1;
      if (wrong && candidate_count == 1) begin
        if (native_slot && (gram_rd_en !== 1'b1 || gram_rd_addr !== native_expect))
          what = $sformatf("native read for line %0d: expected address %05h, got enable %b address %05h",
                           line_y[c], native_expect, gram_rd_en, gram_rd_addr);
        else if (expect_valid)
          what = $sformatf("line %0d beat %0d: expected valid 1 last %b data %030h, got valid %b last %b data %030h",
                           line_y[c], int'(edge_count - line_start_edge[c]) - 11, expect_last, expect_data, sd_valid, sd_line, sd_data);
        else
          what = $sformatf("idle bus expected, got valid %b last %b data %030h", sd_valid, sd_line, sd_data);
        fail(what);
      end
      if (wrong)
        candidate_alive[c] = 0;
      else
        alive++;
      if (line_open[c] && int'(edge_count - line_start_edge[c]) - 11 >= line_beats[c] - 1)
        line_open[c] = 0;
      if (!native_slot && c == 0 && candidate_count == 1 && frame_on[0] && edge_count > frame_edge + 4)
        if (gram_rd_en === 1'b1 && !lowres_read_ok(gram_rd_addr))
          fail($sformatf("read of %05h, outside the low-resolution plane and no native slot", gram_rd_addr));
    end
    if (alive == 0 && candidate_count > 1) begin
      fail($sformatf("bus matches none of the %0d register sets it may show: valid %b last %b data %030h",
                     candidate_count, sd_valid, sd_line, sd_data));
      for (int c = 0; c < candidate_count; c++)
        $display("  set %0d: enable %b blank %b, line %0d open %b, %0d lines sent", c, candidate_image[c][CTRL][0],
                 candidate_image[c][CTRL][1], line_y[c], line_open[c], lines_sent[c]);
      clear_candidates(candidate_image[0]);
    end
  endfunction

  function automatic void measure_bus();
    if (sd_valid !== 1'b1)
      return;
    beats_seen++;
    tally_beats++;
    if (sd_data === '0)
      tally_black++;
    if (!span_open) begin
      int latency = int'(edge_count - 1 - last_line_edge[0]);
      span_open = 1;
      span_first = edge_count;
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
      if (line_black[0]) begin
        if (latency > black_latency_max)
          black_latency_max = latency;
        if (latency < black_latency_min)
          black_latency_min = latency;
      end
    end
    if (sd_line === 1'b1) begin
      beat_span += edge_count - span_first + 1;
      span_open = 0;
    end
  endfunction

  task automatic serve_gram(bit judge);
    if (gram_rd_en === 1'b1)
      gram_rd_data <= #1 gram[gram_rd_addr];
    else
      gram_rd_data <= #1 {random32(), random32(), random32(), random32()};
    if (gram_wr_en === 1'b1) begin
      string message;
      message = judge ? host_match(gram_wr_addr, gram_wr_mask, gram_wr_data) : "";
      if (message != "")
        fail(message);
      for (int p = 0; p < 4; p++)
        if (gram_wr_mask[p])
          gram[gram_wr_addr][lane_offset(p) +: 30] = gram_wr_data[lane_offset(p) +: 30];
    end
  endtask

  // A commit that is still pending when rst_n falls lands at the first frame
  // start after the reset, and STATUS.PENDING stays 1 until then. The
  // acknowledge goes round two two-flop synchronizers, so a commit taken up to
  // eight clk cycles before the reset is still pending. One taken earlier may
  // have completed before the reset, which then clears its set.
  function automatic void reset_clk_model();
    if (armed == NONE && pending_state != NONE) begin
      if (edge_count - take_edge <= 8) begin
        armed = SURE;
        pending_state = SURE;
      end else begin
        armed = MAYBE;
      end
    end
    clear_candidates(reset_regs);
    host_reset();
    span_open = 0;
  endfunction

  always @(posedge clk) begin
    bit in_reset;
    bit resetting;
    in_reset = !rst_q2;
    resetting = !rst_q1;
    edge_count++;

    if (judge_clk) begin
      if (scan_out !== '0)
        fail($sformatf("scan_out %08h in function", scan_out));
      if (in_reset) begin
        if (host_ready !== 1'b0 || gram_rd_en !== 1'b0 || gram_wr_en !== 1'b0 || sd_valid !== 1'b0 || sd_line !== 1'b0)
          fail($sformatf("in reset: host_ready %b gram_rd_en %b gram_wr_en %b sd_valid %b sd_line %b",
                         host_ready, gram_rd_en, gram_wr_en, sd_valid, sd_line));
      end else begin
        check_bus();
        measure_bus();
      end
    end

    serve_gram(judge_clk && !in_reset);

    if (judge_clk && !in_reset && host_valid && host_ready === 1'b1) begin
      host_beat(host_cmd, host_data);
      host_taken++;
      host_last_edge = edge_count;
    end

    // The first edge after the release samples a cycle in which host_ready is
    // still low. A frame start there belongs to the reset, so it takes no
    // commit and starts nothing that shows.
    if (judge_clk && !in_reset && !resetting) begin
      if (tcon_frame_start && edge_count != release_edge + 1)
        start_frame();
      if (tcon_line_start)
        start_line();
    end

    if (resetting)
      reset_clk_model();

    if (in_reset && rst_q1)
      release_edge = edge_count;
    rst_q2 = rst_q1;
    rst_q1 = rst_n;
  end

  // host stream driver
  typedef struct packed {
    bit [1:0] command;
    bit [119:0] data;
  } host_item_t;

  host_item_t host_queue [$];
  int host_gap = 30;

  function automatic void host_window(int col_start, int col_end, int page_start, int page_end, int base, int stride);
    host_queue.push_back({2'd1, window_command(col_start, col_end, page_start, page_end, base, stride)});
  endfunction

  function automatic void host_pixels(bit [119:0] data);
    host_queue.push_back({2'd0, data});
  endfunction

  always @(posedge clk) begin
    bit taken;
    taken = host_valid && host_ready === 1'b1;
    if (taken)
      void'(host_queue.pop_front());
    if (!host_valid || taken) begin
      if (host_queue.size() > 0 && random_range(0, 99) >= host_gap) begin
        host_valid <= #1 1;
        host_cmd <= #1 host_queue[0].command;
        host_data <= #1 host_queue[0].data;
      end else begin
        host_valid <= #1 0;
        host_cmd <= #1 2'(random32());
        host_data <= #1 120'({random32(), random32(), random32(), random32()});
      end
    end
  end

  task automatic host_drain(int limit);
    int cycles = 0;
    while ((host_queue.size() > 0 || host_valid || host_expect.size() > 0) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    repeat (4) @(posedge clk);
    if (host_queue.size() > 0 || host_expect.size() > 0)
      fail($sformatf("host stream stuck: %0d beats unsent, %0d pixels unwritten", host_queue.size(), host_expect.size()));
  endtask

  // AHB-Lite master
  typedef struct packed {
    bit other;
    bit write;
    bit [1:0] trans;
    bit [2:0] size;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] stall;
  } ahb_op_t;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int EITHER = 2;

  ahb_op_t ahb_ops [$];
  bit ahb_busy = 0;
  bit [31:0] status_read = 0;

  function automatic ahb_op_t ahb_op(bit write, bit [11:0] address, bit [31:0] data);
    ahb_op_t op;
    op.other = 0;
    op.write = write;
    op.trans = 2'b10;
    op.size = 3'd2;
    op.address = address;
    op.data = data;
    op.stall = 0;
    return op;
  endfunction

  function automatic int expected_response(ahb_op_t op);
    int index = int'(op.address[11:2]);
    if (op.other || !op.trans[1])
      return OKAY;
    if (op.size != 2 || op.address[1:0] != 0)
      return ERROR;
    if (is_refused(index, op.write))
      return ERROR;
    if (op.write && index < REG_WORDS && is_staged(index)) begin
      if (pending_state == SURE)
        return ERROR;
      if (pending_state == MAYBE)
        return EITHER;
    end
    return OKAY;
  endfunction

  function automatic void complete_write(ahb_op_t op, bit error);
    int index = int'(op.address[11:2]);
    if (index >= REG_WORDS)
      return;
    if (is_staged(index)) begin
      if (error)
        return;
      staged_image[index] = op.data & read_mask(index);
      if (pending_state == MAYBE)
        pending_state = NONE;
    end else if (index == COMMIT && op.data[0] && pending_state == NONE) begin
      pending_state = SURE;
      armed = SURE;
      armed_image = staged_image;
    end
  endfunction

  function automatic void complete_read(ahb_op_t op, bit [31:0] data);
    int index = int'(op.address[11:2]);
    bit [31:0] expect_value = '0;
    bit [31:0] expect_mask = '1;
    if (index < REG_WORDS && is_staged(index)) begin
      expect_value = staged_image[index];
    end else if (index == STATUS) begin
      status_read = data;
      expect_mask = 32'hffff_fff8;
      if (pending_state != MAYBE)
        expect_mask[0] = 1;
      else if (!data[0])
        pending_state = NONE;
      expect_value[0] = pending_state == SURE;
      if (underrun_state != MAYBE)
        expect_mask[1] = 1;
      else if (!data[1] && !skip_data)
        underrun_state = NONE;
      expect_value[1] = underrun_state == SURE;
    end
    if ((data & expect_mask) !== (expect_value & expect_mask))
      fail($sformatf("read of %03h returned %08h, expected %08h (mask %08h)", op.address, data, expect_value, expect_mask));
  endfunction

  task automatic drive_address(bit valid, ahb_op_t op);
    hsel <= #1 valid && !op.other;
    htrans <= #1 valid ? op.trans : 2'b00;
    haddr <= #1 valid ? op.address : 12'(random32());
    hwrite <= #1 valid ? op.write : 1'(random32());
    hsize <= #1 valid ? op.size : 3'(random32());
  endtask

  // Runs the queued transfers back to back, starting right after an hclk
  // edge. A reset ends the sequence and drops what is in flight.
  task automatic ahb_execute();
    ahb_op_t address_op = '0;
    ahb_op_t data_op = '0;
    bit address_valid = 0;
    bit data_valid = 0;
    int data_expect = OKAY;
    int data_cycles = 0;
    bit error_seen = 0;
    int stall_left = 0;

    ahb_busy = 1;
    if (ahb_ops.size() > 0) begin
      address_op = ahb_ops.pop_front();
      address_valid = 1;
    end
    drive_address(address_valid, address_op);

    while (address_valid || data_valid) begin
      bit ready;
      @(posedge hclk);
      if (!hresetn) begin
        ahb_ops.delete();
        break;
      end
      ready = hready;

      // data phase
      if (data_valid && !data_op.other && data_op.trans[1]) begin
        if (hresp === 1'b1 && hreadyout === 1'b0) begin
          if (data_expect == OKAY || data_cycles != 0)
            fail($sformatf("unexpected ERROR first cycle for %s of %03h size %0d", data_op.write ? "write" : "read", data_op.address, data_op.size));
          error_seen = 1;
        end else if (hresp === 1'b1 && hreadyout === 1'b1) begin
          if (!error_seen)
            fail($sformatf("ERROR second cycle without a first for %03h", data_op.address));
        end else if (hresp === 1'b0 && hreadyout === 1'b1) begin
          if (data_expect == ERROR)
            fail($sformatf("OKAY for %s of %03h size %0d, expected ERROR", data_op.write ? "write" : "read", data_op.address, data_op.size));
        end else begin
          fail($sformatf("wait state or unknown response (hreadyout %b hresp %b) for %03h", hreadyout, hresp, data_op.address));
        end
        if (ready) begin
          if (data_op.write)
            complete_write(data_op, error_seen);
          else if (!error_seen)
            complete_read(data_op, hrdata);
        end
      end else if (hresp !== 1'b0 || hreadyout !== 1'b1) begin
        fail($sformatf("slave not addressed shows hreadyout %b hresp %b", hreadyout, hresp));
      end
      if (data_valid && data_op.other && !ready)
        stall_left--;

      // address phase
      if (ready) begin
        data_valid = address_valid;
        data_op = address_op;
        data_cycles = 0;
        error_seen = 0;
        data_expect = expected_response(data_op);
        hwdata <= #1 data_valid && data_op.write && !data_op.other ? data_op.data : random32();
        stall_left = int'(data_op.stall);
        address_valid = ahb_ops.size() > 0;
        address_op = address_valid ? ahb_ops.pop_front() : '0;
        drive_address(address_valid, address_op);
      end else begin
        data_cycles++;
      end

      // other slave's wait states
      other_phase <= #1 data_valid && data_op.other;
      other_ready <= #1 !(data_valid && data_op.other && stall_left > 0);
    end

    drive_address(0, '0);
    other_phase <= #1 0;
    other_ready <= #1 1;
    // Cleared after the edge, so that the idle check at the edge that ends
    // an ERROR's second cycle sees the bus as busy in every simulator.
    ahb_busy <= #1 0;
  endtask

  task automatic ahb_run();
    @(posedge hclk);
    ahb_execute();
  endtask

  task automatic ahb_write(int address, bit [31:0] data);
    ahb_ops.push_back(ahb_op(1, 12'(address), data));
    ahb_run();
  endtask

  task automatic ahb_read(int address);
    ahb_ops.push_back(ahb_op(0, 12'(address), 0));
    ahb_run();
  endtask

  task automatic read_status();
    ahb_read(4 * STATUS);
  endtask

  // idle bus and reset responses
  always @(posedge hclk) begin
    if (judge_hclk && !ahb_busy && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("idle AHB slave shows hreadyout %b hresp %b%s", hreadyout, hresp, hresetn ? "" : " in reset"));
  end

  always @(negedge hresetn) begin
    if (judge_hclk) begin
      pending_state = NONE;
      staged_image = reset_regs;
      if (armed == SURE)
        armed = MAYBE;
    end
  end

  // configuration and frames
  task automatic write_image(input reg_image_t image);
    for (int index = 0; index < REG_WORDS; index++)
      if (is_staged(index) && (image[index] & read_mask(index)) != staged_image[index])
        ahb_ops.push_back(ahb_op(1, 12'(4 * index), image[index]));
    ahb_run();
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic commit();
    ahb_write(4 * COMMIT, 1);
    repeat (3) @(posedge hclk);
  endtask

  task automatic configure(input reg_image_t image);
    write_image(image);
    commit();
  endtask

  task automatic wait_commit_done();
    int polls = 0;
    do begin
      read_status();
      polls++;
    end while (status_read[0] && polls < 40);
    if (status_read[0])
      fail("STATUS.PENDING stays 1 after the frame start");
    pending_state = NONE;
  endtask

  task automatic run_lines(int count, int period);
    for (int l = 0; l < count; l++) begin
      tcon_line_start <= #1 1;
      @(posedge clk);
      tcon_line_start <= #1 0;
      repeat (period - 1) @(posedge clk);
    end
  endtask

  task automatic pulse_frame();
    @(posedge clk);
    tcon_frame_start <= #1 1;
    @(posedge clk);
    tcon_frame_start <= #1 0;
  endtask

  task automatic run_frame(int lines, int period, int lead = 700);
    pulse_frame();
    repeat (lead - 1) @(posedge clk);
    run_lines(lines, period);
  endtask

  // commit, frame and pending check
  task automatic show(input reg_image_t image, int period, int lines = -1);
    configure(image);
    fork
      run_frame(lines < 0 ? image_height(image) : lines, period);
      wait_commit_done();
    join
    if (candidate_count != 1 || !candidate_alive[0])
      fail("display set unresolved after a frame");
    check_no_underrun();
  endtask

  task automatic check_no_underrun();
    read_status();
    if (status_read[1])
      fail("STATUS.UNDERRUN set in a frame that keeps the timing rules");
  endtask

  function automatic int min_period(int width);
    return width / 4 + 16;
  endfunction

  // register images and GRAM
  function automatic void image_base(int width, int height, int stride = -1);
    reset_image(build);
    build[CTRL] = 1;
    build[GEOMETRY] = geometry_word(width, height);
    build[LOWRES_BASE] = PLANE;
    build[LOWRES_STRIDE] = stride < 0 ? width / 8 : stride;
  endfunction

  function automatic void image_region(int n, bit native, int x_start, int x_end, int y_start, int y_end, int base = 0, int stride = 0);
    build[REGION + 4 * n] = {5'd0, 11'(x_end), 5'd0, 11'(x_start)};
    build[REGION + 4 * n + 1] = {4'd0, 12'(y_end), 4'd0, 12'(y_start)};
    build[REGION + 4 * n + 2] = 32'(base);
    build[REGION + 4 * n + 3] = {14'd0, native, 1'b1, 6'd0, 10'(stride)};
  endfunction

  function automatic void image_random_coefs(int spread);
    for (int s = 0; s < 16; s++) begin
      int c [4];
      if (spread == 0) begin
        for (int t = 0; t < 4; t++)
          c[t] = random_range(-128, 127);
      end else begin
        c[0] = random_range(-spread, spread);
        c[1] = random_range(-spread, spread) + 32;
        c[2] = random_range(-spread, spread) + 16;
        c[3] = 64 - c[0] - c[1] - c[2];
      end
      build[COEF + s] = pack_coef(c[0], c[1], c[2], c[3]);
    end
  endfunction

  function automatic void gram_random();
    for (int a = 0; a < GRAM_WORDS; a++)
      gram[a] = {4'd0, random_pixel(), random_pixel(), 4'd0, random_pixel(), random_pixel()};
  endfunction

  function automatic void put_pixel(int base, int stride, int column, int row, bit [29:0] pixel);
    bit [17:0] address = word_address(base, row, stride, column);
    gram[address][lane_offset(column % 4) +: 30] = pixel;
  endfunction

  function automatic bit [29:0] grey(int level);
    bit [9:0] value = 10'(level < 0 ? 0 : level > 1023 ? 1023 : level);
    return {value, value, value};
  endfunction

  // resets
  task automatic reset_all();
    rst_n <= #1 0;
    hresetn <= #1 0;
    wait_clk(3);
    judge_clk = 1;
    repeat (10) @(posedge hclk);
    rst_n <= #1 1;
    hresetn <= #1 1;
    judge_hclk = 1;
    wait_clk(4);
  endtask

  task automatic clk_reset(int cycles);
    @(posedge clk);
    rst_n <= #1 0;
    wait_clk(cycles);
    rst_n <= #1 1;
  endtask

  // Asserted at a clk edge, so asynchronously to hclk, and released on hclk.
  task automatic bus_reset(int cycles);
    @(posedge clk);
    hresetn <= #1 0;
    repeat (cycles) @(posedge hclk);
    hresetn <= #1 1;
  endtask

  // runs
  function automatic int alive_count();
    int alive = 0;
    for (int c = 0; c < candidate_count; c++)
      alive += candidate_alive[c];
    return alive;
  endfunction

  function automatic void resolve();
    int alive = 0;
    int keep = 0;
    for (int c = 0; c < candidate_count; c++)
      if (candidate_alive[c]) begin
        alive++;
        keep = c;
      end
    if (alive != 1)
      fail($sformatf("%0d register sets still match the display, expected exactly one", alive));
    clear_candidates(candidate_image[keep]);
  endfunction

  // Four lines consume two low-resolution rows, so we keep WIDTH / 4 + 32 free
  // read slots in every four consecutive lines, not WIDTH / 8 + 32.
  function automatic int fill_period(int width, int height, int period);
    load_config(build);
    for (int y = 0; y + 3 < height; y++) begin
      int native = 0;
      for (int l = 0; l < 4; l++)
        native += native_beats(y + l);
      while (4 * period - native < width / 4 + 32)
        period++;
    end
    return period;
  endfunction

  task automatic host_traffic(int beats, int base);
    host_window(0, 255, 0, 255, base, 64);
    for (int b = 0; b < beats; b++)
      host_pixels({random_pixel(), random_pixel(), random_pixel(), random_pixel()});
  endtask

  // sustained 144 Hz workload
  task automatic test_workload();
    image_base(1080, 12);
    image_region(0, 1, 0, 256, 2, 8, NATIVE, 64);
    image_region(1, 0, 200, 601, 0, 12);
    image_region(2, 1, 640, 1080, 4, 10, NATIVE + 'h1000, 110);
    image_region(3, 1, 902, 1001, 0, 12, NATIVE + 'h2000, 25);
    host_gap = 40;
    host_traffic(600, SPARE);
    show(build, 347);

    image_random_coefs(12);
    build[EDGE] = random_range(0, 6);
    image_region(4, 1, 400, 480, 0, 6, NATIVE + 'h3000, 20);
    show(build, 347);
    host_drain(4000);

    $display("FIGURE pixels_per_cycle %.3f", beat_span == 0 ? 0.0 : 4.0 * real'(beats_seen) / real'(beat_span));
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_min != 10 || latency_max != 10)
      fail($sformatf("latency from %0d to %0d cycles, expected 10", latency_min, latency_max));
  endtask

  // column and row clamps, and a frame of more than 128 low-resolution rows
  task automatic test_edges();
    int widths [7] = '{8, 16, 24, 40, 72, 1080, 32};
    int heights [7] = '{2, 6, 4, 10, 8, 4, 300};
    for (int f = 0; f < 7; f++) begin
      int width = widths[f];
      int height = heights[f];
      image_base(width, height, f % 2 == 1 ? width / 8 + 3 : width / 8);
      build[LOWRES_BASE] = PLANE + 'h1000 * f;
      if (f % 3 != 2)
        image_region(0, 1, 1, 6, 1, height, NATIVE + 'h400 * f, 4);
      if (f % 3 != 1)
        image_region(1, 1, width - 4, width, 0, height - 1, NATIVE + 'h400 * f + 'h200, 3);
      image_region(2, 0, 3, width - 3, 0, height);
      image_random_coefs(8);
      show(build, min_period(width));
    end
  endtask

  // sixteen native windows
  task automatic test_native16();
    image_base(1080, 16);
    for (int n = 0; n < 8; n++)
      image_region(n, 1, 135 * n, 135 * (n + 1), 2, 12, NATIVE + 'h800 * n, 36);
    for (int m = 0; m < 8; m++)
      image_region(8 + m, 1, 40 + 130 * m + m % 4, 142 + 130 * m, 3 + m / 2, 6 + m, NATIVE + 'h8000 + 'h800 * m, 30);
    show(build, 347);
  endtask

  // edge directions
  function automatic bit [29:0] pattern_pixel(int kind, int i, int j, int flip);
    int u = flip[0] ? 31 - i : i;
    int v = flip[1] ? 7 - j : j;
    case (kind)
      0: return grey(v * 146);
      1: return grey(u * 33);
      2: return {10'(u * 30 + v * 20), 10'(v * 120), 10'(1023 - u * 30)};
      3: return grey((u + v) % 8 == 0 ? 1023 : 40);
      4: return grey((u - v + 32) % 8 == 0 ? 1023 : 0);
      5: return grey(u == 17 || v == 3 ? 900 : 100);
      6: return grey((u + v) * 26);
      7: return random_pixel();
      8: return grey(600);
      default: return (u + v) % 2 == 0 ? 30'h3fff_ffff : {10'd0, 10'd1023, 10'd0};
    endcase
  endfunction

  task automatic test_directions();
    for (int f = 0; f < 4; f++) begin
      image_base(64, 16);
      image_random_coefs(f == 0 ? 0 : 24);
      build[EDGE] = f == 1 ? 0 : f == 2 ? 15 : random_range(1, 14);
      for (int j = 0; j < 8; j++)
        for (int i = 0; i < 32; i++)
          put_pixel(PLANE, 8, i, j, pattern_pixel((i / 8 + 4 * f) % 10, i, j, f));
      show(build, min_period(64));
    end
  endtask

  // 700-cycle start from reset
  task automatic test_reset700();
    image_base(1080, 8);
    image_region(0, 1, 0, 540, 0, 4, NATIVE, 135);
    show(build, 347);

    clk_reset(4);
    wait_clk(4);
    build[LOWRES_BASE] = PLANE + 'h2000;
    show(build, 286, 6);
  endtask

  // One frame of a BLANK sequence. The next set is committed during the
  // frame's second line, so this frame must end with the bit it started with.
  task automatic blank_frame(int width, int height, bit black, bit commit_next, input reg_image_t next_set);
    int period = min_period(width) + 48;
    longint first_edge;
    tally_beats = 0;
    tally_black = 0;
    first_edge = edge_count;
    fork
      run_frame(height, period);
      begin
        wait_commit_done();
        if (commit_next) begin
          while (edge_count < first_edge + 700 + period + 4)
            @(posedge clk);
          write_image(next_set);
          ahb_write(4 * COMMIT, 1);
        end
      end
    join
    if (tally_beats != height * width / 4)
      fail($sformatf("%0d beats in a frame of %0d", tally_beats, height * width / 4));
    if (tally_black != (black ? tally_beats : 0))
      fail($sformatf("%0d of %0d beats black in a frame with BLANK %b", tally_black, tally_beats, black));
  endtask

  // hresetn across a commit
  task automatic test_commit_reset();
    reg_image_t first_set;
    reg_image_t second_set;
    reg_image_t black_set;
    reg_image_t edge_set;
    image_base(16, 4);
    build[EDGE] = 2;
    image_region(0, 1, 0, 8, 0, 4, NATIVE, 2);
    first_set = build;
    image_base(24, 4);
    build[LOWRES_BASE] = PLANE + 'h100;
    build[EDGE] = 9;
    image_random_coefs(10);
    image_region(5, 1, 12, 20, 1, 3, NATIVE + 'h40, 2);
    second_set = build;
    show(first_set, min_period(24));

    // BLANK set and cleared in mid-stream, with EDGE changed beside it
    black_set = first_set;
    black_set[CTRL] = 3;
    black_set[EDGE] = 6;
    edge_set = first_set;
    edge_set[EDGE] = 6;
    blank_frame(16, 4, 0, 1, black_set);
    blank_frame(16, 4, 1, 1, edge_set);
    blank_frame(16, 4, 0, 1, black_set);
    blank_frame(16, 4, 1, 0, black_set);
    blank_frame(16, 4, 1, 1, first_set);
    blank_frame(16, 4, 0, 0, first_set);
    $display("black lines: latency from %0d to %0d cycles", black_latency_min, black_latency_max);
    if (black_latency_min != 10 || black_latency_max != 10)
      fail($sformatf("black lines: latency from %0d to %0d cycles, expected 10", black_latency_min, black_latency_max));

    for (int s = 0; s < 32; s++) begin
      if (candidate_image[0] == first_set)
        write_image(second_set);
      else
        write_image(first_set);
      ahb_write(4 * COMMIT, 1);
      fork
        begin
          wait_clk(8);
          run_frame(4, min_period(24));
        end
        begin
          wait_clk(s);
          hresetn <= #1 0;
          repeat (8) @(posedge hclk);
          hresetn <= #1 1;
          ahb_ops.push_back(ahb_op(0, 12'(4 * GEOMETRY), 0));
          ahb_ops.push_back(ahb_op(1, 12'(4 * EDGE), 7));
          ahb_ops.push_back(ahb_op(0, 12'(4 * EDGE), 0));
          ahb_execute();
        end
      join
      resolve();
      wait_commit_done();
    end
  endtask

  // resets in mid-traffic
  task automatic sweep_clk_reset(int step, bit both, input reg_image_t set_a, input reg_image_t set_b);
    host_gap = 0;
    for (int s = 0; s < 32; s += step) begin
      if (candidate_image[0] == set_b)
        write_image(set_a);
      else
        write_image(set_b);
      ahb_write(4 * COMMIT, 1);
      fork
        begin
          wait_clk(8);
          run_frame(2, min_period(24));
        end
        begin
          wait_clk(s);
          host_window(0, 63, 0, 3, SPARE, 16);
          for (int b = 0; b < 6; b++)
            host_pixels({random_pixel(), random_pixel(), random_pixel(), random_pixel()});
          fork
            clk_reset(4);
            if (both) begin
              bus_reset(8);
              ahb_ops.push_back(ahb_op(0, 12'(4 * GEOMETRY), 0));
              ahb_execute();
            end
          join
        end
      join
      if (alive_count() > 1 || armed != NONE)
        run_frame(2, min_period(24));
      resolve();
      wait_commit_done();
      host_drain(400);
    end
  endtask

  // The frame start is sampled at each of the first eight edges after rst_n
  // rises, the first three of them in cycles where host_ready is still low.
  task automatic sweep_release(input reg_image_t set_a, input reg_image_t set_b);
    for (int s = 0; s < 8; s++) begin
      if (candidate_image[0] == set_b)
        write_image(set_a);
      else
        write_image(set_b);
      ahb_write(4 * COMMIT, 1);
      wait_clk(6);
      fork
        clk_reset(4);
        begin
          wait_clk(4 + s);
          run_frame(2, min_period(24));
        end
      join
      if (armed != NONE)
        run_frame(2, min_period(24));
      resolve();
      wait_commit_done();
    end
  endtask

  task automatic test_resets();
    reg_image_t first_set;
    reg_image_t second_set;
    reg_image_t black_set;
    image_base(24, 6);
    build[LOWRES_BASE] = PLANE + 'h800;
    image_region(0, 1, 8, 16, 1, 5, NATIVE, 2);
    first_set = build;
    image_base(24, 6);
    build[EDGE] = 11;
    image_random_coefs(16);
    image_region(3, 1, 0, 24, 2, 3, NATIVE + 'h100, 6);
    second_set = build;
    black_set = first_set;
    black_set[CTRL] = 3;
    show(first_set, min_period(24));

    // rst_n alone during host beats and scan-out
    host_gap = 0;
    fork
      run_frame(6, min_period(24));
      begin
        wait_clk(700 + 2 * min_period(24));
        host_traffic(40, SPARE);
        wait_clk(13);
        clk_reset(4);
      end
    join
    host_drain(400);
    run_frame(2, min_period(24));
    show(first_set, min_period(24));

    // hresetn alone during AHB traffic, with the display running
    host_gap = 30;
    ahb_write(4 * CTRL, 3);
    fork
      run_frame(6, min_period(24));
      begin
        for (int r = 0; r < 40; r++) begin
          ahb_op_t op = ahb_op(r % 3 != 2, 12'(4 * (COEF + r % 16)), random32());
          if (r % 5 == 4)
            op.size = 3'd1;
          if (r % 7 == 3)
            op.address = 12'(4 * (128 + 37 * r));
          ahb_ops.push_back(op);
        end
        ahb_run();
      end
      begin
        repeat (12) @(posedge hclk);
        bus_reset(8);
        ahb_ops.push_back(ahb_op(1, 12'(4 * STATUS), 1));
        ahb_ops.push_back(ahb_op(0, 12'(4 * COEF), 0));
        ahb_ops.push_back(ahb_op(0, 12'h03C, 0));
        ahb_ops.push_back(ahb_op(0, 12'(4 * CTRL), 0));
        ahb_ops.push_back(ahb_op(1, 12'(4 * CTRL), 1));
        ahb_ops.push_back(ahb_op(0, 12'(4 * CTRL), 0));
        ahb_execute();
      end
    join

    // both together
    fork
      run_frame(6, min_period(24));
      begin
        wait_clk(700 + min_period(24));
        host_traffic(30, SPARE + 'h100);
        wait_clk(12);
        fork
          clk_reset(4);
          bus_reset(8);
        join
        ahb_ops.push_back(ahb_op(0, 12'(4 * GEOMETRY), 0));
        ahb_execute();
      end
    join
    host_drain(400);

    // swept over the commit handshake
    show(first_set, min_period(24));
    sweep_clk_reset(1, 0, first_set, second_set);
    sweep_clk_reset(3, 1, first_set, second_set);
    show(second_set, min_period(24));

    // commit pending through rst_n, frame start swept over the release
    sweep_release(first_set, second_set);
    sweep_release(first_set, black_set);
  endtask

  // register file and bus
  task automatic test_ahb();
    bit [31:0] values [REG_WORDS];
    int range_ends [6] = '{6, 15, 31, 63, 127, 1023};
    bit [11:0] refused_offsets [7] = '{12'h01C, 12'h03C, 12'h080, 12'h0FC, 12'h200, 12'hFFC, 12'h008};

    // reset values, and ERROR for every unmapped word
    for (int a = 0; a < 1024; a++)
      ahb_ops.push_back(ahb_op(0, 12'(4 * a), 0));
    ahb_run();

    // every staged register, back to back
    for (int index = 0; index < REG_WORDS; index++) begin
      values[index] = random32();
      if (is_staged(index))
        ahb_ops.push_back(ahb_op(1, 12'(4 * index), values[index]));
    end
    ahb_run();

    // refused writes, then every register read back
    for (int a = 0; a < 1024; a++)
      if (is_refused(a, 1))
        ahb_ops.push_back(ahb_op(1, 12'(4 * a), random32()));
    ahb_run();
    for (int index = 0; index < REG_WORDS; index++)
      ahb_ops.push_back(ahb_op(0, 12'(4 * index), 0));
    ahb_run();

    // both sides of each range edge, every ERROR followed by another transfer
    foreach (range_ends[e]) begin
      int low = range_ends[e];
      int high = (low + 1) % 1024;
      ahb_ops.push_back(ahb_op(1, 12'(4 * low), random32()));
      ahb_ops.push_back(ahb_op(1, 12'(4 * high), random32()));
      ahb_ops.push_back(ahb_op(0, 12'(4 * low), 0));
      ahb_ops.push_back(ahb_op(0, 12'(4 * high), 0));
      ahb_ops.push_back(ahb_op(0, 12'(4 * low), 0));
    end
    ahb_run();

    // STATUS writes refused, COMMIT read as 0
    ahb_ops.push_back(ahb_op(1, 12'(4 * STATUS), 32'h7));
    ahb_ops.push_back(ahb_op(0, 12'(4 * STATUS), 0));
    ahb_ops.push_back(ahb_op(1, 12'(4 * STATUS), 32'hffff_ffff));
    ahb_ops.push_back(ahb_op(0, 12'(4 * COMMIT), 0));
    ahb_ops.push_back(ahb_op(1, 12'(4 * STATUS), 0));
    ahb_ops.push_back(ahb_op(0, 12'(4 * CTRL), 0));
    ahb_run();

    // refused offsets on transfers that are not taken
    foreach (refused_offsets[u]) begin
      ahb_op_t op = ahb_op(1, refused_offsets[u], random32());
      op.trans = 2'b00;
      ahb_ops.push_back(op);
      op.trans = 2'b01;
      op.write = 0;
      ahb_ops.push_back(op);
      op = ahb_op(u % 2, refused_offsets[u], random32());
      op.other = 1;
      op.stall = 4'(u % 3);
      ahb_ops.push_back(op);
      ahb_ops.push_back(ahb_op(1, refused_offsets[u], random32()));
      op.stall = 0;
      ahb_ops.push_back(op);
      op.other = 0;
      op.trans = 2'b00;
      ahb_ops.push_back(op);
      ahb_ops.push_back(ahb_op(0, 12'(4 * EDGE), 0));
    end
    ahb_run();

    // CTRL bits, read right behind the write and again from the flops
    for (int value = 0; value < 8; value++) begin
      ahb_ops.push_back(ahb_op(1, 12'(4 * CTRL), {value[2] ? 29'h1fff_ffff : 29'd0, value[2:0]}));
      ahb_ops.push_back(ahb_op(0, 12'(4 * CTRL), 0));
      ahb_ops.push_back(ahb_op(0, 12'(4 * CTRL), 0));
    end
    ahb_run();

    for (int index = 0; index < REG_WORDS; index++)
      if (is_staged(index)) begin
        ahb_op_t op = ahb_op(1, 12'(4 * index), random32());
        op.trans = 2'b11;
        ahb_ops.push_back(op);
        ahb_ops.push_back(ahb_op(0, 12'(4 * index), 0));
      end
    ahb_run();

    // wrong sizes and unaligned addresses
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ahb_op_t op = ahb_op(1, 12'(4 * EDGE), random32());
        op.size = 3'(size);
        ahb_ops.push_back(op);
        op.write = 0;
        ahb_ops.push_back(op);
        ahb_ops.push_back(ahb_op(0, 12'(4 * EDGE), 0));
      end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_ops.push_back(ahb_op(1, 12'(4 * LOWRES_BASE + offset), random32()));
      ahb_ops.push_back(ahb_op(0, 12'(4 * LOWRES_BASE + offset), 0));
      ahb_ops.push_back(ahb_op(1, 12'('h300 + offset), random32()));
      ahb_ops.push_back(ahb_op(0, 12'(4 * LOWRES_BASE), 0));
    end
    ahb_run();

    // idle and busy transfers to us, and wait states of another slave
    for (int r = 0; r < 12; r++) begin
      ahb_op_t op = ahb_op(0, 12'(random32()), random32());
      op.trans = 2'(r % 2);
      ahb_ops.push_back(op);
      op = ahb_op(1, 12'(4 * (COEF + r)), random32());
      op.other = 1;
      op.stall = 4'(r % 5);
      ahb_ops.push_back(op);
      ahb_ops.push_back(ahb_op(1, 12'(4 * (COEF + r)), random32()));
      op.stall = 4'((r + 2) % 4);
      ahb_ops.push_back(op);
      ahb_ops.push_back(ahb_op(0, 12'(4 * (COEF + r)), 0));
    end
    ahb_run();

    // staged writes while a commit is pending
    ahb_write(4 * CTRL, 0);
    ahb_ops.push_back(ahb_op(1, 12'(4 * COMMIT), 1));
    ahb_ops.push_back(ahb_op(1, 12'(4 * CTRL), 1));
    ahb_ops.push_back(ahb_op(1, 12'(4 * (REGION + 5)), random32()));
    ahb_ops.push_back(ahb_op(1, 12'(4 * COMMIT), 1));
    ahb_ops.push_back(ahb_op(1, 12'(4 * STATUS), 0));
    ahb_ops.push_back(ahb_op(0, 12'(4 * STATUS), 0));
    ahb_ops.push_back(ahb_op(0, 12'(4 * COMMIT), 0));
    ahb_ops.push_back(ahb_op(1, 12'h080, random32()));
    ahb_ops.push_back(ahb_op(0, 12'hFFC, 0));
    ahb_ops.push_back(ahb_op(1, 12'(4 * STATUS), 1));
    ahb_ops.push_back(ahb_op(0, 12'(4 * STATUS), 0));
    ahb_ops.push_back(ahb_op(1, 12'(4 * EDGE), 3));
    ahb_ops.push_back(ahb_op(0, 12'(4 * EDGE), 0));
    ahb_ops.push_back(ahb_op(0, 12'(4 * CTRL), 0));
    ahb_run();
    repeat (20) @(posedge hclk);
    read_status();
    pulse_frame();
    wait_commit_done();
    ahb_write(4 * EDGE, 5);
    ahb_read(4 * EDGE);
    run_lines(2, 300);

    // BLANK refused while pending, set and clear alike
    for (int value = 0; value < 4; value += 2) begin
      ahb_write(4 * CTRL, value);
      ahb_ops.push_back(ahb_op(1, 12'(4 * COMMIT), 1));
      ahb_ops.push_back(ahb_op(1, 12'(4 * CTRL), value ^ 2));
      ahb_ops.push_back(ahb_op(0, 12'(4 * CTRL), 0));
      ahb_ops.push_back(ahb_op(1, 12'(4 * CTRL), value ^ 3));
      ahb_ops.push_back(ahb_op(0, 12'(4 * CTRL), 0));
      ahb_run();
      repeat (3) @(posedge hclk);
      pulse_frame();
      wait_commit_done();
    end

    // a working set committed after all that
    image_base(16, 4);
    write_image(build);
    ahb_write(4 * COMMIT, 0);
    read_status();
    commit();
    fork
      run_frame(4, min_period(16));
      wait_commit_done();
    join
  endtask

  // host formatter
  task automatic test_host();
    int widths [5] = '{1, 2, 3, 5, 6};
    int heights [5] = '{5, 3, 3, 2, 2};
    longint start_edge;
    int start_taken;

    host_gap = 25;
    for (int b = 0; b < 3; b++)
      host_pixels({random_pixel(), random_pixel(), random_pixel(), random_pixel()});
    for (int w = 0; w < 5; w++)
      for (int align = 0; align < 4; align++) begin
        int column = 16 * random_range(0, 6) + align;
        int row = random_range(0, 40);
        int area = widths[w] * heights[w];
        host_window(column, column + widths[w] - 1, row, row + heights[w] - 1, SPARE + 'h400 * w, 31);
        for (int b = 0; b < (2 * area + 3) / 4 + 1; b++)
          host_pixels({random_pixel(), random_pixel(), random_pixel(), random_pixel()});
        if (align == 2)
          host_queue.push_back({2'(2 + w % 2), 120'({4{random32()}})});
      end
    host_window(1075, 1079, 2396, 2399, 0, 270);
    for (int b = 0; b < 7; b++)
      host_pixels({random_pixel(), random_pixel(), random_pixel(), random_pixel()});
    host_window(0, 5, 0, 1, 0, 270);
    for (int b = 0; b < 4; b++)
      host_pixels({random_pixel(), random_pixel(), random_pixel(), random_pixel()});
    host_window(1070, 1079, 0, 2399, 'h3ff00, 270);
    for (int b = 0; b < 9; b++)
      host_pixels({random_pixel(), random_pixel(), random_pixel(), random_pixel()});
    host_drain(3000);

    // aligned rows at full rate
    host_gap = 0;
    host_window(0, 63, 0, 3, SPARE + 'h2000, 16);
    for (int b = 0; b < 64; b++)
      host_pixels({random_pixel(), random_pixel(), random_pixel(), random_pixel()});
    wait_clk(1);
    start_edge = edge_count;
    start_taken = host_taken;
    host_drain(400);
    if (host_taken - start_taken != 65 || host_last_edge - start_edge > 65 + 8)
      fail($sformatf("%0d aligned beats took %0d cycles", host_taken - start_taken, host_last_edge - start_edge));

    // an image written through the host port, then scanned out
    host_gap = 20;
    host_window(0, 31, 0, 3, PLANE + 'h3000, 9);
    for (int b = 0; b < 32; b++)
      host_pixels({random_pixel(), random_pixel(), random_pixel(), random_pixel()});
    host_window(0, 31, 0, 3, NATIVE + 'h500, 8);
    for (int b = 0; b < 32; b++)
      host_pixels({random_pixel(), random_pixel(), random_pixel(), random_pixel()});
    host_drain(1000);
    image_base(64, 8, 9);
    build[LOWRES_BASE] = PLANE + 'h3000;
    image_region(0, 1, 16, 48, 2, 6, NATIVE + 'h500, 8);
    show(build, min_period(64));
  endtask

  // random frames
  task automatic test_random();
    for (int f = 0; f < 6; f++) begin
      int width = 8 * random_range(1, 40);
      int height = 2 * random_range(1, 8);
      int period;
      image_base(width, height, width / 8 + random_range(0, 4));
      build[LOWRES_BASE] = random_range(0, GRAM_WORDS - 1);
      image_random_coefs(f == 2 ? 0 : 30);
      build[EDGE] = random_range(0, 15);
      if (f >= 4)
        build[CTRL] = 3;
      for (int n = 0; n < 16; n++)
        if (random_range(0, 99) < 60) begin
          int x_start = random_range(0, width);
          int y_start = random_range(0, height);
          image_region(n, random_range(0, 99) < 50, x_start, random_range(x_start, width + 8), y_start, random_range(y_start, height + 2),
                       random_range(0, GRAM_WORDS - 1), random_range(0, 1023));
        end
      period = fill_period(width, height, min_period(width) + random_range(0, 12));
      host_gap = 50;
      host_traffic(100, SPARE + 'h1000 * f);
      show(build, period);
      host_drain(2000);
    end
  endtask

  // timing controller rules
  task automatic run_schedule(const ref int gaps [$]);
    foreach (gaps[g]) begin
      tcon_line_start <= #1 1;
      @(posedge clk);
      tcon_line_start <= #1 0;
      repeat (gaps[g] - 1) @(posedge clk);
    end
  endtask

  task automatic test_tcon();
    int gaps [$];

    // line starts before the first frame start are ignored
    image_base(1080, 6);
    image_region(0, 1, 100, 300, 0, 6, NATIVE, 50);
    write_image(build);
    commit();
    run_lines(3, 300);

    // a line start too early after the frame start
    skip_data = 1;
    fork
      run_frame(6, 347, 20);
      wait_commit_done();
    join
    repeat (6) @(posedge hclk);
    underrun_state = SURE;
    read_status();
    skip_data = 0;

    // a commit clears UNDERRUN
    commit();
    fork
      run_frame(6, 347);
      wait_commit_done();
    join
    check_no_underrun();

    // the same while black, and cleared again with BLANK
    build[CTRL] = 3;
    configure(build);
    skip_data = 1;
    fork
      run_frame(6, 347, 20);
      wait_commit_done();
    join
    repeat (6) @(posedge hclk);
    underrun_state = SURE;
    read_status();
    skip_data = 0;
    build[CTRL] = 1;
    configure(build);
    fork
      run_frame(6, 347);
      wait_commit_done();
    join
    check_no_underrun();

    // early and surplus line starts, a frame restarted, SCANNING
    image_base(64, 4);
    configure(build);
    pulse_frame();
    wait_clk(699);
    gaps = '{5, 27, 32, 31, 1, 40, 32, 32, 32};
    fork
      run_schedule(gaps);
      begin
        wait_clk(40);
        read_status();
        if (!status_read[2])
          fail("STATUS.SCANNING low during a frame");
        ahb_ops.push_back(ahb_op(1, 12'(4 * STATUS), 0));
        ahb_ops.push_back(ahb_op(0, 12'h1FC, 0));
        ahb_ops.push_back(ahb_op(1, 12'h020, random32()));
        ahb_run();
        read_status();
        if (!status_read[2])
          fail("STATUS.SCANNING low after refused transfers in a frame");
      end
    join
    wait_commit_done();
    read_status();
    if (status_read[2])
      fail("STATUS.SCANNING high after the last line");
    run_frame(2, 32);
    run_frame(4, 32);
    check_no_underrun();

    // ENABLE 0 ignores line starts
    build[CTRL] = 0;
    configure(build);
    fork
      run_frame(4, 32);
      wait_commit_done();
    join
    read_status();
    if (status_read[2])
      fail("STATUS.SCANNING high with ENABLE 0");
    build[CTRL] = 2;
    configure(build);
    fork
      run_frame(4, 32);
      wait_commit_done();
    join
    read_status();
    if (status_read[2])
      fail("STATUS.SCANNING high with ENABLE 0 and BLANK 1");
    build[CTRL] = 1;
    show(build, 32);
  endtask

  // shortest fill period
  task automatic test_slots();
    image_base(256, 24);
    image_region(0, 1, 0, 256, 4, 20, NATIVE, 64);
    show(build, fill_period(256, 24, min_period(256)));

    image_base(1080, 16);
    image_region(0, 1, 0, 1080, 2, 14, NATIVE, 270);
    image_region(1, 0, 300, 500, 6, 8);
    image_region(2, 1, 500, 700, 0, 16, NATIVE + 'h6000, 50);
    host_gap = 10;
    host_traffic(300, SPARE);
    show(build, fill_period(1080, 16, min_period(1080)));
    host_drain(2000);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "edges": test_edges();
      "native16": test_native16();
      "directions": test_directions();
      "reset700": test_reset700();
      "commit_reset": test_commit_reset();
      "resets": test_resets();
      "ahb": test_ahb();
      "host": test_host();
      "random": test_random();
      "tcon": test_tcon();
      "slots": test_slots();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // clocks and watchdog
  initial begin
    wait (started);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    wait (started);
    #(hclk_phase);
    forever begin
      #10.0;
      hclk = ~hclk;
    end
  end

  initial begin
    wait (started);
    #2ms;
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin
    int seed;
    seed = 1;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("seed=%d", seed));
    prng_state ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
    foreach (test_name[i])
      prng_state = (prng_state ^ 64'(test_name[i])) * 64'h0000_0100_0000_01b3;
    for (int w = 0; w < 8; w++)
      void'(random32());
    hclk_phase = real'(random_range(0, 19999)) / 1000.0;

    reset_image(reset_regs);
    staged_image = reset_regs;
    clear_candidates(reset_regs);
    host_reset();
    gram_random();

    started = 1;
    $display("run %s, hclk phase %.3f ns", test_name, hclk_phase);
    reset_all();
    run_test(test_name);
    $display("FIGURE cycles %0d", edge_count);
    $display("lines checked %0d", lines_checked);
    if (lines_checked == 0)
      fail("no line was checked");
    finish_run();
  end

endmodule
