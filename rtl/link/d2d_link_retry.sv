// Go-back-N control: acknowledge window, NAK and timer replay requests, the
// keep-alive and the replay reader. A request waits while a new flit is still
// going out, because that flit is finished first. The reader then fetches one
// stored beat per cycle up to the last flit sent, and fetches a beat again if
// the transmit register was held when it arrived. A later request is taken at
// the next flit boundary: a stored beat 0 that has not left yet is dropped for
// it, so the flit on the port is finished and the requested one follows. A
// stored beat 0 does not leave in the cycle after a NAK is taken, nor while the
// link is disabled.
module d2d_link_retry
  import d2d_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       link_ready,
  input  logic       stop,
  input  logic       ack_valid,
  input  logic [7:0] ack_seq,
  input  logic       nak_valid,
  input  logic [7:0] nak_seq,

  // transmit register state
  input  logic       sent_new_flit,
  input  logic       new_flit_open,
  input  logic       hold,

  output logic [7:0] oldest_seq,
  output logic       replay_busy,
  output logic       link_error,
  output logic       keep_alive,

  // replay SRAM reads
  output logic       read_enable,
  output logic [5:0] read_addr,
  output logic       replay_offer,
  output logic [1:0] replay_beat
);

  logic [7:0] next_seq;
  logic       request;
  logic [7:0] request_seq;
  logic       active;
  logic [7:0] pointer_seq;
  logic [1:0] pointer_beat;
  logic [9:0] timer;
  logic       replay_valid;

  // acknowledge and NAK, each checked against the flits outstanding
  // A NAK naming the next new flit is an acknowledge of every flit sent.
  logic [7:0] outstanding;
  logic       nak_taken;
  logic       nak_next;
  logic       ack_taken;
  logic       release_taken;
  logic [7:0] release_seq;
  logic       timer_restart;
  logic       timer_run;
  logic       timer_fire;
  logic       timer_replay;

  always_comb begin
    outstanding = next_seq - oldest_seq;
    nak_taken = link_ready && nak_valid && 8'(nak_seq - oldest_seq) < outstanding;
    nak_next = link_ready && nak_valid && nak_seq == next_seq;
    ack_taken = link_ready && ack_valid && !nak_taken && !nak_next && 8'(ack_seq - oldest_seq) < outstanding;
    release_taken = nak_taken || nak_next || ack_taken;
    release_seq = ack_taken ? ack_seq + 8'd1 : nak_seq;
  end

  // The timer runs from the end of the link restart. It restarts on every
  // acknowledge or NAK that is taken, and when a data flit goes out with none
  // outstanding, so a replay always waits the full time for its oldest flit.
  // An ignored acknowledge or NAK leaves it running.
  always_comb begin
    timer_restart = release_taken || (sent_new_flit && outstanding == 8'd0);
    timer_run = link_ready && !timer_restart;
    timer_fire = timer_run && timer == 10'(REPLAY_TIMEOUT_CYCLES - 1);
    timer_replay = timer_fire && outstanding != 8'd0;
    keep_alive = timer_fire && outstanding == 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq <= 8'd0;
      oldest_seq <= 8'd0;
      timer <= 10'd0;
      link_error <= 1'b0;
    end else begin
      next_seq <= next_seq + 8'(sent_new_flit);
      if (release_taken) begin
        oldest_seq <= release_seq;
      end
      timer <= timer_run && !timer_fire ? timer + 10'd1 : 10'd0;
      link_error <= link_error || timer_replay;
    end
  end

  // replay reader
  logic       start_blocked;
  logic       discard;
  logic       offer;
  logic       deliver;
  logic [7:0] advanced_seq;
  logic [1:0] advanced_beat;
  logic       request_empty;
  logic       begin_replay;
  logic       jump;
  logic       finish;
  logic       active_next;
  logic [7:0] read_seq;
  logic [7:0] resume_seq;
  logic       request_passed;

  // A request whose flits have all been acknowledged meanwhile names next_seq,
  // and is dropped instead of read.
  always_comb begin
    request_empty = request_seq == next_seq;
    start_blocked = pointer_beat == 2'd0 && (stop || (link_ready && nak_valid));
    discard = active && request && !request_empty && pointer_beat == 2'd0;
    offer = replay_valid && !start_blocked && !discard;
    deliver = offer && !hold;
    advanced_beat = pointer_beat + 2'(deliver);
    advanced_seq = pointer_seq + 8'(deliver && pointer_beat == 2'd3);
    begin_replay = !active && request && !request_empty && !new_flit_open;
    jump = active && request && !request_empty && advanced_beat == 2'd0;
    finish = active && advanced_beat == 2'd0 && (request ? request_empty : advanced_seq == next_seq);
    active_next = begin_replay || (active && !finish);
    read_seq = begin_replay || jump ? request_seq : advanced_seq;
    read_enable = active_next;
    read_addr = {read_seq[3:0], advanced_beat};
  end

  // An acknowledge never frees the flit under read, which is finished. When it
  // frees flits that the reader has still to send, the reader goes on from the
  // first flit left outstanding, through a request taken at the flit boundary.
  always_comb begin
    resume_seq = request && !(begin_replay || jump) ? request_seq : read_seq + 8'd1;
    request_passed = release_taken && (request || active_next)
      && 8'(release_seq - oldest_seq) > 8'(resume_seq - oldest_seq);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_seq <= 8'd0;
      active <= 1'b0;
      pointer_seq <= 8'd0;
      pointer_beat <= 2'd0;
      replay_valid <= 1'b0;
    end else begin
      if (nak_taken) begin
        request <= 1'b1;
        request_seq <= nak_seq;
      end else if (timer_replay) begin
        request <= 1'b1;
        request_seq <= oldest_seq;
      end else if (request_passed) begin
        request <= 1'b1;
        request_seq <= release_seq;
      end else if (begin_replay || jump || (request && request_empty && !active_next)) begin
        request <= 1'b0;
      end
      active <= active_next;
      pointer_seq <= read_seq;
      pointer_beat <= advanced_beat;
      replay_valid <= read_enable;
    end
  end

  assign replay_offer = offer;
  assign replay_beat = pointer_beat;
  assign replay_busy = request || active;

`ifndef SYNTHESIS
  // Checks start at the first reset seen here. Until the reset pipeline has
  // filled, a two-state simulation runs from random state with rst_n high.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // every flit the reader starts is still outstanding
  logic flit_start;

  assign flit_start = begin_replay || jump || (active_next && deliver && pointer_beat == 2'd3);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !flit_start || 8'(read_seq - oldest_seq) < outstanding);
`endif

endmodule
