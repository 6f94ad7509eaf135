// Sort chain of one region
module rds_sort_chain
  import rds_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // insertion from the scheduler
  input  logic                        clear,
  input  logic                        insert_valid,
  input  logic [31:0]                 insert_object,

  // entries in descending pT, with the store that holds each payload
  output logic [N-1:0]                entry_valid,
  output logic [N-1:0][9:0]           entry_pt,
  output logic [N-1:0][RANK_BITS-1:0] entry_store,
  output logic [N-1:0][21:0]          store_payload
);

  localparam int COPIES = 3;
  localparam int SPAN = (N + COPIES - 1) / COPIES;

  // The new pT is registered in several copies, each driving SPAN entries.
  // The keep attribute on their processes stops synthesis from merging them.
  logic [COPIES-1:0]       new_valid;
  logic [COPIES-1:0][9:0]  new_pt;
  logic [21:0]             new_payload;

  logic [N-1:0] above_valid;
  logic [N-1:0] beaten;
  logic [N-1:0] entry_enable;
  logic [N-1:0] entry_clk;
  logic [N-1:0] store_enable;
  logic [N-1:0] store_clk;

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    // register the new pT
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        new_valid[c] <= 1'b0;
      end else begin
        new_valid[c] <= insert_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      new_pt[c] <= insert_object[31:22];
    end
  end

  // register the new payload
  always_ff @(posedge clk) begin
    new_payload <= insert_object[21:0];
  end

  assign above_valid = {entry_valid[N-2:0], 1'b1};

  for (genvar i = 0; i < N; i++) begin : g_entry
    localparam int COPY = i / SPAN;

    // compare with the new object
    assign beaten[i] = !entry_valid[i] || new_pt[COPY] > entry_pt[i];

    // The valid bits form a thermometer code, so an insertion extends it by
    // one entry wherever the object lands.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else if (clear) begin
        entry_valid[i] <= 1'b0;
      end else if (new_valid[COPY] && above_valid[i]) begin
        entry_valid[i] <= 1'b1;
      end
    end

    // Clock an entry only when it moves, and throughout reset. A simulator
    // sees no reset edge when the reset is low from time zero, so the gate is
    // held open for the reset to reach the store indices at a clock edge.
    assign entry_enable[i] = !rst_n || (new_valid[COPY] && beaten[i]);

    rds_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_enable[i]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[i])
    );

    // The store indices stay a permutation of 0 to N-1 from reset on, because
    // each insertion moves the last entry's store to the new entry. Clearing
    // the chain therefore leaves them alone.
    if (i == 0) begin : g_head
      always_ff @(posedge entry_clk[i] or negedge rst_n) begin
        if (!rst_n) begin
          entry_store[i] <= RANK_BITS'(i);
        end else begin
          entry_store[i] <= entry_store[N-1];
        end
      end

      always_ff @(posedge entry_clk[i]) begin
        entry_pt[i] <= new_pt[COPY];
      end
    end else begin : g_body
      // take the entry above when it is beaten, else the new object
      always_ff @(posedge entry_clk[i] or negedge rst_n) begin
        if (!rst_n) begin
          entry_store[i] <= RANK_BITS'(i);
        end else begin
          entry_store[i] <= beaten[i-1] ? entry_store[i-1] : entry_store[N-1];
        end
      end

      always_ff @(posedge entry_clk[i]) begin
        entry_pt[i] <= beaten[i-1] ? entry_pt[i-1] : new_pt[COPY];
      end
    end
  end

  for (genvar s = 0; s < N; s++) begin : g_store
    // write the payload into the store that the last entry frees
    assign store_enable[s] = new_valid[COPIES-1] && beaten[N-1] && entry_store[N-1] == RANK_BITS'(s);

    rds_clock_gate u_store_gate (
      .clk(clk),
      .enable(store_enable[s]),
      .scan_en(scan_en),
      .gated_clk(store_clk[s])
    );

    always_ff @(posedge store_clk[s]) begin
      store_payload[s] <= new_payload;
    end
  end

  // check order, stores and clear
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(clear && new_valid[0]))
        else $error("rds_sort_chain: insertion during clear");
      for (int i = 1; i < N; i++) begin
        assert (!entry_valid[i] || (entry_valid[i-1] && entry_pt[i-1] >= entry_pt[i]))
          else $error("rds_sort_chain: entries %0d and %0d out of order", i - 1, i);
        for (int j = 0; j < i; j++) begin
          assert (entry_store[i] != entry_store[j])
            else $error("rds_sort_chain: entries %0d and %0d share store %0d", j, i, entry_store[i]);
        end
      end
    end
  end

endmodule
