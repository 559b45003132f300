// Four slot banks of two register file macros each, with their port sharing.
module agg_slot_banks
  import agg_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,

  input  logic                                  pipe_read_valid,
  input  logic [BANK_W-1:0]                     pipe_read_bank,
  input  logic [ROW_W-1:0]                      pipe_read_row,

  input  logic                                  scan_read_valid,
  input  logic [BANK_W-1:0]                     scan_read_bank,
  input  logic [ROW_W-1:0]                      scan_read_row,

  input  logic                                  pipe_write_valid,
  input  logic [BANK_W-1:0]                     pipe_write_bank,
  input  logic [ROW_W-1:0]                      pipe_write_row,
  input  logic [2*HALF_CODE_W-1:0]              pipe_write_data,

  input  logic                                  clear_write_valid,   // all banks
  input  logic [ROW_W-1:0]                      clear_write_row,

  input  logic                                  test_read_valid,     // all macros
  input  logic [ROW_W-1:0]                      test_read_row,
  input  logic                                  test_write_valid,
  input  logic [ROW_W-1:0]                      test_write_row,
  input  logic [HALF_CODE_W-1:0]                test_write_data,

  output logic [BANKS-1:0][2*HALF_CODE_W-1:0]   read_data
);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                     pipe_reads;
    logic                     scan_reads;
    logic                     pipe_writes;
    logic                     read_enable;
    logic [ROW_W-1:0]         read_row;
    logic                     write_enable;
    logic [ROW_W-1:0]         write_row;
    logic [2*HALF_CODE_W-1:0] write_data;

    // READ PORT
    assign pipe_reads = pipe_read_valid & (pipe_read_bank == BANK_W'(b));
    assign scan_reads = scan_read_valid & (scan_read_bank == BANK_W'(b));
    assign read_enable = pipe_reads | scan_reads | test_read_valid;

    always_comb begin
      if (test_read_valid)
        read_row = test_read_row;
      else if (pipe_reads)
        read_row = pipe_read_row;
      else
        read_row = scan_read_row;
    end

    // WRITE PORT
    assign pipe_writes = pipe_write_valid & (pipe_write_bank == BANK_W'(b));
    assign write_enable = pipe_writes | clear_write_valid | test_write_valid;

    always_comb begin
      if (test_write_valid) begin
        write_row = test_write_row;
        write_data = {2{test_write_data}};
      end
      else if (clear_write_valid) begin
        write_row = clear_write_row;
        write_data = '0;
      end
      else begin
        write_row = pipe_write_row;
        write_data = pipe_write_data;
      end
    end

    // CLOCK GATES
    // Each macro clock pin pulses only in a cycle that uses its port. The gates open in scan
    // shift, and the port enables stay on the macros, so a pulse without a use is harmless.
    logic read_clk_lo;
    logic read_clk_hi;
    logic write_clk_lo;
    logic write_clk_hi;

    agg_clock_gate u_read_gate_lo (
      .clk         (clk),
      .enable      (read_enable),
      .test_enable (scan_en),
      .gated_clk   (read_clk_lo)
    );

    agg_clock_gate u_read_gate_hi (
      .clk         (clk),
      .enable      (read_enable),
      .test_enable (scan_en),
      .gated_clk   (read_clk_hi)
    );

    agg_clock_gate u_write_gate_lo (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (write_clk_lo)
    );

    agg_clock_gate u_write_gate_hi (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (write_clk_hi)
    );

    // MACROS
    agg_sram_1r1w_128x64 u_ram_lo (
      .rclk      (read_clk_lo),
      .ren_in    (read_enable),
      .raddr_in  (read_row),
      .rdata_out (read_data[b][HALF_CODE_W-1:0]),
      .wclk      (write_clk_lo),
      .wen_in    (write_enable),
      .waddr_in  (write_row),
      .wdata_in  (write_data[HALF_CODE_W-1:0]),
      .wmask_in  ({HALF_CODE_W{1'b1}})
    );

    agg_sram_1r1w_128x64 u_ram_hi (
      .rclk      (read_clk_hi),
      .ren_in    (read_enable),
      .raddr_in  (read_row),
      .rdata_out (read_data[b][2*HALF_CODE_W-1:HALF_CODE_W]),
      .wclk      (write_clk_hi),
      .wen_in    (write_enable),
      .waddr_in  (write_row),
      .wdata_in  (write_data[2*HALF_CODE_W-1:HALF_CODE_W]),
      .wmask_in  ({HALF_CODE_W{1'b1}})
    );
  end

endmodule
