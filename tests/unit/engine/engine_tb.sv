// Unit testbench for the loop engine's queue, read address, write timing and loop arithmetic
`timescale 1ps / 1ps

module engine_tb;

  localparam int CONTEXT_COUNT = 8;
  localparam int HALF_PERIOD = 3125;
  localparam int WRITE_DELAY = 5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sweep = 1'b0;
  logic [2:0]  sweep_antenna = '0;
  logic [23:0] cfg_carrier_nominal = '0;
  logic [23:0] cfg_subcarrier_nominal = '0;
  logic [23:0] cfg_symbol_nominal = '0;
  logic [23:0] cfg_loop_gains = '0;
  logic        push_valid = 1'b0;
  logic [2:0]  push_antenna = '0;
  logic [2:0]  read_antenna;
  logic        snapshot_prompt_negative = 1'b0;
  logic [19:0] snapshot_prompt_q = '0;
  logic [19:0] snapshot_early = '0;
  logic [19:0] snapshot_late = '0;
  logic [19:0] snapshot_transition_hold = '0;
  logic        snapshot_previous_sign = 1'b0;
  logic [23:0] carrier_integ = '0;
  logic [23:0] subcarrier_integ = '0;
  logic [23:0] symbol_integ = '0;
  logic [7:0]  dump_toggle = '0;
  logic [7:0]  done_toggle = '0;
  logic        engine_write;
  logic [2:0]  engine_antenna;
  logic [23:0] engine_carrier_freq;
  logic [23:0] engine_subcarrier_freq;
  logic [23:0] engine_symbol_freq;
  logic [23:0] engine_carrier_integ;
  logic [23:0] engine_subcarrier_integ;
  logic [23:0] engine_symbol_integ;
  logic        engine_done_toggle;

  loop_engine #(.CONTEXT_COUNT(CONTEXT_COUNT)) u_engine (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (1'b0),
    .sweep                    (sweep),
    .sweep_antenna            (sweep_antenna),
    .cfg_carrier_nominal      (cfg_carrier_nominal),
    .cfg_subcarrier_nominal   (cfg_subcarrier_nominal),
    .cfg_symbol_nominal       (cfg_symbol_nominal),
    .cfg_loop_gains           (cfg_loop_gains),
    .push_valid               (push_valid),
    .push_antenna             (push_antenna),
    .read_antenna             (read_antenna),
    .snapshot_prompt_negative (snapshot_prompt_negative),
    .snapshot_prompt_q        (snapshot_prompt_q),
    .snapshot_early           (snapshot_early),
    .snapshot_late            (snapshot_late),
    .snapshot_transition_hold (snapshot_transition_hold),
    .snapshot_previous_sign   (snapshot_previous_sign),
    .carrier_integ            (carrier_integ),
    .subcarrier_integ         (subcarrier_integ),
    .symbol_integ             (symbol_integ),
    .dump_toggle              (dump_toggle),
    .done_toggle              (done_toggle),
    .engine_write             (engine_write),
    .engine_antenna           (engine_antenna),
    .engine_carrier_freq      (engine_carrier_freq),
    .engine_subcarrier_freq   (engine_subcarrier_freq),
    .engine_symbol_freq       (engine_symbol_freq),
    .engine_carrier_integ     (engine_carrier_integ),
    .engine_subcarrier_integ  (engine_subcarrier_integ),
    .engine_symbol_integ      (engine_symbol_integ),
    .engine_done_toggle       (engine_done_toggle)
  );

  initial begin
    forever begin
      #HALF_PERIOD clk = !clk;
    end
  end

  // Reference model: the queue in order, the update in flight and the
  // antennas that may not be pushed again until their update is written
  int unsigned seed;
  int          cycles;
  int          cycle = 0;
  int          checks = 0;
  int          failures = 0;
  int          pushes = 0;
  int          pops = 0;
  int          writes = 0;
  int          sweeps = 0;
  int          pushes_into_empty = 0;
  int          pushes_in_sweep = 0;
  logic [2:0]  model_queue [$];
  logic [7:0]  pending = '0;
  int          update_phase = 0;
  logic [2:0]  update_antenna = '0;
  logic        update_done = 1'b0;
  int          sweep_left = 0;
  logic [23:0] expected_freq [3];
  logic [23:0] expected_integ [3];

  function automatic logic signed [23:0] saturate(input logic signed [24:0] value);
    if (value > 25'sd8388607) begin
      return 24'sd8388607;
    end
    if (value < -25'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  // One update as the loop equations give it: each error negated when the
  // prompt is negative, then shifted by its gains
  task automatic model_update();
    logic signed [21:0] error [3];
    logic signed [21:0] proportional;
    logic signed [21:0] integral;
    logic signed [23:0] integ [3];
    logic [23:0]        nominal [3];
    logic signed [26:0] symbol_sum;
    error[0] = 22'($signed(snapshot_prompt_q));
    error[1] = 22'($signed(snapshot_early)) - 22'($signed(snapshot_late));
    error[2] = (snapshot_prompt_negative == snapshot_previous_sign) ? 22'sd0 : 22'($signed(snapshot_transition_hold));
    integ[0] = carrier_integ;
    integ[1] = subcarrier_integ;
    integ[2] = symbol_integ;
    nominal[0] = cfg_carrier_nominal;
    nominal[1] = cfg_subcarrier_nominal;
    nominal[2] = cfg_symbol_nominal;
    for (int loop = 0; loop < 3; loop++) begin
      if (snapshot_prompt_negative) begin
        error[loop] = -error[loop];
      end
      proportional = error[loop] >>> cfg_loop_gains[8 * loop +: 4];
      integral = error[loop] >>> cfg_loop_gains[8 * loop + 4 +: 4];
      expected_integ[loop] = saturate(25'(integ[loop]) + 25'(integral));
      if (loop < 2) begin
        expected_freq[loop] = nominal[loop] + expected_integ[loop] + 24'(proportional);
      end else begin
        symbol_sum = $signed({3'b000, nominal[loop]}) + 27'($signed(expected_integ[loop])) + 27'(proportional);
        if (symbol_sum < 27'sh010000) begin
          expected_freq[loop] = 24'h010000;
        end else if (symbol_sum > 27'sh400000) begin
          expected_freq[loop] = 24'h400000;
        end else begin
          expected_freq[loop] = symbol_sum[23:0];
        end
      end
    end
  endtask

  // Random words with their low bits often cleared, which sets the carry of a
  // negated error shifted right, and the extremes of the range
  function automatic logic [19:0] error_word();
    logic [19:0] word;
    word = 20'($urandom);
    case ($urandom_range(7))
      0: word = word & (20'hFFFFF << $urandom_range(19));
      1: word = 20'h80000;
      2: word = 20'h7FFFF;
      3: word = '0;
      default: ;
    endcase
    return word;
  endfunction

  function automatic logic [23:0] integ_word();
    logic [23:0] word;
    word = 24'($urandom);
    case ($urandom_range(3))
      0: word = {word[0] ? 4'hF : 4'h0, word[19:0]} ^ 24'h800000;
      default: ;
    endcase
    return word;
  endfunction

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 10) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  // outputs, halfway through each cycle
  always @(negedge clk) begin
    if (rst_n) begin
      if (model_queue.size() != 0) begin
        check(read_antenna == model_queue[0],
              $sformatf("read_antenna %0d, oldest queued antenna %0d", read_antenna, model_queue[0]));
      end
      check(engine_write == (sweep || update_phase == WRITE_DELAY),
            $sformatf("engine_write %0b in update phase %0d, sweep %0b", engine_write, update_phase, sweep));
      if (sweep) begin
        check(engine_antenna == sweep_antenna && engine_done_toggle == done_toggle[sweep_antenna],
              $sformatf("sweep write of antenna %0d as %0d", sweep_antenna, engine_antenna));
      end else if (update_phase == WRITE_DELAY) begin
        check(engine_antenna == update_antenna && engine_done_toggle == update_done,
              $sformatf("update of antenna %0d written as %0d, done %0b against %0b", update_antenna,
                        engine_antenna, engine_done_toggle, update_done));
        check(engine_carrier_freq == expected_freq[0] && engine_carrier_integ == expected_integ[0],
              $sformatf("carrier written as %06h %06h, expected %06h %06h", engine_carrier_freq,
                        engine_carrier_integ, expected_freq[0], expected_integ[0]));
        check(engine_subcarrier_freq == expected_freq[1] && engine_subcarrier_integ == expected_integ[1],
              $sformatf("subcarrier written as %06h %06h, expected %06h %06h", engine_subcarrier_freq,
                        engine_subcarrier_integ, expected_freq[1], expected_integ[1]));
        check(engine_symbol_freq == expected_freq[2] && engine_symbol_integ == expected_integ[2],
              $sformatf("symbol loop written as %06h %06h, expected %06h %06h", engine_symbol_freq,
                        engine_symbol_integ, expected_freq[2], expected_integ[2]));
      end
    end

    // next inputs
    snapshot_prompt_negative = 1'($urandom);
    snapshot_prompt_q = error_word();
    snapshot_early = error_word();
    snapshot_late = error_word();
    snapshot_transition_hold = error_word();
    snapshot_previous_sign = 1'($urandom);
    carrier_integ = integ_word();
    subcarrier_integ = integ_word();
    symbol_integ = integ_word();
    dump_toggle = 8'($urandom);
    done_toggle = 8'($urandom);
    if ($urandom_range(99) == 0) begin
      cfg_loop_gains = 24'($urandom);
    end

    if (sweep_left > 0) begin
      sweep = 1'b1;
      sweep_antenna = 3'(CONTEXT_COUNT - sweep_left);
    end else begin
      sweep = 1'b0;
    end
    push_valid = 1'b0;
    if (rst_n && pending != '1 && $urandom_range(99) < 35) begin
      logic [2:0] antenna;
      antenna = 3'($urandom);
      while (pending[antenna]) begin
        antenna = antenna + 3'd1;
      end
      push_valid = 1'b1;
      push_antenna = antenna;
    end
  end

  // model update on each rising edge
  always @(posedge clk) begin
    if (rst_n) begin
      logic pop;
      pop = !sweep && update_phase == 0 && model_queue.size() != 0;
      if (update_phase == WRITE_DELAY) begin
        pending[update_antenna] = 1'b0;
        writes++;
      end
      if (sweep) begin
        if (push_valid) begin
          pushes_in_sweep++;
        end
        model_queue.delete();
        pending = '0;
        update_phase = 0;
        sweep_left--;
      end else begin
        if (update_phase == WRITE_DELAY) begin
          update_phase = 0;
        end else if (update_phase != 0) begin
          update_phase++;
        end
        if (pop) begin
          update_antenna = model_queue.pop_front();
          update_done = dump_toggle[update_antenna];
          model_update();
          update_phase = 1;
          pops++;
        end
        if (push_valid) begin
          if (model_queue.size() == 0) begin
            pushes_into_empty++;
          end
          model_queue.push_back(push_antenna);
          pending[push_antenna] = 1'b1;
          pushes++;
        end
        if (sweep_left == 0 && $urandom_range(499) == 0) begin
          sweep_left = CONTEXT_COUNT;
          sweeps++;
        end
      end
      cycle++;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 200000;
    end
    void'($urandom(seed));
    cfg_carrier_nominal = 24'($urandom);
    cfg_subcarrier_nominal = 24'($urandom);
    cfg_symbol_nominal = 24'($urandom);
    cfg_loop_gains = 24'($urandom);
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (cycle == cycles);
    @(negedge clk);
    $display("engine_tb: %0d pushes, %0d pops, %0d writes, %0d sweeps, %0d pushes into an empty queue, %0d in a sweep",
             pushes, pops, writes, sweeps, pushes_into_empty, pushes_in_sweep);
    // Each case that the head entry's next value handles must have occurred
    check(pops > 1000 && writes > 1000 && sweeps > 10, "too few updates or sweeps");
    check(pushes_into_empty > 100 && pushes_in_sweep > 10, "too few pushes into an empty queue or in a sweep");
    $display("engine_tb: %0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
