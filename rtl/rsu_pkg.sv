package rsu_pkg;

  // FP32 multiply-add lanes per slice, chosen by trial synthesis
  localparam int SLICE_LANES = 1;

  // slice load kinds
  localparam logic [1:0] LD_POINT = 2'd0;
  localparam logic [1:0] LD_PAIR = 2'd1;
  localparam logic [1:0] LD_CLEAR = 2'd2;

  // window packet types
  localparam logic [3:0] WIN_PAIR = 4'd1;
  localparam logic [3:0] WIN_POINTS = 4'd2;
  localparam logic [3:0] WIN_CLEAR = 4'd3;

  // solver packet types
  localparam logic [3:0] SOL_DEPTH = 4'd1;
  localparam logic [3:0] SOL_DRAIN = 4'd2;

  // terms of one (point, target) from the front end to the back end
  typedef struct packed {
    logic [8:0] point;
    logic host;
    logic [2:0] slot;
    logic [31:0] rho;
    logic [31:0] xc;
    logic [31:0] yc;
    logic [31:0] zinv;
    logic [31:0] fx;
    logic [31:0] fy;
    logic [31:0] cx;
    logic [31:0] cy;
    logic [31:0] fx_inv;
    logic [31:0] fy_inv;
    logic [31:0] kx;
    logic [31:0] ky;
    logic [31:0] kz;
    logic [31:0] sxx;
    logic [31:0] sxy;
    logic [31:0] syy;
    logic [31:0] sxa;
    logic [31:0] sxb;
    logic [31:0] sya;
    logic [31:0] syb;
    logic [31:0] saa;
    logic [31:0] sab;
    logic [31:0] sbb;
    logic [31:0] srx;
    logic [31:0] sry;
    logic [31:0] sra;
    logic [31:0] srb;
    logic [31:0] srr;
  } target_terms_t;

  // record kinds on the front-to-back stream
  localparam logic TT_TARGET = 1'b0;
  localparam logic TT_POINT_END = 1'b1;

endpackage
