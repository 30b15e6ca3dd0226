// Pending and active configuration registers.
module glm_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_min_count,
  input  logic        write_max_spread,
  input  logic        write_height,
  input  logic [12:0] value,
  input  logic        frame_start,
  output logic [12:0] min_count,
  output logic [9:0]  max_spread,
  output logic [3:0]  active_height,
  output logic [3:0]  pending_height
);

  logic [12:0] pending_min_count;
  logic [9:0]  pending_max_spread;

  // PENDING COPIES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_min_count <= 13'd16;
      pending_max_spread <= 10'd320;
      pending_height <= 4'd4;
    end else begin
      if (write_min_count) begin
        pending_min_count <= value;
      end
      if (write_max_spread) begin
        pending_max_spread <= value[9:0];
      end
      if (write_height) begin
        pending_height <= value[3:0];
      end
    end
  end

  // ACTIVE COPIES
  // The thresholds drive the lanes directly, and the lane takes them with
  // the first pixel of each tile row.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      min_count <= 13'd16;
      max_spread <= 10'd320;
      active_height <= 4'd4;
    end else if (frame_start) begin
      min_count <= pending_min_count;
      max_spread <= pending_max_spread;
      active_height <= pending_height;
    end
  end

endmodule
