# ============================================================================
# change_boundary.tsv  Nets, pins and spares of the release 4.1 change
# ============================================================================
# Every object is named by the RTL or a port, never by a net that synthesis
# numbers. A register gives its QN net, a port the net of its port buffer, a
# bare port its own net, an output the input pin of its port buffer and a d
# the D pin of a register.
# input     cone port              kind       object
input       row_pin                bare       drain_req_row[7]
input       request_valid_n        register   u_drain.request_valid
input       ctl_reset_n            register   u_clock_reset.ctl_reset
input       write_ready_n          register   u_control.write_ready
input       read_response_n        register   u_control.read_response
input       error_irq_enable_n     register   u_control.error_irq_enable
input       awvalid                port       axi_awvalid
input       wvalid                 port       axi_wvalid
input       arvalid                port       axi_arvalid
input       awaddr[2]              port       axi_awaddr[2]
input       awaddr[3]              port       axi_awaddr[3]
input       awaddr[4]              port       axi_awaddr[4]
input       awaddr[5]              port       axi_awaddr[5]
input       awaddr[6]              port       axi_awaddr[6]
input       awaddr[7]              port       axi_awaddr[7]
input       araddr[2]              port       axi_araddr[2]
input       araddr[3]              port       axi_araddr[3]
input       araddr[4]              port       axi_araddr[4]
input       araddr[5]              port       axi_araddr[5]
input       araddr[6]              port       axi_araddr[6]
input       araddr[7]              port       axi_araddr[7]
input       wstrb_1                port       axi_wstrb[1]
input       wdata_8                port       axi_wdata[8]
input       irq_old                output     irq
input       read_next_8_old        d          u_control.read_data[8]
# cut       cone port              kind       object that the port drives instead
cut         irq_new                output     irq
cut         read_next_8_new        d          u_control.read_data[8]
# register  RTL register                        domain   D from                QN to              island
register    u_drain.g_row_error.row_high        clk      row_high_next         row_high_n         spare_01
register    u_drain.g_row_error.row_error_now   clk      row_error_now_next    row_error_now_n    spare_01
register    u_drain.g_row_error.row_error_held  clk      row_error_held_next   row_error_held_n   spare_07
register    u_control.row_error                 clk_ctl  row_error_next        row_error_n
# The port buffer, hold delay and the capture flop sit in the island by the
# pin, whose leaf clocks the drain's row registers, and the repeater halfway
# to the control islands.
# place     cone instance          island
place       u_port                 spare_01
place       u_delay_0              spare_01
place       u_delay_1              spare_01
place       u_delay_2              spare_01
place       u_delay_3              spare_00
place       u_repeater             spare_13
