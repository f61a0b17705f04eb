// Top level of pahang-mqr around the four risk slices.
module mqr_top
  import mqr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   fab_clk,
  input  logic                   fab_rst_n,

  // HOST LEGS
  input  logic                   leg_valid,
  output logic                   leg_ready,
  input  logic [127:0]           leg_data,

  // FILLS
  input  logic                   fill_valid,
  output logic                   fill_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]            fill_data,        // bits 39:12 reserved
  // verilator lint_on UNUSEDSIGNAL

  // STATUS WORDS
  output logic                   rej_valid,
  input  logic                   rej_ready,
  output logic [63:0]            rej_data,

  // MAC
  output logic                   mac_valid,
  input  logic                   mac_ready,
  output logic [127:0]           mac_data,
  output logic                   mac_sop,
  output logic                   mac_eop,

  // AHB-LITE SLAVE
  input  logic                   HSEL,
  input  logic [16:0]            HADDR,
  input  logic [1:0]             HTRANS,
  input  logic                   HWRITE,
  input  logic [2:0]             HSIZE,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]             HBURST,           // not used
  input  logic [3:0]             HPROT,            // not used
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]            HWDATA,
  input  logic                   HREADY,
  output logic                   HREADYOUT,
  output logic [31:0]            HRDATA,
  output logic                   HRESP,

  // SCAN
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,          // top chains are stitched in the layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TOP_CHAINS = TOP_CLK_CHAINS + TOP_FAB_CHAINS;

  // RESETS
  logic main_rst_n;
  logic fab_main_rst_n;

  mqr_reset_sync u_main_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (main_rst_n)
  );

  mqr_reset_sync u_fab_reset_sync (
    .clk         (fab_clk),
    .rst_async_n (fab_rst_n),
    .rst_sync_n  (fab_main_rst_n)
  );

  // RECORDS READY
  logic              records_ready;
  logic [SLICES-1:0] band_clear_done;

  always_ff @(posedge clk) begin
    if (!main_rst_n) begin
      records_ready <= 1'b0;
    end else begin
      records_ready <= &band_clear_done;
    end
  end

  // TRADING HALT
  // The main copy of HALT is taken on the free-running clk and starts at 1
  // with the main reset, so no leg is quoted before CONTROL has been written.
  logic control_halt;
  logic main_halt;

  mqr_sync #(
    .RESET_VALUE (1'b1)
  ) u_halt_sync (
    .clk   (clk),
    .rst_n (main_rst_n),
    .d     (control_halt),
    .q     (main_halt)
  );

  // INGRESS
  logic         leg_in_valid;
  logic         leg_in_accept;
  logic [127:0] leg_in_beat;
  logic         leg_in_halted;                      // HALT as the port took the leg
  logic         fill_in_valid;
  logic         fill_in_accept;
  logic [SIZE_W+KEY_W:0] fill_in_word;

  logic leg_room;

  mqr_skid #(
    .WIDTH (129)
  ) u_leg_ingress (
    .clk       (clk),
    .rst_n     (main_rst_n),
    .open      (records_ready && leg_room),
    .in_valid  (leg_valid),
    .in_ready  (leg_ready),
    .in_data   ({main_halt, leg_data}),
    .out_valid (leg_in_valid),
    .out_ready (leg_in_accept),
    .out_data  ({leg_in_halted, leg_in_beat})
  );

  mqr_skid #(
    .WIDTH (SIZE_W + KEY_W + 1)
  ) u_fill_ingress (
    .clk       (clk),
    .rst_n     (main_rst_n),
    .open      (records_ready),
    .in_valid  (fill_valid),
    .in_ready  (fill_ready),
    .in_data   ({fill_data[11], fill_data[63:40], fill_data[10:0]}),
    .out_valid (fill_in_valid),
    .out_ready (fill_in_accept),
    .out_data  (fill_in_word)
  );

  // AHB SIDE
  logic                  cfg_req;
  logic                  cfg_write;
  logic [KEY_W-1:0]      cfg_key;
  logic [FIELD_W-1:0]    cfg_field;
  logic [CFG_DATA_W-1:0] cfg_wdata;
  logic                  cfg_ack;
  logic [CFG_DATA_W-1:0] cfg_rdata;
  logic                  cfg_error;
  logic                  acc_valid;
  logic                  acc_ready;
  logic                  acc_write;
  logic [KEY_W-1:0]      acc_key;
  logic [FIELD_W-1:0]    acc_field;
  logic [CFG_DATA_W-1:0] acc_wdata;
  logic                  rsp_valid;
  logic [CFG_DATA_W-1:0] rsp_rdata;

  mqr_ahb_slave u_ahb_slave (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_main_rst_n),
    .HSEL          (HSEL),
    .HADDR         (HADDR),
    .HTRANS        (HTRANS),
    .HWRITE        (HWRITE),
    .HSIZE         (HSIZE),
    .HWDATA        (HWDATA),
    .HREADY        (HREADY),
    .HREADYOUT     (HREADYOUT),
    .HRDATA        (HRDATA),
    .HRESP         (HRESP),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_key       (cfg_key),
    .cfg_field     (cfg_field),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .cfg_error     (cfg_error),
    .records_ready (records_ready),
    .control_halt  (control_halt),
    .main_halt     (main_halt)
  );

  mqr_cfg_bridge u_cfg_bridge (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_key       (cfg_key),
    .cfg_field     (cfg_field),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .cfg_error     (cfg_error),
    .records_ready (records_ready),
    .acc_valid     (acc_valid),
    .acc_ready     (acc_ready),
    .acc_write     (acc_write),
    .acc_key       (acc_key),
    .acc_field     (acc_field),
    .acc_wdata     (acc_wdata),
    .rsp_valid     (rsp_valid),
    .rsp_rdata     (rsp_rdata)
  );

  // DISPATCH
  logic [SLICES-1:0]             dsp_valid;
  logic [127:0]                  dsp_beat;
  logic [TAG_W-1:0]              dsp_tag;
  logic [SLICES-1:0]             fil_valid;
  logic [ROW_W:0]                fil_key;
  logic [FILL_PAYLOAD_W-1:0]     fil_payload;
  logic [SLICES-1:0]             cfg_valid;
  logic                          cfg_req_write;
  logic [ROW_W:0]                cfg_req_key;
  logic [FIELD_W-1:0]            cfg_req_field;
  logic [CFG_DATA_W-1:0]         cfg_req_wdata;
  logic                          event_leg;
  logic                          event_open;
  logic                          event_last;
  logic                          event_close_previous;
  logic [3:0]                    event_entry;
  logic                          over_length_valid;
  logic [KEY_W-1:0]              over_length_key;
  logic [7:0]                    over_length_sequence;
  logic [7:0]                    over_length_index;
  logic                          over_length_halted;
  logic                          over_length_ok;
  logic [SLICES-1:0]             slice_active;
  logic [SLICES-1:0][1:0]        slot_release;
  logic [OPEN_MESSAGES-1:0]      entry_valid;
  logic [1:0]                    entries_released;
  logic                          rows_free_valid;
  logic [8:0]                    rows_free_count;
  logic [1:0]                    ring_queue_ok;
  logic [SLICES-1:0]             band_cfg_rsp_valid;
  logic [SLICES-1:0][CFG_DATA_W-1:0] band_cfg_rsp_rdata;
  logic [SLICES-1:0]             band_res_valid;
  logic [SLICES-1:0]             band_res_kind;
  logic [SLICES-1:0][TAG_W-1:0]  band_res_tag;
  logic [SLICES-1:0][1:0]        band_res_decision;
  logic [SLICES-1:0][2:0]        band_res_reason;
  logic [SLICES-1:0]             band_res_status;
  logic [SLICES-1:0][ROW_W:0]    band_res_key;
  logic [SLICES-1:0]             band_res_side;
  logic [SLICES-1:0][SIZE_W-1:0] band_res_qty;
  logic [SLICES-1:0]             band_dsp_credit;
  logic [SLICES-1:0]             band_fil_credit;

  mqr_dispatch u_dispatch (
    .clk                  (clk),
    .rst_n                (main_rst_n),
    .scan_en              (scan_en),
    .records_ready        (records_ready),
    .port_take            (leg_valid && leg_ready),
    .port_first           (leg_data[15]),
    .port_last            (leg_data[14]),
    .port_key             (leg_data[KEY_W-1:0]),
    .port_halted          (main_halt),
    .leg_room             (leg_room),
    .leg_valid            (leg_in_valid),
    .leg_accept           (leg_in_accept),
    .leg_beat             (leg_in_beat),
    .leg_halted           (leg_in_halted),
    .fill_valid           (fill_in_valid),
    .fill_accept          (fill_in_accept),
    .fill_word            (fill_in_word),
    .acc_valid            (acc_valid),
    .acc_ready            (acc_ready),
    .acc_write            (acc_write),
    .acc_key              (acc_key),
    .acc_field            (acc_field),
    .acc_wdata            (acc_wdata),
    .leg_credit_return    (band_dsp_credit),
    .fill_credit_return   (band_fil_credit),
    .cfg_response         (band_cfg_rsp_valid),
    .slot_release         (slot_release),
    .entry_valid          (entry_valid),
    .entries_released     (entries_released),
    .rows_free_valid      (rows_free_valid),
    .rows_free_count      (rows_free_count),
    .ring_queue_ok        (ring_queue_ok),
    .over_length_ok       (over_length_ok),
    .dsp_valid            (dsp_valid),
    .dsp_beat             (dsp_beat),
    .dsp_tag              (dsp_tag),
    .fil_valid            (fil_valid),
    .fil_key              (fil_key),
    .fil_payload          (fil_payload),
    .cfg_valid            (cfg_valid),
    .cfg_write            (cfg_req_write),
    .cfg_key              (cfg_req_key),
    .cfg_field            (cfg_req_field),
    .cfg_wdata            (cfg_req_wdata),
    .event_leg            (event_leg),
    .event_open           (event_open),
    .event_last           (event_last),
    .event_close_previous (event_close_previous),
    .event_entry          (event_entry),
    .over_length_valid    (over_length_valid),
    .over_length_key      (over_length_key),
    .over_length_sequence (over_length_sequence),
    .over_length_index    (over_length_index),
    .over_length_halted   (over_length_halted),
    .slice_active         (slice_active)
  );

  // RECORD ACCESS RESPONSE
  always_comb begin
    rsp_valid = |band_cfg_rsp_valid;
    rsp_rdata = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (band_cfg_rsp_valid[slice]) begin
        rsp_rdata = rsp_rdata | band_cfg_rsp_rdata[slice];
      end
    end
  end

  // BAND
  logic [SLICES-1:0]                     slice_clk;
  logic [SLICES-1:0]                     slice_rst_n;
  logic [SLICES-1:0]                     slice_dsp_valid;
  logic [SLICES-1:0][ROW_W-1:0]          slice_dsp_row;
  logic [SLICES-1:0]                     slice_dsp_bank;
  logic [SLICES-1:0][LEG_PAYLOAD_W-1:0]  slice_dsp_payload;
  logic [SLICES-1:0][TAG_W-1:0]          slice_dsp_tag;
  logic [SLICES-1:0]                     slice_fil_valid;
  logic [SLICES-1:0][ROW_W-1:0]          slice_fil_row;
  logic [SLICES-1:0]                     slice_fil_bank;
  logic [SLICES-1:0][FILL_PAYLOAD_W-1:0] slice_fil_payload;
  logic [SLICES-1:0]                     slice_cfg_req_valid;
  logic [SLICES-1:0]                     slice_cfg_req_write;
  logic [SLICES-1:0][ROW_W-1:0]          slice_cfg_req_row;
  logic [SLICES-1:0]                     slice_cfg_req_bank;
  logic [SLICES-1:0][FIELD_W-1:0]        slice_cfg_req_field;
  logic [SLICES-1:0][CFG_DATA_W-1:0]     slice_cfg_req_wdata;
  logic [SLICES-1:0]                     slice_cfg_rsp_valid;
  logic [SLICES-1:0][CFG_DATA_W-1:0]     slice_cfg_rsp_rdata;
  logic [SLICES-1:0]                     slice_res_valid;
  logic [SLICES-1:0]                     slice_res_kind;
  logic [SLICES-1:0][TAG_W-1:0]          slice_res_tag;
  logic [SLICES-1:0][1:0]                slice_res_decision;
  logic [SLICES-1:0][2:0]                slice_res_reason;
  logic [SLICES-1:0]                     slice_res_status;
  logic [SLICES-1:0][ROW_W:0]            slice_res_key;
  logic [SLICES-1:0]                     slice_res_side;
  logic [SLICES-1:0][SIZE_W-1:0]         slice_res_qty;
  logic [SLICES-1:0]                     slice_dsp_credit;
  logic [SLICES-1:0]                     slice_fil_credit;
  logic [SLICES-1:0]                     slice_busy;
  logic [SLICES-1:0]                     slice_clear_done;
  logic [SLICES-1:0][SLICE_SCAN_CHAINS-1:0] slice_scan_in;
  logic [SLICES-1:0][SLICE_SCAN_CHAINS-1:0] slice_scan_out;

  mqr_band u_band (
    .clk                 (clk),
    .rst_n               (main_rst_n),
    .scan_en             (scan_en),
    .dsp_valid           (dsp_valid),
    .dsp_key             (dsp_beat[10:2]),
    .dsp_payload         (dsp_beat[127:16]),
    .dsp_tag             (dsp_tag),
    .fil_valid           (fil_valid),
    .fil_key             (fil_key),
    .fil_payload         (fil_payload),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_req_write),
    .cfg_key             (cfg_req_key),
    .cfg_field           (cfg_req_field),
    .cfg_wdata           (cfg_req_wdata),
    .slice_active        (slice_active),
    .slice_clk           (slice_clk),
    .slice_rst_n         (slice_rst_n),
    .slice_dsp_valid     (slice_dsp_valid),
    .slice_dsp_row       (slice_dsp_row),
    .slice_dsp_bank      (slice_dsp_bank),
    .slice_dsp_payload   (slice_dsp_payload),
    .slice_dsp_tag       (slice_dsp_tag),
    .slice_fil_valid     (slice_fil_valid),
    .slice_fil_row       (slice_fil_row),
    .slice_fil_bank      (slice_fil_bank),
    .slice_fil_payload   (slice_fil_payload),
    .slice_cfg_req_valid (slice_cfg_req_valid),
    .slice_cfg_req_write (slice_cfg_req_write),
    .slice_cfg_req_row   (slice_cfg_req_row),
    .slice_cfg_req_bank  (slice_cfg_req_bank),
    .slice_cfg_req_field (slice_cfg_req_field),
    .slice_cfg_req_wdata (slice_cfg_req_wdata),
    .slice_cfg_rsp_valid (slice_cfg_rsp_valid),
    .slice_cfg_rsp_rdata (slice_cfg_rsp_rdata),
    .slice_res_valid     (slice_res_valid),
    .slice_res_kind      (slice_res_kind),
    .slice_res_tag       (slice_res_tag),
    .slice_res_decision  (slice_res_decision),
    .slice_res_reason    (slice_res_reason),
    .slice_res_status    (slice_res_status),
    .slice_res_key       (slice_res_key),
    .slice_res_side      (slice_res_side),
    .slice_res_qty       (slice_res_qty),
    .slice_dsp_credit    (slice_dsp_credit),
    .slice_fil_credit    (slice_fil_credit),
    .slice_busy          (slice_busy),
    .slice_clear_done    (slice_clear_done),
    .cfg_rsp_valid       (band_cfg_rsp_valid),
    .cfg_rsp_rdata       (band_cfg_rsp_rdata),
    .res_valid           (band_res_valid),
    .res_kind            (band_res_kind),
    .res_tag             (band_res_tag),
    .res_decision        (band_res_decision),
    .res_reason          (band_res_reason),
    .res_status          (band_res_status),
    .res_key             (band_res_key),
    .res_side            (band_res_side),
    .res_qty             (band_res_qty),
    .dsp_credit          (band_dsp_credit),
    .fil_credit          (band_fil_credit),
    .clear_done          (band_clear_done)
  );

  // RISK SLICES
  risk_slice u_slice0 (
    .dsp_valid     (slice_dsp_valid[0]),
    .dsp_row       (slice_dsp_row[0]),
    .dsp_bank      (slice_dsp_bank[0]),
    .dsp_payload   (slice_dsp_payload[0]),
    .dsp_tag       (slice_dsp_tag[0]),
    .fil_valid     (slice_fil_valid[0]),
    .fil_row       (slice_fil_row[0]),
    .fil_bank      (slice_fil_bank[0]),
    .fil_payload   (slice_fil_payload[0]),
    .cfg_req_valid (slice_cfg_req_valid[0]),
    .cfg_req_write (slice_cfg_req_write[0]),
    .cfg_req_row   (slice_cfg_req_row[0]),
    .cfg_req_bank  (slice_cfg_req_bank[0]),
    .cfg_req_field (slice_cfg_req_field[0]),
    .cfg_req_wdata (slice_cfg_req_wdata[0]),
    .cfg_rsp_valid (slice_cfg_rsp_valid[0]),
    .cfg_rsp_rdata (slice_cfg_rsp_rdata[0]),
    .res_valid     (slice_res_valid[0]),
    .res_kind      (slice_res_kind[0]),
    .res_tag       (slice_res_tag[0]),
    .res_decision  (slice_res_decision[0]),
    .res_reason    (slice_res_reason[0]),
    .res_status    (slice_res_status[0]),
    .res_key       (slice_res_key[0]),
    .res_side      (slice_res_side[0]),
    .res_qty       (slice_res_qty[0]),
    .dsp_credit    (slice_dsp_credit[0]),
    .fil_credit    (slice_fil_credit[0]),
    .busy          (slice_busy[0]),
    .clear_done    (slice_clear_done[0]),
    .clk           (slice_clk[0]),
    .rst_n         (slice_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[0]),
    .scan_out      (slice_scan_out[0])
  );

  risk_slice u_slice1 (
    .dsp_valid     (slice_dsp_valid[1]),
    .dsp_row       (slice_dsp_row[1]),
    .dsp_bank      (slice_dsp_bank[1]),
    .dsp_payload   (slice_dsp_payload[1]),
    .dsp_tag       (slice_dsp_tag[1]),
    .fil_valid     (slice_fil_valid[1]),
    .fil_row       (slice_fil_row[1]),
    .fil_bank      (slice_fil_bank[1]),
    .fil_payload   (slice_fil_payload[1]),
    .cfg_req_valid (slice_cfg_req_valid[1]),
    .cfg_req_write (slice_cfg_req_write[1]),
    .cfg_req_row   (slice_cfg_req_row[1]),
    .cfg_req_bank  (slice_cfg_req_bank[1]),
    .cfg_req_field (slice_cfg_req_field[1]),
    .cfg_req_wdata (slice_cfg_req_wdata[1]),
    .cfg_rsp_valid (slice_cfg_rsp_valid[1]),
    .cfg_rsp_rdata (slice_cfg_rsp_rdata[1]),
    .res_valid     (slice_res_valid[1]),
    .res_kind      (slice_res_kind[1]),
    .res_tag       (slice_res_tag[1]),
    .res_decision  (slice_res_decision[1]),
    .res_reason    (slice_res_reason[1]),
    .res_status    (slice_res_status[1]),
    .res_key       (slice_res_key[1]),
    .res_side      (slice_res_side[1]),
    .res_qty       (slice_res_qty[1]),
    .dsp_credit    (slice_dsp_credit[1]),
    .fil_credit    (slice_fil_credit[1]),
    .busy          (slice_busy[1]),
    .clear_done    (slice_clear_done[1]),
    .clk           (slice_clk[1]),
    .rst_n         (slice_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[1]),
    .scan_out      (slice_scan_out[1])
  );

  risk_slice u_slice2 (
    .dsp_valid     (slice_dsp_valid[2]),
    .dsp_row       (slice_dsp_row[2]),
    .dsp_bank      (slice_dsp_bank[2]),
    .dsp_payload   (slice_dsp_payload[2]),
    .dsp_tag       (slice_dsp_tag[2]),
    .fil_valid     (slice_fil_valid[2]),
    .fil_row       (slice_fil_row[2]),
    .fil_bank      (slice_fil_bank[2]),
    .fil_payload   (slice_fil_payload[2]),
    .cfg_req_valid (slice_cfg_req_valid[2]),
    .cfg_req_write (slice_cfg_req_write[2]),
    .cfg_req_row   (slice_cfg_req_row[2]),
    .cfg_req_bank  (slice_cfg_req_bank[2]),
    .cfg_req_field (slice_cfg_req_field[2]),
    .cfg_req_wdata (slice_cfg_req_wdata[2]),
    .cfg_rsp_valid (slice_cfg_rsp_valid[2]),
    .cfg_rsp_rdata (slice_cfg_rsp_rdata[2]),
    .res_valid     (slice_res_valid[2]),
    .res_kind      (slice_res_kind[2]),
    .res_tag       (slice_res_tag[2]),
    .res_decision  (slice_res_decision[2]),
    .res_reason    (slice_res_reason[2]),
    .res_status    (slice_res_status[2]),
    .res_key       (slice_res_key[2]),
    .res_side      (slice_res_side[2]),
    .res_qty       (slice_res_qty[2]),
    .dsp_credit    (slice_dsp_credit[2]),
    .fil_credit    (slice_fil_credit[2]),
    .busy          (slice_busy[2]),
    .clear_done    (slice_clear_done[2]),
    .clk           (slice_clk[2]),
    .rst_n         (slice_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[2]),
    .scan_out      (slice_scan_out[2])
  );

  risk_slice u_slice3 (
    .dsp_valid     (slice_dsp_valid[3]),
    .dsp_row       (slice_dsp_row[3]),
    .dsp_bank      (slice_dsp_bank[3]),
    .dsp_payload   (slice_dsp_payload[3]),
    .dsp_tag       (slice_dsp_tag[3]),
    .fil_valid     (slice_fil_valid[3]),
    .fil_row       (slice_fil_row[3]),
    .fil_bank      (slice_fil_bank[3]),
    .fil_payload   (slice_fil_payload[3]),
    .cfg_req_valid (slice_cfg_req_valid[3]),
    .cfg_req_write (slice_cfg_req_write[3]),
    .cfg_req_row   (slice_cfg_req_row[3]),
    .cfg_req_bank  (slice_cfg_req_bank[3]),
    .cfg_req_field (slice_cfg_req_field[3]),
    .cfg_req_wdata (slice_cfg_req_wdata[3]),
    .cfg_rsp_valid (slice_cfg_rsp_valid[3]),
    .cfg_rsp_rdata (slice_cfg_rsp_rdata[3]),
    .res_valid     (slice_res_valid[3]),
    .res_kind      (slice_res_kind[3]),
    .res_tag       (slice_res_tag[3]),
    .res_decision  (slice_res_decision[3]),
    .res_reason    (slice_res_reason[3]),
    .res_status    (slice_res_status[3]),
    .res_key       (slice_res_key[3]),
    .res_side      (slice_res_side[3]),
    .res_qty       (slice_res_qty[3]),
    .dsp_credit    (slice_dsp_credit[3]),
    .fil_credit    (slice_fil_credit[3]),
    .busy          (slice_busy[3]),
    .clear_done    (slice_clear_done[3]),
    .clk           (slice_clk[3]),
    .rst_n         (slice_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[3]),
    .scan_out      (slice_scan_out[3])
  );

  // SCAN
  always_comb begin
    scan_out[TOP_CHAINS-1:0] = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_scan_in[slice] = scan_in[TOP_CHAINS + slice * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS];
      scan_out[TOP_CHAINS + slice * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS] = slice_scan_out[slice];
    end
  end

  // ASSEMBLY RING
  logic         drain_read_valid;
  logic [8:0]   drain_read_row;
  logic [8:0]   drain_read_start;
  logic         drain_read_last;
  logic         drain_read_space;
  logic         ring_read_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] ring_read_data;                     // flags and reserved bits are not sent
  // verilator lint_on UNUSEDSIGNAL

  mqr_ring u_ring (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .scan_en         (scan_en),
    .write_valid     (event_leg),
    .write_row       (dsp_tag[8:0]),
    .write_beat      (dsp_beat),
    .queue_ok        (ring_queue_ok),
    .read_valid      (drain_read_valid),
    .read_row        (drain_read_row),
    .read_data_valid (ring_read_valid),
    .read_data       (ring_read_data)
  );

  // PACKER
  logic       header_valid;
  logic       header_take;
  logic [8:0] header_survivors;
  logic [8:0] header_legs;
  logic [7:0] header_sequence;
  logic [3:0] header_entry;
  logic       frame_done;
  logic [3:0] frame_entry;

  mqr_packer u_packer (
    .clk                  (clk),
    .rst_n                (main_rst_n),
    .scan_en              (scan_en),
    .event_leg            (event_leg),
    .event_open           (event_open),
    .event_last           (event_last),
    .event_close_previous (event_close_previous),
    .event_entry          (event_entry),
    .event_row            (dsp_tag[8:0]),
    .res_valid            (band_res_valid),
    .res_kind             (band_res_kind),
    .res_tag              (band_res_tag),
    .res_decision         (band_res_decision),
    .entry_valid          (entry_valid),
    .entries_released     (entries_released),
    .rows_free_valid      (rows_free_valid),
    .rows_free_count      (rows_free_count),
    .header_valid         (header_valid),
    .header_take          (header_take),
    .header_survivors     (header_survivors),
    .header_legs          (header_legs),
    .header_sequence      (header_sequence),
    .header_entry         (header_entry),
    .frame_done           (frame_done),
    .frame_entry          (frame_entry),
    .read_space           (drain_read_space),
    .read_valid           (drain_read_valid),
    .read_row             (drain_read_row),
    .read_start_row       (drain_read_start),
    .read_last            (drain_read_last)
  );

  mqr_egress u_egress (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .scan_en          (scan_en),
    .header_valid     (header_valid),
    .header_take      (header_take),
    .header_survivors (header_survivors),
    .header_legs      (header_legs),
    .header_sequence  (header_sequence),
    .header_entry     (header_entry),
    .read_valid       (drain_read_valid),
    .read_row         (drain_read_row),
    .read_start_row   (drain_read_start),
    .read_last        (drain_read_last),
    .read_space       (drain_read_space),
    .read_data_valid  (ring_read_valid),
    .read_leg         ({ring_read_data[127:16], ring_read_data[10:0]}),
    .frame_done       (frame_done),
    .frame_entry      (frame_entry),
    .mac_valid        (mac_valid),
    .mac_ready        (mac_ready),
    .mac_data         (mac_data),
    .mac_sop          (mac_sop),
    .mac_eop          (mac_eop)
  );

  // REJECT MERGE
  mqr_reject_merge u_reject_merge (
    .clk                  (clk),
    .rst_n                (main_rst_n),
    .scan_en              (scan_en),
    .res_valid            (band_res_valid),
    .res_kind             (band_res_kind),
    .res_tag              (band_res_tag),
    .res_reason           (band_res_reason),
    .res_status           (band_res_status),
    .res_key              (band_res_key),
    .res_side             (band_res_side),
    .res_qty              (band_res_qty),
    .over_length_valid    (over_length_valid),
    .over_length_key      (over_length_key),
    .over_length_sequence (over_length_sequence),
    .over_length_index    (over_length_index),
    .over_length_halted   (over_length_halted),
    .over_length_ok       (over_length_ok),
    .slot_release         (slot_release),
    .rej_valid            (rej_valid),
    .rej_ready            (rej_ready),
    .rej_data             (rej_data)
  );

endmodule
