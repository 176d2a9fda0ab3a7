// Register ring host model
module lbm_ring_host (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  // Echo delay in ring cycles
  localparam int LATENCY = 2;
  localparam int RESET_QUIET = 4;
  localparam int ECHO_TIMEOUT = 50;

  typedef struct {
    longint      due;
    logic [31:0] word;
    bit          capture;
    int          ticket;
  } echo_t;

  int          errors = 0;
  longint      edge_count = 0;
  longint      quiet_until = 0;
  int          next_ticket = 0;
  int          captured_ticket = -1;
  logic [31:0] captured_word = '0;
  echo_t       echoes [$];

  // Log of returned words, kept instead of the echo checks while logging is set
  bit          logging = 1'b0;
  longint      log_edge [$];
  logic [31:0] log_word [$];

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL ring at %0.1f ns: %s", $realtime / 1ns, message);
  endtask

  // Check returned words
  always @(posedge ring_clk) begin
    edge_count <= edge_count + 1;
    if (!ring_rst_n) begin
      quiet_until = edge_count + longint'(RESET_QUIET);
      echoes.delete();
    end else if (logging) begin
      if (ring_out_valid) begin
        log_edge.push_back(edge_count);
        log_word.push_back(ring_out_data);
      end
    end else begin
      if (echoes.size() > 0 && echoes[0].due < edge_count) begin
        fail($sformatf("no echo of %h", echoes[0].word));
        void'(echoes.pop_front());
      end
      if (echoes.size() > 0 && echoes[0].due == edge_count) begin
        if (!ring_out_valid) begin
          fail($sformatf("echo of %h missing %0d cycles after the tile took it", echoes[0].word,
                         LATENCY));
        end else if (echoes[0].capture) begin
          captured_word = ring_out_data;
          captured_ticket = echoes[0].ticket;
        end else if (ring_out_data != echoes[0].word) begin
          fail($sformatf("echo is %h, expected %h", ring_out_data, echoes[0].word));
        end
        void'(echoes.pop_front());
      end else if (ring_out_valid && edge_count >= quiet_until) begin
        fail($sformatf("unexpected word %h on ring_out", ring_out_data));
      end
    end
  end

  // Send one packet
  task automatic send_packet(input logic [31:0] header, input logic [31:0] data, output int ticket);
    echo_t echo;
    bit    executed;
    executed = header[23:16] == 8'd0;
    ticket = next_ticket;
    next_ticket++;
    @(posedge ring_clk);
    #1ns;
    ring_in_valid = 1'b1;
    ring_in_data = header;
    echo.due = edge_count + longint'(LATENCY);
    echo.word = {header[31:24], header[23:16] - 8'd1, header[15:0]};
    echo.capture = 1'b0;
    echo.ticket = ticket;
    echoes.push_back(echo);
    @(posedge ring_clk);
    #1ns;
    ring_in_data = data;
    echo.due = edge_count + longint'(LATENCY);
    echo.word = data;
    echo.capture = executed && !header[31];
    echoes.push_back(echo);
    @(posedge ring_clk);
    #1ns;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic wait_echoes();
    for (int n = 0; n < ECHO_TIMEOUT && echoes.size() > 0; n++) begin
      @(posedge ring_clk);
    end
    if (echoes.size() > 0) begin
      fail("echoes did not return");
      echoes.delete();
    end
  endtask

  // Packet queue
  // One process sends every packet, so the long send code is not inlined at each call.
  typedef struct {
    logic [31:0] header;
    logic [31:0] data;
    int          number;
  } request_t;

  request_t    requests [$];
  int          requests_posted = 0;
  int          requests_done = 0;
  logic [31:0] results [$];

  initial begin
    request_t request;
    int       ticket;
    forever begin
      wait (requests.size() > 0);

      // Wait out a ring reset
      while (!ring_rst_n || edge_count < quiet_until) begin
        @(posedge ring_clk);
      end
      request = requests.pop_front();
      send_packet(request.header, request.data, ticket);
      wait_echoes();
      results.push_back(captured_ticket == ticket ? captured_word : 32'hFFFF_FFFF);
      requests_done = request.number + 1;
    end
  end

  task automatic access(input logic [31:0] header, input logic [31:0] data,
                        output logic [31:0] result);
    int number;
    number = requests_posted;
    requests_posted++;
    requests.push_back('{header, data, number});

    // Wait on changes of the count
    // A wait on the comparison itself becomes one more trigger at every call site, since the
    // task is inlined, and the simulator evaluates every such trigger in every time step.
    while (requests_done <= number) begin
      @(requests_done);
    end
    result = results.pop_front();
  endtask

  task automatic write_register(input logic [7:0] index, input logic [31:0] data);
    logic [31:0] result;
    access({1'b1, 7'd0, 8'd0, 8'd0, index}, data, result);
  endtask

  task automatic read_register(input logic [7:0] index, output logic [31:0] data);
    access({1'b0, 7'd0, 8'd0, 8'd0, index}, 32'hBAD0_0000 | 32'(index), data);
  endtask

  // Pass a packet to another tile
  task automatic pass_packet(input logic [31:0] header, input logic [31:0] data);
    logic [31:0] result;
    access(header, data, result);
  endtask

  // Send a packet at a set ring edge after a ring reset
  // The header is taken at edge edge_number after ring_rst_n rises. The words that come
  // back are not checked, since the reset may cut the packet.
  task automatic send_after_reset(input logic [31:0] header, input logic [31:0] data,
                                  input int edge_number);
    wait (requests_done == requests_posted);
    wait (ring_rst_n);
    quiet_until = edge_count + longint'(edge_number) + longint'(RESET_QUIET + 2);
    repeat (edge_number - 1) @(posedge ring_clk);
    #1ns;
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(posedge ring_clk);
    #1ns;
    ring_in_data = data;
    @(posedge ring_clk);
    #1ns;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // Send packets back to back
  task automatic burst(input logic [31:0] headers [4], input logic [31:0] data [4]);
    wait (requests_done == requests_posted);
    @(posedge ring_clk);
    #1ns;
    for (int n = 0; n < 4; n++) begin
      echo_t echo;
      ring_in_valid = 1'b1;
      ring_in_data = headers[n];
      echo.due = edge_count + longint'(LATENCY);
      echo.word = {headers[n][31:24], headers[n][23:16] - 8'd1, headers[n][15:0]};
      echo.capture = 1'b0;
      echo.ticket = next_ticket;
      echoes.push_back(echo);
      @(posedge ring_clk);
      #1ns;
      ring_in_data = data[n];
      echo.due = edge_count + longint'(LATENCY);
      echo.word = data[n];
      echoes.push_back(echo);
      @(posedge ring_clk);
      #1ns;
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    next_ticket++;
    wait_echoes();
  endtask

  // Log raw traffic
  // The caller drives words with put_word between edges. A word driven while edge_count
  // reads N is taken at the edge that the log records as N, and returns at N + LATENCY.
  task automatic start_log();
    wait (requests_done == requests_posted);
    log_edge.delete();
    log_word.delete();
    logging = 1'b1;
  endtask

  task automatic put_word(input logic valid, input logic [31:0] data);
    ring_in_valid = valid;
    ring_in_data = valid ? data : '0;
  endtask

  task automatic stop_log();
    put_word(1'b0, '0);
    repeat (LATENCY + 2) @(posedge ring_clk);
    quiet_until = edge_count + 1;
    logging = 1'b0;
  endtask

  // Read one register in back-to-back packets
  task automatic read_burst(input logic [7:0] index, input int count, output logic [31:0] values [$]);
    logic [31:0] header;
    longint      first_edge;
    header = {1'b0, 7'd0, 8'd0, 8'd0, index};
    values.delete();
    start_log();
    @(posedge ring_clk);
    #1ns;
    first_edge = edge_count;
    for (int n = 0; n < count; n++) begin
      put_word(1'b1, header);
      @(posedge ring_clk);
      #1ns;
      put_word(1'b1, 32'hBAD0_0000 | 32'(index));
      @(posedge ring_clk);
      #1ns;
    end
    stop_log();

    // Check the framing of the returned words
    for (int n = 0; n < 2 * count; n++) begin
      if (n >= log_edge.size() || log_edge[n] != first_edge + longint'(n + LATENCY)) begin
        fail($sformatf("read burst: word %0d of %0d did not return in its cycle", n, 2 * count));
        return;
      end
      if (n % 2 == 0 && log_word[n] != {header[31:24], 8'hFF, header[15:0]}) begin
        fail($sformatf("read burst: header returned as %h", log_word[n]));
      end
      if (n % 2 == 1) begin
        values.push_back(log_word[n]);
      end
    end
    if (log_edge.size() != 2 * count) begin
      fail($sformatf("read burst: %0d words returned for %0d packets", log_edge.size(), count));
    end
  endtask

endmodule
