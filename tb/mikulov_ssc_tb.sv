// Mikulov-SSC top-level testbench
`timescale 1ns/1ps

module mikulov_ssc_tb;

  // Register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONTROL     = 12'h004;
  localparam logic [11:0] REG_SHIFTS      = 12'h008;
  localparam logic [11:0] REG_CARRIER     = 12'h00C;
  localparam logic [11:0] REG_SUBCARRIER  = 12'h010;
  localparam logic [11:0] REG_SYMBOL      = 12'h014;
  localparam logic [11:0] REG_LOOP_GAINS  = 12'h018;
  localparam logic [11:0] REG_TIMEOUT     = 12'h01C;
  localparam logic [11:0] REG_OFFSET      = 12'h040;
  localparam logic [11:0] REG_STATUS      = 12'h080;
  localparam logic [11:0] REG_DROPPED     = 12'h084;
  localparam logic [11:0] REG_DISCARD     = 12'h088;
  localparam logic [11:0] REG_GAP         = 12'h08C;
  localparam logic [11:0] REG_LOST        = 12'h090;
  localparam logic [11:0] REG_RESYNC      = 12'h094;
  localparam logic [11:0] REG_LATE        = 12'h098;
  localparam logic [11:0] REG_OVERRUN_LO  = 12'h0A0;
  localparam logic [11:0] REG_OVERRUN_HI  = 12'h0A4;
  localparam logic [11:0] REG_WEIGHT      = 12'h0C0;
  localparam logic [11:0] REG_READ_INDEX  = 12'h0E0;
  localparam logic [11:0] REG_OUT_LEVEL   = 12'h0E4;
  localparam logic [11:0] REG_BIST_STATUS = 12'h0F0;
  localparam logic [11:0] REG_REVISION    = 12'h0F4;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] LOST   = 2'b11;

  localparam int ANTENNAS = 8;
  localparam int AXI_PATIENCE = 400;

  // Register values
  localparam logic [31:0] CONTROL_RUN = 32'h0000_0001;
  localparam logic [31:0] CONTROL_WEIGHT_HOLD = 32'h0000_0002;

  // Clocks
  real period_ns;
  logic core_clk;
  logic reg_clk;

  initial begin
    period_ns = 7.142;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    reg_clk = 1'b0;
    #(period_ns);
    forever begin
      core_clk = 1'b1;
      reg_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
      core_clk = 1'b1;
      reg_clk = 1'b0;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // Design ports
  logic        core_rst_n;
  logic        reg_rst_n;
  logic        smp_valid;
  logic [3:0]  smp_slot;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        sym_valid;
  logic        sym_ready;
  logic [15:0] sym_data;
  logic [15:0] sym_index;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        bist_en;
  logic        bist_done;
  logic        bist_fail;

  mikulov_ssc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .smp_valid     (smp_valid),
    .smp_slot      (smp_slot),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_data      (sym_data),
    .sym_index     (sym_index),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_en       (bist_en),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // Run state
  string test_name;
  longint cycle;
  longint watchdog_cycles;
  int errors;
  bit checks_on;
  bit run_done;
  int outputs_total;
  bit trace;
  bit run_start;
  int probe_period;

  initial begin
    cycle = 0;
    forever begin
      @(posedge core_clk);
      cycle++;
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
        finish_run();
      end
    end
  end

  // Only the first errors are printed; the count comes at the end
  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR at core cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d errors, %0d symbols taken, %0d in the last phase", test_name, errors, outputs_total, outputs_phase);
    if (errors == 0 && run_done)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Bench-side random numbers, independent of the simulator's seed
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Vector files
  typedef logic [31:0] word_queue_t[$];

  string case_dir;
  word_queue_t config_words;
  word_queue_t stimulus;
  word_queue_t expected_words;
  word_queue_t final_words;
  word_queue_t midrun_words;
  word_queue_t host_words;
  bit host_done;

  // host.memh operations, and the cycles after its word in which the model lets each one act
  localparam logic [31:0] HOST_WRITE = 32'd1;
  localparam logic [31:0] HOST_READ = 32'd2;
  localparam logic [31:0] HOST_REG_RESET = 32'd3;
  localparam int HOST_WINDOW = 24;
  localparam int MIDRUN_WINDOW = 20;

  function automatic bit is_hex_digit(byte c);
    return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F");
  endfunction

  // Hex words separated by white space, several to a line; // starts a comment
  function automatic word_queue_t read_words(string path, bit required);
    word_queue_t words;
    int fd;
    int count;
    string line;
    string token;
    byte c;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      if (required)
        fail($sformatf("cannot read %s", path));
      return words;
    end
    while (!$feof(fd)) begin
      line = "";
      count = $fgets(line, fd);
      if (count == 0)
        break;
      token = "";
      for (int n = 0; n <= line.len(); n++) begin
        c = n < line.len() ? line[n] : 8'h20;
        if (is_hex_digit(c)) begin
          token = {token, string'(c)};
        end else begin
          if (token.len() > 0)
            words.push_back(32'(token.atohex()));
          token = "";
          if (c == "/")
            break;
        end
      end
    end
    $fclose(fd);
    return words;
  endfunction

  // Expected stream, indexed by symbol index
  int expected_position[int];
  int expected_count;

  // FIFO words of every antenna, by (antenna, index); the first word of an index wins
  logic [31:0] fifo_word[int];
  int fifo_last_index[ANTENNAS];
  word_queue_t fifo_list[ANTENNAS];

  // Configuration as programmed
  logic [31:0] config_value[int];
  int comb_shift;
  logic [7:0] ant_enable;

  function automatic int fifo_key(int antenna, int index);
    return (antenna << 16) | (index & 32'hFFFF);
  endfunction

  task automatic load_case(string name);
    logic [31:0] address;
    bit have_end;
    case_dir = {"tests/cases/", name};
    config_words = read_words({case_dir, "/config.memh"}, 1);
    stimulus = read_words({case_dir, "/stimulus.memh"}, 1);
    expected_words = read_words({case_dir, "/expected.memh"}, 1);
    final_words = read_words({case_dir, "/final.memh"}, 1);
    expected_count = expected_words.size();
    expected_position.delete();
    foreach (expected_words[n])
      if (!expected_position.exists(int'(expected_words[n][31:16])))
        expected_position[int'(expected_words[n][31:16])] = n;
    if (stimulus.size() == 0 || expected_count == 0 || config_words.size() < 4)
      fail($sformatf("case %s is empty or missing", name));

    config_value.delete();
    for (int n = 0; n + 1 < config_words.size(); n += 2) begin
      if (config_words[n] == 32'hFFFF_FFFF)
        break;
      address = config_words[n] & 32'hFFC;
      config_value[int'(address)] = config_words[n + 1];
    end
    comb_shift = config_value.exists(int'(REG_SHIFTS)) ? int'(config_value[int'(REG_SHIFTS)][9:8]) : 2;
    ant_enable = config_value.exists(int'(REG_CONTROL)) ? config_value[int'(REG_CONTROL)][15:8] : 8'hFF;

    fifo_word.delete();
    for (int a = 0; a < ANTENNAS; a++) begin
      fifo_list[a] = read_words($sformatf("%s/fifo_%0d.memh", case_dir, a), 1);
      fifo_last_index[a] = -1;
      foreach (fifo_list[a][n]) begin
        int key;
        key = fifo_key(a, int'(fifo_list[a][n][25:10]));
        if (!fifo_word.exists(key))
          fifo_word[key] = fifo_list[a][n];
        fifo_last_index[a] = int'(fifo_list[a][n][25:10]);
      end
      if (fifo_list[a].size() == 0)
        fail($sformatf("no FIFO words for antenna %0d", a));
    end
    property_on = 1;
    have_end = 0;
    for (int a = 0; a < ANTENNAS; a++)
      if (ant_enable[a] && (!have_end || index_after(files_end, 16'(fifo_last_index[a])))) begin
        files_end = 16'(fifo_last_index[a]);
        have_end = 1;
      end
    account_words_on = 0;
    late_past_end = 0;
    list_tail_contiguous = 1;
    $display("case %s: %0d stimulus words, %0d expected symbols, COMB_SHIFT %0d, ANT_ENABLE %02h",
             name, stimulus.size(), expected_count, comb_shift, ant_enable);
  endtask

  // Rounding by COMB_SHIFT and saturation of a weighted sum, as the combiner does them
  function automatic logic [15:0] combined_value(longint sum);
    longint rounded;
    if (comb_shift == 0)
      rounded = sum;
    else
      rounded = (sum + (longint'(1) << (comb_shift - 1))) >>> comb_shift;
    if (rounded > 32767)
      rounded = 32767;
    if (rounded < -32768)
      rounded = -32768;
    return 16'(rounded);
  endfunction

  // Weighted sum of the given antennas' words for one index
  function automatic bit combine(input int mask, input int index, output logic [15:0] result);
    longint sum;
    sum = 0;
    for (int a = 0; a < ANTENNAS; a++) begin
      if (mask[a]) begin
        logic [31:0] word;
        int key;
        key = fifo_key(a, index);
        if (!fifo_word.exists(key))
          return 0;
        word = fifo_word[key];
        sum += longint'(word[31:26]) * longint'($signed(word[9:0]));
      end
    end
    result = combined_value(sum);
    return 1;
  endfunction

  // Symbol index compare as 16-bit serial numbers
  function automatic bit index_after(logic [15:0] a, logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return difference != 0 && difference < 16'h8000;
  endfunction

  function automatic int fifo_mask(logic [15:0] index);
    int mask;
    mask = 0;
    for (int a = 0; a < ANTENNAS; a++)
      if (fifo_word.exists(fifo_key(a, int'(index))))
        mask |= 1 << a;
    return mask;
  endfunction

  function automatic bit beyond_fifo_files(logic [15:0] index);
    for (int a = 0; a < ANTENNAS; a++)
      if (ant_enable[a] && index_after(index, 16'(fifo_last_index[a])))
        return 1;
    return 0;
  endfunction

  // Symbol checker
  typedef enum int {CHECK_NONE, CHECK_EXACT, CHECK_SUBSET, CHECK_ZERO, CHECK_TONE} check_mode_t;

  check_mode_t check_mode;
  bit list_tail_contiguous;
  int expected_next;
  int jumps_allowed;
  int jump_count;
  int jump_after_outputs;
  int jump_index_total;
  int outputs_phase;
  int outputs_unchecked;
  bit have_last;
  logic [15:0] last_index;
  bit [255:0] subset_allowed;
  bit [255:0] subset_feasible;
  int subset_outputs_left;
  bit subset_contiguous;
  int subset_skipped_total;
  int self_check_mask;
  int zero_skip;
  logic [15:0] first_index;
  logic [15:0] last_data;
  longint last_take_cycle;
  longint longest_gap;

  function automatic void checker_restart(check_mode_t mode);
    check_mode = mode;
    expected_next = 0;
    jumps_allowed = 0;
    jump_count = 0;
    jump_after_outputs = -1;
    jump_index_total = 0;
    outputs_phase = 0;
    have_last = 0;
    subset_skipped_total = 0;
    last_take_cycle = -1;
    longest_gap = 0;
    property_restart();
  endfunction

  function automatic void check_exact(logic [15:0] index, logic [15:0] data);
    int position;
    if (expected_next >= expected_count) begin
      // Past the model's list: only the order is known
      outputs_unchecked++;
      if (list_tail_contiguous && have_last && index != last_index + 16'd1)
        fail($sformatf("symbol index %04h after %04h beyond the expected stream", index, last_index));
      return;
    end
    if (index == expected_words[expected_next][31:16]) begin
      if (data != expected_words[expected_next][15:0])
        fail($sformatf("symbol %04h: data %04h, expected %04h (stream position %0d)",
                       index, data, expected_words[expected_next][15:0], expected_next));
      if (self_check_mask != 0) begin
        logic [15:0] sum;
        logic [15:0] sum_all;
        int available;
        // The FIFO files must reproduce the expected stream, or the subset checks mean nothing.
        // Antennas whose first word comes after this index have no part in it.
        available = fifo_mask(index);
        void'(combine(self_check_mask & available, int'(index), sum));
        void'(combine(int'(ant_enable) & available, int'(index), sum_all));
        if (sum != expected_words[expected_next][15:0] && sum_all != expected_words[expected_next][15:0])
          fail($sformatf("model files disagree at index %04h: FIFO words give %04h, stream %04h", index, sum,
                         expected_words[expected_next][15:0]));
      end
      expected_next++;
      return;
    end
    position = expected_position.exists(int'(index)) ? expected_position[int'(index)] : -1;
    if (position > expected_next && jump_count < jumps_allowed) begin
      jump_count++;
      jump_after_outputs = outputs_phase - 1;
      jump_index_total += int'(16'(index - last_index - 16'd1));
      $display("note: stream jumps from index %04h to %04h after %0d symbols", last_index, index,
               outputs_phase - 1);
      if (data != expected_words[position][15:0])
        fail($sformatf("symbol %04h: data %04h, expected %04h", index, data, expected_words[position][15:0]));
      expected_next = position + 1;
      return;
    end
    fail($sformatf("symbol index %04h (data %04h) where %04h was expected", index, data,
                   expected_words[expected_next][31:16]));
    if (position >= 0)
      expected_next = position + 1;
  endfunction

  function automatic void check_subset(logic [15:0] index, logic [15:0] data);
    bit [255:0] matching;
    bit [255:0] feasible;
    int available;
    logic [15:0] value;
    if (have_last) begin
      if (!index_after(index, last_index))
        fail($sformatf("symbol index %04h does not follow %04h", index, last_index));
      else if (index != last_index + 16'd1) begin
        if (subset_contiguous)
          fail($sformatf("symbol index %04h skips after %04h", index, last_index));
        subset_skipped_total += int'(16'(index - last_index - 16'd1));
      end
    end
    available = fifo_mask(index);
    matching = '0;
    for (int mask = 1; mask < 256; mask++)
      if (subset_allowed[mask] && (mask & ~available) == 0)
        if (combine(mask, int'(index), value) && value == data)
          matching[mask] = 1'b1;
    if (matching == '0 && beyond_fifo_files(index)) begin
      // Past the end of the model's FIFO words: order only
      outputs_unchecked++;
      return;
    end
    // Each antenna joins once and stays, so the contributing set only grows
    feasible = '0;
    for (int mask = 1; mask < 256; mask++) begin
      if (matching[mask]) begin
        for (int part = mask; ; part = (part - 1) & mask) begin
          if (subset_feasible[part]) begin
            feasible[mask] = 1'b1;
            break;
          end
          if (part == 0)
            break;
        end
      end
    end
    if (feasible == '0) begin
      fail($sformatf("symbol %04h: data %04h is no combination of the antennas that can hold it (mask %02h)",
                     index, data, available));
      return;
    end
    subset_feasible = feasible;
    if (subset_outputs_left > 0) begin
      subset_outputs_left--;
      if (subset_outputs_left == 0) begin
        if (!expected_position.exists(int'(index)))
          fail($sformatf("symbol %04h is not in the expected stream", index));
        else begin
          check_mode = CHECK_EXACT;
          expected_next = expected_position[int'(index)] + 1;
        end
      end
    end
  endfunction

  // Stream property, whatever the back-end latency: every result is the weighted sum of some of
  // the enabled antennas' own words for its index, and indices only increase. The words come from
  // the fifo files. The specification fixes the front end to the cycle, so the model's dumps are
  // exact, and only which of them meet under pressure is left to the RTL. Runs that count words
  // also require every word of the files, up to the last index that every enabled antenna reaches
  // in them (files_end), to be in a result or counted as late or lost.
  bit property_on;
  bit property_have_last;
  logic [15:0] property_last;
  logic [15:0] files_end;
  int property_results;
  int property_partial;
  int property_ambiguous;
  int property_skipped;
  int property_words_most;
  int property_words_least;
  bit account_words_on;
  bit late_past_end;
  bit late_sampled;
  logic [31:0] late_after_stimulus;
  longint late_read_cycle;

  function automatic void property_restart();
    property_have_last = 0;
    property_results = 0;
    property_partial = 0;
    property_ambiguous = 0;
    property_skipped = 0;
    property_words_most = 0;
    property_words_least = 0;
  endfunction

  function automatic void check_property(logic [15:0] index, logic [15:0] data);
    longint product[ANTENNAS];
    longint sums[256];
    int available;
    int most;
    int least;
    int low;
    if (property_have_last) begin
      if (!index_after(index, property_last))
        fail($sformatf("symbol index %04h repeats or goes back after %04h", index, property_last));
      else
        property_skipped += int'(16'(index - property_last - 16'd1));
    end
    property_have_last = 1;
    property_last = index;
    if (!property_on || index_after(index, files_end))
      return;

    available = fifo_mask(index) & int'(ant_enable);
    for (int a = 0; a < ANTENNAS; a++) begin
      logic [31:0] word;
      word = available[a] ? fifo_word[fifo_key(a, int'(index))] : 32'h0;
      product[a] = longint'(word[31:26]) * longint'($signed(word[9:0]));
    end

    // Sums of every subset, each built from the one without its lowest antenna
    most = 0;
    least = ANTENNAS + 1;
    sums[0] = 0;
    for (int mask = 1; mask < 256; mask++) begin
      if ((mask & ~available) != 0)
        continue;
      low = 0;
      while (!mask[low])
        low++;
      sums[mask] = sums[mask & (mask - 1)] + product[low];
      if (combined_value(sums[mask]) == data) begin
        if ($countones(mask) > most)
          most = $countones(mask);
        if ($countones(mask) < least)
          least = $countones(mask);
      end
    end
    if (most == 0) begin
      fail($sformatf("symbol %04h: data %04h is no weighted sum of the antennas' own words for it (antennas %02h hold one)",
                     index, data, available));
      return;
    end
    property_results++;
    property_words_most += most;
    property_words_least += least;
    if (most != least)
      property_ambiguous++;
    if (most < $countones(available))
      property_partial++;
  endfunction

  // LATE_COUNT just after the stimulus. The last words of the files leave S8 eight cycles after the
  // last sample and meet the write filter a few cycles later. The dumps after the stimulus can have
  // added one late word per antenna every 32 cycles at the most (four samples per symbol).
  task automatic sample_late();
    late_sampled = 0;
    while (stimulus_end_cycle < 0 || cycle < stimulus_end_cycle + 16)
      @(negedge core_clk);
    read_value(REG_LATE, late_after_stimulus);
    late_read_cycle = cycle;
    late_sampled = 1;
  endtask

  // A word of the files up to their end that no result holds was dropped as late, or popped for a
  // lost index (one word of each enabled antenna at most). Called once the stream has passed the
  // files' end.
  task automatic account_words();
    logic [31:0] lost;
    int enabled;
    int delivered;
    int missing_least;
    int missing_most;
    int past_end;
    int allowance;
    if (!late_sampled) begin
      fail("LATE_COUNT was not read after the stimulus");
      return;
    end
    if (!property_have_last || index_after(files_end, property_last))
      fail($sformatf("the results stop at index %04h, short of %04h where the fifo files end", property_last,
                     files_end));
    read_value(REG_LOST, lost);
    enabled = $countones(ant_enable);
    delivered = 0;
    past_end = 0;
    for (int a = 0; a < ANTENNAS; a++)
      if (ant_enable[a])
        foreach (fifo_list[a][n])
          if (!index_after(fifo_list[a][n][25:10], files_end))
            delivered++;
          else
            past_end++;
    missing_least = delivered - property_words_most;
    missing_most = delivered - property_words_least;
    allowance = enabled * (int'(late_read_cycle - stimulus_end_cycle) / 32 + 1);
    // A leading antenna's words past the files' end may meet its full FIFO
    if (late_past_end)
      allowance += past_end;
    $display("%s: %0d results up to index %04h (%0d without every word held, %0d ambiguous), %0d indices skipped",
             test_name, property_results, files_end, property_partial, property_ambiguous, property_skipped);
    $display("%s: %0d words up to there, %0d to %0d in no result; LATE_COUNT %0d after the stimulus, LOST_COUNT %0d",
             test_name, delivered, missing_least, missing_most, late_after_stimulus, lost);
    if (int'(late_after_stimulus) + enabled * int'(lost) < missing_least)
      fail($sformatf("%0d words up to index %04h are in no result, but LATE_COUNT is %0d and LOST_COUNT %0d",
                     missing_least, files_end, late_after_stimulus, lost));
    if (int'(late_after_stimulus) > missing_most + allowance)
      fail($sformatf("LATE_COUNT %0d after the stimulus, but only %0d words up to index %04h are in no result",
                     late_after_stimulus, missing_most, files_end));
  endtask

  function automatic void check_symbol(logic [15:0] index, logic [15:0] data);
    if (trace)
      $display("trace: cycle %0d symbol %04h data %04h", cycle, index, data);
    outputs_total++;
    outputs_phase++;
    // Longest wait for a result while the stimulus runs
    if (stimulus_end_cycle < 0) begin
      if (last_take_cycle >= 0 && cycle - last_take_cycle > longest_gap)
        longest_gap = cycle - last_take_cycle;
      last_take_cycle = cycle;
    end
    case (check_mode)
      CHECK_EXACT:
        check_exact(index, data);
      CHECK_SUBSET:
        check_subset(index, data);
      CHECK_ZERO: begin
        // Every antenna silent: zero soft symbols, one result per index held by some antenna
        if (data != 0)
          fail($sformatf("symbol %04h: data %04h from silent antennas", index, data));
        if (have_last && index != last_index + 16'd1) begin
          if (jump_count < jumps_allowed && index == last_index + 16'(zero_skip + 1))
            jump_count++;
          else
            fail($sformatf("symbol index %04h after %04h", index, last_index));
        end
      end
      CHECK_TONE: begin
        // Antenna a's soft symbols are 2^a at weight 16, so a result is four times the set of its antennas
        if (data[1:0] != 0 || data == 0 || data > 16'd1020)
          fail($sformatf("symbol %04h: data %04h is no set of the tone's antennas", index, data));
        if (have_last && index != last_index + 16'd1)
          fail($sformatf("symbol index %04h after %04h", index, last_index));
      end
      default: begin
        outputs_unchecked++;
        if (have_last && !index_after(index, last_index))
          fail($sformatf("symbol index %04h does not follow %04h", index, last_index));
      end
    endcase
    check_property(index, data);
    last_data = data;
    if (!have_last)
      first_index = index;
    have_last = 1;
    last_index = index;
  endfunction

  // Output side: ready, handshake rules, quiet windows
  typedef enum int {READY_LOW, READY_HIGH, READY_RANDOM, READY_ONE} ready_mode_t;

  ready_mode_t ready_mode;
  bit sym_quiet;
  bit sym_drop_ok;
  bit sym_held;
  logic [15:0] held_data;
  logic [15:0] held_index;
  bit bist_window;
  longint bist_done_cycles;
  bit bist_done_seen;

  // Macros that the SRAM model makes faulty (+sram_fault=MACROS,...), in the
  // order of BIST_STATUS's fail bits
  logic [9:0] fault_map;

  // Each group of the plusarg, up to a colon, begins with its mask
  function automatic logic [9:0] faulty_macros(string text);
    logic [9:0] macros;
    int start;
    macros = '0;
    start = 0;
    for (int n = 0; n <= text.len(); n++)
      if (n == text.len() || text[n] == ":") begin
        macros |= 10'(text.substr(start, n - 1).atohex());
        start = n + 1;
      end
    return macros;
  endfunction

  function automatic void sample_core();
    case (ready_mode)
      READY_LOW:
        sym_ready = 1'b0;
      READY_HIGH:
        sym_ready = 1'b1;
      READY_RANDOM:
        sym_ready = random_word() % 8 < 5;
      READY_ONE: begin
        sym_ready = sym_valid;
        if (sym_valid)
          ready_mode = READY_LOW;
      end
      default:
        sym_ready = 1'b0;
    endcase

    if (!checks_on) begin
      sym_held = 0;
      return;
    end

    // Valid/ready: data and index hold until taken
    if (sym_held) begin
      if (sym_valid) begin
        assert (sym_data == held_data && sym_index == held_index)
        else fail($sformatf("sym_* changed while waiting: %04h/%04h became %04h/%04h",
                            held_index, held_data, sym_index, sym_data));
      end else begin
        assert (sym_drop_ok)
        else fail($sformatf("sym_valid fell before symbol %04h was taken", held_index));
      end
    end
    if (sym_quiet) begin
      assert (!sym_valid)
      else fail("sym_valid high in a window where it must be low");
    end
    if (sym_valid && sym_ready) begin
      check_symbol(sym_index, sym_data);
    end
    sym_held = sym_valid && !sym_ready;
    held_data = sym_data;
    held_index = sym_index;

    // BIST outputs are low outside the BIST sequence
    if (!bist_window) begin
      assert (!bist_done && !bist_fail)
      else fail($sformatf("bist_done %b bist_fail %b outside BIST", bist_done, bist_fail));
    end else begin
      assert (bist_fail == (bist_done && fault_map != 0))
      else fail($sformatf("bist_fail %b with bist_done %b, faulty macros %03h", bist_fail, bist_done, fault_map));
      if (bist_done) begin
        bist_done_cycles++;
        bist_done_seen = 1;
      end
    end
  endfunction

  // Register side: AXI rules and quiet windows
  bit reg_quiet;
  bit axi_ready_quiet;
  int writes_open;
  int reads_open;
  bit b_held;
  logic [1:0] b_held_resp;
  bit r_held;
  logic [31:0] r_held_data;
  logic [1:0] r_held_resp;

  function automatic void sample_reg();
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    bit r_handshake;
    if (!checks_on)
      return;
    if (reg_quiet) begin
      assert (!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid)
      else fail($sformatf("AXI outputs not low in register reset: ready %b%b%b bvalid %b rvalid %b",
                          s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end
    if (axi_ready_quiet) begin
      assert (!s_axi_awready && !s_axi_wready && !s_axi_arready)
      else fail($sformatf("AXI readies %b%b%b high while the core domain is in reset",
                          s_axi_awready, s_axi_wready, s_axi_arready));
    end
    if (!reg_rst_n) begin
      // The master is reset with the slave: nothing stays open
      writes_open = 0;
      reads_open = 0;
      b_held = 0;
      r_held = 0;
      return;
    end
    aw_handshake = s_axi_awvalid && s_axi_awready;
    w_handshake = s_axi_wvalid && s_axi_wready;
    b_handshake = s_axi_bvalid && s_axi_bready;
    r_handshake = s_axi_rvalid && s_axi_rready;
    assert (aw_handshake == w_handshake)
    else fail("AXI write address and data taken in different cycles");
    if (b_held) begin
      assert (s_axi_bvalid && s_axi_bresp == b_held_resp)
      else fail("BVALID or BRESP changed before BREADY");
    end
    if (r_held) begin
      assert (s_axi_rvalid && s_axi_rdata == r_held_data && s_axi_rresp == r_held_resp)
      else fail("RVALID, RDATA or RRESP changed before RREADY");
    end
    if (s_axi_bvalid) begin
      assert (writes_open > 0)
      else fail("BVALID without an accepted write");
    end
    if (s_axi_rvalid) begin
      assert (reads_open > 0)
      else fail("RVALID without an accepted read");
    end
    if (s_axi_bvalid || s_axi_rvalid) begin
      assert (s_axi_bresp != 2'b01 && s_axi_bresp != 2'b11 || !s_axi_bvalid)
      else fail($sformatf("BRESP %b is neither OKAY nor SLVERR", s_axi_bresp));
      assert (s_axi_rresp != 2'b01 && s_axi_rresp != 2'b11 || !s_axi_rvalid)
      else fail($sformatf("RRESP %b is neither OKAY nor SLVERR", s_axi_rresp));
    end
    writes_open += int'(aw_handshake) - int'(b_handshake);
    reads_open += int'(s_axi_arvalid && s_axi_arready) - int'(r_handshake);
    assert (writes_open + reads_open <= 1)
    else fail("the slave holds more than one transfer");
    b_held = s_axi_bvalid && !s_axi_bready;
    b_held_resp = s_axi_bresp;
    r_held = s_axi_rvalid && !s_axi_rready;
    r_held_data = s_axi_rdata;
    r_held_resp = s_axi_rresp;
  endfunction

  // Monitors sample a quarter period after the falling edge, when every
  // bench driver of that half cycle has acted and no design flop moves.
  initial begin
    forever begin
      @(negedge core_clk);
      #(period_ns / 4.0);
      sample_core();
      if (!reg_clk)
        sample_reg();
    end
  end

  // Sample input
  typedef enum int {SAMPLES_OFF, SAMPLES_FILE, SAMPLES_MODEL, SAMPLES_MANUAL, SAMPLES_OUT_OF_RANGE, SAMPLES_TONE}
    sample_source_t;
  typedef enum int {MODEL_PERFECT, MODEL_RANDOM, MODEL_RESYNC, MODEL_WITHHOLD, MODEL_IDLE} model_pattern_t;

  sample_source_t sample_source;
  logic [7:0] silent_slots;
  int stimulus_position;
  longint stimulus_start_cycle;
  longint stimulus_end_cycle;

  // Slot counter model for the bench's own sample patterns
  model_pattern_t model_pattern;
  bit model_run;
  bit model_locked;
  int model_counter;
  int model_slip;
  int model_discard;
  int model_gap;
  int model_resync;
  int model_withhold;
  int model_withhold_left;
  int model_quiet;
  int model_step_count;
  int model_entry[ANTENNAS];
  int model_burst;

  function automatic void model_reset();
    model_locked = 0;
    model_counter = 0;
    model_slip = 0;
    model_discard = 0;
    model_gap = 0;
    model_resync = 0;
    model_burst = 0;
    model_quiet = 0;
    model_step_count = 0;
    for (int a = 0; a < ANTENNAS; a++)
      model_entry[a] = -100;
  endfunction

  // The counter is known to be locked with this value in the next driven cycle
  function automatic void model_sync(int counter);
    model_reset();
    model_run = 1;
    model_locked = 1;
    model_counter = counter % ANTENNAS;
  endfunction

  function automatic void model_step(bit valid, int tag);
    int next;
    bit bubble;
    if (!model_run)
      return;
    model_step_count++;
    if (!model_locked) begin
      if (valid && tag < ANTENNAS) begin
        model_locked = 1;
        model_entry[tag] = model_step_count;
        model_counter = (tag + 1) % ANTENNAS;
      end
      return;
    end
    bubble = model_step_count - model_entry[model_counter] < 8;
    model_entry[model_counter] = model_step_count;
    if (valid && tag == model_counter && !bubble) begin
      model_slip = 0;
    end else begin
      if (!bubble && model_gap < 65535)
        model_gap++;
      if (valid) begin
        if (model_discard < 65535)
          model_discard++;
        if (tag == model_counter)
          model_slip = 0;
        else if (tag < ANTENNAS)
          model_slip++;
      end
    end
    next = (model_counter + 1) % ANTENNAS;
    if (model_slip == 4) begin
      next = (tag + 1) % ANTENNAS;
      model_slip = 0;
      if (model_resync < 255)
        model_resync++;
      // Perfect tags for a while, so no slot is near two resynchronizations
      model_quiet = 12;
    end
    model_counter = next;
  endfunction

  function automatic int model_mismatch(logic [2:0] noise);
    return (model_counter + 1 + int'(noise) % 7) % ANTENNAS;
  endfunction

  function automatic void drive_model_sample();
    logic [31:0] noise;
    bit valid;
    int tag;
    int choice;
    noise = random_word();
    valid = 1;
    tag = model_counter;
    if (model_quiet > 0) begin
      model_quiet--;
    end else begin
      case (model_pattern)
        MODEL_PERFECT:
          tag = model_counter;
        MODEL_WITHHOLD:
          if (model_counter == model_withhold && model_withhold_left > 0) begin
            valid = 0;
            model_withhold_left--;
          end
        MODEL_RESYNC:
          tag = model_mismatch(noise[2:0]);
        MODEL_RANDOM: begin
          if (model_burst > 0) begin
            model_burst--;
            tag = model_mismatch(noise[2:0]);
          end else begin
            choice = int'(noise[7:4]);
            if (choice == 10)
              valid = 0;
            else if (choice == 11)
              tag = 8 + int'(noise[2:0]);
            else if (choice == 12 || choice == 13)
              tag = model_mismatch(noise[2:0]);
            else if (choice == 14) begin
              model_burst = 3;
              tag = model_mismatch(noise[2:0]);
            end
          end
        end
        default:
          valid = 0;
      endcase
    end
    smp_valid = valid;
    smp_slot = 4'(tag);
    smp_i = noise[19:8];
    smp_q = noise[31:20];
    model_step(valid, tag);
  endfunction

  // A valid sample with a tag of 8 or more: discarded and a gap while locked, and never locked on
  function automatic void drive_out_of_range();
    logic [31:0] noise;
    noise = random_word();
    smp_valid = 1'b1;
    smp_slot = {1'b1, noise[2:0]};
    smp_i = noise[19:8];
    smp_q = noise[31:20];
  endfunction

  // Every slot from tone_lock on gets its antenna's sample: a square wave in step with the nominal
  // subcarrier, of amplitude 2^(a+1) for antenna a, on the I rail only. With the nominal words at
  // eight samples per symbol and cycle, no carrier and symbols of one sign, every loop error is
  // zero, and antenna a's soft symbols are 2^a at the reset value of SOFT_SHIFT.
  longint tone_lock;

  function automatic void drive_tone();
    longint slot;
    int amplitude;
    slot = cycle + 1 - tone_lock;
    amplitude = 2 << (slot % ANTENNAS);
    smp_valid = 1'b1;
    smp_slot = 4'(slot % ANTENNAS);
    smp_i = 12'((slot / ANTENNAS) % 8 < 4 ? amplitude : -amplitude);
    smp_q = 12'h0;
  endfunction

  initial begin
    forever begin
      @(negedge core_clk);
      case (sample_source)
        SAMPLES_FILE: begin
          if (stimulus_position < stimulus.size()) begin
            // A silenced antenna's slots get smp_valid low, tags of 8 or more pass as they are
            smp_valid = stimulus[stimulus_position][28] &&
                        (stimulus[stimulus_position][27] || !silent_slots[stimulus[stimulus_position][26:24]]);
            smp_slot = stimulus[stimulus_position][27:24];
            smp_i = stimulus[stimulus_position][23:12];
            smp_q = stimulus[stimulus_position][11:0];
            if (stimulus_position == 0)
              stimulus_start_cycle = cycle;
            if (stimulus_position == stimulus.size() - 1)
              stimulus_end_cycle = cycle;
          end else begin
            smp_valid = 1'b0;
            {smp_slot, smp_i, smp_q} = 28'(random_word());
          end
          stimulus_position++;
        end
        SAMPLES_MODEL:
          drive_model_sample();
        SAMPLES_MANUAL: begin
        end
        SAMPLES_OUT_OF_RANGE:
          drive_out_of_range();
        SAMPLES_TONE:
          drive_tone();
        default: begin
          smp_valid = 1'b0;
          {smp_slot, smp_i, smp_q} = 28'(random_word());
        end
      endcase
    end
  end

  task automatic start_stimulus();
    stimulus_position = 0;
    stimulus_end_cycle = -1;
    sample_source = SAMPLES_FILE;
  endtask

  task automatic wait_stimulus_word(int position);
    while (stimulus_position < position)
      @(negedge core_clk);
  endtask

  task automatic wait_outputs(int count, int limit);
    longint start;
    start = cycle;
    while (outputs_phase < count) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("only %0d of %0d symbols within %0d cycles", outputs_phase, count, limit));
        finish_run();
      end
    end
  endtask

  // AXI4-Lite master, acting on the falling core edge before each register clock edge.
  // One process runs every transfer; callers post a request and wait, which keeps
  // the simulator from copying the bus sequence into every call site.
  typedef enum int {AXI_IDLE, AXI_WRITE, AXI_READ, AXI_WRITE_READ} axi_request_t;

  bit axi_busy;
  axi_request_t axi_request;
  logic [11:0] axi_address;
  logic [31:0] axi_wdata;
  logic [3:0] axi_strobe;
  int axi_aw_delay;
  int axi_w_delay;
  int axi_response_delay;
  logic [31:0] axi_rdata;
  logic [1:0] axi_response;
  longint axi_accept_cycle;

  task automatic reg_edge();
    @(negedge core_clk);
    while (reg_clk)
      @(negedge core_clk);
  endtask

  task automatic axi_idle_values();
    logic [31:0] junk;
    junk = random_word();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = junk[11:0];
    s_axi_araddr = junk[23:12];
    s_axi_wdata = random_word();
    s_axi_wstrb = junk[31:28];
  endtask

  task automatic axi_acquire();
    while (axi_busy)
      @(negedge core_clk);
    axi_busy = 1;
  endtask

  // Write: AW and W after their delays, then BREADY after its delay (register clock cycles)
  task automatic axi_run_write();
    bit aw_done;
    bit w_done;
    bit aw_take;
    bit w_take;
    bit b_take;
    aw_done = 0;
    w_done = 0;
    axi_response = LOST;
    for (int n = 0; !(aw_done && w_done); n++) begin
      if (!reg_rst_n)
        return;
      if (!aw_done && n >= axi_aw_delay) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = axi_address;
      end
      if (!w_done && n >= axi_w_delay) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = axi_wdata;
        s_axi_wstrb = axi_strobe;
      end
      aw_take = s_axi_awvalid && s_axi_awready;
      w_take = s_axi_wvalid && s_axi_wready;
      if (aw_take)
        axi_accept_cycle = cycle + 1;
      reg_edge();
      if (aw_take) begin
        aw_done = 1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 12'(random_word());
      end
      if (w_take) begin
        w_done = 1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = random_word();
      end
      if (n > AXI_PATIENCE) begin
        fail($sformatf("write to %03h not accepted", axi_address));
        return;
      end
    end
    for (int n = 0; ; n++) begin
      if (!reg_rst_n)
        return;
      s_axi_bready = n >= axi_response_delay;
      b_take = s_axi_bvalid && s_axi_bready;
      axi_response = s_axi_bresp;
      reg_edge();
      if (b_take)
        return;
      if (n > AXI_PATIENCE) begin
        fail($sformatf("no write response from %03h", axi_address));
        axi_response = LOST;
        return;
      end
    end
  endtask

  task automatic axi_run_read();
    bit ar_take;
    bit r_take;
    axi_response = LOST;
    axi_rdata = '0;
    for (int n = 0; ; n++) begin
      if (!reg_rst_n)
        return;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = axi_address;
      ar_take = s_axi_arready;
      if (ar_take)
        axi_accept_cycle = cycle + 1;
      reg_edge();
      if (ar_take)
        break;
      if (n > AXI_PATIENCE) begin
        fail($sformatf("read of %03h not accepted", axi_address));
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'(random_word());
    for (int n = 0; ; n++) begin
      if (!reg_rst_n)
        return;
      s_axi_rready = n >= axi_response_delay;
      r_take = s_axi_rvalid && s_axi_rready;
      axi_rdata = s_axi_rdata;
      axi_response = s_axi_rresp;
      reg_edge();
      if (r_take)
        return;
      if (n > AXI_PATIENCE) begin
        fail($sformatf("no read data from %03h", axi_address));
        axi_response = LOST;
        return;
      end
    end
  endtask

  // Write and read of one address presented in the same register clock cycle
  task automatic axi_run_write_read();
    bit b_done;
    bit r_done;
    bit aw_take;
    bit ar_take;
    bit b_take;
    bit r_take;
    int write_taken;
    int read_taken;
    b_done = 0;
    r_done = 0;
    write_taken = -1;
    read_taken = -1;
    axi_rdata = '0;
    axi_response = OKAY;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = axi_address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = axi_wdata;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = axi_address;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    for (int n = 0; !(b_done && r_done); n++) begin
      aw_take = s_axi_awvalid && s_axi_awready && s_axi_wready;
      ar_take = s_axi_arvalid && s_axi_arready;
      b_take = s_axi_bvalid;
      r_take = s_axi_rvalid;
      if (r_take) begin
        axi_rdata = s_axi_rdata;
        if (s_axi_rresp != OKAY)
          axi_response = s_axi_rresp;
      end
      if (b_take && s_axi_bresp != OKAY)
        axi_response = s_axi_bresp;
      reg_edge();
      if (aw_take) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        write_taken = n;
      end
      if (ar_take) begin
        s_axi_arvalid = 1'b0;
        read_taken = n;
      end
      b_done |= b_take;
      r_done |= r_take;
      if (n > AXI_PATIENCE) begin
        fail("write beside a read never completed");
        break;
      end
    end
    if (write_taken < 0 || read_taken < 0 || read_taken < write_taken)
      fail($sformatf("read taken in register cycle %0d, write in %0d: the write goes first", read_taken,
                     write_taken));
  endtask

  initial begin
    axi_request = AXI_IDLE;
    forever begin
      @(negedge core_clk);
      if (axi_request == AXI_IDLE)
        continue;
      reg_edge();
      case (axi_request)
        AXI_WRITE:      axi_run_write();
        AXI_READ:       axi_run_read();
        AXI_WRITE_READ: axi_run_write_read();
        default: ;
      endcase
      axi_idle_values();
      axi_request = AXI_IDLE;
    end
  end

  task automatic axi_post(input axi_request_t request);
    axi_request = request;
    while (axi_request != AXI_IDLE)
      @(negedge core_clk);
    axi_busy = 0;
  endtask

  task automatic axi_write_timed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int aw_delay, input int w_delay, input int b_delay,
                                 output logic [1:0] response);
    axi_acquire();
    axi_address = address;
    axi_wdata = data;
    axi_strobe = strobe;
    axi_aw_delay = aw_delay;
    axi_w_delay = w_delay;
    axi_response_delay = b_delay;
    axi_post(AXI_WRITE);
    response = axi_response;
  endtask

  task automatic axi_read_timed(input logic [11:0] address, input int r_delay,
                                output logic [31:0] data, output logic [1:0] response);
    axi_acquire();
    axi_address = address;
    axi_response_delay = r_delay;
    axi_post(AXI_READ);
    data = axi_rdata;
    response = axi_response;
  endtask

  task automatic axi_write_with_read(input logic [11:0] address, input logic [31:0] value,
                                     output logic [31:0] read_data);
    axi_acquire();
    axi_address = address;
    axi_wdata = value;
    axi_post(AXI_WRITE_READ);
    read_data = axi_rdata;
    if (axi_response != OKAY)
      fail($sformatf("write beside a read of %03h: response %b", address, axi_response));
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    axi_write_timed(address, data, 4'hF, 0, 0, 0, response);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_read_timed(address, 0, data, response);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response != OKAY)
      fail($sformatf("write of %08h to %03h: response %b", data, address, response));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != OKAY)
      fail($sformatf("read of %03h: response %b", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_value(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // Common steps
  task automatic reset_both();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(12);
    // Both synchronizers have flushed by now, so every output is defined
    checks_on = 1;
    sym_quiet = 1;
    reg_quiet = 1;
    wait_cycles(8);
    reg_edge();
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_cycles(9);
    reg_quiet = 0;
    expect_register(REG_WEIGHT + 12'h1C, 32'd16, "WEIGHT[7] as the first access after reset");
  endtask

  task automatic program_config();
    for (int n = 0; n + 1 < config_words.size(); n += 2) begin
      if (config_words[n] == 32'hFFFF_FFFF)
        break;
      write_ok(config_words[n][11:0], config_words[n + 1]);
    end
    wait_cycles(40);
  endtask

  task automatic start_traffic(check_mode_t mode);
    checker_restart(mode);
    sym_quiet = 0;
    start_stimulus();
    if (account_words_on)
      fork
        sample_late();
      join_none
  endtask

  // Status after the stimulus plus 2,000 idle cycles
  task automatic check_final();
    longint final_cycle;
    longint read_start;
    logic [31:0] data;
    logic [31:0] expected;
    logic [11:0] address;
    while (stimulus_end_cycle < 0 || cycle < stimulus_end_cycle + 2000)
      @(negedge core_clk);
    if (account_words_on)
      account_words();
    final_cycle = stimulus_end_cycle + 2000;
    for (int n = 0; n + 1 < final_words.size(); n += 2) begin
      if (final_words[n] == 32'hFFFF_FFFF)
        break;
      address = final_words[n][11:0];
      expected = final_words[n + 1];
      read_start = cycle;
      read_value(address, data);
      if (trace)
        $display("trace: cycle %0d final register %03h reads %08h, model %08h", cycle, address, data, expected);
      if (address == REG_GAP) begin
        // Every locked slot without a sample counts, so the count rises by one per cycle
        if (longint'(data) < longint'(expected) + read_start - final_cycle ||
            longint'(data) > longint'(expected) + cycle - final_cycle)
          fail($sformatf("GAP_COUNT %0d, expected %0d plus %0d to %0d idle cycles", data, expected,
                         read_start - final_cycle, cycle - final_cycle));
      end else if (data != expected) begin
        fail($sformatf("final register %03h reads %08h, model %08h", address, data, expected));
      end
    end
  endtask

  task automatic expect_no_overrun();
    expect_register(REG_OVERRUN_LO, 32'h0, "OVERRUN_LO");
    expect_register(REG_OVERRUN_HI, 32'h0, "OVERRUN_HI");
  endtask

  task automatic expect_stream_complete();
    if (check_mode == CHECK_EXACT && expected_next != expected_count)
      fail($sformatf("%0d of %0d expected symbols delivered", expected_next, expected_count));
  endtask

  // Runs
  // Sustained peak: every antenna at full rate, decoder always ready. The requirement of 2,100 ksym/s
  // is stated for the 140 MHz core clock.
  localparam real MOST_CYCLES_PER_SYMBOL = 140.0e3 / 2100.0;

  task automatic run_workload(string name = "workload");
    int first;
    int last;
    longint window_start;
    longint window_end;
    realtime start_time;
    realtime end_time;
    real rate;
    real cycles_per_symbol;
    load_case(name);
    account_words_on = 1;
    watchdog_cycles = cycle + longint'(stimulus.size()) + 15000;
    reset_both();
    program_config();
    ready_mode = READY_HIGH;
    start_traffic(CHECK_EXACT);

    // Steady window: the middle 80% of the stream
    first = expected_count / 10;
    last = expected_count * 9 / 10;
    wait_outputs(first, stimulus.size());
    window_start = cycle;
    start_time = $realtime;
    wait_outputs(last, stimulus.size());
    window_end = cycle;
    end_time = $realtime;
    rate = real'(last - first) * 1.0e6 / (real'(window_end - window_start) * period_ns);
    cycles_per_symbol = real'(window_end - window_start) / real'(last - first);
    $display("FIGURE ksym_per_s %0d", int'($floor(rate)));
    $display("FIGURE steady_start_ns %0d", int'(start_time));
    $display("FIGURE steady_end_ns %0d", int'(end_time));
    $display("%s: %0.3f core cycles per combined symbol, at most %0.3f allowed", name, cycles_per_symbol,
             MOST_CYCLES_PER_SYMBOL);
    // Judged in cycles, so that the check holds at any clock period
    if (cycles_per_symbol > MOST_CYCLES_PER_SYMBOL)
      fail($sformatf("%0.3f core cycles per combined symbol (%0.1f ksym/s at %0.3f ns), more than the %0.3f of 2,100 ksym/s at 140 MHz",
                     cycles_per_symbol, rate, period_ns, MOST_CYCLES_PER_SYMBOL));

    check_final();
    expect_no_overrun();
    expect_register(REG_LOST, 32'd0, "LOST_COUNT");
    expect_stream_complete();
    run_done = 1;
  endtask

  // Decoder stalled for more than 766 symbols, with one word taken from a full buffer. The
  // stall starts after 256 words, so the buffer is full with both pointers in the second macro.
  task automatic run_stall();
    int symbols;
    int taken_before;
    longint stall_word;
    logic [31:0] lost;
    load_case("workload");
    account_words_on = 1;
    watchdog_cycles = longint'(stimulus.size()) + 20000;
    symbols = stimulus.size() / 64;
    reset_both();
    program_config();
    ready_mode = READY_HIGH;
    start_traffic(CHECK_EXACT);
    jumps_allowed = 1;
    wait_outputs(256, 40000);
    ready_mode = READY_LOW;
    wait_cycles(2);
    taken_before = outputs_phase;
    stall_word = stimulus_position;
    if (stall_word + 800 * 64 > stimulus.size())
      fail($sformatf("the workload set has %0d symbols, too few for the stall", symbols));

    // Full buffer, FIFOs backlogged but not yet under pressure
    wait_stimulus_word(int'(stall_word) + 600 * 64);
    if (outputs_phase != taken_before)
      fail("symbols taken while sym_ready was low");
    expect_register(REG_OUT_LEVEL, 32'd512, "OUT_LEVEL with the decoder stalled");
    expect_register(REG_LOST, 32'd0, "LOST_COUNT before the FIFOs fill");

    // Take exactly one word and stall again: the freed place gets exactly one more result
    ready_mode = READY_ONE;
    wait_outputs(taken_before + 1, 2000);
    wait_cycles(400);
    if (outputs_phase != taken_before + 1)
      fail($sformatf("%0d words taken by a single-cycle ready", outputs_phase - taken_before));
    expect_register(REG_OUT_LEVEL, 32'd512, "OUT_LEVEL after one word was taken");
    expect_register(REG_LOST, 32'd0, "LOST_COUNT before the FIFOs fill");

    wait_stimulus_word(stimulus.size() - 20 * 64);
    read_value(REG_LOST, lost);
    if (lost == 0)
      fail("no symbol lost although the decoder stalled past the FIFOs' depth");
    expect_register(REG_OUT_LEVEL, 32'd512, "OUT_LEVEL under pressure");
    ready_mode = READY_HIGH;
    wait_cycles(2000);

    // Writes to other registers leave LOST_COUNT alone
    write_ok(REG_TIMEOUT, config_value[int'(REG_TIMEOUT)]);
    write_ok(REG_DISCARD, 32'h0);
    write_ok(REG_RESYNC, 32'h0);
    write_ok(REG_OVERRUN_LO, 32'h0);
    check_final();
    read_value(REG_LOST, lost);
    if (jump_count != 1)
      fail($sformatf("%0d jumps in the symbol index, expected exactly one", jump_count));
    else if (jump_after_outputs != taken_before + 513)
      fail($sformatf("index jumps after %0d symbols, expected %0d taken, 512 stored and the one taken alone",
                     jump_after_outputs, taken_before));
    if (int'(lost) != jump_index_total)
      fail($sformatf("LOST_COUNT %0d, the stream skips %0d indices", lost, jump_index_total));
    $display("stall: %0d symbols lost, jump after %0d symbols", lost, jump_after_outputs);
    write_ok(REG_LOST, 32'h0);
    expect_register(REG_LOST, 32'h0, "LOST_COUNT after a write");
    expect_no_overrun();
    expect_stream_complete();
    run_done = 1;
  endtask

  // The decoder holds sym_ready low from the start, so the first 512 results fill output macro 0 and
  // then macro 1 before it drains them, and then the FIFOs' backlog
  task automatic run_fill_banks();
    sample_source = SAMPLES_OFF;
    load_case("workload");
    account_words_on = 0;
    watchdog_cycles = cycle + 45000;
    run_done = 0;
    reset_both();
    program_config();
    ready_mode = READY_LOW;
    self_check_mask = int'(ant_enable);
    start_traffic(CHECK_EXACT);
    wait_stimulus_word(600 * 64);
    if (outputs_phase != 0)
      fail("symbols taken while sym_ready was low");
    expect_register(REG_OUT_LEVEL, 32'd512, "OUT_LEVEL with both output macros full");
    ready_mode = READY_HIGH;
    wait_outputs(560, 6000);
    expect_register(REG_LOST, 32'd0, "LOST_COUNT after both output macros were drained");
    expect_no_overrun();
    run_done = 1;
  endtask

  // Fresh symbols only after a restart: each antenna joins with its first word
  // that the FIFO takes, and stays, so the contributing set only grows.
  function automatic void expect_fresh_start();
    checker_restart(CHECK_SUBSET);
    subset_allowed = '0;
    for (int mask = 1; mask < 256; mask++)
      if ((mask & ~int'(ant_enable)) == 0)
        subset_allowed[mask] = 1'b1;
    subset_feasible = '0;
    subset_feasible[0] = 1'b1;
    subset_outputs_left = 64;
    subset_contiguous = 1;
  endfunction

  // BIST_STATUS once the march is done: every faulty macro's bit, FAIL and DONE
  function automatic logic [31:0] bist_status_done();
    return {6'd0, fault_map, 14'd0, fault_map != 0, 1'b1};
  endfunction

  // After an abort DONE is low and only faulty macros may have failed so far
  task automatic expect_aborted_status();
    logic [31:0] status;
    read_value(REG_BIST_STATUS, status);
    if (status[0] || (status & 32'hFC00_FFFC) != 0 || (status[25:16] & ~fault_map) != 0 ||
        status[1] != (status[25:16] != 0))
      fail($sformatf("BIST_STATUS after an aborted march reads %08h, faulty macros %03h", status, fault_map));
  endtask

  // One BIST entry during traffic; abort_after > 0 drops bist_en before the march ends
  task automatic bist_pass(input int abort_after);
    longint entry;
    longint done_cycle;
    longint exit_cycle;
    longint fell_cycle;
    longint done_count;
    logic [15:0] last_before;
    int symbols_in_bist;
    int distance;
    last_before = last_index;
    bist_window = 1;
    sym_drop_ok = 1;
    bist_en = 1'b1;
    entry = cycle;
    wait_cycles(2);
    sym_quiet = 1;

    if (abort_after > 0) begin
      wait_cycles(abort_after);
      if (bist_done_seen)
        fail($sformatf("bist_done rose %0d cycles into the march", abort_after));
      bist_en = 1'b0;
      wait_cycles(10);
      expect_aborted_status();
      fell_cycle = cycle;
    end else begin
      while (!bist_done) begin
        @(negedge core_clk);
        if (cycle - entry > 12000) begin
          fail("bist_done not seen within 12,000 cycles");
          finish_run();
        end
      end
      done_cycle = cycle;
      $display("bist: done %0d cycles after bist_en rose", done_cycle - entry);
      if (done_cycle - entry < 10240 || done_cycle - entry > 10320)
        fail($sformatf("BIST took %0d cycles; two groups of two 10 x 256 marches need 10,240 and about 10,300",
                       done_cycle - entry));

      // The result holds while bist_en stays high
      done_count = bist_done_cycles;
      wait_cycles(40);
      expect_register(REG_BIST_STATUS, bist_status_done(), "BIST_STATUS after the march");
      wait_cycles(20);
      if (bist_done_cycles - done_count < cycle - done_cycle - 2 || !bist_done)
        fail("bist_done did not hold while bist_en stayed high");

      // Exit: idle cycles around the enables, then done falls and the datapath resumes
      bist_en = 1'b0;
      exit_cycle = cycle;
      @(negedge core_clk);
      #(period_ns / 4.0);
      if (!bist_done)
        fail("bist_done fell in the cycle bist_en was registered");
      fell_cycle = -1;
      for (int step = 2; step <= 8; step++) begin
        @(negedge core_clk);
        #(period_ns / 4.0);
        if (!bist_done) begin
          fell_cycle = cycle;
          break;
        end
      end
      if (fell_cycle < 0) begin
        fail("bist_done still high 8 cycles after bist_en fell");
        fell_cycle = cycle;
      end else begin
        $display("bist: done fell %0d cycles after bist_en fell", fell_cycle - exit_cycle);
        // Registered bist_en, idle cycle, enables fall, idle cycle, done falls
        if (fell_cycle - exit_cycle < 3 || fell_cycle - exit_cycle > 5)
          fail($sformatf("bist_done fell %0d cycles after bist_en", fell_cycle - exit_cycle));
      end
    end
    @(negedge core_clk);
    bist_window = 0;
    bist_done_seen = 0;
    sym_quiet = 0;
    sym_drop_ok = 0;

    // The first symbol out is one dumped after the exit
    expect_fresh_start();
    wait_outputs(1, 20000);
    symbols_in_bist = int'((fell_cycle - entry) / 64);
    distance = int'(16'(last_index - last_before));
    $display("bist: first symbol after exit %04h, last before entry %04h", last_index, last_before);
    if (distance < symbols_in_bist - 6 || distance > symbols_in_bist + 48)
      fail($sformatf("first symbol after BIST is %04h, last before was %04h, %0d symbol periods apart",
                     last_index, last_before, symbols_in_bist));
    if (abort_after == 0)
      expect_register(REG_BIST_STATUS, bist_status_done(), "BIST_STATUS after exit");
  endtask

  // Memory BIST entered during traffic: once aborted, once to the end
  task automatic run_bist();
    load_case("workload");
    watchdog_cycles = 60000;
    reset_both();
    program_config();
    ready_mode = READY_HIGH;
    self_check_mask = int'(ant_enable);
    start_traffic(CHECK_EXACT);
    wait_outputs(120, 20000);

    bist_pass(1500);
    wait_outputs(100, 20000);
    if (check_mode != CHECK_EXACT)
      fail("the stream after the aborted BIST never matched the model");

    bist_pass(0);
    wait_outputs(100, 20000);
    if (check_mode != CHECK_EXACT)
      fail("the stream after BIST never matched the model");
    expect_register(REG_LOST, 32'd0, "LOST_COUNT");
    expect_no_overrun();
    run_done = 1;
  endtask

  // BIST entered in the cycle in which a single take frees a place in the full output buffer.
  // Every FIFO head already equals k, so only the entry keeps the alignment from combining k.
  task automatic run_bist_full();
    int taken_before;
    logic [31:0] index_before;
    logic [31:0] index_in_bist;
    load_case("workload");
    watchdog_cycles = 80000;
    reset_both();
    program_config();
    ready_mode = READY_HIGH;
    self_check_mask = int'(ant_enable);
    start_traffic(CHECK_EXACT);
    wait_outputs(100, 20000);

    // Full buffer, FIFOs backlogged but not under pressure
    ready_mode = READY_LOW;
    wait_cycles(600 * 64);
    expect_register(REG_OUT_LEVEL, 32'd512, "OUT_LEVEL with the decoder stalled");
    read_value(REG_READ_INDEX, index_before);
    wait_cycles(200);
    expect_register(REG_READ_INDEX, index_before, "READ_INDEX with the buffer full");

    // One word taken at edge T, bist_en registered at T+1
    taken_before = outputs_phase;
    ready_mode = READY_ONE;
    while (outputs_phase == taken_before)
      @(negedge core_clk);
    bist_window = 1;
    sym_drop_ok = 1;
    bist_en = 1'b1;
    wait_cycles(2);
    sym_quiet = 1;
    read_value(REG_READ_INDEX, index_in_bist);
    $display("bist_full: READ_INDEX %04h before the entry, %04h in BIST", index_before, index_in_bist);
    if (index_in_bist != index_before)
      fail($sformatf("READ_INDEX moved from %04h to %04h at the BIST entry", index_before, index_in_bist));
    expect_register(REG_LOST, 32'd0, "LOST_COUNT in BIST");
    wait_cycles(100);
    bist_en = 1'b0;
    wait_cycles(10);
    expect_aborted_status();
    bist_window = 0;
    sym_quiet = 0;
    sym_drop_ok = 0;

    // The datapath restarts from empty FIFOs
    ready_mode = READY_HIGH;
    expect_fresh_start();
    wait_outputs(100, 20000);
    if (check_mode != CHECK_EXACT)
      fail("the stream after BIST never matched the model");
    expect_register(REG_LOST, 32'd0, "LOST_COUNT");
    expect_no_overrun();
    run_done = 1;
  endtask

  // BIST entered while a dump's word is on its way to its FIFO, for every FIFO and for the four
  // cycles after the write-back. The tone's slots start with antenna 0 in cycle L, so antenna a's
  // k-th write-back comes in cycle L + 64 (k + 1) + a. The word must not reach the FIFO: after the
  // exit the first result holds only symbols dumped after it, and within three results every antenna
  // joins. The moment window is set to 256 symbols, so the weights stay at 16 throughout.
  task automatic run_bist_in_flight();
    longint write_back;
    longint exit_cycle;
    int symbol;
    int dropped;
    run_done = 0;
    watchdog_cycles = cycle + 20000;
    sample_source = SAMPLES_OFF;
    write_ok(REG_CONTROL, 32'h0000_FF00);
    wait_cycles(4);
    sym_quiet = 1;
    write_ok(REG_SHIFTS, 32'h0808_0204);
    write_ok(REG_CARRIER, 32'h0);
    write_ok(REG_SUBCARRIER, 32'h0020_0000);
    write_ok(REG_SYMBOL, 32'h0020_0000);
    for (int a = 0; a < ANTENNAS; a++)
      write_ok(REG_OFFSET + 12'(4 * a), 32'h0);
    write_ok(REG_CONTROL, 32'h0000_FF01);
    wait_cycles(40);
    checker_restart(CHECK_TONE);
    property_on = 0;
    ready_mode = READY_HIGH;
    sym_quiet = 0;
    tone_lock = cycle + 1;
    drive_tone();
    sample_source = SAMPLES_TONE;
    wait_outputs(4, 2000);
    if (last_data != 16'd1020)
      fail($sformatf("symbol %04h of the tone: data %04h, expected 03fc from all eight antennas", last_index,
                     last_data));

    for (int entry = 0; entry < 4 * ANTENNAS; entry++) begin
      // The next write-back of this entry's antenna at least 20 cycles ahead
      symbol = int'((cycle + 20 - tone_lock - entry / 4) / 64);
      write_back = tone_lock + 64 * (symbol + 1) + entry / 4;
      while (cycle < write_back + entry % 4)
        @(negedge core_clk);
      bist_window = 1;
      sym_drop_ok = 1;
      bist_en = 1'b1;
      wait_cycles(2);
      sym_quiet = 1;
      wait_cycles(150);
      bist_en = 1'b0;
      wait_cycles(10);
      expect_aborted_status();
      exit_cycle = cycle;
      bist_window = 0;
      sym_quiet = 0;
      sym_drop_ok = 0;
      checker_restart(CHECK_TONE);
      wait_outputs(3, 2000);
      // Every symbol whose last write-back came 20 cycles or more before the exit was dropped
      dropped = int'((exit_cycle - 20 - 7 - tone_lock) / 64) - 1;
      if (trace)
        $display("trace: entry %0d symbol %04h, symbols %04h to %04h after the exit, the last with data %04h", entry,
                 symbol, first_index, last_index, last_data);
      if (!index_after(first_index, 16'(dropped)) || cycle - exit_cycle > 300)
        fail($sformatf("BIST entered %0d cycles after antenna %0d wrote back symbol %04h: first symbol after the exit %04h, %0d cycles after it",
                       entry % 4, entry / 4, symbol, first_index, cycle - exit_cycle));
      if (last_data != 16'd1020)
        fail($sformatf("BIST entered %0d cycles after antenna %0d wrote back symbol %04h: third symbol after the exit %04h has data %04h, not all eight antennas",
                       entry % 4, entry / 4, symbol, last_index, last_data));
    end
    sample_source = SAMPLES_OFF;
    run_done = 1;
  endtask

  // A whole march during traffic. The bist_full and core_reset runs take faulty macros from the SRAM
  // model: every macro has a fault that only its port A march finds in one of them, and one that only
  // its port B march finds in the other, so every collar's two select terms must act. The faults are
  // read faults of port A and write faults of port B, which no traffic meets at any word, because
  // port A reads and port B writes only under BIST.
  task automatic run_bist_faulty();
    sample_source = SAMPLES_OFF;
    load_case("workload");
    watchdog_cycles = cycle + 40000;
    run_done = 0;
    reset_both();
    program_config();
    ready_mode = READY_HIGH;
    self_check_mask = int'(ant_enable);
    start_traffic(CHECK_EXACT);
    wait_outputs(40, 20000);
    $display("%s: whole march with faulty macros %03h", test_name, fault_map);
    bist_pass(0);
    wait_outputs(100, 20000);
    if (check_mode != CHECK_EXACT)
      fail("the stream after the march with faulty macros never matched the model");
    expect_register(REG_LOST, 32'd0, "LOST_COUNT after the march with faulty macros");
    expect_no_overrun();
    run_done = 1;
  endtask

  // ID as read after the first reset: the core reset runs judge the crossing, and the regs run the value
  logic [31:0] id_value;

  // Core domain reset alone, with a transfer presented lead register cycles before it. With traffic 1 a
  // word waits on sym_* when the reset falls; with 2 the decoder takes a word at every edge up to the
  // one at which the domain's reset asserts.
  task automatic core_reset_during(input bit read_in_flight, input int lead, input int traffic, input bit bypass);
    logic [1:0] response;
    logic [1:0] weight_response;
    logic [31:0] data;
    logic [31:0] weight;
    logic [31:0] status;
    bit first_done;
    bit second_done;
    bit taken;
    longint fall;
    first_done = 0;
    second_done = 0;

    // A word waits on sym_* when the reset falls, or a backlog of about 40 words drains
    if (traffic == 1) begin
      ready_mode = READY_LOW;
      while (!sym_valid)
        @(negedge core_clk);
    end else if (traffic == 2) begin
      ready_mode = READY_LOW;
      wait_cycles(40 * 64);
      ready_mode = READY_HIGH;
      wait_cycles(2);
    end
    sym_drop_ok = 1;
    if (bypass) begin
      // In test mode with the port high there is no reset and no flag: the bus works
      test_mode = 1'b1;
      wait_cycles(4);
      expect_register(REG_ID, id_value, "ID in test mode before the reset");
    end
    reg_edge();
    fork
      begin
        if (read_in_flight)
          axi_read(REG_ID, data, response);
        else
          axi_write(REG_OFFSET + 12'h0C, 32'h0000_1234, response);
        first_done = 1;
      end
    join_none
    reg_edge();
    repeat (lead)
      reg_edge();
    core_rst_n = 1'b0;
    fall = cycle;

    if (bypass) begin
      // With test_mode the port is the domain's reset and its flag, both at once
      #(period_ns / 4.0);
      if (sym_valid)
        fail("sym_valid still high with test_mode after core_rst_n fell");
      sym_quiet = 1;
      reg_edge();
      axi_ready_quiet = 1;
    end else begin
      // The domain's reset asserts at the fourth core edge: the flag at the second, reset two later
      for (int edges = 1; edges <= 4; edges++) begin
        @(negedge core_clk);
        #(period_ns / 4.0);
        if (traffic != 0 && edges < 4 && !sym_valid)
          fail($sformatf("sym_valid fell %0d core edges after core_rst_n, before the domain's reset", edges));
        if (traffic == 2 && edges < 4 && !sym_ready)
          fail($sformatf("no word taken at core edge %0d after core_rst_n fell", edges + 1));
        if (edges == 4 && sym_valid)
          fail("sym_valid still high four core edges after core_rst_n fell");
      end
      axi_ready_quiet = 1;
      sym_quiet = 1;
    end

    // A transfer that the slave took is answered while the core is in reset; one that it
    // did not take waits for the readies
    while (!first_done && cycle - fall < 40)
      @(negedge core_clk);
    taken = !(s_axi_arvalid || s_axi_awvalid || s_axi_wvalid);
    if (!first_done && taken)
      fail($sformatf("%s taken around the core reset got no response", read_in_flight ? "read" : "write"));
    if (first_done)
      $display("core_reset: %s presented %0d register cycles before the reset answered %s",
               read_in_flight ? "read" : "write", lead, response == OKAY ? "OKAY" : "SLVERR");
    else
      $display("core_reset: %s presented %0d register cycles before the reset waits for the readies",
               read_in_flight ? "read" : "write", lead);

    // Antenna 7's weight is read as soon as the readies rise: it holds its reset value
    // until the estimator writes it
    fork
      begin
        axi_read(REG_WEIGHT + 12'h1C, weight, weight_response);
        second_done = 1;
      end
    join_none
    while (cycle - fall < 48)
      @(negedge core_clk);

    // Release; a sample arrives in the first cycle, the host requests are already waiting
    reg_edge();
    core_rst_n = 1'b1;
    if (bypass)
      axi_ready_quiet = 0;
    @(negedge core_clk);
    sample_source = SAMPLES_MANUAL;
    smp_valid = 1'b1;
    smp_slot = 4'd0;
    smp_i = 12'h123;
    smp_q = 12'h321;
    @(negedge core_clk);
    sample_source = SAMPLES_OFF;
    wait_cycles(3);
    axi_ready_quiet = 0;
    wait_cycles(4);
    test_mode = 1'b0;
    while (!(first_done && second_done)) begin
      @(negedge core_clk);
      if (cycle - fall > 600) begin
        fail("a request waiting through the core reset was never answered");
        finish_run();
      end
    end
    if (response != OKAY && response != SLVERR)
      fail($sformatf("transfer in flight at the core reset: response %b", response));
    if (read_in_flight && response == OKAY && data != id_value)
      fail($sformatf("read in flight at the core reset returned %08h with OKAY", data));
    if (read_in_flight && response == SLVERR && data != 32'h0)
      fail($sformatf("read answered SLVERR at the core reset returned %08h, not 0", data));
    if (!taken && response != OKAY)
      fail("a request taken after the core reset was not answered OKAY");
    if (weight_response != OKAY || weight != 32'd16)
      fail($sformatf("WEIGHT[7] just after the core reset: %08h, response %b", weight, weight_response));

    // Everything back at reset values, counter unlocked, nothing stale performed
    read_value(REG_STATUS, status);
    if (status[0] != 1'b0)
      fail("slot counter locked after the core reset");
    expect_register(REG_CONTROL, 32'h0000_FF00, "CONTROL after the core reset");
    for (int a = 0; a < ANTENNAS; a++)
      expect_register(REG_OFFSET + 12'(4 * a), 32'h0, "INDEX_OFFSET after the core reset");
    expect_register(REG_SHIFTS, 32'h0805_0204, "SHIFTS after the core reset");
    expect_register(REG_TIMEOUT, 32'h0000_0400, "TIMEOUT after the core reset");
    expect_register(REG_READ_INDEX, 32'h0, "READ_INDEX after the core reset");
    expect_register(REG_GAP, 32'h0, "GAP_COUNT after the core reset");
    expect_register(REG_LATE, 32'h0, "LATE_COUNT after the core reset");
    expect_register(REG_OUT_LEVEL, 32'h0, "OUT_LEVEL after the core reset");
    expect_register(REG_WEIGHT, 32'd16, "WEIGHT[0] after the core reset");
    sym_drop_ok = 0;
  endtask

  task automatic run_core_reset();
    load_case("workload");
    watchdog_cycles = 90000;
    reset_both();
    read_value(REG_ID, id_value);
    program_config();
    ready_mode = READY_HIGH;
    start_traffic(CHECK_EXACT);
    wait_outputs(120, 20000);
    core_reset_during(0, 0, 1, 0);

    // The crossing in every state: transfers presented up to three register cycles before
    core_reset_during(1, 1, 0, 0);
    core_reset_during(0, 1, 0, 0);
    core_reset_during(1, 2, 0, 0);
    core_reset_during(0, 2, 0, 0);
    core_reset_during(1, 3, 0, 0);
    core_reset_during(0, 3, 0, 0);
    core_reset_during(1, 0, 0, 0);

    program_config();
    ready_mode = READY_RANDOM;
    start_traffic(CHECK_EXACT);
    wait_outputs(100, 20000);
    core_reset_during(1, 0, 1, 0);

    // The decoder takes a word at the edge at which the domain's reset asserts
    program_config();
    ready_mode = READY_HIGH;
    start_traffic(CHECK_EXACT);
    wait_outputs(60, 20000);
    core_reset_during(0, 1, 2, 0);

    program_config();
    ready_mode = READY_HIGH;
    start_traffic(CHECK_EXACT);
    wait_outputs(60, 20000);
    expect_no_overrun();

    // Scan test mode bypasses the synchronizer
    core_reset_during(1, 0, 1, 1);

    hold_across_core_reset();
    run_done = 1;
  endtask

  // WEIGHT_HOLD set with RUN once the estimator has written weights: they keep their values for two
  // moment windows, also that of antenna 3, which falls silent and is dropped under the hold. A core
  // reset clears the hold with the rest of CONTROL, clears DROPPED, so that the reset itself readmits
  // antenna 3, and returns every weight to 16. The stream is not judged once the hold is set, because
  // the model's weights move on.
  task automatic hold_across_core_reset();
    logic [31:0] control;
    logic [5:0] held[ANTENNAS];
    logic [5:0] weights[ANTENNAS];
    int estimated;
    program_config();
    ready_mode = READY_HIGH;
    start_traffic(CHECK_EXACT);
    wait_outputs(100, 20000);
    checker_restart(CHECK_NONE);
    property_on = 0;
    control = {16'h0, ant_enable, 8'h00} | CONTROL_RUN | CONTROL_WEIGHT_HOLD;
    write_ok(REG_CONTROL, control);
    expect_register(REG_CONTROL, control, "CONTROL with RUN and WEIGHT_HOLD");
    read_weights(held);
    estimated = 0;
    for (int a = 0; a < ANTENNAS; a++)
      if (held[a] != 6'd16)
        estimated++;
    if (estimated == 0)
      fail("no weight was estimated before the hold");
    // Antenna 3 drops after 64 silent slots. Two of the workload's moment windows (32 symbols each) and a
    // margin follow: every antenna estimates again, antenna 3 at last from zero soft symbols.
    write_ok(REG_TIMEOUT, 32'd64);
    silent_slots = 8'h08;
    wait_cycles(2 * 32 * 64 + 200);
    expect_register(REG_DROPPED, 32'h08, "DROPPED with antenna 3 silent under WEIGHT_HOLD");
    read_weights(weights);
    for (int a = 0; a < ANTENNAS; a++)
      if (weights[a] != held[a])
        fail($sformatf("WEIGHT[%0d] went from %0d to %0d under WEIGHT_HOLD%s", a, held[a], weights[a],
                       a == 3 ? ", silent and dropped" : ""));

    core_reset_during(0, 0, 1, 0);
    silent_slots = '0;
    expect_register(REG_DROPPED, 32'h0, "DROPPED after a core reset under WEIGHT_HOLD");
    read_weights(weights);
    for (int a = 0; a < ANTENNAS; a++)
      if (weights[a] != 6'd16)
        fail($sformatf("WEIGHT[%0d] reads %0d after a core reset under WEIGHT_HOLD", a, weights[a]));
  endtask

  // Register domain reset alone, with a write in flight
  task automatic reg_reset_during(input int lead);
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] old_timeout;
    int taken_before;
    old_timeout = config_value.exists(int'(REG_TIMEOUT)) ? config_value[int'(REG_TIMEOUT)] : 32'h400;
    reg_edge();
    fork
      axi_write(REG_TIMEOUT, 32'h0000_3C5A, response);
    join_none
    reg_edge();
    repeat (lead)
      reg_edge();
    reg_rst_n = 1'b0;
    taken_before = outputs_phase;
    wait_cycles(10);
    reg_quiet = 1;
    wait_cycles(300);
    reg_edge();
    reg_rst_n = 1'b1;
    fork
      axi_read(REG_TIMEOUT, data, response);
    join_none
    wait_cycles(9);
    reg_quiet = 0;
    if (outputs_phase - taken_before < 3)
      fail("the symbol stream stopped during the register reset");
    while (axi_busy)
      @(negedge core_clk);
    if (response != OKAY)
      fail($sformatf("first read after the register reset: response %b", response));
    else if (data != old_timeout && data != 32'h0000_3C5A)
      fail($sformatf("TIMEOUT reads %08h after a write cut by the reset", data));
    else
      $display("reg_reset: write in flight %s", data == old_timeout ? "dropped" : "taken whole");
  endtask

  // A read answered and waiting for RREADY when reg_rst_n falls: RVALID holds until the
  // domain's reset asserts at the fourth register clock edge
  task automatic reg_reset_with_response();
    logic [1:0] response;
    logic [31:0] data;
    fork
      axi_read_timed(REG_CONTROL, 1000, data, response);
    join_none
    while (!s_axi_rvalid)
      @(negedge core_clk);
    reg_edge();
    reg_rst_n = 1'b0;
    for (int edges = 1; edges <= 4; edges++) begin
      reg_edge();
      #(period_ns / 4.0);
      if (edges < 4 && !s_axi_rvalid)
        fail($sformatf("RVALID fell %0d register edges after reg_rst_n, before the domain's reset", edges));
      if (edges == 4 && s_axi_rvalid)
        fail("RVALID still high four register edges after reg_rst_n fell");
    end
    reg_quiet = 1;
    wait_cycles(40);
    reg_edge();
    reg_rst_n = 1'b1;
    wait_cycles(9);
    reg_quiet = 0;
    while (axi_busy)
      @(negedge core_clk);
    expect_register(REG_CONTROL, config_value[int'(REG_CONTROL)] & 32'h0000_FF03, "CONTROL after a register reset");
  endtask

  // A write whose VALIDs rise raise_at register cycles after reg_rst_n falls (negative: before). The
  // master shares the domain's reset, so it holds its VALIDs until that reset asserts at the
  // fourth register edge. Returns the edge after the fall at which AW and W were taken, 0 if never.
  task automatic reg_reset_write_at(input int raise_at, input logic [31:0] value, output int taken_edge);
    bit handshake;
    axi_acquire();
    taken_edge = 0;
    reg_edge();
    for (int edge_count = -3; edge_count <= 4; edge_count++) begin
      if (edge_count == 0)
        reg_rst_n = 1'b0;
      if (edge_count == raise_at) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = REG_TIMEOUT;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = value;
        s_axi_wstrb = 4'hF;
      end
      s_axi_bready = 1'b1;
      #(period_ns / 4.0);
      handshake = s_axi_awvalid && s_axi_awready && s_axi_wready;
      reg_edge();
      if (handshake) begin
        if (edge_count >= 0)
          taken_edge = edge_count + 1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
    end
    axi_idle_values();
    reg_quiet = 1;
    wait_cycles(40);
    reg_edge();
    reg_rst_n = 1'b1;
    wait_cycles(9);
    reg_quiet = 0;
    axi_busy = 0;
  endtask

  // The core takes no request from the flag on: a write that the slave takes at the second
  // register edge after reg_rst_n falls, or later, is never performed
  task automatic reg_reset_flag_writes();
    logic [31:0] previous;
    logic [31:0] current;
    logic [31:0] value;
    int taken_edge;
    int late_takes;
    late_takes = 0;
    for (int raise_at = -2; raise_at <= 2; raise_at++) begin
      read_value(REG_TIMEOUT, previous);
      value = 32'h0000_2000 + 32'(raise_at + 2) * 32'h111;
      reg_reset_write_at(raise_at, value, taken_edge);
      read_value(REG_TIMEOUT, current);
      $display("reg_reset: write raised %0d register cycles from the fall of reg_rst_n, taken at edge %0d, %s",
               raise_at, taken_edge, current == value ? "performed" : "not performed");
      if (current != previous && current != value)
        fail($sformatf("TIMEOUT reads %08h after a write cut by the reset, was %08h", current, previous));
      if (taken_edge >= 2) begin
        late_takes++;
        if (current != previous)
          fail($sformatf("write taken at register edge %0d after reg_rst_n fell was performed", taken_edge));
      end
    end
    if (late_takes == 0)
      fail("no write was taken at or after the register domain's flag");
    write_ok(REG_TIMEOUT, config_value[int'(REG_TIMEOUT)]);
  endtask

  task automatic run_reg_reset();
    logic [31:0] data;
    load_case("workload");
    watchdog_cycles = 60000;
    reset_both();
    program_config();
    ready_mode = READY_HIGH;
    start_traffic(CHECK_EXACT);
    wait_outputs(60, 20000);
    reg_reset_during(0);
    wait_outputs(140, 20000);
    reg_reset_during(1);
    wait_outputs(200, 20000);
    reg_reset_with_response();
    wait_outputs(240, 20000);
    reg_reset_flag_writes();
    wait_outputs(280, 20000);

    // Configuration kept
    foreach (config_value[address]) begin
      if (address == int'(REG_TIMEOUT) || register_mask(12'(address)) == 0)
        continue;
      read_value(12'(address), data);
      if (data != (config_value[address] & register_mask(12'(address))))
        fail($sformatf("register %03h reads %08h after the register reset, programmed %08h",
                       address, data, config_value[address]));
    end
    expect_no_overrun();
    run_done = 1;
  endtask

  // Repeated, out-of-range and missing tags, and two resynchronizations
  task automatic run_tags();
    load_case("tags");
    account_words_on = 1;
    watchdog_cycles = longint'(stimulus.size()) + 20000;
    reset_both();
    program_config();
    ready_mode = READY_RANDOM;
    start_traffic(CHECK_EXACT);
    check_final();
    expect_no_overrun();
    expect_register(REG_LOST, 32'd0, "LOST_COUNT");
    expect_stream_complete();
    run_fall_counts();
    run_done = 1;
  endtask

  // CONTROL written straight onto the bus, with the samples of the cycles around its acceptance
  // driven from the same process: valid ones with tag 0 for the edges window_first to window_last
  // after the acceptance edge, and out-of-range ones before and after them. Returns the number of
  // the acceptance edge.
  task automatic control_write_with_window(input logic [31:0] value, input int window_first,
                                           input int window_last, output longint taken_cycle);
    bit handshake;
    bit response_taken;
    axi_acquire();
    sample_source = SAMPLES_MANUAL;
    drive_out_of_range();
    reg_edge();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = REG_CONTROL;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    taken_cycle = -1;
    for (int n = 0; taken_cycle < 0; n++) begin
      handshake = !reg_clk && s_axi_awready && s_axi_wready;
      @(negedge core_clk);
      drive_out_of_range();
      if (handshake) begin
        taken_cycle = cycle;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end else if (n > 2 * AXI_PATIENCE) begin
        fail("CONTROL write not accepted");
        taken_cycle = cycle;
      end
    end

    // The sample driven now is registered at the edge after the acceptance edge. BREADY is
    // high throughout, so the response is taken at the first register edge that sees BVALID.
    response_taken = 0;
    for (int position = 1; position <= window_last || !response_taken; position++) begin
      if (position >= window_first && position <= window_last) begin
        smp_valid = 1'b1;
        smp_slot = 4'd0;
        {smp_i, smp_q} = 24'(random_word());
      end
      handshake = !reg_clk && s_axi_bvalid;
      @(negedge core_clk);
      drive_out_of_range();
      response_taken |= handshake;
      if (position > 2 * AXI_PATIENCE) begin
        fail("no response to a CONTROL write");
        break;
      end
    end
    sample_source = SAMPLES_OUT_OF_RANGE;
    axi_idle_values();
    axi_busy = 0;
  endtask

  // RUN cleared while samples arrive: every slot after the lock is a gap and a discard until RUN
  // falls. A CONTROL write takes effect at the first core edge after its acceptance, so RUN rises at
  // the edge that registers the first sample driven after the acceptance, and the lock must take that
  // one sample of tag 0. The sample registered at the edge at which RUN falls is no longer used, so the
  // counts follow from the two acceptance edges.
  task automatic run_fall_counts();
    logic [31:0] status;
    logic [31:0] control;
    logic [31:0] discards;
    logic [31:0] gaps;
    longint rise_taken;
    longint fall_taken;
    control = {16'h0, ant_enable, 8'h00};
    checker_restart(CHECK_NONE);
    property_on = 0;
    sym_drop_ok = 1;
    ready_mode = READY_HIGH;
    write_ok(REG_CONTROL, control);
    sample_source = SAMPLES_OFF;
    write_ok(REG_TIMEOUT, 32'h0);
    write_ok(REG_DISCARD, 32'h0);
    write_ok(REG_GAP, 32'h0);
    write_ok(REG_RESYNC, 32'h0);
    wait_cycles(40);
    control_write_with_window(control | 32'h1, 1, 1, rise_taken);
    read_value(REG_STATUS, status);
    if (!status[0]) begin
      fail("the counter did not lock on the sample registered at the first core edge after the write that set RUN");
      return;
    end
    wait_cycles(200);
    control_write_with_window(control, 1, 0, fall_taken);
    wait_cycles(60);
    sample_source = SAMPLES_OFF;
    read_value(REG_DISCARD, discards);
    read_value(REG_GAP, gaps);
    $display("%s: RUN set at edge %0d and the counter locked at the edge after it; RUN cleared at edge %0d",
             test_name, rise_taken, fall_taken);
    $display("%s: %0d discards and %0d gaps, %0d slots between the two writes", test_name, discards, gaps,
             fall_taken - rise_taken - 1);
    if (longint'(discards) != fall_taken - rise_taken - 1 || longint'(gaps) != fall_taken - rise_taken - 1)
      fail($sformatf("RUN cleared while samples arrive: DISCARD_COUNT %0d, GAP_COUNT %0d, expected %0d each",
                     discards, gaps, fall_taken - rise_taken - 1));
    expect_register(REG_RESYNC, 32'h0, "RESYNC_COUNT with tag 0 and out-of-range tags");
    expect_register(REG_STATUS, {16'h0, ant_enable, 8'h00}, "STATUS with RUN low");
    sym_drop_ok = 0;
  endtask

  // Antenna 7 lags past the FIFOs' depth, then antenna 2's offset is lowered
  task automatic run_lag();
    logic [31:0] late;
    logic [31:0] late_again;
    longint from_cycle;
    load_case("lag");
    account_words_on = 1;
    midrun_words = read_words({case_dir, "/midrun.memh"}, 1);
    watchdog_cycles = longint'(stimulus.size()) + 15000;
    reset_both();
    program_config();
    ready_mode = READY_HIGH;
    // Every output is the sum of antennas 0 to 6, as the FIFO words give it
    self_check_mask = int'(ant_enable) & ~(1 << 7);
    start_traffic(CHECK_EXACT);
    fork
      midrun_writer();
    join_none

    // Antenna 7's words all arrive behind k, about one a symbol
    wait_stimulus_word(stimulus.size() / 2);
    read_value(REG_LATE, late);
    from_cycle = cycle;
    wait_stimulus_word(stimulus.size() * 3 / 4);
    read_value(REG_LATE, late_again);
    $display("lag: LATE_COUNT %0d, then %0d after %0d cycles", late, late_again, cycle - from_cycle);
    if (longint'(late_again - late) < (cycle - from_cycle) * 9 / 640 || late_again - late > (cycle - from_cycle) / 50)
      fail($sformatf("LATE_COUNT rose from %0d to %0d in %0d cycles, about one a symbol expected", late,
                     late_again, cycle - from_cycle));

    check_final();
    expect_register(REG_LOST, 32'd0, "LOST_COUNT with the decoder ready");
    expect_no_overrun();
    expect_stream_complete();
    run_done = 1;
  endtask

  task automatic midrun_writer();
    for (int n = 0; n + 2 < midrun_words.size(); n += 3) begin
      if (midrun_words[n] == 32'hFFFF_FFFF)
        break;
      wait_stimulus_word(int'(midrun_words[n]));
      write_ok(midrun_words[n + 1][11:0], midrun_words[n + 2]);
      $display("%s: wrote %08h to %03h at stimulus word %0d, in effect from word %0d", test_name, midrun_words[n + 2],
               midrun_words[n + 1][11:0], midrun_words[n], host_landing() + 1);
      expect_landing(int'(midrun_words[n]), MIDRUN_WINDOW, "midrun write");
    end
  endtask

  // Stimulus word whose cycle ends at the edge that performs the last transfer, the first core edge
  // after the slave accepted it
  function automatic longint host_landing();
    return axi_accept_cycle - stimulus_start_cycle;
  endfunction

  // The case's results hold for a transfer performed at the end of any cycle from its word to word + window
  function automatic void expect_landing(int word, int window, string what);
    longint landing;
    landing = host_landing();
    if (landing < longint'(word) || landing > longint'(word + window))
      fail($sformatf("%s at stimulus word %0d performed at the end of word %0d, outside the %0d cycles that the model allows",
                     what, word, landing, window));
  endfunction

  // Host accesses of a set during its stimulus (host.memh): a write, a read compared with the model's
  // value, or a pulse of reg_rst_n alone. One process performs them in order.
  task automatic host_sequence();
    logic [31:0] data;
    logic [11:0] address;
    logic [31:0] value;
    int word;
    for (int n = 0; n + 3 < host_words.size(); n += 4) begin
      if (host_words[n] == 32'hFFFF_FFFF)
        break;
      word = int'(host_words[n]);
      address = host_words[n + 2][11:0];
      value = host_words[n + 3];
      wait_stimulus_word(word);
      case (host_words[n + 1])
        HOST_WRITE: begin
          write_ok(address, value);
          expect_landing(word, HOST_WINDOW, $sformatf("write of %08h to %03h", value, address));
          $display("%s: wrote %08h to %03h at stimulus word %0d, in effect from word %0d", test_name, value, address,
                   word, host_landing() + 1);
        end
        HOST_READ: begin
          read_value(address, data);
          expect_landing(word, HOST_WINDOW, $sformatf("read of %03h", address));
          if (data != value)
            fail($sformatf("register %03h reads %08h at stimulus word %0d, model %08h", address, data, word, value));
        end
        HOST_REG_RESET: begin
          axi_acquire();
          reg_edge();
          reg_rst_n = 1'b0;
          wait_cycles(10);
          reg_quiet = 1;
          wait_cycles(40);
          reg_edge();
          reg_rst_n = 1'b1;
          wait_cycles(9);
          reg_quiet = 0;
          axi_busy = 0;
          $display("%s: reg_rst_n pulsed at stimulus word %0d", test_name, word);
        end
        default:
          fail($sformatf("host.memh: unknown operation %0d at stimulus word %0d", host_words[n + 1], word));
      endcase
    end
    host_done = 1;
  endtask

  // WEIGHT_HOLD: set with RUN before the lock, released, set again before three antennas fade, kept
  // through a register domain reset and released again. Stream, FIFO words and every weight read
  // follow the model. Then one CONTROL write clears RUN and sets WEIGHT_HOLD, and the sweep must
  // still write every weight to 16.
  task automatic run_hold();
    logic [5:0] weights[ANTENNAS];
    logic [31:0] control;
    int moved;
    sample_source = SAMPLES_OFF;
    load_case("hold");
    account_words_on = 1;
    host_words = read_words({case_dir, "/host.memh"}, 1);
    host_done = 0;
    watchdog_cycles = cycle + longint'(stimulus.size()) + 15000;
    run_done = 0;
    reset_both();
    program_config();
    control = config_value[int'(REG_CONTROL)];
    if ((control & CONTROL_WEIGHT_HOLD) == 0)
      fail("the hold set's configuration does not set WEIGHT_HOLD");
    expect_register(REG_CONTROL, control, "CONTROL with RUN and WEIGHT_HOLD written together");
    ready_mode = READY_HIGH;
    self_check_mask = int'(ant_enable);
    start_traffic(CHECK_EXACT);
    fork
      host_sequence();
    join_none
    check_final();
    if (!host_done)
      fail("host.memh was not worked through by the end of the stimulus");
    expect_no_overrun();
    expect_register(REG_LOST, 32'd0, "LOST_COUNT");
    expect_stream_complete();

    read_weights(weights);
    moved = 0;
    for (int a = 0; a < ANTENNAS; a++)
      if (weights[a] != 6'd16)
        moved++;
    if (moved == 0)
      fail("every weight is 16 before the sweep, so the sweep's writes cannot show");
    sym_drop_ok = 1;
    control = {16'h0, ant_enable, 8'h00} | CONTROL_WEIGHT_HOLD;
    write_ok(REG_CONTROL, control);
    expect_register(REG_CONTROL, control, "CONTROL with RUN cleared and WEIGHT_HOLD set in one write");
    wait_cycles(2 * ANTENNAS);
    read_weights(weights);
    for (int a = 0; a < ANTENNAS; a++)
      if (weights[a] != 6'd16)
        fail($sformatf("WEIGHT[%0d] reads %0d with RUN cleared and WEIGHT_HOLD set, not the sweep's 16", a, weights[a]));
    write_ok(REG_CONTROL, {16'h0, ant_enable, 8'h00});
    sym_drop_ok = 0;
    run_done = 1;
  endtask

  // Antennas 0 and then 4 run 254 symbols ahead, so each of their words brings the array under
  // pressure, while groups of three others are parked a symbol ahead. Every FIFO in turn then gets its
  // word just as the alignment could act without it, and as its antenna does not lag the alignment must
  // wait for it. Every result holds every antenna's word for its index.
  task automatic run_ahead();
    sample_source = SAMPLES_OFF;
    load_case("ahead");
    account_words_on = 1;
    midrun_words = read_words({case_dir, "/midrun.memh"}, 1);
    watchdog_cycles = cycle + longint'(stimulus.size()) + 15000;
    run_done = 0;
    reset_both();
    program_config();
    ready_mode = READY_HIGH;
    self_check_mask = int'(ant_enable);
    start_traffic(CHECK_EXACT);
    fork
      midrun_writer();
    join_none
    check_final();
    expect_register(REG_LOST, 32'd0, "LOST_COUNT with the decoder ready");
    expect_no_overrun();
    expect_stream_complete();
    run_done = 1;
  endtask

  // Antenna 7 leads by more than a FIFO holds (full_fifo, far_ahead): antennas 0 to 6 are combined at
  // every index, the results follow the model, a result comes at least every second symbol period
  // while the stimulus runs, and LATE_COUNT follows the model at the reads of host.memh.
  localparam int LONGEST_GAP = 128;

  task automatic run_leader(input string name);
    sample_source = SAMPLES_OFF;
    load_case(name);
    account_words_on = 1;
    late_past_end = 1;
    host_words = read_words({case_dir, "/host.memh"}, 1);
    host_done = 0;
    watchdog_cycles = cycle + longint'(stimulus.size()) + 15000;
    run_done = 0;
    reset_both();
    program_config();
    ready_mode = READY_HIGH;
    self_check_mask = int'(ant_enable) & ~(1 << 7);
    start_traffic(CHECK_EXACT);
    fork
      host_sequence();
    join_none
    check_final();
    if (!host_done)
      fail("host.memh was not worked through by the end of the stimulus");
    $display("%s: longest wait for a result in the %s set %0d cycles", test_name, name, longest_gap);
    if (longest_gap > LONGEST_GAP)
      fail($sformatf("no result for %0d cycles in the %s set, more than two symbol periods", longest_gap, name));
    expect_register(REG_LOST, 32'd0, "LOST_COUNT with the decoder ready");
    expect_no_overrun();
    expect_stream_complete();
    run_done = 1;
  endtask

  // An antenna stops, is dropped by the timeout, drops again when readmitted while silent;
  // at the end every antenna is readmitted with the timeout off and the array restarts
  task automatic run_timeout();
    logic [31:0] dropped;
    logic [15:0] last_before;
    int distance;
    // No word count: antenna 2's FIFO is emptied when it drops, with its words
    load_case("timeout");
    watchdog_cycles = longint'(stimulus.size()) + 15000;
    reset_both();
    program_config();
    ready_mode = READY_RANDOM;
    start_traffic(CHECK_EXACT);

    dropped = 0;
    while (dropped == 0) begin
      wait_cycles(256);
      read_value(REG_DROPPED, dropped);
      if (stimulus_position >= stimulus.size())
        break;
    end
    if (dropped != 32'h04)
      fail($sformatf("DROPPED reads %02h after antenna 2 stopped", dropped));
    expect_register(REG_STATUS, {16'h0, ant_enable & 8'hFB, 8'h01}, "STATUS with antenna 2 dropped");
    $display("timeout: antenna 2 dropped by core cycle %0d", cycle);

    wait_cycles(600);
    write_ok(REG_DROPPED, 32'h0000_00FB);
    expect_register(REG_DROPPED, 32'h04, "DROPPED after writing 1 to clear bits");
    write_ok(REG_DROPPED, 32'h0000_0004);
    expect_register(REG_DROPPED, 32'h04, "DROPPED after readmitting an antenna that is still silent");

    check_final();
    expect_no_overrun();
    expect_stream_complete();

    // Readmission with the timeout off: every antenna delivers zero symbols again
    last_before = last_index;
    write_ok(REG_TIMEOUT, 32'h0);
    write_ok(REG_DROPPED, 32'h0000_00FF);
    expect_register(REG_DROPPED, 32'h0, "DROPPED after readmission");
    expect_register(REG_STATUS, {16'h0, ant_enable, 8'h01}, "STATUS after readmission");
    checker_restart(CHECK_ZERO);
    wait_outputs(40, 8000);
    distance = int'(16'(first_index - last_before));
    if (distance < 10 || distance > 400)
      fail($sformatf("array restarted at index %04h after %04h", first_index, last_before));
    run_done = 1;
  endtask

  // Drop and readmission against the model: antenna 6 drops while silent with the weights free, is
  // readmitted once while still silent and once after it delivers again; then, under WEIGHT_HOLD,
  // antenna 0 drops and is readmitted with its held weight before the hold is released. Stream,
  // DROPPED, STATUS and the weights read follow the model. A dropped antenna's FIFO is emptied with
  // its words, so neither the word count nor the files' own sum applies.
  task automatic run_readmit();
    sample_source = SAMPLES_OFF;
    load_case("readmit");
    account_words_on = 0;
    host_words = read_words({case_dir, "/host.memh"}, 1);
    host_done = 0;
    watchdog_cycles = cycle + longint'(stimulus.size()) + 15000;
    run_done = 0;
    reset_both();
    program_config();
    ready_mode = READY_RANDOM;
    self_check_mask = 0;
    start_traffic(CHECK_EXACT);
    fork
      host_sequence();
    join_none
    check_final();
    if (!host_done)
      fail("host.memh was not worked through by the end of the stimulus");
    expect_no_overrun();
    expect_register(REG_LOST, 32'd0, "LOST_COUNT");
    expect_stream_complete();
    run_done = 1;
  endtask

  // At 256 samples per symbol every result must leave before the next symbol's dumps, so that no
  // FIFO holds its last word back until its next arrival. Every antenna gets zero samples, so its
  // loops keep the nominal words, and the counter locks on antenna 0 in cycle L: antenna a's k-th
  // symbol is then dumped in its slot written back in cycle L + 2048 (k + 1) + a.
  task automatic run_drain();
    longint lock_cycle;
    longint first_dump;
    run_done = 0;
    watchdog_cycles = cycle + 14000;
    sample_source = SAMPLES_OFF;
    write_ok(REG_CONTROL, 32'h0000_FF00);
    wait_cycles(4);
    sym_quiet = 1;
    write_ok(REG_TIMEOUT, 32'h0);
    write_ok(REG_SYMBOL, 32'h0001_0000);
    for (int a = 0; a < ANTENNAS; a++)
      write_ok(REG_OFFSET + 12'(4 * a), 32'h0);
    write_ok(REG_CONTROL, 32'h0000_FF01);
    wait_cycles(40);
    checker_restart(CHECK_ZERO);
    property_on = 0;
    ready_mode = READY_HIGH;
    sym_quiet = 0;
    sample_source = SAMPLES_MANUAL;
    smp_valid = 1'b1;
    smp_slot = 4'd0;
    smp_i = 12'h0;
    smp_q = 12'h0;
    lock_cycle = cycle + 1;
    @(negedge core_clk);
    smp_valid = 1'b0;
    for (int k = 0; k < 4; k++) begin
      first_dump = lock_cycle + 2048 * (k + 1);
      wait_outputs(k + 1, 4200);
      $display("%s: symbol %04h taken %0d cycles after the first of its dumps", test_name, last_index,
               cycle - first_dump);
      if (last_index != 16'(k))
        fail($sformatf("symbol %04h taken where %04h was due", last_index, k));
      else if (cycle <= first_dump + 7 || cycle >= first_dump + 2048)
        fail($sformatf("symbol %04h taken %0d cycles after the first of its dumps, not before the next symbol's",
                       last_index, cycle - first_dump));
    end
    sample_source = SAMPLES_OFF;
    run_done = 1;
  endtask

  // Hand-built sets whose NCOs sit on exact table steps and dump points, so a loop error one LSB
  // too low moves a dump or a table index: grid (full-scale mixer sums, transition holds), short
  // (seven samples per symbol) and clamp (combined sums past both ends at COMB_SHIFT 0, then each
  // antenna's offset lowered by one)
  task automatic run_hand_set(input string name, input ready_mode_t mode);
    // The file driver reads the new set as soon as it is loaded, so it stops first
    sample_source = SAMPLES_OFF;
    load_case(name);
    account_words_on = 1;
    midrun_words = read_words({case_dir, "/midrun.memh"}, 0);
    watchdog_cycles = cycle + longint'(stimulus.size()) + 15000;
    reset_both();
    program_config();
    ready_mode = mode;
    self_check_mask = int'(ant_enable);
    start_traffic(CHECK_EXACT);
    fork
      midrun_writer();
    join_none
    check_final();
    expect_no_overrun();
    expect_register(REG_LOST, 32'd0, "LOST_COUNT");
    expect_stream_complete();
    run_done = 1;
  endtask

  // Engine timing of the specification, for antennas that receive only zero samples at
  // four samples per symbol, counter locked on antenna 0 in cycle 0: a dump sampled in
  // cycle t is tested in t+8 against done as it stands then and queued at the end of t+8;
  // the engine pops in an idle cycle T and done shows from T+6, when it is idle again.
  int overrun_cycle[ANTENNAS][$];

  function automatic void predict_overruns(int cycles);
    int queue[$];
    int done_from[ANTENNAS];
    int engine_free;
    int antenna;
    for (int a = 0; a < ANTENNAS; a++) begin
      overrun_cycle[a].delete();
      done_from[a] = -1;
    end
    engine_free = 0;
    for (int c = 8; c < cycles; c++) begin
      if (c >= engine_free && queue.size() > 0) begin
        antenna = queue.pop_front();
        done_from[antenna] = c + 6;
        engine_free = c + 6;
      end
      // The slot sampled in cycle c - 8 is in S8; every fourth sample of an antenna dumps
      antenna = (c - 8) % ANTENNAS;
      if (((c - 8) / ANTENNAS + 1) % 4 == 0) begin
        if (done_from[antenna] > c)
          overrun_cycle[antenna].push_back(c);
        else begin
          done_from[antenna] = 1 << 30;
          queue.push_back(antenna);
        end
      end
    end
  endfunction

  function automatic int overruns_by(int antenna, int c);
    int count;
    count = 0;
    foreach (overrun_cycle[antenna][n])
      if (overrun_cycle[antenna][n] <= c)
        count++;
    return count > 255 ? 255 : count;
  endfunction

  // Both OVERRUN registers against the prediction, for a read between two cycles after the lock
  task automatic expect_overruns(input longint lock_cycle, input string what);
    logic [31:0] low;
    logic [31:0] high;
    longint first;
    logic [7:0] seen;
    first = cycle - lock_cycle - 4;
    read_value(REG_OVERRUN_LO, low);
    read_value(REG_OVERRUN_HI, high);
    for (int a = 0; a < ANTENNAS; a++) begin
      seen = a < 4 ? low[8 * a +: 8] : high[8 * (a - 4) +: 8];
      if (int'(seen) < overruns_by(a, int'(first)) || int'(seen) > overruns_by(a, int'(cycle - lock_cycle + 4)))
        fail($sformatf("%s: OVERRUN_COUNT[%0d] is %0d, the engine timing gives %0d to %0d", what, a, seen,
                       overruns_by(a, int'(first)), overruns_by(a, int'(cycle - lock_cycle + 4))));
    end
  endtask

  // Status trace for debugging a run (+probe=cycles)
  task automatic probe_status();
    logic [31:0] values[7];
    logic [11:0] addresses[7];
    addresses = '{REG_STATUS, REG_DROPPED, REG_READ_INDEX, REG_OUT_LEVEL, REG_LOST, REG_LATE, REG_GAP};
    forever begin
      wait_cycles(probe_period);
      if (!checks_on || !core_rst_n || !reg_rst_n)
        continue;
      foreach (addresses[n])
        read_value(addresses[n], values[n]);
      $display("probe: cycle %0d word %0d STATUS %08h DROPPED %02h READ_INDEX %04h OUT_LEVEL %0d LOST %0d LATE %0d GAP %0d",
               cycle, stimulus_position, values[0], values[1], values[2], values[3], values[4], values[5], values[6]);
    end
  endtask

  // Registers
  function automatic logic [31:0] register_mask(logic [11:0] address);
    case (address)
      REG_CONTROL:     return 32'h0000_FF03;
      REG_SHIFTS:      return 32'h0F0F_030F;
      REG_CARRIER:     return 32'h00FF_FFFF;
      REG_SUBCARRIER:  return 32'h00FF_FFFF;
      REG_SYMBOL:      return 32'h00FF_FFFF;
      REG_LOOP_GAINS:  return 32'h00FF_FFFF;
      REG_TIMEOUT:     return 32'h0000_FFFF;
      default:         return (address >= REG_OFFSET && address < REG_OFFSET + 12'h20) ? 32'h0000_FFFF : 32'h0;
    endcase
  endfunction

  // REVISION belongs to the release, so it comes from the run list (+revision=, eight hex digits)
  logic [31:0] revision_value;
  bit revision_given;

  function automatic void read_revision();
    string text;
    revision_given = 0;
    revision_value = 'x;
    if (!$value$plusargs("revision=%s", text)) begin
      fail("this run reads REVISION, but its run list entry gives no +revision= with the value to expect");
      return;
    end
    if (text.len() != 8) begin
      fail($sformatf("+revision=%s is not eight hex digits", text));
      return;
    end
    for (int n = 0; n < 8; n++)
      if (!is_hex_digit(text[n])) begin
        fail($sformatf("+revision=%s is not eight hex digits", text));
        return;
      end
    revision_value = 32'(text.atohex());
    revision_given = 1;
    $display("%s: REVISION expected to read %08h", test_name, revision_value);
  endfunction

  function automatic logic [31:0] register_reset(logic [11:0] address);
    case (address)
      REG_ID:          return 32'h4D53_0208;
      REG_REVISION:    return revision_value;
      REG_CONTROL:     return 32'h0000_FF00;
      REG_SHIFTS:      return 32'h0805_0204;
      REG_SUBCARRIER:  return 32'h0020_0000;
      REG_SYMBOL:      return 32'h0020_0000;
      REG_LOOP_GAINS:  return 32'h0070_6060;
      REG_TIMEOUT:     return 32'h0000_0400;
      default:         return (address >= REG_WEIGHT && address < REG_WEIGHT + 12'h20) ? 32'd16 : 32'h0;
    endcase
  endfunction

  task automatic read_weights(output logic [5:0] weights[ANTENNAS]);
    logic [31:0] data;
    for (int a = 0; a < ANTENNAS; a++) begin
      read_value(REG_WEIGHT + 12'(4 * a), data);
      if (data[31:6] != 0)
        fail($sformatf("WEIGHT[%0d] reads %08h", a, data));
      weights[a] = data[5:0];
    end
  endtask

  task automatic run_regs();
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    logic [11:0] unmapped[$];
    logic [11:0] writable[$];
    logic [5:0] weights_before[ANTENNAS];
    logic [5:0] weights_after[ANTENNAS];
    bit [7:0] changed;
    int gap_at_issue;
    int gap_at_response;
    int discard_base;
    int gap_base;
    int gap_zero;
    int rounds;
    longint lock_cycle;
    watchdog_cycles = 120000;
    read_revision();
    reset_both();
    ready_mode = READY_RANDOM;
    checker_restart(CHECK_NONE);
    sym_quiet = 1;

    unmapped = '{12'h020, 12'h024, 12'h03C, 12'h060, 12'h07C, 12'h09C, 12'h0A8, 12'h0BC, 12'h0E8,
                 12'h0EC, 12'h0F8, 12'h0FC, 12'h100, 12'h104, 12'h140, 12'h184, 12'h200, 12'h404, 12'h800,
                 12'h804, 12'h8C0, 12'hFFC};
    writable = '{REG_CONTROL, REG_SHIFTS, REG_CARRIER, REG_SUBCARRIER, REG_SYMBOL, REG_LOOP_GAINS, REG_TIMEOUT};
    for (int a = 0; a < ANTENNAS; a++)
      writable.push_back(REG_OFFSET + 12'(4 * a));

    // Reset values
    for (address = 12'h000; address < 12'h100; address += 12'h4) begin
      read_value(address, data);
      if (address == REG_STATUS) begin
        // ACTIVE is ANT_ENABLE without DROPPED, so it may show 0xFF where the table says 0
        if (data[0] != 1'b0 || (data & 32'hFFFF_00FE) != 0 || (data[15:8] != 8'h00 && data[15:8] != 8'hFF))
          fail($sformatf("STATUS after reset reads %08h", data));
      end else if (address == REG_REVISION && !revision_given) begin
        continue;
      end else if (data != register_reset(address))
        fail($sformatf("register %03h after reset reads %08h, expected %08h", address, data,
                       register_reset(address)));
    end
    expect_register(12'h003, 32'h4D53_0208, "ID at an address with low bits set");
    if (revision_given)
      expect_register(12'h0F6, revision_value, "REVISION at an address with low bits set");
    expect_register(12'h005, 32'h0000_FF00, "CONTROL at an address with low bits set");

    // Unmapped addresses read 0 and take writes with OKAY
    foreach (unmapped[n]) begin
      axi_read(unmapped[n], data, response);
      if (response != OKAY || data != 0)
        fail($sformatf("unmapped %03h reads %08h, response %b", unmapped[n], data, response));
    end

    // Read/write fields
    foreach (writable[n]) begin
      write_ok(writable[n], 32'hFFFF_FFFF);
      expect_register(writable[n], register_mask(writable[n]), "all ones written");
      write_ok(writable[n], 32'h0);
      expect_register(writable[n], 32'h0, "zero written");
    end
    foreach (writable[n])
      write_ok(writable[n], (32'h9E37_79B9 * (n + 1)) ^ (32'h0101_0101 << n));
    foreach (unmapped[n]) begin
      axi_write(unmapped[n], 32'hFFFF_FFFF, response);
      if (response != OKAY)
        fail($sformatf("write to unmapped %03h: response %b", unmapped[n], response));
    end
    foreach (writable[n])
      expect_register(writable[n], ((32'h9E37_79B9 * (n + 1)) ^ (32'h0101_0101 << n)) & register_mask(writable[n]),
                      "distinct values, after writes to unmapped addresses");

    // Read-only registers ignore writes
    for (address = 12'h000; address < 12'h100; address += 12'h4) begin
      if (register_mask(address) != 0 || address == REG_DROPPED)
        continue;
      if (address >= REG_DISCARD && address <= REG_OVERRUN_HI)
        continue;
      read_value(address, value);
      write_ok(address, 32'hFFFF_FFFF);
      expect_register(address, value, "read-only register after a write");
    end

    // Byte strobes
    write_ok(REG_LOOP_GAINS, 32'h0);
    axi_write_timed(REG_LOOP_GAINS, 32'h1122_3344, 4'b0001, 0, 0, 0, response);
    expect_register(REG_LOOP_GAINS, 32'h0000_0044, "byte 0 strobe");
    axi_write_timed(REG_LOOP_GAINS, 32'h5566_7788, 4'b0100, 0, 0, 0, response);
    expect_register(REG_LOOP_GAINS, 32'h0066_0044, "byte 2 strobe");
    axi_write_timed(REG_LOOP_GAINS, 32'h99AA_BBCC, 4'b1010, 0, 0, 0, response);
    expect_register(REG_LOOP_GAINS, 32'h0066_BB44, "bytes 1 and 3 strobes");
    axi_write_timed(REG_LOOP_GAINS, 32'hFFFF_FFFF, 4'b0000, 0, 0, 0, response);
    expect_register(REG_LOOP_GAINS, 32'h0066_BB44, "no strobe");

    // WEIGHT_HOLD shares byte lane 0 with RUN and reads back beside it
    write_ok(REG_CONTROL, 32'h0000_A502);
    expect_register(REG_CONTROL, 32'h0000_A502, "WEIGHT_HOLD without RUN");
    axi_write_timed(REG_CONTROL, 32'h0000_3C01, 4'b0010, 0, 0, 0, response);
    expect_register(REG_CONTROL, 32'h0000_3C02, "CONTROL byte 1 strobe beside WEIGHT_HOLD");
    axi_write_timed(REG_CONTROL, 32'h0000_C301, 4'b0001, 0, 0, 0, response);
    expect_register(REG_CONTROL, 32'h0000_3C01, "CONTROL byte 0 strobe, RUN set and WEIGHT_HOLD cleared");
    axi_write_timed(REG_CONTROL, 32'h0000_C303, 4'b1101, 0, 0, 0, response);
    expect_register(REG_CONTROL, 32'h0000_3C03, "CONTROL bytes 0, 2 and 3, RUN and WEIGHT_HOLD set");
    axi_write_timed(REG_CONTROL, 32'hFFFF_FFFC, 4'b0001, 0, 0, 0, response);
    expect_register(REG_CONTROL, 32'h0000_3C00, "CONTROL byte 0 with only its reserved bits set");

    axi_write_timed(REG_CONTROL, 32'h0000_5AFF, 4'b0010, 0, 0, 0, response);
    expect_register(REG_CONTROL, 32'h0000_5A00, "CONTROL byte 1 strobe");
    write_ok(REG_OFFSET + 12'h1C, 32'h0);
    axi_write_timed(REG_OFFSET + 12'h1C, 32'hABCD_EF12, 4'b1100, 0, 0, 0, response);
    expect_register(REG_OFFSET + 12'h1C, 32'h0, "INDEX_OFFSET[7] upper strobes");

    // MOM_LOG2 reads back as written
    write_ok(REG_SHIFTS, 32'h0800_0204);
    expect_register(REG_SHIFTS, 32'h0800_0204, "MOM_LOG2 written 0");
    write_ok(REG_SHIFTS, 32'h080C_0204);
    expect_register(REG_SHIFTS, 32'h080C_0204, "MOM_LOG2 written 12");

    // Channel order and response back-pressure
    axi_write_timed(REG_CARRIER, 32'h0012_3456, 4'hF, 0, 3, 2, response);
    expect_register(REG_CARRIER, 32'h0012_3456, "address before data");
    axi_write_timed(REG_CARRIER, 32'h00AB_CDEF, 4'hF, 4, 0, 0, response);
    axi_read_timed(REG_CARRIER, 3, data, response);
    if (data != 32'h00AB_CDEF || response != OKAY)
      fail($sformatf("data before address: CARRIER_NOMINAL reads %08h", data));

    // Write and read of one register waiting in the same cycle
    axi_write_with_read(REG_SYMBOL, 32'h0031_4159, data);
    if (data != 32'h0031_4159)
      fail($sformatf("read beside a write returned %08h, expected the new value", data));
    axi_write_with_read(REG_SYMBOL, 32'h0026_5358, data);
    if (data != 32'h0026_5358)
      fail($sformatf("read beside a write returned %08h, expected the new value", data));

    // Defaults again before samples flow
    foreach (writable[n])
      write_ok(writable[n], register_reset(writable[n]));
    expect_register(REG_CONTROL, 32'h0000_FF00, "CONTROL restored");

    // Lock rule: a NOMINAL write holds the lock off for two sweep rounds. Antenna 0's
    // samples come every 8 cycles from the write's response on, so the counter locks
    // on the second or third of them, and each round after that counts 7 gaps.
    write_ok(REG_CONTROL, 32'h0000_FF01);
    wait_cycles(40);
    sym_quiet = 0;
    write_ok(REG_SYMBOL, 32'h0020_0000);
    sample_source = SAMPLES_MANUAL;
    rounds = 8;
    for (int n = 0; n < rounds * 8; n++) begin
      smp_valid = n % 8 == 0;
      smp_slot = n % 8 == 0 ? 4'd0 : 4'(random_word());
      {smp_i, smp_q} = 24'(random_word());
      // The slot model drives from the next falling edge on, in step with the counter
      if (n == rounds * 8 - 1) begin
        model_sync(0);
        model_pattern = MODEL_PERFECT;
        sample_source = SAMPLES_MODEL;
      end
      @(negedge core_clk);
    end
    wait_cycles(20);
    read_value(REG_GAP, data);
    if (data != 32'(7 * (rounds - 1)) && data != 32'(7 * (rounds - 2)))
      fail($sformatf("GAP_COUNT %0d: the counter locked %s", data,
                     data > 32'(7 * (rounds - 1)) ? "within two sweep rounds of a NOMINAL write" : "late"));
    expect_register(REG_DISCARD, 32'h0, "DISCARD_COUNT after the lock");
    expect_register(REG_STATUS, 32'h0000_FF01, "STATUS locked");

    // Event counters against the bench's slot model
    write_ok(REG_TIMEOUT, 32'h0);
    write_ok(REG_DISCARD, 32'h0);
    write_ok(REG_GAP, 32'h0);
    write_ok(REG_RESYNC, 32'h0);
    model_discard = 0;
    model_gap = 0;
    model_resync = 0;
    model_pattern = MODEL_RANDOM;
    wait_cycles(3000);
    model_pattern = MODEL_PERFECT;
    wait_cycles(30);
    expect_register(REG_DISCARD, 32'(model_discard), "DISCARD_COUNT");
    expect_register(REG_GAP, 32'(model_gap), "GAP_COUNT");
    expect_register(REG_RESYNC, 32'(model_resync), "RESYNC_COUNT");
    $display("regs: %0d discards, %0d gaps, %0d resynchronizations", model_discard, model_gap, model_resync);
    if (model_resync == 0 || model_discard == 0)
      fail("the random pattern made no resynchronization");

    // Each write clears its own counter only
    write_ok(REG_DISCARD, 32'h0);
    expect_register(REG_DISCARD, 32'h0, "DISCARD_COUNT cleared");
    expect_register(REG_GAP, 32'(model_gap), "GAP_COUNT beside a DISCARD clear");
    write_ok(REG_GAP, 32'hFFFF_FFFF);
    expect_register(REG_GAP, 32'h0, "GAP_COUNT cleared");
    expect_register(REG_RESYNC, 32'(model_resync), "RESYNC_COUNT beside a GAP clear");
    write_ok(REG_RESYNC, 32'h1);
    expect_register(REG_RESYNC, 32'h0, "RESYNC_COUNT cleared");
    discard_base = model_discard;
    gap_base = model_gap;

    // A write to SHIFTS restarts every moment window: with MOM_LOG2 at 1 the weights
    // follow within a few symbols instead of after the old 32-symbol window
    read_weights(weights_before);
    write_ok(REG_SHIFTS, 32'h0801_0204);
    changed = '0;
    for (int n = 0; n < 3; n++) begin
      wait_cycles(5 * 64);
      read_weights(weights_after);
      for (int a = 0; a < ANTENNAS; a++)
        if (weights_after[a] != weights_before[a])
          changed[a] = 1'b1;
    end
    if ($countones(changed) < 5)
      fail($sformatf("only antennas %08b changed weight within 15 symbols of a SHIFTS write", changed));
    write_ok(REG_SHIFTS, 32'h0805_0204);

    // RESYNC_COUNT saturates at 255
    model_pattern = MODEL_RESYNC;
    wait_cycles(262 * 16);
    model_pattern = MODEL_PERFECT;
    wait_cycles(30);
    expect_register(REG_RESYNC, 32'(model_resync), "RESYNC_COUNT after 262 resynchronizations");
    if (model_resync != 255)
      fail($sformatf("the bench made only %0d resynchronizations", model_resync));
    expect_register(REG_DISCARD, 32'(model_discard - discard_base), "DISCARD_COUNT after resynchronizations");
    expect_register(REG_GAP, 32'(model_gap - gap_base), "GAP_COUNT after resynchronizations");

    // Clear while the counter runs: only increments after the clear remain
    model_pattern = MODEL_RANDOM;
    wait_cycles(500);
    gap_at_issue = model_gap;
    write_ok(REG_GAP, 32'h0);
    gap_at_response = model_gap;
    wait_cycles(300);
    model_pattern = MODEL_PERFECT;
    wait_cycles(30);
    read_value(REG_GAP, data);
    if (int'(data) < model_gap - gap_at_response || int'(data) > model_gap - gap_at_issue)
      fail($sformatf("GAP_COUNT %0d after a clear in traffic, expected %0d to %0d", data,
                     model_gap - gap_at_response, model_gap - gap_at_issue));

    // Timeout: four missing slots are tolerated, the fifth drops the antenna
    write_ok(REG_GAP, 32'h0);
    gap_zero = model_gap;
    write_ok(REG_TIMEOUT, 32'd5);
    wait_cycles(20);
    model_withhold = 3;
    model_withhold_left = 4;
    model_pattern = MODEL_WITHHOLD;
    wait_cycles(80);
    expect_register(REG_DROPPED, 32'h0, "DROPPED after four missing slots");
    model_withhold_left = 5;
    wait_cycles(80);
    expect_register(REG_DROPPED, 32'h08, "DROPPED after five missing slots");
    expect_register(REG_STATUS, 32'h0000_F701, "STATUS with antenna 3 dropped");
    expect_register(REG_GAP, 32'd9, "GAP_COUNT after nine missing slots");
    if (model_gap - gap_zero != 9)
      fail("the bench withheld the wrong number of samples");

    // Readmitted while still silent, it drops again at its next slot
    model_withhold_left = 1000;
    wait_cycles(40);
    write_ok(REG_DROPPED, 32'h0000_00F7);
    expect_register(REG_DROPPED, 32'h08, "DROPPED after writing 1 to clear bits");
    write_ok(REG_DROPPED, 32'h0000_0008);
    expect_register(REG_DROPPED, 32'h08, "DROPPED after readmitting a silent antenna");
    model_withhold_left = 0;
    wait_cycles(40);
    expect_register(REG_DROPPED, 32'h08, "DROPPED once the antenna delivers again");
    write_ok(REG_DROPPED, 32'h0000_0008);
    expect_register(REG_DROPPED, 32'h0, "DROPPED after readmission");
    expect_register(REG_STATUS, 32'h0000_FF01, "STATUS after readmission");

    // No drop with the timeout off
    write_ok(REG_TIMEOUT, 32'h0);
    wait_cycles(20);
    gap_base = model_gap;
    model_withhold = 5;
    model_withhold_left = 20;
    wait_cycles(200);
    expect_register(REG_DROPPED, 32'h0, "DROPPED with the timeout off");
    expect_register(REG_GAP, 32'(model_gap - gap_zero), "GAP_COUNT after the missing slots");
    if (model_gap - gap_base != 20)
      fail("the bench withheld the wrong number of samples");
    write_ok(REG_CONTROL, 32'h0000_0F01);
    expect_register(REG_STATUS, 32'h0000_0F01, "STATUS with four antennas enabled");

    // RUN low unlocks the counter, empties the buffers and stops the output
    model_pattern = MODEL_PERFECT;
    write_ok(REG_CONTROL, 32'h0000_FF00);
    wait_cycles(4);
    sym_quiet = 1;
    model_run = 0;
    expect_register(REG_STATUS, 32'h0000_FF00, "STATUS with RUN low");
    expect_register(REG_READ_INDEX, 32'h0, "READ_INDEX with RUN low");
    expect_register(REG_OUT_LEVEL, 32'h0, "OUT_LEVEL with RUN low");
    expect_register(REG_BIST_STATUS, 32'h0, "BIST_STATUS");

    // Four samples per symbol and only zero samples: the loops hold their nominal words, eight
    // dumps come every 32 cycles and the engine serves one every 6, so dumps overrun. Every
    // sample carries a tag of 8 or more, so DISCARD_COUNT and GAP_COUNT run into saturation.
    sample_source = SAMPLES_OFF;
    write_ok(REG_SYMBOL, 32'h0040_0000);
    write_ok(REG_DISCARD, 32'h0);
    write_ok(REG_GAP, 32'h0);
    write_ok(REG_RESYNC, 32'h0);
    write_ok(REG_OVERRUN_LO, 32'h0);
    write_ok(REG_OVERRUN_HI, 32'h0);
    write_ok(REG_TIMEOUT, 32'd7000);
    write_ok(REG_CONTROL, 32'h0000_FF01);
    predict_overruns(70000);
    wait_cycles(40);
    checker_restart(CHECK_ZERO);
    sym_quiet = 0;
    sample_source = SAMPLES_MANUAL;
    smp_valid = 1'b1;
    smp_slot = 4'd0;
    smp_i = 12'h0;
    smp_q = 12'h0;
    lock_cycle = cycle + 1;
    for (int n = 1; n <= 66000; n++) begin
      @(negedge core_clk);
      smp_slot = 4'(8 + random_word() % 8);
      {smp_i, smp_q} = 24'(random_word());
      if (n == 4000)
        fork
          expect_overruns(lock_cycle, "4 samples per symbol");
        join_none
      if (n == 9000)
        fork
          expect_overruns(lock_cycle, "4 samples per symbol");
        join_none
      // Every slot is a gap: antenna a's count reaches 7000 in cycle 55992 + a (antenna 0 in 56000)
      if (n == 55800)
        fork
          expect_register(REG_DROPPED, 32'h0, "DROPPED before 7000 missing slots");
        join_none
      if (n == 56300)
        fork
          expect_register(REG_DROPPED, 32'hFF, "DROPPED after 7000 missing slots");
        join_none
      // Antenna 0 alone, its offset raised by 5: five indices that no antenna holds are skipped
      if (n == 12000)
        fork
          begin
            write_ok(REG_CONTROL, 32'h0000_0101);
            wait_cycles(100);
            zero_skip = 5;
            jumps_allowed = 1;
            write_ok(REG_OFFSET, 32'd5);
          end
        join_none
    end
    expect_overruns(lock_cycle, "4 samples per symbol, saturated");
    expect_register(REG_DISCARD, 32'hFFFF, "DISCARD_COUNT saturated");
    expect_register(REG_GAP, 32'hFFFF, "GAP_COUNT saturated");
    expect_register(REG_RESYNC, 32'h0, "RESYNC_COUNT with out-of-range tags only");
    if (outputs_phase < 1000)
      fail($sformatf("only %0d symbols at four samples per symbol", outputs_phase));
    if (jump_count != 1)
      fail($sformatf("%0d skips in the index after the offset was raised, expected one of 5", jump_count));

    // A write clears its own overrun bytes only
    write_ok(REG_OVERRUN_LO, 32'h0);
    read_value(REG_OVERRUN_LO, data);
    if (data[15:0] != 0 || data[23:16] > 8'd3 || data[31:24] > 8'd3)
      fail($sformatf("OVERRUN_LO reads %08h just after a clear", data));
    expect_register(REG_OVERRUN_HI, 32'hFFFF_FFFF, "OVERRUN_HI beside a clear of OVERRUN_LO");
    sample_source = SAMPLES_OFF;
    run_done = 1;
  endtask

  initial begin
    string fault_text;
    errors = 0;
    run_start = 0;
    checks_on = 0;
    run_done = 0;
    watchdog_cycles = 400000;
    random_state = 32'h1F2E_3D4C;
    outputs_total = 0;
    outputs_unchecked = 0;
    checker_restart(CHECK_NONE);
    ready_mode = READY_HIGH;
    sym_quiet = 0;
    sym_drop_ok = 0;
    sym_held = 0;
    bist_window = 0;
    bist_done_cycles = 0;
    bist_done_seen = 0;
    reg_quiet = 0;
    axi_ready_quiet = 0;
    writes_open = 0;
    reads_open = 0;
    b_held = 0;
    r_held = 0;
    axi_busy = 0;
    sample_source = SAMPLES_OFF;
    silent_slots = '0;
    stimulus_position = 0;
    stimulus_end_cycle = -1;
    model_pattern = MODEL_IDLE;
    model_run = 0;
    model_withhold = 0;
    model_withhold_left = 0;
    self_check_mask = 0;
    property_on = 0;
    account_words_on = 0;
    late_sampled = 0;
    list_tail_contiguous = 1;
    zero_skip = 0;
    first_index = 0;
    model_reset();
    subset_allowed = '0;
    subset_feasible = '0;
    subset_outputs_left = 0;
    subset_contiguous = 0;
    fault_map = '0;
    if ($value$plusargs("sram_fault=%s", fault_text))
      fault_map = faulty_macros(fault_text);

    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_slot = '0;
    smp_i = '0;
    smp_q = '0;
    sym_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_en = 1'b0;

    trace = $test$plusargs("trace");
    if (!$value$plusargs("probe=%d", probe_period))
      probe_period = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.142;
    $display("run %s at a core clock period of %0.3f ns", test_name, period_ns);

    if (probe_period > 0)
      fork
        probe_status();
      join_none
    if (!(test_name inside {"workload", "stall", "bist", "core_reset", "reg_reset", "tags", "lag", "timeout", "regs",
                            "grid", "short", "bist_full"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    run_start = 1;
  end

  // One process per run keeps each run's code in a function of its own
  initial begin
    wait (run_start);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "stall") begin
      run_stall();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "bist") begin
      run_bist();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "bist_full") begin
      run_bist_full();
      run_bist_in_flight();
      run_bist_faulty();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "core_reset") begin
      run_core_reset();
      run_bist_faulty();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "reg_reset") begin
      run_reg_reset();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "tags") begin
      run_tags();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "lag") begin
      run_lag();
      // a leading antenna whose FIFO fills, and one that leads past a FIFO's capacity and is set back
      run_leader("full_fifo");
      run_leader("far_ahead");
      run_ahead();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "timeout") begin
      run_timeout();
      run_drain();
      run_readmit();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "regs") begin
      run_regs();
      // the workload with SHIFTS and LOOP_GAINS left at their reset values
      run_workload("reset");
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "grid") begin
      run_hand_set("grid", READY_HIGH);
      // release 1.4's WEIGHT_HOLD on a set of its own
      run_hold();
      finish_run();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "short") begin
      run_hand_set("short", READY_RANDOM);
      run_hand_set("clamp", READY_HIGH);
      run_fill_banks();
      finish_run();
    end
  end

endmodule
