// Top node refusal bench
`timescale 1ns/1ps

module top_regs_tb;
  import rds_pkg::*;

  localparam real PERIOD = 7.485;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam logic [7:0] REG_STATUS = 8'h00;
  localparam logic [7:0] REG_COMMAND = 8'h01;
  localparam logic [7:0] REG_BOUNDARY = 8'h00;
  localparam logic [7:0] REG_OVERFLOW = 8'h10;
  localparam logic [15:0] COMMAND_APPLY = 16'h0002;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        chain_in_valid = 1'b0;
  logic        chain_in_write = 1'b0;
  logic [11:0] chain_in_address = '0;
  logic [15:0] chain_in_data = '0;
  logic        chain_out_valid;
  logic        chain_out_write;
  logic [11:0] chain_out_address;
  logic [15:0] chain_out_data;
  logic [1:0]  chain_out_status;

  logic [LINKS-1:0]    header_seen = '0;
  logic [12*LINKS-1:0] header_event = '0;
  logic                locked;
  logic                apply_pending;
  logic                relock;
  logic                apply_request;
  logic [PARTS-1:0]    evt_window;
  logic [PARTS-1:0]    evt_apply;
  logic [LINKS-1:0]    link_mask;

  int cycle = 0;
  int failures = 0;
  int checks = 0;

  // returned accesses, in chain order
  logic [1:0]  returned_status [$];
  logic [15:0] returned_data [$];
  logic [11:0] returned_address [$];

  // the top node with the timer that owns the pending apply, wired as in rds_top
  rds_top_regs dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .chain_in_valid(chain_in_valid),
    .chain_in_write(chain_in_write),
    .chain_in_address(chain_in_address),
    .chain_in_data(chain_in_data),
    .chain_in_status(CHAIN_UNCLAIMED),
    .chain_out_valid(chain_out_valid),
    .chain_out_write(chain_out_write),
    .chain_out_address(chain_out_address),
    .chain_out_data(chain_out_data),
    .chain_out_status(chain_out_status),
    .locked(locked),
    .apply_pending(apply_pending),
    .relock(relock),
    .apply_request(apply_request),
    .drop_valid('0),
    .drop_cause('0),
    .link_mask(link_mask)
  );

  rds_event_timer u_timer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .header_seen(header_seen),
    .header_event(header_event),
    .relock(relock),
    .apply_request(apply_request),
    .locked(locked),
    .apply_pending(apply_pending),
    .window_first(),
    .window_last(),
    .window_early(),
    .window_event(),
    .drop_valid('0),
    .evt_window(evt_window),
    .evt_slot(),
    .evt_apply(evt_apply),
    .evt_read(),
    .evt_read_slot(),
    .lnk_end(),
    .lnk_end_slot(),
    .record_slot(2'd0),
    .record_event(),
    .record_flags()
  );

  always #(PERIOD / 2.0) clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (chain_out_valid) begin
      returned_status.push_back(chain_out_status);
      returned_data.push_back(chain_out_data);
      returned_address.push_back(chain_out_address);
    end
  end

  // watchdog
  initial begin
    #(WATCHDOG_CYCLES * PERIOD);
    $display("watchdog: the bench did not end within %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  function automatic string status_name(input logic [1:0] status);
    case (status)
      CHAIN_UNCLAIMED: return "unclaimed";
      CHAIN_DONE: return "done";
      CHAIN_REFUSED: return "refused";
      default: return "invalid";
    endcase
  endfunction

  // Drive one access into the node for one cycle. Inputs change on the
  // falling edge, so that every access takes one chain slot.
  task automatic send(input logic write, input logic [3:0] node, input logic [7:0] register, input logic [15:0] data);
    @(negedge clk);
    chain_in_valid = 1'b1;
    chain_in_write = write;
    chain_in_address = {node, register};
    chain_in_data = data;
  endtask

  task automatic idle(input int cycles);
    @(negedge clk);
    chain_in_valid = 1'b0;
    repeat (cycles)
      @(negedge clk);
  endtask

  // check the next access that left the node
  task automatic expect_access(input string name, input logic [11:0] address, input logic [1:0] status,
                               input logic [15:0] data);
    logic [1:0] seen_status;
    logic [15:0] seen_data;
    logic [11:0] seen_address;
    checks = checks + 1;
    if (returned_status.size() == 0) begin
      failures = failures + 1;
      $display("case %s: FAIL, no access left the node", name);
      return;
    end
    seen_status = returned_status.pop_front();
    seen_data = returned_data.pop_front();
    seen_address = returned_address.pop_front();
    if (seen_address !== address || seen_status !== status || seen_data !== data) begin
      failures = failures + 1;
      $display("case %s: FAIL, got %03h %s data %04h, expected %03h %s data %04h", name, seen_address,
               status_name(seen_status), seen_data, address, status_name(status), data);
    end else begin
      $display("case %s: pass (%s)", name, status_name(status));
    end
  endtask

  task automatic wait_window();
    while (!evt_window[0])
      @(posedge clk);
    @(posedge clk);
  endtask

  initial begin
    $display("top node refusal bench, core clock %.3f ns", PERIOD);

    // reset
    repeat (3)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (3)
      @(negedge clk);

    // Lock the timer: note event 5 on link 0, then lock to event 6.
    header_event[11:0] = 12'd5;
    header_seen[0] = 1'b1;
    @(negedge clk);
    header_seen[0] = 1'b0;
    repeat (10)
      @(negedge clk);
    header_event[11:0] = 12'd6;
    header_seen[0] = 1'b1;
    @(negedge clk);
    header_seen[0] = 1'b0;
    repeat (4)
      @(negedge clk);
    if (!locked) begin
      $display("timer did not lock");
      $display("BENCH FAIL");
      $finish;
    end
    $display("cycle %0d: timer locked", cycle);

    // accepted: a boundary write with no apply pending is passed on unclaimed
    wait_window();
    repeat (5)
      @(negedge clk);
    send(1'b1, 4'd1, REG_BOUNDARY + 8'd0, 16'h0040);
    idle(4);
    expect_access("boundary write with no apply pending", {4'd1, REG_BOUNDARY + 8'd0}, CHAIN_UNCLAIMED, 16'h0040);

    // Request an apply early in a window and follow it with a boundary write
    // in the next chain slot. The apply stays pending until the next window
    // start, so the write must come back refused.
    wait_window();
    repeat (5)
      @(negedge clk);
    $display("cycle %0d: apply request, then a boundary write in the next cycle", cycle);
    send(1'b1, 4'd0, REG_COMMAND, COMMAND_APPLY);
    send(1'b1, 4'd2, REG_BOUNDARY + 8'd1, 16'h0011);
    idle(4);
    expect_access("apply request", {4'd0, REG_COMMAND}, CHAIN_DONE, COMMAND_APPLY);
    expect_access("boundary write in the cycle after an apply request", {4'd2, REG_BOUNDARY + 8'd1},
                  CHAIN_REFUSED, 16'h0011);

    // refused: writes of every boundary a few cycles later, still pending
    $display("cycle %0d: boundary writes while the apply is pending", cycle);
    send(1'b0, 4'd0, REG_STATUS, 16'h0000);
    for (int node = 1; node <= PARTS; node++)
      send(1'b1, 4'(node), REG_BOUNDARY + 8'((node - 1) % 3), 16'h0100 + 16'(node));
    send(1'b0, 4'd3, REG_BOUNDARY + 8'd2, 16'h0000);
    send(1'b1, 4'd4, REG_OVERFLOW, 16'h0007);
    idle(4);
    expect_access("status read while the apply is pending", {4'd0, REG_STATUS}, CHAIN_DONE, 16'h0003);
    for (int node = 1; node <= PARTS; node++)
      expect_access($sformatf("boundary write to node %0d while the apply is pending", node),
                    {4'(node), REG_BOUNDARY + 8'((node - 1) % 3)}, CHAIN_REFUSED, 16'h0100 + 16'(node));
    expect_access("boundary read while the apply is pending", {4'd3, REG_BOUNDARY + 8'd2}, CHAIN_UNCLAIMED, 16'h0000);
    expect_access("overflow write while the apply is pending", {4'd4, REG_OVERFLOW}, CHAIN_UNCLAIMED, 16'h0007);

    // accepted again once the next window start has carried the apply out
    while (!evt_apply[0])
      @(posedge clk);
    $display("cycle %0d: apply carried out", cycle);
    send(1'b0, 4'd0, REG_STATUS, 16'h0000);
    send(1'b1, 4'd2, REG_BOUNDARY + 8'd1, 16'h0022);
    idle(4);
    expect_access("status read after the apply", {4'd0, REG_STATUS}, CHAIN_DONE, 16'h0001);
    expect_access("boundary write after the apply", {4'd2, REG_BOUNDARY + 8'd1}, CHAIN_UNCLAIMED, 16'h0022);

    if (returned_status.size() != 0) begin
      failures = failures + 1;
      $display("%0d accesses left the node unexpectedly", returned_status.size());
    end
    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
