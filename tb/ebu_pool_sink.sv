module ebu_pool_sink
  import ebu_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pool_tvalid,
  output logic         pool_tready,
  input  logic [511:0] pool_tdata,
  input  logic [4:0]   pool_tid,
  input  logic         pool_tlast
);

  typedef struct {
    int tag;
    logic [31:0] data[DIMS];
    longint cycle;
  } vector_t;

  int ready_percent = 100;
  bit hold_low = 0;

  vector_t vectors[$];
  longint cycle = 0;

  int beat = 0;
  logic [4:0] vector_tag;
  vector_t assembly;
  logic ready_q = 1'b0;
  logic waiting = 1'b0;
  logic [511:0] held_data;
  logic [4:0] held_tid;
  logic held_last;
  ebu_random generator = new(41);

  assign pool_tready = ready_q & rst_n;

  // a vector cut by the reset is discarded at this end too
  always @(negedge rst_n) begin
    beat = 0;
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      ready_q <= 1'b0;
      waiting <= 1'b0;
    end else begin

      // a shown beat stays until taken
      if (waiting && (!pool_tvalid || pool_tdata !== held_data || pool_tid !== held_tid || pool_tlast !== held_last))
        fail($sformatf("pool_ beat changed before pool_tready: valid %b tid %0d->%0d last %b->%b", pool_tvalid, held_tid, pool_tid,
                       held_last, pool_tlast));
      waiting <= pool_tvalid && !ready_q;
      held_data <= pool_tdata;
      held_tid <= pool_tid;
      held_last <= pool_tlast;

      if (pool_tvalid && ready_q) begin
        if (beat == 0) vector_tag = pool_tid;
        else if (pool_tid != vector_tag) fail($sformatf("pool_tid %0d on beat %0d of the vector of tag %0d", pool_tid, beat, vector_tag));
        if (pool_tlast != (beat == 3)) fail($sformatf("pool_tlast %b on beat %0d of tag %0d", pool_tlast, beat, vector_tag));
        for (int j = 0; j < 16; j++) assembly.data[16 * beat + j] = pool_tdata[32 * j +: 32];
        if (beat == 3) begin
          assembly.tag = int'(vector_tag);
          assembly.cycle = cycle;
          vectors.push_back(assembly);
          beat = 0;
        end else begin
          beat++;
        end
      end
      ready_q <= !hold_low && generator.chance(ready_percent);
    end
  end

endmodule
