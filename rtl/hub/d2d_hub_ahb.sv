// AHB-Lite slave for the map, MAP_HIGH, LINK_EN and STATUS.
// Every map SRAM pin comes from a register of this slave. A map read keeps
// its index from the address phase, reads the SRAM on the next edge and
// registers the entry one edge later, so it has two wait states. A map write
// registers hwdata at the end of its one wait state and writes the SRAM on
// the edge that ends its data phase. Only the transfer state belongs to
// hresetn, and while rst_n is asserted every access gets an ERROR.
module d2d_hub_ahb
  import d2d_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hresetn,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  // NONSEQ and SEQ are told apart by bit 0 alone, which the slave ignores
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // map SRAM
  output logic         map_read,
  output logic [7:0]   map_read_index,
  output logic         map_write,
  output logic [7:0]   map_write_index,
  output logic [33:0]  map_write_data,
  input  logic [33:0]  map_read_data,

  // registers
  output logic [3:0]   link_enable,
  input  logic         idle,
  input  logic         no_link_set,
  input  logic [3:0]   link_up,
  input  logic [3:0]   replay_active,
  input  logic [3:0]   link_error
);

  logic        start;
  logic        refuse;
  logic        to_map;
  logic        waiting;
  logic        read_capture;
  logic        write_request;
  logic [7:0]  map_index_q;
  logic [31:0] map_data_q;
  logic [1:0]  map_high;
  logic [1:0]  map_high_next;
  logic [3:0]  link_enable_next;
  logic        no_link;
  logic        no_link_next;
  logic [2:0]  write_select;
  logic [2:0]  register_select;
  logic [31:0] read_value;

  // address phase
  assign start = hresetn & ahb_hsel & ahb_hready & ahb_htrans[1];
  assign refuse = !rst_n | (ahb_hsize != 3'd2);
  assign to_map = ahb_haddr[11:10] == 2'b00;

  always_comb begin
    register_select[0] = ahb_haddr == REG_MAP_HIGH;
    register_select[1] = ahb_haddr == REG_LINK_ENABLE;
    register_select[2] = ahb_haddr == REG_STATUS;
  end

  // transfer state
  // A map read waits two cycles (map_read, then read_capture) and a map
  // write or an ERROR one. map_write follows a map write's wait state, in
  // the last cycle of its data phase.
  always_ff @(posedge clk) begin
    if (!hresetn) begin
      waiting <= 1'b0;
      map_read <= 1'b0;
      read_capture <= 1'b0;
      write_request <= 1'b0;
      map_write <= 1'b0;
      ahb_hresp <= 1'b0;
      write_select <= 3'b000;
    end else if (waiting) begin
      waiting <= map_read;
      map_read <= 1'b0;
      read_capture <= map_read;
      write_request <= 1'b0;
      map_write <= write_request;
      write_select <= 3'b000;
    end else begin
      waiting <= start & (refuse | to_map);
      map_read <= start & !refuse & to_map & !ahb_hwrite;
      read_capture <= 1'b0;
      write_request <= start & !refuse & to_map & ahb_hwrite;
      map_write <= 1'b0;
      ahb_hresp <= start & refuse;
      write_select <= (start & !refuse & ahb_hwrite) ? register_select : 3'b000;
    end
  end

  assign ahb_hreadyout = !waiting;

  // map SRAM port
  // hwdata is registered on every edge, and the SRAM writes the value taken
  // at the end of a map write's wait state. MAP_HIGH cannot change between
  // that edge and the SRAM write, so it goes to the SRAM from its own register.
  always_ff @(posedge clk) begin
    if (start) begin
      map_index_q <= ahb_haddr[9:2];
    end
  end

  always_ff @(posedge clk) begin
    map_data_q <= ahb_hwdata;
  end

  assign map_read_index = map_index_q;
  assign map_write_index = map_index_q;
  assign map_write_data = {map_high, map_data_q};

  // registers, with the write of the data phase that ends on this edge
  assign map_high_next = write_select[0] ? ahb_hwdata[1:0] : map_high;
  assign link_enable_next = write_select[1] ? ahb_hwdata[3:0] : link_enable;
  assign no_link_next = no_link_set | (no_link & !(write_select[2] & ahb_hwdata[1]));

  // MAP_HIGH is reset by neither reset, as the map itself. A map read that
  // sees hresetn in a wait state leaves it unchanged.
  always_ff @(posedge clk) begin
    if (read_capture && hresetn) begin
      map_high <= map_read_data[33:32];
    end else begin
      map_high <= map_high_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_enable <= 4'b0000;
      no_link <= 1'b0;
    end else begin
      link_enable <= link_enable_next;
      no_link <= no_link_next;
    end
  end

  // read data, registered so that hrdata leaves from a flip-flop
  always_comb begin
    read_value = 32'd0;
    if (register_select[0]) begin
      read_value = {30'd0, map_high_next};
    end
    if (register_select[1]) begin
      read_value = {28'd0, link_enable_next};
    end
    if (register_select[2]) begin
      read_value = {16'd0, link_error, replay_active, link_up, 2'b00, no_link_next, idle};
    end
  end

  always_ff @(posedge clk) begin
    if (!hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (read_capture) begin
      ahb_hrdata <= map_read_data[31:0];
    end else if (start && !refuse && !ahb_hwrite && !waiting) begin
      ahb_hrdata <= read_value;
    end else begin
      ahb_hrdata <= 32'd0;
    end
  end

endmodule
