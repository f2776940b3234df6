Runs
====

Every run that decided something, newest last. Timing is at SS with ideal clocks
until the clock tree is built. Hold is judged only after the tree, and overflow
and DRC only after routing, so those columns stay empty before. Area is the
standard-cell area with taps, and utilization is of the area outside the macros.
A record of each run that changed the flow or the RTL is linked in the last column.
The pictures and report excerpts here are copied from the build by ``make record``.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2), utilization
     - commit
     - record
   * - P1
     - rc_bank, 84 x 118 um, ``MISS_ENTRIES`` 16
     - placement
     - +8.8
     - 0
     -
     -
     -
     -
     - 16c2356
     - :doc:`size`
   * - P2
     - rc_top, 361.5 x 276.2 um
     - placement
     - -446 (scan enable), -197.6 (core_clk)
     -
     -
     -
     -
     - 27.7%
     - before e23c6e8
     - :doc:`placement`
   * - P3
     - rc_bank, 106 x 131 um, ``MISS_ENTRIES`` 22
     - placement
     - +2.6
     - 0
     -
     -
     -
     - 4,028.8, 42.8%
     - e23c6e8
     - :doc:`placement`
   * - P4
     - rc_top
     - placement
     - -61.6
     - -3,927.1
     -
     -
     -
     - 8,086.9, 28.2%
     - e23c6e8
     - :doc:`placement`
   * - P5
     - rc_top
     - placement
     - -24.2
     - -1,037.4
     -
     -
     -
     - 8,069.1, 28.1%
     - 8edadeb
     - :doc:`placement`
   * - P6
     - rc_bank
     - placement
     - +3.1
     - 0
     -
     -
     -
     - 4,027.6, 42.8%
     - 8edadeb
     - :doc:`placement`
   * - P7
     - rc_bank, final revision, 106 x 131 um
     - placement
     - -8.1
     - -83.2
     -
     -
     -
     - 5,139.1, 54.6%
     - 6e989c0
     - :doc:`placement`
   * - P10
     - rc_top, wait counter of the oldest miss off the choice
     - placement
     - -23.0
     - -219.1
     -
     -
     -
     - 8,173.9, 28.5%
     - 3d77454
     - :doc:`placement`
   * - B1
     - rc_bank, first back end (before the sequencer change)
     - global route
     - -97.3
     - -1,316
     - -58.8
     - 0
     -
     - 4,467 after the tree, 47.5%
     - 05b5171 scripts, RTL of a4a6dc3
     - :doc:`bank_backend`
   * - B2
     - rc_bank, pin gaps blocked, scan_en single-cycle
     - clock tree (global route stopped)
     - -39.4 after the tree
     - -62,848
     - +2.8
     - not converged
     -
     -
     - 05b5171
     - :doc:`bank_backend`
   * - B3
     - rc_bank, scan_en four cycles, density 0.62, routability
     - clock tree (global route stopped)
     - -0.1 after the tree
     - -0.1
     - +6.3
     - not converged
     -
     -
     - 52df037
     - :doc:`bank_backend`
   * - B4
     - rc_bank, pin gaps at 60% again
     - clock tree (global route stopped)
     - +0.7 after the tree
     - 0
     - +7.8
     - not converged
     -
     -
     - 52df037 with the gaps of 4989b93
     - :doc:`bank_backend`
   * - B5
     - rc_bank, density 0.75 again
     - clock tree (global route stopped)
     - -0.2 after the tree
     - -0.2
     - +7.2
     - not converged
     -
     -
     - 4989b93
     - :doc:`bank_backend`
   * - P11
     - rc_top, flow of commit 4989b93 (scan_en over four cycles), views of the B5 bank
     - placement
     - -38.5
     - -1,594.1
     -
     -
     -
     - 8,170.4, 28.5%
     - 4989b93
     - :doc:`placement`
   * - T1
     - rc_top, first clock tree on P10
     - clock tree, hold repair off (global route stopped)
     - -162.2 after the tree
     - -896,495
     - -171.5
     - not converged
     -
     -
     - dc7c7ea scripts on P10
     - :doc:`top_backend`
   * - P12
     - rc_bank, final revision on the RTL of 261faa3 and later
     - placement
     - -7.6
     - -9.0
     -
     -
     -
     - 5,204.2, 55.3%
     - c9c4854
     - :doc:`placement`
   * - B6
     - rc_bank, 108 x 131 um, macro readers fenced in the pin gaps
     - global route (stopped)
     - -14.7 placed, -7.1 after the tree
     -
     - +7.5
     - not converged after 51 extra iterations
     -
     - 4,099.8, 42.4%
     - before 7e136b3
     - :doc:`bank_backend`
   * - B9
     - rc_bank, gaps without rows, macro cells fenced in a column and the channel
     - global route
     - -121.9 after repair
     - -442.4
     - -7.1
     - 0
     -
     - 4,085.7, 42.2% placed
     - before 7e136b3
     - :doc:`bank_backend`
   * - B10
     - rc_bank, port registers fenced too
     - global route (hold repair stopped after 70 minutes)
     - -2.6 placed, +3.3 after the tree, -14.4 after setup repair
     -
     - +7.4 after the tree, -36.2 at global route
     - 0
     -
     - 4,082.9, 42.2% placed
     - 7e136b3
     - :doc:`bank_backend`
   * - B11
     - rc_bank, B10's tree, global route without hold repair, then detailed route
     - see :doc:`bank_backend`
     - -94.3 at global route
     - -196.6 at global route
     - -35.9 at global route
     - 0
     - see :doc:`bank_backend`
     -
     - 7e136b3
     - :doc:`bank_backend`
   * - F1
     - rc_bank, final revision, 108 x 131 um, flow of B9
     - placement
     - -117.0
     - -191.7
     -
     -
     -
     - 5,194.3, 53.7%
     - before 7e136b3
     - :doc:`bank_backend`
   * - F2
     - rc_bank, final revision, flow of 7e136b3
     - placement
     - -10.9
     - -32.5
     -
     -
     -
     - 5,231.4, 54.1%
     - 7e136b3
     - :doc:`bank_backend`
   * - P13
     - rc_top, 365.5 x 276.2 um, scan_en crossings over four periods
     - placement
     - -1.9
     - -9.7
     -
     - probe 351
     -
     - 8,188.5, 28.5%
     - bd8ee5f
     - :doc:`top_backend`
   * - P15
     - rc_top, pass-through pins every fourth M6 track, port buffers on their flops
     - placement
     - -26.0
     - -487.7
     -
     - probe 25
     -
     - 8,187.9, 28.5%
     - bd8ee5f
     - :doc:`top_backend`
   * - C7
     - rc_top, skew-balanced tree on P15
     - clock tree
     - -67.5
     - -743.0
     - -121.7 (bank paths left out of repair)
     -
     -
     - 10,184.5
     - bd8ee5f
     - :doc:`top_backend`
   * - C9
     - rc_top, gates delayed ahead of their pins, on P15
     - clock tree
     - -41.0
     - -164.8
     - -82.6 (bank paths left out of repair)
     -
     -
     - 10,005.1
     - 78f465e
     - :doc:`top_backend`
   * - B12
     - rc_bank, input registers alone fenced at the pin edge
     - global route (stopped)
     - -12.2 placed
     - -18.4 placed
     -
     - not converged after 561 extra iterations
     -
     - 4,081.6, 42.2% placed
     - 78f465e
     - :doc:`bank_backend`
   * - B13
     - rc_bank, walled-in corners filled, density 0.592, trees without double spacing
     - detailed route, ECO stopped
     - -37.0 at global route, -91.6 extracted
     - -116.3 at global route, -1,064.6 extracted
     - -0.8 at global route, -0.8 extracted
     - none after 11 extra iterations
     - 0 after 10 iterations
     - 4,103.0, 42.4% placed
     - 73618d0
     - :doc:`bank_backend`
   * - B14
     - rc_bank, one-hot miss key select (RTL)
     - detailed route (stopped)
     - -69.3 at global route
     - -5,543.3 at global route
     - -54.1 at global route
     - none after 22 extra iterations
     -
     -
     - b5dd79a
     - :doc:`bank_backend`
   * - B15
     - rc_bank, setup margin at global route, hold left to the ECO
     - ECO route (stalled at 7 violations)
     - -19.4 at global route, -67.2 extracted
     - -27.5 at global route, -318.2 extracted
     - -43.4 extracted at FF
     - none after 22 extra iterations
     - 0 after 30 iterations; 7 in the ECO route
     -
     - 179cb00
     - :doc:`bank_backend`
   * - B15R
     - rc_bank, B15's route with fill, GDS and views, no ECO
     - sign-off run (SIGNOFF FAIL, 20 of 28 checks pass)
     - -67.2
     - -318.2
     - -43.4 at FF
     - none
     - 0 (DRC deck clean)
     - 4,555.2
     - 179cb00
     - :doc:`bank_backend`
   * - G3
     - rc_top, C9 with no M6 routing margin
     - global route
     - -95.8
     - -646.8
     - -190.3 (bank paths left out of repair)
     - 0
     -
     - not counted
     - 16b31b3 with the settings of 6082c61
     - :doc:`top_backend`
   * - G4r
     - rc_top, G3 with setup repaired again after hold
     - global route
     - -35.3
     - -329.7
     - -190.3 (bank paths left out of repair)
     - 0
     -
     - not counted
     - 16b31b3 with the settings of 6082c61
     - :doc:`top_backend`
   * - R1
     - rc_top, detailed route of G4r
     - detailed route (stopped)
     - -35.3 at global route
     - -329.7 at global route
     - -190.3 at global route (bank paths left out of repair)
     - 0
     - 26,692 after the first iteration, 21,408 at 20% of the second
     - not counted
     - 16b31b3 with the settings of 6082c61
     - :doc:`top_backend`
   * - B16R
     - rc_bank, B16's route (commit 63297f0) with fill, GDS and views, no ECO
     - sign-off run (SIGNOFF OPEN, 24 checks pass, 4 open)
     - -67.2
     - -318.2
     - -43.4 at FF
     - none
     - 0 (DRC deck clean)
     - 4,555.2
     - 63297f0
     - :doc:`bank_backend`
   * - P-a
     - rc_bank, B16's placement, tree with clock nets estimated on M3 (probe)
     - clock tree
     - -0.2
     -
     - +7.8 at FF after 5,574 hold buffers (hold skew -98.2 before)
     -
     -
     -
     - a89d93e with the clock estimate of 41675d4
     - :doc:`bank_backend`
   * - P-b
     - rc_bank, P-a with every register leaf brought to the latest one (probe)
     - clock tree (stopped by RSZ-0060)
     -
     -
     - hold repair stopped at 6,082 buffers; 4,112 endpoints missed before it
     -
     -
     -
     - a89d93e with the settings of the probe
     - :doc:`bank_backend`
   * - B17a
     - rc_bank, P-b with scan chains ordered by clock net
     - global route (not converged)
     -
     -
     - 788 endpoints missed before hold repair, 2,145 hold buffers
     - 229 after 100 extra iterations
     -
     -
     - a89d93e with the settings of the run
     - :doc:`bank_backend`
   * - P-c
     - rc_bank, B17a's placement, tree without the leaf balance (probe)
     - global route (not converged)
     - +1.1 at the tree
     -
     - +7.5 at FF after 1,494 hold buffers (618 endpoints missed before)
     - 164 after 100 extra iterations
     -
     -
     - a89d93e with the settings of the run
     - :doc:`bank_backend`
   * - B17
     - rc_bank, clock estimate on M3, clock layers M2-M5, scan port buffers
     - sign-off run after the ECO stage (24 checks pass; slack, clocks and
       electrical open; record failed only on its pending row, since removed)
     - -19.3 at global route; -74.2 extracted before the ECO, -40.6 after
     - -20.9 at global route; -484.9 extracted before the ECO, -148.9 after
     - -49.2 at global route; -53.6 extracted before the ECO, -10.8 after
     - none after 29 extra iterations
     - 0 after 22 iterations; 0 after the ECO's 51
     - 4,769.1 (5,570 hold buffers at the tree, 1,827 in the ECO)
     - 41675d4
     - :doc:`bank_backend`
   * - B17R
     - rc_bank, B17's route with fill, GDS and views, no ECO
     - sign-off run (SIGNOFF OPEN, 24 checks pass; slack, clocks, electrical
       and record open)
     - -74.2
     - -484.9
     - -53.6 at FF
     - none
     - 0 (DRC deck clean)
     - 4,632.2
     - 41675d4
     - :doc:`bank_backend`
   * - B18
     - rc_bank, B17 with hold repaired at global route, the tree's cells held
     - global route (stopped in hold repair)
     - -19.3 before hold repair
     -
     - -48.9 before hold repair
     - none
     -
     -
     - 41675d4 with the settings of the run
     - :doc:`bank_backend`
   * - R2
     - rc_top, detailed route of G4r at ten threads
     - detailed route (running when recorded)
     - -35.3 at global route
     - -329.7 at global route
     - -190.3 at global route (bank paths left out of repair)
     - 0
     - 26,692 after the first iteration, 3 from the 32nd to the 50th
     - not counted
     - a89d93e (route script), G4r's database
     - :doc:`top_backend`
   * - B17e
     - rc_bank, B17's route through the ECO of 4cece30 (constraints read again
       on the extracted parasitics), fill, GDS and views
     - sign-off run, recorded (SIGNOFF OPEN: 24 checks pass; slack, clocks and
       electrical open)
     - -74.2 before the ECO, -12.1 after
     - -484.9 before the ECO, -29.1 after
     - -53.6 before the ECO, -12.1 after
     - none
     - 0 after the ECO's 15 iterations (DRC deck clean)
     - 4,785.5 (2,052 hold buffers in the ECO)
     - 4cece30
     - :doc:`bank_backend`
   * - B19
     - rc_bank, gated leaves cut into groups of 30 um at the tree, hold buffers up to 25%
     - global route (stopped)
     - -287.0 before repair, -152.1 after
     -
     - -129.2
     - none
     -
     - not counted (5,873 hold buffers at the tree)
     - ec749fd with the tree change of the run (not kept)
     - :doc:`bank_backend`
   * - E2
     - rc_bank, a second ECO round on B17e
     - sign-off run (stopped after slack and electrical)
     - -37.1 at sign-off
     -
     - -21.9 at sign-off (every corner)
     - none
     - 0 after 14 iterations
     - 213 more hold buffers
     - ec749fd (ECO script of 4cece30)
     - :doc:`bank_backend`
   * - E3
     - rc_bank, B17's route with clock leaves cut in the ECO stage (two runs)
     - ECO route (stopped)
     - -74.2 before the ECO
     -
     - -53.6 before the ECO
     - none
     - 29 to 52 after 21 iterations
     - 2,355 hold buffers
     - not committed (the cut)
     - :doc:`bank_backend`
   * - R3
     - rc_top, detailed route of G4r at ten threads, ending after its 20th iteration;
       final stage without ECO, GDS with B17e's bank, sign-off and own checks
     - sign-off run (SIGNOFF FAIL: 16 checks pass; recorded through the committed
       configuration with the pending rows: SIGNOFF OPEN)
     - -258.4 extracted, routed bank views
     - -73,061.9
     - -32.6 extracted
     - 0
     - 4 (3 shorts, one M3 spacing)
     - 9,984 standard cells (171,426 instances with fill)
     - ec749fd (route script), G4r's database
     - :doc:`top_backend`
   * - E4
     - rc_bank, B17's route through the ECO stage with its changed nets estimated; fill,
       GDS, views
     - sign-off run, recorded (SIGNOFF OPEN: 25 checks pass; slack and clocks open)
     - -74.2 before the ECO, -15.9 after
     - -484.9 before the ECO, -51.3 after
     - -53.6 before the ECO, met after
     - none
     - 0 after the ECO's 35 iterations
     - 4,772.6 (1,358 hold buffers in the ECO)
     - c550a07
     - :doc:`bank_backend`
   * - G5
     - rc_top, C9's placement, tree against B17e's views, clock wires estimated on M3,
       hold repair over the banks' paths
     - global route (legalization failed after hold repair)
     - -163.4 after the tree, -174.7 at global route
     - -35,883 after the tree
     - -30.5 after the tree, -43.1 at global route
     - 0
     -
     - not counted (15,347 hold buffers at the tree)
     - 7f620cf with the settings of the run
     - :doc:`top_backend`
   * - T1
     - rc_top from its floorplan, merge input register (RTL of 33d0749), pass-through regions
       108 um long with the input buffers at the edge end, tree against E4's views on M3,
       pb_clk balanced, hold delay cells allowed
     - global route (the first run's hold repair there stopped by hand; the second run,
       setup repair only, goes on to detailed route)
     - -21.9 placed, -42.6 after the tree
     - -448.1 after the tree
     - -17.4 after the tree; -167.6 at global route before repair
     - 0 after 27 extra iterations
     -
     - 8,305.4 placed (7,521 hold buffers at the tree)
     - 0e6d288, bc8c655 for global route
     - :doc:`top_backend`
   * - T2
     - rc_top as T1, RTL of 4f4c3ed (on-time lane rule)
     - global route (not converged: 70 extra iterations, then 74 more after the router
       dropped pb_clk's double spacing; stopped after 3 h 37 min)
     - -13.4 placed, -44.3 after the tree
     - -658.2 after the tree
     - -5.3 after the tree
     - not converged
     -
     - 8,304.1 placed (6,508 hold buffers at the tree)
     - bc8c655
     - :doc:`top_backend`
   * - B20
     - rc_bank, B17's placement, leaves balanced as at the top, macro leaves on their own
       driver, hold delay cells allowed
     - global route (stopped)
     - +1.2 after the tree, -180.2 at global route before repair, -63.4 after
     -
     - +6.6 after the tree
     - 0 after 47 extra iterations
     -
     - (4,139 hold buffers at the tree)
     - 4f4c3ed with the settings of the run
     - :doc:`bank_backend`
   * - T3
     - rc_top, T2's placement, trees without double spacing on their roots
     - global route (detailed route started and stopped: pass-through input slew and
       timing not close enough)
     - -44.3 after the tree, -116.3 at global route before repair, -45.4 after (pb_clk
       -11.5)
     - -658.2 after the tree, -882.2 at global route after repair
     - -5.3 after the tree, -125.8 at global route (left to the ECO)
     - 0 after 37 extra iterations
     -
     - as T2
     - 6cd53c5
     - :doc:`top_backend`
   * - R4
     - rc_top, T3's global route, route and ECO stage at ten threads
     - sign-off groups logic, layout, timing and decks (pass but slack, clocks and
       electrical)
     - -81.4 extracted before the ECO, -122.9 after it (a displaced repair buffer);
       sign-off -118.1
     - -1,098.1 after the ECO
     - -60.9 before the ECO, -19.7 after; sign-off -22.7
     - as T3
     - 0 after 6 iterations; 0 after the ECO's route
     - 166,499 cells with fill and taps, 231 hold buffers in the ECO
     - 6cd53c5
     - :doc:`top_backend`
   * - R5
     - rc_top, R4's route through the ECO stage with new cells kept in their region, eight
       threads
     - whole sign-off run, SIGNOFF OPEN, 25 checks pass (``runs/signoff.csv``)
     - -83.2 after the ECO; sign-off -77.7 (68 endpoints)
     - -952.8 after the ECO
     - -18.2 after the ECO; sign-off -22.7 (17 endpoints)
     - as T3
     - 0 after the ECO's route
     - as R4, 299 new cells kept in their region
     - 70b95cc
     - :doc:`top_backend`
   * - T4
     - rc_top, T3's power grid, input buffers over the whole 108 um region
     - global route (not routed, not kept: input slew)
     - -44.3 after the tree, -39.7 at global route after repair (pb_clk met)
     - -701.2 at global route after repair
     - -5.3 after the tree, -35.5 at global route
     - 0 after 11 extra iterations
     -
     - as T2
     - ae26e79 with ``passthru_input_spread`` 108
     - :doc:`top_backend`
   * - T5
     - rc_top, T3's power grid, input buffers over the region's first 64 um
     - detailed route, clean (ECO and final stage in R6); the setting kept
     - -44.3 after the tree, -42.7 on core_clk at global route after repair, pb_clk met
       (the ``scan_mode`` bypass -62.3); -54.5 extracted before the ECO
     - -1,224.3 at global route after repair
     - -5.3 after the tree, -43.0 at global route, -46.6 extracted before the ECO
     - 0 after 14 extra iterations
     - 0 after 4 optimization iterations
     - as T2
     - 768d8c6 with ``passthru_input_spread`` 64
     - :doc:`top_backend`
   * - R6
     - rc_top, T5's route through the ECO and final stages, eight threads
     - whole sign-off run, SIGNOFF OPEN, 25 checks pass (``runs/signoff.csv``)
     - -44.6 after the ECO's repair; sign-off -61.5 (67 endpoints)
     - -719.3 after the ECO's repair
     - met after the ECO (68 hold buffers); sign-off met at every corner
     - as T5
     - 0 after the ECO's route
     - 62,424 cells placed, 270 new cells kept in their region
     - 9396ede (constraints of d5d4c44 at sign-off)
     - :doc:`top_backend`
   * - T6
     - rc_top, T3's power grid, the stage-1 gate on its input's buffer, walker step gates
       opened on every decoded read
     - tree (stopped; the RTL change taken back)
     - -6.4 at placement, -72.1 after the tree (stage-1 gate enable +21.2)
     - -10,485.8 after the tree
     - -29.6 after the tree
     -
     -
     - 48,649 cells placed
     - 62bf211
     - :doc:`top_backend`
   * - T7
     - rc_top, T6's flow with the RTL change taken back, gates fed from the register tree with
       the feed's wire on the trunk
     - tree (stopped)
     - -120.7 before the tree stage's repair
     -
     -
     -
     -
     - as T8
     - eb6f0b8
     - :doc:`top_backend`
   * - T8
     - rc_top, T7's placement, no feeds (control)
     - tree (stopped at global route in favour of T9)
     - -44.3 after the tree
     - -658.2 after the tree
     - -5.3 after the tree, 6,596 hold buffers
     -
     -
     - T7's placement
     - 865154f
     - :doc:`top_backend`
   * - T9
     - rc_top, T7's placement, gates fed from the register tree, the feed's first buffer at
       the trunk
     - global route; detailed route as R7
     - -19.3 after the tree, -16.4 at global route after repair
     - -152.4 after the tree, -102.7 at global route after repair
     - +3.6 after the tree (784 hold buffers), -40.5 at global route
     - 0 after 13 extra iterations
     -
     - T7's placement
     - 93ad86f
     - :doc:`top_backend`
   * - R7
     - rc_top, T9's route through the ECO and final stages, eight threads
     - whole sign-off run, SIGNOFF OPEN (``runs/signoff.csv``)
     - -22.8 after the ECO's repair; sign-off -22.1 (15 endpoints)
     - -129.6 after the ECO's repair; sign-off -137.2
     - sign-off -0.5 at FF (3 endpoints), 91 hold buffers in the ECO
     - as T9
     - 0 after 4 iterations; 0 after the ECO's route
     - 59,917 cells placed
     - 93ad86f
     - :doc:`top_backend`
   * - T10
     - rc_top, T9's placement, gate feeds set again by the gates' flops
     - tree (stopped at global route, not kept)
     - -25.3 after the tree
     - -404.3 after the tree
     - -4.6 after the tree, 4,915 hold buffers
     -
     -
     - T7's placement
     - ccffe61
     - :doc:`top_backend`
   * - F3
     - rc_bank, final revision, flow of 09bb395
     - clock tree (stopped in hold repair, RSZ-0060)
     - -12.4 placed
     - -110.0 placed
     - -103.3 before repair, -43.7 at the stop (7,186 buffers)
     -
     -
     - 5,145.8 placed, 53.2%
     - 09bb395
     - :doc:`bank_backend`
   * - F4
     - rc_bank, final revision, trunk buffers kept out of the macro column
     - clock tree (stopped in hold repair, RSZ-0060)
     - as F3 placed
     - as F3 placed
     - -59.1 before repair, -8.7 at the stop (7,184 buffers)
     -
     -
     - as F3
     - a981ffc
     - :doc:`bank_backend`
   * - F5
     - rc_bank, final revision, F4 with hold buffers up to 25% of the cells
     - clock tree (not kept: legalization, HPWL +87%)
     - -115.5 after the tree
     - -2,604.6 after the tree
     - +2.2 after the tree (7,794 hold buffers)
     -
     -
     - as F3
     - a981ffc with ``hold_buffer_percent`` 25
     - :doc:`bank_backend`
   * - F6
     - rc_bank, final revision, F5 with the placed cells locked in the legalization after hold
       repair
     - clock tree (not kept)
     - -228.6 after the tree
     - -3,037.0 after the tree
     - +7.8 after the tree
     -
     -
     - as F3
     - a981ffc with the settings of the run
     - :doc:`bank_backend`
   * - F7
     - rc_bank, final revision, F5 placed at 3 points over the cells' share
     - clock tree (not kept: the placer's target stayed 0.75)
     - -11.6 placed, -133.8 after the tree
     - -2,294.1 after the tree
     - -4.7 after the tree (7,395 hold buffers)
     -
     -
     - 5,147.6 placed, 53.2%
     - a981ffc with the settings of the run
     - :doc:`bank_backend`
   * - F8
     - rc_bank, final revision, F5 with detailed improvement after the legalization of the
       hold buffers, the tree's and the fenced cells held
     - global route (stopped after 96 extra iterations, not converged)
     - -15.2 after the tree
     - -31.9 after the tree
     - -8.1 after the tree (7,794 hold buffers)
     - not converged; 70,521 after five extra iterations (probe outside the flow)
     -
     - as F3
     - 1fa7431
     - :doc:`bank_backend`
   * - B25
     - rc_bank, base, rebuilt with the final bank's script changes in place (settings unset)
     - clock tree (check of the base's results)
     - -0.2 after the tree, as B17
     - -0.2 after the tree
     - +7.8 after the tree (5,570 hold buffers)
     - 124 after five extra iterations (probe outside the flow)
     -
     - as B17
     - 1fa7431
     - :doc:`bank_backend`
   * - F9
     - rc_bank, final revision, F8 with delay buffers ahead of the slot gates' clock pins
     - clock tree (not kept: the hold buffers' wire hardly changed)
     - -23.3 after the tree
     - -60.8 after the tree
     - -34.6 after the tree (7,242 hold buffers)
     -
     -
     - as F3
     - 1fa7431 with a scratch change of the tree stage
     - :doc:`bank_backend`
   * - F10
     - rc_bank, final revision, F8's placement with the chains stitched again along the tree
     - global route (stopped after 115 extra iterations, not converged)
     - +0.9 after the tree
     - 0 after the tree
     - +0.9 after the tree (1,636 hold buffers)
     - not converged; 1,607 after five extra iterations (probe outside the flow)
     -
     - as F3
     - 40f2a3e's scripts
     - :doc:`bank_backend`
   * - F11
     - rc_bank, final revision, F10 with drivers on the slow leaves
     - global route (stopped after 92 extra iterations, not converged)
     - +1.0 after the tree
     - 0 after the tree
     - +3.4 after the tree (1,714 hold buffers)
     - not converged
     -
     - as F3
     - 40f2a3e's scripts
     - :doc:`bank_backend`
   * - E6
     - rc_bank, B17's route through the ECO stage with SLVT in its sizing; fill, GDS, views
     - sign-off run, recorded (SIGNOFF OPEN: 26 checks pass; slack and clocks open)
     - -74.2 before the ECO, +1.8 after its repair, -5.7 after the final stage
     - -14.0 after the final stage
     - +0.7 after the final stage (1,363 hold buffers in the ECO)
     - none
     - 0 after the ECO's route
     - as E4
     - 7cf33d7
     - :doc:`bank_backend`
   * - E7
     - rc_bank, E6 with a 10 ps setup margin in the ECO's repair
     - final stage (not kept)
     - +10.9 after the ECO's repair, -17.0 after the final stage
     - -35.7 after the final stage
     - +0.5 after the final stage
     - none
     -
     - as E4
     - 40f2a3e
     - :doc:`bank_backend`
   * - R8
     - rc_top, T9's route through the ECO stage with SLVT in its sizing, against E6's views
     - final stage (sign-off stopped, superseded by R9)
     - -47.5 before the ECO, +0.0 after its repair, -22.5 after the final stage
     - -165.9 after the final stage
     - +0.4 after the final stage (50 hold buffers in the ECO)
     - as T9
     - 0 after the ECO's route
     - as R7
     - 40f2a3e without the setup margin
     - :doc:`top_backend`
   * - R9
     - rc_top, R8 with a 25 ps setup margin in the ECO's repair
     - whole sign-off run, SIGNOFF OPEN (``runs/signoff.csv``)
     - +22.7 after the ECO's repair; sign-off -20.4 (15 endpoints)
     - -98.8 after the final stage
     - sign-off -0.4 at FF (3 endpoints), 51 hold buffers in the ECO
     - as T9
     - 0 after the ECO's route
     - as R7 (492 cells resized in the ECO, 468 of them to SLVT)
     - 7cf33d7
     - :doc:`top_backend`
   * - F12
     - rc_bank, final revision, F11 with the macro clock wires at default width and the
       overflow left after 50 global route iterations passed to the detailed router
     - detailed route (stopped after seven iterations, 20,982 violations)
     - +1.0 after the tree, -148.4 after repair at global route
     - -2,036.8 at global route
     - +3.4 after the tree, -135.7 at global route (left to the ECO stage)
     - 1,455 after 50 extra iterations
     - 20,982 after seven iterations
     - as F3
     - 8595430's scripts
     - :doc:`bank_backend`
   * - R10
     - rc_top, R9's final database and extraction through a second ECO round (changed nets
       estimated from placement) and the final stage, six threads
     - whole sign-off run, SIGNOFF OPEN (``runs/signoff.csv``); slack open on hold alone
     - -20.4 before the round, +25.8 after its repair; sign-off met
     - 0 after the final stage
     - sign-off -0.43 at FF (2 endpoints)
     - as T9
     - 0 after the round's route
     - as R9 (11 cells resized in the round)
     - 8595430's scripts, by hand
     - :doc:`top_backend`
   * - F13
     - rc_bank, final revision, F8's placement with each gate's flops stitched nearest first
     - detailed route (stopped in its fifteenth iteration; the flow now stops after 20)
     - -4.8 after the tree, -168.6 after repair at global route
     - -6.2 after the tree, -1,063.1 at global route
     - +0.7 after the tree (1,942 hold buffers), -80.8 at global route (left to the ECO stage)
     - 779 after five extra iterations (probe), 357 after 50
     - 1,588 after iteration 14
     - as F3
     - 6674093
     - :doc:`bank_backend`
   * - F14
     - rc_bank, final revision, F8's placement, the slot gates without trees of their own
     - clock tree (not kept: 2,481 hold buffers, clock wire hardly shorter)
     -
     -
     -
     -
     -
     - as F3
     - d0c902b with a settings change
     - :doc:`bank_backend`
   * - F15
     - rc_bank, final revision, F14 with the chains stitched nearest first
     - clock tree (not kept: 2,697 hold buffers)
     -
     -
     -
     -
     -
     - as F3
     - 6674093 with a settings change
     - :doc:`bank_backend`
   * - F16
     - rc_bank, final revision, placed with 20% of the band's rows under fixed fill cells, as F13
       from there
     - global route probe (not kept)
     - -12.1 placed, -5.2 after the tree
     - -5.2 after the tree
     - 2,106 hold buffers
     - 3,174 after five extra iterations, mostly in the south-east corner
     -
     - 5,145.0, 53.2%
     - 6674093 with a scratch change of the placement stage
     - :doc:`bank_backend`
   * - F17
     - rc_bank, final revision, as F16 with 30% of the band's rows
     - global route probe (not kept)
     - -9.6 placed, +1.0 after the tree
     - 0 after the tree
     - 1,908 hold buffers
     - 3,922 after five extra iterations, mostly in the south-east corner
     -
     - 5,144.7, 53.2%
     - 6674093 with a scratch change of the placement stage
     - :doc:`bank_backend`
   * - F18
     - rc_bank, final revision, F13 without the walk's penalty for a hop into another leaf
     - global route probe (not kept)
     - -4.3 after the tree
     - -6.8 after the tree
     - 2,107 hold buffers
     - 766 after five extra iterations
     -
     - as F3
     - 6674093 with a scratch change of the restitch
     - :doc:`bank_backend`
   * - F19
     - rc_bank, final revision, as F16 with 10% of the band's rows
     - global route probe (not kept)
     - -14.3 placed, -2.1 after the tree
     - -2.1 after the tree
     - 2,523 hold buffers
     - 933 after five extra iterations
     -
     - as F16
     - 6674093 with a scratch change of the placement stage
     - :doc:`bank_backend`
   * - F20
     - rc_bank, final revision, as F16 with 20% of the band's west part alone
     - global route probe (not kept)
     - -11.8 placed, +1.8 after the tree
     - 0 after the tree
     - 2,176 hold buffers
     - 1,089 after five extra iterations
     -
     - as F16
     - 6674093 with a scratch change of the placement stage
     - :doc:`bank_backend`
   * - E8
     - rc_bank, E6's final database and extraction through a second ECO round (changed nets
       estimated from placement), by hand
     - final stage (not kept)
     - -5.7 before the round, +0.1 after its repair, -10.8 after the final stage
     - -18.0 after the final stage
     - +2.3 after the final stage (212 hold buffers in the round)
     - none
     - 0 after the round's route
     - as E4
     - 6674093's scripts
     - :doc:`bank_backend`
   * - F21
     - rc_bank, final revision, placed in the placer's routability mode, as F13 from there
     - global route probe (not kept)
     - -14.6 placed, -19.4 after the tree
     - -38.4 after the tree
     - 1,938 hold buffers
     - 64,125 after five extra iterations
     -
     - 5,137.7, 53.1%
     - 621b4e1 with a settings change
     - :doc:`bank_backend`
   * - F22
     - rc_bank, final revision, F13's global route through a detailed route stopped after
       iteration 3, to place its violations
     - ECO stage (stopped in hold repair's legalization, DPL-0036)
     - -92.4 extracted, -20.2 after the ECO's setup repair
     - -2,565.4 extracted, -158.4 after the repair
     - -53.4 at FF on 640 endpoints before hold repair
     - as F13
     - 9,972 after iteration 3, 6,383 of them in and east of the columns
     - as F3
     - 7091e1e
     - :doc:`bank_backend`
   * - F23
     - rc_bank, final revision, F22's ECO stage with the kit's delay cells in hold repair
     - ECO stage's route (third attempt; 128,535 violations after iteration 1)
     - -20.2 after the ECO's setup repair
     -
     - -31.9 at FF after hold repair (TNS -36.3, from -53.4 on 640 endpoints)
     - as F13
     - 194,210 after the ECO route's iteration 0, 128,535 after iteration 1
     - about 1% more than F22
     - 7091e1e with the delay cells in the settings
     - :doc:`bank_backend`
   * - F24
     - rc_bank, final revision, F23 with a hold margin of 3 ps
     - ECO stage, past hold repair (stopped, not kept)
     - as F23
     -
     - -31.9 at FF after hold repair (504 endpoints before it)
     - as F13
     -
     - about 0.8% more than F22
     - 7091e1e with settings changes
     - :doc:`bank_backend`
   * - K1 bank
     - rc_bank, ``make -k -j2 signoff THREADS=6`` on a clean clone, with the back end's thread
       counts pinned (bank 4, route 8)
     - sign-off run by make (SIGNOFF OPEN: 26 checks pass; slack and clocks open)
     - -144.9 at global route before repair, -19.3 after it, -74.2 before the ECO, -5.7 after
       the final stage, as E6
     - -14.0 after the final stage
     - +0.7 after the final stage
     - none
     - 0 after the route (1,349 s at 8 threads) and after the ECO's route
     - as E6
     - 9225c56
     - :doc:`bank_backend`
   * - K1 top
     - rc_top, the same make, top stages at 8 threads, against K1's bank views
     - both ECO rounds and final stage; sign-off run by make, SIGNOFF FAIL with 25 passing
       (slack met, failed on its stale pending row; clocks, electrical, levels open)
     - -139.0 at global route before repair; +8.9 after round 1's final stage, +24.3 after
       round 2's
     - 0 after round 2's final stage
     - +1.2 and +2.6 after the rounds' final stages (on the flow's reference register in
       round 1 and the fast corner's in round 2); sign-off +2.6 at FF
     - none
     - 0 after the route; 13,427 after round 1's ECO route, 2,060 after round 2's (router
       calls after stops on DRT-1231 in the same session)
     - as T9
     - 9225c56 (round 2 with 2477ab7's files, the same for these stages)
     - :doc:`top_backend`
   * - K1 final bank
     - rc_bank, final revision, the same make: four threads through global route, eight in
       detailed route (end iteration 20)
     - detailed route (ECO stage stopped for a new route)
     - as F13 through global route
     -
     - as F13 through global route
     - as F13 (357 after 50 extra iterations)
     - 2,363 after iteration 20 (1,555 after iteration 16)
     - as F13
     - 9225c56
     - :doc:`bank_backend`
   * - F25
     - rc_bank, final revision, K1's route through the ECO stage with only abutting cells' nets
       rerouted and no hold margin, by hand
     - ECO route (not kept)
     - -221.9 before repair
     -
     - -69.3 before repair (43 hold buffers)
     - as F13
     - 86,394 after the ECO route's iteration 0
     - as K1
     - d649212 with settings changes
     - :doc:`bank_backend`

   * - K2 top
     - rc_top, K1's clone taken on by make at later commits: both ECO rounds again, each
       router attempt after a stop in a process of its own
     - both ECO rounds, final stage, GDS; sign-off run by make, SIGNOFF OPEN with 26 passing
       (clocks, electrical, levels open)
     - +9.0 after round 1's final stage, +24.3 after round 2's; sign-off +23.4
     - 0
     - +1.2 and +2.6 after the rounds' final stages; sign-off +2.8 at FF
     - none
     - 0 after each round's ECO route (round 1: 21,991 after iteration 0 of its third
       attempt; round 2: 3,657 after iteration 0 of its second)
     - as T9
     - e306066 (round 2 routed at 359cd27 with the same stage inputs)
     - :doc:`top_backend`
   * - K2 final bank
     - rc_bank, final revision, the same make: K1's route through the ECO stage with F25's
       settings, then the final stage on the route's database instead
     - ECO stage (not used); final stage, GDS and views from the detailed route
     - -1,567.2 after the ECO stage; -221.9 on the route's database
     - -76,330.4 after the ECO; -2,845.7 on the route's
     - -38.9 after the ECO; -69.3 on the route's
     - as F13
     - 25,777 after the ECO's route (8 iterations); 2,363 on the route's
     - as F13
     - 359cd27 (ECO), ec5b639 (final stage)
     - :doc:`bank_backend`
   * - K2 final top
     - rc_top, final revision: the ECO stage on K2's base top against the views of K2's final
       bank
     - ECO, final stage, GDS, hand-off; sign-off run with ``--record``, SIGNOFF OPEN with 24
       passing (DRC, slack, clocks, electrical, levels open)
     - +24.1 before repair, +25.1 after the final stage
     - 0
     - -8.5 before repair, -1.1 at FF after the final stage (one endpoint)
     - none
     - 0 after the ECO's route (664 after iteration 0 of its second attempt)
     - as K2's base top, 2 hold buffers added
     - ec5b639 (ECO), 4b87a91 (sign-off)
     - :doc:`top_backend`
   * - K3 bank
     - rc_bank, ``make -k -j2 gds-bank gds-bank-final THREADS=6`` on a clean clone on a newly
       provisioned machine (Intel Xeon at 2.0 GHz, 15 cores), thread counts pinned as for K1; then the
       views with the scan-enable exceptions in their constraints, at 1ec0372
     - final stage, GDS, hand-off views; sign-off run with ``--record``
     - -180.5 at global route before repair, -35.1 after it, -81.6 before the ECO, -33.6
       after the final stage (K1: -144.9, -19.3, -74.2, -5.7)
     - -191.1 after the final stage
     - -0.1 after the final stage
     - none
     - 0 after the route (3,256 s at 8 threads beside other runs) and after the ECO's route
       (22,313 violations after its first iteration, none at its end)
     - placement differs from K1's in one flop's orientation (8,646 cells mirrored in
       detailed placement against 8,645)
     - a352638 (back end), 1ec0372 (views)
     - :doc:`bank_backend`
   * - R11
     - rc_top, a clock round on K2's second round: pb_clk balanced by the tree's delay stages,
       slow pass-through inputs routed again, then the ECO and final stages
     - clock round, ECO, final stage; sign-off's clocks check alone (pb_clk passes at every
       corner, core_clk as K2)
     - -28.5 (stage-1 sideband inputs, whose hold cells stayed)
     - -134.1
     - -10.4
     - none
     - 0 after the ECO's route (2,034 after iteration 0 of its second attempt)
     - as K2, 15 stages out and 30 in
     - 7f499d9
     - :doc:`top_backend`
   * - R12
     - rc_top, the clock round with the hold cells of registers brought earlier taken out and
       the changed nets estimated
     - clock round, ECO, final stage; sign-off run with ``--record``, SIGNOFF OPEN with 25
       passing (clocks: pb_clk at FF 54.9 ps, core_clk as K2; electrical, levels)
     - +1.3 after the final stage; sign-off +14.4
     - 0
     - +4.8; sign-off +4.8 at FF
     - none
     - 0 after the ECO's route (3,063 after iteration 0 of its second attempt)
     - as K2, 38 hold cells out
     - 62bb0dc
     - :doc:`top_backend`
   * - R13
     - rc_top, the clock round on both clocks, checked at FF: core_clk's late feeds resized,
       both clocks balanced by stages
     - clock round, ECO, final stage
     - -4.0
     - -16.6
     - -14.8
     - none
     - 0 after the ECO's route (8,768 after iteration 0 of its second attempt)
     - as K2, 31 feed stages resized, 15 stages out and 56 in, 40 hold cells out
     - 177dff3
     - :doc:`top_backend`
   * - R14
     - rc_top, a fourth round: the ECO and final stages on R13's extraction
     - ECO, final stage
     - -1.5 on one endpoint
     - -1.5
     - +0.2
     - none
     - 0 after the ECO's route (8,510 after iteration 0 of its second attempt)
     - as R13, 26 hold buffers added
     - 3ec553d
     - :doc:`top_backend`
   * - R15
     - rc_top, six cells on R14's last setup path swapped to SLVT in place, then the final stage
     - swap stage, final stage, GDS; sign-off run with ``--record``, SIGNOFF OPEN with 26
       passing (electrical and levels open; clocks and slack pass)
     - +14.0 after the final stage; sign-off +14.4
     - 0
     - +0.2; sign-off +0.2 at FF
     - none
     - as R14 (no routing)
     - as R14, 6 cells swapped
     - a815280 (sign-off at 74532d3)
     - :doc:`top_backend`
   * - K3 placement repeats
     - rc_bank and rc_top: K3's placement stage run again from K3's floorplan databases, twelve
       times for the bank (one and four threads, address randomization on and off, by make and
       by hand) and once for the top
     - placement
     - bank -8.8 in every run with ``optimize_mirroring``, -8.7 without it
     - bank -24.7 with it, -52.3 without it
     -
     -
     -
     - two databases for each level, one cell's orientation apart (bank: 8,645 or 8,646 cells
       mirrored; top: 15,071 or 15,072); without ``optimize_mirroring`` one database for the bank
       in both settings tried
     - 5366a58, 85af5ed
     - :doc:`bank_backend`
   * - K4
     - rc_bank, both revisions: ``make -k -j2 signoff THREADS=6`` on a clean clone at 85af5ed,
       placement without ``optimize_mirroring``
     - base bank: tree stage, stopped by hold repair's buffer limit (5,844 buffers, hold
       -25.8 ps left); final bank: global route, stopped with the rest
     - base -8.7 at placement; final -9.8 after the tree
     - base -52.3 at placement
     - base -25.8 after the tree's repair; final +0.9
     -
     -
     - final bank: 2,107 hold buffers (F13: 1,942)
     - 85af5ed
     - :doc:`bank_backend`
   * - K4p
     - rc_bank and rc_top: placement without ``optimize_mirroring`` by hand from K3's
       floorplans, the base bank with hold repair allowed 25% of the cells
     - bank: tree stage; top: placement, twice in two checkouts
     - bank -53.8 after the tree (K3: -0.2)
     - bank -507.6 after the tree (K3: -0.2)
     - bank +7.4 after the tree (6,123 hold buffers; K3: 5,570)
     -
     -
     - top: one database in both checkouts
     - 5704437 with the mirroring line taken out
     - :doc:`bank_backend`

   * - K3 top
     - rc_top, base: ``make -k gds-top`` in K3's clone against K3's bank views (placement on one
       thread, the other stages eight; rounds 3 to 5 at ``nice 19``)
     - all five rounds, GDS; base hand-off; sign-off run with ``--record``, SIGNOFF FAIL with
       24 passing (slack and clocks without pending rows, electrical and levels open)
     - -7.4 at placement, +13.9 after round 2, -54.9 after the clock round, -65.6 after the
       repair round, -15.9 after the swaps; sign-off -15.9
     - -16.3 after the swaps
     - +1.2 after round 2, -16.8 after the clock round, -11.1 after the swaps; sign-off -0.88
       at SS, -0.18 at FF
     - none
     - 0 after the route and after each round's ECO route
     - 47,017 placed cells, 15,071 mirrored; 139 cells swapped to SLVT
     - 5704437 to b68e5bb (the same stage inputs)
     - :doc:`top_backend`
   * - K3 final bank route
     - rc_bank, final revision: detailed route again in K3's clone, ending after iteration 16
       (placement reran on one thread and gave K3's database byte for byte)
     - detailed route (19,697 s), final stage, views, GDS; sign-off run with ``--record``,
       SIGNOFF OPEN with 22 passing (routing, DRC, LVS, electrical, slack and clocks open)
     - -220.7 after the final stage and at sign-off
     - -2,669.2
     - -54.0 after the final stage
     - as F13 (357 after 50 extra iterations)
     - 1,555 after iteration 16, every count as K1's; sign-off: 1,565 in its rules, 86 DRC
       markers in its sampled windows, 143 shorts
     - as F13
     - b68e5bb
     - :doc:`bank_backend`
   * - K3 final top
     - rc_top, final revision: the ECO stage on K3's base top (its fifth round) against the
       views of K3's final bank, by ``make -k handoff THREADS=8`` in K3's clone
     - ECO (2,662 s), final stage, GDS, both revisions' hand-off; sign-off run with
       ``--record``, SIGNOFF OPEN with 24 passing (DRC, slack, clocks, electrical, levels open)
     - -15.9 before repair, -23.0 after the final stage and at sign-off (1 endpoint)
     - -23.0
     - -2.4 after the final stage; met at sign-off (+3.1 at FF)
     - none
     - 0 after the ECO's route; DRC: the final bank's markers in the merged stream (28 in the
       sampled windows)
     - as K3's base top, 66 cells resized and 31 hold buffers added
     - 8f61b13 (ECO, hand-off), 51a8e93 (sign-off)
     - :doc:`top_backend`
   * - R16
     - rc_top, base: K3's repair round again from K3's clock round with the ECO stage's setup
       repair keeping the repair's other bars, then the swap round leaving the clock network
       alone, by hand with the rounds' environment at eight threads
     - ECO, final stage, swap round (nothing to swap), final stage, GDS; sign-off's slack,
       clocks, electrical and parasitics checks alone: slack and clocks met at every corner
     - -54.9 before repair, +23.8 after the final stage and at sign-off (K3: -65.6)
     - 0
     - -11.4 in the flow; +1.4 at FF at sign-off
     - none
     - 0 after the ECO's route
     - 92 cells swapped to SLVT, 46 hold buffers; port register skew 39.8 ps on core_clk, 27.1
       ps on pb_clk
     - a1908d6 (by hand at 51a8e93)
     - :doc:`top_backend`
   * - K4 bank, first ECO
     - rc_bank, base: the ECO stage with the fix of a1908d6 (every barred kind barred again in
       SLVT, scan flops too), by make in a clone with K3's build copied in
     - ECO (4,640 s), final stage, views; stopped and started over at 4f6b937
     - -40.6 after the final stage (K3: -33.6)
     - -189.4
     - +0.9 after the final stage
     - none
     - 0 after the ECO's route
     - 14 cells swapped to SLVT; clock pin slew 86.8 ps in the flow
     - a1908d6 (the same stage inputs, on a branch)
     - :doc:`top_backend`
   * - K5 banks
     - rc_bank, base and final: make on a clean checkout on a newly provisioned machine
       (``make -k gds-bank gds-bank-final``), then the own metal gap check on both streams
     - both banks to GDS; ``make metal-gaps-bank metal-gaps-bank-final``; sign-off's drc
       alone (base: default draw; final: ``--seed 2``)
     - base -33.6 after the final stage; final -220.7 (both as K3)
     - base -191.1; final -2,669.2
     - base -0.1; final -54.0
     - final as F13 (357 after 50 extra iterations)
     - base 0; final 1,555 after iteration 16, every count as K3's; metal gaps: base none,
       final 208, all at router markers, base top (K5's, by make at ``nice 19``) none;
       sign-off drc final with ``--seed 2``: 102 markers
     - final placement K3's byte for byte
     - 4e9ace6 (the banks' stage inputs as 4f6b937); the check at cbf509f
     - :doc:`metal_gaps`
   * - K5 final top
     - rc_top, final revision: ``make -k gds-top-final`` on the same checkout, the final top's
       ECO from K5's base top against K5's final bank views; then the metal gap check and
       sign-off's drc with the own deck at every level
     - ECO, final stage, GDS; ``make metal-gaps-top-final``; sign-off's drc alone
     -
     -
     -
     -
     - top 0 after the ECO's route; metal gaps 832 places, the final bank's 208 in each of
       its four instances; sign-off drc with the own deck: final bank 273 own/metal_gaps
       markers, final top 1,092, base bank none
     -
     - ac0b756 (build); the own deck at this commit
     - :doc:`metal_gaps`
   * - F26
     - rc_bank, final revision: K5's route with the wires of the 657 nets in its markers (and
       two scan enable nets without pin access) taken off and routed again, by hand
     - detailed route (not kept), stopped in iteration 12
     -
     -
     -
     - as F13
     - 16,151 after iteration 0, 2,390 after iteration 11 (the route itself: 2,057)
     -
     - ac0b756
     - :doc:`metal_gaps`
