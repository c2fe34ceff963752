Ten worst setup paths after placement
=====================================

These lines are copied from ``build/txe/reports/3_place_worst.txt`` and ``3_place_paths.txt`` of run 8 (SLOTS=4), written by ``flow/detail_place.tcl``. They are timed at the slow corner with placement parasitics, ideal clocks, 5% derates (10% on the SRAMs) and 35 ps of setup uncertainty. The SRAM timing rests on a typical-only view, so these figures are estimates.

Endpoints
---------

.. code-block:: text

                                        Required Actual
   Endpoint                              Delay  Delay  Slack
   ---------------------------------------------------------
   grant_vl[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1090.5 1060.1   30.4 (MET)
   u_sched.u_av_mem0.u_macro/ce_in (fakeram_256x128) 1091.0 1059.8   31.2 (MET)
   u_sched.u_av_mem1.u_macro/ce_in (fakeram_256x128) 1091.0 1057.0   34.0 (MET)
   u_sched.u_av_mem1.u_macro/addr_in[7] (fakeram_256x128) 1091.0 1056.7   34.3 (MET)
   grant_vl[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1107.6 1070.6   37.0 (MET)
   u_sched.u_av_mem1.u_macro/addr_in[5] (fakeram_256x128) 1091.0 1052.2   38.8 (MET)
   u_sched.u_av_mem0.u_macro/addr_in[7] (fakeram_256x128) 1091.0 1050.2   40.8 (MET)
   u_sched.u_av_mem0.u_macro/addr_in[5] (fakeram_256x128) 1091.0 1045.7   45.3 (MET)
   response_read_data[9]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1110.1 1058.7   51.4 (MET)
   u_fetch.u_gather_mem3.u_macro/wd_in[47] (fakeram_256x128) 1091.0 1035.8   55.2 (MET)
   

Worst path
----------

.. code-block:: text

   Startpoint: u_vlq.outstanding[4]$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: grant_vl[2]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Corner: slow
   
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                    0.0    0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock network delay (ideal)
                    0.0    0.0    0.0 ^ u_vlq.outstanding[4]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.3   38.2   80.6   80.6 v u_vlq.outstanding[4]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
        7   11.8  183.4   94.5  175.1 ^ _090992_/Y (INVx1_ASAP7_75t_R)
        5    5.6   50.2   83.2  258.3 ^ place15165/Y (BUFx2_ASAP7_75t_R)
        2    6.1   96.7   70.2  328.6 ^ _091409_/Y (AO21x1_ASAP7_75t_R)
        2    8.3   80.4   58.6  387.1 v _091410_/Y (AOI21x1_ASAP7_75t_L)
        7   14.9  110.3   73.3  460.4 ^ _091412_/Y (NAND2x2_ASAP7_75t_L)
        6    9.6   41.0   84.2  544.6 ^ place12420/Y (BUFx5_ASAP7_75t_R)
        1    1.1   29.9   23.1  567.7 v _091413_/Y (NAND2x1_ASAP7_75t_R)
        2    1.8   37.6   21.5  589.3 ^ _091544_/Y (AOI21x1_ASAP7_75t_L)
        1    1.0   13.8   29.1  618.3 ^ _091545_/Y (AND2x2_ASAP7_75t_L)
        2    3.8   52.9   20.9  639.3 v _091550_/Y (AOI21x1_ASAP7_75t_L)
        4    3.5   55.2   37.0  676.3 ^ _091610_/Y (AOI21x1_ASAP7_75t_L)
        3    3.9   40.5   27.7  704.0 v _091679_/Y (NAND2x1_ASAP7_75t_L)
        2    3.6   31.9   23.3  727.3 ^ _091800_/Y (NOR2x2_ASAP7_75t_L)
       10   13.0   57.9   35.6  762.9 v _092883_/Y (NAND2x2_ASAP7_75t_L)
        1    1.0   12.9   43.4  806.3 v place11234/Y (BUFx3_ASAP7_75t_R)
        2    2.4   37.1   21.8  828.1 ^ _092886_/Y (NOR2x1_ASAP7_75t_L)
        1    1.3   44.1   21.7  849.9 v _099958_/Y (OAI21x1_ASAP7_75t_R)
        1    1.5   48.5   30.7  880.5 ^ _099959_/Y (AOI21x1_ASAP7_75t_R)
        1    1.9   36.8   34.6  915.1 v _099970_/Y (NOR3x1_ASAP7_75t_R)
        1    3.6   52.0   36.3  951.4 ^ _099971_/Y (NAND2x1_ASAP7_75t_L)
        1    2.5   53.5   23.2  974.6 v _100321_/Y (OAI21x1_ASAP7_75t_L)
        1    8.6   25.0   46.4 1021.0 v place11182/Y (BUFx6f_ASAP7_75t_R)
        1    3.6   58.2   37.8 1058.8 ^ _100354_/Y (AOI21x1_ASAP7_75t_L)
                   58.2    1.3 1060.1 ^ grant_vl[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
                               1060.1   data arrival time
   
                    0.0 1176.0 1176.0   clock clk (rise edge)
                           0.0 1176.0   clock network delay (ideal)
                         -35.0 1141.0   clock uncertainty
                           0.0 1141.0   clock reconvergence pessimism
                               1141.0 ^ grant_vl[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                         -50.5 1090.5   library setup time
                               1090.5   data required time
   -------------------------------------------------------------------------
                               1090.5   data required time
                               -1060.1   data arrival time
   -------------------------------------------------------------------------
                                 30.4   slack (MET)
