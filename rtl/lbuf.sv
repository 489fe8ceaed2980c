// Line buffer with its read-capture flops
module lbuf (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic men,
  input  logic wen,
  input  logic ren,
  input  logic [8:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] dout;
  logic read_q;
  logic capture_clk;

  lbuf_sram u_sram (
    .clk(clk),
    .men(men),
    .wen(wen),
    .ren(ren),
    .addr(addr),
    .din(wdata),
    .dout(dout)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= men & ren & !wen;
    end
  end

  // read capture
  // The flops take A_DOUT with nothing in between and sit at the macro's pins,
  // because clock to A_DOUT uses most of the cycle at the slow corner.
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_q),
    .scan_en(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= dout;
    end
  end

endmodule
