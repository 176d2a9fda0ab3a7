// Collide lane
module lbm_collide_lane
  import lbm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic                   cell_valid,
  input  logic                   cell_solid,
  input  logic [RECORD_BITS-1:0] cell_pulled,
  input  logic [15:0]            cfg_omega_plus,
  input  logic [15:0]            cfg_omega_minus,
  output logic                   record_valid,
  output logic [RECORD_BITS-1:0] record_data
);

  localparam int LATENCY = 15;
  localparam int AXIS_PAIRS = 3;

  // Track each cell through its cycles, stage_q[k] is high k cycles after cell_valid
  logic [LATENCY:1]   stage_q;
  logic [LATENCY-1:1] solid_q;

  // Drop cells left by an aborted sweep
  // A sweep that ends in error can close the root gate on cells in flight,
  // and the next sweep's start clears the quarter's cell count.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[LATENCY-1:1], cell_valid};
    end
  end

  always_ff @(posedge clk) begin
    solid_q <= {solid_q[LATENCY-2:1], cell_solid};
  end

  assign record_valid = stage_q[LATENCY];

  // Capture the cell
  logic [RECORD_BITS-1:0] pulled_q;

  always_ff @(posedge clk) begin
    if (cell_valid) begin
      pulled_q <= cell_pulled;
    end
  end

  // Compute moments and equilibrium terms once per cell
  logic signed [20:0] rho;
  logic signed [15:0] velocity [3];
  logic signed [13:0] cu_term [PAIRS];
  logic [13:0]        cu_square_term [PAIRS];
  logic signed [16:0] rho_axis;
  logic signed [15:0] rho_diagonal;
  logic signed [18:0] rho_rest;
  logic [11:0]        usq_axis;
  logic [11:0]        usq_diagonal;
  logic signed [15:0] velocity_rest;

  lbm_lane_moments u_moments (
    .clk     (clk),
    .pulled  (pulled_q),
    .rho     (rho),
    .velocity(velocity)
  );

  lbm_lane_equilibrium u_equilibrium (
    .clk           (clk),
    .slot          (stage_q[7:3]),
    .rho           (rho),
    .velocity      (velocity),
    .cu_term       (cu_term),
    .cu_square_term(cu_square_term),
    .rho_axis      (rho_axis),
    .rho_diagonal  (rho_diagonal),
    .rho_rest      (rho_rest),
    .usq_axis      (usq_axis),
    .usq_diagonal  (usq_diagonal),
    .velocity_rest (velocity_rest)
  );

  // Feed each unit nm then np of its first pair in cycles 6 and 7, and of its
  // second pair in cycles 8 and 9, the usq terms one cycle later. The last unit's
  // second pair is the rest value, with rho_rest as its rho term and velocity_rest
  // as its usq term.
  // Decode the unit selects a cycle ahead, from the previous stages
  logic next_symmetric;
  logic next_second_pair;
  logic symmetric;
  logic second_pair;
  logic usq_symmetric;
  logic usq_second_pair;

  assign next_symmetric = stage_q[6] | stage_q[8];
  assign next_second_pair = stage_q[7] | stage_q[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symmetric <= 1'b0;
      second_pair <= 1'b0;
      usq_symmetric <= 1'b0;
      usq_second_pair <= 1'b0;
    end else begin
      symmetric <= next_symmetric;
      second_pair <= next_second_pair;
      usq_symmetric <= stage_q[7] | stage_q[9];
      usq_second_pair <= stage_q[9];
    end
  end

  logic [15:0] value_first [RELAX_UNITS];
  logic [15:0] value_second [RELAX_UNITS];
  logic [RECORD_BITS-1:0] record_q;

  for (genvar unit = 0; unit < RELAX_UNITS; unit++) begin : g_unit
    localparam int FIRST_PAIR = unit;
    localparam int SECOND_PAIR = unit + RELAX_UNITS;
    localparam bit REST_UNIT = SECOND_PAIR >= PAIRS;
    localparam int OPERAND_BITS = REST_UNIT ? 21 : 19;

    localparam int FIRST_I = 2 * FIRST_PAIR + 1;
    localparam int FIRST_J = 2 * FIRST_PAIR + 2;
    localparam int SECOND_I = REST_UNIT ? 0 : 2 * SECOND_PAIR + 1;
    localparam int SECOND_J = REST_UNIT ? 0 : 2 * SECOND_PAIR + 2;

    logic signed [15:0] first_i_q;
    logic signed [15:0] first_j_q;
    logic signed [15:0] next_i_q;
    logic signed [15:0] next_j_q;
    logic signed [15:0] current_i_q;
    logic signed [15:0] current_j_q;
    logic signed [18:0] first_rho;
    logic signed [18:0] second_rho;
    logic signed [18:0] second_cu;
    logic [12:0]        first_square;
    logic [12:0]        second_square;
    logic signed [15:0] first_usq;
    logic signed [15:0] second_usq;
    logic signed [18:0] rho_term;
    logic [12:0]        square_term;
    logic signed [15:0] usq_term;

    // Hold the pulled values of both pairs from cycle 5 to 8 and present each pair
    // to the unit in its two cycles, p_j inverted for nm
    always_ff @(posedge clk) begin
      if (stage_q[4]) begin
        first_i_q <= signed'(pulled_q[VALUE_BITS*FIRST_I+:VALUE_BITS]);
        first_j_q <= signed'(pulled_q[VALUE_BITS*FIRST_J+:VALUE_BITS]);
        next_i_q <= signed'(pulled_q[VALUE_BITS*SECOND_I+:VALUE_BITS]);
        next_j_q <= signed'(pulled_q[VALUE_BITS*SECOND_J+:VALUE_BITS]);
      end
      current_i_q <= next_second_pair ? next_i_q : first_i_q;
      current_j_q <= (next_second_pair ? next_j_q : first_j_q) ^ {16{!next_symmetric}};
    end

    // Select the equilibrium terms of the pair
    // A diagonal pair takes cusq >>> 19, the equilibrium gives cusq >>> 18
    if (FIRST_PAIR < AXIS_PAIRS) begin : g_axis
      assign first_rho = 19'(rho_axis);
      assign first_square = 13'(cu_square_term[FIRST_PAIR]);
      assign first_usq = 16'(usq_axis);
    end else begin : g_diagonal
      assign first_rho = 19'(rho_diagonal);
      assign first_square = 13'(cu_square_term[FIRST_PAIR] >> 1);
      assign first_usq = 16'(usq_diagonal);
    end

    if (REST_UNIT) begin : g_rest
      assign second_rho = rho_rest;
      assign second_cu = '0;
      assign second_square = '0;
      assign second_usq = velocity_rest;
    end else begin : g_pair
      assign second_rho = 19'(rho_diagonal);
      assign second_cu = 19'(cu_term[SECOND_PAIR]);
      assign second_square = 13'(cu_square_term[SECOND_PAIR] >> 1);
      assign second_usq = 16'(usq_diagonal);
    end

    always_comb begin
      if (symmetric) begin
        rho_term = second_pair ? second_rho : first_rho;
        square_term = second_pair ? second_square : first_square;
      end else begin
        rho_term = second_pair ? second_cu : 19'(cu_term[FIRST_PAIR]);
        square_term = '0;
      end
      if (usq_symmetric) begin
        usq_term = usq_second_pair ? second_usq : first_usq;
      end else begin
        usq_term = '0;
      end
    end

    lbm_relax_unit #(
      .OPERAND_BITS(OPERAND_BITS)
    ) u_relax (
      .clk          (clk),
      .omega_plus   (cfg_omega_plus),
      .omega_minus  (cfg_omega_minus),
      .symmetric    (symmetric),
      .pulled_first (current_i_q),
      .pulled_second(current_j_q),
      .rho_term     (rho_term),
      .square_term  (square_term),
      .usq_term     (usq_term),
      .value_first  (value_first[unit]),
      .value_second (value_second[unit])
    );

    // Write the new values of the first pair in cycle 12 and of the second in cycle 14
    always_ff @(posedge clk) begin
      if (stage_q[12]) begin
        record_q[VALUE_BITS*FIRST_I+:VALUE_BITS] <= solid_q[12] ? SOLID_CODE : value_first[unit];
        record_q[VALUE_BITS*FIRST_J+:VALUE_BITS] <= solid_q[12] ? SOLID_CODE : value_second[unit];
      end
      if (stage_q[14]) begin
        record_q[VALUE_BITS*SECOND_I+:VALUE_BITS] <= solid_q[14] ? SOLID_CODE : value_first[unit];
      end
      if (stage_q[14] && !REST_UNIT) begin
        record_q[VALUE_BITS*SECOND_J+:VALUE_BITS] <= solid_q[14] ? SOLID_CODE : value_second[unit];
      end
    end
  end

  assign record_data = record_q;

endmodule
