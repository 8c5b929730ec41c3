// Transmit register, replay SRAM and control flits. Each cycle the register
// takes the next beat of the flit in progress, or else starts a replayed flit,
// a new data flit or a control flit, in that order, and a control flit also
// gives way to a data flit part of the way through. A PHY down (hold) pauses
// the flit in progress, and a disabled link (stop) only keeps a flit from
// starting. Beats are stored for replay without the acknowledge, NAK and credit
// fields, which are filled in as a beat leaves, so a replayed flit carries
// current ones. The stored trailer keeps the
// payload CRC, and the port adds the share of the fields to it.
module d2d_link_transmit
  import d2d_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         hold,
  input  logic         stop,
  input  logic         link_ready,
  input  logic         nak_arrived,

  // assembled beats from the packer
  input  logic         beat_valid,
  input  logic [1:0]   beat_index,
  input  logic         beat_start,
  input  logic [3:0]   beat_buffer_flit,
  input  logic [255:0] beat_data,
  output logic         beat_take,

  // replay control
  input  logic         replay_busy,
  input  logic         read_enable,
  input  logic [5:0]   read_addr,
  input  logic         replay_offer,
  input  logic [1:0]   replay_beat,
  input  logic         keep_alive,
  output logic         sent_new_flit,
  output logic         new_flit_open,

  // reverse link fields from this die's receiver
  input  logic         rev_ack_valid,
  input  logic [7:0]   rev_ack_seq,
  input  logic         rev_nak,
  input  logic [2:0]   rev_vc0_credit,
  input  logic [2:0]   rev_vc1_credit,

  output logic         tx_valid,
  output logic         tx_sof,
  output logic [255:0] tx_data
);

  // flit in progress on the port, one bit for each kind
  logic         open_new;
  logic         open_replay;
  logic         open_control;
  logic [1:0]   flit_next_beat;
  logic         flit_init;
  logic [31:0]  crc_state;
  logic         crc_clk;
  logic [255:0] stored_beat;

  // fields owed to the reverse link
  logic [7:0]   ack_value;
  logic         ack_owed;
  logic         nak_owed;
  logic [7:0]   vc0_total;
  logic [7:0]   vc1_total;
  logic [7:0]   vc0_sent;
  logic [7:0]   vc1_sent;
  logic [7:0]   flit_ack;
  logic         flit_nak;
  logic         ack_again;
  logic         nak_again;
  logic         refresh;
  logic         owed;

  // source of the next beat
  logic         freeze;
  logic         take_new;
  logic         take_replay;
  logic         take_control;
  logic         take;
  logic [1:0]   beat;
  logic         control_init;

  always_comb begin
    freeze = replay_busy || nak_arrived || stop;
    take_new = !hold && beat_valid && (open_new || (beat_start && !freeze && !open_replay));
    take_replay = !hold && replay_offer;
    take_control = !hold && !take_new && !take_replay
      && (open_control || (!open_new && !open_replay && !freeze && (owed || !link_ready)));
    take = take_new || take_replay || take_control;
    if (take_new) begin
      beat = beat_index;
    end else if (take_replay) begin
      beat = replay_beat;
    end else if (open_control) begin
      beat = flit_next_beat;
    end else begin
      beat = 2'd0;
    end
    control_init = open_control ? flit_init : !link_ready;
    beat_take = take_new;
    sent_new_flit = take_new && beat_start;
    new_flit_open = open_new;
  end

  // CRC of a new flit's payload, beat by beat, with the fields at zero. The
  // share of the beat data is the deep part, so the shares of the running CRC
  // and of the fields are added after it.
  logic [31:0]  data_share;
  logic [31:0]  state_share;
  logic [31:0]  initial_share;
  logic [31:0]  carried_share;
  logic [31:0]  payload_crc;
  logic [255:0] stored_write;

  d2d_link_crc u_data_crc (
    .crc_in (32'd0),
    .data   (beat_data),
    .crc_out(data_share)
  );

  d2d_link_crc u_state_crc (
    .crc_in (crc_state),
    .data   (256'd0),
    .crc_out(state_share)
  );

  d2d_link_crc u_initial_crc (
    .crc_in (32'hFFFF_FFFF),
    .data   (256'd0),
    .crc_out(initial_share)
  );

  assign carried_share = beat_index == 2'd0 ? initial_share : state_share;
  assign payload_crc = data_share ^ carried_share;

  // The replay buffer keeps beat 3 with the payload CRC in its CRC field, so a
  // replayed trailer needs only the share of the new fields.
  assign stored_write = beat_index == 2'd3 ? {payload_crc, beat_data[223:0]} : beat_data;

  // fields of this beat and the finished CRC
  logic [255:0] base;
  logic [255:0] fielded;
  logic         header_control;
  logic         header_init;
  logic [31:0]  flit_crc;
  logic [31:0]  fields_crc;

  always_comb begin
    header_control = take_control;
    header_init = take_control && control_init;
    if (take_replay) begin
      base = stored_beat;
      flit_crc = stored_beat[255:224] ^ fields_crc;
    end else if (take_new) begin
      base = beat_data;
      flit_crc = data_share ^ (carried_share ^ fields_crc);
    end else begin
      base = 256'd0;
      flit_crc = fields_crc;
    end
    fielded = base;
    if (beat == 2'd0) begin
      fielded[HDR_ACK_LSB +: 8] = ack_value;
      fielded[HDR_NAK_BIT] = nak_owed;
      fielded[HDR_CONTROL_BIT] = header_control;
      fielded[HDR_INIT_BIT] = header_init;
    end
    if (beat == 2'd3) begin
      fielded[192 + TRL_VC0_CREDIT_LSB +: 8] = vc0_total;
      fielded[192 + TRL_VC1_CREDIT_LSB +: 8] = vc1_total;
      fielded[192 + TRL_CRC_LSB +: 32] = flit_crc;
    end
  end

  d2d_link_crc_fields u_fields_crc (
    .empty_flit    (open_control),
    .header_fields ({flit_init, open_control, flit_nak, flit_ack}),
    .trailer_fields({vc1_total, vc0_total}),
    .crc           (fields_crc)
  );

  // transmit register
  logic tx_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_sof <= 1'b0;
    end else begin
      tx_valid <= take;
      tx_sof <= take && beat == 2'd0;
    end
  end

  d2d_clock_gate u_tx_gate (
    .clk      (clk),
    .enable   (take),
    .scan_en  (scan_en),
    .gated_clk(tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    tx_data <= fielded;
  end

  d2d_clock_gate u_crc_gate (
    .clk      (clk),
    .enable   (take_new),
    .scan_en  (scan_en),
    .gated_clk(crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc_state <= payload_crc;
  end

  // flit in progress on the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_new <= 1'b0;
      open_replay <= 1'b0;
      open_control <= 1'b0;
      flit_next_beat <= 2'd0;
      flit_init <= 1'b0;
    end else if (take) begin
      open_new <= take_new && beat != 2'd3;
      open_replay <= take_replay && beat != 2'd3;
      open_control <= take_control && beat != 2'd3;
      flit_next_beat <= beat + 2'd1;
      if (beat == 2'd0) begin
        flit_init <= header_init;
      end
    end
  end

  // owed fields: a flit carries them only once its trailer has gone
  // Every acknowledge from this die's receiver is owed, a repeated one too. A
  // keep-alive owes the fields as they are, in case the flit that last carried
  // them was lost, until the next flit of any kind completes.
  logic       flit_done;
  logic [7:0] ack_value_next;
  logic [7:0] vc0_total_next;
  logic [7:0] vc1_total_next;
  logic       ack_owed_done;
  logic       nak_owed_kept;
  logic       nak_owed_done;
  logic       owed_kept;
  logic       owed_done;

  // Whether a flit completes is known late, so owed is prepared both ways.
  always_comb begin
    flit_done = take && beat == 2'd3;
    ack_value_next = rev_ack_valid ? rev_ack_seq : ack_value;
    vc0_total_next = vc0_total + 8'(rev_vc0_credit);
    vc1_total_next = vc1_total + 8'(rev_vc1_credit);
    ack_owed_done = rev_ack_valid || ack_again;
    nak_owed_kept = nak_owed || rev_nak;
    nak_owed_done = rev_nak || (nak_owed && !(flit_nak && !nak_again));
    owed_kept = nak_owed_kept || keep_alive || refresh || ack_owed || rev_ack_valid
      || vc0_total_next != vc0_sent || vc1_total_next != vc1_sent;
    owed_done = nak_owed_done || keep_alive || ack_owed_done
      || rev_vc0_credit != 3'd0 || rev_vc1_credit != 3'd0;
  end

  // Nothing has been received before the first acknowledge, so the field starts
  // at the sequence number before 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_value <= 8'hFF;
      ack_owed <= 1'b0;
      nak_owed <= 1'b0;
      vc0_total <= 8'd0;
      vc1_total <= 8'd0;
      vc0_sent <= 8'd0;
      vc1_sent <= 8'd0;
      flit_ack <= 8'hFF;
      flit_nak <= 1'b0;
      ack_again <= 1'b0;
      nak_again <= 1'b0;
      refresh <= 1'b0;
      owed <= 1'b0;
    end else begin
      ack_value <= ack_value_next;
      vc0_total <= vc0_total_next;
      vc1_total <= vc1_total_next;
      refresh <= keep_alive || (refresh && !flit_done);
      if (flit_done) begin
        ack_owed <= ack_owed_done;
        nak_owed <= nak_owed_done;
        vc0_sent <= vc0_total;
        vc1_sent <= vc1_total;
        owed <= owed_done;
      end else begin
        ack_owed <= ack_owed || rev_ack_valid;
        nak_owed <= nak_owed_kept;
        owed <= owed_kept;
      end
      if (take && beat == 2'd0) begin
        flit_ack <= ack_value;
        flit_nak <= nak_owed;
        ack_again <= rev_ack_valid;
        nak_again <= rev_nak;
      end else begin
        ack_again <= ack_again || rev_ack_valid;
        nak_again <= nak_again || rev_nak;
      end
    end
  end

  // replay SRAM: new data beats are written as they enter the register
  logic       ram_write;
  logic [5:0] ram_addr;

  always_comb begin
    ram_write = take_new;
    ram_addr = take_new ? {beat_buffer_flit, beat_index} : read_addr;
  end

  d2d_sram_replay u_replay_ram (
    .clk       (clk),
    .enable    (ram_write || read_enable),
    .write     (ram_write),
    .addr      (ram_addr),
    .write_data(stored_write),
    .read_data (stored_beat)
  );

`ifndef SYNTHESIS
  // Checks start at the first reset seen here. Until the reset pipeline has
  // filled, a two-state simulation runs from random state with rst_n high.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // single-port SRAM, and no gap inside a new flit
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(ram_write && read_enable));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !open_new || hold || (beat_valid && !beat_start));
`endif

endmodule
