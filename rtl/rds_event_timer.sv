// Event timer
module rds_event_timer
  import rds_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // header sightings from the receivers
  input  logic [LINKS-1:0]      header_seen,
  input  logic [12*LINKS-1:0]   header_event,

  // commands and status
  input  logic                  relock,
  input  logic                  apply_request,
  output logic                  locked,
  output logic                  apply_pending,

  // window timing, one copy per receiver group
  output logic [PARTS-1:0]      window_first,
  output logic [PARTS-1:0]      window_last,
  output logic [PARTS-1:0]      window_early,
  output logic [12*PARTS-1:0]   window_event,

  // drop reports of the window that ended
  input  logic [LINKS-1:0]      drop_valid,

  // strobes, one copy per partition
  output logic [PARTS-1:0]      evt_window,
  output logic [2*PARTS-1:0]    evt_slot,
  output logic [PARTS-1:0]      evt_apply,
  output logic [PARTS-1:0]      evt_read,
  output logic [2*PARTS-1:0]    evt_read_slot,
  output logic [PARTS-1:0]      lnk_end,
  output logic [2*PARTS-1:0]    lnk_end_slot,

  // event record for the output framers
  input  logic [1:0]            record_slot,
  output logic [11:0]           record_event,
  output logic [LINKS-1:0]      record_flags
);

  typedef enum logic [1:0] {
    TIMER_EMPTY,
    TIMER_ARMED,
    TIMER_LOCKED
  } mode_t;

  localparam logic [5:0] LAST_CYCLE = 6'(EVENT_CYCLES - 1);
  localparam logic [5:0] LATE_CYCLE = 6'd4;
  localparam logic [5:0] DRAIN_CYCLES = 6'd60;

  logic [LINKS-1:0]       sighting_valid;
  logic [LINKS-1:0][11:0] sighting_event;
  logic                   relock_delayed;
  logic                   apply_delayed;

  mode_t       mode;
  logic [5:0]  cycle;
  logic [11:0] event_number;
  logic        pending;
  logic        strobe_open;
  logic        strobe_apply;
  logic        strobe_end;
  logic [11:0] strobe_event;
  logic        read_due;
  logic [11:0] read_event;

  logic [LINKS-1:0]       sighting_match;
  logic [LINKS-1:0]       sighting_first;
  logic [LINKS-1:0][11:0] sighting_next;
  logic [11:0] lowest_next;
  logic        lowest_match;
  logic        note_now;
  logic [5:0]  drain;
  logic        lock_now;
  logic        window_end;
  logic        window_open;
  logic        apply_any;
  logic        apply_now;
  mode_t       mode_next;
  logic [5:0]  cycle_next;
  logic [11:0] event_next;

  logic [3:0][9:0]       record_upper;
  logic [3:0][LINKS-1:0] record_drops;

  // Register the sightings and the commands at the timer. The commands are
  // delayed a cycle with the sightings, so that a command meets the word of
  // the pin cycle in which it was written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sighting_valid <= '0;
      relock_delayed <= 1'b0;
      apply_delayed <= 1'b0;
    end else begin
      sighting_valid <= header_seen;
      relock_delayed <= relock;
      apply_delayed <= apply_request;
    end
  end

  // The keep attribute stops synthesis from merging the event registers with
  // the receivers' held words, which sit millimetres away.
  (* keep *)
  always_ff @(posedge clk) begin
    sighting_event <= header_event;
  end

  // While armed the event number holds the noted number plus one, so each
  // link's lock compare is against a register, ahead of the select. Each
  // link's next number is formed alongside, so that the increment is off
  // the path from the sightings to the event number.
  for (genvar link = 0; link < LINKS; link++) begin : g_match
    assign sighting_match[link] = sighting_event[link] == event_number;
    assign sighting_next[link] = sighting_event[link] + 12'd1;
  end

  // pick the lowest-numbered link's header
  always_comb begin
    logic lower;
    lower = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      sighting_first[link] = sighting_valid[link] && !lower;
      lower = lower || sighting_valid[link];
    end
  end

  always_comb begin
    lowest_next = '0;
    lowest_match = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      lowest_next = lowest_next | ({12{sighting_first[link]}} & sighting_next[link]);
      lowest_match = lowest_match || (sighting_first[link] && sighting_match[link]);
    end
  end

  // A closed event still reads its slot's bank words and committed counts up
  // to its window cycle 113, its record until 161 and the top banks' words of
  // its slot until 207, and a new lock's window may take the same slot. After
  // each window end the timer therefore notes no header for 60 cycles: the
  // header of a closed event's window cycle 120 is the first that it may note,
  // so a new lock's first window starts at that event's window cycle 121 or
  // later, when every later use of the slot comes after the event's last use.
  // The timer locks only once armed, and is armed only by a note.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 6'd0;
    end else if (window_end) begin
      drain <= DRAIN_CYCLES;
    end else if (drain != 6'd0) begin
      drain <= drain - 6'd1;
    end
  end

  // note the first header, lock to the next event
  assign note_now = mode == TIMER_EMPTY && |sighting_valid && !relock_delayed && drain == 6'd0;
  assign lock_now = mode == TIMER_ARMED && lowest_match && !relock_delayed;
  assign window_end = mode == TIMER_LOCKED && cycle == LAST_CYCLE;
  assign window_open = lock_now || (mode == TIMER_LOCKED && cycle == 6'd0 && !relock_delayed);

  always_comb begin
    mode_next = mode;
    if (relock_delayed) begin
      mode_next = TIMER_EMPTY;
    end else if (note_now) begin
      mode_next = TIMER_ARMED;
    end else if (lock_now) begin
      mode_next = TIMER_LOCKED;
    end
  end

  // The cycle counter follows the sightings, two cycles behind the pins, so
  // the lock header's word is cycle 0. While unlocked it stays at 0, so that
  // the receivers take every cycle as the first of a window and have the
  // frame state ready in the cycle after a lock.
  always_comb begin
    if (lock_now) begin
      cycle_next = 6'd1;
    end else if (mode_next != TIMER_LOCKED || cycle == LAST_CYCLE) begin
      cycle_next = 6'd0;
    end else begin
      cycle_next = cycle + 6'd1;
    end
  end

  always_comb begin
    if (note_now) begin
      event_next = lowest_next;
    end else if (window_end) begin
      event_next = event_number + 12'd1;
    end else begin
      event_next = event_number;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= TIMER_EMPTY;
      cycle <= 6'd0;
      event_number <= 12'd0;
    end else begin
      mode <= mode_next;
      cycle <= cycle_next;
      event_number <= event_next;
    end
  end

  assign locked = mode == TIMER_LOCKED;

  // Carry out an apply at once while unlocked, else hold it to the next
  // window start. A pending apply also waits through a re-lock, so that it
  // lands with the first window of the new lock.
  assign apply_any = apply_delayed || pending;
  assign apply_now = (apply_delayed && (mode != TIMER_LOCKED || relock_delayed)) || (apply_any && window_open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= apply_any && !apply_now;
    end
  end

  assign apply_pending = pending;

  // Hold the strobes a cycle at the timer, since the receivers check a word
  // a cycle after its decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_open <= 1'b0;
      strobe_apply <= 1'b0;
      strobe_end <= 1'b0;
    end else begin
      strobe_open <= window_open;
      strobe_apply <= apply_now;
      strobe_end <= window_end;
    end
  end

  always_ff @(posedge clk) begin
    strobe_event <= event_number;
  end

  // The window timing and the strobes are registered once per partition, so
  // that each copy can be placed beside its receivers and its partition. The
  // keep attribute on their processes stops synthesis from merging them.
  for (genvar copy = 0; copy < PARTS; copy++) begin : g_copy
    // Drive the receiver group from the state before this cycle's decision,
    // which is the window timing of the word that the receivers check in the
    // next cycle.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        window_first[copy] <= 1'b1;
        window_last[copy] <= 1'b0;
        window_early[copy] <= 1'b1;
        window_event[12*copy +: 12] <= 12'd0;
      end else begin
        window_first[copy] <= cycle == 6'd0;
        window_last[copy] <= cycle == LAST_CYCLE;
        window_early[copy] <= cycle < LATE_CYCLE;
        window_event[12*copy +: 12] <= event_number;
      end
    end

    // drive the partition
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        evt_window[copy] <= 1'b0;
        evt_apply[copy] <= 1'b0;
        evt_read[copy] <= 1'b0;
        lnk_end[copy] <= 1'b0;
      end else begin
        evt_window[copy] <= strobe_open;
        evt_apply[copy] <= strobe_apply;
        evt_read[copy] <= read_due;
        lnk_end[copy] <= strobe_end;
      end
    end

    // One slot register serves both the window start and the window end,
    // since each strobe takes the current event's slot in its own cycle.
    (* keep *)
    always_ff @(posedge clk) begin
      evt_slot[2*copy +: 2] <= strobe_event[1:0];
      evt_read_slot[2*copy +: 2] <= evt_slot[2*copy +: 2];
    end

    assign lnk_end_slot[2*copy +: 2] = evt_slot[2*copy +: 2];
  end

  // start the read of a closed window in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_due <= 1'b0;
    end else begin
      read_due <= strobe_end;
    end
  end

  always_ff @(posedge clk) begin
    read_event <= strobe_event;
  end

  // record each closed window's event number and error flags by slot
  for (genvar slot = 0; slot < 4; slot++) begin : g_record
    logic record_clk;

    rds_clock_gate u_gate (
      .clk(clk),
      .enable(read_due && read_event[1:0] == 2'(slot)),
      .scan_en(scan_en),
      .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_upper[slot] <= read_event[11:2];
      record_drops[slot] <= drop_valid;
    end
  end

  assign record_event = {record_upper[record_slot], record_slot};
  assign record_flags = record_drops[record_slot];

endmodule
