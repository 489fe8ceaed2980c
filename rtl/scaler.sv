// Scan-out upscaler and frame-memory interface
module scaler
  import scaler_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,

  // host stream
  input  logic host_valid,
  output logic host_ready,
  input  logic [1:0] host_cmd,
  input  logic [119:0] host_data,

  // GRAM read
  output logic gram_rd_en,
  output logic [17:0] gram_rd_addr,
  input  logic [127:0] gram_rd_data,

  // GRAM write
  output logic gram_wr_en,
  output logic [17:0] gram_wr_addr,
  output logic [3:0] gram_wr_mask,
  output logic [127:0] gram_wr_data,

  // timing controller
  input  logic tcon_frame_start,
  input  logic tcon_line_start,

  // source-driver bus
  output logic sd_valid,
  output logic sd_line,
  output logic [119:0] sd_data,

  // AHB-Lite slave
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

  // test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // The chains are stitched after placement, which drives scan_out.
  assign scan_out = '0;

  logic rst_sync_n;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  // register file and configuration transfer
  config_t staged_cfg;
  config_t active_cfg;
  logic commit_req;
  logic commit_ack;
  logic commit_applied;
  logic frame_start;
  logic status_underrun;
  logic status_scanning;

  ahb_regs u_ahb_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .staged_cfg(staged_cfg),
    .commit_req(commit_req),
    .commit_ack(commit_ack),
    .underrun(status_underrun),
    .scanning(status_scanning)
  );

  cfg_sync u_cfg_sync (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .commit_req(commit_req),
    .staged_cfg(staged_cfg),
    .commit_ack(commit_ack),
    .commit_applied(commit_applied),
    .active_cfg(active_cfg)
  );

  // host writes
  logic host_wr_en;
  logic [17:0] host_wr_addr;
  logic [3:0] host_wr_mask;
  logic [127:0] host_wr_data;

  host_fmt u_host_fmt (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .host_valid(host_valid),
    .host_ready(host_ready),
    .host_cmd(host_cmd),
    .host_data(host_data),
    .wr_en(host_wr_en),
    .wr_addr(host_wr_addr),
    .wr_mask(host_wr_mask),
    .wr_data(host_wr_data)
  );

  // GRAM port
  logic sched_rd_en;
  logic [17:0] sched_rd_addr;
  logic [127:0] rd_data;

  gram_if u_gram_if (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .wr_en(host_wr_en),
    .wr_addr(host_wr_addr),
    .wr_mask(host_wr_mask),
    .wr_data(host_wr_data),
    .rd_en(sched_rd_en),
    .rd_addr(sched_rd_addr),
    .rd_data(rd_data),
    .gram_rd_en(gram_rd_en),
    .gram_rd_addr(gram_rd_addr),
    .gram_rd_data(gram_rd_data),
    .gram_wr_en(gram_wr_en),
    .gram_wr_addr(gram_wr_addr),
    .gram_wr_mask(gram_wr_mask),
    .gram_wr_data(gram_wr_data)
  );

  // line sequencing, fetch and line buffers
  logic line_go;
  logic frame_go;
  logic [11:0] line_y;
  logic [1:0] fill_valid;
  logic [1:0][2:0] fill_buf;
  logic [1:0][8:0] fill_addr;
  logic [1:0][59:0] fill_data;
  logic [1:0] fill_last;
  logic [5:0] lb_men;
  logic [5:0] lb_wen;
  logic [5:0] lb_ren;
  logic [5:0][8:0] lb_addr;
  logic [5:0][63:0] lb_wdata;
  logic [5:0][63:0] lb_rdata;
  logic win_preload;
  logic win_beat;
  logic win_first;
  logic win_last;
  logic win_b;
  logic [3:0][2:0] win_row_buf;
  logic beat_valid;
  logic beat_last;
  logic [3:0] nat_sel;
  logic [119:0] nat_pix;
  logic win_scaled;
  logic [3:0] lane_scaled;

  lbuf_ctrl u_lbuf_ctrl (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .cfg(active_cfg),
    .tcon_frame_start(tcon_frame_start),
    .tcon_line_start(tcon_line_start),
    .frame_start(frame_start),
    .frame_go(frame_go),
    .line_go(line_go),
    .line_y(line_y),
    .fill_valid(fill_valid),
    .fill_buf(fill_buf),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .commit_applied(commit_applied),
    .underrun(status_underrun),
    .scanning(status_scanning),
    .lb_men(lb_men),
    .lb_wen(lb_wen),
    .lb_ren(lb_ren),
    .lb_addr(lb_addr),
    .lb_wdata(lb_wdata),
    .win_preload(win_preload),
    .win_beat(win_beat),
    .win_first(win_first),
    .win_last(win_last),
    .win_b(win_b),
    .win_row_buf(win_row_buf)
  );

  fetch_sched u_fetch_sched (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .cfg(active_cfg),
    .frame_go(frame_go),
    .line_go(line_go),
    .line_y(line_y),
    .rd_en(sched_rd_en),
    .rd_addr(sched_rd_addr),
    .rd_data(rd_data),
    .fill_valid(fill_valid),
    .fill_buf(fill_buf),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .nat_sel(nat_sel),
    .nat_pix(nat_pix),
    .win_scaled(win_scaled),
    .lane_scaled(lane_scaled)
  );

  lbuf u_lb0 (.clk(clk), .rst_n(rst_sync_n), .scan_en(scan_en), .men(lb_men[0]), .wen(lb_wen[0]), .ren(lb_ren[0]), .addr(lb_addr[0]), .wdata(lb_wdata[0]), .rdata(lb_rdata[0]));
  lbuf u_lb1 (.clk(clk), .rst_n(rst_sync_n), .scan_en(scan_en), .men(lb_men[1]), .wen(lb_wen[1]), .ren(lb_ren[1]), .addr(lb_addr[1]), .wdata(lb_wdata[1]), .rdata(lb_rdata[1]));
  lbuf u_lb2 (.clk(clk), .rst_n(rst_sync_n), .scan_en(scan_en), .men(lb_men[2]), .wen(lb_wen[2]), .ren(lb_ren[2]), .addr(lb_addr[2]), .wdata(lb_wdata[2]), .rdata(lb_rdata[2]));
  lbuf u_lb3 (.clk(clk), .rst_n(rst_sync_n), .scan_en(scan_en), .men(lb_men[3]), .wen(lb_wen[3]), .ren(lb_ren[3]), .addr(lb_addr[3]), .wdata(lb_wdata[3]), .rdata(lb_rdata[3]));
  lbuf u_lb4 (.clk(clk), .rst_n(rst_sync_n), .scan_en(scan_en), .men(lb_men[4]), .wen(lb_wen[4]), .ren(lb_ren[4]), .addr(lb_addr[4]), .wdata(lb_wdata[4]), .rdata(lb_rdata[4]));
  lbuf u_lb5 (.clk(clk), .rst_n(rst_sync_n), .scan_en(scan_en), .men(lb_men[5]), .wen(lb_wen[5]), .ren(lb_ren[5]), .addr(lb_addr[5]), .wdata(lb_wdata[5]), .rdata(lb_rdata[5]));

  // window and lanes
  logic win_valid;
  logic win_b_q;
  logic [3:0][4:0][29:0] win_pix;
  logic [3:0][4:0][9:0] win_luma;

  window u_window (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .lb_rdata(lb_rdata),
    .preload(win_preload),
    .beat(win_beat),
    .scaled(win_scaled),
    .first(win_first),
    .last(win_last),
    .b(win_b),
    .row_buf(win_row_buf),
    .win_valid(win_valid),
    .win_b(win_b_q),
    .win_pix(win_pix),
    .win_luma(win_luma)
  );

  // From release 2.0 a lane runs only on beats where its pixel is scaled.
  logic [3:0][29:0] lane_pix;

  for (genvar lane_index = 0; lane_index < 4; lane_index++) begin : g_lane
    logic [3:0][3:0][29:0] lane_window;
    logic [3:0][3:0][9:0] lane_luma;

    // lanes 0 and 1 take columns 0 to 3 of the window, lanes 2 and 3 columns 1 to 4
    for (genvar r = 0; r < 4; r++) begin : g_row
      for (genvar c = 0; c < 4; c++) begin : g_col
        assign lane_window[r][c] = win_pix[r][c + lane_index / 2];
        assign lane_luma[r][c] = win_luma[r][c + lane_index / 2];
      end
    end
  end

  lane #(.PHASE_A(0)) u_lane0 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .in_valid(win_valid & lane_scaled[0]),
    .in_b(win_b_q),
    .in_pix(g_lane[0].lane_window),
    .in_luma(g_lane[0].lane_luma),
    .coef(active_cfg.coef),
    .edge_shift(active_cfg.edge_shift),
    .out_pix(lane_pix[0])
  );

  lane #(.PHASE_A(1)) u_lane1 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .in_valid(win_valid & lane_scaled[1]),
    .in_b(win_b_q),
    .in_pix(g_lane[1].lane_window),
    .in_luma(g_lane[1].lane_luma),
    .coef(active_cfg.coef),
    .edge_shift(active_cfg.edge_shift),
    .out_pix(lane_pix[1])
  );

  lane #(.PHASE_A(0)) u_lane2 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .in_valid(win_valid & lane_scaled[2]),
    .in_b(win_b_q),
    .in_pix(g_lane[2].lane_window),
    .in_luma(g_lane[2].lane_luma),
    .coef(active_cfg.coef),
    .edge_shift(active_cfg.edge_shift),
    .out_pix(lane_pix[2])
  );

  lane #(.PHASE_A(1)) u_lane3 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .in_valid(win_valid & lane_scaled[3]),
    .in_b(win_b_q),
    .in_pix(g_lane[3].lane_window),
    .in_luma(g_lane[3].lane_luma),
    .coef(active_cfg.coef),
    .edge_shift(active_cfg.edge_shift),
    .out_pix(lane_pix[3])
  );

  // source-driver bus
  out_merge u_out_merge (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .blank(active_cfg.blank),
    .lane_pix(lane_pix),
    .nat_sel(nat_sel),
    .nat_pix(nat_pix),
    .sd_valid(sd_valid),
    .sd_line(sd_line),
    .sd_data(sd_data)
  );

`ifndef SYNTHESIS
  // The scheduler's stages B and C and the window's beat strobe and register
  // start from the same line start, so the enables must step with the beats:
  // stage B with the strobe, stage C with the window register. The checks wait
  // until the synchronized reset has been low once, since it comes from flops
  // without a reset of their own.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_sync_n && scan_en == 1'b0) begin
      assert (u_fetch_sched.b_valid == win_beat)
        else $error("scheduler stage B and the window's beat strobe are out of step");
      assert (u_fetch_sched.c_valid == win_valid)
        else $error("scheduler stage C and the window register are out of step");
    end
  end
`endif

endmodule
