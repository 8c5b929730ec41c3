// Die-to-die request distributor: the hub with its SRAMs, four link partitions
// and the reset pipeline of the north channel. The outer partitions u_link0 and
// u_link3 take their bus through the station of their inner neighbour.
module d2d_top
  import d2d_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hresetn,

  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic [63:0]  fab_req,
  input  logic         fab_wd_valid,
  output logic         fab_wd_ready,
  input  logic [255:0] fab_wd,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  output logic         lnk0_tx_valid,
  output logic         lnk0_tx_sof,
  output logic [255:0] lnk0_tx_data,
  input  logic         lnk0_rx_phy_up,
  input  logic         lnk0_rx_ack_valid,
  input  logic [7:0]   lnk0_rx_ack_seq,
  input  logic         lnk0_rx_nak_valid,
  input  logic [7:0]   lnk0_rx_nak_seq,
  input  logic [2:0]   lnk0_rx_vc0_credit,
  input  logic [2:0]   lnk0_rx_vc1_credit,
  input  logic         lnk0_rx_rev_ack_valid,
  input  logic [7:0]   lnk0_rx_rev_ack_seq,
  input  logic         lnk0_rx_rev_nak,
  input  logic [2:0]   lnk0_rx_rev_vc0_credit,
  input  logic [2:0]   lnk0_rx_rev_vc1_credit,
  input  logic         lnk0_rx_init_ack,

  output logic         lnk1_tx_valid,
  output logic         lnk1_tx_sof,
  output logic [255:0] lnk1_tx_data,
  input  logic         lnk1_rx_phy_up,
  input  logic         lnk1_rx_ack_valid,
  input  logic [7:0]   lnk1_rx_ack_seq,
  input  logic         lnk1_rx_nak_valid,
  input  logic [7:0]   lnk1_rx_nak_seq,
  input  logic [2:0]   lnk1_rx_vc0_credit,
  input  logic [2:0]   lnk1_rx_vc1_credit,
  input  logic         lnk1_rx_rev_ack_valid,
  input  logic [7:0]   lnk1_rx_rev_ack_seq,
  input  logic         lnk1_rx_rev_nak,
  input  logic [2:0]   lnk1_rx_rev_vc0_credit,
  input  logic [2:0]   lnk1_rx_rev_vc1_credit,
  input  logic         lnk1_rx_init_ack,

  output logic         lnk2_tx_valid,
  output logic         lnk2_tx_sof,
  output logic [255:0] lnk2_tx_data,
  input  logic         lnk2_rx_phy_up,
  input  logic         lnk2_rx_ack_valid,
  input  logic [7:0]   lnk2_rx_ack_seq,
  input  logic         lnk2_rx_nak_valid,
  input  logic [7:0]   lnk2_rx_nak_seq,
  input  logic [2:0]   lnk2_rx_vc0_credit,
  input  logic [2:0]   lnk2_rx_vc1_credit,
  input  logic         lnk2_rx_rev_ack_valid,
  input  logic [7:0]   lnk2_rx_rev_ack_seq,
  input  logic         lnk2_rx_rev_nak,
  input  logic [2:0]   lnk2_rx_rev_vc0_credit,
  input  logic [2:0]   lnk2_rx_rev_vc1_credit,
  input  logic         lnk2_rx_init_ack,

  output logic         lnk3_tx_valid,
  output logic         lnk3_tx_sof,
  output logic [255:0] lnk3_tx_data,
  input  logic         lnk3_rx_phy_up,
  input  logic         lnk3_rx_ack_valid,
  input  logic [7:0]   lnk3_rx_ack_seq,
  input  logic         lnk3_rx_nak_valid,
  input  logic [7:0]   lnk3_rx_nak_seq,
  input  logic [2:0]   lnk3_rx_vc0_credit,
  input  logic [2:0]   lnk3_rx_vc1_credit,
  input  logic         lnk3_rx_rev_ack_valid,
  input  logic [7:0]   lnk3_rx_rev_ack_seq,
  input  logic         lnk3_rx_rev_nak,
  input  logic [2:0]   lnk3_rx_rev_vc0_credit,
  input  logic [2:0]   lnk3_rx_rev_vc1_credit,
  input  logic         lnk3_rx_init_ack,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // reset pipeline, north channel
  // Every branch has two stages, so the hub and all four partitions leave
  // reset on the same edge.
  logic rst_stage;
  logic rst_hub_n;
  logic [3:0] rst_link_n;

  always_ff @(posedge clk) begin
    rst_stage <= rst_n;
  end

  always_ff @(posedge clk) begin
    rst_hub_n <= rst_stage;
  end

  always_ff @(posedge clk) begin
    rst_link_n <= {4{rst_stage}};
  end

  // hub
  logic [3:0]         link_enable;
  logic [3:0]         bus_req_valid;
  logic [3:0][1:0]    bus_req_class;
  logic [3:0][63:0]   bus_req_slot;
  logic [3:0]         bus_wd_valid;
  logic [3:0][255:0]  bus_wd_beat;
  logic [3:0]         bus_rq_credit;
  logic [3:0]         bus_wh_credit;
  logic [3:0]         bus_wd_credit;
  logic [3:0]         bus_wret_valid;
  logic [3:0][6:0]    bus_wret_index;
  logic [3:0]         bus_link_up;
  logic [3:0]         bus_replay_active;
  logic [3:0]         bus_link_error;

  d2d_hub u_hub (
    .clk              (clk),
    .rst_n            (rst_hub_n),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .fab_req_valid    (fab_req_valid),
    .fab_req_ready    (fab_req_ready),
    .fab_req          (fab_req),
    .fab_wd_valid     (fab_wd_valid),
    .fab_wd_ready     (fab_wd_ready),
    .fab_wd           (fab_wd),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .link_enable      (link_enable),
    .bus_req_valid    (bus_req_valid),
    .bus_req_class    (bus_req_class),
    .bus_req_slot     (bus_req_slot),
    .bus_wd_valid     (bus_wd_valid),
    .bus_wd_beat      (bus_wd_beat),
    .bus_rq_credit    (bus_rq_credit),
    .bus_wh_credit    (bus_wh_credit),
    .bus_wd_credit    (bus_wd_credit),
    .bus_wret_valid   (bus_wret_valid),
    .bus_wret_index   (bus_wret_index),
    .bus_link_up      (bus_link_up),
    .bus_replay_active(bus_replay_active),
    .bus_link_error   (bus_link_error)
  );

  // feedthrough bundles between inner and outer partitions
  logic         ft0_req_valid;
  logic [1:0]   ft0_req_class;
  logic [63:0]  ft0_req_slot;
  logic         ft0_wd_valid;
  logic [255:0] ft0_wd_beat;
  logic         ft0_rq_credit;
  logic         ft0_wh_credit;
  logic         ft0_wd_credit;
  logic         ft0_wret_valid;
  logic [6:0]   ft0_wret_index;
  logic         ft0_link_up;
  logic         ft0_replay_active;
  logic         ft0_link_error;

  logic         ft3_req_valid;
  logic [1:0]   ft3_req_class;
  logic [63:0]  ft3_req_slot;
  logic         ft3_wd_valid;
  logic [255:0] ft3_wd_beat;
  logic         ft3_rq_credit;
  logic         ft3_wh_credit;
  logic         ft3_wd_credit;
  logic         ft3_wret_valid;
  logic [6:0]   ft3_wret_index;
  logic         ft3_link_up;
  logic         ft3_replay_active;
  logic         ft3_link_error;

  // scan chains: u_link1, then u_link0 for chains 0 to 3; u_link2, then
  // u_link3 for chains 4 to 7. The layout flow stitches the hub's own
  // segments in at the end of every chain, in front of scan_out[7:0].
  logic [3:0] scan_link1_out;
  logic [3:0] scan_link2_out;

  // outer partitions' unused feedthrough returns
  logic         unused0_rq_credit;
  logic         unused0_wh_credit;
  logic         unused0_wd_credit;
  logic         unused0_wret_valid;
  logic [6:0]   unused0_wret_index;
  logic         unused0_link_up;
  logic         unused0_replay_active;
  logic         unused0_link_error;
  logic         unused0_req_valid;
  logic [1:0]   unused0_req_class;
  logic [63:0]  unused0_req_slot;
  logic         unused0_wd_valid;
  logic [255:0] unused0_wd_beat;

  logic         unused3_rq_credit;
  logic         unused3_wh_credit;
  logic         unused3_wd_credit;
  logic         unused3_wret_valid;
  logic [6:0]   unused3_wret_index;
  logic         unused3_link_up;
  logic         unused3_replay_active;
  logic         unused3_link_error;
  logic         unused3_req_valid;
  logic [1:0]   unused3_req_class;
  logic [63:0]  unused3_req_slot;
  logic         unused3_wd_valid;
  logic [255:0] unused3_wd_beat;

  // outer link 0, west end
  d2d_link u_link0 (
    .clk                (clk),
    .rst_n              (rst_link_n[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_link1_out),
    .scan_out           (scan_out[3:0]),
    .cfg_link_enable    (link_enable[0]),
    .hub_req_valid      (ft0_req_valid),
    .hub_req_class      (ft0_req_class),
    .hub_req_slot       (ft0_req_slot),
    .hub_wd_valid       (ft0_wd_valid),
    .hub_wd_beat        (ft0_wd_beat),
    .hub_rq_credit      (ft0_rq_credit),
    .hub_wh_credit      (ft0_wh_credit),
    .hub_wd_credit      (ft0_wd_credit),
    .hub_wret_valid     (ft0_wret_valid),
    .hub_wret_index     (ft0_wret_index),
    .hub_link_up        (ft0_link_up),
    .hub_replay_active  (ft0_replay_active),
    .hub_link_error     (ft0_link_error),
    .ftin_req_valid     (1'b0),
    .ftin_req_class     (2'b00),
    .ftin_req_slot      (64'd0),
    .ftin_wd_valid      (1'b0),
    .ftin_wd_beat       (256'd0),
    .ftin_rq_credit     (unused0_rq_credit),
    .ftin_wh_credit     (unused0_wh_credit),
    .ftin_wd_credit     (unused0_wd_credit),
    .ftin_wret_valid    (unused0_wret_valid),
    .ftin_wret_index    (unused0_wret_index),
    .ftin_link_up       (unused0_link_up),
    .ftin_replay_active (unused0_replay_active),
    .ftin_link_error    (unused0_link_error),
    .ftout_req_valid    (unused0_req_valid),
    .ftout_req_class    (unused0_req_class),
    .ftout_req_slot     (unused0_req_slot),
    .ftout_wd_valid     (unused0_wd_valid),
    .ftout_wd_beat      (unused0_wd_beat),
    .ftout_rq_credit    (1'b0),
    .ftout_wh_credit    (1'b0),
    .ftout_wd_credit    (1'b0),
    .ftout_wret_valid   (1'b0),
    .ftout_wret_index   (7'd0),
    .ftout_link_up      (1'b0),
    .ftout_replay_active(1'b0),
    .ftout_link_error   (1'b0),
    .tx_valid           (lnk0_tx_valid),
    .tx_sof             (lnk0_tx_sof),
    .tx_data            (lnk0_tx_data),
    .rx_phy_up          (lnk0_rx_phy_up),
    .rx_ack_valid       (lnk0_rx_ack_valid),
    .rx_ack_seq         (lnk0_rx_ack_seq),
    .rx_nak_valid       (lnk0_rx_nak_valid),
    .rx_nak_seq         (lnk0_rx_nak_seq),
    .rx_vc0_credit      (lnk0_rx_vc0_credit),
    .rx_vc1_credit      (lnk0_rx_vc1_credit),
    .rx_rev_ack_valid   (lnk0_rx_rev_ack_valid),
    .rx_rev_ack_seq     (lnk0_rx_rev_ack_seq),
    .rx_rev_nak         (lnk0_rx_rev_nak),
    .rx_rev_vc0_credit  (lnk0_rx_rev_vc0_credit),
    .rx_rev_vc1_credit  (lnk0_rx_rev_vc1_credit),
    .rx_init_ack        (lnk0_rx_init_ack)
  );

  // inner link 1, carries link 0's bus through its station
  d2d_link u_link1 (
    .clk                (clk),
    .rst_n              (rst_link_n[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_link1_out),
    .cfg_link_enable    (link_enable[1]),
    .hub_req_valid      (bus_req_valid[1]),
    .hub_req_class      (bus_req_class[1]),
    .hub_req_slot       (bus_req_slot[1]),
    .hub_wd_valid       (bus_wd_valid[1]),
    .hub_wd_beat        (bus_wd_beat[1]),
    .hub_rq_credit      (bus_rq_credit[1]),
    .hub_wh_credit      (bus_wh_credit[1]),
    .hub_wd_credit      (bus_wd_credit[1]),
    .hub_wret_valid     (bus_wret_valid[1]),
    .hub_wret_index     (bus_wret_index[1]),
    .hub_link_up        (bus_link_up[1]),
    .hub_replay_active  (bus_replay_active[1]),
    .hub_link_error     (bus_link_error[1]),
    .ftin_req_valid     (bus_req_valid[0]),
    .ftin_req_class     (bus_req_class[0]),
    .ftin_req_slot      (bus_req_slot[0]),
    .ftin_wd_valid      (bus_wd_valid[0]),
    .ftin_wd_beat       (bus_wd_beat[0]),
    .ftin_rq_credit     (bus_rq_credit[0]),
    .ftin_wh_credit     (bus_wh_credit[0]),
    .ftin_wd_credit     (bus_wd_credit[0]),
    .ftin_wret_valid    (bus_wret_valid[0]),
    .ftin_wret_index    (bus_wret_index[0]),
    .ftin_link_up       (bus_link_up[0]),
    .ftin_replay_active (bus_replay_active[0]),
    .ftin_link_error    (bus_link_error[0]),
    .ftout_req_valid    (ft0_req_valid),
    .ftout_req_class    (ft0_req_class),
    .ftout_req_slot     (ft0_req_slot),
    .ftout_wd_valid     (ft0_wd_valid),
    .ftout_wd_beat      (ft0_wd_beat),
    .ftout_rq_credit    (ft0_rq_credit),
    .ftout_wh_credit    (ft0_wh_credit),
    .ftout_wd_credit    (ft0_wd_credit),
    .ftout_wret_valid   (ft0_wret_valid),
    .ftout_wret_index   (ft0_wret_index),
    .ftout_link_up      (ft0_link_up),
    .ftout_replay_active(ft0_replay_active),
    .ftout_link_error   (ft0_link_error),
    .tx_valid           (lnk1_tx_valid),
    .tx_sof             (lnk1_tx_sof),
    .tx_data            (lnk1_tx_data),
    .rx_phy_up          (lnk1_rx_phy_up),
    .rx_ack_valid       (lnk1_rx_ack_valid),
    .rx_ack_seq         (lnk1_rx_ack_seq),
    .rx_nak_valid       (lnk1_rx_nak_valid),
    .rx_nak_seq         (lnk1_rx_nak_seq),
    .rx_vc0_credit      (lnk1_rx_vc0_credit),
    .rx_vc1_credit      (lnk1_rx_vc1_credit),
    .rx_rev_ack_valid   (lnk1_rx_rev_ack_valid),
    .rx_rev_ack_seq     (lnk1_rx_rev_ack_seq),
    .rx_rev_nak         (lnk1_rx_rev_nak),
    .rx_rev_vc0_credit  (lnk1_rx_rev_vc0_credit),
    .rx_rev_vc1_credit  (lnk1_rx_rev_vc1_credit),
    .rx_init_ack        (lnk1_rx_init_ack)
  );

  // inner link 2, carries link 3's bus through its station
  d2d_link u_link2 (
    .clk                (clk),
    .rst_n              (rst_link_n[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_link2_out),
    .cfg_link_enable    (link_enable[2]),
    .hub_req_valid      (bus_req_valid[2]),
    .hub_req_class      (bus_req_class[2]),
    .hub_req_slot       (bus_req_slot[2]),
    .hub_wd_valid       (bus_wd_valid[2]),
    .hub_wd_beat        (bus_wd_beat[2]),
    .hub_rq_credit      (bus_rq_credit[2]),
    .hub_wh_credit      (bus_wh_credit[2]),
    .hub_wd_credit      (bus_wd_credit[2]),
    .hub_wret_valid     (bus_wret_valid[2]),
    .hub_wret_index     (bus_wret_index[2]),
    .hub_link_up        (bus_link_up[2]),
    .hub_replay_active  (bus_replay_active[2]),
    .hub_link_error     (bus_link_error[2]),
    .ftin_req_valid     (bus_req_valid[3]),
    .ftin_req_class     (bus_req_class[3]),
    .ftin_req_slot      (bus_req_slot[3]),
    .ftin_wd_valid      (bus_wd_valid[3]),
    .ftin_wd_beat       (bus_wd_beat[3]),
    .ftin_rq_credit     (bus_rq_credit[3]),
    .ftin_wh_credit     (bus_wh_credit[3]),
    .ftin_wd_credit     (bus_wd_credit[3]),
    .ftin_wret_valid    (bus_wret_valid[3]),
    .ftin_wret_index    (bus_wret_index[3]),
    .ftin_link_up       (bus_link_up[3]),
    .ftin_replay_active (bus_replay_active[3]),
    .ftin_link_error    (bus_link_error[3]),
    .ftout_req_valid    (ft3_req_valid),
    .ftout_req_class    (ft3_req_class),
    .ftout_req_slot     (ft3_req_slot),
    .ftout_wd_valid     (ft3_wd_valid),
    .ftout_wd_beat      (ft3_wd_beat),
    .ftout_rq_credit    (ft3_rq_credit),
    .ftout_wh_credit    (ft3_wh_credit),
    .ftout_wd_credit    (ft3_wd_credit),
    .ftout_wret_valid   (ft3_wret_valid),
    .ftout_wret_index   (ft3_wret_index),
    .ftout_link_up      (ft3_link_up),
    .ftout_replay_active(ft3_replay_active),
    .ftout_link_error   (ft3_link_error),
    .tx_valid           (lnk2_tx_valid),
    .tx_sof             (lnk2_tx_sof),
    .tx_data            (lnk2_tx_data),
    .rx_phy_up          (lnk2_rx_phy_up),
    .rx_ack_valid       (lnk2_rx_ack_valid),
    .rx_ack_seq         (lnk2_rx_ack_seq),
    .rx_nak_valid       (lnk2_rx_nak_valid),
    .rx_nak_seq         (lnk2_rx_nak_seq),
    .rx_vc0_credit      (lnk2_rx_vc0_credit),
    .rx_vc1_credit      (lnk2_rx_vc1_credit),
    .rx_rev_ack_valid   (lnk2_rx_rev_ack_valid),
    .rx_rev_ack_seq     (lnk2_rx_rev_ack_seq),
    .rx_rev_nak         (lnk2_rx_rev_nak),
    .rx_rev_vc0_credit  (lnk2_rx_rev_vc0_credit),
    .rx_rev_vc1_credit  (lnk2_rx_rev_vc1_credit),
    .rx_init_ack        (lnk2_rx_init_ack)
  );

  // outer link 3, east end
  d2d_link u_link3 (
    .clk                (clk),
    .rst_n              (rst_link_n[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_link2_out),
    .scan_out           (scan_out[7:4]),
    .cfg_link_enable    (link_enable[3]),
    .hub_req_valid      (ft3_req_valid),
    .hub_req_class      (ft3_req_class),
    .hub_req_slot       (ft3_req_slot),
    .hub_wd_valid       (ft3_wd_valid),
    .hub_wd_beat        (ft3_wd_beat),
    .hub_rq_credit      (ft3_rq_credit),
    .hub_wh_credit      (ft3_wh_credit),
    .hub_wd_credit      (ft3_wd_credit),
    .hub_wret_valid     (ft3_wret_valid),
    .hub_wret_index     (ft3_wret_index),
    .hub_link_up        (ft3_link_up),
    .hub_replay_active  (ft3_replay_active),
    .hub_link_error     (ft3_link_error),
    .ftin_req_valid     (1'b0),
    .ftin_req_class     (2'b00),
    .ftin_req_slot      (64'd0),
    .ftin_wd_valid      (1'b0),
    .ftin_wd_beat       (256'd0),
    .ftin_rq_credit     (unused3_rq_credit),
    .ftin_wh_credit     (unused3_wh_credit),
    .ftin_wd_credit     (unused3_wd_credit),
    .ftin_wret_valid    (unused3_wret_valid),
    .ftin_wret_index    (unused3_wret_index),
    .ftin_link_up       (unused3_link_up),
    .ftin_replay_active (unused3_replay_active),
    .ftin_link_error    (unused3_link_error),
    .ftout_req_valid    (unused3_req_valid),
    .ftout_req_class    (unused3_req_class),
    .ftout_req_slot     (unused3_req_slot),
    .ftout_wd_valid     (unused3_wd_valid),
    .ftout_wd_beat      (unused3_wd_beat),
    .ftout_rq_credit    (1'b0),
    .ftout_wh_credit    (1'b0),
    .ftout_wd_credit    (1'b0),
    .ftout_wret_valid   (1'b0),
    .ftout_wret_index   (7'd0),
    .ftout_link_up      (1'b0),
    .ftout_replay_active(1'b0),
    .ftout_link_error   (1'b0),
    .tx_valid           (lnk3_tx_valid),
    .tx_sof             (lnk3_tx_sof),
    .tx_data            (lnk3_tx_data),
    .rx_phy_up          (lnk3_rx_phy_up),
    .rx_ack_valid       (lnk3_rx_ack_valid),
    .rx_ack_seq         (lnk3_rx_ack_seq),
    .rx_nak_valid       (lnk3_rx_nak_valid),
    .rx_nak_seq         (lnk3_rx_nak_seq),
    .rx_vc0_credit      (lnk3_rx_vc0_credit),
    .rx_vc1_credit      (lnk3_rx_vc1_credit),
    .rx_rev_ack_valid   (lnk3_rx_rev_ack_valid),
    .rx_rev_ack_seq     (lnk3_rx_rev_ack_seq),
    .rx_rev_nak         (lnk3_rx_rev_nak),
    .rx_rev_vc0_credit  (lnk3_rx_rev_vc0_credit),
    .rx_rev_vc1_credit  (lnk3_rx_rev_vc1_credit),
    .rx_init_ack        (lnk3_rx_init_ack)
  );

endmodule
