// ============================================================================
// change_cone.sv
// Logic of the rehearsal change between existing nets
// ============================================================================

// Each input is a net of the start database in the polarity that it has there:
// a buffered AXI input, the QN output of a register, or the net that a cut
// pin takes now. The read terms join the read data registers at their D pins,
// where the read strobe and the control reset are already applied.
module change_cone (
  input  logic       ctl_reset_n,
  input  logic       write_ready_n,
  input  logic       read_response_n,
  input  logic       awvalid,
  input  logic       wvalid,
  input  logic       arvalid,
  input  logic [7:2] awaddr,
  input  logic [7:2] araddr,
  input  logic       wstrb_0,
  input  logic       wdata_3,
  input  logic       wdata_8,
  input  logic       overflow_status_n,
  input  logic       overflow_last_n,
  input  logic       overflow_seen_n,
  input  logic       overflow_irq_enable_n,
  input  logic       irq_old,
  input  logic       read_next_3_old,
  input  logic       read_next_8_old,
  output logic       overflow_last_next,
  output logic       overflow_seen_next,
  output logic       overflow_irq_enable_next,
  output logic       irq_new,
  output logic       read_next_3_new,
  output logic       read_next_8_new
);

  logic write_fire;
  logic control_write;
  logic status_write;
  logic read_fire;
  logic overflow_rise;

  // Write and read strobes, as the control port decodes them
  assign write_fire    = awvalid & wvalid & ~write_ready_n & ctl_reset_n;
  assign control_write = write_fire & wstrb_0 & (awaddr == 6'h00);
  assign status_write  = write_fire & wstrb_0 & (awaddr == 6'h02);
  assign read_fire     = arvalid & read_response_n & ctl_reset_n;

  // CONTROL bit 3
  assign overflow_irq_enable_next = ctl_reset_n & (control_write ? wdata_3 : ~overflow_irq_enable_n);

  // STATUS bit 8, set on a rising OVERFLOW sample
  assign overflow_last_next = ~overflow_status_n;
  assign overflow_rise      = ~overflow_status_n & overflow_last_n;
  assign overflow_seen_next = ctl_reset_n & (overflow_rise | (~overflow_seen_n & ~(status_write & wdata_8)));

  // Third interrupt term
  assign irq_new = irq_old | (~overflow_seen_n & ~overflow_irq_enable_n & ctl_reset_n);

  // Read data terms
  assign read_next_3_new = read_next_3_old | (read_fire & (araddr == 6'h00) & ~overflow_irq_enable_n);
  assign read_next_8_new = read_next_8_old | (read_fire & (araddr == 6'h02) & ~overflow_seen_n);

endmodule
