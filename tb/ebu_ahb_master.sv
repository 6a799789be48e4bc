module ebu_ahb_master
  import ebu_ref_pkg::*;
(
  input  logic        hclk,
  input  logic        hrst_n,
  output logic        cfg_hsel,
  output logic [11:0] cfg_haddr,
  output logic [1:0]  cfg_htrans,
  output logic        cfg_hwrite,
  output logic [2:0]  cfg_hsize,
  output logic [31:0] cfg_hwdata,
  output logic        cfg_hready,
  input  logic [31:0] cfg_hrdata,
  input  logic        cfg_hreadyout,
  input  logic        cfg_hresp
);

  typedef struct {
    int serial;
    logic [11:0] addr;
    bit write;
    logic [31:0] wdata;
    logic [2:0] size;
    bit foreign;
    int foreign_waits;
  } request_t;

  typedef struct {
    int serial;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    realtime taken_time;
    realtime end_time;
  } result_t;

  localparam int WAIT_LIMIT = 200;

  request_t requests[$];
  result_t results[$];
  int next_serial = 0;
  bit hold = 0;
  int idle_select_percent = 50;

  // bus state
  bit address_valid = 0;
  request_t address_request;
  bit data_valid = 0;
  request_t data_request;
  realtime data_taken_time;
  int data_waits = 0;
  bit error_first = 0;
  bit idle_selected = 0;
  bit idle_data_check = 0;
  int foreign_countdown = 0;
  int live_edges = 0;
  logic foreign_ready = 1'b1;
  logic foreign_phase = 1'b0;
  ebu_random generator = new(53);

  assign cfg_hready = foreign_phase ? foreign_ready : cfg_hreadyout;

  task automatic drive_idle();
    idle_selected = generator.chance(idle_select_percent);
    cfg_hsel <= idle_selected;
    cfg_htrans <= {1'b0, generator.chance(20)};
    cfg_haddr <= 12'(generator.below(4096));
    cfg_hwrite <= generator.chance(50);
    cfg_hsize <= 3'd2;
  endtask

  task automatic abort_all();
    if (address_valid) results.push_back('{address_request.serial, 32'h0, 1'b0, 1'b1, 0.0, $realtime});
    if (data_valid) results.push_back('{data_request.serial, 32'h0, 1'b0, 1'b1, data_taken_time, $realtime});
    address_valid = 0;
    data_valid = 0;
    error_first = 0;
    idle_selected = 0;
    idle_data_check = 0;
  endtask

  // the master shares hrst_n, so a transfer under way is abandoned
  always @(negedge hrst_n) begin
    abort_all();
    cfg_hsel <= 1'b0;
    cfg_htrans <= 2'b00;
    foreign_ready <= 1'b1;
    foreign_phase <= 1'b0;
  end

  always @(posedge hclk) begin
    bit bus_ready;
    bus_ready = cfg_hready;
    if (!hrst_n) begin
      live_edges = 0;
      cfg_hsel <= 1'b0;
      cfg_htrans <= 2'b00;
      foreign_ready <= 1'b1;
      foreign_phase <= 1'b0;
    end else begin
      live_edges++;

      // zero-wait OKAY for an idle transfer to this slave
      if (idle_data_check && (!cfg_hreadyout || cfg_hresp))
        fail($sformatf("idle transfer answered with cfg_hreadyout %b cfg_hresp %b", cfg_hreadyout, cfg_hresp));
      idle_data_check = 0;

      // data phase
      if (data_valid && data_request.foreign) begin
        if (foreign_ready) begin
          results.push_back('{data_request.serial, 32'h0, 1'b0, 1'b0, data_taken_time, $realtime});
          data_valid = 0;
          foreign_phase <= 1'b0;
        end else begin
          foreign_countdown--;
          foreign_ready <= (foreign_countdown <= 0);
        end
      end else if (data_valid) begin
        if (error_first && !(cfg_hresp && cfg_hreadyout))
          fail($sformatf("ERROR response to %h not completed in its second cycle", data_request.addr));
        if (cfg_hreadyout) begin
          if (cfg_hresp && !error_first) fail($sformatf("one-cycle ERROR response to %h", data_request.addr));
          results.push_back('{data_request.serial, cfg_hrdata, cfg_hresp, 1'b0, data_taken_time, $realtime});
          data_valid = 0;
          error_first = 0;
        end else begin
          error_first = cfg_hresp;
          data_waits++;
          if (data_waits == WAIT_LIMIT) fail($sformatf("transfer to %h still waiting after %0d cycles", data_request.addr, WAIT_LIMIT));
        end
      end

      // address phase taken
      if (bus_ready && address_valid) begin
        data_valid = 1;
        data_request = address_request;
        data_taken_time = $realtime;
        data_waits = 0;
        error_first = 0;
        address_valid = 0;
        cfg_hwdata <= address_request.write ? address_request.wdata : generator.next();
        if (address_request.foreign) begin
          foreign_countdown = address_request.foreign_waits;
          foreign_ready <= (foreign_countdown == 0);
          foreign_phase <= 1'b1;
        end
      end else if (bus_ready && live_edges > 2) begin
        idle_data_check = idle_selected;
      end

      // next address phase
      if (!address_valid && !hold && requests.size() > 0) begin
        address_request = requests.pop_front();
        address_valid = 1;
        idle_selected = 0;
        cfg_hsel <= !address_request.foreign;
        cfg_htrans <= generator.chance(25) ? 2'b11 : 2'b10;
        cfg_haddr <= address_request.addr;
        cfg_hwrite <= address_request.write;
        cfg_hsize <= address_request.size;
      end else if (!address_valid) begin
        drive_idle();
      end
    end
  end

  task automatic queue(input logic [11:0] addr, input bit write, input logic [31:0] wdata, input logic [2:0] size, output int serial);
    serial = next_serial++;
    requests.push_back('{serial, addr, write, wdata, size, 1'b0, 0});
  endtask

  task automatic queue_foreign(input int waits, output int serial);
    serial = next_serial++;
    requests.push_back('{serial, 12'h0, 1'b0, 32'h0, 3'd2, 1'b1, waits});
  endtask

  task automatic collect_raw(input int serial, output logic [31:0] rdata, output bit error, output bit aborted,
                            output realtime taken, output realtime finished);
    forever begin
      foreach (results[i]) begin
        if (results[i].serial == serial) begin
          rdata = results[i].rdata;
          error = results[i].error;
          aborted = results[i].aborted;
          taken = results[i].taken_time;
          finished = results[i].end_time;
          results.delete(i);
          return;
        end
      end
      @(posedge hclk);
    end
  endtask

  task automatic collect(input int serial, output logic [31:0] rdata, output bit error, output bit aborted);
    realtime taken;
    realtime finished;
    collect_raw(serial, rdata, error, aborted, taken, finished);
  endtask

  task automatic access_raw(input logic [11:0] addr, input bit write, input logic [31:0] wdata, input logic [2:0] size,
                            output logic [31:0] rdata, output bit error, output bit aborted, output realtime taken,
                            output realtime finished);
    int serial;
    queue(addr, write, wdata, size, serial);
    collect_raw(serial, rdata, error, aborted, taken, finished);
  endtask

endmodule
