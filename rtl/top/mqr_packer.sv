// Packer: message table, survive bits, header build and the drain of survivors.
module mqr_packer
  import mqr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // MESSAGE EVENTS FROM THE DISPATCHER
  input  logic                          event_leg,
  input  logic                          event_open,
  input  logic                          event_last,
  input  logic                          event_close_previous,
  input  logic [3:0]                    event_entry,
  input  logic [8:0]                    event_row,

  // DECISIONS FROM THE BAND
  input  logic [SLICES-1:0]             res_valid,
  input  logic [SLICES-1:0]             res_kind,
  input  logic [SLICES-1:0][TAG_W-1:0]  res_tag,
  input  logic [SLICES-1:0][1:0]        res_decision,

  // TABLE AND RING STATE
  output logic [OPEN_MESSAGES-1:0]      entry_valid,
  output logic [1:0]                    entries_released,
  output logic                          rows_free_valid,
  output logic [8:0]                    rows_free_count,

  // HEADER
  output logic                          header_valid,
  input  logic                          header_take,
  output logic [8:0]                    header_survivors,
  output logic [8:0]                    header_legs,
  output logic [7:0]                    header_sequence,
  output logic [3:0]                    header_entry,

  // FRAME DONE
  input  logic                          frame_done,
  input  logic [3:0]                    frame_entry,

  // DRAIN READS
  input  logic                          read_space,
  output logic                          read_valid,
  output logic [8:0]                    read_row,
  output logic [8:0]                    read_start_row,
  output logic                          read_last
);

  // MESSAGE TABLE
  logic [OPEN_MESSAGES-1:0][8:0] legs;
  logic [OPEN_MESSAGES-1:0][8:0] decided;
  logic [OPEN_MESSAGES-1:0][8:0] survivors;
  logic [OPEN_MESSAGES-1:0]      last_seen;

  // SURVIVE BITS
  logic [RING_ROWS-1:0]          survive;

  // DRAIN STATE
  // Messages take consecutive ring rows and sequence numbers and leave in
  // order, so the head's start row and sequence number are kept as running
  // values here rather than per entry.
  logic [3:0] drain_entry;
  logic [8:0] drain_start_row;
  logic [7:0] drain_sequence;
  logic       drain_active;
  logic [8:0] scan_row;
  logic [8:0] reads_left;

  // DECISION COUNTS PER ENTRY
  logic [OPEN_MESSAGES-1:0][2:0] decided_add;
  logic [OPEN_MESSAGES-1:0][2:0] survivors_add;

  always_comb begin
    for (int entry = 0; entry < OPEN_MESSAGES; entry++) begin
      decided_add[entry] = '0;
      survivors_add[entry] = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (res_valid[slice] && !res_kind[slice] && (res_tag[slice][20:17] == 4'(entry))) begin
          decided_add[entry] = decided_add[entry] + 3'd1;
          if (res_decision[slice] == DEC_ACCEPT) begin
            survivors_add[entry] = survivors_add[entry] + 3'd1;
          end
        end
      end
    end
  end

  // HEAD OF THE DRAIN
  logic head_complete;
  logic head_empty;
  logic head_start;
  logic head_release;

  assign head_complete = entry_valid[drain_entry]
                      && last_seen[drain_entry]
                      && (decided[drain_entry] == legs[drain_entry])
                      && !drain_active;
  assign head_empty = survivors[drain_entry] == '0;
  assign head_start = head_complete && !head_empty && !header_valid;
  assign head_release = head_complete && head_empty;

  // SURVIVOR SEARCH
  // The scan looks at one aligned group of eight rows a cycle, so a run of
  // dropped or rejected legs costs one cycle per group and not per row.
  logic [7:0] group_bits;
  logic [7:0] group_mask;
  logic       group_hit;
  logic [2:0] group_position;
  logic [8:0] hit_row;
  logic       read_issue;
  logic       drain_finish;

  assign group_bits = survive[{scan_row[8:3], 3'b000} +: 8];
  assign group_mask = group_bits & (8'hff << scan_row[2:0]);
  assign group_hit = group_mask != '0;

  always_comb begin
    group_position = '0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (group_mask[bit_index]) begin
        group_position = 3'(bit_index);
      end
    end
  end

  assign hit_row = {scan_row[8:3], group_position};
  assign read_issue = drain_active && group_hit && read_space;
  assign drain_finish = read_issue && (reads_left == 9'd1);

  // CLOCK GATE
  // Without an event, a decision, a frame leaving or a drain under way, the
  // table and the drain hold still. A complete head keeps the clock on until
  // its header or release is done.
  logic gated_clk;
  logic gate_enable;

  assign gate_enable = !rst_n || (|res_valid) || event_leg || event_open || event_last || event_close_previous
                    || frame_done || header_take || drain_active || head_complete || read_valid
                    || rows_free_valid || (entries_released != '0);

  mqr_icg u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // TABLE UPDATES
  logic [OPEN_MESSAGES-1:0] entry_release;

  always_comb begin
    for (int entry = 0; entry < OPEN_MESSAGES; entry++) begin
      entry_release[entry] = (head_release && (drain_entry == 4'(entry)))
                          || (frame_done && (frame_entry == 4'(entry)));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int entry = 0; entry < OPEN_MESSAGES; entry++) begin
        if (event_open && (event_entry == 4'(entry))) begin
          entry_valid[entry] <= 1'b1;
        end else if (entry_release[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // Two entries can end in one cycle, a message without survivors and a frame that has left.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      entries_released <= '0;
    end else begin
      entries_released <= 2'(head_release) + 2'(frame_done);
    end
  end

  // Only legs sent to a slice are counted. A message opened by a halted leg
  // starts at 0, so a message of halted legs has nothing to wait for and is
  // released like one without survivors.
  // A drained entry stays valid until its frame has left, so its last flag
  // is dropped when the drain ends. A drain that comes round to the entry
  // again, behind fifteen messages without survivors, then waits for the
  // next message instead of sending the held frame a second time.
  always_ff @(posedge gated_clk) begin
    for (int entry = 0; entry < OPEN_MESSAGES; entry++) begin
      if (event_open && (event_entry == 4'(entry))) begin
        legs[entry] <= 9'(event_leg);
        decided[entry] <= '0;
        survivors[entry] <= '0;
        last_seen[entry] <= event_last;
      end else begin
        if (event_leg && (event_entry == 4'(entry))) begin
          legs[entry] <= legs[entry] + 9'd1;
        end
        if ((event_last && (event_entry == 4'(entry))) || (event_close_previous && (event_entry - 4'd1 == 4'(entry)))) begin
          last_seen[entry] <= 1'b1;
        end else if (drain_finish && (drain_entry == 4'(entry))) begin
          last_seen[entry] <= 1'b0;
        end
        decided[entry] <= decided[entry] + 9'(decided_add[entry]);
        survivors[entry] <= survivors[entry] + 9'(survivors_add[entry]);
      end
    end
  end

  // SURVIVE BIT UPDATES
  // A row is cleared when it is handed to a new leg, long before its decision
  // can set it, so a set and a clear never meet on one row.
  always_ff @(posedge gated_clk) begin
    for (int row = 0; row < RING_ROWS; row++) begin
      if (event_leg && (event_row == 9'(row))) begin
        survive[row] <= 1'b0;
      end else begin
        for (int slice = 0; slice < SLICES; slice++) begin
          if (res_valid[slice] && !res_kind[slice] && (res_decision[slice] == DEC_ACCEPT) && (res_tag[slice][8:0] == 9'(row))) begin
            survive[row] <= 1'b1;
          end
        end
      end
    end
  end

  // HEADER REGISTER
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else if (head_start) begin
      header_valid <= 1'b1;
    end else if (header_take) begin
      header_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (head_start) begin
      header_survivors <= survivors[drain_entry];
      header_legs <= legs[drain_entry];
      header_sequence <= drain_sequence;
      header_entry <= drain_entry;
    end
  end

  // DRAIN CONTROL
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      drain_entry <= '0;
      drain_start_row <= '0;
      drain_sequence <= '0;
      drain_active <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_issue;
      if (head_release || drain_finish) begin
        drain_entry <= drain_entry + 4'd1;
        drain_start_row <= drain_start_row + legs[drain_entry];
        drain_sequence <= drain_sequence + 8'd1;
      end
      if (head_start) begin
        drain_active <= 1'b1;
      end else if (drain_finish) begin
        drain_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (head_start) begin
      scan_row <= drain_start_row;
      reads_left <= survivors[drain_entry];
    end else if (read_issue) begin
      scan_row <= hit_row + 9'd1;
      reads_left <= reads_left - 9'd1;
    end else if (drain_active && !group_hit) begin
      scan_row <= {scan_row[8:3] + 6'd1, 3'b000};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_issue) begin
      read_row <= hit_row;
      read_start_row <= drain_start_row;
      read_last <= reads_left == 9'd1;
    end
  end

  // RING ROWS RELEASED
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      rows_free_valid <= 1'b0;
    end else begin
      rows_free_valid <= head_release || drain_finish;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (head_release || drain_finish) begin
      rows_free_count <= legs[drain_entry];
    end
  end

endmodule
