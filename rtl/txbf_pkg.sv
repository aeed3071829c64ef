// Proustite-TXBF shared definitions

package txbf_pkg;

  // Tone counts
  localparam int TONES_40 = 114;
  localparam int TONES_20 = 56;

  // Number formats
  localparam int SAMPLE_W = 12;    // channel and calibrated row, I and Q
  localparam int WORD_W = 18;      // lane word: scaled Gram entries and V (1.0 = 2**16)
  localparam int ANGLE_W = 16;     // binary angle, pi = 2**15
  localparam int OUT_W = 10;       // steering output, I and Q

  // Store
  localparam int STORE_MACROS = 12;
  localparam int ADDR_W = 9;       // {slot, tone}

  // Status codes on sts_code
  localparam logic [1:0] STS_DONE = 2'd0;
  localparam logic [1:0] STS_STALE = 2'd1;
  localparam logic [1:0] STS_EMPTY = 2'd2;
  localparam logic [1:0] STS_OVERWRITTEN = 2'd3;

  // Gram packing: 16 lane words of one tone
  //   word 0..3   diagonal G00, G11, G22, G33
  //   word 4..15  G01 re, im, G02 re, im, G03 re, im, G12 re, im, G13 re, im, G23 re, im
  localparam int GRAM_W = 16 * WORD_W;

  // Result packing: eigenvalues, then V column-major, each entry {re, im}
  //   word 0..3   final diagonal of G (eigenvalue of column 0..3)
  //   entry (r, c) of V at words 4 + 2*(4*c + r) (re) and 5 + 2*(4*c + r) (im)
  localparam int RESULT_W = 36 * WORD_W;

endpackage
