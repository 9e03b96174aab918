module rel_prefix_and (
  input  logic [127:0] value,
  output logic [127:0] prefix
);

  // groups of four ripple locally, a Sklansky tree joins the 32 groups
  logic [127:0] local_prefix;
  logic [31:0]  group_all;
  logic [31:0]  group_prefix;

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      local_prefix[4*g] = value[4*g];
      for (int k = 1; k < 4; k++) begin
        local_prefix[4*g+k] = local_prefix[4*g+k-1] & value[4*g+k];
      end
      group_all[g] = local_prefix[4*g+3];
    end
  end

  always_comb begin
    logic [31:0] level;
    logic [31:0] next_level;
    level = group_all;
    for (int l = 0; l < 5; l++) begin
      next_level = level;
      for (int i = 0; i < 32; i++) begin
        if (((i >> l) & 1) == 1) begin
          next_level[i] = level[i] & level[((i >> l) << l) - 1];
        end
      end
      level = next_level;
    end
    group_prefix = level;
  end

  always_comb begin
    prefix[3:0] = local_prefix[3:0];
    for (int g = 1; g < 32; g++) begin
      for (int k = 0; k < 4; k++) begin
        prefix[4*g+k] = group_prefix[g-1] & local_prefix[4*g+k];
      end
    end
  end

endmodule
