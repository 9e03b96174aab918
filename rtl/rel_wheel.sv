module rel_wheel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic [15:0]  cfg_tick,
  input  logic         hold,
  input  logic [7:0]   search_start,
  input  logic         search_own,
  input  logic [7:0]   search_own_slot,
  output logic         search_found,
  output logic [7:0]   search_slot,
  input  logic         take,
  input  logic [7:0]   take_slot,
  input  logic         free,
  input  logic [7:0]   free_slot,
  input  logic         kill,
  input  logic [7:0]   kill_slot,
  input  logic         expiry_pop,
  output logic         expiry_valid,
  output logic [7:0]   expiry_slot,
  output logic [7:0]   expiry_entry,
  input  logic [7:0]   probe_slot,
  output logic         probe_queued,
  input  logic         read_busy,
  output logic         advance_read,
  output logic [6:0]   advance_address,
  input  logic [7:0]   read_entry_even,
  input  logic [7:0]   read_entry_odd,
  output logic [7:0]   now,
  output logic         released
);

  // occupancy is kept relative to now: bit i stands for slot now + i, so a
  // search never wraps and a tick is a rotate by one
  logic [255:0] occupied;

  // tick
  logic [15:0] tick_count;
  logic [15:0] tick_limit;
  logic        tick_due;
  logic        advance;
  logic        queue_full;

  // The limit is registered beside the wheel: the setting's copy stands nearer the register file, and its subtract
  // and the compare behind it took a whole cycle of wire and logic (run T32). A new TICK takes effect one cycle later.
  always_ff @(posedge clk) begin
    tick_limit <= (cfg_tick < 16'd32) ? 16'd31 : cfg_tick - 16'd1;
  end
  assign advance = tick_due & ~queue_full & ~hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
      tick_due <= 1'b0;
      now <= '0;
    end else if (run) begin
      if (tick_count >= tick_limit) begin
        tick_count <= '0;
      end else begin
        tick_count <= tick_count + 16'd1;
      end
      tick_due <= (tick_count >= tick_limit) | (tick_due & ~advance);
      if (advance) begin
        now <= now + 8'd1;
      end
    end
  end

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else if (advance) begin
      occupied <= {occupied[0], occupied[255:1]};
    end else begin
      if (free) begin
        occupied[free_slot] <= 1'b0;
      end
      if (take) begin
        occupied[take_slot] <= 1'b1;
      end
    end
  end

  assign released = free | advance;

  rel_slot_search u_search (
    .clk      (clk),
    .occupied (occupied),
    .start    (search_start),
    .own      (search_own),
    .own_slot (search_own_slot),
    .found    (search_found),
    .slot     (search_slot)
  );

  // expiry queue
  logic [7:0] queue_slot [4];
  logic [3:0] queue_valid;
  logic [3:0] queue_killed;
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] queue_count;
  logic       push;
  logic       drop;
  logic       pop;
  logic       head_known;
  logic       head_waiting;
  logic       head_killed;
  logic [3:0] waiting;
  logic [3:0] now_waits;
  logic [3:0] probe_waits;

  // a slot that waits in the queue is not queued again when now comes round
  // to it, and an arm's search does not count it as its own free slot
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      waiting[i] = queue_valid[i] & ~queue_killed[i];
      now_waits[i] = waiting[i] & (queue_slot[i] == now);
      probe_waits[i] = waiting[i] & (queue_slot[i] == probe_slot);
    end
  end

  assign probe_queued = |probe_waits;
  assign queue_full = queue_count == 3'd4;
  assign push = advance & occupied[0] & ~(|now_waits);
  assign expiry_slot = queue_slot[read_pointer];
  assign head_killed = queue_killed[read_pointer];
  assign drop = (queue_count != 3'd0) & head_killed & ~head_waiting;
  assign pop = expiry_pop | drop;
  assign expiry_valid = (queue_count != 3'd0) & head_known & ~head_killed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
      queue_valid <= '0;
      queue_killed <= '0;
    end else begin
      if (push) begin
        queue_slot[write_pointer] <= now;
        write_pointer <= write_pointer + 2'd1;
      end
      for (int i = 0; i < 4; i++) begin
        if (push & (write_pointer == 2'(i))) begin
          queue_valid[i] <= 1'b1;
          queue_killed[i] <= 1'b0;
        end else begin
          if (pop & (read_pointer == 2'(i))) begin
            queue_valid[i] <= 1'b0;
          end
          if (kill & (queue_slot[i] == kill_slot)) begin
            queue_killed[i] <= 1'b1;
          end
        end
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  // advance read of the head record, to learn its entry
  assign advance_read = (queue_count != 3'd0) & ~head_known & ~head_killed & ~head_waiting & ~read_busy;
  assign advance_address = expiry_slot[7:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_known <= 1'b0;
      head_waiting <= 1'b0;
    end else begin
      head_waiting <= advance_read;
      if (pop) begin
        head_known <= 1'b0;
      end else if (head_waiting) begin
        head_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_waiting) begin
      expiry_entry <= expiry_slot[0] ? read_entry_odd : read_entry_even;
    end
  end

  // judged from this instance's first reset on; the flag is a string, which
  // synthesis does not build, set in an assertion's action
  string reset_state = "random";

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (reset_state == "random" || !(advance & (take | free)));
      assert (reset_state == "random" || !(pop & (queue_count == 3'd0)));
      assert (reset_state == "random" || !(push & queue_full));
    end else begin
      assert (!rst_n) reset_state <= "reset";
    end
  end

endmodule
