// Bench probe of the clock gates, bound into the top-level testbench.
module mqr_gate_watch #(
  parameter string NAME = ""
) (
  input  logic clk,
  input  logic gated_clk,
  output logic stopped,
  output logic restarted
);
  import mqr_ref_pkg::*;

  localparam int MIN_WINDOW = 64;

  int rising = 0;
  int phase_start = 0;
  int phase_cycles = 0;
  int seen_phase = 0;
  int last_rise = -1;

  initial begin
    stopped = 0;
    restarted = 0;
  end

  always @(posedge gated_clk) begin
    rising++;
    last_rise = int'(mqr_tb.cycle);
  end

  // An idle window must show no rising edge and resumed traffic at least one. Both are
  // judged at the falling edge, so that an edge of this cycle is never raced.
  always @(negedge clk) begin
    if (mqr_tb.gate_phase != seen_phase) begin
      if (seen_phase == mqr_tb.GATES_STOPPED) begin
        if (phase_cycles < MIN_WINDOW)
          mismatch($sformatf("idle window for %s", NAME), $sformatf("at least %0d cycles", MIN_WINDOW),
                   $sformatf("%0d", phase_cycles));
        else if (rising != phase_start)
          mismatch($sformatf("gated clock %s at idle", NAME), $sformatf("no rising edge in %0d cycles", phase_cycles),
                   $sformatf("%0d, the last at cycle %0d", rising - phase_start, last_rise));
        else
          stopped = 1;
      end
      if (seen_phase == mqr_tb.GATES_RESUMED) begin
        if (rising == phase_start)
          mismatch($sformatf("gated clock %s after traffic resumed", NAME), "rising edges", "none");
        else
          restarted = 1;
      end
      seen_phase = mqr_tb.gate_phase;
      phase_start = rising;
      phase_cycles = 0;
    end
    phase_cycles++;
  end

endmodule

