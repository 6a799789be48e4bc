module ebu_cfg_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         request,
  input  logic [4:0]   request_index,
  input  logic         request_write,
  input  logic [31:0]  request_data,
  output logic         acknowledge,
  output logic         acknowledge_refused,
  output logic [31:0]  acknowledge_data,
  output logic         ready,
  output logic         irq_pending,
  input  logic         core_ready,
  output logic         stop,
  output logic [155:0] hash_matrix,
  output logic         hash_apply,
  input  logic         hash_applied,
  output logic [39:7]  row_base,
  output logic [3:0]   retry_limit,
  output logic [31:0]  lock_id,
  output logic         lock_request,
  output logic [1:0]   lock_op,
  input  logic         lock_done,
  input  logic [2:0]   lock_result,
  output logic         inject_once,
  output logic         inject_always,
  output logic [1:0]   inject_partition,
  output logic         inject_match,
  output logic [31:0]  inject_id,
  input  logic         inject_used,
  input  logic         event_retired,
  input  logic [2:0]   parity_reports,
  input  logic         event_format,
  input  logic         status_idle,
  input  logic         status_sweep,
  input  logic         status_rehash,
  input  logic [7:0]   status_open_bags,
  input  logic [6:0]   status_miss_entries
);

  import ebu_pkg::*;

  // handshake
  logic request_seen;
  logic armed;
  logic respond;
  logic access;

  ebu_sync u_request (
    .clk(clk),
    .d  (request),
    .q  (request_seen)
  );

  // a request is served only once it has been seen low with the core ready,
  // so one left over from before rst_n, or raised during the sweep, is
  // answered as refused and never performed
  assign respond = request_seen & ~acknowledge;
  assign access = respond & armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      ready <= core_ready;
      armed <= ready & (armed | ~request_seen);
      acknowledge <= respond | (acknowledge & request_seen);
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      acknowledge_refused <= ~armed;
    end
  end

  // register decode
  logic write_ctrl;
  logic write_row_base_low;
  logic write_row_base_high;
  logic write_retry_limit;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_lock_id;
  logic write_lock_cmd;
  logic write_inject;
  logic write_inject_id;
  logic [5:0] write_hash_row;
  logic       lock_start;
  logic       apply_start;
  logic       apply_busy;
  logic       lock_busy;

  assign write_ctrl = access & request_write & (request_index == REG_CTRL[6:2]);
  assign write_row_base_low = access & request_write & (request_index == REG_ROW_BASE_LO[6:2]);
  assign write_row_base_high = access & request_write & (request_index == REG_ROW_BASE_HI[6:2]);
  assign write_retry_limit = access & request_write & (request_index == REG_RETRY_LIMIT[6:2]);
  assign write_irq_status = access & request_write & (request_index == REG_IRQ_STATUS[6:2]);
  assign write_irq_enable = access & request_write & (request_index == REG_IRQ_ENABLE[6:2]);
  assign write_lock_id = access & request_write & (request_index == REG_LOCK_ID[6:2]);
  assign write_lock_cmd = access & request_write & (request_index == REG_LOCK_CMD[6:2]);
  assign write_inject = access & request_write & (request_index == REG_INJECT[6:2]);
  assign write_inject_id = access & request_write & (request_index == REG_INJECT_ID[6:2]);
  assign lock_start = write_lock_cmd & ~lock_busy & (request_data[1:0] == 2'd1 || request_data[1:0] == 2'd2);
  assign apply_start = write_ctrl & ~apply_busy & request_data[8];

  always_comb begin
    for (int row = 0; row < 6; row++) begin
      write_hash_row[row] = access & request_write & (request_index == REG_HASH_ROW0[6:2] + 5'(row));
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop <= 1'b0;
      hash_apply <= 1'b0;
      apply_busy <= 1'b0;
      row_base <= '0;
      retry_limit <= 4'd2;
      hash_matrix <= '0;
    end else begin
      hash_apply <= apply_start;
      if (write_ctrl) begin
        stop <= request_data[0];
      end
      if (apply_start) begin
        apply_busy <= 1'b1;
      end else if (hash_applied) begin
        apply_busy <= 1'b0;
      end
      if (write_row_base_low) begin
        row_base[31:7] <= request_data[31:7];
      end
      if (write_row_base_high) begin
        row_base[39:32] <= request_data[7:0];
      end
      if (write_retry_limit) begin
        retry_limit <= request_data[3:0];
      end
      for (int row = 0; row < 6; row++) begin
        if (write_hash_row[row]) begin
          hash_matrix[26*row +: 26] <= request_data[25:0];
        end
      end
    end
  end

  // locks
  logic [2:0] lock_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_id <= 32'd0;
      lock_request <= 1'b0;
      lock_op <= 2'd0;
      lock_busy <= 1'b0;
      lock_status <= LOCK_OK;
    end else begin
      lock_request <= lock_start;
      if (write_lock_id) begin
        lock_id <= request_data;
      end
      if (lock_start) begin
        lock_op <= request_data[1:0];
      end
      if (lock_start) begin
        lock_busy <= 1'b1;
      end else if (lock_done) begin
        lock_busy <= 1'b0;
      end
      if (lock_done) begin
        lock_status <= lock_result;
      end
    end
  end

  // parity injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_once <= 1'b0;
      inject_always <= 1'b0;
      inject_partition <= 2'd0;
      inject_match <= 1'b0;
      inject_id <= 32'd0;
    end else begin
      if (write_inject) begin
        inject_once <= request_data[0];
        inject_always <= request_data[1];
        inject_partition <= request_data[3:2];
        inject_match <= request_data[4];
      end else if (inject_used) begin
        inject_once <= 1'b0;
      end
      if (write_inject_id) begin
        inject_id <= request_data;
      end
    end
  end

  // events and interrupt
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_events;
  logic [3:0]  irq_clear;
  logic [15:0] parity_count;
  logic [8:0]  retire_count;

  assign irq_events = {lock_done, event_format, parity_reports != '0, event_retired};
  assign irq_clear = write_irq_status ? request_data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      irq_pending <= 1'b0;
      parity_count <= 16'd0;
      retire_count <= 9'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      if (write_irq_enable) begin
        irq_enable <= request_data[3:0];
      end
      irq_pending <= |(irq_status & irq_enable);
      // one count for each partition's report, saturating
      if (parity_count > 16'hFFFF - 16'(parity_reports)) begin
        parity_count <= 16'hFFFF;
      end else begin
        parity_count <= parity_count + 16'(parity_reports);
      end
      if (event_retired && retire_count != 9'h1FF) begin
        retire_count <= retire_count + 9'd1;
      end
    end
  end

  // read data, held while the acknowledge is up
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (request_index)
      REG_ID[6:2]: read_value = ID_VALUE;
      REG_CTRL[6:2]: read_value = {23'd0, apply_busy, 7'd0, stop};
      REG_STATUS[6:2]: read_value = {9'd0, status_miss_entries, status_open_bags, 5'd0, status_rehash, status_sweep, status_idle};
      REG_ROW_BASE_LO[6:2]: read_value = {row_base[31:7], 7'd0};
      REG_ROW_BASE_HI[6:2]: read_value = {24'd0, row_base[39:32]};
      REG_RETRY_LIMIT[6:2]: read_value = {28'd0, retry_limit};
      REG_IRQ_STATUS[6:2]: read_value = {28'd0, irq_status};
      REG_IRQ_ENABLE[6:2]: read_value = {28'd0, irq_enable};
      REG_LOCK_ID[6:2]: read_value = lock_id;
      REG_LOCK_CMD[6:2]: read_value = {25'd0, lock_status, 3'd0, lock_busy};
      REG_PARITY_COUNT[6:2]: read_value = {16'd0, parity_count};
      REG_RETIRE_COUNT[6:2]: read_value = {23'd0, retire_count};
      REG_INJECT[6:2]: read_value = {27'd0, inject_match, inject_partition, inject_always, inject_once};
      REG_INJECT_ID[6:2]: read_value = inject_id;
      default: begin
        for (int row = 0; row < 6; row++) begin
          if (request_index == REG_HASH_ROW0[6:2] + 5'(row)) begin
            read_value = {6'd0, hash_matrix[26*row +: 26]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (access && !request_write) begin
      acknowledge_data <= read_value;
    end
  end

endmodule
