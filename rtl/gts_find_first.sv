// Two-stage search for the first set bit above a start position in 256 bits.
module gts_find_first (
  input  logic         clk,
  input  logic [255:0] bits,
  input  logic [7:0]   from,          // search starts at from + 1
  output logic         found,
  output logic [7:0]   index
);

  // First set bit of a 16-bit value as {any, index}, built as a tree of pairs.
  function automatic logic [4:0] first_of_16(input logic [15:0] value);
    logic [7:0]      any_2;
    logic [7:0]      index_2;
    logic [3:0]      any_4;
    logic [3:0][1:0] index_4;
    logic [1:0]      any_8;
    logic [1:0][2:0] index_8;
    logic [3:0]      index_16;
    for (int i = 0; i < 8; i++) begin
      any_2[i]   = value[2*i] | value[2*i+1];
      index_2[i] = ~value[2*i];
    end
    for (int i = 0; i < 4; i++) begin
      any_4[i]   = any_2[2*i] | any_2[2*i+1];
      index_4[i] = any_2[2*i] ? {1'b0, index_2[2*i]} : {1'b1, index_2[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      any_8[i]   = any_4[2*i] | any_4[2*i+1];
      index_8[i] = any_4[2*i] ? {1'b0, index_4[2*i]} : {1'b1, index_4[2*i+1]};
    end
    index_16 = any_8[0] ? {1'b0, index_8[0]} : {1'b1, index_8[1]};
    return {any_8[0] | any_8[1], index_16};
  endfunction

  // STAGE 1: FIRST BIT OF EVERY GROUP OF 16
  logic [15:0]       group_above;     // group lies wholly above from
  logic [15:0]       bit_above;       // position inside the start group lies above from
  logic [15:0][15:0] masked;
  logic [15:0]       group_any;
  logic [15:0][3:0]  group_first;
  logic [15:0]       group_any_q;
  logic [15:0][3:0]  group_first_q;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_above[g] = 4'(g) > from[7:4];
    end
    for (int i = 0; i < 16; i++) begin
      bit_above[i] = 4'(i) > from[3:0];
    end
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      if (group_above[g]) begin
        masked[g] = bits[16*g +: 16];
      end else if (4'(g) == from[7:4]) begin
        masked[g] = bits[16*g +: 16] & bit_above;
      end else begin
        masked[g] = '0;
      end
      {group_any[g], group_first[g]} = first_of_16(masked[g]);
    end
  end

  always_ff @(posedge clk) begin
    group_any_q   <= group_any;
    group_first_q <= group_first;
  end

  // STAGE 2: FIRST GROUP
  logic       any_group;
  logic [3:0] first_group;

  assign {any_group, first_group} = first_of_16(group_any_q);

  always_ff @(posedge clk) begin
    found <= any_group;
    index <= {first_group, group_first_q[first_group]};
  end

endmodule
