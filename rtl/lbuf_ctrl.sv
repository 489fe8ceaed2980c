// Line sequencing and line-buffer control
//
// We count the accepted lines of a frame, keep the buffer roles of the current
// line pair and drive every SRAM from its own input flops. Between lines, once
// the four window rows are complete, we preload their word 0 and arm the read.
// From the line start on, the window buffers are read one word a beat, while
// the fill streams write the other buffers.
module lbuf_ctrl
  import scaler_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  config_t cfg,

  // timing controller
  input  logic tcon_frame_start,
  input  logic tcon_line_start,
  output logic frame_start,
  output logic frame_go,
  output logic line_go,
  output logic [11:0] line_y,

  // fill writes, one stream per fetch channel
  input  logic [1:0] fill_valid,
  input  logic [1:0][2:0] fill_buf,
  input  logic [1:0][8:0] fill_addr,
  input  logic [1:0][59:0] fill_data,
  input  logic [1:0] fill_last,

  // status
  input  logic commit_applied,
  output logic underrun,
  output logic scanning,

  // line buffers
  output logic [5:0] lb_men,
  output logic [5:0] lb_wen,
  output logic [5:0] lb_ren,
  output logic [5:0][8:0] lb_addr,
  output logic [5:0][63:0] lb_wdata,

  // window
  output logic win_preload,
  output logic win_beat,
  output logic win_first,
  output logic win_last,
  output logic win_b,
  output logic [3:0][2:0] win_row_buf
);

  // geometry
  // These follow the active set one cycle late, which is still ahead of the
  // frame's first use.
  logic [8:0] last_word;
  logic [9:0] start_gap;
  logic [9:0] sent_cycle;
  logic [10:0] top_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_word <= '0;
      start_gap <= '0;
      sent_cycle <= '0;
      top_row <= '0;
    end else begin
      last_word <= cfg.width[10:2] - 9'd1;
      start_gap <= {1'b0, cfg.width[10:2]} + 10'd14;
      sent_cycle <= {1'b0, cfg.width[10:2]} + 10'd9;
      top_row <= cfg.height[11:1] - 11'd1;
    end
  end

  // frame
  logic frame_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_go <= 1'b0;
      frame_on <= 1'b0;
    end else begin
      frame_start <= tcon_frame_start;
      frame_go <= frame_start;
      if (frame_go) begin
        frame_on <= cfg.enable;
      end
    end
  end

  // line acceptance
  // The accepted line start drives the SRAM enables at the edge that samples
  // it, so everything else that decides acceptance is prepared in start_ok.
  logic start_ok;
  logic line_accept;
  logic [9:0] since_start;
  logic [11:0] y_next;

  assign line_accept = tcon_line_start & start_ok;
  assign line_y = y_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_go <= 1'b0;
      start_ok <= 1'b0;
      since_start <= '1;
      y_next <= '0;
    end else begin
      line_go <= line_accept;
      start_ok <= !line_accept & !line_go & !frame_start & !frame_go & frame_on
                  & (y_next < cfg.height) & (since_start >= start_gap);

      if (line_go) begin
        since_start <= 10'd1;
      end else if (since_start != '1) begin
        since_start <= since_start + 10'd1;
      end

      if (frame_go) begin
        y_next <= '0;
      end else if (line_go) begin
        y_next <= y_next + 12'd1;
      end
    end
  end

  // line read sequence
  logic read_run;
  logic read_busy;
  logic read_more;
  logic read_end;
  logic [8:0] rd_word;
  logic [8:0] next_word;

  assign read_busy = line_go | read_run;
  assign read_more = read_busy & (rd_word != last_word);
  assign read_end = read_busy & (rd_word == last_word);
  assign next_word = rd_word + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_run <= 1'b0;
      rd_word <= 9'd1;
    end else begin
      read_run <= read_more;
      rd_word <= read_more ? next_word : 9'd1;
    end
  end

  // buffer roles
  logic [3:0][10:0] role_row;
  logic [3:0][2:0] role_buf;
  logic [5:0] member;
  logic new_pair;
  logic row3_steps;

  // The first roles are taken from the new set itself, because top_row still
  // holds the old set's value in the frame_go cycle. first_rows is the row
  // count capped at 3.
  logic [1:0] first_rows;

  assign first_rows = (cfg.height[11:1] > 11'd3) ? 2'd3 : cfg.height[2:1];
  assign new_pair = read_end & (line_go ? y_next[0] : !y_next[0]);
  assign row3_steps = role_row[3] != top_row;

  // window members
  always_comb begin
    for (int b = 0; b < 6; b++) begin
      member[b] = 1'b0;
      for (int r = 0; r < 4; r++) begin
        if (role_buf[r] == 3'(b)) begin
          member[b] = 1'b1;
        end
      end
    end
  end

  // pair step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      role_row <= '0;
      role_buf <= '0;
    end else if (frame_go) begin
      role_row[0] <= 11'd0;
      role_row[1] <= 11'd0;
      role_row[2] <= (first_rows < 2'd2) ? 11'd0 : 11'd1;
      role_row[3] <= (first_rows < 2'd3) ? 11'(first_rows) - 11'd1 : 11'd2;
      role_buf[0] <= 3'd0;
      role_buf[1] <= 3'd0;
      role_buf[2] <= (first_rows < 2'd2) ? 3'd0 : 3'd1;
      role_buf[3] <= (first_rows < 2'd3) ? 3'(first_rows) - 3'd1 : 3'd2;
    end else if (new_pair) begin
      for (int r = 0; r < 3; r++) begin
        role_row[r] <= role_row[r + 1];
        role_buf[r] <= role_buf[r + 1];
      end
      if (row3_steps) begin
        role_row[3] <= role_row[3] + 11'd1;
        role_buf[3] <= (role_buf[3] == 3'd5) ? 3'd0 : role_buf[3] + 3'd1;
      end
    end
  end

  // south transport
  // LB3 to LB5 sit at the far edge from the fetch, so their writes take one
  // more stage on the way, and so does their completion count.
  logic [1:0] south_take;
  logic [1:0] south_valid;
  logic [1:0][2:0] south_buf;
  logic [1:0][8:0] south_addr;
  logic [1:0][59:0] south_data;
  logic [1:0] south_last;

  for (genvar c = 0; c < 2; c++) begin : g_south
    logic gclk;
    logic [2:0] buf_q;
    logic [8:0] addr_q;
    logic [59:0] data_q;
    logic last_q;

    assign south_take[c] = fill_valid[c] & (fill_buf[c] >= 3'd3);

    clock_gate u_gate (
      .clk(clk),
      .enable(south_take[c]),
      .scan_en(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        south_valid[c] <= 1'b0;
      end else begin
        south_valid[c] <= south_take[c] & !frame_go;
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        buf_q <= '0;
        addr_q <= '0;
        data_q <= '0;
        last_q <= 1'b0;
      end else begin
        buf_q <= fill_buf[c];
        addr_q <= fill_addr[c];
        data_q <= fill_data[c];
        last_q <= fill_last[c];
      end
    end

    assign south_buf[c] = buf_q;
    assign south_addr[c] = addr_q;
    assign south_data[c] = data_q;
    assign south_last[c] = last_q;
  end

  // row completion
  // Channel c fills the rows of parity c, so rows below the smaller of the two
  // next-incomplete rows are all in their buffers.
  logic [1:0][11:0] next_open;
  logic [11:0] rows_done;

  for (genvar c = 0; c < 2; c++) begin : g_done
    logic row_written;

    assign row_written = (fill_valid[c] & fill_last[c] & (fill_buf[c] < 3'd3))
                         | (south_valid[c] & south_last[c]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        next_open[c] <= 12'(c);
      end else if (frame_go) begin
        next_open[c] <= 12'(c);
      end else if (row_written) begin
        next_open[c] <= next_open[c] + 12'd2;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_done <= '0;
    end else if (frame_go) begin
      rows_done <= '0;
    end else begin
      rows_done <= (next_open[0] < next_open[1]) ? next_open[0] : next_open[1];
    end
  end

  // preload and arming
  // A preload that meets an accepted line start in the same cycle is dropped,
  // and the line then runs unarmed and counts as an underrun.
  logic preload_go;
  logic preload_q;
  logic preload_q2;
  logic armed;
  logic [5:0] armed_member;

  assign preload_go = frame_on & !frame_go & !armed & !read_busy & (y_next < cfg.height)
                      & (rows_done > {1'b0, role_row[3]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      armed_member <= '0;
      preload_q <= 1'b0;
      preload_q2 <= 1'b0;
    end else begin
      if (frame_go | read_end) begin
        armed <= 1'b0;
        armed_member <= '0;
      end else if (preload_go & !line_accept) begin
        armed <= 1'b1;
        armed_member <= member;
      end
      preload_q <= preload_go & !line_accept;
      preload_q2 <= preload_q;
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun <= 1'b0;
      scanning <= 1'b0;
    end else begin
      if (line_go & !armed) begin
        underrun <= 1'b1;
      end else if (commit_applied) begin
        underrun <= 1'b0;
      end

      if (frame_go) begin
        scanning <= cfg.enable;
      end else if ((y_next == cfg.height) & (since_start == sent_cycle)) begin
        scanning <= 1'b0;
      end
    end
  end

  // SRAM input flops
  for (genvar b = 0; b < 6; b++) begin : g_buf
    localparam bit SOUTH = b >= 3;

    logic [1:0] hit;
    logic write;
    logic [8:0] write_addr;
    logic [59:0] write_data;
    logic start_read;
    logic more_read;
    logic preload_read;
    logic gclk;
    logic [59:0] data_q;

    // write source
    if (SOUTH) begin : g_far
      assign hit[0] = south_valid[0] & (south_buf[0] == 3'(b));
      assign hit[1] = south_valid[1] & (south_buf[1] == 3'(b));
      assign write_addr = hit[0] ? south_addr[0] : south_addr[1];
      assign write_data = hit[0] ? south_data[0] : south_data[1];
    end else begin : g_near
      assign hit[0] = fill_valid[0] & (fill_buf[0] == 3'(b));
      assign hit[1] = fill_valid[1] & (fill_buf[1] == 3'(b));
      assign write_addr = hit[0] ? fill_addr[0] : fill_addr[1];
      assign write_data = hit[0] ? fill_data[0] : fill_data[1];
    end

    // enables and address
    assign write = hit[0] | hit[1];
    assign start_read = line_accept & armed_member[b];
    assign more_read = read_more & armed_member[b];
    assign preload_read = preload_go & member[b];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lb_men[b] <= 1'b0;
        lb_ren[b] <= 1'b0;
        lb_wen[b] <= 1'b0;
        lb_addr[b] <= '0;
      end else begin
        lb_men[b] <= start_read | more_read | (preload_read & !line_accept) | write;
        lb_ren[b] <= start_read | more_read | (preload_read & !line_accept);
        lb_wen[b] <= write;
        if (more_read) begin
          lb_addr[b] <= next_word;
        end else if (preload_read) begin
          lb_addr[b] <= 9'd0;
        end else if (preload_q & member[b]) begin
          lb_addr[b] <= 9'd1;
        end else if (write) begin
          lb_addr[b] <= write_addr;
        end
      end
    end

    // write data
    clock_gate u_data_gate (
      .clk(clk),
      .enable(write),
      .scan_en(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= write_data;
      end
    end

    assign lb_wdata[b] = {4'd0, data_q};
  end

  // window timing
  logic line_go_q;
  logic [8:0] beat_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_go_q <= 1'b0;
      win_preload <= 1'b0;
      win_first <= 1'b0;
      win_beat <= 1'b0;
      win_last <= 1'b0;
      beat_index <= '0;
    end else begin
      line_go_q <= line_go;
      win_preload <= preload_q2;
      win_first <= line_go_q;
      if (line_go_q) begin
        win_beat <= 1'b1;
        win_last <= 1'b0;
        beat_index <= '0;
      end else if (win_beat) begin
        if (win_last) begin
          win_beat <= 1'b0;
          win_last <= 1'b0;
        end else begin
          win_last <= (beat_index + 9'd1) == last_word;
          beat_index <= beat_index + 9'd1;
        end
      end
    end
  end

  // The roles go to the window with the preload, and again with the line start
  // for a line that was not preloaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_b <= 1'b0;
      win_row_buf <= '0;
    end else if (preload_q2 | line_go) begin
      win_b <= y_next[0];
      win_row_buf <= role_buf;
    end
  end

endmodule
