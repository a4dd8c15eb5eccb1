// Checkpoint sequencer: load, decode and output of one decode job at a time.
module decode_control
  import cobourg_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // decode jobs
  input  logic       djob_valid,
  output logic       djob_ready,
  input  block_t     djob,
  input  logic       djob_refusal,
  input  logic [3:0] djob_error,

  // parameters of the job being served
  output block_t     params,

  // load
  output logic       load_start,
  input  logic       load_done,
  output logic       load_phase,

  // decoder
  output logic       dec_start,
  input  logic       dec_done,
  input  logic       dec_converged,
  input  logic [4:0] dec_iterations,

  // output
  output logic       out_start,
  output logic [1:0] out_mode,
  output logic       out_converged,
  output logic [4:0] out_iterations,
  output logic [3:0] out_error,
  input  logic       out_done,
  input  logic [2:0] out_kind,
  output logic       output_phase,

  // results
  output logic       decode_end,
  output logic       decode_passed,
  output logic       passed_pulse,
  output logic       failed_pulse,
  output logic       busy
);

  localparam logic [1:0] MODE_DECODE  = 2'd0;
  localparam logic [1:0] MODE_DUMP    = 2'd1;
  localparam logic [1:0] MODE_REFUSAL = 2'd2;

  localparam logic [2:0] KIND_PASSED  = 3'd0;
  localparam logic [2:0] KIND_NO_STOP = 3'd1;
  localparam logic [2:0] KIND_BAD_CRC = 3'd2;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    DECODE,
    OUTPUT
  } control_state_t;

  control_state_t state;

  assign djob_ready   = (state == IDLE);
  assign load_phase   = (state == LOAD);
  assign output_phase = (state == OUTPUT);
  assign busy         = (state == LOAD) || (state == DECODE);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      load_start     <= 1'b0;
      dec_start      <= 1'b0;
      out_start      <= 1'b0;
      out_mode       <= MODE_DECODE;
      out_converged  <= 1'b0;
      out_iterations <= 5'd0;
      out_error      <= 4'd0;
      decode_end     <= 1'b0;
      decode_passed  <= 1'b0;
      passed_pulse   <= 1'b0;
      failed_pulse   <= 1'b0;
    end else begin
      load_start    <= 1'b0;
      dec_start     <= 1'b0;
      out_start     <= 1'b0;
      decode_end    <= 1'b0;
      decode_passed <= 1'b0;
      passed_pulse  <= 1'b0;
      failed_pulse  <= 1'b0;
      case (state)
        IDLE: begin
          if (djob_valid) begin
            out_converged  <= 1'b0;
            out_iterations <= 5'd0;
            out_error      <= djob_refusal ? djob_error : 4'd0;
            if (djob_refusal) begin
              out_mode  <= MODE_REFUSAL;
              out_start <= 1'b1;
              state     <= OUTPUT;
            end else begin
              load_start <= 1'b1;
              state      <= LOAD;
            end
          end
        end
        LOAD: begin
          if (load_done) begin
            if (params.max_iter == 5'd0) begin
              out_mode  <= MODE_DUMP;
              out_start <= 1'b1;
              state     <= OUTPUT;
            end else begin
              dec_start <= 1'b1;
              state     <= DECODE;
            end
          end
        end
        DECODE: begin
          if (dec_done) begin
            out_converged  <= dec_converged;
            out_iterations <= dec_iterations;
            out_mode       <= MODE_DECODE;
            out_start      <= 1'b1;
            state          <= OUTPUT;
          end
        end
        default: begin
          if (out_done) begin
            decode_end    <= 1'b1;
            decode_passed <= (out_kind == KIND_PASSED);
            passed_pulse  <= (out_kind == KIND_PASSED);
            failed_pulse  <= (out_kind == KIND_NO_STOP) || (out_kind == KIND_BAD_CRC);
            state         <= IDLE;
          end
        end
      endcase
    end
  end

  // Parameters are held from the job's acceptance to its packet's end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      params <= '0;
    end else if (state == IDLE && djob_valid) begin
      params <= djob;
    end
  end

endmodule
