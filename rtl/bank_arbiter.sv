// Per-bank grant of the combining and APP macros, straight from the request flops.
module bank_arbiter
  import cobourg_pkg::*;
(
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

  // The base rule does not look at the input buffer.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]   free_entries,
  /* verilator lint_on UNUSEDSIGNAL */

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

  // GRANTS
  assign comb_grant = comb_req;
  assign load_grant = load_req & ~comb_req;

  // COMBINING MACROS
  assign comb_ce = comb_req | load_req;
  assign comb_we = comb_req & comb_req_write;

  for (genvar b = 0; b < BANKS; b++) begin : g_comb
    assign comb_addr[b]  = comb_req[b] ? comb_req_addr[b] : load_comb_addr[b];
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
