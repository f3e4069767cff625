Run r6: worst core clock paths of the final stage
=================================================

The worst ``core_clk`` path of each check at each corner, as the final stage of run r6 reports it on its own
extraction (``reports/final_*.rpt`` in the flow folder, ``func`` constraints). The sign-off's own figures are in
``r6_run.rst``.

Setup at SS
-----------

::

    Startpoint: u_miss/walkers/g_walker[7].walker_unit/page[39]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_miss/pending/entry_state[16][1]$_SDFFE_PP1P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    Corner: slow

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock core_clk (rise edge)
                   283.4  283.4   clock network delay (propagated)
             12.7    0.0  283.4 ^ u_miss/walkers/g_walker[7].walker_unit/page[39]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      15.5  199.2  141.0  424.4 ^ u_miss/walkers/g_walker[7].walker_unit/page[39]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
            200.3    8.8  433.3 ^ u_miss/walkers/g_walker[7].walker_unit/_1221_/A (AND4x1_ASAP7_75t_R)
       4.1   73.5  108.7  541.9 ^ u_miss/walkers/g_walker[7].walker_unit/_1221_/Y (AND4x1_ASAP7_75t_R)
             73.6    1.2  543.2 ^ u_miss/walkers/g_walker[7].walker_unit/_1223_/D (AND5x1_ASAP7_75t_SL)
       3.1   44.6   50.3  593.5 ^ u_miss/walkers/g_walker[7].walker_unit/_1223_/Y (AND5x1_ASAP7_75t_SL)
             44.7    1.3  594.8 ^ u_miss/walkers/g_walker[7].walker_unit/_1224_/A1 (AO21x1_ASAP7_75t_SL)
       1.2   20.5   21.1  615.9 ^ u_miss/walkers/g_walker[7].walker_unit/_1224_/Y (AO21x1_ASAP7_75t_SL)
             20.5    0.2  616.1 ^ u_miss/walkers/g_walker[7].walker_unit/_1225_/B (AND2x2_ASAP7_75t_SL)
       1.3   18.5   21.4  637.5 ^ u_miss/walkers/g_walker[7].walker_unit/_1225_/Y (AND2x2_ASAP7_75t_SL)
             18.5    0.1  637.5 ^ u_miss/walkers/g_walker[7].walker_unit/_1226_/B (OAI21x1_ASAP7_75t_SL)
      18.5  165.9   54.0  691.5 v u_miss/walkers/g_walker[7].walker_unit/_1226_/Y (OAI21x1_ASAP7_75t_SL)
            173.5   20.0  711.6 v u_miss/walkers/g_walker[7].walker_unit/_1958_/A3 (AO33x2_ASAP7_75t_R)
       9.3   71.8  133.7  845.3 v u_miss/walkers/g_walker[7].walker_unit/_1958_/Y (AO33x2_ASAP7_75t_R)
             72.4    3.8  849.0 v u_miss/pending/_10311_/B (OR2x2_ASAP7_75t_R)
       1.8   21.3   57.1  906.1 v u_miss/pending/_10311_/Y (OR2x2_ASAP7_75t_R)
             21.3    0.3  906.4 v u_miss/pending/_10628_/A2 (OA21x2_ASAP7_75t_R)
       1.2   16.4   41.7  948.1 v u_miss/pending/_10628_/Y (OA21x2_ASAP7_75t_R)
             16.4    0.1  948.3 v u_miss/pending/_10632_/A2 (AOI211x1_ASAP7_75t_R)
       0.9   39.5   25.5  973.7 ^ u_miss/pending/_10632_/Y (AOI211x1_ASAP7_75t_R)
             39.5    0.1  973.8 ^ u_miss/pending/_10633_/B (AOI211x1_ASAP7_75t_R)
       1.5   46.8   29.0 1002.8 v u_miss/pending/_10633_/Y (AOI211x1_ASAP7_75t_R)
             46.8    0.2 1002.9 v u_miss/pending/_10634_/B (AO21x2_ASAP7_75t_SL)
       2.4   19.8   33.1 1036.1 v u_miss/pending/_10634_/Y (AO21x2_ASAP7_75t_SL)
             19.9    0.7 1036.8 v u_miss/pending/place3547/A (BUFx2_ASAP7_75t_L)
      22.1  107.9   62.9 1099.7 v u_miss/pending/place3547/Y (BUFx2_ASAP7_75t_L)
            118.4   18.6 1118.3 v u_miss/pending/_10712_/A1 (OA211x2_ASAP7_75t_SL)
       0.6   25.7   44.5 1162.8 v u_miss/pending/_10712_/Y (OA211x2_ASAP7_75t_SL)
             25.7    0.1 1162.8 v u_miss/pending/_18314_/B (OR2x2_ASAP7_75t_R)
       0.7   13.6   39.7 1202.5 v u_miss/pending/_18314_/Y (OR2x2_ASAP7_75t_R)
             13.6    0.0 1202.5 v u_miss/pending/entry_state[16][1]$_SDFFE_PP1P_/D (SDFHx1_ASAP7_75t_L)
                         1202.5   data arrival time

                  1000.0 1000.0   clock core_clk (rise edge)
                   252.7 1252.7   clock network delay (propagated)
                   -30.0 1222.7   clock uncertainty
                     0.0 1222.7   clock reconvergence pessimism
                         1222.7 ^ u_miss/pending/entry_state[16][1]$_SDFFE_PP1P_/CLK (SDFHx1_ASAP7_75t_L)
                   -17.2 1205.5   library setup time
                         1205.5   data required time
    -------------------------------------------------------------------
                         1205.5   data required time
                         -1202.5   data arrival time
    -------------------------------------------------------------------
                            3.0   slack (MET)

