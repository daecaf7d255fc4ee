// Tag banks, tag compare and the line state vectors. The banks are read in
// P1 and compared in P2, with the SEC-DED check of every way beside the
// compare. Valid, dirty and pseudo-LRU state live in flops and change at the
// end of P2 (and for the drain walk, in its decision cycle), so hits never
// write the banks. The last corrected word is kept and stands in for its way
// while it matches, so a stuck bit costs one correction.

module tag_path
  import ioc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,

  // P1 read
  input  logic                                 read_enable,
  input  logic [SET_W-1:0]                     read_set,

  // P3 write
  input  logic                                 write_enable,
  input  logic                                 write_correction,
  input  logic [SET_W-1:0]                     write_set,
  input  logic [1:0]                           write_way,
  input  logic [TAG_CODEWORD_W-1:0]            write_codeword,

  // error injection
  input  logic                                 inject_armed,
  input  logic [5:0]                           inject_bit0,
  input  logic                                 inject_two,
  input  logic [5:0]                           inject_bit1,
  output logic                                 inject_used,

  // P2 lookup
  input  logic [SET_W-1:0]                     p2_set,
  input  logic [TAG_W-1:0]                     p2_tag,
  output logic [WAYS-1:0]                      way_valid,
  output logic [WAYS-1:0]                      way_match,
  output logic [WAYS-1:0]                      way_pending,
  output logic [WAYS-1:0]                      way_dirty,
  output logic [WAYS-1:0]                      way_error,
  output logic [WAYS-1:0]                      way_single_error,
  output logic [WAYS-1:0][TAG_PAYLOAD_W-1:0]   way_payload,
  output logic [1:0]                           lru_way,

  // correction register
  input  logic                                 correction_capture,
  input  logic [1:0]                           correction_capture_way,
  input  logic                                 rebuild_load,
  input  logic [SET_W-1:0]                     rebuild_set,
  input  logic [1:0]                           rebuild_way,
  input  logic [TAG_PAYLOAD_W-1:0]             rebuild_payload,
  output logic                                 correction_pending,
  output logic [SET_W-1:0]                     correction_set,
  output logic [1:0]                           correction_way,
  output logic [TAG_PAYLOAD_W-1:0]             correction_payload,

  // P2 state update
  input  logic [WAYS-1:0]                      valid_set,
  input  logic [WAYS-1:0]                      valid_clear,
  input  logic [WAYS-1:0]                      dirty_set,
  input  logic [WAYS-1:0]                      dirty_clear,
  input  logic                                 lru_touch,
  input  logic [1:0]                           lru_touch_way,

  // drain walk
  input  logic [SET_W-1:0]                     walk_set,
  input  logic [WAYS-1:0]                      walk_invalidate,
  output logic [WAYS-1:0]                      walk_valid,
  output logic [WAYS-1:0]                      walk_dirty
);

  // line state
  logic [SETS-1:0][WAYS-1:0] valid_lines;
  logic [SETS-1:0][WAYS-1:0] dirty_lines;
  logic [SETS-1:0][2:0]      lru_bits;

  // write word with injection
  logic [TAG_PAYLOAD_W-1:0]  write_payload;
  logic [TAG_CODEWORD_W-1:0] inject_mask;
  logic [TAG_WORD_W-1:0]     write_word;

  assign write_payload = write_codeword[TAG_PAYLOAD_W-1:0];

  for (genvar bit_index = 0; bit_index < TAG_CODEWORD_W; bit_index++) begin : g_inject
    assign inject_mask[bit_index] = inject_armed
                                  & ((inject_bit0 == 6'(bit_index)) ^ (inject_two & (inject_bit1 == 6'(bit_index))));
  end

  assign write_word = {{(TAG_WORD_W - TAG_CODEWORD_W){1'b0}}, write_codeword ^ inject_mask};
  assign inject_used = write_enable & inject_armed;

  // correction register
  // Any other tag write to the kept set and way replaces the kept word, so it
  // still stands in for a stuck bit.
  logic correction_valid;
  logic [WAYS-1:0] correction_hit;
  logic [WAYS-1:0][TAG_PAYLOAD_W-1:0] corrected_payload;
  logic correction_overwritten;

  assign correction_overwritten = write_enable & !write_correction
                                & (write_set == correction_set) & (write_way == correction_way);

  always_ff @(posedge clk) begin
    if (reset) begin
      correction_valid <= 1'b0;
      correction_pending <= 1'b0;
    end else if (rebuild_load) begin
      correction_valid <= 1'b1;
      correction_pending <= 1'b1;
    end else if (correction_capture) begin
      correction_valid <= 1'b1;
      correction_pending <= 1'b1;
    end else if (correction_overwritten | (write_enable & write_correction)) begin
      correction_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rebuild_load) begin
      correction_set <= rebuild_set;
      correction_way <= rebuild_way;
      correction_payload <= rebuild_payload;
    end else if (correction_capture) begin
      correction_set <= p2_set;
      correction_way <= correction_capture_way;
      correction_payload <= corrected_payload[correction_capture_way];
    end else if (correction_overwritten) begin
      correction_payload <= write_payload;
    end
  end

  // P2 views
  // The vectors and the correction match for the set in P1 are registered
  // from their next values, so P2 starts from flops instead of a 128-way mux
  // and a set compare. The next values take in this cycle's P2 and walk
  // changes, so P2 still sees every change made by the op ahead.
  logic [WAYS-1:0] next_valid_row;
  logic [WAYS-1:0] next_dirty_row;
  logic [2:0]      next_lru_row;
  logic [WAYS-1:0] next_correction_hit;
  logic [WAYS-1:0] view_valid;
  logic [WAYS-1:0] view_dirty;
  logic [2:0]      view_lru;
  logic [WAYS-1:0] view_correction_hit;

  always_comb begin
    next_valid_row = valid_lines[read_set];
    next_dirty_row = dirty_lines[read_set];
    next_lru_row = lru_bits[read_set];
    if (p2_set == read_set) begin
      next_valid_row = (next_valid_row | valid_set) & ~valid_clear;
      next_dirty_row = (next_dirty_row | dirty_set) & ~dirty_clear;
      if (lru_touch) begin
        next_lru_row[0] = !lru_touch_way[1];
        if (lru_touch_way[1]) begin
          next_lru_row[2] = !lru_touch_way[0];
        end else begin
          next_lru_row[1] = !lru_touch_way[0];
        end
      end
    end
    if (walk_set == read_set) begin
      next_valid_row = next_valid_row & ~walk_invalidate;
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_next_hit
    always_comb begin
      if (rebuild_load) begin
        next_correction_hit[way] = (rebuild_set == read_set) & (rebuild_way == 2'(way));
      end else if (correction_capture) begin
        next_correction_hit[way] = (p2_set == read_set) & (correction_capture_way == 2'(way));
      end else begin
        next_correction_hit[way] = correction_valid & (correction_set == read_set) & (correction_way == 2'(way));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      view_valid <= '0;
      view_dirty <= '0;
      view_lru <= '0;
      view_correction_hit <= '0;
    end else begin
      view_valid <= next_valid_row;
      view_dirty <= next_dirty_row;
      view_lru <= next_lru_row;
      view_correction_hit <= next_correction_hit;
    end
  end

  // banks and the P2 view of each way
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic                     bank_enable;
    logic                     bank_write;
    // The upper bits are written as zero and never read.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [TAG_WORD_W-1:0]    read_word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                     error;
    logic                     single_error;

    assign bank_write = write_enable & (write_way == 2'(way));
    assign bank_enable = write_enable ? bank_write : read_enable;

    tag_bank u_bank (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (write_enable ? write_set : read_set),
      .write_data (write_word),
      .read_data  (read_word)
    );

    tag_ecc_check u_check (
      .payload      (read_word[TAG_PAYLOAD_W-1:0]),
      .check        (read_word[TAG_CODEWORD_W-1:TAG_PAYLOAD_W]),
      .error        (error),
      .single_error (single_error),
      .corrected    (corrected_payload[way])
    );

    // The kept word stands in for the bank, and its check is skipped.
    assign correction_hit[way] = view_correction_hit[way];
    assign way_payload[way] = correction_hit[way] ? correction_payload : read_word[TAG_PAYLOAD_W-1:0];

    assign way_valid[way] = view_valid[way];
    assign way_match[way] = way_valid[way] & (way_payload[way][TAG_W-1:0] == p2_tag);
    assign way_pending[way] = way_payload[way][TAG_PENDING_BIT];
    assign way_dirty[way] = view_dirty[way] | way_payload[way][TAG_DIRTY_BIT];
    assign way_error[way] = way_valid[way] & !correction_hit[way] & error;
    assign way_single_error[way] = way_valid[way] & !correction_hit[way] & single_error;
  end

  // pseudo-LRU victim: bit 0 picks the pair, bits 1 and 2 the way in it
  logic [2:0] lru_set_bits;

  assign lru_set_bits = view_lru;
  assign lru_way = lru_set_bits[0] ? {1'b1, lru_set_bits[2]} : {1'b0, lru_set_bits[1]};

  // state vectors
  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (reset) begin
        valid_lines[set] <= '0;
        dirty_lines[set] <= '0;
      end else begin
        if (p2_set == SET_W'(set)) begin
          valid_lines[set] <= (valid_lines[set] | valid_set) & ~valid_clear & ~((walk_set == SET_W'(set)) ? walk_invalidate : '0);
          dirty_lines[set] <= (dirty_lines[set] | dirty_set) & ~dirty_clear;
        end else if (walk_set == SET_W'(set)) begin
          valid_lines[set] <= valid_lines[set] & ~walk_invalidate;
        end
      end
    end
  end

  // The touched way becomes most recently used: each bit on its path points away from it.
  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (reset) begin
        lru_bits[set] <= '0;
      end else if (lru_touch & (p2_set == SET_W'(set))) begin
        lru_bits[set][0] <= !lru_touch_way[1];
        if (lru_touch_way[1]) begin
          lru_bits[set][2] <= !lru_touch_way[0];
        end else begin
          lru_bits[set][1] <= !lru_touch_way[0];
        end
      end
    end
  end

  assign walk_valid = valid_lines[walk_set];
  assign walk_dirty = dirty_lines[walk_set];

endmodule
