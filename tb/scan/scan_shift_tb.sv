// Scan shift through every chain of the gate netlist
`timescale 1ns/1ps

module scan_shift_tb;

  // CYCLES must exceed the longest chain by at least WINDOW.
  parameter int CYCLES = 1024;
  parameter int WINDOW = 256;
  localparam int CHAINS = 16;
  localparam real SCAN_PERIOD = 10.0;

  logic              scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [CYCLES-1:0] pattern  [CHAINS];
  logic [CYCLES-1:0] observed [CHAINS];
  int                length   [CHAINS];
  int                polarity [CHAINS];

  // Shift mode, every functional input low and both resets inactive
  vireo_d2d dut (
    .core_clk      (1'b0),
    .cfg_clk       (1'b0),
    .rx_clk0       (1'b0),
    .rx_clk1       (1'b0),
    .scan_clk      (scan_clk),
    .core_rst_n    (1'b1),
    .cfg_rst_n     (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .fab_tx_valid  (1'b0),
    .fab_tx_ready  (),
    .fab_tx_data   (512'd0),
    .fab_tx_keep   (4'd0),
    .fab_tx_last   (1'b0),
    .fab_tx_type   (4'd0),
    .fab_rx_valid  (),
    .fab_rx_ready  (1'b0),
    .fab_rx_data   (),
    .fab_rx_keep   (),
    .fab_rx_last   (),
    .fab_rx_type   (),
    .fab_rx_error  (),
    .tx0_data      (),
    .tx1_data      (),
    .tx2_data      (),
    .tx3_data      (),
    .tx_fwd_clk0   (),
    .tx_fwd_clk1   (),
    .tx_fwd_clk2   (),
    .tx_fwd_clk3   (),
    .rx0_data      (128'd0),
    .rx1_data      (128'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   ()
  );

  // Expected length and polarity per chain, from the chain file
  task automatic read_expectations();
    string path;
    int file;
    int index;
    int chain_length;
    int chain_polarity;
    if (!$value$plusargs("expect=%s", path)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +expect file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN SHIFT FAIL: cannot open %s", path);
    end
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = -1;
    end
    while ($fscanf(file, "%d %d %d\n", index, chain_length, chain_polarity) == 3) begin
      if (index < 0 || index >= CHAINS || chain_length < 1 || chain_length > CYCLES - WINDOW) begin
        $fatal(1, "SCAN SHIFT FAIL: chain %0d of length %0d does not fit %0d cycles", index, chain_length, CYCLES);
      end
      length[index] = chain_length;
      polarity[index] = chain_polarity;
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] < 0) begin
        $fatal(1, "SCAN SHIFT FAIL: %s gives no length for chain %0d", path, i);
      end
    end
  endtask

  // Latency at which a chain's output shows the start of its input, for either polarity
  task automatic measure(input int chain, output int delay, output int measured_polarity);
    delay = 0;
    measured_polarity = -1;
    for (int candidate = 1; candidate <= CYCLES - WINDOW && delay == 0; candidate++) begin
      if (observed[chain][candidate-1 +: WINDOW] === pattern[chain][0 +: WINDOW]) begin
        delay = candidate;
        measured_polarity = 0;
      end else if (observed[chain][candidate-1 +: WINDOW] === ~pattern[chain][0 +: WINDOW]) begin
        delay = candidate;
        measured_polarity = 1;
      end
    end
  endtask

  int seed;
  int random_word;
  int failures;
  int mismatches;
  int unknowns;
  int measured;
  int measured_polarity;
  logic expected;
  logic chain_failed;

  initial begin
    read_expectations();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // A bit changes with probability 1/8, which keeps the netlist quiet enough for Icarus to shift in under a
    // minute and still gives some 30 changes in every window.
    for (int i = 0; i < CHAINS; i++) begin
      for (int t = 0; t < CYCLES; t++) begin
        random_word = $random(seed);
        pattern[i][t] = t == 0 ? random_word[16] : pattern[i][t-1] ^ (random_word[18:16] == 3'd0);
      end
    end

    // Shift: scan_in changes on the falling edge, scan_out is sampled before the next rising edge
    scan_clk = 1'b0;
    scan_in = '0;
    #(SCAN_PERIOD);
    for (int t = 0; t < CYCLES; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = pattern[i][t];
      end
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
      for (int i = 0; i < CHAINS; i++) begin
        observed[i][t] = scan_out[i];
      end
    end

    // After the shift that takes input bit t to the end of a chain of L flops, scan_out shows it at t + L - 1.
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      mismatches = 0;
      unknowns = 0;
      for (int t = length[i] - 1; t < CYCLES; t++) begin
        expected = pattern[i][t - length[i] + 1] ^ polarity[i][0];
        if (observed[i][t] !== expected) begin
          if (observed[i][t] === 1'bx || observed[i][t] === 1'bz) begin
            unknowns++;
          end else begin
            mismatches++;
          end
        end
      end
      measure(i, measured, measured_polarity);
      chain_failed = mismatches != 0 || unknowns != 0 || measured != length[i] || measured_polarity != polarity[i];
      if (chain_failed) begin
        failures++;
      end
      $display("shift chain %2d  length %4d measured %4d  %-9s measured %-9s  compared %4d  wrong %4d  unknown %4d  %s",
        i, length[i], measured, polarity[i] ? "inverting" : "true",
        measured_polarity < 0 ? "none" : measured_polarity ? "inverting" : "true",
        CYCLES - length[i] + 1, mismatches, unknowns,
        chain_failed ? "FAIL" : "PASS");
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, CYCLES);
      $finish;
    end
    $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $fatal(1);
  end

endmodule
