// Layered offset min-sum decoding core on the APP and row-state memories.
module decoder_core
  import cobourg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         port_rst_n,   // the block's reset input, read by checks alone
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         start,
  input  block_t       params,
  output logic         done,
  output logic         converged,
  output logic [4:0]   iterations,

  output logic [7:0]   dec_app_ce,
  output logic [7:0]   dec_app_write,
  output logic [7:0]   dec_app_addr [BANKS],
  output logic [63:0]  dec_app_wdata [BANKS],
  input  logic [63:0]  app_rdata [BANKS],

  output logic [7:0]   row_ce,
  output logic [7:0]   row_write,
  output logic [7:0]   row_addr [BANKS],
  output logic [127:0] row_wdata [BANKS],
  input  logic [127:0] row_rdata [BANKS]
);

  localparam int HALF = LANES / 2;

  // SEQUENCER
  logic                   stop;
  logic                   prepare;
  logic [LANES-1:0]       lane_active;
  logic [1:0]             qshift;
  logic [1:0]             beta;
  logic [5:0]             rows;
  logic [4:0]             max_iter;
  logic [BANKS-1:0][7:0]  app_addr;
  logic                   capture_valid;
  logic                   offset_valid;
  logic [2:0]             offset_amount;
  logic                   record_old_load;
  logic                   rotate_valid;
  logic [BANKS-1:0][5:0]  rotate_direct;
  logic [BANKS-1:0][5:0]  rotate_wrapped;
  logic [BANKS-1:0][6:0]  rotate_keep;
  logic                   old_valid;
  logic                   old_first_iteration;
  logic                   next_old_first;
  logic [4:0]             next_old_column;
  logic [18:0]            next_old_select;
  logic                   v2c_valid;
  logic [19:0]            fifo_write_select;
  logic                   minimum_valid;
  logic                   minimum_first;
  logic                   minimum_last;
  logic [4:0]             minimum_column;
  logic [18:0]            minimum_column_select;
  logic                   fifo_head_load;
  logic [LANES/8-1:0][19:0] fifo_head_select;
  logic [4:0]             head_column;
  logic                   result_valid;
  logic                   unrotate_valid;
  logic [BANKS-1:0][5:0]  unrotate_direct;
  logic [BANKS-1:0][5:0]  unrotate_wrapped;
  logic [BANKS-1:0][6:0]  unrotate_keep;
  logic                   place_valid;
  logic [BANKS-1:0][3:0]  place_select;
  logic [BANKS-1:0]       place_half;
  logic                   write_valid;
  logic                   parity_valid;
  logic                   flip_valid;
  logic                   layer_end;
  logic [BANKS-1:0][7:0]  row_address;
  logic                   row_data_load;
  logic                   row_data_east;
  logic [2:0]             row_write_rotation;
  logic [2:0]             row_read_rotation;
  logic                   record_west_load;
  logic                   record_east_load;

  layer_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .start(start),
    .params(params),
    .stop(stop),
    .prepare(prepare),
    .done(done),
    .lane_active(lane_active),
    .qshift(qshift),
    .beta(beta),
    .rows(rows),
    .max_iter(max_iter),
    .app_ce(dec_app_ce),
    .app_write(dec_app_write),
    .app_addr(app_addr),
    .capture_valid(capture_valid),
    .offset_valid(offset_valid),
    .offset_amount(offset_amount),
    .record_old_load(record_old_load),
    .rotate_valid(rotate_valid),
    .rotate_direct(rotate_direct),
    .rotate_wrapped(rotate_wrapped),
    .rotate_keep(rotate_keep),
    .old_valid(old_valid),
    .old_first_iteration(old_first_iteration),
    .next_old_first(next_old_first),
    .next_old_column(next_old_column),
    .next_old_select(next_old_select),
    .v2c_valid(v2c_valid),
    .fifo_write_select(fifo_write_select),
    .minimum_valid(minimum_valid),
    .minimum_first(minimum_first),
    .minimum_last(minimum_last),
    .minimum_column(minimum_column),
    .minimum_column_select(minimum_column_select),
    .fifo_head_load(fifo_head_load),
    .fifo_head_select(fifo_head_select),
    .head_column(head_column),
    .result_valid(result_valid),
    .unrotate_valid(unrotate_valid),
    .unrotate_direct(unrotate_direct),
    .unrotate_wrapped(unrotate_wrapped),
    .unrotate_keep(unrotate_keep),
    .place_valid(place_valid),
    .place_select(place_select),
    .place_half(place_half),
    .write_valid(write_valid),
    .parity_valid(parity_valid),
    .flip_valid(flip_valid),
    .layer_end(layer_end),
    .row_ce(row_ce),
    .row_write(row_write),
    .row_addr(row_address),
    .row_data_load(row_data_load),
    .row_data_east(row_data_east),
    .row_write_rotation(row_write_rotation),
    .row_read_rotation(row_read_rotation),
    .record_west_load(record_west_load),
    .record_east_load(record_east_load)
  );

  // SHIFTER
  logic [BANKS-1:0][63:0] read_data;
  logic [BANKS-1:0][63:0] write_data;
  logic [LANES-1:0][7:0]  lane_value;
  logic [LANES-1:0][7:0]  lane_result;

  for (genvar b = 0; b < BANKS; b++) begin : g_app
    assign read_data[b] = app_rdata[b];
    assign dec_app_wdata[b] = write_data[b];
    assign dec_app_addr[b] = app_addr[b];
  end

  cyclic_shifter u_shifter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lane_active(lane_active),
    .read_data(read_data),
    .capture_valid(capture_valid),
    .offset_valid(offset_valid),
    .offset_amount(offset_amount),
    .rotate_valid(rotate_valid),
    .rotate_direct(rotate_direct),
    .rotate_wrapped(rotate_wrapped),
    .rotate_keep(rotate_keep),
    .lane_value(lane_value),
    .lane_result(lane_result),
    .unrotate_valid(unrotate_valid),
    .unrotate_direct(unrotate_direct),
    .unrotate_wrapped(unrotate_wrapped),
    .unrotate_keep(unrotate_keep),
    .place_valid(place_valid),
    .place_select(place_select),
    .place_half(place_half),
    .write_valid(write_valid),
    .write_data(write_data)
  );

  // ROW RECORDS
  // The west half serves lanes 0 to 31 (groups 0 to 7 of a pass), the east half lanes 32 to 63. Read
  // data is captured beside each bank, moves a cycle later into a register for its half, and crosses
  // to the lanes rotated when the next pass's first column takes it into stage 3. A record lands two
  // cycles at least before that, so it takes the die in two steps.
  logic [BANKS-1:0][127:0] west_capture;
  logic [BANKS-1:0][127:0] east_capture;
  logic [2:0]              west_rotation;
  logic [2:0]              east_rotation;
  logic                    west_move;
  logic                    east_move;
  logic [BANKS-1:0][127:0] west_read;
  logic [BANKS-1:0][127:0] east_read;
  logic [BANKS-1:0][127:0] west_final;
  logic [BANKS-1:0][127:0] east_final;
  logic [BANKS-1:0][127:0] west_write;
  logic [BANKS-1:0][127:0] east_write;
  logic [LANES-1:0][31:0]  lane_record;
  logic [LANES-1:0][31:0]  record_final;
  logic [BANKS-1:0]        row_data_clk;
  logic [BANKS-1:0]        read_capture_clk;
  logic [BANKS-1:0]        west_capture_clk;
  logic [BANKS-1:0]        east_capture_clk;

  assign west_final = record_final[HALF-1:0];
  assign east_final = record_final[LANES-1:HALF];
  assign lane_record = {east_read, west_read};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_move <= 1'b0;
      east_move <= 1'b0;
    end else begin
      west_move <= record_west_load;
      east_move <= record_east_load;
    end
  end

  always_ff @(posedge clk) begin
    if (record_west_load) west_rotation <= row_read_rotation;
    if (record_east_load) east_rotation <= row_read_rotation;
  end

  row_rotator u_row_west (
    .bank_read(west_capture),
    .read_rotation(west_rotation),
    .group_read(west_read),
    .group_write(west_final),
    .write_rotation(row_write_rotation),
    .bank_write(west_write)
  );

  row_rotator u_row_east (
    .bank_read(east_capture),
    .read_rotation(east_rotation),
    .group_read(east_read),
    .group_write(east_final),
    .write_rotation(row_write_rotation),
    .bank_write(east_write)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_row
    logic [127:0] data;
    logic [127:0] read_record;
    logic [127:0] west_record;
    logic [127:0] east_record;

    assign row_addr[b] = row_address[b];

    clock_gate u_gate_read (
      .clk(clk), .enable(record_west_load | record_east_load | ~rst_n), .test_enable(scan_en),
      .gclk(read_capture_clk[b])
    );
    clock_gate u_gate_west (
      .clk(clk), .enable(west_move | ~rst_n), .test_enable(scan_en), .gclk(west_capture_clk[b])
    );
    clock_gate u_gate_east (
      .clk(clk), .enable(east_move | ~rst_n), .test_enable(scan_en), .gclk(east_capture_clk[b])
    );

    always_ff @(posedge read_capture_clk[b]) read_record <= row_rdata[b];
    always_ff @(posedge west_capture_clk[b]) west_record <= read_record;
    always_ff @(posedge east_capture_clk[b]) east_record <= read_record;

    assign west_capture[b] = west_record;
    assign east_capture[b] = east_record;

    clock_gate u_gate_data (
      .clk(clk), .enable(row_data_load | ~rst_n), .test_enable(scan_en), .gclk(row_data_clk[b])
    );

    always_ff @(posedge row_data_clk[b]) data <= row_data_east ? east_write[b] : west_write[b];

    assign row_wdata[b] = data;
  end

  // LANES
  // Clock gates are shared by a group of eight lanes. A group is on when its first lane is below P,
  // so the lanes at and above P in a partly used group run along, unseen.
  localparam int GROUPS = LANES / 8;

  logic [LANES-1:0]      lane_parity;
  logic [LANES-1:0]      lane_flip;
  logic [GROUPS-1:0]     old_clk;
  logic [GROUPS-1:0]     pipe_clk;
  logic [GROUPS-1:0]     minimum_clk;
  logic [GROUPS-1:0]     final_clk;
  logic [GROUPS-1:0]     head_clk;
  logic [GROUPS-1:0]     result_clk;
  logic [GROUPS-1:0][19:0] fifo_clk;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic used;

    assign used = lane_active[8 * group];

    clock_gate u_gate_old (
      .clk(clk), .enable((record_old_load & used) | ~rst_n), .test_enable(scan_en), .gclk(old_clk[group])
    );
    clock_gate u_gate_pipe (
      .clk(clk), .enable(((old_valid | v2c_valid) & used) | ~rst_n), .test_enable(scan_en), .gclk(pipe_clk[group])
    );
    clock_gate u_gate_minimum (
      .clk(clk), .enable((minimum_valid & used) | ~rst_n), .test_enable(scan_en), .gclk(minimum_clk[group])
    );
    clock_gate u_gate_final (
      .clk(clk), .enable((minimum_valid & minimum_last & used) | ~rst_n), .test_enable(scan_en),
      .gclk(final_clk[group])
    );
    clock_gate u_gate_head (
      .clk(clk), .enable((fifo_head_load & used) | ~rst_n), .test_enable(scan_en), .gclk(head_clk[group])
    );
    clock_gate u_gate_result (
      .clk(clk), .enable((result_valid & used) | ~rst_n), .test_enable(scan_en), .gclk(result_clk[group])
    );

    for (genvar e = 0; e < 20; e++) begin : g_fifo
      clock_gate u_gate_entry (
        .clk(clk), .enable((fifo_write_select[e] & used) | ~rst_n), .test_enable(scan_en),
        .gclk(fifo_clk[group][e])
      );
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    lane u_lane (
      .clk(clk),
      .old_clk(old_clk[j / 8]),
      .pipe_clk(pipe_clk[j / 8]),
      .minimum_clk(minimum_clk[j / 8]),
      .final_clk(final_clk[j / 8]),
      .head_clk(head_clk[j / 8]),
      .result_clk(result_clk[j / 8]),
      .fifo_clk(fifo_clk[j / 8]),
      .qshift(qshift),
      .beta(beta),
      .active(lane_active[j]),
      .record_next(lane_record[j]),
      .old_first_iteration(old_first_iteration),
      .next_old_first(next_old_first),
      .next_old_column(next_old_column),
      .next_old_select(next_old_select),
      .app_value(lane_value[j]),
      .minimum_first(minimum_first),
      .minimum_column(minimum_column),
      .minimum_column_select(minimum_column_select),
      .final_load(minimum_valid & minimum_last),
      .fifo_head_select(fifo_head_select[j / 8]),
      .head_column(head_column),
      .result_valid(result_valid),
      .record_final(record_final[j]),
      .parity(lane_parity[j]),
      .result(lane_result[j]),
      .flip(lane_flip[j])
    );
  end

  // STOPPING RULE
  stop_unit u_stop (
    .clk(clk),
    .rst_n(rst_n),
    .start(prepare),
    .rows(rows),
    .max_iter(max_iter),
    .parity_valid(parity_valid),
    .lane_parity(lane_parity),
    .flip_valid(flip_valid),
    .lane_flip(lane_flip),
    .layer_end(layer_end),
    .stop(stop),
    .converged(converged),
    .iterations(iterations)
  );

endmodule
