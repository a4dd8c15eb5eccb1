// Crossing between the eight APP banks and the lanes, in both directions.
module cyclic_shifter
  import cobourg_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [LANES-1:0]           lane_active,      // lanes below P

  input  logic [BANKS-1:0][63:0]     read_data,        // raw macro outputs
  input  logic                       capture_valid,    // stage 1
  input  logic                       offset_valid,     // stage 2
  input  logic [2:0]                 offset_amount,
  input  logic                       rotate_valid,     // stage 3
  input  logic [BANKS-1:0][5:0]      rotate_direct,    // a copy a slice
  input  logic [BANKS-1:0][5:0]      rotate_wrapped,
  input  logic [BANKS-1:0][6:0]      rotate_keep,
  output logic [LANES-1:0][7:0]      lane_value,

  input  logic [LANES-1:0][7:0]      lane_result,
  input  logic                       unrotate_valid,   // stage 7
  input  logic [BANKS-1:0][5:0]      unrotate_direct,  // a copy a slice
  input  logic [BANKS-1:0][5:0]      unrotate_wrapped,
  input  logic [BANKS-1:0][6:0]      unrotate_keep,
  input  logic                       place_valid,      // stage 8
  input  logic [BANKS-1:0][3:0]      place_select,     // one-hot group offset mod 4, a copy a slice
  input  logic [BANKS-1:0]           place_half,       // group offset of 4 or more, a copy a slice
  input  logic                       write_valid,      // stage 9
  output logic [BANKS-1:0][63:0]     write_data
);

  localparam int SLICES = BANKS;
  localparam int SLICE_LANES = LANES / SLICES;

  // ROTATIONS
  // Lane j takes lane (j + amount) mod 64. Every slice holds a copy of the amount, which drives the
  // multiplexers of its own eight lanes at every level.
  function automatic logic [LANES-1:0][7:0] rotate_lanes(input logic [LANES-1:0][7:0] value,
                                                         input logic [SLICES-1:0][5:0] amount);
    logic [LANES-1:0][7:0] result;
    logic [LANES-1:0][7:0] moved;
    result = value;
    for (int level = 0; level < 6; level++) begin
      for (int j = 0; j < LANES; j++) moved[j] = result[(j + (1 << level)) % LANES];
      for (int j = 0; j < LANES; j++) result[j] = amount[j / SLICE_LANES][level] ? moved[j] : result[j];
    end
    return result;
  endfunction

  // Group n takes group (n + amount) mod 8
  function automatic logic [BANKS-1:0][63:0] rotate_groups(input logic [BANKS-1:0][63:0] value,
                                                           input logic [2:0] amount);
    logic [BANKS-1:0][63:0] result;
    logic [BANKS-1:0][63:0] moved;
    result = value;
    for (int level = 0; level < 3; level++) begin
      for (int n = 0; n < BANKS; n++) moved[n] = result[(n + (1 << level)) % BANKS];
      result = amount[level] ? moved : result;
    end
    return result;
  endfunction

  // CLOCK GATES
  // One gate a stage and a 64-bit slice, so that each slice can sit beside its bank or lane group.
  logic [SLICES-1:0] capture_clk;
  logic [SLICES-1:0] offset_clk;
  logic [SLICES-1:0] rotate_clk;
  logic [SLICES-1:0] unrotate_clk;
  logic [SLICES-1:0] place_clk;
  logic [SLICES-1:0] write_clk;

  for (genvar s = 0; s < SLICES; s++) begin : g_gate
    clock_gate u_gate_capture (
      .clk(clk), .enable(capture_valid | ~rst_n), .test_enable(scan_en), .gclk(capture_clk[s])
    );
    clock_gate u_gate_offset (
      .clk(clk), .enable(offset_valid | ~rst_n), .test_enable(scan_en), .gclk(offset_clk[s])
    );
    clock_gate u_gate_rotate (
      .clk(clk), .enable(rotate_valid | ~rst_n), .test_enable(scan_en), .gclk(rotate_clk[s])
    );
    clock_gate u_gate_unrotate (
      .clk(clk), .enable(unrotate_valid | ~rst_n), .test_enable(scan_en), .gclk(unrotate_clk[s])
    );
    clock_gate u_gate_place (
      .clk(clk), .enable(place_valid | ~rst_n), .test_enable(scan_en), .gclk(place_clk[s])
    );
    clock_gate u_gate_write (
      .clk(clk), .enable(write_valid | ~rst_n), .test_enable(scan_en), .gclk(write_clk[s])
    );
  end

  // TOWARDS THE LANES
  logic [BANKS-1:0][63:0]  captured;
  logic [BANKS-1:0][63:0]  aligned;
  logic [BANKS-1:0][63:0]  aligned_next;
  logic [LANES-1:0][7:0]   direct;
  logic [LANES-1:0][7:0]   wrapped;
  logic [LANES-1:0][7:0]   rotated;

  assign aligned_next = rotate_groups(captured, offset_amount);
  assign direct = rotate_lanes(aligned, rotate_direct);
  assign wrapped = rotate_lanes(aligned, rotate_wrapped);

  // P-lane rotation: lanes below P - r take the plain rotation, the others the one wrapped at P.
  always_comb begin
    for (int j = 0; j < LANES; j++) rotated[j] = (7'(j) < rotate_keep[j / SLICE_LANES]) ? direct[j] : wrapped[j];
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_read
    logic [63:0] captured_slice;
    logic [63:0] aligned_slice;
    logic [63:0] rotated_slice;

    always_ff @(posedge capture_clk[s]) captured_slice <= read_data[s];
    always_ff @(posedge offset_clk[s]) aligned_slice <= aligned_next[s];
    always_ff @(posedge rotate_clk[s]) rotated_slice <= rotated[s * SLICE_LANES +: SLICE_LANES];

    assign captured[s] = captured_slice;
    assign aligned[s] = aligned_slice;
    assign lane_value[s * SLICE_LANES +: SLICE_LANES] = rotated_slice;
  end

  // TOWARDS THE BANKS
  logic [LANES-1:0][7:0]   back_direct;
  logic [LANES-1:0][7:0]   back_wrapped;
  logic [LANES-1:0][7:0]   unrotated_next;
  logic [LANES-1:0][7:0]   unrotated;
  logic [BANKS-1:0][63:0]  unrotated_groups;
  logic [BANKS-1:0][63:0]  placed_next;
  logic [BANKS-1:0][63:0]  placed;
  logic [BANKS-1:0]        placed_half_slice;
  logic [BANKS-1:0][63:0]  write_next;

  assign back_direct = rotate_lanes(lane_result, unrotate_direct);
  assign back_wrapped = rotate_lanes(lane_result, unrotate_wrapped);

  // Zero at and above P
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      unrotated_next[i] = (7'(i) < unrotate_keep[i / SLICE_LANES]) ? back_direct[i]
                        : (lane_active[i] ? back_wrapped[i] : 8'd0);
    end
  end

  // Slice s takes group (s - offset) mod 8: stage 8 moves by the offset mod 4 and stage 9 by the
  // rest, so that neither crosses more than half the slices.
  assign unrotated_groups = unrotated;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      placed_next[s] = '0;
      for (int o = 0; o < 4; o++) begin
        placed_next[s] = placed_next[s] | (unrotated_groups[(s - o + BANKS) % BANKS] & {64{place_select[s][o]}});
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) write_next[s] = placed_half_slice[s] ? placed[(s + 4) % BANKS] : placed[s];
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_write
    logic [63:0] unrotated_slice;
    logic [63:0] placed_slice;
    logic [63:0] write_slice;

    always_ff @(posedge unrotate_clk[s]) unrotated_slice <= unrotated_next[s * SLICE_LANES +: SLICE_LANES];
    logic        half_slice;

    always_ff @(posedge place_clk[s]) begin
      placed_slice <= placed_next[s];
      half_slice <= place_half[s];
    end
    always_ff @(posedge write_clk[s]) write_slice <= write_next[s];

    assign unrotated[s * SLICE_LANES +: SLICE_LANES] = unrotated_slice;
    assign placed[s] = placed_slice;
    assign placed_half_slice[s] = half_slice;
    assign write_data[s] = write_slice;
  end

endmodule
