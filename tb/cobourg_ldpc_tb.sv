`timescale 1ns/1ps

module cobourg_ldpc_tb;

  // SIZES AND CONSTANTS
  localparam int DESC_DEPTH = 4096;
  localparam int LLR_DEPTH = 262144;
  localparam int OUT_DEPTH = 65536;
  localparam int PACKET_DEPTH = 8192;
  localparam int ERROR_LIMIT = 10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ACCEPTED = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;

  localparam int APB_WAIT_LIMIT = 8;         // wait states of any access while clk runs
  localparam int APB_HANG_LIMIT = 400;
  localparam int CTRL_EFFECT_PCLKS = 8;
  localparam int CORE_RESET_CYCLES = 40;     // minimum rst_n length, clk cycles
  localparam int APB_RESET_CYCLES = 4;       // minimum presetn length, pclk cycles
  localparam int BARRIER_CYCLES = 256;
  localparam int DRAIN_CYCLES = 256;
  localparam int SETTLE_CYCLES = 600;
  localparam longint INACTIVITY_CYCLES = 120000;
  localparam int COMBINING_WORDS = 256;
  localparam int INPUT_BUFFER_BEATS = 16;
  localparam longint ITERATION_CYCLES_GOAL = 2000;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_CREDIT = 2;

  localparam int RESET_CORE = 1;
  localparam int RESET_APB = 2;
  localparam int RESET_BOTH = 3;

  // PLUSARGS AND CLOCKS
  string test_name = "";
  real period_ns = 0.943;
  int seed = 1;
  bit trace_requested = 1'b0;
  longint watchdog_cycles = 0;
  int clk_high_ps = 472;
  int clk_low_ps = 471;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT
  logic        rst_n = 1'b0;               // in reset from power-up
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

  // PORT CHECKS
  bit core_reset_done = 1'b0;
  bit apb_reset_done = 1'b0;
  bit pause_expected = 1'b0;
  int monitor_violations;

  cobourg_ldpc_port_monitor monitor (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .s_llr_tdata       (s_llr_tdata),
    .s_llr_tvalid      (s_llr_tvalid),
    .s_llr_tready      (s_llr_tready),
    .s_llr_tlast       (s_llr_tlast),
    .desc_data         (desc_data),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .m_dec_tdata       (m_dec_tdata),
    .m_dec_tkeep       (m_dec_tkeep),
    .m_dec_tuser       (m_dec_tuser),
    .m_dec_tlast       (m_dec_tlast),
    .m_dec_tvalid      (m_dec_tvalid),
    .m_dec_tready      (m_dec_tready),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .core_check_enable (core_reset_done),
    .apb_check_enable  (apb_reset_done),
    .pause_expected    (pause_expected),
    .violations        (monitor_violations)
  );

  // ERRORS
  int error_count = 0;

  function automatic void fail_now(input string message);
    $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL");
    $fatal(1, "run %s failed", test_name);
  endfunction

  function automatic void note_error(input string message);
    error_count++;
    $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (error_count + monitor_violations >= ERROR_LIMIT)
      fail_now("error limit reached");
  endfunction

  always @(monitor_violations)
    if (monitor_violations + error_count >= ERROR_LIMIT)
      fail_now("error limit reached");

  // CASE DATA
  // Each memory is one bit wider than its format, so that a sentinel can
  // show lines that are missing from the file.
  string case_name = "";
  int desc_count = 0;
  int llr_count = 0;
  int out_count = 0;
  logic [71:0] desc_mem [DESC_DEPTH];
  logic [63:0] llr_mem [LLR_DEPTH];
  logic [95:0] out_mem [OUT_DEPTH];
  logic [35:0] count_mem [4];
  logic [35:0] regs_mem [6];
  logic [31:0] case_regs [5];
  logic [31:0] expected_regs [5];
  int copy_start [DESC_DEPTH + 1];
  int barrier_next [DESC_DEPTH + 1];
  int beats_before [DESC_DEPTH + 1];
  int first_barrier = 0;
  int packet_count = 0;
  int packet_first [PACKET_DEPTH + 1];
  int packet_desc [PACKET_DEPTH];
  longint packet_cycle [PACKET_DEPTH];
  int first_region_words = 0;

  string register_names [5] = '{"ACCEPTED", "REFUSED", "PASSED", "FAILED", "LAST_ERROR"};

  initial
    foreach (expected_regs[r])
      expected_regs[r] = '0;

  // DESCRIPTOR FIELDS
  function automatic int desc_bg(input logic [63:0] d);       return int'(d[0]);      endfunction
  function automatic int desc_zc(input logic [63:0] d);       return int'(d[8:1]);    endfunction
  function automatic int desc_e(input logic [63:0] d);        return int'(d[27:11]);  endfunction
  function automatic int desc_kp(input logic [63:0] d);       return int'(d[39:28]);  endfunction
  function automatic int desc_tag(input logic [63:0] d);      return int'(d[43:40]);  endfunction
  function automatic bit desc_first(input logic [63:0] d);    return d[44];           endfunction
  function automatic bit desc_last(input logic [63:0] d);     return d[45];           endfunction
  function automatic bit desc_decode(input logic [63:0] d);   return d[46];           endfunction
  function automatic int desc_max_iter(input logic [63:0] d); return int'(d[51:47]);  endfunction
  function automatic bit desc_crc24(input logic [63:0] d);    return d[56];           endfunction
  function automatic int desc_rows(input logic [63:0] d);     return int'(d[62:57]);  endfunction

  function automatic bit is_lifting_size(input int zc);
    int odd;
    if (zc < 2)
      return 1'b0;
    odd = zc;
    while (odd % 2 == 0)
      odd = odd / 2;
    return odd <= 15;
  endfunction

  function automatic int region_words(input int bg, input int zc);
    int passes;
    int lanes;
    int groups;
    int words;
    passes = 1;
    while (zc % passes != 0 || zc / passes > 64)
      passes++;
    lanes = zc / passes;
    groups = (lanes + 7) / 8;
    words = (passes * groups + 7) / 8;
    return ((bg != 0 ? 52 : 68) * words + 1) / 2;
  endfunction

  function automatic bit field_out_of_range(input logic [63:0] d);
    int bg;
    int zc;
    int kp;
    int crc_bits;
    bg = desc_bg(d);
    zc = desc_zc(d);
    kp = desc_kp(d);
    crc_bits = desc_crc24(d) ? 24 : 16;
    if (!is_lifting_size(zc) || zc > (bg != 0 ? 192 : 176))
      return 1'b1;
    if (desc_e(d) == 0 || d[63])
      return 1'b1;
    if (kp <= 2 * zc || kp > (bg != 0 ? 10 : 22) * zc || kp - crc_bits <= 0 || (kp - crc_bits) % 8 != 0)
      return 1'b1;
    if (desc_decode(d) && (desc_rows(d) < 4 || desc_rows(d) > (bg != 0 ? 42 : 46)))
      return 1'b1;
    return 1'b0;
  endfunction

  // CASE LOADING
  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail_now({"cannot read ", path});
    $fclose(handle);
  endtask

  function automatic void check_loaded(input string path, input int count, input int depth,
                                       input bit sentinel_after, input string what);
    if (count > depth)
      fail_now($sformatf("%s: %0d %s, the bench holds %0d", path, count, what, depth));
    if (!sentinel_after)
      fail_now($sformatf("%s holds more %s than count.hex gives (%0d)", path, what, count));
  endfunction

  task automatic read_case(input string name);
    string folder;
    int copies;
    int tag_in_use [16];
    int tag_passed [16];
    int tag_bg [16];
    int tag_zc [16];
    int tag_kp [16];
    int tag_base [16];
    int tag_words [16];
    bit [COMBINING_WORDS-1:0] word_used;
    int next_packet;

    case_name = name;
    folder = {"tests/cases/", name, "/"};
    require_file({folder, "count.hex"});
    require_file({folder, "desc.hex"});
    require_file({folder, "llr.hex"});
    require_file({folder, "out.hex"});
    require_file({folder, "regs.hex"});

    // counts
    foreach (count_mem[i])
      count_mem[i] = '1;
    $readmemh({folder, "count.hex"}, count_mem);
    if (count_mem[0][35:32] != 0 || count_mem[1][35:32] != 0 || count_mem[2][35:32] != 0 || count_mem[3] != '1)
      fail_now({folder, "count.hex must hold exactly three lines"});
    desc_count = int'(count_mem[0][31:0]);
    llr_count = int'(count_mem[1][31:0]);
    out_count = int'(count_mem[2][31:0]);
    if (desc_count > DESC_DEPTH || llr_count > LLR_DEPTH || out_count > OUT_DEPTH)
      fail_now($sformatf("%s: case too large for the bench (%0d descriptors, %0d LLR beats, %0d output beats)",
                         name, desc_count, llr_count, out_count));

    // descriptors, LLR beats, output beats
    for (int i = 0; i <= desc_count && i < DESC_DEPTH; i++)
      desc_mem[i] = '1;
    $readmemh({folder, "desc.hex"}, desc_mem);
    for (int i = 0; i < desc_count; i++)
      if (desc_mem[i][71:65] != 0)
        fail_now($sformatf("%sdesc.hex: line %0d missing or wider than 65 bits", folder, i + 1));
    check_loaded({folder, "desc.hex"}, desc_count, DESC_DEPTH, desc_count == DESC_DEPTH || desc_mem[desc_count] == '1,
                 "descriptor lines");

    for (int i = 0; i <= llr_count && i < LLR_DEPTH; i++)
      llr_mem[i] = '1;
    $readmemh({folder, "llr.hex"}, llr_mem);
    for (int i = 0; i < llr_count; i++)
      if (llr_mem[i][63:49] != 0)
        fail_now($sformatf("%sllr.hex: line %0d missing or wider than 49 bits", folder, i + 1));
    check_loaded({folder, "llr.hex"}, llr_count, LLR_DEPTH, llr_count == LLR_DEPTH || llr_mem[llr_count] == '1,
                 "LLR beats");

    for (int i = 0; i <= out_count && i < OUT_DEPTH; i++)
      out_mem[i] = '1;
    $readmemh({folder, "out.hex"}, out_mem);
    for (int i = 0; i < out_count; i++)
      if (out_mem[i][95:89] != 0)
        fail_now($sformatf("%sout.hex: line %0d missing or has bits 91:89 set", folder, i + 1));
    check_loaded({folder, "out.hex"}, out_count, OUT_DEPTH, out_count == OUT_DEPTH || out_mem[out_count] == '1,
                 "output beats");

    foreach (regs_mem[i])
      regs_mem[i] = '1;
    $readmemh({folder, "regs.hex"}, regs_mem);
    for (int r = 0; r < 5; r++) begin
      if (regs_mem[r][35:32] != 0)
        fail_now({folder, "regs.hex must hold five register values"});
      case_regs[r] = regs_mem[r][31:0];
    end
    if (regs_mem[5] != '1)
      fail_now({folder, "regs.hex holds more than five lines"});

    // copies: copy i is the i-th run of beats ending with tlast
    copies = 0;
    copy_start[0] = 0;
    for (int i = 0; i < llr_count; i++)
      if (llr_mem[i][48]) begin
        copies++;
        if (copies <= desc_count)
          copy_start[copies] = i + 1;
      end
    if (copies != desc_count || (llr_count > 0 && !llr_mem[llr_count - 1][48]))
      fail_now($sformatf("%s: %0d copies ended by tlast for %0d descriptors", name, copies, desc_count));

    // barriers
    barrier_next[desc_count] = desc_count;
    for (int i = desc_count - 1; i >= 0; i--)
      barrier_next[i] = (i + 1 < desc_count && desc_mem[i + 1][64]) ? i + 1 : barrier_next[i + 1];
    first_barrier = (desc_count > 0 && desc_mem[0][64]) ? 0 : (desc_count > 0 ? barrier_next[0] : 0);

    // packets
    packet_count = 0;
    for (int i = 0; i < out_count; i++) begin
      if (i == 0 || out_mem[i - 1][88]) begin
        if (packet_count >= PACKET_DEPTH)
          fail_now($sformatf("%s: more than %0d packets", name, PACKET_DEPTH));
        packet_first[packet_count] = i;
        packet_count++;
      end
    end
    packet_first[packet_count] = out_count;
    if (out_count > 0 && !out_mem[out_count - 1][88])
      fail_now($sformatf("%s: the last output beat has no tlast", name));

    // Walk the descriptors with the refusal and tag rules of the interface
    // note, to learn which descriptor gives which packet. A barrier then
    // knows how many output beats must have arrived before it.
    foreach (tag_in_use[t]) begin
      tag_in_use[t] = 0;
      tag_passed[t] = 0;
      tag_bg[t] = 0;
      tag_zc[t] = 0;
      tag_kp[t] = 0;
      tag_base[t] = 0;
      tag_words[t] = 0;
    end
    word_used = '0;
    next_packet = 0;
    first_region_words = 0;
    for (int i = 0; i < desc_count; i++) begin
      logic [63:0] d;
      int tag;
      int code;
      int base;
      int words;
      bit gives_packet;
      d = desc_mem[i][63:0];
      tag = desc_tag(d);
      beats_before[i] = packet_first[next_packet];
      words = region_words(desc_bg(d), desc_zc(d));
      base = -1;
      if (desc_first(d))
        for (int b = 0; b + words <= COMBINING_WORDS && base < 0; b++) begin
          bit free;
          free = 1'b1;
          for (int w = b; w < b + words; w++)
            if (word_used[w])
              free = 1'b0;
          if (free)
            base = b;
        end
      code = 0;
      if (field_out_of_range(d))
        code = 1;
      else if (desc_first(d) && tag_in_use[tag] != 0)
        code = 3;
      else if (desc_first(d) && base < 0)
        code = 2;
      else if (!desc_first(d) && (tag_in_use[tag] == 0 || tag_bg[tag] != desc_bg(d) || tag_zc[tag] != desc_zc(d)
                                  || tag_kp[tag] != desc_kp(d)))
        code = 4;

      if (code == 0 && desc_first(d)) begin
        tag_in_use[tag] = 1;
        tag_passed[tag] = 0;
        tag_bg[tag] = desc_bg(d);
        tag_zc[tag] = desc_zc(d);
        tag_kp[tag] = desc_kp(d);
        tag_base[tag] = base;
        tag_words[tag] = words;
        for (int w = 0; w < words; w++)
          word_used[base + w] = 1'b1;
        if (i == 0)
          first_region_words = words;
      end
      gives_packet = code != 0 || (desc_decode(d) && tag_passed[tag] == 0);

      if (gives_packet) begin
        logic [15:0] status;
        int kind;
        if (next_packet >= packet_count)
          fail_now($sformatf("%s: descriptor %0d gives a packet, but out.hex has only %0d", name, i, packet_count));
        status = out_mem[packet_first[next_packet + 1] - 1][87:72];
        kind = int'(status[6:4]);
        if (int'(status[3:0]) != tag)
          fail_now($sformatf("%s: packet %0d has tag %0d, descriptor %0d has tag %0d", name, next_packet,
                             status[3:0], i, tag));
        if (code != 0 && (kind != 4 || int'(status[15:12]) != code))
          fail_now($sformatf("%s: descriptor %0d is refused with code %0d, packet %0d has kind %0d code %0d",
                             name, i, code, next_packet, kind, status[15:12]));
        if (code == 0 && (kind == 4 || (kind == 3) != (desc_max_iter(d) == 0)))
          fail_now($sformatf("%s: descriptor %0d is a checkpoint with max_iter %0d, packet %0d has kind %0d",
                             name, i, desc_max_iter(d), next_packet, kind));
        if (code == 0 && kind == 0)
          tag_passed[tag] = 1;
        packet_desc[next_packet] = i;
        next_packet++;
      end

      if (code == 0 && desc_last(d)) begin
        for (int w = 0; w < tag_words[tag]; w++)
          word_used[tag_base[tag] + w] = 1'b0;
        tag_in_use[tag] = 0;
        tag_passed[tag] = 0;
      end
    end
    beats_before[desc_count] = out_count;
    if (next_packet != packet_count)
      fail_now($sformatf("%s: the descriptors give %0d packets, out.hex holds %0d", name, next_packet, packet_count));

    $display("case %s: %0d descriptors, %0d LLR beats, %0d output beats in %0d packets",
             name, desc_count, llr_count, out_count, packet_count);
  endtask

  // Cases are read by one process, so the simulator builds the reader once.
  bit load_requested = 1'b0;
  string load_name = "";

  initial
    forever begin
      wait (load_requested);
      read_case(load_name);
      load_requested = 1'b0;
    end

  task automatic load_case(input string name);
    load_name = name;
    load_requested = 1'b1;
    wait (!load_requested);
  endtask

  // CASE ENGINE
  // The engine owns the stream ports and the case counters. Sequences talk to
  // it only between rising edges of clk (they step on falling edges).
  int engine_generation = 0;
  int engine_served = 0;
  bit engine_enabled = 1'b0;
  int engine_seed = 1;
  int desc_limit = DESC_DEPTH;
  int llr_gap_percent = 0;
  int desc_gap_percent = 0;
  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  int ready_credit_granted = 0;

  int llr_sent = 0;
  int desc_sent = 0;
  int out_received = 0;
  int packet_received = 0;
  int ready_credit_used = 0;
  int desc_gate = 0;
  bit barrier_counting = 1'b0;
  int barrier_timer = 0;
  bit [31:0] engine_random = 32'h1;
  longint last_progress_cycle = 0;

  int stall_run = 0;
  int longest_stall = 0;
  longint offered_cycles = 0;
  longint first_offer_cycle = -1;
  longint last_accept_cycle = 0;

  function automatic bit [31:0] next_random(input bit [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit engine_chance(input int percent);
    engine_random = next_random(engine_random);
    return int'(engine_random % 100) < percent;
  endfunction

  function automatic string beat_text(input logic [88:0] beat);
    return $sformatf("tlast %b tuser %h tkeep %h tdata %h", beat[88], beat[87:72], beat[71:64], beat[63:0]);
  endfunction

  function automatic void check_output_beat();
    logic [95:0] expected;
    bit mismatch;
    if (out_received >= out_count) begin
      note_error($sformatf("output beat %0d of %s beyond the %0d expected: %s", out_received, case_name, out_count,
                           beat_text({m_dec_tlast, m_dec_tuser, m_dec_tkeep, m_dec_tdata})));
      out_received++;
      return;
    end
    expected = out_mem[out_received];
    mismatch = m_dec_tlast !== expected[88] || m_dec_tuser !== expected[87:72] || m_dec_tkeep !== expected[71:64];
    for (int b = 0; b < 8; b++)
      if ((expected[64 + b] || expected[71:64] == 8'h0) && m_dec_tdata[8*b +: 8] !== expected[8*b +: 8])
        mismatch = 1'b1;
    if (mismatch)
      note_error($sformatf("output beat %0d of %s (packet %0d, descriptor %0d): expected %s, seen %s",
                           out_received, case_name, packet_received, packet_desc[packet_received],
                           beat_text(expected[88:0]), beat_text({m_dec_tlast, m_dec_tuser, m_dec_tkeep, m_dec_tdata})));
    if (packet_received < packet_count && out_received == packet_first[packet_received])
      packet_cycle[packet_received] = cycle;
    if (expected[88])
      packet_received++;
    out_received++;
  endfunction

  always @(posedge clk) begin : engine
    bit llr_fire;
    bit desc_fire;
    bit out_fire;
    bit llr_holding;
    bit desc_holding;
    int input_gate;

    llr_fire = s_llr_tvalid === 1'b1 && s_llr_tready === 1'b1;
    desc_fire = desc_valid === 1'b1 && desc_ready === 1'b1;
    out_fire = m_dec_tvalid === 1'b1 && m_dec_tready === 1'b1;
    llr_holding = s_llr_tvalid && !llr_fire;
    desc_holding = desc_valid && !desc_fire;

    if (engine_generation != engine_served) begin
      engine_served = engine_generation;
      if (out_fire && core_reset_done)
        note_error("output beat taken while the bench restarted its case");
      llr_fire = 1'b0;
      desc_fire = 1'b0;
      out_fire = 1'b0;
      llr_holding = 1'b0;
      desc_holding = 1'b0;
      llr_sent = 0;
      desc_sent = 0;
      out_received = 0;
      packet_received = 0;
      ready_credit_used = 0;
      desc_gate = first_barrier;
      barrier_counting = 1'b0;
      barrier_timer = 0;
      engine_random = engine_seed == 0 ? 32'h1 : engine_seed;
      stall_run = 0;
      longest_stall = 0;
      offered_cycles = 0;
      first_offer_cycle = -1;
      last_accept_cycle = 0;
      last_progress_cycle = cycle;
    end

    if (engine_enabled) begin
      if (out_fire)
        check_output_beat();
      if (llr_fire) begin
        llr_sent++;
        last_accept_cycle = cycle;
      end
      if (desc_fire)
        desc_sent++;
      if (llr_fire || desc_fire || out_fire)
        last_progress_cycle = cycle;

      // backpressure on the LLR stream
      if (s_llr_tvalid) begin
        offered_cycles++;
        if (first_offer_cycle < 0)
          first_offer_cycle = cycle;
      end
      if (s_llr_tvalid && !s_llr_tready) begin
        stall_run++;
        if (stall_run > longest_stall)
          longest_stall = stall_run;
      end else begin
        stall_run = 0;
      end

      // barriers
      if (barrier_counting) begin
        barrier_timer--;
        if (barrier_timer <= 0) begin
          barrier_counting = 1'b0;
          desc_gate = barrier_next[desc_gate];
        end
      end else if (desc_gate < desc_count && desc_sent == desc_gate && llr_sent == copy_start[desc_gate]
                   && out_received >= beats_before[desc_gate]) begin
        barrier_counting = 1'b1;
        barrier_timer = BARRIER_CYCLES;
      end
      input_gate = desc_gate < desc_limit ? desc_gate : desc_limit;

      // LLR beats
      if (!llr_holding) begin
        if (llr_sent < copy_start[input_gate] && !engine_chance(llr_gap_percent)) begin
          s_llr_tvalid <= 1'b1;
          s_llr_tdata <= llr_mem[llr_sent][47:0];
          s_llr_tlast <= llr_mem[llr_sent][48];
        end else begin
          s_llr_tvalid <= 1'b0;
        end
      end

      // descriptors
      if (!desc_holding) begin
        if (desc_sent < input_gate && !engine_chance(desc_gap_percent)) begin
          desc_valid <= 1'b1;
          desc_data <= desc_mem[desc_sent][63:0];
        end else begin
          desc_valid <= 1'b0;
        end
      end
    end else begin
      if (out_fire && core_reset_done)
        note_error({"output beat taken with no case running: ",
                    beat_text({m_dec_tlast, m_dec_tuser, m_dec_tkeep, m_dec_tdata})});
      s_llr_tvalid <= 1'b0;
      desc_valid <= 1'b0;
    end

    // output ready
    if (ready_mode == READY_CREDIT && out_fire)
      ready_credit_used++;
    case (ready_mode)
      READY_HIGH:   m_dec_tready <= 1'b1;
      READY_RANDOM: m_dec_tready <= engine_chance(ready_percent);
      default:      m_dec_tready <= ready_credit_granted > ready_credit_used;
    endcase
  end

  // SEQUENCE TASKS
  bit [31:0] sequence_random = 32'h2545_F491;

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(negedge pclk);
  endtask

  // A delay inside the low phase of clk, used for asynchronous reset edges.
  function automatic real async_offset_ns();
    sequence_random = next_random(sequence_random);
    return (0.05 + 0.4 * real'(sequence_random % 1000) / 1000.0) * period_ns;
  endfunction

  task automatic start_case(input bit wait_edge = 1'b1);
    if (wait_edge)
      @(negedge clk);
    engine_generation++;
    engine_enabled = 1'b1;
  endtask

  task automatic stop_case();
    engine_enabled = 1'b0;
  endtask

  function automatic string progress_text();
    return $sformatf("descriptors %0d/%0d, LLR beats %0d/%0d, output beats %0d/%0d", desc_sent, desc_count,
                     llr_sent, llr_count, out_received, out_count);
  endfunction

  function automatic bit case_complete();
    return desc_sent == desc_count && llr_sent == llr_count && out_received >= out_count;
  endfunction

  task automatic wait_case_complete();
    @(negedge clk);
    while (!case_complete()) begin
      if (cycle - last_progress_cycle > INACTIVITY_CYCLES)
        fail_now($sformatf("%s: no transfer for %0d cycles (%s)", case_name, INACTIVITY_CYCLES, progress_text()));
      @(negedge clk);
    end
    clk_cycles(DRAIN_CYCLES);
  endtask

  task automatic accumulate_case_regs();
    for (int r = 0; r < 4; r++)
      expected_regs[r] = expected_regs[r] + case_regs[r];
    if (case_regs[1] != 0)
      expected_regs[4] = case_regs[4];
  endtask

  // Every tag of a case is released by its end, so the whole combining
  // memory must be free again.
  task automatic finish_case();
    wait_case_complete();
    accumulate_case_regs();
    check_counters();
    check_status_idle({"at the end of ", case_name});
    stop_case();
    $display("case %s passed at cycle %0d", case_name, cycle);
  endtask

  // APB REQUESTER
  bit apb_in_access = 1'b0;
  int apb_reset_pclks = 0;          // pclk edges with rst_n low during the access
  realtime apb_complete_time = 0;
  longint apb_start_cycle = 0;
  longint apb_complete_cycle = 0;

  realtime apb_ready_time = 0;

  always @(posedge pclk)
    if (apb_in_access && rst_n !== 1'b1)
      apb_reset_pclks++;

  // An access counts as cut by the core reset only when the reset asserts
  // before the completer raises pready.
  always @(pready)
    if (pready === 1'b1 && apb_in_access && penable === 1'b1 && apb_ready_time == 0)
      apb_ready_time = $realtime;

  // One process makes every access. Tasks hand it a request and wait for
  // the answer, which keeps the simulator from copying the access into
  // every caller.
  bit apb_requested = 1'b0;
  bit request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  bit request_now = 1'b0;
  logic [31:0] answer_data = '0;
  bit answer_error = 1'b0;
  bit answer_completed = 1'b0;

  initial begin : apb_requester
    int waits;
    int allowed;
    forever begin
      wait (apb_requested);
      if (!request_now)
        @(negedge pclk);
      psel = 1'b1;
      penable = 1'b0;
      pwrite = request_write;
      paddr = request_address;
      pwdata = request_data;
      apb_in_access = 1'b1;
      apb_reset_pclks = 0;
      apb_ready_time = 0;
      apb_start_cycle = cycle;
      answer_data = '0;
      answer_error = 1'b0;
      answer_completed = 1'b0;
      waits = 0;

      @(posedge pclk);
      if (presetn === 1'b1) begin
        @(negedge pclk);
        if (presetn === 1'b1) begin
          penable = 1'b1;
          if (pready === 1'b1)
            apb_ready_time = $realtime;
          forever begin
            @(posedge pclk);
            if (presetn !== 1'b1)
              break;
            if (pready === 1'b1) begin
              answer_completed = 1'b1;
              answer_data = prdata;
              answer_error = pslverr;
              break;
            end
            waits++;
            if (waits > APB_HANG_LIMIT) begin
              note_error($sformatf("APB access to %h does not complete", request_address));
              break;
            end
          end
        end
      end
      apb_complete_time = $realtime;
      apb_complete_cycle = cycle;

      if (answer_completed) begin
        // A core reset during the access may hold it until the reset is seen
        // through the APB-side synchronizer.
        allowed = APB_WAIT_LIMIT + (apb_reset_pclks > 0 ? apb_reset_pclks + 3 : 0);
        if (waits > allowed)
          note_error($sformatf("APB %s of %h took %0d wait states, at most %0d allowed",
                               request_write ? "write" : "read", request_address, waits, allowed));
        @(negedge pclk);
      end
      psel = 1'b0;
      penable = 1'b0;
      apb_in_access = 1'b0;
      apb_requested = 1'b0;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input bit start_now, output logic [31:0] read_data, output bit slave_error,
                              output bit completed);
    request_write = write;
    request_address = address;
    request_data = write_data;
    request_now = start_now;
    apb_requested = 1'b1;
    wait (!apb_requested);
    read_data = answer_data;
    slave_error = answer_error;
    completed = answer_completed;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit slave_error;
    bit completed;
    apb_transfer(1'b0, address, '0, 1'b0, data, slave_error, completed);
    if (!completed || slave_error)
      note_error($sformatf("APB read of %h: completed %b, pslverr %b", address, completed, slave_error));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit slave_error;
    bit completed;
    apb_transfer(1'b1, address, data, 1'b0, unused, slave_error, completed);
    if (!completed || slave_error)
      note_error($sformatf("APB write of %h to %h: completed %b, pslverr %b", data, address, completed, slave_error));
  endtask

  task automatic apb_read_expect(input logic [11:0] address, input logic [31:0] expected, input string name,
                                 input bit start_now = 1'b0);
    logic [31:0] data;
    bit slave_error;
    bit completed;
    apb_transfer(1'b0, address, '0, start_now, data, slave_error, completed);
    if (!completed || slave_error || data !== expected)
      note_error($sformatf("%s (%h): expected %h, read %h, completed %b, pslverr %b",
                           name, address, expected, data, completed, slave_error));
  endtask

  task automatic apb_expect_slverr(input bit write, input logic [11:0] address, input logic [31:0] write_data);
    logic [31:0] data;
    bit slave_error;
    bit completed;
    apb_transfer(write, address, write_data, 1'b0, data, slave_error, completed);
    if (!completed || slave_error !== 1'b1 || (!write && data !== 32'h0))
      note_error($sformatf("APB %s of %h: pslverr with prdata 0 expected, completed %b, pslverr %b, prdata %h",
                           write ? "write" : "read", address, completed, slave_error, data));
  endtask

  task automatic check_counters();
    for (int r = 0; r < 5; r++)
      apb_read_expect(ADDR_ACCEPTED + 12'(4 * r), expected_regs[r], register_names[r]);
  endtask

  // RESETS
  function automatic bit includes_core(input int which);
    return (which & RESET_CORE) != 0;
  endfunction

  function automatic bit includes_apb(input int which);
    return (which & RESET_APB) != 0;
  endfunction

  realtime core_reset_assert_time = 0;
  realtime apb_reset_assert_time = 0;

  // Both resets assert at any time. Each is released on a falling edge of
  // its own clock, half a cycle before the first edge that may carry a
  // transfer.
  task automatic assert_resets(input int which);
    if (includes_core(which)) begin
      rst_n = 1'b0;
      core_reset_assert_time = $realtime;
      foreach (expected_regs[r])
        expected_regs[r] = '0;
    end
    if (includes_apb(which)) begin
      presetn = 1'b0;
      apb_reset_assert_time = $realtime;
    end
    #0.001;
    if (includes_core(which) && (s_llr_tready !== 1'b0 || desc_ready !== 1'b0 || m_dec_tvalid !== 1'b0))
      note_error($sformatf("after rst_n fell: s_llr_tready %b desc_ready %b m_dec_tvalid %b",
                           s_llr_tready, desc_ready, m_dec_tvalid));
    if (includes_apb(which) && pready !== 1'b0)
      note_error($sformatf("after presetn fell: pready %b", pready));
  endtask

  // Holds the asserted resets for their minimum lengths (both for the longer
  // of the two) and releases them. With apb_access_after set, an APB read of
  // ID starts in the first pclk cycle after presetn rises.
  task automatic hold_and_release(input int which, input bit apb_access_after = 1'b0);
    fork
      begin
        if (includes_core(which))
          repeat (CORE_RESET_CYCLES) @(posedge clk);
      end
      begin
        if (includes_apb(which))
          repeat (APB_RESET_CYCLES) @(posedge pclk);
      end
    join
    fork
      begin
        if (includes_core(which)) begin
          @(negedge clk);
          rst_n = 1'b1;
          core_reset_done = 1'b1;
        end
      end
      begin
        if (includes_apb(which)) begin
          wait (!apb_in_access);
          @(negedge pclk);
          presetn = 1'b1;
          apb_reset_done = 1'b1;
          if (apb_access_after)
            apb_read_expect(ADDR_ID, ID_VALUE, "ID in the first cycle after presetn", 1'b1);
        end
      end
    join
  endtask

  task automatic power_on_reset();
    assert_resets(RESET_BOTH);
    fork
      begin
        repeat (CORE_RESET_CYCLES + 24) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_reset_done = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES + 4) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        apb_reset_done = 1'b1;
      end
    join
    clk_cycles(16);
  endtask

  // CASE RUNS
  task automatic run_case(input string name);
    power_on_reset();
    load_case(name);
    start_case();
    finish_case();
  endtask

  task automatic run_workload();
    int first;
    longint spacing_ab;
    longint spacing_bc;
    longint iteration_cycles;
    run_case("workload");

    // the three decodes that do not converge, with max_iter 4, 12 and 4
    first = -1;
    for (int j = 0; j + 2 < packet_count && first < 0; j++) begin
      logic [15:0] a;
      logic [15:0] b;
      logic [15:0] c;
      a = out_mem[packet_first[j + 1] - 1][87:72];
      b = out_mem[packet_first[j + 2] - 1][87:72];
      c = out_mem[packet_first[j + 3] - 1][87:72];
      if (a[6:4] == 1 && b[6:4] == 1 && c[6:4] == 1 && a[11:7] == 4 && b[11:7] == 12 && c[11:7] == 4)
        first = j;
    end
    if (first < 0)
      fail_now("workload: no three failing packets with 4, 12 and 4 iterations in a row");
    spacing_ab = packet_cycle[first + 1] - packet_cycle[first];
    spacing_bc = packet_cycle[first + 2] - packet_cycle[first + 1];
    if (spacing_ab <= spacing_bc)
      fail_now($sformatf("workload: packet spacings %0d and %0d give no iteration time", spacing_ab, spacing_bc));
    iteration_cycles = (spacing_ab - spacing_bc + 7) / 8;
    $display("workload: packets %0d, %0d, %0d start at cycles %0d, %0d, %0d", first, first + 1, first + 2,
             packet_cycle[first], packet_cycle[first + 1], packet_cycle[first + 2]);
    $display("FIGURE bg2_z192_iteration_cycles %0d", iteration_cycles);
    if (iteration_cycles > ITERATION_CYCLES_GOAL)
      note_error($sformatf("iteration takes %0d cycles, more than %0d", iteration_cycles, ITERATION_CYCLES_GOAL));
  endtask

  task automatic run_backtoback();
    longint span;
    run_case("backtoback");
    if (offered_cycles == 0)
      fail_now("backtoback: no LLR beat was offered");
    span = last_accept_cycle - first_offer_cycle + 1;
    $display("backtoback: longest LLR stall %0d cycles", longest_stall);
    $display("backtoback: %0d LLR beats in %0d cycles, %0.3f beats a cycle, %0.3f a cycle offered",
             llr_count, span, real'(llr_count) / real'(span), real'(llr_count) / real'(offered_cycles));
  endtask

  // The filler boundaries follow on the same reset.
  task automatic run_combine_bg2();
    run_case("combine_bg2");
    load_case("boundaries");
    start_case();
    finish_case();
  endtask

  task automatic run_stalls();
    $display("stalls seed %0d", seed);
    power_on_reset();
    llr_gap_percent = 30;
    desc_gap_percent = 50;
    ready_mode = READY_RANDOM;
    ready_percent = 60;

    engine_seed = seed;
    load_case("short");
    start_case();
    finish_case();

    engine_seed = seed + 7919;
    load_case("fail_then_pass");
    start_case();
    finish_case();
  endtask

  // APB RUN
  task automatic check_status_idle(input string when);
    logic [31:0] status;
    apb_read(ADDR_STATUS, status);
    // Bits 23:16 cannot hold 256 free words, so both 255 (saturated) and 0
    // (wrapped) are accepted.
    if (status[2:0] != 3'b000 || int'(status[12:8]) != INPUT_BUFFER_BEATS
        || !(status[23:16] == 8'hFF || status[23:16] == 8'h00)
        || status[31:24] != 0 || status[15:13] != 0 || status[7:3] != 0)
      note_error($sformatf("STATUS %s: %h, idle with 16 free buffer entries and the whole memory free expected",
                           when, status));
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] prior [5];
    logic [11:0] read_only [7];
    logic [11:0] unmapped [6];
    read_only = '{12'h000, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C};
    unmapped = '{12'h020, 12'h024, 12'h0FC, 12'h100, 12'h800, 12'hFFC};

    power_on_reset();

    // ID, byte lanes ignored
    apb_read_expect(ADDR_ID, ID_VALUE, "ID");
    for (int low = 1; low < 4; low++)
      apb_read_expect(ADDR_ID | 12'(low), ID_VALUE, "ID with paddr[1:0] set");

    // reset values
    apb_read_expect(ADDR_CTRL, 32'h0, "CTRL after reset");
    check_counters();
    check_status_idle("after reset");

    // CTRL
    apb_write(ADDR_CTRL, 32'h1);
    apb_read_expect(ADDR_CTRL, 32'h1, "CTRL after writing 1");
    apb_write(ADDR_CTRL | 12'h3, 32'h0);
    apb_read_expect(ADDR_CTRL, 32'h0, "CTRL after writing 0 with paddr[1:0] set");

    // read-only registers and unmapped addresses
    for (int r = 0; r < 5; r++)
      apb_read(ADDR_ACCEPTED + 12'(4 * r), prior[r]);
    foreach (read_only[i])
      apb_expect_slverr(1'b1, read_only[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) begin
      apb_expect_slverr(1'b0, unmapped[i], '0);
      apb_expect_slverr(1'b1, unmapped[i], 32'hFFFF_FFFF);
    end
    apb_read_expect(ADDR_ID, ID_VALUE, "ID after writes");
    apb_read_expect(ADDR_CTRL, 32'h0, "CTRL after writes elsewhere");
    for (int r = 0; r < 5; r++)
      apb_read_expect(ADDR_ACCEPTED + 12'(4 * r), prior[r], {register_names[r], " after a refused write"});
    check_status_idle("after refused writes");

    // pause: no descriptor is taken while CTRL.pause is 1
    load_case("short");
    apb_write(ADDR_CTRL, 32'h1);
    pclk_cycles(CTRL_EFFECT_PCLKS);
    pause_expected = 1'b1;
    ready_mode = READY_CREDIT;
    ready_credit_granted = 0;
    desc_limit = 1;
    start_case();
    clk_cycles(2000);
    if (desc_sent != 0)
      note_error($sformatf("%0d descriptors taken while CTRL.pause was 1", desc_sent));
    pause_expected = 1'b0;
    apb_write(ADDR_CTRL, 32'h0);
    for (int waited = 0; waited <= CTRL_EFFECT_PCLKS && desc_sent == 0; waited++)
      @(negedge pclk);
    if (desc_sent != 1)
      note_error($sformatf("no descriptor taken within %0d pclk cycles of clearing CTRL.pause", CTRL_EFFECT_PCLKS));

    // STATUS after the first copy: idle, one region allocated
    ready_credit_granted = ready_credit_used + beats_before[1];
    while (!(desc_sent == 1 && llr_sent == copy_start[1] && out_received >= beats_before[1]))
      @(negedge clk);
    clk_cycles(SETTLE_CYCLES);
    apb_read(ADDR_STATUS, data);
    if (desc_first(desc_mem[0][63:0]) && first_region_words > 0
        && (data[2:0] != 3'b000 || int'(data[12:8]) != INPUT_BUFFER_BEATS
            || int'(data[23:16]) != COMBINING_WORDS - first_region_words))
      note_error($sformatf("STATUS after the first copy: %h, idle, 16 free entries and %0d free words expected",
                           data, COMBINING_WORDS - first_region_words));

    // STATUS while a packet waits at the output
    desc_limit = DESC_DEPTH;
    while (m_dec_tvalid !== 1'b1)
      @(negedge clk);
    clk_cycles(50);
    apb_read(ADDR_STATUS, data);
    if (data[2] !== 1'b1)
      note_error($sformatf("STATUS with a packet waiting at the output: %h, output busy expected", data));
    ready_mode = READY_HIGH;
    finish_case();
  endtask

  // RESET RUNS
  longint access_cycles = 0;

  // Length of a CTRL read in clk cycles, from psel to its completion.
  task automatic measure_access();
    logic [31:0] data;
    apb_read(ADDR_CTRL, data);
    access_cycles = apb_complete_cycle - apb_start_cycle;
    $display("a CTRL read takes %0d clk cycles", access_cycles);
  endtask

  logic [31:0] ctrl_known = '0;

  // One access to CTRL with the given resets asserted a number of clk cycles
  // after psel rose.
  task automatic reset_in_access(input int which, input bit write, input int delay);
    logic [31:0] prior;
    logic [31:0] data;
    logic [31:0] after;
    bit slave_error;
    bit completed;
    bit cut;
    bit ok;

    prior = write ? 32'h0 : 32'h1;
    if (ctrl_known !== prior) begin
      apb_write(ADDR_CTRL, prior);
      pclk_cycles(CTRL_EFFECT_PCLKS);
    end

    // The reset is released while the access may still be open, because a
    // core register may answer only after the core reset.
    fork
      apb_transfer(write, ADDR_CTRL, 32'h1, 1'b0, data, slave_error, completed);
      begin
        @(posedge psel);
        repeat (delay) @(posedge clk);
        @(negedge clk);
        #(async_offset_ns());
        assert_resets(which);
        hold_and_release(which);
      end
    join
    if (includes_apb(which))
      cut = apb_reset_assert_time < apb_complete_time;
    else
      cut = core_reset_assert_time < (apb_ready_time > 0 ? apb_ready_time : apb_complete_time);

    // outcome of the access itself
    if (!cut)
      ok = completed && !slave_error && (write || data == prior);
    else if (includes_apb(which))
      ok = !completed;
    else
      ok = completed && (write || data == 32'h0 || data == prior);
    if (!ok)
      note_error($sformatf("%s of CTRL with reset %0d asserted %0d cycles in (cut %b): completed %b pslverr %b prdata %h",
                           write ? "write" : "read", which, delay, cut, completed, slave_error, data));

    pclk_cycles(CTRL_EFFECT_PCLKS);
    apb_read(ADDR_CTRL, after);
    if (includes_core(which))
      ok = write ? (after == 32'h0 || after == 32'h1) : after == 32'h0;
    else
      ok = write ? (after == 32'h0 || after == 32'h1) : after == prior;
    if (!ok)
      note_error($sformatf("CTRL reads %h after a %s cut by reset %0d at %0d cycles", after,
                           write ? "write" : "read", which, delay));
    ctrl_known = after;
  endtask

  task automatic reset_sweep(input int which);
    measure_access();
    ctrl_known = 32'hFFFF_FFFF;
    for (int delay = 0; delay <= int'(access_cycles) + 2; delay++)
      reset_in_access(which, delay % 2 == 1, delay);
    apb_write(ADDR_CTRL, 32'h0);
    pclk_cycles(CTRL_EFFECT_PCLKS);
    apb_read_expect(ADDR_CTRL, 32'h0, "CTRL after the sweep");
    $display("reset %0d swept over %0d cycles of a CTRL access", which, access_cycles + 3);
  endtask

  // Starts the short case with the output held and asserts the resets in
  // mid-traffic: mid-copy, or with a packet cut after its first beat. The
  // engine restarts the case during the reset, so the first descriptor and
  // LLR beat are offered in the first cycle after release. The restarted
  // case is then checked in full.
  task automatic reset_in_traffic(input int which, input bit cut_packet);
    int target;
    logic [31:0] unused;
    bit slave_error;
    bit completed;

    ready_mode = READY_CREDIT;
    ready_credit_granted = ready_credit_used;
    start_case();
    if (cut_packet) begin
      while (m_dec_tvalid !== 1'b1)
        @(negedge clk);
      if (packet_first[1] - packet_first[0] > 1) begin
        ready_credit_granted = ready_credit_used + 1;
        while (out_received < 1)
          @(negedge clk);
      end
      clk_cycles(5);
    end else begin
      target = (copy_start[desc_count - 1] + llr_count) / 2;
      while (llr_sent < target)
        @(negedge clk);
    end

    fork
      if (includes_apb(which))
        apb_transfer(1'b0, ADDR_STATUS, '0, 1'b0, unused, slave_error, completed);
      begin
        if (includes_apb(which))
          wait (penable === 1'b1);
        @(negedge clk);
        #(async_offset_ns());
        assert_resets(which);
        if (includes_core(which)) begin
          clk_cycles(1);
          start_case(1'b0);
        end
      end
    join
    if (includes_apb(which) && completed && apb_complete_time > apb_reset_assert_time)
      note_error("an APB access completed across presetn");

    hold_and_release(which, includes_apb(which));
    ready_mode = READY_HIGH;
    finish_case();
  endtask

  task automatic run_reset(input int which);
    // Resets start released, so the design runs from its random start state
    // until the first reset. The other domain is reset first, alone.
    clk_cycles(8);
    if (which == RESET_CORE) begin
      assert_resets(RESET_APB);
      hold_and_release(RESET_APB, 1'b1);
    end else if (which == RESET_APB) begin
      assert_resets(RESET_CORE);
      hold_and_release(RESET_CORE);
    end
    clk_cycles(8);

    // minimum length from the random start, with a transfer offered in the
    // first cycle after release
    load_case("short");
    @(negedge clk);
    #(async_offset_ns());
    assert_resets(which);
    if (includes_core(which)) begin
      clk_cycles(1);
      start_case(1'b0);
    end
    hold_and_release(which, includes_apb(which));
    if (which == RESET_APB) begin
      // The APB side ran from a random state with the core out of reset, so
      // it may have written CTRL.
      apb_write(ADDR_CTRL, 32'h0);
      pclk_cycles(CTRL_EFFECT_PCLKS);
      apb_read_expect(ADDR_CTRL, 32'h0, "CTRL after presetn");
      start_case();
    end
    finish_case();

    // in mid-traffic
    if (which == RESET_APB) begin
      reset_apb_in_traffic();
    end else begin
      reset_in_traffic(which, 1'b0);
      reset_in_traffic(which, 1'b1);
    end

    // across an APB access, at every cycle
    reset_sweep(which);

    // the short case from the start once more
    start_case();
    finish_case();
  endtask

  // presetn alone while the core streams: the case runs on and is checked
  // in full, and APB reads go on around the reset.
  bit apb_polling = 1'b0;

  task automatic reset_apb_in_traffic();
    int target;
    logic [31:0] unused;
    bit slave_error;
    bit completed;

    start_case();
    target = (copy_start[desc_count - 1] + llr_count) / 2;
    apb_polling = 1'b1;
    fork
      while (apb_polling)
        apb_transfer(1'b0, ADDR_STATUS, '0, 1'b0, unused, slave_error, completed);
      begin
        while (llr_sent < target)
          @(negedge clk);
        wait (penable === 1'b1);
        @(negedge clk);
        #(async_offset_ns());
        apb_polling = 1'b0;
        assert_resets(RESET_APB);
      end
    join
    hold_and_release(RESET_APB, 1'b1);
    apb_read_expect(ADDR_CTRL, 32'h0, "CTRL after presetn in traffic");
    finish_case();
  endtask

  // WATCHDOG
  always @(posedge clk)
    if (watchdog_cycles > 0 && cycle > watchdog_cycles)
      fail_now($sformatf("watchdog: %s still running after %0d cycles (case %s: %s)", test_name, watchdog_cycles,
                         case_name, progress_text()));

  // PORT TRACE
  // With +trace the workload prints every port value once a clk cycle, for
  // comparing two RTL trees cycle for cycle.
  bit trace_active = 1'b0;

  always @(posedge clk)
    if (trace_active)
      $display("T %0d %b%b %b%b%b %h %b%b %h %b%b%b %h %h %h %b%b%b %h %h %b%b %h %b%b %h %h",
               cycle, rst_n, presetn,
               s_llr_tvalid, s_llr_tready, s_llr_tlast, s_llr_tdata,
               desc_valid, desc_ready, desc_data,
               m_dec_tvalid, m_dec_tready, m_dec_tlast, m_dec_tkeep, m_dec_tuser, m_dec_tdata,
               psel, penable, pwrite, paddr, pwdata, pready, pslverr, prdata,
               scan_en, test_mode, scan_in, scan_out);

  // MAIN
  initial begin : main
    int period_ps;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if ($value$plusargs("period_ns=%f", period_ns) && !(period_ns > 0.0))
      fail_now("+period_ns must be positive");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    trace_requested = $test$plusargs("trace");
    period_ps = int'(period_ns * 1000.0);
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;
    sequence_random = sequence_random ^ seed;
    if (watchdog_cycles == 0)
      watchdog_cycles = test_name == "workload" ? 600000 : 300000;

    // clk from +period_ns. pclk runs at 10 ns from 3.3 ns, which is no
    // multiple of the clk period, so the edges of the two clocks drift.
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

    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    if (test_name == "workload" && trace_requested) begin
      $display("PORT TRACE");
      trace_active = 1'b1;
    end

    case (test_name)
      "workload":
        run_workload();
      "backtoback":
        run_backtoback();
      "combine_bg1", "fail_then_pass", "desc_errors", "small_zc":
        run_case(test_name);
      "combine_bg2":
        run_combine_bg2();
      "reset_core", "reset_apb", "reset_both":
        run_reset(test_name == "reset_core" ? RESET_CORE : test_name == "reset_apb" ? RESET_APB : RESET_BOTH);
      "apb":
        run_apb();
      "stalls":
        run_stalls();
      default:
        fail_now({"unknown +test=", test_name});
    endcase

    clk_cycles(16);
    trace_active = 1'b0;
    if (error_count != 0 || monitor_violations != 0) begin
      $display("%0d errors, %0d port check violations", error_count, monitor_violations);
      $display("BENCH FAIL");
      $fatal(1, "run %s failed", test_name);
    end
    $display("run %s done at cycle %0d", test_name, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
