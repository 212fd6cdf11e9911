// ============================================================================
// llc_tb.sv : self-checking testbench of the cache slice
// ============================================================================

`timescale 1ns/1ps

module llc_tb;

  import llc_ref_pkg::*;

  // Line buffers per bank, the package's LB_ENTRIES
  localparam int LB_ENTRIES = 2;

  // CSR offsets
  localparam bit [11:0] CSR_ID         = 12'h000;
  localparam bit [11:0] CSR_STATUS     = 12'h004;
  localparam bit [11:0] CSR_CAR_BASE   = 12'h010;
  localparam bit [11:0] CSR_CAR_WAYS   = 12'h014;
  localparam bit [11:0] CSR_CAR_STATE  = 12'h018;
  localparam bit [11:0] CSR_ERR_CORR   = 12'h020;
  localparam bit [11:0] CSR_ERR_UNCORR = 12'h024;
  localparam bit [11:0] CSR_ERR_PARITY = 12'h028;
  localparam bit [11:0] CSR_INJECT     = 12'h030;

  localparam bit [1:0] OKAY   = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  // ==========================================================================
  // Ports of the slice
  // ==========================================================================

  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;

  logic         req_valid;
  logic         req_ready;
  logic         req_op;
  logic [7:0]   req_id;
  logic [36:0]  req_addr;
  logic [255:0] req_wdata;
  logic         req_last;

  logic         rsp_valid;
  logic         rsp_ready;
  logic [7:0]   rsp_id;
  logic [1:0]   rsp_status;
  logic [255:0] rsp_data;
  logic         rsp_last;

  logic         snp_valid;
  logic         snp_ready;
  logic         snp_op;
  logic [36:0]  snp_addr;
  logic         snp_rsp_valid;
  logic         snp_rsp_ready;
  logic [1:0]   snp_rsp_status;

  logic         mem_rd_valid;
  logic         mem_rd_ready;
  logic [36:0]  mem_rd_addr;
  logic [4:0]   mem_rd_tag;
  logic         mem_fill_valid;
  logic         mem_fill_ready;
  logic [4:0]   mem_fill_tag;
  logic [255:0] mem_fill_data;
  logic         mem_fill_last;
  logic         mem_fill_err;
  logic         mem_wb_valid;
  logic         mem_wb_ready;
  logic [36:0]  mem_wb_addr;
  logic [255:0] mem_wb_data;
  logic         mem_wb_last;
  logic         mem_sync_valid;
  logic         mem_sync_ready;

  logic         csr_awvalid;
  logic         csr_awready;
  logic [11:0]  csr_awaddr;
  logic         csr_wvalid;
  logic         csr_wready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_bvalid;
  logic         csr_bready;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid;
  logic         csr_arready;
  logic [11:0]  csr_araddr;
  logic         csr_rvalid;
  logic         csr_rready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;

  logic         xbus_in_valid;
  logic [511:0] xbus_in_data;
  logic         xbus_out_valid;
  logic [511:0] xbus_out_data;

  logic         scan_en;
  logic [47:0]  scan_in;
  logic [47:0]  scan_out;

  llc_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_op         (req_op),
    .req_id         (req_id),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_last       (req_last),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_id         (rsp_id),
    .rsp_status     (rsp_status),
    .rsp_data       (rsp_data),
    .rsp_last       (rsp_last),
    .snp_valid      (snp_valid),
    .snp_ready      (snp_ready),
    .snp_op         (snp_op),
    .snp_addr       (snp_addr),
    .snp_rsp_valid  (snp_rsp_valid),
    .snp_rsp_ready  (snp_rsp_ready),
    .snp_rsp_status (snp_rsp_status),
    .mem_rd_valid   (mem_rd_valid),
    .mem_rd_ready   (mem_rd_ready),
    .mem_rd_addr    (mem_rd_addr),
    .mem_rd_tag     (mem_rd_tag),
    .mem_fill_valid (mem_fill_valid),
    .mem_fill_ready (mem_fill_ready),
    .mem_fill_tag   (mem_fill_tag),
    .mem_fill_data  (mem_fill_data),
    .mem_fill_last  (mem_fill_last),
    .mem_fill_err   (mem_fill_err),
    .mem_wb_valid   (mem_wb_valid),
    .mem_wb_ready   (mem_wb_ready),
    .mem_wb_addr    (mem_wb_addr),
    .mem_wb_data    (mem_wb_data),
    .mem_wb_last    (mem_wb_last),
    .mem_sync_valid (mem_sync_valid),
    .mem_sync_ready (mem_sync_ready),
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
    .xbus_in_valid  (xbus_in_valid),
    .xbus_in_data   (xbus_in_data),
    .xbus_out_valid (xbus_out_valid),
    .xbus_out_data  (xbus_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  llc_ref      model;
  string       test_name;
  string       next_name   = "";
  int          part        = 0;
  longint      part_start  = 0;
  int unsigned seed        = 0;
  real         period_ns;
  longint      cyc         = 0;
  int          errors      = 0;
  longint      cycle_limit = 0;
  event        tick;
  bit          trace       = 0;

  // Percentages for readiness and gaps of the bench side
  int rsp_ready_pct;
  int rsp_burst_pct;
  int rd_ready_pct;
  int wb_ready_pct;
  int fill_gap_pct;
  int snp_rsp_ready_pct;
  int csr_ready_pct;
  int external_write_pct;
  int fill_latency_min;
  int fill_latency_max;
  int sync_delay_max;
  int request_age_limit;

  // Forced stalls set by tests
  bit rsp_block;
  bit wb_block;
  bit sync_block;
  bit snp_rsp_block;

  // Bench-side settings at the start of a test
  function automatic void bench_defaults();
    rsp_ready_pct      = 100;
    rsp_burst_pct      = 0;
    rd_ready_pct       = 100;
    wb_ready_pct       = 100;
    fill_gap_pct       = 0;
    snp_rsp_ready_pct  = 100;
    csr_ready_pct      = 100;
    external_write_pct = 0;
    fill_latency_min   = 12;
    fill_latency_max   = 30;
    sync_delay_max     = 6;
    request_age_limit  = 3000;
    rsp_block          = 0;
    wb_block           = 0;
    sync_block         = 0;
    snp_rsp_block      = 0;
    evictions_allowed  = 0;
    wb_beat_budget     = -1;
    flush_only         = 0;
    car_transition     = 0;
    slot_watch         = 0;
    measure_on         = 0;
    fill_hold_line.delete();
    fill_fail_line.delete();
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cyc, message);
    errors++;
    if (errors >= 12) begin
      $display("stopped after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string hex_addr(addr_t addr);
    return $sformatf("%010h", addr);
  endfunction

  // ==========================================================================
  // Clock and cycle loop
  // ==========================================================================

  // Everything the bench observes is sampled shortly before the rising edge
  // and everything it drives changes at the falling edge, so that RTL and
  // netlists see the same order of events.
  localparam real SAMPLE_LEAD = 0.05;

  bit rst_cmd     = 0;
  bit reg_rst_cmd = 0;

  initial begin
    bench_defaults();
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("next=%s", next_name));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    model = new(seed ^ test_seed(test_name));
    clk       = 0;
    reg_clk   = 0;
    rst_n     = 0;
    reg_rst_n = 0;
    rst_cmd     = 0;
    reg_rst_cmd = 0;
    cyc       = 0;
    foreach (id_busy[i]) id_busy[i] = 0;
    ready_parity     = -1;
    last_new_request = -10;
    port_ready_low   = -1;
    port_was_idle    = 0;
    sync_wait        = 0;
    sync_pending     = 1;
    sweep_until      = 1 << 30;
    cycle_limit      = 60000;
    model.car_base   = base_of_tag_region();
    idle_inputs();
    forever begin
      #(period_ns / 2.0 - SAMPLE_LEAD);
      sample_edge();
      -> tick;
      #(SAMPLE_LEAD);
      clk     = 1;
      reg_clk = ~reg_clk;
      #(period_ns / 2.0);
      clk = 0;
      drive_inputs();
    end
  end

  function automatic int unsigned test_seed(string name);
    int unsigned value = 32'h811C_9DC5;
    for (int i = 0; i < name.len(); i++) value = (value ^ name[i]) * 32'h0100_0193;
    return value;
  endfunction

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  bit [2:0] core_samples      = '1;
  bit [2:0] reg_samples       = '1;
  bit       core_in_reset     = 0;
  bit       reg_in_reset      = 0;
  bit       core_first_edge   = 0;
  bit       reg_first_edge    = 0;
  bit       core_quiet        = 0;
  bit       reg_quiet         = 0;
  bit       core_up           = 0;
  bit       reg_up            = 0;
  longint   sweep_until       = 1 << 30;
  bit       port_up           = 0;
  bit       sync_pending      = 1;
  bit       sync_seen_high    = 0;
  longint   sync_deadline     = 0;
  int       ready_parity      = -1;

  // Reset edges follow the table under Clocks and resets in the slice
  // interface. Each reset input is sampled at reg_clk edges, newest in bit 0.
  // The clk edge at reg_clk edge n and the one after it are core reset edges
  // when rst_n was low at reg_clk edge n-2, and the register domain takes the
  // same rule at reg_clk edges alone. An input counts as high before its
  // first sample, so after power-up the first reset edge is reg_clk edge e+2.
  function automatic void track_core_reset();
    bit was_in_reset;
    was_in_reset    = core_in_reset;
    if (!reg_clk) core_samples = {core_samples[1:0], rst_n};
    core_in_reset   = !core_samples[2];
    core_first_edge = core_in_reset && !was_in_reset;
    core_quiet      = core_in_reset && !core_first_edge;
    if (core_in_reset) port_up = 0;
    if (core_in_reset && reg_clk && core_samples[1]) begin
      if (trace) $display("%0d last core reset edge", cyc);
      sweep_until   = cyc + 120;
      sync_deadline = cyc + 300;
      port_up       = 0;
      ready_parity  = -1;
    end
  endfunction

  function automatic void core_reset_begins();
    if (trace) $display("%0d first core reset edge", cyc);
    model.core_reset();
    foreach (id_busy[i]) id_busy[i] = queued_id[i];
    if (request_active && !request_beat1) id_busy[request_now.id] = 1;
    due_id.delete();
    snoop_open.delete();
    if (request_beat1) begin
      request_active = 0;
      request_beat1  = 0;
    end
    response_in_line = 0;
    write_beat_pending = 0;
    sync_pending   = 1;
    sync_seen_high = 0;
    prev_rsp_hold  = 0;
    prev_snp_hold  = 0;
    prev_rd_hold   = 0;
    prev_wb_hold   = 0;
    wb_first_half  = 0;
  endfunction

  function automatic void track_reg_reset();
    bit was_in_reset;
    reg_samples    = {reg_samples[1:0], reg_rst_n};
    was_in_reset   = reg_in_reset;
    reg_in_reset   = !reg_samples[2];
    reg_first_edge = reg_in_reset && !was_in_reset;
    reg_quiet      = reg_in_reset && !reg_first_edge;
  endfunction

  function automatic void check_reset_outputs();
    if (core_in_reset) begin
      if (req_ready)      fail("req_ready high in a core reset cycle");
      if (snp_ready)      fail("snp_ready high in a core reset cycle");
      if (mem_fill_ready) fail("mem_fill_ready high in a core reset cycle");
    end
    if (core_quiet) begin
      if (rsp_valid)      fail("rsp_valid high in a core reset cycle");
      if (snp_rsp_valid)  fail("snp_rsp_valid high in a core reset cycle");
      if (mem_rd_valid)   fail("mem_rd_valid high in a core reset cycle");
      if (mem_wb_valid)   fail("mem_wb_valid high in a core reset cycle");
    end
    if (cyc <= sweep_until) begin
      if (req_ready) fail("req_ready high during the tag initialization");
      if (snp_ready) fail("snp_ready high during the tag initialization");
    end
    if (!core_in_reset && cyc > sweep_until && req_ready) port_up = 1;
  endfunction

  // ==========================================================================
  // Request port
  // ==========================================================================

  typedef struct {
    bit     write;
    bit [7:0] id;
    addr_t  addr;
    line_t  data;
    int     gap;
  } request_item_t;

  request_item_t request_queue [$];
  request_item_t request_now;
  bit     request_active     = 0;
  bit     request_beat1      = 0;
  bit     write_beat_pending = 0;
  longint write_beat0_edge   = 0;
  longint last_new_request   = -10;
  bit     id_busy [256]      = '{default: 0};
  bit     queued_id [256]    = '{default: 0};
  int     id_next            = 0;
  int     requests_done      = 0;
  int     responses_done     = 0;
  bit     slot_watch         = 0;
  longint slot_times [$];

  function automatic void drive_request();
    if (!request_active && request_queue.size() > 0
        && cyc + 1 >= last_new_request + request_queue[0].gap
        && !(request_queue[0].write && snoop_active && snoop_now.addr == request_queue[0].addr)) begin
      request_now    = request_queue.pop_front();
      queued_id[request_now.id] = 0;
      request_active = 1;
      request_beat1  = 0;
    end
    if (request_active && !request_beat1) begin
      req_valid = 1;
      req_op    = request_now.write;
      req_id    = request_now.id;
      req_addr  = request_now.addr;
      req_wdata = request_now.write ? request_now.data[255:0] : random_beat();
      req_last  = !request_now.write;
    end else if (request_active) begin
      req_valid = 1;
      req_op    = model.rand32() % 2;
      req_id    = model.rand32();
      req_addr  = random_addr();
      req_wdata = request_now.data[511:256];
      req_last  = 1;
    end else begin
      req_valid = 0;
      req_op    = model.rand32() % 2;
      req_id    = model.rand32();
      req_addr  = random_addr();
      req_wdata = random_beat();
      req_last  = model.rand32() % 2;
    end
  endfunction

  function automatic void sample_request();
    request_t r;
    bit clean;

    if (write_beat_pending && cyc == write_beat0_edge + 1 && !core_in_reset) begin
      if (!req_ready) fail("req_ready low in the cycle after a first write beat");
    end

    // Slot phase of new requests
    if (req_ready && !core_in_reset && !(write_beat_pending && cyc == write_beat0_edge + 1)) begin
      if (ready_parity < 0) ready_parity = int'(cyc % 2);
      else if (ready_parity != int'(cyc % 2)) fail("req_ready high outside the lookup phase");
    end

    if (!(req_valid && req_ready)) return;

    if (request_beat1) begin
      request_active     = 0;
      request_beat1      = 0;
      write_beat_pending = 0;
      return;
    end

    if (cyc - last_new_request < 2) fail("two new requests taken within one slot");
    last_new_request = cyc;
    requests_done++;
    if (slot_watch) slot_times.push_back(cyc);
    clean = port_was_idle > port_ready_low;
    r = model.accept(request_now.write, request_now.id, request_now.addr, request_now.data, cyc, clean);
    if (trace) $display("%0d request id %0h %s %s hit %0d miss %0d access %0d", cyc, r.id, r.write ? "write" : "read",
                        hex_addr(r.addr), r.known_hit, r.known_miss, r.access);
    mark_snoops_disturbed(request_now.addr);
    foreach (snoop_open[i])
      if (snoop_open[i].addr == request_now.addr && snoop_open[i].op) model.open_requests[request_now.id].snooped = 1;
    if (r.known_hit && clean) due_id[cyc + 9] = request_now.id;
    if (request_now.write) begin
      request_beat1      = 1;
      write_beat_pending = 1;
      write_beat0_edge   = cyc;
    end else begin
      request_active = 0;
    end
  endfunction

  // ==========================================================================
  // Response port
  // ==========================================================================

  int         due_id [longint];
  longint     port_ready_low   = -1;
  longint     port_was_idle    = 0;
  bit         response_in_line = 0;
  bit [7:0]   response_line_id = 0;
  bit         prev_rsp_hold    = 0;
  bit [7:0]   prev_rsp_id      = 0;
  bit [1:0]   prev_rsp_status  = 0;
  bit [255:0] prev_rsp_data    = 0;
  bit         prev_rsp_last    = 0;
  bit         rsp_burst_low    = 0;
  bit         measure_on       = 0;
  longint     measure_starts [$];
  int         hits_checked     = 0;

  function automatic void drive_response_ready();
    if (rsp_block) begin
      rsp_ready = 0;
    end else if (rsp_burst_pct > 0) begin
      if (model.chance(rsp_burst_low ? 20 : rsp_burst_pct / 4)) rsp_burst_low = !rsp_burst_low;
      rsp_ready = !rsp_burst_low;
    end else begin
      rsp_ready = model.chance(rsp_ready_pct);
    end
  endfunction

  // Status expected on one beat
  function automatic bit [1:0] beat_status(request_t r, int beat);
    if (r.access == ACCESS_ERROR) return 2'b11;
    if (r.write) return 2'b00;
    if (r.fill_error) return 2'b10;
    if (beat == 0 && r.error_kind == ERROR_SINGLE) return 2'b01;
    if (beat == 0 && r.error_kind == ERROR_DOUBLE) return 2'b10;
    return 2'b00;
  endfunction

  function automatic bit status_ok_for(request_t r, int beat, bit [1:0] status);
    return status == beat_status(r, beat);
  endfunction

  function automatic void sample_response();
    request_t r;
    bit [7:0] id;
    bit exact;

    if (!rsp_ready) port_ready_low = cyc;
    else if (!rsp_valid) port_was_idle = cyc;

    // Exact hit latency
    if (due_id.exists(cyc)) begin
      id = due_id[cyc];
      due_id.delete(cyc);
      if (model.open_requests.exists(id)) begin
        r = model.open_requests[id];
        exact = r.known_hit && r.port_clean && port_ready_low < r.handshake && !r.first_beat_done;
        if (exact && !(rsp_valid && rsp_id == id && !response_in_line))
          fail($sformatf("hit id %0h addr %s taken at %0d not answered 9 cycles later",
                         id, hex_addr(r.addr), r.handshake));
        if (exact) hits_checked++;
      end
    end

    // Payload stability
    if (prev_rsp_hold && !core_quiet) begin
      if (!rsp_valid) fail("rsp_valid dropped before the transfer");
      else if (rsp_id != prev_rsp_id || rsp_status != prev_rsp_status || rsp_data != prev_rsp_data
               || rsp_last != prev_rsp_last)
        fail("response payload changed while waiting for rsp_ready");
    end
    prev_rsp_hold   = rsp_valid && !rsp_ready;
    prev_rsp_id     = rsp_id;
    prev_rsp_status = rsp_status;
    prev_rsp_data   = rsp_data;
    prev_rsp_last   = rsp_last;

    if (!(rsp_valid && rsp_ready) || core_quiet) return;
    if (trace) $display("%0d response id %0h status %b last %0d data %h", cyc, rsp_id, rsp_status, rsp_last, rsp_data[63:0]);

    // Second beat of a read
    if (response_in_line) begin
      response_in_line = 0;
      if (rsp_id != response_line_id) begin
        fail($sformatf("response id %0h between the beats of id %0h", rsp_id, response_line_id));
        return;
      end
      r = model.open_requests[rsp_id];
      if (!rsp_last) fail($sformatf("second beat of id %0h without rsp_last", rsp_id));
      check_beat(r, 1);
      finish_request(r, rsp_status == 2'b10 || r.first_status == 2'b10);
      return;
    end

    if (!model.open_requests.exists(rsp_id)) begin
      fail($sformatf("response with id %0h and no open request", rsp_id));
      return;
    end
    r = model.open_requests[rsp_id];

    // Latency
    exact = r.known_hit && r.port_clean && port_ready_low < r.handshake;
    if (exact && cyc != r.handshake + 9)
      fail($sformatf("hit id %0h addr %s answered after %0d cycles", rsp_id, hex_addr(r.addr),
                     cyc - r.handshake));
    if (r.access != ACCESS_ERROR && cyc < r.handshake + 9)
      fail($sformatf("id %0h answered after %0d cycles", rsp_id, cyc - r.handshake));
    if (r.known_miss && !r.write && !r.fill_done && r.access == ACCESS_ORDINARY)
      fail($sformatf("read miss id %0h addr %s answered with no fill", rsp_id, hex_addr(r.addr)));
    if (measure_on) measure_starts.push_back(cyc);

    if (r.write) begin
      if (!rsp_last) fail($sformatf("write response id %0h without rsp_last", rsp_id));
      if (rsp_data != 0) fail($sformatf("response id %0h carries data", rsp_id));
      if (!status_ok_for(r, 0, rsp_status))
        fail($sformatf("response id %0h status %b", rsp_id, rsp_status));
      finish_request(r, 0);
      return;
    end

    if (rsp_last) fail($sformatf("first beat of read id %0h with rsp_last", rsp_id));
    model.open_requests[rsp_id].first_beat_done = 1;
    model.open_requests[rsp_id].first_status    = rsp_status;
    r = model.open_requests[rsp_id];
    check_beat(r, 0);
    response_in_line = 1;
    response_line_id = rsp_id;
  endfunction

  // Lines written while an injection was armed, and those read back with it
  bit    inject_open [addr_t];
  addr_t inject_seen [$];

  function automatic void check_beat(request_t r, int beat);
    bit [255:0] expected;
    expected = r.expect_data[256*beat +: 256];
    if (beat == 0 && rsp_status == 2'b01 && r.error_kind == ERROR_NONE && inject_open.exists(r.addr)) begin
      inject_open.delete(r.addr);
      inject_seen.push_back(r.addr);
      corr_expected++;
      if (rsp_data != expected)
        fail($sformatf("read id %0h addr %s corrected beat %h expected %h", r.id, hex_addr(r.addr),
                       rsp_data[63:0], expected[63:0]));
      return;
    end
    if (!status_ok_for(r, beat, rsp_status)) begin
      fail($sformatf("read id %0h addr %s beat %0d status %b, expected %b", r.id, hex_addr(r.addr), beat,
                     rsp_status, beat_status(r, beat)));
      return;
    end
    if (rsp_status == 2'b11) begin
      if (rsp_data != 0) fail($sformatf("access error id %0h carries data", r.id));
      return;
    end
    if (rsp_status == 2'b10) return;
    if (r.has_alt && (beat == 0 ? rsp_data == r.alt_data[255:0] : r.took_alt) && rsp_data == r.alt_data[256*beat +: 256]) begin
      model.open_requests[r.id].took_alt = 1;
      return;
    end
    if (rsp_data != expected)
      fail($sformatf("read id %0h addr %s beat %0d data %h expected %h", r.id, hex_addr(r.addr), beat,
                     rsp_data[63:0], expected[63:0]));
  endfunction

  function automatic void finish_request(request_t r, bit data_error);
    if (!r.write && r.access == ACCESS_ORDINARY && !r.fill_error) begin
      if (r.error_kind == ERROR_SINGLE) corr_expected++;
      if (r.error_kind == ERROR_DOUBLE) uncorr_expected++;
    end
    model.complete(r.id, data_error, cyc);
    id_busy[r.id] = 0;
    responses_done++;
  endfunction

  // ==========================================================================
  // Snoop port
  // ==========================================================================

  typedef struct {
    bit     op;
    addr_t  addr;
    longint handshake;
    bit     check_memory;
    bit     no_requests;
    bit     reads_at_memory;
    bit     disturbed;
    line_state_e known;
    longint wb_before;
  } snoop_t;

  typedef struct {
    bit     op;
    addr_t  addr;
  } snoop_item_t;

  snoop_item_t snoop_queue [$];
  snoop_item_t snoop_now;
  bit          snoop_active = 0;
  snoop_t      snoop_open [$];
  bit       prev_snp_hold   = 0;
  bit [1:0] prev_snp_status = 0;
  int       snoops_done     = 0;

  function automatic void drive_snoop();
    // The fabric never snoops a line while a core write to it is in flight
    if (!snoop_active && snoop_queue.size() > 0 && !write_in_flight(snoop_queue[0].addr)) begin
      snoop_now    = snoop_queue.pop_front();
      snoop_active = 1;
    end
    snp_valid = snoop_active;
    snp_op    = snoop_active ? snoop_now.op : model.rand32() % 2;
    snp_addr  = snoop_active ? snoop_now.addr : random_addr();
    snp_rsp_ready = !snp_rsp_block && model.chance(snp_rsp_ready_pct);
  endfunction

  function automatic bit write_in_flight(addr_t addr);
    if (request_active && request_now.write && request_now.addr == addr) return 1;
    return model.writes_open_to(addr);
  endfunction

  function automatic void mark_snoops_disturbed(addr_t addr);
    foreach (snoop_open[i]) if (snoop_open[i].addr == addr) snoop_open[i].disturbed = 1;
  endfunction

  function automatic void sample_snoop();
    snoop_t s;
    addr_t  addr;
    line_state_e st;

    if (prev_snp_hold && !core_quiet) begin
      if (!snp_rsp_valid) fail("snp_rsp_valid dropped before the transfer");
      else if (snp_rsp_status != prev_snp_status) fail("snoop status changed while waiting");
    end
    prev_snp_hold   = snp_rsp_valid && !snp_rsp_ready;
    prev_snp_status = snp_rsp_status;

    if (core_quiet) return;

    // Response first, so that a snoop taken in the same cycle queues behind
    if (snp_rsp_valid && snp_rsp_ready) begin
      if (snoop_open.size() == 0) begin
        fail("snoop response with no open snoop");
      end else begin
        s = snoop_open.pop_front();
        if (trace) $display("%0d snoop response %s status %b", cyc, hex_addr(s.addr), snp_rsp_status);
        finish_snoop(s);
      end
    end

    if (snp_valid && snp_ready) begin
      addr = snoop_now.addr;
      snoop_active = 0;
      if (trace) $display("%0d snoop %0d %s", cyc, snoop_now.op, hex_addr(addr));
      model.snoop_meets_requests(addr, cyc, snoop_now.op);
      s.op        = snoop_now.op;
      s.addr      = addr;
      s.handshake = cyc;
      s.disturbed = 0;
      s.no_requests     = model.requests_to(addr) == 0;
      s.reads_at_memory = model.reads_at_memory_only(addr);
      s.check_memory = !model.writes_open_to(addr) && !model.is_window(addr)
                       && !(model.ever_injected.exists(addr));
      st = model.line_state(addr);
      s.known = LINE_UNKNOWN;
      if (s.no_requests && model.snoop_quiet(addr, cyc)) begin
        if (st == LINE_ABSENT) s.known = LINE_ABSENT;
        if (st == LINE_PRESENT && cyc >= model.present_from[addr]) s.known = LINE_PRESENT;
      end
      if (model.is_window(addr)) s.known = LINE_UNKNOWN;
      s.wb_before = 0;
      if (wb_count.exists(addr)) s.wb_before = wb_count[addr];
      if (!model.snoops_open.exists(addr)) model.snoops_open[addr] = 0;
      model.snoops_open[addr]++;
      model.touched[addr] = 1;
      snoop_open.push_back(s);
      if (s.op) begin
        foreach (memory_reads[i]) if (memory_reads[i].addr == addr) memory_reads[i].snooped = 1;
        if (fill_active && fill_now.addr == addr) fill_now.snooped = 1;
      end
    end
  endfunction

  function automatic void finish_snoop(snoop_t s);
    bit written_back;
    bit [1:0] status;
    status = snp_rsp_status;
    snoops_done++;
    if (model.snoops_open.exists(s.addr)) model.snoops_open[s.addr]--;
    model.snoop_last[s.addr] = cyc;
    written_back = wb_count.exists(s.addr) && wb_count[s.addr] > s.wb_before
                   || wb_done_at.exists(s.addr) && wb_done_at[s.addr] >= s.handshake - 8;

    if (status == 2'b11) fail($sformatf("snoop of %s answered with status 11", hex_addr(s.addr)));
    if (status == 2'b10 && !written_back)
      fail($sformatf("snoop of %s answered dirty with no writeback before it", hex_addr(s.addr)));
    if (s.check_memory && !s.disturbed && model.memory_line(s.addr) != model.golden_line(s.addr))
      fail($sformatf("snoop of %s answered %b but memory holds stale data", hex_addr(s.addr), status));
    if (s.disturbed) s.known = LINE_UNKNOWN;
    if (s.known == LINE_ABSENT && status != 2'b00)
      fail($sformatf("snoop of absent line %s answered %b", hex_addr(s.addr), status));
    if (s.known == LINE_PRESENT && status == 2'b00)
      fail($sformatf("snoop of present line %s answered absent", hex_addr(s.addr)));

    if (s.disturbed || model.is_window(s.addr)) begin
      if (model.state.exists(s.addr) && model.state[s.addr] != LINE_ABSENT)
        model.state[s.addr] = LINE_UNKNOWN;
      return;
    end
    if (!s.op) return;
    if (s.no_requests || s.reads_at_memory) begin
      model.forget_line(s.addr);
      model.invalidate_reads(s.addr);
    end else if (model.state.exists(s.addr)) begin
      model.state[s.addr] = LINE_UNKNOWN;
    end

    // Another agent may now write the line. Reads that had not reached
    // memory at the snoop may return either value.
    if (external_write_pct > 0 && s.check_memory && !model.writes_open_to(s.addr)
        && model.error_kind_of(s.addr) == ERROR_NONE && model.chance(external_write_pct))
      model.external_write(s.addr, model.rand_line());
  endfunction

  // ==========================================================================
  // Memory side
  // ==========================================================================

  typedef struct {
    bit [4:0] tag;
    addr_t    addr;
    line_t    data;
    longint   due;
    bit       error;
    bit       error_beat;
    bit       hold;
    bit       snooped;
  } memory_read_t;

  memory_read_t memory_reads [$];
  bit           fill_active = 0;
  memory_read_t fill_now;
  bit fill_beat       = 0;
  bit fill_shown      = 0;
  bit fill_shown_beat = 0;
  int wb_beat_budget  = -1;
  bit tag_busy [32]   = '{default: 0};
  bit fill_fail_line [addr_t];
  bit fill_hold_line [addr_t];
  int sync_wait       = 0;

  bit         wb_first_half     = 0;
  addr_t      wb_half_addr;
  bit [255:0] wb_half_data      = 0;
  longint     wb_done_at [addr_t];
  int         wb_count [addr_t];
  addr_t      wb_order [$];
  bit         prev_rd_hold      = 0;
  longint     rd_shown_at       = 0;
  bit [41:0]  prev_rd_payload   = 0;
  bit         prev_wb_hold      = 0;
  bit [293:0] prev_wb_payload   = 0;
  bit         evictions_allowed = 0;
  int         memory_reads_done = 0;
  int         writebacks_done   = 0;

  function automatic void drive_memory();
    int pick;
    int eligible [$];

    mem_rd_ready   = model.chance(rd_ready_pct);
    mem_wb_ready   = !wb_block && wb_beat_budget != 0 && model.chance(wb_ready_pct);
    mem_sync_ready = 0;
    if (mem_sync_valid_seen && sync_wait <= 0 && !sync_block) mem_sync_ready = 1;

    // Fills
    if (!fill_active && !model.chance(fill_gap_pct)) begin
      foreach (memory_reads[i]) begin
        if (memory_reads[i].due <= cyc && !memory_reads[i].hold) eligible.push_back(i);
      end
      if (eligible.size() > 0) begin
        pick        = eligible[model.rand32() % eligible.size()];
        fill_now    = memory_reads[pick];
        memory_reads.delete(pick);
        fill_active = 1;
        fill_beat   = 0;
        fill_shown  = 0;
      end
    end
    if (fill_active && fill_shown && fill_shown_beat == fill_beat) begin
      // payload held until mem_fill_ready
    end else if (fill_active && !(fill_beat && model.chance(fill_gap_pct))) begin
      bit beat_error;
      beat_error      = fill_now.error && (fill_now.error_beat == fill_beat);
      mem_fill_valid  = 1;
      mem_fill_tag    = fill_now.tag;
      mem_fill_data   = beat_error ? random_beat() : fill_now.data[256*fill_beat +: 256];
      mem_fill_last   = fill_beat;
      mem_fill_err    = beat_error;
      fill_shown      = 1;
      fill_shown_beat = fill_beat;
    end else begin
      mem_fill_valid = 0;
      mem_fill_tag   = model.rand32();
      mem_fill_data  = random_beat();
      mem_fill_last  = model.rand32() % 2;
      mem_fill_err   = model.rand32() % 2;
      fill_shown     = 0;
    end
  endfunction

  bit mem_sync_valid_seen = 0;
  bit sync_in_reset       = 0;

  function automatic void sample_memory();
    addr_t addr;
    line_t line;

    // Stability of the slice's memory-side requests
    if (prev_rd_hold && !core_quiet) begin
      if (!mem_rd_valid) fail("mem_rd_valid dropped before the transfer");
      else if ({mem_rd_addr, mem_rd_tag} != prev_rd_payload) fail("mem_rd payload changed while waiting");
    end
    if (mem_rd_valid && !prev_rd_hold) begin
      rd_shown_at = cyc;
      // A read first presented two or more edges after a snoop of its line
      // was taken must wait for that snoop's response.
      foreach (snoop_open[i])
        if (snoop_open[i].addr == mem_rd_addr && cyc >= snoop_open[i].handshake + 2 && !core_in_reset && !sync_pending)
          fail($sformatf("memory read of %s presented while a snoop of it is open", hex_addr(mem_rd_addr)));
    end
    prev_rd_hold    = mem_rd_valid && !mem_rd_ready;
    prev_rd_payload = {mem_rd_addr, mem_rd_tag};
    if (prev_wb_hold && !core_quiet) begin
      if (!mem_wb_valid) fail("mem_wb_valid dropped before the transfer");
      else if ({mem_wb_addr, mem_wb_data, mem_wb_last} != prev_wb_payload) fail("mem_wb payload changed while waiting");
    end
    prev_wb_hold    = mem_wb_valid && !mem_wb_ready;
    prev_wb_payload = {mem_wb_addr, mem_wb_data, mem_wb_last};

    // Reset handshake
    if (sync_pending) begin
      if (mem_rd_valid && mem_rd_ready) fail("memory read before the memory reset handshake");
      if (mem_wb_valid && mem_wb_ready) fail("writeback beat before the memory reset handshake");
      if (mem_fill_ready) fail("mem_fill_ready high before the memory reset handshake");
      if (core_quiet && !mem_sync_valid) fail("mem_sync_valid low during the core reset");
      if (core_quiet && mem_sync_valid && sync_in_reset) mem_sync_valid_seen = 1;
      if (!core_in_reset) begin
        if (mem_sync_valid) begin
          mem_sync_valid_seen = 1;
          sync_seen_high      = 1;
          if (sync_wait > 0) sync_wait--;
        end else if (sync_seen_high) begin
          fail("mem_sync_valid dropped before mem_sync_ready");
        end
        if (cyc > sync_deadline) begin
          fail("no memory reset handshake after the core reset");
          sync_deadline = cyc + 100000;
        end
      end
      if (mem_sync_valid && mem_sync_ready && !core_in_reset) begin
        sync_pending        = 0;
        mem_sync_valid_seen = 0;
        memory_reads.delete();
        fill_active   = 0;
        wb_first_half = 0;
        foreach (tag_busy[i]) tag_busy[i] = 0;
        sync_wait = model.range(0, sync_delay_max);
        sync_in_reset = model.chance(50);
      end
      return;
    end
    if (mem_sync_valid && !core_in_reset) fail("mem_sync_valid high after the memory reset handshake");

    // Writeback beats
    if (mem_wb_valid && mem_wb_ready) begin
      addr = mem_wb_addr;
      if (wb_beat_budget > 0) wb_beat_budget--;
      if (!wb_first_half) begin
        if (mem_wb_last) fail($sformatf("writeback of %s starts with mem_wb_last", hex_addr(addr)));
        wb_first_half = 1;
        wb_half_addr  = addr;
        wb_half_data  = mem_wb_data;
      end else begin
        wb_first_half = 0;
        if (!mem_wb_last) fail($sformatf("second writeback beat of %s without mem_wb_last", hex_addr(addr)));
        if (addr != wb_half_addr) fail($sformatf("writeback beats of %s and %s interleaved", hex_addr(wb_half_addr), hex_addr(addr)));
        line = {mem_wb_data, wb_half_data};
        if (trace) $display("%0d writeback %s data %h", cyc, hex_addr(wb_half_addr), line[63:0]);
        check_writeback(wb_half_addr, line);
        check_victim(wb_half_addr);
        model.memory_write(wb_half_addr, line);
        wb_done_at[wb_half_addr] = cyc;
        if (!wb_count.exists(wb_half_addr)) wb_count[wb_half_addr] = 0;
        wb_count[wb_half_addr]++;
        wb_order.push_back(wb_half_addr);
        writebacks_done++;
      end
    end

    // Memory reads
    if (mem_rd_valid && mem_rd_ready) begin
      memory_read_t m;
      string problem;
      addr = mem_rd_addr;
      memory_reads_done++;
      if (trace) $display("%0d memory read %s tag %b", cyc, hex_addr(addr), mem_rd_tag);
      if (mem_rd_tag[4:2] != addr[2:0]) fail($sformatf("memory read of %s with tag %b of another bank", hex_addr(addr), mem_rd_tag));
      if (mem_rd_tag[1:0] >= LB_ENTRIES) fail($sformatf("memory read tag %b beyond the line buffers", mem_rd_tag));
      if (tag_busy[mem_rd_tag]) fail($sformatf("memory read tag %b reused while its fill is open", mem_rd_tag));
      foreach (memory_reads[i])
        if (memory_reads[i].addr == addr && !memory_reads[i].snooped) fail($sformatf("second memory read of %s in flight", hex_addr(addr)));
      if (fill_active && fill_now.addr == addr && !fill_now.snooped) fail($sformatf("second memory read of %s in flight", hex_addr(addr)));
      if (model.is_window(addr) && model.car_open && model.car_locked[addr[11:9]] && !model.car_closing[addr[11:9]])
        fail($sformatf("memory read of window line %s of a locked way", hex_addr(addr)));
      if ((wb_first_half && wb_half_addr == addr) || (mem_wb_valid && !mem_wb_ready && mem_wb_addr == addr))
        fail($sformatf("memory read of %s while its writeback is not complete", hex_addr(addr)));
      problem = model.check_memory_read(addr, cyc);
      if (problem != "") fail($sformatf("%s (%s)", problem, hex_addr(addr)));
      if (model.resident_way(addr) >= 0)
        fail($sformatf("memory read of %s, resident in way %0d", hex_addr(addr), model.resident_way(addr)));
      model.memory_read_taken(addr);
      tag_busy[mem_rd_tag] = 1;
      m.tag   = mem_rd_tag;
      m.addr  = addr;
      m.data  = model.memory_line(addr);
      m.due   = cyc + model.range(fill_latency_min, fill_latency_max);
      m.error = fill_fail_line.exists(addr);
      m.error_beat = model.rand32() % 2;
      m.hold  = fill_hold_line.exists(addr);
      m.snooped = 0;
      if (m.error) fill_fail_line.delete(addr);
      memory_reads.push_back(m);
    end

    // Fill beats
    if (mem_fill_valid && mem_fill_ready && fill_active) begin
      if (trace) $display("%0d fill beat %0d tag %b %s err %0d", cyc, fill_beat, fill_now.tag, hex_addr(fill_now.addr), mem_fill_err);
      if (fill_beat) begin
        fill_active = 0;
        tag_busy[fill_now.tag] = 0;
        model.fill_arrived(fill_now.addr, fill_now.error);
      end else begin
        fill_beat = 1;
      end
    end
  endfunction

  // Replaced lines of followed sets, due for writeback
  bit victim_due [addr_t];

  function automatic void check_victim(addr_t addr);
    if (!model.followed(addr)) return;
    if (victim_due.exists(addr)) victim_due.delete(addr);
    else fail($sformatf("writeback of %s, not the line its set should replace", hex_addr(addr)));
  endfunction

  function automatic void check_writeback(addr_t addr, line_t line);
    if (model.teardown_due.exists(addr)) begin
      if (model.teardown_rewritten.exists(addr) ? !model.in_history(addr, line) : line != model.teardown_due[addr])
        fail($sformatf("teardown writeback of %s carries %h, firmware saw %h", hex_addr(addr), line[63:0],
                       model.teardown_due[addr] & 64'hFFFF_FFFF_FFFF_FFFF));
      model.teardown_due.delete(addr);
      return;
    end
    if (model.is_closing_line(addr)) begin
      fail($sformatf("window line %s written back twice in one teardown", hex_addr(addr)));
      return;
    end
    if (!model.written.exists(addr)) begin
      fail($sformatf("writeback of %s, a line not written since reset", hex_addr(addr)));
      return;
    end
    if (!model.ever_injected.exists(addr) && !model.in_history(addr, line))
      fail($sformatf("writeback of %s with data %h never written to it", hex_addr(addr), line[63:0]));
    if (!evictions_allowed && model.line_state(addr) != LINE_UNKNOWN && model.snoop_quiet(addr, cyc)
        && !model.is_window(addr) && model.requests_to(addr) == 0 && !car_transition)
      fail($sformatf("eviction of %s from a set with free ways", hex_addr(addr)));
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================

  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
  } csr_item_t;

  csr_item_t csr_queue [$];
  csr_item_t csr_now;
  bit        csr_active         = 0;
  bit        csr_aw_done        = 0;
  bit        csr_w_done         = 0;
  bit        csr_ar_done        = 0;
  bit        csr_result_ready   = 0;
  bit [31:0] csr_result_data    = 0;
  bit [1:0]  csr_result_resp    = 0;
  bit        csr_result_dropped = 0;
  longint    csr_started        = 0;
  bit        prev_b_hold        = 0;
  bit [1:0]  prev_bresp         = 0;
  bit        prev_r_hold        = 0;
  bit [33:0] prev_r_payload     = 0;

  function automatic void drive_csr();
    if (!csr_active && csr_queue.size() > 0 && reg_clk) begin
      csr_now     = csr_queue.pop_front();
      csr_active  = 1;
      csr_aw_done = 0;
      csr_w_done  = 0;
      csr_ar_done = 0;
      csr_started = cyc;
    end
    csr_awvalid = csr_active && csr_now.write && !csr_aw_done;
    csr_wvalid  = csr_active && csr_now.write && !csr_w_done;
    csr_arvalid = csr_active && !csr_now.write && !csr_ar_done;
    csr_awaddr  = csr_awvalid ? csr_now.addr : 12'(model.rand32());
    csr_wdata   = csr_wvalid ? csr_now.data : model.rand32();
    csr_wstrb   = csr_wvalid ? csr_now.strb : 4'(model.rand32());
    csr_araddr  = csr_arvalid ? csr_now.addr : 12'(model.rand32());
    if (reg_clk) begin
      csr_bready = model.chance(csr_ready_pct);
      csr_rready = model.chance(csr_ready_pct);
    end
  endfunction

  function automatic void csr_reset_begins();
    if (csr_active && (csr_aw_done || csr_w_done || csr_ar_done)) begin
      csr_active         = 0;
      csr_result_dropped = 1;
      csr_result_ready   = 1;
    end
    prev_b_hold = 0;
    prev_r_hold = 0;
  endfunction

  // Called at rising edges of reg_clk
  function automatic void sample_csr();
    if (reg_in_reset || core_in_reset) begin
      if (csr_awready) fail("csr_awready high while a domain is in reset");
      if (csr_wready)  fail("csr_wready high while a domain is in reset");
      if (csr_arready) fail("csr_arready high while a domain is in reset");
    end
    if (reg_quiet) begin
      if (csr_bvalid) fail("csr_bvalid high in a register reset cycle");
      if (csr_rvalid) fail("csr_rvalid high in a register reset cycle");
    end

    if (prev_b_hold && !reg_quiet) begin
      if (!csr_bvalid) fail("csr_bvalid dropped before the transfer");
      else if (csr_bresp != prev_bresp) fail("csr_bresp changed while waiting");
    end
    if (prev_r_hold && !reg_quiet) begin
      if (!csr_rvalid) fail("csr_rvalid dropped before the transfer");
      else if ({csr_rdata, csr_rresp} != prev_r_payload) fail("csr read data changed while waiting");
    end
    prev_b_hold    = csr_bvalid && !csr_bready;
    prev_bresp     = csr_bresp;
    prev_r_hold    = csr_rvalid && !csr_rready;
    prev_r_payload = {csr_rdata, csr_rresp};

    if (reg_quiet) return;

    if (csr_awvalid && csr_awready) csr_aw_done = 1;
    if (csr_wvalid && csr_wready)   csr_w_done  = 1;
    if (csr_arvalid && csr_arready) csr_ar_done = 1;

    if (csr_bvalid && csr_bready) begin
      if (!(csr_active && csr_now.write && csr_aw_done && csr_w_done)) begin
        fail("csr write response with no write taken");
      end else begin
        csr_active       = 0;
        csr_result_resp  = csr_bresp;
        csr_result_ready = 1;
      end
    end
    if (csr_rvalid && csr_rready) begin
      if (!(csr_active && !csr_now.write && csr_ar_done)) begin
        fail("csr read data with no read taken");
      end else begin
        csr_active       = 0;
        csr_result_data  = csr_rdata;
        csr_result_resp  = csr_rresp;
        csr_result_ready = 1;
      end
    end
    if (csr_active && cyc - csr_started > 3000) begin
      fail($sformatf("register access to %03h not answered", csr_now.addr));
      csr_active       = 0;
      csr_result_ready = 1;
      csr_result_dropped = 1;
    end
  endfunction

  // ==========================================================================
  // Crossing bus and scan
  // ==========================================================================

  bit [512:0] xbus_sent [$];

  function automatic void drive_xbus();
    xbus_in_valid = model.chance(60);
    xbus_in_data  = model.rand_line();
    scan_en       = 0;
    scan_in       = {model.rand32(), model.rand32()};
  endfunction

  function automatic void sample_xbus();
    bit [512:0] sent;
    if (xbus_sent.size() >= 2) begin
      sent = xbus_sent.pop_front();
      if (xbus_out_valid != sent[512])
        fail($sformatf("xbus_out_valid %b, the input two cycles earlier was %b", xbus_out_valid, sent[512]));
      else if (sent[512] && xbus_out_data != sent[511:0])
        fail("xbus_out_data differs from the input two cycles earlier");
    end
    if (cyc >= 2) xbus_sent.push_back({xbus_in_valid, xbus_in_data});
  endfunction

  // ==========================================================================
  // Sampling and driving
  // ==========================================================================

  bit car_transition = 0;

  function automatic bit [255:0] random_beat();
    line_t value;
    value = model.rand_line();
    return value[255:0];
  endfunction

  function automatic addr_t random_addr();
    return {model.rand32(), model.rand32()};
  endfunction

  function automatic void idle_inputs();
    req_valid      = 0;
    req_op         = 0;
    req_id         = 0;
    req_addr       = 0;
    req_wdata      = 0;
    req_last       = 0;
    rsp_ready      = 0;
    snp_valid      = 0;
    snp_op         = 0;
    snp_addr       = 0;
    snp_rsp_ready  = 0;
    mem_rd_ready   = 0;
    mem_fill_valid = 0;
    mem_fill_tag   = 0;
    mem_fill_data  = 0;
    mem_fill_last  = 0;
    mem_fill_err   = 0;
    mem_wb_ready   = 0;
    mem_sync_ready = 0;
    csr_awvalid    = 0;
    csr_awaddr     = 0;
    csr_wvalid     = 0;
    csr_wdata      = 0;
    csr_wstrb      = 0;
    csr_bready     = 0;
    csr_arvalid    = 0;
    csr_araddr     = 0;
    csr_rready     = 0;
    xbus_in_valid  = 0;
    xbus_in_data   = 0;
    scan_en        = 0;
    scan_in        = 0;
  endfunction

  // Outputs are not defined before the first reset edge of the logic behind
  // them, which loads the first defined values, so a domain's checks start
  // with the cycle after that edge. The register port's readies are behind
  // both domains.
  function automatic void sample_edge();
    cyc++;
    track_core_reset();
    if (!reg_clk) track_reg_reset();
    if (core_up) begin
      check_reset_outputs();
      sample_request();
      sample_response();
      sample_snoop();
      sample_memory();
    end
    if (!reg_clk && reg_up && core_up) sample_csr();
    sample_xbus();
    watchdog();
    if (core_first_edge) core_reset_begins();
    if (!reg_clk && reg_first_edge) csr_reset_begins();
    if (core_first_edge) core_up = 1;
    if (!reg_clk && reg_first_edge) reg_up = 1;
  endfunction

  function automatic void drive_inputs();
    rst_n     = rst_cmd;
    reg_rst_n = reg_rst_cmd;
    drive_request();
    drive_response_ready();
    drive_snoop();
    drive_memory();
    drive_csr();
    drive_xbus();
    hold_off_transfers();
  endfunction

  // No transfer on a port before the first reset edge of its domain
  function automatic void hold_off_transfers();
    if (!core_up) begin
      req_valid      = 0;
      rsp_ready      = 0;
      snp_valid      = 0;
      snp_rsp_ready  = 0;
      mem_rd_ready   = 0;
      mem_fill_valid = 0;
      mem_wb_ready   = 0;
      mem_sync_ready = 0;
    end
    if (!(core_up && reg_up)) begin
      csr_awvalid = 0;
      csr_wvalid  = 0;
      csr_arvalid = 0;
    end
    if (!reg_up) begin
      csr_bready = 0;
      csr_rready = 0;
    end
  endfunction

  function automatic void watchdog();
    if (cyc - part_start > cycle_limit && cycle_limit > 0) begin
      $display("BENCH FAIL cycle %0d: watchdog, test longer than %0d cycles", cyc, cycle_limit);
      $display("BENCH FAIL");
      $finish;
    end
    if (cyc % 64 == 0) begin
      foreach (model.open_requests[id]) begin
        if (cyc - model.open_requests[id].handshake > request_age_limit) begin
          fail($sformatf("request id %0h to %s waits for %0d cycles", id,
                         hex_addr(model.open_requests[id].addr), cyc - model.open_requests[id].handshake));
          model.open_requests[id].handshake = cyc;
        end
      end
      foreach (snoop_open[i]) begin
        if (cyc - snoop_open[i].handshake > request_age_limit) begin
          fail($sformatf("snoop of %s waits for %0d cycles", hex_addr(snoop_open[i].addr),
                         cyc - snoop_open[i].handshake));
          snoop_open[i].handshake = cyc;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  int corr_expected   = 0;
  int uncorr_expected = 0;

  task automatic step(int count = 1);
    repeat (count) @(tick);
  endtask

  task automatic take_id(output bit [7:0] id);
    while (1) begin
      for (int i = 0; i < 256; i++) begin
        int candidate;
        candidate = (id_next + i) % 256;
        if (!id_busy[candidate]) begin
          id_busy[candidate]   = 1;
          queued_id[candidate] = 1;
          id_next = (candidate + 1) % 256;
          id      = candidate;
          return;
        end
      end
      step();
    end
  endtask

  task automatic send_read(addr_t addr, int gap = 0);
    request_item_t item;
    take_id(item.id);
    item.write = 0;
    item.addr  = addr;
    item.data  = 0;
    item.gap   = gap;
    request_queue.push_back(item);
  endtask

  task automatic send_write(addr_t addr, line_t data, int gap = 0);
    request_item_t item;
    take_id(item.id);
    item.write = 1;
    item.addr  = addr;
    item.data  = data;
    item.gap   = gap;
    request_queue.push_back(item);
  endtask

  task automatic send_snoop(bit op, addr_t addr);
    snoop_item_t item;
    item.op   = op;
    item.addr = addr;
    snoop_queue.push_back(item);
  endtask

  // Wait until the request queue is empty
  task automatic wait_sent(int limit = 20000);
    longint start;
    start = cyc;
    while ((request_queue.size() > 0 || request_active) && cyc - start < limit) step();
    if (cyc - start >= limit) fail("requests not taken");
  endtask

  task automatic wait_idle(int limit = 20000);
    longint start;
    start = cyc;
    while ((request_queue.size() > 0 || request_active || model.open_requests.size() > 0
            || snoop_queue.size() > 0 || snoop_active || snoop_open.size() > 0) && cyc - start < limit)
      step();
    if (cyc - start >= limit) fail($sformatf("slice not idle after %0d cycles: %0d requests, %0d snoops open",
                                             limit, model.open_requests.size(), snoop_open.size()));
  endtask

  task automatic wait_port_up(int limit = 4000);
    longint start;
    start = cyc;
    while (!port_up && cyc - start < limit) step();
    if (!port_up) fail("req_ready never high after the reset");
  endtask

  task automatic csr_access(bit write, bit [11:0] addr, bit [31:0] data, output bit [31:0] rdata,
                            output bit [1:0] resp, output bit dropped);
    csr_item_t item;
    while (csr_active || csr_queue.size() > 0) step();
    item.write = write;
    item.addr  = addr;
    item.data  = data;
    item.strb  = 4'hF;
    csr_result_ready   = 0;
    csr_result_dropped = 0;
    csr_queue.push_back(item);
    while (!csr_result_ready) step();
    rdata   = csr_result_data;
    resp    = csr_result_resp;
    dropped = csr_result_dropped;
  endtask

  task automatic csr_write(bit [11:0] addr, bit [31:0] data, bit [1:0] expect_resp = OKAY);
    bit [31:0] rdata;
    bit [1:0]  resp;
    bit        dropped;
    csr_access(1, addr, data, rdata, resp, dropped);
    if (dropped) fail($sformatf("register write to %03h dropped", addr));
    else if (resp != expect_resp) fail($sformatf("register write to %03h answered %b, expected %b", addr, resp, expect_resp));
  endtask

  task automatic csr_read(bit [11:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    bit       dropped;
    csr_access(0, addr, 0, data, resp, dropped);
    if (dropped) fail($sformatf("register read of %03h dropped", addr));
    else if (resp != OKAY) fail($sformatf("register read of %03h answered %b", addr, resp));
  endtask

  task automatic csr_expect(bit [11:0] addr, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] data;
    csr_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, addr, data, value, mask));
  endtask

  // Reset of the core domain, low for the given cycles
  task automatic core_reset(int cycles);
    rst_cmd = 0;
    step(cycles);
    rst_cmd = 1;
    step(3);
  endtask

  task automatic reg_reset(int reg_cycles);
    reg_rst_cmd = 0;
    step(2 * reg_cycles);
    reg_rst_cmd = 1;
    step(4);
  endtask

  function automatic addr_t line_addr(int tag, int set, int bank);
    return {28'(tag), 6'(set), 3'(bank)};
  endfunction

  function automatic addr_t window_addr(int way, int set, int bank);
    return {model.car_base, 3'(way), 6'(set), 3'(bank)};
  endfunction

  // Ordinary tags stay clear of the cache-as-RAM window
  function automatic int ordinary_tag(int index);
    return 28'h0100000 + index * 8 + 1;
  endfunction

  function automatic bit [24:0] base_of_tag_region();
    return 25'h0001ABC;
  endfunction

  // A second test goes on from the first one's slice, model and
  // scoreboard, with no reset in between.
  task automatic start_run();
    if (part > 0) return;
    rst_cmd     = 0;
    reg_rst_cmd = 0;
    step(6);
    reg_rst_cmd = 1;
    step(2);
    rst_cmd = 1;
    step(3);
    wait_port_up();
  endtask

  // Error counts expected of a first test, checked at the end of the second
  int carried_corr   = 0;
  int carried_uncorr = 0;
  int carried_parity = 0;

  function automatic int add_expected(int first, int second);
    return (first < 0 || second < 0) ? -1 : first + second;
  endfunction

  // Snoop every line the run touched, then compare memory with the model
  task automatic final_check(int expect_corr = 0, int expect_uncorr = 0, int expect_parity = 0);
    addr_t lines [$];
    int    compared;
    bit [31:0] value;

    wait_idle();
    step(40);

    // End checks wait for the second test
    if (part == 0 && next_name != "") begin
      carried_corr   = expect_corr;
      carried_uncorr = expect_uncorr;
      carried_parity = expect_parity;
      return;
    end
    expect_corr   = add_expected(carried_corr, expect_corr);
    expect_uncorr = add_expected(carried_uncorr, expect_uncorr);
    expect_parity = add_expected(carried_parity, expect_parity);

    csr_read(CSR_ERR_CORR, value);
    if (expect_corr >= 0 && value != expect_corr) fail($sformatf("ERR_CORR reads %0d, expected %0d", value, expect_corr));
    csr_read(CSR_ERR_UNCORR, value);
    if (expect_uncorr >= 0 && value != expect_uncorr) fail($sformatf("ERR_UNCORR reads %0d, expected %0d", value, expect_uncorr));
    csr_read(CSR_ERR_PARITY, value);
    if (expect_parity >= 0 && value != expect_parity) fail($sformatf("ERR_PARITY reads %0d, expected %0d", value, expect_parity));
    csr_expect(CSR_ID, 32'hFFFF_FFFF, 32'h534B_4C43, "identification");

    foreach (model.touched[addr]) begin
      if (model.is_window(addr) && model.access_of(addr) != ACCESS_ORDINARY) continue;
      lines.push_back(addr);
    end
    foreach (lines[i]) send_snoop(1, lines[i]);
    wait_idle();
    step(20);

    compared = 0;
    foreach (lines[i]) begin
      if (model.ever_injected.exists(lines[i])) continue;
      compared++;
      if (model.memory_line(lines[i]) != model.golden_line(lines[i]))
        fail($sformatf("memory of %s holds %h, expected %h after the final snoops", hex_addr(lines[i]),
                       model.memory_line(lines[i]) & 64'hFFFF_FFFF_FFFF_FFFF,
                       model.golden_line(lines[i]) & 64'hFFFF_FFFF_FFFF_FFFF));
    end
    $display("summary: %0d cycles, %0d requests, %0d responses, %0d exact hits, %0d snoops, %0d memory reads, %0d writebacks, %0d lines compared",
             cyc, requests_done, responses_done, hits_checked, snoops_done, memory_reads_done, writebacks_done, compared);
  endtask

  task automatic finish_run();
    step(4);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Shared test steps
  // ==========================================================================

  int fresh_count = 0;

  // A line not used before in this run
  function automatic addr_t fresh_line(int set, int bank);
    fresh_count++;
    return line_addr(ordinary_tag(1000 + fresh_count), set, bank);
  endfunction

  function automatic addr_t pick(ref addr_t lines [$]);
    return lines[model.rand32() % lines.size()];
  endfunction

  function automatic addr_t pick_other_bank(ref addr_t lines [$], input int bank);
    addr_t addr;
    do addr = lines[model.rand32() % lines.size()]; while (addr[2:0] == bank);
    return addr;
  endfunction

  // Lines of the run's footprint, and those of the last load
  addr_t pool [$];
  addr_t loaded [$];

  // Footprint of banks x sets x tags, read once so that it is resident
  task automatic load_lines(int banks, int sets, int tags, int set_base, int tag_base);
    loaded.delete();
    for (int t = 0; t < tags; t++)
      for (int s = 0; s < sets; s++)
        for (int b = 0; b < banks; b++)
          loaded.push_back(line_addr(ordinary_tag(tag_base + t), set_base + 3 * s, b));
    foreach (loaded[i]) begin
      send_read(loaded[i]);
      pool.push_back(loaded[i]);
    end
    wait_idle();
    step(30);
  endtask

  task automatic wait_memory_read(addr_t addr, int limit = 400);
    longint start;
    bit     seen;
    start = cyc;
    seen  = 0;
    while (!seen && cyc - start < limit) begin
      foreach (memory_reads[i]) if (memory_reads[i].addr == addr) seen = 1;
      if (fill_active && fill_now.addr == addr) seen = 1;
      if (!seen) step();
    end
    if (!seen) fail($sformatf("no memory read of %s", hex_addr(addr)));
  endtask

  task automatic wait_fill_delivered(addr_t addr, int limit = 400);
    longint start;
    bit     open;
    wait_memory_read(addr);
    start = cyc;
    open  = 1;
    while (open && cyc - start < limit) begin
      open = fill_active && fill_now.addr == addr;
      foreach (memory_reads[i]) if (memory_reads[i].addr == addr) open = 1;
      if (open) step();
    end
    if (open) fail($sformatf("fill of %s not delivered", hex_addr(addr)));
  endtask

  function automatic void release_fill(addr_t addr);
    if (fill_hold_line.exists(addr)) fill_hold_line.delete(addr);
    foreach (memory_reads[i]) if (memory_reads[i].addr == addr) memory_reads[i].hold = 0;
  endfunction

  task automatic wait_snoops(int limit = 400);
    longint start;
    start = cyc;
    while ((snoop_queue.size() > 0 || snoop_active || snoop_open.size() > 0) && cyc - start < limit) step();
    if (cyc - start >= limit) fail("snoop not answered");
  endtask

  task automatic wait_writeback_presented(output addr_t addr, input int limit = 400);
    longint start;
    start = cyc;
    while (!mem_wb_valid && cyc - start < limit) step();
    if (!mem_wb_valid) fail("no writeback presented");
    addr = mem_wb_addr;
  endtask

  // Poll a register until the masked value appears
  task automatic poll(bit [11:0] addr, bit [31:0] mask, bit [31:0] value, string what, int limit = 40000);
    bit [31:0] data;
    longint    start;
    start = cyc;
    while (1) begin
      csr_read(addr, data);
      if ((data & mask) == (value & mask)) return;
      if (cyc - start > limit) begin
        fail($sformatf("%s: register %03h still reads %08h", what, addr, data));
        return;
      end
      step(40);
    end
  endtask

  // CAR busy covers the last beat of the sequence's flush writebacks. With
  // no ordinary miss in flight every writeback is a flush writeback.
  bit flush_only = 0;

  task automatic check_flush_finished(string what);
    if (model.teardown_due.size() > 0)
      fail($sformatf("%s: CAR done with %0d lines of the released ways not written back", what,
                     model.teardown_due.size()));
    if (!flush_only) return;
    repeat (24) begin
      if (mem_wb_valid || wb_first_half) begin
        fail($sformatf("%s: flush writeback of %s on mem_wb_ after CAR busy dropped", what,
                       hex_addr(wb_first_half ? wb_half_addr : mem_wb_addr)));
        return;
      end
      step();
    end
  endtask

  // Writebacks held back at the memory port keep CAR busy
  task automatic hold_flush_writebacks(int cycles);
    bit [31:0] value;
    longint    start;
    wb_block = 1;
    start = cyc;
    while (cyc - start < cycles) begin
      step(40);
      csr_read(CSR_STATUS, value);
      if (!value[1] && mem_wb_valid) begin
        fail($sformatf("CAR busy dropped while the flush writeback of %s waits on mem_wb_", hex_addr(mem_wb_addr)));
        break;
      end
    end
    wb_block = 0;
  endtask

  task automatic car_enable(bit [7:0] ways, int hold = 0);
    car_transition = 1;
    flush_only     = 1;
    model.car_enable_start(ways);
    csr_write(CSR_CAR_WAYS, {24'h0, ways});
    if (hold > 0) hold_flush_writebacks(hold);
    poll(CSR_STATUS, 32'h6, 32'h4, "cache-as-RAM enable");
    check_flush_finished("enable");
    model.car_enable_done();
    csr_expect(CSR_CAR_STATE, 32'hFF_FFFF, {16'h0, model.car_locked}, "locked ways after enable");
    flush_only     = 0;
    car_transition = 0;
  endtask

  task automatic car_teardown(bit [7:0] keep);
    car_transition = 1;
    model.car_teardown_start(model.car_locked & ~keep);
    csr_write(CSR_CAR_WAYS, {24'h0, keep});
    poll(CSR_CAR_STATE, 32'hFF_FFFF, {16'h0, keep}, "cache-as-RAM teardown");
    check_flush_finished("teardown");
    model.car_teardown_done();
    if (keep == 0) csr_expect(CSR_STATUS, 32'h6, 32'h0, "window closed after teardown");
    else csr_expect(CSR_STATUS, 32'h6, 32'h4, "window open after a partial teardown");
    car_transition = 0;
  endtask

  // Error injection into the next data or row write of a bank
  task automatic inject(int bank, int kind);
    csr_write(CSR_INJECT, {26'h0, 2'(kind), 1'b0, 3'(bank)});
    step(12);
  endtask

  // Uniform random stream over a footprint, with fresh misses
  task automatic mixed_stream(int count, int miss_pct, int write_pct, int snoop_pct, int max_gap, int fresh_set_base);
    for (int i = 0; i < count; i++) begin
      int roll;
      int gap;
      roll = model.range(0, 99);
      gap  = model.range(0, max_gap);
      if (roll < snoop_pct) begin
        send_snoop(model.rand32() % 2, pick(pool));
      end else if (roll < snoop_pct + miss_pct) begin
        addr_t addr;
        addr = fresh_line(fresh_set_base + model.range(0, 15), model.range(0, 7));
        if (model.chance(40)) send_write(addr, model.rand_line(), gap);
        else send_read(addr, gap);
        pool.push_back(addr);
      end else if (roll < snoop_pct + miss_pct + write_pct) begin
        send_write(pick(pool), model.rand_line(), gap);
      end else begin
        send_read(pick(pool), gap);
      end
      if (request_queue.size() > 24) wait_sent_below(8);
    end
  endtask

  // Held fills are let go when the request port stays stalled, because a
  // full retry queue can wait on them.
  task automatic wait_sent_below(int depth);
    longint start;
    start = cyc;
    while (request_queue.size() > depth) begin
      if (cyc - start > 300) begin
        fill_hold_line.delete();
        foreach (memory_reads[i]) memory_reads[i].hold = 0;
      end
      step();
    end
  endtask

  // ==========================================================================
  // workload: sustained hits, writes and misses
  // ==========================================================================

  task automatic test_workload();
    addr_t  lines [$];
    addr_t  held [$];
    real    per_line;
    int     skip;
    int     count;
    longint window_start;

    cycle_limit = 20000;
    start_run();
    csr_expect(CSR_ID, 32'hFFFF_FFFF, 32'h534B_4C43, "identification");
    csr_expect(CSR_STATUS, 32'hFFFF_FFFF, 32'h9, "status after reset");
    csr_write(CSR_ID, 32'h0);
    csr_expect(CSR_ID, 32'hFFFF_FFFF, 32'h534B_4C43, "identification after a write");
    csr_write(12'h008, 32'hFFFF_FFFF);
    csr_expect(12'h008, 32'hFFFF_FFFF, 32'h0, "unmapped register");
    csr_expect(12'hFFC, 32'hFFFF_FFFF, 32'h0, "unmapped register");
    csr_expect(CSR_INJECT, 32'hFFFF_FFFF, 32'h0, "injection register");
    csr_write(CSR_CAR_WAYS, 32'h0);
    csr_expect(CSR_CAR_STATE, 32'hFFFF_FFFF, 32'h0, "no way locked");
    csr_expect(CSR_CAR_WAYS, 32'hFFFF_FFFF, 32'h0, "no way requested");
    csr_write(CSR_CAR_BASE, 32'hFFFF_FFFF);
    csr_expect(CSR_CAR_BASE, 32'hFFFF_FFFF, 32'h01FF_FFFF, "window base width");
    csr_write(CSR_CAR_BASE, 32'h0);

    // Warm-up of misses
    load_lines(8, 4, 4, 1, 0);
    lines = loaded;

    // Sustained hits with some writes
    measure_starts.delete();
    measure_on = 1;
    for (int i = 0; i < 400; i++) begin
      if (model.chance(15)) send_write(pick(lines), model.rand_line());
      else send_read(pick(lines));
      if (request_queue.size() > 32) wait_sent_below(16);
    end
    wait_idle();
    measure_on = 0;
    skip  = 8;
    count = measure_starts.size() - 2 * skip;
    per_line = real'(measure_starts[skip + count] - measure_starts[skip]) / real'(count);
    $display("FIGURE cycles_per_line %0.3f", per_line);
    if (per_line > 2.0) fail($sformatf("sustained hit stream takes %0.3f cycles per line", per_line));

    // Hits to other banks while misses of bank 0 wait in memory
    for (int i = 0; i < 3; i++) begin
      held.push_back(fresh_line(40 + i, 0));
      fill_hold_line[held[i]] = 1;
      send_read(held[i]);
    end
    wait_memory_read(held[0]);
    wait_memory_read(held[1]);
    measure_starts.delete();
    measure_on   = 1;
    window_start = cyc;
    for (int i = 0; i < 150; i++) begin
      send_read(pick_other_bank(lines, 0));
      if (request_queue.size() > 32) wait_sent_below(16);
    end
    wait_sent();
    step(12);
    measure_on = 0;
    per_line = real'(measure_starts[measure_starts.size() - 1] - measure_starts[0]) / real'(measure_starts.size() - 1);
    $display("hit stream with bank 0 misses outstanding: %0.3f cycles per line", per_line);
    if (per_line > 4.0) fail($sformatf("hits to other banks slow to %0.3f cycles per line while misses wait", per_line));

    // Hits in bank 0 beside its retried miss
    for (int i = 0; i < 60; i++) begin
      addr_t addr;
      do addr = pick(lines); while (addr[2:0] != 0);
      send_read(addr);
    end
    wait_sent();
    step(12);
    foreach (held[i]) release_fill(held[i]);
    wait_idle();
    foreach (held[i]) begin
      lines.push_back(held[i]);
      pool.push_back(held[i]);
    end

    // Realistic mix with misses, writes and snoops
    mixed_stream(500, 8, 15, 3, 2, 20);
    wait_idle();
    final_check();
  endtask

  // ==========================================================================
  // same_line: requests that meet on one line
  // ==========================================================================

  task automatic test_same_line();
    addr_t lines [$];
    addr_t addr;
    addr_t victim;
    addr_t other;
    addr_t set_lines [$];

    cycle_limit = 30000;
    fill_latency_min = 16;
    fill_latency_max = 28;
    start_run();

    // Pairs on a missing line at spacings 2 to 8
    for (int spacing = 2; spacing <= 8; spacing++) begin
      addr = fresh_line(spacing, spacing % 8);
      send_read(addr);
      send_read(addr, spacing);
      addr = fresh_line(spacing + 10, (spacing + 1) % 8);
      send_read(addr);
      send_write(addr, model.rand_line(), spacing);
      send_read(addr, 2);
      addr = fresh_line(spacing + 20, (spacing + 2) % 8);
      send_write(addr, model.rand_line());
      send_read(addr, spacing);
      addr = fresh_line(spacing + 30, (spacing + 3) % 8);
      send_write(addr, model.rand_line());
      send_write(addr, model.rand_line(), spacing);
      send_read(addr, 2);
      wait_idle();
    end

    // A read retried behind a pending fill keeps its place ahead of a later write
    for (int spacing = 2; spacing <= 6; spacing += 2) begin
      addr = fresh_line(40 + spacing, spacing);
      fill_hold_line[addr] = 1;
      send_read(addr);
      wait_memory_read(addr);
      send_read(addr);
      send_write(addr, model.rand_line(), spacing);
      send_read(addr, 2);
      step(20);
      release_fill(addr);
      wait_idle();
      send_read(addr);
      wait_idle();
    end

    // Write hits followed by lookups of the same set
    load_lines(2, 1, 3, 50, 0);
    lines = loaded;
    for (int spacing = 2; spacing <= 4; spacing++) begin
      send_write(lines[0], model.rand_line());
      send_read(lines[0], spacing);
      send_read(lines[2], spacing);
      send_write(lines[2], model.rand_line(), spacing);
      send_write(lines[4], model.rand_line(), spacing);
      send_read(lines[0], spacing);
      send_read(lines[4], spacing);
      wait_idle();
    end

    // A write hit to a clean line, then a miss in its set two cycles later
    for (int i = 0; i < 4; i++) begin
      send_write(lines[1], model.rand_line());
      other = fresh_line(50, 1);
      if (i % 2) send_read(other, 2);
      else send_write(other, model.rand_line(), 2);
      wait_idle();
      step(20);
      send_snoop(0, lines[1]);
      wait_idle();
      send_read(lines[1]);
      wait_idle();
    end

    // A fill that lands during write hits to its set
    set_lines.delete();
    load_lines(1, 1, 4, 56, 10);
    set_lines = loaded;
    addr = fresh_line(56, 0);
    send_read(addr);
    for (int i = 0; i < 24; i++) send_write(set_lines[i % 4], model.rand_line());
    wait_idle();
    step(20);
    foreach (set_lines[i]) send_read(set_lines[i]);
    send_read(addr);
    wait_idle();
    foreach (set_lines[i]) send_snoop(0, set_lines[i]);
    wait_idle();

    // A write that hits the victim of a pending fill
    set_lines.delete();
    load_lines(1, 1, 8, 59, 20);
    set_lines = loaded;
    foreach (set_lines[i]) if (i % 2) send_write(set_lines[i], model.rand_line());
    wait_idle();
    step(20);
    evictions_allowed = 1;
    for (int round = 0; round < 3; round++) begin
      addr = fresh_line(59, 0);
      send_read(addr);
      foreach (set_lines[i]) send_write(set_lines[i], model.rand_line());
      wait_idle();
      foreach (set_lines[i]) send_read(set_lines[i]);
      send_read(addr);
      wait_idle();
    end

    // A write retried on the pending fill of its line, then a read of the
    // line one or two slots behind it, around the slot in which the fill
    // installs. The read must return the written data.
    fill_latency_min = 4;
    fill_latency_max = 4;
    for (int bank = 0; bank < 8; bank++) begin
      for (int delay = 0; delay < 16; delay++) begin
        addr = fresh_line(60 + delay % 4, bank);
        fill_hold_line[addr] = 1;
        send_read(addr);
        wait_memory_read(addr);
        step(6);
        release_fill(addr);
        step(delay / 2);
        send_write(addr, model.rand_line());
        send_read(addr, 2 + 2 * (delay % 2));
        wait_idle();
      end
    end
    fill_latency_min = 16;
    fill_latency_max = 28;

    // A write retried on the writeback of its line, then a read of the line
    // in the next slot, around the cycle in which the writeback completes.
    // The read must return the written data, not the line written back.
    for (int bank = 0; bank < 8; bank++) begin
      for (int i = 0; i < 8; i++) send_write(fresh_line(57, bank), model.rand_line());
      wait_idle();
      step(20);
      for (int delay = 0; delay < 12; delay++) begin
        wb_block = 1;
        send_write(fresh_line(57, bank), model.rand_line());
        wait_writeback_presented(victim);
        step(10);
        wb_block = 0;
        step(delay);
        send_write(victim, model.rand_line());
        send_read(victim, 2);
        wait_idle();
        step(20);
      end
    end

    final_check();
  endtask

  // ==========================================================================
  // evict: dirty victims while writebacks are stalled
  // ==========================================================================

  task automatic test_evict();
    addr_t set_lines [$];
    addr_t victims [$];
    addr_t first;
    addr_t second;
    int    order_start;

    cycle_limit = 20000;
    start_run();

    // Eight dirty lines in one set
    for (int i = 0; i < 8; i++) begin
      set_lines.push_back(line_addr(ordinary_tag(i), 9, 3));
      send_write(set_lines[i], model.rand_line());
    end
    wait_idle();
    step(20);

    // Two misses evict two dirty lines while mem_wb_ready stays low
    evictions_allowed = 1;
    wb_block = 1;
    order_start = wb_order.size();
    send_read(fresh_line(9, 3));
    wait_writeback_presented(first);
    send_read(fresh_line(9, 3), 4);
    step(60);

    // The stalled victim can't be read from memory or reported absent
    send_read(first);
    send_snoop(0, first);
    send_read(first, 6);
    foreach (set_lines[i]) if (set_lines[i] != first) send_read(set_lines[i]);
    step(150);
    if (snoop_open.size() == 0) fail("snoop of a line in a stalled writeback answered");
    if (mem_wb_addr != first) fail("presented writeback changed while stalled");
    wb_block = 0;
    wait_idle();
    if (wb_order.size() < order_start + 2) begin
      fail("expected two writebacks after the stall");
    end else begin
      if (wb_order[order_start] != first) fail("writebacks not in age order");
      second = wb_order[order_start + 1];
      if (second == first) fail("the same victim written back twice");
    end

    // Stalled writebacks of several banks, then reads of each victim
    for (int round = 0; round < 3; round++) begin
      victims.delete();
      for (int b = 0; b < 8; b += 2)
        for (int i = 0; i < 8; i++) send_write(line_addr(ordinary_tag(20 + 10 * round + i), 30 + round, b), model.rand_line());
      wait_idle();
      step(20);
      wb_block = 1;
      order_start = wb_order.size();
      for (int b = 0; b < 8; b += 2) begin
        send_read(fresh_line(30 + round, b));
        send_write(fresh_line(30 + round, b), model.rand_line());
      end
      step(80);
      for (int b = 0; b < 8; b += 2)
        for (int i = 0; i < 8; i++) send_read(line_addr(ordinary_tag(20 + 10 * round + i), 30 + round, b), 2);
      step(100);
      wb_ready_pct = 50;
      wb_block = 0;
      wait_idle();
      wb_ready_pct = 100;
      for (int b = 0; b < 8; b += 2)
        for (int i = 0; i < 8; i++) send_snoop(i % 2, line_addr(ordinary_tag(20 + 10 * round + i), 30 + round, b));
      wait_idle();
    end

    // Snoops of a victim whose writeback completes around their lookup
    for (int delay = 0; delay < 16; delay++) begin
      addr_t lines [$];
      addr_t victim;
      for (int i = 0; i < 8; i++) begin
        lines.push_back(fresh_line(40 + delay, 5));
        send_write(lines[i], model.rand_line());
      end
      wait_idle();
      step(20);
      wb_block = 1;
      send_read(fresh_line(40 + delay, 5));
      wait_writeback_presented(victim);
      step(4);
      send_snoop(delay % 2, victim);
      step(delay);
      wb_block = 0;
      wait_idle();
    end

    // Reads that meet the pending fill of their own line in bank 1, before
    // the dirty victims of that bank below
    for (int spacing = 2; spacing < 10; spacing++) begin
      addr_t line;
      line = fresh_line(50 + spacing, 1);
      send_read(line);
      send_read(line, spacing);
      wait_idle();
    end

    // A failed fill is never installed, so the next read misses again.
    // Two at a time, so that both line buffers of bank 0 take one.
    for (int i = 0; i < 4; i++) begin
      addr_t lines [2];
      foreach (lines[j]) begin
        lines[j] = fresh_line(20 + 2 * i + j, 0);
        fill_fail_line[lines[j]] = 1;
        send_read(lines[j]);
      end
      wait_idle();
      step(20);
      foreach (lines[j]) send_read(lines[j]);
      wait_idle();
    end

    // Request slots beside failed fills
    failed_fill_slots();

    // Victim order in every unused set of banks 0 and 1, with the upper
    // half locked last
    cycle_limit = cycle_limit + 150000;
    follow_sets(2);
    victim_rounds(8'hFF, 8);
    victim_reserved(16);
    victim_rounds(8'hFF, 2);
    victim_rounds_locked(8'hF0, 8);

    final_check();
  endtask

  // Empty slots of a stream of hits in the other banks, beside a good fill
  // of bank 0 and, a few cycles after it, a failed one
  task automatic slots_beside_fills(ref addr_t hits [$], input bit with_failed, input int gap, output int empty);
    addr_t failed;
    addr_t good;
    failed = fresh_line(40 + gap, 0);
    good   = fresh_line(48 + gap, 0);
    fill_hold_line[good] = 1;
    if (with_failed) begin
      fill_fail_line[failed] = 1;
      fill_hold_line[failed] = 1;
    end
    slot_times.delete();
    slot_watch = 1;
    if (with_failed) send_read(failed);
    send_read(good);
    for (int i = 0; i < 60; i++) send_read(pick(hits));
    wait_memory_read(good);
    if (with_failed) wait_memory_read(failed);
    step(4);
    release_fill(good);
    step(gap);
    if (with_failed) release_fill(failed);
    wait_sent();
    slot_watch = 0;
    wait_idle();
    empty = 0;
    for (int i = 1; i < slot_times.size(); i++) empty += int'(slot_times[i] - slot_times[i - 1]) / 2 - 1;
    step(20);
  endtask

  // A failed fill is forwarded but never installed, so it raises no hold
  // and costs the hit stream at most the slot of its forward
  task automatic failed_fill_slots();
    addr_t hits [$];
    int    alone;
    int    both;

    load_lines(8, 1, 2, 60, 90);
    foreach (loaded[i]) if (loaded[i][2:0] != 0) hits.push_back(loaded[i]);
    fill_latency_min = 4;
    fill_latency_max = 4;
    for (int gap = 0; gap < 8; gap++) begin
      slots_beside_fills(hits, 0, gap, alone);
      slots_beside_fills(hits, 1, gap, both);
      if (trace) $display("%0d fills of bank 0 %0d cycles apart: %0d empty slots, %0d for the good fill alone", cyc, gap, both, alone);
      if (both > alone + 1)
        fail($sformatf("a failed fill %0d cycles after a good one of bank 0 took %0d request slots, at most 1 expected",
                       gap, both - alone));
    end
    fill_latency_min = 12;
    fill_latency_max = 30;
  endtask

  // ==========================================================================
  // Victim order of the replacement tree
  // ==========================================================================

  // Order of touches that leaves the tree pointing at the given way
  function automatic void order_for_victim(int victim, ref int order [8]);
    int steps [8] = '{0, 1, 3, 2, 4, 5, 7, 6};
    foreach (steps[i]) order[i] = victim ^ steps[i];
  endfunction

  function automatic void shuffled_order(ref int order [8]);
    foreach (order[i]) order[i] = i;
    for (int i = 7; i > 0; i--) begin
      int j;
      int keep;
      j        = model.rand32() % (i + 1);
      keep     = order[i];
      order[i] = order[j];
      order[j] = keep;
    end
  endfunction

  task automatic send_touch(set_key_t key, int way);
    model.touch_way(key, way);
    send_read(model.line_in_way(key, way));
  endtask

  // Every line a miss replaces is checked at the ports: a dirty victim by
  // its writeback address, a clean one by the miss of its next read, and
  // the lines left resident by their hits. Lookups of one set are never
  // in flight together, so the model can apply them in handshake order.
  set_key_t followed_keys [$];
  addr_t    last_victim [set_key_t];

  // Unused sets of the first banks, filled way by way
  task automatic follow_sets(int banks);
    bit used [set_key_t];
    followed_keys.delete();
    last_victim.delete();
    foreach (model.touched[addr]) used[addr[8:0]] = 1;
    for (int b = 0; b < banks; b++)
      for (int s = 0; s < 64; s++)
        if (!used.exists({6'(s), 3'(b)})) followed_keys.push_back({6'(s), 3'(b)});
    foreach (followed_keys[i]) model.follow_set(followed_keys[i]);

    for (int way = 0; way < 8; way++) begin
      foreach (followed_keys[i]) begin
        addr_t line;
        addr_t old;
        bit    old_valid;
        bit    old_dirty;
        line = fresh_line(followed_keys[i][8:3], followed_keys[i][2:0]);
        if (model.take_miss(line, 8'hFF, 1, old, old_valid, old_dirty) != way || old_valid)
          fail("followed set not empty");
        send_write(line, model.rand_line());
      end
      wait_idle();
      step(40);
      model.installs_landed();
    end
  endtask

  task automatic victim_rounds(bit [7:0] eligible, int rounds);
    int order [8];
    int touches [$];

    for (int round = 0; round < rounds; round++) begin
      bit constructed;
      constructed = round % 2 == 0;

      // Touch every eligible way of every set
      foreach (followed_keys[i]) begin
        set_key_t key;
        key = followed_keys[i];
        if (constructed) order_for_victim((key[8:3] + round / 2) % 8, order);
        else shuffled_order(order);
        foreach (order[position]) if (eligible[order[position]]) send_touch(key, order[position]);
      end
      wait_idle();
      step(20);

      // One miss per set, right behind a hit in the same bank: the set's
      // last touch again in constructed rounds, else a hit in the next set
      foreach (followed_keys[i]) begin
        set_key_t key;
        set_key_t partner;
        addr_t    line;
        addr_t    old;
        bit       old_valid;
        bit       old_dirty;
        bit       refetch;
        key = followed_keys[i];
        if (constructed) begin
          order_for_victim((key[8:3] + round / 2) % 8, order);
          touches.delete();
          foreach (order[position]) if (eligible[order[position]]) touches.push_back(order[position]);
          send_touch(key, touches[touches.size() - 1]);
        end else if (i + 1 < followed_keys.size()) begin
          partner = followed_keys[i + 1];
          if (partner[2:0] == key[2:0]) begin
            int way;
            do way = model.rand32() % 8; while (!eligible[way]);
            send_touch(partner, way);
          end
        end

        refetch = !constructed && last_victim.exists(key);
        line    = refetch ? last_victim[key] : fresh_line(key[8:3], key[2:0]);
        void'(model.take_miss(line, eligible, !refetch, old, old_valid, old_dirty));
        if (!old_valid) fail("followed set with an invalid way");
        model.forget_line(old);
        last_victim[key] = old;
        if (old_dirty) victim_due[old] = 1;
        if (refetch) send_read(line);
        else send_write(line, model.rand_line());
      end
      wait_idle();
      for (int wait_cycles = 0; wait_cycles < 2000 && victim_due.size() > 0; wait_cycles++) step();
      step(40);
      model.installs_landed();
      foreach (victim_due[addr]) fail($sformatf("replaced line %s not written back", hex_addr(addr)));
      victim_due.delete();
    end
  endtask

  // A way reserved by a held fill is skipped even when the tree points at
  // it again. Fills are held one set at a time, so the line buffers of a
  // bank are never short.
  task automatic victim_reserved(int sets_per_bank);
    int order [8];
    int counted [8];

    foreach (followed_keys[i]) begin
      set_key_t key;
      addr_t    held;
      addr_t    line;
      addr_t    old;
      bit       old_valid;
      bit       old_dirty;
      int       victim;
      int       way;
      key = followed_keys[i];
      if (counted[key[2:0]] >= sets_per_bank) continue;
      counted[key[2:0]]++;
      victim = key[8:3] % 8;

      // Tree at the victim, then a read miss takes it with its fill held
      order_for_victim(victim, order);
      foreach (order[position]) send_touch(key, order[position]);
      wait_idle();
      held = fresh_line(key[8:3], key[2:0]);
      fill_hold_line[held] = 1;
      way = model.take_miss(held, 8'hFF, 0, old, old_valid, old_dirty);
      if (way != victim) fail("tree of a followed set not at the expected way");
      model.forget_line(old);
      if (old_dirty) victim_due[old] = 1;
      send_read(held);
      wait_memory_read(held);

      // Tree back at the reserved way, then a write miss
      for (int position = 1; position < 8; position++) send_touch(key, order[position]);
      while (request_queue.size() > 0 || request_active || model.open_requests.size() > 1) step();
      line = fresh_line(key[8:3], key[2:0]);
      void'(model.take_miss(line, ~(8'd1 << victim), 1, old, old_valid, old_dirty));
      model.forget_line(old);
      if (old_dirty) victim_due[old] = 1;
      send_write(line, model.rand_line());
      step(100);

      // The held fill installs last
      release_fill(held);
      wait_idle();
      for (int wait_cycles = 0; wait_cycles < 2000 && victim_due.size() > 0; wait_cycles++) step();
      step(40);
      model.touch_way(key, victim);
      model.installs_landed();
      foreach (victim_due[addr]) fail($sformatf("replaced line %s not written back", hex_addr(addr)));
      victim_due.delete();
    end
  endtask

  // The enable flushes the locked ways of followed sets like any others
  task automatic victim_rounds_locked(bit [7:0] ways, int rounds);
    foreach (followed_keys[i]) begin
      for (int way = 0; way < 8; way++) begin
        addr_t line;
        if (!ways[way]) continue;
        line = model.line_in_way(followed_keys[i], way);
        if (model.resident_way(line) != way) continue;
        if (model.line_dirty(followed_keys[i], way)) victim_due[line] = 1;
        model.drop_way(followed_keys[i], way);
        model.forget_line(line);
      end
    end
    csr_write(CSR_CAR_BASE, {7'h0, model.car_base});
    car_enable(ways);
    foreach (victim_due[addr]) fail($sformatf("line %s of a way being locked not written back", hex_addr(addr)));
    victim_due.delete();
    victim_rounds(~ways, rounds);
    model.follow_none();
    car_teardown(8'h00);
  endtask

  // ==========================================================================
  // snoop_race: snoops against misses and writebacks
  // ==========================================================================

  task automatic test_snoop_race();
    addr_t lines [$];
    addr_t race [$];
    addr_t addr;
    addr_t victim;
    longint start;

    cycle_limit = 25000;
    external_write_pct = 100;
    start_run();
    load_lines(8, 2, 3, 5, 0);
    lines = loaded;

    // Invalidating snoop while the fill is held back by memory
    for (int i = 0; i < 4; i++) begin
      addr = fresh_line(30 + i, i);
      fill_hold_line[addr] = 1;
      send_read(addr);
      wait_memory_read(addr);
      step(4);
      send_snoop(i < 2, addr);
      wait_snoops(300);
      release_fill(addr);
      wait_idle();
      send_read(addr);
      wait_idle();
    end

    // Invalidating snoop in the slots around the install of a fill
    for (int delay = 0; delay < 12; delay++) begin
      addr = fresh_line(20 + delay % 4, delay % 8);
      send_read(addr);
      wait_fill_delivered(addr);
      step(delay);
      send_snoop(1, addr);
      wait_idle();
      send_read(addr);
      wait_idle();
    end

    // Invalidating snoop while a read of the line waits for a fill entry
    for (int i = 0; i < 2; i++) begin
      race.delete();
      for (int j = 0; j < LB_ENTRIES; j++) begin
        race.push_back(fresh_line(44 + j, 5 - i));
        fill_hold_line[race[j]] = 1;
        send_read(race[j]);
      end
      wait_memory_read(race[LB_ENTRIES - 1]);
      addr = fresh_line(47, 5 - i);
      send_read(addr);
      step(10);
      send_snoop(1, addr);
      wait_snoops();
      step(10);
      foreach (race[j]) release_fill(race[j]);
      wait_idle();
      send_read(addr);
      wait_idle();
    end
    race.delete();

    // Snoop right behind a write miss, taken once the write is answered
    for (int i = 0; i < 4; i++) begin
      addr = fresh_line(34 + i, i + 2);
      send_write(addr, model.rand_line());
      send_snoop(i % 2, addr);
      step(3);
      send_read(addr);
      wait_idle();
    end

    // A dirty line's writeback does not wait for the snoop response
    for (int i = 0; i < 3; i++) begin
      addr = lines[i];
      send_write(addr, model.rand_line());
      wait_idle();
      step(20);
      snp_rsp_block = 1;
      start = cyc;
      send_snoop(i % 2, addr);
      while (!(wb_count.exists(addr) && wb_done_at[addr] > start) && cyc - start < 300) step();
      if (cyc - start >= 300) fail($sformatf("writeback of %s waits for the snoop response", hex_addr(addr)));
      step(10);
      snp_rsp_block = 0;
      wait_idle();
    end

    // Snoop of a line in a stalled writeback
    for (int i = 0; i < 8; i++) send_write(line_addr(ordinary_tag(50 + i), 40, 6), model.rand_line());
    wait_idle();
    step(20);
    evictions_allowed = 1;
    wb_block = 1;
    send_read(fresh_line(40, 6));
    wait_writeback_presented(victim);
    send_snoop(1, victim);
    step(120);
    if (snoop_open.size() == 0) fail("snoop answered before its dirty line was written back");
    wb_block = 0;
    wait_idle();
    send_read(victim);
    wait_idle();
    evictions_allowed = 0;

    // Snoop stream in order, with a slow response port
    snp_rsp_ready_pct = 40;
    for (int i = 0; i < 40; i++) begin
      if (i % 3 == 0) send_write(lines[i % lines.size()], model.rand_line());
      send_snoop(model.rand32() % 2, (i % 4 == 3) ? fresh_line(45, i % 8) : lines[(i * 7) % lines.size()]);
    end
    wait_idle();
    snp_rsp_ready_pct = 100;

    // Random race on a few lines
    for (int i = 0; i < 12; i++) race.push_back(line_addr(ordinary_tag(70 + i), 47 + i % 3, i % 4));
    fill_latency_min = 4;
    fill_latency_max = 40;
    for (int i = 0; i < 300; i++) begin
      int roll;
      roll = model.range(0, 99);
      addr = pick(race);
      if (roll < 25) send_snoop(model.rand32() % 2, addr);
      else if (roll < 45) send_write(addr, model.rand_line(), model.range(0, 3));
      else send_read(addr, model.range(0, 3));
      if (model.chance(5)) fill_hold_line[pick(race)] = 1;
      if (model.chance(10)) foreach (race[j]) release_fill(race[j]);
      if (request_queue.size() > 16) wait_sent_below(8);
    end
    foreach (race[j]) release_fill(race[j]);
    wait_idle();

    // Snoops of a dirty victim in every bank, with the victim's writeback
    // let go in the cycles around the snoop's lookup. Twelve snoops per
    // bank, so that every snoop queue entry meets every offset.
    evictions_allowed = 1;
    for (int bank = 0; bank < 8; bank++) begin
      for (int i = 0; i < 8; i++) send_write(fresh_line(62, bank), model.rand_line());
      wait_idle();
      step(20);
      for (int delay = 0; delay < 12; delay++) begin
        wb_block = 1;
        send_write(fresh_line(62, bank), model.rand_line());
        wait_writeback_presented(victim);
        step(4);
        send_snoop(delay % 2, victim);
        step(delay);
        wb_block = 0;
        wait_snoops(200);
        wait_idle();
      end
    end
    evictions_allowed = 0;
    final_check();
  endtask

  // ==========================================================================
  // snoop_hold: core traffic while the fabric holds snoop responses
  // ==========================================================================

  // Port events of the run
  addr_t    hold_lines [2];
  longint   hold_read_shown [2];
  longint   hold_snoop_edges [$];
  bit [1:0] hold_snoop_status [$];
  longint   hold_taken [int];
  bit       hold_known [int];
  longint   hold_first_beat [int];

  function automatic void watch_hold();
    if (core_quiet) return;
    if (req_valid && req_ready && model.open_requests.exists(req_id)
        && model.open_requests[req_id].handshake == cyc) begin
      hold_taken[req_id] = cyc;
      hold_known[req_id] = model.open_requests[req_id].known_hit && model.open_requests[req_id].port_clean;
    end
    if (rsp_valid && rsp_ready && !rsp_last) hold_first_beat[rsp_id] = cyc;
    if (snp_rsp_valid && snp_rsp_ready) begin
      hold_snoop_edges.push_back(cyc);
      hold_snoop_status.push_back(snp_rsp_status);
    end
    for (int k = 0; k < 2; k++)
      if (mem_rd_valid && mem_rd_addr == hold_lines[k] && hold_read_shown[k] < 0) hold_read_shown[k] = cyc;
  endfunction

  task automatic test_snoop_hold();
    localparam int HELD_BANK = 5;
    addr_t    resident [$];
    addr_t    others [$];
    bit [7:0] hit_ids [$];
    bit [7:0] other_ids [$];
    bit [7:0] snooped_ids [2];
    longint   first_snoop;
    longint   release_edge;
    longint   start;
    int       late;
    int       slow;
    int       open;
    string    edges;

    cycle_limit = 20000;
    start_run();

    // Resident lines outside the held bank
    for (int i = 0; i < 8; i++) resident.push_back(fresh_line(12 + i, (HELD_BANK + 1 + i % 7) % 8));
    foreach (resident[i]) send_read(resident[i]);
    wait_idle();
    step(30);

    hold_lines[0] = fresh_line(3, HELD_BANK);
    hold_lines[1] = fresh_line(9, HELD_BANK);
    for (int i = 0; i < 4; i++) others.push_back(fresh_line(20 + i, HELD_BANK));
    hold_read_shown = '{-1, -1};
    hold_snoop_edges.delete();
    hold_snoop_status.delete();
    hold_taken.delete();
    hold_known.delete();
    hold_first_beat.delete();

    // Two clean snoops, responses held
    snp_rsp_block = 1;
    send_snoop(0, hold_lines[0]);
    send_snoop(0, hold_lines[1]);
    start = cyc;
    while (snoop_open.size() == 0 && cyc - start < 40) step();
    if (snoop_open.size() == 0) begin
      fail("snoop_hold: first snoop not taken");
      snp_rsp_block = 0;
      return;
    end
    first_snoop = snoop_open[0].handshake;

    // Timed requests while snp_rsp_ready stays low
    while (cyc < first_snoop + 1200) begin
      case (cyc - first_snoop)
        59, 61: begin
          send_read(hold_lines[(cyc - first_snoop - 59) / 2]);
          snooped_ids[(cyc - first_snoop - 59) / 2] = request_queue[$].id;
        end
        119, 121, 123, 125: begin
          send_read(others[(cyc - first_snoop - 119) / 2]);
          other_ids.push_back(request_queue[$].id);
        end
        179: begin
          foreach (resident[i]) begin
            send_read(resident[i]);
            hit_ids.push_back(request_queue[$].id);
          end
        end
        1100: begin
          open = 0;
          foreach (other_ids[i]) if (id_busy[other_ids[i]]) open++;
          if (open > 0)
            fail($sformatf("snoop_hold: %0d of 4 reads of bank %0d sets 20-23 not answered by S+1100 with snp_rsp_ready low",
                           open, HELD_BANK));
        end
        default: ;
      endcase
      step();
      watch_hold();
    end
    edges = "";
    foreach (snoop_open[i]) edges = {edges, $sformatf(" S+%0d", snoop_open[i].handshake - first_snoop)};
    $display("snoop_hold: S at cycle %0d, snoops open at S+1200 taken at%s", first_snoop, edges);

    // Hits taken and answered at H+9 while responses were held
    late = 0;
    slow = 0;
    edges = "";
    foreach (hit_ids[i]) begin
      int id = hit_ids[i];
      if (!hold_taken.exists(id) || hold_taken[id] > first_snoop + 400) begin
        late++;
        continue;
      end
      if (!hold_known[id]) fail($sformatf("snoop_hold: bench, read of resident %s not a known hit", hex_addr(resident[i])));
      if (!hold_first_beat.exists(id) || hold_first_beat[id] != hold_taken[id] + 9) slow++;
      edges = {edges, $sformatf(" S+%0d", hold_taken[id] - first_snoop)};
    end
    $display("snoop_hold: hits taken at%s", edges == "" ? " no edge up to S+400" : edges);
    if (late > 0) fail($sformatf("snoop_hold: %0d of 8 hits to other banks not taken by S+400 with snp_rsp_ready low", late));
    if (slow > 0) fail($sformatf("snoop_hold: %0d of 8 hits not answered at H+9 with snp_rsp_ready low", slow));

    // Responses released
    snp_rsp_block = 0;
    release_edge  = cyc + 1;
    start = cyc;
    while ((snoop_open.size() > 0 || id_busy[snooped_ids[0]] || id_busy[snooped_ids[1]]) && cyc - start < 1500) begin
      step();
      watch_hold();
    end

    // Snoop responses, then the reads of the snooped lines
    if (hold_snoop_edges.size() != 2) begin
      fail($sformatf("snoop_hold: %0d snoop responses after snp_rsp_ready rose, expected 2", hold_snoop_edges.size()));
    end else begin
      $display("snoop_hold: snoop responses at S+%0d and S+%0d, snp_rsp_ready high from S+%0d",
               hold_snoop_edges[0] - first_snoop, hold_snoop_edges[1] - first_snoop, release_edge - first_snoop);
      foreach (hold_snoop_status[k])
        if (hold_snoop_status[k] != 2'b00)
          fail($sformatf("snoop_hold: snoop of absent line %s answered %b", hex_addr(hold_lines[k]), hold_snoop_status[k]));
    end
    for (int k = 0; k < 2; k++) begin
      if (hold_read_shown[k] < 0)
        fail($sformatf("snoop_hold: no memory read of snooped line %s", hex_addr(hold_lines[k])));
      else if (k >= hold_snoop_edges.size() || hold_read_shown[k] <= hold_snoop_edges[k])
        fail($sformatf("snoop_hold: memory read of %s presented at S+%0d, before its snoop response", hex_addr(hold_lines[k]),
                       hold_read_shown[k] - first_snoop));
      if (id_busy[snooped_ids[k]])
        fail($sformatf("snoop_hold: read of snooped line %s not answered after snp_rsp_ready rose", hex_addr(hold_lines[k])));
    end

    final_check();
  endtask

  // ==========================================================================
  // snoop_hit: reads of a line whose snoop response is held
  // ==========================================================================

  // Port events of the run
  longint   hit_status_rise;
  longint   hit_beat0 [int];
  longint   hit_beat1 [int];
  longint   hit_read_shown [addr_t];
  longint   hit_snoop_edges [$];
  bit [1:0] hit_snoop_status [$];

  function automatic void watch_hit();
    if (core_quiet) return;
    if (rsp_valid && rsp_ready) begin
      if (!rsp_last) hit_beat0[rsp_id] = cyc;
      else hit_beat1[rsp_id] = cyc;
    end
    if (snp_rsp_valid && hit_status_rise < 0) hit_status_rise = cyc;
    if (snp_rsp_valid && snp_rsp_ready) begin
      hit_snoop_edges.push_back(cyc);
      hit_snoop_status.push_back(snp_rsp_status);
    end
    if (mem_rd_valid && !hit_read_shown.exists(mem_rd_addr)) hit_read_shown[mem_rd_addr] = cyc;
  endfunction

  function automatic void clear_hit_watch();
    hit_status_rise = -1;
    hit_beat0.delete();
    hit_beat1.delete();
    hit_read_shown.delete();
    hit_snoop_edges.delete();
    hit_snoop_status.delete();
  endfunction

  task automatic hit_step(int count = 1);
    repeat (count) begin
      step();
      watch_hit();
    end
  endtask

  function automatic string edge_text(longint seen, longint base);
    if (seen < 0) return "none";
    return $sformatf("%0d (H+%0d)", seen, seen - base);
  endfunction

  // Read hit at a given distance from a held clean snoop of its line
  task automatic snoop_hit_case(addr_t line, bit dirty, int offset);
    string    kind;
    bit [7:0] id;
    bit [1:0] expected;
    longint   snoop_edge;
    longint   rise;
    longint   aim;
    longint   taken;
    longint   release_edge;
    longint   start;

    kind = dirty ? "dirty" : "clean";

    // Line made resident
    if (dirty) send_write(line, model.rand_line());
    else send_read(line);
    wait_idle();
    step(30);

    // Clean snoop, status presented and held
    clear_hit_watch();
    snp_rsp_block = 1;
    send_snoop(0, line);
    start = cyc;
    while (hit_status_rise < 0 && cyc - start < 300) hit_step();
    if (hit_status_rise < 0) begin
      fail($sformatf("snoop_hit: snoop of %s line %s not answered within 300 cycles", kind, hex_addr(line)));
      snp_rsp_block = 0;
      wait_idle();
      return;
    end
    rise       = hit_status_rise;
    snoop_edge = snoop_open[0].handshake;
    if (dirty && !(wb_done_at.exists(line) && wb_done_at[line] > snoop_edge && wb_done_at[line] < rise))
      fail($sformatf("snoop_hit: writeback of dirty line %s not complete between the snoop at %0d and its status at %0d",
                     hex_addr(line), snoop_edge, rise));

    // Requests are taken only in the lookup phase, so an offset of the
    // other phase moves one cycle earlier, or later at V+2.
    aim = rise + offset;
    if (ready_parity >= 0 && int'(aim % 2) != ready_parity) aim = (aim - 1 >= rise + 2) ? aim - 1 : aim + 1;
    while (cyc < aim - 1) hit_step();
    send_read(line);
    id = request_queue[$].id;
    start = cyc;
    while (!model.open_requests.exists(id) && cyc - start < 40) hit_step();
    if (!model.open_requests.exists(id)) begin
      fail($sformatf("snoop_hit: read of %s not taken within 40 cycles", hex_addr(line)));
      snp_rsp_block = 0;
      wait_idle();
      return;
    end
    taken = model.open_requests[id].handshake;
    if (taken - rise < 2 || taken - rise > 10)
      fail($sformatf("snoop_hit: bench, read of %s taken at %0d, %0d cycles after snp_rsp_valid rose",
                     hex_addr(line), taken, taken - rise));

    // Status held well past the expected response
    while (cyc < taken + 40) hit_step();
    snp_rsp_block = 0;
    release_edge  = cyc + 1;
    start = cyc;
    while ((id_busy[id] || snoop_open.size() > 0) && cyc - start < 400) hit_step();

    $display("snoop_hit: %s line %s bank %0d, snoop at %0d, status from %0d, read H = %0d (V+%0d), beats at %s and %s",
             kind, hex_addr(line), line[2:0], snoop_edge, rise, taken, taken - rise,
             edge_text(hit_beat0.exists(id) ? hit_beat0[id] : -1, taken),
             edge_text(hit_beat1.exists(id) ? hit_beat1[id] : -1, taken));

    if (!hit_beat0.exists(id) || hit_beat0[id] != taken + 9 || !hit_beat1.exists(id) || hit_beat1[id] != taken + 10)
      fail($sformatf("snoop_hit: read hit of %s line %s taken at H = %0d, %0d cycles after snp_rsp_valid rose: beats expected at %0d and %0d, seen at %s and %s, snp_rsp_ready high from %0d",
                     kind, hex_addr(line), taken, taken - rise, taken + 9, taken + 10,
                     edge_text(hit_beat0.exists(id) ? hit_beat0[id] : -1, taken),
                     edge_text(hit_beat1.exists(id) ? hit_beat1[id] : -1, taken), release_edge));
    if (hit_read_shown.exists(line))
      fail($sformatf("snoop_hit: memory read of resident line %s presented at %0d", hex_addr(line), hit_read_shown[line]));
    expected = dirty ? 2'b10 : 2'b01;
    if (hit_snoop_status.size() != 1)
      fail($sformatf("snoop_hit: %0d snoop responses for %s, expected 1", hit_snoop_status.size(), hex_addr(line)));
    else if (hit_snoop_status[0] != expected)
      fail($sformatf("snoop_hit: clean snoop of %s line %s answered %b, expected %b", kind, hex_addr(line),
                     hit_snoop_status[0], expected));
    wait_idle();
  endtask

  task automatic test_snoop_hit();
    addr_t    absent [2];
    addr_t    dirty_line;
    addr_t    clean_line;
    addr_t    snooped [4];
    bit [1:0] expected [4];
    addr_t    held_lines [3];
    bit [7:0] held_ids [3];
    int       held_snoop [3];
    longint   held_taken [3];
    longint   release_edge;
    longint   start;
    longint   last_taken;
    string    statuses;

    cycle_limit = 20000;
    start_run();

    // Hits, clean and dirty, at V+2 to V+10 over every bank
    for (int i = 0; i < 10; i++) snoop_hit_case(fresh_line(10 + i, i % 8), i % 2, 2 + 2 * (i / 2));

    // Misses behind held snoops
    absent[0]  = fresh_line(30, 1);
    absent[1]  = fresh_line(31, 3);
    dirty_line = fresh_line(32, 2);
    clean_line = fresh_line(33, 4);
    send_write(dirty_line, model.rand_line());
    send_read(clean_line);
    wait_idle();
    step(30);

    snooped  = '{absent[0], dirty_line, absent[1], clean_line};
    expected = '{2'b00, 2'b10, 2'b00, 2'b01};
    clear_hit_watch();
    snp_rsp_block = 1;
    send_snoop(0, absent[0]);
    send_snoop(0, dirty_line);
    send_snoop(1, absent[1]);
    send_snoop(1, clean_line);

    // Each read follows the transfer of its line's snoop
    held_lines = '{absent[0], absent[1], absent[0]};
    held_snoop = '{0, 2, 0};
    for (int k = 0; k < 3; k++) begin
      start = cyc;
      while (snoop_open.size() <= held_snoop[k] && cyc - start < 100) hit_step();
      if (snoop_open.size() <= held_snoop[k]) begin
        fail($sformatf("snoop_hit: snoop of %s not taken", hex_addr(held_lines[k])));
        snp_rsp_block = 0;
        final_check();
        return;
      end
      send_read(held_lines[k]);
      held_ids[k] = request_queue[$].id;
      start = cyc;
      while (!model.open_requests.exists(held_ids[k]) && cyc - start < 40) hit_step();
      held_taken[k] = model.open_requests.exists(held_ids[k]) ? model.open_requests[held_ids[k]].handshake : -1;
    end
    last_taken = held_taken[2];
    while (cyc < last_taken + 300) hit_step();

    // Nothing of the absent lines may move before their snoop responses
    for (int k = 0; k < 3; k++) begin
      if (held_taken[k] < 0)
        fail($sformatf("snoop_hit: read %0d of absent line %s not taken with snp_rsp_ready low", k, hex_addr(held_lines[k])));
      else if (hit_beat0.exists(held_ids[k]))
        fail($sformatf("snoop_hit: read of absent line %s taken at %0d answered at %0d, its snoop response not yet transferred",
                       hex_addr(held_lines[k]), held_taken[k], hit_beat0[held_ids[k]]));
    end
    for (int k = 0; k < 2; k++)
      if (hit_read_shown.exists(absent[k]))
        fail($sformatf("snoop_hit: memory read of %s presented at %0d, its snoop response not yet transferred",
                       hex_addr(absent[k]), hit_read_shown[absent[k]]));
    if (hit_snoop_edges.size() > 0) fail("snoop_hit: snoop response transferred with snp_rsp_ready low");

    // Responses released
    snp_rsp_block = 0;
    release_edge  = cyc + 1;
    start = cyc;
    while ((snoop_open.size() > 0 || id_busy[held_ids[0]] || id_busy[held_ids[1]] || id_busy[held_ids[2]])
           && cyc - start < 1000)
      hit_step();

    statuses = "";
    foreach (hit_snoop_status[k]) statuses = {statuses, $sformatf(" %b at %0d", hit_snoop_status[k], hit_snoop_edges[k])};
    $display("snoop_hit: held snoops released at %0d, answered%s", release_edge, statuses);
    for (int k = 0; k < 3; k++)
      $display("snoop_hit: read of absent line %s taken at %0d, first beat at %0d, memory read presented at %0d",
               hex_addr(held_lines[k]), held_taken[k], hit_beat0.exists(held_ids[k]) ? hit_beat0[held_ids[k]] : -1,
               hit_read_shown.exists(held_lines[k]) ? hit_read_shown[held_lines[k]] : -1);
    if (hit_snoop_status.size() != 4) begin
      fail($sformatf("snoop_hit: %0d snoop responses after snp_rsp_ready rose, expected 4", hit_snoop_status.size()));
    end else begin
      foreach (snooped[k])
        if (hit_snoop_status[k] != expected[k])
          fail($sformatf("snoop_hit: snoop %0d of %s answered %b, expected %b", k, hex_addr(snooped[k]),
                         hit_snoop_status[k], expected[k]));
      for (int k = 0; k < 3; k++) begin
        longint response_edge;
        response_edge = hit_snoop_edges[held_snoop[k]];
        if (!hit_beat0.exists(held_ids[k]) || !hit_beat1.exists(held_ids[k]))
          fail($sformatf("snoop_hit: read of %s taken at %0d not answered after snp_rsp_ready rose at %0d",
                         hex_addr(held_lines[k]), held_taken[k], release_edge));
        else if (hit_beat0[held_ids[k]] <= response_edge)
          fail($sformatf("snoop_hit: read of %s answered at %0d, expected after its snoop response at %0d",
                         hex_addr(held_lines[k]), hit_beat0[held_ids[k]], response_edge));
      end
      for (int k = 0; k < 2; k++) begin
        longint response_edge;
        response_edge = hit_snoop_edges[k == 0 ? 0 : 2];
        if (!hit_read_shown.exists(absent[k]))
          fail($sformatf("snoop_hit: no memory read of absent line %s", hex_addr(absent[k])));
        else if (hit_read_shown[absent[k]] <= response_edge)
          fail($sformatf("snoop_hit: memory read of %s presented at %0d, expected after its snoop response at %0d",
                         hex_addr(absent[k]), hit_read_shown[absent[k]], response_edge));
      end
    end

    final_check();
  endtask

  // ==========================================================================
  // car: cache-as-RAM enable, accesses and partial teardown
  // ==========================================================================

  // Set and bank bits of a set that no line of the run maps to
  function automatic addr_t untouched_set();
    bit used [512];
    foreach (model.touched[addr]) used[addr[8:0]] = 1;
    for (int index = 511; index >= 0; index--) if (!used[index]) return addr_t'(index);
    fail("bench: every set of every bank was used");
    return 0;
  endfunction

  task automatic test_car();
    addr_t lines [$];
    addr_t held;
    addr_t way2_pending;
    addr_t snooped [$];
    addr_t set_lines [$];
    addr_t old_locked;
    addr_t old_unlocked;
    addr_t pending;
    addr_t window_pending;
    addr_t firmware [$];
    addr_t addr;
    addr_t quiet_set;
    bit [31:0] value;

    cycle_limit = 50000;
    start_run();
    load_lines(8, 2, 2, 2, 0);
    lines = loaded;

    // Old copies of window lines, taken while the window is closed
    old_locked   = window_addr(3, 5, 2);
    old_unlocked = window_addr(0, 6, 1);
    send_write(old_locked, model.rand_line());
    send_write(old_unlocked, model.rand_line());
    wait_idle();

    // A miss pending in a nearly full set when the enable starts
    for (int i = 0; i < 7; i++) set_lines.push_back(line_addr(ordinary_tag(30 + i), 12, 4));
    foreach (set_lines[i]) send_read(set_lines[i]);
    wait_idle();
    step(20);

    // A second miss reserves way 2 of an empty set, the lowest invalid way
    // after two fills, so that way 2 is the only reservation left once the
    // first fill is in. Set 0 is flushed first.
    send_read(line_addr(ordinary_tag(80), 0, 5));
    send_read(line_addr(ordinary_tag(81), 0, 5));
    wait_idle();
    way2_pending = fresh_line(0, 5);
    fill_hold_line[way2_pending] = 1;
    send_read(way2_pending);
    wait_memory_read(way2_pending);

    pending = fresh_line(12, 4);
    fill_hold_line[pending] = 1;
    send_read(pending);
    wait_memory_read(pending);

    // A window line read twice with its fill held, so the second read waits
    // in the retry queue when the lock begins
    window_pending = window_addr(5, 30, 6);
    fill_hold_line[window_pending] = 1;
    send_read(window_pending);
    wait_memory_read(window_pending);
    send_read(window_pending, 2);

    // Register checks before the enable
    csr_write(CSR_CAR_BASE, {7'h0, model.car_base});
    csr_expect(CSR_CAR_BASE, 32'h1FF_FFFF, {7'h0, model.car_base}, "window base");
    csr_write(CSR_CAR_WAYS, 32'h7F, SLVERR);
    csr_write(CSR_CAR_WAYS, 32'hFF, SLVERR);
    csr_expect(CSR_CAR_STATE, 32'hFF_FFFF, 0, "no way locked");

    // Enable six ways while the fill is held
    car_transition = 1;
    model.car_enable_start(8'hFC);
    csr_write(CSR_CAR_WAYS, 32'hFC);
    csr_expect(CSR_CAR_WAYS, 32'hFF, 32'hFC, "requested ways");
    step(40);
    csr_expect(CSR_STATUS, 32'h6, 32'h2, "busy while a miss is pending");
    csr_expect(CSR_CAR_STATE, 32'hFF_FFFF, 32'h00_FC00, "lock-pending ways");
    csr_write(CSR_CAR_BASE, 32'h0123, SLVERR);
    csr_write(CSR_CAR_WAYS, 32'h0C, SLVERR);
    send_read(window_addr(4, 7, 3));
    send_read(window_addr(1, 7, 3));
    step(100);
    release_fill(window_pending);
    release_fill(pending);
    wait_fill_delivered(pending);

    // The enable still waits for way 2, and its flush later removes the line
    step(60);
    csr_expect(CSR_CAR_STATE, 32'hFF_FFFF, 32'h00_FC00, "lock-pending while way 2 is reserved");
    release_fill(way2_pending);
    wait_fill_delivered(way2_pending);
    flush_only = 1;
    hold_flush_writebacks(2500);
    poll(CSR_STATUS, 32'h6, 32'h4, "cache-as-RAM enable");
    check_flush_finished("enable");
    model.car_enable_done();
    flush_only     = 0;
    car_transition = 0;
    csr_expect(CSR_CAR_STATE, 32'hFF_FFFF, 32'h0000_FC, "locked ways");
    csr_expect(CSR_CAR_BASE, 32'h1FF_FFFF, {7'h0, model.car_base}, "window base kept");
    csr_write(CSR_CAR_BASE, 32'h0123, SLVERR);
    wait_idle();

    // Locked ways read as zero, take firmware data, and never go to memory
    for (int i = 0; i < 48; i++) begin
      addr = window_addr(model.range(2, 7), model.range(0, 63), model.range(0, 7));
      if (model.chance(50)) begin
        send_write(addr, model.rand_line());
        firmware.push_back(addr);
      end else begin
        send_read(addr);
      end
    end
    foreach (firmware[i]) send_read(firmware[i]);
    send_read(window_addr(2, 0, 5));
    send_read(old_locked);
    send_write(old_locked, model.rand_line());
    firmware.push_back(old_locked);
    send_read(old_locked, 2);

    // Ways outside the lock answer with an access error
    send_read(old_unlocked);
    send_write(old_unlocked, model.rand_line());
    for (int i = 0; i < 6; i++) begin
      send_read(window_addr(i % 2, i, i));
      send_write(window_addr(i % 2, i + 8, i), model.rand_line());
    end
    wait_idle();

    // Three misses to one set with six ways locked
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 3; i++) send_read(line_addr(ordinary_tag(60 + 3 * round + i), 20, 5));
      wait_idle();
    end
    for (int way = 2; way < 8; way++) begin
      send_write(window_addr(way, 20, 5), model.rand_line());
      firmware.push_back(window_addr(way, 20, 5));
    end
    for (int i = 0; i < 3; i++) send_write(line_addr(ordinary_tag(70 + i), 20, 5), model.rand_line());
    for (int way = 2; way < 8; way++) send_read(window_addr(way, 20, 5));
    wait_idle();

    // Ordinary traffic beside the window
    mixed_stream(200, 10, 15, 5, 2, 24);
    wait_idle();

    // Release way 7 alone
    car_teardown(8'h7C);
    foreach (firmware[i]) begin
      if (firmware[i][11:9] == 7 && model.memory_line(firmware[i]) != model.golden_line(firmware[i]))
        fail($sformatf("firmware line %s not written back at teardown", hex_addr(firmware[i])));
    end
    send_read(window_addr(7, 20, 5));
    send_read(window_addr(7, 21, 5));
    send_read(window_addr(3, 20, 5));
    wait_idle();

    // Release the rest
    car_teardown(8'h00);
    foreach (firmware[i]) begin
      if (model.memory_line(firmware[i]) != model.golden_line(firmware[i]))
        fail($sformatf("firmware line %s not written back at teardown", hex_addr(firmware[i])));
    end
    send_read(old_locked);
    send_read(old_unlocked);
    foreach (firmware[i]) if (i % 3 == 0) send_read(firmware[i]);
    wait_idle();

    // An enable of an empty way ends while snoop writebacks wait at the
    // memory port, because only flush writebacks keep a sequence busy. Two
    // dirty lines of each bank are snooped, so that both writeback entries
    // are used. The snoop queue takes four snoops, so the banks go in pairs.
    csr_write(CSR_CAR_BASE, {7'h0, model.car_base});
    for (int pair = 0; pair < 4; pair++) begin
      snooped.delete();
      for (int bank = 2 * pair; bank < 2 * pair + 2; bank++) begin
        snooped.push_back(fresh_line(10, bank));
        snooped.push_back(fresh_line(11, bank));
      end
      foreach (snooped[i]) send_write(snooped[i], model.rand_line());
      wait_idle();
      step(20);
      wb_block = 1;
      foreach (snooped[i]) send_snoop(0, snooped[i]);
      wait_writeback_presented(held);
      step(40);
      car_transition = 1;
      model.car_enable_start(8'h80);
      csr_write(CSR_CAR_WAYS, 32'h80);
      poll(CSR_STATUS, 32'h6, 32'h4, "enable beside held snoop writebacks", 1500);
      if (!mem_wb_valid || mem_wb_addr != held) fail("snoop writeback not held through the enable");
      wb_block = 0;
      wait_idle();
      model.car_enable_done();
      car_transition = 0;
      csr_expect(CSR_CAR_STATE, 32'hFF_FFFF, 32'h80, "locked way");
      car_teardown(8'h00);
    end

    // An enable of way 2 alone while a miss of an ordinary line holds way 2.
    // The fill is held for longer than a whole enable takes, and the
    // sequence must wait for it throughout. The set is one the run has not
    // used, so two fills take ways 0 and 1.
    quiet_set = untouched_set();
    send_read(fresh_line(quiet_set[8:3], quiet_set[2:0]));
    send_read(fresh_line(quiet_set[8:3], quiet_set[2:0]));
    wait_idle();
    way2_pending = fresh_line(quiet_set[8:3], quiet_set[2:0]);
    fill_hold_line[way2_pending] = 1;
    send_read(way2_pending);
    wait_memory_read(way2_pending);
    step(20);
    car_transition = 1;
    model.car_enable_start(8'h04);
    csr_write(CSR_CAR_WAYS, 32'h04);
    for (int poll_index = 0; poll_index < 50; poll_index++) begin
      step(40);
      csr_read(CSR_STATUS, value);
      if (value[2:1] != 2'b01) begin
        fail($sformatf("enable of way 2 left its wait with the fill of %s held (STATUS %08h)",
                       hex_addr(way2_pending), value));
        break;
      end
    end
    csr_expect(CSR_CAR_STATE, 32'hFF_FFFF, 32'h00_0400, "way 2 lock-pending while a miss holds it");
    release_fill(way2_pending);
    wait_fill_delivered(way2_pending);
    flush_only = 1;
    poll(CSR_STATUS, 32'h6, 32'h4, "enable of way 2 after its fill");
    check_flush_finished("enable of way 2");
    model.car_enable_done();
    flush_only     = 0;
    car_transition = 0;
    csr_expect(CSR_CAR_STATE, 32'hFF_FFFF, 32'h04, "way 2 locked");
    send_read(window_addr(2, quiet_set[8:3], quiet_set[2:0]));
    send_read(way2_pending);
    wait_idle();
    car_teardown(8'h00);
    final_check();
  endtask

  // ==========================================================================
  // teardown: release of the window under live traffic
  // ==========================================================================

  bit traffic_on = 0;

  task automatic background_traffic();
    while (traffic_on) begin
      int roll;
      roll = model.range(0, 99);
      if (request_queue.size() < 6) begin
        if (roll < 15) send_write(pick(pool), model.rand_line(), model.range(0, 2));
        else if (roll < 20) send_read(fresh_line(model.range(40, 50), model.range(0, 7)));
        else send_read(pick(pool), model.range(0, 2));
      end
      step();
    end
  endtask

  task automatic test_teardown();
    addr_t lines [$];
    addr_t firmware [$];
    addr_t clean_lines [$];
    addr_t addr;

    cycle_limit = 50000;
    start_run();
    load_lines(8, 2, 3, 3, 0);
    lines = loaded;

    // Dirty copies of window lines, two per bank, flushed by the enable
    for (int bank = 0; bank < 8; bank++) begin
      send_write(window_addr(1, 10 + bank, bank), model.rand_line());
      send_write(window_addr(6, 20 + bank, bank), model.rand_line());
    end
    wait_idle();
    csr_write(CSR_CAR_BASE, {7'h0, model.car_base});
    car_enable(8'h0F, 2500);

    // Window lines start as zeros, old copies included
    for (int bank = 0; bank < 8; bank++) begin
      send_read(window_addr(1, 10 + bank, bank));
      send_read(window_addr(1, 40 + bank, bank));
    end
    wait_idle();

    // Firmware data in the locked ways
    for (int i = 0; i < 32; i++) begin
      addr = window_addr(i % 4, (7 * i) % 64, i % 8);
      send_write(addr, model.rand_line());
      firmware.push_back(addr);
    end
    for (int i = 0; i < 8; i++) clean_lines.push_back(window_addr(i % 4, 63 - i, (i + 1) % 8));
    foreach (clean_lines[i]) send_read(clean_lines[i]);
    wait_idle();

    // Teardown while ordinary traffic runs
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    step(60);

    // Requests to the closing ways wait for the whole flush of 2048 lines
    request_age_limit = 20000;
    car_transition = 1;
    model.car_teardown_start(8'h0F);
    csr_write(CSR_CAR_WAYS, 32'h0);
    csr_expect(CSR_STATUS, 32'h2, 32'h2, "busy in teardown");
    csr_expect(CSR_CAR_WAYS, 32'hFF, 32'h0, "requested ways in teardown");
    step(4);
    for (int i = 0; i < 8; i++) send_read(firmware[i]);
    send_write(firmware[8], model.rand_line());
    send_read(firmware[8], 2);
    send_read(clean_lines[0]);
    poll(CSR_CAR_STATE, 32'hFF_FFFF, 32'h0, "teardown");
    check_flush_finished("teardown");
    model.car_teardown_done();
    csr_expect(CSR_STATUS, 32'h6, 32'h0, "window closed after teardown");
    car_transition = 0;
    for (int i = 9; i < firmware.size(); i++) begin
      if (model.memory_line(firmware[i]) != model.golden_line(firmware[i]))
        fail($sformatf("firmware line %s not written back at teardown", hex_addr(firmware[i])));
    end
    step(200);
    traffic_on = 0;
    wait_idle();
    request_age_limit = 3000;

    // Window lines are ordinary lines again
    foreach (firmware[i]) send_read(firmware[i]);
    foreach (clean_lines[i]) send_read(clean_lines[i]);
    wait_idle();
    final_check();
  endtask

  // ==========================================================================
  // reset_core: core reset alone in mid-traffic
  // ==========================================================================

  task automatic test_reset_core();
    addr_t lines [$];
    addr_t dirty [$];
    addr_t held [$];
    bit [31:0] value;
    bit [31:0] rdata;
    bit [1:0]  resp;
    bit        dropped;
    bit        status_done;

    cycle_limit = 20000;
    start_run();
    load_lines(8, 2, 2, 4, 0);
    lines = loaded;
    csr_write(CSR_CAR_BASE, {7'h0, model.car_base});

    // A counted error, so that the reset is seen to clear the counters
    inject(2, 0);
    model.injection_kind[lines[2]] = ERROR_SINGLE;
    send_write(lines[2], model.rand_line());
    wait_idle();
    step(20);
    send_read(lines[2]);
    wait_idle();
    csr_expect(CSR_ERR_CORR, 32'hFFFF, 1, "corrected error counted");
    send_write(lines[2], model.rand_line());

    // Dirty set, held fills and half a writeback when the reset comes
    for (int i = 0; i < 8; i++) begin
      dirty.push_back(line_addr(ordinary_tag(40 + i), 7, 6));
      send_write(dirty[i], model.rand_line());
    end
    wait_idle();
    step(20);
    for (int i = 0; i < 3; i++) begin
      held.push_back(fresh_line(9, i));
      fill_hold_line[held[i]] = 1;
      send_read(held[i]);
    end
    wait_memory_read(held[2]);
    evictions_allowed = 1;
    wb_beat_budget = 1;
    send_read(fresh_line(7, 6));
    while (!wb_first_half) step();
    for (int i = 0; i < 20; i++) send_read(pick(lines));
    send_snoop(0, lines[5]);
    step(9);
    foreach (held[i]) release_fill(held[i]);
    step(2);

    // Reset with requests, a snoop and a register read waiting on the ports
    rst_cmd = 0;
    send_snoop(1, lines[3]);
    sync_block = 1;
    step(8);
    while (reg_clk != 1) step();
    rst_cmd = 1;
    wb_beat_budget = -1;
    status_done = 0;
    fork
      begin
        csr_access(0, CSR_STATUS, 0, rdata, resp, dropped);
        status_done = 1;
      end
    join_none
    wait_port_up();
    while (!status_done) step();
    if (dropped || resp != OKAY) fail("register read across the core reset failed");
    else if (rdata[0]) fail("status shows the tag initialization done during the sweep");
    csr_expect(CSR_STATUS, 32'h9, 32'h1, "memory sync not done while held");
    step(40);
    sync_block = 0;
    wait_idle();
    csr_expect(CSR_STATUS, 32'hF, 32'h9, "status after the core reset");
    csr_expect(CSR_CAR_BASE, 32'hFFFF_FFFF, 0, "window base reset");
    csr_expect(CSR_CAR_WAYS, 32'hFFFF_FFFF, 0, "requested ways reset");
    csr_expect(CSR_ERR_CORR, 32'hFFFF_FFFF, 0, "counter reset");
    evictions_allowed = 0;

    // Everything reads from memory again
    foreach (dirty[i]) send_read(dirty[i]);
    foreach (lines[i]) send_read(lines[i]);
    foreach (held[i]) send_read(held[i]);
    wait_idle();
    mixed_stream(150, 10, 20, 5, 2, 20);
    wait_idle();

    // A second reset, short, right after traffic
    for (int i = 0; i < 12; i++) send_read(pick(lines));
    step(11);
    core_reset(3);
    wait_port_up();
    foreach (lines[i]) if (i % 4 == 0) send_read(lines[i]);
    wait_idle();

    // Resets released at each register clock phase clear the counters
    for (int phase = 0; phase < 2; phase++) begin
      while (reg_clk != phase) step();
      core_reset(3);
      wait_port_up();
      step(2 * phase + 20);
      csr_expect(CSR_ERR_CORR, 32'hFFFF_FFFF, 0, "corrected errors after a core reset");
      csr_expect(CSR_ERR_UNCORR, 32'hFFFF_FFFF, 0, "uncorrectable errors after a core reset");
      csr_expect(CSR_ERR_PARITY, 32'hFFFF_FFFF, 0, "parity errors after a core reset");
    end
    final_check();
  endtask

  // ==========================================================================
  // reset_reg: register reset alone in mid-traffic
  // ==========================================================================

  task automatic test_reset_reg();
    addr_t lines [$];
    bit [31:0] rdata;
    bit [1:0]  resp;
    bit        dropped;
    bit        read_done;

    cycle_limit = 20000;
    start_run();
    load_lines(8, 2, 2, 4, 0);
    lines = loaded;
    csr_write(CSR_CAR_BASE, 32'h0155_5555);
    inject(5, 0);
    model.injection_kind[lines[5]] = ERROR_SINGLE;
    send_write(lines[5], model.rand_line());
    wait_idle();
    step(20);
    send_read(lines[5]);
    wait_idle();
    send_write(lines[5], model.rand_line());
    csr_expect(CSR_ERR_CORR, 32'hFFFF, 1, "corrected error counted");

    traffic_on = 1;
    fork
      background_traffic();
    join_none
    step(50);

    // A register read in flight is dropped by the reset
    csr_ready_pct = 0;
    read_done = 0;
    fork
      begin
        csr_access(0, CSR_ID, 0, rdata, resp, dropped);
        read_done = 1;
      end
    join_none
    while (!csr_ar_done) step();
    step(6);
    reg_rst_cmd = 0;
    step(12);
    if (!read_done || !dropped) fail("register read in flight not dropped by the register reset");
    csr_ready_pct = 100;

    // A read presented during the reset is taken when it ends
    read_done = 0;
    fork
      begin
        csr_access(0, CSR_ID, 0, rdata, resp, dropped);
        read_done = 1;
      end
    join_none
    step(8);
    reg_rst_cmd = 1;
    while (!read_done) step();
    if (dropped || resp != OKAY || rdata != 32'h534B_4C43) fail($sformatf("first register read after the reset gave %08h", rdata));

    // Core state kept
    csr_expect(CSR_CAR_BASE, 32'h1FF_FFFF, 32'h0155_5555, "window base kept");
    csr_expect(CSR_ERR_CORR, 32'hFFFF, 1, "counter kept");
    csr_expect(CSR_STATUS, 32'h1, 32'h1, "init done kept");

    // A second register reset right behind a write
    csr_write(CSR_CAR_BASE, 32'h0000_0ABC);
    step(2);
    reg_reset(3);
    csr_expect(CSR_CAR_BASE, 32'h1FF_FFFF, 32'h0000_0ABC, "window base kept");
    step(100);
    traffic_on = 0;
    wait_idle();
    csr_write(CSR_ERR_CORR, 0);
    final_check();
  endtask

  // ==========================================================================
  // errors: ECC and parity errors by injection
  // ==========================================================================

  task automatic error_round();
    addr_t lines [$];
    addr_t a2 [$];
    addr_t a5 [$];
    bit [31:0] value;
    lines = loaded;
    foreach (lines[i]) begin
      if (lines[i][2:0] == 2) a2.push_back(lines[i]);
      if (lines[i][2:0] == 5) a5.push_back(lines[i]);
    end
    corr_expected   = 0;
    uncorr_expected = 0;

    // Single error, read three times
    inject(2, 0);
    model.injection_kind[a2[0]] = ERROR_SINGLE;
    send_write(a2[0], model.rand_line());
    wait_idle();
    step(16);
    repeat (3) send_read(a2[0]);
    wait_idle();

    // The injection acts once
    send_write(a2[1], model.rand_line());
    wait_idle();
    step(16);
    send_read(a2[1]);

    // Double error
    inject(5, 1);
    model.injection_kind[a5[0]] = ERROR_DOUBLE;
    send_write(a5[0], model.rand_line());
    wait_idle();
    step(16);
    repeat (2) send_read(a5[0]);
    wait_idle();

    // Errors in two banks, read back to back
    inject(2, 0);
    inject(5, 0);
    model.injection_kind[a2[2]] = ERROR_SINGLE;
    model.injection_kind[a5[2]] = ERROR_SINGLE;
    send_write(a2[2], model.rand_line());
    send_write(a5[2], model.rand_line());
    wait_idle();
    step(16);
    for (int i = 0; i < 4; i++) begin
      send_read(a2[2]);
      send_read(a5[2]);
      send_read(a2[0]);
    end
    wait_idle();
    step(20);
    csr_expect(CSR_ERR_CORR, 32'hFFFF_FFFF, corr_expected, "corrected errors");
    csr_expect(CSR_ERR_UNCORR, 32'hFFFF_FFFF, uncorr_expected, "uncorrectable errors");

    // Tag parity on the row write of a snoop that cleans a dirty line
    send_write(a5[3], model.rand_line());
    wait_idle();
    step(20);
    inject(5, 2);
    send_snoop(0, a5[3]);
    wait_idle();
    model.forget_line(a5[3]);
    step(20);
    send_read(a5[3]);
    wait_idle();
    csr_read(CSR_ERR_PARITY, value);
    if (value != 1) fail($sformatf("tag parity error counted %0d times", value));

    // Counters clear on any write
    csr_write(CSR_ERR_CORR, 32'h1);
    csr_write(CSR_ERR_UNCORR, 32'h0);
    csr_write(CSR_ERR_PARITY, 32'hFFFF_FFFF);
    csr_expect(CSR_ERR_CORR, 32'hFFFF_FFFF, 0, "cleared counter");
    csr_expect(CSR_ERR_UNCORR, 32'hFFFF_FFFF, 0, "cleared counter");
    csr_expect(CSR_ERR_PARITY, 32'hFFFF_FFFF, 0, "cleared counter");

    // Clears meet corrected errors of a read stream
    for (int i = 0; i < 40; i++) send_read(a2[0]);
    step(20);
    repeat (3) csr_write(CSR_ERR_CORR, 32'h0);
    wait_idle();
    step(20);
    csr_read(CSR_ERR_CORR, value);
    if (value > 40) fail($sformatf("ERR_CORR reads %0d after a stream of 40 corrected reads", value));
    csr_write(CSR_ERR_CORR, 32'h0);
    csr_expect(CSR_ERR_CORR, 32'hFFFF_FFFF, 0, "cleared counter");
    send_read(a2[0]);
    wait_idle();
    step(20);
    csr_expect(CSR_ERR_CORR, 32'hFFFF_FFFF, 1, "one corrected error after a clear");
    csr_write(CSR_ERR_CORR, 32'h0);

    // Clean copies of the injected lines
    send_write(a2[0], model.rand_line());
    send_write(a2[2], model.rand_line());
    send_write(a5[0], model.rand_line());
    send_write(a5[2], model.rand_line());
    wait_idle();
  endtask

  // Injections in every bank. Lines of one bank: four sets of eight ways.
  task automatic inject_every_bank();
    bit [31:0] value;
    bit        armed;

    load_lines(8, 4, 8, 30, 40);
    corr_expected = 0;
    for (int bank = 0; bank < 8; bank++) begin
      addr_t lines [$];
      addr_t lost;
      foreach (loaded[i]) if (loaded[i][2:0] == bank) lines.push_back(loaded[i]);

      // Parity flip on a write hit's row, with a read hit of the same set in
      // the next slot. The read takes the forwarded row and leaves the flip
      // in the macro, so the written line is lost and its next read misses.
      csr_write(CSR_ERR_PARITY, 0);
      inject(bank, 2);
      lost = lines[0];
      send_write(lost, model.rand_line());
      send_read(lines[4], 2);
      wait_idle();
      step(20);
      model.golden[lost] = model.memory_line(lost);
      model.forget_line(lost);
      send_read(lost);
      wait_idle();
      step(20);
      csr_read(CSR_ERR_PARITY, value);
      if (value < 1 || value > 2)
        fail($sformatf("bank %0d: tag parity error counted %0d times", bank, value));

      // A single error acts on the first write only
      inject(bank, 0);
      model.injection_kind[lines[1]] = ERROR_SINGLE;
      send_write(lines[1], model.rand_line());
      send_write(lines[2], model.rand_line());
      wait_idle();
      step(16);
      send_read(lines[1]);
      send_read(lines[2]);
      wait_idle();

      // Register write in the middle of a write in every slot of the bank:
      // exactly one of the lines written carries the error
      inject_seen.delete();
      for (int i = 8; i < lines.size(); i++) inject_open[lines[i]] = 1;
      armed = 0;
      fork
        begin
          step(6);
          csr_write(CSR_INJECT, {26'h0, 2'd0, 1'b0, 3'(bank)});
          armed = 1;
        end
      join_none
      for (int i = 8; i < lines.size(); i++) send_write(lines[i], model.rand_line(), 2);
      while (!armed) step();
      if (request_queue.size() < 4) fail("bench: write stream ended before the injection was armed");
      wait_idle();
      step(16);
      for (int i = 8; i < lines.size(); i++) send_read(lines[i]);
      wait_idle();
      if (inject_seen.size() != 1) begin
        fail($sformatf("bank %0d: injection under a write stream acted on %0d lines", bank, inject_seen.size()));
      end else begin
        model.error_kind[inject_seen[0]]    = ERROR_SINGLE;
        model.ever_injected[inject_seen[0]] = 1;
      end
      inject_open.delete();
    end
    csr_expect(CSR_ERR_CORR, 32'hFFFF_FFFF, corr_expected, "corrected errors of every bank");
    csr_write(CSR_ERR_CORR, 0);
    csr_write(CSR_ERR_PARITY, 0);
  endtask

  // Both counters past 1024, then the uncorrectable count to saturation.
  // Each bank holds one line with a single error and one with a double
  // error in word 0, and each read of them counts once. The error events of
  // a beat 0 and the register reads each come at one core clock phase only,
  // so a fault in the counter's upper bits can stay hidden until the count
  // saturates.
  task automatic count_to_saturation();
    addr_t single_lines [$];
    addr_t double_lines [$];

    for (int bank = 0; bank < 8; bank++) begin
      addr_t lines [$];
      foreach (loaded[i])
        if (loaded[i][2:0] == bank && !model.ever_injected.exists(loaded[i])) lines.push_back(loaded[i]);
      single_lines.push_back(lines[0]);
      double_lines.push_back(lines[1]);
    end

    // One armed injection per bank at a time
    for (int kind = 0; kind < 2; kind++) begin
      for (int bank = 0; bank < 8; bank++) csr_write(CSR_INJECT, {26'h0, 2'(kind), 1'b0, 3'(bank)});
      step(12);
      for (int bank = 0; bank < 8; bank++) begin
        addr_t addr;
        addr = kind == 0 ? single_lines[bank] : double_lines[bank];
        model.injection_kind[addr] = kind == 0 ? ERROR_SINGLE : ERROR_DOUBLE;
        send_write(addr, model.rand_line());
      end
      wait_idle();
      step(16);
    end

    csr_write(CSR_ERR_CORR, 0);
    csr_write(CSR_ERR_UNCORR, 0);
    corr_expected   = 0;
    uncorr_expected = 0;

    // 960 of each, then 1040
    for (int round = 0; round < 130; round++) begin
      for (int bank = 0; bank < 8; bank++) begin
        send_read(single_lines[bank]);
        send_read(double_lines[bank]);
      end
      if (request_queue.size() > 24) wait_sent_below(8);
      if (round == 119 || round == 129) begin
        wait_idle();
        step(20);
        csr_expect(CSR_ERR_CORR, 32'hFFFF_FFFF, corr_expected, "corrected errors of a long read stream");
        csr_expect(CSR_ERR_UNCORR, 32'hFFFF_FFFF, uncorr_expected, "uncorrectable errors of a long read stream");
      end
    end
    if (corr_expected != 1040 || uncorr_expected != 1040)
      fail($sformatf("bench: long read stream counted %0d and %0d errors, not 1040", corr_expected, uncorr_expected));

    // 65,600 uncorrectable errors in all
    for (int round = 0; round < 8070; round++) begin
      foreach (double_lines[bank]) send_read(double_lines[bank]);
      if (request_queue.size() > 24) wait_sent_below(8);
    end
    wait_idle();
    step(20);
    if (uncorr_expected != 65600)
      fail($sformatf("bench: saturating read stream counted %0d errors, not 65600", uncorr_expected));
    csr_expect(CSR_ERR_UNCORR, 32'hFFFF_FFFF, 32'hFFFF, "uncorrectable errors saturated");
    csr_expect(CSR_ERR_CORR, 32'hFFFF_FFFF, corr_expected, "corrected errors beside a saturated counter");

    // Clean copies again
    foreach (single_lines[i]) send_write(single_lines[i], model.rand_line());
    foreach (double_lines[i]) send_write(double_lines[i], model.rand_line());
    wait_idle();
    csr_write(CSR_ERR_CORR, 0);
    csr_write(CSR_ERR_UNCORR, 0);
  endtask

  task automatic test_errors();
    addr_t lines [$];
    cycle_limit = 200000;
    start_run();
    load_lines(8, 1, 4, 6, 0);
    error_round();

    // Second round after a core reset
    core_reset(4);
    wait_port_up();
    csr_expect(CSR_ERR_CORR, 32'hFFFF_FFFF, 0, "counter after reset");
    pool.delete();
    load_lines(8, 1, 4, 8, 10);
    error_round();
    inject_every_bank();
    count_to_saturation();
    final_check(0, 0, -1);
  endtask

  // ==========================================================================
  // backpressure: every ready and valid of the bench side stalls
  // ==========================================================================

  task automatic test_backpressure();
    addr_t lines [$];
    bit [31:0] value;

    cycle_limit = 30000;
    request_age_limit = 2000;
    start_run();
    load_lines(6, 3, 4, 1, 0);
    lines = loaded;

    rsp_burst_pct     = 40;
    rd_ready_pct      = 40;
    wb_ready_pct      = 40;
    fill_gap_pct      = 40;
    snp_rsp_ready_pct = 40;
    csr_ready_pct     = 40;

    // Reads every two cycles with misses mixed in
    for (int i = 0; i < 400; i++) begin
      if (model.chance(12)) begin
        addr_t addr;
        addr = fresh_line(model.range(20, 40), model.range(0, 7));
        send_read(addr);
        lines.push_back(addr);
      end else if (model.chance(10)) begin
        send_write(pick(lines), model.rand_line());
      end else begin
        send_read(pick(lines));
      end
      if (i % 25 == 0) send_snoop(model.rand32() % 2, pick(lines));
      if (i % 100 == 50) csr_expect(CSR_ID, 32'hFFFF_FFFF, 32'h534B_4C43, "identification");
      if (request_queue.size() > 24) wait_sent_below(8);
    end

    // Forwards keep moving under a read in every slot
    wait_idle();
    rsp_burst_pct     = 0;
    rd_ready_pct      = 100;
    fill_gap_pct      = 0;
    request_age_limit = 300;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 4; i++) send_read(fresh_line(50 + i, (round + i) % 8));
      for (int i = 0; i < 250; i++) begin
        send_read(pick(lines));
        if (request_queue.size() > 24) wait_sent_below(8);
      end
      wait_idle();
    end

    // A bank that is offered every lookup slot still installs its fills
    for (int bank = 3; bank < 5; bank++) begin
      addr_t bank_lines [$];
      addr_t missing;
      foreach (lines[i]) if (lines[i][2:0] == bank && model.line_state(lines[i]) == LINE_PRESENT) bank_lines.push_back(lines[i]);
      missing = fresh_line(52, bank);
      send_read(missing);
      for (int i = 0; i < 300; i++) begin
        send_read(pick(bank_lines));
        if (i == 40) send_read(missing);
        if (request_queue.size() > 24) wait_sent_below(8);
      end
      wait_idle();
    end
    request_age_limit = 2000;
    rd_ready_pct      = 40;
    fill_gap_pct      = 40;

    // Response port stalled for long stretches
    rsp_burst_pct = 0;
    for (int round = 0; round < 4; round++) begin
      rsp_block = 1;
      for (int i = 0; i < 30; i++) send_read(pick(lines));
      step(120);
      rsp_block = 0;
      wait_idle();
    end
    rsp_burst_pct = 40;
    mixed_stream(200, 10, 15, 5, 0, 44);
    wait_idle();
    rsp_burst_pct     = 0;
    rd_ready_pct      = 100;
    wb_ready_pct      = 100;
    fill_gap_pct      = 0;
    snp_rsp_ready_pct = 100;
    csr_ready_pct     = 100;
    final_check();
  endtask

  // ==========================================================================
  // random: everything mixed
  // ==========================================================================

  task automatic test_random();
    addr_t lines [$];
    addr_t failed [$];
    addr_t addr;
    bit [31:0] value;

    cycle_limit = 30000;
    start_run();
    rd_ready_pct       = model.range(50, 100);
    wb_ready_pct       = model.range(50, 100);
    fill_gap_pct       = model.range(0, 30);
    snp_rsp_ready_pct  = model.range(50, 100);
    csr_ready_pct      = model.range(50, 100);
    rsp_ready_pct      = model.range(70, 100);
    fill_latency_min   = model.range(4, 20);
    fill_latency_max   = fill_latency_min + model.range(0, 40);
    external_write_pct = 30;
    evictions_allowed  = 1;

    // Small sets overflow and evict
    for (int i = 0; i < 96; i++) lines.push_back(line_addr(ordinary_tag(model.range(0, 11)), model.range(0, 3), model.range(0, 7)));
    for (int i = 0; i < 900; i++) begin
      int roll;
      roll = model.range(0, 99);
      addr = pick(lines);
      if (roll < 8) send_snoop(model.rand32() % 2, addr);
      else if (roll < 30) send_write(addr, model.rand_line(), model.range(0, 3));
      else if (roll < 33) begin
        addr = fresh_line(model.range(10, 20), model.range(0, 7));
        fill_fail_line[addr] = 1;
        failed.push_back(addr);
        send_read(addr);
      end else send_read(addr, model.range(0, 3));
      if (i % 150 == 75) csr_expect(CSR_STATUS, 32'hF, 32'h9, "status");
      if (request_queue.size() > 24) wait_sent_below(8);
    end
    wait_idle();
    fill_fail_line.delete();

    // A line whose fill failed was never installed
    foreach (failed[i]) send_read(failed[i]);
    wait_idle();
    rsp_ready_pct = 100;
    final_check();
  endtask


  // ==========================================================================
  // Test selection
  // ==========================================================================

  function automatic bit known_test(string name);
    return name inside {"workload", "same_line", "evict", "snoop_race", "snoop_hold", "snoop_hit",
                        "car", "teardown", "reset_core", "reset_reg", "errors", "backpressure", "random"};
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "same_line":    test_same_line();
      "evict":        test_evict();
      "snoop_race":   test_snoop_race();
      "snoop_hold":   test_snoop_hold();
      "snoop_hit":    test_snoop_hit();
      "car":          test_car();
      "teardown":     test_teardown();
      "reset_core":   test_reset_core();
      "reset_reg":    test_reset_reg();
      "errors":       test_errors();
      "backpressure": test_backpressure();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // The second test of +next starts once the first is idle, with the
  // bench-side settings back at their defaults. Both tests go through a
  // single call of run_test, because the bench build inlines tasks at every
  // call site and a second call doubles the size of the compiled bench.
  initial begin
    wait (model != null);
    if (!known_test(test_name)) begin
      fail($sformatf("unknown test %s", test_name));
    end else if (next_name != "" && !known_test(next_name)) begin
      fail($sformatf("unknown test %s", next_name));
    end else begin
      for (part = 0; part < (next_name == "" ? 1 : 2); part++) begin
        if (part > 0) begin
          wait_idle();
          bench_defaults();
          part_start = cyc;
          $display("next test %s from cycle %0d", next_name, cyc);
        end
        run_test(part == 0 ? test_name : next_name);
      end
    end
    finish_run();
  end

endmodule
