package tdi_bench_pkg;

  // SIZES
  localparam int LINEAR_MAX = 1048575;
  localparam int PIXEL_MAX  = 4095;
  localparam int SUM_MAX    = 32767;
  localparam int MASK_BIT   = 26;           // column mask in each calibration half

  typedef struct packed {
    logic [14:0] k1;
    logic [14:0] k2;
    logic [16:0] recip;
  } knee_set_t;

  typedef struct packed {
    logic [7:0][19:0] x;
    logic [7:0][11:0] base;
    logic [7:0][15:0] slope;
  } curve_t;

  // RESET DEFAULTS
  function automatic knee_set_t default_knees();
    knee_set_t knees;
    knees.k1 = 15'd20000;
    knees.k2 = 15'd28000;
    knees.recip = 17'd8;
    return knees;
  endfunction

  function automatic curve_t default_curve();
    curve_t curve;
    int x [8] = '{0, 2048, 8192, 32768, 131072, 262144, 524288, 786432};
    int b [8] = '{0, 1024, 1536, 2048, 2560, 3072, 3584, 3840};
    int m [8] = '{8192, 1365, 341, 85, 64, 32, 16, 15};
    for (int i = 0; i < 8; i++) begin
      curve.x[i] = x[i][19:0];
      curve.base[i] = b[i][11:0];
      curve.slope[i] = m[i][15:0];
    end
    return curve;
  endfunction

  // SUMS
  function automatic logic [15:0] add_sample(logic [15:0] field, logic [9:0] sample, bit first);
    logic flag;
    int total;
    flag = (sample == 10'd1023);
    if (first)
      return {flag, 5'd0, sample};
    total = int'(field[14:0]) + int'(sample);
    if (total > SUM_MAX)
      total = SUM_MAX;
    return {field[15] | flag, total[14:0]};
  endfunction

  // MERGE AND COMPANDER
  function automatic int merge(logic [15:0] long_field, logic [15:0] short_field,
                               logic [15:0] gain, logic [9:0] dark, knee_set_t knees);
    longint long_dark;
    longint short_dark;
    longint short_gained;
    longint weight;
    longint blend;
    long_dark = longint'(long_field[14:0]) - 28 * longint'(dark);
    if (long_dark < 0)
      long_dark = 0;
    short_dark = longint'(short_field[14:0]) - 4 * longint'(dark);
    if (short_dark < 0)
      short_dark = 0;
    if (short_field[15])
      short_gained = LINEAR_MAX;
    else begin
      short_gained = (short_dark * longint'(gain)) >>> 8;
      if (short_gained > LINEAR_MAX)
        short_gained = LINEAR_MAX;
    end
    if (long_field[15] || long_dark >= longint'(knees.k2))
      return int'(short_gained);
    if (long_dark <= longint'(knees.k1))
      return int'(long_dark);
    weight = (long_dark - longint'(knees.k1)) * longint'(knees.recip);
    if (weight > 65536)
      weight = 65536;
    blend = (long_dark * (65536 - weight) + short_gained * weight) >>> 16;
    if (blend > LINEAR_MAX)
      blend = LINEAR_MAX;
    return int'(blend);
  endfunction

  function automatic int segment_of(int linear, curve_t curve);
    int segment;
    segment = 0;
    for (int i = 1; i < 8; i++)
      if (longint'(linear) >= longint'(curve.x[i]))
        segment = i;
    return segment;
  endfunction

  function automatic logic [11:0] compand(int linear, curve_t curve);
    int segment;
    longint delta;
    longint value;
    segment = segment_of(linear, curve);
    delta = longint'(linear) - longint'(curve.x[segment]);
    if (delta < 0)
      delta = 0;
    value = longint'(curve.base[segment]) + ((delta * longint'(curve.slope[segment])) >>> 14);
    if (value > PIXEL_MAX)
      value = PIXEL_MAX;
    return value[11:0];
  endfunction

  // A masked column gives code 0 whatever its sums, knees and curve. Otherwise a saturated
  // short sum gives code 4095.
  function automatic logic [11:0] pixel(logic [15:0] long_field, logic [15:0] short_field,
                                        logic [31:0] calibration, knee_set_t knees, curve_t curve);
    if (calibration[MASK_BIT])
      return 12'd0;
    if (short_field[15])
      return 12'(PIXEL_MAX);
    return compand(merge(long_field, short_field, calibration[15:0], calibration[25:16], knees), curve);
  endfunction

  // HEADER PACKETS
  function automatic logic [79:0] nop_packet();
    return 80'd0;
  endfunction

  function automatic logic [79:0] cal_packet(int pair, logic [63:0] word);
    logic [79:0] packet;
    packet = '0;
    packet[79:76] = 4'd1;
    packet[75:68] = pair[7:0];
    packet[63:0] = word;
    return packet;
  endfunction

  function automatic logic [79:0] knee_packet(knee_set_t knees);
    logic [79:0] packet;
    packet = '0;
    packet[79:76] = 4'd2;
    packet[14:0] = knees.k1;
    packet[30:16] = knees.k2;
    packet[48:32] = knees.recip;
    return packet;
  endfunction

  function automatic logic [79:0] curve_packet(int segment, logic [19:0] x, logic [11:0] base, logic [15:0] slope);
    logic [79:0] packet;
    packet = '0;
    packet[79:76] = 4'd3;
    packet[2:0] = segment[2:0];
    packet[27:8] = x;
    packet[43:32] = base;
    packet[63:48] = slope;
    return packet;
  endfunction

  function automatic logic [79:0] control_packet(logic [3:0] clear_mask);
    logic [79:0] packet;
    packet = '0;
    packet[79:76] = 4'd4;
    packet[3:0] = clear_mask;
    return packet;
  endfunction

  // STIMULUS HASH
  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
    int unsigned h;
    h = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D ^ d * 32'h27D4EB2F;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

endpackage
