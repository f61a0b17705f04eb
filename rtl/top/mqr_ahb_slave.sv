// AHB-Lite slave for the record map, STATUS and CONTROL, and the fab_clk side of the record handshake.
module mqr_ahb_slave (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        HSEL,
  input  logic [16:0] HADDR,
  input  logic [1:0]  HTRANS,
  input  logic        HWRITE,
  input  logic [2:0]  HSIZE,
  input  logic [31:0] HWDATA,
  input  logic        HREADY,
  output logic        HREADYOUT,
  output logic [31:0] HRDATA,
  output logic        HRESP,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [10:0] cfg_key,
  output logic [2:0]  cfg_field,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_error,
  input  logic        records_ready,
  output logic        control_halt,    // HALT of CONTROL
  input  logic        main_halt        // the main domain's copy of HALT
);

  import mqr_pkg::*;

  typedef enum logic [1:0] {
    IDLE,     // no record access in its data phase
    PENDING,  // record access taken, request not yet raised
    WAITING,  // request raised, waiting for the acknowledge
    ERROR     // first cycle of an ERROR response
  } state_t;

  state_t state;

  // BUS INPUTS HELD UNTIL THE RESET IS KNOWN
  // fab_rst_n reaches this block through a two-flop synchronizer, so a fall
  // of the pin before edge k shows here at edge k+2. Bus inputs sampled at
  // edge k therefore act no earlier than edge k+2: a record access raises its
  // request two edges after its write data is taken, and a CONTROL write of
  // 0 clears HALT two edges after its data phase. A reset seen by then stops
  // both, whatever the master drove after the pin fell. A write of 1 sets
  // what the reset sets, so it needs no wait.
  logic [1:0]  access_age;                // edges since the write data was taken, up to 2
  logic [31:0] access_wdata;              // HWDATA of the pending access
  logic [1:0]  clear_wait;                // CONTROL writes of 0 taken one and two edges ago

  logic ack_sync;
  logic ready_sync;
  logic halted_sync;

  logic take;
  logic word_access;
  logic status_address;
  logic record_ok;
  logic status_ok;
  logic control_address;
  logic control_ok;
  logic control_write;                // address phase of a CONTROL write
  logic control_value;

  logic        access_write;  // address phase of the pending access
  logic [10:0] access_key;
  logic [2:0]  access_field;

  // SYNCHRONIZERS
  // None of these synchronizers is reset by fab_rst_n. They keep following
  // the main side through a fab reset, so that the first access after
  // release sees the true READY, HALTED and acknowledge levels.
  mqr_sync u_ack_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (cfg_ack),
    .q     (ack_sync)
  );

  mqr_sync u_ready_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (records_ready),
    .q     (ready_sync)
  );

  mqr_sync u_halted_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (main_halt),
    .q     (halted_sync)
  );

  // ADDRESS DECODE
  assign take = HSEL && HREADY && (HTRANS == 2'b10 || HTRANS == 2'b11);
  assign word_access = (HSIZE == 3'd2) && (HADDR[1:0] == 2'd0);
  assign status_address = (HADDR == 17'h10000);
  assign record_ok = !HADDR[16] && word_access && ready_sync && !(HWRITE && (HADDR[4:2] == FLD_WORKING_BID || HADDR[4:2] == FLD_WORKING_ASK));
  assign status_ok = status_address && word_access && !HWRITE;
  assign control_address = (HADDR == 17'h10004);
  assign control_ok = control_address && word_access;

  // TRANSFER CONTROL
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      state <= IDLE;
      HREADYOUT <= 1'b1;
      HRESP <= 1'b0;
      HRDATA <= '0;
      cfg_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          HREADYOUT <= 1'b1;
          HRESP <= 1'b0;
          if (take) begin
            if (record_ok) begin
              state <= PENDING;
              HREADYOUT <= 1'b0;
            end else if (status_ok) begin
              HRDATA <= {30'd0, halted_sync, ready_sync};
            end else if (control_ok) begin
              HRDATA <= {31'd0, control_value};
            end else begin
              state <= ERROR;
              HREADYOUT <= 1'b0;
              HRESP <= 1'b1;
            end
          end
        end

        PENDING: begin
          if (!ready_sync) begin
            state <= ERROR;
            HRESP <= 1'b1;
          end else if (access_age == 2'd2 && !ack_sync) begin
            state <= WAITING;
            cfg_req <= 1'b1;
          end
        end

        WAITING: begin
          if (ack_sync) begin
            cfg_req <= 1'b0;
            HRDATA <= cfg_rdata;
            if (cfg_error) begin
              state <= ERROR;
              HRESP <= 1'b1;
            end else begin
              state <= IDLE;
              HREADYOUT <= 1'b1;
            end
          end else if (!ready_sync) begin
            state <= ERROR;
            HRESP <= 1'b1;
            cfg_req <= 1'b0;
          end
        end

        ERROR: begin
          state <= IDLE;
          HREADYOUT <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ACCESS AGE
  // The write data of a record access is taken at the first edge of its
  // data phase, which the master holds through the wait states.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      access_age <= '0;
    end else if (state != PENDING) begin
      access_age <= '0;
    end else if (access_age != 2'd2) begin
      access_age <= access_age + 2'd1;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst_n && state == PENDING && access_age == 2'd0) begin
      access_wdata <= HWDATA;
    end
  end

  // CONTROL REGISTER
  // A write of 1 sets HALT at the edge that ends its data phase and cancels
  // any write of 0 still on its way. A write of 0 clears HALT two edges
  // later. A read of CONTROL gets a clear on its way forwarded.
  logic control_set;

  assign control_set = control_write && HWDATA[0];
  assign control_value = control_write ? HWDATA[0]
                       : (clear_wait != '0) ? 1'b0
                       : control_halt;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      control_write <= 1'b0;
      clear_wait <= '0;
      control_halt <= 1'b1;
    end else begin
      control_write <= (state == IDLE) && take && control_ok && HWRITE;
      clear_wait <= {clear_wait[0] && !control_set, control_write && !HWDATA[0]};
      if (control_set) begin
        control_halt <= 1'b1;
      end else if (clear_wait[1]) begin
        control_halt <= 1'b0;
      end
    end
  end

  // REQUEST FIELDS
  // No reset on these. After a fab reset the main side can still be
  // sampling them for the request that was cut off, so they change only
  // on the edge that raises the next request.
  always_ff @(posedge fab_clk) begin
    if (fab_rst_n && state == IDLE && take) begin
      access_write <= HWRITE;
      access_key <= HADDR[15:5];
      access_field <= HADDR[4:2];
    end
    if (fab_rst_n && state == PENDING && ready_sync && access_age == 2'd2 && !ack_sync) begin
      cfg_write <= access_write;
      cfg_key <= access_key;
      cfg_field <= access_field;
      cfg_wdata <= access_wdata;
    end
  end

`ifndef SYNTHESIS
  // ASSERTIONS
  // Checks start after RESET_EDGES edges in reset, because the state and the
  // reset synchronizers ahead of this block are arbitrary until then.
  localparam int RESET_EDGES = 4;  // synchronizer, one past cycle

  logic [2:0] reset_run = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge fab_clk) begin
    if (fab_rst_n === 1'b0) begin
      reset_run <= reset_run + 3'd1;
      if (reset_run == 3'(RESET_EDGES - 1)) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_run <= '0;
    end
  end

  request_after_ack_low : assert property (@(posedge fab_clk) disable iff (!reset_seen || !fab_rst_n)
    !cfg_req && ack_sync |=> !cfg_req);

  fields_stable : assert property (@(posedge fab_clk) disable iff (!reset_seen || !fab_rst_n)
    cfg_req && $past(cfg_req) |-> $stable({cfg_write, cfg_key, cfg_field, cfg_wdata}));

  fields_change_with_request : assert property (@(posedge fab_clk) disable iff (!reset_seen)
    !$stable({cfg_write, cfg_key, cfg_field, cfg_wdata}) |-> $rose(cfg_req));

  error_second_cycle : assert property (@(posedge fab_clk) disable iff (!reset_seen || !fab_rst_n)
    !HREADYOUT && HRESP |=> HREADYOUT && HRESP);

  request_after_data_settled : assert property (@(posedge fab_clk) disable iff (!reset_seen || !fab_rst_n)
    $rose(cfg_req) |-> $past(state == PENDING, 1) && $past(state == PENDING, 2) && $past(state == PENDING, 3));

  error_first_cycle : assert property (@(posedge fab_clk) disable iff (!reset_seen || !fab_rst_n)
    HREADYOUT && HRESP |-> $past(!HREADYOUT && HRESP));
`endif

endmodule
