// Interpolation window
//
// For each of the four window rows we keep the newest line-buffer word and the
// odd pixel of the word before it. At every beat the five low-resolution
// columns 2k - 1 to 2k + 3 are registered from those and from the word now in
// the capture flops, with the columns past either end of the row clamped.
module window (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [5:0][63:0] lb_rdata,
  input  logic preload,
  input  logic beat,
  input  logic first,
  input  logic last,
  input  logic b,
  input  logic [3:0][2:0] row_buf,
  output logic win_valid,
  output logic win_b,
  output logic [3:0][4:0][29:0] win_pix
);

  logic [3:0][59:0] fresh;
  logic [3:0][59:0] newest;
  logic [3:0][29:0] older_odd;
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
      older_odd[r] <= newest[r][59:30];
    end
  end

  // column clamping
  clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat),
    .scan_en(scan_en),
    .gclk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    win_b <= b;
    for (int r = 0; r < 4; r++) begin
      win_pix[r][0] <= first ? newest[r][29:0] : older_odd[r];
      win_pix[r][1] <= newest[r][29:0];
      win_pix[r][2] <= newest[r][59:30];
      win_pix[r][3] <= last ? newest[r][59:30] : fresh[r][29:0];
      win_pix[r][4] <= last ? newest[r][59:30] : fresh[r][59:30];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= beat;
    end
  end

endmodule
