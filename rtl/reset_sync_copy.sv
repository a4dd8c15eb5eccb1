// Reset flop beside a stream interface, one cycle behind the core synchronizer.
module reset_sync_copy (
  input  logic clk,
  input  logic rst_n_sync,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic held;

  always_ff @(posedge clk) begin
    held <= rst_n_sync;
  end

  // Scan test drives the reset straight from the port, through one library
  // cell for the same reason as in reset_sync.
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
