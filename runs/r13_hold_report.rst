Hold repair before release 1.2 (r13)
====================================

This is ``make hold-report HOLD_REPORT_DB=final`` (``flow/hold_report.tcl``)
on the final database and SPEF of run r13, the signed-off layout of release
1.1 (commit ``9dc3701``), with ``HOLD_REPORT_MARGIN=10``, the hold margin that
layout was built with. The report times hold at FF in the functional mode
only; the slow corner and the shift mode were not measured by it.

r13's flow stitched the chains by location after the first global placement,
before the clock tree existed. Of the 20,095 links from one flop to the
next, 6,819 joined flops on one leaf net and 11,504 joined flops whose clock
paths part two to eight nets above the leaves; 8,115 of the latter carried
hold buffers (9,389 buffers). The worst SI checks had no buffer: where the
clock paths part near the root, the 5% derate on the unshared part costs
about 14 ps, against about 3 ps where they part at a leaf.

.. code-block:: text

   Hold repair report for felloe_eq

   database build/felloe_eq/final.odb
   parasitics SPEF build/felloe_eq/final.spef
   corner fast, mode func, min delay (hold) checks
   derates early 0.95, late 1.05 (from the constraints)
   repair margin hold_margin = 10 ps (from HOLD_REPORT_MARGIN), taken off the sampled slacks
   objects: 114204 cells (no taps or fill), 16005 hold buffers, 20111 scan flops, 8 plain flops, 93 clock gates, 1505 clock tree buffers, 16 macros
   fast hold endpoints timed: 41794

   Hold buffers
     16005 hold buffers in 10147 chains, 17 of them branch
     chain length (buffers): 1:7493, 2:1394, 3:510, 4:295, 5:165, 6+:290
     by end pin: a chain reaching several kinds counts under each (202 chains do), and 378 chains reach some end only through a plain buffer or inverter
       kind          chains  buffers   chains direct   buffers direct
       scan_SI         8152     9442            8133             9356
       flop_D          1192     2614             941             2017
       other_input      894     3967             666             3417
       macro_input      231      659             215              632
       output_port       20       20               0                0
     by master:
       BUFx12f_ASAP7_75t_R       1
       BUFx2_ASAP7_75t_R     12176
       BUFx3_ASAP7_75t_R        24
       BUFx4_ASAP7_75t_R      3795
       BUFx6f_ASAP7_75t_R        9

   Scan connections
     20111 scan inputs: 16 from a scan_in port (22 hold buffers), 20095 from a flop
     class            connections  with hold  hold buffers  other repeaters  SI slack mean  SI slack min (ps, fast)
     a_same_leaf             6819          1             5              838           29.6          13.3
     b_one_level_up          1772         23            26              373           28.2          10.8
     c_higher_branch        11504       8115          9389             2450           26.0          11.4
     d_other_clock              0          0             0                0              -             -
     common clock net depth from the leaves in class c: 2:269, 3:542, 4:5187, 5:33, 6:2573, 7:2698, 8:202
     class c connections whose nearest clock gate is shared: 278

   Hold check terms at the fast corner (ps)
     ocv_first_order is the unshared clock delays times the derate share, ocv_measured the change in capture less launch latency less CRPR when the plain derates are set to 1.0
     group     endpoint                                              launch capture    c2q holdbuf   rest    lib   unc   crpr   ocv1   ocvm  slack s-marg
     worst_SI  u_passthru.east_data[143]$_DFF_P_/SI                   156.9   183.9   31.9    0.0    0.1    6.7   8.0   20.5    2.6    2.6   10.8    0.8
     worst_SI  u_passthru.east_data[198]$_DFF_P_/SI                   156.9   183.3   31.6    0.0    0.1    6.7   8.0   20.5    2.6    2.6   11.2    1.2
     worst_SI  u_ctx.g_add[2].g_coef.coefficients[79]$_DFF_P_/SI      159.7   182.8   41.5    0.0    0.3    3.2   8.0    4.0   14.0   14.0   11.4    1.4
     worst_SI  u_ctx.g_copy[0].context_word[498]$_DFF_P_/SI           159.5   182.6   43.1    0.0    0.4    4.8   8.0    4.0   14.0   14.0   11.5    1.5
     worst_SI  u_ctx.g_add[2].g_coef.coefficients[63]$_DFF_P_/SI      158.6   183.3   43.3    0.0    0.1    3.1   8.0    4.0   14.0   14.0   11.7    1.7
     worst_SI  u_passthru.east_data[166]$_DFF_P_/SI                   156.7   183.2   32.4    0.0    0.1    6.7   8.0   20.5    2.6    2.6   11.8    1.8
     worst_SI  u_passthru.east_data[63]$_DFF_P_/SI                    158.0   183.8   31.8    0.0    0.1    6.6   8.0   20.5    2.7    2.7   12.0    2.0
     worst_SI  u_passthru.east_data[174]$_DFF_P_/SI                   157.2   181.5   30.1    0.0    0.1    6.3   8.0   20.5    2.5    2.5   12.1    2.1
     worst_SI  u_passthru.east_data[163]$_DFF_P_/SI                   156.7   182.8   32.3    0.0    0.1    6.7   8.0   20.5    2.6    2.6   12.1    2.1
     worst_SI  g_lane[1].u_lane.up_t_right0[0][0]$_DFFE_PP_/SI        159.6   185.7   30.5    0.0    0.2    6.0   8.0   21.8    2.5    2.5   12.4    2.4
     worst_SI  u_passthru.east_data[241]$_DFF_P_/SI                   159.0   183.4   30.5    0.0    0.1    6.2   8.0   20.5    2.6    2.6   12.4    2.4
     worst_SI  u_passthru.east_data[118]$_DFF_P_/SI                   157.5   182.0   30.6    0.0    0.1    6.3   8.0   20.5    2.6    2.6   12.4    2.4
     worst_SI  u_passthru.east_data[245]$_DFF_P_/SI                   158.8   182.7   30.0    0.0    0.1    6.2   8.0   20.5    2.6    2.6   12.4    2.4
     worst_SI  u_passthru.east_data[214]$_DFF_P_/SI                   156.6   181.0   30.4    0.0    0.1    6.2   8.0   20.5    2.5    2.5   12.5    2.5
     worst_SI  u_passthru.east_data[185]$_DFF_P_/SI                   156.9   182.4   32.1    0.0    0.2    6.7   8.0   20.5    2.6    2.6   12.6    2.6
     worst_SI  u_ctx.reg_quarter[92]$_DFF_P_/SI                       159.0   186.4   36.3   15.7    0.0    8.1   8.0    4.0   14.2   14.2   12.6    2.6
     worst_SI  u_passthru.east_data[48]$_DFF_P_/SI                    157.8   183.2   31.8    0.0    0.1    6.3   8.0   20.5    2.6    2.6   12.7    2.7
     worst_SI  u_passthru.east_data[57]$_DFF_P_/SI                    157.6   182.3   31.0    0.0    0.2    6.3   8.0   20.5    2.6    2.6   12.7    2.7
     worst_SI  g_lane[5].u_lane.up_tail[1]$_SDFF_PP0_/SI              158.3   182.9   30.4    0.0    0.1    7.6   8.0   22.4    2.2    2.2   12.8    2.8
     worst_SI  u_passthru.east_data[165]$_DFF_P_/SI                   157.1   181.4   30.8    0.0    0.1    6.3   8.0   20.5    2.5    2.5   12.8    2.8
     worst_D   u_apb.in_wdata[7]$_DFF_P_/D                             43.9    51.6    0.0   23.0    9.1    4.2   8.0    0.0    4.8    4.8   12.3    2.3
     worst_D   u_apb.in_wdata[16]$_DFF_P_/D                            43.9    51.3    0.0   22.7    9.3    4.1   8.0    0.0    4.8    4.8   12.5    2.5
     worst_D   u_apb.in_wdata[18]$_DFF_P_/D                            43.9    51.1    0.0   22.8    9.1    4.1   8.0    0.0    4.7    4.7   12.6    2.6
     worst_D   u_apb.in_wdata[23]$_DFF_P_/D                            43.9    51.3    0.0   22.9    9.2    4.1   8.0    0.0    4.8    4.8   12.7    2.7
     worst_D   u_apb.in_wdata[26]$_DFF_P_/D                            43.9    51.4    0.0   23.0    9.3    4.1   8.0    0.0    4.8    4.8   12.7    2.7
     worst_D   u_apb.in_wdata[30]$_DFF_P_/D                            43.9    51.1    0.0   22.7    9.3    4.0   8.0    0.0    4.7    4.7   12.8    2.8
     worst_D   u_apb.in_wdata[25]$_DFF_P_/D                            43.9    51.2    0.0   22.9    9.2    3.9   8.0    0.0    4.7    4.7   12.9    2.9
     worst_D   u_apb.in_wdata[22]$_DFF_P_/D                            43.9    51.3    0.0   23.1    9.3    4.0   8.0    0.0    4.8    4.8   12.9    2.9
     worst_D   u_apb.in_wdata[13]$_DFF_P_/D                            43.9    51.5    0.0   23.4    9.2    4.1   8.0    0.0    4.8    4.8   13.0    3.0
     worst_D   u_apb.in_wdata[29]$_DFF_P_/D                            43.9    50.8    0.0   22.6    9.4    4.1   8.0    0.0    4.7    4.7   13.0    3.0
     worst_D   u_apb.in_word[9]$_DFF_P_/D                              43.9    51.3    0.0   22.8    9.4    3.8   8.0    0.0    4.8    4.8   13.0    3.0
     worst_D   u_apb.in_word[1]$_DFF_P_/D                              43.9    51.4    0.0   23.0    9.5    3.9   8.0    0.0    4.8    4.8   13.1    3.1
     worst_D   u_apb.in_word[7]$_DFF_P_/D                              43.9    51.4    0.0   22.9    9.6    3.8   8.0    0.0    4.8    4.8   13.1    3.1
     worst_D   u_apb.in_wdata[20]$_DFF_P_/D                            43.9    51.0    0.0   22.9    9.4    4.0   8.0    0.0    4.7    4.7   13.2    3.2
     worst_D   u_apb.in_wdata[27]$_DFF_P_/D                            43.9    51.1    0.0   23.1    9.3    4.0   8.0    0.0    4.7    4.7   13.2    3.2
     worst_D   u_apb.in_wdata[15]$_DFF_P_/D                            43.9    50.7    0.0   22.8    9.3    4.0   8.0    0.0    4.7    4.7   13.3    3.3
     worst_D   u_apb.in_wdata[8]$_DFF_P_/D                             43.9    51.2    0.0   23.1    9.7    4.0   8.0    0.0    4.7    4.7   13.3    3.3
     worst_D   u_apb.in_wdata[6]$_DFF_P_/D                             43.9    51.0    0.0   22.7    9.2    3.6   8.0    0.0    4.7    4.7   13.3    3.3
     worst_D   u_apb.in_wdata[31]$_DFF_P_/D                            43.9    50.8    0.0   22.8    9.4    3.9   8.0    0.0    4.7    4.7   13.4    3.4
     worst_D   u_apb.in_wdata[19]$_DFF_P_/D                            43.9    51.2    0.0   23.4    9.3    4.0   8.0    0.0    4.8    4.8   13.4    3.4
     random_SI u_egress.transport_beat[24]$_DFF_P_/SI                 156.9   186.1   37.7   32.8    0.0    7.5   8.0    6.5   12.1   12.1   32.3   22.3
     random_SI u_slot_ctrl.up_state[33]$_DFF_P_/SI                    155.7   183.6   35.9   31.5    0.0    8.7   8.0    7.4   11.3   11.3   30.2   20.2
     random_SI ...e.g_group[2].g_plane[2].plane_bits[17]$_DFF_P_/SI   156.1   182.7   37.4   15.4    0.0    7.2   8.0   13.8    6.8    6.9   24.8   14.8
     random_SI ...e.g_group[1].g_plane[4].plane_bits[21]$_DFF_P_/SI   158.5   186.8   36.2   19.8    0.0    7.0   8.0    7.8   11.4   11.4   20.5   10.5
     random_SI ...e.g_group[0].g_plane[1].plane_bits[50]$_DFF_P_/SI   156.3   185.6   38.1   20.1    0.0    7.9   8.0    7.8   11.2   11.2   20.9   10.9
     random_SI u_egress.g_entry[14].entry_beat[43]$_DFF_P_/SI         158.0   182.9   35.7   19.6    0.0    7.6   8.0    6.5   12.0   12.0   21.4   11.4
     random_SI u_slot_ctrl.up_word254[32]$_DFF_P_/SI                  158.8   185.8   43.1   17.7    0.0    8.3   8.0    7.8   11.4   11.4   25.3   15.3
     random_SI ....g_group[0].g_plane[0].plane_bits[116]$_DFF_P_/SI   159.9   187.8   37.5   15.6    0.0    7.5   8.0   12.2    8.3    8.3   22.0   12.0
     random_SI g_lane[8].u_lane.u1_dec[0]$_DFF_P_/SI                  157.6   182.1   50.2   20.8    0.0    8.2   8.0    4.0   13.9   13.9   34.4   24.4
     random_SI ...e.g_group[2].g_plane[4].plane_bits[12]$_DFF_P_/SI   160.7   184.8   37.4   15.7    0.0    7.3   8.0    7.8   11.4   11.4   21.7   11.7
     random_SI u_reduce.accumulator[3][9]$_DFFE_PP_/SI                158.7   184.0   39.0   21.3    0.0    8.7   8.0    7.4   11.5   11.5   25.7   15.7
     random_SI u_slot_ctrl.g_held[2].word254[25]$_DFF_P_/SI           160.2   187.9   35.4   14.8    0.0    7.3   8.0   17.2    5.6    5.6   24.6   14.6
     random_SI u_ctx.held_c[293]$_DFF_P_/SI                           159.6   184.8   38.2   15.5    0.0    7.8   8.0    7.4   11.6   11.6   20.2   10.2
     random_SI u_egress.g_entry[9].entry_beat[14]$_DFF_P_/SI          157.9   185.5   35.5   31.4    0.0    7.8   8.0    6.5   12.1   12.1   30.0   20.0
     random_SI ...e.g_group[1].g_plane[0].plane_bits[24]$_DFF_P_/SI   159.6   181.6   35.8   15.0    0.0    8.6   8.0    7.8   11.2   11.2   20.2   10.2
     random_SI u_reduce.accumulator[12][1]$_DFFE_PP_/SI               158.9   184.1   38.3   20.8    0.0    8.7   8.0    7.4   11.5   11.5   24.5   14.5
     random_SI g_lane[4].u_lane.v1_code[3]$_DFFE_PP_/SI               156.8   184.2   39.0   21.3    0.0    7.8   8.0    6.5   12.0   12.0   23.7   13.7
     random_SI ....g_group[2].g_plane[4].plane_bits[110]$_DFF_P_/SI   158.8   184.5   37.5   15.9    0.0    7.3   8.0   12.2    8.1    8.1   24.7   14.7
     random_SI ...e.g_group[0].g_plane[3].plane_bits[58]$_DFF_P_/SI   158.9   185.8   38.0   16.2    0.0    7.3   8.0    7.8   11.4   11.4   19.8    9.8
     random_SI u_ctx.g_copy[3].context_word[439]$_DFF_P_/SI           160.3   183.8   35.3   26.5    0.0    7.3   8.0    4.0   14.1   14.1   26.9   16.9
     means by group:
     worst_SI  mean of 20                                             157.9   183.0   33.1    0.8    0.1    6.2   8.0   17.4    4.9    4.9   12.2    2.2
     worst_D   mean of 20                                              43.9    51.2    0.0   22.9    9.3    4.0   8.0    0.0    4.7    4.7   13.0    3.0
     random_SI mean of 20                                             158.4   184.7   38.1   20.4    0.0    7.8   8.0    8.3   10.9   10.9   24.7   14.7

   Notes: a path launched from a port has no clock-to-Q, and its launch latency is the clock arrival of the input delay's reference. Such a path gets no CRPR, so both of its clock paths count as unshared. Hold buffer delays include the wire into each buffer.
   Not measured: the slow corner and the shift mode, hold at macro, clock gate and port pins beyond the endpoint count, and the wire and cell parts of each delay apart.
   Run time 15 s

   Files: hold_chains.csv (one row per chain), scan_connections.csv (one row per scan input), hold_terms.csv (the sampled hold checks).
