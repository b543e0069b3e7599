// Link loopback testbench
`timescale 1ns / 1ps

module tb_link;

  integer seed = 1;
  integer bad = 0;
  string  test_name = "loopback";
  integer errors = 0;

  function automatic integer random_range(input integer low, input integer high);
    integer value;
    value = $random(seed);
    if (value < 0) begin
      value = -value;
    end
    return low + (value % (high - low + 1));
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    $display("FAIL at %0d ns: %s", $time, message);
    if (errors > 10) begin
      $display("FAIL tb_link %s: stopping after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  // Clocks
  logic core_clk = 1'b0;
  logic link_rx_clk = 1'b0;

  always #4.34 core_clk = ~core_clk;
  always #10 link_rx_clk = ~link_rx_clk;

  // Clocks and resets
  logic rst_n = 1'b0;
  logic link_reset = 1'b0;
  logic link_clk;
  logic rx_core_clk;
  logic tx_core_clk;
  logic link_core_rst_n;
  logic link_link_rst_n;
  logic rx_core_wake;
  logic tx_core_wake;

  kfa_clk_rst #(
    .LANES(1)
  ) u_clk_rst (
    .core_clk(core_clk),
    .link_rx_clk(link_rx_clk),
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .engine_reset(1'b0),
    .link_reset(link_reset),
    .bist_hold(1'b0),
    .lane_wake(1'b0),
    .rsq_wake(1'b0),
    .xbar_wake(1'b0),
    .control_wake(1'b0),
    .rx_core_wake(rx_core_wake),
    .tx_core_wake(tx_core_wake),
    .link_clk(link_clk),
    .spi_clk(),
    .lane_clk(),
    .rsq_clk(),
    .xbar_clk(),
    .control_clk(),
    .rx_core_clk(rx_core_clk),
    .tx_core_clk(tx_core_clk),
    .chip_rst_n(),
    .engine_rst_n(),
    .link_core_rst_n(link_core_rst_n),
    .link_link_rst_n(link_link_rst_n),
    .spi_rst_n()
  );

  // Receiver
  logic [7:0]  link_rx_data = '0;
  logic        link_rx_frame = 1'b0;
  logic        link_rx_ready;
  logic        frame_error;
  logic        rx_overflow;
  logic        alloc_valid;
  logic        alloc_ready = 1'b0;
  logic [1:0]  alloc_type;
  logic [63:0] alloc_rmask;
  logic [63:0] alloc_wmask;
  logic        desc_alloc_done = 1'b0;
  logic        desc_held;
  logic        write_go_valid = 1'b0;
  logic        write_go_ack;
  logic        write_retire;
  logic        write_req_valid;
  logic        write_req_write;
  logic [11:0] write_req_addr;
  logic [31:0] write_req_wdata;
  logic        write_req_grant;
  logic        desc_word_valid;
  logic [31:0] desc_word;
  logic        desc_last;
  logic        desc_abort;
  logic        cmd_valid;
  logic [31:0] cmd_header;
  logic        cmd_pop;

  kfa_link_rx u_rx (
    .link_clk(link_clk),
    .link_rst_n(link_link_rst_n),
    .link_rx_data(link_rx_data),
    .link_rx_frame(link_rx_frame),
    .link_rx_ready(link_rx_ready),
    .core_clk(core_clk),
    .core_gated_clk(rx_core_clk),
    .core_rst_n(link_core_rst_n),
    .core_wake(rx_core_wake),
    .frame_error(frame_error),
    .rx_overflow(rx_overflow),
    .alloc_valid(alloc_valid),
    .alloc_ready(alloc_ready),
    .alloc_type(alloc_type),
    .alloc_rmask(alloc_rmask),
    .alloc_wmask(alloc_wmask),
    .desc_alloc_done(desc_alloc_done),
    .desc_held(desc_held),
    .go_valid(write_go_valid),
    .go_ack(write_go_ack),
    .retire(write_retire),
    .req_valid(write_req_valid),
    .req_write(write_req_write),
    .req_addr(write_req_addr),
    .req_wdata(write_req_wdata),
    .req_grant(write_req_grant),
    .desc_word_valid(desc_word_valid),
    .desc_word(desc_word),
    .desc_last(desc_last),
    .desc_abort(desc_abort),
    .cmd_valid(cmd_valid),
    .cmd_header(cmd_header),
    .cmd_pop(cmd_pop),
    .bist_clk(core_clk),
    .bist_clock_select(1'b0),
    .bist_en(1'b0),
    .bist_select(1'b0),
    .bist_write(1'b0),
    .bist_read(1'b0),
    .bist_address(8'd0),
    .bist_wdata(32'd0),
    .bist_a_rdata(),
    .bist_b_rdata()
  );

  // Transmitter
  logic        read_go_valid = 1'b0;
  logic        read_go_ack;
  logic        read_retire;
  logic        read_req_valid;
  logic        read_req_write;
  logic [11:0] read_req_addr;
  logic [31:0] read_req_wdata;
  logic        read_req_grant;
  logic        rsp_valid = 1'b0;
  logic [31:0] rsp_data = '0;
  logic        link_tx_clk;
  logic [7:0]  link_tx_data;
  logic        link_tx_frame;
  logic        link_tx_ready = 1'b1;

  kfa_link_tx u_tx (
    .core_clk(core_clk),
    .core_gated_clk(tx_core_clk),
    .core_rst_n(link_core_rst_n),
    .core_wake(tx_core_wake),
    .cmd_valid(cmd_valid),
    .cmd_header(cmd_header),
    .cmd_pop(cmd_pop),
    .go_valid(read_go_valid),
    .go_ack(read_go_ack),
    .retire(read_retire),
    .req_valid(read_req_valid),
    .req_write(read_req_write),
    .req_addr(read_req_addr),
    .req_wdata(read_req_wdata),
    .req_grant(read_req_grant),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .link_clk(link_clk),
    .link_rx_clk(link_rx_clk),
    .link_rst_n(link_link_rst_n),
    .link_tx_clk(link_tx_clk),
    .link_tx_data(link_tx_data),
    .link_tx_frame(link_tx_frame),
    .link_tx_ready(link_tx_ready),
    .bist_clk(core_clk),
    .bist_clock_select(1'b0),
    .bist_en(1'b0),
    .bist_select(1'b0),
    .bist_write(1'b0),
    .bist_read(1'b0),
    .bist_address(8'd0),
    .bist_wdata(32'd0),
    .bist_a_rdata(),
    .bist_b_rdata()
  );

  // Host and scratchpad state

  logic [31:0] host_memory [0:4095];
  logic [31:0] memory [0:4095];

  logic [7:0]  host_bytes [$];
  logic [31:0] expected_tx_words [$];
  logic [11:0] expected_write_address [$];
  logic [31:0] expected_write_data [$];
  integer      expected_write_frame [$];
  integer      expected_kind [$];
  logic [63:0] expected_rmask [$];
  logic [63:0] expected_wmask [$];
  logic [31:0] expected_desc_words [$];
  integer      expected_read_length [$];
  logic [11:0] expected_read_address [$];

  integer frames_sent = 0;
  integer write_frames = 0;
  integer read_frames = 0;
  integer desc_frames = 0;
  integer write_frame_id = 0;
  integer retired_write_frames = 0;
  integer pause_percent = 0;
  integer host_budget = 1 << 30;
  integer budget_limit = 16;
  integer host_hold = 0;
  integer ready_low_samples = 0;
  integer bytes_sent = 0;
  integer corrupt_at = -1;
  integer tx_pause_percent = 0;
  integer tx_pause_left = 0;
  integer tx_pauses = 0;
  integer tx_bytes_received = 0;
  integer tx_rule_violations = 0;
  integer write_grant_percent = 70;
  integer read_grant_percent = 70;
  integer write_stall_left = 0;
  integer stall_percent = 0;
  integer rx_words_granted = 0;
  integer tx_words_requested = 0;

  function automatic logic [63:0] span_blocks(input integer address, input integer length);
    logic [63:0] mask;
    mask = '0;
    for (int b = address / 64; b <= (address + length - 1) / 64; b++) begin
      mask[b] = 1'b1;
    end
    return mask;
  endfunction

  task automatic push_word(input logic [31:0] word);
    for (int i = 0; i < 4; i++) begin
      host_bytes.push_back(word[8 * i +: 8]);
    end
  endtask

  // Build a write frame
  task automatic send_write(input integer address, input integer length);
    logic [31:0] word;
    push_word({4'h1, 12'(length - 1), 4'h0, 12'(address)});
    for (int i = 0; i < length; i++) begin
      word = $random(seed);
      push_word(word);
      host_memory[address + i] = word;
      expected_write_address.push_back(12'(address + i));
      expected_write_data.push_back(word);
      expected_write_frame.push_back(write_frame_id);
    end
    write_frame_id = write_frame_id + 1;
    expected_kind.push_back(0);
    expected_rmask.push_back('0);
    expected_wmask.push_back(span_blocks(address, length));
    frames_sent = frames_sent + 1;
    write_frames = write_frames + 1;
  endtask

  // Build a read frame
  task automatic send_read(input integer address, input integer length);
    logic [31:0] header;
    header = {4'h2, 12'(length - 1), 4'h0, 12'(address)};
    push_word(header);
    expected_tx_words.push_back(header);
    for (int i = 0; i < length; i++) begin
      expected_tx_words.push_back(host_memory[address + i]);
    end
    expected_kind.push_back(1);
    expected_rmask.push_back(span_blocks(address, length));
    expected_wmask.push_back('0);
    expected_read_length.push_back(length);
    expected_read_address.push_back(12'(address));
    frames_sent = frames_sent + 1;
    read_frames = read_frames + 1;
  endtask

  // Build a descriptor frame
  task automatic send_descriptor();
    logic [31:0] word;
    push_word({4'h3, 12'd7, 16'h0000});
    for (int i = 0; i < 8; i++) begin
      word = $random(seed);
      push_word(word);
      expected_desc_words.push_back(word);
    end
    expected_kind.push_back(2);
    frames_sent = frames_sent + 1;
    desc_frames = desc_frames + 1;
  endtask

  // Build a frame the receiver must drop
  task automatic send_unchecked(input logic [31:0] header, input integer payload);
    push_word(header);
    for (int i = 0; i < payload; i++) begin
      push_word($random(seed));
    end
  endtask

  // Build one random frame
  task automatic send_random_frame(input integer long_percent);
    integer kind;
    integer length;
    integer address;
    kind = random_range(1, 100);
    if (random_range(1, 100) <= long_percent) begin
      length = random_range(200, 320);
    end else begin
      length = random_range(1, 40);
    end
    address = random_range(0, 4096 - length);
    if (kind <= 45) begin
      send_write(address, length);
    end else if (kind <= 80) begin
      send_read(address, length);
    end else begin
      send_descriptor();
    end
  endtask

  // Host sender

  // Sample link_rx_ready on each rising edge
  always @(posedge link_rx_clk) begin
    if (link_rx_ready === 1'b1) begin
      host_budget = 1 << 30;
    end else begin
      ready_low_samples = ready_low_samples + 1;
      if (host_budget > budget_limit) begin
        host_budget = budget_limit;
      end
    end
  end

  // Drive one byte per edge, 5 ns after the previous edge
  always @(link_rx_clk) begin
    #5;
    if (host_hold == 0 && host_bytes.size() != 0 && host_budget > 0 && random_range(1, 100) > pause_percent) begin
      link_rx_frame = 1'b1;
      link_rx_data = host_bytes.pop_front();
      if (bytes_sent == corrupt_at) begin
        link_rx_data = link_rx_data ^ 8'h10;
      end
      host_budget = host_budget - 1;
      bytes_sent = bytes_sent + 1;
    end else begin
      link_rx_frame = 1'b0;
      link_rx_data = $random(seed);
    end
  end

  // Track the lowest free count of the receive FIFO
  integer lowest_free = 256;

  always @(posedge link_rx_clk) begin
    if (link_link_rst_n === 1'b1 && u_rx.fifo_write_free < lowest_free) begin
      lowest_free = u_rx.fifo_write_free;
    end
  end

  // Host receiver

  logic ready_sample [0:1048575];
  logic ready_intent = 1'b1;
  logic ready_intent_previous = 1'b1;
  logic [31:0] receive_word = '0;
  integer receive_count = 0;

  function automatic integer cycle_of(input real edge_time);
    return $rtoi((edge_time - 10.0) / 20.0 + 0.25);
  endfunction

  // Record what the transmitter samples on each rising edge
  always @(posedge link_rx_clk) begin
    ready_sample[cycle_of($realtime) % 1048576] = ready_intent;
  end

  // Drive link_tx_ready with pauses, away from the rising edge
  always @(negedge link_rx_clk) begin
    #5;
    if (tx_pause_left > 0) begin
      tx_pause_left = tx_pause_left - 1;
      ready_intent = tx_pause_left == 0;
    end else if (random_range(1, 100) <= tx_pause_percent) begin
      tx_pause_left = random_range(1, 12);
      tx_pauses = tx_pauses + 1;
      ready_intent = 1'b0;
    end else begin
      ready_intent = 1'b1;
    end
    link_tx_ready = (bad == 2) ? ready_intent_previous : ready_intent;
    ready_intent_previous = ready_intent;
  end

  // Sample each byte a quarter period after its edge
  always @(link_tx_clk) begin : receive_edge
    logic rising;
    real edge_time;
    integer cycle;
    logic allowed;
    rising = link_tx_clk;
    edge_time = $realtime;
    #5;
    if (link_link_rst_n === 1'b1 && link_tx_frame === 1'b1) begin
      if (rising) begin
        cycle = cycle_of(edge_time);
        allowed = ready_sample[(cycle - 2) % 1048576] | ready_sample[(cycle - 3) % 1048576];
      end else begin
        cycle = cycle_of(edge_time - 10.0);
        allowed = ready_sample[(cycle - 2) % 1048576];
      end
      if (!allowed) begin
        tx_rule_violations = tx_rule_violations + 1;
        fail($sformatf("byte sent on the %s edge of cycle %0d after link_tx_ready was sampled low", rising ? "rising" : "falling", cycle));
      end
      tx_bytes_received = tx_bytes_received + 1;
      receive_word[8 * receive_count +: 8] = link_tx_data;
      receive_count = receive_count + 1;
      if (receive_count == 4) begin
        receive_count = 0;
        if (expected_tx_words.size() == 0) begin
          fail($sformatf("unexpected transmit word %h", receive_word));
        end else begin
          if (receive_word !== expected_tx_words[0]) begin
            fail($sformatf("transmit word %h, expected %h", receive_word, expected_tx_words[0]));
          end
          void'(expected_tx_words.pop_front());
        end
      end
    end
  end

  // Scratchpad ports

  logic write_grant_enable = 1'b0;
  logic read_grant_enable = 1'b0;
  logic [31:0] read_pipe_data [0:2];
  logic [2:0]  read_pipe_valid = '0;

  assign write_req_grant = write_req_valid & write_grant_enable;
  assign read_req_grant = read_req_valid & read_grant_enable;

  // Pick grants between clock edges
  always @(negedge core_clk) begin
    if (write_stall_left > 0) begin
      write_stall_left = write_stall_left - 1;
      write_grant_enable = 1'b0;
    end else if (random_range(1, 10000) <= stall_percent) begin
      write_stall_left = random_range(300, 1500);
      write_grant_enable = 1'b0;
    end else begin
      write_grant_enable = random_range(1, 100) <= write_grant_percent;
    end
    read_grant_enable = random_range(1, 100) <= read_grant_percent;
  end

  // Scoreboard model

  integer entry_kind [0:255];
  logic [63:0] entry_rmask [0:255];
  logic [63:0] entry_wmask [0:255];
  integer entry_started [0:255];
  integer entry_retire_at [0:255];
  integer entry_length [0:255];
  integer entry_count [0:255];
  integer entry_next_address [0:255];
  integer live [$];
  integer next_entry = 0;
  integer desc_count = 0;
  integer desc_alloc_wait = -1;

  // The fetch holds a descriptor from its last word until its entry
  assign desc_held = desc_alloc_wait >= 0;
  integer core_cycle = 0;
  integer current_write_frame = 0;

  function automatic integer oldest_of(input integer kind);
    for (int i = 0; i < live.size(); i++) begin
      if (entry_kind[live[i]] == kind) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic logic may_start(input integer position);
    integer id;
    integer older;
    id = live[position];
    if (entry_started[id] != 0) begin
      return 1'b0;
    end
    for (int i = 0; i < position; i++) begin
      older = live[i];
      if ((entry_wmask[older] & (entry_rmask[id] | entry_wmask[id])) != '0) begin
        return 1'b0;
      end
      if ((entry_rmask[older] & entry_wmask[id]) != '0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic allocate(input integer kind, input logic [63:0] rmask, input logic [63:0] wmask);
    integer id;
    id = next_entry % 256;
    next_entry = next_entry + 1;
    entry_kind[id] = kind;
    entry_rmask[id] = rmask;
    entry_wmask[id] = wmask;
    entry_started[id] = 0;
    entry_retire_at[id] = 0;
    entry_count[id] = 0;
    live.push_back(id);
    if (expected_kind.size() == 0) begin
      fail($sformatf("unexpected allocation of kind %0d", kind));
    end else begin
      if (expected_kind[0] != kind) begin
        fail($sformatf("allocation of kind %0d, expected kind %0d", kind, expected_kind[0]));
      end
      void'(expected_kind.pop_front());
    end
  endtask

  task automatic remove_live(input integer position);
    live.delete(position);
  endtask

  always @(posedge core_clk) begin : scoreboard_model
    integer position;
    integer id;
    logic [63:0] pass_mask;
    core_cycle = core_cycle + 1;

    // Abort writes and reads while the link is in reset
    if (desc_abort === 1'b1) begin
      for (int i = live.size() - 1; i >= 0; i--) begin
        if (entry_kind[live[i]] != 2) begin
          remove_live(i);
        end
      end
      desc_count = 0;
    end

    // Take allocations
    if (alloc_valid === 1'b1 && alloc_ready) begin
      if (alloc_type > 2'd1) begin
        fail($sformatf("receiver allocated type %0d", alloc_type));
      end
      if (expected_rmask.size() == 0) begin
        fail("unexpected receiver allocation");
      end else begin
        if (alloc_rmask !== expected_rmask[0] || alloc_wmask !== expected_wmask[0]) begin
          fail($sformatf("allocation masks r %h w %h, expected r %h w %h", alloc_rmask, alloc_wmask, expected_rmask[0], expected_wmask[0]));
        end
        void'(expected_rmask.pop_front());
        void'(expected_wmask.pop_front());
      end
      allocate(alloc_type, alloc_rmask, alloc_wmask);
      if (alloc_type == 2'd1 && expected_read_length.size() != 0) begin
        entry_length[(next_entry - 1) % 256] = expected_read_length.pop_front();
        entry_next_address[(next_entry - 1) % 256] = expected_read_address.pop_front();
      end
    end

    // Collect descriptor words
    if (desc_word_valid === 1'b1) begin
      if (expected_desc_words.size() == 0) begin
        fail("unexpected descriptor word");
      end else begin
        if (desc_word !== expected_desc_words[0]) begin
          fail($sformatf("descriptor word %h, expected %h", desc_word, expected_desc_words[0]));
        end
        void'(expected_desc_words.pop_front());
      end
      if (desc_last !== (desc_count == 7)) begin
        fail($sformatf("desc_last %b on descriptor word %0d", desc_last, desc_count));
      end
      desc_count = desc_count + 1;
      if (desc_last === 1'b1) begin
        desc_count = 0;
        desc_alloc_wait = random_range(1, 6);
      end
    end

    // Allocate the descriptor a few cycles later
    desc_alloc_done <= 1'b0;
    if (desc_alloc_wait > 0) begin
      desc_alloc_wait = desc_alloc_wait - 1;
    end else if (desc_alloc_wait == 0 && live.size() < 8) begin
      pass_mask = '0;
      pass_mask[random_range(0, 63)] = 1'b1;
      allocate(2, '0, pass_mask);
      entry_length[(next_entry - 1) % 256] = random_range(5, 60);
      desc_alloc_wait = -1;
      desc_alloc_done <= 1'b1;
    end

    // Start and retire passes
    position = oldest_of(2);
    if (position >= 0) begin
      id = live[position];
      if (entry_started[id] == 0 && may_start(position)) begin
        entry_started[id] = 1;
        entry_retire_at[id] = core_cycle + entry_length[id];
      end else if (entry_started[id] != 0 && core_cycle >= entry_retire_at[id]) begin
        remove_live(position);
      end
    end

    // Serve write starts, grants and retirements
    if (write_go_ack === 1'b1) begin
      position = oldest_of(0);
      if (position < 0 || entry_started[live[position]] != 0) begin
        fail("write go_ack with no waiting write entry");
      end else begin
        entry_started[live[position]] = 1;
      end
    end
    if (write_req_valid === 1'b1 && write_req_grant) begin
      position = oldest_of(0);
      if (position < 0 || entry_started[live[position]] == 0) begin
        fail("link write granted with no started write entry");
      end
      if (write_req_write !== 1'b1) begin
        fail("link write request without req_write");
      end
      if (expected_write_address.size() == 0) begin
        fail($sformatf("unexpected link write %h to %0d", write_req_wdata, write_req_addr));
      end else begin
        if (write_req_addr !== expected_write_address[0] || write_req_wdata !== expected_write_data[0]) begin
          fail($sformatf("link write %h to %0d, expected %h to %0d", write_req_wdata, write_req_addr, expected_write_data[0], expected_write_address[0]));
        end
        if (expected_write_frame[0] != current_write_frame) begin
          fail("link write ran into the next write frame before the retire");
        end
        void'(expected_write_address.pop_front());
        void'(expected_write_data.pop_front());
        void'(expected_write_frame.pop_front());
      end
      memory[write_req_addr] = write_req_wdata;
      rx_words_granted = rx_words_granted + 1;
    end
    if (write_retire === 1'b1) begin
      position = oldest_of(0);
      if (position < 0 || entry_started[live[position]] == 0) begin
        fail("write retire with no running write entry");
      end else begin
        remove_live(position);
      end
      if (expected_write_frame.size() != 0 && expected_write_frame[0] == current_write_frame) begin
        fail("write retired before its last word");
      end
      current_write_frame = current_write_frame + 1;
      retired_write_frames = retired_write_frames + 1;
    end

    // Serve read starts, grants, responses and retirements
    read_pipe_valid <= {read_pipe_valid[1:0], 1'b0};
    rsp_valid <= read_pipe_valid[2];
    rsp_data <= read_pipe_data[2];
    read_pipe_data[2] <= read_pipe_data[1];
    read_pipe_data[1] <= read_pipe_data[0];
    if (read_go_ack === 1'b1) begin
      position = oldest_of(1);
      if (position < 0 || entry_started[live[position]] != 0) begin
        fail("read go_ack with no waiting read entry");
      end else begin
        entry_started[live[position]] = 1;
      end
    end
    if (read_req_valid === 1'b1 && read_req_grant) begin
      position = oldest_of(1);
      if (position < 0 || entry_started[live[position]] == 0) begin
        fail("link read granted with no started read entry");
      end else begin
        id = live[position];
        if (read_req_addr != entry_next_address[id]) begin
          fail($sformatf("link read from %0d, expected %0d", read_req_addr, entry_next_address[id]));
        end
        entry_next_address[id] = entry_next_address[id] + 1;
        entry_count[id] = entry_count[id] + 1;
      end
      if (read_req_write !== 1'b0) begin
        fail("link read request with req_write");
      end
      read_pipe_valid <= {read_pipe_valid[1:0], 1'b1};
      read_pipe_data[0] <= memory[read_req_addr];
      tx_words_requested = tx_words_requested + 1;
    end
    if (read_retire === 1'b1) begin
      position = oldest_of(1);
      if (position < 0 || entry_started[live[position]] == 0) begin
        fail("read retire with no running read entry");
      end else begin
        id = live[position];
        if (entry_count[id] != entry_length[id] || read_pipe_valid != 3'b000 || rsp_valid) begin
          fail($sformatf("read retired after %0d of %0d words or with data in flight", entry_count[id], entry_length[id]));
        end
        remove_live(position);
      end
    end

    // Drive the scoreboard outputs
    position = oldest_of(0);
    write_go_valid <= position >= 0 && may_start(position);
    position = oldest_of(1);
    read_go_valid <= position >= 0 && may_start(position);
    alloc_ready <= live.size() < 8 && random_range(1, 100) <= 80;
  end

  // Sequences

  task automatic wait_idle(input string what);
    integer waited;
    waited = 0;
    while ((host_bytes.size() != 0 || expected_tx_words.size() != 0 || expected_write_address.size() != 0 ||
            expected_kind.size() != 0 || expected_desc_words.size() != 0 || live.size() != 0 || receive_count != 0) && waited < 50000) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (waited >= 50000) begin
      fail($sformatf("%s did not finish: %0d bytes to send, %0d words to receive, %0d writes, %0d allocations, %0d live entries",
                     what, host_bytes.size(), expected_tx_words.size(), expected_write_address.size(), expected_kind.size(), live.size()));
    end
    repeat (50) @(posedge core_clk);
  endtask

  task automatic wait_ready(input string what);
    integer waited;
    waited = 0;
    while (link_rx_ready !== 1'b1 && waited < 2000) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (waited >= 2000) begin
      fail($sformatf("link_rx_ready stayed low %s", what));
    end
  endtask

  // Reset the link alone and bring the host back in step
  task automatic reset_link(input integer flush);
    host_hold = 1;
    link_reset = 1'b1;
    #200;
    if (link_rx_ready !== 1'b0 || desc_abort !== 1'b1) begin
      fail($sformatf("link in reset but link_rx_ready %b desc_abort %b", link_rx_ready, desc_abort));
    end
    if (flush != 0) begin
      host_bytes.delete();
    end
    expected_tx_words.delete();
    expected_write_address.delete();
    expected_write_data.delete();
    expected_write_frame.delete();
    expected_kind.delete();
    expected_rmask.delete();
    expected_wmask.delete();
    expected_desc_words.delete();
    expected_read_length.delete();
    expected_read_address.delete();
    if (desc_alloc_wait >= 0) begin
      expected_kind.push_back(2);
    end
    receive_count = 0;
    current_write_frame = write_frame_id;
    for (int i = 0; i < 4096; i++) begin
      host_memory[i] = memory[i];
    end
    #1800;
    link_reset = 1'b0;
    wait_ready("after the link reset");
    if (frame_error !== 1'b0 || rx_overflow !== 1'b0) begin
      fail("error flags survived the link reset");
    end
    host_hold = 0;
  endtask

  task automatic run_loopback();
    pause_percent = 20;
    tx_pause_percent = 8;
    write_grant_percent = 60;
    read_grant_percent = 60;
    if (bad == 1) begin
      corrupt_at = 777;
    end
    for (int i = 0; i < 400; i++) begin
      send_random_frame(4);
      if (random_range(1, 100) <= 10) begin
        while (host_bytes.size() != 0) begin
          @(posedge core_clk);
        end
        repeat (random_range(1, 200)) @(posedge core_clk);
      end
    end
    wait_idle("loopback");
  endtask

  task automatic run_backpressure();
    pause_percent = 0;
    tx_pause_percent = 3;
    stall_percent = 10;
    if (bad == 1) begin
      budget_limit = 100;
    end
    for (int i = 0; i < 12; i++) begin
      send_write(random_range(0, 3700), random_range(250, 396));
      send_read(random_range(0, 4000), random_range(20, 96));
    end
    wait_idle("backpressure");
    if (ready_low_samples == 0) begin
      fail("link_rx_ready never went low");
    end
    if (rx_overflow !== 1'b0) begin
      fail("receive FIFO overflowed");
    end
  endtask

  task automatic run_frame_error();
    logic [31:0] bad_headers [0:4];
    pause_percent = 10;
    tx_pause_percent = 5;
    bad_headers[0] = {4'h5, 12'd3, 4'h0, 12'd100};
    bad_headers[1] = {4'h0, 12'd3, 4'h0, 12'd100};
    bad_headers[2] = {4'h3, 12'd6, 16'h0000};
    bad_headers[3] = {4'h1, 12'd9, 4'h0, 12'd4090};
    bad_headers[4] = {4'h2, 12'd1, 4'h0, 12'd4095};
    for (int kind = 0; kind < 5; kind++) begin
      for (int i = 0; i < 6; i++) begin
        send_random_frame(0);
      end
      wait_idle("frames before the error");
      $display("sending bad header %h", bad_headers[kind]);
      if (bad == 1) begin
        send_write(100, 4);
      end else begin
        send_unchecked(bad_headers[kind], 4);
      end
      // Follow with frames that must all be dropped
      for (int i = 0; i < 6; i++) begin
        send_unchecked({4'h1, 12'd20, 4'h0, 12'd500}, 21);
        send_unchecked({4'h2, 12'd20, 4'h0, 12'd500}, 0);
      end
      while (host_bytes.size() != 0) begin
        @(posedge core_clk);
      end
      repeat (400) @(posedge core_clk);
      if (frame_error !== 1'b1) begin
        fail("frame_error not set");
      end
      if (link_rx_ready !== 1'b1 || rx_overflow !== 1'b0) begin
        fail("receiver stopped draining after the frame error");
      end
      wait_idle("frame error");
      reset_link(1);
      for (int i = 0; i < 6; i++) begin
        send_random_frame(0);
      end
      wait_idle("frames after the link reset");
    end
  endtask

  task automatic run_link_reset();
    integer granted_before;
    integer received_before;
    integer waited;
    pause_percent = 5;
    tx_pause_percent = 5;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 4; i++) begin
        send_random_frame(0);
      end
      wait_idle("frames before the link reset");

      // Stop the link in the middle of a long write and a long read
      granted_before = rx_words_granted;
      received_before = tx_bytes_received;
      send_read(random_range(0, 1200), 300);
      send_write(random_range(2048, 3600), 400);
      send_descriptor();
      waited = 0;
      while (!(rx_words_granted > granted_before + 20 && tx_bytes_received > received_before + 40) && waited < 50000) begin
        @(posedge core_clk);
        waited = waited + 1;
      end
      if (waited >= 50000) begin
        fail("the long frames did not start");
      end
      repeat (random_range(20, 400)) @(posedge core_clk);
      $display("round %0d: link reset with %0d bytes still to send", round, host_bytes.size());
      reset_link(bad == 1 ? 0 : 1);
      for (int i = 0; i < 8; i++) begin
        send_random_frame(10);
      end
      wait_idle("frames after the link reset");
    end
  endtask

  // Watch for stretched pulses from gated clocks
  logic write_go_ack_last = 1'b0;
  logic write_retire_last = 1'b0;
  logic read_go_ack_last = 1'b0;
  logic read_retire_last = 1'b0;

  always @(posedge core_clk) begin
    if ((write_go_ack && write_go_ack_last) || (write_retire && write_retire_last) ||
        (read_go_ack && read_go_ack_last) || (read_retire && read_retire_last)) begin
      fail("a go_ack or retire pulse lasted two cycles");
    end
    write_go_ack_last = write_go_ack;
    write_retire_last = write_retire;
    read_go_ack_last = read_go_ack;
    read_retire_last = read_retire;
  end

  // Main
  initial begin
    for (int i = 0; i < 4096; i++) begin
      memory[i] = '0;
      host_memory[i] = '0;
    end
    for (int i = 0; i < 1048576; i++) begin
      ready_sample[i] = 1'b1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("bad=%d", bad)) begin
      bad = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "loopback";
    end
    $display("tb_link %s: seed %0d, bad input %0d", test_name, seed, bad);

    // Reset the chip for 200 ns
    #200;
    rst_n = 1'b1;
    wait_ready("after the chip reset");

    if (test_name == "loopback") begin
      run_loopback();
    end else if (test_name == "backpressure") begin
      run_backpressure();
    end else if (test_name == "frame_error") begin
      run_frame_error();
    end else if (test_name == "link_reset") begin
      run_link_reset();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    if (rx_overflow !== 1'b0) begin
      fail("rx_overflow set");
    end
    if (frame_error !== 1'b0) begin
      fail("frame_error set at the end");
    end
    $display("tb_link %s: %0d frames (%0d write, %0d read, %0d descriptor), %0d bytes in, %0d bytes out",
             test_name, frames_sent, write_frames, read_frames, desc_frames, bytes_sent, tx_bytes_received);
    $display("tb_link %s: %0d ready-low samples, %0d transmit pauses, %0d words written, %0d words read, lowest free count %0d",
             test_name, ready_low_samples, tx_pauses, rx_words_granted, tx_words_requested, lowest_free);
    if (errors == 0) begin
      $display("PASS tb_link %s", test_name);
    end else begin
      $display("FAIL tb_link %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  // Report progress every 100 us
  initial begin
    forever begin
      #100000;
      $display("%0d us: %0d bytes in, %0d bytes out, %0d words written, %0d words read, %0d live entries",
               $time / 1000, bytes_sent, tx_bytes_received, rx_words_granted, tx_words_requested, live.size());
    end
  end

  // Stop a hung run
  initial begin
    #1000000;
    fail("time-out");
    $display("FAIL tb_link %s: time-out", test_name);
    $finish;
  end

endmodule
