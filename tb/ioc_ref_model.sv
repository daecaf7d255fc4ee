// Transaction-level reference model of Guadiana-IOC for the testbench

package ioc_ref_model;

  typedef bit [45:0] line_addr_t;
  typedef bit [511:0] line_t;
  typedef bit [63:0] byte_mask_t;

  typedef struct packed {
    bit [19:0] pasid;
    bit [44:0] vpn;
  } xlat_t;

  localparam bit [1:0] OP_LOAD = 2'd0;
  localparam bit [1:0] OP_STORE = 2'd1;

  localparam bit [1:0] STATUS_OKAY = 2'd0;
  localparam bit [1:0] STATUS_HOST_ERROR = 2'd1;
  localparam bit [1:0] STATUS_OP_ERROR = 2'd2;
  localparam bit [1:0] STATUS_RETRANSLATE = 2'd3;

  localparam bit [1:0] HOST_READ_LINE = 2'd0;
  localparam bit [1:0] HOST_WRITE_LINE = 2'd1;
  localparam bit [1:0] HOST_SNOOP_WRITE = 2'd2;

  localparam bit [1:0] SNOOP_MISS = 2'd0;
  localparam bit [1:0] SNOOP_CLEAN = 2'd1;

  localparam int SETS = 128;
  localparam int WAYS = 4;

  // byte-lane merge
  function automatic line_t merge_bytes(line_t old_line, line_t new_line, byte_mask_t mask);
    line_t result = old_line;
    for (int b = 0; b < 64; b++)
      if (mask[b])
        result[8*b +: 8] = new_line[8*b +: 8];
    return result;
  endfunction

  // Host memory starts with a fixed pattern of each line's address, so
  // untouched lines need no storage.
  function automatic line_t initial_line(line_addr_t addr);
    bit [63:0] x;
    line_t result;
    for (int i = 0; i < 8; i++) begin
      x = {18'd0, addr} * 64'd8 + 64'(i) + 64'h9E37_79B9_7F4A_7C15;
      x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
      x = x ^ (x >> 31);
      result[64*i +: 64] = x;
    end
    return result;
  endfunction

  function automatic int set_of(line_addr_t addr);
    return int'(addr[6:0]);
  endfunction

  // shootdown range
  function automatic bit in_range(xlat_t x, bit [19:0] pasid, bit [44:0] vpn, bit [5:0] size);
    bit [44:0] keep;
    if (x.pasid != pasid)
      return 0;
    if (size >= 6'd45)
      return 1;
    keep = ~((45'd1 << size) - 45'd1);
    return (x.vpn & keep) == (vpn & keep);
  endfunction

  function automatic string op_name(bit [1:0] op);
    case (op)
      HOST_READ_LINE: return "READ_LINE";
      HOST_WRITE_LINE: return "WRITE_LINE";
      HOST_SNOOP_WRITE: return "SNOOP_WRITE";
      default: return "op 3";
    endcase
  endfunction

  // What one device access does to the cache state
  typedef struct {
    bit hit;
    bit on_pending;
    int way;
    bit evicts;
    line_addr_t victim_addr;
    bit victim_dirty;
    bit reads_host;
    bit pointer_change;
    bit handover;
  } access_t;

  class device_op;
    bit [7:0] id;
    bit [1:0] op;
    line_addr_t addr;
    xlat_t xlat;
    line_t data;
    byte_mask_t mask;
    longint accept_cycle;
    longint order;
    line_t expected;
    int store_seq;
    bit held_shootdown;
    int shootdown_index;

    // A request of a shootdown's range is answered RETRANSLATE when it was
    // accepted from the acceptance edge to the acknowledge edge, and may be
    // when it was open at the acceptance. Only an op that is counted has a
    // place in its line's versions.
    bit retranslate;
    bit maybe_retranslate;
    int maybe_index;
    bit counted;
    int load_seq;
    bit handed_over;
    bit held_flush;
    int flush_index;
    int expect_latency = -1;
    int min_latency = -1;
    int expect_status = -1;
    bit predicted;
    access_t access;
  endclass

  // One line as the device must see it. versions[k] is the line after
  // store base_seq + k of this line, in acceptance order. Stores up to
  // written_seq have reached the host.
  class line_record;
    line_addr_t addr;
    line_t host;
    line_t versions[$];
    int base_seq;
    int accepted_seq;
    int responded_seq;
    int written_seq;
    int outstanding;
    int outstanding_stores;
    bit snoop_open;
    bit read_open;
    int unacked_writes;
    bit maybe_present;
    bit store_xlat_valid;
    xlat_t store_xlat;
    longint last_ack_cycle;
    longint last_write_done_cycle;
    longint store_order [int];

    // Every write of the line by the block invalidates it, so the next
    // write needs a new allocation first: a READ_LINE, or a store answered
    // after the write, since a miss to the line waits for the write to end.
    bit written_unallocated;
    longint last_write_cycle;
    device_op allocating_load;

    // A store hit with an empty mask, or with bytes equal to the line's,
    // marks its line dirty without changing it, so one more write of the
    // unchanged line is allowed.
    bit empty_store_dirty;

    // An empty-mask store since the last fill may have sent the open
    // READ_LINE instead of the load behind it, and the response order
    // doesn't tell which.
    bit empty_store_seen;
    bit read_ambiguous;

    function new(line_addr_t line_addr);
      addr = line_addr;
      host = initial_line(line_addr);
      versions.push_back(host);
    endfunction

    function line_t view();
      return versions[versions.size() - 1];
    endfunction

    function line_t version(int seq);
      return versions[seq - base_seq];
    endfunction

    function bit dirty();
      return written_seq < responded_seq;
    endfunction

    // Only valid with no store of this line open.
    function void restart_from_host();
      empty_store_dirty = 0;
      versions.delete();
      versions.push_back(host);
      base_seq = accepted_seq;
      written_seq = accepted_seq;
      responded_seq = accepted_seq;
    endfunction
  endclass

  class host_txn;
    bit [1:0] op;
    bit [3:0] tag;
    line_addr_t addr;
    line_t data;
    longint send_cycle;
    longint ack_cycle;
    bit acked;
    bit fill_error;
    bit xlat_valid;
    xlat_t xlat;
  endclass

  class snoop_record;
    bit [3:0] id;
    line_addr_t addr;
    line_t write_data;
    byte_mask_t write_mask;
    longint accept_cycle;
    int stores_ahead;
  endclass

  class shootdown_record;
    bit [19:0] pasid;
    bit [44:0] vpn;
    bit [5:0] size;
    longint accept_cycle;
    longint ack_cycle;
    bit acked;
    host_txn waits[$];
  endclass

  class flush_record;
    longint start_cycle;
    bit done;
    line_record lines[$];
    int seqs[$];
    host_txn cleaning[$];
    host_txn waits[$];
  endclass

  typedef struct {
    bit [1:0] op;
    line_addr_t addr;
  } host_expect_t;

  // one device op as the issue timing sees it
  typedef struct {
    longint issue;
    int set;
    bit tag_write;
    bit slot_after;
    bit cancels_next;
  } timing_entry_t;

  // Cache state for exact prediction
  class cache_state;
    line_addr_t tags [SETS][WAYS];
    bit valid [SETS][WAYS];
    bit dirty [SETS][WAYS];
    bit pending [SETS][WAYS];
    bit merged [SETS][WAYS];
    xlat_t pointer [SETS][WAYS];
    bit [2:0] plru [SETS];

    function void clear();
      for (int s = 0; s < SETS; s++) begin
        plru[s] = 3'b000;
        for (int w = 0; w < WAYS; w++) begin
          valid[s][w] = 0;
          dirty[s][w] = 0;
          pending[s][w] = 0;
          merged[s][w] = 0;
        end
      end
    endfunction

    function new();
      clear();
    endfunction

    function int lookup(line_addr_t addr);
      int s = set_of(addr);
      for (int w = 0; w < WAYS; w++)
        if (valid[s][w] && tags[s][w] == addr)
          return w;
      return -1;
    endfunction

    // Tree pseudo-LRU: bit 0 picks the half, bits 1 and 2 the way in it.
    // Each bit points away from the last way touched.
    function void touch(int s, int w);
      plru[s][0] = (w < 2);
      if (w < 2)
        plru[s][1] = (w == 0);
      else
        plru[s][2] = (w == 2);
    endfunction

    function int plru_way(int s);
      if (!plru[s][0])
        return plru[s][1] ? 1 : 0;
      return plru[s][2] ? 3 : 2;
    endfunction

    // The lowest invalid way, else the pseudo-LRU way, else the lowest way
    // that is not pending. With all four pending the miss waits (-1).
    function int victim(int s);
      for (int w = 0; w < WAYS; w++)
        if (!valid[s][w])
          return w;
      if (!pending[s][plru_way(s)])
        return plru_way(s);
      for (int w = 0; w < WAYS; w++)
        if (!pending[s][w])
          return w;
      return -1;
    endfunction

    function bit all_pending(int s);
      for (int w = 0; w < WAYS; w++)
        if (!valid[s][w] || !pending[s][w])
          return 0;
      return 1;
    endfunction

    function bit is_pending(line_addr_t addr);
      int w = lookup(addr);
      return w >= 0 && pending[set_of(addr)][w];
    endfunction

    function void invalidate(line_addr_t addr);
      int w = lookup(addr);
      if (w >= 0)
        valid[set_of(addr)][w] = 0;
    endfunction

    function bit present(line_addr_t addr);
      return lookup(addr) >= 0;
    endfunction

    function bit is_dirty(line_addr_t addr);
      int w = lookup(addr);
      return w >= 0 && dirty[set_of(addr)][w];
    endfunction
  endclass

  class reference_model;
    longint cycle;
    int errors;
    string run_name;

    line_record lines [line_addr_t];
    device_op device_ops[$];
    device_op by_id [int];
    host_txn tracker [int];
    host_txn write_backs[$];
    snoop_record snoops [int];
    shootdown_record shootdowns[$];
    shootdown_record active_shootdown;
    flush_record flushes[$];
    flush_record active_flush;
    longint next_order;

    // exact prediction
    cache_state cache;
    bit exact;
    host_expect_t host_expect [line_addr_t][$];
    device_op prediction_queue[$];
    bit drain_inference;
    int drains_seen;
    xlat_t last_drain;

    // exact issue timing, for phases with no fill, snoop or walk
    bit timing_exact;
    bit timing_uncertain;
    timing_entry_t timing[$];
    longint accept_edges[$];
    longint free_edges[$];

    // observed events, for the register checks
    int read_lines;
    int write_lines;
    int snoop_writes;
    int snoops_answered;
    int shootdowns_acked;
    int fills;
    int fill_errors;
    int responses;
    int stale_responses;
    int answered_accesses;

    // predicted events, exact runs only
    int predicted_hits;
    int predicted_misses;
    int predicted_lost;

    // what was checked
    int checked_responses;
    int checked_load_data;
    int checked_latencies;
    int checked_host_messages;
    int checked_write_data;
    int checked_snoop_answers;
    int checked_holds;
    int checked_acks;
    int checked_lines;
    int handovers;
    int retranslated;

    function new(string name);
      run_name = name;
      cache = new();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40)
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function line_record line(line_addr_t addr);
      if (!lines.exists(addr))
        lines[addr] = new(addr);
      return lines[addr];
    endfunction

    function line_t host_line(line_addr_t addr);
      return line(addr).host;
    endfunction

    function line_t device_view(line_addr_t addr);
      return line(addr).view();
    endfunction

    // queries for the stimulus
    function bit line_busy(line_addr_t addr);
      line_record r = line(addr);
      return r.outstanding != 0 || r.snoop_open;
    endfunction

    function bit id_busy(int id);
      return by_id.exists(id);
    endfunction

    function bit snoop_id_busy(int id);
      return snoops.exists(id);
    endfunction

    function bit line_dirty(line_addr_t addr);
      line_record r = line(addr);
      return r.written_seq < r.accepted_seq;
    endfunction

    function int open_device_ops();
      return device_ops.size();
    endfunction

    function bit host_idle();
      return tracker.size() == 0 && snoops.size() == 0;
    endfunction

    // A fill may carry an error only when no device op of its line is open
    // but the load that missed, so the lost store bytes are well defined.
    function bit fill_error_allowed(line_addr_t addr);
      line_record r = line(addr);
      if (r.outstanding_stores != 0 || r.read_ambiguous)
        return 0;
      return r.outstanding <= 1;
    endfunction

    function bit sd_active();
      return active_shootdown != null;
    endfunction

    // device request accepted
    function device_op dev_accept(bit [7:0] id, bit [1:0] op, line_addr_t addr, xlat_t xlat,
                                  line_t data, byte_mask_t mask);
      device_op d = new();
      line_record r = line(addr);
      d.id = id;
      d.op = op;
      d.addr = addr;
      d.xlat = xlat;
      d.data = data;
      d.mask = mask;
      d.accept_cycle = cycle;
      d.order = next_order++;
      if (by_id.exists(id))
        fail($sformatf("bench reused open request ID %0d", id));

      // holds, from the acceptance edge of a shootdown to its acknowledge
      // edge, which sd_ack() has already closed when it is this edge
      if (active_shootdown != null &&
          in_range(xlat, active_shootdown.pasid, active_shootdown.vpn, active_shootdown.size)) begin
        d.held_shootdown = 1;
        d.shootdown_index = shootdowns.size() - 1;
      end
      foreach (shootdowns[j])
        if (shootdowns[j].acked && shootdowns[j].ack_cycle == cycle &&
            in_range(xlat, shootdowns[j].pasid, shootdowns[j].vpn, shootdowns[j].size)) begin
          d.held_shootdown = 1;
          d.shootdown_index = j;
        end
      d.retranslate = d.held_shootdown && (op == OP_LOAD || op == OP_STORE);
      d.counted = (op == OP_LOAD || op == OP_STORE) && !d.retranslate;
      if (active_flush != null) begin
        d.held_flush = 1;
        d.flush_index = flushes.size() - 1;
      end
      foreach (device_ops[i]) begin
        if (device_ops[i].held_shootdown && !shootdowns[device_ops[i].shootdown_index].acked &&
            !d.held_shootdown) begin
          d.held_shootdown = 1;
          d.shootdown_index = device_ops[i].shootdown_index;
        end
      end

      if (d.counted && op == OP_STORE && mask == '0)
        r.empty_store_seen = 1;
      if (!d.counted) begin
        d.expected = '0;
      end else if (op == OP_LOAD) begin
        d.expected = r.view();
        d.load_seq = r.accepted_seq;
      end else if (mask == '0) begin
        r.outstanding_stores++;
        d.store_seq = r.accepted_seq;
      end else begin
        r.versions.push_back(merge_bytes(r.view(), data, mask));
        r.accepted_seq++;
        r.outstanding_stores++;
        d.store_seq = r.accepted_seq;
        r.store_order[d.store_seq] = d.order;
      end
      if (d.counted) begin
        r.outstanding++;
        r.maybe_present = 1;
      end
      if (exact) begin
        prediction_queue.push_back(d);
        advance_predictions();
      end
      if (timing_exact) begin
        int latency = int'(timing_issue(d) + 5 - cycle);
        if (timing_uncertain)
          d.min_latency = latency;
        else
          d.expect_latency = latency;
      end
      device_ops.push_back(d);
      by_id[id] = d;
      return d;
    endfunction

    // Final issue edge of an op accepted now, from the ops ahead of it:
    // a partial store leaves the next slot empty, a store miss with a
    // dirty victim cancels the op behind it, and a tag write at P3 cancels
    // the op in P1 and a same-set op in P2. The interface doesn't say how
    // soon a cancelled op issues again, so from a cancel on, until the
    // device ops drain, the edge found is only the earliest possible one,
    // and only the rules that can't move an op earlier are applied.
    function longint timing_issue(device_op d);
      timing_entry_t n;
      longint e = cycle;
      longint base_issue;
      bit moved;
      bit moved_by_cancel = 0;
      bit uncertain_before;
      int set = set_of(d.addr);
      if ((d.op == OP_LOAD && !d.access.hit) || d.access.on_pending || d.access.reads_host ||
          d.access.handover || d.retranslate || (d.counted && !d.predicted))
        fail($sformatf("bench fault: ID %0d waits for the host in an exact timing phase", d.id));
      if (device_ops.size() == 0)
        timing_uncertain = 0;
      if (timing.size() != 0 && e <= timing[timing.size() - 1].issue)
        e = timing[timing.size() - 1].issue + 1;
      base_issue = e;
      uncertain_before = timing_uncertain;
      do begin
        moved = 0;
        foreach (timing[j]) begin
          if (timing[j].slot_after && e == timing[j].issue + 1) begin
            e = timing[j].issue + 2;
            moved = 1;
          end
          if (!uncertain_before && timing[j].cancels_next && e == timing[j].issue + 1) begin
            e = timing[j].issue + 2;
            moved = 1;
            moved_by_cancel = 1;
          end
          if (!uncertain_before && timing[j].tag_write && e == timing[j].issue + 2) begin
            e = e + 1;
            moved = 1;
            moved_by_cancel = 1;
          end
          if (!uncertain_before && timing[j].tag_write && e == timing[j].issue + 1 && timing[j].set == set) begin
            e = e + 2;
            moved = 1;
            moved_by_cancel = 1;
          end
        end
      end while (moved);
      if (e != base_issue && moved_by_cancel)
        timing_uncertain = 1;
      n.issue = e;
      n.set = set;
      n.tag_write = (d.op == OP_LOAD || d.op == OP_STORE) && (!d.access.hit || d.access.pointer_change);
      n.slot_after = d.op == OP_STORE && d.mask != '1;
      n.cancels_next = d.op == OP_STORE && !d.access.hit && d.access.victim_dirty;
      while (timing.size() != 0 && timing[0].issue < e - 4)
        void'(timing.pop_front());
      timing.push_back(n);
      accept_edges.push_back(cycle);
      free_edges.push_back(e + 2);
      return e;
    endfunction

    // dev_req_ready as sampled at this edge: an entry was free after the
    // previous edge.
    function bit timing_ready_known();
      return timing_exact && !timing_uncertain;
    endfunction

    function bit timing_ready();
      int used = 0;
      while (free_edges.size() != 0 && free_edges[0] <= cycle - 2) begin
        void'(free_edges.pop_front());
        void'(accept_edges.pop_front());
      end
      foreach (free_edges[i])
        if (accept_edges[i] <= cycle - 1 && free_edges[i] > cycle - 1)
          used++;
      return used < 4;
    endfunction

    function void timing_start();
      timing.delete();
      accept_edges.delete();
      free_edges.delete();
      timing_exact = 1;
      timing_uncertain = 0;
    endfunction

    function void timing_stop();
      timing_exact = 0;
    endfunction

    // A double-bit tag error lost a line: its dirty data is gone.
    function void line_lost(line_addr_t addr);
      line_record r = line(addr);
      if (r.outstanding_stores != 0)
        fail($sformatf("bench fault: line %h lost with stores open", addr));
      r.restart_from_host();
      r.maybe_present = r.outstanding != 0;
      if (exact)
        cache.invalidate(addr);
    endfunction

    // device response sampled
    function void dev_response(bit [7:0] id, bit [1:0] status, line_t data);
      device_op d;
      line_record r;
      int index = -1;
      responses++;
      if (!by_id.exists(id)) begin
        fail($sformatf("response with ID %0d, which no open request has", id));
        return;
      end
      d = by_id[id];
      r = line(d.addr);
      checked_responses++;
      if (exact && !d.predicted)
        predict_up_to(d);
      foreach (device_ops[i])
        if (device_ops[i] == d)
          index = i;

      // order
      for (int i = 0; i < index; i++)
        if (device_ops[i].op != OP_LOAD)
          fail($sformatf("response to ID %0d overtook the older %s ID %0d",
                         id, device_ops[i].op == OP_STORE ? "store" : "request", device_ops[i].id));

      // A held request issues at the acknowledge edge at the earliest, and
      // one of the range that was open at the acceptance and is served is
      // served before the walk.
      if (d.held_shootdown) begin
        shootdown_record sd = shootdowns[d.shootdown_index];
        checked_holds++;
        if (!sd.acked || cycle < sd.ack_cycle + 5)
          fail($sformatf("ID %0d answered while held by the shootdown accepted in cycle %0d",
                         id, sd.accept_cycle));
      end
      if (d.maybe_retranslate) begin
        shootdown_record sd = shootdowns[d.maybe_index];
        checked_holds++;
        if (status == STATUS_RETRANSLATE && (!sd.acked || cycle < sd.ack_cycle + 5))
          fail($sformatf("ID %0d answered RETRANSLATE before the acknowledge of the shootdown accepted in cycle %0d",
                         id, sd.accept_cycle));
        else if (status != STATUS_RETRANSLATE && sd.acked)
          fail($sformatf("ID %0d of the range of the shootdown accepted in cycle %0d served after its acknowledge",
                         id, sd.accept_cycle));
      end
      if (d.held_flush) begin
        longint last_ack;
        checked_holds++;
        last_ack = check_flush_clean(flushes[d.flush_index], $sformatf("when ID %0d was answered", id));
        if (cycle < last_ack + 5)
          fail($sformatf("ID %0d answered %0d edges after the flush's last WRITE_ACK", id, cycle - last_ack));
      end

      // timing
      if (d.min_latency >= 0 && cycle - d.accept_cycle < d.min_latency)
        fail($sformatf("ID %0d answered %0d edges after acceptance, the earliest possible is %0d",
                       id, cycle - d.accept_cycle, d.min_latency));
      if (d.expect_latency >= 0) begin
        checked_latencies++;
        if (cycle - d.accept_cycle != d.expect_latency)
          fail($sformatf("ID %0d answered %0d edges after acceptance, expected %0d",
                         id, cycle - d.accept_cycle, d.expect_latency));
      end

      // A store that handed its line over misses only once the write-back
      // is done.
      if (d.handed_over && (r.unacked_writes != 0 || r.last_write_done_cycle < d.accept_cycle ||
                            r.last_write_done_cycle >= cycle))
        fail($sformatf("store ID %0d answered before the write-back of line %h that it handed over was done",
                       id, d.addr));

      // status and data
      if (d.op != OP_LOAD && d.op != OP_STORE) begin
        if (status != STATUS_OP_ERROR)
          fail($sformatf("ID %0d with opcode %0d answered with status %0d, expected OP_ERROR",
                         id, d.op, status));
      end else if (d.retranslate) begin
        if (status != STATUS_RETRANSLATE)
          fail($sformatf("%s ID %0d line %h, accepted in cycle %0d inside the range of the shootdown accepted in cycle %0d, answered with status %0d, expected RETRANSLATE",
                         d.op == OP_LOAD ? "load" : "store", id, d.addr, d.accept_cycle,
                         shootdowns[d.shootdown_index].accept_cycle, status));
      end else if (status == STATUS_RETRANSLATE) begin
        if (!d.maybe_retranslate)
          fail($sformatf("%s ID %0d line %h answered RETRANSLATE outside the range of any shootdown open at its acceptance",
                         d.op == OP_LOAD ? "load" : "store", id, d.addr));
        else if (exact && d.predicted)
          fail($sformatf("bench fault: ID %0d answered RETRANSLATE after the exact model had predicted it", id));
      end else if (status == STATUS_HOST_ERROR) begin
        if (d.expect_status != STATUS_HOST_ERROR)
          fail($sformatf("%s ID %0d line %h answered HOST_ERROR with no fill error due",
                         d.op == OP_LOAD ? "load" : "store", id, d.addr));
      end else if (status != STATUS_OKAY) begin
        fail($sformatf("ID %0d answered with status %0d, expected OKAY", id, status));
      end else if (d.expect_status == STATUS_HOST_ERROR) begin
        fail($sformatf("load ID %0d line %h answered OKAY, expected HOST_ERROR", id, d.addr));
      end
      if (d.op == OP_LOAD && status == STATUS_OKAY) begin
        checked_load_data++;
        if (data !== d.expected)
          fail($sformatf("load ID %0d line %h data differs from the model in bytes %s",
                         id, d.addr, byte_list(data, d.expected)));
      end else if (data !== '0) begin
        fail($sformatf("ID %0d (op %0d, status %0d) carries nonzero data", id, d.op, status));
      end

      // retire
      if (status == STATUS_RETRANSLATE)
        retranslated++;
      if (d.counted && status == STATUS_RETRANSLATE)
        retract(d);
      if (d.counted) begin
        r.outstanding--;
        answered_accesses++;
      end
      if (d.counted && d.op == OP_STORE &&
          (d.mask == '0 || (d.store_seq > r.base_seq && r.version(d.store_seq) == r.version(d.store_seq - 1))))
        r.empty_store_dirty = 1;
      if (d.counted && d.op == OP_STORE && status == STATUS_OKAY && cycle > r.last_write_cycle)
        r.written_unallocated = 0;
      if (d.counted && d.op == OP_STORE) begin
        r.outstanding_stores--;
        if (d.store_seq > r.responded_seq)
          r.responded_seq = d.store_seq;
        r.store_xlat = d.xlat;
        r.store_xlat_valid = 1;
      end
      by_id.delete(id);
      device_ops.delete(index);
    endfunction

    // Takes back an op that was counted at its acceptance and is never
    // performed. A store's version goes, and the versions of the stores
    // after it, and the data of the loads after it, are made again
    // without its bytes.
    function void retract(device_op d);
      line_record r = line(d.addr);
      int k = d.store_seq;
      if (!d.counted)
        return;
      d.counted = 0;
      r.outstanding--;
      if (d.op == OP_LOAD)
        return;
      r.outstanding_stores--;
      if (d.mask == '0)
        return;
      foreach (device_ops[i])
        if (device_ops[i] != d && device_ops[i].counted && device_ops[i].addr == d.addr &&
            device_ops[i].op == OP_STORE && device_ops[i].mask == '0 && device_ops[i].store_seq >= k)
          device_ops[i].store_seq--;
      if (k <= r.base_seq) begin
        fail($sformatf("bench fault: store ID %0d of line %h taken back after the line restarted", d.id, d.addr));
        return;
      end
      if (r.responded_seq >= k)
        fail($sformatf("bench fault: a store of line %h after ID %0d was answered before it", d.addr, d.id));
      r.versions.delete(k - r.base_seq);
      r.store_order.delete(k);
      for (int j = k + 1; j <= r.accepted_seq; j++) begin
        r.store_order[j - 1] = r.store_order[j];
        r.store_order.delete(j);
      end
      r.accepted_seq--;
      if (r.written_seq > r.accepted_seq)
        r.written_seq = r.accepted_seq;
      foreach (device_ops[i]) begin
        device_op o = device_ops[i];
        if (o == d || !o.counted || o.addr != d.addr)
          continue;
        if (o.op == OP_STORE && o.mask != '0 && o.store_seq > k) begin
          o.store_seq--;
          r.versions[o.store_seq - r.base_seq] = merge_bytes(r.version(o.store_seq - 1), o.data, o.mask);
        end else if (o.op == OP_LOAD && o.load_seq >= k) begin
          o.load_seq--;
          o.expected = r.version(o.load_seq);
        end
      end
      foreach (snoops[i])
        if (snoops[i].addr == d.addr && snoops[i].stores_ahead >= k)
          snoops[i].stores_ahead--;
    endfunction

    function string byte_list(line_t a, line_t b);
      string s = "";
      int shown = 0;
      for (int i = 0; i < 64; i++)
        if (a[8*i +: 8] != b[8*i +: 8]) begin
          if (shown < 6)
            s = {s, $sformatf("%0d(%h/%h) ", i, a[8*i +: 8], b[8*i +: 8])};
          shown++;
        end
      return $sformatf("%s(%0d bytes, seen/expected)", s, shown);
    endfunction

    // For messages: which earlier version of the line, if any, the data is.
    function string older_version(line_record r, line_t data);
      for (int k = r.accepted_seq; k >= r.base_seq; k--)
        if (r.version(k) == data)
          return $sformatf("it is the version %0d stores back", r.accepted_seq - k);
      if (data == r.host)
        return "it is the host's copy";
      return "no earlier version either";
    endfunction

    // Largest store sequence number in (low, high] whose version equals
    // data, or -1.
    function int find_version(line_record r, line_t data, int low, int high);
      for (int k = high; k > low; k--)
        if (k >= r.base_seq && r.version(k) == data)
          return k;
      return -1;
    endfunction

    // host request channel handshake
    function void host_request(bit [1:0] op, bit [3:0] tag, line_addr_t addr, line_t data);
      line_record r = line(addr);
      host_txn t;
      int k;
      checked_host_messages++;

      if (exact && op == HOST_SNOOP_WRITE) begin
        if (cache.is_dirty(addr) && !cache.is_pending(addr))
          cache.invalidate(addr);
        else if (host_expect.exists(addr) && host_expect[addr].size() != 0 &&
                 host_expect[addr][0].op == HOST_WRITE_LINE)
          void'(host_expect[addr].pop_front());
        else
          fail($sformatf("SNOOP_WRITE line %h, which is neither dirty in the cache nor in a write-back buffer",
                         addr));
      end else if (exact && op == HOST_WRITE_LINE && drain_inference && cache.is_dirty(addr) &&
                   !(host_expect.exists(addr) && host_expect[addr].size() != 0)) begin
        infer_drain(addr);
      end else if (exact) begin
        if (!host_expect.exists(addr) || host_expect[addr].size() == 0)
          fail($sformatf("%s line %h tag %0d sent, no message of the line expected", op_name(op), addr, tag));
        else if (host_expect[addr][0].op != op)
          fail($sformatf("%s line %h sent, expected %s", op_name(op), addr,
                         op_name(host_expect[addr][0].op)));
        if (host_expect.exists(addr) && host_expect[addr].size() != 0)
          void'(host_expect[addr].pop_front());
        if (host_expect.exists(addr) && host_expect[addr].size() == 0)
          host_expect.delete(addr);
      end

      if (op == HOST_WRITE_LINE || op == HOST_SNOOP_WRITE) begin
        if (r.written_unallocated)
          fail($sformatf("%s of line %h, written by the block in cycle %0d with no allocation of the line since",
                         op_name(op), addr, r.last_write_cycle));
        r.written_unallocated = 1;
        r.last_write_cycle = cycle;
      end else if (op == HOST_READ_LINE) begin
        r.written_unallocated = 0;
      end

      case (op)
        HOST_READ_LINE: begin
          read_lines++;
          if (tag > 7)
            fail($sformatf("READ_LINE line %h uses tag %0d, above the tracker", addr, tag));
          if (tracker.exists(tag))
            fail($sformatf("READ_LINE line %h reuses tag %0d, still open for %s line %h",
                           addr, tag, op_name(tracker[tag].op), tracker[tag].addr));
          if (data !== '0)
            fail($sformatf("READ_LINE line %h carries nonzero data", addr));
          if (r.read_open)
            fail($sformatf("second READ_LINE for line %h while one is open", addr));
          if (r.unacked_writes != 0)
            fail($sformatf("READ_LINE for line %h overtook its unacknowledged WRITE_LINE", addr));
          r.read_open = 1;
          r.read_ambiguous = r.empty_store_seen;
          r.allocating_load = allocating_load(r);
          t = new();
          t.op = op;
          t.tag = tag;
          t.addr = addr;
          t.send_cycle = cycle;
          tracker[tag] = t;
        end
        HOST_WRITE_LINE: begin
          write_lines++;
          checked_write_data++;
          if (tag > 7)
            fail($sformatf("WRITE_LINE line %h uses tag %0d, above the tracker", addr, tag));
          if (tracker.exists(tag))
            fail($sformatf("WRITE_LINE line %h reuses tag %0d, still open for %s line %h",
                           addr, tag, op_name(tracker[tag].op), tracker[tag].addr));
          if (r.read_open)
            fail($sformatf("WRITE_LINE for line %h while its READ_LINE is open", addr));
          if (r.unacked_writes != 0)
            fail($sformatf("second WRITE_LINE for line %h before the WRITE_ACK of the first", addr));
          k = find_version(r, data, r.written_seq, r.accepted_seq);
          if (k < 0 && r.empty_store_dirty && data == r.version(r.written_seq))
            k = r.written_seq;
          r.empty_store_dirty = 0;
          if (k < 0) begin
            if (r.written_seq >= r.accepted_seq)
              fail($sformatf("WRITE_LINE for line %h, which holds no unwritten store", addr));
            else
              fail($sformatf("WRITE_LINE data for line %h matches no version not yet written (%s): %s",
                             addr, older_version(r, data), byte_list(data, r.view())));
          end else begin
            r.written_seq = k;
          end
          r.unacked_writes++;
          r.maybe_present = r.outstanding != 0;
          t = new();
          t.op = op;
          t.tag = tag;
          t.addr = addr;
          t.data = data;
          t.send_cycle = cycle;
          t.xlat_valid = r.store_xlat_valid;
          t.xlat = r.store_xlat;
          tracker[tag] = t;
          write_backs.push_back(t);
          if (k >= 0)
            note_flush_write(r, k, t);
        end
        HOST_SNOOP_WRITE: begin
          snoop_writes++;
          checked_write_data++;
          if (!snoops.exists(tag)) begin
            fail($sformatf("SNOOP_WRITE line %h with ID %0d, which no open snoop has", addr, tag));
          end else if (snoops[tag].addr != addr) begin
            fail($sformatf("SNOOP_WRITE for snoop ID %0d names line %h, the snoop names %h",
                           tag, addr, snoops[tag].addr));
          end else begin
            k = find_version(r, data, r.written_seq, r.accepted_seq);
            if (k < 0 && r.empty_store_dirty && data == r.version(r.written_seq))
              k = r.written_seq;
            r.empty_store_dirty = 0;
            if (k < 0) begin
              if (r.written_seq >= r.accepted_seq)
                fail($sformatf("SNOOP_WRITE for line %h, which holds no unwritten store", addr));
              else
                fail($sformatf("SNOOP_WRITE data for line %h matches no version not yet written: %s",
                               addr, byte_list(data, r.view())));
            end else if (k < r.responded_seq || k < snoops[tag].stores_ahead) begin
              fail($sformatf("SNOOP_WRITE for line %h leaves out stores decided before the snoop", addr));
            end
            if (r.read_open)
              fail($sformatf("SNOOP_WRITE for line %h before the fill of its pending line", addr));
            if (k >= 0) begin
              t = new();
              t.op = op;
              t.addr = addr;
              t.send_cycle = cycle;
              t.acked = 1;
              t.ack_cycle = cycle;
              note_flush_write(r, k, t);
            end
            r.host = data;
            r.last_write_done_cycle = cycle;
            finish_snoop(tag);
          end
        end
        default: fail($sformatf("host request with opcode 3, line %h", addr));
      endcase
      if (exact)
        advance_predictions();
    endfunction

    // snoop response channel handshake
    function void snoop_answer(bit [3:0] id, bit [1:0] status);
      snoop_record s;
      line_record r;
      checked_snoop_answers++;
      if (!snoops.exists(id)) begin
        fail($sformatf("snoop response with ID %0d, which no open snoop has", id));
        return;
      end
      s = snoops[id];
      r = line(s.addr);
      if (status != SNOOP_MISS && status != SNOOP_CLEAN)
        fail($sformatf("snoop ID %0d answered with status %0d", id, status));
      if (r.written_seq < r.responded_seq)
        fail($sformatf("snoop ID %0d line %h answered %s while the line holds unwritten stores",
                       id, s.addr, status == SNOOP_CLEAN ? "CLEAN" : "MISS"));
      if (r.unacked_writes != 0)
        fail($sformatf("snoop ID %0d line %h answered before the WRITE_ACK of its write-back",
                       id, s.addr));
      if (r.read_open)
        fail($sformatf("snoop ID %0d line %h answered before the fill of its pending line", id, s.addr));
      if (s.stores_ahead > r.written_seq)
        fail($sformatf("snoop ID %0d line %h answered %s, but a store decided before it is unwritten",
                       id, s.addr, status == SNOOP_CLEAN ? "CLEAN" : "MISS"));
      if (status == SNOOP_CLEAN && !r.maybe_present)
        fail($sformatf("snoop ID %0d line %h answered CLEAN, but the line cannot be cached", id, s.addr));
      if (exact) begin
        if (cache.is_dirty(s.addr))
          fail($sformatf("snoop ID %0d line %h answered without SNOOP_WRITE, the line is dirty", id, s.addr));
        else if (cache.present(s.addr) && status != SNOOP_CLEAN)
          fail($sformatf("snoop ID %0d line %h answered MISS, the line is cached", id, s.addr));
        else if (!cache.present(s.addr) && status != SNOOP_MISS)
          fail($sformatf("snoop ID %0d line %h answered CLEAN, the line is not cached", id, s.addr));
      end
      finish_snoop(id);
    endfunction

    // The host write lands once the snoop is answered.
    function void finish_snoop(bit [3:0] id);
      snoop_record s = snoops[id];
      line_record r = line(s.addr);
      snoops_answered++;
      r.host = merge_bytes(r.host, s.write_data, s.write_mask);
      // Open stores are allowed only when the bench knows them to be ahead
      // of the snoop, and then the answer carried them, or all behind it
      // (stores_ahead -1), and then they apply to the host's new line.
      if (r.outstanding_stores == 0 || r.accepted_seq == s.stores_ahead)
        r.restart_from_host();
      else if (s.stores_ahead < 0)
        replay_open_stores(r);
      else
        fail($sformatf("bench fault: snoop to line %h answered with stores of the line open", s.addr));
      r.snoop_open = 0;
      r.maybe_present = r.outstanding != 0;
      snoops.delete(id);
      foreach (snoops[other])
        if (snoops[other].addr == s.addr)
          r.snoop_open = 1;
      if (exact) begin
        cache.invalidate(s.addr);
        advance_predictions();
      end
    endfunction

    // The line restarts from host memory under the stores still open, in
    // acceptance order, and the loads open behind them read it so.
    function void replay_open_stores(line_record r);
      int first = r.accepted_seq + 1;
      foreach (device_ops[i])
        if (device_ops[i].counted && device_ops[i].addr == r.addr && device_ops[i].op == OP_STORE &&
            device_ops[i].mask != '0 && device_ops[i].store_seq < first)
          first = device_ops[i].store_seq;
      r.empty_store_dirty = 0;
      r.versions.delete();
      r.base_seq = first - 1;
      r.written_seq = first - 1;
      r.responded_seq = first - 1;
      r.versions.push_back(r.host);
      for (int k = first; k <= r.accepted_seq; k++)
        r.versions.push_back(r.host);
      foreach (device_ops[i]) begin
        device_op o = device_ops[i];
        if (!o.counted || o.addr != r.addr)
          continue;
        if (o.op == OP_STORE && o.mask != '0)
          r.versions[o.store_seq - r.base_seq] = merge_bytes(r.version(o.store_seq - 1), o.data, o.mask);
        else if (o.op == OP_LOAD && o.load_seq >= r.base_seq)
          o.expected = r.version(o.load_seq);
      end
    endfunction

    // stores_ahead names the last store of the line that the bench knows
    // to be in the pipeline ahead of the snoop (0 for none, -1 for every
    // open store behind it).
    function void snoop_accept(bit [3:0] id, line_addr_t addr, line_t write_data, byte_mask_t write_mask,
                               int stores_ahead = 0);
      snoop_record s = new();
      line_record r = line(addr);
      if (snoops.exists(id))
        fail($sformatf("bench reused open snoop ID %0d", id));
      s.id = id;
      s.addr = addr;
      s.write_data = write_data;
      s.write_mask = write_mask;
      s.accept_cycle = cycle;
      s.stores_ahead = stores_ahead;
      snoops[id] = s;
      r.snoop_open = 1;
    endfunction

    // host response delivered (FILL or WRITE_ACK)
    function void host_response(bit op, bit [3:0] tag, bit error);
      host_txn t;
      line_record r;
      if (!tracker.exists(tag) || (op == 1'b0) != (tracker[tag].op == HOST_READ_LINE)) begin
        stale_responses++;
        return;
      end
      t = tracker[tag];
      r = line(t.addr);
      if (op == 1'b0) begin
        fills++;
        r.read_ambiguous = 0;
        r.empty_store_seen = 0;
        foreach (device_ops[i])
          if (device_ops[i].addr == r.addr && device_ops[i].op == OP_STORE && device_ops[i].mask == '0)
            r.empty_store_seen = 1;
        if (exact)
          predict_fill(t.addr, error);
        r.read_open = 0;
        if (error) begin
          fill_errors++;
          fill_error_effect(r);
        end
      end else begin
        r.unacked_writes--;
        r.host = t.data;
        r.last_ack_cycle = cycle;
        r.last_write_done_cycle = cycle;
        t.acked = 1;
        t.ack_cycle = cycle;
      end
      tracker.delete(tag);
      if (exact)
        advance_predictions();
    endfunction

    // The READ_LINE belongs to a load when the oldest open load of the line
    // is older than every store still unwritten, since those stores can
    // only sit in the pending line. A store with an empty mask writes no
    // byte but still misses and allocates, so an open one ahead of the load
    // takes the READ_LINE from it too.
    function device_op allocating_load(line_record r);
      foreach (device_ops[i]) begin
        if (!device_ops[i].counted)
          continue;
        if (device_ops[i].addr == r.addr && device_ops[i].op == OP_STORE && device_ops[i].mask == '0)
          return null;
        if (device_ops[i].addr == r.addr && device_ops[i].op == OP_LOAD) begin
          if (r.written_seq >= r.accepted_seq ||
              device_ops[i].order < r.store_order[r.written_seq + 1])
            return device_ops[i];
          return null;
        end
      end
      return null;
    endfunction

    // A fill with error leaves the line invalid, loses the stores merged
    // into it, and answers the load that missed with HOST_ERROR.
    function void fill_error_effect(line_record r);
      if (r.outstanding_stores != 0)
        fail($sformatf("bench fault: fill error to line %h with stores open", r.addr));
      r.restart_from_host();
      r.maybe_present = r.outstanding != 0;
      foreach (device_ops[i])
        if (device_ops[i].counted && device_ops[i].addr == r.addr && device_ops[i].op == OP_LOAD) begin
          if (device_ops[i] == r.allocating_load)
            device_ops[i].expect_status = STATUS_HOST_ERROR;
          else
            device_ops[i].expected = r.host;
        end
      r.allocating_load = null;
    endfunction

    // shootdowns
    function void sd_accept(bit [19:0] pasid, bit [44:0] vpn, bit [5:0] size);
      shootdown_record s = new();
      if (active_shootdown != null)
        fail("second shootdown accepted before the first was acknowledged");
      s.pasid = pasid;
      s.vpn = vpn;
      s.size = size;
      s.accept_cycle = cycle;
      foreach (write_backs[i])
        if (!write_backs[i].acked)
          s.waits.push_back(write_backs[i]);
      shootdowns.push_back(s);
      active_shootdown = s;

      // Loads and stores of the range that are open now may be served
      // before the walk or answered RETRANSLATE. The exact model holds an
      // op back only while it waits in the queue, where its stale bit is
      // set, so one it has not predicted yet is answered RETRANSLATE. An op
      // still open from an earlier shootdown keeps that one's rule.
      foreach (device_ops[i]) begin
        device_op d = device_ops[i];
        if (!d.counted || d.maybe_retranslate || !in_range(d.xlat, pasid, vpn, size))
          continue;
        if (exact && !d.predicted) begin
          retract(d);
          d.retranslate = 1;
          d.held_shootdown = 1;
          d.shootdown_index = shootdowns.size() - 1;
        end else begin
          d.maybe_retranslate = 1;
          d.maybe_index = shootdowns.size() - 1;
        end
      end
    endfunction

    function void sd_ack();
      shootdown_record s = active_shootdown;
      if (s == null) begin
        fail("sd_ack_valid with no shootdown open");
        return;
      end
      checked_acks++;
      foreach (s.waits[i])
        if (!s.waits[i].acked)
          fail($sformatf("shootdown acknowledged before the WRITE_ACK of line %h, sent in cycle %0d",
                         s.waits[i].addr, s.waits[i].send_cycle));
      foreach (write_backs[i])
        if (!write_backs[i].acked && write_backs[i].xlat_valid &&
            in_range(write_backs[i].xlat, s.pasid, s.vpn, s.size))
          fail($sformatf("shootdown acknowledged before the WRITE_ACK of line %h in its range",
                         write_backs[i].addr));
      foreach (lines[a])
        if (lines[a].dirty() && lines[a].store_xlat_valid &&
            in_range(lines[a].store_xlat, s.pasid, s.vpn, s.size))
          fail($sformatf("shootdown acknowledged with line %h of its range still dirty", a));
      s.acked = 1;
      s.ack_cycle = cycle;
      active_shootdown = null;
      shootdowns_acked++;
      prune_write_backs();
    endfunction

    function void prune_write_backs();
      host_txn keep[$];
      foreach (write_backs[i])
        if (!write_backs[i].acked)
          keep.push_back(write_backs[i]);
      write_backs = keep;
    endfunction

    // flush through the register port
    function void flush_start();
      flush_record f = new();
      f.start_cycle = cycle;
      foreach (lines[a])
        if (lines[a].dirty()) begin
          f.lines.push_back(lines[a]);
          f.seqs.push_back(lines[a].responded_seq);
          f.cleaning.push_back(null);
        end
      foreach (write_backs[i])
        if (!write_backs[i].acked)
          f.waits.push_back(write_backs[i]);
      flushes.push_back(f);
      active_flush = f;
    endfunction

    // The write-back that a flush waits for is the first one of the line
    // that carries its data as it stood at the flush start. A later
    // write-back of the same line, after new stores, is not the flush's.
    function void note_flush_write(line_record r, int seq, host_txn t);
      foreach (flushes[j])
        if (!flushes[j].done)
          foreach (flushes[j].lines[i])
            if (flushes[j].lines[i] == r && flushes[j].cleaning[i] == null && seq >= flushes[j].seqs[i])
              flushes[j].cleaning[i] = t;
    endfunction

    // Returns the last WRITE_ACK edge that the flush waited for.
    function longint check_flush_clean(flush_record f, string when);
      longint last = f.start_cycle;
      foreach (f.lines[i]) begin
        if (f.lines[i].written_seq < f.seqs[i])
          fail($sformatf("line %h, dirty at the flush start, not written back %s", f.lines[i].addr, when));
        else if (f.cleaning[i] != null && !f.cleaning[i].acked)
          fail($sformatf("line %h write-back of the flush not acknowledged %s", f.lines[i].addr, when));
        else if (f.cleaning[i] != null && f.cleaning[i].ack_cycle > last)
          last = f.cleaning[i].ack_cycle;
      end
      foreach (f.waits[i]) begin
        if (!f.waits[i].acked)
          fail($sformatf("write-back of line %h, open at the flush start, not acknowledged %s",
                         f.waits[i].addr, when));
        else if (f.waits[i].ack_cycle > last)
          last = f.waits[i].ack_cycle;
      end
      return last;
    endfunction

    function void flush_end();
      if (active_flush == null)
        return;
      void'(check_flush_clean(active_flush, "at the flush end"));
      checked_acks++;
      active_flush.done = 1;
      active_flush = null;
    endfunction

    // Core reset: the cache, tracker and queue empty, dirty data is lost,
    // and the host link and device port start afresh with it.
    function void core_reset();
      device_ops.delete();
      by_id.delete();
      tracker.delete();
      write_backs.delete();
      snoops.delete();
      shootdowns.delete();
      flushes.delete();
      active_shootdown = null;
      active_flush = null;
      foreach (lines[a]) begin
        lines[a].outstanding = 0;
        lines[a].outstanding_stores = 0;
        lines[a].accepted_seq = lines[a].base_seq + lines[a].versions.size() - 1;
        lines[a].restart_from_host();
        lines[a].snoop_open = 0;
        lines[a].read_open = 0;
        lines[a].unacked_writes = 0;
        lines[a].maybe_present = 0;
        lines[a].empty_store_seen = 0;
        lines[a].read_ambiguous = 0;
        lines[a].written_unallocated = 0;
      end
      cache.clear();
      host_expect.delete();
      prediction_queue.delete();
      timing_stop();
      read_lines = 0;
      write_lines = 0;
      snoop_writes = 0;
      snoops_answered = 0;
      shootdowns_acked = 0;
      fills = 0;
      fill_errors = 0;
      stale_responses = 0;
      answered_accesses = 0;
      predicted_hits = 0;
      predicted_misses = 0;
      predicted_lost = 0;
    endfunction

    // After a final flush every line the run touched is in host memory.
    function void final_check();
      foreach (device_ops[i])
        fail($sformatf("request ID %0d (op %0d, line %h) accepted in cycle %0d never answered",
                       device_ops[i].id, device_ops[i].op, device_ops[i].addr, device_ops[i].accept_cycle));
      foreach (tracker[t])
        fail($sformatf("%s tag %0d line %h never answered by the bench's host", op_name(tracker[t].op),
                       t, tracker[t].addr));
      foreach (snoops[id])
        fail($sformatf("snoop ID %0d line %h never answered", id, snoops[id].addr));
      if (active_shootdown != null)
        fail($sformatf("shootdown accepted in cycle %0d never acknowledged", active_shootdown.accept_cycle));
      check_expectations_met("at the end of the run");
      foreach (lines[a]) begin
        checked_lines++;
        if (lines[a].written_seq < lines[a].accepted_seq)
          fail($sformatf("line %h still holds unwritten stores after the final flush", a));
        else if (lines[a].host != lines[a].view())
          fail($sformatf("host memory of line %h differs from the device view: %s", a,
                         byte_list(lines[a].host, lines[a].view())));
      end
    endfunction

    // Device ops are predicted in acceptance order. A load to a pending
    // line, or a miss to a set whose ways are all pending, waits in the
    // queue with everything behind it, so its prediction waits for the fill.
    // An op to a line with a snoop open may decide on either side of it, so
    // its prediction waits for whichever is seen first: the snoop's answer,
    // or its own response, which shows that it went ahead.
    function void predict_up_to(device_op last);
      bit found = 0;
      foreach (prediction_queue[i])
        if (prediction_queue[i] == last)
          found = 1;
      while (found && prediction_queue.size() != 0) begin
        device_op d = prediction_queue.pop_front();
        d.access = predict(d);
        if (d.access.handover)
          d.access = predict(d);
        d.predicted = 1;
        if (d == last)
          found = 0;
      end
    endfunction

    function void advance_predictions();
      while (prediction_queue.size() != 0) begin
        device_op d = prediction_queue[0];
        int s = set_of(d.addr);
        int w = cache.lookup(d.addr);
        bit access = (d.op == OP_LOAD || d.op == OP_STORE) && !d.retranslate;
        if (access && d.op == OP_LOAD && cache.is_pending(d.addr))
          break;
        if (access && d.op == OP_STORE && w >= 0 && cache.pending[s][w] && cache.pointer[s][w] != d.xlat)
          break;
        if (access && w < 0 && write_held(d.addr))
          break;
        if (access && line(d.addr).snoop_open)
          break;
        if (access && w < 0 && cache.victim(s) < 0)
          break;
        d.access = predict(d);
        if (d.access.handover)
          continue;
        d.predicted = 1;
        void'(prediction_queue.pop_front());
      end
    endfunction

    // A miss waits while the block still holds a write of its line, and a
    // snoop of the line decides ahead of it.
    function bit write_held(line_addr_t addr);
      line_record r = line(addr);
      if (r.unacked_writes != 0 || r.snoop_open)
        return 1;
      return host_expect.exists(addr) && host_expect[addr].size() != 0 &&
             host_expect[addr][0].op == HOST_WRITE_LINE;
    endfunction

    // Exact prediction of one device access, made in device order by the
    // directed runs. The host messages it implies are queued for checking.
    function access_t predict(device_op d);
      access_t a;
      bit [1:0] op = d.op;
      line_addr_t addr = d.addr;
      xlat_t xlat = d.xlat;
      byte_mask_t mask = d.mask;
      int s = set_of(addr);
      int w = cache.lookup(addr);
      a.way = w;
      if ((op != OP_LOAD && op != OP_STORE) || d.retranslate)
        return a;

      // A store through another translation hands a dirty line over: the
      // line is written back and invalidated, and the store misses after
      // the WRITE_ACK. That decision counts nothing.
      if (w >= 0 && op == OP_STORE && cache.pointer[s][w] != xlat && cache.dirty[s][w] &&
          !cache.pending[s][w]) begin
        a.handover = 1;
        d.handed_over = 1;
        handovers++;
        expect_host(HOST_WRITE_LINE, addr);
        cache.valid[s][w] = 0;
        return a;
      end
      if (w >= 0) begin
        a.hit = 1;
        a.on_pending = cache.pending[s][w];
        cache.touch(s, w);
        if (op == OP_STORE) begin
          if (!cache.pending[s][w] || mask != '0)
            cache.dirty[s][w] = 1;
          if (cache.pending[s][w] && mask != '0)
            cache.merged[s][w] = 1;
          if (cache.pointer[s][w] != xlat) begin
            a.pointer_change = 1;
            cache.pointer[s][w] = xlat;
          end
        end
        predicted_hits++;
        return a;
      end
      w = cache.victim(s);
      a.way = w;
      if (cache.valid[s][w]) begin
        a.evicts = 1;
        a.victim_addr = cache.tags[s][w];
        a.victim_dirty = cache.dirty[s][w];
      end
      a.reads_host = !(op == OP_STORE && mask == '1);
      if (a.victim_dirty)
        expect_host(HOST_WRITE_LINE, a.victim_addr);
      if (a.reads_host)
        expect_host(HOST_READ_LINE, addr);
      cache.tags[s][w] = addr;
      cache.valid[s][w] = 1;
      cache.dirty[s][w] = op == OP_STORE && mask != '0;
      cache.pending[s][w] = a.reads_host;
      cache.merged[s][w] = a.reads_host && op == OP_STORE && mask != '0;
      cache.pointer[s][w] = xlat;
      cache.touch(s, w);
      predicted_misses++;
      return a;
    endfunction

    function void predict_fill(line_addr_t addr, bit error);
      int w = cache.lookup(addr);
      int s = set_of(addr);
      if (w >= 0) begin
        cache.pending[s][w] = 0;
        if (error) begin
          if (cache.merged[s][w])
            predicted_lost++;
          cache.valid[s][w] = 0;
        end
        cache.merged[s][w] = 0;
      end
      advance_predictions();
    endfunction

    // a walk that removes every line of a range (or all of them)
    function void predict_walk(bit all, bit [19:0] pasid, bit [44:0] vpn, bit [5:0] size);
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          if (cache.valid[s][w] && (all || in_range(cache.pointer[s][w], pasid, vpn, size))) begin
            if (cache.dirty[s][w])
              expect_host(HOST_WRITE_LINE, cache.tags[s][w]);
            cache.valid[s][w] = 0;
          end
    endfunction

    // The first WRITE_LINE of a reallocation drain names the entry that the
    // block chose. Every other line of that entry is removed with it.
    function void infer_drain(line_addr_t addr);
      xlat_t victim = cache.pointer[set_of(addr)][cache.lookup(addr)];
      drains_seen++;
      last_drain = victim;
      $display("NOTE cycle %0d: drain of page %h of PASID %h, first line %h", cycle, victim.vpn,
               victim.pasid, addr);
      cache.invalidate(addr);
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          if (cache.valid[s][w] && cache.pointer[s][w] == victim) begin
            if (cache.dirty[s][w])
              expect_host(HOST_WRITE_LINE, cache.tags[s][w]);
            cache.valid[s][w] = 0;
          end
    endfunction

    function void clear_counters();
      read_lines = 0;
      write_lines = 0;
      snoop_writes = 0;
      snoops_answered = 0;
      shootdowns_acked = 0;
      stale_responses = 0;
      answered_accesses = 0;
      predicted_hits = 0;
      predicted_misses = 0;
      predicted_lost = 0;
    endfunction

    // Loads of the line still waiting in the queue read it as it now
    // stands, for a snoop known to have decided ahead of them.
    function void rebase_open_loads(line_addr_t addr);
      foreach (device_ops[i])
        if (device_ops[i].addr == addr && device_ops[i].op == OP_LOAD)
          device_ops[i].expected = line(addr).view();
    endfunction

    function void expect_host(bit [1:0] op, line_addr_t addr);
      host_expect_t e;
      e.op = op;
      e.addr = addr;
      host_expect[addr].push_back(e);
    endfunction

    function void check_expectations_met(string when);
      if (!exact)
        return;
      foreach (host_expect[a])
        if (host_expect[a].size() != 0)
          fail($sformatf("%s line %h expected but not sent %s", op_name(host_expect[a][0].op), a, when));
      host_expect.delete();
    endfunction

    function int expected_messages();
      int n = 0;
      foreach (host_expect[a])
        n += host_expect[a].size();
      return n;
    endfunction

    function void report();
      $display("checked %0d responses (%0d load data, %0d latencies, %0d held requests)",
               checked_responses, checked_load_data, checked_latencies, checked_holds);
      $display("checked %0d host messages (%0d write data), %0d snoop answers, %0d acknowledges",
               checked_host_messages, checked_write_data, checked_snoop_answers, checked_acks);
      $display("checked %0d lines of host memory against the device view", checked_lines);
      $display("saw %0d RETRANSLATE answers, predicted %0d hand-overs", retranslated, handovers);
      $display("saw %0d READ_LINE, %0d WRITE_LINE, %0d SNOOP_WRITE, %0d fills (%0d with error)",
               read_lines, write_lines, snoop_writes, fills, fill_errors);
    endfunction
  endclass

endpackage
