module mpc_config_transfer #(parameter int WIDTH = 1) (
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic update,
  input  logic [WIDTH-1:0] ring_value,
  output logic ring_configured,
  input  logic clk_target,
  input  logic rst_handshake_n,
  input  logic rst_target_n,
  output logic target_configured,
  output logic [WIDTH-1:0] target_value
);

  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic listening;
  logic listening_seen;
  logic pending;
  logic start;
  logic [WIDTH-1:0] hold;

  // ring side
  mpc_sync #(.WIDTH(3)) return_sync (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .d({listening, target_configured, acknowledge}),
    .q({listening_seen, ring_configured, acknowledge_seen})
  );

  // a target that lost its configuration in a reset asks again by staying
  // unconfigured, and nothing is sent until it listens after its release
  assign start = (request == acknowledge_seen) && listening_seen && (pending || !ring_configured);

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (start) begin
        request <= !request;
      end
      if (update) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (start) begin
      hold <= ring_value;
    end
  end

  // target side
  mpc_sync request_sync (
    .clk(clk_target),
    .rst_n(rst_handshake_n),
    .d(request),
    .q(request_seen)
  );

  // Every toggle is answered, in reset too, but one is taken only once the
  // target listens. A toggle sent before the release can still come out of the
  // synchroniser three cycles after it, so listening starts four cycles after the
  // release and the domain never takes a value from before it.
  logic [2:0] settle;

  always_ff @(posedge clk_target) begin
    if (!rst_handshake_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge clk_target) begin
    if (!rst_target_n) begin
      settle <= 3'b000;
      listening <= 1'b0;
      target_configured <= 1'b0;
      target_value <= '0;
    end else begin
      settle <= {settle[1:0], 1'b1};
      listening <= settle[2];
      if (listening && request_seen != acknowledge) begin
        target_configured <= 1'b1;
        target_value <= hold;
      end
    end
  end

endmodule
