r3: worst routed paths
======================

Worst ``core_clk`` setup and hold path at each corner in the ``func`` mode, on the routed database of run r3
before the repair stage (``r3a`` in the run table), as the whole sign-off run of that database reported them
(excerpts of its timing reports: extracted parasitics, 5% derates, 10% on the memories). Times in ns.

Worst setup path of core_clk at SS (-16.1 ps)
---------------------------------------------

::

    Startpoint: u_miss/walkers/context_data[0]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_miss/pending/wake[19]$_SDFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   13.2526    0.0508    0.0277    0.0277 ^ core_clk (in)
         2   16.7597    0.0216    0.0333    0.0610 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         2   14.0798    0.0183    0.0267    0.0877 ^ clkbuf_1_0_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   14.6415    0.0190    0.0300    0.1177 ^ clkbuf_2_0_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   12.0944    0.0168    0.0287    0.1463 ^ clkbuf_3_1_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         4   14.1397    0.0176    0.0296    0.1759 ^ clkbuf_4_2__f_core_clk/Y (BUFx24_ASAP7_75t_SL)
         4   16.2815    0.0190    0.0275    0.2034 ^ delaybuf_105_core_clk/Y (BUFx24_ASAP7_75t_SL)
         3   15.2944    0.0184    0.0272    0.2305 ^ delaybuf_104_core_clk/Y (BUFx24_ASAP7_75t_SL)
         4   10.9189    0.0153    0.0273    0.2578 ^ clkbuf_leaf_24_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         9    7.2344    0.0243    0.0273    0.2851 ^ u_miss/walkers/_8342_/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0244    0.0007    0.2857 ^ u_miss/walkers/context_data[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.2557    0.0291    0.0658    0.3515 ^ u_miss/walkers/context_data[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1   18.9781    0.1257    0.0664    0.4179 ^ u_miss/walkers/place5574/Y (BUFx2_ASAP7_75t_L)
         1    0.6777    0.0330    0.0473    0.4652 v u_miss/walkers/_7631_/Y (INVx1_ASAP7_75t_R)
        16   26.6712    0.0601    0.0468    0.5119 v u_miss/walkers/place4469/Y (BUFx5_ASAP7_75t_L)
         2    1.0417    0.0416    0.0658    0.5777 ^ u_miss/walkers/g_walker[2].walker_unit/_1540_/Y (INVx1_ASAP7_75t_R)
         1   15.3370    0.1027    0.0610    0.6387 ^ u_miss/walkers/g_walker[2].walker_unit/place4153/Y (BUFx2_ASAP7_75t_L)
         2   18.2230    0.2006    0.1167    0.7554 ^ u_miss/walkers/g_walker[2].walker_unit/_1541_/Y (AO221x1_ASAP7_75t_SL)
         2    2.2788    0.0376    0.0452    0.8006 ^ u_miss/walkers/g_walker[2].walker_unit/_1806_/Y (AO32x1_ASAP7_75t_SL)
        16   27.2387    0.0399    0.0348    0.8354 ^ u_miss/place3665/Y (BUFx10_ASAP7_75t_L)
         4    3.0802    0.0603    0.0961    0.9316 v u_miss/pending/_15896_/Y (INVx1_ASAP7_75t_R)
         3    5.0317    0.0232    0.0399    0.9715 v u_miss/pending/place3398/Y (BUFx3_ASAP7_75t_L)
         1    1.0254    0.0229    0.0559    1.0274 v u_miss/pending/_15898_/Y (OA211x2_ASAP7_75t_R)
         1    1.1544    0.0253    0.0528    1.0802 v u_miss/pending/_15899_/Y (OR3x1_ASAP7_75t_R)
         1    3.1986    0.0576    0.0403    1.1206 ^ u_miss/pending/_15906_/Y (NAND2x1_ASAP7_75t_R)
         1    0.5865    0.0268    0.0709    1.1915 ^ u_miss/pending/_15907_/Y (AND5x1_ASAP7_75t_R)
                        0.0268    0.0000    1.1915 ^ u_miss/pending/wake[19]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                                            1.1915   data arrival time
    
                                  1.0000    1.0000   clock core_clk (rise edge)
                                  0.0000    1.0000   clock source latency
         2   12.1571    0.0471    0.0192    1.0192 ^ core_clk (in)
         1    4.5787    0.0153    0.0269    1.0461 ^ delaybuf_119_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    5.5569    0.0131    0.0228    1.0689 ^ delaybuf_120_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    1.9306    0.0111    0.0224    1.0913 ^ clkbuf_regs_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         2   20.2626    0.0192    0.0220    1.1133 ^ clkbuf_0_core_clk_regs/Y (BUFx24_ASAP7_75t_SL)
         2   12.2918    0.0164    0.0215    1.1348 ^ clkbuf_1_1_0_core_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
         2   10.1454    0.0147    0.0239    1.1587 ^ clkbuf_2_3_0_core_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        17   63.6532    0.0540    0.0319    1.1906 ^ clkbuf_3_6_0_core_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        30   17.7798    0.0228    0.0388    1.2294 ^ clkbuf_leaf_25_core_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
                        0.0233    0.0018    1.2312 ^ u_miss/pending/wake[19]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300    1.2012   clock uncertainty
                                  0.0000    1.2012   clock reconvergence pessimism
                                 -0.0258    1.1754   library setup time
                                            1.1754   data required time
    -------------------------------------------------------------------------------------
                                            1.1754   data required time
                                           -1.1915   data arrival time
    -------------------------------------------------------------------------------------
                                           -0.0161   slack (VIOLATED)

Worst hold path of core_clk at SS (6.6 ps)
------------------------------------------

::

    Startpoint: u_req_in/cmp_request[24]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_key_cache/kr_request[24]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   12.1571    0.0471    0.0231    0.0231 ^ core_clk (in)
         2   15.5730    0.0207    0.0294    0.0526 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         2   12.8930    0.0172    0.0234    0.0760 ^ clkbuf_1_0_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   13.4547    0.0178    0.0261    0.1020 ^ clkbuf_2_0_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   10.9989    0.0157    0.0250    0.1270 ^ clkbuf_3_1_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         7   27.4850    0.0257    0.0289    0.1559 ^ clkbuf_4_3__f_core_clk/Y (BUFx24_ASAP7_75t_SL)
         2    7.8282    0.0132    0.0230    0.1788 ^ clkbuf_leaf_14_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         1    2.1511    0.0112    0.0205    0.1993 ^ delaybuf_91_core_clk/Y (BUFx24_ASAP7_75t_SL)
         3    5.9838    0.0132    0.0205    0.2198 ^ delaybuf_92_core_clk/Y (BUFx24_ASAP7_75t_SL)
         5    8.5970    0.0289    0.0240    0.2437 ^ u_req_in/_1209__clone_5/GCLK (ICGx4_ASAP7_75t_SL)
         9   11.0809    0.0167    0.0255    0.2692 ^ delaybuf_90_core_clk/Y (BUFx24_ASAP7_75t_SL)
                        0.0179    0.0021    0.2713 ^ u_req_in/cmp_request[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.0924    0.0278    0.0558    0.3271 v u_req_in/cmp_request[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                        0.0278    0.0001    0.3272 v u_key_cache/kr_request[24]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                            0.3272   data arrival time
    
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   13.2526    0.0508    0.0277    0.0277 ^ core_clk (in)
         2   16.7597    0.0216    0.0333    0.0610 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         2   14.0798    0.0183    0.0267    0.0877 ^ clkbuf_1_0_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   14.6415    0.0190    0.0300    0.1177 ^ clkbuf_2_0_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         2    7.9975    0.0135    0.0298    0.1475 ^ clkbuf_3_0_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         5   37.1560    0.0285    0.0297    0.1772 ^ clkbuf_4_1__f_core_clk/Y (BUFx24_ASAP7_75t_SL)
         4   15.3422    0.0208    0.0473    0.2244 ^ clkbuf_leaf_12_core_clk/Y (BUFx16f_ASAP7_75t_SL)
        14   34.2153    0.1019    0.0408    0.2652 ^ u_key_cache/_13472__clone_6/GCLK (ICGx4_ASAP7_75t_SL)
                        0.1466    0.0390    0.3043 ^ u_key_cache/kr_request[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0100    0.3143   clock uncertainty
                                 -0.0156    0.2986   clock reconvergence pessimism
                                  0.0219    0.3206   library hold time
                                            0.3206   data required time
    -------------------------------------------------------------------------------------
                                            0.3206   data required time
                                           -0.3272   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0066   slack (MET)

Worst setup path of core_clk at TT (164.0 ps)
---------------------------------------------

::

    Startpoint: u_core_port_reset/sync_stage2$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: out_valid (output port clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   13.6426    0.0349    0.0162    0.0162 ^ core_clk (in)
         1    5.3215    0.0117    0.0227    0.0389 ^ delaybuf_119_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    6.2996    0.0102    0.0207    0.0596 ^ delaybuf_120_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    2.6734    0.0088    0.0207    0.0803 ^ clkbuf_regs_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         2   21.8389    0.0140    0.0189    0.0992 ^ clkbuf_0_core_clk_regs/Y (BUFx24_ASAP7_75t_SL)
         2   13.8681    0.0124    0.0189    0.1181 ^ clkbuf_1_1_0_core_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
         2   11.7217    0.0114    0.0222    0.1403 ^ clkbuf_2_3_0_core_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        17   77.0521    0.0445    0.0289    0.1692 ^ clkbuf_3_6_0_core_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        31   28.6291    0.0231    0.0395    0.2087 ^ clkbuf_leaf_15_core_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
                        0.0274    0.0053    0.2140 ^ u_core_port_reset/sync_stage2$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
         1    1.0991    0.0189    0.0498    0.2638 ^ u_core_port_reset/sync_stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
         1    0.7044    0.0098    0.0057    0.2695 v u_core_port_reset/_7_/Y (NAND2x1_ASAP7_75t_SL)
         2   10.6574    0.0377    0.0221    0.2916 v u_core_port_reset/_8_/Y (OA21x2_ASAP7_75t_SL)
         1   22.2440    0.0557    0.0436    0.3352 v place5062/Y (BUFx3_ASAP7_75t_L)
         7   12.1065    0.0336    0.0625    0.3977 v place5061/Y (BUFx3_ASAP7_75t_L)
         1    5.7675    0.0235    0.0393    0.4370 v _14_/Y (AND2x2_ASAP7_75t_SL)
         1    5.1630    0.0232    0.0404    0.4774 v output6859/Y (BUFx2_ASAP7_75t_R)
                        0.0232    0.0005    0.4779 v out_valid (out)
                                            0.4779   data arrival time
    
                                  1.0000    1.0000   clock core_clk (rise edge)
                                  0.0000    1.0000   clock source latency
         2   13.6426    0.0349    0.0208    1.0208 ^ core_clk (in)
         2   17.1493    0.0159    0.0250    1.0458 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         2   13.3345    0.0118    0.0243    1.0701 ^ clkbuf_1_1_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   17.0909    0.0151    0.0259    1.0960 ^ clkbuf_2_3_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         2    7.9821    0.0100    0.0250    1.1209 ^ clkbuf_3_7_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         1    2.9790    0.0089    0.0184    1.1394 ^ delaybuf_8_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    3.1568    0.0089    0.0175    1.1568 ^ delaybuf_9_core_clk/Y (BUFx24_ASAP7_75t_SL)
         8   27.9614    0.0201    0.0210    1.1778 ^ clkbuf_4_14__f_core_clk/Y (BUFx24_ASAP7_75t_SL)
         4    9.6152    0.0107    0.0212    1.1990 ^ clkbuf_leaf_102_core_clk/Y (BUFx16f_ASAP7_75t_SL)
        12   11.1073    0.0234    0.0221    1.2211 ^ u_miss/key_wb/_2474__clone_3/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0235    0.0008    1.2219 ^ u_miss/key_wb/queue_word[1][38]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300    1.1919   clock uncertainty
                                  0.0000    1.1919   clock reconvergence pessimism
                                 -0.5500    0.6419   output external delay
                                            0.6419   data required time
    -------------------------------------------------------------------------------------
                                            0.6419   data required time
                                           -0.4779   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1640   slack (MET)

Worst hold path of core_clk at TT (-7.4 ps)
-------------------------------------------

::

    Startpoint: u_req_in/cmp_request[24]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_key_cache/kr_request[24]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   12.5744    0.0326    0.0175    0.0175 ^ core_clk (in)
         2   15.9689    0.0154    0.0222    0.0397 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         2   13.2889    0.0123    0.0186    0.0583 ^ clkbuf_1_0_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   13.8506    0.0130    0.0212    0.0795 ^ clkbuf_2_0_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   11.4162    0.0118    0.0203    0.0998 ^ clkbuf_3_1_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         7   29.0369    0.0202    0.0231    0.1229 ^ clkbuf_4_3__f_core_clk/Y (BUFx24_ASAP7_75t_SL)
         2    8.1778    0.0099    0.0184    0.1413 ^ clkbuf_leaf_14_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         1    2.3598    0.0086    0.0161    0.1575 ^ delaybuf_91_core_clk/Y (BUFx24_ASAP7_75t_SL)
         3    6.4067    0.0102    0.0161    0.1735 ^ delaybuf_92_core_clk/Y (BUFx24_ASAP7_75t_SL)
         5    8.9569    0.0207    0.0176    0.1911 ^ u_req_in/_1209__clone_5/GCLK (ICGx4_ASAP7_75t_SL)
         9   11.4213    0.0125    0.0194    0.2105 ^ delaybuf_90_core_clk/Y (BUFx24_ASAP7_75t_SL)
                        0.0142    0.0021    0.2126 ^ u_req_in/cmp_request[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.1765    0.0187    0.0388    0.2514 v u_req_in/cmp_request[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                        0.0187    0.0001    0.2515 v u_key_cache/kr_request[24]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                            0.2515   data arrival time
    
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   13.6426    0.0349    0.0208    0.0208 ^ core_clk (in)
         2   17.1493    0.0159    0.0250    0.0458 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         2   14.4694    0.0130    0.0212    0.0670 ^ clkbuf_1_0_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   15.0311    0.0137    0.0244    0.0914 ^ clkbuf_2_0_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         2    8.3875    0.0102    0.0248    0.1162 ^ clkbuf_3_0_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         5   38.8451    0.0208    0.0232    0.1394 ^ clkbuf_4_1__f_core_clk/Y (BUFx24_ASAP7_75t_SL)
         4   15.9737    0.0159    0.0406    0.1800 ^ clkbuf_leaf_12_core_clk/Y (BUFx16f_ASAP7_75t_SL)
        14   34.6370    0.0694    0.0254    0.2054 ^ u_key_cache/_13472__clone_6/GCLK (ICGx4_ASAP7_75t_SL)
                        0.1266    0.0391    0.2445 ^ u_key_cache/kr_request[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0100    0.2545   clock uncertainty
                                 -0.0119    0.2426   clock reconvergence pessimism
                                  0.0163    0.2589   library hold time
                                            0.2589   data required time
    -------------------------------------------------------------------------------------
                                            0.2589   data required time
                                           -0.2515   data arrival time
    -------------------------------------------------------------------------------------
                                           -0.0074   slack (VIOLATED)

Worst setup path of core_clk at FF (218.1 ps)
---------------------------------------------

::

    Startpoint: u_core_port_reset/sync_stage2$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: out_valid (output port clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   14.2391    0.0261    0.0126    0.0126 ^ core_clk (in)
         1    5.6197    0.0106    0.0183    0.0309 ^ delaybuf_119_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    6.5979    0.0094    0.0182    0.0491 ^ delaybuf_120_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    2.9716    0.0083    0.0184    0.0674 ^ clkbuf_regs_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         2   22.4314    0.0120    0.0161    0.0836 ^ clkbuf_0_core_clk_regs/Y (BUFx24_ASAP7_75t_SL)
         2   14.4606    0.0096    0.0162    0.0998 ^ clkbuf_1_1_0_core_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
         2   12.3142    0.0092    0.0196    0.1194 ^ clkbuf_2_3_0_core_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        17   82.0880    0.0348    0.0245    0.1439 ^ clkbuf_3_6_0_core_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        31   30.0866    0.0194    0.0353    0.1791 ^ clkbuf_leaf_15_core_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
                        0.0249    0.0054    0.1845 ^ u_core_port_reset/sync_stage2$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
         1    1.2104    0.0145    0.0379    0.2224 ^ u_core_port_reset/sync_stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
         1    0.7788    0.0083    0.0044    0.2268 v u_core_port_reset/_7_/Y (NAND2x1_ASAP7_75t_SL)
         2   10.7728    0.0296    0.0167    0.2435 v u_core_port_reset/_8_/Y (OA21x2_ASAP7_75t_SL)
         1   22.3135    0.0416    0.0339    0.2774 v place5062/Y (BUFx3_ASAP7_75t_L)
         7   12.5418    0.0263    0.0523    0.3297 v place5061/Y (BUFx3_ASAP7_75t_L)
         1    5.8100    0.0186    0.0334    0.3630 v _14_/Y (AND2x2_ASAP7_75t_SL)
         1    5.1630    0.0170    0.0306    0.3936 v output6859/Y (BUFx2_ASAP7_75t_R)
                        0.0171    0.0005    0.3941 v out_valid (out)
                                            0.3941   data arrival time
    
                                  1.0000    1.0000   clock core_clk (rise edge)
                                  0.0000    1.0000   clock source latency
         2   14.2391    0.0261    0.0174    1.0174 ^ core_clk (in)
         2   17.7418    0.0143    0.0206    1.0379 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         2   13.9269    0.0090    0.0216    1.0595 ^ clkbuf_1_1_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   17.6833    0.0118    0.0232    1.0827 ^ clkbuf_2_3_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         2    9.0705    0.0093    0.0231    1.1059 ^ clkbuf_3_6_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         5   30.2836    0.0145    0.0190    1.1248 ^ clkbuf_4_12__f_core_clk/Y (BUFx24_ASAP7_75t_SL)
         4   11.0744    0.0099    0.0216    1.1464 ^ clkbuf_leaf_94_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         1    3.1506    0.0077    0.0139    1.1603 ^ u_miss/walkers/g_walker[7].walker_unit/_2003_/GCLK (ICGx4_ASAP7_75t_SL)
         2    8.4268    0.0100    0.0156    1.1760 ^ clkbuf_0_u_miss/walkers/g_walker[7].walker_unit/_0998_/Y (BUFx24_ASAP7_75t_SL)
         4    4.1146    0.0086    0.0159    1.1919 ^ clkbuf_1_1__f_u_miss/walkers/g_walker[7].walker_unit/_0998_/Y (BUFx24_ASAP7_75t_SL)
                        0.0086    0.0003    1.1921 ^ u_miss/walkers/g_walker[7].walker_unit/cache_frame[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300    1.1621   clock uncertainty
                                  0.0000    1.1621   clock reconvergence pessimism
                                 -0.5500    0.6121   output external delay
                                            0.6121   data required time
    -------------------------------------------------------------------------------------
                                            0.6121   data required time
                                           -0.3941   data arrival time
    -------------------------------------------------------------------------------------
                                            0.2181   slack (MET)

Worst hold path of core_clk at FF (-18.4 ps)
--------------------------------------------

::

    Startpoint: u_key_cache/kwb_frame[7][10]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_key_cache/kwb_frame[5][10]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   13.1620    0.0244    0.0146    0.0146 ^ core_clk (in)
         2   16.5541    0.0138    0.0182    0.0328 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         2   12.7393    0.0088    0.0189    0.0517 ^ clkbuf_1_1_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   11.5488    0.0091    0.0198    0.0714 ^ clkbuf_2_2_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         2    7.3266    0.0082    0.0174    0.0888 ^ clkbuf_3_5_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         5   33.9896    0.0144    0.0168    0.1056 ^ clkbuf_4_11__f_core_clk/Y (BUFx24_ASAP7_75t_SL)
         4   12.9042    0.0118    0.0187    0.1243 ^ delaybuf_36_core_clk/Y (BUFx24_ASAP7_75t_SL)
         3   10.7169    0.0108    0.0156    0.1399 ^ delaybuf_35_core_clk/Y (BUFx24_ASAP7_75t_SL)
         4    9.6091    0.0087    0.0131    0.1530 ^ clkbuf_leaf_118_core_clk/Y (BUFx16f_ASAP7_75t_SL)
        10   11.3966    0.0186    0.0152    0.1682 ^ u_key_cache/_13461__clone_3/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0219    0.0038    0.1721 ^ u_key_cache/kwb_frame[7][10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         3    2.6226    0.0209    0.0349    0.2069 v u_key_cache/kwb_frame[7][10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    0.8457    0.0059    0.0167    0.2236 v hold9797/Y (BUFx2_ASAP7_75t_R)
                        0.0059    0.0001    0.2237 v u_key_cache/kwb_frame[5][10]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                            0.2237   data arrival time
    
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   14.2391    0.0261    0.0174    0.0174 ^ core_clk (in)
         2   17.7418    0.0143    0.0206    0.0379 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         2   13.9269    0.0090    0.0216    0.0595 ^ clkbuf_1_1_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   12.6811    0.0097    0.0231    0.0826 ^ clkbuf_2_2_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         1    7.7061    0.0100    0.0205    0.1031 ^ delaybuf_48_core_clk/Y (BUFx24_ASAP7_75t_SL)
         2   20.5588    0.0102    0.0161    0.1192 ^ clkbuf_3_4_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
         6   30.5904    0.0190    0.0355    0.1547 ^ clkbuf_4_9__f_core_clk/Y (BUFx24_ASAP7_75t_SL)
         4   22.2996    0.0144    0.0189    0.1736 ^ delaybuf_45_core_clk/Y (BUFx24_ASAP7_75t_SL)
         4   24.7087    0.0108    0.0232    0.1968 ^ clkbuf_leaf_119_core_clk/Y (BUFx16f_ASAP7_75t_SL)
        10   11.9892    0.0204    0.0387    0.2355 ^ u_key_cache/_13460__clone_3/GCLK (ICGx4_ASAP7_75t_SL)
                        0.0205    0.0009    0.2364 ^ u_key_cache/kwb_frame[5][10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0100    0.2464   clock uncertainty
                                 -0.0112    0.2352   clock reconvergence pessimism
                                  0.0069    0.2421   library hold time
                                            0.2421   data required time
    -------------------------------------------------------------------------------------
                                            0.2421   data required time
                                           -0.2237   data arrival time
    -------------------------------------------------------------------------------------
                                           -0.0184   slack (VIOLATED)

