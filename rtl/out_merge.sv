// Source-driver output registers
module out_merge (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic beat_valid,
  input  logic beat_last,
  input  logic [3:0][29:0] lane_pix,
  input  logic [3:0] nat_sel,
  input  logic [119:0] nat_pix,
  output logic sd_valid,
  output logic sd_line,
  output logic [119:0] sd_data
);

  logic [119:0] merged;
  logic data_clk;

  // native or scaled pixel
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (!beat_valid) begin
        merged[30 * p +: 30] = '0;
      end else if (nat_sel[p]) begin
        merged[30 * p +: 30] = nat_pix[30 * p +: 30];
      end else begin
        merged[30 * p +: 30] = lane_pix[p];
      end
    end
  end

  // The data is also clocked in the cycle after the last beat of a line, so
  // that it returns to zero and then holds zero through the blanking.
  clock_gate u_data_gate (
    .clk(clk),
    .enable(beat_valid | sd_valid),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      sd_data <= '0;
    end else begin
      sd_data <= merged;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sd_valid <= 1'b0;
      sd_line <= 1'b0;
    end else begin
      sd_valid <= beat_valid;
      sd_line <= beat_valid & beat_last;
    end
  end

endmodule
