# ============================================================================
# change_boundary.tsv  Nets and pins of the rehearsal change
# ============================================================================
# Every object is named by the control RTL or a port, never by a net that
# synthesis numbers, so the boundary holds on any database of the same
# control RTL.
# A register gives its QN net, a port the net of its port buffer, an output
# the input pin of its port buffer and a d the D pin of a register.
# input     cone port              kind       object
input       ctl_reset_n            register   u_clock_reset.ctl_reset
input       write_ready_n          register   u_control.write_ready
input       read_response_n        register   u_control.read_response
input       overflow_status_n      register   u_control.overflow_status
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
input       wstrb_0                port       axi_wstrb[0]
input       wdata_3                port       axi_wdata[3]
input       wdata_8                port       axi_wdata[8]
input       irq_old                output     irq
input       read_next_3_old        d          u_control.read_data[3]
input       read_next_8_old        d          u_control.read_data[8]
# cut       cone port              kind       object that the port drives instead
cut         irq_new                output     irq
cut         read_next_3_new        d          u_control.read_data[3]
cut         read_next_8_new        d          u_control.read_data[8]
# register  RTL register                   D from                     QN to
register    u_control.overflow_last        overflow_last_next         overflow_last_n
register    u_control.overflow_seen        overflow_seen_next         overflow_seen_n
register    u_control.overflow_irq_enable  overflow_irq_enable_next   overflow_irq_enable_n
