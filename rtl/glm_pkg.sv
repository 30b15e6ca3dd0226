// Shared sizes and constant tables of the gray-level matching unit.
package glm_pkg;

  // SIZING
  localparam int CURVE_POINTS = 32;
  localparam int LEVEL_BITS = $clog2(CURVE_POINTS);
  localparam int HIST_WORDS = CURVE_POINTS * 16;
  localparam int MIN_STEP = 256 / CURVE_POINTS;
  localparam int LANES = 4;

  // FIXED POINT WIDTHS
  localparam int POINT_BITS = 11;   // curve point M[r], 8.2 unsigned
  localparam int LUT_BITS = 10;     // table entry, 8.2 unsigned
  localparam int COUNT_BITS = 13;   // samples of one level, up to 4096

  // Centre of reference level r in 8.2
  function automatic int level_centre(input int r);
    return (1024 * r + 512) / CURVE_POINTS - 2;
  endfunction

  // Rounded 65536 / k
  function automatic int recip(input int k);
    return (65536 + k / 2) / k;
  endfunction

endpackage
