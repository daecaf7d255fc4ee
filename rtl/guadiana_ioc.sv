// Guadiana-IOC top level

module guadiana_ioc
  import ioc_pkg::*;
#(
  parameter int XLAT_ENTRIES = 30
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // device request
  input  logic         dev_req_valid,
  output logic         dev_req_ready,
  input  logic [7:0]   dev_req_id,
  input  logic [1:0]   dev_req_op,
  input  logic [51:6]  dev_req_addr,
  input  logic [19:0]  dev_req_pasid,
  input  logic [44:0]  dev_req_vpn,
  input  logic [511:0] dev_req_data,
  input  logic [63:0]  dev_req_mask,

  // device response
  output logic         dev_rsp_valid,
  output logic [7:0]   dev_rsp_id,
  output logic [1:0]   dev_rsp_status,
  output logic [511:0] dev_rsp_data,

  // host request
  output logic         host_req_valid,
  input  logic         host_req_ready,
  output logic [1:0]   host_req_op,
  output logic [3:0]   host_req_tag,
  output logic [51:6]  host_req_addr,
  output logic [511:0] host_req_data,

  // host response
  input  logic         host_rsp_valid,
  output logic         host_rsp_ready,
  input  logic         host_rsp_op,
  input  logic [3:0]   host_rsp_tag,
  input  logic         host_rsp_error,
  input  logic [511:0] host_rsp_data,

  // host snoop
  input  logic         host_snp_valid,
  output logic         host_snp_ready,
  input  logic [3:0]   host_snp_id,
  input  logic [51:6]  host_snp_addr,

  // host snoop response
  output logic         host_snp_rsp_valid,
  input  logic         host_snp_rsp_ready,
  output logic [3:0]   host_snp_rsp_id,
  output logic [1:0]   host_snp_rsp_status,

  // shootdown
  input  logic         sd_req_valid,
  output logic         sd_req_ready,
  input  logic [19:0]  sd_req_pasid,
  input  logic [44:0]  sd_req_vpn,
  input  logic [5:0]   sd_req_size,
  output logic         sd_ack_valid,

  // register port
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  // scan
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // resets
  logic core_reset;
  logic reg_reset;

  sync_2ff #(.WIDTH(1)) u_core_reset_sync (
    .clock (core_clk),
    .d     (!core_rst_n),
    .q     (core_reset)
  );

  sync_2ff #(.WIDTH(1)) u_reg_reset_sync (
    .clock (reg_clk),
    .d     (!reg_rst_n),
    .q     (reg_reset)
  );

  // Chains are stitched in layout.
  assign scan_out = '0;

  // nets between units

  // device queue
  logic                         dev_issue_valid;
  logic [1:0]                   dev_issue_index;
  logic [1:0]                   dev_issue_op;
  logic [LINE_ADDR_W-1:0]       dev_issue_addr;
  logic                         dev_issue_partial;
  logic                         dev_issue_grant;
  logic                         dev_rewind;
  logic [1:0]                   dev_rewind_index;
  logic                         dev_reissue;
  logic [1:0]                   dev_reissue_index;
  logic                         dev_release;
  logic [1:0]                   p1_dev_index;
  logic [1:0]                   p2_dev_index;
  logic [1:0]                   p3_dev_index;
  logic [PASID_W-1:0]           p1_pasid;
  logic [VPN_W-1:0]             p1_vpn;
  logic [PASID_W-1:0]           p2_pasid;
  logic [VPN_W-1:0]             p2_vpn;
  logic                         p2_dev_stale;
  logic [DEV_ID_W-1:0]          p2_dev_id;
  logic [LINE_BYTES-1:0]        p2_dev_mask;
  logic [LINE_BITS-1:0]         p3_store_data;
  logic [LINE_BYTES-1:0]        p3_store_mask;
  logic                         response_valid;
  logic [DEV_ID_W-1:0]          response_id;
  logic [1:0]                   response_status;
  logic                         response_read_data;
  logic                         response_overlay_data;

  // tag path
  logic                               tag_read_enable;
  logic [SET_W-1:0]                   tag_read_set;
  logic                               tag_write_enable;
  logic                               tag_write_correction;
  logic [SET_W-1:0]                   tag_write_set;
  logic [1:0]                         tag_write_way;
  logic [TAG_CODEWORD_W-1:0]          tag_write_codeword;
  logic [SET_W-1:0]                   p2_set;
  logic [TAG_W-1:0]                   p2_tag;
  logic [SET_W-1:0]                   p3_set;
  logic [WAYS-1:0]                    way_valid;
  logic [WAYS-1:0]                    way_match;
  logic [WAYS-1:0]                    way_pending;
  logic [WAYS-1:0]                    way_dirty;
  logic [WAYS-1:0]                    way_error;
  logic [WAYS-1:0]                    way_single_error;
  logic [WAYS-1:0][TAG_PAYLOAD_W-1:0] way_payload;
  logic [1:0]                         lru_way;
  logic                               correction_capture;
  logic [1:0]                         correction_capture_way;
  logic                               rebuild_load;
  logic [SET_W-1:0]                   rebuild_set;
  logic [1:0]                         rebuild_way;
  logic [2:0]                         rebuild_entry;
  logic [TAG_PAYLOAD_W-1:0]           rebuild_payload;
  logic                               correction_pending;
  logic [SET_W-1:0]                   correction_set;
  logic [1:0]                         correction_way;
  logic [TAG_PAYLOAD_W-1:0]           correction_payload;
  logic [WAYS-1:0]                    valid_set;
  logic [WAYS-1:0]                    valid_clear;
  logic [WAYS-1:0]                    dirty_set;
  logic [WAYS-1:0]                    dirty_clear;
  logic                               lru_touch;
  logic [1:0]                         lru_touch_way;
  logic [WAYS-1:0]                    decide_invalidate;
  logic [WAYS-1:0]                    decide_line_valid;
  logic [WAYS-1:0]                    decide_line_dirty;

  // translation table
  logic                  xlat_hit;
  logic [XLAT_PTR_W-1:0] xlat_pointer;
  logic                  xlat_free_valid;
  logic [XLAT_PTR_W-1:0] xlat_free_pointer;
  logic                  xlat_take;
  logic                  count_up;
  logic [XLAT_PTR_W-1:0] count_up_pointer;
  logic                  count_down;
  logic [XLAT_PTR_W-1:0] count_down_pointer;
  logic [PASID_W-1:0]    range_pasid;
  logic [VPN_W-1:0]      range_vpn;
  logic [VPN_W-1:0]      range_page_mask;
  logic [XLAT_ENTRIES-1:0] range_entries;
  logic [XLAT_ENTRIES-1:0] reserved_entries;
  logic                    release_valid;
  logic [XLAT_ENTRIES-1:0] release_entries;

  // host tracker
  logic                                        fill_request;
  logic [2:0]                                  fill_entry;
  logic [LINE_ADDR_W-1:0]                      fill_addr;
  logic [1:0]                                  fill_way;
  logic                                        fill_merge;
  logic                                        fill_grant;
  logic                                        snoop_request;
  logic [2:0]                                  snoop_entry;
  logic [LINE_ADDR_W-1:0]                      snoop_addr;
  logic                                        snoop_grant;
  logic [LINE_ADDR_W-1:0]                      p2_addr;
  logic                                        p2_line_held;
  logic                                        p2_line_snooped;
  logic                                        p2_convert_valid;
  logic [WAYS-1:0]                             way_miss_valid;
  logic [WAYS-1:0][2:0]                        way_miss_entry;
  logic                                        entry_available;
  logic                                        two_entries_available;
  logic [2:0]                                  writeback_entry;
  logic                                        buffer_available;
  logic                                        alloc_miss;
  logic [LINE_ADDR_W-1:0]                      alloc_addr;
  logic [1:0]                                  alloc_way;
  logic [XLAT_PTR_W-1:0]                       alloc_pointer;
  logic                                        alloc_load;
  logic [DEV_ID_W-1:0]                         alloc_id;
  logic [LINE_BYTES-1:0]                       alloc_mask;
  logic                                        alloc_writeback;
  logic [LINE_ADDR_W-1:0]                      alloc_writeback_addr;
  logic                                        merge_store;
  logic [2:0]                                  merge_entry;
  logic [XLAT_PTR_W-1:0]                       merge_pointer;
  logic [TRACKER_ENTRIES-1:0]                  fill_retry;
  logic [TRACKER_ENTRIES-1:0]                  snoop_retry;
  logic                                        snoop_done;
  logic [2:0]                                  snoop_done_entry;
  snoop_outcome_t                              snoop_outcome;
  logic                                        capture_done;
  logic [2:0]                                  capture_entry;
  logic                                        fill_done;
  logic [2:0]                                  fill_done_entry;
  logic [2:0]                                  p2_entry;
  logic                                        p2_fill_error;
  logic                                        p2_fill_stored;
  logic [XLAT_PTR_W-1:0]                       p2_entry_pointer;
  logic [2:0]                                  p3_entry;
  logic [TAG_PAYLOAD_W-1:0]                    p2_fill_payload;
  logic [LINE_BYTES-1:0]                       p3_fill_mask;
  logic [LINE_BITS-1:0]                        p3_fill_data;
  logic [2:0]                                  p4_entry;
  logic                                        p4_fill_load;
  logic [DEV_ID_W-1:0]                         p4_fill_id;
  logic                                        p4_fill_error;
  logic [1:0]                                  buffer_capture;
  logic [1:0][LINE_BITS-1:0]                   buffer_data;
  logic [TRACKER_ENTRIES-1:0]                  miss_entries;
  logic [TRACKER_ENTRIES-1:0][XLAT_PTR_W-1:0]  entry_pointers;
  logic [TRACKER_ENTRIES-1:0]                  writeback_entries;
  logic                                        release_event;

  // drain sequencer
  logic                   flush_start;
  logic                   flush_running;
  logic                   shootdown_running;
  logic                   realloc_request;
  logic                   p2_in_range;
  logic                   range_active;
  logic                   device_in_pipeline;
  logic                   device_block;
  logic                   walk_request;
  logic [SET_W-1:0]       walk_set;
  logic                   walk_grant;
  logic                   walk_rewind;
  logic [SET_W-1:0]       walk_rewind_set;
  logic                   p2_walk;
  logic                   decide_valid;
  logic                   decide_yield;
  logic                   step_back;
  logic                   walk_writeback;
  logic [1:0]             walk_writeback_way;
  logic [LINE_ADDR_W-1:0] walk_writeback_addr;
  logic                   drain_done;

  // data slices
  logic [1:0]             bank_enable;
  logic                   bank_write;
  logic [7:0]             bank_address;
  logic                   write_fill;
  logic                   write_merged;
  logic                   overlay_load;
  logic                   overlay_from_fill;
  logic [LINE_BYTES-1:0]  overlay_keep_mask;
  logic                   read_group;
  logic [LINE_BITS-1:0]   read_data;
  logic [LINE_BITS-1:0]   overlay_data;

  // registers
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;
  logic        inject_armed;
  logic [5:0]  inject_bit0;
  logic        inject_two;
  logic [5:0]  inject_bit1;
  logic        inject_used;
  logic        event_hit;
  logic        event_miss;
  logic        event_writeback;
  logic        event_snoop;
  logic        event_shootdown;
  logic        event_corrected;
  logic        event_uncorrectable;
  logic        event_dropped_response;
  logic        event_lost_store;
  logic        error_log_valid;
  logic [6:0]  error_log_set;
  logic [1:0]  error_log_way;
  logic        error_log_dirty;
  logic        error_log_uncorrectable;
  logic        error_log_lost_store;

  // units

  dev_port u_dev_port (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .dev_req_valid         (dev_req_valid),
    .dev_req_ready         (dev_req_ready),
    .dev_req_id            (dev_req_id),
    .dev_req_op            (dev_req_op),
    .dev_req_addr          (dev_req_addr),
    .dev_req_pasid         (dev_req_pasid),
    .dev_req_vpn           (dev_req_vpn),
    .dev_req_data          (dev_req_data),
    .dev_req_mask          (dev_req_mask),
    .dev_rsp_valid         (dev_rsp_valid),
    .dev_rsp_id            (dev_rsp_id),
    .dev_rsp_status        (dev_rsp_status),
    .dev_rsp_data          (dev_rsp_data),
    .issue_valid           (dev_issue_valid),
    .issue_index           (dev_issue_index),
    .issue_op              (dev_issue_op),
    .issue_addr            (dev_issue_addr),
    .issue_partial         (dev_issue_partial),
    .issue_grant           (dev_issue_grant),
    .rewind                (dev_rewind),
    .rewind_index          (dev_rewind_index),
    .reissue               (dev_reissue),
    .reissue_index         (dev_reissue_index),
    .release_entry         (dev_release),
    .range_active          (range_active),
    .range_pasid           (range_pasid),
    .range_vpn             (range_vpn),
    .range_page_mask       (range_page_mask),
    .p1_index              (p1_dev_index),
    .p1_pasid              (p1_pasid),
    .p1_vpn                (p1_vpn),
    .p2_index              (p2_dev_index),
    .p2_pasid              (p2_pasid),
    .p2_vpn                (p2_vpn),
    .p2_id                 (p2_dev_id),
    .p2_mask               (p2_dev_mask),
    .p2_stale              (p2_dev_stale),
    .p3_index              (p3_dev_index),
    .p3_store_data         (p3_store_data),
    .p3_store_mask         (p3_store_mask),
    .response_valid        (response_valid),
    .response_id           (response_id),
    .response_status       (response_status),
    .response_read_data    (response_read_data),
    .response_overlay_data (response_overlay_data),
    .read_data             (read_data),
    .overlay_data          (overlay_data)
  );

  pipe_ctrl u_pipe_ctrl (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .dev_issue_valid        (dev_issue_valid),
    .dev_issue_index        (dev_issue_index),
    .dev_issue_op           (dev_issue_op),
    .dev_issue_addr         (dev_issue_addr),
    .dev_issue_partial      (dev_issue_partial),
    .dev_issue_grant        (dev_issue_grant),
    .dev_rewind             (dev_rewind),
    .dev_rewind_index       (dev_rewind_index),
    .dev_reissue            (dev_reissue),
    .dev_reissue_index      (dev_reissue_index),
    .dev_release            (dev_release),
    .p1_dev_index           (p1_dev_index),
    .p2_dev_index           (p2_dev_index),
    .p3_dev_index           (p3_dev_index),
    .p2_dev_id              (p2_dev_id),
    .p2_dev_mask            (p2_dev_mask),
    .p2_dev_stale           (p2_dev_stale),
    .response_valid         (response_valid),
    .response_id            (response_id),
    .response_status        (response_status),
    .response_read_data     (response_read_data),
    .response_overlay_data  (response_overlay_data),
    .tag_read_enable        (tag_read_enable),
    .tag_read_set           (tag_read_set),
    .tag_write_enable       (tag_write_enable),
    .tag_write_correction   (tag_write_correction),
    .tag_write_set          (tag_write_set),
    .tag_write_way          (tag_write_way),
    .tag_write_codeword     (tag_write_codeword),
    .p2_set                 (p2_set),
    .p2_tag                 (p2_tag),
    .way_valid              (way_valid),
    .way_match              (way_match),
    .way_pending            (way_pending),
    .way_dirty              (way_dirty),
    .way_error              (way_error),
    .way_single_error       (way_single_error),
    .way_payload            (way_payload),
    .lru_way                (lru_way),
    .correction_capture     (correction_capture),
    .correction_capture_way (correction_capture_way),
    .rebuild_load           (rebuild_load),
    .rebuild_set            (rebuild_set),
    .rebuild_way            (rebuild_way),
    .rebuild_entry          (rebuild_entry),
    .correction_pending     (correction_pending),
    .correction_set         (correction_set),
    .correction_way         (correction_way),
    .correction_payload     (correction_payload),
    .valid_set              (valid_set),
    .valid_clear            (valid_clear),
    .dirty_set              (dirty_set),
    .dirty_clear            (dirty_clear),
    .lru_touch              (lru_touch),
    .lru_touch_way          (lru_touch_way),
    .p3_set                 (p3_set),
    .xlat_hit               (xlat_hit),
    .xlat_pointer           (xlat_pointer),
    .xlat_free_valid        (xlat_free_valid),
    .xlat_free_pointer      (xlat_free_pointer),
    .xlat_take              (xlat_take),
    .count_up               (count_up),
    .count_up_pointer       (count_up_pointer),
    .count_down             (count_down),
    .count_down_pointer     (count_down_pointer),
    .fill_request           (fill_request),
    .fill_entry             (fill_entry),
    .fill_addr              (fill_addr),
    .fill_way               (fill_way),
    .fill_merge             (fill_merge),
    .fill_grant             (fill_grant),
    .snoop_request          (snoop_request),
    .snoop_entry            (snoop_entry),
    .snoop_addr             (snoop_addr),
    .snoop_grant            (snoop_grant),
    .p2_addr                (p2_addr),
    .p2_line_held           (p2_line_held),
    .p2_line_snooped        (p2_line_snooped),
    .p2_convert_valid       (p2_convert_valid),
    .way_miss_valid         (way_miss_valid),
    .way_miss_entry         (way_miss_entry),
    .entry_available        (entry_available),
    .two_entries_available  (two_entries_available),
    .buffer_available       (buffer_available),
    .alloc_miss             (alloc_miss),
    .alloc_addr             (alloc_addr),
    .alloc_way              (alloc_way),
    .alloc_pointer          (alloc_pointer),
    .alloc_load             (alloc_load),
    .alloc_id               (alloc_id),
    .alloc_mask             (alloc_mask),
    .alloc_writeback        (alloc_writeback),
    .alloc_writeback_addr   (alloc_writeback_addr),
    .writeback_entry        (writeback_entry),
    .merge_store            (merge_store),
    .merge_entry            (merge_entry),
    .merge_pointer          (merge_pointer),
    .fill_retry             (fill_retry),
    .snoop_retry            (snoop_retry),
    .snoop_done             (snoop_done),
    .snoop_done_entry       (snoop_done_entry),
    .snoop_outcome          (snoop_outcome),
    .capture_done           (capture_done),
    .capture_entry          (capture_entry),
    .fill_done              (fill_done),
    .fill_done_entry        (fill_done_entry),
    .p2_entry               (p2_entry),
    .p2_fill_error          (p2_fill_error),
    .p2_fill_stored         (p2_fill_stored),
    .p2_entry_pointer       (p2_entry_pointer),
    .p3_entry               (p3_entry),
    .p2_fill_payload        (p2_fill_payload),
    .p3_fill_mask           (p3_fill_mask),
    .p4_entry               (p4_entry),
    .p4_fill_load           (p4_fill_load),
    .p4_fill_id             (p4_fill_id),
    .p4_fill_error          (p4_fill_error),
    .release_event          (release_event),
    .flush_hold             (flush_running),
    .device_block           (device_block),
    .p2_in_range            (p2_in_range),
    .range_active           (range_active),
    .realloc_request        (realloc_request),
    .device_in_pipeline     (device_in_pipeline),
    .walk_request           (walk_request),
    .walk_set               (walk_set),
    .walk_grant             (walk_grant),
    .walk_rewind            (walk_rewind),
    .walk_rewind_set        (walk_rewind_set),
    .p2_walk                (p2_walk),
    .decide_valid           (decide_valid),
    .decide_yield           (decide_yield),
    .step_back              (step_back),
    .walk_writeback         (walk_writeback),
    .walk_writeback_way     (walk_writeback_way),
    .walk_writeback_addr    (walk_writeback_addr),
    .drain_done             (drain_done),
    .bank_enable            (bank_enable),
    .bank_write             (bank_write),
    .bank_address           (bank_address),
    .write_fill             (write_fill),
    .write_merged           (write_merged),
    .overlay_load           (overlay_load),
    .overlay_from_fill      (overlay_from_fill),
    .overlay_keep_mask      (overlay_keep_mask),
    .read_group             (read_group),
    .event_hit              (event_hit),
    .event_miss             (event_miss),
    .event_corrected        (event_corrected),
    .event_uncorrectable    (event_uncorrectable),
    .event_lost_store       (event_lost_store),
    .error_log_valid        (error_log_valid),
    .error_log_set          (error_log_set),
    .error_log_way          (error_log_way),
    .error_log_dirty        (error_log_dirty),
    .error_log_uncorrectable(error_log_uncorrectable),
    .error_log_lost_store   (error_log_lost_store)
  );

  tag_path u_tag_path (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .read_enable            (tag_read_enable),
    .read_set               (tag_read_set),
    .write_enable           (tag_write_enable),
    .write_correction       (tag_write_correction),
    .write_set              (tag_write_set),
    .write_way              (tag_write_way),
    .write_codeword         (tag_write_codeword),
    .inject_armed           (inject_armed),
    .inject_bit0            (inject_bit0),
    .inject_two             (inject_two),
    .inject_bit1            (inject_bit1),
    .inject_used            (inject_used),
    .p2_set                 (p2_set),
    .p2_tag                 (p2_tag),
    .way_valid              (way_valid),
    .way_match              (way_match),
    .way_pending            (way_pending),
    .way_dirty              (way_dirty),
    .way_error              (way_error),
    .way_single_error       (way_single_error),
    .way_payload            (way_payload),
    .lru_way                (lru_way),
    .correction_capture     (correction_capture),
    .correction_capture_way (correction_capture_way),
    .rebuild_load           (rebuild_load),
    .rebuild_set            (rebuild_set),
    .rebuild_way            (rebuild_way),
    .rebuild_payload        (rebuild_payload),
    .correction_pending     (correction_pending),
    .correction_set         (correction_set),
    .correction_way         (correction_way),
    .correction_payload     (correction_payload),
    .valid_set              (valid_set),
    .valid_clear            (valid_clear),
    .dirty_set              (dirty_set),
    .dirty_clear            (dirty_clear),
    .lru_touch              (lru_touch),
    .lru_touch_way          (lru_touch_way),
    .walk_set               (p3_set),
    .walk_invalidate        (decide_invalidate),
    .walk_valid             (decide_line_valid),
    .walk_dirty             (decide_line_dirty)
  );

  xlat_table #(.ENTRIES(XLAT_ENTRIES)) u_xlat_table (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .lookup_pasid       (p1_pasid),
    .lookup_vpn         (p1_vpn),
    .p2_pasid           (p2_pasid),
    .p2_vpn             (p2_vpn),
    .p2_hit             (xlat_hit),
    .p2_pointer         (xlat_pointer),
    .free_valid         (xlat_free_valid),
    .free_pointer       (xlat_free_pointer),
    .take               (xlat_take),
    .count_up           (count_up),
    .count_up_pointer   (count_up_pointer),
    .count_down         (count_down),
    .count_down_pointer (count_down_pointer),
    .range_pasid        (range_pasid),
    .range_vpn          (range_vpn),
    .range_page_mask    (range_page_mask),
    .range_entries      (range_entries),
    .reserved_entries   (reserved_entries),
    .release_valid      (release_valid),
    .release_entries    (release_entries)
  );

  host_tracker u_host_tracker (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .host_req_valid         (host_req_valid),
    .host_req_ready         (host_req_ready),
    .host_req_op            (host_req_op),
    .host_req_tag           (host_req_tag),
    .host_req_addr          (host_req_addr),
    .host_req_data          (host_req_data),
    .host_rsp_valid         (host_rsp_valid),
    .host_rsp_ready         (host_rsp_ready),
    .host_rsp_op            (host_rsp_op),
    .host_rsp_tag           (host_rsp_tag),
    .host_rsp_error         (host_rsp_error),
    .host_rsp_data          (host_rsp_data),
    .host_snp_valid         (host_snp_valid),
    .host_snp_ready         (host_snp_ready),
    .host_snp_id            (host_snp_id),
    .host_snp_addr          (host_snp_addr),
    .host_snp_rsp_valid     (host_snp_rsp_valid),
    .host_snp_rsp_ready     (host_snp_rsp_ready),
    .host_snp_rsp_id        (host_snp_rsp_id),
    .host_snp_rsp_status    (host_snp_rsp_status),
    .fill_request           (fill_request),
    .fill_entry             (fill_entry),
    .fill_addr              (fill_addr),
    .fill_way               (fill_way),
    .fill_merge             (fill_merge),
    .fill_grant             (fill_grant),
    .snoop_request          (snoop_request),
    .snoop_entry            (snoop_entry),
    .snoop_addr             (snoop_addr),
    .snoop_grant            (snoop_grant),
    .p2_addr                (p2_addr),
    .p2_line_held           (p2_line_held),
    .p2_line_snooped        (p2_line_snooped),
    .p2_convert_valid       (p2_convert_valid),
    .p2_set                 (p2_set),
    .way_miss_valid         (way_miss_valid),
    .way_miss_entry         (way_miss_entry),
    .entry_available        (entry_available),
    .two_entries_available  (two_entries_available),
    .writeback_entry        (writeback_entry),
    .buffer_available       (buffer_available),
    .alloc_miss             (alloc_miss),
    .alloc_addr             (alloc_addr),
    .alloc_way              (alloc_way),
    .alloc_pointer          (alloc_pointer),
    .alloc_load             (alloc_load),
    .alloc_id               (alloc_id),
    .alloc_mask             (alloc_mask),
    .alloc_writeback        (alloc_writeback),
    .alloc_writeback_addr   (alloc_writeback_addr),
    .merge_store            (merge_store),
    .merge_entry            (merge_entry),
    .merge_mask             (p2_dev_mask),
    .merge_pointer          (merge_pointer),
    .fill_retry             (fill_retry),
    .snoop_retry            (snoop_retry),
    .snoop_done             (snoop_done),
    .snoop_done_entry       (snoop_done_entry),
    .snoop_outcome          (snoop_outcome),
    .capture_done           (capture_done),
    .capture_entry          (capture_entry),
    .fill_done              (fill_done),
    .fill_done_entry        (fill_done_entry),
    .p2_entry               (p2_entry),
    .p2_fill_error          (p2_fill_error),
    .p2_fill_stored         (p2_fill_stored),
    .p2_entry_pointer       (p2_entry_pointer),
    .p3_entry               (p3_entry),
    .p2_fill_payload        (p2_fill_payload),
    .p3_fill_mask           (p3_fill_mask),
    .p3_fill_data           (p3_fill_data),
    .p4_entry               (p4_entry),
    .p4_fill_load           (p4_fill_load),
    .p4_fill_id             (p4_fill_id),
    .p4_fill_error          (p4_fill_error),
    .rebuild_entry          (rebuild_entry),
    .rebuild_payload        (rebuild_payload),
    .buffer_capture         (buffer_capture),
    .buffer_data            (buffer_data),
    .miss_entries           (miss_entries),
    .entry_pointers         (entry_pointers),
    .writeback_entries      (writeback_entries),
    .release_event          (release_event),
    .event_writeback        (event_writeback),
    .event_snoop            (event_snoop),
    .event_dropped_response (event_dropped_response)
  );

  drain_seq #(.ENTRIES(XLAT_ENTRIES)) u_drain_seq (
    .clk                 (core_clk),
    .reset               (core_reset),
    .sd_req_valid        (sd_req_valid),
    .sd_req_ready        (sd_req_ready),
    .sd_req_pasid        (sd_req_pasid),
    .sd_req_vpn          (sd_req_vpn),
    .sd_req_size         (sd_req_size),
    .sd_ack_valid        (sd_ack_valid),
    .flush_start         (flush_start),
    .flush_running       (flush_running),
    .shootdown_running   (shootdown_running),
    .realloc_request     (realloc_request),
    .range_pasid         (range_pasid),
    .range_vpn           (range_vpn),
    .range_page_mask     (range_page_mask),
    .range_entries       (range_entries),
    .reserved_entries    (reserved_entries),
    .release_valid       (release_valid),
    .release_entries     (release_entries),
    .p1_pasid            (p1_pasid),
    .p1_vpn              (p1_vpn),
    .p2_in_range         (p2_in_range),
    .range_active        (range_active),
    .miss_entries        (miss_entries),
    .entry_pointers      (entry_pointers),
    .writeback_entries   (writeback_entries),
    .entry_available     (entry_available),
    .buffer_available    (buffer_available),
    .device_in_pipeline  (device_in_pipeline),
    .device_block        (device_block),
    .walk_request        (walk_request),
    .walk_set            (walk_set),
    .walk_grant          (walk_grant),
    .walk_rewind         (walk_rewind),
    .walk_rewind_set     (walk_rewind_set),
    .p2_walk             (p2_walk),
    .way_payload         (way_payload),
    .decide_valid        (decide_valid),
    .decide_set          (p3_set),
    .decide_yield        (decide_yield),
    .decide_line_valid   (decide_line_valid),
    .decide_line_dirty   (decide_line_dirty),
    .decide_invalidate   (decide_invalidate),
    .step_back           (step_back),
    .walk_writeback      (walk_writeback),
    .walk_writeback_way  (walk_writeback_way),
    .walk_writeback_addr (walk_writeback_addr),
    .drain_done          (drain_done),
    .event_shootdown     (event_shootdown)
  );

  // one slice per 16-byte segment
  for (genvar segment = 0; segment < 4; segment++) begin : g_slice
    logic [1:0][127:0] slice_buffer_data;

    data_slice u_data_slice (
      .clk               (core_clk),
      .scan_en           (scan_en),
      .bank_enable       (bank_enable),
      .bank_write        (bank_write),
      .bank_address      (bank_address),
      .store_data        (p3_store_data[128*segment +: 128]),
      .store_mask        (p3_store_mask[16*segment +: 16]),
      .fill_data         (p3_fill_data[128*segment +: 128]),
      .write_fill        (write_fill),
      .write_merged      (write_merged),
      .overlay_load      (overlay_load),
      .overlay_from_fill (overlay_from_fill),
      .overlay_keep_mask (overlay_keep_mask[16*segment +: 16]),
      .read_group        (read_group),
      .read_data         (read_data[128*segment +: 128]),
      .overlay_data      (overlay_data[128*segment +: 128]),
      .writeback_capture (buffer_capture),
      .writeback_data    (slice_buffer_data)
    );

    assign buffer_data[0][128*segment +: 128] = slice_buffer_data[0];
    assign buffer_data[1][128*segment +: 128] = slice_buffer_data[1];
  end

  // registers
  csr_port u_csr_port (
    .reg_clk           (reg_clk),
    .reg_reset         (reg_reset),
    .csr_req           (csr_req),
    .csr_we            (csr_we),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  csr_block u_csr_block (
    .clk                     (core_clk),
    .reset                   (core_reset),
    .access_valid            (access_valid),
    .access_write            (access_write),
    .access_address          (access_address),
    .access_write_data       (access_write_data),
    .access_read_data        (access_read_data),
    .event_hit               (event_hit),
    .event_miss              (event_miss),
    .event_writeback         (event_writeback),
    .event_snoop             (event_snoop),
    .event_shootdown         (event_shootdown),
    .event_corrected         (event_corrected),
    .event_uncorrectable     (event_uncorrectable),
    .event_dropped_response  (event_dropped_response),
    .event_lost_store        (event_lost_store),
    .error_log_valid         (error_log_valid),
    .error_log_set           (error_log_set),
    .error_log_way           (error_log_way),
    .error_log_dirty         (error_log_dirty),
    .error_log_uncorrectable (error_log_uncorrectable),
    .error_log_lost_store    (error_log_lost_store),
    .flush_running           (flush_running),
    .shootdown_running       (shootdown_running),
    .flush_start             (flush_start),
    .inject_armed            (inject_armed),
    .inject_bit0             (inject_bit0),
    .inject_two              (inject_two),
    .inject_bit1             (inject_bit1),
    .inject_used             (inject_used)
  );

endmodule
