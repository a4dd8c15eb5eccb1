// Output packets: hard decisions with the CRC check, soft dumps and refusals.
module output_unit
  import cobourg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // job
  input  logic        start,
  input  logic [1:0]  mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  block_t      params,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        converged,
  input  logic [4:0]  iterations,
  input  logic [3:0]  error,
  output logic        done,
  output logic [2:0]  kind,
  output logic        busy,

  // APP reads
  output logic [7:0]  out_app_ce,
  output logic [7:0]  out_app_addr [BANKS],
  input  logic [63:0] app_rdata [BANKS],

  // decoded stream
  output logic [63:0] m_dec_tdata,
  output logic [7:0]  m_dec_tkeep,
  output logic [15:0] m_dec_tuser,
  output logic        m_dec_tlast,
  output logic        m_dec_tvalid_int,
  input  logic        m_dec_tready
);

  localparam logic [1:0] MODE_DECODE  = 2'd0;
  localparam logic [1:0] MODE_DUMP    = 2'd1;
  localparam logic [1:0] MODE_REFUSAL = 2'd2;

  localparam logic [2:0] KIND_PASSED  = 3'd0;
  localparam logic [2:0] KIND_NO_STOP = 3'd1;
  localparam logic [2:0] KIND_BAD_CRC = 3'd2;
  localparam logic [2:0] KIND_DUMP    = 3'd3;
  localparam logic [2:0] KIND_REFUSED = 3'd4;

  // CRC STEP MATRICES
  // Row j of a matrix selects the bits of {data, state} whose XOR is bit j
  // of the next state. Data bit 0 is the first bit of the block.
  function automatic logic [23:0][87:0] crc_matrix(input logic [23:0] poly, input int width, input int steps);
    logic [23:0][87:0] state;
    logic [87:0]       feedback;
    for (int j = 0; j < 24; j++) begin
      state[j] = (j < width) ? (88'd1 << j) : 88'd0;
    end
    for (int n = 0; n < steps; n++) begin
      feedback = state[width-1] ^ (88'd1 << (24 + n));
      for (int j = 23; j > 0; j--) begin
        state[j] = (j < width) ? (state[j-1] ^ (poly[j] ? feedback : 88'd0)) : 88'd0;
      end
      state[0] = feedback;
    end
    return state;
  endfunction

  localparam logic [23:0] CRC24A_POLY = 24'h864CFB;
  localparam logic [23:0] CRC16_POLY  = 24'h001021;

  localparam logic [23:0][87:0] CRC24A_WORD = crc_matrix(CRC24A_POLY, 24, 64);
  localparam logic [23:0][87:0] CRC24A_BYTE = crc_matrix(CRC24A_POLY, 24, 8);
  localparam logic [23:0][87:0] CRC16_WORD  = crc_matrix(CRC16_POLY, 16, 64);
  localparam logic [23:0][87:0] CRC16_BYTE  = crc_matrix(CRC16_POLY, 16, 8);

  // JOB
  logic        active;
  logic        dump;
  logic        decode;
  logic [7:0]  app_words;          // APP words a bank, Nc W
  logic [8:0]  reorder_select;     // one-hot: identity, then (k, G) pairs
  logic [13:0] send_bytes_left;
  logic        status_valid;
  logic [2:0]  kind_value;
  logic [15:0] status_word;

  assign busy      = active;
  assign dump      = (mode == MODE_DUMP);
  assign decode    = (mode == MODE_DECODE);
  assign app_words = 8'(params.nc) * 8'(params.w);

  // READ ISSUE
  logic [11:0] issue_bits_left;    // decode: hard decisions not yet requested
  logic [10:0] issue_reads_left;   // soft dump: bank reads not yet requested
  logic [7:0]  issue_word;
  logic [2:0]  issue_bank;
  logic [7:0]  read_addr;
  logic        more_groups;
  logic        gather_active;
  logic [1:0]  gather_size;
  logic [1:0]  gather_issued;
  logic [1:0]  gather_captured;
  logic [7:0]  gather_bits;
  logic        gather_full;
  logic        continue_group;
  logic        start_group;
  logic        issue_read;
  logic [1:0]  new_group_size;
  logic [7:0]  new_group_bits;
  logic        transfer;

  // capture pipeline
  logic        read_valid_macro;
  logic [1:0]  read_slot_macro;
  logic [2:0]  read_bank_macro;
  logic        read_valid_data;
  logic [1:0]  read_slot_data;
  logic [2:0]  read_bank_data;
  logic [63:0] capture_value;
  logic [63:0] sign_bits;

  // group buffer and chunks
  logic [191:0] gather_buffer;
  logic [191:0] reordered;
  logic [191:0] column_bits;
  logic [7:0]   column_bits_left;
  logic [1:0]   chunk_index;
  logic [6:0]   chunk_length;
  logic [63:0]  chunk_mask;
  logic [63:0]  chunk;
  logic         chunk_valid;
  logic         chunk_take;
  logic         column_free;
  logic         chunks_done;

  // packer and word stage
  logic [127:0] packed_bits;
  logic [6:0]   fill;
  logic [127:0] packed_base;
  logic [6:0]   fill_base;
  logic         word_full;
  logic         word_final;
  logic         word_ready;
  logic         word_pushed;
  logic         word_send;
  logic         word_step;
  logic         word_last;
  logic [7:0]   word_keep;
  logic [63:0]  word_data;
  logic [23:0]  crc;
  logic [23:0]  crc_word_next;
  logic [23:0]  crc_byte_next;

  // output queue
  logic         fifo_room;
  logic         push;
  logic         head_valid;
  logic [63:0]  head_data;
  logic [7:0]   head_keep;
  logic         head_last;
  logic         tail_valid;
  logic [63:0]  tail_data;
  logic [7:0]   tail_keep;
  logic         tail_last;
  logic [63:0]  push_data;
  logic [7:0]   push_keep;
  logic         push_last;
  logic         present;
  logic         pop;

  // GROUP SIZES
  // A decode group is one column of W words in all eight banks. A soft dump
  // group is up to three single-bank reads, one output beat each.
  assign more_groups = dump ? (issue_reads_left != 11'd0) : (issue_bits_left != 12'd0);

  always_comb begin
    if (dump) begin
      new_group_size = (issue_reads_left > 11'd3) ? 2'd3 : issue_reads_left[1:0];
      new_group_bits = {new_group_size, 6'd0};
    end else begin
      new_group_size = params.w;
      new_group_bits = (issue_bits_left > {4'd0, params.zc}) ? params.zc : issue_bits_left[7:0];
    end
  end

  assign gather_full    = gather_active && (gather_captured == gather_size);
  assign column_free    = (column_bits_left == 8'd0) || (chunk_take && column_bits_left <= 8'd64);
  assign transfer       = gather_full && column_free;
  assign continue_group = active && gather_active && (gather_issued != gather_size);
  assign start_group    = active && more_groups && (!gather_active || transfer);
  assign issue_read     = continue_group || start_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_bits_left  <= 12'd0;
      issue_reads_left <= 11'd0;
      issue_word       <= 8'd0;
      issue_bank       <= 3'd0;
      gather_active    <= 1'b0;
      gather_size      <= 2'd0;
      gather_issued    <= 2'd0;
      gather_captured  <= 2'd0;
      gather_bits      <= 8'd0;
      out_app_ce       <= 8'd0;
      read_valid_macro <= 1'b0;
      read_valid_data  <= 1'b0;
    end else begin
      read_valid_macro <= issue_read;
      read_valid_data  <= read_valid_macro;

      if (start) begin
        issue_bits_left  <= (mode == MODE_DECODE) ? params.kp : 12'd0;
        issue_reads_left <= (mode == MODE_DUMP) ? {app_words, 3'd0} : 11'd0;
        issue_word       <= 8'd0;
        issue_bank       <= 3'd0;
      end else if (issue_read) begin
        if (dump) begin
          issue_bank <= issue_bank + 3'd1;
          if (issue_bank == 3'd7) begin
            issue_word <= issue_word + 8'd1;
          end
        end else begin
          issue_word <= issue_word + 8'd1;
        end
      end

      if (start_group) begin
        if (dump) begin
          issue_reads_left <= issue_reads_left - {9'd0, new_group_size};
        end else begin
          issue_bits_left <= issue_bits_left - {4'd0, new_group_bits};
        end
      end

      if (start_group) begin
        gather_active <= 1'b1;
        gather_size   <= new_group_size;
        gather_bits   <= new_group_bits;
        gather_issued <= 2'd1;
      end else if (transfer) begin
        gather_active <= 1'b0;
      end else if (continue_group) begin
        gather_issued <= gather_issued + 2'd1;
      end

      if (start_group) begin
        gather_captured <= 2'd0;
      end else if (read_valid_data) begin
        gather_captured <= gather_captured + 2'd1;
      end

      if (!issue_read) begin
        out_app_ce <= 8'd0;
      end else if (dump) begin
        out_app_ce <= 8'd1 << issue_bank;
      end else begin
        out_app_ce <= 8'hFF;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      read_addr       <= issue_word;
      read_slot_macro <= start_group ? 2'd0 : gather_issued;
      read_bank_macro <= issue_bank;
    end
    read_slot_data <= read_slot_macro;
    read_bank_data <= read_bank_macro;
  end

  // Every bank reads the same word.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      out_app_addr[b] = read_addr;
    end
  end

  // CAPTURE
  // Read data is valid only in the cycle after the macro takes the read.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < 8; s++) begin
        sign_bits[8*b + s] = app_rdata[b][8*s + 7];
      end
    end
    capture_value = dump ? app_rdata[read_bank_data] : sign_bits;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (read_valid_data && read_slot_data == 2'(slot)) begin
        gather_buffer[64*slot +: 64] <= capture_value;
      end
    end
  end

  // REORDER
  // Position x of a column is value x div k of class x mod k, and class q
  // starts at bit 8 q G of the group buffer.
  always_comb begin
    reordered = '0;
    for (int x = 0; x < 192; x++) begin
      reordered[x] = reorder_select[0] & gather_buffer[x];
      if (x < 80) begin
        reordered[x] |= reorder_select[1] & gather_buffer[(x % 2) * 40 + x / 2];
      end
      if (x < 96) begin
        reordered[x] |= reorder_select[2] & gather_buffer[(x % 2) * 48 + x / 2];
      end
      if (x < 112) begin
        reordered[x] |= reorder_select[3] & gather_buffer[(x % 2) * 56 + x / 2];
      end
      if (x < 128) begin
        reordered[x] |= reorder_select[4] & gather_buffer[(x % 2) * 64 + x / 2];
      end
      if (x < 144) begin
        reordered[x] |= reorder_select[5] & gather_buffer[(x % 3) * 48 + x / 3];
      end
      reordered[x] |= reorder_select[6] & gather_buffer[(x % 3) * 64 + x / 3];
      if (x < 160) begin
        reordered[x] |= reorder_select[7] & gather_buffer[(x % 4) * 40 + x / 4];
      end
      if (x < 176) begin
        reordered[x] |= reorder_select[8] & gather_buffer[(x % 4) * 48 + x / 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reorder_select <= 9'd0;
    end else if (start) begin
      reorder_select[0] <= (mode == MODE_DUMP) || (params.k == 3'd1);
      reorder_select[1] <= (mode != MODE_DUMP) && (params.k == 3'd2) && (params.g == 4'd5);
      reorder_select[2] <= (mode != MODE_DUMP) && (params.k == 3'd2) && (params.g == 4'd6);
      reorder_select[3] <= (mode != MODE_DUMP) && (params.k == 3'd2) && (params.g == 4'd7);
      reorder_select[4] <= (mode != MODE_DUMP) && (params.k == 3'd2) && (params.g == 4'd8);
      reorder_select[5] <= (mode != MODE_DUMP) && (params.k == 3'd3) && (params.g == 4'd6);
      reorder_select[6] <= (mode != MODE_DUMP) && (params.k == 3'd3) && (params.g == 4'd8);
      reorder_select[7] <= (mode != MODE_DUMP) && (params.k == 3'd4) && (params.g == 4'd5);
      reorder_select[8] <= (mode != MODE_DUMP) && (params.k == 3'd4) && (params.g == 4'd6);
    end
  end

  // CHUNKS
  always_comb begin
    chunk_valid  = (column_bits_left != 8'd0);
    chunk_length = (column_bits_left >= 8'd64) ? 7'd64 : column_bits_left[6:0];
    for (int n = 0; n < 64; n++) begin
      chunk_mask[n] = (n < chunk_length);
    end
    case (chunk_index)
      2'd0:    chunk = column_bits[63:0] & chunk_mask;
      2'd1:    chunk = column_bits[127:64] & chunk_mask;
      default: chunk = column_bits[191:128] & chunk_mask;
    endcase
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      column_bits <= reordered;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_bits_left <= 8'd0;
      chunk_index      <= 2'd0;
    end else if (transfer) begin
      column_bits_left <= gather_bits;
      chunk_index      <= 2'd0;
    end else if (chunk_take) begin
      column_bits_left <= column_bits_left - {1'b0, chunk_length};
      chunk_index      <= chunk_index + 2'd1;
    end
  end

  assign chunks_done = !more_groups && !gather_active && !chunk_valid;

  // PACKER
  // The low word of the packer is the next output word. A chunk joins above
  // the bits already held, after the word that leaves in the same cycle.
  assign word_full  = active && (fill >= 7'd64);
  assign word_final = active && (fill != 7'd0) && (fill < 7'd64) && chunks_done;
  assign word_ready = word_full || word_final;
  assign word_send  = (send_bytes_left != 14'd0) && !word_pushed;
  assign word_step  = word_ready && (!word_send || fifo_room);
  assign word_last  = (send_bytes_left <= 14'd8);

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      word_keep[n] = (n < send_bytes_left);
      word_data[8*n +: 8] = word_keep[n] ? packed_bits[8*n +: 8] : 8'd0;
    end
  end

  always_comb begin
    packed_base = packed_bits;
    fill_base   = fill;
    if (word_step && word_full) begin
      packed_base = {64'd0, packed_bits[127:64]};
      fill_base   = fill - 7'd64;
    end else if (word_step) begin
      packed_base = {8'd0, packed_bits[127:8]};
      fill_base   = fill - 7'd8;
    end
  end

  assign chunk_take = chunk_valid && (fill_base < 7'd64);

  // Bits above the fill level are kept at 0, so that a chunk can be ORed in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packed_bits <= '0;
    end else if (chunk_take) begin
      packed_bits <= packed_base | ({64'd0, chunk} << fill[5:0]);
    end else begin
      packed_bits <= packed_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill            <= 7'd0;
      word_pushed     <= 1'b0;
      send_bytes_left <= 14'd0;
    end else begin
      if (start) begin
        fill <= 7'd0;
      end else if (chunk_take) begin
        fill <= fill_base + chunk_length;
      end else begin
        fill <= fill_base;
      end

      if (start) begin
        word_pushed <= 1'b0;
      end else if (word_step && word_final && word_send) begin
        word_pushed <= 1'b1;
      end

      if (start) begin
        case (mode)
          MODE_DECODE: send_bytes_left <= {5'd0, params.kp[11:3]} - (params.crc24 ? 14'd3 : 14'd2);
          MODE_DUMP:   send_bytes_left <= {app_words, 6'd0};
          default:     send_bytes_left <= 14'd0;
        endcase
      end else if (word_step && word_send) begin
        send_bytes_left <= word_last ? 14'd0 : send_bytes_left - 14'd8;
      end
    end
  end

  // CRC
  // Whole words take one cycle. The last word of a block whose K' is not a
  // multiple of 64 is taken a byte a cycle.
  always_comb begin
    for (int j = 0; j < 24; j++) begin
      if (params.crc24) begin
        crc_word_next[j] = ^(CRC24A_WORD[j] & {packed_bits[63:0], crc});
        crc_byte_next[j] = ^(CRC24A_BYTE[j] & {56'd0, packed_bits[7:0], crc});
      end else begin
        crc_word_next[j] = ^(CRC16_WORD[j] & {packed_bits[63:0], crc});
        crc_byte_next[j] = ^(CRC16_BYTE[j] & {56'd0, packed_bits[7:0], crc});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc <= 24'd0;
    end else if (start) begin
      crc <= 24'd0;
    end else if (word_step && word_full) begin
      crc <= crc_word_next;
    end else if (word_step) begin
      crc <= crc_byte_next;
    end
  end

  // STATUS
  assign status_valid = !decode || (chunks_done && fill == 7'd0);

  always_comb begin
    case (mode)
      MODE_DECODE: begin
        if (!converged) begin
          kind_value = KIND_NO_STOP;
        end else if (crc == 24'd0) begin
          kind_value = KIND_PASSED;
        end else begin
          kind_value = KIND_BAD_CRC;
        end
      end
      MODE_DUMP: kind_value = KIND_DUMP;
      default:   kind_value = KIND_REFUSED;
    endcase
  end

  assign status_word = {
    (mode == MODE_REFUSAL) ? error : 4'd0,
    decode ? iterations : 5'd0,
    kind_value,
    params.tag
  };

  // OUTPUT QUEUE
  // Two entries, so that m_dec_tready steers only the queue and the queue
  // still takes a word every cycle.
  assign fifo_room = !tail_valid;
  assign present   = head_valid && (!head_last || status_valid);
  assign pop       = present && m_dec_tready;

  always_comb begin
    push      = 1'b0;
    push_data = word_data;
    push_keep = word_keep;
    push_last = word_last;
    if (start && mode == MODE_REFUSAL) begin
      push      = 1'b1;
      push_data = 64'd0;
      push_keep = 8'd0;
      push_last = 1'b1;
    end else if (word_step && word_send) begin
      push = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_last  <= 1'b0;
      tail_valid <= 1'b0;
      tail_last  <= 1'b0;
    end else begin
      if (!head_valid || pop) begin
        if (tail_valid) begin
          head_valid <= 1'b1;
          head_last  <= tail_last;
        end else begin
          head_valid <= push;
          head_last  <= push && push_last;
        end
      end
      if (tail_valid && (!head_valid || pop)) begin
        tail_valid <= 1'b0;
        tail_last  <= 1'b0;
      end else if (push && head_valid && !pop) begin
        tail_valid <= 1'b1;
        tail_last  <= push_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_keep <= 8'd0;
    end else if (!head_valid || pop) begin
      head_keep <= tail_valid ? tail_keep : push_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || pop) begin
      head_data <= tail_valid ? tail_data : push_data;
    end
    if (push && head_valid && !pop) begin
      tail_data <= push_data;
      tail_keep <= push_keep;
    end
  end

  assign m_dec_tvalid_int = present;
  assign m_dec_tdata      = head_data;
  assign m_dec_tkeep      = head_keep;
  assign m_dec_tlast      = head_last;
  assign m_dec_tuser      = head_last ? status_word : 16'd0;

  // JOB CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done   <= 1'b0;
      kind   <= KIND_PASSED;
    end else begin
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
      end else if (pop && head_last) begin
        active <= 1'b0;
        done   <= 1'b1;
        kind   <= kind_value;
      end
    end
  end

endmodule
