// ============================================================================
// dcw_tb_reg_master.sv : four-phase register master on clk_reg
// ============================================================================
`timescale 1ns/1ps
module dcw_tb_reg_master
  import dcw_pkg::*;
  import dcw_tb_pkg::*;
(
  input  logic                  clk_reg,
  input  logic                  rst_reg_n,
  input  real                   drive_delay,

  output logic                  reg_req,
  input  logic                  reg_ack,
  output logic                  reg_we,
  output logic [REG_ADDR_W-1:0] reg_addr,
  output logic [31:0]           reg_wdata,
  input  logic [31:0]           reg_rdata
);

  typedef struct packed {
    int                    ticket;
    logic                  write;
    logic [REG_ADDR_W-1:0] addr;
    logic [31:0]           wdata;
    logic                  at_edge;
  } command_t;

  int          timeout_cycles = 5000;
  command_t    commands[$];
  int          posted      = 0;
  int          done_ticket = 0;
  longint      completed   = 0;
  longint      abandoned   = 0;
  logic [31:0] result_data [int];
  logic        result_done [int];

  initial begin
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  // Drop the request at once when the bus side is reset, as the master
  // shares rst_reg_n.
  always @(negedge rst_reg_n) begin
    reg_req = 1'b0;
  end

  // ------------------------------------------------------------ test interface
  // With at_edge set, the request is raised in the step of the call, which
  // the caller has placed just after a clk_reg edge, and otherwise after the
  // next edge. The caller waits for done_ticket to reach its ticket.
  function automatic int post(logic write, logic [REG_ADDR_W-1:0] addr, logic [31:0] wdata,
                              logic at_edge);
    command_t command;
    posted++;
    command.ticket  = posted;
    command.write   = write;
    command.addr    = addr;
    command.wdata   = wdata;
    command.at_edge = at_edge;
    commands.push_back(command);
    return posted;
  endfunction

  function automatic void finish(int ticket, logic done, logic [31:0] rdata);
    result_data[ticket] = rdata;
    result_done[ticket] = done;
    done_ticket         = ticket;
  endfunction

  // ------------------------------------------------------------ four-phase access
  always begin : access
    command_t command;
    int       waited;
    logic     abandon;

    while (commands.size() == 0) begin
      @(posted);
    end
    command = commands.pop_front();
    if (!command.at_edge) begin
      @(posedge clk_reg);
      #(drive_delay);
    end
    while (!rst_reg_n) begin
      @(posedge clk_reg);
      #(drive_delay);
    end

    reg_we    = command.write;
    reg_addr  = command.addr;
    reg_wdata = command.wdata;
    reg_req   = 1'b1;

    // request until acknowledge
    waited  = 0;
    abandon = 1'b0;
    forever begin
      @(negedge clk_reg);
      if (!rst_reg_n) begin
        abandon = 1'b1;
        break;
      end
      if (reg_ack) begin
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("register access to 0x%03h got no acknowledge", command.addr));
        abandon = 1'b1;
        reg_req = 1'b0;
        break;
      end
    end

    if (abandon) begin
      abandoned = abandoned + 1;
      finish(command.ticket, 1'b0, '0);
    end else begin
      logic [31:0] rdata;
      rdata = reg_rdata;

      // release until the acknowledge falls
      @(posedge clk_reg);
      #(drive_delay);
      reg_req = 1'b0;
      waited  = 0;
      forever begin
        @(negedge clk_reg);
        if (!reg_ack || !rst_reg_n) begin
          break;
        end
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("acknowledge of 0x%03h stayed high after the request fell", command.addr));
          break;
        end
      end
      completed = completed + 1;
      finish(command.ticket, 1'b1, rdata);
    end
  end

endmodule
