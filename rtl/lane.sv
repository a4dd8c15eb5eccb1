// One check row of the layered offset min-sum decoder.
module lane (
  input  logic        clk,
  input  logic        old_clk,                // gated clocks of the lane group
  input  logic        pipe_clk,
  input  logic        minimum_clk,
  input  logic        final_clk,
  input  logic        head_clk,
  input  logic        result_clk,
  input  logic [19:0] fifo_clk,
  input  logic [1:0]  qshift,
  input  logic [1:0]  beta,
  input  logic        active,                 // lane below P

  input  logic [31:0] record_next,            // the next pass's record, from the row-state capture

  input  logic        next_old_first,         // stage 2, for stage 3 in the next cycle
  input  logic [4:0]  next_old_column,
  input  logic [18:0] next_old_select,
  input  logic        old_first_iteration,    // stage 3
  input  logic [7:0]  app_value,

  input  logic        minimum_first,          // stage 5
  input  logic [4:0]  minimum_column,
  input  logic [18:0] minimum_column_select,

  input  logic        final_load,             // last column of a pass in stage 5
  input  logic [19:0] fifo_head_select,       // a cycle ahead of stage 6
  input  logic [4:0]  head_column,
  input  logic        result_valid,           // stage 6

  output logic [31:0] record_final,
  output logic        parity,
  output logic [7:0]  result,
  output logic        flip
);

  localparam int FIFO_DEPTH = 20;
  localparam int DEGREE = 19;

  // ARITHMETIC
  // Magnitude of a check message, max(m - beta, 0) << qshift
  function automatic logic [6:0] message_size(input logic [3:0] magnitude, input logic [1:0] offset,
                                              input logic [1:0] step);
    logic [3:0] reduced;
    reduced = (magnitude > {2'b00, offset}) ? magnitude - {2'b00, offset} : 4'd0;
    return 7'({3'd0, reduced} << step);
  endfunction

  function automatic logic [7:0] saturate(input logic signed [8:0] value);
    return (value > 9'sd127) ? 8'd127 : (value < -9'sd127) ? 8'h81 : value[7:0];
  endfunction

  // ROW RECORDS
  // The next pass's record waits in the row-state capture registers until its first column reaches
  // stage 3. It is taken in as index, signs, sign parity and the two message magnitudes.
  logic [4:0]        old_index;
  logic [DEGREE-1:0] old_signs;
  logic              old_parity;
  logic [6:0]        old_size_min1;
  logic [6:0]        old_size_min2;

  always_ff @(posedge old_clk) begin
    old_index <= record_next[12:8];
    old_signs <= record_next[31:13];
    old_parity <= ^record_next[31:13];
    old_size_min1 <= message_size(record_next[3:0], beta, qshift);
    old_size_min2 <= message_size(record_next[7:4], beta, qshift);
  end

  // STAGE 3: OLD CHECK MESSAGE
  // The column's sign and whether the column holds the index are taken a cycle ahead, from the record
  // that lands for a pass's first column (column 0), else from the record in place. The register
  // holds the addend of stage 4 instead of the message: the magnitude for a negative message, else
  // its complement, with the carry into stage 4 equal to bit 7. The subtraction of stage 4 then needs
  // no negation here.
  logic       old_sign;
  logic       old_hit;
  logic [6:0] old_size;
  logic       old_negative;
  logic [7:0] c2v_old_addend;

  always_ff @(posedge clk) begin
    old_sign <= next_old_first ? record_next[13] : |(old_signs & next_old_select);
    old_hit <= next_old_first ? record_next[12:8] == 5'd0 : old_index == next_old_column;
  end

  assign old_size = old_first_iteration ? 7'd0 : old_hit ? old_size_min2 : old_size_min1;
  assign old_negative = old_parity ^ old_sign;

  always_ff @(posedge pipe_clk) c2v_old_addend <= {1'b0, old_size} ^ {8{!old_negative}};

  // STAGE 4: V2C AND MAGNITUDE
  // The magnitude is taken from the unsaturated difference, which gives the same 4-bit result.
  logic signed [8:0] difference;
  logic [8:0] difference_size;
  logic [8:0] difference_scaled;
  logic [7:0] v2c;
  logic [3:0] v2c_magnitude;
  logic       v2c_negative;
  logic       app_negative;

  assign difference = {app_value[7], app_value} + {c2v_old_addend[7], c2v_old_addend} + {8'd0, c2v_old_addend[7]};
  assign difference_size = difference[8] ? 9'd0 - difference : difference;
  assign difference_scaled = difference_size >> qshift;
  assign v2c = saturate(difference);

  always_ff @(posedge pipe_clk) begin
    v2c_magnitude <= (difference_scaled > 9'd15) ? 4'd15 : difference_scaled[3:0];
    v2c_negative <= v2c[7];
    app_negative <= app_value[7];
  end

  // V2C FIFO
  // v2c and the hard decision read
  logic [FIFO_DEPTH-1:0][8:0] fifo;
  logic [8:0]                 fifo_head;

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    logic [8:0] entry;

    always_ff @(posedge fifo_clk[e]) entry <= {app_value[7], v2c};

    assign fifo[e] = entry;
  end

  // The entry that stage 6 takes is read a cycle ahead into fifo_head.
  logic [8:0] fifo_selected;

  always_comb begin
    fifo_selected = 9'd0;
    for (int e = 0; e < FIFO_DEPTH; e++) fifo_selected = fifo_selected | (fifo[e] & {9{fifo_head_select[e]}});
  end

  always_ff @(posedge head_clk) fifo_head <= fifo_selected;

  // STAGE 5: MINIMA, INDEX AND SIGNS
  logic [3:0]        min1;
  logic [3:0]        min2;
  logic [4:0]        index;
  logic [DEGREE-1:0] signs;
  logic              sign_parity;
  logic              check_parity;
  logic [3:0]        min1_next;
  logic [3:0]        min2_next;
  logic [4:0]        index_next;
  logic [DEGREE-1:0] signs_next;
  logic              sign_parity_next;
  logic              check_parity_next;
  logic              below_min1;
  logic              below_min2;
  logic [DEGREE-1:0] sign_bit;

  assign below_min1 = v2c_magnitude < min1;
  assign below_min2 = v2c_magnitude < min2;
  assign sign_bit = minimum_column_select & {DEGREE{v2c_negative}};

  always_comb begin
    if (minimum_first) begin
      min1_next = v2c_magnitude;
      min2_next = 4'd15;
      index_next = minimum_column;
      signs_next = sign_bit;
      sign_parity_next = v2c_negative;
      check_parity_next = app_negative;
    end else begin
      min1_next = below_min1 ? v2c_magnitude : min1;
      min2_next = below_min1 ? min1 : (below_min2 ? v2c_magnitude : min2);
      index_next = below_min1 ? minimum_column : index;
      signs_next = signs | sign_bit;
      sign_parity_next = sign_parity ^ v2c_negative;
      check_parity_next = check_parity ^ app_negative;
    end
  end

  always_ff @(posedge minimum_clk) begin
    min1 <= min1_next;
    min2 <= min2_next;
    index <= index_next;
    signs <= signs_next;
    sign_parity <= sign_parity_next;
    check_parity <= check_parity_next;
  end

  // The final record serves the write-back while the accumulator takes the next pass. Stage 6 keeps
  // its own copy of the index and the two message sizes, so that the record's long wires to the row
  // state stay off its path, and compares the index with the column a cycle ahead.
  // The sizes are formed from every candidate in parallel with the compares.
  logic       final_sign_parity;
  logic [4:0] final_index;
  logic [6:0] final_size_min1;
  logic [6:0] final_size_min2;
  logic [6:0] size_v2c;
  logic [6:0] size_min1;
  logic [6:0] size_min2;
  logic [6:0] size_top;

  assign size_v2c = message_size(v2c_magnitude, beta, qshift);
  assign size_min1 = message_size(min1, beta, qshift);
  assign size_min2 = message_size(min2, beta, qshift);
  assign size_top = message_size(4'd15, beta, qshift);

  always_ff @(posedge final_clk) begin
    record_final <= {signs_next, index_next, min2_next, min1_next};
    final_sign_parity <= sign_parity_next;
    final_index <= index_next;
    final_size_min1 <= (minimum_first || below_min1) ? size_v2c : size_min1;
    final_size_min2 <= minimum_first ? size_top : below_min1 ? size_min1 : below_min2 ? size_v2c : size_min2;
  end

  // The row check and the flag of a changed decision are registered in every lane, used or not, and
  // cleared at and above P, so that the stopping rule can take them without a mask.
  always_ff @(posedge clk) begin
    if (final_load) parity <= active & check_parity_next;
  end

  logic index_hit;

  // A new record's index is compared by its two sources, beside the search for the minimum.
  logic hit_minimum;
  logic hit_index;
  logic hit_final;

  assign hit_minimum = head_column == minimum_column;
  assign hit_index = head_column == index;
  assign hit_final = head_column == final_index;

  always_ff @(posedge head_clk) begin
    index_hit <= final_load ? ((minimum_first || below_min1) ? hit_minimum : hit_index) : hit_final;
  end

  // STAGE 6: NEW CHECK MESSAGE AND NEW VALUE
  // The new value is formed with both magnitudes, and the index compare picks one at the end.
  logic [7:0]        new_message_min1;
  logic [7:0]        new_message_min2;
  logic              new_negative;
  logic signed [8:0] sum_min1;
  logic signed [8:0] sum_min2;
  logic [7:0]        new_value;

  assign new_negative = final_sign_parity ^ fifo_head[7];
  assign new_message_min1 = new_negative ? 8'd0 - {1'b0, final_size_min1} : {1'b0, final_size_min1};
  assign new_message_min2 = new_negative ? 8'd0 - {1'b0, final_size_min2} : {1'b0, final_size_min2};
  assign sum_min1 = {fifo_head[7], fifo_head[7:0]} + {new_message_min1[7], new_message_min1};
  assign sum_min2 = {fifo_head[7], fifo_head[7:0]} + {new_message_min2[7], new_message_min2};
  assign new_value = index_hit ? saturate(sum_min2) : saturate(sum_min1);

  always_ff @(posedge result_clk) result <= new_value;

  always_ff @(posedge clk) begin
    if (result_valid) flip <= active & (new_value[7] ^ fifo_head[8]);
  end

endmodule
