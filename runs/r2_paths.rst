r2: worst routed paths
======================

Worst ``core_clk`` path of each kind at each corner on the routed database of run r2, in the ``func`` mode, from the
final stage's own timing (extracted parasitics, ``flow/final.tcl``). These are the flow's figures, not sign-off's.
Slack in ps.

Worst setup path of core_clk at the slow corner
-----------------------------------------------

::

    Startpoint: u_miss/walkers/g_walker[2].walker_unit/page[47]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_miss/pending/entry_state[1][8]$_SDFFCE_PP0P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    Corner: slow
    
       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock core_clk (rise edge)
                   360.5  360.5   clock network delay (propagated)
             14.2    0.0  360.5 ^ u_miss/walkers/g_walker[2].walker_unit/page[47]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      12.0  155.7  125.2  485.7 ^ u_miss/walkers/g_walker[2].walker_unit/page[47]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
            155.8    1.8  487.5 ^ u_miss/walkers/g_walker[2].walker_unit/_1529_/A (AND4x1_ASAP7_75t_R)
       2.8   54.5   92.9  580.4 ^ u_miss/walkers/g_walker[2].walker_unit/_1529_/Y (AND4x1_ASAP7_75t_R)
             54.6    0.7  581.1 ^ u_miss/walkers/g_walker[2].walker_unit/_1530_/E (AND5x1_ASAP7_75t_SL)
      14.3  162.1   96.2  677.3 ^ u_miss/walkers/g_walker[2].walker_unit/_1530_/Y (AND5x1_ASAP7_75t_SL)
            163.2    8.0  685.4 ^ u_miss/walkers/g_walker[2].walker_unit/_1534_/A (NAND2x1_ASAP7_75t_L)
       6.8   81.7   49.2  734.5 v u_miss/walkers/g_walker[2].walker_unit/_1534_/Y (NAND2x1_ASAP7_75t_L)
             81.9    2.5  737.1 v u_miss/walkers/g_walker[2].walker_unit/_1541_/A2 (AO221x1_ASAP7_75t_SL)
      10.9   94.7   72.0  809.0 v u_miss/walkers/g_walker[2].walker_unit/_1541_/Y (AO221x1_ASAP7_75t_SL)
             96.6    7.8  816.8 v u_miss/walkers/g_walker[2].walker_unit/_1806_/A3 (AO32x1_ASAP7_75t_SL)
       1.7   27.5   49.7  866.5 v u_miss/walkers/g_walker[2].walker_unit/_1806_/Y (AO32x1_ASAP7_75t_SL)
             27.5    0.1  866.7 v u_miss/pending/_13945_/B (NOR2x1_ASAP7_75t_R)
       6.4  106.0   55.9  922.5 ^ u_miss/pending/_13945_/Y (NOR2x1_ASAP7_75t_R)
            106.8    5.5  928.0 ^ u_miss/pending/_13946_/A (NAND2x1_ASAP7_75t_R)
       0.6   27.2   25.4  953.4 v u_miss/pending/_13946_/Y (NAND2x1_ASAP7_75t_R)
             27.2    0.0  953.5 v u_miss/pending/_13949_/A1 (AO21x1_ASAP7_75t_R)
       1.3   21.4   42.0  995.5 v u_miss/pending/_13949_/Y (AO21x1_ASAP7_75t_R)
             21.4    0.1  995.6 v u_miss/pending/_13955_/A1 (AOI21x1_ASAP7_75t_SL)
       0.6   26.3   10.9 1006.5 ^ u_miss/pending/_13955_/Y (AOI21x1_ASAP7_75t_SL)
             26.3    0.0 1006.6 ^ u_miss/pending/_13956_/C (OR3x1_ASAP7_75t_SL)
       2.2   26.9   24.2 1030.7 ^ u_miss/pending/_13956_/Y (OR3x1_ASAP7_75t_SL)
             26.9    0.4 1031.2 ^ u_miss/pending/_13957_/B (OA21x2_ASAP7_75t_SL)
       0.7   11.4   21.3 1052.4 ^ u_miss/pending/_13957_/Y (OA21x2_ASAP7_75t_SL)
             11.4    0.1 1052.5 ^ u_miss/pending/_13989_/A2 (OA21x2_ASAP7_75t_SL)
      19.9  116.9   53.4 1105.9 ^ u_miss/pending/_13989_/Y (OA21x2_ASAP7_75t_SL)
            118.0    7.2 1113.1 ^ u_miss/pending/place3311/A (BUFx5_ASAP7_75t_L)
      19.3   58.2   64.1 1177.2 ^ u_miss/pending/place3311/Y (BUFx5_ASAP7_75t_L)
             58.8    3.3 1180.5 ^ u_miss/pending/_14071_/A2 (OA21x2_ASAP7_75t_SL)
       0.6   12.3   25.6 1206.1 ^ u_miss/pending/_14071_/Y (OA21x2_ASAP7_75t_SL)
             12.3    0.0 1206.1 ^ u_miss/pending/entry_state[1][8]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                         1206.1   data arrival time
    
                  1000.0 1000.0   clock core_clk (rise edge)
                   269.6 1269.6   clock network delay (propagated)
                   -30.0 1239.6   clock uncertainty
                     0.0 1239.6   clock reconvergence pessimism
                         1239.6 ^ u_miss/pending/entry_state[1][8]$_SDFFCE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                   -22.6 1217.0   library setup time
                         1217.0   data required time
    -------------------------------------------------------------------
                         1217.0   data required time
                         -1206.1   data arrival time
    -------------------------------------------------------------------
                           10.8   slack (MET)

