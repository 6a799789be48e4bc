module ebu_cfg_ahb (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        cfg_hsel,
  input  logic [11:0] cfg_haddr,
  input  logic [1:0]  cfg_htrans,
  input  logic        cfg_hwrite,
  input  logic [2:0]  cfg_hsize,
  input  logic [31:0] cfg_hwdata,
  input  logic        cfg_hready,
  output logic [31:0] cfg_hrdata,
  output logic        cfg_hreadyout,
  output logic        cfg_hresp,
  output logic        cfg_irq,
  output logic        request,
  output logic [4:0]  request_index,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        acknowledge_refused,
  input  logic [31:0] acknowledge_data,
  input  logic        core_ready,
  input  logic        irq_pending
);

  import ebu_pkg::*;

  // inputs from the clk domain
  logic acknowledge_seen;
  logic ready_seen;
  logic irq_seen;

  ebu_sync u_acknowledge (
    .clk(hclk),
    .d  (acknowledge),
    .q  (acknowledge_seen)
  );

  ebu_sync u_ready (
    .clk(hclk),
    .d  (core_ready),
    .q  (ready_seen)
  );

  ebu_sync u_irq (
    .clk(hclk),
    .d  (irq_pending),
    .q  (irq_seen)
  );

  // address phase
  logic select;
  logic listed;
  logic valid;

  always_comb begin
    case (cfg_haddr)
      REG_ID, REG_CTRL, REG_STATUS, REG_ROW_BASE_LO, REG_ROW_BASE_HI, REG_RETRY_LIMIT,
      REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_LOCK_ID, REG_LOCK_CMD, REG_PARITY_COUNT,
      REG_RETIRE_COUNT, REG_INJECT, REG_INJECT_ID: listed = 1'b1;
      REG_HASH_ROW0, REG_HASH_ROW0 + 12'd4, REG_HASH_ROW0 + 12'd8,
      REG_HASH_ROW0 + 12'd12, REG_HASH_ROW0 + 12'd16, REG_HASH_ROW0 + 12'd20: listed = 1'b1;
      default: listed = 1'b0;
    endcase
  end

  assign select = cfg_hsel & cfg_htrans[1] & cfg_hready;
  assign valid = listed & (cfg_hsize == 3'd2) & ready_seen;

  // an acknowledge of a request cut off by hrst_n can still arrive, so no new
  // request is raised until the clk side has had time to answer and see it low
  logic [3:0] settle;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      settle <= 4'd8;
    end else if (settle != 4'd0) begin
      settle <= settle - 4'd1;
    end
  end

  // data phase
  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    WAITING,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_LAST: begin
        if (select && valid) begin
          state_next = PENDING;
        end else if (select) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = IDLE;
        end
      end
      PENDING: begin
        if (!ready_seen) begin
          state_next = ERROR_FIRST;
        end else if (!acknowledge_seen && settle == 4'd0) begin
          state_next = WAITING;
        end
      end
      WAITING: begin
        if (acknowledge_seen && acknowledge_refused) begin
          state_next = ERROR_FIRST;
        end else if (acknowledge_seen) begin
          state_next = IDLE;
        end else if (!ready_seen) begin
          state_next = ERROR_FIRST;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state <= IDLE;
      request <= 1'b0;
      cfg_hreadyout <= 1'b1;
      cfg_hresp <= 1'b0;
    end else begin
      state <= state_next;
      request <= state_next == WAITING;
      cfg_hreadyout <= state_next == IDLE || state_next == ERROR_LAST;
      cfg_hresp <= state_next == ERROR_FIRST || state_next == ERROR_LAST;
    end
  end

  // held for the clk domain and left out of the reset, so that a request
  // caught just before hrst_n still finds whole data
  always_ff @(posedge hclk) begin
    if (hrst_n && (state == IDLE || state == ERROR_LAST) && select && valid) begin
      request_index <= cfg_haddr[6:2];
      request_write <= cfg_hwrite;
    end
    if (state == PENDING && request_write) begin
      request_data <= cfg_hwdata;
    end
  end

  // read data and interrupt
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      cfg_hrdata <= 32'd0;
      cfg_irq <= 1'b0;
    end else begin
      if (state == WAITING && acknowledge_seen && !acknowledge_refused && !request_write) begin
        cfg_hrdata <= acknowledge_data;
      end
      cfg_irq <= irq_seen;
    end
  end

endmodule
