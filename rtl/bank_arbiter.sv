// Per-bank grant of the combining and APP macros, from the request flops and the load-priority flag.
module bank_arbiter
  import cobourg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // combiner
  input  logic [7:0]   comb_req,
  input  logic [7:0]   comb_req_write,
  input  logic [7:0]   comb_req_addr [BANKS],
  input  logic [127:0] comb_req_wdata [BANKS],
  output logic [7:0]   comb_grant,

  // load
  input  logic [7:0]   load_req,
  output logic [7:0]   load_grant,
  input  logic [7:0]   load_comb_addr [BANKS],
  input  logic [7:0]   load_app_write,
  input  logic [7:0]   load_app_addr [BANKS],
  input  logic [63:0]  load_app_wdata [BANKS],

  // owners of the APP banks
  input  logic         load_phase,
  input  logic         output_phase,
  input  logic [7:0]   dec_app_ce,
  input  logic [7:0]   dec_app_write,
  input  logic [7:0]   dec_app_addr [BANKS],
  input  logic [63:0]  dec_app_wdata [BANKS],
  input  logic [7:0]   out_app_ce,
  input  logic [7:0]   out_app_addr [BANKS],

  // free entries of the combiner's input buffer, from a register
  input  logic [4:0]   free_entries,

  // combining macros
  output logic [7:0]   comb_ce,
  output logic [7:0]   comb_we,
  output logic [7:0]   comb_addr [BANKS],
  output logic [127:0] comb_wdata [BANKS],

  // APP macros
  output logic [7:0]   app_ce,
  output logic [7:0]   app_we,
  output logic [7:0]   app_addr [BANKS],
  output logic [63:0]  app_wdata [BANKS]
);

  // LOAD PRIORITY
  // A load wins a bank that the combiner also asks for only while this flag is set and the input
  // buffer has four free entries or more. The fairness rule of the ECO revision sets the flag after
  // three refusals of a load in a row; in this revision its next state is 0, so the combiner always
  // wins. The grants read the flag already, so that the ECO revision changes only the flag's next
  // state and adds the refusal count, both outside the one-cycle grant loop.
  logic load_priority;
  logic load_priority_n;
  logic load_priority_next;
  logic load_wins;

  assign load_priority_next = 1'b0;

  // The flag's flip-flop is a cell of the library: a register of the RTL with a constant next state
  // would be folded by synthesis into the grants, and the ECO revision would then have to rebuild the
  // combiner's logic for a refused request.
  DFFHQNx1_ASAP7_75t_R u_load_priority (
    .CLK (clk),
    .D   (load_priority_next),
    .QN  (load_priority_n)
  );

  assign load_priority = ~load_priority_n;

  assign load_wins = load_priority && (free_entries >= 5'd4);

  // GRANTS
  assign comb_grant = comb_req & ~(load_req & {8{load_wins}});
  assign load_grant = load_req & ~comb_grant;

  // COMBINING MACROS
  assign comb_ce = comb_req | load_req;
  assign comb_we = comb_grant & comb_req_write;

  for (genvar b = 0; b < BANKS; b++) begin : g_comb
    assign comb_addr[b]  = comb_grant[b] ? comb_req_addr[b] : load_comb_addr[b];
    assign comb_wdata[b] = comb_req_wdata[b];
  end

  // APP MACROS
  logic [7:0] load_app_enable;

  assign load_app_enable = load_grant & load_app_write;

  always_comb begin
    if (load_phase) begin
      app_ce = load_app_enable;
      app_we = load_app_enable;
    end else if (output_phase) begin
      app_ce = out_app_ce;
      app_we = 8'd0;
    end else begin
      app_ce = dec_app_ce;
      app_we = dec_app_ce & dec_app_write;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_app
    always_comb begin
      if (load_phase) begin
        app_addr[b] = load_app_addr[b];
      end else if (output_phase) begin
        app_addr[b] = out_app_addr[b];
      end else begin
        app_addr[b] = dec_app_addr[b];
      end
    end

    assign app_wdata[b] = load_phase ? load_app_wdata[b] : dec_app_wdata[b];
  end

endmodule
