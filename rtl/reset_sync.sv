// Reset synchronizer: two plain flops, so the reset reaches the logic synchronously.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage;
  logic held;

  // The flops take the raw reset as data and have no clear of their own, so
  // the reset reaches every other register through this chain alone. The
  // ports are gated by the raw reset to cover the latency.
  always_ff @(posedge clk) begin
    stage <= rst_n_in;
    held  <= stage;
  end

  // Scan test drives the reset straight from the port. The bypass is one
  // library cell, because synthesis otherwise merges it into the logic that
  // reads the reset and adds a consensus term through which the raw reset
  // reaches the registers with test_mode at 0.
  logic functional;

  assign functional = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (functional),
    .B2 (held),
    .Y  (rst_n_out)
  );

endmodule
