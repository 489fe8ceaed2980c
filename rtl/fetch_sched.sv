// GRAM read scheduler for native beats and the low-resolution fill
//
// From each line start we walk the beats through a four-stage region lookup
// whose last stage issues the native read of the beat, or else hands the slot
// to the fill. The fill runs two channels, one for even and one for odd
// low-resolution rows, which take free slots in turn, so that each line buffer
// sees at most one write a cycle. Returning words become native pixels for the
// output merge or two line-buffer writes for the fill.
module fetch_sched
  import scaler_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  config_t cfg,

  // line sequencing
  input  logic frame_go,
  input  logic line_go,
  input  logic [11:0] line_y,

  // GRAM reads
  output logic rd_en,
  output logic [17:0] rd_addr,
  input  logic [127:0] rd_data,

  // fill writes, one stream per channel
  output logic [1:0] fill_valid,
  output logic [1:0][2:0] fill_buf,
  output logic [1:0][8:0] fill_addr,
  output logic [1:0][59:0] fill_data,
  output logic [1:0] fill_last,

  // output merge
  output logic beat_valid,
  output logic beat_last,
  output logic [3:0] nat_sel,
  output logic [119:0] nat_pix,

  // window and lane enables, from release 2.0
  output logic win_scaled,
  output logic [3:0] lane_scaled
);

  // geometry
  // These follow the active set one cycle late, which is still ahead of the
  // frame's first use.
  logic [8:0] last_beat;
  logic [7:0] last_fill_word;
  logic [10:0] row_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_beat <= '0;
      last_fill_word <= '0;
      row_count <= '0;
    end else begin
      last_beat <= cfg.width[10:2] - 9'd1;
      last_fill_word <= cfg.width[10:3] - 8'd1;
      row_count <= cfg.height[11:1];
    end
  end

  // frame
  logic frame_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_on <= 1'b0;
    end else if (frame_go) begin
      frame_on <= cfg.enable;
    end
  end

  // region decode
  logic [REGIONS-1:0][8:0] start_beat;
  logic [REGIONS-1:0][1:0] start_pixel;
  logic [REGIONS-1:0][8:0] end_beat;
  logic [REGIONS-1:0][1:0] end_pixel;
  logic [REGIONS-1:0] native;

  for (genvar n = 0; n < REGIONS; n++) begin : g_decode
    assign native[n] = cfg.region[n].native;
    assign start_beat[n] = cfg.region[n].x_start[10:2];
    assign start_pixel[n] = native[n] ? 2'd0 : cfg.region[n].x_start[1:0];
    assign end_beat[n] = cfg.region[n].x_end[10:2];
    assign end_pixel[n] = native[n] ? 2'd0 : cfg.region[n].x_end[1:0];
  end

  // per-line window state
  logic line_clk;
  logic [REGIONS-1:0] y_inside;
  logic [REGIONS-1:0] y_reached;

  clock_gate u_line_gate (
    .clk(clk),
    .enable(line_go),
    .scan_en(scan_en),
    .gclk(line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_inside <= '0;
      y_reached <= '0;
    end else begin
      for (int n = 0; n < REGIONS; n++) begin
        y_reached[n] <= line_y >= cfg.region[n].y_start;
        y_inside[n] <= cfg.region[n].enable & (line_y >= cfg.region[n].y_start)
                       & (line_y < cfg.region[n].y_end);
      end
    end
  end

  // beat walk
  logic walk_run;
  logic walk_busy;
  logic walk_more;
  logic [8:0] walk_beat;

  assign walk_busy = line_go | walk_run;
  assign walk_more = walk_busy & (walk_beat != last_beat);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_run <= 1'b0;
      walk_beat <= '0;
    end else begin
      walk_run <= walk_more;
      walk_beat <= walk_more ? walk_beat + 9'd1 : 9'd0;
    end
  end

  // stage A: column ranges
  logic a_valid;
  logic a_last;
  logic [8:0] a_beat;
  logic [REGIONS-1:0][3:0] a_cover;
  logic a_clk;

  clock_gate u_a_gate (
    .clk(clk),
    .enable(walk_busy),
    .scan_en(scan_en),
    .gclk(a_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_last <= 1'b0;
    end else begin
      a_valid <= walk_busy;
      a_last <= walk_busy & (walk_beat == last_beat);
    end
  end

  always_ff @(posedge a_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_beat <= '0;
      a_cover <= '0;
    end else begin
      a_beat <= walk_beat;
      for (int n = 0; n < REGIONS; n++) begin
        for (int p = 0; p < 4; p++) begin
          a_cover[n][p] <= ((walk_beat > start_beat[n])
                            | ((walk_beat == start_beat[n]) & (2'(p) >= start_pixel[n])))
                         & ((walk_beat < end_beat[n])
                            | ((walk_beat == end_beat[n]) & (2'(p) < end_pixel[n])));
        end
      end
    end
  end

  // stage B: highest window per pixel
  logic b_valid;
  logic b_last;
  logic [3:0] b_sel;
  logic [REGIONS-1:0] b_window;
  logic [8:0] b_beat;
  logic b_clk;
  logic [REGIONS-1:0][3:0] covered;
  logic [REGIONS:0][3:0] higher;
  logic [REGIONS-1:0][3:0] on_top;
  logic [3:0] native_hit;
  logic [REGIONS-1:0] window_hit;

  always_comb begin
    higher[REGIONS] = '0;
    for (int n = REGIONS - 1; n >= 0; n--) begin
      covered[n] = a_cover[n] & {4{y_inside[n]}};
      on_top[n] = covered[n] & ~higher[n + 1];
      higher[n] = higher[n + 1] | covered[n];
    end
    native_hit = '0;
    for (int n = 0; n < REGIONS; n++) begin
      native_hit = native_hit | (on_top[n] & {4{native[n]}});
      window_hit[n] = native[n] & (|on_top[n]);
    end
  end

  clock_gate u_b_gate (
    .clk(clk),
    .enable(a_valid),
    .scan_en(scan_en),
    .gclk(b_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_last <= 1'b0;
      b_sel <= '0;
      b_window <= '0;
    end else begin
      b_valid <= a_valid;
      b_last <= a_last;
      b_sel <= native_hit & {4{a_valid}};
      b_window <= window_hit & {REGIONS{a_valid}};
    end
  end

  always_ff @(posedge b_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_beat <= '0;
    end else begin
      b_beat <= a_beat;
    end
  end

  // native row addresses
  logic [REGIONS-1:0][17:0] row_base;
  logic row_clk;
  logic line_end;

  clock_gate u_row_gate (
    .clk(clk),
    .enable(frame_go | line_end),
    .scan_en(scan_en),
    .gclk(row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_base <= '0;
    end else begin
      for (int n = 0; n < REGIONS; n++) begin
        if (frame_go) begin
          row_base[n] <= cfg.region[n].base;
        end else if (y_reached[n]) begin
          row_base[n] <= row_base[n] + 18'(cfg.region[n].stride);
        end
      end
    end
  end

  // window and lane enables
  // Stage B holds beat k from edge 2 + k, as the window's beat strobe does, and
  // stage C from edge 3 + k, as the window register does. A beat loads the
  // window only if one of its pixels is scaled, and a lane takes the window
  // only if its own pixel is; the output merge takes native pixels from the
  // GRAM path and never looks at a lane that did not run.
  assign win_scaled = b_valid & ~(&b_sel);

  // stage C: native row and column
  logic c_valid;
  logic c_last;
  logic c_native;
  logic [3:0] c_sel;
  logic [8:0] c_offset;
  logic [17:0] c_base;
  logic c_clk;
  logic [17:0] base_pick;
  logic [8:0] start_pick;

  always_comb begin
    base_pick = '0;
    start_pick = '0;
    for (int n = 0; n < REGIONS; n++) begin
      base_pick = base_pick | (b_window[n] ? row_base[n] : 18'd0);
      start_pick = start_pick | (b_window[n] ? start_beat[n] : 9'd0);
    end
  end

  assign line_end = c_valid & c_last;

  clock_gate u_c_gate (
    .clk(clk),
    .enable(b_valid),
    .scan_en(scan_en),
    .gclk(c_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_last <= 1'b0;
      c_native <= 1'b0;
      c_sel <= '0;
      lane_scaled <= '0;
    end else begin
      c_valid <= b_valid;
      c_last <= b_last;
      c_native <= |b_sel;
      c_sel <= b_sel;
      lane_scaled <= ~b_sel & {4{b_valid}};
    end
  end

  always_ff @(posedge c_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_offset <= '0;
      c_base <= '0;
    end else begin
      c_offset <= b_beat - start_pick;
      c_base <= base_pick;
    end
  end

  // fill permission
  // Row r may be written once line 2r - 9 has been read, that is while
  // r < lines_read/2 + 5. We count a line as read when its beats leave
  // stage C, a few cycles after its last line-buffer read.
  logic [11:0] lines_read;
  logic [10:0] row_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_read <= '0;
      row_limit <= '0;
    end else begin
      if (frame_go) begin
        lines_read <= '0;
      end else if (line_end) begin
        lines_read <= lines_read + 12'd1;
      end
      row_limit <= (12'(row_count) < ({1'b0, lines_read[11:1]} + 12'd5))
                   ? row_count : 11'(lines_read[11:1] + 11'd5);
    end
  end

  // fill channels
  // Each channel keeps the row it will start next, with its buffer and GRAM
  // address. The address two rows on is registered a cycle ahead in
  // channel_step, and a channel starts a row only once channel_step has caught
  // up with the last change. Channel 1 takes row 1's address from row1_addr in
  // the cycle after the frame start, once that register holds the new set's sum.
  logic [1:0] channel_active;
  logic [1:0][10:0] channel_next_row;
  logic [1:0][2:0] channel_next_buf;
  logic [1:0][17:0] channel_next_addr;
  logic [1:0][17:0] channel_step;
  logic [1:0] channel_settled;
  logic [1:0][2:0] channel_buf;
  logic [1:0][17:0] channel_addr;
  logic [1:0][7:0] channel_word;
  logic [1:0] channel_start;
  logic [1:0] channel_ready;
  logic channel_pick;
  logic last_pick;
  logic fill_go;
  logic first_row;
  logic [17:0] row1_addr;

  // request stage
  logic d_fill;
  logic d_channel;
  logic [2:0] d_buf;
  logic [7:0] d_word;
  logic d_word_last;
  logic d_beat_valid;
  logic d_beat_last;
  logic [3:0] d_sel;

  // A channel that took the previous slot waits one, because each of its
  // words becomes two writes of the same line buffer.
  for (genvar c = 0; c < 2; c++) begin : g_ready
    assign channel_ready[c] = channel_active[c] & !(d_fill & (d_channel == 1'(c)));
    assign channel_start[c] = frame_on & !frame_go & channel_settled[c] & !channel_active[c]
                              & (channel_next_row[c] < row_limit);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_row <= 1'b0;
      row1_addr <= '0;
    end else begin
      first_row <= frame_go;
      row1_addr <= cfg.lowres_base + 18'(cfg.lowres_stride);
    end
  end

  assign channel_pick = (channel_ready[0] & channel_ready[1]) ? !last_pick : channel_ready[1];
  assign fill_go = !c_native & !frame_go & (channel_ready[0] | channel_ready[1]);

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic take;
    logic moved;

    assign take = fill_go & (channel_pick == 1'(c));
    assign moved = frame_go | (first_row & (c == 1)) | channel_start[c];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_step[c] <= '0;
        channel_settled[c] <= 1'b0;
      end else begin
        channel_step[c] <= channel_next_addr[c] + {7'd0, cfg.lowres_stride, 1'b0};
        channel_settled[c] <= !moved;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_active[c] <= 1'b0;
        channel_next_row[c] <= 11'(c);
        channel_next_buf[c] <= 3'(c);
        channel_next_addr[c] <= '0;
        channel_buf[c] <= '0;
        channel_addr[c] <= '0;
        channel_word[c] <= '0;
      end else if (frame_go) begin
        channel_active[c] <= 1'b0;
        channel_next_row[c] <= 11'(c);
        channel_next_buf[c] <= 3'(c);
        channel_next_addr[c] <= cfg.lowres_base;
      end else if (first_row & (c == 1)) begin
        channel_next_addr[c] <= row1_addr;
      end else if (channel_start[c]) begin
        channel_active[c] <= 1'b1;
        channel_buf[c] <= channel_next_buf[c];
        channel_addr[c] <= channel_next_addr[c];
        channel_word[c] <= '0;
        channel_next_row[c] <= channel_next_row[c] + 11'd2;
        channel_next_buf[c] <= (channel_next_buf[c] >= 3'd4) ? channel_next_buf[c] - 3'd4
                                                              : channel_next_buf[c] + 3'd2;
        channel_next_addr[c] <= channel_step[c];
      end else if (take) begin
        channel_addr[c] <= channel_addr[c] + 18'd1;
        channel_word[c] <= channel_word[c] + 8'd1;
        if (channel_word[c] == last_fill_word) begin
          channel_active[c] <= 1'b0;
        end
      end
    end
  end

  // stage D: read request
  // The native read of beat k leaves these flops at edge 4 + k and the GRAM
  // port flops at edge 5 + k.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= '0;
      last_pick <= 1'b0;
      d_fill <= 1'b0;
      d_channel <= 1'b0;
      d_buf <= '0;
      d_word <= '0;
      d_word_last <= 1'b0;
      d_beat_valid <= 1'b0;
      d_beat_last <= 1'b0;
      d_sel <= '0;
    end else begin
      rd_en <= c_native | fill_go;
      if (c_native) begin
        rd_addr <= c_base + 18'(c_offset);
      end else if (fill_go) begin
        rd_addr <= channel_addr[channel_pick];
      end
      if (fill_go) begin
        last_pick <= channel_pick;
      end
      d_fill <= fill_go;
      d_channel <= channel_pick;
      d_buf <= channel_buf[channel_pick];
      d_word <= channel_word[channel_pick];
      d_word_last <= channel_word[channel_pick] == last_fill_word;
      d_beat_valid <= c_valid;
      d_beat_last <= c_valid & c_last;
      d_sel <= c_sel;
    end
  end

  // return tags
  typedef struct packed {
    logic fill;
    logic channel;
    logic [2:0] buf_index;
    logic [7:0] word;
    logic word_last;
    logic beat_valid;
    logic beat_last;
    logic [3:0] sel;
  } tag_t;

  tag_t [3:1] tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
    end else begin
      tag[1] <= '{fill: d_fill & !frame_go, channel: d_channel, buf_index: d_buf, word: d_word,
                  word_last: d_word_last, beat_valid: d_beat_valid, beat_last: d_beat_last,
                  sel: d_sel};
      tag[2] <= tag[1];
      tag[3] <= tag[2];
      if (frame_go) begin
        tag[2].fill <= 1'b0;
        tag[3].fill <= 1'b0;
      end
    end
  end

  // stage E and native outputs
  logic [119:0] lanes;
  logic e_beat_valid;
  logic e_beat_last;
  logic [3:0] e_sel;
  logic [119:0] e_pix;
  logic e_clk;
  logic out_clk;

  for (genvar p = 0; p < 4; p++) begin : g_lane
    assign lanes[30 * p +: 30] = rd_data[64 * (p / 2) + 30 * (p % 2) +: 30];
  end

  clock_gate u_e_gate (
    .clk(clk),
    .enable(|tag[3].sel),
    .scan_en(scan_en),
    .gclk(e_clk)
  );

  clock_gate u_out_gate (
    .clk(clk),
    .enable(|e_sel),
    .scan_en(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_beat_valid <= 1'b0;
      e_beat_last <= 1'b0;
      e_sel <= '0;
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      nat_sel <= '0;
    end else begin
      e_beat_valid <= tag[3].beat_valid;
      e_beat_last <= tag[3].beat_last;
      e_sel <= tag[3].sel;
      beat_valid <= e_beat_valid;
      beat_last <= e_beat_last;
      nat_sel <= e_sel;
    end
  end

  always_ff @(posedge e_clk or negedge rst_n) begin
    if (!rst_n) begin
      e_pix <= '0;
    end else begin
      e_pix <= lanes;
    end
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      nat_pix <= '0;
    end else begin
      nat_pix <= e_pix;
    end
  end

  // fill streams, even half first
  for (genvar c = 0; c < 2; c++) begin : g_stream
    logic even;
    logic odd_valid;
    logic [2:0] odd_buf;
    logic [8:0] odd_addr;
    logic [59:0] odd_data;
    logic odd_last;
    logic [2:0] stream_buf;
    logic [8:0] stream_addr;
    logic [59:0] stream_data;
    logic stream_last;
    logic stream_clk;
    logic hold_clk;

    assign even = tag[3].fill & (tag[3].channel == 1'(c));

    clock_gate u_stream_gate (
      .clk(clk),
      .enable(even | odd_valid),
      .scan_en(scan_en),
      .gclk(stream_clk)
    );

    clock_gate u_hold_gate (
      .clk(clk),
      .enable(even),
      .scan_en(scan_en),
      .gclk(hold_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_valid[c] <= 1'b0;
        odd_valid <= 1'b0;
      end else begin
        fill_valid[c] <= (even | odd_valid) & !frame_go;
        odd_valid <= even & !frame_go;
      end
    end

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        odd_buf <= '0;
        odd_addr <= '0;
        odd_data <= '0;
        odd_last <= 1'b0;
      end else begin
        odd_buf <= tag[3].buf_index;
        odd_addr <= {tag[3].word, 1'b1};
        odd_data <= {rd_data[123:94], rd_data[93:64]};
        odd_last <= tag[3].word_last;
      end
    end

    always_ff @(posedge stream_clk or negedge rst_n) begin
      if (!rst_n) begin
        stream_buf <= '0;
        stream_addr <= '0;
        stream_data <= '0;
        stream_last <= 1'b0;
      end else if (even) begin
        stream_buf <= tag[3].buf_index;
        stream_addr <= {tag[3].word, 1'b0};
        stream_data <= rd_data[59:0];
        stream_last <= 1'b0;
      end else begin
        stream_buf <= odd_buf;
        stream_addr <= odd_addr;
        stream_data <= odd_data;
        stream_last <= odd_last;
      end
    end

    assign fill_buf[c] = stream_buf;
    assign fill_addr[c] = stream_addr;
    assign fill_data[c] = stream_data;
    assign fill_last[c] = stream_last;
  end

endmodule
