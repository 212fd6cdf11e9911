// ============================================================================
// llc_bank.sv : one set-interleaved cache bank, hardened partition
// ============================================================================

module llc_bank
  import llc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       scan_en,
  input  logic [SCAN_BANK-1:0]       scan_in,
  output logic [SCAN_BANK-1:0]       scan_out,

  input  logic                       slot,
  input  logic                       lk_valid,
  input  logic [2:0]                 lk_op,
  input  logic [SET_W-1:0]           lk_set,
  input  logic [TAG_W-1:0]           lk_tag,
  input  logic [2:0]                 lk_way,
  input  logic                       lk_snooped,
  input  logic [ID_W-1:0]            lk_id,
  input  logic [BEAT_W-1:0]          lk_wdata,
  input  logic                       fwd_grant,
  input  logic [WAYS-1:0]            lock_ways,
  input  logic [WAYS-1:0]            lock_pend,
  input  logic [WAYS-1:0]            car_mask,

  input  logic                       fill_valid,
  input  logic [LB_W-1:0]            fill_entry,
  input  logic [BEAT_W-1:0]          fill_data,
  input  logic                       fill_last,
  input  logic                       fill_err,

  input  logic                       wb_ready,
  input  logic                       wb_done,
  input  logic [LB_W-1:0]            wb_done_entry,

  input  logic                       inj_valid,
  input  logic [1:0]                 inj_kind,

  output logic                       init_done,

  output logic                       res_valid,
  output logic [2:0]                 res_code,
  output logic [LB_W-1:0]            res_entry,
  output logic                       res_rd,

  output logic                       rd_valid,
  output logic [BEAT_W-1:0]          rd_data,
  output logic                       rd_last,
  output logic [1:0]                 rd_status,
  output logic [ID_W-1:0]            rd_id,

  output logic                       fwd_req,

  output logic                       wb_valid,
  output logic [TAG_W+SET_W-1:0]     wb_addr,
  output logic [BEAT_W-1:0]          wb_data,
  output logic                       wb_last,
  output logic [LB_W-1:0]            wb_entry,

  output logic [WAYS-1:0]            resv_ways,
  output logic                       lb_busy,

  output logic                       err_corr,
  output logic                       err_uncorr,
  output logic                       err_parity,

  output logic                       inj_ack,
  output logic                       hold
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // The reset input is registered like every other input, and the bank
  // leaves reset one cycle after the top.
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // ==========================================================================
  // Line buffer state
  // ==========================================================================

  logic [LB_ENTRIES-1:0]            fill_active;
  logic [LB_ENTRIES-1:0]            fill_pending;
  logic [LB_ENTRIES-1:0][SET_W-1:0] fill_set;
  logic [LB_ENTRIES-1:0][TAG_W-1:0] fill_tag;
  logic [LB_ENTRIES-1:0][2:0]       fill_way;
  logic [LB_ENTRIES-1:0][WAYS-1:0]  fill_way_mask;
  logic [LB_ENTRIES-1:0]            fill_write;
  logic [LB_ENTRIES-1:0][ID_W-1:0]  fill_id;
  logic [LB_ENTRIES-1:0]            fill_error;
  logic                             fill_free_any;
  logic [LB_W-1:0]                  fill_free_entry;
  logic [LB_ENTRIES-1:0]            install_ready;
  logic                             install_any;
  logic [LB_W-1:0]                  install_entry;
  logic                             forward_any;
  logic [LB_W-1:0]                  forward_entry;
  logic [BEAT_W-1:0]                install_data;
  logic [BEAT_W-1:0]                forward_data;

  logic [LB_ENTRIES-1:0]            wb_active;
  logic [LB_ENTRIES-1:0][SET_W-1:0] wb_set;
  logic [LB_ENTRIES-1:0][TAG_W-1:0] wb_tag;
  logic                             wb_free_any;
  logic [LB_W-1:0]                  wb_free_entry;

  // ==========================================================================
  // Port cycle: slot use and tag read
  // ==========================================================================

  // The tag macro samples the set at the bank input edge, so the choice
  // between a top lookup and an install is made in the cycle before it,
  // from the slot and lk_valid ports and from registers.
  logic                  tags_ready;
  logic                  cmp_lookup_q;
  logic                  cmp_install_q;
  logic                  install_late_q;
  logic [LB_W-1:0]       cmp_install_entry_q;
  logic                  candidate;
  logic                  lookup_now;
  logic                  install_now;
  logic [SET_W-1:0]      install_set;
  logic [SET_W-1:0]      early_set;
  logic [TAG_W-1:0]      install_tag;
  logic [2:0]            install_way;
  logic                  install_dirty;

  // An entry whose install compare is not yet applied is not taken again.
  assign candidate   = install_any && !(install_late_q && install_entry == cmp_install_entry_q);
  assign lookup_now  = slot && lk_valid && tags_ready;
  assign install_now = slot && !lk_valid && candidate && tags_ready;

  // A slot with neither a lookup nor an install leaves the set unused, so
  // lk_valid alone picks the source.
  assign early_set = lk_valid ? lk_set : install_set;

  always_comb begin
    install_set   = '0;
    install_tag   = '0;
    install_way   = '0;
    install_dirty = 1'b0;
    for (int entry = 0; entry < LB_ENTRIES; entry++) begin
      if (install_entry == LB_W'(entry)) begin
        install_set   = fill_set[entry];
        install_tag   = fill_tag[entry];
        install_way   = fill_way[entry];
        install_dirty = fill_write[entry];
      end
    end
  end

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic                  slot_q;
  logic                  fwd_grant_q;
  logic [WAYS-1:0]       lock_ways_q;
  logic [WAYS-1:0]       lock_pend_q;
  logic [WAYS-1:0]       car_mask_q;
  logic                  fill_valid_q;
  logic [LB_W-1:0]       fill_entry_q;
  logic [BEAT_W-1:0]     fill_data_q;
  logic                  fill_last_q;
  logic                  fill_err_q;
  logic                  wb_ready_q;
  logic                  wb_done_q;
  logic [LB_W-1:0]       wb_done_entry_q;
  logic                  inj_valid_q;
  logic [1:0]            inj_kind_q;
  lk_op_e                cmp_op_q;
  logic [SET_W-1:0]      cmp_set_q;
  logic [TAG_W-1:0]      cmp_tag_q;
  logic [SET_W-1:0]      match_set_q;
  logic [TAG_W-1:0]      match_tag_q;
  logic [1:0]            cmp_tag_parity_q;
  logic [2:0]            cmp_way_q;
  logic                  cmp_snooped_q;
  logic [ID_W-1:0]       cmp_id_q;
  logic                  cmp_install_dirty_q;
  logic [BEAT_W-1:0]     lk_wdata_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      slot_q         <= 1'b0;
      fwd_grant_q    <= 1'b0;
      lock_ways_q    <= '0;
      lock_pend_q    <= '0;
      car_mask_q     <= '0;
      fill_valid_q   <= 1'b0;
      wb_ready_q     <= 1'b0;
      wb_done_q      <= 1'b0;
      inj_valid_q    <= 1'b0;
      cmp_lookup_q   <= 1'b0;
      cmp_install_q  <= 1'b0;
      install_late_q <= 1'b0;
    end else begin
      slot_q         <= slot;
      fwd_grant_q    <= fwd_grant;
      lock_ways_q    <= lock_ways;
      lock_pend_q    <= lock_pend;
      car_mask_q     <= car_mask;
      fill_valid_q   <= fill_valid;
      wb_ready_q     <= wb_ready;
      wb_done_q      <= wb_done;
      inj_valid_q    <= inj_valid;
      cmp_lookup_q   <= lookup_now;
      cmp_install_q  <= install_now;
      install_late_q <= cmp_install_q;
    end
  end

  always_ff @(posedge clk) begin
    fill_entry_q    <= fill_entry;
    fill_data_q     <= fill_data;
    fill_last_q     <= fill_last;
    fill_err_q      <= fill_err;
    wb_done_entry_q <= wb_done_entry;
    inj_kind_q      <= inj_kind;
  end

  // Lookup fields load at the bank input edge only and hold through the
  // cycle after the compare, where the buffers take them. The enable comes
  // from the registered slot phase rather than the port. A second copy of
  // the line drives the buffer and history matches, so the way compare has
  // the tag register to itself.
  always_ff @(posedge clk) begin
    if (!slot_q) begin
      cmp_op_q            <= lk_op_e'(lk_op);
      cmp_set_q           <= early_set;
      cmp_tag_q           <= lk_valid ? lk_tag : install_tag;
      match_set_q         <= early_set;
      match_tag_q         <= lk_valid ? lk_tag : install_tag;
      cmp_tag_parity_q    <= lk_valid ? {^lk_tag[TAG_W-1:16], ^lk_tag[15:0]}
                                      : {^install_tag[TAG_W-1:16], ^install_tag[15:0]};
      cmp_way_q           <= lk_valid ? lk_way : install_way;
      cmp_snooped_q       <= lk_snooped;
      cmp_id_q            <= lk_id;
      cmp_install_dirty_q <= install_dirty;
      cmp_install_entry_q <= install_entry;
    end
  end

  always_ff @(posedge clk) begin
    lk_wdata_q <= lk_wdata;
  end

  // The install line is read from its fill entry into a register of its
  // own, half 0 at the bank input edge and half 1 at the compare edge, so
  // each write source has its own encoder.
  logic              install_load;
  logic              install_gclk;
  logic [BEAT_W-1:0] install_wdata_q;

  assign install_load = slot_q ? cmp_install_q : candidate;

  llc_clock_gate u_install_gate (
    .clk     (clk),
    .en      (install_load),
    .scan_en (scan_en),
    .gclk    (install_gclk)
  );

  always_ff @(posedge install_gclk) begin
    install_wdata_q <= install_data;
  end

  // ==========================================================================
  // Compare cycle: buffer matches and victim masks
  // ==========================================================================

  logic                  forward_write;
  logic                  forward_error;
  logic [ID_W-1:0]       forward_id;
  logic                  forward_now;
  logic                  ordinary_now;
  logic [LB_ENTRIES-1:0] fill_hit;
  logic [LB_ENTRIES-1:0] wb_hit;
  logic [WAYS-1:0]       reserved_in_set;
  logic [WAYS-1:0]       eligible;
  logic                  fill_hit_write;
  logic [LB_W-1:0]       fill_hit_entry;
  logic [LB_W-1:0]       wb_hit_entry;
  logic [LB_ENTRIES-1:0] fill_same_set_q;
  logic                  fill_prepare_q;
  logic [LB_W-1:0]       fill_alloc_entry_q;

  // Set match of each fill entry, registered at the read edge. An entry
  // prepared at that edge takes the set of the op that prepares it.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < LB_ENTRIES; entry++) begin
      if (fill_prepare_q && fill_alloc_entry_q == LB_W'(entry) && !fill_active[entry]) begin
        fill_same_set_q[entry] <= cmp_set_q == early_set;
      end else begin
        fill_same_set_q[entry] <= fill_set[entry] == early_set;
      end
    end
  end

  assign forward_now  = slot_q && fwd_grant_q && forward_any;
  assign ordinary_now = cmp_op_q == OP_READ || cmp_op_q == OP_WRITE;

  // Line matches against buffer entries
  always_comb begin
    fill_hit_write  = 1'b0;
    fill_hit_entry  = '0;
    wb_hit_entry    = '0;
    reserved_in_set = '0;
    for (int entry = 0; entry < LB_ENTRIES; entry++) begin
      fill_hit[entry] = fill_pending[entry] && fill_set[entry] == match_set_q
                        && fill_tag[entry] == match_tag_q;
      wb_hit[entry]   = wb_active[entry] && wb_set[entry] == match_set_q
                        && wb_tag[entry] == match_tag_q;
      if (fill_hit[entry]) begin
        fill_hit_write = fill_write[entry];
        fill_hit_entry = LB_W'(entry);
      end
      if (wb_hit[entry]) begin
        wb_hit_entry = LB_W'(entry);
      end
      if (fill_pending[entry] && fill_same_set_q[entry]) begin
        reserved_in_set = reserved_in_set | fill_way_mask[entry];
      end
    end
  end

  assign eligible = ~lock_ways_q & ~lock_pend_q & ~reserved_in_set;

  // Fields of the forward entry
  always_comb begin
    forward_write = 1'b0;
    forward_error = 1'b0;
    forward_id    = '0;
    for (int entry = 0; entry < LB_ENTRIES; entry++) begin
      if (forward_entry == LB_W'(entry)) begin
        forward_write = fill_write[entry];
        forward_error = fill_error[entry];
        forward_id    = fill_id[entry];
      end
    end
  end

  // An install goes ahead only if its entry is still waiting at compare
  // (an invalidating snoop in the slot before may have marked it).
  logic cmp_install_ok;

  always_comb begin
    cmp_install_ok = 1'b0;
    for (int entry = 0; entry < LB_ENTRIES; entry++) begin
      if (cmp_install_entry_q == LB_W'(entry)) begin
        cmp_install_ok = cmp_install_q && install_ready[entry];
      end
    end
  end

  // ==========================================================================
  // Tag pipeline and replacement
  // ==========================================================================

  logic                  inject_pending;
  logic                  inject_data;
  logic                  inject_parity;
  logic                  inject_parity_used;

  logic [WAYS-1:0]       invalid_ways;
  logic                  victim_found;
  logic                  victim_invalid;
  logic [2:0]            victim_way;
  logic [WAYS-1:0]       victim_mask;
  logic [2:0]            tree_way;

  logic                  out_res_valid;
  res_code_e             out_res_code;
  logic [LB_W-1:0]       out_res_entry;
  logic                  out_res_rd;
  logic                  fill_alloc;
  logic                  wb_alloc;
  logic [TAG_W-1:0]      wb_alloc_tag;
  logic                  mark_no_install;
  logic                  installed;
  logic                  data_access;
  logic                  data_write;
  logic [WAYS-1:0]       hit_ways;
  logic                  take_hit;
  logic [WAYS-1:0]       data_ways;
  logic                  data_capture;
  logic                  rsp_read;
  logic                  rsp_write;
  logic                  touch;
  logic [WAYS-1:0]       touch_ways;
  logic                  parity_error;

  llc_tag_pipe u_tag_pipe (
    .clk                  (clk),
    .rst_n                (reset_n_q),
    .scan_en              (scan_en),
    .write_phase          (slot_q),
    .init_done            (tags_ready),
    .read                 (lookup_now || install_now),
    .read_lookup          (lk_valid),
    .install_set          (install_set),
    .lookup_set           (lk_set),
    .cmp_lookup           (cmp_lookup_q),
    .cmp_install          (cmp_install_ok),
    .cmp_op               (cmp_op_q),
    .cmp_set              (cmp_set_q),
    .cmp_tag              (cmp_tag_q),
    .cmp_tag_parity       (cmp_tag_parity_q),
    .match_set            (match_set_q),
    .match_tag            (match_tag_q),
    .cmp_way              (cmp_way_q),
    .cmp_snooped          (cmp_snooped_q),
    .cmp_install_dirty    (cmp_install_dirty_q),
    .cmp_locked           (lock_ways_q),
    .cmp_car_mask         (car_mask_q),
    .cmp_fill_match       (|fill_hit),
    .cmp_fill_match_write (fill_hit_write),
    .cmp_wb_match         (|wb_hit),
    .cmp_wb_match_entry   (wb_hit_entry),
    .cmp_fill_free        (fill_free_any),
    .cmp_fill_free_entry  (fill_free_entry),
    .cmp_wb_free          (wb_free_any),
    .cmp_wb_free_entry    (wb_free_entry),
    .invalid_ways         (invalid_ways),
    .victim_found         (victim_found),
    .victim_invalid       (victim_invalid),
    .victim_mask          (victim_mask),
    .tree_way             (tree_way),
    .inject_parity        (inject_parity),
    .inject_parity_used   (inject_parity_used),
    .res_valid            (out_res_valid),
    .res_code             (out_res_code),
    .res_entry            (out_res_entry),
    .res_rd               (out_res_rd),
    .fill_alloc           (fill_alloc),
    .wb_alloc             (wb_alloc),
    .wb_alloc_tag         (wb_alloc_tag),
    .mark_no_install      (mark_no_install),
    .installed            (installed),
    .data_access          (data_access),
    .data_write           (data_write),
    .hit_ways             (hit_ways),
    .take_hit             (take_hit),
    .data_ways            (data_ways),
    .data_capture         (data_capture),
    .rsp_read             (rsp_read),
    .rsp_write            (rsp_write),
    .touch                (touch),
    .touch_ways           (touch_ways),
    .parity_error         (parity_error)
  );

  llc_plru u_plru (
    .clk            (clk),
    .rst_n          (reset_n_q),
    .compare        (slot_q),
    .early_set      (early_set),
    .eligible       (eligible),
    .locked         (lock_ways_q),
    .invalid_ways   (invalid_ways),
    .victim_found   (victim_found),
    .victim_invalid (victim_invalid),
    .victim_way     (victim_way),
    .victim_mask    (victim_mask),
    .tree_way       (tree_way),
    .touch          (touch),
    .touch_set      (cmp_set_q),
    .touch_hit_ways (hit_ways),
    .touch_take_hit (take_hit),
    .touch_ways     (touch_ways)
  );

  // ==========================================================================
  // Compare register
  // ==========================================================================

  // The outcome and the buffer updates are registered at the compare edge
  // and take effect one cycle later, at the edge where res_* appear.
  logic              res_valid_q;
  res_code_e         res_code_q;
  logic [LB_W-1:0]   res_entry_q;
  logic              res_rd_q;
  logic              parity_error_q;
  logic              fill_alloc_q;
  logic [2:0]        victim_way_q;
  logic [WAYS-1:0]   victim_mask_q;
  logic              wb_prepare_q;
  logic              wb_alloc_q;
  logic [LB_W-1:0]   wb_alloc_entry_q;
  logic              mark_q;
  logic [LB_W-1:0]   mark_entry_q;
  logic              installed_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      res_valid_q    <= 1'b0;
      parity_error_q <= 1'b0;
      fill_prepare_q <= 1'b0;
      fill_alloc_q   <= 1'b0;
      wb_prepare_q   <= 1'b0;
      wb_alloc_q     <= 1'b0;
      mark_q         <= 1'b0;
      installed_q    <= 1'b0;
    end else begin
      res_valid_q    <= out_res_valid;
      parity_error_q <= parity_error;
      fill_prepare_q <= cmp_lookup_q && fill_free_any && ordinary_now;
      fill_alloc_q   <= fill_alloc;
      wb_prepare_q   <= cmp_lookup_q && wb_free_any;
      wb_alloc_q     <= wb_alloc;
      mark_q         <= mark_no_install;
      installed_q    <= installed;
    end
  end

  always_ff @(posedge clk) begin
    res_code_q         <= out_res_code;
    res_entry_q        <= out_res_entry;
    res_rd_q           <= out_res_rd;
    fill_alloc_entry_q <= fill_free_entry;
    victim_way_q       <= victim_way;
    victim_mask_q      <= victim_mask;
    wb_alloc_entry_q   <= wb_free_entry;
    mark_entry_q       <= fill_hit_entry;
  end

  // Outcome ports
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      res_valid  <= 1'b0;
      res_code   <= 3'd0;
      res_entry  <= '0;
      res_rd     <= 1'b0;
      err_parity <= 1'b0;
    end else begin
      res_valid  <= res_valid_q;
      res_code   <= res_code_q;
      res_entry  <= res_entry_q;
      res_rd     <= res_rd_q;
      err_parity <= parity_error_q;
    end
  end

  // ==========================================================================
  // Fill and writeback buffers
  // ==========================================================================

  logic [BEAT_W-1:0] wdata_delay_q;
  logic              forward_done;
  logic [LB_W-1:0]   out_forward_entry_q;
  logic              out_half_q;
  logic              out_capture_q;
  logic [LB_W-1:0]   out_capture_entry_q;
  logic [BEAT_W-1:0] corrected_data;

  // Beat 0 held a cycle longer, so both beats are at hand for the fill entry
  always_ff @(posedge clk) begin
    wdata_delay_q <= lk_wdata_q;
  end

  llc_fill_buf u_fill_buf (
    .clk                (clk),
    .rst_n              (reset_n_q),
    .scan_en            (scan_en),
    .prepare            (fill_prepare_q),
    .alloc              (fill_alloc_q),
    .alloc_entry        (fill_alloc_entry_q),
    .alloc_set          (cmp_set_q),
    .alloc_tag          (cmp_tag_q),
    .alloc_way          (victim_way_q),
    .alloc_way_mask     (victim_mask_q),
    .alloc_write        (cmp_op_q == OP_WRITE),
    .alloc_id           (cmp_id_q),
    .alloc_data0        (wdata_delay_q),
    .alloc_data1        (lk_wdata_q),
    .fill_valid         (fill_valid_q),
    .fill_entry         (fill_entry_q),
    .fill_data          (fill_data_q),
    .fill_last          (fill_last_q),
    .fill_err           (fill_err_q),
    .mark_no_install    (mark_q),
    .mark_entry         (mark_entry_q),
    .installed          (installed_q),
    .installed_entry    (cmp_install_entry_q),
    .forward_take       (forward_now),
    .forward_take_entry (forward_entry),
    .forward_done       (forward_done),
    .forward_done_entry (out_forward_entry_q),
    .active             (fill_active),
    .pending            (fill_pending),
    .entry_set          (fill_set),
    .entry_tag          (fill_tag),
    .entry_way          (fill_way),
    .entry_way_mask     (fill_way_mask),
    .entry_write        (fill_write),
    .entry_id           (fill_id),
    .entry_err          (fill_error),
    .free_any           (fill_free_any),
    .free_entry         (fill_free_entry),
    .install_ready      (install_ready),
    .install_any        (install_any),
    .install_entry      (install_entry),
    .forward_any        (forward_any),
    .forward_entry      (forward_entry),
    .install_read_entry (slot_q ? cmp_install_entry_q : install_entry),
    .install_read_half  (slot_q),
    .install_read_data  (install_data),
    .forward_read_entry (out_forward_entry_q),
    .forward_read_half  (out_half_q),
    .forward_read_data  (forward_data)
  );

  llc_wb_buf u_wb_buf (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .scan_en       (scan_en),
    .prepare       (wb_prepare_q),
    .alloc         (wb_alloc_q),
    .alloc_entry   (wb_alloc_entry_q),
    .alloc_set     (cmp_set_q),
    .alloc_tag     (wb_alloc_tag),
    .capture       (out_capture_q),
    .capture_entry (out_capture_entry_q),
    .capture_half  (out_half_q),
    .capture_data  (corrected_data),
    .ready_seen    (wb_ready_q),
    .done          (wb_done_q),
    .done_entry    (wb_done_entry_q),
    .active        (wb_active),
    .entry_set     (wb_set),
    .entry_tag     (wb_tag),
    .free_any      (wb_free_any),
    .free_entry    (wb_free_entry),
    .wb_valid      (wb_valid),
    .wb_addr       (wb_addr),
    .wb_data       (wb_data),
    .wb_last       (wb_last),
    .wb_entry      (wb_entry)
  );

  // ==========================================================================
  // Data stage: column access and write data
  // ==========================================================================

  logic                  data_access_q;
  logic                  data_write_q;
  logic [SET_W-1:0]      data_set_q;
  logic [WAYS-1:0]       data_hit_ways_q;
  logic                  data_take_hit_q;
  logic [WAYS-1:0]       data_other_ways_q;
  logic [WAYS-1:0]       data_ways_chosen;
  logic [2:0]            data_way;
  logic                  data_half_q;
  logic                  data_zero_q;
  logic                  data_capture_q;
  logic [LB_W-1:0]       data_capture_entry_q;
  logic                  data_rsp_read_q;
  logic                  data_rsp_write_q;
  logic                  data_forward_q;
  logic [LB_W-1:0]       data_forward_entry_q;
  logic                  data_forward_write_q;
  logic                  data_forward_error_q;
  logic [ID_W-1:0]       data_id_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      data_access_q    <= 1'b0;
      data_write_q     <= 1'b0;
      data_half_q      <= 1'b0;
      data_capture_q   <= 1'b0;
      data_rsp_read_q  <= 1'b0;
      data_rsp_write_q <= 1'b0;
      data_forward_q   <= 1'b0;
    end else if (slot_q) begin
      data_access_q    <= data_access;
      data_write_q     <= data_write;
      data_half_q      <= 1'b0;
      data_capture_q   <= data_capture;
      data_rsp_read_q  <= rsp_read;
      data_rsp_write_q <= rsp_write;
      data_forward_q   <= forward_now;
    end else if (!data_half_q) begin
      data_half_q      <= 1'b1;
    end else begin
      data_access_q    <= 1'b0;
      data_capture_q   <= 1'b0;
      data_rsp_read_q  <= 1'b0;
      data_rsp_write_q <= 1'b0;
      data_forward_q   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_q) begin
      data_set_q           <= cmp_set_q;
      data_hit_ways_q      <= hit_ways;
      data_take_hit_q      <= take_hit;
      data_other_ways_q    <= data_ways;
      data_zero_q          <= cmp_lookup_q && cmp_op_q == OP_CAR_INIT;
      data_capture_entry_q <= wb_free_entry;
      data_forward_entry_q <= forward_entry;
      data_forward_write_q <= forward_write;
      data_forward_error_q <= forward_error;
      data_id_q            <= forward_now ? forward_id : cmp_id_q;
    end
  end

  // Beat 0 is encoded in the compare cycle and beat 1 in the cycle after.
  // Both sources are encoded and the source is chosen after the encoders.
  // CAR_INIT data is cleared at the registers, since zero data has zero
  // check bits.
  logic              write_zero;
  logic              write_from_fill;
  logic [BEAT_W-1:0] write_data;
  logic [31:0]       lookup_check;
  logic [31:0]       install_check;
  logic [31:0]       write_check;
  logic [BEAT_W-1:0] write_data_q;
  logic [31:0]       write_check_q;

  assign write_zero      = slot_q ? (cmp_lookup_q && cmp_op_q == OP_CAR_INIT) : data_zero_q;
  assign write_from_fill = slot_q ? cmp_install_q : install_late_q;

  for (genvar word = 0; word < 4; word++) begin : g_encode
    llc_ecc_enc u_lookup_enc (
      .data  (lk_wdata_q[64*word +: 64]),
      .check (lookup_check[8*word +: 8])
    );

    llc_ecc_enc u_install_enc (
      .data  (install_wdata_q[64*word +: 64]),
      .check (install_check[8*word +: 8])
    );
  end

  always_comb begin
    if (write_zero) begin
      write_data  = '0;
      write_check = '0;
    end else if (write_from_fill) begin
      write_data  = install_wdata_q;
      write_check = install_check;
    end else begin
      write_data  = lk_wdata_q;
      write_check = lookup_check;
    end
  end

  always_ff @(posedge clk) begin
    write_data_q  <= write_data;
    write_check_q <= write_check;
    if (slot_q && inject_data) begin
      write_data_q[0] <= !write_data[0];
      write_data_q[1] <= write_data[1] ^ (inj_kind_q == INJ_DOUBLE);
    end
  end

  // The compare stage hands over the way one-hot, with the hit way apart.
  assign data_ways_chosen = data_take_hit_q ? data_hit_ways_q : data_other_ways_q;

  always_comb begin
    data_way = 3'd0;
    for (int way = 0; way < WAYS; way++) begin
      if (data_ways_chosen[way]) begin
        data_way = data_way | 3'(way);
      end
    end
  end

  logic [BEAT_W-1:0] read_data;
  logic [31:0]       read_check;

  llc_data_array u_data_array (
    .clk     (clk),
    .rst_n   (reset_n_q),
    .scan_en (scan_en),
    .access  (data_access_q),
    .write   (data_write_q),
    .set     (data_set_q),
    .way     (data_way),
    .half    (data_half_q),
    .wdata   (write_data_q),
    .wcheck  (write_check_q),
    .rdata   (read_data),
    .rcheck  (read_check)
  );

  // ==========================================================================
  // Read stage: macro output registered per column
  // ==========================================================================

  logic              late_access_q;
  logic              late_write_q;
  logic              late_half_q;
  logic              late_capture_q;
  logic [LB_W-1:0]   late_capture_entry_q;
  logic              late_rsp_read_q;
  logic              late_rsp_write_q;
  logic              late_forward_q;
  logic [LB_W-1:0]   late_forward_entry_q;
  logic              late_forward_write_q;
  logic              late_forward_error_q;
  logic [ID_W-1:0]   late_id_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      late_access_q    <= 1'b0;
      late_write_q     <= 1'b0;
      late_half_q      <= 1'b0;
      late_capture_q   <= 1'b0;
      late_rsp_read_q  <= 1'b0;
      late_rsp_write_q <= 1'b0;
      late_forward_q   <= 1'b0;
    end else begin
      late_access_q    <= data_access_q;
      late_write_q     <= data_write_q;
      late_half_q      <= data_half_q;
      late_capture_q   <= data_capture_q;
      late_rsp_read_q  <= data_rsp_read_q;
      late_rsp_write_q <= data_rsp_write_q;
      late_forward_q   <= data_forward_q;
    end
  end

  always_ff @(posedge clk) begin
    late_capture_entry_q <= data_capture_entry_q;
    late_forward_entry_q <= data_forward_entry_q;
    late_forward_write_q <= data_forward_write_q;
    late_forward_error_q <= data_forward_error_q;
    late_id_q            <= data_id_q;
  end

  // ==========================================================================
  // Output stage: correction and return beats
  // ==========================================================================

  logic              out_read_q;
  logic              out_beat_q;
  logic              out_forward_q;
  logic              out_zero_q;
  logic              out_last_q;
  logic              out_forward_err_q;
  logic [ID_W-1:0]   out_id_q;
  logic              two_beats;

  assign two_beats = late_rsp_read_q || (late_forward_q && !late_forward_write_q);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      out_read_q    <= 1'b0;
      out_capture_q <= 1'b0;
      out_beat_q    <= 1'b0;
      out_forward_q <= 1'b0;
    end else begin
      out_read_q    <= late_access_q && !late_write_q;
      out_capture_q <= late_access_q && !late_write_q && late_capture_q;
      out_beat_q    <= (late_rsp_read_q || late_rsp_write_q || late_forward_q)
                       && (two_beats || !late_half_q);
      out_forward_q <= late_forward_q;
    end
  end

  always_ff @(posedge clk) begin
    out_capture_entry_q <= late_capture_entry_q;
    out_half_q          <= late_half_q;
    out_zero_q          <= !two_beats;
    out_last_q          <= !two_beats || late_half_q;
    out_forward_entry_q <= late_forward_entry_q;
    out_forward_err_q   <= late_forward_error_q;
    out_id_q            <= late_id_q;
  end

  logic [3:0] word_corrected;
  logic [3:0] word_uncorrectable;

  for (genvar word = 0; word < 4; word++) begin : g_decode
    llc_ecc_dec u_dec (
      .data_in       (read_data[64*word +: 64]),
      .check_in      (read_check[8*word +: 8]),
      .data_out      (corrected_data[64*word +: 64]),
      .corrected     (word_corrected[word]),
      .uncorrectable (word_uncorrectable[word])
    );
  end

  assign forward_done = out_beat_q && out_forward_q && out_last_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      rd_valid   <= 1'b0;
      rd_last    <= 1'b0;
      rd_status  <= RSP_OK;
      rd_id      <= '0;
      err_corr   <= 1'b0;
      err_uncorr <= 1'b0;
    end else begin
      rd_valid   <= out_beat_q;
      rd_last    <= out_last_q;
      rd_id      <= out_id_q;
      err_corr   <= out_read_q && (|word_corrected);
      err_uncorr <= out_read_q && (|word_uncorrectable);
      if (out_forward_q) begin
        rd_status <= (out_forward_err_q && !out_zero_q) ? RSP_DATAERR : RSP_OK;
      end else if (out_zero_q) begin
        rd_status <= RSP_OK;
      end else if (|word_uncorrectable) begin
        rd_status <= RSP_DATAERR;
      end else if (|word_corrected) begin
        rd_status <= RSP_CORR;
      end else begin
        rd_status <= RSP_OK;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_beat_q || out_read_q) begin
      if (out_beat_q && out_zero_q) begin
        rd_data <= '0;
      end else if (out_beat_q && out_forward_q) begin
        rd_data <= forward_data;
      end else begin
        rd_data <= corrected_data;
      end
    end
  end

  // ==========================================================================
  // Error injection
  // ==========================================================================

  logic inject_done_q;
  logic inject_applied_q;
  logic inject_used_q;
  logic inject_used;
  logic inject_unknown;

  assign inject_pending = inj_valid_q && !inject_done_q;
  assign inject_data    = inject_pending && (inj_kind_q == INJ_SINGLE || inj_kind_q == INJ_DOUBLE);
  assign inject_parity  = inject_pending && inj_kind_q == INJ_PARITY;
  assign inject_used    = inject_parity_used
                          || (inject_applied_q && data_access_q && data_write_q && !data_half_q);

  // Kind 3 has no effect and is acknowledged at once.
  assign inject_unknown = inject_pending && inj_kind_q == 2'd3;

  // The acknowledge of a used injection waits a cycle, so inj_ack keeps its
  // distance from the slot that used it.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      inject_done_q    <= 1'b0;
      inject_applied_q <= 1'b0;
      inject_used_q    <= 1'b0;
      inj_ack          <= 1'b0;
    end else begin
      inject_applied_q <= slot_q && inject_data;
      inject_used_q    <= inject_used;
      inj_ack          <= inject_used_q || inject_unknown;
      if (inject_used || inject_unknown) begin
        inject_done_q <= 1'b1;
      end else if (!inj_valid_q) begin
        inject_done_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Status outputs
  // ==========================================================================

  logic [WAYS-1:0] reserved_any;

  always_comb begin
    reserved_any = '0;
    for (int entry = 0; entry < LB_ENTRIES; entry++) begin
      if (fill_pending[entry]) begin
        reserved_any[fill_way[entry]] = 1'b1;
      end
    end
  end

  // The tag sweep ends in a compare cycle, one cycle ahead of init_done.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      init_done <= 1'b0;
      fwd_req   <= 1'b0;
      resv_ways <= '0;
      lb_busy   <= 1'b0;
      hold      <= 1'b0;
    end else begin
      init_done <= tags_ready;
      fwd_req   <= forward_any && !forward_now;
      resv_ways <= reserved_any;
      lb_busy   <= (|fill_active) || (|wb_active);
      hold      <= install_any && !cmp_install_q && !install_late_q;
    end
  end

`ifndef SYNTHESIS
  // Registers start at random values in two-state simulation, so the
  // checks wait for the first reset edge
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (reset_n_q !== 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // Slot phase alternates
  a_slot_alternates: assert property (@(posedge clk) disable iff (!reset_seen || reset_n_q !== 1'b1)
    slot_q |=> !slot_q);

  // Return beats never collide
  a_one_return: assert property (@(posedge clk) disable iff (!reset_seen || reset_n_q !== 1'b1)
    forward_now |-> !(rsp_read || rsp_write));
`endif

endmodule
