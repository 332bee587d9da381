// Status counts of rejected commands and late fills.
module gts_counters
  import gts_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // PULSES
  input  logic [3:0]       ch_reject,
  input  logic [BANKS-1:0] bank_reject,
  input  logic [BANKS-1:0] late_fill,

  // COUNTS
  output logic [31:0]      rejected,
  output logic [31:0]      late_fills
);

  // PULSE COUNTS
  // Summed one cycle ahead so that the 32-bit adders see registered operands.
  logic [3:0] reject_sum;
  logic [3:0] late_sum;
  logic [3:0] reject_count;
  logic [3:0] late_count;

  always_comb begin
    reject_sum = '0;
    late_sum   = '0;
    for (int c = 0; c < 4; c++) begin
      reject_sum = reject_sum + 4'(ch_reject[c]);
    end
    for (int b = 0; b < BANKS; b++) begin
      reject_sum = reject_sum + 4'(bank_reject[b]);
      late_sum   = late_sum + 4'(late_fill[b]);
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_count <= '0;
      late_count   <= '0;
      rejected     <= '0;
      late_fills   <= '0;
    end else begin
      reject_count <= reject_sum;
      late_count   <= late_sum;
      rejected     <= rejected + 32'(reject_count);
      late_fills   <= late_fills + 32'(late_count);
    end
  end

endmodule
