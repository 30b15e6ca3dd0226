module glm_curve_fit_tb;
  import glm_pkg::*;

  localparam int N = CURVE_POINTS;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  level_valid = 1'b0;
  logic [LEVEL_BITS-1:0] level_index = '0;
  logic                  level_ok = 1'b0;
  logic signed [10:0]    level_offset = '0;
  logic                  start = 1'b0;
  logic                  crv_valid;
  logic [4:0]            crv_index;
  logic [10:0]           crv_point;

  always #4 clk = ~clk;

  glm_curve_fit dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .level_valid  (level_valid),
    .level_index  (level_index),
    .level_ok     (level_ok),
    .level_offset (level_offset),
    .start        (start),
    .crv_valid    (crv_valid),
    .crv_index    (crv_index),
    .crv_point    (crv_point)
  );

  int errors = 0;
  int curves = 0;
  int longest = 0;

  // REFERENCE
  function automatic int centre(input int r);
    return (1024 * r + 512) / N - 2;
  endfunction

  function automatic int reciprocal(input int k);
    return (65536 + k / 2) / k;
  endfunction

  typedef int curve_t [N];

  function automatic curve_t reference_curve(input bit ok [N], input int offset [N]);
    curve_t m;
    int     d [N];
    for (int r = 0; r < N; r++)
      d[r] = ok[r] ? offset[r] : 0;
    for (int r = 0; r < N; r++) begin
      if (!ok[r]) begin
        int a;
        int b;
        a = -1;
        b = -1;
        for (int j = r - 1; j >= 0; j--)
          if (ok[j] && a < 0)
            a = j;
        for (int j = r + 1; j < N; j++)
          if (ok[j] && b < 0)
            b = j;
        if (a >= 0 && b >= 0) begin
          longint product;
          product = longint'(offset[b] - offset[a]) * longint'(r - a) * longint'(reciprocal(b - a));
          d[r] = offset[a] + int'((product + 32768) >>> 16);
        end else if (a >= 0)
          d[r] = offset[a];
        else if (b >= 0)
          d[r] = offset[b];
      end
    end
    for (int r = 0; r < N; r++) begin
      int left;
      int right;
      int c;
      left = (r == 0) ? d[0] : d[r-1];
      right = (r == N - 1) ? d[N-1] : d[r+1];
      c = centre(r) + ((left + 2 * d[r] + right + 2) >>> 2);
      c = c < 0 ? 0 : (c > 1023 ? 1023 : c);
      if (r == 0 || c > m[r-1] + 256 / N)
        m[r] = c;
      else
        m[r] = m[r-1] + 256 / N;
    end
    return m;
  endfunction

  // ONE CURVE
  task automatic run_curve(input bit ok [N], input int offset [N]);
    curve_t want;
    int     position;
    int     waited;
    want = reference_curve(ok, offset);
    for (int r = 0; r < N; r++) begin
      @(negedge clk);
      level_valid <= 1'b1;
      level_index <= LEVEL_BITS'(r);
      level_ok <= ok[r];
      level_offset <= ok[r] ? 11'(offset[r]) : 11'sd0;
      @(negedge clk);
      level_valid <= 1'b0;
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end
    @(negedge clk);
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
    position = 0;
    waited = 0;
    while (position < N && waited < 2000) begin
      @(negedge clk);
      waited++;
      if (crv_valid) begin
        if (crv_index != 5'(position) || int'(crv_point) != want[position]) begin
          $display("ERROR: curve %0d point %0d: index %0d value %0d, expected %0d", curves, position, crv_index, crv_point, want[position]);
          errors++;
        end
        position++;
      end else if (position != 0) begin
        $display("ERROR: curve %0d broken at point %0d", curves, position);
        errors++;
        position = N;
      end
    end
    if (position < N) begin
      $display("ERROR: curve %0d incomplete", curves);
      errors++;
    end
    if (waited > longest)
      longest = waited;
    curves++;
    @(negedge clk);
    if (crv_valid) begin
      $display("ERROR: curve %0d too long", curves);
      errors++;
    end
  endtask

  function automatic int extreme();
    return $urandom_range(0, 1) ? 1007 : -1008;
  endfunction

  initial begin
    bit ok [N];
    int offset [N];
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;

    // NO VALID LEVEL, ONE, ALL
    for (int r = 0; r < N; r++) begin
      ok[r] = 1'b0;
      offset[r] = 0;
    end
    run_curve(ok, offset);
    for (int i = 0; i < N; i++) begin
      for (int r = 0; r < N; r++)
        ok[r] = (r == i);
      offset[i] = $urandom_range(0, 2015) - 1008;
      run_curve(ok, offset);
    end
    for (int r = 0; r < N; r++) begin
      ok[r] = 1'b1;
      offset[r] = $urandom_range(0, 200) - 100;
    end
    run_curve(ok, offset);

    // TWO ENDS WITH EXTREME OFFSETS
    for (int i = 0; i < 40; i++) begin
      for (int r = 0; r < N; r++) begin
        ok[r] = (r == 0) || (r == N - 1) || ($urandom_range(0, 99) < 5);
        offset[r] = extreme();
      end
      run_curve(ok, offset);
    end

    // RANDOM DENSITIES
    for (int i = 0; i < 400; i++) begin
      int density;
      density = $urandom_range(0, 100);
      for (int r = 0; r < N; r++) begin
        ok[r] = $urandom_range(0, 99) < density;
        offset[r] = (i % 3 == 0) ? extreme() : $urandom_range(0, 2015) - 1008;
      end
      run_curve(ok, offset);
    end

    // ALTERNATING, THE LONGEST FILL
    for (int r = 0; r < N; r++) begin
      ok[r] = (r % 2 == 0);
      offset[r] = extreme();
    end
    run_curve(ok, offset);

    $display("longest curve %0d cycles after start", longest);
    if (errors == 0)
      $display("PASS: glm_curve_fit_tb, %0d curves", curves);
    else
      $display("FAIL: glm_curve_fit_tb, %0d errors", errors);
    $finish;
  end

endmodule
