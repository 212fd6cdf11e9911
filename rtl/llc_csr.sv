// ============================================================================
// llc_csr.sv : AXI4-Lite registers, error counters, injection
// ============================================================================

module llc_csr
  import llc_pkg::*;
(
  // Register domain
  input  logic                         reg_clk,
  input  logic                         reg_rst_n,

  input  logic                         csr_awvalid,
  output logic                         csr_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CSR_ADDR_W-1:0]        csr_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         csr_wvalid,
  output logic                         csr_wready,
  input  logic [CSR_DATA_W-1:0]        csr_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                   csr_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         csr_bvalid,
  input  logic                         csr_bready,
  output logic [1:0]                   csr_bresp,
  input  logic                         csr_arvalid,
  output logic                         csr_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CSR_ADDR_W-1:0]        csr_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         csr_rvalid,
  input  logic                         csr_rready,
  output logic [CSR_DATA_W-1:0]        csr_rdata,
  output logic [1:0]                   csr_rresp,

  // Core domain
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         reg_core_rst_n,

  input  logic                         init_done,
  input  logic                         sync_done,
  input  logic                         car_busy,
  input  logic                         window_open,
  input  logic [WAYS-1:0]              lock_ways,
  input  logic [WAYS-1:0]              lock_pend,
  input  logic [WAYS-1:0]              teardown_ways,
  input  logic [24:0]                  car_base,
  input  logic [WAYS-1:0]              car_ways,

  output logic                         base_write,
  output logic                         ways_write,
  output logic [CSR_DATA_W-1:0]        write_data,
  input  logic                         base_reject,
  input  logic                         ways_reject,

  input  logic [BANKS-1:0]             err_corr,
  input  logic [BANKS-1:0]             err_uncorr,
  input  logic [BANKS-1:0]             err_parity,

  output logic [BANKS-1:0]             inj_valid,
  output logic [BANKS-1:0][1:0]        inj_kind,
  input  logic [BANKS-1:0]             inj_ack
);

  localparam logic [CSR_ADDR_W-1:0] ADDR_ID         = 12'h000;
  localparam logic [CSR_ADDR_W-1:0] ADDR_STATUS     = 12'h004;
  localparam logic [CSR_ADDR_W-1:0] ADDR_CAR_BASE   = 12'h010;
  localparam logic [CSR_ADDR_W-1:0] ADDR_CAR_WAYS   = 12'h014;
  localparam logic [CSR_ADDR_W-1:0] ADDR_CAR_STATE  = 12'h018;
  localparam logic [CSR_ADDR_W-1:0] ADDR_ERR_CORR   = 12'h020;
  localparam logic [CSR_ADDR_W-1:0] ADDR_ERR_UNCORR = 12'h024;
  localparam logic [CSR_ADDR_W-1:0] ADDR_ERR_PARITY = 12'h028;
  localparam logic [CSR_ADDR_W-1:0] ADDR_INJECT     = 12'h030;

  localparam logic [CSR_DATA_W-1:0] ID_VALUE = 32'h534B_4C43;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ==========================================================================
  // Register domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Phase toggle
  // --------------------------------------------------------------------------

  logic reg_phase_q;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_phase_q <= 1'b0;
    end else begin
      reg_phase_q <= !reg_phase_q;
    end
  end

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  logic                  awready_q;
  logic                  wready_q;
  logic                  aw_full_q;
  logic                  w_full_q;
  logic [CSR_ADDR_W-1:2] aw_addr_q;
  logic [CSR_DATA_W-1:0] w_data_q;
  logic                  write_pending_q;
  logic                  bvalid_q;
  logic [1:0]            bresp_q;
  logic                  write_reject;

  logic aw_take;
  logic w_take;
  logic b_take;
  logic aw_full_next;
  logic w_full_next;

  assign aw_take      = csr_awvalid && csr_awready;
  assign w_take       = csr_wvalid && csr_wready;
  assign b_take       = bvalid_q && csr_bready;
  assign aw_full_next = (aw_full_q || aw_take) && !b_take;
  assign w_full_next  = (w_full_q || w_take) && !b_take;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      awready_q       <= 1'b0;
      wready_q        <= 1'b0;
      aw_full_q       <= 1'b0;
      w_full_q        <= 1'b0;
      write_pending_q <= 1'b0;
      bvalid_q        <= 1'b0;
      bresp_q         <= RESP_OKAY;
    end else begin
      aw_full_q <= aw_full_next;
      w_full_q  <= w_full_next;
      awready_q <= !aw_full_next && reg_core_rst_n;
      wready_q  <= !w_full_next && reg_core_rst_n;

      if (write_pending_q) begin
        write_pending_q <= 1'b0;
        bvalid_q        <= 1'b1;
        bresp_q         <= write_reject ? RESP_SLVERR : RESP_OKAY;
      end else if (aw_full_q && w_full_q && !bvalid_q) begin
        write_pending_q <= 1'b1;
      end else if (b_take) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (aw_take) begin
      aw_addr_q <= csr_awaddr[CSR_ADDR_W-1:2];
    end
    if (w_take) begin
      w_data_q <= csr_wdata;
    end
  end

  // The reg_clk copy of the core reset leads the core logic by one core
  // cycle, so it is low in every register cycle that ends on a core reset
  // edge. Either reset clears the readies at once.
  assign csr_awready = awready_q && reg_rst_n && reg_core_rst_n;
  assign csr_wready  = wready_q && reg_rst_n && reg_core_rst_n;
  assign csr_bvalid  = bvalid_q;
  assign csr_bresp   = bresp_q;

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic                  arready_q;
  logic                  read_pending_q;
  logic [CSR_ADDR_W-1:2] ar_addr_q;
  logic                  rvalid_q;
  logic [CSR_DATA_W-1:0] rdata_q;
  logic [CSR_DATA_W-1:0] read_value;

  logic ar_take;
  logic r_take;

  assign ar_take = csr_arvalid && csr_arready;
  assign r_take  = rvalid_q && csr_rready;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      arready_q      <= 1'b0;
      read_pending_q <= 1'b0;
      rvalid_q       <= 1'b0;
    end else begin
      read_pending_q <= ar_take;
      arready_q      <= reg_core_rst_n && !ar_take && !read_pending_q && (!rvalid_q || r_take);
      if (read_pending_q) begin
        rvalid_q <= 1'b1;
      end else if (r_take) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (ar_take) begin
      ar_addr_q <= csr_araddr[CSR_ADDR_W-1:2];
    end
    if (read_pending_q) begin
      rdata_q <= read_value;
    end
  end

  assign csr_arready = arready_q && reg_rst_n && reg_core_rst_n;
  assign csr_rvalid  = rvalid_q;
  assign csr_rdata   = rdata_q;
  assign csr_rresp   = RESP_OKAY;

  // ==========================================================================
  // Core domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Register clock phase
  // --------------------------------------------------------------------------

  // The cycle in which the sampled toggle differs from its previous sample
  // is the one that ends on a register clock edge. Two cycles after a core
  // reset both samples are real.
  logic phase_sample_q;
  logic phase_prev_q;
  logic [1:0] phase_warm_q;
  logic reg_edge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_sample_q <= 1'b0;
      phase_prev_q   <= 1'b0;
      phase_warm_q   <= 2'b00;
    end else begin
      phase_sample_q <= reg_phase_q;
      phase_prev_q   <= phase_sample_q;
      phase_warm_q   <= {phase_warm_q[0], 1'b1};
    end
  end

  assign reg_edge = phase_warm_q[1] && (phase_sample_q != phase_prev_q);

  // --------------------------------------------------------------------------
  // Write strobes
  // --------------------------------------------------------------------------

  logic write_strobe;
  logic counter_clear_corr;
  logic counter_clear_uncorr;
  logic counter_clear_parity;
  logic inject_write;

  assign write_strobe = write_pending_q && reg_edge;
  assign write_data   = w_data_q;

  assign base_write           = write_strobe && aw_addr_q == ADDR_CAR_BASE[11:2];
  assign ways_write           = write_strobe && aw_addr_q == ADDR_CAR_WAYS[11:2];
  assign counter_clear_corr   = write_strobe && aw_addr_q == ADDR_ERR_CORR[11:2];
  assign counter_clear_uncorr = write_strobe && aw_addr_q == ADDR_ERR_UNCORR[11:2];
  assign counter_clear_parity = write_strobe && aw_addr_q == ADDR_ERR_PARITY[11:2];
  assign inject_write         = write_strobe && aw_addr_q == ADDR_INJECT[11:2];

  // Sampled by the register domain at the edge that ends the strobe cycle
  assign write_reject = rst_n && ((base_write && base_reject) || (ways_write && ways_reject));

  // --------------------------------------------------------------------------
  // Error counters
  // --------------------------------------------------------------------------

  logic [BANKS-1:0] corr_q;
  logic [BANKS-1:0] uncorr_q;
  logic [BANKS-1:0] parity_q;
  logic [3:0]       ones_corr_q;
  logic [3:0]       ones_uncorr_q;
  logic [3:0]       ones_parity_q;
  logic [15:0]      count_corr_q;
  logic [15:0]      count_uncorr_q;
  logic [15:0]      count_parity_q;

  function automatic logic [3:0] ones(input logic [BANKS-1:0] events);
    logic [3:0] total;
    total = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      total = total + 4'(events[bank]);
    end
    return total;
  endfunction

  function automatic logic [15:0] count_next(
    input logic [15:0] count,
    input logic [3:0]  events,
    input logic        clear
  );
    logic [16:0] total;
    total = clear ? 17'(events) : 17'(count) + 17'(events);
    return total[16] ? 16'hFFFF : total[15:0];
  endfunction

  // The events of a cycle are summed in a register of their own before
  // they are added, so the sum and the saturating add take a cycle each.
  // Events in that register at a clear count after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_q         <= '0;
      uncorr_q       <= '0;
      parity_q       <= '0;
      ones_corr_q    <= '0;
      ones_uncorr_q  <= '0;
      ones_parity_q  <= '0;
      count_corr_q   <= '0;
      count_uncorr_q <= '0;
      count_parity_q <= '0;
    end else begin
      corr_q         <= err_corr;
      uncorr_q       <= err_uncorr;
      parity_q       <= err_parity;
      ones_corr_q    <= ones(corr_q);
      ones_uncorr_q  <= ones(uncorr_q);
      ones_parity_q  <= ones(parity_q);
      count_corr_q   <= count_next(count_corr_q, ones_corr_q, counter_clear_corr);
      count_uncorr_q <= count_next(count_uncorr_q, ones_uncorr_q, counter_clear_uncorr);
      count_parity_q <= count_next(count_parity_q, ones_parity_q, counter_clear_parity);
    end
  end

  // --------------------------------------------------------------------------
  // Error injection
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]      inj_pend_q;
  logic [BANKS-1:0][1:0] inj_kind_q;
  logic [1:0]            arm_q;
  logic [1:0][2:0]       arm_bank_q;
  logic [1:0][1:0]       arm_kind_q;
  logic [2:0]            inject_bank;
  logic [1:0]            inject_kind;

  assign inject_bank = write_data[2:0];
  assign inject_kind = write_data[5:4];

  // The write passes two registers before it arms its bank, because the
  // register logic sits at the south-east corner and the per-bank
  // registers stand next to banks up to 700 um away.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_q <= '0;
    end else begin
      arm_q <= {arm_q[0], inject_write && inject_kind != 2'd3};
    end
  end

  always_ff @(posedge clk) begin
    arm_bank_q <= {arm_bank_q[0], inject_bank};
    arm_kind_q <= {arm_kind_q[0], inject_kind};
  end

  // The per-bank registers take the core reset from a copy for each bank
  // column, loaded from the same source as rst_n, so the two are equal at
  // every edge.
  logic [BANKS/2-1:0] inject_rst_n;

  always_ff @(posedge clk) begin
    inject_rst_n <= {(BANKS / 2){reg_core_rst_n}};
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!inject_rst_n[bank % (BANKS / 2)]) begin
        inj_pend_q[bank] <= 1'b0;
        inj_kind_q[bank] <= '0;
      end else if (arm_q[1] && arm_bank_q[1] == 3'(bank)) begin
        inj_pend_q[bank] <= 1'b1;
        inj_kind_q[bank] <= arm_kind_q[1];
      end else if (inj_ack[bank]) begin
        inj_pend_q[bank] <= 1'b0;
      end
    end
  end

  assign inj_valid = inj_pend_q;
  assign inj_kind  = inj_kind_q;

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------

  // Core registers are read with no synchronizer. The clocks are
  // synchronous, and the path is timed from the core edge before the
  // register edge.
  always_comb begin
    read_value = '0;
    case (ar_addr_q)
      ADDR_ID[11:2]:         read_value = ID_VALUE;
      ADDR_STATUS[11:2]:     read_value = {28'd0, sync_done, window_open, car_busy, init_done};
      ADDR_CAR_BASE[11:2]:   read_value = {7'd0, car_base};
      ADDR_CAR_WAYS[11:2]:   read_value = {24'd0, car_ways};
      ADDR_CAR_STATE[11:2]:  read_value = {8'd0, teardown_ways, lock_pend, lock_ways};
      ADDR_ERR_CORR[11:2]:   read_value = {16'd0, count_corr_q};
      ADDR_ERR_UNCORR[11:2]: read_value = {16'd0, count_uncorr_q};
      ADDR_ERR_PARITY[11:2]: read_value = {16'd0, count_parity_q};
      default:               read_value = '0;
    endcase
  end

endmodule
