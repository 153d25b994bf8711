// Trace: walks each chunk's choices forward and packs the tokens into beats
//
// A token takes three cycles: the choice read, its capture and the push to
// the packer, which then knows the step to the next choice. After the choices
// comes the chunk's taken match, if any. The packer holds one token until a
// second arrives or the page ends, so beats never mix pages. While the output
// beat waits on m_tok_ready, the trace's clock stops at its next push.
module lz_trace
  import lz_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  // Price engine
  input  logic                 chunk_valid,
  input  logic [8:0]           chunk_count,
  input  logic                 chunk_taken,
  input  logic [LEN_BITS-1:0]  chunk_taken_len,
  input  logic [DIST_BITS-1:0] chunk_taken_dist,
  input  logic                 chunk_last,
  output logic                 chunk_done,
  output logic                 choice_rd_en,
  output logic [7:0]           choice_rd_addr,
  input  logic [31:0]          choice_rd_data,
  input  logic                 engine_busy,

  // Token output
  output logic [63:0] m_tok_data,
  output logic [1:0]  m_tok_keep,
  output logic        m_tok_last,
  output logic        m_tok_valid,
  input  logic        m_tok_ready,

  // Status
  output logic page_sent,
  output logic price_busy
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CAPTURE,
    EMIT,
    DONE
  } state_t;

  typedef enum logic [1:0] {
    CHOICE,
    TAKEN,
    EMPTY
  } kind_t;

  state_t      state;
  kind_t       kind;
  logic [8:0]  room;
  logic [31:0] token;
  logic        pending;
  logic [31:0] pending_token;

  logic [31:0] taken_token;
  logic [13:0] step;
  logic        chunk_end;
  logic        has_token;
  logic        final_token;
  logic        to_output;
  logic        output_free;
  logic        accept;
  logic        trace_enable;
  logic        trace_clk;
  logic        beat_valid;

  // Push decision
  // room counts the positions after the current one, so the chunk end is
  // found with one compare and the step adder stays off the accept path.
  assign taken_token = {1'b1, chunk_taken_len - LEN_BITS'(1), 5'd0, chunk_taken_dist};
  assign step = token[31] ? 14'(token[30:18]) + 14'd1 : 14'd1;
  assign chunk_end = token[31] ? (token[30:18] >= LEN_BITS'(room)) : (room == 9'd0);
  assign has_token = (kind != EMPTY);

  always_comb begin
    case (kind)
      CHOICE: final_token = chunk_last & ~chunk_taken & chunk_end;
      TAKEN: final_token = chunk_last;
      default: final_token = 1'b1;
    endcase
  end

  assign to_output = ~has_token | final_token | pending;
  assign output_free = ~beat_valid | m_tok_ready;
  assign accept = (state == EMIT) & (~to_output | output_free);

  // Clock gate
  assign trace_enable = (beat_valid & m_tok_ready) | ((state == IDLE) ? chunk_valid : ~((state == EMIT) & ~accept));

  lz_clock_gate u_trace_gate (
    .clk        (clk),
    .enable     (trace_enable),
    .rst        (rst),
    .test_enable(test_enable),
    .gated_clk  (trace_clk)
  );

  // Walk
  always_ff @(posedge trace_clk) begin
    if (rst) begin
      state <= IDLE;
      choice_rd_en <= 1'b0;
    end else begin
      choice_rd_en <= 1'b0;
      case (state)
        IDLE: begin
          if (chunk_valid) begin
            if (chunk_count != 9'd0) begin
              state <= READ;
              choice_rd_en <= 1'b1;
            end else if (chunk_taken || chunk_last) begin
              state <= EMIT;
            end else begin
              state <= DONE;
            end
          end
        end
        READ: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          state <= EMIT;
        end
        EMIT: begin
          if (accept) begin
            if (kind == CHOICE && !chunk_end) begin
              state <= READ;
              choice_rd_en <= 1'b1;
            end else if (kind == CHOICE && chunk_taken) begin
              state <= EMIT;
            end else begin
              state <= DONE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge trace_clk) begin
    case (state)
      IDLE: begin
        room <= chunk_count - 9'd1;
        choice_rd_addr <= '0;
        if (chunk_count != 9'd0) begin
          kind <= CHOICE;
        end else if (chunk_taken) begin
          kind <= TAKEN;
          token <= taken_token;
        end else begin
          kind <= EMPTY;
        end
      end
      CAPTURE: begin
        token <= choice_rd_data;
      end
      EMIT: begin
        if (accept && kind == CHOICE) begin
          room <= room - step[8:0];
          choice_rd_addr <= choice_rd_addr + step[7:0];
          if (chunk_end) begin
            kind <= TAKEN;
            token <= taken_token;
          end
        end
      end
      default: begin
      end
    endcase
  end

  assign chunk_done = (state == DONE);

  // A choice never steps past the chunk end
  always_ff @(posedge trace_clk) begin
    if (!rst && state == EMIT && kind == CHOICE && token[31]) begin
      assert (token[30:18] <= LEN_BITS'(room));
    end
  end

  // Packer and output beat
  always_ff @(posedge trace_clk) begin
    if (rst) begin
      pending <= 1'b0;
      beat_valid <= 1'b0;
      m_tok_keep <= 2'b00;
      m_tok_last <= 1'b0;
    end else begin
      if (m_tok_ready) begin
        beat_valid <= 1'b0;
      end
      if (accept) begin
        pending <= ~to_output;
      end
      if (accept && to_output) begin
        beat_valid <= 1'b1;
        m_tok_keep <= {has_token & pending, has_token | pending};
        m_tok_last <= final_token;
      end
    end
  end

  always_ff @(posedge trace_clk) begin
    if (accept && !to_output) begin
      pending_token <= token;
    end
  end

  // The beat register is reset so that no token output is unknown after reset
  always_ff @(posedge trace_clk) begin
    if (rst) begin
      m_tok_data <= '0;
    end else if (accept && to_output) begin
      if (pending) begin
        m_tok_data <= {has_token ? token : 32'd0, pending_token};
      end else begin
        m_tok_data <= {32'd0, has_token ? token : 32'd0};
      end
    end
  end

  // The synchronous reset reaches the beat register only at a trace_clk edge,
  // so valid drops with the asynchronous assertion of rst as well.
  assign m_tok_valid = beat_valid & ~rst;

  // Status
  // page_sent runs on the free clock, so the pulse ends even when the
  // trace stops right after the last beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      page_sent <= 1'b0;
    end else begin
      page_sent <= beat_valid & m_tok_ready & m_tok_last;
    end
  end

  assign price_busy = engine_busy | (state != IDLE) | pending | beat_valid;

  // Choice read data is valid only in the cycle after the read
  a_trace_capture: assert property (@(posedge clk) disable iff (rst)
    (state != CAPTURE) || $past(choice_rd_en));

endmodule
