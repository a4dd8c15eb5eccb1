// One check row of the layered offset min-sum decoder.
module lane (
  input  logic        next_clk,               // gated clocks of the lane group
  input  logic        old_clk,
  input  logic        pipe_clk,
  input  logic        minimum_clk,
  input  logic        final_clk,
  input  logic        result_clk,
  input  logic [19:0] fifo_clk,
  input  logic [1:0]  qshift,
  input  logic [1:0]  beta,

  input  logic [31:0] record_next_data,

  input  logic        old_first_iteration,    // stage 3
  input  logic [4:0]  old_column,
  input  logic [18:0] old_column_select,
  input  logic [7:0]  app_value,

  input  logic        minimum_first,          // stage 5
  input  logic [4:0]  minimum_column,
  input  logic [18:0] minimum_column_select,

  input  logic [4:0]  result_column,          // stage 6
  input  logic [19:0] fifo_read_select,

  output logic [31:0] record_final,
  output logic        parity,
  output logic [7:0]  result,
  output logic        flip
);

  localparam int FIFO_DEPTH = 20;
  localparam int DEGREE = 19;

  // ARITHMETIC
  function automatic logic [7:0] check_message(input logic [3:0] magnitude, input logic negative,
                                               input logic [1:0] offset, input logic [1:0] step);
    logic [3:0] reduced;
    logic [7:0] scaled;
    reduced = (magnitude > {2'b00, offset}) ? magnitude - {2'b00, offset} : 4'd0;
    scaled = {4'd0, reduced} << step;
    return negative ? 8'd0 - scaled : scaled;
  endfunction

  function automatic logic [7:0] saturate(input logic signed [8:0] value);
    return (value > 9'sd127) ? 8'd127 : (value < -9'sd127) ? 8'h81 : value[7:0];
  endfunction

  // ROW RECORDS
  // The next pass's record waits in record_next until its first column reaches stage 3.
  logic [31:0] record_next;
  logic [31:0] record_old;

  always_ff @(posedge next_clk) record_next <= record_next_data;
  always_ff @(posedge old_clk) record_old <= record_next;

  // STAGE 3: OLD CHECK MESSAGE
  logic       old_negative;
  logic [3:0] old_magnitude;
  logic [7:0] old_message;
  logic [7:0] c2v_old;

  assign old_magnitude = (old_column == record_old[12:8]) ? record_old[7:4] : record_old[3:0];
  assign old_negative = (^record_old[31:13]) ^ (|(record_old[31:13] & old_column_select));
  assign old_message = old_first_iteration ? 8'd0 : check_message(old_magnitude, old_negative, beta, qshift);

  always_ff @(posedge pipe_clk) c2v_old <= old_message;

  // STAGE 4: V2C AND MAGNITUDE
  // The magnitude is taken from the unsaturated difference, which gives the same 4-bit result.
  logic signed [8:0] difference;
  logic [8:0] difference_size;
  logic [8:0] difference_scaled;
  logic [7:0] v2c;
  logic [3:0] v2c_magnitude;
  logic       v2c_negative;
  logic       app_negative;

  assign difference = {app_value[7], app_value} - {c2v_old[7], c2v_old};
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

  always_comb begin
    fifo_head = 9'd0;
    for (int e = 0; e < FIFO_DEPTH; e++) fifo_head = fifo_head | (fifo[e] & {9{fifo_read_select[e]}});
  end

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

  // The final record serves the write-back while the accumulator takes the next pass.
  logic final_sign_parity;

  always_ff @(posedge final_clk) begin
    record_final <= {signs_next, index_next, min2_next, min1_next};
    final_sign_parity <= sign_parity_next;
    parity <= check_parity_next;
  end

  // STAGE 6: NEW CHECK MESSAGE AND NEW VALUE
  logic [3:0]        new_magnitude;
  logic              new_negative;
  logic [7:0]        c2v_new;
  logic signed [8:0] sum;
  logic [7:0]        new_value;

  assign new_magnitude = (result_column == record_final[12:8]) ? record_final[7:4] : record_final[3:0];
  assign new_negative = final_sign_parity ^ fifo_head[7];
  assign c2v_new = check_message(new_magnitude, new_negative, beta, qshift);
  assign sum = {fifo_head[7], fifo_head[7:0]} + {c2v_new[7], c2v_new};
  assign new_value = saturate(sum);

  always_ff @(posedge result_clk) begin
    result <= new_value;
    flip <= new_value[7] ^ fifo_head[8];
  end

endmodule
