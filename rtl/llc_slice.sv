// ============================================================================
// llc_slice.sv : last-level cache slice top
// ============================================================================

module llc_slice
  import llc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,

  // Core requests
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic                  req_op,
  input  logic [ID_W-1:0]       req_id,
  input  logic [ADDR_W-1:0]     req_addr,
  input  logic [BEAT_W-1:0]     req_wdata,
  input  logic                  req_last,

  // Core responses
  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic [ID_W-1:0]       rsp_id,
  output logic [1:0]            rsp_status,
  output logic [BEAT_W-1:0]     rsp_data,
  output logic                  rsp_last,

  // Snoops
  input  logic                  snp_valid,
  output logic                  snp_ready,
  input  logic                  snp_op,
  input  logic [ADDR_W-1:0]     snp_addr,
  output logic                  snp_rsp_valid,
  input  logic                  snp_rsp_ready,
  output logic [1:0]            snp_rsp_status,

  // Memory
  output logic                  mem_rd_valid,
  input  logic                  mem_rd_ready,
  output logic [ADDR_W-1:0]     mem_rd_addr,
  output logic [SB_TAG_W-1:0]   mem_rd_tag,
  input  logic                  mem_fill_valid,
  output logic                  mem_fill_ready,
  input  logic [SB_TAG_W-1:0]   mem_fill_tag,
  input  logic [BEAT_W-1:0]     mem_fill_data,
  input  logic                  mem_fill_last,
  input  logic                  mem_fill_err,
  output logic                  mem_wb_valid,
  input  logic                  mem_wb_ready,
  output logic [ADDR_W-1:0]     mem_wb_addr,
  output logic [BEAT_W-1:0]     mem_wb_data,
  output logic                  mem_wb_last,
  output logic                  mem_sync_valid,
  input  logic                  mem_sync_ready,

  // Registers
  input  logic                  csr_awvalid,
  output logic                  csr_awready,
  input  logic [CSR_ADDR_W-1:0] csr_awaddr,
  input  logic                  csr_wvalid,
  output logic                  csr_wready,
  input  logic [CSR_DATA_W-1:0] csr_wdata,
  input  logic [3:0]            csr_wstrb,
  output logic                  csr_bvalid,
  input  logic                  csr_bready,
  output logic [1:0]            csr_bresp,
  input  logic                  csr_arvalid,
  output logic                  csr_arready,
  input  logic [CSR_ADDR_W-1:0] csr_araddr,
  output logic                  csr_rvalid,
  input  logic                  csr_rready,
  output logic [CSR_DATA_W-1:0] csr_rdata,
  output logic [1:0]            csr_rresp,

  // Crossing bus
  input  logic                  xbus_in_valid,
  input  logic [LINE_W-1:0]     xbus_in_data,
  output logic                  xbus_out_valid,
  output logic [LINE_W-1:0]     xbus_out_data,

  // Scan
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_PORTS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PORTS-1:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Banks c and c+4 share column c
  localparam int COLUMNS = BANKS / 2;

  logic               reg_core_rst_n;
  logic               reg_rst_sync_n;
  logic               issue_rst_n;
  logic               miss_rst_n;
  logic               snoop_rst_n;
  logic               car_rst_n;
  logic               return_rst_n;
  logic               mem_rst_n;
  logic               csr_rst_n;
  logic [COLUMNS-1:0] bank_rst_n;

  // The core reset is synchronized on reg_clk and re-registered on clk, so
  // it changes only at the core edge after a register edge. The register
  // port gates its readies with the reg_clk copy.
  llc_rst_sync u_core_rst_sync (
    .clk       (reg_clk),
    .rst_in_n  (rst_n),
    .rst_out_n (reg_core_rst_n)
  );

  // Each unit and each bank column has its own copy of the clk flop, all
  // loaded from the reg_clk copy, so they change at the same core edge and
  // no single flop drives the reset of the whole die.
  always_ff @(posedge clk) begin
    issue_rst_n  <= reg_core_rst_n;
    miss_rst_n   <= reg_core_rst_n;
    snoop_rst_n  <= reg_core_rst_n;
    car_rst_n    <= reg_core_rst_n;
    return_rst_n <= reg_core_rst_n;
    mem_rst_n    <= reg_core_rst_n;
    csr_rst_n    <= reg_core_rst_n;
    bank_rst_n   <= {COLUMNS{reg_core_rst_n}};
  end

  llc_rst_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .rst_out_n (reg_rst_sync_n)
  );

  // ==========================================================================
  // Bank signals
  // ==========================================================================

  // Lookup fan-out
  logic [COLUMNS-1:0]               bank_slot;
  logic [BANKS-1:0]                 lk_valid;
  logic [COLUMNS-1:0][2:0]          lk_op;
  logic [COLUMNS-1:0][SET_W-1:0]    lk_set;
  logic [COLUMNS-1:0][TAG_W-1:0]    lk_tag;
  logic [COLUMNS-1:0][2:0]          lk_way;
  logic [COLUMNS-1:0]               lk_snooped;
  logic [COLUMNS-1:0][ID_W-1:0]     lk_id;
  logic [COLUMNS-1:0][BEAT_W-1:0]   lk_wdata;
  logic [BANKS-1:0]                 fwd_grant;

  // CAR vectors, and their copies for each bank column
  logic [WAYS-1:0]                  lock_ways;
  logic [WAYS-1:0]                  lock_pend;
  logic [COLUMNS-1:0][WAYS-1:0]     column_lock_ways;
  logic [COLUMNS-1:0][WAYS-1:0]     column_lock_pend;
  logic [COLUMNS-1:0][WAYS-1:0]     column_car_mask;

  // Fills, writebacks, injection
  logic [BANKS-1:0]                 fill_valid;
  logic [COLUMNS-1:0][LB_W-1:0]     fill_entry;
  logic [COLUMNS-1:0][BEAT_W-1:0]   fill_data;
  logic [COLUMNS-1:0]               fill_last;
  logic [COLUMNS-1:0]               fill_err;
  logic [BANKS-1:0]                 wb_ready;
  logic [BANKS-1:0]                 wb_done;
  logic [BANKS-1:0][LB_W-1:0]       wb_done_entry;
  logic [BANKS-1:0]                 inj_valid;
  logic [BANKS-1:0][1:0]            inj_kind;

  // Bank outputs
  logic [BANKS-1:0]                 bank_init_done;
  logic [BANKS-1:0]                 res_valid;
  logic [BANKS-1:0][2:0]            res_code;
  logic [BANKS-1:0][LB_W-1:0]       res_entry;
  logic [BANKS-1:0]                 res_rd;
  logic [BANKS-1:0]                 rd_valid;
  logic [BANKS-1:0][BEAT_W-1:0]     rd_data;
  logic [BANKS-1:0]                 rd_last;
  logic [BANKS-1:0][1:0]            rd_status;
  logic [BANKS-1:0][ID_W-1:0]       rd_id;
  logic [BANKS-1:0]                 fwd_req;
  logic [BANKS-1:0]                 wb_valid;
  logic [BANKS-1:0][TAG_W+SET_W-1:0] wb_addr;
  logic [BANKS-1:0][BEAT_W-1:0]     wb_data;
  logic [BANKS-1:0]                 wb_last;
  logic [BANKS-1:0][LB_W-1:0]       wb_entry;
  logic [BANKS-1:0][WAYS-1:0]       resv_ways;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0]                 lb_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BANKS-1:0]                 err_corr;
  logic [BANKS-1:0]                 err_uncorr;
  logic [BANKS-1:0]                 err_parity;
  logic [BANKS-1:0]                 inj_ack;
  logic [BANKS-1:0]                 hold;

  // ==========================================================================
  // Banks
  // ==========================================================================

  llc_bank u_bank0 (
    .clk           (clk),
    .rst_n         (bank_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .slot          (bank_slot[0]),
    .lk_valid      (lk_valid[0]),
    .lk_op         (lk_op[0]),
    .lk_set        (lk_set[0]),
    .lk_tag        (lk_tag[0]),
    .lk_way        (lk_way[0]),
    .lk_snooped    (lk_snooped[0]),
    .lk_id         (lk_id[0]),
    .lk_wdata      (lk_wdata[0]),
    .fwd_grant     (fwd_grant[0]),
    .lock_ways     (column_lock_ways[0]),
    .lock_pend     (column_lock_pend[0]),
    .car_mask      (column_car_mask[0]),
    .fill_valid    (fill_valid[0]),
    .fill_entry    (fill_entry[0]),
    .fill_data     (fill_data[0]),
    .fill_last     (fill_last[0]),
    .fill_err      (fill_err[0]),
    .wb_ready      (wb_ready[0]),
    .wb_done       (wb_done[0]),
    .wb_done_entry (wb_done_entry[0]),
    .inj_valid     (inj_valid[0]),
    .inj_kind      (inj_kind[0]),
    .init_done     (bank_init_done[0]),
    .res_valid     (res_valid[0]),
    .res_code      (res_code[0]),
    .res_entry     (res_entry[0]),
    .res_rd        (res_rd[0]),
    .rd_valid      (rd_valid[0]),
    .rd_data       (rd_data[0]),
    .rd_last       (rd_last[0]),
    .rd_status     (rd_status[0]),
    .rd_id         (rd_id[0]),
    .fwd_req       (fwd_req[0]),
    .wb_valid      (wb_valid[0]),
    .wb_addr       (wb_addr[0]),
    .wb_data       (wb_data[0]),
    .wb_last       (wb_last[0]),
    .wb_entry      (wb_entry[0]),
    .resv_ways     (resv_ways[0]),
    .lb_busy       (lb_busy[0]),
    .err_corr      (err_corr[0]),
    .err_uncorr    (err_uncorr[0]),
    .err_parity    (err_parity[0]),
    .inj_ack       (inj_ack[0]),
    .hold          (hold[0])
  );

  llc_bank u_bank1 (
    .clk           (clk),
    .rst_n         (bank_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .slot          (bank_slot[1]),
    .lk_valid      (lk_valid[1]),
    .lk_op         (lk_op[1]),
    .lk_set        (lk_set[1]),
    .lk_tag        (lk_tag[1]),
    .lk_way        (lk_way[1]),
    .lk_snooped    (lk_snooped[1]),
    .lk_id         (lk_id[1]),
    .lk_wdata      (lk_wdata[1]),
    .fwd_grant     (fwd_grant[1]),
    .lock_ways     (column_lock_ways[1]),
    .lock_pend     (column_lock_pend[1]),
    .car_mask      (column_car_mask[1]),
    .fill_valid    (fill_valid[1]),
    .fill_entry    (fill_entry[1]),
    .fill_data     (fill_data[1]),
    .fill_last     (fill_last[1]),
    .fill_err      (fill_err[1]),
    .wb_ready      (wb_ready[1]),
    .wb_done       (wb_done[1]),
    .wb_done_entry (wb_done_entry[1]),
    .inj_valid     (inj_valid[1]),
    .inj_kind      (inj_kind[1]),
    .init_done     (bank_init_done[1]),
    .res_valid     (res_valid[1]),
    .res_code      (res_code[1]),
    .res_entry     (res_entry[1]),
    .res_rd        (res_rd[1]),
    .rd_valid      (rd_valid[1]),
    .rd_data       (rd_data[1]),
    .rd_last       (rd_last[1]),
    .rd_status     (rd_status[1]),
    .rd_id         (rd_id[1]),
    .fwd_req       (fwd_req[1]),
    .wb_valid      (wb_valid[1]),
    .wb_addr       (wb_addr[1]),
    .wb_data       (wb_data[1]),
    .wb_last       (wb_last[1]),
    .wb_entry      (wb_entry[1]),
    .resv_ways     (resv_ways[1]),
    .lb_busy       (lb_busy[1]),
    .err_corr      (err_corr[1]),
    .err_uncorr    (err_uncorr[1]),
    .err_parity    (err_parity[1]),
    .inj_ack       (inj_ack[1]),
    .hold          (hold[1])
  );

  llc_bank u_bank2 (
    .clk           (clk),
    .rst_n         (bank_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .slot          (bank_slot[2]),
    .lk_valid      (lk_valid[2]),
    .lk_op         (lk_op[2]),
    .lk_set        (lk_set[2]),
    .lk_tag        (lk_tag[2]),
    .lk_way        (lk_way[2]),
    .lk_snooped    (lk_snooped[2]),
    .lk_id         (lk_id[2]),
    .lk_wdata      (lk_wdata[2]),
    .fwd_grant     (fwd_grant[2]),
    .lock_ways     (column_lock_ways[2]),
    .lock_pend     (column_lock_pend[2]),
    .car_mask      (column_car_mask[2]),
    .fill_valid    (fill_valid[2]),
    .fill_entry    (fill_entry[2]),
    .fill_data     (fill_data[2]),
    .fill_last     (fill_last[2]),
    .fill_err      (fill_err[2]),
    .wb_ready      (wb_ready[2]),
    .wb_done       (wb_done[2]),
    .wb_done_entry (wb_done_entry[2]),
    .inj_valid     (inj_valid[2]),
    .inj_kind      (inj_kind[2]),
    .init_done     (bank_init_done[2]),
    .res_valid     (res_valid[2]),
    .res_code      (res_code[2]),
    .res_entry     (res_entry[2]),
    .res_rd        (res_rd[2]),
    .rd_valid      (rd_valid[2]),
    .rd_data       (rd_data[2]),
    .rd_last       (rd_last[2]),
    .rd_status     (rd_status[2]),
    .rd_id         (rd_id[2]),
    .fwd_req       (fwd_req[2]),
    .wb_valid      (wb_valid[2]),
    .wb_addr       (wb_addr[2]),
    .wb_data       (wb_data[2]),
    .wb_last       (wb_last[2]),
    .wb_entry      (wb_entry[2]),
    .resv_ways     (resv_ways[2]),
    .lb_busy       (lb_busy[2]),
    .err_corr      (err_corr[2]),
    .err_uncorr    (err_uncorr[2]),
    .err_parity    (err_parity[2]),
    .inj_ack       (inj_ack[2]),
    .hold          (hold[2])
  );

  llc_bank u_bank3 (
    .clk           (clk),
    .rst_n         (bank_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .slot          (bank_slot[3]),
    .lk_valid      (lk_valid[3]),
    .lk_op         (lk_op[3]),
    .lk_set        (lk_set[3]),
    .lk_tag        (lk_tag[3]),
    .lk_way        (lk_way[3]),
    .lk_snooped    (lk_snooped[3]),
    .lk_id         (lk_id[3]),
    .lk_wdata      (lk_wdata[3]),
    .fwd_grant     (fwd_grant[3]),
    .lock_ways     (column_lock_ways[3]),
    .lock_pend     (column_lock_pend[3]),
    .car_mask      (column_car_mask[3]),
    .fill_valid    (fill_valid[3]),
    .fill_entry    (fill_entry[3]),
    .fill_data     (fill_data[3]),
    .fill_last     (fill_last[3]),
    .fill_err      (fill_err[3]),
    .wb_ready      (wb_ready[3]),
    .wb_done       (wb_done[3]),
    .wb_done_entry (wb_done_entry[3]),
    .inj_valid     (inj_valid[3]),
    .inj_kind      (inj_kind[3]),
    .init_done     (bank_init_done[3]),
    .res_valid     (res_valid[3]),
    .res_code      (res_code[3]),
    .res_entry     (res_entry[3]),
    .res_rd        (res_rd[3]),
    .rd_valid      (rd_valid[3]),
    .rd_data       (rd_data[3]),
    .rd_last       (rd_last[3]),
    .rd_status     (rd_status[3]),
    .rd_id         (rd_id[3]),
    .fwd_req       (fwd_req[3]),
    .wb_valid      (wb_valid[3]),
    .wb_addr       (wb_addr[3]),
    .wb_data       (wb_data[3]),
    .wb_last       (wb_last[3]),
    .wb_entry      (wb_entry[3]),
    .resv_ways     (resv_ways[3]),
    .lb_busy       (lb_busy[3]),
    .err_corr      (err_corr[3]),
    .err_uncorr    (err_uncorr[3]),
    .err_parity    (err_parity[3]),
    .inj_ack       (inj_ack[3]),
    .hold          (hold[3])
  );

  llc_bank u_bank4 (
    .clk           (clk),
    .rst_n         (bank_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .slot          (bank_slot[0]),
    .lk_valid      (lk_valid[4]),
    .lk_op         (lk_op[0]),
    .lk_set        (lk_set[0]),
    .lk_tag        (lk_tag[0]),
    .lk_way        (lk_way[0]),
    .lk_snooped    (lk_snooped[0]),
    .lk_id         (lk_id[0]),
    .lk_wdata      (lk_wdata[0]),
    .fwd_grant     (fwd_grant[4]),
    .lock_ways     (column_lock_ways[0]),
    .lock_pend     (column_lock_pend[0]),
    .car_mask      (column_car_mask[0]),
    .fill_valid    (fill_valid[4]),
    .fill_entry    (fill_entry[0]),
    .fill_data     (fill_data[0]),
    .fill_last     (fill_last[0]),
    .fill_err      (fill_err[0]),
    .wb_ready      (wb_ready[4]),
    .wb_done       (wb_done[4]),
    .wb_done_entry (wb_done_entry[4]),
    .inj_valid     (inj_valid[4]),
    .inj_kind      (inj_kind[4]),
    .init_done     (bank_init_done[4]),
    .res_valid     (res_valid[4]),
    .res_code      (res_code[4]),
    .res_entry     (res_entry[4]),
    .res_rd        (res_rd[4]),
    .rd_valid      (rd_valid[4]),
    .rd_data       (rd_data[4]),
    .rd_last       (rd_last[4]),
    .rd_status     (rd_status[4]),
    .rd_id         (rd_id[4]),
    .fwd_req       (fwd_req[4]),
    .wb_valid      (wb_valid[4]),
    .wb_addr       (wb_addr[4]),
    .wb_data       (wb_data[4]),
    .wb_last       (wb_last[4]),
    .wb_entry      (wb_entry[4]),
    .resv_ways     (resv_ways[4]),
    .lb_busy       (lb_busy[4]),
    .err_corr      (err_corr[4]),
    .err_uncorr    (err_uncorr[4]),
    .err_parity    (err_parity[4]),
    .inj_ack       (inj_ack[4]),
    .hold          (hold[4])
  );

  llc_bank u_bank5 (
    .clk           (clk),
    .rst_n         (bank_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20]),
    .slot          (bank_slot[1]),
    .lk_valid      (lk_valid[5]),
    .lk_op         (lk_op[1]),
    .lk_set        (lk_set[1]),
    .lk_tag        (lk_tag[1]),
    .lk_way        (lk_way[1]),
    .lk_snooped    (lk_snooped[1]),
    .lk_id         (lk_id[1]),
    .lk_wdata      (lk_wdata[1]),
    .fwd_grant     (fwd_grant[5]),
    .lock_ways     (column_lock_ways[1]),
    .lock_pend     (column_lock_pend[1]),
    .car_mask      (column_car_mask[1]),
    .fill_valid    (fill_valid[5]),
    .fill_entry    (fill_entry[1]),
    .fill_data     (fill_data[1]),
    .fill_last     (fill_last[1]),
    .fill_err      (fill_err[1]),
    .wb_ready      (wb_ready[5]),
    .wb_done       (wb_done[5]),
    .wb_done_entry (wb_done_entry[5]),
    .inj_valid     (inj_valid[5]),
    .inj_kind      (inj_kind[5]),
    .init_done     (bank_init_done[5]),
    .res_valid     (res_valid[5]),
    .res_code      (res_code[5]),
    .res_entry     (res_entry[5]),
    .res_rd        (res_rd[5]),
    .rd_valid      (rd_valid[5]),
    .rd_data       (rd_data[5]),
    .rd_last       (rd_last[5]),
    .rd_status     (rd_status[5]),
    .rd_id         (rd_id[5]),
    .fwd_req       (fwd_req[5]),
    .wb_valid      (wb_valid[5]),
    .wb_addr       (wb_addr[5]),
    .wb_data       (wb_data[5]),
    .wb_last       (wb_last[5]),
    .wb_entry      (wb_entry[5]),
    .resv_ways     (resv_ways[5]),
    .lb_busy       (lb_busy[5]),
    .err_corr      (err_corr[5]),
    .err_uncorr    (err_uncorr[5]),
    .err_parity    (err_parity[5]),
    .inj_ack       (inj_ack[5]),
    .hold          (hold[5])
  );

  llc_bank u_bank6 (
    .clk           (clk),
    .rst_n         (bank_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24]),
    .slot          (bank_slot[2]),
    .lk_valid      (lk_valid[6]),
    .lk_op         (lk_op[2]),
    .lk_set        (lk_set[2]),
    .lk_tag        (lk_tag[2]),
    .lk_way        (lk_way[2]),
    .lk_snooped    (lk_snooped[2]),
    .lk_id         (lk_id[2]),
    .lk_wdata      (lk_wdata[2]),
    .fwd_grant     (fwd_grant[6]),
    .lock_ways     (column_lock_ways[2]),
    .lock_pend     (column_lock_pend[2]),
    .car_mask      (column_car_mask[2]),
    .fill_valid    (fill_valid[6]),
    .fill_entry    (fill_entry[2]),
    .fill_data     (fill_data[2]),
    .fill_last     (fill_last[2]),
    .fill_err      (fill_err[2]),
    .wb_ready      (wb_ready[6]),
    .wb_done       (wb_done[6]),
    .wb_done_entry (wb_done_entry[6]),
    .inj_valid     (inj_valid[6]),
    .inj_kind      (inj_kind[6]),
    .init_done     (bank_init_done[6]),
    .res_valid     (res_valid[6]),
    .res_code      (res_code[6]),
    .res_entry     (res_entry[6]),
    .res_rd        (res_rd[6]),
    .rd_valid      (rd_valid[6]),
    .rd_data       (rd_data[6]),
    .rd_last       (rd_last[6]),
    .rd_status     (rd_status[6]),
    .rd_id         (rd_id[6]),
    .fwd_req       (fwd_req[6]),
    .wb_valid      (wb_valid[6]),
    .wb_addr       (wb_addr[6]),
    .wb_data       (wb_data[6]),
    .wb_last       (wb_last[6]),
    .wb_entry      (wb_entry[6]),
    .resv_ways     (resv_ways[6]),
    .lb_busy       (lb_busy[6]),
    .err_corr      (err_corr[6]),
    .err_uncorr    (err_uncorr[6]),
    .err_parity    (err_parity[6]),
    .inj_ack       (inj_ack[6]),
    .hold          (hold[6])
  );

  llc_bank u_bank7 (
    .clk           (clk),
    .rst_n         (bank_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28]),
    .slot          (bank_slot[3]),
    .lk_valid      (lk_valid[7]),
    .lk_op         (lk_op[3]),
    .lk_set        (lk_set[3]),
    .lk_tag        (lk_tag[3]),
    .lk_way        (lk_way[3]),
    .lk_snooped    (lk_snooped[3]),
    .lk_id         (lk_id[3]),
    .lk_wdata      (lk_wdata[3]),
    .fwd_grant     (fwd_grant[7]),
    .lock_ways     (column_lock_ways[3]),
    .lock_pend     (column_lock_pend[3]),
    .car_mask      (column_car_mask[3]),
    .fill_valid    (fill_valid[7]),
    .fill_entry    (fill_entry[3]),
    .fill_data     (fill_data[3]),
    .fill_last     (fill_last[3]),
    .fill_err      (fill_err[3]),
    .wb_ready      (wb_ready[7]),
    .wb_done       (wb_done[7]),
    .wb_done_entry (wb_done_entry[7]),
    .inj_valid     (inj_valid[7]),
    .inj_kind      (inj_kind[7]),
    .init_done     (bank_init_done[7]),
    .res_valid     (res_valid[7]),
    .res_code      (res_code[7]),
    .res_entry     (res_entry[7]),
    .res_rd        (res_rd[7]),
    .rd_valid      (rd_valid[7]),
    .rd_data       (rd_data[7]),
    .rd_last       (rd_last[7]),
    .rd_status     (rd_status[7]),
    .rd_id         (rd_id[7]),
    .fwd_req       (fwd_req[7]),
    .wb_valid      (wb_valid[7]),
    .wb_addr       (wb_addr[7]),
    .wb_data       (wb_data[7]),
    .wb_last       (wb_last[7]),
    .wb_entry      (wb_entry[7]),
    .resv_ways     (resv_ways[7]),
    .lb_busy       (lb_busy[7]),
    .err_corr      (err_corr[7]),
    .err_uncorr    (err_uncorr[7]),
    .err_parity    (err_parity[7]),
    .inj_ack       (inj_ack[7]),
    .hold          (hold[7])
  );

  // ==========================================================================
  // Unit signals
  // ==========================================================================

  localparam int SNOOP_DEPTH = 4;

  // Status
  logic                  init_done;
  logic                  sync_done;

  // CAR state
  logic [24:0]           car_base;
  logic [24:0]           window_base;
  logic [WAYS-1:0]       car_ways;
  logic                  car_busy;
  logic                  car_enabling;
  logic                  window_open;
  logic [WAYS-1:0]       closing_ways;
  logic [WAYS-1:0]       released_ways;

  // Register writes into the CAR controller
  logic                  base_write;
  logic                  ways_write;
  logic [CSR_DATA_W-1:0] write_data;
  logic                  base_reject;
  logic                  ways_reject;

  // CAR sequencer slots
  logic                  car_want;
  logic [2:0]            car_op;
  logic [SET_W-1:0]      car_set;
  logic [2:0]            car_way;
  logic [BANKS-1:0]      car_banks;
  logic [1:0]            car_lane;
  logic                  car_grant;
  logic                  car_res;
  logic [1:0]            car_res_lane;
  logic [BANKS-1:0]      car_res_banks;

  // Snoop slots
  logic                  snoop_want;
  logic [1:0]            snoop_index;
  logic                  snoop_op;
  logic [ADDR_W-1:0]     snoop_addr;
  logic                  snoop_grant;
  logic                  snoop_res;
  logic [1:0]            snoop_res_index;
  logic [BANKS-1:0]      snoop_busy;
  logic [BANKS-1:0]      wb_done_waiting;
  logic [SNOOP_DEPTH+1:0]             snoop_pend;
  logic [SNOOP_DEPTH+1:0][ADDR_W-1:0] snoop_pend_addr;

  // Request buffer and retry queue
  logic [ADDR_W-1:0]     check_addr;
  logic                  check_waiting;
  logic                  check_snooped;
  logic [2:0]            entries_free;
  logic [1:0]            alloc_index;
  logic                  alloc;
  logic                  alloc_wait;
  logic                  alloc_op;
  logic [ID_W-1:0]       alloc_id;
  logic [ADDR_W-1:0]     alloc_addr;
  logic                  retry_want;
  logic [1:0]            retry_index;
  logic                  retry_op;
  logic [ID_W-1:0]       retry_id;
  logic [ADDR_W-1:0]     retry_addr;
  logic [LINE_W-1:0]     retry_wdata;
  logic [BEAT_W-1:0]     port_wdata;
  logic                  retry_grant;
  logic [1:0]            retry_sel;
  logic [BEAT_W/32-1:0][1:0] retry_data_sel;
  logic                  reissue_abort;
  logic                  reissue_error;
  logic                  reissue_snooped;
  logic                  core_res;
  logic [1:0]            core_res_index;
  logic                  window_miss;

  // Outcome of a single-bank slot
  logic [2:0]            slot_res_code;
  logic [LB_W-1:0]       slot_res_entry;
  logic                  slot_res_rd;
  logic [BANK_W-1:0]     slot_res_bank;

  // Return path
  logic                  slot_load;
  logic                  slot_credit;
  logic                  slot_error;
  logic                  slot_error_read;
  logic [ID_W-1:0]       slot_error_id;
  logic                  credit_take;
  logic                  credit_ok;

  // Memory reads and fills
  logic                  read_valid;
  logic [ADDR_W-1:0]     read_addr;
  logic [SB_TAG_W-1:0]   read_tag;
  logic                  read_take;
  logic                  fill_seen;
  logic [SB_TAG_W-1:0]   fill_seen_tag;
  logic                  fill_seen_last;

  // ==========================================================================
  // Issue
  // ==========================================================================

  llc_issue u_issue (
    .clk             (clk),
    .rst_n           (issue_rst_n),
    .rst_next_n      (reg_core_rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_op          (req_op),
    .req_id          (req_id),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_last        (req_last),
    .bank_init_done  (bank_init_done),
    .bank_hold       (hold),
    .bank_fwd_req    (fwd_req),
    .wb_done_waiting (wb_done_waiting),
    .init_done       (init_done),
    .bank_slot       (bank_slot),
    .lk_valid        (lk_valid),
    .lk_op           (lk_op),
    .lk_set          (lk_set),
    .lk_tag          (lk_tag),
    .lk_way          (lk_way),
    .lk_snooped      (lk_snooped),
    .lk_id           (lk_id),
    .lk_wdata        (lk_wdata),
    .port_wdata      (port_wdata),
    .fwd_grant       (fwd_grant),
    .res_valid       (res_valid),
    .res_code        (res_code),
    .res_entry       (res_entry),
    .res_rd          (res_rd),
    .car_base        (car_base),
    .window_base     (window_base),
    .car_enabling    (car_enabling),
    .lock_ways       (lock_ways),
    .closing_ways    (closing_ways),
    .released_ways   (released_ways),
    .car_want        (car_want),
    .car_op          (car_op),
    .car_set         (car_set),
    .car_way         (car_way),
    .car_banks       (car_banks),
    .car_lane        (car_lane),
    .car_grant       (car_grant),
    .car_res         (car_res),
    .car_res_lane    (car_res_lane),
    .car_res_banks   (car_res_banks),
    .snoop_want      (snoop_want),
    .snoop_index     (snoop_index),
    .snoop_op        (snoop_op),
    .snoop_addr      (snoop_addr),
    .snoop_grant     (snoop_grant),
    .snoop_res       (snoop_res),
    .snoop_res_index (snoop_res_index),
    .check_addr      (check_addr),
    .check_waiting   (check_waiting),
    .check_snooped   (check_snooped),
    .entries_free    (entries_free),
    .alloc_index     (alloc_index),
    .alloc           (alloc),
    .alloc_wait      (alloc_wait),
    .alloc_op        (alloc_op),
    .alloc_id        (alloc_id),
    .alloc_addr      (alloc_addr),
    .retry_want      (retry_want),
    .retry_index     (retry_index),
    .retry_op        (retry_op),
    .retry_id        (retry_id),
    .retry_addr      (retry_addr),
    .retry_wdata     (retry_wdata),
    .retry_grant     (retry_grant),
    .retry_sel       (retry_sel),
    .retry_data_sel  (retry_data_sel),
    .reissue_abort   (reissue_abort),
    .reissue_error   (reissue_error),
    .reissue_snooped (reissue_snooped),
    .core_res        (core_res),
    .core_res_index  (core_res_index),
    .slot_res_code   (slot_res_code),
    .slot_res_entry  (slot_res_entry),
    .slot_res_rd     (slot_res_rd),
    .slot_res_bank   (slot_res_bank),
    .slot_load       (slot_load),
    .slot_credit     (slot_credit),
    .slot_error      (slot_error),
    .slot_error_read (slot_error_read),
    .slot_error_id   (slot_error_id),
    .credit_take     (credit_take),
    .credit_ok       (credit_ok)
  );

  // ==========================================================================
  // Miss scoreboard and retry queue
  // ==========================================================================

  llc_miss_sb #(
    .SNOOP_LINES (SNOOP_DEPTH + 2)
  ) u_miss_sb (
    .clk            (clk),
    .rst_n          (miss_rst_n),
    .scan_en        (scan_en),
    .car_base       (window_base),
    .car_enabling   (car_enabling),
    .closing_ways   (closing_ways),
    .check_addr     (check_addr),
    .check_waiting  (check_waiting),
    .check_snooped  (check_snooped),
    .entries_free   (entries_free),
    .alloc_index    (alloc_index),
    .alloc          (alloc),
    .alloc_wait     (alloc_wait),
    .alloc_op       (alloc_op),
    .alloc_id       (alloc_id),
    .alloc_addr     (alloc_addr),
    .port_wdata     (port_wdata),
    .snoop_pend      (snoop_pend),
    .snoop_pend_addr (snoop_pend_addr),
    .snoop_take      (snp_valid && snp_ready),
    .snoop_take_addr (snp_addr),
    .retry_want     (retry_want),
    .retry_index    (retry_index),
    .retry_op       (retry_op),
    .retry_id       (retry_id),
    .retry_addr     (retry_addr),
    .retry_wdata    (retry_wdata),
    .retry_grant    (retry_grant),
    .retry_sel      (retry_sel),
    .retry_data_sel (retry_data_sel),
    .reissue_abort  (reissue_abort),
    .reissue_error  (reissue_error),
    .reissue_snooped (reissue_snooped),
    .core_res       (core_res),
    .core_res_index (core_res_index),
    .res_code       (slot_res_code),
    .res_entry      (slot_res_entry),
    .res_rd         (slot_res_rd),
    .res_bank       (slot_res_bank),
    .read_valid     (read_valid),
    .read_addr      (read_addr),
    .read_tag       (read_tag),
    .read_take      (read_take),
    .fill_seen      (fill_seen),
    .fill_seen_tag  (fill_seen_tag),
    .fill_seen_last (fill_seen_last),
    .window_miss    (window_miss)
  );

  // ==========================================================================
  // Snoops
  // ==========================================================================

  llc_snoop #(
    .ENTRIES (SNOOP_DEPTH)
  ) u_snoop (
    .clk            (clk),
    .rst_n          (snoop_rst_n),
    .rst_next_n     (reg_core_rst_n),
    .init_done      (init_done),
    .snp_valid      (snp_valid),
    .snp_ready      (snp_ready),
    .snp_op         (snp_op),
    .snp_addr       (snp_addr),
    .snp_rsp_valid  (snp_rsp_valid),
    .snp_rsp_ready  (snp_rsp_ready),
    .snp_rsp_status (snp_rsp_status),
    .want           (snoop_want),
    .index          (snoop_index),
    .op             (snoop_op),
    .addr           (snoop_addr),
    .grant          (snoop_grant),
    .res            (snoop_res),
    .res_index      (snoop_res_index),
    .res_code       (slot_res_code),
    .res_entry      (slot_res_entry),
    .res_bank       (slot_res_bank),
    .wb_done        (wb_done),
    .wb_done_entry  (wb_done_entry),
    .bank_busy      (snoop_busy),
    .pend           (snoop_pend),
    .pend_addr      (snoop_pend_addr)
  );

  // ==========================================================================
  // CAR controller
  // ==========================================================================

  llc_car_ctrl u_car_ctrl (
    .clk              (clk),
    .rst_n            (car_rst_n),
    .init_done        (init_done),
    .base_write       (base_write),
    .ways_write       (ways_write),
    .write_data       (write_data),
    .base_reject      (base_reject),
    .ways_reject      (ways_reject),
    .car_base         (car_base),
    .car_ways         (car_ways),
    .busy             (car_busy),
    .enabling         (car_enabling),
    .window_open      (window_open),
    .lock_ways        (lock_ways),
    .lock_pend        (lock_pend),
    .closing_ways     (closing_ways),
    .released_ways    (released_ways),
    .column_lock_ways (column_lock_ways),
    .column_lock_pend (column_lock_pend),
    .column_car_mask  (column_car_mask),
    .resv_ways        (resv_ways),
    .window_miss      (window_miss),
    .want             (car_want),
    .op               (car_op),
    .set              (car_set),
    .way              (car_way),
    .banks            (car_banks),
    .lane             (car_lane),
    .grant            (car_grant),
    .res              (car_res),
    .res_lane         (car_res_lane),
    .res_banks        (car_res_banks),
    .res_code         (res_code),
    .res_entry        (res_entry),
    .wb_done          (wb_done),
    .wb_done_entry    (wb_done_entry)
  );

  // ==========================================================================
  // Return path
  // ==========================================================================

  llc_return u_return (
    .clk             (clk),
    .rst_n           (return_rst_n),
    .scan_en         (scan_en),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_last         (rd_last),
    .rd_status       (rd_status),
    .rd_id           (rd_id),
    .slot_load       (slot_load),
    .slot_credit     (slot_credit),
    .slot_error      (slot_error),
    .slot_error_read (slot_error_read),
    .slot_error_id   (slot_error_id),
    .credit_take     (credit_take),
    .credit_ok       (credit_ok),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_id          (rsp_id),
    .rsp_status      (rsp_status),
    .rsp_data        (rsp_data),
    .rsp_last        (rsp_last)
  );

  // ==========================================================================
  // Memory interface
  // ==========================================================================

  llc_mem_if u_mem_if (
    .clk                (clk),
    .rst_n              (mem_rst_n),
    .rst_next_n         (reg_core_rst_n),
    .mem_rd_valid       (mem_rd_valid),
    .mem_rd_ready       (mem_rd_ready),
    .mem_rd_addr        (mem_rd_addr),
    .mem_rd_tag         (mem_rd_tag),
    .mem_fill_valid     (mem_fill_valid),
    .mem_fill_ready     (mem_fill_ready),
    .mem_fill_tag       (mem_fill_tag),
    .mem_fill_data      (mem_fill_data),
    .mem_fill_last      (mem_fill_last),
    .mem_fill_err       (mem_fill_err),
    .mem_wb_valid       (mem_wb_valid),
    .mem_wb_ready       (mem_wb_ready),
    .mem_wb_addr        (mem_wb_addr),
    .mem_wb_data        (mem_wb_data),
    .mem_wb_last        (mem_wb_last),
    .mem_sync_valid     (mem_sync_valid),
    .mem_sync_ready     (mem_sync_ready),
    .sync_done          (sync_done),
    .read_valid         (read_valid),
    .read_addr          (read_addr),
    .read_tag           (read_tag),
    .read_take          (read_take),
    .fill_seen          (fill_seen),
    .fill_seen_tag      (fill_seen_tag),
    .fill_seen_last     (fill_seen_last),
    .bank_fill_valid    (fill_valid),
    .bank_fill_entry    (fill_entry),
    .bank_fill_data     (fill_data),
    .bank_fill_last     (fill_last),
    .bank_fill_err      (fill_err),
    .bank_wb_valid      (wb_valid),
    .bank_wb_addr       (wb_addr),
    .bank_wb_data       (wb_data),
    .bank_wb_last       (wb_last),
    .bank_wb_entry      (wb_entry),
    .bank_wb_ready      (wb_ready),
    .wb_done_block      (snoop_busy),
    .wb_done_waiting    (wb_done_waiting),
    .bank_wb_done       (wb_done),
    .bank_wb_done_entry (wb_done_entry)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  llc_csr u_csr (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_sync_n),
    .csr_awvalid    (csr_awvalid),
    .csr_awready    (csr_awready),
    .csr_awaddr     (csr_awaddr),
    .csr_wvalid     (csr_wvalid),
    .csr_wready     (csr_wready),
    .csr_wdata      (csr_wdata),
    .csr_wstrb      (csr_wstrb),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (csr_bready),
    .csr_bresp      (csr_bresp),
    .csr_arvalid    (csr_arvalid),
    .csr_arready    (csr_arready),
    .csr_araddr     (csr_araddr),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (csr_rready),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .clk            (clk),
    .rst_n          (csr_rst_n),
    .reg_core_rst_n (reg_core_rst_n),
    .init_done      (init_done),
    .sync_done      (sync_done),
    .car_busy       (car_busy),
    .window_open    (window_open),
    .lock_ways      (lock_ways),
    .lock_pend      (lock_pend),
    .teardown_ways  (closing_ways),
    .car_base       (car_base),
    .car_ways       (car_ways),
    .base_write     (base_write),
    .ways_write     (ways_write),
    .write_data     (write_data),
    .base_reject    (base_reject),
    .ways_reject    (ways_reject),
    .err_corr       (err_corr),
    .err_uncorr     (err_uncorr),
    .err_parity     (err_parity),
    .inj_valid      (inj_valid),
    .inj_kind       (inj_kind),
    .inj_ack        (inj_ack)
  );

  // ==========================================================================
  // Crossing bus
  // ==========================================================================

  llc_xbus #(
    .WIDTH (LINE_W)
  ) u_xbus (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (xbus_in_valid),
    .in_data   (xbus_in_data),
    .out_valid (xbus_out_valid),
    .out_data  (xbus_out_data)
  );

  // ==========================================================================
  // Top scan chains
  // ==========================================================================

  // Top chains are stitched after placement
  assign scan_out[SCAN_PORTS-1:BANKS*SCAN_BANK] = '0;

endmodule
