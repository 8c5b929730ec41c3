// Link partition: station, input registers, class queues, packer, replay and transmit
module d2d_link
  import d2d_pkg::*;
(
  // clock, reset, scan, static
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         cfg_link_enable,

  // own bus from the hub
  input  logic         hub_req_valid,
  input  logic [1:0]   hub_req_class,
  input  logic [63:0]  hub_req_slot,
  input  logic         hub_wd_valid,
  input  logic [255:0] hub_wd_beat,
  output logic         hub_rq_credit,
  output logic         hub_wh_credit,
  output logic         hub_wd_credit,
  output logic         hub_wret_valid,
  output logic [6:0]   hub_wret_index,
  output logic         hub_link_up,
  output logic         hub_replay_active,
  output logic         hub_link_error,

  // feedthrough, hub side
  input  logic         ftin_req_valid,
  input  logic [1:0]   ftin_req_class,
  input  logic [63:0]  ftin_req_slot,
  input  logic         ftin_wd_valid,
  input  logic [255:0] ftin_wd_beat,
  output logic         ftin_rq_credit,
  output logic         ftin_wh_credit,
  output logic         ftin_wd_credit,
  output logic         ftin_wret_valid,
  output logic [6:0]   ftin_wret_index,
  output logic         ftin_link_up,
  output logic         ftin_replay_active,
  output logic         ftin_link_error,

  // feedthrough, outer neighbour side
  output logic         ftout_req_valid,
  output logic [1:0]   ftout_req_class,
  output logic [63:0]  ftout_req_slot,
  output logic         ftout_wd_valid,
  output logic [255:0] ftout_wd_beat,
  input  logic         ftout_rq_credit,
  input  logic         ftout_wh_credit,
  input  logic         ftout_wd_credit,
  input  logic         ftout_wret_valid,
  input  logic [6:0]   ftout_wret_index,
  input  logic         ftout_link_up,
  input  logic         ftout_replay_active,
  input  logic         ftout_link_error,

  // link transmit
  output logic         tx_valid,
  output logic         tx_sof,
  output logic [255:0] tx_data,

  // link receive sideband
  input  logic         rx_phy_up,
  input  logic         rx_ack_valid,
  input  logic [7:0]   rx_ack_seq,
  input  logic         rx_nak_valid,
  input  logic [7:0]   rx_nak_seq,
  input  logic [2:0]   rx_vc0_credit,
  input  logic [2:0]   rx_vc1_credit,
  input  logic         rx_rev_ack_valid,
  input  logic [7:0]   rx_rev_ack_seq,
  input  logic         rx_rev_nak,
  input  logic [2:0]   rx_rev_vc0_credit,
  input  logic [2:0]   rx_rev_vc1_credit,
  input  logic         rx_init_ack
);

  // scan chains are stitched by the layout flow
  assign scan_out = 4'd0;

  // feedthrough station
  d2d_link_station u_station (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_req_valid (ftin_req_valid),
    .in_req_class (ftin_req_class),
    .in_req_slot  (ftin_req_slot),
    .in_wd_valid  (ftin_wd_valid),
    .in_wd_beat   (ftin_wd_beat),
    .out_req_valid(ftout_req_valid),
    .out_req_class(ftout_req_class),
    .out_req_slot (ftout_req_slot),
    .out_wd_valid (ftout_wd_valid),
    .out_wd_beat  (ftout_wd_beat),
    .in_return    ({ftout_rq_credit, ftout_wh_credit, ftout_wd_credit, ftout_wret_valid, ftout_wret_index,
                    ftout_link_up, ftout_replay_active, ftout_link_error}),
    .out_return   ({ftin_rq_credit, ftin_wh_credit, ftin_wd_credit, ftin_wret_valid, ftin_wret_index,
                    ftin_link_up, ftin_replay_active, ftin_link_error})
  );

  // input registers for the own bus
  logic         req_valid;
  logic [1:0]   req_class;
  logic [63:0]  req_slot;
  logic         wd_valid;
  logic [255:0] wd_beat;
  logic         req_clk;
  logic         wd_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      wd_valid <= 1'b0;
    end else begin
      req_valid <= hub_req_valid;
      wd_valid <= hub_wd_valid;
    end
  end

  d2d_clock_gate u_req_gate (
    .clk      (clk),
    .enable   (hub_req_valid),
    .scan_en  (scan_en),
    .gated_clk(req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_class <= hub_req_class;
    req_slot <= hub_req_slot;
  end

  d2d_clock_gate u_wd_gate (
    .clk      (clk),
    .enable   (hub_wd_valid),
    .scan_en  (scan_en),
    .gated_clk(wd_clk)
  );

  always_ff @(posedge wd_clk) begin
    wd_beat <= hub_wd_beat;
  end

  // receive sideband registers, hold for a PHY down and stop for a disabled link
  logic       phy_up;
  logic       hold;
  logic       stop;
  logic       ack_valid;
  logic [7:0] ack_seq;
  logic       nak_valid;
  logic [7:0] nak_seq;
  logic [2:0] vc0_credit;
  logic [2:0] vc1_credit;
  logic       rev_ack_valid;
  logic [7:0] rev_ack_seq;
  logic       rev_nak;
  logic [2:0] rev_vc0_credit;
  logic [2:0] rev_vc1_credit;
  logic       init_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_up <= 1'b0;
      hold <= 1'b1;
      stop <= 1'b1;
      ack_valid <= 1'b0;
      ack_seq <= 8'd0;
      nak_valid <= 1'b0;
      nak_seq <= 8'd0;
      vc0_credit <= 3'd0;
      vc1_credit <= 3'd0;
      rev_ack_valid <= 1'b0;
      rev_ack_seq <= 8'd0;
      rev_nak <= 1'b0;
      rev_vc0_credit <= 3'd0;
      rev_vc1_credit <= 3'd0;
      init_ack <= 1'b0;
    end else begin
      phy_up <= rx_phy_up;
      hold <= !rx_phy_up;
      stop <= !cfg_link_enable;
      ack_valid <= rx_ack_valid;
      ack_seq <= rx_ack_seq;
      nak_valid <= rx_nak_valid;
      nak_seq <= rx_nak_seq;
      vc0_credit <= rx_vc0_credit;
      vc1_credit <= rx_vc1_credit;
      rev_ack_valid <= rx_rev_ack_valid;
      rev_ack_seq <= rx_rev_ack_seq;
      rev_nak <= rx_rev_nak;
      rev_vc0_credit <= rx_rev_vc0_credit;
      rev_vc1_credit <= rx_rev_vc1_credit;
      init_ack <= rx_init_ack;
    end
  end

  // link restart
  // The restart ends, with the link enabled, on the far side's answer to an
  // init flit (an init flit with its NAK bit, which raises init_ack) or on any
  // data or control flit of the far side, which it sends only once its own
  // restart has ended. Acknowledges, NAKs and credit returns count only after
  // that edge.
  logic       link_ready;
  logic [2:0] vc0_return;
  logic [2:0] vc1_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_ready <= 1'b0;
    end else if (!stop && (init_ack || ack_valid || nak_valid)) begin
      link_ready <= 1'b1;
    end
  end

  assign vc0_return = link_ready ? vc0_credit : 3'd0;
  assign vc1_return = link_ready ? vc1_credit : 3'd0;

  // class queues
  logic         read_head_valid;
  logic         unused_read_pair;
  logic [63:0]  read_head;
  logic         read_pop;
  logic         header_head_valid;
  logic         unused_header_pair;
  logic [64:0]  header_head;
  logic         header_pop;
  logic         unused_data_valid;
  logic         data_head_pair;
  logic [255:0] data_head;
  logic         data_pop;

  d2d_link_queue #(
    .BANKS(1),
    .WIDTH(64)
  ) u_read_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (req_valid && req_class == CLASS_READ),
    .push_data (req_slot),
    .pop       (read_pop),
    .head_valid(read_head_valid),
    .head_pair (unused_read_pair),
    .head0     (read_head)
  );

  // the class rides above the slot, 1 for a write header
  d2d_link_queue #(
    .BANKS(1),
    .WIDTH(65)
  ) u_header_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (req_valid && req_class != CLASS_READ),
    .push_data ({req_class == CLASS_WRITE, req_slot}),
    .pop       (header_pop),
    .head_valid(header_head_valid),
    .head_pair (unused_header_pair),
    .head0     (header_head)
  );

  d2d_link_queue #(
    .BANKS(4),
    .WIDTH(256)
  ) u_data_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (wd_valid),
    .push_data (wd_beat),
    .pop       (data_pop),
    .head_valid(unused_data_valid),
    .head_pair (data_head_pair),
    .head0     (data_head)
  );

  // packer
  logic         replay_busy;
  logic [7:0]   oldest_seq;
  logic         release_push;
  logic [7:0]   release_position;
  logic [6:0]   release_index;
  logic         beat_valid;
  logic [1:0]   beat_index;
  logic         beat_start;
  logic [3:0]   beat_buffer_flit;
  logic [255:0] beat_data;
  logic         beat_take;

  d2d_link_packer u_packer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .read_head_valid  (read_head_valid),
    .read_head        (read_head),
    .read_pop         (read_pop),
    .header_head_valid(header_head_valid),
    .header_head      (header_head),
    .header_pop       (header_pop),
    .data_head_pair   (data_head_pair),
    .data_head        (data_head),
    .data_pop         (data_pop),
    .link_ready       (link_ready),
    .replay_busy      (replay_busy),
    .oldest_seq       (oldest_seq),
    .vc0_return       (vc0_return),
    .vc1_return       (vc1_return),
    .release_push     (release_push),
    .release_position (release_position),
    .release_index    (release_index),
    .beat_valid       (beat_valid),
    .beat_index       (beat_index),
    .beat_start       (beat_start),
    .beat_buffer_flit (beat_buffer_flit),
    .beat_data        (beat_data),
    .beat_take        (beat_take)
  );

  // write release
  logic       wret_valid;
  logic [6:0] wret_index;

  d2d_link_release u_release (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (release_push),
    .push_position(release_position),
    .push_index   (release_index),
    .vc1_return   (vc1_return),
    .wret_valid   (wret_valid),
    .wret_index   (wret_index)
  );

  // replay control and transmit register
  logic       sent_new_flit;
  logic       new_flit_open;
  logic       link_error;
  logic       keep_alive;
  logic       read_enable;
  logic [5:0] read_addr;
  logic       replay_offer;
  logic [1:0] replay_beat;

  d2d_link_retry u_retry (
    .clk          (clk),
    .rst_n        (rst_n),
    .link_ready   (link_ready),
    .stop         (stop),
    .ack_valid    (ack_valid),
    .ack_seq      (ack_seq),
    .nak_valid    (nak_valid),
    .nak_seq      (nak_seq),
    .sent_new_flit(sent_new_flit),
    .new_flit_open(new_flit_open),
    .hold         (hold),
    .oldest_seq   (oldest_seq),
    .replay_busy  (replay_busy),
    .link_error   (link_error),
    .keep_alive   (keep_alive),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .replay_offer (replay_offer),
    .replay_beat  (replay_beat)
  );

  d2d_link_transmit u_transmit (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .hold          (hold),
    .stop          (stop),
    .link_ready    (link_ready),
    .nak_arrived   (link_ready && nak_valid),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_start    (beat_start),
    .beat_buffer_flit(beat_buffer_flit),
    .beat_data     (beat_data),
    .beat_take     (beat_take),
    .replay_busy   (replay_busy),
    .read_enable   (read_enable),
    .read_addr     (read_addr),
    .replay_offer  (replay_offer),
    .replay_beat   (replay_beat),
    .keep_alive    (keep_alive),
    .sent_new_flit (sent_new_flit),
    .new_flit_open (new_flit_open),
    .rev_ack_valid (rev_ack_valid),
    .rev_ack_seq   (rev_ack_seq),
    .rev_nak       (rev_nak),
    .rev_vc0_credit(rev_vc0_credit),
    .rev_vc1_credit(rev_vc1_credit),
    .tx_valid      (tx_valid),
    .tx_sof        (tx_sof),
    .tx_data       (tx_data)
  );

  // returns to the hub
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_rq_credit <= 1'b0;
      hub_wh_credit <= 1'b0;
      hub_wd_credit <= 1'b0;
      hub_link_up <= 1'b0;
      hub_replay_active <= 1'b0;
      hub_link_error <= 1'b0;
    end else begin
      hub_rq_credit <= read_pop;
      hub_wh_credit <= header_pop;
      hub_wd_credit <= data_pop;
      hub_link_up <= link_ready && phy_up;
      hub_replay_active <= replay_busy;
      hub_link_error <= link_error;
    end
  end

  assign hub_wret_valid = wret_valid;
  assign hub_wret_index = wret_index;

endmodule
