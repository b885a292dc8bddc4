Worst paths of the clean run
============================

The worst path of each path group, clock and mode from the sign-off's timing reports of the
clean run of 3319134 (``build/signoff/upa/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``),
as slack in ns, startpoint and endpoint. Setup is listed at the slow corner only, where it
binds; hold at both. The group ``path`` holds the bounded port-to-register and crossing paths,
and ``asynchronous`` the recovery and removal checks.

::

    func   slow_1p08V_125C  setup  asynchronous     3.934  u_cdc/u_core_reset/stage2$_DFF_PN0_ -> u_tracker/gen_offset[49].value[11]$_DFF_PN0_
    func   slow_1p08V_125C  setup  clk             -0.312  u_tracker/slope_sum[2]$_DFF_P_ -> u_tracker/gen_offset[27].value[5]$_DFF_PN0_
    func   slow_1p08V_125C  setup  hclk             4.224  u_ahb/held_valid$_DFF_PN0_ -> scan_out_9
    func   slow_1p08V_125C  setup  path             4.408  u_cdc/u_request_fifo/storage[1][20]$_DFFE_PP_ -> u_regs/access_data[20]$_DFFE_PP_
    func   slow_1p08V_125C  hold   asynchronous     0.925  u_cdc/u_fabric_link_reset/q$_DFF_PN0_ -> u_cdc/u_frame_request_sync/q$_DFF_PN0_
    func   slow_1p08V_125C  hold   clk              0.200  u_frontend/in_i[5]$_DFF_P_ -> u_frontend/u_window_ram/gen_256x64.u_macro
    func   slow_1p08V_125C  hold   hclk             0.459  u_cdc/u_request_fifo/storage[0][24]$_DFFE_PP_ -> u_cdc/u_request_fifo/storage[0][34]$_DFFE_PP_
    func   fast_1p32V_m40C  hold   asynchronous     0.326  u_cdc/u_fabric_link_reset/q$_DFF_PN0_ -> u_cdc/u_frame_request_sync/q$_DFF_PN0_
    func   fast_1p32V_m40C  hold   clk              0.058  u_frontend/u_window/folded[8]$_DFF_P_ -> u_fft/u_stage1/gen_delay.u_delay_ram/gen_512x64.u_macro
    func   fast_1p32V_m40C  hold   hclk             0.131  ahb_hwdata[17] -> u_cdc/u_request_fifo/storage[0][17]$_DFFE_PP_
    shift  slow_1p08V_125C  setup  clk              5.572  smp_valid -> u_frontend/in_slot$_DFF_PN0_
    shift  slow_1p08V_125C  setup  hclk             2.292  ahb_haddr[3] -> u_ahb/ahb_hrdata[8]$_DFFE_PP_
    shift  slow_1p08V_125C  setup  path             3.401  rst_n -> u_tracker/gen_offset[55].value[6]$_DFF_PN0_
    shift  slow_1p08V_125C  hold   clk              0.328  u_fft/u_stage5/gen_delay.line_re[42]$_DFF_P_ -> u_fft/u_stage5/gen_delay.line_re[55]$_DFF_P_
    shift  slow_1p08V_125C  hold   hclk             0.459  u_cdc/u_request_fifo/storage[0][24]$_DFFE_PP_ -> u_cdc/u_request_fifo/storage[0][34]$_DFFE_PP_
    shift  fast_1p32V_m40C  hold   clk              0.091  u_fft/u_stage5/gen_delay.line_re[42]$_DFF_P_ -> u_fft/u_stage5/gen_delay.line_re[55]$_DFF_P_
    shift  fast_1p32V_m40C  hold   hclk             0.131  ahb_hwdata[17] -> u_cdc/u_request_fifo/storage[0][17]$_DFFE_PP_

The one failing group is ``clk`` setup in func mode, the tracker's offset step rule
(Clean run of 3319134).
