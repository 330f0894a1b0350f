// Testbench reference arithmetic
package aqe_ref_pkg;

  // Register set as the ring holds it, one word a register
  typedef struct packed {
    logic [31:0] frame;
    logic [31:0] c1;
    logic [31:0] c2;
    logic [31:0] coef;
    logic [31:0] strength;
    logic [31:0] recip;
  } regset_t;

  localparam logic [31:0] ID_VALUE = 32'h4151_4501;

  localparam regset_t REGS_RESET = '{
    frame:    32'h021C_03C0,
    c1:       32'd428658,
    c2:       32'd3857925,
    coef:     32'hC0C0_4040,
    strength: 32'd256,
    recip:    32'd2056
  };

  // Register addresses
  localparam int ADDR_ID       = 0;
  localparam int ADDR_FRAME    = 1;
  localparam int ADDR_C1       = 2;
  localparam int ADDR_C2       = 3;
  localparam int ADDR_COEF     = 4;
  localparam int ADDR_STRENGTH = 5;
  localparam int ADDR_RECIP    = 6;
  localparam int ADDR_STATUS   = 8;

  // Ring commands
  localparam int CMD_WRITE  = 1;
  localparam int CMD_READ   = 2;
  localparam int CMD_COMMIT = 3;

  int log_table [256];
  int scale_table [25];

  // Fill the mantissa and scale tables
  function automatic void init_tables();
    real exact;
    real distance;
    for (int m = 0; m < 256; m++) begin
      exact = 256.0 * $ln(1.0 + m / 256.0) / $ln(2.0);
      log_table[m] = int'($floor(exact));
      distance = exact - $floor(exact);
      // A value this close to an integer could round either way in a real
      if (m != 0 && (distance < 1.0e-6 || distance > 1.0 - 1.0e-6))
        $fatal(1, "BENCH FAIL log table entry %0d is too close to an integer", m);
    end
    for (int i = 0; i < 25; i++) begin
      scale_table[i] = int'($floor(2048.0 * (2.0 ** (-(i - 12) / 3.0)) + 0.5));
    end
  endfunction

  // Writable bits of each register
  function automatic logic [31:0] reg_mask(int addr);
    case (addr)
      ADDR_FRAME:    return 32'h03FF_07FF;
      ADDR_C1:       return 32'h03FF_FFFF;
      ADDR_C2:       return 32'h03FF_FFFF;
      ADDR_COEF:     return 32'hFFFF_FFFF;
      ADDR_STRENGTH: return 32'h0000_0FFF;
      ADDR_RECIP:    return 32'h00FF_FFFF;
      default:       return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] reg_get(regset_t r, int addr);
    case (addr)
      ADDR_ID:       return ID_VALUE;
      ADDR_FRAME:    return r.frame;
      ADDR_C1:       return r.c1;
      ADDR_C2:       return r.c2;
      ADDR_COEF:     return r.coef;
      ADDR_STRENGTH: return r.strength;
      ADDR_RECIP:    return r.recip;
      default:       return 32'h0;
    endcase
  endfunction

  function automatic regset_t reg_put(regset_t r, int addr, logic [31:0] value);
    regset_t next = r;
    logic [31:0] masked = value & reg_mask(addr);
    case (addr)
      ADDR_FRAME:    next.frame = masked;
      ADDR_C1:       next.c1 = masked;
      ADDR_C2:       next.c2 = masked;
      ADDR_COEF:     next.coef = masked;
      ADDR_STRENGTH: next.strength = masked;
      ADDR_RECIP:    next.recip = masked;
      default:       next = r;
    endcase
    return next;
  endfunction

  // Clamped frame size in groups and stripes
  function automatic int frame_w(regset_t r);
    int w = int'(r.frame[10:0]) & ~1;
    if (w < 16)
      w = 16;
    if (w > 1024)
      w = 1024;
    return w;
  endfunction

  function automatic int frame_h(regset_t r);
    int h = int'(r.frame[25:16]);
    if (h < 2)
      h = 2;
    if (h > 576)
      h = 576;
    return h;
  endfunction

  function automatic int block_count(regset_t r);
    return ((frame_w(r) + 7) / 8) * ((frame_h(r) + 7) / 8);
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Q6.8 logarithm of a term, with a term below 1 taken as 1
  function automatic longint log2_q68(longint term);
    longint v = (term < 1) ? 64'sd1 : term;
    int e = 0;
    int m;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (v[bit_index])
        e = bit_index;
    end
    if (e >= 8)
      m = int'((v >> (e - 8)) & 64'hFF);
    else
      m = int'((v << (8 - e)) & 64'hFF);
    return 64'(256 * e + log_table[m]);
  endfunction

  function automatic longint coef_byte(logic [31:0] coef, int index);
    logic signed [7:0] k = coef[8*index +: 8];
    return longint'(k);
  endfunction

  // Score of one window from its four SSIM terms
  function automatic int terms_score(longint term_a, longint term_b, longint term_c, longint term_d,
                                     regset_t r);
    longint sigma;
    sigma = coef_byte(r.coef, 0) * log2_q68(term_a)
          + coef_byte(r.coef, 1) * log2_q68(term_b)
          + coef_byte(r.coef, 2) * log2_q68(term_c)
          + coef_byte(r.coef, 3) * log2_q68(term_d);
    return int'(clamp((sigma + 512) >>> 10, -2048, 2047));
  endfunction

  // Score of one window from its five sums
  function automatic int window_score(longint sx, longint sy, longint sxx, longint syy,
                                      longint sxy, regset_t r);
    longint c1 = longint'(r.c1[25:0]);
    longint c2 = longint'(r.c2[25:0]);
    longint term_a = 2 * sx * sy + c1;
    longint term_b = 2 * (64 * sxy - sx * sy) + c2;
    longint term_c = sx * sx + sy * sy + c1;
    longint term_d = 64 * (sxx + syy) - sx * sx - sy * sy + c2;
    return terms_score(term_a, term_b, term_c, term_d, r);
  endfunction

  // Reciprocal R[n] of a window count
  function automatic longint window_recip(int windows);
    longint recip_n = (longint'(1) << 18) + windows;
    return recip_n / (2 * windows);
  endfunction

  // Block weight from its score sum, window count and reciprocal
  function automatic int weight_with(longint sum, longint recip_n);
    return int'(clamp((sum * recip_n + 32768) >>> 16, -4096, 4095));
  endfunction

  function automatic int block_weight(longint sum, int windows);
    return weight_with(sum, window_recip(windows));
  endfunction

  // Offset word of one block
  function automatic logic [31:0] offset_word(int weight, longint p_value, regset_t r,
                                              int number);
    longint strength = longint'(r.strength[11:0]);
    longint dv = strength * weight - p_value;
    int offset = int'(clamp((dv + 4096) >>> 13, -12, 12));
    logic [4:0] offset_bits = offset[4:0];
    logic [15:0] scale_bits = scale_table[offset + 12][15:0];
    logic [10:0] number_bits = number[10:0];
    return {number_bits, offset_bits, scale_bits};
  endfunction

  // Frame term P from the weight sum
  function automatic longint frame_p(longint wsum, regset_t r);
    longint sr = longint'(r.strength[11:0]) * longint'(r.recip[23:0]);
    return (wsum * sr) >>> 24;
  endfunction

  // Stripes and columns of a block that close windows
  function automatic int block_stripes(int height, int block_row);
    int rows = 0;
    for (int s = 8 * block_row; s < 8 * block_row + 8 && s < height; s++) begin
      if (s >= 1)
        rows++;
    end
    return rows;
  endfunction

  function automatic int block_columns(int width, int block_col);
    int cols = 0;
    for (int g = 8 * block_col; g < 8 * block_col + 8 && g < width; g++) begin
      if (g >= 1)
        cols++;
    end
    return cols;
  endfunction

  // Accepted beat, identified by its frame description and index
  typedef struct packed {
    int   desc;
    int   index;
    logic tuser;
    logic tlast;
  } beat_t;

  // Register set that the core may hold from a time on
  typedef struct packed {
    regset_t regs;
    longint  early_ps;
    longint  late_ps;
  } entry_t;

  // One clk edge as the monitor saw it
  typedef struct packed {
    int          cycle;
    longint      time_ps;
    logic        src_hs;
    beat_t       src_beat;
    logic        flt_hs;
    beat_t       flt_beat;
    logic        qp_valid;
    logic        qp_ready;
    logic [31:0] qp_data;
    logic        qp_last;
    logic        reset_mark;
    int          fetch_floor;
  } event_t;

  // Expected offsets of one frame
  class frame_exp;
    int          number;
    int          nb;
    int          width;
    int          height;
    int          last_cycle;
    bit          measurable;
    bit          vector;
    bit          exact;
    logic [31:0] words[$];
    logic [31:0] vector_words[$];
  endclass

  // One reading of the core's state that the ports so far allow
  class alt_state;
    int       src_pos;
    int       flt_pos;
    bit       in_frame;
    int       group;
    regset_t  regs;
    int       floor_index;
    int       src_start;
    int       flt_start;
    int       src_holds[$];
    int       flt_holds[$];
    int       src_last;
    int       flt_last;
    int       frame_number;
    int       errors;
    int       frames_read;
    int       blocks_read;
    int       older_frames_read;
    int       older_blocks_read;
    int       exact_read;
    frame_exp readq[$];
    int       read_index;
    bit       head_seen;
    int       last_join_cycle;
    int       worst_turnaround;
    int       measured;
    int       starts;
    bit       dead;
    string    reason;

    function new();
      src_pos = 0;
      flt_pos = 0;
      in_frame = 0;
      group = 0;
      regs = '0;
      floor_index = 0;
      src_start = 0;
      flt_start = 0;
      src_last = -1;
      flt_last = -1;
      frame_number = 0;
      errors = 0;
      frames_read = 0;
      blocks_read = 0;
      older_frames_read = 0;
      older_blocks_read = 0;
      exact_read = 0;
      read_index = 0;
      head_seen = 0;
      last_join_cycle = -100;
      worst_turnaround = -1;
      measured = 0;
      starts = 0;
      dead = 0;
      reason = "";
    endfunction

    function alt_state copy();
      alt_state other = new();
      other.src_pos = src_pos;
      other.flt_pos = flt_pos;
      other.in_frame = in_frame;
      other.group = group;
      other.regs = regs;
      other.floor_index = floor_index;
      other.src_start = src_start;
      other.flt_start = flt_start;
      other.src_holds = src_holds;
      other.flt_holds = flt_holds;
      other.src_last = src_last;
      other.flt_last = flt_last;
      other.frame_number = frame_number;
      other.errors = errors;
      other.frames_read = frames_read;
      other.blocks_read = blocks_read;
      other.older_frames_read = older_frames_read;
      other.older_blocks_read = older_blocks_read;
      other.exact_read = exact_read;
      other.readq = readq;
      other.read_index = read_index;
      other.head_seen = head_seen;
      other.last_join_cycle = last_join_cycle;
      other.worst_turnaround = worst_turnaround;
      other.measured = measured;
      other.starts = starts;
      other.dead = dead;
      other.reason = reason;
      return other;
    endfunction
  endclass

  // Integer mix for the pixel generator
  function automatic int unsigned mix32(int unsigned x);
    int unsigned h = x;
    h = h ^ (h >> 16);
    h = h * 32'h7FEB_352D;
    h = h ^ (h >> 15);
    h = h * 32'h846C_A68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

endpackage
