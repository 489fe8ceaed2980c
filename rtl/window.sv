// Interpolation window
//
// For each of the four window rows we keep the newest line-buffer word and the
// odd pixel of the word before it, with their luma. At every beat the five
// low-resolution columns 2k - 1 to 2k + 3 are registered with their luma, and
// the columns past either end of the row are clamped. The luma of a pixel is
// formed once, as its word arrives, and serves all four lanes.
module window (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [5:0][63:0] lb_rdata,
  input  logic preload,
  input  logic beat,
  input  logic scaled,
  input  logic first,
  input  logic last,
  input  logic b,
  input  logic [3:0][2:0] row_buf,
  output logic win_valid,
  output logic win_b,
  output logic [3:0][4:0][29:0] win_pix,
  output logic [3:0][4:0][9:0] win_luma
);

  function automatic logic [9:0] luma_of(logic [29:0] pixel);
    logic [11:0] sum;
    sum = {2'b0, pixel[29:20]} + {1'b0, pixel[19:10], 1'b0} + {2'b0, pixel[9:0]};
    return sum[11:2];
  endfunction

  logic [3:0][59:0] fresh;
  logic [3:0][1:0][9:0] fresh_luma;
  logic [3:0][59:0] newest;
  logic [3:0][1:0][9:0] newest_luma;
  logic [3:0][29:0] older_odd;
  logic [3:0][9:0] older_odd_luma;
  logic word_clk;
  logic beat_clk;

  // row rotation
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      case (row_buf[r])
        3'd0: fresh[r] = lb_rdata[0][59:0];
        3'd1: fresh[r] = lb_rdata[1][59:0];
        3'd2: fresh[r] = lb_rdata[2][59:0];
        3'd3: fresh[r] = lb_rdata[3][59:0];
        3'd4: fresh[r] = lb_rdata[4][59:0];
        default: fresh[r] = lb_rdata[5][59:0];
      endcase
      fresh_luma[r][0] = luma_of(fresh[r][29:0]);
      fresh_luma[r][1] = luma_of(fresh[r][59:30]);
    end
  end

  // word history
  clock_gate u_word_gate (
    .clk(clk),
    .enable(preload | beat),
    .scan_en(scan_en),
    .gclk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int r = 0; r < 4; r++) begin
      newest[r] <= fresh[r];
      newest_luma[r] <= fresh_luma[r];
      older_odd[r] <= newest[r][59:30];
      older_odd_luma[r] <= newest_luma[r][1];
    end
  end

  // column clamping
  logic [3:0][4:0][29:0] column_pix;
  logic [3:0][4:0][9:0] column_luma;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      column_pix[r][0] = first ? newest[r][29:0] : older_odd[r];
      column_pix[r][1] = newest[r][29:0];
      column_pix[r][2] = newest[r][59:30];
      column_pix[r][3] = last ? newest[r][59:30] : fresh[r][29:0];
      column_pix[r][4] = last ? newest[r][59:30] : fresh[r][59:30];
      column_luma[r][0] = first ? newest_luma[r][0] : older_odd_luma[r];
      column_luma[r][1] = newest_luma[r][0];
      column_luma[r][2] = newest_luma[r][1];
      column_luma[r][3] = last ? newest_luma[r][1] : fresh_luma[r][0];
      column_luma[r][4] = last ? newest_luma[r][1] : fresh_luma[r][1];
    end
  end

  // window register
  // From release 2.0 a beat whose four pixels are all native leaves the window
  // register as it is, since no lane runs on it. The word history above still
  // takes every beat: a scaled beat after native ones reads the columns that
  // were loaded during them.
  clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat & scaled),
    .scan_en(scan_en),
    .gclk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    win_b <= b;
    win_pix <= column_pix;
    win_luma <= column_luma;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= beat;
    end
  end

endmodule
