Worst paths of the clean run
============================

The worst path of each path group, clock and mode from the sign-off's timing reports of the
clean run of 63d3d19 (``build/signoff/upa/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``),
as slack in ns, startpoint and endpoint. Setup is listed at the slow corner only, where it
binds; hold at both. The group ``path`` holds the bounded port-to-register and crossing paths,
and ``asynchronous`` the recovery and removal checks.

::

    func   slow_1p08V_125C  setup  asynchronous     0.699  u_cdc/u_core_reset/stage2$_DFF_PN0_ -> u_tracker/gen_offset[20].value[4]$_DFF_PN0_
    func   slow_1p08V_125C  setup  clk              0.115  u_modem_acc/u_table_ram/gen_512x32.u_macro -> u_modem_acc/table_read_data[3]$_DFF_P_
    func   slow_1p08V_125C  setup  hclk             4.751  u_cdc/u_request_fifo/storage[1][21]$_DFFE_PP_ -> scan_out_9
    func   slow_1p08V_125C  setup  path             3.560  u_cdc/u_request_fifo/storage[1][1]$_DFFE_PP_ -> u_regs/access_data[1]$_DFFE_PP_
    func   slow_1p08V_125C  hold   asynchronous     1.234  u_cdc/u_core_link_reset/q$_DFF_PN0_ -> u_cdc/u_frame_acknowledge_sync/stage1$_DFF_PN0_
    func   slow_1p08V_125C  hold   clk              0.189  u_frontend/in_i[9]$_DFF_P_ -> u_frontend/u_window_ram/gen_256x64.u_macro
    func   slow_1p08V_125C  hold   hclk             0.379  u_cdc/u_request_fifo/storage[0][34]$_DFFE_PP_ -> u_cdc/u_request_fifo/storage[1][35]$_DFFE_PP_
    func   fast_1p32V_m40C  hold   asynchronous     0.450  u_cdc/u_core_reset/stage2$_DFF_PN0_ -> u_fft/u_twiddle9/out_start$_DFF_PN0_
    func   fast_1p32V_m40C  hold   clk              0.051  u_frontend/u_window/folded[6]$_DFF_P_ -> u_fft/u_stage1/gen_delay.u_delay_ram/gen_512x64.u_macro
    func   fast_1p32V_m40C  hold   hclk             0.112  ahb_hwrite -> u_ahb/enable_write$_DFF_PN0_
    shift  slow_1p08V_125C  setup  clk              5.333  smp_valid -> u_frontend/in_slot$_DFF_PN0_
    shift  slow_1p08V_125C  setup  hclk             1.789  ahb_haddr[13] -> u_ahb/ahb_hrdata[1]$_DFFE_PP_
    shift  slow_1p08V_125C  setup  path             0.950  rst_n -> u_tracker/gen_offset[20].value[4]$_DFF_PN0_
    shift  slow_1p08V_125C  hold   clk              0.317  u_fft/u_stage5/gen_delay.line_im[653]$_DFF_P_ -> u_fft/u_stage5/gen_delay.line_im[666]$_DFF_P_
    shift  slow_1p08V_125C  hold   hclk             0.380  u_cdc/u_request_fifo/storage[0][34]$_DFFE_PP_ -> u_cdc/u_request_fifo/storage[1][35]$_DFFE_PP_
    shift  fast_1p32V_m40C  hold   clk              0.087  u_fft/u_stage5/gen_delay.line_re[16]$_DFF_P_ -> u_fft/u_stage5/gen_delay.line_re[468]$_DFF_P_
    shift  fast_1p32V_m40C  hold   hclk             0.112  ahb_hwrite -> u_ahb/enable_write$_DFF_PN0_

Every group is met. The worst ``clk`` setup path is the modem table's read into its capture
register, with no logic between them. The asynchronous recovery into the tracker's offset
registers has 0.699 ns, against 3.934 ns in the clean run of 3319134: the reset reaches those
registers through nine ``sg13g2_buf_1`` in series, each with a fanout of six to eight, which
the placement repair built. The same tree gives the 0.950 ns of the shift mode's ``path`` group
(``rst_n`` to the same registers). Both are met and were not changed.
