// Collide lane unit bench
module lbm_collide_lane_tb;
  import lbm_pkg::*;

  localparam int MAX_LATENCY = 15;
  localparam int REPORT_EVERY = 2000;

  logic                   clk;
  logic                   rst_n;
  logic                   cell_valid;
  logic                   cell_solid;
  logic [RECORD_BITS-1:0] cell_pulled;
  logic [15:0]            omega_plus;
  logic [15:0]            omega_minus;
  logic                   record_valid;
  logic [RECORD_BITS-1:0] record_data;

  lbm_collide_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (1'b0),
    .cell_valid     (cell_valid),
    .cell_solid     (cell_solid),
    .cell_pulled    (cell_pulled),
    .cfg_omega_plus (omega_plus),
    .cfg_omega_minus(omega_minus),
    .record_valid   (record_valid),
    .record_data    (record_data)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  logic [RECORD_BITS-1:0] expected_queue [$];
  longint                 sent_queue [$];
  logic [RECORD_BITS-1:0] drive_expected;
  longint                 cycle = 0;
  int                     checked = 0;
  int                     errors = 0;
  int                     sent = 0;
  int                     latency = -1;

  // Check every record against the model, in order and at a constant latency
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && cell_valid) begin
      expected_queue.push_back(drive_expected);
      sent_queue.push_back(cycle);
    end
    if (rst_n && record_valid) begin
      if (expected_queue.size() == 0) begin
        errors++;
        $display("LANE ERROR: record without a cell at cycle %0d", cycle);
      end else begin
        logic [RECORD_BITS-1:0] expected;
        longint                 sent_cycle;
        expected = expected_queue.pop_front();
        sent_cycle = sent_queue.pop_front();
        if (latency < 0) begin
          latency = int'(cycle - sent_cycle);
          $display("lane latency %0d cycles", latency);
        end else if (cycle - sent_cycle != longint'(latency)) begin
          errors++;
          $display("LANE ERROR: latency %0d at cycle %0d", cycle - sent_cycle, cycle);
        end
        if (record_data !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("LANE ERROR: record %0d differs", checked);
            for (int i = 0; i < DIRECTIONS; i++) begin
              if (record_data[VALUE_BITS*i+:VALUE_BITS] !== expected[VALUE_BITS*i+:VALUE_BITS]) begin
                $display("  d_%0d got %h expected %h", i, record_data[VALUE_BITS*i+:VALUE_BITS],
                         expected[VALUE_BITS*i+:VALUE_BITS]);
              end
            end
          end
        end
        checked++;
        if (checked % REPORT_EVERY == 0) begin
          $display("checked %0d records, %0d errors", checked, errors);
        end
      end
    end
  end

  task automatic idle_cycle();
    @(negedge clk);
    cell_valid = 1'b0;
    cell_solid = 1'b0;
    for (int i = 0; i < RECORD_BITS / 32; i++) begin
      cell_pulled[32*i+:32] = $urandom();
    end
  endtask

  task automatic finish(input string reason);
    if (reason != "" || errors != 0 || checked != sent || sent == 0 || latency < 1 || latency > MAX_LATENCY) begin
      $display("LANE FAIL: %0d errors, %0d of %0d records checked, latency %0d %s", errors, checked, sent,
               latency, reason);
    end else begin
      $display("LANE PASS: %0d records, latency %0d", checked, latency);
    end
    $finish;
    forever @(negedge clk);
  endtask

  // Drive the cells of the vector file
  initial begin
    string  path;
    string  kind;
    int     file;
    int     count;
    int     gap;
    int     solid;
    int     batch;
    logic [15:0] word;

    cell_valid = 1'b0;
    cell_solid = 1'b0;
    cell_pulled = '0;
    omega_plus = '0;
    omega_minus = '0;
    drive_expected = '0;
    rst_n = 1'b0;
    batch = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      finish("(no +vectors= file given)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      finish({"(cannot open ", path, ")"});
    end
    repeat (4) idle_cycle();
    rst_n = 1'b1;

    while ($fscanf(file, "%s", kind) == 1) begin
      if (kind == "B") begin
        // Change the rates only with the lane empty
        while (expected_queue.size() != 0) begin
          idle_cycle();
        end
        idle_cycle();
        count = $fscanf(file, "%h %h", omega_plus, omega_minus);
        if (count != 2) begin
          finish("(bad batch line)");
        end
        batch++;
        $display("batch %0d, omega_plus %h omega_minus %h", batch, omega_plus, omega_minus);
      end else if (kind == "C") begin
        count = $fscanf(file, "%d %d", gap, solid);
        for (int i = 0; i < DIRECTIONS; i++) begin
          count += $fscanf(file, "%h", word);
          cell_pulled[VALUE_BITS*i+:VALUE_BITS] = word;
        end
        for (int i = 0; i < DIRECTIONS; i++) begin
          count += $fscanf(file, "%h", word);
          drive_expected[VALUE_BITS*i+:VALUE_BITS] = word;
        end
        if (count != 2 + 2 * DIRECTIONS) begin
          finish("(bad cell line)");
        end
        cell_valid = 1'b1;
        cell_solid = solid[0];
        sent++;
        for (int i = 1; i < gap; i++) begin
          idle_cycle();
        end
        idle_cycle();
      end else begin
        finish({"(unknown line ", kind, ")"});
      end
    end
    $fclose(file);

    repeat (MAX_LATENCY + 4) idle_cycle();
    finish("");
  end

  // Stop a bench that hangs
  initial begin
    #100ms;
    finish("(time-out)");
  end

endmodule
