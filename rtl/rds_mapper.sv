// Region mapper of one link
module rds_mapper
  import rds_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // link pins
  input  logic                         lnk_valid,
  input  logic [31:0]                  lnk_object,

  // registered window start and verdict
  input  logic                         window_start,
  input  logic [1:0]                   window_slot,
  input  logic                         frame_end,
  input  logic                         frame_commit,
  input  logic [1:0]                   frame_slot,

  // active eta boundaries
  input  logic [2:0][8:0]              boundary,

  // bank write port
  output logic                         write_enable,
  output logic [7:0]                   write_address,
  output logic [31:0]                  write_data,

  // lost objects and committed counts
  output logic [REGIONS-1:0]           overflow,
  output logic [3:0][REGIONS-1:0][3:0] committed
);

  logic        object_valid;
  logic [31:0] object;
  logic [1:0]  write_slot;
  logic [REGIONS-1:0][3:0] count;

  logic [8:0]  eta;
  logic [1:0]  region;
  logic [3:0]  index;
  logic        room;

  logic [3:0]  commit_enable;
  logic [3:0]  commit_clk;

  // capture the link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      object_valid <= 1'b0;
    end else begin
      object_valid <= lnk_valid;
    end
  end

  always_ff @(posedge clk) begin
    object <= lnk_object;
  end

  // find the region
  assign eta = object[21:13];
  assign region = 2'($signed(eta) >= $signed(boundary[0]))
                + 2'($signed(eta) >= $signed(boundary[1]))
                + 2'($signed(eta) >= $signed(boundary[2]));

  assign index = count[region];
  assign room = index < 4'(ENTRIES);

  // follow the window's slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else if (window_start) begin
      write_slot <= window_slot;
    end
  end

  // Clear the running counts at a window start as well as at the verdict,
  // because a window abandoned by a re-lock ends without a verdict.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (frame_end || window_start) begin
      count <= '0;
    end else if (object_valid && room) begin
      count[region] <= index + 4'd1;
    end
  end

  // write the object to the bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= object_valid && room;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {write_slot, region, index};
    write_data <= object;
  end

  // report objects beyond the last entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= '0;
    end else begin
      for (int r = 0; r < REGIONS; r++) begin
        overflow[r] <= object_valid && !room && region == 2'(r);
      end
    end
  end

  // commit the counts of the ended window, or zero for a dropped frame
  for (genvar s = 0; s < 4; s++) begin : g_slot
    assign commit_enable[s] = frame_end && frame_slot == 2'(s);

    rds_clock_gate u_gate (
      .clk(clk),
      .enable(commit_enable[s]),
      .scan_en(scan_en),
      .gated_clk(commit_clk[s])
    );

    always_ff @(posedge commit_clk[s]) begin
      committed[s] <= frame_commit ? count : '0;
    end
  end

endmodule
