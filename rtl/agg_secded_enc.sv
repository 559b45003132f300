// SEC-DED encoder for one half of a slot word.
module agg_secded_enc
  import agg_pkg::*;
(
  input  logic [HALF_DATA_W-1:0] data,
  output logic [HALF_CODE_W-1:0] code
);

  localparam int CHECK_W = HALF_CODE_W - HALF_DATA_W - 1;

  // Data bit k takes the k-th Hamming position, counting 3 to 63 and skipping powers of two.
  function automatic logic [CHECK_W-1:0] data_position(input int index);
    int found;
    logic [CHECK_W-1:0] result;
    found = 0;
    result = '0;
    for (int position = 3; position < HALF_CODE_W; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (found == index)
          result = CHECK_W'(position);
        found++;
      end
    end
    return result;
  endfunction

  function automatic logic [CHECK_W-1:0][HALF_DATA_W-1:0] coverage();
    logic [CHECK_W-1:0][HALF_DATA_W-1:0] result;
    logic [CHECK_W-1:0] position;
    result = '0;
    for (int k = 0; k < HALF_DATA_W; k++) begin
      position = data_position(k);
      for (int j = 0; j < CHECK_W; j++)
        result[j][k] = position[j];
    end
    return result;
  endfunction

  localparam logic [CHECK_W-1:0][HALF_DATA_W-1:0] COVER = coverage();

  // The overall parity taken straight from the data: a data bit counts once for itself and
  // once for each check bit that covers it.
  function automatic logic [HALF_DATA_W-1:0] parity_coverage();
    logic [HALF_DATA_W-1:0] result;
    for (int k = 0; k < HALF_DATA_W; k++)
      result[k] = ~(^data_position(k));
    return result;
  endfunction

  localparam logic [HALF_DATA_W-1:0] PARITY_COVER = parity_coverage();

  logic [CHECK_W-1:0] check;

  // CHECK BITS
  always_comb begin
    for (int j = 0; j < CHECK_W; j++)
      check[j] = ^(data & COVER[j]);
  end

  // CODE WORD
  assign code = {^(data & PARITY_COVER), check, data};

endmodule