module mqr_busy_watch #(
  parameter int SLICE = 0
) (
  input  logic       clk,
  input  logic       slice_rst_n,
  input  logic [2:0] arrive,     // leg, fill and record access at the slice's inputs
  input  logic [1:0] leave,      // result and record response at its outputs
  input  logic       busy
);
  import mqr_ref_pkg::*;

  int held = 0;
  int held_before = 0;
  int held_two_before = 0;

  // Busy covers each request from the second cycle after it reaches the slice's ports
  // until the cycle after its result or response leaves.
  always @(negedge clk) begin
    if (!mqr_tb.armed || slice_rst_n !== 1'b1 || $isunknown({arrive, leave})) begin
      held = 0;
      held_before = 0;
      held_two_before = 0;
    end else begin
      if (held_two_before > 0 && busy !== 1'b1)
        mismatch($sformatf("busy of slice %0d", SLICE), "high while a request is inside",
                 $sformatf("%b with %0d inside two cycles before", busy, held_two_before));
      held = held + $countones(arrive) - $countones(leave);
      if (held < 0) begin
        mismatch($sformatf("results of slice %0d", SLICE), "one for each request", "a result with no request inside");
        held = 0;
      end
      held_two_before = held_before;
      held_before = held;
    end
  end

endmodule

module mqr_gate_probe;
  import mqr_ref_pkg::*;

  // GATED CLOCKS
  localparam int CLOCKS = 13;

  logic [CLOCKS-1:0] stopped;
  logic [CLOCKS-1:0] restarted;

  mqr_gate_watch #("u_band.slice_clk[0]") w0 (mqr_tb.clk, mqr_tb.dut.u_band.slice_clk[0], stopped[0], restarted[0]);
  mqr_gate_watch #("u_band.slice_clk[1]") w1 (mqr_tb.clk, mqr_tb.dut.u_band.slice_clk[1], stopped[1], restarted[1]);
  mqr_gate_watch #("u_band.slice_clk[2]") w2 (mqr_tb.clk, mqr_tb.dut.u_band.slice_clk[2], stopped[2], restarted[2]);
  mqr_gate_watch #("u_band.slice_clk[3]") w3 (mqr_tb.clk, mqr_tb.dut.u_band.slice_clk[3], stopped[3], restarted[3]);
  mqr_gate_watch #("u_band.band_clk[0]") w4 (mqr_tb.clk, mqr_tb.dut.u_band.band_clk[0], stopped[4], restarted[4]);
  mqr_gate_watch #("u_band.band_clk[1]") w5 (mqr_tb.clk, mqr_tb.dut.u_band.band_clk[1], stopped[5], restarted[5]);
  mqr_gate_watch #("u_band.band_clk[2]") w6 (mqr_tb.clk, mqr_tb.dut.u_band.band_clk[2], stopped[6], restarted[6]);
  mqr_gate_watch #("u_band.band_clk[3]") w7 (mqr_tb.clk, mqr_tb.dut.u_band.band_clk[3], stopped[7], restarted[7]);
  mqr_gate_watch #("u_dispatch.payload_clk") w8 (mqr_tb.clk, mqr_tb.dut.u_dispatch.payload_clk, stopped[8], restarted[8]);
  mqr_gate_watch #("u_ring.queue_clk") w9 (mqr_tb.clk, mqr_tb.dut.u_ring.queue_clk, stopped[9], restarted[9]);
  mqr_gate_watch #("u_packer.gated_clk") w10 (mqr_tb.clk, mqr_tb.dut.u_packer.gated_clk, stopped[10], restarted[10]);
  mqr_gate_watch #("u_egress.gated_clk") w11 (mqr_tb.clk, mqr_tb.dut.u_egress.gated_clk, stopped[11], restarted[11]);
  mqr_gate_watch #("u_reject_merge.gated_clk") w12 (mqr_tb.clk, mqr_tb.dut.u_reject_merge.gated_clk, stopped[12],
                                                    restarted[12]);

  // SLICE BUSY
  for (genvar slice = 0; slice < 4; slice++) begin : g_busy
    mqr_busy_watch #(slice) u_watch (
      mqr_tb.clk, mqr_tb.dut.u_band.slice_rst_n[slice],
      {mqr_tb.dut.slice_dsp_valid[slice], mqr_tb.dut.slice_fil_valid[slice], mqr_tb.dut.slice_cfg_req_valid[slice]},
      {mqr_tb.dut.slice_res_valid[slice], mqr_tb.dut.slice_cfg_rsp_valid[slice]}, mqr_tb.dut.slice_busy[slice]);
  end

  // VERDICT
  // It comes once an idle window has followed resumed traffic.
  int seen_phase = 0;
  int report_in = 0;
  bit resumed_seen = 0;

  always @(negedge mqr_tb.clk) begin
    if (mqr_tb.gate_phase != seen_phase) begin
      if (seen_phase == mqr_tb.GATES_RESUMED) resumed_seen = 1;
      if (seen_phase == mqr_tb.GATES_STOPPED && resumed_seen) report_in = 2;
      seen_phase = mqr_tb.gate_phase;
    end
    if (report_in > 0) begin
      report_in--;
      if (report_in == 0 && &stopped && &restarted)
        $display("GATES PASS %0d gated clocks stopped at idle and restarted with traffic", CLOCKS);
    end
  end

  // GATE FAULTS
  // +gate_cut=NAME holds that enable low for one cycle, at the first request after an idle
  // spell once traffic resumes, and +gate_hold=NAME holds it high through the idle window.
  // The enable pins of the clock gate cells are forced rather than the enable itself,
  // because a released register keeps the forced value until its next edge.
  localparam int CUT_SPELL = 32;
  localparam string ENABLES [9] = '{"u_band.gate_enable[0]", "u_band.gate_enable[1]", "u_band.gate_enable[2]",
                                    "u_band.gate_enable[3]", "u_dispatch.gate_enable", "u_ring.gate_enable",
                                    "u_packer.gate_enable", "u_egress.gate_enable", "u_reject_merge.gate_enable"};

  string cut = "";
  string hold = "";
  bit cutting = 0;
  bit cut_done = 0;
  bit holding = 0;
  int closed_cycles = 0;

  function automatic bit enable_of(string name);
    case (name)
      "u_band.gate_enable[0]": return mqr_tb.dut.u_band.gate_enable[0];
      "u_band.gate_enable[1]": return mqr_tb.dut.u_band.gate_enable[1];
      "u_band.gate_enable[2]": return mqr_tb.dut.u_band.gate_enable[2];
      "u_band.gate_enable[3]": return mqr_tb.dut.u_band.gate_enable[3];
      "u_dispatch.gate_enable": return mqr_tb.dut.u_dispatch.gate_enable;
      "u_ring.gate_enable": return mqr_tb.dut.u_ring.gate_enable;
      "u_packer.gate_enable": return mqr_tb.dut.u_packer.gate_enable;
      "u_egress.gate_enable": return mqr_tb.dut.u_egress.gate_enable;
      default: return mqr_tb.dut.u_reject_merge.gate_enable;
    endcase
  endfunction

  task automatic force_enable(string name, bit on, bit value);
    case (name)
      "u_band.gate_enable[0]":
        if (on) begin
          force mqr_tb.dut.u_band.u_slice0_gate.u_gate.ENA = value;
          force mqr_tb.dut.u_band.g_band_gate[0].u_gate.u_gate.ENA = value;
        end else begin
          release mqr_tb.dut.u_band.u_slice0_gate.u_gate.ENA;
          release mqr_tb.dut.u_band.g_band_gate[0].u_gate.u_gate.ENA;
        end
      "u_band.gate_enable[1]":
        if (on) begin
          force mqr_tb.dut.u_band.u_slice1_gate.u_gate.ENA = value;
          force mqr_tb.dut.u_band.g_band_gate[1].u_gate.u_gate.ENA = value;
        end else begin
          release mqr_tb.dut.u_band.u_slice1_gate.u_gate.ENA;
          release mqr_tb.dut.u_band.g_band_gate[1].u_gate.u_gate.ENA;
        end
      "u_band.gate_enable[2]":
        if (on) begin
          force mqr_tb.dut.u_band.u_slice2_gate.u_gate.ENA = value;
          force mqr_tb.dut.u_band.g_band_gate[2].u_gate.u_gate.ENA = value;
        end else begin
          release mqr_tb.dut.u_band.u_slice2_gate.u_gate.ENA;
          release mqr_tb.dut.u_band.g_band_gate[2].u_gate.u_gate.ENA;
        end
      "u_band.gate_enable[3]":
        if (on) begin
          force mqr_tb.dut.u_band.u_slice3_gate.u_gate.ENA = value;
          force mqr_tb.dut.u_band.g_band_gate[3].u_gate.u_gate.ENA = value;
        end else begin
          release mqr_tb.dut.u_band.u_slice3_gate.u_gate.ENA;
          release mqr_tb.dut.u_band.g_band_gate[3].u_gate.u_gate.ENA;
        end
      "u_dispatch.gate_enable":
        if (on) force mqr_tb.dut.u_dispatch.u_payload_gate.u_gate.ENA = value;
        else release mqr_tb.dut.u_dispatch.u_payload_gate.u_gate.ENA;
      "u_ring.gate_enable":
        if (on) force mqr_tb.dut.u_ring.u_queue_gate.u_gate.ENA = value;
        else release mqr_tb.dut.u_ring.u_queue_gate.u_gate.ENA;
      "u_packer.gate_enable":
        if (on) force mqr_tb.dut.u_packer.u_gate.u_gate.ENA = value;
        else release mqr_tb.dut.u_packer.u_gate.u_gate.ENA;
      "u_egress.gate_enable":
        if (on) force mqr_tb.dut.u_egress.u_gate.u_gate.ENA = value;
        else release mqr_tb.dut.u_egress.u_gate.u_gate.ENA;
      default:
        if (on) force mqr_tb.dut.u_reject_merge.u_gate.u_gate.ENA = value;
        else release mqr_tb.dut.u_reject_merge.u_gate.u_gate.ENA;
    endcase
  endtask

  initial begin
    void'($value$plusargs("gate_cut=%s", cut));
    void'($value$plusargs("gate_hold=%s", hold));
    if (cut != "" && !(cut inside {ENABLES})) mismatch("gate_cut", "a gate enable of the probe", cut);
    if (hold != "" && !(hold inside {ENABLES})) mismatch("gate_hold", "a gate enable of the probe", hold);
  end

  // The enable is sampled at the falling edge, once it has settled. The cell's latch is
  // still open then, so holding from one falling edge to the next removes exactly one rising edge.
  always @(negedge mqr_tb.clk) begin
    bit enable;
    if (cut inside {ENABLES}) begin
      enable = enable_of(cut);
      if (cutting) begin
        force_enable(cut, 0, 0);
        cutting = 0;
        cut_done = 1;
      end else if (!cut_done && mqr_tb.gate_phase == mqr_tb.GATES_RESUMED && enable && closed_cycles >= CUT_SPELL) begin
        force_enable(cut, 1, 0);
        cutting = 1;
        $display("GATE CUT %s at cycle %0d", cut, mqr_tb.cycle);
      end
      closed_cycles = (enable === 1'b1) ? 0 : closed_cycles + 1;
    end
    if (hold inside {ENABLES} && holding != (mqr_tb.gate_phase == mqr_tb.GATES_STOPPED)) begin
      holding = !holding;
      force_enable(hold, holding, 1);
      if (holding) $display("GATE HOLD %s at cycle %0d", hold, mqr_tb.cycle);
    end
  end

endmodule

bind mqr_tb mqr_gate_probe u_gate_probe ();
