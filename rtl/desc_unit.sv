// Descriptor checks, tag table, region allocation and the combine and decode job queues.
module desc_unit
  import cobourg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // descriptor port
  input  logic [63:0] desc_data,
  input  logic        desc_valid,
  output logic        desc_ready_int,
  input  logic        pause,

  // combine jobs
  output logic        cjob_valid,
  input  logic        cjob_ready,
  output block_t      cjob,
  output logic        cjob_discard,
  output logic        cjob_clear,
  output logic [16:0] cjob_e,
  output logic [13:0] cjob_k0,
  output logic [13:0] cjob_ncb,
  output logic [13:0] cjob_filler_start,
  output logic [13:0] cjob_filler_end,
  input  logic        cjob_done,

  // decode jobs
  output logic        djob_valid,
  input  logic        djob_ready,
  output block_t      djob,
  output logic        djob_refusal,
  output logic [3:0]  djob_error,
  input  logic        load_done,
  input  logic        decode_end,
  input  logic        decode_passed,

  // status
  output logic        accepted_pulse,
  output logic        refused_pulse,
  output logic [7:0]  last_error,
  output logic [7:0]  largest_free,
  output logic        busy
);

  localparam int CJOB_DEPTH = 4;
  localparam int DJOB_DEPTH = 4;

  // DERIVED SIZES
  function automatic logic [2:0] passes(input logic [7:0] zc);
    if (zc <= 8'd64) begin
      passes = 3'd1;
    end else if (zc <= 8'd128) begin
      passes = 3'd2;
    end else if (zc == 8'd144 || zc == 8'd192) begin
      passes = 3'd3;
    end else begin
      passes = 3'd4;
    end
  endfunction

  function automatic logic [6:0] lanes(input logic [7:0] zc);
    case (passes(zc))
      3'd1:    lanes = zc[6:0];
      3'd2:    lanes = zc[7:1];
      3'd3:    lanes = (zc == 8'd192) ? 7'd64 : 7'd48;
      default: lanes = {1'b0, zc[7:2]};
    endcase
  endfunction

  function automatic logic [3:0] groups(input logic [7:0] zc);
    logic [6:0] count;
    count  = lanes(zc);
    groups = count[6:3] + {3'd0, count[2:0] != 3'd0};
  endfunction

  // k G is at most 24 for the sizes used here
  function automatic logic [1:0] words(input logic [7:0] zc);
    logic [4:0] total;
    case (passes(zc))
      3'd1:    total = {1'b0, groups(zc)};
      3'd2:    total = {groups(zc), 1'b0};
      3'd3:    total = {groups(zc), 1'b0} + {1'b0, groups(zc)};
      default: total = {groups(zc)[2:0], 2'b00};
    endcase
    words = total[4:3] + {1'b0, total[2:0] != 3'd0};
  endfunction

  // combining words a bank: ceil(nc W / 2), nc = 68 or 52
  function automatic logic [7:0] region_size(input logic bg, input logic [7:0] zc);
    case ({bg, words(zc)})
      3'b0_01: region_size = 8'd34;
      3'b0_10: region_size = 8'd68;
      3'b0_11: region_size = 8'd102;
      3'b1_01: region_size = 8'd26;
      3'b1_10: region_size = 8'd52;
      default: region_size = 8'd78;
    endcase
  endfunction

  // NR lifting sizes a 2^j up to 192: every size to 16, then even sizes to
  // 32, multiples of 4 to 64, of 8 to 128 and of 16 above
  function automatic logic lifting_size(input logic bg, input logic [7:0] zc);
    logic listed;
    listed = (zc >= 8'd2 && zc <= 8'd16)
             || (zc <= 8'd32 && zc[0] == 1'b0)
             || (zc <= 8'd64 && zc[1:0] == 2'd0)
             || (zc <= 8'd128 && zc[2:0] == 3'd0)
             || (zc[3:0] == 4'd0);
    lifting_size = listed && (zc <= (bg ? 8'd192 : 8'd176));
  endfunction

  function automatic block_t block(input logic bg, input logic [7:0] zc, input logic [11:0] kp,
                                   input logic [7:0] base, input logic [3:0] tag);
    block       = '0;
    block.bg    = bg;
    block.zc    = zc;
    block.k     = passes(zc);
    block.p     = lanes(zc);
    block.g     = groups(zc);
    block.w     = words(zc);
    block.nc    = bg ? 7'd52 : 7'd68;
    block.kp    = kp;
    block.base  = base;
    block.size  = region_size(bg, zc);
    block.tag   = tag;
  endfunction

  // ---------------------------------------------------------------------------
  // TAG TABLE
  // ---------------------------------------------------------------------------
  logic [15:0] tag_used;
  logic        tag_bg [16];
  logic [7:0]  tag_zc [16];
  logic [11:0] tag_kp [16];
  logic [7:0]  tag_base [16];
  logic [8:0]  tag_end [16];        // base + size
  logic [15:0] tag_passed;          // a decode of the block passed
  logic [15:0] tag_closing;         // its last copy was taken
  logic [15:0] tag_load_wait;       // a checkpoint was combined and not yet loaded
  logic [2:0]  tag_copies [16];     // copies taken and not yet combined
  logic [2:0]  tag_decodes [16];    // decode jobs taken and not yet ended
  logic [15:0] tag_free;

  // ---------------------------------------------------------------------------
  // DESCRIPTOR CHECKS
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    CHECK_IDLE,
    CHECK_FIELDS,
    CHECK_TAG,
    CHECK_REGION,
    CHECK_COMMIT
  } check_state_t;

  check_state_t check_state;
  logic [63:0]  desc;
  logic         desc_bg;
  logic [7:0]   desc_zc;
  logic [1:0]   desc_rv;
  logic [16:0]  desc_e;
  logic [11:0]  desc_kp;
  logic [3:0]   desc_tag;
  logic         desc_first;
  logic         desc_last;
  logic         desc_decode;
  logic [4:0]   desc_max_iter;
  logic [1:0]   desc_qshift;
  logic [1:0]   desc_beta;
  logic         desc_crc24;
  logic [5:0]   desc_rows;
  logic [3:0]   error_code;
  logic [7:0]   new_base;
  logic         cjob_room;
  logic         djob_room;
  logic         desc_take;

  assign desc_bg       = desc[0];
  assign desc_zc       = desc[8:1];
  assign desc_rv       = desc[10:9];
  assign desc_e        = desc[27:11];
  assign desc_kp       = desc[39:28];
  assign desc_tag      = desc[43:40];
  assign desc_first    = desc[44];
  assign desc_last     = desc[45];
  assign desc_decode   = desc[46];
  assign desc_max_iter = desc[51:47];
  assign desc_qshift   = desc[53:52];
  assign desc_beta     = desc[55:54];
  assign desc_crc24    = desc[56];
  assign desc_rows     = desc[62:57];

  assign desc_ready_int = (check_state == CHECK_IDLE) && !pause && cjob_room && djob_room;
  assign desc_take      = desc_valid && desc_ready_int;

  logic        checking;            // a descriptor is between its checks and its commit

  // A copy that arrives after the last copy keeps its tag in use, so that it
  // is never combined into a region that was freed.
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      tag_free[t] = tag_used[t] && tag_closing[t] && (tag_copies[t] == 3'd0)
                    && (tag_decodes[t] == 3'd0) && !(checking && desc_tag == 4'(t));
    end
  end

  // code 1
  logic [12:0] zc_double;
  logic [12:0] k_size;              // K = 22 Zc or 10 Zc
  logic        kp_bad;
  logic        rows_bad;
  logic        field_bad;

  assign zc_double = {4'd0, desc_zc, 1'b0};
  assign k_size    = desc_bg ? ({2'd0, desc_zc, 3'd0} + zc_double)
                             : ({1'b0, desc_zc, 4'd0} + {3'd0, desc_zc, 2'd0} + zc_double);
  assign kp_bad    = ({1'b0, desc_kp} <= zc_double) || ({1'b0, desc_kp} > k_size)
                     || (desc_kp[2:0] != 3'd0) || (desc_kp <= (desc_crc24 ? 12'd24 : 12'd16));
  assign rows_bad  = desc_decode && ((desc_rows < 6'd4) || (desc_rows > (desc_bg ? 6'd42 : 6'd46)));
  assign field_bad = !lifting_size(desc_bg, desc_zc) || (desc_e == 17'd0) || kp_bad || rows_bad
                     || desc[63];

  // codes 3 and 4
  logic tag_in_use;
  logic tag_differs;

  assign tag_in_use  = tag_used[desc_tag];
  assign tag_differs = (tag_bg[desc_tag] != desc_bg) || (tag_zc[desc_tag] != desc_zc)
                       || (tag_kp[desc_tag] != desc_kp);

  // REGION SCAN
  // The scan looks at base 0 and at the end of every region in use, one a
  // cycle. The free range at such a start reaches the lowest base at or above
  // it. The scan is a pipeline of three stages: the candidate, the lowest base
  // above it, and the length with the first fit and the largest range.
  logic       scan_active;
  logic       scan_request;
  logic       scan_dirty;
  logic [4:0] scan_index;           // candidate entering the pipeline
  logic [7:0] scan_size;            // size wanted by the descriptor
  logic       stage1_valid;
  logic [8:0] stage1_start;
  logic       stage2_valid;
  logic [8:0] stage2_start;
  logic [8:0] stage2_limit;
  logic [8:0] scan_length;
  logic       scan_found;
  logic [8:0] scan_best;
  logic [8:0] scan_largest;
  logic       scan_finished;
  logic       scan_counts;
  logic       scan_fits;            // the candidate fits and is the lowest so far
  logic       scan_wider;
  logic [8:0] limit_level0 [16];
  logic [8:0] limit_level1 [8];
  logic [8:0] limit_level2 [4];
  logic [8:0] limit_level3 [2];

  always_ff @(posedge clk) begin
    stage1_valid <= (scan_index == 5'd0) || (scan_index <= 5'd16 && tag_used[scan_index[3:0] - 4'd1]);
    stage1_start <= (scan_index == 5'd0) ? 9'd0 : tag_end[scan_index[3:0] - 4'd1];
    stage2_valid <= stage1_valid;
    stage2_start <= stage1_start;
    stage2_limit <= (limit_level3[0] < limit_level3[1]) ? limit_level3[0] : limit_level3[1];
  end

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      limit_level0[t] = (tag_used[t] && {1'b0, tag_base[t]} >= stage1_start) ? {1'b0, tag_base[t]} : 9'd256;
    end
    for (int t = 0; t < 8; t++) begin
      limit_level1[t] = (limit_level0[2*t] < limit_level0[2*t + 1]) ? limit_level0[2*t] : limit_level0[2*t + 1];
    end
    for (int t = 0; t < 4; t++) begin
      limit_level2[t] = (limit_level1[2*t] < limit_level1[2*t + 1]) ? limit_level1[2*t] : limit_level1[2*t + 1];
    end
    for (int t = 0; t < 2; t++) begin
      limit_level3[t] = (limit_level2[2*t] < limit_level2[2*t + 1]) ? limit_level2[2*t] : limit_level2[2*t + 1];
    end
  end

  assign scan_length   = stage2_limit - stage2_start;
  assign scan_counts   = scan_active && (scan_index >= 5'd2) && stage2_valid;
  assign scan_finished = scan_active && (scan_index == 5'd18);
  assign scan_fits     = scan_counts && (scan_length >= {1'b0, scan_size})
                         && (!scan_found || stage2_start < scan_best);
  assign scan_wider    = scan_counts && (scan_length > scan_largest);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_active  <= 1'b0;
      scan_index   <= 5'd0;
      scan_found   <= 1'b0;
      scan_best    <= 9'd0;
      scan_largest <= 9'd0;
      largest_free <= 8'd255;
    end else if (!scan_active) begin
      if (scan_request || scan_dirty) begin
        scan_active  <= 1'b1;
        scan_index   <= 5'd0;
        scan_found   <= 1'b0;
        scan_largest <= 9'd0;
      end
    end else begin
      if (scan_wider) begin
        scan_largest <= scan_length;
      end
      if (scan_fits) begin
        scan_found <= 1'b1;
        scan_best  <= stage2_start;
      end
      scan_index <= scan_index + 5'd1;
      if (scan_finished) begin
        scan_active <= 1'b0;
        if (!scan_dirty && scan_wider) begin
          largest_free <= scan_length[8] ? 8'd255 : scan_length[7:0];
        end else if (!scan_dirty) begin
          largest_free <= scan_largest[8] ? 8'd255 : scan_largest[7:0];
        end
      end
    end
  end

  // CHECK SEQUENCE
  // A release during a scan tears it, since its candidates see the tag both in
  // use and free. Only a scan that ends with scan_dirty clear gives a result,
  // and a torn one is repeated at once.
  logic scan_result_found;
  logic scan_clean;

  assign scan_result_found = scan_found || scan_fits;
  assign scan_clean        = scan_finished && !scan_request && !scan_dirty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_state  <= CHECK_IDLE;
      scan_request <= 1'b0;
      error_code   <= 4'd0;
    end else begin
      case (check_state)
        CHECK_IDLE: begin
          if (desc_take) begin
            check_state <= CHECK_FIELDS;
          end
        end
        CHECK_FIELDS: begin
          if (field_bad) begin
            error_code  <= 4'd1;
            check_state <= CHECK_COMMIT;
          end else begin
            check_state <= CHECK_TAG;
          end
        end
        CHECK_TAG: begin
          if (desc_first && tag_in_use) begin
            error_code  <= 4'd3;
            check_state <= CHECK_COMMIT;
          end else if (!desc_first && (!tag_in_use || tag_differs)) begin
            error_code  <= 4'd4;
            check_state <= CHECK_COMMIT;
          end else if (desc_first) begin
            error_code   <= 4'd0;
            scan_request <= 1'b1;
            check_state  <= CHECK_REGION;
          end else begin
            error_code  <= 4'd0;
            check_state <= CHECK_COMMIT;
          end
        end
        CHECK_REGION: begin
          // wait for a scan that starts after the request
          if (scan_clean) begin
            error_code  <= scan_result_found ? 4'd0 : 4'd2;
            check_state <= CHECK_COMMIT;
          end
          if (!scan_active) begin
            scan_request <= 1'b0;
          end
        end
        default: begin
          check_state <= CHECK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (desc_take) begin
      desc <= desc_data;
    end
    if (check_state == CHECK_TAG) begin
      scan_size <= region_size(desc_bg, desc_zc);
    end
    if (check_state == CHECK_REGION && scan_clean) begin
      new_base <= scan_fits ? stage2_start[7:0] : scan_best[7:0];
    end
  end

  logic commit;
  logic refused;

  assign commit   = (check_state == CHECK_COMMIT);
  assign checking = (check_state != CHECK_IDLE);
  assign refused  = (error_code != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_pulse <= 1'b0;
      refused_pulse  <= 1'b0;
      last_error     <= 8'd0;
    end else begin
      accepted_pulse <= commit && !refused;
      refused_pulse  <= commit && refused;
      if (commit && refused) begin
        last_error <= {error_code, desc_tag};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // COMBINE JOB QUEUE
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        bg;
    logic [7:0]  zc;
    logic [1:0]  rv;
    logic [16:0] e;
    logic [11:0] kp;
    logic [3:0]  tag;
    logic        first;
    logic        decode;
    logic        refused;
  } copy_t;

  copy_t       copy_queue [CJOB_DEPTH];
  logic [1:0]  copy_write;
  logic [1:0]  copy_read;
  logic [2:0]  copy_count;
  copy_t       copy_head;
  logic        copy_pop;

  // the copy in the combiner
  logic        running;
  logic [3:0]  running_tag;
  logic        running_counted;     // belongs to a tag's count of copies
  logic        running_load;        // a checkpoint whose sums will be loaded
  logic        running_packet;      // a decode job or a refusal follows

  assign cjob_room = (copy_count != 3'(CJOB_DEPTH));
  assign copy_head = copy_queue[copy_read];

  always_ff @(posedge clk) begin
    if (commit) begin
      copy_queue[copy_write] <= '{bg: desc_bg, zc: desc_zc, rv: desc_rv, e: desc_e, kp: desc_kp,
                                  tag: desc_tag, first: desc_first, decode: desc_decode,
                                  refused: refused};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_write <= 2'd0;
      copy_read  <= 2'd0;
      copy_count <= 3'd0;
    end else begin
      if (commit) begin
        copy_write <= copy_write + 2'd1;
      end
      if (copy_pop) begin
        copy_read <= copy_read + 2'd1;
      end
      copy_count <= copy_count + {2'd0, commit} - {2'd0, copy_pop};
    end
  end

  // ISSUE
  // A copy waits while a checkpoint of its tag has not been loaded; dropped
  // copies, refused or of a block that passed, never wait.
  logic copy_drop;
  logic copy_go;

  assign copy_drop = copy_head.refused || tag_passed[copy_head.tag];
  assign copy_go   = (copy_count != 3'd0) && !cjob_valid && !running
                     && (copy_drop || !tag_load_wait[copy_head.tag]);
  assign copy_pop  = copy_go;

  logic [13:0] zc_wide;
  logic [13:0] start_offset;

  assign zc_wide = {6'd0, copy_head.zc};

  // k0 = (0, 17, 33, 56) Zc on BG1, (0, 13, 25, 43) Zc on BG2
  always_comb begin
    case ({copy_head.bg, copy_head.rv})
      3'b0_01: start_offset = (zc_wide << 4) + zc_wide;
      3'b0_10: start_offset = (zc_wide << 5) + zc_wide;
      3'b0_11: start_offset = (zc_wide << 6) - (zc_wide << 3);
      3'b1_01: start_offset = (zc_wide << 3) + (zc_wide << 2) + zc_wide;
      3'b1_10: start_offset = (zc_wide << 4) + (zc_wide << 3) + zc_wide;
      3'b1_11: start_offset = (zc_wide << 5) + (zc_wide << 3) + (zc_wide << 1) + zc_wide;
      default: start_offset = 14'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cjob_valid <= 1'b0;
    end else if (copy_go) begin
      cjob_valid <= 1'b1;
    end else if (cjob_ready) begin
      cjob_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_go) begin
      cjob              <= block(copy_head.bg, copy_head.zc, copy_head.kp, tag_base[copy_head.tag],
                                 copy_head.tag);
      cjob_discard      <= copy_drop;
      cjob_clear        <= copy_head.first && !copy_drop;
      cjob_e            <= copy_head.e;
      cjob_k0           <= start_offset;
      cjob_ncb          <= copy_head.bg ? (zc_wide << 5) + (zc_wide << 4) + (zc_wide << 1)
                                        : (zc_wide << 6) + (zc_wide << 1);
      cjob_filler_start <= {2'd0, copy_head.kp} - (zc_wide << 1);
      cjob_filler_end   <= copy_head.bg ? (zc_wide << 3) : (zc_wide << 4) + (zc_wide << 2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (copy_go) begin
      running <= 1'b1;
    end else if (cjob_done) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_go) begin
      running_tag     <= copy_head.tag;
      running_counted <= !copy_head.refused;
      running_load    <= copy_head.decode && !copy_drop;
      running_packet  <= copy_head.decode || copy_head.refused;
    end
  end

  // ---------------------------------------------------------------------------
  // DECODE JOB QUEUE
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic       refusal;
    logic [3:0] error;
    logic [3:0] tag;
    logic [4:0] max_iter;
    logic [1:0] qshift;
    logic [1:0] beta;
    logic       crc24;
    logic [5:0] rows;
  } packet_t;

  packet_t     packet_queue [DJOB_DEPTH];
  logic [1:0]  packet_write;
  logic [1:0]  packet_read;
  logic [2:0]  packet_count;
  logic [2:0]  packet_ready;        // entries whose copy has been combined
  packet_t     packet_head;
  logic        packet_push;
  logic        packet_pop;
  logic        packet_drop;
  logic        packet_go;
  logic        current_refusal;
  logic [3:0]  current_tag;
  logic        decoding;            // a decode job is taken and has not ended

  assign djob_room   = (packet_count != 3'(DJOB_DEPTH));
  assign packet_push = commit && (desc_decode || refused);
  assign packet_head = packet_queue[packet_read];
  // The next job is looked at only after the previous one ended, so that a
  // checkpoint of a block that has just passed is dropped.
  assign packet_drop = (packet_ready != 3'd0) && !djob_valid && !decoding && !packet_head.refusal
                       && tag_passed[packet_head.tag];
  assign packet_go   = (packet_ready != 3'd0) && !djob_valid && !decoding && !packet_drop;
  assign packet_pop  = packet_drop || packet_go;

  always_ff @(posedge clk) begin
    if (packet_push) begin
      packet_queue[packet_write] <= '{refusal: refused, error: error_code, tag: desc_tag,
                                      max_iter: desc_max_iter, qshift: desc_qshift,
                                      beta: desc_beta, crc24: desc_crc24, rows: desc_rows};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_write <= 2'd0;
      packet_read  <= 2'd0;
      packet_count <= 3'd0;
      packet_ready <= 3'd0;
    end else begin
      if (packet_push) begin
        packet_write <= packet_write + 2'd1;
      end
      if (packet_pop) begin
        packet_read <= packet_read + 2'd1;
      end
      packet_count <= packet_count + {2'd0, packet_push} - {2'd0, packet_pop};
      packet_ready <= packet_ready + {2'd0, cjob_done && running_packet} - {2'd0, packet_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      djob_valid <= 1'b0;
    end else if (packet_go) begin
      djob_valid <= 1'b1;
    end else if (djob_ready) begin
      djob_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_go && packet_head.refusal) begin
      djob         <= '0;
      djob.tag     <= packet_head.tag;
      djob_refusal <= 1'b1;
      djob_error   <= packet_head.error;
    end else if (packet_go) begin
      djob          <= block(tag_bg[packet_head.tag], tag_zc[packet_head.tag], tag_kp[packet_head.tag],
                             tag_base[packet_head.tag], packet_head.tag);
      djob.crc24    <= packet_head.crc24;
      djob.rows     <= packet_head.rows;
      djob.max_iter <= packet_head.max_iter;
      djob.qshift   <= packet_head.qshift;
      djob.beta     <= packet_head.beta;
      djob_refusal  <= 1'b0;
      djob_error    <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (djob_valid && djob_ready) begin
      current_refusal <= djob_refusal;
      current_tag     <= djob.tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoding <= 1'b0;
    end else if (djob_valid && djob_ready) begin
      decoding <= 1'b1;
    end else if (decode_end) begin
      decoding <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // TAG UPDATES
  // ---------------------------------------------------------------------------
  logic        table_changed;
  logic [15:0] new_copy;
  logic [15:0] new_decode;
  logic [15:0] copy_combined;
  logic [15:0] decode_gone;
  logic [15:0] decode_pass;
  logic [15:0] load_arrives;
  logic [15:0] load_leaves;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      new_copy[t]      = commit && !refused && (desc_tag == 4'(t));
      new_decode[t]    = new_copy[t] && desc_decode;
      copy_combined[t] = cjob_done && running_counted && (running_tag == 4'(t));
      decode_gone[t]   = (decode_end && !current_refusal && (current_tag == 4'(t)))
                         || (packet_drop && (packet_head.tag == 4'(t)));
      decode_pass[t]   = decode_end && decode_passed && !current_refusal && (current_tag == 4'(t));
      load_arrives[t]  = cjob_done && running_load && (running_tag == 4'(t));
      load_leaves[t]   = (load_done && (current_tag == 4'(t)))
                         || (packet_drop && (packet_head.tag == 4'(t)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_used      <= 16'd0;
      tag_passed    <= 16'd0;
      tag_closing   <= 16'd0;
      tag_load_wait <= 16'd0;
      for (int t = 0; t < 16; t++) begin
        tag_copies[t]  <= 3'd0;
        tag_decodes[t] <= 3'd0;
      end
    end else begin
      for (int t = 0; t < 16; t++) begin
        if (tag_free[t]) begin
          tag_used[t]    <= 1'b0;
          tag_passed[t]  <= 1'b0;
          tag_closing[t] <= 1'b0;
        end else if (new_copy[t] && desc_first) begin
          tag_used[t]    <= 1'b1;
          tag_passed[t]  <= 1'b0;
          tag_closing[t] <= desc_last;
        end else begin
          if (new_copy[t] && desc_last) begin
            tag_closing[t] <= 1'b1;
          end
          if (decode_pass[t]) begin
            tag_passed[t] <= 1'b1;
          end
        end

        tag_copies[t]  <= tag_copies[t] + {2'd0, new_copy[t]} - {2'd0, copy_combined[t]};
        tag_decodes[t] <= tag_decodes[t] + {2'd0, new_decode[t]} - {2'd0, decode_gone[t]};

        if (load_arrives[t]) begin
          tag_load_wait[t] <= 1'b1;
        end else if (load_leaves[t]) begin
          tag_load_wait[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit && !refused && desc_first) begin
      tag_bg[desc_tag]   <= desc_bg;
      tag_zc[desc_tag]   <= desc_zc;
      tag_kp[desc_tag]   <= desc_kp;
      tag_base[desc_tag] <= new_base;
      tag_end[desc_tag]  <= {1'b0, new_base} + {1'b0, region_size(desc_bg, desc_zc)};
    end
  end

  // the free ranges change when a region is taken or freed
  assign table_changed = (commit && !refused && desc_first) || (tag_free != 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_dirty <= 1'b0;
    end else if (table_changed) begin
      scan_dirty <= 1'b1;
    end else if (!scan_active) begin
      scan_dirty <= 1'b0;
    end
  end

  assign busy = (check_state != CHECK_IDLE) || (copy_count != 3'd0) || cjob_valid || running;

endmodule
