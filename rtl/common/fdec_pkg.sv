package fdec_pkg;

  // lane sizing
  parameter int LANE_MULTIPLIERS = 1;

  // block structure
  parameter int PAIRS = 8;
  parameter int POINTS = 64;
  parameter int BLOCK = 32;
  parameter int SEGMENTS = 4;
  parameter int LANES = 4;
  parameter int FRAME_CYCLES = 320;
  parameter int SLOT_CYCLES = 64;

  // datapath widths
  parameter int SAMPLE_WIDTH = 16;
  parameter int CORE_WIDTH = 18;
  parameter int TWIDDLE_WIDTH = 16;
  parameter int SPECTRUM_WIDTH = 16;
  parameter int COEF_WIDTH = 24;

  // fixed latencies, checked by assertions
  parameter int LANE_FILTER_LATENCY = 12;
  parameter int WRITE_BACK_DEADLINE = 2560;
  parameter int CORE_LATENCY = 76;
  parameter int LANE_READ_LATENCY = 6;

  // spare groups, one on each point of the 200 um grid over a level's standard-cell area that lies
  // clear of macros, channels and keep-outs; the placement stage checks the count
  parameter int SPARE_GROUPS_LANE = 21;
  parameter int SPARE_GROUPS_TOP = 52;

  // lane bin kinds
  typedef enum logic [2:0] {
    KIND_NONE = 3'd0,
    KIND_FILTER = 3'd1,
    KIND_UPDATE = 3'd2,
    KIND_CORRECT = 3'd3,
    KIND_READ = 3'd4,
    KIND_CLEAR = 3'd5
  } bin_kind_t;

endpackage
