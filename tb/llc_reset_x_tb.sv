// ============================================================================
// llc_reset_x_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module llc_reset_x_tb;

  import llc_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.4545 clk = ~clk;
  always #0.909  reg_clk = ~reg_clk;

  // Outputs
  logic                  req_ready;
  logic                  rsp_valid;
  logic [ID_W-1:0]       rsp_id;
  logic [1:0]            rsp_status;
  logic [BEAT_W-1:0]     rsp_data;
  logic                  rsp_last;
  logic                  snp_ready;
  logic                  snp_rsp_valid;
  logic [1:0]            snp_rsp_status;
  logic                  mem_rd_valid;
  logic [ADDR_W-1:0]     mem_rd_addr;
  logic [SB_TAG_W-1:0]   mem_rd_tag;
  logic                  mem_fill_ready;
  logic                  mem_wb_valid;
  logic [ADDR_W-1:0]     mem_wb_addr;
  logic [BEAT_W-1:0]     mem_wb_data;
  logic                  mem_wb_last;
  logic                  mem_sync_valid;
  logic                  csr_awready;
  logic                  csr_wready;
  logic                  csr_bvalid;
  logic [1:0]            csr_bresp;
  logic                  csr_arready;
  logic                  csr_rvalid;
  logic [CSR_DATA_W-1:0] csr_rdata;
  logic [1:0]            csr_rresp;
  logic                  xbus_out_valid;
  logic [LINE_W-1:0]     xbus_out_data;
  logic [SCAN_PORTS-1:0] scan_out;

  // Idle inputs, every ready high
  llc_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .req_valid       (1'b0),
    .req_ready       (req_ready),
    .req_op          (1'b0),
    .req_id          ('0),
    .req_addr        ('0),
    .req_wdata       ('0),
    .req_last        (1'b0),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (1'b1),
    .rsp_id          (rsp_id),
    .rsp_status      (rsp_status),
    .rsp_data        (rsp_data),
    .rsp_last        (rsp_last),
    .snp_valid       (1'b0),
    .snp_ready       (snp_ready),
    .snp_op          (1'b0),
    .snp_addr        ('0),
    .snp_rsp_valid   (snp_rsp_valid),
    .snp_rsp_ready   (1'b1),
    .snp_rsp_status  (snp_rsp_status),
    .mem_rd_valid    (mem_rd_valid),
    .mem_rd_ready    (1'b1),
    .mem_rd_addr     (mem_rd_addr),
    .mem_rd_tag      (mem_rd_tag),
    .mem_fill_valid  (1'b0),
    .mem_fill_ready  (mem_fill_ready),
    .mem_fill_tag    ('0),
    .mem_fill_data   ('0),
    .mem_fill_last   (1'b0),
    .mem_fill_err    (1'b0),
    .mem_wb_valid    (mem_wb_valid),
    .mem_wb_ready    (1'b1),
    .mem_wb_addr     (mem_wb_addr),
    .mem_wb_data     (mem_wb_data),
    .mem_wb_last     (mem_wb_last),
    .mem_sync_valid  (mem_sync_valid),
    .mem_sync_ready  (1'b1),
    .csr_awvalid     (1'b0),
    .csr_awready     (csr_awready),
    .csr_awaddr      ('0),
    .csr_wvalid      (1'b0),
    .csr_wready      (csr_wready),
    .csr_wdata       ('0),
    .csr_wstrb       ('0),
    .csr_bvalid      (csr_bvalid),
    .csr_bready      (1'b1),
    .csr_bresp       (csr_bresp),
    .csr_arvalid     (1'b0),
    .csr_arready     (csr_arready),
    .csr_araddr      ('0),
    .csr_rvalid      (csr_rvalid),
    .csr_rready      (1'b1),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp),
    .xbus_in_valid   (1'b0),
    .xbus_in_data    ('0),
    .xbus_out_valid  (xbus_out_valid),
    .xbus_out_data   (xbus_out_data),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // Control outputs, one bit each
  logic [13:0] control;
  assign control = {req_ready, rsp_valid, snp_ready, snp_rsp_valid, mem_rd_valid,
                    mem_fill_ready, mem_wb_valid, mem_sync_valid, csr_awready,
                    csr_wready, csr_bvalid, csr_arready, csr_rvalid, xbus_out_valid};

  string names [14] = '{"req_ready", "rsp_valid", "snp_ready", "snp_rsp_valid",
                        "mem_rd_valid", "mem_fill_ready", "mem_wb_valid",
                        "mem_sync_valid", "csr_awready", "csr_wready", "csr_bvalid",
                        "csr_arready", "csr_rvalid", "xbus_out_valid"};

  int unknown_count = 0;
  int checked_cycles = 0;
  bit skip_core_reset;

  // Reset, then every control output on every cycle
  initial begin
    skip_core_reset = $test$plusargs("skip_core_reset");
    if (skip_core_reset) begin
      rst_n = 1'b1;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    @(posedge reg_clk);
    reg_rst_n = 1'b1;

    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      checked_cycles++;
      for (int bit_index = 0; bit_index < 14; bit_index++) begin
        if ($isunknown(control[13 - bit_index])) begin
          if (unknown_count < 20) begin
            $display("unknown %s at %0t", names[bit_index], $time);
          end
          unknown_count++;
        end
      end
    end

    $display("RESET_X checked %0d cycles, %0d unknown control values",
             checked_cycles, unknown_count);
    if (unknown_count != 0) begin
      $display("RESET_X FAIL");
      $error("control outputs unknown after reset");
    end else begin
      $display("RESET_X PASS");
    end
    $finish;
  end

endmodule
