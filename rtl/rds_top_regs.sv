// Top configuration node
module rds_top_regs
  import rds_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // register chain
  input  logic                  chain_in_valid,
  input  logic                  chain_in_write,
  input  logic [11:0]           chain_in_address,
  input  logic [15:0]           chain_in_data,
  input  logic [1:0]            chain_in_status,
  output logic                  chain_out_valid,
  output logic                  chain_out_write,
  output logic [11:0]           chain_out_address,
  output logic [15:0]           chain_out_data,
  output logic [1:0]            chain_out_status,

  // event timer
  input  logic                  locked,
  input  logic                  apply_pending,
  output logic                  relock,
  output logic                  apply_request,

  // receivers
  input  logic [LINKS-1:0]      drop_valid,
  input  logic [3*LINKS-1:0]    drop_cause,
  output logic [LINKS-1:0]      link_mask
);

  localparam logic [7:0] REG_STATUS = 8'h00;
  localparam logic [7:0] REG_COMMAND = 8'h01;
  localparam logic [7:0] REG_LINK_MASK = 8'h02;
  localparam logic [7:0] REG_RANKS = 8'h03;
  localparam logic [7:0] REG_ERRORS = 8'h40;
  localparam logic [7:0] REG_BOUNDARY_LAST = 8'h02;
  localparam int COUNTERS = LINKS * CAUSES;

  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [15:0] access_data;
  logic [1:0]  access_status;

  logic [3:0]  node;
  logic [7:0]  register;
  logic [7:0]  error_offset;
  logic [6:0]  error_index;
  logic        is_error;
  logic        unclaimed;
  logic        claim;
  logic        refuse;
  logic        apply_held;
  logic        apply_request_delayed;
  logic        claim_write;
  logic [15:0] read_value;
  logic        mask_clk;

  logic [LINKS-1:0][CAUSES-1:0][7:0] errors;
  logic [LINKS-1:0]   report_valid;
  logic [3*LINKS-1:0] report_cause;
  logic [3:0]         report_link;
  logic               report_clk;
  logic [LINKS-1:0]   report_next;
  logic               count_step;
  logic               count_valid;
  logic [2:0]         count_cause;
  logic [3:0]         select_link;
  logic [2:0]         select_cause;
  logic [7:0]         current;
  logic [7:0]         bumped;
  logic               update_valid;
  logic [6:0]         update_index;
  logic [7:0]         update_value;

  // capture the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= chain_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= chain_in_write;
    access_address <= chain_in_address;
    access_data <= chain_in_data;
    access_status <= chain_in_status;
  end

  // decode the access
  assign node = access_address[11:8];
  assign register = access_address[7:0];
  assign error_offset = register - REG_ERRORS;
  assign error_index = error_offset[6:0];
  assign is_error = register >= REG_ERRORS && error_offset < 8'(COUNTERS);
  assign unclaimed = access_valid && access_status == CHAIN_UNCLAIMED;
  assign claim = unclaimed && node == 4'd0 && (register <= REG_RANKS || is_error);
  assign claim_write = claim && access_write;

  // An apply is pending from the cycle after its request. The timer's flag
  // rises two cycles later, so the node covers the request on its way there.
  assign apply_held = apply_pending || apply_request || apply_request_delayed;

  // refuse boundary writes while an apply is pending
  assign refuse = unclaimed && access_write && apply_held
               && node >= 4'd1 && node <= 4'(PARTS) && register <= REG_BOUNDARY_LAST;

  // read the register
  always_comb begin
    case (register)
      REG_STATUS: read_value = {14'd0, apply_held, locked};
      REG_LINK_MASK: read_value = {4'd0, link_mask};
      REG_RANKS: read_value = 16'(N);
      default: read_value = is_error ? {8'd0, current} : 16'd0;
    endcase
  end

  // register the chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_out_valid <= 1'b0;
    end else begin
      chain_out_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    chain_out_write <= access_write;
    chain_out_address <= access_address;
    if (claim) begin
      chain_out_status <= CHAIN_DONE;
    end else if (refuse) begin
      chain_out_status <= CHAIN_REFUSED;
    end else begin
      chain_out_status <= access_status;
    end
    if (claim && !access_write) begin
      chain_out_data <= read_value;
    end else begin
      chain_out_data <= access_data;
    end
  end

  // start the timer's actions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relock <= 1'b0;
      apply_request <= 1'b0;
      apply_request_delayed <= 1'b0;
    end else begin
      relock <= claim_write && register == REG_COMMAND && access_data[0];
      apply_request <= claim_write && register == REG_COMMAND && access_data[1];
      apply_request_delayed <= apply_request;
    end
  end

  // Gated registers with a reset keep their gates open during reset, since a
  // reset that is low from time zero gives a simulator no edge to act on.

  // write the link mask
  rds_clock_gate u_mask_gate (
    .clk(clk),
    .enable(!rst_n || (claim_write && register == REG_LINK_MASK)),
    .scan_en(scan_en),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_mask <= '0;
    end else begin
      link_mask <= access_data[LINKS-1:0];
    end
  end

  // hold the window's drop causes, the next link's cause lowest
  rds_clock_gate u_report_gate (
    .clk(clk),
    .enable(|drop_valid || count_step),
    .scan_en(scan_en),
    .gated_clk(report_clk)
  );

  always_ff @(posedge report_clk) begin
    if (|drop_valid) begin
      report_cause <= drop_cause;
    end else begin
      report_cause <= report_cause >> 3;
    end
  end

  // The drops of a window are counted one link a cycle through the read
  // multiplexer. An access on the chain takes the multiplexer first, and the
  // walk also waits in the next cycle, while a chain write is still on its
  // way to the counter, so that the walk never reads a stale value. The turn
  // is decided a cycle ahead from the access entering the stage, so that the
  // multiplexer's select comes from a register.
  assign count_cause = report_cause[2:0];
  assign count_valid = count_step && report_valid[0];

  always_comb begin
    if (|drop_valid) begin
      report_next = drop_valid;
    end else if (count_step) begin
      report_next = report_valid >> 1;
    end else begin
      report_next = report_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_step <= 1'b0;
      report_valid <= '0;
      report_link <= 4'd0;
    end else begin
      count_step <= |report_next && !chain_in_valid && !access_valid;
      report_valid <= report_next;
      if (|drop_valid) begin
        report_link <= 4'd0;
      end else if (count_step) begin
        report_link <= report_link + 4'd1;
      end
    end
  end

  // check that a walk ends before the next window's drops
  always_ff @(posedge clk) begin
    assert (!rst_n || !(|drop_valid && |report_valid))
      else $error("rds_top_regs: drop reports while the previous window is still counted");
  end

  // select one counter for the chain or the walk
  assign select_link = count_step ? report_link : error_index[6:3];
  assign select_cause = count_step ? count_cause : error_index[2:0];
  assign current = errors[select_link][select_cause];
  assign bumped = current == 8'hFF ? current : current + 8'd1;

  // Register the counter update and write it in the next cycle, which keeps
  // the read multiplexer apart from the wide load of the counters. A chain
  // write in the cycle after an increment of the same counter lands later
  // and so wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= count_valid || (claim_write && is_error);
    end
  end

  always_ff @(posedge clk) begin
    update_index <= count_step ? {report_link, count_cause} : error_index;
    update_value <= count_step ? bumped : access_data[7:0];
  end

  // load the counters
  for (genvar link = 0; link < LINKS; link++) begin : g_link
    for (genvar cause = 0; cause < CAUSES; cause++) begin : g_cause
      logic counter_clk;

      rds_clock_gate u_gate (
        .clk(clk),
        .enable(!rst_n || (update_valid && update_index == 7'(CAUSES * link + cause))),
        .scan_en(scan_en),
        .gated_clk(counter_clk)
      );

      always_ff @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
          errors[link][cause] <= 8'd0;
        end else begin
          errors[link][cause] <= update_value;
        end
      end
    end
  end

endmodule
