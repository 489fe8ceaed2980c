// Edge-directed interpolation lane
//
// Every beat the lane turns its 4 x 4 window into one output pixel of phase
// PHASE_A + 2 * in_b. We sum luma differences along the four directions, take
// the two flattest, filter the window along each with its coefficient set and
// blend the two results by how clearly the first direction wins. The work runs
// through six gated register stages, and the final blend sum is left to the
// output merge, which registers it.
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

  function automatic logic [9:0] luma_of(logic [29:0] pixel);
    logic [11:0] sum;
    sum = {2'b0, pixel[29:20]} + {1'b0, pixel[19:10], 1'b0} + {2'b0, pixel[9:0]};
    return sum[11:2];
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

  // stage 1: luma and neighbour differences
  logic [9:0] luma [4][4];
  logic [29:0] in_kept [KEPT];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        luma[r][c] = luma_of(in_pix[r][c]);
      end
    end
  end

  for (genvar slot = 0; slot < KEPT; slot++) begin : g_keep
    localparam int POSITION = kept_position(slot);
    assign in_kept[slot] = in_pix[POSITION / 4][POSITION % 4];
  end

  logic [9:0] s1_horizontal [4][3];
  logic [9:0] s1_rising [3][3];
  logic [9:0] s1_vertical [3][4];
  logic [9:0] s1_falling [3][3];
  logic [29:0] s1_kept [KEPT];
  logic s1_b;

  always_ff @(posedge stage_clk[1]) begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 3; c++) begin
        s1_horizontal[r][c] <= distance(luma[r][c + 1], luma[r][c]);
      end
    end
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 3; c++) begin
        s1_rising[r][c] <= distance(luma[r + 1][c], luma[r][c + 1]);
        s1_falling[r][c] <= distance(luma[r + 1][c + 1], luma[r][c]);
      end
      for (int c = 0; c < 4; c++) begin
        s1_vertical[r][c] <= distance(luma[r + 1][c], luma[r][c]);
      end
    end
    s1_kept <= in_kept;
    s1_b <= in_b;
  end

  // stage 2: gradients
  logic [13:0] horizontal_sum;
  logic [13:0] rising_sum;
  logic [13:0] vertical_sum;
  logic [13:0] falling_sum;

  always_comb begin
    horizontal_sum = '0;
    rising_sum = '0;
    vertical_sum = '0;
    falling_sum = '0;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 3; c++) begin
        horizontal_sum += 14'(s1_horizontal[r][c]);
      end
    end
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 3; c++) begin
        rising_sum += 14'(s1_rising[r][c]);
        falling_sum += 14'(s1_falling[r][c]);
      end
      for (int c = 0; c < 4; c++) begin
        vertical_sum += 14'(s1_vertical[r][c]);
      end
    end
  end

  // The diagonal gradients are four times their sums, so we register the sums
  // and append the zeros in the next stage.
  logic [15:0] s2_horizontal;
  logic [13:0] s2_rising;
  logic [15:0] s2_vertical;
  logic [13:0] s2_falling;
  logic [29:0] s2_kept [KEPT];
  logic s2_b;

  always_ff @(posedge stage_clk[2]) begin
    s2_horizontal <= 16'(3 * horizontal_sum);
    s2_rising <= rising_sum;
    s2_vertical <= 16'(3 * vertical_sum);
    s2_falling <= falling_sum;
    s2_kept <= s1_kept;
    s2_b <= s1_b;
  end

  // stage 3: direction choice
  // We take every ordered difference of two gradients at once. Its sign
  // compares the pair, and one of them is the spread between the two winners.
  logic [15:0] gradient [4];
  logic [16:0] gap [4][4];
  logic [3:0] is_first;
  logic [3:0] is_second;
  logic [1:0] first_direction;
  logic [1:0] second_direction;
  logic [15:0] spread;

  assign gradient[0] = s2_horizontal;
  assign gradient[1] = {s2_rising, 2'b00};
  assign gradient[2] = s2_vertical;
  assign gradient[3] = {s2_falling, 2'b00};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        gap[i][j] = {1'b0, gradient[i]} - {1'b0, gradient[j]};
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      int losses;
      losses = 0;
      for (int j = 0; j < 4; j++) begin
        // j wins over i when lower, or when equal with the lower index
        if (j < i && !gap[i][j][16]) begin
          losses++;
        end
        if (j > i && gap[j][i][16]) begin
          losses++;
        end
      end
      is_first[i] = (losses == 0);
      is_second[i] = (losses == 1);
    end
  end

  always_comb begin
    first_direction = '0;
    second_direction = '0;
    spread = '0;
    for (int i = 0; i < 4; i++) begin
      if (is_first[i]) begin
        first_direction = 2'(i);
      end
      if (is_second[i]) begin
        second_direction = 2'(i);
      end
      for (int j = 0; j < 4; j++) begin
        if (i != j && is_second[i] && is_first[j]) begin
          spread |= gap[i][j][15:0];
        end
      end
    end
  end

  logic [1:0] s3_first;
  logic [1:0] s3_second;
  logic [15:0] s3_spread;
  logic [29:0] s3_kept [KEPT];
  logic s3_b;

  always_ff @(posedge stage_clk[3]) begin
    s3_first <= first_direction;
    s3_second <= second_direction;
    s3_spread <= spread;
    s3_kept <= s2_kept;
    s3_b <= s2_b;
  end

  // stage 4: weight, taps and pair products
  // The weight 32 + fraction, or 64 when saturated, is carried as the flag and
  // the fraction, so that no register holds the complement of another.
  logic [15:0] shifted_spread;
  logic saturated;
  logic [4:0] fraction;
  logic [29:0] tap_choice [8][4];

  assign shifted_spread = s3_spread >> edge_shift;
  assign saturated = shifted_spread[15:5] != '0;
  assign fraction = saturated ? 5'd0 : shifted_spread[4:0];

  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    for (genvar direction = 0; direction < 4; direction++) begin : g_direction
      for (genvar tap = 0; tap < 4; tap++) begin : g_tap
        assign tap_choice[4 * parity + direction][tap] = s3_kept[tap_slot(parity, direction, tap)];
      end
    end
  end

  logic [3:0][29:0] first_tap;
  logic [3:0][29:0] second_tap;
  logic [3:0][7:0] first_coef;
  logic [3:0][7:0] second_coef;

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      first_tap[tap] = tap_choice[{s3_b, s3_first}][tap];
      second_tap[tap] = tap_choice[{s3_b, s3_second}][tap];
    end
  end

  assign first_coef = coef[{s3_first, s3_b, PHASE_BIT}];
  assign second_coef = coef[{s3_second, s3_b, PHASE_BIT}];

  // Each filter sum is split into two pairs of taps, and the pairs are added in
  // the next stage, which balances the two stages. The rounding constant rides
  // in the first pair.
  logic signed [18:0] first_pair [3][2];
  logic signed [18:0] second_pair [3][2];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      for (int half = 0; half < 2; half++) begin
        first_pair[channel][half] = (half == 0) ? 19'sd32 : 19'sd0;
        second_pair[channel][half] = (half == 0) ? 19'sd32 : 19'sd0;
        for (int tap = 2 * half; tap < 2 * half + 2; tap++) begin
          first_pair[channel][half] += $signed(first_coef[tap]) * $signed({1'b0, first_tap[tap][10 * channel +: 10]});
          second_pair[channel][half] += $signed(second_coef[tap]) * $signed({1'b0, second_tap[tap][10 * channel +: 10]});
        end
      end
    end
  end

  logic s4_saturated;
  logic [4:0] s4_fraction;
  logic signed [18:0] s4_first_pair [3][2];
  logic signed [18:0] s4_second_pair [3][2];

  always_ff @(posedge stage_clk[4]) begin
    s4_saturated <= saturated;
    s4_fraction <= fraction;
    s4_first_pair <= first_pair;
    s4_second_pair <= second_pair;
  end

  // stage 5: filter levels
  // The blend is rewritten as F2 + w * (F1 - F2) / 64, which needs one product
  // per channel. We take the difference here.
  logic signed [19:0] first_sum [3];
  logic signed [19:0] second_sum [3];
  logic [9:0] first_level [3];
  logic [9:0] second_level [3];
  logic signed [10:0] level_gap [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      first_sum[channel] = 20'(s4_first_pair[channel][0]) + 20'(s4_first_pair[channel][1]);
      second_sum[channel] = 20'(s4_second_pair[channel][0]) + 20'(s4_second_pair[channel][1]);
      first_level[channel] = clamp_level(first_sum[channel][19:6]);
      second_level[channel] = clamp_level(second_sum[channel][19:6]);
      level_gap[channel] = $signed({1'b0, first_level[channel]}) - $signed({1'b0, second_level[channel]});
    end
  end

  logic s5_saturated;
  logic [4:0] s5_fraction;
  logic [9:0] s5_second_level [3];
  logic signed [10:0] s5_level_gap [3];

  always_ff @(posedge stage_clk[5]) begin
    s5_saturated <= s4_saturated;
    s5_fraction <= s4_fraction;
    s5_second_level <= second_level;
    s5_level_gap <= level_gap;
  end

  // stage 6: blend product
  logic [6:0] weight;
  logic signed [17:0] blend_part [3];

  assign weight = {s5_saturated, !s5_saturated, s5_fraction};

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      blend_part[channel] = $signed({1'b0, weight}) * s5_level_gap[channel];
    end
  end

  // The bits of the product below 32 cannot carry into the result, and those
  // from 65536 up fall outside it, so we register bits 15 to 5 only.
  logic [9:0] s6_second_level [3];
  logic [10:0] s6_blend_part [3];

  always_ff @(posedge stage_clk[6]) begin
    s6_second_level <= s5_second_level;
    for (int channel = 0; channel < 3; channel++) begin
      s6_blend_part[channel] <= blend_part[channel][15:5];
    end
  end

  // blend sum
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [10:0] blend;
      blend = {s6_second_level[channel], 1'b0} + s6_blend_part[channel] + 11'd1;
      out_pix[10 * channel +: 10] = blend[10:1];
    end
  end

endmodule
