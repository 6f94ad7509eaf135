// Arjuno-RDS top level
module rds_top
  import rds_pkg::*;
(
  // clocks and resets
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  // configuration ring
  input  logic                  ring_in_valid,
  input  logic [15:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [15:0]           ring_out_data,

  // layer-1 links
  input  logic                  rx0_valid,
  input  logic [33:0]           rx0_data,
  input  logic                  rx1_valid,
  input  logic [33:0]           rx1_data,
  input  logic                  rx2_valid,
  input  logic [33:0]           rx2_data,
  input  logic                  rx3_valid,
  input  logic [33:0]           rx3_data,
  input  logic                  rx4_valid,
  input  logic [33:0]           rx4_data,
  input  logic                  rx5_valid,
  input  logic [33:0]           rx5_data,
  input  logic                  rx6_valid,
  input  logic [33:0]           rx6_data,
  input  logic                  rx7_valid,
  input  logic [33:0]           rx7_data,
  input  logic                  rx8_valid,
  input  logic [33:0]           rx8_data,
  input  logic                  rx9_valid,
  input  logic [33:0]           rx9_data,
  input  logic                  rx10_valid,
  input  logic [33:0]           rx10_data,
  input  logic                  rx11_valid,
  input  logic [33:0]           rx11_data,

  // output links
  output logic                  tx0_valid,
  output logic [65:0]           tx0_data,
  output logic                  tx1_valid,
  output logic [65:0]           tx1_data,

  // scan
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [8:0]            scan_in,
  output logic [8:0]            scan_out
);

  logic core_sync_rst_n;

  // receivers
  logic [LINKS-1:0]    link_mask;
  logic [LINKS-1:0]    header_seen;
  logic [12*LINKS-1:0] header_event;
  logic [LINKS-1:0]    lnk_valid;
  logic [32*LINKS-1:0] lnk_object;
  logic [LINKS-1:0]    lnk_verdict;
  logic [LINKS-1:0]    drop_valid;
  logic [3*LINKS-1:0]  drop_cause;

  // event timer
  logic                locked;
  logic                apply_pending;
  logic                relock;
  logic                apply_request;
  logic [PARTS-1:0]    window_first;
  logic [PARTS-1:0]    window_last;
  logic [PARTS-1:0]    window_early;
  logic [12*PARTS-1:0] window_event;
  logic [PARTS-1:0]    evt_window;
  logic [2*PARTS-1:0]  evt_slot;
  logic [PARTS-1:0]    evt_apply;
  logic [PARTS-1:0]    evt_read;
  logic [2*PARTS-1:0]  evt_read_slot;
  logic [PARTS-1:0]    lnk_end;
  logic [2*PARTS-1:0]  lnk_end_slot;
  logic [11:0]         record_event;
  logic [LINKS-1:0]    record_flags;

  // register chain, from the bridge and out of each node
  logic                chain_valid [PARTS+2];
  logic                chain_write [PARTS+2];
  logic [11:0]         chain_address [PARTS+2];
  logic [15:0]         chain_data [PARTS+2];
  logic [1:0]          chain_status [PARTS+2];
  logic                return_valid;
  logic                return_write;
  logic [11:0]         return_address;
  logic [15:0]         return_data;
  logic [1:0]          return_status;

  // partition results
  logic [PARTS-1:0]    res_valid;
  logic [32*PARTS-1:0] res_word;
  logic [4*PARTS-1:0]  res_rank;
  logic [2*PARTS-1:0]  res_slot;

  // output order
  logic                out_header;
  logic [1:0]          out_slot;
  logic                out_valid;
  logic [127:0]        out_data;

  // scan chains through the partitions: each partition's scan outputs
  logic [7:0]          scan_chain [PARTS];
  logic [7:0]          scan_head;

  // synchronise the core reset
  rds_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(core_sync_rst_n)
  );

  // link receivers, each timed by its partition's copy of the window
  rds_link_rx #(
    .LINK(0)
  ) u_rx0 (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .rx_valid(rx0_valid),
    .rx_data(rx0_data),
    .link_mask(link_mask[0]),
    .window_first(window_first[0]),
    .window_last(window_last[0]),
    .window_early(window_early[0]),
    .window_event(window_event[11:0]),
    .header_seen(header_seen[0]),
    .header_event(header_event[11:0]),
    .lnk_valid(lnk_valid[0]),
    .lnk_object(lnk_object[31:0]),
    .lnk_verdict(lnk_verdict[0]),
    .drop_valid(drop_valid[0]),
    .drop_cause(drop_cause[2:0])
  );

  rds_link_rx #(
    .LINK(1)
  ) u_rx1 (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .rx_valid(rx1_valid),
    .rx_data(rx1_data),
    .link_mask(link_mask[1]),
    .window_first(window_first[0]),
    .window_last(window_last[0]),
    .window_early(window_early[0]),
    .window_event(window_event[11:0]),
    .header_seen(header_seen[1]),
    .header_event(header_event[23:12]),
    .lnk_valid(lnk_valid[1]),
    .lnk_object(lnk_object[63:32]),
    .lnk_verdict(lnk_verdict[1]),
    .drop_valid(drop_valid[1]),
    .drop_cause(drop_cause[5:3])
  );

  rds_link_rx #(
    .LINK(2)
  ) u_rx2 (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .rx_valid(rx2_valid),
    .rx_data(rx2_data),
    .link_mask(link_mask[2]),
    .window_first(window_first[0]),
    .window_last(window_last[0]),
    .window_early(window_early[0]),
    .window_event(window_event[11:0]),
    .header_seen(header_seen[2]),
    .header_event(header_event[35:24]),
    .lnk_valid(lnk_valid[2]),
    .lnk_object(lnk_object[95:64]),
    .lnk_verdict(lnk_verdict[2]),
    .drop_valid(drop_valid[2]),
    .drop_cause(drop_cause[8:6])
  );

  rds_link_rx #(
    .LINK(3)
  ) u_rx3 (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .rx_valid(rx3_valid),
    .rx_data(rx3_data),
    .link_mask(link_mask[3]),
    .window_first(window_first[1]),
    .window_last(window_last[1]),
    .window_early(window_early[1]),
    .window_event(window_event[23:12]),
    .header_seen(header_seen[3]),
    .header_event(header_event[47:36]),
    .lnk_valid(lnk_valid[3]),
    .lnk_object(lnk_object[127:96]),
    .lnk_verdict(lnk_verdict[3]),
    .drop_valid(drop_valid[3]),
    .drop_cause(drop_cause[11:9])
  );

  rds_link_rx #(
    .LINK(4)
  ) u_rx4 (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .rx_valid(rx4_valid),
    .rx_data(rx4_data),
    .link_mask(link_mask[4]),
    .window_first(window_first[1]),
    .window_last(window_last[1]),
    .window_early(window_early[1]),
    .window_event(window_event[23:12]),
    .header_seen(header_seen[4]),
    .header_event(header_event[59:48]),
    .lnk_valid(lnk_valid[4]),
    .lnk_object(lnk_object[159:128]),
    .lnk_verdict(lnk_verdict[4]),
    .drop_valid(drop_valid[4]),
    .drop_cause(drop_cause[14:12])
  );

  rds_link_rx #(
    .LINK(5)
  ) u_rx5 (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .rx_valid(rx5_valid),
    .rx_data(rx5_data),
    .link_mask(link_mask[5]),
    .window_first(window_first[1]),
    .window_last(window_last[1]),
    .window_early(window_early[1]),
    .window_event(window_event[23:12]),
    .header_seen(header_seen[5]),
    .header_event(header_event[71:60]),
    .lnk_valid(lnk_valid[5]),
    .lnk_object(lnk_object[191:160]),
    .lnk_verdict(lnk_verdict[5]),
    .drop_valid(drop_valid[5]),
    .drop_cause(drop_cause[17:15])
  );

  rds_link_rx #(
    .LINK(6)
  ) u_rx6 (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .rx_valid(rx6_valid),
    .rx_data(rx6_data),
    .link_mask(link_mask[6]),
    .window_first(window_first[2]),
    .window_last(window_last[2]),
    .window_early(window_early[2]),
    .window_event(window_event[35:24]),
    .header_seen(header_seen[6]),
    .header_event(header_event[83:72]),
    .lnk_valid(lnk_valid[6]),
    .lnk_object(lnk_object[223:192]),
    .lnk_verdict(lnk_verdict[6]),
    .drop_valid(drop_valid[6]),
    .drop_cause(drop_cause[20:18])
  );

  rds_link_rx #(
    .LINK(7)
  ) u_rx7 (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .rx_valid(rx7_valid),
    .rx_data(rx7_data),
    .link_mask(link_mask[7]),
    .window_first(window_first[2]),
    .window_last(window_last[2]),
    .window_early(window_early[2]),
    .window_event(window_event[35:24]),
    .header_seen(header_seen[7]),
    .header_event(header_event[95:84]),
    .lnk_valid(lnk_valid[7]),
    .lnk_object(lnk_object[255:224]),
    .lnk_verdict(lnk_verdict[7]),
    .drop_valid(drop_valid[7]),
    .drop_cause(drop_cause[23:21])
  );

  rds_link_rx #(
    .LINK(8)
  ) u_rx8 (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .rx_valid(rx8_valid),
    .rx_data(rx8_data),
    .link_mask(link_mask[8]),
    .window_first(window_first[2]),
    .window_last(window_last[2]),
    .window_early(window_early[2]),
    .window_event(window_event[35:24]),
    .header_seen(header_seen[8]),
    .header_event(header_event[107:96]),
    .lnk_valid(lnk_valid[8]),
    .lnk_object(lnk_object[287:256]),
    .lnk_verdict(lnk_verdict[8]),
    .drop_valid(drop_valid[8]),
    .drop_cause(drop_cause[26:24])
  );

  rds_link_rx #(
    .LINK(9)
  ) u_rx9 (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .rx_valid(rx9_valid),
    .rx_data(rx9_data),
    .link_mask(link_mask[9]),
    .window_first(window_first[3]),
    .window_last(window_last[3]),
    .window_early(window_early[3]),
    .window_event(window_event[47:36]),
    .header_seen(header_seen[9]),
    .header_event(header_event[119:108]),
    .lnk_valid(lnk_valid[9]),
    .lnk_object(lnk_object[319:288]),
    .lnk_verdict(lnk_verdict[9]),
    .drop_valid(drop_valid[9]),
    .drop_cause(drop_cause[29:27])
  );

  rds_link_rx #(
    .LINK(10)
  ) u_rx10 (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .rx_valid(rx10_valid),
    .rx_data(rx10_data),
    .link_mask(link_mask[10]),
    .window_first(window_first[3]),
    .window_last(window_last[3]),
    .window_early(window_early[3]),
    .window_event(window_event[47:36]),
    .header_seen(header_seen[10]),
    .header_event(header_event[131:120]),
    .lnk_valid(lnk_valid[10]),
    .lnk_object(lnk_object[351:320]),
    .lnk_verdict(lnk_verdict[10]),
    .drop_valid(drop_valid[10]),
    .drop_cause(drop_cause[32:30])
  );

  rds_link_rx #(
    .LINK(11)
  ) u_rx11 (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .rx_valid(rx11_valid),
    .rx_data(rx11_data),
    .link_mask(link_mask[11]),
    .window_first(window_first[3]),
    .window_last(window_last[3]),
    .window_early(window_early[3]),
    .window_event(window_event[47:36]),
    .header_seen(header_seen[11]),
    .header_event(header_event[143:132]),
    .lnk_valid(lnk_valid[11]),
    .lnk_object(lnk_object[383:352]),
    .lnk_verdict(lnk_verdict[11]),
    .drop_valid(drop_valid[11]),
    .drop_cause(drop_cause[35:33])
  );

  // event timer
  rds_event_timer u_timer (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .header_seen(header_seen),
    .header_event(header_event),
    .relock(relock),
    .apply_request(apply_request),
    .locked(locked),
    .apply_pending(apply_pending),
    .window_first(window_first),
    .window_last(window_last),
    .window_early(window_early),
    .window_event(window_event),
    .drop_valid(drop_valid),
    .evt_window(evt_window),
    .evt_slot(evt_slot),
    .evt_apply(evt_apply),
    .evt_read(evt_read),
    .evt_read_slot(evt_read_slot),
    .lnk_end(lnk_end),
    .lnk_end_slot(lnk_end_slot),
    .record_slot(out_slot),
    .record_event(record_event),
    .record_flags(record_flags)
  );

  // ring bridge, the start and the end of the register chain
  rds_ring_bridge u_bridge (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_sync_rst_n(core_sync_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request_valid(chain_valid[0]),
    .request_write(chain_write[0]),
    .request_address(chain_address[0]),
    .request_data(chain_data[0]),
    .request_status(chain_status[0]),
    .return_valid(return_valid),
    .return_write(return_write),
    .return_address(return_address),
    .return_data(return_data),
    .return_status(return_status)
  );

  // top configuration node
  rds_top_regs u_top_regs (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .chain_in_valid(chain_valid[0]),
    .chain_in_write(chain_write[0]),
    .chain_in_address(chain_address[0]),
    .chain_in_data(chain_data[0]),
    .chain_in_status(chain_status[0]),
    .chain_out_valid(chain_valid[1]),
    .chain_out_write(chain_write[1]),
    .chain_out_address(chain_address[1]),
    .chain_out_data(chain_data[1]),
    .chain_out_status(chain_status[1]),
    .locked(locked),
    .apply_pending(apply_pending),
    .relock(relock),
    .apply_request(apply_request),
    .drop_valid(drop_valid),
    .drop_cause(drop_cause),
    .link_mask(link_mask)
  );

  // Each core chain enters partition 0 from a head register at the west
  // end. The flow ends the top's scan segment on the head register's scan
  // input, so that partition 0's scan inputs come from this register in the
  // RTL and in the netlist alike.
  always_ff @(posedge core_clk or negedge core_sync_rst_n) begin
    if (!core_sync_rst_n) begin
      scan_head <= '0;
    end else begin
      scan_head <= scan_in[7:0];
    end
  end

  // partitions, west to east
  rds_part u_part0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .part_id(2'd0),
    .lnk_valid(lnk_valid[2:0]),
    .lnk_object(lnk_object[95:0]),
    .lnk_end(lnk_end[0]),
    .lnk_verdict(lnk_verdict[2:0]),
    .lnk_end_slot(lnk_end_slot[1:0]),
    .evt_window(evt_window[0]),
    .evt_slot(evt_slot[1:0]),
    .evt_apply(evt_apply[0]),
    .evt_read(evt_read[0]),
    .evt_read_slot(evt_read_slot[1:0]),
    .res_valid(res_valid[0]),
    .res_word(res_word[31:0]),
    .res_rank(res_rank[3:0]),
    .res_slot(res_slot[1:0]),
    .chain_in_valid(chain_valid[1]),
    .chain_in_write(chain_write[1]),
    .chain_in_address(chain_address[1]),
    .chain_in_data(chain_data[1]),
    .chain_in_status(chain_status[1]),
    .chain_out_valid(chain_valid[2]),
    .chain_out_write(chain_write[2]),
    .chain_out_address(chain_address[2]),
    .chain_out_data(chain_data[2]),
    .chain_out_status(chain_status[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_head),
    .scan_out(scan_chain[0])
  );

  rds_part u_part1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .part_id(2'd1),
    .lnk_valid(lnk_valid[5:3]),
    .lnk_object(lnk_object[191:96]),
    .lnk_end(lnk_end[1]),
    .lnk_verdict(lnk_verdict[5:3]),
    .lnk_end_slot(lnk_end_slot[3:2]),
    .evt_window(evt_window[1]),
    .evt_slot(evt_slot[3:2]),
    .evt_apply(evt_apply[1]),
    .evt_read(evt_read[1]),
    .evt_read_slot(evt_read_slot[3:2]),
    .res_valid(res_valid[1]),
    .res_word(res_word[63:32]),
    .res_rank(res_rank[7:4]),
    .res_slot(res_slot[3:2]),
    .chain_in_valid(chain_valid[2]),
    .chain_in_write(chain_write[2]),
    .chain_in_address(chain_address[2]),
    .chain_in_data(chain_data[2]),
    .chain_in_status(chain_status[2]),
    .chain_out_valid(chain_valid[3]),
    .chain_out_write(chain_write[3]),
    .chain_out_address(chain_address[3]),
    .chain_out_data(chain_data[3]),
    .chain_out_status(chain_status[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1])
  );

  rds_part u_part2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .part_id(2'd2),
    .lnk_valid(lnk_valid[8:6]),
    .lnk_object(lnk_object[287:192]),
    .lnk_end(lnk_end[2]),
    .lnk_verdict(lnk_verdict[8:6]),
    .lnk_end_slot(lnk_end_slot[5:4]),
    .evt_window(evt_window[2]),
    .evt_slot(evt_slot[5:4]),
    .evt_apply(evt_apply[2]),
    .evt_read(evt_read[2]),
    .evt_read_slot(evt_read_slot[5:4]),
    .res_valid(res_valid[2]),
    .res_word(res_word[95:64]),
    .res_rank(res_rank[11:8]),
    .res_slot(res_slot[5:4]),
    .chain_in_valid(chain_valid[3]),
    .chain_in_write(chain_write[3]),
    .chain_in_address(chain_address[3]),
    .chain_in_data(chain_data[3]),
    .chain_in_status(chain_status[3]),
    .chain_out_valid(chain_valid[4]),
    .chain_out_write(chain_write[4]),
    .chain_out_address(chain_address[4]),
    .chain_out_data(chain_data[4]),
    .chain_out_status(chain_status[4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2])
  );

  rds_part u_part3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .part_id(2'd3),
    .lnk_valid(lnk_valid[11:9]),
    .lnk_object(lnk_object[383:288]),
    .lnk_end(lnk_end[3]),
    .lnk_verdict(lnk_verdict[11:9]),
    .lnk_end_slot(lnk_end_slot[7:6]),
    .evt_window(evt_window[3]),
    .evt_slot(evt_slot[7:6]),
    .evt_apply(evt_apply[3]),
    .evt_read(evt_read[3]),
    .evt_read_slot(evt_read_slot[7:6]),
    .res_valid(res_valid[3]),
    .res_word(res_word[127:96]),
    .res_rank(res_rank[15:12]),
    .res_slot(res_slot[7:6]),
    .chain_in_valid(chain_valid[4]),
    .chain_in_write(chain_write[4]),
    .chain_in_address(chain_address[4]),
    .chain_in_data(chain_data[4]),
    .chain_in_status(chain_status[4]),
    .chain_out_valid(chain_valid[5]),
    .chain_out_write(chain_write[5]),
    .chain_out_address(chain_address[5]),
    .chain_out_data(chain_data[5]),
    .chain_out_status(chain_status[5]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3])
  );

  // Each core chain returns from partition 3 through a register at the west
  // end, beside its scan_out pin, so that the 6 mm return has a whole cycle.
  // The register is the chain's last element, and the flow feeds its scan
  // input from partition 3's scan output. It holds 0 outside scan mode,
  // since the partitions' chain ends carry data that can be unknown after
  // reset. The flow stitches the ring clock's chain, which is left open here.
  always_ff @(posedge core_clk or negedge core_sync_rst_n) begin
    if (!core_sync_rst_n) begin
      scan_out[7:0] <= '0;
    end else begin
      scan_out[7:0] <= scan_mode ? scan_chain[PARTS-1] : '0;
    end
  end
  assign scan_out[8] = 1'b0;

  // turn the register chain back at the east end
  always_ff @(posedge core_clk or negedge core_sync_rst_n) begin
    if (!core_sync_rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= chain_valid[PARTS+1];
    end
  end

  always_ff @(posedge core_clk) begin
    return_write <= chain_write[PARTS+1];
    return_address <= chain_address[PARTS+1];
    return_data <= chain_data[PARTS+1];
    return_status <= chain_status[PARTS+1];
  end

  // reorder the partitions' lists into output order
  rds_reorder u_reorder (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_word(res_word),
    .res_rank(res_rank),
    .res_slot(res_slot),
    .out_header(out_header),
    .out_slot(out_slot),
    .out_valid(out_valid),
    .out_data(out_data)
  );

  // output framers, two slices each
  rds_tx_framer #(
    .LINK(0)
  ) u_framer0 (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .out_header(out_header),
    .out_valid(out_valid),
    .slice_low(out_data[31:0]),
    .slice_high(out_data[63:32]),
    .event_number(record_event),
    .error_flags(record_flags),
    .tx_valid(tx0_valid),
    .tx_data(tx0_data)
  );

  rds_tx_framer #(
    .LINK(1)
  ) u_framer1 (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .out_header(out_header),
    .out_valid(out_valid),
    .slice_low(out_data[95:64]),
    .slice_high(out_data[127:96]),
    .event_number(record_event),
    .error_flags(record_flags),
    .tx_valid(tx1_valid),
    .tx_data(tx1_data)
  );

endmodule
