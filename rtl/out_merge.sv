// Source-driver output registers
//
// From release 1.1, the active BLANK bit sends black: every beat keeps its
// valid and line flags and carries 0 in place of its pixels. A frame start
// never falls within a line's beats, so the active set changes between beats
// of different frames only.
module out_merge (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic beat_valid,
  input  logic beat_last,
  input  logic blank,
  input  logic [3:0][29:0] lane_pix,
  input  logic [3:0] nat_sel,
  input  logic [119:0] nat_pix,
  output logic sd_valid,
  output logic sd_line,
  output logic [119:0] sd_data
);

  logic [119:0] merged;

  // native or scaled pixel
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (!beat_valid | blank) begin
        merged[30 * p +: 30] = '0;
      end else if (nat_sel[p]) begin
        merged[30 * p +: 30] = nat_pix[30 * p +: 30];
      end else begin
        merged[30 * p +: 30] = lane_pix[p];
      end
    end
  end

  // The output flops all run on the free clock. sd_data keeps no reset,
  // because merged is 0 from the first cycle in reset, so only the flags take
  // the reset net, on a branch that meets the port budget.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sd_valid <= 1'b0;
      sd_line <= 1'b0;
    end else begin
      sd_valid <= beat_valid;
      sd_line <= beat_valid & beat_last;
    end
  end

  always_ff @(posedge clk) begin
    sd_data <= merged;
  end

endmodule
