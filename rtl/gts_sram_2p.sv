// Two-port register file wrapper over the kit macros, one clock for both ports.
module gts_sram_2p #(
  parameter int WORDS = 32,
  parameter int BITS  = 46
) (
  input  logic                     clk,
  input  logic                     ren,
  input  logic [$clog2(WORDS)-1:0] raddr,
  output logic [BITS-1:0]          rdata,
  input  logic                     wen,
  input  logic [$clog2(WORDS)-1:0] waddr,
  input  logic [BITS-1:0]          wdata,
  input  logic [BITS-1:0]          wmask
);

  if (WORDS == 128 && BITS == 64) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (clk),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  (wmask)
    );
  end else if (WORDS == 64 && BITS == 64) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (clk),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  (wmask)
    );
  end else if (WORDS == 32 && BITS == 46) begin : g_32x46
    fakeregfile_32x46 u_macro (
      .rclk      (clk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (clk),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  (wmask)
    );
  end

endmodule
