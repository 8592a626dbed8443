// ============================================================================
// dcw_walker.sv : descriptor-set walker partition
// ============================================================================
module dcw_walker
  import dcw_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     wake,

  // sequencer request
  input  logic                     seq_req_valid,
  output logic                     seq_req_ready,
  input  logic [ID_W-1:0]          seq_req_id,
  input  logic                     seq_req_bind,
  input  logic [2:0]               seq_req_set,
  input  logic [3:0]               seq_req_binding,
  input  logic [LANES-1:0]         seq_req_mask,
  input  logic [LANES*INDEX_W-1:0] seq_req_index,

  // GPU MMU
  output logic                     mmu_req_valid,
  input  logic                     mmu_req_ready,
  output logic [3:0]               mmu_req_id,
  output logic [VADDR_W-1:5]       mmu_req_vaddr,
  input  logic                     mmu_rsp_valid,
  output logic                     mmu_rsp_ready,
  input  logic [3:0]               mmu_rsp_id,
  input  logic [PADDR_W-1:5]       mmu_rsp_paddr,
  input  logic                     mmu_rsp_fault,

  // lanes to the request crossbar
  output logic [LANES-1:0]         lane_valid,
  output logic [LANES*DADDR_W-1:0] lane_addr,
  output logic [LANES*2-1:0]       lane_status,
  output logic [ID_W-1:0]          lane_id,
  output logic [OWNER_W-1:0]       lane_owner,
  output logic [GEN_W-1:0]         lane_gen,
  input  logic [LANES-1:0]         lane_grant,

  // register block
  input  logic                     cfg_req,
  input  logic                     cfg_we,
  input  logic [REG_ADDR_W-1:0]    cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic                     cfg_ack,
  output logic [31:0]              cfg_rdata,

  // flash clear and bank state
  output logic                     flush_req,
  input  logic                     bank_busy,
  input  logic                     ans_late,

  // scan
  input  logic                     scan_en,
  input  logic [1:0]               scan_in,
  output logic [1:0]               scan_out
);

  logic                     reset_n_q;
  logic                     reset;
  logic                     wake_q;
  logic                     gate_enable;
  logic                     gated_clk;
  logic                     pending;

  logic                     advance;
  logic                     select_load;
  logic                     hold_off;
  logic                     skid_valid;
  logic                     mark_set;
  logic                     marks_pending;
  logic                     lanes_empty;
  logic                     in_flight;
  logic                     pipeline_empty;
  logic                     control_busy;
  logic                     translate_busy;

  logic                     request_valid;
  logic [ID_W-1:0]          request_id;
  logic                     request_bind;
  logic [2:0]               request_set;
  logic [3:0]               request_binding;
  logic [LANES-1:0]         request_mask;
  logic [LANES*INDEX_W-1:0] request_index;

  logic [DADDR_W-1:0]       pointer_pbase;
  logic [GEN_W-1:0]         pointer_gen;
  logic [1:0]               pointer_state;
  logic [OWNER_W-1:0]       access_index;
  logic [VBASE_W-1:0]       access_vbase;
  logic [GEN_W-1:0]         access_gen;
  logic [1:0]               access_state;
  logic                     rebind;
  logic [VBASE_W-1:0]       rebind_vbase;
  logic                     commit;
  logic                     fault;

  logic                     translate_start;
  logic                     translate_done;
  logic                     translate_fault;
  logic [DADDR_W-1:0]       translate_paddr;

  logic                     layout_request;
  logic                     layout_bind;
  logic [6:0]               layout_address;
  logic                     layout_write;
  logic [LAYOUT_W-1:0]      layout_wdata;
  logic                     layout_slot;
  logic [LAYOUT_W-1:0]      word_bind0;
  logic [LAYOUT_W-1:0]      word_bind1;

  logic                     select_valid;
  logic                     select_bind;
  logic [2:0]               select_set;
  logic [3:0]               select_binding;
  logic                     check_valid;
  logic                     sum_valid;
  logic [LANES-1:0]         sum_mask;
  logic [LANES*DADDR_W-1:0] sum_addr;
  logic [LANES*2-1:0]       sum_status;
  logic [ID_W-1:0]          sum_id;
  logic [OWNER_W-1:0]       sum_owner;
  logic [GEN_W-1:0]         sum_gen;

  logic                     unused_scan_in;

  // ------------------------------------------------------------ reset and wake
  // Both registers run on the ungated clock, so a reset or a wake never
  // waits for the root gate to open.
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
    wake_q    <= wake;
  end

  assign reset = !reset_n_q;

  // ------------------------------------------------------------ root clock gate
  // seq_req_valid comes straight from the port, because the request register
  // must take an accepted request at the first edge after an idle period.
  // The register access comes one cycle after wake, so the registered wake
  // is enough and keeps the late wake input off the gate enable.
  assign in_flight      = skid_valid | request_valid | select_valid | check_valid | sum_valid | !lanes_empty;
  assign pipeline_empty = !in_flight & !seq_req_ready;
  assign pending        = in_flight | !seq_req_ready | control_busy | translate_busy;
  assign gate_enable    = seq_req_valid | wake_q | ans_late | !rst_n | reset | pending;

  dcw_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------ request register
  assign select_load = advance & !layout_slot;

  dcw_walker_request u_request (
    .clk             (gated_clk),
    .reset           (reset),
    .rst_n           (rst_n),
    .seq_req_valid   (seq_req_valid),
    .seq_req_ready   (seq_req_ready),
    .seq_req_id      (seq_req_id),
    .seq_req_bind    (seq_req_bind),
    .seq_req_set     (seq_req_set),
    .seq_req_binding (seq_req_binding),
    .seq_req_mask    (seq_req_mask),
    .seq_req_index   (seq_req_index),
    .select_load     (select_load),
    .hold_off        (hold_off),
    .ans_late        (ans_late),
    .skid_valid      (skid_valid),
    .mark_set        (mark_set),
    .marks_pending   (marks_pending),
    .request_valid   (request_valid),
    .request_id      (request_id),
    .request_bind    (request_bind),
    .request_set     (request_set),
    .request_binding (request_binding),
    .request_mask    (request_mask),
    .request_index   (request_index)
  );

  // ------------------------------------------------------------ set pointers
  dcw_walker_pointers u_pointers (
    .clk          (gated_clk),
    .reset        (reset),
    .select_index ({request_bind, request_set}),
    .select_pbase (pointer_pbase),
    .select_gen   (pointer_gen),
    .select_state (pointer_state),
    .access_index (access_index),
    .access_vbase (access_vbase),
    .access_gen   (access_gen),
    .access_state (access_state),
    .rebind       (rebind),
    .rebind_vbase (rebind_vbase),
    .commit       (commit),
    .commit_pbase (translate_paddr),
    .fault        (fault)
  );

  // ------------------------------------------------------------ layout SRAMs
  dcw_walker_layout u_layout (
    .clk             (gated_clk),
    .advance         (advance),
    .request_valid   (request_valid),
    .request_bind    (request_bind),
    .request_set     (request_set),
    .request_binding (request_binding),
    .select_valid    (select_valid),
    .select_bind     (select_bind),
    .select_set      (select_set),
    .select_binding  (select_binding),
    .access_request  (layout_request),
    .access_bind     (layout_bind),
    .access_address  (layout_address),
    .access_write    (layout_write),
    .access_wdata    (layout_wdata),
    .access_slot     (layout_slot),
    .word_bind0      (word_bind0),
    .word_bind1      (word_bind1)
  );

  // ------------------------------------------------------------ address pipeline
  dcw_walker_resolve u_resolve (
    .clk             (gated_clk),
    .reset           (reset),
    .advance         (advance),
    .select_load     (select_load),
    .request_valid   (request_valid),
    .request_id      (request_id),
    .request_bind    (request_bind),
    .request_set     (request_set),
    .request_binding (request_binding),
    .request_mask    (request_mask),
    .request_index   (request_index),
    .pointer_pbase   (pointer_pbase),
    .pointer_gen     (pointer_gen),
    .pointer_state   (pointer_state),
    .select_valid    (select_valid),
    .select_bind     (select_bind),
    .select_set      (select_set),
    .select_binding  (select_binding),
    .word_bind0      (word_bind0),
    .word_bind1      (word_bind1),
    .check_valid     (check_valid),
    .sum_valid       (sum_valid),
    .sum_mask        (sum_mask),
    .sum_addr        (sum_addr),
    .sum_status      (sum_status),
    .sum_id          (sum_id),
    .sum_owner       (sum_owner),
    .sum_gen         (sum_gen)
  );

  // ------------------------------------------------------------ lane register
  dcw_walker_lanes u_lanes (
    .clk         (gated_clk),
    .reset       (reset),
    .sum_valid   (sum_valid),
    .sum_mask    (sum_mask),
    .sum_addr    (sum_addr),
    .sum_status  (sum_status),
    .sum_id      (sum_id),
    .sum_owner   (sum_owner),
    .sum_gen     (sum_gen),
    .advance     (advance),
    .empty       (lanes_empty),
    .lane_valid  (lane_valid),
    .lane_addr   (lane_addr),
    .lane_status (lane_status),
    .lane_id     (lane_id),
    .lane_owner  (lane_owner),
    .lane_gen    (lane_gen),
    .lane_grant  (lane_grant)
  );

  // ------------------------------------------------------------ register access
  dcw_walker_control u_control (
    .clk                  (gated_clk),
    .reset                (reset),
    .cfg_req              (cfg_req),
    .cfg_we               (cfg_we),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack),
    .cfg_rdata            (cfg_rdata),
    .pointer_index        (access_index),
    .pointer_vbase        (access_vbase),
    .pointer_gen          (access_gen),
    .pointer_state        (access_state),
    .pointer_rebind       (rebind),
    .pointer_rebind_vbase (rebind_vbase),
    .pointer_commit       (commit),
    .pointer_fault        (fault),
    .mark_set             (mark_set),
    .marks_pending        (marks_pending),
    .translate_start      (translate_start),
    .translate_done       (translate_done),
    .translate_fault      (translate_fault),
    .layout_request       (layout_request),
    .layout_bind          (layout_bind),
    .layout_address       (layout_address),
    .layout_write         (layout_write),
    .layout_wdata         (layout_wdata),
    .layout_slot          (layout_slot),
    .word_bind0           (word_bind0),
    .word_bind1           (word_bind1),
    .pipeline_empty       (pipeline_empty),
    .bank_busy            (bank_busy),
    .hold_off             (hold_off),
    .flush_req            (flush_req),
    .busy                 (control_busy)
  );

  // ------------------------------------------------------------ MMU port
  dcw_walker_mmu u_mmu (
    .clk           (gated_clk),
    .reset         (reset),
    .rst_n         (rst_n),
    .start         (translate_start),
    .start_id      (access_index),
    .start_vaddr   (rebind_vbase),
    .done          (translate_done),
    .fault         (translate_fault),
    .paddr         (translate_paddr),
    .busy          (translate_busy),
    .mmu_req_valid (mmu_req_valid),
    .mmu_req_ready (mmu_req_ready),
    .mmu_req_id    (mmu_req_id),
    .mmu_req_vaddr (mmu_req_vaddr),
    .mmu_rsp_valid (mmu_rsp_valid),
    .mmu_rsp_ready (mmu_rsp_ready),
    .mmu_rsp_id    (mmu_rsp_id),
    .mmu_rsp_paddr (mmu_rsp_paddr),
    .mmu_rsp_fault (mmu_rsp_fault)
  );

  // ------------------------------------------------------------ scan
  // Chains are stitched in the layout flow.
  assign scan_out       = '0;
  assign unused_scan_in = ^scan_in;

endmodule
