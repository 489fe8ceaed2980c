// GRAM port flops at the north edge
module gram_if (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // host writes
  input  logic wr_en,
  input  logic [17:0] wr_addr,
  input  logic [3:0] wr_mask,
  input  logic [127:0] wr_data,

  // scheduler reads
  input  logic rd_en,
  input  logic [17:0] rd_addr,
  output logic [127:0] rd_data,

  // array
  output logic gram_rd_en,
  output logic [17:0] gram_rd_addr,
  input  logic [127:0] gram_rd_data,
  output logic gram_wr_en,
  output logic [17:0] gram_wr_addr,
  output logic [3:0] gram_wr_mask,
  output logic [127:0] gram_wr_data
);

  logic rd_addr_clk;
  logic rd_data_clk;
  logic wr_clk;
  logic rd_pending;

  // read request
  clock_gate u_rd_addr_gate (
    .clk(clk),
    .enable(rd_en),
    .scan_en(scan_en),
    .gclk(rd_addr_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gram_rd_en <= 1'b0;
      rd_pending <= 1'b0;
    end else begin
      gram_rd_en <= rd_en;
      rd_pending <= gram_rd_en;
    end
  end

  // The address and write data are qualified by their enables and keep no
  // reset. Only the enables fall at the reset edge, on a branch of the reset
  // that meets the port budget.
  always_ff @(posedge rd_addr_clk) begin
    gram_rd_addr <= rd_addr;
  end

  // read data
  // The array registers the address one edge after we launch it and its data
  // is captured at the edge after that, straight from the port.
  clock_gate u_rd_data_gate (
    .clk(clk),
    .enable(rd_pending),
    .scan_en(scan_en),
    .gclk(rd_data_clk)
  );

  always_ff @(posedge rd_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= gram_rd_data;
    end
  end

  // write
  clock_gate u_wr_gate (
    .clk(clk),
    .enable(wr_en),
    .scan_en(scan_en),
    .gclk(wr_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gram_wr_en <= 1'b0;
    end else begin
      gram_wr_en <= wr_en;
    end
  end

  always_ff @(posedge wr_clk) begin
    gram_wr_addr <= wr_addr;
    gram_wr_mask <= wr_mask;
    gram_wr_data <= wr_data;
  end

endmodule
