// AHB-Lite register file
//
// Holds the staged register set and the commit request on hclk. Transfers are
// decoded in the address phase, where a bad size or alignment, or a staged
// write that would land while a commit is pending, turns into a two-cycle
// ERROR response. From release 2.2, a transfer to a word where no register
// lives, or a write to the read-only STATUS, is refused with the same
// response. Writes take hwdata at the end of the data phase, and reads
// return a registered value in it. After hresetn has been low for four hclk
// edges and the synchronized acknowledge is low, the staged set loads its
// reset values, so the clk domain never copies a set that is changing. We
// also take rst_n, because a reset of the clk domain undoes a copy that the
// acknowledge may already have reported.
module ahb_regs
  import scaler_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,
  input  logic rst_n,
  input  logic scan_en,
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic hresp,
  output logic [31:0] hrdata,
  output config_t staged_cfg,
  output logic commit_req,
  input  logic commit_ack,
  input  logic underrun,
  input  logic scanning
);

  // word addresses
  localparam int WORD_CTRL = 0;
  localparam int WORD_COMMIT = 1;
  localparam int WORD_STATUS = 2;
  localparam int WORD_GEOMETRY = 3;
  localparam int WORD_LOWRES_BASE = 4;
  localparam int WORD_LOWRES_STRIDE = 5;
  localparam int WORD_EDGE = 6;
  localparam int WORD_COEF = 16;
  localparam int WORD_REGION = 64;

  function automatic logic is_staged(logic [9:0] word);
    logic low_block;
    low_block = (word[6:4] == 3'd0) & ((word[3:0] == 4'd0) | ((word[3:0] >= 4'd3) & (word[3:0] <= 4'd6)));
    return (word[9:7] == 3'd0) & (word[6] | (word[6:4] == 3'd1) | low_block);
  endfunction

  // Registers live at words 0 to 6, 16 to 31 and 64 to 127.
  function automatic logic is_mapped(logic [9:0] word);
    logic low_block;
    low_block = (word[6:4] == 3'd0) & (word[3:0] <= 4'd6);
    return (word[9:7] == 3'd0) & (word[6] | (word[6:4] == 3'd1) | low_block);
  endfunction

  function automatic logic [31:0] field_mask(logic [9:0] word);
    if (word[6]) begin
      case (word[1:0])
        2'd0: return 32'h07FF_07FF;
        2'd1: return 32'h0FFF_0FFF;
        2'd2: return 32'h0003_FFFF;
        default: return 32'h0003_03FF;
      endcase
    end
    if (word[4]) begin
      return 32'hFFFF_FFFF;
    end
    case (word[3:0])
      4'd0: return 32'h0000_0003;
      4'd3: return 32'h0FFE_07F8;
      4'd4: return 32'h0003_FFFF;
      4'd5: return 32'h0000_03FF;
      4'd6: return 32'h0000_000F;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // synchronizers
  // The acknowledge synchronizer keeps running through hresetn, so its reset
  // pin is tied off; the reset load waits on its output.
  logic ack_sync;
  logic underrun_sync;
  logic scanning_sync;

  sync_2ff u_ack_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(commit_ack),
    .q(ack_sync)
  );

  sync_2ff #(.WIDTH(2)) u_status_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d({scanning, underrun}),
    .q({scanning_sync, underrun_sync})
  );

  // clk-domain reset
  // rst_n clears this synchronizer at once and is released through its two
  // flops. The clk domain enters reset two clk edges after rst_n falls, so the
  // request can no longer be released once that reset is under way. The
  // acknowledge that a reset clears takes up to two more edges to fall here,
  // so it is ignored until then.
  logic clk_running;
  logic display_reset;
  logic [1:0] reset_tail;
  logic ack_stale;

  sync_2ff u_rst_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(clk_running)
  );

  assign display_reset = !clk_running;

  always_ff @(posedge hclk) begin
    reset_tail <= {reset_tail[0], display_reset};
  end

  assign ack_stale = display_reset | (|reset_tail);

  // reset load
  // These flops count hclk edges inside hresetn, so hresetn must not clear
  // them. Four low samples mean the clk domain has long since seen the
  // request fall and can no longer start a copy. The enable also takes the
  // hresetn level, so the load stops at the release edge, while an assertion
  // cannot glitch it because the history is not yet all low then.
  logic [3:0] reset_history;
  logic reset_load;

  always_ff @(posedge hclk) begin
    reset_history <= {reset_history[2:0], hresetn};
  end

  assign reset_load = !hresetn & (reset_history == 4'd0) & !ack_sync;

  // address phase
  logic take;
  logic bad_form;
  logic commit_set;
  logic commit_pending;
  logic locked;
  logic error;
  logic refused;
  logic data_write;
  logic [9:0] data_word;
  logic [9:0] address_word;
  logic [127:0] write_strobe;

  assign address_word = haddr[11:2];
  assign take = hsel & hready & htrans[1];
  assign bad_form = (hsize != 3'd2) | (haddr[1:0] != 2'd0);
  assign commit_set = data_write & (data_word == 10'(WORD_COMMIT)) & hwdata[0];
  assign locked = commit_pending | commit_set;
  assign error = bad_form | (hwrite & is_staged(address_word) & locked);

  // A refused transfer gets the same ERROR response as an erroring one, and
  // its data phase writes nothing.
  assign refused = !is_mapped(address_word) | (hwrite & (address_word == 10'(WORD_STATUS)));

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      data_write <= 1'b0;
      data_word <= 10'd0;
    end else begin
      if (!hreadyout) begin
        hreadyout <= 1'b1;
        hresp <= 1'b1;
        data_write <= 1'b0;
      end else if (take & error) begin
        hreadyout <= 1'b0;
        hresp <= 1'b1;
        data_write <= 1'b0;
      end else if (take & refused) begin
        hreadyout <= 1'b0;
        hresp <= 1'b1;
        data_write <= 1'b0;
      end else begin
        hreadyout <= 1'b1;
        hresp <= 1'b0;
        data_write <= take & hwrite;
      end
      if (take) begin
        data_word <= address_word;
      end
    end
  end

  for (genvar word = 0; word < 128; word++) begin : g_strobe
    assign write_strobe[word] = data_write & (data_word == 10'(word));
  end

  // commit request
  // The request stays up for ACK_HOLD edges of the synchronized acknowledge.
  // A COMMIT that comes while the last acknowledge is still high is queued
  // until it falls, or until a reset of the clk domain clears it. PENDING is
  // the request or the queue. The queue empties only on the edge after the
  // request has risen, so only the request flop sees rst_n's fall, and
  // PENDING always tells whether the request was released.
  localparam int ACK_HOLD = 5;

  logic commit_queued;
  logic [2:0] hold_count;
  logic ack_valid;
  logic release_req;
  logic raise_req;

  assign commit_pending = commit_req | commit_queued;
  assign ack_valid = ack_sync & !ack_stale;
  assign release_req = commit_req & ack_valid & (hold_count == 3'(ACK_HOLD - 1));
  assign raise_req = (commit_set | commit_queued) & (!ack_sync | display_reset);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      commit_req <= 1'b0;
      commit_queued <= 1'b0;
      hold_count <= 3'd0;
    end else begin
      if (release_req) begin
        commit_req <= 1'b0;
      end else if (raise_req) begin
        commit_req <= 1'b1;
      end
      commit_queued <= (commit_set | commit_queued) & !commit_req;
      if (commit_req & ack_valid) begin
        hold_count <= hold_count + 3'd1;
      end else begin
        hold_count <= 3'd0;
      end
    end
  end

  // staged registers
  logic ctrl_enable;
  logic ctrl_blank;
  logic [7:0] width_eighths;
  logic [10:0] height_halves;
  logic [17:0] lowres_base;
  logic [9:0] lowres_stride;
  logic [3:0] edge_shift;
  logic [COEF_SETS-1:0][31:0] coef;
  region_t [REGIONS-1:0] region;
  logic ctrl_gclk;
  logic geometry_gclk;
  logic lowres_base_gclk;
  logic lowres_stride_gclk;
  logic edge_gclk;

  clock_gate u_ctrl_gate (
    .clk(hclk),
    .enable(write_strobe[WORD_CTRL] | reset_load),
    .scan_en(scan_en),
    .gclk(ctrl_gclk)
  );

  always_ff @(posedge ctrl_gclk) begin
    ctrl_enable <= reset_load ? 1'b0 : hwdata[0];
    ctrl_blank <= reset_load ? 1'b0 : hwdata[1];
  end

  clock_gate u_geometry_gate (
    .clk(hclk),
    .enable(write_strobe[WORD_GEOMETRY] | reset_load),
    .scan_en(scan_en),
    .gclk(geometry_gclk)
  );

  always_ff @(posedge geometry_gclk) begin
    width_eighths <= reset_load ? 8'd135 : hwdata[10:3];
    height_halves <= reset_load ? 11'd1200 : hwdata[27:17];
  end

  clock_gate u_lowres_base_gate (
    .clk(hclk),
    .enable(write_strobe[WORD_LOWRES_BASE] | reset_load),
    .scan_en(scan_en),
    .gclk(lowres_base_gclk)
  );

  always_ff @(posedge lowres_base_gclk) begin
    lowres_base <= reset_load ? 18'd0 : hwdata[17:0];
  end

  clock_gate u_lowres_stride_gate (
    .clk(hclk),
    .enable(write_strobe[WORD_LOWRES_STRIDE] | reset_load),
    .scan_en(scan_en),
    .gclk(lowres_stride_gclk)
  );

  always_ff @(posedge lowres_stride_gclk) begin
    lowres_stride <= reset_load ? 10'd135 : hwdata[9:0];
  end

  clock_gate u_edge_gate (
    .clk(hclk),
    .enable(write_strobe[WORD_EDGE] | reset_load),
    .scan_en(scan_en),
    .gclk(edge_gclk)
  );

  always_ff @(posedge edge_gclk) begin
    edge_shift <= reset_load ? 4'd4 : hwdata[3:0];
  end

  for (genvar set = 0; set < COEF_SETS; set++) begin : g_coef
    logic gclk;

    clock_gate u_gate (
      .clk(hclk),
      .enable(write_strobe[WORD_COEF + set] | reset_load),
      .scan_en(scan_en),
      .gclk(gclk)
    );

    logic [31:0] value;

    always_ff @(posedge gclk) begin
      value <= reset_load ? COEF_RESET[set] : hwdata;
    end

    assign coef[set] = value;
  end

  for (genvar n = 0; n < REGIONS; n++) begin : g_region
    logic x_gclk;
    logic y_gclk;
    logic base_gclk;
    logic cfg_gclk;
    logic [10:0] x_start;
    logic [10:0] x_end;
    logic [11:0] y_start;
    logic [11:0] y_end;
    logic [17:0] base;
    logic [9:0] stride;
    logic enable;
    logic native;

    clock_gate u_x_gate (
      .clk(hclk),
      .enable(write_strobe[WORD_REGION + 4 * n] | reset_load),
      .scan_en(scan_en),
      .gclk(x_gclk)
    );

    always_ff @(posedge x_gclk) begin
      x_start <= reset_load ? 11'd0 : hwdata[10:0];
      x_end <= reset_load ? 11'd0 : hwdata[26:16];
    end

    clock_gate u_y_gate (
      .clk(hclk),
      .enable(write_strobe[WORD_REGION + 4 * n + 1] | reset_load),
      .scan_en(scan_en),
      .gclk(y_gclk)
    );

    always_ff @(posedge y_gclk) begin
      y_start <= reset_load ? 12'd0 : hwdata[11:0];
      y_end <= reset_load ? 12'd0 : hwdata[27:16];
    end

    clock_gate u_base_gate (
      .clk(hclk),
      .enable(write_strobe[WORD_REGION + 4 * n + 2] | reset_load),
      .scan_en(scan_en),
      .gclk(base_gclk)
    );

    always_ff @(posedge base_gclk) begin
      base <= reset_load ? 18'd0 : hwdata[17:0];
    end

    clock_gate u_cfg_gate (
      .clk(hclk),
      .enable(write_strobe[WORD_REGION + 4 * n + 3] | reset_load),
      .scan_en(scan_en),
      .gclk(cfg_gclk)
    );

    always_ff @(posedge cfg_gclk) begin
      stride <= reset_load ? 10'd0 : hwdata[9:0];
      enable <= reset_load ? 1'b0 : hwdata[16];
      native <= reset_load ? 1'b0 : hwdata[17];
    end

    assign region[n] = '{
      x_start: x_start,
      x_end: x_end,
      y_start: y_start,
      y_end: y_end,
      base: base,
      stride: stride,
      enable: enable,
      native: native
    };
  end

  assign staged_cfg.enable = ctrl_enable;
  assign staged_cfg.blank = ctrl_blank;
  assign staged_cfg.width = {width_eighths, 3'd0};
  assign staged_cfg.height = {height_halves, 1'd0};
  assign staged_cfg.lowres_base = lowres_base;
  assign staged_cfg.lowres_stride = lowres_stride;
  assign staged_cfg.edge_shift = edge_shift;
  assign staged_cfg.coef = coef;
  assign staged_cfg.region = region;

  // read data
  // A read right behind a write to the same register sees the written value,
  // and STATUS sees a COMMIT write that ends in the same cycle.
  logic forward;
  logic [31:0] read_value;
  logic [31:0] stored_value;
  region_t read_region;

  assign forward = data_write & (data_word == address_word) & is_staged(address_word);
  assign read_region = region[address_word[5:2]];

  always_comb begin
    stored_value = 32'd0;
    if (address_word[9:7] == 3'd0) begin
      if (address_word[6]) begin
        case (address_word[1:0])
          2'd0: stored_value = {5'd0, read_region.x_end, 5'd0, read_region.x_start};
          2'd1: stored_value = {4'd0, read_region.y_end, 4'd0, read_region.y_start};
          2'd2: stored_value = {14'd0, read_region.base};
          default: stored_value = {14'd0, read_region.native, read_region.enable, 6'd0, read_region.stride};
        endcase
      end else if (address_word[6:4] == 3'd1) begin
        stored_value = coef[address_word[3:0]];
      end else if (address_word[6:4] == 3'd0) begin
        case (address_word[3:0])
          4'(WORD_CTRL): stored_value = {30'd0, ctrl_blank, ctrl_enable};
          4'(WORD_STATUS): stored_value = {29'd0, scanning_sync, underrun_sync, locked};
          4'(WORD_GEOMETRY): stored_value = {4'd0, height_halves, 6'd0, width_eighths, 3'd0};
          4'(WORD_LOWRES_BASE): stored_value = {14'd0, lowres_base};
          4'(WORD_LOWRES_STRIDE): stored_value = {22'd0, lowres_stride};
          4'(WORD_EDGE): stored_value = {28'd0, edge_shift};
          default: stored_value = 32'd0;
        endcase
      end
    end
  end

  assign read_value = forward ? (hwdata & field_mask(address_word)) : stored_value;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if (hreadyout & take & !hwrite & !error) begin
      hrdata <= read_value;
    end else begin
      hrdata <= 32'd0;
    end
  end

endmodule
