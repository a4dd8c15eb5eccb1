// Copies a block's combining region into the APP banks, with fillers set to +127.
module load_unit
  import cobourg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  block_t       params,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         done,
  output logic         last_read,

  // banks, through the arbiter
  output logic [7:0]   load_req,
  output logic [7:0]   load_comb_addr [BANKS],
  output logic [7:0]   load_app_write,
  output logic [7:0]   load_app_addr [BANKS],
  output logic [63:0]  load_app_wdata [BANKS],
  input  logic [7:0]   load_grant,
  input  logic [127:0] comb_rdata [BANKS]
);

  // Step n reads, in every bank, the combining word that holds APP word n and
  // writes APP word n - 1, whose data step n - 1 captured. A refused bank
  // keeps its request and the others wait for it, so a step takes two cycles
  // at best: the grant, then the capture. The last step only writes.

  // BLOCK
  logic        active;
  logic [2:0]  block_k;
  logic [6:0]  block_p;
  logic [1:0]  block_w;
  logic [7:0]  block_zc;
  logic [7:0]  block_base;
  logic [7:0]  last_word;           // nc W - 1
  logic [4:0]  filler_end_column;   // K / Zc
  logic [5:0]  used_groups;         // k G
  logic [3:0]  block_g;
  logic [4:0]  class_offset [4];    // q G

  assign class_offset[0] = 5'd0;
  assign class_offset[1] = {1'b0, block_g};
  assign class_offset[2] = {block_g, 1'b0};

  // STEP
  logic [7:0]  step;                // APP word read in this step
  logic        final_step;
  logic [6:0]  column;
  logic [1:0]  word_offset;         // APP word within the column
  logic [12:0] filler_distance;     // K' - column Zc, signed
  logic [7:0]  pending;             // banks not yet granted in this step
  logic [7:0]  capture;             // banks whose read data arrives now
  logic        step_done;
  logic [7:0]  write_addr;

  assign step_done = active && (pending == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      pending    <= 8'd0;
      capture    <= 8'd0;
      done       <= 1'b0;
      last_read  <= 1'b0;
      final_step <= 1'b0;
    end else begin
      done      <= 1'b0;
      last_read <= 1'b0;
      capture   <= pending & load_grant;
      if (start) begin
        active     <= 1'b1;
        pending    <= 8'hFF;
        final_step <= 1'b0;
      end else if (step_done) begin
        if (final_step) begin
          active <= 1'b0;
          done   <= 1'b1;
        end else begin
          pending    <= 8'hFF;
          final_step <= (step == last_word);
          last_read  <= (step == last_word);
        end
      end else begin
        pending <= pending & ~load_grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      block_k           <= params.k;
      block_p           <= params.p;
      block_w           <= params.w;
      block_zc          <= params.zc;
      last_word         <= {params.size[6:0], 1'b0} - 8'd1;
      filler_end_column <= params.bg ? 5'd10 : 5'd22;
      block_g           <= params.g;
      class_offset[3]   <= {params.g, 1'b0} + {1'b0, params.g};
      used_groups       <= {params.k == 3'd4 ? {params.g, 2'b00} : 6'd0}
                           | {params.k == 3'd3 ? {1'b0, params.g, 1'b0} + {2'd0, params.g} : 6'd0}
                           | {params.k == 3'd2 ? {1'b0, params.g, 1'b0} : 6'd0}
                           | {params.k == 3'd1 ? {2'd0, params.g} : 6'd0};
      column            <= 7'd0;
      word_offset       <= 2'd0;
      filler_distance   <= {1'b0, params.kp};
    end else if (step_done && !final_step) begin
      if (word_offset == block_w - 2'd1) begin
        word_offset     <= 2'd0;
        column          <= column + 7'd1;
        filler_distance <= filler_distance - {5'd0, block_zc};
      end else begin
        word_offset <= word_offset + 2'd1;
      end
    end
  end

  // REQUESTS
  // The addresses reset so that the idle macro pins are defined.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_base <= 8'd0;
      step       <= 8'd0;
      write_addr <= 8'd0;
    end else if (start) begin
      block_base <= params.base;
      step       <= 8'd0;
      write_addr <= 8'd0;
    end else if (step_done && !final_step) begin
      step       <= step + 8'd1;
      write_addr <= step;
    end
  end

  assign load_req       = pending;
  assign load_app_write = (step != 8'd0) ? 8'hFF : 8'h00;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      load_comb_addr[b] = block_base + {1'b0, step[7:1]};
      load_app_addr[b]  = write_addr;
    end
  end

  // FILLERS
  // Slot s of group g = 8 word_offset + b holds class q = g div G at index
  // i = 8 (g mod G) + s, position x = k i + q of the column. It is a filler
  // when it is used (g < k G, i < P) and K' <= column Zc + x < K.
  logic filler_column;
  logic filler_all;

  assign filler_column = (column < {2'd0, filler_end_column});
  assign filler_all    = filler_distance[12] || (filler_distance == 13'd0);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [4:0] group;
    logic [1:0] class_index;
    logic [2:0] group_index;
    logic [4:0] group_times_k;
    logic [7:0] first_position;    // x of slot 0
    logic [6:0] slots_used;        // P - 8 (g mod G)
    logic [7:0] filler_mask;
    logic [8:0] position [8];

    assign group = {word_offset, 3'(b)};

    always_comb begin
      if (group >= class_offset[3] && block_k == 3'd4) begin
        class_index = 2'd3;
      end else if (group >= class_offset[2] && block_k >= 3'd3) begin
        class_index = 2'd2;
      end else if (group >= class_offset[1] && block_k >= 3'd2) begin
        class_index = 2'd1;
      end else begin
        class_index = 2'd0;
      end
      group_index = 3'(group - class_offset[class_index]);
      case (block_k)
        3'd1:    group_times_k = {2'd0, group_index};
        3'd2:    group_times_k = {1'b0, group_index, 1'b0};
        3'd3:    group_times_k = {1'b0, group_index, 1'b0} + {2'd0, group_index};
        default: group_times_k = {group_index, 2'b00};
      endcase
    end

    assign first_position = {group_times_k, 3'b000} + {6'd0, class_index};
    assign slots_used     = block_p - {1'b0, group_index, 3'b000};

    always_comb begin
      for (int s = 0; s < 8; s++) begin
        position[s]    = {1'b0, first_position} + 9'(block_k * 3'(s));
        filler_mask[s] = filler_column
                         && ({1'b0, group} < used_groups)
                         && (7'(s) < slots_used)
                         && (filler_all || {4'd0, position[s]} >= filler_distance);
      end
    end

    // CAPTURE
    // The step and so the mask stay put until every bank has captured.
    always_ff @(posedge clk) begin
      if (capture[b]) begin
        for (int s = 0; s < 8; s++) begin
          load_app_wdata[b][8*s +: 8] <= filler_mask[s] ? 8'h7F : comb_rdata[b][64*step[0] + 8*s +: 8];
        end
      end
    end
  end

endmodule
