// Shared sizes, register addresses and pipeline offsets of the linearization engine.
package ale_pkg;

  // DATAPATH SIZES
  parameter int COEF_W = 20;               // coefficient width, Q2.(COEF_W-2)
  parameter int COEF_F = COEF_W - 2;       // coefficient fraction bits
  parameter int ACC_W = COEF_W + 3;        // Horner value, three guard bits
  parameter int X_W = 12;                  // ADC code
  parameter int Y_W = 16;                  // corrected sample
  parameter int LANES = 4;
  parameter int BINS = 64;
  parameter int BIN_W = 6;

  // PIPELINE OFFSETS
  // Stage numbers count register stages from the west port (S1) to the east port (S12).
  parameter int LATENCY = 12;
  parameter int PLL_REP_LAT = 6;           // replica signs valid this many cycles after the sample sat in S2
  parameter int LMS_TAP_LAT = 10;          // corrected sample of that instant is in S12, ten cycles after S2
  parameter int SWAP_HOLD = 8;             // cycles between two swaps, and the shadow hold after a swap

  // SET WORD
  // A set occupies bits 127:0 of a 256-bit coefficient row; bits 255:128 are written zero.
  parameter int SET_FIELD_W = 20;          // each orthogonal coefficient, sign-extended from COEF_W
  parameter int SET_BIN_LSB = 100;
  parameter int SET_COUNT_LSB = 112;       // 16-bit update count, background rows only

  // CAPTURE
  parameter int CAP_MACROS = 8;
  parameter int CAP_ROWS = 256;
  parameter int CAP_WORDS = CAP_MACROS * CAP_ROWS;
  parameter int CAP_ADDR_W = 11;

  // REGISTER ADDRESSES
  parameter logic [11:0] A_ID = 12'h000;
  parameter logic [11:0] A_APB_STATUS = 12'h004;
  parameter logic [11:0] A_CTRL = 12'h010;
  parameter logic [11:0] A_BIN_SEL = 12'h014;
  parameter logic [11:0] A_CMD = 12'h018;
  parameter logic [11:0] A_STATUS = 12'h01C;
  parameter logic [11:0] A_IRQ_STATUS = 12'h020;
  parameter logic [11:0] A_IRQ_ENABLE = 12'h024;
  parameter logic [11:0] A_TONE = 12'h030;
  parameter logic [11:0] A_OSC_K = 12'h034;
  parameter logic [11:0] A_OSC_Q = 12'h038;
  parameter logic [11:0] A_PLL_GAIN = 12'h040;
  parameter logic [11:0] A_PLL_LOCK = 12'h044;
  parameter logic [11:0] A_PLL_K = 12'h048;
  parameter logic [11:0] A_LMS_CFG = 12'h050;
  parameter logic [11:0] A_LMS_COUNT = 12'h054;
  parameter logic [11:0] A_ORTH0 = 12'h060;  // 0x060 to 0x070, a0 to a4
  parameter logic [11:0] A_ACTIVE0 = 12'h074; // 0x074 to 0x084, active c0 to c4
  parameter logic [11:0] A_MEM_ADDR = 12'h0A0;
  parameter logic [11:0] A_MEM_DATA = 12'h0A4;
  parameter logic [11:0] A_FG_VALID_LO = 12'h0B0;
  parameter logic [11:0] A_FG_VALID_HI = 12'h0B4;
  parameter logic [11:0] A_BG_VALID_LO = 12'h0B8;
  parameter logic [11:0] A_BG_VALID_HI = 12'h0BC;
  parameter logic [11:0] A_CAP_ADDR = 12'h0C0;
  parameter logic [11:0] A_CAP_DATA = 12'h0C4;
  parameter logic [11:0] A_CAP_COUNT = 12'h0C8;

  parameter logic [31:0] ID_VALUE = 32'h414C_4501;

endpackage
