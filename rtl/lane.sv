// Edge-directed interpolation lane
//
// Every beat the lane turns its 4 x 4 window into one output pixel of phase
// PHASE_A + 2 * in_b. The window arrives with its luma, from which we sum
// distances along the four directions. We pick the two flattest, filter the
// window along each with its coefficient set and blend the two results by how
// clearly the first direction wins. The work runs through six gated register
// stages, and the final blend sum is left to the output merge, which registers
// it.
module lane
  import scaler_pkg::*;
#(
  parameter int PHASE_A = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic in_b,
  input  logic [3:0][3:0][29:0] in_pix,
  input  logic [3:0][3:0][9:0] in_luma,
  input  logic [COEF_SETS-1:0][31:0] coef,
  input  logic [3:0] edge_shift,
  output logic [29:0] out_pix
);

  // Only ten window pixels can ever be a tap of this lane's two phases, so we
  // carry those and not the whole window.
  localparam int KEPT = 10;
  localparam logic PHASE_BIT = PHASE_A[0];

  function automatic int kept_position(int slot);
    int even_lane [KEPT] = '{0, 1, 4, 5, 6, 7, 9, 10, 13, 15};
    int odd_lane [KEPT] = '{0, 3, 4, 5, 6, 7, 9, 10, 12, 15};
    return (PHASE_A == 0) ? even_lane[slot] : odd_lane[slot];
  endfunction

  // Window position (4 * r + c) of each tap.
  function automatic int tap_position(int phase, int direction, int tap);
    int row [4] = '{4, 5, 6, 7};
    int rising [4] = '{12, 9, 6, 3};
    int column [4] = '{1, 5, 9, 13};
    int falling [4] = '{0, 5, 10, 15};
    int block [4] = '{5, 6, 9, 10};
    case (direction)
      0: return (phase < 2) ? row[tap] : block[tap];
      1: return (phase == 3) ? rising[tap] : block[tap];
      2: return (phase == 0 || phase == 2) ? column[tap] : block[tap];
      default: return (phase == 0 || phase == 3) ? falling[tap] : block[tap];
    endcase
  endfunction

  function automatic int tap_slot(int parity, int direction, int tap);
    int position;
    int found;
    position = tap_position(PHASE_A + 2 * parity, direction, tap);
    found = 0;
    for (int slot = 0; slot < KEPT; slot++) begin
      if (kept_position(slot) == position) begin
        found = slot;
      end
    end
    return found;
  endfunction

  function automatic logic [9:0] distance(logic [9:0] x, logic [9:0] y);
    return (x > y) ? x - y : y - x;
  endfunction

  function automatic logic [9:0] clamp_level(logic signed [13:0] level);
    if (level < 0) begin
      return 10'd0;
    end else if (level > 14'sd1023) begin
      return 10'd1023;
    end else begin
      return level[9:0];
    end
  endfunction

  // stage valids and clock gates
  logic [5:1] stage_valid;
  logic [6:1] stage_clk;
  logic [6:1] stage_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], in_valid};
    end
  end

  assign stage_enable = {stage_valid, in_valid};

  for (genvar stage = 1; stage <= 6; stage++) begin : g_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[stage]),
      .scan_en(scan_en),
      .gclk(stage_clk[stage])
    );
  end

  // stage 1: distances in threes
  // Each row of horizontal and diagonal distances and each column of vertical
  // ones is summed here, and the rows and columns in the next stage.
  logic [29:0] in_kept [KEPT];

  for (genvar slot = 0; slot < KEPT; slot++) begin : g_keep
    localparam int POSITION = kept_position(slot);
    assign in_kept[slot] = in_pix[POSITION / 4][POSITION % 4];
  end

  logic [3:0][11:0] horizontal_row;
  logic [2:0][11:0] rising_row;
  logic [3:0][11:0] vertical_column;
  logic [2:0][11:0] falling_row;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      horizontal_row[r] = '0;
      for (int c = 0; c < 3; c++) begin
        horizontal_row[r] += 12'(distance(in_luma[r][c + 1], in_luma[r][c]));
      end
    end
    for (int r = 0; r < 3; r++) begin
      rising_row[r] = '0;
      falling_row[r] = '0;
      for (int c = 0; c < 3; c++) begin
        rising_row[r] += 12'(distance(in_luma[r + 1][c], in_luma[r][c + 1]));
        falling_row[r] += 12'(distance(in_luma[r + 1][c + 1], in_luma[r][c]));
      end
    end
    for (int c = 0; c < 4; c++) begin
      vertical_column[c] = '0;
      for (int r = 0; r < 3; r++) begin
        vertical_column[c] += 12'(distance(in_luma[r + 1][c], in_luma[r][c]));
      end
    end
  end

  logic [3:0][11:0] s1_horizontal;
  logic [2:0][11:0] s1_rising;
  logic [3:0][11:0] s1_vertical;
  logic [2:0][11:0] s1_falling;
  logic [29:0] s1_kept [KEPT];
  logic s1_b;

  always_ff @(posedge stage_clk[1]) begin
    s1_horizontal <= horizontal_row;
    s1_rising <= rising_row;
    s1_vertical <= vertical_column;
    s1_falling <= falling_row;
    s1_kept <= in_kept;
    s1_b <= in_b;
  end

  // stage 2: gradients
  // The diagonal gradients are four times their sums, so we register the sums
  // and append the zeros in the next stage. The coefficient sets of the phase
  // are taken here, where the direction is not yet needed.
  logic [13:0] horizontal_sum;
  logic [13:0] rising_sum;
  logic [13:0] vertical_sum;
  logic [13:0] falling_sum;

  always_comb begin
    horizontal_sum = '0;
    vertical_sum = '0;
    rising_sum = '0;
    falling_sum = '0;
    for (int i = 0; i < 4; i++) begin
      horizontal_sum += 14'(s1_horizontal[i]);
      vertical_sum += 14'(s1_vertical[i]);
    end
    for (int i = 0; i < 3; i++) begin
      rising_sum += 14'(s1_rising[i]);
      falling_sum += 14'(s1_falling[i]);
    end
  end

  logic [15:0] s2_horizontal;
  logic [13:0] s2_rising;
  logic [15:0] s2_vertical;
  logic [13:0] s2_falling;
  logic [3:0][31:0] s2_phase_coef;
  logic [29:0] s2_kept [KEPT];
  logic s2_b;

  always_ff @(posedge stage_clk[2]) begin
    s2_horizontal <= 16'(3 * horizontal_sum);
    s2_rising <= rising_sum;
    s2_vertical <= 16'(3 * vertical_sum);
    s2_falling <= falling_sum;
    for (int direction = 0; direction < 4; direction++) begin
      s2_phase_coef[direction] <= coef[{2'(direction), s1_b, PHASE_BIT}];
    end
    s2_kept <= s1_kept;
    s2_b <= s1_b;
  end

  // stage 3: direction choice, taps and coefficients
  logic [15:0] gradient [4];
  logic [3:0] is_first;
  logic [3:0] is_second;

  assign gradient[0] = s2_horizontal;
  assign gradient[1] = {s2_rising, 2'b00};
  assign gradient[2] = s2_vertical;
  assign gradient[3] = {s2_falling, 2'b00};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      int losses;
      losses = 0;
      for (int j = 0; j < 4; j++) begin
        // j wins over i when lower, or when equal with the lower index
        if (j < i && gradient[j] <= gradient[i]) begin
          losses++;
        end
        if (j > i && gradient[j] < gradient[i]) begin
          losses++;
        end
      end
      is_first[i] = (losses == 0);
      is_second[i] = (losses == 1);
    end
  end

  logic [2:0][3:0][9:0] first_tap;
  logic [2:0][3:0][9:0] second_tap;
  logic [3:0][7:0] first_coef;
  logic [3:0][7:0] second_coef;

  always_comb begin
    first_tap = '0;
    second_tap = '0;
    first_coef = '0;
    second_coef = '0;
    for (int direction = 0; direction < 4; direction++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int tap = 0; tap < 4; tap++) begin
          for (int channel = 0; channel < 3; channel++) begin
            if (is_first[direction] && s2_b == parity) begin
              first_tap[channel][tap] |= s2_kept[tap_slot(parity, direction, tap)][10 * channel +: 10];
            end
            if (is_second[direction] && s2_b == parity) begin
              second_tap[channel][tap] |= s2_kept[tap_slot(parity, direction, tap)][10 * channel +: 10];
            end
          end
        end
      end
      if (is_first[direction]) begin
        first_coef |= s2_phase_coef[direction];
      end
      if (is_second[direction]) begin
        second_coef |= s2_phase_coef[direction];
      end
    end
  end

  // The chosen coefficients are kept once a colour channel, which splits their
  // fan-out into the products three ways.
  logic [2:0][3:0][9:0] s3_first_tap;
  logic [2:0][3:0][9:0] s3_second_tap;
  logic [2:0][3:0][7:0] s3_first_coef;
  logic [2:0][3:0][7:0] s3_second_coef;
  logic [3:0] s3_first;
  logic [3:0] s3_second;
  logic [15:0] s3_gradient [4];

  always_ff @(posedge stage_clk[3]) begin
    s3_first_tap <= first_tap;
    s3_second_tap <= second_tap;
    for (int channel = 0; channel < 3; channel++) begin
      s3_first_coef[channel] <= first_coef;
      s3_second_coef[channel] <= second_coef;
    end
    s3_first <= is_first;
    s3_second <= is_second;
    s3_gradient <= gradient;
  end

  // stage 4: pair products and spread
  // Each filter sum is split into two pairs of taps, and the pairs are added in
  // the next stage. The rounding constant rides in the first pair.
  logic signed [18:0] first_pair [3][2];
  logic signed [18:0] second_pair [3][2];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      for (int half = 0; half < 2; half++) begin
        first_pair[channel][half] = (half == 0) ? 19'sd32 : 19'sd0;
        second_pair[channel][half] = (half == 0) ? 19'sd32 : 19'sd0;
        for (int tap = 2 * half; tap < 2 * half + 2; tap++) begin
          first_pair[channel][half] += $signed(s3_first_coef[channel][tap]) * $signed({1'b0, s3_first_tap[channel][tap]});
          second_pair[channel][half] += $signed(s3_second_coef[channel][tap]) * $signed({1'b0, s3_second_tap[channel][tap]});
        end
      end
    end
  end

  // The spread between the two winners only sets the blend weight, so it is
  // taken here, off the direction choice.
  logic [15:0] first_gradient;
  logic [15:0] second_gradient;

  always_comb begin
    first_gradient = '0;
    second_gradient = '0;
    for (int direction = 0; direction < 4; direction++) begin
      if (s3_first[direction]) begin
        first_gradient |= s3_gradient[direction];
      end
      if (s3_second[direction]) begin
        second_gradient |= s3_gradient[direction];
      end
    end
  end

  logic signed [18:0] s4_first_pair [3][2];
  logic signed [18:0] s4_second_pair [3][2];
  logic [15:0] s4_spread;
  logic [3:0] s4_edge_shift;

  // The edge shift is copied here with the spread, so that the weight logic
  // sits by the blend products and not by the register file.
  always_ff @(posedge stage_clk[4]) begin
    s4_first_pair <= first_pair;
    s4_second_pair <= second_pair;
    s4_spread <= second_gradient - first_gradient;
    s4_edge_shift <= edge_shift;
  end

  // stage 5: filter levels and weights
  // The weight of the first level is 32 + fraction, or 64 when saturated, and
  // is carried as the flag and the fraction. The second level's weight 64 - w
  // is carried whole. Both are kept once a channel, for the fan-out into the
  // blend products.
  logic signed [19:0] first_sum [3];
  logic signed [19:0] second_sum [3];
  logic [15:0] shifted_spread;
  logic saturated;
  logic [4:0] fraction;
  logic [5:0] second_weight;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      first_sum[channel] = 20'(s4_first_pair[channel][0]) + 20'(s4_first_pair[channel][1]);
      second_sum[channel] = 20'(s4_second_pair[channel][0]) + 20'(s4_second_pair[channel][1]);
    end
  end

  assign shifted_spread = s4_spread >> s4_edge_shift;
  assign saturated = shifted_spread[15:5] != '0;
  assign fraction = saturated ? 5'd0 : shifted_spread[4:0];
  assign second_weight = saturated ? 6'd0 : 6'd32 - 6'(fraction);

  logic [9:0] s5_first_level [3];
  logic [9:0] s5_second_level [3];
  logic [2:0] s5_saturated;
  logic [2:0][4:0] s5_fraction;
  logic [2:0][5:0] s5_second_weight;

  always_ff @(posedge stage_clk[5]) begin
    for (int channel = 0; channel < 3; channel++) begin
      s5_first_level[channel] <= clamp_level(first_sum[channel][19:6]);
      s5_second_level[channel] <= clamp_level(second_sum[channel][19:6]);
      s5_saturated[channel] <= saturated;
      s5_fraction[channel] <= fraction;
      s5_second_weight[channel] <= second_weight;
    end
  end

  // stage 6: blend products
  logic [6:0] first_weight [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      first_weight[channel] = {s5_saturated[channel], !s5_saturated[channel], s5_fraction[channel]};
    end
  end

  logic [15:0] s6_first_part [3];
  logic [14:0] s6_second_part [3];

  always_ff @(posedge stage_clk[6]) begin
    for (int channel = 0; channel < 3; channel++) begin
      s6_first_part[channel] <= 16'(first_weight[channel] * s5_first_level[channel]);
      s6_second_part[channel] <= 15'(s5_second_weight[channel] * s5_second_level[channel]);
    end
  end

  // blend sum
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [15:0] blend;
      blend = s6_first_part[channel] + 16'(s6_second_part[channel]) + 16'd32;
      out_pix[10 * channel +: 10] = blend[15:6];
    end
  end

endmodule
