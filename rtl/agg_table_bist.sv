// March C- test of the four group table memories.
module agg_table_bist (
  input  logic                clk,
  input  logic                reset,
  input  logic                start,

  output logic                active,
  output logic                op_enable,
  output logic                op_write,
  output logic [7:0]          op_address,
  output logic                op_value,
  input  logic [3:0][127:0]   read_word,

  output logic                done,
  output logic [3:0]          fail
);

  // Elements, all on solid backgrounds:
  // 0 up (w0), 1 up (r0,w1), 2 up (r1,w0), 3 down (r0,w1), 4 down (r1,w0), 5 up (r0).
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0] element;
  logic second;
  logic two_ops;
  logic descending;
  logic last_address;
  logic address_done;
  logic next_descending;
  logic check;
  logic expect_value;

  assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign last_address = descending ? (op_address == 8'd0) : (op_address == 8'd255);
  assign address_done = ~two_ops | second;

  assign op_enable = active;
  assign op_write = (element == 3'd0) | (two_ops & second);
  assign op_value = op_write ? ((element == 3'd1) || (element == 3'd3))
                             : ((element == 3'd2) || (element == 3'd4));

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      element <= '0;
      second <= 1'b0;
      op_address <= '0;
    end
    else if (start) begin
      active <= 1'b1;
      element <= '0;
      second <= 1'b0;
      op_address <= '0;
    end
    else if (active) begin
      if (!address_done) begin
        second <= 1'b1;
      end
      else begin
        second <= 1'b0;
        if (!last_address) begin
          op_address <= descending ? op_address - 8'd1 : op_address + 8'd1;
        end
        else if (element == LAST_ELEMENT) begin
          active <= 1'b0;
        end
        else begin
          element <= element + 3'd1;
          op_address <= next_descending ? 8'd255 : 8'd0;
        end
      end
    end
  end

  // COMPARE
  // Read data is checked in the cycle after the read, against a solid word.
  always_ff @(posedge clk) begin
    if (reset || start) begin
      check <= 1'b0;
      expect_value <= 1'b0;
      fail <= '0;
      done <= 1'b0;
    end
    else begin
      check <= active & ~op_write;
      expect_value <= op_value;
      for (int c = 0; c < 4; c++)
        if (check && (read_word[c] != {128{expect_value}}))
          fail[c] <= 1'b1;
      if (!active && check)
        done <= 1'b1;
    end
  end

endmodule
