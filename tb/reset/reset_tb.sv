// Both resets at their minimum lengths from an unknown start, then every control output must be known
`timescale 1ps/1fs

module reset_tb;

  localparam real CORE_PERIOD = 941.176;
  localparam real CFG_PERIOD = 2.0 * CORE_PERIOD;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;

  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;

  logic         fab_tx_ready;
  logic         fab_rx_valid;
  logic [255:0] fab_rx_data;
  logic [1:0]   fab_rx_keep;
  logic         fab_rx_last;
  logic [3:0]   fab_rx_type;
  logic         fab_rx_error;
  logic [127:0] tx0_data;
  logic [127:0] tx1_data;
  logic [127:0] tx2_data;
  logic [127:0] tx3_data;
  logic         tx_fwd_clk0;
  logic         tx_fwd_clk1;
  logic         tx_fwd_clk2;
  logic         tx_fwd_clk3;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [15:0]  scan_out;

  // Functional mode, fabric and AXI inputs low, RX strobes idle low
  vireo_d2d dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .rx_clk0       (1'b0),
    .rx_clk1       (1'b0),
    .scan_clk      (1'b0),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .fab_tx_valid  (1'b0),
    .fab_tx_ready  (fab_tx_ready),
    .fab_tx_data   (512'd0),
    .fab_tx_keep   (4'd0),
    .fab_tx_last   (1'b0),
    .fab_tx_type   (4'd0),
    .fab_rx_valid  (fab_rx_valid),
    .fab_rx_ready  (1'b0),
    .fab_rx_data   (fab_rx_data),
    .fab_rx_keep   (fab_rx_keep),
    .fab_rx_last   (fab_rx_last),
    .fab_rx_type   (fab_rx_type),
    .fab_rx_error  (fab_rx_error),
    .tx0_data      (tx0_data),
    .tx1_data      (tx1_data),
    .tx2_data      (tx2_data),
    .tx3_data      (tx3_data),
    .tx_fwd_clk0   (tx_fwd_clk0),
    .tx_fwd_clk1   (tx_fwd_clk1),
    .tx_fwd_clk2   (tx_fwd_clk2),
    .tx_fwd_clk3   (tx_fwd_clk3),
    .rx0_data      (128'd0),
    .rx1_data      (128'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // Clocks: cfg_clk rises with every other core_clk rising edge
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #(CORE_PERIOD / 2);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2) cfg_clk = 1'b0;
      #(CFG_PERIOD / 2);
    end
  end

  // Control outputs: every output but the data buses
  localparam int OUTPUTS = 18;
  string       names [OUTPUTS];
  logic [15:0] values [OUTPUTS];
  int          first_bad [OUTPUTS];
  int          bad_samples [OUTPUTS];

  always_comb begin
    values[0] = 16'(fab_tx_ready);
    values[1] = 16'(fab_rx_valid);
    values[2] = 16'(fab_rx_keep);
    values[3] = 16'(fab_rx_last);
    values[4] = 16'(fab_rx_type);
    values[5] = 16'(fab_rx_error);
    values[6] = 16'(tx_fwd_clk0);
    values[7] = 16'(tx_fwd_clk1);
    values[8] = 16'(tx_fwd_clk2);
    values[9] = 16'(tx_fwd_clk3);
    values[10] = 16'(s_axi_awready);
    values[11] = 16'(s_axi_wready);
    values[12] = 16'(s_axi_bvalid);
    values[13] = 16'(s_axi_bresp);
    values[14] = 16'(s_axi_arready);
    values[15] = 16'(s_axi_rvalid);
    values[16] = 16'(s_axi_rresp);
    values[17] = scan_out;
  end

  int samples;
  int failures;
  real check_start;

  initial begin
    names = '{"fab_tx_ready", "fab_rx_valid", "fab_rx_keep", "fab_rx_last", "fab_rx_type", "fab_rx_error",
              "tx_fwd_clk0", "tx_fwd_clk1", "tx_fwd_clk2", "tx_fwd_clk3", "s_axi_awready", "s_axi_wready",
              "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid", "s_axi_rresp", "scan_out"};
    for (int i = 0; i < OUTPUTS; i++) begin
      first_bad[i] = -1;
      bad_samples[i] = 0;
    end

    // Both resets low from the start, released a quarter cycle after their minimum lengths
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      #(CORE_RESET_CYCLES * CORE_PERIOD + CORE_PERIOD / 4) core_rst_n = 1'b1;
      #(CFG_RESET_CYCLES * CFG_PERIOD + CORE_PERIOD / 4) cfg_rst_n = 1'b1;
    join

    // Samples at every quarter core cycle, so both clock phases are seen
    #(SETTLE_CYCLES * CORE_PERIOD);
    check_start = $realtime;
    samples = 0;
    repeat (4 * CHECK_CYCLES) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(values[i])) begin
          if (first_bad[i] < 0) begin
            first_bad[i] = samples;
          end
          bad_samples[i]++;
        end
      end
      samples++;
      #(CORE_PERIOD / 4);
    end

    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (bad_samples[i] != 0) begin
        failures++;
        $display("RESET unknown %-14s at %0d of %0d samples, first at %.3f ns, at the end %b", names[i], bad_samples[i],
          samples, (check_start + first_bad[i] * CORE_PERIOD / 4) / 1000.0, values[i]);
      end
    end
    if (failures == 0) begin
      $display("RESET PASS: %0d control outputs known at %0d samples from %.3f to %.3f ns", OUTPUTS, samples,
        check_start / 1000.0, $realtime / 1000.0);
      $finish;
    end
    $display("RESET FAIL: %0d of %0d control outputs unknown", failures, OUTPUTS);
    $fatal(1);
  end

endmodule
