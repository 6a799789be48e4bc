module ebu_miss_queue
  import ebu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [3:0]           retry_limit,

  output logic                 free_ready,
  output logic [ENTRY_W-1:0]   free_entry,
  output logic [5:0]           free_word,
  input  logic                 take,

  input  logic                 l2_valid,
  input  logic                 l2_lock,
  input  logic [ID_W-1:0]      l2_id,
  input  logic [WEIGHT_W-1:0]  l2_weight,
  input  logic [BAG_W-1:0]     l2_bag,
  input  logic [ENTRY_W-1:0]   l2_entry,
  input  logic [5:0]           l2_word,
  input  logic [SET_W-1:0]     l2_set,

  input  logic                 l3_valid,
  input  logic                 l3_lock,
  input  logic                 l3_hit,
  input  logic [WAY_W-1:0]     l3_way,
  input  logic [ENTRY_W-1:0]   l3_entry,
  input  logic [5:0]           l3_word,
  output logic                 l3_merge,

  input  logic                 quiet,

  output logic [SET_W-1:0]     query_set,
  input  logic                 query_found,
  input  logic [WAY_W-1:0]     query_way,
  input  logic                 query_bypass,

  output logic                 act_reserve,
  output logic                 act_hold,
  output logic                 act_release,
  output logic                 act_install,
  output logic                 act_retire,
  output logic [SET_W-1:0]     act_set,
  output logic [WAY_W-1:0]     act_way,
  output logic [TAG_W-1:0]     act_tag,

  output logic                 read_valid,
  input  logic                 read_ready,
  output logic [ENTRY_W-1:0]   read_entry,
  output logic [ID_W-1:0]      read_id,
  output logic [1:0]           read_half,

  input  logic                 arrive_valid,
  input  logic [ENTRY_W-1:0]   arrive_entry,
  output logic [ROW_W-1:0]     arrive_row,
  output logic [PARTS-1:0]     arrive_mask,
  output logic [1:0]           arrive_beat,
  output logic                 arrive_buffered,
  output logic [1:0]           arrive_buffer,
  input  logic [ENTRY_W-1:0]   leave_entry,
  output logic [ROW_W-1:0]     leave_row,
  output logic [PARTS-1:0]     leave_mask,
  input  logic                 sent_valid,
  input  logic [ENTRY_W-1:0]   sent_entry,

  output logic                 send_start,
  output logic [ENTRY_W-1:0]   send_entry,
  output logic [1:0]           send_buffer,
  output logic [PARTS-1:0]     send_mask,
  output logic [ROW_W-1:0]     send_row,
  output logic                 send_bypass,
  input  logic                 send_done,

  output logic                 replay_valid,
  output logic [ENTRY_W-1:0]   replay_entry,
  output logic [5:0]           replay_word,
  output logic [ROW_W-1:0]     replay_row,
  output logic                 replay_bypass,
  output logic [PARTS-1:0]     replay_mask,
  output logic [WEIGHT_W-1:0]  replay_weight,
  output logic [BAG_W-1:0]     replay_bag,
  input  logic                 replay_issue,
  input  logic                 bypass_busy,

  input  logic                 done_valid,
  input  logic [5:0]           done_word,
  input  logic                 done_free,
  input  logic [ENTRY_W-1:0]   done_hold,

  input  logic                 error_valid,
  input  logic [ENTRY_W-1:0]   error_target,
  input  logic                 error_hit,
  input  logic [ENTRY_W-1:0]   error_hold,
  input  logic [5:0]           error_word,
  input  logic [SET_W-1:0]     error_set,
  input  logic [WAY_W-1:0]     error_way,
  input  logic [PARTS-1:0]     error_mask,
  output logic                 error_ack,
  output logic                 error_convert,

  input  logic [MISS_ENTRIES-1:0] window_entries,

  output logic                 event_retired,
  output logic [6:0]           entries_used,
  output logic                 idle
);

  localparam int N = MISS_ENTRIES;

  typedef enum logic [3:0] {
    FREE,
    TAKEN,
    HOLD,
    PLACE,
    READ,
    FILL,
    SEND,
    LIVE,
    PAUSE
  } state_t;

  // staging of the next replay
  typedef enum logic [2:0] {
    STAGE_IDLE,
    STAGE_READ,
    STAGE_DATA,
    STAGE_BEATS,
    STAGE_SENDING,
    STAGE_READY
  } stage_t;

  state_t              state [N];
  logic [ID_W-1:0]     key [N];
  logic [SET_W-1:0]    entry_set [N];
  logic [WAY_W-1:0]    entry_way [N];
  logic [1:0]          entry_buffer [N];
  logic [N-1:0]        has_way;
  logic [N-1:0]        install;
  logic [N-1:0]        buffered;
  logic [N-1:0]        bypass;
  logic [N-1:0]        retire;
  logic [PARTS-1:0]    fill_mask [N];
  logic [1:0]          halves [N];
  logic [1:0]          have [N];
  logic [1:0]          received [N];
  logic [2:0]          left [N];
  logic [5:0]          head [N];
  logic [5:0]          tail [N];
  logic [N-1:0]        listed;

  logic [5:0]          next_word [64];
  logic [PARTS-1:0]    word_mask [64];
  logic [3:0]          failures [64];
  logic [63:0]         word_busy;

  logic [N-1:0]        is_free;
  logic [N-1:0]        visible;
  logic [N-1:0]        staged;
  logic [N-1:0]        want_victim;
  logic [N-1:0]        want_buffer;
  logic [N-1:0]        want_read;
  logic [N-1:0]        want_send;
  logic [N-1:0]        want_stage;
  logic [N-1:0]        want_release;
  logic [N-1:0]        want_retire;
  logic [N-1:0]        resolve;

  // CAM
  logic                cam_hit;
  logic [ENTRY_W-1:0]  cam_entry;

  // list operations
  logic                init;
  logic [ENTRY_W-1:0]  init_entry;
  logic [5:0]          init_word;
  logic                append;
  logic [ENTRY_W-1:0]  append_entry;
  logic [5:0]          append_word;
  logic [PARTS-1:0]    append_mask;
  logic                pop;
  logic [ENTRY_W-1:0]  pop_entry;
  logic [5:0]          pop_word;

  // actions of quiet cycles
  logic                victim_valid;
  logic [ENTRY_W-1:0]  victim_entry;
  logic [SET_W-1:0]    victim_set;
  logic [TAG_W-1:0]    victim_tag;
  logic [ENTRY_W-1:0]  victim_last;
  logic                release_valid;
  logic [ENTRY_W-1:0]  release_entry;
  logic                retire_valid;
  logic [ENTRY_W-1:0]  retire_entry;
  logic                do_error;
  logic                do_retire;
  logic                do_release;
  logic                do_victim;
  logic                error_retire;
  logic [3:0]          error_failures;

  // buffer rows
  logic [3:0]          buffer_busy;
  logic                buffer_grant;
  logic [ENTRY_W-1:0]  buffer_entry;
  logic [1:0]          buffer_row;

  // read issue
  logic                read_busy;
  logic                read_go;

  // sends of held rows
  logic                send_busy;
  logic                send_staged;
  logic [ENTRY_W-1:0]  send_owner;
  logic                send_refetch;
  logic [ENTRY_W-1:0]  send_pick;

  // staging, two replays of different entries, the front one offered
  stage_t              stage [2];
  logic [ENTRY_W-1:0]  stage_entry [2];
  logic [5:0]          stage_word [2];
  logic [1:0]          stage_have [2];
  logic [1:0]          stage_buffer [2];
  logic [ROW_W-1:0]    stage_row [2];
  logic [1:0]          stage_bypass;
  logic [PARTS-1:0]    stage_mask [2];
  logic [WEIGHT_W-1:0] stage_weight [2];
  logic [BAG_W-1:0]    stage_bag [2];
  logic [1:0]          stage_busy;
  logic [1:0]          stage_abort;
  logic [1:0]          stage_need [2];
  logic                front;
  logic                back;
  logic [ENTRY_W-1:0]  stage_last;
  logic                stage_pick;
  logic                pick_slot;
  logic [ENTRY_W-1:0]  stage_choice;
  logic                read_slot;

  // payload SRAM
  logic                payload_write;
  logic                payload_read;
  // bits 27 to 21 of the payload word are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]         payload_data;
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [1:0] halves_of(input logic [PARTS-1:0] mask);
    return {mask[1] | mask[3], mask[0] | mask[2]};
  endfunction

  function automatic logic [ENTRY_W-1:0] first_of(input logic [N-1:0] request);
    logic [ENTRY_W-1:0] index;
    index = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (request[i]) begin
        index = ENTRY_W'(i);
      end
    end
    return index;
  endfunction

  // round-robin choice, starting after the previous winner
  function automatic logic [ENTRY_W-1:0] after_of(input logic [N-1:0] request, input logic [ENTRY_W-1:0] previous);
    logic [N-1:0] upper;
    upper = request & ~((N'(2) << previous) - N'(1));
    return (upper != '0) ? first_of(upper) : first_of(request);
  endfunction

  // per-entry conditions
  always_comb begin
    for (int e = 0; e < N; e++) begin
      is_free[e] = state[e] == FREE;
      visible[e] = (state[e] == PLACE) | (state[e] == READ) | (state[e] == FILL) | (state[e] == SEND)
                 | (state[e] == LIVE) | (state[e] == PAUSE);
      staged[e] = (stage_busy[0] & (stage_entry[0] == ENTRY_W'(e))) | (stage_busy[1] & (stage_entry[1] == ENTRY_W'(e)));
      want_victim[e] = (state[e] == PLACE) & ~has_way[e] & ~bypass[e];
      want_buffer[e] = (state[e] == PLACE) & (has_way[e] | bypass[e]);
      want_read[e] = state[e] == READ;
      want_send[e] = (state[e] == SEND) & ~(send_busy & ~send_staged & (send_owner == ENTRY_W'(e)));
      want_stage[e] = (state[e] == LIVE) & listed[e] & ~staged[e];
      want_release[e] = (state[e] == LIVE) & ~listed[e] & ~window_entries[e] & ~staged[e];
      resolve[e] = (state[e] == PAUSE) & ~window_entries[e] & ~staged[e];
      want_retire[e] = resolve[e] & retire[e] & ~bypass[e];
    end
  end

  // free entry and payload word for the next take
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_ready <= 1'b0;
      free_entry <= '0;
      free_word <= '0;
    end else begin
      free_ready <= (is_free != '0) & (word_busy != '1) & ~take;
      free_entry <= first_of(is_free);
      free_word <= first_of(~word_busy);
    end
  end

  // CAM compare in L2
  always_ff @(posedge clk) begin
    logic [N-1:0] match;
    for (int e = 0; e < N; e++) begin
      match[e] = visible[e] & (key[e] == l2_id);
    end
    if (!rst_n) begin
      cam_hit <= 1'b0;
      cam_entry <= '0;
    end else if (l2_valid) begin
      cam_hit <= match != '0;
      cam_entry <= first_of(match);
    end
  end

  assign l3_merge = cam_hit;

  // quiet-cycle actions: parity error, retirement, release, victim choice
  assign do_error = quiet & error_valid;
  assign do_retire = quiet & ~error_valid & retire_valid & want_retire[retire_entry];
  assign do_release = quiet & ~error_valid & ~do_retire & release_valid & want_release[release_entry];
  assign do_victim = quiet & ~error_valid & ~do_retire & ~do_release & victim_valid
                   & want_victim[victim_entry] & (query_found | query_bypass);

  assign error_ack = do_error;
  assign error_convert = error_hit & (error_target == error_hold);
  assign error_failures = failures[error_word];
  assign error_retire = error_failures >= retry_limit;

  assign query_set = victim_set;

  always_comb begin
    act_reserve = 1'b0;
    act_hold = 1'b0;
    act_release = 1'b0;
    act_install = 1'b0;
    act_retire = 1'b0;
    act_set = victim_set;
    act_way = query_way;
    act_tag = victim_tag;
    if (do_error) begin
      act_hold = error_convert;
      act_set = error_set;
      act_way = error_way;
    end else if (do_retire) begin
      act_retire = 1'b1;
      act_set = entry_set[retire_entry];
      act_way = entry_way[retire_entry];
      act_tag = key[retire_entry][ID_W-1:SET_W];
    end else if (do_release) begin
      act_install = has_way[release_entry] & install[release_entry];
      act_release = has_way[release_entry] & ~install[release_entry];
      act_set = entry_set[release_entry];
      act_way = entry_way[release_entry];
      act_tag = key[release_entry][ID_W-1:SET_W];
    end else if (do_victim) begin
      act_reserve = query_found;
    end
  end

  // candidates for the actions, taken a cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_valid <= 1'b0;
      victim_entry <= '0;
      victim_last <= '0;
      victim_set <= '0;
      victim_tag <= '0;
      release_valid <= 1'b0;
      release_entry <= '0;
      retire_valid <= 1'b0;
      retire_entry <= '0;
    end else begin
      // a victim candidate without a free way steps aside for the next one
      if (!victim_valid || do_victim || !want_victim[victim_entry] || (quiet && !error_valid && !query_found && !query_bypass)) begin
        victim_valid <= want_victim != '0;
        victim_entry <= after_of(want_victim, victim_last);
        victim_last <= after_of(want_victim, victim_last);
        victim_set <= entry_set[after_of(want_victim, victim_last)];
        victim_tag <= key[after_of(want_victim, victim_last)][ID_W-1:SET_W];
      end
      if (!release_valid || do_release || !want_release[release_entry]) begin
        release_valid <= want_release != '0;
        release_entry <= first_of(want_release);
      end
      if (!retire_valid || do_retire || !want_retire[retire_entry]) begin
        retire_valid <= want_retire != '0;
        retire_entry <= first_of(want_retire);
      end
    end
  end

  // buffer rows for refetches and bypass entries
  assign buffer_grant = (want_buffer != '0) & (buffer_busy != 4'b1111);
  assign buffer_entry = first_of(want_buffer);

  always_comb begin
    buffer_row = '0;
    for (int row = 3; row >= 0; row--) begin
      if (!buffer_busy[row]) begin
        buffer_row = 2'(row);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy <= '0;
    end else begin
      if (buffer_grant) begin
        buffer_busy[buffer_row] <= 1'b1;
      end
      if (do_release && buffered[release_entry]) begin
        buffer_busy[entry_buffer[release_entry]] <= 1'b0;
      end
    end
  end

  // read issue
  assign read_go = read_valid & read_ready;
  assign read_id = key[read_entry];
  assign read_half = (halves[read_entry] == 2'b11) ? 2'b00 : {1'b1, halves[read_entry][1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_entry <= '0;
    end else if (read_go) begin
      read_busy <= 1'b0;
    end else if (!read_busy && want_read != '0) begin
      read_busy <= 1'b1;
      read_entry <= first_of(want_read);
    end
  end

  assign read_valid = read_busy;

  // destinations of returning and leaving beats
  assign arrive_row = {entry_set[arrive_entry], entry_way[arrive_entry]};
  assign arrive_mask = fill_mask[arrive_entry];
  assign arrive_beat = {halves[arrive_entry] == 2'b10, 1'b0} + received[arrive_entry];
  assign arrive_buffered = buffered[arrive_entry];
  assign arrive_buffer = entry_buffer[arrive_entry];
  assign leave_row = {entry_set[leave_entry], entry_way[leave_entry]};
  assign leave_mask = fill_mask[leave_entry];

  // sends of held rows: refetched slices to the data SRAMs, or a bypass replay's beats
  assign send_pick = first_of(want_send);

  always_comb begin
    send_start = 1'b0;
    send_refetch = 1'b0;
    send_entry = send_pick;
    send_buffer = entry_buffer[send_pick];
    send_mask = fill_mask[send_pick];
    send_row = {entry_set[send_pick], entry_way[send_pick]};
    send_bypass = 1'b0;
    if (!send_busy) begin
      if (stage[front] == STAGE_BEATS && !bypass_busy) begin
        send_start = 1'b1;
        send_entry = stage_entry[front];
        send_buffer = stage_buffer[front];
        send_mask = stage_mask[front];
        send_bypass = 1'b1;
      end else if (want_send != '0) begin
        send_start = 1'b1;
        send_refetch = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_busy <= 1'b0;
      send_staged <= 1'b0;
      send_owner <= '0;
    end else if (send_start) begin
      send_busy <= 1'b1;
      send_staged <= ~send_refetch;
      send_owner <= send_entry;
    end else if (send_done) begin
      send_busy <= 1'b0;
    end
  end

  // replay staging
  // Only the front slot sends bypass beats, so the partitions' bypass buffers
  // hold the beats of the next bypass apply on the bus.
  assign back = ~front;
  assign stage_choice = after_of(want_stage, stage_last);
  assign pick_slot = (stage[front] == STAGE_IDLE) ? front : back;
  assign stage_pick = (stage[pick_slot] == STAGE_IDLE) & (want_stage != '0);
  assign payload_write = l2_valid & ~l2_lock;
  assign read_slot = (stage[front] == STAGE_READ) ? front : back;
  assign payload_read = (stage[read_slot] == STAGE_READ) & ~payload_write;

  for (genvar k = 0; k < 2; k++) begin : g_stage
    assign stage_busy[k] = stage[k] != STAGE_IDLE;
    assign stage_need[k] = halves_of(stage_mask[k]) & ~stage_have[k];
    assign stage_abort[k] = (stage[k] == STAGE_DATA) & stage_bypass[k] & (stage_need[k] != 2'b00);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage[k] <= STAGE_IDLE;
        stage_entry[k] <= '0;
        stage_word[k] <= '0;
        stage_have[k] <= '0;
        stage_buffer[k] <= '0;
        stage_row[k] <= '0;
        stage_bypass[k] <= 1'b0;
        stage_mask[k] <= '0;
        stage_weight[k] <= '0;
        stage_bag[k] <= '0;
      end else begin
        case (stage[k])
          STAGE_IDLE: begin
            if (stage_pick && pick_slot == k[0]) begin
              stage[k] <= STAGE_READ;
              stage_entry[k] <= stage_choice;
              stage_word[k] <= head[stage_choice];
            end
          end
          STAGE_READ: begin
            if (payload_read && read_slot == k[0]) begin
              stage[k] <= STAGE_DATA;
              stage_row[k] <= {entry_set[stage_entry[k]], entry_way[stage_entry[k]]};
              stage_bypass[k] <= bypass[stage_entry[k]];
              stage_mask[k] <= word_mask[stage_word[k]];
              stage_have[k] <= have[stage_entry[k]];
              stage_buffer[k] <= entry_buffer[stage_entry[k]];
            end
          end
          STAGE_DATA: begin
            stage_weight[k] <= payload_data[BAG_W +: WEIGHT_W];
            stage_bag[k] <= payload_data[BAG_W-1:0];
            if (stage_abort[k]) begin
              stage[k] <= STAGE_IDLE;
            end else if (stage_bypass[k]) begin
              stage[k] <= STAGE_BEATS;
            end else begin
              stage[k] <= STAGE_READY;
            end
          end
          STAGE_BEATS: begin
            if (send_start && !send_refetch && front == k[0]) begin
              stage[k] <= STAGE_SENDING;
            end
          end
          STAGE_SENDING: begin
            if (send_done) begin
              stage[k] <= STAGE_READY;
            end
          end
          default: begin
            if (replay_issue && front == k[0]) begin
              stage[k] <= STAGE_IDLE;
            end
          end
        endcase
      end
    end
  end

  // the back slot moves to the front when the front one leaves or gives up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front <= 1'b0;
      stage_last <= '0;
    end else begin
      if (stage_pick) begin
        stage_last <= stage_choice;
      end
      if ((replay_issue && stage[front] == STAGE_READY) || stage_abort[front]) begin
        front <= back;
      end else if (stage[front] == STAGE_IDLE && stage[back] != STAGE_IDLE) begin
        front <= back;
      end
    end
  end

  assign replay_valid = stage[front] == STAGE_READY;
  assign replay_entry = stage_entry[front];
  assign replay_word = stage_word[front];
  assign replay_row = stage_row[front];
  assign replay_bypass = stage_bypass[front];
  assign replay_mask = stage_mask[front];
  assign replay_weight = stage_weight[front];
  assign replay_bag = stage_bag[front];

  // payload SRAM: weight and bag of every sample in the queue
  ebu_sram_64x28 u_payload (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (payload_write | payload_read),
    .write     (payload_write),
    .address   (payload_write ? l2_word : stage_word[read_slot]),
    .write_data({7'd0, l2_weight, l2_bag}),
    .read_data (payload_data)
  );

  // list operations of this cycle
  always_comb begin
    init = 1'b0;
    init_entry = l3_entry;
    init_word = l3_word;
    append = 1'b0;
    append_entry = cam_entry;
    append_word = l3_word;
    append_mask = '1;
    if (l3_valid && !l3_lock && !l3_hit) begin
      init = ~cam_hit;
      append = cam_hit;
    end else if (do_error) begin
      init = error_convert;
      init_entry = error_hold;
      init_word = error_word;
      append = ~error_convert;
      append_entry = error_target;
      append_word = error_word;
      append_mask = error_mask;
    end
  end

  assign pop = replay_issue;
  assign pop_entry = stage_entry[front];
  assign pop_word = stage_word[front];

  // payload words: busy, next pointer, mask, failed retries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_busy <= '0;
    end else begin
      if (take) begin
        word_busy[free_word] <= 1'b1;
      end
      if (done_valid) begin
        word_busy[done_word] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (payload_write) begin
      failures[l2_word] <= '0;
    end
    if (init) begin
      word_mask[init_word] <= do_error ? error_mask : '1;
    end
    if (append) begin
      word_mask[append_word] <= append_mask;
      if (listed[append_entry] && !(pop && pop_entry == append_entry && head[append_entry] == tail[append_entry])) begin
        next_word[tail[append_entry]] <= append_word;
      end
    end
    if (do_error && !error_retire) begin
      failures[error_word] <= error_failures + 4'd1;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < N; e++) begin
        state[e] <= FREE;
      end
      has_way <= '0;
      install <= '0;
      buffered <= '0;
      bypass <= '0;
      retire <= '0;
      listed <= '0;
    end else begin
      for (int e = 0; e < N; e++) begin
        logic this_init;
        logic this_append;
        logic this_pop;
        logic single;
        this_init = init & (init_entry == ENTRY_W'(e));
        this_append = append & (append_entry == ENTRY_W'(e));
        this_pop = pop & (pop_entry == ENTRY_W'(e));
        single = head[e] == tail[e];

        // list
        if (this_init) begin
          head[e] <= init_word;
          tail[e] <= init_word;
          listed[e] <= 1'b1;
        end else begin
          if (this_append) begin
            tail[e] <= append_word;
          end
          if (this_pop && single) begin
            head[e] <= append_word;
            listed[e] <= this_append;
          end else if (this_pop) begin
            head[e] <= next_word[pop_word];
          end else if (this_append && !listed[e]) begin
            head[e] <= append_word;
            listed[e] <= 1'b1;
          end
        end

        // take and lookup result
        if (take && free_entry == ENTRY_W'(e)) begin
          state[e] <= TAKEN;
        end
        if (payload_write && l2_entry == ENTRY_W'(e)) begin
          key[e] <= l2_id;
          entry_set[e] <= l2_set;
        end
        if (l3_valid && !l3_lock && l3_entry == ENTRY_W'(e)) begin
          if (l3_hit) begin
            state[e] <= HOLD;
            entry_way[e] <= l3_way;
          end else if (cam_hit) begin
            state[e] <= FREE;
          end else begin
            state[e] <= PLACE;
            has_way[e] <= 1'b0;
            install[e] <= 1'b0;
            buffered[e] <= 1'b0;
            bypass[e] <= 1'b0;
            retire[e] <= 1'b0;
            fill_mask[e] <= '1;
            halves[e] <= 2'b11;
            have[e] <= 2'b00;
          end
        end

        // clean report of a hit
        if (done_valid && done_free && done_hold == ENTRY_W'(e)) begin
          state[e] <= FREE;
        end

        // parity error
        if (do_error && error_convert && error_hold == ENTRY_W'(e)) begin
          state[e] <= PAUSE;
          has_way[e] <= 1'b1;
          install[e] <= 1'b0;
          buffered[e] <= 1'b0;
          bypass[e] <= 1'b0;
          retire[e] <= error_retire;
          fill_mask[e] <= error_mask;
          have[e] <= 2'b00;
        end
        if (do_error && !error_convert) begin
          if (error_hit && error_hold == ENTRY_W'(e)) begin
            state[e] <= FREE;
          end
          if (error_target == ENTRY_W'(e)) begin
            retire[e] <= retire[e] | error_retire;
            if (state[e] == PAUSE) begin
              fill_mask[e] <= fill_mask[e] | error_mask;
            end else begin
              state[e] <= PAUSE;
              fill_mask[e] <= error_mask;
            end
          end
        end

        // end of a pause, when no command of the entry can still report
        if (resolve[e] && (bypass[e] || !retire[e])) begin
          if (bypass[e]) begin
            state[e] <= LIVE;
          end else if (buffered[e]) begin
            state[e] <= READ;
            halves[e] <= halves_of(fill_mask[e]);
          end else begin
            state[e] <= PLACE;
            halves[e] <= halves_of(fill_mask[e]);
          end
        end
        if (do_retire && retire_entry == ENTRY_W'(e)) begin
          if (buffered[e]) begin
            state[e] <= LIVE;
          end else begin
            state[e] <= PLACE;
          end
          has_way[e] <= 1'b0;
          install[e] <= 1'b0;
          bypass[e] <= 1'b1;
          retire[e] <= 1'b0;
        end

        // release
        if (do_release && release_entry == ENTRY_W'(e)) begin
          state[e] <= FREE;
        end

        // placement
        if (do_victim && victim_entry == ENTRY_W'(e)) begin
          if (query_found) begin
            state[e] <= READ;
            has_way[e] <= 1'b1;
            install[e] <= 1'b1;
            entry_way[e] <= query_way;
          end else begin
            bypass[e] <= 1'b1;
          end
        end
        if (buffer_grant && buffer_entry == ENTRY_W'(e)) begin
          state[e] <= READ;
          buffered[e] <= 1'b1;
          entry_buffer[e] <= buffer_row;
          if (bypass[e]) begin
            halves[e] <= 2'b11;
          end
        end

        // read and beats
        if (read_go && read_entry == ENTRY_W'(e)) begin
          state[e] <= FILL;
          received[e] <= '0;
          left[e] <= (halves[e] == 2'b11) ? 3'd4 : 3'd2;
        end
        if (arrive_valid && arrive_entry == ENTRY_W'(e)) begin
          received[e] <= received[e] + 2'd1;
        end
        if ((arrive_valid && buffered[e] && arrive_entry == ENTRY_W'(e))
            || (sent_valid && sent_entry == ENTRY_W'(e))) begin
          left[e] <= left[e] - 3'd1;
          if (left[e] == 3'd1) begin
            if (!buffered[e]) begin
              state[e] <= LIVE;
            end else if (bypass[e]) begin
              state[e] <= LIVE;
              have[e] <= have[e] | halves[e];
            end else begin
              state[e] <= SEND;
              have[e] <= have[e] | halves[e];
            end
          end
        end
        if (send_done && !send_staged && send_owner == ENTRY_W'(e)) begin
          state[e] <= LIVE;
        end

        // a bypass replay needing a half the held row lacks reads it first
        for (int k = 0; k < 2; k++) begin
          if (stage_abort[k] && stage_entry[k] == ENTRY_W'(e) && state[e] == LIVE && !(do_error && error_target == ENTRY_W'(e))) begin
            state[e] <= READ;
            halves[e] <= stage_need[k];
          end
        end
      end
    end
  end

  assign event_retired = do_retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_used <= '0;
      idle <= 1'b0;
    end else begin
      entries_used <= 7'($countones(~is_free));
      idle <= (is_free == '1) & (stage_busy == 2'b00) & ~read_busy & ~send_busy;
    end
  end

endmodule
