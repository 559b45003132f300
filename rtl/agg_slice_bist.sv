// March C- test of the eight slot macros, run on all of them in parallel.
module agg_slice_bist
  import agg_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 start,

  output logic                                 read_valid,
  output logic [ROW_W-1:0]                     read_row,
  output logic                                 write_valid,
  output logic [ROW_W-1:0]                     write_row,
  output logic [HALF_CODE_W-1:0]               write_data,

  input  logic [BANKS-1:0][2*HALF_CODE_W-1:0]  read_data,

  output logic                                 finish,      // one cycle, fail is final
  output logic [2*BANKS-1:0]                   fail         // bit 2*bank + half
);

  localparam int ELEMENT_W = 3;
  localparam logic [ELEMENT_W-1:0] LAST_ELEMENT = 3'd5;

  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  // Each element step reads its address in one cycle and writes it in the next, so the
  // read and write ports never meet on one address at one edge. A gap cycle between
  // elements keeps the last write of one apart from the first read of the next.
  logic                 running;
  logic                 gap;
  logic [ELEMENT_W-1:0] element;
  logic [ROW_W-1:0]     address;
  logic                 element_reads;
  logic                 element_writes;
  logic                 read_value;
  logic                 write_value;
  logic                 down;
  logic                 next_down;
  logic                 last_address;
  logic                 step;

  assign element_reads = element != '0;
  assign element_writes = element != LAST_ELEMENT;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign down = element == 3'd3 || element == 3'd4;
  assign next_down = element == 3'd2 || element == 3'd3;
  assign last_address = down ? (address == '0) : (address == ROW_W'(ROWS - 1));
  assign step = running & ~gap;

  assign read_valid = step & element_reads;
  assign read_row = address;

  // SEQUENCE
  logic ending;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      gap <= 1'b0;
      element <= '0;
      address <= '0;
      ending <= 1'b0;
      finish <= 1'b0;
    end
    else begin
      ending <= step & last_address & (element == LAST_ELEMENT);
      finish <= ending;
      if (start) begin
        running <= 1'b1;
        gap <= 1'b0;
        element <= '0;
        address <= '0;
      end
      else if (gap) begin
        gap <= 1'b0;
      end
      else if (running) begin
        if (last_address) begin
          if (element == LAST_ELEMENT) begin
            running <= 1'b0;
          end
          else begin
            element <= element + ELEMENT_W'(1);
            address <= next_down ? ROW_W'(ROWS - 1) : '0;
            gap <= 1'b1;
          end
        end
        else begin
          address <= down ? address - ROW_W'(1) : address + ROW_W'(1);
        end
      end
    end
  end

  // DELAYED WRITE
  logic write_bit;

  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= step & element_writes;
  end

  always_ff @(posedge clk) begin
    write_row <= address;
    write_bit <= write_value;
  end

  assign write_data = {HALF_CODE_W{write_bit}};

  // COMPARE
  logic expect_valid;
  logic expect_bit;

  always_ff @(posedge clk) begin
    if (rst)
      expect_valid <= 1'b0;
    else
      expect_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    expect_bit <= read_value;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      fail <= '0;
    end
    else if (expect_valid) begin
      for (int b = 0; b < BANKS; b++) begin
        fail[2*b] <= fail[2*b] | (read_data[b][HALF_CODE_W-1:0] != {HALF_CODE_W{expect_bit}});
        fail[2*b+1] <= fail[2*b+1] | (read_data[b][2*HALF_CODE_W-1:HALF_CODE_W] != {HALF_CODE_W{expect_bit}});
      end
    end
  end

endmodule
