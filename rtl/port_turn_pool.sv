// ----------------------------------------------------------------------------
// port_turn_pool.sv
// Head routing at ingress and turn-pool rewrite at launch
// ----------------------------------------------------------------------------

module port_turn_pool
  import xbar_pkg::*;
(
  input  logic [PORT_BITS-1:0]    port_id,

  // Ingress route
  input  logic [3*POOL_TURNS-1:0] route_pool,
  input  logic [4:0]              route_pointer,
  input  logic                    route_direction,
  output logic [PORT_BITS-1:0]    route_egress,
  output logic                    route_error,

  // Launch rewrite
  input  logic [FLIT_BITS-1:0]    launch_flit,
  output logic [FLIT_BITS-1:0]    rewritten_flit
);

  localparam int POOL_BITS = 3 * POOL_TURNS;

  logic [4:0]           route_slot;
  logic [2:0]           route_turn;
  logic [POOL_BITS-1:0] launch_pool;
  logic [4:0]           launch_pointer;
  logic                 launch_direction;
  logic [4:0]           launch_slot;
  logic [POOL_BITS-1:0] new_pool;
  logic [4:0]           new_pointer;

  // Ingress route
  always_comb begin
    route_slot = route_direction ? route_pointer - 5'd1 : route_pointer;
    if (route_direction) begin
      route_error = (route_pointer == 5'd0) || (route_pointer > 5'(POOL_TURNS));
    end else begin
      route_error = route_pointer >= 5'(POOL_TURNS);
    end
    route_turn = 3'd0;
    for (int j = 0; j < POOL_TURNS; j++) begin
      if (route_slot == 5'(j)) begin
        route_turn = route_pool[3*j +: 3];
      end
    end
    route_egress = port_id + route_turn;
  end

  // Launch rewrite of heads
  // Each turn is replaced by its own negation, so the slot decode selects per
  // turn and no turn multiplexer sits on the launch path.
  always_comb begin
    launch_pool      = launch_flit[POOL_LSB +: POOL_BITS];
    launch_pointer   = launch_flit[POINTER_MSB:POINTER_LSB];
    launch_direction = launch_flit[DIRECTION_BIT];
    launch_slot      = launch_direction ? launch_pointer - 5'd1 : launch_pointer;
    new_pointer      = launch_direction ? launch_pointer - 5'd1 : launch_pointer + 5'd1;
    new_pool         = launch_pool;
    for (int j = 0; j < POOL_TURNS; j++) begin
      if (launch_slot == 5'(j)) begin
        new_pool[3*j +: 3] = 3'd0 - launch_pool[3*j +: 3];
      end
    end
    rewritten_flit = launch_flit;
    if (launch_flit[TYPE_MSB]) begin
      rewritten_flit[POOL_LSB +: POOL_BITS]   = new_pool;
      rewritten_flit[POINTER_MSB:POINTER_LSB] = new_pointer;
    end
  end

endmodule
