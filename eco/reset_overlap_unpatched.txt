Reset overlap sweep on the frozen RTL

Produced by `make -f eco/eco1.mk eco1-reset-overlap-frozen` on commit 0a59866, with the
testbench and design.json parts of eco/txe_eco1.patch applied and rtl/ left as
released. Each row line lists the failed trials of one access kind and clk phase
by the clk edge after which rst_n was released, counted from the setup edge of the
access, and the lines below it give the first failed trial of each kind of miss.
The bench prints only the first 60 failed checks in full. The last lines are the
three failed trials in mid-traffic that follow the sweep.

[cycle 653] reset_overlap: sweep of 584 trials, a write and a read at 4 clk phases, rst_n released after clk edges -30 to 42
BENCH FAIL at 9058.943 ns, cycle 7703: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 0.913 ns after presetn, rst_active fell -0.147 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 9340.007 ns, cycle 7942: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 2.089 ns after presetn, rst_active fell 1.029 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 9621.071 ns, cycle 8181: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 3.265 ns after presetn, rst_active fell 2.205 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 9902.135 ns, cycle 8420: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 4.441 ns after presetn, rst_active fell 3.381 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 10172.615 ns, cycle 8650: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 5.617 ns after presetn, rst_active fell 4.557 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 10443.095 ns, cycle 8880: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 6.793 ns after presetn, rst_active fell 5.733 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 10713.575 ns, cycle 9110: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 7.969 ns after presetn, rst_active fell 6.909 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 10984.055 ns, cycle 9340: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 9.145 ns after presetn, rst_active fell 8.085 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 11254.535 ns, cycle 9570: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 10.321 ns after presetn, rst_active fell 9.261 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 11525.015 ns, cycle 9800: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 11.497 ns after presetn, rst_active fell 10.437 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 11795.495 ns, cycle 10030: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 12.673 ns after presetn, rst_active fell 11.613 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 12065.975 ns, cycle 10260: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 13.849 ns after presetn, rst_active fell 12.789 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 12336.455 ns, cycle 10490: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 15.025 ns after presetn, rst_active fell 13.965 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 12597.527 ns, cycle 10712: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 16.201 ns after presetn, rst_active fell 15.141 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 12858.599 ns, cycle 10934: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 17.377 ns after presetn, rst_active fell 16.317 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 13119.671 ns, cycle 11156: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 18.553 ns after presetn, rst_active fell 17.493 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 13380.743 ns, cycle 11378: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 19.729 ns after presetn, rst_active fell 18.669 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 13641.815 ns, cycle 11600: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 20.905 ns after presetn, rst_active fell 19.845 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 13902.887 ns, cycle 11822: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 22.081 ns after presetn, rst_active fell 21.021 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 14163.959 ns, cycle 12044: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 23.257 ns after presetn, rst_active fell 22.197 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 14425.031 ns, cycle 12266: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 24.433 ns after presetn, rst_active fell 23.373 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 14675.519 ns, cycle 12479: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 25.609 ns after presetn, rst_active fell 24.549 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 14926.007 ns, cycle 12692: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 26.785 ns after presetn, rst_active fell 25.725 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 15176.495 ns, cycle 12905: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 27.961 ns after presetn, rst_active fell 26.901 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 15426.983 ns, cycle 13118: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 29.137 ns after presetn, rst_active fell 28.077 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 15677.471 ns, cycle 13331: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 30.313 ns after presetn, rst_active fell 29.253 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 15917.959 ns, cycle 13536: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 31.489 ns after presetn, rst_active fell 30.429 ns after the setup edge: refused, yet the register reads ad7c27d7, not its reset value 00000000
BENCH FAIL at 16159.039 ns, cycle 13741: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 32.665 ns after presetn, rst_active fell 31.605 ns after the setup edge: refused, yet the register reads cf769969, not its reset value 00000000
BENCH FAIL at 16400.119 ns, cycle 13946: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 33.841 ns after presetn, rst_active fell 32.781 ns after the setup edge: refused, yet the register reads ef80112d, not its reset value 00000000
BENCH FAIL at 16641.199 ns, cycle 14151: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 35.017 ns after presetn, rst_active fell 33.957 ns after the setup edge: refused, yet the register reads 0630c339, not its reset value 00000000
BENCH FAIL at 16871.695 ns, cycle 14347: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 36.193 ns after presetn, rst_active fell 35.133 ns after the setup edge: refused, yet the register reads fd7b0b8d, not its reset value 00000000
BENCH FAIL at 17102.191 ns, cycle 14543: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 37.369 ns after presetn, rst_active fell 36.309 ns after the setup edge: refused, yet the register reads 72d27877, not its reset value 00000000
BENCH FAIL at 17332.687 ns, cycle 14739: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 38.545 ns after presetn, rst_active fell 37.485 ns after the setup edge: refused, yet the register reads f38dade1, not its reset value 00000000
BENCH FAIL at 17563.183 ns, cycle 14935: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 39.721 ns after presetn, rst_active fell 38.661 ns after the setup edge: refused, yet the register reads 43067cb1, not its reset value 00000000
BENCH FAIL at 17793.679 ns, cycle 15131: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 40.897 ns after presetn, rst_active fell 39.837 ns after the setup edge: refused, yet the register reads 4d1ccc95, not its reset value 00000000
BENCH FAIL at 18024.175 ns, cycle 15327: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 42.073 ns after presetn, rst_active fell 41.013 ns after the setup edge: refused, yet the register reads 70cc028b, not its reset value 00000000
BENCH FAIL at 18254.671 ns, cycle 15523: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 43.249 ns after presetn, rst_active fell 42.189 ns after the setup edge: refused, yet the register reads 4d25b12f, not its reset value 00000000
BENCH FAIL at 18485.167 ns, cycle 15719: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 44.425 ns after presetn, rst_active fell 43.365 ns after the setup edge: refused, yet the register reads 4e8dd457, not its reset value 00000000
BENCH FAIL at 18715.663 ns, cycle 15915: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 45.601 ns after presetn, rst_active fell 44.541 ns after the setup edge: refused, yet the register reads 7750a143, not its reset value 00000000
BENCH FAIL at 18946.159 ns, cycle 16111: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 46.777 ns after presetn, rst_active fell 45.717 ns after the setup edge: refused, yet the register reads 8be93967, not its reset value 00000000
BENCH FAIL at 19176.655 ns, cycle 16307: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 47.953 ns after presetn, rst_active fell 46.893 ns after the setup edge: refused, yet the register reads 559a1301, not its reset value 00000000
BENCH FAIL at 19407.151 ns, cycle 16503: reset_overlap: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 49.129 ns after presetn, rst_active fell 48.069 ns after the setup edge: refused, yet the register reads 3313e0df, not its reset value 00000000
[cycle 17287] reset_overlap: MEM_DATA[5] write, phase 0: 20 refused, 53 served, 42 failed, refused yet written at edges 23 24 25 26 27 28 29 30 31 32 33 34 35 36 37 38, served in reset at edges -3 -2 -1 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22
[cycle 17287] reset_overlap:   first refused yet written: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 31.489 ns after presetn, rst_active fell 30.429 ns after the setup edge: refused, yet the register reads ad7c27d7, not its reset value 00000000
[cycle 17287] reset_overlap:   first served in reset: MEM_DATA[5] write, setup edge 0.147 ns after a clk edge, rst_n released 0.913 ns after presetn, rst_active fell -0.147 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 30579.743 ns, cycle 26003: reset_overlap: MEM_DATA[5] read, setup edge 0.147 ns after a clk edge, rst_n released 0.913 ns after presetn, rst_active fell -0.147 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 30930.191 ns, cycle 26301: reset_overlap: MEM_DATA[5] read, setup edge 0.147 ns after a clk edge, rst_n released 2.089 ns after presetn, rst_active fell 1.029 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 31280.639 ns, cycle 26599: reset_overlap: MEM_DATA[5] read, setup edge 0.147 ns after a clk edge, rst_n released 3.265 ns after presetn, rst_active fell 2.205 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 31631.087 ns, cycle 26897: reset_overlap: MEM_DATA[5] read, setup edge 0.147 ns after a clk edge, rst_n released 4.441 ns after presetn, rst_active fell 3.381 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 31972.127 ns, cycle 27187: reset_overlap: MEM_DATA[5] read, setup edge 0.147 ns after a clk edge, rst_n released 5.617 ns after presetn, rst_active fell 4.557 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 32313.167 ns, cycle 27477: reset_overlap: MEM_DATA[5] read, setup edge 0.147 ns after a clk edge, rst_n released 6.793 ns after presetn, rst_active fell 5.733 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 32654.207 ns, cycle 27767: reset_overlap: MEM_DATA[5] read, setup edge 0.147 ns after a clk edge, rst_n released 7.969 ns after presetn, rst_active fell 6.909 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 32995.247 ns, cycle 28057: reset_overlap: MEM_DATA[5] read, setup edge 0.147 ns after a clk edge, rst_n released 9.145 ns after presetn, rst_active fell 8.085 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 33336.287 ns, cycle 28347: reset_overlap: MEM_DATA[5] read, setup edge 0.147 ns after a clk edge, rst_n released 10.321 ns after presetn, rst_active fell 9.261 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 33677.327 ns, cycle 28637: reset_overlap: MEM_DATA[5] read, setup edge 0.147 ns after a clk edge, rst_n released 11.497 ns after presetn, rst_active fell 10.437 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 34018.367 ns, cycle 28927: reset_overlap: MEM_DATA[5] read, setup edge 0.147 ns after a clk edge, rst_n released 12.673 ns after presetn, rst_active fell 11.613 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 34359.407 ns, cycle 29217: reset_overlap: MEM_DATA[5] read, setup edge 0.147 ns after a clk edge, rst_n released 13.849 ns after presetn, rst_active fell 12.789 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 34700.447 ns, cycle 29507: reset_overlap: MEM_DATA[5] read, setup edge 0.147 ns after a clk edge, rst_n released 15.025 ns after presetn, rst_active fell 13.965 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 35030.903 ns, cycle 29788: reset_overlap: MEM_DATA[5] read, setup edge 0.147 ns after a clk edge, rst_n released 16.201 ns after presetn, rst_active fell 15.141 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 35361.359 ns, cycle 30069: reset_overlap: MEM_DATA[5] read, setup edge 0.147 ns after a clk edge, rst_n released 17.377 ns after presetn, rst_active fell 16.317 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 35691.815 ns, cycle 30350: reset_overlap: MEM_DATA[5] read, setup edge 0.147 ns after a clk edge, rst_n released 18.553 ns after presetn, rst_active fell 17.493 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 36022.271 ns, cycle 30631: reset_overlap: MEM_DATA[5] read, setup edge 0.147 ns after a clk edge, rst_n released 19.729 ns after presetn, rst_active fell 18.669 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
BENCH FAIL at 36352.727 ns, cycle 30912: reset_overlap: MEM_DATA[5] read, setup edge 0.147 ns after a clk edge, rst_n released 20.905 ns after presetn, rst_active fell 19.845 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
[cycle 38273] reset_overlap: MEM_DATA[5] read, phase 0: 20 refused, 53 served, 26 failed, served in reset at edges -3 -2 -1 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22
[cycle 38273] reset_overlap:   first served in reset: MEM_DATA[5] read, setup edge 0.147 ns after a clk edge, rst_n released 0.913 ns after presetn, rst_active fell -0.147 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
[cycle 54906] reset_overlap: VLARB_LOW[3] write, phase 1: 20 refused, 53 served, 42 failed, refused yet written at edges 23 24 25 26 27 28 29 30 31 32 33 34 35 36 37 38, served in reset at edges -3 -2 -1 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22
[cycle 54906] reset_overlap:   first refused yet written: VLARB_LOW[3] write, setup edge 0.441 ns after a clk edge, rst_n released 31.195 ns after presetn, rst_active fell 30.135 ns after the setup edge: refused, yet the register reads 00004502, not its reset value 00004003
[cycle 54906] reset_overlap:   first served in reset: VLARB_LOW[3] write, setup edge 0.441 ns after a clk edge, rst_n released 0.619 ns after presetn, rst_active fell -0.441 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
[cycle 75892] reset_overlap: VLARB_LOW[3] read, phase 1: 20 refused, 53 served, 26 failed, served in reset at edges -3 -2 -1 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22
[cycle 75892] reset_overlap:   first served in reset: VLARB_LOW[3] read, setup edge 0.441 ns after a clk edge, rst_n released 0.619 ns after presetn, rst_active fell -0.441 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
[cycle 92560] reset_overlap: MEM_DATA[5] write, phase 2: 19 refused, 54 served, 43 failed, refused yet written at edges 24 25 26 27 28 29 30 31 32 33 34 35 36 37 38 39, served in reset at edges -3 -2 -1 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23
[cycle 92560] reset_overlap:   first refused yet written: MEM_DATA[5] write, setup edge 0.735 ns after a clk edge, rst_n released 32.077 ns after presetn, rst_active fell 31.017 ns after the setup edge: refused, yet the register reads 02bf52fd, not its reset value 00000000
[cycle 92560] reset_overlap:   first served in reset: MEM_DATA[5] write, setup edge 0.735 ns after a clk edge, rst_n released 0.325 ns after presetn, rst_active fell -0.735 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
[cycle 113579] reset_overlap: MEM_DATA[5] read, phase 2: 19 refused, 54 served, 27 failed, served in reset at edges -3 -2 -1 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23
[cycle 113579] reset_overlap:   first served in reset: MEM_DATA[5] read, setup edge 0.735 ns after a clk edge, rst_n released 0.325 ns after presetn, rst_active fell -0.735 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
[cycle 130247] reset_overlap: VLARB_LOW[3] write, phase 3: 19 refused, 54 served, 43 failed, refused yet written at edges 24 25 26 27 28 29 30 31 32 33 34 35 36 37 38 39, served in reset at edges -3 -2 -1 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23
[cycle 130247] reset_overlap:   first refused yet written: VLARB_LOW[3] write, setup edge 1.029 ns after a clk edge, rst_n released 31.783 ns after presetn, rst_active fell 30.723 ns after the setup edge: refused, yet the register reads 00000107, not its reset value 00004003
[cycle 130247] reset_overlap:   first served in reset: VLARB_LOW[3] write, setup edge 1.029 ns after a clk edge, rst_n released 0.031 ns after presetn, rst_active fell -1.029 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
[cycle 151266] reset_overlap: VLARB_LOW[3] read, phase 3: 19 refused, 54 served, 27 failed, served in reset at edges -3 -2 -1 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23
[cycle 151266] reset_overlap:   first served in reset: VLARB_LOW[3] read, setup edge 1.029 ns after a clk edge, rst_n released 0.031 ns after presetn, rst_active fell -1.029 ns after the setup edge: served, though it started 3 pclk cycles into the core reset
[cycle 151266] reset_overlap: sweep done, 584 trials, 276 failed
[cycle 161955] reset_overlap: presetn first with a MEM_DATA write waiting, rst_n 8.2 ns after the APB reset ends
[cycle 162397] reset_overlap: write refused, MEM_DATA[5]   written
[cycle 165943] reset_overlap: presetn first with a MEM_DATA write waiting, rst_n 14.0 ns after the APB reset ends
[cycle 166590] reset_overlap: write refused, MEM_DATA[5]   written
[cycle 170135] reset_overlap: presetn first with a MEM_DATA write waiting, rst_n 20.4 ns after the APB reset ends
[cycle 170552] reset_overlap: write refused, MEM_DATA[5]   written
BENCH FAIL: 279 checks failed
