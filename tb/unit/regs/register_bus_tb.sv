// Register bus testbench

// Access checks of one domain register port
module domain_port_monitor (
  input  logic clk,
  input  logic rst,
  input  logic reg_valid,
  input  logic reg_done,
  output int   accesses,
  output int   first_cycle_accesses,
  output int   violations
);

  logic rst_last = 1'b1;
  logic rst_before = 1'b1;
  logic outstanding = 1'b0;

  // Count accesses taken in the first cycle after a release, and any sent while in reset or before an answer
  always @(posedge clk) begin
    if (reg_valid) begin
      accesses <= accesses + 1;
      if (rst_last) begin
        violations <= violations + 1;
        $display("  monitor %m: access sent while the domain was in reset");
      end
      if (!rst_last && rst_before)
        first_cycle_accesses <= first_cycle_accesses + 1;
      if (outstanding && !rst) begin
        violations <= violations + 1;
        $display("  monitor %m: access sent before the previous one was answered");
      end
    end
    if (rst)
      outstanding <= 1'b0;
    else if (reg_valid && !reg_done)
      outstanding <= 1'b1;
    else if (reg_done)
      outstanding <= 1'b0;
    rst_before <= rst_last;
    rst_last <= rst;
  end

endmodule

// Small register block answering a domain register port
module domain_model #(
  parameter logic [7:0] PAGE = 8'h02,
  parameter logic [7:0] SECOND_PAGE = 8'h06
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [2:0]  reg_status,
  output logic [31:0] reg_rdata,
  input  logic        busy,
  input  int          slow_cycles
);

  // Registers 0x00 to 0x0F hold values, 0x10 answers after slow_cycles, 0x11 is read only, 0x12 refuses
  // with BUSY while busy, and 0x09 of the second page is a port that counts up
  logic [31:0] values [16];
  int          delay;
  logic        pending;
  logic [2:0]  answer_status;
  logic [31:0] answer_rdata;
  int          port_count;

  always @(posedge clk) begin
    reg_done <= 1'b0;
    if (rst) begin
      for (int i = 0; i < 16; i++)
        values[i] <= '0;
      pending <= 1'b0;
      port_count <= 0;
      reg_status <= 3'd0;
      reg_rdata <= '0;
    end else begin
      if (reg_valid) begin
        pending <= 1'b1;
        delay <= 0;
        answer_status <= 3'd0;
        answer_rdata <= '0;
        if (reg_address[15:8] == SECOND_PAGE && reg_address[7:0] == 8'h09) begin
          answer_status <= reg_write ? 3'd3 : 3'd0;
          answer_rdata <= reg_write ? 32'd0 : 32'h1000 + 32'(port_count);
          if (!reg_write)
            port_count <= port_count + 1;
        end else if (reg_address[15:8] != PAGE) begin
          answer_status <= 3'd2;
        end else if (reg_address[7:0] < 8'h10) begin
          if (reg_write)
            values[reg_address[3:0]] <= reg_wdata;
          else
            answer_rdata <= values[reg_address[3:0]];
        end else if (reg_address[7:0] == 8'h10) begin
          delay <= slow_cycles;
          answer_rdata <= 32'h5107_0000 + 32'(slow_cycles);
        end else if (reg_address[7:0] == 8'h11) begin
          answer_status <= reg_write ? 3'd3 : 3'd0;
          answer_rdata <= reg_write ? 32'd0 : 32'h0000_600D;
        end else if (reg_address[7:0] == 8'h12 && reg_write) begin
          answer_status <= busy ? 3'd5 : 3'd0;
        end else begin
          answer_status <= 3'd2;
        end
      end else if (pending && delay > 0) begin
        delay <= delay - 1;
      end else if (pending) begin
        pending <= 1'b0;
        reg_done <= 1'b1;
        reg_status <= answer_status;
        reg_rdata <= answer_rdata;
      end
    end
  end

endmodule

module register_bus_tb;

  import readout_pkg::LINKS;
  import readout_pkg::OUT_LINKS;

  localparam int ETH_PERIOD = 8000;
  localparam int CORE_PERIOD = 11667;
  localparam int BX_PERIOD = 25000;
  localparam int TX_PERIOD = 6667;
  localparam int SDRAM_PERIOD = 7500;
  localparam int RX_PERIOD = 6667;

  localparam logic [2:0] OK = 3'd0;
  localparam logic [2:0] TIMEOUT = 3'd1;
  localparam logic [2:0] NO_REGISTER = 3'd2;
  localparam logic [2:0] READ_ONLY = 3'd3;
  localparam logic [2:0] BAD_REQUEST = 3'd4;
  localparam logic [2:0] BUSY = 3'd5;

  // Clocks, each of which can be stopped
  logic eth_clk = 1'b0;
  logic core_clk = 1'b0;
  logic bx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic sdram_clk = 1'b0;
  logic rgmii_rx_clk = 1'b0;
  logic [LINKS-1:0] rx_clk = '0;
  bit   core_run = 1'b1;
  bit   bx_run = 1'b1;
  bit   tx_run = 1'b1;
  bit   sdram_run = 1'b1;
  bit   rx_run [LINKS] = '{default: 1'b1};

  always #(ETH_PERIOD / 2) eth_clk = ~eth_clk;
  always #(ETH_PERIOD / 2) rgmii_rx_clk = ~rgmii_rx_clk;
  always #(CORE_PERIOD / 2) if (core_run) core_clk = ~core_clk;
  always #(BX_PERIOD / 2) if (bx_run) bx_clk = ~bx_clk;
  always #(TX_PERIOD / 2) if (tx_run) tx_clk = ~tx_clk;
  always #(SDRAM_PERIOD / 2) if (sdram_run) sdram_clk = ~sdram_clk;
  for (genvar link = 0; link < LINKS; link++) begin : rx_clock
    always #(RX_PERIOD / 2 + 97 * link) if (rx_run[link]) rx_clk[link] = ~rx_clk[link];
  end

  // Domain resets, asserted at once and released in their own clock as the clocking does
  logic eth_hold = 1'b1;
  logic core_hold = 1'b1;
  logic bx_hold = 1'b1;
  logic tx_hold = 1'b1;
  logic sdram_hold = 1'b1;
  logic rgmii_hold = 1'b1;
  logic [LINKS-1:0] rx_hold = '1;
  logic eth_rst;
  logic core_rst;
  logic bx_rst;
  logic tx_rst;
  logic sdram_rst;
  logic rgmii_rx_rst;
  logic [LINKS-1:0] rx_rst;
  logic soft_reset_rgmii_rx;

  reset_sync eth_reset (.clk(eth_clk), .rst_async(eth_hold), .rst(eth_rst));
  reset_sync core_reset (.clk(core_clk), .rst_async(core_hold), .rst(core_rst));
  reset_sync bx_reset (.clk(bx_clk), .rst_async(bx_hold), .rst(bx_rst));
  reset_sync tx_reset (.clk(tx_clk), .rst_async(tx_hold), .rst(tx_rst));
  reset_sync sdram_reset (.clk(sdram_clk), .rst_async(sdram_hold), .rst(sdram_rst));
  reset_sync rgmii_reset (.clk(rgmii_rx_clk), .rst_async(rgmii_hold || soft_reset_rgmii_rx), .rst(rgmii_rx_rst));
  for (genvar link = 0; link < LINKS; link++) begin : rx_reset
    reset_sync sync (.clk(rx_clk[link]), .rst_async(rx_hold[link]), .rst(rx_rst[link]));
  end

  // Request and response streams
  logic        request_valid = 1'b0;
  logic        request_ready;
  logic [7:0]  request_data = '0;
  logic        request_last = 1'b0;
  logic [47:0] request_mac = '0;
  logic [31:0] request_ip = '0;
  logic [15:0] request_port = '0;
  logic [10:0] request_length = '0;
  logic        response_valid;
  logic        response_ready = 1'b1;
  logic [7:0]  response_data;
  logic        response_last;
  logic [47:0] response_mac;
  logic [31:0] response_ip;
  logic [15:0] response_port;
  logic [10:0] response_length;

  logic        rx_frame_pulse = 1'b0;
  logic        rx_error_pulse = 1'b0;
  logic        tx_frame_pulse = 1'b0;
  logic        rx_dropped_pulse = 1'b0;
  logic [3:0]  board_addr = 4'd5;
  logic [3:0]  board_number;
  logic [3:0]  pll_locked = 4'b1010;
  logic        soft_reset_bx;
  logic        soft_reset_core;
  logic        soft_reset_tx;
  logic [LINKS-1:0] soft_reset_rx;
  logic        soft_reset_sdram;
  logic [31:0] bus_timeout;

  logic        readback_valid;
  logic        readback_ready;
  logic [31:0] readback_data;

  // Domain register ports
  logic        bx_reg_valid, core_reg_valid, tx_reg_valid, sdram_reg_valid;
  logic        bx_reg_write, core_reg_write, tx_reg_write, sdram_reg_write;
  logic [15:0] bx_reg_address, core_reg_address, tx_reg_address, sdram_reg_address;
  logic [31:0] bx_reg_wdata, core_reg_wdata, tx_reg_wdata, sdram_reg_wdata;
  logic        bx_reg_done, core_reg_done, tx_reg_done, sdram_reg_done;
  logic [2:0]  bx_reg_status, core_reg_status, tx_reg_status, sdram_reg_status;
  logic [31:0] bx_reg_rdata, core_reg_rdata, tx_reg_rdata, sdram_reg_rdata;

  register_bus dut (
    .eth_clk            (eth_clk),
    .eth_rst            (eth_rst),
    .request_valid      (request_valid),
    .request_ready      (request_ready),
    .request_data       (request_data),
    .request_last       (request_last),
    .request_mac        (request_mac),
    .request_ip         (request_ip),
    .request_port       (request_port),
    .request_length     (request_length),
    .response_valid     (response_valid),
    .response_ready     (response_ready),
    .response_data      (response_data),
    .response_last      (response_last),
    .response_mac       (response_mac),
    .response_ip        (response_ip),
    .response_port      (response_port),
    .response_length    (response_length),
    .rx_frame_pulse     (rx_frame_pulse),
    .rx_error_pulse     (rx_error_pulse),
    .rx_dropped_pulse   (rx_dropped_pulse),
    .tx_frame_pulse     (tx_frame_pulse),
    .board_addr         (board_addr),
    .board_number       (board_number),
    .readback_valid     (readback_valid),
    .readback_ready     (readback_ready),
    .readback_data      (readback_data),
    .pll_locked         (pll_locked),
    .soft_reset_bx      (soft_reset_bx),
    .soft_reset_core    (soft_reset_core),
    .soft_reset_tx      (soft_reset_tx),
    .soft_reset_rx      (soft_reset_rx),
    .soft_reset_sdram   (soft_reset_sdram),
    .soft_reset_rgmii_rx(soft_reset_rgmii_rx),
    .bus_timeout        (bus_timeout),
    .rx_clk             (rx_clk),
    .rx_rst             (rx_rst),
    .rgmii_rx_clk       (rgmii_rx_clk),
    .rgmii_rx_rst       (rgmii_rx_rst),
    .bx_clk             (bx_clk),
    .bx_rst             (bx_rst),
    .bx_reg_valid       (bx_reg_valid),
    .bx_reg_write       (bx_reg_write),
    .bx_reg_address     (bx_reg_address),
    .bx_reg_wdata       (bx_reg_wdata),
    .bx_reg_done        (bx_reg_done),
    .bx_reg_status      (bx_reg_status),
    .bx_reg_rdata       (bx_reg_rdata),
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .core_reg_valid     (core_reg_valid),
    .core_reg_write     (core_reg_write),
    .core_reg_address   (core_reg_address),
    .core_reg_wdata     (core_reg_wdata),
    .core_reg_done      (core_reg_done),
    .core_reg_status    (core_reg_status),
    .core_reg_rdata     (core_reg_rdata),
    .tx_clk             (tx_clk),
    .tx_rst             (tx_rst),
    .tx_reg_valid       (tx_reg_valid),
    .tx_reg_write       (tx_reg_write),
    .tx_reg_address     (tx_reg_address),
    .tx_reg_wdata       (tx_reg_wdata),
    .tx_reg_done        (tx_reg_done),
    .tx_reg_status      (tx_reg_status),
    .tx_reg_rdata       (tx_reg_rdata),
    .sdram_clk          (sdram_clk),
    .sdram_rst          (sdram_rst),
    .sdram_reg_valid    (sdram_reg_valid),
    .sdram_reg_write    (sdram_reg_write),
    .sdram_reg_address  (sdram_reg_address),
    .sdram_reg_wdata    (sdram_reg_wdata),
    .sdram_reg_done     (sdram_reg_done),
    .sdram_reg_status   (sdram_reg_status),
    .sdram_reg_rdata    (sdram_reg_rdata)
  );

  // bx and tx register blocks, driven by pulses from the testbench
  logic        fc_unknown_pulse = 1'b0;
  logic        fc_parity_pulse = 1'b0;
  logic        bx_reset_pulse = 1'b0;
  logic        flywheel_reset_pulse = 1'b0;
  logic        flywheel_enable;
  logic [15:0] seq = 16'h1234;
  logic [11:0] bxid = 12'd3000;

  bx_registers bx_block (
    .clk                 (bx_clk),
    .rst                 (bx_rst),
    .reg_valid           (bx_reg_valid),
    .reg_write           (bx_reg_write),
    .reg_address         (bx_reg_address),
    .reg_wdata           (bx_reg_wdata),
    .reg_done            (bx_reg_done),
    .reg_status          (bx_reg_status),
    .reg_rdata           (bx_reg_rdata),
    .seq                 (seq),
    .bxid                (bxid),
    .fc_unknown_pulse    (fc_unknown_pulse),
    .fc_parity_pulse     (fc_parity_pulse),
    .bx_reset_pulse      (bx_reset_pulse),
    .flywheel_reset_pulse(flywheel_reset_pulse),
    .flywheel_enable     (flywheel_enable)
  );

  logic [15:0]                 deadline;
  logic [OUT_LINKS-1:0]        truncated_pulse = '0;
  logic [OUT_LINKS-1:0]        event_pulse = '0;
  logic [OUT_LINKS-1:0][1:0]   word_step = '0;
  logic [OUT_LINKS-1:0]        frame_pulse = '0;
  logic [OUT_LINKS-1:0][15:0]  backlog = '0;

  tx_registers tx_block (
    .clk            (tx_clk),
    .rst            (tx_rst),
    .reg_valid      (tx_reg_valid),
    .reg_write      (tx_reg_write),
    .reg_address    (tx_reg_address),
    .reg_wdata      (tx_reg_wdata),
    .reg_done       (tx_reg_done),
    .reg_status     (tx_reg_status),
    .reg_rdata      (tx_reg_rdata),
    .deadline       (deadline),
    .truncated_pulse(truncated_pulse),
    .event_pulse    (event_pulse),
    .word_step      (word_step),
    .frame_pulse    (frame_pulse),
    .backlog        (backlog)
  );

  // core and sdram models
  bit core_busy = 1'b0;
  bit sdram_busy = 1'b0;
  int core_slow = 200;
  int sdram_slow = 200;

  domain_model #(.PAGE(8'h02), .SECOND_PAGE(8'h06)) core_model (
    .clk        (core_clk),
    .rst        (core_rst),
    .reg_valid  (core_reg_valid),
    .reg_write  (core_reg_write),
    .reg_address(core_reg_address),
    .reg_wdata  (core_reg_wdata),
    .reg_done   (core_reg_done),
    .reg_status (core_reg_status),
    .reg_rdata  (core_reg_rdata),
    .busy       (core_busy),
    .slow_cycles(core_slow)
  );

  domain_model #(.PAGE(8'h05), .SECOND_PAGE(8'h05)) sdram_model (
    .clk        (sdram_clk),
    .rst        (sdram_rst),
    .reg_valid  (sdram_reg_valid),
    .reg_write  (sdram_reg_write),
    .reg_address(sdram_reg_address),
    .reg_wdata  (sdram_reg_wdata),
    .reg_done   (sdram_reg_done),
    .reg_status (sdram_reg_status),
    .reg_rdata  (sdram_reg_rdata),
    .busy       (sdram_busy),
    .slow_cycles(sdram_slow)
  );

  // Readback FIFO, filled in the sdram domain
  logic [31:0] readback_source [$];
  logic        readback_push = 1'b0;
  logic        readback_space;
  logic [31:0] readback_word = '0;

  always @(posedge sdram_clk) begin
    if (sdram_rst) begin
      readback_push <= 1'b0;
    end else if (!readback_push || readback_space) begin
      readback_push <= readback_source.size() > 0;
      if (readback_source.size() > 0)
        readback_word <= readback_source.pop_front();
    end
  end

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(9)) readback_fifo (
    .wr_clk  (sdram_clk),
    .wr_rst  (sdram_rst),
    .wr_valid(readback_push),
    .wr_ready(readback_space),
    .wr_data (readback_word),
    .wr_count(),
    .rd_clk  (eth_clk),
    .rd_rst  (eth_rst),
    .rd_valid(readback_valid),
    .rd_ready(readback_ready),
    .rd_data (readback_data),
    .rd_count()
  );

  // Port monitors
  int bx_accesses, core_accesses, tx_accesses, sdram_accesses;
  int bx_first, core_first, tx_first, sdram_first;
  int bx_violations, core_violations, tx_violations, sdram_violations;

  domain_port_monitor bx_monitor (bx_clk, bx_rst, bx_reg_valid, bx_reg_done, bx_accesses, bx_first, bx_violations);
  domain_port_monitor core_monitor (core_clk, core_rst, core_reg_valid, core_reg_done, core_accesses, core_first,
                                    core_violations);
  domain_port_monitor tx_monitor (tx_clk, tx_rst, tx_reg_valid, tx_reg_done, tx_accesses, tx_first, tx_violations);
  domain_port_monitor sdram_monitor (sdram_clk, sdram_rst, sdram_reg_valid, sdram_reg_done, sdram_accesses,
                                     sdram_first, sdram_violations);

  // Test bookkeeping
  string case_names [$];
  int    case_errors [string];
  string current_case = "setup";

  function automatic void fail(input string message);
    if (case_errors[current_case] < 10)
      $display("  error in '%s': %s", current_case, message);
    case_errors[current_case] = case_errors[current_case] + 1;
  endfunction

  task automatic begin_case(input string name);
    current_case = name;
    case_names.push_back(name);
    case_errors[name] = 0;
    $display("[%0t ns] case: %s", $time / 1000, name);
  endtask

  function automatic void expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted)
      fail($sformatf("%s is 0x%08x, expected 0x%08x", what, seen, wanted));
  endfunction

  // Collect response datagrams, checking that the addresses and the length stay put
  logic [31:0] received_words [$];
  int          received_sizes [$];
  logic [47:0] received_mac [$];
  logic [31:0] received_ip [$];
  logic [15:0] received_port [$];
  int          response_bytes = 0;
  logic [31:0] response_word = '0;
  logic [47:0] first_mac;
  logic [31:0] first_ip;
  logic [15:0] first_port;
  logic [10:0] first_length;
  int          stalls_percent = 25;
  int          gaps_in_response = 0;
  bit          in_response = 1'b0;

  always @(negedge eth_clk)
    response_ready <= ($urandom % 100) >= stalls_percent;

  always @(posedge eth_clk) begin
    if (in_response && !response_valid)
      gaps_in_response <= gaps_in_response + 1;
    if (response_valid && response_ready) begin
      if (response_bytes == 0) begin
        first_mac = response_mac;
        first_ip = response_ip;
        first_port = response_port;
        first_length = response_length;
        in_response = 1'b1;
      end else if (response_mac !== first_mac || response_ip !== first_ip || response_port !== first_port
                   || response_length !== first_length) begin
        fail("response address or length changed inside a datagram");
      end
      response_word = {response_word[23:0], response_data};
      response_bytes = response_bytes + 1;
      if (response_bytes % 4 == 0)
        received_words.push_back(response_word);
      if (response_last) begin
        if (response_bytes % 4 != 0)
          fail("response is not a whole number of words");
        if (response_bytes != int'(first_length))
          fail($sformatf("response has %0d bytes but gives length %0d", response_bytes, first_length));
        received_sizes.push_back(response_bytes / 4);
        received_mac.push_back(first_mac);
        received_ip.push_back(first_ip);
        received_port.push_back(first_port);
        response_bytes = 0;
        in_response = 1'b0;
      end
    end
  end

  // Request building
  logic [31:0] records [$];
  int          record_count = 0;

  function automatic void start_request();
    records.delete();
    record_count = 0;
  endfunction

  function automatic void add_record(input logic [7:0] operation, input logic [15:0] address,
                                     input logic [31:0] data);
    records.push_back({operation, 8'h00, address});
    records.push_back(data);
    record_count++;
  endfunction

  function automatic void add_read(input logic [15:0] address);
    add_record(8'd1, address, 32'd0);
  endfunction

  function automatic void add_write(input logic [15:0] address, input logic [31:0] data);
    add_record(8'd2, address, data);
  endfunction

  function automatic void add_block(input logic [15:0] address, input int count);
    add_record(8'd3, address, 32'(count));
  endfunction

  // Send one datagram, its words most significant byte first
  logic [47:0] host_mac = 48'h0000_5e00_5301;
  logic [31:0] host_ip = 32'hC0A8_4D01;
  logic [15:0] host_port = 16'd40000;

  task automatic send_words(input logic [31:0] words [$], input int length_delta = 0, input int cut_bytes = 0);
    int bytes;
    bytes = 4 * words.size() - cut_bytes;
    @(negedge eth_clk);
    request_mac = host_mac;
    request_ip = host_ip;
    request_port = host_port;
    request_length = 11'(bytes + length_delta);
    for (int i = 0; i < bytes; i++) begin
      request_valid = 1'b1;
      request_data = words[i / 4][8 * (3 - i % 4) +: 8];
      request_last = i == bytes - 1;
      @(posedge eth_clk);
      while (!request_ready)
        @(posedge eth_clk);
      @(negedge eth_clk);
    end
    request_valid = 1'b0;
    request_last = 1'b0;
  endtask

  function automatic logic [31:0] header_word(input int count);
    return {16'h5243, 8'd1, 8'(count)};
  endfunction

  task automatic send_request(input logic [31:0] tag);
    logic [31:0] words [$];
    words.push_back(header_word(record_count));
    words.push_back(tag);
    foreach (records[i])
      words.push_back(records[i]);
    send_words(words);
  endtask

  // Wait for the next response and take it apart
  logic [31:0] reply [$];

  task automatic receive(output bit got, input int limit_ns = 200000);
    int waited;
    waited = 0;
    got = 1'b0;
    while (received_sizes.size() == 0 && waited < limit_ns) begin
      #1000;
      waited += 1;
    end
    reply.delete();
    if (received_sizes.size() == 0)
      return;
    got = 1'b1;
    repeat (received_sizes.pop_front())
      reply.push_back(received_words.pop_front());
    if (received_mac.pop_front() !== host_mac || received_ip.pop_front() !== host_ip
        || received_port.pop_front() !== host_port)
      fail("response not sent to the source of the request");
  endtask

  // Run the request built so far and check the echoed words
  int          tag_count = 0;
  logic [31:0] last_tag;
  time         request_time;
  time         reply_time;

  task automatic run_request(input int limit_ns = 200000);
    bit got;
    tag_count++;
    last_tag = 32'hA500_0000 + 32'(tag_count);
    request_time = $time;
    send_request(last_tag);
    receive(got, limit_ns);
    reply_time = $time;
    if (!got) begin
      fail("no response");
      for (int i = 0; i < 2 + 2 * record_count; i++)
        reply.push_back(32'hDEAD_DEAD);
      return;
    end
    if (reply.size() < 2 + 2 * record_count) begin
      fail($sformatf("response of %0d words for %0d records", reply.size(), record_count));
      while (reply.size() < 2 + 2 * record_count)
        reply.push_back(32'hDEAD_DEAD);
      return;
    end
    expect_equal("response header", reply[0], header_word(record_count));
    expect_equal("response tag", reply[1], last_tag);
    for (int i = 0; i < record_count; i++) begin
      expect_equal($sformatf("record %0d operation and address", i), reply[2 + 2 * i] & 32'hFF00_FFFF,
                   records[2 * i]);
      expect_equal($sformatf("record %0d spare status bits", i), reply[2 + 2 * i] & 32'h00F8_0000, 32'd0);
      if (records[2 * i][31:24] != 8'd1)
        expect_equal($sformatf("record %0d second word", i), reply[3 + 2 * i], records[2 * i + 1]);
    end
  endtask

  function automatic logic [2:0] status_of(input int index);
    return reply[2 + 2 * index][18:16];
  endfunction

  function automatic void expect_status(input int index, input logic [2:0] wanted);
    if (status_of(index) !== wanted)
      fail($sformatf("record %0d (address 0x%04x) status %0d, expected %0d", index,
                     records[2 * index][15:0], status_of(index), wanted));
  endfunction

  function automatic void expect_read(input int index, input logic [2:0] wanted, input logic [31:0] value);
    expect_status(index, wanted);
    expect_equal($sformatf("record %0d value", index), reply[3 + 2 * index], value);
  endfunction

  // One access alone
  task automatic single(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [2:0] status, output logic [31:0] value);
    start_request();
    if (write)
      add_write(address, data);
    else
      add_read(address);
    run_request();
    status = status_of(0);
    value = reply[3];
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [2:0] wanted, input logic [31:0] value);
    logic [2:0] status;
    logic [31:0] read_value;
    single(1'b0, address, 32'd0, status, read_value);
    if (status !== wanted)
      fail($sformatf("read of 0x%04x status %0d, expected %0d", address, status, wanted));
    else if (read_value !== value)
      fail($sformatf("read of 0x%04x gave 0x%08x, expected 0x%08x", address, read_value, value));
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [2:0] wanted);
    logic [2:0] status;
    logic [31:0] value;
    single(1'b1, address, data, status, value);
    if (status !== wanted)
      fail($sformatf("write of 0x%04x status %0d, expected %0d", address, status, wanted));
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] value);
    logic [2:0] status;
    single(1'b0, address, 32'd0, status, value);
    if (status !== OK)
      fail($sformatf("read of 0x%04x status %0d", address, status));
  endtask

  task automatic eth_cycles(input int count);
    repeat (count) @(posedge eth_clk);
  endtask

  // FLYWHEEL reads 1 from reset and drives the enable output. The check runs in its own process when the
  // domain register case asks for it, because Verilator 5.046 splits the main sequence badly when it grows.
  bit flywheel_check_start = 1'b0;
  bit flywheel_check_done = 1'b0;

  initial begin
    wait (flywheel_check_start);
    expect_equal("flywheel enable output", 32'(flywheel_enable), 32'd1);
    write_expect(16'h0104, 32'd0, OK);
    read_expect(16'h0104, OK, 32'd0);
    expect_equal("flywheel enable output", 32'(flywheel_enable), 32'd0);
    write_expect(16'h0104, 32'd1, OK);
    read_expect(16'h0104, OK, 32'd1);
    flywheel_check_done = 1'b1;
  end

  // Pulse one of the bx counter inputs for one bx cycle
  task automatic pulse_bx(input int which);
    @(negedge bx_clk);
    case (which)
      0: fc_unknown_pulse = 1'b1;
      1: fc_parity_pulse = 1'b1;
      2: bx_reset_pulse = 1'b1;
      default: flywheel_reset_pulse = 1'b1;
    endcase
    @(negedge bx_clk);
    fc_unknown_pulse = 1'b0;
    fc_parity_pulse = 1'b0;
    bx_reset_pulse = 1'b0;
    flywheel_reset_pulse = 1'b0;
  endtask

  // rgmii rx reset request length
  int rgmii_request_cycles = 0;
  int rgmii_request_last = 0;

  always @(posedge eth_clk) begin
    if (soft_reset_rgmii_rx)
      rgmii_request_cycles <= rgmii_request_cycles + 1;
    else if (rgmii_request_cycles != 0) begin
      rgmii_request_last <= rgmii_request_cycles;
      rgmii_request_cycles <= 0;
    end
  end

  // Counter update in the cycle of a register write, seen at the counter itself
  int collision_checks = 0;

  always @(posedge bx_clk) begin
    if (!bx_rst && bx_reg_valid && bx_reg_write && bx_reg_address == 16'h0101 && fc_unknown_pulse) begin
      collision_checks <= collision_checks + 1;
      @(negedge bx_clk);
      if (bx_block.count[0] !== (bx_reg_wdata == 32'hFFFF_FFFF ? 32'hFFFF_FFFF : bx_reg_wdata + 32'd1))
        fail($sformatf("FC_UNKNOWN written with 0x%08x during an increment holds 0x%08x", bx_reg_wdata,
                       bx_block.count[0]));
    end
  end

  // Sweep the release of a domain reset across the arrival of an access
  localparam int SWEEP_CORE = 0;
  localparam int SWEEP_BX = 1;
  localparam int SWEEP_TX = 2;
  localparam int SWEEP_SDRAM = 3;

  function automatic void set_hold(input int domain, input logic value);
    case (domain)
      SWEEP_CORE: core_hold = value;
      SWEEP_BX: bx_hold = value;
      SWEEP_TX: tx_hold = value;
      default: sdram_hold = value;
    endcase
  endfunction

  function automatic int first_count(input int domain);
    case (domain)
      SWEEP_CORE: return core_first;
      SWEEP_BX: return bx_first;
      SWEEP_TX: return tx_first;
      default: return sdram_first;
    endcase
  endfunction

  task automatic release_sweep(input string name, input int domain, input logic [15:0] address,
                               input int period);
    logic [31:0] value;
    logic [31:0] data;
    int          hits_before;
    int          ok_count;
    int          timeout_count;
    int          first_ok;
    ok_count = 0;
    timeout_count = 0;
    first_ok = 0;
    for (int step = 0; step < 32; step++) begin
      set_hold(domain, 1'b1);
      eth_cycles(20);
      data = 32'h0F00_0000 + 32'(step);
      hits_before = first_count(domain);
      start_request();
      add_write(address, data);
      fork
        run_request();
        begin
          // Release a little before or after the request reaches the domain
          @(posedge eth_clk iff dut.master.access_valid != '0);
          #(step * period / 8);
          set_hold(domain, 1'b0);
        end
      join
      if (status_of(0) == OK) begin
        ok_count++;
        read_value(address, value);
        expect_equal($sformatf("%s register after a write at release step %0d", name, step),
                     value & (address == 16'h0400 ? 32'h0000_FFFF : 32'hFFFF_FFFF),
                     data & (address == 16'h0400 ? 32'h0000_FFFF : 32'hFFFF_FFFF));
        if (first_count(domain) != hits_before)
          first_ok++;
      end else if (status_of(0) == TIMEOUT) begin
        timeout_count++;
        if (first_count(domain) != hits_before)
          fail($sformatf("%s access taken in the first cycle after release ended with TIMEOUT", name));
      end else begin
        fail($sformatf("%s access at release step %0d ended with status %0d", name, step, status_of(0)));
      end
    end
    $display("  %s: %0d accesses in reset ended TIMEOUT, %0d completed, %0d of them in the first cycle",
             name, timeout_count, ok_count, first_ok);
    if (timeout_count == 0 || ok_count == 0 || first_ok == 0)
      fail($sformatf("%s sweep did not cover reset, release and the first cycle", name));
  endtask

  logic [2:0]  status;
  logic [31:0] value;
  logic [31:0] previous;
  bit          got;
  time         started;

  initial begin
    $display("register bus testbench");

    // Release every reset
    #100000;
    eth_hold = 1'b0;
    rgmii_hold = 1'b0;
    rx_hold = '0;
    core_hold = 1'b0;
    bx_hold = 1'b0;
    tx_hold = 1'b0;
    sdram_hold = 1'b0;
    #2000000;

    begin_case("eth registers");
    read_expect(16'h0000, OK, 32'h5043_4631);
    read_expect(16'h0001, OK, 32'h0001_0000);
    read_expect(16'h0002, OK, 32'd5);
    expect_equal("board number", 32'(board_number), 32'd5);
    read_expect(16'h0003, OK, 32'd0);
    write_expect(16'h0003, 32'hCAFE_F00D, OK);
    read_expect(16'h0003, OK, 32'hCAFE_F00D);
    write_expect(16'h0000, 32'd1, READ_ONLY);
    write_expect(16'h0004, 32'd1, READ_ONLY);
    read_expect(16'h0000, OK, 32'h5043_4631);
    read_expect(16'h0007, OK, 32'd1024);
    read_expect(16'h000D, NO_REGISTER, 32'd0);
    read_expect(16'h0300, NO_REGISTER, 32'd0);
    read_expect(16'h0700, NO_REGISTER, 32'd0);
    read_expect(16'hFFFF, NO_REGISTER, 32'd0);
    write_expect(16'h0800, 32'd1, NO_REGISTER);

    begin_case("clock status");
    read_value(16'h0004, value);
    expect_equal("CLOCK_STATUS with every clock running", value, 32'hA000_01FF);
    read_expect(16'h0005, OK, 32'h0000_01FF);
    write_expect(16'h0005, 32'h0000_0003, OK);
    read_expect(16'h0005, OK, 32'h0000_01FC);
    write_expect(16'h0005, 32'h0000_01FF, OK);
    read_expect(16'h0005, OK, 32'h0000_0000);

    begin_case("bus time-out register");
    write_expect(16'h0007, 32'd10, OK);
    read_expect(16'h0007, OK, 32'd64);
    write_expect(16'h0007, 32'd0, OK);
    read_expect(16'h0007, OK, 32'd64);
    write_expect(16'h0007, 32'd65, OK);
    read_expect(16'h0007, OK, 32'd65);
    write_expect(16'h0007, 32'd1024, OK);

    begin_case("domain registers");
    read_value(16'h0100, value);
    expect_equal("BX_NOW", value, {16'h1234, 4'd0, 12'd3000});
    write_expect(16'h0100, 32'd1, READ_ONLY);
    repeat (3) pulse_bx(0);
    pulse_bx(1);
    repeat (2) pulse_bx(2);
    repeat (5) pulse_bx(4);
    start_request();
    for (int i = 1; i <= 5; i++)
      add_read(16'(16'h0100 + i));
    add_read(16'h0106);
    run_request();
    expect_read(0, OK, 32'd3);
    expect_read(1, OK, 32'd1);
    expect_read(2, OK, 32'd2);
    expect_read(3, OK, 32'd1);
    expect_read(4, OK, 32'd5);
    expect_read(5, NO_REGISTER, 32'd0);
    flywheel_check_start = 1'b1;
    wait (flywheel_check_done);
    write_expect(16'h0102, 32'd100, OK);
    read_expect(16'h0102, OK, 32'd100);
    read_expect(16'h0400, OK, 32'd285);
    expect_equal("deadline output", 32'(deadline), 32'd285);
    write_expect(16'h0400, 32'd300, OK);
    read_expect(16'h0400, OK, 32'd300);
    expect_equal("deadline output", 32'(deadline), 32'd300);
    @(negedge tx_clk);
    truncated_pulse = 2'b11;
    event_pulse = 2'b10;
    word_step = {2'd3, 2'd2};
    frame_pulse = 2'b01;
    backlog = {16'd40, 16'd7};
    @(negedge tx_clk);
    truncated_pulse = '0;
    event_pulse = '0;
    word_step = '0;
    frame_pulse = '0;
    backlog = {16'd3, 16'd9};
    start_request();
    add_read(16'h0401);
    add_read(16'h0410);
    add_read(16'h0411);
    add_read(16'h0412);
    add_read(16'h0413);
    add_read(16'h0418);
    add_read(16'h0419);
    add_read(16'h041A);
    add_read(16'h041B);
    add_read(16'h0414);
    add_read(16'h0420);
    run_request();
    expect_read(0, OK, 32'd2);
    expect_read(1, OK, 32'd0);
    expect_read(2, OK, 32'd2);
    expect_read(3, OK, 32'd1);
    expect_read(4, OK, 32'd9);
    expect_read(5, OK, 32'd1);
    expect_read(6, OK, 32'd3);
    expect_read(7, OK, 32'd0);
    expect_read(8, OK, 32'd40);
    expect_read(9, NO_REGISTER, 32'd0);
    expect_read(10, NO_REGISTER, 32'd0);
    write_expect(16'h041B, 32'd0, OK);
    read_expect(16'h041B, OK, 32'd3);
    write_expect(16'h0203, 32'h1111_2222, OK);
    write_expect(16'h0605, 32'd1, NO_REGISTER);
    read_expect(16'h0203, OK, 32'h1111_2222);
    read_expect(16'h0211, OK, 32'h0000_600D);
    write_expect(16'h0211, 32'd1, READ_ONLY);
    write_expect(16'h0503, 32'h3333_4444, OK);
    read_expect(16'h0503, OK, 32'h3333_4444);
    sdram_busy = 1'b1;
    write_expect(16'h0512, 32'd1, BUSY);
    sdram_busy = 1'b0;
    write_expect(16'h0512, 32'd1, OK);
    write_expect(16'h050A, 32'd1, READ_ONLY);

    begin_case("counter write during an increment");
    fc_unknown_pulse = 1'b1;
    write_expect(16'h0101, 32'd0, OK);
    write_expect(16'h0101, 32'd500, OK);
    write_expect(16'h0101, 32'hFFFF_FFFF, OK);
    fc_unknown_pulse = 1'b0;
    read_expect(16'h0101, OK, 32'hFFFF_FFFF);
    if (collision_checks != 3)
      fail($sformatf("%0d of 3 writes met an increment", collision_checks));
    @(negedge eth_clk);
    rx_frame_pulse = 1'b1;
    tx_frame_pulse = 1'b1;
    @(negedge eth_clk);
    rx_frame_pulse = 1'b0;
    tx_frame_pulse = 1'b0;
    read_expect(16'h0009, OK, 32'd1);
    read_expect(16'h000B, OK, 32'd1);
    write_expect(16'h0009, 32'hFFFF_FFFF, OK);
    @(negedge eth_clk);
    rx_frame_pulse = 1'b1;
    @(negedge eth_clk);
    rx_frame_pulse = 1'b0;
    read_expect(16'h0009, OK, 32'hFFFF_FFFF);

    begin_case("bad records");
    start_request();
    add_record(8'd0, 16'h0003, 32'd7);
    add_read(16'h0003);
    add_record(8'd4, 16'h0003, 32'd7);
    add_block(16'h0003, 2);
    add_write(16'h0003, 32'h7777_0001);
    add_record(8'd255, 16'h0003, 32'd7);
    add_block(16'h0003, 0);
    run_request();
    expect_status(0, BAD_REQUEST);
    expect_read(1, OK, 32'hCAFE_F00D);
    expect_status(2, BAD_REQUEST);
    expect_status(3, BAD_REQUEST);
    expect_status(4, OK);
    expect_status(5, BAD_REQUEST);
    expect_status(6, BAD_REQUEST);
    expect_equal("response words", reply.size(), 2 + 2 * 7);
    start_request();
    add_block(16'h0003, 361);
    run_request();
    expect_status(0, BAD_REQUEST);
    expect_equal("response words", reply.size(), 4);
    start_request();
    repeat (3) add_read(16'h0003);
    add_block(16'h0003, 360);
    run_request();
    expect_status(3, BAD_REQUEST);
    expect_equal("response words", reply.size(), 10);
    start_request();
    repeat (2) add_read(16'h0003);
    add_block(16'h0003, 360);
    run_request();
    expect_status(2, OK);
    expect_equal("response words", reply.size(), 368);
    for (int i = 8; i < 368; i++)
      expect_equal("block word", reply[i], 32'h7777_0001);

    begin_case("format errors");
    read_value(16'h000A, previous);
    send_words('{32'h5244_0101, 32'd1, 32'h0100_0003, 32'd0});
    send_words('{32'h5243_0201, 32'd1, 32'h0100_0003, 32'd0});
    send_words('{32'h5243_0100, 32'd1});
    send_words('{32'h5243_0102, 32'd1, 32'h0100_0003, 32'd0});
    send_words('{32'h5243_0101, 32'd1, 32'h0100_0003, 32'd0}, 4);
    send_words('{32'h5243_0101, 32'd1, 32'h0100_0003, 32'd0, 32'd0}, 0);
    send_words('{32'h5243_0101, 32'd1, 32'h0100_0003, 32'd0}, 0, 1);
    begin
      logic [31:0] words [$];
      words.push_back(32'h5243_01B5);
      words.push_back(32'd1);
      repeat (181) begin
        words.push_back(32'h0100_0003);
        words.push_back(32'd0);
      end
      send_words(words);
    end
    eth_cycles(400);
    if (received_sizes.size() != 0) begin
      fail($sformatf("%0d responses to bad datagrams", received_sizes.size()));
      received_sizes.delete();
      received_words.delete();
      received_mac.delete();
      received_ip.delete();
      received_port.delete();
    end
    read_expect(16'h000A, OK, previous + 8);
    @(negedge eth_clk);
    rx_error_pulse = 1'b1;
    @(negedge eth_clk);
    rx_error_pulse = 1'b0;
    read_expect(16'h000A, OK, previous + 9);

    begin_case("largest request");
    start_request();
    for (int i = 0; i < 180; i++)
      add_write(16'h0003, 32'(i));
    run_request();
    for (int i = 0; i < 180; i++)
      expect_status(i, OK);
    read_expect(16'h0003, OK, 32'd179);

    begin_case("block reads");
    start_request();
    add_read(16'h0003);
    add_block(16'h0609, 20);
    run_request();
    expect_status(1, OK);
    for (int i = 0; i < 20; i++)
      expect_equal($sformatf("port word %0d", i), reply[6 + i], 32'h1000 + 32'(i));
    for (int i = 0; i < 10; i++)
      readback_source.push_back(32'hB000_0000 + 32'(i));
    eth_cycles(50);
    start_request();
    add_block(16'h050A, 10);
    run_request();
    expect_status(0, OK);
    expect_equal("response words", reply.size(), 14);
    for (int i = 0; i < 10; i++)
      expect_equal($sformatf("readback word %0d", i), reply[4 + i], 32'hB000_0000 + 32'(i));
    start_request();
    add_read(16'h050A);
    run_request();
    expect_read(0, TIMEOUT, 32'd0);

    begin_case("block read ending early");
    write_expect(16'h0007, 32'd200, OK);
    read_value(16'h0008, previous);
    for (int i = 0; i < 6; i++)
      readback_source.push_back(32'hC000_0000 + 32'(i));
    eth_cycles(50);
    start_request();
    add_block(16'h050A, 16);
    run_request();
    expect_status(0, TIMEOUT);
    expect_equal("response words", reply.size(), 20);
    for (int i = 0; i < 16; i++)
      expect_equal($sformatf("readback word %0d", i), reply[4 + i], i < 6 ? 32'hC000_0000 + 32'(i) : 32'd0);
    start_request();
    add_block(16'h0609, 8);
    run_request();
    expect_status(0, OK);
    start_request();
    add_block(16'h0215, 8);
    run_request();
    expect_status(0, NO_REGISTER);
    for (int i = 0; i < 8; i++)
      expect_equal("block word after NO_REGISTER", reply[4 + i], 32'd0);
    read_expect(16'h0008, OK, previous + 1);

    begin_case("time-out");
    write_expect(16'h0007, 32'd300, OK);
    read_value(16'h0008, previous);
    core_slow = 500;
    start_request();
    add_read(16'h0210);
    add_read(16'h0003);
    add_read(16'h0101);
    run_request();
    expect_read(0, TIMEOUT, 32'd0);
    expect_read(1, OK, 32'd179);
    expect_read(2, OK, 32'hFFFF_FFFF);
    if (reply_time - request_time < 300 * ETH_PERIOD)
      fail("time-out came previous BUS_TIMEOUT");
    read_expect(16'h0008, OK, previous + 1);
    #(600 * CORE_PERIOD);
    read_expect(16'h0203, OK, 32'h1111_2222);
    core_slow = 100;
    read_expect(16'h0210, OK, 32'h5107_0000 + 32'd100);

    begin_case("third request dropped");
    write_expect(16'h0007, 32'd4000, OK);
    read_value(16'h000C, previous);
    core_slow = 250;
    start_request();
    add_read(16'h0210);
    fork
      send_request(32'h0000_0001);
      begin
        eth_cycles(40);
        start_request();
        add_read(16'h0003);
        send_request(32'h0000_0002);
        send_request(32'h0000_0003);
      end
    join
    receive(got);
    if (!got || reply[1] !== 32'd1 || reply[2][18:16] !== OK || reply[3] !== 32'h5107_0000 + 32'd250)
      fail("first request not answered first and in full");
    receive(got);
    if (!got || reply[1] !== 32'd2 || reply[3] !== 32'd179)
      fail("held request not answered second");
    receive(got, 20000);
    if (got)
      fail("third request answered");
    read_expect(16'h000C, OK, previous + 1);

    // A drop by the MAC counts in ETH_DROPPED too, also in the cycle of a drop by the bus master
    begin_case("mac drops counted");
    read_value(16'h000C, previous);
    repeat (3) begin
      @(negedge eth_clk);
      rx_dropped_pulse = 1'b1;
      @(negedge eth_clk);
      rx_dropped_pulse = 1'b0;
    end
    read_expect(16'h000C, OK, previous + 3);
    core_slow = 250;
    start_request();
    add_read(16'h0210);
    fork
      send_request(32'h0000_0011);
      begin
        eth_cycles(40);
        start_request();
        add_read(16'h0003);
        send_request(32'h0000_0012);
        send_request(32'h0000_0013);
      end
      begin
        wait (dut.master.dropped_pulse === 1'b1);
        @(negedge eth_clk);
        if (dut.master.dropped_pulse !== 1'b1)
          fail("MAC drop not placed in the cycle of the bus master's drop");
        rx_dropped_pulse = 1'b1;
        @(negedge eth_clk);
        rx_dropped_pulse = 1'b0;
      end
    join
    receive(got);
    if (!got || reply[1] !== 32'h0000_0011)
      fail("first request not answered first");
    receive(got);
    if (!got || reply[1] !== 32'h0000_0012)
      fail("held request not answered second");
    receive(got, 20000);
    if (got)
      fail("third request answered");
    read_expect(16'h000C, OK, previous + 5);

    begin_case("domain in reset");
    write_expect(16'h0007, 32'd1024, OK);
    read_value(16'h0008, previous);
    sdram_hold = 1'b1;
    eth_cycles(10);
    started = $time;
    read_expect(16'h0503, TIMEOUT, 32'd0);
    if ($time - started > 200 * ETH_PERIOD)
      fail("access to a domain in reset did not end at once");
    start_request();
    add_block(16'h050A, 4);
    run_request();
    expect_status(0, TIMEOUT);
    read_value(16'h0004, value);
    expect_equal("CLOCK_STATUS with sdram in reset", value, 32'hA080_01FF);
    read_expect(16'h0008, OK, previous + 2);
    readback_source.delete();
    sdram_hold = 1'b0;
    eth_cycles(20);
    read_expect(16'h0005, OK, 32'h0000_0080);
    write_expect(16'h0005, 32'h0000_0080, OK);
    read_expect(16'h0005, OK, 32'h0000_0000);
    read_expect(16'h0503, OK, 32'd0);

    begin_case("reset while pending");
    core_slow = 400;
    read_value(16'h0008, previous);
    fork
      begin
        start_request();
        add_read(16'h0210);
        run_request();
      end
      begin
        #(100 * CORE_PERIOD);
        core_hold = 1'b1;
        #(20 * CORE_PERIOD);
        core_hold = 1'b0;
      end
    join
    expect_read(0, TIMEOUT, 32'd0);
    if (reply_time - request_time > 250 * CORE_PERIOD)
      fail("access did not end when the domain reset asserted");
    read_expect(16'h0008, OK, previous + 1);
    read_expect(16'h0203, OK, 32'd0);
    write_expect(16'h0005, 32'h0000_01FF, OK);

    begin_case("stopped clock");
    bx_run = 1'b0;
    rx_run[2] = 1'b0;
    eth_cycles(100);
    read_value(16'h0004, value);
    expect_equal("CLOCK_STATUS with bx and rx 2 stopped", value, 32'hA000_01DE);
    started = $time;
    read_expect(16'h0101, TIMEOUT, 32'd0);
    if ($time - started > 150 * ETH_PERIOD)
      fail("access to a stopped clock did not end at once");
    bx_run = 1'b1;
    rx_run[2] = 1'b1;
    eth_cycles(100);
    read_value(16'h0004, value);
    expect_equal("CLOCK_STATUS with every clock running", value, 32'hA000_01FF);
    read_expect(16'h0102, OK, 32'd100);

    // Stop the clock during an access, then bring it back with a reset as an unlocked PLL would
    core_slow = 400;
    fork
      begin
        start_request();
        add_read(16'h0210);
        run_request();
      end
      begin
        #(50 * CORE_PERIOD);
        core_run = 1'b0;
        core_hold = 1'b1;
      end
    join
    expect_read(0, TIMEOUT, 32'd0);
    if (reply_time - request_time > 150 * CORE_PERIOD)
      fail("access did not end when the clock stopped");
    read_expect(16'h0203, TIMEOUT, 32'd0);
    core_run = 1'b1;
    eth_cycles(20);
    core_hold = 1'b0;
    eth_cycles(20);
    read_expect(16'h0203, OK, 32'd0);

    begin_case("first cycle after release");
    write_expect(16'h0007, 32'd1024, OK);
    release_sweep("core", SWEEP_CORE, 16'h0205, CORE_PERIOD);
    release_sweep("bx", SWEEP_BX, 16'h0101, BX_PERIOD);
    release_sweep("tx", SWEEP_TX, 16'h0400, TX_PERIOD);
    release_sweep("sdram", SWEEP_SDRAM, 16'h0505, SDRAM_PERIOD);

    begin_case("soft reset");
    write_expect(16'h0006, 32'h0000_01A5, OK);
    eth_cycles(2);
    expect_equal("soft reset outputs", 32'({soft_reset_sdram, soft_reset_rx, soft_reset_tx, soft_reset_core,
                                             soft_reset_bx}), 32'hA5);
    eth_cycles(40);
    expect_equal("rgmii rx reset request cycles", rgmii_request_last, 16);
    read_expect(16'h0006, OK, 32'h0000_00A5);
    read_value(16'h0005, value);
    expect_equal("RESET_SEEN rgmii rx bit", value & 32'h100, 32'h100);
    write_expect(16'h0006, 32'h0000_0000, OK);
    eth_cycles(2);
    expect_equal("soft reset outputs", 32'({soft_reset_sdram, soft_reset_rx, soft_reset_tx, soft_reset_core,
                                             soft_reset_bx}), 32'h00);
    write_expect(16'h0005, 32'h0000_01FF, OK);
    read_expect(16'h0005, OK, 32'h0000_0000);

    begin_case("eth reset");
    core_slow = 400;
    board_addr = 4'd9;
    write_expect(16'h0003, 32'h0000_5555, OK);
    write_expect(16'h0006, 32'h0000_0001, OK);
    fork
      begin
        start_request();
        add_read(16'h0210);
        send_request(32'h0000_0E70);
      end
      begin
        @(posedge core_clk iff core_reg_valid);
        #(20 * CORE_PERIOD);
        eth_hold = 1'b1;
        eth_cycles(20);
        eth_hold = 1'b0;
      end
    join

    // Send the next request from the first cycle after the release, while the core block still works on the
    // access that crossed before the reset. A response to the request in flight would arrive first.

    eth_hold = 1'b1;
    eth_cycles(10);
    if (request_ready !== 1'b0)
      fail("request stream ready while the eth domain is in reset");
    fork
      begin
        @(negedge eth_rst);
        start_request();
        add_read(16'h0002);
        add_read(16'h0003);
        add_read(16'h0005);
        add_read(16'h0006);
        add_read(16'h0007);
        add_read(16'h0203);
        run_request();
      end
      begin
        eth_cycles(5);
        eth_hold = 1'b0;
      end
    join
    expect_read(0, OK, 32'd9);
    expect_read(1, OK, 32'd0);
    expect_read(2, OK, 32'h0000_01FF);
    expect_read(3, OK, 32'd0);
    expect_read(4, OK, 32'd1024);
    expect_read(5, OK, 32'd0);
    expect_equal("board number", 32'(board_number), 32'd9);
    if (reply_time - request_time < 200 * CORE_PERIOD)
      fail("core access did not wait for the access that crossed before the eth reset");
    #(400 * CORE_PERIOD);
    if (received_sizes.size() != 0)
      fail("request in flight across an eth reset was answered");
    read_expect(16'h0203, OK, 32'd0);

    begin_case("domain port rules");
    expect_equal("bx accesses sent in reset or too early", bx_violations, 0);
    expect_equal("core accesses sent in reset or too early", core_violations, 0);
    expect_equal("tx accesses sent in reset or too early", tx_violations, 0);
    expect_equal("sdram accesses sent in reset or too early", sdram_violations, 0);
    if (gaps_in_response != 0)
      fail($sformatf("%0d cycles without a byte inside responses", gaps_in_response));
    $display("  accesses at the domain ports: bx %0d, core %0d, tx %0d, sdram %0d",
             bx_accesses, core_accesses, tx_accesses, sdram_accesses);

    // Summary
    begin
      int passed;
      int failed;
      passed = 0;
      failed = 0;
      foreach (case_names[i]) begin
        if (case_errors[case_names[i]] == 0) begin
          passed++;
          $display("  pass: %s", case_names[i]);
        end else begin
          failed++;
          $display("  FAIL: %s (%0d errors)", case_names[i], case_errors[case_names[i]]);
        end
      end
      $display("%0d passed, %0d failed", passed, failed);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("register bus testbench: time limit reached in '%s'", current_case);
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
