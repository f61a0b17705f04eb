// Reject merge: per-slice status FIFOs, the over-length FIFO and the status word register.
module mqr_reject_merge
  import mqr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // DECISIONS FROM THE BAND
  input  logic [SLICES-1:0]             res_valid,
  input  logic [SLICES-1:0]             res_kind,
  input  logic [SLICES-1:0][TAG_W-1:0]  res_tag,
  input  logic [SLICES-1:0][2:0]        res_reason,
  input  logic [SLICES-1:0]             res_status,
  input  logic [SLICES-1:0][ROW_W:0]    res_key,
  input  logic [SLICES-1:0]             res_side,
  input  logic [SLICES-1:0][SIZE_W-1:0] res_qty,

  // OVER-LENGTH LEGS
  input  logic                          over_length_valid,
  input  logic [KEY_W-1:0]              over_length_key,
  input  logic [7:0]                    over_length_sequence,
  input  logic [7:0]                    over_length_index,
  input  logic                          over_length_halted,
  output logic                          over_length_ok,

  // STATUS SLOTS RELEASED
  output logic [SLICES-1:0][1:0]        slot_release,

  // STATUS WORDS
  output logic                          rej_valid,
  input  logic                          rej_ready,
  output logic [63:0]                   rej_data
);

  localparam int SOURCES = SLICES + 1;
  localparam int OVER_SOURCE = SLICES;
  localparam int ENTRY_W = 35;            // kind, key 9, side, quantity or reason and tag
  localparam int OVER_DEPTH = 2;
  localparam int OVER_W = KEY_W + 17;    // halted, key, sequence, index
  localparam int SLOT_COUNT_W = $clog2(STATUS_SLOTS + 1);

  // CLOCK GATE
  // The merge runs while a word arrives or any FIFO or the output holds one.
  logic                                 gated_clk;
  logic                                 gate_enable;
  logic [SLICES-1:0][SLOT_COUNT_W-1:0]  fifo_count;
  logic [1:0]                           over_count;

  always_comb begin
    gate_enable = !rst_n || (|res_valid) || over_length_valid || (over_count != '0) || rej_valid;
    for (int slice = 0; slice < SLICES; slice++) begin
      gate_enable = gate_enable || (fifo_count[slice] != '0);
    end
  end

  mqr_icg u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // COMPACT ENTRIES
  logic [SLICES-1:0]                    band_status;
  logic [SLICES-1:0][ENTRY_W-1:0]       band_entry;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      band_status[slice] = res_valid[slice] && res_status[slice];
      if (res_kind[slice]) begin
        band_entry[slice] = {1'b1, res_key[slice], res_side[slice], res_qty[slice]};
      end else begin
        band_entry[slice] = {1'b0, res_key[slice], 1'b0, 5'd0, res_reason[slice], res_tag[slice][24:9]};
      end
    end
  end

  // SLICE FIFOS
  logic [SLICES-1:0]                    fifo_push;
  logic [SLICES-1:0]                    fifo_pop;
  logic [SLICES-1:0][ENTRY_W-1:0]       fifo_head;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice_fifo
    mqr_fifo #(
      .WIDTH (ENTRY_W),
      .DEPTH (STATUS_SLOTS)
    ) u_fifo (
      .clk       (gated_clk),
      .rst_n     (rst_n),
      .push      (fifo_push[slice]),
      .push_data (band_entry[slice]),
      .pop       (fifo_pop[slice]),
      .head_data (fifo_head[slice]),
      .count     (fifo_count[slice])
    );
  end

  // OVER-LENGTH AND HALTED LEGS
  logic                                 over_pop;
  logic [OVER_W-1:0]                    over_head;

  mqr_fifo #(
    .WIDTH (OVER_W),
    .DEPTH (OVER_DEPTH)
  ) u_over_length_fifo (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .push      (over_length_valid),
    .push_data ({over_length_halted, over_length_key, over_length_sequence, over_length_index}),
    .pop       (over_pop),
    .head_data (over_head),
    .count     (over_count)
  );

  // The dispatcher's event register pushes one edge after admission.
  assign over_length_ok = (over_count + 2'(over_length_valid)) < 2'(OVER_DEPTH);

  // CANDIDATES
  // An empty slice FIFO passes the band's word straight to the output
  // register, so that a lone reject leaves one edge after the band.
  logic [SOURCES-1:0]                   request;
  logic [SLICES-1:0][ENTRY_W-1:0]       candidate;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      request[slice] = (fifo_count[slice] != '0) || band_status[slice];
      candidate[slice] = (fifo_count[slice] != '0) ? fifo_head[slice] : band_entry[slice];
    end
    request[OVER_SOURCE] = over_count != '0;
  end

  // ROUND-ROBIN PICK
  logic [2:0] last_grant;
  logic [2:0] grant;
  logic       grant_valid;
  logic       load;

  always_comb begin
    grant = '0;
    grant_valid = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      if (!grant_valid && request[source] && (3'(source) > last_grant)) begin
        grant = 3'(source);
        grant_valid = 1'b1;
      end
    end
    for (int source = 0; source < SOURCES; source++) begin
      if (!grant_valid && request[source]) begin
        grant = 3'(source);
        grant_valid = 1'b1;
      end
    end
  end

  assign load = grant_valid && (!rej_valid || rej_ready);

  // FIFO CONTROL
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      fifo_pop[slice] = load && (grant == 3'(slice)) && (fifo_count[slice] != '0);
      fifo_push[slice] = band_status[slice] && !(load && (grant == 3'(slice)) && (fifo_count[slice] == '0));
    end
    over_pop = load && (grant == 3'(OVER_SOURCE));
  end

  // STATUS WORD REGISTER
  logic [2:0]        rej_source;
  logic [1:0]        word_type;
  logic [2:0]        word_reason;
  logic              word_side;
  logic [KEY_W-1:0]  word_key;
  logic [7:0]        word_sequence;
  logic [7:0]        word_index;
  logic [SIZE_W-1:0] word_qty;
  logic [ENTRY_W-1:0] picked;

  assign picked = candidate[grant[1:0]];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      rej_valid <= 1'b0;
      last_grant <= 3'(OVER_SOURCE);
    end else if (!rej_valid || rej_ready) begin
      rej_valid <= grant_valid;
      if (grant_valid) begin
        last_grant <= grant;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      rej_source <= grant;
      if (grant == 3'(OVER_SOURCE)) begin
        word_type <= over_head[OVER_W-1] ? STS_HALTED : STS_OVER_LENGTH;
        word_reason <= over_head[OVER_W-1] ? 3'd0 : RSN_OVER_LENGTH;
        word_side <= 1'b0;
        word_key <= over_head[KEY_W+15:16];
        word_sequence <= over_head[15:8];
        word_index <= over_head[7:0];
        word_qty <= '0;
      end else if (picked[34]) begin
        word_type <= STS_OVERFILL;
        word_reason <= '0;
        word_side <= picked[24];
        word_key <= {picked[33:25], grant[1:0]};
        word_sequence <= '0;
        word_index <= '0;
        word_qty <= picked[23:0];
      end else begin
        word_type <= STS_REJECT;
        word_reason <= picked[18:16];
        word_side <= 1'b0;
        word_key <= {picked[33:25], grant[1:0]};
        word_sequence <= picked[15:8];
        word_index <= picked[7:0];
        word_qty <= '0;
      end
    end
  end

  assign rej_data = {word_type, word_reason, word_side, word_key, word_sequence, word_index, 7'd0, word_qty};

  // SLOT RELEASE
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slot_release[slice] = 2'(res_valid[slice] && !res_status[slice])
                         + 2'(rej_valid && rej_ready && (rej_source == 3'(slice)));
    end
  end

endmodule
