// Soft combiner: adds each LLR of a copy into its combining word with saturation.
module combiner
  import cobourg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // beats from the input buffer
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [47:0]  beat_data,
  input  logic         beat_last,

  // jobs from the descriptor unit
  input  logic         cjob_valid,
  output logic         cjob_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  block_t       cjob,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         cjob_discard,
  input  logic         cjob_clear,
  input  logic [16:0]  cjob_e,
  input  logic [13:0]  cjob_k0,
  input  logic [13:0]  cjob_ncb,
  input  logic [13:0]  cjob_filler_start,
  input  logic [13:0]  cjob_filler_end,
  output logic         cjob_done,

  // combining banks, through the arbiter
  output logic [7:0]   comb_req,
  output logic [7:0]   comb_req_write,
  output logic [7:0]   comb_req_addr [BANKS],
  output logic [127:0] comb_req_wdata [BANKS],
  input  logic [7:0]   comb_grant,
  input  logic [127:0] comb_rdata [BANKS],

  output logic         busy
);

  localparam int WINDOWS = 3;        // window buffers
  localparam int POSITIONS = 32;     // positions of a window, 8 k at most

  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_SETUP,
    JOB_START,
    JOB_STREAM,
    JOB_FINISH,
    JOB_DONE
  } job_state_t;

  typedef enum logic [1:0] {
    BANK_IDLE,
    BANK_READ,
    BANK_DATA,
    BANK_WRITE
  } bank_state_t;

  function automatic logic [3:0] min4(input logic [3:0] a, input logic [3:0] b);
    min4 = (a < b) ? a : b;
  endfunction

  function automatic logic [3:0] limit8(input logic [16:0] value);
    limit8 = (value > 17'd8) ? 4'd8 : value[3:0];
  endfunction

  function automatic logic [1:0] next_window(input logic [1:0] index);
    next_window = (index == 2'(WINDOWS - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  // JOB REGISTERS
  job_state_t  job_state;
  logic        job_bg;
  logic [7:0]  job_zc;
  logic [2:0]  job_k;
  logic [1:0]  job_w;
  logic [7:0]  job_base;
  logic [7:0]  job_size;
  logic        job_discard;
  logic        job_clear;
  logic [16:0] job_e;
  logic [13:0] job_k0;
  logic [13:0] job_ncb;
  logic [13:0] job_fstart;
  logic [13:0] job_fend;
  logic [4:0]  class_offset [4];    // q G, first group of class q
  logic [3:0]  job_g;
  logic [1:0]  start_rv;            // redundancy version found from k0
  logic        start_in_filler;
  logic        start_before_filler;
  logic [13:0] ncb_after_filler;    // positions from the filler end to Ncb
  logic [7:0]  jump_cw;             // first APP word of column K / Zc
  logic [7:0]  wrap_cw;             // first APP word of column 2

  // SEGMENT STATE
  logic        stream_done;
  logic [2:0]  beat_offset;         // next LLR of the head beat
  logic [16:0] e_left;              // LLRs still to combine
  logic [7:0]  column_left;         // positions to the end of the column
  logic [13:0] filler_left;         // positions to the filler start
  logic        filler_armed;
  logic [13:0] ncb_left;            // positions to Ncb
  logic [7:0]  column_word;         // first APP word of the column
  logic [4:0]  window_position;     // position within the window
  logic [2:0]  window_index;        // window of the column

  // WINDOW BUFFERS
  // Register arrays in this module are packed, because unpacked ones are read as memories by some
  // tools and their bits then lose the names that the netlist keeps.
  logic [WINDOWS-1:0][POSITIONS-1:0][5:0] window_llr;
  logic [WINDOWS-1:0][POSITIONS-1:0]      window_valid;
  logic [WINDOWS-1:0][7:0] window_word;
  logic [WINDOWS-1:0][2:0] window_number;
  logic [WINDOWS-1:0]      window_closed;
  logic [1:0]  window_tail;         // open window, or the next to open
  logic        window_open;
  logic [1:0]  window_head;         // oldest closed window
  logic [1:0]  window_count;

  // DRAIN BUSES, ONE A HALF
  logic [1:0]  bus_valid;
  logic [1:0][7:0] bus_hit;         // bank of the group, one-hot
  logic        bus_pair;            // both buses carry halves of one word
  logic [1:0][7:0] bus_addr;
  logic [1:0][7:0][5:0] bus_llr;    // 0 where the group has no LLR
  logic [1:0]  bus_take;
  logic [3:0]  drained;

  // CLEAR
  logic        clear_active;
  logic [7:0]  clear_addr;
  logic [7:0]  clear_left;
  logic        clear_start;
  logic        clear_step;

  // BANKS
  logic [7:0]  bank_idle;
  logic [7:0]  bank_take0;
  logic [7:0]  bank_take1;

  // ---------------------------------------------------------------------------
  // JOB CONTROL
  // ---------------------------------------------------------------------------
  logic        job_accept;
  logic        stream_active;
  logic        all_idle;

  assign cjob_ready    = (job_state == JOB_IDLE);
  assign job_accept    = cjob_valid && cjob_ready;
  assign cjob_done     = (job_state == JOB_DONE);
  assign busy          = (job_state != JOB_IDLE);
  assign stream_active = (job_state == JOB_STREAM) && !stream_done;
  assign clear_start   = (job_state == JOB_START) && job_clear && !job_discard;
  assign all_idle      = (&bank_idle) && (bus_valid == 2'd0) && (window_count == 2'd0)
                         && !window_open && !clear_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_state <= JOB_IDLE;
    end else begin
      case (job_state)
        JOB_IDLE: begin
          if (job_accept) begin
            job_state <= JOB_SETUP;
          end
        end
        JOB_SETUP: begin
          job_state <= JOB_START;
        end
        JOB_START: begin
          job_state <= JOB_STREAM;
        end
        JOB_STREAM: begin
          if (stream_done) begin
            job_state <= JOB_FINISH;
          end
        end
        JOB_FINISH: begin
          if (all_idle) begin
            job_state <= JOB_DONE;
          end
        end
        default: begin
          job_state <= JOB_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (job_accept) begin
      job_bg      <= cjob.bg;
      job_zc      <= cjob.zc;
      job_k       <= cjob.k;
      job_w       <= cjob.w;
      job_base    <= cjob.base;
      job_size    <= cjob.size;
      job_discard <= cjob_discard;
      job_clear   <= cjob_clear;
      job_e       <= cjob_e;
      job_k0      <= cjob_k0;
      job_ncb     <= cjob_ncb;
      job_fstart  <= cjob_filler_start;
      job_fend    <= cjob_filler_end;
      job_g       <= cjob.g;
    end
  end

  assign class_offset[0] = 5'd0;
  assign class_offset[1] = {1'b0, job_g};
  assign class_offset[2] = {job_g, 1'b0};

  always_ff @(posedge clk) begin
    if (job_state == JOB_SETUP) begin
      class_offset[3] <= {job_g, 1'b0} + {1'b0, job_g};
    end
  end

  // START COLUMN
  // k0 is m Zc with m one of 0, 17, 33, 56 (BG1) or 0, 13, 25, 43 (BG2), so
  // thresholds of 16, 32 and 48 Zc (BG1) or 8, 16 and 32 Zc (BG2) give the
  // redundancy version without a division. k0 >= 2^s Zc holds exactly when
  // k0 div 2^s >= Zc.
  logic [9:0]  zc_triple;
  logic [6:0]  start_column;
  logic [7:0]  start_cw;
  logic [4:0]  jump_column;

  assign zc_triple = {2'd0, job_zc} + {1'b0, job_zc, 1'b0};

  always_ff @(posedge clk) begin
    if (job_state == JOB_SETUP) begin
      if (job_bg ? (job_k0[13:5] >= {1'b0, job_zc}) : (job_k0[13:4] >= zc_triple)) begin
        start_rv <= 2'd3;
      end else if (job_bg ? (job_k0[13:4] >= {2'd0, job_zc}) : (job_k0[13:5] >= {1'b0, job_zc})) begin
        start_rv <= 2'd2;
      end else if (job_bg ? (job_k0[13:3] >= {3'd0, job_zc}) : (job_k0[13:4] >= {2'd0, job_zc})) begin
        start_rv <= 2'd1;
      end else begin
        start_rv <= 2'd0;
      end
      start_in_filler     <= (job_k0 >= job_fstart) && (job_k0 < job_fend);
      start_before_filler <= (job_k0 < job_fstart);
      ncb_after_filler    <= job_ncb - job_fend;
    end
  end

  always_comb begin
    case ({job_bg, start_rv})
      3'b0_01: start_column = 7'd19;
      3'b0_10: start_column = 7'd35;
      3'b0_11: start_column = 7'd58;
      3'b1_01: start_column = 7'd15;
      3'b1_10: start_column = 7'd27;
      3'b1_11: start_column = 7'd45;
      default: start_column = 7'd2;
    endcase
  end

  assign jump_column = job_bg ? 5'd10 : 5'd22;
  assign start_cw    = ({1'b0, start_column} & {8{job_w[0]}})
                       + ({start_column, 1'b0} & {8{job_w[1]}});

  always_ff @(posedge clk) begin
    if (job_state == JOB_SETUP) begin
      jump_cw <= ({3'd0, jump_column} & {8{job_w[0]}}) + ({2'd0, jump_column, 1'b0} & {8{job_w[1]}});
      wrap_cw <= {5'd0, job_w, 1'b0};
    end
  end

  // ---------------------------------------------------------------------------
  // SEGMENTS
  // ---------------------------------------------------------------------------
  // A segment is the run of LLRs of the head beat that stays in one column and
  // ends before the filler start. It is written into the window buffers in
  // one cycle.
  logic [3:0]  beat_left;
  logic        drop;
  logic [3:0]  segment_length;
  logic [3:0]  write_length;
  logic [5:0]  window_size;
  logic [5:0]  segment_end;
  logic        spill;
  logic        window_full;
  logic        column_end;
  logic        filler_hit;
  logic        e_end;
  logic        beat_end;
  logic        copy_end;
  logic        segment_closes;
  logic        close_first;
  logic        close_spill;
  logic        window_room;
  logic        segment_go;
  logic        segment_write;
  logic [1:0]  spill_window;

  assign beat_left      = 4'd8 - {1'b0, beat_offset};
  assign drop           = (e_left == 17'd0);
  assign write_length   = min4(min4(beat_left, limit8({9'd0, column_left})),
                               min4(filler_armed ? limit8({3'd0, filler_left}) : 4'd8,
                                    limit8(e_left)));
  assign segment_length = drop ? beat_left : write_length;
  assign window_size    = {job_k, 3'b000};
  assign segment_end    = {1'b0, window_position} + {2'b00, segment_length};
  assign spill          = !drop && (segment_end > window_size);
  assign window_full    = !drop && (segment_end >= window_size);
  assign column_end     = !drop && ({4'd0, segment_length} == column_left);
  assign filler_hit     = !drop && filler_armed && ({10'd0, segment_length} == filler_left);
  assign e_end          = !drop && ({13'd0, segment_length} == e_left);
  assign beat_end       = (segment_length == beat_left) || e_end;
  assign copy_end       = beat_end && beat_last;
  assign segment_closes = column_end || filler_hit || e_end || copy_end;
  assign close_first    = !drop && (window_full || segment_closes);
  assign close_spill    = spill && segment_closes;
  assign spill_window   = next_window(window_tail);

  // Room for the open window and, on a spill, the next one.
  always_comb begin
    if (!window_open && spill) begin
      window_room = (window_count < 2'(WINDOWS - 1));
    end else if (!window_open || spill) begin
      window_room = (window_count < 2'(WINDOWS));
    end else begin
      window_room = 1'b1;
    end
  end

  assign segment_go    = stream_active && beat_valid && (drop || window_room);
  assign segment_write = segment_go && !drop;
  assign beat_ready    = segment_go && beat_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_done <= 1'b0;
      beat_offset <= 3'd0;
      e_left      <= 17'd0;
    end else if (job_state == JOB_START) begin
      stream_done <= 1'b0;
      beat_offset <= 3'd0;
      e_left      <= job_discard ? 17'd0 : job_e;
    end else if (segment_go) begin
      stream_done <= copy_end;
      beat_offset <= beat_end ? 3'd0 : beat_offset + segment_length[2:0];
      if (!drop) begin
        e_left <= e_left - {13'd0, segment_length};
      end
    end
  end

  // POSITION
  always_ff @(posedge clk) begin
    if (job_state == JOB_START) begin
      column_left     <= job_zc;
      window_position <= 5'd0;
      window_index    <= 3'd0;
      if (start_in_filler) begin
        column_word  <= jump_cw;
        ncb_left     <= ncb_after_filler;
        filler_left  <= 14'd0;
        filler_armed <= 1'b0;
      end else begin
        column_word  <= start_cw;
        ncb_left     <= job_ncb - job_k0;
        filler_left  <= job_fstart - job_k0;
        filler_armed <= start_before_filler;
      end
    end else if (segment_write) begin
      if (filler_hit) begin
        column_word     <= jump_cw;
        column_left     <= job_zc;
        window_position <= 5'd0;
        window_index    <= 3'd0;
        ncb_left        <= ncb_after_filler;
        filler_armed    <= 1'b0;
      end else if (column_end) begin
        column_left     <= job_zc;
        window_position <= 5'd0;
        window_index    <= 3'd0;
        if (ncb_left == {10'd0, segment_length}) begin
          column_word  <= wrap_cw;
          ncb_left     <= job_ncb;
          filler_left  <= job_fstart;
          filler_armed <= 1'b1;
        end else begin
          column_word <= column_word + {6'd0, job_w};
          ncb_left    <= ncb_left - {10'd0, segment_length};
          filler_left <= filler_left - {10'd0, segment_length};
        end
      end else begin
        column_left <= column_left - {4'd0, segment_length};
        ncb_left    <= ncb_left - {10'd0, segment_length};
        filler_left <= filler_left - {10'd0, segment_length};
        if (window_full) begin
          window_position <= 5'(segment_end - window_size);
          window_index    <= window_index + 3'd1;
        end else begin
          window_position <= segment_end[4:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // WINDOW BUFFERS
  // ---------------------------------------------------------------------------
  // A window holds group i div 8 of every class of one column, position x at
  // index x mod 8k. The beat is turned so that the LLR for index u sits on
  // lane u mod 8, which is also its lane in a spilled window.
  logic [5:0]  beat_llr [8];
  logic [5:0]  lane_llr [8];
  logic [2:0]  turn;
  logic [POSITIONS-1:0] first_mask;
  logic [7:0]  spill_mask;
  logic        window_free;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      beat_llr[j] = beat_data[6*j +: 6];
    end
  end

  assign turn = window_position[2:0] - beat_offset;

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      lane_llr[v] = beat_llr[3'(v) - turn];
    end
  end

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      first_mask[p] = (6'(p) >= {1'b0, window_position}) && (6'(p) < segment_end)
                      && (6'(p) < window_size);
    end
    for (int v = 0; v < 8; v++) begin
      spill_mask[v] = spill && (6'(v) + window_size < segment_end);
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WINDOWS; w++) begin
      for (int p = 0; p < POSITIONS; p++) begin
        if (segment_write && 2'(w) == window_tail && first_mask[p]) begin
          window_llr[w][p] <= lane_llr[p % 8];
        end else if (segment_write && 2'(w) == spill_window && p < 8 && spill_mask[p % 8]) begin
          window_llr[w][p] <= lane_llr[p % 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (segment_write && 2'(w) == window_tail && !window_open) begin
        window_word[w]   <= column_word;
        window_number[w] <= window_index;
      end else if (segment_write && 2'(w) == spill_window && spill) begin
        window_word[w]   <= column_word;
        window_number[w] <= window_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < WINDOWS; w++) begin
        window_closed[w] <= 1'b0;
        for (int p = 0; p < POSITIONS; p++) begin
          window_valid[w][p] <= 1'b0;
        end
      end
    end else begin
      for (int w = 0; w < WINDOWS; w++) begin
        if (window_free && 2'(w) == window_head) begin
          window_closed[w] <= 1'b0;
          for (int p = 0; p < POSITIONS; p++) begin
            window_valid[w][p] <= 1'b0;
          end
        end else if (segment_write) begin
          if (2'(w) == window_tail) begin
            window_closed[w] <= window_closed[w] | close_first;
            for (int p = 0; p < POSITIONS; p++) begin
              window_valid[w][p] <= window_valid[w][p] | first_mask[p];
            end
          end else if (2'(w) == spill_window) begin
            window_closed[w] <= window_closed[w] | close_spill;
            for (int p = 0; p < 8; p++) begin
              window_valid[w][p] <= window_valid[w][p] | spill_mask[p];
            end
          end
        end
      end
    end
  end

  // RING POINTERS
  logic [1:0]  opened;

  assign opened = {1'b0, !window_open} + {1'b0, spill};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_tail  <= 2'd0;
      window_open  <= 1'b0;
      window_head  <= 2'd0;
      window_count <= 2'd0;
    end else begin
      if (segment_write) begin
        if (close_spill) begin
          window_tail <= next_window(spill_window);
        end else if (close_first) begin
          window_tail <= spill_window;
        end
        window_open <= spill ? !close_spill : !close_first;
      end

      if (window_free) begin
        window_head <= next_window(window_head);
      end

      if (segment_write && window_free) begin
        window_count <= window_count + opened - 2'd1;
      end else if (segment_write) begin
        window_count <= window_count + opened;
      end else if (window_free) begin
        window_count <= window_count - 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // DRAIN
  // ---------------------------------------------------------------------------
  // The oldest closed window gives each class group to the bus of its half:
  // group g = q G + a of class q goes to bank g mod 8 at APP word
  // cw + g div 8. Bus 1 prefers the other half of bus 0's combining word, then
  // a group of another bank, so that a bank takes one address a cycle.
  logic [POSITIONS-1:0][5:0] head_llr;
  logic [POSITIONS-1:0] head_valid;
  logic [7:0]  head_word;
  logic [2:0]  head_number;
  logic        head_ready;
  logic [5:0]  class_llr [4][8];
  logic [7:0]  class_mask [4];
  logic [3:0]  pending;
  logic [4:0]  class_group [4];
  logic [1:0]  class_offset_word [4];
  logic [2:0]  class_bank [4];
  logic [3:0]  class_half;
  logic [7:0]  head_base;
  logic        select0_valid;
  logic [1:0]  select0;
  logic        select1_valid;
  logic [1:0]  select1;
  logic [3:0]  selected;
  logic        buses_free;
  logic        drain_go;

  always_comb begin
    case (window_head)
      2'd1: begin
        head_llr    = window_llr[1];
        head_valid  = window_valid[1];
        head_word   = window_word[1];
        head_number = window_number[1];
        head_ready  = window_closed[1];
      end
      2'd2: begin
        head_llr    = window_llr[2];
        head_valid  = window_valid[2];
        head_word   = window_word[2];
        head_number = window_number[2];
        head_ready  = window_closed[2];
      end
      default: begin
        head_llr    = window_llr[0];
        head_valid  = window_valid[0];
        head_word   = window_word[0];
        head_number = window_number[0];
        head_ready  = window_closed[0];
      end
    endcase
  end

  // class q, slot s sits at window index k s + q
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int s = 0; s < 8; s++) begin
        case (job_k)
          3'd1: begin
            class_llr[q][s]  = head_llr[s];
            class_mask[q][s] = (q == 0) && head_valid[s];
          end
          3'd2: begin
            class_llr[q][s]  = head_llr[(2*s + q) % POSITIONS];
            class_mask[q][s] = (q < 2) && head_valid[(2*s + q) % POSITIONS];
          end
          3'd3: begin
            class_llr[q][s]  = head_llr[(3*s + q) % POSITIONS];
            class_mask[q][s] = (q < 3) && head_valid[(3*s + q) % POSITIONS];
          end
          default: begin
            class_llr[q][s]  = head_llr[(4*s + q) % POSITIONS];
            class_mask[q][s] = head_valid[(4*s + q) % POSITIONS];
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      pending[q]           = (class_mask[q] != 8'd0) && !drained[q];
      class_group[q]       = class_offset[q] + {2'd0, head_number};
      class_offset_word[q] = class_group[q][4:3];
      class_bank[q]        = class_group[q][2:0];
      class_half[q]        = head_word[0] ^ class_offset_word[q][0];
    end
  end

  always_comb begin
    select0_valid = 1'b0;
    select0       = 2'd0;
    for (int q = 3; q >= 0; q--) begin
      if (pending[q] && !class_half[q]) begin
        select0_valid = 1'b1;
        select0       = 2'(q);
      end
    end

    select1_valid = 1'b0;
    select1       = 2'd0;
    for (int q = 3; q >= 0; q--) begin
      if (pending[q] && class_half[q] && (!select0_valid || class_bank[q] != class_bank[select0])) begin
        select1_valid = 1'b1;
        select1       = 2'(q);
      end
    end
    for (int q = 3; q >= 0; q--) begin
      if (pending[q] && class_half[q] && select0_valid && class_bank[q] == class_bank[select0]
          && class_offset_word[q] == class_offset_word[select0] + 2'd1) begin
        select1_valid = 1'b1;
        select1       = 2'(q);
      end
    end
  end

  always_comb begin
    selected = 4'd0;
    if (select0_valid) begin
      selected[select0] = 1'b1;
    end
    if (select1_valid) begin
      selected[select1] = 1'b1;
    end
  end

  assign buses_free  = (!bus_valid[0] || bus_take[0]) && (!bus_valid[1] || bus_take[1]);
  assign drain_go    = head_ready && buses_free;
  assign window_free = drain_go && ((pending & ~selected) == 4'd0);
  assign head_base   = job_base + {1'b0, head_word[7:1]};

  // combining word of a class: base + (cw + offset) div 2
  function automatic logic [7:0] class_addr(input logic [7:0] base, input logic odd,
                                            input logic [1:0] offset);
    class_addr = base + {7'd0, offset[1]} + {7'd0, offset[0] & odd};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 2'd0;
      drained   <= 4'd0;
    end else begin
      if (drain_go) begin
        bus_valid <= {select1_valid, select0_valid};
        drained   <= window_free ? 4'd0 : (drained | selected);
      end else begin
        bus_valid <= bus_valid & ~bus_take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_go) begin
      bus_hit[0]  <= 8'd1 << class_bank[select0];
      bus_addr[0] <= class_addr(head_base, head_word[0], class_offset_word[select0]);
      bus_hit[1]  <= 8'd1 << class_bank[select1];
      bus_addr[1] <= class_addr(head_base, head_word[0], class_offset_word[select1]);
      bus_pair    <= (class_bank[select1] == class_bank[select0])
                     && (class_offset_word[select1] == class_offset_word[select0] + 2'd1);
      for (int s = 0; s < 8; s++) begin
        bus_llr[0][s] <= class_mask[select0][s] ? class_llr[select0][s] : 6'd0;
        bus_llr[1][s] <= class_mask[select1][s] ? class_llr[select1][s] : 6'd0;
      end
    end
  end

  assign bus_take[0] = |bank_take0;
  assign bus_take[1] = |bank_take1;

  // ---------------------------------------------------------------------------
  // CLEAR
  // ---------------------------------------------------------------------------
  // Every bank writes zeros to the region, one address at a time; a bank that
  // was granted waits for the others before the address moves on.
  assign clear_step = clear_active && ((comb_grant | ~comb_req) == 8'hFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_addr   <= 8'd0;
      clear_left   <= 8'd0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
      clear_addr   <= job_base;
      clear_left   <= job_size;
    end else if (clear_step) begin
      clear_active <= (clear_left != 8'd1);
      clear_addr   <= clear_addr + 8'd1;
      clear_left   <= clear_left - 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // BANKS
  // ---------------------------------------------------------------------------
  // Entry 0 holds the combining word in its read-modify-write, and its data
  // register drives the write data. Entry 1 holds one more half word and moves
  // up when entry 0 is written, taking the other half of its word if that
  // arrives in the same cycle. Slots without an LLR carry 0, which leaves a
  // saturated sum unchanged. A group merges only into the youngest entry and
  // only before that entry is read, so every read follows the write of any
  // earlier entry to the same word.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bank_state_t state;
    logic        request;
    logic        request_write;
    logic        entry0_valid;
    logic [7:0]  entry0_addr;
    logic [15:0][7:0] entry0_data;
    logic [1:0]  entry0_used;        // halves holding LLRs
    logic        entry1_valid;
    logic [7:0]  entry1_addr;
    logic        entry1_half;
    logic [7:0][5:0] entry1_data;

    logic        take0;
    logic        take1;
    logic [7:0]  in_addr;
    logic        waiting;
    logic        merge;
    logic        merge_moving;
    logic        granted;
    logic        shift;
    logic        entry0_free;
    logic        to_entry0;
    logic        to_entry1;
    logic        accept;
    logic [8:0]  total [16];
    logic [7:0]  sum [16];

    assign take0   = bus_valid[0] && bus_hit[0][b];
    assign take1   = bus_valid[1] && bus_hit[1][b] && (!take0 || bus_pair);
    assign in_addr = take0 ? bus_addr[0] : bus_addr[1];

    assign granted     = comb_grant[b];
    assign shift       = (state == BANK_WRITE) && granted;
    assign waiting     = (state == BANK_IDLE) || (state == BANK_READ);
    assign merge       = entry0_valid && !entry1_valid && waiting && (entry0_addr == in_addr)
                         && !(take0 && entry0_used[0]) && !(take1 && entry0_used[1]);
    assign merge_moving = shift && entry1_valid && (entry1_addr == in_addr)
                          && (take0 != take1) && (take1 != entry1_half);
    assign entry0_free  = !entry0_valid || (shift && !entry1_valid);
    assign to_entry0    = merge || merge_moving || entry0_free;
    assign to_entry1   = !to_entry0 && (!entry1_valid || shift) && !(take0 && take1);
    assign accept      = (take0 || take1) && !clear_active && (to_entry0 || to_entry1);

    assign bank_take0[b] = take0 && accept;
    assign bank_take1[b] = take1 && accept;

    // saturating sums of the word read in the previous cycle
    always_comb begin
      for (int s = 0; s < 16; s++) begin
        total[s] = {comb_rdata[b][8*s + 7], comb_rdata[b][8*s +: 8]}
                   + {{3{entry0_data[s][5]}}, entry0_data[s][5:0]};
        if (!total[s][8] && total[s][7]) begin
          sum[s] = 8'h7F;
        end else if (total[s][8] && (!total[s][7] || total[s][6:0] == 7'd0)) begin
          sum[s] = 8'h81;
        end else begin
          sum[s] = total[s][7:0];
        end
      end
    end

    // ENGINE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state         <= BANK_IDLE;
        request       <= 1'b0;
        request_write <= 1'b0;
      end else if (clear_start) begin
        request       <= 1'b1;
        request_write <= 1'b1;
      end else if (clear_active) begin
        request <= clear_step ? (clear_left != 8'd1) : (request && !granted);
      end else begin
        case (state)
          BANK_IDLE: begin
            if (entry0_valid || (accept && to_entry0)) begin
              state         <= BANK_READ;
              request       <= 1'b1;
              request_write <= 1'b0;
            end
          end
          BANK_READ: begin
            if (granted) begin
              state   <= BANK_DATA;
              request <= 1'b0;
            end
          end
          BANK_DATA: begin
            state         <= BANK_WRITE;
            request       <= 1'b1;
            request_write <= 1'b1;
          end
          default: begin
            if (granted) begin
              if (entry1_valid || (accept && to_entry0)) begin
                state         <= BANK_READ;
                request       <= 1'b1;
                request_write <= 1'b0;
              end else begin
                state   <= BANK_IDLE;
                request <= 1'b0;
              end
            end
          end
        endcase
      end
    end

    // ENTRY 1
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry1_valid <= 1'b0;
      end else if (accept && to_entry1) begin
        entry1_valid <= 1'b1;
      end else if (shift) begin
        entry1_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (accept && to_entry1) begin
        entry1_addr <= in_addr;
        entry1_half <= take1;
        for (int s = 0; s < 8; s++) begin
          entry1_data[s] <= take1 ? bus_llr[1][s] : bus_llr[0][s];
        end
      end
    end

    // ENTRY 0
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry0_valid <= 1'b0;
      end else if (shift) begin
        entry0_valid <= entry1_valid || (accept && to_entry0);
      end else if (accept && to_entry0) begin
        entry0_valid <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (clear_start) begin
        entry0_addr <= job_base;
        for (int s = 0; s < 16; s++) begin
          entry0_data[s] <= 8'd0;
        end
      end else if (clear_active) begin
        if (clear_step) begin
          entry0_addr <= clear_addr + 8'd1;
        end
      end else if (shift && entry1_valid) begin
        entry0_addr <= entry1_addr;
        entry0_used <= merge_moving ? 2'b11 : {entry1_half, !entry1_half};
        for (int s = 0; s < 8; s++) begin
          if (!entry1_half) begin
            entry0_data[s] <= {{2{entry1_data[s][5]}}, entry1_data[s]};
          end else if (merge_moving) begin
            entry0_data[s] <= {{2{bus_llr[0][s][5]}}, bus_llr[0][s]};
          end else begin
            entry0_data[s] <= 8'd0;
          end
          if (entry1_half) begin
            entry0_data[s + 8] <= {{2{entry1_data[s][5]}}, entry1_data[s]};
          end else if (merge_moving) begin
            entry0_data[s + 8] <= {{2{bus_llr[1][s][5]}}, bus_llr[1][s]};
          end else begin
            entry0_data[s + 8] <= 8'd0;
          end
        end
      end else if (accept && to_entry0) begin
        entry0_addr <= in_addr;
        entry0_used <= (merge ? entry0_used : 2'b00) | {take1, take0};
        for (int s = 0; s < 8; s++) begin
          if (take0) begin
            entry0_data[s] <= {{2{bus_llr[0][s][5]}}, bus_llr[0][s]};
          end else if (!merge) begin
            entry0_data[s] <= 8'd0;
          end
          if (take1) begin
            entry0_data[s + 8] <= {{2{bus_llr[1][s][5]}}, bus_llr[1][s]};
          end else if (!merge) begin
            entry0_data[s + 8] <= 8'd0;
          end
        end
      end else if (state == BANK_DATA) begin
        for (int s = 0; s < 16; s++) begin
          entry0_data[s] <= sum[s];
        end
      end
    end

    assign bank_idle[b]      = (state == BANK_IDLE) && !entry0_valid && !entry1_valid && !request;
    assign comb_req[b]       = request;
    assign comb_req_write[b] = request_write;
    assign comb_req_addr[b]  = entry0_addr;

    always_comb begin
      for (int s = 0; s < 16; s++) begin
        comb_req_wdata[b][8*s +: 8] = entry0_data[s];
      end
    end
  end

endmodule
