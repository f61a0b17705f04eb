// Egress: survivor entry buffer and the MAC output register.
module mqr_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // HEADER
  input  logic         header_valid,
  output logic         header_take,
  input  logic [8:0]   header_survivors,
  input  logic [8:0]   header_legs,
  input  logic [7:0]   header_sequence,
  input  logic [3:0]   header_entry,

  // DRAIN READS
  input  logic         read_valid,
  input  logic [8:0]   read_row,
  input  logic [8:0]   read_start_row,
  input  logic         read_last,
  output logic         read_space,
  input  logic         read_data_valid,
  input  logic [122:0] read_leg,           // leg beat without flags and reserved bits

  // FRAME DONE
  output logic         frame_done,
  output logic [3:0]   frame_entry,

  // MAC
  output logic         mac_valid,
  input  logic         mac_ready,
  output logic [127:0] mac_data,
  output logic         mac_sop,
  output logic         mac_eop
);

  localparam int ENTRY_DEPTH = 2;
  localparam int ENTRY_W = 132;  // last, index 8, key 11, prices 64, sizes 48

  // CLOCK GATE
  // Egress runs from a header or a read until its frame has left.
  logic                             gated_clk;
  logic                             gate_enable;
  logic                             meta_valid;
  logic [$clog2(ENTRY_DEPTH+1)-1:0] entry_count;
  logic [1:0]                       beat_busy;

  assign gate_enable = !rst_n || header_valid || read_valid || meta_valid || read_data_valid
                    || (entry_count != '0) || (beat_busy != '0) || mac_valid;

  mqr_icg u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // READ METADATA ALIGNED WITH THE DATA
  logic [7:0] meta_index;
  logic       meta_last;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      meta_valid <= 1'b0;
    end else begin
      meta_valid <= read_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_valid) begin
      meta_index <= 8'(read_row - read_start_row);
      meta_last <= read_last;
    end
  end

  // ENTRY BUFFER
  logic                          entry_push;
  logic [ENTRY_W-1:0]            entry_in;
  logic                          entry_pop;
  logic [ENTRY_W-1:0]            entry_head;

  assign entry_push = read_data_valid;
  assign entry_in = {meta_last, meta_index, read_leg[10:0], read_leg[122:11]};

  mqr_fifo #(
    .WIDTH (ENTRY_W),
    .DEPTH (ENTRY_DEPTH)
  ) u_entries (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .push      (entry_push),
    .push_data (entry_in),
    .pop       (entry_pop),
    .head_data (entry_head),
    .count     (entry_count)
  );

  // Reads in flight hold their place in the buffer.
  assign read_space = (3'(entry_count) + 3'(read_valid) + 3'(meta_valid)) < 3'(ENTRY_DEPTH);

  // ENTRY FIELDS
  logic        head_last;
  logic [7:0]  head_index;
  logic [10:0] head_key;
  logic [31:0] head_bid_price;
  logic [31:0] head_ask_price;
  logic [23:0] head_bid_size;
  logic [23:0] head_ask_size;

  assign {head_last, head_index, head_key, head_bid_price, head_ask_price, head_bid_size, head_ask_size} = entry_head;

  // BEAT SEQUENCE
  typedef enum logic [1:0] {
    BEAT_IDLE,
    BEAT_HEADER_1,
    BEAT_ENTRY_0,
    BEAT_ENTRY_1
  } beat_state_t;

  beat_state_t beat_state;
  beat_state_t next_state;

  assign beat_busy = beat_state;
  logic        advance;
  logic        next_valid;
  logic        next_sop;
  logic        next_eop;
  logic        next_header;
  logic        next_pop;
  logic [127:0] next_data;
  logic [23:0] pending_ask_size;
  logic        pending_last;

  // NEXT BEAT
  // The next beat is chosen without mac_ready, which then only enables the
  // output register, because mac_ready arrives late in the cycle.
  always_comb begin
    next_state = beat_state;
    next_valid = 1'b0;
    next_sop = 1'b0;
    next_eop = 1'b0;
    next_header = 1'b0;
    next_pop = 1'b0;
    next_data = {8'd0, pending_ask_size, 96'd0};
    case (beat_state)
      BEAT_IDLE: begin
        next_data = {2'd0, header_survivors + 9'd1, 5'd0, 7'd0, header_survivors, header_sequence, 7'd0, header_legs, 72'd0};
        if (header_valid) begin
          next_valid = 1'b1;
          next_sop = 1'b1;
          next_header = 1'b1;
          next_state = BEAT_HEADER_1;
        end
      end
      BEAT_HEADER_1: begin
        next_data = '0;
        next_valid = 1'b1;
        next_state = BEAT_ENTRY_0;
      end
      BEAT_ENTRY_0: begin
        next_data = {5'd0, head_key, 8'd0, head_index, head_bid_price, head_ask_price, 8'd0, head_bid_size};
        if (entry_count != '0) begin
          next_valid = 1'b1;
          next_pop = 1'b1;
          next_state = BEAT_ENTRY_1;
        end
      end
      BEAT_ENTRY_1: begin
        next_valid = 1'b1;
        next_eop = pending_last;
        next_state = pending_last ? BEAT_IDLE : BEAT_ENTRY_0;
      end
    endcase
  end

  assign advance = !mac_valid || mac_ready;
  assign header_take = advance && next_header;
  assign entry_pop = advance && next_pop;
  assign frame_done = mac_valid && mac_ready && mac_eop;

  // OUTPUT REGISTER
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      beat_state <= BEAT_IDLE;
      mac_valid <= 1'b0;
      mac_sop <= 1'b0;
      mac_eop <= 1'b0;
    end else if (advance) begin
      beat_state <= next_state;
      mac_valid <= next_valid;
      mac_sop <= next_sop;
      mac_eop <= next_eop;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      mac_data <= next_data;
    end
    if (header_take) begin
      frame_entry <= header_entry;
    end
    if (entry_pop) begin
      pending_ask_size <= head_ask_size;
      pending_last <= head_last;
    end
  end

endmodule
