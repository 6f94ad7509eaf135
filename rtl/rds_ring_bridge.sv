// Configuration ring bridge
module rds_ring_bridge
  import rds_pkg::*;
(
  // clocks and resets
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_sync_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  // ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // register chain
  output logic        request_valid,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [15:0] request_data,
  output logic [1:0]  request_status,
  input  logic        return_valid,
  input  logic        return_write,
  input  logic [11:0] return_address,
  input  logic [15:0] return_data,
  input  logic [1:0]  return_status
);

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_HOLD_WORD1,
    RING_HOLD_WORD2,
    RING_REQUEST,
    RING_ANSWER,
    RING_ANSWER_WORD1,
    RING_ANSWER_WORD2
  } ring_state_t;

  // synchronise the ring reset
  logic ring_sync_rst_n;

  rds_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(ring_sync_rst_n)
  );

  // register the ring input
  logic        in_valid;
  logic [15:0] in_data;

  always_ff @(posedge ring_clk or negedge ring_sync_rst_n) begin
    if (!ring_sync_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // count the words of each packet
  // The count is the position of a valid input word. On an idle input a
  // count other than zero marks the end of a packet that was cut short.
  logic [1:0] position;

  always_ff @(posedge ring_clk or negedge ring_sync_rst_n) begin
    if (!ring_sync_rst_n) begin
      position <= 2'd0;
    end else if (in_valid && position != 2'd2) begin
      position <= position + 2'd1;
    end else begin
      position <= 2'd0;
    end
  end

  // handshake and core reset as seen on the ring side
  logic acknowledge_seen;
  logic core_reset_seen;

  // decide on word 0
  logic        first_word;
  logic        request_word;
  logic        for_this_chip;
  logic        take;
  logic        fifo_empty;
  ring_state_t ring_state;

  assign first_word = in_valid && position == 2'd0;
  assign request_word = first_word && !in_data[15];
  assign for_this_chip = request_word && in_data[13:8] == 6'd0;
  assign take = for_this_chip && ring_state == RING_IDLE && !acknowledge_seen && !core_reset_seen && fifo_empty;

  // modify the passing word
  logic        pass_valid;
  logic [15:0] pass_data;
  logic        holding;

  assign holding = ring_state == RING_HOLD_WORD1 || ring_state == RING_HOLD_WORD2;
  assign pass_valid = in_valid && !take && !holding;

  always_comb begin
    pass_data = in_data;
    if (for_this_chip) begin
      pass_data = {KIND_ANSWER, 6'd0, core_reset_seen ? STATUS_RESET : STATUS_BUSY, 4'd0};
    end else if (request_word) begin
      pass_data[13:8] = in_data[13:8] - 6'd1;
    end
  end

  // run the held access
  logic answer_start;
  logic answer_capture;
  logic request_line;
  logic reset_answer;

  assign answer_start = ring_state == RING_ANSWER && position == 2'd0;
  assign answer_capture = ring_state == RING_REQUEST && acknowledge_seen;

  always_ff @(posedge ring_clk or negedge ring_sync_rst_n) begin
    if (!ring_sync_rst_n) begin
      ring_state <= RING_IDLE;
      request_line <= 1'b0;
      reset_answer <= 1'b0;
    end else begin
      unique case (ring_state)
        RING_IDLE: begin
          if (take) begin
            ring_state <= RING_HOLD_WORD1;
          end
        end
        RING_HOLD_WORD1: begin
          ring_state <= in_valid ? RING_HOLD_WORD2 : RING_IDLE;
        end
        RING_HOLD_WORD2: begin
          if (!in_valid) begin
            ring_state <= RING_IDLE;
          end else if (core_reset_seen) begin
            ring_state <= RING_ANSWER;
            reset_answer <= 1'b1;
          end else begin
            ring_state <= RING_REQUEST;
            request_line <= 1'b1;
          end
        end
        RING_REQUEST: begin
          if (acknowledge_seen) begin
            ring_state <= RING_ANSWER;
            request_line <= 1'b0;
            reset_answer <= 1'b0;
          end else if (core_reset_seen) begin
            ring_state <= RING_ANSWER;
            request_line <= 1'b0;
            reset_answer <= 1'b1;
          end
        end
        RING_ANSWER: begin
          if (answer_start) begin
            ring_state <= RING_ANSWER_WORD1;
          end
        end
        RING_ANSWER_WORD1: begin
          ring_state <= RING_ANSWER_WORD2;
        end
        RING_ANSWER_WORD2: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  // hold the request
  // The held words have no reset and load only while the handshake is idle,
  // so that a ring reset never changes data that the core side may capture.
  logic        held_write;
  logic [15:0] held_word1;
  logic [15:0] held_word2;
  logic        word1_clk;
  logic        word2_clk;

  always_ff @(posedge ring_clk) begin
    if (take) begin
      held_write <= in_data[14];
    end
  end

  rds_clock_gate u_word1_gate (
    .clk(ring_clk),
    .enable(ring_state == RING_HOLD_WORD1),
    .scan_en(scan_en),
    .gated_clk(word1_clk)
  );

  always_ff @(posedge word1_clk) begin
    held_word1 <= in_data;
  end

  rds_clock_gate u_word2_gate (
    .clk(ring_clk),
    .enable(ring_state == RING_HOLD_WORD2),
    .scan_en(scan_en),
    .gated_clk(word2_clk)
  );

  always_ff @(posedge word2_clk) begin
    held_word2 <= in_data;
  end

  // capture the core's answer
  logic [15:0] core_data;
  logic [1:0]  core_status;
  logic [15:0] answer_data;
  logic [1:0]  answer_status;
  logic        answer_clk;

  rds_clock_gate u_answer_gate (
    .clk(ring_clk),
    .enable(answer_capture),
    .scan_en(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_data <= core_data;
    answer_status <= core_status;
  end

  // record a core reset
  // The raw core reset sets the flag, so that a reset shorter than a ring
  // clock period is still seen, and holds it set while the pin is low. The
  // ring side clears it once no request that it holds is still to be dropped.
  logic core_reset_flag;

  always_ff @(posedge ring_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_flag <= 1'b1;
    end else if (core_reset_seen && !holding) begin
      core_reset_flag <= 1'b0;
    end
  end

  // synchronise the flag and the acknowledge
  // These synchronisers have no reset, so that the true state of the line is
  // seen from the first cycle after a ring reset.
  logic acknowledge_line;

  rds_sync u_core_reset_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(core_reset_flag),
    .q(core_reset_seen)
  );

  rds_sync u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(acknowledge_line),
    .q(acknowledge_seen)
  );

  // choose the answer word
  logic        answer_sending;
  logic [15:0] answer_word;
  logic [3:0]  run_status;

  assign answer_sending = answer_start || ring_state == RING_ANSWER_WORD1 || ring_state == RING_ANSWER_WORD2;

  always_comb begin
    case (answer_status)
      CHAIN_DONE: run_status = STATUS_OK;
      CHAIN_REFUSED: run_status = STATUS_REFUSED;
      default: run_status = STATUS_ADDRESS;
    endcase
  end

  always_comb begin
    if (ring_state == RING_ANSWER_WORD1) begin
      answer_word = held_word1;
    end else if (ring_state == RING_ANSWER_WORD2) begin
      answer_word = reset_answer ? held_word2 : answer_data;
    end else begin
      answer_word = {KIND_ANSWER, 6'd0, reset_answer ? STATUS_RESET : run_status, 4'd0};
    end
  end

  // bypass passing words while an answer leaves
  // An idle cycle that ends a packet cut short is stored as an empty entry,
  // so that the packet is not joined to the next one at the output.
  logic             fifo_active;
  logic             fifo_push;
  logic             fifo_pop;
  logic [1:0]       fifo_count;
  logic [1:0]       fifo_write;
  logic [1:0]       fifo_read;
  logic [2:0]       entry_valid;
  logic [2:0][15:0] entry_data;

  assign fifo_empty = fifo_count == 2'd0;
  assign fifo_active = answer_sending || !fifo_empty;
  assign fifo_push = fifo_active && (pass_valid || (!in_valid && position != 2'd0));
  assign fifo_pop = !answer_sending && !fifo_empty;

  always_ff @(posedge ring_clk or negedge ring_sync_rst_n) begin
    if (!ring_sync_rst_n) begin
      fifo_count <= 2'd0;
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
    end else begin
      fifo_count <= fifo_count + 2'(fifo_push) - 2'(fifo_pop);
      if (fifo_push) begin
        fifo_write <= fifo_write == 2'd2 ? 2'd0 : fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read == 2'd2 ? 2'd0 : fifo_read + 2'd1;
      end
      assert (!(fifo_push && !fifo_pop && fifo_count == 2'd3))
        else $error("rds_ring_bridge: bypass FIFO overflow");
      assert (!(answer_start && !fifo_empty))
        else $error("rds_ring_bridge: answer started with words in the bypass FIFO");
    end
  end

  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    logic        entry_clk;
    logic        stored_valid;
    logic [15:0] stored_data;

    rds_clock_gate u_entry_gate (
      .clk(ring_clk),
      .enable(fifo_push && fifo_write == 2'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_valid <= pass_valid;
      stored_data <= pass_data;
    end

    assign entry_valid[entry] = stored_valid;
    assign entry_data[entry] = stored_data;
  end

  // register the ring output
  logic        out_valid;
  logic [15:0] out_data;

  always_comb begin
    if (answer_sending) begin
      out_valid = 1'b1;
      out_data = answer_word;
    end else if (!fifo_empty) begin
      out_valid = entry_valid[fifo_read];
      out_data = entry_data[fifo_read];
    end else begin
      out_valid = pass_valid;
      out_data = pass_data;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_sync_rst_n) begin
    if (!ring_sync_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      ring_out_valid <= out_valid;
      ring_out_data <= out_valid ? out_data : 16'd0;
    end
  end

  // synchronise the request and the flag on the core side
  // These have no reset either, so that the core side sees the request and a
  // flag still set from the first cycle after a core reset.
  logic request_seen;
  logic reset_flag_set;

  rds_sync u_request_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(request_line),
    .q(request_seen)
  );

  rds_sync u_flag_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(core_reset_flag),
    .q(reset_flag_set)
  );

  // run one chain access per request
  // A request that falls while its access is in the chain was dropped by a
  // ring reset. Its answer is not acknowledged, and a request that has risen
  // again since is a new one.
  logic armed;
  logic pending;
  logic withdrawn;
  logic capture;
  logic answer_load;
  logic request_kept;

  assign capture = armed && request_seen;
  assign answer_load = pending && return_valid;
  assign request_kept = request_seen && !withdrawn;

  always_ff @(posedge core_clk or negedge core_sync_rst_n) begin
    if (!core_sync_rst_n) begin
      armed <= 1'b0;
      pending <= 1'b0;
      withdrawn <= 1'b0;
      acknowledge_line <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      request_valid <= capture;

      // Arm only once the ring side has cleared the core reset flag, which it
      // does with nothing held. A request raised before the ring side saw the
      // reset is dropped there and must not run here.
      if (!request_seen && !pending) begin
        armed <= !reset_flag_set;
        acknowledge_line <= 1'b0;
      end

      if (pending && !request_seen) begin
        withdrawn <= 1'b1;
      end

      if (capture) begin
        armed <= 1'b0;
        pending <= 1'b1;
        withdrawn <= 1'b0;
      end

      if (answer_load) begin
        pending <= 1'b0;
        acknowledge_line <= request_kept;
        armed <= !request_kept && !reset_flag_set;
        assert (return_write == request_write && return_address == request_address)
          else $error("rds_ring_bridge: chain returned another access");
      end
    end
  end

  // capture the held request
  logic request_clk;
  logic data_clk;
  logic read_value;

  rds_clock_gate u_request_gate (
    .clk(core_clk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= held_write;
    request_address <= {held_word1[15:12], held_word1[7:0]};
  end

  // Word 2 of the answer shares the request data register. A read that was
  // run replaces it with the read value when the access returns.
  assign read_value = answer_load && return_status == CHAIN_DONE && !request_write;

  rds_clock_gate u_data_gate (
    .clk(core_clk),
    .enable(capture || read_value),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    core_data <= capture ? held_word2 : return_data;
  end

  always_ff @(posedge core_clk) begin
    if (answer_load) begin
      core_status <= return_status;
    end
  end

  assign request_data = core_data;
  assign request_status = CHAIN_UNCLAIMED;

endmodule
