// Host write formatter
//
// Turns the host stream into masked GRAM writes. Beats and commands enter
// through a head register backed by a skid buffer, so host_ready comes from a
// flop and an aligned stream still moves one beat a cycle. Each cycle we write
// the pixels of the head beat that share one GRAM word and one window row, then
// advance the write position, which runs on across rows and wraps to the
// window's first pixel after its last.
module host_fmt (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic host_valid,
  output logic host_ready,
  input  logic [1:0] host_cmd,
  input  logic [119:0] host_data,
  output logic wr_en,
  output logic [17:0] wr_addr,
  output logic [3:0] wr_mask,
  output logic [127:0] wr_data
);

  localparam logic [1:0] CMD_PIXELS = 2'd0;
  localparam logic [1:0] CMD_WINDOW = 2'd1;

  // head register and skid buffer
  logic head_valid;
  logic [1:0] head_cmd;
  logic [119:0] head_data;
  logic skid_valid;
  logic [1:0] skid_cmd;
  logic [119:0] skid_data;
  logic accept;
  logic head_pop;
  logic head_free;
  logic head_load;
  logic skid_load;
  logic head_gclk;
  logic skid_gclk;

  assign accept = host_valid & host_ready;
  assign head_free = !head_valid | head_pop;
  assign head_load = head_free & (skid_valid | accept);
  assign skid_load = !head_free & accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      host_ready <= 1'b0;
    end else if (head_free) begin
      head_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
      host_ready <= 1'b1;
    end else begin
      skid_valid <= skid_valid | accept;
      host_ready <= !(skid_valid | accept);
    end
  end

  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gclk(head_gclk)
  );

  always_ff @(posedge head_gclk or negedge rst_n) begin
    if (!rst_n) begin
      head_cmd <= 2'd0;
      head_data <= 120'd0;
    end else if (skid_valid) begin
      head_cmd <= skid_cmd;
      head_data <= skid_data;
    end else begin
      head_cmd <= host_cmd;
      head_data <= host_data;
    end
  end

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gclk(skid_gclk)
  );

  always_ff @(posedge skid_gclk or negedge rst_n) begin
    if (!rst_n) begin
      skid_cmd <= 2'd0;
      skid_data <= 120'd0;
    end else begin
      skid_cmd <= host_cmd;
      skid_data <= host_data;
    end
  end

  // write window
  logic seeking;
  logic window_now;
  logic pixels_now;
  logic window_gclk;
  logic [10:0] col_start;
  logic [10:0] col_end;
  logic [11:0] page_start;
  logic [11:0] page_end;
  logic [9:0] stride;

  assign window_now = head_valid & !seeking & (head_cmd == CMD_WINDOW);
  assign pixels_now = head_valid & !seeking & (head_cmd == CMD_PIXELS);

  clock_gate u_window_gate (
    .clk(clk),
    .enable(window_now),
    .scan_en(scan_en),
    .gclk(window_gclk)
  );

  always_ff @(posedge window_gclk or negedge rst_n) begin
    if (!rst_n) begin
      col_start <= 11'd0;
      col_end <= 11'd1079;
      page_start <= 12'd0;
      page_end <= 12'd2399;
      stride <= 10'd270;
    end else begin
      col_start <= head_data[10:0];
      col_end <= head_data[21:11];
      page_start <= head_data[33:22];
      page_end <= head_data[45:34];
      stride <= head_data[73:64];
    end
  end

  // pixel group of this cycle
  logic [1:0] pixel_index;
  logic [10:0] col;
  logic [11:0] page;
  logic [17:0] page_base;
  logic [1:0] first_lane;
  logic row_ends_here;
  logic [2:0] row_limit;
  logic [2:0] beat_limit;
  logic [2:0] last_lane;
  logic [2:0] count;
  logic row_done;
  logic beat_done;
  logic [1:0] rotate;
  logic [3:0] mask;
  logic [3:0][29:0] lane_pixel;

  assign first_lane = col[1:0];

  // A row ends only on COL_END itself, never on a column past it, so a window
  // whose start lies past its end runs through the column wrap instead of
  // producing an empty group that would stall the head.
  assign row_ends_here = (col[10:2] == col_end[10:2]) & (col[1:0] <= col_end[1:0]);
  assign row_limit = row_ends_here ? {1'b0, col_end[1:0]} : 3'd3;
  assign beat_limit = {1'b0, first_lane} + {1'b0, ~pixel_index};
  assign last_lane = (row_limit < beat_limit) ? row_limit : beat_limit;
  assign count = last_lane - {1'b0, first_lane} + 3'd1;
  assign row_done = row_ends_here & (last_lane[1:0] == col_end[1:0]);
  assign beat_done = ({1'b0, pixel_index} + count) == 3'd4;
  assign rotate = pixel_index - first_lane;
  assign mask = (4'b1111 << first_lane) & (4'b1111 >> (2'd3 - last_lane[1:0]));

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0] source;

    assign source = 2'(lane) + rotate;
    assign lane_pixel[lane] = head_data[30 * source +: 30];
  end

  assign head_pop = head_valid & !seeking & ((head_cmd != CMD_PIXELS) | beat_done);

  // write position
  logic [17:0] first_page_base;
  logic [11:0] seek_rows;
  logic [17:0] seek_stride;
  logic [17:0] seek_sum;

  // A WINDOW command finds the word address of its first row by shift and add,
  // one bit of PAGE_START a cycle, to keep the multiply out of the 8 ns path.
  assign seek_sum = seek_rows[0] ? page_base + seek_stride : page_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_index <= 2'd0;
      col <= 11'd0;
      page <= 12'd0;
      page_base <= 18'd0;
      first_page_base <= 18'd0;
      seeking <= 1'b0;
      seek_rows <= 12'd0;
      seek_stride <= 18'd0;
    end else if (seeking) begin
      page_base <= seek_sum;
      first_page_base <= seek_sum;
      seek_rows <= seek_rows >> 1;
      seek_stride <= seek_stride << 1;
      seeking <= (seek_rows[11:1] != 11'd0);
    end else if (window_now) begin
      pixel_index <= 2'd0;
      col <= head_data[10:0];
      page <= head_data[33:22];
      page_base <= head_data[63:46];
      seeking <= 1'b1;
      seek_rows <= head_data[33:22];
      seek_stride <= {8'd0, head_data[73:64]};
    end else if (pixels_now) begin
      pixel_index <= pixel_index + count[1:0];
      if (!row_done) begin
        col <= col + {8'd0, count};
      end else if (page != page_end) begin
        col <= col_start;
        page <= page + 12'd1;
        page_base <= page_base + {8'd0, stride};
      end else begin
        col <= col_start;
        page <= page_start;
        page_base <= first_page_base;
      end
    end
  end

  // GRAM write
  logic write_gclk;
  logic [3:0][29:0] write_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= pixels_now;
    end
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(pixels_now),
    .scan_en(scan_en),
    .gclk(write_gclk)
  );

  always_ff @(posedge write_gclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr <= 18'd0;
      wr_mask <= 4'd0;
      write_pixel <= '0;
    end else begin
      wr_addr <= page_base + {9'd0, col[10:2]};
      wr_mask <= mask;
      write_pixel <= lane_pixel;
    end
  end

  assign wr_data = {4'd0, write_pixel[3], write_pixel[2], 4'd0, write_pixel[1], write_pixel[0]};

endmodule
