module rel_slot_search (
  input  logic         clk,
  input  logic [255:0] occupied,
  input  logic [7:0]   start,
  input  logic         own,
  input  logic [7:0]   own_slot,
  output logic         found,
  output logic [7:0]   slot
);

  function automatic logic [3:0] first_set(input logic [15:0] value);
    logic [7:0] any_2;
    logic [7:0] index_2;
    logic [3:0] any_4;
    logic [7:0] index_4;
    logic       any_8;
    logic [5:0] index_8;
    for (int k = 0; k < 8; k++) begin
      any_2[k] = value[2*k] | value[2*k+1];
      index_2[k] = ~value[2*k];
    end
    for (int k = 0; k < 4; k++) begin
      any_4[k] = any_2[2*k] | any_2[2*k+1];
      index_4[2*k +: 2] = any_2[2*k] ? {1'b0, index_2[2*k]} : {1'b1, index_2[2*k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      index_8[3*k +: 3] = any_4[2*k] ? {1'b0, index_4[4*k +: 2]} : {1'b1, index_4[4*k+2 +: 2]};
    end
    any_8 = any_4[0] | any_4[1];
    return any_8 ? {1'b0, index_8[2:0]} : {1'b1, index_8[5:3]};
  endfunction

  // first stage: per group of 16 slots, any free one in range and the first
  logic [15:0] group_any_d;
  logic [15:0] group_any_q;
  logic [3:0]  group_first_d [16];
  logic [3:0]  group_first_q [16];

  logic [15:0] group_after;
  logic [15:0] group_start;
  logic [15:0] bit_from;
  logic [15:0] own_group;
  logic [15:0] own_bit;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      group_after[i] = 4'(i) > start[7:4];
      group_start[i] = 4'(i) == start[7:4];
      bit_from[i] = 4'(i) >= start[3:0];
      own_group[i] = own & (own_slot[7:4] == 4'(i));
      own_bit[i] = own_slot[3:0] == 4'(i);
    end
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic [15:0] candidate;
      candidate = (~occupied[16*g +: 16] | (own_bit & {16{own_group[g]}}))
                & ({16{group_after[g]}} | (bit_from & {16{group_start[g]}}));
      group_any_d[g] = |candidate;
      group_first_d[g] = first_set(candidate);
    end
  end

  always_ff @(posedge clk) begin
    group_any_q <= group_any_d;
    group_first_q <= group_first_d;
  end

  // second stage: first group with a free slot
  always_comb begin
    logic [3:0] group;
    group = first_set(group_any_q);
    found = |group_any_q;
    slot = {group, group_first_q[group]};
  end

endmodule
