// SEC-DED decoder for one half of a slot word.
module agg_secded_dec
  import agg_pkg::*;
(
  input  logic [HALF_CODE_W-1:0] code,
  output logic [HALF_DATA_W-1:0] data,
  output logic                   uncorrectable
);

  localparam int CHECK_W = HALF_CODE_W - HALF_DATA_W - 1;

  // Same placement as the encoder: data bit k at the k-th Hamming position that is not a power of two.
  function automatic logic [HALF_DATA_W-1:0][CHECK_W-1:0] positions();
    logic [HALF_DATA_W-1:0][CHECK_W-1:0] result;
    int found;
    result = '0;
    found = 0;
    for (int position = 3; position < HALF_CODE_W; position++) begin
      if ((position & (position - 1)) != 0) begin
        result[found] = CHECK_W'(position);
        found++;
      end
    end
    return result;
  endfunction

  localparam logic [HALF_DATA_W-1:0][CHECK_W-1:0] POSITION = positions();

  function automatic logic [CHECK_W-1:0][HALF_DATA_W-1:0] coverage();
    logic [CHECK_W-1:0][HALF_DATA_W-1:0] result;
    for (int j = 0; j < CHECK_W; j++)
      for (int k = 0; k < HALF_DATA_W; k++)
        result[j][k] = POSITION[k][j];
    return result;
  endfunction

  localparam logic [CHECK_W-1:0][HALF_DATA_W-1:0] COVER = coverage();

  logic [HALF_DATA_W-1:0] stored_data;
  logic [CHECK_W-1:0]     stored_check;
  logic [CHECK_W-1:0]     syndrome;
  logic                   parity_error;
  logic [HALF_DATA_W-1:0] flip;

  assign stored_data = code[HALF_DATA_W-1:0];
  assign stored_check = code[HALF_CODE_W-2:HALF_DATA_W];

  // SYNDROME
  always_comb begin
    for (int j = 0; j < CHECK_W; j++)
      syndrome[j] = stored_check[j] ^ (^(stored_data & COVER[j]));
  end

  assign parity_error = ^code;

  // CORRECTION
  // A single error flips the overall parity. With the parity intact, a nonzero syndrome is a double error.
  always_comb begin
    for (int k = 0; k < HALF_DATA_W; k++)
      flip[k] = parity_error & (syndrome == POSITION[k]);
  end

  assign data = stored_data ^ flip;
  assign uncorrectable = (syndrome != '0) & ~parity_error;

endmodule
