// Shared types of the scaler
package scaler_pkg;

  localparam int PIXEL_BITS = 30;
  localparam int REGIONS = 16;
  localparam int COEF_SETS = 16;
  localparam int LATENCY = 10;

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
    logic [10:0] width;
    logic [11:0] height;
    logic [17:0] lowres_base;
    logic [9:0] lowres_stride;
    logic [3:0] edge_shift;
    logic [COEF_SETS-1:0][31:0] coef;
    region_t [REGIONS-1:0] region;
  } config_t;

endpackage
