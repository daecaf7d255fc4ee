// Host tracker: eight entries for outstanding misses, write-backs and snoops,
// with the fill buffers, the write-back buffer control and the host channel
// registers. An entry follows one message from its decision to its answer.
// A tag is outstanding only from the transfer of its READ_LINE or WRITE_LINE,
// so any response that does not find its entry waiting for it is dropped.

module host_tracker
  import ioc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // host request
  output logic                                  host_req_valid,
  input  logic                                  host_req_ready,
  output logic [1:0]                            host_req_op,
  output logic [HOST_TAG_W-1:0]                 host_req_tag,
  output logic [LINE_ADDR_W-1:0]                host_req_addr,
  output logic [LINE_BITS-1:0]                  host_req_data,

  // host response
  input  logic                                  host_rsp_valid,
  output logic                                  host_rsp_ready,
  input  logic                                  host_rsp_op,
  input  logic [HOST_TAG_W-1:0]                 host_rsp_tag,
  input  logic                                  host_rsp_error,
  input  logic [LINE_BITS-1:0]                  host_rsp_data,

  // host snoop
  input  logic                                  host_snp_valid,
  output logic                                  host_snp_ready,
  input  logic [SNOOP_ID_W-1:0]                 host_snp_id,
  input  logic [LINE_ADDR_W-1:0]                host_snp_addr,

  // host snoop response
  output logic                                  host_snp_rsp_valid,
  input  logic                                  host_snp_rsp_ready,
  output logic [SNOOP_ID_W-1:0]                 host_snp_rsp_id,
  output logic [1:0]                            host_snp_rsp_status,

  // issue candidates
  output logic                                  fill_request,
  output logic [2:0]                            fill_entry,
  output logic [LINE_ADDR_W-1:0]                fill_addr,
  output logic [1:0]                            fill_way,
  output logic                                  fill_merge,
  input  logic                                  fill_grant,
  output logic                                  snoop_request,
  output logic [2:0]                            snoop_entry,
  output logic [LINE_ADDR_W-1:0]                snoop_addr,
  input  logic                                  snoop_grant,

  // P2 address match
  input  logic [LINE_ADDR_W-1:0]                p2_addr,
  output logic                                  p2_line_held,
  output logic                                  p2_line_snooped,
  output logic                                  p2_convert_valid,

  // P2 view of the set's pending ways
  input  logic [SET_W-1:0]                      p2_set,
  output logic [WAYS-1:0]                       way_miss_valid,
  output logic [WAYS-1:0][2:0]                  way_miss_entry,

  // free resources at P2
  output logic                                  entry_available,
  output logic                                  two_entries_available,
  output logic [2:0]                            writeback_entry,
  output logic                                  buffer_available,

  // allocation
  input  logic                                  alloc_miss,
  input  logic [LINE_ADDR_W-1:0]                alloc_addr,
  input  logic [1:0]                            alloc_way,
  input  logic [XLAT_PTR_W-1:0]                 alloc_pointer,
  input  logic                                  alloc_load,
  input  logic [DEV_ID_W-1:0]                   alloc_id,
  input  logic [LINE_BYTES-1:0]                 alloc_mask,
  input  logic                                  alloc_writeback,
  input  logic [LINE_ADDR_W-1:0]                alloc_writeback_addr,

  // store into a pending line
  input  logic                                  merge_store,
  input  logic [2:0]                            merge_entry,
  input  logic [LINE_BYTES-1:0]                 merge_mask,
  input  logic [XLAT_PTR_W-1:0]                 merge_pointer,

  // op results
  input  logic [TRACKER_ENTRIES-1:0]            fill_retry,
  input  logic [TRACKER_ENTRIES-1:0]            snoop_retry,
  input  logic                                  snoop_done,
  input  logic [2:0]                            snoop_done_entry,
  input  snoop_outcome_t                        snoop_outcome,
  input  logic                                  capture_done,
  input  logic [2:0]                            capture_entry,
  input  logic                                  fill_done,
  input  logic [2:0]                            fill_done_entry,

  // entry reads
  input  logic [2:0]                            p2_entry,
  output logic                                  p2_fill_error,
  output logic                                  p2_fill_stored,
  output logic [XLAT_PTR_W-1:0]                 p2_entry_pointer,
  input  logic [2:0]                            p3_entry,
  output logic [TAG_PAYLOAD_W-1:0]              p2_fill_payload,
  output logic [LINE_BYTES-1:0]                 p3_fill_mask,
  output logic [LINE_BITS-1:0]                  p3_fill_data,
  input  logic [2:0]                            p4_entry,
  output logic                                  p4_fill_load,
  output logic [DEV_ID_W-1:0]                   p4_fill_id,
  output logic                                  p4_fill_error,
  input  logic [2:0]                            rebuild_entry,
  output logic [TAG_PAYLOAD_W-1:0]              rebuild_payload,

  // write-back buffers in the data slices
  output logic [1:0]                            buffer_capture,
  input  logic [1:0][LINE_BITS-1:0]             buffer_data,

  // drains
  output logic [TRACKER_ENTRIES-1:0]            miss_entries,
  output logic [TRACKER_ENTRIES-1:0][XLAT_PTR_W-1:0] entry_pointers,
  output logic [TRACKER_ENTRIES-1:0]            writeback_entries,
  output logic                                  release_event,

  // events
  output logic                                  event_writeback,
  output logic                                  event_snoop,
  output logic                                  event_dropped_response
);

  typedef enum logic [3:0] {
    ENTRY_FREE,
    ENTRY_READ,
    ENTRY_READ_SENDING,
    ENTRY_FILL_WAIT,
    ENTRY_FILL_READY,
    ENTRY_FILL_BUSY,
    ENTRY_WB_CAPTURE,
    ENTRY_WB_READY,
    ENTRY_WB_SENDING,
    ENTRY_WB_ACK,
    ENTRY_SNOOP_WAIT,
    ENTRY_SNOOP_BUSY,
    ENTRY_SNOOP_HOLD,
    ENTRY_SNOOP_ANSWER,
    ENTRY_SNOOP_SENDING
  } entry_state_t;

  entry_state_t [TRACKER_ENTRIES-1:0]                  entry_state;
  logic [TRACKER_ENTRIES-1:0][LINE_ADDR_W-1:0]         entry_addr;
  logic [TRACKER_ENTRIES-1:0][1:0]                     entry_way;
  logic [TRACKER_ENTRIES-1:0][XLAT_PTR_W-1:0]          entry_pointer;
  logic [TRACKER_ENTRIES-1:0]                          entry_load;
  logic [TRACKER_ENTRIES-1:0][DEV_ID_W-1:0]            entry_id;
  logic [TRACKER_ENTRIES-1:0][LINE_BYTES-1:0]          entry_mask;
  logic [TRACKER_ENTRIES-1:0]                          entry_buffer;
  logic [TRACKER_ENTRIES-1:0]                          entry_snoop_write;
  logic [TRACKER_ENTRIES-1:0]                          entry_clean;
  logic [TRACKER_ENTRIES-1:0]                          entry_error;

  logic [2:0] miss_entry;
  logic       writeback_buffer;
  logic [2:0] p2_convert_entry;

  // state classes
  logic [TRACKER_ENTRIES-1:0] entry_free;
  logic [TRACKER_ENTRIES-1:0] entry_miss;
  logic [TRACKER_ENTRIES-1:0] entry_writeback;
  logic [TRACKER_ENTRIES-1:0] entry_convertible;
  logic [TRACKER_ENTRIES-1:0] entry_message_held;
  logic [TRACKER_ENTRIES-1:0] entry_snoop;

  for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_class
    assign entry_free[entry] = entry_state[entry] == ENTRY_FREE;
    assign entry_miss[entry] = (entry_state[entry] == ENTRY_READ) | (entry_state[entry] == ENTRY_READ_SENDING)
                             | (entry_state[entry] == ENTRY_FILL_WAIT) | (entry_state[entry] == ENTRY_FILL_READY)
                             | (entry_state[entry] == ENTRY_FILL_BUSY);
    assign entry_writeback[entry] = (entry_state[entry] == ENTRY_WB_CAPTURE) | (entry_state[entry] == ENTRY_WB_READY)
                                  | (entry_state[entry] == ENTRY_WB_SENDING) | (entry_state[entry] == ENTRY_WB_ACK);
    assign entry_convertible[entry] = ((entry_state[entry] == ENTRY_WB_CAPTURE) | (entry_state[entry] == ENTRY_WB_READY))
                                    & !entry_snoop_write[entry];
    assign entry_message_held[entry] = entry_writeback[entry] | (entry_state[entry] == ENTRY_SNOOP_ANSWER)
                                     | (entry_state[entry] == ENTRY_SNOOP_SENDING);
    assign entry_snoop[entry] = (entry_state[entry] == ENTRY_SNOOP_WAIT) | (entry_state[entry] == ENTRY_SNOOP_BUSY)
                              | (entry_state[entry] == ENTRY_SNOOP_HOLD) | (entry_state[entry] == ENTRY_SNOOP_ANSWER)
                              | (entry_state[entry] == ENTRY_SNOOP_SENDING);
  end

  assign miss_entries = entry_miss;
  assign entry_pointers = entry_pointer;
  assign writeback_entries = entry_writeback;

  // snoop input register
  logic                   snoop_in_valid;
  logic [SNOOP_ID_W-1:0]  snoop_in_id;
  logic [LINE_ADDR_W-1:0] snoop_in_addr;
  logic                   snoop_accept;
  logic                   snoop_move;
  logic [2:0]             snoop_slot;

  assign snoop_accept = host_snp_valid & host_snp_ready;

  // A waiting snoop takes the highest free entry, ahead of any device miss.
  always_comb begin
    snoop_slot = '0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      if (entry_free[entry]) begin
        snoop_slot = 3'(entry);
      end
    end
  end

  assign snoop_move = snoop_in_valid & (|entry_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      snoop_in_valid <= 1'b0;
      host_snp_ready <= 1'b0;
    end else begin
      snoop_in_valid <= snoop_accept | (snoop_in_valid & !snoop_move);
      host_snp_ready <= !(snoop_accept | (snoop_in_valid & !snoop_move));
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_accept) begin
      snoop_in_id <= host_snp_id;
      snoop_in_addr <= host_snp_addr;
    end
  end

  // entries for P2 allocation, the lowest free ones
  logic [TRACKER_ENTRIES-1:0] available;
  logic [TRACKER_ENTRIES-1:0] available_after_first;

  assign available = entry_free & ~((snoop_move ? 8'd1 : 8'd0) << snoop_slot);

  always_comb begin
    miss_entry = '0;
    for (int entry = TRACKER_ENTRIES - 1; entry >= 0; entry--) begin
      if (available[entry]) begin
        miss_entry = 3'(entry);
      end
    end
  end

  assign available_after_first = available & ~(8'd1 << miss_entry);
  assign entry_available = |available;
  assign two_entries_available = |available_after_first;

  always_comb begin
    writeback_entry = miss_entry;
    if (alloc_miss) begin
      for (int entry = TRACKER_ENTRIES - 1; entry >= 0; entry--) begin
        if (available_after_first[entry]) begin
          writeback_entry = 3'(entry);
        end
      end
    end
  end

  // write-back buffers
  logic [WRITEBACK_BUFFERS-1:0] buffer_busy;
  logic                         buffer_take;
  logic [WRITEBACK_BUFFERS-1:0] buffer_freed;

  assign buffer_available = !(&buffer_busy);
  assign writeback_buffer = buffer_busy[0];
  assign buffer_take = alloc_writeback | (snoop_done & (snoop_outcome == SNOOP_DIRTY));

  // A snoop that finds its line in a buffered write-back takes it over, even
  // in the cycle that write-back moves into the request register.
  logic convert_accepted;

  assign convert_accepted = snoop_done & (snoop_outcome == SNOOP_CONVERT);

  // host request register
  logic                   request_load;
  logic                   request_transfer;
  logic [2:0]             request_entry;
  logic                   request_found;
  logic [2:0]             sending_entry;
  logic                   request_clock;
  logic                   request_is_read;

  assign request_transfer = host_req_valid & host_req_ready;

  always_comb begin
    request_found = 1'b0;
    request_entry = '0;
    for (int entry = TRACKER_ENTRIES - 1; entry >= 0; entry--) begin
      if ((entry_state[entry] == ENTRY_READ) | (entry_state[entry] == ENTRY_WB_READY)) begin
        request_found = 1'b1;
        request_entry = 3'(entry);
      end
    end
  end

  // The register loads only when empty, so no ready input reaches an entry's
  // next state through the choice of the message.
  assign request_load = request_found & !host_req_valid;
  assign request_is_read = entry_state[request_entry] == ENTRY_READ;

  always_ff @(posedge clk) begin
    if (reset) begin
      host_req_valid <= 1'b0;
    end else if (request_load) begin
      host_req_valid <= 1'b1;
    end else if (request_transfer) begin
      host_req_valid <= 1'b0;
    end
  end

  clock_gate u_request_gate (
    .clock       (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    sending_entry <= request_entry;
    host_req_addr <= entry_addr[request_entry];
    if (request_is_read) begin
      host_req_op <= HOST_OP_READ_LINE;
      host_req_tag <= {1'b0, request_entry};
      host_req_data <= '0;
    end else if (convert_accepted & (p2_convert_entry == request_entry)) begin
      host_req_op <= HOST_OP_SNOOP_WRITE;
      host_req_tag <= entry_id[snoop_done_entry][HOST_TAG_W-1:0];
      host_req_data <= buffer_data[entry_buffer[request_entry]];
    end else begin
      host_req_op <= entry_snoop_write[request_entry] ? HOST_OP_SNOOP_WRITE : HOST_OP_WRITE_LINE;
      host_req_tag <= entry_snoop_write[request_entry] ? entry_id[request_entry][HOST_TAG_W-1:0] : {1'b0, request_entry};
      host_req_data <= buffer_data[entry_buffer[request_entry]];
    end
  end

  assign event_writeback = request_transfer & (host_req_op == HOST_OP_WRITE_LINE);

  // snoop response register
  logic                   answer_load;
  logic                   answer_transfer;
  logic                   request_sent;
  logic                   answer_sent;
  logic [2:0]             answer_entry;
  logic                   answer_found;

  assign answer_transfer = host_snp_rsp_valid & host_snp_rsp_ready;

  // An entry leaves its sending state one cycle after the transfer, so the
  // host ready inputs end at these flops rather than in the entry states. In
  // that cycle the entry already counts as waiting for its response, since
  // the host may answer at once.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_sent <= 1'b0;
      answer_sent <= 1'b0;
    end else begin
      request_sent <= request_transfer;
      answer_sent <= answer_transfer;
    end
  end

  always_comb begin
    answer_found = 1'b0;
    answer_entry = '0;
    for (int entry = TRACKER_ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_state[entry] == ENTRY_SNOOP_ANSWER) begin
        answer_found = 1'b1;
        answer_entry = 3'(entry);
      end
    end
  end

  assign answer_load = answer_found & !host_snp_rsp_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      host_snp_rsp_valid <= 1'b0;
    end else if (answer_load) begin
      host_snp_rsp_valid <= 1'b1;
    end else if (answer_transfer) begin
      host_snp_rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_load) begin
      host_snp_rsp_id <= entry_id[answer_entry][SNOOP_ID_W-1:0];
      host_snp_rsp_status <= entry_clean[answer_entry] ? SNOOP_CLEAN : SNOOP_MISS;
    end
  end

  // A snoop answer and a SNOOP_WRITE can transfer at one edge. The second
  // event is counted in the next cycle, when neither channel can transfer.
  logic snoop_write_transfer;
  logic snoop_event_owed;

  assign snoop_write_transfer = request_transfer & (host_req_op == HOST_OP_SNOOP_WRITE);

  always_ff @(posedge clk) begin
    if (reset) begin
      snoop_event_owed <= 1'b0;
    end else begin
      snoop_event_owed <= answer_transfer & snoop_write_transfer;
    end
  end

  assign event_snoop = answer_transfer | snoop_write_transfer | snoop_event_owed;

  // host response
  // The response is registered before it changes an entry, because the
  // channel's inputs arrive late in the cycle. Its data goes straight into a
  // free fill buffer, and the entry's state at the transfer edge is kept
  // with it, since only this response can move an entry out of that state.
  logic                        response_accept;
  logic                        response_valid_q;
  logic                        response_fill_q;
  logic                        response_ack_q;
  logic                        response_error_q;
  logic                        response_slot_q;
  logic [2:0]                  response_entry;
  logic                        response_fill;
  logic                        response_ack;
  logic [FILL_BUFFERS-1:0]     fill_busy;
  logic                        fill_slot;
  logic                        fill_arrives;
  logic [TRACKER_ENTRIES-1:0]  entry_fill_buffer;
  logic [TRACKER_ENTRIES-1:0]  entry_fill_wait;
  logic [TRACKER_ENTRIES-1:0]  entry_ack_wait;

  for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_wait
    assign entry_fill_wait[entry] = (entry_state[entry] == ENTRY_FILL_WAIT)
                                  | ((entry_state[entry] == ENTRY_READ_SENDING) & request_sent);
    assign entry_ack_wait[entry] = (entry_state[entry] == ENTRY_WB_ACK)
                                 | ((entry_state[entry] == ENTRY_WB_SENDING) & request_sent & !entry_snoop_write[entry]);
  end

  assign response_accept = host_rsp_valid & host_rsp_ready;
  assign fill_arrives = response_accept & (host_rsp_op == HOST_RSP_FILL);
  assign fill_slot = fill_busy[0] | (response_fill_q & !response_slot_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid_q <= 1'b0;
      response_fill_q <= 1'b0;
      response_ack_q <= 1'b0;
    end else begin
      response_valid_q <= response_accept;
      response_fill_q <= fill_arrives & !host_rsp_tag[3] & entry_fill_wait[host_rsp_tag[2:0]];
      response_ack_q <= response_accept & (host_rsp_op == HOST_RSP_WRITE_ACK) & !host_rsp_tag[3]
                      & entry_ack_wait[host_rsp_tag[2:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (response_accept) begin
      response_entry <= host_rsp_tag[2:0];
      response_error_q <= host_rsp_error;
      response_slot_q <= fill_slot;
    end
  end

  assign response_fill = response_fill_q;
  assign response_ack = response_ack_q;
  assign event_dropped_response = response_valid_q & !response_fill_q & !response_ack_q;

  logic [FILL_BUFFERS-1:0]     fill_busy_next;
  logic [FILL_BUFFERS-1:0][LINE_BITS-1:0] fill_buffer_data;

  always_comb begin
    fill_busy_next = fill_busy;
    if (fill_done) begin
      fill_busy_next[entry_fill_buffer[fill_done_entry]] = 1'b0;
    end
    if (response_fill) begin
      fill_busy_next[response_slot_q] = 1'b1;
    end
  end

  // A buffer whose fill is still being checked counts as full.
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_busy <= '0;
      host_rsp_ready <= 1'b0;
    end else begin
      fill_busy <= fill_busy_next;
      host_rsp_ready <= !(&(fill_busy_next | (fill_arrives ? (FILL_BUFFERS'(1) << fill_slot) : '0)));
    end
  end

  for (genvar buffer = 0; buffer < FILL_BUFFERS; buffer++) begin : g_fill_buffer
    logic                 fill_write;
    logic                 fill_clock;
    logic [LINE_BITS-1:0] data_q;

    assign fill_write = fill_arrives & (fill_slot == 1'(buffer));

    clock_gate u_fill_gate (
      .clock       (clk),
      .enable      (fill_write),
      .test_enable (scan_en),
      .gated_clock (fill_clock)
    );

    always_ff @(posedge fill_clock) begin
      data_q <= host_rsp_data;
    end

    assign fill_buffer_data[buffer] = data_q;
  end

  // issue candidates: the lowest entry of each kind
  always_comb begin
    fill_request = 1'b0;
    fill_entry = '0;
    snoop_request = 1'b0;
    snoop_entry = '0;
    for (int entry = TRACKER_ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_state[entry] == ENTRY_FILL_READY) begin
        fill_request = 1'b1;
        fill_entry = 3'(entry);
      end
      if (entry_state[entry] == ENTRY_SNOOP_WAIT) begin
        snoop_request = 1'b1;
        snoop_entry = 3'(entry);
      end
    end
  end

  assign fill_addr = entry_addr[fill_entry];
  assign fill_way = entry_way[fill_entry];
  assign fill_merge = |entry_mask[fill_entry];
  assign snoop_addr = entry_addr[snoop_entry];

  // P2 address match, on the entries as they stand, because a snoop just
  // ahead can hand its line to a message at the edge before this decision
  logic [TRACKER_ENTRIES-1:0] line_match;
  logic [TRACKER_ENTRIES-1:0] convert_match;

  always_comb begin
    p2_convert_entry = '0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      line_match[entry] = entry_addr[entry] == p2_addr;
      convert_match[entry] = line_match[entry] & entry_convertible[entry];
      p2_convert_entry = p2_convert_entry | (convert_match[entry] ? 3'(entry) : 3'd0);
    end
  end

  assign p2_line_held = |(line_match & entry_message_held);

  // A device miss waits for a snoop of its line from the edge the snoop takes
  // its entry, so its READ_LINE never leaves ahead of the snoop's answer.
  assign p2_line_snooped = |(line_match & entry_snoop);
  assign p2_convert_valid = |convert_match;

  // pending ways of the P2 set
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_miss_valid[way] = 1'b0;
      way_miss_entry[way] = '0;
      for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
        if (entry_miss[entry] & (entry_addr[entry][SET_W-1:0] == p2_set) & (entry_way[entry] == 2'(way))) begin
          way_miss_valid[way] = 1'b1;
          way_miss_entry[way] = way_miss_entry[way] | 3'(entry);
        end
      end
    end
  end

  // entry reads
  assign p2_fill_error = entry_error[p2_entry];
  assign p2_entry_pointer = entry_pointer[p2_entry];

  // Only a store with bytes in its mask makes the pending line dirty.
  assign p2_fill_stored = |entry_mask[p2_entry];
  assign p2_fill_payload = {entry_pointer[p2_entry], p2_fill_stored, 1'b0, entry_addr[p2_entry][LINE_ADDR_W-1:SET_W]};
  assign p3_fill_mask = entry_mask[p3_entry];
  assign p3_fill_data = fill_buffer_data[entry_fill_buffer[p3_entry]];
  assign p4_fill_load = entry_load[p4_entry];
  assign p4_fill_id = entry_id[p4_entry];
  assign p4_fill_error = entry_error[p4_entry];
  assign rebuild_payload = {entry_pointer[rebuild_entry], 1'b0, 1'b1, entry_addr[rebuild_entry][LINE_ADDR_W-1:SET_W]};

  // write-back capture
  assign buffer_capture[0] = capture_done & (entry_buffer[capture_entry] == 1'b0);
  assign buffer_capture[1] = capture_done & (entry_buffer[capture_entry] == 1'b1);


  // entry state
  logic [TRACKER_ENTRIES-1:0] entry_freed;

  for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_entry
    logic [2:0] index;
    logic       is_snoop_done;
    logic       is_convert_target;

    assign index = 3'(entry);
    assign is_snoop_done = snoop_done & (snoop_done_entry == index);
    assign is_convert_target = convert_accepted & (p2_convert_entry == index);

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_state[entry] <= ENTRY_FREE;
      end else begin
        case (entry_state[entry])
          ENTRY_FREE: begin
            if (snoop_move & (snoop_slot == index)) begin
              entry_state[entry] <= ENTRY_SNOOP_WAIT;
            end else if (alloc_miss & (miss_entry == index)) begin
              entry_state[entry] <= ENTRY_READ;
            end else if (alloc_writeback & (writeback_entry == index)) begin
              entry_state[entry] <= ENTRY_WB_CAPTURE;
            end
          end
          ENTRY_READ: begin
            if (request_load & (request_entry == index)) begin
              entry_state[entry] <= ENTRY_READ_SENDING;
            end
          end
          ENTRY_READ_SENDING: begin
            if (request_sent) begin
              entry_state[entry] <= ENTRY_FILL_WAIT;
            end
          end
          ENTRY_FILL_WAIT: begin
            if (response_fill & (response_entry == index)) begin
              entry_state[entry] <= ENTRY_FILL_READY;
            end
          end
          ENTRY_FILL_READY: begin
            if (fill_grant & (fill_entry == index)) begin
              entry_state[entry] <= ENTRY_FILL_BUSY;
            end
          end
          ENTRY_FILL_BUSY: begin
            if (fill_done & (fill_done_entry == index)) begin
              entry_state[entry] <= ENTRY_FREE;
            end else if (fill_retry[entry]) begin
              entry_state[entry] <= ENTRY_FILL_READY;
            end
          end
          ENTRY_WB_CAPTURE: begin
            if (capture_done & (capture_entry == index)) begin
              entry_state[entry] <= ENTRY_WB_READY;
            end
          end
          ENTRY_WB_READY: begin
            if (request_load & (request_entry == index)) begin
              entry_state[entry] <= ENTRY_WB_SENDING;
            end
          end
          ENTRY_WB_SENDING: begin
            if (request_sent) begin
              entry_state[entry] <= entry_snoop_write[entry] ? ENTRY_FREE : ENTRY_WB_ACK;
            end
          end
          ENTRY_WB_ACK: begin
            if (response_ack & (response_entry == index)) begin
              entry_state[entry] <= ENTRY_FREE;
            end
          end
          ENTRY_SNOOP_WAIT: begin
            if (snoop_grant & (snoop_entry == index)) begin
              entry_state[entry] <= ENTRY_SNOOP_BUSY;
            end
          end
          ENTRY_SNOOP_BUSY: begin
            if (is_snoop_done) begin
              case (snoop_outcome)
                SNOOP_ANSWER_MISS, SNOOP_ANSWER_CLEAN: entry_state[entry] <= ENTRY_SNOOP_ANSWER;
                SNOOP_DIRTY: entry_state[entry] <= ENTRY_WB_CAPTURE;
                SNOOP_CONVERT: entry_state[entry] <= ENTRY_FREE;
                SNOOP_HOLD: entry_state[entry] <= release_event ? ENTRY_SNOOP_WAIT : ENTRY_SNOOP_HOLD;
                default: entry_state[entry] <= ENTRY_SNOOP_WAIT;
              endcase
            end else if (snoop_retry[entry]) begin
              entry_state[entry] <= ENTRY_SNOOP_WAIT;
            end
          end
          ENTRY_SNOOP_HOLD: begin
            if (release_event) begin
              entry_state[entry] <= ENTRY_SNOOP_WAIT;
            end
          end
          ENTRY_SNOOP_ANSWER: begin
            if (answer_load & (answer_entry == index)) begin
              entry_state[entry] <= ENTRY_SNOOP_SENDING;
            end
          end
          default: begin
            if (answer_sent) begin
              entry_state[entry] <= ENTRY_FREE;
            end
          end
        endcase
      end
    end

    assign entry_freed[entry] = !entry_free[entry] & (
        (fill_done & (fill_done_entry == index))
      | ((entry_state[entry] == ENTRY_WB_SENDING) & request_sent & entry_snoop_write[entry])
      | (response_ack & (response_entry == index))
      | (is_snoop_done & (snoop_outcome == SNOOP_CONVERT))
      | ((entry_state[entry] == ENTRY_SNOOP_SENDING) & answer_sent));

    // entry fields
    logic is_snoop_move;
    logic is_miss_alloc;
    logic is_writeback_alloc;
    logic is_merge;
    logic is_fill;

    assign is_snoop_move = snoop_move & (snoop_slot == index);
    assign is_miss_alloc = alloc_miss & (miss_entry == index);
    assign is_writeback_alloc = alloc_writeback & (writeback_entry == index);
    assign is_merge = merge_store & (merge_entry == index);
    assign is_fill = response_fill & (response_entry == index);

    // The wide fields load rarely, so they sit behind a clock gate.
    logic                   field_write;
    logic                   field_clock;
    logic [LINE_ADDR_W-1:0] addr_q;
    logic [1:0]             way_q;
    logic                   load_q;
    logic [XLAT_PTR_W-1:0]  pointer_q;
    logic [LINE_BYTES-1:0]  mask_q;
    logic [DEV_ID_W-1:0]    id_q;
    logic                   snoop_write_q;

    assign field_write = is_snoop_move | is_miss_alloc | is_writeback_alloc | is_merge | is_convert_target;

    clock_gate u_field_gate (
      .clock       (clk),
      .enable      (field_write),
      .test_enable (scan_en),
      .gated_clock (field_clock)
    );

    always_ff @(posedge field_clock) begin
      if (is_snoop_move) begin
        addr_q <= snoop_in_addr;
      end else if (is_miss_alloc) begin
        addr_q <= alloc_addr;
      end else if (is_writeback_alloc) begin
        addr_q <= alloc_writeback_addr;
      end
    end

    always_ff @(posedge field_clock) begin
      if (is_miss_alloc) begin
        way_q <= alloc_way;
        load_q <= alloc_load;
      end
    end

    always_ff @(posedge field_clock) begin
      if (is_miss_alloc) begin
        pointer_q <= alloc_pointer;
        mask_q <= alloc_mask;
      end else if (is_merge) begin
        pointer_q <= merge_pointer;
        mask_q <= mask_q | merge_mask;
      end
    end

    // A snoop entry keeps its ID for the SNOOP_WRITE it may become.
    always_ff @(posedge field_clock) begin
      if (is_snoop_move) begin
        id_q <= DEV_ID_W'(snoop_in_id);
        snoop_write_q <= 1'b1;
      end else if (is_miss_alloc) begin
        id_q <= alloc_id;
      end else if (is_writeback_alloc) begin
        snoop_write_q <= 1'b0;
      end else if (is_convert_target) begin
        id_q <= entry_id[snoop_done_entry];
        snoop_write_q <= 1'b1;
      end
    end

    assign entry_addr[entry] = addr_q;
    assign entry_way[entry] = way_q;
    assign entry_load[entry] = load_q;
    assign entry_pointer[entry] = pointer_q;
    assign entry_mask[entry] = mask_q;
    assign entry_id[entry] = id_q;
    assign entry_snoop_write[entry] = snoop_write_q;

    always_ff @(posedge clk) begin
      if (is_writeback_alloc | is_snoop_done) begin
        entry_buffer[entry] <= writeback_buffer;
      end else if (is_fill) begin
        entry_buffer[entry] <= response_slot_q;
      end
    end

    always_ff @(posedge clk) begin
      if (is_fill) begin
        entry_error[entry] <= response_error_q;
      end
      if (is_snoop_done) begin
        entry_clean[entry] <= snoop_outcome == SNOOP_ANSWER_CLEAN;
      end
    end

    assign entry_fill_buffer[entry] = entry_buffer[entry];
  end

  // write-back buffer occupancy
  always_comb begin
    buffer_freed = '0;
    if (request_transfer & (host_req_op != HOST_OP_READ_LINE)) begin
      buffer_freed[entry_buffer[sending_entry]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_busy <= '0;
    end else begin
      buffer_busy <= (buffer_busy & ~buffer_freed) | (buffer_take ? (buffer_busy[0] ? 2'b10 : 2'b01) : 2'b00);
    end
  end

  // Releases are registered, so the host ready inputs end at this flop
  // rather than in the entry states. A hold decided one cycle before a
  // release is still cleared, one cycle later.
  always_ff @(posedge clk) begin
    if (reset) begin
      release_event <= 1'b0;
    end else begin
      release_event <= (|entry_freed) | (|buffer_freed);
    end
  end


endmodule
