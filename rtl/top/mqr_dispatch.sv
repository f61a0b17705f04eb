// Dispatcher: message tracking, credits, status slots and the dispatch registers.
module mqr_dispatch
  import mqr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           records_ready,

  // LEG PORT
  input  logic                           port_take,
  input  logic                           port_first,
  input  logic                           port_last,
  input  logic [KEY_W-1:0]               port_key,           // row, bank, slice
  input  logic                           port_halted,        // HALT as the port takes
  output logic                           leg_room,           // the port may take a leg next cycle

  // INGRESS
  input  logic                           leg_valid,
  output logic                           leg_accept,
  input  logic [127:0]                   leg_beat,
  input  logic                           leg_halted,         // taken at the port while halted
  input  logic                           fill_valid,
  output logic                           fill_accept,
  input  logic [SIZE_W+KEY_W:0]          fill_word,          // side, quantity, key

  // RECORD ACCESS
  input  logic                           acc_valid,
  output logic                           acc_ready,
  input  logic                           acc_write,
  input  logic [KEY_W-1:0]               acc_key,
  input  logic [FIELD_W-1:0]             acc_field,
  input  logic [CFG_DATA_W-1:0]          acc_wdata,

  // RETURNS FROM THE BAND
  input  logic [SLICES-1:0]              leg_credit_return,
  input  logic [SLICES-1:0]              fill_credit_return,
  input  logic [SLICES-1:0]              cfg_response,
  input  logic [SLICES-1:0][1:0]         slot_release,

  // ADMISSION
  input  logic [OPEN_MESSAGES-1:0]       entry_valid,
  input  logic [1:0]                     entries_released,
  input  logic                           rows_free_valid,
  input  logic [8:0]                     rows_free_count,
  input  logic [1:0]                     ring_queue_ok,
  input  logic                           over_length_ok,

  // DISPATCH REGISTERS
  output logic [SLICES-1:0]              dsp_valid,
  output logic [127:0]                   dsp_beat,
  output logic [TAG_W-1:0]               dsp_tag,
  output logic [SLICES-1:0]              fil_valid,
  output logic [ROW_W:0]                 fil_key,            // row, bank
  output logic [FILL_PAYLOAD_W-1:0]      fil_payload,
  output logic [SLICES-1:0]              cfg_valid,
  output logic                           cfg_write,
  output logic [ROW_W:0]                 cfg_key,            // row, bank
  output logic [FIELD_W-1:0]             cfg_field,
  output logic [CFG_DATA_W-1:0]          cfg_wdata,

  // MESSAGE EVENTS
  output logic                           event_leg,
  output logic                           event_open,
  output logic                           event_last,
  output logic                           event_close_previous,
  output logic [3:0]                     event_entry,

  // OVER-LENGTH LEGS
  output logic                           over_length_valid,
  output logic [KEY_W-1:0]               over_length_key,
  output logic [7:0]                     over_length_sequence,
  output logic [7:0]                     over_length_index,
  output logic                           over_length_halted,

  // CLOCK GATE HOLD
  output logic [SLICES-1:0]              slice_active
);

  localparam int LEG_CREDIT_W = $clog2(LEG_CREDITS + 1);
  localparam int FILL_CREDIT_W = $clog2(FILL_CREDITS + 1);
  localparam int SLOT_W = $clog2(STATUS_SLOTS + 1);
  localparam int FILL_PATIENCE = 16;    // cycles a fill waits for its slice before the leg port closes
  localparam int FILL_PATIENCE_W = $clog2(FILL_PATIENCE + 1);
  localparam int ACCESS_PATIENCE = 8;   // the same for a record access
  localparam int ACCESS_PATIENCE_W = $clog2(ACCESS_PATIENCE + 1);
  localparam int GRANT_ROOM = 3;        // grant cycles owed by a slice, the next leg included, below which the port takes
  localparam int BANK_ROOM = 6;         // the same for each bank of a slice
  localparam int BACKLOG_W = 5;

  // MESSAGE STATE
  logic       message_open;
  logic [7:0] sequence_next;
  logic [7:0] sequence_current;
  logic [7:0] index_current;
  logic       index_over;                 // leg count of the open message passed 256
  logic       message_halted;             // a leg of the open message was halted
  logic [8:0] alloc_row;
  logic [9:0] rows_used;

  // PER-SLICE COUNTERS
  logic [SLICES-1:0][LEG_CREDIT_W-1:0]  leg_credits;
  logic [SLICES-1:0][FILL_CREDIT_W-1:0] fill_credits;
  logic [SLICES-1:0][SLOT_W-1:0]        slots_used;
  logic [SLICES-1:0]                    cfg_pending;
  logic                                 leg_priority;

  // SLICE SELECTS AND BACKLOG
  logic [SLICES-1:0]                     leg_go;
  logic [SLICES-1:0]                     fill_go;
  logic [SLICES-1:0]                     cfg_go;
  logic                                  port_counted;
  logic                                  take_seen;   // counted leg taken at the last edge
  logic [KEY_W-1:0]                      take_key;
  logic                                  take_follow; // and it follows a counted leg of its key by one cycle
  logic [SLICES-1:0][BACKLOG_W-1:0]      grant_backlog;
  logic [SLICES-1:0][1:0][BACKLOG_W-1:0] bank_backlog;
  logic [SLICES-1:0]                     slice_calm;   // no grant cycle owed
  logic [SLICES-1:0][1:0]                bank_calm;
  logic                                  fill_starved;
  logic                                  cfg_starved;

  // LEG DECODE
  logic       leg_first;
  logic       leg_last;
  logic [1:0] leg_slice;
  logic       leg_starts;
  logic [7:0] leg_sequence;
  logic [7:0] leg_index;
  logic       leg_over;
  logic       leg_dispatch;

  assign leg_first = leg_beat[15];
  assign leg_last = leg_beat[14];
  assign leg_slice = leg_beat[1:0];
  assign leg_starts = leg_first || !message_open;
  assign leg_sequence = leg_starts ? sequence_next : sequence_current;
  assign leg_index = leg_starts ? 8'd0 : index_current;
  assign leg_over = !leg_starts && index_over;

  // FILL DECODE
  logic [1:0] fill_slice;

  assign fill_slice = fill_word[1:0];

  // STATUS SLOT SHARING
  // A leg and a fill for one slice in the same cycle need two free slots. The
  // one without priority waits for the second slot, and priority passes over
  // after each such conflict, so neither link starves.
  logic same_slice;
  logic leg_slot_ok;
  logic fill_slot_ok;

  assign same_slice = leg_valid && fill_valid && (leg_slice == fill_slice);

  always_comb begin
    leg_slot_ok = slots_used[leg_slice] < SLOT_W'(STATUS_SLOTS);
    fill_slot_ok = slots_used[fill_slice] < SLOT_W'(STATUS_SLOTS);
    if (same_slice && !leg_priority) begin
      leg_slot_ok = slots_used[leg_slice] < SLOT_W'(STATUS_SLOTS - 1);
    end
    if (same_slice && leg_priority) begin
      fill_slot_ok = slots_used[fill_slice] < SLOT_W'(STATUS_SLOTS - 1);
    end
  end

  // OPEN MESSAGES
  // Messages are counted at the port, because the ingress register and its
  // skid entry hold legs that the dispatcher has not seen. Ready drops once
  // sixteen are open, also for a leg that would only continue the last one.
  logic       port_message_open;
  logic       port_starts;
  logic [4:0] open_messages;
  logic [4:0] open_kept;

  assign port_starts = port_take && (port_first || !port_message_open);
  assign open_kept = open_messages - 5'(entries_released);

  // The port's own start only picks between two compares, to keep it short.
  logic message_room;

  assign message_room = port_starts ? (open_kept < 5'(OPEN_MESSAGES - 1)) : (open_kept < 5'(OPEN_MESSAGES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_message_open <= 1'b0;
      open_messages <= '0;
    end else begin
      if (port_take) begin
        port_message_open <= !port_last;
      end
      open_messages <= open_kept + 5'(port_starts);
    end
  end

  // LEG ADMISSION
  // Table entries follow the sequence number, so a message also waits here
  // while the one sixteen before it still holds its entry.
  logic leg_normal_ok;
  logic leg_cut;
  logic leg_diverted;
  logic leg_diverted_ok;

  assign leg_normal_ok = (leg_credits[leg_slice] != '0)
                      && leg_slot_ok
                      && (rows_used != 10'(RING_ROWS))
                      && ring_queue_ok[alloc_row[0]]
                      && (!leg_starts || !entry_valid[sequence_next[3:0]]);

  // Halted legs take the over-length path. A halted leg that opens a message
  // still waits for its table entry, because a message without survivors
  // can release its entry before an older frame has left. A message stays
  // halted from its first halted leg to its end, so that a frame never
  // skips legs whose ring rows were not taken.
  assign leg_cut = leg_halted || (message_halted && !leg_starts);
  assign leg_diverted = leg_over || leg_cut;
  assign leg_diverted_ok = over_length_ok && (!leg_starts || !entry_valid[sequence_next[3:0]]);
  assign leg_accept = leg_valid && (leg_diverted ? leg_diverted_ok : leg_normal_ok);
  assign leg_dispatch = leg_accept && !leg_diverted;

  // FILL AND ACCESS ADMISSION
  // A fill or record access goes to its slice only while the slice owes no
  // grant cycle and its bank at most one cycle, so that it does not take a
  // grant or a bank cycle from legs already taken. A record access also
  // waits while the port takes a leg for its slice. A fill does not, which
  // keeps the port's inputs out of the fill ingress's clock gates, so a leg
  // taken in that cycle follows the fill. One that has waited its patience
  // closes the leg port until its slice is calm.
  logic                       cfg_accept;
  logic                       fill_calm;
  logic                       cfg_calm;
  logic [FILL_PATIENCE_W-1:0] fill_waited;
  logic [ACCESS_PATIENCE_W-1:0] cfg_waited;

  logic cfg_port_block;   // the port takes a leg for the access's slice

  assign fill_calm = slice_calm[fill_slice] && bank_calm[fill_slice][fill_word[2]];
  assign cfg_port_block = port_counted && (port_key[1:0] == acc_key[1:0]);
  assign cfg_calm = slice_calm[acc_key[1:0]] && bank_calm[acc_key[1:0]][acc_key[2]] && !cfg_port_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_waited <= '0;
      cfg_waited <= '0;
    end else begin
      if (!fill_valid || fill_accept) begin
        fill_waited <= '0;
      end else if (fill_waited != FILL_PATIENCE_W'(FILL_PATIENCE)) begin
        fill_waited <= fill_waited + 1'b1;
      end
      if (!acc_valid || cfg_accept) begin
        cfg_waited <= '0;
      end else if (cfg_waited != ACCESS_PATIENCE_W'(ACCESS_PATIENCE)) begin
        cfg_waited <= cfg_waited + 1'b1;
      end
    end
  end

  assign fill_starved = fill_valid && (fill_waited == FILL_PATIENCE_W'(FILL_PATIENCE));
  assign cfg_starved = acc_valid && (cfg_waited == ACCESS_PATIENCE_W'(ACCESS_PATIENCE));

  assign fill_accept = fill_valid && (fill_credits[fill_slice] != '0) && fill_slot_ok && fill_calm;
  assign acc_ready = records_ready && cfg_calm;
  assign cfg_accept = acc_valid && acc_ready;

  // SLICE SELECTS
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      leg_go[slice] = leg_dispatch && (leg_slice == 2'(slice));
      fill_go[slice] = fill_accept && (fill_slice == 2'(slice));
      cfg_go[slice] = cfg_accept && (acc_key[1:0] == 2'(slice));
    end
  end

  // SLICE BACKLOG
  // The port takes a leg only while no slice is behind, so that the legs
  // ahead of the last leg of a message are granted without delaying it, and
  // fills and record accesses wait for a calm slice. For
  // each slice the dispatcher keeps the cycles of work that it owes to the
  // grant and to each bank, less one a cycle. Every request takes the grant
  // for a cycle. A bank is read by every request and written again by every
  // leg, fill and record write, so two writers of one bank take four of its
  // cycles, and the slice grants them at one in two cycles at best.
  //
  // A leg counts from the edge that takes it, unless HALT was 1 there. The
  // slice grants one key at most every other cycle, so a leg taken one edge
  // after a counted leg of its key owes a second grant cycle, which it adds
  // from the edge after its own. The room is registered, so it must hold for
  // any key of the next leg. The leg taken at this edge is known already,
  // and both of its outcomes are compared ahead of it.

  assign port_counted = port_take && !port_halted;

  function automatic logic [BACKLOG_W-1:0] backlog_limit(int work);
    return (work > (1 << BACKLOG_W) - 1) ? '1 : BACKLOG_W'(work);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_seen <= 1'b0;
      take_follow <= 1'b0;
    end else begin
      take_seen <= port_counted;
      take_follow <= port_counted && take_seen && (port_key == take_key);
    end
  end

  always_ff @(posedge clk) begin
    take_key <= port_key;
  end

  // Room is formed for each key that the leg at this edge may carry, and for
  // no leg, so that the key only picks one of them.
  logic [SLICES-1:0]             grant_free;     // room for one more leg after no leg here
  logic [SLICES-1:0]             grant_spare;    // room for one more leg after a leg here
  logic [SLICES-1:0][1:0]        bank_free;
  logic [SLICES-1:0][1:0]        bank_spare;
  logic [SLICES-1:0][1:0]        room_keyed;     // room with the leg here in that bank of that slice
  logic                          room_unkeyed;
  logic                          port_room;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [BACKLOG_W:0] grant_owed;
      logic [BACKLOG_W:0] bank_owed [2];
      grant_owed = (BACKLOG_W+1)'(grant_backlog[slice]) + (BACKLOG_W+1)'(take_seen && take_key[1:0] == 2'(slice))
                 + (BACKLOG_W+1)'(take_follow && take_key[1:0] == 2'(slice));
      grant_free[slice] = grant_owed < (BACKLOG_W+1)'(GRANT_ROOM);
      grant_spare[slice] = grant_owed + 1'b1 < (BACKLOG_W+1)'(GRANT_ROOM);
      slice_calm[slice] = (grant_owed == '0);
      for (int bank = 0; bank < 2; bank++) begin
        bank_owed[bank] = (BACKLOG_W+1)'(bank_backlog[slice][bank])
                        + ((take_seen && take_key[2:0] == {1'(bank), 2'(slice)}) ? (BACKLOG_W+1)'(2) : '0);
        bank_free[slice][bank] = bank_owed[bank] < (BACKLOG_W+1)'(BANK_ROOM);
        bank_spare[slice][bank] = bank_owed[bank] + 2'd2 < (BACKLOG_W+1)'(BANK_ROOM);
        bank_calm[slice][bank] = bank_owed[bank] <= (BACKLOG_W+1)'(1);
      end
    end
  end

  // LEG CREDIT RESERVE
  // For each slice, its leg credits less the counted legs that the port has
  // taken and the dispatcher has not yet accepted, so that every leg taken
  // finds its credit at dispatch. A counted leg takes its credit from the
  // reserve at the edge that takes it, and gives it back if it leaves by the
  // over-length path. The port takes only while every slice has a credit in
  // reserve for the next leg, after the leg taken at this edge; a credit
  // returned by the band in this cycle counts, one given back does not.
  logic [SLICES-1:0][LEG_CREDIT_W-1:0] credit_reserve;
  logic [SLICES-1:0]                   credit_free;      // a credit for one more leg after no leg here
  logic [SLICES-1:0]                   credit_spare;     // a credit for one more leg after a leg here
  logic [SLICES-1:0]                   credit_giveback;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      credit_free[slice] = (credit_reserve[slice] != '0) || leg_credit_return[slice];
      credit_spare[slice] = (credit_reserve[slice] > LEG_CREDIT_W'(1))
                         || ((credit_reserve[slice] != '0) && leg_credit_return[slice]);
      credit_giveback[slice] = leg_accept && leg_diverted && !leg_halted && (leg_slice == 2'(slice));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        credit_reserve[slice] <= LEG_CREDIT_W'(LEG_CREDITS);
      end
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        logic [LEG_CREDIT_W-1:0] reserve_kept;
        reserve_kept = credit_reserve[slice] + LEG_CREDIT_W'(leg_credit_return[slice]) + LEG_CREDIT_W'(credit_giveback[slice]);
        credit_reserve[slice] <= (port_counted && port_key[1:0] == 2'(slice)) ? reserve_kept - 1'b1 : reserve_kept;
      end
    end
  end

  always_comb begin
    room_unkeyed = (&grant_free) && (&bank_free) && (&credit_free);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int bank = 0; bank < 2; bank++) begin
        logic [SLICES-1:0]      grant_after;
        logic [SLICES-1:0][1:0] bank_after;
        logic [SLICES-1:0]      credit_after;
        grant_after = grant_free;
        grant_after[slice] = grant_spare[slice];
        bank_after = bank_free;
        bank_after[slice][bank] = bank_spare[slice][bank];
        credit_after = credit_free;
        credit_after[slice] = credit_spare[slice];
        room_keyed[slice][bank] = (&grant_after) && (&bank_after) && (&credit_after);
      end
    end
  end

  assign port_room = port_counted ? room_keyed[port_key[1:0]][port_key[2]] : room_unkeyed;

  // Both counts, with and without a record access, are formed ahead of the
  // port's leg, which only picks one of them. This keeps the port's inputs
  // short into the counts.
  logic cfg_open;   // an access goes if the port takes no leg for its slice

  assign cfg_open = acc_valid && records_ready && slice_calm[acc_key[1:0]] && bank_calm[acc_key[1:0]][acc_key[2]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_backlog <= '0;
      bank_backlog <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        int  grant_work;
        int  grant_sent;
        int  bank_work [2];
        int  bank_sent [2];
        logic cfg_here;
        cfg_here = cfg_open && (acc_key[1:0] == 2'(slice));
        grant_work = (grant_backlog[slice] != '0) ? int'(grant_backlog[slice]) - 1 : 0;
        grant_work += int'(take_seen && take_key[1:0] == 2'(slice)) + int'(take_follow && take_key[1:0] == 2'(slice));
        grant_work += int'(fill_go[slice]);
        grant_sent = grant_work + int'(cfg_here);
        grant_backlog[slice] <= backlog_limit(cfg_port_block ? grant_work : grant_sent);
        for (int bank = 0; bank < 2; bank++) begin
          bank_work[bank] = (bank_backlog[slice][bank] != '0) ? int'(bank_backlog[slice][bank]) - 1 : 0;
          bank_work[bank] += (take_seen && take_key[2:0] == {1'(bank), 2'(slice)}) ? 2 : 0;
          bank_work[bank] += (fill_go[slice] && fill_word[2] == 1'(bank)) ? 2 : 0;
          bank_sent[bank] = bank_work[bank] + ((cfg_here && acc_key[2] == 1'(bank)) ? (acc_write ? 2 : 1) : 0);
          bank_backlog[slice][bank] <= backlog_limit(cfg_port_block ? bank_work[bank] : bank_sent[bank]);
        end
      end
    end
  end

  assign leg_room = message_room && port_room && !fill_starved && !cfg_starved;

  // MESSAGE TRACKING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_open <= 1'b0;
      sequence_next <= '0;
      sequence_current <= '0;
      index_current <= '0;
      index_over <= 1'b0;
      message_halted <= 1'b0;
      alloc_row <= '0;
    end else if (leg_accept) begin
      message_open <= !leg_last;
      if (leg_starts) begin
        sequence_current <= sequence_next;
        sequence_next <= sequence_next + 8'd1;
      end
      index_current <= leg_index + 8'd1;
      index_over <= leg_over || (leg_index == 8'(MAX_LEGS - 1));
      message_halted <= leg_cut;
      if (leg_dispatch) begin
        alloc_row <= alloc_row + 9'd1;
      end
    end
  end

  // RING OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_used <= '0;
    end else begin
      rows_used <= rows_used + {9'd0, leg_dispatch} - (rows_free_valid ? {1'b0, rows_free_count} : 10'd0);
    end
  end

  // CREDITS AND SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        leg_credits[slice] <= LEG_CREDIT_W'(LEG_CREDITS);
        fill_credits[slice] <= FILL_CREDIT_W'(FILL_CREDITS);
        slots_used[slice] <= '0;
        cfg_pending[slice] <= 1'b0;
      end
      leg_priority <= 1'b1;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        leg_credits[slice] <= leg_credits[slice] - LEG_CREDIT_W'(leg_go[slice]) + LEG_CREDIT_W'(leg_credit_return[slice]);
        fill_credits[slice] <= fill_credits[slice] - FILL_CREDIT_W'(fill_go[slice]) + FILL_CREDIT_W'(fill_credit_return[slice]);
        slots_used[slice] <= slots_used[slice] + SLOT_W'(leg_go[slice]) + SLOT_W'(fill_go[slice]) - SLOT_W'(slot_release[slice]);
        if (cfg_go[slice]) begin
          cfg_pending[slice] <= 1'b1;
        end else if (cfg_response[slice]) begin
          cfg_pending[slice] <= 1'b0;
        end
      end
      if (same_slice && (leg_priority ? leg_dispatch : fill_accept)) begin
        leg_priority <= !leg_priority;
      end
    end
  end

  // DISPATCH REGISTER VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_valid <= '0;
      fil_valid <= '0;
      cfg_valid <= '0;
      event_leg <= 1'b0;
      event_open <= 1'b0;
      event_last <= 1'b0;
      event_close_previous <= 1'b0;
      over_length_valid <= 1'b0;
    end else begin
      dsp_valid <= leg_go;
      fil_valid <= fill_go;
      cfg_valid <= cfg_go;
      event_leg <= leg_dispatch;
      event_open <= leg_accept && leg_starts;
      event_last <= leg_accept && leg_last;
      event_close_previous <= leg_accept && leg_first && message_open;
      over_length_valid <= leg_accept && leg_diverted;
    end
  end

  // DISPATCH REGISTER PAYLOADS
  // Payloads load on any admission and are qualified by the valids.
  logic payload_clk;
  logic gate_enable;

  // A waiting fill or access opens the gate too, which keeps the leg port's
  // input out of the gate's enable.
  assign gate_enable = leg_accept || fill_valid || acc_valid;

  mqr_icg u_payload_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    dsp_beat <= leg_beat;
    dsp_tag <= {leg_sequence, leg_index, alloc_row};
    event_entry <= leg_sequence[3:0];
    over_length_key <= leg_beat[KEY_W-1:0];
    over_length_sequence <= leg_sequence;
    over_length_index <= leg_index;
    over_length_halted <= leg_cut;
    fil_key <= fill_word[KEY_W-1:2];
    fil_payload <= fill_word[SIZE_W+KEY_W:KEY_W];
    cfg_write <= acc_write;
    cfg_key <= acc_key[KEY_W-1:2];
    cfg_field <= acc_field;
    cfg_wdata <= acc_wdata;
  end

  // CLOCK GATE HOLD
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_active[slice] = leg_go[slice]
                         || fill_go[slice]
                         || cfg_go[slice]
                         || (leg_credits[slice] != LEG_CREDIT_W'(LEG_CREDITS))
                         || (fill_credits[slice] != FILL_CREDIT_W'(FILL_CREDITS))
                         || cfg_pending[slice];
    end
  end

`ifndef SYNTHESIS
  // ASSERTIONS
  // Checks start after RESET_EDGES edges in reset, because the state and the
  // reset synchronizers ahead of this block are arbitrary until then.
  localparam int RESET_EDGES = 4;  // synchronizer, one past cycle

  logic [2:0] reset_run = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_run <= reset_run + 3'd1;
      if (reset_run == 3'(RESET_EDGES - 1)) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_run <= '0;
    end
  end

  // A leg that the port took finds its credit at dispatch.
  leg_credit_at_dispatch : assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
    leg_valid && !leg_diverted |-> leg_credits[leg_slice] != '0);

  // The port takes a counted leg only with a credit in its slice's reserve.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_reserve_check
    leg_credit_reserved : assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
      port_counted && port_key[1:0] == 2'(slice)
      |-> credit_reserve[slice] != '0 || leg_credit_return[slice] || credit_giveback[slice]);
  end
`endif

endmodule
