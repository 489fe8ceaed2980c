// Configuration transfer into the clk domain
//
// The commit request crosses through a two-flop synchronizer. When a frame
// starts with the request up and the acknowledge down, we copy the whole staged
// set in that cycle and raise the acknowledge, which falls again once the
// request has. The register file holds the staged set while the request is
// up, so the copy is a qualified crossing.
module cfg_sync
  import scaler_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic frame_start,
  input  logic commit_req,
  input  config_t staged_cfg,
  output logic commit_ack,
  output logic commit_applied,
  output config_t active_cfg
);

  localparam int COEF_GROUPS = 4;
  localparam int COEF_PER_GROUP = COEF_SETS / COEF_GROUPS;
  localparam int REGION_GROUPS = 4;
  localparam int REGIONS_PER_GROUP = REGIONS / REGION_GROUPS;

  // request and acknowledge
  logic req_sync;
  logic copy;

  sync_2ff u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(commit_req),
    .q(req_sync)
  );

  assign copy = frame_start & req_sync & !commit_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ack <= 1'b0;
      commit_applied <= 1'b0;
    end else begin
      commit_applied <= copy;
      if (copy) begin
        commit_ack <= 1'b1;
      end else if (!req_sync) begin
        commit_ack <= 1'b0;
      end
    end
  end

  // frame-level fields
  logic misc_gclk;
  logic enable;
  logic blank;
  logic [7:0] width_eighths;
  logic [10:0] height_halves;
  logic [17:0] lowres_base;
  logic [9:0] lowres_stride;
  logic [3:0] edge_shift;

  clock_gate u_misc_gate (
    .clk(clk),
    .enable(copy),
    .scan_en(scan_en),
    .gclk(misc_gclk)
  );

  always_ff @(posedge misc_gclk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      blank <= 1'b0;
      width_eighths <= 8'd135;
      height_halves <= 11'd1200;
      lowres_base <= 18'd0;
      lowres_stride <= 10'd135;
      edge_shift <= 4'd4;
    end else begin
      enable <= staged_cfg.enable;
      blank <= staged_cfg.blank;
      width_eighths <= staged_cfg.width[10:3];
      height_halves <= staged_cfg.height[11:1];
      lowres_base <= staged_cfg.lowres_base;
      lowres_stride <= staged_cfg.lowres_stride;
      edge_shift <= staged_cfg.edge_shift;
    end
  end

  assign active_cfg.enable = enable;
  assign active_cfg.blank = blank;
  assign active_cfg.width = {width_eighths, 3'd0};
  assign active_cfg.height = {height_halves, 1'd0};
  assign active_cfg.lowres_base = lowres_base;
  assign active_cfg.lowres_stride = lowres_stride;
  assign active_cfg.edge_shift = edge_shift;

  // coefficient sets
  for (genvar group = 0; group < COEF_GROUPS; group++) begin : g_coef
    localparam int FIRST = group * COEF_PER_GROUP;

    logic gclk;
    logic [COEF_PER_GROUP-1:0][31:0] value;

    clock_gate u_gate (
      .clk(clk),
      .enable(copy),
      .scan_en(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        value <= COEF_RESET[FIRST +: COEF_PER_GROUP];
      end else begin
        value <= staged_cfg.coef[FIRST +: COEF_PER_GROUP];
      end
    end

    assign active_cfg.coef[FIRST +: COEF_PER_GROUP] = value;
  end

  // region table
  for (genvar group = 0; group < REGION_GROUPS; group++) begin : g_region
    localparam int FIRST = group * REGIONS_PER_GROUP;

    logic gclk;
    region_t [REGIONS_PER_GROUP-1:0] value;

    clock_gate u_gate (
      .clk(clk),
      .enable(copy),
      .scan_en(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= staged_cfg.region[FIRST +: REGIONS_PER_GROUP];
      end
    end

    assign active_cfg.region[FIRST +: REGIONS_PER_GROUP] = value;
  end

endmodule
