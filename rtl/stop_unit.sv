// Clean-layer count, stop decision and iteration count of a decode.
module stop_unit
  import cobourg_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [5:0]       rows,
  input  logic [4:0]       max_iter,
  input  logic             parity_valid,     // row checks of a pass are final
  input  logic [LANES-1:0] lane_parity,
  input  logic             flip_valid,       // new values of one column are registered
  input  logic [LANES-1:0] lane_flip,
  input  logic             layer_end,        // with flip_valid: last column of a layer
  output logic             stop,
  output logic             converged,
  output logic [4:0]       iterations
);

  logic       parity_error;
  logic       flipped;
  logic       dirty;
  logic       clean;
  logic [5:0] clean_count;
  logic [5:0] layer;
  logic [4:0] iteration;
  logic [4:0] stop_iteration;

  // The lanes clear their own checks at and above P.
  assign parity_error = parity_valid & (|lane_parity);
  assign flipped = flip_valid & (|lane_flip);
  assign clean = ~(dirty | flipped);

  // A pass's row checks can become final in the cycle that ends the layer before it, so they
  // open the next layer's account.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      dirty <= 1'b0;
      clean_count <= 6'd0;
      layer <= 6'd0;
      iteration <= 5'd1;
      stop <= 1'b0;
      stop_iteration <= 5'd0;
    end else if (layer_end && !stop) begin
      dirty <= parity_error;
      clean_count <= clean ? clean_count + 6'd1 : 6'd0;
      layer <= (layer == rows - 6'd1) ? 6'd0 : layer + 6'd1;
      iteration <= (layer == rows - 6'd1) ? iteration + 5'd1 : iteration;
      stop <= clean && (clean_count + 6'd1 == rows);
      stop_iteration <= iteration;
    end else begin
      dirty <= dirty | parity_error | flipped;
    end
  end

  assign converged = stop;
  assign iterations = stop ? stop_iteration : max_iter;

endmodule
