// Shared types of the scaler
package scaler_pkg;

  localparam int REGIONS = 16;
  localparam int COEF_SETS = 16;

  // reset coefficient sets, C0 in the low byte, set 4 * direction + phase
  localparam logic [COEF_SETS-1:0][31:0] COEF_RESET = {
    32'hFC2424FC, 32'h00200020, 32'h00002020, 32'h00004000,
    32'h10101010, 32'hFC2424FC, 32'h00002020, 32'h00004000,
    32'hFC2424FC, 32'h00200020, 32'h00002020, 32'h00000040,
    32'h10101010, 32'h00200020, 32'hFC2424FC, 32'h00004000
  };

  typedef struct packed {
    logic [10:0] x_start;
    logic [10:0] x_end;
    logic [11:0] y_start;
    logic [11:0] y_end;
    logic [17:0] base;
    logic [9:0] stride;
    logic enable;
    logic native;
  } region_t;

  typedef struct packed {
    logic enable;
    logic blank;
    logic [10:0] width;
    logic [11:0] height;
    logic [17:0] lowres_base;
    logic [9:0] lowres_stride;
    logic [3:0] edge_shift;
    logic [COEF_SETS-1:0][31:0] coef;
    region_t [REGIONS-1:0] region;
  } config_t;

endpackage
