// Cobourg-LDPC: PDSCH soft combiner and layered LDPC decoder.
module cobourg_ldpc
  import cobourg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // LLR input
  input  logic [47:0] s_llr_tdata,
  input  logic        s_llr_tvalid,
  output logic        s_llr_tready,
  input  logic        s_llr_tlast,

  // descriptors
  input  logic [63:0] desc_data,
  input  logic        desc_valid,
  output logic        desc_ready,

  // decoded output
  output logic [63:0] m_dec_tdata,
  output logic [7:0]  m_dec_tkeep,
  output logic [15:0] m_dec_tuser,
  output logic        m_dec_tlast,
  output logic        m_dec_tvalid,
  input  logic        m_dec_tready,

  // APB3
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  // The scan chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // RESETS
  logic rst_n_sync;
  logic presetn_sync;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  // The stream ports open one cycle after the core's release, through a flop
  // beside each interface that follows the core synchronizer. Port and unit
  // read the same flop, so they leave reset in the same cycle.
  logic rst_n_llr;
  logic rst_n_desc;
  logic rst_n_out;

  reset_sync_copy u_rst_llr (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (rst_n_llr)
  );

  reset_sync_copy u_rst_desc (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (rst_n_desc)
  );

  reset_sync_copy u_rst_out (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (rst_n_out)
  );

  reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (presetn_sync)
  );

  assign scan_out = 16'd0;

  // INTERNAL SIGNALS
  logic         s_llr_tready_int;
  logic         desc_ready_int;
  logic         m_dec_tvalid_int;
  logic         pready_int;
  logic         pause;

  logic         beat_valid;
  logic         beat_ready;
  logic [47:0]  beat_data;
  logic         beat_last;
  logic [4:0]   free_entries;

  logic         cjob_valid;
  logic         cjob_ready;
  block_t       cjob;
  logic         cjob_discard;
  logic         cjob_clear;
  logic [16:0]  cjob_e;
  logic [13:0]  cjob_k0;
  logic [13:0]  cjob_ncb;
  logic [13:0]  cjob_filler_start;
  logic [13:0]  cjob_filler_end;
  logic         cjob_done;

  logic         djob_valid;
  logic         djob_ready;
  block_t       djob;
  logic         djob_refusal;
  logic [3:0]   djob_error;

  logic         accepted_pulse;
  logic         refused_pulse;
  logic         passed_pulse;
  logic         failed_pulse;
  logic [7:0]   last_error;
  logic [7:0]   largest_free;
  logic         desc_busy;
  logic         combiner_busy;
  logic         decoder_busy;
  logic         output_busy;

  block_t       params;
  logic         load_start;
  logic         load_done;
  logic         load_last_read;
  logic         load_phase;
  logic         dec_start;
  logic         dec_done;
  logic         dec_converged;
  logic [4:0]   dec_iterations;
  logic         out_start;
  logic [1:0]   out_mode;
  logic         out_converged;
  logic [4:0]   out_iterations;
  logic [3:0]   out_error;
  logic         out_done;
  logic [2:0]   out_kind;
  logic         output_phase;
  logic         decode_end;
  logic         decode_passed;

  // bank requests
  logic [7:0]   comb_req;
  logic [7:0]   comb_req_write;
  logic [7:0]   comb_req_addr [BANKS];
  logic [127:0] comb_req_wdata [BANKS];
  logic [7:0]   comb_grant;
  logic [7:0]   load_req;
  logic [7:0]   load_grant;
  logic [7:0]   load_comb_addr [BANKS];
  logic [7:0]   load_app_write;
  logic [7:0]   load_app_addr [BANKS];
  logic [63:0]  load_app_wdata [BANKS];
  logic [7:0]   dec_app_ce;
  logic [7:0]   dec_app_write;
  logic [7:0]   dec_app_addr [BANKS];
  logic [63:0]  dec_app_wdata [BANKS];
  logic [7:0]   out_app_ce;
  logic [7:0]   out_app_addr [BANKS];

  // macro pins
  logic [7:0]   comb_ce;
  logic [7:0]   comb_we;
  logic [7:0]   comb_addr [BANKS];
  logic [127:0] comb_wdata [BANKS];
  logic [127:0] comb_rdata [BANKS];
  logic [7:0]   app_ce;
  logic [7:0]   app_we;
  logic [7:0]   app_addr [BANKS];
  logic [63:0]  app_wdata [BANKS];
  logic [63:0]  app_rdata [BANKS];
  logic [7:0]   row_ce;
  logic [7:0]   row_write;
  logic [7:0]   row_addr [BANKS];
  logic [127:0] row_wdata [BANKS];
  logic [127:0] row_rdata [BANKS];

  // PORT HANDSHAKES
  // Every ready or valid output falls as soon as its domain's reset asserts,
  // and stays low until the synchronized reset has released the logic. The
  // units see the other side of each handshake through the same gate.
  logic s_llr_tvalid_open;
  logic desc_valid_open;
  logic m_dec_tready_open;

  assign s_llr_tready = s_llr_tready_int & rst_n & rst_n_llr;
  assign desc_ready   = desc_ready_int & rst_n & rst_n_desc;
  assign m_dec_tvalid = m_dec_tvalid_int & rst_n & rst_n_out;
  assign pready       = pready_int & presetn & presetn_sync;

  assign s_llr_tvalid_open = s_llr_tvalid & rst_n_llr;
  assign desc_valid_open   = desc_valid & rst_n_desc;
  assign m_dec_tready_open = m_dec_tready & rst_n_out;

  // INPUT SIDE
  llr_input u_llr_input (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .s_llr_tdata      (s_llr_tdata),
    .s_llr_tvalid     (s_llr_tvalid_open),
    .s_llr_tready_int (s_llr_tready_int),
    .s_llr_tlast      (s_llr_tlast),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_last        (beat_last),
    .free_entries     (free_entries)
  );

  desc_unit u_desc_unit (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .desc_data         (desc_data),
    .desc_valid        (desc_valid_open),
    .desc_ready_int    (desc_ready_int),
    .pause             (pause),
    .cjob_valid        (cjob_valid),
    .cjob_ready        (cjob_ready),
    .cjob              (cjob),
    .cjob_discard      (cjob_discard),
    .cjob_clear        (cjob_clear),
    .cjob_e            (cjob_e),
    .cjob_k0           (cjob_k0),
    .cjob_ncb          (cjob_ncb),
    .cjob_filler_start (cjob_filler_start),
    .cjob_filler_end   (cjob_filler_end),
    .cjob_done         (cjob_done),
    .djob_valid        (djob_valid),
    .djob_ready        (djob_ready),
    .djob              (djob),
    .djob_refusal      (djob_refusal),
    .djob_error        (djob_error),
    .load_done         (load_last_read),
    .decode_end        (decode_end),
    .decode_passed     (decode_passed),
    .accepted_pulse    (accepted_pulse),
    .refused_pulse     (refused_pulse),
    .last_error        (last_error),
    .largest_free      (largest_free),
    .busy              (desc_busy)
  );

  combiner u_combiner (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .cjob_valid        (cjob_valid),
    .cjob_ready        (cjob_ready),
    .cjob              (cjob),
    .cjob_discard      (cjob_discard),
    .cjob_clear        (cjob_clear),
    .cjob_e            (cjob_e),
    .cjob_k0           (cjob_k0),
    .cjob_ncb          (cjob_ncb),
    .cjob_filler_start (cjob_filler_start),
    .cjob_filler_end   (cjob_filler_end),
    .cjob_done         (cjob_done),
    .comb_req          (comb_req),
    .comb_req_write    (comb_req_write),
    .comb_req_addr     (comb_req_addr),
    .comb_req_wdata    (comb_req_wdata),
    .comb_grant        (comb_grant),
    .comb_rdata        (comb_rdata),
    .busy              (combiner_busy)
  );

  bank_arbiter u_bank_arbiter (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .comb_req       (comb_req),
    .comb_req_write (comb_req_write),
    .comb_req_addr  (comb_req_addr),
    .comb_req_wdata (comb_req_wdata),
    .comb_grant     (comb_grant),
    .load_req       (load_req),
    .load_grant     (load_grant),
    .load_comb_addr (load_comb_addr),
    .load_app_write (load_app_write),
    .load_app_addr  (load_app_addr),
    .load_app_wdata (load_app_wdata),
    .load_phase     (load_phase),
    .output_phase   (output_phase),
    .dec_app_ce     (dec_app_ce),
    .dec_app_write  (dec_app_write),
    .dec_app_addr   (dec_app_addr),
    .dec_app_wdata  (dec_app_wdata),
    .out_app_ce     (out_app_ce),
    .out_app_addr   (out_app_addr),
    .free_entries   (free_entries),
    .comb_ce        (comb_ce),
    .comb_we        (comb_we),
    .comb_addr      (comb_addr),
    .comb_wdata     (comb_wdata),
    .app_ce         (app_ce),
    .app_we         (app_we),
    .app_addr       (app_addr),
    .app_wdata      (app_wdata)
  );

  load_unit u_load_unit (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .start          (load_start),
    .params         (params),
    .done           (load_done),
    .last_read      (load_last_read),
    .load_req       (load_req),
    .load_comb_addr (load_comb_addr),
    .load_app_write (load_app_write),
    .load_app_addr  (load_app_addr),
    .load_app_wdata (load_app_wdata),
    .load_grant     (load_grant),
    .comb_rdata     (comb_rdata)
  );

  // DECODE SIDE
  decode_control u_decode_control (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .djob_valid     (djob_valid),
    .djob_ready     (djob_ready),
    .djob           (djob),
    .djob_refusal   (djob_refusal),
    .djob_error     (djob_error),
    .params         (params),
    .load_start     (load_start),
    .load_done      (load_done),
    .load_phase     (load_phase),
    .dec_start      (dec_start),
    .dec_done       (dec_done),
    .dec_converged  (dec_converged),
    .dec_iterations (dec_iterations),
    .out_start      (out_start),
    .out_mode       (out_mode),
    .out_converged  (out_converged),
    .out_iterations (out_iterations),
    .out_error      (out_error),
    .out_done       (out_done),
    .out_kind       (out_kind),
    .output_phase   (output_phase),
    .decode_end     (decode_end),
    .decode_passed  (decode_passed),
    .passed_pulse   (passed_pulse),
    .failed_pulse   (failed_pulse),
    .busy           (decoder_busy)
  );

  decoder_core u_decoder (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .port_rst_n    (rst_n),
    .scan_en       (scan_en),
    .start         (dec_start),
    .params        (params),
    .done          (dec_done),
    .converged     (dec_converged),
    .iterations    (dec_iterations),
    .dec_app_ce    (dec_app_ce),
    .dec_app_write (dec_app_write),
    .dec_app_addr  (dec_app_addr),
    .dec_app_wdata (dec_app_wdata),
    .app_rdata     (app_rdata),
    .row_ce        (row_ce),
    .row_write     (row_write),
    .row_addr      (row_addr),
    .row_wdata     (row_wdata),
    .row_rdata     (row_rdata)
  );

  output_unit u_output_unit (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .start            (out_start),
    .mode             (out_mode),
    .params           (params),
    .converged        (out_converged),
    .iterations       (out_iterations),
    .error            (out_error),
    .done             (out_done),
    .kind             (out_kind),
    .busy             (output_busy),
    .out_app_ce       (out_app_ce),
    .out_app_addr     (out_app_addr),
    .app_rdata        (app_rdata),
    .m_dec_tdata      (m_dec_tdata),
    .m_dec_tkeep      (m_dec_tkeep),
    .m_dec_tuser      (m_dec_tuser),
    .m_dec_tlast      (m_dec_tlast),
    .m_dec_tvalid_int (m_dec_tvalid_int),
    .m_dec_tready     (m_dec_tready_open)
  );

  // REGISTERS
  apb_regs u_apb_regs (
    .pclk           (pclk),
    .presetn_sync   (presetn_sync),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready_int     (pready_int),
    .pslverr        (pslverr),
    .clk            (clk),
    .rst_n_sync     (rst_n_sync),
    .accepted_pulse (accepted_pulse),
    .refused_pulse  (refused_pulse),
    .passed_pulse   (passed_pulse),
    .failed_pulse   (failed_pulse),
    .last_error     (last_error),
    .largest_free   (largest_free),
    .combiner_busy  (combiner_busy | desc_busy),
    .decoder_busy   (decoder_busy),
    .output_busy    (output_busy),
    .free_entries   (free_entries),
    .pause          (pause)
  );

  // MEMORIES
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_256x128 u_comb_ram (
      .clk   (clk),
      .ce    (comb_ce[b]),
      .we    (comb_we[b]),
      .addr  (comb_addr[b]),
      .wdata (comb_wdata[b]),
      .rdata (comb_rdata[b])
    );

    sram_256x64 u_app_ram (
      .clk   (clk),
      .ce    (app_ce[b]),
      .we    (app_we[b]),
      .addr  (app_addr[b]),
      .wdata (app_wdata[b]),
      .rdata (app_rdata[b])
    );
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_row
    sram_256x128 u_row_ram (
      .clk   (clk),
      .ce    (row_ce[b]),
      .we    (row_write[b]),
      .addr  (row_addr[b]),
      .wdata (row_wdata[b]),
      .rdata (row_rdata[b])
    );
  end

endmodule
