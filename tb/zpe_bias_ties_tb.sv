// Testbench of the block for subnormal constant biases at a tie of the slope term, checked at the block's ports.
//
// A subnormal CONST_BIAS times r is below 2^-142, so it moves the biased z0 only where the slope term lies exactly
// halfway between two units of 2^-32, by breaking the tie toward its own sign. SLOPE_SCALE is a 2^-5 for an odd a,
// and every record's steepest gradient is an odd g units of 2^-28, so the slope term (a g) 2^-33 is an odd number
// of halves of 2^-32. a is drawn so that the tie goes the other way without the constant term. Each case puts the
// leading one of the constant bias at one bit, alone or with random bits below it, with either sign, and sends one
// bin of five biased records at the tie and one without bias. Every beat is checked whole against the testbench
// package's arithmetic. The planes stay below 2^-8, where FP32 depths hold every unit of 2^-32.
`timescale 1ns/1ps

module zpe_bias_ties_tb;

  import zpe_pkg::*;
  import zpe_tb_pkg::*;

  // RUN SETTINGS
  string test_name;
  int seed;
  real period_ns;
  real hclk_period_ns;
  localparam int EDGE_LIMIT = 2000;                    // clk edges that one bin may take
  localparam int BIN_SIZE = 6;

  // PORTS, connected by name
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic prim_valid;
  logic prim_ready;
  logic [PRIM_W-1:0] prim_data;
  logic quad_valid;
  logic quad_ready;
  logic [QUAD_W-1:0] quad_data;
  logic res_valid;
  logic [TAG_W-1:0] res_tag;
  logic [ATTR_W-1:0] res_attr;
  logic [RES_DEPTH_W-1:0] res_depth;
  logic [RES_MASK_W-1:0] res_mask;
  logic res_credit;
  logic res_idle;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  assign ahb_hready = ahb_hreadyout;                   // the only slave on the bus

  zpe dut (.*);

  // VERDICT
  int errors;

  task automatic end_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // COMPUTE PORTS
  // The heads of the two queues are offered a fifth of a clk cycle after each edge, so that flops behind a clock
  // gate, which see the edge a step late, still take the old values. A request's expected beat moves to
  // pending_beats when the request is accepted, and each beat returns its credit on the next edge.
  typedef struct {
    logic [QUAD_W-1:0] word;
    beat_t beat;
  } read_t;

  logic [PRIM_W-1:0] record_queue[$];
  read_t read_queue[$];
  beat_t pending_beats[$];
  string pending_cases[$];
  string case_text;
  int beats_checked;
  bit owe_credit;

  function automatic void check_beat();
    beat_t seen;
    beat_t due;
    int first;
    string where;
    seen = '{attr: res_attr, tag: res_tag, mask: res_mask, depth: res_depth};
    if (pending_beats.size() == 0) begin
      fail($sformatf("beat with tag %h and no request in flight", res_tag));
      return;
    end
    due = pending_beats.pop_front();
    where = pending_cases.pop_front();
    beats_checked++;
    if (seen === due) begin
      return;
    end
    first = -1;
    for (int n = RES_MASK_W - 1; n >= 0; n--) begin
      if (seen.depth[n * DEPTH_W +: DEPTH_W] !== due.depth[n * DEPTH_W +: DEPTH_W]) begin
        first = n;
      end
    end
    if (first >= 0) begin
      fail($sformatf("%s: depth %0d is %h, expected %h", where, first, seen.depth[first * DEPTH_W +: DEPTH_W],
                     due.depth[first * DEPTH_W +: DEPTH_W]));
    end else begin
      fail($sformatf("%s: tag %h attr %h mask %h, expected %h %h %h", where, seen.tag, seen.attr, seen.mask,
                     due.tag, due.attr, due.mask));
    end
  endfunction

  always @(posedge clk) begin
    read_t taken;
    if (errors >= 5) begin
      end_run();
    end
    if (rst_n) begin
      if (prim_valid && prim_ready === 1'b1) begin
        void'(record_queue.pop_front());
      end
      if (quad_valid && quad_ready === 1'b1) begin
        taken = read_queue.pop_front();
        pending_beats.push_back(taken.beat);
        pending_cases.push_back(case_text);
      end
      if (res_valid === 1'b1) begin
        check_beat();
      end else if (res_valid !== 1'b0) begin
        fail("res_valid is unknown");
      end
    end
    prim_valid <= #(0.2 * period_ns) record_queue.size() > 0;
    prim_data <= #(0.2 * period_ns) (record_queue.size() > 0) ? record_queue[0] : '0;
    quad_valid <= #(0.2 * period_ns) read_queue.size() > 0;
    quad_data <= #(0.2 * period_ns) (read_queue.size() > 0) ? read_queue[0].word : '0;
    res_credit <= #(0.2 * period_ns) owe_credit;
    res_idle <= #(0.2 * period_ns) !owe_credit && res_valid !== 1'b1;
    owe_credit = res_valid === 1'b1;
  end

  // REGISTER BUS
  // One transfer at a time, each after an idle cycle. Inputs change a quarter of an hclk cycle after the edge.
  task automatic bus(input bit write, input logic [11:0] address, input logic [31:0] wdata, output logic [31:0] rdata);
    int waits;
    @(posedge hclk);
    #(0.25 * hclk_period_ns);
    {ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize} = {1'b1, address, 2'b10, write, 3'd2};
    @(posedge hclk);
    #(0.25 * hclk_period_ns);
    {ahb_hsel, ahb_htrans, ahb_hwdata} = {1'b0, 2'b00, wdata};
    waits = 0;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      waits++;
      if (waits > 200) begin
        fail($sformatf("transfer to %h waits more than 200 cycles", address));
        end_run();
      end
      @(posedge hclk);
    end
    rdata = ahb_hrdata;
    if (ahb_hresp !== 1'b0) begin
      fail($sformatf("transfer to %h answered ERROR", address));
    end
  endtask

  // the staging registers, a commit, and reads of COMMIT until it has landed
  task automatic commit_config(config_t image);
    logic [31:0] data;
    logic [31:0] words[$];
    words = '{32'(image.format), image.zmin, image.zmax, image.slope_scale, image.const_bias, image.bias_clamp};
    foreach (words[n]) begin
      bus(1'b1, REG_FORMAT + 12'(4 * n), words[n], data);
    end
    for (int s = 0; s < SAMPLES; s++) begin
      bus(1'b1, REG_OFFSET + 12'(4 * s), image.offset[s], data);
    end
    bus(1'b1, REG_COMMIT, 32'd1, data);
    for (int polls = 0; polls <= 400; polls++) begin
      bus(1'b0, REG_COMMIT, 32'd0, data);
      if (data === 32'd0) begin
        return;
      end
    end
    fail("COMMIT still reads 1 after 400 reads");
    end_run();
  endtask

  // TIES
  // value odd 2^exponent as FP32, for an odd below 2^24
  function automatic logic [31:0] binary32(int odd, int exponent);
    int msb;
    msb = $clog2(odd + 1) - 1;
    return {1'b0, 8'(msb + exponent + 127), 23'((odd << (23 - msb)) & 32'h007F_FFFF)};
  endfunction

  // a plane whose steeper gradient is steepest units of 2^-28, either axis and either sign
  function automatic logic [PRIM_W-1:0] plane(int steepest, bit bias, logic [ZEXP_W-1:0] zexp, bit last);
    logic [PRIM_W-1:0] word;
    logic signed [GRAD_W-1:0] gradient[2];
    int axis;
    axis = $urandom_range(1);
    gradient[axis] = GRAD_W'(steepest);
    gradient[1 - axis] = GRAD_W'($urandom_range(steepest));
    for (int n = 0; n < 2; n++) begin
      if ($urandom_range(1) == 1) begin
        gradient[n] = -gradient[n];
      end
    end
    word = {$urandom, $urandom, $urandom, $urandom};
    word[PRIM_DZDX_LSB +: GRAD_W] = gradient[0];
    word[PRIM_DZDY_LSB +: GRAD_W] = gradient[1];
    word[PRIM_Z0_LSB +: Z0_W] = Z0_W'($urandom_range(32'h000F_FFFF, 32'h0004_0000));
    word[PRIM_END_BIT] = last;
    word[PRIM_MARKER_BIT] = 1'b0;
    word[PRIM_BIAS_BIT] = bias;
    word[PRIM_ZEXP_LSB +: ZEXP_W] = zexp;
    return word;
  endfunction

  task automatic run_constant();
    config_t image;
    config_t plain;
    logic [PRIM_W-1:0] records[BIN_SIZE];
    logic [QUAD_W-1:0] request;
    read_t read;
    int order[$];
    logic [22:0] mantissa;
    logic [ZEXP_W-1:0] zexp;
    int steepest;
    int scale;
    bit slope_negative;
    int edges;
    int cases;
    int ties;
    cases = 0;
    ties = 0;
    for (int position = 0; position < 23; position++) begin
      for (int index = 0; index < 4; index++) begin
        // leading one, filled below or not, and sign
        mantissa = 23'(1) << position;
        if (index[0]) begin
          mantissa |= 23'($urandom) & (mantissa - 23'd1);
        end
        // the tie (k + 1/2) 2^-32 of k = (a g - 1) / 2, with the slope's sign, rounds to even alone and toward the
        // constant's sign with it; the two differ when k is even and the signs agree, or k is odd and they do not
        steepest = 2 * $urandom_range(127) + 1;
        slope_negative = 1'($urandom_range(1));
        do begin
          scale = 2 * $urandom_range(127) + 1;
        end while ((((scale * steepest - 1) / 2) % 2 == 0) != (slope_negative == index[1]));
        image = config_default();
        image.format = FMT_D32;
        image.slope_scale = binary32(scale, -5) | {slope_negative, 31'd0};
        image.const_bias = {index[1], 8'd0, mantissa};
        image.bias_clamp = ($urandom_range(3) == 0) ? 32'h3F80_0000 : 32'd0;
        plain = image;
        plain.const_bias = 32'd0;
        commit_config(image);
        case_text = $sformatf("case %0d (%s)", cases, config_text(image));

        // four records at one zexp, one at another, all biased and at the tie, and one without bias
        zexp = 5'($urandom);
        for (int n = 0; n < BIN_SIZE; n++) begin
          records[n] = plane(steepest, n < BIN_SIZE - 1, (n == BIN_SIZE - 2) ? zexp + 5'($urandom_range(31, 1)) : zexp,
                             n == BIN_SIZE - 1);
          if (n < BIN_SIZE - 1) begin
            ties++;
            if (bias_z0(records[n][PRIM_Z0_LSB +: Z0_W], records[n][PRIM_DZDX_LSB +: GRAD_W],
                        records[n][PRIM_DZDY_LSB +: GRAD_W], FMT_D32, records[n][PRIM_ZEXP_LSB +: ZEXP_W],
                        image.slope_scale, image.const_bias, image.bias_clamp)
                === bias_z0(records[n][PRIM_Z0_LSB +: Z0_W], records[n][PRIM_DZDX_LSB +: GRAD_W],
                            records[n][PRIM_DZDY_LSB +: GRAD_W], FMT_D32, records[n][PRIM_ZEXP_LSB +: ZEXP_W],
                            plain.slope_scale, plain.const_bias, plain.bias_clamp)) begin
              fail($sformatf("CONST_BIAS %h does not decide the tie of SLOPE_SCALE %h in record %0d", image.const_bias,
                             image.slope_scale, n));
            end
          end
          record_queue.push_back(records[n]);
        end

        // one request for each record, in random order, the last releasing the bin
        order.delete();
        for (int n = 0; n < BIN_SIZE; n++) begin
          order.push_back(n);
        end
        order.shuffle();
        foreach (order[n]) begin
          for (int w = 0; w < QUAD_W; w += 32) begin
            request[w +: 32] = $urandom;
          end
          request[QUAD_INDEX_LSB +: 9] = 9'(order[n]);
          request[QUAD_LAST_BIT] = n == BIN_SIZE - 1;
          read.word = request;
          read.beat = expected_beat(image, records[order[n]], 1'b1, request);
          read_queue.push_back(read);
        end

        // every beat back before the next configuration
        edges = 0;
        while (record_queue.size() > 0 || read_queue.size() > 0 || pending_beats.size() > 0) begin
          @(posedge clk);
          edges++;
          if (edges > EDGE_LIMIT) begin
            fail($sformatf("%s: %0d records, %0d requests and %0d beats still due after %0d clk edges", case_text,
                           record_queue.size(), read_queue.size(), pending_beats.size(), EDGE_LIMIT));
            end_run();
          end
        end
        cases++;
      end
    end
    $display("constant biases: %0d cases, %0d records at a tie, %0d beats checked", cases, ties, beats_checked);
    if (beats_checked != cases * BIN_SIZE) begin
      fail($sformatf("%0d beats checked, expected %0d", beats_checked, cases * BIN_SIZE));
    end
  endtask

  // RUN
  initial begin
    test_name = "constant";
    seed = 1;
    period_ns = 0.9091;
    hclk_period_ns = 1.8182;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("hclk_period_ns=%f", hclk_period_ns));
    void'($urandom(seed));
    errors = 0;
    beats_checked = 0;
    owe_credit = 1'b0;
    case_text = "after reset";

    // inputs at rest, both resets asserted
    {rst_n, hresetn, prim_valid, quad_valid, res_credit, scan_en} = '0;
    res_idle = 1'b1;
    prim_data = '0;
    quad_data = '0;
    {ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hburst, ahb_hprot, ahb_hwdata} = '0;
    ahb_hsize = 3'd2;
    scan_in = '0;

    // clocks, hclk a third of a clk cycle behind
    clk = 1'b0;
    hclk = 1'b0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns / 3.0);
        forever #(hclk_period_ns / 2.0) hclk = ~hclk;
      end
      begin
        #30000;
        fail("watchdog: the run did not end within 30 us");
        end_run();
      end
    join_none

    // the fabric reset released on an hclk edge, then the compute reset between clk edges
    repeat (6) @(posedge hclk);
    #(0.25 * hclk_period_ns);
    hresetn = 1'b1;
    repeat (2) @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    if (test_name == "constant") begin
      run_constant();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    $display("test %s seed %0d: %0d beats checked in %0.1f ns", test_name, seed, beats_checked, $realtime);
    end_run();
  end

endmodule
