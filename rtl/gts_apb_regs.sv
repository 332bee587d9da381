// APB register file on pclk.
module gts_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        cfg_write,
  output logic        run,
  output logic [4:0]  slot_shift,
  output logic [15:0] token_rate,
  output logic [7:0]  token_depth,
  input  logic [31:0] expired,
  input  logic [31:0] rejected,
  input  logic [31:0] late_fills,
  input  logic [5:0]  lock_peak,
  input  logic        ready,
  input  logic        drain_active,
  input  logic        time_error,
  input  logic        credit_excess,
  input  logic        core_reload
);

  // ADDRESS MAP
  localparam logic [11:0] ADDR_CTRL        = 12'h000;
  localparam logic [11:0] ADDR_SLOT_SHIFT  = 12'h004;
  localparam logic [11:0] ADDR_TOKEN_RATE  = 12'h008;
  localparam logic [11:0] ADDR_TOKEN_DEPTH = 12'h00C;
  localparam logic [11:0] ADDR_STATUS      = 12'h010;
  localparam logic [11:0] ADDR_EXPIRED     = 12'h014;
  localparam logic [11:0] ADDR_REJECTED    = 12'h018;
  localparam logic [11:0] ADDR_LATE_FILLS  = 12'h01C;
  localparam logic [11:0] ADDR_LOCK_PEAK   = 12'h020;

  // SLOT_SHIFT RANGE
  localparam logic [4:0] SLOT_SHIFT_MIN = 5'd4;
  localparam logic [4:0] SLOT_SHIFT_MAX = 5'd27;

  // READY
  // The synchronized reset drops pready at once, since it is asserted
  // asynchronously. After the release pready waits one more cycle, in which
  // an access held over the reset registers its response.
  logic ready_q;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  assign pready = rst_n && ready_q;

  logic setup_phase;
  logic held_phase;
  logic write_access;
  logic shift_refused;

  assign setup_phase  = psel && !penable;
  assign held_phase   = psel && penable && !pready;
  assign write_access = psel && penable && pwrite && pready;

  // A SLOT_SHIFT write outside the range gets an error response and leaves
  // the register as it was.
  assign shift_refused = pwrite && (paddr == ADDR_SLOT_SHIFT)
                      && ((pwdata[4:0] < SLOT_SHIFT_MIN) || (pwdata[4:0] > SLOT_SHIFT_MAX));

  // READ DECODE
  logic [31:0] read_value;
  logic        address_error;

  always_comb begin
    read_value    = '0;
    address_error = 1'b0;
    case (paddr)
      ADDR_CTRL:        read_value = {31'd0, run};
      ADDR_SLOT_SHIFT:  read_value = {27'd0, slot_shift};
      ADDR_TOKEN_RATE:  read_value = {16'd0, token_rate};
      ADDR_TOKEN_DEPTH: read_value = {24'd0, token_depth};
      ADDR_STATUS:      read_value = {28'd0, credit_excess, time_error, drain_active, ready};
      ADDR_EXPIRED:     read_value = expired;
      ADDR_REJECTED:    read_value = rejected;
      ADDR_LATE_FILLS:  read_value = late_fills;
      ADDR_LOCK_PEAK:   read_value = {26'd0, lock_peak};
      default:          address_error = 1'b1;
    endcase
  end

  // The response is registered in the setup phase and while an access is
  // held, so prdata and pslverr leave from flops and the access phase sees
  // them without a wait state.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      prdata  <= '0;
      pslverr <= 1'b0;
    end else if (setup_phase || held_phase) begin
      prdata  <= (pwrite || address_error) ? '0 : read_value;
      pslverr <= address_error || shift_refused;
    end else begin
      prdata  <= '0;
      pslverr <= 1'b0;
    end
  end

  // CONFIGURATION REGISTERS
  logic config_hit;

  assign config_hit = (paddr == ADDR_CTRL) || (paddr == ADDR_SLOT_SHIFT)
                   || (paddr == ADDR_TOKEN_RATE) || (paddr == ADDR_TOKEN_DEPTH);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      run         <= 1'b0;
      token_rate  <= 16'h0080;
      token_depth <= 8'd16;
    end else if (write_access && !shift_refused) begin
      case (paddr)
        ADDR_CTRL:        run         <= pwdata[0];
        ADDR_TOKEN_RATE:  token_rate  <= pwdata[15:0];
        ADDR_TOKEN_DEPTH: token_depth <= pwdata[7:0];
        default:          ;
      endcase
    end
  end

  // presetn alone keeps SLOT_SHIFT, because the core goes on with the book
  // placed at that width. The register returns to 10 only while the core
  // waits for its reload after rst_n, and so holds no order.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      if (core_reload) begin
        slot_shift <= 5'd10;
      end
    end else if (write_access && (paddr == ADDR_SLOT_SHIFT) && !shift_refused) begin
      slot_shift <= pwdata[4:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
    end else begin
      cfg_write <= write_access && config_hit && !shift_refused;
    end
  end

endmodule
