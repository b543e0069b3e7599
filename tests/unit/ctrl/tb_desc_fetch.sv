// Descriptor fetch testbench
`timescale 1ns/1ps

module tb_desc_fetch;

  typedef struct {
    int base;
    int pitch;
    int rows;
    int cols;
    int name;
  } matrix_t;

  localparam int NAME_A = 0;
  localparam int NAME_B = 1;
  localparam int NAME_C0 = 2;
  localparam int NAME_C = 3;
  localparam int NAME_D = 4;

  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;
  int     errors = 0;
  string  fault = "";
  string  first_error = "";

  always #4.34 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string text);
    errors++;
    if (first_error == "") begin
      first_error = text;
    end
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    if (errors == 10) begin
      $display("FAIL %s", first_error);
      $fatal(1);
    end
  endtask

  // DUT connections
  logic         desc_word_valid = 1'b0;
  logic [31:0]  desc_word = '0;
  logic         desc_last = 1'b0;
  logic         desc_abort = 1'b0;
  logic         alloc_valid;
  logic         alloc_ready = 1'b0;
  logic [63:0]  alloc_rmask;
  logic [63:0]  alloc_wmask;
  logic         alloc_gated;
  logic [15:0]  alloc_epoch;
  logic [4:0]   alloc_slot;
  logic         alloc_reject;
  logic         alloc_done;
  logic         fetch_req = 1'b0;
  logic [4:0]   fetch_slot = '0;
  logic         fetch_valid;
  logic [255:0] fetch_desc;
  logic         busy;
  logic [31:0]  bist_rdata;

  kfa_desc_fetch dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .desc_word_valid (desc_word_valid),
    .desc_word       (desc_word),
    .desc_last       (desc_last),
    .desc_abort      (desc_abort),
    .alloc_valid     (alloc_valid),
    .alloc_ready     (alloc_ready),
    .alloc_rmask     (alloc_rmask),
    .alloc_wmask     (alloc_wmask),
    .alloc_gated     (alloc_gated),
    .alloc_epoch     (alloc_epoch),
    .alloc_slot      (alloc_slot),
    .alloc_reject    (alloc_reject),
    .alloc_done      (alloc_done),
    .fetch_req       (fetch_req),
    .fetch_slot      (fetch_slot),
    .fetch_valid     (fetch_valid),
    .fetch_desc      (fetch_desc),
    .busy            (busy),
    .bist_clk        (clk),
    .bist_en         (1'b0),
    .bist_select     (1'b0),
    .bist_write      (1'b0),
    .bist_read       (1'b0),
    .bist_address    (8'd0),
    .bist_wdata      (32'd0),
    .bist_rdata      (bist_rdata)
  );

  // reference decode, after the descriptor rules of the specification
  function automatic matrix_t matrix(int base, int pitch, int rows, int cols, int name);
    matrix_t x;
    x.base = base;
    x.pitch = pitch;
    x.rows = rows;
    x.cols = cols;
    x.name = name;
    return x;
  endfunction

  function automatic int span_end(matrix_t x);
    return x.base + (x.rows - 1) * x.pitch + x.cols - 1;
  endfunction

  function automatic bit overlap(matrix_t x, matrix_t y);
    if (fault == "overlap") begin
      return 1'b0;
    end
    return x.base <= span_end(y) && y.base <= span_end(x);
  endfunction

  function automatic bit [63:0] blocks(matrix_t x);
    bit [63:0] mask;
    int last;
    mask = '0;
    last = span_end(x) >> 6;
    if (fault == "mask") begin
      last = last + 1;
    end
    for (int b = x.base >> 6; b <= last && b < 64; b++) begin
      mask[b] = 1'b1;
    end
    return mask;
  endfunction

  task automatic reference(input bit [31:0] w [8], output bit reject, output bit [63:0] rmask,
                           output bit [63:0] wmask);
    int op;
    int m;
    int k;
    int n;
    bit ta;
    bit tb;
    bit c0;
    matrix_t a;
    matrix_t b;
    matrix_t c0m;
    matrix_t c;
    matrix_t d;
    matrix_t inputs [$];
    matrix_t outputs [$];
    int alias_name;
    op = int'(w[0][31:28]);
    ta = w[0][24];
    tb = w[0][23];
    c0 = w[0][22];
    m = int'(w[1][4:0]);
    k = int'(w[1][12:8]);
    n = int'(w[1][20:16]);
    reject = 1'b0;
    rmask = '0;
    wmask = '0;
    if (op < 1 || op > 3) begin
      reject = 1'b1;
      return;
    end
    if (m < 1 || m > 24 || (op == 1 && (k < 1 || k > 24)) || (op != 3 && (n < 1 || n > 24))) begin
      reject = 1'b1;
      return;
    end
    c = matrix(int'(w[5][11:0]), int'(w[5][27:16]), m, op == 3 ? m : n, NAME_C);
    d = matrix(int'(w[6][11:0]), m, 1, m, NAME_D);
    outputs.push_back(c);
    if (op == 1) begin
      a = matrix(int'(w[2][11:0]), int'(w[2][27:16]), ta ? k : m, ta ? m : k, NAME_A);
      b = matrix(int'(w[3][11:0]), int'(w[3][27:16]), tb ? n : k, tb ? k : n, NAME_B);
      inputs.push_back(a);
      inputs.push_back(b);
      if (c0) begin
        c0m = matrix(int'(w[4][11:0]), int'(w[4][27:16]), m, n, NAME_C0);
        inputs.push_back(c0m);
      end
      alias_name = NAME_C0;
    end else if (op == 2) begin
      inputs.push_back(matrix(int'(w[2][11:0]), int'(w[2][27:16]), m, m, NAME_A));
      inputs.push_back(matrix(int'(w[3][11:0]), int'(w[3][27:16]), m, n, NAME_B));
      inputs.push_back(d);
      alias_name = NAME_B;
    end else begin
      inputs.push_back(matrix(int'(w[2][11:0]), int'(w[2][27:16]), m, m, NAME_A));
      outputs.push_back(d);
      alias_name = NAME_A;
    end

    // pitch and end of every operand
    foreach (inputs[i]) begin
      if (inputs[i].pitch < inputs[i].cols || (fault != "span" && span_end(inputs[i]) >= 4096)) begin
        reject = 1'b1;
      end
    end
    foreach (outputs[i]) begin
      if (outputs[i].pitch < outputs[i].cols || (fault != "span" && span_end(outputs[i]) >= 4096)) begin
        reject = 1'b1;
      end
    end

    // outputs against inputs, and the two outputs of a factorization
    foreach (outputs[o]) begin
      foreach (inputs[i]) begin
        if (overlap(outputs[o], inputs[i])) begin
          if (!(outputs[o].name == NAME_C && inputs[i].name == alias_name && c.base == inputs[i].base
                && c.pitch == inputs[i].pitch)) begin
            reject = 1'b1;
          end
        end
      end
    end
    if (op == 3 && overlap(c, d)) begin
      reject = 1'b1;
    end

    foreach (inputs[i]) begin
      rmask |= blocks(inputs[i]);
    end
    foreach (outputs[i]) begin
      wmask |= blocks(outputs[i]);
    end
  endtask

  // random descriptors, most of them valid
  function automatic bit [31:0] operand_word(int base, int pitch);
    return 32'(base & 12'hFFF) | (32'(pitch & 12'hFFF) << 16);
  endfunction

  task automatic make_descriptor(output bit [31:0] w [8]);
    int op;
    int m;
    int k;
    int n;
    int kind;
    int base [5];
    int pitch [5];
    bit ta;
    bit tb;
    bit c0;
    op = $urandom_range(3, 1);
    m = $urandom_range(24, 1);
    k = $urandom_range(24, 1);
    n = $urandom_range(24, 1);
    ta = $urandom_range(1);
    tb = $urandom_range(1);
    c0 = $urandom_range(1);
    for (int i = 0; i < 5; i++) begin
      base[i] = i * 800 + $urandom_range(100);
      pitch[i] = 24 + $urandom_range(3);
    end
    kind = $urandom_range(15);
    case (kind)
      0: op = $urandom_range(1) ? 0 : $urandom_range(15, 4);
      1: m = $urandom_range(1) ? 0 : $urandom_range(31, 25);
      2: n = $urandom_range(1) ? 0 : $urandom_range(31, 25);
      3: k = $urandom_range(1) ? 0 : $urandom_range(31, 25);
      4: pitch[$urandom_range(3)] = $urandom_range(23);
      5: base[$urandom_range(4)] = 4096 - $urandom_range(300, 1);
      6: base[3] = base[$urandom_range(2)] + $urandom_range(40) - 20;
      7: begin
        base[3] = base[op == 1 ? 2 : (op == 2 ? 1 : 0)];
        pitch[3] = pitch[op == 1 ? 2 : (op == 2 ? 1 : 0)];
      end
      8: begin
        base[3] = base[op == 1 ? 2 : (op == 2 ? 1 : 0)];
        pitch[3] = pitch[op == 1 ? 2 : (op == 2 ? 1 : 0)] + 1;
      end
      9: base[4] = base[3] + $urandom_range(30);
      10: base[4] = base[0] + $urandom_range(30);
      11: begin
        base[3] = base[0];
        pitch[3] = pitch[0];
      end
      default: begin
      end
    endcase
    w[0] = (32'(op) << 28) | (32'($urandom_range(1)) << 27) | (32'($urandom_range(1)) << 26)
         | (32'($urandom_range(1)) << 25) | (32'(ta) << 24) | (32'(tb) << 23) | (32'(c0) << 22)
         | (32'($urandom_range(1)) << 21);
    w[1] = 32'(m & 31) | (32'(k & 31) << 8) | (32'(n & 31) << 16);
    w[2] = operand_word(base[0], pitch[0]);
    w[3] = operand_word(base[1], pitch[1]);
    w[4] = operand_word(base[2], pitch[2]);
    w[5] = operand_word(base[3], pitch[3]);
    w[6] = 32'(base[4] & 12'hFFF);
    w[7] = $urandom;
  endtask

  // passes waiting for a fetch, with their own words
  bit [255:0] pass_words [$];
  int        fetch_queue [$];
  bit        park_fetch = 1'b0;
  int        expected_slot = 0;
  int        descriptors = 0;
  int        rejects = 0;
  int        aborted = 0;
  int        fetches = 0;
  int        max_latency = 0;
  bit        word_written = 1'b0;

  always @(posedge clk) begin
    if (rst_n && desc_word_valid) begin
      word_written = 1'b1;
    end
    if (alloc_reject && !alloc_valid) begin
      fail("alloc_reject asserted without alloc_valid");
    end
  end

  // Send one descriptor as the frame decoder does, with gaps between words.
  // Inputs change on the falling edge, away from the sampling edge.
  task automatic send(bit [31:0] w [8], int cut);
    for (int i = 0; i < 8; i++) begin
      repeat ($urandom_range(2)) begin
        @(negedge clk);
      end
      if (i == cut) begin
        desc_abort = 1'b1;
        @(negedge clk);
        desc_abort = 1'b0;
        aborted++;
        return;
      end
      desc_word_valid = 1'b1;
      desc_word = w[i];
      desc_last = i == 7;
      @(negedge clk);
      desc_word_valid = 1'b0;
      desc_last = 1'b0;
    end
  endtask

  // wait for the allocation and check it against the reference
  task automatic check_alloc(bit [31:0] w [8]);
    bit reject;
    bit [63:0] rmask;
    bit [63:0] wmask;
    int waited;
    bit [255:0] words;
    reference(w, reject, rmask, wmask);
    // sample between edges, where the handshake is stable
    waited = 0;
    @(negedge clk);
    alloc_ready = $urandom_range(2) != 0;
    while (!(alloc_valid && alloc_ready)) begin
      @(negedge clk);
      alloc_ready = $urandom_range(2) != 0;
      waited++;
      if (waited > 200) begin
        fail("descriptor never allocated");
        return;
      end
    end
    #0.1;
    if (!alloc_done) begin
      fail("alloc_done low in the allocation cycle");
    end
    if (int'(alloc_slot) != expected_slot) begin
      fail($sformatf("alloc_slot %0d, expected %0d", alloc_slot, expected_slot));
    end
    if (alloc_reject != reject) begin
      fail($sformatf("descriptor %0d: reject %0d, reference %0d (words %08h %08h %08h %08h %08h %08h %08h)",
                     descriptors, alloc_reject, reject, w[0], w[1], w[2], w[3], w[4], w[5], w[6]));
    end else if (!reject) begin
      if (alloc_rmask != rmask || alloc_wmask != wmask) begin
        fail($sformatf("descriptor %0d: masks r %016h w %016h, reference r %016h w %016h", descriptors,
                       alloc_rmask, alloc_wmask, rmask, wmask));
      end
      if (alloc_gated != w[0][26] || alloc_epoch != w[7][15:0]) begin
        fail("gated flag or epoch number differs");
      end
      for (int i = 0; i < 8; i++) begin
        words[32*i +: 32] = w[i];
      end
      fetch_queue.push_back(expected_slot);
      pass_words.push_back(words);
      expected_slot = (expected_slot + 1) % 32;
    end else begin
      rejects++;
      if (fault == "reject_slot") begin
        expected_slot = (expected_slot + 1) % 32;
      end
    end
    descriptors++;
    @(negedge clk);
    alloc_ready = 1'b0;
    if (alloc_done) begin
      fail("alloc_done held after the allocation");
    end
  endtask

  // the sequencer side: fetch waiting passes in order
  bit stop_fetch = 1'b0;

  initial begin
    int slot;
    int latency;
    bit [255:0] expect_desc;
    wait (rst_n);
    while (!stop_fetch || fetch_queue.size() != 0) begin
      @(negedge clk);
      if (fetch_queue.size() == 0 || park_fetch || $urandom_range(3) != 0) begin
        continue;
      end
      slot = fetch_queue.pop_front();
      expect_desc = pass_words.pop_front();
      fetch_req = 1'b1;
      fetch_slot = 5'(slot);
      word_written = 1'b0;
      @(negedge clk);
      fetch_req = 1'b0;
      latency = 1;
      while (!fetch_valid) begin
        @(negedge clk);
        latency++;
        if (latency > 100) begin
          fail("fetch never completed");
          break;
        end
      end
      if (fault == "fetch") begin
        expect_desc[31:0] = ~expect_desc[31:0];
      end
      if (fetch_desc != expect_desc) begin
        fail($sformatf("fetch of slot %0d returned other words", slot));
      end
      if (!word_written) begin
        if (latency > max_latency) begin
          max_latency = latency;
        end
        if (latency > 9) begin
          fail($sformatf("fetch took %0d cycles with no descriptor words in between", latency));
        end
      end
      fetches++;
    end
  end

  initial begin
    int seed;
    int count;
    bit [31:0] w [8];
    bit reject;
    bit [63:0] rmask;
    bit [63:0] wmask;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("fault=%s", fault));
    count = 3000;
    void'($value$plusargs("count=%d", count));
    $display("tb_desc_fetch: %0d descriptors, fault=%s", count, fault == "" ? "none" : fault);

    repeat (4) begin
      @(posedge clk);
    end
    rst_n <= 1'b1;
    @(posedge clk);

    // Park the sequencer with one pass waiting and send 40 rejected
    // descriptors behind it. The ring has 32 slots, so a rejected descriptor
    // that kept its slot would overwrite the waiting pass.
    $display("tb_desc_fetch: one waiting pass behind 40 rejected descriptors");
    park_fetch = 1'b1;
    do begin
      make_descriptor(w);
      reference(w, reject, rmask, wmask);
    end while (reject);
    send(w, 8);
    check_alloc(w);
    repeat (40) begin
      make_descriptor(w);
      w[1][4:0] = 5'd0;
      send(w, 8);
      check_alloc(w);
    end
    park_fetch = 1'b0;
    wait (fetch_queue.size() == 0);

    while (descriptors < count) begin
      // Keep at most eight passes waiting, as the scoreboard does
      while (fetch_queue.size() >= 8) begin
        @(posedge clk);
      end
      make_descriptor(w);

      // cut some descriptors with a link reset
      if ($urandom_range(15) == 0) begin
        send(w, $urandom_range(7));
        if (fault == "abort") begin
          expected_slot = (expected_slot + 1) % 32;
        end
        continue;
      end
      send(w, 8);
      check_alloc(w);
      if (descriptors % 500 == 0) begin
        $display("%0d descriptors, %0d rejected, %0d cut, %0d fetched", descriptors, rejects, aborted, fetches);
      end
    end
    stop_fetch = 1'b1;
    repeat (200) begin
      @(posedge clk);
    end
    if (fetch_queue.size() != 0) begin
      fail("passes left unfetched");
    end
    if (busy) begin
      fail("busy after the last fetch");
    end

    $display("tb_desc_fetch: %0d descriptors, %0d rejected, %0d cut by a link reset, %0d fetched, fetch latency %0d cycles",
             descriptors, rejects, aborted, fetches, max_latency);
    if (errors != 0) begin
      $display("FAIL %s", first_error);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