Worst setup path of core_clk at the fast corner
-----------------------------------------------

::

    Startpoint: out_ready (input port clocked by core_clk)
    Endpoint: u_out/u_out_fifo/_3227__clone_2
              (rising clock gating-check end-point clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    Corner: fast
    
       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock core_clk (rise edge)
                   213.4  213.4   clock network delay (propagated)
                   500.0  713.4 v input external delay
      15.5   23.9   23.6  737.0 v out_ready (in)
             62.9    0.0  737.0 v u_out/u_out_fifo/_3133_/B (OR2x2_ASAP7_75t_SL)
       6.6   19.9   28.3  765.3 v u_out/u_out_fifo/_3133_/Y (OR2x2_ASAP7_75t_SL)
             20.0    0.9  766.2 v u_out/u_out_fifo/_3186_/B (NAND2x1_ASAP7_75t_SL)
       2.8   39.7   13.2  779.4 ^ u_out/u_out_fifo/_3186_/Y (NAND2x1_ASAP7_75t_SL)
             39.7    0.2  779.6 ^ u_out/u_out_fifo/_3187_/E (AND5x1_ASAP7_75t_R)
       9.9   71.4   58.9  838.4 ^ u_out/u_out_fifo/_3187_/Y (AND5x1_ASAP7_75t_R)
             71.9    3.7  842.1 ^ u_out/u_out_fifo/_3227__clone_2/ENA (ICGx1_ASAP7_75t_L)
                          842.1   data arrival time
    
                  1000.0 1000.0   clock core_clk (rise edge)
                   140.7 1140.7   clock network delay (propagated)
                   -30.0 1110.7   clock uncertainty
                     0.0 1110.7   clock reconvergence pessimism
                         1110.7 ^ u_out/u_out_fifo/_3227__clone_2/CLK (ICGx1_ASAP7_75t_L)
                   -27.2 1083.5   library setup time
                         1083.5   data required time
    -------------------------------------------------------------------
                         1083.5   data required time
                         -842.1   data arrival time
    -------------------------------------------------------------------
                          241.4   slack (MET)

Worst hold path of core_clk at the slow corner
----------------------------------------------

::

    Startpoint: out_ready (input port clocked by core_clk)
    Endpoint: u_out/u_out_fifo/write_pointer[1]$_SDFFE_PN0P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    Corner: slow
    
       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock core_clk (rise edge)
                   269.0  269.0   clock network delay (propagated)
                     0.0  269.0 v input external delay
      13.0   43.0   24.8  293.8 v out_ready (in)
             63.8    0.0  293.8 v u_out/u_out_fifo/_3133_/B (OR2x2_ASAP7_75t_SL)
       4.3   25.9   36.0  329.8 v u_out/u_out_fifo/_3133_/Y (OR2x2_ASAP7_75t_SL)
             26.0    0.5  330.4 v u_out/u_out_fifo/_3135_/A2 (AOI21x1_ASAP7_75t_SL)
       3.4   42.2   22.0  352.4 ^ u_out/u_out_fifo/_3135_/Y (AOI21x1_ASAP7_75t_SL)
             42.3    0.5  352.9 ^ u_out/u_out_fifo/_3139_/A (NAND2x1_ASAP7_75t_R)
       0.5   14.0   16.7  369.6 v u_out/u_out_fifo/_3139_/Y (NAND2x1_ASAP7_75t_R)
             14.0    0.0  369.6 v u_out/u_out_fifo/_3141_/B (AND3x1_ASAP7_75t_SL)
       0.5    8.3   14.2  383.8 v u_out/u_out_fifo/_3141_/Y (AND3x1_ASAP7_75t_SL)
              8.3    0.0  383.9 v u_out/u_out_fifo/write_pointer[1]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                          383.9   data arrival time
    
                     0.0    0.0   clock core_clk (rise edge)
                   379.9  379.9   clock network delay (propagated)
                    10.0  389.9   clock uncertainty
                     0.0  389.9   clock reconvergence pessimism
                          389.9 ^ u_out/u_out_fifo/write_pointer[1]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                    10.2  400.1   library hold time
                          400.1   data required time
    -------------------------------------------------------------------
                          400.1   data required time
                         -383.9   data arrival time
    -------------------------------------------------------------------
                          -16.2   slack (VIOLATED)

Worst hold path of core_clk at the fast corner
----------------------------------------------

::

    Startpoint: out_ready (input port clocked by core_clk)
    Endpoint: u_out/u_out_fifo/count[1]$_SDFFE_PN0P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    Corner: fast
    
       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock core_clk (rise edge)
                   183.3  183.3   clock network delay (propagated)
                     0.0  183.3 v input external delay
      13.7   21.8   20.3  203.5 v out_ready (in)
             58.4    0.0  203.5 v u_out/u_out_fifo/_3174_/D (AND4x1_ASAP7_75t_SL)
       0.5    5.7   13.0  216.5 v u_out/u_out_fifo/_3174_/Y (AND4x1_ASAP7_75t_SL)
              5.7    0.0  216.5 v u_out/u_out_fifo/hold9040/A (BUFx2_ASAP7_75t_R)
       1.6    7.4   13.1  229.7 v u_out/u_out_fifo/hold9040/Y (BUFx2_ASAP7_75t_R)
              7.4    0.1  229.8 v u_out/u_out_fifo/_3175_/A2 (OA21x2_ASAP7_75t_SL)
       0.6    5.6   11.1  240.9 v u_out/u_out_fifo/_3175_/Y (OA21x2_ASAP7_75t_SL)
              5.6    0.0  240.9 v u_out/u_out_fifo/_3177_/A1 (OA21x2_ASAP7_75t_SL)
       0.7    5.7   10.6  251.5 v u_out/u_out_fifo/_3177_/Y (OA21x2_ASAP7_75t_SL)
              5.7    0.0  251.6 v u_out/u_out_fifo/count[1]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                          251.6   data arrival time
    
                     0.0    0.0   clock core_clk (rise edge)
                   273.6  273.6   clock network delay (propagated)
                    10.0  283.6   clock uncertainty
                     0.0  283.6   clock reconvergence pessimism
                          283.6 ^ u_out/u_out_fifo/count[1]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                     7.2  290.8   library hold time
                          290.8   data required time
    -------------------------------------------------------------------
                          290.8   data required time
                         -251.6   data arrival time
    -------------------------------------------------------------------
                          -39.2   slack (VIOLATED)

