// ============================================================================
// dcw_walker_control.sv : register access, rebind and flash clear
// ============================================================================
module dcw_walker_control
  import dcw_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // register block
  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [REG_ADDR_W-1:0] cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  // set pointers
  output logic [OWNER_W-1:0]    pointer_index,
  input  logic [VBASE_W-1:0]    pointer_vbase,
  input  logic [GEN_W-1:0]      pointer_gen,
  input  logic [1:0]            pointer_state,
  output logic                  pointer_rebind,
  output logic [VBASE_W-1:0]    pointer_rebind_vbase,
  output logic                  pointer_commit,
  output logic                  pointer_fault,
  output logic                  mark_set,
  input  logic                  marks_pending,

  // translation
  output logic                  translate_start,
  input  logic                  translate_done,
  input  logic                  translate_fault,

  // layout SRAM
  output logic                  layout_request,
  output logic                  layout_bind,
  output logic [6:0]            layout_address,
  output logic                  layout_write,
  output logic [LAYOUT_W-1:0]   layout_wdata,
  input  logic                  layout_slot,
  input  logic [LAYOUT_W-1:0]   word_bind0,
  input  logic [LAYOUT_W-1:0]   word_bind1,

  // flash clear
  input  logic                  pipeline_empty,
  input  logic                  bank_busy,
  output logic                  hold_off,
  output logic                  flush_req,
  output logic                  busy
);

  localparam int OFFSET_BITS = 32 - 5;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    LAYOUT_ACCESS,
    LAYOUT_READ,
    TRANSLATE,
    COMMIT,
    DRAIN,
    FLUSH
  } state_t;

  state_t                  state;
  state_t                  state_next;
  logic                    finish;

  logic                    command_write;
  logic [REG_ADDR_W-1:0]   command_address;
  logic [31:0]             command_data;
  logic [OFFSET_BITS-1:0]  staged_vbase;
  logic [31:0]             staged_layout;
  logic [1:0]              quiet_count;

  logic [REG_ADDR_W-1:0]   pointer_offset;
  logic [REG_ADDR_W-1:0]   layout_offset;
  logic                    is_ctrl;
  logic                    is_pointer;
  logic                    is_layout;
  logic                    pointer_high;
  logic                    layout_high;
  logic                    layout_store;
  logic                    quiet;
  logic                    wrap;
  logic [LAYOUT_W-1:0]     word;
  logic [31:0]             read_value;

  // ------------------------------------------------------------ command register
  always_ff @(posedge clk) begin
    if (reset) begin
      command_write   <= 1'b0;
      command_address <= '0;
    end else if (state == IDLE && cfg_req) begin
      command_write   <= cfg_we;
      command_address <= cfg_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && cfg_req) begin
      command_data <= cfg_wdata;
    end
  end

  // ------------------------------------------------------------ address decode
  assign pointer_offset = command_address - REG_PTR_BASE;
  assign layout_offset  = command_address - REG_LAYOUT;

  assign is_ctrl        = command_address == REG_CTRL;
  assign is_pointer     = pointer_offset[REG_ADDR_W-1:5] == '0;
  assign is_layout      = layout_offset[REG_ADDR_W-1:9] == '0;
  assign pointer_index  = pointer_offset[4:1];
  assign pointer_high   = pointer_offset[0];
  assign layout_bind    = layout_offset[8];
  assign layout_address = layout_offset[7:1];
  assign layout_high    = layout_offset[0];

  // ------------------------------------------------------------ staging registers
  always_ff @(posedge clk) begin
    if (reset) begin
      staged_vbase  <= '0;
      staged_layout <= '0;
    end else if (state == DECODE && command_write) begin
      if (is_pointer && !pointer_high) begin
        staged_vbase <= command_data[31:5];
      end
      if (is_layout && !layout_high) begin
        staged_layout <= command_data;
      end
    end
  end

  // ------------------------------------------------------------ sequence
  // A good translation that would wrap the generation from 15 to 0 commits
  // only after the drain and the flash clear, so no lane still carrying the
  // old generation can install a line after the clear.
  assign wrap  = !translate_fault & (pointer_gen == '1);
  assign quiet = pipeline_empty & !bank_busy;

  always_comb begin
    state_next = state;
    finish     = 1'b0;
    case (state)
      IDLE: begin
        if (cfg_req) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (is_ctrl && command_write && command_data[0]) begin
          state_next = DRAIN;
        end else if (is_pointer && pointer_high && command_write) begin
          state_next = TRANSLATE;
        end else if (is_layout && (layout_high || !command_write)) begin
          state_next = LAYOUT_ACCESS;
        end else begin
          finish = 1'b1;
        end
      end
      LAYOUT_ACCESS: begin
        if (layout_slot) begin
          if (command_write) begin
            finish = 1'b1;
          end else begin
            state_next = LAYOUT_READ;
          end
        end
      end
      LAYOUT_READ: begin
        finish = 1'b1;
      end
      TRANSLATE: begin
        if (translate_done) begin
          state_next = COMMIT;
        end
      end
      COMMIT: begin
        if (!marks_pending) begin
          if (wrap) begin
            state_next = DRAIN;
          end else begin
            finish = 1'b1;
          end
        end
      end
      DRAIN: begin
        if (quiet && quiet_count == 2'd2) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        finish = 1'b1;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (finish) begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // ------------------------------------------------------------ drain
  // Three quiet cycles in a row cover the bank's busy flop and the top's
  // register behind it, so every lane granted before the drain has left S8.
  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_count <= '0;
      flush_req   <= 1'b0;
    end else begin
      quiet_count <= (state == DRAIN && quiet) ? quiet_count + 2'd1 : 2'd0;
      flush_req   <= state_next == FLUSH;
    end
  end

  assign hold_off = state == DRAIN || state == FLUSH;

  // ------------------------------------------------------------ pointer updates
  assign pointer_rebind       = state == DECODE && is_pointer && pointer_high && command_write;
  assign pointer_rebind_vbase = {command_data[VBASE_W-OFFSET_BITS-1:0], staged_vbase};
  assign layout_store         = state == DECODE && is_layout && layout_high && command_write;
  assign mark_set             = pointer_rebind | layout_store;
  assign translate_start      = pointer_rebind;

  assign pointer_commit = (state == COMMIT && !marks_pending && !translate_fault && !wrap) || (state == FLUSH && is_pointer);
  assign pointer_fault  = state == COMMIT && !marks_pending && translate_fault;

  // ------------------------------------------------------------ layout access
  // A store waits until every request that was ahead of pointer select at its
  // decode has read the word, so that those requests still see the old word.
  assign layout_request = state == LAYOUT_ACCESS && !(command_write && marks_pending);
  assign layout_write   = command_write;
  assign layout_wdata   = {command_data, staged_layout};

  // ------------------------------------------------------------ read data
  assign word = layout_bind ? word_bind1 : word_bind0;

  always_comb begin
    read_value = '0;
    if (state == LAYOUT_READ) begin
      read_value = layout_high ? word[63:32] : word[31:0];
    end else if (is_pointer && !command_write) begin
      if (pointer_high) begin
        read_value = {pointer_state, 2'd0, pointer_gen, 7'd0, pointer_vbase[VBASE_W-1:OFFSET_BITS]};
      end else begin
        read_value = {pointer_vbase[OFFSET_BITS-1:0], 5'd0};
      end
    end
  end

  // ------------------------------------------------------------ acknowledge
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= finish;
      if (finish) begin
        cfg_rdata <= read_value;
      end
    end
  end

  assign busy = state != IDLE || cfg_ack;

endmodule