Setup at FF
-----------

::

    Startpoint: u_core_port_reset/sync_stage2$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: out_valid (output port clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    Corner: fast

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock core_clk (rise edge)
                   204.0  204.0   clock network delay (propagated)
             27.4    0.0  204.0 ^ u_core_port_reset/sync_stage2$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
       1.2   14.7   38.3  242.2 ^ u_core_port_reset/sync_stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
             14.7    0.1  242.3 ^ u_core_port_reset/_7_/B (NAND2x1_ASAP7_75t_SL)
       0.8    8.4    4.4  246.7 v u_core_port_reset/_7_/Y (NAND2x1_ASAP7_75t_SL)
              8.4    0.1  246.8 v u_core_port_reset/_8_/B (OA21x2_ASAP7_75t_SL)
      13.6   36.6   14.9  261.6 v u_core_port_reset/_8_/Y (OA21x2_ASAP7_75t_SL)
             62.2   18.2  279.9 v place5388/A (BUFx3_ASAP7_75t_SL)
      25.6   43.8   24.9  304.8 v place5388/Y (BUFx3_ASAP7_75t_SL)
             92.9   28.5  333.2 v place5387/A (BUFx3_ASAP7_75t_L)
      13.3   28.2   30.8  364.0 v place5387/Y (BUFx3_ASAP7_75t_L)
             43.2   11.5  375.5 v _14_/A (AND2x2_ASAP7_75t_SL)
       4.8   16.3   22.7  398.2 v _14_/Y (AND2x2_ASAP7_75t_SL)
             17.7    2.7  400.9 v output7250/A (BUFx2_ASAP7_75t_R)
       5.1   16.6   23.5  424.3 v output7250/Y (BUFx2_ASAP7_75t_R)
             16.6    0.4  424.7 v out_valid (out)
                          424.7   data arrival time

                  1000.0 1000.0   clock core_clk (rise edge)
                   194.2 1194.2   clock network delay (propagated)
                   -30.0 1164.2   clock uncertainty
                     0.0 1164.2   clock reconvergence pessimism
                         1164.2 ^ u_miss/axi_master/axi_wdata[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                  -550.0  614.2   output external delay
                          614.2   data required time
    -------------------------------------------------------------------
                          614.2   data required time
                         -424.7   data arrival time
    -------------------------------------------------------------------
                          189.4   slack (MET)

Hold at SS
----------

::

    Startpoint: scan_in[10] (input port clocked by core_clk)
    Endpoint: u_miss/walk_cache/access_prefix[42]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    Corner: slow

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock core_clk (rise edge)
                   245.1  245.1   clock network delay (propagated)
                     0.0  245.1 v input external delay
       0.4   12.4    0.7  245.8 v scan_in[10] (in)
             12.4    0.0  245.8 v input6926/A (BUFx2_ASAP7_75t_R)
      16.3  105.1   47.3  293.1 v input6926/Y (BUFx2_ASAP7_75t_R)
            143.7   33.2  326.3 v u_miss/walk_cache/access_prefix[42]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                          326.3   data arrival time

                     0.0    0.0   clock core_clk (rise edge)
                   288.8  288.8   clock network delay (propagated)
                    10.0  298.8   clock uncertainty
                     0.0  298.8   clock reconvergence pessimism
                          298.8 ^ u_miss/walk_cache/access_prefix[42]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     7.0  305.8   library hold time
                          305.8   data required time
    -------------------------------------------------------------------
                          305.8   data required time
                         -326.3   data arrival time
    -------------------------------------------------------------------
                           20.5   slack (MET)

Hold at FF
----------

::

    Startpoint: u_miss/walkers/g_walker[0].walker_unit/cache_frame[14]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_miss/axi_master/read_response_valid[3]$_SDFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    Corner: fast

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock core_clk (rise edge)
                   159.3  159.3   clock network delay (propagated)
              8.4    0.0  159.3 ^ u_miss/walkers/g_walker[0].walker_unit/cache_frame[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       2.5   20.5   32.2  191.5 v u_miss/walkers/g_walker[0].walker_unit/cache_frame[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
             20.5    0.2  191.7 v hold14208/A (BUFx2_ASAP7_75t_R)
       1.0    6.3   16.7  208.5 v hold14208/Y (BUFx2_ASAP7_75t_R)
              6.3    0.1  208.6 v hold8828/A (BUFx2_ASAP7_75t_R)
       0.9    5.5   12.3  220.9 v hold8828/Y (BUFx2_ASAP7_75t_R)
              5.5    0.1  221.0 v hold14209/A (BUFx2_ASAP7_75t_R)
       1.1    6.0   12.3  233.3 v hold14209/Y (BUFx2_ASAP7_75t_R)
              6.0    0.1  233.4 v u_miss/axi_master/read_response_valid[3]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
                          233.4   data arrival time

                     0.0    0.0   clock core_clk (rise edge)
                   211.7  211.7   clock network delay (propagated)
                    10.0  221.7   clock uncertainty
                     0.0  221.7   clock reconvergence pessimism
                          221.7 ^ u_miss/axi_master/read_response_valid[3]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                     6.4  228.1   library hold time
                          228.1   data required time
    -------------------------------------------------------------------
                          228.1   data required time
                         -233.4   data arrival time
    -------------------------------------------------------------------
                            5.3   slack (MET)
