// Band registers and root clock gates above the four slices.
module mqr_band
  import mqr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // FROM THE DISPATCHER
  input  logic [SLICES-1:0]                      dsp_valid,
  input  logic [ROW_W:0]                         dsp_key,            // row, bank
  input  logic [LEG_PAYLOAD_W-1:0]               dsp_payload,
  input  logic [TAG_W-1:0]                       dsp_tag,
  input  logic [SLICES-1:0]                      fil_valid,
  input  logic [ROW_W:0]                         fil_key,
  input  logic [FILL_PAYLOAD_W-1:0]              fil_payload,
  input  logic [SLICES-1:0]                      cfg_valid,
  input  logic                                   cfg_write,
  input  logic [ROW_W:0]                         cfg_key,
  input  logic [FIELD_W-1:0]                     cfg_field,
  input  logic [CFG_DATA_W-1:0]                  cfg_wdata,
  input  logic [SLICES-1:0]                      slice_active,

  // TO THE SLICES
  output logic [SLICES-1:0]                      slice_clk,
  output logic [SLICES-1:0]                      slice_rst_n,
  output logic [SLICES-1:0]                      slice_dsp_valid,
  output logic [SLICES-1:0][ROW_W-1:0]           slice_dsp_row,
  output logic [SLICES-1:0]                      slice_dsp_bank,
  output logic [SLICES-1:0][LEG_PAYLOAD_W-1:0]   slice_dsp_payload,
  output logic [SLICES-1:0][TAG_W-1:0]           slice_dsp_tag,
  output logic [SLICES-1:0]                      slice_fil_valid,
  output logic [SLICES-1:0][ROW_W-1:0]           slice_fil_row,
  output logic [SLICES-1:0]                      slice_fil_bank,
  output logic [SLICES-1:0][FILL_PAYLOAD_W-1:0]  slice_fil_payload,
  output logic [SLICES-1:0]                      slice_cfg_req_valid,
  output logic [SLICES-1:0]                      slice_cfg_req_write,
  output logic [SLICES-1:0][ROW_W-1:0]           slice_cfg_req_row,
  output logic [SLICES-1:0]                      slice_cfg_req_bank,
  output logic [SLICES-1:0][FIELD_W-1:0]         slice_cfg_req_field,
  output logic [SLICES-1:0][CFG_DATA_W-1:0]      slice_cfg_req_wdata,

  // FROM THE SLICES
  input  logic [SLICES-1:0]                      slice_cfg_rsp_valid,
  input  logic [SLICES-1:0][CFG_DATA_W-1:0]      slice_cfg_rsp_rdata,
  input  logic [SLICES-1:0]                      slice_res_valid,
  input  logic [SLICES-1:0]                      slice_res_kind,
  input  logic [SLICES-1:0][TAG_W-1:0]           slice_res_tag,
  input  logic [SLICES-1:0][1:0]                 slice_res_decision,
  input  logic [SLICES-1:0][2:0]                 slice_res_reason,
  input  logic [SLICES-1:0]                      slice_res_status,
  input  logic [SLICES-1:0][ROW_W:0]             slice_res_key,
  input  logic [SLICES-1:0]                      slice_res_side,
  input  logic [SLICES-1:0][SIZE_W-1:0]          slice_res_qty,
  input  logic [SLICES-1:0]                      slice_dsp_credit,
  input  logic [SLICES-1:0]                      slice_fil_credit,
  input  logic [SLICES-1:0]                      slice_busy,
  input  logic [SLICES-1:0]                      slice_clear_done,

  // TO THE TOP
  output logic [SLICES-1:0]                      cfg_rsp_valid,
  output logic [SLICES-1:0][CFG_DATA_W-1:0]      cfg_rsp_rdata,
  output logic [SLICES-1:0]                      res_valid,
  output logic [SLICES-1:0]                      res_kind,
  output logic [SLICES-1:0][TAG_W-1:0]           res_tag,
  output logic [SLICES-1:0][1:0]                 res_decision,
  output logic [SLICES-1:0][2:0]                 res_reason,
  output logic [SLICES-1:0]                      res_status,
  output logic [SLICES-1:0][ROW_W:0]             res_key,
  output logic [SLICES-1:0]                      res_side,
  output logic [SLICES-1:0][SIZE_W-1:0]          res_qty,
  output logic [SLICES-1:0]                      dsp_credit,
  output logic [SLICES-1:0]                      fil_credit,
  output logic [SLICES-1:0]                      clear_done
);

  localparam int HOLD_CYCLES = 16;

  // RESET TOWARDS THE SLICES
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_rst_n[slice] <= rst_n;
    end
  end

  // BAND CLOCKS
  // Each slice's band registers share the enable of the slice's own gate, so
  // they run exactly while the slice does.
  logic [SLICES-1:0] band_clk;
  logic [SLICES-1:0] gate_enable;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_band_gate
    mqr_icg u_gate (
      .clk       (clk),
      .enable    (gate_enable[slice]),
      .scan_en   (scan_en),
      .gated_clk (band_clk[slice])
    );
  end

  // REQUESTS AND RETURNS
  // Payloads load on every band clock and are qualified by the valids.
  logic [SLICES-1:0] busy;                        // slice busy at the band

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_band
    always_ff @(posedge band_clk[slice]) begin
      if (!rst_n) begin
        slice_dsp_valid[slice] <= 1'b0;
        slice_fil_valid[slice] <= 1'b0;
        slice_cfg_req_valid[slice] <= 1'b0;
        cfg_rsp_valid[slice] <= 1'b0;
        res_valid[slice] <= 1'b0;
        dsp_credit[slice] <= 1'b0;
        fil_credit[slice] <= 1'b0;
      end else begin
        slice_dsp_valid[slice] <= dsp_valid[slice];
        slice_fil_valid[slice] <= fil_valid[slice];
        slice_cfg_req_valid[slice] <= cfg_valid[slice];
        cfg_rsp_valid[slice] <= slice_cfg_rsp_valid[slice];
        res_valid[slice] <= slice_res_valid[slice];
        dsp_credit[slice] <= slice_dsp_credit[slice];
        fil_credit[slice] <= slice_fil_credit[slice];
      end
    end

    always_ff @(posedge band_clk[slice]) begin
      slice_dsp_row[slice] <= dsp_key[ROW_W:1];
      slice_dsp_bank[slice] <= dsp_key[0];
      slice_dsp_payload[slice] <= dsp_payload;
      slice_dsp_tag[slice] <= dsp_tag;
      slice_fil_row[slice] <= fil_key[ROW_W:1];
      slice_fil_bank[slice] <= fil_key[0];
      slice_fil_payload[slice] <= fil_payload;
      slice_cfg_req_write[slice] <= cfg_write;
      slice_cfg_req_row[slice] <= cfg_key[ROW_W:1];
      slice_cfg_req_bank[slice] <= cfg_key[0];
      slice_cfg_req_field[slice] <= cfg_field;
      slice_cfg_req_wdata[slice] <= cfg_wdata;
      cfg_rsp_rdata[slice] <= slice_cfg_rsp_rdata[slice];
      res_kind[slice] <= slice_res_kind[slice];
      res_tag[slice] <= slice_res_tag[slice];
      res_decision[slice] <= slice_res_decision[slice];
      res_reason[slice] <= slice_res_reason[slice];
      res_status[slice] <= slice_res_status[slice];
      res_key[slice] <= slice_res_key[slice];
      res_side[slice] <= slice_res_side[slice];
      res_qty[slice] <= slice_res_qty[slice];
    end
  end

  // Busy and the end of the clear feed the enables, so they stay on the free clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      clear_done <= '0;
    end else begin
      busy <= slice_busy;
      clear_done <= slice_clear_done;
    end
  end

  // GATE ENABLES
  // The enable also stays on for HOLD_CYCLES after the last request, credit
  // or busy cycle, because busy reaches the band two registers late.
  logic [SLICES-1:0]      gate_want;
  logic [SLICES-1:0][4:0] hold_count;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      gate_want[slice] = slice_active[slice] || busy[slice] || !slice_rst_n[slice];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= '1;
      for (int slice = 0; slice < SLICES; slice++) begin
        hold_count[slice] <= 5'(HOLD_CYCLES);
      end
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        gate_enable[slice] <= gate_want[slice] || (hold_count[slice] != '0);
        if (gate_want[slice]) begin
          hold_count[slice] <= 5'(HOLD_CYCLES);
        end else if (hold_count[slice] != '0) begin
          hold_count[slice] <= hold_count[slice] - 5'd1;
        end
      end
    end
  end

  // ROOT CLOCK GATES
  mqr_icg u_slice0_gate (
    .clk       (clk),
    .enable    (gate_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (slice_clk[0])
  );

  mqr_icg u_slice1_gate (
    .clk       (clk),
    .enable    (gate_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (slice_clk[1])
  );

  mqr_icg u_slice2_gate (
    .clk       (clk),
    .enable    (gate_enable[2]),
    .scan_en   (scan_en),
    .gated_clk (slice_clk[2])
  );

  mqr_icg u_slice3_gate (
    .clk       (clk),
    .enable    (gate_enable[3]),
    .scan_en   (scan_en),
    .gated_clk (slice_clk[3])
  );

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

  // A valid that would change at the next edge needs that edge.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_gate_check
    gate_open_while_busy : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      busy[slice] |-> gate_enable[slice]);

    gate_open_for_requests : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      (dsp_valid[slice] || fil_valid[slice] || cfg_valid[slice]
       || slice_dsp_valid[slice] || slice_fil_valid[slice] || slice_cfg_req_valid[slice]) |-> gate_enable[slice]);

    gate_open_for_returns : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      (slice_cfg_rsp_valid[slice] || slice_res_valid[slice] || slice_dsp_credit[slice] || slice_fil_credit[slice]
       || cfg_rsp_valid[slice] || res_valid[slice] || dsp_credit[slice] || fil_credit[slice]) |-> gate_enable[slice]);
  end
`endif

endmodule
