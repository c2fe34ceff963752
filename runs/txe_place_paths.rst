Ten worst setup paths after placement
=====================================

These lines are copied from ``build/txe/reports/3_place_worst.txt`` and ``3_place_paths.txt`` of run 7, written by ``flow/detail_place.tcl``. They are timed at the slow corner with placement parasitics, ideal clocks, 5% derates (10% on the SRAMs) and 35 ps of setup uncertainty. The SRAM timing rests on a typical-only view, so these figures are estimates.

Endpoints
---------

.. code-block:: text

   Endpoint                              Required Actual  Slack
   u_fetch.u_gather_mem3.u_macro/wd_in[87] (fakeram_256x128) 1091.0 1072.1   18.9 (MET)
   u_fetch.u_gather_mem3.u_macro/wd_in[124] (fakeram_256x128) 1091.0 1072.0   19.0 (MET)
   u_fetch.u_gather_mem3.u_macro/wd_in[67] (fakeram_256x128) 1091.0 1071.5   19.5 (MET)
   u_fetch.u_gather_mem3.u_macro/wd_in[92] (fakeram_256x128) 1091.0 1071.1   19.9 (MET)
   u_fetch.u_gather_mem3.u_macro/wd_in[88] (fakeram_256x128) 1091.0 1069.7   21.3 (MET)
   u_fetch.u_gather_mem0.u_macro/ce_in (fakeram_256x128) 1091.0 1069.1   21.9 (MET)
   u_fetch.u_gather_mem3.u_macro/wd_in[96] (fakeram_256x128) 1091.0 1068.6   22.4 (MET)
   u_fetch.u_gather_mem3.u_macro/wd_in[70] (fakeram_256x128) 1091.0 1068.0   23.0 (MET)
   u_fetch.u_gather_mem2.u_macro/wd_in[87] (fakeram_256x128) 1091.0 1066.8   24.2 (MET)
   u_fetch.u_gather_mem3.u_macro/wd_in[76] (fakeram_256x128) 1091.0 1066.8   24.2 (MET)

Worst path
----------

.. code-block:: text

   Startpoint: u_fetch.cursor_state[6][1]$_SDFFCE_PP0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_fetch.u_gather_mem3.u_macro
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Corner: slow

   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                    0.0    0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock network delay (ideal)
                    0.0    0.0    0.0 ^ u_fetch.cursor_state[6][1]$_SDFFCE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
        3    3.0   56.0   96.3   96.3 v u_fetch.cursor_state[6][1]$_SDFFCE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
        2    1.7   24.3   18.4  114.8 ^ _090795_/Y (INVx2_ASAP7_75t_L)
        3    2.3   32.6   21.1  135.8 v _090796_/Y (NOR2x1_ASAP7_75t_L)
        2    1.3   21.4   40.8  176.6 v _090799_/Y (OR3x1_ASAP7_75t_L)
        1    1.1   15.9   29.4  206.0 v _090810_/Y (AO21x1_ASAP7_75t_L)
        4    5.7  111.8   54.6  260.6 ^ _090812_/Y (AOI211x1_ASAP7_75t_L)
        2    2.1   43.8   35.3  296.0 v _090826_/Y (NOR2x1_ASAP7_75t_L)
       14   15.1   49.9   57.2  353.2 v _090830_/Y (AND2x4_ASAP7_75t_R)
        6    6.1   19.2   47.5  400.6 v place14484/Y (BUFx6f_ASAP7_75t_R)
        1    1.5   22.1   39.0  439.6 v _090889_/Y (AO22x1_ASAP7_75t_L)
        3    5.2   75.4   41.8  481.4 ^ _090890_/Y (OAI22x1_ASAP7_75t_L)
        1    1.1   48.9   23.7  505.2 v _090908_/Y (AOI22x1_ASAP7_75t_L)
        1    1.1   30.9   27.0  532.1 ^ _090940_/Y (NAND2x1_ASAP7_75t_L)
        2    2.1   29.3   23.7  555.8 v _090959_/Y (NOR2x1_ASAP7_75t_L)
        1    1.1   33.1   27.6  583.4 ^ _091054_/Y (NAND3x1_ASAP7_75t_L)
        2    1.7   31.9   16.7  600.1 v _091055_/Y (AOI21x1_ASAP7_75t_L)
        2    2.1   36.7   24.7  624.8 ^ _091061_/Y (OAI21x1_ASAP7_75t_L)
        3   20.5   56.6   46.5  671.3 ^ place13118/Y (BUFx6f_ASAP7_75t_R)
       10   16.2   43.8   71.3  742.7 ^ place13117/Y (BUFx6f_ASAP7_75t_L)
       29   21.8   65.4   68.9  811.6 ^ place13107/Y (BUFx6f_ASAP7_75t_R)
       19   11.9   52.8   51.6  863.2 ^ place13105/Y (BUFx3_ASAP7_75t_L)
        1    2.0   27.2   48.3  911.4 ^ _104929_/Y (AO21x2_ASAP7_75t_R)
        3   21.2   62.4   47.9  959.4 ^ place12835/Y (BUFx6f_ASAP7_75t_R)
        2   29.4   79.6   54.0 1013.4 ^ place12834/Y (BUFx6f_ASAP7_75t_R)
                  141.8   58.7 1072.1 ^ u_fetch.u_gather_mem3.u_macro/wd_in[87] (fakeram_256x128)
                               1072.1   data arrival time

                    0.0 1176.0 1176.0   clock clk (rise edge)
                           0.0 1176.0   clock network delay (ideal)
                         -35.0 1141.0   clock uncertainty
                           0.0 1141.0   clock reconvergence pessimism
                               1141.0 ^ u_fetch.u_gather_mem3.u_macro/clk (fakeram_256x128)
                         -50.0 1091.0   library setup time
                               1091.0   data required time
   -------------------------------------------------------------------------
                               1091.0   data required time
                               -1072.1   data arrival time
   -------------------------------------------------------------------------
                                 18.9   slack (MET)
