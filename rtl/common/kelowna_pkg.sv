package kelowna_pkg;

  // size parameter: lanes of one slice (2 to 4)
  localparam int LANES = 4;
  localparam int PHASES = (4 + LANES - 1) / LANES;
  localparam int PHASE_W = 2;

  localparam int SLICES = 4;
  localparam int PIXELS = 4;
  localparam int ALU_LATENCY = 4;
  localparam int INTERLOCK_DISTANCE = ALU_LATENCY + 2;
  localparam int FORCE_WAIT = 8;

  // register and constant files
  localparam int GROUPS = 16;
  localparam int GROUP_W = 4;
  localparam int INDEX_W = 8;
  localparam int ROW_W = 7;
  localparam int CONSTS = 256;
  localparam int WORD_W = 32;
  localparam int VEC_W = 4 * WORD_W;

  // pair word on seq_pair
  localparam int VSRC_W = 18;
  localparam int SSRC_W = 14;
  localparam int PAIR_GROUP = 0;
  localparam int PAIR_VEC_EN = 4;
  localparam int PAIR_SCA_EN = 5;
  localparam int PAIR_VDST_MASK = 6;
  localparam int PAIR_VDST_REG = 10;
  localparam int PAIR_SDST_EN = 18;
  localparam int PAIR_SDST_COMP = 19;
  localparam int PAIR_SDST_REG = 21;
  localparam int PAIR_VSRC = 29;
  localparam int PAIR_SSRC = PAIR_VSRC + 3 * VSRC_W;
  localparam int PAIR_W = PAIR_SSRC + 3 * SSRC_W;

  // fields inside one source
  localparam int SRC_USED = 0;
  localparam int SRC_CONST = 1;
  localparam int SRC_INDEX = 2;
  localparam int SRC_SWIZZLE = 10;
  localparam int VSRC_NEG = 16;
  localparam int VSRC_ABS = 17;
  localparam int SSRC_NEG = 12;
  localparam int SSRC_ABS = 13;

  // operand slots of one lane: vec3 sources 0..2 (x, y, z each), then scalar sources 0..2
  localparam int SLOTS = 12;
  localparam int LANE_OPND_W = SLOTS * WORD_W;
  localparam int LANE_RES_W = 4 * WORD_W;

  // crossbar select codes
  localparam int SEL_W = 5;
  localparam int SEL_EVEN = 0;
  localparam int SEL_ODD = 4;
  localparam int SEL_CONST = 8;
  localparam int SEL_FWD1 = 12;
  localparam int SEL_FWD2 = 16;
  localparam int SEL_ZERO = 20;

  // issue control, allocator to slices, one issue clock
  localparam int SLOT_CTL_W = 1 + SEL_W + 2;
  localparam int ICTL_DELIVER = 0;
  localparam int ICTL_PHASE = 2;
  localparam int ICTL_REN_EVEN = ICTL_PHASE + PHASE_W;
  localparam int ICTL_ROW_EVEN = ICTL_REN_EVEN + 1;
  localparam int ICTL_REN_ODD = ICTL_ROW_EVEN + ROW_W;
  localparam int ICTL_ROW_ODD = ICTL_REN_ODD + 1;
  localparam int ICTL_SLOT = ICTL_ROW_ODD + ROW_W;
  localparam int ICTL_DBG_EN = ICTL_SLOT + SLOTS * SLOT_CTL_W;
  localparam int ICTL_DBG_SLICE = ICTL_DBG_EN + 1;
  localparam int ICTL_DBG_PIXEL = ICTL_DBG_SLICE + 2;
  localparam int ICTL_DBG_SEL = ICTL_DBG_PIXEL + 2;
  localparam int ICTL_W = ICTL_DBG_SEL + SEL_W;

  // fields inside one slot control
  localparam int SLOT_LOAD = 0;
  localparam int SLOT_SEL = 1;
  localparam int SLOT_NEG = SLOT_SEL + SEL_W;
  localparam int SLOT_ABS = SLOT_NEG + 1;

  // write control, one per issue clock, reaches the slices with its results
  localparam int MACROS = 4;
  localparam int MACRO_CTL_W = 1 + ROW_W + 2 + 2 * 2;
  localparam int WCTL_PHASE = 0;
  localparam int WCTL_MACRO = PHASE_W;
  localparam int WCTL_W = WCTL_MACRO + MACROS * MACRO_CTL_W;

  // fields inside one macro's write control
  localparam int MCTL_WE = 0;
  localparam int MCTL_ROW = 1;
  localparam int MCTL_MASK = MCTL_ROW + ROW_W;
  localparam int MCTL_DSEL = MCTL_MASK + 2;

  // scan chains per level
  localparam int SLICE_CHAINS = 4;
  localparam int ALC_CHAINS = 2;
  localparam int TOP_CLK_CHAINS = 2;
  localparam int TOP_CHAINS = SLICES * SLICE_CHAINS + ALC_CHAINS + TOP_CLK_CHAINS + 1;

endpackage
