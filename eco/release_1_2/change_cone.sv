// ============================================================================
// change_cone.sv
// Logic of the release 1.2 change between existing nets
// ============================================================================

// Each input is a net of the release 1.1 database, in the polarity that the
// database has, or the QN output of a spare flop. The read data terms enter
// the read multiplexer at its last gate, where the read strobe is applied.
module change_cone (
  input  logic ctl_reset,
  input  logic control_write,
  input  logic write_data_2,
  input  logic status_write,
  input  logic write_data_7,
  input  logic core_reset,
  input  logic done_request_n,
  input  logic done_ack,
  input  logic start_request_n,
  input  logic start_ack,
  input  logic start_accepted,
  input  logic start_ignored_n,
  input  logic irq_old,
  input  logic read_word_high,
  input  logic read_word_low,
  input  logic read_word_not_status,
  input  logic read_value_2_old,
  input  logic read_value_7_old,
  input  logic pass_open_n,
  input  logic aborted_n,
  input  logic error_irq_enable_n,
  output logic pass_open_next,
  output logic aborted_next,
  output logic error_irq_enable_next,
  output logic irq_new,
  output logic read_value_2_new,
  output logic read_value_7_new
);

  logic done_set_n;
  logic enable_held;

  assign done_set_n  = done_request_n | done_ack;
  assign enable_held = ~(ctl_reset | error_irq_enable_n);

  // CONTROL bit 2 and the open pass, which a control reset does not close
  assign error_irq_enable_next = control_write ? write_data_2 : enable_held;
  assign pass_open_next        = ~core_reset & (done_set_n | ctl_reset) & (~pass_open_n | (start_ack & start_accepted & ~start_request_n));

  // STATUS bit 7
  assign aborted_next = ~ctl_reset & ((~pass_open_n & core_reset & done_set_n) | ~(aborted_n | (status_write & write_data_7)));

  // Second interrupt term
  assign irq_new = irq_old | (enable_held & ~(start_ignored_n & aborted_n));

  // Read data terms
  assign read_value_2_new = read_value_2_old | ~(read_word_high | read_word_low | error_irq_enable_n);
  assign read_value_7_new = read_value_7_old | ~(read_word_not_status | aborted_n);

endmodule
