# ============================================================================
# change_boundary.tsv  Nets and pins of the release 1.2 change
# ============================================================================
# input     cone port             net of the 1.1 database   its driver
input       ctl_reset             _10158_                   _41593_/Y
input       control_write         _40922_                   _71803_/Y
input       write_data_2          net25                     input25/Y
input       status_write          _40919_                   _71800_/Y
input       write_data_7          net30                     input30/Y
input       core_reset            net1723                   rebuffer1723/Y
input       done_request_n        _09559_                   u_pass.done_request$_SDFFE_PP0P_/QN
input       done_ack              _40913_                   _71794_/Y
input       start_request_n       _09526_                   u_control.start_request$_SDFF_PP0_/QN
input       start_ack             _40872_                   _71753_/Y
input       start_accepted        _41027_                   _71907_/Y
input       start_ignored_n       _09525_                   u_control.start_ignored$_SDFFE_PP0P_/QN
input       irq_old               net1147                   _41610_/Y
input       read_word_high        r11__11109_               r11__43744_/Y
input       read_word_low         r11__11116_               r11__43751_/Y
input       read_word_not_status  r11__11111_               r11__43746_/Y
input       read_value_2_old      r11__11137_               r11__43769_/Y
input       read_value_7_old      r11__11166_               r11__43793_/Y
# cut       cone port             existing input pin that the port drives instead
cut         irq_new               output1147/A
cut         read_value_2_new      r11__43770_/C2
cut         read_value_7_new      r11__43794_/B2
# register  RTL register          D from                    QN to
register    u_control.pass_open         pass_open_next         pass_open_n
register    u_control.aborted           aborted_next           aborted_n
register    u_control.error_irq_enable  error_irq_enable_next  error_irq_enable_n
