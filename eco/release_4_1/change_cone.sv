// ============================================================================
// change_cone.sv
// Release 4.1 row error logic between existing nets
// ============================================================================

// Each input is a net of the release 4.0 database in the polarity that it
// has there: the bare row pin, a buffered AXI input, the QN output of a
// register, or the net that a cut pin takes now. The port buffer, the hold
// delay and the repeater are instances, so that the layout stage can give
// each its island.
module change_cone (
  input  logic       row_pin,
  input  logic       request_valid_n,
  input  logic       row_high_n,
  input  logic       row_error_now_n,
  input  logic       row_error_held_n,
  input  logic       row_error_n,
  input  logic       ctl_reset_n,
  input  logic       write_ready_n,
  input  logic       read_response_n,
  input  logic       error_irq_enable_n,
  input  logic       awvalid,
  input  logic       wvalid,
  input  logic       arvalid,
  input  logic [7:2] awaddr,
  input  logic [7:2] araddr,
  input  logic       wstrb_1,
  input  logic       wdata_8,
  input  logic       irq_old,
  input  logic       read_next_8_old,
  output logic       row_high_next,
  output logic       row_error_now_next,
  output logic       row_error_held_next,
  output logic       row_error_next,
  output logic       irq_new,
  output logic       read_next_8_new
);

  logic row_port;
  logic row_delay_0;
  logic row_delay_1;
  logic row_delay_2;
  logic request_south;
  logic request_north;
  logic write_fire;
  logic row_error_clear;
  logic read_fire;

  // Port buffer and hold delay of drain_req_row[7]
  BUFx4_ASAP7_75t_L u_port (.A(row_pin), .Y(row_port));
  BUFx2_ASAP7_75t_R u_delay_0 (.A(row_port), .Y(row_delay_0));
  INVx1_ASAP7_75t_L u_delay_1 (.A(row_delay_0), .Y(row_delay_1));
  INVx1_ASAP7_75t_L u_delay_2 (.A(row_delay_1), .Y(row_delay_2));
  BUFx2_ASAP7_75t_R u_delay_3 (.A(row_delay_2), .Y(row_high_next));

  // Core flags of a request past the banks
  assign row_error_now_next  = ~request_valid_n & ~row_high_n;
  assign row_error_held_next = ~row_error_now_n;
  assign request_south       = ~row_error_now_n | ~row_error_held_n;

  // Repeater on the way to the control registers
  BUFx4_ASAP7_75t_L u_repeater (.A(request_south), .Y(request_north));

  // STATUS bit 8, set over a byte-1 clear
  assign write_fire      = awvalid & wvalid & ~write_ready_n & ctl_reset_n;
  assign row_error_clear = write_fire & wstrb_1 & (awaddr == 6'h02) & wdata_8;
  assign row_error_next  = ctl_reset_n & (request_north | (~row_error_n & ~row_error_clear));

  // Error interrupt term
  assign irq_new = irq_old | (~row_error_n & ~error_irq_enable_n & ctl_reset_n);

  // Read data term
  assign read_fire       = arvalid & read_response_n & ctl_reset_n;
  assign read_next_8_new = read_next_8_old | (read_fire & (araddr == 6'h02) & ~row_error_n);

endmodule
