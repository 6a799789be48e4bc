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
  logic [N-1:0]        want_issue;
  logic [N-1:0]        want_buffer;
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
  logic [5:0]          pop_next;

  // read issue, with the victim choice of a new miss
  logic                issue_valid;
  logic [ENTRY_W-1:0]  issue_entry;
  logic                issue_victim;
  logic [SET_W-1:0]    issue_set;
  logic [1:0]          issue_halves;
  logic [ENTRY_W-1:0]  issue_last;
  logic                issue_done;
  logic                issue_live;

  // actions of quiet cycles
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

  logic                read_go;
  logic [1:0]          arrive_count;
  logic [2:0]          arrive_left;
  logic [2:0]          sent_left;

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
  logic [ROW_W-1:0]    read_row;
  logic                read_bypass;
  logic [1:0]          read_have;
  logic [1:0]          read_buffer;
  logic [PARTS-1:0]    read_mask;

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
      want_issue[e] = ((state[e] == PLACE) & ~has_way[e] & ~bypass[e]) | (state[e] == READ);
      want_buffer[e] = (state[e] == PLACE) & (has_way[e] | bypass[e]);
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

  // keys and sets, written in L2 under a clock gate of their own
  for (genvar e = 0; e < N; e++) begin : g_key
    logic key_clk;

    ebu_clock_gate u_gate (
      .clk      (clk),
      .enable   (payload_write & (l2_entry == ENTRY_W'(e))),
      .scan_en  (scan_en),
      .gated_clk(key_clk)
    );

    logic [ID_W-1:0]  stored_key;
    logic [SET_W-1:0] stored_set;

    always_ff @(posedge key_clk) begin
      stored_key <= l2_id;
      stored_set <= l2_set;
    end

    assign key[e] = stored_key;
    assign entry_set[e] = stored_set;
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
  assign do_victim = quiet & ~error_valid & ~do_retire & ~do_release & issue_live & issue_victim
                   & (query_bypass | (query_found & read_ready));

  assign error_ack = do_error;
  assign error_convert = error_hit & (error_target == error_hold);
  assign error_failures = failures[error_word];
  assign error_retire = error_failures >= retry_limit;

  assign query_set = issue_set;

  always_comb begin
    act_reserve = 1'b0;
    act_hold = 1'b0;
    act_release = 1'b0;
    act_retire = 1'b0;
    act_set = issue_set;
    act_way = query_way;
    act_tag = read_id[ID_W-1:SET_W];
    if (do_error) begin
      act_hold = error_convert;
      act_set = error_set;
      act_way = error_way;
    end else if (do_retire) begin
      act_retire = 1'b1;
      act_set = entry_set[retire_entry];
      act_way = entry_way[retire_entry];
    end else if (do_release) begin
      act_release = has_way[release_entry];
      act_set = entry_set[release_entry];
      act_way = entry_way[release_entry];
    end else if (do_victim) begin
      act_reserve = query_found;
    end
  end

  // candidates for the actions, taken a cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_entry <= '0;
      retire_valid <= 1'b0;
      retire_entry <= '0;
    end else begin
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

  // read issue, one entry at a time in turn
  // A new miss gets its victim in the cycle its read is issued, which must be
  // a quiet one. A candidate that finds no free way steps aside for the next,
  // and a candidate is checked again before use, since it was taken a cycle
  // ahead.
  assign issue_live = issue_valid & want_issue[issue_entry];
  assign read_valid = issue_live & (~issue_victim | do_victim & query_found);
  assign read_go = read_valid & read_ready;
  assign read_entry = issue_entry;
  assign read_half = (issue_halves == 2'b11) ? 2'b00 : {1'b1, issue_halves[1]};
  assign issue_done = ~issue_live | read_go | (do_victim & ~query_found)
                    | (issue_victim & quiet & ~error_valid & ~do_retire & ~do_release & ~query_found & ~query_bypass);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_entry <= '0;
      issue_victim <= 1'b0;
      issue_set <= '0;
      issue_halves <= '0;
      issue_last <= '0;
      read_id <= '0;
    end else if (!issue_valid || issue_done) begin
      issue_valid <= want_issue != '0;
      issue_entry <= after_of(want_issue, issue_last);
      issue_last <= after_of(want_issue, issue_last);
      issue_victim <= state[after_of(want_issue, issue_last)] == PLACE;
      issue_set <= entry_set[after_of(want_issue, issue_last)];
      issue_halves <= halves[after_of(want_issue, issue_last)];
      read_id <= key[after_of(want_issue, issue_last)];
    end
  end

  // destinations of returning and leaving beats
  assign arrive_row = {entry_set[arrive_entry], entry_way[arrive_entry]};
  assign arrive_mask = fill_mask[arrive_entry];
  assign arrive_count = received[arrive_entry];
  assign arrive_left = left[arrive_entry];
  assign sent_left = left[sent_entry];
  assign arrive_beat = {halves[arrive_entry] == 2'b10, 1'b0} + arrive_count;
  assign arrive_buffered = buffered[arrive_entry];
  assign arrive_buffer = entry_buffer[arrive_entry];
  assign leave_row = {entry_set[leave_entry], entry_way[leave_entry]};
  assign leave_mask = fill_mask[leave_entry];

  // sends of held rows, refetched slices to the data SRAMs or a bypass replay's beats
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
  assign read_row = {entry_set[stage_entry[read_slot]], entry_way[stage_entry[read_slot]]};
  assign read_bypass = bypass[stage_entry[read_slot]];
  assign read_have = have[stage_entry[read_slot]];
  assign read_buffer = entry_buffer[stage_entry[read_slot]];
  assign read_mask = word_mask[stage_word[read_slot]];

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
              stage_row[k] <= read_row;
              stage_bypass[k] <= read_bypass;
              stage_mask[k] <= read_mask;
              stage_have[k] <= read_have;
              stage_buffer[k] <= read_buffer;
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
  assign pop_next = next_word[pop_word];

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

  // one write of each field a cycle, the list link to the old tail
  logic                link;
  logic [5:0]          link_word;
  logic                mark;
  logic [5:0]          mark_word;
  logic [PARTS-1:0]    mark_mask;

  assign link = append & listed[append_entry]
              & ~(pop & (pop_entry == append_entry) & (head[append_entry] == tail[append_entry]));
  assign link_word = tail[append_entry];
  assign mark = init | append;
  assign mark_word = init ? init_word : append_word;
  assign mark_mask = (init && !do_error) ? '1 : append_mask;

  for (genvar w = 0; w < 64; w++) begin : g_word
    logic [5:0]       my_next;
    logic [PARTS-1:0] my_mask;
    logic [3:0]       my_failures;

    always_ff @(posedge clk) begin
      if (link && link_word == 6'(w)) begin
        my_next <= append_word;
      end
      if (mark && mark_word == 6'(w)) begin
        my_mask <= mark_mask;
      end
      if (payload_write && l2_word == 6'(w)) begin
        my_failures <= '0;
      end else if (do_error && !error_retire && error_word == 6'(w)) begin
        my_failures <= error_failures + 4'd1;
      end
    end

    assign next_word[w] = my_next;
    assign word_mask[w] = my_mask;
    assign failures[w] = my_failures;
  end

  // entries, one block each so that every field is a plain register
  for (genvar e = 0; e < N; e++) begin : g_entry
    state_t           my_state;
    logic             my_has_way;
    logic             my_buffered;
    logic             my_bypass;
    logic             my_retire;
    logic             my_listed;
    logic [WAY_W-1:0] my_entry_way;
    logic [1:0]       my_entry_buffer;
    logic [PARTS-1:0] my_fill_mask;
    logic [1:0]       my_halves;
    logic [1:0]       my_have;
    logic [1:0]       my_received;
    logic [2:0]       my_left;
    logic [5:0]       my_head;
    logic [5:0]       my_tail;
    logic             this_init;
    logic             this_append;
    logic             this_pop;
    logic             single;

    assign state[e] = my_state;
    assign has_way[e] = my_has_way;
    assign buffered[e] = my_buffered;
    assign bypass[e] = my_bypass;
    assign retire[e] = my_retire;
    assign listed[e] = my_listed;
    assign entry_way[e] = my_entry_way;
    assign entry_buffer[e] = my_entry_buffer;
    assign fill_mask[e] = my_fill_mask;
    assign halves[e] = my_halves;
    assign have[e] = my_have;
    assign received[e] = my_received;
    assign left[e] = my_left;
    assign head[e] = my_head;
    assign tail[e] = my_tail;

    assign this_init = init & (init_entry == ENTRY_W'(e));
    assign this_append = append & (append_entry == ENTRY_W'(e));
    assign this_pop = pop & (pop_entry == ENTRY_W'(e));
    assign single = my_head == my_tail;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        my_state <= FREE;
        my_has_way <= 1'b0;
        my_buffered <= 1'b0;
        my_bypass <= 1'b0;
        my_retire <= 1'b0;
        my_listed <= 1'b0;
      end else begin
                
        // list
        if (this_init) begin
          my_head <= init_word;
          my_tail <= init_word;
          my_listed <= 1'b1;
        end else begin
          if (this_append) begin
            my_tail <= append_word;
          end
          if (this_pop && single) begin
            my_head <= append_word;
            my_listed <= this_append;
          end else if (this_pop) begin
            my_head <= pop_next;
          end else if (this_append && !listed[e]) begin
            my_head <= append_word;
            my_listed <= 1'b1;
          end
        end

        // take and lookup result
        if (take && free_entry == ENTRY_W'(e)) begin
          my_state <= TAKEN;
        end
        if (l3_valid && !l3_lock && l3_entry == ENTRY_W'(e)) begin
          if (l3_hit) begin
            my_state <= HOLD;
            my_entry_way <= l3_way;
          end else if (cam_hit) begin
            my_state <= FREE;
          end else begin
            my_state <= PLACE;
            my_has_way <= 1'b0;
            my_buffered <= 1'b0;
            my_bypass <= 1'b0;
            my_retire <= 1'b0;
            my_fill_mask <= '1;
            my_halves <= 2'b11;
            my_have <= 2'b00;
          end
        end

        // clean report of a hit
        if (done_valid && done_free && done_hold == ENTRY_W'(e)) begin
          my_state <= FREE;
        end

        // parity error
        if (do_error && error_convert && error_hold == ENTRY_W'(e)) begin
          my_state <= PAUSE;
          my_has_way <= 1'b1;
          my_buffered <= 1'b0;
          my_bypass <= 1'b0;
          my_retire <= error_retire;
          my_fill_mask <= error_mask;
          my_have <= 2'b00;
        end
        if (do_error && !error_convert) begin
          if (error_hit && error_hold == ENTRY_W'(e)) begin
            my_state <= FREE;
          end
          if (error_target == ENTRY_W'(e)) begin
            my_retire <= retire[e] | error_retire;
            if (state[e] == PAUSE) begin
              my_fill_mask <= fill_mask[e] | error_mask;
            end else begin
              my_state <= PAUSE;
              my_fill_mask <= error_mask;
            end
          end
        end

        // end of a pause, when no command of the entry can still report
        if (resolve[e] && (bypass[e] || !retire[e])) begin
          if (bypass[e]) begin
            my_state <= LIVE;
          end else if (buffered[e]) begin
            my_state <= READ;
            my_halves <= halves_of(fill_mask[e]);
          end else begin
            my_state <= PLACE;
            my_halves <= halves_of(fill_mask[e]);
          end
        end
        if (do_retire && retire_entry == ENTRY_W'(e)) begin
          if (buffered[e]) begin
            my_state <= LIVE;
          end else begin
            my_state <= PLACE;
          end
          my_has_way <= 1'b0;
          my_bypass <= 1'b1;
          my_retire <= 1'b0;
        end

        // release
        if (do_release && release_entry == ENTRY_W'(e)) begin
          my_state <= FREE;
        end

        // placement
        if (do_victim && issue_entry == ENTRY_W'(e)) begin
          if (query_found) begin
            my_has_way <= 1'b1;
            my_entry_way <= query_way;
          end else begin
            my_bypass <= 1'b1;
          end
        end
        if (buffer_grant && buffer_entry == ENTRY_W'(e)) begin
          my_state <= READ;
          my_buffered <= 1'b1;
          my_entry_buffer <= buffer_row;
          if (bypass[e]) begin
            my_halves <= 2'b11;
          end
        end

        // read and beats
        if (read_go && issue_entry == ENTRY_W'(e)) begin
          my_state <= FILL;
          my_received <= '0;
          my_left <= (issue_halves == 2'b11) ? 3'd4 : 3'd2;
        end
        if (arrive_valid && arrive_entry == ENTRY_W'(e)) begin
          my_received <= arrive_count + 2'd1;
        end
        if (arrive_valid && arrive_buffered && arrive_entry == ENTRY_W'(e)) begin
          my_left <= arrive_left - 3'd1;
          if (arrive_left == 3'd1) begin
            if (bypass[e]) begin
              my_state <= LIVE;
            end else begin
              my_state <= SEND;
            end
            my_have <= have[e] | halves[e];
          end
        end
        if (sent_valid && sent_entry == ENTRY_W'(e)) begin
          my_left <= sent_left - 3'd1;
          if (sent_left == 3'd1) begin
            my_state <= LIVE;
          end
        end
        if (send_done && !send_staged && send_owner == ENTRY_W'(e)) begin
          my_state <= LIVE;
        end

        // a bypass replay needing a half the held row lacks reads it first
        for (int k = 0; k < 2; k++) begin
          if (stage_abort[k] && stage_entry[k] == ENTRY_W'(e) && state[e] == LIVE && !(do_error && error_target == ENTRY_W'(e))) begin
            my_state <= READ;
            my_halves <= stage_need[k];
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
      idle <= (is_free == '1) & (stage_busy == 2'b00) & ~issue_valid & ~send_busy;
    end
  end

endmodule
