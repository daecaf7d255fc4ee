// Device request queue and response register. Requests enter a four-entry
// queue in acceptance order and issue from it in that order, or straight from
// the pins when no earlier request waits. An entry is freed when its request
// enters P3, and a cancelled request rewinds the issue point to its own entry,
// so younger entries issue again behind it.

module dev_port
  import ioc_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // device request
  input  logic                         dev_req_valid,
  output logic                         dev_req_ready,
  input  logic [DEV_ID_W-1:0]          dev_req_id,
  input  logic [1:0]                   dev_req_op,
  input  logic [LINE_ADDR_W-1:0]       dev_req_addr,
  input  logic [PASID_W-1:0]           dev_req_pasid,
  input  logic [VPN_W-1:0]             dev_req_vpn,
  input  logic [LINE_BITS-1:0]         dev_req_data,
  input  logic [LINE_BYTES-1:0]        dev_req_mask,

  // device response
  output logic                         dev_rsp_valid,
  output logic [DEV_ID_W-1:0]          dev_rsp_id,
  output logic [1:0]                   dev_rsp_status,
  output logic [LINE_BITS-1:0]         dev_rsp_data,

  // issue
  output logic                         issue_valid,
  output logic [1:0]                   issue_index,
  output logic [1:0]                   issue_op,
  output logic [LINE_ADDR_W-1:0]       issue_addr,
  output logic                         issue_partial,
  input  logic                         issue_grant,
  input  logic                         rewind,
  input  logic [1:0]                   rewind_index,
  input  logic                         reissue,
  input  logic [1:0]                   reissue_index,
  input  logic                         release_entry,

  // shootdown range
  input  logic                         range_active,
  input  logic [PASID_W-1:0]           range_pasid,
  input  logic [VPN_W-1:0]             range_vpn,
  input  logic [VPN_W-1:0]             range_page_mask,

  // entry reads by stage
  input  logic [1:0]                   p1_index,
  output logic [PASID_W-1:0]           p1_pasid,
  output logic [VPN_W-1:0]             p1_vpn,
  input  logic [1:0]                   p2_index,
  output logic [PASID_W-1:0]           p2_pasid,
  output logic [VPN_W-1:0]             p2_vpn,
  output logic [DEV_ID_W-1:0]          p2_id,
  output logic [LINE_BYTES-1:0]        p2_mask,
  output logic                         p2_stale,
  input  logic [1:0]                   p3_index,
  output logic [LINE_BITS-1:0]         p3_store_data,
  output logic [LINE_BYTES-1:0]        p3_store_mask,

  // response, loaded at the end of P4
  input  logic                         response_valid,
  input  logic [DEV_ID_W-1:0]          response_id,
  input  logic [1:0]                   response_status,
  input  logic                         response_read_data,
  input  logic                         response_overlay_data,
  input  logic [LINE_BITS-1:0]         read_data,
  input  logic [LINE_BITS-1:0]         overlay_data
);

  // queue pointers: issued entries run from head, waiting ones follow them
  logic [1:0] head;
  logic [2:0] count;
  logic [2:0] issued;
  logic [1:0] tail;
  logic       accept;
  logic       waiting;

  assign tail = head + count[1:0];
  assign accept = dev_req_valid & dev_req_ready;
  assign waiting = count != issued;

  logic [1:0] head_next;
  logic [2:0] count_next;
  logic [2:0] issued_next;

  always_comb begin
    head_next = head + {1'b0, release_entry};
    count_next = count + {2'd0, accept} - {2'd0, release_entry};
    if (rewind) begin
      issued_next = {1'b0, rewind_index - head_next} + {2'd0, issue_grant};
    end else begin
      issued_next = issued + {2'd0, issue_grant} - {2'd0, release_entry};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      count <= '0;
      issued <= '0;
      dev_req_ready <= 1'b0;
    end else begin
      head <= head_next;
      count <= count_next;
      issued <= issued_next;
      dev_req_ready <= count_next != 3'd4;
    end
  end

  // entries
  logic [QUEUE_ENTRIES-1:0][DEV_ID_W-1:0]    entry_id;
  logic [QUEUE_ENTRIES-1:0][1:0]             entry_op;
  logic [QUEUE_ENTRIES-1:0][LINE_ADDR_W-1:0] entry_addr;
  logic [QUEUE_ENTRIES-1:0][PASID_W-1:0]     entry_pasid;
  logic [QUEUE_ENTRIES-1:0][VPN_W-1:0]       entry_vpn;
  logic [QUEUE_ENTRIES-1:0][LINE_BITS-1:0]   entry_data;
  logic [QUEUE_ENTRIES-1:0][LINE_BYTES-1:0]  entry_mask;
  logic [QUEUE_ENTRIES-1:0]                  entry_partial;
  logic [QUEUE_ENTRIES-1:0]                  entry_stale;
  logic                                      request_partial;
  logic                                      request_in_range;

  assign request_partial = (dev_req_op == DEV_OP_STORE) & !(&dev_req_mask);
  assign request_in_range = (dev_req_pasid == range_pasid) & (((dev_req_vpn ^ range_vpn) & range_page_mask) == '0);

  for (genvar entry = 0; entry < QUEUE_ENTRIES; entry++) begin : g_entry
    logic                   entry_write;
    logic                   entry_clock;
    logic [DEV_ID_W-1:0]    id_q;
    logic [1:0]             op_q;
    logic [LINE_ADDR_W-1:0] addr_q;
    logic [PASID_W-1:0]     pasid_q;
    logic [VPN_W-1:0]       vpn_q;
    logic [LINE_BITS-1:0]   data_q;
    logic [LINE_BYTES-1:0]  mask_q;
    logic                   partial_q;
    logic                   arrived_stale_q;

    assign entry_write = accept & (tail == 2'(entry));

    clock_gate u_entry_gate (
      .clock       (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      id_q <= dev_req_id;
      op_q <= dev_req_op;
      addr_q <= dev_req_addr;
      pasid_q <= dev_req_pasid;
      vpn_q <= dev_req_vpn;
      data_q <= dev_req_data;
      mask_q <= dev_req_mask;
      partial_q <= request_partial;
      arrived_stale_q <= range_active & request_in_range;
    end

    assign entry_id[entry] = id_q;
    assign entry_op[entry] = op_q;
    assign entry_addr[entry] = addr_q;
    assign entry_pasid[entry] = pasid_q;
    assign entry_vpn[entry] = vpn_q;
    assign entry_data[entry] = data_q;
    assign entry_mask[entry] = mask_q;
    assign entry_partial[entry] = partial_q;

    // A request that meets an active shootdown range carries a revoked
    // physical address, so it is marked and later answered RETRANSLATE. The
    // mark of a request accepted inside the range is kept on the entry's
    // gated clock, off the path from the request pins.
    logic stored_in_range;
    logic held_stale_q;

    assign stored_in_range = (pasid_q == range_pasid) & (((vpn_q ^ range_vpn) & range_page_mask) == '0);

    always_ff @(posedge clk) begin
      if (reset) begin
        held_stale_q <= 1'b0;
      end else if (entry_write) begin
        held_stale_q <= 1'b0;
      end else if (range_active & stored_in_range) begin
        held_stale_q <= 1'b1;
      end
    end

    assign entry_stale[entry] = arrived_stale_q | held_stale_q;
  end

  // issue candidate: a request cancelled in this cycle, else the oldest
  // waiting entry, else the request at the pins
  logic [1:0] waiting_index;
  logic       from_entry;

  assign waiting_index = reissue ? reissue_index : head + issued[1:0];
  assign from_entry = reissue | waiting;
  assign issue_valid = from_entry | accept;
  assign issue_index = from_entry ? waiting_index : tail;
  assign issue_op = from_entry ? entry_op[waiting_index] : dev_req_op;
  assign issue_addr = from_entry ? entry_addr[waiting_index] : dev_req_addr;
  assign issue_partial = from_entry ? entry_partial[waiting_index] : request_partial;

  // entry reads
  assign p1_pasid = entry_pasid[p1_index];
  assign p1_vpn = entry_vpn[p1_index];
  assign p2_pasid = entry_pasid[p2_index];
  assign p2_vpn = entry_vpn[p2_index];
  assign p2_id = entry_id[p2_index];
  assign p2_mask = entry_mask[p2_index];
  assign p2_stale = entry_stale[p2_index];
  assign p3_store_data = entry_data[p3_index];
  assign p3_store_mask = entry_mask[p3_index];

  // response register
  logic response_clock;

  clock_gate u_response_gate (
    .clock       (clk),
    .enable      (response_valid),
    .test_enable (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      dev_rsp_valid <= 1'b0;
    end else begin
      dev_rsp_valid <= response_valid;
    end
  end

  always_ff @(posedge response_clock) begin
    dev_rsp_id <= response_id;
    dev_rsp_status <= response_status;
    dev_rsp_data <= ({LINE_BITS{response_read_data}} & read_data) | ({LINE_BITS{response_overlay_data}} & overlay_data);
  end

endmodule
