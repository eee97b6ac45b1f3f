// Rebuild sequencer

module rebuild_seq (
  input  logic          clk,
  input  logic          rst_n,

  // register control and status
  input  logic          rebuild_go,
  input  logic [2:0]    rebuild_ch,
  input  logic [31:0]   rebuild_first,
  input  logic [31:0]   rebuild_last,
  output logic          rebuild_busy,
  output logic [31:0]   rebuild_pos,
  output logic          rebuild_done,
  output logic [4:0]    seqr_mark,
  input  logic [4:0]    mark,

  // requests into command framing
  output logic          seq_req_valid,
  input  logic          seq_req_ready,
  output logic          seq_req_write,
  output logic [31:0]   seq_req_line,
  output logic          seq_req_poison,
  output logic          seq_beat_valid,
  input  logic          seq_beat_ready,
  input  logic          cache_write_seen,
  input  logic [31:0]   cache_write_line,

  // sequencer read data from read return
  input  logic          seqr_beat_valid,
  output logic          seqr_beat_ready,
  input  logic          seqr_beat_last,
  input  logic          seqr_line_error,
  input  logic          seqr_line_lost
);

  localparam int LOST_RETRIES = 3;

  typedef enum logic [3:0] {
    REBUILD_IDLE,
    REBUILD_HOLD,
    REBUILD_READ,
    REBUILD_WAIT,
    REBUILD_WRITE,
    REBUILD_DATA,
    REBUILD_DRAIN,
    REBUILD_FENCE,
    REBUILD_FENCE_WAIT
  } rebuild_state_t;

  rebuild_state_t state;
  logic [31:0]    line;
  logic [31:0]    last;
  logic [2:0]     channel;
  logic           cancel;
  logic           poison;
  logic           retry;
  logic           retry_lost;
  logic           retry_mark;
  logic [1:0]     lost_count;
  logic           other_mark;
  logic           other_seen;
  logic           cache_hit;
  logic           beat_done;
  logic           line_done;

  // A cache write to the line in progress, accepted after its read
  assign cache_hit = cache_write_seen && (cache_write_line == line);

  assign beat_done = seqr_beat_valid && seqr_beat_ready && seqr_beat_last;
  assign line_done = beat_done && ((state == REBUILD_DATA) || (state == REBUILD_DRAIN));

  // Read a line only while no other channel is marked
  // A line that returns with cache_rd_error after another channel was marked
  // during its read is read again, because that channel may still hold it.
  // A line that returns with no answer at all, by the timeout or behind a
  // later answer, is read again up to LOST_RETRIES times, because the chips
  // may still hold it. Any other error, with no other channel marked from
  // the grant of the read to its return, is written back as poison.
  assign other_mark = |(mark & ~seqr_mark);
  assign retry_mark = seqr_line_error && (other_seen || other_mark);
  assign retry_lost = seqr_line_error && seqr_line_lost && (lost_count != 2'(LOST_RETRIES));

  // Requests and beats
  always_comb begin
    seq_req_valid = 1'b0;
    seq_req_write = 1'b0;
    seq_req_line = line;
    seq_req_poison = poison;
    case (state)
      REBUILD_READ: begin
        seq_req_valid = 1'b1;
        seq_req_line = rebuild_pos;
      end
      REBUILD_WRITE: begin
        seq_req_valid = !cache_hit;
        seq_req_write = 1'b1;
      end
      REBUILD_FENCE: begin
        seq_req_valid = 1'b1;
        seq_req_line = last;
      end
      default: begin
      end
    endcase
  end

  assign seq_beat_valid = (state == REBUILD_DATA) && seqr_beat_valid;
  assign seqr_beat_ready = ((state == REBUILD_DATA) && seq_beat_ready)
                           || (state == REBUILD_DRAIN) || (state == REBUILD_FENCE_WAIT);

  // Walk the lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= REBUILD_IDLE;
      rebuild_pos <= '0;
      line <= '0;
      last <= '0;
      channel <= '0;
      cancel <= 1'b0;
      poison <= 1'b0;
      retry <= 1'b0;
      other_seen <= 1'b0;
      lost_count <= '0;
      rebuild_done <= 1'b0;
    end else begin
      rebuild_done <= 1'b0;
      case (state)
        REBUILD_IDLE: begin
          if (rebuild_go) begin
            rebuild_pos <= rebuild_first;
            last <= rebuild_last;
            channel <= rebuild_ch;
            if (rebuild_first > rebuild_last) begin
              rebuild_done <= 1'b1;
            end else begin
              state <= REBUILD_HOLD;
            end
          end
        end
        REBUILD_HOLD: begin
          if (!other_mark) begin
            state <= REBUILD_READ;
          end
        end
        REBUILD_READ: begin
          if (seq_req_ready) begin
            line <= rebuild_pos;
            rebuild_pos <= rebuild_pos + 32'd1;
            cancel <= 1'b0;
            retry <= 1'b0;
            other_seen <= other_mark;
            state <= REBUILD_WAIT;
          end
        end
        REBUILD_WAIT: begin
          other_seen <= other_seen || other_mark;
          if (seqr_beat_valid) begin
            poison <= seqr_line_error;
            retry <= (retry_mark || retry_lost) && !(cancel || cache_hit);
            if (retry_lost && !retry_mark && !(cancel || cache_hit)) begin
              lost_count <= lost_count + 2'd1;
            end
            if (cancel || cache_hit || retry_mark || retry_lost) begin
              state <= REBUILD_DRAIN;
            end else begin
              state <= REBUILD_WRITE;
            end
          end else if (cache_hit) begin
            cancel <= 1'b1;
          end
        end
        REBUILD_WRITE: begin
          if (cache_hit) begin
            state <= REBUILD_DRAIN;
          end else if (seq_req_ready) begin
            state <= REBUILD_DATA;
          end
        end
        REBUILD_DATA, REBUILD_DRAIN: begin
          if (line_done && retry) begin
            rebuild_pos <= line;
            state <= REBUILD_HOLD;
          end else if (line_done) begin
            lost_count <= '0;
            state <= (line == last) ? REBUILD_FENCE : REBUILD_HOLD;
          end
        end
        REBUILD_FENCE: begin
          if (seq_req_ready) begin
            state <= REBUILD_FENCE_WAIT;
          end
        end
        REBUILD_FENCE_WAIT: begin
          if (beat_done) begin
            rebuild_done <= 1'b1;
            state <= REBUILD_IDLE;
          end
        end
        default: begin
          state <= REBUILD_IDLE;
        end
      endcase
    end
  end

  assign rebuild_busy = state != REBUILD_IDLE;
  assign seqr_mark = (rebuild_busy && (channel < 3'd5)) ? 5'(5'd1 << channel) : 5'd0;

endmodule
