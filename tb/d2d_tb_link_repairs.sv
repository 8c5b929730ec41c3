`timescale 1ns/1ps
// Link protocol cases on one link of d2d_top, against a far die that follows the interface specification
module tb_link_repairs;
  import d2d_tb_pkg::*;

  // clock and resets
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  real period_ns = 0.909;
  string test_name = "all";
  longint watchdog_limit = 400000;

  // fabric
  logic         fab_req_valid = 1'b0;
  logic         fab_req_ready;
  logic [63:0]  fab_req = 64'd0;
  logic         fab_wd_ready;

  // AHB-Lite
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 12'd0;
  logic [1:0]   ahb_htrans = 2'd0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = 32'd0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // links
  logic [3:0]   tx_valid;
  logic [3:0]   tx_sof;
  logic [255:0] tx_data [4];
  logic [3:0]   rx_phy_up;
  logic [3:0]   rx_ack_valid;
  logic [7:0]   rx_ack_seq [4];
  logic [3:0]   rx_nak_valid;
  logic [7:0]   rx_nak_seq [4];
  logic [2:0]   rx_vc0_credit [4];
  logic [2:0]   rx_vc1_credit [4];
  logic [3:0]   rx_rev_ack_valid;
  logic [7:0]   rx_rev_ack_seq [4];
  logic [3:0]   rx_rev_nak;
  logic [2:0]   rx_rev_vc0_credit [4];
  logic [2:0]   rx_rev_vc1_credit [4];
  logic [3:0]   rx_init_ack;

  logic [7:0]   scan_out;

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  d2d_top dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .hresetn               (hresetn),
    .fab_req_valid         (fab_req_valid),
    .fab_req_ready         (fab_req_ready),
    .fab_req               (fab_req),
    .fab_wd_valid          (1'b0),
    .fab_wd_ready          (fab_wd_ready),
    .fab_wd                (256'd0),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_hrdata            (ahb_hrdata),
    .lnk0_tx_valid         (tx_valid[0]),
    .lnk0_tx_sof           (tx_sof[0]),
    .lnk0_tx_data          (tx_data[0]),
    .lnk0_rx_phy_up        (rx_phy_up[0]),
    .lnk0_rx_ack_valid     (rx_ack_valid[0]),
    .lnk0_rx_ack_seq       (rx_ack_seq[0]),
    .lnk0_rx_nak_valid     (rx_nak_valid[0]),
    .lnk0_rx_nak_seq       (rx_nak_seq[0]),
    .lnk0_rx_vc0_credit    (rx_vc0_credit[0]),
    .lnk0_rx_vc1_credit    (rx_vc1_credit[0]),
    .lnk0_rx_rev_ack_valid (rx_rev_ack_valid[0]),
    .lnk0_rx_rev_ack_seq   (rx_rev_ack_seq[0]),
    .lnk0_rx_rev_nak       (rx_rev_nak[0]),
    .lnk0_rx_rev_vc0_credit(rx_rev_vc0_credit[0]),
    .lnk0_rx_rev_vc1_credit(rx_rev_vc1_credit[0]),
    .lnk0_rx_init_ack      (rx_init_ack[0]),
    .lnk1_tx_valid         (tx_valid[1]),
    .lnk1_tx_sof           (tx_sof[1]),
    .lnk1_tx_data          (tx_data[1]),
    .lnk1_rx_phy_up        (rx_phy_up[1]),
    .lnk1_rx_ack_valid     (rx_ack_valid[1]),
    .lnk1_rx_ack_seq       (rx_ack_seq[1]),
    .lnk1_rx_nak_valid     (rx_nak_valid[1]),
    .lnk1_rx_nak_seq       (rx_nak_seq[1]),
    .lnk1_rx_vc0_credit    (rx_vc0_credit[1]),
    .lnk1_rx_vc1_credit    (rx_vc1_credit[1]),
    .lnk1_rx_rev_ack_valid (rx_rev_ack_valid[1]),
    .lnk1_rx_rev_ack_seq   (rx_rev_ack_seq[1]),
    .lnk1_rx_rev_nak       (rx_rev_nak[1]),
    .lnk1_rx_rev_vc0_credit(rx_rev_vc0_credit[1]),
    .lnk1_rx_rev_vc1_credit(rx_rev_vc1_credit[1]),
    .lnk1_rx_init_ack      (rx_init_ack[1]),
    .lnk2_tx_valid         (tx_valid[2]),
    .lnk2_tx_sof           (tx_sof[2]),
    .lnk2_tx_data          (tx_data[2]),
    .lnk2_rx_phy_up        (rx_phy_up[2]),
    .lnk2_rx_ack_valid     (rx_ack_valid[2]),
    .lnk2_rx_ack_seq       (rx_ack_seq[2]),
    .lnk2_rx_nak_valid     (rx_nak_valid[2]),
    .lnk2_rx_nak_seq       (rx_nak_seq[2]),
    .lnk2_rx_vc0_credit    (rx_vc0_credit[2]),
    .lnk2_rx_vc1_credit    (rx_vc1_credit[2]),
    .lnk2_rx_rev_ack_valid (rx_rev_ack_valid[2]),
    .lnk2_rx_rev_ack_seq   (rx_rev_ack_seq[2]),
    .lnk2_rx_rev_nak       (rx_rev_nak[2]),
    .lnk2_rx_rev_vc0_credit(rx_rev_vc0_credit[2]),
    .lnk2_rx_rev_vc1_credit(rx_rev_vc1_credit[2]),
    .lnk2_rx_init_ack      (rx_init_ack[2]),
    .lnk3_tx_valid         (tx_valid[3]),
    .lnk3_tx_sof           (tx_sof[3]),
    .lnk3_tx_data          (tx_data[3]),
    .lnk3_rx_phy_up        (rx_phy_up[3]),
    .lnk3_rx_ack_valid     (rx_ack_valid[3]),
    .lnk3_rx_ack_seq       (rx_ack_seq[3]),
    .lnk3_rx_nak_valid     (rx_nak_valid[3]),
    .lnk3_rx_nak_seq       (rx_nak_seq[3]),
    .lnk3_rx_vc0_credit    (rx_vc0_credit[3]),
    .lnk3_rx_vc1_credit    (rx_vc1_credit[3]),
    .lnk3_rx_rev_ack_valid (rx_rev_ack_valid[3]),
    .lnk3_rx_rev_ack_seq   (rx_rev_ack_seq[3]),
    .lnk3_rx_rev_nak       (rx_rev_nak[3]),
    .lnk3_rx_rev_vc0_credit(rx_rev_vc0_credit[3]),
    .lnk3_rx_rev_vc1_credit(rx_rev_vc1_credit[3]),
    .lnk3_rx_init_ack      (rx_init_ack[3]),
    .scan_en               (1'b0),
    .scan_in               (8'd0),
    .scan_out              (scan_out)
  );

  // sideband of the link under test; the other links stay disabled
  int link = 1;

  // link under test from the next rst_n on, -1 to keep it
  int next_link = -1;

  logic       side_phy_up = 1'b1;
  logic       side_ack_valid = 1'b0;
  logic [7:0] side_ack_seq = 8'd0;
  logic       side_nak_valid = 1'b0;
  logic [7:0] side_nak_seq = 8'd0;
  logic [2:0] side_vc0_credit = 3'd0;
  logic [2:0] side_vc1_credit = 3'd0;
  logic       side_rev_ack_valid = 1'b0;
  logic [7:0] side_rev_ack_seq = 8'd0;
  logic       side_rev_nak = 1'b0;
  logic [2:0] side_rev_vc0_credit = 3'd0;
  logic [2:0] side_rev_vc1_credit = 3'd0;
  logic       side_init_ack = 1'b0;

  for (genvar n = 0; n < 4; n++) begin : g_side
    assign rx_phy_up[n] = (n == link) ? side_phy_up : 1'b1;
    assign rx_ack_valid[n] = (n == link) && side_ack_valid;
    assign rx_ack_seq[n] = (n == link) ? side_ack_seq : 8'd0;
    assign rx_nak_valid[n] = (n == link) && side_nak_valid;
    assign rx_nak_seq[n] = (n == link) ? side_nak_seq : 8'd0;
    assign rx_vc0_credit[n] = (n == link) ? side_vc0_credit : 3'd0;
    assign rx_vc1_credit[n] = (n == link) ? side_vc1_credit : 3'd0;
    assign rx_rev_ack_valid[n] = (n == link) && side_rev_ack_valid;
    assign rx_rev_ack_seq[n] = (n == link) ? side_rev_ack_seq : 8'd0;
    assign rx_rev_nak[n] = (n == link) && side_rev_nak;
    assign rx_rev_vc0_credit[n] = (n == link) ? side_rev_vc0_credit : 3'd0;
    assign rx_rev_vc1_credit[n] = (n == link) ? side_rev_vc1_credit : 3'd0;
    assign rx_init_ack[n] = (n == link) && side_init_ack;
  end

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog=%d", watchdog_limit));
    void'($value$plusargs("link=%d", link));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // results of each case
  string case_name = "bench";
  int case_errors_before = 0;
  string case_results [$];

  function automatic void error(string message);
    error_count++;
    if (error_count - case_errors_before <= 16) begin
      $display("ERROR cycle %0d: %s: %s", cycle, case_name, message);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_limit) begin
      error($sformatf("watchdog: still running after %0d cycles", cycle));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // fabric port, reads only
  logic [63:0] request_queue [$];
  int region = 16;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      fab_req_valid <= 1'b0;
    end else begin
      if (checks_armed && $isunknown({fab_req_ready, ahb_hreadyout, ahb_hresp})) begin
        error("a fabric or AHB control output is unknown");
      end
      if (fab_req_valid && fab_req_ready === 1'b1) begin
        sb_accept(slot_id(fab_req));
        void'(request_queue.pop_front());
      end
      if (request_queue.size() > 0) begin
        fab_req_valid <= 1'b1;
        fab_req <= request_queue[0];
      end else begin
        fab_req_valid <= 1'b0;
      end
    end
  end

  function automatic int send_read();
    logic [45:0] line;
    int id;
    line[33:0] = {2'(random_next(4)), random_next(4)};
    line[41:34] = 8'(region);
    line[45:42] = 4'(random_next(4));
    id = sb_new(0, line);
    request_queue.push_back(req_slot[id]);
    return id;
  endfunction

  // AHB-Lite master, driving at the falling edge to stay clear of the
  // design's clocked logic
  logic [31:0] ahb_read_data;
  longint ahb_last_start = -1;

  // One transfer whose address phase ends at edge start (E0) or, with start
  // in the past, at the next edge.
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data, longint start);
    int guard;
    while (cycle < start) begin
      @(negedge clk);
    end
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    guard = 0;
    do begin
      @(posedge clk);
      guard++;
    end while (ahb_hreadyout !== 1'b1 && guard < 20);
    ahb_last_start = cycle;
    @(negedge clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    if (write) begin
      ahb_hwdata <= data;
    end
    guard = 0;
    do begin
      @(posedge clk);
      guard++;
    end while (ahb_hreadyout !== 1'b1 && guard < 20);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      error($sformatf("AHB transfer to %h (write %0d) taken at %0d did not complete with OKAY", address, write,
                      ahb_last_start));
    end
    ahb_read_data = ahb_hrdata;
    @(negedge clk);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    ahb_transfer(1, address, value, cycle);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    ahb_transfer(0, address, 32'd0, cycle);
    value = ahb_read_data;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // What the bench knows of the link under test

  localparam int MODE_SCRIPT = 0;
  localparam int MODE_RESTART = 1;

  localparam int TIMER_EARLY = 8;
  localparam int TIMER_LATE = 16;
  localparam int NAK_WAIT = 40;
  localparam int RESTART_DEADLINE = 600;

  int mode = MODE_SCRIPT;

  // enable of the link under test, as the bench wrote LINK_EN
  bit enable_on = 0;
  longint enable_edge = 0;

  // PHY as the design samples it: each change and the first edge that sees it
  longint phy_change_edge [$];
  bit phy_change_value [$];

  function automatic bit phy_sampled(longint moment);
    bit value;
    value = 1;
    foreach (phy_change_edge[i]) begin
      if (phy_change_edge[i] <= moment) begin
        value = phy_change_value[i];
      end
    end
    return value;
  endfunction

  // edges after from, up to and including to, that sample the PHY down
  function automatic int phy_down_edges(longint from, longint to);
    int count;
    count = 0;
    for (longint moment = from + 1; moment <= to; moment++) begin
      if (!phy_sampled(moment)) begin
        count++;
      end
    end
    return count;
  endfunction

  // flits as they left the port
  localparam int KIND_INIT_FLIT = 0;
  localparam int KIND_CONTROL_FLIT = 1;
  localparam int KIND_DATA_FLIT = 2;

  typedef struct {
    longint launch [4];
    logic [255:0] beat [4];
    int beats;
    int kind;
    int seq;
    int ack;
    bit nak;
    int credit0;
    int credit1;
    bit replay;
    bit cut;
    int init_index;
  } flit_t;

  flit_t flits [$];
  bit in_flit = 0;
  int release_edges = 0;
  int reset_edges = 0;

  function automatic string flit_name(int index);
    if (flits[index].kind == KIND_INIT_FLIT) begin
      return $sformatf("init flit %0d", flits[index].init_index);
    end
    if (flits[index].kind == KIND_CONTROL_FLIT) begin
      return "control flit";
    end
    return $sformatf("flit %0d", flits[index].seq);
  endfunction

  // transmitter state as the far side can follow it
  bit data_sent = 0;
  int init_sent = 0;
  int init_cut = 0;
  longint first_init_launch = -1;
  bit restart_over = 0;
  longint restart_end = -1;
  int highest = 255;
  int acked_upto = 255;
  longint acked_time [256];
  longint last_restart = 0;
  bit replaying = 0;
  int replay_next = 0;
  int sent_vc0 = 0;
  int returned_vc0 = 0;
  longint timer_launch [$];
  int timer_seq [$];
  logic [1023:0] copy_bits [256];
  longint copy_launch [256][4];

  // Fields owed to the reverse link and keep-alives that have fallen due.
  // Each can start a control flit from the edge after owed_start, and stays
  // owed until a complete flit whose beat 0 left at owed_carrier or later.
  // A field taken at edge t is in the header of a beat 0 that leaves at t+2
  // or later, and in the trailer of a flit whose beat 0 leaves at t-1 or
  // later. A keep-alive also ends with the one control flit that it starts.
  localparam int OWED_CARRY = 2;

  longint owed_start [$];
  longint owed_carrier [$];
  bit owed_keepalive [$];
  longint keepalive_base = 0;

  function automatic void owe(longint start, longint carrier, bit keepalive = 0);
    owed_start.push_back(start);
    owed_carrier.push_back(carrier);
    owed_keepalive.push_back(keepalive);
  endfunction

  function automatic void owed_delete(int i);
    owed_start.delete(i);
    owed_carrier.delete(i);
    owed_keepalive.delete(i);
  endfunction

  function automatic void owed_carried(longint launch);
    for (int i = owed_start.size() - 1; i >= 0; i--) begin
      if (launch >= owed_carrier[i]) begin
        owed_delete(i);
      end
    end
  endfunction

  // The timer restarts again after each keep-alive. The due edge is known
  // only to within the timer checks' margins, so a keep-alive counts as owed
  // from the earliest edge and is carried only by a flit after the latest.
  function automatic void keepalive_step();
    longint base;
    if (!restart_over) begin
      return;
    end
    base = (last_restart > keepalive_base) ? last_restart : keepalive_base;
    if (cycle >= base + REPLAY_TIMEOUT - TIMER_EARLY) begin
      owe(base + REPLAY_TIMEOUT - TIMER_EARLY, base + REPLAY_TIMEOUT + TIMER_LATE + OWED_CARRY, 1);
      keepalive_base = base + REPLAY_TIMEOUT;
    end
  endfunction

  function automatic int outstanding_count();
    return (highest - acked_upto) & 255;
  endfunction

  function automatic bit is_outstanding(int seq);
    return ((seq - acked_upto - 1) & 255) < outstanding_count();
  endfunction

  function automatic void acknowledge_upto(int seq, longint taken);
    while (acked_upto != seq) begin
      acked_upto = (acked_upto + 1) & 255;
      acked_time[acked_upto] = taken;
    end
  endfunction

  // NAKs that must be followed by the flit they name
  typedef struct {
    int seq;
    longint taken;
    bit open;
    bit violated;
    bit figure;
    int expect_progress;
    int expect_beat;
    string what;
  } nak_check_t;

  nak_check_t nak_checks [$];
  nak_check_t nak_notes [$];
  int nak_figure_worst = -1;
  int nak_figure_count = 0;

  localparam int PROGRESS_ANY = -2;
  localparam int PROGRESS_NONE = -1;

  function automatic void take_ack(int seq, longint taken);
    if (!restart_over || taken <= restart_end) begin
      return;
    end
    if (!is_outstanding(seq)) begin
      return;
    end
    acknowledge_upto(seq, taken);
    last_restart = taken;
  endfunction

  function automatic void take_nak(int seq, longint taken);
    nak_check_t check;
    if (!restart_over || taken <= restart_end) begin
      return;
    end
    if (is_outstanding(seq)) begin
      acknowledge_upto((seq - 1) & 255, taken);
      last_restart = taken;
      check.seq = seq;
      check.taken = taken;
      check.open = 1;
      check.violated = 0;
      check.figure = 0;
      check.expect_progress = PROGRESS_ANY;
      check.expect_beat = 0;
      check.what = "far side";
      foreach (nak_notes[i]) begin
        if (nak_notes[i].taken == taken && nak_notes[i].seq == seq) begin
          check.figure = nak_notes[i].figure;
          check.expect_progress = nak_notes[i].expect_progress;
          check.expect_beat = nak_notes[i].expect_beat;
          check.what = nak_notes[i].what;
        end
      end
      nak_checks.push_back(check);
    end else if (seq == ((highest + 1) & 255)) begin
      acknowledge_upto(highest, taken);
      last_restart = taken;
    end
  endfunction

  // The flit in progress at an edge is the last one, from index first on,
  // whose beat 0 left at or before it, unless its last beat left before it.
  // beat is the last of its beats that had left by then, -1 with none in
  // progress.
  function automatic void progress_at(longint moment, int first, output int index, output int beat);
    index = -1;
    beat = -1;
    for (int i = flits.size() - 1; i >= first; i--) begin
      if (flits[i].launch[0] <= moment) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      return;
    end
    for (int b = 0; b < flits[index].beats; b++) begin
      if (flits[index].launch[b] <= moment) begin
        beat = b;
      end
    end
    if ((flits[index].beats == 4 || flits[index].cut) && beat == flits[index].beats - 1 &&
        flits[index].launch[beat] < moment) begin
      beat = -1;
    end
    if (beat < 0) begin
      index = -1;
    end
  endfunction

  // Latency counts from the edge that took the NAK to the edge that launches
  // the named flit's beat 0, as the top-level bench counts its NAK figure,
  // leaving out the edges that sample the PHY down.
  function automatic void measure_nak(int pick, int index);
    longint taken;
    int down;
    longint launch;
    int progress;
    int beat;
    int latency;
    string progress_text;
    taken = nak_checks[pick].taken;
    launch = flits[index].launch[0];
    progress_at(taken, 0, progress, beat);
    if (progress < 0) begin
      progress_text = "no flit in progress";
    end else begin
      progress_text = $sformatf("%s in progress with beat %0d at the NAK", flit_name(progress), beat);
    end
    down = phy_down_edges(taken, launch);
    latency = int'(launch - taken) - down;
    if (down > 0) begin
      progress_text = $sformatf("%s, PHY down for %0d edges", progress_text, down);
    end
    $display("cycle %0d: NAK for flit %0d taken at %0d (%s): %s, named flit's beat 0 at %0d, %0d cycles", cycle,
             nak_checks[pick].seq, taken, nak_checks[pick].what, progress_text, launch, latency);
    if (!nak_checks[pick].violated && latency > NAK_REPLAY_LIMIT) begin
      error($sformatf("flit %0d left %0d cycles after the NAK taken at %0d, over the limit of %0d",
                      nak_checks[pick].seq, latency, taken, NAK_REPLAY_LIMIT));
    end
    if (nak_checks[pick].figure) begin
      nak_figure_count++;
      if (latency > nak_figure_worst) begin
        nak_figure_worst = latency;
      end
    end
    if (nak_checks[pick].expect_progress == PROGRESS_NONE && progress >= 0) begin
      error($sformatf("bench: the NAK at %0d was meant to meet no flit in progress, it met %s", taken, progress_text));
    end
    if (nak_checks[pick].expect_progress >= 0) begin
      if (progress < 0 || flits[progress].kind != KIND_DATA_FLIT ||
          flits[progress].seq != nak_checks[pick].expect_progress || beat != nak_checks[pick].expect_beat) begin
        error($sformatf("bench: the NAK at %0d was meant to meet beat %0d of flit %0d, it met %s", taken,
                        nak_checks[pick].expect_beat, nak_checks[pick].expect_progress, progress_text));
      end
    end
  endfunction

  // a flit started after an open NAK must be the one it names
  function automatic bit resolve_naks(int index);
    int pick;
    longint launch;
    launch = flits[index].launch[0];
    pick = -1;
    foreach (nak_checks[i]) begin
      if (nak_checks[i].open && nak_checks[i].taken < launch) begin
        pick = i;
      end
    end
    if (pick < 0) begin
      return 0;
    end
    for (int i = 0; i < pick; i++) begin
      nak_checks[i].open = 0;
    end
    if (flits[index].kind != KIND_DATA_FLIT || flits[index].seq != nak_checks[pick].seq) begin
      if (!nak_checks[pick].violated) begin
        error($sformatf("%s left at %0d after the NAK for flit %0d taken at %0d, before the named flit",
                        flit_name(index), launch, nak_checks[pick].seq, nak_checks[pick].taken));
      end
      nak_checks[pick].violated = 1;
      return 0;
    end
    nak_checks[pick].open = 0;
    measure_nak(pick, index);
    return 1;
  endfunction

  // new, named by a NAK, replay going on, or timer replay
  function automatic void data_flit_started(int index);
    int seq;
    int oldest;
    longint launch;
    bit named;
    seq = flits[index].seq;
    launch = flits[index].launch[0];
    named = resolve_naks(index);
    if (!restart_over || launch <= restart_end) begin
      error($sformatf("flit %0d left at %0d, before the link restart ended", seq, launch));
    end
    if (named) begin
      flits[index].replay = 1;
      replaying = (seq != highest);
      replay_next = (seq + 1) & 255;
      return;
    end
    if (seq == ((highest + 1) & 255)) begin
      if (replaying && outstanding_count() > 0) begin
        error($sformatf("new flit %0d left before the replay reached flit %0d", seq, highest));
      end
      if (outstanding_count() >= WINDOW_FLITS) begin
        error($sformatf("flit %0d left with %0d flits unacknowledged", seq, outstanding_count()));
      end
      if (outstanding_count() == 0) begin
        last_restart = launch;
      end
      highest = seq;
      replaying = 0;
      flits[index].replay = 0;
      return;
    end
    if (((highest - seq) & 255) < WINDOW_FLITS) begin
      flits[index].replay = 1;
      oldest = (acked_upto + 1) & 255;
      if (!is_outstanding(seq) && launch - acked_time[seq] > ACK_SETTLE) begin
        error($sformatf("flit %0d left again %0d cycles after an acknowledge or NAK freed it", seq,
                        launch - acked_time[seq]));
      end else if (replaying && (seq == replay_next || seq == oldest)) begin
        // the replay goes on
      end else if (seq == oldest && launch - last_restart >= REPLAY_TIMEOUT - TIMER_EARLY) begin
        note($sformatf("replay timer: flit %0d left %0d cycles after the timer last restarted", seq,
                       launch - last_restart));
        if (launch - last_restart > REPLAY_TIMEOUT + TIMER_LATE) begin
          error($sformatf("timer replay of flit %0d came %0d cycles after the timer last restarted", seq,
                          launch - last_restart));
        end
        timer_launch.push_back(launch);
        timer_seq.push_back(seq);
        last_restart = launch;
      end else begin
        error($sformatf("unexpected replay of flit %0d at %0d (oldest unacknowledged %0d, timer restarted at %0d)",
                        seq, launch, oldest, last_restart));
      end
      replaying = (seq != highest);
      replay_next = (seq + 1) & 255;
      return;
    end
    error($sformatf("flit %0d is neither the next new flit nor in the replay window (newest %0d)", seq, highest));
  endfunction

  // a control flit needs an owed field or a keep-alive
  function automatic void control_called(int index);
    longint launch;
    string last;
    launch = flits[index].launch[0];
    foreach (owed_start[i]) begin
      if (owed_start[i] < launch && !owed_keepalive[i]) begin
        return;
      end
    end
    foreach (owed_start[i]) begin
      if (owed_start[i] < launch) begin
        owed_delete(i);
        return;
      end
    end
    last = "nothing since rst_n";
    for (int i = index - 1; i >= 0; i--) begin
      if (flits[i].beats == 4) begin
        last = $sformatf("the last complete flit, %s, started at %0d", flit_name(i), flits[i].launch[0]);
        break;
      end
    end
    error($sformatf("control flit at %0d with nothing owed to the reverse link and no keep-alive due (%s)", launch,
                    last));
  endfunction

  function automatic void flit_started(int index);
    logic [63:0] header;
    header = flits[index].beat[0][63:0];
    flits[index].seq = int'(header[7:0]);
    flits[index].ack = int'(header[15:8]);
    flits[index].nak = header[16];
    flits[index].kind = header[17] ? (header[18] ? KIND_INIT_FLIT : KIND_CONTROL_FLIT) : KIND_DATA_FLIT;
    flits[index].init_index = 0;
    if (header[18] && !header[17]) begin
      error($sformatf("data flit %0d has the init bit set", flits[index].seq));
    end
    if (flits[index].kind == KIND_INIT_FLIT) begin
      init_sent++;
      flits[index].init_index = init_sent;
      if (first_init_launch < 0) begin
        first_init_launch = flits[index].launch[0];
      end
      if (data_sent) begin
        error($sformatf("init flit %0d left at %0d after data flits, with no rst_n", init_sent,
                        flits[index].launch[0]));
      end
      void'(resolve_naks(index));
    end else if (flits[index].kind == KIND_CONTROL_FLIT) begin
      void'(resolve_naks(index));
      control_called(index);
    end else begin
      data_sent = 1;
      data_flit_started(index);
    end
  endfunction

  function automatic logic [63:0] flit_slot(int index, int slot);
    return flits[index].beat[slot / 4][64 * (slot % 4) +: 64];
  endfunction

  function automatic void flit_complete(int index);
    logic [63:0] trailer;
    logic [31:0] crc;
    logic [13:0] mask;
    logic [1023:0] bits;
    int seq;
    int count;
    trailer = flits[index].beat[3][255:192];
    mask = trailer[13:0];
    flits[index].credit0 = int'(trailer[21:14]);
    flits[index].credit1 = int'(trailer[29:22]);
    seq = flits[index].seq;
    owed_carried(flits[index].launch[0]);
    crc = flit_crc(flits[index].beat[0], flits[index].beat[1], flits[index].beat[2], flits[index].beat[3]);
    if (crc !== trailer[63:32]) begin
      error($sformatf("%s has CRC %h, expected %h", flit_name(index), trailer[63:32], crc));
    end
    if (flits[index].beat[0][63:19] != 0 || trailer[31:30] != 0) begin
      error($sformatf("%s has reserved header or trailer bits set", flit_name(index)));
    end
    for (int i = 1; i <= 14; i++) begin
      if (!mask[i-1] && flit_slot(index, i) != 0) begin
        error($sformatf("%s: empty slot %0d is not zero", flit_name(index), i));
        break;
      end
    end
    if (flits[index].kind != KIND_DATA_FLIT) begin
      if (seq != 0 || mask != 0) begin
        error($sformatf("%s has sequence %0d and valid mask %h", flit_name(index), seq, mask));
      end
      return;
    end
    bits = {flits[index].beat[3], flits[index].beat[2], flits[index].beat[1], flits[index].beat[0]};
    if (!flits[index].replay) begin
      copy_bits[seq] = bits;
      for (int b = 0; b < 4; b++) begin
        copy_launch[seq][b] = flits[index].launch[b];
      end
      count = 0;
      for (int i = 1; i <= 14; i++) begin
        if (mask[i-1]) begin
          if (bits[64*i+60 +: 4] != OP_READ) begin
            error($sformatf("flit %0d: slot %0d has opcode %0d, the bench sent reads only", seq, i,
                            bits[64*i+60 +: 4]));
          end
          count++;
        end
      end
      sent_vc0 += count;
      if (sent_vc0 > LINK_CREDITS + returned_vc0) begin
        error($sformatf("flit %0d: VC0 slot sent without a link credit", seq));
      end
    end else begin
      for (int i = 1; i <= 14; i++) begin
        if (bits[64*i +: 64] != copy_bits[seq][64*i +: 64]) begin
          error($sformatf("replayed flit %0d differs from its first copy in slot %0d", seq, i));
          break;
        end
      end
      if (bits[64*15 +: 14] != copy_bits[seq][64*15 +: 14]) begin
        error($sformatf("replayed flit %0d has valid mask %h, first sent %h", seq, bits[64*15 +: 14],
                        copy_bits[seq][64*15 +: 14]));
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Sideband of the link under test, posted by the edge that takes it

  localparam int EVENT_ACK = 0;
  localparam int EVENT_NAK = 1;
  localparam int EVENT_REV_ACK = 2;
  localparam int EVENT_REV_NAK = 3;
  localparam int EVENT_REV_CREDIT = 4;
  localparam int EVENT_INIT_ACK = 5;
  localparam int EVENT_PHY = 6;

  longint event_edge [$];
  int event_kind [$];
  int event_value [$];

  int rev_total0 = 0;
  int rev_total1 = 0;

  function automatic void post(int kind, int value, longint taken);
    event_edge.push_back(taken);
    event_kind.push_back(kind);
    event_value.push_back(value);
  endfunction

  function automatic void post_nak(int seq, longint taken, bit figure, int expect_progress, int expect_beat,
                                   string what);
    nak_check_t check;
    check.seq = seq;
    check.taken = taken;
    check.open = 0;
    check.violated = 0;
    check.figure = figure;
    check.expect_progress = expect_progress;
    check.expect_beat = expect_beat;
    check.what = what;
    nak_notes.push_back(check);
    post(EVENT_NAK, seq, taken);
  endfunction

  // What the design took at an edge is applied to the bench's view only after
  // the beat launched at that edge has been seen, because that beat was
  // decided before it.
  longint taken_edge [$];
  int taken_kind [$];
  int taken_value [$];

  function automatic void took(int kind, int value, longint taken);
    taken_edge.push_back(taken);
    taken_kind.push_back(kind);
    taken_value.push_back(value);
  endfunction

  function automatic void end_restart(longint taken);
    if (!restart_over && first_init_launch >= 0 && enable_on) begin
      restart_over = 1;
      restart_end = taken;
      last_restart = taken;
    end
  endfunction

  // Drives what the design takes at the next edge. A NAK and an acknowledge
  // for one edge leave the acknowledge for the edge after.
  function automatic void drive_sideband();
    longint taken;
    longint keep_edge [$];
    int keep_kind [$];
    int keep_value [$];
    bit nak_driven;
    bit ack_driven;
    taken = cycle + 1;
    side_ack_valid <= 1'b0;
    side_nak_valid <= 1'b0;
    side_rev_ack_valid <= 1'b0;
    side_rev_nak <= 1'b0;
    side_rev_vc0_credit <= 3'd0;
    side_rev_vc1_credit <= 3'd0;
    side_init_ack <= 1'b0;

    // Without their valid bits the sequence fields would free every flit
    // sent and replay the oldest, so the design must not read them then.
    side_ack_seq <= 8'(highest);
    side_nak_seq <= 8'(acked_upto + 1);

    nak_driven = 0;
    foreach (event_edge[i]) begin
      if (event_edge[i] <= taken && event_kind[i] == EVENT_NAK && !nak_driven) begin
        side_nak_valid <= 1'b1;
        side_nak_seq <= 8'(event_value[i]);
        took(EVENT_NAK, event_value[i], taken);
        nak_driven = 1;
        event_kind[i] = -1;
      end
    end
    ack_driven = 0;
    foreach (event_edge[i]) begin
      if (event_edge[i] > taken || event_kind[i] < 0) begin
        continue;
      end
      case (event_kind[i])
        EVENT_ACK: begin
          if (nak_driven || ack_driven) begin
            continue;
          end
          side_ack_valid <= 1'b1;
          side_ack_seq <= 8'(event_value[i]);
          took(EVENT_ACK, event_value[i], taken);
          ack_driven = 1;
        end
        EVENT_NAK: begin
          continue;
        end
        EVENT_REV_ACK: begin
          side_rev_ack_valid <= 1'b1;
          side_rev_ack_seq <= 8'(event_value[i]);
          owe(taken, taken + OWED_CARRY);
        end
        EVENT_REV_NAK: begin
          side_rev_nak <= 1'b1;
          owe(taken, taken + OWED_CARRY);
        end
        EVENT_REV_CREDIT: begin
          side_rev_vc0_credit <= 3'(event_value[i] % 8);
          side_rev_vc1_credit <= 3'(event_value[i] / 8);
          rev_total0 = (rev_total0 + event_value[i] % 8) & 255;
          rev_total1 = (rev_total1 + event_value[i] / 8) & 255;
          if (event_value[i] != 0) begin
            owe(taken, taken + OWED_CARRY);
          end
        end
        EVENT_INIT_ACK: begin
          side_init_ack <= 1'b1;
          took(EVENT_INIT_ACK, 0, taken);
        end
        EVENT_PHY: begin
          side_phy_up <= event_value[i][0];
          phy_change_edge.push_back(taken);
          phy_change_value.push_back(event_value[i][0]);
        end
        default: begin
        end
      endcase
      event_kind[i] = -1;
    end
    foreach (event_edge[i]) begin
      if (event_kind[i] >= 0) begin
        keep_edge.push_back(event_edge[i]);
        keep_kind.push_back(event_kind[i]);
        keep_value.push_back(event_value[i]);
      end
    end
    event_edge = keep_edge;
    event_kind = keep_kind;
    event_value = keep_value;
  endfunction

  function automatic void apply_taken();
    while (taken_edge.size() > 0 && taken_edge[0] < cycle) begin
      end_restart(taken_edge[0]);
      if (taken_kind[0] == EVENT_ACK) begin
        take_ack(taken_value[0], taken_edge[0]);
      end else if (taken_kind[0] == EVENT_NAK) begin
        take_nak(taken_value[0], taken_edge[0]);
      end
      void'(taken_edge.pop_front());
      void'(taken_kind.pop_front());
      void'(taken_value.pop_front());
    end
  endfunction

  // ------------------------------------------------------------------
  // Scripted far side: a go-back-N receiver of this link's flits whose
  // acknowledges, NAKs and credits the test can hold, lose or add to

  int script_expected = 0;
  bit script_any = 0;
  bit script_nak_armed = 1;
  bit script_auto_nak = 0;
  bit script_lose_nak = 0;
  int script_nak_delay = 2;
  bit script_hold_acks = 0;
  int script_ack_delay = 2;
  bit script_ack_pending = 0;
  int script_ack_value = 0;
  longint script_ack_due = 0;
  bit script_hold_vc0 = 0;
  int script_lose [256];
  int script_traffic_period = 0;
  longint script_traffic_next = 0;
  int script_far_seq = 0;
  bit script_answered = 0;
  int script_vc0 [$];
  int script_naks = 0;

  function automatic void script_defaults();
    script_expected = 0;
    script_any = 0;
    script_nak_armed = 1;
    script_auto_nak = 0;
    script_lose_nak = 0;
    script_nak_delay = 2;
    script_hold_acks = 0;
    script_ack_delay = 2;
    script_ack_pending = 0;
    script_hold_vc0 = 0;
    foreach (script_lose[i]) begin
      script_lose[i] = 0;
    end
    script_traffic_period = 0;
    script_far_seq = 0;
    script_answered = 0;
    script_vc0.delete();
    script_naks = 0;
  endfunction

  function automatic void script_owe_ack(int value);
    if (!script_ack_pending) begin
      script_ack_due = cycle + script_ack_delay;
    end
    script_ack_pending = 1;
    script_ack_value = value;
  endfunction

  // a bad CRC or a flit ahead of the expected one: one NAK until that flit comes
  function automatic void script_error();
    if (!script_auto_nak || !script_nak_armed) begin
      return;
    end
    script_nak_armed = 0;
    if (script_lose_nak) begin
      script_lose_nak = 0;
      return;
    end
    post(EVENT_NAK, script_expected, cycle + 1 + script_nak_delay);
    script_naks++;
  endfunction

  function automatic void script_receive(int index);
    int seq;
    logic [63:0] slot;
    if (flits[index].kind == KIND_INIT_FLIT) begin
      if (!script_answered) begin
        script_answered = 1;
        post(EVENT_REV_NAK, 0, cycle + 2);
        post(EVENT_INIT_ACK, 0, cycle + 6);
      end
      return;
    end
    if (flits[index].kind != KIND_DATA_FLIT) begin
      return;
    end
    seq = flits[index].seq;
    if (script_lose[seq] > 0) begin
      script_lose[seq]--;
      script_error();
      return;
    end
    if (seq == script_expected) begin
      for (int i = 1; i <= 14; i++) begin
        if (copy_bits[seq][64*15 + i - 1]) begin
          slot = copy_bits[seq][64*i +: 64];
          sb_deliver(link, 0, slot, copy_launch[seq][i / 4]);
          script_vc0.push_back(slot_id(slot));
        end
      end
      script_expected = (seq + 1) & 255;
      script_any = 1;
      script_nak_armed = 1;
      script_owe_ack(seq);
      return;
    end
    if (((seq - script_expected) & 255) < WINDOW_FLITS) begin
      script_error();
    end
    if (script_any) begin
      script_owe_ack((script_expected - 1) & 255);
    end
  endfunction

  function automatic void script_step();
    int served;
    if (script_ack_pending && !script_hold_acks && cycle >= script_ack_due) begin
      script_ack_pending = 0;
      post(EVENT_ACK, script_ack_value, cycle + 1);
    end
    if (script_traffic_period > 0 && cycle >= script_traffic_next) begin
      script_traffic_next = cycle + script_traffic_period;
      if (script_any) begin
        post(EVENT_ACK, (script_expected - 1) & 255, cycle + 1);
      end
      post(EVENT_REV_ACK, script_far_seq, cycle + 1);
      script_far_seq = (script_far_seq + 1) & 255;
    end
    served = 0;
    while (!script_hold_vc0 && served < 4 && script_vc0.size() > 0) begin
      sb_serve(link, KIND_READ, script_vc0.pop_front(), 0);
      served++;
    end
    side_vc0_credit <= 3'(served);
    side_vc1_credit <= 3'd0;
    if (restart_over) begin
      returned_vc0 += served;
    end
  endfunction

  // ------------------------------------------------------------------
  // Far die for the link restart: its partition's transmitter, its receiver
  // of this link's flits, and this die's receiver of its flits, joined by a
  // channel that can corrupt chosen init flits

  localparam int FAR_DATA_FLITS = 4;
  localparam int FAR_DATA_SLOTS = 2;

  typedef struct {
    int kind;
    int seq;
    int ack;
    bit nak;
    int credit0;
    bit corrupt;
    longint arrive;
  } far_flit_t;

  int channel_delay = 1;
  longint far_enable_edge = 0;
  int lose_near_init = 0;
  bit lose_near_answer = 0;
  int lose_far_init = 0;
  bit lose_far_answer = 0;

  // this link's flits on their way to the far receiver
  int near_channel_index [$];
  longint near_channel_arrive [$];
  bit near_channel_corrupt [$];
  bit near_answer_seen = 0;
  int near_corrupted = 0;

  // far receiver
  bit far_seen_init = 0;
  int far_expected = 0;
  bit far_any = 0;
  bit far_nak_armed = 1;
  int far_buffer [$];
  longint far_buffer_ready [$];
  int far_credit_seen0 = 0;
  bit far_credit_taken = 0;

  // far transmitter
  bit far_restart_done = 0;
  longint far_restart_edge = -1;
  bit far_nak_owed = 0;
  bit far_ack_owed = 0;
  int far_credit_total = 0;
  int far_credit_sent = 0;
  longint far_busy_until = 0;
  int far_highest = 255;
  int far_acked = 255;
  int far_next = 0;
  longint far_timer = 0;
  int far_init_sent = 0;
  bit far_answer_sent = 0;
  int far_corrupted = 0;
  far_flit_t far_channel [$];

  // this die's receiver of the far flits
  bit here_seen_init = 0;
  int here_expected = 0;
  bit here_any = 0;
  bit here_nak_armed = 1;
  int here_credit_seen = 0;
  int here_credit_pool = 0;
  longint here_buffer_ready [$];
  int here_freed = 0;
  int here_init_acks = 0;

  function automatic void restart_model_clear();
    near_channel_index.delete();
    near_channel_arrive.delete();
    near_channel_corrupt.delete();
    near_answer_seen = 0;
    near_corrupted = 0;
    far_seen_init = 0;
    far_expected = 0;
    far_any = 0;
    far_nak_armed = 1;
    far_buffer.delete();
    far_buffer_ready.delete();
    far_credit_seen0 = 0;
    far_credit_taken = 0;
    far_restart_done = 0;
    far_restart_edge = -1;
    far_nak_owed = 0;
    far_ack_owed = 0;
    far_credit_total = 0;
    far_credit_sent = 0;
    far_busy_until = 0;
    far_highest = 255;
    far_acked = 255;
    far_next = 0;
    far_timer = 0;
    far_init_sent = 0;
    far_answer_sent = 0;
    far_corrupted = 0;
    far_channel.delete();
    here_seen_init = 0;
    here_expected = 0;
    here_any = 0;
    here_nak_armed = 1;
    here_credit_seen = 0;
    here_credit_pool = 0;
    here_buffer_ready.delete();
    here_freed = 0;
    here_init_acks = 0;
  endfunction

  function automatic bit far_enabled(longint moment);
    return moment >= far_enable_edge;
  endfunction

  // the far partition takes an init acknowledge, acknowledge or NAK
  function automatic void far_take(int kind, int value, longint taken);
    int count;
    if (!far_restart_done) begin
      if (far_enabled(taken)) begin
        far_restart_done = 1;
        far_restart_edge = taken;
        far_timer = taken;
      end
      return;
    end
    if (taken <= far_restart_edge || kind == EVENT_INIT_ACK) begin
      return;
    end
    count = (far_highest - far_acked) & 255;
    if (kind == EVENT_ACK) begin
      if (((value - far_acked - 1) & 255) < count) begin
        far_acked = value;
        far_timer = taken;
      end
    end else begin
      if (((value - far_acked - 1) & 255) < count) begin
        far_acked = (value - 1) & 255;
        far_next = value;
        far_timer = taken;
      end else if (value == ((far_highest + 1) & 255)) begin
        far_acked = far_highest;
        far_timer = taken;
      end
    end
  endfunction

  // the far receiver takes one of this link's flits
  function automatic void far_receive(int index, bit corrupt);
    int seq;
    logic [63:0] slot;
    if (flits[index].kind == KIND_DATA_FLIT && !far_seen_init) begin
      error($sformatf("flit %0d reached the far side before any good init flit of this side", flits[index].seq));
    end
    if (corrupt) begin
      if (far_seen_init && far_nak_armed) begin
        far_nak_armed = 0;
        far_nak_owed = 1;
      end
      return;
    end
    if (flits[index].kind == KIND_INIT_FLIT) begin
      far_seen_init = 1;
      far_expected = 0;
      far_any = 0;
      far_nak_armed = 1;
      far_buffer.delete();
      far_buffer_ready.delete();
      far_nak_owed = 1;
      if (flits[index].nak) begin
        far_take(EVENT_INIT_ACK, 0, cycle + 1);
      end
      return;
    end
    if (!far_seen_init) begin
      return;
    end
    far_credit_seen0 = flits[index].credit0;
    far_credit_taken = 1;
    if (flits[index].nak) begin
      far_take(EVENT_NAK, (flits[index].ack + 1) & 255, cycle + 1);
    end else begin
      far_take(EVENT_ACK, flits[index].ack, cycle + 1);
    end
    if (flits[index].kind != KIND_DATA_FLIT) begin
      return;
    end
    seq = flits[index].seq;
    if (seq == far_expected) begin
      for (int i = 1; i <= 14; i++) begin
        if (copy_bits[seq][64*15 + i - 1]) begin
          slot = copy_bits[seq][64*i +: 64];
          sb_deliver(link, 0, slot, copy_launch[seq][i / 4]);
          far_buffer.push_back(slot_id(slot));
          far_buffer_ready.push_back(cycle + 2);
        end
      end
      far_expected = (seq + 1) & 255;
      far_any = 1;
      far_nak_armed = 1;
      far_ack_owed = 1;
      return;
    end
    if (((seq - far_expected) & 255) < WINDOW_FLITS && far_nak_armed) begin
      far_nak_armed = 0;
      far_nak_owed = 1;
    end
    far_ack_owed = far_any;
  endfunction

  // this die's receiver takes a far flit, and the design sees the result at
  // the next edge
  function automatic void here_receive(far_flit_t flit);
    int difference;
    if (flit.corrupt) begin
      if (here_seen_init && here_nak_armed) begin
        here_nak_armed = 0;
        post(EVENT_REV_NAK, 0, cycle + 1);
      end
      return;
    end
    if (flit.kind == KIND_INIT_FLIT) begin
      here_seen_init = 1;
      here_expected = 0;
      here_any = 0;
      here_nak_armed = 1;
      here_buffer_ready.delete();
      post(EVENT_REV_NAK, 0, cycle + 1);
      if (flit.nak) begin
        here_init_acks++;
        post(EVENT_INIT_ACK, 0, cycle + 1);
      end
      return;
    end
    if (!here_seen_init) begin
      return;
    end
    if (flit.nak) begin
      post(EVENT_NAK, (flit.ack + 1) & 255, cycle + 1);
    end else begin
      post(EVENT_ACK, flit.ack, cycle + 1);
    end
    difference = (flit.credit0 - here_credit_seen) & 255;
    here_credit_seen = flit.credit0;
    here_credit_pool += difference;
    if (flit.kind != KIND_DATA_FLIT) begin
      return;
    end
    if (flit.seq == here_expected) begin
      here_expected = (flit.seq + 1) & 255;
      here_any = 1;
      here_nak_armed = 1;
      post(EVENT_REV_ACK, flit.seq, cycle + 1);
      for (int i = 0; i < FAR_DATA_SLOTS; i++) begin
        here_buffer_ready.push_back(cycle + 3);
      end
      return;
    end
    if (((flit.seq - here_expected) & 255) < WINDOW_FLITS && here_nak_armed) begin
      here_nak_armed = 0;
      post(EVENT_REV_NAK, 0, cycle + 1);
    end
    if (here_any) begin
      post(EVENT_REV_ACK, (here_expected - 1) & 255, cycle + 1);
    end
  endfunction

  // The far transmitter starts a flit of four cycles whenever it is free:
  // init flits until its restart ends, then its data flits, then control
  // flits for whatever it owes.
  function automatic void far_transmit();
    far_flit_t flit;
    int count;
    bit start;
    if (!far_enabled(cycle) || cycle < far_busy_until) begin
      return;
    end
    count = (far_highest - far_acked) & 255;
    if (far_restart_done && count > 0 && cycle - far_timer >= REPLAY_TIMEOUT) begin
      far_next = (far_acked + 1) & 255;
      far_timer = cycle;
    end
    start = 1;
    flit.seq = 0;
    if (!far_restart_done) begin
      flit.kind = KIND_INIT_FLIT;
    end else if (far_next != ((far_highest + 1) & 255) ||
                 (far_next < FAR_DATA_FLITS && count < WINDOW_FLITS)) begin
      flit.kind = KIND_DATA_FLIT;
      flit.seq = far_next;
      if (far_next == ((far_highest + 1) & 255)) begin
        if (count == 0) begin
          far_timer = cycle;
        end
        far_highest = far_next;
      end
      far_next = (far_next + 1) & 255;
    end else if (far_nak_owed || far_ack_owed || far_credit_total != far_credit_sent) begin
      flit.kind = KIND_CONTROL_FLIT;
    end else begin
      start = 0;
    end
    if (!start) begin
      return;
    end
    flit.ack = far_any ? ((far_expected - 1) & 255) : 255;
    flit.nak = far_nak_owed;
    flit.credit0 = far_credit_total;
    flit.corrupt = 0;
    far_nak_owed = 0;
    far_ack_owed = 0;
    far_credit_sent = far_credit_total;
    if (flit.kind == KIND_INIT_FLIT) begin
      far_init_sent++;
      if (far_init_sent < 32 && lose_far_init[far_init_sent]) begin
        flit.corrupt = 1;
      end
      if (flit.nak && !far_answer_sent) begin
        far_answer_sent = 1;
        if (lose_far_answer) begin
          flit.corrupt = 1;
        end
      end
    end
    if (flit.corrupt) begin
      far_corrupted++;
    end
    flit.arrive = cycle + 3 + channel_delay;
    far_channel.push_back(flit);
    far_busy_until = cycle + 4;
  endfunction

  function automatic void restart_step();
    int served;
    int keep;
    int credit;

    // the far transmitter decides on what it has taken by this edge
    far_transmit();

    // this link's flits reach the far receiver
    keep = 0;
    while (keep < near_channel_index.size()) begin
      if (near_channel_arrive[keep] <= cycle) begin
        far_receive(near_channel_index[keep], near_channel_corrupt[keep]);
        near_channel_index.delete(keep);
        near_channel_arrive.delete(keep);
        near_channel_corrupt.delete(keep);
      end else begin
        keep++;
      end
    end

    // far flits reach this die's receiver
    while (far_channel.size() > 0 && far_channel[0].arrive <= cycle) begin
      here_receive(far_channel.pop_front());
    end

    // the far side serves this link's reads and counts their credits
    served = 0;
    while (served < 4 && far_buffer.size() > 0 && far_buffer_ready[0] <= cycle) begin
      sb_serve(link, KIND_READ, far_buffer.pop_front(), 0);
      void'(far_buffer_ready.pop_front());
      served++;
    end
    far_credit_total = (far_credit_total + served) & 255;

    // this die's receiver frees the far slots it holds
    served = 0;
    while (served < 4 && here_buffer_ready.size() > 0 && here_buffer_ready[0] <= cycle) begin
      void'(here_buffer_ready.pop_front());
      served++;
    end
    if (served > 0) begin
      here_freed += served;
      post(EVENT_REV_CREDIT, served, cycle + 1);
    end

    // and gives the far side's credit returns at up to four a cycle
    credit = (here_credit_pool > 4) ? 4 : here_credit_pool;
    here_credit_pool -= credit;
    side_vc0_credit <= 3'(credit);
    side_vc1_credit <= 3'd0;
    if (restart_over) begin
      returned_vc0 += credit;
    end
  endfunction

  // this link's flit enters the channel to the far side
  function automatic void near_send(int index);
    bit corrupt;
    corrupt = 0;
    if (flits[index].kind == KIND_INIT_FLIT) begin
      if (flits[index].init_index < 32 && lose_near_init[flits[index].init_index]) begin
        corrupt = 1;
      end
      if (flits[index].nak && !near_answer_seen) begin
        near_answer_seen = 1;
        if (lose_near_answer) begin
          corrupt = 1;
        end
      end
    end
    if (corrupt) begin
      near_corrupted++;
    end
    near_channel_index.push_back(index);
    near_channel_arrive.push_back(flits[index].launch[3] + channel_delay);
    near_channel_corrupt.push_back(corrupt);
  endfunction

  // ------------------------------------------------------------------
  // Beats on the ports

  function automatic void link_view_clear();
    flits.delete();
    in_flit = 0;
    data_sent = 0;
    init_sent = 0;
    init_cut = 0;
    first_init_launch = -1;
    restart_over = 0;
    restart_end = -1;
    highest = 255;
    acked_upto = 255;
    foreach (acked_time[i]) begin
      acked_time[i] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    last_restart = 0;
    replaying = 0;
    replay_next = 0;
    sent_vc0 = 0;
    returned_vc0 = 0;
    timer_launch.delete();
    timer_seq.delete();
    nak_checks.delete();
    nak_notes.delete();
    event_edge.delete();
    event_kind.delete();
    event_value.delete();
    taken_edge.delete();
    taken_kind.delete();
    taken_value.delete();
    phy_change_edge.delete();
    phy_change_value.delete();
    rev_total0 = 0;
    rev_total1 = 0;
    enable_on = 0;
    owed_start.delete();
    owed_carrier.delete();
    owed_keepalive.delete();
    keepalive_base = 0;
  endfunction

  function automatic void observe();
    longint launch;
    int index;
    for (int n = 0; n < 4; n++) begin
      if (n != link && checks_armed && tx_valid[n] !== 1'b0) begin
        error($sformatf("link %0d, which is disabled, shows tx_valid %b", n, tx_valid[n]));
      end
    end
    if (checks_armed && $isunknown(tx_valid[link])) begin
      error("tx_valid is unknown");
      return;
    end
    if (tx_valid[link] !== 1'b1) begin
      return;
    end
    launch = cycle - 1;
    if ($isunknown({tx_sof[link], tx_data[link]})) begin
      error("a beat has unknown bits");
    end
    if (release_edges <= 3) begin
      error("a beat left while the partition was in reset");
      return;
    end
    if (!enable_on && launch > enable_edge + ENABLE_SETTLE) begin
      error($sformatf("a beat left at %0d, %0d cycles after LINK_EN was cleared at %0d", launch, launch - enable_edge,
                      enable_edge));
    end
    if (!phy_sampled(launch) && !phy_sampled(launch - 1)) begin
      error($sformatf("a beat left at %0d after the edge that first sampled the PHY down", launch));
    end
    if (tx_sof[link] === 1'b1) begin
      if (in_flit) begin
        index = flits.size() - 1;
        flits[index].cut = 1;
        if (flits[index].kind == KIND_DATA_FLIT) begin
          error($sformatf("flit %0d was cut short after %0d beats", flits[index].seq, flits[index].beats));
        end else if (flits[index].kind == KIND_INIT_FLIT) begin
          init_cut++;
        end
      end
      begin
        flit_t flit;
        flit.launch[0] = launch;
        flit.beat[0] = tx_data[link];
        flit.beats = 1;
        flit.replay = 0;
        flit.cut = 0;
        flit.credit0 = 0;
        flit.credit1 = 0;
        flits.push_back(flit);
      end
      in_flit = 1;
      index = flits.size() - 1;
      flit_started(index);
    end else begin
      if (!in_flit) begin
        error($sformatf("a beat without sof left at %0d outside a flit", launch));
        return;
      end
      index = flits.size() - 1;
      if (launch != flits[index].launch[flits[index].beats - 1] + 1 &&
          phy_sampled(flits[index].launch[flits[index].beats - 1] + 1)) begin
        error($sformatf("gap of %0d cycles inside %s before beat %0d", launch -
                        flits[index].launch[flits[index].beats - 1] - 1, flit_name(index), flits[index].beats));
      end
      flits[index].launch[flits[index].beats] = launch;
      flits[index].beat[flits[index].beats] = tx_data[link];
      flits[index].beats++;
    end
    if (flits[index].beats == 4) begin
      in_flit = 0;
      flit_complete(index);
      if (mode == MODE_SCRIPT) begin
        script_receive(index);
      end else begin
        near_send(index);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      release_edges = 0;
      in_flit = 0;
      if (checks_armed && reset_edges >= 4 && tx_valid[link] !== 1'b0) begin
        error("tx_valid is not low during rst_n");
      end
      reset_edges++;
      side_ack_valid <= 1'b0;
      side_nak_valid <= 1'b0;
      side_vc0_credit <= 3'd0;
      side_vc1_credit <= 3'd0;
      side_rev_ack_valid <= 1'b0;
      side_rev_nak <= 1'b0;
      side_rev_vc0_credit <= 3'd0;
      side_rev_vc1_credit <= 3'd0;
      side_init_ack <= 1'b0;
      side_phy_up <= 1'b1;
    end else begin
      reset_edges = 0;
      if (release_edges < 1000) begin
        release_edges++;
      end
      observe();
      apply_taken();
      keepalive_step();
      if (mode == MODE_SCRIPT) begin
        script_step();
      end else begin
        restart_step();
      end
      drive_sideband();
    end
  end

  // ------------------------------------------------------------------
  // Common steps

  // both dies together
  task automatic reset_both();
    @(negedge clk);
    rst_n = 1'b0;
    if (next_link >= 0) begin
      link = next_link;
    end
    sb_reset_epoch();
    config_reset_enable();
    request_queue.delete();
    link_view_clear();
    script_defaults();
    restart_model_clear();

    // no request is open, so the configuration history starts again
    for (int r = 0; r < 256; r++) begin
      config_map[0][r] = config_map[config_count - 1][r];
      config_known[0][r] = config_known[config_count - 1][r];
    end
    config_enable[0] = config_enable[config_count - 1];
    config_start[0] = 0;
    config_slack[0] = 0;
    config_count = 1;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  task automatic program_map();
    region = 16 + link;
    reg_write(ADDR_MAP_HIGH, 32'd0);
    reg_write(12'(region * 4), 32'(1 << link));
    config_set_map(region, 4'(1 << link), cycle);
  endtask

  // LINK_EN for the link under test, with E1 of the write at edge at_edge
  // (or as soon as possible)
  task automatic set_enable(bit on, longint at_edge = -1);
    longint start;
    start = (at_edge < 0) ? cycle : at_edge - 1;
    ahb_transfer(1, ADDR_LINK_EN, on ? 32'(1 << link) : 32'd0, start);
    enable_on = on;
    enable_edge = ahb_last_start + 1;
    config_set_enable(on ? 4'(1 << link) : 4'd0);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  task automatic wait_idle_link(int quiet, int limit);
    int guard;
    longint last;
    guard = 0;
    while (guard < limit) begin
      last = -1;
      if (flits.size() > 0) begin
        last = flits[$].launch[flits[$].beats - 1];
      end
      if (!in_flit && cycle - last > quiet) begin
        break;
      end
      @(negedge clk);
      guard++;
    end
    if (guard >= limit) begin
      error($sformatf("the link did not go quiet for %0d cycles within %0d", quiet, limit));
    end
  endtask

  task automatic wait_delivered(int ids [$], int limit, string what);
    int guard;
    bit done;
    guard = 0;
    do begin
      done = 1;
      foreach (ids[i]) begin
        if (req_state[ids[i]] < REQ_SERVED) begin
          done = 0;
        end
      end
      if (done && outstanding_count() == 0) begin
        break;
      end
      @(negedge clk);
      guard++;
    end while (guard < limit);
    if (!done || outstanding_count() != 0) begin
      error($sformatf("%s: %0d flits unacknowledged and reads still open %0d cycles later", what,
                      outstanding_count(), limit));
      sb_report_open(4);
    end
  endtask

  // after rst_n, with the scripted far side answering the first init flit
  task automatic bring_up();
    logic [31:0] status;
    int guard;
    reset_both();
    mode = MODE_SCRIPT;
    program_map();
    set_enable(1);
    guard = 0;
    while (!restart_over && guard < 300) begin
      @(negedge clk);
      guard++;
    end
    if (!restart_over) begin
      error("the link restart did not end");
    end
    guard = 0;
    do begin
      read_status(status);
      guard++;
    end while (!status[4 + link] && guard < 40);
    if (!status[4 + link]) begin
      error($sformatf("STATUS shows link %0d down after its restart (%h)", link, status));
    end
    wait_idle_link(20, 200);
  endtask

  task automatic begin_case(string name);
    case_name = name;
    case_errors_before = error_count;
    $display("cycle %0d: case %s", cycle, name);
  endtask

  task automatic end_case(longint start);
    string result;
    result = $sformatf("case %s: %s, %0d errors, %0d cycles", case_name,
                       (error_count == case_errors_before) ? "PASS" : "FAIL", error_count - case_errors_before,
                       cycle - start);
    note(result);
    case_results.push_back(result);
    case_name = "bench";
  endtask

  function automatic bit status_bit(logic [31:0] status, int field);
    return status[field + link];
  endfunction

  // ------------------------------------------------------------------
  // Replay timer and ignored acknowledges

  // Flit 1 and its NAK are lost, and the far side's own flits keep
  // acknowledging flit 0 every 40 cycles.
  task automatic case_timer_ignored_ack();
    int ids [$];
    int first;
    int count;
    longint taken;
    longint start;
    logic [31:0] status;
    start = cycle;
    begin_case("timer_ignored_ack");
    bring_up();
    first = (highest + 1) & 255;
    script_auto_nak = 1;
    script_lose_nak = 1;
    script_ack_delay = 60;
    script_lose[(first + 1) & 255] = 1;
    for (int k = 0; k < 5; k++) begin
      ids.push_back(send_read());
      for (int guard = 0; guard < 60 && highest != ((first + k) & 255); guard++) begin
        @(negedge clk);
      end
      wait_cycles(6);
    end
    if (highest != ((first + 4) & 255)) begin
      error($sformatf("flits %0d to %0d did not leave one read each", first, (first + 4) & 255));
    end
    for (int guard = 0; guard < 200 && acked_upto != first; guard++) begin
      @(negedge clk);
    end
    if (acked_upto != first) begin
      error($sformatf("the acknowledge of flit %0d was not taken", first));
    end
    taken = last_restart;
    note($sformatf("flit %0d acknowledged at %0d, flit %0d and its NAK lost", first, taken, (first + 1) & 255));
    script_ack_delay = 2;
    script_traffic_period = 40;
    script_traffic_next = cycle + 40;
    count = timer_launch.size();
    while (timer_launch.size() == count && cycle <= taken + REPLAY_TIMEOUT + TIMER_LATE + 8) begin
      @(negedge clk);
    end
    if (timer_launch.size() == count) begin
      error($sformatf("no replay of flit %0d within %0d cycles of the last acknowledge taken (%0d), while the far side acknowledged flit %0d every 40 cycles",
                      (first + 1) & 255, REPLAY_TIMEOUT + TIMER_LATE, taken, first));
    end else if (timer_seq[count] != ((first + 1) & 255) || timer_launch[count] - taken < REPLAY_TIMEOUT - TIMER_EARLY) begin
      error($sformatf("the timer replayed flit %0d at %0d, expected flit %0d about %0d cycles after %0d",
                      timer_seq[count], timer_launch[count], (first + 1) & 255, REPLAY_TIMEOUT, taken));
    end else begin
      note($sformatf("flit %0d replayed %0d cycles after the last acknowledge taken", timer_seq[count],
                     timer_launch[count] - taken));
    end
    script_traffic_period = 0;
    wait_delivered(ids, 400, "reads behind the lost flit");
    read_status(status);
    if (!status_bit(status, 12)) begin
      error($sformatf("link_error is not set after a timer replay (STATUS %h)", status));
    end
    end_case(start);
  endtask

  // Flit N is lost, NAKed, and lost again in the replay, while the far side's
  // flits acknowledge flit N-1 every 40 cycles.
  task automatic case_timer_lost_replay();
    int ids [$];
    int lost;
    int count;
    int guard;
    longint taken;
    longint start;
    logic [31:0] status;
    start = cycle;
    begin_case("timer_lost_replay");
    bring_up();
    lost = (highest + 3) & 255;
    script_auto_nak = 1;
    script_nak_delay = 4;
    script_lose[lost] = 2;
    script_traffic_period = 40;
    script_traffic_next = cycle + 20;
    for (int k = 0; k < 120; k++) begin
      ids.push_back(send_read());
      wait_cycles(3);
    end
    guard = 0;
    while (script_naks == 0 && guard < 400) begin
      @(negedge clk);
      guard++;
    end
    if (script_naks == 0) begin
      error($sformatf("the far side never NAKed flit %0d", lost));
    end
    guard = 0;
    while (script_lose[lost] > 0 && guard < 400) begin
      @(negedge clk);
      guard++;
    end
    if (script_lose[lost] > 0) begin
      error($sformatf("flit %0d was not replayed after its NAK", lost));
    end
    taken = last_restart;
    note($sformatf("replayed flit %0d lost again, timer last restarted at %0d with %0d flits unacknowledged", lost,
                   taken, outstanding_count()));
    count = timer_launch.size();
    while (timer_launch.size() == count && cycle <= taken + REPLAY_TIMEOUT + TIMER_LATE + 8) begin
      @(negedge clk);
    end
    if (timer_launch.size() == count) begin
      error($sformatf("no replay of flit %0d within %0d cycles of the last acknowledge or NAK taken (%0d), while the far side acknowledged flit %0d every 40 cycles",
                      lost, REPLAY_TIMEOUT + TIMER_LATE, taken, (lost - 1) & 255));
    end else if (timer_seq[count] != lost) begin
      error($sformatf("the timer replayed flit %0d, expected flit %0d", timer_seq[count], lost));
    end else begin
      note($sformatf("flit %0d replayed %0d cycles after the NAK", lost, timer_launch[count] - taken));
    end
    wait_delivered(ids, 1500, "reads behind the twice lost flit");
    script_traffic_period = 0;
    read_status(status);
    if (!status_bit(status, 12)) begin
      error($sformatf("link_error is not set after a timer replay (STATUS %h)", status));
    end
    end_case(start);
  endtask

  // ------------------------------------------------------------------
  // Keep-alive after a lost credit return

  task automatic case_keepalive_credit();
    int id;
    int ids [$];
    int sent;
    int keepalive;
    int second;
    longint credit_edge;
    longint taken;
    longint start;
    start = cycle;
    begin_case("keepalive_credit");
    bring_up();
    ids.push_back(send_read());
    wait_delivered(ids, 200, "the read before the credit return");
    wait_idle_link(20, 200);

    // three VC0 slots freed here, and the control flit that returns them is lost
    credit_edge = cycle + 1;
    post(EVENT_REV_CREDIT, 3, credit_edge);
    sent = -1;
    for (int guard = 0; guard < OWED_LIMIT + 8 && sent < 0; guard++) begin
      @(negedge clk);
      for (int i = flits.size() - 1; i >= 0; i--) begin
        if (flits[i].beats == 4 && flits[i].kind == KIND_CONTROL_FLIT && flits[i].credit0 == rev_total0 &&
            flits[i].launch[3] > credit_edge) begin
          sent = i;
          break;
        end
      end
    end
    if (sent < 0) begin
      error($sformatf("no control flit carried the VC0 credit count %0d within %0d cycles", rev_total0, OWED_LIMIT));
      end_case(start);
      return;
    end

    // The far side sees a bad CRC and NAKs once, naming the next new flit.
    // Its own keep-alives then come every 1024 cycles, each a little ahead
    // of this side's timer, as acknowledges of a flit that is not outstanding.
    taken = flits[sent].launch[3] + 4;
    post(EVENT_NAK, (highest + 1) & 255, taken);
    post(EVENT_ACK, highest, taken + REPLAY_TIMEOUT - 24);
    post(EVENT_ACK, highest, taken + 2 * REPLAY_TIMEOUT - 24);
    note($sformatf("control flit with credit count %0d lost, NAK for the next new flit taken at %0d", rev_total0,
                   taken));
    keepalive = -1;
    while (keepalive < 0 && cycle <= taken + REPLAY_TIMEOUT + TIMER_LATE + 2) begin
      @(negedge clk);
      foreach (flits[i]) begin
        if (keepalive < 0 && flits[i].launch[0] > taken && flits[i].beats == 4) begin
          keepalive = i;
        end
      end
    end
    if (keepalive < 0) begin
      error($sformatf("no flit within %0d cycles of the NAK taken at %0d, so the credit count %0d was never resent",
                      REPLAY_TIMEOUT + TIMER_LATE, taken, rev_total0));
      end_case(start);
      return;
    end
    if (flits[keepalive].kind != KIND_CONTROL_FLIT || flits[keepalive].credit0 != rev_total0 ||
        flits[keepalive].credit1 != rev_total1) begin
      error($sformatf("the first flit after the NAK is a %s with credit counts %0d and %0d, expected a control flit with %0d and %0d",
                      flit_name(keepalive), flits[keepalive].credit0, flits[keepalive].credit1, rev_total0, rev_total1));
    end
    note($sformatf("keep-alive at %0d, %0d cycles after the NAK, credit count %0d", flits[keepalive].launch[0],
                   flits[keepalive].launch[0] - taken, flits[keepalive].credit0));

    // and the next one a timeout later, past the far side's second keep-alive
    second = -1;
    while (second < 0 && cycle <= flits[keepalive].launch[0] + REPLAY_TIMEOUT + TIMER_LATE + 2) begin
      @(negedge clk);
      foreach (flits[i]) begin
        if (second < 0 && i > keepalive && flits[i].beats == 4) begin
          second = i;
        end
      end
    end
    if (second < 0) begin
      error($sformatf("no keep-alive within %0d cycles of the one at %0d", REPLAY_TIMEOUT + TIMER_LATE,
                      flits[keepalive].launch[0]));
    end else if (flits[second].kind != KIND_CONTROL_FLIT || flits[second].credit0 != rev_total0) begin
      error($sformatf("the second keep-alive is a %s with VC0 credit count %0d", flit_name(second),
                      flits[second].credit0));
    end else begin
      note($sformatf("second keep-alive at %0d, %0d cycles later", flits[second].launch[0],
                     flits[second].launch[0] - flits[keepalive].launch[0]));
    end
    end_case(start);
  endtask

  // ------------------------------------------------------------------
  // Repeated acknowledge of this die's receiver

  task automatic expect_ack_field(int value, longint taken, string what);
    int found;
    found = -1;
    while (found < 0 && cycle <= taken + OWED_LIMIT + 4) begin
      @(negedge clk);
      foreach (flits[i]) begin
        if (found < 0 && flits[i].beats == 4 && flits[i].launch[0] > taken && flits[i].kind != KIND_INIT_FLIT &&
            flits[i].ack == value) begin
          found = i;
        end
      end
    end
    if (found < 0) begin
      error($sformatf("%s: no flit carried acknowledge %0d within %0d cycles of rx_rev_ack_valid at %0d", what, value,
                      OWED_LIMIT, taken));
    end else begin
      note($sformatf("%s: %s at %0d carries acknowledge %0d, %0d cycles after rx_rev_ack_valid", what,
                     flit_name(found), flits[found].launch[0], value, flits[found].launch[0] - taken));
    end
  endtask

  task automatic case_repeat_ack();
    longint taken;
    longint start;
    int value;
    start = cycle;
    begin_case("repeat_ack");
    bring_up();
    value = 37;
    taken = cycle + 1;
    post(EVENT_REV_ACK, value, taken);
    expect_ack_field(value, taken, "new acknowledge");

    // the same value again soon after, and again much later
    for (int pass = 0; pass < 2; pass++) begin
      wait_cycles((pass == 0) ? 10 : 200);
      taken = cycle + 1;
      post(EVENT_REV_ACK, value, taken);
      expect_ack_field(value, taken, "repeated acknowledge");
    end

    end_case(start);
  endtask

  // ------------------------------------------------------------------
  // NAK taken during a replay

  int nak_case_runs = 0;

  // Flits A to A+9 or more outstanding with their acknowledges held. lose
  // gives the first sending of which flits the far side loses (bit 0 is A).
  task automatic hold_flits(int lose, output int first);
    int ids [$];
    first = (highest + 1) & 255;
    script_hold_acks = 1;
    script_auto_nak = 0;
    for (int k = 0; k < 4; k++) begin
      if (lose[k]) begin
        script_lose[(first + k) & 255] = 1;
      end
    end
    for (int k = 0; k < 40; k++) begin
      ids.push_back(send_read());
    end
    for (int guard = 0; guard < 200 && request_queue.size() > 0; guard++) begin
      @(negedge clk);
    end
    wait_cycles(20);
    wait_idle_link(30, 300);
    if (outstanding_count() < 10) begin
      error($sformatf("only %0d flits outstanding from flit %0d, the case needs 10", outstanding_count(), first));
    end
  endtask

  task automatic release_flits(int limit);
    int guard;
    script_hold_acks = 0;
    guard = 0;
    while ((outstanding_count() != 0 || open_count != 0 || in_flit) && guard < limit) begin
      @(negedge clk);
      guard++;
    end
    if (outstanding_count() != 0 || open_count != 0) begin
      error($sformatf("%0d flits unacknowledged and %0d reads open after the replay", outstanding_count(), open_count));
      sb_report_open(4);
    end
    foreach (nak_checks[i]) begin
      if (nak_checks[i].open) begin
        error($sformatf("the flit named by the NAK taken at %0d never left", nak_checks[i].taken));
        nak_checks[i].open = 0;
      end
    end
    wait_cycles(8);
  endtask

  // the first data flit whose beat 0 left after moment
  task automatic wait_flit_after(longint moment, int limit, output int index);
    int guard;
    index = -1;
    guard = 0;
    while (index < 0 && guard < limit) begin
      foreach (flits[i]) begin
        if (index < 0 && flits[i].launch[0] > moment && flits[i].kind == KIND_DATA_FLIT) begin
          index = i;
        end
      end
      if (index < 0) begin
        @(negedge clk);
        guard++;
      end
    end
  endtask

  // NAK for A on an idle link, A+1 lost in the replay, and its NAK taken at
  // the edge that launches beat b of A+2
  task automatic case_nak_replay_beat();
    int first;
    int replay;
    longint taken;
    longint start;
    start = cycle;
    begin_case("nak_replay_beat");
    bring_up();
    nak_case_runs++;
    for (int b = 0; b < 4; b++) begin
      hold_flits(4'b0001, first);
      taken = cycle + 2;
      post_nak(first, taken, 0, PROGRESS_NONE, 0, "link idle");
      script_lose[(first + 1) & 255] = 1;
      wait_flit_after(taken, NAK_WAIT, replay);
      if (replay < 0 || flits[replay].seq != first) begin
        error($sformatf("no replay of flit %0d after its NAK", first));
        release_flits(600);
        continue;
      end
      taken = flits[replay].launch[0] + 8 + b;
      post_nak((first + 1) & 255, taken, 1, (first + 2) & 255, b,
               $sformatf("during the replay, beat %0d of flit %0d", b, (first + 2) & 255));
      release_flits(600);
    end
    end_case(start);
  endtask

  // NAK taken around the edge at which the replay timer expires
  task automatic case_nak_after_timer();
    int first;
    int count;
    longint reference;
    longint expected;
    longint start;
    int delay;
    start = cycle;
    begin_case("nak_after_timer");
    bring_up();
    nak_case_runs++;

    // calibration: the timer alone, with flit A+1 lost and its NAK lost
    hold_flits(4'b0010, first);
    reference = last_restart;
    count = timer_launch.size();
    while (timer_launch.size() == count && cycle <= reference + REPLAY_TIMEOUT + TIMER_LATE + 8) begin
      @(negedge clk);
    end
    if (timer_launch.size() == count) begin
      error($sformatf("no timer replay within %0d cycles of the timer's restart at %0d", REPLAY_TIMEOUT + TIMER_LATE,
                      reference));
      release_flits(600);
      end_case(start);
      return;
    end
    delay = int'(timer_launch[count] - reference);
    note($sformatf("the timer replay of flit %0d left %0d cycles after the timer's restart", timer_seq[count], delay));
    release_flits(600);

    // The same again, with the NAK for A+1 taken from 7 cycles before to 1
    // cycle after the edge at which the timer's first beat would leave.
    for (int offset = -7; offset <= 1; offset++) begin
      hold_flits(4'b0010, first);
      reference = last_restart;
      expected = reference + delay;
      post_nak((first + 1) & 255, expected + offset, 1, PROGRESS_ANY, 0,
               $sformatf("%0d cycles from the timer replay's first beat", offset));
      while (cycle <= expected + offset + NAK_WAIT) begin
        @(negedge clk);
      end
      release_flits(600);
    end
    end_case(start);
  endtask

  // A first NAK for A starts a replay, the PHY goes down for five edges at
  // some point from just after it to the middle of the replay, and a NAK for
  // A+1 is taken while the PHY is down.
  task automatic case_nak_phy_pause();
    int first;
    int between;
    int progress;
    int beat;
    longint taken;
    longint down;
    longint start;
    start = cycle;
    begin_case("nak_phy_pause");
    bring_up();
    nak_case_runs++;
    between = 0;
    for (int offset = 1; offset <= 14; offset++) begin
      for (int late = 0; late <= 4; late++) begin
        hold_flits(4'b0010, first);
        taken = cycle + 2;
        post_nak(first, taken, 0, PROGRESS_ANY, 0, "first NAK, link idle");
        down = taken + offset;
        post(EVENT_PHY, 0, down);
        post(EVENT_PHY, 1, down + 5);
        post_nak((first + 1) & 255, down + late, 1, PROGRESS_ANY, 0,
                 $sformatf("PHY down from %0d to %0d, first NAK at %0d", down, down + 4, taken));
        while (cycle <= down + 5 + NAK_WAIT) begin
          @(negedge clk);
        end
        progress_at(down + late, 0, progress, beat);
        if (progress < 0 || flits[progress].launch[0] <= taken) begin
          between++;
        end
        release_flits(600);
      end
    end
    if (between == 0) begin
      error("bench: no NAK during a PHY pause met the link between two flits");
    end
    end_case(start);
  endtask

  // a second NAK, naming a later flit, 1 or 2 cycles after a first
  task automatic case_nak_second();
    int first;
    longint taken;
    longint start;
    start = cycle;
    begin_case("nak_second");
    bring_up();
    nak_case_runs++;
    for (int gap = 1; gap <= 2; gap++) begin
      hold_flits(4'b0010, first);
      taken = cycle + 2;
      post_nak(first, taken, 0, PROGRESS_ANY, 0, "first NAK");
      post_nak((first + 1) & 255, taken + gap, 1, PROGRESS_ANY, 0, $sformatf("%0d cycles after a first NAK", gap));
      while (cycle <= taken + gap + NAK_WAIT) begin
        @(negedge clk);
      end
      release_flits(600);
    end
    end_case(start);
  endtask

  // ------------------------------------------------------------------
  // LINK_EN cleared during a flit

  task automatic case_enable_mid_flit();
    int ids [$];
    int first_index;
    int progress;
    int beat;
    int launched;
    int waiting;
    int guard;
    int lag_low;
    int lag_high;
    bit [4:0] positions;
    longint moment;
    longint last_beat;
    longint start;
    logic [31:0] status;
    start = cycle;
    begin_case("enable_mid_flit");
    bring_up();
    positions = 5'd0;
    lag_low = 0;
    lag_high = 1000;
    for (int offset = 3; offset <= 10; offset++) begin
      ids.delete();

      // reads beyond the link credits wait in the partition, and the hub empties
      script_hold_vc0 = 1;
      for (int k = 0; k < 100; k++) begin
        ids.push_back(send_read());
      end
      guard = 0;
      while (request_queue.size() > 0 && guard < 400) begin
        @(negedge clk);
        guard++;
      end
      wait_idle_link(30, 300);
      guard = 0;
      do begin
        read_status(status);
        guard++;
      end while (!status[0] && guard < 50);
      if (!status[0]) begin
        error($sformatf("STATUS.idle did not read 1 with only reads in the partition (%h)", status));
      end
      launched = 0;
      foreach (ids[i]) begin
        if (req_state[ids[i]] >= REQ_DELIVERED) begin
          launched++;
        end
      end
      if (launched > 80) begin
        error($sformatf("only %0d reads wait in the partition", 100 - launched));
      end

      // credits return, flits go out, and LINK_EN is cleared in the stream
      first_index = flits.size();
      script_hold_vc0 = 0;
      guard = 0;
      while (flits.size() == first_index && guard < 60) begin
        @(negedge clk);
        guard++;
      end
      if (flits.size() == first_index) begin
        error("no flit left after the credits came back");
        break;
      end
      moment = flits[first_index].launch[0] + offset;
      set_enable(0, moment);
      moment = enable_edge;
      wait_cycles(40);

      progress_at(moment, first_index, progress, beat);
      last_beat = flits[$].launch[flits[$].beats - 1];
      if (progress >= 0) begin
        positions[beat] = 1'b1;
      end else begin
        positions[4] = 1'b1;
      end
      if (in_flit) begin
        error($sformatf("%s stopped after %0d beats when LINK_EN was cleared at %0d", flit_name(flits.size() - 1),
                        flits[$].beats, moment));
      end
      if (progress >= 0) begin
        note($sformatf("LINK_EN cleared at E1 %0d with beat %0d of %s, last beat at %0d, %0d flits after it", moment,
                       beat, flit_name(progress), last_beat, flits.size() - 1 - progress));
      end else begin
        note($sformatf("LINK_EN cleared at E1 %0d between flits, last beat at %0d", moment, last_beat));
      end

      // The partition first samples the enable low at an edge some fixed
      // number of cycles after E1, which the specification does not give. A
      // flit that started after E1 puts that edge no earlier than its beat
      // 0, and a stream that stopped with reads still waiting puts it no
      // later than the cycle after the last beat.
      if (flits[$].launch[0] > moment && int'(flits[$].launch[0] - moment) > lag_low) begin
        lag_low = int'(flits[$].launch[0] - moment);
      end
      waiting = 0;
      foreach (ids[i]) begin
        if (req_state[ids[i]] < REQ_DELIVERED) begin
          waiting++;
        end
      end
      if (waiting > 0 && int'(last_beat + 1 - moment) < lag_high) begin
        lag_high = int'(last_beat + 1 - moment);
      end
      set_enable(1);
      wait_delivered(ids, 800, "reads after LINK_EN was set again");
    end
    if (lag_low > lag_high) begin
      error($sformatf("a flit started %0d cycles after E1 of a LINK_EN clear, but another stream stopped %0d cycles after E1",
                      lag_low, lag_high));
    end else begin
      note($sformatf("the enable is first sampled low %0d to %0d cycles after E1", lag_low, lag_high));
    end
    if (positions[3:0] != 4'b1111) begin
      error($sformatf("bench: LINK_EN was not cleared at every beat position of a flit (%b)", positions));
    end
    end_case(start);
  endtask

  // ------------------------------------------------------------------
  // Link restart against the far die

  int restart_runs = 0;
  int restart_failed_runs = 0;

  // One restart after rst_n of both dies. delay is the far die's enable
  // edge minus E1 of this die's LINK_EN write. near_lost and far_lost give
  // the init flits, counted from 1, that the channel corrupts.
  task automatic restart_run(int delay, int channel, int near_lost, bit near_answer_lost, int far_lost,
                             bit far_answer_lost, bit stale, bit verbose);
    int ids [$];
    int errors_before;
    string setting;
    longint reference;
    longint later;
    longint done_edge;
    bit done;
    logic [31:0] status;
    reset_both();
    mode = MODE_RESTART;
    channel_delay = channel;
    lose_near_init = near_lost;
    lose_near_answer = near_answer_lost;
    lose_far_init = far_lost;
    lose_far_answer = far_answer_lost;
    errors_before = error_count;
    program_map();

    // requests wait at dispatch for the link
    for (int k = 0; k < 8; k++) begin
      ids.push_back(send_read());
    end
    if (delay >= 0) begin
      reference = cycle + 16;
      far_enable_edge = reference + delay;
    end else begin
      far_enable_edge = cycle + 16;
      reference = far_enable_edge - delay;
    end
    // The partition must not end its restart on these while it is
    // disabled. A receiver that follows the specification gives none of
    // them before this side's first init flit, so they stand for sideband
    // left over from before rst_n.
    if (stale) begin
      post(EVENT_INIT_ACK, 0, far_enable_edge + 20);
      post(EVENT_ACK, 0, far_enable_edge + 30);
      post(EVENT_NAK, 0, far_enable_edge + 40);
    end
    set_enable(1, reference);
    if (enable_edge != reference) begin
      error($sformatf("bench: LINK_EN written at %0d instead of %0d", enable_edge, reference));
    end
    later = (reference > far_enable_edge) ? reference : far_enable_edge;

    done = 0;
    done_edge = 0;
    while (cycle <= later + RESTART_DEADLINE) begin
      @(negedge clk);
      if (!done && open_count == 0 && request_queue.size() == 0 && far_restart_done &&
          far_acked == FAR_DATA_FLITS - 1 && far_credit_taken && far_credit_seen0 == (here_freed & 255)) begin
        done = 1;
        done_edge = cycle;
      end
      if (done && cycle > done_edge + 64) begin
        break;
      end
    end
    if (!done) begin
      if (!far_seen_init) begin
        error("the far side never received a good init flit of this side");
      end
      if (!far_restart_done) begin
        error($sformatf("the far side was still in its restart %0d cycles after the later enable",
                        RESTART_DEADLINE));
      end
      if (!restart_over) begin
        error($sformatf("no answer, acknowledge or NAK reached this side with its link enabled within %0d cycles",
                        RESTART_DEADLINE));
      end
      if (open_count != 0 || request_queue.size() != 0) begin
        error($sformatf("%0d of the 8 reads never reached the far side", open_count + request_queue.size()));
      end
      if (far_acked != FAR_DATA_FLITS - 1) begin
        error($sformatf("this side acknowledged the far side's data flits up to %0d, not %0d", far_acked,
                        FAR_DATA_FLITS - 1));
      end
      if (!far_credit_taken || far_credit_seen0 != (here_freed & 255)) begin
        error($sformatf("this side returned VC0 credit count %0d, its receiver freed %0d", far_credit_seen0,
                        here_freed));
      end
    end
    read_status(status);
    if (!status_bit(status, 4)) begin
      error($sformatf("STATUS shows the link down after the restart (%h)", status));
    end
    restart_runs++;
    if (error_count != errors_before) begin
      restart_failed_runs++;
    end
    if (verbose || error_count != errors_before) begin
      setting = $sformatf("link %0d, far enable %0d cycles after this side's, channel %0d", link, delay, channel);
      if (near_lost != 0 || near_answer_lost) begin
        setting = {setting, $sformatf(", init flits corrupted here %0b", near_lost)};
        if (near_answer_lost) begin
          setting = {setting, " and the first answer"};
        end
      end
      if (far_lost != 0 || far_answer_lost) begin
        setting = {setting, $sformatf(", init flits corrupted at the far side %0b", far_lost)};
        if (far_answer_lost) begin
          setting = {setting, " and the first answer"};
        end
      end
      if (stale) begin
        setting = {setting, ", stale sideband while disabled"};
      end
      if (error_count == errors_before) begin
        setting = {setting, ": both restarts ended"};
      end else begin
        setting = {setting, ": FAILED"};
      end
      $display("cycle %0d: restart, %s", cycle, setting);
      $display("  this side: %0d init flits (%0d cut short, %0d corrupted), restart over at %0d, %0d data flits",
               init_sent, init_cut, near_corrupted, restart_end, highest == 255 ? 0 : highest + 1);
      $display("  far side: %0d init flits (%0d corrupted), restart over at %0d, %0d answers taken here",
               far_init_sent, far_corrupted, far_restart_edge, here_init_acks);
    end
  endtask

  task automatic case_restart_far_first();
    longint start;
    start = cycle;
    begin_case("restart_far_first");
    restart_run(-100, 4, 0, 0, 0, 0, 0, 1);
    restart_run(-100, 4, 0, 0, 0, 0, 1, 1);
    end_case(start);
  endtask

  task automatic case_restart_far_first_lost();
    longint start;
    start = cycle;
    begin_case("restart_far_first_lost");
    restart_run(-100, 4, 32'b10, 0, 0, 0, 0, 1);
    end_case(start);
  endtask

  task automatic case_restart_together();
    longint start;
    start = cycle;
    begin_case("restart_together");
    for (int delay = -3; delay <= 3; delay++) begin
      restart_run(delay, 1, 32'b10, 0, 0, 0, 0, 1);
    end
    end_case(start);
  endtask

  task automatic case_restart_delay_sweep();
    int delays [$] = '{-400, -300, -200, -150, -100, -64, -33, -16, -9, -8, -7, -6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5,
                      6, 7, 8, 9, 16, 33, 64, 100, 150, 200, 300, 400};
    int channels [$] = '{1, 9};
    longint start;
    start = cycle;
    begin_case("restart_delay_sweep");
    restart_runs = 0;
    restart_failed_runs = 0;
    foreach (channels[c]) begin
      foreach (delays[d]) begin
        restart_run(delays[d], channels[c], 0, 0, 0, 0, 0, 0);
      end
    end
    $display("restart delay sweep: %0d runs, %0d failed", restart_runs, restart_failed_runs);
    end_case(start);
  endtask

  task automatic case_restart_loss_sweep();
    int near_sets [$] = '{32'b0, 32'b10, 32'b100, 32'b110, 32'b1110, 32'b0};
    bit near_answer [$] = '{0, 0, 0, 0, 0, 1};
    int far_sets [$] = '{32'b0, 32'b10, 32'b100, 32'b110, 32'b0};
    bit far_answer [$] = '{0, 0, 0, 0, 1};
    int delays [$] = '{-100, -1, 0, 1, 100};
    longint start;
    start = cycle;
    begin_case("restart_loss_sweep");
    restart_runs = 0;
    restart_failed_runs = 0;
    foreach (delays[d]) begin
      foreach (near_sets[n]) begin
        foreach (far_sets[f]) begin
          restart_run(delays[d], 2, near_sets[n], near_answer[n], far_sets[f], far_answer[f], 0, 0);
        end
      end
    end
    $display("restart loss sweep: %0d runs, %0d failed", restart_runs, restart_failed_runs);
    end_case(start);
  endtask

  // the restart on each link in turn, the far die enabled first with stale
  // sideband, then 100 cycles after this side
  task automatic case_restart_every_link();
    int home;
    longint start;
    start = cycle;
    begin_case("restart_every_link");
    home = link;
    for (int n = 0; n < 4; n++) begin
      next_link = n;
      restart_run(-100, 4, 0, 0, 0, 0, 1, 1);
      restart_run(100, 4, 0, 0, 0, 0, 0, 1);
    end
    next_link = home;
    end_case(start);
  endtask

  // ------------------------------------------------------------------
  // rst_n in mid-traffic with fields owed

  // Flits are outstanding, and an acknowledge, a NAK request and credits of
  // this die's receiver wait behind a PHY that is down when rst_n comes. After
  // the restart only the NAK for the scripted far side's init flit is owed.
  task automatic case_reset_owed();
    int ids [$];
    int guard;
    int control;
    longint start;
    start = cycle;
    begin_case("reset_owed");
    bring_up();
    script_hold_acks = 1;
    for (int k = 0; k < 40; k++) begin
      ids.push_back(send_read());
    end
    guard = 0;
    while (outstanding_count() < 4 && guard < 200) begin
      @(negedge clk);
      guard++;
    end
    if (outstanding_count() < 4) begin
      error($sformatf("only %0d flits outstanding before rst_n", outstanding_count()));
    end
    post(EVENT_PHY, 0, cycle + 1);
    post(EVENT_REV_ACK, 9, cycle + 4);
    post(EVENT_REV_NAK, 0, cycle + 4);
    post(EVENT_REV_CREDIT, 3 + 8 * 2, cycle + 4);
    wait_cycles(10);
    note($sformatf("rst_n with %0d flits outstanding, and acknowledge 9, a NAK and credits 3 and 2 owed",
                   outstanding_count()));

    reset_both();
    mode = MODE_SCRIPT;
    program_map();
    set_enable(1);
    guard = 0;
    while (!restart_over && guard < 300) begin
      @(negedge clk);
      guard++;
    end
    if (!restart_over) begin
      error("the link restart did not end");
      end_case(start);
      return;
    end
    wait_cycles(200);

    // nothing freed here since rst_n
    control = 0;
    foreach (flits[i]) begin
      if (flits[i].beats == 4 && (flits[i].credit0 != 0 || flits[i].credit1 != 0)) begin
        error($sformatf("%s at %0d carries credit counts %0d and %0d, with none freed since rst_n", flit_name(i),
                        flits[i].launch[0], flits[i].credit0, flits[i].credit1));
      end
      if (flits[i].kind == KIND_CONTROL_FLIT) begin
        control++;
      end
    end
    note($sformatf("%0d init flits, the restart over at %0d, then %0d control flits in 200 cycles", init_sent,
                   restart_end, control));

    ids.delete();
    for (int k = 0; k < 4; k++) begin
      ids.push_back(send_read());
    end
    wait_delivered(ids, 300, "reads after rst_n");
    wait_cycles(100);
    end_case(start);
  endtask

  // ------------------------------------------------------------------

  function automatic bit selected(string name, string group);
    return test_name == "all" || test_name == name || test_name == group;
  endfunction

  initial begin
    bit known;
    sb_init();
    crc_init();
    void'($value$plusargs("test=%s", test_name));
    if (!crc_self_test()) begin
      error("bench CRC does not give the standard check value");
    end
    link_view_clear();
    script_defaults();
    restart_model_clear();

    // power-on reset of both domains
    repeat (6) @(posedge clk);
    checks_armed = 1;
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    hresetn <= 1'b1;
    repeat (4) @(posedge clk);

    known = 0;
    if (selected("timer_ignored_ack", "timer")) begin
      case_timer_ignored_ack();
      known = 1;
    end
    if (selected("timer_lost_replay", "timer")) begin
      case_timer_lost_replay();
      known = 1;
    end
    if (selected("keepalive_credit", "keepalive_credit")) begin
      case_keepalive_credit();
      known = 1;
    end
    if (selected("repeat_ack", "repeat_ack")) begin
      case_repeat_ack();
      known = 1;
    end
    if (selected("nak_replay_beat", "nak_in_replay")) begin
      case_nak_replay_beat();
      known = 1;
    end
    if (selected("nak_after_timer", "nak_in_replay")) begin
      case_nak_after_timer();
      known = 1;
    end
    if (selected("nak_phy_pause", "nak_in_replay")) begin
      case_nak_phy_pause();
      known = 1;
    end
    if (selected("nak_second", "nak_in_replay")) begin
      case_nak_second();
      known = 1;
    end
    if (selected("enable_mid_flit", "enable_mid_flit")) begin
      case_enable_mid_flit();
      known = 1;
    end
    if (selected("restart_far_first", "restart")) begin
      case_restart_far_first();
      known = 1;
    end
    if (selected("restart_far_first_lost", "restart")) begin
      case_restart_far_first_lost();
      known = 1;
    end
    if (selected("restart_together", "restart")) begin
      case_restart_together();
      known = 1;
    end
    if (selected("restart_delay_sweep", "restart")) begin
      case_restart_delay_sweep();
      known = 1;
    end
    if (selected("restart_loss_sweep", "restart")) begin
      case_restart_loss_sweep();
      known = 1;
    end
    if (selected("restart_every_link", "restart")) begin
      case_restart_every_link();
      known = 1;
    end
    if (selected("reset_owed", "reset_owed")) begin
      case_reset_owed();
      known = 1;
    end
    if (!known) begin
      error($sformatf("unknown case %s", test_name));
    end

    if (nak_case_runs > 0) begin
      if (nak_figure_count == 0) begin
        error("no NAK during a replay was measured");
      end
      $display("FIGURE nak_replay_in_replay_cycles %0d", nak_figure_worst);
      if (nak_figure_worst > NAK_REPLAY_LIMIT) begin
        error($sformatf("NAK during a replay to the named flit's first beat %0d cycles, over the limit of %0d",
                        nak_figure_worst, NAK_REPLAY_LIMIT));
      end
    end
    foreach (case_results[i]) begin
      $display("%s", case_results[i]);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
