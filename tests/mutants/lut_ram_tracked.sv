// The kit's 256x32 table memory at the pins the design drives, keeping one word for the proofs.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  // KEPT WORD
  // The word at apply_pair.tracked_address is modelled exactly. A read of
  // any other address returns apply_pair.other_word, a free value of the
  // harness. The harness holds the memory test idle, so BIST_EN stays low
  // and the BIST pins are left out.
  logic        tracked;
  logic [31:0] tracked_word;
  logic [31:0] stored_word;
  logic [31:0] written_word;

  assign tracked = A_ADDR == apply_pair.tracked_address;
  assign stored_word = tracked ? tracked_word : apply_pair.other_word;

  // A write with the read enable also high passes the written word through.
  assign written_word = (stored_word & ~A_BM) | (A_DIN & A_BM);

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (tracked)
        tracked_word <= written_word;
      if (A_REN)
        A_DOUT <= written_word;
    end else if (A_MEN && A_REN) begin
      A_DOUT <= stored_word;
    end
  end

endmodule
