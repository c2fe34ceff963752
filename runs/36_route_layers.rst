Runs 36 and 37: detailed routing of the header contexts
=======================================================

Run 36
------

Run 36 is one ``make signoff`` from a fresh clone of commit ``eb573ff``, on a copy of run 34's build folder. Every stage up to global-route repair found its inputs unchanged and counted as up to date, so detailed routing started from run 34's repaired database (``5_1_grt.odb``, setup -65.2 ps at SS). The router repeated run 34's first two passes exactly and went on:

.. list-table::
   :header-rows: 1

   * - Pass
     - Run 29 (release 1.2)
     - Run 36 (header contexts)
     - Run 36, minutes
   * - 0
     - 39,985
     - 81,491
     - 41.8
   * - 1
     - 6,966
     - 24,648
     - 53.2
   * - 2
     - 5,305
     - 21,593
     - 47.8
   * - 3
     - 559
     - 6,402
     - 31.9
   * - 4
     - 233
     - 5,070
     - 15.0
   * - 5
     - 160
     - 4,359
     - 13.2
   * - 6
     - 112
     - 4,038
     - 11.7

After 3 h 35 min in detailed routing the count fell by less than a tenth a pass, while run 29 had routed clean after 20 passes in 118 minutes. Nearly every marker lay on M2 to M4 (pass 5):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0    483     41    330      8    273      8     63      2     38      3      4
   eolKeepOut           0    570      0    458      0    643      0    195      0     57      0      0

Run 34's global route had left those layers 42.5%, 45.2% and 39.5% used, with a quarter of each layer kept back, against 19.7%, 37.6% and 2.5% on M5, M6 and M7. The run was stopped in its seventh pass.

The grant path
--------------

The setup miss after global-route repair runs from the arbiter's credit registers to its grant register, through 26 gates, 21 of them already LVT. On placement parasitics, which read it at -21.2 ps against -65.2 ps on the global route, ``5_1_grt.odb`` gives:

.. code-block:: text

   Startpoint: u_arb.available[4][6]$_DFFE_PP_
   Endpoint: grant_vl[2]$_SDFFE_PP0P_
                         602.8  602.8   clock network delay (propagated)
                        1176.0 1176.0   clock clk (rise edge)
                         503.4 1679.4   clock network delay (propagated)

The threshold-voltage ECO can swap only the five RVT gates, which carry 185 ps of the path, and the two registers. The launch register is clocked 99.4 ps after the capture register. On the same estimate the paths that start at the four grant registers keep +83.7 to +183.5 ps of setup at SS, and hold at their inputs is +27.2 to +34.4 ps at FF:

.. code-block:: text

   u_arb.available[1][7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1659.8 1574.1   83.7 (MET)    from grant_vl[1]
   grant_vl[2]$_SDFFE_PP0P_/SI (SDFHx2_ASAP7_75t_R)  333.4  360.6   27.2 (MET)

A later clock at the grant registers would therefore give their setup paths time that the paths after them can spare, with hold repair at their inputs. No run has tried it.

Run 37
------

Run 37 keeps back more of the lower layers in global routing and its repair: half of M2, 40% of M3, 35% of M4 and 15% of M5 to M7, in place of a quarter of each (commit ``10bcfaf``, ``ROUTE_ADJUSTMENTS``). Placement still reads a quarter of each layer, so the run is one ``make signoff`` from a fresh clone on a copy of run 34's build, with every stage up to the clock tree up to date.

.. list-table::
   :header-rows: 1

   * - Global route
     - Run 34
     - Run 37
   * - M2, M3, M4 demand (use)
     - 367,465 (42.5%), 529,203 (45.2%), 358,121 (39.5%)
     - 267,894 (46.7%), 450,935 (50.3%), 336,039 (46.4%)
   * - M5, M6, M7 demand (use)
     - 196,961 (19.7%), 296,454 (37.6%), 20,530 (2.5%)
     - 289,093 (25.7%), 415,691 (46.2%), 34,682 (3.6%)
   * - overflow
     - 0
     - 0
   * - wire length
     - 1,210,612 um
     - 1,231,275 um
   * - setup and hold before repair
     - -44.7 ps (TNS -743.1 ps), -7.8 ps
     - -47.8 ps (TNS -2,418.4 ps), -15.0 ps

M2 lost a quarter of its global-route demand and M3 a sixth, which moved to M5 and M6, for 1.7% more wire. Global routing took 1.9 minutes. The worst setup endpoints before repair are the PSN registers of slot 3 (-47.8 ps) and the arbiter's grant register (-40.8 ps).

In the repair's first round, setup repair ended with ``RSZ-0062`` (unable to repair all setup violations), hold repair inserted 64 buffers and ended with ``RSZ-0064`` (not all hold checks within the margin), and legalization moved cells by 0.7 um on average (10% more wire length by its estimate). The incremental route of the moved cells' nets that follows ran on one thread in the router's overflow rounds (``FastRouteCore::routeMonotonicAll`` under ``GlobalRouter::endIncremental``) from 14:38 until the run was stopped at 15:58, as in run 30, where run 34's whole repair stage had taken 32.4 minutes. Detailed routing with the new settings is therefore not judged, and the settings stay in the flow unproven beyond global routing.
