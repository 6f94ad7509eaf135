// Layer-1 link receiver
module rds_link_rx
  import rds_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // link pins
  input  logic        rx_valid,
  input  logic [33:0] rx_data,

  // mask bit from the top registers
  input  logic        link_mask,

  // window timing from the event timer
  input  logic        window_first,
  input  logic        window_last,
  input  logic        window_early,
  input  logic [11:0] window_event,

  // header sightings to the event timer
  output logic        header_seen,
  output logic [11:0] header_event,

  // stream to the partition
  output logic        lnk_valid,
  output logic [31:0] lnk_object,
  output logic        lnk_verdict,

  // drop report to the error counters and the event record
  output logic        drop_valid,
  output logic [2:0]  drop_cause
);

  typedef enum logic [1:0] {
    FRAME_EMPTY,
    FRAME_OPEN,
    FRAME_COMMIT,
    FRAME_DROP
  } frame_t;

  logic        word_valid;
  logic [33:0] word;
  logic        masked;
  logic        held_valid;
  logic [33:0] held_word;
  logic        held_masked;
  logic        check_valid;
  logic [33:0] check_word;
  logic        check_masked;
  frame_t      frame;
  logic [2:0]  cause;
  logic [5:0]  objects;
  logic [5:0]  header_count;
  logic [15:0] crc;

  logic        present;
  logic        is_header;
  logic        is_object;
  logic        is_trailer;
  frame_t      frame_now;
  frame_t      frame_next;
  logic [2:0]  cause_next;
  logic        header_match;
  logic        identity_ok;
  logic        accept;
  logic        forward;
  logic [15:0] crc_from_word;
  logic [15:0] crc_from_state;
  logic [15:0] crc_next;
  logic [2:0]  verdict_cause;
  logic        frame_clk;
  logic        count_clk;

  // CRC-16 0x1021, 32 payload bits, most significant bit first
  function automatic logic [15:0] crc_step(input logic [15:0] value, input logic [31:0] data);
    logic [15:0] result;
    result = value;
    for (int position = 31; position >= 0; position--) begin
      result = {result[14:0], 1'b0} ^ ((result[15] ^ data[position]) ? 16'h1021 : 16'h0000);
    end
    return result;
  endfunction

  localparam logic [15:0] CRC_START = crc_step(16'hFFFF, 32'd0);

  // register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      masked <= 1'b0;
    end else begin
      word_valid <= rx_valid;
      masked <= link_mask;
    end
  end

  always_ff @(posedge clk) begin
    word <= rx_data;
  end

  // report headers to the timer
  assign header_seen = word_valid && !masked && word[33:32] == CODE_HEADER;
  assign header_event = word[31:20];

  // The word waits two cycles while the timer registers the sightings and
  // decides, so that it meets that decision's window timing at the check.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_masked <= 1'b0;
      check_valid <= 1'b0;
      check_masked <= 1'b0;
    end else begin
      held_valid <= word_valid;
      held_masked <= masked;
      check_valid <= held_valid;
      check_masked <= held_masked;
    end
  end

  // The keep attribute stops synthesis from merging the held event number
  // with the timer's sighting register, which sits millimetres away.
  (* keep *)
  always_ff @(posedge clk) begin
    held_word <= word;
  end

  always_ff @(posedge clk) begin
    check_word <= held_word;
  end

  // decode the word
  assign present = check_valid && !check_masked;
  assign is_header = present && check_word[33:32] == CODE_HEADER;
  assign is_object = present && check_word[33:32] == CODE_OBJECT;
  assign is_trailer = present && check_word[33:32] == CODE_TRAILER;

  // start each window empty
  assign frame_now = window_first ? FRAME_EMPTY : frame;

  // check the frame, first fault decides
  assign header_match = check_word[31:20] == window_event;
  assign identity_ok = header_match && check_word[19:16] == 4'(LINK);

  always_comb begin
    frame_next = frame_now;
    cause_next = cause;
    case (frame_now)
      FRAME_EMPTY: begin
        if (is_header) begin
          if (!window_early) begin
            frame_next = FRAME_DROP;
            cause_next = 3'(CAUSE_LATE);
          end else if (!identity_ok) begin
            frame_next = FRAME_DROP;
            cause_next = 3'(CAUSE_IDENTITY);
          end else begin
            frame_next = FRAME_OPEN;
          end
        end else if (present) begin
          frame_next = FRAME_DROP;
          cause_next = 3'(CAUSE_FORMAT);
        end
      end
      FRAME_OPEN: begin
        if (is_object) begin
          if (objects == 6'(MAX_OBJECTS)) begin
            frame_next = FRAME_DROP;
            cause_next = 3'(CAUSE_LONG);
          end
        end else if (is_trailer) begin
          if (header_count > 6'(MAX_OBJECTS)) begin
            frame_next = FRAME_DROP;
            cause_next = 3'(CAUSE_LONG);
          end else if (objects != header_count) begin
            frame_next = FRAME_DROP;
            cause_next = 3'(CAUSE_COUNT);
          end else if (check_word[15:0] != crc) begin
            frame_next = FRAME_DROP;
            cause_next = 3'(CAUSE_CRC);
          end else begin
            frame_next = FRAME_COMMIT;
          end
        end else if (present) begin
          frame_next = FRAME_DROP;
          cause_next = 3'(CAUSE_FORMAT);
        end
      end
      default: begin
      end
    endcase
  end

  // An object in the window's last cycle is never part of a good frame, so
  // it is held back rather than sent beside the verdict.
  assign accept = frame_now == FRAME_EMPTY && frame_next == FRAME_OPEN;
  assign forward = frame_now == FRAME_OPEN && frame_next == FRAME_OPEN && is_object && !window_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= FRAME_EMPTY;
    end else begin
      frame <= frame_next;
    end
  end

  always_ff @(posedge clk) begin
    cause <= cause_next;
  end

  // Count the objects and run the CRC. The CRC step is linear, so the part
  // from the register and the part from the word are formed apart, and the
  // late accept decision only selects the start value in front of the last
  // XOR.
  assign crc_from_word = crc_step(16'h0000, check_word[31:0]);
  assign crc_from_state = crc_step(crc, 32'd0);
  assign crc_next = crc_from_word ^ (accept ? CRC_START : crc_from_state);

  rds_clock_gate u_frame_gate (
    .clk(clk),
    .enable(accept || forward),
    .scan_en(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    crc <= crc_next;
    objects <= accept ? 6'd0 : objects + 6'd1;
  end

  // hold the header's object count
  rds_clock_gate u_count_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    header_count <= check_word[5:0];
  end

  // pass objects on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lnk_valid <= 1'b0;
    end else begin
      lnk_valid <= forward;
    end
  end

  always_ff @(posedge clk) begin
    lnk_object <= check_word[31:0];
  end

  // give the verdict at the window end
  always_comb begin
    case (frame_next)
      FRAME_EMPTY: verdict_cause = 3'(CAUSE_MISSING);
      FRAME_OPEN: verdict_cause = 3'(CAUSE_TRUNCATED);
      default: verdict_cause = cause_next;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= window_last && !check_masked && frame_next != FRAME_COMMIT;
    end
  end

  always_ff @(posedge clk) begin
    drop_cause <= verdict_cause;
    lnk_verdict <= !check_masked && frame_next == FRAME_COMMIT;
  end

endmodule
