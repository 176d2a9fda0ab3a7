// Neighbour tile model for the halo unit test
module lbm_halo_unit_neighbor #(
  parameter int SIDE = 0
) (
  input  logic        clk,
  input  logic        tile_tx_valid,
  input  logic [63:0] tile_tx_data,
  output logic [1:0]  tile_tx_credit,
  output logic        tile_tx_ready,
  output logic        tile_rx_valid,
  output logic [63:0] tile_rx_data,
  input  logic [1:0]  tile_rx_credit,
  input  logic        tile_rx_ready
);

  localparam int MAX_FLITS = 42 * 8;
  localparam int CELL_POOL = (SIDE == 1 || SIDE == 3) ? 72 : 40;
  localparam int QUAD_POOL = 24;

  // Flits to send and flits expected, {pool, stream time, data}
  logic [87:0] send_flit [MAX_FLITS + 1];
  logic [87:0] expect_flit [MAX_FLITS + 1];
  int          send_total = 0;
  int          expect_total = 0;

  // Behaviour set by the test
  bit     ready_request = 1'b1;
  bit     sending = 1'b0;
  longint origin = 0;
  int     lag = 0;
  int     gap = 2;
  int     credit_delay = 4;
  int     credit_stall = 0;
  bit     check_flits = 1'b1;

  // State
  int     errors = 0;
  longint cycle = 0;
  bit     was_up = 1'b0;
  int     rises = 0;
  longint rise_cycle = 0;
  int     send_index = 0;
  longint last_send = -100;
  int     expect_index = 0;
  int     sequences_received = 0;
  int     credit [2] = '{0, 0};
  int     returned_since_rise [2] = '{0, 0};
  int     granted [2] = '{0, 0};
  int     received [2] = '{0, 0};
  longint credit_due [2][$];

  initial begin
    tile_tx_credit = 2'b00;
    tile_tx_ready = 1'b0;
    tile_rx_valid = 1'b0;
    tile_rx_data = '0;
  end

  function automatic string name();
    case (SIDE)
      0: return "w";
      1: return "s";
      2: return "e";
      default: return "n";
    endcase
  endfunction

  function automatic int pool_size(input int pool);
    return pool == 0 ? CELL_POOL : QUAD_POOL;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("HALO FAIL neighbour %s cycle %0d: %s", name(), cycle, message);
    end
  endtask

  // Load both flit streams of this side
  task automatic load(input string case_name);
    string side_letter;
    side_letter = name();
    for (int n = 0; n <= MAX_FLITS; n++) begin
      send_flit[n] = '1;
      expect_flit[n] = '1;
    end
    $readmemh({"tests/cases/", case_name, "_rx_", side_letter, ".hex"}, send_flit);
    $readmemh({"tests/cases/", case_name, "_tx_", side_letter, ".hex"}, expect_flit);
    send_total = 0;
    while (send_total < MAX_FLITS && send_flit[send_total] != '1) begin
      send_total++;
    end
    expect_total = 0;
    while (expect_total < MAX_FLITS && expect_flit[expect_total] != '1) begin
      expect_total++;
    end
  endtask

  // Start sending one sweep's flits
  task automatic begin_sweep();
    sending = 1'b1;
    send_index = 0;
    origin = cycle;
  endtask

  task automatic forget();
    sending = 1'b0;
    send_index = 0;
    expect_index = 0;
    for (int b = 0; b < 2; b++) begin
      credit[b] = 0;
      granted[b] = 0;
      received[b] = 0;
      returned_since_rise[b] = 0;
      credit_due[b].delete();
    end
  endtask

  always @(posedge clk) begin
    bit  up;
    int  pool;
    cycle <= cycle + 1;
    up = tile_rx_ready && tile_tx_ready;

    // Restart credits at each link-up and return this side's full pools
    if (up && !was_up) begin
      forget();
      rises++;
      rise_cycle = cycle;
      for (int b = 0; b < 2; b++) begin
        for (int n = 0; n < pool_size(b); n++) begin
          credit_due[b].push_back(cycle);
        end
      end
    end
    if (!up && was_up) begin
      forget();
    end

    // Count the tile's credit pulses
    if (up) begin
      for (int b = 0; b < 2; b++) begin
        if (tile_rx_credit[b]) begin
          credit[b]++;
          returned_since_rise[b]++;
          if (credit[b] > pool_size(b)) begin
            fail($sformatf("tile returned more than %0d credits of pool %0d", pool_size(b), b));
          end
        end
      end
    end

    // Check the tile's flits in order; one sent as the link falls is ignored
    if (tile_tx_valid) begin
      if (!up && !was_up) begin
        fail("flit while the link was down");
      end else if (up && check_flits) begin
        pool = int'(expect_flit[expect_index][84]);
        if (tile_tx_data !== expect_flit[expect_index][63:0]) begin
          fail($sformatf("flit %0d is %h, expected %h", expect_index, tile_tx_data,
                         expect_flit[expect_index][63:0]));
        end
        received[pool]++;
        if (received[pool] > granted[pool]) begin
          fail($sformatf("flit %0d sent without a credit of pool %0d", expect_index, pool));
        end
        credit_due[pool].push_back(cycle + longint'(credit_delay));
        expect_index++;
        if (expect_index == expect_total) begin
          expect_index = 0;
          sequences_received++;
          $display("neighbour %s: all %0d flits of the tile received at cycle %0d", name(),
                   expect_total, cycle);
        end
      end
    end

    // Return credits for the tile's flits
    for (int b = 0; b < 2; b++) begin
      if (up && credit_due[b].size() > 0 && credit_due[b][0] <= cycle &&
          !(credit_stall > 0 && int'($urandom_range(99)) < credit_stall)) begin
        void'(credit_due[b].pop_front());
        tile_tx_credit[b] <= 1'b1;
        granted[b]++;
      end else begin
        tile_tx_credit[b] <= 1'b0;
      end
    end

    // Send this side's flits at their stream time plus the lag
    tile_rx_valid <= 1'b0;
    if (up && sending && send_index < send_total) begin
      pool = int'(send_flit[send_index][84]);
      if (credit[pool] > 0 && cycle >= last_send + longint'(gap) &&
          cycle >= origin + longint'(lag) + 4 * longint'(send_flit[send_index][83:64])) begin
        tile_rx_valid <= 1'b1;
        tile_rx_data <= send_flit[send_index][63:0];
        credit[pool]--;
        last_send = cycle;
        send_index++;
        if (send_index == send_total) begin
          sending = 1'b0;
          $display("neighbour %s: all %0d flits sent at cycle %0d", name(), send_total, cycle);
        end
      end
    end

    tile_tx_ready <= ready_request;
    was_up = up;
  end

endmodule
