package mqr_ref_pkg;

  // PORT WORDS
  typedef struct packed {
    bit [31:0] bid_price;
    bit [31:0] ask_price;
    bit [23:0] bid_size;
    bit [23:0] ask_size;
    bit        first;
    bit        last;
    bit [2:0]  reserved;
    bit [10:0] key;
  } leg_t;

  typedef struct packed {
    bit [23:0] quantity;
    bit [27:0] reserved;
    bit        side;
    bit [10:0] key;
  } fill_t;

  // RECORDS OF ONE INSTRUMENT
  typedef struct packed {
    bit [31:0] bid_price;
    bit [31:0] ask_price;
    bit [23:0] bid_size;
    bit [23:0] ask_size;
    bit        valid;
    bit [31:0] net;
    bit [23:0] work_bid;
    bit [23:0] work_ask;
    bit [23:0] long_limit;
    bit [23:0] short_limit;
    bit [15:0] clip;
    bit [15:0] collar;
    bit [31:0] ref_price;
  } record_t;

  localparam int ACCEPT = 0;
  localparam int DROP = 1;
  localparam int REJECT = 2;

  localparam bit [1:0] WORD_REJECT = 2'd0;
  localparam bit [1:0] WORD_OVERFILL = 2'd1;
  localparam bit [1:0] WORD_OVER_LENGTH = 2'd2;
  localparam bit [1:0] WORD_HALTED = 2'd3;

  localparam int MAX_LEGS = 256;
  localparam bit [16:0] STATUS_ADDR = 17'h10000;
  localparam bit [16:0] CONTROL_ADDR = 17'h10004;

  // judgement by the halt copy
  localparam int HALT_NO = 0;
  localparam int HALT_YES = 1;
  localparam int HALT_UNSURE = 2;
  localparam int HALT_EDGES_COUNTED = 16;  // clk edges after a write of 1 at which legs are counted

  localparam int LINK_LEG = 0;
  localparam int LINK_FILL = 1;
  localparam int LINK_ACCESS = 2;

  // RANDOM NUMBERS
  // Own generator, so that a seed gives the same draw in every simulator.
  class mqr_rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
    endfunction

    function bit [63:0] next();
      bit [63:0] z;
      state = state + 64'h9e37_79b9_7f4a_7c15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
      return z ^ (z >> 31);
    endfunction

    function int range(int low, int high);
      bit [63:0] span = 64'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int num, int den);
      return range(0, den - 1) < num;
    endfunction
  endclass

  // DECISIONS
  function automatic bit [32:0] distance(bit [31:0] a, bit [31:0] b);
    return (a > b) ? 33'(a - b) : 33'(b - a);
  endfunction

  function automatic int leg_decide(record_t r, bit [31:0] bid_price, bit [31:0] ask_price,
                                    bit [23:0] bid_size, bit [23:0] ask_size, output bit [2:0] reason);
    longint net;
    reason = 0;
    if (r.valid && bid_price == r.bid_price && ask_price == r.ask_price && bid_size == r.bid_size
        && ask_size == r.ask_size && bid_size == r.work_bid && ask_size == r.work_ask)
      return DROP;
    net = longint'(signed'(r.net));
    if (bid_size != 0 && distance(bid_price, r.ref_price) > 33'(r.collar)) reason = 1;
    else if (ask_size != 0 && distance(ask_price, r.ref_price) > 33'(r.collar)) reason = 2;
    else if (bid_size != 0 && bid_size > 24'(r.clip)) reason = 3;
    else if (ask_size != 0 && ask_size > 24'(r.clip)) reason = 4;
    else if (bid_size != 0 && net + longint'(bid_size) > longint'(r.long_limit)) reason = 5;
    else if (ask_size != 0 && longint'(ask_size) - net > longint'(r.short_limit)) reason = 6;
    return (reason != 0) ? REJECT : ACCEPT;
  endfunction

  function automatic record_t leg_write(record_t r, bit [31:0] bid_price, bit [31:0] ask_price,
                                        bit [23:0] bid_size, bit [23:0] ask_size);
    r.bid_price = bid_price;
    r.ask_price = ask_price;
    r.bid_size = bid_size;
    r.ask_size = ask_size;
    r.valid = 1;
    r.work_bid = bid_size;
    r.work_ask = ask_size;
    return r;
  endfunction

  function automatic record_t fill_apply(record_t r, bit side, bit [23:0] quantity, output bit over,
                                         output bit [23:0] excess);
    bit [23:0] work = side ? r.work_ask : r.work_bid;
    over = quantity > work;
    excess = over ? quantity - work : 24'd0;
    work = over ? 24'd0 : work - quantity;
    if (side) begin
      r.net = r.net - 32'(quantity);
      r.work_ask = work;
    end else begin
      r.net = r.net + 32'(quantity);
      r.work_bid = work;
    end
    return r;
  endfunction

  // REGISTER MAP
  function automatic bit [31:0] field_read(record_t r, bit [2:0] field);
    case (field)
      0: return 32'(r.long_limit);
      1: return 32'(r.short_limit);
      2: return 32'(r.clip);
      3: return 32'(r.collar);
      4: return r.ref_price;
      5: return r.net;
      6: return 32'(r.work_bid);
      default: return 32'(r.work_ask);
    endcase
  endfunction

  function automatic record_t field_write(record_t r, bit [2:0] field, bit [31:0] data);
    case (field)
      0: r.long_limit = data[23:0];
      1: r.short_limit = data[23:0];
      2: r.clip = data[15:0];
      3: r.collar = data[15:0];
      4: r.ref_price = data;
      5: r.net = data;
      default: ;
    endcase
    return r;
  endfunction

  // OUTPUT WORDS
  function automatic bit [63:0] status_word(bit [1:0] kind, bit [2:0] reason, bit side, bit [10:0] key,
                                            bit [7:0] seq_number, bit [7:0] index, bit [23:0] excess);
    return {kind, reason, side, key, seq_number, index, 7'd0, excess};
  endfunction

  function automatic bit [127:0] header_beat(int survivors, bit [7:0] seq_number, int legs);
    return {16'(32 * (survivors + 1)), 16'(survivors), seq_number, 16'(legs), 72'd0};
  endfunction

  function automatic bit [127:0] entry_beat0(bit [10:0] key, int index, bit [31:0] bid_price,
                                             bit [31:0] ask_price, bit [23:0] bid_size);
    return {16'(key), 16'(index), bid_price, ask_price, 32'(bid_size)};
  endfunction

  function automatic bit [127:0] entry_beat1(bit [23:0] ask_size);
    return {32'(ask_size), 96'd0};
  endfunction

  function automatic string choose(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  // RUN IDENTITY AND MISMATCH COUNT
  string run_name = "";
  longint run_seed = 0;
  int mismatches = 0;
  int mismatch_print_limit = 40;

  function automatic void mismatch(string what, string expected, string seen);
    mismatches++;
    if (mismatches <= mismatch_print_limit)
      $display("MISMATCH run=%s seed=%0d time=%0.3fns %s: expected %s, seen %s", run_name, run_seed,
               $realtime, what, expected, seen);
  endfunction

  typedef class mqr_event;

  // ONE CHANGE OF THE MAIN COPY OF HALT
  // The legs accepted in the change's window are judged by the old value up to a switch
  // point and by the new one after it; low and high bound the count judged by the old value.
  class mqr_window;
    bit old_value;
    bit new_value;
    bit free;           // a second change came before the first settled: each leg either way
    bit broken;
    mqr_event legs[$];
    int low;
    int high;

    function string describe();
      return $sformatf("change of HALT from %0d to %0d%s", old_value, new_value, choose(free, " (two changes)", ""));
    endfunction
  endclass

  // REQUESTS TO ONE INSTRUMENT
  class mqr_event;
    int uid;
    int generation;
    int link;
    bit [10:0] key;
    real issue_time;
    longint issue_cycle;
    bit done;
    real done_time;

    // leg
    bit [31:0] bid_price;
    bit [31:0] ask_price;
    bit [23:0] bid_size;
    bit [23:0] ask_size;
    bit [7:0] seq_number;
    int index;
    int survive_seen = -1;
    bit timed;
    int extra = -1;     // cycles over the lone leg's decision latency, -1 unchecked
    int halted;         // -1 not yet known, 0 sent to its slice, 1 halted
    int copy;           // main copy of HALT as the leg was taken, -1 inside a window and not yet known
    mqr_event previous; // legs of the same message, over-length ones included
    mqr_event following;
    bit tracked;        // handed to its key's orders
    mqr_window window;
    int window_place;
    int halt_edge = -1; // clk edges after the data phase of a write of 1 that set HALT, else -1

    // fill
    bit side;
    bit [23:0] quantity;

    // record access
    bit write;
    bit [2:0] field;
    bit [31:0] wdata;
    int effect = 1;     // -1 unknown, 0 none, 1 done
    bit rdata_known;
    bit [31:0] rdata;

    function string describe();
      case (link)
        LINK_LEG: return $sformatf("leg key=%0d seq=%0d index=%0d bid=%0d@%0d ask=%0d@%0d", key, seq_number,
                                   index, bid_size, bid_price, ask_size, ask_price);
        LINK_FILL: return $sformatf("fill key=%0d side=%0d quantity=%0d", key, side, quantity);
        default: return $sformatf("%s key=%0d field=%0d data=%h", choose(write, "write", "read"), key, field, wdata);
      endcase
    endfunction
  endclass

  // ONE ORDER OF THE REQUESTS SO FAR
  class mqr_hyp;
    record_t rec;
    int next_leg;
    int next_fill;
    int next_access;
    int words_made;
    bit [63:0] pending[$];
    bit survive[int];
    bit [31:0] read_pred[int];
    bit chosen[int];
    bit dead;
    string why;

    function mqr_hyp copy();
      mqr_hyp h = new;
      h.rec = rec;
      h.next_leg = next_leg;
      h.next_fill = next_fill;
      h.next_access = next_access;
      h.words_made = words_made;
      h.pending = pending;
      h.survive = survive;
      h.read_pred = read_pred;
      h.chosen = chosen;
      return h;
    endfunction

    function int next_of(int link);
      return link == LINK_LEG ? next_leg : link == LINK_FILL ? next_fill : next_access;
    endfunction

    function void step(int link);
      if (link == LINK_LEG) next_leg++;
      else if (link == LINK_FILL) next_fill++;
      else next_access++;
    endfunction

    function string signature();
      string s = $sformatf("%h/%0d/%0d/%0d/%0d", rec, next_leg, next_fill, next_access, pending.size());
      foreach (pending[i]) s = {s, $sformatf(",%h", pending[i])};
      foreach (survive[k]) s = {s, $sformatf(";s%0d=%0d", k, survive[k])};
      foreach (read_pred[k]) s = {s, $sformatf(";r%0d=%h", k, read_pred[k])};
      foreach (chosen[k]) s = {s, $sformatf(";c%0d=%0d", k, chosen[k])};
      return s;
    endfunction
  endclass

  // ONE INSTRUMENT, WITH EVERY ORDER THAT THE SPECIFICATION ALLOWS
  class mqr_key;
    bit [10:0] key;
    mqr_event legs[$];
    mqr_event fills[$];
    mqr_event accesses[$];
    mqr_hyp hyps[$];
    int words_seen;
    bit broken;
    int widest;
    string dead_why[$];
    static int hyp_limit = 4096;

    function new(bit [10:0] k);
      mqr_hyp h = new;
      key = k;
      hyps.push_back(h);
    endfunction

    function int count(int link);
      return link == LINK_LEG ? legs.size() : link == LINK_FILL ? fills.size() : accesses.size();
    endfunction

    function mqr_event at(int link, int i);
      return link == LINK_LEG ? legs[i] : link == LINK_FILL ? fills[i] : accesses[i];
    endfunction

    function int last_done(int link);
      for (int i = count(link) - 1; i >= 0; i--)
        if (at(link, i).done) return i;
      return -1;
    endfunction

    function bit satisfied(mqr_hyp h, int done_leg, int done_fill, int done_access);
      return h.next_leg > done_leg && h.next_fill > done_fill && h.next_access > done_access
             && h.words_made >= words_seen;
    endfunction

    // A request known to be done before another was issued comes first.
    function bit blocked(mqr_hyp h, int link, mqr_event e);
      for (int other = 0; other < 3; other++) begin
        if (other == link) continue;
        for (int i = h.next_of(other); i < count(other); i++) begin
          mqr_event x = at(other, i);
          if (x.done && x.done_time < e.issue_time) return 1;
        end
      end
      return 0;
    endfunction

    function void emit(mqr_hyp h, bit [63:0] word);
      h.words_made++;
      h.pending.push_back(word);
    endfunction

    function void apply(mqr_hyp h, mqr_event e, bit choice);
      bit [2:0] reason;
      int decision;
      bit over;
      bit [23:0] excess;
      h.step(e.link);
      case (e.link)
        LINK_LEG: begin
          if (e.effect < 0) h.chosen[e.uid] = choice;
          if (e.effect == 0 || (e.effect < 0 && !choice)) begin
            if (e.survive_seen == 1) begin
              h.dead = 1;
              h.why = $sformatf("%s halted", e.describe());
            end else if (e.survive_seen < 0) begin
              h.survive[e.uid] = 0;
            end
            return;
          end
          decision = leg_decide(h.rec, e.bid_price, e.ask_price, e.bid_size, e.ask_size, reason);
          if (decision == ACCEPT) h.rec = leg_write(h.rec, e.bid_price, e.ask_price, e.bid_size, e.ask_size);
          if (decision == REJECT) emit(h, status_word(WORD_REJECT, reason, 0, key, e.seq_number, e.index[7:0], 0));
          if (e.survive_seen >= 0) begin
            if (e.survive_seen != (decision == ACCEPT)) begin
              h.dead = 1;
              h.why = $sformatf("%s %s", e.describe(), (decision == ACCEPT) ? string'("accepted") :
                                (decision == DROP) ? string'("dropped") : $sformatf("rejected (reason %0d)", reason));
            end
          end else begin
            h.survive[e.uid] = (decision == ACCEPT);
          end
        end
        LINK_FILL: begin
          h.rec = fill_apply(h.rec, e.side, e.quantity, over, excess);
          if (over) emit(h, status_word(WORD_OVERFILL, 0, e.side, key, 0, 0, excess));
        end
        default: begin
          if (e.effect < 0) h.chosen[e.uid] = choice;
          if (e.effect == 1 || (e.effect < 0 && choice)) begin
            if (e.write) begin
              h.rec = field_write(h.rec, e.field, e.wdata);
            end else if (e.rdata_known) begin
              if (field_read(h.rec, e.field) != e.rdata) begin
                h.dead = 1;
                h.why = $sformatf("%s reads %h", e.describe(), field_read(h.rec, e.field));
              end
            end else begin
              h.read_pred[e.uid] = field_read(h.rec, e.field);
            end
          end
        end
      endcase
    endfunction

    // Extend every order until it covers every request known to be done and every word seen.
    // The search goes one request at a time and merges equal states at each step.
    function bit resolve();
      mqr_hyp frontier[$] = hyps;
      mqr_hyp out[$];
      int done_leg = last_done(LINK_LEG);
      int done_fill = last_done(LINK_FILL);
      int done_access = last_done(LINK_ACCESS);
      int work = 0;
      dead_why.delete();
      while (frontier.size() > 0) begin
        mqr_hyp next[$];
        bit seen[string];
        foreach (frontier[f]) begin
          mqr_hyp h = frontier[f];
          int moves[$];
          if (satisfied(h, done_leg, done_fill, done_access)) begin
            out.push_back(h);
            continue;
          end
          for (int link = 0; link < 3; link++) begin
            if (h.next_of(link) >= count(link)) continue;
            if (blocked(h, link, at(link, h.next_of(link)))) continue;
            moves.push_back(link);
          end
          foreach (moves[m]) begin
            mqr_event e = at(moves[m], h.next_of(moves[m]));
            for (int choice = 1; choice >= 0; choice--) begin
              mqr_hyp n;
              if (choice == 0 && e.effect >= 0) continue;
              n = (moves.size() == 1 && (choice == 0 || e.effect >= 0)) ? h : h.copy();
              apply(n, e, choice[0]);
              work++;
              if (n.dead) begin
                if (dead_why.size() < 4) dead_why.push_back(n.why);
              end else if (frontier.size() == 1 && moves.size() == 1 && e.effect >= 0) begin
                next.push_back(n);
              end else begin
                string s = n.signature();
                if (!seen.exists(s)) begin
                  seen[s] = 1;
                  next.push_back(n);
                end
              end
            end
          end
        end
        frontier = next;
        if (work > 400000 || frontier.size() > hyp_limit) begin
          mismatch($sformatf("key %0d: orders", key), "a bounded search",
                   $sformatf("%0d states after %0d steps", frontier.size(), work));
          broken = 1;
          return 0;
        end
      end
      hyps = out;
      dedupe();
      return hyps.size() > 0;
    endfunction

    function void dedupe();
      mqr_hyp kept[$];
      bit seen[string];
      if (hyps.size() > widest) widest = hyps.size();
      if (hyps.size() <= 1) return;
      foreach (hyps[i]) begin
        string s = hyps[i].signature();
        if (!seen.exists(s)) begin
          seen[s] = 1;
          kept.push_back(hyps[i]);
        end
      end
      hyps = kept;
      if (hyps.size() > hyp_limit) begin
        mismatch($sformatf("key %0d: orders", key), $sformatf("at most %0d", hyp_limit),
                 $sformatf("%0d", hyps.size()));
        broken = 1;
      end
    endfunction

    function void compact();
      int low[3];
      if (hyps.size() == 0) return;
      for (int link = 0; link < 3; link++) begin
        low[link] = hyps[0].next_of(link);
        foreach (hyps[i]) if (hyps[i].next_of(link) < low[link]) low[link] = hyps[i].next_of(link);
      end
      repeat (low[LINK_LEG]) legs.pop_front();
      repeat (low[LINK_FILL]) fills.pop_front();
      repeat (low[LINK_ACCESS]) accesses.pop_front();
      foreach (hyps[i]) begin
        hyps[i].next_leg -= low[LINK_LEG];
        hyps[i].next_fill -= low[LINK_FILL];
        hyps[i].next_access -= low[LINK_ACCESS];
      end
    endfunction

    function string reasons(mqr_hyp prior[$]);
      string s = "";
      if (prior.size() == 0) begin
        foreach (dead_why[i]) s = {s, choose(i > 0, " | ", ""), dead_why[i]};
        return choose(s == "", "none", s);
      end
      foreach (prior[i]) begin
        if (i >= 4) begin
          s = {s, $sformatf(" (+%0d more)", prior.size() - 4)};
          break;
        end
        s = {s, choose(i > 0, " | ", ""), prior[i].why};
      end
      return s;
    endfunction

    // Prune and report when no order is left.
    function void settle(mqr_hyp prior[$], string what, string seen);
      mqr_hyp alive[$];
      foreach (hyps[i]) if (!hyps[i].dead) alive.push_back(hyps[i]);
      hyps = alive;
      if (hyps.size() == 0) begin
        mismatch($sformatf("key %0d: %s", key, what), reasons(prior), seen);
        broken = 1;
      end else begin
        compact();
      end
    endfunction

    function void add(mqr_event e);
      if (e.link == LINK_LEG) legs.push_back(e);
      else if (e.link == LINK_FILL) fills.push_back(e);
      else accesses.push_back(e);
    endfunction

    function void observe_word(bit [63:0] word, real t);
      mqr_hyp none[$];
      if (broken) return;
      words_seen++;
      if (word[63:62] == WORD_REJECT) begin
        foreach (legs[i]) begin
          if (!legs[i].done && legs[i].seq_number == word[46:39] && legs[i].index[7:0] == word[38:31]) begin
            legs[i].done = 1;
            legs[i].done_time = t;
            break;
          end
        end
      end
      if (!resolve()) begin
        mismatch($sformatf("key %0d: status word", key), reasons(none), $sformatf("%h", word));
        broken = 1;
        return;
      end
      foreach (hyps[i]) begin
        bit [63:0] w = hyps[i].pending.pop_front();
        if (w != word) begin
          hyps[i].dead = 1;
          hyps[i].why = $sformatf("%h", w);
        end
      end
      settle(hyps, "status word", $sformatf("%h", word));
    endfunction

    function void observe_survive(mqr_event e, bit survived, real t);
      mqr_hyp none[$];
      if (broken) return;
      e.survive_seen = survived;
      if (!e.done) begin
        e.done = 1;
        e.done_time = t;
      end
      if (!resolve()) begin
        mismatch($sformatf("key %0d: leg sent in frame", key), reasons(none),
                 $sformatf("%s %s", e.describe(), choose(survived, "sent", "not sent")));
        broken = 1;
        return;
      end
      foreach (hyps[i]) begin
        if (hyps[i].survive.exists(e.uid)) begin
          if (hyps[i].survive[e.uid] != survived) begin
            hyps[i].dead = 1;
            hyps[i].why = $sformatf("%s %s", e.describe(), choose(survived, "not sent", "sent"));
          end
          hyps[i].survive.delete(e.uid);
        end
      end
      settle(hyps, "leg sent in frame", $sformatf("%s %s", e.describe(), choose(survived, "sent", "not sent")));
    endfunction

    function void observe_access(mqr_event e, bit ok, bit [31:0] rdata, real t);
      mqr_hyp none[$];
      if (broken) return;
      e.effect = ok;
      e.rdata_known = ok && !e.write;
      e.rdata = rdata;
      if (!e.done) begin
        e.done = 1;
        e.done_time = t;
      end
      if (!resolve()) begin
        mismatch($sformatf("key %0d: record access", key), reasons(none), $sformatf("%s reads %h", e.describe(), rdata));
        broken = 1;
        return;
      end
      foreach (hyps[i]) begin
        if (hyps[i].chosen.exists(e.uid)) begin
          if (hyps[i].chosen[e.uid] != ok) begin
            hyps[i].dead = 1;
            hyps[i].why = "access effect";
          end
          hyps[i].chosen.delete(e.uid);
        end
        if (hyps[i].read_pred.exists(e.uid)) begin
          if (ok && hyps[i].read_pred[e.uid] != rdata) begin
            hyps[i].dead = 1;
            hyps[i].why = $sformatf("%s reads %h", e.describe(), hyps[i].read_pred[e.uid]);
          end
          hyps[i].read_pred.delete(e.uid);
        end
      end
      settle(hyps, "record read", $sformatf("%s reads %h", e.describe(), rdata));
    endfunction

    // halt judgement seen
    function void observe_halt(mqr_event e, bit sent);
      e.effect = sent;
      if (broken) return;
      foreach (hyps[i]) begin
        if (hyps[i].chosen.exists(e.uid)) begin
          if (hyps[i].chosen[e.uid] != sent) begin
            hyps[i].dead = 1;
            hyps[i].why = $sformatf("%s %s", e.describe(), choose(sent, "halted", "sent to its slice"));
          end
          hyps[i].chosen.delete(e.uid);
        end
      end
      settle(hyps, "halt judgement", $sformatf("%s %s", e.describe(), choose(sent, "sent to its slice", "halted")));
    endfunction

    // Every request has left its slice and every output is out.
    function void drain(real t);
      mqr_hyp none[$];
      foreach (legs[i]) if (!legs[i].done) begin legs[i].done = 1; legs[i].done_time = t; end
      foreach (fills[i]) if (!fills[i].done) begin fills[i].done = 1; fills[i].done_time = t; end
      foreach (accesses[i]) if (!accesses[i].done) begin accesses[i].done = 1; accesses[i].done_time = t; end
      if (broken) return;
      if (!resolve()) begin
        mismatch($sformatf("key %0d: drain", key), reasons(none), "no order of every request");
        broken = 1;
        return;
      end
      foreach (hyps[i]) begin
        if (hyps[i].pending.size() > 0) begin
          hyps[i].dead = 1;
          hyps[i].why = $sformatf("status word %h", hyps[i].pending[0]);
        end
      end
      settle(hyps, "status word after drain", "none");
    endfunction
  endclass

  // A WORD OF THE OVER-LENGTH AND HALTED PATH
  // A leg that may be halted gives its halted word, or its over-length word, or none.
  class mqr_side;
    mqr_event leg;
    bit [63:0] halted_word;
    bit [63:0] sent_word;
    bit has_sent_word;

    function string expected();
      case (leg.halted)
        1: return $sformatf("%h", halted_word);
        0: return $sformatf("%h", sent_word);
        default: return has_sent_word ? $sformatf("%h or %h", halted_word, sent_word) : $sformatf("%h or none", halted_word);
      endcase
    endfunction
  endclass

  // MESSAGES AT INGRESS
  class mqr_message;
    int uid;
    bit [7:0] seq_number;
    int legs_total;
    mqr_event legs[$];
    mqr_event latest;
    bit closed;
    longint close_cycle;
    real close_time;
    bit timed;
  endclass

  // THE WHOLE BLOCK
  class mqr_model;
    mqr_key keys[int];
    mqr_message open;
    mqr_message waiting[$];
    mqr_side side[$];
    bit [7:0] next_sequence;
    int next_uid;
    int next_message;
    int generation;

    // frame in progress
    int beat;
    int survivors;
    mqr_message framed;
    int entry_index[$];
    int last_index;
    bit [127:0] entry_first;

    // statistics
    longint legs_in;
    longint fills_in;
    longint words_out;
    longint beats_out;
    longint frames_out;
    longint survivors_out;
    longint reason_count[8];
    longint overfill_count;
    longint halted_words;
    longint halted_legs;
    longint window_legs;
    int halt_bound = 0;  // latest clk edge after a write of 1 at which a leg was sent to its slice
    longint halt_edge_legs[HALT_EDGES_COUNTED + 1];  // legs accepted at each of those edges
    int decision_latency_worst = -1;
    int decision_latency_best = -1;
    int decision_latency_base = -1;  // lone leg, once measured
    int decision_exact_checked;
    int header_latency_worst = -1;
    int decision_limit = 12;
    int header_limit = 15;
    longint rej_first_cycle;

    function mqr_key tracker(bit [10:0] key);
      if (!keys.exists(key)) keys[key] = new(key);
      return keys[key];
    endfunction

    // Main reset: every record is cleared and everything in flight is lost.
    function void reset_main();
      generation++;
      keys.delete();
      open = null;
      waiting.delete();
      side.delete();
      next_sequence = 0;
      beat = 0;
      framed = null;
    endfunction

    function mqr_event new_event(int link, bit [10:0] key, real t, longint cycle);
      mqr_event e = new;
      e.uid = next_uid++;
      e.generation = generation;
      e.link = link;
      e.key = key;
      e.issue_time = t;
      e.issue_cycle = cycle;
      return e;
    endfunction

    function void close_open(longint cycle, real t);
      if (open == null) return;
      open.closed = 1;
      open.close_cycle = cycle;
      open.close_time = t;
      open = null;
    endfunction

    function mqr_event leg_in(bit [127:0] data, real t, longint cycle, bit timed, int extra = -1,
                              int halt = HALT_NO, mqr_window window = null, int halt_edge = -1);
      leg_t leg = leg_t'(data);
      mqr_event e;
      int index;
      legs_in++;
      if (leg.first || open == null) begin
        close_open(cycle, t);
        open = new;
        open.uid = next_message++;
        open.seq_number = next_sequence++;
        waiting.push_back(open);
      end
      index = open.legs_total++;
      e = new_event(LINK_LEG, leg.key, t, cycle);
      e.bid_price = leg.bid_price;
      e.ask_price = leg.ask_price;
      e.bid_size = leg.bid_size;
      e.ask_size = leg.ask_size;
      e.seq_number = open.seq_number;
      e.index = index;
      e.timed = timed;
      e.extra = extra;
      e.copy = (halt == HALT_UNSURE) ? -1 : int'(halt == HALT_YES);
      e.previous = open.latest;
      if (open.latest != null) open.latest.following = e;
      open.latest = e;

      // A message stays halted from its first halted leg to its end.
      if (e.copy == 1 || (e.previous != null && e.previous.halted == 1)) e.halted = 1;
      else if (e.previous == null || e.previous.halted == 0) e.halted = e.copy;
      else e.halted = -1;
      e.halt_edge = halt_edge;
      if (halt_edge > 0 && halt_edge <= HALT_EDGES_COUNTED) halt_edge_legs[halt_edge]++;
      if (e.halted == 1) halted_legs++;

      // window of a change
      if (halt == HALT_UNSURE) begin
        window_legs++;
        e.window = window;
        e.window_place = window.legs.size();
        if (window.high == window.legs.size()) window.high++;
        window.legs.push_back(e);
      end

      // over-length and halted path
      if (e.halted != 0 || index >= MAX_LEGS) begin
        mqr_side s = new;
        s.leg = e;
        s.halted_word = status_word(WORD_HALTED, 0, 0, leg.key, open.seq_number, index[7:0], 0);
        s.sent_word = status_word(WORD_OVER_LENGTH, 3'd7, 0, leg.key, open.seq_number, index[7:0], 0);
        s.has_sent_word = index >= MAX_LEGS;
        side.push_back(s);
      end

      if (index < MAX_LEGS) begin
        open.legs.push_back(e);
        if (e.halted != 1) begin
          if (e.halted < 0) e.effect = -1;
          e.tracked = 1;
          tracker(leg.key).add(e);
        end
      end
      if (leg.last) begin
        open.timed = timed;
        close_open(cycle, t);
      end
      return e;
    endfunction

    // TRADING HALT
    function mqr_window open_window(bit old_value, bit new_value);
      mqr_window w = new;
      w.old_value = old_value;
      w.new_value = new_value;
      return w;
    endfunction

    // A leg is halted when the main copy read 1 as it was taken, or when an earlier leg of
    // its message was halted. What is seen of one leg spreads to its neighbours in the
    // message and, through the copy, to the other legs of its window.
    function void judge(mqr_event e, bit halted, string how);
      if (e.generation != generation) return;
      if (!halted && e.halt_edge > halt_bound) halt_bound = e.halt_edge;
      if (e.halted >= 0) begin
        if (e.halted != halted)
          mismatch($sformatf("judgement of %s", e.describe()), choose(e.halted == 1, "halted", "sent to its slice"), how);
        return;
      end
      e.halted = halted;
      if (halted) halted_legs++;
      if (e.tracked) tracker(e.key).observe_halt(e, !halted);
      if (!halted) begin
        judge_copy(e, 0, how);
        if (e.previous != null) judge(e.previous, 0, "as a later leg of its message was sent to its slice");
        if (e.following != null) follow_sent(e.following);
      end else begin
        if (e.following != null) judge(e.following, 1, "as an earlier leg of its message was halted");
        if (e.previous == null || e.previous.halted == 0) judge_copy(e, 1, how);
        else if (e.copy == 0) judge(e.previous, 1, "as a later leg of its message was halted with the copy at 0");
      end
    endfunction

    // the leg ahead was sent to its slice
    function void follow_sent(mqr_event e);
      if (e.copy >= 0) judge(e, e.copy == 1, $sformatf("by a copy of %0d, as the leg ahead was sent to its slice", e.copy));
      else if (e.halted == 1) judge_copy(e, 1, "halted behind a leg that was sent to its slice");
    endfunction

    // The copy switches once within a window, so one leg's copy settles the legs of that
    // window which lie on the far side of it.
    function void judge_copy(mqr_event e, bit value, string how);
      mqr_window w = e.window;
      if (e.generation != generation) return;
      if (e.copy >= 0) begin
        if (e.copy != value)
          mismatch($sformatf("main copy of HALT as %s was taken", e.describe()), $sformatf("%0d", e.copy), how);
        return;
      end
      e.copy = value;

      // the message
      if (value) judge(e, 1, how);
      else if (e.previous == null || e.previous.halted == 0) judge(e, 0, how);
      else if (e.halted == 1) judge(e.previous, 1, "as a later leg of its message was halted with the copy at 0");

      // the window
      if (w == null || w.free || w.broken) return;
      if (value == w.new_value) begin
        if (e.window_place < w.high) w.high = e.window_place;
      end else if (e.window_place + 1 > w.low) begin
        w.low = e.window_place + 1;
      end
      if (w.low > w.high) begin
        mismatch($sformatf("legs in the window of a %s", w.describe()), "one switch from the old value to the new",
                 $sformatf("%s %s", e.describe(), how));
        w.broken = 1;
        return;
      end
      foreach (w.legs[i]) begin
        if (w.legs[i].copy >= 0) continue;
        if (i < w.low) judge_copy(w.legs[i], w.old_value, "by the old value, as a later leg of its window was");
        else if (i >= w.high) judge_copy(w.legs[i], w.new_value, "by the new value, as an earlier leg of its window was");
      end
    endfunction

    // The legs sent to slices are the first of their message, so the header's count settles
    // every leg. Returns 0 when the count disagrees with what is already known.
    function bit judge_header(mqr_message m, int count, string how, output int low, output int high);
      low = 0;
      high = m.legs.size();
      foreach (m.legs[i]) begin
        if (m.legs[i].halted == 0) low = i + 1;
        if (m.legs[i].halted == 1 && high == m.legs.size()) high = i;
      end
      if (count < low || count > high) return 0;
      foreach (m.legs[i]) judge(m.legs[i], i >= count, how);
      return 1;
    endfunction

    function bit side_matches(mqr_side s, bit [63:0] word);
      return (s.leg.halted != 0 && word == s.halted_word) || (s.leg.halted != 1 && s.has_sent_word && word == s.sent_word);
    endfunction

    function void side_missing(mqr_side s, string seen);
      if (s.leg.halted == 1 && s.leg.halt_edge > halt_bound) halt_bound = s.leg.halt_edge;
      mismatch($sformatf("over-length or halted word of %s", s.leg.describe()), s.expected(), seen);
    endfunction

    // words in acceptance order
    function void side_word(bit [63:0] word, real t);
      int found = -1;
      if (word[63:62] == WORD_HALTED) halted_words++;
      else reason_count[7]++;
      foreach (side[i]) begin
        if (side_matches(side[i], word)) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        mismatch("over-length or halted status word", (side.size() > 0) ? side[0].expected() : "none", $sformatf("%h", word));
        return;
      end
      repeat (found) begin
        mqr_side s = side.pop_front();
        if (s.has_sent_word || s.leg.halted == 1) side_missing(s, $sformatf("%h first", word));
        else if (s.leg.halted < 0) judge(s.leg, 0, $sformatf("with no halted word ahead of %h", word));
      end
      begin
        mqr_side s = side.pop_front();
        judge(s.leg, word[63:62] == WORD_HALTED, $sformatf("word %h", word));
      end
    endfunction

    function void fill_in(bit [63:0] data, real t, longint cycle);
      fill_t fill = fill_t'(data);
      mqr_event e = new_event(LINK_FILL, fill.key, t, cycle);
      fills_in++;
      e.side = fill.side;
      e.quantity = fill.quantity;
      tracker(fill.key).add(e);
    endfunction

    function mqr_event access_in(bit write, bit [10:0] key, bit [2:0] field, bit [31:0] wdata, int effect, real t);
      mqr_event e = new_event(LINK_ACCESS, key, t, 0);
      e.write = write;
      e.field = field;
      e.wdata = wdata;
      e.effect = effect;
      tracker(key).add(e);
      return e;
    endfunction

    function void access_out(mqr_event e, bit ok, bit [31:0] rdata, real t);
      if (e.generation != generation || !keys.exists(e.key)) return;
      keys[e.key].observe_access(e, ok, rdata, t);
    endfunction

    // A request cut off by an AHB reset settles, done or not, before the next access ends.
    function void access_orphan(mqr_event e);
      e.effect = e.write ? -1 : 0;
    endfunction

    function void access_settle(mqr_event e, real t);
      if (e.generation != generation || e.done) return;
      e.done = 1;
      e.done_time = t;
    endfunction

    function void word_out(bit [63:0] word, real t, longint cycle);
      words_out++;
      case (word[63:62])
        WORD_REJECT: begin
          mqr_key k = tracker(word[57:47]);
          mqr_event hit;
          reason_count[word[61:59]]++;
          foreach (k.legs[i]) begin
            if (!k.legs[i].done && k.legs[i].seq_number == word[46:39] && k.legs[i].index[7:0] == word[38:31]) begin
              hit = k.legs[i];
              break;
            end
          end
          if (hit != null && hit.halted < 0) judge(hit, 0, $sformatf("reject word %h", word));
          if (hit != null && (hit.timed || hit.extra >= 0)) begin
            int latency = int'(rej_first_cycle - 1 - hit.issue_cycle);
            if (hit.timed) begin
              if (latency > decision_latency_worst) decision_latency_worst = latency;
              if (decision_latency_best < 0 || latency < decision_latency_best) decision_latency_best = latency;
              if (latency > decision_limit)
                mismatch($sformatf("decision latency of %s", hit.describe()),
                         $sformatf("at most %0d cycles", decision_limit), $sformatf("%0d", latency));
            end
            if (hit.extra >= 0) begin
              decision_exact_checked++;
              if (decision_latency_base < 0 || latency != decision_latency_base + hit.extra)
                mismatch($sformatf("decision latency of %s", hit.describe()),
                         $sformatf("%0d cycles over a lone leg's %0d", hit.extra, decision_latency_base),
                         $sformatf("%0d", latency));
            end
          end
          k.observe_word(word, t);
        end
        WORD_OVERFILL: begin
          overfill_count++;
          tracker(word[57:47]).observe_word(word, t);
        end
        WORD_OVER_LENGTH, WORD_HALTED: side_word(word, t);
        default: mismatch("status word type", "0 to 3", $sformatf("%h", word));
      endcase
    endfunction

    function void not_sent(mqr_message m, real t);
      foreach (m.legs[i]) if (m.legs[i].tracked) tracker(m.legs[i].key).observe_survive(m.legs[i], 0, t);
    endfunction

    function void beat_out(bit [127:0] data, bit sop, bit eop, real t, longint cycle);
      beats_out++;
      if (beat == 0) begin
        bit [7:0] seq_number = data[95:88];
        int legs = int'(data[87:72]);
        int legs_low;
        int legs_high;
        bit legs_fit;
        if (!sop) mismatch("mac_sop on the first beat of a frame", "1", "0");
        survivors = int'(data[111:96]);
        framed = null;
        while (waiting.size() > 0 && waiting[0].closed) begin
          mqr_message m = waiting.pop_front();
          if (m.seq_number == seq_number) begin
            framed = m;
            break;
          end
          not_sent(m, t);
        end
        if (framed == null) begin
          mismatch("frame header", "a header of a closed message", $sformatf("%h", data));
          survivors = 0;
          beat = 0;
          return;
        end
        frames_out++;

        // legs sent to slices
        legs_fit = judge_header(framed, legs, $sformatf("by the header %h", data), legs_low, legs_high);
        if (data != header_beat(survivors, framed.seq_number, legs) || survivors == 0 || !legs_fit)
          mismatch($sformatf("header of message %0d", framed.seq_number),
                   $sformatf("%h with 1 to %0d survivors%s", header_beat(survivors, framed.seq_number, legs_low),
                             framed.legs.size(), choose(legs_high > legs_low, $sformatf(" and %0d to %0d legs",
                             legs_low, legs_high), "")), $sformatf("%h", data));
        if (survivors > framed.legs.size()) survivors = framed.legs.size();
        if (survivors == 0) survivors = 1;
        if (framed.timed) begin
          int latency = int'(cycle - 1 - framed.close_cycle);
          if (latency > header_latency_worst) header_latency_worst = latency;
          if (latency > header_limit)
            mismatch($sformatf("header latency of message %0d", framed.seq_number),
                     $sformatf("at most %0d cycles", header_limit), $sformatf("%0d", latency));
        end
        entry_index.delete();
        last_index = -1;
      end else begin
        if (sop) mismatch($sformatf("mac_sop on beat %0d of message %0d", beat, framed.seq_number), "0", "1");
        if (beat == 1) begin
          if (data != 0) mismatch($sformatf("second header beat of message %0d", framed.seq_number), "0",
                                  $sformatf("%h", data));
        end else if (beat[0] == 0) begin
          entry_first = data;
        end else begin
          int index = int'(entry_first[111:96]);
          if (index <= last_index || index >= framed.legs.size()) begin
            mismatch($sformatf("entry of message %0d", framed.seq_number),
                     $sformatf("a leg index above %0d and below %0d", last_index, framed.legs.size()),
                     $sformatf("%h %h", entry_first, data));
          end else begin
            mqr_event e = framed.legs[index];
            bit [127:0] first = entry_beat0(e.key, e.index, e.bid_price, e.ask_price, e.bid_size);
            bit [127:0] second = entry_beat1(e.ask_size);
            if (e.halted != 0) judge(e, 0, $sformatf("sent in the frame of message %0d", framed.seq_number));
            if (entry_first != first || data != second)
              mismatch($sformatf("entry %0d of message %0d", index, framed.seq_number),
                       $sformatf("%h %h", first, second), $sformatf("%h %h", entry_first, data));
            entry_index.push_back(index);
            last_index = index;
          end
        end
      end
      if (eop != (beat == 2 * survivors + 1))
        mismatch($sformatf("mac_eop on beat %0d of message %0d", beat, framed.seq_number),
                 $sformatf("%0d", beat == 2 * survivors + 1), $sformatf("%0d", eop));
      if (beat == 2 * survivors + 1) begin
        int j = 0;
        survivors_out += entry_index.size();
        foreach (framed.legs[i]) begin
          bit sent = (j < entry_index.size() && entry_index[j] == i);
          if (sent) j++;
          if (framed.legs[i].tracked) tracker(framed.legs[i].key).observe_survive(framed.legs[i], sent, t);
        end
        beat = 0;
      end else begin
        beat++;
      end
    endfunction

    // Outputs have stopped: whatever was not seen was never sent.
    function void drain(real t);
      while (side.size() > 0) begin
        mqr_side s = side.pop_front();
        if (s.has_sent_word || s.leg.halted == 1) side_missing(s, "none after the drain");
        else if (s.leg.halted < 0) judge(s.leg, 0, "with no halted word by the drain");
      end
      while (waiting.size() > 0 && waiting[0].closed) not_sent(waiting.pop_front(), t);
      foreach (keys[k]) keys[k].drain(t);
      if (beat != 0) mismatch("frame after drain", "complete", $sformatf("stopped at beat %0d", beat));
    endfunction

    function int widest();
      int w = 0;
      foreach (keys[k]) if (keys[k].widest > w) w = keys[k].widest;
      return w;
    endfunction
  endclass

endpackage
