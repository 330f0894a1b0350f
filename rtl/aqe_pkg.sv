// Shared types of the core
package aqe_pkg;

  // Register set, as published and as shadowed in the core
  typedef struct packed {
    logic [10:0] width;
    logic [9:0]  height;
    logic [25:0] c1;
    logic [25:0] c2;
    logic [31:0] coef;
    logic [11:0] strength;
    logic [23:0] recip;
  } cfg_t;

  // Registers of one frame, with width and height clamped
  typedef struct packed {
    cfg_t        regs;
    logic [10:0] number;
  } frame_cfg_t;

  // Position of a group in its frame
  typedef struct packed {
    logic       frame_start;
    logic [9:0] s;
    logic [9:0] g;
    logic       last_col;
    logic       last_stripe;
  } grp_tag_t;

  localparam cfg_t CFG_RESET = '{
    width:    11'd960,
    height:   10'd540,
    c1:       26'd428658,
    c2:       26'd3857925,
    coef:     32'hC0C0_4040,
    strength: 12'd256,
    recip:    24'd2056
  };

endpackage
