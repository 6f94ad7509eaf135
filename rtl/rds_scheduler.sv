// Read scheduler of the link banks
module rds_scheduler
  import rds_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,

  // registered read strobe
  input  logic                                             read_start,
  input  logic [1:0]                                       read_slot_in,

  // committed counts of each link
  input  logic [LINKS_PER_PART-1:0][3:0][REGIONS-1:0][3:0] committed,

  // bank read ports
  output logic [LINKS_PER_PART-1:0]                        read_enable,
  output logic [LINKS_PER_PART-1:0][7:0]                   read_address,
  input  logic [LINKS_PER_PART-1:0][31:0]                  read_data,

  // chain insertion
  output logic                                             chain_clear,
  output logic [REGIONS-1:0]                               insert_valid,
  output logic [REGIONS-1:0][31:0]                         insert_object,

  // result buffer load
  output logic                                             chain_done,
  output logic [1:0]                                       read_slot
);

  localparam int LAST_PHASE = REGIONS - 1;
  localparam int LAST_ENTRY = PHASE_CYCLES - 1;

  logic       active;
  logic [1:0] phase;
  logic [3:0] entry;

  logic       next_active;
  logic [1:0] next_phase;
  logic [3:0] next_entry;
  logic [1:0] next_slot;

  logic       last_read;
  logic       macro_last;
  logic       data_last;
  logic       insert_last;

  logic [LINKS_PER_PART-1:0][REGIONS-1:0] macro_target;
  logic [LINKS_PER_PART-1:0][REGIONS-1:0] data_target;
  logic [LINKS_PER_PART-1:0][31:0]        data;

  // step through four phases of twelve entries
  assign last_read = active && phase == 2'(LAST_PHASE) && entry == 4'(LAST_ENTRY);

  always_comb begin
    next_active = active;
    next_phase = phase;
    next_entry = entry;
    next_slot = read_slot;
    if (read_start) begin
      next_active = 1'b1;
      next_phase = '0;
      next_entry = '0;
      next_slot = read_slot_in;
    end else if (active) begin
      if (entry == 4'(LAST_ENTRY)) begin
        next_active = !last_read;
        next_phase = phase + 2'd1;
        next_entry = '0;
      end else begin
        next_entry = entry + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= '0;
      entry <= '0;
      read_slot <= '0;
    end else begin
      active <= next_active;
      phase <= next_phase;
      entry <= next_entry;
      read_slot <= next_slot;
    end
  end

  for (genvar j = 0; j < LINKS_PER_PART; j++) begin : g_bank
    logic [1:0] region;
    logic [1:0] next_region;

    // In phase f bank j reads region (f + j) mod 4, below its committed count.
    assign region = phase + 2'(j);
    assign next_region = next_phase + 2'(j);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable[j] <= 1'b0;
      end else begin
        read_enable[j] <= next_active && next_entry < committed[j][next_slot][next_region];
      end
    end

    assign read_address[j] = {read_slot, region, entry};

    // follow each read to its chain
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_target[j] <= '0;
        data_target[j] <= '0;
      end else begin
        for (int r = 0; r < REGIONS; r++) begin
          macro_target[j][r] <= read_enable[j] && region == 2'(r);
        end
        data_target[j] <= macro_target[j];
      end
    end

    // The macro's read data goes straight into this register, which is placed
    // beside the bank, because its clock-to-output leaves little of the cycle.
    always_ff @(posedge clk) begin
      data[j] <= read_data[j];
    end
  end

  // route each read to the chain of its region
  always_comb begin
    insert_valid = '0;
    insert_object = '0;
    for (int r = 0; r < REGIONS; r++) begin
      for (int j = 0; j < LINKS_PER_PART; j++) begin
        insert_valid[r] = insert_valid[r] || data_target[j][r];
        insert_object[r] = insert_object[r] | ({32{data_target[j][r]}} & data[j]);
      end
    end
  end

  // clear the chains as the reads begin, mark the last insertion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_clear <= 1'b0;
      macro_last <= 1'b0;
      data_last <= 1'b0;
      insert_last <= 1'b0;
      chain_done <= 1'b0;
    end else begin
      chain_clear <= read_start;
      macro_last <= last_read;
      data_last <= macro_last;
      insert_last <= data_last;
      chain_done <= insert_last;
    end
  end

  // check the event spacing
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_start && active))
        else $error("rds_scheduler: read start while slot %0d is still being read", read_slot);
    end
  end

endmodule
