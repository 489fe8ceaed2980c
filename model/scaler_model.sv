// Bit-exact reference model of the scaler
package scaler_model;

  localparam int REG_WORDS = 128;
  localparam int GRAM_WORDS = 1 << 18;

  // register word indices
  localparam int CTRL = 0;
  localparam int COMMIT = 1;
  localparam int STATUS = 2;
  localparam int GEOMETRY = 3;
  localparam int LOWRES_BASE = 4;
  localparam int LOWRES_STRIDE = 5;
  localparam int EDGE = 6;
  localparam int COEF = 16;
  localparam int REGION = 64;

  typedef bit [31:0] reg_image_t [REG_WORDS];

  // GRAM image, written by the testbench
  bit [127:0] gram [GRAM_WORDS];

  // decoded register set
  bit enable;
  bit blank;
  int width;
  int height;
  int lowres_base;
  int lowres_stride;
  int edge_shift;
  int coef [16][4];
  bit region_enable [16];
  bit region_native [16];
  int region_x_start [16];
  int region_x_end [16];
  int region_y_start [16];
  int region_y_end [16];
  int region_base [16];
  int region_stride [16];

  // tap positions, index 4 * r + c, by direction and phase
  localparam int B0 = 5;
  localparam int B1 = 6;
  localparam int B2 = 9;
  localparam int B3 = 10;
  localparam int TAPS [4][4][4] = '{
    '{'{4, 5, 6, 7}, '{4, 5, 6, 7}, '{B0, B1, B2, B3}, '{B0, B1, B2, B3}},
    '{'{B0, B1, B2, B3}, '{B0, B1, B2, B3}, '{B0, B1, B2, B3}, '{12, 9, 6, 3}},
    '{'{1, 5, 9, 13}, '{B0, B1, B2, B3}, '{1, 5, 9, 13}, '{B0, B1, B2, B3}},
    '{'{0, 5, 10, 15}, '{B0, B1, B2, B3}, '{B0, B1, B2, B3}, '{0, 5, 10, 15}}
  };

  // reset coefficient sets, by direction and phase
  localparam int RESET_COEF [4][4][4] = '{
    '{'{0, 64, 0, 0}, '{-4, 36, 36, -4}, '{32, 0, 32, 0}, '{16, 16, 16, 16}},
    '{'{64, 0, 0, 0}, '{32, 32, 0, 0}, '{32, 0, 32, 0}, '{-4, 36, 36, -4}},
    '{'{0, 64, 0, 0}, '{32, 32, 0, 0}, '{-4, 36, 36, -4}, '{16, 16, 16, 16}},
    '{'{0, 64, 0, 0}, '{32, 32, 0, 0}, '{32, 0, 32, 0}, '{-4, 36, 36, -4}}
  };

  function automatic bit [31:0] pack_coef(int c0, int c1, int c2, int c3);
    bit [7:0] b0 = 8'(c0);
    bit [7:0] b1 = 8'(c1);
    bit [7:0] b2 = 8'(c2);
    bit [7:0] b3 = 8'(c3);
    return {b3, b2, b1, b0};
  endfunction

  function automatic bit [31:0] geometry_word(int panel_width, int panel_height);
    return (32'(panel_height) << 16) | 32'(panel_width);
  endfunction

  // register file
  function automatic bit is_staged(int index);
    return index == CTRL || (index >= GEOMETRY && index <= EDGE) || (index >= COEF && index < COEF + 16) || index >= REGION;
  endfunction

  function automatic bit is_mapped(int index);
    return index < REG_WORDS && (is_staged(index) || index == COMMIT || index == STATUS);
  endfunction

  // ERROR for unmapped words and STATUS writes (from release 2.2)
  function automatic bit is_refused(int index, bit write);
    return !is_mapped(index) || (write && index == STATUS);
  endfunction

  function automatic bit [31:0] read_mask(int index);
    if (index == CTRL)
      return 32'h3;
    if (index == STATUS)
      return 32'h7;
    if (index == GEOMETRY)
      return 32'h0ffe_07f8;
    if (index == LOWRES_BASE)
      return 32'h3_ffff;
    if (index == LOWRES_STRIDE)
      return 32'h3ff;
    if (index == EDGE)
      return 32'hf;
    if (index >= COEF && index < COEF + 16)
      return 32'hffff_ffff;
    if (index >= REGION) begin
      case (index % 4)
        0: return 32'h07ff_07ff;
        1: return 32'h0fff_0fff;
        2: return 32'h3_ffff;
        default: return 32'h3_03ff;
      endcase
    end
    return 32'h0;
  endfunction

  function automatic void reset_image(output reg_image_t image);
    for (int i = 0; i < REG_WORDS; i++)
      image[i] = 0;
    image[GEOMETRY] = geometry_word(1080, 2400);
    image[LOWRES_STRIDE] = 135;
    image[EDGE] = 4;
    for (int d = 0; d < 4; d++)
      for (int p = 0; p < 4; p++)
        image[COEF + 4 * d + p] = pack_coef(RESET_COEF[d][p][0], RESET_COEF[d][p][1], RESET_COEF[d][p][2], RESET_COEF[d][p][3]);
  endfunction

  function automatic void load_config(input reg_image_t image);
    enable = image[CTRL][0];
    blank = image[CTRL][1];
    width = 8 * int'(image[GEOMETRY][10:3]);
    height = 2 * int'(image[GEOMETRY][27:17]);
    lowres_base = int'(image[LOWRES_BASE][17:0]);
    lowres_stride = int'(image[LOWRES_STRIDE][9:0]);
    edge_shift = int'(image[EDGE][3:0]);
    for (int s = 0; s < 16; s++)
      for (int t = 0; t < 4; t++)
        coef[s][t] = int'(signed'(image[COEF + s][8 * t +: 8]));
    for (int n = 0; n < 16; n++) begin
      bit [31:0] x_word = image[REGION + 4 * n];
      bit [31:0] y_word = image[REGION + 4 * n + 1];
      bit [31:0] cfg_word = image[REGION + 4 * n + 3];
      region_native[n] = cfg_word[17];
      region_enable[n] = cfg_word[16];
      region_x_start[n] = int'(x_word[10:0]);
      region_x_end[n] = int'(x_word[26:16]);
      if (region_native[n]) begin
        region_x_start[n] = region_x_start[n] & ~3;
        region_x_end[n] = region_x_end[n] & ~3;
      end
      region_y_start[n] = int'(y_word[11:0]);
      region_y_end[n] = int'(y_word[27:16]);
      region_base[n] = int'(image[REGION + 4 * n + 2][17:0]);
      region_stride[n] = int'(cfg_word[9:0]);
    end
  endfunction

  // GRAM words and pixels
  function automatic int lane_offset(int lane);
    return 64 * (lane / 2) + 30 * (lane % 2);
  endfunction

  function automatic bit [29:0] word_pixel(bit [127:0] word, int lane);
    return word[lane_offset(lane) +: 30];
  endfunction

  function automatic bit [17:0] word_address(int base, int row, int stride, int column);
    return 18'(base + row * stride + column / 4);
  endfunction

  function automatic bit [29:0] gram_pixel(bit [17:0] address, int lane);
    return word_pixel(gram[address], lane);
  endfunction

  // scaled pixels
  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic bit [29:0] lowres_pixel(int i, int j);
    int column = clamp(i, 0, width / 2 - 1);
    int row = clamp(j, 0, height / 2 - 1);
    return gram_pixel(word_address(lowres_base, row, lowres_stride, column), column % 4);
  endfunction

  function automatic int channel(bit [29:0] pixel, int index);
    return int'(pixel[10 * index +: 10]);
  endfunction

  function automatic int luma(bit [29:0] pixel);
    return (channel(pixel, 2) + 2 * channel(pixel, 1) + channel(pixel, 0)) >> 2;
  endfunction

  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic bit [29:0] scaled_pixel(int x, int y);
    int i = x / 2;
    int j = y / 2;
    int phase = (x % 2) + 2 * (y % 2);
    bit [29:0] window [16];
    int y_luma [4][4];
    int sums [4];
    int gradient [4];
    int first;
    int second;
    int weight;
    bit [29:0] result;

    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 4; c++) begin
        window[4 * r + c] = lowres_pixel(i - 1 + c, j - 1 + r);
        y_luma[r][c] = luma(window[4 * r + c]);
      end

    // gradients
    sums = '{0, 0, 0, 0};
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 3; c++)
        sums[0] += absolute(y_luma[r][c + 1] - y_luma[r][c]);
    for (int r = 0; r < 3; r++)
      for (int c = 0; c < 3; c++) begin
        sums[1] += absolute(y_luma[r + 1][c] - y_luma[r][c + 1]);
        sums[3] += absolute(y_luma[r + 1][c + 1] - y_luma[r][c]);
      end
    for (int r = 0; r < 3; r++)
      for (int c = 0; c < 4; c++)
        sums[2] += absolute(y_luma[r + 1][c] - y_luma[r][c]);
    gradient[0] = 3 * sums[0];
    gradient[1] = 4 * sums[1];
    gradient[2] = 3 * sums[2];
    gradient[3] = 4 * sums[3];

    // direction choice, ties to the lower index
    first = 0;
    for (int d = 1; d < 4; d++)
      if (gradient[d] < gradient[first])
        first = d;
    second = first == 0 ? 1 : 0;
    for (int d = 0; d < 4; d++)
      if (d != first && gradient[d] < gradient[second])
        second = d;

    weight = 32 + ((gradient[second] - gradient[first]) >> edge_shift);
    if (weight > 64)
      weight = 64;

    // filters and blend per channel
    for (int ch = 0; ch < 3; ch++) begin
      int filtered [2];
      int directions [2] = '{first, second};
      for (int f = 0; f < 2; f++) begin
        int d = directions[f];
        int sum = 0;
        for (int t = 0; t < 4; t++)
          sum += coef[4 * d + phase][t] * channel(window[TAPS[d][phase][t]], ch);
        filtered[f] = clamp((sum + 32) >>> 6, 0, 1023);
      end
      result[10 * ch +: 10] = 10'((weight * filtered[0] + (64 - weight) * filtered[1] + 32) >> 6);
    end
    return result;
  endfunction

  // region lookup and output
  function automatic int region_of(int x, int y);
    for (int n = 15; n >= 0; n--)
      if (region_enable[n] && x >= region_x_start[n] && x < region_x_end[n] && y >= region_y_start[n] && y < region_y_end[n])
        return n;
    return -1;
  endfunction

  function automatic bit [17:0] native_address(int n, int x, int y);
    return word_address(region_base[n], y - region_y_start[n], region_stride[n], x - region_x_start[n]);
  endfunction

  function automatic bit [29:0] output_pixel(int x, int y);
    int n = region_of(x, y);
    if (n >= 0 && region_native[n])
      return gram_pixel(native_address(n, x, y), x % 4);
    return scaled_pixel(x, y);
  endfunction

  // The beat keeps its GRAM reads while BLANK is set, and only its pixels go to 0.
  function automatic bit [119:0] output_beat(int y, int k);
    bit [119:0] beat;
    if (blank)
      return '0;
    for (int p = 0; p < 4; p++)
      beat[30 * p +: 30] = output_pixel(4 * k + p, y);
    return beat;
  endfunction

  // the native window that supplies pixels of beat k, or -1
  function automatic int beat_window(int y, int k);
    for (int p = 0; p < 4; p++) begin
      int n = region_of(4 * k + p, y);
      if (n >= 0 && region_native[n])
        return n;
    end
    return -1;
  endfunction

  function automatic int native_beats(int y);
    int count = 0;
    for (int k = 0; k < width / 4; k++)
      if (beat_window(y, k) >= 0)
        count++;
    return count;
  endfunction

  // host formatter
  typedef struct packed {
    int unsigned beat;
    bit [17:0] address;
    bit [1:0] lane;
    bit [29:0] pixel;
  } host_write_t;

  host_write_t host_expect [$];
  int unsigned host_beats;
  int host_col_start;
  int host_col_end;
  int host_page_start;
  int host_page_end;
  int host_base;
  int host_stride;
  int host_column;
  int host_row;

  function automatic void host_reset();
    host_expect.delete();
    host_col_start = 0;
    host_col_end = 1079;
    host_page_start = 0;
    host_page_end = 2399;
    host_base = 0;
    host_stride = 270;
    host_column = 0;
    host_row = 0;
  endfunction

  function automatic bit [119:0] window_command(int col_start, int col_end, int page_start, int page_end, int base, int stride);
    bit [119:0] data = '0;
    data[10:0] = 11'(col_start);
    data[21:11] = 11'(col_end);
    data[33:22] = 12'(page_start);
    data[45:34] = 12'(page_end);
    data[63:46] = 18'(base);
    data[73:64] = 10'(stride);
    return data;
  endfunction

  function automatic void host_beat(bit [1:0] command, bit [119:0] data);
    if (command == 1) begin
      host_col_start = int'(data[10:0]);
      host_col_end = int'(data[21:11]);
      host_page_start = int'(data[33:22]);
      host_page_end = int'(data[45:34]);
      host_base = int'(data[63:46]);
      host_stride = int'(data[73:64]);
      host_column = host_col_start;
      host_row = host_page_start;
    end else if (command == 0) begin
      for (int p = 0; p < 4; p++) begin
        host_write_t entry;
        entry.beat = host_beats;
        entry.address = word_address(host_base, host_row, host_stride, host_column);
        entry.lane = 2'(host_column % 4);
        entry.pixel = data[30 * p +: 30];
        host_expect.push_back(entry);
        host_column++;
        if (host_column > host_col_end) begin
          host_column = host_col_start;
          host_row++;
          if (host_row > host_page_end)
            host_row = host_page_start;
        end
      end
      host_beats++;
    end
  endfunction

  // A write must carry exactly the pixels of the oldest unwritten beat that
  // fall in its word, so a beat's word is written once and in beat order.
  function automatic string host_match(bit [17:0] address, bit [3:0] mask, bit [127:0] data);
    bit [3:0] lanes = '0;
    int unsigned beat;
    int index;

    if (data[63:60] != 0 || data[127:124] != 0)
      return $sformatf("write to %05h has nonzero bits [63:60] of a half", address);
    if (host_expect.size() == 0)
      return $sformatf("unexpected write to %05h mask %b", address, mask);
    beat = host_expect[0].beat;
    for (int e = 0; e < host_expect.size() && host_expect[e].beat == beat; e++)
      if (host_expect[e].address == address)
        lanes[host_expect[e].lane] = 1'b1;

    // On a mismatch we drop the oldest beat, so one fault is reported once.
    if (lanes != mask) begin
      string message = $sformatf("write to %05h mask %b, expected mask %b for the oldest beat (next %05h lane %0d)",
                                 address, mask, lanes, host_expect[0].address, host_expect[0].lane);
      while (host_expect.size() > 0 && host_expect[0].beat == beat)
        void'(host_expect.pop_front());
      return message;
    end

    index = 0;
    while (index < host_expect.size() && host_expect[index].beat == beat) begin
      if (host_expect[index].address == address) begin
        if (word_pixel(data, int'(host_expect[index].lane)) != host_expect[index].pixel)
          return $sformatf("write to %05h lane %0d pixel %08h, expected %08h",
                           address, host_expect[index].lane, word_pixel(data, int'(host_expect[index].lane)), host_expect[index].pixel);
        host_expect.delete(index);
      end else begin
        index++;
      end
    end
    return "";
  endfunction

endpackage
