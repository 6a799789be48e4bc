module ebu_idx_source
  import ebu_ref_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        idx_tvalid,
  input  logic        idx_tready,
  output logic [63:0] idx_tdata,
  output logic        idx_tlast
);

  logic [64:0] pending[$];
  ebu_bag pending_bag[$];
  bit accepted_ids[logic [31:0]];
  longint accepted_count = 0;
  longint first_ready_cycle = -1;
  longint cycles_since_reset = 0;
  int gap_percent = 0;
  bit hold = 0;
  ebu_random generator = new(17);

  logic valid_q = 1'b0;

  assign idx_tvalid = valid_q & rst_n;

  task automatic push(input logic [63:0] data, input logic last, input ebu_bag bag);
    pending.push_back({last, data});
    pending_bag.push_back(bag);
  endtask

  function automatic int depth();
    return pending.size() - (valid_q ? 1 : 0);
  endfunction

  // the reset is shared with this end of the stream, so samples not yet taken are dropped with it
  always @(negedge rst_n) begin
    pending.delete();
    pending_bag.delete();
    accepted_ids.delete();
    first_ready_cycle = -1;
    cycles_since_reset = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      cycles_since_reset++;
      if (idx_tready && first_ready_cycle < 0) first_ready_cycle = cycles_since_reset;
      if (valid_q && idx_tready) begin
        accepted_count++;
        accepted_ids[idx_tdata[31:0]] = 1;
        if (idx_tlast && pending_bag[0] != null) pending_bag[0].last_accepted = 1;
        void'(pending.pop_front());
        void'(pending_bag.pop_front());
      end
      if (valid_q && !idx_tready) begin
        valid_q <= 1'b1;
      end else if (pending.size() > 0 && !hold && !generator.chance(gap_percent)) begin
        valid_q <= 1'b1;
        idx_tdata <= pending[0][63:0];
        idx_tlast <= pending[0][64];
      end else begin
        valid_q <= 1'b0;
        idx_tdata <= generator.next();
        idx_tlast <= generator.chance(50);
      end
    end
  end

endmodule
