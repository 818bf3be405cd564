// rx_unpacker against a copy with one register's reset removed, both fed by link_control as in vireo_d2d

module unpacker_reset_equiv
  import vireo_d2d_pkg::*;
(
  input logic         clock,
  input logic         reset_n,

  // Link control, with error pulses from anywhere
  input logic         cfg_reset_n,
  input logic         cfg_link_enable,
  input logic         cfg_link_train,
  input logic [1:0]   cfg_tx_width,
  input logic         cfg_rx_width,
  input logic [6:0]   cfg_credit_limit,
  input logic [3:0]   count_clear_toggle,
  input logic         err_crc,
  input logic         err_type,
  input logic         err_overflow,
  input logic         err_timeout,

  // Unpacker
  input logic         row_valid,
  input logic [255:0] row_data,
  input logic         row_wide,
  input logic         input_empty,
  input logic         fab_rx_ready
);

  logic        link_active;
  logic        link_down;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        link_train;
  logic [1:0]  tx_width;
  logic        rx_width;
  logic [6:0]  credit_limit;
  logic [3:0]  error_cause;
  logic [31:0] error_count;
  /* verilator lint_on UNUSEDSIGNAL */

  link_control u_link (
    .clock              (clock),
    .reset_n            (reset_n),
    .cfg_reset_n        (cfg_reset_n),
    .cfg_link_enable    (cfg_link_enable),
    .cfg_link_train     (cfg_link_train),
    .cfg_tx_width       (cfg_tx_width),
    .cfg_rx_width       (cfg_rx_width),
    .cfg_credit_limit   (cfg_credit_limit),
    .count_clear_toggle (count_clear_toggle),
    .err_crc            (err_crc),
    .err_type           (err_type),
    .err_overflow       (err_overflow),
    .err_timeout        (err_timeout),
    .link_active        (link_active),
    .link_train         (link_train),
    .tx_width           (tx_width),
    .rx_width           (rx_width),
    .credit_limit       (credit_limit),
    .link_down          (link_down),
    .error_cause        (error_cause),
    .error_count        (error_count)
  );

  // Both copies
  logic         design_row_ready,    mutant_row_ready;
  logic         design_valid,        mutant_valid;
  logic [255:0] design_data,         mutant_data;
  logic [1:0]   design_keep,         mutant_keep;
  logic         design_last,         mutant_last;
  logic [3:0]   design_type,         mutant_type;
  logic         design_error,        mutant_error;
  logic         design_return_valid, mutant_return_valid;
  logic [8:0]   design_return_count, mutant_return_count;
  logic         design_err_crc,      mutant_err_crc;
  logic         design_err_type,     mutant_err_type;
  logic         design_err_timeout,  mutant_err_timeout;

  rx_unpacker u_design (
    .core_clk        (clock),
    .core_rst_sync_n (reset_n),
    .link_active     (link_active),
    .row_valid       (row_valid),
    .row_ready       (design_row_ready),
    .row_data        (row_data),
    .row_wide        (row_wide),
    .input_empty     (input_empty),
    .fab_rx_valid    (design_valid),
    .fab_rx_ready    (fab_rx_ready),
    .fab_rx_data     (design_data),
    .fab_rx_keep     (design_keep),
    .fab_rx_last     (design_last),
    .fab_rx_type     (design_type),
    .fab_rx_error    (design_error),
    .return_valid    (design_return_valid),
    .return_count    (design_return_count),
    .err_crc         (design_err_crc),
    .err_type        (design_err_type),
    .err_timeout     (design_err_timeout)
  );

  rx_unpacker_mutant u_mutant (
    .core_clk        (clock),
    .core_rst_sync_n (reset_n),
    .link_active     (link_active),
    .row_valid       (row_valid),
    .row_ready       (mutant_row_ready),
    .row_data        (row_data),
    .row_wide        (row_wide),
    .input_empty     (input_empty),
    .fab_rx_valid    (mutant_valid),
    .fab_rx_ready    (fab_rx_ready),
    .fab_rx_data     (mutant_data),
    .fab_rx_keep     (mutant_keep),
    .fab_rx_last     (mutant_last),
    .fab_rx_type     (mutant_type),
    .fab_rx_error    (mutant_error),
    .return_valid    (mutant_return_valid),
    .return_count    (mutant_return_count),
    .err_crc         (mutant_err_crc),
    .err_type        (mutant_err_type),
    .err_timeout     (mutant_err_timeout)
  );

  // Registers of one copy
  `define UNPACKER_STATE(u) { \
    u.position, u.remaining, u.residue_count, u.flush_pending, u.rotate_amount, u.residue, \
    u.frame_first, u.frame_type, u.frame_credit, u.frame_expected, u.halted, u.draining, u.timeout_count, \
    u.idle_pending, u.idle_word, u.idle_repeat, u.idle_unknown, \
    u.beat_valid, u.beat_new, u.beat_data, \
    u.part_valid, u.part_low, u.part_high, u.part_full, u.part_first, u.part_last, u.checked_bad, u.crc_state, \
    u.output_valid, u.out_open, \
    u.fab_rx_data, u.fab_rx_keep, u.fab_rx_last, u.fab_rx_type, u.fab_rx_error, \
    u.return_valid, u.return_count, u.err_crc, u.err_type, u.err_timeout }

  `define UNPACKER_BEAT(u) { \
    u.beat_full, u.beat_last, u.beat_first, u.beat_type, u.beat_expected, u.beat_credit }

  logic state_equal;
  logic frame_equal;
  logic beat_equal;
  logic beat_idle;
  logic outputs_equal;

  assign state_equal = `UNPACKER_STATE(u_design) == `UNPACKER_STATE(u_mutant);
  assign frame_equal = u_design.in_frame == u_mutant.in_frame;
  assign beat_equal = `UNPACKER_BEAT(u_design) == `UNPACKER_BEAT(u_mutant);
  assign beat_idle = !u_design.beat_valid & !u_design.beat_new & !u_design.part_valid;

  assign outputs_equal =
    {design_row_ready, design_valid, design_data, design_keep, design_last, design_type, design_error,
     design_return_valid, design_return_count, design_err_crc, design_err_type, design_err_timeout} ==
    {mutant_row_ready, mutant_valid, mutant_data, mutant_keep, mutant_last, mutant_type, mutant_error,
     mutant_return_valid, mutant_return_count, mutant_err_crc, mutant_err_type, mutant_err_timeout};

  // The copies start from the same state, which may be any state. After that, the frame flags may differ only
  // while LINK_DOWN holds the unpacker idle, and the beat fields only while no beat is held. Every other register
  // must match, which makes the invariant inductive in one step. OUTPUTS_ONLY leaves the output comparison alone,
  // for a bounded search that shows a faulty copy really differs at the outputs.
  logic started;

  initial started = 1'b0;

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (state_equal && frame_equal && beat_equal);
    end else begin
      outputs: assert (outputs_equal);
`ifndef OUTPUTS_ONLY
      state: assert (state_equal);
      frame_flag: assert (frame_equal || (link_down && beat_idle));
      beat_fields: assert (beat_equal || beat_idle);
`endif
    end
  end

endmodule
