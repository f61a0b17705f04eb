// Assembly ring: 512 leg rows striped over two buffers by row parity.
module mqr_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // INGRESS WRITES
  input  logic         write_valid,
  input  logic [8:0]   write_row,
  input  logic [127:0] write_beat,
  output logic [1:0]   queue_ok,           // a leg dispatched now can be queued

  // DRAIN READS
  input  logic         read_valid,
  input  logic [8:0]   read_row,
  output logic         read_data_valid,
  output logic [127:0] read_data
);

  localparam int QUEUE_DEPTH = 2;

  logic [1:0]         queue_push;
  logic [1:0]         queue_pop;
  logic [1:0][135:0]  queue_head;
  logic [1:0][1:0]    queue_count;
  logic [1:0]         drain_read;
  logic [1:0]         sram_enable;
  logic [1:0]         sram_write;
  logic [1:0][7:0]    sram_addr;
  logic [1:0][127:0]  sram_rdata;
  logic               read_buffer;

  // PORT ARBITRATION
  // A drain read wins the buffer's port. Admission asks that the queue hold
  // at most one entry after this edge, because the leg dispatched now is
  // pushed one edge later and the port may be taken by a read then.
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      drain_read[buffer] = read_valid && (read_row[0] == 1'(buffer));
      queue_push[buffer] = write_valid && (write_row[0] == 1'(buffer));
      queue_pop[buffer] = !drain_read[buffer] && (queue_count[buffer] != '0);
      sram_enable[buffer] = drain_read[buffer] || queue_pop[buffer];
      sram_write[buffer] = queue_pop[buffer];
      sram_addr[buffer] = drain_read[buffer] ? read_row[8:1] : queue_head[buffer][135:128];
      queue_ok[buffer] = (3'(queue_count[buffer]) + 3'(queue_push[buffer]) - 3'(queue_pop[buffer])) <= 3'd1;
    end
  end

  // QUEUE CLOCK
  // The queues and the read return run while a write, a queued entry or a
  // read is in flight.
  logic queue_clk;
  logic gate_enable;

  assign gate_enable = !rst_n || write_valid || (queue_count[0] != '0) || (queue_count[1] != '0)
                    || read_valid || read_data_valid;

  mqr_icg u_queue_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  // WRITE QUEUES
  mqr_fifo #(
    .WIDTH (136),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue_a (
    .clk       (queue_clk),
    .rst_n     (rst_n),
    .push      (queue_push[0]),
    .push_data ({write_row[8:1], write_beat}),
    .pop       (queue_pop[0]),
    .head_data (queue_head[0]),
    .count     (queue_count[0])
  );

  mqr_fifo #(
    .WIDTH (136),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue_b (
    .clk       (queue_clk),
    .rst_n     (rst_n),
    .push      (queue_push[1]),
    .push_data ({write_row[8:1], write_beat}),
    .pop       (queue_pop[1]),
    .head_data (queue_head[1]),
    .count     (queue_count[1])
  );

  // BUFFERS
  mqr_sram_256x128 u_buffer_a (
    .clk    (clk),
    .enable (sram_enable[0]),
    .write  (sram_write[0]),
    .addr   (sram_addr[0]),
    .wdata  (queue_head[0][127:0]),
    .rdata  (sram_rdata[0])
  );

  mqr_sram_256x128 u_buffer_b (
    .clk    (clk),
    .enable (sram_enable[1]),
    .write  (sram_write[1]),
    .addr   (sram_addr[1]),
    .wdata  (queue_head[1][127:0]),
    .rdata  (sram_rdata[1])
  );

  // READ RETURN
  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_valid;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (read_valid) begin
      read_buffer <= read_row[0];
    end
  end

  assign read_data = read_buffer ? sram_rdata[1] : sram_rdata[0];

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

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_order_check
    read_after_queued_write : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      drain_read[buffer] && (queue_count[buffer] != '0) |-> (queue_head[buffer][135:128] != read_row[8:1]));
  end
`endif

endmodule
