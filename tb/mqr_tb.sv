module mqr_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import mqr_ref_pkg::*;

  // CLOCKS AND RESETS
  real clk_period = 1.0343;
  real fab_period = 4.0;
  logic clk = 0;
  logic fab_clk = 0;
  logic rst_n = 0;
  logic fab_rst_n = 0;

  // PORTS
  logic         leg_valid = 0;
  logic         leg_ready;
  logic [127:0] leg_data = 0;
  logic         fill_valid = 0;
  logic         fill_ready;
  logic [63:0]  fill_data = 0;
  logic         rej_valid;
  logic         rej_ready = 0;
  logic [63:0]  rej_data;
  logic         mac_valid;
  logic         mac_ready = 0;
  logic [127:0] mac_data;
  logic         mac_sop;
  logic         mac_eop;
  logic         HSEL = 0;
  logic [16:0]  HADDR = 0;
  logic [1:0]   HTRANS = 0;
  logic         HWRITE = 0;
  logic [2:0]   HSIZE = 2;
  logic [2:0]   HBURST = 0;
  logic [3:0]   HPROT = 0;
  logic [31:0]  HWDATA = 0;
  logic         HREADY;
  logic         HREADYOUT;
  logic [31:0]  HRDATA;
  logic         HRESP;
  logic         scan_en = 0;
  logic [25:0]  scan_in = 0;
  logic [25:0]  scan_out;
  logic         hready_select = 0;  // data phase of this slave

  assign HREADY = hready_select ? HREADYOUT : 1'b1;

  mqr_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .fab_clk   (fab_clk),
    .fab_rst_n (fab_rst_n),
    .leg_valid (leg_valid),
    .leg_ready (leg_ready),
    .leg_data  (leg_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data (fill_data),
    .rej_valid (rej_valid),
    .rej_ready (rej_ready),
    .rej_data  (rej_data),
    .mac_valid (mac_valid),
    .mac_ready (mac_ready),
    .mac_data  (mac_data),
    .mac_sop   (mac_sop),
    .mac_eop   (mac_eop),
    .HSEL      (HSEL),
    .HADDR     (HADDR),
    .HTRANS    (HTRANS),
    .HWRITE    (HWRITE),
    .HSIZE     (HSIZE),
    .HBURST    (HBURST),
    .HPROT     (HPROT),
    .HWDATA    (HWDATA),
    .HREADY    (HREADY),
    .HREADYOUT (HREADYOUT),
    .HRDATA    (HRDATA),
    .HRESP     (HRESP),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RUN SETTINGS
  mqr_model model = new;
  mqr_rng rng = new(1);
  mqr_rng noise = new(2);
  mqr_rng master_noise = new(3);  // HWDATA of a master in reset
  string test = "workload";
  longint seed = 1;
  real watchdog_us = 200.0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("period_ns=%f", clk_period));
    rng = new(64'(seed));
    noise = new(64'(seed) ^ 64'h5555);
    master_noise = new(64'(seed) ^ 64'h3333);
    run_name = test;
    run_seed = seed;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(fab_period / 2.0) fab_clk = ~fab_clk;
  end

  // STIMULUS QUEUES
  // Header timing of a message closed by a leg
  localparam int HEADER_UNTIMED = 0;
  localparam int HEADER_CLEAN = 1;   // egress idle, no contention: one value
  localparam int HEADER_LOADED = 2;  // egress idle, contention allowed

  typedef struct packed {
    bit         timed;
    int         extra;  // exact decision latency over the lone leg's, -1 unchecked
    int         header;
    int         gap;
    bit [127:0] data;
  } leg_item_t;

  typedef struct packed {
    int        gap;
    bit [63:0] data;
  } fill_item_t;

  leg_item_t leg_queue[$];
  fill_item_t fill_queue[$];
  bit leg_timed = 0;
  int leg_extra = -1;
  int leg_header = HEADER_UNTIMED;

  // READY PATTERNS
  localparam int READY_HIGH = 0;
  localparam int READY_STRETCHES = 1;
  localparam int READY_LINE_RATE = 2;
  localparam int READY_LOW = 3;

  class ready_pattern;
    int mode = READY_HIGH;
    int low_min = 1;
    int low_max = 400;
    int high_min = 1;
    int high_max = 40;
    int left;
    bit level = 1;
    int credit;
    mqr_rng draw;

    function new(mqr_rng source);
      draw = source;
    endfunction

    function bit next();
      case (mode)
        READY_HIGH: return 1;
        READY_LOW: return 0;
        READY_LINE_RATE: begin
          // 100 of every 123.75 cycles, spread evenly
          credit += 400;
          if (credit >= 495) begin
            credit -= 495;
            return 1;
          end
          return 0;
        end
        default: begin
          if (left <= 0) begin
            level = !level;
            left = level ? draw.range(high_min, high_max) : draw.range(low_min, low_max);
          end
          left--;
          return level;
        end
      endcase
    endfunction
  endclass

  ready_pattern rej_pattern = new(noise);
  ready_pattern mac_pattern = new(noise);
  bit readies_forced = 0;

  // MAIN CLOCK MONITOR AND DRIVERS
  longint cycle = 0;
  int rst_low_edges = 0;
  longint release_cycle = -1;
  bit armed = 0;
  bit clear_seen = 0;
  real clear_time = 0;
  bit rej_waiting = 0;
  bit mac_waiting = 0;
  longint rej_first = 0;
  longint mac_first = 0;
  longint legs_taken = 0;
  longint quiet_cycles = 0;
  real first_leg_ns = -1;  // traffic window of the workload run
  real last_out_ns = -1;

  // HEADER TIMING
  typedef struct packed {
    longint close_cycle;
    int     kind;
    int     follows;  // legs taken one cycle behind a taken leg of their key
  } header_watch_t;

  header_watch_t header_watch[int];  // by sequence number
  int header_clean_best = -1;
  int header_clean_worst = -1;
  int header_clean_count = 0;
  int header_loaded_worst = -1;
  int header_loaded_count = 0;
  int header_follows_worst = 0;
  int header_net_worst = -1;  // latency less the followers

  // same-key followers at the port
  bit [10:0] take_key;
  longint take_cycle = -2;
  int message_follows[int];  // by sequence number
  longint follows_taken = 0;
  bit take_logging = 0;
  longint take_log[$];

  // Idle run phases, also read by the gate probe
  localparam int GATES_RUNNING = 0;
  localparam int GATES_STOPPED = 1;  // drained and settled, no clock gate may open
  localparam int GATES_RESUMED = 2;  // traffic again, every clock gate must open
  int gate_phase = GATES_RUNNING;

  // Latency in edges from the leg that closed the message to its first header beat. Every
  // timed message is sent with egress idle, so each one is held to the limit. Each leg that
  // the port took one cycle behind a leg of its key adds a cycle to the limit.
  function automatic void header_seen(int sequence_number, longint first_cycle);
    int latency;
    int limit;
    if (!header_watch.exists(sequence_number)) return;
    latency = int'(first_cycle - 1 - header_watch[sequence_number].close_cycle);
    limit = model.header_limit + header_watch[sequence_number].follows;
    if (latency > limit)
      mismatch($sformatf("header latency of message %0d with egress idle%s%s", sequence_number,
                         choose(header_watch[sequence_number].kind == HEADER_CLEAN, " and no contention", ""),
                         (header_watch[sequence_number].follows > 0)
                           ? $sformatf(" and %0d same-key followers", header_watch[sequence_number].follows) : ""),
               $sformatf("at most %0d cycles", limit), $sformatf("%0d", latency));
    if (header_watch[sequence_number].follows > header_follows_worst)
      header_follows_worst = header_watch[sequence_number].follows;
    if (latency - header_watch[sequence_number].follows > header_net_worst)
      header_net_worst = latency - header_watch[sequence_number].follows;
    if (header_watch[sequence_number].kind == HEADER_CLEAN) begin
      header_clean_count++;
      if (latency > header_clean_worst) header_clean_worst = latency;
      if (header_clean_best < 0 || latency < header_clean_best) header_clean_best = latency;
    end else begin
      header_loaded_count++;
      if (latency > header_loaded_worst) header_loaded_worst = latency;
    end
    header_watch.delete(sequence_number);
  endfunction

  // TRADING HALT
  // A write to CONTROL or an AHB reset changes HALT in the AHB domain. The main copy
  // takes the new value within a window of clk edges, and legs accepted inside it are
  // judged by what the model sees of them afterwards. A write of 1 counts from the edge
  // that ends its data phase, a write of 0 from the edge at which HALT takes it.
  class halt_change;
    real start = -1;   // fab_clk edge at which HALT takes the value, -1 until it has passed
    real anchor = -1;  // edge that the window counts from, -1 until known
    int edges_left;    // fab_clk edges until a write reaches HALT
    bit value;
    bit by_write;
  endclass

  localparam int WRITE_TO_HALT_EDGES = 2;  // writes of 0, after the edge that ends the data phase
  localparam int RESET_TO_HALT_EDGES = 3;  // edges that sample fab_rst_n low, the last one included

  bit control_value = 1;
  real last_set_ns = -1;  // data phase end of the latest write of 1
  int zero_writes_dropped = 0;
  int control_cut = 0;  // reset edge that may end a cut CONTROL write's data phase, 0 for none
  halt_change halt_pending[$];
  halt_change halt_arriving[$];
  halt_change reset_change;
  longint legs_before_reset_halt;  // taken between a fall and its HALT edge, not yet halted
  bit halt_settled = 1;
  mqr_window halt_window;
  halt_change window_change;
  int window_edges;
  int halt_write_edges = -1;  // clk edges since the data phase of the write of 1 that governs, up to 16
  bit halt_write_reached;
  int halt_writes_reached;
  longint halted_taken;

  // main copy history, 2 for either value
  real copy_time[$];
  int copy_state[$];
  int halted_checked[2];

  // halted acceptance rate
  bit halt_rate_watch = 0;
  bit [2:0] halted_recent;
  int rej_high_edges;

  // Called at the edge that ends the write's data phase. A write of 1 acts there and drops
  // every write of 0 still on its way, so HALT stays 1.
  function automatic void control_write(bit value);
    halt_change change;
    halt_change kept[$];
    change = new;
    change.value = value;
    change.by_write = 1;
    control_value = value;
    if (value) begin
      foreach (halt_pending[i])
        if (!(halt_pending[i].by_write && halt_pending[i].start < 0)) kept.push_back(halt_pending[i]);
      halt_pending = kept;
      zero_writes_dropped += halt_arriving.size();
      halt_arriving.delete();
      change.start = $realtime;
      change.anchor = $realtime;
      last_set_ns = $realtime;
    end else begin
      change.edges_left = WRITE_TO_HALT_EDGES;
      halt_arriving.push_back(change);
    end
    halt_pending.push_back(change);
  endfunction

  // main copy over a span
  function automatic int copy_over(real from, real to);
    int state = -1;
    for (int i = copy_time.size() - 1; i >= 0; i--) begin
      if (copy_time[i] > to) continue;
      if (state < 0) state = copy_state[i];
      else if (copy_state[i] != state) return 2;
      if (copy_time[i] <= from) return state;
    end
    return 2;
  endfunction

  // A fall made on a fab_clk edge is seen by that edge in one simulator and by the next in
  // another, so the reset's HALT edge is counted in edges at which the AHB monitor itself
  // samples fab_rst_n low.
  always @(negedge fab_rst_n) begin
    control_value = 1;
    if (reset_change == null) begin
      reset_change = new;
      reset_change.value = 1;
      halt_pending.push_back(reset_change);
    end
  end

  always @(posedge clk) begin
    real now;
    bit in_reset;
    bit rej_next;
    bit mac_next;
    bit halted_now;
    int copy;
    halt_change change;
    now = $realtime;
    cycle++;

    // reset state
    if (!rst_n) begin
      rst_low_edges++;
      clear_seen = 0;
      release_cycle = -1;
      if (rst_low_edges == 5) begin
        armed = 1;
        model.reset_main();
        header_watch.delete();
      end
    end else begin
      if (rst_low_edges > 0) release_cycle = cycle;
      rst_low_edges = 0;
    end
    in_reset = armed && rst_low_edges >= 5;

    if (armed && rst_low_edges == 0) begin
      if ($isunknown({leg_ready, fill_ready, rej_valid, mac_valid}))
        mismatch("main clock outputs", "known values", $sformatf("leg_ready=%b fill_ready=%b rej_valid=%b mac_valid=%b",
                 leg_ready, fill_ready, rej_valid, mac_valid));
      if (rej_valid === 1'b1 && $isunknown(rej_data)) mismatch("rej_data", "known bits", $sformatf("%h", rej_data));
      if (mac_valid === 1'b1 && $isunknown({mac_data, mac_sop, mac_eop}))
        mismatch("mac_data", "known bits", $sformatf("%h %b %b", mac_data, mac_sop, mac_eop));
    end

    // idle outputs in reset and during the clear
    if (in_reset && (leg_ready !== 0 || fill_ready !== 0 || rej_valid !== 0 || mac_valid !== 0))
      mismatch("outputs in main reset", "leg_ready, fill_ready, rej_valid and mac_valid low",
               $sformatf("%b %b %b %b", leg_ready, fill_ready, rej_valid, mac_valid));
    if (armed && release_cycle >= 0 && !clear_seen) begin
      longint since;
      since = cycle - release_cycle;
      if (rej_valid === 1'b1 || mac_valid === 1'b1)
        mismatch("outputs during the clear", "rej_valid and mac_valid low", $sformatf("%b %b", rej_valid, mac_valid));
      if ((leg_ready === 1'b1 || fill_ready === 1'b1) && since < 248)
        mismatch("end of the record clear", "256 cycles after release", $sformatf("ready after %0d cycles", since));
      if (leg_ready === 1'b1) begin
        clear_seen = 1;
        clear_time = now;
      end else if (since > 330 && since % 1000 == 331) begin
        mismatch("end of the record clear", "256 cycles after release", $sformatf("no leg_ready after %0d cycles", since));
      end
    end

    // main copy of HALT
    while (halt_pending.size() > 0 && halt_pending[0].start >= 0 && halt_pending[0].start < now) begin
      change = halt_pending.pop_front();
      if (halt_window == null) begin
        if (change.value == halt_settled) continue;
        halt_window = model.open_window(halt_settled, change.value);
      end else if (change.value != halt_window.new_value) begin
        halt_window.free = 1;
        halt_window.new_value = change.value;
      end else begin
        continue;
      end
      window_change = change;
      window_edges = 0;
      halt_write_edges = (change.by_write && change.value && !halt_window.free) ? 0 : -1;
      halt_write_reached = 0;
    end
    if (halt_window != null && window_change.anchor >= 0 && window_change.anchor < now) begin
      window_edges++;
      if (window_edges == 4) begin
        halt_settled = halt_window.new_value;
        halt_window = null;
      end
    end
    if (halt_write_edges >= 0) halt_write_edges = (halt_write_edges < HALT_EDGES_COUNTED) ? halt_write_edges + 1 : -1;

    // copy after this edge
    if (!rst_n) copy = (rst_low_edges >= 5) ? 1 : 2;
    else if (release_cycle >= 0 && !clear_seen) copy = 2;
    else if (halt_window != null) copy = (window_edges >= 3) ? int'(halt_window.new_value) : 2;
    else copy = halt_settled;
    if (copy_state.size() == 0 || copy_state[$] != copy) begin
      copy_time.push_back(now);
      copy_state.push_back(copy);
      if (copy_time.size() > 64) begin
        void'(copy_time.pop_front());
        void'(copy_state.pop_front());
      end
    end

    // transfers in
    halted_now = 0;
    if (armed && leg_valid && leg_ready === 1'b1) begin
      mqr_event taken;
      int halt;
      halt = (halt_window != null) ? HALT_UNSURE : halt_settled ? HALT_YES : HALT_NO;
      taken = model.leg_in(leg_data, now, cycle, leg_timed, leg_extra, halt, halt_window,
                           (halt_write_edges > 0) ? halt_write_edges : -1);
      legs_taken++;
      if (take_logging) take_log.push_back(cycle);
      if (first_leg_ns < 0) first_leg_ns = now;
      if (taken.halted == 1) begin
        halted_taken++;
        halted_now = 1;
      end
      if (reset_change != null && halt != HALT_YES) legs_before_reset_halt++;
      if (halt_write_edges > 0 && !halt_write_reached) begin
        halt_write_reached = 1;
        halt_writes_reached++;
      end
      if (taken.index == 0) begin
        header_watch.delete(taken.seq_number);
        message_follows[taken.seq_number] = 0;
      end

      // A halted leg goes to no slice, so it neither follows nor is followed.
      if (taken.halted != 1) begin
        if (take_cycle == cycle - 1 && take_key == leg_data[10:0]) begin
          message_follows[taken.seq_number]++;
          follows_taken++;
        end
        take_cycle = cycle;
        take_key = leg_data[10:0];
      end
      if (leg_header != HEADER_UNTIMED && leg_data[14] && taken.index < MAX_LEGS)
        header_watch[taken.seq_number] = '{close_cycle: cycle, kind: leg_header, follows: message_follows[taken.seq_number]};
    end
    if (armed && fill_valid && fill_ready === 1'b1) begin
      model.fill_in(fill_data, now, cycle);
    end

    // status words
    if (armed && rst_low_edges == 0) begin
      if (rej_valid === 1'b1 && !rej_waiting) rej_first = cycle;
      if (rej_valid === 1'b1 && rej_ready) begin
        model.rej_first_cycle = rej_first;
        model.word_out(rej_data, now, cycle);
      end
      rej_waiting = rej_valid === 1'b1 && !rej_ready;

      if (mac_valid === 1'b1 && !mac_waiting) mac_first = cycle;
      if (mac_valid === 1'b1 && mac_ready) model.beat_out(mac_data, mac_sop, mac_eop, now, mac_first);
      if (mac_valid === 1'b1 && mac_ready && mac_sop === 1'b1) header_seen(int'(mac_data[95:88]), mac_first);
      mac_waiting = mac_valid === 1'b1 && !mac_ready;
      if ((rej_valid === 1'b1 && rej_ready) || (mac_valid === 1'b1 && mac_ready)) last_out_ns = now;
    end else begin
      rej_waiting = 0;
      mac_waiting = 0;
    end
    quiet_cycles = (rej_valid === 1'b1 || mac_valid === 1'b1) ? 0 : quiet_cycles + 1;

    // two halted legs in three cycles
    rej_high_edges = (rej_ready === 1'b1) ? rej_high_edges + 1 : 0;
    halted_recent = {halted_recent[1:0], halted_now};
    if (halt_rate_watch && rej_high_edges >= 6 && halted_recent == 3'b111)
      mismatch("halted legs accepted in three cycles with rej_ready high", "at most 2", "3");

    // leg driver
    if (!leg_valid || leg_ready === 1'b1) begin
      if (leg_queue.size() > 0 && leg_queue[0].gap > 0) leg_queue[0].gap = leg_queue[0].gap - 1;
      if (leg_queue.size() > 0 && leg_queue[0].gap == 0) begin
        leg_item_t item;
        item = leg_queue.pop_front();
        leg_valid <= 1;
        leg_data <= item.data;
        leg_timed = item.timed;
        leg_extra = item.extra;
        leg_header = item.header;
      end else begin
        leg_valid <= 0;
        leg_data <= {noise.next(), noise.next()};
      end
    end

    // fill driver
    if (!fill_valid || fill_ready === 1'b1) begin
      if (fill_queue.size() > 0 && fill_queue[0].gap > 0) fill_queue[0].gap = fill_queue[0].gap - 1;
      if (fill_queue.size() > 0 && fill_queue[0].gap == 0) begin
        fill_item_t item;
        item = fill_queue.pop_front();
        fill_valid <= 1;
        fill_data <= item.data;
      end else begin
        fill_valid <= 0;
        fill_data <= noise.next();
      end
    end

    rej_next = rej_pattern.next();
    mac_next = mac_pattern.next();
    rej_ready <= readies_forced || rej_next;
    mac_ready <= readies_forced || mac_next;
  end

  // AHB MASTER
  localparam bit [1:0] IDLE = 2'd0;
  localparam bit [1:0] BUSY = 2'd1;
  localparam bit [1:0] NONSEQ = 2'd2;

  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_ZERO_WAIT = 1;
  localparam int EXPECT_ERROR = 2;
  localparam int EXPECT_OKAY = 3;
  localparam int EXPECT_EITHER = 4;

  localparam int READY_NO = 0;
  localparam int READY_YES = 1;
  localparam int READY_UNSURE = 2;

  typedef struct packed {
    bit [1:0]  trans;
    bit        sel;
    bit        write;
    bit [2:0]  size;
    bit [16:0] addr;
    bit [31:0] wdata;
    bit        wait_ready;
    int        mark;
    int        id;
  } ahb_op_t;

  typedef struct packed {
    bit        aborted;
    bit        error;
    bit [31:0] rdata;
    int        waits;
  } ahb_result_t;

  ahb_op_t ahb_queue[$];
  ahb_result_t ahb_results[int];
  longint ahb_issue_fab[int];
  int ahb_next_id = 1;
  longint fab_cycle = 0;
  int fab_low_edges = 0;
  int fab_high_edges = 0;
  bit fab_armed = 0;
  int fab_main_low = 0;
  longint main_assert_fab = -1;
  int ready_state = READY_NO;
  bit ready_seen = 0;
  bit limits_done[int];

  bit address_active = 0;
  ahb_op_t address_op;
  bit data_active = 0;
  ahb_op_t data_op;
  int data_expect;
  mqr_event data_event;
  int data_waits;
  bit data_error_first;
  longint data_issue_fab;
  mqr_event orphan;
  bit poll_pending = 0;
  bit poll_ok = 0;
  int watch_id = 0;          // transfer whose edges a test times a reset from
  real watch_drive_ns = -1;  // edge that put its address phase on the bus
  real watch_take_ns = -1;   // edge that ended its address phase
  longint record_accesses = 0;
  longint error_responses = 0;
  int longest_wait = 0;
  localparam int RECORD_WAIT_LIMIT = 17;  // wait states of a record access under any traffic

  // MASTER IN RESET
  // From the fall of fab_rst_n the master drives IDLE and no longer holds the write data of
  // the transfer that it abandoned. A master with asynchronously reset registers drives
  // its reset value at once, one with synchronous registers drives other values from the
  // next edge. The style alternates from reset to reset unless a test sets it.
  localparam int MASTER_ALTERNATE = 0;
  localparam int MASTER_ASYNC = 1;
  localparam int MASTER_SYNC = 2;

  int master_style = MASTER_ALTERNATE;
  bit [31:0] master_reset_data = 0;
  bit master_async = 1;
  int master_resets = 0;
  int master_async_resets = 0;
  int master_sync_resets = 0;

  // Nonblocking, so that on a fall made at an edge this overrides what the monitor drove there.
  always @(negedge fab_rst_n) begin
    master_async = (master_style == MASTER_ALTERNATE) ? master_resets % 2 == 0 : master_style == MASTER_ASYNC;
    master_resets++;
    if (master_async) master_async_resets++;
    else master_sync_resets++;
    HTRANS <= IDLE;
    if (master_async) HWDATA <= master_reset_data;
  end

  function automatic bit [16:0] field_addr(bit [10:0] key, bit [2:0] field);
    return {1'b0, key, field, 2'b00};
  endfunction

  function automatic bit control_write_op(ahb_op_t op);
    return op.sel && op.trans[1] && op.write && op.size == 2 && op.addr == CONTROL_ADDR;
  endfunction

  function automatic bit record_access(ahb_op_t op);
    return op.sel && op.trans[1] && op.size == 2 && op.addr[1:0] == 0 && !op.addr[16] && !(op.write && op.addr[4:3] == 2'b11);
  endfunction

  function automatic int classify(ahb_op_t op);
    if (!op.sel) return EXPECT_NONE;
    if (!op.trans[1]) return EXPECT_ZERO_WAIT;
    if (op.size != 2 || op.addr[1:0] != 0) return EXPECT_ERROR;
    if (op.addr == CONTROL_ADDR) return EXPECT_OKAY;
    if (op.addr[16]) return (op.write || op.addr != STATUS_ADDR) ? EXPECT_ERROR : EXPECT_OKAY;
    if (op.write && op.addr[4:3] == 2'b11) return EXPECT_ERROR;
    if (ready_state == READY_NO) return EXPECT_ERROR;
    return (ready_state == READY_YES) ? EXPECT_OKAY : EXPECT_EITHER;
  endfunction

  function automatic string op_text(ahb_op_t op);
    return $sformatf("%s HADDR=%h HSIZE=%0d HTRANS=%0d HSEL=%0d HWDATA=%h", choose(op.write, "write", "read"), op.addr,
                     op.size, op.trans, op.sel, op.wdata);
  endfunction

  task automatic drive_address(bit active, ahb_op_t op);
    address_active = active;
    address_op = op;
    if (active) begin
      HSEL <= op.sel;
      HADDR <= op.addr;
      HTRANS <= op.trans;
      HWRITE <= op.write;
      HSIZE <= op.size;
    end else begin
      ahb_op_t filler = '0;
      filler.sel = noise.chance(1, 4);
      filler.trans = noise.chance(1, 8) ? BUSY : IDLE;
      filler.addr = 17'(noise.next());
      filler.write = noise.chance(1, 2);
      filler.size = 3'(noise.next());
      filler.id = 0;
      address_active = filler.sel;
      address_op = filler;
      HSEL <= filler.sel;
      HADDR <= filler.addr;
      HTRANS <= filler.trans;
      HWRITE <= filler.write;
      HSIZE <= filler.size;
    end
    HBURST <= 3'(noise.next());
    HPROT <= 4'(noise.next());
  endtask

  function automatic void finish_access(bit error, bit [31:0] rdata, bit aborted, real now);
    ahb_result_t result;
    int expect_now = data_expect;
    bit reset_hit = main_assert_fab >= data_issue_fab;
    result.aborted = aborted;
    result.error = error;
    result.rdata = rdata;
    result.waits = data_waits;
    ahb_results[data_op.id] = result;
    if (data_waits > longest_wait && data_op.trans[1]) longest_wait = data_waits;
    if (aborted) return;
    if (record_access(data_op) && !reset_hit && !error && data_waits > RECORD_WAIT_LIMIT)
      mismatch($sformatf("wait states of %s", op_text(data_op)), $sformatf("at most %0d", RECORD_WAIT_LIMIT),
               $sformatf("%0d", data_waits));
    if (error) error_responses++;

    // main reset during the access
    if (reset_hit && record_access(data_op)) expect_now = (fab_cycle - main_assert_fab >= 4) ? EXPECT_ERROR : EXPECT_EITHER;
    if (record_access(data_op)) record_accesses++;

    case (expect_now)
      EXPECT_ERROR:
        if (!error) mismatch($sformatf("response to %s", op_text(data_op)), "ERROR", "OKAY");
      EXPECT_OKAY:
        if (error) mismatch($sformatf("response to %s", op_text(data_op)), "OKAY", "ERROR");
      default: ;
    endcase

    // registers of the AHB side
    if (data_op.addr[16] && data_op.sel && data_op.trans[1] && data_op.size == 2 && expect_now == EXPECT_OKAY
        && data_waits > 0)
      mismatch($sformatf("wait states of %s", op_text(data_op)), "none", $sformatf("%0d", data_waits));
    if (!error && !data_op.write && data_op.addr == STATUS_ADDR && data_op.sel && data_op.trans[1] && data_op.size == 2) begin
      int halted_expect = copy_over(now - 3.0 * fab_period - 0.5, now);
      if ($isunknown(rdata) || rdata[31:2] != 0 || (ready_state != READY_UNSURE && rdata[0] != (ready_state == READY_YES))
          || (halted_expect < 2 && rdata[1] != halted_expect[0]))
        mismatch("STATUS read", $sformatf("HALTED %s, READY %s, other bits 0", (halted_expect < 2) ? $sformatf("%0d", halted_expect) : "x",
                 (ready_state == READY_UNSURE) ? "x" : $sformatf("%0d", ready_state == READY_YES)), $sformatf("%h", rdata));
      if (halted_expect < 2) halted_checked[halted_expect]++;
      if (rdata[0] === 1'b1 && ready_state == READY_UNSURE && rst_n && release_cycle >= 0) ready_seen = 1;
    end
    if (!error && data_op.addr == CONTROL_ADDR && data_op.sel && data_op.trans[1] && data_op.size == 2) begin
      if (data_op.write) control_write(data_op.wdata[0]);
      else if (rdata !== {31'd0, control_value}) mismatch("CONTROL read", $sformatf("%08h", control_value), $sformatf("%h", rdata));
    end

    if (record_access(data_op) && !reset_hit) begin
      if (!error && ready_state == READY_UNSURE && rst_n && release_cycle >= 0) ready_seen = 1;
      if (!error && !data_op.write && $isunknown(rdata))
        mismatch($sformatf("read data of %s", op_text(data_op)), "known bits", $sformatf("%h", rdata));
      if (data_event != null) model.access_out(data_event, !error, rdata, now);
      if (orphan != null) begin
        model.access_settle(orphan, now);
        orphan = null;
      end
      if (!error && data_op.mark >= 0) limits_done[data_op.mark] = 1;
    end
  endfunction

  always @(posedge fab_clk) begin
    real now;
    bit hready_now;
    now = $realtime;
    hready_now = HREADY;
    fab_cycle++;

    // HALT takes the written value
    foreach (halt_arriving[i]) halt_arriving[i].edges_left--;
    while (halt_arriving.size() > 0 && halt_arriving[0].edges_left == 0) begin
      halt_change change;
      change = halt_arriving.pop_front();
      change.start = now;
      change.anchor = now;
    end

    // READY as seen from this domain
    if (!rst_n) begin
      if (fab_main_low == 0) begin
        main_assert_fab = fab_cycle;
        ready_seen = 0;
      end
      fab_main_low++;
    end else begin
      fab_main_low = 0;
    end
    if (main_assert_fab >= 0 && fab_cycle - main_assert_fab < 5)
      ready_state = (ready_state == READY_NO) ? READY_NO : READY_UNSURE;
    else if (main_assert_fab >= 0 && !clear_seen && !ready_seen && (!rst_n || release_cycle < 0 || cycle - release_cycle < 248))
      ready_state = READY_NO;
    else if (ready_seen || (clear_seen && now - clear_time >= 6 * fab_period))
      ready_state = READY_YES;
    else
      ready_state = READY_UNSURE;

    if (!fab_rst_n) begin
      fab_low_edges++;
      fab_high_edges = 0;
      if (fab_low_edges >= 5) fab_armed = 1;
      // The slave sees the reset edges late, so a CONTROL write whose data phase ends at
      // the first or second edge of the reset can still take HWDATA, and a 1 taken there
      // sets HALT at once. The reset's own HALT edge still anchors the window. A fall made
      // on an edge may reach the monitor there while the slave still takes the address phase.
      if (fab_low_edges == 1)
        control_cut = (data_active && control_write_op(data_op)) ? 1
                      : (address_active && control_write_op(address_op) && HSEL === 1'b1 && HTRANS === NONSEQ) ? 2 : 0;
      if (fab_low_edges == control_cut && reset_change != null && reset_change.start < 0 && HWDATA[0] === 1'b1)
        reset_change.start = now;
      if (fab_low_edges == RESET_TO_HALT_EDGES && reset_change != null) begin
        if (reset_change.start < 0) reset_change.start = now;
        reset_change.anchor = now;
        reset_change = null;
      end
      if (fab_armed && fab_low_edges >= 4 && (HREADYOUT !== 1'b1 || HRESP !== 1'b0))
        mismatch("AHB outputs in reset", "HREADYOUT high and HRESP OKAY", $sformatf("%b %b", HREADYOUT, HRESP));

      // An access cut off by the reset may take effect or not.
      if (data_active) begin
        if (data_event != null) begin
          model.access_orphan(data_event);
          orphan = data_event;
        end
        finish_access(0, 0, 1, now);
      end
      if (address_active) begin
        ahb_result_t result;
        result = '0;
        result.aborted = 1;
        ahb_results[address_op.id] = result;
      end
      data_active = 0;
      data_event = null;
      poll_pending = 0;
      drive_address(0, address_op);
      address_active = 0;
      HSEL <= 0;
      HTRANS <= IDLE;
      if (!master_async) HWDATA <= 32'(master_noise.next());
      hready_select <= 0;
    end else begin
      fab_low_edges = 0;
      fab_high_edges++;
      if (fab_armed && $isunknown({HREADYOUT, HRESP}))
        mismatch("AHB outputs", "known values", $sformatf("HREADYOUT=%b HRESP=%b", HREADYOUT, HRESP));

      // data phase
      if (data_active && data_op.sel) begin
        if (data_expect == EXPECT_ZERO_WAIT) begin
          if (HREADYOUT !== 1'b1 || HRESP !== 1'b0)
            mismatch($sformatf("response to %s", op_text(data_op)), "zero-wait OKAY",
                     $sformatf("HREADYOUT=%b HRESP=%b", HREADYOUT, HRESP));
          finish_access(0, HRDATA, 0, now);
        end else if (HRESP === 1'b1 && HREADYOUT === 1'b0) begin
          if (data_error_first) mismatch("ERROR response", "two cycles", "a longer ERROR");
          data_error_first = 1;
        end else if (HRESP === 1'b1) begin
          finish_access(1, HRDATA, 0, now);
        end else if (HREADYOUT === 1'b1) begin
          if (data_error_first) mismatch("ERROR response", "HRESP high in its second cycle", "OKAY");
          finish_access(0, HRDATA, 0, now);
        end else begin
          data_waits++;
          if (data_waits == 200) begin
            mismatch($sformatf("response to %s", op_text(data_op)), "within 200 wait states", "none");
            finish_access(0, 0, 1, now);
            data_active = 0;
          end
        end
        if (data_op.addr == STATUS_ADDR && !data_op.write && hready_now && poll_pending) begin
          poll_pending = 0;
          poll_ok = HRDATA[0] === 1'b1 && HRESP === 1'b0;
        end
      end

      if (hready_now) begin
        if (data_active && !data_op.sel) begin
          ahb_result_t result;
          result = '0;
          ahb_results[data_op.id] = result;
        end
        data_active = 0;
        data_event = null;

        // address phase taken
        if (address_active && (address_op.sel || address_op.trans[1])) begin
          data_active = 1;
          data_op = address_op;
          data_expect = classify(address_op);
          data_waits = 0;
          data_error_first = 0;
          data_issue_fab = fab_cycle;
          ahb_issue_fab[address_op.id] = fab_cycle;
          if (address_op.id == watch_id) watch_take_ns = now;
          if (record_access(address_op) && data_expect != EXPECT_ERROR)
            data_event = model.access_in(address_op.write, address_op.addr[15:5], address_op.addr[4:2],
                                         address_op.wdata, (data_expect == EXPECT_OKAY) ? 1 : -1, now);
          if (address_op.write) HWDATA <= address_op.wdata;
          else HWDATA <= noise.next();
        end else begin
          HWDATA <= noise.next();
        end

        // next address phase
        if (poll_pending || fab_high_edges < 2 || ahb_queue.size() == 0) begin
          drive_address(0, address_op);
        end else if (ahb_queue[0].wait_ready && !poll_ok) begin
          ahb_op_t poll;
          poll = '0;
          poll.trans = NONSEQ;
          poll.sel = 1;
          poll.size = 2;
          poll.addr = STATUS_ADDR;
          poll.mark = -1;
          poll.id = 0;
          poll_pending = 1;
          drive_address(1, poll);
        end else begin
          poll_ok = 0;
          if (ahb_queue[0].id == watch_id) watch_drive_ns = now;
          drive_address(1, ahb_queue.pop_front());
        end
      end
      hready_select <= data_active && data_op.sel;
    end
  end

  // PORT PROTOCOL ASSERTIONS
  rej_held: assert property (@(posedge clk) disable iff (!rst_n || !armed)
    rej_valid && !rej_ready |=> rej_valid && $stable(rej_data))
    else mismatch("rej_valid and rej_data until taken", "held", $sformatf("rej_valid=%b rej_data=%h", rej_valid, rej_data));

  mac_held: assert property (@(posedge clk) disable iff (!rst_n || !armed)
    mac_valid && !mac_ready |=> mac_valid && $stable({mac_data, mac_sop, mac_eop}))
    else mismatch("mac_valid and beat until taken", "held", $sformatf("mac_valid=%b beat=%h %b %b", mac_valid,
                  mac_data, mac_sop, mac_eop));

  error_second: assert property (@(posedge fab_clk) disable iff (!fab_rst_n || !fab_armed)
    HRESP && !HREADYOUT |=> HRESP && HREADYOUT)
    else mismatch("second cycle of an ERROR response", "HRESP and HREADYOUT high", $sformatf("HRESP=%b HREADYOUT=%b",
                  HRESP, HREADYOUT));

  error_first: assert property (@(posedge fab_clk) disable iff (!fab_rst_n || !fab_armed)
    hready_select && HRESP && HREADYOUT |-> $past(HRESP && !HREADYOUT))
    else mismatch("first cycle of an ERROR response", "HREADYOUT low", "HREADYOUT high");

  // AHB REQUESTS
  function automatic int ahb_push(bit write, bit [16:0] addr, bit [31:0] wdata, bit [2:0] size = 2, bit sel = 1,
                                  bit [1:0] trans = NONSEQ, bit wait_ready = 0, int mark = -1);
    ahb_op_t op;
    op.trans = trans;
    op.sel = sel;
    op.write = write;
    op.size = size;
    op.addr = addr;
    op.wdata = wdata;
    op.wait_ready = wait_ready;
    op.mark = mark;
    op.id = ahb_next_id++;
    ahb_queue.push_back(op);
    return op.id;
  endfunction

  task automatic ahb_wait(int id, output ahb_result_t result);
    int waited = 0;
    while (!ahb_results.exists(id)) begin
      @(posedge fab_clk);
      if (++waited == 20000) begin
        mismatch("AHB access", "completion", "none after 20000 cycles");
        finish_run();
      end
    end
    result = ahb_results[id];
  endtask

  task automatic ahb_write(bit [10:0] key, bit [2:0] field, bit [31:0] data);
    void'(ahb_push(1, field_addr(key, field), data));
  endtask

  task automatic ahb_read(bit [16:0] addr, output ahb_result_t result);
    ahb_wait(ahb_push(0, addr, 0), result);
  endtask

  task automatic ahb_quiet();
    int waited = 0;
    while (ahb_queue.size() > 0 || address_active || data_active || poll_pending) begin
      @(posedge fab_clk);
      if (++waited == 200000) begin
        mismatch("AHB master", "idle", "busy after 200000 cycles");
        finish_run();
      end
    end
  endtask

  task automatic wait_ready();
    ahb_result_t result;
    int polls = 0;
    do begin
      ahb_read(STATUS_ADDR, result);
      if (++polls == 400) begin
        mismatch("STATUS READY", "1 after the clear", "0 after 400 reads");
        finish_run();
      end
    end while (result.error || result.aborted || result.rdata[0] !== 1'b1);
  endtask

  // STIMULUS HELPERS
  bit [127:0] last_leg[int];
  bit [10:0] sized_keys[$];
  bit [23:0] clip_of[int];
  bit [15:0] collar_of[int];

  function automatic bit [127:0] make_leg(bit [10:0] key, bit [31:0] bid_price, bit [31:0] ask_price,
                                          bit [23:0] bid_size, bit [23:0] ask_size, bit first = 0, bit last = 0);
    leg_t leg;
    leg.bid_price = bid_price;
    leg.ask_price = ask_price;
    leg.bid_size = bid_size;
    leg.ask_size = ask_size;
    leg.first = first;
    leg.last = last;
    leg.reserved = 3'(noise.next());
    leg.key = key;
    return leg;
  endfunction

  function automatic bit [127:0] flags(bit [127:0] data, bit first, bit last);
    data[15] = first;
    data[14] = last;
    data[13:11] = 3'(noise.next());
    return data;
  endfunction

  function automatic void send_leg(bit [127:0] data, int gap = 0, bit timed = 0, int extra = -1,
                                   int header = HEADER_UNTIMED);
    leg_item_t item;
    item.data = data;
    item.gap = gap;
    item.timed = timed;
    item.extra = extra;
    item.header = header;
    leg_queue.push_back(item);
    last_leg[data[10:0]] = data;
  endfunction

  function automatic void send_fill(bit [10:0] key, bit side, bit [23:0] quantity, int gap = 0);
    fill_item_t item;
    fill_t fill;
    fill.quantity = quantity;
    fill.reserved = 28'(noise.next());
    fill.side = side;
    fill.key = key;
    item.data = fill;
    item.gap = gap;
    fill_queue.push_back(item);
  endfunction

  // cancel with fresh prices
  function automatic bit [127:0] cancel_leg(bit [10:0] key, bit first = 0, bit last = 0);
    return make_leg(key, 32'(rng.next()), 32'(rng.next()), 0, 0, first, last);
  endfunction

  // collar reject on a record without limits
  function automatic bit [127:0] reject_leg(bit [10:0] key, bit first = 0, bit last = 0);
    return make_leg(key, 32'(rng.range(1, 1 << 30)), 32'(rng.next()), 24'(rng.range(1, 999)), 24'(rng.range(0, 999)),
                    first, last);
  endfunction

  function automatic bit [10:0] slice_key(int slice, int bank);
    return {8'(rng.range(0, 255)), 1'(bank), 2'(slice)};
  endfunction

  // leg within loaded limits
  function automatic bit [127:0] sized_leg(bit [10:0] key, bit first = 0, bit last = 0, int over_pct = 0);
    bit [23:0] clip = clip_of.exists(key) ? clip_of[key] : 0;
    bit [15:0] collar = collar_of.exists(key) ? collar_of[key] : 0;
    bit [23:0] bid_size = 24'(rng.range(0, clip));
    bit [23:0] ask_size = 24'(rng.range(0, clip));
    if (rng.chance(over_pct, 100)) bid_size = clip + 24'(rng.range(1, 50));
    if (rng.chance(over_pct, 100)) ask_size = clip + 24'(rng.range(1, 50));
    if (bid_size != 0 || ask_size != 0) sized_keys.push_back(key);
    if (sized_keys.size() > 256) void'(sized_keys.pop_front());
    return make_leg(key, 32'(rng.range(0, collar)), 32'(rng.range(0, collar)), bid_size, ask_size, first, last);
  endfunction

  function automatic void load_limits(bit [10:0] key, bit wait_ready = 0);
    bit [23:0] clip = 24'(rng.range(200, 4000));
    bit [15:0] collar = 16'(rng.range(1000, 60000));
    clip_of[key] = clip;
    collar_of[key] = collar;
    void'(ahb_push(1, field_addr(key, 2), {8'(rng.next()), clip}, 2, 1, NONSEQ, wait_ready));
    void'(ahb_push(1, field_addr(key, 3), {16'(rng.next()), collar}));
    void'(ahb_push(1, field_addr(key, 0), {8'(rng.next()), 24'h7f_ffff}));
    void'(ahb_push(1, field_addr(key, 1), {8'(rng.next()), 24'h7f_ffff}, 2, 1, NONSEQ, 0, key));
  endfunction

  // RUN CONTROL
  task automatic clk_wait(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic fab_wait(int n);
    repeat (n) @(posedge fab_clk);
  endtask

  task automatic main_reset(int length = 16);
    @(posedge clk);
    rst_n <= 0;
    repeat (length) @(posedge clk);
    rst_n <= 1;
  endtask

  task automatic fab_reset(int length = 4);
    @(posedge fab_clk);
    fab_rst_n <= 0;
    repeat (length) @(posedge fab_clk);
    fab_rst_n <= 1;
  endtask

  // fab_rst_n falls offset_ns after a fab_clk edge and rises on the length-th edge after
  // that one. A fall on the edge itself is a nonblocking assignment, so that it is no race
  // within the bench.
  task automatic fab_cut(real edge_ns, real offset_ns, int length = 4);
    #(edge_ns + offset_ns - $realtime);
    if (offset_ns == 0.0) fab_rst_n <= 0;
    else fab_rst_n = 0;
    #(edge_ns + length * fab_period - $realtime);
    fab_rst_n <= 1;
  endtask

  function automatic int ahb_watch(int id);
    watch_id = id;
    watch_drive_ns = -1;
    watch_take_ns = -1;
    return id;
  endfunction

  task automatic wait_clear();
    int waited = 0;
    @(posedge clk);
    while (!clear_seen) begin
      @(posedge clk);
      if (++waited == 5000) begin
        mismatch("leg_ready after reset", "high after the clear", "low after 5000 cycles");
        finish_run();
      end
    end
  endtask

  // power-up to READY
  task automatic power_up(int main_length = 20, int fab_length = 6);
    fork
      begin
        repeat (main_length) @(posedge clk);
        rst_n <= 1;
      end
      begin
        repeat (fab_length) @(posedge fab_clk);
        fab_rst_n <= 1;
      end
    join
    wait_clear();
    wait_ready();
  endtask

  // HALT write, settled
  task automatic set_halt(bit value);
    void'(ahb_push(1, CONTROL_ADDR, 32'(value)));
    ahb_quiet();
    fab_wait(WRITE_TO_HALT_EDGES);
    clk_wait(5);
  endtask

  // Bring-up ends with a write of 0 to CONTROL once the limits are loaded. The run goes on
  // 517 fab_clk cycles after the call, 2000 clk cycles of 1.034 ns, so that both clocks
  // keep the phase that they had in the runs of release 1.0 and the figures compare.
  task automatic start_quoting();
    real start = $realtime;
    set_halt(0);
    #(start + 516.5 * fab_period - $realtime);
    @(posedge fab_clk);
  endtask

  task automatic wait_halted(bit value);
    ahb_result_t result;
    int polls = 0;
    do begin
      ahb_read(STATUS_ADDR, result);
      if (++polls == 20) begin
        mismatch("STATUS HALTED", $sformatf("%0d within 20 reads", value), $sformatf("%h", result.rdata));
        return;
      end
    end while (result.error || result.aborted || result.rdata[1] !== value);
    // one read with HALTED settled
    fab_wait(4);
    ahb_read(STATUS_ADDR, result);
  endtask

  task automatic wait_legs_sent(int limit = 200000);
    int waited = 0;
    while (leg_queue.size() > 0 || leg_valid || fill_queue.size() > 0 || fill_valid) begin
      @(posedge clk);
      if (++waited == limit) begin
        mismatch("ingress", "legs and fills taken", $sformatf("%0d legs and %0d fills still waiting, leg_ready=%b fill_ready=%b",
                 leg_queue.size() + leg_valid, fill_queue.size() + fill_valid, leg_ready, fill_ready));
        finish_run();
      end
    end
  endtask

  // Every output drains with the readies high, then what was not seen was never sent.
  task automatic drain(int quiet = 200);
    int waited = 0;
    readies_forced = 1;
    wait_legs_sent();
    ahb_quiet();
    quiet_cycles = 0;
    while (quiet_cycles < quiet) begin
      @(posedge clk);
      if (++waited == 100000) begin
        mismatch("outputs", "drained", "still valid after 100000 cycles");
        finish_run();
      end
    end
    model.drain($realtime);
    readies_forced = 0;
  endtask

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("STATS legs=%0d fills=%0d words=%0d beats=%0d frames=%0d survivors=%0d record_accesses=%0d errors=%0d",
             model.legs_in, model.fills_in, model.words_out, model.beats_out, model.frames_out, model.survivors_out,
             record_accesses, error_responses);
    $display("STATS reasons=%0d,%0d,%0d,%0d,%0d,%0d,%0d overfills=%0d widest_orders=%0d longest_wait=%0d",
             model.reason_count[1], model.reason_count[2], model.reason_count[3], model.reason_count[4],
             model.reason_count[5], model.reason_count[6], model.reason_count[7], model.overfill_count,
             model.widest(), longest_wait);
    $display("STATS halted_legs=%0d halted_words=%0d window_legs=%0d halt_writes_reached=%0d edge_legs=%0d,%0d,%0d,%0d halted_reads=%0d,%0d",
             model.halted_legs, model.halted_words, model.window_legs, halt_writes_reached, model.halt_edge_legs[1],
             model.halt_edge_legs[2], model.halt_edge_legs[3], model.halt_edge_legs[4], halted_checked[0], halted_checked[1]);
    $display("STATS ahb_resets_asynchronous_master=%0d ahb_resets_synchronous_master=%0d", master_async_resets, master_sync_resets);
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL run=%s seed=%0d mismatches=%0d", test, seed, mismatches);
      $error("bench failed");
    end
    $finish;
  endfunction

  // WATCHDOG
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    mismatch("watchdog", $sformatf("run ends within %0.1f us", watchdog_us), "still running");
    finish_run();
  end

  // BACKGROUND TRAFFIC
  bit feeding = 0;
  bit loading = 0;
  bit messages_fed = 0;
  bit [10:0] filled_keys[$];
  longint filled_at[$];

  task automatic feed_messages(int legs_total, int min_legs, int max_legs, int changed_pct, int over_pct);
    int sent = 0;
    messages_fed = 0;
    while (sent < legs_total) begin
      int count = rng.range(min_legs, max_legs);
      for (int i = 0; i < count; i++) begin
        bit [10:0] key = 11'(rng.range(0, 2047));
        bit [127:0] data;
        if (!rng.chance(changed_pct, 100) && last_leg.exists(key)) data = last_leg[key];
        else if (limits_done.exists(key)) data = sized_leg(key, 0, 0, over_pct);
        else data = cancel_leg(key);
        while (leg_queue.size() >= 8) @(posedge clk);
        send_leg(flags(data, i == 0, i == count - 1));
      end
      sent += count;
    end
    messages_fed = 1;
  endtask

  task automatic feed_fills(int gap_max, int over_pct);
    while (feeding) begin
      if (fill_queue.size() < 2 && sized_keys.size() > 0) begin
        bit [10:0] key = sized_keys[rng.range(0, sized_keys.size() - 1)];
        leg_t leg = leg_t'(last_leg[key]);
        bit side = rng.chance(1, 2);
        bit [23:0] size = side ? leg.ask_size : leg.bid_size;
        bit [23:0] quantity = rng.chance(over_pct, 100) ? size + 24'(rng.range(1, 100))
                                                         : 24'(rng.range(1, (size > 0) ? int'(size) : 1));
        send_fill(key, side, quantity, rng.range(0, gap_max));
        filled_keys.push_back(key);
        filled_at.push_back(cycle);
      end
      @(posedge clk);
    end
  endtask

  task automatic feed_limits();
    int order[$];
    for (int i = 0; i < 2048; i++) order.push_back(i);
    for (int i = 2047; i > 0; i--) begin
      int j = rng.range(0, i);
      int t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    foreach (order[i]) begin
      while (loading && ahb_queue.size() >= 4) @(posedge fab_clk);
      if (!loading) break;
      load_limits(11'(order[i]));
      // Position reads settle the fills that leave no status word.
      while (filled_at.size() > 32) begin
        void'(filled_keys.pop_front());
        void'(filled_at.pop_front());
      end
      repeat (2) begin
        if (filled_at.size() > 0 && cycle - filled_at[0] > 200) begin
          void'(ahb_push(0, field_addr(filled_keys.pop_front(), 5), 0));
          void'(filled_at.pop_front());
        end
      end
    end
  endtask

  task automatic wait_fed();
    while (!messages_fed) @(posedge clk);
  endtask

  task automatic wait_issued(int id);
    while (!ahb_issue_fab.exists(id) && !ahb_results.exists(id)) @(posedge fab_clk);
  endtask

  function automatic void expect_figure(string what, longint seen, longint wanted);
    if (seen != wanted) mismatch(what, $sformatf("%0d", wanted), $sformatf("%0d", seen));
  endfunction

  // WORKLOAD
  task automatic run_workload();
    int legs_total = 24000;
    int warm = 3000;
    int window = 15000;
    longint legs_start;
    longint beats_start;
    void'($value$plusargs("legs=%d", legs_total));
    void'($value$plusargs("window=%d", window));
    power_up();
    start_quoting();
    mac_pattern.mode = READY_LINE_RATE;
    loading = 1;
    feeding = 1;
    fork
      feed_limits();
      feed_fills(12, 4);
      feed_messages(legs_total, 16, 64, 33, 3);
      begin
        while (first_leg_ns < 0) @(posedge clk);
        $display("FIGURE traffic_start_ns %0.3f", first_leg_ns);
      end
    join_none
    clk_wait(warm);
    legs_start = legs_taken;
    beats_start = model.beats_out;
    clk_wait(window);
    $display("FIGURE legs_per_cycle %0.3f", real'(legs_taken - legs_start) / window);
    if (real'(legs_taken - legs_start) / window < 0.85)
      mismatch("sustained rate on the workload", "at least 0.85 legs a cycle",
               $sformatf("%0.3f", real'(legs_taken - legs_start) / window));
    $display("STATS window_cycles=%0d mac_beats_per_cycle=%0.3f", window, real'(model.beats_out - beats_start) / window);
    wait_fed();
    loading = 0;
    feeding = 0;
    drain();

    // The power figures take the workload's activity from the first leg taken to the last word or beat out.
    $display("FIGURE traffic_end_ns %0.3f", last_out_ns);
    if (first_leg_ns < 0 || last_out_ns <= first_leg_ns)
      mismatch("traffic window", "a leg taken before the last output", $sformatf("%0.3f to %0.3f ns", first_leg_ns, last_out_ns));
  endtask

  // LATENCY
  localparam int SLICE_LEG_CREDITS = 6;

  task automatic run_latency();
    int exact_sent = 0;
    power_up();
    start_quoting();
    for (int i = 0; i < 16; i++) begin
      send_leg(reject_leg(11'(rng.range(0, 2047)), 1, 1), 0, 1);
      clk_wait(40);
    end
    if (model.decision_latency_best < 0 || model.decision_latency_best != model.decision_latency_worst)
      mismatch("decision latency of lone legs", "one value", $sformatf("%0d to %0d", model.decision_latency_best,
               model.decision_latency_worst));
    model.decision_latency_base = model.decision_latency_worst;

    // A slice takes a burst of one leg per credit, writers among them, and no leg waits.
    for (int burst = 0; burst < 48; burst++) begin
      int slice = burst % 4;
      bit [10:0] keys[$];
      while (keys.size() < 6) begin
        bit [10:0] key = slice_key(slice, rng.range(0, 1));
        if (!(key inside {keys})) keys.push_back(key);
      end
      foreach (keys[i]) begin
        bit writer = i < 5 && (rng.chance(2, 3) || (i == 0 && burst % 8 < 4));
        int gap = (i == 0) ? rng.range(16, 60) : (burst % 2 == 1 && rng.chance(1, 4)) ? rng.range(2, 3) : 0;
        if (writer) begin
          send_leg(cancel_leg(keys[i], i == 0, 0), gap);
        end else begin
          send_leg(reject_leg(keys[i], i == 0, i == 5), gap, 0, 0);
          exact_sent++;
        end
      end
    end

    // Legs of one key: one cycle behind costs a cycle, later spacings none.
    for (int spacing = 1; spacing <= 6; spacing++) begin
      for (int run = 0; run < 4; run++) begin
        bit [10:0] key = slice_key(rng.range(0, 3), rng.range(0, 1));
        int count = (spacing == 1) ? 2 : 8;
        for (int i = 0; i < count; i++) begin
          int gap = (i == 0) ? rng.range(16, 40) : spacing;
          if (i % 2 == 0) begin
            send_leg(cancel_leg(key, i == 0, 0), gap);
          end else begin
            send_leg(reject_leg(key, 0, i == count - 1), gap, 0, (spacing == 1) ? 1 : 0);
            exact_sent++;
          end
        end
      end
    end
    wait_legs_sent();
    clk_wait(60);
    expect_figure("legs with an exact decision latency checked", model.decision_exact_checked, exact_sent);

    // Headers with egress idle and no contention: distinct keys, no slice past its credits
    for (int i = 0; i < 32; i++) begin
      int count;
      int per_slice[4];
      bit [10:0] keys[$];
      count = (i < 8) ? 1 : rng.range(2, 12);
      per_slice = '{0, 0, 0, 0};
      keys.delete();
      while (keys.size() < count) begin
        int slice;
        int bank;
        bit [10:0] key;
        slice = (i < 8) ? i % 4 : rng.range(0, 3);
        bank = rng.range(0, 1);
        key = slice_key(slice, bank);
        if (per_slice[slice] < SLICE_LEG_CREDITS && !(key inside {keys})) begin
          keys.push_back(key);
          per_slice[slice]++;
        end
      end
      for (int j = 0; j < count; j++) begin
        bit [127:0] data;
        if (j < count - 1 && rng.chance(1, 2)) data = reject_leg(keys[j], j == 0, 0);
        else data = cancel_leg(keys[j], j == 0, j == count - 1);
        if (j < count - 1) send_leg(data, (j == 0) ? 60 : 0);
        else send_leg(data, (j == 0) ? 60 : 0, 1, -1, HEADER_CLEAN);
      end
    end
    wait_legs_sent();
    clk_wait(60);
    expect_figure("headers timed with egress idle and no contention", header_clean_count, 32);
    if (header_clean_best != header_clean_worst)
      mismatch("header latency with egress idle and no contention", "one value",
               $sformatf("%0d to %0d", header_clean_best, header_clean_worst));

    // Headers under contention: random keys, seven of ten legs in one slice with the last
    // among them, and every leg in one slice
    for (int i = 0; i < 16; i++) begin
      int count;
      int slice;
      bit [10:0] previous;
      count = (i % 4 == 0) ? 1 : (i % 4 == 2) ? 10 : rng.range(2, 12);
      slice = rng.range(0, 3);
      for (int j = 0; j < count; j++) begin
        bit [10:0] key;
        int bank;

        // Legs of one key one cycle apart are outside the latency requirement.
        do begin
          key = 11'(rng.range(0, 2047));
          bank = rng.range(0, 1);
          if (i % 4 == 2) key = slice_key((j inside {1, 3, 8}) ? (slice + 1) % 4 : slice, bank);
          if (i % 4 == 3) key = slice_key(slice, bank);
        end while (j > 0 && key == previous);
        previous = key;
        send_leg(cancel_leg(key, j == 0, j == count - 1), 0, 0, -1, (j == count - 1) ? HEADER_LOADED : HEADER_UNTIMED);
      end
      clk_wait(60);
    end

    // Seven and eight legs of distinct keys to one slice on consecutive cycles, so that more
    // than six status slots are held at once, alone and with a fill to that slice beside
    // leg 0, 1, 3, 5 or 7
    for (int i = 0; i < 24; i++) begin
      int count = 7 + i % 2;
      int slice = (i + i / 12) % 4;
      int fill_gap = (i / 2) % 6 * 2 - 2;
      bit [10:0] keys[$];
      while (keys.size() < count + 1) begin
        bit [10:0] key = slice_key(slice, rng.range(0, 1));
        if (!(key inside {keys})) keys.push_back(key);
      end
      for (int j = 0; j < count; j++)
        send_leg(cancel_leg(keys[j], j == 0, j == count - 1), 0, 0, -1, (j == count - 1) ? HEADER_LOADED : HEADER_UNTIMED);
      if (fill_gap >= 0) send_fill(keys[count], rng.chance(1, 2), 24'(rng.range(1, 999)), fill_gap);
      clk_wait(60);
    end

    // the same with fills to that slice offered on every cycle of the message
    for (int i = 0; i < 8; i++) begin
      int count = 7 + i % 2;
      int slice = i % 4;
      bit [10:0] keys[$];
      while (keys.size() < count + 2) begin
        bit [10:0] key = slice_key(slice, rng.range(0, 1));
        if (!(key inside {keys})) keys.push_back(key);
      end
      for (int j = 0; j < count; j++) begin
        send_leg(cancel_leg(keys[j], j == 0, j == count - 1), 0, 0, -1, (j == count - 1) ? HEADER_LOADED : HEADER_UNTIMED);
        send_fill(keys[count + j % 2], rng.chance(1, 2), 24'(rng.range(1, 999)));
      end
      clk_wait(60);
    end
    drain();
    one_bank_headers();
    expect_figure("headers timed with egress idle under contention", header_loaded_count, 16 + 24 + 8 + ONE_BANK_MESSAGES);

    // Every header above is timed with egress idle, contended ones included.
    $display("FIGURE decision_latency_cycles %0d", model.decision_latency_worst);
    $display("FIGURE header_latency_cycles %0d", (header_loaded_worst > header_clean_worst) ? header_loaded_worst
                                                                                           : header_clean_worst);
    $display("FIGURE header_latency_loaded_cycles %0d", header_loaded_worst);
    if (model.decision_latency_worst < 0 || header_clean_worst < 0 || header_loaded_worst < 0)
      mismatch("latency", "measured", "no timed leg or header seen");
    halt_and_credits();
  endtask

  // ONE BANK OF ONE SLICE
  // Messages of 12 to 48 legs of distinct keys that share key[2:0], so that every leg
  // writes one bank of one slice, offered back to back with egress idle. Each size comes
  // alone, with one fill to that slice, with fills to that slice on every cycle and with
  // record accesses to that bank back to back, in each bank.
  localparam int BANK_ONE_FILL = 1;
  localparam int BANK_FILLS = 2;
  localparam int BANK_ACCESSES = 3;
  localparam int ONE_BANK_MESSAGES = 32;

  bit offering = 0;

  task automatic offer_fills(bit [10:0] keys[$], int message);
    mqr_rng draw = new(64'(seed) ^ 64'h00f1_0000_00f1 ^ 64'(message));
    while (offering) begin
      if (fill_queue.size() < 2) send_fill(keys[draw.range(0, keys.size() - 1)], draw.chance(1, 2), 24'(draw.range(1, 999)));
      @(posedge clk);
    end
  endtask

  // Writes leave clip and collar at 0, so that the reject legs later in this run still fail.
  task automatic offer_accesses(bit [10:0] keys[$], int message);
    mqr_rng draw = new(64'(seed) ^ 64'h00ac_0000_00ac ^ 64'(message));
    bit [2:0] writable[4] = '{0, 1, 4, 5};
    while (offering) begin
      if (ahb_queue.size() < 2) begin
        bit [10:0] target = keys[draw.range(0, keys.size() - 1)];
        if (draw.chance(1, 2)) void'(ahb_push(0, field_addr(target, 3'(draw.range(0, 7))), 0));
        else void'(ahb_push(1, field_addr(target, writable[draw.range(0, 3)]), 32'(draw.next())));
      end
      @(posedge fab_clk);
    end
  endtask

  task automatic one_bank_headers();
    int sizes[4] = '{12, 16, 32, 48};
    // every variant in every slice, and each size and variant in both banks over two rounds
    for (int message = 0; message < ONE_BANK_MESSAGES; message++) begin
      int variant = message % 4;
      int size = sizes[(message / 4) % 4];
      int round = message / 16;
      int slice = (message / 4 + variant + 2 * round) % 4;
      int bank = (message / 4 + variant + round) % 2;
      bit [10:0] keys[$];
      bit [10:0] others[$];
      while (keys.size() < size + 4) begin
        bit [10:0] key = slice_key(slice, bank);
        if (!(key inside {keys})) keys.push_back(key);
      end
      others = keys[size:$];
      keys = keys[0:size - 1];

      // An access crosses to clk for some 40 cycles, so the first one starts a random
      // time ahead of the legs and its grants fall at different places in the message.
      offering = 1;
      if (variant == BANK_ACCESSES) begin
        fork offer_accesses({keys, others}, message); join_none
        clk_wait(rng.range(0, 40));
      end
      for (int j = 0; j < size; j++)
        send_leg(cancel_leg(keys[j], j == 0, j == size - 1), 0, 0, -1, (j == size - 1) ? HEADER_LOADED : HEADER_UNTIMED);
      if (variant == BANK_ONE_FILL)
        send_fill(others[rng.range(0, 3)], rng.chance(1, 2), 24'(rng.range(1, 999)), rng.range(0, size + size / 2));
      if (variant == BANK_FILLS) fork offer_fills(others, message); join_none
      while (leg_queue.size() > 0 || leg_valid) @(posedge clk);
      offering = 0;
      drain(40);
    end
  endtask

  // Halted legs take no credit and no status slot, so after the clear each slice again
  // takes a burst of one leg per credit with no leg waiting.
  task automatic halt_and_credits();
    int exact_sent = 0;
    longint exact_before;
    longint halted_before;
    set_halt(1);
    halted_before = model.halted_words;
    for (int i = 0; i < 240; i++) begin
      bit [10:0] key = slice_key(i % 4, rng.range(0, 1));
      send_leg(flags(rng.chance(1, 2) ? reject_leg(key) : cancel_leg(key), i % 8 == 0, i % 8 == 7));
      send_fill(slice_key((i + 1) % 4, rng.range(0, 1)), rng.chance(1, 2), 24'(rng.range(1, 999)));
    end
    wait_legs_sent(3000);
    drain();
    expect_figure("halted words among fills", model.halted_words - halted_before, 240);

    set_halt(0);
    exact_before = model.decision_exact_checked;
    for (int burst = 0; burst < 16; burst++) begin
      bit [10:0] keys[$];
      while (keys.size() < SLICE_LEG_CREDITS) begin
        bit [10:0] key = slice_key(burst % 4, rng.range(0, 1));
        if (!(key inside {keys})) keys.push_back(key);
      end
      foreach (keys[i]) begin
        send_leg(reject_leg(keys[i], i == 0, i == SLICE_LEG_CREDITS - 1), (i == 0) ? rng.range(16, 40) : 0, 0, 0);
        exact_sent++;
      end
    end
    wait_legs_sent();
    clk_wait(60);
    expect_figure("legs with an exact decision latency after the halt", model.decision_exact_checked - exact_before, exact_sent);

    for (int i = 0; i < 600; i++) begin
      bit [10:0] key = 11'(rng.range(0, 2047));
      send_leg(flags(rng.chance(1, 3) && last_leg.exists(key) ? last_leg[key] : rng.chance(1, 2) ? reject_leg(key)
                     : cancel_leg(key), rng.chance(1, 16), rng.chance(1, 16)));
      if (rng.chance(1, 4)) send_fill(key, rng.chance(1, 2), 24'(rng.range(1, 999)));
      while (leg_queue.size() > 32) @(posedge clk);
    end
    drain();
  endtask

  // SAME KEY
  task automatic run_same_key();
    bit [10:0] key;
    bit [10:0] leg_keys[$];
    bit [10:0] fill_keys[$];
    bit [10:0] access_keys[$];
    ahb_result_t result;
    int bursts = 6;
    int episodes = 60;
    int window_bursts = 200;
    void'($value$plusargs("bursts=%d", bursts));
    void'($value$plusargs("episodes=%d", episodes));
    void'($value$plusargs("window_bursts=%d", window_bursts));
    power_up();

    // key roles in bank 0 of slice 0
    for (int row = 1; row <= 24; row++) begin
      bit [10:0] k = 11'(row << 3);
      if (row == 1) key = k;
      else if (row <= 8) leg_keys.push_back(k);
      else if (row <= 16) fill_keys.push_back(k);
      else access_keys.push_back(k);
      if (row <= 16) load_limits(k);
    end
    ahb_quiet();
    start_quoting();
    foreach (fill_keys[i]) send_leg(make_leg(fill_keys[i], 10, 10, 24'(rng.range(100, 200)), 24'(rng.range(100, 200)), 1, 1));
    drain();

    // writer bursts with followers
    for (int spacing = 1; spacing <= 6; spacing++) begin
      for (int burst = 0; burst < bursts; burst++) begin
        int count = 24;
        for (int p = 0; p < count; p++) begin
          bit [127:0] data;
          if (p % spacing == 0) begin
            int pick = rng.range(0, 7);
            if (pick < 4 && last_leg.exists(key)) data = last_leg[key];
            else if (pick < 7) data = sized_leg(key);
            else data = make_leg(key, 32'(rng.range(0, 900)), 32'(rng.range(0, 900)), 24'(rng.range(3000, 5000)), 0);
          end else begin
            bit [10:0] other = leg_keys[rng.range(0, leg_keys.size() - 1)];
            data = rng.chance(1, 3) && last_leg.exists(other) ? last_leg[other] : sized_leg(other);
          end
          send_leg(flags(data, p == 0, p == count - 1));
          if (rng.chance(1, 2)) send_fill(fill_keys[rng.range(0, fill_keys.size() - 1)], rng.chance(1, 2),
                                          24'(rng.range(1, 40)));
        end
        repeat (3) begin
          bit [10:0] target = access_keys[rng.range(0, access_keys.size() - 1)];
          void'(ahb_push(rng.chance(1, 2), field_addr(target, 3'(rng.range(0, 5))), 32'(rng.next())));
        end
        if (rng.chance(1, 3)) wait_legs_sent();
      end
    end
    drain();
    foreach (fill_keys[i]) for (int field = 5; field < 8; field++) ahb_read(field_addr(fill_keys[i], 3'(field)), result);

    // Write-window fill: writers of distinct keys to bank 0 of slice 0 at full rate, a leg
    // and a fill side by side, now and then a leg to bank 1, and record reads of bank 0
    // that arrive at varying points of the burst. Reads of a bank hold back its
    // write-backs, so held entries pile up and the window reaches its fifth entry.
    // Every touched record is read back at the end.
    for (int burst = 0; burst < window_bursts; burst++) begin
      int count = rng.range(8, 16);
      int reads = rng.range(1, 3);
      for (int r = 0; r < reads; r++) begin
        fork
          begin
            automatic int lead = rng.range(0, 30);
            automatic bit [10:0] target = access_keys[rng.range(0, access_keys.size() - 1)];
            automatic bit [2:0] field = 3'(rng.range(0, 7));
            clk_wait(lead);
            void'(ahb_push(0, field_addr(target, field), 0));
          end
        join_none
      end
      for (int p = 0; p < count; p++) begin
        bit [10:0] writer = leg_keys[(burst + p) % leg_keys.size()];
        if (rng.chance(1, 6)) send_leg(flags(cancel_leg(11'((rng.range(1, 24) << 3) | 4)), p == 0, 0));
        send_leg(flags(sized_leg(writer), p == 0, p == count - 1));
        send_fill(fill_keys[(burst + p) % fill_keys.size()], rng.chance(1, 2), 24'(rng.range(1, 40)));
      end
      wait_legs_sent();
      clk_wait(rng.range(0, 12));
    end
    drain();
    foreach (leg_keys[i]) for (int field = 0; field < 8; field++) ahb_read(field_addr(leg_keys[i], 3'(field)), result);
    foreach (fill_keys[i]) for (int field = 5; field < 8; field++) ahb_read(field_addr(fill_keys[i], 3'(field)), result);

    // A writer, reads of its bank at each spacing behind it, then its repeat, which must drop.
    for (int spacing = 1; spacing <= 8; spacing++) begin
      for (int round = 0; round < 4; round++) begin
        int slice = rng.range(0, 3);
        int bank = rng.range(0, 1);
        bit [10:0] writer_key = slice_key(slice, bank);
        bit [10:0] first_key;
        bit [10:0] second_key;
        bit [127:0] writer;
        do first_key = slice_key(slice, bank); while (first_key == writer_key);
        do second_key = slice_key(slice, bank); while (second_key inside {writer_key, first_key});
        writer = cancel_leg(writer_key, 1, 0);
        send_leg(writer, 20);
        send_leg(rng.chance(1, 2) ? cancel_leg(first_key) : reject_leg(first_key), spacing);
        send_leg(rng.chance(1, 2) ? cancel_leg(second_key) : reject_leg(second_key), 0);
        send_leg(flags(writer, 0, 1), 12);
      end
    end
    drain();

    // races on one record
    ahb_write(key, 0, 400);
    ahb_write(key, 1, 400);
    ahb_write(key, 2, 300);
    ahb_quiet();
    clip_of[key] = 300;
    for (int episode = 0; episode < episodes; episode++) begin
      int legs = rng.range(1, 4);
      for (int i = 0; i < legs; i++) begin
        bit [127:0] data = (rng.chance(1, 2) && last_leg.exists(key)) ? last_leg[key] : sized_leg(key);
        send_leg(flags(data, i == 0, i == legs - 1), rng.range(0, 3));
      end
      repeat (rng.range(0, 2)) send_fill(key, rng.chance(1, 2), 24'(rng.range(1, 300)), rng.range(0, 4));
      case (rng.range(0, 4))
        0: void'(ahb_push(1, field_addr(key, 2), 32'(rng.range(100, 400))));
        1: void'(ahb_push(1, field_addr(key, 5), 32'(rng.range(-300, 300))));
        2: void'(ahb_push(0, field_addr(key, 5), 0));
        3: void'(ahb_push(0, field_addr(key, 3'(rng.range(6, 7))), 0));
        default: ;
      endcase
      // A fill that leaves no status word is never seen, so each episode ends in a drain.
      drain(100);
    end
    for (int field = 0; field < 8; field++) ahb_read(field_addr(key, 3'(field)), result);
    drain();

    // leg credits at dispatch
    credits_phases();
  endtask

  // REJECTS AND STATUS FLOW CONTROL
  task automatic run_rejects();
    int legs_total = 1500;
    bit [10:0] keys[$];
    void'($value$plusargs("legs=%d", legs_total));
    power_up();
    start_quoting();
    rej_pattern.mode = READY_STRETCHES;
    rej_pattern.low_max = 300;
    rej_pattern.high_max = 30;
    mac_pattern.mode = READY_STRETCHES;

    // zero limits at full rate
    for (int i = 0; i < legs_total; i++) begin
      bit [10:0] key = 11'(rng.range(0, 2047));
      int pick = rng.range(0, 5);
      bit [127:0] data;
      case (pick)
        0: data = make_leg(key, 32'(rng.range(1, 1 << 30)), 32'(rng.next()), 24'(rng.range(1, 999)), 24'(rng.range(0, 9)));
        1: data = make_leg(key, 32'(rng.next()), 32'(rng.range(1, 1 << 30)), 0, 24'(rng.range(1, 999)));
        2: data = make_leg(key, 0, 0, 24'(rng.range(1, 999)), 24'(rng.range(0, 9)));
        3: data = make_leg(key, 0, 0, 0, 24'(rng.range(1, 999)));
        4: data = cancel_leg(key);
        default: data = last_leg.exists(key) ? last_leg[key] : cancel_leg(key);
      endcase
      send_leg(flags(data, rng.chance(1, 20), rng.chance(1, 20)));
      send_fill(11'(rng.range(0, 2047)), rng.chance(1, 2), 24'(rng.range(1, 1 << 24)));
      if (i == legs_total / 2) begin
        for (int j = 0; j < 262; j++) send_leg(cancel_leg(11'(rng.range(0, 2047)), j == 0, j == 261));
      end
      while (leg_queue.size() > 64) @(posedge clk);
    end
    wait_legs_sent();

    // limits near every boundary
    for (int i = 0; i < 12; i++) begin
      bit [10:0] key = 11'(rng.range(0, 1023));
      keys.push_back(key);
      ahb_write(key, 4, 100000);
      ahb_write(key, 3, 500);
      ahb_write(key, 2, 1000);
      ahb_write(key, 0, 2000);
      ahb_write(key, 1, 2000);
    end
    for (int round = 0; round < 6; round++) begin
      foreach (keys[i]) ahb_write(keys[i], 5, 32'(rng.range(-2500, 2500)));
      ahb_quiet();
      for (int i = 0; i < legs_total / 12; i++) begin
        bit [10:0] key = keys[rng.range(0, keys.size() - 1)];
        bit [31:0] bid_price = 32'(100000 + rng.range(-503, 503));
        bit [31:0] ask_price = 32'(100000 + rng.range(-503, 503));
        bit [23:0] bid_size = rng.chance(1, 6) ? 0 : 24'(rng.range(1, 1003));
        bit [23:0] ask_size = rng.chance(1, 6) ? 0 : 24'(rng.range(1, 1003));
        if (rng.chance(1, 2)) begin
          bid_price = 100000;
          ask_price = 100000;
        end
        send_leg(make_leg(key, bid_price, ask_price, bid_size, ask_size, rng.chance(1, 8), rng.chance(1, 8)));
        send_fill(11'(rng.range(0, 2047)) | 11'h400, rng.chance(1, 2), 24'(rng.range(1, 900)));
        while (leg_queue.size() > 64) @(posedge clk);
      end
      send_leg(cancel_leg(0, 0, 1));
      drain();
      foreach (keys[i]) void'(ahb_push(0, field_addr(keys[i], 5), 0));
    end
    send_leg(cancel_leg(0, 0, 1));
    drain();
    for (int reason = 1; reason <= 7; reason++)
      if (model.reason_count[reason] == 0) mismatch($sformatf("reject reason %0d", reason), "seen in this run", "never");
    if (model.overfill_count == 0) mismatch("overfill status", "seen in this run", "never");
    halted_rate();
  endtask

  // Halted legs share the over-length path and its two-entry FIFO.
  task automatic halted_rate();
    int window = 600;
    longint start;
    longint taken;
    real rate;
    rej_pattern.mode = READY_HIGH;
    mac_pattern.mode = READY_HIGH;
    set_halt(1);
    taken = legs_taken;
    fork
      for (int i = 0; i < 1200; i++) begin
        send_leg(cancel_leg(11'(rng.range(0, 2047)), i % 50 == 0, i % 50 == 49));
        while (leg_queue.size() >= 8) @(posedge clk);
      end
    join_none
    while (legs_taken - taken < 40) @(posedge clk);
    halt_rate_watch = 1;
    start = halted_taken;
    clk_wait(window);
    halt_rate_watch = 0;
    rate = real'(halted_taken - start) / window;
    $display("FIGURE halted_legs_per_cycle %0.3f", rate);
    if (rate > 2.0 / 3.0 + 1.0 / window)
      mismatch("halted legs a cycle with rej_ready high", "at most 0.667", $sformatf("%0.3f", rate));
    wait_legs_sent();
    drain();

    // Legs taken while the path is full wait at ingress. One held across a change of HALT
    // keeps the judgement of the cycle that took it: halted here, then over-length and sent.
    rej_pattern.mode = READY_LOW;
    for (int i = 0; i < 6; i++) send_leg(cancel_leg(11'(rng.range(0, 2047)), 1, 1));
    clk_wait(40);
    set_halt(0);
    rej_pattern.mode = READY_HIGH;
    drain();
    for (int i = 0; i < 256; i++) send_leg(cancel_leg(11'(rng.range(0, 2047)), i == 0, 0));
    wait_legs_sent();
    rej_pattern.mode = READY_LOW;
    for (int i = 0; i < 6; i++) send_leg(cancel_leg(11'(rng.range(0, 2047)), 0, i == 5));
    clk_wait(40);
    set_halt(1);
    rej_pattern.mode = READY_HIGH;
    drain();

    // over-length and halted words in order
    rej_pattern.mode = READY_STRETCHES;
    rej_pattern.low_max = 60;
    rej_pattern.high_max = 20;
    set_halt(0);
    for (int round = 0; round < 3; round++) begin
      taken = legs_taken;
      for (int i = 0; i < 300; i++) begin
        send_leg(cancel_leg(11'(rng.range(0, 2047)), i == 0, i == 299));
        if (rng.chance(1, 3)) send_fill(11'(rng.range(0, 2047)), rng.chance(1, 2), 24'(rng.range(1, 999)));
      end
      while (legs_taken - taken < 250 + 4 * round) @(posedge clk);
      void'(ahb_push(1, CONTROL_ADDR, 1));
      while (legs_taken - taken < 266 + 4 * round) @(posedge clk);
      void'(ahb_push(1, CONTROL_ADDR, 0));
      drain();
    end
  endtask

  // AHB SLAVE

  // RECORD ACCESSES BESIDE LEG STREAMS
  // A record access to a slice that a stream of legs keeps busy still ends within the
  // wait-state limit, and one to a slice without legs takes no cycle from the stream:
  // the same stream of legs to three slices is sent twice, the second time with record
  // reads of the fourth, and leg_ready must fall in as many cycles both times.
  int ready_low_cycles;
  bit ready_watch = 0;

  always @(posedge clk) if (ready_watch && leg_valid && leg_ready !== 1'b1) ready_low_cycles++;

  task automatic stream_three_slices(int round, bit with_reads, output int low);
    bit [10:0] used[$];
    bit [10:0] idle_keys[$];
    while (idle_keys.size() < 4) begin
      bit [10:0] key = slice_key(3, idle_keys.size() % 2);
      if (!(key inside {idle_keys})) idle_keys.push_back(key);
    end
    ready_low_cycles = 0;
    ready_watch = 1;
    for (int j = 0; j < 240; j++) begin
      bit [10:0] key;
      do key = slice_key(j % 3, (j / 3) % 2); while (key inside {used});
      used.push_back(key);
      send_leg(cancel_leg(key, j % 48 == 0, j % 48 == 47));
      if (with_reads && j % 24 == 12) void'(ahb_push(0, field_addr(idle_keys[(j / 24) % 4], 3'(j % 8)), 0));
    end
    wait_legs_sent();
    ready_watch = 0;
    low = ready_low_cycles;
    ahb_quiet();
    drain(60);
  endtask

  task automatic access_under_legs();
    int low_without;
    int low_with;
    int accesses_before;
    bit [10:0] keys[$];
    bit [10:0] spare[$];
    readies_forced = 1;

    // a busy bank
    while (keys.size() < 200) begin
      bit [10:0] key = slice_key(0, 0);
      if (!(key inside {keys})) keys.push_back(key);
    end
    while (spare.size() < 4) begin
      bit [10:0] key = slice_key(0, 0);
      if (!(key inside {keys}) && !(key inside {spare})) spare.push_back(key);
    end
    accesses_before = record_accesses;
    foreach (keys[j]) send_leg(cancel_leg(keys[j], j % 50 == 0, j % 50 == 49));
    while (leg_queue.size() > 40) begin
      if (ahb_queue.size() < 2) begin
        bit [10:0] target = spare[rng.range(0, 3)];
        if (rng.chance(1, 2)) void'(ahb_push(0, field_addr(target, 3'(rng.range(0, 7))), 0));
        else void'(ahb_push(1, field_addr(target, 3'(rng.range(0, 5))), 32'(rng.next())));
      end
      @(posedge fab_clk);
    end
    wait_legs_sent();
    ahb_quiet();
    expect_figure("record accesses to a bank that legs keep busy, at least 8", (record_accesses - accesses_before >= 8) ? 1 : 0, 1);
    drain(60);

    // an idle slice beside a stream
    stream_three_slices(0, 0, low_without);
    stream_three_slices(1, 1, low_with);
    if (low_with != low_without)
      mismatch("cycles of leg_ready low beside record reads of a slice without legs", $sformatf("%0d", low_without),
               $sformatf("%0d", low_with));
    readies_forced = 0;
  endtask

  task automatic run_ahb();
    ahb_result_t result;
    bit [10:0] key = 11'(rng.range(0, 2047));
    bit [10:0] probe = 11'(rng.range(0, 2047));
    int first_id;
    int id;

    // first cycles after reset
    // Quoting starts ahead of the limits here, so that the leg in the first cycle of
    // leg_ready still goes to its slice.
    send_leg(cancel_leg(key, 1, 1));
    void'(ahb_push(1, CONTROL_ADDR, 0));
    first_id = ahb_push(1, field_addr(key, 2), 32'hdead_0123, 2, 1, NONSEQ, 1);
    void'(ahb_push(1, field_addr(key, 3), 32'hbeef_4567));
    void'(ahb_push(1, field_addr(key, 0), 32'hff12_3456));
    void'(ahb_push(1, field_addr(key, 1), 32'hff65_4321));
    void'(ahb_push(1, field_addr(key, 4), 32'h8000_0001));
    void'(ahb_push(1, field_addr(key, 5), 32'hffff_fff0));
    for (int field = 0; field < 8; field++) void'(ahb_push(0, field_addr(key, 3'(field)), 0));
    fork
      begin
        repeat (20) @(posedge clk);
        rst_n <= 1;
      end
      begin
        repeat (6) @(posedge fab_clk);
        fab_rst_n <= 1;
      end
    join
    ahb_wait(first_id, result);
    if (result.error || result.aborted) mismatch("first record write after READY", "OKAY", "ERROR or none");
    ahb_quiet();
    wait_clear();

    // every field
    for (int i = 0; i < 300; i++) begin
      bit [10:0] target = rng.chance(1, 4) ? key : 11'(rng.range(0, 2047));
      bit [2:0] field = 3'(rng.range(0, 7));
      if (field < 6 && rng.chance(1, 2)) void'(ahb_push(1, field_addr(target, field), 32'(rng.next())));
      else void'(ahb_push(0, field_addr(target, field), 0));
      if (rng.chance(1, 4)) void'(ahb_push(0, STATUS_ADDR, 0));
      if (rng.chance(1, 6)) send_leg(rng.chance(1, 2) ? cancel_leg(target, 1, 1)
                                                      : make_leg(target, 0, 0, 24'(rng.range(1, 300)), 0, 1, 1));
      if (rng.chance(1, 6)) send_fill(target, rng.chance(1, 2), 24'(rng.range(1, 400)));
      if (rng.chance(1, 8)) ahb_quiet();
    end
    ahb_quiet();
    drain();

    // positions after fills
    ahb_write(probe, 2, 1000);
    ahb_write(probe, 3, 60000);
    ahb_write(probe, 0, 5000);
    ahb_write(probe, 1, 5000);
    ahb_quiet();
    send_leg(make_leg(probe, 100, 200, 300, 400, 1, 1));
    send_fill(probe, 0, 120);
    send_fill(probe, 1, 450);
    drain();
    for (int field = 0; field < 8; field++) ahb_read(field_addr(probe, 3'(field)), result);

    // CONTROL and STATUS.HALTED
    void'(ahb_push(1, CONTROL_ADDR, 32'h0000_0001));
    void'(ahb_push(0, CONTROL_ADDR, 0));
    wait_halted(1);
    for (int i = 0; i < 6; i++) send_leg(cancel_leg(11'(rng.range(0, 2047)), i == 0, i == 5));
    wait_legs_sent();
    void'(ahb_push(1, CONTROL_ADDR, 32'hffff_fffe));
    void'(ahb_push(0, CONTROL_ADDR, 0));
    wait_halted(0);
    void'(ahb_push(1, CONTROL_ADDR, 32'h0000_5555));
    void'(ahb_push(0, CONTROL_ADDR, 0));
    void'(ahb_push(1, CONTROL_ADDR, 32'h8000_0000));
    void'(ahb_push(0, CONTROL_ADDR, 0));
    wait_halted(0);

    // CONTROL read one to three cycles behind its write, before and as HALT takes the bit
    for (int gap = 1; gap <= 3; gap++) begin
      void'(ahb_push(1, CONTROL_ADDR, 32'(gap % 2)));
      repeat (gap) void'(ahb_push(0, CONTROL_ADDR, 0, 2, 1, IDLE));
      void'(ahb_push(0, CONTROL_ADDR, 0));
    end
    void'(ahb_push(1, CONTROL_ADDR, 0));
    wait_halted(0);

    // CONTROL ERROR cases
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      void'(ahb_push(1, CONTROL_ADDR, 32'hffff_ffff, 3'(size)));
      void'(ahb_push(0, CONTROL_ADDR, 0, 3'(size)));
    end
    for (int offset = 1; offset < 4; offset++) begin
      void'(ahb_push(1, CONTROL_ADDR | 17'(offset), 32'hffff_ffff));
      void'(ahb_push(0, CONTROL_ADDR | 17'(offset), 0));
    end
    void'(ahb_push(1, STATUS_ADDR, 32'hffff_ffff));
    void'(ahb_push(0, CONTROL_ADDR, 0));
    ahb_quiet();
    wait_halted(0);
    for (int i = 0; i < 6; i++) send_leg(cancel_leg(11'(rng.range(0, 2047)), i == 0, i == 5));
    drain();
    expect_figure("halted words in the CONTROL phase", model.halted_words, 6);
    if (halted_checked[0] == 0 || halted_checked[1] == 0)
      mismatch("STATUS reads with HALTED known", "some at 0 and some at 1", $sformatf("%0d at 0, %0d at 1",
               halted_checked[0], halted_checked[1]));

    // every ERROR case
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      void'(ahb_push(1, field_addr(probe, 2), 32'h1111, 3'(size)));
      void'(ahb_push(0, field_addr(probe, 2), 0, 3'(size)));
    end
    for (int offset = 1; offset < 4; offset++) begin
      void'(ahb_push(1, field_addr(probe, 3) | 17'(offset), 32'h2222));
      void'(ahb_push(0, field_addr(probe, 3) | 17'(offset), 0));
    end
    void'(ahb_push(1, field_addr(probe, 6), 32'h3333));
    void'(ahb_push(1, field_addr(probe, 7), 32'h4444));
    void'(ahb_push(1, STATUS_ADDR, 32'h1));
    void'(ahb_push(0, 17'h10008, 0));
    void'(ahb_push(1, 17'h1000c, 32'h5555));
    void'(ahb_push(0, 17'h18000, 0));
    void'(ahb_push(1, 17'h1fffc, 32'h6666));
    void'(ahb_push(0, 17'h10001, 0));
    void'(ahb_push(0, 17'h10002, 0, 1));
    // IDLE, BUSY and unselected transfers change nothing
    void'(ahb_push(1, field_addr(probe, 0), 32'h7777, 2, 1, IDLE));
    void'(ahb_push(1, field_addr(probe, 1), 32'h8888, 2, 1, BUSY));
    void'(ahb_push(1, field_addr(probe, 4), 32'h9999, 2, 0, NONSEQ));
    void'(ahb_push(0, field_addr(probe, 4), 0, 2, 0, NONSEQ));
    for (int field = 0; field < 8; field++) void'(ahb_push(0, field_addr(probe, 3'(field)), 0));
    ahb_quiet();
    access_under_legs();
    cut_record_writes();

    // record access while READY is 0
    main_reset(16);
    clk_wait(30);
    ahb_read(STATUS_ADDR, result);
    id = ahb_push(1, field_addr(probe, 2), 32'h55);
    ahb_wait(id, result);
    if (!result.error) mismatch("record write during the clear", "ERROR", "OKAY");
    ahb_read(field_addr(probe, 2), result);
    if (!result.error) mismatch("record read during the clear", "ERROR", "OKAY");
    wait_clear();
    wait_ready();
    ahb_read(field_addr(probe, 2), result);
    if (result.error || result.rdata != 0) mismatch("clip after the clear", "OKAY 00000000",
                                                    $sformatf("%s %h", choose(result.error, "ERROR", "OKAY"), result.rdata));
    drain();
  endtask

  // AHB RESETS INSIDE RECORD WRITES
  // fab_rst_n falls in each cycle of a write's data phase, with the write alone and queued
  // behind a record read. The field is read back before anything else writes it, so it
  // must hold the old value or the written one, never what the master drove in reset.
  function automatic bit [31:0] field_mask(bit [2:0] field);
    case (field)
      2, 3: return 32'h0000_ffff;
      4, 5: return 32'hffff_ffff;
      default: return 32'h00ff_ffff;
    endcase
  endfunction

  task automatic cut_record_writes();
    bit [10:0] target = 11'(rng.range(0, 2047));
    bit [10:0] other;
    bit [31:0] held[5];
    real offsets[4] = '{0.0, 0.9, 2.2, 3.6};
    ahb_result_t result;
    int trials = 0;
    int spans[2];
    do other = 11'(rng.range(0, 2047)); while (other == target);
    for (int field = 2; field <= 4; field++) begin
      held[field] = 32'(rng.range(1, 16'hffff));
      ahb_write(target, 3'(field), held[field]);
    end
    ahb_quiet();

    for (int queued = 0; queued < 2; queued++) begin
      int span;

      // length of an uncut data phase
      if (queued) void'(ahb_push(0, field_addr(other, 3'(rng.range(0, 7))), 0));
      ahb_wait(ahb_push(1, field_addr(target, 4), held[4]), result);
      span = result.waits + 1;
      spans[queued] = span;

      for (int step = 0; step <= span; step++) begin
        for (int point = 0; point < 4; point++) begin
          bit [2:0] field = 3'(2 + trials % 3);
          bit [31:0] mask = field_mask(field);
          bit [31:0] data;
          do data = 32'(rng.next()); while ((data & mask) == 0 || (data & mask) == held[field]);
          if (queued) void'(ahb_push(0, field_addr(other, 3'(rng.range(0, 7))), 0));
          void'(ahb_watch(ahb_push(1, field_addr(target, field), data)));
          master_style = ((step + point) % 2 == 0) ? MASTER_ASYNC : MASTER_SYNC;
          wait (watch_take_ns >= 0);
          fab_cut(watch_take_ns + step * fab_period, offsets[point]);
          ahb_read(field_addr(target, field), result);
          if (result.error || result.aborted || (result.rdata != held[field] && result.rdata != (data & mask)))
            mismatch($sformatf("field %0d after fab_rst_n in cycle %0d of a write%s, %0.1f ns into the cycle, %s master",
                               field, step, choose(queued, " behind a read", ""), offsets[point],
                               choose(master_async, "asynchronous", "synchronous")),
                     $sformatf("OKAY %h or %h", held[field], data & mask),
                     result.aborted ? "no response" : $sformatf("%s %h", choose(result.error, "ERROR", "OKAY"), result.rdata));
          held[field] = result.rdata;
          trials++;
        end
      end
    end
    master_style = MASTER_ALTERNATE;
    $display("STATS cut_record_writes=%0d data_phase_cycles=%0d,%0d", trials, spans[0], spans[1]);
    set_halt(0);
  endtask

  // RESETS
  task automatic reset_traffic(int legs);
    for (int i = 0; i < legs; i++) begin
      bit [10:0] key = 11'(rng.range(0, 63));
      send_leg(flags(rng.chance(1, 2) && last_leg.exists(key) ? last_leg[key] :
                     rng.chance(1, 2) ? cancel_leg(key) : sized_leg(key), rng.chance(1, 6), rng.chance(1, 6)),
               rng.range(0, 2));
      if (rng.chance(1, 3)) send_fill(key, rng.chance(1, 2), 24'(rng.range(1, 500)));
      if (rng.chance(1, 5)) void'(ahb_push(rng.chance(1, 2), field_addr(key, 3'(rng.range(0, 5))), 32'(rng.range(0, 5000))));
    end
  endtask

  task automatic run_resets();
    ahb_result_t result;
    bit [10:0] key = 11'(rng.range(0, 2047));
    longint prior;
    int id;
    int steps = 16;
    void'($value$plusargs("steps=%d", steps));

    // both at minimum length from the random start
    power_up(16, 4);
    for (int i = 0; i < 64; i++) load_limits(11'(i));
    ahb_quiet();
    start_quoting();

    // main reset alone in traffic
    reset_traffic(300);
    clk_wait(150);
    main_reset(16);
    void'(ahb_push(1, field_addr(key, 2), 32'h77));
    id = ahb_push(1, field_addr(key, 3), 32'h99, 2, 1, NONSEQ, 1);
    void'(ahb_push(0, field_addr(key, 3), 0));
    void'(ahb_push(0, field_addr(key, 2), 0));
    send_leg(cancel_leg(key, 1, 1));
    wait_clear();
    ahb_wait(id, result);
    if (result.error) mismatch("first access after READY", "OKAY", "ERROR");
    drain();

    // AHB reset alone in traffic
    for (int i = 0; i < 64; i++) load_limits(11'(i));
    reset_traffic(300);
    fab_wait(40);
    prior = model.halted_words;
    fab_reset(4);
    id = ahb_push(0, field_addr(key, 3), 0);
    ahb_wait(id, result);
    if (result.error || result.aborted) mismatch("first access after the AHB reset", "OKAY", "ERROR or none");
    drain();
    if (model.halted_words == prior) mismatch("legs after an AHB reset in traffic", "halted", "no halted word");
    set_halt(0);

    // READY falls soon after the main reset
    ahb_quiet();
    repeat (12) void'(ahb_push(0, STATUS_ADDR, 0));
    main_reset(16);
    wait_clear();
    wait_ready();

    // both at minimum length in traffic
    reset_traffic(200);
    clk_wait(100);
    fork
      main_reset(16);
      fab_reset(4);
    join
    send_leg(cancel_leg(key, 1, 1));
    void'(ahb_push(1, field_addr(key, 4), 32'h1234_5678, 2, 1, NONSEQ, 1));
    void'(ahb_push(0, field_addr(key, 4), 0));
    wait_clear();
    ahb_quiet();
    drain();
    set_halt(0);

    // AHB reset in each cycle of a write and of a read
    for (int step = 0; step < steps; step++) begin
      bit [31:0] first_data = 32'(rng.next());
      bit [31:0] second_data = 32'(rng.next());
      id = ahb_push(1, field_addr(key, 4), first_data);
      wait_issued(id);
      fab_wait(step);
      fab_rst_n <= 0;
      fab_wait(1);
      void'(ahb_push(1, field_addr(key, 4), second_data));
      fab_wait(3);
      fab_rst_n <= 1;
      ahb_read(field_addr(key, 4), result);
      if (result.error || result.rdata != second_data)
        mismatch($sformatf("read after AHB reset %0d cycles into a write", step), $sformatf("OKAY %h", second_data),
                 $sformatf("%s %h", choose(result.error, "ERROR", "OKAY"), result.rdata));
    end
    ahb_write(key, 3, 32'h0000_4321);
    ahb_quiet();
    for (int step = 0; step < steps; step++) begin
      id = ahb_push(0, field_addr(key, 4), 0);
      wait_issued(id);
      fab_wait(step);
      fab_rst_n <= 0;
      fab_wait(1);
      id = ahb_push(0, field_addr(key, 3), 0);
      fab_wait(3);
      fab_rst_n <= 1;
      ahb_wait(id, result);
      if (result.error || result.rdata != 32'h4321)
        mismatch($sformatf("read after AHB reset %0d cycles into a read", step), "OKAY 00004321",
                 $sformatf("%s %h", choose(result.error, "ERROR", "OKAY"), result.rdata));
    end

    // main reset in each cycle of a write and of a read
    for (int round = 0; round < 2 * steps; round++) begin
      int step = round / 2;
      bit write = round % 2 == 0;
      id = ahb_push(write, field_addr(key, 2), 32'h66);
      wait_issued(id);
      fab_wait(step);
      main_reset(16);
      ahb_wait(id, result);
      id = ahb_push(1, field_addr(key, 2), 32'h0000_0123, 2, 1, NONSEQ, 1);
      ahb_wait(id, result);
      if (result.error) mismatch($sformatf("write after main reset %0d cycles into an access", step), "OKAY", "ERROR");
      ahb_read(field_addr(key, 2), result);
      if (result.error || result.rdata != 32'h123)
        mismatch($sformatf("read after main reset %0d cycles into an access", step), "OKAY 00000123",
                 $sformatf("%s %h", choose(result.error, "ERROR", "OKAY"), result.rdata));
    end
    drain();

    // resets with and without HALT
    for (int round = 0; round < 6; round++) reset_halt_case(round % 3, round >= 3, key);
    cut_control_writes();

    // STATUS in every fab_clk cycle across a main reset, the release moved a clk cycle each time
    set_halt(0);
    for (int step = 0; step < 8; step++) begin
      fork
        main_reset(16 + step);
        begin
          clk_wait(10 + step);
          repeat (12) void'(ahb_push(0, STATUS_ADDR, 0));
        end
      join
      wait_clear();
      ahb_quiet();
    end

    // HALTED follows CONTROL again once leg_ready has risen after a main reset
    prior = halted_checked[0];
    fork
      main_reset(16);
      begin
        clk_wait(240);
        repeat (40) void'(ahb_push(0, STATUS_ADDR, 0));
      end
    join
    ahb_quiet();
    wait_clear();
    if (halted_checked[0] - prior < 8)
      mismatch("STATUS reads with HALTED known to be 0 after the clear of a main reset", "at least 8",
               $sformatf("%0d", halted_checked[0] - prior));

    // HALTED reads 1 through a long main reset, although CONTROL holds 0
    prior = halted_checked[1];
    fork
      main_reset(64);
      begin
        clk_wait(8);
        repeat (12) void'(ahb_push(0, STATUS_ADDR, 0));
      end
    join
    wait_clear();
    ahb_quiet();
    if (halted_checked[1] - prior < 8)
      mismatch("STATUS reads with HALTED known to be 1 in a long main reset", "at least 8", $sformatf("%0d", halted_checked[1] - prior));
    expect_figure("STATUS reads with HALTED known to be 1", halted_checked[1] > 0, 1);
    expect_figure("STATUS reads with HALTED known to be 0", halted_checked[0] > 0, 1);
  endtask

  // AHB RESETS INSIDE CONTROL WRITES
  // One-leg messages are offered on every clk cycle while a write to CONTROL is cut by
  // fab_rst_n, from the cycle of its address phase to the second cycle after its data
  // phase. A cut write of 1 with HALT at 1 must leave every leg halted. A cut write of 0
  // with HALT at 0 must halt no leg before the reset itself sets HALT, unless the slave
  // ends its data phase on a 1 that the master drove from the fall.
  bit streaming = 0;

  task automatic stream_legs(bit rejected);
    mqr_rng draw = new(64'(seed) ^ 64'h0057_0000_0057);
    while (streaming) begin
      if (leg_queue.size() < 2) begin
        bit [10:0] key = 11'(draw.range(64, 2047));
        send_leg(rejected ? make_leg(key, 32'(draw.range(1, 1 << 30)), 0, 24'(draw.range(1, 999)), 0, 1, 1)
                          : make_leg(key, 32'(draw.next()), 32'(draw.next()), 0, 0, 1, 1));
      end
      @(posedge clk);
    end
  endtask

  task automatic cut_control_writes();
    real offsets[4] = '{0.0, 1.3, 2.7, 3.8};
    longint taken;
    longint words;
    longint frames;
    longint counted;
    int cuts = 0;

    // write of 1, HALT at 1
    set_halt(1);
    drain();
    taken = legs_taken;
    words = model.halted_words;
    frames = model.frames_out;
    streaming = 1;
    fork stream_legs(0); join_none
    for (int style = MASTER_ASYNC; style <= MASTER_SYNC; style++) begin
      for (int place = 0; place < 4; place++) begin
        foreach (offsets[point]) begin
          master_style = style;
          void'(ahb_watch(ahb_push(1, CONTROL_ADDR, 1)));
          wait (watch_drive_ns >= 0);
          fab_cut(watch_drive_ns + place * fab_period, offsets[point]);
          fab_wait(3);
          cuts++;
        end
      end
    end
    streaming = 0;
    drain();
    expect_figure("halted words of legs taken while cut writes of 1 left HALT at 1", model.halted_words - words,
                  legs_taken - taken);
    expect_figure("frames of legs taken while cut writes of 1 left HALT at 1", model.frames_out - frames, 0);

    // write of 0, HALT at 0, the master driving ones or other values from the fall
    master_reset_data = '1;
    streaming = 1;
    fork stream_legs(1); join_none
    for (int style = MASTER_ASYNC; style <= MASTER_SYNC; style++) begin
      for (int place = 0; place < 4; place++) begin
        foreach (offsets[point]) begin
          set_halt(0);
          master_style = style;
          void'(ahb_watch(ahb_push(1, CONTROL_ADDR, 0)));
          wait (watch_drive_ns >= 0);
          counted = legs_before_reset_halt;
          fab_cut(watch_drive_ns + place * fab_period, offsets[point]);
          fab_wait(3);
          if (legs_before_reset_halt == counted)
            mismatch($sformatf("legs taken between the fall of fab_rst_n in cycle %0d of a write of 0 and the reset's HALT edge",
                               place), "at least one", "none");
          cuts++;
        end
      end
    end
    streaming = 0;
    drain();
    master_reset_data = 0;
    master_style = MASTER_ALTERNATE;
    $display("STATS cut_control_writes=%0d legs_before_reset_halt=%0d", cuts, legs_before_reset_halt);
    set_halt(0);
  endtask

  // Reset kinds: 0 main, 1 AHB, 2 both. An AHB reset sets HALT and the main reset keeps
  // it, so only the main reset alone with HALT at 0 leaves legs unhalted.
  task automatic reset_halt_case(int kind, bit halted, bit [10:0] key);
    ahb_result_t result;
    longint prior;
    int id;
    bit halted_after = halted || kind != 0;
    set_halt(halted);
    for (int i = 0; i < 150; i++) begin
      bit [10:0] target = 11'(rng.range(0, 63));
      send_leg(flags(rng.chance(1, 2) ? cancel_leg(target) : sized_leg(target), rng.chance(1, 6), rng.chance(1, 6)),
               rng.range(0, 2));
      if (rng.chance(1, 3)) send_fill(target, rng.chance(1, 2), 24'(rng.range(1, 500)));
    end
    clk_wait(rng.range(40, 120));
    void'(ahb_push(0, field_addr(11'(rng.range(0, 63)), 5), 0));
    fab_wait(rng.range(1, 10));
    prior = model.halted_words;
    case (kind)
      0: main_reset(16);
      1: fab_reset(4);
      default: fork
        main_reset(16);
        fab_reset(4);
      join
    endcase
    // no leg is taken from the main reset to the end of the clear
    if (kind != 1) prior = model.halted_words;

    // first access after the reset
    if (kind == 0) begin
      id = ahb_push(1, field_addr(key, 2), 32'h0000_0321, 2, 1, NONSEQ, 1);
      void'(ahb_push(0, CONTROL_ADDR, 0));
    end else begin
      id = ahb_push(0, CONTROL_ADDR, 0);
      void'(ahb_push(1, field_addr(key, 2), 32'h0000_0321, 2, 1, NONSEQ, 1));
    end
    ahb_wait(id, result);
    if (result.error || result.aborted)
      mismatch($sformatf("first access after reset kind %0d, HALT %0d", kind, halted), "OKAY", "ERROR or none");
    if (kind != 1) wait_clear();
    send_leg(cancel_leg(key, 1, 1));
    ahb_quiet();
    wait_halted(halted_after);
    drain();
    if ((model.halted_words > prior) != halted_after)
      mismatch($sformatf("legs after reset kind %0d with HALT %0d", kind, halted), choose(halted_after, "halted", "sent to slices"),
               $sformatf("%0d halted words", model.halted_words - prior));

    // quoting again
    set_halt(0);
    prior = model.halted_words;
    send_message(8);
    drain();
    expect_figure($sformatf("halted words after the clear that followed reset kind %0d", kind), model.halted_words - prior, 0);
  endtask

  // MESSAGES AND FRAMES
  task automatic send_message(int count, bit timed = 0, int gap = 0);
    for (int i = 0; i < count; i++)
      send_leg(cancel_leg(11'(rng.range(0, 2047)), i == 0, i == count - 1), (i == 0) ? gap : 0, timed && i == count - 1);
  endtask

  // legs taken within a wait
  task automatic count_taken(longint from, int limit, int cycles, string what);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      if (legs_taken - from > limit) begin
        mismatch(what, $sformatf("at most %0d", limit), $sformatf("%0d", legs_taken - from));
        break;
      end
    end
  endtask

  task automatic run_messages();
    bit [10:0] key = 11'(rng.range(0, 2047));
    longint taken;
    longint frames;
    longint halted_before;
    power_up();

    // halted power-up, mac_ready low
    mac_pattern.mode = READY_LOW;
    taken = legs_taken;
    for (int i = 0; i < 40; i++) send_message(1);
    count_taken(taken, 40, 400, "halted one-leg messages taken with mac_ready low");
    expect_figure("halted one-leg messages taken with mac_ready low", legs_taken - taken, 40);
    send_message(5);
    send_message(1);
    send_message(300);
    for (int i = 0; i < 3; i++) send_leg(cancel_leg(11'(rng.range(0, 2047)), i == 0, 0));
    wait_legs_sent(3000);
    expect_figure("frames from the halted power-up", model.frames_out, 0);

    // message open across the clear
    // It stays halted to its end, and the message after it is judged as usual.
    mac_pattern.mode = READY_HIGH;
    start_quoting();
    for (int i = 0; i < 4; i++) send_leg(cancel_leg(11'(rng.range(0, 2047)), 0, i == 3));
    drain();
    expect_figure("frames of the message open across the clear", model.frames_out, 0);
    expect_figure("halted words of the power-up", model.halted_words, 353);
    send_message(4);
    drain();
    expect_figure("frames after the halted power-up", model.frames_out, 1);
    expect_figure("survivors after the halted power-up", model.survivors_out, 4);
    expect_figure("halted words after the halted power-up", model.halted_words, 353);

    // open-message limit after the halt
    mac_pattern.mode = READY_LOW;
    taken = legs_taken;
    for (int i = 0; i < 20; i++) send_message(1);
    count_taken(taken, 16, 400, "one-leg messages taken with mac_ready low after the halted ones");
    expect_figure("one-leg messages taken with mac_ready low after the halted ones", legs_taken - taken, 16);
    mac_pattern.mode = READY_HIGH;
    drain();

    // message flag rules
    send_leg(cancel_leg(key, 1, 1));
    send_leg(cancel_leg(1, 1, 0));
    send_leg(cancel_leg(2, 0, 0));
    send_leg(cancel_leg(3, 1, 0));
    send_leg(cancel_leg(4, 0, 0));
    send_leg(cancel_leg(5, 0, 1));
    send_leg(cancel_leg(6, 0, 0));
    send_leg(cancel_leg(7, 0, 1));
    send_leg(last_leg[key]);
    send_leg(flags(last_leg[key], 1, 1));
    drain();

    // short messages ahead of long ones
    for (int round = 0; round < 4; round++) begin
      send_leg(flags(last_leg[key], 1, 1));
      send_message(1 + round, 1);
      send_message(200);
      drain();
      send_message(1, 1);
      send_message(256);
      drain();
    end

    // over-length messages and messages without survivors
    send_message(257);
    send_message(300);
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 5; j++) begin
        bit [10:0] other = 11'(rng.range(0, 2047));
        send_leg(j % 2 ? make_leg(other, 5, 5, 5, 5, j == 0, j == 4) : flags(last_leg[key], j == 0, j == 4));
      end
      send_message(rng.range(1, 3));
    end
    drain();

    // back-to-back full messages under long MAC back-pressure
    mac_pattern.mode = READY_STRETCHES;
    mac_pattern.low_max = 2000;
    mac_pattern.high_max = 100;
    for (int i = 0; i < 4; i++) send_message(256);
    for (int i = 0; i < 40; i++) send_message(rng.range(1, 20));
    drain();

    // the open-message limit
    mac_pattern.mode = READY_LOW;
    taken = legs_taken;
    for (int i = 0; i < 20; i++) send_message(1);
    for (int i = 0; i < 400; i++) begin
      @(posedge clk);
      if (legs_taken - taken == 17) begin
        mismatch("one-leg messages taken with mac_ready low", "at most 16 open", "a seventeenth taken");
        break;
      end
    end
    clk_wait(100);
    expect_figure("one-leg messages taken with mac_ready low", legs_taken - taken, 16);
    if (!(leg_valid && leg_ready === 1'b0)) mismatch("leg_ready with 16 messages open", "low", "high or no leg waiting");
    mac_pattern.mode = READY_STRETCHES;
    drain();

    // halted messages behind a held frame
    // The 15 after the held message close at the head of the drain. The 16th needs the held
    // message's table entry: it is taken and waits, so the port takes one or two more, until
    // the ingress register and its skid entry are full, and then nothing while mac_ready is low.
    mac_pattern.mode = READY_LOW;
    frames = model.frames_out;
    send_message(1);
    wait_legs_sent(200);
    clk_wait(20);
    set_halt(1);
    halted_before = model.halted_words;
    taken = legs_taken;
    for (int i = 0; i < 20; i++) send_message(1);
    count_taken(taken, 18, 400, "halted one-leg messages taken behind a held frame");
    if (legs_taken - taken < 17)
      mismatch("halted one-leg messages taken behind a held frame", "17 or 18", $sformatf("%0d", legs_taken - taken));
    if (!(leg_valid && leg_ready === 1'b0))
      mismatch("leg_ready behind a message that waits for the held frame's entry", "low", "high or no leg waiting");
    expect_figure("frames sent with mac_ready low", model.frames_out - frames, 0);
    mac_pattern.mode = READY_STRETCHES;
    drain();
    expect_figure("frames of the held message and the halted ones behind it", model.frames_out - frames, 1);
    expect_figure("halted words behind the held frame", model.halted_words - halted_before, 20);
    set_halt(0);
  endtask

  // SHORT MESSAGES
  task automatic run_short();
    int legs_total = 12000;
    int window = 8000;
    longint legs_start;
    longint beats_start;
    longint frames_start;
    longint survivors_start;
    real rate;
    real bound;
    void'($value$plusargs("legs=%d", legs_total));
    power_up();
    start_quoting();
    mac_pattern.mode = READY_LINE_RATE;
    fork
      feed_messages(legs_total, 4, 4, 33, 0);
    join_none
    clk_wait(2000);
    legs_start = legs_taken;
    beats_start = model.beats_out;
    frames_start = model.frames_out;
    survivors_start = model.survivors_out;
    clk_wait(window);
    rate = real'(legs_taken - legs_start) / window;
    // MAC at 100/123.75 beats a cycle, with two beats a header and two an entry
    bound = (400.0 / 495.0) * 4.0 / (2.0 * real'(model.frames_out - frames_start) * 4.0 / real'(legs_taken - legs_start)
            + 2.0 * 4.0 * real'(model.survivors_out - survivors_start) / real'(legs_taken - legs_start));
    $display("FIGURE short_legs_per_cycle %0.3f", rate);
    $display("FIGURE short_mac_bound_legs_per_cycle %0.3f", bound);
    $display("STATS mac_beats_per_cycle=%0.3f", real'(model.beats_out - beats_start) / window);
    wait_fed();
    drain();
  endtask

  // IDLE
  // After the first idle spell each request comes alone, once every gate has closed again,
  // and must take exactly as long as the reference requests sent with the gates open.
  localparam int GATE_SETTLE_CYCLES = 64;
  localparam int FIRST_SPELL_CYCLES = 256;

  function automatic bit [10:0] unloaded_key(int slice);
    bit [7:0] row;
    bit bank;
    row = 8'(rng.range(16, 255));
    bank = 1'(rng.range(0, 1));
    return {row, bank, 2'(slice)};
  endfunction

  task automatic resume_alone();
    wait_legs_sent();
    ahb_quiet();
    clk_wait(GATE_SETTLE_CYCLES);
  endtask

  task automatic run_idle();
    int idle_cycles = 4000;
    real start;
    ahb_result_t result;
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    power_up();
    for (int i = 0; i < 8; i++) load_limits(11'(i));
    ahb_quiet();
    start_quoting();
    reset_traffic(100);
    drain();

    // reference latencies, each slice held open by a leg just ahead
    for (int slice = 0; slice < 4; slice++) begin
      send_leg(cancel_leg(unloaded_key(slice), 1, 1), 40);
      send_leg(reject_leg(unloaded_key(slice), 1, 1), 6, 1);
      send_leg(cancel_leg(unloaded_key(slice), 1, 1), 6, 1, -1, HEADER_CLEAN);
    end
    drain();
    if (model.decision_latency_best < 0 || model.decision_latency_best != model.decision_latency_worst)
      mismatch("decision latency with the gates open", "one value", $sformatf("%0d to %0d",
               model.decision_latency_best, model.decision_latency_worst));
    model.decision_latency_base = model.decision_latency_worst;

    // a first idle spell, then traffic again, a survivor first so that the first ring write is read back
    clk_wait(100);
    gate_phase = GATES_STOPPED;
    clk_wait(FIRST_SPELL_CYCLES);
    gate_phase = GATES_RESUMED;
    for (int slice = 0; slice < 4; slice++) begin
      bit [10:0] fill_key;
      bit side;
      fill_key = unloaded_key(slice);
      send_leg(cancel_leg(unloaded_key(slice), 1, 1), 0, 1, -1, HEADER_CLEAN);
      resume_alone();
      send_leg(reject_leg(unloaded_key(slice), 1, 1), 0, 0, 0);
      resume_alone();
      side = rng.chance(1, 2);
      send_fill(fill_key, side, 24'(rng.range(1, 999)));
      resume_alone();
      ahb_read(field_addr(fill_key, 5), result);
      if (result.error) mismatch("record read after an idle spell", "OKAY", "ERROR");
      resume_alone();
    end
    drain();
    gate_phase = GATES_RUNNING;
    expect_figure("headers timed in the idle run", header_clean_count, 8);
    expect_figure("legs with an exact decision latency after an idle spell", model.decision_exact_checked, 4);
    if (header_clean_best != header_clean_worst)
      mismatch("header latency after an idle spell", $sformatf("%0d cycles, as with the gates open", header_clean_best),
               $sformatf("up to %0d", header_clean_worst));

    // The idle window closes the run, so that activity taken from its start to the end is idle alone.
    clk_wait(100);
    gate_phase = GATES_STOPPED;
    start = $realtime;
    $display("FIGURE idle_start_ns %0.1f", start);
    clk_wait(idle_cycles);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (quiet_cycles < idle_cycles) mismatch("outputs while idle", "no valid", $sformatf("valid %0d cycles ago", quiet_cycles));
    gate_phase = GATES_RUNNING;
    clk_wait(4);
  endtask

  // MIXED TRAFFIC
  // With +halts=1 HALT is set and cleared at random through the traffic, from a draw of
  // its own, so that the legs, fills and accesses stay those of the seed.
  int halts = 0;
  bit toggling = 0;

  task automatic toggle_halt();
    mqr_rng draw = new(64'(seed) ^ 64'h4a17_0000_4a17_0000);
    bit value = 0;
    toggling = 1;
    while (toggling) begin
      fab_wait(value ? draw.range(10, 80) : draw.range(60, 400));
      if (!toggling) break;
      value = !value;
      void'(ahb_push(1, CONTROL_ADDR, {31'(draw.next()), value}));
    end
  endtask

  // Leg keys and fill keys swap each phase, so that fills act on quotes left by earlier legs.
  task automatic run_mixed();
    bit [10:0] half[2][$];
    int phases = 8;
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("halts=%d", halts));
    power_up();
    for (int i = 0; i < 128; i++) begin
      bit [10:0] k = 11'(rng.range(0, 2047));
      half[i % 2].push_back(k);
      if (i % 3 != 0) load_limits(k);
    end
    ahb_quiet();
    start_quoting();
    if (halts) fork toggle_halt(); join_none
    for (int phase = 0; phase < phases; phase++) begin
      bit [10:0] legs_to[$] = half[phase % 2];
      bit [10:0] fills_to[$] = half[1 - phase % 2];
      int count = rng.range(200, 400);
      rej_pattern.mode = rng.range(0, 2);
      mac_pattern.mode = rng.range(0, 2);
      rej_pattern.low_max = rng.range(5, 200);
      mac_pattern.low_max = rng.range(5, 200);
      for (int i = 0; i < count; i++) begin
        bit [10:0] key = legs_to[rng.range(0, legs_to.size() - 1)];
        bit [127:0] data;
        case (rng.range(0, 5))
          0, 1: data = last_leg.exists(key) ? last_leg[key] : cancel_leg(key);
          2: data = cancel_leg(key);
          3: data = sized_leg(key, 0, 0, 10);
          4: begin
            leg_t prior_leg = leg_t'(last_leg.exists(key) ? last_leg[key] : cancel_leg(key));
            data = make_leg(key, prior_leg.bid_price, prior_leg.ask_price, 0, 0);
          end
          default: data = make_leg(key, 32'(rng.next()), 32'(rng.next()), 24'(rng.next()), 24'(rng.next()));
        endcase
        send_leg(flags(data, rng.chance(1, 12), rng.chance(1, 12)), rng.chance(1, 4) ? rng.range(1, 6) : 0);
        if (rng.chance(1, 2)) send_fill(fills_to[rng.range(0, fills_to.size() - 1)], rng.chance(1, 2),
                                        24'(rng.range(1, 3000)), rng.range(0, 3));
        if (rng.chance(1, 10)) begin
          bit [10:0] target = fills_to[rng.range(0, fills_to.size() - 1)];
          if (rng.chance(1, 3)) void'(ahb_push(1, field_addr(target, 3'(rng.range(0, 5))), 32'(rng.next()) & 32'h0000_0fff));
          else void'(ahb_push(0, field_addr(target, 3'(rng.range(0, 7))), 0));
        end
        if (i == count / 2 && rng.chance(1, 3)) send_message(rng.range(250, 270));
        while (leg_queue.size() > 32) @(posedge clk);
      end
      send_leg(cancel_leg(legs_to[0], 0, 1));
      case (phase % 4)
        1: begin
          wait_legs_sent();
          clk_wait(rng.range(0, 30));
          main_reset(rng.range(16, 40));
          wait_clear();
          for (int i = 0; i < 128; i++) if (i % 3 != 0) load_limits(half[i % 2][i / 2], i == 1);
          last_leg.delete();
        end
        3: begin
          void'(ahb_push(0, field_addr(fills_to[0], 5), 0));
          fab_wait(rng.range(1, 12));
          fab_reset(rng.range(4, 9));
          void'(ahb_push(1, CONTROL_ADDR, 0));
        end
        default: ;
      endcase
      drain(100);
    end
    toggling = 0;
    set_halt(0);
    drain(100);
  endtask

  // CASES OF THE SPECIFICATION
  task automatic run_spec_cases();
    ahb_result_t result;
    bit [10:0] key = 11'(rng.range(0, 2047));
    bit [127:0] quote;
    longint prior;
    int id;
    power_up();
    start_quoting();

    // Ring row 0 holds a rejected leg while fills of slice 1 are decided, and a later leg survives.
    send_leg(make_leg(slice_key(0, rng.range(0, 1)), 32'(rng.range(1, 1000)), 0, 24'(rng.range(1, 999)), 0, 1, 0));
    for (int i = 0; i < 6; i++) send_fill(slice_key(1, rng.range(0, 1)), rng.chance(1, 2), 24'(rng.range(1, 99)));
    send_leg(cancel_leg(slice_key(2, rng.range(0, 1)), 0, 1), 8);
    drain();
    expect_figure("survivors of the message on ring row 0", model.survivors_out, 1);

    ahb_write(key, 2, 1000);
    ahb_write(key, 3, 60000);
    ahb_write(key, 0, 100000);
    ahb_write(key, 1, 100000);
    ahb_quiet();

    // cancel after a late full fill is sent
    quote = make_leg(key, 1000, 1100, 100, 200, 1, 1);
    send_leg(quote);
    drain();
    send_fill(key, 0, 100);
    send_fill(key, 1, 200);
    drain();
    prior = model.survivors_out;
    send_leg(make_leg(key, 1000, 1100, 0, 0, 1, 1));
    drain();
    expect_figure("cancel after a full fill sent", model.survivors_out - prior, 1);

    // repeats after a partial fill
    send_leg(quote);
    drain();
    send_fill(key, 0, 30);
    drain();
    prior = model.survivors_out;
    send_leg(quote);
    drain();
    expect_figure("repeat after a partial fill sent", model.survivors_out - prior, 1);
    prior = model.survivors_out;
    send_leg(quote);
    drain();
    expect_figure("exact repeat sent", model.survivors_out - prior, 0);

    // the fill and the cancel in flight together
    send_leg(quote);
    send_fill(key, 0, 100, 3);
    send_fill(key, 1, 200, 0);
    send_leg(make_leg(key, 1000, 1100, 0, 0, 1, 1), 2);
    drain();

    // record access during the clear, READY polled first
    main_reset(16);
    clk_wait(20);
    ahb_read(STATUS_ADDR, result);
    // HALTED may still read 1 here: the copy need only follow CONTROL by the time leg_ready rises.
    if (result.error || result.rdata[31:2] != 0 || result.rdata[0] != 0)
      mismatch("STATUS during the clear", "OKAY with READY 0 and bits 31:2 at 0",
               $sformatf("%s %h", choose(result.error, "ERROR", "OKAY"), result.rdata));
    id = ahb_push(1, field_addr(key, 2), 32'h4242);
    ahb_wait(id, result);
    if (!result.error) mismatch("record write during the clear", "ERROR", "OKAY");
    wait_clear();
    wait_ready();
    ahb_read(field_addr(key, 2), result);
    if (result.error || result.rdata != 0) mismatch("clip after a write during the clear", "OKAY 00000000",
                                                    $sformatf("%s %h", choose(result.error, "ERROR", "OKAY"), result.rdata));
    drain();
    halt_sweep();
  endtask

  // HALT set, then cleared, at every place around a message's legs. Each round writes
  // sizes of its own, so the working bid and ask read back show which legs landed.
  task automatic halt_sweep();
    bit [10:0] keys[$];
    int rounds = 2 * 34;
    while (keys.size() < 12) begin
      bit [10:0] key = slice_key(keys.size() % 4, rng.range(0, 1));
      if (!(key inside {keys})) keys.push_back(key);
    end
    foreach (keys[i]) begin
      ahb_write(keys[i], 2, 1000);
      ahb_write(keys[i], 3, 60000);
      ahb_write(keys[i], 0, 32'h007f_ffff);
      ahb_write(keys[i], 1, 32'h007f_ffff);
    end
    ahb_quiet();
    for (int round = 0; round < rounds; round++) begin
      bit value = round % 2 == 0;
      int shift = round / 2 - 20;  // write behind the first leg, in clk cycles, before the write's own delay
      int count = (round / 2 < 30) ? 12 : 3;
      @(posedge fab_clk);
      fork
        begin
          clk_wait((shift > 0) ? shift : 0);
          void'(ahb_push(1, CONTROL_ADDR, 32'(value)));
        end
      join_none
      for (int i = 0; i < count; i++)
        send_leg(make_leg(keys[i], 32'(rng.range(0, 60000)), 32'(rng.range(0, 60000)), 24'(round + 1), 24'(round + 101),
                          i == 0, i == count - 1), (i == 0 && shift < 0) ? -shift : 0);
      wait_legs_sent();
      clk_wait(30);
      ahb_quiet();
      clk_wait(5);
      for (int i = 0; i < count; i++) begin
        void'(ahb_push(0, field_addr(keys[i], 6), 0));
        void'(ahb_push(0, field_addr(keys[i], 7), 0));
      end
      ahb_quiet();
    end
    drain();
    for (int place = 1; place <= 4; place++)
      if (model.halt_edge_legs[place] == 0)
        mismatch($sformatf("legs accepted at clk edge %0d after the data phase of a write of 1", place), "at least one", "none");
    halt_at_full_rate();
  endtask

  // WRITES OF 1 AT FULL RATE
  // A one-leg message of a fresh key is offered on every clk cycle from a few cycles ahead
  // of each write of 1 until 16 edges after its data phase, with the writes at random
  // phases of the two clocks. The halt bound figure comes from these writes alone. Every
  // fourth round also writes 0 and 1 back to back while halted, and no leg may be sent.
  int fresh_count = 0;

  // An odd stride visits every key once in 2048 legs.
  task automatic stream_fresh_legs();
    mqr_rng draw = new(64'(seed) ^ 64'h0051_0000_0051 ^ 64'(fresh_count));
    while (streaming) begin
      if (leg_queue.size() < 2) begin
        send_leg(make_leg(11'(fresh_count * 1213 + 77), 32'(draw.next()), 32'(draw.next()), 0, 0, 1, 1));
        fresh_count++;
      end
      @(posedge clk);
    end
  endtask

  task automatic halt_at_full_rate();
    int writes = 32;
    int quarters[4] = '{0, 0, 0, 0};
    int dropped;
    void'($value$plusargs("halt_writes=%d", writes));
    set_halt(0);
    drain();
    model.halt_bound = 0;
    foreach (model.halt_edge_legs[i]) model.halt_edge_legs[i] = 0;

    for (int round = 0; round < writes; round++) begin
      real data_end;
      real offset;
      int lead = rng.range(1, 6);
      fab_wait(rng.range(1, 16));
      void'(ahb_watch(ahb_push(1, CONTROL_ADDR, 1)));
      wait (watch_drive_ns >= 0);

      // A zero-wait write ends its data phase two fab_clk edges after its address is driven.
      data_end = watch_drive_ns + 2.0 * fab_period;
      #(data_end - lead * clk_period - $realtime);
      streaming = 1;
      fork stream_fresh_legs(); join_none
      // phase against clk
      #(data_end - $realtime);
      @(posedge clk);
      offset = ($realtime - data_end) / clk_period;
      quarters[(offset >= 1.0) ? 3 : int'($floor(offset * 4.0))]++;
      #(data_end + 16.5 * clk_period - $realtime);
      if (last_set_ns < data_end - 0.001 || last_set_ns > data_end + 0.001)
        mismatch($sformatf("data phase of write of 1 number %0d to CONTROL", round), $sformatf("ending at %0.3f ns", data_end),
                 $sformatf("%0.3f ns", last_set_ns));

      // write of 0 cancelled by a write of 1
      if (round % 4 == 3) begin
        dropped = zero_writes_dropped;
        void'(ahb_push(1, CONTROL_ADDR, 0));
        void'(ahb_push(1, CONTROL_ADDR, 1));
        ahb_quiet();
        fab_wait(WRITE_TO_HALT_EDGES + 1);
        clk_wait(8);
        expect_figure($sformatf("writes of 0 cancelled on their way to HALT in round %0d", round),
                      zero_writes_dropped - dropped, 1);
      end
      streaming = 0;
      drain(40);
      set_halt(0);
    end

    // edges and phases covered
    for (int place = 1; place <= 4; place++)
      if (model.halt_edge_legs[place] == 0)
        mismatch($sformatf("legs at full rate accepted at clk edge %0d after the data phase of a write of 1", place),
                 "at least one", "none");
    foreach (quarters[i])
      if (quarters[i] == 0)
        mismatch($sformatf("writes of 1 ending their data phase in quarter %0d of the clk cycle before an edge", i),
                 "at least one", "none");
    $display("STATS halt_writes=%0d phase_quarters=%0d,%0d,%0d,%0d edge_legs=%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d",
             writes, quarters[0], quarters[1], quarters[2], quarters[3], model.halt_edge_legs[1], model.halt_edge_legs[2],
             model.halt_edge_legs[3], model.halt_edge_legs[4], model.halt_edge_legs[5], model.halt_edge_legs[6],
             model.halt_edge_legs[7], model.halt_edge_legs[8], model.halt_edge_legs[9], model.halt_edge_legs[10]);
    $display("FIGURE halt_bound_cycles %0d", model.halt_bound);
  endtask

  // LEG CREDITS AT DISPATCH
  // The run starts from bring-up with every limit at 0, so a leg with both sizes 0 passes
  // and one with bid size 1 is rejected.
  localparam bit [10:0] PAIR_BANK0 = 11'h0da;  // slice 2, bank 0, row 27
  localparam bit [10:0] PAIR_BANK1 = 11'h1de;  // slice 2, bank 1, row 59

  localparam int FOLLOW_PLAIN = 0;
  localparam int FOLLOW_FILLS = 1;
  localparam int FOLLOW_READS = 2;

  function automatic void pick_keys(int slice, int count, ref bit [10:0] keys[$]);
    keys.delete();
    while (keys.size() < count) begin
      bit [10:0] key = slice_key(slice, (keys.size() < 2) ? keys.size() : rng.range(0, 1));
      if (!(key inside {keys})) keys.push_back(key);
    end
  endfunction

  bit [10:0] fill_targets[$];

  // The targets may change while the fills go on.
  task automatic offer_sparse_fills(int message, int percent, int quantity_max);
    mqr_rng draw = new(64'(seed) ^ 64'h00c4_0000_00f1 ^ 64'(message));
    while (offering) begin
      if (fill_queue.size() == 0 && draw.chance(percent, 100))
        send_fill(fill_targets[draw.range(0, fill_targets.size() - 1)], draw.chance(1, 2), 24'(draw.range(0, quantity_max)));
      @(posedge clk);
    end
  endtask

  task automatic offer_reads(bit [10:0] keys[$], int message);
    mqr_rng draw = new(64'(seed) ^ 64'h00c4_0000_00ac ^ 64'(message));
    while (offering) begin
      if (ahb_queue.size() < 2) void'(ahb_push(0, field_addr(keys[draw.range(0, keys.size() - 1)], 3'(draw.range(0, 7))), 0));
      @(posedge fab_clk);
    end
  endtask

  // A port that counts only grant and bank work takes this order at three legs in four
  // cycles and leaves the fifteenth leg without a leg credit at dispatch.
  task automatic pair_message();
    int order[16] = '{1, 0, 0, 0, 1, 1, 1, 1, 0, 0, 1, 1, 1, 0, 0, 1};
    bit [10:0] pair[2] = '{PAIR_BANK0, PAIR_BANK1};
    string edges = "";
    take_log.delete();
    take_logging = 1;
    foreach (order[i])
      send_leg(cancel_leg(pair[order[i]], i == 0, i == 15), 0, 0, -1, (i == 15) ? HEADER_LOADED : HEADER_UNTIMED);
    wait_legs_sent();
    take_logging = 0;
    foreach (take_log[i]) edges = {edges, choose(i > 0, ",", ""), $sformatf("%0d", take_log[i] - take_log[0])};
    $display("STATS credits_pair_take_edges=%s", edges);
    drain(40);
  endtask

  // Legs of two to six keys of one slice, the key drawn afresh for every leg, so that many
  // legs follow one of their key by one cycle. Each message leaves with egress idle.
  task automatic follower_messages(int messages);
    for (int message = 0; message < messages; message++) begin
      int slice = rng.range(0, 3);
      int size = rng.range(8, 48);
      int variant = rng.range(FOLLOW_PLAIN, FOLLOW_READS);
      bit [10:0] keys[$];
      bit [10:0] neighbours[$];
      pick_keys(slice, rng.range(2, 6), keys);

      offering = 1;
      if (variant == FOLLOW_FILLS) begin
        fill_targets = keys;
        fork offer_sparse_fills(message, rng.range(10, 60), 999); join_none
      end
      if (variant == FOLLOW_READS) begin
        pick_keys(slice, 4, neighbours);
        fork offer_reads({keys, neighbours}, message); join_none
        clk_wait(rng.range(0, 40));
      end
      for (int j = 0; j < size; j++)
        send_leg(cancel_leg(keys[rng.range(0, keys.size() - 1)], j == 0, j == size - 1), 0, 0, -1,
                 (j == size - 1) ? HEADER_LOADED : HEADER_UNTIMED);
      while (leg_queue.size() > 0 || leg_valid) @(posedge clk);
      offering = 0;
      drain(40);
    end
  endtask

  // Messages of 64 legs of two to six keys in both banks of one slice on every cycle, never
  // a key right behind itself, fills of quantity 0 on about half the cycles and rej_ready
  // in long low stretches.
  task automatic spaced_messages(int messages);
    longint follows_before = follows_taken;
    bit [10:0] previous = '1;
    rej_pattern.mode = READY_STRETCHES;
    rej_pattern.low_min = 20;
    rej_pattern.low_max = 80;
    rej_pattern.high_min = 5;
    rej_pattern.high_max = 45;
    offering = 1;
    for (int message = 0; message < messages; message++) begin
      int slice = rng.range(0, 3);
      bit [10:0] keys[$];
      pick_keys(slice, rng.range(2, 6), keys);
      while (leg_queue.size() > 4) @(posedge clk);
      fill_targets = keys;
      if (message == 0) fork offer_sparse_fills(1000, 50, 0); join_none
      for (int j = 0; j < 64; j++) begin
        bit [10:0] key;
        do key = keys[rng.range(0, keys.size() - 1)]; while (key == previous);
        previous = key;
        if (rng.chance(1, 2)) send_leg(cancel_leg(key, j == 0, j == 63));
        else send_leg(make_leg(key, 32'(rng.next()), 32'(rng.next()), 1, 0, j == 0, j == 63));
      end
    end
    while (leg_queue.size() > 0 || leg_valid) @(posedge clk);
    offering = 0;
    drain();
    rej_pattern.mode = READY_HIGH;
    expect_figure("legs taken one cycle behind a leg of their key among the spaced messages",
                  follows_taken - follows_before, 0);
  endtask

  // The same_key run ends with these phases, so that sign-off's bench keeps its number of
  // runs. They draw from a generator started afresh, as a run of their own would. The keys
  // with limits are in bank 0 of slice 0, where the rejects of the last phase may pass.
  task automatic credits_phases();
    int messages = 300;
    int spaced = 24;
    int timed_before = header_loaded_count;
    void'($value$plusargs("messages=%d", messages));
    void'($value$plusargs("spaced=%d", spaced));
    rng = new(64'(seed));
    header_loaded_worst = -1;
    header_follows_worst = 0;
    header_net_worst = -1;

    // one cycle apart, egress idle
    pair_message();
    follower_messages(messages);
    expect_figure("headers timed in the credits phases", header_loaded_count - timed_before, 1 + messages);
    $display("FIGURE credits_header_latency_cycles %0d", header_loaded_worst);
    $display("FIGURE credits_same_key_followers %0d", header_follows_worst);
    $display("STATS credits_header_latency_less_followers=%0d", header_net_worst);
    if (header_follows_worst == 0) mismatch("legs of one key one cycle apart in the timed messages", "some", "none");

    // two cycles apart or more, rej_ready low at times
    spaced_messages(spaced);
  endtask

  task automatic run_credits();
    power_up();
    start_quoting();
    credits_phases();
  endtask

  initial begin
    #2;
    rej_pattern.draw = noise;
    mac_pattern.draw = noise;
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "same_key": run_same_key();
      "rejects": run_rejects();
      "ahb": run_ahb();
      "resets": run_resets();
      "messages": run_messages();
      "short": run_short();
      "idle": run_idle();
      "spec_cases": run_spec_cases();
      "mixed": run_mixed();
      "credits": run_credits();
      default: mismatch("test name", "a known run", test);
    endcase
    finish_run();
  end

endmodule
