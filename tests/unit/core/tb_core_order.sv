// Chip ordering testbench

module tb_core_order;

  parameter int LANES = 2;

  localparam real CORE_HALF = 4.34;
  localparam real LINK_HALF = 10.0;
  localparam real SCLK_HALF = 20.0;
  localparam real LINK_DRIVE = 3.0;
  localparam real LINK_SAMPLE = 5.0;

  localparam logic [6:0] ADDR_CONTROL     = 7'h01;
  localparam logic [6:0] ADDR_STATUS      = 7'h02;
  localparam logic [6:0] ADDR_IRQ_STATUS  = 7'h03;
  localparam logic [6:0] ADDR_ERROR       = 7'h04;
  localparam logic [6:0] ADDR_EPOCH_COUNT = 7'h05;
  localparam logic [6:0] ADDR_PASS_COUNT  = 7'h08;

  localparam logic [31:0] CONTROL_LINK_RESET = 32'h0000_0002;
  localparam logic [31:0] CONTROL_IRQ_DONE   = 32'h0000_0004;

  localparam logic [3:0] OP_MAC = 4'd1;
  localparam int WAIT_LIMIT = 40000;
  localparam int REJECTS = 32;

  // Scratchpad layout
  localparam logic [11:0] BASE_A     = 12'h000;
  localparam logic [11:0] BASE_B     = 12'h240;
  localparam logic [11:0] BASE_C     = 12'h480;
  localparam logic [11:0] BASE_D     = 12'h800;
  localparam logic [11:0] BASE_E     = 12'h840;
  localparam logic [11:0] BASE_F     = 12'h600;
  localparam logic [11:0] BASE_G     = 12'hA00;
  localparam logic [11:0] BASE_H     = 12'hA40;
  localparam logic [11:0] BASE_KEPT  = 12'hB00;
  localparam logic [11:0] BASE_FRESH = 12'hC00;

  localparam logic [31:0] FILL = 32'h1234_5678;

  logic       core_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       link_rx_clk = 1'b0;
  logic [7:0] link_rx_data = 8'd0;
  logic       link_rx_frame = 1'b0;
  wire        link_rx_ready;
  wire        link_tx_clk;
  wire  [7:0] link_tx_data;
  wire        link_tx_frame;
  logic       link_tx_ready = 1'b1;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        irq;
  wire        err;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       bist_start = 1'b0;
  wire        bist_pass;
  logic       imu_epoch = 1'b0;
  logic       pps = 1'b0;

  int          passed = 0;
  int          failed = 0;
  string       test_name = "";
  logic [31:0] received [$];
  int          tx_bytes = 0;
  logic        ready_sampled = 1'b0;
  longint      cycle = 0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(LINK_HALF) link_rx_clk = ~link_rx_clk;

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge link_rx_clk) ready_sampled <= link_rx_ready;

  kfa_chip #(
    .LANES (LANES)
  ) u_chip (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .link_rx_clk   (link_rx_clk),
    .link_rx_data  (link_rx_data),
    .link_rx_frame (link_rx_frame),
    .link_rx_ready (link_rx_ready),
    .link_tx_clk   (link_tx_clk),
    .link_tx_data  (link_tx_data),
    .link_tx_frame (link_tx_frame),
    .link_tx_ready (link_tx_ready),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .irq           (irq),
    .err           (err),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .bist_start    (bist_start),
    .bist_pass     (bist_pass),
    .imu_epoch     (imu_epoch),
    .pps           (pps)
  );

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] expected);
    if (got === expected) begin
      passed++;
      $display("order: %s: pass  %s = 0x%08x", test_name, name, got);
    end else begin
      failed++;
      $display("order: %s: FAIL  %s = 0x%08x, expected 0x%08x", test_name, name, got, expected);
    end
  endtask

  task automatic fail(input string message);
    failed++;
    $display("order: %s: FAIL  %s", test_name, message);
  endtask

  task automatic note(input string message);
    $display("order: %s: %s", test_name, message);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Small integer to FP32
  // Every value here is below 2^24, so the conversion is exact.
  function automatic logic [31:0] fp32(input int value);
    int unsigned magnitude;
    int          top;
    if (value == 0) begin
      return 32'd0;
    end
    magnitude = (value < 0) ? -value : value;
    top = 0;
    for (int b = 0; b < 24; b++) begin
      if (magnitude[b]) begin
        top = b;
      end
    end
    return {value < 0 ? 1'b1 : 1'b0, 8'(127 + top), 23'(magnitude << (23 - top))};
  endfunction

  // Run one SPI transfer
  task automatic transfer(input logic read, input logic [6:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    logic [47:0] frame;
    logic [47:0] received_bits;
    frame = {read, addr, 8'h00, read ? 32'd0 : wdata};
    received_bits = '0;
    spi_cs_n = 1'b0;
    spi_mosi = frame[47];
    #(SCLK_HALF);
    for (int i = 0; i < 48; i++) begin
      spi_sclk = 1'b1;
      received_bits[47 - i] = spi_miso;
      #(SCLK_HALF);
      spi_sclk = 1'b0;
      if (i < 47) begin
        spi_mosi = frame[46 - i];
      end
      #(SCLK_HALF);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    rdata = received_bits[31:0];
    #100;
  endtask

  task automatic read_register(input logic [6:0] addr, output logic [31:0] value);
    transfer(1'b1, addr, 32'd0, value);
  endtask

  task automatic write_register(input logic [6:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    transfer(1'b0, addr, value, unused);
  endtask

  task automatic check_register(input string name, input logic [6:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    read_register(addr, value);
    check(name, value, expected);
  endtask

  // Send words on the link, one byte per clock edge
  // A byte goes out only while ready was sampled high at the last rising edge,
  // which stays within the 16 bytes that the chip takes after ready falls.
  task automatic send_words(input logic [31:0] words [$]);
    longint deadline;
    deadline = cycle + WAIT_LIMIT;
    foreach (words[w]) begin
      for (int b = 0; b < 4; b++) begin
        @(link_rx_clk);
        while (ready_sampled !== 1'b1) begin
          #(LINK_DRIVE);
          link_rx_frame = 1'b0;
          if (cycle > deadline) begin
            fail($sformatf("link_rx_ready low for %0d core cycles", WAIT_LIMIT));
            return;
          end
          @(link_rx_clk);
        end
        #(LINK_DRIVE);
        link_rx_frame = 1'b1;
        link_rx_data = words[w][8 * b +: 8];
      end
    end
    @(link_rx_clk);
    #(LINK_DRIVE);
    link_rx_frame = 1'b0;
    link_rx_data = 8'd0;
  endtask

  // Collect transmitted words
  // Each byte is sampled in the middle of its clock phase.
  initial begin
    logic [31:0] word;
    forever begin
      @(link_tx_clk);
      #(LINK_SAMPLE);
      if (link_tx_frame === 1'b1) begin
        word[8 * tx_bytes +: 8] = link_tx_data;
        tx_bytes++;
        if (tx_bytes == 4) begin
          received.push_back(word);
          tx_bytes = 0;
        end
      end
    end
  end

  function automatic logic [31:0] header(input logic [3:0] kind, input int length, input logic [11:0] addr);
    return {kind, 12'(length - 1), 4'd0, addr};
  endfunction

  task automatic write_frame(input logic [11:0] addr, input logic [31:0] data [$]);
    logic [31:0] words [$];
    words = data;
    words.push_front(header(4'd1, data.size(), addr));
    send_words(words);
  endtask

  task automatic read_frame(input logic [11:0] addr, input int length);
    logic [31:0] words [$];
    words.push_back(header(4'd2, length, addr));
    send_words(words);
  endtask

  // Read a span
  task automatic read_span(input logic [11:0] addr, input int length,
                           output logic [31:0] data [$], output logic answered);
    longint start;
    received = {};
    read_frame(addr, length);
    start = cycle;
    while (received.size() < length + 1 && cycle < start + WAIT_LIMIT) begin
      @(posedge core_clk);
    end
    data = {};
    answered = (received.size() == length + 1);
    if (!answered) begin
      fail($sformatf("read of 0x%03x: %0d of %0d words in %0d core cycles",
                     addr, received.size(), length + 1, WAIT_LIMIT));
      return;
    end
    note($sformatf("read of 0x%03x answered %0d core cycles after its header", addr, cycle - start));
    check($sformatf("read header 0x%03x", addr), received[0], header(4'd2, length, addr));
    for (int i = 1; i <= length; i++) begin
      data.push_back(received[i]);
    end
  endtask

  // Compare a span
  task automatic compare_span(input string name, input logic [31:0] got [$], input logic [31:0] expected [$]);
    int mismatches;
    mismatches = 0;
    foreach (expected[i]) begin
      if (got[i] !== expected[i]) begin
        if (mismatches < 4) begin
          $display("order: %s:   %s word %0d = 0x%08x, expected 0x%08x", test_name, name, i, got[i], expected[i]);
        end
        mismatches++;
      end
    end
    if (mismatches == 0) begin
      passed++;
      $display("order: %s: pass  %s, %0d words", test_name, name, expected.size());
    end else begin
      failed++;
      $display("order: %s: FAIL  %s, %0d of %0d words differ", test_name, name, mismatches, expected.size());
    end
  endtask

  // MAC descriptor frame
  function automatic void mac_descriptor(output logic [31:0] words [$], input int m, input int k, input int n,
                                         input logic [11:0] base_a, input int pitch_a,
                                         input logic [11:0] base_b, input int pitch_b,
                                         input logic [11:0] base_c, input int pitch_c,
                                         input logic irq_flag, input logic gated, input int epoch);
    words = {};
    words.push_back(header(4'd3, 8, 12'd0));
    words.push_back({OP_MAC, irq_flag, gated, 26'd0});
    words.push_back({11'd0, 5'(n), 3'd0, 5'(k), 3'd0, 5'(m)});
    words.push_back({4'd0, 12'(pitch_a), 4'd0, base_a});
    words.push_back({4'd0, 12'(pitch_b), 4'd0, base_b});
    words.push_back(32'd0);
    words.push_back({4'd0, 12'(pitch_c), 4'd0, base_c});
    words.push_back(32'd0);
    words.push_back({16'd0, 16'(epoch)});
  endfunction

  // Rejected descriptors, MAC with m = 0
  task automatic send_rejects(input int count);
    logic [31:0] words [$];
    for (int i = 0; i < count; i++) begin
      mac_descriptor(words, 0, 8, 8, BASE_D, 8, BASE_D, 8, BASE_E, 8, 1'b0, 1'b0, 0);
      send_words(words);
    end
  endtask

  // Matrix of small positive integers
  function automatic void small_matrix(output int values [], input int rows, input int columns, input int seed);
    values = new[rows * columns];
    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < columns; c++) begin
        values[r * columns + c] = 1 + (seed * r + 2 * c + seed) % 4;
      end
    end
  endfunction

  // Integer matrix product
  // Every product and sum is positive and below 2^24, so the FMA chain gives
  // these exactly.
  function automatic void multiply(output logic [31:0] product [$], input int a [], input int b [],
                                   input int m, input int k, input int n);
    int sum;
    product = {};
    for (int i = 0; i < m; i++) begin
      for (int j = 0; j < n; j++) begin
        sum = 0;
        for (int t = 0; t < k; t++) begin
          sum += a[i * k + t] * b[t * n + j];
        end
        product.push_back(fp32(sum));
      end
    end
  endfunction

  function automatic void to_words(output logic [31:0] words [$], input int values []);
    words = {};
    foreach (values[i]) begin
      words.push_back(fp32(values[i]));
    end
  endfunction

  // Poll PASS_COUNT
  task automatic wait_pass_count(input int expected, input longint deadline);
    logic [31:0] value;
    read_register(ADDR_PASS_COUNT, value);
    while (value[15:0] < 16'(expected) && cycle < deadline) begin
      wait_cycles(200);
      read_register(ADDR_PASS_COUNT, value);
    end
    check("PASS_COUNT", value, 32'(expected));
  endtask

  // Chip reset
  task automatic chip_reset();
    rst_n = 1'b0;
    link_rx_frame = 1'b0;
    link_rx_data = 8'd0;
    imu_epoch = 1'b0;
    #200;
    rst_n = 1'b1;
    #200;
    received = {};
    tx_bytes = 0;
  endtask

  // Epoch strobe
  task automatic epoch_strobe();
    imu_epoch = 1'b1;
    #30;
    imu_epoch = 1'b0;
    #30;
  endtask

  // Rejected descriptors behind a gated pass that waits for its epoch
  task automatic test_rejects_behind_gated_pass();
    int          d_values [];
    logic [31:0] words [$];
    logic [31:0] expected [$];
    logic [31:0] data [$];
    logic [31:0] epoch;
    logic        answered;

    small_matrix(d_values, 8, 8, 3);
    multiply(expected, d_values, d_values, 8, 8, 8);

    note("writing D and E");
    to_words(words, d_values);
    write_frame(BASE_D, words);
    words = {};
    repeat (64) words.push_back(FILL);
    write_frame(BASE_E, words);
    write_register(ADDR_CONTROL, CONTROL_IRQ_DONE);

    // Gate the pass on the next epoch
    read_register(ADDR_EPOCH_COUNT, epoch);
    note($sformatf("sending a MAC E = D x D gated on epoch %0d", epoch + 1));
    mac_descriptor(words, 8, 8, 8, BASE_D, 8, BASE_D, 8, BASE_E, 8, 1'b1, 1'b1, epoch + 1);
    send_words(words);

    note($sformatf("sending %0d rejected descriptors", REJECTS));
    send_rejects(REJECTS);
    wait_cycles(200);
    check_register("PASS_COUNT before the epoch", ADDR_PASS_COUNT, 32'(REJECTS));
    check_register("IRQ_STATUS before the epoch", ADDR_IRQ_STATUS, 32'd0);

    note("pulsing imu_epoch");
    epoch_strobe();
    wait_cycles(2000);

    read_span(BASE_E, 64, data, answered);
    if (answered) begin
      compare_span("E = D x D", data, expected);
    end
    check_register("EPOCH_COUNT", ADDR_EPOCH_COUNT, epoch + 1);
    check_register("PASS_COUNT", ADDR_PASS_COUNT, 32'(REJECTS + 1));
    check_register("IRQ_STATUS", ADDR_IRQ_STATUS, 32'd1);
    check_register("ERROR", ADDR_ERROR, 32'h0000_0004);
    check("irq pin", {31'd0, irq}, 32'd1);
  endtask

  // Rejected descriptors behind a pass that waits for a running pass
  task automatic test_rejects_behind_running_pass();
    int          a_values [];
    int          b_values [];
    int          d_values [];
    logic [31:0] words [$];
    logic [31:0] expected_c [$];
    logic [31:0] expected_e [$];
    logic [31:0] data [$];
    logic        answered;

    small_matrix(a_values, 24, 24, 1);
    small_matrix(b_values, 24, 24, 2);
    small_matrix(d_values, 8, 8, 3);
    multiply(expected_c, a_values, b_values, 24, 24, 24);
    multiply(expected_e, d_values, d_values, 8, 8, 8);

    note("writing A, B, D and E");
    to_words(words, a_values);
    write_frame(BASE_A, words);
    to_words(words, b_values);
    write_frame(BASE_B, words);
    to_words(words, d_values);
    write_frame(BASE_D, words);
    words = {};
    repeat (64) words.push_back(FILL);
    write_frame(BASE_E, words);
    write_register(ADDR_CONTROL, CONTROL_IRQ_DONE);

    note("sending a 24 x 24 x 24 MAC C = A x B and an 8 x 8 x 8 MAC E = D x D");
    mac_descriptor(words, 24, 24, 24, BASE_A, 24, BASE_B, 24, BASE_C, 24, 1'b0, 1'b0, 0);
    send_words(words);
    mac_descriptor(words, 8, 8, 8, BASE_D, 8, BASE_D, 8, BASE_E, 8, 1'b1, 1'b0, 0);
    send_words(words);

    note($sformatf("sending %0d rejected descriptors", REJECTS));
    send_rejects(REJECTS);
    check_register("PASS_COUNT behind the running pass", ADDR_PASS_COUNT, 32'(REJECTS));
    check_register("IRQ_STATUS behind the running pass", ADDR_IRQ_STATUS, 32'd0);

    wait_pass_count(REJECTS + 2, cycle + WAIT_LIMIT);
    read_span(BASE_E, 64, data, answered);
    if (answered) begin
      compare_span("E = D x D", data, expected_e);
    end
    read_span(BASE_C, 576, data, answered);
    if (answered) begin
      compare_span("C = A x B", data, expected_c);
    end
    check_register("IRQ_STATUS", ADDR_IRQ_STATUS, 32'd1);
    check_register("ERROR", ADDR_ERROR, 32'h0000_0004);
    check("irq pin", {31'd0, irq}, 32'd1);
  endtask

  // Link reset behind eight passes
  task automatic link_reset_behind_full_scoreboard(input logic [31:0] kept_word);
    int          a_values [];
    int          b_values [];
    int          g_values [];
    logic [31:0] words [$];
    int          rows [8] = '{12, 4, 8, 6, 10, 4, 12, 8};
    longint      deadline;

    small_matrix(a_values, 24, 24, 1);
    small_matrix(b_values, 24, 24, 2);
    g_values = '{1, 2, 3, 4};

    note("writing A, B, G and the kept block");
    to_words(words, a_values);
    write_frame(BASE_A, words);
    to_words(words, b_values);
    write_frame(BASE_B, words);
    to_words(words, g_values);
    write_frame(BASE_G, words);
    words = {kept_word};
    write_frame(BASE_KEPT, words);

    // Fill the scoreboard with eight MACs
    note("sending eight MACs of 4 to 12 x 24 x 24");
    foreach (rows[i]) begin
      mac_descriptor(words, rows[i], 24, 24, BASE_A, 24, BASE_B, 24, (i % 2 == 0) ? BASE_C : BASE_F, 24,
                     1'b0, 1'b0, 0);
      send_words(words);
    end
    wait_cycles(100);
    check_register("STATUS with 8 entries held", ADDR_STATUS, 32'h0000_0807);

    note("sending a 2 x 2 x 2 MAC H = G x G, a write and a read behind them");
    mac_descriptor(words, 2, 2, 2, BASE_G, 2, BASE_G, 2, BASE_H, 2, 1'b0, 1'b0, 0);
    send_words(words);
    words = {~kept_word};
    write_frame(BASE_KEPT, words);
    read_frame(BASE_KEPT, 1);
    wait_cycles(100);
    check_register("STATUS before the link reset", ADDR_STATUS, 32'h0000_0807);
    check_register("PASS_COUNT before the link reset", ADDR_PASS_COUNT, 32'd0);

    note("resetting the link");
    write_register(ADDR_CONTROL, CONTROL_LINK_RESET);
    write_register(ADDR_CONTROL, 32'd0);
    deadline = cycle + WAIT_LIMIT;
    while (ready_sampled !== 1'b1 && cycle < deadline) begin
      @(posedge core_clk);
    end
    if (ready_sampled !== 1'b1) begin
      fail("link_rx_ready stays low after the link reset");
    end
    received = {};
    tx_bytes = 0;
  endtask

  // Checks after the link reset
  task automatic check_after_link_reset(input longint deadline);
    logic [31:0] data [$];
    logic [31:0] expected [$];
    logic        answered;

    note("waiting for the nine passes");
    wait_pass_count(9, deadline);
    read_span(BASE_H, 4, data, answered);
    if (answered) begin
      expected = {fp32(7), fp32(10), fp32(15), fp32(22)};
      compare_span("H = G x G", data, expected);
    end
    check_register("ERROR", ADDR_ERROR, 32'd0);
    check_register("STATUS", ADDR_STATUS, 32'h0000_0003);
    check("err pin", {31'd0, err}, 32'd0);
  endtask

  // Link reset with a descriptor waiting for an entry, then a write and a read
  task automatic test_link_reset_write_read();
    logic [31:0] data [$];
    logic [31:0] words [$];
    logic [31:0] word;
    logic        answered;
    longint      deadline;

    link_reset_behind_full_scoreboard(32'hC0DE_0001);
    deadline = cycle + WAIT_LIMIT;

    word = 32'h5EED_F00D;
    note("writing one word to a fresh block and reading it back");
    words = {word};
    write_frame(BASE_FRESH, words);
    read_span(BASE_FRESH, 1, data, answered);
    if (answered) begin
      check("fresh word", data[0], word);
    end
    check_after_link_reset(deadline);
  endtask

  // Link reset with a descriptor waiting for an entry, then a read alone
  task automatic test_link_reset_read();
    logic [31:0] data [$];
    logic        answered;
    longint      deadline;

    link_reset_behind_full_scoreboard(32'hC0DE_0002);
    deadline = cycle + WAIT_LIMIT;

    // Expect the old word, because the write behind the descriptor was still in
    // the receive FIFO and the link reset dropped it.
    note("reading the kept block");
    read_span(BASE_KEPT, 1, data, answered);
    if (answered) begin
      check("kept word", data[0], 32'hC0DE_0002);
    end
    check_after_link_reset(deadline);
  endtask

  string selected;
  string names [4] = '{"rejects_behind_gated_pass", "rejects_behind_running_pass",
                       "link_reset_write_read", "link_reset_read"};
  int    tests_run = 0;
  int    tests_failed = 0;
  int    total_passed = 0;
  int    total_failed = 0;
  longint start_cycle;

  initial begin
    if (!$value$plusargs("test=%s", selected)) begin
      selected = "all";
    end
    $display("order: start, LANES = %0d, tests %s", LANES, selected);

    foreach (names[t]) begin
      if (selected != "all" && selected != names[t]) begin
        continue;
      end
      test_name = names[t];
      passed = 0;
      failed = 0;
      chip_reset();
      start_cycle = cycle;
      $display("order: %s: start", test_name);
      case (t)
        0: test_rejects_behind_gated_pass();
        1: test_rejects_behind_running_pass();
        2: test_link_reset_write_read();
        3: test_link_reset_read();
        default: ;
      endcase
      $display("order: %s: %0d passed, %0d failed, %0d core cycles", test_name, passed, failed, cycle - start_cycle);
      tests_run++;
      total_passed += passed;
      total_failed += failed;
      if (failed != 0) begin
        tests_failed++;
      end
    end

    if (tests_run == 0) begin
      $fatal(1, "order: no test named %s", selected);
    end
    $display("order: %0d of %0d tests passed, %0d checks passed, %0d failed",
             tests_run - tests_failed, tests_run, total_passed, total_failed);
    if (tests_failed != 0) begin
      $fatal(1, "order: tests failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $fatal(1, "order: time-out");
  end

endmodule
