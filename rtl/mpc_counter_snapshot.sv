module mpc_counter_snapshot #(parameter int WIDTH = 32) (
  input  logic clk_source,
  input  logic rst_source_n,
  input  logic rst_handshake_n,
  input  logic [WIDTH-1:0] source_value,
  input  logic clk_ring,
  input  logic rst_ring_n,
  output logic [WIDTH-1:0] ring_value
);

  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic [WIDTH-1:0] hold;
  logic loaded;

  // source side
  mpc_sync request_sync (
    .clk(clk_source),
    .rst_n(rst_handshake_n),
    .d(request),
    .q(request_seen)
  );

  // only a ring reset stops the handshake, so a reset of the counting domain leaves it answering with the last snapshot
  always_ff @(posedge clk_source) begin
    if (!rst_handshake_n) begin
      acknowledge <= 1'b0;
    end else if (request_seen != acknowledge) begin
      acknowledge <= request_seen;
    end
  end

  // the holding register changes only when it answers, and not while its domain is in reset
  // the first answer after a ring reset loads it all the same, with the cleared counters, so no read returns an unset copy
  always_ff @(posedge clk_source) begin
    if (!rst_handshake_n) begin
      loaded <= 1'b0;
    end else if (request_seen != acknowledge && (rst_source_n || !loaded)) begin
      loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk_source) begin
    if (rst_handshake_n && request_seen != acknowledge && (rst_source_n || !loaded)) begin
      hold <= source_value;
    end
  end

  // ring side, requesting the next snapshot as soon as one lands
  mpc_sync acknowledge_sync (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // the first request goes out with the reset, so the copy waits for an answer
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      request <= 1'b1;
      ring_value <= '0;
    end else if (acknowledge_seen == request) begin
      request <= !request;
      ring_value <= hold;
    end
  end

endmodule
