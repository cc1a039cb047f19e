`timescale 1ns / 1ps
// One dual-clock FIFO under random chains of short and long resets of both sides and core_clk stops, checked word by word.
module fifo_chain_tb;

  // SETTINGS
  int seed = 1;
  int chains = 1000;
`ifdef PROBE_DIRECTION
  localparam bit core_writes = 1'b1;
`else
  localparam bit core_writes = 1'b0;
`endif
  // The converter side's late flag rises sooner, as in the top
  localparam int WR_LATE_DELAY = core_writes ? 6 : 2;
  localparam int RD_LATE_DELAY = core_writes ? 2 : 6;
  real core_period = 7.299;
  real conv_period = 10.0;

  // CLOCKS AND RESETS
  // core_clk stops low, as in the top-level testbench
  logic core_clk = 1'b0;
  logic conv_clk = 1'b0;
  logic core_running = 1'b1;
  logic core_rst_port = 1'b0;
  logic conv_rst_port = 1'b0;
  logic core_rst_n;
  logic conv_rst_n;
  logic core_level;
  logic conv_level;

  always begin
    #(core_period / 2.0);
    if (core_running || core_clk)
      core_clk = ~core_clk;
  end

  always #(conv_period / 2.0) conv_clk = ~conv_clk;

  cem_reset_sync u_core_reset_sync (.clk(core_clk), .rst_n(core_rst_port), .test_mode(1'b0), .rst_n_sync(core_rst_n));
  cem_reset_sync u_conv_reset_sync (.clk(conv_clk), .rst_n(conv_rst_port), .test_mode(1'b0), .rst_n_sync(conv_rst_n));
  cem_sync u_core_level_sync (.clk(core_clk), .rst_n(1'b1), .d(core_rst_port), .q(core_level));
  cem_sync u_conv_level_sync (.clk(conv_clk), .rst_n(1'b1), .d(conv_rst_port), .q(conv_level));

  // FIFO
  wire wr_clk = core_writes ? core_clk : conv_clk;
  wire rd_clk = core_writes ? conv_clk : core_clk;
  wire wr_rst_n = core_writes ? core_rst_n : conv_rst_n;
  wire rd_rst_n = core_writes ? conv_rst_n : core_rst_n;
  wire wr_hold = core_writes ? !core_level : !conv_level;
  wire rd_hold = core_writes ? !conv_level : !core_level;

  logic writing = 1'b0;
  int density = 50;
  int words = 0;
  logic write_request = 1'b0;
  logic wr_valid;
  logic [31:0] wr_data = '0;
  logic rd_valid;
  logic [31:0] rd_data;

  // The write side's reset clears the valid, as it does in the top
  assign wr_valid = write_request & wr_rst_n;

  cem_async_fifo #(.DEPTH(16), .WIDTH(32), .GATED(1'b0), .WR_LATE_DELAY(WR_LATE_DELAY), .RD_LATE_DELAY(RD_LATE_DELAY)) dut (
    .test_mode(1'b0),
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_hold  (wr_hold),
    .wr_valid (wr_valid),
    .wr_data  (wr_data),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_hold  (rd_hold),
    .rd_valid (rd_valid),
    .rd_data  (rd_data)
  );

  always @(posedge wr_clk) begin
    if (writing && $urandom_range(0, 99) < density) begin
      write_request <= 1'b1;
      wr_data <= ++words;
    end else begin
      write_request <= 1'b0;
    end
  end

  // BOOKKEEPING
  realtime accept_time[int];
  int accepted[$];
  int checked[$];
  realtime assertions[$];
  int read_edges[$];          // read clock edges since each assertion
  realtime late_window;
  int chain = 0;
  int last_word = 0;
  int errors = 0;
  int failed_chains = 0;
  int chain_errors = 0;
  logic checking = 1'b0;

  task automatic error(string text);
    if (errors < 20)
      $display("ERROR chain %0d: %s", chain, text);
    errors++;
    chain_errors++;
  endtask

  always @(posedge wr_clk) begin
    if (dut.wr_accept) begin
      accept_time[wr_data] = $realtime;
      accepted.push_back(wr_data);
    end
  end

  always @(negedge core_rst_port or negedge conv_rst_port) begin
    assertions.push_back($realtime);
    read_edges.push_back(0);
  end

  always @(posedge rd_clk) begin
    foreach (read_edges[index])
      read_edges[index]++;
  end

  // A word accepted before an assertion may still be read in the next three
  // read-side edges, while the read side has not yet seen the flag. After a
  // clock stop it may be read only when the assertion came less than the
  // late flag's delay before the clock resumed.
  always @(posedge rd_clk) begin
    #0.001;
    if (rd_valid) begin
      automatic int word = rd_data;
      if (!accept_time.exists(word)) begin
        error($sformatf("word %0d read but never written", word));
      end else begin
        if (word <= last_word)
          error($sformatf("word %0d read after word %0d", word, last_word));
        foreach (assertions[index]) begin
          if (accept_time[word] < assertions[index]
              && (read_edges[index] >= 4 || $realtime - assertions[index] > late_window)) begin
            error($sformatf("word %0d written at %0t read at %0t, after a reset at %0t and %0d read edges",
                            word, accept_time[word], $realtime, assertions[index], read_edges[index]));
            break;
          end
        end
      end
      last_word = word;
      if (checking)
        checked.push_back(word);
    end
  end

  // STIMULUS
  task automatic reset_pulse(bit core, int cycles);
    if (core) begin
      core_rst_port = 1'b0;
      repeat (cycles) @(posedge core_clk);
      #(core_period * $urandom_range(0, 99) / 100.0);
      core_rst_port = 1'b1;
    end else begin
      conv_rst_port = 1'b0;
      repeat (cycles) @(posedge conv_clk);
      #(conv_period * $urandom_range(0, 99) / 100.0);
      conv_rst_port = 1'b1;
    end
  endtask

  task automatic reset_chain();
    automatic int resets = $urandom_range(1, 6);
    for (int index = 0; index < resets; index++) begin
      automatic bit core = $urandom_range(0, 1);
      automatic int cycles = $urandom_range(0, 3) == 0 ? $urandom_range(14, 30) : $urandom_range(2, 5);
      repeat ($urandom_range(0, 30)) @(posedge conv_clk);
      #(conv_period * $urandom_range(0, 99) / 100.0);
      fork
        reset_pulse(core, cycles);
      join_none
    end
    wait fork;
  endtask

  task automatic clock_stop();
    repeat ($urandom_range(0, 40)) @(posedge conv_clk);
    @(negedge core_clk);
    core_running = 1'b0;
    repeat ($urandom_range(1, 80)) @(posedge conv_clk);
    #(conv_period * $urandom_range(0, 99) / 100.0);
    core_running = 1'b1;
  endtask

  // Every word written once both sides have settled must be read, in order,
  // and no other
  task automatic check_settled();
    automatic int first;
    writing = 1'b0;
    repeat (140) @(posedge conv_clk);
    first = accepted.size();
    checked.delete();
    checking = 1'b1;
    density = $urandom_range(10, 100);
    writing = 1'b1;
    repeat (12) @(posedge wr_clk);
    writing = 1'b0;
    repeat (60) @(posedge conv_clk);
    checking = 1'b0;
    if (checked.size() != accepted.size() - first) begin
      error($sformatf("%0d words written after the resets, %0d read", accepted.size() - first, checked.size()));
    end else begin
      foreach (checked[index]) begin
        if (checked[index] != accepted[first + index]) begin
          error($sformatf("word %0d read where word %0d was due", checked[index], accepted[first + index]));
          break;
        end
      end
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("chains=%d", chains));
    void'($value$plusargs("conv_period_ns=%f", conv_period));
    void'($urandom(seed));
    late_window = (WR_LATE_DELAY + 3) * (core_writes ? core_period : conv_period) + 2.0;

    // FIRST RESET
    #3;
    repeat (20) @(posedge conv_clk);
    core_rst_port = 1'b1;
    conv_rst_port = 1'b1;
    repeat (40) @(posedge conv_clk);

    for (chain = 0; chain < chains; chain++) begin
      assertions.delete();
      read_edges.delete();
      chain_errors = 0;
      density = $urandom_range(10, 100);
      writing = 1'b1;
      fork
        reset_chain();
        if ($urandom_range(0, 2) == 0)
          clock_stop();
      join
      check_settled();
      if (chain_errors != 0)
        failed_chains++;
    end

    $display("FIFO CHAINS seed %0d, %s direction, converter period %0.2f ns: %0d chains, %0d words, %0d chains failed",
             seed, core_writes ? "probe" : "drive", conv_period, chains, accepted.size(), failed_chains);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
