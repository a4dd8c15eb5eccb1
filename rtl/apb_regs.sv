// APB3 register block: ID on pclk, every other register in the core domain.
module apb_regs (
  // APB side
  input  logic        pclk,
  input  logic        presetn_sync,
  // Byte-lane bits of the address and the upper CTRL bits are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready_int,
  output logic        pslverr,

  // core side
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        accepted_pulse,
  input  logic        refused_pulse,
  input  logic        passed_pulse,
  input  logic        failed_pulse,
  input  logic [7:0]  last_error,
  input  logic [7:0]  largest_free,
  input  logic        combiner_busy,
  input  logic        decoder_busy,
  input  logic        output_busy,
  input  logic [4:0]  free_entries,
  output logic        pause
);

  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;

  localparam logic [2:0] REG_ID         = 3'd0;
  localparam logic [2:0] REG_CTRL       = 3'd1;
  localparam logic [2:0] REG_STATUS     = 3'd2;
  localparam logic [2:0] REG_ACCEPTED   = 3'd3;
  localparam logic [2:0] REG_REFUSED    = 3'd4;
  localparam logic [2:0] REG_PASSED     = 3'd5;
  localparam logic [2:0] REG_FAILED     = 3'd6;
  localparam logic [2:0] REG_LAST_ERROR = 3'd7;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    DONE
  } apb_state_t;

  // CROSSING SIGNALS
  logic        req;                // pclk domain, held until ack is seen
  logic [2:0]  req_index;          // held with req
  logic        req_write;          // held with req
  logic        req_pause;          // held with req
  logic        ack;                // clk domain, held until req falls
  logic [31:0] core_rdata;         // clk domain, held with ack
  logic        req_core;
  logic        ack_apb;
  logic        core_running_apb;

  // APB SIDE
  apb_state_t  state;
  logic [31:0] read_value;
  logic        error_value;
  logic        in_range;
  logic [2:0]  index;
  logic        local_access;

  assign index    = paddr[4:2];
  assign in_range = (paddr[11:5] == 7'd0);

  // Errors and the ID register are answered without the core.
  always_comb begin
    local_access = 1'b1;
    read_value   = 32'd0;
    error_value  = 1'b1;
    if (in_range) begin
      if (index == REG_ID) begin
        read_value  = pwrite ? 32'd0 : ID_VALUE;
        error_value = pwrite;
      end else if (index == REG_CTRL || !pwrite) begin
        local_access = 1'b0;
        error_value  = 1'b0;
      end
    end
  end

  // The ack synchronizer resets to 1 so that no request starts before the
  // synchronizer shows the core's own ack level.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_ack (
    .clk   (pclk),
    .rst_n (presetn_sync),
    .d     (ack),
    .q     (ack_apb)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_core_reset (
    .clk   (pclk),
    .rst_n (presetn_sync),
    .d     (rst_n_sync),
    .q     (core_running_apb)
  );

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      state   <= IDLE;
      req     <= 1'b0;
      prdata  <= 32'd0;
      pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (psel && local_access) begin
            prdata  <= read_value;
            pslverr <= error_value;
            state   <= DONE;
          end else if (psel && !ack_apb) begin
            req   <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (!core_running_apb) begin
            req     <= 1'b0;
            prdata  <= 32'd0;
            pslverr <= 1'b1;
            state   <= DONE;
          end else if (ack_apb) begin
            req     <= 1'b0;
            prdata  <= core_rdata;
            pslverr <= 1'b0;
            state   <= DONE;
          end
        end
        default: begin
          if (penable) begin
            prdata  <= 32'd0;
            pslverr <= 1'b0;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

  assign pready_int = (state == DONE);

  // Request fields are loaded only when a request starts, so they are stable
  // whenever the core can sample them.
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      req_index <= 3'd0;
      req_write <= 1'b0;
      req_pause <= 1'b0;
    end else if (state == IDLE && psel && !local_access && !ack_apb) begin
      req_index <= index;
      req_write <= pwrite;
      req_pause <= pwdata[0];
    end
  end

  // CORE SIDE
  logic [31:0] accepted_count;
  logic [31:0] refused_count;
  logic [31:0] passed_count;
  logic [31:0] failed_count;
  logic [31:0] status_value;
  logic [31:0] core_value;
  logic        serve;

  sync_2ff #(
    .WIDTH (1)
  ) u_sync_req (
    .clk   (clk),
    .rst_n (rst_n_sync),
    .d     (req),
    .q     (req_core)
  );

  assign serve = req_core && !ack;

  assign status_value = {8'd0, largest_free, 3'd0, free_entries, 5'd0, output_busy, decoder_busy, combiner_busy};

  always_comb begin
    case (req_index)
      REG_CTRL:       core_value = {31'd0, pause};
      REG_STATUS:     core_value = status_value;
      REG_ACCEPTED:   core_value = accepted_count;
      REG_REFUSED:    core_value = refused_count;
      REG_PASSED:     core_value = passed_count;
      REG_FAILED:     core_value = failed_count;
      REG_LAST_ERROR: core_value = {24'd0, last_error};
      default:        core_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      ack   <= 1'b0;
      pause <= 1'b0;
    end else begin
      if (serve) begin
        ack <= 1'b1;
      end else if (!req_core) begin
        ack <= 1'b0;
      end
      if (serve && req_write && req_index == REG_CTRL) begin
        pause <= req_pause;
      end
    end
  end

  // Read data has no reset, so that a core reset never changes it while
  // the APB side may be sampling it.
  always_ff @(posedge clk) begin
    if (serve) begin
      core_rdata <= req_write ? 32'd0 : core_value;
    end
  end

  // EVENT COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      accepted_count <= 32'd0;
      refused_count  <= 32'd0;
      passed_count   <= 32'd0;
      failed_count   <= 32'd0;
    end else begin
      if (accepted_pulse) begin
        accepted_count <= accepted_count + 32'd1;
      end
      if (refused_pulse) begin
        refused_count <= refused_count + 32'd1;
      end
      if (passed_pulse) begin
        passed_count <= passed_count + 32'd1;
      end
      if (failed_pulse) begin
        failed_count <= failed_count + 32'd1;
      end
    end
  end

endmodule
