// Relay value queue
module lbm_halo_relay_fifo #(
  parameter int DEPTH = 2
) (
  input  logic        clk,
  input  logic        clear,
  input  logic        push,
  input  logic [15:0] push_value,
  input  logic        pop,
  output logic        head_valid,
  output logic [15:0] head_value
);

  logic [15:0] entry [DEPTH];
  logic [1:0]  count;
  logic        take;

  assign head_valid = count != 2'd0;
  assign head_value = entry[0];
  assign take = pop && head_valid;

  // Keep the values in arrival order
  always_ff @(posedge clk) begin
    if (clear) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'(push) - 2'(take);
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < DEPTH; n++) begin
      if (take && n + 1 < DEPTH) begin
        entry[n] <= entry[n + 1];
      end
      if (push && 32'(count) - 32'(take) == n) begin
        entry[n] <= push_value;
      end
    end
  end

  // A value beyond the depth means the source ran further ahead than its credits allow
  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (!(push && 32'(count) == DEPTH && !take));
    end
  end

endmodule
