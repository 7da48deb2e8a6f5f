package desync_tb_pkg;

  // top registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_MAP_DELAY = 16'h0008;
  localparam logic [15:0] REG_HEC_ERR = 16'h0010;
  localparam logic [15:0] REG_UNKNOWN_PORT = 16'h0014;
  localparam logic [15:0] REG_LEN_ERR = 16'h0018;
  localparam logic [15:0] REG_MAP_MISS = 16'h001C;
  localparam logic [15:0] REG_BMAP_DROP = 16'h0020;
  localparam logic [15:0] REG_FLOW = 16'h0400;

  // partition registers
  localparam int FILL_TARGET = 8'h01;
  localparam int FILL_SHIFT = 8'h02;
  localparam int RESERVED = 8'h03;
  localparam int KP = 8'h04;
  localparam int KI = 8'h05;
  localparam int NOM_E1 = 8'h06;
  localparam int NOM_T1 = 8'h07;
  localparam int TYPE_LO = 8'h08;
  localparam int TYPE_HI = 8'h09;
  localparam int REF_RESTART = 8'h0A;
  localparam int COEF = 8'h10;
  localparam int SNAP_SEL = 8'h20;
  localparam int SNAP_A = 8'h21;
  localparam int SNAP_B = 8'h27;
  localparam int OVERFLOW = 8'h30;
  localparam int UNDERFLOW = 8'h31;
  localparam int SEQ_GAP = 8'h32;
  localparam int ABORTED = 8'h33;

  localparam logic [31:0] ID_VALUE = 32'h44534E43;
  localparam logic [31:0] MAP_DELAY_RESET = 32'h00000980;
  localparam logic [27:0] NOM_E1_RESET = 28'h1021C6C;
  localparam logic [27:0] NOM_T1_RESET = 28'h0C2976D;
  localparam int KP_RESET = 11;
  localparam int KI_RESET = 5;
  localparam logic [31:0] FILLER = 32'hFFFFFFFF;
  localparam int QUEUE_WORDS = 16;
  localparam logic [15:0] IDLE_PORT = 16'hFFFF;

  // partition and flow-table reads, aclk cycles from the address handshake to rvalid
  localparam int READ_BOUND = 7;

  // must equal the default TAPS of desync_part
  localparam int TAPS = 4;
  localparam int COEF_SLOTS = 10;
  localparam logic [15:0] COEF_RESET = 16'h1000;

  // transit step of the reference in timestamp units, deviation weights in Q10 by type
  localparam int TRANSIT_STEP = 32;
  localparam int WEIGHT_E1 = 216;
  localparam int WEIGHT_T1 = 163;

  // age weights of y, words a visit at the nominal rate in Q13, and the age's ceiling
  localparam int AGE_E1 = 516;
  localparam int AGE_T1 = 389;
  localparam int AGE_LIMIT = 1023;

  // visit modes, from the run bit of S0
  localparam int MODE_HELD = 0;
  localparam int MODE_RUN = 1;
  localparam int MODE_EITHER = 2;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic logic [15:0] partition_address(int partition, int register);
    return 16'h1000 + 16'(partition * 16'h400) + 16'(register * 4);
  endfunction

  function automatic logic [15:0] flow_address(int row);
    return REG_FLOW + 16'(row * 4);
  endfunction

  // flow table layout used by the bench: row t maps port 0x12tt to tributary t
  function automatic logic [15:0] ces_port(int trib);
    return {8'h12, 8'(trib)};
  endfunction

  function automatic logic [31:0] flow_row(int port, int trib);
    return {1'b1, 7'd0, 16'(port), 8'(trib)};
  endfunction

  // header check code
  function automatic logic [63:0] xgem_hec(logic [63:0] header);
    logic [11:0] remainder;
    logic feedback;
    remainder = '0;
    for (int i = 63; i >= 13; i--) begin
      feedback = remainder[11] ^ header[i];
      remainder = {remainder[10:0], 1'b0};
      if (feedback)
        remainder = remainder ^ 12'h539;
    end
    header[12:1] = remainder;
    header[0] = ^header[63:1];
    return header;
  endfunction

  function automatic logic [63:0] xgem_header(int pli, logic [15:0] port, bit last_fragment);
    return xgem_hec({14'(pli), 2'b00, port, 18'd0, last_fragment, 13'd0});
  endfunction

  // tdm words carry the packet id, word index and half, and never equal the filler
  function automatic logic [63:0] tdm_word(int packet, int index);
    return {16'(packet), 4'hA, 4'(index), 8'h5A, 16'(packet), 4'h5, 4'(index), 8'hA5};
  endfunction

  typedef enum int {FRAME_CES, FRAME_OTHER} frame_kind_t;

  typedef struct {
    frame_kind_t kind;
    int trib;
    int packet;
    int sequence_number;
    int words;
    logic [31:0] rtp;
    int pli;
    bit last_fragment;
    logic [15:0] port;
    int bad_hec;
    int rtp_shift;
    int alt_trib;
    int fate;
  } frame_t;

  localparam int FATE_AUTO = 0;
  localparam int FATE_DELIVER = 1;
  localparam int FATE_DROP = 2;

  typedef struct {
    logic [63:0] s0_a;
    logic [63:0] s1_a;
    logic [31:0] cycle_a;
    logic [31:0] round_a;
    logic [63:0] s0_b;
    logic [63:0] s1_b;
    logic [31:0] cycle_b;
    logic [31:0] round_b;
  } snapshot_t;

  typedef struct {
    logic [31:0] fill_target;
    logic [31:0] fill_shift;
    logic [31:0] kp;
    logic [31:0] ki;
    logic [27:0] nominal;
  } loop_settings_t;

  // the sample: the fill less the words that the NCO owes, which are the credit
  // read from S1 and the releases that still wait for their word
  function automatic int sample_x(int fill, int owed, int target, int shift);
    longint value = longint'(fill - owed - target) <<< shift;
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  // y once every tap holds the same sample x, with every coefficient at its reset value
  function automatic int steady_y(int x);
    longint sum = longint'(x) * TAPS * COEF_RESET;
    return int'(sum >>> 15);
  endfunction

  function automatic logic signed [31:0] saturate32(logic signed [33:0] value);
    if (value > 34'sh07FFFFFFF)
      return 32'sh7FFFFFFF;
    if (value < -34'sh080000000)
      return 32'sh80000000;
    return value[31:0];
  endfunction

  function automatic logic [27:0] clamp_frequency(longint value);
    if (value < 0)
      return 28'd0;
    if (value > 64'sh0FFFFFFF)
      return 28'hFFFFFFF;
    return value[27:0];
  endfunction

  // the deviation term of y for d transit steps
  function automatic int deviation_term(int d, bit t1, int fill_shift);
    longint product = longint'(d) * (t1 ? WEIGHT_T1 : WEIGHT_E1);
    return int'((product <<< fill_shift) >>> 14);
  endfunction

  // the part of y that the deviation d, the age and the longest packet give, the
  // longest in slots since the last reference event and 1 before any packet
  function automatic int phase_term(int d, int age, int longest, bit t1, int fill_shift);
    longint sum = longint'(d) * (t1 ? WEIGHT_T1 : WEIGHT_E1) + longint'(age) * (t1 ? AGE_T1 : AGE_E1)
                  - (longint'(2 * longest - 1) <<< 12);
    return int'((sum <<< fill_shift) >>> 14);
  endfunction

  // the same for a tributary that never had a packet, at its visit number
  function automatic int idle_term(longint visit, bit t1, int fill_shift);
    return phase_term(0, visit + 1 > AGE_LIMIT ? AGE_LIMIT : int'(visit + 1), 1, t1, fill_shift);
  endfunction

  // Checks the second visit of a pair against the first. The run bit of the
  // second row says whether the integrator moved, and the proportional term is
  // y << KP unless the queue was empty at that visit, which the snapshot does not
  // show, so either is accepted and the one that fits is returned in empty.
  function automatic string check_pair(snapshot_t s, logic [27:0] nominal, int kp, int ki, output int mode, output bit empty);
    logic signed [31:0] y;
    logic signed [31:0] integral_a;
    logic signed [31:0] integral_b;
    logic signed [31:0] integral_rule;
    logic [27:0] frequency_full;
    logic [27:0] frequency_bare;
    logic [27:0] frequency_b;
    logic [28:0] phase_sum;
    int credit;
    int credit_b;
    mode = int'(s.s0_b[63]);
    empty = 1'b0;
    y = {s.s0_b[62], s.s0_b[62:32]};
    integral_a = s.s0_a[31:0];
    integral_b = s.s0_b[31:0];
    integral_rule = s.s0_b[63] ? saturate32(34'(integral_a) + 34'(y)) : integral_a;
    frequency_full = clamp_frequency(longint'(nominal) + longint'(integral_b >>> ki) + (longint'(y) <<< kp));
    frequency_bare = clamp_frequency(longint'(nominal) + longint'(integral_b >>> ki));
    frequency_b = s.s1_b[55:28];
    if (s.round_b != s.round_a + 1)
      return $sformatf("visits %0d and %0d are not consecutive", s.round_a, s.round_b);
    if (integral_b != integral_rule)
      return $sformatf("%s, integrator %h after %h with y %0d, rule gives %h",
                       s.s0_b[63] ? "running" : "waiting", integral_b, integral_a, y, integral_rule);
    if (frequency_b == frequency_full)
      empty = 1'b0;
    else if (frequency_b == frequency_bare)
      empty = 1'b1;
    else
      return $sformatf("frequency %h with y %0d and integrator %h, rule gives %h or %h with an empty queue",
                       frequency_b, y, integral_b, frequency_full, frequency_bare);
    phase_sum = {1'b0, s.s1_a[27:0]} + {1'b0, frequency_b};
    credit = int'(s.s1_a[63:56]) + int'(phase_sum[28]);
    if (credit > 255)
      credit = 255;
    credit_b = int'(s.s1_b[63:56]);
    if (s.s1_b[27:0] != phase_sum[27:0])
      return $sformatf("phase %h, rule gives %h", s.s1_b[27:0], phase_sum[27:0]);
    if (credit_b != credit && !(credit > 0 && credit_b == credit - 1))
      return $sformatf("credit %0d, rule gives %0d or one less", credit_b, credit);
    return "";
  endfunction

endpackage
