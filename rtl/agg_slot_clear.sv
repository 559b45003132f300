// Writes every slot of the four banks FREE, one row of all banks a cycle.
module agg_slot_clear
  import agg_pkg::*;
(
  input  logic             clk,
  input  logic             rst,           // also starts a clear
  input  logic             start,
  output logic             write_valid,
  output logic [ROW_W-1:0] write_row,
  output logic             finish         // one cycle after the last row
);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b1;
      write_row <= '0;
      finish <= 1'b0;
    end
    else begin
      finish <= write_valid & (write_row == ROW_W'(ROWS - 1));
      if (start) begin
        write_valid <= 1'b1;
        write_row <= '0;
      end
      else if (write_valid) begin
        write_valid <= write_row != ROW_W'(ROWS - 1);
        write_row <= write_row + ROW_W'(1);
      end
    end
  end

endmodule
