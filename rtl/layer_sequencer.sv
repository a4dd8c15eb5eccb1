// Pass schedule of the decoding core: base-graph walk, APP port rules and row-state traffic.
module layer_sequencer
  import cobourg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,             // the block's reset input, for the checks alone
  input  logic                   start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  block_t                 params,                 // the decode settings only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   stop,
  output logic                   prepare,                // settings taken, decode about to run
  output logic                   done,

  output logic [LANES-1:0]       lane_active,
  output logic [1:0]             qshift,
  output logic [1:0]             beta,
  output logic [5:0]             rows,
  output logic [4:0]             max_iter,

  output logic [BANKS-1:0]       app_ce,
  output logic [BANKS-1:0]       app_write,
  output logic [BANKS-1:0][7:0]  app_addr,

  output logic                   capture_valid,          // stage 1
  output logic                   offset_valid,           // stage 2
  output logic [2:0]             offset_amount,
  output logic                   record_old_load,
  output logic                   rotate_valid,           // stage 3
  output logic [BANKS-1:0][5:0]  rotate_direct,          // a copy a shifter slice
  output logic [BANKS-1:0][5:0]  rotate_wrapped,
  output logic [BANKS-1:0][6:0]  rotate_keep,
  output logic                   old_valid,
  output logic                   old_first_iteration,
  output logic                   next_old_first,         // stage 2, for stage 3 in the next cycle
  output logic [4:0]             next_old_column,
  output logic [18:0]            next_old_select,
  output logic                   v2c_valid,              // stage 4
  output logic [19:0]            fifo_write_select,
  output logic                   minimum_valid,          // stage 5
  output logic                   minimum_first,
  output logic                   minimum_last,
  output logic [4:0]             minimum_column,
  output logic [18:0]            minimum_column_select,
  output logic                   fifo_head_load,         // stage 6 runs in the next cycle
  output logic [LANES/8-1:0][19:0] fifo_head_select,     // FIFO entry of that cycle, a copy a lane group
  output logic [4:0]             head_column,            // column of that cycle
  output logic                   result_valid,           // stage 6
  output logic                   unrotate_valid,         // stage 7
  output logic [BANKS-1:0][5:0]  unrotate_direct,        // a copy a shifter slice
  output logic [BANKS-1:0][5:0]  unrotate_wrapped,
  output logic [BANKS-1:0][6:0]  unrotate_keep,
  output logic                   place_valid,            // stage 8
  output logic [BANKS-1:0][3:0]  place_select,           // one-hot group offset mod 4, a copy a slice
  output logic [BANKS-1:0]       place_half,             // group offset of 4 or more, a copy a slice
  output logic                   write_valid,            // stage 9

  output logic                   parity_valid,
  output logic                   flip_valid,
  output logic                   layer_end,

  output logic [BANKS-1:0]       row_ce,
  output logic [BANKS-1:0]       row_write,
  output logic [BANKS-1:0][7:0]  row_addr,
  output logic                   row_data_load,
  output logic                   row_data_east,
  output logic [2:0]             row_write_rotation,
  output logic [2:0]             row_read_rotation,
  output logic                   record_west_load,
  output logic                   record_east_load
);

  localparam int QUEUE_DEPTH = 8;
  localparam int HEAD_COPIES = LANES / 8;
  localparam int FIFO_DEPTH = 20;
  localparam int DEGREE = 19;

  // SETTINGS
  typedef enum logic [1:0] {IDLE, PREPARE, RUN, DRAIN} state_t;

  state_t      state;
  logic        idle;                                     // state IDLE, in a register of its own
  logic        bg;
  logic [7:0]  lifting;
  logic [2:0]  passes;
  logic [6:0]  lanes_used;
  logic [3:0]  groups;
  logic [1:0]  words;
  logic [2:0]  set_index;
  logic [4:0]  record_groups;
  logic [7:0]  pass_count;
  logic [6:0]  lane_count;
  logic [5:0]  layer_count;
  logic [2:0]  pass_number;
  logic [LANES-1:0] lane_limit;                          // lane_active of the next decode
  logic        mask_load;
  logic        finishing;

  // Lifting sizes are a * 2^j; set i_LS follows from the odd part a, with a = 2 for powers of two.
  function automatic logic [2:0] lifting_set(input logic [7:0] size);
    logic [7:0] odd;
    odd = size;
    for (int step = 0; step < 7; step++) odd = odd[0] ? odd : odd >> 1;
    return 3'((odd - 8'd1) >> 1);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bg <= 1'b0;
      lifting <= 8'd0;
      passes <= 3'd0;
      lanes_used <= 7'd0;
      groups <= 4'd0;
      words <= 2'd0;
      rows <= 6'd0;
      max_iter <= 5'd0;
      qshift <= 2'd0;
      beta <= 2'd0;
      lane_count <= 7'd0;
      layer_count <= 6'd0;
      pass_number <= 3'd0;
    end else if (idle && start) begin
      bg <= params.bg;
      lifting <= params.zc;
      passes <= params.k;
      lanes_used <= params.p;
      groups <= params.g;
      words <= params.w;
      rows <= params.rows;
      max_iter <= params.max_iter;
      qshift <= params.qshift;
      beta <= params.beta;
      lane_count <= params.p;
      layer_count <= params.rows;
      pass_number <= params.k;
    end
  end

  // The values formed from the settings come from copies of their own, and the lane mask follows a
  // cycle after PREPARE, long before a lane is used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_index <= 3'd0;
      record_groups <= 5'd0;
      pass_count <= 8'd0;
      lane_limit <= '0;
      mask_load <= 1'b0;
      lane_active <= '0;
    end else begin
      if (prepare) begin
        set_index <= lifting_set(lifting);
        record_groups <= 5'((lane_count + 7'd3) >> 2);
        pass_count <= 8'(layer_count) * 8'(pass_number);
        for (int j = 0; j < LANES; j++) lane_limit[j] <= 7'(j) < lane_count;
      end
      mask_load <= prepare;
      if (mask_load) lane_active <= lane_limit;
    end
  end

  // CLASS WORD PLACEMENT
  // Column c, class q: group q G of the column starts at word c W + (q G div 8) of bank (q G mod 8).
  typedef struct packed {
    logic [7:0] word;
    logic [2:0] offset;
  } place_t;

  function automatic place_t class_place(input logic [6:0] column, input logic [1:0] class_index,
                                         input logic [1:0] column_words, input logic [3:0] class_groups);
    logic [7:0] column_word;
    logic [4:0] first_group;
    column_word = (column_words[1] ? {column, 1'b0} : 8'd0) + (column_words[0] ? {1'b0, column} : 8'd0);
    first_group = (class_index[1] ? {class_groups, 1'b0} : 5'd0) + (class_index[0] ? {1'b0, class_groups} : 5'd0);
    return '{word: column_word + {6'd0, first_group[4:3]}, offset: first_group[2:0]};
  endfunction

  function automatic logic [BANKS-1:0] class_banks(input logic [2:0] offset, input logic [3:0] class_groups);
    logic [BANKS-1:0] used;
    for (int b = 0; b < BANKS; b++) used[b] = {1'b0, 3'(b) - offset} < class_groups;
    return used;
  endfunction

  function automatic logic [BANKS-1:0][7:0] class_words(input place_t place);
    logic [BANKS-1:0][7:0] address;
    for (int b = 0; b < BANKS; b++) address[b] = place.word + {7'd0, 3'(b) < place.offset};
    return address;
  endfunction

  // BASE-GRAPH WALK
  // One circulant a cycle while the queue has room. The table is read a cycle ahead, for every set
  // and both graphs, at the entry that the walk holds in the next cycle: the same one without a
  // launch, and with one the entry of the ahead walk, which always stands one launch further on.
  typedef struct packed {
    logic [4:0] column_index;
    logic       first;
    logic       last;
    logic       layer_last;
    logic       first_iteration;
  } tag_t;

  logic       walking;
  logic [4:0] walk_iteration;
  logic [5:0] walk_layer;
  logic [1:0] walk_pass;
  logic [4:0] walk_column;
  logic [8:0] walk_entry;
  logic [8:0] walk_layer_entry;
  logic [4:0] layer_degree;
  logic [4:0] ahead_column;
  logic [1:0] ahead_pass;
  logic [5:0] ahead_layer;
  logic [8:0] ahead_entry;
  logic [8:0] ahead_layer_entry;
  logic [4:0] ahead_degree;
  logic       ahead_row_done;
  logic       ahead_layer_done;
  logic [8:0] table_entry;
  logic [1:0][6:0]  table_column_next;
  logic [15:0][7:0] table_shift_next;
  logic [1:0][6:0]  table_column;
  logic [15:0][7:0] table_shift;
  logic [6:0] rom_column;
  logic [7:0] rom_shift;
  logic [3:0] reserved;
  logic       launch;
  logic       row_done;
  logic       layer_done;
  logic       read_issue;
  tag_t       walk_tag;

  bg_rom u_rom (
    .bg(bg),
    .entry(table_entry),
    .row(ahead_layer),
    .column(table_column_next),
    .shift(table_shift_next),
    .degree(ahead_degree)
  );

  assign table_entry = idle ? 9'd0 : launch ? ahead_entry : walk_entry;

  always_ff @(posedge clk) begin
    table_column <= table_column_next;
    table_shift <= table_shift_next;
  end

  assign rom_column = table_column[bg];
  assign rom_shift = table_shift[{bg, set_index}];

  // The walk's degree is the one that the ahead walk had for the same layer.
  always_ff @(posedge clk) begin
    if (!rst_n) layer_degree <= 5'd0;
    else if (prepare || launch) layer_degree <= ahead_degree;
  end

  assign launch = walking && reserved < 4'(QUEUE_DEPTH);
  assign row_done = walk_column == layer_degree - 5'd1;
  assign layer_done = {1'b0, walk_pass} == passes - 3'd1;
  assign walk_tag = '{
    column_index: walk_column,
    first: walk_column == 5'd0,
    last: row_done,
    layer_last: layer_done,
    first_iteration: walk_iteration == 5'd1
  };

  always_ff @(posedge clk) begin
    if (!rst_n || idle) begin
      walking <= 1'b0;
      walk_iteration <= 5'd1;
      walk_layer <= 6'd0;
      walk_pass <= 2'd0;
      walk_column <= 5'd0;
      walk_entry <= 9'd0;
      walk_layer_entry <= 9'd0;
    end else if (prepare) begin
      walking <= 1'b1;
    end else if (launch) begin
      if (!row_done) begin
        walk_column <= walk_column + 5'd1;
        walk_entry <= walk_entry + 9'd1;
      end else if (!layer_done) begin
        walk_column <= 5'd0;
        walk_pass <= walk_pass + 2'd1;
        walk_entry <= walk_layer_entry;
      end else if (walk_layer != rows - 6'd1) begin
        walk_column <= 5'd0;
        walk_pass <= 2'd0;
        walk_layer <= walk_layer + 6'd1;
        walk_entry <= walk_entry + 9'd1;
        walk_layer_entry <= walk_entry + 9'd1;
      end else begin
        walk_column <= 5'd0;
        walk_pass <= 2'd0;
        walk_layer <= 6'd0;
        walk_entry <= 9'd0;
        walk_layer_entry <= 9'd0;
        walk_iteration <= walk_iteration + 5'd1;
        walking <= walk_iteration != max_iter;
      end
    end
  end

  // Every layer has two circulants at least, so the ahead walk starts at column 1.
  assign ahead_row_done = ahead_column == ahead_degree - 5'd1;
  assign ahead_layer_done = {1'b0, ahead_pass} == passes - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || idle) begin
      ahead_column <= 5'd1;
      ahead_pass <= 2'd0;
      ahead_layer <= 6'd0;
      ahead_entry <= 9'd1;
      ahead_layer_entry <= 9'd0;
    end else if (launch) begin
      if (!ahead_row_done) begin
        ahead_column <= ahead_column + 5'd1;
        ahead_entry <= ahead_entry + 9'd1;
      end else if (!ahead_layer_done) begin
        ahead_column <= 5'd0;
        ahead_pass <= ahead_pass + 2'd1;
        ahead_entry <= ahead_layer_entry;
      end else if (ahead_layer != rows - 6'd1) begin
        ahead_column <= 5'd0;
        ahead_pass <= 2'd0;
        ahead_layer <= ahead_layer + 6'd1;
        ahead_entry <= ahead_entry + 9'd1;
        ahead_layer_entry <= ahead_entry + 9'd1;
      end else begin
        ahead_column <= 5'd0;
        ahead_pass <= 2'd0;
        ahead_layer <= 6'd0;
        ahead_entry <= 9'd0;
        ahead_layer_entry <= 9'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || prepare) reserved <= 4'd0;
    else reserved <= reserved + {3'd0, launch} - {3'd0, read_issue};
  end

  // SHIFT ARITHMETIC
  // s = V mod Zc by restoring steps, then t = (s + p) mod Zc, class t mod k and rotation t div k. The
  // table keeps V modulo the largest lifting size of its set, at most 64 Zc, so steps 5 to 0 suffice.
  function automatic logic [7:0] reduce(input logic [7:0] value, input logic [7:0] modulus, input int step);
    logic [14:0] scaled;
    scaled = {7'd0, modulus} << step;
    return ({7'd0, value} >= scaled) ? value - scaled[7:0] : value;
  endfunction

  typedef struct packed {
    logic       valid;
    logic [1:0] pass;
    tag_t       tag;
    logic [6:0] column;
    logic [7:0] value;
  } shift_step_t;

  shift_step_t step1;
  shift_step_t step2;
  shift_step_t step3;
  shift_step_t step4;

  always_ff @(posedge clk) begin
    if (!rst_n || prepare) begin
      step1.valid <= 1'b0;
      step2.valid <= 1'b0;
      step3.valid <= 1'b0;
      step4.valid <= 1'b0;
    end else begin
      step1.valid <= launch;
      step2.valid <= step1.valid;
      step3.valid <= step2.valid;
      step4.valid <= step3.valid;
    end
  end

  always_ff @(posedge clk) begin
    step1.pass <= walk_pass;
    step1.tag <= walk_tag;
    step1.column <= rom_column;
    step1.value <= rom_shift;
    step2.pass <= step1.pass;
    step2.tag <= step1.tag;
    step2.column <= step1.column;
    step2.value <= reduce(reduce(step1.value, lifting, 5), lifting, 4);
    step3.pass <= step2.pass;
    step3.tag <= step2.tag;
    step3.column <= step2.column;
    step3.value <= reduce(reduce(step2.value, lifting, 3), lifting, 2);
    step4.pass <= step3.pass;
    step4.tag <= step3.tag;
    step4.column <= step3.column;
    step4.value <= reduce(reduce(step3.value, lifting, 1), lifting, 0);
  end

  // s div k and s mod k; s div 3 is (s * 171) >> 9 for s below 256.
  logic [5:0]  third_quotient;
  logic [7:0]  third_product;
  logic [5:0]  quotient;
  logic [1:0]  remainder;

  assign third_quotient = 6'(({8'd0, step4.value} * 16'd171) >> 9);
  assign third_product = {2'b00, third_quotient} + {1'b0, third_quotient, 1'b0};

  always_comb begin
    case (passes)
      3'd2: begin
        quotient = step4.value[6:1];
        remainder = {1'b0, step4.value[0]};
      end
      3'd3: begin
        quotient = third_quotient;
        remainder = 2'(step4.value - third_product);
      end
      3'd4: begin
        quotient = step4.value[7:2];
        remainder = step4.value[1:0];
      end
      default: begin
        quotient = step4.value[5:0];
        remainder = 2'd0;
      end
    endcase
  end

  typedef struct packed {
    logic       valid;
    logic [1:0] pass;
    tag_t       tag;
    logic [6:0] column;
    logic [5:0] quotient;
    logic [1:0] remainder;
  } division_t;

  division_t division;

  always_ff @(posedge clk) begin
    if (!rst_n || prepare) division.valid <= 1'b0;
    else division.valid <= step4.valid;
  end

  always_ff @(posedge clk) begin
    division.pass <= step4.pass;
    division.tag <= step4.tag;
    division.column <= step4.column;
    division.quotient <= quotient;
    division.remainder <= remainder;
  end

  typedef struct packed {
    tag_t       tag;
    logic [6:0] column;
    logic [1:0] class_index;
    logic [5:0] rotation;
  } candidate_t;

  logic [2:0]  class_sum;
  logic        class_carry;
  logic [5:0]  rotation_sum;
  candidate_t  arriving;

  assign class_sum = {1'b0, division.remainder} + {1'b0, division.pass};
  assign class_carry = class_sum >= passes;
  assign rotation_sum = division.quotient + {5'd0, class_carry};
  assign arriving.tag = division.tag;
  assign arriving.column = division.column;
  assign arriving.class_index = 2'(class_carry ? class_sum - passes : class_sum);
  assign arriving.rotation = ({1'b0, rotation_sum} == lanes_used) ? 6'd0 : rotation_sum;

  // CANDIDATE QUEUE
  candidate_t queue [QUEUE_DEPTH];
  logic [3:0] queue_count;
  candidate_t head;
  logic       head_valid;

  assign head = queue[0];
  assign head_valid = queue_count != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || prepare) queue_count <= 4'd0;
    else queue_count <= queue_count + {3'd0, division.valid} - {3'd0, read_issue};
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    candidate_t following;
    if (i < QUEUE_DEPTH - 1) begin : g_follow
      assign following = queue[i + 1];
    end else begin : g_end
      assign following = arriving;
    end
    always_ff @(posedge clk) begin
      if (read_issue) queue[i] <= (division.valid && 4'(i + 1) == queue_count) ? arriving : following;
      else if (division.valid && 4'(i) == queue_count) queue[i] <= arriving;
    end
  end

  // APP PORT RULES
  // A write takes the port whenever stage 8 holds one. A read waits for a pending write to its class
  // word and for 20 values in flight. A pass's first read also waits for the pass two before to
  // finish writing and for its row record, and its last read until its write slots follow the
  // previous pass's last write.
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       first_iteration;
    logic [4:0] column_index;
    logic [2:0] offset;
    logic [5:0] rotation;
    logic [6:0] keep;                                    // lanes that take the plain rotation, P - r
    logic [5:0] wrapped;                                 // rotation wrapped at P, r - P
  } read_control_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [6:0] column;
    logic [1:0] class_index;
  } write_control_t;

  logic [4:0]             outstanding;
  logic [1:0]             passes_in_flight;
  logic [4:0]             last_wait;
  logic                   record_ready;
  logic                   write_slot;
  logic                   hazard;
  write_control_t         stage8;
  logic [6:0]             request_column;
  logic [1:0]             request_class;
  place_t                 request_place;
  logic [BANKS-1:0]       request_banks;

  assign write_slot = stage8.valid;
  assign read_issue = state == RUN && head_valid && !write_slot && !stop && !hazard
                      && outstanding < 5'(FIFO_DEPTH)
                      && (!head.tag.first || (passes_in_flight < 2'd2 && record_ready))
                      && (!head.tag.last || last_wait == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || prepare) begin
      outstanding <= 5'd0;
      passes_in_flight <= 2'd0;
      last_wait <= 5'd0;
    end else begin
      if (write_slot) begin
        outstanding <= outstanding - 5'd1;
        passes_in_flight <= passes_in_flight - {1'b0, stage8.last};
      end else if (read_issue) begin
        outstanding <= outstanding + 5'd1;
        passes_in_flight <= passes_in_flight + {1'b0, head.tag.first};
      end
      if (read_issue && head.tag.last) last_wait <= head.tag.column_index;
      else if (last_wait != 5'd0) last_wait <= last_wait - 5'd1;
    end
  end

  // Port request: the write slot, else the read
  assign request_column = write_slot ? stage8.column : head.column;
  assign request_class = write_slot ? stage8.class_index : head.class_index;
  assign request_place = class_place(request_column, request_class, words, groups);
  assign request_banks = class_banks(request_place.offset, groups);

  // port_busy and row_busy follow whether any enable is on, beside the sequencer, for the run control.
  logic port_busy;
  logic row_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      app_ce <= '0;
      app_write <= '0;
      app_addr <= '0;
      port_busy <= 1'b0;
    end else begin
      app_ce <= (write_slot || read_issue) ? request_banks : '0;
      app_write <= write_slot ? request_banks : '0;
      app_addr <= class_words(request_place);
      port_busy <= (write_slot || read_issue) && (|request_banks);
    end
  end

  // READ PIPELINE
  read_control_t           port;
  read_control_t           access;
  read_control_t           stage1;
  logic                    stage2_valid;
  logic                    stage2_first;
  logic                    stage2_last;
  logic                    stage2_first_iteration;
  logic [4:0]              stage2_column;
  logic [DEGREE-1:0]       stage1_select;
  logic [BANKS-1:0][5:0]   stage2_rotation;
  logic [BANKS-1:0][6:0]   stage2_keep;
  logic [BANKS-1:0][5:0]   stage2_wrapped;
  logic                    stage3_valid;
  logic                    stage3_first;
  logic                    stage3_last;
  logic [4:0]              stage3_column;
  logic                    stage4_valid;
  logic                    stage4_first;
  logic                    stage4_last;
  logic [4:0]              stage4_column;
  logic [DEGREE-1:0]       stage4_select;
  logic                    stage5_valid;
  logic                    stage5_last;
  logic [FIFO_DEPTH-1:0]   write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n || prepare) begin
      port <= '0;
      access <= '0;
      stage1 <= '0;
      stage2_valid <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last <= 1'b0;
      stage2_first_iteration <= 1'b0;
      stage2_column <= 5'd0;
      stage3_valid <= 1'b0;
      stage3_first <= 1'b0;
      stage3_last <= 1'b0;
      stage3_column <= 5'd0;
      stage4_valid <= 1'b0;
      stage4_first <= 1'b0;
      stage4_last <= 1'b0;
      stage4_column <= 5'd0;
      stage4_select <= '0;
      stage5_valid <= 1'b0;
      stage5_last <= 1'b0;
      write_pointer <= FIFO_DEPTH'(1);
    end else begin
      port <= '{
        valid: read_issue,
        first: head.tag.first,
        last: head.tag.last,
        first_iteration: head.tag.first_iteration,
        column_index: head.tag.column_index,
        offset: request_place.offset,
        rotation: head.rotation,
        keep: 7'(lanes_used - {1'b0, head.rotation}),
        wrapped: 6'(head.rotation - lanes_used[5:0])
      };
      access <= port;
      stage1 <= access;
      stage2_valid <= stage1.valid;
      stage2_first <= stage1.first;
      stage2_last <= stage1.last;
      stage2_first_iteration <= stage1.first_iteration;
      stage2_column <= stage1.column_index;
      stage3_valid <= stage2_valid;
      stage3_first <= stage2_first;
      stage3_last <= stage2_last;
      stage3_column <= stage2_column;
      stage4_valid <= stage3_valid;
      stage4_first <= stage3_first;
      stage4_last <= stage3_last;
      stage4_column <= stage3_column;
      stage4_select <= DEGREE'(1) << stage3_column;
      stage5_valid <= stage4_valid;
      stage5_last <= stage4_last;
      if (stage3_valid) write_pointer <= {write_pointer[FIFO_DEPTH-2:0], write_pointer[FIFO_DEPTH-1]};
    end
  end

  // Rotation of stage 3, a copy for each shifter slice
  always_ff @(posedge clk) begin
    stage1_select <= DEGREE'(1) << access.column_index;
    stage2_rotation <= {BANKS{stage1.rotation}};
    stage2_keep <= {BANKS{stage1.keep}};
    stage2_wrapped <= {BANKS{stage1.wrapped}};
  end

  assign capture_valid = access.valid;
  assign offset_valid = stage1.valid;
  assign offset_amount = stage1.offset;
  assign record_old_load = stage1.valid && stage1.first;
  assign rotate_valid = stage2_valid;
  assign rotate_direct = stage2_rotation;
  assign rotate_wrapped = stage2_wrapped;
  assign rotate_keep = stage2_keep;
  assign old_valid = stage2_valid;
  assign old_first_iteration = stage2_first_iteration;
  assign next_old_first = stage1.first;
  assign next_old_column = stage1.column_index;
  assign next_old_select = stage1_select;
  assign v2c_valid = stage3_valid;
  assign fifo_write_select = write_pointer & {FIFO_DEPTH{stage3_valid}};
  assign minimum_valid = stage4_valid;
  assign minimum_first = stage4_first;
  assign minimum_last = stage4_last;
  assign minimum_column = stage4_column;
  assign minimum_column_select = stage4_select;
  assign parity_valid = stage5_valid && stage5_last;

  // WRITE-BACK
  // The write-back of a pass starts once its minima are final and runs one column a cycle. Column
  // and class of each read wait in a queue of their own until the column is written. The queue head
  // and the lanes' FIFO heads are registered a cycle ahead of stage 6, from head_pointer, which always
  // holds the next value of read_pointer.
  // The inverse rotation by (P - r) mod P is formed when the read is issued.
  typedef struct packed {
    logic [6:0] column;
    logic [1:0] class_index;
    logic [5:0] back_direct;
    logic [5:0] back_wrapped;
    logic [6:0] back_keep;
    logic       last;
    logic       layer_last;
  } write_info_t;

  typedef struct packed {
    logic [6:0] column;
    logic [1:0] class_index;
    logic       last;
    logic       layer_last;
  } head_info_t;

  write_info_t             info [FIFO_DEPTH];
  write_info_t             info_ahead;
  head_info_t              info_head;
  logic [FIFO_DEPTH-1:0]   info_valid;
  logic [FIFO_DEPTH-1:0]   info_pointer;
  logic [FIFO_DEPTH-1:0]   read_pointer;
  logic [FIFO_DEPTH-1:0]   head_pointer;
  logic                    burst_start;
  logic                    burst_active;
  logic [4:0]              result_column;
  write_control_t          stage6;
  logic                    stage6_layer_last;
  logic [2:0]              stage6_offset;
  write_control_t          stage7;

  assign burst_start = stage5_valid && stage5_last;
  assign result_valid = burst_start || burst_active;
  assign fifo_head_load = !prepare && ((stage4_valid && stage4_last) || (result_valid ? !info_head.last : burst_active));
  assign head_column = result_valid ? (info_head.last ? 5'd0 : result_column + 5'd1) : result_column;

  for (genvar c = 0; c < HEAD_COPIES; c++) begin : g_head
    always_ff @(posedge clk) begin
      if (!rst_n || prepare) fifo_head_select[c] <= FIFO_DEPTH'(1);
      else if (fifo_head_load) fifo_head_select[c] <= {fifo_head_select[c][FIFO_DEPTH-2:0], fifo_head_select[c][FIFO_DEPTH-1]};
    end
  end

  always_comb begin
    info_ahead = '0;
    for (int e = 0; e < FIFO_DEPTH; e++) info_ahead = info_ahead | (head_pointer[e] ? info[e] : '0);
  end

  logic [5:0] back_rotation;
  logic [5:0] head_direct;
  logic [5:0] head_wrapped;
  logic [6:0] head_keep;

  assign back_rotation = (head.rotation == 6'd0) ? 6'd0 : 6'(lanes_used - {1'b0, head.rotation});

  always_ff @(posedge clk) begin
    info_head <= '{
      column: info_ahead.column,
      class_index: info_ahead.class_index,
      last: info_ahead.last,
      layer_last: info_ahead.layer_last
    };
    head_direct <= info_ahead.back_direct;
    head_wrapped <= info_ahead.back_wrapped;
    head_keep <= info_ahead.back_keep;
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_info
    always_ff @(posedge clk) begin
      if (read_issue && info_pointer[e]) begin
        info[e] <= '{
          column: head.column,
          class_index: head.class_index,
          back_direct: back_rotation,
          back_wrapped: back_rotation - lanes_used[5:0],
          back_keep: (head.rotation == 6'd0) ? lanes_used : {1'b0, head.rotation},
          last: head.tag.last,
          layer_last: head.tag.layer_last
        };
      end
    end
  end

  // HAZARD
  // A read waits while a read of the same class word is not yet written: in the write queue or in
  // stages 6 to 8. A pass never reads a class word twice, so only earlier passes match. The test is
  // made a cycle ahead for the next head, with and without a read now, against the queue and the
  // stages as they will stand. The register needs no reset, since it counts only with a head.
  function automatic logic same_word(input logic [6:0] column_a, input logic [1:0] class_a,
                                     input logic [6:0] column_b, input logic [1:0] class_b);
    return column_a == column_b && class_a == class_b;
  endfunction

  logic [1:0][6:0]       next_column;                    // next head, by whether a read goes now
  logic [1:0][1:0]       next_class;
  logic [FIFO_DEPTH-1:0] info_kept;
  logic [2:0]            staged_valid;                   // stages 6 to 8 of the next cycle
  logic [2:0][6:0]       staged_column;
  logic [2:0][1:0]       staged_class;
  logic [1:0]            hazard_next;

  assign next_column[0] = (division.valid && queue_count == 4'd0) ? arriving.column : queue[0].column;
  assign next_class[0] = (division.valid && queue_count == 4'd0) ? arriving.class_index : queue[0].class_index;
  assign next_column[1] = (division.valid && queue_count == 4'd1) ? arriving.column : queue[1].column;
  assign next_class[1] = (division.valid && queue_count == 4'd1) ? arriving.class_index : queue[1].class_index;
  assign info_kept = info_valid & ~(read_pointer & {FIFO_DEPTH{result_valid}});
  assign staged_valid = {stage7.valid, stage6.valid && !stop, result_valid};
  assign staged_column = {stage7.column, stage6.column, info_head.column};
  assign staged_class = {stage7.class_index, stage6.class_index, info_head.class_index};

  always_comb begin
    hazard_next[0] = 1'b0;
    hazard_next[1] = same_word(head.column, head.class_index, next_column[1], next_class[1]);
    for (int issued = 0; issued < 2; issued++) begin
      for (int s = 0; s < 3; s++) begin
        hazard_next[issued] = hazard_next[issued]
                            || (staged_valid[s] && same_word(staged_column[s], staged_class[s], next_column[issued],
                                                               next_class[issued]));
      end
      for (int e = 0; e < FIFO_DEPTH; e++) begin
        hazard_next[issued] = hazard_next[issued]
                            || (info_kept[e] && same_word(info[e].column, info[e].class_index, next_column[issued],
                                                          next_class[issued]));
      end
    end
  end

  always_ff @(posedge clk) hazard <= hazard_next[read_issue];

  always_ff @(posedge clk) begin
    if (!rst_n || prepare) result_column <= 5'd0;
    else result_column <= head_column;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || prepare) begin
      info_valid <= '0;
      info_pointer <= FIFO_DEPTH'(1);
      read_pointer <= FIFO_DEPTH'(1);
      head_pointer <= FIFO_DEPTH'(1);
      burst_active <= 1'b0;
    end else begin
      info_valid <= (info_valid | (info_pointer & {FIFO_DEPTH{read_issue}})) & ~(read_pointer & {FIFO_DEPTH{result_valid}});
      if (read_issue) info_pointer <= {info_pointer[FIFO_DEPTH-2:0], info_pointer[FIFO_DEPTH-1]};
      if (fifo_head_load) head_pointer <= {head_pointer[FIFO_DEPTH-2:0], head_pointer[FIFO_DEPTH-1]};
      if (result_valid) begin
        read_pointer <= {read_pointer[FIFO_DEPTH-2:0], read_pointer[FIFO_DEPTH-1]};
        burst_active <= !info_head.last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || prepare) begin
      stage6 <= '0;
      stage6_layer_last <= 1'b0;
      stage6_offset <= 3'd0;
      stage7 <= '0;
      stage8 <= '0;
    end else begin
      stage6.valid <= result_valid;
      if (result_valid) begin
        stage6.first <= !burst_active;
        stage6.last <= info_head.last;
        stage6.column <= info_head.column;
        stage6.class_index <= info_head.class_index;
        stage6_layer_last <= info_head.layer_last;
        stage6_offset <= class_place(info_head.column, info_head.class_index, words, groups).offset;
      end
      stage7 <= stage6;
      stage7.valid <= stage6.valid && !stop;
      stage8 <= stage7;
    end
  end

  // Inverse rotation of stage 7, a copy for each shifter slice
  always_ff @(posedge clk) begin
    if (result_valid) begin
      unrotate_direct <= {BANKS{head_direct}};
      unrotate_wrapped <= {BANKS{head_wrapped}};
      unrotate_keep <= {BANKS{head_keep}};
    end
  end

  // Each slice of the shifter gets a copy of its own of the group offset, one-hot for the part
  // below 4, which stage 8 applies, and a flag for the move by 4, which stage 9 applies.
  for (genvar s = 0; s < BANKS; s++) begin : g_place
    always_ff @(posedge clk) begin
      place_select[s] <= 4'(1) << stage6_offset[1:0];
      place_half[s] <= stage6_offset[2];
    end
  end

  assign unrotate_valid = stage6.valid && !stop;
  assign place_valid = stage7.valid;
  assign write_valid = stage8.valid;
  assign flip_valid = stage6.valid;
  assign layer_end = stage6.valid && stage6.last && stage6_layer_last;

  // ROW STATE
  // Group n of pass pi is global group pi * ceil(P/4) + n. Groups 0 to 7 of a pass belong to the
  // west lanes and groups 8 to 15 to the east lanes, one access of all eight banks each.
  function automatic logic [BANKS-1:0] half_banks(input logic [2:0] rotation, input logic east,
                                                  input logic [4:0] pass_groups);
    logic [BANKS-1:0] used;
    for (int b = 0; b < BANKS; b++) used[b] = pass_groups[4] || {east, 3'(b) - rotation} < pass_groups[3:0];
    return used;
  endfunction

  function automatic logic [BANKS-1:0][7:0] half_words(input logic [10:0] base, input logic east);
    logic [BANKS-1:0][7:0] address;
    for (int b = 0; b < BANKS; b++) address[b] = base[10:3] + {7'd0, east} + {7'd0, 3'(b) < base[2:0]};
    return address;
  endfunction

  logic [10:0] store_base;
  logic [7:0]  store_pass;
  logic        store_west;
  logic        store_east;
  logic        store_done;
  logic [10:0] fetch_base;
  logic [7:0]  fetch_pass;
  logic        fetch_first_iteration;
  logic        fetch_wait;
  logic        fetch_west;
  logic        fetch_east;
  logic        fetch_west_issue;
  logic        fetch_east_issue;
  logic        consume;
  logic        row_read_west;
  logic        row_read_east;
  logic [2:0]  row_rotation;

  // Banks, words and write rotation of a store or fetch of either half, formed from its base a cycle
  // late. A base moves at least two cycles before its next access.
  logic [1:0][BANKS-1:0]      store_banks;
  logic [1:0][BANKS-1:0][7:0] store_words;
  logic [1:0][BANKS-1:0]      fetch_banks;
  logic [1:0][BANKS-1:0][7:0] fetch_words;

  always_ff @(posedge clk) begin
    row_write_rotation <= store_base[2:0];
    for (int half = 0; half < 2; half++) begin
      store_banks[half] <= half_banks(store_base[2:0], 1'(half), record_groups);
      store_words[half] <= half_words(store_base, 1'(half));
      fetch_banks[half] <= half_banks(fetch_base[2:0], 1'(half), record_groups);
      fetch_words[half] <= half_words(fetch_base, 1'(half));
    end
  end

  assign store_west = burst_start;
  assign store_done = (store_west && record_groups <= 5'd8) || store_east;
  assign fetch_west_issue = fetch_west && !store_west && !store_east;
  assign fetch_east_issue = fetch_east && !fetch_west && !store_west && !store_east;
  assign consume = read_issue && head.tag.first;

  always_ff @(posedge clk) begin
    if (!rst_n || prepare) begin
      store_base <= 11'd0;
      store_pass <= 8'd0;
      store_east <= 1'b0;
    end else begin
      store_east <= store_west && record_groups > 5'd8;
      if (store_done) begin
        store_base <= (store_pass == pass_count - 8'd1) ? 11'd0 : store_base + {6'd0, record_groups};
        store_pass <= (store_pass == pass_count - 8'd1) ? 8'd0 : store_pass + 8'd1;
      end
    end
  end

  // The next pass's record may land only after the current pass's first column has moved its own
  // record on (stage 2), so a fetch starts one cycle after the first read is issued.
  always_ff @(posedge clk) begin
    if (!rst_n || prepare) begin
      fetch_base <= 11'd0;
      fetch_pass <= 8'd0;
      fetch_first_iteration <= 1'b1;
      record_ready <= 1'b1;
      fetch_wait <= 1'b0;
      fetch_west <= 1'b0;
      fetch_east <= 1'b0;
    end else if (consume) begin
      record_ready <= 1'b0;
      fetch_wait <= 1'b1;
      fetch_base <= (fetch_pass == pass_count - 8'd1) ? 11'd0 : fetch_base + {6'd0, record_groups};
      fetch_pass <= (fetch_pass == pass_count - 8'd1) ? 8'd0 : fetch_pass + 8'd1;
      fetch_first_iteration <= fetch_first_iteration && fetch_pass != pass_count - 8'd1;
    end else if (fetch_wait) begin
      fetch_wait <= 1'b0;
      record_ready <= fetch_first_iteration;
      fetch_west <= !fetch_first_iteration;
      fetch_east <= !fetch_first_iteration && record_groups > 5'd8;
    end else begin
      if (fetch_west_issue) fetch_west <= 1'b0;
      if (fetch_east_issue) fetch_east <= 1'b0;
      if ((fetch_west_issue && !fetch_east) || fetch_east_issue) record_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_ce <= '0;
      row_write <= '0;
      row_busy <= 1'b0;
      row_read_west <= 1'b0;
      row_read_east <= 1'b0;
      record_west_load <= 1'b0;
      record_east_load <= 1'b0;
    end else begin
      row_read_west <= 1'b0;
      row_read_east <= 1'b0;
      if (store_west || store_east) begin
        row_ce <= store_banks[store_east];
        row_write <= store_banks[store_east];
        row_busy <= |store_banks[store_east];
      end else if (fetch_west_issue || fetch_east_issue) begin
        row_ce <= fetch_banks[fetch_east_issue];
        row_write <= '0;
        row_busy <= |fetch_banks[fetch_east_issue];
        row_read_west <= fetch_west_issue;
        row_read_east <= fetch_east_issue;
      end else begin
        row_ce <= '0;
        row_write <= '0;
        row_busy <= 1'b0;
      end
      record_west_load <= row_read_west;
      record_east_load <= row_read_east;
    end
  end

  // The words and the rotation count only with an enable or a load, so they need no reset, which
  // keeps them off the reset's path.
  always_ff @(posedge clk) begin
    if (store_west || store_east) begin
      row_addr <= store_words[store_east];
    end else if (fetch_west_issue || fetch_east_issue) begin
      row_addr <= fetch_words[fetch_east_issue];
      row_rotation <= fetch_base[2:0];
    end
    row_read_rotation <= row_rotation;
  end

  assign row_data_load = store_west || store_east;
  assign row_data_east = store_east;

  // RUN CONTROL
  logic pipeline_busy;

  assign pipeline_busy = port.valid || access.valid || stage1.valid || stage2_valid || stage3_valid
                         || stage4_valid || stage5_valid || burst_active || stage6.valid || stage7.valid
                         || stage8.valid || port_busy || store_east || row_busy;
  assign finishing = state == DRAIN && !pipeline_busy;

  // IDLE and PREPARE are also kept in registers of their own, which drive the many clears.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      idle <= 1'b1;
      prepare <= 1'b0;
      done <= 1'b0;
    end else begin
      idle <= (idle && !start) || finishing;
      prepare <= idle && start;
      done <= finishing;
      case (state)
        IDLE: if (start) state <= PREPARE;
        PREPARE: state <= RUN;
        RUN: if (stop || (!walking && reserved == 4'd0)) state <= DRAIN;
        DRAIN: if (!pipeline_busy) state <= IDLE;
      endcase
    end
  end

  // PORT CHECKS
  // The port takes a read or a write in one cycle, never both, and the first write of a pass is
  // taken exactly 10 cycles after its last read.
  logic [9:0] last_read_delay;

  always_ff @(posedge clk) begin
    if (!rst_n || prepare) last_read_delay <= '0;
    else last_read_delay <= {last_read_delay[8:0], read_issue && head.tag.last};
  end

  // The checks wait for the reset input too: from a random power-up state the
  // synchronized reset asserts only two cycles after it.
  always_ff @(posedge clk) begin
    if (rst_n && port_rst_n) begin
      assert (!(read_issue && write_slot));
      assert ((app_write & ~app_ce) == '0 && (app_write == '0 || app_write == app_ce));
      if (!stop) assert (last_read_delay[9] == (write_slot && stage8.first));
    end
  end

endmodule
