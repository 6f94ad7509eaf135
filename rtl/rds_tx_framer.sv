// Output link framer
module rds_tx_framer
  import rds_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // output order from the banks
  input  logic        out_header,
  input  logic        out_valid,
  input  logic [31:0] slice_low,
  input  logic [31:0] slice_high,

  // event record of the slot
  input  logic [11:0] event_number,
  input  logic [11:0] error_flags,

  // output link
  output logic        tx_valid,
  output logic [65:0] tx_data
);

  localparam logic [15:0] CRC_POLYNOMIAL = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  function automatic logic [15:0] crc_update(input logic [15:0] crc_in, input logic [63:0] payload);
    logic [15:0] crc_out;
    crc_out = crc_in;
    for (int index = 63; index >= 0; index--) begin
      crc_out = {crc_out[14:0], 1'b0} ^ ((crc_out[15] ^ payload[index]) ? CRC_POLYNOMIAL : 16'h0000);
    end
    return crc_out;
  endfunction

  // hold the event record for the trailer
  logic [11:0] frame_event;
  logic [11:0] frame_flags;

  always_ff @(posedge clk) begin
    if (out_header) begin
      frame_event <= event_number;
      frame_flags <= error_flags;
    end
  end

  // accumulate the CRC over the data words
  // The CRC is taken from the output register, so that the long wires from
  // the banks see only the word select.
  logic        data_word;
  logic [15:0] crc;
  logic [15:0] crc_next;

  assign data_word = tx_valid && tx_data[65:64] == SYNC_DATA;
  assign crc_next = crc_update(crc, tx_data[63:0]);

  always_ff @(posedge clk) begin
    if (out_header) begin
      crc <= CRC_INIT;
    end else if (data_word) begin
      crc <= crc_next;
    end
  end

  // build the frame words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_data <= '0;
    end else if (out_header) begin
      tx_valid <= 1'b1;
      tx_data <= {SYNC_CONTROL, TYPE_START, event_number, 4'(LINK), 4'(N), 36'd0};
    end else if (out_valid) begin
      tx_valid <= 1'b1;
      tx_data <= {SYNC_DATA, slice_high, slice_low};
    end else if (data_word) begin
      tx_valid <= 1'b1;
      tx_data <= {SYNC_CONTROL, TYPE_END, frame_event, frame_flags, 16'd0, crc_next};
    end else begin
      tx_valid <= 1'b0;
      tx_data <= '0;
    end
  end

endmodule
