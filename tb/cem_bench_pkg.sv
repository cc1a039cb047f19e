// Register map, reference arithmetic and stimulus functions of the top-level testbench.
package cem_bench_pkg;

  import cem_pkg::MULT_WIDTH;

  localparam int W = MULT_WIDTH;
  localparam int F = 2 * W - 29;

  // TOP REGISTERS
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] FRAME_LIMIT_ADDRESS = 16'h000C;
  localparam logic [15:0] FRAME_COUNT_ADDRESS = 16'h0010;
  localparam logic [15:0] DRIVE_OVERRUNS_ADDRESS = 16'h0014;
  localparam logic [15:0] MULT_WIDTH_ADDRESS = 16'h0018;
  localparam logic [15:0] CAPTURE_CONTROL_ADDRESS = 16'h0040;
  localparam logic [15:0] CAPTURE_STATUS_ADDRESS = 16'h0044;
  localparam logic [15:0] PROBE_CAPTURE_ADDRESS = 16'h1000;
  localparam logic [15:0] DETUNING_CAPTURE_ADDRESS = 16'h1800;

  localparam logic [31:0] ID_VALUE = 32'h5443_454D;

  localparam logic [31:0] CONTROL_RUN = 32'h1;
  localparam logic [31:0] CONTROL_CLEAR = 32'h2;
  localparam logic [31:0] CONTROL_NOISE = 32'h4;

  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_CLEAR_BUSY = 1;
  localparam int STATUS_RUN_PENDING = 2;
  localparam int STATUS_CAPTURE_ACTIVE = 3;
  localparam int STATUS_CAPTURE_DONE = 4;

  localparam logic [31:0] CAPTURE_START = 32'h0001_0000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // PARTITION WORDS
  localparam int PART_STATUS_WORD = 12'h418;

  function automatic logic [15:0] noise_seed_low_address(int partition);
    return 16'h0020 + 16'(8 * partition);
  endfunction

  function automatic logic [15:0] noise_seed_high_address(int partition);
    return 16'h0024 + 16'(8 * partition);
  endfunction

  function automatic logic [15:0] partition_address(int partition, int word);
    return 16'h8000 + 16'(partition * 16'h2000) + 16'(4 * word);
  endfunction

  function automatic int state_x_word(int address);
    return address;
  endfunction

  function automatic int state_y_word(int address);
    return 12'h100 + address;
  endfunction

  function automatic int coef_low_word(int address);
    return 12'h200 + 2 * address;
  endfunction

  function automatic int coef_high_word(int address);
    return 12'h201 + 2 * address;
  endfunction

  function automatic int decay_word(int local_cavity);
    return 12'h400 + 4 * local_cavity;
  endfunction

  function automatic int coupling_word(int local_cavity);
    return 12'h401 + 4 * local_cavity;
  endfunction

  function automatic int field_i_word(int local_cavity);
    return 12'h402 + 4 * local_cavity;
  endfunction

  function automatic int field_q_word(int local_cavity);
    return 12'h403 + 4 * local_cavity;
  endfunction

  function automatic int detuning_word(int local_cavity);
    return 12'h410 + local_cavity;
  endfunction

  function automatic int power_word(int local_cavity);
    return 12'h414 + local_cavity;
  endfunction

  // PROBE STREAM ORDER
  // Position in the frame's 18 words, and the core cycle at which each word
  // is written relative to cavity 0's word.
  function automatic int position_cavity(int position);
    if (position < 8)
      return position;
    if (position == 8)
      return 16;
    if (position < 17)
      return position - 1;
    return 17;
  endfunction

  function automatic int cavity_position(int cavity);
    if (cavity < 8)
      return cavity;
    if (cavity < 16)
      return cavity + 1;
    if (cavity == 16)
      return 8;
    return 17;
  endfunction

  function automatic int position_offset(int position);
    int cavity;
    cavity = position_cavity(position);
    if (cavity < 16)
      return 16 * cavity;
    return 16 * (8 * (cavity - 16) + 7) + 1;
  endfunction

  // ARITHMETIC
  function automatic longint signed_top(logic [31:0] value);
    return longint'($signed(value[31 -: W]));
  endfunction

  function automatic logic [31:0] sat32(longint value);
    longint high;
    longint low;
    high = (longint'(1) <<< 31) - 1;
    low = -(longint'(1) <<< 31);
    if (value > high)
      return 32'h7FFF_FFFF;
    if (value < low)
      return 32'h8000_0000;
    return value[31:0];
  endfunction

  function automatic logic [15:0] sat16(longint value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [15:0] round16(logic [31:0] value);
    return sat16((longint'($signed(value)) + 32768) >>> 16);
  endfunction

  typedef struct {
    logic [31:0] field_i;
    logic [31:0] field_q;
    logic [31:0] probe;
    logic [31:0] power;
  } field_result_t;

  // One slot of the field engine.
  function automatic field_result_t field_step(logic [31:0] field_i, logic [31:0] field_q,
                                               logic [31:0] drive, logic [23:0] detuning,
                                               longint decay, longint coupling);
    field_result_t result;
    longint limit;
    longint dw;
    longint a;
    longint vh_i;
    longint vh_q;
    longint d_i;
    longint d_q;
    longint t_i;
    longint t_q;
    longint power;

    limit = (longint'(1) <<< (W - 1)) - 1;
    dw = longint'($signed(detuning[23 -: W]));
    a = decay + ((dw * dw) >>> (W + 4));
    if (a > limit)
      a = limit;

    vh_i = signed_top(field_i);
    vh_q = signed_top(field_q);
    d_i = longint'($signed(drive[31:16]));
    d_q = longint'($signed(drive[15:0]));
    t_i = -a * vh_i - dw * vh_q + coupling * d_i;
    t_q = -a * vh_q + dw * vh_i + coupling * d_q;
    result.field_i = sat32(longint'($signed(field_i)) + (t_i >>> F));
    result.field_q = sat32(longint'($signed(field_q)) + (t_q >>> F));

    result.probe = {round16(result.field_i), round16(result.field_q)};

    power = signed_top(result.field_i) * signed_top(result.field_i)
          + signed_top(result.field_q) * signed_top(result.field_q);
    power = power >>> W;
    if (power > limit)
      power = limit;
    result.power = power[31:0];
    return result;
  endfunction

  // Vector sum of eight probe words, I and Q apart.
  function automatic logic [31:0] vector_sum(logic [31:0] words [8]);
    longint sum_i;
    longint sum_q;
    logic [18:0] wide_i;
    logic [18:0] wide_q;
    sum_i = 0;
    sum_q = 0;
    foreach (words[k]) begin
      sum_i += longint'($signed(words[k][31:16]));
      sum_q += longint'($signed(words[k][15:0]));
    end
    wide_i = sum_i[18:0];
    wide_q = sum_q[18:0];
    return {16'($signed(wide_i) >>> 3), 16'($signed(wide_q) >>> 3)};
  endfunction

  // Detuning term of one y state.
  function automatic logic [23:0] detuning_term(logic [31:0] y);
    return {{6{y[31]}}, y[31:14]};
  endfunction

  // NOISE GENERATOR
  localparam logic [63:0] NOISE_RESET_SEED = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] xorshift(logic [63:0] state);
    logic [63:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic longint noise_sample(logic [63:0] state);
    longint sum;
    sum = longint'($signed(state[15:0])) + longint'($signed(state[31:16]))
        + longint'($signed(state[47:32])) + longint'($signed(state[63:48]));
    return sum >>> 2;
  endfunction

  // STIMULUS
  // Integer hash that gives the same stimulus in every simulator.
  function automatic logic [31:0] mix(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    logic [31:0] x;
    x = a * 32'h9E37_79B1 ^ b * 32'h85EB_CA77 ^ c * 32'hC2B2_AE3D;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

endpackage
