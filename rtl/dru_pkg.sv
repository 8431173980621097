// DRU package

package dru_pkg;

  // build size
`ifdef DRU_LANES
  localparam int LANES = `DRU_LANES;
`else
  localparam int LANES = 3;
`endif

  // tile geometry
  localparam int TILE = 64;
  localparam int COARSE = 32;
  localparam int LABELS = 16;
  localparam int ITERATIONS = 4;
  localparam int COLOR_WORDS = 1024;
  localparam int DEPTH_WORDS = 512;
  localparam int OUT_WORDS = 1024;

  // pixel and sample fields
  localparam int CHAN_W = 10;
  localparam int PIX_W = 30;
  localparam int POS_W = 6;
  localparam int DEPTH_W = 16;
  localparam int CONF_W = 8;
  localparam int SAMPLE_W = 24;

  // accumulator sums, wider at three lanes
  localparam int ACC_COLOR_W = (LANES == 4) ? 20 : 21;
  localparam int ACC_POS_W = (LANES == 4) ? 16 : 17;
  localparam int ACC_COUNT_W = 11;

  // moment word fields
  localparam int MOM_S_W = 18;
  localparam int MOM_SU_W = 23;
  localparam int MOM_SUU_W = 26;
  localparam int MOM_SUV_W = 27;
  localparam int MOM_Z_W = 34;
  localparam int MOM_ZU_W = 39;
  localparam int MOM_W = 255;

  // plane record
  localparam int PLANE_C_W = 24;
  localparam int PLANE_G_W = 20;
  localparam int PLANE_W = 64;

  // memory sizes
  localparam int COLOR_AW = 8;
  localparam int COLOR_DW = 128;
  localparam int LABEL_AW = 8;
  localparam int LABEL_DW = 64;
  localparam int DBUF_AW = 8;
  localparam int DBUF_DW = 128;
  localparam int ACC_AW = 6;
  localparam int ACC_DW = 64;
  localparam int MOM_AW = 6;
  localparam int MOM_DW = 256;
  localparam int PLINE_AW = 8;
  localparam int PLINE_DW = 64;

  // configuration set
  typedef struct packed {
    logic [7:0] color_weight;
    logic [7:0] space_weight;
    logic [15:0] threshold;
    logic [2:0] width;
    logic [7:0] blend;
  } cfg_t;

  localparam cfg_t CFG_DEFAULT = '{
    color_weight: 8'd4,
    space_weight: 8'd16,
    threshold: 16'd1024,
    width: 3'd2,
    blend: 8'd64
  };

  // tile descriptor, travels with the tile
  typedef struct packed {
    cfg_t cfg;
    logic first_frame;
    logic first_row;
  } tile_desc_t;

  // edge labels of a finished label map
  typedef struct packed {
    logic [3:0][3:0] bottom;
    logic [3:0][3:0] right;
  } edge_labels_t;

  // BIST broadcast from a controller to its collars
  typedef struct packed {
    logic active;
    logic write;
    logic read;
    logic [7:0] addr;
    logic data;
    logic checkerboard;
    logic compare;
    logic expect_bit;
    logic clear;
  } bist_req_t;

endpackage
