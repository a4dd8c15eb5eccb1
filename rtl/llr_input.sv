// LLR port register slice followed by the 16-beat input buffer.
module llr_input (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Stream port
  input  logic [47:0] s_llr_tdata,
  input  logic        s_llr_tvalid,
  output logic        s_llr_tready_int,
  input  logic        s_llr_tlast,

  // beats to the combiner
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [47:0] beat_data,
  output logic        beat_last,

  output logic [4:0]  free_entries
);

  localparam int DEPTH = 16;

  // PORT SLICE
  logic        slice_valid;
  logic [47:0] slice_data;
  logic        slice_last;
  logic        port_take;

  assign port_take = s_llr_tvalid && s_llr_tready_int;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= port_take;
    end
  end

  always_ff @(posedge clk) begin
    if (port_take) begin
      slice_data <= s_llr_tdata;
      slice_last <= s_llr_tlast;
    end
  end

  // BUFFER
  logic [48:0] buffer [DEPTH];
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [4:0]  count;
  logic        pop;
  logic [4:0]  count_next;

  assign pop        = beat_valid && beat_ready;
  assign count_next = count + {4'd0, slice_valid} - {4'd0, pop};

  always_ff @(posedge clk) begin
    if (slice_valid) begin
      buffer[write_ptr] <= {slice_last, slice_data};
    end
  end

  // The slice always empties into the buffer, so the port is ready only while
  // the buffer and the slice together hold at most 15 beats.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr        <= 4'd0;
      read_ptr         <= 4'd0;
      count            <= 5'd0;
      free_entries     <= 5'(DEPTH);
      s_llr_tready_int <= 1'b0;
    end else begin
      if (slice_valid) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 4'd1;
      end
      count            <= count_next;
      free_entries     <= 5'(DEPTH) - count_next;
      s_llr_tready_int <= (count_next + {4'd0, port_take}) < 5'(DEPTH);
    end
  end

  assign beat_valid = (count != 5'd0);
  assign {beat_last, beat_data} = buffer[read_ptr];

endmodule
