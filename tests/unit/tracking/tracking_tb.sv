// Unit bench of the tracking cluster: applies a case's configuration to the
// cfg_* inputs, drives its stimulus and logs every symbol write and status
// event with its cycle relative to the lock word, for check.py to compare.
`timescale 1ps / 1ps

module tracking_tb;

  localparam int CONTEXT_COUNT = 8;
  localparam int MAX_WORDS = 400000;
  localparam int MAX_CONFIG = 4096;
  localparam int MIDRUN_LATENCY = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #3571 clk = !clk;

  // configuration registers, reset values of the register map
  logic        cfg_run = 1'b0;
  logic        cfg_weight_hold = 1'b0;
  logic [7:0]  cfg_enable = 8'hFF;
  logic [7:0]  dropped = 8'h00;
  logic [3:0]  cfg_soft_shift = 4'd4;
  logic [3:0]  cfg_mom_log2_written = 4'd5;
  logic [3:0]  cfg_weight_shift = 4'd8;
  logic [23:0] cfg_carrier_nominal = 24'd0;
  logic [23:0] cfg_subcarrier_nominal = 24'h200000;
  logic [23:0] cfg_symbol_nominal = 24'h200000;
  logic [23:0] cfg_loop_gains = 24'hA8C6B5;
  logic [15:0] cfg_timeout = 16'h0400;
  logic [127:0] cfg_index_offset = '0;
  logic [3:0]  cfg_mom_log2;
  logic        ev_nominal_written = 1'b0;
  logic        ev_shifts_written = 1'b0;

  assign cfg_mom_log2 = (cfg_mom_log2_written == 4'd0) ? 4'd1 : (cfg_mom_log2_written > 4'd8) ? 4'd8 : cfg_mom_log2_written;

  // ports
  logic        smp_valid = 1'b0;
  logic [3:0]  smp_slot = '0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        scan_en = 1'b0;
  logic        sts_locked;
  logic [7:0]  ev_drop;
  logic        ev_discard;
  logic        ev_gap;
  logic        ev_resync;
  logic [7:0]  ev_overrun;
  logic [47:0] sts_weights;
  logic        sym_wr_valid;
  logic [2:0]  sym_wr_antenna;
  logic [31:0] sym_wr_word;

  tracking_cluster u_cluster (.*);

  // case files
  string       case_dir;
  string       log_name;
  int          idle_cycles;
  int          log_file;
  logic [31:0] config_words [] = new[MAX_CONFIG];
  logic [31:0] stimulus [] = new[MAX_WORDS];
  int          config_length;
  logic [31:0] midrun_words [] = new[MAX_CONFIG];
  int          midrun_length;
  logic [31:0] host_words [] = new[MAX_CONFIG];
  int          host_length;
  int          stimulus_length;
  int          lock_word;
  int          start_cycle;
  int          lock_cycle;
  int          cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stimulus, word n in cycle start_cycle + n
  always @(negedge clk) begin
    if (start_cycle > 0 && cycle >= start_cycle && cycle < start_cycle + stimulus_length) begin
      smp_valid <= stimulus[cycle - start_cycle][28];
      smp_slot <= stimulus[cycle - start_cycle][27:24];
      smp_i <= stimulus[cycle - start_cycle][23:12];
      smp_q <= stimulus[cycle - start_cycle][11:0];
    end else begin
      smp_valid <= 1'b0;
      smp_slot <= '0;
      smp_i <= '0;
      smp_q <= '0;
    end
  end

  // event log, cycles relative to the lock word
  always @(posedge clk) begin
    if (log_file != 0 && start_cycle > 0) begin
      if (sym_wr_valid) begin
        $fdisplay(log_file, "W %0d %0d %08h", cycle - lock_cycle, sym_wr_antenna, sym_wr_word);
      end
      if (ev_discard) begin
        $fdisplay(log_file, "X %0d", cycle - lock_cycle);
      end
      if (ev_gap) begin
        $fdisplay(log_file, "G %0d", cycle - lock_cycle);
      end
      if (ev_resync) begin
        $fdisplay(log_file, "R %0d", cycle - lock_cycle);
      end
      if (ev_overrun != '0) begin
        $fdisplay(log_file, "O %0d %02h", cycle - lock_cycle, ev_overrun);
      end
      if (ev_drop != '0) begin
        $fdisplay(log_file, "D %0d %02h", cycle - lock_cycle, ev_drop);
      end
      if (u_cluster.engine_write && !u_cluster.sweep) begin
        $fdisplay(log_file, "E %0d %0d %06h %06h %06h %06h %06h %06h", cycle - lock_cycle, u_cluster.engine_antenna,
                  u_cluster.engine_carrier_freq, u_cluster.engine_subcarrier_freq, u_cluster.engine_symbol_freq,
                  u_cluster.engine_carrier_integ, u_cluster.engine_subcarrier_integ, u_cluster.engine_symbol_integ);
      end
      if (u_cluster.weight_write && !u_cluster.sweep) begin
        $fdisplay(log_file, "U %0d %0d %0d", cycle - lock_cycle, u_cluster.weight_antenna, u_cluster.weight_value);
      end
      if (cycle - lock_cycle == stimulus_length - lock_word + idle_cycles) begin
        $fdisplay(log_file, "F %0d %012h %02h", cycle - lock_cycle, sts_weights, dropped);
      end
    end
  end

  // hex words separated by white space, with // comment lines
  function automatic int read_words(input string name, ref logic [31:0] words [], input int limit);
    int handle;
    int count;
    string line;
    string token;
    logic [31:0] value;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", name);
    end
    count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        continue;
      end
      token = "";
      for (int i = 0; i <= line.len(); i++) begin
        if (i < line.len() && !(line[i] inside {" ", "\t", "\n", "\r"})) begin
          token = {token, line.substr(i, i)};
        end else if (token.len() > 0) begin
          if (count == limit) begin
            $fatal(1, "%s holds more than %0d words", name, limit);
          end
          value = token.atohex();
          words[count] = value;
          count++;
          token = "";
        end
      end
    end
    $fclose(handle);
    return count;
  endfunction

  // Register writes take effect at a clock edge, as in the register file,
  // whose pulse for a NOMINAL or SHIFTS write is high in the following cycle.
  logic        write_request = 1'b0;
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;

  always @(posedge clk) begin
    ev_nominal_written <= write_request && write_address inside {12'h00C, 12'h010, 12'h014};
    ev_shifts_written <= write_request && write_address == 12'h008;
    if (!rst_n) begin
      dropped <= '0;
    end else if (write_request && write_address == 12'h084) begin
      dropped <= (dropped & ~write_data[7:0]) | ev_drop;
    end else begin
      dropped <= dropped | ev_drop;
    end
    if (write_request) begin
      case (write_address)
        12'h004: begin
          cfg_run <= write_data[0];
          cfg_weight_hold <= write_data[1];
          cfg_enable <= write_data[15:8];
        end
        12'h008: begin
          cfg_soft_shift <= write_data[3:0];
          cfg_mom_log2_written <= write_data[19:16];
          cfg_weight_shift <= write_data[27:24];
        end
        12'h00C: cfg_carrier_nominal <= write_data[23:0];
        12'h010: cfg_subcarrier_nominal <= write_data[23:0];
        12'h014: cfg_symbol_nominal <= write_data[23:0];
        12'h018: cfg_loop_gains <= write_data[23:0];
        12'h01C: cfg_timeout <= write_data[15:0];
        12'h084: begin
        end
        default: begin
          if (write_address >= 12'h040 && write_address < 12'h060) begin
            cfg_index_offset[16 * write_address[4:2] +: 16] <= write_data[15:0];
          end else begin
            $fatal(1, "no register at %03h in the unit bench", write_address);
          end
        end
      endcase
    end
  end

  // registers a host read can see from this cluster, else all ones
  function automatic logic [31:0] register_value(input logic [11:0] address);
    if (address == 12'h004) begin
      return {16'h0, cfg_enable, 6'h0, cfg_weight_hold, cfg_run};
    end
    if (address == 12'h080) begin
      return {16'h0, cfg_enable & ~dropped, 7'h0, sts_locked};
    end
    if (address == 12'h084) begin
      return {24'h0, dropped};
    end
    if (address >= 12'h0C0 && address < 12'h0E0) begin
      return {26'h0, sts_weights[6 * address[4:2] +: 6]};
    end
    return 32'hFFFFFFFF;
  endfunction

  // one write, at the edge that ends the current cycle
  task automatic apply_write(input logic [31:0] address, input logic [31:0] data);
    @(negedge clk);
    write_request = 1'b1;
    write_address = address[11:0];
    write_data = data;
    @(negedge clk);
    write_request = 1'b0;
  endtask

  initial begin
    int position;
    log_file = 0;
    start_cycle = 0;
    if (!$value$plusargs("cases=%s", case_dir)) begin
      $fatal(1, "+cases=DIR is required");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "+log=FILE is required");
    end
    if (!$value$plusargs("idle=%d", idle_cycles)) begin
      idle_cycles = 2000;
    end
    config_length = read_words({case_dir, "/config.memh"}, config_words, MAX_CONFIG);
    midrun_length = 0;
    if ($test$plusargs("midrun")) begin
      midrun_length = read_words({case_dir, "/midrun.memh"}, midrun_words, MAX_CONFIG);
    end
    host_length = 0;
    if ($test$plusargs("host")) begin
      host_length = read_words({case_dir, "/host.memh"}, host_words, MAX_CONFIG);
    end
    stimulus_length = read_words({case_dir, "/stimulus.memh"}, stimulus, MAX_WORDS);
    lock_word = -1;
    for (int i = 0; i < stimulus_length && lock_word < 0; i++) begin
      if (stimulus[i][28] && stimulus[i][27:24] < 4'd8) begin
        lock_word = i;
      end
    end
    if (lock_word < 0) begin
      $fatal(1, "stimulus never locks the slot counter");
    end
    log_file = $fopen(log_name, "w");

    // a falling edge, so that every asynchronous reset takes effect at once
    #1000;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // configuration, one write per cycle
    position = 0;
    forever begin
      if (position + 1 >= config_length) begin
        $fatal(1, "config.memh ends without its terminator");
      end
      if (config_words[position] == 32'hFFFFFFFF && config_words[position + 1] == 32'hFFFFFFFF) begin
        break;
      end
      apply_write(config_words[position], config_words[position + 1]);
      position += 2;
    end
    repeat (40) @(posedge clk);

    @(negedge clk);
    start_cycle = cycle + 1;
    lock_cycle = start_cycle + lock_word;
    $display("stimulus: %0d words, lock word %0d, %0d idle cycles", stimulus_length, lock_word, idle_cycles);

    // Writes during the run take effect at the edge that ends the cycle a
    // fixed bus latency after their stimulus word.
    position = 0;
    while (position + 2 < midrun_length && midrun_words[position] != 32'hFFFFFFFF) begin
      wait (cycle == start_cycle + int'(midrun_words[position]) + MIDRUN_LATENCY);
      $display("cycle %0d: register %03h written with %08h", cycle - lock_cycle, midrun_words[position + 1][11:0],
               midrun_words[position + 2]);
      apply_write(midrun_words[position + 1], midrun_words[position + 2]);
      position += 3;
    end

    // Host accesses act at the same latency as the writes above. A read logs
    // what the register would return, for check.py to compare with host.memh.
    position = 0;
    while (position + 3 < host_length && host_words[position] != 32'hFFFFFFFF) begin
      if (cycle > start_cycle + int'(host_words[position]) + MIDRUN_LATENCY) begin
        $fatal(1, "host.memh: the access at word %0d comes too soon after the one before", host_words[position]);
      end
      wait (cycle == start_cycle + int'(host_words[position]) + MIDRUN_LATENCY);
      case (host_words[position + 1])
        32'd1: begin
          $display("cycle %0d: register %03h written with %08h", cycle - lock_cycle, host_words[position + 2][11:0],
                   host_words[position + 3]);
          apply_write(host_words[position + 2], host_words[position + 3]);
        end
        32'd2: begin
          @(negedge clk);
          $fdisplay(log_file, "Q %0d %03h %08h", cycle - lock_cycle, host_words[position + 2][11:0],
                    register_value(host_words[position + 2][11:0]));
        end
        32'd3: begin
          // reg_rst_n alone leaves the core domain, and so this cluster, untouched
          $display("cycle %0d: register domain reset, no effect here", cycle - lock_cycle);
        end
        default: $fatal(1, "host.memh: unknown operation %0d", host_words[position + 1]);
      endcase
      position += 4;
    end
    wait (cycle == lock_cycle + stimulus_length - lock_word + idle_cycles + 4);
    $fclose(log_file);
    log_file = 0;
    $finish;
  end

endmodule
