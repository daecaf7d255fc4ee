// Guadiana-IOC top-level testbench

`timescale 1ns/1ps

module guadiana_ioc_tb;

  import ioc_ref_model::*;

  // register addresses
  localparam bit [7:0] CSR_ID = 8'h00;
  localparam bit [7:0] CSR_CONTROL = 8'h04;
  localparam bit [7:0] CSR_STATUS = 8'h08;
  localparam bit [7:0] CSR_TAG_ERROR_LOG = 8'h0C;
  localparam bit [7:0] CSR_HIT_COUNT = 8'h10;
  localparam bit [7:0] CSR_MISS_COUNT = 8'h14;
  localparam bit [7:0] CSR_WRITEBACK_COUNT = 8'h18;
  localparam bit [7:0] CSR_SNOOP_COUNT = 8'h1C;
  localparam bit [7:0] CSR_SHOOTDOWN_COUNT = 8'h20;
  localparam bit [7:0] CSR_CORRECTED_COUNT = 8'h24;
  localparam bit [7:0] CSR_UNCORRECTABLE_COUNT = 8'h28;
  localparam bit [7:0] CSR_DROPPED_RESPONSE_COUNT = 8'h2C;
  localparam bit [7:0] CSR_LOST_STORE_COUNT = 8'h30;
  localparam bit [31:0] ID_VALUE = 32'h494F_4301;

  localparam longint RUN_LIMIT = 60000;
  localparam int STALL_LIMIT = 4000;

  // clocks
  real period_ns = 1.142857;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The register clock starts at an odd offset so that its edges never
  // line up with core edges.
  initial begin
    #3.217;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // design ports
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         dev_req_valid = 1'b0;
  logic         dev_req_ready;
  logic [7:0]   dev_req_id = '0;
  logic [1:0]   dev_req_op = '0;
  logic [51:6]  dev_req_addr = '0;
  logic [19:0]  dev_req_pasid = '0;
  logic [44:0]  dev_req_vpn = '0;
  logic [511:0] dev_req_data = '0;
  logic [63:0]  dev_req_mask = '0;
  logic         dev_rsp_valid;
  logic [7:0]   dev_rsp_id;
  logic [1:0]   dev_rsp_status;
  logic [511:0] dev_rsp_data;
  logic         host_req_valid;
  logic         host_req_ready = 1'b0;
  logic [1:0]   host_req_op;
  logic [3:0]   host_req_tag;
  logic [51:6]  host_req_addr;
  logic [511:0] host_req_data;
  logic         host_rsp_valid = 1'b0;
  logic         host_rsp_ready;
  logic         host_rsp_op = 1'b0;
  logic [3:0]   host_rsp_tag = '0;
  logic         host_rsp_error = 1'b0;
  logic [511:0] host_rsp_data = '0;
  logic         host_snp_valid = 1'b0;
  logic         host_snp_ready;
  logic [3:0]   host_snp_id = '0;
  logic [51:6]  host_snp_addr = '0;
  logic         host_snp_rsp_valid;
  logic         host_snp_rsp_ready = 1'b0;
  logic [3:0]   host_snp_rsp_id;
  logic [1:0]   host_snp_rsp_status;
  logic         sd_req_valid = 1'b0;
  logic         sd_req_ready;
  logic [19:0]  sd_req_pasid = '0;
  logic [44:0]  sd_req_vpn = '0;
  logic [5:0]   sd_req_size = '0;
  logic         sd_ack_valid;
  logic         csr_req = 1'b0;
  logic         csr_we = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  guadiana_ioc dut (.*);

  typedef class bench_sequences;

  reference_model model;
  bench_sequences seq;
  string test_name = "workload";
  int runs_after = 0;
  longint cycle = 0;
  event edge_done;
  event reg_edge_done;

  // Own generator, so that every simulator draws the same stimulus
  longint unsigned rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return rand_range(0, 99) < percent;
  endfunction

  function automatic byte_mask_t rand_mask();
    byte_mask_t value;
    value = {rand32(), rand32()};
    case (rand_range(0, 7))
      0: value = value & {rand32(), rand32()};
      1: value = 64'd1 << rand_range(0, 63);
      2: value = '0;
      default: ;
    endcase
    return value;
  endfunction

  function automatic line_addr_t line_at(int set, longint tag_value);
    return {tag_value[38:0], set[6:0]};
  endfunction

  function automatic xlat_t xl(int pasid, longint vpn);
    xlat_t x;
    x.pasid = pasid[19:0];
    x.vpn = vpn[44:0];
    return x;
  endfunction

  // ---------------------------------------------------------------
  // Agents
  // ---------------------------------------------------------------

  typedef struct {
    bit [7:0] id;
    bit [1:0] op;
    line_addr_t addr;
    xlat_t xlat;
    line_t data;
    byte_mask_t mask;
  } dev_request_t;

  typedef struct {
    bit op;
    bit [3:0] tag;
    bit error;
    line_addr_t addr;
    longint due;
    bit late;
  } host_response_t;

  typedef struct {
    bit [3:0] id;
    line_addr_t addr;
    line_t data;
    byte_mask_t mask;
    int stores_ahead;
  } snoop_t;

  typedef struct {
    bit [19:0] pasid;
    bit [44:0] vpn;
    bit [5:0] size;
  } shootdown_t;

  // device port
  dev_request_t dev_queue[$];
  dev_request_t dev_current = '{default: 0};
  bit dev_driving = '0;
  int dev_gap_max = 0;
  int dev_gap = '0;
  bit id_used [256] = '{default: 0};
  int next_id = '0;
  longint accept_edge [256] = '{default: 0};
  longint response_edge [256] = '{default: 0};
  bit [1:0] response_status [256] = '{default: 0};
  line_t response_data [256];

  // host link
  host_response_t host_work[$];
  host_response_t host_current = '{default: 0};
  bit host_rsp_driving = '0;
  int host_latency_min = 2;
  int host_latency_max = 8;
  int host_req_ready_percent = 100;
  int host_snp_rsp_ready_percent = 100;
  int fill_error_percent = 0;
  bit hold_host_req = '0;
  bit hold_snoop_rsp = '0;
  bit hold_fill [line_addr_t];
  bit hold_ack [line_addr_t];
  bit hold_all_fills = '0;
  bit error_fill [line_addr_t];
  longint fill_edges[$];
  longint last_read_line_edge [line_addr_t];
  longint last_write_line_edge [line_addr_t];
  longint last_fill_edge [line_addr_t];
  line_t last_write_line_data [line_addr_t];
  int line_writes [line_addr_t];
  longint first_read_line_shown [line_addr_t];
  longint last_snoop_answer_edge = '0;
  longint last_snoop_write_edge = '0;
  longint last_snoop_accept_edge = '0;
  bit [3:0] last_snoop_answer_id = '0;
  int host_sent_read_lines = '0;
  int host_sent_write_lines = '0;

  // snoop source
  snoop_t snoop_queue[$];
  snoop_t snoop_current = '{default: 0};
  bit snoop_driving = '0;
  bit snoop_id_used [16] = '{default: 0};

  // shootdown source
  shootdown_t sd_queue[$];
  shootdown_t sd_current = '{default: 0};
  bit sd_driving = '0;
  longint sd_accept_edge = '0;
  longint sd_ack_edge = '0;

  // state seen at the previous edge
  int open_ops_before = '0;
  int open_snoops_before = '0;
  bit sd_active_before = '0;
  bit prev_host_req_valid = '0;
  bit prev_host_req_ready = '0;
  bit [1:0] prev_host_req_op = '0;
  bit [3:0] prev_host_req_tag = '0;
  bit [45:0] prev_host_req_addr = '0;
  bit [511:0] prev_host_req_data = '0;
  bit prev_snp_rsp_valid = '0;
  bit prev_snp_rsp_ready = '0;
  bit [3:0] prev_snp_rsp_id = '0;
  bit [1:0] prev_snp_rsp_status = '0;

  // resets: edge k is the first edge that sees the pin low, edge m the
  // first that sees it high again
  bit core_pin_low = '0;
  longint core_edge_k = -100;
  longint core_edge_m = -100;
  realtime core_reset_start_time = 0.0;
  realtime core_reset_end_time = -1.0;
  bit reg_pin_low = '0;
  longint reg_cycle = 0;
  longint reg_edge_k = -100;
  longint reg_edge_m = -100;

  // +trace prints every transfer
  bit trace = '0;

  // watchdog
  longint last_progress = 0;
  bit random_traffic = '0;

  function automatic void bench_fail(string message);
    model.fail(message);
  endfunction

  function automatic void reset_agents();
    dev_queue.delete();
    dev_driving = 0;
    for (int i = 0; i < 256; i++)
      id_used[i] = 0;
    host_work.delete();
    host_rsp_driving = 0;
    snoop_queue.delete();
    snoop_driving = 0;
    for (int i = 0; i < 16; i++)
      snoop_id_used[i] = 0;
    sd_queue.delete();
    sd_driving = 0;
    fill_edges.delete();
  endfunction

  function automatic bit agents_idle();
    return dev_queue.size() == 0 && !dev_driving && host_work.size() == 0 && !host_rsp_driving &&
           snoop_queue.size() == 0 && !snoop_driving && sd_queue.size() == 0 && !sd_driving &&
           model.open_device_ops() == 0 && model.host_idle() && !model.sd_active();
  endfunction

  // ---------------------------------------------------------------
  // Core clock edge: checks, model calls, then the next inputs
  // ---------------------------------------------------------------

  bit in_reset_window = '0;
  bit reset_outputs_due = '0;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    model.cycle = cycle;

    // core reset pin
    if (!core_rst_n && !core_pin_low) begin
      core_pin_low = 1;
      core_edge_k = cycle;
      core_edge_m = -100;
      core_reset_start_time = $realtime;
      core_reset_end_time = -1.0;
      reset_agents();
      model.core_reset();
    end else if (core_rst_n && core_pin_low) begin
      core_pin_low = 0;
      core_edge_m = cycle;
    end
    if (core_edge_m >= 0 && cycle == core_edge_m + 2)
      core_reset_end_time = $realtime;
    in_reset_window = core_pin_low || cycle <= core_edge_m + 2;
    reset_outputs_due = core_edge_k >= 0 && cycle >= core_edge_k + 3 && in_reset_window;

    if (reset_outputs_due) begin
      if ({dev_req_ready, dev_rsp_valid, host_req_valid, host_rsp_ready, host_snp_ready,
           host_snp_rsp_valid, sd_req_ready, sd_ack_valid} !== 8'd0)
        bench_fail($sformatf("core reset: handshake outputs %b, expected all low",
                             {dev_req_ready, dev_rsp_valid, host_req_valid, host_rsp_ready, host_snp_ready,
                              host_snp_rsp_valid, sd_req_ready, sd_ack_valid}));
    end else if (cycle == core_edge_m + 3) begin
      if ({dev_req_ready, host_rsp_ready, host_snp_ready, sd_req_ready} !== 4'b1111)
        bench_fail($sformatf("first cycle after core reset: readies %b, expected 1111",
                             {dev_req_ready, host_rsp_ready, host_snp_ready, sd_req_ready}));
    end

    if (!in_reset_window)
      check_and_record();
    else
      lose_transfers();

    drive_inputs();

    open_ops_before = model.open_device_ops();
    open_snoops_before = model.snoops.size();
    sd_active_before = model.sd_active();
    prev_host_req_valid = host_req_valid;
    prev_host_req_ready = host_req_ready;
    prev_host_req_op = host_req_op;
    prev_host_req_tag = host_req_tag;
    prev_host_req_addr = host_req_addr;
    prev_host_req_data = host_req_data;
    prev_snp_rsp_valid = host_snp_rsp_valid;
    prev_snp_rsp_ready = host_snp_rsp_ready;
    prev_snp_rsp_id = host_snp_rsp_id;
    prev_snp_rsp_status = host_snp_rsp_status;

    // watchdog
    if (cycle > RUN_LIMIT)
      abort_run($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));
    if (!agents_idle() && cycle - last_progress > STALL_LIMIT)
      abort_run($sformatf("watchdog: no transfer for %0d cycles with work open", STALL_LIMIT));

    -> edge_done;
  end

  // Transfers at edges k to k+2 of a core reset are lost, so the agents
  // move on and the model hears nothing.
  function automatic void lose_transfers();
    if (dev_driving && dev_req_valid && dev_req_ready === 1'b1) begin
      dev_driving = 0;
      id_used[dev_current.id] = 0;
    end
    if (host_rsp_driving && host_rsp_valid && host_rsp_ready === 1'b1)
      host_rsp_driving = 0;
    if (snoop_driving && host_snp_valid && host_snp_ready === 1'b1) begin
      snoop_driving = 0;
      snoop_id_used[snoop_current.id] = 0;
    end
    if (sd_driving && sd_req_valid && sd_req_ready === 1'b1)
      sd_driving = 0;
  endfunction

  function automatic void check_and_record();
    bit dev_accepted = dev_req_valid && dev_req_ready;
    bit host_sent = host_req_valid && host_req_ready;
    bit snoop_answered = host_snp_rsp_valid && host_snp_rsp_ready;
    bit host_answered = host_rsp_valid && host_rsp_ready;
    bit sd_accepted = sd_req_valid && sd_req_ready;
    bit snoop_accepted = host_snp_valid && host_snp_ready;

    if ($isunknown({dev_req_ready, dev_rsp_valid, host_req_valid, host_rsp_ready, host_snp_ready,
                    host_snp_rsp_valid, sd_req_ready, sd_ack_valid}))
      bench_fail("a handshake output is unknown outside reset");

    // valid held until the transfer
    if (prev_host_req_valid && !prev_host_req_ready) begin
      if (!host_req_valid)
        bench_fail("host_req_valid dropped before the transfer");
      else if (host_req_op != prev_host_req_op || host_req_tag != prev_host_req_tag ||
               host_req_addr != prev_host_req_addr || host_req_data != prev_host_req_data)
        bench_fail("host request payload changed while waiting for host_req_ready");
    end
    if (prev_snp_rsp_valid && !prev_snp_rsp_ready) begin
      if (!host_snp_rsp_valid)
        bench_fail("host_snp_rsp_valid dropped before the transfer");
      else if (host_snp_rsp_id != prev_snp_rsp_id || host_snp_rsp_status != prev_snp_rsp_status)
        bench_fail("snoop response payload changed while waiting for host_snp_rsp_ready");
    end

    // readies
    if (!dev_req_ready && open_ops_before < 4)
      bench_fail($sformatf("dev_req_ready low with %0d requests open, so an entry was free", open_ops_before));
    if (model.timing_ready_known() && dev_req_ready != model.timing_ready())
      bench_fail($sformatf("dev_req_ready %0d, the issue timing gives %0d", dev_req_ready, !dev_req_ready));
    if (sd_req_ready != (!sd_active_before || sd_ack_valid))
      bench_fail($sformatf("sd_req_ready %0d with a shootdown %s and sd_ack_valid %0d", sd_req_ready,
                           sd_active_before ? "in progress" : "not in progress", sd_ack_valid));
    if (!host_snp_ready && open_snoops_before == 0)
      bench_fail("host_snp_ready low with no snoop open");
    while (fill_edges.size() != 0 && fill_edges[0] < cycle - 16)
      void'(fill_edges.pop_front());
    if (!host_rsp_ready && fill_edges.size() < 2)
      bench_fail("host_rsp_ready low without two recent fills");

    if (trace)
      trace_transfers();
    if (host_req_valid && host_req_op == HOST_READ_LINE && !(prev_host_req_valid && !prev_host_req_ready))
      first_read_line_shown[host_req_addr] = cycle;
    if (dev_rsp_valid)
      device_response();
    if (host_sent)
      host_request();
    if (snoop_answered) begin
      last_progress = cycle;
      last_snoop_answer_edge = cycle;
      last_snoop_answer_id = host_snp_rsp_id;
      model.snoop_answer(host_snp_rsp_id, host_snp_rsp_status);
      snoop_id_used[host_snp_rsp_id] = 0;
    end
    if (sd_ack_valid) begin
      sd_ack_edge = cycle;
      model.sd_ack();
      last_progress = cycle;
    end
    if (host_answered && host_rsp_driving) begin
      last_progress = cycle;
      if (host_current.op == 1'b0) begin
        fill_edges.push_back(cycle);
        last_fill_edge[host_current.addr] = cycle;
      end
      model.host_response(host_current.op, host_current.tag, host_current.error);
      host_rsp_driving = 0;
    end
    if (sd_accepted && sd_driving) begin
      sd_accept_edge = cycle;
      model.sd_accept(sd_current.pasid, sd_current.vpn, sd_current.size);
      sd_driving = 0;
      last_progress = cycle;
    end
    if (snoop_accepted && snoop_driving) begin
      last_snoop_accept_edge = cycle;
      model.snoop_accept(snoop_current.id, snoop_current.addr, snoop_current.data, snoop_current.mask,
                         snoop_current.stores_ahead);
      snoop_driving = 0;
      last_progress = cycle;
    end
    if (dev_accepted && dev_driving) begin
      accept_edge[dev_current.id] = cycle;
      void'(model.dev_accept(dev_current.id, dev_current.op, dev_current.addr, dev_current.xlat,
                             dev_current.data, dev_current.mask));
      dev_driving = 0;
      last_progress = cycle;
    end
  endfunction

  longint response_log[$];
  bit logging_responses = '0;

  function automatic void trace_transfers();
    if (dev_rsp_valid)
      $display("%0d rsp id %0d status %0d data %h", cycle, dev_rsp_id, dev_rsp_status, dev_rsp_data[31:0]);
    if (host_req_valid && host_req_ready)
      $display("%0d host %s tag %0d line %h data %h", cycle, op_name(host_req_op), host_req_tag,
               host_req_addr, host_req_data[31:0]);
    if (host_snp_rsp_valid && host_snp_rsp_ready)
      $display("%0d snoop answer id %0d status %0d", cycle, host_snp_rsp_id, host_snp_rsp_status);
    if (sd_ack_valid)
      $display("%0d sd ack", cycle);
    if (host_rsp_valid && host_rsp_ready)
      $display("%0d host %s tag %0d error %0d", cycle, host_rsp_op ? "WRITE_ACK" : "FILL", host_rsp_tag,
               host_rsp_error);
    if (sd_req_valid && sd_req_ready)
      $display("%0d sd accept pasid %h vpn %h size %0d", cycle, sd_req_pasid, sd_req_vpn, sd_req_size);
    if (host_snp_valid && host_snp_ready)
      $display("%0d snoop accept id %0d line %h", cycle, host_snp_id, host_snp_addr);
    if (dev_req_valid && dev_req_ready)
      $display("%0d accept id %0d op %0d line %h pasid %h vpn %h mask %h", cycle, dev_req_id, dev_req_op,
               dev_req_addr, dev_req_pasid, dev_req_vpn, dev_req_mask);
    if (!dev_req_ready)
      $display("%0d dev_req_ready low", cycle);
  endfunction

  function automatic void device_response();
    bit [7:0] id = dev_rsp_id;
    last_progress = cycle;
    if (logging_responses)
      response_log.push_back(cycle);
    if (model.id_busy(id)) begin
      response_edge[id] = cycle;
      response_status[id] = dev_rsp_status;
      response_data[id] = dev_rsp_data;
      id_used[id] = 0;
    end
    model.dev_response(dev_rsp_id, dev_rsp_status, dev_rsp_data);
  endfunction

  // The host answers READ_LINE with a FILL and WRITE_LINE with a
  // WRITE_ACK after its latency.
  function automatic void host_request();
    host_response_t h;
    line_addr_t addr = host_req_addr;
    last_progress = cycle;
    model.host_request(host_req_op, host_req_tag, addr, host_req_data);
    if (host_req_op == HOST_SNOOP_WRITE) begin
      snoop_id_used[host_req_tag] = 0;
      last_snoop_write_edge = cycle;
      line_writes[addr] = line_writes.exists(addr) ? line_writes[addr] + 1 : 1;
      return;
    end
    if (host_req_op == HOST_READ_LINE) begin
      host_sent_read_lines++;
      last_read_line_edge[addr] = cycle;
    end else if (host_req_op == HOST_WRITE_LINE) begin
      host_sent_write_lines++;
      last_write_line_edge[addr] = cycle;
      last_write_line_data[addr] = host_req_data;
      line_writes[addr] = line_writes.exists(addr) ? line_writes[addr] + 1 : 1;
    end else begin
      return;
    end
    h.op = (host_req_op == HOST_WRITE_LINE);
    h.tag = host_req_tag;
    h.addr = addr;
    h.due = cycle + rand_range(host_latency_min, host_latency_max);
    h.late = 0;
    h.error = 0;
    if (!h.op && error_fill.exists(addr)) begin
      h.error = 1;
      error_fill.delete(addr);
    end
    host_work.push_back(h);
  endfunction

  // A failed fill drops the stores merged into its line, and which stores
  // merged is known only when none is in flight. Random failed fills
  // therefore go to lines with no request near, and the lines are then
  // left alone for a while.
  longint quarantine [line_addr_t];

  function automatic bit line_queued(line_addr_t addr);
    if (dev_driving && dev_current.addr == addr)
      return 1;
    foreach (dev_queue[i])
      if (dev_queue[i].addr == addr)
        return 1;
    return 0;
  endfunction

  function automatic bit snoop_queued(line_addr_t addr);
    if (snoop_driving && snoop_current.addr == addr)
      return 1;
    foreach (snoop_queue[i])
      if (snoop_queue[i].addr == addr)
        return 1;
    return 0;
  endfunction

  function automatic bit random_error_allowed(line_addr_t addr);
    return model.fill_error_allowed(addr) && !line_queued(addr);
  endfunction

  function automatic bit quarantined(line_addr_t addr);
    return quarantine.exists(addr) && quarantine[addr] > cycle;
  endfunction

  function automatic bit response_held(host_response_t h);
    if (h.late)
      return 0;
    if (h.op == 1'b0)
      return hold_all_fills || hold_fill.exists(h.addr);
    return hold_ack.exists(h.addr);
  endfunction

  function automatic void drive_inputs();
    // device requests
    if (random_traffic)
      seq.random_step();
    if (dev_gap > 0)
      dev_gap--;
    if (!dev_driving && dev_queue.size() != 0 && dev_gap == 0) begin
      dev_current = dev_queue.pop_front();
      dev_driving = 1;
      dev_gap = rand_range(0, dev_gap_max);
    end
    dev_req_valid <= dev_driving;
    if (dev_driving) begin
      dev_req_id <= dev_current.id;
      dev_req_op <= dev_current.op;
      dev_req_addr <= dev_current.addr;
      dev_req_pasid <= dev_current.xlat.pasid;
      dev_req_vpn <= dev_current.xlat.vpn;
      dev_req_data <= dev_current.data;
      dev_req_mask <= dev_current.mask;
    end

    // host request channel
    host_req_ready <= !hold_host_req && chance(host_req_ready_percent);

    // host response channel
    if (!host_rsp_driving) begin
      foreach (host_work[i]) begin
        if (!host_rsp_driving && host_work[i].due <= cycle && !response_held(host_work[i])) begin
          host_current = host_work[i];
          host_work.delete(i);
          host_rsp_driving = 1;
          if (host_current.op == 1'b0 && !host_current.late && fill_error_percent != 0 &&
              chance(fill_error_percent) && random_error_allowed(host_current.addr))
            host_current.error = 1;
          if (host_current.error)
            quarantine[host_current.addr] = cycle + 32;
          host_rsp_op <= host_current.op;
          host_rsp_tag <= host_current.tag;
          host_rsp_error <= host_current.error;
          if (host_current.op == 1'b0 && !host_current.error && !host_current.late)
            host_rsp_data <= model.host_line(host_current.addr);
          else
            host_rsp_data <= seq.rand_line();
        end
      end
    end
    host_rsp_valid <= host_rsp_driving;

    // snoops
    if (!snoop_driving && snoop_queue.size() != 0) begin
      snoop_current = snoop_queue.pop_front();
      snoop_driving = 1;
      host_snp_id <= snoop_current.id;
      host_snp_addr <= snoop_current.addr;
    end
    host_snp_valid <= snoop_driving;
    host_snp_rsp_ready <= !hold_snoop_rsp && chance(host_snp_rsp_ready_percent);

    // shootdowns
    if (!sd_driving && sd_queue.size() != 0) begin
      sd_current = sd_queue.pop_front();
      sd_driving = 1;
      sd_req_pasid <= sd_current.pasid;
      sd_req_vpn <= sd_current.vpn;
      sd_req_size <= sd_current.size;
    end
    sd_req_valid <= sd_driving;
  endfunction

  // ---------------------------------------------------------------
  // Register clock edge
  // ---------------------------------------------------------------

  bit csr_ack_seen = '0;
  bit [31:0] csr_rdata_seen = '0;
  bit prev_csr_ack = '0;
  bit prev_csr_req = '0;
  bit [31:0] prev_csr_rdata = '0;
  longint csr_req_high_edge = -1;
  realtime csr_req_high_time = 0.0;
  longint csr_req_low_edge = -1;
  bit reg_window = '0;

  always @(posedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    if (!reg_rst_n && !reg_pin_low) begin
      reg_pin_low = 1;
      reg_edge_k = reg_cycle;
      reg_edge_m = -100;
    end else if (reg_rst_n && reg_pin_low) begin
      reg_pin_low = 0;
      reg_edge_m = reg_cycle;
    end
    reg_window = reg_pin_low || reg_cycle <= reg_edge_m + 2;
    csr_ack_seen = csr_ack;
    csr_rdata_seen = csr_rdata;

    if (reg_window) begin
      if (reg_cycle >= reg_edge_k + 3 && {csr_ack, csr_rdata} !== 33'd0)
        bench_fail($sformatf("register reset: csr_ack %b csr_rdata %h, expected zero", csr_ack, csr_rdata));
      csr_req_high_edge = -1;
      csr_req_low_edge = -1;
    end else begin
      if ($isunknown(csr_ack))
        bench_fail("csr_ack unknown outside reset");
      if (csr_ack && !prev_csr_ack && !prev_csr_req)
        bench_fail("csr_ack rose with no request");
      if (!csr_ack && prev_csr_ack && prev_csr_req)
        bench_fail("csr_ack fell while csr_req was still high");
      if (csr_ack && prev_csr_ack && csr_rdata != prev_csr_rdata)
        bench_fail("csr_rdata changed while csr_ack was high");
      if (csr_ack && !prev_csr_ack && core_reset_end_time < 0.0 && core_edge_k >= 0 &&
          $realtime > core_reset_start_time + 3.0 * period_ns + 20.0)
        bench_fail("csr_ack rose while the core was in reset");

      // Acknowledge within four edges, counted from the first edge that
      // samples the request. The register side takes none in the first
      // three cycles after its reset, and the core none in its own reset.
      if (csr_req && csr_req_high_edge < 0 && reg_cycle >= reg_edge_m + 5) begin
        csr_req_high_edge = reg_cycle;
        csr_req_high_time = $realtime;
      end
      if (!csr_req)
        csr_req_high_edge = -1;
      if (!csr_req && csr_ack && csr_req_low_edge < 0)
        csr_req_low_edge = reg_cycle;
      if (!csr_ack)
        csr_req_low_edge = -1;
      if (csr_req && !csr_ack && csr_req_high_edge >= 0 && reg_cycle > csr_req_high_edge + 4 &&
          core_settled_before(csr_req_high_time))
        bench_fail($sformatf("csr_ack not high %0d edges after csr_req", reg_cycle - csr_req_high_edge));
      if (csr_ack && !csr_req && csr_req_low_edge >= 0 && reg_cycle > csr_req_low_edge + 4)
        bench_fail($sformatf("csr_ack still high %0d edges after csr_req fell", reg_cycle - csr_req_low_edge));
    end
    prev_csr_ack = csr_ack;
    prev_csr_req = csr_req;
    prev_csr_rdata = csr_rdata;
    -> reg_edge_done;
  end

  // The acknowledge bound holds for a request first sampled with the core
  // out of reset. The register side of the core waits 31 core cycles after
  // its reset, so the bound starts there.
  function automatic bit core_settled_before(realtime when);
    return !core_pin_low && core_reset_end_time >= 0.0 &&
           core_reset_end_time + 31.0 * period_ns < when;
  endfunction

  // ---------------------------------------------------------------
  // Tag reads, counted by the tag SRAM model
  // ---------------------------------------------------------------

  int unsigned tag_reads_seen = '0;
  longint first_tag_read = -1;
  longint last_tag_read = -1;
  int tag_read_cycles = '0;
  bit tag_read_logging = '0;
  longint tag_read_log[$];

  always @(negedge core_clk) begin
    if (ioc_bench_pkg::tag_read_count != tag_reads_seen) begin
      tag_reads_seen = ioc_bench_pkg::tag_read_count;
      if (first_tag_read < 0)
        first_tag_read = cycle;
      last_tag_read = cycle;
      tag_read_cycles++;
      if (tag_read_logging)
        tag_read_log.push_back(cycle);
    end
  end

  function automatic void tag_reads_restart();
    first_tag_read = -1;
    last_tag_read = -1;
    tag_read_cycles = 0;
    tag_read_log.delete();
  endfunction

  function automatic void abort_run(string message);
    bench_fail(message);
    model.report();
    $display("BENCH FAIL");
    $error("bench run test=%s stopped: %s", test_name, message);
    $finish;
  endfunction
  // Stimulus and runs. They sit in a class so that each becomes a
  // routine of its own in Verilator, which otherwise inlines every task
  // into one process too large to compile in reasonable time.
  class bench_sequences;

    function line_t rand_line();
      line_t value;
      for (int i = 0; i < 16; i++)
        value[32*i +: 32] = rand32();
      return value;
    endfunction

    function bit [7:0] take_id();
      for (int i = 0; i < 256; i++) begin
        int candidate = (next_id + i) % 256;
        if (!id_used[candidate]) begin
          id_used[candidate] = 1;
          next_id = candidate + 1;
          return candidate[7:0];
        end
      end
      bench_fail("bench fault: no free request ID");
      return 8'd0;
    endfunction

    // Queues one device request and returns its ID.
    function bit [7:0] send(bit [1:0] op, line_addr_t addr, xlat_t xlat,
                                      line_t data = '0, byte_mask_t mask = '0);
      dev_request_t r;
      r.id = take_id();
      r.op = op;
      r.addr = addr;
      r.xlat = xlat;
      r.data = (op == OP_LOAD) ? '0 : data;
      r.mask = (op == OP_LOAD) ? '0 : mask;
      accept_edge[r.id] = -1;
      response_edge[r.id] = -1;
      dev_queue.push_back(r);
      return r.id;
    endfunction

    function bit [7:0] load(line_addr_t addr, xlat_t xlat);
      return send(OP_LOAD, addr, xlat);
    endfunction

    function bit [7:0] store(line_addr_t addr, xlat_t xlat, line_t data, byte_mask_t mask);
      return send(OP_STORE, addr, xlat, data, mask);
    endfunction

    function bit [7:0] store_full(line_addr_t addr, xlat_t xlat);
      return send(OP_STORE, addr, xlat, rand_line(), '1);
    endfunction

    function void snoop(line_addr_t addr, int stores_ahead = 0, byte_mask_t mask = '1, int chosen_id = -1);
      snoop_t s;
      int id = chosen_id;
      for (int i = 0; i < 16; i++)
        if (id < 0 && !snoop_id_used[i])
          id = i;
      if (snoop_id_used[id]) begin
        bench_fail($sformatf("bench fault: snoop ID %0d in use", id));
        return;
      end
      if (id < 0) begin
        bench_fail("bench fault: no free snoop ID");
        return;
      end
      snoop_id_used[id] = 1;
      s.id = id[3:0];
      s.addr = addr;
      s.data = rand_line();
      s.mask = mask;
      s.stores_ahead = stores_ahead;
      snoop_queue.push_back(s);
    endfunction

    function void shootdown(int pasid, longint vpn, int size);
      shootdown_t s;
      s.pasid = pasid[19:0];
      s.vpn = vpn[44:0];
      s.size = size[5:0];
      sd_queue.push_back(s);
    endfunction

    // a response the host sends for no request of this core lifetime
    function void late_response(bit op, bit [3:0] tag);
      host_response_t h;
      h.op = op;
      h.tag = tag;
      h.error = 0;
      h.due = cycle;
      h.late = 1;
      host_work.push_front(h);
    endfunction

    // ---------------------------------------------------------------
    // Register port master
    // ---------------------------------------------------------------

    int csr_accesses;

    task csr_access(bit write, bit [7:0] addr, bit [31:0] wdata, output bit [31:0] rdata,
                              input bit flush_write = 0);
      int edges = 0;
      @(reg_edge_done);
      csr_we <= write;
      csr_addr <= addr;
      csr_wdata <= wdata;
      csr_req <= 1'b1;
      do begin
        @(reg_edge_done);
        edges++;
      end while (!csr_ack_seen && edges < 200);
      if (!csr_ack_seen)
        abort_run($sformatf("register access to %h never acknowledged", addr));
      if (flush_write)
        model.flush_start();
      rdata = csr_rdata_seen;
      if (write && rdata != 0)
        bench_fail($sformatf("register write to %h returned %h, expected zero", addr, rdata));
      csr_req <= 1'b0;
      edges = 0;
      do begin
        @(reg_edge_done);
        edges++;
      end while (csr_ack_seen && edges < 200);
      csr_accesses++;
    endtask

    task csr_write(bit [7:0] addr, bit [31:0] value);
      bit [31:0] unused;
      csr_access(1, addr, value, unused);
    endtask

    task csr_read(bit [7:0] addr, output bit [31:0] value);
      csr_access(0, addr, 0, value);
    endtask

    task csr_expect(bit [7:0] addr, bit [31:0] expected, string name, bit [31:0] care = '1);
      bit [31:0] value;
      csr_read(addr, value);
      if ((value & care) != (expected & care))
        bench_fail($sformatf("%s reads %h, expected %h (bits %h)", name, value, expected, care));
    endtask

    // ---------------------------------------------------------------
    // Sequencing helpers
    // ---------------------------------------------------------------

    // Keeps the request queue of the bench short, so that IDs stay free.
    task pace();
      while (dev_queue.size() >= 48)
        @(edge_done);
    endtask

    task wait_edges(int count);
      repeat (count) @(edge_done);
    endtask

    task wait_quiet(int limit = 3000);
      int waited = 0;
      while (!agents_idle() && waited < limit) begin
        @(edge_done);
        waited++;
      end
      if (!agents_idle())
        abort_run($sformatf("traffic still open after %0d cycles", limit));
      wait_edges(4);
    endtask

    task wait_response(bit [7:0] id, int limit = 2000);
      int waited = 0;
      while (response_edge[id] < 0 && waited < limit) begin
        @(edge_done);
        waited++;
      end
      if (response_edge[id] < 0)
        abort_run($sformatf("request ID %0d never answered", id));
    endtask

    task wait_accepted(bit [7:0] id, int limit = 2000);
      int waited = 0;
      while (accept_edge[id] < 0 && waited < limit) begin
        @(edge_done);
        waited++;
      end
      if (accept_edge[id] < 0)
        abort_run($sformatf("request ID %0d never accepted", id));
    endtask

    task wait_read_line(line_addr_t addr, longint after, int limit = 2000);
      int waited = 0;
      while (!(last_read_line_edge.exists(addr) && last_read_line_edge[addr] > after) && waited < limit) begin
        @(edge_done);
        waited++;
      end
      if (waited >= limit)
        abort_run($sformatf("no READ_LINE for line %h", addr));
    endtask

    task wait_write_line(line_addr_t addr, longint after, int limit = 2000);
      int waited = 0;
      while (!(last_write_line_edge.exists(addr) && last_write_line_edge[addr] > after) && waited < limit) begin
        @(edge_done);
        waited++;
      end
      if (waited >= limit)
        abort_run($sformatf("no WRITE_LINE for line %h", addr));
    endtask

    // Flush through the register port, polling FLUSH until it reads 0.
    task flush_cache(bit predict = 1);
      bit [31:0] value;
      int polls = 0;
      if (predict && model.exact)
        model.predict_walk(1, 0, 0, 0);
      csr_access(1, CSR_CONTROL, 32'h1, value, 1);
      do begin
        csr_read(CSR_CONTROL, value);
        polls++;
      end while (value[0] && polls < 200);
      if (value[0])
        abort_run("flush never ended");
      model.flush_end();
    endtask

    task check_counters(bit exact_hits);
      csr_expect(CSR_WRITEBACK_COUNT, model.write_lines, "WRITEBACK_COUNT");
      csr_expect(CSR_SNOOP_COUNT, model.snoops_answered, "SNOOP_COUNT");
      csr_expect(CSR_SHOOTDOWN_COUNT, model.shootdowns_acked, "SHOOTDOWN_COUNT");
      csr_expect(CSR_DROPPED_RESPONSE_COUNT, model.stale_responses, "DROPPED_RESPONSE_COUNT");
      if (exact_hits) begin
        csr_expect(CSR_HIT_COUNT, model.predicted_hits, "HIT_COUNT");
        csr_expect(CSR_MISS_COUNT, model.predicted_misses, "MISS_COUNT");
      end
    endtask

    // Ends the run: quiet ports, a final flush, the memory image and the
    // counters, then the verdict.
    task finish_run(bit exact_hits, bit flush_first = 1);
      wait_quiet();
      if (flush_first) begin
        flush_cache();
        wait_quiet();
      end
      model.final_check();
      check_counters(exact_hits);
      verdict();
    endtask

    task verdict();
      model.report();
      $display("made %0d register accesses", csr_accesses);
      if (model.errors == 0 && runs_after > 0) begin
        $display("run %s passed, %0d more in this simulation", test_name, runs_after);
        return;
      end
      if (model.errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", model.errors);
        $display("BENCH FAIL");
        $error("bench run test=%s failed", test_name);
      end
      $finish;
    endtask


    // Both resets at the start of a run, each released away from its clock
    task power_on_reset();
      core_rst_n = 1'b0;
      reg_rst_n = 1'b0;
      #100.3;
      reg_rst_n = 1'b1;
      #7.1;
      core_rst_n = 1'b1;
      wait_edges(4);
    endtask

    // ---------------------------------------------------------------
    // Runs
    // ---------------------------------------------------------------

    // Register map behaviour that needs no traffic
    task register_checks();
      bit [31:0] value;
      csr_expect(CSR_ID, ID_VALUE, "ID");
      csr_write(CSR_ID, 32'hFFFF_FFFF);
      csr_expect(CSR_ID, ID_VALUE, "ID after a write");
      csr_expect(8'h34, 0, "unlisted address 0x34");
      csr_expect(8'hFC, 0, "unlisted address 0xFC");
      csr_expect(8'h01, 0, "misaligned address 0x01");
      csr_expect(8'h05, 0, "misaligned address 0x05");
      csr_write(8'h40, 32'h1234_5678);
      csr_write(CSR_HIT_COUNT, 32'h55);
      csr_expect(CSR_HIT_COUNT, model.predicted_hits, "HIT_COUNT after a write");

      // plain storage fields of CONTROL, with the arm cleared again
      csr_write(CSR_CONTROL, {10'd0, 6'd45, 1'b0, 1'b1, 6'd17, 8'd0});
      csr_expect(CSR_CONTROL, {10'd0, 6'd45, 1'b0, 1'b1, 6'd17, 8'd0}, "CONTROL injection fields");
      csr_write(CSR_CONTROL, {10'd0, 6'd3, 1'b0, 1'b0, 6'd62, 8'd0});
      csr_expect(CSR_CONTROL, {10'd0, 6'd3, 1'b0, 1'b0, 6'd62, 8'd0}, "CONTROL injection fields");
      csr_write(CSR_CONTROL, 32'h2);
      csr_expect(CSR_CONTROL, 0, "CONTROL after COUNTER_CLEAR");
      csr_expect(CSR_STATUS, 0, "STATUS when idle");
      csr_read(CSR_TAG_ERROR_LOG, value);
      if (value != 0)
        bench_fail($sformatf("TAG_ERROR_LOG reads %h with no error", value));
    endtask

    function bit [31:0] inject_word(int bit0, bit two = 0, int bit1 = 0);
      return {10'd0, bit1[5:0], 1'b0, two, bit0[5:0], 8'h04};
    endfunction

    task arm_injection(int bit0, bit two = 0, int bit1 = 0);
      csr_write(CSR_CONTROL, inject_word(bit0, two, bit1));
      csr_expect(CSR_STATUS, 32'h4, "STATUS after arming", 32'h4);
    endtask

    function bit [31:0] log_word(line_addr_t addr, int way, bit dirty, bit uncorrectable, bit lost);
      return {1'b1, 18'd0, lost, uncorrectable, dirty, way[1:0], 1'b0, addr[6:0]};
    endfunction

    // ---------------------------------------------------------------
    // test=workload
    // ---------------------------------------------------------------

    task run_workload();
      xlat_t page = xl(5, 'h100);
      line_addr_t lines[$];
      int walk_cycles;
      int load_hit_cycles = 0;
      int stream_hits = 0;
      longint window_start;

      // walk of an empty cache with idle ports
      model.exact = 1;
      tag_reads_restart();
      flush_cache();
      wait_quiet();
      walk_cycles = first_tag_read < 0 ? 0 : int'(last_tag_read - first_tag_read + 1);
      if (first_tag_read < 0)
        bench_fail("the flush of an empty cache read no tag");
      else if (tag_read_cycles != walk_cycles)
        bench_fail($sformatf("the walk read tags in %0d of its %0d cycles", tag_read_cycles, walk_cycles));
      $display("walk of the empty cache: tag reads from cycle %0d to %0d", first_tag_read, last_tag_read);

      // two lines of every set
      host_latency_min = 3;
      host_latency_max = 12;
      for (int set = 0; set < 128; set++)
        for (int k = 0; k < 2; k++) begin
          pace();
          lines.push_back(line_at(set, 'h20 + k));
          void'(load(lines[lines.size() - 1], page));
        end
      wait_quiet();

      // isolated load hits
      model.timing_start();
      for (int i = 0; i < 8; i++) begin
        bit [7:0] id = load(lines[rand_range(0, lines.size() - 1)], page);
        wait_response(id);
        if (response_edge[id] - accept_edge[id] > load_hit_cycles)
          load_hit_cycles = int'(response_edge[id] - accept_edge[id]);
        wait_edges(3);
      end

      // sustained stream of load and full-line store hits
      dev_gap_max = 0;
      response_log.delete();
      logging_responses = 1;
      for (int i = 0; i < 1100; i++) begin
        line_addr_t a = lines[rand_range(0, lines.size() - 1)];
        pace();
        if (chance(50))
          void'(load(a, page));
        else
          void'(store_full(a, page));
      end
      wait_quiet();
      logging_responses = 0;
      window_start = response_log[0];
      foreach (response_log[i])
        if (response_log[i] < window_start + 1000)
          stream_hits++;

      // hits mixed with full-line store misses, partial stores and OP_ERROR
      // requests, one miss in eight so the write-back buffers never fill
      for (int group = 0; group < 60; group++) begin
        int set = rand_range(0, 127);
        line_addr_t fresh = line_at(set, 'h100 + group);
        line_addr_t avoid = model.cache.tags[set][model.cache.victim(set)];
        void'(store_full(fresh, page));
        for (int i = 0; i < 7; i++) begin
          line_addr_t a;
          do
            a = cached_line();
          while (a == avoid);
          case (rand_range(0, 9))
            0, 1, 2, 3: void'(load(a, page));
            4, 5, 6: void'(store_full(a, page));
            7, 8: void'(store(a, page, rand_line(), rand_mask()));
            default: void'(send(2'd2 + 2'(rand_range(0, 1)), a, page, rand_line(), rand_mask()));
          endcase
        end
        while (dev_queue.size() != 0 || dev_driving)
          @(edge_done);
      end
      wait_quiet();
      model.timing_stop();

      // a few load misses under host back-pressure
      host_req_ready_percent = 60;
      host_latency_max = 30;
      for (int i = 0; i < 24; i++)
        void'(load(line_at(rand_range(0, 127), 'h200 + i), page));
      wait_quiet();

      $display("FIGURE hit_lines_per_kcycle %0d", stream_hits);
      $display("FIGURE load_hit_cycles %0d", load_hit_cycles);
      $display("FIGURE drain_walk_cycles %0d", walk_cycles);
      if (stream_hits < 1000)
        bench_fail($sformatf("%0d hits answered in 1,000 cycles of the stream", stream_hits));
      if (load_hit_cycles != 5)
        bench_fail($sformatf("load hit took %0d cycles, expected 5", load_hit_cycles));
      if (walk_cycles != 128)
        bench_fail($sformatf("flush walk of the empty cache took %0d cycles, expected 128", walk_cycles));
      finish_run(1);
    endtask

    // a random line that the model holds valid and not pending
    function line_addr_t cached_line();
      for (int tries = 0; tries < 1000; tries++) begin
        int set = rand_range(0, 127);
        int way = rand_range(0, 3);
        if (model.cache.valid[set][way] && !model.cache.pending[set][way])
          return model.cache.tags[set][way];
      end
      bench_fail("bench fault: no cached line found");
      return '0;
    endfunction

    function line_addr_t cached_line_outside(int avoid_set);
      line_addr_t a;
      do
        a = cached_line();
      while (set_of(a) == avoid_set);
      return a;
    endfunction

    // the line cached in one way of a set
    function line_addr_t line_in_way(int set, int way);
      if (!model.cache.valid[set][way])
        bench_fail($sformatf("bench fault: set %0d way %0d is not valid", set, way));
      return model.cache.tags[set][way];
    endfunction

    // A cached line of the set, or of a later one, that a store through
    // the page hits without a hand-over: clean, or pointing to the page.
    // The model does not yet know the requests still queued in the bench,
    // so a line chosen before is not chosen again.
    bit lines_chosen [line_addr_t];

    function line_addr_t movable_line(int first_set, xlat_t page);
      for (int i = 0; i < 128; i++) begin
        int set = (first_set + i) % 128;
        int way = rand_range(0, 3);
        for (int k = 0; k < 4; k++) begin
          int w = (way + k) % 4;
          if (model.cache.valid[set][w] && !model.cache.pending[set][w] &&
              !lines_chosen.exists(model.cache.tags[set][w]) &&
              (!model.cache.dirty[set][w] || model.cache.pointer[set][w] == page)) begin
            lines_chosen[model.cache.tags[set][w]] = 1;
            return model.cache.tags[set][w];
          end
        end
      end
      bench_fail("bench fault: no line that a store can hit without a hand-over");
      return '0;
    endfunction

    // ---------------------------------------------------------------
    // test=hits
    // ---------------------------------------------------------------

    task run_hits();
      xlat_t page_a = xl(3, 'h40);
      xlat_t page_b = xl(3, 'h41);
      xlat_t page_c = xl(4, 'h40);
      line_addr_t a;
      line_addr_t b;
      bit [7:0] id;
      longint edge_seen;

      register_checks();
      model.exact = 1;

      // sets 0 to 19 full, through one page
      host_latency_min = 2;
      host_latency_max = 10;
      for (int set = 0; set < 20; set++)
        for (int k = 0; k < 4; k++)
          void'(load(line_at(set, 'h50 + k), page_a));
      wait_quiet();

      model.timing_start();

      // load hits with gaps, then a back-to-back stream (R9)
      dev_gap_max = 2;
      for (int i = 0; i < 48; i++)
        void'(load(line_at(rand_range(0, 15), 'h50 + rand_range(0, 3)), page_a));
      wait_quiet();
      dev_gap_max = 0;
      for (int i = 0; i < 64; i++)
        void'(load(line_at(rand_range(0, 15), 'h50 + rand_range(0, 3)), page_a));
      wait_quiet();

      // each store seen by the op right behind it (R2)
      for (int i = 0; i < 40; i++) begin
        pace();
        a = line_at(rand_range(0, 15), 'h50 + rand_range(0, 3));
        case (i % 4)
          0: void'(store(a, page_a, rand_line(), rand_mask()));
          1: void'(store_full(a, page_a));
          2: void'(store(a, page_a, rand_line(), '0));
          default: void'(store(a, page_a, rand_line(), 64'd1 << rand_range(0, 63)));
        endcase
        void'(load(a, page_a));
        if (i % 3 == 0)
          void'(store(a, page_a, rand_line(), rand_mask()));
      end
      wait_quiet();

      // two ops in a row on one data group, and on the other group (R1)
      for (int i = 0; i < 24; i++) begin
        int set = rand_range(0, 15);
        int way = rand_range(0, 3);
        a = line_in_way(set, way);
        b = line_in_way(rand_range(0, 15), (i % 2) ? (way ^ 1) : (way ^ 2));
        case (i % 6)
          0: begin void'(store(a, page_a, rand_line(), rand_mask())); void'(load(b, page_a)); end
          1: begin void'(store_full(a, page_a)); void'(load(b, page_a)); end
          2: begin void'(store(a, page_a, rand_line(), rand_mask())); void'(store(b, page_a, rand_line(), rand_mask())); end
          3: begin void'(load(a, page_a)); void'(store(b, page_a, rand_line(), rand_mask())); void'(load(a, page_a)); end
          4: begin void'(store_full(a, page_a)); void'(store_full(b, page_a)); void'(load(b, page_a)); end
          default: begin void'(store(a, page_a, rand_line(), rand_mask())); void'(store(a, page_a, rand_line(), rand_mask())); void'(load(a, page_a)); end
        endcase
      end
      wait_quiet();

      // OP_ERROR requests in the stream change nothing
      for (int i = 0; i < 24; i++) begin
        a = line_at(rand_range(0, 15), 'h50 + rand_range(0, 3));
        void'(send(2'd2 + 2'(i % 2), a, (i % 3 == 0) ? page_c : page_a, rand_line(), rand_mask()));
        if (i % 2 == 0)
          void'(load(a, page_a));
      end
      wait_quiet();

      // Pointer moves: a store hit through another page to a clean line
      // writes the tag and cancels the ops behind it. A dirty line would be
      // handed over through the host, so the sets are flushed and loaded
      // again first.
      model.timing_stop();
      flush_cache();
      for (int set = 0; set < 20; set++)
        for (int k = 0; k < 4; k++)
          void'(load(line_at(set, 'h50 + k), page_a));
      wait_quiet();
      model.timing_start();
      lines_chosen.delete();
      for (int i = 0; i < 16; i++) begin
        int set = rand_range(0, 15);
        xlat_t page = (i % 4 == 3) ? ((i % 8 == 3) ? page_b : page_c) : ((i % 2) ? page_b : page_a);
        a = movable_line(set, page);
        b = line_at((i % 2) ? set : rand_range(0, 15), 'h50 + rand_range(0, 3));
        if (i % 4 == 3)
          void'(store(a, page, rand_line(), rand_mask()));
        else
          void'(store_full(a, page));
        void'(load(b, page_a));
        void'(load(line_at(rand_range(0, 15), 'h50), page_a));
        void'(load(a, page_b));
      end
      wait_quiet();

      // load hits through a page that no line carries change no pointer
      for (int i = 0; i < 8; i++)
        void'(load(line_at(rand_range(0, 15), 'h50 + rand_range(0, 3)), xl(9, 'h700 + i)));
      wait_quiet();
      model.timing_stop();

      // Stores through other pages to dirty lines: the line is written back
      // and invalidated, and the store misses after the WRITE_ACK, with a
      // READ_LINE unless it is a full-line store. A store that finds the
      // line pending waits for the fill first.
      for (int i = 0; i < 16; i++) begin
        int set = rand_range(0, 15);
        a = line_at(set, 'h50 + rand_range(0, 3));
        b = line_at((i % 2) ? set : rand_range(0, 15), 'h50 + rand_range(0, 3));
        void'(store(a, page_a, rand_line(), rand_mask()));
        if (i % 2)
          void'(store(a, (i % 4 == 3) ? page_b : page_c, rand_line(), rand_mask()));
        else
          void'(store_full(a, (i % 4 == 2) ? page_b : page_c));
        void'(load(b, page_a));
        void'(load(line_at(rand_range(0, 15), 'h50), page_a));
        void'(load(a, page_b));
      end
      wait_quiet();

      // a store hit makes its line most recent and dirty before the next
      // miss in its set picks a victim (R2)
      for (int set = 16; set < 19; set++) begin
        int way = model.cache.plru_way(set);
        a = line_in_way(set, way);
        void'(store(a, page_a, rand_line(), rand_mask()));
        if (set == 16)
          void'(store_full(line_at(set, 'h90), page_a));
        else
          void'(load(line_at(set, 'h90), page_a));
        void'(load(a, page_a));
        wait_quiet();
      end

      // a snoop right behind a store hit to the same line (R2)
      a = line_in_way(19, model.cache.plru_way(19));
      id = store(a, page_a, rand_line(), rand_mask());
      wait_accepted(id);
      snoop(a, model.line(a).accepted_seq);
      wait_quiet();
      void'(load(a, page_a));
      wait_quiet();

      // counters clear
      csr_expect(CSR_HIT_COUNT, model.predicted_hits, "HIT_COUNT");
      csr_expect(CSR_MISS_COUNT, model.predicted_misses, "MISS_COUNT");
      csr_write(CSR_CONTROL, 32'h2);
      model.clear_counters();
      csr_expect(CSR_HIT_COUNT, 0, "HIT_COUNT after COUNTER_CLEAR");
      csr_expect(CSR_SNOOP_COUNT, 0, "SNOOP_COUNT after COUNTER_CLEAR");
      for (int i = 0; i < 10; i++)
        void'(load(line_at(rand_range(0, 15), 'h50 + rand_range(0, 3)), page_a));
      finish_run(1);
    endtask

    // ---------------------------------------------------------------
    // test=misses
    // ---------------------------------------------------------------

    task run_misses();
      xlat_t page = xl(6, 'h80);
      line_addr_t a;
      line_addr_t b;
      line_addr_t victim;
      bit [7:0] id;
      bit [7:0] ids[$];
      bit [7:0] hit_id;
      longint mark;
      int read_lines_before;
      bit [3:0] open_tag;

      model.exact = 1;
      host_latency_min = 2;
      host_latency_max = 20;
      host_req_ready_percent = 80;
      dev_gap_max = 1;

      // Stores merge into eight pending lines at once, in every way: in
      // round r, the k-th of eight misses lands in way (k + r) mod 4 of a
      // set of its own, because the ways below it are valid.
      for (int round = 0; round < 4; round++) begin
        for (int e = 0; e < 8; e++)
          for (int k = 0; k < (e + round) % 4; k++)
            void'(load(line_at(96 + 8 * round + e, 'h2F8 + k), page));
        wait_quiet();
        hold_all_fills = 1;
        for (int e = 0; e < 8; e++)
          void'(load(line_at(96 + 8 * round + e, 'h2FC), page));
        for (int e = 0; e < 8; e++)
          void'(store(line_at(96 + 8 * round + e, 'h2FC), page, rand_line(), rand_mask() | 64'd1));
        wait_edges(40);
        hold_all_fills = 0;
        wait_quiet();
        for (int e = 0; e < 8; e++)
          void'(load(line_at(96 + 8 * round + e, 'h2FC), page));
        wait_quiet();
      end

      // load and store misses, partial and full
      for (int i = 0; i < 32; i++) begin
        a = line_at(rand_range(0, 63), 'h100 + i);
        case (i % 4)
          0, 1: void'(load(a, page));
          2: void'(store(a, page, rand_line(), rand_mask()));
          default: void'(store_full(a, page));
        endcase
      end
      wait_quiet();

      // dirty victims in pseudo-LRU order
      for (int k = 0; k < 4; k++)
        void'(store_full(line_at(70, 'h180 + k), page));
      wait_quiet();
      for (int k = 0; k < 8; k++) begin
        a = line_at(70, 'h190 + k);
        if (k % 2)
          void'(load(a, page));
        else
          void'(store(a, page, rand_line(), (k == 4) ? '1 : rand_mask()));
        if (k == 5)
          void'(load(line_at(70, 'h190 + 2), page));
        wait_quiet();
      end

      // stores merge into a pending line and the fill keeps them (R3)
      a = line_at(80, 'h200);
      hold_fill[a] = 1;
      mark = cycle;
      id = load(a, page);
      wait_read_line(a, mark);
      void'(store(a, page, rand_line(), rand_mask()));
      void'(store(a, page, rand_line(), 64'hFF00_0000_0000_00FF));
      void'(load(a, page));
      void'(load(line_at(81, 'h200), page));
      wait_edges(30);
      if (response_edge[id] >= 0)
        bench_fail("load answered before its fill");
      hold_fill.delete(a);
      wait_quiet();

      // a fill racing a full-line store to its line (R3)
      for (int offset = -3; offset <= 4; offset++) begin
        a = line_at(82 + offset + 3, 'h210);
        hold_fill[a] = 1;
        mark = cycle;
        void'(load(a, page));
        wait_read_line(a, mark);
        wait_edges(host_latency_max + 2);
        if (offset < 0) begin
          void'(store_full(a, page));
          wait_edges(-offset);
          hold_fill.delete(a);
        end else begin
          hold_fill.delete(a);
          wait_edges(offset);
          void'(store_full(a, page));
        end
        void'(load(a, page));
        wait_quiet();
      end

      // a miss behind a buffered write-back of its line (R8)
      for (int k = 0; k < 4; k++)
        void'(store_full(line_at(90, 'h220 + k), page));
      wait_quiet();
      host_req_ready_percent = 100;
      victim = line_in_way(90, model.cache.plru_way(90));
      hold_host_req = 1;
      void'(store_full(line_at(90, 'h230), page));
      wait_edges(8);
      mark = cycle;
      id = load(victim, page);
      wait_edges(40);
      if (last_read_line_edge.exists(victim) && last_read_line_edge[victim] > mark)
        bench_fail("READ_LINE overtook the buffered write-back of its line");
      if (response_edge[id] >= 0)
        bench_fail("load answered while the write-back of its line was buffered");
      hold_ack[victim] = 1;
      hold_host_req = 0;
      wait_write_line(victim, mark);
      wait_edges(40);
      if (last_read_line_edge.exists(victim) && last_read_line_edge[victim] > mark)
        bench_fail("READ_LINE sent before the WRITE_ACK of its line");
      hold_ack.delete(victim);
      wait_quiet();

      // the same with the WRITE_LINE sent and unacknowledged (R8)
      for (int k = 0; k < 4; k++)
        void'(store_full(line_at(91, 'h240 + k), page));
      wait_quiet();
      victim = line_in_way(91, model.cache.plru_way(91));
      hold_ack[victim] = 1;
      mark = cycle;
      void'(load(line_at(91, 'h250), page));
      wait_write_line(victim, mark);
      id = load(victim, page);
      hit_id = load(cached_line_outside(70), page);
      wait_edges(40);
      if (last_read_line_edge.exists(victim) && last_read_line_edge[victim] > mark)
        bench_fail("READ_LINE sent before the WRITE_ACK of its line");
      if (response_edge[hit_id] >= 0)
        bench_fail("request behind a waiting miss was answered");
      hold_ack.delete(victim);
      wait_quiet();

      // tracker exhaustion: eight misses out, the ninth and all behind it wait
      hold_all_fills = 1;
      mark = cycle;
      read_lines_before = host_sent_read_lines;
      for (int i = 0; i < 10; i++)
        ids.push_back(load(line_at(100 + i, 'h260), page));
      hit_id = load(cached_line_outside(70), page);
      wait_edges(60);
      if (host_sent_read_lines - read_lines_before != 8)
        bench_fail($sformatf("%0d READ_LINE sent with all fills held, expected 8",
                             host_sent_read_lines - read_lines_before));
      if (response_edge[hit_id] >= 0)
        bench_fail("hit behind a miss waiting for a tracker entry was answered");
      hold_all_fills = 0;
      wait_quiet();

      // both write-back buffers full
      for (int set = 110; set < 113; set++)
        for (int k = 0; k < 4; k++)
          void'(store_full(line_at(set, 'h270 + k), page));
      wait_quiet();
      hold_host_req = 1;
      ids.delete();
      for (int set = 110; set < 113; set++)
        ids.push_back(store_full(line_at(set, 'h280), page));
      hit_id = load(cached_line_outside(70), page);
      wait_edges(40);
      if (response_edge[ids[0]] < 0 || response_edge[ids[1]] < 0)
        bench_fail("store misses with a free write-back buffer not answered");
      if (response_edge[ids[2]] >= 0 || response_edge[hit_id] >= 0)
        bench_fail("a miss with both write-back buffers full, or a request behind it, was answered");
      hold_host_req = 0;
      wait_quiet();

      // four pending ways: the fifth miss waits for a fill and takes the
      // only way that is not pending
      for (int k = 0; k < 4; k++)
        hold_fill[line_at(120, 'h290 + k)] = 1;
      mark = cycle;
      for (int k = 0; k < 4; k++)
        void'(load(line_at(120, 'h290 + k), page));
      id = load(line_at(120, 'h2A0), page);
      hit_id = load(cached_line_outside(120), page);
      wait_edges(50);
      if (last_read_line_edge.exists(line_at(120, 'h2A0)))
        bench_fail("fifth miss to a set with four pending ways sent READ_LINE");
      if (response_edge[hit_id] >= 0)
        bench_fail("request behind the fifth miss was answered");
      hold_fill.delete(line_at(120, 'h292));
      wait_edges(40);
      for (int k = 0; k < 4; k++)
        hold_fill.delete(line_at(120, 'h290 + k));
      wait_quiet();
      void'(load(line_at(120, 'h292), page));
      for (int k = 0; k < 4; k++)
        if (k != 2)
          void'(load(line_at(120, 'h290 + k), page));
      wait_quiet();

      // stores with an empty mask into a pending line leave it clean
      for (int k = 0; k < 2; k++) begin
        a = line_at(123 + k, 'h2C0);
        hold_fill[a] = 1;
        mark = cycle;
        if (k == 0)
          void'(store(a, page, rand_line(), '0));
        else
          void'(load(a, page));
        wait_read_line(a, mark);
        void'(store(a, page, rand_line(), '0));
        wait_edges(10);
        hold_fill.delete(a);
        wait_quiet();
      end

      // a fill answers a load miss while OP_ERROR requests wait in the queue
      // behind a load to another pending line
      a = line_at(125, 'h2D0);
      b = line_at(126, 'h2D0);
      hold_fill[a] = 1;
      hold_fill[b] = 1;
      mark = cycle;
      void'(load(a, page));
      void'(load(b, page));
      wait_read_line(b, mark);
      void'(load(b, page));
      void'(send(2'd2, a, page, rand_line(), rand_mask()));
      void'(send(2'd3, b, page, rand_line(), rand_mask()));
      wait_edges(10);
      hold_fill.delete(a);
      wait_edges(20);
      hold_fill.delete(b);
      wait_quiet();

      // a store miss with a dirty victim right behind an OP_ERROR request
      for (int k = 0; k < 4; k++)
        for (int j = 0; j < 4; j++)
          void'(store_full(line_at(60 + k, 'h2E0 + j), page));
      wait_quiet();
      for (int k = 0; k < 4; k++) begin
        if (k >= 2)
          void'(load(cached_line_outside(60 + k), page));
        void'(send(2'd2 + 2'(k % 2), line_at(60 + k, 'h2E0), page, rand_line(), rand_mask()));
        if (k % 2 == 0)
          void'(store_full(line_at(60 + k, 'h2F0), page));
        else
          void'(store(line_at(60 + k, 'h2F0), page, rand_line(), rand_mask() | 64'd1));
        wait_quiet();
      end

      // responses the tracker must drop
      a = line_at(121, 'h2B0);
      hold_fill[a] = 1;
      mark = cycle;
      void'(load(a, page));
      wait_read_line(a, mark);
      wait_edges(4);
      open_tag = tracker_tag(a);
      late_response(1'b1, open_tag);
      wait_edges(4);
      late_response(1'b0, 4'd12);
      wait_edges(4);
      late_response(1'b1, 4'd9);
      wait_edges(4);
      hold_fill.delete(a);
      wait_quiet();
      late_response(1'b0, open_tag);
      wait_quiet();

      fill_behind_store_miss(page);
      host_latency_max = 20;
      host_req_ready_percent = 80;
      dev_gap_max = 1;
      lru_order_sweep(page);

      finish_run(1);
    endtask

    // A full-line store miss with a dirty victim cancels the op behind it
    // at its P2 decision. A load's fill is released so that the store is
    // accepted from one edge before the FILL transfers to two after, and
    // at one edge after, the fill issues right behind the store and is
    // cancelled in P1. The load must still be answered with the host's
    // line, and the victim written back.
    task fill_behind_store_miss(xlat_t page);
      line_addr_t fill_line;
      line_addr_t store_line;
      bit [7:0] load_id;
      bit [7:0] store_id;
      longint mark;
      int store_set;

      host_latency_min = 2;
      host_latency_max = 2;
      host_req_ready_percent = 100;
      dev_gap_max = 0;
      for (int offset = -1; offset <= 2; offset++) begin
        store_set = 74 + 2 * offset;
        for (int k = 0; k < 4; k++)
          void'(store_full(line_at(store_set, 'h8C0 + k), page));
        wait_quiet();
        for (int way = 0; way < 4; way++)
          if (!model.cache.valid[store_set][way] || !model.cache.dirty[store_set][way])
            bench_fail($sformatf("fill retry: bench fault, way %0d of set %0d is not dirty", way, store_set));

        fill_line = line_at(store_set + 1, 'h8D0);
        store_line = line_at(store_set, 'h8C4);
        hold_fill[fill_line] = 1;
        mark = cycle;
        load_id = load(fill_line, page);
        wait_read_line(fill_line, mark);
        wait_edges(4);
        if (offset >= 0) begin
          hold_fill.delete(fill_line);
          wait_edges(offset);
          store_id = store_full(store_line, page);
        end else begin
          store_id = store_full(store_line, page);
          wait_edges(-offset);
          hold_fill.delete(fill_line);
        end
        for (int waited = 0; waited < 60 && response_edge[load_id] < 0; waited++)
          @(edge_done);

        if (accept_edge[store_id] - last_fill_edge[fill_line] != offset)
          bench_fail($sformatf("fill retry: bench fault, store accepted in cycle %0d, planned %0d",
                               accept_edge[store_id], last_fill_edge[fill_line] + offset));
        if (response_edge[load_id] < 0 || response_edge[load_id] > last_fill_edge[fill_line] + 20)
          bench_fail($sformatf("fill retry: load of line %h not answered within 20 cycles of its fill in cycle %0d (store accepted %0d edges after the fill)",
                               fill_line, last_fill_edge[fill_line], offset));
        wait_quiet();
        $display("fill retry: store miss with a dirty victim accepted %0d edges after the fill, load answered %0d edges after the fill",
                 offset, response_edge[load_id] - last_fill_edge[fill_line]);
      end
    endtask

    // Every set touches three of its dirty ways in a chosen order, then a
    // full-line store miss must write back the way that the order leaves
    // least recently used. Each touch is a pass over all 128 sets, so that
    // the next access to a set reads its tree from the stored bits and not
    // through the bypass from the op just ahead. Over four rounds every set
    // takes all four orders.
    task lru_order_sweep(xlat_t page);
      // both orders in each pair, then a touch of the other pair
      int touches [4][3] = '{'{0, 1, 2}, '{1, 0, 3}, '{3, 2, 1}, '{2, 3, 0}};
      int order_victim [4] = '{0, 1, 3, 2};
      line_addr_t lines [128][4];
      line_addr_t a;
      line_addr_t kept [$];
      bit [7:0] ids [$];
      longint mark;
      int order;
      int victim_way;
      bit written;

      flush_cache();
      wait_quiet();
      for (int way = 0; way < 4; way++)
        for (int set = 0; set < 128; set++) begin
          lines[set][way] = line_at(set, 'h300 + way);
          pace();
          void'(store_full(lines[set][way], page));
        end
      wait_quiet();

      for (int round = 0; round < 4; round++) begin
        for (int touch = 0; touch < 3; touch++)
          for (int set = 0; set < 128; set++) begin
            pace();
            void'(load(lines[set][touches[(set + round) % 4][touch]], page));
          end
        wait_quiet();
        for (int set = 0; set < 128; set++)
          if (model.cache.plru_way(set) != order_victim[(set + round) % 4])
            bench_fail($sformatf("bench fault: the model's pseudo-LRU way of set %0d is %0d, expected %0d",
                                 set, model.cache.plru_way(set), order_victim[(set + round) % 4]));

        // the miss and its write-back
        mark = cycle;
        for (int set = 0; set < 128; set++) begin
          pace();
          void'(store_full(line_at(set, 'h308 + round), page));
        end
        wait_quiet();
        for (int set = 0; set < 128; set++) begin
          order = (set + round) % 4;
          victim_way = order_victim[order];
          for (int way = 0; way < 4; way++) begin
            a = lines[set][way];
            written = last_write_line_edge.exists(a) && last_write_line_edge[a] > mark;
            if (way == victim_way && !written)
              bench_fail($sformatf("set %0d, touches %0d %0d %0d: no WRITE_LINE of way %0d (line %h)",
                                   set, touches[order][0], touches[order][1], touches[order][2], way, a));
            else if (way != victim_way && written)
              bench_fail($sformatf("set %0d, touches %0d %0d %0d: way %0d (line %h) written back, expected way %0d",
                                   set, touches[order][0], touches[order][1], touches[order][2], way, a,
                                   victim_way));
          end
          lines[set][victim_way] = line_at(set, 'h308 + round);
        end

        // The three kept ways still hit. A batch stays within 256 IDs, so
        // no ID is reused before its latency is read.
        for (int way = 0; way < 4; way++) begin
          ids.delete();
          kept.delete();
          for (int set = 0; set < 128; set++)
            if (way != order_victim[(set + round) % 4]) begin
              pace();
              kept.push_back(lines[set][way]);
              ids.push_back(load(lines[set][way], page));
            end
          wait_quiet();
          foreach (ids[i])
            if (response_edge[ids[i]] - accept_edge[ids[i]] > 5)
              bench_fail($sformatf("load of kept line %h answered %0d cycles after acceptance, expected a hit in 5",
                                   kept[i], response_edge[ids[i]] - accept_edge[ids[i]]));
        end
      end
      $display("pseudo-LRU orders: 4 rounds over 128 sets, victim write-backs and kept-way hits checked");
    endtask

    // tag of the open READ_LINE or WRITE_LINE of a line
    function bit [3:0] tracker_tag(line_addr_t addr);
      foreach (model.tracker[t])
        if (model.tracker[t].addr == addr)
          return t[3:0];
      bench_fail($sformatf("bench fault: no open tag for line %h", addr));
      return 4'd0;
    endfunction

    // ---------------------------------------------------------------
    // test=fill_error
    // ---------------------------------------------------------------

    task run_fill_error();
      xlat_t page = xl(7, 'h90);
      line_addr_t a;
      bit [7:0] id;
      longint mark;
      int way;

      model.exact = 1;
      host_latency_min = 2;
      host_latency_max = 10;

      // load miss with a failed fill, then again with a good one (R7)
      a = line_at(5, 'h400);
      error_fill[a] = 1;
      void'(load(a, page));
      wait_quiet();
      void'(load(a, page));
      void'(load(a, page));
      wait_quiet();
      csr_expect(CSR_LOST_STORE_COUNT, 0, "LOST_STORE_COUNT after a fill error with no store");
      csr_expect(CSR_TAG_ERROR_LOG, 0, "TAG_ERROR_LOG after a fill error with no store");

      // partial store miss whose fill fails loses the store
      a = line_at(6, 'h400);
      way = model.cache.victim(6);
      error_fill[a] = 1;
      void'(store(a, page, rand_line(), rand_mask()));
      wait_quiet();
      csr_expect(CSR_LOST_STORE_COUNT, 1, "LOST_STORE_COUNT");
      csr_expect(CSR_TAG_ERROR_LOG, log_word(a, way, 1, 0, 1), "TAG_ERROR_LOG after a lost store");
      void'(load(a, page));
      wait_quiet();

      // stores merged into a pending line, a load waiting on it, then a
      // failed fill
      csr_write(CSR_TAG_ERROR_LOG, 0);
      csr_expect(CSR_TAG_ERROR_LOG, 0, "TAG_ERROR_LOG after a clear");
      a = line_at(7, 'h400);
      way = model.cache.victim(7);
      hold_fill[a] = 1;
      error_fill[a] = 1;
      mark = cycle;
      id = load(a, page);
      wait_read_line(a, mark);
      void'(store(a, page, rand_line(), rand_mask()));
      void'(store_full(a, page));
      wait_edges(12);
      void'(load(a, page));
      void'(load(line_at(8, 'h400), page));
      wait_edges(20);
      hold_fill.delete(a);
      wait_quiet();
      if (response_status[id] != STATUS_HOST_ERROR)
        bench_fail("load that allocated the line not answered HOST_ERROR");
      csr_expect(CSR_LOST_STORE_COUNT, 2, "LOST_STORE_COUNT");
      csr_expect(CSR_TAG_ERROR_LOG, log_word(a, way, 1, 0, 1), "TAG_ERROR_LOG after a lost store");

      // a snoop waiting on a pending line whose fill fails answers MISS
      a = line_at(9, 'h400);
      hold_fill[a] = 1;
      error_fill[a] = 1;
      mark = cycle;
      void'(load(a, page));
      wait_read_line(a, mark);
      snoop(a);
      wait_edges(30);
      if (last_snoop_answer_edge > mark)
        bench_fail("snoop to a pending line answered before the fill");
      hold_fill.delete(a);
      wait_quiet();

      // a failed fill after a store with an empty mask loses nothing
      a = line_at(11, 'h400);
      hold_fill[a] = 1;
      error_fill[a] = 1;
      mark = cycle;
      void'(load(a, page));
      wait_read_line(a, mark);
      void'(store(a, page, rand_line(), '0));
      wait_edges(10);
      hold_fill.delete(a);
      wait_quiet();
      csr_expect(CSR_LOST_STORE_COUNT, 2, "LOST_STORE_COUNT after a failed fill with an empty-mask store");

      // a store-allocated line whose fill fails, with a load waiting on it
      a = line_at(10, 'h400);
      hold_fill[a] = 1;
      error_fill[a] = 1;
      mark = cycle;
      void'(store(a, page, rand_line(), rand_mask()));
      wait_read_line(a, mark);
      void'(load(a, page));
      wait_edges(10);
      hold_fill.delete(a);
      wait_quiet();

      // failed fills among ordinary misses
      fill_error_percent = 25;
      host_req_ready_percent = 70;
      host_latency_max = 25;
      dev_gap_max = 3;
      for (int i = 0; i < 48; i++) begin
        a = line_at(20 + rand_range(0, 15), 'h410 + rand_range(0, 5));
        case (rand_range(0, 3))
          0, 1: void'(load(a, page));
          2: void'(store(a, page, rand_line(), rand_mask()));
          default: void'(store_full(a, page));
        endcase
        if (i % 6 == 5)
          wait_quiet();
      end
      wait_quiet();
      fill_error_percent = 0;
      csr_expect(CSR_LOST_STORE_COUNT, model.predicted_lost, "LOST_STORE_COUNT");
      finish_run(1);
    endtask

    // ---------------------------------------------------------------
    // test=snoops
    // ---------------------------------------------------------------

    task run_snoops();
      xlat_t page = xl(8, 'hA0);
      line_addr_t a;
      line_addr_t victim;
      line_addr_t waiting;
      bit [7:0] id;
      longint mark;
      int read_lines_before;
      line_addr_t snooped[$];

      model.exact = 1;
      host_latency_min = 2;
      host_latency_max = 10;

      // invalid, clean and dirty lines, with whole and partial host writes
      snoop(line_at(3, 'h500));
      wait_quiet();
      for (int i = 0; i < 6; i++) begin
        a = line_at(4 + i, 'h500);
        case (i % 3)
          0: void'(load(a, page));
          1: void'(store(a, page, rand_line(), rand_mask()));
          default: void'(store_full(a, page));
        endcase
        wait_quiet();
        snoop(a, 0, (i < 3) ? '1 : rand_mask());
        wait_quiet();
        void'(load(a, page));
        wait_quiet();
      end

      csr_expect(CSR_SNOOP_COUNT, model.snoops_answered, "SNOOP_COUNT");

      // a pending line: the snoop waits for the fill, then answers CLEAN
      a = line_at(12, 'h500);
      hold_fill[a] = 1;
      mark = cycle;
      void'(load(a, page));
      wait_read_line(a, mark);
      snoop(a, 0, rand_mask());
      wait_edges(30);
      if (last_snoop_answer_edge > mark || last_snoop_write_edge > mark)
        bench_fail("snoop to a pending line answered before its fill");
      hold_fill.delete(a);
      wait_quiet();

      csr_expect(CSR_SNOOP_COUNT, model.snoops_answered, "SNOOP_COUNT");

      // a pending line with a merged store: SNOOP_WRITE after the fill
      a = line_at(13, 'h500);
      hold_fill[a] = 1;
      mark = cycle;
      void'(load(a, page));
      wait_read_line(a, mark);
      id = store(a, page, rand_line(), rand_mask());
      wait_response(id);
      snoop(a, 0, rand_mask());
      wait_edges(30);
      if (last_snoop_answer_edge > mark || last_snoop_write_edge > mark)
        bench_fail("snoop to a pending line answered before its fill");
      hold_fill.delete(a);
      wait_quiet();
      void'(load(a, page));
      wait_quiet();

      csr_expect(CSR_SNOOP_COUNT, model.snoops_answered, "SNOOP_COUNT");

      // A write-back whose WRITE_LINE already waits on the channel can't be
      // withdrawn, so either answer is taken there.
      for (int k = 0; k < 4; k++)
        void'(store_full(line_at(14, 'h510 + k), page));
      wait_quiet();
      victim = line_in_way(14, model.cache.plru_way(14));
      hold_host_req = 1;
      void'(store_full(line_at(14, 'h520), page));
      wait_edges(10);
      snoop(victim, 0, rand_mask());
      wait_edges(20);
      hold_host_req = 0;
      wait_quiet();

      csr_expect(CSR_SNOOP_COUNT, model.snoops_answered, "SNOOP_COUNT");

      // A write-back still in its buffer, behind a READ_LINE that holds the
      // channel, becomes the SNOOP_WRITE and is never sent.
      for (int k = 0; k < 4; k++)
        void'(store_full(line_at(18, 'h510 + k), page));
      wait_quiet();
      victim = line_in_way(18, model.cache.plru_way(18));
      hold_host_req = 1;
      mark = cycle;
      void'(load(line_at(19, 'h520), page));
      wait_edges(6);
      void'(store_full(line_at(18, 'h520), page));
      wait_edges(10);
      snoop(victim, 0, rand_mask());
      wait_edges(20);
      hold_host_req = 0;
      wait_quiet();
      if (last_write_line_edge.exists(victim) && last_write_line_edge[victim] > mark)
        bench_fail("WRITE_LINE sent for a buffered write-back that a snoop took over");

      csr_expect(CSR_SNOOP_COUNT, model.snoops_answered, "SNOOP_COUNT");

      // an unacknowledged write-back: the snoop waits for WRITE_ACK, then MISS
      for (int k = 0; k < 4; k++)
        void'(store_full(line_at(15, 'h530 + k), page));
      wait_quiet();
      victim = line_in_way(15, model.cache.plru_way(15));
      hold_ack[victim] = 1;
      mark = cycle;
      void'(store_full(line_at(15, 'h540), page));
      wait_write_line(victim, mark);
      mark = cycle;
      snoop(victim, 0, rand_mask());
      wait_edges(30);
      if (last_snoop_answer_edge > mark)
        bench_fail("snoop answered before the WRITE_ACK of its line");
      hold_ack.delete(victim);
      wait_quiet();

      csr_expect(CSR_SNOOP_COUNT, model.snoops_answered, "SNOOP_COUNT");

      // a snoop and a device miss waiting on the same WRITE_ACK: the snoop
      // decides first, so the load reads the host's write
      for (int k = 0; k < 4; k++)
        void'(store_full(line_at(16, 'h550 + k), page));
      wait_quiet();
      victim = line_in_way(16, model.cache.plru_way(16));
      hold_ack[victim] = 1;
      mark = cycle;
      void'(store_full(line_at(16, 'h560), page));
      wait_write_line(victim, mark);
      void'(load(victim, page));
      wait_edges(6);
      snoop(victim, 0, rand_mask());
      wait_edges(20);
      mark = cycle;
      hold_ack.delete(victim);
      while (last_snoop_answer_edge <= mark)
        @(edge_done);
      model.rebase_open_loads(victim);
      wait_quiet();

      csr_expect(CSR_SNOOP_COUNT, model.snoops_answered, "SNOOP_COUNT");

      // answers held by the host, and two snoops to one line
      host_snp_rsp_ready_percent = 30;
      for (int i = 0; i < 8; i++) begin
        a = line_at(20 + i, 'h570);
        if (i % 2)
          void'(store_full(a, page));
        else
          void'(load(a, page));
      end
      wait_quiet();
      for (int i = 0; i < 8; i++)
        snoop(line_at(20 + i, 'h570), 0, rand_mask());
      snoop(line_at(30, 'h570));
      wait_quiet();
      host_snp_rsp_ready_percent = 100;

      // several answers decided while the host holds the answer channel
      hold_snoop_rsp = 1;
      for (int i = 0; i < 4; i++)
        snoop(line_at(32 + i, 'h570), 0, rand_mask());
      snoop(line_at(20, 'h570), 0, rand_mask());
      wait_edges(60);
      hold_snoop_rsp = 0;
      wait_quiet();
      a = line_at(31, 'h580);
      void'(store(a, page, rand_line(), rand_mask()));
      wait_quiet();
      snoop(a, 0, '1);
      snoop(a, 0, '1);
      wait_quiet();

      csr_expect(CSR_SNOOP_COUNT, model.snoops_answered, "SNOOP_COUNT");

      // with the tracker full, a freed entry goes to the waiting snoop
      // before the waiting miss
      for (int i = 0; i < 8; i++)
        hold_fill[line_at(40 + i, 'h590)] = 1;
      for (int i = 0; i < 8; i++)
        void'(load(line_at(40 + i, 'h590), page));
      wait_edges(30);
      waiting = line_at(48, 'h590);
      void'(load(waiting, page));
      wait_edges(10);
      snoop(line_at(49, 'h590));
      wait_edges(20);
      if (host_snp_ready)
        bench_fail("host_snp_ready high with a snoop waiting for a tracker entry");
      mark = cycle;
      hold_fill.delete(line_at(40, 'h590));
      wait_edges(40);
      if (last_snoop_answer_edge <= mark)
        bench_fail("waiting snoop not served after a tracker entry was freed");
      else if (last_read_line_edge.exists(waiting) && last_read_line_edge[waiting] < last_snoop_answer_edge)
        bench_fail("waiting miss took the freed tracker entry ahead of the waiting snoop");
      hold_fill.delete();
      wait_quiet();

      // A snoop answered while 0 to 7 tracker entries hold misses frees its
      // entry again, so afterwards eight misses go out together while a
      // ninth waits. Up to six held misses, a dirty eviction then takes the
      // snoop's entry and must still leave as WRITE_LINE.
      for (int e = 0; e < 8; e++) begin
        for (int k = 0; k < 4; k++)
          void'(store_full(line_at(72 + e, 'h5D0 + k), page));
        wait_quiet();
        victim = line_in_way(72 + e, model.cache.plru_way(72 + e));
        hold_entries(e, 60, 'h5E0 + e, page);
        mark = cycle;
        snoop(line_at(70, 'h5F0 + e));
        while (last_snoop_answer_edge <= mark)
          @(edge_done);
        if (e < 7) begin
          void'(store_full(line_at(72 + e, 'h5D8), page));
          wait_write_line(victim, mark);
        end
        hold_fill.delete();
        wait_quiet();
      end
      hold_all_fills = 1;
      read_lines_before = host_sent_read_lines;
      for (int i = 0; i < 9; i++)
        void'(load(line_at(60 + i, 'h5F8), page));
      wait_edges(60);
      if (host_sent_read_lines - read_lines_before != 8)
        bench_fail($sformatf("%0d READ_LINE sent with all fills held after snoops in every entry, expected 8",
                             host_sent_read_lines - read_lines_before));
      hold_all_fills = 0;
      wait_quiet();

      // A buffered write-back behind 0 to 5 held misses and a READ_LINE
      // that waits on the channel becomes a snoop's SNOOP_WRITE. The same
      // count of held misses then comes before a plain write-back, which is
      // sent as WRITE_LINE.
      for (int k = 0; k < 4; k++)
        void'(store_full(line_at(80, 'h600 + k), page));
      wait_quiet();
      for (int e = 1; e < 7; e++) begin
        victim = line_in_way(80, model.cache.plru_way(80));
        hold_entries(e - 1, 60, 'h610 + e, page);
        hold_host_req = 1;
        mark = cycle;
        void'(load(line_at(59, 'h610 + e), page));
        wait_edges(6);
        void'(store_full(line_at(80, 'h620 + e), page));
        wait_edges(10);
        snoop(victim, 0, rand_mask());
        wait_edges(20);
        hold_host_req = 0;
        hold_fill.delete();
        wait_quiet();
        if (last_write_line_edge.exists(victim) && last_write_line_edge[victim] > mark)
          bench_fail($sformatf("WRITE_LINE sent for a write-back in entry %0d that a snoop took over", e));
        victim = line_in_way(80, model.cache.plru_way(80));
        hold_entries(e, 60, 'h630 + e, page);
        mark = cycle;
        void'(store_full(line_at(80, 'h640 + e), page));
        wait_write_line(victim, mark);
        hold_fill.delete();
        wait_quiet();
      end

      // Every set, with its four ways valid: touches that leave the
      // pseudo-LRU pointing at way 3, so a miss evicts way 3 and way 2 still
      // hits, then touches of way 0 and way 3, so the next miss evicts way 1
      // and way 0 still hits. Snoops then invalidate way 2 and way (set mod
      // 4), and loads of the snooped lines miss.
      flush_cache();
      wait_quiet();
      for (int set = 0; set < 128; set++)
        for (int k = 0; k < 4; k++) begin
          pace();
          void'(load(line_at(set, 'h5C0 + k), page));
        end
      wait_quiet();
      for (int set = 0; set < 128; set++) begin
        pace();
        void'(load(line_at(set, 'h5C2), page));
        void'(load(line_at(set, 'h5C0), page));
        void'(load(line_at(set, 'h5C1), page));
        void'(load(line_at(set, 'h5C4), page));
        void'(load(line_at(set, 'h5C2), page));
        void'(load(line_at(set, 'h5C0), page));
        void'(load(line_at(set, 'h5C4), page));
        void'(load(line_at(set, 'h5C5), page));
        void'(load(line_at(set, 'h5C0), page));
      end
      wait_quiet();
      snooped.delete();
      for (int set = 0; set < 128; set++) begin
        snooped.push_back(line_in_way(set, 2));
        if (set % 4 != 2)
          snooped.push_back(line_in_way(set, set % 4));
      end
      foreach (snooped[i]) begin
        snoop(snooped[i], 0, rand_mask());
        if (i % 8 == 7)
          wait_quiet();
      end
      wait_quiet();
      foreach (snooped[i]) begin
        pace();
        void'(load(snooped[i], page));
      end
      wait_quiet();
      finish_run(1);
    endtask

    // Holds the fills of count new load misses in the sets from first_set
    // up, so that count tracker entries stay in use, and waits until every
    // READ_LINE has been sent.
    task hold_entries(int count, int first_set, longint tag_value, xlat_t page);
      longint mark = cycle;
      for (int i = 0; i < count; i++) begin
        hold_fill[line_at(first_set + i, tag_value)] = 1;
        void'(load(line_at(first_set + i, tag_value), page));
      end
      for (int i = 0; i < count; i++)
        wait_read_line(line_at(first_set + i, tag_value), mark);
    endtask

    // ---------------------------------------------------------------
    // test=shootdown
    // ---------------------------------------------------------------

    // Lines of PASID 11 pages 0x200 to 0x20F and PASID 12 pages 0x200 to
    // 0x203, one clean and one dirty line for each page.
    task warm_pages();
      for (int p = 0; p < 16; p++) begin
        void'(load(line_at(2 * p, 'h600), xl(11, 'h200 + p)));
        void'(store(line_at(2 * p + 1, 'h600), xl(11, 'h200 + p), rand_line(), rand_mask()));
      end
      for (int p = 0; p < 4; p++) begin
        void'(load(line_at(40 + 2 * p, 'h600), xl(12, 'h200 + p)));
        void'(store_full(line_at(41 + 2 * p, 'h600), xl(12, 'h200 + p)));
      end
      wait_quiet();
    endtask

    task check_pages();
      for (int p = 0; p < 16; p++)
        for (int k = 0; k < 2; k++)
          void'(load(line_at(2 * p + k, 'h600), xl(11, 'h200 + p)));
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 2; k++)
          void'(load(line_at(40 + 2 * p + k, 'h600), xl(12, 'h200 + p)));
      wait_quiet();
    endtask

    task wait_shootdowns(int count, int limit = 3000);
      int waited = 0;
      while (model.shootdowns_acked < count && waited < limit) begin
        @(edge_done);
        waited++;
      end
      if (model.shootdowns_acked < count)
        abort_run("shootdown never acknowledged");
    endtask

    task shootdown_and_wait(int pasid, longint vpn, int size);
      int prior = model.shootdowns_acked;
      model.predict_walk(0, pasid, vpn, size);
      shootdown(pasid, vpn, size);
      wait_shootdowns(prior + 1);
      wait_quiet();
    endtask

    task run_shootdown();
      line_addr_t a;
      line_addr_t victim;
      bit [7:0] ids[$];
      bit [7:0] held[$];
      longint mark;
      int prior;

      model.exact = 1;
      host_latency_min = 2;
      host_latency_max = 12;

      // ranges of 1, 4, a whole PASID and beyond
      warm_pages();
      shootdown_and_wait(11, 'h203, 0);
      check_pages();
      warm_pages();
      shootdown_and_wait(11, 'h205, 2);
      check_pages();
      warm_pages();
      shootdown_and_wait(12, 'h1234, 45);
      check_pages();
      warm_pages();
      shootdown_and_wait(11, 'h0, 63);
      check_pages();
      shootdown_and_wait(13, 'h200, 0);

      // requests in and out of range while the acknowledge waits for a
      // WRITE_ACK of the walk
      warm_pages();
      hold_ack[line_at(1, 'h600)] = 1;
      prior = model.shootdowns_acked;
      model.predict_walk(0, 11, 'h200, 1);
      shootdown(11, 'h200, 1);
      while (sd_queue.size() != 0 || sd_driving)
        @(edge_done);
      for (int p = 8; p < 11; p++)
        ids.push_back(load(line_at(2 * p, 'h600), xl(11, 'h200 + p)));
      held.push_back(load(line_at(2, 'h600), xl(11, 'h201)));
      held.push_back(load(line_at(20, 'h600), xl(11, 'h20A)));
      held.push_back(store_full(line_at(3, 'h600), xl(11, 'h201)));
      wait_edges(200);
      csr_expect(CSR_STATUS, 32'h2, "STATUS during a shootdown", 32'h3);
      foreach (ids[i])
        if (response_edge[ids[i]] < 0)
          bench_fail($sformatf("request ID %0d outside the range not answered during the shootdown", ids[i]));
      foreach (held[i])
        if (response_edge[held[i]] >= 0)
          bench_fail($sformatf("request ID %0d answered before the acknowledge", held[i]));
      if (model.shootdowns_acked != prior)
        bench_fail("shootdown acknowledged before the WRITE_ACK of its walk");
      hold_ack.delete();
      wait_shootdowns(prior + 1);
      wait_quiet();
      check_pages();

      // the WRITE_ACK of a write-back from the walk's last set
      a = line_at(127, 'h650);
      void'(store_full(a, xl(11, 'h20C)));
      wait_quiet();
      hold_ack[a] = 1;
      prior = model.shootdowns_acked;
      model.predict_walk(0, 11, 'h20C, 0);
      shootdown(11, 'h20C, 0);
      wait_write_line(a, 0);
      wait_edges(60);
      if (model.shootdowns_acked != prior)
        bench_fail("shootdown acknowledged before the WRITE_ACK of the write-back from set 127");
      hold_ack.delete();
      wait_shootdowns(prior + 1);
      wait_quiet();

      // an outstanding miss in range with a merged store (R4)
      a = line_at(60, 'h610);
      hold_fill[a] = 1;
      mark = cycle;
      void'(load(a, xl(11, 'h20A)));
      wait_read_line(a, mark);
      void'(store(a, xl(11, 'h20A), rand_line(), rand_mask()));
      wait_edges(10);
      prior = model.shootdowns_acked;
      model.predict_walk(0, 11, 'h20A, 0);
      shootdown(11, 'h20A, 0);
      wait_edges(60);
      if (model.shootdowns_acked != prior)
        bench_fail("shootdown acknowledged with a miss of its range outstanding");
      hold_fill.delete(a);
      wait_shootdowns(prior + 1);
      wait_quiet();
      void'(load(a, xl(11, 'h20A)));
      wait_quiet();

      // a write-back outside the range, outstanding at acceptance (R8)
      for (int k = 0; k < 4; k++)
        void'(store_full(line_at(62, 'h620 + k), xl(13, 'h300)));
      wait_quiet();
      victim = line_in_way(62, model.cache.plru_way(62));
      hold_ack[victim] = 1;
      mark = cycle;
      void'(store_full(line_at(62, 'h630), xl(13, 'h300)));
      wait_write_line(victim, mark);
      prior = model.shootdowns_acked;
      model.predict_walk(0, 11, 'h20E, 0);
      shootdown(11, 'h20E, 0);
      wait_edges(250);
      if (model.shootdowns_acked != prior)
        bench_fail("shootdown acknowledged before an outstanding write-back");
      hold_ack.delete();
      wait_shootdowns(prior + 1);
      wait_quiet();
      check_counters(1);

      // Lines at the bottom of memory (tag 0) keep their translation while
      // a walk of another range passes them with a store through a new page
      // waiting in the queue, so a shootdown of their own page removes them.
      // Load hits through yet another page go just before, and change no
      // pointer.
      a = line_at(72, 'h0);
      victim = line_at(73, 'h0);
      void'(store_full(a, xl(13, 'h310)));
      void'(load(victim, xl(13, 'h310)));
      wait_quiet();
      for (int k = 0; k < 4; k++)
        void'(load((k % 2) ? victim : a, xl(13, 'h313)));
      wait_quiet();
      prior = model.shootdowns_acked;
      model.predict_walk(0, 11, 'h20B, 0);
      shootdown(11, 'h20B, 0);
      while (sd_queue.size() != 0 || sd_driving)
        @(edge_done);
      void'(store_full(line_at(74, 'h660), xl(13, 'h311)));
      void'(store(line_at(75, 'h660), xl(13, 'h312), rand_line(), rand_mask()));
      wait_shootdowns(prior + 1);
      wait_quiet();
      mark = cycle;
      shootdown_and_wait(13, 'h310, 0);
      if (!last_write_line_edge.exists(a) || last_write_line_edge[a] <= mark)
        bench_fail("shootdown of the page of a line at address 0 did not write it back");
      void'(load(victim, xl(13, 'h310)));
      wait_quiet();

      walk_start_cases();

      // a request through a new page of the range just before, at and after
      // the acceptance edge (R4), where the order is free
      model.check_expectations_met("before the cases of free order");
      model.exact = 0;
      for (int lead = 2; lead >= -1; lead--) begin
        bit [7:0] id;
        a = line_at(64 + lead, 'h640);
        prior = model.shootdowns_acked;
        if (lead < 0) begin
          shootdown(11, 'h2F0, 0);
          wait_edges(1);
          id = store_full(a, xl(11, 'h2F0));
        end else begin
          id = store_full(a, xl(11, 'h2F0));
          if (lead > 0) begin
            wait_accepted(id);
            wait_edges(lead - 1);
          end
          shootdown(11, 'h2F0, 0);
        end
        void'(load(line_at(64 + lead, 'h641), xl(11, 'h2F0)));
        wait_shootdowns(prior + 1);
        wait_quiet();
      end
      flush_cache(0);
      wait_quiet();
      model.cache.clear();
      finish_run(0, 0);
    endtask

    // Edge of the walk's first tag read for a shootdown accepted with no
    // traffic, then behind a stream of four load hits whose last is
    // accepted from six edges before the acceptance to one after. The walk
    // reads set 0 at the later of acceptance + 5 and the last response + 2.
    // The range holds no line, so the walk is 128 reads in a row.
    task walk_start_cases();
      xlat_t page = xl(14, 'h340);
      line_addr_t lines[4];
      bit [7:0] ids[$];
      longint last_response;
      longint expected;
      longint walk_first;
      int prior;

      for (int k = 0; k < 4; k++) begin
        lines[k] = line_at(80 + k, 'h670);
        void'(load(lines[k], page));
      end
      wait_quiet();

      // trial 0 has no loads
      for (int trial = 0; trial < 9; trial++) begin
        int offset = trial - 7;
        int loads = (trial == 0) ? 0 : 4;
        ids.delete();
        prior = model.shootdowns_acked;
        model.predict_walk(0, 14, 'h341, 0);
        tag_reads_restart();
        tag_read_logging = 1;
        foreach (lines[k])
          if (k < loads)
            ids.push_back(load(lines[k], page));
        if (loads != 0)
          wait_edges(loads - 1 - offset);
        shootdown(14, 'h341, 0);
        wait_shootdowns(prior + 1);
        wait_quiet();
        tag_read_logging = 0;

        // the loads must be hits, each read once, and accepted as planned
        last_response = -1;
        foreach (ids[i]) begin
          if (response_edge[ids[i]] - accept_edge[ids[i]] != 5)
            bench_fail($sformatf("walk start: load ID %0d answered %0d edges after acceptance, not a hit",
                                 ids[i], response_edge[ids[i]] - accept_edge[ids[i]]));
          if (response_edge[ids[i]] > last_response)
            last_response = response_edge[ids[i]];
        end
        if (loads != 0 && accept_edge[ids[loads - 1]] != sd_accept_edge + offset)
          bench_fail($sformatf("walk start: bench fault, last load accepted in cycle %0d, planned %0d",
                               accept_edge[ids[loads - 1]], sd_accept_edge + offset));

        // walk reads: everything after the loads' own reads
        if (tag_read_log.size() != loads + 128) begin
          bench_fail($sformatf("walk start: %0d tag reads with %0d loads, expected %0d",
                               tag_read_log.size(), loads, loads + 128));
          continue;
        end
        walk_first = tag_read_log[loads];
        if (tag_read_log[loads + 127] != walk_first + 127)
          bench_fail($sformatf("walk start: walk reads from cycle %0d to %0d, not 128 in a row",
                               walk_first, tag_read_log[loads + 127]));

        expected = sd_accept_edge + 5;
        if (loads != 0 && last_response + 2 > expected)
          expected = last_response + 2;
        if (walk_first != expected) begin
          if (loads == 0)
            bench_fail($sformatf("walk start: idle shootdown accepted in cycle %0d, first walk read in cycle %0d, expected %0d",
                                 sd_accept_edge, walk_first, expected));
          else
            bench_fail($sformatf("walk start: last load hit accepted %0d edges from the shootdown (cycle %0d), answered in cycle %0d, first walk read in cycle %0d, expected %0d",
                                 offset, sd_accept_edge, last_response, walk_first, expected));
        end
        if (loads == 0)
          $display("walk start: idle, first walk read %0d edges after acceptance", walk_first - sd_accept_edge);
        else
          $display("walk start: last load at %0d, answered at %0d, first walk read at %0d (edges from acceptance)",
                   offset, last_response - sd_accept_edge, walk_first - sd_accept_edge);
      end
    endtask

    // ---------------------------------------------------------------
    // test=flush
    // ---------------------------------------------------------------

    task warm_lines(xlat_t page, int first_set, int sets, longint tag_base);
      for (int set = first_set; set < first_set + sets; set++)
        for (int k = 0; k < 2; k++) begin
          pace();
          if ((set + k) % 2)
            void'(store(line_at(set, tag_base + k), page, rand_line(), rand_mask()));
          else
            void'(load(line_at(set, tag_base + k), page));
        end
      wait_quiet();
    endtask

    task poll_flush_end();
      bit [31:0] value;
      int polls = 0;
      do begin
        csr_read(CSR_CONTROL, value);
        polls++;
      end while (value[0] && polls < 400);
      if (value[0])
        abort_run("flush never ended");
      model.flush_end();
    endtask

    task run_flush();
      xlat_t page = xl(2, 'h30);
      line_addr_t victim;
      bit [7:0] held[$];
      bit [31:0] value;
      longint mark;
      int prior;
      int walk;

      model.exact = 1;
      host_latency_min = 2;
      host_latency_max = 12;

      // an empty cache: 128 consecutive tag reads and no host message (R11)
      tag_reads_restart();
      flush_cache();
      wait_quiet();
      walk = first_tag_read < 0 ? 0 : int'(last_tag_read - first_tag_read + 1);
      if (walk != 128 || tag_read_cycles != 128)
        bench_fail($sformatf("flush of an empty cache read tags in %0d cycles over %0d, expected 128 and 128",
                             tag_read_cycles, walk));
      csr_expect(CSR_STATUS, 0, "STATUS after a flush");

      // dirty lines written back, every line removed
      warm_lines(page, 0, 64, 'h700);
      flush_cache();
      wait_quiet();
      for (int i = 0; i < 32; i++)
        void'(load(line_at(rand_range(0, 63), 'h700 + rand_range(0, 1)), page));
      wait_quiet();

      // requests from the FLUSH write on wait until the flush ends, and a
      // second FLUSH write is ignored
      warm_lines(page, 0, 64, 'h700);
      for (int set = 1; set < 64; set += 20)
        hold_ack[line_at(set, 'h700)] = 1;
      model.predict_walk(1, 0, 0, 0);
      csr_access(1, CSR_CONTROL, 32'h1, value, 1);
      for (int i = 0; i < 6; i++) begin
        line_addr_t a = line_at(rand_range(0, 63), 'h700 + rand_range(0, 1));
        held.push_back((i % 2) ? store(a, page, rand_line(), rand_mask()) : load(a, page));
      end
      csr_expect(CSR_STATUS, 32'h1, "STATUS during a flush", 32'h1);
      csr_write(CSR_CONTROL, 32'h1);
      snoop(line_at(100, 'h700));
      wait_edges(300);
      foreach (held[i])
        if (response_edge[held[i]] >= 0)
          bench_fail($sformatf("request ID %0d answered during the flush", held[i]));
      hold_ack.delete();
      poll_flush_end();
      wait_quiet();

      // the flush waits for the WRITE_ACK of the write-back from set 127
      victim = line_at(127, 'h780);
      void'(store_full(victim, page));
      wait_quiet();
      hold_ack[victim] = 1;
      model.predict_walk(1, 0, 0, 0);
      csr_access(1, CSR_CONTROL, 32'h1, value, 1);
      held.delete();
      held.push_back(load(line_at(5, 'h790), page));
      wait_write_line(victim, 0);
      wait_edges(60);
      csr_expect(CSR_CONTROL, 32'h1, "FLUSH while the write-back from set 127 is unacknowledged", 32'h1);
      if (response_edge[held[0]] >= 0)
        bench_fail("request answered before the WRITE_ACK of the flush's write-back from set 127");
      hold_ack.delete();
      poll_flush_end();
      wait_quiet();

      // a write-back outstanding at the FLUSH write
      for (int k = 0; k < 4; k++)
        void'(store_full(line_at(70, 'h720 + k), page));
      wait_quiet();
      victim = line_in_way(70, model.cache.plru_way(70));
      hold_ack[victim] = 1;
      mark = cycle;
      void'(store_full(line_at(70, 'h730), page));
      wait_write_line(victim, mark);
      model.predict_walk(1, 0, 0, 0);
      csr_access(1, CSR_CONTROL, 32'h1, value, 1);
      wait_edges(300);
      csr_expect(CSR_CONTROL, 32'h1, "FLUSH while a write-back is unacknowledged", 32'h1);
      hold_ack.delete();
      poll_flush_end();
      wait_quiet();

      // a FLUSH written during a shootdown follows its walk
      warm_lines(page, 0, 32, 'h740);
      hold_ack[line_at(1, 'h740)] = 1;
      prior = model.shootdowns_acked;
      model.predict_walk(0, 2, 'h30, 0);
      shootdown(2, 'h30, 0);
      while (sd_queue.size() != 0 || sd_driving)
        @(edge_done);
      model.predict_walk(1, 0, 0, 0);
      csr_access(1, CSR_CONTROL, 32'h1, value, 1);
      csr_expect(CSR_STATUS, 32'h3, "STATUS with a flush and a shootdown", 32'h3);
      wait_edges(100);
      hold_ack.delete();
      wait_shootdowns(prior + 1);
      poll_flush_end();
      wait_quiet();

      // a shootdown accepted during a flush
      warm_lines(page, 0, 32, 'h760);
      hold_ack[line_at(3, 'h760)] = 1;
      prior = model.shootdowns_acked;
      model.predict_walk(1, 0, 0, 0);
      csr_access(1, CSR_CONTROL, 32'h1, value, 1);
      shootdown(2, 'h30, 4);
      wait_edges(100);
      hold_ack.delete();
      wait_shootdowns(prior + 1);
      poll_flush_end();
      wait_quiet();
      finish_run(1);
    endtask

    // ---------------------------------------------------------------
    // test=realloc
    // ---------------------------------------------------------------

    task run_realloc();
      int depth = -1;
      int drains_before;
      int drains_after_full = 0;
      int newest_page;
      int paired_page;
      int prior;
      line_addr_t a;
      line_addr_t dirty_line;
      bit [7:0] id;

      model.exact = 1;
      model.drain_inference = 1;
      host_latency_min = 2;
      host_latency_max = 8;

      // two requests to one new page, back to back, share one entry (R4)
      void'(store_full(line_at(0, 'h800), xl(9, 'h300)));
      void'(store_full(line_at(1, 'h800), xl(9, 'h300)));
      wait_quiet();

      // one new page at a time until the table is full, then every new page
      // drains the lines of one entry
      for (int i = 1; i < 48 && drains_after_full < 8; i++) begin
        newest_page = i;
        drains_before = model.drains_seen;
        void'(store_full(line_at(1 + i, 'h800), xl(9, 'h300 + i)));
        if (i % 4 == 0)
          void'(load(line_at(64 + i, 'h800), xl(9, 'h300 + i)));
        wait_quiet();
        if (model.drains_seen - drains_before > 1)
          bench_fail($sformatf("page %0d caused %0d drains", i, model.drains_seen - drains_before));
        if (model.drains_seen != drains_before) begin
          if (depth < 0)
            depth = i;
          drains_after_full++;
        end else if (depth >= 0) begin
          bench_fail($sformatf("page %0d found the full table and caused no drain", i));
        end
      end
      $display("translation table holds %0d entries", depth);
      if (depth != 30)
        bench_fail($sformatf("first drain with %0d live entries, expected the 30 of the frozen block", depth));

      // A request through a new page right behind a pointer move, which
      // takes a line from an entry that keeps another, still finds the
      // table full and needs a drain.
      paired_page = ((newest_page - 1) / 4) * 4;
      drains_before = model.drains_seen;
      void'(store_full(line_at(64 + paired_page, 'h800), xl(9, 'h300 + paired_page - 2)));
      void'(store_full(line_at(110, 'h800), xl(9, 'h3C0)));
      wait_quiet();
      if (model.drains_seen != drains_before + 1)
        bench_fail($sformatf("new page behind a pointer move caused %0d drains, expected 1",
                             model.drains_seen - drains_before));

      // a load hit through a new page causes no drain
      model.drain_inference = 0;
      for (int i = 0; i < 4; i++)
        void'(load(cached_line(), xl(9, 'h3F0 + i)));
      wait_quiet();

      // A store hit through a new page needs an entry, so a drain. The line
      // is the newest page's, which the round-robin choice reaches last.
      model.drain_inference = 1;
      drains_before = model.drains_seen;
      void'(store(line_at(1 + newest_page, 'h800), xl(9, 'h3D0), rand_line(), rand_mask()));
      wait_quiet();
      if (model.drains_seen != drains_before + 1)
        bench_fail($sformatf("store hit through a new page caused %0d drains, expected 1",
                             model.drains_seen - drains_before));

      // The pointer move left the newest page's entry with no line, so it is
      // free. A request through a new page outside a shootdown's range
      // takes it with no drain and issues once the walk has ended, before
      // the acknowledge.
      drains_before = model.drains_seen;
      dirty_line = line_at(1 + newest_page - 1, 'h800);
      hold_ack[dirty_line] = 1;
      prior = model.shootdowns_acked;
      model.predict_walk(0, 9, 'h300 + newest_page - 1, 0);
      shootdown(9, 'h300 + newest_page - 1, 0);
      while (sd_queue.size() != 0 || sd_driving)
        @(edge_done);
      id = store_full(line_at(120, 'h800), xl(9, 'h3E0));
      wait_edges(200);
      if (response_edge[id] < 0)
        bench_fail("request through a new page outside the range not answered while the shootdown waits");
      if (model.shootdowns_acked != prior)
        bench_fail("shootdown acknowledged before the WRITE_ACK of its walk");
      hold_ack.delete();
      wait_shootdowns(prior + 1);
      wait_quiet();
      if (model.drains_seen != drains_before)
        bench_fail("request that found a free entry caused a drain");

      // The entry it took is its own: a shootdown of that page removes the
      // line.
      shootdown_and_wait(9, 'h3E0, 0);

      // Two new pages take the two entries that the shootdowns freed, and
      // the table is full again.
      void'(store_full(line_at(121, 'h800), xl(9, 'h3E1)));
      void'(store_full(line_at(122, 'h800), xl(9, 'h3E2)));
      wait_quiet();
      if (model.drains_seen != drains_before)
        bench_fail("requests that found free entries caused a drain");

      // With no entry free, a request that needs one waits for the
      // shootdown in progress to end, and then takes the entry that the
      // shootdown freed, with no drain.
      dirty_line = line_at(1 + newest_page - 2, 'h800);
      hold_ack[dirty_line] = 1;
      prior = model.shootdowns_acked;
      model.predict_walk(0, 9, 'h300 + newest_page - 2, 0);
      shootdown(9, 'h300 + newest_page - 2, 0);
      while (sd_queue.size() != 0 || sd_driving)
        @(edge_done);
      id = store_full(line_at(123, 'h800), xl(9, 'h3E3));
      wait_edges(200);
      if (response_edge[id] >= 0)
        bench_fail("request needing a reallocation answered during a shootdown");
      hold_ack.delete();
      wait_shootdowns(prior + 1);
      wait_quiet();
      if (response_edge[id] < sd_ack_edge + 5)
        bench_fail($sformatf("request needing a reallocation answered %0d edges after the shootdown's acknowledge",
                             response_edge[id] - sd_ack_edge));
      if (model.drains_seen != drains_before)
        bench_fail("request that waited for the shootdown's entry caused a drain");
      flush_cache();
      wait_quiet();
      realloc_round_robin(depth);

      // a flush frees every entry
      model.drain_inference = 0;
      for (int i = 0; i < 20; i++)
        void'(store_full(line_at(i, 'h820), xl(10, 'h100 + i)));
      wait_quiet();
      finish_run(1);
    endtask

    // Two laps of reallocations from a table filled after a flush, one
    // dirty line per page. Victims go round the table, so the first lap
    // drains every first page once and the second drains the pages of the
    // first lap in the order they were placed. Either lap passes the wrap
    // from the last entry to entry 0. A victim number that selects no entry
    // shows as a walk that drains nothing, so each reallocation must walk
    // the sets exactly once.
    task realloc_round_robin(int depth);
      xlat_t placed[$];
      bit drained_first [int];
      int drains_before;
      int walks;
      int most_reads = 0;
      xlat_t page;

      model.drain_inference = 1;
      drains_before = model.drains_seen;
      for (int i = 0; i < depth; i++)
        void'(store_full(line_at(i, 'h880), xl(16, 'h400 + i)));
      wait_quiet();
      if (model.drains_seen != drains_before)
        bench_fail($sformatf("round robin: filling the table after a flush caused %0d drains",
                             model.drains_seen - drains_before));

      for (int j = 0; j < 2 * depth; j++) begin
        page = xl(16, 'h500 + j);
        drains_before = model.drains_seen;
        tag_reads_restart();
        tag_read_logging = 1;
        void'(store_full(line_at((depth + j) % 128, 'h881), page));
        wait_quiet();
        tag_read_logging = 0;

        // runs of 128 reads in a row are walks
        walks = 0;
        for (int k = 0; k + 127 < tag_read_log.size(); k++)
          if (tag_read_log[k + 127] == tag_read_log[k] + 127) begin
            walks++;
            k += 127;
          end
        if (model.drains_seen != drains_before + 1) begin
          bench_fail($sformatf("round robin: page %h caused %0d drains, expected 1", page.vpn,
                               model.drains_seen - drains_before));
        end else if (j < depth) begin
          if (model.last_drain.pasid != 16 || model.last_drain.vpn < 'h400 || model.last_drain.vpn >= 'h400 + depth ||
              drained_first.exists(int'(model.last_drain.vpn)))
            bench_fail($sformatf("round robin: reallocation %0d of the first lap drained page %h, which is not a first page or was drained already",
                                 j, model.last_drain.vpn));
          drained_first[int'(model.last_drain.vpn)] = 1;
        end else if (model.last_drain != placed[j - depth]) begin
          bench_fail($sformatf("round robin: reallocation %0d drained page %h, expected %h placed %0d reallocations before",
                               j, model.last_drain.vpn, placed[j - depth].vpn, depth));
        end
        if (walks != 1 || tag_read_log.size() > 128 + 8)
          bench_fail($sformatf("round robin: reallocation %0d made %0d tag reads in %0d walks, expected one walk",
                               j, tag_read_log.size(), walks));
        placed.push_back(page);
        most_reads = (tag_read_log.size() > most_reads) ? tag_read_log.size() : most_reads;
      end
      $display("round robin: ran %0d reallocations over a table of %0d entries, at most %0d tag reads in one",
               2 * depth, depth, most_reads);
      flush_cache();
      wait_quiet();
    endtask

    // ---------------------------------------------------------------
    // test=tag_ecc
    // ---------------------------------------------------------------

    task corrected_case(line_addr_t a, int flip_bit);
      xlat_t page = xl(1, 'h10);
      int way;
      way = model.cache.victim(set_of(a));
      arm_injection(flip_bit);
      void'(store_full(a, page));
      wait_quiet();
      csr_expect(CSR_STATUS, 0, "STATUS after the injection was used", 32'h4);
      csr_write(CSR_TAG_ERROR_LOG, 0);
      void'(load(a, page));
      wait_quiet();
      csr_expect(CSR_TAG_ERROR_LOG, log_word(a, way, 0, 0, 0), "TAG_ERROR_LOG of a corrected error",
                 32'h8000_1BFF & ~32'h400);
    endtask

    task run_tag_ecc();
      xlat_t page = xl(1, 'h10);
      line_addr_t a;
      line_addr_t b;
      int way;
      int corrected = 0;
      int uncorrectable = 0;
      longint mark;

      model.exact = 1;
      host_latency_min = 2;
      host_latency_max = 8;

      // single-bit errors in the tag, pending, dirty, pointer and check bits
      corrected_case(line_at(1, 'hA00), 5);
      corrected_case(line_at(2, 'hA00), 38);
      corrected_case(line_at(3, 'hA00), 39);
      corrected_case(line_at(4, 'hA00), 40);
      corrected_case(line_at(5, 'hA00), 43);
      corrected_case(line_at(6, 'hA00), 52);

      // the same in ways 1 to 3, with the lower ways of the set valid
      for (int w = 1; w < 4; w++) begin
        for (int k = 0; k < w; k++)
          void'(load(line_at(15 + w, 'hA10 + k), page));
        wait_quiet();
        corrected_case(line_at(15 + w, 'hA00), 20 + 7 * w);
      end
      corrected = 9;
      csr_expect(CSR_CORRECTED_COUNT, corrected, "CORRECTED_COUNT");

      // a clean line corrupted by its fill completion
      a = line_at(7, 'hA00);
      hold_fill[a] = 1;
      mark = cycle;
      void'(load(a, page));
      wait_read_line(a, mark);
      arm_injection(17);
      hold_fill.delete(a);
      wait_quiet();
      void'(load(a, page));
      void'(load(a, page));
      wait_quiet();
      corrected++;
      csr_expect(CSR_CORRECTED_COUNT, corrected, "CORRECTED_COUNT after a fill completion error");

      // a stuck bit: the correction itself is corrupted again, and the kept
      // word still lets the request complete after one correction (R6)
      a = line_at(8, 'hA00);
      arm_injection(12);
      void'(store_full(a, page));
      wait_quiet();
      arm_injection(12);
      void'(load(a, page));
      wait_quiet();
      corrected++;
      void'(load(a, page));
      void'(store(a, page, rand_line(), rand_mask()));
      wait_quiet();
      csr_expect(CSR_CORRECTED_COUNT, corrected, "CORRECTED_COUNT with the corrected word kept");
      b = line_at(9, 'hA00);
      arm_injection(3);
      void'(store_full(b, page));
      wait_quiet();
      void'(load(b, page));
      wait_quiet();
      corrected++;
      void'(load(a, page));
      wait_quiet();
      corrected++;
      void'(load(a, page));
      wait_quiet();
      csr_expect(CSR_CORRECTED_COUNT, corrected, "CORRECTED_COUNT after the stuck word was replaced");

      // two bits on a clean valid line: invalidated, then fetched again
      a = line_at(10, 'hA00);
      void'(load(line_at(10, 'hA01), page));
      hold_fill[a] = 1;
      mark = cycle;
      void'(load(a, page));
      wait_read_line(a, mark);
      way = model.cache.lookup(a);
      arm_injection(2, 1, 20);
      hold_fill.delete(a);
      wait_quiet();
      csr_write(CSR_TAG_ERROR_LOG, 0);
      model.line_lost(a);
      void'(load(a, page));
      wait_quiet();
      uncorrectable++;
      csr_expect(CSR_TAG_ERROR_LOG, log_word(a, way, 0, 1, 0), "TAG_ERROR_LOG of an uncorrectable error",
                 32'h8000_1FFF);
      void'(load(line_at(10, 'hA01), page));
      void'(load(a, page));
      wait_quiet();
      csr_expect(CSR_UNCORRECTABLE_COUNT, uncorrectable, "UNCORRECTABLE_COUNT");

      // two bits on a dirty line: the store is lost
      a = line_at(11, 'hA00);
      way = model.cache.victim(11);
      arm_injection(0, 1, 1);
      void'(store_full(a, page));
      wait_quiet();
      csr_write(CSR_TAG_ERROR_LOG, 0);
      model.line_lost(a);
      void'(load(a, page));
      wait_quiet();
      uncorrectable++;
      csr_expect(CSR_TAG_ERROR_LOG, log_word(a, way, 1, 1, 0), "TAG_ERROR_LOG of a lost dirty line",
                 32'h8000_1FFF);
      csr_expect(CSR_UNCORRECTABLE_COUNT, uncorrectable, "UNCORRECTABLE_COUNT");

      // two bits on a pending way are rebuilt from the tracker (R6)
      b = line_at(12, 'hA01);
      void'(load(b, page));
      wait_quiet();
      a = line_at(12, 'hA00);
      way = model.cache.victim(12);
      hold_fill[a] = 1;
      arm_injection(10, 1, 11);
      csr_write(CSR_TAG_ERROR_LOG, 0);
      mark = cycle;
      void'(load(a, page));
      wait_read_line(a, mark);
      wait_edges(10);
      void'(load(b, page));
      wait_edges(30);
      hold_fill.delete(a);
      wait_quiet();
      corrected++;
      csr_expect(CSR_TAG_ERROR_LOG, log_word(a, way, 0, 0, 0), "TAG_ERROR_LOG of a rebuilt pending way",
                 32'h8000_1BFF);
      void'(load(a, page));
      wait_quiet();
      csr_expect(CSR_CORRECTED_COUNT, corrected, "CORRECTED_COUNT after a rebuild");
      csr_expect(CSR_UNCORRECTABLE_COUNT, uncorrectable, "UNCORRECTABLE_COUNT after a rebuild");

      // The same with the pending way at each way of its set and behind 0
      // to 7 other held misses, so every tracker entry is read for the
      // rebuild.
      for (int k = 0; k < 8; k++) begin
        for (int i = 0; i < (k + 3) % 4; i++)
          void'(load(line_at(40 + k, 'hA20 + i), page));
        wait_quiet();
        hold_entries(k, 50, 'hA30 + k, page);
        a = line_at(40 + k, 'hA28);
        b = line_at(40 + k, 'hA2C);
        way = model.cache.victim(40 + k);
        hold_fill[a] = 1;
        arm_injection(k, 1, 20 + k);
        csr_write(CSR_TAG_ERROR_LOG, 0);
        mark = cycle;
        void'(load(a, page));
        wait_read_line(a, mark);
        wait_edges(10);
        void'(load(b, page));
        wait_edges(30);

        // A load of A must find the rebuilt tag and wait for the fill, not
        // miss a second time.
        void'(load(a, page));
        wait_edges(10);
        hold_fill.delete();
        wait_quiet();
        corrected++;
        csr_expect(CSR_TAG_ERROR_LOG, log_word(a, way, 0, 0, 0), "TAG_ERROR_LOG of a rebuilt pending way",
                   32'h8000_1BFF);
        void'(load(a, page));
        wait_quiet();
      end
      csr_expect(CSR_CORRECTED_COUNT, corrected, "CORRECTED_COUNT after the rebuilds");
      csr_expect(CSR_UNCORRECTABLE_COUNT, uncorrectable, "UNCORRECTABLE_COUNT after the rebuilds");

      // injections that flip nothing, and a disarmed injection
      a = line_at(13, 'hA00);
      arm_injection(60);
      void'(store_full(a, page));
      wait_quiet();
      csr_expect(CSR_STATUS, 0, "STATUS after an injection above bit 52", 32'h4);
      void'(load(a, page));
      a = line_at(14, 'hA00);
      wait_quiet();
      arm_injection(7, 1, 7);
      void'(store_full(a, page));
      wait_quiet();
      void'(load(a, page));
      wait_quiet();
      csr_expect(CSR_CORRECTED_COUNT, corrected, "CORRECTED_COUNT after injections that flip nothing");

      // writing INJECT_ARM as 0 leaves an armed injection armed
      arm_injection(4);
      csr_write(CSR_CONTROL, inject_word(4) & ~32'h4);
      csr_expect(CSR_STATUS, 32'h4, "STATUS after writing INJECT_ARM as 0", 32'h4);
      a = line_at(15, 'hA00);
      void'(store_full(a, page));
      wait_quiet();
      void'(load(a, page));
      wait_quiet();
      corrected++;
      csr_expect(CSR_CORRECTED_COUNT, corrected, "CORRECTED_COUNT after an injection left armed");
      csr_expect(CSR_UNCORRECTABLE_COUNT, uncorrectable, "UNCORRECTABLE_COUNT");

      // A snoop that meets a single-bit error waits for the correction and
      // then answers on the corrected word: SNOOP_WRITE for a dirty line,
      // CLEAN for a clean one.
      a = line_at(20, 'hA00);
      arm_injection(9);
      void'(store_full(a, page));
      wait_quiet();
      snoop(a, 0, rand_mask());
      wait_quiet();
      corrected++;
      a = line_at(21, 'hA00);
      hold_fill[a] = 1;
      mark = cycle;
      void'(load(a, page));
      wait_read_line(a, mark);
      arm_injection(30);
      hold_fill.delete(a);
      wait_quiet();
      snoop(a, 0, rand_mask());
      wait_quiet();
      corrected++;
      void'(load(line_at(20, 'hA00), page));
      void'(load(a, page));
      wait_quiet();
      csr_expect(CSR_CORRECTED_COUNT, corrected, "CORRECTED_COUNT after snoops that met errors");

      // a flush walk that meets a single-bit error reads the set again after
      // the correction and writes the dirty line back
      a = line_at(22, 'hA00);
      arm_injection(33);
      void'(store_full(a, page));
      wait_quiet();
      flush_cache();
      wait_quiet();
      corrected++;
      csr_expect(CSR_CORRECTED_COUNT, corrected, "CORRECTED_COUNT after a walk that met an error");
      csr_expect(CSR_UNCORRECTABLE_COUNT, uncorrectable, "UNCORRECTABLE_COUNT");
      finish_run(1);
    endtask

    // ---------------------------------------------------------------
    // test=resets
    // ---------------------------------------------------------------

    // Background traffic for the reset run: loads and stores to a small
    // set of lines, with slow fills so that tags are outstanding.
    task reset_traffic(int count);
      xlat_t page = xl(14, 'h50);
      for (int i = 0; i < count; i++) begin
        line_addr_t a = line_at(rand_range(0, 7), 'hB00 + rand_range(0, 5));
        case (rand_range(0, 3))
          0, 1: void'(load(a, page));
          2: void'(store(a, page, rand_line(), rand_mask()));
          default: void'(store_full(a, page));
        endcase
      end
    endtask

    task run_resets();
      xlat_t page = xl(14, 'h50);
      bit [7:0] id;
      bit [3:0] stale_tags[$];
      bit [31:0] value;
      longint first_edge;
      int messages;

      host_latency_min = 20;
      host_latency_max = 60;
      host_req_ready_percent = 80;
      dev_gap_max = 2;

      // core reset alone, in mid-traffic, with a register read waiting
      reset_traffic(60);
      wait_edges(150);
      foreach (model.tracker[t])
        stale_tags.push_back(t[3:0]);
      if (stale_tags.size() == 0)
        bench_fail("bench fault: no tag outstanding before the core reset");
      #0.3;
      core_rst_n = 1'b0;
      fork
        begin
          #15.0;
          csr_read(CSR_HIT_COUNT, value);
          if (value != 0)
            bench_fail($sformatf("HIT_COUNT read across a core reset gives %0d, expected 0", value));
        end
        begin
          @(edge_done);
          @(edge_done);
          id = load(line_at(3, 'hB10), page);
          #50.2;
          core_rst_n = 1'b1;
          while (cycle < core_edge_m + 2)
            @(edge_done);
          late_response(1'b0, stale_tags[0]);
          if (stale_tags.size() > 1)
            late_response(1'b1, stale_tags[stale_tags.size() - 1]);
        end
      join
      wait_accepted(id);
      if (accept_edge[id] != core_edge_m + 3)
        bench_fail($sformatf("request offered through the core reset accepted at edge m+%0d, expected m+3",
                             accept_edge[id] - core_edge_m));
      wait_quiet();
      csr_expect(CSR_DROPPED_RESPONSE_COUNT, model.stale_responses, "DROPPED_RESPONSE_COUNT after late responses");
      if (model.stale_responses != (stale_tags.size() > 1 ? 2 : 1))
        bench_fail("late responses after the core reset were not both sent");
      csr_expect(CSR_MISS_COUNT, 1, "MISS_COUNT after the core reset");

      // register reset alone, in mid-traffic, with a request held through it
      reset_traffic(80);
      wait_edges(20);
      @(reg_edge_done);
      csr_addr <= CSR_ID;
      csr_we <= 1'b0;
      csr_wdata <= 32'h0;
      csr_req <= 1'b1;
      @(reg_edge_done);
      #2.3;
      reg_rst_n = 1'b0;
      #45.0;
      reg_rst_n = 1'b1;
      while (!csr_ack_seen)
        @(reg_edge_done);
      if (reg_cycle > reg_edge_m + 5 + 4)
        bench_fail($sformatf("request held through the register reset acknowledged at edge m+%0d",
                             reg_cycle - reg_edge_m));
      else if (reg_cycle <= reg_edge_m + 5)
        bench_fail($sformatf("request held through the register reset acknowledged at edge m+%0d, before m+6",
                             reg_cycle - reg_edge_m));
      if (csr_rdata_seen != ID_VALUE)
        bench_fail($sformatf("ID read after the register reset gives %h", csr_rdata_seen));
      csr_req <= 1'b0;
      while (csr_ack_seen)
        @(reg_edge_done);
      csr_expect(CSR_ID, ID_VALUE, "ID");

      // a register access in the first cycle after a register reset
      @(reg_edge_done);
      #1.1;
      reg_rst_n = 1'b0;
      #42.0;
      reg_rst_n = 1'b1;
      while (reg_cycle < reg_edge_m + 1)
        @(reg_edge_done);
      csr_expect(CSR_ID, ID_VALUE, "ID right after the register reset");
      wait_quiet();

      // a second core reset with writes outstanding and lines dirty
      host_latency_min = 2;
      host_latency_max = 12;
      reset_traffic(40);
      wait_edges(30);
      #0.4;
      core_rst_n = 1'b0;
      #41.7;
      core_rst_n = 1'b1;
      while (cycle < core_edge_m + 2)
        @(edge_done);
      first_edge = cycle;
      id = store_full(line_at(4, 'hB00), page);
      void'(load(line_at(4, 'hB00), page));
      wait_accepted(id);
      if (accept_edge[id] != core_edge_m + 3)
        bench_fail($sformatf("request offered in the first cycle after the core reset accepted at edge m+%0d",
                             accept_edge[id] - core_edge_m));

      // The core reset leaves every translation entry free. With the page
      // above, 29 new pages fill the 30 entries, so no drain walks the sets,
      // and a store through each page hits its line with no host message.
      wait_quiet();
      tag_reads_restart();
      tag_read_logging = 1;
      for (int i = 0; i < 29; i++)
        void'(store_full(line_at(8 + i, 'hB40), xl(15, 'h60 + i)));
      wait_quiet();
      messages = host_sent_read_lines + host_sent_write_lines;
      void'(store_full(line_at(4, 'hB00), page));
      for (int i = 0; i < 29; i++)
        void'(store_full(line_at(8 + i, 'hB40), xl(15, 'h60 + i)));
      wait_quiet();
      tag_read_logging = 0;
      if (tag_read_log.size() >= 128)
        bench_fail($sformatf("30 pages after the core reset made %0d tag reads, so a drain ran with entries free",
                             tag_read_log.size()));
      if (host_sent_read_lines + host_sent_write_lines != messages)
        bench_fail($sformatf("stores through the pages their lines were allocated with sent %0d host messages",
                             host_sent_read_lines + host_sent_write_lines - messages));
      reset_traffic(40);
      finish_run(0);
    endtask

    // ---------------------------------------------------------------
    // test=random
    // ---------------------------------------------------------------

    line_addr_t pool[$];
    xlat_t pool_page [line_addr_t];
    int random_requests;
    int random_snoops;
    int random_shootdowns;

    // Called at every core edge before the drivers. A snoop goes only to a
    // line with no device request open or queued, and device requests keep
    // away from lines with a snoop open, so each host write lands at one
    // point of the device order. One request in eight goes through PASID
    // 23, which maps the same lines and is never shot down, so lines are
    // handed over between translations and a held request can find its line
    // cached under the other one.
    function void random_step();
      line_addr_t a;
      xlat_t page;
      if (dev_queue.size() < 2 && random_requests > 0 && chance(70)) begin
        a = pool[rand_range(0, pool.size() - 1)];
        page = pool_page[a];
        if (chance(12))
          page.pasid = 20'd23;
        if (!model.line(a).snoop_open && !snoop_queued(a) && !quarantined(a)) begin
          random_requests--;
          case (rand_range(0, 19))
            0, 1, 2, 3, 4, 5, 6, 7: void'(load(a, page));
            8, 9, 10, 11, 12: void'(store(a, page, rand_line(), rand_mask()));
            13, 14, 15, 16, 17: void'(store_full(a, page));
            default: void'(send(2'd2 + 2'(rand_range(0, 1)), a, page, rand_line(), rand_mask()));
          endcase
        end
      end
      if (random_snoops > 0 && snoop_queue.size() == 0 && chance(4)) begin
        a = pool[rand_range(0, pool.size() - 1)];
        if (!model.line_busy(a) && !line_queued(a) && !snoop_queued(a)) begin
          random_snoops--;
          snoop(a, 0, rand_mask());
        end
      end
      if (random_shootdowns > 0 && sd_queue.size() == 0 && !sd_driving && !model.sd_active() && chance(1)) begin
        int pick = rand_range(0, 5);
        random_shootdowns--;
        shootdown(pick < 3 ? 21 : 22, 'h400 + rand_range(0, 7), pick == 5 ? 45 : rand_range(0, 2));
      end
    endfunction

    task run_random();
      bit [31:0] value;
      int answered_before;

      // lines crowded into four sets, and lines spread over many
      for (int i = 0; i < 24; i++)
        pool.push_back(line_at(8 * (i % 4), 'hC00 + i));
      for (int i = 0; i < 40; i++)
        pool.push_back(line_at(rand_range(0, 127), 'hC40 + i));
      foreach (pool[i])
        pool_page[pool[i]] = xl(i % 3 == 0 ? 22 : 21, 'h400 + (i % 8));

      host_latency_min = 2;
      host_latency_max = 30;
      host_req_ready_percent = 75;
      host_snp_rsp_ready_percent = 70;
      fill_error_percent = 3;
      dev_gap_max = 3;
      random_requests = 1400;
      random_snoops = 60;
      random_shootdowns = 5;
      random_traffic = 1;

      // register reads and one flush while the traffic runs
      for (int i = 0; i < 6; i++) begin
        wait_edges(400);
        csr_read(CSR_HIT_COUNT + 8'(4 * rand_range(0, 8)), value);
        csr_expect(CSR_ID, ID_VALUE, "ID");
        if (i == 3)
          flush_cache(0);
      end
      while (random_requests > 0 || random_snoops > 0)
        @(edge_done);
      random_traffic = 0;
      fill_error_percent = 0;
      random_shootdowns = 0;
      wait_quiet();
      flush_cache(0);
      wait_quiet();
      model.final_check();
      check_counters(0);
      csr_read(CSR_HIT_COUNT, value);
      answered_before = int'(value);
      csr_read(CSR_MISS_COUNT, value);
      if (answered_before + int'(value) != model.answered_accesses)
        bench_fail($sformatf("HIT_COUNT plus MISS_COUNT is %0d, %0d loads and stores were answered",
                             answered_before + int'(value), model.answered_accesses));
      if (int'(value) < model.read_lines)
        bench_fail($sformatf("MISS_COUNT %0d below the %0d READ_LINE sent", value, model.read_lines));
      csr_expect(CSR_CORRECTED_COUNT, 0, "CORRECTED_COUNT");
      csr_expect(CSR_UNCORRECTABLE_COUNT, 0, "UNCORRECTABLE_COUNT");
      csr_read(CSR_LOST_STORE_COUNT, value);
      if (int'(value) > model.fill_errors)
        bench_fail($sformatf("LOST_STORE_COUNT %0d above the %0d failed fills", value, model.fill_errors));
      $display("random traffic: %0d snoops, %0d shootdowns, %0d failed fills", model.snoops_answered,
               model.shootdowns_acked, model.fill_errors);
      verdict();
    endtask

    // ---------------------------------------------------------------
    // test=model_cases
    // ---------------------------------------------------------------

    // Each case of tests/cases, in the order of its file name.
    task run_model_cases();
      xlat_t page = xl(15, 'h60);
      xlat_t page_q = xl(15, 'h61);
      line_addr_t a;
      line_addr_t b;
      bit [7:0] id;
      bit [7:0] id_b;
      bit [31:0] value;
      longint mark;
      int corrected;
      int behind;

      model.exact = 1;
      host_latency_min = 2;
      host_latency_max = 8;

      // model_corrected_word_stale: a fill completion replaces the kept
      // corrected word of its way
      b = line_at(1, 'hD00);
      void'(load(b, page));
      wait_quiet();
      csr_read(CSR_CORRECTED_COUNT, value);
      corrected = int'(value);
      a = line_at(1, 'hD01);
      hold_fill[a] = 1;
      arm_injection(5);
      mark = cycle;
      void'(load(a, page));
      wait_read_line(a, mark);
      wait_edges(4);
      void'(store(b, page, rand_line(), rand_mask()));
      wait_edges(20);
      hold_fill.delete(a);
      wait_quiet();
      id = load(a, page);
      wait_quiet();
      if (response_edge[id] - accept_edge[id] != 5)
        bench_fail($sformatf("model_corrected_word_stale: load hit answered %0d edges after acceptance",
                             response_edge[id] - accept_edge[id]));
      csr_expect(CSR_CORRECTED_COUNT, corrected + 1, "model_corrected_word_stale: CORRECTED_COUNT");
      $display("model case model_corrected_word_stale: run");

      // model_fill_correction_order: the fill of B meets the error on A's
      // way and still completes
      a = line_at(2, 'hD00);
      b = line_at(2, 'hD01);
      hold_fill[a] = 1;
      hold_fill[b] = 1;
      csr_read(CSR_CORRECTED_COUNT, value);
      corrected = int'(value);
      arm_injection(5);
      mark = cycle;
      void'(load(a, page));
      wait_read_line(a, mark);
      id_b = load(b, page);
      wait_read_line(b, mark);
      wait_edges(10);
      hold_fill.delete(b);
      while (!(last_fill_edge.exists(b) && last_fill_edge[b] > mark))
        @(edge_done);
      wait_edges(25);
      if (response_edge[id_b] < 0 || response_edge[id_b] > last_fill_edge[b] + 20)
        bench_fail("model_fill_correction_order: fill of B not complete 20 cycles after its transfer");
      hold_fill.delete(a);
      wait_quiet();
      csr_expect(CSR_CORRECTED_COUNT, corrected + 1, "model_fill_correction_order: CORRECTED_COUNT");
      $display("model case model_fill_correction_order: run");

      // model_read_after_snoop_write: a load just behind a snoop of its
      // dirty line. The case names a load one cycle behind the snoop; the
      // loads two to four cycles behind issue after the snoop, which is the
      // order the case is about. A load that misses must see its READ_LINE
      // after the SNOOP_WRITE and read the host's write.
      behind = 0;
      for (int delay = 1; delay <= 4; delay++) begin
        a = line_at(3, 'hD00 + delay);
        void'(store_full(a, page));
        wait_quiet();
        mark = cycle;
        snoop(a, 0, '1);
        for (int i = 0; i < delay; i++)
          @(edge_done);
        id = load(a, page);
        while (last_snoop_write_edge <= mark && last_snoop_answer_edge <= mark)
          @(edge_done);
        if (response_edge[id] < 0) begin
          model.rebase_open_loads(a);
          behind++;
        end
        wait_quiet();
        if (last_snoop_write_edge <= mark)
          bench_fail("model_read_after_snoop_write: no SNOOP_WRITE for the dirty line");
        else if (last_read_line_edge.exists(a) && last_read_line_edge[a] > mark &&
                 last_read_line_edge[a] <= last_snoop_write_edge)
          bench_fail("model_read_after_snoop_write: READ_LINE not after the SNOOP_WRITE");
        if (accept_edge[id] != last_snoop_accept_edge + delay)
          bench_fail("bench fault: load not accepted at its delay behind the snoop");
      end
      if (behind == 0)
        bench_fail("model_read_after_snoop_write: no load was ordered behind its snoop");
      $display("model case model_read_after_snoop_write: run, %0d of 4 loads behind the snoop", behind);

      // model_shootdown_eviction: an eviction of the range's line by a
      // request outside it, one cycle after acceptance
      a = line_at(4, 'hD00);
      void'(store_full(a, xl(15, 'h70)));
      wait_quiet();
      for (int k = 1; k < 4; k++)
        void'(load(line_at(4, 'hD00 + k), page_q));
      wait_quiet();
      if (model.cache.plru_way(4) != model.cache.lookup(a))
        bench_fail("bench fault: line A is not the pseudo-LRU way of its set");
      hold_ack[a] = 1;
      mark = model.shootdowns_acked;
      model.predict_walk(0, 15, 'h70, 0);
      shootdown(15, 'h70, 0);
      @(edge_done);
      id = load(line_at(4, 'hD10), page_q);
      wait_write_line(a, 0);
      wait_edges(50);
      hold_ack.delete(a);
      wait_shootdowns(int'(mark) + 1);
      wait_quiet();
      if (accept_edge[id] != sd_accept_edge + 1)
        bench_fail("bench fault: load not accepted one cycle after the shootdown");
      if (sd_ack_edge <= model.line(a).last_ack_cycle)
        bench_fail("model_shootdown_eviction: acknowledge not after the WRITE_ACK of line A");
      $display("model case model_shootdown_eviction: run");

      // model_snoop_response_order: the MISS of a snoop held by the host
      // goes before the READ_LINE of a load two cycles behind it
      a = line_at(5, 'hD00);
      hold_snoop_rsp = 1;
      mark = cycle;
      snoop(a, 0, '1, 3);
      while (last_snoop_accept_edge <= mark)
        @(edge_done);
      id = load(a, page);
      wait_edges(20);
      if (first_read_line_shown.exists(a) && first_read_line_shown[a] > mark)
        bench_fail("model_snoop_response_order: READ_LINE presented while the snoop response waits");
      hold_snoop_rsp = 0;
      while (last_snoop_answer_edge <= mark)
        @(edge_done);
      model.rebase_open_loads(a);
      wait_quiet();
      if (last_snoop_answer_id != 3)
        bench_fail("model_snoop_response_order: answer not for snoop ID 3");
      if (!first_read_line_shown.exists(a) || first_read_line_shown[a] <= last_snoop_answer_edge)
        bench_fail("model_snoop_response_order: READ_LINE not after the snoop response");
      if (accept_edge[id] != last_snoop_accept_edge + 2)
        bench_fail("bench fault: load not accepted two cycles after the snoop");
      $display("model case model_snoop_response_order: run");

      finish_run(1);
    endtask

    // ---------------------------------------------------------------
    // test=review_cases
    // ---------------------------------------------------------------

    // last edge of a snoop accepted (0), answered (1) or answered by a
    // SNOOP_WRITE (2)
    function longint snoop_edge(int which);
      case (which)
        0: return last_snoop_accept_edge;
        1: return last_snoop_answer_edge;
        default: return last_snoop_write_edge;
      endcase
    endfunction

    task wait_snoop(int which, longint mark, int limit = 2000);
      int waited = 0;
      while (snoop_edge(which) <= mark && waited < limit) begin
        @(edge_done);
        waited++;
      end
      if (snoop_edge(which) <= mark)
        abort_run($sformatf("no snoop event %0d after cycle %0d", which, mark));
    endtask

    // Case 1: a miss to a line that a snoop has just taken from the cache
    // presents its READ_LINE only after the snoop's answer has transferred,
    // for a CLEAN answer held by the host and for a SNOOP_WRITE held on the
    // request channel. Loads at several distances behind the snoop, so that
    // some decide after it.
    task review_snoop_answer_order();
      xlat_t page = xl(31, 'h100);
      line_addr_t a;
      bit [7:0] id;
      longint mark;
      longint answer;
      string answer_name[2] = '{"answer", "SNOOP_WRITE"};
      int behind[$];
      int behind_clean = 0;
      int behind_dirty = 0;

      for (int trial = 0; trial < 12; trial++) begin
        int dirty = trial / 6;
        int delay = 2 + trial % 6;
        a = line_at(40 + 8 * dirty + delay, 'hE00);
        if (dirty)
          void'(store_full(a, page));
        else
          void'(load(a, page));
        wait_quiet();
        if (dirty)
          hold_host_req = 1;
        else
          hold_snoop_rsp = 1;
        mark = cycle;
        snoop(a, 0, rand_mask());
        wait_snoop(0, mark);
        wait_edges(delay - 2);
        id = load(a, page);
        wait_edges(30);
        if (first_read_line_shown.exists(a) && first_read_line_shown[a] > mark)
          bench_fail($sformatf("review case 1: READ_LINE of line %h presented in cycle %0d while its snoop's %s waits",
                               a, first_read_line_shown[a], answer_name[dirty]));
        hold_host_req = 0;
        hold_snoop_rsp = 0;
        if (dirty)
          wait_snoop(2, mark);
        else
          wait_snoop(1, mark);
        if (response_edge[id] < 0) begin
          model.rebase_open_loads(a);
          behind.push_back(dirty);
        end
        wait_quiet();
        if (dirty && (last_snoop_write_edge <= mark || last_snoop_answer_edge > mark))
          bench_fail($sformatf("review case 1: dirty line %h not answered by one SNOOP_WRITE", a));
        if (!dirty && (last_snoop_answer_edge <= mark || response_status[id] != STATUS_OKAY))
          bench_fail($sformatf("review case 1: clean line %h not answered by a snoop response", a));
        answer = dirty ? last_snoop_write_edge : last_snoop_answer_edge;
        if (response_edge[id] > answer) begin
          if (!first_read_line_shown.exists(a) || first_read_line_shown[a] <= answer)
            bench_fail($sformatf("review case 1: load of line %h behind its snoop presented no READ_LINE after the answer in cycle %0d",
                                 a, answer));
        end
      end
      // Counted from a queue after the loop: Verilator 5.046 gave plain
      // counters, raised in the loop across its waits, their value from
      // before the loop.
      foreach (behind[i])
        if (behind[i])
          behind_dirty++;
        else
          behind_clean++;
      if (behind_clean == 0 || behind_dirty == 0)
        bench_fail("review case 1: no load was ordered behind its snoop");

      // The SNOOP_WRITE waits in a higher tracker entry than the one the
      // load's miss would take, behind a READ_LINE that holds the channel,
      // so a READ_LINE of the load that did not wait would leave first.
      a = line_at(56, 'hE00);
      void'(store_full(a, page));
      wait_quiet();
      mark = cycle;
      hold_fill[line_at(57, 'hE00)] = 1;
      void'(load(line_at(57, 'hE00), page));
      wait_read_line(line_at(57, 'hE00), mark);
      hold_host_req = 1;
      void'(load(line_at(58, 'hE00), page));
      while (!first_read_line_shown.exists(line_at(58, 'hE00)) || first_read_line_shown[line_at(58, 'hE00)] <= mark)
        @(edge_done);
      snoop(a, 0, rand_mask());
      wait_snoop(0, mark);
      wait_edges(8);
      hold_fill.delete(line_at(57, 'hE00));
      while (!last_fill_edge.exists(line_at(57, 'hE00)) || last_fill_edge[line_at(57, 'hE00)] <= mark)
        @(edge_done);
      wait_edges(8);
      id = load(a, page);
      wait_edges(30);
      hold_host_req = 0;
      wait_snoop(2, mark);
      if (response_edge[id] < 0)
        model.rebase_open_loads(a);
      wait_quiet();
      if (last_read_line_edge.exists(a) && last_read_line_edge[a] > mark &&
          last_read_line_edge[a] <= last_snoop_write_edge)
        bench_fail($sformatf("review case 1: READ_LINE of line %h in cycle %0d, before its snoop's SNOOP_WRITE in cycle %0d",
                             a, last_read_line_edge[a], last_snoop_write_edge));
      $display("review case 1: ran, READ_LINE after the snoop's answer for %0d of 6 loads behind a CLEAN answer and %0d of 6 behind a SNOOP_WRITE",
               behind_clean, behind_dirty);
    endtask

    // Case 2: requests of a shootdown's range that wait in the queue at its
    // acceptance, and those accepted up to the acknowledge edge, are
    // answered RETRANSLATE with no cache access and no host message. One
    // accepted at the edge after the acknowledge is served.
    task review_held_requests();
      xlat_t page_v = xl(5, 'h2A0);
      xlat_t page_w = xl(5, 'h2B0);
      xlat_t other = xl(32, 'h300);
      line_addr_t x = line_at(60, 'hE40);
      line_addr_t x2 = line_at(61, 'hE40);
      line_addr_t y = line_at(62, 'hE41);
      line_addr_t cached = line_at(65, 'hE43);
      line_addr_t a;
      line_addr_t b;
      line_t store_data;
      bit [7:0] store_id;
      bit [7:0] load_id;
      bit [7:0] cached_id;
      bit [7:0] ids[$];
      longint mark;
      longint release_edge;
      int ack_delay = 0;
      int prior;
      bit at_ack_seen = 0;
      bit after_ack_seen = 0;

      // X dirty through {5, V}, a line cached through another page, and a
      // load to a pending line outside the range holding the queue with two
      // stores and a load of the range behind it
      void'(store(x, page_v, rand_line(), rand_mask() | 64'd1));
      void'(load(cached, other));
      wait_quiet();
      hold_fill[y] = 1;
      mark = cycle;
      void'(load(y, other));
      wait_read_line(y, mark);
      void'(load(y, other));
      store_data = rand_line();
      store_id = store(x, page_v, store_data, '1);
      cached_id = store(cached, page_v, store_data, '1);
      load_id = load(x2, page_v);
      wait_accepted(load_id);
      wait_edges(4);
      prior = model.shootdowns_acked;
      mark = cycle;
      model.predict_walk(0, 5, 'h2A0, 0);
      shootdown(5, 'h2A0, 0);
      wait_shootdowns(prior + 1);
      wait_edges(20);
      if (response_edge[store_id] >= 0 || response_edge[load_id] >= 0)
        bench_fail("review case 2: a request behind the waiting load answered before it");
      hold_fill.delete(y);
      wait_quiet();
      if (response_status[store_id] != STATUS_RETRANSLATE || response_status[cached_id] != STATUS_RETRANSLATE ||
          response_status[load_id] != STATUS_RETRANSLATE)
        bench_fail($sformatf("review case 2: queued stores and load answered with status %0d, %0d and %0d, expected RETRANSLATE",
                             response_status[store_id], response_status[cached_id], response_status[load_id]));
      if (response_edge[store_id] < sd_ack_edge + 5 || response_edge[cached_id] < sd_ack_edge + 5 ||
          response_edge[load_id] < sd_ack_edge + 5)
        bench_fail("review case 2: RETRANSLATE answered less than five edges after the acknowledge");
      if ((last_read_line_edge.exists(x) && last_read_line_edge[x] > mark) ||
          (last_read_line_edge.exists(x2) && last_read_line_edge[x2] > mark))
        bench_fail("review case 2: READ_LINE sent for a request answered RETRANSLATE");
      if (last_write_line_edge.exists(x) && last_write_line_edge[x] > mark && last_write_line_data[x] == store_data)
        bench_fail("review case 2: the walk wrote back the bytes of the store answered RETRANSLATE");
      load_id = load(x, page_v);
      cached_id = load(cached, other);
      wait_quiet();
      if (response_data[load_id] == store_data || response_data[cached_id] == store_data)
        bench_fail("review case 2: load after the acknowledge returned the bytes of a store answered RETRANSLATE");

      // The acknowledge edge is timed from the release of the WRITE_ACK
      // that it waits for. The first pass measures the distance, the second
      // offers requests to be accepted one edge before, at and after it.
      for (int pass = 0; pass < 2; pass++) begin
        a = line_at(63, 'hE42);
        b = line_at(64, 'hE42);
        void'(store_full(a, page_w));
        wait_quiet();
        hold_ack[a] = 1;
        prior = model.shootdowns_acked;
        mark = cycle;
        model.predict_walk(0, 5, 'h2B0, 0);
        shootdown(5, 'h2B0, 0);
        wait_write_line(a, mark);
        wait_edges(30);
        release_edge = cycle;
        hold_ack.delete(a);
        if (pass == 1) begin
          wait_edges(ack_delay - 3);
          store_data = rand_line();
          ids.delete();
          ids.push_back(store(b, page_w, rand_line(), '1));
          ids.push_back(store(a, page_w, store_data, '1));
          ids.push_back(load(a, page_w));
        end
        wait_shootdowns(prior + 1);
        if (pass == 0)
          ack_delay = int'(sd_ack_edge - release_edge);
        wait_quiet();
      end
      foreach (ids[i]) begin
        longint accepted = accept_edge[ids[i]];
        if (accepted == sd_ack_edge) begin
          at_ack_seen = 1;
          if (response_status[ids[i]] != STATUS_RETRANSLATE)
            bench_fail($sformatf("review case 2: ID %0d accepted at the acknowledge edge answered with status %0d",
                                 ids[i], response_status[ids[i]]));
        end else if (accepted == sd_ack_edge + 1) begin
          after_ack_seen = 1;
          if (response_status[ids[i]] != STATUS_OKAY)
            bench_fail($sformatf("review case 2: ID %0d accepted the edge after the acknowledge answered with status %0d",
                                 ids[i], response_status[ids[i]]));
        end
      end
      if (!at_ack_seen || !after_ack_seen)
        bench_fail($sformatf("review case 2: bench fault, requests accepted in cycles %0d, %0d and %0d with the acknowledge in %0d",
                             accept_edge[ids[0]], accept_edge[ids[1]], accept_edge[ids[2]], sd_ack_edge));
      if (response_data[ids[2]] == store_data)
        bench_fail("review case 2: load after the acknowledge returned the bytes of the store answered RETRANSLATE");
      $display("review case 2: ran, a queued store and load and requests accepted up to the acknowledge edge answered RETRANSLATE with no host message, the next one served");
    endtask

    // Case 3: a shootdown accepted while a load outside its range evicts a
    // dirty line of the range, with the WRITE_LINE held back by the host,
    // is acknowledged only after that line's WRITE_ACK. The load is offered
    // from two edges before the acceptance to two after, each from an empty
    // cache. Then a snoop turns the walk's buffered write-back into a
    // SNOOP_WRITE, and the acknowledge follows that transfer.
    task review_eviction_before_walk();
      xlat_t page_r = xl(6, 'h2C0);
      xlat_t other = xl(33, 'h320);
      line_addr_t x;
      line_addr_t z;
      line_addr_t r;
      longint mark;
      int prior;

      for (int trial = 0; trial < 5; trial++) begin
        int offset = trial - 2;
        longint tag_base = 'hE60 + 8 * trial;
        flush_cache();
        wait_quiet();
        x = line_at(100, tag_base);
        void'(store_full(x, page_r));
        wait_quiet();
        for (int k = 1; k < 4; k++)
          void'(load(line_at(100, tag_base + k), other));
        wait_quiet();
        if (model.cache.plru_way(100) != model.cache.lookup(x))
          bench_fail("review case 3: bench fault, line X is not the pseudo-LRU way of set 100");
        hold_host_req = 1;
        prior = model.shootdowns_acked;
        mark = cycle;
        model.predict_walk(0, 6, 'h2C0, 0);
        if (offset < 0) begin
          void'(load(line_at(100, tag_base + 4), other));
          wait_edges(-offset);
          shootdown(6, 'h2C0, 0);
        end else begin
          shootdown(6, 'h2C0, 0);
          wait_edges(offset);
          void'(load(line_at(100, tag_base + 4), other));
        end
        wait_edges(250);
        if (model.shootdowns_acked != prior)
          bench_fail($sformatf("review case 3: shootdown acknowledged while the WRITE_LINE of line %h waits", x));
        hold_host_req = 0;
        wait_shootdowns(prior + 1);
        wait_quiet();
        if (!line_writes.exists(x) || line_writes[x] != 1)
          bench_fail($sformatf("review case 3: line %h written %0d times, expected once", x,
                               line_writes.exists(x) ? line_writes[x] : 0));
        if (sd_ack_edge <= model.line(x).last_ack_cycle)
          bench_fail($sformatf("review case 3: acknowledge in cycle %0d, not after the WRITE_ACK of line %h in cycle %0d",
                               sd_ack_edge, x, model.line(x).last_ack_cycle));
      end

      // the walk's write-back taken over by a snoop
      flush_cache();
      wait_quiet();
      z = line_at(0, 'hE90);
      r = line_at(3, 'hE91);
      void'(store_full(z, xl(6, 'h2D0)));
      wait_quiet();
      hold_host_req = 1;
      mark = cycle;
      void'(load(r, other));
      while (!first_read_line_shown.exists(r) || first_read_line_shown[r] <= mark)
        @(edge_done);
      prior = model.shootdowns_acked;
      tag_reads_restart();
      model.predict_walk(0, 6, 'h2D0, 0);
      shootdown(6, 'h2D0, 0);
      while (tag_read_cycles < 128 || cycle - last_tag_read < 10)
        @(edge_done);
      snoop(z, 0, rand_mask());
      wait_edges(30);
      if (model.shootdowns_acked != prior)
        bench_fail("review case 3: shootdown acknowledged before its write-back or the SNOOP_WRITE that took it over");
      hold_host_req = 0;
      wait_shootdowns(prior + 1, 400);
      wait_quiet();
      if (last_snoop_write_edge <= mark || (last_write_line_edge.exists(z) && last_write_line_edge[z] > mark))
        bench_fail($sformatf("review case 3: buffered write-back of line %h not sent as one SNOOP_WRITE", z));
      else if (sd_ack_edge <= last_snoop_write_edge)
        bench_fail("review case 3: acknowledge not after the SNOOP_WRITE that took over the walk's write-back");
      $display("review case 3: ran, acknowledge after the WRITE_ACK of a line of the range evicted around the acceptance (load at offsets -2 to 2), and after a SNOOP_WRITE that took over the walk's write-back");
    endtask

    // Case 4: a snoop of a dirty line of the drain's range that reaches P2
    // while the walk reads and decides the line's set. The snoop is
    // accepted from eight edges before the walk's read of set 20 to four
    // after, each from an equal state, for a shootdown and for a flush. The
    // host must get the line exactly once, and end with the device's data
    // under the host's write.
    task review_walk_snoop_race();
      xlat_t page_x = xl(7, 'h2E0);
      line_addr_t x;
      line_t device_data;
      line_t host_write;
      byte_mask_t host_mask;
      line_t expected;
      longint first_read;
      longint mark;
      int prior;
      string drain;
      string sent;

      for (int trial = 0; trial < 26; trial++) begin
        int flush = trial / 13;
        int offset = trial % 13 - 8;
        flush_cache();
        wait_quiet();
        x = line_at(20, 'hEA0 + trial);
        void'(store_full(x, page_x));
        wait_quiet();
        device_data = model.device_view(x);
        tag_reads_restart();
        mark = cycle;
        prior = model.shootdowns_acked;
        if (flush) begin
          fork
            flush_cache();
          join_none
        end else begin
          model.predict_walk(0, 7, 'h2E0, 0);
          shootdown(7, 'h2E0, 0);
        end
        while (first_tag_read < 0)
          @(edge_done);
        first_read = first_tag_read;
        wait_edges(int'(first_read + 18 + offset - cycle));
        snoop(x, 0, rand_mask());
        host_write = snoop_queue[snoop_queue.size() - 1].data;
        host_mask = snoop_queue[snoop_queue.size() - 1].mask;
        if (flush)
          wait fork;
        else
          wait_shootdowns(prior + 1);
        wait_quiet();
        if (last_snoop_accept_edge != first_read + 20 + offset)
          bench_fail($sformatf("review case 4: bench fault, snoop accepted in cycle %0d, planned %0d",
                               last_snoop_accept_edge, first_read + 20 + offset));
        drain = "shootdown";
        if (flush)
          drain = "flush";
        sent = "WRITE_LINE";
        if (last_snoop_write_edge > mark)
          sent = "SNOOP_WRITE";
        $display("review case 4: %s, snoop accepted %0d edges from the walk's read of set 20, line sent by %s, %0d tag-read cycles",
                 drain, offset, sent, tag_read_cycles);
        if (!line_writes.exists(x) || line_writes[x] != 1)
          bench_fail($sformatf("review case 4: line %h sent to the host %0d times (%s, snoop accepted %0d edges from the walk's read of set 20)",
                               x, line_writes.exists(x) ? line_writes[x] : 0, drain, offset));
        expected = merge_bytes(device_data, host_write, host_mask);
        if (model.host_line(x) != expected)
          bench_fail($sformatf("review case 4: host memory of line %h is not the device's data under the host's write: %s",
                               x, model.byte_list(model.host_line(x), expected)));
      end

      // A snoop every two to five cycles through a whole shootdown walk. A
      // set gives way at most once, so the walk and the acknowledge end
      // while the snoops go on. A walk that needs 5,000 cycles is taken as
      // held by them.
      for (int period = 2; period <= 5; period++) begin
        for (int k = 0; k < 4; k++)
          void'(store_full(line_at(32 * k + period, 'hEE0), page_x));
        wait_quiet();
        prior = model.shootdowns_acked;
        mark = cycle;
        model.predict_walk(0, 7, 'h2E0, 0);
        shootdown(7, 'h2E0, 0);
        while (model.shootdowns_acked == prior && cycle - mark < 5000) begin
          if (snoop_queue.size() == 0)
            snoop(line_at(rand_range(0, 127), 'hEF0 + period), 0, rand_mask());
          wait_edges(period);
        end
        if (model.shootdowns_acked == prior)
          bench_fail($sformatf("review case 4: walk under a snoop every %0d cycles not acknowledged in 5,000 cycles",
                               period));
        wait_shootdowns(prior + 1);
        wait_quiet();
        $display("review case 4: snoop every %0d cycles, acknowledge %0d cycles after the shootdown's acceptance",
                 period, sd_ack_edge - sd_accept_edge);
      end
      $display("review case 4: ran, line written to the host once and host memory in order for 26 snoop arrival times around the walk's decision on set 20, and walks end under a snoop every 2 to 5 cycles");
    endtask

    // Case 5: two PASIDs map one physical page. A store through the second
    // to a line that the first has made dirty waits for the line's
    // WRITE_LINE, carrying the first's byte, and its WRITE_ACK, then
    // misses. A shootdown of the first's page then finds nothing, and the
    // host already holds its byte. The same with the line still pending.
    task review_two_translations();
      xlat_t page_1 = xl(1, 'h2F0);
      xlat_t page_2 = xl(2, 'h2F0);
      line_addr_t x;
      line_t data_1;
      line_t data_2;
      bit [7:0] id;
      longint mark;
      longint fill_edge;

      for (int pending = 0; pending < 2; pending++) begin
        x = line_at(70 + pending, 'hEC0);
        data_1 = rand_line();
        data_2 = rand_line();
        mark = cycle;
        if (pending) begin
          hold_fill[x] = 1;
          void'(load(x, page_1));
          wait_read_line(x, mark);
          void'(store(x, page_1, data_1, 64'h1));
        end else begin
          void'(load(x, page_1));
          wait_quiet();
          void'(store(x, page_1, data_1, 64'h1));
          wait_quiet();
        end
        mark = cycle;
        hold_ack[x] = 1;
        id = store(x, page_2, data_2, 64'h2);
        wait_edges(30);
        if (pending) begin
          if (last_write_line_edge.exists(x) && last_write_line_edge[x] > mark)
            bench_fail($sformatf("review case 5: WRITE_LINE of pending line %h before its fill", x));
          if (response_edge[id] >= 0)
            bench_fail("review case 5: store through the second PASID answered while the line was pending");
          hold_fill.delete(x);
          while (!last_fill_edge.exists(x) || last_fill_edge[x] <= mark)
            @(edge_done);
          fill_edge = last_fill_edge[x];
        end
        for (int i = 0; i < 200 && !(last_write_line_edge.exists(x) && last_write_line_edge[x] > mark); i++)
          @(edge_done);
        if (!last_write_line_edge.exists(x) || last_write_line_edge[x] <= mark)
          bench_fail($sformatf("review case 5: no WRITE_LINE of line %h after the store through the second PASID", x));
        else if (pending && last_write_line_edge[x] <= fill_edge)
          bench_fail("review case 5: WRITE_LINE of the pending line not after its fill");
        else if (last_write_line_data[x][7:0] != data_1[7:0])
          bench_fail($sformatf("review case 5: WRITE_LINE of line %h holds byte 0 %h, the first PASID wrote %h",
                               x, last_write_line_data[x][7:0], data_1[7:0]));
        wait_edges(30);
        if (response_edge[id] >= 0)
          bench_fail("review case 5: store through the second PASID answered before the WRITE_ACK of the line it hands over");
        if (last_read_line_edge.exists(x) && last_write_line_edge.exists(x) && last_write_line_edge[x] > mark &&
            last_read_line_edge[x] > last_write_line_edge[x])
          bench_fail("review case 5: READ_LINE of the line before the WRITE_ACK of its write-back");
        hold_ack.delete(x);
        wait_quiet();
        if (!last_read_line_edge.exists(x) || last_read_line_edge[x] <= model.line(x).last_ack_cycle)
          bench_fail("review case 5: store through the second PASID sent no READ_LINE after the WRITE_ACK");
        if (response_edge[id] <= model.line(x).last_ack_cycle)
          bench_fail("review case 5: store through the second PASID answered before the WRITE_ACK");
        mark = cycle;
        shootdown_and_wait(1, 'h2F0, 0);
        if (last_write_line_edge.exists(x) && last_write_line_edge[x] > mark)
          bench_fail("review case 5: shootdown of the first PASID wrote the line of the second back");
        if (model.host_line(x)[7:0] != data_1[7:0])
          bench_fail($sformatf("review case 5: host memory of line %h holds byte 0 %h after the shootdown, the first PASID wrote %h",
                               x, model.host_line(x)[7:0], data_1[7:0]));
        void'(load(x, page_2));
        wait_quiet();
      end

      // A snoop of the line turns the hand-over's buffered write-back into
      // its SNOOP_WRITE, behind a READ_LINE that holds the channel. The
      // store then waits for that transfer instead of a WRITE_ACK.
      x = line_at(72, 'hEC0);
      data_1 = rand_line();
      void'(load(x, page_1));
      wait_quiet();
      void'(store(x, page_1, data_1, 64'h1));
      wait_quiet();
      mark = cycle;
      hold_host_req = 1;
      void'(load(line_at(73, 'hEC0), page_1));
      while (!first_read_line_shown.exists(line_at(73, 'hEC0)) || first_read_line_shown[line_at(73, 'hEC0)] <= mark)
        @(edge_done);
      id = store(x, page_2, rand_line(), 64'h2);
      wait_accepted(id);
      wait_edges(10);
      snoop(x, -1, rand_mask() & ~64'h3);
      wait_snoop(0, mark);
      wait_edges(20);
      if (response_edge[id] >= 0)
        bench_fail("review case 5: store through the second PASID answered while its line's write-back waits");
      hold_host_req = 0;
      wait_snoop(2, mark);
      wait_quiet();
      if (last_write_line_edge.exists(x) && last_write_line_edge[x] > mark)
        bench_fail($sformatf("review case 5: WRITE_LINE of line %h sent for a hand-over that a snoop took over", x));
      if (!last_read_line_edge.exists(x) || last_read_line_edge[x] <= last_snoop_write_edge ||
          response_edge[id] <= last_snoop_write_edge)
        bench_fail("review case 5: store through the second PASID did not wait for the SNOOP_WRITE of its line");
      if (model.host_line(x)[7:0] != data_1[7:0])
        bench_fail($sformatf("review case 5: host memory of line %h holds byte 0 %h after the SNOOP_WRITE, the first PASID wrote %h",
                             x, model.host_line(x)[7:0], data_1[7:0]));
      $display("review case 5: ran, a store through a second PASID to a dirty line, and to a pending one, waits for the line's WRITE_LINE with the first PASID's byte and its WRITE_ACK, and for the SNOOP_WRITE that a snoop makes of that write-back, and the host keeps that byte after the first PASID's shootdown");
    endtask

    // Case 6: a corrected tag word kept for set 5 way 1 is replaced when B
    // is allocated there in place of A. B then hits with its own data, A
    // misses and comes from the host, and a store to A leaves B alone.
    task review_corrected_word_reuse();
      xlat_t page = xl(34, 'h330);
      line_addr_t a = line_at(5, 'hED1);
      line_addr_t b = line_at(5, 'hED2);
      bit [31:0] value;
      bit [7:0] id;
      longint mark;
      int corrected;

      flush_cache();
      wait_quiet();
      void'(load(line_at(5, 'hED0), page));
      wait_quiet();
      csr_read(CSR_CORRECTED_COUNT, value);
      corrected = int'(value);
      arm_injection(7);
      void'(store_full(a, page));
      wait_quiet();
      if (model.cache.lookup(a) != 1)
        bench_fail("review case 6: bench fault, line A not in way 1");
      void'(load(a, page));
      wait_quiet();
      csr_expect(CSR_CORRECTED_COUNT, corrected + 1, "review case 6: CORRECTED_COUNT after the error on A");

      // ways 2 and 3, then touches that leave the pseudo-LRU at way 1
      void'(load(line_at(5, 'hED3), page));
      void'(load(line_at(5, 'hED4), page));
      wait_quiet();
      void'(load(line_at(5, 'hED0), page));
      void'(load(line_at(5, 'hED3), page));
      void'(load(line_at(5, 'hED4), page));
      wait_quiet();
      if (model.cache.plru_way(5) != 1)
        bench_fail("review case 6: bench fault, way 1 is not the pseudo-LRU way of set 5");
      mark = cycle;
      void'(load(b, page));
      wait_quiet();
      if (model.cache.lookup(b) != 1)
        bench_fail("review case 6: bench fault, line B not in way 1");
      if (!last_write_line_edge.exists(a) || last_write_line_edge[a] <= mark)
        bench_fail("review case 6: eviction of the dirty line A sent no WRITE_LINE");

      mark = cycle;
      for (int i = 0; i < 2; i++)
        void'(load(b, page));
      wait_quiet();
      if (last_read_line_edge[b] > mark)
        bench_fail("review case 6: load of B in way 1 missed after its fill");
      id = load(a, page);
      wait_quiet();
      if (!last_read_line_edge.exists(a) || last_read_line_edge[a] <= mark)
        bench_fail("review case 6: load of A hit after A was evicted from way 1");
      void'(store(a, page, rand_line(), rand_mask() | 64'd1));
      void'(load(b, page));
      void'(load(a, page));
      wait_quiet();
      csr_expect(CSR_CORRECTED_COUNT, corrected + 1, "review case 6: CORRECTED_COUNT at the end");
      $display("review case 6: ran, B allocated over a kept corrected word in set 5 way 1 hits with its own data, A misses to the host, and a store to A leaves B alone");
    endtask

    // ---------------------------------------------------------------
    // Cases for every translation and tracker entry
    // ---------------------------------------------------------------

    // Full-line store hits through the pages the lines were allocated with.
    // They move no pointer and need no entry, so the model expects no host
    // message.
    task stores_through_own_pages(line_addr_t lines[$], xlat_t pages[$]);
      foreach (lines[i])
        if (model.cache.present(lines[i]))
          void'(store_full(lines[i], pages[i]));
      wait_quiet();
    endtask

    // Entry case 1: the translation table from empty to full. After a flush
    // thirty new pages take one entry each, every one a slot behind a load
    // hit on the line of the page before. A shootdown frees eight entries
    // and eight new pages take them back to back, and four more are freed
    // by snoops and taken again. After each step a store through every
    // page must hit with no host message, and each shootdown must remove
    // exactly its pages' lines. Last, while a shootdown over every page used
    // so far waits for a WRITE_ACK, 29 new pages outside its range take the
    // 29 entries that are neither live nor reserved.
    task entry_case_table();
      xlat_t pages[$];
      line_addr_t lines[$];
      xlat_t other_pages[$];
      line_addr_t other_lines[$];
      bit [7:0] ids[$];
      line_addr_t x;
      longint mark;
      int prior;
      int answered;

      flush_cache();
      wait_quiet();

      for (int i = 0; i < 30; i++) begin
        pages.push_back(xl(40, 'h700 + i));
        lines.push_back(line_at(i, 'hF20));
      end
      void'(store_full(lines[0], pages[0]));
      wait_quiet();
      for (int i = 1; i < 30; i++) begin
        void'(load(lines[i - 1], pages[i - 1]));
        void'(store_full(lines[i], pages[i]));
        wait_quiet();
      end
      stores_through_own_pages(lines, pages);

      // the first eight pages out, eight new ones in
      shootdown_and_wait(40, 'h700, 3);
      for (int i = 0; i < 8; i++) begin
        pages[i] = xl(40, 'h740 + i);
        lines[i] = line_at(30 + i, 'hF20);
        void'(store_full(lines[i], pages[i]));
      end
      wait_quiet();

      // entries freed by snoops
      for (int i = 8; i < 12; i++) begin
        mark = cycle;
        snoop(lines[i]);
        wait_snoop(2, mark);
        pages[i] = xl(40, 'h750 + i);
        lines[i] = line_at(30 + i, 'hF20);
        void'(store_full(lines[i], pages[i]));
        wait_quiet();
      end
      stores_through_own_pages(lines, pages);
      shootdown_and_wait(40, 'h700, 7);

      // The range covers every key the table has held. Its walk writes X
      // back and the acknowledge waits for the WRITE_ACK.
      x = line_at(60, 'hF20);
      void'(store_full(x, xl(40, 'h760)));
      wait_quiet();
      hold_ack[x] = 1;
      prior = model.shootdowns_acked;
      model.predict_walk(0, 40, 'h700, 7);
      shootdown(40, 'h700, 7);
      while (sd_queue.size() != 0 || sd_driving)
        @(edge_done);
      for (int i = 0; i < 29; i++) begin
        other_pages.push_back(xl(41, 'h100 + i));
        other_lines.push_back(line_at(64 + i, 'hF20));
        ids.push_back(store_full(other_lines[i], other_pages[i]));
      end
      wait_edges(400);
      answered = 0;
      foreach (ids[i])
        if (response_edge[ids[i]] >= 0)
          answered++;
      if (answered != 29)
        bench_fail($sformatf("entry case 1: %0d of 29 requests through new pages answered while the shootdown waits, with 29 entries free",
                             answered));
      if (model.shootdowns_acked != prior)
        bench_fail("entry case 1: shootdown acknowledged before the WRITE_ACK of its walk");
      hold_ack.delete();
      wait_shootdowns(prior + 1);
      wait_quiet();
      stores_through_own_pages(other_lines, other_pages);
      flush_cache();
      wait_quiet();
      model.check_expectations_met("at the end of entry case 1");
      $display("entry case 1: ran, 30 pages in an empty table, 12 entries taken again, %0d of 29 new pages served beside a reserved range",
               answered);
    endtask

    // Held load misses in the tracker entries of the mask. Eight misses take
    // every entry first, and the fills of the other entries are then let
    // through.
    line_addr_t held_line [8];
    bit [7:0] held_id [8];
    bit [7:0] held_entries;

    task occupy_tracker(bit [7:0] mask, int first_set, longint tag_value, xlat_t page);
      line_addr_t a;
      bit [7:0] ids [8];
      longint mark = cycle;
      for (int i = 0; i < 8; i++) begin
        a = line_at(first_set + i, tag_value);
        hold_fill[a] = 1;
        ids[i] = load(a, page);
      end
      for (int i = 0; i < 8; i++)
        wait_read_line(line_at(first_set + i, tag_value), mark);
      for (int i = 0; i < 8; i++) begin
        a = line_at(first_set + i, tag_value);
        held_line[tracker_tag(a)] = a;
        held_id[tracker_tag(a)] = ids[i];
      end
      held_entries = 8'hFF;
      release_tracker(~mask);
    endtask

    task release_tracker(bit [7:0] mask);
      mask = mask & held_entries;
      for (int e = 0; e < 8; e++)
        if (mask[e])
          hold_fill.delete(held_line[e]);
      for (int e = 0; e < 8; e++)
        if (mask[e])
          wait_response(held_id[e]);
      held_entries = held_entries & ~mask;
      wait_edges(4);
    endtask

    // Entry case 2: the tracker with most entries taken by held misses.
    //  - The snoop input register is empty again at the edge after
    //    acceptance, so a second snoop is accepted two edges after the first.
    //  - With the snoop in entry 1, a miss to its line accepted 0 to 3 edges
    //    after it waits for the answer.
    //  - A write-back in the entry that a snoop used last is a WRITE_LINE.
    //  - With all eight entries taken and a snoop waiting on a pending line,
    //    load hits answer in five edges, since nothing is freed to wake it.
    //  - A fill in entry 7 that a store miss with a dirty victim cancels in
    //    P1 issues again.
    task entry_case_tracker();
      xlat_t page = xl(42, 'h200);
      line_addr_t a;
      line_addr_t f;
      bit [7:0] id;
      bit [7:0] fill_id;
      bit [7:0] ids[$];
      longint mark;
      longint first_accept;
      int late = 0;

      flush_cache();
      wait_quiet();

      // snoop input register
      mark = cycle;
      snoop(line_at(100, 'hF40));
      snoop(line_at(101, 'hF40));
      wait_snoop(0, mark);
      first_accept = last_snoop_accept_edge;
      wait_snoop(0, first_accept);
      if (last_snoop_accept_edge != first_accept + 2)
        bench_fail($sformatf("entry case 2: second snoop accepted %0d edges after the first, expected 2 with entries free",
                             last_snoop_accept_edge - first_accept));
      wait_quiet();

      // a dirty set and twelve clean lines
      for (int k = 0; k < 4; k++)
        void'(store_full(line_at(80, 'hF50 + k), page));
      for (int k = 0; k < 12; k++)
        void'(load(line_at(84 + k, 'hF60), page));
      wait_quiet();

      // snoop in entry 1, loads at 0 to 3 edges behind it
      occupy_tracker(8'hFC, 64, 'hF41, page);
      for (int delay = 0; delay < 4; delay++) begin
        a = line_at(72 + delay, 'hF41);
        hold_snoop_rsp = 1;
        mark = cycle;
        snoop(a);
        wait_edges(delay);
        id = load(a, page);
        wait_edges(30);
        if (first_read_line_shown.exists(a) && first_read_line_shown[a] > mark)
          bench_fail($sformatf("entry case 2: READ_LINE of line %h, accepted %0d edges after its snoop, presented while the snoop's answer waits",
                               a, delay));
        hold_snoop_rsp = 0;
        wait_snoop(1, mark);
        if (response_edge[id] < 0)
          model.rebase_open_loads(a);
        wait_response(id);
        if (accept_edge[id] != last_snoop_accept_edge + delay)
          bench_fail("entry case 2: bench fault, load not accepted at its delay behind the snoop");
        if (!first_read_line_shown.exists(a) || first_read_line_shown[a] <= last_snoop_answer_edge)
          bench_fail($sformatf("entry case 2: READ_LINE of line %h not after its snoop's answer", a));
      end
      release_tracker(8'hFC);

      // snoop in entry 6, then a write-back there
      occupy_tracker(8'hBF, 64, 'hF42, page);
      mark = cycle;
      snoop(line_at(76, 'hF42));
      wait_snoop(1, mark);
      wait_edges(4);
      void'(store_full(line_at(80, 'hF54), page));
      wait_edges(40);
      release_tracker(8'hBF);
      wait_quiet();

      // all entries taken, snoop held on a pending line
      occupy_tracker(8'h7F, 64, 'hF43, page);
      mark = cycle;
      snoop(held_line[0]);
      wait_snoop(0, mark);
      wait_edges(12);
      ids.delete();
      for (int k = 0; k < 12; k++)
        ids.push_back(load(line_at(84 + k, 'hF60), page));
      foreach (ids[i])
        wait_response(ids[i]);
      foreach (ids[i])
        if (response_edge[ids[i]] - accept_edge[ids[i]] != 5)
          late++;
      if (late != 0)
        bench_fail($sformatf("entry case 2: %0d of 12 load hits answered later than 5 edges beside a held snoop",
                             late));
      release_tracker(8'h7F);
      wait_quiet();

      // fill of entry 7 cancelled in P1
      occupy_tracker(8'h7F, 64, 'hF44, page);
      f = line_at(76, 'hF44);
      mark = cycle;
      hold_fill[f] = 1;
      fill_id = load(f, page);
      wait_read_line(f, mark);
      if (tracker_tag(f) != 7)
        bench_fail("entry case 2: bench fault, the miss is not in tracker entry 7");
      release_tracker(8'h01);

      // The store is accepted at the edge after the fill transfers, so it
      // decides in P2 while the fill is in P1.
      hold_fill.delete(f);
      @(edge_done);
      void'(store_full(line_at(80, 'hF55), page));
      wait_response(fill_id);
      release_tracker(8'h7E);
      wait_quiet();
      model.check_expectations_met("at the end of entry case 2");
      $display("entry case 2: ran, snoops in tracker entries 1, 6 and 7, %0d of 12 hits late beside the waiting snoop",
               late);
    endtask

    // Entry case 3: the walk start with load hits outside the range before
    // and after a shootdown's acceptance. Loads accepted up to edge 1 are
    // hits ahead of the walk, and the rest wait for its end, so the first
    // walk read is at the later of edge 5 and the second edge after the
    // last early response.
    task entry_case_walk_stream();
      xlat_t page = xl(14, 'h350);
      line_addr_t lines [12];
      bit [7:0] ids[$];
      longint last_early = -1;
      longint walk_first = -1;
      longint expected;
      int prior;
      int early = 0;

      for (int k = 0; k < 12; k++) begin
        lines[k] = line_at(96 + k, 'h690);
        void'(load(lines[k], page));
      end
      wait_quiet();
      prior = model.shootdowns_acked;
      model.predict_walk(0, 14, 'h351, 0);
      tag_reads_restart();
      tag_read_logging = 1;
      foreach (lines[k])
        ids.push_back(load(lines[k], page));
      wait_edges(5);
      shootdown(14, 'h351, 0);
      wait_shootdowns(prior + 1);
      wait_quiet();
      tag_read_logging = 0;

      foreach (ids[i])
        if (accept_edge[ids[i]] <= sd_accept_edge + 1) begin
          early++;
          if (response_edge[ids[i]] - accept_edge[ids[i]] != 5)
            bench_fail($sformatf("entry case 3: load ID %0d accepted %0d edges from the shootdown answered %0d edges after acceptance, not a hit",
                                 ids[i], accept_edge[ids[i]] - sd_accept_edge, response_edge[ids[i]] - accept_edge[ids[i]]));
          if (response_edge[ids[i]] > last_early)
            last_early = response_edge[ids[i]];
        end
      if (early == 0 || early == ids.size())
        bench_fail($sformatf("entry case 3: bench fault, %0d of %0d loads accepted by edge 1", early, ids.size()));
      expected = sd_accept_edge + 5;
      if (last_early + 2 > expected)
        expected = last_early + 2;
      foreach (tag_read_log[i])
        if (walk_first < 0 && tag_read_log[i] > sd_accept_edge + 2) begin
          walk_first = tag_read_log[i];
          if (i + 127 >= tag_read_log.size() || tag_read_log[i + 127] != walk_first + 127)
            bench_fail("entry case 3: walk reads not 128 in a row");
        end
      if (walk_first != expected)
        bench_fail($sformatf("entry case 3: first walk read %0d edges after the shootdown's acceptance, expected %0d",
                             walk_first - sd_accept_edge, expected - sd_accept_edge));
      foreach (ids[i])
        if (accept_edge[ids[i]] > sd_accept_edge + 1 && response_edge[ids[i]] <= walk_first + 127)
          bench_fail($sformatf("entry case 3: load ID %0d accepted after edge 1 answered before the walk ended", ids[i]));
      $display("entry case 3: ran, %0d of %0d loads ahead of the walk, first walk read at edge %0d",
               early, ids.size(), walk_first - sd_accept_edge);
    endtask

    // Entry case 4: a shootdown whose only outstanding miss in its range is
    // in tracker entry 7, then 6, down to 0, with misses outside the range
    // in the entries below. The walk starts only after that miss's fill.
    task entry_case_walk_waits();
      xlat_t outside = xl(43, 'h100);
      line_addr_t t;
      bit [7:0] id;
      longint mark;
      int prior;

      occupy_tracker(8'h7F, 104, 'hF70, outside);
      for (int e = 7; e >= 0; e--) begin
        if (e < 7)
          release_tracker(8'd1 << e);
        t = line_at(112 + e, 'hF71);
        mark = cycle;
        hold_fill[t] = 1;
        id = load(t, xl(44, 'h10 + e));
        wait_read_line(t, mark);
        if (tracker_tag(t) != e)
          bench_fail($sformatf("entry case 4: bench fault, the miss is in tracker entry %0d, not %0d", tracker_tag(t), e));
        prior = model.shootdowns_acked;
        model.predict_walk(0, 44, 'h10 + e, 0);
        tag_reads_restart();
        tag_read_logging = 1;
        shootdown(44, 'h10 + e, 0);
        wait_edges(40);
        hold_fill.delete(t);
        wait_shootdowns(prior + 1);
        wait_response(id);
        tag_read_logging = 0;
        if (tag_read_log.size() == 0 || tag_read_log[0] <= last_fill_edge[t])
          bench_fail($sformatf("entry case 4: walk started before the fill of the range's miss in tracker entry %0d", e));
      end
      wait_quiet();
      $display("entry case 4: ran, a shootdown for the miss in each tracker entry");
    endtask

    // Entry case 5: a snoop to another line of a pending line's set finds a
    // single-bit error in the check bits of the pending way, and the fill
    // of that way issues 1 to 4 slots behind the snoop. At one of the
    // distances the fill's tag write lands while the correction op is in P2.
    // The fill's word must stay in the bank. The kept corrected word stands
    // in for the way until another error replaces it, so the lines are read
    // again only after a correction in another set.
    task entry_case_fill_before_correction();
      xlat_t page = xl(45, 'h300);
      line_addr_t filled[$];
      line_addr_t f;
      bit [7:0] ids[$];
      longint mark;

      wait_quiet();
      for (int delay = 1; delay <= 4; delay++) begin
        f = line_at(120 + delay, 'hF80);
        filled.push_back(f);
        hold_fill[f] = 1;
        arm_injection(48 + delay);
        mark = cycle;
        void'(load(f, page));
        wait_read_line(f, mark);
        wait_edges(10);
        mark = cycle;
        snoop(line_at(120 + delay, 'hF90));
        wait_edges(delay);
        hold_fill.delete(f);
        wait_snoop(1, mark);
        wait_quiet();
      end

      // another set's correction, then hits on the filled lines
      f = line_at(126, 'hF80);
      arm_injection(50);
      void'(store_full(f, page));
      wait_quiet();
      void'(load(f, page));
      wait_quiet();
      foreach (filled[i])
        ids.push_back(load(filled[i], page));
      wait_edges(100);
      foreach (ids[i])
        if (response_edge[ids[i]] < 0)
          bench_fail($sformatf("entry case 5: load of line %h, filled while a correction of its way was in flight, not answered",
                               filled[i]));
      wait_quiet();
      $display("entry case 5: ran, fills 1 to 4 slots behind a snoop that found an error in their way");
    endtask

    task run_review_cases();
      model.exact = 1;
      host_latency_min = 2;
      host_latency_max = 8;
      review_snoop_answer_order();
      review_held_requests();
      review_eviction_before_walk();
      review_walk_snoop_race();
      review_two_translations();
      review_corrected_word_reuse();

      // The cases for every entry join this run, since sign-off takes at
      // most twelve.
      entry_case_table();
      entry_case_tracker();
      entry_case_walk_stream();
      entry_case_walk_waits();
      entry_case_fill_before_correction();
      finish_run(1);
    endtask

  endclass

  // +test may name several runs, separated by commas, which then follow
  // each other in one simulation. Sign-off takes at most twelve runs, so
  // design.json joins the two runs of directed cases into one.
  initial begin
    int seed;
    string tests[$];
    string names;
    int start;
    void'($value$plusargs("test=%s", test_name));
    names = test_name;
    start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        tests.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    trace = $test$plusargs("trace");
    model = new(test_name);
    seq = new();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h2545_F491_4F6C_DD1D ^ (longint'(seed) * 64'h9E37_79B9);
    if (rng_state == 0)
      rng_state = 1;
    $display("bench run test=%s seed %0d, core clock %0.6f ns", test_name, seed, period_ns);
    seq.power_on_reset();
    foreach (tests[i]) begin
      test_name = tests[i];
      runs_after = tests.size() - 1 - i;
      run_one();
    end
  end

  task automatic run_one();
    case (test_name)
      "workload": seq.run_workload();
      "hits": seq.run_hits();
      "misses": seq.run_misses();
      "fill_error": seq.run_fill_error();
      "snoops": seq.run_snoops();
      "shootdown": seq.run_shootdown();
      "flush": seq.run_flush();
      "realloc": seq.run_realloc();
      "tag_ecc": seq.run_tag_ecc();
      "resets": seq.run_resets();
      "random": seq.run_random();
      "model_cases": seq.run_model_cases();
      "review_cases": seq.run_review_cases();
      default: abort_run($sformatf("no run named %s", test_name));
    endcase
  endtask

endmodule
