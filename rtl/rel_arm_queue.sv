module rel_arm_queue #(
  parameter int WIDTH = 41
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             full,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  logic [WIDTH-1:0] entries [4];
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [2:0]       count;

  assign full = count == 3'd4;
  assign empty = count == 3'd0;
  assign head = entries[read_pointer];

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // The reset comes through the bank's reset pipeline, and from a random start
  // the queue pops before it arrives, so the checks wait for this instance's
  // first reset. The flag is a string, which synthesis does not build, set in
  // an assertion's action, so that it leaves no cell in the netlist.
  string reset_state = "random";

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (reset_state == "random" || !(push & full));
      assert (reset_state == "random" || !(pop & empty));
    end else begin
      assert (!rst_n) reset_state <= "reset";
    end
  end

endmodule
