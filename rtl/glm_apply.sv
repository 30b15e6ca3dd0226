// Table lookup and bilinear interpolation of the apply pixels.
module glm_apply (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,    // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        app_valid,
  input  logic [7:0]  app_pixel,
  input  logic [5:0]  app_x,
  input  logic [5:0]  app_y,
  input  logic [1:0]  app_bank_hi,
  input  logic [1:0]  app_bank_lo,
  input  logic        app_bypass,
  input  logic        lut_valid,
  input  logic [1:0]  lut_bank,
  input  logic [7:0]  lut_addr,
  input  logic [29:0] lut_data,
  output logic        cor_valid,
  output logic [9:0]  cor_pixel,
  output logic        init_done,
  input  logic        bist_hold,
  input  logic        bist_select,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic        bist_check,
  input  logic [31:0] bist_expected,
  output logic [2:0]  bist_mismatch
);

  // TABLES
  logic [9:0] upper_left;
  logic [9:0] upper_right;
  logic [9:0] lower_left;
  logic [9:0] lower_right;

  glm_lut_bank u_bank (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .bist_hold       (bist_hold),
    .read_valid      (app_valid & ~app_bypass),
    .read_addr       (app_pixel),
    .read_bank_upper (app_bank_hi),
    .read_bank_lower (app_bank_lo),
    .read_right_half (app_x[5]),
    .write_valid     (lut_valid),
    .write_bank      (lut_bank),
    .write_addr      (lut_addr),
    .write_data      (lut_data),
    .upper_left      (upper_left),
    .upper_right     (upper_right),
    .lower_left      (lower_left),
    .lower_right     (lower_right),
    .init_done       (init_done),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_check      (bist_check),
    .bist_expected   (bist_expected),
    .bist_mismatch   (bist_mismatch)
  );

  // VALID PIPELINE
  logic [3:0] valid_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= 4'b0000;
      cor_valid <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[2:0], app_valid};
      cor_valid <= valid_stage[3];
    end
  end

  // POSITION AND BYPASS PIPELINE
  logic [7:0] pixel_stage [4];
  logic [3:0] bypass_stage;
  logic [5:0] x_stage [3];
  logic [5:0] y_stage [4];

  always_ff @(posedge clk) begin
    pixel_stage[0] <= app_pixel;
    bypass_stage[0] <= app_bypass;
    x_stage[0] <= app_x;
    y_stage[0] <= app_y;
    for (int s = 1; s < 4; s++) begin
      pixel_stage[s] <= pixel_stage[s - 1];
      bypass_stage[s] <= bypass_stage[s - 1];
      y_stage[s] <= y_stage[s - 1];
    end
    for (int s = 1; s < 3; s++) begin
      x_stage[s] <= x_stage[s - 1];
    end
  end

  // HORIZONTAL INTERPOLATION
  logic [6:0]  weight_right;
  logic [6:0]  weight_left;
  logic [16:0] upper_row;
  logic [16:0] lower_row;

  assign weight_right = {~x_stage[2][5], x_stage[2][4:0], 1'b1};
  assign weight_left = {x_stage[2][5], ~x_stage[2][4:0], 1'b1};

  always_ff @(posedge clk) begin
    upper_row <= 17'(upper_left) * 17'(weight_left) + 17'(upper_right) * 17'(weight_right);
    lower_row <= 17'(lower_left) * 17'(weight_left) + 17'(lower_right) * 17'(weight_right);
  end

  // VERTICAL INTERPOLATION AND ROUNDING
  logic [6:0]  weight_lower;
  logic [6:0]  weight_upper;
  logic [9:0]  blend;

  assign weight_lower = {~y_stage[3][5], y_stage[3][4:0], 1'b1};
  assign weight_upper = {y_stage[3][5], ~y_stage[3][4:0], 1'b1};
  assign blend = 10'((24'(upper_row) * 24'(weight_upper) + 24'(lower_row) * 24'(weight_lower) + 24'd8192) >> 14);

  always_ff @(posedge clk) begin
    cor_pixel <= bypass_stage[3] ? {pixel_stage[3], 2'b00} : blend;
  end

endmodule
