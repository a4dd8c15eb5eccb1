`timescale 1ns/1ps

module cobourg_ldpc_port_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [47:0] s_llr_tdata,
  input  logic        s_llr_tvalid,
  input  logic        s_llr_tready,
  input  logic        s_llr_tlast,
  input  logic [63:0] desc_data,
  input  logic        desc_valid,
  input  logic        desc_ready,
  input  logic [63:0] m_dec_tdata,
  input  logic [7:0]  m_dec_tkeep,
  input  logic [15:0] m_dec_tuser,
  input  logic        m_dec_tlast,
  input  logic        m_dec_tvalid,
  input  logic        m_dec_tready,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr,
  input  logic        core_check_enable,   // core domain has been reset once
  input  logic        apb_check_enable,    // APB domain has been reset once
  input  logic        pause_expected,      // CTRL.pause is 1 and in effect
  output int          violations
);

  bit output_pending = 1'b0;
  logic [88:0] output_held = '0;
  bit llr_pending = 1'b0;
  logic [48:0] llr_held = '0;
  bit desc_pending = 1'b0;
  logic [63:0] desc_held = '0;
  int reported = 0;

  initial violations = 0;

  function automatic void report(input string message);
    violations++;
    if (reported < 20)
      $display("PORT CHECK %0.3f ns: %s", $realtime, message);
    reported++;
  endfunction

  // CORE PORTS
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (s_llr_tready !== 1'b0)
        report($sformatf("s_llr_tready is %b while rst_n is asserted", s_llr_tready));
      if (desc_ready !== 1'b0)
        report($sformatf("desc_ready is %b while rst_n is asserted", desc_ready));
      if (m_dec_tvalid !== 1'b0)
        report($sformatf("m_dec_tvalid is %b while rst_n is asserted", m_dec_tvalid));
      output_pending = 1'b0;
      llr_pending = 1'b0;
      desc_pending = 1'b0;
    end else if (core_check_enable) begin
      if ($isunknown({s_llr_tready, desc_ready, m_dec_tvalid}))
        report($sformatf("unknown handshake output: s_llr_tready %b desc_ready %b m_dec_tvalid %b",
                         s_llr_tready, desc_ready, m_dec_tvalid));

      // output stream
      if (output_pending && m_dec_tvalid !== 1'b1)
        report("m_dec_tvalid fell before its beat was taken");
      if (output_pending && {m_dec_tlast, m_dec_tuser, m_dec_tkeep, m_dec_tdata} !== output_held)
        report($sformatf("m_dec beat changed while stalled: was %h, now %h", output_held,
                         {m_dec_tlast, m_dec_tuser, m_dec_tkeep, m_dec_tdata}));
      if (m_dec_tvalid === 1'b1 && $isunknown({m_dec_tlast, m_dec_tuser, m_dec_tkeep}))
        report("unknown m_dec_tlast, m_dec_tuser or m_dec_tkeep on a valid beat");
      if (m_dec_tvalid === 1'b1 && m_dec_tlast === 1'b0 && m_dec_tuser !== 16'h0)
        report($sformatf("m_dec_tuser %h on a beat that is not last", m_dec_tuser));
      output_pending = m_dec_tvalid === 1'b1 && m_dec_tready !== 1'b1;
      output_held = {m_dec_tlast, m_dec_tuser, m_dec_tkeep, m_dec_tdata};

      // our own sources follow the same rules
      if (llr_pending && (s_llr_tvalid !== 1'b1 || {s_llr_tlast, s_llr_tdata} !== llr_held))
        report("bench changed an LLR beat before it was taken");
      if (desc_pending && (desc_valid !== 1'b1 || desc_data !== desc_held))
        report("bench changed a descriptor before it was taken");
      llr_pending = s_llr_tvalid === 1'b1 && s_llr_tready !== 1'b1;
      llr_held = {s_llr_tlast, s_llr_tdata};
      desc_pending = desc_valid === 1'b1 && desc_ready !== 1'b1;
      desc_held = desc_data;

      if (pause_expected && desc_ready !== 1'b0)
        report("desc_ready is 1 while CTRL.pause is 1");
    end
  end

  // APB PORTS
  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      if (pready !== 1'b0)
        report($sformatf("pready is %b while presetn is asserted", pready));
    end else if (apb_check_enable && psel === 1'b1 && penable === 1'b1) begin
      if ($isunknown(pready))
        report("unknown pready in an access phase");
      else if (pready) begin
        if ($isunknown(pslverr))
          report("unknown pslverr at the end of an access");
        else if (pslverr && !pwrite && prdata !== 32'h0)
          report($sformatf("prdata %h with pslverr, 0 expected", prdata));
        else if (!pslverr && !pwrite && $isunknown(prdata))
          report($sformatf("unknown prdata %h at the end of a read", prdata));
      end
    end
  end

endmodule
