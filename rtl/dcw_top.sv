// ============================================================================
// dcw_top.sv : descriptor walker and four-bank cache, one shader array
// ============================================================================
module dcw_top
  import dcw_pkg::*;
(
  // core clock and reset
  input  logic                    clk,
  input  logic                    rst_n,

  // sequencer request
  input  logic                    seq_req_valid,
  output logic                    seq_req_ready,
  input  logic [ID_W-1:0]         seq_req_id,
  input  logic                    seq_req_bind,
  input  logic [2:0]              seq_req_set,
  input  logic [3:0]              seq_req_binding,
  input  logic [LANES-1:0]        seq_req_mask,
  input  logic [LANES*INDEX_W-1:0] seq_req_index,

  // descriptor return
  output logic [LANES-1:0]        desc_ret_valid,
  output logic [LANES*ID_W-1:0]   desc_ret_id,
  output logic [LANES*2-1:0]      desc_ret_status,
  output logic [LANES*DESC_W-1:0] desc_ret_data,

  // GPU MMU
  output logic                    mmu_req_valid,
  input  logic                    mmu_req_ready,
  output logic [3:0]              mmu_req_id,
  output logic [VADDR_W-1:5]      mmu_req_vaddr,
  input  logic                    mmu_rsp_valid,
  output logic                    mmu_rsp_ready,
  input  logic [3:0]              mmu_rsp_id,
  input  logic [PADDR_W-1:5]      mmu_rsp_paddr,
  input  logic                    mmu_rsp_fault,

  // L2
  output logic                    l2_req_valid,
  output logic [3:0]              l2_req_id,
  output logic [PADDR_W-1:6]      l2_req_addr,
  input  logic                    l2_req_credit,
  input  logic                    l2_fill_valid,
  input  logic [3:0]              l2_fill_id,
  input  logic [LINE_BITS-1:0]    l2_fill_data,

  // register port
  input  logic                    clk_reg,
  input  logic                    rst_reg_n,
  input  logic                    reg_req,
  output logic                    reg_ack,
  input  logic                    reg_we,
  input  logic [REG_ADDR_W-1:0]   reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic [31:0]             reg_rdata,

  // scan
  input  logic                    scan_en,
  input  logic [12:0]             scan_in,
  output logic [12:0]             scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_rst_n;
  logic reg_rst_n;
  logic port_rst_n;
  logic core_clk;
  logic core_enable;

  dcw_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  dcw_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .rst_out_n (reg_rst_n)
  );

  // The core side of the register handshake is reset with the bus side, so
  // that a core reset alone cannot forget an access that it has finished. It
  // follows the bus side's reset, which then always clears the request first.
  dcw_reset_sync u_port_reset_sync (
    .clk       (clk),
    .rst_in_n  (reg_rst_n),
    .rst_out_n (port_rst_n)
  );

  // Root gate of the top's core logic. The reset synchronizers, the register
  // port synchronizer and the flush, busy and late registers stay on clk.
  dcw_clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // ==========================================================================
  // Partition connections
  // ==========================================================================
  // walker lanes
  logic [LANES-1:0]               lane_valid;
  logic [LANES*DADDR_W-1:0]       lane_addr;
  logic [LANES*2-1:0]             lane_status;
  logic [ID_W-1:0]                lane_id;
  logic [OWNER_W-1:0]             lane_owner;
  logic [GEN_W-1:0]               lane_gen;
  logic [LANES-1:0]               lane_grant;

  // walker configuration and state
  logic                           walker_wake;
  logic                           cfg_req;
  logic                           cfg_we;
  logic [REG_ADDR_W-1:0]          cfg_addr;
  logic [31:0]                    cfg_wdata;
  logic                           cfg_ack;
  logic [31:0]                    cfg_rdata;
  logic                           flush_req;
  logic                           bank_busy;
  logic                           ans_late;

  // banks
  logic [BANKS-1:0]               bank_wake;
  logic [BANKS-1:0]               lookup_valid;
  logic [BANKS-1:0][LOOKUP_W-1:0] lookup_addr;
  logic [BANKS-1:0][1:0]          lookup_lane;
  logic [BANKS-1:0]               lookup_ready;
  logic [BANKS-1:0]               lookup_busy;
  logic [BANKS-1:0]               fill_valid;
  logic [1:0]                     fill_entry;
  logic [LINE_BITS-1:0]           fill_data;
  logic [BANKS-1:0]               miss_valid;
  logic [BANKS-1:0][MISS_W-1:0]   miss_addr;
  logic [BANKS-1:0][1:0]          miss_entry;
  logic [BANKS-1:0]               miss_grant;
  logic [BANKS-1:0]               ret_valid;
  logic [BANKS-1:0]               ret_answer;
  logic [BANKS-1:0][1:0]          ret_lane;
  logic [BANKS-1:0][ID_W-1:0]     ret_id;
  logic [BANKS-1:0][DESC_W-1:0]   ret_data;
  logic [BANKS-1:0]               ret_grant;
  logic [BANKS-1:0]               ret_late;
  logic                           flush;

  // ==========================================================================
  // Walker
  // ==========================================================================
  dcw_walker u_walker (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .wake            (walker_wake),
    .seq_req_valid   (seq_req_valid),
    .seq_req_ready   (seq_req_ready),
    .seq_req_id      (seq_req_id),
    .seq_req_bind    (seq_req_bind),
    .seq_req_set     (seq_req_set),
    .seq_req_binding (seq_req_binding),
    .seq_req_mask    (seq_req_mask),
    .seq_req_index   (seq_req_index),
    .mmu_req_valid   (mmu_req_valid),
    .mmu_req_ready   (mmu_req_ready),
    .mmu_req_id      (mmu_req_id),
    .mmu_req_vaddr   (mmu_req_vaddr),
    .mmu_rsp_valid   (mmu_rsp_valid),
    .mmu_rsp_ready   (mmu_rsp_ready),
    .mmu_rsp_id      (mmu_rsp_id),
    .mmu_rsp_paddr   (mmu_rsp_paddr),
    .mmu_rsp_fault   (mmu_rsp_fault),
    .lane_valid      (lane_valid),
    .lane_addr       (lane_addr),
    .lane_status     (lane_status),
    .lane_id         (lane_id),
    .lane_owner      (lane_owner),
    .lane_gen        (lane_gen),
    .lane_grant      (lane_grant),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .flush_req       (flush_req),
    .bank_busy       (bank_busy),
    .ans_late        (ans_late),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8])
  );

  // ==========================================================================
  // Banks
  // ==========================================================================
  dcw_bank u_bank0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wake         (bank_wake[0]),
    .lookup_valid (lookup_valid[0]),
    .lookup_addr  (lookup_addr[0]),
    .lookup_lane  (lookup_lane[0]),
    .lookup_id    (lane_id),
    .lookup_owner (lane_owner),
    .lookup_gen   (lane_gen),
    .lookup_ready (lookup_ready[0]),
    .lookup_busy  (lookup_busy[0]),
    .fill_valid   (fill_valid[0]),
    .fill_entry   (fill_entry),
    .fill_data    (fill_data),
    .miss_valid   (miss_valid[0]),
    .miss_addr    (miss_addr[0]),
    .miss_entry   (miss_entry[0]),
    .miss_grant   (miss_grant[0]),
    .ret_valid    (ret_valid[0]),
    .ret_answer   (ret_answer[0]),
    .ret_lane     (ret_lane[0]),
    .ret_id       (ret_id[0]),
    .ret_data     (ret_data[0]),
    .ret_grant    (ret_grant[0]),
    .ret_late     (ret_late[0]),
    .flush        (flush),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0])
  );

  dcw_bank u_bank1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wake         (bank_wake[1]),
    .lookup_valid (lookup_valid[1]),
    .lookup_addr  (lookup_addr[1]),
    .lookup_lane  (lookup_lane[1]),
    .lookup_id    (lane_id),
    .lookup_owner (lane_owner),
    .lookup_gen   (lane_gen),
    .lookup_ready (lookup_ready[1]),
    .lookup_busy  (lookup_busy[1]),
    .fill_valid   (fill_valid[1]),
    .fill_entry   (fill_entry),
    .fill_data    (fill_data),
    .miss_valid   (miss_valid[1]),
    .miss_addr    (miss_addr[1]),
    .miss_entry   (miss_entry[1]),
    .miss_grant   (miss_grant[1]),
    .ret_valid    (ret_valid[1]),
    .ret_answer   (ret_answer[1]),
    .ret_lane     (ret_lane[1]),
    .ret_id       (ret_id[1]),
    .ret_data     (ret_data[1]),
    .ret_grant    (ret_grant[1]),
    .ret_late     (ret_late[1]),
    .flush        (flush),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2])
  );

  dcw_bank u_bank2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wake         (bank_wake[2]),
    .lookup_valid (lookup_valid[2]),
    .lookup_addr  (lookup_addr[2]),
    .lookup_lane  (lookup_lane[2]),
    .lookup_id    (lane_id),
    .lookup_owner (lane_owner),
    .lookup_gen   (lane_gen),
    .lookup_ready (lookup_ready[2]),
    .lookup_busy  (lookup_busy[2]),
    .fill_valid   (fill_valid[2]),
    .fill_entry   (fill_entry),
    .fill_data    (fill_data),
    .miss_valid   (miss_valid[2]),
    .miss_addr    (miss_addr[2]),
    .miss_entry   (miss_entry[2]),
    .miss_grant   (miss_grant[2]),
    .ret_valid    (ret_valid[2]),
    .ret_answer   (ret_answer[2]),
    .ret_lane     (ret_lane[2]),
    .ret_id       (ret_id[2]),
    .ret_data     (ret_data[2]),
    .ret_grant    (ret_grant[2]),
    .ret_late     (ret_late[2]),
    .flush        (flush),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4])
  );

  dcw_bank u_bank3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wake         (bank_wake[3]),
    .lookup_valid (lookup_valid[3]),
    .lookup_addr  (lookup_addr[3]),
    .lookup_lane  (lookup_lane[3]),
    .lookup_id    (lane_id),
    .lookup_owner (lane_owner),
    .lookup_gen   (lane_gen),
    .lookup_ready (lookup_ready[3]),
    .lookup_busy  (lookup_busy[3]),
    .fill_valid   (fill_valid[3]),
    .fill_entry   (fill_entry),
    .fill_data    (fill_data),
    .miss_valid   (miss_valid[3]),
    .miss_addr    (miss_addr[3]),
    .miss_entry   (miss_entry[3]),
    .miss_grant   (miss_grant[3]),
    .ret_valid    (ret_valid[3]),
    .ret_answer   (ret_answer[3]),
    .ret_lane     (ret_lane[3]),
    .ret_id       (ret_id[3]),
    .ret_data     (ret_data[3]),
    .ret_grant    (ret_grant[3]),
    .ret_late     (ret_late[3]),
    .flush        (flush),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6])
  );

  // ==========================================================================
  // Request crossbar and error lanes
  // ==========================================================================
  logic [BANKS-1:0]   bank_wanted;
  logic [LANES-1:0]   error_in_valid;
  logic [LANES-1:0]   error_out_valid;
  logic [LANES*2-1:0] error_out_status;
  logic [ID_W-1:0]    error_out_id;
  logic               error_busy;

  dcw_top_req_xbar u_req_xbar (
    .lane_valid   (lane_valid),
    .lane_addr    (lane_addr),
    .lane_status  (lane_status),
    .lane_grant   (lane_grant),
    .lookup_ready (lookup_ready),
    .lookup_valid (lookup_valid),
    .lookup_addr  (lookup_addr),
    .lookup_lane  (lookup_lane),
    .bank_wanted  (bank_wanted),
    .error_valid  (error_in_valid)
  );

  dcw_top_err_pipe u_err_pipe (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .in_valid   (error_in_valid),
    .in_status  (lane_status),
    .in_id      (lane_id),
    .out_valid  (error_out_valid),
    .out_status (error_out_status),
    .out_id     (error_out_id),
    .busy       (error_busy)
  );

  // ==========================================================================
  // Return crossbar
  // ==========================================================================
  logic return_busy;

  dcw_top_ret_xbar u_ret_xbar (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .ret_valid       (ret_valid),
    .ret_answer      (ret_answer),
    .ret_lane        (ret_lane),
    .ret_id          (ret_id),
    .ret_data        (ret_data),
    .ret_grant       (ret_grant),
    .lane_grant      (lane_grant),
    .error_valid     (error_out_valid),
    .error_status    (error_out_status),
    .error_id        (error_out_id),
    .desc_ret_valid  (desc_ret_valid),
    .desc_ret_id     (desc_ret_id),
    .desc_ret_status (desc_ret_status),
    .desc_ret_data   (desc_ret_data),
    .busy            (return_busy)
  );

  // ==========================================================================
  // L2 requests and fills
  // ==========================================================================
  logic fill_taken;
  logic l2_busy;

  dcw_top_l2_arb u_l2_arb (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .miss_valid    (miss_valid),
    .miss_addr     (miss_addr),
    .miss_entry    (miss_entry),
    .miss_grant    (miss_grant),
    .l2_req_valid  (l2_req_valid),
    .l2_req_id     (l2_req_id),
    .l2_req_addr   (l2_req_addr),
    .l2_req_credit (l2_req_credit),
    .fill_taken    (fill_taken),
    .busy          (l2_busy)
  );

  dcw_top_fill u_fill (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_id    (l2_fill_id),
    .l2_fill_data  (l2_fill_data),
    .fill_valid    (fill_valid),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .taken         (fill_taken)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================
  logic                  bus_request;
  logic                  bus_we;
  logic [REG_ADDR_W-1:0] bus_addr;
  logic [31:0]           bus_wdata;
  logic                  core_request;
  logic                  core_acknowledge;
  logic                  bus_acknowledge;
  logic [31:0]           core_read_data;
  logic                  register_wake;
  logic                  register_busy;

  dcw_top_reg_bus u_reg_bus (
    .clk         (clk_reg),
    .rst_n       (reg_rst_n),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .request     (bus_request),
    .bus_we      (bus_we),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .acknowledge (bus_acknowledge),
    .read_data   (core_read_data)
  );

  dcw_sync u_request_sync (
    .clk   (clk),
    .rst_n (port_rst_n),
    .d     (bus_request),
    .q     (core_request)
  );

  dcw_sync u_acknowledge_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (core_acknowledge),
    .q     (bus_acknowledge)
  );

  dcw_top_reg_core u_reg_core (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .port_rst_n  (port_rst_n),
    .request     (core_request),
    .bus_we      (bus_we),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .acknowledge (core_acknowledge),
    .read_data   (core_read_data),
    .wake        (register_wake),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .busy        (register_busy)
  );

  // ==========================================================================
  // Flush, bank state and wakes
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flush     <= 1'b0;
      bank_busy <= 1'b0;
      ans_late  <= 1'b0;
    end else begin
      flush     <= flush_req;
      bank_busy <= |lookup_busy;
      ans_late  <= |ret_late;
    end
  end

  // The flush also wakes the banks, whose gates are closed after the drain.
  assign bank_wake   = bank_wanted | fill_valid | {BANKS{flush}};
  assign walker_wake = register_wake | ans_late;

  // ------------------------------------------------------------ root gate enable
  assign core_enable = ~core_rst_n
                     | (|lane_valid)
                     | error_busy
                     | return_busy
                     | l2_busy
                     | fill_taken
                     | register_busy;

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chains 12 to 10 are the top's own and are stitched in the layout.
  logic [2:0] unused_scan_in;

  assign unused_scan_in  = scan_in[12:10];
  assign scan_out[12:10] = '0;

endmodule
