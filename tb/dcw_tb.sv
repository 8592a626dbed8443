// ============================================================================
// dcw_tb.sv : self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps
module dcw_tb;

  import dcw_pkg::*;
  import dcw_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and run settings
  // ==========================================================================
  real    period_ns    = 1.0;
  real    reg_half_ns  = 10.0071;   // clk_reg at 20.014 ns drifts against clk
  real    core_drive   = 0.2;
  real    reg_drive    = 2.0;
  logic   clk          = 1'b0;
  logic   clk_reg      = 1'b0;
  logic   rst_n        = 1'b0;
  logic   rst_reg_n    = 1'b0;
  longint cycle        = 0;
  string  test_name    = "";
  string  vector_path  = "tests/cases/walk_vectors.hex";
  int     seed         = 1;
  logic [63:0] random_state = 64'h1;
  logic   test_started  = 1'b0;
  logic   test_finished = 1'b0;

  localparam logic [63:0] DESC_WORD = {TYPE_DESCRIPTOR, 12'd4095, 16'd32, 32'd0};

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                     seq_req_valid;
  logic                     seq_req_ready;
  logic [ID_W-1:0]          seq_req_id;
  logic                     seq_req_bind;
  logic [2:0]               seq_req_set;
  logic [3:0]               seq_req_binding;
  logic [LANES-1:0]         seq_req_mask;
  logic [LANES*INDEX_W-1:0] seq_req_index;
  logic [LANES-1:0]         desc_ret_valid;
  logic [LANES*ID_W-1:0]    desc_ret_id;
  logic [LANES*2-1:0]       desc_ret_status;
  logic [LANES*DESC_W-1:0]  desc_ret_data;
  logic                     mmu_req_valid;
  logic                     mmu_req_ready;
  logic [3:0]               mmu_req_id;
  logic [VADDR_W-1:5]       mmu_req_vaddr;
  logic                     mmu_rsp_valid;
  logic                     mmu_rsp_ready;
  logic [3:0]               mmu_rsp_id;
  logic [PADDR_W-1:5]       mmu_rsp_paddr;
  logic                     mmu_rsp_fault;
  logic                     l2_req_valid;
  logic [3:0]               l2_req_id;
  logic [PADDR_W-1:6]       l2_req_addr;
  logic                     l2_req_credit;
  logic                     l2_fill_valid;
  logic [3:0]               l2_fill_id;
  logic [LINE_BITS-1:0]     l2_fill_data;
  logic                     reg_req;
  logic                     reg_ack;
  logic                     reg_we;
  logic [REG_ADDR_W-1:0]    reg_addr;
  logic [31:0]              reg_wdata;
  logic [31:0]              reg_rdata;
  logic                     scan_en = 1'b0;
  logic [12:0]              scan_in = '0;
  logic [12:0]              scan_out;
  logic [63:0]              id_busy;
  seq_item_t                seq_item;

  dcw_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .seq_req_valid   (seq_req_valid),
    .seq_req_ready   (seq_req_ready),
    .seq_req_id      (seq_req_id),
    .seq_req_bind    (seq_req_bind),
    .seq_req_set     (seq_req_set),
    .seq_req_binding (seq_req_binding),
    .seq_req_mask    (seq_req_mask),
    .seq_req_index   (seq_req_index),
    .desc_ret_valid  (desc_ret_valid),
    .desc_ret_id     (desc_ret_id),
    .desc_ret_status (desc_ret_status),
    .desc_ret_data   (desc_ret_data),
    .mmu_req_valid   (mmu_req_valid),
    .mmu_req_ready   (mmu_req_ready),
    .mmu_req_id      (mmu_req_id),
    .mmu_req_vaddr   (mmu_req_vaddr),
    .mmu_rsp_valid   (mmu_rsp_valid),
    .mmu_rsp_ready   (mmu_rsp_ready),
    .mmu_rsp_id      (mmu_rsp_id),
    .mmu_rsp_paddr   (mmu_rsp_paddr),
    .mmu_rsp_fault   (mmu_rsp_fault),
    .l2_req_valid    (l2_req_valid),
    .l2_req_id       (l2_req_id),
    .l2_req_addr     (l2_req_addr),
    .l2_req_credit   (l2_req_credit),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_id      (l2_fill_id),
    .l2_fill_data    (l2_fill_data),
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Bench components
  // ==========================================================================
  dcw_tb_sequencer u_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .drive_delay     (core_drive),
    .seq_req_valid   (seq_req_valid),
    .seq_req_ready   (seq_req_ready),
    .seq_req_id      (seq_req_id),
    .seq_req_bind    (seq_req_bind),
    .seq_req_set     (seq_req_set),
    .seq_req_binding (seq_req_binding),
    .seq_req_mask    (seq_req_mask),
    .seq_req_index   (seq_req_index),
    .id_busy         (id_busy),
    .current         (seq_item)
  );

  dcw_tb_mmu u_mmu (
    .clk             (clk),
    .rst_n           (rst_n),
    .drive_delay     (core_drive),
    .cycle           (cycle),
    .mmu_req_valid   (mmu_req_valid),
    .mmu_req_ready   (mmu_req_ready),
    .mmu_req_id      (mmu_req_id),
    .mmu_req_vaddr   (mmu_req_vaddr),
    .mmu_rsp_valid   (mmu_rsp_valid),
    .mmu_rsp_ready   (mmu_rsp_ready),
    .mmu_rsp_id      (mmu_rsp_id),
    .mmu_rsp_paddr   (mmu_rsp_paddr),
    .mmu_rsp_fault   (mmu_rsp_fault)
  );

  dcw_tb_l2 u_l2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .drive_delay     (core_drive),
    .cycle           (cycle),
    .l2_req_valid    (l2_req_valid),
    .l2_req_id       (l2_req_id),
    .l2_req_addr     (l2_req_addr),
    .l2_req_credit   (l2_req_credit),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_id      (l2_fill_id),
    .l2_fill_data    (l2_fill_data)
  );

  dcw_tb_reg_master u_reg (
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .drive_delay     (reg_drive),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata)
  );

  dcw_tb_scoreboard u_score (
    .clk             (clk),
    .rst_n           (rst_n),
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .period_ns       (period_ns),
    .cycle           (cycle),
    .seq_req_valid   (seq_req_valid),
    .seq_req_ready   (seq_req_ready),
    .seq_req_id      (seq_req_id),
    .seq_req_bind    (seq_req_bind),
    .seq_req_set     (seq_req_set),
    .seq_req_binding (seq_req_binding),
    .seq_req_mask    (seq_req_mask),
    .seq_req_index   (seq_req_index),
    .seq_item        (seq_item),
    .desc_ret_valid  (desc_ret_valid),
    .desc_ret_id     (desc_ret_id),
    .desc_ret_status (desc_ret_status),
    .desc_ret_data   (desc_ret_data),
    .mmu_req_valid   (mmu_req_valid),
    .mmu_req_ready   (mmu_req_ready),
    .mmu_req_id      (mmu_req_id),
    .mmu_req_vaddr   (mmu_req_vaddr),
    .mmu_rsp_valid   (mmu_rsp_valid),
    .mmu_rsp_ready   (mmu_rsp_ready),
    .mmu_rsp_id      (mmu_rsp_id),
    .mmu_rsp_paddr   (mmu_rsp_paddr),
    .mmu_rsp_fault   (mmu_rsp_fault),
    .l2_req_valid    (l2_req_valid),
    .l2_req_addr     (l2_req_addr),
    .l2_fill_valid   (l2_fill_valid),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .id_busy         (id_busy)
  );

  dcw_tb_protocol u_protocol (
    .clk             (clk),
    .rst_n           (rst_n),
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .seq_req_ready   (seq_req_ready),
    .desc_ret_valid  (desc_ret_valid),
    .mmu_req_valid   (mmu_req_valid),
    .mmu_req_ready   (mmu_req_ready),
    .mmu_req_id      (mmu_req_id),
    .mmu_req_vaddr   (mmu_req_vaddr),
    .mmu_rsp_ready   (mmu_rsp_ready),
    .l2_req_valid    (l2_req_valid),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack)
  );

  dcw_tb_vectors u_vectors ();

  // ==========================================================================
  // Clock generation
  // ==========================================================================
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        period_ns = 1.0;
      end
    end
    core_drive = 0.2 * period_ns;
    #(0.25 * period_ns);
    forever begin
      #(0.5 * period_ns);
      clk = ~clk;
    end
  end

  initial begin
    #(3.37);
    forever begin
      #(reg_half_ns);
      clk_reg = ~clk_reg;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // ------------------------------------------------------------ port events
  longint reg_request_cycle = -1;
  longint fill_cycle [16];

  always @(posedge reg_req) begin
    reg_request_cycle = cycle;
  end

  always @(negedge clk) begin
    if (l2_fill_valid) begin
      fill_cycle[l2_fill_id] = cycle;
    end
  end

  // A clk edge is named by the value of cycle just after it.
  longint clk_edge_ps        = 0;
  longint clk_period_ps      = 1000;
  longint reg_edge_ps        = 0;
  longint reg_period_ps      = 20000;
  longint ready_cycles       = 0;
  longint reg_sample_cycle   = -1;
  longint ack_rise_cycle     = -1;
  longint ack_fall_cycle     = -1;
  longint reset_edge         = -1;
  longint reset_release      = -1;
  logic   reg_req_sampled    = 1'b0;

  always @(negedge clk) begin
    if (seq_req_ready) begin
      ready_cycles++;
    end
  end

  always @(posedge clk) begin
    clk_period_ps = u_score.now_ps() - clk_edge_ps;
    clk_edge_ps   = u_score.now_ps();
  end

  always @(posedge clk_reg) begin
    reg_period_ps = u_score.now_ps() - reg_edge_ps;
    reg_edge_ps   = u_score.now_ps();
    if (reg_req && !reg_req_sampled) begin
      reg_sample_cycle = cycle;
    end
    reg_req_sampled = reg_req;
  end

  always @(posedge reg_ack) begin
    ack_rise_cycle = cycle;
  end

  always @(negedge reg_ack) begin
    ack_fall_cycle = cycle;
  end

  always @(negedge rst_n) begin
    reset_edge = cycle + 1;
  end

  always @(posedge rst_n) begin
    reset_release = cycle + 1;
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================
  // Failures of the common steps are reported here once, to keep every
  // call site of those steps small.
  int incomplete_writes = 0;
  int incomplete_reads  = 0;
  int drain_timeouts    = 0;

  always @(incomplete_writes) begin
    if (incomplete_writes > 0) begin
      fail("a register write did not complete");
    end
  end

  always @(incomplete_reads) begin
    if (incomplete_reads > 0) begin
      fail("a register read did not complete");
    end
  end

  always @(drain_timeouts) begin
    if (drain_timeouts > 0) begin
      fail($sformatf("%0d lookups and %0d queued requests still outstanding", u_score.outstanding_count,
                     u_seq.queued()));
      u_score.report_outstanding();
      u_seq.discard();
    end
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("bench: %0d requests accepted, %0d descriptors returned, %0d L2 requests, %0d register accesses",
             u_score.accepted, u_score.returned, u_l2.requests, u_reg.completed);
    if (u_score.timed_lanes > 0) begin
      $display("bench: %0d hits and errors timed, %0d of them before the latest cycle that the stated stalls give",
               u_score.timed_lanes, u_score.early_lanes);
    end
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", fail_count);
    end
    $finish(0);
  endtask

  // The test acts half a drive delay after the edge, ahead of the drivers,
  // so that every setting it changes takes effect in the same cycle.
  task automatic step_core(int count = 1);
    repeat (count) @(posedge clk);
    #(0.5 * core_drive);
  endtask

  task automatic step_reg(int count = 1);
    repeat (count) @(posedge clk_reg);
    #(0.5 * reg_drive);
  endtask

  // Resets are released half a drive delay after the edge, so that the
  // drivers present their first transfer in that same cycle.
  task automatic power_on_reset();
    rst_n     = 1'b0;
    rst_reg_n = 1'b0;
    step_core(20);
    step_reg(4);
    @(posedge clk_reg);
    #(0.5 * reg_drive);
    rst_reg_n = 1'b1;
    @(posedge clk);
    #(0.5 * core_drive);
    rst_n = 1'b1;
    step_core(10);
  endtask

  task automatic core_reset(int length);
    @(posedge clk);
    #(0.5 * core_drive);
    rst_n = 1'b0;
    u_seq.discard();
    repeat (length) @(posedge clk);
    #(0.5 * core_drive);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset(int length);
    @(posedge clk_reg);
    #(0.5 * reg_drive);
    rst_reg_n = 1'b0;
    repeat (length) @(posedge clk_reg);
    #(0.5 * reg_drive);
    rst_reg_n = 1'b1;
  endtask

  // ------------------------------------------------------------ registers
  task automatic reg_access(input  logic        write,
                            input  logic [11:0] addr,
                            input  logic [31:0] wdata,
                            output logic [31:0] rdata,
                            output logic        done,
                            input  logic        at_edge = 1'b0);
    int ticket;
    ticket = u_reg.post(write, addr, wdata, at_edge);
    while (u_reg.done_ticket < ticket) begin
      @(u_reg.done_ticket);
    end
    rdata = u_reg.result_data[ticket];
    done  = u_reg.result_done[ticket];
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    logic        done;
    reg_access(1'b1, addr, data, unused, done);
    if (!done) begin
      incomplete_writes++;
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    logic done;
    reg_access(1'b0, addr, 32'd0, data, done);
    if (!done) begin
      incomplete_reads++;
    end
  endtask

  task automatic reg_check(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("register 0x%03h reads 0x%08h, the test expects 0x%08h", addr, data, expected));
    end
  endtask

  function automatic logic [43:0] vbase_for(int pointer, logic [45:0] pbase);
    return pbase[43:0] ^ {4'(pointer), 40'h0} ^ 44'h5A5_0000_0000;
  endfunction

  task automatic bind_pointer(int pointer, logic [45:0] pbase, logic fault = 1'b0);
    logic [43:0] vbase;
    vbase = vbase_for(pointer, pbase);
    u_mmu.map(vbase, pbase, fault);
    reg_write(ptr_lo_addr(pointer), {vbase[26:0], 5'd0});
    reg_write(ptr_hi_addr(pointer), {15'd0, vbase[43:27]});
  endtask

  task automatic write_layout(int bind_point, int set, int binding, logic [63:0] word);
    reg_write(layout_addr(bind_point, set, binding, 0), word[31:0]);
    reg_write(layout_addr(bind_point, set, binding, 1), word[63:32]);
  endtask

  function automatic logic [31:0] pointer_hi_value(logic [1:0] state, logic [3:0] gen, logic [43:0] vbase);
    return {state, 2'd0, gen, 7'd0, vbase[43:27]};
  endfunction

  // ------------------------------------------------------------ requests
  // Pointer bases are 8 KB aligned, so that an index of the descriptor
  // layout names tag step, set, bank and half directly.
  function automatic logic [45:0] base_of(int pointer, int region);
    return 46'h2A50_0000_0000 + (46'(pointer) << 24) + (46'(region) << 12);
  endfunction

  function automatic int desc_index(int step, int set, int bank, int half);
    return (step << 8) | (set << 3) | (bank << 1) | half;
  endfunction

  function automatic logic [45:0] desc_daddr(int pointer, int region, int index);
    return base_of(pointer, region) + 46'(index);
  endfunction

  function automatic request_t request(int pointer, int binding, logic [3:0] mask,
                                       int index0, int index1 = 0, int index2 = 0, int index3 = 0);
    request_t req;
    req.bind_point = 1'(pointer >> 3);
    req.set        = 3'(pointer);
    req.binding    = 4'(binding);
    req.mask       = mask;
    req.index[0]   = 16'(index0);
    req.index[1]   = 16'(index1);
    req.index[2]   = 16'(index2);
    req.index[3]   = 16'(index3);
    return req;
  endfunction

  task automatic send(request_t req, int gap = 0, int tag = 0);
    seq_item_t item;
    item     = '0;
    item.req = req;
    item.gap = gap;
    item.tag = tag;
    u_seq.push(item);
  endtask

  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while ((u_seq.queued() > 0 || u_score.outstanding_count > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      drain_timeouts++;
    end
    step_core(4);
  endtask

  task automatic wait_l2_requests(longint target, int limit);
    int waited;
    waited = 0;
    while (u_l2.requests < target && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    step_core(1);
  endtask

  task automatic wait_accepted(longint target, int limit = 20000);
    int waited;
    waited = 0;
    while (u_seq.accepted < target && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    #(0.5 * core_drive);
    if (waited >= limit) begin
      fail($sformatf("only %0d of %0d requests accepted", u_seq.accepted, target));
    end
  endtask

  task automatic settle_l2(int limit = 5000);
    int waited;
    waited = 0;
    while ((u_l2.pending_fills() > 0 || u_l2.pending_credits() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    #(0.5 * core_drive);
    if (waited >= limit) begin
      fail("L2 fills or credits still pending");
    end
  endtask

  // Four lanes on four banks, lane l on bank (l + rotate) of one set.
  function automatic request_t spread(int pointer, int binding, int step, int set, int half, int rotate);
    return request(pointer, binding, 4'b1111,
                   desc_index(step, set, (0 + rotate) % 4, half),
                   desc_index(step, set, (1 + rotate) % 4, half),
                   desc_index(step, set, (2 + rotate) % 4, half),
                   desc_index(step, set, (3 + rotate) % 4, half));
  endfunction

  task automatic warm(int pointer, int binding, int step, int first_set, int last_set);
    for (int set = first_set; set <= last_set; set++) begin
      send(spread(pointer, binding, step, set, set % 2, set % 4));
    end
    drain();
  endtask

  function automatic int pick(int low, int high);
    return random_range(random_state, low, high);
  endfunction

  // ------------------------------------------------------------ replacement
  // Tree pseudo-LRU as the specification encodes it: b0 picks the pair,
  // b1 the way within ways 0 and 1, b2 the way within ways 2 and 3.
  function automatic logic [2:0] lru_used(logic [2:0] bits, int way);
    logic [2:0] next;
    next    = bits;
    next[0] = (way < 2);
    if (way < 2) begin
      next[1] = (way == 0);
    end else begin
      next[2] = (way == 2);
    end
    return next;
  endfunction

  function automatic int lru_victim(int way_line [4], logic [2:0] bits);
    for (int way = 0; way < WAYS; way++) begin
      if (way_line[way] < 0) begin
        return way;
      end
    end
    if (bits[0]) begin
      return bits[2] ? 3 : 2;
    end
    return bits[1] ? 1 : 0;
  endfunction

  // Lines of one set of one bank, none of them valid at the start, are
  // looked up one at a time. A lookup that the replacement rule calls a
  // miss, and no other, must send its line to L2. The first fixed order
  // makes the last use among ways 2 and 3 decide the victim; the rest is
  // random. The second uses every bit after a hit and after a fill, and its
  // line 0 lies in the next set, so that its hits must leave this set alone.
  task automatic check_replacement(int pointer, int bank, int set, int lookups, string what,
                                   int order = 0);
    int          way_line [4];
    logic [2:0]  bits;
    int          lines[$];
    int          saved_permille;
    int          hits;
    int          misses;
    logic        other_fetched;

    saved_permille            = u_l2.long_credit_permille;
    u_l2.long_credit_permille = 0;
    bits                      = 3'b000;
    hits                      = 0;
    misses                    = 0;
    for (int way = 0; way < WAYS; way++) begin
      way_line[way] = -1;
    end
    other_fetched             = 1'b0;
    if (order == 0) begin
      lines = '{1, 2, 3, 4, 3, 1, 5, 3, 4, 2, 6, 4, 1};
    end else begin
      lines = '{1, 2, 3, 4, 3, 5, 6, 3, 0, 0, 1, 2, 4, 1, 6, 5, 3, 2};
    end
    while (lines.size() < lookups) begin
      lines.push_back(pick(1, 6));
    end

    foreach (lines[entry]) begin
      int          line;
      int          index;
      int          way;
      int          fetched;
      logic [44:0] address;
      line    = lines[entry];
      index   = desc_index(8 + line, set, bank, entry % 2);
      address = line_of(desc_daddr(pointer, 0, index));
      way     = -1;

      // next set
      if (line == 0) begin
        index   = desc_index(8, (set + 1) % BANK_SETS, bank, entry % 2);
        address = line_of(desc_daddr(pointer, 0, index));
        fetched = u_l2.requests_for(address);
        send(request(pointer, 0, 4'(1 << (entry % 4)), index, index, index, index));
        drain();
        fetched = u_l2.requests_for(address) - fetched;
        if (fetched != (other_fetched ? 0 : 1)) begin
          fail($sformatf("%s: bank %0d set %0d lookup %0d (next set) sent %0d L2 requests, expected %0d",
                         what, bank, set, entry, fetched, other_fetched ? 0 : 1));
        end
        other_fetched = 1'b1;
        continue;
      end
      for (int candidate = 0; candidate < WAYS; candidate++) begin
        if (way_line[candidate] == line) begin
          way = candidate;
        end
      end
      fetched = u_l2.requests_for(address);
      send(request(pointer, 0, 4'(1 << (entry % 4)), index, index, index, index));
      drain();
      fetched = u_l2.requests_for(address) - fetched;

      if (way >= 0) begin
        hits++;
        if (fetched != 0) begin
          fail($sformatf("%s: bank %0d set %0d lookup %0d (line %0d) should hit way %0d but went to L2",
                         what, bank, set, entry, line, way));
        end
      end else begin
        misses++;
        if (fetched != 1) begin
          fail($sformatf("%s: bank %0d set %0d lookup %0d (line %0d) should miss and evict way %0d but sent %0d L2 requests",
                         what, bank, set, entry, line, lru_victim(way_line, bits), fetched));
        end
        way           = lru_victim(way_line, bits);
        way_line[way] = line;
      end
      bits = lru_used(bits, way);
    end
    u_l2.long_credit_permille = saved_permille;
    $display("%s: bank %0d set %0d, %0d lookups, %0d of them predicted to hit", what, bank, set,
             hits + misses, hits);
  endtask

  // ==========================================================================
  // 1  Sustained workload: throughput, latency, idle and busy windows
  // ==========================================================================
  task automatic hit_stream(int count, int first_set, int sets);
    for (int entry = 0; entry < count; entry++) begin
      send(spread(0, 0, 0, first_set + entry % sets, (entry / sets) % 2, (entry / (2 * sets)) % 4));
    end
  endtask

  task automatic test_workload();
    longint first_cycle;
    longint first_returned;
    longint last_cycle;
    longint last_returned;
    real    rate;
    int     base;
    int     miss_lane;
    int     miss_index;
    int     repeats_left;

    miss_lane    = 0;
    miss_index   = 0;
    repeats_left = 0;
    u_l2.fill_delay_min = 10;
    u_l2.fill_delay_max = 60;
    bind_pointer(0, base_of(0, 0));
    write_layout(0, 0, 0, DESC_WORD);
    warm(0, 0, 0, 0, 31);

    // hit phase
    u_score.exact_mode    = 1'b1;
    u_score.nostall_max   = 0;
    u_score.nostall_count = 0;
    base = int'(u_seq.accepted);
    hit_stream(1600, 0, 32);
    wait_accepted(base + 100);
    first_cycle    = cycle;
    first_returned = u_score.returned;
    wait_accepted(base + 1300);
    last_cycle     = cycle;
    last_returned  = u_score.returned;
    drain();
    u_score.exact_mode = 1'b0;
    rate = real'(last_returned - first_returned) / real'(last_cycle - first_cycle);
    $display("FIGURE hit_descriptors_per_cycle %0.3f", rate);
    $display("FIGURE hit_latency_cycles %0d", u_score.nostall_max);
    if (rate < 4.0) begin
      fail($sformatf("hits to four distinct banks returned %0.3f descriptors per cycle, expected 4.0", rate));
    end
    if (u_score.nostall_count == 0) begin
      fail("no hit without a stall was measured");
    end else if (u_score.nostall_max > LATENCY_LIMIT) begin
      fail($sformatf("hit latency %0d exceeds the limit of %0d", u_score.nostall_max, LATENCY_LIMIT));
    end

    // miss and merge phase
    // Misses in sets 16 to 31 go among hits in sets 0 to 15, and some are
    // looked up again by the next requests.
    for (int entry = 0; entry < 700; entry++) begin
      request_t req;
      req = spread(0, 0, 0, entry % 16, (entry / 16) % 2, (entry / 32) % 4);
      if (repeats_left > 0) begin
        req.index[miss_lane] = 16'(miss_index ^ repeats_left);
        repeats_left--;
      end else if (pick(0, 5) == 0) begin
        miss_lane  = pick(0, 3);
        miss_index = desc_index(pick(1, 3), pick(16, 31), (miss_lane + (entry / 32)) % 4, 0);
        req.index[miss_lane] = 16'(miss_index);
        repeats_left = pick(0, 2);
      end
      send(req);

      // three merged misses to one line in bank 0 among full hit lanes
      if (entry % 200 == 100) begin
        for (int burst = 0; burst < 3; burst++) begin
          req = spread(0, 0, 0, entry % 16, 0, 0);
          req.index[0] = 16'(desc_index(3, 16 + entry / 200, 0, burst % 2));
          send(req);
        end
      end
    end
    drain();

    // Three merged misses to one line are followed by hits on every lane in
    // every cycle, so their answers get return slots only from the bubbles
    // that long waits cause.
    u_l2.fill_delay_min = 30;
    u_l2.fill_delay_max = 30;
    for (int burst = 0; burst < 3; burst++) begin
      request_t req;
      req = spread(0, 0, 0, burst, 0, 0);
      req.index[0] = 16'(desc_index(4, 20, 0, burst % 2));
      send(req, 0, 900 + burst);
    end
    hit_stream(600, 0, 16);
    drain();
    for (int burst = 0; burst < 3; burst++) begin
      if (u_score.lane_latency(900 + burst, 0) > ANSWER_WAIT_MAX) begin
        fail($sformatf("merged miss %0d came back after %0d cycles among full hit lanes, expected at most %0d",
                       burst, u_score.lane_latency(900 + burst, 0), ANSWER_WAIT_MAX));
      end
    end
    $display("answers among full hit lanes came back after %0d %0d %0d cycles",
             u_score.lane_latency(900, 0), u_score.lane_latency(901, 0), u_score.lane_latency(902, 0));

    // idle window with the clock running
    settle_l2();
    step_core(200);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    step_core(2200);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    // busy window of hits on four banks
    u_score.exact_mode = 1'b1;
    base = int'(u_seq.accepted);
    hit_stream(1600, 0, 16);
    wait_accepted(base + 40);
    $display("FIGURE busy_start_ns %0.1f", $realtime);
    wait_accepted(base + 1560);
    $display("FIGURE busy_end_ns %0.1f", $realtime);
    drain();
    u_score.exact_mode = 1'b0;
  endtask

  // ==========================================================================
  // 2  Bank conflicts and the cycles that each stall adds
  // ==========================================================================
  task automatic test_conflicts();
    int added;
    int worst;

    bind_pointer(0, base_of(0, 0));
    write_layout(0, 0, 0, DESC_WORD);
    write_layout(0, 0, 1, {TYPE_DESCRIPTOR, 12'd2048, 16'd32, 32'd0});
    warm(0, 0, 0, 0, 31);
    u_score.exact_mode = 1'b1;

    // every lane on one bank
    for (int bank = 0; bank < 4; bank++) begin
      send(request(0, 0, 4'b1111, desc_index(0, 1, bank, 0), desc_index(0, 2, bank, 1),
                   desc_index(0, 3, bank, 0), desc_index(0, 4, bank, 1)), 0, 100 + bank);
      drain();
      step_core(20);
    end
    $display("stall: own conflict, lanes 0 to 3 on one bank return after %0d %0d %0d %0d cycles",
             u_score.lane_latency(100, 0), u_score.lane_latency(100, 1),
             u_score.lane_latency(100, 2), u_score.lane_latency(100, 3));

    // pairs, three and one, two lanes on one line
    send(request(0, 0, 4'b1111, desc_index(0, 5, 0, 0), desc_index(0, 5, 1, 0),
                 desc_index(0, 6, 0, 0), desc_index(0, 6, 1, 0)), 0, 110);
    send(request(0, 0, 4'b1111, desc_index(0, 7, 2, 0), desc_index(0, 8, 2, 0),
                 desc_index(0, 9, 2, 1), desc_index(0, 7, 3, 0)), 20, 111);
    send(request(0, 0, 4'b0110, 0, desc_index(0, 10, 3, 1), desc_index(0, 10, 3, 1), 0), 20, 112);
    drain();

    // a request behind a held one waits for it
    send(request(0, 0, 4'b1111, desc_index(0, 11, 0, 0), desc_index(0, 12, 0, 0),
                 desc_index(0, 13, 0, 0), desc_index(0, 14, 0, 0)), 20, 120);
    send(request(0, 0, 4'b1110, 0, desc_index(0, 11, 1, 0), desc_index(0, 11, 2, 0),
                 desc_index(0, 11, 3, 0)), 0, 121);
    drain();
    $display("stall: a request accepted one cycle behind a four-lane conflict returns after %0d cycles",
             u_score.lane_latency(121, 1));

    // error lanes next to conflicting hits return at once
    send(request(0, 1, 4'b1111, desc_index(0, 15, 0, 0), 3000, desc_index(0, 16, 0, 0), 4095), 20, 130);
    send(request(0, 1, 4'b1111, 2048, desc_index(0, 17, 1, 0), 2049, desc_index(0, 17, 1, 1)), 0, 131);
    drain();

    // random patterns, back to back and with gaps
    for (int entry = 0; entry < 300; entry++) begin
      request_t req;
      req = request(0, pick(0, 1), 4'(pick(1, 15)), 0, 0, 0, 0);
      for (int lane = 0; lane < 4; lane++) begin
        req.index[lane] = 16'(desc_index(0, pick(0, 31), pick(0, 3), pick(0, 1)));
        if (req.binding == 4'd1 && pick(0, 5) == 0) begin
          req.index[lane] = 16'(pick(2048, 65535));
        end
      end
      send(req, (pick(0, 3) == 0) ? pick(1, 12) : 0);
    end
    drain();
    u_score.exact_mode = 1'b0;

    // a fill takes two input slots of its bank
    u_l2.fill_delay_min = 0;
    u_l2.fill_delay_max = 0;
    worst = 0;
    for (int bank = 0; bank < 4; bank++) begin
      longint requests_before;
      int     bank_worst;
      u_l2.fill_hold = 1'b1;
      requests_before = u_l2.requests;
      send(request(0, 0, 4'b0010, 0, desc_index(4, 5, bank, 0), 0, 0), 0, 200 + bank);
      wait_l2_requests(requests_before + 1, 200);
      for (int entry = 0; entry < 40; entry++) begin
        send(request(0, 0, 4'b0001, desc_index(0, entry % 32, bank, entry % 2)), 0, 1000 + 100 * bank + entry);
      end
      wait_accepted(u_seq.accepted + 15);
      u_l2.fill_hold = 1'b0;
      drain();
      bank_worst = 0;
      for (int entry = 0; entry < 40; entry++) begin
        added = u_score.lane_latency(1000 + 100 * bank + entry, 0) - HIT_LATENCY;
        if (added < 0 || added > FILL_STALL_MAX) begin
          fail($sformatf("bank %0d: a hit behind one fill returned %0d cycles late, expected at most %0d",
                         bank, added, FILL_STALL_MAX));
        end
        if (added > bank_worst) begin
          bank_worst = added;
        end
      end
      if (bank_worst != FILL_STALL_MAX) begin
        fail($sformatf("bank %0d: a fill against a lookup every cycle delayed the hits by %0d cycles, expected %0d",
                       bank, bank_worst, FILL_STALL_MAX));
      end
      if (bank_worst > worst) begin
        worst = bank_worst;
      end
      step_core(20);
    end
    $display("stall: a fill delays the hits of its bank by at most %0d cycles", worst);
  endtask

  // ==========================================================================
  // 3  Fills against back-to-back hits and merges in one bank
  // ==========================================================================
  task automatic test_fills();
    bind_pointer(0, base_of(0, 0));
    write_layout(0, 0, 0, DESC_WORD);

    // replacement in one set of every bank, from the reset state
    u_l2.fill_delay_min = 2;
    u_l2.fill_delay_max = 6;
    for (int bank = 0; bank < 4; bank++) begin
      check_replacement(0, bank, 29 - bank, 40, "replacement after power-on");
    end
    check_replacement(0, 0, 31, 18, "replacement, every bit", 1);
    check_replacement(0, 0, 20, 18, "replacement, every bit", 1);
    check_replacement(0, 1, 14, 18, "replacement, every bit", 1);
    check_replacement(0, 1, 16, 18, "replacement, every bit", 1);
    check_replacement(0, 2, 3, 18, "replacement, every bit", 1);
    check_replacement(0, 3, 17, 18, "replacement, every bit", 1);

    warm(0, 0, 0, 0, 31);
    u_l2.fill_delay_min = 0;
    u_l2.fill_delay_max = 0;

    for (int round = 0; round < 16; round++) begin
      int     bank;
      int     set;
      int     miss_line;
      int     second_line;
      int     release_at;
      longint start;
      int     miss_fetches;
      int     second_fetches;

      bank           = round % 4;
      set            = 8 + round;
      miss_line      = desc_index(5, set, bank, 0);
      second_line    = desc_index(6, set, bank, 0);
      release_at     = round % 8;
      miss_fetches   = u_l2.requests_for(line_of(desc_daddr(0, 0, miss_line)));
      second_fetches = u_l2.requests_for(line_of(desc_daddr(0, 0, second_line)));
      u_l2.fill_hold = 1'b1;
      start = u_seq.accepted;

      // lane 0 hits the set every cycle, lane 1 misses once early and then
      // looks the line up again around its fill, lane 2 adds a second miss
      for (int entry = 0; entry < 40; entry++) begin
        request_t req;
        req = request(0, 0, 4'b1111,
                      desc_index(0, set, bank, entry % 2),
                      desc_index(0, (set + 1) % 32, (bank + 1) % 4, 0),
                      desc_index(0, (set + 2) % 32, (bank + 2) % 4, 1),
                      desc_index(0, (set + 3) % 32, (bank + 3) % 4, 0));
        if (entry == 0 || (entry >= 6 + release_at && entry < 14 + release_at)) begin
          req.index[1] = 16'(miss_line | (entry % 2));
        end
        if (entry == 1 || entry == 9 + release_at) begin
          req.index[2] = 16'(second_line);
        end
        send(req);
      end
      wait_accepted(start + 8 + release_at);
      u_l2.fill_hold = 1'b0;
      drain();

      if (u_l2.requests_for(line_of(desc_daddr(0, 0, miss_line))) != miss_fetches + 1) begin
        fail($sformatf("round %0d: line of index %0d was fetched %0d times, expected once",
                       round, miss_line, u_l2.requests_for(line_of(desc_daddr(0, 0, miss_line))) - miss_fetches));
      end
      if (u_l2.requests_for(line_of(desc_daddr(0, 0, second_line))) != second_fetches + 1) begin
        fail($sformatf("round %0d: line of index %0d was fetched %0d times, expected once",
                       round, second_line, u_l2.requests_for(line_of(desc_daddr(0, 0, second_line))) - second_fetches));
      end
      step_core(10);
    end

    // merges into one entry beyond its waiting list
    u_l2.fill_delay_min = 30;
    u_l2.fill_delay_max = 30;
    for (int entry = 0; entry < 12; entry++) begin
      send(request(0, 0, 4'b0101, desc_index(7, 3, 2, entry % 2), 0, desc_index(7, 3, 2, 1 - entry % 2), 0));
    end
    drain();
    if (u_l2.requests_for(line_of(desc_daddr(0, 0, desc_index(7, 3, 2, 0)))) != 1) begin
      fail("twelve lookups to one line were not served by a single fetch");
    end

    // replay behind a held answer
    // Five lookups to one line of bank 1 meet a waiting list of four, so the
    // fifth waits for replay. Lane 3 then carries a hit of bank 2 in every
    // cycle, so the last answer of the entry stays in the answer register
    // after the entry is freed, and the replay must wait until it has left.
    // The replay is on lane 3 as well, so its own hit waits there too.
    begin
      int     index;
      longint requests_before;
      longint held_return;
      longint prior_return;
      longint replay_return;

      index           = desc_index(8, 5, 1, 0);
      u_l2.fill_delay_min = 0;
      u_l2.fill_delay_max = 0;
      settle_l2();
      requests_before = u_l2.requests;
      u_l2.fill_hold  = 1'b1;
      send(request(0, 0, 4'b1111, index, index | 1, index, index | 1), 0, 920);
      send(request(0, 0, 4'b1000, 0, 0, 0, index | 1), 0, 921);
      for (int entry = 0; entry < 160; entry++) begin
        send(request(0, 0, 4'b1000, 0, 0, 0, desc_index(0, entry % 8, 2, entry % 2)));
      end
      wait_l2_requests(requests_before + 1, 300);
      step_core(20);
      u_l2.fill_hold = 1'b0;
      drain();

      prior_return  = u_score.lane_return(920, 2);
      held_return   = u_score.lane_return(920, 3);
      replay_return = u_score.lane_return(921, 3);
      $display("replay behind a held answer: answers in cycles %0d and %0d, replay in cycle %0d",
               prior_return, held_return, replay_return);
      if (u_l2.requests != requests_before + 1) begin
        fail($sformatf("replay behind a held answer: %0d L2 requests for five lookups to one line",
                       u_l2.requests - requests_before));
      end
      if (held_return >= 0 && prior_return >= 0 && held_return - prior_return < 10) begin
        fail("replay behind a held answer: the last answer of the entry never waited for its lane");
      end
      if (held_return >= 0 && replay_return >= 0 && replay_return <= held_return) begin
        fail($sformatf("replay behind a held answer: the replay returned in cycle %0d, before the held answer left in cycle %0d",
                       replay_return, held_return));
      end
    end
  endtask

  // ==========================================================================
  // 4  Rebind races
  // ==========================================================================
  task automatic test_rebind();
    longint      accepted_before;
    longint      strays;
    int          stalled;
    int          held;

    u_l2.fill_delay_min = 10;
    u_l2.fill_delay_max = 40;
    bind_pointer(3, base_of(3, 0));
    write_layout(0, 3, 0, DESC_WORD);
    warm(3, 0, 0, 0, 3);

    // requests to the set every cycle through a long translation
    u_mmu.delay_min = 400;
    u_mmu.delay_max = 400;
    fork
      bind_pointer(3, base_of(3, 1));
      begin
        for (int entry = 0; entry < 900; entry++) begin
          send(spread(3, 0, 0, entry % 4, entry % 2, entry % 4));
        end
      end
    join
    drain();
    reg_check(ptr_hi_addr(3), pointer_hi_value(PTR_BOUND, 4'd2, vbase_for(3, base_of(3, 1))));

    // the same with a fault, then bound again
    u_mmu.delay_min = 250;
    u_mmu.delay_max = 250;
    fork
      bind_pointer(3, base_of(3, 2), 1'b1);
      begin
        for (int entry = 0; entry < 500; entry++) begin
          send(spread(3, 0, 0, entry % 4, entry % 2, entry % 4));
        end
      end
    join
    drain();
    reg_check(ptr_hi_addr(3), pointer_hi_value(PTR_FAULTED, 4'd2, vbase_for(3, base_of(3, 2))));
    for (int entry = 0; entry < 20; entry++) begin
      send(spread(3, 0, 0, entry % 4, 0, 0));
    end
    drain();
    u_mmu.delay_min = 3;
    u_mmu.delay_max = 10;
    bind_pointer(3, base_of(3, 0));
    for (int entry = 0; entry < 20; entry++) begin
      send(spread(3, 0, 0, entry % 4, 0, 0));
    end
    drain();

    // requests held ahead of pointer select across a rebind
    // Eight lookups to one line whose fill is held overflow its waiting list,
    // so bank 0 takes no lookup. A request with a bank 0 lane then stops in
    // the lane register, with the requests behind it in S1 to S4 and the
    // skid register, and their pointer is rewritten.
    bind_pointer(5, base_of(5, 0));
    write_layout(0, 5, 0, DESC_WORD);
    warm(5, 0, 0, 0, 7);
    u_l2.fill_hold = 1'b1;
    for (int entry = 0; entry < 8; entry++) begin
      send(request(5, 0, 4'b0001, desc_index(1, 2, 0, entry % 2)));
    end
    while (u_seq.queued() > 0) begin
      step_core(1);
    end
    step_core(40);
    accepted_before = u_seq.accepted;
    send(request(5, 0, 4'b0011, desc_index(0, 3, 0, 0), desc_index(0, 3, 1, 0)));
    for (int entry = 0; entry < 6; entry++) begin
      send(request(5, 0, 4'b1110, 0, desc_index(0, 4 + entry, 1, 0), desc_index(0, 4 + entry, 2, 1),
                   desc_index(0, 4 + entry, 3, 0)));
    end
    stalled = 0;
    while (stalled < 40) begin
      longint seen;
      seen = u_seq.accepted;
      step_core(1);
      stalled = (u_seq.accepted == seen) ? stalled + 1 : 0;
    end
    held = int'(u_seq.accepted - accepted_before);
    if (held < 5) begin
      fail($sformatf("only %0d requests entered the walker behind the stopped lane register, expected at least 5", held));
    end
    fork
      bind_pointer(5, base_of(5, 3));
      begin
        step_core(300);
        u_l2.fill_hold = 1'b0;
      end
    join
    drain();
    for (int entry = 0; entry < 8; entry++) begin
      send(spread(5, 0, 0, entry, 0, entry % 4));
    end
    drain();

    // software quiesces a set while its layout and pointer are rewritten,
    // while another set of the same bind point keeps reading its layout
    bind_pointer(6, base_of(6, 0));
    bind_pointer(14, base_of(14, 0));
    write_layout(0, 6, 2, DESC_WORD);
    write_layout(1, 6, 2, DESC_WORD);
    write_layout(0, 7, 2, DESC_WORD);
    warm(14, 2, 0, 0, 7);
    for (int entry = 0; entry < 16; entry++) begin
      send(spread(6, 2, 0, entry % 8, 0, entry % 4));
    end
    drain();
    fork
      begin
        for (int entry = 0; entry < 2500; entry++) begin
          send(spread(14, 2, 0, entry % 8, entry % 2, entry % 4), pick(0, 1));
        end
      end
      begin
        write_layout(0, 6, 2, {TYPE_DESCRIPTOR, 12'd1000, 16'd64, 32'h0000_0100});
        bind_pointer(6, base_of(6, 5));
        reg_check(layout_addr(1, 6, 2, 1), DESC_WORD[63:32]);
        reg_check(layout_addr(0, 6, 2, 0), 32'h0000_0100);
        write_layout(0, 7, 2, {TYPE_DESCRIPTOR, 12'd77, 16'd96, 32'h0000_0040});
        for (int entry = 0; entry < 40; entry++) begin
          send(request(6, 2, 4'b1111, entry, entry + 1, entry + 2, entry + 3));
        end
      end
    join
    drain();

    // The MMU keeps repeating a faulting answer for pointer 9 after its
    // translation was taken, also while pointer 10 is rebound. No
    // translation of pointer 9 is outstanding, so every repeat is ignored.
    u_mmu.delay_min = 30;
    u_mmu.delay_max = 30;
    write_layout(1, 1, 0, DESC_WORD);
    write_layout(1, 2, 0, DESC_WORD);
    bind_pointer(10, base_of(10, 0));
    bind_pointer(9, base_of(9, 0));
    strays                    = u_mmu.strays;
    u_score.stray_pointers[9] = 1'b1;
    u_mmu.stray_id            = 4'd9;
    u_mmu.stray_paddr         = base_of(9, 7);
    u_mmu.stray_fault         = 1'b1;
    u_mmu.stray_on            = 1'b1;
    step_core(50);
    bind_pointer(10, base_of(10, 1));
    u_mmu.stray_on = 1'b0;
    step_core(5);
    u_score.stray_pointers[9] = 1'b0;
    if (u_mmu.strays - strays < 100) begin
      fail($sformatf("only %0d repeated MMU answers were presented", u_mmu.strays - strays));
    end
    reg_check(ptr_hi_addr(9), pointer_hi_value(PTR_BOUND, 4'd1, vbase_for(9, base_of(9, 0))));
    reg_check(ptr_hi_addr(10), pointer_hi_value(PTR_BOUND, 4'd2, vbase_for(10, base_of(10, 1))));
    for (int entry = 0; entry < 16; entry++) begin
      send(spread(9 + entry % 2, 0, 0, entry % 8, entry % 2, entry % 4));
    end
    drain();

    // every fill-buffer entry under a generation with bit 2 set
    // Pointer 3 moves to generation 4. Four misses of bank 1 take the four
    // entries, and each line must hit once its fill has installed it.
    bind_pointer(3, base_of(3, 0));
    reg_check(ptr_hi_addr(3), pointer_hi_value(PTR_BOUND, 4'd4, vbase_for(3, base_of(3, 0))));
    settle_l2();
    u_l2.fill_hold = 1'b1;
    for (int entry = 0; entry < 4; entry++) begin
      send(request(3, 0, 4'(1 << entry), desc_index(2, 8 + entry, 1, 0), desc_index(2, 8 + entry, 1, 0),
                   desc_index(2, 8 + entry, 1, 0), desc_index(2, 8 + entry, 1, 0)));
    end
    step_core(60);
    u_l2.fill_hold = 1'b0;
    drain();
    begin
      longint requests_before;
      requests_before = u_l2.requests;
      for (int entry = 0; entry < 4; entry++) begin
        send(request(3, 0, 4'b0001, desc_index(2, 8 + entry, 1, 1)));
      end
      drain();
      if (u_l2.requests != requests_before) begin
        fail($sformatf("generation 4: %0d of four filled lines were fetched again", u_l2.requests - requests_before));
      end
    end
  endtask

  // ==========================================================================
  // 5  Generation wrap and the register-requested clear
  // ==========================================================================
  task automatic check_refetched(int pointer, int region, int indices[$], int fetch_counts[$], string what);
    foreach (indices[entry]) begin
      int now;
      now = u_l2.requests_for(line_of(desc_daddr(pointer, region, indices[entry])));
      if (now <= fetch_counts[entry]) begin
        fail($sformatf("%s: line of index %0d hit without a new fetch", what, indices[entry]));
      end
    end
  endtask

  task automatic traffic(int pointer, int count, int new_step, logic use_warm);
    for (int entry = 0; entry < count; entry++) begin
      request_t req;
      int       set;
      set = pick(8, 31);
      req = spread(pointer, 0, new_step, set, pick(0, 1), pick(0, 3));
      if (use_warm && pick(0, 1) == 0) begin
        req.index[0] = 16'(desc_index(0, entry % 8, entry % 4, 0));
      end
      send(req, pick(1, 12));
    end
  endtask

  // A lone miss of bank 1 waits for its fill across a register clear. The
  // clear comes in the last cycle with seq_req_ready at 0 in the drain, and
  // a fill wins the port two cycles after it is on l2_fill. The fill is
  // released from the fall of seq_req_ready, or for the earliest offset from
  // reg_req with the latency of the previous clear. A lookup of the line
  // waits at the drain and must allocate a new entry, which the freed one
  // can be, and fetch the line again.
  task automatic clear_against_fill(int target, int index, inout int latency, output int reached);
    logic [44:0] line;
    logic [3:0]  fill_id;
    int          fetched;
    int          waited;
    longint      requests_before;
    longint      fall;
    longint      rise;
    longint      released;
    longint      first_fill;

    line = line_of(desc_daddr(2, 0, index));
    settle_l2();
    fetched           = u_l2.requests_for(line);
    requests_before   = u_l2.requests;
    u_l2.fill_hold    = 1'b1;
    u_l2.fill_release = '0;
    send(request(2, 0, 4'b0001, index));
    wait_l2_requests(requests_before + 1, 300);
    fill_id = u_l2.request_ids[u_l2.request_ids.size() - 1];
    fill_cycle[fill_id] = -1;
    step_core(20);

    fall              = -1;
    rise              = -1;
    released          = -1;
    waited            = 0;
    reg_request_cycle = -1;
    fork
      reg_write(REG_CTRL, 32'd1);
      begin
        while (rise < 0 && waited < 3000) begin
          if (fall < 0 && reg_request_cycle >= 0 && !seq_req_ready) begin
            fall = cycle;
            send(request(2, 0, 4'b0010, 0, index));
          end else if (fall >= 0 && seq_req_ready) begin
            rise = cycle;
          end
          if (released < 0 &&
              ((target >= -2 && fall >= 0 && cycle >= fall + 2 + target) ||
               (target < -2 && reg_request_cycle >= 0 && cycle >= reg_request_cycle + latency + 2 + target))) begin
            u_l2.fill_release[fill_id] = 1'b1;
            released = cycle;
          end
          step_core(1);
          waited++;
        end
        first_fill                 = fill_cycle[fill_id];
        u_l2.fill_release[fill_id] = 1'b1;
        u_l2.fill_hold             = 1'b0;
      end
    join
    drain();

    reached = 100;
    if (fall < 0 || rise < 0) begin
      fail("clear while a fill's write slots are in flight: seq_req_ready showed no drain");
    end else begin
      latency = int'(fall - reg_request_cycle);
      if (first_fill >= 0) begin
        reached = int'(first_fill + 3 - rise);
      end
    end
    if (u_l2.requests_for(line) != fetched + 2) begin
      fail($sformatf("clear while a fill's write slots are in flight (fill won %0d cycles from the clear): line of index %0d fetched %0d times, expected twice",
                     reached, index, u_l2.requests_for(line) - fetched));
    end

    // the entry allocated after the clear installs the line
    send(request(2, 0, 4'b0100, 0, 0, index));
    drain();
    if (u_l2.requests_for(line) != fetched + 2) begin
      fail($sformatf("clear while a fill's write slots are in flight (fill won %0d cycles from the clear): line of index %0d missed after its new fill",
                     reached, index));
    end
    $display("clear while a fill's write slots are in flight: fill won %0d cycles from the clear", reached);
  endtask

  task automatic test_wrap();
    int          indices[$];
    int          fetch_counts[$];
    logic [31:0] value;
    longint      requests_before;

    u_l2.fill_delay_min = 40;
    u_l2.fill_delay_max = 160;
    u_mmu.delay_min     = 20;
    u_mmu.delay_max     = 60;
    bind_pointer(2, base_of(2, 0));
    write_layout(0, 2, 0, DESC_WORD);
    for (int line = 0; line < 8; line++) begin
      indices.push_back(desc_index(0, line, line % 4, 0));
      send(request(2, 0, 4'b0001, desc_index(0, line, line % 4, 0)));
    end
    drain();

    // Sixteen rebinds to the same base run with lookups and misses in
    // flight. The old lines are looked up only before the last rebind starts.
    for (int rebind = 1; rebind <= 16; rebind++) begin
      fork
        bind_pointer(2, base_of(2, 0));
        traffic(2, 30, rebind % 12 + 1, rebind < 16);
      join
      while (u_seq.queued() > 0) begin
        step_core(1);
      end
      if (rebind == 15) begin
        value = 32'd0;
        reg_read(ptr_hi_addr(2), value);
        if (value[27:24] != 4'd0) begin
          fail($sformatf("generation after fifteen rebinds is %0d, expected 0", value[27:24]));
        end
      end
    end
    drain();
    settle_l2();
    foreach (indices[entry]) begin
      fetch_counts.push_back(u_l2.requests_for(line_of(desc_daddr(2, 0, indices[entry]))));
    end
    foreach (indices[entry]) begin
      send(request(2, 0, 4'b0001, indices[entry]));
    end
    drain();
    check_refetched(2, 0, indices, fetch_counts, "after the generation wrap");

    // register-requested clear with misses outstanding
    indices.delete();
    fetch_counts.delete();
    for (int line = 0; line < 8; line++) begin
      indices.push_back(desc_index(0, 8 + line, line % 4, 1));
      send(request(2, 0, 4'b0001, desc_index(0, 8 + line, line % 4, 1)));
    end
    drain();
    for (int line = 0; line < 8; line++) begin
      send(request(2, 0, 4'b0001, indices[line]));
    end
    drain();
    fork
      traffic(2, 60, 13, 1'b0);
      begin
        step_core(30);
        reg_write(REG_CTRL, 32'd1);
      end
    join
    drain();
    settle_l2();
    foreach (indices[entry]) begin
      fetch_counts.push_back(u_l2.requests_for(line_of(desc_daddr(2, 0, indices[entry]))));
    end
    foreach (indices[entry]) begin
      send(request(2, 0, 4'b0001, indices[entry]));
    end
    drain();
    check_refetched(2, 0, indices, fetch_counts, "after the register clear");
    reg_check(REG_CTRL, 32'd0);

    // entries that wait for L2 at a clear answer their own lookups but take
    // no lookup that comes after the clear
    indices.delete();
    for (int line = 0; line < 4; line++) begin
      indices.push_back(desc_index(14, 20 + line, line, 0));
    end
    settle_l2();
    requests_before = u_l2.requests;
    u_l2.fill_hold  = 1'b1;
    foreach (indices[entry]) begin
      send(request(2, 0, 4'b0001, indices[entry]));
    end
    wait_l2_requests(requests_before + 4, 300);
    reg_write(REG_CTRL, 32'd1);
    foreach (indices[entry]) begin
      send(request(2, 0, 4'b0010, 0, indices[entry]));
    end
    wait_l2_requests(requests_before + 8, 300);
    u_l2.fill_hold = 1'b0;
    drain();
    foreach (indices[entry]) begin
      send(request(2, 0, 4'b0100, 0, 0, indices[entry]));
    end
    drain();
    foreach (indices[entry]) begin
      if (u_l2.requests_for(line_of(desc_daddr(2, 0, indices[entry]))) != 2) begin
        fail($sformatf("line of index %0d was fetched %0d times around a clear, expected twice",
                       indices[entry], u_l2.requests_for(line_of(desc_daddr(2, 0, indices[entry])))));
      end
    end

    // clear while a fill's write slots are in flight
    // The fill of a lone miss wins the port from three cycles before the
    // clear to one cycle after it. Each offset must be met at least once.
    begin
      int targets[$];
      int latency;
      int line;

      targets = '{-2, -1, 0, 1, -3};
      latency = 4;
      line    = 0;
      u_l2.fill_delay_min       = 0;
      u_l2.fill_delay_max       = 0;
      u_l2.long_credit_permille = 0;
      foreach (targets[entry]) begin
        int reached;
        reached = targets[entry] - 100;
        for (int attempt = 0; attempt < 4 && reached != targets[entry]; attempt++) begin
          clear_against_fill(targets[entry], desc_index(15, line % 32, 1, 0), latency, reached);
          line++;
        end
        if (reached != targets[entry]) begin
          fail($sformatf("clear while a fill's write slots are in flight: no fill won the port %0d cycles from the clear",
                         targets[entry]));
        end
      end
      u_l2.long_credit_permille = 100;
    end
  endtask

  // ==========================================================================
  // 6  Errors and the walk vectors
  // ==========================================================================
  task automatic test_errors();
    longint requests_before;

    u_l2.fill_delay_min = 5;
    u_l2.fill_delay_max = 30;
    bind_pointer(1, base_of(1, 0));
    write_layout(0, 1, 0, DESC_WORD);
    write_layout(0, 1, 1, {4'd0, 12'd100, 16'd32, 32'd0});
    write_layout(0, 1, 2, {TYPE_DESCRIPTOR, 12'd10, 16'd32, 32'd0});
    write_layout(0, 1, 3, {TYPE_DESCRIPTOR, 12'd0, 16'd32, 32'd0});
    write_layout(0, 1, 4, {4'd15, 12'd4095, 16'hFFFF, 32'hFFFF_FFE0});
    write_layout(1, 0, 0, DESC_WORD);
    write_layout(1, 0, 1, {4'd0, 12'd100, 16'd32, 32'd0});
    warm(1, 0, 0, 0, 3);
    send(request(1, 2, 4'b1111, 0, 2, 4, 6));
    send(request(1, 2, 4'b0001, 8));
    drain();

    // errors need no cache access and keep the hit timing
    u_score.exact_mode = 1'b1;
    requests_before = u_l2.requests;
    send(request(8, 0, 4'b1111, 0, 1, 2, 3));
    send(request(8, 1, 4'b1010, 0, 200, 0, 7));
    send(request(1, 1, 4'b1111, 0, 99, 100, 65535));
    send(request(1, 2, 4'b1111, 9, 10, 65535, 0));
    send(request(1, 3, 4'b0101, 0, 0, 1, 0), 3);
    send(request(1, 0, 4'b1100, 0, 0, 4095, 4096));
    send(request(1, 0, 4'b1111, desc_index(0, 0, 0, 0), desc_index(0, 1, 1, 0), 4095, 65535));
    for (int entry = 0; entry < 40; entry++) begin
      send(request(pick(0, 1) == 0 ? 8 : 1, pick(1, 3), 4'(pick(1, 15)), pick(0, 20), pick(0, 20),
                   pick(0, 20), pick(0, 20)), pick(0, 2));
    end
    drain();
    u_score.exact_mode = 1'b0;
    if (u_l2.requests != requests_before) begin
      fail("requests that only return errors reached L2");
    end

    // largest offset, stride and index, and the 46-bit wrap of the sum
    bind_pointer(12, 46'h3FFF_FFFF_FF00);
    write_layout(1, 4, 4, {4'd15, 12'd4095, 16'hFFFF, 32'hFFFF_FFE0});
    write_layout(1, 4, 5, {TYPE_DESCRIPTOR, 12'd4095, 16'd32, 32'hFFFF_FFE0});
    send(request(12, 4, 4'b1111, 0, 1, 4094, 2047));
    send(request(12, 5, 4'b1111, 0, 255, 256, 4094));
    send(request(1, 4, 4'b1111, 4094, 1, 4095, 3000));
    drain();

    // MMU fault on a rebind, then bound again
    bind_pointer(10, base_of(10, 0));
    write_layout(1, 2, 0, DESC_WORD);
    send(spread(10, 0, 0, 1, 0, 0));
    drain();
    bind_pointer(10, base_of(10, 1), 1'b1);
    reg_check(ptr_hi_addr(10), pointer_hi_value(PTR_FAULTED, 4'd1, vbase_for(10, base_of(10, 1))));
    send(spread(10, 0, 0, 1, 0, 0));
    send(spread(10, 0, 0, 2, 1, 1));
    drain();
    bind_pointer(10, base_of(10, 2));
    send(spread(10, 0, 0, 1, 0, 0));
    drain();

    // translating from empty
    write_layout(1, 3, 0, DESC_WORD);
    u_mmu.hold = 1'b1;
    fork
      bind_pointer(11, base_of(11, 0));
      begin
        longint seen;
        seen = u_mmu.requests;
        while (u_mmu.requests == seen) begin
          step_core(1);
        end
        for (int entry = 0; entry < 30; entry++) begin
          send(spread(11, 0, 0, entry % 8, 0, entry % 4));
        end
        drain();
        u_mmu.hold = 1'b0;
      end
    join
    send(spread(11, 0, 0, 0, 0, 0));
    drain();

    run_vectors();
  endtask

  // Each vector is driven through the ports on its own lane: the pointer is
  // brought to the vector's state, the layout word written to a binding of
  // that set, and the request sent with the index.
  task automatic run_vectors();
    int          count;
    int          bound_pointer [3];
    logic [45:0] bound_base [3];
    logic        bound_valid [3];
    int          translating[$];
    int          slot;

    bound_pointer[0] = 4;
    bound_pointer[1] = 5;
    bound_pointer[2] = 6;
    for (int entry = 0; entry < 3; entry++) begin
      bound_valid[entry] = 1'b0;
      bound_base[entry]  = '0;
    end
    u_vectors.load(vector_path, count);
    if (count <= 0) begin
      return;
    end
    $display("walk vectors: %0d read from %s", count, vector_path);
    u_mmu.delay_min = 2;
    u_mmu.delay_max = 4;
    bind_pointer(7, base_of(7, 0), 1'b1);

    slot = 0;
    for (int vector = 0; vector < count; vector++) begin
      int        pointer;
      int        lane;
      int        binding;
      seq_item_t item;

      case (u_vectors.state[vector])
        PTR_EMPTY:       pointer = 15;
        PTR_BOUND: begin
          int choice;
          choice = vector % 3;
          pointer = bound_pointer[choice];
          if (!bound_valid[choice] || bound_base[choice] != u_vectors.pbase[vector]) begin
            drain();
            bind_pointer(pointer, u_vectors.pbase[vector]);
            bound_valid[choice] = 1'b1;
            bound_base[choice]  = u_vectors.pbase[vector];
          end
        end
        PTR_FAULTED:     pointer = 7;
        default: begin
          translating.push_back(vector);
          continue;
        end
      endcase

      binding = slot % 16;
      slot++;
      while (u_score.outstanding_for(pointer >> 3, pointer % 8, binding) > 0 ||
             u_seq.queued() > 0) begin
        step_core(1);
      end
      write_layout(pointer >> 3, pointer % 8, binding, u_vectors.word[vector]);
      lane                   = vector % 4;
      item                   = '0;
      item.req               = request(pointer, binding, 4'(1 << lane), 0, 0, 0, 0);
      item.req.index[lane]   = u_vectors.index[vector];
      item.tag               = 50000 + vector;
      item.check             = 1'b1;
      item.check_lane        = 2'(lane);
      item.check_status      = u_vectors.status[vector];
      item.check_daddr       = u_vectors.daddr[vector];
      u_seq.push(item);
    end
    drain();

    // translating vectors in groups of sixteen bindings of one empty set
    while (translating.size() > 0) begin
      int group[$];
      while (translating.size() > 0 && group.size() < 16) begin
        group.push_back(translating.pop_front());
      end
      foreach (group[entry]) begin
        write_layout(1, 5, entry, u_vectors.word[group[entry]]);
      end
      u_mmu.hold = 1'b1;
      fork
        bind_pointer(13, base_of(13, 0), 1'b1);
        begin
          longint seen;
          seen = u_mmu.requests;
          while (u_mmu.requests == seen) begin
            step_core(1);
          end
          foreach (group[entry]) begin
            seq_item_t item;
            int        lane;
            lane                 = group[entry] % 4;
            item                 = '0;
            item.req             = request(13, entry, 4'(1 << lane), 0, 0, 0, 0);
            item.req.index[lane] = u_vectors.index[group[entry]];
            item.tag             = 50000 + group[entry];
            item.check           = 1'b1;
            item.check_lane      = 2'(lane);
            item.check_status    = u_vectors.status[group[entry]];
            item.check_daddr     = u_vectors.daddr[group[entry]];
            u_seq.push(item);
          end
          drain();
          u_mmu.hold = 1'b0;
        end
      join
    end
  endtask

  // ==========================================================================
  // 7  L2 credits, full fill buffer and replay
  // ==========================================================================
  task automatic wait_returned(int tag, int limit = 2000);
    int waited;
    waited = 0;
    while (u_score.lane_latency(tag, 0) < 0 && waited < limit) begin
      step_core(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("lookup with tag %0d did not return within %0d cycles", tag, limit));
    end
  endtask

  // Each bank sends its misses to L2 in allocation order. With no credit
  // left, the entries of one bank are freed one at a time and allocated
  // again, so that the allocation order differs from the entry numbers.
  // The fills of the new misses then come back to back in yet another order.
  task automatic check_miss_order(int bank);
    int          other;
    int          first_index [4];
    int          second_index [4];
    logic [3:0]  first_id [4];
    logic [3:0]  second_id [4];
    int          free_order [4];
    int          fill_order [4];
    int          logged;
    int          found;
    longint      requests_before;

    other      = (bank + 1) % 4;
    free_order = '{2, 0, 3, 1};
    fill_order = '{3, 1, 2, 0};
    settle_l2();
    u_l2.fill_delay_min       = 0;
    u_l2.fill_delay_max       = 0;
    u_l2.credit_delay_min     = 1;
    u_l2.credit_delay_max     = 4;
    u_l2.long_credit_permille = 0;
    u_l2.fill_hold            = 1'b1;
    u_l2.credit_hold          = 1'b1;
    u_l2.fill_release         = '0;

    // every entry of the bank waits for its fill
    requests_before = u_l2.requests;
    logged          = u_l2.request_ids.size();
    for (int entry = 0; entry < 4; entry++) begin
      first_index[entry] = desc_index(9, 24 + entry, bank, 0);
      send(request(0, 0, 4'b0001, first_index[entry]), 0, 700 + 10 * bank + entry);
    end
    wait_l2_requests(requests_before + 4, 300);
    for (int entry = 0; entry < 4; entry++) begin
      found = 0;
      for (int slot = logged; slot < u_l2.request_ids.size(); slot++) begin
        if (u_l2.request_lines[slot] == line_of(desc_daddr(0, 0, first_index[entry]))) begin
          first_id[entry] = u_l2.request_ids[slot];
          found++;
        end
      end
      if (found != 1) begin
        fail($sformatf("bank %0d: line of index %0d was requested %0d times, expected once",
                       bank, first_index[entry], found));
        first_id[entry] = 4'(4 * bank + entry);
      end
    end

    // the other credits go to misses of the next bank, whose fills return
    for (int entry = 0; entry < 4; entry++) begin
      send(request(0, 0, 4'b0001, desc_index(11, 24 + entry, other, 0)));
    end
    wait_l2_requests(requests_before + L2_CREDITS, 300);
    u_l2.fill_release = 16'hF << (4 * other);
    for (int waited = 0; waited < 2000 && u_score.outstanding_count > 4; waited++) begin
      step_core(1);
    end
    if (u_score.outstanding_count > 4) begin
      fail($sformatf("bank %0d: the misses of bank %0d were not answered", bank, other));
    end

    // free one entry, allocate it again
    for (int step = 0; step < 4; step++) begin
      int entry;
      entry              = free_order[step];
      second_index[step] = desc_index(10, 28 + step, bank, 1);
      u_l2.fill_release[first_id[entry]] = 1'b1;
      wait_returned(700 + 10 * bank + entry);
      send(request(0, 0, 4'b0010, 0, second_index[step]), 0, 750 + 10 * bank + step);
      step_core(30);
    end
    if (u_l2.requests != requests_before + L2_CREDITS) begin
      fail($sformatf("bank %0d: %0d L2 requests went out with no credit left",
                     bank, u_l2.requests - requests_before - L2_CREDITS));
    end

    // credits back: the requests leave in allocation order
    logged = u_l2.request_ids.size();
    u_l2.credit_hold = 1'b0;
    wait_l2_requests(requests_before + L2_CREDITS + 4, 300);
    for (int step = 0; step < 4; step++) begin
      logic [44:0] expected;
      expected = line_of(desc_daddr(0, 0, second_index[step]));
      if (logged + step >= u_l2.request_ids.size()) begin
        fail($sformatf("bank %0d: miss %0d of the allocation order never reached L2", bank, step));
      end else if (u_l2.request_lines[logged + step] != expected) begin
        fail($sformatf("bank %0d: L2 request %0d of the bank is line 0x%012h, expected line 0x%012h in allocation order",
                       bank, step, {u_l2.request_lines[logged + step], 6'd0}, {expected, 6'd0}));
      end
      second_id[step] = u_l2.request_ids[logged + step];
    end

    // fills back to back, out of order
    foreach (fill_order[step]) begin
      u_l2.fill_release[second_id[fill_order[step]]] = 1'b1;
      step_core(1);
    end
    drain();
    u_l2.fill_hold    = 1'b0;
    u_l2.fill_release = '0;

    // all eight lines are installed
    requests_before = u_l2.requests;
    for (int entry = 0; entry < 4; entry++) begin
      send(request(0, 0, 4'b0100, 0, 0, first_index[entry]));
      send(request(0, 0, 4'b1000, 0, 0, 0, second_index[entry]));
    end
    drain();
    if (u_l2.requests != requests_before) begin
      fail($sformatf("bank %0d: %0d of eight filled lines were fetched again",
                     bank, u_l2.requests - requests_before));
    end
  endtask

  // The L2 arbiter grants the banks in turn (specification, section 4.5).
  // With every credit spent, misses wait in all four banks, and the credits
  // come back one at a time, far enough apart that a granted bank shows its
  // next miss before the next credit. Each credit must go to the first bank
  // with a waiting miss after the bank granted last, in the order 0, 1, 2,
  // 3, 0. The banks wait with different numbers of misses, so that the turn
  // also passes over a bank that has none left.
  task automatic check_bank_turns();
    int          waiting [4];
    int          left [4];
    int          total;
    int          last_bank;
    int          expected_bank;
    int          logged;
    string       seen;
    string       wanted;
    longint      requests_before;

    waiting = '{3, 1, 3, 2};
    settle_l2();
    u_l2.fill_delay_min       = 2;
    u_l2.fill_delay_max       = 6;
    u_l2.credit_delay_min     = 1;
    u_l2.credit_delay_max     = 4;
    u_l2.long_credit_permille = 0;
    u_l2.fill_hold            = 1'b0;
    u_l2.credit_hold          = 1'b1;
    u_l2.credit_release       = 0;

    // every credit spent on misses whose fills come back
    requests_before = u_l2.requests;
    for (int entry = 0; entry < L2_CREDITS; entry++) begin
      send(request(0, 0, 4'b0001, desc_index(6, entry / 4, entry % 4, 0)));
    end
    drain();
    if (u_l2.requests != requests_before + L2_CREDITS) begin
      fail($sformatf("bank turns: %0d L2 requests for %0d misses with %0d credits",
                     u_l2.requests - requests_before, L2_CREDITS, L2_CREDITS));
    end

    // misses wait in every bank
    total = 0;
    for (int round = 0; round < 4; round++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (round < waiting[bank]) begin
          send(request(0, 0, 4'b0001, desc_index(7, 8 + round, bank, 0)));
          total++;
        end
      end
    end
    step_core(100);
    if (u_l2.requests != requests_before + L2_CREDITS) begin
      fail($sformatf("bank turns: %0d L2 requests went out with no credit left",
                     u_l2.requests - requests_before - L2_CREDITS));
    end

    // one credit at a time
    last_bank = int'(u_l2.request_ids[u_l2.request_ids.size() - 1][3:2]);
    logged    = u_l2.request_ids.size();
    for (int turn = 0; turn < total; turn++) begin
      u_l2.credit_release = 1;
      wait_l2_requests(requests_before + L2_CREDITS + turn + 1, 100);
      step_core(20);
    end
    if (u_l2.requests != requests_before + L2_CREDITS + total) begin
      fail($sformatf("bank turns: %0d L2 requests on %0d returned credits, expected %0d",
                     u_l2.requests - requests_before - L2_CREDITS, total, total));
    end else begin
      left   = waiting;
      seen   = "";
      wanted = "";
      for (int turn = 0; turn < total; turn++) begin
        expected_bank = -1;
        for (int step = 1; step <= 4 && expected_bank < 0; step++) begin
          if (left[(last_bank + step) % 4] > 0) begin
            expected_bank = (last_bank + step) % 4;
          end
        end
        left[expected_bank]--;
        last_bank = expected_bank;
        seen      = {seen, $sformatf(" %0d", u_l2.request_ids[logged + turn][3:2])};
        wanted    = {wanted, $sformatf(" %0d", expected_bank)};
      end
      if (seen != wanted) begin
        fail($sformatf("bank turns: L2 requests went to banks%s, expected banks%s", seen, wanted));
      end else begin
        $display("bench: bank turns:%s", seen);
      end
    end
    u_l2.credit_hold = 1'b0;
    drain();
  endtask

  task automatic test_credits();
    longint requests_before;

    u_l2.fill_delay_min = 5;
    u_l2.fill_delay_max = 10;
    bind_pointer(0, base_of(0, 0));
    write_layout(0, 0, 0, DESC_WORD);
    warm(0, 0, 0, 0, 15);

    // credits exhausted
    settle_l2();
    u_l2.credit_hold = 1'b1;
    requests_before = u_l2.requests;
    for (int entry = 0; entry < 12; entry++) begin
      int lane;
      lane = entry % 4;
      send(request(0, 0, 4'(1 << lane), desc_index(1, 8 + entry / 4, entry % 4, 0),
                   desc_index(1, 8 + entry / 4, entry % 4, 0), desc_index(1, 8 + entry / 4, entry % 4, 0),
                   desc_index(1, 8 + entry / 4, entry % 4, 0)));
    end
    step_core(400);
    if (u_l2.requests - requests_before != L2_CREDITS) begin
      fail($sformatf("%0d L2 requests with the credits held, expected %0d", u_l2.requests - requests_before, L2_CREDITS));
    end
    u_l2.credit_hold = 1'b0;
    drain();
    if (u_l2.requests - requests_before != 12) begin
      fail($sformatf("%0d L2 requests for twelve misses", u_l2.requests - requests_before));
    end

    // eight misses in bank 1 with their fills held
    u_l2.fill_hold = 1'b1;
    for (int entry = 0; entry < 8; entry++) begin
      send(request(0, 0, 4'b0100, 0, 0, desc_index(2, entry, 1, entry % 2), 0));
    end
    step_core(300);
    u_l2.fill_hold = 1'b0;
    drain();

    // replayed lookups of bank 1 against hits of bank 2, both on lane 2
    u_l2.fill_hold = 1'b1;
    for (int entry = 0; entry < 7; entry++) begin
      send(request(0, 0, 4'b1111, desc_index(0, entry, 0, 0), desc_index(0, entry, 2, 0),
                   desc_index(3, entry, 1, 0), desc_index(0, entry, 3, 0)));
    end
    step_core(150);
    u_l2.fill_hold = 1'b0;
    for (int entry = 0; entry < 300; entry++) begin
      send(request(0, 0, 4'b1111, desc_index(0, entry % 16, 0, 0), desc_index(0, entry % 16, 1, 0),
                   desc_index(0, entry % 16, 2, 1), desc_index(0, entry % 16, 3, 0)));
    end
    drain();

    // credits that return after the array went idle
    settle_l2();
    u_l2.credit_hold = 1'b1;
    requests_before = u_l2.requests;
    for (int entry = 0; entry < 8; entry++) begin
      send(request(0, 0, 4'b0001, desc_index(4, 8 + entry / 4, entry % 4, 0)));
    end
    drain();
    step_core(1500);
    u_l2.credit_hold = 1'b0;
    step_core(300);
    u_l2.credit_hold = 1'b1;
    u_l2.fill_hold   = 1'b1;
    requests_before = u_l2.requests;
    for (int entry = 0; entry < 8; entry++) begin
      send(request(0, 0, 4'b0001, desc_index(5, 8 + entry / 4, entry % 4, 0)));
    end
    step_core(200);
    if (u_l2.requests - requests_before != L2_CREDITS) begin
      fail($sformatf("after idle, %0d L2 requests went out on %0d returned credits",
                     u_l2.requests - requests_before, L2_CREDITS));
    end
    u_l2.credit_hold = 1'b0;
    u_l2.fill_hold   = 1'b0;
    drain();

    // allocation order of the misses of each bank
    for (int bank = 0; bank < 4; bank++) begin
      check_miss_order(bank);
    end

    // banks granted in turn
    check_bank_turns();
  endtask

  // ==========================================================================
  // 8  Register port
  // ==========================================================================
  task automatic test_regport();
    logic [63:0] words [64];
    logic [31:0] value;

    // reset values
    for (int pointer = 0; pointer < 16; pointer++) begin
      reg_check(ptr_lo_addr(pointer), 32'd0);
      reg_check(ptr_hi_addr(pointer), 32'd0);
    end
    reg_check(REG_CTRL, 32'd0);

    // every pointer, one of them faulted
    for (int pointer = 0; pointer < 16; pointer++) begin
      logic [45:0] base;
      base = base_of(pointer, 0) ^ (46'(pointer) << 5) ^ (46'h1555 << 27);
      bind_pointer(pointer, base, pointer == 12);
    end
    for (int pointer = 0; pointer < 16; pointer++) begin
      logic [45:0] base;
      logic [43:0] vbase;
      base  = base_of(pointer, 0) ^ (46'(pointer) << 5) ^ (46'h1555 << 27);
      vbase = vbase_for(pointer, base);
      reg_check(ptr_lo_addr(pointer), {vbase[26:0], 5'd0});
      reg_check(ptr_hi_addr(pointer), pointer_hi_value(pointer == 12 ? PTR_FAULTED : PTR_BOUND,
                                                        pointer == 12 ? 4'd0 : 4'd1, vbase));
    end

    // a staged low half does not read back before its high half
    reg_write(ptr_lo_addr(4), 32'hFFFF_FFE0);
    value = {27'(vbase_for(4, base_of(4, 0) ^ (46'd4 << 5) ^ (46'h1555 << 27))), 5'd0};
    reg_check(ptr_lo_addr(4), value);

    // layout words of both bind points, every set, four bindings each
    for (int entry = 0; entry < 64; entry++) begin
      words[entry] = next_random(random_state);
      if (entry % 5 == 0) begin
        words[entry] = 64'hFFFF_FFFF_FFFF_FFFF;
      end
      write_layout(entry / 32, (entry / 4) % 8, (entry % 4) * 5, words[entry]);
    end
    for (int entry = 0; entry < 64; entry++) begin
      reg_check(layout_addr(entry / 32, (entry / 4) % 8, (entry % 4) * 5, 0), words[entry][31:0]);
      reg_check(layout_addr(entry / 32, (entry / 4) % 8, (entry % 4) * 5, 1), words[entry][63:32]);
    end

    // the staged low half commits with whichever high half follows
    write_layout(0, 2, 3, 64'h0000_0000_0000_0000);
    write_layout(1, 6, 11, 64'hFFFF_FFFF_FFFF_FFFF);
    reg_write(layout_addr(0, 2, 3, 0), 32'h1234_5678);
    reg_check(layout_addr(0, 2, 3, 0), 32'd0);
    reg_write(layout_addr(1, 6, 11, 1), 32'h9ABC_DEF0);
    reg_check(layout_addr(1, 6, 11, 0), 32'h1234_5678);
    reg_check(layout_addr(1, 6, 11, 1), 32'h9ABC_DEF0);
    reg_check(layout_addr(0, 2, 3, 1), 32'd0);

    // addresses outside the map
    reg_write(12'h001, 32'hDEAD_BEEF);
    reg_write(12'h00F, 32'hDEAD_BEEF);
    reg_write(12'h030, 32'hDEAD_BEEF);
    reg_write(12'h3FF, 32'hDEAD_BEEF);
    reg_write(12'h600, 32'hDEAD_BEEF);
    reg_write(12'hFFF, 32'hDEAD_BEEF);
    reg_check(12'h001, 32'd0);
    reg_check(12'h00F, 32'd0);
    reg_check(12'h030, 32'd0);
    reg_check(12'h3FF, 32'd0);
    reg_check(12'h600, 32'd0);
    reg_check(12'hFFF, 32'd0);
    reg_check(layout_addr(0, 0, 0, 0), words[0][31:0]);
    reg_check(ptr_hi_addr(0), pointer_hi_value(PTR_BOUND, 4'd1,
                                               vbase_for(0, base_of(0, 0) ^ (46'h1555 << 27))));

    // clear request
    reg_write(REG_CTRL, 32'd1);
    reg_write(REG_CTRL, 32'd0);
    reg_check(REG_CTRL, 32'd0);

    // layout accesses against walker reads of the same two memories
    bind_pointer(0, base_of(0, 0));
    bind_pointer(8, base_of(8, 0));
    write_layout(0, 0, 1, DESC_WORD);
    write_layout(1, 0, 1, DESC_WORD);
    warm(0, 1, 0, 0, 7);
    warm(8, 1, 0, 0, 7);
    fork
      begin
        for (int entry = 0; entry < 2000; entry++) begin
          send(spread(entry % 2 == 0 ? 0 : 8, 1, 0, pick(0, 7), pick(0, 1), pick(0, 3)), pick(0, 1));
        end
        drain();
      end
      begin
        for (int entry = 0; entry < 20; entry++) begin
          write_layout(entry % 2, pick(0, 7), 7, next_random(random_state));
          reg_check(layout_addr(entry % 2, 0, 1, entry % 2), DESC_WORD[32 * (entry % 2) +: 32]);
          value = 32'd0;
          reg_read(layout_addr(1 - entry % 2, pick(0, 7), 7, pick(0, 1)), value);
        end
      end
    join
    drain();

    // two replays behind a register clear
    // Six lookups to one line of bank 3 meet a waiting list of four, so two
    // wait for replay while a clear is requested. The clear drains only
    // after both have been replayed, which needs the one freeing event of
    // the entry to release both.
    begin
      int     index;
      longint requests_before;
      longint released;
      longint cleared;
      int     waited;

      index               = desc_index(6, 12, 3, 0);
      u_l2.fill_delay_min = 0;
      u_l2.fill_delay_max = 0;
      settle_l2();
      requests_before     = u_l2.requests;
      u_l2.fill_hold      = 1'b1;
      send(request(0, 1, 4'b1111, index, index | 1, index, index | 1), 0, 940);
      send(request(0, 1, 4'b0011, index | 1, index), 0, 941);
      wait_l2_requests(requests_before + 1, 300);
      step_core(30);
      released = -1;
      cleared  = -1;
      fork
        begin
          reg_write(REG_CTRL, 32'd1);
          cleared = cycle;
        end
        begin
          step_core(400);
          released       = cycle;
          u_l2.fill_hold = 1'b0;
          waited         = 0;
          while (cleared < 0 && waited < 3000) begin
            step_core(1);
            waited++;
          end
          if (cleared < 0) begin
            fail($sformatf("two replays behind a register clear: the clear was not acknowledged %0d cycles after the fill, with %0d lookups outstanding",
                           waited, u_score.outstanding_count));
          end
        end
      join
      drain();
      if (cleared >= 0 && cleared < released) begin
        fail("two replays behind a register clear: the clear did not wait for the queued lookups");
      end
      if (u_score.lane_return(941, 0) < 0 || u_score.lane_return(941, 1) < 0) begin
        fail("two replays behind a register clear: a replayed lookup was not answered");
      end
      if (u_l2.requests != requests_before + 1) begin
        fail($sformatf("two replays behind a register clear: %0d L2 requests for six lookups to one line",
                       u_l2.requests - requests_before));
      end
      $display("two replays behind a register clear: fill in cycle %0d, clear acknowledged in cycle %0d",
               released, cleared);
    end
  endtask

  // ==========================================================================
  // 9  Core reset alone, in traffic and while idle
  // ==========================================================================
  task automatic test_core_reset();
    int          indices[$];
    int          fetch_counts[$];

    u_l2.fill_delay_min       = 30;
    u_l2.fill_delay_max       = 200;
    u_l2.long_credit_permille = 300;
    bind_pointer(0, base_of(0, 0));
    bind_pointer(9, base_of(9, 0));
    write_layout(0, 0, 0, DESC_WORD);
    write_layout(1, 1, 0, DESC_WORD);
    warm(0, 0, 0, 0, 7);
    for (int line = 0; line < 8; line++) begin
      indices.push_back(desc_index(0, line, line % 4, line % 2));
    end

    // reset in the middle of hits, misses, fills and credits
    for (int entry = 0; entry < 300; entry++) begin
      request_t req;
      req = spread(entry % 2 == 0 ? 0 : 9, 0, entry % 2 == 0 ? 0 : 1, entry % 8, entry % 2, entry % 4);
      if (pick(0, 3) == 0) begin
        req.index[pick(0, 3)] = 16'(desc_index(pick(2, 6), pick(8, 31), pick(0, 3), 0));
      end
      send(req, pick(0, 1));
    end
    wait_accepted(u_seq.accepted + 150);
    fork
      core_reset(12);
      begin
        @(posedge rst_n);
        reg_check(ptr_hi_addr(0), 32'd0);
      end
      begin
        @(negedge rst_n);
        @(posedge rst_n);
        send(spread(0, 0, 0, 0, 0, 0));
      end
    join
    drain();

    // The pointer is empty after the reset. Bound again at generation 1, it
    // must fetch its old lines again.
    foreach (indices[entry]) begin
      fetch_counts.push_back(u_l2.requests_for(line_of(desc_daddr(0, 0, indices[entry]))));
    end
    bind_pointer(0, base_of(0, 0));
    reg_check(ptr_hi_addr(0), pointer_hi_value(PTR_BOUND, 4'd1, vbase_for(0, base_of(0, 0))));
    foreach (indices[entry]) begin
      send(request(0, 0, 4'b0001, indices[entry]));
    end
    drain();
    check_refetched(0, 0, indices, fetch_counts, "after a core reset in traffic");
    check_replacement(0, 1, 30, 24, "replacement after a core reset");

    // reset while idle with every root gate closed
    warm(0, 0, 0, 0, 7);
    settle_l2();
    step_core(1500);
    core_reset(10);
    send(spread(0, 0, 0, 1, 0, 1));
    drain();
    fetch_counts.delete();
    foreach (indices[entry]) begin
      fetch_counts.push_back(u_l2.requests_for(line_of(desc_daddr(0, 0, indices[entry]))));
    end
    bind_pointer(0, base_of(0, 0));
    foreach (indices[entry]) begin
      send(request(0, 0, 4'b0001, indices[entry]));
    end
    drain();
    check_refetched(0, 0, indices, fetch_counts, "after a core reset while idle");
  endtask

  // ==========================================================================
  // 10  clk_reg reset alone
  // ==========================================================================
  task automatic test_reg_reset();
    logic [31:0] value;
    logic        done;
    logic [43:0] old_vbase;
    logic [43:0] new_vbase;
    longint      seen;

    u_l2.fill_delay_min = 10;
    u_l2.fill_delay_max = 40;
    bind_pointer(1, base_of(1, 0));
    bind_pointer(4, base_of(4, 0));
    write_layout(0, 1, 0, DESC_WORD);
    write_layout(0, 4, 0, DESC_WORD);
    warm(1, 0, 0, 0, 7);
    warm(4, 0, 0, 0, 3);
    old_vbase = vbase_for(1, base_of(1, 0));
    new_vbase = vbase_for(4, base_of(4, 1));
    u_mmu.map(new_vbase, base_of(4, 1), 1'b0);

    fork
      // hits keep flowing while the register side is reset
      begin
        for (int entry = 0; entry < 2500; entry++) begin
          send(spread(1, 0, 0, entry % 8, entry % 2, entry % 4), pick(0, 2));
        end
      end
      begin
        // reset in the middle of a pointer write that waits for the MMU,
        // then a read in the first clk_reg cycle after the reset
        u_mmu.delay_min = 300;
        u_mmu.delay_max = 300;
        reg_write(ptr_lo_addr(4), {new_vbase[26:0], 5'd0});
        seen = u_mmu.requests;
        fork
          reg_access(1'b1, ptr_hi_addr(4), {15'd0, new_vbase[43:27]}, value, done);
          begin
            while (u_mmu.requests == seen) begin
              step_core(1);
            end
            step_core(60);
            reg_reset(3);
          end
        join
        if (done) begin
          fail("the pointer write completed across the register reset");
        end
        reg_access(1'b0, ptr_hi_addr(1), 32'd0, value, done, 1'b1);
        if (!done || value != pointer_hi_value(PTR_BOUND, 4'd1, old_vbase)) begin
          fail($sformatf("read after the register reset returned 0x%08h", value));
        end
        reg_check(ptr_hi_addr(4), pointer_hi_value(PTR_BOUND, 4'd2, new_vbase));
        u_mmu.delay_min = 2;
        u_mmu.delay_max = 6;

        // reset in the middle of a read, then a write at once
        fork
          reg_access(1'b0, ptr_lo_addr(1), 32'd0, value, done);
          begin
            step_reg(1);
            reg_reset(2);
          end
        join
        reg_access(1'b1, layout_addr(0, 4, 9, 0), 32'h0BAD_F00D, value, done, 1'b1);
        reg_write(layout_addr(0, 4, 9, 1), 32'h1000_0020);
        reg_check(layout_addr(0, 4, 9, 0), 32'h0BAD_F00D);

        // reset at each phase of an acknowledged read, so that the old
        // acknowledge can still be high on either side, then a read of a
        // register with another value in the first cycle after it
        for (int phase = 0; phase < 12; phase++) begin
          fork
            reg_access(1'b0, ptr_hi_addr(4), 32'd0, value, done);
            begin
              step_reg(1);
              #(10.0 * phase);
              reg_reset(1 + phase % 2);
            end
          join
          reg_access(1'b0, ptr_lo_addr(1), 32'd0, value, done, 1'b1);
          if (!done || value != {old_vbase[26:0], 5'd0}) begin
            fail($sformatf("read after a register reset at phase %0d returned 0x%08h", phase, value));
          end
        end

        // reset while the port is idle
        step_reg(10);
        reg_reset(4);
        reg_access(1'b0, ptr_lo_addr(1), 32'd0, value, done, 1'b1);
        if (!done || value != {old_vbase[26:0], 5'd0}) begin
          fail($sformatf("read after an idle register reset returned 0x%08h", value));
        end
      end
    join
    drain();

    // the rebind took effect, the cache kept its lines
    for (int entry = 0; entry < 16; entry++) begin
      send(spread(4, 0, 0, entry % 4, 0, entry % 4));
      send(spread(1, 0, 0, entry % 8, 1, entry % 4));
    end
    drain();
  endtask

  // ==========================================================================
  // 11  First request after a long idle, fills and credits after idle
  // ==========================================================================
  task automatic test_idle_wake();
    int     gaps [5];
    longint requests_before;

    gaps[0] = 1500;
    gaps[1] = 400;
    gaps[2] = 60;
    gaps[3] = 12;
    gaps[4] = 2;
    u_l2.fill_delay_min = 10;
    u_l2.fill_delay_max = 30;
    bind_pointer(0, base_of(0, 0));
    write_layout(0, 0, 0, DESC_WORD);
    warm(0, 0, 0, 0, 7);
    settle_l2();

    // the first request after each idle gap returns at the hit latency
    u_score.exact_mode = 1'b1;
    foreach (gaps[entry]) begin
      step_core(gaps[entry]);
      send(spread(0, 0, 0, entry, 0, entry % 4));
      drain();
    end
    for (int bank = 0; bank < 4; bank++) begin
      step_core(300);
      send(request(0, 0, 4'(1 << bank), desc_index(0, bank, bank, 0), desc_index(0, bank, bank, 1),
                   desc_index(0, bank, bank, 0), desc_index(0, bank, bank, 1)));
      drain();
    end
    step_core(500);
    send(request(15, 0, 4'b1111, 0, 1, 2, 3));
    drain();
    u_score.exact_mode = 1'b0;

    // a fill after a long L2 delay with nothing else going on
    u_l2.fill_delay_min       = 1500;
    u_l2.fill_delay_max       = 1500;
    u_l2.credit_delay_min     = 2500;
    u_l2.credit_delay_max     = 2500;
    u_l2.long_credit_permille = 0;
    step_core(300);
    send(request(0, 0, 4'b0100, 0, 0, desc_index(1, 9, 2, 1), 0));
    drain(4000);
    settle_l2(4000);

    // eight misses together after every credit came back in idle
    u_l2.fill_hold   = 1'b1;
    u_l2.credit_hold = 1'b1;
    requests_before  = u_l2.requests;
    for (int entry = 0; entry < 8; entry++) begin
      send(request(0, 0, 4'b0001, desc_index(2, 10 + entry / 4, entry % 4, 0)));
    end
    step_core(200);
    if (u_l2.requests - requests_before != L2_CREDITS) begin
      fail($sformatf("%0d L2 requests after idle, expected %0d", u_l2.requests - requests_before, L2_CREDITS));
    end
    u_l2.fill_delay_min   = 5;
    u_l2.fill_delay_max   = 10;
    u_l2.credit_delay_min = 1;
    u_l2.credit_delay_max = 10;
    u_l2.fill_hold        = 1'b0;
    u_l2.credit_hold      = 1'b0;
    drain();

    // a translation after a long MMU delay with nothing else going on
    u_mmu.delay_min = 1500;
    u_mmu.delay_max = 1500;
    bind_pointer(0, base_of(0, 1));
    u_mmu.delay_min = 2;
    u_mmu.delay_max = 8;
    step_core(400);
    u_score.exact_mode = 1'b1;
    send(request(8, 0, 4'b1111, 0, 1, 2, 3));
    drain();
    u_score.exact_mode = 1'b0;
    send(spread(0, 0, 0, 3, 0, 2));
    drain();
  endtask

  // ==========================================================================
  // 12  Random mix
  // ==========================================================================
  logic        random_active [256];
  logic [63:0] random_words  [256];
  logic        random_done = 1'b0;

  function automatic logic [63:0] random_layout();
    logic [3:0]  kind;
    logic [11:0] count;
    logic [15:0] stride;
    logic [31:0] offset;
    kind   = (pick(0, 9) == 0) ? 4'd0 : 4'(pick(1, 15));
    count  = (pick(0, 7) == 0) ? 12'(pick(0, 4095)) : 12'(pick(1, 64));
    stride = (pick(0, 3) == 0) ? 16'(next_random(random_state)) : 16'(32 * pick(0, 8));
    offset = (pick(0, 3) == 0) ? 32'(next_random(random_state)) : 32'(64 * pick(0, 32));
    return {kind, count, stride, offset};
  endfunction

  task automatic test_random();
    int requests;
    requests = 2500;

    u_seq.reseed(seed);
    u_mmu.reseed(seed);
    u_l2.reseed(seed);
    u_seq.bubble_permille     = 150;
    u_mmu.ready_permille      = 700;
    u_mmu.delay_min           = 2;
    u_mmu.delay_max           = 200;
    u_l2.fill_delay_min       = 3;
    u_l2.fill_delay_max       = 120;
    u_l2.long_credit_permille = 50;

    for (int word = 0; word < 256; word++) begin
      random_active[word] = 1'b0;
      random_words[word]  = '0;
    end
    for (int pointer = 0; pointer < 16; pointer++) begin
      if (pointer % 5 != 4) begin
        bind_pointer(pointer, 46'(next_random(random_state)) & ~46'h7, pick(0, 6) == 0);
      end
      for (int binding = 0; binding < 4; binding++) begin
        int word;
        word = pointer * 16 + binding;
        random_words[word] = random_layout();
        write_layout(pointer >> 3, pointer % 8, binding, random_words[word]);
        random_active[word] = 1'b1;
      end
    end

    fork
      // request generator, a few entries ahead of the driver
      begin
        for (int entry = 0; entry < requests; entry++) begin
          request_t req;
          int       word;
          while (u_seq.queued() > 3) begin
            step_core(1);
          end
          do begin
            word = pick(0, 15) * 16 + pick(0, 3);
          end while (!random_active[word]);
          req = request(word / 16, word % 16, (pick(0, 40) == 0) ? 4'd0 : 4'(pick(1, 15)), 0, 0, 0, 0);
          for (int lane = 0; lane < 4; lane++) begin
            req.index[lane] = (pick(0, 9) == 0) ? 16'(next_random(random_state))
                                                : 16'(pick(0, int'(random_words[word][59:48]) + 2));
          end
          send(req, (pick(0, 3) == 0) ? pick(1, 4) : 0);
        end
        drain(30000);
        random_done = 1'b1;
      end

      // rebinds, reads, quiesced layout rewrites and clears
      begin
        while (!random_done) begin
          int choice;
          choice = pick(0, 19);
          if (choice < 6) begin
            int pointer;
            pointer = pick(0, 15);
            bind_pointer(pointer, 46'(next_random(random_state)) & ~46'h3, pick(0, 9) == 0);
          end else if (choice < 12) begin
            logic [31:0] value;
            int          word;
            word = pick(0, 255);
            reg_read((pick(0, 1) == 0) ? ptr_hi_addr(word % 16) : layout_addr(word / 128, (word / 16) % 8,
                                                                                 word % 16, word % 2), value);
          end else if (choice < 19) begin
            int word;
            word = pick(0, 15) * 16 + pick(0, 3);
            random_active[word] = 1'b0;
            while (u_seq.queued_for(word / 128, (word / 16) % 8, word % 16) > 0 ||
                   u_score.outstanding_for(word / 128, (word / 16) % 8, word % 16) > 0) begin
              step_core(1);
            end
            random_words[word] = random_layout();
            write_layout(word / 128, (word / 16) % 8, word % 16, random_words[word]);
            random_active[word] = 1'b1;
          end else begin
            reg_write(REG_CTRL, 32'd1);
          end
          step_reg(pick(0, 8));
        end
      end
    join
    drain();
  endtask

  // ==========================================================================
  // 13  Layout stores against requests held ahead of pointer select
  // ==========================================================================
  localparam logic [63:0] ORDER_WORD = {TYPE_DESCRIPTOR, 12'd4095, 16'd64, 32'd0};
  localparam int          ORDER_HOLD = 300;   // cycles of stall after reg_req of the high half rises
  localparam int          ORDER_WAIT = 1000;  // release to the acknowledge of the high half, at most

  // Four misses of bank 0 take its fill-buffer entries while L2 holds every
  // fill, and a fifth waits for replay, so bank 0 takes no lookup. A request
  // of pointer 0 for bank 0 then stays in the lane register, and six requests
  // of pointer 2 behind it fill S1 to S4 and both skid registers. One layout
  // word of set 2 is rewritten while seq_req_ready stays 0, and the fills are
  // released long after the high half could have reached the walker. The
  // scoreboard judges every return by the time of its acceptance against
  // reg_req and reg_ack of the high half.
  task automatic layout_store_against_stall(int step, int bind_point, logic [63:0] word, string what);
    int          indices [6];
    logic [31:0] value;
    logic        done;
    longint      accepted_before;
    longint      ready_before;
    longint      released;
    longint      acknowledged;

    indices = '{3, 5, 6, 'h0A, 'h13, 'h17};
    write_layout(0, 2, 0, ORDER_WORD);
    settle_l2();
    u_l2.fill_hold  = 1'b1;
    accepted_before = u_seq.accepted;

    // bank 0 stops taking lookups
    for (int entry = 0; entry < 5; entry++) begin
      send(request(0, 0, 4'b0001, desc_index(step, 16 + entry, 0, 0)));
    end
    wait_accepted(accepted_before + 5);
    step_core(13);

    // lane register, S1 to S4 and both skid registers
    send(request(0, 0, 4'b0001, desc_index(step, 21, 0, 0)));
    foreach (indices[entry]) begin
      send(request(2, 0, 4'b0001, indices[entry]), 0, 1300 + 10 * step + entry);
    end
    wait_accepted(accepted_before + 12, 200);
    step_core(4);
    ready_before = ready_cycles;

    // both halves while the pipeline stalls
    reg_write(layout_addr(bind_point, 2, 0, 0), word[31:0]);
    released     = -1;
    acknowledged = -1;
    fork
      begin
        step_reg(1);
        reg_access(1'b1, layout_addr(bind_point, 2, 0, 1), word[63:32], value, done, 1'b1);
        acknowledged = cycle;
        if (!done) begin
          incomplete_writes++;
        end
      end
      begin
        @(posedge reg_req);
        step_core(ORDER_HOLD);
        if (ready_cycles != ready_before || u_seq.accepted != accepted_before + 12) begin
          fail($sformatf("%s: seq_req_ready rose in %0d cycles of the stall, so the skid register did not hold",
                         what, ready_cycles - ready_before));
        end
        released       = cycle;
        u_l2.fill_hold = 1'b0;

        // accepted between reg_req and reg_ack, either word
        foreach (indices[entry]) begin
          send(request(2, 0, 4'b0001, indices[entry]));
        end
      end
    join
    drain();

    if (acknowledged < released) begin
      fail($sformatf("%s: the high half was acknowledged in cycle %0d, before the stall ended in cycle %0d",
                     what, acknowledged, released));
    end else if (acknowledged > released + ORDER_WAIT) begin
      fail($sformatf("%s: the high half was acknowledged %0d cycles after the stall ended", what,
                     acknowledged - released));
    end
    foreach (indices[entry]) begin
      if (u_score.lane_return(1300 + 10 * step + entry, 0) < 0) begin
        fail($sformatf("%s: the request with index 0x%02h did not return", what, indices[entry]));
      end
    end
    reg_check(layout_addr(bind_point, 2, 0, 0), word[31:0]);
    reg_check(layout_addr(bind_point, 2, 0, 1), word[63:32]);

    // after reg_ack, the new word
    foreach (indices[entry]) begin
      send(request(2, 0, 4'b0001, indices[entry]));
    end
    drain();
    $display("%s: stall ended in cycle %0d, high half acknowledged %0d cycles later", what, released,
             acknowledged - released);
  endtask

  task automatic test_layout_order();
    u_l2.fill_delay_min = 8;
    u_l2.fill_delay_max = 40;
    bind_pointer(0, base_of(0, 0));
    bind_pointer(2, base_of(2, 0));
    write_layout(0, 0, 0, DESC_WORD);
    write_layout(1, 2, 0, DESC_WORD);

    // the word becomes unbound
    layout_store_against_stall(4, 0, {4'd0, 12'd4095, 16'd64, 32'd0}, "type to 0");

    // the word moves to another offset
    layout_store_against_stall(5, 0, {TYPE_DESCRIPTOR, 12'd4095, 16'd64, 32'h0000_4000}, "new offset");

    // the word of the other bind point, which no held request reads
    layout_store_against_stall(6, 1, {TYPE_DESCRIPTOR, 12'd77, 16'd96, 32'h0000_0040}, "other bind point");
  endtask

  // ==========================================================================
  // 14  Core reset at each phase of a register write
  // ==========================================================================
  // The core side finishes a write at the edge at which its acknowledge
  // rises. A reset that reaches the top after that edge leaves the write
  // done, and one that reaches it earlier makes the core side perform the
  // write again once the reset ends. At the ports the boundary is the number
  // of clk edges from the MMU answer of a PTR_HI write, or from the clk_reg
  // edge that samples reg_req of a layout high half, to the first edge that
  // samples rst_n low. The latter crosses clk domains, and the request
  // synchronizer can take one edge more than in simulation, so either
  // outcome is accepted at the boundary itself.
  localparam int          POINTER_FINISH = 1;    // MMU answer to the low sample that keeps the write
  localparam int          LAYOUT_FINISH  = 5;    // clk_reg sample of reg_req to the same
  localparam int          RESET_POINTER  = 5;
  localparam int          SWEEP_FIRST    = -30;  // low sample against the clk_reg sample of reg_req
  localparam int          SWEEP_LAST     = 300;
  localparam int          SWEEP_TAIL     = 25;   // clk cycles past the fall of reg_ack
  localparam int          SWEEP_ATTEMPTS = 3;
  localparam int          RESET_SPAN     = 100;  // longer than the acknowledge's crossing to clk_reg
  localparam int          RESET_HELD     = 300;  // long enough for an access to start in it
  localparam logic [43:0] SWEEP_VBASE    = 44'h0A5_1234_5678;
  localparam logic [63:0] SWEEP_WORD     = 64'h2345_6789_ABCD_EF01;
  localparam logic [31:0] SWEEP_STAGED   = 32'h1357_9BDF;
  localparam logic [31:0] SWEEP_HIGH     = 32'h1040_0020;
  localparam logic [31:0] SWEEP_OTHER    = 32'h2080_0040;

  int                     sweep_points   = 0;

  // The MMU still takes transfers at the two edges after rst_n is first
  // sampled low, which the walker's reset then drops.
  function automatic int translations_after(longint first_low, output logic [3:0] id, output logic [43:0] vaddr);
    int count;
    count = 0;
    id    = '0;
    vaddr = '0;
    foreach (u_mmu.request_edge[entry]) begin
      if (u_mmu.request_edge[entry] > first_low + 2) begin
        count++;
        id    = u_mmu.request_id[entry];
        vaddr = u_mmu.request_vaddr[entry];
      end
    end
    return count;
  endfunction

  function automatic longint answer_before(longint first_low);
    longint answer;
    answer = -1;
    foreach (u_mmu.answer_edge[entry]) begin
      if (u_mmu.answer_edge[entry] <= first_low + 2) begin
        answer = u_mmu.answer_edge[entry];
      end
    end
    return answer;
  endfunction

  // One point of a sweep. reg_req of the write rises two clk_reg cycles
  // after an aligned clk_reg edge and is sampled at the third, whose clk
  // cycle follows from the periods of both clocks. rst_n is placed to be
  // first sampled low place edges after that one. sample is the edge seen
  // against the clk_reg edge that sampled reg_req, offset the same against
  // the edge that decides. The high half of the layout word alternates, so
  // a lost write shows.
  task automatic reset_point(logic layout, int place, int length, output int sample, output int offset,
                             output logic repeated, output longint past_ack);
    logic [31:0] value;
    logic        done;
    logic [31:0] low;
    logic [31:0] high;
    longint      write_rise;
    longint      write_sample;
    longint      write_ack_fall;
    longint      answer;
    int          translations;
    logic [3:0]  id;
    logic [43:0] vaddr;
    logic [31:0] written;
    logic        finished;
    logic        either;
    string       kind;
    string       anchor_text;
    string       seen;
    string       expected;

    // known state
    sweep_points++;
    written = (sweep_points % 2 == 0) ? SWEEP_HIGH : SWEEP_OTHER;
    if (layout) begin
      reg_write(layout_addr(1, 5, 9, 0), SWEEP_STAGED);
    end else begin
      reg_write(ptr_lo_addr(RESET_POINTER), {SWEEP_VBASE[26:0], 5'd0});
    end
    u_mmu.clear_log();
    step_reg(1);

    // the write and the reset
    fork
      begin
        step_reg(2);
        reg_access(1'b1, layout ? layout_addr(1, 5, 9, 1) : ptr_hi_addr(RESET_POINTER),
                   layout ? written : {15'd0, SWEEP_VBASE[43:27]}, value, done, 1'b1);
        write_rise     = reg_request_cycle;
        write_sample   = reg_sample_cycle;
        write_ack_fall = ack_fall_cycle;
        if (!done) begin
          incomplete_writes++;
        end
      end
      begin
        longint sample_ps;
        longint sample_cycle;
        sample_ps    = reg_edge_ps + 3 * reg_period_ps;
        sample_cycle = cycle + (sample_ps - clk_edge_ps) / clk_period_ps;
        step_core(int'(sample_cycle + place - 2 - cycle));
        core_reset(length);
      end
    join
    step_core(20);
    sample   = int'(reset_edge - write_sample);
    past_ack = reset_edge - write_ack_fall;

    // outcome
    kind        = layout ? "layout" : "PTR_HI";
    anchor_text = layout ? "the clk_reg edge that sampled reg_req" : "the MMU answer";
    if (layout) begin
      offset   = sample;
      finished = offset >= LAYOUT_FINISH;
      either   = offset == LAYOUT_FINISH;
      reg_read(layout_addr(1, 5, 9, 0), low);
      reg_read(layout_addr(1, 5, 9, 1), high);
      repeated = low == 32'd0;
      if (high != written || (low != 32'd0 && low != SWEEP_STAGED)) begin
        fail($sformatf("layout write, reset of %0d cycles %0d cycles after reg_req was sampled: the word reads 0x%08h_%08h",
                       length, offset, high, low));
      end
    end else begin
      answer       = answer_before(reset_edge);
      offset       = (answer < 0) ? -1000 : int'(reset_edge - answer);
      finished     = offset >= POINTER_FINISH;
      either       = 1'b0;
      translations = translations_after(reset_edge, id, vaddr);
      reg_read(ptr_hi_addr(RESET_POINTER), high);
      repeated = translations != 0;
      if (translations > 1 || (repeated && (id != 4'(RESET_POINTER) || vaddr != {SWEEP_VBASE[43:27], 27'd0}))) begin
        fail($sformatf("PTR_HI write, reset of %0d cycles: %0d MMU requests after the reset, the last for pointer %0d with 0x%013h",
                       length, translations, id, {vaddr, 5'd0}));
      end
      if (high != (repeated ? pointer_hi_value(PTR_BOUND, 4'd1, {SWEEP_VBASE[43:27], 27'd0}) : 32'd0)) begin
        fail($sformatf("PTR_HI write, reset of %0d cycles: PTR_HI reads 0x%08h after %0d MMU requests",
                       length, high, translations));
      end
    end
    seen     = repeated ? "performed again" : "not performed again";
    expected = finished ? "not performed again" : "performed again";
    if (u_score.trace) begin
      $display("trace %0d %s write, reset of %0d cycles, first low sample %0d cycles after reg_req rose, %0d after it was sampled, %0d after %s, %0d after the fall of reg_ack: %s",
               cycle, kind, length, reset_edge - write_rise, sample, offset, anchor_text, past_ack, seen);
    end
    if (!either && repeated == finished) begin
      fail($sformatf("%s write, reset of %0d cycles %0d cycles after %s: %s, expected %s",
                     kind, length, offset, anchor_text, seen, expected));
    end
  endtask

  // The reset moves one clk cycle at a time against the clk_reg edge that
  // samples reg_req, from before reg_req rises to past the fall of reg_ack.
  // A clk edge at the time of that clk_reg edge can be counted on either
  // side of it, so a point that misses its cycle is run again.
  task automatic reset_sweep(logic layout, int length);
    int     sample;
    int     offset;
    logic   repeated;
    longint past_ack;
    int     adjust;
    int     target;
    int     last_repeated;
    int     first_finished;
    int     points;
    bit     covered [int];
    string  kind;
    string  anchor_text;

    adjust         = 0;
    target         = SWEEP_FIRST;
    last_repeated  = -10000;
    first_finished = 10000;
    points         = 0;
    do begin
      for (int attempt = 0; attempt < SWEEP_ATTEMPTS && !covered.exists(target); attempt++) begin
        reset_point(layout, target + adjust, length, sample, offset, repeated, past_ack);
        points++;
        covered[sample] = 1'b1;
        adjust          = (sample == target + adjust) ? 0 : adjust + target - sample;
        if (repeated && offset > last_repeated) begin
          last_repeated = offset;
        end
        if (!repeated && offset < first_finished) begin
          first_finished = offset;
        end
      end
      if (!covered.exists(target)) begin
        fail($sformatf("no point of the sweep sampled rst_n low %0d cycles after reg_req was sampled", target));
      end
      target++;
    end while (past_ack < SWEEP_TAIL && target < SWEEP_LAST);
    if (past_ack < SWEEP_TAIL) begin
      fail($sformatf("the sweep ended %0d cycles after the fall of reg_ack", past_ack));
    end

    kind        = layout ? "layout" : "PTR_HI";
    anchor_text = layout ? "the clk_reg edge that sampled reg_req" : "the MMU answer";
    $display("%s write, reset of %0d cycles, %0d points from %0d to %0d cycles after reg_req was sampled: performed again up to %0d cycles, not from %0d cycles after %s",
             kind, length, points, SWEEP_FIRST, target - 1, last_repeated, first_finished, anchor_text);
  endtask

  task automatic test_reset_regport();
    logic [31:0] value;
    logic [43:0] vbase;
    logic [3:0]  id;
    logic [43:0] vaddr;
    int          translations;

    u_mmu.delay_min = 4;
    u_mmu.delay_max = 4;
    write_layout(1, 5, 9, SWEEP_WORD);

    // every phase of both writes, shortest reset and a longer one
    reset_sweep(1'b0, 2);
    reset_sweep(1'b0, RESET_SPAN);
    reset_sweep(1'b1, 2);
    reset_sweep(1'b1, RESET_SPAN);

    // A low half acknowledged before a reset is cleared by it, so the high
    // half alone stores a low half of 0.
    vbase = 44'h3C0_F0F0_1234;
    reg_write(ptr_lo_addr(RESET_POINTER), {vbase[26:0], 5'd0});
    reg_write(layout_addr(1, 5, 9, 0), SWEEP_STAGED);
    step_reg(2);
    u_mmu.clear_log();
    core_reset(12);
    step_core(10);
    reg_write(ptr_hi_addr(RESET_POINTER), {15'd0, vbase[43:27]});
    reg_write(layout_addr(1, 5, 9, 1), SWEEP_HIGH);
    translations = translations_after(reset_edge, id, vaddr);
    if (translations != 1 || vaddr != {vbase[43:27], 27'd0}) begin
      fail($sformatf("PTR_HI after a reset: %0d MMU requests, the last with 0x%013h", translations, {vaddr, 5'd0}));
    end
    reg_check(ptr_hi_addr(RESET_POINTER), pointer_hi_value(PTR_BOUND, 4'd1, {vbase[43:27], 27'd0}));
    reg_check(ptr_lo_addr(RESET_POINTER), 32'd0);
    reg_check(layout_addr(1, 5, 9, 0), 32'd0);
    reg_check(layout_addr(1, 5, 9, 1), SWEEP_HIGH);

    // accesses that start while rst_n is low wait for the reset to end and
    // are performed once
    vbase = 44'h2B4_8765_4320;
    reg_write(ptr_lo_addr(RESET_POINTER), {vbase[26:0], 5'd0});
    step_reg(2);
    u_mmu.clear_log();
    fork
      core_reset(RESET_HELD);
      begin
        step_core(20);
        reg_write(ptr_hi_addr(RESET_POINTER), {15'd0, vbase[43:27]});
      end
    join
    if (ack_rise_cycle < reset_release) begin
      fail($sformatf("PTR_HI written in a reset was acknowledged in cycle %0d, before the reset ended in cycle %0d",
                     ack_rise_cycle, reset_release));
    end
    translations = translations_after(reset_edge, id, vaddr);
    if (translations != 1 || vaddr != {vbase[43:27], 27'd0}) begin
      fail($sformatf("PTR_HI written in a reset: %0d MMU requests after it, the last with 0x%013h",
                     translations, {vaddr, 5'd0}));
    end
    reg_check(ptr_hi_addr(RESET_POINTER), pointer_hi_value(PTR_BOUND, 4'd1, {vbase[43:27], 27'd0}));

    fork
      core_reset(RESET_HELD);
      begin
        step_core(20);
        reg_write(layout_addr(1, 5, 9, 0), 32'h0246_8ACE);
      end
    join
    reg_write(layout_addr(1, 5, 9, 1), SWEEP_HIGH);
    reg_check(layout_addr(1, 5, 9, 0), 32'h0246_8ACE);
    reg_check(layout_addr(1, 5, 9, 1), SWEEP_HIGH);

    // a read that starts in a reset returns the state after it
    fork
      core_reset(RESET_HELD);
      begin
        step_core(20);
        reg_read(ptr_hi_addr(RESET_POINTER), value);
        if (value != 32'd0) begin
          fail($sformatf("PTR_HI read in a reset returned 0x%08h", value));
        end
      end
    join
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("vectors=%s", vector_path));
    random_state = seed_state(seed, 0);
    $display("bench: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    power_on_reset();
    if (!(test_name inside {"workload", "conflicts", "fills", "rebind", "wrap", "errors", "credits",
                            "regport", "core_reset", "reg_reset", "idle_wake", "random", "layout_order",
                            "reset_regport"})) begin
      fail($sformatf("unknown test '%s'", test_name));
      finish_run();
    end
    test_started = 1'b1;
    wait (test_finished);
    drain();

    // The sign-off bench has room for twelve runs, so +layout_order and
    // +reset_regport add these two tests to the end of another one.
    if (test_name != "layout_order" && $test$plusargs("layout_order")) begin
      test_layout_order();
      drain();
    end
    if (test_name != "reset_regport" && $test$plusargs("reset_regport")) begin
      test_reset_regport();
      drain();
    end
    finish_run();
  end

  // One block per test keeps each test in a code unit of its own.
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "conflicts") begin
      test_conflicts();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fills") begin
      test_fills();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "rebind") begin
      test_rebind();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "wrap") begin
      test_wrap();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "errors") begin
      test_errors();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "credits") begin
      test_credits();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "regport") begin
      test_regport();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reg_reset") begin
      test_reg_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "idle_wake") begin
      test_idle_wake();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "layout_order") begin
      test_layout_order();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_regport") begin
      test_reset_regport();
      test_finished = 1'b1;
    end
  end

  initial begin
    int limit_us;

    // The reset sweep alone runs for about 400 us.
    limit_us = ($test$plusargs("test=reset_regport") || $test$plusargs("reset_regport")) ? 1000 : 400;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(1000.0 * limit_us);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
    finish_run();
  end

endmodule
