`timescale 1ns/1ps

// Shared by the bench and the synchronizer models that it binds into reset_sync.
package release_race_pkg;
  localparam int MODEL_LIMIT = 8;

  int models = 0;                             // reset_sync instances with a model
  string model_names [MODEL_LIMIT];
  bit [MODEL_LIMIT-1:0] late = '0;            // models that take the coming release a cycle late
  int late_releases [MODEL_LIMIT];            // late releases made by each model

  function automatic int enroll(input string name);
    int index;
    index = models;
    models++;
    if (index >= MODEL_LIMIT)
      return -1;
    model_names[index] = name;
    late_releases[index] = 0;
    return index;
  endfunction
endpackage

// First flop of a reset synchronizer that can resolve a release one cycle late.
module reset_sync_late_model (
  input logic clk,
  input logic rst_n_in
);

  int index = -1;

  initial index = release_race_pkg::enroll($sformatf("%m"));

  // The force is let go at the falling edge, after the capturing edge has
  // updated the flop, so the flop keeps 0 until the next rising edge.
  always @(posedge rst_n_in)
    if (index >= 0 && release_race_pkg::late[index]) begin
      force reset_sync.stage = 1'b0;
      @(posedge clk);
      @(negedge clk);
      release reset_sync.stage;
      release_race_pkg::late_releases[index]++;
    end

endmodule

bind reset_sync reset_sync_late_model u_late_model (.clk(clk), .rst_n_in(rst_n_in));

module release_race_tb;

  // SIZES AND CONSTANTS
  localparam int CORE_RESET_CYCLES = 40;      // minimum rst_n length, clk cycles
  localparam int APB_RESET_PCLKS = 5;         // presetn length, one above its minimum
  localparam int APB_WAIT_LIMIT = 8;
  localparam int APB_HANG_LIMIT = 400;
  localparam int SETTLE_CYCLES = 64;          // three region scans and the counters
  localparam int STEP_LIMIT = 4000;
  localparam int COMBINING_WORDS = 256;
  localparam int REPORT_LIMIT = 3;            // messages of one kind in one step

  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ACCEPTED = 12'h00C;
  localparam logic [11:0] ADDR_REFUSED = 12'h010;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // PLUSARGS AND CLOCKS
  string test_name = "";
  real period_ns = 0.943;
  int seed = 1;
  longint watchdog_cycles = 0;
  int clk_high_ps = 472;
  int clk_low_ps = 471;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  // DUT
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [47:0] s_llr_tdata = '0;
  logic        s_llr_tvalid = 1'b0;
  logic        s_llr_tready;
  logic        s_llr_tlast = 1'b0;
  logic [63:0] desc_data = '0;
  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic [63:0] m_dec_tdata;
  logic [7:0]  m_dec_tkeep;
  logic [15:0] m_dec_tuser;
  logic        m_dec_tlast;
  logic        m_dec_tvalid;
  logic        m_dec_tready = 1'b1;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  cobourg_ldpc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .s_llr_tdata  (s_llr_tdata),
    .s_llr_tvalid (s_llr_tvalid),
    .s_llr_tready (s_llr_tready),
    .s_llr_tlast  (s_llr_tlast),
    .desc_data    (desc_data),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .m_dec_tdata  (m_dec_tdata),
    .m_dec_tkeep  (m_dec_tkeep),
    .m_dec_tuser  (m_dec_tuser),
    .m_dec_tlast  (m_dec_tlast),
    .m_dec_tvalid (m_dec_tvalid),
    .m_dec_tready (m_dec_tready),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ERRORS
  int error_count = 0;
  string step_name = "start";
  longint edge_count = 0;

  function automatic void note_error(input string message);
    error_count++;
    $display("ERROR %0.3f ns, cycle %0d: %s: %s", $realtime, edge_count, step_name, message);
  endfunction

  function automatic void fail_now(input string message);
    note_error(message);
    $display("BENCH FAIL");
    $fatal(1, "run %s failed", test_name);
  endfunction

  // DESCRIPTORS AND COPIES
  // Every copy here has rv = 0, CRC16, qshift and beta 0, and 4 rows.
  function automatic logic [63:0] descriptor(input int bg, input int zc, input int kp, input int beats,
                                             input int tag, input bit first, input bit last, input bit decode,
                                             input int max_iter);
    logic [63:0] d;
    d = '0;
    d[0] = 1'(bg);
    d[8:1] = 8'(zc);
    d[27:11] = 17'(8 * beats);
    d[39:28] = 12'(kp);
    d[43:40] = 4'(tag);
    d[44] = first;
    d[45] = last;
    d[46] = decode;
    d[51:47] = 5'(max_iter);
    d[62:57] = 6'd4;
    return d;
  endfunction

  function automatic int region_words(input int bg, input int zc);
    int passes;
    int groups;
    passes = 1;
    while (zc % passes != 0 || zc / passes > 64)
      passes++;
    groups = (zc / passes + 7) / 8;
    return ((bg != 0 ? 52 : 68) * ((passes * groups + 7) / 8) + 1) / 2;
  endfunction

  // Pattern 0 is +5 everywhere, which decodes to the all-zero word.
  function automatic int llr_value(input int pattern, input int n);
    if (pattern == 0)
      return 5;
    return (n * 7 + pattern * 11 + 3) % 63 - 31;
  endfunction

  // TRAFFIC ENGINE
  // The engine owns the stream ports. A descriptor is offered from its
  // not_before edge on, and an LLR beat once after_desc descriptors are taken.
  // Tasks change the queues between rising edges only.
  typedef struct {
    logic [63:0] data;
    longint      not_before;
  } desc_item_t;

  typedef struct {
    logic [48:0] beat;
    int          after_desc;
  } llr_item_t;

  desc_item_t desc_queue [$];
  llr_item_t llr_queue [$];
  logic [88:0] expected_beats [$];

  int desc_taken = 0;
  int beats_taken = 0;
  int copies_done = 0;
  int out_taken = 0;
  int packets_done = 0;
  int mismatches = 0;
  int unexpected = 0;
  int reset_violations = 0;
  longint desc_edge [$];
  longint copy_end_edge [$];
  longint packet_end_edge [$];

  function automatic string beat_text(input logic [88:0] beat);
    return $sformatf("tlast %b tuser %h tkeep %h tdata %h", beat[88], beat[87:72], beat[71:64], beat[63:0]);
  endfunction

  function automatic void check_output_beat();
    logic [88:0] seen;
    logic [88:0] expected;
    seen = {m_dec_tlast, m_dec_tuser, m_dec_tkeep, m_dec_tdata};
    if (out_taken >= expected_beats.size()) begin
      if (unexpected < REPORT_LIMIT) begin
        if (m_dec_tlast === 1'b1 && m_dec_tuser[6:4] == 3'd4)
          note_error($sformatf("refusal packet with code %0d, m_dec_tuser %h", m_dec_tuser[15:12], m_dec_tuser));
        else
          note_error({"unexpected output beat: ", beat_text(seen)});
      end
      unexpected++;
    end else begin
      expected = expected_beats[out_taken];
      if (seen !== expected) begin
        if (mismatches < REPORT_LIMIT)
          note_error($sformatf("output beat %0d: expected %s, seen %s", out_taken, beat_text(expected),
                               beat_text(seen)));
        mismatches++;
      end
    end
    if (m_dec_tlast === 1'b1) begin
      packets_done++;
      packet_end_edge.push_back(edge_count);
    end
    out_taken++;
  endfunction

  always @(posedge clk) begin : engine
    bit desc_fire;
    bit llr_fire;
    bit out_fire;
    edge_count++;
    desc_fire = desc_valid === 1'b1 && desc_ready === 1'b1;
    llr_fire = s_llr_tvalid === 1'b1 && s_llr_tready === 1'b1;
    out_fire = m_dec_tvalid === 1'b1 && m_dec_tready === 1'b1;

    if (rst_n !== 1'b1 && (s_llr_tready !== 1'b0 || desc_ready !== 1'b0 || m_dec_tvalid !== 1'b0)) begin
      if (reset_violations < REPORT_LIMIT)
        note_error($sformatf("s_llr_tready %b desc_ready %b m_dec_tvalid %b while rst_n is low", s_llr_tready,
                             desc_ready, m_dec_tvalid));
      reset_violations++;
    end

    if (desc_fire) begin
      desc_taken++;
      desc_edge.push_back(edge_count);
      void'(desc_queue.pop_front());
    end
    if (llr_fire) begin
      beats_taken++;
      if (s_llr_tlast) begin
        copies_done++;
        copy_end_edge.push_back(edge_count);
      end
      void'(llr_queue.pop_front());
    end
    if (out_fire)
      check_output_beat();

    if (!(desc_valid && !desc_fire)) begin
      if (desc_queue.size() > 0 && desc_queue[0].not_before <= edge_count + 1) begin
        desc_valid <= 1'b1;
        desc_data <= desc_queue[0].data;
      end else begin
        desc_valid <= 1'b0;
      end
    end

    if (!(s_llr_tvalid && !llr_fire)) begin
      if (llr_queue.size() > 0 && desc_taken >= llr_queue[0].after_desc) begin
        s_llr_tvalid <= 1'b1;
        s_llr_tdata <= llr_queue[0].beat[47:0];
        s_llr_tlast <= llr_queue[0].beat[48];
      end else begin
        s_llr_tvalid <= 1'b0;
      end
    end
  end

  // Called with rst_n low, where the sources may drop valid.
  function automatic void clear_traffic();
    desc_queue.delete();
    llr_queue.delete();
    expected_beats.delete();
    desc_edge.delete();
    copy_end_edge.delete();
    packet_end_edge.delete();
    desc_valid = 1'b0;
    s_llr_tvalid = 1'b0;
    desc_taken = 0;
    beats_taken = 0;
    copies_done = 0;
    out_taken = 0;
    packets_done = 0;
    mismatches = 0;
    unexpected = 0;
    reset_violations = 0;
  endfunction

  function automatic void push_descriptor(input logic [63:0] d, input longint not_before = 0);
    desc_queue.push_back('{data: d, not_before: not_before});
  endfunction

  function automatic void push_copy(input logic [63:0] d, input int pattern, input int after_desc);
    int beats;
    beats = int'(d[27:11]) / 8;
    for (int b = 0; b < beats; b++) begin
      logic [47:0] data;
      for (int j = 0; j < 8; j++)
        data[6 * j +: 6] = 6'(llr_value(pattern, 8 * b + j));
      llr_queue.push_back('{beat: {b == beats - 1, data}, after_desc: after_desc});
    end
  endfunction

  // EXPECTED PACKETS
  // The soft dump of a block with one copy on a cleared region, for Zc up to
  // 64 (one pass, one word a column, position x in bank x div 8, slot x mod 8).
  function automatic void expect_soft_dump(input logic [63:0] d, input int pattern);
    int bg;
    int zc;
    int kp;
    int e;
    int k_size;
    int columns;
    int sums [];
    bg = int'(d[0]);
    zc = int'(d[8:1]);
    kp = int'(d[39:28]);
    e = int'(d[27:11]);
    k_size = (bg != 0 ? 10 : 22) * zc;
    columns = bg != 0 ? 52 : 68;
    if (zc > 64 || e > (columns - 2) * zc - (k_size - kp))
      fail_now($sformatf("the bench has no soft dump for Zc = %0d with e = %0d", zc, e));

    sums = new[columns * zc];
    foreach (sums[p])
      sums[p] = 0;
    for (int n = 0; n < e; n++)
      sums[2 * zc + (n < kp - 2 * zc ? n : n + k_size - kp)] = llr_value(pattern, n);

    for (int c = 0; c < columns; c++)
      for (int b = 0; b < 8; b++) begin
        logic [63:0] data;
        bit last;
        data = '0;
        for (int s = 0; s < 8; s++) begin
          int x;
          int p;
          int value;
          x = 8 * b + s;
          p = c * zc + x;
          if (x >= zc)
            value = 0;
          else if (p < 2 * zc)
            value = 0;
          else if (p >= kp && p < k_size)
            value = 127;
          else
            value = sums[p];
          data[8 * s +: 8] = 8'(value);
        end
        last = c == columns - 1 && b == 7;
        expected_beats.push_back({last, last ? {4'd0, 5'd0, 3'd3, d[43:40]} : 16'h0, 8'hFF, data});
      end
  endfunction

  // A decode of sums that are all positive stops clean in iteration 1 with the
  // all-zero word, whose CRC is correct.
  function automatic void expect_zero_decode(input logic [63:0] d);
    int bytes;
    int beats;
    bytes = (int'(d[39:28]) - 16) / 8;
    beats = (bytes + 7) / 8;
    for (int b = 0; b < beats; b++) begin
      bit last;
      int keep_bytes;
      last = b == beats - 1;
      keep_bytes = last ? bytes - 8 * b : 8;
      expected_beats.push_back({last, last ? {4'd0, 5'd1, 3'd0, d[43:40]} : 16'h0, 8'((1 << keep_bytes) - 1),
                                64'h0});
    end
  endfunction

  // WAITING
  function automatic bit traffic_done();
    return desc_queue.size() == 0 && llr_queue.size() == 0 && out_taken >= expected_beats.size();
  endfunction

  function automatic string progress_text();
    return $sformatf("descriptors %0d taken, %0d waiting; LLR beats %0d taken, %0d waiting; output beats %0d of %0d",
                     desc_taken, desc_queue.size(), beats_taken, llr_queue.size(), out_taken,
                     expected_beats.size());
  endfunction

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_traffic(input string what);
    int waited;
    waited = 0;
    @(negedge clk);
    while (!traffic_done()) begin
      if (waited == STEP_LIMIT) begin
        note_error($sformatf("%s: not done after %0d cycles (%s)", what, STEP_LIMIT, progress_text()));
        return;
      end
      waited++;
      @(negedge clk);
    end
  endtask

  // APB
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int waits;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1)
        break;
      waits++;
      if (waits > APB_HANG_LIMIT)
        fail_now($sformatf("APB read of %h does not complete", address));
    end
    data = prdata;
    if (pslverr !== 1'b0 || waits > APB_WAIT_LIMIT)
      note_error($sformatf("APB read of %h: pslverr %b after %0d wait states", address, pslverr, waits));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // STATUS once the design is idle, so that the last region scan is over.
  localparam int IDLE_READS = 8;

  task automatic read_idle_status(output logic [31:0] status);
    for (int i = 0; i < IDLE_READS; i++) begin
      apb_read(ADDR_STATUS, status);
      if (status[2:0] == 3'b000)
        return;
    end
    note_error($sformatf("STATUS %h: not idle after %0d reads", status, IDLE_READS));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      note_error($sformatf("%s reads %0d, %0d expected", name, data, expected));
  endtask

  // RESETS
  bit [31:0] random_state = 32'h2545_F491;

  function automatic bit [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // A delay into the low phase of a clock, so that a reset edge falls between
  // clock edges.
  function automatic real low_phase_ns(input real clock_ns);
    return (0.05 + 0.4 * real'(next_random() % 1000) / 1000.0) * clock_ns;
  endfunction

  task automatic assert_core_reset();
    @(negedge clk);
    #(low_phase_ns(period_ns));
    rst_n = 1'b0;
    clear_traffic();
  endtask

  task automatic release_core_reset();
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    #(low_phase_ns(period_ns));
    rst_n = 1'b1;
  endtask

  task automatic release_apb_reset();
    repeat (APB_RESET_PCLKS) @(posedge pclk);
    @(negedge pclk);
    #(low_phase_ns(10.0));
    presetn = 1'b1;
  endtask

  // TAG TABLE MODEL
  // First fit in 256 words, as the interface note gives it for a table that
  // does not change while a descriptor is checked.
  int table_base [16];
  int table_words [16];
  bit table_used [16];

  function automatic void table_clear();
    foreach (table_used[t])
      table_used[t] = 1'b0;
  endfunction

  function automatic bit [COMBINING_WORDS-1:0] table_map(input int without_tag = -1);
    bit [COMBINING_WORDS-1:0] used;
    used = '0;
    for (int t = 0; t < 16; t++)
      if (table_used[t] && t != without_tag)
        for (int w = table_base[t]; w < table_base[t] + table_words[t]; w++)
          used[w] = 1'b1;
    return used;
  endfunction

  function automatic int lowest_fit(input bit [COMBINING_WORDS-1:0] used, input int words);
    for (int b = 0; b + words <= COMBINING_WORDS; b++) begin
      bit free;
      free = 1'b1;
      for (int w = b; w < b + words; w++)
        if (used[w])
          free = 1'b0;
      if (free)
        return b;
    end
    return -1;
  endfunction

  // STATUS bits 23:16, saturated at 255
  function automatic int largest_free(input bit [COMBINING_WORDS-1:0] used);
    int run;
    int best;
    run = 0;
    best = 0;
    for (int w = 0; w < COMBINING_WORDS; w++) begin
      run = used[w] ? 0 : run + 1;
      if (run > best)
        best = run;
    end
    return best > 255 ? 255 : best;
  endfunction

  function automatic void table_take(input logic [63:0] d);
    int words;
    int base;
    words = region_words(int'(d[0]), int'(d[8:1]));
    base = lowest_fit(table_map(), words);
    if (base < 0)
      fail_now("the bench's own setup does not fit");
    table_used[d[43:40]] = 1'b1;
    table_base[d[43:40]] = base;
    table_words[d[43:40]] = words;
  endfunction

  // REGION RELEASE RUN
  // Block A's tag is released by its decode's end or by its last copy's
  // combining, and the first copy of block B is taken at each spacing d from
  // that event: A's last output beat or A's last LLR beat. A calibration run
  // of each case, without B, gives the event's cycle from the start of the
  // race, which every run must then repeat.
  localparam int CASE_A_WITH_C_DECODE = 0;
  localparam int CASE_A_DECODE = 1;
  localparam int CASE_A_WITH_C_COMBINING = 2;
  localparam int CASE_A_COMBINING = 3;
  localparam int CASE_B_DECODE = 4;
  localparam int CASE_B_COMBINING = 5;
  localparam int CASES = 6;

  localparam int LONG_COPY_BEATS = 40;        // enough to fill the input buffer
  localparam int SPACER_TAG = 1;

  string case_names [CASES] = '{
    "case A with block C, A freed by its decode",
    "case A without block C, A freed by its decode",
    "case A with block C, A freed by combining",
    "case A without block C, A freed by combining",
    "case B, A freed by its decode",
    "case B, A freed by combining"
  };

  function automatic bit freed_by_decode(input int which);
    return which == CASE_A_WITH_C_DECODE || which == CASE_A_DECODE || which == CASE_B_DECODE;
  endfunction

  function automatic bit is_case_b(input int which);
    return which == CASE_B_DECODE || which == CASE_B_COMBINING;
  endfunction

  function automatic bit has_block_c(input int which);
    return which == CASE_A_WITH_C_DECODE || which == CASE_A_WITH_C_COMBINING;
  endfunction

  // Spacings from the release event. The stream keeps the input buffer
  // full, so a tag freed by combining is released some 20 cycles after its
  // last LLR beat. Spacings up to 24 cycles after that beat are run, so that
  // B's region scan meets the release at every offset.
  function automatic int first_spacing(input int which);
    if (!freed_by_decode(which))
      return 0;
    return is_case_b(which) ? -24 : -30;
  endfunction

  function automatic int last_spacing(input int which);
    if (!freed_by_decode(which))
      return 24;
    return is_case_b(which) ? 4 : 20;
  endfunction

  function automatic int released_tag(input int which);
    return is_case_b(which) ? 12 : 8;
  endfunction

  function automatic logic [63:0] block_b(input int which);
    if (is_case_b(which))
      return descriptor(0, 16, 200, 1, 7, 1'b1, 1'b0, 1'b0, 0);
    return descriptor(1, 16, 64, 1, 7, 1'b1, 1'b0, 1'b0, 0);
  endfunction

  // Case A: block C (tag 3, 34 words) at 0 if present. Case B: block A (tag
  // 12, 26 words) at 0, a block of 102 words at 26 that is freed again, C1
  // (tag 3, 68 words) at 128 and C2 (tag 10, 26 words) at 196. The freed
  // block's copy is held back until C2's region check is over, so that the
  // setup itself has no release during a check.
  task automatic setup_case(input int which);
    logic [63:0] a_first;
    logic [63:0] spacer;
    logic [63:0] c1;
    logic [63:0] c2;
    logic [63:0] c;
    table_clear();
    if (is_case_b(which)) begin
      a_first = descriptor(1, 24, 64, 1, 12, 1'b1, 1'b0, 1'b0, 0);
      spacer = descriptor(0, 144, 304, 1, SPACER_TAG, 1'b1, 1'b1, 1'b0, 0);
      c1 = descriptor(0, 72, 200, 1, 3, 1'b1, 1'b0, 1'b0, 0);
      c2 = descriptor(1, 16, 64, 1, 10, 1'b1, 1'b0, 1'b0, 0);
      push_descriptor(a_first);
      push_descriptor(spacer);
      push_descriptor(c1);
      push_descriptor(c2);
      push_copy(a_first, 0, 1);
      wait_traffic("setup");
      clk_cycles(SETTLE_CYCLES);
      push_copy(spacer, 2, 4);
      push_copy(c1, 3, 4);
      push_copy(c2, 4, 4);
      table_take(a_first);
      table_take(spacer);
      table_take(c1);
      table_take(c2);
      table_used[SPACER_TAG] = 1'b0;
    end else if (has_block_c(which)) begin
      c = descriptor(0, 16, 200, 1, 3, 1'b1, 1'b0, 1'b0, 0);
      push_descriptor(c);
      push_copy(c, 3, 1);
      table_take(c);
    end
    wait_traffic("setup");
    clk_cycles(SETTLE_CYCLES);
  endtask

  // Block A's release: its only copy (case A) or its last copy (case B),
  // with a soft dump, a decode or neither.
  function automatic logic [63:0] releasing_copy(input int which);
    case (which)
      CASE_A_WITH_C_DECODE, CASE_A_DECODE:
        return descriptor(0, 16, 200, 8, 8, 1'b1, 1'b1, 1'b1, 0);
      CASE_A_WITH_C_COMBINING, CASE_A_COMBINING:
        return descriptor(0, 16, 200, LONG_COPY_BEATS, 8, 1'b1, 1'b1, 1'b0, 0);
      CASE_B_DECODE:
        return descriptor(1, 24, 64, 1, 12, 1'b0, 1'b1, 1'b1, 1);
      default:
        return descriptor(1, 24, 64, LONG_COPY_BEATS, 12, 1'b0, 1'b1, 1'b0, 0);
    endcase
  endfunction

  // One run from reset. With calibrate set, B is not sent and the event's
  // offset from the start of the race is returned in event_offset.
  task automatic race_run(input int which, input int spacing, input bit calibrate, inout longint event_offset);
    logic [63:0] a_copy;
    logic [63:0] b_copy;
    longint start;
    longint event_edge;
    longint b_edge;
    int descs_before;
    int copies_before;
    int packets_before;
    int accepted;
    int a_pattern;
    int b_words;
    int base_in_use;
    int base_free;
    int free_in_use;
    int free_free;
    bit [COMBINING_WORDS-1:0] final_map;
    logic [31:0] status;

    step_name = calibrate ? {case_names[which], ", calibration"} : $sformatf("%s, d = %0d", case_names[which], spacing);
    assert_core_reset();
    release_core_reset();
    setup_case(which);

    // race
    a_copy = releasing_copy(which);
    b_copy = block_b(which);
    a_pattern = is_case_b(which) ? 0 : 1;
    start = edge_count;
    descs_before = desc_taken;
    copies_before = copies_done;
    packets_before = packets_done;
    if (a_copy[44])
      table_take(a_copy);
    push_descriptor(a_copy);
    push_copy(a_copy, a_pattern, descs_before + 1);
    if (a_copy[46]) begin
      if (a_copy[51:47] == 5'd0)
        expect_soft_dump(a_copy, a_pattern);
      else
        expect_zero_decode(a_copy);
    end
    if (!calibrate) begin
      push_descriptor(b_copy, start + event_offset + spacing);
      push_copy(b_copy, 5, descs_before + 2);
    end
    wait_traffic("race");
    clk_cycles(SETTLE_CYCLES);

    if (freed_by_decode(which))
      event_edge = packet_end_edge.size() > packets_before ? packet_end_edge[packets_before] : NEVER;
    else
      event_edge = copy_end_edge.size() > copies_before ? copy_end_edge[copies_before] : NEVER;
    if (event_edge == NEVER)
      fail_now("block A's release event never came");

    // Words that each table state gives B, and the largest free range once
    // A is free.
    b_words = region_words(int'(b_copy[0]), int'(b_copy[8:1]));
    base_in_use = lowest_fit(table_map(), b_words);
    base_free = lowest_fit(table_map(released_tag(which)), b_words);
    final_map = table_map(released_tag(which));
    free_free = largest_free(final_map);
    if (calibrate) begin
      event_offset = event_edge - start;
      read_idle_status(status);
      if (int'(status[23:16]) != free_free)
        note_error($sformatf("STATUS shows a largest free range of %0d with A free, %0d expected",
                             status[23:16], free_free));
      $display("%s: release event %0d cycles from the start of the race, B fits at %0d with A in use and at %0d with A free",
               case_names[which], event_offset, base_in_use, base_free);
      return;
    end

    if (event_edge != start + event_offset)
      note_error($sformatf("A's release event came %0d cycles from the start, %0d in the calibration run",
                           event_edge - start, event_offset));
    b_edge = desc_edge.size() > descs_before + 1 ? desc_edge[descs_before + 1] : NEVER;
    if (b_edge != start + event_offset + spacing)
      note_error($sformatf("B was not taken %0d cycles from A's release event", spacing));

    if (base_in_use < 0 || base_free < 0)
      fail_now("B fits in neither table state");
    for (int w = base_in_use; w < base_in_use + b_words; w++)
      final_map[w] = 1'b1;
    free_in_use = largest_free(final_map);
    final_map = table_map(released_tag(which));
    for (int w = base_free; w < base_free + b_words; w++)
      final_map[w] = 1'b1;
    free_free = largest_free(final_map);

    accepted = descs_before + 2;
    read_idle_status(status);
    apb_expect(ADDR_REFUSED, 0, "REFUSED");
    apb_expect(ADDR_ACCEPTED, accepted, "ACCEPTED");
    if (int'(status[23:16]) != free_in_use && int'(status[23:16]) != free_free)
      note_error($sformatf("STATUS shows a largest free range of %0d: B is at neither word %0d (A in use, %0d free) nor word %0d (A free, %0d free)",
                           status[23:16], base_in_use, free_in_use, base_free, free_free));
    $display("%s, d = %0d: STATUS largest free range %0d (%0d for B at %0d, %0d for B at %0d)", case_names[which],
             spacing, status[23:16], free_in_use, base_in_use, free_free, base_free);
  endtask

  task automatic run_region_release();
    for (int which = 0; which < CASES; which++) begin
      longint event_offset;
      int errors_before;
      errors_before = error_count;
      event_offset = 0;
      race_run(which, 0, 1'b1, event_offset);
      for (int spacing = first_spacing(which); spacing <= last_spacing(which); spacing++)
        race_run(which, spacing, 1'b0, event_offset);
      $display("%s: d = %0d to %0d, %0d failed checks", case_names[which], first_spacing(which),
               last_spacing(which), error_count - errors_before);
    end
  endtask

  // RESET RELEASE RUN
  // One release of both resets for every combination of late synchronizers,
  // with a first-copy descriptor and its copy offered across the release.
  // Where no model is bound (a flattened copy of the design has no reset_sync
  // to bind to), only the release with every synchronizer on time is run, so
  // the port and the logic behind it are not checked for a one-cycle split.
  localparam int RELEASE_TAG = 5;

  task automatic release_combination(input int combination);
    logic [63:0] copy;
    int late_before [release_race_pkg::MODEL_LIMIT];
    int models;
    string late_names;

    models = release_race_pkg::models;
    late_names = "";
    for (int i = 0; i < models; i++)
      if (combination[i])
        late_names = {late_names, late_names == "" ? "" : ", ", release_race_pkg::model_names[i]};
    step_name = $sformatf("combination %0d (late: %s)", combination, late_names == "" ? "none" : late_names);

    assert_core_reset();
    presetn = 1'b0;
    release_race_pkg::late = combination[release_race_pkg::MODEL_LIMIT-1:0];
    for (int i = 0; i < models; i++)
      late_before[i] = release_race_pkg::late_releases[i];

    copy = descriptor(1, 16, 64, 8, RELEASE_TAG, 1'b1, 1'b1, 1'b1, 0);
    push_descriptor(copy);
    push_copy(copy, 6, 0);
    expect_soft_dump(copy, 6);

    fork
      release_core_reset();
      release_apb_reset();
    join
    wait_traffic("release");
    clk_cycles(SETTLE_CYCLES);

    for (int i = 0; i < models; i++)
      if (release_race_pkg::late_releases[i] != late_before[i] + (combination[i] ? 1 : 0))
        note_error($sformatf("the model in %s did not act as set", release_race_pkg::model_names[i]));
    if (desc_taken != 1)
      note_error($sformatf("descriptor taken %0d times", desc_taken));
    if (out_taken < expected_beats.size())
      note_error($sformatf("the copy's soft dump stopped after %0d of %0d beats", out_taken, expected_beats.size()));
    apb_expect(ADDR_ACCEPTED, 1, "ACCEPTED");
    apb_expect(ADDR_REFUSED, 0, "REFUSED");
    $display("%s: descriptor taken %0d times, %0d LLR beats, %0d output beats, %0d mismatched, %0d unexpected",
             step_name, desc_taken, beats_taken, out_taken, mismatches, unexpected);
  endtask

  task automatic run_reset_release();
    int models;
    models = release_race_pkg::models;
    if (models > release_race_pkg::MODEL_LIMIT)
      fail_now($sformatf("%0d reset synchronizers, the bench models %0d", models, release_race_pkg::MODEL_LIMIT));
    if (models == 0)
      $display("reset_release: no synchronizer model is bound, so every release is on time and only one is run");
    for (int i = 0; i < models; i++)
      $display("reset_release: model %0d in %s", i, release_race_pkg::model_names[i]);
    for (int combination = 0; combination < (1 << models); combination++)
      release_combination(combination);
  endtask

  // WATCHDOG
  always @(posedge clk)
    if (watchdog_cycles > 0 && edge_count > watchdog_cycles)
      fail_now($sformatf("watchdog: still running after %0d cycles (%s)", watchdog_cycles, progress_text()));

  // MAIN
  initial begin : main
    int period_ps;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if ($value$plusargs("period_ns=%f", period_ns) && !(period_ns > 0.0))
      fail_now("+period_ns must be positive");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    period_ps = int'(period_ns * 1000.0);
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;
    random_state = random_state ^ seed;
    if (watchdog_cycles == 0)
      watchdog_cycles = test_name == "region_release" ? 600000 : 200000;

    // pclk starts at 3.3 ns, so its edges drift against those of clk.
    fork
      forever begin
        #(clk_low_ps * 1ps) clk = 1'b1;
        #(clk_high_ps * 1ps) clk = 1'b0;
      end
      begin
        #3.3ns;
        forever begin
          pclk = 1'b1;
          #5ns pclk = 1'b0;
          #5ns;
        end
      end
    join_none

    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // power-on reset, both domains
    assert_core_reset();
    presetn = 1'b0;
    fork
      release_core_reset();
      release_apb_reset();
    join
    clk_cycles(16);

    case (test_name)
      "region_release":
        run_region_release();
      "reset_release":
        run_reset_release();
      default:
        fail_now({"unknown +test=", test_name});
    endcase

    clk_cycles(16);
    $display("run %s done at cycle %0d", test_name, edge_count);
    if (error_count != 0) begin
      $display("%0d failed checks", error_count);
      $display("BENCH FAIL");
      $error("run %s: %0d failed checks", test_name, error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
